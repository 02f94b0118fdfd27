// One half of the ping-pong buffer of P entries, a ring of eight words.
module pimc_rls_pbuf (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        shift,
  input  logic [63:0] tail_in,
  input  logic [2:0]  read_pos,
  output logic [63:0] read_word,
  output logic [63:0] head
);

  logic             shift_clk;
  logic [7:0][63:0] word;

  pimc_clock_gate u_gate (
    .clk        (clk),
    .enable     (shift),
    .test_enable(scan_en),
    .gclk       (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    word <= {tail_in, word[7:1]};
  end

  assign head = word[0];
  assign read_word = word[read_pos];

endmodule
