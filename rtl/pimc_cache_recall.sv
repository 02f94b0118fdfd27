// Recall sequencer for the snapshot reads and the interpolated P and weight streams.
module pimc_cache_recall
  import pimc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         commit,
  input  logic [2:0]   commit_index_lo,
  input  logic [2:0]   commit_index_hi,
  input  logic [15:0]  alpha,
  output logic         running,
  output logic         finishing,
  output logic [3:0]   read_req,
  output logic [3:0]   read_bank,
  output logic [6:0]   read_word,
  output logic         weight_read_req,
  output logic [6:0]   weight_read_addr,
  input  logic [511:0] snap_rdata,
  input  logic [63:0]  csnap_rdata,
  input  logic         csnap_rvalid,
  output logic         rs_p_valid,
  output logic [7:0]   rs_p_addr,
  output logic [63:0]  rs_p_data,
  output logic         rs_w_valid,
  output logic [3:0]   rs_w_index,
  output logic [63:0]  rs_w_data
);

  localparam int P_FIRST = RECALL_FIRST_WRITE - 4;
  localparam int LAST_COUNT = RECALL_DONE - 5;  // done follows in E + RECALL_DONE
  localparam int WEIGHT_SLOT = 12;

  // Count 0 is E + 4, the cycle after the commit. The commit comes late in its cycle because it waits
  // for the event port, so every register it steers takes it in a final select.
  logic [8:0] count;
  logic [8:0] count_plus;
  logic [8:0] count_next;
  logic       running_next;
  logic [2:0] index_lo;
  logic [2:0] index_hi;
  logic       alternate;
  logic       start_alternate;

  assign count_plus = count + 9'd1;
  assign count_next = commit ? 9'd0 : count_plus;
  assign running_next = commit | (running & (count != 9'(LAST_COUNT)));
  assign finishing = running & (count == 9'(LAST_COUNT));

  // Two entries of one macro take turns on its port. Entries in two macros are read together.
  assign start_alternate = (commit_index_lo[2:1] == commit_index_hi[2:1]) & (commit_index_lo[0] != commit_index_hi[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      count <= '0;
    end else begin
      running <= running_next;
      if (running_next)
        count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      index_lo <= commit_index_lo;
      index_hi <= commit_index_hi;
      alternate <= start_alternate;
    end
  end

  // SNAPSHOT READS
  // Alternate mode reads lo on even steps and hi on odd ones. Parallel mode reads both on odd steps,
  // so only alternate mode reads in step 0.
  logic       run_step;
  logic [3:0] run_req;
  logic [3:0] run_bank;
  logic [3:0] start_req;

  assign run_step = running & (count_plus < 9'(P_ENTRIES));

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      start_req[m] = start_alternate & (commit_index_lo[2:1] == 2'(m));
      if (alternate) begin
        run_req[m] = run_step & (index_lo[2:1] == 2'(m));
        run_bank[m] = count_plus[0] ? index_hi[0] : index_lo[0];
      end else begin
        run_req[m] = run_step & count_plus[0] & ((index_lo[2:1] == 2'(m)) | (index_hi[2:1] == 2'(m)));
        run_bank[m] = (index_lo[2:1] == 2'(m)) ? index_lo[0] : index_hi[0];
      end
    end
  end

  assign read_req = commit ? start_req : run_req;
  assign read_bank = commit ? {4{commit_index_lo[0]}} : run_bank;
  assign read_word = commit ? 7'd0 : count_plus[7:1];

  // READ DATA
  // In parallel mode a word stays on the read port for two cycles, and the entry registers take its
  // halves straight from it. In alternate mode lo lands on odd counts and hi on even ones, so both
  // wait in hold registers.
  logic [3:0]   select_lo;
  logic [3:0]   select_hi;
  logic [127:0] read_lo;
  logic [127:0] read_hi;
  logic [127:0] lo_hold;
  logic [63:0]  hi_hold;
  logic [63:0]  lo_entry;
  logic [63:0]  hi_entry;

  always_ff @(posedge clk) begin
    if (commit) begin
      select_lo <= 4'b0001 << commit_index_lo[2:1];
      select_hi <= 4'b0001 << commit_index_hi[2:1];
    end
  end

  always_comb begin
    read_lo = '0;
    read_hi = '0;
    for (int m = 0; m < 4; m++) begin
      read_lo = read_lo | (snap_rdata[128*m +: 128] & {128{select_lo[m]}});
      read_hi = read_hi | (snap_rdata[128*m +: 128] & {128{select_hi[m]}});
    end
  end

  // Entry k reaches the channels in count k + 5, so the half loaded in count c is c[0]. The selects
  // are decoded a cycle ahead with one flop for each source, which keeps their fanout near 64. Their
  // values in count 0 do not matter, so they ignore the commit.
  logic lo_hold_load;
  logic lo_from_hold_lower;
  logic lo_from_hold_upper;
  logic lo_from_read_lower;
  logic lo_from_read_upper;
  logic hi_from_hold;
  logic hi_from_read_lower;
  logic hi_from_read_upper;

  always_ff @(posedge clk) begin
    lo_hold_load <= count_plus[0];
    lo_from_hold_lower <= alternate & ~count_plus[0];
    lo_from_hold_upper <= alternate & count_plus[0];
    lo_from_read_lower <= ~alternate & ~count_plus[0];
    lo_from_read_upper <= ~alternate & count_plus[0];
    hi_from_hold <= alternate & count_plus[0];
    hi_from_read_lower <= ~count_plus[0];
    hi_from_read_upper <= ~alternate & count_plus[0];
  end

  // Only the upper half of lo is read two cycles after it lands. The other holds load every cycle.
  always_ff @(posedge clk) begin
    lo_hold[63:0] <= read_lo[63:0];
    if (lo_hold_load)
      lo_hold[127:64] <= read_lo[127:64];
    hi_hold <= read_hi[127:64];
    lo_entry <= ({64{lo_from_hold_lower}} & lo_hold[63:0]) | ({64{lo_from_hold_upper}} & lo_hold[127:64])
              | ({64{lo_from_read_lower}} & read_lo[63:0]) | ({64{lo_from_read_upper}} & read_lo[127:64]);
    hi_entry <= ({64{hi_from_hold}} & hi_hold) | ({64{hi_from_read_lower}} & read_hi[63:0])
              | ({64{hi_from_read_upper}} & read_hi[127:64]);
  end

  // P CHANNELS
  logic [31:0] result_i;
  logic [31:0] result_q;

  pimc_cache_interp u_chan_i (
    .clk(clk),
    .value_lo(lo_entry[63:32]),
    .value_hi(hi_entry[63:32]),
    .alpha(alpha),
    .result(result_i)
  );

  pimc_cache_interp u_chan_q (
    .clk(clk),
    .value_lo(lo_entry[31:0]),
    .value_hi(hi_entry[31:0]),
    .alpha(alpha),
    .result(result_q)
  );

  assign rs_p_data = {result_i, result_q};

  // P WRITES
  logic       p_write_next;
  logic [3:0] write_row;
  logic [3:0] write_col;

  assign p_write_next = ~commit & running & (count_plus >= 9'(P_FIRST)) & (count_plus < 9'(P_FIRST + P_ENTRIES));

  always_ff @(posedge clk) begin
    if (rst)
      rs_p_valid <= 1'b0;
    else
      rs_p_valid <= p_write_next;
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      write_row <= 4'd0;
      write_col <= 4'd0;
    end else if (p_write_next) begin
      write_col <= (write_col == 4'(NUM_COEF - 1)) ? 4'd0 : write_col + 4'd1;
      if (write_col == 4'(NUM_COEF - 1))
        write_row <= write_row + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    rs_p_addr <= p_word(write_row, write_col);
  end

  // WEIGHT SLOTS
  // Weight k owns slot cycles 0 to 11 from count 12k + 1. Its lo is read in slot cycle 0 and captured
  // in 3, its hi is read in 1, and the channel starts on the I operands in 4 and on Q in 10. The slot
  // cycle 11 ahead of the first slot waits for alpha. That slot cycle counts as weight 15, so that the step
  // wraps it to weight 0 at every NUM_COEF.
  logic       weight_running;
  logic [3:0] slot;
  logic [3:0] weight;
  logic       weight_running_next;
  logic [3:0] slot_plus;
  logic [3:0] weight_plus;
  logic [3:0] slot_next;
  logic [3:0] weight_next;
  logic       weight_last;

  assign weight_last = (weight == 4'(NUM_COEF - 1)) & (slot == 4'd10);
  assign slot_plus = (slot == 4'(WEIGHT_SLOT - 1)) ? 4'd0 : slot + 4'd1;
  assign weight_plus = (slot == 4'(WEIGHT_SLOT - 1)) ? weight + 4'd1 : weight;
  assign weight_running_next = commit | (weight_running & ~weight_last);
  assign slot_next = commit ? 4'(WEIGHT_SLOT - 1) : slot_plus;
  assign weight_next = commit ? 4'hf : weight_plus;

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_running <= 1'b0;
      slot <= '0;
      weight <= '0;
    end else if (weight_running_next) begin
      weight_running <= 1'b1;
      slot <= slot_next;
      weight <= weight_next;
    end else begin
      weight_running <= 1'b0;
    end
  end

  assign weight_read_req = ~commit & weight_running & ~weight_last & (slot_plus <= 4'd1);
  assign weight_read_addr = {slot_plus[0] ? index_hi : index_lo, weight_plus};

  // WEIGHT CHANNEL
  // The operand registers load every cycle. Only their values in the channel's first phase count.
  logic [63:0] weight_lo;
  logic        operand_upper;
  logic [31:0] operand_lo;
  logic [31:0] operand_hi;
  logic        weight_start;
  logic        weight_result_valid;
  logic [31:0] weight_result;
  logic        result_component;

  assign weight_start = weight_running & ((slot == 4'd4) | (slot == 4'd10));

  always_ff @(posedge clk) begin
    if (csnap_rvalid & (slot == 4'd3))
      weight_lo <= csnap_rdata;
    operand_upper <= (slot_plus != 4'd10);
    operand_lo <= operand_upper ? weight_lo[63:32] : weight_lo[31:0];
    operand_hi <= operand_upper ? csnap_rdata[63:32] : csnap_rdata[31:0];
  end

  pimc_cache_weight u_chan_w (
    .clk(clk),
    .rst(rst),
    .clear(commit),
    .start(weight_start),
    .value_lo(operand_lo),
    .value_hi(operand_hi),
    .alpha(alpha),
    .result_valid(weight_result_valid),
    .result(weight_result)
  );

  // WEIGHT OUTPUT
  // Results come as I, then Q, and leave together as one word.
  always_ff @(posedge clk) begin
    if (rst) begin
      rs_w_valid <= 1'b0;
      result_component <= 1'b0;
      rs_w_index <= '0;
    end else begin
      rs_w_valid <= weight_result_valid & result_component & ~commit;
      if (commit) begin
        result_component <= 1'b0;
        rs_w_index <= '1;
      end else if (weight_result_valid) begin
        result_component <= ~result_component;
        if (!result_component)
          rs_w_index <= rs_w_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (weight_result_valid) begin
      if (result_component)
        rs_w_data[31:0] <= weight_result;
      else
        rs_w_data[63:32] <= weight_result;
    end
  end

endmodule
