// Coefficient cache with its tags, event match, recall and save sequencing.
module pimc_cache (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // EVENT PORT
  input  logic         evt_valid,
  input  logic [39:0]  evt_data,
  output logic         evt_done,
  output logic         evt_hit,

  // REGISTERS
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_op,
  input  logic [2:0]   cmd_entry,
  input  logic [31:0]  save_sig,
  input  logic [7:0]   save_bin,
  output logic [255:0] tag_sig,
  output logic [63:0]  tag_bin,
  output logic [7:0]   tag_valid,
  output logic         reseed_busy,
  output logic         save_busy,
  output logic         cnt_reseed,

  // RLS ENGINE
  output logic         rs_commit,
  output logic         rs_pending,
  output logic         rs_p_valid,
  output logic [7:0]   rs_p_addr,
  output logic [63:0]  rs_p_data,
  output logic         rs_w_valid,
  output logic [3:0]   rs_w_index,
  output logic [63:0]  rs_w_data,
  output logic         rs_done,
  output logic         save_req,
  input  logic         save_w_valid,
  input  logic [3:0]   save_w_index,
  input  logic [63:0]  save_w_data,
  input  logic         save_p_valid,
  input  logic [63:0]  save_p_data,
  input  logic         p_init_busy,     // unused, every tag is invalid while it is high

  // SNAPSHOT MACROS
  output logic [3:0]   snap_req,
  output logic [3:0]   snap_we,
  output logic [31:0]  snap_addr,
  output logic [511:0] snap_wdata,
  input  logic [511:0] snap_rdata,
  input  logic [3:0]   snap_rvalid,     // unused, the read schedule fixes the latency
  output logic         csnap_req,
  output logic         csnap_we,
  output logic [6:0]   csnap_addr,
  output logic [63:0]  csnap_wdata,
  input  logic [63:0]  csnap_rdata,
  input  logic         csnap_rvalid
);

  localparam logic [1:0] OP_SAVE = 2'd1;
  localparam logic [1:0] OP_INVALIDATE = 2'd2;

  logic        gclk;
  logic        accept;
  logic        event_valid;
  logic [31:0] event_sig;
  logic [7:0]  event_bin;
  logic        compare_valid;
  logic        select_valid;
  logic        complete;
  logic        commit;
  logic        miss;
  logic        owner_newest;
  logic        miss_waiting;
  logic        owner_newest_next;
  logic        miss_waiting_next;
  logic        recall_running;
  logic        recall_finishing;
  logic        recall_end;
  logic        save_active;
  logic        save_complete;
  logic [2:0]  save_entry;
  logic        snap_pending;

  // EVENT INPUT REGISTER
  // The input register and the busy flag run on the free clock, so an event is taken while the rest
  // of the cache is gated. An event accepted in E + 3 still supersedes the match of E, so the port's
  // valid also gates the commit directly.
  assign accept = evt_valid & ~rst;

  always_ff @(posedge clk) begin
    if (rst)
      event_valid <= 1'b0;
    else
      event_valid <= evt_valid;
  end

  always_ff @(posedge clk) begin
    if (evt_valid) begin
      event_sig <= evt_data[39:8];
      event_bin <= evt_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      reseed_busy <= 1'b0;
    else
      reseed_busy <= accept | event_valid | compare_valid | owner_newest_next | miss_waiting_next;
  end

  // CLOCK GATE
  logic gate_enable;

  assign gate_enable = rst | cmd_valid | event_valid | compare_valid | select_valid | owner_newest | miss_waiting
                     | recall_running | rs_done | evt_done | save_active | snap_pending;

  pimc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // TAGS
  logic save_start;
  logic event_busy;

  // A save command that meets an event in flight counts as aborted at once. Its tag is written and
  // stays invalid.
  assign event_busy = accept | event_valid | compare_valid | select_valid | owner_newest | miss_waiting | recall_running;
  assign save_start = cmd_valid & (cmd_op == OP_SAVE) & ~event_busy;

  always_ff @(posedge gclk) begin
    if (rst) begin
      tag_sig <= '0;
      tag_bin <= '0;
      tag_valid <= '0;
    end else begin
      // Decode the entry so that every tag slice sits at a constant position. A part-select write
      // with a variable base turns into a negative-offset shift in a written netlist, and Verilator
      // reads that shift differently from Yosys.
      if (cmd_valid & (cmd_op == OP_SAVE)) begin
        for (int e = 0; e < 8; e++) begin
          if (cmd_entry == 3'(e)) begin
            tag_sig[32*e +: 32] <= save_sig;
            tag_bin[8*e +: 8] <= save_bin;
          end
        end
        tag_valid[cmd_entry] <= 1'b0;
      end else if (cmd_valid & (cmd_op == OP_INVALIDATE)) begin
        tag_valid[cmd_entry] <= 1'b0;
      end
      if (save_complete)
        tag_valid[save_entry] <= 1'b1;
    end
  end

  // MATCH PIPELINE
  // Compare in E + 1, select in E + 2, commit in E + 3 unless a newer event is accepted meanwhile.
  logic       match_hit;
  logic [7:0] match_valid;
  logic [2:0] match_index_lo;
  logic [2:0] match_index_hi;
  logic [7:0] match_numerator;
  logic [7:0] match_denominator;

  // A save that reaches the cache in the compare cycle has passed its busy check before the event was
  // seen, so it is taken first: its entry is already invalid for the compare, although its tag write
  // lands only at the end of that cycle.
  always_comb begin
    match_valid = tag_valid;
    if (cmd_valid & (cmd_op == OP_SAVE))
      match_valid[cmd_entry] = 1'b0;
  end

  pimc_cache_match u_match (
    .clk(gclk),
    .compare_load(event_valid),
    .select_load(compare_valid),
    .event_sig(event_sig),
    .event_bin(event_bin),
    .tag_sig(tag_sig),
    .tag_bin(tag_bin),
    .tag_valid(match_valid),
    .match_hit(match_hit),
    .match_index_lo(match_index_lo),
    .match_index_hi(match_index_hi),
    .match_numerator(match_numerator),
    .match_denominator(match_denominator)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      compare_valid <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      compare_valid <= event_valid & ~accept;
      select_valid <= compare_valid & ~accept;
    end
  end

  assign complete = select_valid & ~accept & ~rst;
  assign commit = complete & match_hit;
  assign miss = complete & ~match_hit;
  assign rs_commit = commit;

  // A commit can come only in a cycle with select_valid set. The RLS engine's clock-gate enables take
  // this register in place of rs_commit, because rs_commit follows the port's evt_valid in the same
  // cycle and a gate's enable is due a clock-tree insertion earlier than a register's D pin.
  assign rs_pending = select_valid;

  // WEIGHT DIVIDER
  // A single entry is read as both lo and hi, so its difference is zero and alpha does not matter. The
  // divider still runs on every commit, so that alpha is never unknown in a four-state simulation.
  logic [15:0] alpha;

  pimc_cache_divider u_divider (
    .clk(gclk),
    .rst(rst),
    .start(commit),
    .numerator(match_numerator),
    .denominator(match_denominator),
    .alpha(alpha)
  );

  // RECALL
  logic [3:0] read_req;
  logic [3:0] read_bank;
  logic [6:0] read_word;
  logic       weight_read_req;
  logic [6:0] weight_read_addr;

  pimc_cache_recall u_recall (
    .clk(gclk),
    .rst(rst),
    .commit(commit),
    .commit_index_lo(match_index_lo),
    .commit_index_hi(match_index_hi),
    .alpha(alpha),
    .running(recall_running),
    .finishing(recall_finishing),
    .read_req(read_req),
    .read_bank(read_bank),
    .read_word(read_word),
    .weight_read_req(weight_read_req),
    .weight_read_addr(weight_read_addr),
    .snap_rdata(snap_rdata),
    .csnap_rdata(csnap_rdata),
    .csnap_rvalid(csnap_rvalid),
    .rs_p_valid(rs_p_valid),
    .rs_p_addr(rs_p_addr),
    .rs_p_data(rs_p_data),
    .rs_w_valid(rs_w_valid),
    .rs_w_index(rs_w_index),
    .rs_w_data(rs_w_data)
  );

  // EVENT RESULTS
  // Only the newest event ends with evt_done. A recall always runs to its end unless a later hit
  // restarts it. A miss that completes while a recall runs waits for that end.
  assign recall_end = recall_finishing & ~commit;

  always_comb begin
    owner_newest_next = owner_newest;
    miss_waiting_next = miss_waiting;
    if (accept) begin
      owner_newest_next = 1'b0;
      miss_waiting_next = 1'b0;
    end else if (commit) begin
      owner_newest_next = 1'b1;
    end else if (recall_end) begin
      owner_newest_next = 1'b0;
      miss_waiting_next = 1'b0;
    end else if (miss & recall_running) begin
      miss_waiting_next = 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      owner_newest <= 1'b0;
      miss_waiting <= 1'b0;
      evt_done <= 1'b0;
      evt_hit <= 1'b0;
      rs_done <= 1'b0;
    end else begin
      owner_newest <= owner_newest_next;
      miss_waiting <= miss_waiting_next;
      evt_done <= (miss & ~recall_running) | (recall_end & ~accept & (owner_newest | miss_waiting | miss));
      evt_hit <= recall_end & ~accept & owner_newest;
      rs_done <= recall_end;
    end
  end

  assign cnt_reseed = rs_done;

  // SAVE
  logic         write_req;
  logic [1:0]   write_macro;
  logic         write_bank;
  logic [6:0]   write_word;
  logic [127:0] write_data;
  logic         weight_write_req;
  logic [6:0]   weight_write_addr;
  logic [63:0]  weight_write_data;

  pimc_cache_save u_save (
    .clk(gclk),
    .rst(rst),
    .start(save_start),
    .abort(accept),
    .start_entry(cmd_entry),
    .save_w_valid(save_w_valid),
    .save_w_index(save_w_index),
    .save_w_data(save_w_data),
    .save_p_valid(save_p_valid),
    .save_p_data(save_p_data),
    .active(save_active),
    .complete(save_complete),
    .entry(save_entry),
    .write_req(write_req),
    .write_macro(write_macro),
    .write_bank(write_bank),
    .write_word(write_word),
    .write_data(write_data),
    .weight_write_req(weight_write_req),
    .weight_write_addr(weight_write_addr),
    .weight_write_data(weight_write_data)
  );

  assign save_req = save_active;
  assign save_busy = save_active;

  // SNAPSHOT PORT REGISTERS
  // Recall reads and save writes never overlap, so they share the request registers. The four macros
  // share the write data.
  logic [3:0]   snap_req_q;
  logic         snap_we_q;
  logic [3:0]   snap_bank_q;
  logic [6:0]   snap_word_q;
  logic [127:0] snap_wdata_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      snap_req_q <= '0;
      csnap_req <= 1'b0;
    end else begin
      for (int m = 0; m < 4; m++)
        snap_req_q[m] <= read_req[m] | (write_req & (write_macro == 2'(m)));
      csnap_req <= weight_read_req | weight_write_req;
    end
  end

  // The write data registers load every cycle. The wrappers take them only with a write request.
  always_ff @(posedge gclk) begin
    snap_we_q <= write_req;
    snap_bank_q <= write_req ? {4{write_bank}} : read_bank;
    snap_word_q <= write_req ? write_word : read_word;
    snap_wdata_q <= write_data;
    csnap_we <= weight_write_req;
    csnap_addr <= weight_write_req ? weight_write_addr : weight_read_addr;
    csnap_wdata <= weight_write_data;
  end

  assign snap_pending = (|snap_req_q) | csnap_req;
  assign snap_req = snap_req_q;
  assign snap_we = {4{snap_we_q}};

  for (genvar m = 0; m < 4; m++) begin : gen_snap_port
    assign snap_addr[8*m +: 8] = {snap_bank_q[m], snap_word_q};
    assign snap_wdata[128*m +: 128] = snap_wdata_q;
  end

endmodule
