// Coefficient bank: active, shadow, old and new sets, crossfade blend, and coefficient select for both lanes.
module pimc_coef_bank
  import pimc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // PASS
  input  logic                  pass_start,

  // CONTROL
  input  logic [3:0]            ramp_shift,

  // COEFFICIENT BUS
  input  logic                  cset_pending,
  input  logic                  cset_recall,
  output logic                  cset_take,
  input  logic                  cset_valid,
  input  logic [2:0]            cset_index,
  input  logic [63:0]           cset_data,

  // REGISTER READ
  input  logic [3:0]            coef_rd_index,
  output logic [31:0]           coef_rd_data,  // one cycle after the index
  output logic                  coef_rd_wait,  // with the data: read again, a blend result is still due

  // LANES
  output logic [31:0]           lane0_coef,    // c[t] in cycle pass_start + 1 + t
  output logic [31:0]           lane1_coef     // c[NTERM + t], same cycle
);

  localparam int BLEND_LATENCY = 3;
  localparam logic [10:0] RAMP_END = 11'd1024;

  // Sets X and Y take turns as the active and the shadow set, so a swap moves no data. A write operation lands in the
  // shadow over the pass period, and coefficients that arrive after the next swap land in the set that is then active,
  // always before the lanes read them. The sets have no reset, and the active set reads as zero until the first swap.
  logic [31:0] set_x [NUM_COEF];
  logic [31:0] set_y [NUM_COEF];
  logic [31:0] set_old [NUM_COEF];
  logic [31:0] set_new [NUM_COEF];

  logic        gclk;
  logic        active_y;
  logic        active_zero;
  logic        shadow_ready;
  logic        ramp;
  logic [10:0] ramp_weight;
  logic [10:0] ramp_step;
  logic        cset_to_new;
  logic        cset_to_shadow;
  logic        cset_shadow_y;
  logic        blend_to_y;
  logic [NTERM-1:1] select_term;
  logic [NTERM-1:1] copy_term;
  logic [NTERM-1:0] operand_slot;
  logic [BLEND_LATENCY:1] blend_valid;

  // PASS OPERATIONS
  // At each pass start the shadow is swapped in if ready, then one write operation starts: a recall, an update, or
  // one step of the blend.
  logic swap;
  logic active_y_next;
  logic active_zero_next;
  logic take_recall;
  logic take_update;
  logic blend_step;
  logic [10:0] weight_next;
  logic recall_direct;

  assign swap = pass_start & shadow_ready;
  assign active_y_next = active_y ^ swap;
  assign active_zero_next = active_zero & ~swap;
  assign cset_take = pass_start & cset_pending;
  assign take_recall = cset_take & cset_recall;
  assign take_update = cset_take & ~cset_recall;
  assign blend_step = pass_start & ~cset_pending & ramp;
  assign weight_next = ramp_weight + ramp_step;
  assign recall_direct = ramp_shift == 4'd0;

  // CLOCK GATE
  pimc_clock_gate u_gate (
    .clk        (clk),
    .enable     (rst | pass_start | cset_valid | (|select_term) | (|copy_term) | ~operand_slot[0] | (|blend_valid)),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      active_y <= 1'b0;
      active_zero <= 1'b1;
      shadow_ready <= 1'b0;
      ramp <= 1'b0;
      ramp_weight <= '0;
      ramp_step <= '0;
      cset_to_new <= 1'b0;
      cset_to_shadow <= 1'b0;
      select_term <= '0;
      copy_term <= '0;
      operand_slot <= NTERM'(1);
    end else begin
      active_y <= active_y_next;
      active_zero <= active_zero_next;
      if (pass_start) begin
        shadow_ready <= (take_recall & recall_direct) | (take_update & ~ramp) | blend_step;
        cset_to_new <= cset_take;
        cset_to_shadow <= (take_recall & recall_direct) | (take_update & ~ramp);
      end else if (cset_valid && cset_index == 3'(NTERM - 1)) begin
        cset_to_new <= 1'b0;
        cset_to_shadow <= 1'b0;
      end
      if (take_recall) begin
        ramp <= 1'b1;
        ramp_weight <= '0;
        ramp_step <= RAMP_END >> ramp_shift;
      end else if (blend_step) begin
        ramp <= weight_next != RAMP_END;
        ramp_weight <= weight_next;
      end
      select_term <= {select_term[NTERM-2:1], pass_start};
      copy_term <= {copy_term[NTERM-2:1], take_recall};
      if (operand_slot[0])
        operand_slot <= blend_step ? NTERM'(2) : NTERM'(1);
      else
        operand_slot <= {operand_slot[NTERM-2:0], operand_slot[NTERM-1]};
    end
  end

  // Targets of the running operation. Each stays valid until the last pair of its operation is written, which is at
  // or before the edge that ends the next pass_start cycle.
  always_ff @(posedge gclk) begin
    if (pass_start)
      cset_shadow_y <= ~active_y_next;
    if (blend_step)
      blend_to_y <= ~active_y_next;
  end

  // COEFFICIENT SELECT
  // Term t is selected in cycle pass_start + t, and term 0 reads the shadow if it is swapped in at that edge. A recall
  // copies the active set into old from this same select, one term a cycle.
  logic [NTERM-1:0] select_now;
  logic [NTERM-1:0] select_x;
  logic [NTERM-1:0] select_y;
  logic [NTERM-1:0] copy_now;
  logic [31:0] lane0_next;
  logic [31:0] lane1_next;

  assign select_now = {select_term, pass_start};
  assign select_x = select_now & {NTERM{~active_y_next & ~active_zero_next}};
  assign select_y = select_now & {NTERM{active_y_next & ~active_zero_next}};
  assign copy_now = {copy_term, take_recall};

  always_comb begin
    lane0_next = '0;
    lane1_next = '0;
    for (int t = 0; t < NTERM; t++) begin
      lane0_next |= ({32{select_x[t]}} & set_x[t]) | ({32{select_y[t]}} & set_y[t]);
      lane1_next |= ({32{select_x[t]}} & set_x[NTERM+t]) | ({32{select_y[t]}} & set_y[NTERM+t]);
    end
  end

  always_ff @(posedge gclk) begin
    lane0_coef <= lane0_next;
    lane1_coef <= lane1_next;
  end

  // BLEND
  // Slot t blends coefficients t and NTERM + t, I and Q, on four multipliers:
  //   sat16(old + rne(w * (new - old), 10)), with the weight w = p * 2**(10 - RAMP_SHIFT) in 0 to 1024,
  // which is the step p of the ramp scaled to a fixed rounding position. Slot t enters in cycle pass_start + t and is
  // written three cycles later. The operand select rests on slot 0, so that a step can start in any pass_start cycle.
  logic [5:0] weight_one;
  logic [5:0] weight_two;
  logic [5:0] weight_neg;
  logic [5:0] weight_one_q;
  logic [5:0] weight_two_q;
  logic [5:0] weight_neg_q;
  logic [NTERM-1:0] blend_now;
  logic [NTERM-1:0] blend_slot [BLEND_LATENCY:1];
  logic blend_y [BLEND_LATENCY:1];
  logic [15:0] blend_result [4];

  assign blend_now = {operand_slot[NTERM-1:1], blend_step};

  pimc_mac_lane_encode #(.YW(12)) u_weight_encode (
    .y     ({1'b0, weight_next}),
    .negate(1'b0),
    .one   (weight_one),
    .two   (weight_two),
    .neg   (weight_neg)
  );

  always_ff @(posedge gclk) begin
    if (blend_step) begin
      weight_one_q <= weight_one;
      weight_two_q <= weight_two;
      weight_neg_q <= weight_neg;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst)
      blend_valid <= '0;
    else
      blend_valid <= {blend_valid[BLEND_LATENCY-1:1], |blend_now};
  end

  always_ff @(posedge gclk) begin
    blend_slot[1] <= blend_now;
    blend_y[1] <= blend_step ? ~active_y_next : blend_to_y;
    for (int s = 2; s <= BLEND_LATENCY; s++) begin
      blend_slot[s] <= blend_slot[s-1];
      blend_y[s] <= blend_y[s-1];
    end
  end

  // Operand c of slot t: coefficient h * NTERM + t, part I (c even) or Q (c odd), with h = c / 2.
  for (genvar c = 0; c < 4; c++) begin : g_blend
    localparam int HALF = c / 2;
    localparam int LOW = c % 2 == 0 ? 16 : 0;

    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [16:0] delta;
    logic [16:0] delta_q;
    logic [15:0] old_q [BLEND_LATENCY:1];
    logic [6:0][27:0] rows;
    logic [27:0] tree_sum;
    logic [27:0] tree_carry;
    logic [27:0] product_sum;
    logic [27:0] product_carry;
    logic [27:0] rounded;
    logic tie;
    logic [17:0] step_q;
    logic [17:0] blended;

    // STAGE 1: DIFFERENCE
    always_comb begin
      old_value = '0;
      new_value = '0;
      for (int t = 0; t < NTERM; t++) begin
        old_value |= {16{operand_slot[t]}} & set_old[HALF*NTERM+t][LOW +: 16];
        new_value |= {16{operand_slot[t]}} & set_new[HALF*NTERM+t][LOW +: 16];
      end
    end

    assign delta = {new_value[15], new_value} - {old_value[15], old_value};

    always_ff @(posedge gclk) begin
      delta_q <= delta;
      old_q[1] <= old_value;
      for (int s = 2; s <= BLEND_LATENCY; s++)
        old_q[s] <= old_q[s-1];
    end

    // STAGE 2: PRODUCT TREE
    pimc_mac_lane_booth #(.XW(17), .YW(12), .W(28)) u_booth (
      .x   (delta_q),
      .one (weight_one_q),
      .two (weight_two_q),
      .neg (weight_neg_q),
      .rows(rows)
    );

    pimc_mac_lane_csa #(.N(7), .W(28)) u_csa (.rows(rows), .sum(tree_sum), .carry(tree_carry));

    always_ff @(posedge gclk) begin
      product_sum <= tree_sum;
      product_carry <= tree_carry;
    end

    // STAGE 3: ROUND
    // Adding half and clearing bit 0 on a tie gives round half to even. The old value is added only after this step,
    // since its parity would move the tie.
    assign rounded = product_sum + product_carry + 28'h200;
    assign tie = rounded[9:0] == 10'd0;

    always_ff @(posedge gclk) begin
      step_q <= {rounded[27:11], rounded[10] & ~tie};
    end

    // STAGE 4: ADD AND SATURATE
    assign blended = {{2{old_q[BLEND_LATENCY][15]}}, old_q[BLEND_LATENCY]} + step_q;

    always_comb begin
      if (blended[17:15] != {3{blended[17]}})
        blend_result[c] = blended[17] ? 16'h8000 : 16'h7fff;
      else
        blend_result[c] = blended[15:0];
    end
  end

  // SET WRITES
  // Every coefficient register has its own clock gate, opened for a pair, a blend result or a copy. A blend result and
  // a pair of the next operation can land in one cycle, but never for the same coefficient.
  for (genvar k = 0; k < NUM_COEF; k++) begin : g_coef
    localparam int SLOT = k % NTERM;
    localparam int HALF = k / NTERM;
    localparam int PAIR_HALF = k % 2;

    logic pair_write;
    logic slot_write;
    logic x_clk;
    logic y_clk;
    logic old_clk;
    logic new_clk;
    logic [31:0] shadow_data;
    logic [31:0] x_value;
    logic [31:0] y_value;
    logic [31:0] old_value;
    logic [31:0] new_value;

    assign pair_write = cset_valid & (cset_index == 3'(k / 2));
    assign slot_write = blend_valid[BLEND_LATENCY] & blend_slot[BLEND_LATENCY][SLOT];
    assign shadow_data = slot_write ? {blend_result[2*HALF], blend_result[2*HALF+1]} : cset_data[32*PAIR_HALF +: 32];

    pimc_clock_gate u_x_gate (
      .clk        (gclk),
      .enable     ((pair_write & cset_to_shadow & ~cset_shadow_y) | (slot_write & ~blend_y[BLEND_LATENCY])),
      .test_enable(scan_en),
      .gclk       (x_clk)
    );

    pimc_clock_gate u_y_gate (
      .clk        (gclk),
      .enable     ((pair_write & cset_to_shadow & cset_shadow_y) | (slot_write & blend_y[BLEND_LATENCY])),
      .test_enable(scan_en),
      .gclk       (y_clk)
    );

    pimc_clock_gate u_old_gate (.clk(gclk), .enable(copy_now[SLOT]), .test_enable(scan_en), .gclk(old_clk));
    pimc_clock_gate u_new_gate (.clk(gclk), .enable(pair_write & cset_to_new), .test_enable(scan_en), .gclk(new_clk));

    always_ff @(posedge x_clk) begin
      x_value <= shadow_data;
    end

    always_ff @(posedge y_clk) begin
      y_value <= shadow_data;
    end

    always_ff @(posedge old_clk) begin
      old_value <= HALF == 0 ? lane0_next : lane1_next;
    end

    always_ff @(posedge new_clk) begin
      new_value <= cset_data[32*PAIR_HALF +: 32];
    end

    assign set_x[k] = x_value;
    assign set_y[k] = y_value;
    assign set_old[k] = old_value;
    assign set_new[k] = new_value;
  end

  // REGISTER READ
  // On the free clock, so that a read finds its data while the sample path sleeps.
  logic [31:0] read_next;

  always_comb begin
    read_next = '0;
    for (int k = 0; k < NUM_COEF; k++) begin
      read_next |= ({32{coef_rd_index == 4'(k) & ~active_y & ~active_zero}} & set_x[k]) |
                   ({32{coef_rd_index == 4'(k) & active_y & ~active_zero}} & set_y[k]);
    end
  end

  always_ff @(posedge clk) begin
    coef_rd_data <= read_next;
  end

  // A blend slot is written BLEND_LATENCY cycles after it enters, so above NTERM 6 the last slots of a step
  // land one or two cycles after the pass start that swaps their set in. The lanes read them later, but a
  // register read in those cycles would see the set of two steps before, so it waits for the write.
  if (NTERM + BLEND_LATENCY > SAMPLE_INTERVAL + 1) begin : g_read_wait
    logic [NTERM-1:0] late_slot;
    logic             wait_next;

    always_comb begin
      late_slot = '0;
      for (int s = 1; s <= BLEND_LATENCY; s++)
        late_slot |= {NTERM{blend_valid[s] & (blend_y[s] == active_y)}} & blend_slot[s];
      wait_next = 1'b0;
      for (int k = 0; k < NUM_COEF; k++)
        wait_next |= (coef_rd_index == 4'(k)) & late_slot[k % NTERM];
    end

    always_ff @(posedge clk) begin
      coef_rd_wait <= wait_next;
    end
  end else begin : g_no_read_wait
    assign coef_rd_wait = 1'b0;
  end

endmodule
