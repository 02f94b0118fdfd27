// Output stage: lane sum, estimate rounding, subtraction from the uplink sample and output register.
module pimc_output
  import pimc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // PASS
  input  logic        pass_start,
  input  logic        pass_valid,
  input  logic [31:0] pass_d,
  input  logic        cancel_en,

  // LANE ACCUMULATORS, FINAL FROM CYCLE u + 5 + NTERM
  input  logic [39:0] lane0_acc_sum_i,
  input  logic [39:0] lane0_acc_carry_i,
  input  logic [39:0] lane0_acc_sum_q,
  input  logic [39:0] lane0_acc_carry_q,
  input  logic [39:0] lane1_acc_sum_i,
  input  logic [39:0] lane1_acc_carry_i,
  input  logic [39:0] lane1_acc_sum_q,
  input  logic [39:0] lane1_acc_carry_q,

  // CLEANED SAMPLE
  output logic        cln_valid,     // cycle u + 16
  output logic [31:0] cln_data
);

  localparam int SUM_CYCLE = NTERM + 5;
  localparam int PAD = PASS_LATENCY - NTERM - 8;

  // Pipe bit k is high in cycle u + k of the sample accepted in cycle u.
  logic [PASS_LATENCY:2] pipe;
  logic [PASS_LATENCY:1] p;
  logic gclk;
  logic hold_clk;
  logic late_clk;
  logic sum_clk;
  logic out_clk;

  assign p = {pipe, pass_start};

  // CLOCK GATES
  pimc_clock_gate u_gate (.clk(clk), .enable(rst | pass_start | (|pipe)), .test_enable(scan_en), .gclk(gclk));
  pimc_clock_gate u_hold_gate (.clk(gclk), .enable(p[1]), .test_enable(scan_en), .gclk(hold_clk));
  pimc_clock_gate u_late_gate (.clk(gclk), .enable(p[NTERM+1]), .test_enable(scan_en), .gclk(late_clk));
  pimc_clock_gate u_sum_gate (.clk(gclk), .enable(p[SUM_CYCLE]), .test_enable(scan_en), .gclk(sum_clk));
  pimc_clock_gate u_out_gate (.clk(gclk), .enable(rst | p[SUM_CYCLE+2]), .test_enable(scan_en), .gclk(out_clk));

  always_ff @(posedge gclk) begin
    if (rst)
      pipe <= '0;
    else
      pipe <= p[PASS_LATENCY-1:1];
  end

  assign cln_valid = pipe[PASS_LATENCY];

  // UPLINK SAMPLE
  // The sample is moved to a second register before the next pass can overwrite the first.
  logic [31:0] d_hold;
  logic [31:0] d_late;
  logic        use_hold;
  logic        use_late;

  always_ff @(posedge hold_clk) begin
    d_hold <= pass_d;
    use_hold <= pass_valid & cancel_en;
  end

  always_ff @(posedge late_clk) begin
    d_late <= d_hold;
    use_late <= use_hold;
  end

  // LANE SUM
  // Both accumulators and the rounding half 2**13 are compressed to two vectors. Bits below 14 give only the carry
  // into the estimate and the tie of round half to even.
  logic [25:0] high_sum [2];
  logic [25:0] high_carry [2];
  logic        low_carry [2];
  logic        low_tie [2];

  for (genvar c = 0; c < 2; c++) begin : g_sum
    logic [4:0][39:0] rows;
    logic [39:0] sum;
    logic [39:0] carry;

    assign rows[0] = c == 0 ? lane0_acc_sum_i : lane0_acc_sum_q;
    assign rows[1] = c == 0 ? lane0_acc_carry_i : lane0_acc_carry_q;
    assign rows[2] = c == 0 ? lane1_acc_sum_i : lane1_acc_sum_q;
    assign rows[3] = c == 0 ? lane1_acc_carry_i : lane1_acc_carry_q;
    assign rows[4] = 40'h2000;

    pimc_mac_lane_csa #(.N(5), .W(40)) u_csa (.rows(rows), .sum(sum), .carry(carry));

    always_ff @(posedge sum_clk) begin
      high_sum[c] <= sum[39:14];
      high_carry[c] <= carry[39:14];
      low_carry[c] <= sum[13:0] > ~carry[13:0];
      low_tie[c] <= (sum[13:0] ^ carry[13:0]) == {sum[12:0] | carry[12:0], 1'b0};
    end
  end

  // ESTIMATE
  // A tie clears bit 0 of the rounded estimate, which never moves it across the saturation limits.
  logic [15:0] estimate [2];
  logic        above [2];
  logic        below [2];

  for (genvar c = 0; c < 2; c++) begin : g_estimate
    logic [25:0] rounded;

    assign rounded = high_sum[c] + high_carry[c] + 26'(low_carry[c]);

    always_ff @(posedge gclk) begin
      estimate[c] <= {rounded[15:1], rounded[0] & ~low_tie[c]};
      above[c] <= ~rounded[25] & (rounded[24:15] != 10'd0);
      below[c] <= rounded[25] & (rounded[24:15] != 10'h3ff);
    end
  end

  // SUBTRACT AND SATURATE
  // The results for a saturated estimate depend on d alone and are formed beside the subtraction.
  logic [15:0] cleaned [2];

  for (genvar c = 0; c < 2; c++) begin : g_clean
    logic [15:0] d;
    logic [16:0] difference;
    logic [16:0] minus_max;
    logic [15:0] plus_min;

    assign d = c == 0 ? d_late[31:16] : d_late[15:0];
    assign difference = {d[15], d} - {estimate[c][15], estimate[c]};
    assign minus_max = {d[15], d} - 17'h07fff;
    assign plus_min = d[15] ? {1'b0, d[14:0]} : 16'h7fff;

    always_comb begin
      if (!use_late)
        cleaned[c] = d;
      else if (above[c])
        cleaned[c] = minus_max[16:15] == 2'b10 ? 16'h8000 : minus_max[15:0];
      else if (below[c])
        cleaned[c] = plus_min;
      else if (difference[16:15] == 2'b01)
        cleaned[c] = 16'h7fff;
      else if (difference[16:15] == 2'b10)
        cleaned[c] = 16'h8000;
      else
        cleaned[c] = difference[15:0];
    end
  end

  // OUTPUT REGISTER
  // At 16 coefficients the result register drives the output. Fewer coefficients add delay stages to keep 16 cycles.
  logic [31:0] result;

  always_ff @(posedge out_clk) begin
    if (rst)
      result <= '0;
    else
      result <= {cleaned[0], cleaned[1]};
  end

  if (PAD == 0) begin : g_direct
    assign cln_data = result;
  end else begin : g_pad
    logic [PAD-1:0][31:0] delay;

    for (genvar s = 0; s < PAD; s++) begin : g_stage
      logic stage_clk;
      logic [31:0] stage_in;
      logic [31:0] value;

      if (s == 0) begin : g_first
        assign stage_in = result;
      end else begin : g_next
        assign stage_in = delay[s-1];
      end

      pimc_clock_gate u_gate (.clk(gclk), .enable(rst | p[SUM_CYCLE+3+s]), .test_enable(scan_en), .gclk(stage_clk));

      always_ff @(posedge stage_clk) begin
        if (rst)
          value <= '0;
        else
          value <= stage_in;
      end

      assign delay[s] = value;
    end

    assign cln_data = delay[PAD-1];
  end

endmodule
