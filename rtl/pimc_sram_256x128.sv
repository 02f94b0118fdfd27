// Wrapper of the 256x128 SRAM macro with registers at every macro pin.
module pimc_sram_256x128 (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         req,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  output logic         rvalid
);

  logic         wdata_clk;
  logic         mem_clk;
  logic         rdata_clk;
  logic         req_q;
  logic         we_q;
  logic         read_q;
  logic [7:0]   addr_q;
  logic [127:0] wdata_q;
  logic [127:0] mem_rdata;

  // CLOCK GATES
  pimc_clock_gate u_wdata_gate (.clk(clk), .enable(req & we), .test_enable(scan_en), .gclk(wdata_clk));

  pimc_clock_gate u_mem_gate (.clk(clk), .enable(req_q), .test_enable(scan_en), .gclk(mem_clk));

  pimc_clock_gate u_rdata_gate (.clk(clk), .enable(read_q), .test_enable(scan_en), .gclk(rdata_clk));

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst)
      req_q <= 1'b0;
    else
      req_q <= req;
  end

  // Address and write flag load every cycle because the macro ignores them without a request.
  always_ff @(posedge clk) begin
    we_q <= we;
    addr_q <= addr;
  end

  always_ff @(posedge wdata_clk) begin
    wdata_q <= wdata;
  end

  // MACRO
  fakeram_256x128 u_mem (
    .rd_out (mem_rdata),
    .addr_in(addr_q),
    .we_in  (we_q),
    .wd_in  (wdata_q),
    .clk    (mem_clk),
    .ce_in  (req_q)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      read_q <= req_q & ~we_q;
      rvalid <= read_q;
    end
  end

  always_ff @(posedge rdata_clk) begin
    rdata <= mem_rdata;
  end

endmodule
