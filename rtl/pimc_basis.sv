// Basis generator: third- and fifth-order terms of each accepted reference pair.
module pimc_basis
  import pimc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // REFERENCES
  input  logic                  ref_a_valid,
  input  logic [31:0]           ref_a_data,
  input  logic                  ref_b_valid,
  input  logic [31:0]           ref_b_data,

  // TERM SETS
  output logic                  set_valid,     // cycle r + 16
  output logic [32*NTERM-1:0]   set_terms,     // held until cycle r + 19
  output logic [7:0]            set_seq,

  // COUNTER PULSES
  output logic                  ref_drop,
  output logic                  ref_lone
);

  localparam int LAST = BASIS_LATENCY;

  logic        gclk;
  logic        accept;
  logic        accept_q;
  logic        event_q;
  logic        ready;
  logic [31:0] ref_a;
  logic [31:0] ref_b;
  logic [LAST:2] pipe;
  logic [2:0]  gap;
  logic [7:0]  seq;
  logic [7:0]  seq_capture;

  // Pipe bit k is high in cycle r + k of the pair accepted in cycle r.
  logic [LAST-1:1] p;

  // INPUT REGISTERS
  // The gap counter loads only at the end of the cycle after an accept, so accept_q blocks that cycle.
  assign ready = (gap == 3'd0) & ~accept_q;
  assign accept = ref_a_valid & ref_b_valid & ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_q <= 1'b0;
      event_q <= 1'b0;
      ref_drop <= 1'b0;
      ref_lone <= 1'b0;
    end else begin
      accept_q <= accept;
      event_q <= ref_a_valid | ref_b_valid;
      ref_drop <= (ref_a_valid | ref_b_valid) & ~accept;
      ref_lone <= ref_a_valid ^ ref_b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      ref_a <= ref_a_data;
      ref_b <= ref_b_data;
    end
  end

  // CLOCK GATE
  pimc_clock_gate u_gate (
    .clk        (clk),
    .enable     (rst | accept_q | event_q | (|pipe)),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // SCHEDULE
  assign p = {pipe[LAST-1:2], accept_q};

  always_ff @(posedge gclk) begin
    if (rst) begin
      pipe <= '0;
      gap <= 3'd0;
      seq <= 8'd0;
    end else begin
      pipe <= p;
      if (accept_q)
        gap <= 3'(REF_SPACING - 2);
      else if (gap != 3'd0)
        gap <= gap - 3'd1;
      if (event_q)
        seq <= seq + 8'd1;
    end
  end

  assign set_valid = pipe[LAST];

  always_ff @(posedge gclk) begin
    if (p[1])
      seq_capture <= seq;
  end

  // WRITE GATES
  // Registers that hold a value for several cycles are loaded through a clock gate of their own, opened in the cycle
  // of the schedule in which they are written.
  logic copy_clk;
  logic band_a_clk;
  logic band_b_clk;

  pimc_clock_gate u_copy_gate (.clk(gclk), .enable(p[4]), .test_enable(scan_en), .gclk(copy_clk));
  pimc_clock_gate u_band_a_gate (.clk(gclk), .enable(p[8]), .test_enable(scan_en), .gclk(band_a_clk));
  pimc_clock_gate u_band_b_gate (.clk(gclk), .enable(p[9]), .test_enable(scan_en), .gclk(band_b_clk));

  // WORKING COPY
  // The input register can take the next pair in cycle r + 8, but the schedule reads a and b until r + 11.
  logic [15:0] a_i;
  logic [15:0] a_q;
  logic [15:0] b_i;
  logic [15:0] b_q;

  always_ff @(posedge copy_clk) begin
    a_i <= ref_a[31:16];
    a_q <= ref_a[15:0];
    b_i <= ref_b[31:16];
    b_q <= ref_b[15:0];
  end

  // VALUE REGISTERS
  logic [15:0] a2_i;
  logic [15:0] a2_q;
  logic [15:0] b2_i;
  logic [15:0] b2_q;
  logic [15:0] power_a;
  logic [15:0] power_b;
  logic [15:0] term_i [NTERM];
  logic [15:0] term_q [NTERM];

  // MULTIPLIERS
  // Four shared multipliers A to D. Their operands in cycle r + k:
  //   k   A             B             C             D
  //   6   aI * aI       aQ * aQ       aQ * aI       aI * aQ
  //   7   bI * bI       bQ * bQ       bQ * bI       bI * bQ
  //   9   a2I * bI      a2Q * bQ      a2Q * bI      a2I * bQ
  //   10  b2I * aI      b2Q * aQ      b2Q * aI      b2I * aQ
  //   11  aI * pa       aQ * pa       bI * pb       bQ * pb
  //   12  t0I * pa      t0Q * pa      t0I * pb      t0Q * pb
  //   13  t1I * pa      t1Q * pa      t1I * pb      t1Q * pb
  // Every multiplier works within cycles 6 to 13, so pairs 8 cycles apart never meet. C and D form the same product
  // in cycles 6 and 7, and their sum gives the doubled imaginary part of a2 and b2 without a shifter. The multiplier
  // operand (right) is Booth encoded one cycle ahead. The encoder, multiplier and channel registers hold a value for
  // one cycle only, so they load without an enable.
  localparam int NUM_MUL = 4;
  localparam logic USE_T6 = NTERM > 6;
  localparam logic USE_T7 = NTERM > 7;

  logic [5:0]  x_sel_ab;
  logic [6:0]  x_sel_cd;
  logic [2:0]  y_sel_ab;
  logic [2:0]  y_sel_cd;
  logic [15:0] mul_x [NUM_MUL];
  logic [15:0] mul_y [NUM_MUL];
  logic [32:0] product_sum [NUM_MUL];
  logic [32:0] product_carry [NUM_MUL];

  // OPERAND SELECTS
  // Registered one cycle ahead from the schedule.
  always_ff @(posedge gclk) begin
    if (rst) begin
      x_sel_ab <= '0;
      x_sel_cd <= '0;
      y_sel_ab <= '0;
      y_sel_cd <= '0;
    end else begin
      x_sel_ab <= {p[12], p[11], p[9], p[8], p[6], p[5] | (p[10] & USE_T6)};
      x_sel_cd <= {p[12], p[11], p[10] & USE_T7, p[9], p[8], p[6], p[5]};
      y_sel_ab <= {(p[9] & USE_T6) | p[10] | p[11], p[5] | p[7], p[4] | p[8]};
      y_sel_cd <= {(p[9] & USE_T7) | p[10] | p[11], p[5] | p[7], p[4] | p[8]};
    end
  end

  always_comb begin
    mul_x[0] = ({16{x_sel_ab[0]}} & a_i) | ({16{x_sel_ab[1]}} & b_i) | ({16{x_sel_ab[2]}} & a2_i) |
               ({16{x_sel_ab[3]}} & b2_i) | ({16{x_sel_ab[4]}} & term_i[0]) | ({16{x_sel_ab[5]}} & term_i[1]);
    mul_x[1] = ({16{x_sel_ab[0]}} & a_q) | ({16{x_sel_ab[1]}} & b_q) | ({16{x_sel_ab[2]}} & a2_q) |
               ({16{x_sel_ab[3]}} & b2_q) | ({16{x_sel_ab[4]}} & term_q[0]) | ({16{x_sel_ab[5]}} & term_q[1]);
    mul_x[2] = ({16{x_sel_cd[0]}} & a_q) | ({16{x_sel_cd[1]}} & b_q) | ({16{x_sel_cd[2]}} & a2_q) |
               ({16{x_sel_cd[3]}} & b2_q) | ({16{x_sel_cd[4]}} & b_i) | ({16{x_sel_cd[5]}} & term_i[0]) |
               ({16{x_sel_cd[6]}} & term_i[1]);
    mul_x[3] = ({16{x_sel_cd[0]}} & a_i) | ({16{x_sel_cd[1]}} & b_i) | ({16{x_sel_cd[2]}} & a2_i) |
               ({16{x_sel_cd[3]}} & b2_i) | ({16{x_sel_cd[4]}} & b_q) | ({16{x_sel_cd[5]}} & term_q[0]) |
               ({16{x_sel_cd[6]}} & term_q[1]);

    mul_y[0] = ({16{y_sel_ab[0]}} & a_i) | ({16{y_sel_ab[1]}} & b_i) | ({16{y_sel_ab[2]}} & power_a);
    mul_y[1] = ({16{y_sel_ab[0]}} & a_q) | ({16{y_sel_ab[1]}} & b_q) | ({16{y_sel_ab[2]}} & power_a);
    mul_y[2] = ({16{y_sel_cd[0]}} & a_i) | ({16{y_sel_cd[1]}} & b_i) | ({16{y_sel_cd[2]}} & power_b);
    mul_y[3] = ({16{y_sel_cd[0]}} & a_q) | ({16{y_sel_cd[1]}} & b_q) | ({16{y_sel_cd[2]}} & power_b);
  end

  for (genvar m = 0; m < NUM_MUL; m++) begin : g_mul
    logic [7:0] one;
    logic [7:0] two;
    logic [7:0] neg;
    logic [7:0] one_q;
    logic [7:0] two_q;
    logic [7:0] neg_q;
    logic [8:0][32:0] rows;
    logic [32:0] sum;
    logic [32:0] carry;

    pimc_mac_lane_encode #(.YW(16)) u_encode (.y(mul_y[m]), .negate(1'b0), .one(one), .two(two), .neg(neg));

    always_ff @(posedge gclk) begin
      one_q <= one;
      two_q <= two;
      neg_q <= neg;
    end

    pimc_mac_lane_booth #(.XW(16), .YW(16), .W(33)) u_booth (
      .x   (mul_x[m]),
      .one (one_q),
      .two (two_q),
      .neg (neg_q),
      .rows(rows)
    );

    pimc_mac_lane_csa #(.N(9), .W(33)) u_csa (.rows(rows), .sum(sum), .carry(carry));

    always_ff @(posedge gclk) begin
      product_sum[m] <= sum;
      product_carry[m] <= carry;
    end
  end

  // NARROWING CHANNELS
  // Channel n narrows the product of multiplier n, alone or with its partner's added or subtracted.
  //   k   channel 0     channel 1     channel 2     channel 3
  //   6   a2I = A - B   pa = B + A    a2Q = C + D
  //   7   b2I = A - B   pb = B + A    b2Q = C + D
  //   9   t0I = A + B                 t0Q = C - D
  //   10  t1I = A + B                 t1Q = C - D
  //   11  t6I = A       t6Q = B       t7I = C       t7Q = D
  //   12  t2I = A       t2Q = B       t3I = C       t3Q = D
  //   13  t4I = A       t4Q = B       t5I = C       t5Q = D
  logic pass_ab;
  logic invert_ab;
  logic pass_ba;
  logic pass_cd;
  logic invert_cd;
  logic [15:0] narrow [NUM_MUL];

  // Each channel keeps its own control registers. Channels 1 and 2 also set them in a cycle whose result is not used,
  // so that synthesis does not merge them into one driver for several channels.
  always_ff @(posedge gclk) begin
    if (rst) begin
      pass_ab <= 1'b0;
      invert_ab <= 1'b0;
      pass_ba <= 1'b0;
      pass_cd <= 1'b0;
      invert_cd <= 1'b0;
    end else begin
      pass_ab <= p[9] | p[10];
      invert_ab <= p[6] | p[7];
      pass_ba <= p[6] | p[7] | p[9];
      pass_cd <= p[6] | p[7] | p[8];
      invert_cd <= p[8] | p[9] | p[10];
    end
  end

  pimc_basis_narrow u_narrow0 (
    .clk         (gclk),
    .pass_other  (pass_ab),
    .invert_other(invert_ab),
    .own_sum     (product_sum[0]),
    .own_carry   (product_carry[0]),
    .other_sum   (product_sum[1]),
    .other_carry (product_carry[1]),
    .value       (narrow[0])
  );

  pimc_basis_narrow u_narrow1 (
    .clk         (gclk),
    .pass_other  (pass_ba),
    .invert_other(1'b0),
    .own_sum     (product_sum[1]),
    .own_carry   (product_carry[1]),
    .other_sum   (product_sum[0]),
    .other_carry (product_carry[0]),
    .value       (narrow[1])
  );

  pimc_basis_narrow u_narrow2 (
    .clk         (gclk),
    .pass_other  (pass_cd),
    .invert_other(invert_cd),
    .own_sum     (product_sum[2]),
    .own_carry   (product_carry[2]),
    .other_sum   (product_sum[3]),
    .other_carry (product_carry[3]),
    .value       (narrow[2])
  );

  pimc_basis_narrow u_narrow3 (
    .clk         (gclk),
    .pass_other  (1'b0),
    .invert_other(1'b0),
    .own_sum     (product_sum[3]),
    .own_carry   (product_carry[3]),
    .other_sum   (product_sum[2]),
    .other_carry (product_carry[2]),
    .value       (narrow[3])
  );

  // RESULTS
  always_ff @(posedge band_a_clk) begin
    a2_i <= narrow[0];
    power_a <= narrow[1];
    a2_q <= narrow[2];
  end

  // The sequence number moves to the output only after the previous set has been read.
  always_ff @(posedge band_b_clk) begin
    b2_i <= narrow[0];
    power_b <= narrow[1];
    b2_q <= narrow[2];
    set_seq <= seq_capture;
  end

  // Each term is written by one channel pair in one cycle of the schedule.
  function automatic int term_cycle(int t);
    case (t)
      0: return 11;
      1: return 12;
      2, 3: return 14;
      4, 5: return 15;
      default: return 13;
    endcase
  endfunction

  function automatic int term_i_channel(int t);
    return t < 3 ? 0 : (t % 2 == 0 ? 0 : 2);
  endfunction

  function automatic int term_q_channel(int t);
    return t < 2 ? 2 : (t % 2 == 0 ? 1 : 3);
  endfunction

  for (genvar t = 0; t < NTERM; t++) begin : g_term
    logic term_clk;
    logic [15:0] value_i;
    logic [15:0] value_q;

    pimc_clock_gate u_gate (.clk(gclk), .enable(p[term_cycle(t)]), .test_enable(scan_en), .gclk(term_clk));

    always_ff @(posedge term_clk) begin
      value_i <= narrow[term_i_channel(t)];
      value_q <= narrow[term_q_channel(t)];
    end

    assign term_i[t] = value_i;
    assign term_q[t] = value_q;
  end

  for (genvar t = 0; t < NTERM; t++) begin : g_out
    assign set_terms[32*t +: 32] = {term_i[t], term_q[t]};
  end

endmodule
