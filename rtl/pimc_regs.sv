// Register map of the canceller in the core clock domain.
module pimc_regs
  import pimc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // BRIDGE
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [11:0]  req_addr,
  input  logic [31:0]  req_wdata,
  output logic         rsp_valid,
  output logic [31:0]  rsp_rdata,
  output logic         rsp_err,

  // CONTROL
  output logic         cancel_en,
  output logic         rls_en,
  output logic [3:0]   lambda_k,
  output logic [3:0]   ramp_shift,
  output logic [4:0]   pair_delay,

  // CACHE
  output logic         cmd_valid,
  output logic [1:0]   cmd_op,
  output logic [2:0]   cmd_entry,
  output logic [31:0]  save_sig,
  output logic [7:0]   save_bin,
  input  logic [255:0] tag_sig,
  input  logic [63:0]  tag_bin,
  input  logic [7:0]   tag_valid,
  input  logic         reseed_busy,
  input  logic         save_busy,
  input  logic         cnt_reseed,

  // RLS ENGINE
  input  logic         p_init_busy,
  input  logic         rls_busy,
  input  logic         cnt_update,

  // SAMPLE PATH
  input  logic         cnt_zero,
  input  logic         cnt_ul_drop,
  input  logic         cnt_fifo_drop,
  input  logic [1:0]   cnt_stale,
  input  logic         ref_drop,
  input  logic         ref_lone,
  output logic [3:0]   coef_rd_index,
  input  logic [31:0]  coef_rd_data,
  input  logic         coef_rd_wait
);

  localparam int NUM_COUNT = 7;
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_CMD = 10'h003;
  localparam logic [9:0] WORD_SAVE_SIG = 10'h004;
  localparam logic [9:0] WORD_SAVE_BIN = 10'h005;
  localparam logic [9:0] WORD_TAG_SIG = 10'h008;
  localparam logic [9:0] WORD_TAG_BIN = 10'h010;
  localparam logic [9:0] WORD_COUNT = 10'h018;
  localparam logic [9:0] WORD_COEF = 10'h020;
  localparam logic [31:0] ID_VALUE = {16'h5049, 8'h01, 8'(NUM_COEF)};

  logic                 gclk;
  logic                 rdata_clk;
  logic                 rsp_pending;
  logic [9:0]           word;
  logic                 sel_id;
  logic                 sel_ctrl;
  logic                 sel_status;
  logic                 sel_cmd;
  logic                 sel_save_sig;
  logic                 sel_save_bin;
  logic                 sel_tag_sig;
  logic                 sel_tag_bin;
  logic                 sel_count;
  logic                 sel_coef;
  logic                 mapped;
  logic                 ctrl_ok;
  logic                 cmd_ok;
  logic                 refused;
  logic                 write;
  logic [2:0]           entry;
  logic [2:0]           count_index;
  logic                 ref_err;
  logic                 zero_in;
  logic                 ul_drop_in;
  logic                 fifo_drop_in;
  logic [1:0]           stale_in;
  logic                 ref_drop_in;
  logic                 ref_lone_in;
  logic                 update_in;
  logic                 reseed_in;
  logic [1:0]           count_step [NUM_COUNT];
  logic [15:0]          count [NUM_COUNT];
  logic [31:0]          read_data;

  // COUNTER INPUTS
  // The pulses are registered on the free-running clock and open the gate for the counters.
  always_ff @(posedge clk) begin
    if (rst) begin
      zero_in <= 1'b0;
      ul_drop_in <= 1'b0;
      fifo_drop_in <= 1'b0;
      stale_in <= 2'd0;
      ref_drop_in <= 1'b0;
      ref_lone_in <= 1'b0;
      update_in <= 1'b0;
      reseed_in <= 1'b0;
    end else begin
      zero_in <= cnt_zero;
      ul_drop_in <= cnt_ul_drop;
      fifo_drop_in <= cnt_fifo_drop;
      stale_in <= cnt_stale;
      ref_drop_in <= ref_drop;
      ref_lone_in <= ref_lone;
      update_in <= cnt_update;
      reseed_in <= cnt_reseed;
    end
  end

  // CLOCK GATES
  pimc_clock_gate u_gate (
    .clk        (clk),
    .enable     (rst | req_valid | rsp_pending | rsp_valid | cmd_valid | zero_in | ul_drop_in | fifo_drop_in |
                 (|stale_in) | ref_drop_in | ref_lone_in | update_in | reseed_in),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  pimc_clock_gate u_rdata_gate (.clk(clk), .enable(rsp_pending & ~req_write), .test_enable(scan_en), .gclk(rdata_clk));

  // DECODE
  assign word = req_addr[11:2];
  assign entry = word[2:0];
  assign count_index = word[2:0];

  assign sel_id = word == WORD_ID;
  assign sel_ctrl = word == WORD_CTRL;
  assign sel_status = word == WORD_STATUS;
  assign sel_cmd = word == WORD_CMD;
  assign sel_save_sig = word == WORD_SAVE_SIG;
  assign sel_save_bin = word == WORD_SAVE_BIN;
  assign sel_tag_sig = word[9:3] == WORD_TAG_SIG[9:3];
  assign sel_tag_bin = word[9:3] == WORD_TAG_BIN[9:3];
  assign sel_count = (word[9:3] == WORD_COUNT[9:3]) && (count_index < 3'(NUM_COUNT));
  assign sel_coef = (word[9:4] == WORD_COEF[9:4]) && ({1'b0, word[3:0]} < 5'(NUM_COEF));

  assign mapped = (req_addr[1:0] == 2'b00) &&
                  (sel_id | sel_ctrl | sel_status | sel_cmd | sel_save_sig | sel_save_bin |
                   sel_tag_sig | sel_tag_bin | sel_count | sel_coef);

  // REFUSALS
  assign ctrl_ok = (req_wdata[11:8] >= 4'd6) && (req_wdata[11:8] <= 4'd10) &&
                   (req_wdata[19:16] <= 4'd10) &&
                   (req_wdata[28:24] >= 5'd20) && (req_wdata[28:24] <= 5'd28);

  always_comb begin
    case (req_wdata[9:8])
      2'd1: cmd_ok = ~save_busy & ~reseed_busy & ~p_init_busy;
      2'd2: cmd_ok = ~save_busy;
      default: cmd_ok = 1'b0;
    endcase
  end

  assign refused = req_write & ((sel_ctrl & ~ctrl_ok) | (sel_cmd & ~cmd_ok));
  assign write = req_valid & req_write & mapped & ~refused;

  // CONTROL REGISTERS
  always_ff @(posedge gclk) begin
    if (rst) begin
      cancel_en <= CTRL_RESET[0];
      rls_en <= CTRL_RESET[1];
      lambda_k <= CTRL_RESET[11:8];
      ramp_shift <= CTRL_RESET[19:16];
      pair_delay <= CTRL_RESET[28:24];
      save_sig <= '0;
      save_bin <= '0;
    end else if (write) begin
      if (sel_ctrl) begin
        cancel_en <= req_wdata[0];
        rls_en <= req_wdata[1];
        lambda_k <= req_wdata[11:8];
        ramp_shift <= req_wdata[19:16];
        pair_delay <= req_wdata[28:24];
      end
      if (sel_save_sig)
        save_sig <= req_wdata;
      if (sel_save_bin)
        save_bin <= req_wdata[7:0];
    end
  end

  // A lone reference in the same cycle as the clear keeps the flag set.
  always_ff @(posedge gclk) begin
    if (rst)
      ref_err <= 1'b0;
    else if (ref_lone_in)
      ref_err <= 1'b1;
    else if (write && sel_status && req_wdata[8])
      ref_err <= 1'b0;
  end

  // COMMANDS
  always_ff @(posedge gclk) begin
    if (rst)
      cmd_valid <= 1'b0;
    else
      cmd_valid <= write & sel_cmd;
  end

  always_ff @(posedge gclk) begin
    if (write && sel_cmd) begin
      cmd_op <= req_wdata[9:8];
      cmd_entry <= req_wdata[2:0];
    end
  end

  // COUNTERS
  assign count_step[0] = {1'b0, zero_in};
  assign count_step[1] = {1'b0, ul_drop_in};
  assign count_step[2] = {1'b0, fifo_drop_in};
  assign count_step[3] = stale_in;
  assign count_step[4] = {1'b0, ref_drop_in};
  assign count_step[5] = {1'b0, update_in};
  assign count_step[6] = {1'b0, reseed_in};

  // Counters stop at full scale, and a write clears one even if it counts in the same cycle.
  for (genvar i = 0; i < NUM_COUNT; i++) begin : g_count
    logic [16:0] count_sum;

    assign count_sum = {1'b0, count[i]} + {15'd0, count_step[i]};

    always_ff @(posedge gclk) begin
      if (rst)
        count[i] <= '0;
      else if (write && sel_count && count_index == 3'(i))
        count[i] <= '0;
      else if (count_sum[16])
        count[i] <= 16'hffff;
      else
        count[i] <= count_sum[15:0];
    end
  end

  // READ
  assign coef_rd_index = word[3:0];

  always_comb begin
    read_data = '0;
    if (sel_id)
      read_data = ID_VALUE;
    if (sel_ctrl)
      read_data = {3'd0, pair_delay, 4'd0, ramp_shift, 4'd0, lambda_k, 6'd0, rls_en, cancel_en};
    if (sel_status)
      read_data = {23'd0, ref_err, 4'd0, save_busy, reseed_busy, rls_busy, p_init_busy};
    if (sel_save_sig)
      read_data = save_sig;
    if (sel_save_bin)
      read_data = {24'd0, save_bin};
    if (sel_tag_sig)
      read_data = tag_sig[32*entry +: 32];
    if (sel_tag_bin)
      read_data = {tag_valid[entry], 23'd0, tag_bin[8*entry +: 8]};
    for (int i = 0; i < NUM_COUNT; i++) begin
      if (sel_count && count_index == 3'(i))
        read_data = {16'd0, count[i]};
    end
    if (sel_coef)
      read_data = coef_rd_data;
  end

  // RESPONSE
  // The read waits one cycle for the coefficient, whose data comes one cycle after its index, and longer
  // while the coefficient bank still has a blend result due for it.
  logic coef_wait;

  assign coef_wait = coef_rd_wait & sel_coef & ~req_write;

  always_ff @(posedge gclk) begin
    if (rst) begin
      rsp_pending <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      rsp_pending <= req_valid | (rsp_pending & coef_wait);
      rsp_valid <= rsp_pending & ~coef_wait;
    end
  end

  always_ff @(posedge gclk) begin
    if (req_valid)
      rsp_err <= ~mapped | refused;
  end

  always_ff @(posedge rdata_clk) begin
    rsp_rdata <= read_data;
  end

endmodule
