// Sequential interpolation channel for the recalled weights.
module pimc_cache_weight (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        start,
  input  logic [31:0] value_lo,
  input  logic [31:0] value_hi,
  input  logic [15:0] alpha,
  output logic        result_valid,
  output logic [31:0] result
);

  localparam int WIDTH = 38;

  // One component takes eight phases, and the next may start in phase 6 of the previous one.
  // - phase 0 takes the operands
  // - phases 1 to 4 form the products with the alpha nibbles, lowest first
  // - phases 2 to 5 accumulate them, four bits lower each time
  // - phase 6 adds lo with the rounding, and phase 7 presents the saturated result
  // The working registers load every cycle, and only their values in those phases count. The
  // accumulator clears in phase 1, so the loop adder needs no operand select.
  logic [7:0] phase;

  always_ff @(posedge clk) begin
    if (rst || clear)
      phase <= '0;
    else
      phase <= {phase[6:0], start};
  end

  // OPERANDS
  logic [32:0] diff_sum;
  logic [32:0] diff;
  logic [31:0] base;
  logic [15:0] alpha_shift;

  pimc_cache_add #(.WIDTH(33)) u_diff (
    .a({value_hi[31], value_hi}),
    .b(~{value_lo[31], value_lo}),
    .carry_in(1'b1),
    .sum(diff_sum)
  );

  always_ff @(posedge clk) begin
    if (phase[0]) begin
      diff <= diff_sum;
      base <= value_lo;
    end
    if (phase[0])
      alpha_shift <= alpha;
    else
      alpha_shift <= {4'd0, alpha_shift[15:4]};
  end

  // NIBBLE PRODUCT, CARRY-SAVE
  logic [WIDTH-1:0] diff_ext;
  logic [WIDTH-1:0] row [4];
  logic [WIDTH-1:0] row_sum;
  logic [WIDTH-1:0] row_carry;
  logic [WIDTH-1:0] part_sum;
  logic [WIDTH-1:0] part_carry;

  assign diff_ext = WIDTH'($signed(diff));

  always_comb begin
    logic [WIDTH-1:0] sum_a;
    logic [WIDTH-1:0] carry_a;
    for (int b = 0; b < 4; b++)
      row[b] = alpha_shift[b] ? diff_ext << b : '0;
    sum_a = row[0] ^ row[1] ^ row[2];
    carry_a = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    row_sum = sum_a ^ carry_a ^ row[3];
    row_carry = ((sum_a & carry_a) | (sum_a & row[3]) | (carry_a & row[3])) << 1;
  end

  always_ff @(posedge clk) begin
    if (phase[5]) begin
      part_sum <= WIDTH'($signed(base));
      part_carry <= '0;
    end else begin
      part_sum <= row_sum;
      part_carry <= row_carry;
    end
  end

  // ACCUMULATOR
  logic [WIDTH-1:0] acc;
  logic             sticky;
  logic             round_up;
  logic [WIDTH-1:0] acc_term;
  logic [WIDTH-1:0] loop_sum;
  logic [WIDTH-1:0] loop_carry;
  logic [WIDTH-1:0] total;

  // Rounding at bit 16 of the product. acc[4] is the kept LSB and acc[3] the half bit, and the sticky
  // flag holds the bits already shifted out.
  assign round_up = phase[6] & acc[3] & (acc[4] | (|acc[2:0]) | sticky);
  assign acc_term = WIDTH'($signed(acc[WIDTH-1:4]));
  assign loop_sum = acc_term ^ part_sum ^ part_carry;
  assign loop_carry = ((acc_term & part_sum) | (acc_term & part_carry) | (part_sum & part_carry)) << 1;

  pimc_cache_add #(.WIDTH(WIDTH)) u_acc (
    .a(loop_sum),
    .b(loop_carry),
    .carry_in(round_up),
    .sum(total)
  );

  always_ff @(posedge clk) begin
    if (phase[1]) begin
      acc <= '0;
      sticky <= 1'b0;
    end else begin
      acc <= total;
      sticky <= sticky | (|acc[3:0]);
    end
  end

  // SATURATION
  always_comb begin
    if (acc[WIDTH-1:31] == '0 || acc[WIDTH-1:31] == '1)
      result = acc[31:0];
    else
      result = {acc[WIDTH-1], {31{~acc[WIDTH-1]}}};
  end

  assign result_valid = phase[7];

endmodule
