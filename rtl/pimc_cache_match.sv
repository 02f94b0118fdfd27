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

  // The event sees the tags of its compare cycle, and everything the selection needs is registered
  // then. Knockout rounds find the nearest bin below p (the largest) and above p (the smallest), and
  // the left, lower index wins a tie. The first two rounds use comparisons of tags alone and run in
  // the compare cycle. The final runs in the select cycle.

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

  // FIRST ROUNDS
  // Round one pairs entries 2n and 2n + 1, and round two the winners within each half.
  logic [3:0] first_greater;
  logic [3:0] first_equal;
  logic       second_greater [2][2][2];
  logic       second_equal [2][2][2];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      first_greater[n] = tag_bin[16*n +: 8] > tag_bin[16*n+8 +: 8];
      first_equal[n] = tag_bin[16*n +: 8] == tag_bin[16*n+8 +: 8];
    end
    for (int h = 0; h < 2; h++) begin
      for (int a = 0; a < 2; a++) begin
        for (int b = 0; b < 2; b++) begin
          second_greater[h][a][b] = tag_bin[8*(4*h+a) +: 8] > tag_bin[8*(4*h+2+b) +: 8];
          second_equal[h][a][b] = tag_bin[8*(4*h+a) +: 8] == tag_bin[8*(4*h+2+b) +: 8];
        end
      end
    end
  end

  logic       semi_lo_found_next [2];
  logic [2:0] semi_lo_index_next [2];
  logic       semi_hi_found_next [2];
  logic [2:0] semi_hi_index_next [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic       pair_lo_found [2];
      logic       pair_lo_right [2];
      logic       pair_hi_found [2];
      logic       pair_hi_right [2];
      logic       left_lo;
      logic       left_hi;
      logic       greater;
      logic       equal;
      for (int q = 0; q < 2; q++) begin
        int n;
        n = 2 * h + q;
        pair_lo_found[q] = below_next[2*n] | below_next[2*n+1];
        pair_lo_right[q] = ~below_next[2*n] | (below_next[2*n+1] & ~first_greater[n] & ~first_equal[n]);
        pair_hi_found[q] = above_next[2*n] | above_next[2*n+1];
        pair_hi_right[q] = ~above_next[2*n] | (above_next[2*n+1] & first_greater[n]);
      end
      greater = second_greater[h][pair_lo_right[0]][pair_lo_right[1]];
      equal = second_equal[h][pair_lo_right[0]][pair_lo_right[1]];
      left_lo = pair_lo_found[0] & (~pair_lo_found[1] | greater | equal);
      semi_lo_found_next[h] = pair_lo_found[0] | pair_lo_found[1];
      semi_lo_index_next[h] = left_lo ? {h[0], 1'b0, pair_lo_right[0]} : {h[0], 1'b1, pair_lo_right[1]};
      greater = second_greater[h][pair_hi_right[0]][pair_hi_right[1]];
      left_hi = pair_hi_found[0] & (~pair_hi_found[1] | ~greater);
      semi_hi_found_next[h] = pair_hi_found[0] | pair_hi_found[1];
      semi_hi_index_next[h] = left_hi ? {h[0], 1'b0, pair_hi_right[0]} : {h[0], 1'b1, pair_hi_right[1]};
    end
  end

  // COMPARE REGISTER
  logic [7:0] exact;
  logic [7:0] bin;
  logic       semi_lo_found [2];
  logic [2:0] semi_lo_index [2];
  logic [7:0] semi_lo_bin [2];
  logic       semi_hi_found [2];
  logic [2:0] semi_hi_index [2];
  logic [7:0] semi_hi_bin [2];

  always_ff @(posedge clk) begin
    if (compare_load) begin
      exact <= exact_next;
      bin <= event_bin;
      for (int h = 0; h < 2; h++) begin
        semi_lo_found[h] <= semi_lo_found_next[h];
        semi_lo_index[h] <= semi_lo_index_next[h];
        semi_lo_bin[h] <= tag_bin[8*semi_lo_index_next[h] +: 8];
        semi_hi_found[h] <= semi_hi_found_next[h];
        semi_hi_index[h] <= semi_hi_index_next[h];
        semi_hi_bin[h] <= tag_bin[8*semi_hi_index_next[h] +: 8];
      end
    end
  end

  // FINAL AND SELECTION
  logic       exact_found;
  logic [2:0] exact_index;
  logic       lo_found;
  logic [2:0] lo_index;
  logic [7:0] lo_bin;
  logic       hi_found;
  logic [2:0] hi_index;
  logic [7:0] hi_bin;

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

  always_comb begin
    logic left_lo;
    logic left_hi;
    left_lo = semi_lo_found[0] & (~semi_lo_found[1] | (semi_lo_bin[0] >= semi_lo_bin[1]));
    left_hi = semi_hi_found[0] & (~semi_hi_found[1] | (semi_hi_bin[0] <= semi_hi_bin[1]));
    lo_found = semi_lo_found[0] | semi_lo_found[1];
    lo_index = left_lo ? semi_lo_index[0] : semi_lo_index[1];
    lo_bin = left_lo ? semi_lo_bin[0] : semi_lo_bin[1];
    hi_found = semi_hi_found[0] | semi_hi_found[1];
    hi_index = left_hi ? semi_hi_index[0] : semi_hi_index[1];
    hi_bin = left_hi ? semi_hi_bin[0] : semi_hi_bin[1];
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
