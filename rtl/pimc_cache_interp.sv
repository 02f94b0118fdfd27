// Pipelined interpolation channel for one component of the recalled P entries.
module pimc_cache_interp (
  input  logic        clk,
  input  logic [31:0] value_lo,
  input  logic [31:0] value_hi,
  input  logic [15:0] alpha,
  output logic [31:0] result
);

  // The result is sat32(lo + rne(alpha * (hi - lo), 16)). The product needs 49 bits and is formed
  // modulo 2**50. Radix-4 Booth digits of alpha select nine rows of 35 bits, with a negative digit as
  // the inverted multiple. The sign extension of the rows and the +1 of the inverted ones form a
  // single correction row.
  localparam int WIDTH = 50;
  localparam int ROW = 35;
  localparam int DIGITS = 9;

  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++)
      total = total - (WIDTH'(1) << (ROW - 1 + 2 * i));
    return total;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                  input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] carry;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, a ^ b ^ c};
  endfunction

  // DIFFERENCE AND BOOTH DIGITS
  // The difference is added in three blocks of 11 bits. The upper two are kept for both carries in,
  // and the block carries pick them in the next cycle, so no carry runs through all 33 bits at once.
  logic [11:0]       diff_low;
  logic [11:0]       diff_mid [2];
  logic [10:0]       diff_high [2];
  logic [31:0]       base_d;
  logic [DIGITS-1:0] digit_neg;
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;

  // The digits trail alpha by one cycle, so alpha must stay steady through a recall.
  always_ff @(posedge clk) begin
    logic [18:0] bits;
    bits = {2'b00, alpha, 1'b0};
    for (int i = 0; i < DIGITS; i++) begin
      digit_neg[i] <= bits[2*i+2] & ~(bits[2*i+1] & bits[2*i]);
      digit_one[i] <= bits[2*i+1] ^ bits[2*i];
      digit_two[i] <= (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i]) | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
    end
    diff_low <= {1'b0, value_hi[10:0]} + {1'b0, ~value_lo[10:0]} + 12'd1;
    for (int c = 0; c < 2; c++) begin
      diff_mid[c] <= {1'b0, value_hi[21:11]} + {1'b0, ~value_lo[21:11]} + 12'(c);
      diff_high[c] <= {value_hi[31], value_hi[31:22]} + ~{value_lo[31], value_lo[31:22]} + 11'(c);
    end
    base_d <= value_lo;
  end

  // PARTIAL PRODUCT TREE
  logic [WIDTH-1:0] row [DIGITS];
  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH-1:0] tree_carry;
  logic [WIDTH-1:0] product_sum;
  logic [WIDTH-1:0] product_carry;
  logic [31:0]      base_p;
  logic [11:0]      diff_mid_taken;
  logic [32:0]      diff;

  assign diff_mid_taken = diff_mid[diff_low[11]];
  assign diff = {diff_high[diff_mid_taken[11]], diff_mid_taken[10:0], diff_low[10:0]};

  always_comb begin
    logic [ROW-1:0]     single;
    logic [ROW-1:0]     double;
    logic [ROW-1:0]     chosen;
    logic [2*WIDTH-1:0] level [7];
    single = ROW'($signed(diff));
    double = ROW'($signed(diff)) << 1;
    for (int i = 0; i < DIGITS; i++) begin
      chosen = ({ROW{digit_one[i]}} & single) | ({ROW{digit_two[i]}} & double);
      chosen = chosen ^ {ROW{digit_neg[i]}};
      row[i] = WIDTH'({~chosen[ROW-1], chosen[ROW-2:0]}) << (2 * i);
    end
    level[0] = compress(row[0], row[1], row[2]);
    level[1] = compress(row[3], row[4], row[5]);
    level[2] = compress(row[6], row[7], row[8]);
    level[3] = compress(level[0][WIDTH-1:0], level[0][2*WIDTH-1:WIDTH], level[1][WIDTH-1:0]);
    level[4] = compress(level[1][2*WIDTH-1:WIDTH], level[2][WIDTH-1:0], level[2][2*WIDTH-1:WIDTH]);
    level[5] = compress(level[3][WIDTH-1:0], level[3][2*WIDTH-1:WIDTH], level[4][WIDTH-1:0]);
    level[6] = compress(level[5][WIDTH-1:0], level[5][2*WIDTH-1:WIDTH], level[4][2*WIDTH-1:WIDTH]);
    tree_sum = level[6][WIDTH-1:0];
    tree_carry = level[6][2*WIDTH-1:WIDTH];
  end

  always_ff @(posedge clk) begin
    product_sum <= tree_sum;
    product_carry <= tree_carry;
    base_p <= base_d;
  end

  // ROUNDING
  // The correction row joins here. Its negation bits come from a copy that trails the digits by a
  // cycle, which keeps the digits' fanout off this path. The tie goes to the even product bit 16, not
  // to the sum with lo, so the low 16 bits are resolved before lo is added above them.
  logic [DIGITS-1:0]  negate_late;
  logic [WIDTH-1:0]   correction;
  logic [2*WIDTH-1:0] corrected;
  logic [16:0]        low_sum;
  logic               bit16;
  logic               round_up;
  logic [33:0]        high_sum;
  logic [33:0]        high_carry;
  logic [33:0]        merge_sum;
  logic [33:0]        merge_carry;
  logic [33:0]        rounded_sum;
  logic [33:0]        rounded_carry;
  logic               rounded_carry_in;

  always_ff @(posedge clk) begin
    negate_late <= digit_neg;
  end

  always_comb begin
    correction = SIGN_CONSTANT;
    for (int i = 0; i < DIGITS; i++)
      correction[2*i] = negate_late[i];
  end

  assign corrected = compress(product_sum, product_carry, correction);

  pimc_cache_add #(.WIDTH(17)) u_low (
    .a({1'b0, corrected[15:0]}),
    .b({1'b0, corrected[WIDTH+15:WIDTH]}),
    .carry_in(1'b0),
    .sum(low_sum)
  );

  assign bit16 = corrected[16] ^ corrected[WIDTH+16] ^ low_sum[16];
  assign round_up = low_sum[15] & (|low_sum[14:0] | bit16);
  assign high_sum = corrected[WIDTH-1:16];
  assign high_carry = corrected[2*WIDTH-1:WIDTH+16];
  assign merge_sum = high_sum ^ high_carry ^ 34'($signed(base_p));
  assign merge_carry = {((high_sum & high_carry) | (high_sum & 34'($signed(base_p))) | (high_carry & 34'($signed(base_p)))) << 1} | 34'(round_up);

  always_ff @(posedge clk) begin
    rounded_sum <= merge_sum;
    rounded_carry <= merge_carry;
    rounded_carry_in <= low_sum[16];
  end

  // FINAL ADD
  // The same blocks of 12, 11 and 11 bits, picked before the saturation.
  logic [12:0] total_low;
  logic [11:0] total_mid [2];
  logic [10:0] total_high [2];
  logic [11:0] total_mid_taken;
  logic [33:0] total;

  always_ff @(posedge clk) begin
    total_low <= {1'b0, rounded_sum[11:0]} + {1'b0, rounded_carry[11:0]} + 13'(rounded_carry_in);
    for (int c = 0; c < 2; c++) begin
      total_mid[c] <= {1'b0, rounded_sum[22:12]} + {1'b0, rounded_carry[22:12]} + 12'(c);
      total_high[c] <= rounded_sum[33:23] + rounded_carry[33:23] + 11'(c);
    end
  end

  assign total_mid_taken = total_mid[total_low[12]];
  assign total = {total_high[total_mid_taken[11]], total_mid_taken[10:0], total_low[11:0]};

  // SATURATION
  always_ff @(posedge clk) begin
    if (total[33:31] == 3'b000 || total[33:31] == 3'b111)
      result <= total[31:0];
    else
      result <= {total[33], {31{~total[33]}}};
  end

endmodule
