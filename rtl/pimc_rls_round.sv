// Round-half-even right shift of the two lane results.
module pimc_rls_round (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        in_valid,
  input  logic [64:0] in_re,
  input  logic [64:0] in_im,
  input  logic [5:0]  in_shift,
  input  logic [3:0]  in_tag,
  output logic        out_valid,
  output logic [53:0] out_re,
  output logic [53:0] out_im,
  output logic [3:0]  out_tag,
  output logic        next_valid,     // a result leaves in the next cycle
  output logic [3:0]  next_tag,
  output logic        busy
);

  // The increment works in 9-bit segments. Their all-ones flags are registered with the shifted value,
  // so the carry into each segment comes from registers and no 54-bit ripple chain can form.
  function automatic logic [5:0] segment_ones(input logic [53:0] value);
    logic [5:0] ones;
    for (int seg = 0; seg < 6; seg++)
      ones[seg] = &value[9*seg +: 9];
    return ones;
  endfunction

  function automatic logic [53:0] increment(input logic [53:0] value, input logic [5:0] ones, input logic inc);
    logic [53:0] result;
    logic        carry;
    carry = inc;
    for (int seg = 0; seg < 6; seg++) begin
      result[9*seg +: 9] = carry ? value[9*seg +: 9] + 9'd1 : value[9*seg +: 9];
      carry = carry & ones[seg];
    end
    return result;
  endfunction

  // SHIFT AND ROUND BITS
  logic [53:0] shifted_re;
  logic [53:0] shifted_im;
  logic        guard_re;
  logic        guard_im;
  logic        sticky_re;
  logic        sticky_im;

  assign shifted_re = 54'($signed(in_re) >>> in_shift);
  assign shifted_im = 54'($signed(in_im) >>> in_shift);

  always_comb begin
    guard_re = 1'b0;
    guard_im = 1'b0;
    sticky_re = 1'b0;
    sticky_im = 1'b0;
    for (int k = 0; k < 64; k++) begin
      if (k + 1 == int'(in_shift)) begin
        guard_re = in_re[k];
        guard_im = in_im[k];
      end
      if (k + 2 <= int'(in_shift)) begin
        sticky_re = sticky_re | in_re[k];
        sticky_im = sticky_im | in_im[k];
      end
    end
  end

  // STAGE REGISTERS
  logic        mid_valid;
  logic [53:0] mid_re;
  logic [53:0] mid_im;
  logic        mid_inc_re;
  logic        mid_inc_im;
  logic [5:0]  mid_ones_re;
  logic [5:0]  mid_ones_im;
  logic [3:0]  mid_tag;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      mid_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      mid_valid <= in_valid;
      out_valid <= mid_valid;
    end
  end

  logic mid_clk;
  logic out_clk;

  pimc_clock_gate u_mid_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gclk       (mid_clk)
  );

  pimc_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (mid_valid),
    .test_enable(scan_en),
    .gclk       (out_clk)
  );

  always_ff @(posedge mid_clk) begin
    mid_re <= shifted_re;
    mid_im <= shifted_im;
    mid_inc_re <= guard_re & (sticky_re | shifted_re[0]);
    mid_inc_im <= guard_im & (sticky_im | shifted_im[0]);
    mid_ones_re <= segment_ones(shifted_re);
    mid_ones_im <= segment_ones(shifted_im);
    mid_tag <= in_tag;
  end

  // INCREMENT
  always_ff @(posedge out_clk) begin
    out_re <= increment(mid_re, mid_ones_re, mid_inc_re);
    out_im <= increment(mid_im, mid_ones_im, mid_inc_im);
    out_tag <= mid_tag;
  end

  assign next_valid = mid_valid;
  assign next_tag = mid_tag;
  assign busy = mid_valid | out_valid;

endmodule
