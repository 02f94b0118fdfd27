// Multiply-accumulate lane: conj(c) * x over one tap, accumulated in carry-save form.
module pimc_mac_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // TERM AND COEFFICIENT
  input  logic        term_valid,
  input  logic [2:0]  term_index,
  input  logic [31:0] term_data,
  input  logic [31:0] coef_data,

  // ACCUMULATOR, SUM AND CARRY VECTORS
  output logic [39:0] acc_sum_i,
  output logic [39:0] acc_carry_i,
  output logic [39:0] acc_sum_q,
  output logic [39:0] acc_carry_q
);

  logic       gclk;
  logic       acc_clk;
  logic [3:1] stage_valid;
  logic [3:1] stage_first;

  // CLOCK GATES
  pimc_clock_gate u_gate (
    .clk        (clk),
    .enable     (rst | term_valid | (|stage_valid)),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  pimc_clock_gate u_acc_gate (.clk(gclk), .enable(stage_valid[3]), .test_enable(scan_en), .gclk(acc_clk));

  always_ff @(posedge gclk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_first <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], term_valid};
      stage_first <= {stage_first[2:1], term_valid & (term_index == 3'd0)};
    end
  end

  // STAGE 1: COEFFICIENT ENCODE
  logic [7:0]  ci_one;
  logic [7:0]  ci_two;
  logic [7:0]  ci_neg;
  logic [7:0]  cq_one;
  logic [7:0]  cq_two;
  logic [7:0]  cq_neg;
  logic [7:0]  ci_one_q;
  logic [7:0]  ci_two_q;
  logic [7:0]  ci_neg_q;
  logic [7:0]  cq_one_q;
  logic [7:0]  cq_two_q;
  logic [7:0]  cq_neg_q;
  logic [15:0] xi_q;
  logic [15:0] xq_q;

  pimc_mac_lane_encode #(.YW(16)) u_encode_i (
    .y(coef_data[31:16]), .negate(1'b0), .one(ci_one), .two(ci_two), .neg(ci_neg)
  );
  pimc_mac_lane_encode #(.YW(16)) u_encode_q (
    .y(coef_data[15:0]), .negate(1'b0), .one(cq_one), .two(cq_two), .neg(cq_neg)
  );

  always_ff @(posedge gclk) begin
    ci_one_q <= ci_one;
    ci_two_q <= ci_two;
    ci_neg_q <= ci_neg;
    cq_one_q <= cq_one;
    cq_two_q <= cq_two;
    cq_neg_q <= cq_neg;
    xi_q <= term_data[31:16];
    xq_q <= term_data[15:0];
  end

  // STAGE 2: PARTIAL PRODUCTS
  // pI = cI * xI + cQ * xQ and pQ = cI * xQ - cQ * xI, each reduced to carry-save form in one tree. Inverting the sign
  // of every cQ digit subtracts its product.
  logic [17:0][32:0] rows_i;
  logic [17:0][32:0] rows_q;
  logic [32:0] tree_sum_i;
  logic [32:0] tree_carry_i;
  logic [32:0] tree_sum_q;
  logic [32:0] tree_carry_q;
  logic [32:0] product_sum_i;
  logic [32:0] product_carry_i;
  logic [32:0] product_sum_q;
  logic [32:0] product_carry_q;

  pimc_mac_lane_booth #(.XW(16), .YW(16), .W(33)) u_booth_ii (
    .x(xi_q), .one(ci_one_q), .two(ci_two_q), .neg(ci_neg_q), .rows(rows_i[8:0])
  );
  pimc_mac_lane_booth #(.XW(16), .YW(16), .W(33)) u_booth_qq (
    .x(xq_q), .one(cq_one_q), .two(cq_two_q), .neg(cq_neg_q), .rows(rows_i[17:9])
  );
  pimc_mac_lane_booth #(.XW(16), .YW(16), .W(33)) u_booth_iq (
    .x(xq_q), .one(ci_one_q), .two(ci_two_q), .neg(ci_neg_q), .rows(rows_q[8:0])
  );
  pimc_mac_lane_booth #(.XW(16), .YW(16), .W(33)) u_booth_qi (
    .x(xi_q), .one(cq_one_q), .two(cq_two_q), .neg(~cq_neg_q), .rows(rows_q[17:9])
  );

  pimc_mac_lane_csa #(.N(18), .W(33)) u_csa_i (.rows(rows_i), .sum(tree_sum_i), .carry(tree_carry_i));
  pimc_mac_lane_csa #(.N(18), .W(33)) u_csa_q (.rows(rows_q), .sum(tree_sum_q), .carry(tree_carry_q));

  always_ff @(posedge gclk) begin
    product_sum_i <= tree_sum_i;
    product_carry_i <= tree_carry_i;
    product_sum_q <= tree_sum_q;
    product_carry_q <= tree_carry_q;
  end

  // STAGE 3: PRODUCT
  logic [32:0] product_i;
  logic [32:0] product_q;

  always_ff @(posedge gclk) begin
    product_i <= product_sum_i + product_carry_i;
    product_q <= product_sum_q + product_carry_q;
  end

  // ACCUMULATE
  // The loop is one full-adder level, because the accumulator stays in carry-save form until the output stage.
  // Sums are taken modulo 2**40, which is exact because the resolved value always fits in 40 bits.
  logic [39:0] add_i;
  logic [39:0] add_q;
  logic [39:0] keep_sum_i;
  logic [39:0] keep_carry_i;
  logic [39:0] keep_sum_q;
  logic [39:0] keep_carry_q;

  assign add_i = {{7{product_i[32]}}, product_i};
  assign add_q = {{7{product_q[32]}}, product_q};
  assign keep_sum_i = {40{~stage_first[3]}} & acc_sum_i;
  assign keep_carry_i = {40{~stage_first[3]}} & acc_carry_i;
  assign keep_sum_q = {40{~stage_first[3]}} & acc_sum_q;
  assign keep_carry_q = {40{~stage_first[3]}} & acc_carry_q;

  always_ff @(posedge acc_clk) begin
    acc_sum_i <= keep_sum_i ^ keep_carry_i ^ add_i;
    acc_carry_i[39:1] <= (keep_sum_i[38:0] & keep_carry_i[38:0]) | (keep_sum_i[38:0] & add_i[38:0]) |
                         (keep_carry_i[38:0] & add_i[38:0]);
    acc_sum_q <= keep_sum_q ^ keep_carry_q ^ add_q;
    acc_carry_q[39:1] <= (keep_sum_q[38:0] & keep_carry_q[38:0]) | (keep_sum_q[38:0] & add_q[38:0]) |
                         (keep_carry_q[38:0] & add_q[38:0]);
  end

  assign acc_carry_i[0] = 1'b0;
  assign acc_carry_q[0] = 1'b0;

endmodule
