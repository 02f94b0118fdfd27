// Radix-4 Booth rows of a 32-bit signed multiplicand and an eight-digit multiplier window.
module pimc_rls_booth #(
  parameter int WIDTH = 65
) (
  input  logic [31:0]           multiplicand,
  input  logic [16:0]           window,          // sixteen multiplier bits and the bit below them
  input  logic                  negate,
  output logic [7:0][WIDTH-1:0] rows,
  output logic                  last_increment
);

  logic [7:0] neg;

  // A window is worth its upper sixteen bits as a signed number plus its lowest bit, so the low and high
  // windows of a 32-bit multiplier add up to the full product without an unsigned correction.
  for (genvar i = 0; i < 8; i++) begin : g_row
    logic        one;
    logic        two;
    logic [32:0] magnitude;
    logic [32:0] partial;
    logic [32:0] row_bits;

    // DIGIT ENCODE
    assign one = window[2*i+1] ^ window[2*i];
    assign two = (window[2*i+2] & ~window[2*i+1] & ~window[2*i]) | (~window[2*i+2] & window[2*i+1] & window[2*i]);
    assign neg[i] = window[2*i+2] ^ negate;

    // ROW SELECT
    assign magnitude = ({33{one}} & {multiplicand[31], multiplicand}) | ({33{two}} & {multiplicand, 1'b0});
    assign partial = magnitude ^ {33{neg[i]}};

    // Inverting the sign bit leaves a bias of 2**32 per row, which the caller removes with one constant row.
    assign row_bits = {~partial[32], partial[31:0]};

    // The increment of the previous row sits in the two free bits below this one.
    if (i == 0) begin : g_first
      assign rows[i] = WIDTH'(row_bits);
    end else begin : g_next
      assign rows[i] = (WIDTH'(row_bits) << (2 * i)) | (WIDTH'(neg[i-1]) << (2 * i - 2));
    end
  end

  assign last_increment = neg[7];

endmodule
