// Radix-4 Booth digit encoder of a signed multiplier.
module pimc_mac_lane_encode #(
  parameter int YW = 16
) (
  input  logic [YW-1:0]   y,
  input  logic            negate,
  output logic [YW/2-1:0] one,
  output logic [YW/2-1:0] two,
  output logic [YW/2-1:0] neg
);

  logic [YW:0] y_ext;

  assign y_ext = {y, 1'b0};

  // A set negate flips the sign of every digit, which negates the product.
  for (genvar i = 0; i < YW / 2; i++) begin : g_digit
    assign one[i] = y_ext[2*i+1] ^ y_ext[2*i];
    assign two[i] = (y_ext[2*i+2] & ~y_ext[2*i+1] & ~y_ext[2*i]) | (~y_ext[2*i+2] & y_ext[2*i+1] & y_ext[2*i]);
    assign neg[i] = y_ext[2*i+2] ^ negate;
  end

endmodule
