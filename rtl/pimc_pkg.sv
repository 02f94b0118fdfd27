// Sizes and fixed timing of the canceller.
package pimc_pkg;

  // SIZE
  localparam int NUM_COEF = 16;
  localparam int NTERM = NUM_COEF / 2;

  // TIMING
  localparam int BASIS_LATENCY = 16;
  localparam int PASS_LATENCY = 16;
  localparam int REF_SPACING = 8;
  localparam int UPDATE_PERIOD = 1024;
  localparam int RELEASE_DELAY = 960;
  localparam int SAVE_WAIT = 1100;
  localparam int RECALL_DONE = 272;
  localparam int MISS_DONE = 4;

  // DEFAULTS
  localparam logic [31:0] CTRL_RESET = 32'h1806_0803;
  localparam logic [31:0] P_INIT_DIAG = 32'h0100_0000;

endpackage
