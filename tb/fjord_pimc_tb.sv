// Self-checking top-level testbench of fjord_pimc against the reference model's case files.
`timescale 1ns / 1ps

module fjord_pimc_tb;

  localparam int STIM_DEPTH = 65536;
  localparam int AHB_DEPTH = 4096;
  localparam int CLN_DEPTH = 32768;
  localparam int EVT_DEPTH = 1024;
  localparam int RESET_SETTLE = 4;
  localparam int AHB_WAIT_LIMIT = 15;  // 16 cycles with the last one
  localparam int AHB_WAIT_RELAXED = 64;
  localparam logic [31:0] END_WORD = 32'hFFFF_FFFF;

  // STIMULUS KINDS
  localparam logic [7:0] KIND_REF = 8'h01;
  localparam logic [7:0] KIND_UL = 8'h02;
  localparam logic [7:0] KIND_EVT = 8'h03;
  localparam logic [7:0] KIND_CORE_RST = 8'h04;
  localparam logic [7:0] KIND_FAB_RST = 8'h05;
  localparam logic [7:0] KIND_MARK = 8'h06;
  localparam logic [7:0] KIND_HOLD = 8'h07;
  localparam logic [7:0] KIND_END = 8'hFF;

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
  logic [12:0] scan_in;
  logic [12:0] scan_out;

  logic hready_force_low;
  logic hready_force_high;

  assign ahb_hready = hready_force_low ? 1'b0 : hready_force_high ? 1'b1 : ahb_hreadyout;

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

  // CASE FILES
  logic [127:0] stim_mem [STIM_DEPTH];
  logic [319:0] ahb_mem [AHB_DEPTH];  // [319:256] only where a transfer drives the bus during a fabric reset
  logic [127:0] cln_mem [CLN_DEPTH];
  logic [95:0] evt_mem [EVT_DEPTH];

  string test_name;
  string case_dir;
  string case_name;
  int seed;
  int probe;
  real period_ns;
  real half_ns;

  int errors;
  int max_reports;
  bit loaded;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= max_reports) begin
      $display("MISMATCH %s", message);
    end
  endtask

  function automatic int count_until_end(input int depth, input int which);
    int n;
    n = 0;
    while (n < depth) begin
      if (which == 0 && stim_mem[n][95:88] == KIND_END) return n;
      if (which == 1 && ahb_mem[n][255:224] == END_WORD) return n;
      if (which == 2 && cln_mem[n][63:32] == END_WORD) return n;
      if (which == 3 && evt_mem[n][63:32] == END_WORD) return n;
      n = n + 1;
    end
    return -1;
  endfunction

  int stim_count;
  int ahb_count;
  int cln_count;
  int evt_count;
  int end_tick;

  initial begin
    errors = 0;
    loaded = 1'b0;
    for (int i = 0; i < STIM_DEPTH; i++) stim_mem[i] = '0;
    for (int i = 0; i < AHB_DEPTH; i++) ahb_mem[i] = '0;
    for (int i = 0; i < CLN_DEPTH; i++) cln_mem[i] = '0;
    for (int i = 0; i < EVT_DEPTH; i++) evt_mem[i] = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("casedir=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("reports=%d", max_reports)) max_reports = 20;
    // A seed selects the case NAME_sN where the generator made one.
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    case_name = $sformatf("%s_s%0d", test_name, seed);
    probe = $fopen({case_dir, "/", case_name, ".stim.hex"}, "r");
    if (probe == 0) begin
      case_name = test_name;
    end else begin
      $fclose(probe);
    end
    half_ns = period_ns / 2.0;

    $readmemh({case_dir, "/", case_name, ".stim.hex"}, stim_mem);
    $readmemh({case_dir, "/", case_name, ".ahb.hex"}, ahb_mem);
    $readmemh({case_dir, "/", case_name, ".cln.hex"}, cln_mem);
    $readmemh({case_dir, "/", case_name, ".evt.hex"}, evt_mem);
    stim_count = count_until_end(STIM_DEPTH, 0);
    ahb_count = count_until_end(AHB_DEPTH, 1);
    cln_count = count_until_end(CLN_DEPTH, 2);
    evt_count = count_until_end(EVT_DEPTH, 3);
    if (stim_count < 0 || ahb_count < 0 || cln_count < 0 || evt_count < 0) begin
      $display("BENCH FAIL case %s: a case file is missing or has no end record", case_name);
      $error("case files of %s not read", case_name);
      $finish;
    end
    end_tick = int'(stim_mem[stim_count][127:96]);
    $display("case %s: %0d stimulus records, %0d transfers, %0d cleaned samples, %0d events, %0d ticks",
             case_name, stim_count, ahb_count, cln_count, evt_count, end_tick);
    loaded = 1'b1;
  end

  // CLOCKS
  // Every process but the loader starts 1 ps late, since a random start state may show loaded high at time 0.
  // Core edges fall on whole periods, and fabric edges are offset so that no two processes share a time step.
  initial begin
    core_clk = 1'b0;
    #0.001;
    wait (loaded);
    #(period_ns - $realtime);
    forever begin
      core_clk = 1'b1;
      #(half_ns);
      core_clk = 1'b0;
      #(half_ns);
    end
  end

  initial begin
    ahb_hclk = 1'b0;
    #1.35;
    forever begin
      ahb_hclk = 1'b1;
      #1.25;
      ahb_hclk = 1'b0;
      #1.25;
    end
  end

  // CORE SIDE
  int drive_tick;
  int stim_ptr;
  int cln_ptr;
  int evt_ptr;
  int settle_tick;
  logic [31:0] held_cln;
  bit fab_request;
  logic fab_request_level;
  int measure_first;
  int measure_last;
  int measure_count;
  bit measuring;
  bit zero_probe_seen [2];
  logic [31:0] zero_probe_data [2];
  int worst_latency;
  int worst_reseed;
  real idle_from_ns;
  real idle_to_ns;
  bit core_done;
  int hold_left;
  logic [127:0] hold_record;

  task automatic apply_stim(input int tick);
    ref_a_valid = 1'b0;
    ref_b_valid = 1'b0;
    ul_valid = 1'b0;
    evt_valid = 1'b0;
    if (hold_left > 0) begin
      ref_a_valid = hold_record[65];
      ref_b_valid = hold_record[64];
      ul_valid = hold_record[66];
      hold_left = hold_left - 1;
    end
    while (stim_ptr < stim_count && int'(stim_mem[stim_ptr][127:96]) == tick) begin
      logic [127:0] rec;
      rec = stim_mem[stim_ptr];
      case (rec[95:88])
        KIND_REF: begin
          ref_a_valid = rec[65];
          ref_b_valid = rec[64];
          ref_a_data = rec[63:32];
          ref_b_data = rec[31:0];
        end
        KIND_HOLD: begin
          hold_record = rec;
          hold_left = int'(rec[87:68]) - 1;
          ref_a_valid = rec[65];
          ref_b_valid = rec[64];
          ul_valid = rec[66];
          ref_a_data = rec[63:32];
          ref_b_data = rec[31:0];
          ul_data = rec[63:32];
        end
        KIND_UL: begin
          ul_valid = 1'b1;
          ul_data = rec[31:0];
        end
        KIND_EVT: begin
          evt_valid = 1'b1;
          evt_data = rec[39:0];
        end
        KIND_CORE_RST: begin
          if (core_rst_n && !rec[0]) begin
            settle_tick = tick + RESET_SETTLE;
          end
          core_rst_n = rec[0];
        end
        KIND_FAB_RST: begin
          fab_request = 1'b1;
          fab_request_level = rec[0];
        end
        KIND_MARK: begin
          case (rec[7:0])
            8'd1: idle_from_ns = $realtime;
            8'd2: idle_to_ns = $realtime;
            8'd3: measuring = 1'b1;
            8'd4: measuring = 1'b0;
            default: ;
          endcase
        end
        default: ;
      endcase
      stim_ptr = stim_ptr + 1;
    end
  endtask

  task automatic check_core(input int tick);
    bit want_cln;
    bit want_done;
    logic [31:0] want_data;
    logic want_hit;

    if (tick < settle_tick) begin
      return;
    end
    if (tick == settle_tick) begin
      held_cln = '0;
    end

    // cleaned samples
    want_cln = cln_ptr < cln_count && int'(cln_mem[cln_ptr][63:32]) == tick;
    want_data = want_cln ? cln_mem[cln_ptr][31:0] : held_cln;
    if (cln_valid !== want_cln) begin
      fail($sformatf("tick %0d cln_valid expected %0d got %0d", tick, want_cln, cln_valid));
    end else if (cln_data !== want_data) begin
      fail($sformatf("tick %0d cln_data expected %08h got %08h (%s)", tick, want_data, cln_data,
                     want_cln ? "sample" : "held"));
    end
    if (want_cln) begin
      if (cln_valid === 1'b1 && tick - int'(cln_mem[cln_ptr][95:64]) > worst_latency) begin
        worst_latency = tick - int'(cln_mem[cln_ptr][95:64]);
      end
      cln_ptr = cln_ptr + 1;
    end
    if (cln_valid === 1'b1) begin
      held_cln = cln_data;
    end

    // throughput, from passes with a real estimate only
    if (want_cln && cln_valid === 1'b1 && cln_mem[cln_ptr - 1][96] && measuring) begin
      if (measure_count == 0) measure_first = tick;
      measure_last = tick;
      measure_count = measure_count + 1;
    end

    // event results
    want_done = evt_ptr < evt_count && int'(evt_mem[evt_ptr][63:32]) == tick;
    want_hit = want_done ? evt_mem[evt_ptr][0] : 1'b0;
    if (evt_done !== want_done || evt_hit !== want_hit) begin
      fail($sformatf("tick %0d evt_done/evt_hit expected %0d/%0d got %0d/%0d", tick, want_done, want_hit,
                     evt_done, evt_hit));
    end
    if (want_done) begin
      if (want_hit && evt_done === 1'b1 && tick - int'(evt_mem[evt_ptr][95:64]) > worst_reseed) begin
        worst_reseed = tick - int'(evt_mem[evt_ptr][95:64]);
      end
      evt_ptr = evt_ptr + 1;
    end
  endtask

  initial begin
    core_rst_n = 1'b0;
    ref_a_valid = 1'b0;
    ref_a_data = '0;
    ref_b_valid = 1'b0;
    ref_b_data = '0;
    ul_valid = 1'b0;
    ul_data = '0;
    evt_valid = 1'b0;
    evt_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    drive_tick = 0;
    stim_ptr = 0;
    cln_ptr = 0;
    evt_ptr = 0;
    settle_tick = 1 + RESET_SETTLE;
    held_cln = '0;
    fab_request = 1'b0;
    fab_request_level = 1'b0;
    measure_first = 0;
    measure_last = 0;
    measure_count = 0;
    measuring = 1'b0;
    zero_probe_seen = '{1'b0, 1'b0};
    zero_probe_data = '{32'd0, 32'd0};
    worst_latency = 0;
    worst_reseed = 0;
    idle_from_ns = 0.0;
    idle_to_ns = 0.0;
    core_done = 1'b0;
    hold_left = 0;
    hold_record = '0;
    #0.001;
    wait (loaded);

    // Inputs of tick k are driven half a period before edge k and outputs are sampled a quarter before it.
    #(half_ns - $realtime);
    while (drive_tick < end_tick) begin
      drive_tick = drive_tick + 1;
      apply_stim(drive_tick);
      #(half_ns / 2.0);
      check_core(drive_tick);
      #(half_ns * 1.5);
    end
    core_done = 1'b1;
  end

  // FABRIC SIDE
  int hclk_negedges;
  int next_xfer;
  int addr_xfer;
  int data_xfer;
  int data_waits;
  bit error_first;
  int foreign_wait;
  int fab_low_until;
  int fab_reset_due;
  int fab_reset_wait;
  int fab_reset_len;
  bit reset_bus;
  logic [11:0] reset_haddr;
  logic reset_hwrite;
  logic [31:0] reset_hwdata;
  int fab_low_posedges;
  int release_negedge;
  bit last_record_okay;
  int xfers_done;
  bit fab_in_reset;

  logic s_ready;
  logic s_bus_ready;
  logic s_resp;
  logic [31:0] s_rdata;

  function automatic real drive_time(input int tick);
    return (tick - 1) * period_ns + half_ns;
  endfunction

  task automatic end_data_phase(input int index, input logic resp, input logic [31:0] rdata);
    logic [255:0] d;
    logic [31:0] control;
    logic [1:0] want;
    logic [31:0] want_data;
    logic [31:0] mask;
    logic [31:0] alt;
    int limit;

    d = ahb_mem[index][255:0];
    control = d[223:192];
    want = control[13:12];
    mask = d[95:64];
    alt = d[63:32];
    want_data = d[127:96];
    limit = control[19] ? AHB_WAIT_RELAXED : AHB_WAIT_LIMIT;
    xfers_done = xfers_done + 1;
    if (want == 2'd3) return;

    if (control[0] == 1'b0 || control[2] == 1'b0) begin
      if (data_waits != 0 || resp !== 1'b0) begin
        fail($sformatf("transfer %0d (idle/busy/unselected) expected zero-wait OKAY, got %0d waits resp %0d", index,
                       data_waits, resp));
      end
      return;
    end
    if (data_waits > limit) begin
      fail($sformatf("transfer %0d addr %03h took %0d wait cycles", index, d[171:160], data_waits));
    end
    if (resp === 1'b1 && !error_first) begin
      fail($sformatf("transfer %0d addr %03h ERROR without its first cycle", index, d[171:160]));
    end
    if (resp === 1'b0 && error_first) begin
      fail($sformatf("transfer %0d addr %03h ended OKAY after an ERROR cycle", index, d[171:160]));
    end
    if (control[14]) begin
      last_record_okay = resp === 1'b0;
    end
    if (want == 2'd0 && resp !== 1'b0 || want == 2'd1 && resp !== 1'b1) begin
      fail($sformatf("transfer %0d %s addr %03h at tick %0d expected %s got %s", index, control[3] ? "write" : "read",
                     d[171:160], d[255:224], want == 2'd0 ? "OKAY" : "ERROR", resp ? "ERROR" : "OKAY"));
      return;
    end
    if (d[1:0] != 2'd0 && resp === 1'b0 && !control[3]) begin
      zero_probe_seen[d[1]] = 1'b1;
      zero_probe_data[d[1]] = rdata;
    end
    if (resp === 1'b0 && !control[3] && mask != 0) begin
      logic [31:0] expect_data;
      expect_data = want_data;
      if (control[15] && !last_record_okay) expect_data = alt;
      if ((rdata & mask) !== (expect_data & mask) && !(control[16] && rdata === alt)) begin
        fail($sformatf("transfer %0d read addr %03h at tick %0d expected %08h%s got %08h (mask %08h)", index,
                       d[171:160], d[255:224], expect_data, control[16] ? $sformatf(" or %08h", alt) : "", rdata,
                       mask));
      end
    end
  endtask

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_haddr = '0;
  endtask

  task automatic drive_address(input int index);
    logic [319:0] d;
    d = ahb_mem[index];
    ahb_hsel = d[192];
    ahb_htrans = d[194:193];
    ahb_hwrite = d[195];
    ahb_hsize = d[198:196];
    ahb_haddr = d[171:160];
    foreign_wait = int'(d[203:200]);
    if (d[195]) begin
      ahb_hwdata = d[159:128];
    end
    if (d[209]) begin
      if (d[302]) begin
        fab_reset_wait = int'(d[219:212]);
      end else begin
        fab_reset_due = hclk_negedges + int'(d[219:212]);
      end
      fab_reset_len = int'(d[223:220]);
      reset_bus = d[301];
      reset_haddr = d[299:288];
      reset_hwrite = d[300];
      reset_hwdata = d[287:256];
    end
  endtask

  // A master in reset drives IDLE, but its address, direction and write data are free, and the interconnect
  // holds HREADY high because no data phase is in progress.
  task automatic drive_reset_bus();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    ahb_hwrite = reset_hwrite;
    ahb_hsize = 3'd2;
    ahb_haddr = reset_haddr;
    ahb_hwdata = reset_hwdata;
  endtask

  function automatic bit may_start(input int index);
    logic [255:0] d;
    d = ahb_mem[index][255:0];
    if (fab_in_reset || fab_reset_due >= 0 || fab_reset_wait >= 0) return 1'b0;
    if (d[199]) return addr_xfer < 0 && data_xfer >= 0;
    if (addr_xfer >= 0 || data_xfer >= 0) return 1'b0;
    if (d[210]) return release_negedge >= 0 && hclk_negedges >= release_negedge + int'(d[191:176]);
    return $realtime >= drive_time(int'(d[255:224]));
  endfunction

  // sample just before each fabric edge
  initial begin
    s_ready = 1'b1;
    s_bus_ready = 1'b1;
    s_resp = 1'b0;
    s_rdata = '0;
    #1.05;
    forever begin
      s_ready = ahb_hreadyout;
      s_bus_ready = ahb_hready;
      s_resp = ahb_hresp;
      s_rdata = ahb_hrdata;
      #2.5;
    end
  end

  initial begin
    ahb_hresetn = 1'b0;
    drive_idle();
    ahb_hwdata = '0;
    hready_force_low = 1'b0;
    hready_force_high = 1'b0;
    hclk_negedges = 0;
    next_xfer = 0;
    addr_xfer = -1;
    data_xfer = -1;
    data_waits = 0;
    error_first = 1'b0;
    foreign_wait = 0;
    fab_low_until = -1;
    fab_reset_due = -1;
    fab_reset_wait = -1;
    fab_reset_len = 0;
    reset_bus = 1'b0;
    reset_haddr = '0;
    reset_hwrite = 1'b0;
    reset_hwdata = '0;
    fab_low_posedges = 0;
    release_negedge = -1;
    last_record_okay = 1'b0;
    xfers_done = 0;
    fab_in_reset = 1'b1;
    #0.001;
    wait (loaded);

    forever begin
      @(negedge ahb_hclk);
      hclk_negedges = hclk_negedges + 1;

      // outcome of the last edge
      if (fab_in_reset) begin
        fab_low_posedges = fab_low_posedges + 1;
        if (fab_low_posedges >= 4 && hclk_negedges > 4 && s_ready !== 1'b1) begin
          fail($sformatf("hreadyout low during fabric reset at %0t", $realtime));
        end
      end else if (s_bus_ready === 1'b1) begin
        if (data_xfer >= 0) begin
          end_data_phase(data_xfer, s_resp, s_rdata);
          data_xfer = -1;
        end else if (s_ready !== 1'b1 || s_resp !== 1'b0) begin
          if (hclk_negedges > 8) fail($sformatf("idle bus answered ready %0d resp %0d at %0t", s_ready, s_resp,
                                                $realtime));
        end
        if (addr_xfer >= 0) begin
          data_xfer = addr_xfer;
          addr_xfer = -1;
          data_waits = 0;
          error_first = 1'b0;
          if (fab_reset_wait >= 0) begin
            fab_reset_due = hclk_negedges + fab_reset_wait;
            fab_reset_wait = -1;
          end
        end
      end else begin
        if (data_xfer >= 0) begin
          data_waits = data_waits + 1;
          if (error_first) fail($sformatf("transfer %0d ERROR response longer than two cycles", data_xfer));
          else if (s_resp === 1'b1) error_first = 1'b1;
          if (data_waits > AHB_WAIT_RELAXED) begin
            fail($sformatf("transfer %0d hangs", data_xfer));
            data_xfer = -1;
            xfers_done = xfers_done + 1;
          end
        end
        if (foreign_wait > 0) foreign_wait = foreign_wait - 1;
      end

      // fabric reset pin
      if (fab_request) begin
        fab_request = 1'b0;
        ahb_hresetn = fab_request_level;
        fab_in_reset = !fab_request_level;
        fab_low_posedges = 0;
        if (fab_request_level) release_negedge = hclk_negedges;
      end
      if (fab_reset_due >= 0 && hclk_negedges >= fab_reset_due) begin
        ahb_hresetn = 1'b0;
        fab_in_reset = 1'b1;
        fab_low_posedges = 0;
        fab_low_until = hclk_negedges + fab_reset_len;
        fab_reset_due = -1;
        if (addr_xfer >= 0) xfers_done = xfers_done + 1;
        if (data_xfer >= 0) xfers_done = xfers_done + 1;
        addr_xfer = -1;
        data_xfer = -1;
        foreign_wait = 0;
      end else if (fab_low_until >= 0 && hclk_negedges >= fab_low_until) begin
        ahb_hresetn = 1'b1;
        fab_in_reset = 1'b0;
        fab_low_until = -1;
        release_negedge = hclk_negedges;
        reset_bus = 1'b0;
      end

      // next address phase
      if (fab_in_reset) begin
        if (addr_xfer < 0) drive_idle();
      end
      if (addr_xfer < 0 && next_xfer < ahb_count && may_start(next_xfer)) begin
        drive_address(next_xfer);
        addr_xfer = next_xfer;
        next_xfer = next_xfer + 1;
        if (fab_reset_due == hclk_negedges) begin
          ahb_hresetn = 1'b0;
          fab_in_reset = 1'b1;
          fab_low_posedges = 0;
          fab_low_until = hclk_negedges + fab_reset_len;
          fab_reset_due = -1;
          addr_xfer = -1;
          xfers_done = xfers_done + 1;
        end
      end else if (addr_xfer < 0) begin
        drive_idle();
      end
      if (data_xfer >= 0 && ahb_mem[data_xfer][195]) begin
        ahb_hwdata = ahb_mem[data_xfer][159:128];
      end
      if (fab_in_reset && reset_bus) begin
        drive_reset_bus();
      end
      hready_force_low = foreign_wait > 0;
      hready_force_high = fab_in_reset && reset_bus;
    end
  end

  // WATCHDOG AND END
  initial begin
    #0.001;
    wait (loaded);
    wait (core_done);
    #(200 * period_ns);
    if (cln_ptr != cln_count) fail($sformatf("%0d cleaned samples not seen, next at tick %0d", cln_count - cln_ptr,
                                             cln_mem[cln_ptr][63:32]));
    if (evt_ptr != evt_count) fail($sformatf("%0d event results not seen", evt_count - evt_ptr));
    if (xfers_done != ahb_count) fail($sformatf("%0d of %0d transfers completed", xfers_done, ahb_count));
    if (stim_ptr != stim_count) fail($sformatf("stimulus stopped at record %0d of %0d", stim_ptr, stim_count));
    if (measure_count > 1) begin
      if (!zero_probe_seen[0] || !zero_probe_seen[1]) begin
        fail("CNT_ZERO not read on both sides of the throughput measurement");
      end else if (zero_probe_data[0] !== zero_probe_data[1]) begin
        fail($sformatf("CNT_ZERO moved from %0d to %0d during the throughput measurement", zero_probe_data[0],
                       zero_probe_data[1]));
      end
      $display("FIGURE cycles_per_sample %0.3f", real'(measure_last - measure_first) / real'(measure_count - 1));
    end
    if (worst_latency > 0) $display("FIGURE latency_cycles %0d", worst_latency);
    if (worst_reseed > 0) $display("FIGURE reseed_cycles %0d", worst_reseed);
    if (idle_to_ns > idle_from_ns) begin
      $display("FIGURE idle_from_ns %0.1f", idle_from_ns);
      $display("FIGURE idle_to_ns %0.1f", idle_to_ns);
    end
    if (errors != 0) begin
      $display("BENCH FAIL %s: %0d mismatches", case_name, errors);
      $error("%0d mismatches", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #0.001;
    wait (loaded);
    #((end_tick + 5000) * period_ns);
    $display("BENCH FAIL %s: watchdog", case_name);
    $error("watchdog");
    $finish;
  end

endmodule
