// Narrowed coefficient set of the RLS engine and its stream to the coefficient bank.
module pimc_rls_cset
  import pimc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        narrow_valid,
  input  logic [2:0]  narrow_index,
  input  logic [63:0] narrow_even,      // weight 2i, I in [63:32] and Q in [31:0]
  input  logic [63:0] narrow_odd,       // weight 2i + 1
  input  logic        set_update,
  input  logic        set_recall,
  output logic        cset_pending,
  output logic        cset_recall,
  input  logic        cset_take,
  output logic        cset_valid,
  output logic [2:0]  cset_index,
  output logic [63:0] cset_data
);

  // Q4.28 weight to Q2.14 coefficient
  function automatic logic [15:0] narrow_part(input logic [31:0] weight);
    logic [17:0] truncated;
    logic        increment;
    logic [18:0] rounded;
    truncated = weight[31:14];
    increment = weight[13] & ((|weight[12:0]) | weight[14]);
    rounded = {truncated[17], truncated} + 19'(increment);
    if (~rounded[18] & (|rounded[17:15]))
      return 16'h7fff;
    else if (rounded[18] & ~(&rounded[17:15]))
      return 16'h8000;
    else
      return rounded[15:0];
  endfunction

  function automatic logic [31:0] narrow_weight(input logic [63:0] weight);
    return {narrow_part(weight[63:32]), narrow_part(weight[31:0])};
  endfunction

  // CLOCK GATE
  logic gclk;
  logic streaming;
  logic enable;

  assign enable = rst | cset_take | streaming | cset_valid | narrow_valid | set_update | set_recall;

  pimc_clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // SET BUFFER
  // Each pair loads through its own clock gate, because the kit has no enable flop.
  logic [NTERM-1:0][63:0] coef_pair;

  for (genvar i = 0; i < NTERM; i++) begin : g_pair
    logic pair_clk;

    pimc_clock_gate u_gate (
      .clk        (gclk),
      .enable     (narrow_valid & (narrow_index == 3'(i))),
      .test_enable(scan_en),
      .gclk       (pair_clk)
    );

    logic [63:0] pair;

    always_ff @(posedge pair_clk) begin
      pair <= {narrow_weight(narrow_odd), narrow_weight(narrow_even)};
    end

    assign coef_pair[i] = pair;
  end

  // PENDING FLAGS
  always_ff @(posedge gclk) begin
    if (rst) begin
      cset_pending <= 1'b0;
      cset_recall <= 1'b0;
    end else if (set_recall) begin
      cset_pending <= 1'b1;
      cset_recall <= 1'b1;
    end else if (set_update) begin
      cset_pending <= 1'b1;
      cset_recall <= 1'b0;
    end else if (cset_take) begin
      cset_pending <= 1'b0;
    end
  end

  // STREAM
  logic [2:0] stream_count;

  always_ff @(posedge gclk) begin
    if (rst) begin
      streaming <= 1'b0;
      cset_valid <= 1'b0;
    end else if (cset_take) begin
      streaming <= 1'b1;
      cset_valid <= 1'b1;
    end else begin
      if (stream_count == 3'(NTERM - 1))
        streaming <= 1'b0;
      cset_valid <= streaming;
    end
  end

  logic       stream_clk;
  logic [2:0] stream_pick;

  pimc_clock_gate u_stream_gate (
    .clk        (gclk),
    .enable     (cset_take | streaming),
    .test_enable(scan_en),
    .gclk       (stream_clk)
  );

  assign stream_pick = cset_take ? 3'd0 : stream_count;

  always_ff @(posedge stream_clk) begin
    stream_count <= stream_pick + 3'd1;
    cset_index <= stream_pick;
    cset_data <= coef_pair[stream_pick];
  end

endmodule
