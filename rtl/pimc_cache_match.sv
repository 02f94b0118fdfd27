// Tag match of an event and selection of the entries to recall.
module pimc_cache_match (
  input  logic         clk,
  input  logic         compare_load,
  input  logic         select_load,
  input  logic [31:0]  event_sig,
  input  logic [7:0]   event_bin,
  input  logic [255:0] tag_sig,
  input  logic [63:0]  tag_bin,
  input  logic [7:0]   tag_valid,
  output logic         match_hit,
  output logic [2:0]   match_index_lo,
  output logic [2:0]   match_index_hi,
  output logic [7:0]   match_numerator,
  output logic [7:0]   match_denominator
);

  // The event sees the tags of its compare cycle, and the nearest entries below and above p are
  // found and registered then. The select cycle only ranks an exact match first.

  // CANDIDATES
  logic [7:0] exact_next;
  logic [7:0] below_next;
  logic [7:0] above_next;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      logic same_sig;
      same_sig = tag_valid[e] && (tag_sig[32*e +: 32] == event_sig);
      exact_next[e] = same_sig && (tag_bin[8*e +: 8] == event_bin);
      below_next[e] = same_sig && (tag_bin[8*e +: 8] < event_bin);
      above_next[e] = same_sig && (tag_bin[8*e +: 8] > event_bin);
    end
  end

  // NEAREST ENTRIES
  // Entry e wins below p when it beats every other candidate below p: a larger bin, or an equal bin
  // and a lower index. Above p a smaller bin wins. The pairwise ranks compare tags alone, so they run
  // beside the signature compare, and the winners come out one-hot.
  logic       lo_beats [8][8];
  logic       hi_beats [8][8];
  logic [7:0] lo_win;
  logic [7:0] hi_win;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      lo_beats[e][e] = 1'b1;
      hi_beats[e][e] = 1'b1;
      for (int f = 0; f < 8; f++) begin
        if (f > e) begin
          logic greater;
          logic equal;
          greater = tag_bin[8*e +: 8] > tag_bin[8*f +: 8];
          equal = tag_bin[8*e +: 8] == tag_bin[8*f +: 8];
          lo_beats[e][f] = greater | equal;
          lo_beats[f][e] = ~greater & ~equal;
          hi_beats[e][f] = ~greater;
          hi_beats[f][e] = greater;
        end
      end
    end
    for (int e = 0; e < 8; e++) begin
      lo_win[e] = below_next[e];
      hi_win[e] = above_next[e];
      for (int f = 0; f < 8; f++) begin
        lo_win[e] = lo_win[e] & (~below_next[f] | lo_beats[e][f]);
        hi_win[e] = hi_win[e] & (~above_next[f] | hi_beats[e][f]);
      end
    end
  end

  logic [2:0] lo_index_next;
  logic [7:0] lo_bin_next;
  logic [2:0] hi_index_next;
  logic [7:0] hi_bin_next;

  always_comb begin
    lo_index_next = '0;
    lo_bin_next = '0;
    hi_index_next = '0;
    hi_bin_next = '0;
    for (int e = 0; e < 8; e++) begin
      lo_index_next = lo_index_next | ({3{lo_win[e]}} & 3'(e));
      lo_bin_next = lo_bin_next | ({8{lo_win[e]}} & tag_bin[8*e +: 8]);
      hi_index_next = hi_index_next | ({3{hi_win[e]}} & 3'(e));
      hi_bin_next = hi_bin_next | ({8{hi_win[e]}} & tag_bin[8*e +: 8]);
    end
  end

  // COMPARE REGISTER
  logic [7:0] exact;
  logic [7:0] bin;
  logic       lo_found;
  logic [2:0] lo_index;
  logic [7:0] lo_bin;
  logic       hi_found;
  logic [2:0] hi_index;
  logic [7:0] hi_bin;

  always_ff @(posedge clk) begin
    if (compare_load) begin
      exact <= exact_next;
      bin <= event_bin;
      lo_found <= |below_next;
      lo_index <= lo_index_next;
      lo_bin <= lo_bin_next;
      hi_found <= |above_next;
      hi_index <= hi_index_next;
      hi_bin <= hi_bin_next;
    end
  end

  // SELECTION
  logic       exact_found;
  logic [2:0] exact_index;

  always_comb begin
    exact_found = 1'b0;
    exact_index = 3'd0;
    for (int e = 7; e >= 0; e--) begin
      if (exact[e]) begin
        exact_found = 1'b1;
        exact_index = 3'(e);
      end
    end
  end

  logic [7:0] bin_lo;
  logic [7:0] bin_hi;
  logic [7:0] bin_event;

  always_ff @(posedge clk) begin
    if (select_load) begin
      match_hit <= exact_found | lo_found | hi_found;
      if (exact_found)
        match_index_lo <= exact_index;
      else if (lo_found)
        match_index_lo <= lo_index;
      else
        match_index_lo <= hi_index;
      if (exact_found)
        match_index_hi <= exact_index;
      else if (hi_found)
        match_index_hi <= hi_index;
      else
        match_index_hi <= lo_index;
      bin_lo <= lo_bin;
      bin_hi <= hi_bin;
      bin_event <= bin;
    end
  end

  // DIVIDER OPERANDS
  assign match_numerator = bin_event - bin_lo;
  assign match_denominator = bin_hi - bin_lo;

endmodule
