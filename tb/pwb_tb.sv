// ============================================================================
// pwb_tb.sv : self-checking top-level testbench of the write bridge
// ============================================================================
module pwb_tb;

  import pwb_tb_pkg::*;
  import pwb_tb_scoreboard_pkg::*;

  // ==========================================================================
  // Clock and resets
  // ==========================================================================
  real  period_ns  = 7.142;
  logic clk_core   = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n  = 1'b0;

  // clock_held stops clk_core low at the next falling edge, in whole periods
  bit   clock_held = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.142;
    forever begin
      while (clock_held)
        #(period_ns);
      #(period_ns / 2.0);
      cycle++;
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // ==========================================================================
  // Design connections
  // ==========================================================================
  logic         zone_awvalid [4];
  logic         zone_awready [4];
  logic [3:0]   zone_awid    [4];
  logic [31:0]  zone_awaddr  [4];
  logic [7:0]   zone_awlen   [4];
  logic [2:0]   zone_awsize  [4];
  logic [1:0]   zone_awburst [4];
  logic         zone_wvalid  [4];
  logic         zone_wready  [4];
  logic [63:0]  zone_wdata   [4];
  logic [7:0]   zone_wstrb   [4];
  logic         zone_wlast   [4];
  logic         zone_bvalid  [4];
  logic         zone_bready  [4];
  logic [3:0]   zone_bid     [4];
  logic [1:0]   zone_bresp   [4];
  logic         zone_arvalid [4];
  logic         zone_arready [4];
  logic [3:0]   zone_arid    [4];
  logic [31:0]  zone_araddr  [4];
  logic [7:0]   zone_arlen   [4];
  logic [2:0]   zone_arsize  [4];
  logic [1:0]   zone_arburst [4];
  logic         zone_rvalid  [4];
  logic         zone_rready  [4];
  logic [3:0]   zone_rid     [4];
  logic [63:0]  zone_rdata   [4];
  logic [1:0]   zone_rresp   [4];
  logic         zone_rlast   [4];

  logic         fab_awvalid;
  logic         fab_awready;
  logic [7:0]   fab_awid;
  logic [31:0]  fab_awaddr;
  logic [7:0]   fab_awlen;
  logic [2:0]   fab_awsize;
  logic [1:0]   fab_awburst;
  logic         fab_wvalid;
  logic         fab_wready;
  logic [127:0] fab_wdata;
  logic [15:0]  fab_wstrb;
  logic         fab_wlast;
  logic         fab_bvalid;
  logic         fab_bready;
  logic [7:0]   fab_bid;
  logic [1:0]   fab_bresp;
  logic         fab_arvalid;
  logic         fab_arready;
  logic [7:0]   fab_arid;
  logic [31:0]  fab_araddr;
  logic [7:0]   fab_arlen;
  logic [2:0]   fab_arsize;
  logic [1:0]   fab_arburst;
  logic         fab_rvalid;
  logic         fab_rready;
  logic [7:0]   fab_rid;
  logic [127:0] fab_rdata;
  logic [1:0]   fab_rresp;
  logic         fab_rlast;

  logic         cfg_awvalid;
  logic         cfg_awready;
  logic [11:0]  cfg_awaddr;
  logic         cfg_wvalid;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_bvalid;
  logic         cfg_bready;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid;
  logic         cfg_arready;
  logic [11:0]  cfg_araddr;
  logic         cfg_rvalid;
  logic         cfg_rready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;

  logic         clk_cfg_phase;
  logic         irq;
  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;

  pwb_top dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .rst_cfg_n       (rst_cfg_n),

    .zone0_awvalid   (zone_awvalid[0]),
    .zone0_awready   (zone_awready[0]),
    .zone0_awid      (zone_awid[0]),
    .zone0_awaddr    (zone_awaddr[0]),
    .zone0_awlen     (zone_awlen[0]),
    .zone0_awsize    (zone_awsize[0]),
    .zone0_awburst   (zone_awburst[0]),
    .zone0_wvalid    (zone_wvalid[0]),
    .zone0_wready    (zone_wready[0]),
    .zone0_wdata     (zone_wdata[0]),
    .zone0_wstrb     (zone_wstrb[0]),
    .zone0_wlast     (zone_wlast[0]),
    .zone0_bvalid    (zone_bvalid[0]),
    .zone0_bready    (zone_bready[0]),
    .zone0_bid       (zone_bid[0]),
    .zone0_bresp     (zone_bresp[0]),
    .zone0_arvalid   (zone_arvalid[0]),
    .zone0_arready   (zone_arready[0]),
    .zone0_arid      (zone_arid[0]),
    .zone0_araddr    (zone_araddr[0]),
    .zone0_arlen     (zone_arlen[0]),
    .zone0_arsize    (zone_arsize[0]),
    .zone0_arburst   (zone_arburst[0]),
    .zone0_rvalid    (zone_rvalid[0]),
    .zone0_rready    (zone_rready[0]),
    .zone0_rid       (zone_rid[0]),
    .zone0_rdata     (zone_rdata[0]),
    .zone0_rresp     (zone_rresp[0]),
    .zone0_rlast     (zone_rlast[0]),

    .zone1_awvalid   (zone_awvalid[1]),
    .zone1_awready   (zone_awready[1]),
    .zone1_awid      (zone_awid[1]),
    .zone1_awaddr    (zone_awaddr[1]),
    .zone1_awlen     (zone_awlen[1]),
    .zone1_awsize    (zone_awsize[1]),
    .zone1_awburst   (zone_awburst[1]),
    .zone1_wvalid    (zone_wvalid[1]),
    .zone1_wready    (zone_wready[1]),
    .zone1_wdata     (zone_wdata[1]),
    .zone1_wstrb     (zone_wstrb[1]),
    .zone1_wlast     (zone_wlast[1]),
    .zone1_bvalid    (zone_bvalid[1]),
    .zone1_bready    (zone_bready[1]),
    .zone1_bid       (zone_bid[1]),
    .zone1_bresp     (zone_bresp[1]),
    .zone1_arvalid   (zone_arvalid[1]),
    .zone1_arready   (zone_arready[1]),
    .zone1_arid      (zone_arid[1]),
    .zone1_araddr    (zone_araddr[1]),
    .zone1_arlen     (zone_arlen[1]),
    .zone1_arsize    (zone_arsize[1]),
    .zone1_arburst   (zone_arburst[1]),
    .zone1_rvalid    (zone_rvalid[1]),
    .zone1_rready    (zone_rready[1]),
    .zone1_rid       (zone_rid[1]),
    .zone1_rdata     (zone_rdata[1]),
    .zone1_rresp     (zone_rresp[1]),
    .zone1_rlast     (zone_rlast[1]),

    .zone2_awvalid   (zone_awvalid[2]),
    .zone2_awready   (zone_awready[2]),
    .zone2_awid      (zone_awid[2]),
    .zone2_awaddr    (zone_awaddr[2]),
    .zone2_awlen     (zone_awlen[2]),
    .zone2_awsize    (zone_awsize[2]),
    .zone2_awburst   (zone_awburst[2]),
    .zone2_wvalid    (zone_wvalid[2]),
    .zone2_wready    (zone_wready[2]),
    .zone2_wdata     (zone_wdata[2]),
    .zone2_wstrb     (zone_wstrb[2]),
    .zone2_wlast     (zone_wlast[2]),
    .zone2_bvalid    (zone_bvalid[2]),
    .zone2_bready    (zone_bready[2]),
    .zone2_bid       (zone_bid[2]),
    .zone2_bresp     (zone_bresp[2]),
    .zone2_arvalid   (zone_arvalid[2]),
    .zone2_arready   (zone_arready[2]),
    .zone2_arid      (zone_arid[2]),
    .zone2_araddr    (zone_araddr[2]),
    .zone2_arlen     (zone_arlen[2]),
    .zone2_arsize    (zone_arsize[2]),
    .zone2_arburst   (zone_arburst[2]),
    .zone2_rvalid    (zone_rvalid[2]),
    .zone2_rready    (zone_rready[2]),
    .zone2_rid       (zone_rid[2]),
    .zone2_rdata     (zone_rdata[2]),
    .zone2_rresp     (zone_rresp[2]),
    .zone2_rlast     (zone_rlast[2]),

    .zone3_awvalid   (zone_awvalid[3]),
    .zone3_awready   (zone_awready[3]),
    .zone3_awid      (zone_awid[3]),
    .zone3_awaddr    (zone_awaddr[3]),
    .zone3_awlen     (zone_awlen[3]),
    .zone3_awsize    (zone_awsize[3]),
    .zone3_awburst   (zone_awburst[3]),
    .zone3_wvalid    (zone_wvalid[3]),
    .zone3_wready    (zone_wready[3]),
    .zone3_wdata     (zone_wdata[3]),
    .zone3_wstrb     (zone_wstrb[3]),
    .zone3_wlast     (zone_wlast[3]),
    .zone3_bvalid    (zone_bvalid[3]),
    .zone3_bready    (zone_bready[3]),
    .zone3_bid       (zone_bid[3]),
    .zone3_bresp     (zone_bresp[3]),
    .zone3_arvalid   (zone_arvalid[3]),
    .zone3_arready   (zone_arready[3]),
    .zone3_arid      (zone_arid[3]),
    .zone3_araddr    (zone_araddr[3]),
    .zone3_arlen     (zone_arlen[3]),
    .zone3_arsize    (zone_arsize[3]),
    .zone3_arburst   (zone_arburst[3]),
    .zone3_rvalid    (zone_rvalid[3]),
    .zone3_rready    (zone_rready[3]),
    .zone3_rid       (zone_rid[3]),
    .zone3_rdata     (zone_rdata[3]),
    .zone3_rresp     (zone_rresp[3]),
    .zone3_rlast     (zone_rlast[3]),

    .fab_awvalid     (fab_awvalid),
    .fab_awready     (fab_awready),
    .fab_awid        (fab_awid),
    .fab_awaddr      (fab_awaddr),
    .fab_awlen       (fab_awlen),
    .fab_awsize      (fab_awsize),
    .fab_awburst     (fab_awburst),
    .fab_wvalid      (fab_wvalid),
    .fab_wready      (fab_wready),
    .fab_wdata       (fab_wdata),
    .fab_wstrb       (fab_wstrb),
    .fab_wlast       (fab_wlast),
    .fab_bvalid      (fab_bvalid),
    .fab_bready      (fab_bready),
    .fab_bid         (fab_bid),
    .fab_bresp       (fab_bresp),
    .fab_arvalid     (fab_arvalid),
    .fab_arready     (fab_arready),
    .fab_arid        (fab_arid),
    .fab_araddr      (fab_araddr),
    .fab_arlen       (fab_arlen),
    .fab_arsize      (fab_arsize),
    .fab_arburst     (fab_arburst),
    .fab_rvalid      (fab_rvalid),
    .fab_rready      (fab_rready),
    .fab_rid         (fab_rid),
    .fab_rdata       (fab_rdata),
    .fab_rresp       (fab_rresp),
    .fab_rlast       (fab_rlast),

    .cfg_awvalid     (cfg_awvalid),
    .cfg_awready     (cfg_awready),
    .cfg_awaddr      (cfg_awaddr),
    .cfg_wvalid      (cfg_wvalid),
    .cfg_wready      (cfg_wready),
    .cfg_wdata       (cfg_wdata),
    .cfg_wstrb       (cfg_wstrb),
    .cfg_bvalid      (cfg_bvalid),
    .cfg_bready      (cfg_bready),
    .cfg_bresp       (cfg_bresp),
    .cfg_arvalid     (cfg_arvalid),
    .cfg_arready     (cfg_arready),
    .cfg_araddr      (cfg_araddr),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rready      (cfg_rready),
    .cfg_rdata       (cfg_rdata),
    .cfg_rresp       (cfg_rresp),

    .clk_cfg_phase   (clk_cfg_phase),
    .irq             (irq),

    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Zone masters and checkers
  // ==========================================================================
  for (genvar port = 0; port < 4; port++) begin : g_zone
    pwb_tb_zone_master #(
      .PORT (port)
    ) u_master (
      .clk     (clk_core),
      .rst_n   (rst_core_n),
      .awvalid (zone_awvalid[port]),
      .awready (zone_awready[port]),
      .awid    (zone_awid[port]),
      .awaddr  (zone_awaddr[port]),
      .awlen   (zone_awlen[port]),
      .awsize  (zone_awsize[port]),
      .awburst (zone_awburst[port]),
      .wvalid  (zone_wvalid[port]),
      .wready  (zone_wready[port]),
      .wdata   (zone_wdata[port]),
      .wstrb   (zone_wstrb[port]),
      .wlast   (zone_wlast[port]),
      .bvalid  (zone_bvalid[port]),
      .bready  (zone_bready[port]),
      .bid     (zone_bid[port]),
      .bresp   (zone_bresp[port]),
      .arvalid (zone_arvalid[port]),
      .arready (zone_arready[port]),
      .arid    (zone_arid[port]),
      .araddr  (zone_araddr[port]),
      .arlen   (zone_arlen[port]),
      .arsize  (zone_arsize[port]),
      .arburst (zone_arburst[port]),
      .rvalid  (zone_rvalid[port]),
      .rready  (zone_rready[port]),
      .rid     (zone_rid[port]),
      .rdata   (zone_rdata[port]),
      .rresp   (zone_rresp[port]),
      .rlast   (zone_rlast[port])
    );

    pwb_tb_axi_check #(
      .NAME      (port == 0 ? "zone0" : port == 1 ? "zone1" : port == 2 ? "zone2" : "zone3"),
      .ID_BITS   (4),
      .DATA_BITS (64),
      .DUT_SLAVE (1)
    ) u_check (
      .clk     (clk_core),
      .rst_n   (rst_core_n),
      .awvalid (zone_awvalid[port]),
      .awready (zone_awready[port]),
      .awid    (zone_awid[port]),
      .awaddr  (zone_awaddr[port]),
      .awlen   (zone_awlen[port]),
      .awsize  (zone_awsize[port]),
      .awburst (zone_awburst[port]),
      .wvalid  (zone_wvalid[port]),
      .wready  (zone_wready[port]),
      .wdata   (zone_wdata[port]),
      .wstrb   (zone_wstrb[port]),
      .wlast   (zone_wlast[port]),
      .bvalid  (zone_bvalid[port]),
      .bready  (zone_bready[port]),
      .bid     (zone_bid[port]),
      .bresp   (zone_bresp[port]),
      .arvalid (zone_arvalid[port]),
      .arready (zone_arready[port]),
      .arid    (zone_arid[port]),
      .araddr  (zone_araddr[port]),
      .arlen   (zone_arlen[port]),
      .arsize  (zone_arsize[port]),
      .arburst (zone_arburst[port]),
      .rvalid  (zone_rvalid[port]),
      .rready  (zone_rready[port]),
      .rid     (zone_rid[port]),
      .rdata   (zone_rdata[port]),
      .rresp   (zone_rresp[port]),
      .rlast   (zone_rlast[port])
    );
  end

  // ==========================================================================
  // Fabric model and checker
  // ==========================================================================
  pwb_tb_fabric u_fabric (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .awvalid (fab_awvalid),
    .awready (fab_awready),
    .awid    (fab_awid),
    .awaddr  (fab_awaddr),
    .awlen   (fab_awlen),
    .awsize  (fab_awsize),
    .awburst (fab_awburst),
    .wvalid  (fab_wvalid),
    .wready  (fab_wready),
    .wdata   (fab_wdata),
    .wstrb   (fab_wstrb),
    .wlast   (fab_wlast),
    .bvalid  (fab_bvalid),
    .bready  (fab_bready),
    .bid     (fab_bid),
    .bresp   (fab_bresp),
    .arvalid (fab_arvalid),
    .arready (fab_arready),
    .arid    (fab_arid),
    .araddr  (fab_araddr),
    .arlen   (fab_arlen),
    .arsize  (fab_arsize),
    .arburst (fab_arburst),
    .rvalid  (fab_rvalid),
    .rready  (fab_rready),
    .rid     (fab_rid),
    .rdata   (fab_rdata),
    .rresp   (fab_rresp),
    .rlast   (fab_rlast)
  );

  pwb_tb_axi_check #(
    .NAME      ("fabric"),
    .ID_BITS   (8),
    .DATA_BITS (128),
    .DUT_SLAVE (0)
  ) u_fabric_check (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .awvalid (fab_awvalid),
    .awready (fab_awready),
    .awid    (fab_awid),
    .awaddr  (fab_awaddr),
    .awlen   (fab_awlen),
    .awsize  (fab_awsize),
    .awburst (fab_awburst),
    .wvalid  (fab_wvalid),
    .wready  (fab_wready),
    .wdata   (fab_wdata),
    .wstrb   (fab_wstrb),
    .wlast   (fab_wlast),
    .bvalid  (fab_bvalid),
    .bready  (fab_bready),
    .bid     (fab_bid),
    .bresp   (fab_bresp),
    .arvalid (fab_arvalid),
    .arready (fab_arready),
    .arid    (fab_arid),
    .araddr  (fab_araddr),
    .arlen   (fab_arlen),
    .arsize  (fab_arsize),
    .arburst (fab_arburst),
    .rvalid  (fab_rvalid),
    .rready  (fab_rready),
    .rid     (fab_rid),
    .rdata   (fab_rdata),
    .rresp   (fab_rresp),
    .rlast   (fab_rlast)
  );

  // ==========================================================================
  // Register master and checker
  // ==========================================================================
  pwb_tb_cfg_master u_cfg (
    .clk     (clk_core),
    .rst_n   (rst_cfg_n),
    .phase   (clk_cfg_phase),
    .awvalid (cfg_awvalid),
    .awready (cfg_awready),
    .awaddr  (cfg_awaddr),
    .wvalid  (cfg_wvalid),
    .wready  (cfg_wready),
    .wdata   (cfg_wdata),
    .wstrb   (cfg_wstrb),
    .bvalid  (cfg_bvalid),
    .bready  (cfg_bready),
    .bresp   (cfg_bresp),
    .arvalid (cfg_arvalid),
    .arready (cfg_arready),
    .araddr  (cfg_araddr),
    .rvalid  (cfg_rvalid),
    .rready  (cfg_rready),
    .rdata   (cfg_rdata),
    .rresp   (cfg_rresp)
  );

  pwb_tb_lite_check u_cfg_check (
    .clk        (clk_core),
    .rst_n      (rst_cfg_n),
    .test_mode  (test_mode),
    .phase      (clk_cfg_phase),
    .awvalid    (cfg_awvalid),
    .awready    (cfg_awready),
    .awaddr     (cfg_awaddr),
    .wvalid     (cfg_wvalid),
    .wready     (cfg_wready),
    .wdata      (cfg_wdata),
    .bvalid     (cfg_bvalid),
    .bready     (cfg_bready),
    .bresp      (cfg_bresp),
    .arvalid    (cfg_arvalid),
    .arready    (cfg_arready),
    .araddr     (cfg_araddr),
    .rvalid     (cfg_rvalid),
    .rready     (cfg_rready),
    .rdata      (cfg_rdata),
    .rresp      (cfg_rresp)
  );

  // ==========================================================================
  // Watchdog and run monitors
  // ==========================================================================
  string  test_name       = "smoke";
  longint watchdog_cycles = 20000;
  longint run_start       = 0;
  bit     irq_quiet       = 0;
  bit     ports_blocked   = 0;
  int     zone_b_seen     = 0;

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish;
  endtask

  always @(posedge clk_core) begin
    if (cycle - run_start >= watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  always @(posedge clk_core) begin
    if (irq_quiet && rst_core_n && irq) begin
      fail("irq raised where no error may be recorded");
      irq_quiet = 0;
    end
  end

  always @(posedge clk_core) begin
    for (int port = 0; port < 4; port++) begin
      if (ports_blocked && (zone_awready[port] || zone_wready[port] || zone_arready[port])) begin
        fail($sformatf("zone %0d ready while MBIST owns the memories (awready %0d wready %0d arready %0d)", port,
                       zone_awready[port], zone_wready[port], zone_arready[port]));
        ports_blocked = 0;
      end
      if (rst_core_n && zone_bvalid[port] && zone_bready[port])
        zone_b_seen++;
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic logic [31:0] port_base(int port);
    return 32'h1000_0000 + 32'(port) * 32'h0010_0000;
  endfunction

  task automatic step(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // wait in the middle of a cycle in which clk_cfg_phase is as asked
  task automatic step_to_phase(bit level);
    do
      @(negedge clk_core);
    while (clk_cfg_phase != level);
  endtask

  // return the given time ahead of the next rising edge of clk_core
  task automatic before_edge(real ahead_ns);
    @(posedge clk_core);
    #(period_ns - ahead_ns);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value, int order = 0);
    logic [1:0] resp;
    bit         done;
    u_cfg.write(address, value, order, resp, done);
    if (!done)
      fail($sformatf("register write %03h aborted", address));
    else if (resp != RESP_OKAY)
      fail($sformatf("register write %03h answered %0d", address, resp));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    logic [1:0] resp;
    bit         done;
    u_cfg.read(address, value, resp, done);
    if (!done)
      fail($sformatf("register read %03h aborted", address));
    else if (resp != RESP_OKAY)
      fail($sformatf("register read %03h answered %0d", address, resp));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h",
                     what, address, value, expected, mask));
  endtask

  task automatic reg_unmapped(logic [11:0] address);
    logic [31:0] value;
    logic [1:0]  resp;
    bit          done;
    u_cfg.read(address, value, resp, done);
    if (!done || resp != RESP_SLVERR || value != '0)
      fail($sformatf("unmapped read %03h gave resp %0d data %08h, expected SLVERR and zero", address, resp, value));
    u_cfg.write(address, 32'hFFFF_FFFF, 0, resp, done);
    if (!done || resp != RESP_SLVERR)
      fail($sformatf("unmapped write %03h gave resp %0d, expected SLVERR", address, resp));
  endtask

  task automatic wait_status(int index, bit level, int limit, string what);
    logic [31:0] value;
    longint      start;
    start = cycle;
    reg_read(REG_STATUS, value);
    while (value[index] != level) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: STATUS bit %0d not %0d after %0d cycles (STATUS %08h)", what, index, level,
                       limit, value));
        return;
      end
      step(4);
      reg_read(REG_STATUS, value);
    end
  endtask

  function automatic int open_transfers();
    return master_open[0] + master_open[1] + master_open[2] + master_open[3];
  endfunction

  task automatic wait_masters(int limit, string what);
    longint start;
    start = cycle;
    step(2);
    while (open_transfers() != 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: zone transfers still open after %0d cycles (%0d %0d %0d %0d)", what, limit,
                       master_open[0], master_open[1], master_open[2], master_open[3]));
        return;
      end
      step(1);
    end
  endtask

  task automatic wait_port(int port, int limit, string what);
    longint start;
    start = cycle;
    step(2);
    while (master_open[port] != 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: zone %0d transfers still open after %0d cycles", what, port, limit));
        return;
      end
      step(1);
    end
  endtask

  task automatic wait_done(zone_burst transfer, int limit, string what);
    longint start;
    start = cycle;
    while ((transfer.write ? transfer.b_edge : transfer.r_last_edge) < 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: %s not complete after %0d cycles", what, transfer.describe(), limit));
        return;
      end
      step(1);
    end
  endtask

  task automatic wait_fabric(int limit, string what);
    longint start;
    start = cycle;
    while (fabric_writes_open != 0 || fabric_reads_open != 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: fabric still has %0d writes and %0d reads open", what, fabric_writes_open,
                       fabric_reads_open));
        return;
      end
      step(1);
    end
  endtask

  // the line has been sent whole to the fabric
  task automatic wait_line(logic [31:0] line_address, int limit, string what);
    longint start;
    start = cycle;
    while (fabric_writes_to(line_address) == 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: line %08h never reached the fabric", what, line_address));
        return;
      end
      step(1);
    end
    step(6);
  endtask

  function automatic longint b_edge_of(logic [31:0] line_address);
    longint found;
    found = -1;
    foreach (fabric_b_log[index])
      if (!fabric_b_log[index].injected && fabric_b_log[index].addr == line_address)
        found = fabric_b_log[index].edge_at;
    return found;
  endfunction

  function automatic logic [7:0] fabric_id_of(logic [31:0] line_address);
    logic [7:0] found;
    found = '0;
    foreach (fabric_aw_log[index])
      if (fabric_aw_log[index].addr == line_address)
        found = fabric_aw_log[index].id;
    return found;
  endfunction

  task automatic wait_b(logic [31:0] line_address, int limit, string what);
    longint start;
    start = cycle;
    while (b_edge_of(line_address) < 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: no fabric B for line %08h", what, line_address));
        return;
      end
      step(1);
    end
  endtask

  function automatic int reads_issued(logic [7:0] fabric_id, longint since);
    int count;
    count = 0;
    foreach (fabric_ar_log[index])
      if (fabric_ar_log[index].id == fabric_id && fabric_ar_log[index].edge_at >= since)
        count++;
    return count;
  endfunction

  // every fabric AR of this read ID since a cycle must follow the B by the loop
  function automatic void check_release(logic [7:0] fabric_id, longint since, longint b_edge, bit exact,
                                        string what);
    int first;
    first = 1;
    foreach (fabric_ar_log[index]) begin
      if (fabric_ar_log[index].id != fabric_id || fabric_ar_log[index].edge_at < since)
        continue;
      if (fabric_ar_log[index].valid_edge < b_edge + 4)
        fail($sformatf("%s: fabric ARVALID for %02h sampled at cycle %0d, B registered at %0d (earliest %0d)",
                       what, fabric_id, fabric_ar_log[index].valid_edge, b_edge, b_edge + 4));
      if (exact && first && fabric_ar_log[index].valid_edge != b_edge + 4)
        fail($sformatf("%s: fabric ARVALID for %02h first sampled at cycle %0d, expected %0d (B at %0d, AR channel free)",
                       what, fabric_id, fabric_ar_log[index].valid_edge, b_edge + 4, b_edge));
      first = 0;
    end
    if (first)
      fail($sformatf("%s: no fabric AR for %02h", what, fabric_id));
  endfunction

  // A held read must reach the fabric no earlier than the B-to-release loop
  // allows and no more than slack cycles later.
  function automatic void check_release_window(logic [7:0] fabric_id, longint since, longint b_edge, int slack,
                                               string what);
    longint valid;
    valid = -1;
    foreach (fabric_ar_log[index])
      if (valid < 0 && fabric_ar_log[index].id == fabric_id && fabric_ar_log[index].edge_at >= since)
        valid = fabric_ar_log[index].valid_edge;
    if (valid < 0)
      fail($sformatf("%s: no fabric AR for %02h", what, fabric_id));
    else if (b_edge < 0 || valid < b_edge + 4 || valid > b_edge + 4 + slack)
      fail($sformatf("%s: fabric ARVALID for %02h first sampled at cycle %0d, B registered at %0d, window %0d to %0d",
                     what, fabric_id, valid, b_edge, b_edge + 4, b_edge + 4 + slack));
  endfunction

  // writes that no later write overlaps, so memory must end with their bytes
  typedef struct {
    zone_burst transfer;
    string     what;
  } kept_write_t;

  kept_write_t kept_writes[$];

  function automatic void keep(zone_burst transfer, string what);
    kept_writes.push_back('{transfer, what});
  endfunction

  function automatic void check_kept();
    zone_burst   transfer;
    logic [31:0] address;
    logic [7:0]  value;
    bit          wrong;
    foreach (kept_writes[index]) begin
      transfer = kept_writes[index].transfer;
      wrong    = 0;
      for (int beat = 0; beat < transfer.beats() && !wrong; beat++) begin
        for (int lane = 0; lane < 8 && !wrong; lane++) begin
          if (!transfer.strb[beat][lane])
            continue;
          address = (transfer.beat_address(beat) & ~32'd7) + 32'(lane);
          value   = transfer.data[beat][8 * lane +: 8];
          if (board.read_memory(address) != value) begin
            fail($sformatf("%s: memory byte %08h is %02h, expected %02h from %s", kept_writes[index].what,
                           address, board.read_memory(address), value, transfer.describe()));
            wrong = 1;
          end
        end
      end
    end
    kept_writes.delete();
  endfunction

  // Fabric writes of one line of one port: each AW must wait for the B of
  // the one before, and every AW must have its B.
  function automatic int line_writes(int port, logic [31:0] line_address, string what);
    longint aw_valid[$];
    longint b_taken[$];
    foreach (fabric_aw_log[index])
      if (fabric_aw_log[index].addr == line_address && int'(fabric_aw_log[index].id[7:6]) == port)
        aw_valid.push_back(fabric_aw_log[index].valid_edge);
    foreach (fabric_b_log[index])
      if (!fabric_b_log[index].injected && fabric_b_log[index].addr == line_address &&
          int'(fabric_b_log[index].id[7:6]) == port)
        b_taken.push_back(fabric_b_log[index].edge_at);
    if (b_taken.size() != aw_valid.size())
      fail($sformatf("%s: %0d fabric AWs but %0d Bs, %s", what, aw_valid.size(), b_taken.size(),
                     board.line_history(port, line_address)));
    for (int index = 1; index < aw_valid.size() && index <= b_taken.size(); index++)
      if (aw_valid[index] <= b_taken[index - 1])
        fail($sformatf("%s: two fabric writes of one line at once, %s", what,
                       board.line_history(port, line_address)));
    return aw_valid.size();
  endfunction

  task automatic settle(string what);
    wait_masters(6000, what);
    reg_write(REG_FLUSH, 32'h1);
    wait_status(STATUS_IDLE, 1'b1, 3000, what);
    wait_fabric(3000, what);
  endtask

  task automatic finish_image(string what);
    settle(what);
    board.final_check();
  endtask

  // The design's assertions are held off until reset has acted. Gate-level
  // runs start every flop at a random value, and a reset stage that starts
  // released would let them judge state that no reset has set.
  task automatic power_on();
    $assertoff;
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    step(6);
    $asserton;
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    step(10);
  endtask

  function automatic void default_policies();
    for (int port = 0; port < 4; port++) begin
      b_ready_pct[port] = 100;
      r_ready_pct[port] = 100;
      w_gap_pct[port]   = 0;
    end
    fabric_aw_ready_pct = 100;
    fabric_w_ready_pct  = 100;
    fabric_ar_ready_pct = 100;
    fabric_ar_stall     = 0;
    fabric_b_delay_min  = 2;
    fabric_b_delay_max  = 12;
    fabric_b_shuffle    = 1;
    fabric_r_delay_min  = 2;
    fabric_r_delay_max  = 8;
    fabric_r_gap_pct    = 0;
    fabric_r_interleave = 0;
  endfunction

  // one stray response on the fabric B or R channel, presented in cycle at
  function automatic void inject_b(longint at, logic [7:0] id, logic [1:0] resp = RESP_OKAY);
    fabric_b_inject.push_back('{at, id, resp});
  endfunction

  function automatic void inject_r(longint at, logic [7:0] id);
    fabric_r_inject.push_back('{at, id, RESP_OKAY});
  endfunction

  // a random legal burst inside one 4 KB page of the region
  function automatic zone_burst random_burst(int port, bit write, int id, logic [31:0] region,
                                             int region_bytes, int max_beats, int strobe_pct,
                                             int wrap_pct, int fixed_pct);
    logic [1:0]  burst;
    int          size;
    int          beats;
    int          total;
    int          page_count;
    logic [31:0] page;
    logic [31:0] offset;
    size = random_range(0, 3);
    if (chance(fixed_pct)) begin
      burst = BURST_FIXED;
      beats = random_range(1, 16);
    end else if (chance(wrap_pct)) begin
      burst = BURST_WRAP;
      beats = 2 << random_range(0, 3);
    end else begin
      burst = BURST_INCR;
      case (random_range(0, 9))
        0:       beats = random_range(1, max_beats);
        1, 2:    beats = random_range(1, max_beats < 32 ? max_beats : 32);
        default: beats = random_range(1, max_beats < 8 ? max_beats : 8);
      endcase
    end
    total      = burst == BURST_FIXED ? (1 << size) : beats * (1 << size);
    page_count = region_bytes > 4096 ? region_bytes / 4096 : 1;
    page       = region + 32'(4096 * random_range(0, page_count - 1));
    offset     = 32'(random_range(0, (region_bytes < 4096 ? region_bytes : 4096) - total));
    offset     = offset & ~32'((1 << size) - 1);
    if (write)
      return make_write(port, id, page + offset, beats, size, burst, strobe_pct);
    return make_read(port, id, page + offset, beats, size, burst);
  endfunction

  function automatic logic [7:0] read_id(int port, int id);
    return {2'(port), 2'b00, 4'(id)};
  endfunction

  function automatic zone_burst make_strobed(int port, int id, logic [31:0] address, logic [7:0] strobe);
    zone_burst transfer;
    transfer         = make_write(port, id, address, 1, 3, BURST_INCR);
    transfer.strb[0] = strobe;
    return transfer;
  endfunction

  // wait until the zone port has taken an address posted earlier
  task automatic issue_wait(zone_burst transfer, int limit);
    longint start;
    start = cycle;
    while ((transfer.write ? transfer.aw_edge : transfer.ar_edge) < 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("address of %s not accepted after %0d cycles", transfer.describe(), limit));
        return;
      end
      step(1);
    end
  endtask

  // post, then wait until the zone port has taken the address
  task automatic issue(zone_burst transfer, int limit = 400);
    post(transfer);
    issue_wait(transfer, limit);
  endtask

  // ==========================================================================
  // Traffic feeders
  // ==========================================================================
  bit feeders_stop    = 0;
  int feeders_running = 0;

  task automatic feed(int port, int count, int read_pct, int shared_pct, int shared_bytes,
                      int private_bytes, int max_beats, int strobe_pct, int wrap_pct, int fixed_pct,
                      int wide_id_pct, int pause_pct);
    logic [31:0] region;
    int          bytes;
    int          id;
    feeders_running++;
    for (int index = 0; index < count && !feeders_stop; index++) begin
      while ((aw_queue[port].size() >= 3 || ar_queue[port].size() >= 1) && !feeders_stop)
        step(1);
      if (chance(pause_pct))
        step(random_range(1, 24));
      if (chance(shared_pct)) begin
        region = 32'h3000_0000;
        bytes  = shared_bytes;
      end else begin
        region = port_base(port) + 32'h1_0000;
        bytes  = private_bytes;
      end
      id = chance(wide_id_pct) ? random_range(0, 15) : random_range(0, 3);
      post(random_burst(port, !chance(read_pct), id, region, bytes, max_beats, strobe_pct, wrap_pct,
                        fixed_pct));
    end
    feeders_running--;
  endtask

  // full lines and reads only, so no line waits for age or flush
  task automatic feed_lines(int port, int count, int read_every = 5);
    logic [31:0] line;
    feeders_running++;
    for (int index = 0; index < count && !feeders_stop; index++) begin
      while ((aw_queue[port].size() >= 3 || ar_queue[port].size() >= 1) && !feeders_stop)
        step(1);
      line = port_base(port) + 32'h2_0000 + 32'(64 * random_range(0, 63));
      if (index % read_every == read_every - 1)
        post(make_read(port, 12, line, 8, 3, BURST_INCR));
      else
        post(make_write(port, random_range(0, 3), line, 8, 3, BURST_INCR));
    end
    feeders_running--;
  endtask

  task automatic wait_feeders(int limit, string what);
    longint start;
    start = cycle;
    step(1);
    while (feeders_running != 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: traffic feeders still running after %0d cycles", what, limit));
        return;
      end
      step(1);
    end
  endtask

  // ==========================================================================
  // smoke
  // ==========================================================================
  task automatic test_smoke();
    logic [31:0] base;
    watchdog_cycles = 12000;
    irq_quiet       = 1;

    // register reset values
    reg_expect(REG_ID, ID_VALUE, '1, "ID");
    reg_expect(REG_CTRL, 32'h1, 32'h1, "CTRL after reset");
    reg_expect(REG_AGE_LIMIT, AGE_RESET, 32'hFF, "AGE_LIMIT after reset");
    reg_expect(REG_STATUS, 32'h1, 32'hF, "STATUS after reset");
    reg_expect(REG_ERR_STATUS, 32'h0, 32'h7, "ERR_STATUS after reset");
    reg_expect(REG_FLUSH, 32'h0, '1, "FLUSH");

    // AW ahead of W, then W ahead of AW
    reg_write(REG_AGE_LIMIT, 32'h30, 1);
    reg_expect(REG_AGE_LIMIT, 32'h30, 32'hFF, "AGE_LIMIT written AW first");
    reg_write(REG_AGE_LIMIT, AGE_RESET, 2);
    reg_expect(REG_AGE_LIMIT, AGE_RESET, 32'hFF, "AGE_LIMIT written W first");

    // writes of each kind on every port
    for (int port = 0; port < 4; port++) begin
      base = port_base(port);
      post(make_write(port, port, base, 8, 3, BURST_INCR));
      post(make_write(port, port, base + 32'h48, 1, 3, BURST_INCR, 60));
      post(make_write(port, 5, base + 32'h80, 4, 2, BURST_INCR));
      post(make_write(port, 5, base + 32'hC4, 3, 1, BURST_INCR, 80));
      post(make_write(port, 6, base + 32'h118, 4, 3, BURST_WRAP));
      post(make_write(port, 7, base + 32'h1F0, 4, 3, BURST_INCR));
    end
    wait_masters(2000, "smoke writes");

    // read back, and read memory that nobody wrote
    for (int port = 0; port < 4; port++) begin
      base = port_base(port);
      post(make_read(port, port, base, 8, 3, BURST_INCR));
      post(make_read(port, port, base + 32'h40, 2, 3, BURST_INCR));
      post(make_read(port, 5, base + 32'h80, 16, 2, BURST_INCR));
      post(make_read(port, 5, base + 32'hC0, 8, 1, BURST_INCR));
      post(make_read(port, 6, base + 32'h108, 4, 3, BURST_WRAP));
      post(make_read(port, 7, base + 32'h1F0, 4, 3, BURST_INCR));
      post(make_read(port, 9, base + 32'h400, 8, 3, BURST_INCR));
    end
    wait_masters(3000, "smoke reads");
    finish_image("smoke");
  endtask

  // ==========================================================================
  // throughput
  // ==========================================================================
  task automatic test_throughput();
    int     start_beats;
    int     window_beats;
    int     percent;
    longint start;
    watchdog_cycles    = 9000;
    irq_quiet          = 1;
    fabric_b_delay_min = 4;
    fabric_b_delay_max = 40;

    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 200; index++)
        post(make_write(port, random_range(0, 3), port_base(port) + 32'h2_0000 + 32'(64 * index), 8, 3,
                        BURST_INCR));

    // steady state: skip the first 300 cycles of fabric writes, then count
    start = cycle;
    while (fabric_w_beats == 0 && cycle - start < 200)
      step(1);
    step(300);
    start_beats = fabric_w_beats;
    step(2048);
    window_beats = fabric_w_beats - start_beats;
    percent      = window_beats * 100 / 2048;
    $display("FIGURE fabric_beat_pct %0d", percent);
    info($sformatf("fabric W beats in 2048 cycles: %0d", window_beats));
    if (percent < 100)
      fail($sformatf("fabric W carried %0d beats in 2048 cycles, under one per cycle", window_beats));
    finish_image("throughput");

    // fab_awready low: the beats of two lines go ahead of their AWs, no more
    fabric_aw_ready_pct = 0;
    step(2);
    start       = cycle;
    start_beats = fabric_w_beats;
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 3; index++)
        post(make_write(port, 2, port_base(port) + 32'h2_4000 + 32'(64 * index), 8, 3, BURST_INCR));
    step(80);
    window_beats = fabric_w_beats - start_beats;
    if (window_beats != 8 || fabric_writes_since(start) != 0)
      fail($sformatf("AWREADY low: %0d W beats and %0d AWs taken, expected 8 beats of two lines and no AW",
                     window_beats, fabric_writes_since(start)));
    fabric_aw_ready_pct = 100;
    finish_image("AW held back");
  endtask

  function automatic int fabric_writes_since(longint since);
    int count;
    count = 0;
    foreach (fabric_aw_log[index])
      if (fabric_aw_log[index].edge_at >= since)
        count++;
    return count;
  endfunction

  // ==========================================================================
  // merge_stress
  // ==========================================================================
  // LINES of pwb_zone, which the bench cannot read from the design
  localparam int ZONE_LINES = 32;

  function automatic int region_writes(int port, logic [31:0] region, longint since);
    int count;
    count = 0;
    foreach (fabric_aw_log[index])
      if (int'(fabric_aw_log[index].id[7:6]) == port && fabric_aw_log[index].edge_at >= since &&
          fabric_aw_log[index].addr >= region && fabric_aw_log[index].addr < region + 32'(64 * (ZONE_LINES + 1)))
        count++;
    return count;
  endfunction

  // Fillers take all lines but one, as open lines or as full lines whose B
  // is held. Every B of the region is held, so only a B released here frees
  // a line, whichever line a forced close picks.
  task automatic last_free_line(int port, bit in_flight);
    logic [31:0] region;
    longint      since;
    longint      start;
    int          expected;
    zone_burst   first;
    zone_burst   second;
    string       what;
    what = $sformatf("zone %0d, last free line with the others open", port);
    if (in_flight)
      what = $sformatf("zone %0d, last free line with the others in flight", port);
    region = port_base(port) + 32'h3_0000;
    since  = cycle;
    for (int index = 0; index <= ZONE_LINES; index++)
      fabric_b_release[region + 32'(64 * index)] = -1;
    for (int index = 0; index < ZONE_LINES - 1; index++)
      post(make_write(port, 9, region + 32'(64 * index + (in_flight ? 0 : 8 * (index % 8))), in_flight ? 8 : 1,
                      3, BURST_INCR));
    wait_port(port, 600, what);
    start = cycle;
    while (in_flight && region_writes(port, region, since) < ZONE_LINES - 1 && cycle - start < 800)
      step(1);

    // two misses back to back
    first  = make_write(port, 10, region + 32'(64 * (ZONE_LINES - 1) + 16), 1, 3, BURST_INCR);
    second = make_write(port, 10, region + 32'(64 * ZONE_LINES + 24), 1, 3, BURST_INCR);
    post(first);
    post(second);
    keep(first, what);
    keep(second, what);
    step(60);
    expected = in_flight ? ZONE_LINES - 1 : 1;
    if (first.b_edge < 0)
      fail($sformatf("%s: the first miss found no line", what));
    if (second.b_edge >= 0)
      fail($sformatf("%s: the second miss was answered at cycle %0d with no line free", what, second.b_edge));
    if (region_writes(port, region, since) != expected)
      fail($sformatf("%s: %0d lines reached the fabric, expected %0d", what, region_writes(port, region, since),
                     expected));

    // free the lines
    for (int index = 0; index <= ZONE_LINES; index++)
      fabric_b_release.delete(region + 32'(64 * index));
    wait_done(second, 300, what);
  endtask

  task automatic test_merge_stress();
    watchdog_cycles    = 16000;
    irq_quiet          = 1;
    fabric_b_delay_min = 4;
    fabric_b_delay_max = 30;
    fabric_r_delay_max = 10;
    reg_write(REG_AGE_LIMIT, 32'd12);
    step(4);

    // every port on one 2 KB window, partial strobes, reads held behind writes
    $display("FIGURE stress_begin_ns %0d", longint'($realtime));
    fork
      feed(0, 360, 12, 100, 2048, 0, 8, 60, 25, 0, 0, 0);
      feed(1, 360, 12, 100, 2048, 0, 8, 60, 25, 0, 0, 0);
      feed(2, 360, 12, 100, 2048, 0, 8, 60, 25, 0, 0, 0);
      feed(3, 360, 12, 100, 2048, 0, 8, 60, 25, 0, 0, 0);
    join
    wait_masters(4000, "merge_stress traffic");
    $display("FIGURE stress_end_ns %0d", longint'($realtime));
    finish_image("merge_stress");

    // two misses with one line free, the others open or in flight
    reg_write(REG_AGE_LIMIT, 32'd0);
    step(8);
    fork
      last_free_line(0, 0);
      last_free_line(1, 0);
      last_free_line(2, 1);
      last_free_line(3, 1);
    join
    finish_image("last free line");
  endtask

  // ==========================================================================
  // latency
  // ==========================================================================
  task automatic latency_port(int port);
    logic [31:0] base;
    zone_burst   write;
    zone_burst   read;
    base = port_base(port) + 32'h4000;

    // AW trailing W by 0..3 cycles and W trailing AW, to a new line and to an open one
    for (int offset = -3; offset <= 3; offset++) begin
      for (int fresh = 0; fresh < 2; fresh++) begin
        write = make_write(port, 1, fresh ? base + 32'(64 * (offset + 4) + 8) : base + 32'h400 + 32'(8 * (offset + 3)),
                           1, 3, BURST_INCR);
        write.address_delay = offset > 0 ? offset : 0;
        write.w_delay       = offset < 0 ? -offset : 0;
        write.measured      = 1;
        post(write);
        wait_port(port, 200, "latency write");
        step(3);
      end
    end

    // a long read one cycle ahead of each write
    for (int index = 0; index < 4; index++) begin
      read  = make_read(port, 9, port_base(port) + 32'h8000 + 32'(index * 32'h800), index < 2 ? 256 : 64, 3,
                        BURST_INCR);
      write = make_write(port, 1, base + 32'h800 + 32'(64 * index), 1, 3, BURST_INCR);
      write.address_delay = 1;
      write.w_delay       = 1;
      write.measured      = 1;
      post(read);
      post(write);
      wait_port(port, 2000, "write behind a long read");
      step(3);
    end

    // back-to-back writes of one ID to one line
    for (int index = 0; index < 8; index++) begin
      write = make_write(port, 2, base + 32'hC00 + 32'(index < 4 ? 0 : 8 * (index - 3)), 1, 3, BURST_INCR);
      write.measured = 1;
      post(write);
    end
    for (int index = 0; index < 3; index++) begin
      write = make_write(port, 2, base + 32'hC00 + 32'(16 * index), 2, 3, BURST_INCR);
      write.measured = 1;
      post(write);
    end
    wait_port(port, 400, "back-to-back writes");
  endtask

  task automatic test_latency();
    watchdog_cycles = 14000;
    irq_quiet       = 1;
    reg_write(REG_AGE_LIMIT, 32'd0);
    step(8);
    b_latency_max   = -1;
    b_latency_count = 0;
    fork
      latency_port(0);
      latency_port(1);
      latency_port(2);
      latency_port(3);
    join
    $display("FIGURE b_latency_max_cycles %0d", b_latency_max);
    info($sformatf("%0d writes measured", b_latency_count));
    if (b_latency_count == 0)
      fail("no write latency was measured");
    else if (b_latency_max > 6)
      fail($sformatf("B latency reached %0d cycles, over 6", b_latency_max));
    reg_write(REG_AGE_LIMIT, AGE_RESET);
    finish_image("latency");
  endtask

  // ==========================================================================
  // barrier
  // ==========================================================================
  task automatic test_barrier();
    logic [31:0] line_a;
    logic [31:0] line_b;
    logic [31:0] held[4];
    longint      since;
    longint      start;
    longint      taken;
    longint      valid;
    int          order[4];
    int          swap;
    int          other;
    zone_burst   stalled;
    zone_burst   fillers[$];
    watchdog_cycles = 20000;
    irq_quiet       = 1;

    // W R W R of one ID, the second line's B first
    line_a = port_base(2) + 32'h1000;
    line_b = port_base(2) + 32'h1040;
    fabric_b_release[line_a] = -1;
    since = cycle;
    issue(make_write(2, 3, line_a + 32'h8, 2, 3, BURST_INCR, 70));
    issue(make_read(2, 3, line_a, 8, 3, BURST_INCR));
    issue(make_write(2, 3, line_b + 32'h10, 2, 3, BURST_INCR, 70));
    issue(make_read(2, 3, line_b, 8, 3, BURST_INCR));
    wait_b(line_b, 400, "W R W R");
    step(30);
    if (reads_issued(read_id(2, 3), since) != 0)
      fail("W R W R: a read reached the fabric before the first line completed");
    fabric_b_release[line_a] = cycle + 1;
    wait_port(2, 600, "W R W R");
    check_release(read_id(2, 3), since, b_edge_of(line_a), 0, "W R W R");

    // a line-crossing read right after a write, B of the second line first
    line_a = port_base(1) + 32'h1000;
    line_b = line_a + 32'h40;
    fabric_b_release[line_a] = -1;
    since = cycle;
    issue(make_write(1, 5, line_a + 32'h30, 4, 3, BURST_INCR));
    issue(make_read(1, 5, line_a + 32'h20, 6, 3, BURST_INCR));
    wait_b(line_b, 400, "line-crossing read");
    step(20);
    if (reads_issued(read_id(1, 5), since) != 0)
      fail("line-crossing read: a piece reached the fabric before the first line completed");
    fabric_b_release[line_a] = cycle + 1;
    wait_port(1, 600, "line-crossing read");
    check_release(read_id(1, 5), since, b_edge_of(line_a), 0, "line-crossing read");
    if (reads_issued(read_id(1, 5), since) != 2)
      fail($sformatf("line-crossing read went out in %0d pieces, not 2", reads_issued(read_id(1, 5), since)));

    // three reads held behind a slow B while another ID streams full lines
    line_a = port_base(0) + 32'h1000;
    fabric_b_release[line_a] = -1;
    since = cycle;
    issue(make_write(0, 2, line_a, 1, 3, BURST_INCR));
    issue(make_read(0, 2, line_a, 8, 3, BURST_INCR));
    issue(make_read(0, 2, line_a + 32'h40, 4, 3, BURST_INCR));
    issue(make_read(0, 2, line_a, 1, 3, BURST_INCR));
    for (int index = 0; index < 6; index++)
      post(make_write(0, 7, port_base(0) + 32'h2000 + 32'(64 * index), 8, 3, BURST_INCR));
    for (int index = 0; index < 6; index++)
      wait_b(port_base(0) + 32'h2000 + 32'(64 * index), 600, "full lines beside held reads");
    if (reads_issued(read_id(0, 2), since) != 0)
      fail("held reads: a read reached the fabric before its write completed");

    // A fourth read has no credit, so the transfers behind it wait. A write
    // and then a read of another ID queue behind it and must keep that order.
    post(make_read(0, 2, line_a, 2, 3, BURST_INCR));
    step(10);
    issue(make_write(0, 7, port_base(0) + 32'h2400, 1, 3, BURST_INCR));
    step(4);
    post(make_read(0, 7, port_base(0) + 32'h2400, 2, 3, BURST_INCR));
    step(4);
    for (int index = 1; index < 4; index++)
      post(make_write(0, 7, port_base(0) + 32'h2400 + 32'(64 * index), 8, 3, BURST_INCR));
    step(120);
    fabric_b_release[line_a] = cycle + 1;
    wait_port(0, 2000, "held reads");
    check_release(read_id(0, 2), since, b_edge_of(line_a), 0, "held reads");
    settle("held reads");
    reg_expect(REG_ERR_STATUS, 32'h0, 32'h7, "no error bit after held reads");

    // a write stalled behind an in-flight line of its address and ID, with
    // reads behind it: one of its own ID, one behind a write of another ID
    line_a = port_base(3) + 32'h1000;
    fabric_b_release[line_a] = -1;
    issue(make_write(3, 8, line_a, 1, 3, BURST_INCR));
    reg_write(REG_FLUSH, 32'h1);
    wait_line(line_a, 200, "stalled write");
    since   = cycle;
    stalled = make_write(3, 8, line_a + 32'h10, 1, 3, BURST_INCR);
    issue(stalled);
    step(4);
    issue(make_read(3, 8, port_base(3) + 32'h1400, 2, 3, BURST_INCR));
    step(2);
    issue(make_write(3, 9, port_base(3) + 32'h1808, 1, 3, BURST_INCR));
    step(4);
    issue(make_read(3, 9, port_base(3) + 32'h1800, 2, 3, BURST_INCR));
    step(60);
    if (stalled.b_edge >= 0)
      fail("stalled write: B returned while its line was still in flight");
    fabric_b_release[line_a] = cycle + 1;
    wait_port(3, 800, "stalled write");
    if (reads_issued(read_id(3, 8), since) != 0 && stalled.w_last_edge >= 0 &&
        fabric_writes_to(line_a) < 2)
      fail("stalled write: its line never left the bridge");
    settle("stalled write");

    // Credits held by reads of three IDs and a fourth read waiting for one.
    // A write and two reads of another ID queue behind them, in that order.
    since = cycle;
    for (int id = 0; id < 3; id++) begin
      held[id] = port_base(1) + 32'h1800 + 32'(64 * id);
      fabric_b_release[held[id]] = -1;
      issue(make_write(1, id, held[id], 1, 3, BURST_INCR));
    end
    for (int id = 0; id < 3; id++)
      issue(make_read(1, id, held[id], 1, 3, BURST_INCR));
    post(make_read(1, 3, port_base(1) + 32'h1900, 1, 3, BURST_INCR));
    step(6);
    stalled = make_write(1, 4, port_base(1) + 32'h1A08, 1, 3, BURST_INCR);
    issue(stalled);
    post(make_read(1, 4, port_base(1) + 32'h1A00, 2, 3, BURST_INCR));
    post(make_read(1, 4, port_base(1) + 32'h1A40, 2, 3, BURST_INCR));
    step(40);
    for (int id = 0; id < 3; id++) begin
      fabric_b_release[held[id]] = cycle + 1;
      step(20);
    end
    wait_port(1, 800, "reads queued behind a credit wait");
    settle("reads queued behind a credit wait");

    // writes stalled for a free line, with a read of their ID behind them
    reg_write(REG_AGE_LIMIT, 32'd8);
    fabric_b_delay_min = 200;
    fabric_b_delay_max = 220;
    since = cycle;
    fillers.delete();
    for (int index = 0; index < 72; index++) begin
      fillers.push_back(make_write(2, 0, port_base(2) + 32'h1_F600 + 32'(64 * index), 1, 3, BURST_INCR));
      post(fillers[index]);
    end
    step(120);
    fabric_b_delay_min = 2;
    fabric_b_delay_max = 12;
    stalled = make_read(2, 0, port_base(2) + 32'h2_0000, 256, 3, BURST_INCR);
    issue(stalled);
    wait_port(2, 3000, "writes stalled for a free line");
    other = 0;
    foreach (fillers[index])
      if (fillers[index].w_last_edge >= 0 && fillers[index].w_last_edge < stalled.ar_edge &&
          fillers[index].b_edge > stalled.ar_edge)
        other++;
    info($sformatf("%0d writes were waiting for a free line when the read arrived", other));
    reg_write(REG_AGE_LIMIT, AGE_RESET);
    settle("writes stalled for a free line");

    // release cycle on every port with the AR channel free
    since = cycle;
    for (int port = 0; port < 4; port++) begin
      held[port] = port_base(port) + 32'h3000;
      fabric_b_release[held[port]] = -1;
      issue(make_write(port, 6, held[port], 1, 3, BURST_INCR));
      issue(make_read(port, 6, held[port], 4, 3, BURST_INCR));
    end
    for (int port = 0; port < 4; port++)
      wait_line(held[port], 300, "release cycle");
    step(40);
    start = cycle + 3;
    for (int port = 0; port < 4; port++)
      fabric_b_release[held[port]] = start + port;
    wait_masters(800, "release cycle");
    for (int port = 0; port < 4; port++) begin
      if (b_edge_of(held[port]) != start + port + 1)
        fail($sformatf("release cycle: bench presented the B of %08h at %0d, planned %0d",
                       held[port], b_edge_of(held[port]), start + port + 1));
      check_release(read_id(port, 6), since, b_edge_of(held[port]), 1, "release cycle");
    end

    // a busy AR channel delays the AR, not the release
    line_a = port_base(1) + 32'h3400;
    fabric_b_release[line_a] = -1;
    since = cycle;
    issue(make_write(1, 6, line_a, 1, 3, BURST_INCR));
    issue(make_read(1, 6, line_a, 2, 3, BURST_INCR));
    wait_line(line_a, 300, "busy AR channel");
    fabric_ar_stall = 1;
    step(2);
    post(make_read(3, 11, port_base(3) + 32'h9000, 2, 3, BURST_INCR));
    step(20);
    fabric_b_release[line_a] = cycle + 1;
    step(12);
    fabric_ar_stall = 0;
    wait_masters(600, "busy AR channel");
    taken = -1;
    valid = -1;
    foreach (fabric_ar_log[index]) begin
      if (fabric_ar_log[index].edge_at < since)
        continue;
      if (fabric_ar_log[index].id == read_id(3, 11))
        taken = fabric_ar_log[index].edge_at;
      if (fabric_ar_log[index].id == read_id(1, 6) && valid < 0)
        valid = fabric_ar_log[index].valid_edge;
    end
    if (taken < 0 || valid != taken + 1)
      fail($sformatf("busy AR channel: held read's ARVALID first sampled at %0d, the blocking AR was taken at %0d",
                     valid, taken));
    check_release(read_id(1, 6), since, b_edge_of(line_a), 0, "busy AR channel");

    // reads on all four ports with ARREADY toggling
    fabric_ar_ready_pct = 50;
    since = cycle;
    for (int port = 0; port < 4; port++) begin
      held[port] = port_base(port) + 32'h3800;
      fabric_b_release[held[port]] = -1;
      issue(make_write(port, 4, held[port] + 32'h28, 3, 3, BURST_INCR));
      issue(make_read(port, 4, held[port] + 32'h20, 12, 3, BURST_INCR));
      post(make_read(port, 12, port_base(port) + 32'h9400, 8, 3, BURST_INCR));
      order[port] = port;
    end
    for (int port = 0; port < 4; port++)
      wait_line(held[port], 300, "ARREADY toggling");
    for (int port = 3; port > 0; port--) begin
      other        = random_range(0, port);
      swap         = order[port];
      order[port]  = order[other];
      order[other] = swap;
    end
    for (int index = 0; index < 4; index++) begin
      fabric_b_release[held[order[index]]] = cycle + 1;
      step(random_range(0, 3));
    end
    wait_masters(1500, "ARREADY toggling");
    for (int port = 0; port < 4; port++)
      check_release(read_id(port, 4), since, b_edge_of(held[port]), 0, "ARREADY toggling");
    fabric_ar_ready_pct = 100;

    reads_ahead_of_writes();
    lines_drained_at_once();
    epochs_under_held_reads();

    // a write between two reads of its ID, at several spacings
    read_write_read(0, 0, 1, 1, 0);
    read_write_read(1, 1, 1, 0, 0);
    read_write_read(2, 2, 1, 1, 1);
    read_write_read(3, 3, 1, 0, 1);
    read_write_read(0, 4, 2, 1, 0);
    read_write_read(1, 5, 3, 0, 1);
    settle("read, write, read");

    // B of the first write swept over the stream's eight-cycle pattern
    fabric_b_delay_min = STREAM_B_DELAY;
    fabric_b_delay_max = STREAM_B_DELAY + 8;
    for (int phase = 0; phase < 8; phase++)
      reads_before_stream(phase % 4, phase, phase % 2);
    fabric_b_delay_min = 2;
    fabric_b_delay_max = 12;
    settle("reads before a stream");

    // every ID of every port through all four epochs
    fork
      epoch_ring(0);
      epoch_ring(1);
      epoch_ring(2);
      epoch_ring(3);
    join
    settle("epoch ring");

    fork
      write_beside_held_reads(0);
      write_beside_held_reads(1);
      write_beside_held_reads(2);
      write_beside_held_reads(3);
    join
    settle("write beside held reads");

    // A slow R keeps every read data entry of each port in use.
    fabric_r_delay_min = 20;
    fabric_r_delay_max = 24;
    fork
      read_depth(0);
      read_depth(1);
      read_depth(2);
      read_depth(3);
    join
    fork
      entry_pairs(0);
      entry_pairs(1);
      entry_pairs(2);
      entry_pairs(3);
    join
    fabric_r_delay_min = 2;
    fabric_r_delay_max = 8;

    finish_image("barrier");
    reg_expect(REG_ERR_STATUS, 32'h0, 32'h7, "no error bit after barrier run");
  endtask

  // a read must not wait for writes of its ID that came after it
  task automatic reads_ahead_of_writes();
    logic [31:0] region[4];
    logic [31:0] early;
    longint      since;
    int          expected[4];
    zone_burst   read;
    zone_burst   write;
    since = cycle;
    for (int port = 1; port < 4; port++) begin
      region[port] = port_base(port) + 32'h4000;
      for (int index = 0; index < 4; index++)
        fabric_b_release[region[port] + 32'(64 * index)] = -1;
    end

    // zone 1: write, two reads, then the writes
    early = port_base(1) + 32'h4400;
    fabric_b_release[early] = -1;
    issue(make_write(1, 13, early + 32'h8, 1, 3, BURST_INCR));
    issue(make_read(1, 13, early, 2, 3, BURST_INCR));
    issue(make_read(1, 13, region[1], 2, 3, BURST_INCR));
    for (int index = 0; index < 4; index++)
      post(make_write(1, 13, region[1] + 32'(64 * index), 8, 3, BURST_INCR));

    // zone 2: AW one cycle behind the AR
    read  = make_read(2, 13, region[2], 4, 3, BURST_INCR);
    write = make_write(2, 13, region[2], 8, 3, BURST_INCR);
    write.address_delay = 1;
    post(read);
    post(write);
    for (int index = 1; index < 4; index++)
      post(make_write(2, 13, region[2] + 32'(64 * index + 8), 1, 3, BURST_INCR));

    // zone 3: the writes after the AR is taken
    issue(make_read(3, 13, region[3] + 32'h20, 2, 3, BURST_INCR));
    for (int index = 0; index < 4; index++)
      post(make_write(3, 13, region[3] + 32'(64 * index), 8, 3, BURST_INCR));
    reg_write(REG_FLUSH, 32'h1);

    step(30);
    fabric_b_release[early] = cycle + 1;
    step(60);
    expected = '{0, 2, 1, 1};
    for (int port = 1; port < 4; port++) begin
      for (int index = 0; index < 4; index++)
        if (b_edge_of(region[port] + 32'(64 * index)) >= 0)
          fail($sformatf("reads ahead of writes: bench returned the held B of %08h",
                         region[port] + 32'(64 * index)));
      if (reads_issued(read_id(port, 13), since) != expected[port])
        fail($sformatf("reads ahead of writes: zone %0d issued %0d reads, expected %0d, with later writes held",
                       port, reads_issued(read_id(port, 13), since), expected[port]));
    end
    check_release(read_id(1, 13), since, b_edge_of(early), 0, "reads ahead of writes");

    for (int port = 1; port < 4; port++)
      for (int index = 0; index < 4; index++)
        fabric_b_release.delete(region[port] + 32'(64 * index));
    wait_masters(800, "reads ahead of writes");
    settle("reads ahead of writes");
  endtask

  // lines closed and drained right after allocation, their B without delay
  task automatic drained_at_once(int port, bit by_age);
    logic [31:0] line;
    zone_burst   write;
    zone_burst   read;
    line = port_base(port) + 32'h4C00;
    for (int round = 0; round < 2; round++) begin
      if (by_age) begin
        post(make_write(port, 15, line + 32'hC0, 1, 3, BURST_INCR));
        wait_port(port, 200, "line closed by age at once");
      end else begin
        post(make_write(port, 14, line, 8, 3, BURST_INCR));
        wait_port(port, 200, "full line drained at once");
        for (int delay = 0; delay < 2; delay++) begin
          write = make_write(port, 14, line + 32'(64 * (delay + 1) + 8), 1, 3, BURST_INCR);
          read  = make_read(port, 14, line + 32'(64 * (delay + 1)), 2, 3, BURST_INCR);
          read.address_delay = delay;
          post(write);
          post(read);
          wait_port(port, 200, "line closed by a read at once");
        end
      end
    end
  endtask

  task automatic lines_drained_at_once();
    fabric_b_delay_min = 0;
    fabric_b_delay_max = 1;
    reg_write(REG_AGE_LIMIT, 32'd0);
    step(8);
    fork
      drained_at_once(0, 0);
      drained_at_once(1, 0);
      drained_at_once(2, 0);
      drained_at_once(3, 0);
    join
    reg_write(REG_AGE_LIMIT, 32'd1);
    step(8);
    fork
      drained_at_once(0, 1);
      drained_at_once(1, 1);
      drained_at_once(2, 1);
      drained_at_once(3, 1);
    join
    fabric_b_delay_min = 2;
    fabric_b_delay_max = 12;
    reg_write(REG_AGE_LIMIT, AGE_RESET);
    settle("lines drained at once");
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 4; index++)
        void'(line_writes(port, port_base(port) + 32'h4C00 + 32'(64 * index), "lines drained at once"));
    reg_expect(REG_ERR_STATUS, 32'h0, 32'h7, "no error bit after lines drained at once");
  endtask

  // Two reads of one ID with no write between them, then a stream of full
  // lines of that ID, one every 8 cycles, each B held longer than that. The
  // second read shares the epoch of the stream but waits only for the write
  // ahead of both, so it leaves with the first while the stream runs on.
  localparam int STREAM_B_DELAY = 12;
  localparam int STREAM_LINES   = 48;
  localparam int STREAM_AFTER   = 8;
  localparam int RELEASE_SLACK  = 6;

  task automatic reads_before_stream(int port, int phase, bit same_line);
    logic [31:0] line;
    logic [31:0] region;
    zone_burst   first_read;
    zone_burst   second_read;
    longint      since;
    longint      b_edge;
    longint      latest;
    int          issued;
    int          later_lines;
    string       what;
    what   = $sformatf("reads before a stream, zone %0d phase %0d", port, phase);
    line   = port_base(port) + 32'h7_0000 + 32'(32'h1000 * phase);
    region = line + 32'h40;
    since  = cycle;
    fabric_b_release[line] = -1;
    issue(make_write(port, 5, line + 32'h8, 1, 3, BURST_INCR));

    first_read  = make_read(port, 5, line, 2, 3, BURST_INCR);
    second_read = make_read(port, 5, same_line ? line + 32'h10 : region + 32'h100, 2, 3, BURST_INCR);
    post(first_read);
    post(second_read);
    issue_wait(second_read, 100);
    if (second_read.ar_edge != first_read.ar_edge + 1)
      fail($sformatf("%s: bench took the reads at %0d and %0d, not back to back", what, first_read.ar_edge,
                     second_read.ar_edge));

    for (int index = 0; index < STREAM_LINES; index++)
      post(make_write(port, 5, region + 32'(64 * index), 8, 3, BURST_INCR));
    step(60 + phase);
    fabric_b_release[line] = cycle + 1;
    wait_b(line, 100, what);
    b_edge = b_edge_of(line);
    wait_done(second_read, 300, what);

    // both reads within the release loop of that B
    check_release(read_id(port, 5), since, b_edge, 0, what);
    issued = 0;
    latest = -1;
    foreach (fabric_ar_log[index]) begin
      if (fabric_ar_log[index].id != read_id(port, 5) || fabric_ar_log[index].edge_at < since)
        continue;
      issued++;
      latest = fabric_ar_log[index].valid_edge > latest ? fabric_ar_log[index].valid_edge : latest;
    end
    if (issued != 2 || latest > b_edge + 4 + RELEASE_SLACK)
      fail($sformatf("%s: %0d reads issued, the last at %0d, B of the write ahead at %0d (latest allowed %0d)",
                     what, issued, latest, b_edge, b_edge + 4 + RELEASE_SLACK));

    // the stream must still have been running
    wait_port(port, 3000, what);
    later_lines = 0;
    foreach (fabric_aw_log[index])
      if (fabric_aw_log[index].addr >= region && fabric_aw_log[index].addr < region + 32'(64 * STREAM_LINES) &&
          fabric_aw_log[index].valid_edge > latest)
        later_lines++;
    if (later_lines < STREAM_AFTER)
      fail($sformatf("%s: bench stream had only %0d lines left after the reads, not %0d", what, later_lines,
                     STREAM_AFTER));
  endtask

  // Three reads of one ID held with a write ahead of each, so each AR moves
  // the epoch on, and a fourth waiting for a credit wraps the epoch ring.
  task automatic epochs_under_held_reads();
    logic [31:0] line[5];
    longint      since;
    zone_burst   read[5];
    longint      complete;
    since    = cycle;
    complete = -1;
    for (int index = 0; index < 5; index++) begin
      line[index] = port_base(0) + 32'h4800 + 32'(64 * index);
      read[index] = make_read(0, 10, line[index] + 32'(8 * index), 2, 3, BURST_INCR);
      fabric_b_release[line[index]] = -1;
    end
    for (int index = 0; index < 4; index++) begin
      issue(make_write(0, 10, line[index] + 32'(8 * index), 1, 3, BURST_INCR));
      issue(read[index]);
    end
    issue(make_write(0, 10, line[4] + 32'h20, 1, 3, BURST_INCR));
    post(read[4]);
    step(40);
    expect_reads(0, "no write complete", since);

    // completed out of order, the head still waits
    fabric_b_release[line[1]] = cycle + 1;
    fabric_b_release[line[2]] = cycle + 1;
    step(40);
    expect_reads(0, "second and third writes complete", since);
    fabric_b_release[line[0]] = cycle + 1;
    step(60);
    expect_reads(3, "first three writes complete", since);
    fabric_b_release[line[4]] = cycle + 1;
    step(40);
    expect_reads(3, "fifth write complete", since);
    fabric_b_release[line[3]] = cycle + 1;
    wait_port(0, 400, "epochs under held reads");
    expect_reads(5, "every write complete", since);
    for (int index = 0; index < 5; index++) begin
      if (b_edge_of(line[index]) > complete)
        complete = b_edge_of(line[index]);
      foreach (fabric_ar_log[entry])
        if (fabric_ar_log[entry].id == read_id(0, 10) && fabric_ar_log[entry].addr == read[index].addr &&
            fabric_ar_log[entry].edge_at >= since && fabric_ar_log[entry].valid_edge < complete + 4)
          fail($sformatf("epochs under held reads: read %0d ARVALID sampled at %0d, its last write's B at %0d",
                         index + 1, fabric_ar_log[entry].valid_edge, complete));
    end
    settle("epochs under held reads");
  endtask

  // A read, a write and a second read of one ID. The AW is taken gap edges
  // after the first AR and the second AR behind edges after the AW, so a
  // gap of 1 puts the three on the order channel in consecutive cycles. The
  // second read must wait for the B of every line of the write and return
  // its bytes, while the first read waits for none of them.
  task automatic read_write_read(int port, int round, int gap, int behind, bit crossing);
    logic [31:0] line;
    logic [31:0] next_line;
    zone_burst   first_read;
    zone_burst   write;
    zone_burst   second_read;
    longint      since;
    longint      released;
    string       what;
    what      = $sformatf("read, write, read of zone %0d, round %0d", port, round);
    line      = port_base(port) + 32'h5_8000 + 32'(32'h100 * round);
    next_line = line + 32'h40;
    fabric_b_release[line]      = -1;
    fabric_b_release[next_line] = -1;

    first_read  = make_read(port, 6, line, 8, 3, BURST_INCR);
    write       = crossing ? make_write(port, 6, line + 32'h30, 4, 3, BURST_INCR) :
                             make_write(port, 6, line + 32'h8, 2, 3, BURST_INCR);
    second_read = make_read(port, 6, crossing ? line + 32'h20 : line, 8, 3, BURST_INCR);
    write.address_delay       = gap;
    second_read.address_delay = gap + behind - 1;
    since = cycle;
    post(first_read);
    post(write);
    post(second_read);
    issue_wait(second_read, 100);
    if (write.aw_edge != first_read.ar_edge + gap ||
        second_read.ar_edge != write.aw_edge + behind)
      fail($sformatf("bench: %s: AR at %0d, AW at %0d, AR at %0d, not %0d and %0d edges apart", what,
                     first_read.ar_edge, write.aw_edge, second_read.ar_edge, gap, behind));

    // first read out, second held on the write's lines
    wait_done(first_read, 200, what);
    wait_line(line, 200, what);
    if (crossing)
      wait_line(next_line, 200, what);
    step(30);
    if (reads_issued(read_id(port, 6), since) != 1)
      fail($sformatf("%s: %0d fabric reads with the write's B held, expected the first read's 1", what,
                     reads_issued(read_id(port, 6), since)));

    // the later line's B first when the write has two
    if (crossing) begin
      fabric_b_release[next_line] = cycle + 1;
      wait_b(next_line, 100, what);
      step(20);
      if (reads_issued(read_id(port, 6), since) != 1)
        fail($sformatf("%s: second read issued with the first line's B still held", what));
    end
    released = cycle;
    fabric_b_release[line] = cycle + 1;
    wait_done(second_read, 300, what);
    check_release(read_id(port, 6), released, b_edge_of(line), 1, what);
    check_written(second_read, write, what);
  endtask

  // the write's bytes in a size-3 read that covers them
  function automatic void check_written(zone_burst read, zone_burst write, string what);
    logic [31:0] address;
    int          offset;
    for (int beat = 0; beat < write.beats(); beat++) begin
      address = write.beat_address(beat) & ~32'd7;
      offset  = int'(address - read.addr) / 8;
      for (int lane = 0; lane < 8; lane++)
        if (write.strb[beat][lane] && read.data[offset][8 * lane +: 8] !== write.data[beat][8 * lane +: 8]) begin
          fail($sformatf("%s: read byte %08h is %02h, written %02h", what, address + 32'(lane),
                         read.data[offset][8 * lane +: 8], write.data[beat][8 * lane +: 8]));
          return;
        end
    end
  endfunction

  // Each read is held behind the write of its epoch until the bench returns
  // that write's B, four rounds per ID so that every epoch is used.
  task automatic epoch_ring(int port);
    logic [31:0] line;
    zone_burst   write;
    zone_burst   read;
    for (int id = 0; id < 16; id++) begin
      for (int round = 0; round < 4; round++) begin
        line = port_base(port) + 32'h5_0000 + 32'(64 * (4 * id + round));
        fabric_b_release[line] = -1;
        write = make_write(port, id, line + 32'(8 * round), 1, 3, BURST_INCR);
        issue(write);
        wait_done(write, 100, "epoch ring write");
        read = make_read(port, id, line, 2, 3, BURST_INCR);
        issue(read);
        wait_line(line, 200, "epoch ring");
        fabric_b_release[line] = cycle + 1;
        wait_done(read, 300, "epoch ring read");
        check_release_window(read_id(port, id), read.ar_edge, b_edge_of(line), 8,
                             $sformatf("epoch ring, zone %0d ID %0d round %0d", port, id, round));
      end
    end
  endtask

  // Three held reads take every order credit of the port. A write of another
  // ID must still meet the B latency bound.
  task automatic write_beside_held_reads(int port);
    logic [31:0] line[3];
    zone_burst   write;
    longint      later;
    for (int index = 0; index < 3; index++) begin
      line[index] = port_base(port) + 32'h5_4000 + 32'(64 * index);
      fabric_b_release[line[index]] = -1;
      issue(make_write(port, 1 + index, line[index] + 32'h8, 1, 3, BURST_INCR));
      issue(make_read(port, 1 + index, line[index], 1, 3, BURST_INCR));
    end
    for (int index = 0; index < 3; index++)
      wait_line(line[index], 200, "write beside held reads");
    write = make_write(port, 5, port_base(port) + 32'h5_4100, 1, 3, BURST_INCR);
    issue(write);
    wait_done(write, 40, "write beside held reads");
    later = write.aw_edge > write.w_last_edge ? write.aw_edge : write.w_last_edge;
    if (write.b_first_edge < 0 || write.b_first_edge - later - 1 > 6)
      fail($sformatf("zone %0d: write beside three held reads answered at %0d, AW %0d, last W %0d", port,
                     write.b_first_edge, write.aw_edge, write.w_last_edge));
    for (int index = 0; index < 3; index++)
      fabric_b_release[line[index]] = cycle + 1;
    wait_port(port, 400, "write beside held reads");
  endtask

  // Single-beat reads of one ID on random lanes, with a two-piece read every
  // fifth, so that pieces of one ID sit in every entry in every age order.
  task automatic read_depth(int port);
    logic [31:0] base;
    base = port_base(port) + 32'h6_0000;
    for (int index = 0; index < 24; index++) begin
      if (index % 5 == 4)
        post(make_read(port, 9, base + 32'(64 * index + 63), 2, 0, BURST_INCR));
      else
        post(make_read(port, 9, base + 32'(64 * index + 8 * random_range(0, 7)), 1, 3, BURST_INCR));
    end
    wait_port(port, 2000, "read data entries");
  endtask

  // The read data entries fill in order from an empty queue. Each pair of
  // entries gets one ID and every other entry another, so the older of the
  // pair alone must take the first beat of that ID.
  task automatic entry_pairs(int port);
    logic [31:0] base;
    base = port_base(port) + 32'h6_8000;
    for (int older = 0; older < 8; older++) begin
      for (int younger = older + 1; younger < 8; younger++) begin
        for (int entry = 0; entry < 8; entry++)
          post(make_read(port, entry == older || entry == younger ? 10 : 11,
                         base + 32'(64 * entry + 8 * random_range(0, 7)), 1, 3, BURST_INCR));
        wait_port(port, 400, "pairs of read data entries");
      end
    end
  endtask

  function automatic void expect_reads(int expected, string what, longint since);
    if (reads_issued(read_id(0, 10), since) != expected)
      fail($sformatf("epochs under held reads, %s: %0d reads issued, expected %0d", what,
                     reads_issued(read_id(0, 10), since), expected));
  endfunction

  // ==========================================================================
  // same_line
  // ==========================================================================
  logic [31:0] merged_line[4];
  logic [31:0] filled_line[4][2];
  logic [31:0] closed_line[4][2];
  logic [31:0] read_closed[4][5];
  logic [31:0] stale_line[4][4];

  task automatic same_line_port(int port);
    logic [31:0] base;
    logic [31:0] line;
    zone_burst   write;
    zone_burst   read;
    zone_burst   first;
    zone_burst   second;
    zone_burst   third;
    base = port_base(port) + 32'h5000;

    // AR 0..3 cycles behind a miss, to the missed line and to another line
    for (int delay = 0; delay < 4; delay++) begin
      for (int other = 0; other < 2; other++) begin
        line  = base + 32'(128 * (2 * delay + other));
        write = make_write(port, 1, line + 32'h8, 1, 3, BURST_INCR);
        read  = make_read(port, 1, line + (other ? 32'h40 : 32'h0), 2, 3, BURST_INCR);
        read.address_delay = delay;
        post(write);
        post(read);
        wait_done(read, 200, $sformatf("AR %0d cycles behind a miss (age closing off)", delay));
        wait_port(port, 200, "AR behind a miss");
      end
    end

    // back-to-back beats to one word, then to the rest of the line
    line = base + 32'h1000;
    merged_line[port] = line;
    for (int index = 0; index < 10; index++)
      post(make_write(port, 2, line + 32'h8, 1, 3, BURST_INCR));
    for (int index = 0; index < 4; index++)
      post(make_write(port, 2, line + 32'(16 + 8 * index), 1, 3, BURST_INCR, 50));
    for (int index = 0; index < 3; index++)
      post(make_write(port, 2, line, 2, 3, BURST_INCR));
    post(make_strobed(port, 2, line + 32'h30, 8'h0F));
    post(make_strobed(port, 2, line + 32'h30, 8'hF0));
    post(make_strobed(port, 2, line + 32'h30, 8'h3C));
    wait_port(port, 400, "back-to-back writes to one line");

    // halves of one word, then of one bank entry, on a new line
    line   = base + 32'h4000;
    first  = make_strobed(port, 6, line + 32'h18, 8'h0F);
    second = make_strobed(port, 6, line + 32'h18, 8'hF0);
    post(first);
    post(second);
    keep(first, "first strobes of a new line");
    keep(second, "second strobes of a new line");
    first  = make_strobed(port, 6, line + 32'h40, 8'hC3);
    second = make_strobed(port, 6, line + 32'h48, 8'h3C);
    post(first);
    post(second);
    keep(first, "first strobes of a new bank entry");
    keep(second, "second strobes of a new bank entry");
    wait_port(port, 200, "strobes of a new line");

    // two writes fill a line, a third follows in the next cycle
    line = base + 32'h4100;
    filled_line[port][0] = line;
    post(make_write(port, 7, line, 7, 3, BURST_INCR));
    post(make_write(port, 7, line + 32'h38, 1, 3, BURST_INCR));
    third = make_write(port, 7, line + 32'h8, 1, 3, BURST_INCR);
    post(third);
    keep(third, "write behind a line filled by 7 + 1 beats");
    line = base + 32'h4140;
    filled_line[port][1] = line;
    post(make_write(port, 7, line, 4, 3, BURST_INCR));
    post(make_write(port, 7, line + 32'h20, 4, 3, BURST_INCR));
    third = make_write(port, 7, line + 32'h28, 1, 3, BURST_INCR);
    post(third);
    keep(third, "write behind a line filled by 4 + 4 beats");
    wait_port(port, 400, "write behind a full line");

    // write, AR, write of one ID on consecutive cycles
    for (int gap = 0; gap < 2; gap++) begin
      line   = base + 32'h4200 + 32'(64 * gap);
      first  = make_write(port, 8, line + 32'h10, 1, 3, BURST_INCR);
      read   = make_read(port, 8, line, 4, 3, BURST_INCR);
      second = make_write(port, 8, line + 32'h10, 1, 3, BURST_INCR);
      read.address_delay   = 1;
      second.address_delay = 1 + gap;
      second.w_delay       = 1 + gap;
      post(first);
      post(read);
      post(second);
      keep(second, "write behind a read that closed its line");
      closed_line[port][gap] = line;
      wait_done(read, 400, "read between two writes");
      if (read.r_last_edge >= 0 && read.data[2] != first.data[0] && read.data[2] != second.data[0])
        fail($sformatf("read between two writes of zone %0d returned %016h, first write %016h, second %016h",
                       port, read.data[2], first.data[0], second.data[0]));
      wait_port(port, 400, "read between two writes");
    end

    // AR of the ID of an open line, and a write to that line from one cycle
    // before the AR to three cycles after it
    for (int offset = -1; offset <= 3; offset++) begin
      line   = base + 32'h4400 + 32'(64 * (offset + 1));
      first  = make_write(port, 10, line + 32'h8, 1, 3, BURST_INCR);
      post(first);
      wait_done(first, 100, "write that opens a line");
      step(4);
      read   = make_read(port, 10, line, 2, 3, BURST_INCR);
      second = make_write(port, 10, line + 32'h10, 1, 3, BURST_INCR);
      read.address_delay   = offset < 0 ? -offset : 0;
      second.address_delay = offset > 0 ? offset : 0;
      second.w_delay       = second.address_delay;
      post(read);
      post(second);
      keep(first, "write ahead of a read that closes its line");
      keep(second, $sformatf("write %0d cycles after a read that closes its line", offset));
      read_closed[port][offset + 1] = line;
      wait_done(read, 400, "read that closes a line under a write");
      wait_port(port, 400, "write to a line its read closes");
      if (second.aw_edge - read.ar_edge != offset)
        fail($sformatf("bench: zone %0d took the write %0d cycles after the read, not %0d", port,
                       second.aw_edge - read.ar_edge, offset));
    end
  endtask

  // A line freed with the tag of one address is allocated to another while
  // a write to the old address follows 0 to 3 cycles behind. That write must
  // open a line of its own.
  task automatic stale_tag(int port);
    logic [31:0] old_line;
    logic [31:0] new_line;
    zone_burst   write;
    zone_burst   late;
    zone_burst   read;
    for (int gap = 0; gap < 4; gap++) begin
      old_line = port_base(port) + 32'h1_4000 + 32'(128 * gap);
      new_line = old_line + 32'h40;
      stale_line[port][gap] = old_line;
      write = make_write(port, 11, old_line + 32'h8, 1, 3, BURST_INCR);
      read  = make_read(port, 11, old_line, 1, 3, BURST_INCR);
      post(write);
      post(read);
      keep(write, "write that leaves its tag on a freed line");
      wait_done(read, 300, "read that frees a line");
      step(8);

      write = make_write(port, 11, new_line + 32'h20, 1, 3, BURST_INCR);
      late  = make_write(port, 11, old_line + 32'h30, 1, 3, BURST_INCR);
      late.address_delay = gap;
      late.w_delay       = gap;
      post(write);
      post(late);
      keep(write, "write that takes a freed line");
      keep(late, $sformatf("write to the old tag of a line taken %0d cycles before", gap));
      wait_done(late, 200, "write to the old tag of a freed line");
      if (late.aw_edge - write.aw_edge != gap + 1)
        fail($sformatf("bench: zone %0d took the write to the old tag %0d cycles after the other, not %0d",
                       port, late.aw_edge - write.aw_edge, gap + 1));
      read = make_read(port, 11, new_line, 1, 3, BURST_INCR);
      post(read);
      wait_port(port, 400, "lines after a stale tag");
    end
  endtask

  // fabric write IDs under which one line of one port went out
  function automatic string line_ids(int port, logic [31:0] line_address);
    string text;
    text = "";
    foreach (fabric_aw_log[index])
      if (fabric_aw_log[index].addr == line_address && int'(fabric_aw_log[index].id[7:6]) == port)
        text = {text, $sformatf(" %02h", fabric_aw_log[index].id)};
    return text;
  endfunction

  function automatic void check_stale_tag(int port);
    logic [31:0] old_line;
    logic [7:0]  first_id;
    logic [7:0]  taken_id;
    for (int gap = 0; gap < 4; gap++) begin
      old_line = stale_line[port][gap];
      first_id = '1;
      taken_id = '0;
      foreach (fabric_aw_log[index]) begin
        if (int'(fabric_aw_log[index].id[7:6]) != port)
          continue;
        if (fabric_aw_log[index].addr == old_line && first_id == '1)
          first_id = fabric_aw_log[index].id;
        if (fabric_aw_log[index].addr == old_line + 32'h40)
          taken_id = fabric_aw_log[index].id;
      end
      if (first_id != taken_id)
        fail($sformatf("bench: zone %0d line %08h went out as %02h and the next line as %02h, so no freed line was retaken",
                       port, old_line, first_id, taken_id));
      if (line_writes(port, old_line, "write to an old tag") != 2)
        fail($sformatf("write to the old tag of a retaken line, zone %0d gap %0d: line %08h went out as%s, not twice",
                       port, gap, old_line, line_ids(port, old_line)));
      if (line_writes(port, old_line + 32'h40, "retaken line") != 1)
        fail($sformatf("retaken line %08h of zone %0d went out as%s, not once", old_line + 32'h40, port,
                       line_ids(port, old_line + 32'h40)));
    end
  endfunction

  task automatic same_line_age(int port);
    logic [31:0] line;
    zone_burst   write;
    zone_burst   read;
    line = port_base(port) + 32'h7000;

    // one ID on one word, another ID on other bytes of the line
    for (int index = 0; index < 24; index++) begin
      post(make_write(port, 3, line, 1, 3, BURST_INCR));
      if (index % 3 == 0)
        post(make_write(port, 4, line + 32'h20, 1, 3, BURST_INCR));
    end
    for (int index = 0; index < 6; index++)
      post(make_write(port, 3, line + 32'h8, 2, 3, BURST_INCR, 70));
    wait_port(port, 1500, "writes at age limit 1");

    // AR one cycle behind a miss
    write = make_write(port, 5, line + 32'h48, 1, 3, BURST_INCR);
    read  = make_read(port, 5, line + 32'h40, 2, 3, BURST_INCR);
    read.address_delay = 1;
    post(write);
    post(read);
    post(make_read(port, 3, line, 4, 3, BURST_INCR));
    wait_port(port, 600, "AR behind a miss at age limit 1");
  endtask

  task automatic test_same_line();
    longint since;
    watchdog_cycles = 20000;
    irq_quiet       = 1;
    reg_write(REG_AGE_LIMIT, 32'd0);
    step(8);
    fork
      same_line_port(0);
      same_line_port(1);
      same_line_port(2);
      same_line_port(3);
    join
    settle("same_line, age closing off");
    for (int port = 0; port < 4; port++)
      if (fabric_writes_to(merged_line[port]) != 1)
        fail($sformatf("back-to-back writes of one ID to line %08h went out as %0d fabric writes, not 1",
                       merged_line[port], fabric_writes_to(merged_line[port])));
    check_kept();

    // the full line and the line closed by the read go out alone
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < 2; index++) begin
        if (line_writes(port, filled_line[port][index], "write behind a full line") != 2)
          fail($sformatf("write behind full line %08h: %0d fabric writes, not 2", filled_line[port][index],
                         fabric_writes_to(filled_line[port][index])));
        if (line_writes(port, closed_line[port][index], "write behind a read") != 2)
          fail($sformatf("write behind a read that closed line %08h: %0d fabric writes, not 2",
                         closed_line[port][index], fabric_writes_to(closed_line[port][index])));
      end

      // a write taken after the AR never merges into the line the AR closed
      for (int offset = -1; offset <= 3; offset++)
        if (line_writes(port, read_closed[port][offset + 1], "write to a line its read closes") !=
            (offset > 0 ? 2 : 1))
          fail($sformatf("write %0d cycles after a read of its ID, zone %0d: line %08h went out as%s",
                         offset, port, read_closed[port][offset + 1], line_ids(port, read_closed[port][offset + 1])));
    end

    // freed lines retaken under a write to their old tag
    fork
      stale_tag(0);
      stale_tag(1);
      stale_tag(2);
      stale_tag(3);
    join
    settle("stale tags");
    for (int port = 0; port < 4; port++)
      check_stale_tag(port);
    check_kept();

    reg_write(REG_AGE_LIMIT, 32'd1);
    step(8);
    fork
      same_line_age(0);
      same_line_age(1);
      same_line_age(2);
      same_line_age(3);
    join

    // every line of every port open at once, round 1 with the IDs complemented
    reg_write(REG_AGE_LIMIT, 32'd0);
    settle("before every line");
    for (int round = 0; round < 2; round++) begin
      since = cycle;
      fork
        lines_in_every_group(0, round);
        lines_in_every_group(1, round);
        lines_in_every_group(2, round);
        lines_in_every_group(3, round);
      join
      settle("every line");
      for (int port = 0; port < 4; port++)
        check_every_line(port, every_line_region(port, round), since);
    end

    // every line filled by halves, age closing still off
    since = cycle;
    fork
      fill_every_line(0);
      fill_every_line(1);
      fill_every_line(2);
      fill_every_line(3);
    join
    settle("filled lines");
    for (int port = 0; port < 4; port++)
      check_every_line(port, filled_region(port), since);

    reg_write(REG_AGE_LIMIT, AGE_RESET);
    finish_image("same_line");
  endtask

  function automatic logic [31:0] every_line_region(int port, int round);
    return port_base(port) + 32'h1_8000 + 32'(round) * 32'h1000;
  endfunction

  // Two writes of one ID to each line, the second on another word, then one
  // read per ID, which closes both lines of that ID.
  task automatic lines_in_every_group(int port, int round);
    logic [31:0] region;
    int          id;
    region = every_line_region(port, round);
    for (int pass = 0; pass < 2; pass++) begin
      for (int index = 0; index < ZONE_LINES; index++) begin
        id = round == 0 ? index % 16 : 15 - index % 16;
        post(make_write(port, id, region + 32'(64 * index + 8 * ((index + 3 * pass) % 8)), 1, 3, BURST_INCR));
      end
      wait_port(port, 800, "writes to every line");
    end
    for (int id = 0; id < 16; id++)
      post(make_read(port, id, region + 32'(64 * (round == 0 ? id : 15 - id)), 8, 3, BURST_INCR));
    wait_port(port, 1500, "reads of every line");
  endtask

  // each line went out once, and the port used every line index
  function automatic void check_every_line(int port, logic [31:0] region, longint since);
    logic [ZONE_LINES-1:0] used;
    logic [31:0]           address;
    used = '0;
    for (int index = 0; index < ZONE_LINES; index++)
      if (line_writes(port, region + 32'(64 * index), "every line") != 1)
        fail($sformatf("every line: zone %0d line %08h went out %0d times, not once, %s", port,
                       region + 32'(64 * index), fabric_writes_to(region + 32'(64 * index)),
                       board.line_history(port, region + 32'(64 * index))));
    foreach (fabric_aw_log[index]) begin
      address = fabric_aw_log[index].addr;
      if (int'(fabric_aw_log[index].id[7:6]) == port && fabric_aw_log[index].edge_at >= since &&
          address >= region && address < region + 32'(64 * ZONE_LINES))
        used[fabric_aw_log[index].id[5:0]] = 1'b1;
    end
    if (~used != '0)
      fail($sformatf("every line: zone %0d left line indices %08h unused with %0d lines open", port, ~used,
                     ZONE_LINES));
  endfunction

  function automatic logic [31:0] filled_region(int port);
    return port_base(port) + 32'h1_B000;
  endfunction

  // The lower half of each line comes as two back-to-back writes of one ID,
  // so that the second takes its line index from the allocate stage. With
  // age closing off, only the full rule can send a line before the flush.
  task automatic fill_every_line(int port);
    logic [31:0] line;
    longint      start;
    for (int index = 0; index < ZONE_LINES; index++) begin
      line = filled_region(port) + 32'(64 * index);
      post(make_write(port, index % 16, line, 2, 3, BURST_INCR));
      post(make_write(port, index % 16, line + 32'h10, 2, 3, BURST_INCR));
    end
    wait_port(port, 800, "lower halves of every line");
    step(40);
    for (int index = 0; index < ZONE_LINES; index++) begin
      line = filled_region(port) + 32'(64 * index);
      if (fabric_writes_to(line) != 0)
        fail($sformatf("half line: zone %0d line %08h reached the fabric with age closing off, %s", port,
                       line, board.line_history(port, line)));
    end

    for (int index = 0; index < ZONE_LINES; index++)
      post(make_write(port, index % 16, filled_region(port) + 32'(64 * index + 32), 4, 3, BURST_INCR));
    wait_port(port, 800, "upper halves of every line");
    start = cycle;
    for (int index = 0; index < ZONE_LINES; index++) begin
      line = filled_region(port) + 32'(64 * index);
      while (fabric_writes_to(line) == 0 && cycle - start < 1500)
        step(1);
      if (fabric_writes_to(line) == 0)
        fail($sformatf("full line: zone %0d line %08h not sent without a flush, %s", port, line,
                       board.line_history(port, line)));
    end
  endtask

  // ==========================================================================
  // age_flush
  // ==========================================================================
  // the second write 1 + gap cycles behind the first
  task automatic age_pairs(int port, int limit);
    logic [31:0] line;
    zone_burst   first;
    zone_burst   second;
    for (int gap = 0; gap < 5; gap++) begin
      line   = port_base(port) + 32'hA800 + 32'(64 * (5 * limit + gap));
      first  = make_write(port, 12, line + 32'h20, 1, 3, BURST_INCR);
      second = make_write(port, 12, line + 32'h20, 1, 3, BURST_INCR);
      second.address_delay = gap;
      second.w_delay       = gap;
      post(first);
      post(second);
      keep(second, $sformatf("pair of writes at age limit %0d, gap %0d", limit, gap));
      wait_port(port, 200, "pair of writes at a short age limit");
    end
  endtask

  // Lines opened 5 cycles apart are all open together, and each drains alone,
  // so its AW leaves a fixed time after its age closing.
  localparam int AGE_AW_EARLIEST = 16;
  localparam int AGE_AW_LATEST   = 20;

  task automatic age_every_line(int port, int limit);
    logic [31:0]           region;
    logic [ZONE_LINES-1:0] used;
    zone_burst             write[ZONE_LINES];
    longint                valid;
    longint                delay;
    longint                shortest;
    longint                longest;
    region   = port_base(port) + 32'hE000;
    used     = '0;
    shortest = 1000;
    longest  = 0;
    for (int index = 0; index < ZONE_LINES; index++) begin
      write[index] = make_write(port, 13, region + 32'(64 * index + 8), 1, 3, BURST_INCR);
      write[index].address_delay = 4;
      write[index].w_delay       = 4;
      post(write[index]);
    end
    wait_port(port, 400, "lines closed by age");
    for (int index = 0; index < ZONE_LINES; index++) begin
      wait_line(region + 32'(64 * index), limit + 300, "lines closed by age");
      valid = -1;
      foreach (fabric_aw_log[entry]) begin
        if (fabric_aw_log[entry].addr == region + 32'(64 * index)) begin
          valid = fabric_aw_log[entry].valid_edge;
          used[fabric_aw_log[entry].id[5:0]] = 1'b1;
        end
      end
      delay = valid - write[index].aw_edge - limit;
      shortest = delay < shortest ? delay : shortest;
      longest  = delay > longest ? delay : longest;
      if (delay < AGE_AW_EARLIEST || delay > AGE_AW_LATEST)
        fail($sformatf("zone %0d: line %0d of %0d open at age limit %0d left %0d cycles after its AW", port,
                       index, ZONE_LINES, limit, valid - write[index].aw_edge));
    end
    if (~used != '0)
      fail($sformatf("zone %0d: age closing left line indices %08h unused", port, ~used));
    info($sformatf("zone %0d: lines closed by age left %0d to %0d cycles after AW plus the limit", port,
                   shortest, longest));
  endtask

  task automatic test_age_flush();
    logic [31:0] line;
    zone_burst   write;
    zone_burst   read;
    zone_burst   slow;
    zone_burst   first;
    zone_burst   second;
    int          split;
    int          lines;
    longint      valid;
    longint      disabled;
    int          limits[3];
    watchdog_cycles = 20000;
    irq_quiet       = 1;
    reg_expect(REG_STATUS, 32'h1, 32'hF, "STATUS idle after reset");

    // age closing off: lines stay open until FLUSH
    reg_write(REG_AGE_LIMIT, 32'd0);
    step(8);
    for (int port = 0; port < 4; port++)
      post(make_write(port, 1, port_base(port) + 32'h6008, 1, 3, BURST_INCR));
    wait_masters(200, "writes with age closing off");
    step(300);
    for (int port = 0; port < 4; port++)
      if (fabric_writes_to(port_base(port) + 32'h6000) != 0)
        fail($sformatf("zone %0d: line closed with age closing off", port));
    reg_expect(REG_STATUS, 32'h0, 32'h1, "STATUS with lines open");
    reg_write(REG_FLUSH, 32'h1);
    for (int port = 0; port < 4; port++)
      wait_line(port_base(port) + 32'h6000, 80, "FLUSH");
    wait_status(STATUS_IDLE, 1'b1, 400, "idle after FLUSH");
    reg_expect(REG_FLUSH, 32'h0, '1, "FLUSH reads zero");

    // a full line leaves without age or flush
    write = make_write(2, 1, port_base(2) + 32'h6100, 8, 3, BURST_INCR);
    post(write);
    wait_line(port_base(2) + 32'h6100, 100, "full line with age closing off");

    // age closing at three limits
    limits = '{1, 20, 100};
    foreach (limits[index]) begin
      reg_write(REG_AGE_LIMIT, 32'(limits[index]));
      step(8);
      line  = port_base(1) + 32'h6400 + 32'(64 * index);
      write = make_write(1, 2, line, 1, 3, BURST_INCR);
      post(write);
      wait_line(line, limits[index] + 200, "age closing");
      valid = -1;
      foreach (fabric_aw_log[entry])
        if (fabric_aw_log[entry].addr == line)
          valid = fabric_aw_log[entry].valid_edge;
      if (valid - write.aw_edge < limits[index] || valid - write.aw_edge > limits[index] + 40)
        fail($sformatf("age limit %0d: line left the bridge %0d cycles after its AW", limits[index],
                       valid - write.aw_edge));
    end
    reg_write(REG_AGE_LIMIT, AGE_RESET);

    // enable low holds AW and AR, an accepted write still completes
    w_gap_pct[0] = 85;
    slow = make_write(0, 3, port_base(0) + 32'h6800, 32, 3, BURST_INCR);
    issue(slow);
    reg_write(REG_CTRL, 32'h0);
    disabled = cycle;
    step(4);
    write = make_write(0, 4, port_base(0) + 32'h6900, 1, 3, BURST_INCR);
    read  = make_read(0, 4, port_base(0) + 32'h6A00, 1, 3, BURST_INCR);
    post(write);
    post(read);
    wait_done(slow, 1000, "write accepted before enable fell");
    if (slow.w_last_edge <= disabled)
      info("the slow write finished before enable fell; W beats under enable low were not seen");
    step(40);
    if (write.aw_edge >= 0 || read.ar_edge >= 0)
      fail("AW or AR accepted with CTRL.enable low");
    reg_expect(REG_CTRL, 32'h0, 32'h1, "CTRL after clearing enable");
    w_gap_pct[0] = 0;
    reg_write(REG_CTRL, 32'h1);
    wait_done(write, 300, "write after enable rose");
    wait_done(read, 300, "read after enable rose");

    // idle stays low while a read is held
    line = port_base(3) + 32'h6C00;
    fabric_b_release[line] = -1;
    issue(make_write(3, 6, line, 1, 3, BURST_INCR));
    read = make_read(3, 6, line, 1, 3, BURST_INCR);
    issue(read);
    wait_line(line, 200, "held read");
    step(20);
    reg_expect(REG_STATUS, 32'h0, 32'h1, "STATUS while a read is held");
    fabric_b_release[line] = cycle + 1;
    wait_done(read, 300, "held read");
    wait_status(STATUS_IDLE, 1'b1, 400, "idle after the held read");

    // FLUSH between two writes of one ID to one line
    reg_write(REG_AGE_LIMIT, 32'd0);
    step(8);
    for (int port = 0; port < 4; port++)
      post(make_write(port, 11, port_base(port) + 32'hA000, 1, 3, BURST_INCR));
    wait_masters(200, "write ahead of FLUSH");
    reg_write(REG_FLUSH, 32'h1);
    step(4);
    for (int port = 0; port < 4; port++) begin
      second = make_write(port, 11, port_base(port) + 32'hA000, 1, 3, BURST_INCR);
      post(second);
      keep(second, "write behind FLUSH");
    end
    wait_masters(400, "write behind FLUSH");

    // FLUSH swept across a pair of writes of one ID to one new line
    for (int round = 0; round < 4; round++) begin
      for (int port = 0; port < 4; port++) begin
        line   = port_base(port) + 32'hA040 + 32'(64 * round);
        first  = make_write(port, 11, line + 32'h8, 1, 3, BURST_INCR);
        second = make_write(port, 11, line + 32'h8, 1, 3, BURST_INCR);
        first.address_delay = 4 * round + port;
        first.w_delay       = 4 * round + port;
        post(first);
        post(second);
        keep(second, $sformatf("pair of writes under FLUSH, delay %0d", 4 * round + port));
      end
      step(2);
      reg_write(REG_FLUSH, 32'h1);
      wait_masters(200, "pair of writes under FLUSH");
    end

    // age close between two writes of one ID to one line
    for (int limit = 1; limit <= 2; limit++) begin
      reg_write(REG_AGE_LIMIT, 32'(limit));
      step(8);
      fork
        age_pairs(0, limit);
        age_pairs(1, limit);
        age_pairs(2, limit);
        age_pairs(3, limit);
      join
    end
    reg_write(REG_AGE_LIMIT, AGE_RESET);
    settle("pairs of writes under FLUSH and age");
    check_kept();

    split = 0;
    for (int port = 0; port < 4; port++) begin
      if (line_writes(port, port_base(port) + 32'hA000, "write behind FLUSH") != 2)
        fail($sformatf("write behind FLUSH: zone %0d merged into the flushed line", port));
      for (int round = 0; round < 4; round++)
        if (line_writes(port, port_base(port) + 32'hA040 + 32'(64 * round), "pair of writes under FLUSH") > 1)
          split++;
      // A line allocated at edge e closes at edge e + AGE_LIMIT + 2, so a
      // write up to AGE_LIMIT + 2 cycles behind merges and a later one waits.
      for (int limit = 1; limit <= 2; limit++) begin
        for (int gap = 0; gap < 5; gap++) begin
          line  = port_base(port) + 32'hA800 + 32'(64 * (5 * limit + gap));
          lines = gap + 1 > limit + 2 ? 2 : 1;
          if (line_writes(port, line, "pair of writes at a short age limit") != lines)
            fail($sformatf("age limit %0d, zone %0d: write %0d cycles behind took %0d fabric writes, not %0d, %s",
                           limit, port, gap + 1, fabric_writes_to(line), lines, board.line_history(port, line)));
        end
      end
    end
    info($sformatf("FLUSH split %0d of 16 back-to-back write pairs", split));

    // every line of every port closed by age alone, one port at a time
    reg_write(REG_AGE_LIMIT, 32'd200);
    step(8);
    for (int port = 0; port < 4; port++)
      age_every_line(port, 200);
    reg_write(REG_AGE_LIMIT, AGE_RESET);

    finish_image("age_flush");
  endtask

  // ==========================================================================
  // errors
  // ==========================================================================
  localparam logic [7:0] STRAY_B  = 8'hFD;
  localparam logic [7:0] STRAY_B2 = 8'h7E;
  localparam logic [7:0] STRAY_R  = 8'h89;

  task automatic check_irq(bit level, string what);
    step(6);
    if (irq != level)
      fail($sformatf("%s: irq is %0d", what, irq));
  endtask

  // With the bridge idle every tracker entry is free, so a B for any line
  // below LINES of any port has nothing outstanding and is recorded alone.
  task automatic stray_b_every_entry();
    logic [7:0] id;
    string      what;
    for (int port = 0; port < 4; port++) begin
      for (int line = 0; line < ZONE_LINES; line++) begin
        id   = {2'(port), 6'(line)};
        what = $sformatf("stray B %02h on a free tracker entry", id);
        inject_b(cycle + 2, id);
        step(12);
        if (!irq)
          fail($sformatf("%s: irq is low", what));
        reg_expect(REG_ERR_STATUS, 32'h2, 32'h7, what);
        reg_expect(REG_ERR_ID, 32'(id), 32'hFF, what);
        reg_write(REG_ERR_STATUS, 32'h2);
        check_irq(1'b0, $sformatf("after clearing the %s", what));
      end
    end
  endtask

  task automatic test_errors();
    logic [31:0] line_fixed;
    logic [31:0] line;
    logic [7:0]  line_id;
    longint      at;
    zone_burst   oversize;
    watchdog_cycles = 20000;
    irq_quiet       = 1;

    // FIXED writes: SLVERR in AW order, nothing on the fabric
    line_fixed = port_base(0) + 32'h7000;
    post(make_write(0, 4, port_base(0) + 32'h7100, 1, 3, BURST_INCR));
    post(make_write(0, 4, line_fixed, 4, 3, BURST_FIXED));
    post(make_write(0, 4, line_fixed + 32'h40, 16, 2, BURST_FIXED));
    post(make_write(0, 4, port_base(0) + 32'h7108, 2, 3, BURST_INCR));

    // FIXED reads: SLVERR beats of zero and no fabric read
    post(make_write(1, 6, port_base(1) + 32'h7000, 1, 3, BURST_INCR));
    step(20);
    post(make_read(1, 6, port_base(1) + 32'h7000, 16, 3, BURST_FIXED));
    post(make_read(1, 6, port_base(1) + 32'h7040, 4, 2, BURST_FIXED));

    // a narrow 16-beat read inside one line takes two pieces
    post(make_read(1, 7, port_base(1) + 32'h7080, 16, 2, BURST_INCR));

    // AWSIZE above 3 is taken as size 3
    for (int size = 4; size < 8; size++) begin
      oversize = make_write(3, 2, port_base(3) + 32'h7000 + 32'(64 * (size - 4)), size - 2, 3, BURST_INCR);
      oversize.size_sent = size;
      post(oversize);
      keep(oversize, $sformatf("write with AWSIZE %0d", size));
    end
    wait_masters(1500, "FIXED bursts");
    settle("FIXED bursts");
    check_kept();
    if (fabric_writes_to(line_fixed) != 0 || fabric_writes_to(line_fixed + 32'h40) != 0)
      fail("a FIXED write reached the fabric");
    if (reads_issued(read_id(1, 7), 0) != 2)
      fail($sformatf("narrow 16-beat read went out in %0d pieces, not 2", reads_issued(read_id(1, 7), 0)));
    reg_expect(REG_ERR_STATUS, 32'h0, 32'h7, "no error bit after FIXED bursts");
    irq_quiet = 0;

    // error response and stray B in consecutive cycles, at both clk_cfg phases
    for (int round = 0; round < 2; round++) begin
      line = port_base(2) + 32'h7000 + 32'(64 * round);
      fabric_b_release[line] = -1;
      fabric_b_error[line]   = RESP_SLVERR;
      post(make_write(2, 1, line, 1, 3, BURST_INCR));
      wait_masters(200, "line for an error response");
      reg_write(REG_FLUSH, 32'h1);
      wait_line(line, 100, "line for an error response");
      line_id = fabric_id_of(line);
      step(10);
      step_to_phase(1'b1);
      at = cycle + 2 + round;
      if (round == 0) begin
        inject_b(at, STRAY_B);
        fabric_b_release[line] = at + 1;
      end else begin
        fabric_b_release[line] = at;
        inject_b(at + 1, STRAY_B);
      end
      step(12);
      check_irq(1'b1, "after a fabric error");
      reg_expect(REG_ERR_STATUS, 32'h3, 32'h7, $sformatf("error response and stray B, round %0d", round));
      reg_expect(REG_ERR_ID, round == 0 ? 32'(STRAY_B) : 32'(line_id), 32'hFF, "ERR_ID holds the first error");
      reg_write(REG_ERR_STATUS, 32'h2);
      reg_expect(REG_ERR_STATUS, 32'h1, 32'h7, "ERR_STATUS after clearing bit 1");
      reg_expect(REG_ERR_ID, round == 0 ? 32'(STRAY_B) : 32'(line_id), 32'hFF, "ERR_ID after a partial clear");
      check_irq(1'b1, "after a partial clear");
      reg_write(REG_ERR_STATUS, 32'h1);
      reg_expect(REG_ERR_STATUS, 32'h0, 32'h7, "ERR_STATUS after clearing bit 0");
      check_irq(1'b0, "after clearing every error bit");
    end

    // stray R and stray B in consecutive cycles, at both clk_cfg phases
    for (int round = 0; round < 2; round++) begin
      step_to_phase(1'b1);
      at = cycle + 2 + round;
      if (round == 0) begin
        inject_r(at, STRAY_R);
        inject_b(at + 1, STRAY_B2);
      end else begin
        inject_b(at, STRAY_B2);
        inject_r(at + 1, STRAY_R);
      end
      step(12);
      check_irq(1'b1, "after stray responses");
      reg_expect(REG_ERR_STATUS, 32'h6, 32'h7, $sformatf("stray R and B, round %0d", round));
      reg_expect(REG_ERR_ID, round == 0 ? 32'(STRAY_R) : 32'(STRAY_B2), 32'hFF, "ERR_ID holds the first error");
      reg_write(REG_ERR_STATUS, 32'h6);
      reg_expect(REG_ERR_STATUS, 32'h0, 32'h7, "ERR_STATUS after clearing");
      check_irq(1'b0, "after clearing stray response bits");
    end

    // a new error after all clear is captured afresh
    inject_b(cycle + 2, STRAY_B2);
    step(12);
    reg_expect(REG_ERR_ID, 32'(STRAY_B2), 32'hFF, "ERR_ID after a new error");
    reg_write(REG_ERR_STATUS, 32'h7);

    // stray B on each free entry of the tracker
    stray_b_every_entry();

    // unmapped registers answer SLVERR and change nothing
    reg_unmapped(12'h01C);
    reg_unmapped(12'h028);
    reg_unmapped(12'h100);
    reg_unmapped(12'hFFC);
    reg_expect(REG_CTRL, 32'h1, 32'h1, "CTRL after unmapped writes");
    reg_expect(REG_AGE_LIMIT, AGE_RESET, 32'hFF, "AGE_LIMIT after unmapped writes");
    reg_expect(REG_STATUS, 32'h1, 32'hF, "STATUS after unmapped writes");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, '1, "ID after a write");

    // traffic still runs after the dropped responses
    for (int port = 0; port < 4; port++) begin
      post(make_write(port, 1, port_base(port) + 32'h7800, 8, 3, BURST_INCR));
      post(make_write(port, 1, port_base(port) + 32'h7840, 1, 3, BURST_INCR, 50));
    end
    wait_masters(600, "traffic after errors");
    for (int port = 0; port < 4; port++)
      post(make_read(port, 1, port_base(port) + 32'h7800, 16, 3, BURST_INCR));
    finish_image("errors");
    reg_expect(REG_ERR_STATUS, 32'h0, 32'h7, "no error bit after the traffic");
  endtask

  // ==========================================================================
  // mbist
  // ==========================================================================
  // from the rise of mbist_start to mbist_done, and the poll and register
  // delay allowed on top
  localparam int MBIST_CYCLES = 2588;
  localparam int MBIST_SLACK  = 12;

  task automatic test_mbist();
    longint      start;
    longint      closed;
    logic [31:0] status;
    zone_burst   write;
    zone_burst   held_write[4];
    zone_burst   held_read[4];
    watchdog_cycles = 60000;
    irq_quiet       = 1;

    // refused while a line is open
    reg_write(REG_AGE_LIMIT, 32'd0);
    step(8);
    post(make_write(2, 1, port_base(2) + 32'h8000, 1, 3, BURST_INCR));
    wait_masters(200, "line open before MBIST");
    reg_write(REG_MBIST_CTRL, 32'h1);
    start = cycle;
    wait_status(STATUS_MBIST_REFUSED, 1'b1, 100, "MBIST start with a line open");
    info($sformatf("MBIST start refused within %0d cycles of its write response", cycle - start));
    reg_expect(REG_STATUS, 32'h8, 32'hB, "MBIST start with a line open");
    reg_expect(REG_MBIST_CTRL, 32'h0, 32'h1, "run bit after a refused start");
    post(make_read(2, 1, port_base(2) + 32'h8000, 1, 3, BURST_INCR));
    wait_masters(400, "read after a refused start");
    reg_write(REG_AGE_LIMIT, AGE_RESET);
    settle("before MBIST");

    // full run, with traffic waiting on every port
    reg_write(REG_MBIST_CTRL, 32'h1);
    start = cycle;
    while (zone_awready[0] && cycle - start < 20)
      step(1);
    closed = cycle;
    if (zone_awready[0])
      fail("zone 0 still ready 20 cycles after the MBIST request");
    reg_expect(REG_MBIST_CTRL, 32'h1, 32'h1, "run bit during MBIST");
    reg_expect(REG_STATUS, 32'h2, 32'h2, "busy during MBIST");
    start = cycle;

    // The start takes a few cycles to reach the partitions, so the ports are
    // watched from 40 cycles after busy was read.
    step(40);
    ports_blocked = 1;
    for (int port = 0; port < 4; port++) begin
      held_write[port] = make_write(port, 2, port_base(port) + 32'h8100, 2, 3, BURST_INCR);
      held_read[port]  = make_read(port, 3, port_base(port) + 32'h8200, 2, 3, BURST_INCR);
      post(held_write[port]);
      post(held_read[port]);
    end

    // The ports close one cycle after mbist_start rises, and done follows
    // the start by MBIST_CYCLES. STATUS is polled back to back.
    do
      reg_read(REG_STATUS, status);
    while (!status[STATUS_MBIST_DONE] && cycle - closed < 2 * MBIST_CYCLES);
    info($sformatf("MBIST done read %0d cycles after the zone ports closed", cycle - closed));
    if (cycle - closed < MBIST_CYCLES - 1 || cycle - closed > MBIST_CYCLES + MBIST_SLACK)
      fail($sformatf("MBIST done read %0d cycles after the zone ports closed, expected %0d to %0d",
                     cycle - closed, MBIST_CYCLES - 1, MBIST_CYCLES + MBIST_SLACK));
    reg_expect(REG_MBIST_FAIL, 32'h0, 32'hF_FFFF, "MBIST_FAIL after a run");
    for (int port = 0; port < 4; port++)
      if (held_write[port].w_edge[0] >= 0 || held_write[port].aw_edge >= 0 || held_read[port].ar_edge >= 0)
        fail($sformatf("zone %0d took a transfer during MBIST", port));
    ports_blocked = 0;
    reg_write(REG_MBIST_CTRL, 32'h0);
    wait_masters(600, "traffic held during MBIST");
    reg_expect(REG_STATUS, 32'h4, 32'h6, "done held after the run");
    settle("after MBIST");

    mbist_stuck_cells();
    mbist_under_writes();
    mbist_withdrawn();
    mbist_late_abort();
    mbist_cfg_reset_sweep();

    // abort by rst_cfg_n
    reg_write(REG_MBIST_CTRL, 32'h1);
    reg_expect(REG_STATUS, 32'h2, 32'h2, "busy before the abort");
    step(200);
    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_cfg_n = 1'b0;
    step(6);
    rst_cfg_n = 1'b1;
    reg_expect(REG_MBIST_CTRL, 32'h0, 32'h1, "run bit after rst_cfg_n");
    reg_expect(REG_STATUS, 32'h0, 32'h2, "busy after rst_cfg_n");
    for (int port = 0; port < 4; port++) begin
      write = make_write(port, 2, port_base(port) + 32'h8300, 8, 3, BURST_INCR, 80);
      post(write);
      post(make_write(port, 2, port_base(port) + 32'h8340, 3, 2, BURST_INCR));
    end
    wait_masters(600, "traffic after an aborted MBIST");
    for (int port = 0; port < 4; port++)
      post(make_read(port, 2, port_base(port) + 32'h8300, 16, 3, BURST_INCR));
    finish_image("mbist");
  endtask

  // One request, then done or refused. A finished run is ended by writing 0.
  task automatic mbist_request(inout int ran, inout int refused, input string what);
    logic [31:0] status;
    longint      start;
    reg_write(REG_MBIST_CTRL, 32'h1);
    start = cycle;
    do
      reg_read(REG_STATUS, status);
    while (!status[STATUS_MBIST_DONE] && !status[STATUS_MBIST_REFUSED] && cycle - start < MBIST_CYCLES + 200);
    if (status[STATUS_MBIST_DONE]) begin
      ran++;
      reg_expect(REG_MBIST_FAIL, 32'h0, 32'hF_FFFF, what);
      reg_write(REG_MBIST_CTRL, 32'h0);
    end else if (status[STATUS_MBIST_REFUSED]) begin
      refused++;
      reg_expect(REG_MBIST_CTRL, 32'h0, 32'h1, what);
    end else begin
      fail($sformatf("%s: neither done nor refused %0d cycles after the request (STATUS %08h)", what,
                     cycle - start, status));
    end
  endtask

  // One stuck memory cell per run, in each of the 20 macros in turn, stuck
  // at 0 and 1 in alternate runs. MBIST_FAIL must name that macro alone, and
  // a run with the fault removed must pass. The sign-off bench cannot reach
  // the macros, so there the check is skipped and says so.
  //
  // The cell address is odd for stuck-at-0 and even for stuck-at-1. Either
  // way an odd number of passing reads follows the last failing one, so a
  // fail bit that changed on passing compares would read 0 at done.
  task automatic mbist_stuck_cells();
    logic [31:0] status;
    logic [31:0] value;
    longint      start;
    int          ran;
    int          refused;
    int          errors_before;
    string       what;
    errors_before = errors;
    if (!stuck_served) begin
      info("SKIPPED: MBIST with a stuck memory cell, this build cannot reach the macros (make probes runs it)");
      return;
    end
    watchdog_cycles += 40 * (MBIST_CYCLES + 200);
    for (int macro = 0; macro < 20; macro++) begin
      stuck_value   = macro % 2;
      stuck_address = ((37 * macro + 11) % 256 & ~1) | int'(!stuck_value);
      stuck_bit     = (7 * macro + 3) % (macro % 5 == 4 ? 16 : 32);
      stuck_macro   = macro;
      what = $sformatf("MBIST with bit %0d of word %0d of macro %0d stuck at %0d", stuck_bit, stuck_address, macro,
                       stuck_value);
      reg_write(REG_MBIST_CTRL, 32'h1);
      start = cycle;
      do
        reg_read(REG_STATUS, status);
      while (!status[STATUS_MBIST_DONE] && !status[STATUS_MBIST_REFUSED] && cycle - start < MBIST_CYCLES + 200);
      if (!status[STATUS_MBIST_DONE]) begin
        fail($sformatf("%s: not done %0d cycles after the request (STATUS %08h)", what, cycle - start, status));
      end else begin
        reg_read(REG_MBIST_FAIL, value);
        if (value[19:0] != 20'd1 << macro)
          fail($sformatf("%s: MBIST_FAIL %05h, expected %05h", what, value[19:0], 20'd1 << macro));
      end
      reg_write(REG_MBIST_CTRL, 32'h0);
      stuck_macro = -1;
      ran     = 0;
      refused = 0;
      mbist_request(ran, refused, $sformatf("clean MBIST after a stuck cell in macro %0d", macro));
      if (ran != 1)
        fail($sformatf("clean MBIST after a stuck cell in macro %0d did not run", macro));
    end
    if (errors == errors_before)
      info("MBIST with a stuck cell in each of the 20 macros: each named alone in MBIST_FAIL");
  endtask

  function automatic string edge_after(longint at, longint since);
    return at < 0 ? "after the run" : $sformatf("+%0d", at - since);
  endfunction

  // MBIST requested while the zone ports take writes. Every write answered
  // OKAY must reach the fabric with its data, whether the run then starts or
  // is refused.
  task automatic mbist_under_writes();
    longint    requested;
    int        ran;
    int        refused;
    zone_burst write;
    ran     = 0;
    refused = 0;

    // a single-beat write on every port in every cycle
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < 48; index++) begin
        write = make_write(port, index % 4, port_base(port) + 32'hD000 + 32'(8 * index), 1, 3, BURST_INCR);
        post(write);
        keep(write, "write each cycle under an MBIST request");
      end
    end
    step(12);
    mbist_request(ran, refused, "MBIST request under writes each cycle");
    settle("writes under an MBIST request");

    // one write swept across the closing of the ports, W first on odd rounds
    for (int delay = 0; delay < 8; delay++) begin
      write = make_write(delay % 4, 6, port_base(delay % 4) + 32'hD400 + 32'(64 * delay + 8), 1, 3, BURST_INCR);
      write.w_delay       = delay;
      write.address_delay = delay + 2 * (delay % 2);
      keep(write, $sformatf("write %0d cycles into an MBIST request", delay));
      post(write);
      requested = cycle;
      mbist_request(ran, refused, $sformatf("MBIST request with a write %0d cycles in", delay));
      info($sformatf("write %0d cycles into an MBIST request: AW %s, last W %s, B %s, %0d runs so far", delay,
                     edge_after(write.aw_edge, requested), edge_after(write.w_last_edge, requested),
                     edge_after(write.b_edge, requested), ran));
      settle("write across an MBIST request");
    end
    info($sformatf("MBIST requests under writes: %0d ran, %0d refused", ran, refused));
    if (ran == 0 || refused == 0)
      fail($sformatf("bench: MBIST requests under writes all %s", ran == 0 ? "refused" : "ran"));
    check_kept();
  endtask

  // a request written back to 0 during the idle check
  task automatic mbist_withdrawn();
    reg_write(REG_MBIST_CTRL, 32'h1);
    reg_write(REG_MBIST_CTRL, 32'h0);
    step(30);
    reg_expect(REG_STATUS, 32'h0, 32'hE, "MBIST request withdrawn during the idle check");
    reg_expect(REG_MBIST_CTRL, 32'h0, 32'h1, "run bit after a withdrawn request");
  endtask

  // A write of 0 late in the March, when every partition is still in it.
  // All four then leave through the same exit guard, and their ports reopen
  // in one cycle.
  localparam int MBIST_LATE_ABORT = 2200;

  task automatic mbist_late_abort();
    longint opened[4];
    bit     ready;
    string  what;
    what = "MBIST request written 0 late in the March";
    reg_write(REG_MBIST_CTRL, 32'h1);
    step(MBIST_LATE_ABORT);
    reg_expect(REG_STATUS, 32'h2, 32'hE, what);
    opened = '{-1, -1, -1, -1};
    fork
      reg_write(REG_MBIST_CTRL, 32'h0);
      for (int count = 0; count < 60; count++) begin
        step(1);
        for (int port = 0; port < 4; port++) begin
          ready = zone_awready[port] && zone_wready[port] && zone_arready[port];
          if (ready && opened[port] < 0)
            opened[port] = cycle;
        end
      end
    join
    for (int port = 1; port < 4; port++)
      if (opened[port] != opened[0])
        fail($sformatf("%s: zone ports reopened at cycles %0d %0d %0d %0d, not together", what, opened[0], opened[1],
                       opened[2], opened[3]));
    if (opened[0] < 0)
      fail($sformatf("%s: zone 0 still closed 60 cycles after the write", what));
    reg_expect(REG_STATUS, 32'h0, 32'hE, what);
  endtask

  // rst_cfg_n a fraction of a nanosecond before a clock edge, in every cycle
  // of the entry into a run and in the March. The four zone ports reopen in
  // one cycle, and the run reads as aborted.
  localparam real RESET_AHEAD_NS = 0.2;

  task automatic mbist_cfg_reset_sweep();
    int     offsets[$];
    longint dropped;
    longint opened[4];
    bit     ready;
    string  what;
    for (int offset = 8; offset <= 30; offset++)
      offsets.push_back(offset);
    offsets.push_back(300);
    foreach (offsets[index]) begin
      what = $sformatf("rst_cfg_n %0d cycles into an MBIST request", offsets[index]);
      reg_write(REG_MBIST_CTRL, 32'h1);
      step(offsets[index]);
      for (int port = 0; port < 4; port++)
        if (zone_awready[port] || zone_wready[port] || zone_arready[port])
          fail($sformatf("%s: zone %0d open before the reset", what, port));
      before_edge(RESET_AHEAD_NS);
      rst_cfg_n = 1'b0;
      dropped   = cycle;
      opened    = '{-1, -1, -1, -1};
      for (int count = 0; count < 16; count++) begin
        step(1);
        for (int port = 0; port < 4; port++) begin
          ready = zone_awready[port] && zone_wready[port] && zone_arready[port];
          if (ready && opened[port] < 0)
            opened[port] = cycle;
        end
        if (count == 5)
          rst_cfg_n = 1'b1;
      end
      for (int port = 1; port < 4; port++)
        if (opened[port] != opened[0])
          fail($sformatf("%s: zone ports reopened at cycles %0d %0d %0d %0d, not together", what, opened[0],
                         opened[1], opened[2], opened[3]));
      if (opened[0] < 0 || opened[0] - dropped > 10)
        fail($sformatf("%s: zone 0 reopened at %0d, reset at %0d", what, opened[0], dropped));
      reg_expect(REG_MBIST_CTRL, 32'h0, 32'h1, what);
      reg_expect(REG_STATUS, 32'h0, 32'hE, what);
    end
  endtask

  // ==========================================================================
  // reset_core
  // ==========================================================================
  // Watches the cycles after a reset release: readies low in the first cycle
  // and all high within rise_limit, no response or fabric request in the
  // first quiet cycles. The register port counts only after its own reset.
  // In test mode the flops leave reset at the first edge, so the readies may
  // already be high in the first cycle.
  //
  // WREADY depends on nothing but the partition's own reset and MBIST, so
  // when wready_at is given, every port's WREADY must rise exactly in that
  // cycle after the release. In functional mode that is the fifth edge that
  // samples the pin high: two in the top's synchronizer, two in the
  // partition's and one for the registered ready. In test mode both
  // synchronizers are bypassed, which leaves the first edge.
  localparam int CORE_WREADY_CYCLES = 5;
  localparam int TEST_WREADY_CYCLES = 1;

  task automatic check_reset_release(string what, bit cfg_reset, bit presented, int rise_limit, int quiet,
                                     int wready_at = 0);
    bit zone_up[4][3];
    int zone_rise[4][3];
    bit fabric_up;
    bit cfg_up;
    bit all_up;
    int rise;
    for (int port = 0; port < 4; port++) begin
      zone_up[port]   = '{0, 0, 0};
      zone_rise[port] = '{-1, -1, -1};
    end
    fabric_up = 0;
    cfg_up    = !cfg_reset;
    rise      = -1;
    for (int index = 1; index <= rise_limit + 1 && rise < 0; index++) begin
      @(posedge clk_core);
      #(period_ns * 0.1);
      for (int port = 0; port < 4; port++) begin
        if (index == 1 && presented && (!zone_awvalid[port] || !zone_wvalid[port]))
          fail($sformatf("bench: zone %0d did not present its write in the first cycle after reset", port));
        if (index == 1 && !test_mode && (zone_awready[port] || zone_wready[port] || zone_arready[port]))
          fail($sformatf("%s: zone %0d ready in the first cycle after the release", what, port));
        if (index <= quiet && (zone_bvalid[port] || zone_rvalid[port]))
          fail($sformatf("%s: zone %0d BVALID %0d RVALID %0d in cycle %0d after the release", what, port,
                         zone_bvalid[port], zone_rvalid[port], index));
        zone_up[port][0] |= zone_awready[port];
        zone_up[port][1] |= zone_wready[port];
        zone_up[port][2] |= zone_arready[port];
        for (int channel = 0; channel < 3; channel++)
          if (zone_up[port][channel] && zone_rise[port][channel] < 0)
            zone_rise[port][channel] = index;
      end
      if (index == 1 && !test_mode && (fab_bready || fab_rready))
        fail($sformatf("%s: fabric BREADY or RREADY high in the first cycle after the release", what));
      if (index == 1 && !test_mode && cfg_reset && (cfg_awready || cfg_wready || cfg_arready))
        fail($sformatf("%s: register port ready in the first cycle after the release", what));
      if (index <= quiet && (fab_awvalid || fab_wvalid || fab_arvalid))
        fail($sformatf("%s: fabric request in cycle %0d after the release", what, index));
      fabric_up |= fab_bready && fab_rready;
      cfg_up    |= cfg_awready && cfg_wready && cfg_arready;
      all_up = fabric_up && cfg_up;
      for (int port = 0; port < 4; port++)
        all_up &= zone_up[port][0] && zone_up[port][1] && zone_up[port][2];
      if (all_up)
        rise = index;
    end
    if (rise < 0 || rise > rise_limit)
      fail($sformatf("%s: a ready output did not rise within %0d cycles of the release", what, rise_limit));
    else
      info($sformatf("%s: every ready output high %0d cycles after the release (zone 0 AW %0d W %0d AR %0d)", what,
                     rise, zone_rise[0][0], zone_rise[0][1], zone_rise[0][2]));
    if (wready_at > 0)
      for (int port = 0; port < 4; port++)
        if (zone_rise[port][1] != wready_at)
          fail($sformatf("%s: zone %0d WREADY rose %0d cycles after the release, expected %0d", what, port,
                         zone_rise[port][1], wready_at));
    for (int index = rise + 1; index <= quiet; index++) begin
      @(posedge clk_core);
      #(period_ns * 0.1);
      for (int port = 0; port < 4; port++)
        if (zone_bvalid[port] || zone_rvalid[port])
          fail($sformatf("%s: zone %0d BVALID %0d RVALID %0d in cycle %0d after the release", what, port,
                         zone_bvalid[port], zone_rvalid[port], index));
      if (fab_awvalid || fab_wvalid || fab_arvalid)
        fail($sformatf("%s: fabric request in cycle %0d after the release", what, index));
    end
  endtask

  // Each ID passes two write and read pairs, so a count or epoch kept from
  // before a reset would hold one of the reads.
  task automatic every_id(int port, logic [31:0] region, string what);
    logic [31:0] line;
    for (int round = 0; round < 2; round++) begin
      for (int id = 0; id < 16; id++) begin
        line = region + 32'(64 * (16 * round + id));
        issue(make_write(port, id, line + 32'h8, 1, 3, BURST_INCR));
        issue(make_read(port, id, line, 2, 3, BURST_INCR));
      end
    end
    wait_port(port, 1500, what);
  endtask

  task automatic test_reset_core();
    logic [31:0] line;
    watchdog_cycles = 20000;
    fabric_aw_ready_pct = 80;
    fabric_w_ready_pct  = 80;
    fabric_b_delay_max  = 40;
    fabric_r_delay_max  = 20;

    // a register value that must stay, an error bit that must clear
    reg_write(REG_AGE_LIMIT, 32'h20);
    inject_b(cycle + 2, STRAY_B);
    step(12);
    reg_expect(REG_ERR_STATUS, 32'h2, 32'h7, "stray B before the core reset");

    // reset in the middle of traffic on every port
    fork
      feed(0, 200, 25, 20, 2048, 8192, 16, 80, 20, 0, 10, 5);
      feed(1, 200, 25, 20, 2048, 8192, 16, 80, 20, 0, 10, 5);
      feed(2, 200, 25, 20, 2048, 8192, 16, 80, 20, 0, 10, 5);
      feed(3, 200, 25, 20, 2048, 8192, 16, 80, 20, 0, 10, 5);
    join_none
    step(300);

    // Reads of IDs 12 to 15 wait behind lines whose B never comes, the
    // fourth for an order credit. Then BREADY falls so the B skids fill.
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < 4; index++) begin
        line = port_base(port) + 32'hB400 + 32'(64 * index);
        fabric_b_release[line] = -1;
        post(make_write(port, 12 + index, line, 8, 3, BURST_INCR));
        post(make_read(port, 12 + index, line, 2, 3, BURST_INCR));
      end
    end
    step(80);
    for (int port = 0; port < 4; port++)
      b_ready_pct[port] = 0;
    step(30);
    if (fabric_writes_open == 0 && fabric_reads_open == 0)
      info("no fabric transfer open when the core reset was asserted");
    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n   = 1'b0;
    feeders_stop = 1;
    clear_queues();
    board.core_reset();
    for (int port = 0; port < 4; port++) begin
      b_ready_pct[port] = 100;
      for (int index = 0; index < 4; index++)
        fabric_b_release.delete(port_base(port) + 32'hB400 + 32'(64 * index));
    end
    step(4);
    wait_feeders(100, "stopping traffic");
    feeders_stop = 0;

    // queued in reset, so the masters present them in the first cycle after it
    for (int port = 0; port < 4; port++) begin
      zone_burst read;
      post(make_write(port, 1, port_base(port) + 32'hB000, 2, 3, BURST_INCR));
      read = make_read(port, 1, port_base(port) + 32'hB000, 2, 3, BURST_INCR);
      read.address_delay = 1;
      post(read);
    end
    step(6);
    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b1;
    check_reset_release("core reset", 0, 1, 8, 6, CORE_WREADY_CYCLES);
    wait_masters(1000, "first access after the core reset");

    // register domain untouched, core error bits cleared
    reg_expect(REG_AGE_LIMIT, 32'h20, 32'hFF, "AGE_LIMIT kept through the core reset");
    reg_expect(REG_ERR_STATUS, 32'h0, 32'h7, "error bits after the core reset");
    if (irq)
      fail("irq high after the core reset");
    irq_quiet = 1;

    fork
      every_id(0, port_base(0) + 32'hC000, "every ID after the core reset");
      every_id(1, port_base(1) + 32'hC000, "every ID after the core reset");
      every_id(2, port_base(2) + 32'hC000, "every ID after the core reset");
      every_id(3, port_base(3) + 32'hC000, "every ID after the core reset");
    join

    // traffic runs again
    fork
      feed(0, 60, 25, 20, 2048, 8192, 16, 80, 20, 0, 10, 5);
      feed(1, 60, 25, 20, 2048, 8192, 16, 80, 20, 0, 10, 5);
      feed(2, 60, 25, 20, 2048, 8192, 16, 80, 20, 0, 10, 5);
      feed(3, 60, 25, 20, 2048, 8192, 16, 80, 20, 0, 10, 5);
    join
    settle("before a core reset during a register write");

    // rst_core_n 0.3 ns after a clk_cfg rising edge, at the first and the
    // second such edge of a register write
    for (int round = 0; round < 2; round++)
      core_reset_in_write(round, 32'h2C + 32'(round));
    core_reset_clock_stopped();
    finish_image("reset_core");
  endtask

  // ==========================================================================
  // Core reset with the clock stopped
  // ==========================================================================
  // rst_core_n is asserted asynchronously, so every output that it resets
  // must take its reset level with no clock edge. The pin is released before
  // the clock runs again, and the masters present their transfers in the
  // first cycle after the reset.
  task automatic core_reset_clock_stopped();
    string       what;
    logic [31:0] line;
    longint      stopped;
    bit          busy_ports;
    what = "core reset with the clock stopped";
    settle($sformatf("before a %s", what));

    // B held on zone 0, R held on zone 1, a line held at fabric AW, an error
    b_ready_pct[0] = 0;
    r_ready_pct[1] = 0;
    post(make_write(0, 5, port_base(0) + 32'hE000, 1, 3, BURST_INCR));
    line = port_base(1) + 32'hE040;
    post(make_write(1, 5, line, 1, 3, BURST_INCR));
    post(make_read(1, 5, line, 1, 3, BURST_INCR));
    irq_quiet = 0;
    inject_b(cycle + 2, STRAY_B);
    for (int count = 0; count < 400 && !(zone_bvalid[0] && zone_rvalid[1]); count++)
      step(1);
    fabric_aw_ready_pct = 0;
    post(make_write(2, 5, port_base(2) + 32'hE080, 8, 3, BURST_INCR));
    for (int count = 0; count < 400 && !fab_awvalid; count++)
      step(1);
    busy_ports = zone_bvalid[0] && zone_rvalid[1] && fab_awvalid && irq && zone_awready[3] && zone_wready[3]
                 && zone_arready[3] && fab_bready && fab_rready;
    if (!busy_ports)
      fail($sformatf("bench: %s: outputs not set up before the reset (BVALID %0d RVALID %0d AWVALID %0d irq %0d)",
                     what, zone_bvalid[0], zone_rvalid[1], fab_awvalid, irq));

    // stop the clock low, then assert the reset between edges
    @(posedge clk_core);
    #(period_ns * 0.25);
    clock_held = 1;
    #(period_ns * 2.0);
    stopped = cycle;
    rst_core_n = 1'b0;
    clear_queues();
    board.core_reset();
    #(period_ns * 0.5);
    for (int port = 0; port < 4; port++)
      if (zone_awready[port] || zone_wready[port] || zone_arready[port] || zone_bvalid[port] || zone_rvalid[port])
        fail($sformatf("%s: zone %0d AWREADY %0d WREADY %0d ARREADY %0d BVALID %0d RVALID %0d with no clock edge", what,
                       port, zone_awready[port], zone_wready[port], zone_arready[port], zone_bvalid[port],
                       zone_rvalid[port]));
    if (fab_awvalid || fab_wvalid || fab_arvalid || fab_bready || fab_rready)
      fail($sformatf("%s: fabric AWVALID %0d WVALID %0d ARVALID %0d BREADY %0d RREADY %0d with no clock edge", what,
                     fab_awvalid, fab_wvalid, fab_arvalid, fab_bready, fab_rready));
    if (irq)
      fail($sformatf("%s: irq high with no clock edge", what));
    default_policies();

    // queued in reset, released with the clock still stopped
    for (int port = 0; port < 4; port++) begin
      zone_burst read;
      line = port_base(port) + 32'hE400;
      post(make_write(port, 2, line, 2, 3, BURST_INCR));
      read = make_read(port, 2, line, 2, 3, BURST_INCR);
      read.address_delay = 1;
      post(read);
    end
    #(period_ns * 3.0);
    rst_core_n = 1'b1;
    #(period_ns * 3.0);
    if (cycle != stopped)
      fail($sformatf("bench: %s: the clock ran while held", what));
    clock_held = 0;
    check_reset_release(what, 0, 1, 8, 6, CORE_WREADY_CYCLES);
    wait_masters(1000, $sformatf("first access after a %s", what));
    reg_expect(REG_ERR_STATUS, 32'h0, 32'h7, $sformatf("error bits after a %s", what));
    irq_quiet = 1;
  endtask

  // a register write that runs beside the test process
  logic [31:0] side_value;
  bit          side_done;
  event        side_write;

  always @(side_write) begin
    reg_write(REG_AGE_LIMIT, side_value);
    side_done = 1;
  end

  task automatic core_reset_in_write(int edges, logic [31:0] value);
    string what;
    what       = $sformatf("core reset at clk_cfg edge %0d of a register write", edges + 1);
    side_value = value;
    side_done  = 0;
    -> side_write;
    while (!cfg_awvalid)
      step(1);
    for (int index = 0; index <= edges; index++) begin
      step_to_phase(1'b1);
      @(posedge clk_core);
    end
    #0.3;
    rst_core_n = 1'b0;
    board.core_reset();
    step(8);
    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b1;
    step(40);
    if (!side_done)
      fail($sformatf("%s: the write did not complete", what));
    reg_expect(REG_AGE_LIMIT, value, 32'hFF, what);
  endtask

  // ==========================================================================
  // reset_cfg
  // ==========================================================================
  logic [31:0] aborted_value;
  logic [1:0]  aborted_resp;
  bit          aborted_done;

  task automatic test_reset_cfg();
    logic [31:0] line;
    longint      released;
    longint      valid;
    int          b_before;
    watchdog_cycles = 20000;

    reg_write(REG_AGE_LIMIT, 32'd0);
    inject_b(cycle + 2, STRAY_B);
    step(12);
    reg_expect(REG_ERR_STATUS, 32'h2, 32'h7, "stray B before the cfg reset");

    // one line left open, with age closing off
    line = port_base(0) + 32'hA000;
    post(make_write(0, 9, line + 32'h8, 1, 3, BURST_INCR));
    wait_masters(200, "open line");

    // Full lines and reads keep every port busy. Zone 0 only reads, so the
    // open line does not queue behind full lines in its own drain.
    fork
      feed_lines(0, 150, 1);
      feed_lines(1, 150);
      feed_lines(2, 150);
      feed_lines(3, 150);
    join_none
    step(200);
    if (fabric_writes_to(line) != 0)
      fail("line closed with age closing off");

    // rst_cfg_n in the middle of a register read
    fork
      u_cfg.read(REG_STATUS, aborted_value, aborted_resp, aborted_done);
    join_none
    step(2);
    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_cfg_n = 1'b0;
    b_before  = zone_b_seen;
    step(12);
    if (zone_b_seen == b_before)
      fail("zone traffic stopped during rst_cfg_n");
    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_cfg_n = 1'b1;
    released  = cycle;

    // first access after the reset: reset values, core error bit kept
    reg_expect(REG_AGE_LIMIT, AGE_RESET, 32'hFF, "AGE_LIMIT after rst_cfg_n");
    reg_expect(REG_CTRL, 32'h1, 32'h1, "CTRL after rst_cfg_n");
    reg_expect(REG_ERR_STATUS, 32'h2, 32'h7, "core error bit kept through rst_cfg_n");
    if (!irq)
      fail("irq dropped by rst_cfg_n");

    // the open line now closes on the reset value of the age limit
    wait_line(line, 300, "age closing after rst_cfg_n");
    valid = -1;
    foreach (fabric_aw_log[index])
      if (fabric_aw_log[index].addr == line)
        valid = fabric_aw_log[index].valid_edge;
    if (valid - released > 64 + 60)
      fail($sformatf("open line left %0d cycles after rst_cfg_n rose, age limit 64", valid - released));

    reg_write(REG_ERR_STATUS, 32'h2);
    check_irq(1'b0, "after clearing the stray B");
    irq_quiet = 1;
    wait_feeders(6000, "traffic through rst_cfg_n");

    // rst_cfg_n just ahead of a clock edge, with a short age limit written,
    // while full lines and reads run on three ports
    reg_write(REG_AGE_LIMIT, 32'h10);
    fork
      feed_lines(1, 100);
      feed_lines(2, 100);
      feed_lines(3, 100);
    join_none
    step(150);
    before_edge(RESET_AHEAD_NS);
    rst_cfg_n = 1'b0;
    b_before  = zone_b_seen;
    step(10);
    if (zone_b_seen == b_before)
      fail("zone traffic stopped during rst_cfg_n ahead of a clock edge");
    before_edge(RESET_AHEAD_NS);
    rst_cfg_n = 1'b1;
    reg_expect(REG_AGE_LIMIT, AGE_RESET, 32'hFF, "AGE_LIMIT after rst_cfg_n ahead of a clock edge");
    reg_expect(REG_CTRL, 32'h1, 32'h1, "CTRL after rst_cfg_n ahead of a clock edge");

    // a new line closes on the reset limit, not on the one written before
    line = port_base(0) + 32'hA400;
    released = cycle;
    post(make_write(0, 9, line + 32'h18, 1, 3, BURST_INCR));
    wait_line(line, 300, "age closing after rst_cfg_n ahead of a clock edge");
    valid = -1;
    foreach (fabric_aw_log[index])
      if (fabric_aw_log[index].addr == line)
        valid = fabric_aw_log[index].valid_edge;
    if (valid - released < 64 || valid - released > 64 + 60)
      fail($sformatf("line left %0d cycles after its write, age limit 64 after rst_cfg_n", valid - released));
    wait_feeders(6000, "traffic through rst_cfg_n ahead of a clock edge");

    test_mode_round();
    finish_image("reset_cfg");
  endtask

  // ==========================================================================
  // Test mode
  // ==========================================================================
  // With test_mode high every synchronized reset follows its pin and clk_cfg
  // is clk_core. The readies then rise within TEST_READY_CYCLES of the
  // release and a register read takes TEST_READ_CYCLES, against 7 and 4 in
  // functional mode.
  localparam int TEST_READY_CYCLES = 3;
  localparam int TEST_READ_CYCLES  = 2;

  task automatic both_resets(bit low);
    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = !low;
    rst_cfg_n  = !low;
  endtask

  task automatic test_mode_round();
    logic [31:0] value;
    longint      start;

    // The mode changes only while both resets are asserted, because the
    // clock mux switch can give clk_cfg a short pulse.
    settle("before test mode");
    both_resets(1);
    board.core_reset();
    step(2);
    test_mode = 1'b1;
    step(4);
    both_resets(0);
    check_reset_release("release in test mode", 1, 0, TEST_READY_CYCLES, 3, TEST_WREADY_CYCLES);

    // registers at core speed
    start = cycle;
    reg_read(REG_ID, value);
    if (value != ID_VALUE || cycle - start > TEST_READ_CYCLES)
      fail($sformatf("test mode: ID read as %08h in %0d cycles", value, cycle - start));
    info($sformatf("test mode: register read took %0d cycles", cycle - start));
    reg_write(REG_AGE_LIMIT, 32'h18);
    reg_expect(REG_AGE_LIMIT, 32'h18, 32'hFF, "AGE_LIMIT written in test mode");

    // a reset pulse of one cycle reaches every port at once
    both_resets(1);
    board.core_reset();
    both_resets(0);
    check_reset_release("one-cycle reset in test mode", 1, 0, TEST_READY_CYCLES, 3, TEST_WREADY_CYCLES);
    reg_expect(REG_AGE_LIMIT, AGE_RESET, 32'hFF, "AGE_LIMIT after a reset in test mode");

    // The clock gates pass every edge in test mode, so the data registers
    // behind them load each cycle and zone traffic is not run here.

    // back to functional mode through a reset
    both_resets(1);
    board.core_reset();
    step(2);
    test_mode = 1'b0;
    step(4);
    both_resets(0);
    check_reset_release("release after test mode", 1, 0, 16, 3, CORE_WREADY_CYCLES);
    start = cycle;
    reg_read(REG_ID, value);
    info($sformatf("functional mode: register read took %0d cycles", cycle - start));
    if (cycle - start <= TEST_READ_CYCLES)
      fail($sformatf("functional mode: register read took %0d cycles, as fast as in test mode", cycle - start));
  endtask

  // ==========================================================================
  // random
  // ==========================================================================
  task automatic test_random();
    int limits[4];
    watchdog_cycles = 40000;
    irq_quiet       = 1;
    for (int port = 0; port < 4; port++) begin
      b_ready_pct[port] = random_range(50, 100);
      r_ready_pct[port] = random_range(50, 100);
      w_gap_pct[port]   = random_range(0, 30);
    end
    fabric_aw_ready_pct = random_range(50, 100);
    fabric_w_ready_pct  = random_range(50, 100);
    fabric_ar_ready_pct = random_range(50, 100);
    fabric_b_delay_min  = 1;
    fabric_b_delay_max  = random_range(10, 80);
    fabric_r_delay_min  = 1;
    fabric_r_delay_max  = random_range(4, 40);
    fabric_r_gap_pct    = random_range(0, 30);
    fabric_r_interleave = 1;
    limits = '{1, 8, 64, 160};
    reg_write(REG_AGE_LIMIT, 32'(limits[random_range(0, 3)]));
    step(4);
    fork
      feed(0, 70, 30, 20, 2048, 16384, 256, 80, 20, 5, 20, 20);
      feed(1, 70, 30, 20, 2048, 16384, 256, 80, 20, 5, 20, 20);
      feed(2, 70, 30, 20, 2048, 16384, 256, 80, 20, 5, 20, 20);
      feed(3, 70, 30, 20, 2048, 16384, 256, 80, 20, 5, 20, 20);
    join
    finish_image("random");
  endtask

  `include "tb/pwb_tb_directed.sv"

  // interface review cases, which drive the bench through its tasks
  pwb_tb_review u_review ();

  // ==========================================================================
  // Run selection
  // ==========================================================================
  // A run may name several tests, separated by commas. Each test after the
  // first starts as after power-up: both resets are pulsed with the bridge
  // idle, the fabric logs are emptied and the watchdog counts from there.
  string run_tests[$];

  function automatic void split_tests(string names);
    int start;
    start = 0;
    for (int index = 0; index <= names.len(); index++)
      if (index == names.len() || names[index] == ",") begin
        run_tests.push_back(names.substr(start, index - 1));
        start = index + 1;
      end
  endfunction

  task automatic next_test();
    irq_quiet     = 0;
    ports_blocked = 0;
    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    clear_queues();
    board.core_reset();
    default_policies();
    fabric_aw_log.delete();
    fabric_ar_log.delete();
    fabric_b_log.delete();
    step(6);
    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    step(10);
    run_start = cycle;
  endtask

  task automatic run_test(string name);
    case (name)
      "smoke":        test_smoke();
      "throughput":   test_throughput();
      "merge_stress": test_merge_stress();
      "latency":      test_latency();
      "barrier":      test_barrier();
      "same_line":    test_same_line();
      "age_flush":    test_age_flush();
      "reset_core":   test_reset_core();
      "reset_cfg":    test_reset_cfg();
      "mbist":        test_mbist();
      "errors":       test_errors();
      "random":       test_random();
      "power_up", "cfg_crossing": test_directed(name);
      "review_order", "review_registers", "review_resets", "review_lines", "review_faults": u_review.run(name);
      default:        fail($sformatf("no run named %s", name));
    endcase
  endtask

  initial begin
    int unsigned seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_seed(seed);
    info($sformatf("run %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns));
    default_policies();
    power_on();
    split_tests(test_name);
    foreach (run_tests[index]) begin
      if (index > 0)
        next_test();
      test_name = run_tests[index];
      run_test(test_name);
    end
    finish_run();
  end

endmodule
