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
  localparam int ACC_WIDTH = 39;

  // One component takes nine phases, and the next may start in phase 6 of the previous one.
  // - phase 0 takes the operands
  // - phases 1 to 4 form the products with the alpha nibbles, lowest first
  // - phases 2 to 5 accumulate them, four bits lower each time
  // - phase 6 adds lo and finds the rounding, phase 7 adds the carry-save halves
  // - phase 8 presents the saturated result
  // The working registers load every cycle, and only their values in those phases count. The
  // accumulator clears in phase 1, so the loop needs no operand select.
  logic [8:0] phase;

  always_ff @(posedge clk) begin
    if (rst || clear)
      phase <= '0;
    else
      phase <= {phase[7:0], start};
  end

  // OPERANDS
  // The difference is added in three blocks of 11 bits. The upper two are kept for both carries in,
  // and the block carries pick them after the register, so no carry runs through all 33 bits.
  logic [11:0] diff_low;
  logic [11:0] diff_mid [2];
  logic [10:0] diff_high [2];
  logic [31:0] base;
  logic [15:0] alpha_shift;
  logic [11:0] diff_mid_taken;
  logic [32:0] diff;

  always_ff @(posedge clk) begin
    if (phase[0]) begin
      diff_low <= {1'b0, value_hi[10:0]} + {1'b0, ~value_lo[10:0]} + 12'd1;
      for (int c = 0; c < 2; c++) begin
        diff_mid[c] <= {1'b0, value_hi[21:11]} + {1'b0, ~value_lo[21:11]} + 12'(c);
        diff_high[c] <= {value_hi[31], value_hi[31:22]} + ~{value_lo[31], value_lo[31:22]} + 11'(c);
      end
      base <= value_lo;
    end
    if (phase[0])
      alpha_shift <= alpha;
    else
      alpha_shift <= {4'd0, alpha_shift[15:4]};
  end

  assign diff_mid_taken = diff_mid[diff_low[11]];
  assign diff = {diff_high[diff_mid_taken[11]], diff_mid_taken[10:0], diff_low[10:0]};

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

  // ACCUMULATOR, CARRY-SAVE
  // The two halves shift right as signed numbers, which is exact because neither overflows
  // ACC_WIDTH bits. The four bits shifted out are added on their own, and their carry takes the free
  // bit 0 of the next carry half.
  logic [ACC_WIDTH-1:0] acc_sum;
  logic [ACC_WIDTH-1:0] acc_carry;
  logic                 sticky;
  logic [4:0]           low_nibble;
  logic [ACC_WIDTH-1:0] shift_sum;
  logic [ACC_WIDTH-1:0] shift_carry;
  logic [ACC_WIDTH-1:0] part_sum_ext;
  logic [ACC_WIDTH-1:0] part_carry_ext;
  logic [ACC_WIDTH-1:0] first_sum;
  logic [ACC_WIDTH-1:0] first_carry;
  logic [ACC_WIDTH-1:0] loop_sum;
  logic [ACC_WIDTH-1:0] loop_carry;

  assign low_nibble = {1'b0, acc_sum[3:0]} + {1'b0, acc_carry[3:0]};
  assign shift_sum = ACC_WIDTH'($signed(acc_sum[ACC_WIDTH-1:4]));
  assign shift_carry = ACC_WIDTH'($signed(acc_carry[ACC_WIDTH-1:4]));
  assign part_sum_ext = ACC_WIDTH'($signed(part_sum));
  assign part_carry_ext = ACC_WIDTH'($signed(part_carry));
  assign first_sum = shift_sum ^ shift_carry ^ part_sum_ext;
  assign first_carry = ((shift_sum & shift_carry) | (shift_sum & part_sum_ext) | (shift_carry & part_sum_ext)) << 1;
  assign loop_sum = first_sum ^ first_carry ^ part_carry_ext;
  assign loop_carry = ((first_sum & first_carry) | (first_sum & part_carry_ext) | (first_carry & part_carry_ext)) << 1;

  always_ff @(posedge clk) begin
    if (phase[1]) begin
      acc_sum <= '0;
      acc_carry <= '0;
      sticky <= 1'b0;
    end else begin
      acc_sum <= loop_sum;
      acc_carry <= loop_carry | ACC_WIDTH'(low_nibble[4]);
      sticky <= sticky | (|low_nibble[3:0]);
    end
  end

  // ROUNDING
  // In phase 6 the low nibble holds product bits 15 to 12, and product bit 16 is bit 4 of the
  // accumulated value. The sticky flag holds the bits already shifted out.
  logic round_up;

  always_ff @(posedge clk) begin
    round_up <= low_nibble[3] & ((acc_sum[4] ^ acc_carry[4] ^ low_nibble[4]) | (|low_nibble[2:0]) | sticky);
  end

  // FINAL ADD
  // The result fits in 34 bits. They are added in blocks of 12, 11 and 11 bits like the difference.
  logic [12:0] total_low;
  logic [11:0] total_mid [2];
  logic [10:0] total_high [2];
  logic [11:0] total_mid_taken;
  logic [33:0] total;

  always_ff @(posedge clk) begin
    total_low <= {1'b0, acc_sum[11:0]} + {1'b0, acc_carry[11:0]} + 13'(round_up);
    for (int c = 0; c < 2; c++) begin
      total_mid[c] <= {1'b0, acc_sum[22:12]} + {1'b0, acc_carry[22:12]} + 12'(c);
      total_high[c] <= acc_sum[33:23] + acc_carry[33:23] + 11'(c);
    end
  end

  assign total_mid_taken = total_mid[total_low[12]];
  assign total = {total_high[total_mid_taken[11]], total_mid_taken[10:0], total_low[11:0]};

  // SATURATION
  always_comb begin
    if (total[33:31] == 3'b000 || total[33:31] == 3'b111)
      result = total[31:0];
    else
      result = {total[33], {31{~total[33]}}};
  end

  assign result_valid = phase[8];

endmodule
