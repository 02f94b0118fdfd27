// RLS engine: update sequencer, complex lane, reciprocal, weights and P streaming through the live P macro.
module pimc_rls
  import pimc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // REGRESSOR
  input  logic        pass_start,
  input  logic        pass_valid,
  input  logic [31:0] pass_d,
  input  logic        snoop_valid,
  input  logic [2:0]  snoop_index,
  input  logic [31:0] snoop_term0,
  input  logic [31:0] snoop_term1,

  // COEFFICIENT BANK
  output logic        cset_pending,
  output logic        cset_recall,
  input  logic        cset_take,
  output logic        cset_valid,
  output logic [2:0]  cset_index,
  output logic [63:0] cset_data,

  // CACHE
  input  logic        rs_commit,
  input  logic        rs_pending,
  input  logic        rs_p_valid,
  input  logic [7:0]  rs_p_addr,
  input  logic [63:0] rs_p_data,
  input  logic        rs_w_valid,
  input  logic [3:0]  rs_w_index,
  input  logic [63:0] rs_w_data,
  input  logic        rs_done,
  input  logic        save_req,
  output logic        save_w_valid,
  output logic [3:0]  save_w_index,
  output logic [63:0] save_w_data,
  output logic        save_p_valid,
  output logic [63:0] save_p_data,

  // LIVE P MACRO
  output logic        pmat_req,
  output logic        pmat_we,
  output logic [7:0]  pmat_addr,
  output logic [63:0] pmat_wdata,
  input  logic [63:0] pmat_rdata,
  input  logic        pmat_rvalid,

  // REGISTERS
  input  logic        rls_en,
  input  logic [3:0]  lambda_k,
  output logic        cnt_update,
  output logic        rls_busy,
  output logic        p_init_busy
);

  localparam int N = NUM_COEF;
  localparam int NT = NTERM;
  localparam int LAST = N - 1;
  localparam int ENTRIES = N * (N + 1) / 2;     // upper triangle
  localparam int GROUPS = (ENTRIES + 7) / 8;
  localparam int LAST_GROUP_SIZE = ENTRIES - 8 * (GROUPS - 1);

  localparam logic [3:0] TAG_E = 4'd0;
  localparam logic [3:0] TAG_PI = 4'd1;
  localparam logic [3:0] TAG_G = 4'd2;
  localparam logic [3:0] TAG_NORM = 4'd3;
  localparam logic [3:0] TAG_T = 4'd4;
  localparam logic [3:0] TAG_Y = 4'd5;
  localparam logic [3:0] TAG_K = 4'd6;
  localparam logic [3:0] TAG_W = 4'd7;
  localparam logic [3:0] TAG_P = 4'd8;

  localparam logic [1:0] KIND_PI = 2'd0;
  localparam logic [1:0] KIND_SAVE = 2'd1;
  localparam logic [1:0] KIND_UPD0 = 2'd2;
  localparam logic [1:0] KIND_UPD1 = 2'd3;

  typedef enum logic [3:0] {
    PH_IDLE,
    PH_SNOOP,
    PH_E,
    PH_PI,
    PH_G,
    PH_GWAIT,
    PH_NORM,
    PH_SCALE,
    PH_NEWTON,
    PH_K,
    PH_KWAIT,
    PH_W,
    PH_P
  } phase_t;

  typedef enum logic [1:0] {
    PU_IDLE,
    PU_READ,
    PU_WRITE
  } port_t;

  typedef enum logic [1:0] {
    SV_IDLE,
    SV_W,
    SV_P
  } save_t;

  // Y0[i] = round(2**28 / (33 + 2i)), no ties occur
  function automatic logic [23:0] seed_entry(input int i);
    longint divisor;
    divisor = longint'(33 + 2 * i);
    return 24'(((64'd1 << 29) + divisor) / (2 * divisor));
  endfunction

  function automatic logic [23:0] seed_table(input logic [3:0] index);
    logic [23:0] entry;
    entry = '0;
    for (int i = 0; i < 16; i++) begin
      if (index == 4'(i))
        entry = seed_entry(i);
    end
    return entry;
  endfunction

  function automatic logic [31:0] sat32(input logic [53:0] value);
    if (~value[53] & (|value[52:31]))
      return 32'h7fff_ffff;
    else if (value[53] & ~(&value[52:31]))
      return 32'h8000_0000;
    else
      return value[31:0];
  endfunction

  function automatic logic [15:0] sat16(input logic [53:0] value);
    if (~value[53] & (|value[52:15]))
      return 16'h7fff;
    else if (value[53] & ~(&value[52:15]))
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  function automatic logic [15:0] sat16_short(input logic [16:0] value);
    if (value[16] != value[15])
      return value[16] ? 16'h8000 : 16'h7fff;
    else
      return value[15:0];
  endfunction

  // Negation by bytes. Bit k flips when any lower bit is set, which for a whole byte is given by below[b].
  function automatic logic [31:0] negate_bytes(input logic [31:0] value, input logic [3:0] below);
    logic [31:0] result;
    logic [7:0]  any_below;
    for (int b = 0; b < 4; b++) begin
      any_below = value[8*b +: 8];
      for (int d = 1; d < 8; d = d * 2)
        any_below = any_below | (any_below << d);
      result[8*b +: 8] = value[8*b +: 8] ^ (below[b] ? 8'hff : any_below << 1);
    end
    return result;
  endfunction

  // MULTIPLIER WINDOWS
  function automatic logic [16:0] window_short(input logic [15:0] value);
    return {value, 1'b0};
  endfunction

  // The high window of a 32-bit value carries bit 15 as its lowest bit, so high and low windows add up exactly.
  function automatic logic [16:0] window_part(input logic [31:0] value, input logic low);
    return low ? {value[15:0], 1'b0} : {value[31:16], value[15]};
  endfunction

  function automatic logic [3:0] next_index(input logic [3:0] index);
    return (index == 4'(LAST)) ? 4'd0 : index + 4'd1;
  endfunction

  // CLOCK GATE
  logic gclk;
  logic enable;

  pimc_clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // SCHEDULE
  logic        capture;
  logic        capture_enable;
  logic        snoop_load;
  logic        snoop_last;
  logic        update_active;
  logic        abort;
  logic        release_pulse;
  logic        recall_load;
  logic        save_with_update;
  logic        save_read_start;
  logic        save_read_busy;
  logic        save_stream_done;
  logic [3:0]  lambda_q;
  logic [35:0] gain_bias;

  pimc_rls_ctrl u_ctrl (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .pass_start      (pass_start),
    .pass_valid      (pass_valid),
    .snoop_valid     (snoop_valid),
    .snoop_index     (snoop_index),
    .rls_en          (rls_en),
    .lambda_k        (lambda_k),
    .rs_commit       (rs_commit),
    .rs_pending      (rs_pending),
    .rs_done         (rs_done),
    .save_req        (save_req),
    .save_read_busy  (save_read_busy),
    .save_stream_done(save_stream_done),
    .capture         (capture),
    .capture_enable  (capture_enable),
    .snoop_load      (snoop_load),
    .snoop_last      (snoop_last),
    .update_active   (update_active),
    .abort           (abort),
    .release_pulse   (release_pulse),
    .recall_load     (recall_load),
    .save_with_update(save_with_update),
    .save_read_start (save_read_start),
    .lambda_q        (lambda_q)
  );

  // 2**35 - 2**(35-K), the lambda term of the denominator
  assign gain_bias = 36'((64'd1 << 35) - (64'd1 << (6'd35 - {2'd0, lambda_q})));

  assign cnt_update = release_pulse;
  assign rls_busy = update_active;

  // SEQUENCER STATE
  phase_t      phase;
  logic [3:0]  op_i;
  logic [3:0]  op_j;
  logic        op_pass;
  logic [2:0]  newton_step;
  logic        newton_wait;
  logic        recip_event;
  logic        pi_op;
  logic        g_ready;
  logic [4:0]  k_push_count;
  logic [4:0]  pu_rg;
  logic [4:0]  pu_wg;
  logic        lane_p_go;
  logic [31:0] pass_d_q;
  logic        hold_scale;

  phase_t phase_next;

  always_comb begin
    phase_next = phase;
    case (phase)
      PH_IDLE: begin
        if (capture)
          phase_next = PH_SNOOP;
      end
      PH_SNOOP: begin
        if (snoop_last)
          phase_next = PH_E;
      end
      PH_E: begin
        if (op_j == 4'(LAST))
          phase_next = PH_PI;
      end
      PH_PI: begin
        if (pi_op && op_i == 4'(LAST) && op_j == 4'(LAST))
          phase_next = PH_G;
      end
      PH_G: begin
        if (op_j == 4'(LAST))
          phase_next = PH_GWAIT;
      end
      PH_GWAIT: begin
        if (g_ready)
          phase_next = PH_NORM;
      end
      PH_NORM: begin
        phase_next = PH_SCALE;
      end
      PH_SCALE: begin
        phase_next = PH_NEWTON;
      end
      PH_NEWTON: begin
        if (!newton_wait && newton_step == 3'd6)
          phase_next = PH_K;
      end
      PH_K: begin
        if (op_pass && op_j == 4'(LAST))
          phase_next = PH_KWAIT;
      end
      PH_KWAIT: begin
        if (k_push_count == 5'(N))
          phase_next = PH_W;
      end
      PH_W: begin
        if (op_j == 4'(LAST))
          phase_next = PH_P;
      end
      PH_P: begin
        if (pu_wg == 5'(GROUPS))
          phase_next = PH_IDLE;
      end
      default: begin
        phase_next = PH_IDLE;
      end
    endcase
  end

  always_ff @(posedge gclk) begin
    if (rst || abort)
      phase <= PH_IDLE;
    else
      phase <= phase_next;
  end

  // LANE OPERAND SELECTS
  // The operand muxes of the lane take one-hot selects decoded from the next phase, so the phase register
  // itself does not fan out into the 100-odd operand bits.
  logic sel_a_weight;         // E
  logic sel_a_pmat;           // PI
  logic sel_a_pi;             // G and K
  logic sel_a_recip;          // NEWTON
  logic sel_a_gain;           // W and P
  logic sel_b_x;              // E, PI and G
  logic sel_b_recip;          // NEWTON and K
  logic sel_b_error;          // W
  logic sel_b_pi;             // P, also the pi index from the update counters

  always_ff @(posedge gclk) begin
    if (rst || abort) begin
      sel_a_weight <= 1'b0;
      sel_a_pmat <= 1'b0;
      sel_a_pi <= 1'b0;
      sel_a_recip <= 1'b0;
      sel_a_gain <= 1'b0;
      sel_b_x <= 1'b0;
      sel_b_recip <= 1'b0;
      sel_b_error <= 1'b0;
      sel_b_pi <= 1'b0;
    end else begin
      sel_a_weight <= (phase_next == PH_E);
      sel_a_pmat <= (phase_next == PH_PI);
      sel_a_pi <= (phase_next == PH_G) | (phase_next == PH_K);
      sel_a_recip <= (phase_next == PH_NEWTON);
      sel_a_gain <= (phase_next == PH_W) | (phase_next == PH_P);
      sel_b_x <= (phase_next == PH_E) | (phase_next == PH_PI) | (phase_next == PH_G);
      sel_b_recip <= (phase_next == PH_NEWTON) | (phase_next == PH_K);
      sel_b_error <= (phase_next == PH_W);
      sel_b_pi <= (phase_next == PH_P);
    end
  end

  // OP COUNTERS
  always_ff @(posedge gclk) begin
    case (phase)
      PH_E, PH_G, PH_W: begin
        op_j <= next_index(op_j);
        op_i <= 4'd0;
        op_pass <= 1'b0;
      end
      PH_PI: begin
        if (pi_op) begin
          op_j <= next_index(op_j);
          if (op_j == 4'(LAST))
            op_i <= next_index(op_i);
        end
      end
      PH_K: begin
        op_pass <= ~op_pass;
        if (op_pass)
          op_j <= next_index(op_j);
      end
      PH_NEWTON: begin
        if (!newton_wait && newton_step != 3'd6)
          op_pass <= ~op_pass;
      end
      default: begin
        op_i <= 4'd0;
        op_j <= 4'd0;
        op_pass <= 1'b0;
      end
    endcase
  end

  always_ff @(posedge gclk) begin
    if (phase == PH_SCALE) begin
      newton_step <= 3'd0;
      newton_wait <= 1'b1;
    end else if (phase == PH_NEWTON) begin
      if (recip_event)
        newton_wait <= 1'b0;
      else if (!newton_wait && op_pass)
        newton_wait <= 1'b1;
      if (!newton_wait && op_pass)
        newton_step <= newton_step + 3'd1;
    end
  end

  // Wide banks load through their own clock gates, because the kit has no enable flop. The capture bank
  // also loads in a cycle whose capture a commit stops; the engine then recalls and the next capture
  // loads it again before the E step reads it.
  logic capture_clk;

  pimc_clock_gate u_capture_gate (
    .clk        (gclk),
    .enable     (capture_enable),
    .test_enable(scan_en),
    .gclk       (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    pass_d_q <= pass_d;
  end

  // REGRESSOR RING
  logic [N-1:0][31:0] x_ring;
  logic               x_rotate;

  assign x_rotate = (phase == PH_E) | pi_op | (phase == PH_G);

  logic               x_clk;

  pimc_clock_gate u_x_gate (
    .clk        (gclk),
    .enable     (snoop_load | x_rotate),
    .test_enable(scan_en),
    .gclk       (x_clk)
  );

  // A capture shifts both halves at once, term t of tap 0 and of tap 1 entering at the ends of the halves.
  always_ff @(posedge x_clk) begin
    x_ring[N-2:0] <= x_ring[N-1:1];
    x_ring[NT-1] <= snoop_load ? snoop_term0 : x_ring[NT];
    x_ring[N-1] <= snoop_load ? snoop_term1 : x_ring[0];
  end

  // WEIGHT RINGS
  // Even and odd weights sit in two rings, so a pair can be read in one cycle and a weight can be
  // written back two cycles after it was read.
  logic [NT-1:0][63:0] w_even;
  logic [NT-1:0][63:0] w_odd;
  logic [2:0]          even_offset;
  logic [2:0]          odd_offset;
  logic                even_rotate;
  logic                odd_rotate;
  logic                even_push;
  logic                odd_push;
  logic [63:0]         w_push_value;
  logic                w_write;
  logic [3:0]          w_write_index;
  logic [63:0]         w_write_value;
  logic                w_align;
  logic                narrow_active;
  logic [2:0]          narrow_count;
  logic [4:0]          w_push_count;
  save_t               sv_state;
  logic [8:0]          sv_count;
  logic [7:0]          pmat_init_count;
  logic                init_diag;

  // An event that aborts the own save read mid-copy leaves the rings out of place, and a capture can follow
  // within a few cycles, so they realign during the snoop as well.
  assign w_align = ((phase == PH_IDLE) | (phase == PH_SNOOP)) & ~narrow_active & (sv_state == SV_IDLE);
  assign even_rotate = ((phase == PH_E) & ~op_j[0]) | ((sv_state == SV_W) & ~sv_count[0]) | narrow_active | (w_align & (even_offset != 3'd0));
  assign odd_rotate = ((phase == PH_E) & op_j[0]) | ((sv_state == SV_W) & sv_count[0]) | narrow_active | (w_align & (odd_offset != 3'd0));
  assign w_write = rs_w_valid | (p_init_busy & (pmat_init_count < 8'(N)));
  assign w_write_index = rs_w_valid ? rs_w_index : pmat_init_count[3:0];
  assign w_write_value = rs_w_valid ? rs_w_data : 64'd0;

  // One gate per word: a ring shift loads every word, a recall or clear write loads one.
  for (genvar p = 0; p < NT; p++) begin : g_wword
    logic even_clk;
    logic odd_clk;
    logic even_load;
    logic odd_load;

    assign even_load = w_write & ~w_write_index[0] & (w_write_index[3:1] == 3'(p));
    assign odd_load = w_write & w_write_index[0] & (w_write_index[3:1] == 3'(p));

    pimc_clock_gate u_even_gate (
      .clk        (gclk),
      .enable     (even_rotate | even_push | even_load),
      .test_enable(scan_en),
      .gclk       (even_clk)
    );

    pimc_clock_gate u_odd_gate (
      .clk        (gclk),
      .enable     (odd_rotate | odd_push | odd_load),
      .test_enable(scan_en),
      .gclk       (odd_clk)
    );

    logic [63:0] even_word;
    logic [63:0] odd_word;
    logic [63:0] even_next;
    logic [63:0] odd_next;

    if (p == NT - 1) begin : g_tail
      assign even_next = even_push ? w_push_value : w_even[0];
      assign odd_next = odd_push ? w_push_value : w_odd[0];
    end else begin : g_body
      assign even_next = w_even[p+1];
      assign odd_next = w_odd[p+1];
    end

    always_ff @(posedge even_clk) begin
      even_word <= (even_rotate | even_push) ? even_next : w_write_value;
    end

    always_ff @(posedge odd_clk) begin
      odd_word <= (odd_rotate | odd_push) ? odd_next : w_write_value;
    end

    assign w_even[p] = even_word;
    assign w_odd[p] = odd_word;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      even_offset <= 3'd0;
      odd_offset <= 3'd0;
    end else begin
      if (even_rotate | even_push)
        even_offset <= (even_offset == 3'(NT - 1)) ? 3'd0 : even_offset + 3'd1;
      if (odd_rotate | odd_push)
        odd_offset <= (odd_offset == 3'(NT - 1)) ? 3'd0 : odd_offset + 3'd1;
    end
  end

  // GAIN RING AND PI REGISTERS
  logic [N-1:0][63:0] k_ring;
  logic               k_push;
  logic [63:0]        k_push_value;
  logic               k_rotate;
  logic [N-1:0][63:0] pi_reg;
  logic [3:0]         pi_row;
  logic               pi_write;
  logic [63:0]        pi_write_value;
  logic [3:0]         pi_read_index;
  logic [63:0]        pi_read;

  logic               k_clk;

  pimc_clock_gate u_k_gate (
    .clk        (gclk),
    .enable     (k_push | k_rotate),
    .test_enable(scan_en),
    .gclk       (k_clk)
  );

  always_ff @(posedge k_clk) begin
    k_ring[N-2:0] <= k_ring[N-1:1];
    k_ring[N-1] <= k_push ? k_push_value : k_ring[0];
  end

  for (genvar i = 0; i < N; i++) begin : g_pi
    logic pi_clk;

    pimc_clock_gate u_gate (
      .clk        (gclk),
      .enable     (pi_write & (pi_row == 4'(i))),
      .test_enable(scan_en),
      .gclk       (pi_clk)
    );

    logic [63:0] word;

    always_ff @(posedge pi_clk) begin
      word <= pi_write_value;
    end

    assign pi_reg[i] = word;
  end

  assign pi_read = pi_reg[pi_read_index];

  // RECIPROCAL STATE
  logic [52:0] g_reg;
  logic [5:0]  norm_lead;
  logic [5:0]  norm_shift;
  logic [23:0] recip_m;
  logic [23:0] recip_y;
  logic [26:0] recip_t;
  logic        recip_t_ready;
  logic [26:0] recip_u;
  logic [5:0]  gain_shift;
  logic [15:0] e_re;
  logic [15:0] e_im;

  always_comb begin
    norm_lead = 6'd0;
    for (int k = 0; k < 53; k++) begin
      if (g_reg[k])
        norm_lead = 6'(k);
    end
  end

  // P-UPDATE ISSUE STATE
  logic [3:0] ln_i;
  logic [3:0] ln_j;
  logic       ln_pass;
  logic [2:0] ln_count;
  logic [4:0] ln_group;
  logic       ln_done;
  logic       ln_entry_last;

  assign lane_p_go = (phase == PH_P) & ~ln_done & (pu_rg > ln_group);
  assign ln_entry_last = (ln_i == 4'(LAST)) & (ln_j == 4'(LAST));

  always_ff @(posedge gclk) begin
    if (phase != PH_P) begin
      ln_i <= 4'd0;
      ln_j <= 4'd0;
      ln_pass <= 1'b0;
      ln_count <= 3'd0;
      ln_group <= 5'd0;
      ln_done <= 1'b0;
    end else if (lane_p_go) begin
      ln_pass <= ~ln_pass;
      if (ln_pass) begin
        ln_count <= ln_count + 3'd1;
        if (ln_count == 3'd7 || ln_entry_last)
          ln_group <= ln_group + 5'd1;
        if (ln_entry_last)
          ln_done <= 1'b1;
        if (ln_j == 4'(LAST)) begin
          ln_i <= ln_i + 4'd1;
          ln_j <= ln_i + 4'd1;
        end else begin
          ln_j <= ln_j + 4'd1;
        end
      end
    end
  end

  assign k_rotate = (phase == PH_W) | (lane_p_go & ln_pass & (ln_j == 4'(LAST)));

  // LANE ISSUE
  logic        issue_valid;
  logic [31:0] issue_a_re;
  logic [31:0] issue_a_im;
  logic [16:0] issue_b_re;
  logic [16:0] issue_b_im;
  logic        issue_neg_qq;
  logic        issue_neg_iq;
  logic        issue_neg_qi;
  logic        issue_first;
  logic        issue_shift;
  logic        issue_last;
  logic        issue_bias;
  logic [3:0]  issue_tag;
  logic [63:0] w_head;

  assign w_head = op_j[0] ? w_odd[0] : w_even[0];
  assign pi_read_index = sel_b_pi ? ln_j : op_j;

  // operands
  logic [31:0] recip_a;
  logic [16:0] recip_b;
  logic [16:0] pi_b_re;
  logic [16:0] pi_b_im;

  assign recip_a = newton_step[0] ? 32'($signed(recip_u)) : {8'd0, recip_m};
  assign recip_b = window_part({8'd0, recip_y}, op_pass);
  assign pi_b_re = window_part(pi_read[63:32], ln_pass);
  assign pi_b_im = window_part(pi_read[31:0], ln_pass);

  assign issue_a_re = ({32{sel_a_weight}} & w_head[63:32]) | ({32{sel_a_pmat}} & pmat_rdata[63:32])
                    | ({32{sel_a_pi}} & pi_read[63:32]) | ({32{sel_a_recip}} & recip_a)
                    | ({32{sel_a_gain}} & k_ring[0][63:32]);
  assign issue_a_im = ({32{sel_a_weight}} & w_head[31:0]) | ({32{sel_a_pmat}} & pmat_rdata[31:0])
                    | ({32{sel_a_pi}} & pi_read[31:0]) | ({32{sel_a_gain}} & k_ring[0][31:0]);
  assign issue_b_re = ({17{sel_b_x}} & window_short(x_ring[0][31:16])) | ({17{sel_b_recip}} & recip_b)
                    | ({17{sel_b_error}} & window_short(e_re)) | ({17{sel_b_pi}} & pi_b_re);
  assign issue_b_im = ({17{sel_b_x}} & window_short(x_ring[0][15:0])) | ({17{sel_b_error}} & window_short(e_im))
                    | ({17{sel_b_pi}} & pi_b_im);

  // controls
  always_comb begin
    issue_valid = 1'b0;
    issue_neg_qq = 1'b0;
    issue_neg_iq = 1'b0;
    issue_neg_qi = 1'b0;
    issue_first = 1'b0;
    issue_shift = 1'b0;
    issue_last = 1'b0;
    issue_bias = 1'b0;
    issue_tag = TAG_E;
    case (phase)
      // conj(w) x
      PH_E: begin
        issue_valid = 1'b1;
        issue_neg_qi = 1'b1;
        issue_first = (op_j == 4'd0);
        issue_last = (op_j == 4'(LAST));
        issue_tag = TAG_E;
      end
      // P x
      PH_PI: begin
        issue_valid = pi_op;
        issue_neg_qq = 1'b1;
        issue_first = (op_j == 4'd0);
        issue_last = (op_j == 4'(LAST));
        issue_tag = TAG_PI;
      end
      // lambda + x^H pi
      PH_G: begin
        issue_valid = 1'b1;
        issue_neg_qi = 1'b1;
        issue_first = (op_j == 4'd0);
        issue_bias = (op_j == 4'd0);
        issue_last = (op_j == 4'(LAST));
        issue_tag = TAG_G;
      end
      // m y, then y (2**24 - t)
      PH_NEWTON: begin
        issue_valid = ~newton_wait & (newton_step != 3'd6);
        issue_first = ~op_pass;
        issue_shift = op_pass;
        issue_last = op_pass;
        issue_tag = newton_step[0] ? TAG_Y : TAG_T;
      end
      // pi r
      PH_K: begin
        issue_valid = 1'b1;
        issue_first = ~op_pass;
        issue_shift = op_pass;
        issue_last = op_pass;
        issue_tag = TAG_K;
      end
      // k conj(e)
      PH_W: begin
        issue_valid = 1'b1;
        issue_neg_iq = 1'b1;
        issue_first = 1'b1;
        issue_last = 1'b1;
        issue_tag = TAG_W;
      end
      // k conj(pi)
      PH_P: begin
        issue_valid = lane_p_go;
        issue_neg_iq = 1'b1;
        issue_first = ~ln_pass;
        issue_shift = ln_pass;
        issue_last = ln_pass;
        issue_tag = TAG_P;
      end
      default: begin
        issue_valid = 1'b0;
      end
    endcase
  end

  // COMPLEX LANE
  logic        lane_valid;
  logic [64:0] lane_re;
  logic [64:0] lane_im;
  logic [3:0]  lane_tag;
  logic        lane_busy;

  pimc_rls_lane u_lane (
    .clk       (gclk),
    .rst       (rst),
    .scan_en   (scan_en),
    .flush     (abort),
    .in_valid  (issue_valid),
    .in_a_re   (issue_a_re),
    .in_a_im   (issue_a_im),
    .in_b_re   (issue_b_re),
    .in_b_im   (issue_b_im),
    .in_neg_qq (issue_neg_qq),
    .in_neg_iq (issue_neg_iq),
    .in_neg_qi (issue_neg_qi),
    .in_first  (issue_first),
    .in_shift  (issue_shift),
    .in_last   (issue_last),
    .in_bias   (issue_bias),
    .in_tag    (issue_tag),
    .bias_value(gain_bias),
    .out_valid (lane_valid),
    .out_re    (lane_re),
    .out_im    (lane_im),
    .out_tag   (lane_tag),
    .busy      (lane_busy)
  );

  // ROUNDING
  logic        norm_inject;
  logic        round_in_valid;
  logic [64:0] round_in_re;
  logic [3:0]  round_in_tag;
  logic [5:0]  round_in_shift;
  logic        round_valid;
  logic [53:0] round_re;
  logic [53:0] round_im;
  logic [3:0]  round_tag;
  logic        round_next_valid;
  logic [3:0]  round_next_tag;
  logic        round_busy;

  // High in PH_SCALE, which always follows PH_NORM. It is registered to keep the phase decode out of the shifter.
  always_ff @(posedge gclk) begin
    if (rst || abort)
      norm_inject <= 1'b0;
    else
      norm_inject <= (phase == PH_NORM);
  end

  assign round_in_valid = lane_valid | norm_inject;
  assign round_in_re = norm_inject ? 65'(g_reg) : lane_re;
  assign round_in_tag = norm_inject ? TAG_NORM : lane_tag;

  always_comb begin
    case (round_in_tag)
      TAG_E: round_in_shift = 6'd28;
      TAG_PI: round_in_shift = 6'd15;
      TAG_NORM: round_in_shift = norm_shift;
      TAG_T: round_in_shift = 6'd23;
      TAG_Y: round_in_shift = 6'd23;
      TAG_K: round_in_shift = gain_shift;
      TAG_W: round_in_shift = 6'd7;
      TAG_P: round_in_shift = 6'd20;
      default: round_in_shift = 6'd0;
    endcase
  end

  pimc_rls_round u_round (
    .clk      (gclk),
    .rst      (rst),
    .scan_en  (scan_en),
    .flush    (abort),
    .in_valid (round_in_valid),
    .in_re    (round_in_re),
    .in_im    (lane_im),
    .in_shift (round_in_shift),
    .in_tag   (round_in_tag),
    .out_valid(round_valid),
    .out_re   (round_re),
    .out_im   (round_im),
    .out_tag  (round_tag),
    .next_valid(round_next_valid),
    .next_tag (round_next_tag),
    .busy     (round_busy)
  );

  // RESULT CONSUMERS
  logic       result_e;
  logic       result_pi;
  logic       result_g;
  logic       result_norm;
  logic       result_t;
  logic       result_y;
  logic       result_k;
  logic       result_w;
  logic       result_p;
  logic [4:0] norm_exponent;

  assign result_e = round_valid & (round_tag == TAG_E);
  assign result_pi = round_valid & (round_tag == TAG_PI);
  assign result_g = round_valid & (round_tag == TAG_G);
  assign result_norm = round_valid & (round_tag == TAG_NORM);
  assign result_t = round_valid & (round_tag == TAG_T);
  assign result_y = round_valid & (round_tag == TAG_Y);
  assign result_k = round_valid & (round_tag == TAG_K);
  assign result_w = round_valid & (round_tag == TAG_W);
  assign result_p = round_valid & (round_tag == TAG_P);

  assign g_ready = result_g;
  assign recip_event = result_norm | recip_t_ready | result_y;

  // error
  logic        e_stage_valid;
  logic [15:0] e_stage_re;
  logic [15:0] e_stage_im;

  always_ff @(posedge gclk) begin
    if (rst || abort)
      e_stage_valid <= 1'b0;
    else
      e_stage_valid <= result_e;
  end

  logic e_stage_clk;
  logic e_clk;

  pimc_clock_gate u_e_stage_gate (
    .clk        (gclk),
    .enable     (result_e),
    .test_enable(scan_en),
    .gclk       (e_stage_clk)
  );

  pimc_clock_gate u_e_gate (
    .clk        (gclk),
    .enable     (e_stage_valid),
    .test_enable(scan_en),
    .gclk       (e_clk)
  );

  always_ff @(posedge e_stage_clk) begin
    e_stage_re <= sat16(round_re);
    e_stage_im <= sat16(round_im);
  end

  always_ff @(posedge e_clk) begin
    e_re <= sat16_short({pass_d_q[31], pass_d_q[31:16]} - {e_stage_re[15], e_stage_re});
    e_im <= sat16_short({pass_d_q[15], pass_d_q[15:0]} - {e_stage_im[15], e_stage_im});
  end

  // pi = P x
  assign pi_write = result_pi;
  assign pi_write_value = {sat32(round_re), sat32(round_im)};

  always_ff @(posedge gclk) begin
    if (capture)
      pi_row <= 4'd0;
    else if (result_pi)
      pi_row <= pi_row + 4'd1;
  end

  // denominator, clamped at 2**34
  logic g_clk;

  pimc_clock_gate u_g_gate (
    .clk        (gclk),
    .enable     (result_g),
    .test_enable(scan_en),
    .gclk       (g_clk)
  );

  always_ff @(posedge g_clk) begin
    g_reg <= ($signed(round_re) < $signed(54'd1 << 34)) ? (53'd1 << 34) : round_re[52:0];
  end

  always_ff @(posedge gclk) begin
    if (phase == PH_NORM) begin
      norm_shift <= norm_lead - 6'd23;
      norm_exponent <= 5'(norm_lead - 6'd34);
    end
  end

  // Newton reciprocal
  // gain_shift is 23 + E with E = n - 35, where n is the leading one of g after the mantissa rounding.
  logic m_clk;
  logic y_clk;
  logic t_clk;
  logic u_clk;

  pimc_clock_gate u_m_gate (
    .clk        (gclk),
    .enable     (result_norm),
    .test_enable(scan_en),
    .gclk       (m_clk)
  );

  pimc_clock_gate u_y_gate (
    .clk        (gclk),
    .enable     (result_norm | result_y),
    .test_enable(scan_en),
    .gclk       (y_clk)
  );

  pimc_clock_gate u_t_gate (
    .clk        (gclk),
    .enable     (result_t),
    .test_enable(scan_en),
    .gclk       (t_clk)
  );

  pimc_clock_gate u_u_gate (
    .clk        (gclk),
    .enable     (recip_t_ready),
    .test_enable(scan_en),
    .gclk       (u_clk)
  );

  // A mantissa that rounds up to 2**24 becomes 2**23 with the exponent one higher.
  always_ff @(posedge m_clk) begin
    recip_m <= round_re[24] ? 24'h80_0000 : round_re[23:0];
    gain_shift <= 6'(norm_exponent) + (round_re[24] ? 6'd23 : 6'd22);
  end

  always_ff @(posedge y_clk) begin
    if (result_norm)
      recip_y <= seed_table(round_re[24] ? 4'd0 : round_re[22:19]);
    else if (round_re[53])
      recip_y <= 24'd0;
    else if (|round_re[52:24])
      recip_y <= 24'hff_ffff;
    else
      recip_y <= round_re[23:0];
  end

  // t is registered before 2**24 - t is formed, so the wide subtraction does not follow the rounding. The
  // Newton step waits the extra cycle on recip_t_ready.
  always_ff @(posedge gclk) begin
    if (rst || abort)
      recip_t_ready <= 1'b0;
    else
      recip_t_ready <= result_t;
  end

  always_ff @(posedge t_clk) begin
    recip_t <= round_re[26:0];
  end

  always_ff @(posedge u_clk) begin
    recip_u <= 27'(25'h100_0000) - recip_t;
  end


  // gain vector
  assign k_push = result_k;
  assign k_push_value = {sat32(round_re), sat32(round_im)};

  always_ff @(posedge gclk) begin
    if (capture)
      k_push_count <= 5'd0;
    else if (result_k)
      k_push_count <= k_push_count + 5'd1;
  end

  // weights
  logic        w_sum_valid;
  logic        w_sum_odd;
  logic [47:0] w_sum_re;
  logic [47:0] w_sum_im;
  logic [4:0]  w_read_count;
  logic [63:0] w_result_head;

  assign w_result_head = w_read_count[0] ? w_odd[0] : w_even[0];

  pimc_rls_addsel #(.WIDTH(48), .SEGMENTS(4)) u_wsum_re (
    .clk     (gclk),
    .scan_en (scan_en),
    .load    (result_w),
    .a       (48'($signed(w_result_head[63:32]))),
    .b       (round_re[47:0]),
    .carry_in(1'b0),
    .sum     (w_sum_re)
  );

  pimc_rls_addsel #(.WIDTH(48), .SEGMENTS(4)) u_wsum_im (
    .clk     (gclk),
    .scan_en (scan_en),
    .load    (result_w),
    .a       (48'($signed(w_result_head[31:0]))),
    .b       (round_im[47:0]),
    .carry_in(1'b0),
    .sum     (w_sum_im)
  );

  always_ff @(posedge gclk) begin
    if (rst || abort)
      w_sum_valid <= 1'b0;
    else
      w_sum_valid <= result_w;
  end

  always_ff @(posedge gclk) begin
    if (result_w)
      w_sum_odd <= w_read_count[0];
  end

  always_ff @(posedge gclk) begin
    if (capture) begin
      w_read_count <= 5'd0;
      w_push_count <= 5'd0;
    end else begin
      if (result_w)
        w_read_count <= w_read_count + 5'd1;
      if (w_sum_valid)
        w_push_count <= w_push_count + 5'd1;
    end
  end

  assign even_push = w_sum_valid & ~w_sum_odd;
  assign odd_push = w_sum_valid & w_sum_odd;
  assign w_push_value = {sat32(54'($signed(w_sum_re))), sat32(54'($signed(w_sum_im)))};

  // COEFFICIENT SET
  logic narrow_start;

  assign narrow_start = w_sum_valid & (w_push_count == 5'(N - 1));

  // An abort stops only the narrowing of its own update. The bank has already taken a recalled set when
  // its narrowing runs, so that narrowing must finish even if a later commit aborts the next update.
  logic narrow_recall;

  always_ff @(posedge gclk) begin
    if (rst || (abort && !narrow_recall)) begin
      narrow_active <= 1'b0;
    end else if (rs_done || narrow_start) begin
      narrow_active <= 1'b1;
    end else if (narrow_count == 3'(NT - 1)) begin
      narrow_active <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst)
      narrow_recall <= 1'b0;
    else if (rs_done)
      narrow_recall <= 1'b1;
    else if (narrow_count == 3'(NT - 1))
      narrow_recall <= 1'b0;
  end

  always_ff @(posedge gclk) begin
    if (rs_done || narrow_start)
      narrow_count <= 3'd0;
    else if (narrow_active)
      narrow_count <= narrow_count + 3'd1;
  end

  pimc_rls_cset u_cset (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .narrow_valid(narrow_active),
    .narrow_index(narrow_count),
    .narrow_even (w_even[0]),
    .narrow_odd  (w_odd[0]),
    .set_update  (release_pulse),
    .set_recall  (recall_load),
    .cset_pending(cset_pending),
    .cset_recall (cset_recall),
    .cset_take   (cset_take),
    .cset_valid  (cset_valid),
    .cset_index  (cset_index),
    .cset_data   (cset_data)
  );

  // PING-PONG P BUFFERS
  logic [1:0]       pb_shift;
  logic [1:0]       pb_fill;
  logic [1:0][63:0] pb_tail;
  logic [1:0][2:0]  pb_read_pos;
  logic [1:0][63:0] pb_read_word;
  logic [1:0][63:0] pb_head;

  // The last group, which may be partial, uses the half that it fills only once the half's previous group is written.
  logic last_group_read;

  for (genvar b = 0; b < 2; b++) begin : g_pbuf
    pimc_rls_pbuf #(.SHORT_LENGTH(LAST_GROUP_SIZE)) u_pbuf (
      .clk      (gclk),
      .scan_en  (scan_en),
      .shift    (pb_shift[b]),
      .short_ring(last_group_read & (b == (GROUPS - 1) % 2)),
      .tail_in  (pb_tail[b]),
      .read_pos (pb_read_pos[b]),
      .read_word(pb_read_word[b]),
      .head     (pb_head[b])
    );
  end

  // P UPDATE POST PIPELINE
  logic [2:0]  pp_in_count;
  logic [4:0]  pp_in_group;
  logic [7:0]  pp_in_entry;
  logic        pp_in_group_end;
  logic [2:0]  pp_out_count;
  logic [4:0]  pp_out_group;
  logic [7:0]  pp_out_entry_count;
  logic        pp_out_group_end;
  logic [1:0]  pp_pending0;
  logic [1:0]  pp_pending1;
  logic [1:0]  pp_pending0_next;
  logic [1:0]  pp_pending1_next;
  logic        pp_in_half_next;
  logic        pp_entry_load;
  logic [63:0] pp_entry;
  logic        pp_out_valid;
  logic [63:0] pp_out_entry;
  logic        pp_busy;

  assign pp_pending0_next = (phase != PH_P) ? 2'd0 : pp_pending0 + {1'b0, result_p & ~pp_in_group[0]} - {1'b0, pp_out_valid & ~pp_out_group[0]};
  assign pp_pending1_next = (phase != PH_P) ? 2'd0 : pp_pending1 + {1'b0, result_p & pp_in_group[0]} - {1'b0, pp_out_valid & pp_out_group[0]};
  assign pp_in_group_end = (pp_in_count == 3'd7) | (pp_in_entry == 8'(ENTRIES - 1));
  assign pp_out_group_end = (pp_out_count == 3'd7) | (pp_out_entry_count == 8'(ENTRIES - 1));
  assign pp_in_half_next = (phase == PH_P) & (pp_in_group[0] ^ (result_p & pp_in_group_end));

  // The entry is picked a cycle ahead from the rings as they will stand, so the wide select is kept out of
  // the subtraction. A ring that shifts now holds next cycle's word one place further on.
  assign pb_read_pos[0] = {1'b0, pp_pending0_next} + 3'(pb_shift[0]);
  assign pb_read_pos[1] = {1'b0, pp_pending1_next} + 3'(pb_shift[1]);
  assign pp_entry_load = round_next_valid & (round_next_tag == TAG_P);

  logic pp_entry_clk;

  pimc_clock_gate u_pp_entry_gate (
    .clk        (gclk),
    .enable     (pp_entry_load),
    .test_enable(scan_en),
    .gclk       (pp_entry_clk)
  );

  always_ff @(posedge pp_entry_clk) begin
    pp_entry <= pb_read_word[pp_in_half_next];
  end

  pimc_rls_ppost u_ppost (
    .clk       (gclk),
    .rst       (rst),
    .scan_en   (scan_en),
    .flush     (abort),
    .in_valid  (result_p),
    .in_term_re(round_re[46:0]),
    .in_term_im(round_im[46:0]),
    .in_entry  (pp_entry),
    .lambda_k  (lambda_q),
    .hold_scale(hold_scale),
    .out_valid (pp_out_valid),
    .out_entry (pp_out_entry),
    .busy      (pp_busy)
  );

  always_ff @(posedge gclk) begin
    if (phase != PH_P) begin
      pp_in_count <= 3'd0;
      pp_in_group <= 5'd0;
      pp_in_entry <= 8'd0;
      pp_out_count <= 3'd0;
      pp_out_group <= 5'd0;
      pp_out_entry_count <= 8'd0;
      pp_pending0 <= 2'd0;
      pp_pending1 <= 2'd0;
    end else begin
      if (result_p) begin
        pp_in_count <= pp_in_count + 3'd1;
        pp_in_entry <= pp_in_entry + 8'd1;
        if (pp_in_group_end)
          pp_in_group <= pp_in_group + 5'd1;
      end
      if (pp_out_valid) begin
        pp_out_count <= pp_out_count + 3'd1;
        pp_out_entry_count <= pp_out_entry_count + 8'd1;
        if (pp_out_group_end)
          pp_out_group <= pp_out_group + 5'd1;
      end
      pp_pending0 <= pp_pending0_next;
      pp_pending1 <= pp_pending1_next;
    end
  end

  // LIVE P PORT
  logic        own_req;
  logic        own_we;
  logic [7:0]  own_addr;
  logic [63:0] own_wdata;
  logic [1:0]  own_kind;
  logic        port_req;
  logic        port_we;
  logic [7:0]  port_addr;
  logic [63:0] port_wdata;
  logic [1:0]  port_kind;
  logic        pi_reading;
  logic        pi_read_go;
  logic [3:0]  walk_i;
  logic [3:0]  walk_j;
  logic        walk_last;
  logic        sv_read_go;
  port_t       pu_state;
  logic        pu_on;
  logic [2:0]  pu_count;
  logic [3:0]  rd_i;
  logic [3:0]  rd_j;
  logic [3:0]  wr_i;
  logic [3:0]  wr_j;
  logic        wr_conj;
  logic        wr_diag;
  logic [63:0] wr_head;
  logic [63:0] write_word;
  logic        pu_can_read;
  logic        pu_can_write;
  logic        pu_pop;

  assign pi_read_go = pi_reading | ((phase == PH_E) & (op_j == 4'(N - 4)));
  assign sv_read_go = (sv_state == SV_P) & (sv_count < 9'(P_ENTRIES)) & save_req;
  assign walk_last = (walk_i == 4'(LAST)) & (walk_j == 4'(LAST));
  assign wr_diag = (wr_i == wr_j);
  assign wr_head = pb_head[pu_wg[0]];

  // The mirrored write always follows the write of its entry, with the head unmoved, so the wide terms of
  // the negation (lower bytes nonzero, Q at -2**31, which saturates) are registered in that first cycle.
  logic [3:1] neg_below;
  logic       neg_limit;

  always_ff @(posedge gclk) begin
    if (pu_state == PU_WRITE && !wr_conj) begin
      neg_below <= {|wr_head[23:0], |wr_head[15:0], |wr_head[7:0]};
      neg_limit <= (wr_head[31:0] == 32'h8000_0000);
    end
  end

  always_comb begin
    if (wr_conj)
      write_word = {wr_head[63:32], neg_limit ? 32'h7fff_ffff : negate_bytes(wr_head[31:0], {neg_below, 1'b0})};
    else if (wr_diag)
      write_word = {wr_head[63:32], 32'd0};
    else
      write_word = wr_head;
  end

  always_comb begin
    port_req = 1'b0;
    port_we = 1'b0;
    port_addr = pmat_init_count;
    port_wdata = '0;
    port_kind = KIND_PI;
    if (p_init_busy) begin
      port_req = 1'b1;
      port_we = 1'b1;
      port_wdata = init_diag ? {P_INIT_DIAG, 32'd0} : 64'd0;
    end else if (pi_read_go) begin
      port_req = 1'b1;
      port_addr = p_word(walk_i, walk_j);
      port_kind = KIND_PI;
    end else if (sv_read_go) begin
      port_req = 1'b1;
      port_addr = p_word(walk_i, walk_j);
      port_kind = KIND_SAVE;
    end else if (pu_state == PU_READ) begin
      port_req = 1'b1;
      port_addr = p_word(rd_i, rd_j);
      port_kind = pu_rg[0] ? KIND_UPD1 : KIND_UPD0;
    end else if (pu_state == PU_WRITE) begin
      port_req = 1'b1;
      port_we = 1'b1;
      port_addr = wr_conj ? p_word(wr_j, wr_i) : p_word(wr_i, wr_j);
      port_wdata = write_word;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      own_req <= 1'b0;
      own_we <= 1'b0;
    end else begin
      own_req <= port_req;
      own_we <= port_we;
    end
  end

  logic port_clk;

  pimc_clock_gate u_port_gate (
    .clk        (gclk),
    .enable     (port_req),
    .test_enable(scan_en),
    .gclk       (port_clk)
  );

  always_ff @(posedge port_clk) begin
    own_addr <= port_addr;
    own_wdata <= port_wdata;
    own_kind <= port_kind;
  end

  // Recall writes reach the macro in their own cycle and take precedence.
  assign pmat_req = rs_p_valid | own_req;
  assign pmat_we = rs_p_valid | own_we;
  assign pmat_addr = rs_p_valid ? rs_p_addr : own_addr;
  assign pmat_wdata = rs_p_valid ? rs_p_data : own_wdata;

  // initialisation to 16 * I
  // Every word of the macro is written, and the diagonal entries in turn take P_INIT_DIAG.
  logic [4:0] init_row;

  assign init_diag = (init_row != 5'(N)) & (pmat_init_count == p_word(init_row[3:0], init_row[3:0]));

  always_ff @(posedge gclk) begin
    if (rst) begin
      p_init_busy <= 1'b1;
      pmat_init_count <= 8'd0;
      init_row <= 5'd0;
    end else if (p_init_busy) begin
      pmat_init_count <= pmat_init_count + 8'd1;
      if (init_diag)
        init_row <= init_row + 5'd1;
      if (pmat_init_count == 8'd255)
        p_init_busy <= 1'b0;
    end
  end

  // read of all of P, for pi = P x or for a save, in the order of the snapshot stream
  always_ff @(posedge gclk) begin
    if (rst || abort) begin
      pi_reading <= 1'b0;
    end else if (pi_read_go) begin
      pi_reading <= ~walk_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (capture || (sv_state == SV_W)) begin
      walk_i <= 4'd0;
      walk_j <= 4'd0;
    end else if (pi_read_go || sv_read_go) begin
      walk_j <= next_index(walk_j);
      if (walk_j == 4'(LAST))
        walk_i <= walk_i + 4'd1;
    end
  end

  // read data kinds, three cycles behind the request
  logic       read_issued;
  logic [2:0] kind_valid;
  logic [2:0][1:0] kind_pipe;
  logic [1:0] rdata_kind;
  logic       rdata_upd;

  assign read_issued = own_req & ~own_we & ~rs_p_valid;
  assign rdata_kind = kind_pipe[2];
  assign pi_op = pmat_rvalid & kind_valid[2] & (rdata_kind == KIND_PI) & (phase == PH_PI);
  assign rdata_upd = pmat_rvalid & kind_valid[2] & rdata_kind[1];

  always_ff @(posedge gclk) begin
    if (rst || abort)
      kind_valid <= 3'd0;
    else
      kind_valid <= {kind_valid[1:0], read_issued};
  end

  always_ff @(posedge gclk) begin
    kind_pipe[0] <= own_kind;
    kind_pipe[1] <= kind_pipe[0];
    kind_pipe[2] <= kind_pipe[1];
  end

  // windup guard
  always_ff @(posedge gclk) begin
    if (capture)
      hold_scale <= 1'b0;
    else if (pi_op && op_i == op_j && pmat_rdata[63:62] == 2'b01)
      hold_scale <= 1'b1;
  end

  // update reads and write bursts
  // The next burst is chosen in the last cycle of the current one from the counts it leaves behind,
  // so bursts follow each other without a gap: R0 R1 W0 R2 W1 and so on to the last write.
  logic       rd_end;
  logic       wr_end;
  logic [4:0] rg_after;
  logic [4:0] wg_after;
  logic       burst_free;
  logic       start_read;
  logic       start_write;

  assign pu_pop = (pu_state == PU_WRITE) & (wr_conj | wr_diag);
  assign rd_end = (pu_state == PU_READ) & ((pu_count == 3'd7) | ((rd_i == 4'(LAST)) & (rd_j == 4'(LAST))));
  assign wr_end = pu_pop & ((pu_count == 3'd7) | (wr_i == 4'(LAST)));
  assign rg_after = pu_rg + 5'(rd_end);
  assign wg_after = pu_wg + 5'(wr_end);
  assign burst_free = (pu_state == PU_IDLE) | rd_end | wr_end;
  assign pu_can_read = (rg_after < 5'(GROUPS)) & ((rg_after < 5'd2) | (wg_after + 5'd1 >= rg_after));
  assign pu_can_write = (wg_after < rg_after) & (pp_out_group > wg_after);
  assign start_read = pu_on & burst_free & pu_can_read;
  assign start_write = pu_on & burst_free & ~pu_can_read & pu_can_write;

  always_ff @(posedge gclk) begin
    if (rst || abort) begin
      pu_on <= 1'b0;
    end else if (pi_read_go && walk_last) begin
      pu_on <= 1'b1;
    end else if (phase == PH_P && pu_wg == 5'(GROUPS)) begin
      pu_on <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst || abort || !pu_on)
      last_group_read <= 1'b0;
    else if (start_read && rg_after == 5'(GROUPS - 1))
      last_group_read <= 1'b1;
  end

  always_ff @(posedge gclk) begin
    if (rst || abort || !pu_on)
      pu_state <= PU_IDLE;
    else if (start_read)
      pu_state <= PU_READ;
    else if (start_write)
      pu_state <= PU_WRITE;
    else if (burst_free)
      pu_state <= PU_IDLE;
  end

  always_ff @(posedge gclk) begin
    if (!pu_on) begin
      pu_rg <= 5'd0;
      pu_wg <= 5'd0;
      pu_count <= 3'd0;
      rd_i <= 4'd0;
      rd_j <= 4'd0;
      wr_i <= 4'd0;
      wr_j <= 4'd0;
      wr_conj <= 1'b0;
    end else begin
      pu_rg <= rg_after;
      pu_wg <= wg_after;
      if (rd_end || wr_end)
        pu_count <= 3'd0;
      else if (pu_state == PU_READ || pu_pop)
        pu_count <= pu_count + 3'd1;
      if (pu_state == PU_READ) begin
        if (rd_j == 4'(LAST)) begin
          rd_i <= rd_i + 4'd1;
          rd_j <= rd_i + 4'd1;
        end else begin
          rd_j <= rd_j + 4'd1;
        end
      end
      if (pu_state == PU_WRITE) begin
        wr_conj <= ~wr_conj & ~wr_diag;
        if (pu_pop) begin
          if (wr_j == 4'(LAST)) begin
            wr_i <= wr_i + 4'd1;
            wr_j <= wr_i + 4'd1;
          end else begin
            wr_j <= wr_j + 4'd1;
          end
        end
      end
    end
  end

  // buffer rings: filled by update reads, rewritten by the post pipeline, emptied by write bursts
  // One half can fill while the other takes post results, so each half has its own tail select.
  assign pb_fill[0] = rdata_upd & ~rdata_kind[0];
  assign pb_fill[1] = rdata_upd & rdata_kind[0];
  assign pb_tail[0] = pb_fill[0] ? pmat_rdata : pp_out_entry;
  assign pb_tail[1] = pb_fill[1] ? pmat_rdata : pp_out_entry;
  assign pb_shift[0] = pb_fill[0] | (pp_out_valid & ~pp_out_group[0]) | (pu_pop & ~pu_wg[0]);
  assign pb_shift[1] = pb_fill[1] | (pp_out_valid & pp_out_group[0]) | (pu_pop & pu_wg[0]);

  // SAVE STREAMS
  logic       save_emit_w;
  logic       save_emit_p;
  logic [3:0] save_w_next_index;
  logic [63:0] save_next_data;
  logic [8:0] sv_rx;
  logic       sv_rdata;
  logic [63:0] sv_w_head;

  assign sv_w_head = sv_count[0] ? w_odd[0] : w_even[0];
  assign sv_rdata = pmat_rvalid & kind_valid[2] & (rdata_kind == KIND_SAVE) & (sv_state == SV_P);
  assign save_read_busy = (sv_state != SV_IDLE);

  always_ff @(posedge gclk) begin
    if (rst || !save_req) begin
      sv_state <= SV_IDLE;
    end else begin
      case (sv_state)
        SV_IDLE: begin
          if (save_read_start)
            sv_state <= SV_W;
        end
        SV_W: begin
          if (sv_count == 9'(LAST))
            sv_state <= SV_P;
        end
        SV_P: begin
          if (sv_rdata && sv_rx == 9'(P_ENTRIES - 1))
            sv_state <= SV_IDLE;
        end
        default: begin
          sv_state <= SV_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (sv_state == SV_IDLE || (sv_state == SV_W && sv_count == 9'(LAST))) begin
      sv_count <= 9'd0;
      sv_rx <= 9'd0;
    end else begin
      if (sv_state == SV_W || sv_read_go)
        sv_count <= sv_count + 9'd1;
      if (sv_rdata)
        sv_rx <= sv_rx + 9'd1;
    end
  end

  always_comb begin
    save_emit_w = 1'b0;
    save_emit_p = 1'b0;
    save_w_next_index = op_j;
    save_next_data = w_head;
    if (save_req) begin
      if (save_with_update && phase == PH_E) begin
        save_emit_w = 1'b1;
      end else if (sv_state == SV_W) begin
        save_emit_w = 1'b1;
        save_w_next_index = sv_count[3:0];
        save_next_data = sv_w_head;
      end else if (save_with_update && pi_op) begin
        save_emit_p = 1'b1;
        save_next_data = pmat_rdata;
      end else if (sv_rdata) begin
        save_emit_p = 1'b1;
        save_next_data = pmat_rdata;
      end
    end
  end

  assign save_stream_done = (save_with_update & pi_op & (op_i == 4'(LAST)) & (op_j == 4'(LAST))) | (sv_rdata & (sv_rx == 9'(P_ENTRIES - 1)));

  logic [63:0] save_data;

  always_ff @(posedge gclk) begin
    if (rst) begin
      save_w_valid <= 1'b0;
      save_p_valid <= 1'b0;
    end else begin
      save_w_valid <= save_emit_w;
      save_p_valid <= save_emit_p;
    end
  end

  logic save_clk;

  pimc_clock_gate u_save_gate (
    .clk        (gclk),
    .enable     (save_emit_w | save_emit_p),
    .test_enable(scan_en),
    .gclk       (save_clk)
  );

  always_ff @(posedge gclk) begin
    if (save_emit_w)
      save_w_index <= save_w_next_index;
  end

  always_ff @(posedge save_clk) begin
    save_data <= save_next_data;
  end

  assign save_w_data = save_data;
  assign save_p_data = save_data;

  // CLOCK ENABLE
  // capture_enable and rs_pending stand for capture and rs_commit: each is a registered superset that
  // leaves the port's evt_valid out of the gate's enable.
  assign enable = rst | capture_enable | snoop_load | rs_pending | rs_done | rs_w_valid | save_read_start | p_init_busy
                | (phase != PH_IDLE) | pu_on | narrow_active
                | (even_offset != 3'd0) | (odd_offset != 3'd0) | save_read_busy | lane_busy | round_busy
                | e_stage_valid | w_sum_valid | pp_busy | own_req | (|kind_valid)
                | save_w_valid | save_p_valid;

endmodule
