// Complex lane of the RLS engine: four real products, carry-save accumulate and a resolving add.
module pimc_rls_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        in_valid,
  input  logic [31:0] in_a_re,
  input  logic [31:0] in_a_im,
  input  logic [16:0] in_b_re,        // multiplier window: sixteen bits and the bit below
  input  logic [16:0] in_b_im,
  input  logic        in_neg_qq,      // real part takes minus a_im*b_im
  input  logic        in_neg_iq,      // imaginary part takes minus a_re*b_im
  input  logic        in_neg_qi,      // imaginary part takes minus a_im*b_re
  input  logic        in_first,       // start a new sum
  input  logic        in_shift,       // scale the sum so far by 2**16
  input  logic        in_last,        // resolve the sum after this term
  input  logic        in_bias,        // add bias_value to the real part
  input  logic [3:0]  in_tag,
  input  logic [35:0] bias_value,
  output logic        out_valid,
  output logic [64:0] out_re,
  output logic [64:0] out_im,
  output logic [3:0]  out_tag,
  output logic        busy
);

  localparam int WIDTH = 65;

  // Two products each carry a bias of 2**32 per Booth row.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < 8; i++)
      total = total + (WIDTH'(1) << (33 + 2 * i));
    return -total;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_ROW = sign_constant();

  // OPERAND REGISTERS
  logic        op_valid;
  logic [31:0] op_a_re;
  logic [31:0] op_a_im;
  logic [16:0] op_b_re;
  logic [16:0] op_b_im;
  logic        op_neg_qq;
  logic        op_neg_iq;
  logic        op_neg_qi;
  logic        op_first;
  logic        op_shift;
  logic        op_last;
  logic        op_bias;
  logic [3:0]  op_tag;

  always_ff @(posedge clk) begin
    if (rst || flush)
      op_valid <= 1'b0;
    else
      op_valid <= in_valid;
  end

  // Wide banks load through their own clock gates, because the kit has no enable flop.
  logic op_clk;

  pimc_clock_gate u_op_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gclk       (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_a_re <= in_a_re;
    op_a_im <= in_a_im;
    op_b_re <= in_b_re;
    op_b_im <= in_b_im;
    op_neg_qq <= in_neg_qq;
    op_neg_iq <= in_neg_iq;
    op_neg_qi <= in_neg_qi;
    op_first <= in_first;
    op_shift <= in_shift;
    op_last <= in_last;
    op_bias <= in_bias;
    op_tag <= in_tag;
  end

  // BOOTH ROWS
  logic [7:0][WIDTH-1:0] rows_ii;
  logic [7:0][WIDTH-1:0] rows_qq;
  logic [7:0][WIDTH-1:0] rows_iq;
  logic [7:0][WIDTH-1:0] rows_qi;
  logic                  last_ii;
  logic                  last_qq;
  logic                  last_iq;
  logic                  last_qi;

  pimc_rls_booth #(.WIDTH(WIDTH)) u_booth_ii (
    .multiplicand  (op_a_re),
    .window        (op_b_re),
    .negate        (1'b0),
    .rows          (rows_ii),
    .last_increment(last_ii)
  );

  pimc_rls_booth #(.WIDTH(WIDTH)) u_booth_qq (
    .multiplicand  (op_a_im),
    .window        (op_b_im),
    .negate        (op_neg_qq),
    .rows          (rows_qq),
    .last_increment(last_qq)
  );

  pimc_rls_booth #(.WIDTH(WIDTH)) u_booth_iq (
    .multiplicand  (op_a_re),
    .window        (op_b_im),
    .negate        (op_neg_iq),
    .rows          (rows_iq),
    .last_increment(last_iq)
  );

  pimc_rls_booth #(.WIDTH(WIDTH)) u_booth_qi (
    .multiplicand  (op_a_im),
    .window        (op_b_re),
    .negate        (op_neg_qi),
    .rows          (rows_qi),
    .last_increment(last_qi)
  );

  // PRODUCT TREES
  // The eighteen product rows are reduced to a sum and a carry vector and registered, so the accumulate
  // loop behind them adds only four rows.
  logic [17:0][WIDTH-1:0] tree_re;
  logic [17:0][WIDTH-1:0] tree_im;
  logic [WIDTH-1:0]       bias_row;
  logic [WIDTH-1:0]       tree_re_sum;
  logic [WIDTH-1:0]       tree_re_carry;
  logic [WIDTH-1:0]       tree_im_sum;
  logic [WIDTH-1:0]       tree_im_carry;

  assign bias_row = op_bias ? WIDTH'(bias_value) : '0;
  assign tree_re = {bias_row | (WIDTH'(last_qq) << 14), SIGN_ROW | (WIDTH'(last_ii) << 14), rows_qq, rows_ii};
  assign tree_im = {WIDTH'(last_qi) << 14, SIGN_ROW | (WIDTH'(last_iq) << 14), rows_qi, rows_iq};

  pimc_rls_csa #(.ROWS(18), .WIDTH(WIDTH)) u_tree_re (
    .rows (tree_re),
    .sum  (tree_re_sum),
    .carry(tree_re_carry)
  );

  pimc_rls_csa #(.ROWS(18), .WIDTH(WIDTH)) u_tree_im (
    .rows (tree_im),
    .sum  (tree_im_sum),
    .carry(tree_im_carry)
  );

  // PRODUCT REGISTERS
  logic             prod_valid;
  logic [WIDTH-1:0] prod_re_sum;
  logic [WIDTH-1:0] prod_re_carry;
  logic [WIDTH-1:0] prod_im_sum;
  logic [WIDTH-1:0] prod_im_carry;
  logic             prod_first;
  logic             prod_shift;
  logic             prod_last;
  logic [3:0]       prod_tag;

  always_ff @(posedge clk) begin
    if (rst || flush)
      prod_valid <= 1'b0;
    else
      prod_valid <= op_valid;
  end

  logic prod_clk;

  pimc_clock_gate u_prod_gate (
    .clk        (clk),
    .enable     (op_valid),
    .test_enable(scan_en),
    .gclk       (prod_clk)
  );

  always_ff @(posedge prod_clk) begin
    prod_re_sum <= tree_re_sum;
    prod_re_carry <= tree_re_carry;
    prod_im_sum <= tree_im_sum;
    prod_im_carry <= tree_im_carry;
    prod_first <= op_first;
    prod_shift <= op_shift;
    prod_last <= op_last;
    prod_tag <= op_tag;
  end

  // ACCUMULATOR BASE
  logic [WIDTH-1:0] acc_re_sum;
  logic [WIDTH-1:0] acc_re_carry;
  logic [WIDTH-1:0] acc_im_sum;
  logic [WIDTH-1:0] acc_im_carry;
  logic [WIDTH-1:0] base_re_sum;
  logic [WIDTH-1:0] base_re_carry;
  logic [WIDTH-1:0] base_im_sum;
  logic [WIDTH-1:0] base_im_carry;

  always_comb begin
    if (prod_first) begin
      base_re_sum = '0;
      base_re_carry = '0;
      base_im_sum = '0;
      base_im_carry = '0;
    end else if (prod_shift) begin
      base_re_sum = acc_re_sum << 16;
      base_re_carry = acc_re_carry << 16;
      base_im_sum = acc_im_sum << 16;
      base_im_carry = acc_im_carry << 16;
    end else begin
      base_re_sum = acc_re_sum;
      base_re_carry = acc_re_carry;
      base_im_sum = acc_im_sum;
      base_im_carry = acc_im_carry;
    end
  end

  // ACCUMULATE
  logic [WIDTH-1:0] next_re_sum;
  logic [WIDTH-1:0] next_re_carry;
  logic [WIDTH-1:0] next_im_sum;
  logic [WIDTH-1:0] next_im_carry;

  pimc_rls_csa #(.ROWS(4), .WIDTH(WIDTH)) u_acc_re (
    .rows ({base_re_carry, base_re_sum, prod_re_carry, prod_re_sum}),
    .sum  (next_re_sum),
    .carry(next_re_carry)
  );

  pimc_rls_csa #(.ROWS(4), .WIDTH(WIDTH)) u_acc_im (
    .rows ({base_im_carry, base_im_sum, prod_im_carry, prod_im_sum}),
    .sum  (next_im_sum),
    .carry(next_im_carry)
  );

  // ACCUMULATOR
  logic       acc_done;
  logic [3:0] acc_tag;

  always_ff @(posedge clk) begin
    if (rst || flush)
      acc_done <= 1'b0;
    else
      acc_done <= prod_valid & prod_last;
  end

  logic acc_clk;

  pimc_clock_gate u_acc_gate (
    .clk        (clk),
    .enable     (prod_valid),
    .test_enable(scan_en),
    .gclk       (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_re_sum <= next_re_sum;
    acc_re_carry <= next_re_carry;
    acc_im_sum <= next_im_sum;
    acc_im_carry <= next_im_carry;
    acc_tag <= prod_tag;
  end

  // RESOLVE
  logic             resolve_valid;
  logic [3:0]       resolve_tag;
  logic [WIDTH-1:0] resolve_re;
  logic [WIDTH-1:0] resolve_im;

  pimc_rls_addsel #(.WIDTH(WIDTH), .SEGMENTS(5)) u_resolve_re (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (acc_done),
    .a       (acc_re_sum),
    .b       (acc_re_carry),
    .carry_in(1'b0),
    .sum     (resolve_re)
  );

  pimc_rls_addsel #(.WIDTH(WIDTH), .SEGMENTS(5)) u_resolve_im (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (acc_done),
    .a       (acc_im_sum),
    .b       (acc_im_carry),
    .carry_in(1'b0),
    .sum     (resolve_im)
  );

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      resolve_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      resolve_valid <= acc_done;
      out_valid <= resolve_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_done)
      resolve_tag <= acc_tag;
  end

  // OUTPUT REGISTERS
  logic out_clk;

  pimc_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (resolve_valid),
    .test_enable(scan_en),
    .gclk       (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_re <= resolve_re;
    out_im <= resolve_im;
    out_tag <= resolve_tag;
  end

  assign busy = op_valid | prod_valid | acc_done | resolve_valid | out_valid;

endmodule
