// One half of the ping-pong buffer of P entries, a ring of eight words.
module pimc_rls_pbuf #(
  parameter int SHORT_LENGTH = 8               // ring length while short_ring is high
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        shift,
  input  logic        short_ring,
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

  // A partial last group enters at its own length from the head, so its entries stand where a full group's do.
  if (SHORT_LENGTH < 8) begin : g_short
    always_ff @(posedge shift_clk) begin
      word[7] <= tail_in;
      for (int k = 0; k < 7; k++)
        word[k] <= (short_ring && k == SHORT_LENGTH - 1) ? tail_in : word[k+1];
    end
  end else begin : g_full
    always_ff @(posedge shift_clk) begin
      word <= {tail_in, word[7:1]};
    end
  end

  assign head = word[0];
  assign read_word = word[read_pos];

endmodule
