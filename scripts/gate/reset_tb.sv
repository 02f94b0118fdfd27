// Releases both resets of the netlist at their minimum lengths from an unknown state and looks for unknown outputs.
`timescale 1ns / 1ps

module reset_tb #(
  parameter int CORE_CHAINS = 12,   // scan ports, set from the flow's chain counts
  parameter int FABRIC_CHAINS = 1
);

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int CHECKED_CYCLES = 64;  // core cycles after the core reset ends
  localparam int CHAINS = CORE_CHAINS + FABRIC_CHAINS;
  localparam int CORE_OUTPUTS = 3 + CORE_CHAINS;
  localparam int FABRIC_OUTPUTS = 2 + FABRIC_CHAINS;

  // PORTS
  logic core_clk;
  logic core_rst_n;
  logic ahb_hclk;
  logic ahb_hresetn;
  logic ref_a_valid;
  logic [31:0] ref_a_data;
  logic ref_b_valid;
  logic [31:0] ref_b_data;
  logic ul_valid;
  logic [31:0] ul_data;
  logic cln_valid;
  logic [31:0] cln_data;
  logic evt_valid;
  logic [39:0] evt_data;
  logic evt_done;
  logic evt_hit;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  fjord_pimc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ahb_hclk(ahb_hclk),
    .ahb_hresetn(ahb_hresetn),
    .ref_a_valid(ref_a_valid),
    .ref_a_data(ref_a_data),
    .ref_b_valid(ref_b_valid),
    .ref_b_data(ref_b_data),
    .ul_valid(ul_valid),
    .ul_data(ul_data),
    .cln_valid(cln_valid),
    .cln_data(cln_data),
    .evt_valid(evt_valid),
    .evt_data(evt_data),
    .evt_done(evt_done),
    .evt_hit(evt_hit),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // IDLE INPUTS
  initial begin
    ref_a_valid = 1'b0;
    ref_a_data = '0;
    ref_b_valid = 1'b0;
    ref_b_data = '0;
    ul_valid = 1'b0;
    ul_data = '0;
    evt_valid = 1'b0;
    evt_data = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // CLOCKS
  // The fabric clock is offset, so that no edges of the two clocks coincide.
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ahb_hclk = 1'b0;
    #0.35;
    forever #(FABRIC_PERIOD_NS / 2.0) ahb_hclk = ~ahb_hclk;
  end

  // RESETS
  real core_release_ns;
  real fabric_release_ns;

  initial begin
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_ns = $realtime;
  end

  initial begin
    ahb_hresetn = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge ahb_hclk);
    @(negedge ahb_hclk);
    ahb_hresetn = 1'b1;
    fabric_release_ns = $realtime;
  end

  // OUTPUTS
  logic [CORE_OUTPUTS-1:0] core_outputs;
  logic [FABRIC_OUTPUTS-1:0] fabric_outputs;
  string core_names [CORE_OUTPUTS];
  string fabric_names [FABRIC_OUTPUTS];

  assign core_outputs = {scan_out[CORE_CHAINS-1:0], evt_hit, evt_done, cln_valid};
  assign fabric_outputs = {scan_out[CHAINS-1:CORE_CHAINS], ahb_hresp, ahb_hreadyout};

  initial begin
    core_names[0] = "cln_valid";
    core_names[1] = "evt_done";
    core_names[2] = "evt_hit";
    for (int chain = 0; chain < CORE_CHAINS; chain++) core_names[3 + chain] = $sformatf("scan_out[%0d]", chain);
    fabric_names[0] = "ahb_hreadyout";
    fabric_names[1] = "ahb_hresp";
    for (int chain = 0; chain < FABRIC_CHAINS; chain++) fabric_names[2 + chain] = $sformatf("scan_out[%0d]", CORE_CHAINS + chain);
  end

  // Each output is sampled on the falling edge of its own clock. It counts as known from the
  // first sample after which it never shows an unknown value again.
  int core_unknown [CORE_OUTPUTS];
  int fabric_unknown [FABRIC_OUTPUTS];
  real core_known_ns [CORE_OUTPUTS];
  real fabric_known_ns [FABRIC_OUTPUTS];
  bit core_judged;
  bit fabric_judged;

  initial begin
    for (int bit_index = 0; bit_index < CORE_OUTPUTS; bit_index++) begin
      core_unknown[bit_index] = 0;
      core_known_ns[bit_index] = -1.0;
    end
    for (int bit_index = 0; bit_index < FABRIC_OUTPUTS; bit_index++) begin
      fabric_unknown[bit_index] = 0;
      fabric_known_ns[bit_index] = -1.0;
    end
    core_judged = 1'b0;
    fabric_judged = 1'b0;
  end

  always @(negedge core_clk) begin
    core_judged = core_rst_n === 1'b1;
    for (int bit_index = 0; bit_index < CORE_OUTPUTS; bit_index++) begin
      if ($isunknown(core_outputs[bit_index])) begin
        core_known_ns[bit_index] = -1.0;
        if (core_judged) core_unknown[bit_index]++;
      end else if (core_known_ns[bit_index] < 0.0) begin
        core_known_ns[bit_index] = $realtime;
      end
    end
  end

  always @(negedge ahb_hclk) begin
    fabric_judged = ahb_hresetn === 1'b1;
    for (int bit_index = 0; bit_index < FABRIC_OUTPUTS; bit_index++) begin
      if ($isunknown(fabric_outputs[bit_index])) begin
        fabric_known_ns[bit_index] = -1.0;
        if (fabric_judged) fabric_unknown[bit_index]++;
      end else if (fabric_known_ns[bit_index] < 0.0) begin
        fabric_known_ns[bit_index] = $realtime;
      end
    end
  end

  // REPORT
  function automatic int unknown_bits(input logic [63:0] value, input int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) count++;
    end
    return count;
  endfunction

  task automatic report_output(input string name, input real known_ns, input int unknown, inout int failures);
    string known;
    string verdict;
    known = "never known";
    if (known_ns >= 0.0) known = $sformatf("known from %0.2f ns", known_ns);
    verdict = "PASS";
    if (unknown != 0 || known_ns < 0.0) begin
      verdict = "FAIL";
      failures++;
    end
    $display("%-4s %-14s %-24s unknown in %0d judged samples", verdict, name, known, unknown);
  endtask

  initial begin
    int failures;
    failures = 0;
    wait (core_rst_n === 1'b1 && ahb_hresetn === 1'b1);
    repeat (CHECKED_CYCLES) @(posedge core_clk);
    @(negedge ahb_hclk);
    #0.01;

    $display("core reset %0d cycles, released at %0.2f ns; fabric reset %0d cycles, released at %0.2f ns",
             CORE_RESET_CYCLES, core_release_ns, FABRIC_RESET_CYCLES, fabric_release_ns);
    $display("control outputs judged from each release to %0.2f ns, scan_en 0", $realtime);
    for (int bit_index = 0; bit_index < CORE_OUTPUTS; bit_index++) begin
      report_output(core_names[bit_index], core_known_ns[bit_index], core_unknown[bit_index], failures);
    end
    for (int bit_index = 0; bit_index < FABRIC_OUTPUTS; bit_index++) begin
      report_output(fabric_names[bit_index], fabric_known_ns[bit_index], fabric_unknown[bit_index], failures);
    end
    $display("data outputs, not judged: cln_data %0d of 32 bits unknown, ahb_hrdata %0d of 32 bits unknown",
             unknown_bits(64'(cln_data), 32), unknown_bits(64'(ahb_hrdata), 32));
    if (failures == 0) begin
      $display("PASS gate-reset: %0d control outputs known after reset", CORE_OUTPUTS + FABRIC_OUTPUTS);
    end else begin
      $display("FAIL gate-reset: %0d of %0d control outputs unknown after reset", failures,
               CORE_OUTPUTS + FABRIC_OUTPUTS);
    end
    $finish;
  end

endmodule
