// Regressor: term-set FIFO with arrival ages, taps 0 and 1, pass control and term buses.
module pimc_regressor
  import pimc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // UPLINK
  input  logic                  ul_valid,
  input  logic [31:0]           ul_data,

  // CONTROL
  input  logic [4:0]            pair_delay,

  // TERM SETS
  input  logic                  set_valid,
  input  logic [32*NTERM-1:0]   set_terms,     // held at least until the cycle after set_valid
  input  logic [7:0]            set_seq,

  // PASS
  output logic                  pass_start,    // cycle u + 1
  output logic                  pass_valid,
  output logic [31:0]           pass_d,

  // TERM BUSES
  output logic                  snoop_valid,   // term t in cycle pass_start + 1 + t
  output logic [2:0]            snoop_index,
  output logic [31:0]           snoop_term0,
  output logic [31:0]           snoop_term1,

  // COUNTER PULSES
  output logic                  cnt_zero,
  output logic                  cnt_ul_drop,
  output logic                  cnt_fifo_drop,
  output logic [1:0]            cnt_stale
);

  localparam logic [5:0] AGE_PUSH = 6'(BASIS_LATENCY + 1);
  localparam logic [5:0] AGE_MAX = 6'd32;

  // PAIRING STATE
  // The pairing state runs on the free clock, because a pass must discard stale sets even after a long quiet time.
  // The term data follows one cycle later on the gated clock, as ordered by the op registers.
  logic [2:0]  ul_gap;
  logic        ul_ready;
  logic        accept;
  logic [5:0]  window_lo;
  logic [5:0]  window_hi;
  logic [1:0]  entry_valid;
  logic [5:0]  entry_age [2];
  logic [7:0]  entry_seq [2];
  logic        head_slot;
  logic        tap0_valid;
  logic [7:0]  tap0_seq;

  assign ul_ready = ul_gap == 3'd0;
  assign accept = ul_valid & ul_ready;

  always_ff @(posedge clk) begin
    window_lo <= {1'b0, pair_delay} - 6'd3;
    window_hi <= {1'b0, pair_delay} + 6'd3;
  end

  // PASS DECISION
  // The pass of cycle u sees the FIFO before the push of cycle u. The decision uses registers only, and the late
  // uplink valid picks between the next state with and without a pass at the end.
  logic       stale0;
  logic       stale1;
  logic       head_valid;
  logic [5:0] head_age;
  logic [7:0] head_seq;
  logic       pop;
  logic       valid;
  logic [1:0] discarded;

  assign stale0 = entry_valid[0] & (entry_age[0] > window_hi);
  assign stale1 = entry_valid[1] & (entry_age[1] > window_hi);
  assign head_valid = stale0 ? entry_valid[1] & ~stale1 : entry_valid[0];
  assign head_age = stale0 ? entry_age[1] : entry_age[0];
  assign head_seq = stale0 ? entry_seq[1] : entry_seq[0];
  assign pop = head_valid & (head_age >= window_lo);
  assign valid = pop & tap0_valid & (head_seq == tap0_seq + 8'd1);
  assign discarded = 2'(stale0) + 2'(stale0 & stale1);

  // FIFO STEP
  typedef struct packed {
    logic [1:0] valid;
    logic       head;
    logic [5:0] age1;
    logic [5:0] age0;
    logic [7:0] seq1;
    logic [7:0] seq0;
    logic [1:0] write;
    logic       drop;
  } fifo_step_t;

  // Removes sets from the head, then appends the completed set, if any.
  function automatic fifo_step_t fifo_step(logic [1:0] removed, logic [1:0] occupied, logic head, logic [5:0] age0,
                                           logic [5:0] age1, logic [7:0] seq0, logic [7:0] seq1, logic push,
                                           logic [7:0] push_seq);
    fifo_step_t step;
    logic [1:0] kept;
    logic [5:0] kept_age0;
    logic [7:0] kept_seq0;
    logic push0;
    logic push1;

    kept = removed == 2'd0 ? occupied : removed == 2'd1 ? {1'b0, occupied[1]} : 2'b00;
    kept_age0 = removed == 2'd0 ? age0 : age1;
    kept_seq0 = removed == 2'd0 ? seq0 : seq1;
    push0 = push & ~kept[0];
    push1 = push & kept[0] & ~kept[1];

    step.head = head ^ removed[0];
    step.valid = kept | {push1, push0};
    step.write[0] = (push0 & ~step.head) | (push1 & step.head);
    step.write[1] = (push0 & step.head) | (push1 & ~step.head);
    step.drop = push & kept[0] & kept[1];

    // Ages count the cycles since the reference pair and stop once every delay setting finds them stale.
    step.age0 = push0 ? AGE_PUSH : kept_age0 + 6'(kept_age0 != AGE_MAX);
    step.age1 = push1 ? AGE_PUSH : age1 + 6'(age1 != AGE_MAX);
    step.seq0 = push0 ? push_seq : kept_seq0;
    step.seq1 = push1 ? push_seq : seq1;
    return step;
  endfunction

  fifo_step_t step_pass;
  fifo_step_t step_idle;
  fifo_step_t step;

  assign step_pass = fifo_step(discarded + 2'(pop), entry_valid, head_slot, entry_age[0], entry_age[1], entry_seq[0],
                               entry_seq[1], set_valid, set_seq);
  assign step_idle = fifo_step(2'd0, entry_valid, head_slot, entry_age[0], entry_age[1], entry_seq[0], entry_seq[1],
                               set_valid, set_seq);
  assign step = accept ? step_pass : step_idle;

  // Entry 0 is the head of the FIFO and sits in data slot head_slot, so term data never moves between slots.
  always_ff @(posedge clk) begin
    if (rst) begin
      ul_gap <= 3'd0;
      entry_valid <= 2'b00;
      head_slot <= 1'b0;
      tap0_valid <= 1'b0;
    end else begin
      if (accept)
        ul_gap <= 3'(UL_SPACING - 1);
      else if (!ul_ready)
        ul_gap <= ul_gap - 3'd1;
      entry_valid <= step.valid;
      head_slot <= step.head;
      if (accept & pop)
        tap0_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    entry_age[0] <= step.age0;
    entry_age[1] <= step.age1;
    entry_seq[0] <= step.seq0;
    entry_seq[1] <= step.seq1;
  end

  always_ff @(posedge clk) begin
    if (accept & pop)
      tap0_seq <= head_seq;
  end

  // PASS OUTPUTS AND COUNTERS
  logic op_pop;
  logic op_pop_slot;
  logic [1:0] op_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_start <= 1'b0;
      pass_valid <= 1'b0;
      cnt_zero <= 1'b0;
      cnt_ul_drop <= 1'b0;
      cnt_fifo_drop <= 1'b0;
      cnt_stale <= 2'd0;
      op_pop <= 1'b0;
      op_write <= 2'b00;
    end else begin
      pass_start <= accept;
      pass_valid <= accept & valid;
      cnt_zero <= accept & ~valid;
      cnt_ul_drop <= ul_valid & ~ul_ready;
      cnt_fifo_drop <= step.drop;
      cnt_stale <= accept ? discarded : 2'd0;
      op_pop <= accept & pop;
      op_write <= step.write;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pass_d <= ul_data;
      op_pop_slot <= head_slot ^ stale0;
    end
  end

  // CLOCK GATES
  logic gclk;
  logic slot0_clk;
  logic slot1_clk;
  logic tap_clk;
  logic select_active;

  pimc_clock_gate u_gate (
    .clk        (clk),
    .enable     (rst | op_pop | (|op_write) | pass_start | select_active | snoop_valid),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  pimc_clock_gate u_slot0_gate (.clk(gclk), .enable(op_write[0]), .test_enable(scan_en), .gclk(slot0_clk));
  pimc_clock_gate u_slot1_gate (.clk(gclk), .enable(op_write[1]), .test_enable(scan_en), .gclk(slot1_clk));
  pimc_clock_gate u_tap_gate (.clk(gclk), .enable(op_pop), .test_enable(scan_en), .gclk(tap_clk));

  // TERM DATA
  // The data registers carry out in cycle c + 1 the writes and pops that the pairing state made in cycle c. The basis
  // holds set_terms for that cycle.
  logic [32*NTERM-1:0] slot0_terms;
  logic [32*NTERM-1:0] slot1_terms;
  logic [32*NTERM-1:0] tap0_terms;
  logic [32*NTERM-1:0] tap1_terms;

  always_ff @(posedge slot0_clk) begin
    slot0_terms <= set_terms;
  end

  always_ff @(posedge slot1_clk) begin
    slot1_terms <= set_terms;
  end

  // After a pop the head has moved past the popped slot, so ~head_slot names that slot as well as op_pop_slot does.
  // Each of the two selects half of tap 0, which halves their load.
  localparam int HALF = 16 * NTERM;

  always_ff @(posedge tap_clk) begin
    tap0_terms[HALF-1:0] <= op_pop_slot ? slot1_terms[HALF-1:0] : slot0_terms[HALF-1:0];
    tap0_terms[32*NTERM-1:HALF] <= head_slot ? slot0_terms[32*NTERM-1:HALF] : slot1_terms[32*NTERM-1:HALF];
    tap1_terms <= tap0_terms;
  end

  // TERM SELECT
  // Term 0 is taken in the pass_start cycle, before the taps move, so it comes from the popped set and the old tap 0.
  // A pass that is not valid reads terms that nothing uses.
  logic [NTERM-1:1] select_term;
  logic [31:0] term0_next;
  logic [31:0] term1_next;
  logic [2:0] index_next;

  assign select_active = |select_term;

  always_ff @(posedge gclk) begin
    if (rst) begin
      select_term <= '0;
      snoop_valid <= 1'b0;
    end else begin
      select_term <= {select_term[NTERM-2:1], pass_start};
      snoop_valid <= pass_start | select_active;
    end
  end

  // The term registers load in every cycle of the gated clock. Outside snoop_valid they carry values that nothing
  // reads, which keeps pass_start off the load enable of 64 registers.
  always_comb begin
    term0_next = ({32{pass_start & ~op_pop_slot}} & slot0_terms[31:0]) |
                 ({32{pass_start & op_pop_slot}} & slot1_terms[31:0]);
    term1_next = {32{pass_start}} & tap0_terms[31:0];
    index_next = '0;
    for (int t = 1; t < NTERM; t++) begin
      term0_next |= {32{select_term[t]}} & tap0_terms[32*t +: 32];
      term1_next |= {32{select_term[t]}} & tap1_terms[32*t +: 32];
      index_next |= {3{select_term[t]}} & 3'(t);
    end
  end

  always_ff @(posedge gclk) begin
    snoop_index <= index_next;
    snoop_term0 <= term0_next;
    snoop_term1 <= term1_next;
  end

endmodule
