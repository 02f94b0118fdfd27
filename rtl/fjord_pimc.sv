// Passive-intermodulation canceller for one receive branch.
module fjord_pimc
  import pimc_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,

  // REFERENCES
  input  logic        ref_a_valid,
  input  logic [31:0] ref_a_data,
  input  logic        ref_b_valid,
  input  logic [31:0] ref_b_data,

  // UPLINK
  input  logic        ul_valid,
  input  logic [31:0] ul_data,
  output logic        cln_valid,
  output logic [31:0] cln_data,

  // EVENTS
  input  logic        evt_valid,
  input  logic [39:0] evt_data,
  output logic        evt_done,
  output logic        evt_hit,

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

  // SCAN
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [12:0] scan_out
);

  // RESETS
  logic                  core_rst;
  logic                  ahb_rst;

  // SAMPLE PATH
  logic                  set_valid;
  logic [32*NTERM-1:0]   set_terms;
  logic [7:0]            set_seq;
  logic                  ref_drop;
  logic                  ref_lone;
  logic                  pass_start;
  logic                  pass_valid;
  logic [31:0]           pass_d;
  logic                  snoop_valid;
  logic [2:0]            snoop_index;
  logic [31:0]           snoop_term0;
  logic [31:0]           snoop_term1;
  logic                  cnt_zero;
  logic                  cnt_ul_drop;
  logic                  cnt_fifo_drop;
  logic [1:0]            cnt_stale;
  logic [31:0]           lane0_coef;
  logic [31:0]           lane1_coef;
  logic [39:0]           lane0_acc_sum_i;
  logic [39:0]           lane0_acc_carry_i;
  logic [39:0]           lane0_acc_sum_q;
  logic [39:0]           lane0_acc_carry_q;
  logic [39:0]           lane1_acc_sum_i;
  logic [39:0]           lane1_acc_carry_i;
  logic [39:0]           lane1_acc_sum_q;
  logic [39:0]           lane1_acc_carry_q;

  // COEFFICIENT BUS
  logic                  cset_pending;
  logic                  cset_recall;
  logic                  cset_take;
  logic                  cset_valid;
  logic [2:0]            cset_index;
  logic [63:0]           cset_data;
  logic [3:0]            coef_rd_index;
  logic [31:0]           coef_rd_data;
  logic                  coef_rd_wait;

  // CACHE AND RLS ENGINE
  logic                  rs_commit;
  logic                  rs_pending;
  logic                  rs_p_valid;
  logic [7:0]            rs_p_addr;
  logic [63:0]           rs_p_data;
  logic                  rs_w_valid;
  logic [3:0]            rs_w_index;
  logic [63:0]           rs_w_data;
  logic                  rs_done;
  logic                  save_req;
  logic                  save_w_valid;
  logic [3:0]            save_w_index;
  logic [63:0]           save_w_data;
  logic                  save_p_valid;
  logic [63:0]           save_p_data;
  logic                  p_init_busy;
  logic                  rls_busy;
  logic                  cnt_update;

  // MEMORIES
  logic                  pmat_req;
  logic                  pmat_we;
  logic [7:0]            pmat_addr;
  logic [63:0]           pmat_wdata;
  logic [63:0]           pmat_rdata;
  logic                  pmat_rvalid;
  logic [3:0]            snap_req;
  logic [3:0]            snap_we;
  logic [31:0]           snap_addr;
  logic [511:0]          snap_wdata;
  logic [511:0]          snap_rdata;
  logic [3:0]            snap_rvalid;
  logic                  csnap_req;
  logic                  csnap_we;
  logic [6:0]            csnap_addr;
  logic [63:0]           csnap_wdata;
  logic [63:0]           csnap_rdata;
  logic                  csnap_rvalid;

  // REGISTERS
  logic                  cancel_en;
  logic                  rls_en;
  logic [3:0]            lambda_k;
  logic [3:0]            ramp_shift;
  logic [4:0]            pair_delay;
  logic                  cmd_valid;
  logic [1:0]            cmd_op;
  logic [2:0]            cmd_entry;
  logic [31:0]           save_sig;
  logic [7:0]            save_bin;
  logic [255:0]          tag_sig;
  logic [63:0]           tag_bin;
  logic [7:0]            tag_valid;
  logic                  reseed_busy;
  logic                  save_busy;
  logic                  cnt_reseed;

  // FABRIC SIDE
  logic                  xfer_start;
  logic                  xfer_write;
  logic [11:2]           xfer_addr;
  logic [31:0]           xfer_wdata;
  logic                  xfer_ready;
  logic                  xfer_done;
  logic                  xfer_err;
  logic [31:0]           xfer_rdata;
  logic                  core_in_reset;
  logic                  req_valid;
  logic                  req_write;
  logic [11:0]           req_addr;
  logic [31:0]           req_wdata;
  logic                  rsp_valid;
  logic [31:0]           rsp_rdata;
  logic                  rsp_err;

  // Chains are stitched in the layout database, so the RTL leaves scan_in open and ties scan_out low.
  assign scan_out = '0;

  // RESET SYNCHRONIZERS
  pimc_reset_sync u_core_rst_sync (.clk(core_clk), .rst_n(core_rst_n), .rst(core_rst));

  pimc_reset_sync u_ahb_rst_sync (.clk(ahb_hclk), .rst_n(ahb_hresetn), .rst(ahb_rst));

  // SAMPLE PATH
  pimc_basis u_basis (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .ref_a_valid(ref_a_valid),
    .ref_a_data (ref_a_data),
    .ref_b_valid(ref_b_valid),
    .ref_b_data (ref_b_data),
    .set_valid  (set_valid),
    .set_terms  (set_terms),
    .set_seq    (set_seq),
    .ref_drop   (ref_drop),
    .ref_lone   (ref_lone)
  );

  pimc_regressor u_regressor (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .ul_valid     (ul_valid),
    .ul_data      (ul_data),
    .pair_delay   (pair_delay),
    .set_valid    (set_valid),
    .set_terms    (set_terms),
    .set_seq      (set_seq),
    .pass_start   (pass_start),
    .pass_valid   (pass_valid),
    .pass_d       (pass_d),
    .snoop_valid  (snoop_valid),
    .snoop_index  (snoop_index),
    .snoop_term0  (snoop_term0),
    .snoop_term1  (snoop_term1),
    .cnt_zero     (cnt_zero),
    .cnt_ul_drop  (cnt_ul_drop),
    .cnt_fifo_drop(cnt_fifo_drop),
    .cnt_stale    (cnt_stale)
  );

  pimc_mac_lane u_lane0 (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .term_valid (snoop_valid),
    .term_index (snoop_index),
    .term_data  (snoop_term0),
    .coef_data  (lane0_coef),
    .acc_sum_i  (lane0_acc_sum_i),
    .acc_carry_i(lane0_acc_carry_i),
    .acc_sum_q  (lane0_acc_sum_q),
    .acc_carry_q(lane0_acc_carry_q)
  );

  pimc_mac_lane u_lane1 (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .term_valid (snoop_valid),
    .term_index (snoop_index),
    .term_data  (snoop_term1),
    .coef_data  (lane1_coef),
    .acc_sum_i  (lane1_acc_sum_i),
    .acc_carry_i(lane1_acc_carry_i),
    .acc_sum_q  (lane1_acc_sum_q),
    .acc_carry_q(lane1_acc_carry_q)
  );

  pimc_coef_bank u_bank (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .pass_start   (pass_start),
    .ramp_shift   (ramp_shift),
    .cset_pending (cset_pending),
    .cset_recall  (cset_recall),
    .cset_take    (cset_take),
    .cset_valid   (cset_valid),
    .cset_index   (cset_index),
    .cset_data    (cset_data),
    .coef_rd_index(coef_rd_index),
    .coef_rd_data (coef_rd_data),
    .coef_rd_wait (coef_rd_wait),
    .lane0_coef   (lane0_coef),
    .lane1_coef   (lane1_coef)
  );

  pimc_output u_output (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .pass_start       (pass_start),
    .pass_valid       (pass_valid),
    .pass_d           (pass_d),
    .cancel_en        (cancel_en),
    .lane0_acc_sum_i  (lane0_acc_sum_i),
    .lane0_acc_carry_i(lane0_acc_carry_i),
    .lane0_acc_sum_q  (lane0_acc_sum_q),
    .lane0_acc_carry_q(lane0_acc_carry_q),
    .lane1_acc_sum_i  (lane1_acc_sum_i),
    .lane1_acc_carry_i(lane1_acc_carry_i),
    .lane1_acc_sum_q  (lane1_acc_sum_q),
    .lane1_acc_carry_q(lane1_acc_carry_q),
    .cln_valid        (cln_valid),
    .cln_data         (cln_data)
  );

  // RLS ENGINE
  pimc_rls u_rls (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .pass_start  (pass_start),
    .pass_valid  (pass_valid),
    .pass_d      (pass_d),
    .snoop_valid (snoop_valid),
    .snoop_index (snoop_index),
    .snoop_term0 (snoop_term0),
    .snoop_term1 (snoop_term1),
    .cset_pending(cset_pending),
    .cset_recall (cset_recall),
    .cset_take   (cset_take),
    .cset_valid  (cset_valid),
    .cset_index  (cset_index),
    .cset_data   (cset_data),
    .rs_commit   (rs_commit),
    .rs_pending  (rs_pending),
    .rs_p_valid  (rs_p_valid),
    .rs_p_addr   (rs_p_addr),
    .rs_p_data   (rs_p_data),
    .rs_w_valid  (rs_w_valid),
    .rs_w_index  (rs_w_index),
    .rs_w_data   (rs_w_data),
    .rs_done     (rs_done),
    .save_req    (save_req),
    .save_w_valid(save_w_valid),
    .save_w_index(save_w_index),
    .save_w_data (save_w_data),
    .save_p_valid(save_p_valid),
    .save_p_data (save_p_data),
    .pmat_req    (pmat_req),
    .pmat_we     (pmat_we),
    .pmat_addr   (pmat_addr),
    .pmat_wdata  (pmat_wdata),
    .pmat_rdata  (pmat_rdata),
    .pmat_rvalid (pmat_rvalid),
    .rls_en      (rls_en),
    .lambda_k    (lambda_k),
    .cnt_update  (cnt_update),
    .rls_busy    (rls_busy),
    .p_init_busy (p_init_busy)
  );

  pimc_sram_256x64 u_pmat (
    .clk    (core_clk),
    .rst    (core_rst),
    .scan_en(scan_en),
    .req    (pmat_req),
    .we     (pmat_we),
    .addr   (pmat_addr),
    .wdata  (pmat_wdata),
    .rdata  (pmat_rdata),
    .rvalid (pmat_rvalid)
  );

  // COEFFICIENT CACHE
  pimc_cache u_cache (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .evt_valid   (evt_valid),
    .evt_data    (evt_data),
    .evt_done    (evt_done),
    .evt_hit     (evt_hit),
    .cmd_valid   (cmd_valid),
    .cmd_op      (cmd_op),
    .cmd_entry   (cmd_entry),
    .save_sig    (save_sig),
    .save_bin    (save_bin),
    .tag_sig     (tag_sig),
    .tag_bin     (tag_bin),
    .tag_valid   (tag_valid),
    .reseed_busy (reseed_busy),
    .save_busy   (save_busy),
    .cnt_reseed  (cnt_reseed),
    .rs_commit   (rs_commit),
    .rs_pending  (rs_pending),
    .rs_p_valid  (rs_p_valid),
    .rs_p_addr   (rs_p_addr),
    .rs_p_data   (rs_p_data),
    .rs_w_valid  (rs_w_valid),
    .rs_w_index  (rs_w_index),
    .rs_w_data   (rs_w_data),
    .rs_done     (rs_done),
    .save_req    (save_req),
    .save_w_valid(save_w_valid),
    .save_w_index(save_w_index),
    .save_w_data (save_w_data),
    .save_p_valid(save_p_valid),
    .save_p_data (save_p_data),
    .p_init_busy (p_init_busy),
    .snap_req    (snap_req),
    .snap_we     (snap_we),
    .snap_addr   (snap_addr),
    .snap_wdata  (snap_wdata),
    .snap_rdata  (snap_rdata),
    .snap_rvalid (snap_rvalid),
    .csnap_req   (csnap_req),
    .csnap_we    (csnap_we),
    .csnap_addr  (csnap_addr),
    .csnap_wdata (csnap_wdata),
    .csnap_rdata (csnap_rdata),
    .csnap_rvalid(csnap_rvalid)
  );

  pimc_sram_256x128 u_snap0 (
    .clk    (core_clk),
    .rst    (core_rst),
    .scan_en(scan_en),
    .req    (snap_req[0]),
    .we     (snap_we[0]),
    .addr   (snap_addr[7:0]),
    .wdata  (snap_wdata[127:0]),
    .rdata  (snap_rdata[127:0]),
    .rvalid (snap_rvalid[0])
  );

  pimc_sram_256x128 u_snap1 (
    .clk    (core_clk),
    .rst    (core_rst),
    .scan_en(scan_en),
    .req    (snap_req[1]),
    .we     (snap_we[1]),
    .addr   (snap_addr[15:8]),
    .wdata  (snap_wdata[255:128]),
    .rdata  (snap_rdata[255:128]),
    .rvalid (snap_rvalid[1])
  );

  pimc_sram_256x128 u_snap2 (
    .clk    (core_clk),
    .rst    (core_rst),
    .scan_en(scan_en),
    .req    (snap_req[2]),
    .we     (snap_we[2]),
    .addr   (snap_addr[23:16]),
    .wdata  (snap_wdata[383:256]),
    .rdata  (snap_rdata[383:256]),
    .rvalid (snap_rvalid[2])
  );

  pimc_sram_256x128 u_snap3 (
    .clk    (core_clk),
    .rst    (core_rst),
    .scan_en(scan_en),
    .req    (snap_req[3]),
    .we     (snap_we[3]),
    .addr   (snap_addr[31:24]),
    .wdata  (snap_wdata[511:384]),
    .rdata  (snap_rdata[511:384]),
    .rvalid (snap_rvalid[3])
  );

  pimc_sram_128x64 u_csnap (
    .clk    (core_clk),
    .rst    (core_rst),
    .scan_en(scan_en),
    .req    (csnap_req),
    .we     (csnap_we),
    .addr   (csnap_addr),
    .wdata  (csnap_wdata),
    .rdata  (csnap_rdata),
    .rvalid (csnap_rvalid)
  );

  // REGISTER ACCESS
  pimc_ahb_slave u_ahb (
    .clk          (ahb_hclk),
    .rst          (ahb_rst),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .xfer_start   (xfer_start),
    .xfer_write   (xfer_write),
    .xfer_addr    (xfer_addr),
    .xfer_wdata   (xfer_wdata),
    .xfer_ready   (xfer_ready),
    .xfer_done    (xfer_done),
    .xfer_err     (xfer_err),
    .xfer_rdata   (xfer_rdata),
    .core_in_reset(core_in_reset)
  );

  pimc_cdc_bridge u_bridge (
    .scan_en      (scan_en),
    .ahb_hclk     (ahb_hclk),
    .ahb_rst      (ahb_rst),
    .xfer_start   (xfer_start),
    .xfer_write   (xfer_write),
    .xfer_addr    (xfer_addr),
    .xfer_wdata   (xfer_wdata),
    .xfer_ready   (xfer_ready),
    .xfer_done    (xfer_done),
    .xfer_err     (xfer_err),
    .xfer_rdata   (xfer_rdata),
    .core_in_reset(core_in_reset),
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .req_valid    (req_valid),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .rsp_valid    (rsp_valid),
    .rsp_rdata    (rsp_rdata),
    .rsp_err      (rsp_err)
  );

  pimc_regs u_regs (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .rsp_valid    (rsp_valid),
    .rsp_rdata    (rsp_rdata),
    .rsp_err      (rsp_err),
    .cancel_en    (cancel_en),
    .rls_en       (rls_en),
    .lambda_k     (lambda_k),
    .ramp_shift   (ramp_shift),
    .pair_delay   (pair_delay),
    .cmd_valid    (cmd_valid),
    .cmd_op       (cmd_op),
    .cmd_entry    (cmd_entry),
    .save_sig     (save_sig),
    .save_bin     (save_bin),
    .tag_sig      (tag_sig),
    .tag_bin      (tag_bin),
    .tag_valid    (tag_valid),
    .reseed_busy  (reseed_busy),
    .save_busy    (save_busy),
    .cnt_reseed   (cnt_reseed),
    .p_init_busy  (p_init_busy),
    .rls_busy     (rls_busy),
    .cnt_update   (cnt_update),
    .cnt_zero     (cnt_zero),
    .cnt_ul_drop  (cnt_ul_drop),
    .cnt_fifo_drop(cnt_fifo_drop),
    .cnt_stale    (cnt_stale),
    .ref_drop     (ref_drop),
    .ref_lone     (ref_lone),
    .coef_rd_index(coef_rd_index),
    .coef_rd_data (coef_rd_data),
    .coef_rd_wait (coef_rd_wait)
  );

endmodule
