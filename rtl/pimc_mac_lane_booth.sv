// Radix-4 Booth partial-product rows of one signed product from encoded digits.
module pimc_mac_lane_booth #(
  parameter int XW = 16,
  parameter int YW = 16,
  parameter int W = 33
) (
  input  logic [XW-1:0]        x,
  input  logic [YW/2-1:0]      one,
  input  logic [YW/2-1:0]      two,
  input  logic [YW/2-1:0]      neg,
  output logic [YW/2:0][W-1:0] rows
);

  localparam int R = YW / 2;

  // The sign of every row is folded into one constant row, so no row needs sign extension.
  function automatic logic [W-1:0] sign_constant();
    logic [W-1:0] sum;
    sum = '0;
    for (int i = 0; i < R; i++) begin
      if (XW + 2 * i < W)
        sum = sum + (W'(1) << (XW + 2 * i));
    end
    return -sum;
  endfunction

  localparam logic [W-1:0] SIGN_ROW = sign_constant();

  for (genvar i = 0; i < R; i++) begin : g_row
    logic [XW:0] magnitude;
    logic [XW:0] partial;
    logic [XW:0] row_bits;

    assign magnitude = ({(XW+1){one[i]}} & {x[XW-1], x}) | ({(XW+1){two[i]}} & {x, 1'b0});
    assign partial = magnitude ^ {(XW+1){neg[i]}};
    assign row_bits = {~partial[XW], partial[XW-1:0]};

    // The increment of the previous row sits in the two free bits below this one.
    if (i == 0) begin : g_first
      assign rows[i] = W'(row_bits);
    end else begin : g_next
      assign rows[i] = (W'(row_bits) << (2 * i)) | (W'(neg[i-1]) << (2 * i - 2));
    end
  end

  assign rows[R] = SIGN_ROW | (W'(neg[R-1]) << (2 * R - 2));

endmodule
