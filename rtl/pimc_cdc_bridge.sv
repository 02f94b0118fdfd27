// Carries one register transfer between the fabric and core clocks by a four-phase handshake.
module pimc_cdc_bridge (
  input  logic        scan_en,

  // FABRIC SIDE
  input  logic        ahb_hclk,
  input  logic        ahb_rst,
  input  logic        xfer_start,
  input  logic        xfer_write,
  input  logic [11:2] xfer_addr,
  input  logic [31:0] xfer_wdata,
  output logic        xfer_ready,
  output logic        xfer_done,
  output logic        xfer_err,
  output logic [31:0] xfer_rdata,
  output logic        core_in_reset,

  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        req_valid,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_err
);

  logic        req;
  logic        ack;
  logic        req_sync;
  logic        ack_sync;
  logic        request_clk;
  logic        capture_clk;
  logic        response_clk;
  logic        result_clk;
  logic        req_word_write;
  logic [11:2] req_word_addr;
  logic [31:0] req_word_wdata;
  logic        rsp_word_err;
  logic [31:0] rsp_word_rdata;
  logic        core_take;
  logic        core_active;
  logic [11:2] core_addr;

  // SYNCHRONIZERS
  pimc_sync u_req_sync (.clk(core_clk), .d(req), .q(req_sync));

  pimc_sync u_ack_sync (.clk(ahb_hclk), .d(ack), .q(ack_sync));

  pimc_sync u_core_reset_sync (.clk(ahb_hclk), .d(core_rst), .q(core_in_reset));

  // FABRIC REQUEST
  // The request falls on the acknowledge, or when the core is seen in reset with no acknowledge yet.
  always_ff @(posedge ahb_hclk) begin
    if (ahb_rst)
      req <= 1'b0;
    else if (xfer_start)
      req <= 1'b1;
    else if (ack_sync || core_in_reset)
      req <= 1'b0;
  end

  assign xfer_ready = ~req & ~ack_sync;
  assign xfer_done = req & ack_sync;

  // Loaded only as the request rises, and held until the next request.
  pimc_clock_gate u_request_gate (.clk(ahb_hclk), .enable(xfer_start), .test_enable(scan_en), .gclk(request_clk));

  always_ff @(posedge request_clk) begin
    req_word_write <= xfer_write;
    req_word_addr <= xfer_addr;
    req_word_wdata <= xfer_wdata;
  end

  // FABRIC RESPONSE
  pimc_clock_gate u_result_gate (.clk(ahb_hclk), .enable(xfer_done), .test_enable(scan_en), .gclk(result_clk));

  always_ff @(posedge result_clk) begin
    xfer_err <= rsp_word_err;
    xfer_rdata <= rsp_word_rdata;
  end

  // CORE HANDSHAKE
  assign core_take = req_sync & ~core_active & ~ack;

  // A response to a request that has already fallen raises no acknowledge, because the fabric side dropped it in its own reset.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      req_valid <= 1'b0;
      core_active <= 1'b0;
      ack <= 1'b0;
    end else begin
      req_valid <= core_take;
      if (core_take)
        core_active <= 1'b1;
      else if (rsp_valid)
        core_active <= 1'b0;
      if (rsp_valid && req_sync)
        ack <= 1'b1;
      else if (!req_sync)
        ack <= 1'b0;
    end
  end

  // CORE CAPTURE
  pimc_clock_gate u_capture_gate (.clk(core_clk), .enable(core_take), .test_enable(scan_en), .gclk(capture_clk));

  always_ff @(posedge capture_clk) begin
    req_write <= req_word_write;
    core_addr <= req_word_addr;
    req_wdata <= req_word_wdata;
  end

  assign req_addr = {core_addr, 2'b00};

  // CORE RESPONSE
  pimc_clock_gate u_response_gate (.clk(core_clk), .enable(rsp_valid), .test_enable(scan_en), .gclk(response_clk));

  always_ff @(posedge response_clk) begin
    rsp_word_err <= rsp_err;
    rsp_word_rdata <= rsp_rdata;
  end

endmodule
