// Sizes and fixed timing of the canceller.
package pimc_pkg;

  // SIZE
  localparam int NUM_COEF = 12;
  localparam int NTERM = NUM_COEF / 2;
  localparam int P_ENTRIES = NUM_COEF * NUM_COEF;

  // TIMING
  localparam int BASIS_LATENCY = 16;
  localparam int PASS_LATENCY = 16;
  localparam int SAMPLE_INTERVAL = 8;            // references and uplink alike, at every NUM_COEF
  localparam int REF_SPACING = SAMPLE_INTERVAL;
  localparam int UL_SPACING = SAMPLE_INTERVAL;
  localparam int UPDATE_PERIOD = 1024;
  localparam int RELEASE_DELAY = 960;
  localparam int SAVE_WAIT = 1100;
  localparam int RECALL_FIRST_WRITE = 14;        // first P write of a recall, cycles after the event
  localparam int RECALL_DONE = RECALL_FIRST_WRITE + P_ENTRIES + 2;
  localparam int MISS_DONE = 4;

  // DEFAULTS
  localparam logic [31:0] CTRL_RESET = 32'h1806_0803;
  localparam logic [31:0] P_INIT_DIAG = 32'h0100_0000;

  // P LAYOUT
  // Entry (i, j) of P sits at this word of the live P macro, and the snapshot streams carry the entries in
  // the same order.
  function automatic logic [7:0] p_word(input logic [3:0] row, input logic [3:0] col);
    return 8'(NUM_COEF * row + col);
  endfunction

endpackage
