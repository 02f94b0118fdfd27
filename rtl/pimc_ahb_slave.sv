// AHB-Lite slave of the register block, waiting while each transfer crosses to the core clock.
module pimc_ahb_slave (
  input  logic        clk,
  input  logic        rst,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // BRIDGE
  output logic        xfer_start,
  output logic        xfer_write,
  output logic [11:2] xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ready,
  input  logic        xfer_done,
  input  logic        xfer_err,
  input  logic [31:0] xfer_rdata,
  input  logic        core_in_reset
);

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    COMPLETE,
    ERROR1,
    ERROR2
  } state_t;

  state_t state;
  logic   transfer;
  logic   aligned_word;
  logic   addr_phase;
  logic   accept;
  logic   data_first;
  logic [31:0] wdata_hold;
  logic   reset_error1;
  logic   reset_error2;
  logic   main_readyout;
  logic   main_resp;

  // ADDRESS PHASE
  assign transfer = ahb_hsel && ahb_hready && (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ);
  assign aligned_word = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00);
  assign addr_phase = (state == IDLE) || (state == ERROR2) || (state == COMPLETE && !xfer_err);

  assign accept = addr_phase && transfer && aligned_word && !core_in_reset;

  always_ff @(posedge clk) begin
    if (accept) begin
      xfer_write <= ahb_hwrite;
      xfer_addr <= ahb_haddr[11:2];
    end
  end

  // WRITE DATA
  // The request can wait in WAIT past a fabric reset, while the master drives other bus values, so the
  // write data is held from the first data cycle.
  always_ff @(posedge clk) begin
    if (rst)
      data_first <= 1'b0;
    else
      data_first <= accept;
  end

  always_ff @(posedge clk) begin
    if (data_first)
      wdata_hold <= ahb_hwdata;
  end

  assign xfer_wdata = data_first ? ahb_hwdata : wdata_hold;

  // TRANSFER STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        WAIT: begin
          if (xfer_done)
            state <= COMPLETE;
          else if (core_in_reset)
            state <= ERROR1;
        end
        ERROR1: begin
          state <= ERROR2;
        end
        default: begin
          if (state == COMPLETE && xfer_err)
            state <= ERROR2;
          else if (!transfer)
            state <= IDLE;
          else if (!aligned_word || core_in_reset)
            state <= ERROR1;
          else
            state <= WAIT;
        end
      endcase
    end
  end

  assign xfer_start = (state == WAIT) & xfer_ready & ~core_in_reset;

  // RESET RESPONDER
  // These two flops have no reset, so they can refuse a transfer while the synchronized reset still holds the state machine.
  always_ff @(posedge clk) begin
    reset_error1 <= rst & transfer;
    reset_error2 <= reset_error1;
  end

  // RESPONSE
  assign main_readyout = addr_phase;
  assign main_resp = (state == ERROR1) || (state == ERROR2) || (state == COMPLETE && xfer_err);

  assign ahb_hreadyout = main_readyout & ~reset_error1;
  assign ahb_hresp = main_resp | reset_error1 | reset_error2;
  assign ahb_hrdata = xfer_rdata;

endmodule
