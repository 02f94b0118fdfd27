// Covariance update of one entry: subtract the rank-one term, divide by lambda, saturate.
module pimc_rls_ppost (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        in_valid,
  input  logic [46:0] in_term_re,     // rne(k * conj(pi), 20), real part
  input  logic [46:0] in_term_im,
  input  logic [63:0] in_entry,       // P entry before the update
  input  logic [3:0]  lambda_k,
  input  logic        hold_scale,     // windup guard: skip the division by lambda
  output logic        out_valid,
  output logic [63:0] out_entry,
  output logic        busy
);

  localparam int VW = 47;
  localparam int SW = 48;

  logic diff_valid;
  logic series_valid;
  logic total_valid;
  logic series_clk;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      diff_valid <= 1'b0;
      series_valid <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      diff_valid <= in_valid;
      series_valid <= diff_valid;
      total_valid <= series_valid;
    end
  end

  pimc_clock_gate u_series_gate (
    .clk        (clk),
    .enable     (diff_valid),
    .test_enable(scan_en),
    .gclk       (series_clk)
  );

  assign out_valid = total_valid;
  assign busy = diff_valid | series_valid | total_valid;

  for (genvar c = 0; c < 2; c++) begin : g_part
    logic [31:0]   entry;
    logic [VW-1:0] term;

    assign entry = (c == 0) ? in_entry[63:32] : in_entry[31:0];
    assign term = (c == 0) ? in_term_re : in_term_im;

    // SUBTRACT
    logic [VW-1:0] diff;

    pimc_rls_addsel #(.WIDTH(VW), .SEGMENTS(4)) u_diff (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (in_valid),
      .a       (VW'($signed(entry))),
      .b       (~term),
      .carry_in(1'b1),
      .sum     (diff)
    );

    // SERIES TERMS
    logic [VW-1:0] shift_one;
    logic [VW-1:0] shift_two;
    logic [VW-1:0] term_one;
    logic [VW-1:0] term_two;
    logic          guard_one;
    logic          guard_two;
    logic          sticky_one;
    logic          sticky_two;
    logic          inc_one;
    logic          inc_two;

    // The shifts stand alone, so the unsigned select below cannot turn them into logical shifts.
    assign shift_one = $signed(diff) >>> lambda_k;
    assign shift_two = $signed(diff) >>> {lambda_k, 1'b0};
    assign term_one = hold_scale ? '0 : shift_one;
    assign term_two = hold_scale ? '0 : shift_two;

    always_comb begin
      guard_one = 1'b0;
      guard_two = 1'b0;
      sticky_one = 1'b0;
      sticky_two = 1'b0;
      for (int k = 0; k < 30; k++) begin
        if (k + 1 == int'(lambda_k))
          guard_one = diff[k];
        if (k + 2 <= int'(lambda_k))
          sticky_one = sticky_one | diff[k];
        if (k + 1 == 2 * int'(lambda_k))
          guard_two = diff[k];
        if (k + 2 <= 2 * int'(lambda_k))
          sticky_two = sticky_two | diff[k];
      end
    end

    assign inc_one = ~hold_scale & guard_one & (sticky_one | term_one[0]);
    assign inc_two = ~hold_scale & guard_two & (sticky_two | term_two[0]);

    // THREE-TERM SUM
    // v + rne(v, K) + rne(v, 2K) is reduced to a sum and a carry vector here and resolved next cycle.
    logic [SW-1:0] merge_a;
    logic [SW-1:0] merge_b;
    logic [SW-1:0] merge_c;
    logic [SW-1:0] series_sum;
    logic [SW-1:0] series_carry;
    logic          series_inc;
    logic [SW-1:0] total;

    assign merge_a = SW'($signed(diff));
    assign merge_b = SW'($signed(term_one));
    assign merge_c = SW'($signed(term_two));

    // The first rounding increment takes the free bit 0 of the carry vector.
    always_ff @(posedge series_clk) begin
      series_sum <= merge_a ^ merge_b ^ merge_c;
      series_carry <= {((merge_a[SW-2:0] & merge_b[SW-2:0]) | (merge_a[SW-2:0] & merge_c[SW-2:0]) | (merge_b[SW-2:0] & merge_c[SW-2:0])), inc_one};
      series_inc <= inc_two;
    end

    pimc_rls_addsel #(.WIDTH(SW), .SEGMENTS(4)) u_total (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (series_valid),
      .a       (series_sum),
      .b       (series_carry),
      .carry_in(series_inc),
      .sum     (total)
    );

    // SATURATE
    logic [31:0] result;

    always_comb begin
      if (~total[SW-1] & (|total[SW-2:31]))
        result = 32'h7fff_ffff;
      else if (total[SW-1] & ~(&total[SW-2:31]))
        result = 32'h8000_0000;
      else
        result = total[31:0];
    end

    if (c == 0) begin : g_high
      assign out_entry[63:32] = result;
    end else begin : g_low
      assign out_entry[31:0] = result;
    end
  end

endmodule
