// Shifts a pseudo-random stream through every scan chain of the netlist and checks each scan output.
`timescale 1ns / 1ps

module flush_tb #(
  parameter int CHAINS = 13         // scan ports, set from the flow's chain counts
);

  localparam int COMPARED = 256;     // bits checked at every chain output
  localparam real PERIOD_NS = 10.0;  // shift mode, both clocks
  localparam int LONGEST = 4096;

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

  // CHAIN LENGTHS
  // +lengths=L0,L1,... in chain order, from the stitch report.
  int length [CHAINS];
  int longest;
  int cycles;

  initial begin
    string text;
    int found;
    int start;
    if (!$value$plusargs("lengths=%s", text)) text = "";
    found = 0;
    start = 0;
    for (int position = 0; position <= text.len(); position++) begin
      if (position == text.len() || text[position] == ",") begin
        if (found < CHAINS && position > start) length[found] = text.substr(start, position - 1).atoi();
        found++;
        start = position + 1;
      end
    end
    if (text.len() == 0) found = 0;
    if (found != CHAINS) begin
      $display("FAIL scan-flush: %0d lengths in +lengths=%s for %0d chains", found, text, CHAINS);
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain >= found || length[chain] < 1 || length[chain] > LONGEST) begin
        $display("FAIL scan-flush: no usable length for chain %0d in +lengths=%s", chain, text);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + COMPARED;
  end

  // STIMULUS
  // Each chain gets its own 32-bit LFSR stream, so a chain that is too short, too long or crossed with
  // another one shows mismatches.
  logic [CHAINS-1:0] sent [LONGEST + COMPARED + 1];
  logic [CHAINS-1:0] seen [LONGEST + COMPARED + 1];
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] lfsr_step(input logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  initial begin
    core_clk = 1'b0;
    ahb_hclk = 1'b0;
    core_rst_n = 1'b1;
    ahb_hresetn = 1'b1;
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
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) lfsr[chain] = 32'h1234_5678 + 32'h0F0F_1357 * chain;
    #1;

    // SHIFT
    // Bit k enters at rising edge k, and the output is read at the falling edge that follows it.
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = lfsr[chain][0];
        lfsr[chain] = lfsr_step(lfsr[chain]);
      end
      scan_in = sent[cycle];
      #(PERIOD_NS / 2.0 - 1.0);
      core_clk = 1'b1;
      ahb_hclk = 1'b1;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
      ahb_hclk = 1'b0;
      seen[cycle] = scan_out;
      #1;
    end

    // CHECK
    // After edge k a chain of L flops shows the bit of edge k - L + 1, inverted when L is odd,
    // because every SDFH passes its scan input on from QN.
    begin
      int failures;
      failures = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit inverted;
        string polarity;
        int errors;
        int checked;
        inverted = length[chain] % 2 == 1;
        polarity = "not inverted";
        if (inverted) polarity = "inverted";
        errors = 0;
        checked = 0;
        for (int cycle = length[chain]; cycle <= cycles; cycle++) begin
          checked++;
          if (seen[cycle][chain] !== (sent[cycle - length[chain] + 1][chain] ^ inverted)) errors++;
        end
        if (errors == 0) begin
          $display("PASS chain %0d: %0d flops, %s, %0d bits checked", chain, length[chain], polarity, checked);
        end else begin
          $display("FAIL chain %0d: %0d flops, %s, %0d of %0d bits wrong, %s", chain, length[chain], polarity, errors,
                   checked, fitting_length(chain));
          failures++;
        end
      end
      if (failures == 0) $display("PASS scan-flush: %0d chains flushed, %0d shift cycles", CHAINS, cycles);
      else $display("FAIL scan-flush: %0d of %0d chains do not flush", failures, CHAINS);
    end
    $finish;
  end

  // The length and polarity that the last compared bits of a failing chain fit, if any.
  function automatic string fitting_length(input int chain);
    for (int shift = 1; shift <= cycles - COMPARED + 1; shift++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit fits;
        fits = 1'b1;
        for (int cycle = cycles - COMPARED + 1; cycle <= cycles && fits; cycle++) begin
          if (seen[cycle][chain] !== (sent[cycle - shift + 1][chain] ^ polarity[0])) fits = 1'b0;
        end
        if (fits && polarity == 1) return $sformatf("output fits %0d flops, inverted", shift);
        if (fits) return $sformatf("output fits %0d flops, not inverted", shift);
      end
    end
    return "output fits no length";
  endfunction

endmodule
