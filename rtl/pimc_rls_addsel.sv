// Carry-select adder with its segment sums registered and the selects after the register.
module pimc_rls_addsel #(
  parameter int WIDTH = 48,
  parameter int SEGMENTS = 2
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int SEG = (WIDTH + SEGMENTS - 1) / SEGMENTS;

  logic                load_clk;
  logic [SEGMENTS-1:1] carry;     // carry into each upper segment

  pimc_clock_gate u_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gclk       (load_clk)
  );

  for (genvar k = 0; k < SEGMENTS; k++) begin : g_segment
    localparam int LSB = k * SEG;
    localparam int MSB = (LSB + SEG < WIDTH) ? LSB + SEG - 1 : WIDTH - 1;
    localparam int BITS = MSB - LSB + 1;

    if (k == 0) begin : g_low
      logic [BITS+1:0] low_sum;

      // The carry-in rides in an extra bit below the segment, so the segment stays one adder.
      always_ff @(posedge load_clk) begin
        low_sum <= {1'b0, a[MSB:LSB], 1'b1} + {1'b0, b[MSB:LSB], carry_in};
      end

      assign sum[MSB:LSB] = low_sum[BITS:1];
      assign carry[1] = low_sum[BITS+1];
    end else if (k + 1 < SEGMENTS) begin : g_middle
      logic [BITS:0] seg_sum;
      logic [BITS:0] seg_sum_inc;

      always_ff @(posedge load_clk) begin
        seg_sum <= {1'b0, a[MSB:LSB]} + {1'b0, b[MSB:LSB]};
        seg_sum_inc <= {1'b0, a[MSB:LSB]} + {1'b0, b[MSB:LSB]} + 1'b1;
      end

      // CARRY SELECT
      assign sum[MSB:LSB] = carry[k] ? seg_sum_inc[BITS-1:0] : seg_sum[BITS-1:0];
      assign carry[k+1] = carry[k] ? seg_sum_inc[BITS] : seg_sum[BITS];
    end else begin : g_top
      logic [BITS-1:0] seg_sum;
      logic [BITS-1:0] seg_sum_inc;

      always_ff @(posedge load_clk) begin
        seg_sum <= a[MSB:LSB] + b[MSB:LSB];
        seg_sum_inc <= a[MSB:LSB] + b[MSB:LSB] + 1'b1;
      end

      // CARRY SELECT
      assign sum[MSB:LSB] = carry[k] ? seg_sum_inc : seg_sum;
    end
  end

endmodule
