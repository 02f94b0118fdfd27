// Synchronizes an asynchronous active-low reset pin into an active-high synchronous reset.
module pimc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // Assertion and release both pass the two stages, so the clock must run during reset.
  pimc_sync u_sync (.clk(clk), .d(~rst_n), .q(rst));

endmodule
