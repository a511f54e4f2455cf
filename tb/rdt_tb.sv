// ============================================================================
// rdt_tb.sv : self-checking top-level testbench of the read tracker
// ============================================================================

module rdt_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rdt_bench_pkg::*;

  real         core_period;
  real         cfg_period;
  rdt_bench    bench;
  rdt_bench_if ports ();

  // block inputs, copied from the interface below
  logic         core_rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic         pln0_hdr_valid;
  logic [95:0]  pln0_hdr_data;
  logic         pln1_hdr_valid;
  logic [95:0]  pln1_hdr_data;
  logic         dma_plc_ready;
  logic         sch_rd_valid;
  logic [127:0] sch_rd_desc;
  logic         sch_req_ready;
  logic         sch_cpl_ready;
  logic         sch_rtx_ready;
  logic         cfg_rst_n;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;

  // block outputs, copied into the interface below
  wire  [7:0]   scan_out;
  wire          pln0_hdr_ready;
  wire          pln1_hdr_ready;
  wire          dma_plc_valid;
  wire  [95:0]  dma_plc_desc;
  wire          sch_rd_ready;
  wire          sch_req_valid;
  wire  [95:0]  sch_req_hdr;
  wire          sch_cpl_valid;
  wire  [63:0]  sch_cpl_data;
  wire          sch_rtx_valid;
  wire  [63:0]  sch_rtx_data;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  rdt_tracker dut (
    .core_clk       (ports.core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_clk        (ports.cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .pln0_hdr_valid (pln0_hdr_valid),
    .pln0_hdr_data  (pln0_hdr_data),
    .pln0_hdr_ready (pln0_hdr_ready),
    .pln1_hdr_valid (pln1_hdr_valid),
    .pln1_hdr_data  (pln1_hdr_data),
    .pln1_hdr_ready (pln1_hdr_ready),
    .dma_plc_valid  (dma_plc_valid),
    .dma_plc_desc   (dma_plc_desc),
    .dma_plc_ready  (dma_plc_ready),
    .sch_rd_valid   (sch_rd_valid),
    .sch_rd_desc    (sch_rd_desc),
    .sch_rd_ready   (sch_rd_ready),
    .sch_req_valid  (sch_req_valid),
    .sch_req_hdr    (sch_req_hdr),
    .sch_req_ready  (sch_req_ready),
    .sch_cpl_valid  (sch_cpl_valid),
    .sch_cpl_data   (sch_cpl_data),
    .sch_cpl_ready  (sch_cpl_ready),
    .sch_rtx_valid  (sch_rtx_valid),
    .sch_rtx_data   (sch_rtx_data),
    .sch_rtx_ready  (sch_rtx_ready),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata)
  );

  // ==========================================================================
  // Port copies
  // ==========================================================================

  // The bench drives the inputs a quarter cycle after each rising edge and
  // reads the outputs three quarters after it, through copies taken here.
  // Writes through a virtual interface do not reach the block's
  // combinational logic in Verilator, and members that the block drove
  // continuously would retrigger the interface until the scheduler gave up.
  task automatic copy_core_inputs();
    if (ports.core_rst_n)
      core_rst_n   = 1'b1;
    scan_en        = ports.scan_en;
    test_mode      = ports.test_mode;
    scan_in        = ports.scan_in;
    pln0_hdr_valid = ports.pln0_hdr_valid;
    pln0_hdr_data  = ports.pln0_hdr_data;
    pln1_hdr_valid = ports.pln1_hdr_valid;
    pln1_hdr_data  = ports.pln1_hdr_data;
    dma_plc_ready  = ports.dma_plc_ready;
    sch_rd_valid   = ports.sch_rd_valid;
    sch_rd_desc    = ports.sch_rd_desc;
    sch_req_ready  = ports.sch_req_ready;
    sch_cpl_ready  = ports.sch_cpl_ready;
    sch_rtx_ready  = ports.sch_rtx_ready;
  endtask

  task automatic copy_cfg_inputs();
    cfg_rst_n      = ports.cfg_rst_n;
    reg_req        = ports.reg_req;
    reg_write      = ports.reg_write;
    reg_addr       = ports.reg_addr;
    reg_wdata      = ports.reg_wdata;
  endtask

  always @(posedge ports.core_clk) begin
    #(core_period * 0.26);
    copy_core_inputs();
  end

  always @(posedge ports.cfg_clk) begin
    #(cfg_period * 0.26);
    copy_cfg_inputs();
  end

  // The fall of core_rst_n lands at an offset that a run may choose
  always @(posedge ports.core_clk) begin
    #(bench.core_fall_delay);
    if (!ports.core_rst_n && core_rst_n) begin
      core_rst_n = 1'b0;
      bench.core_reset_fell($realtime - core_rise);
    end
  end

  always @(posedge ports.core_clk) begin
    #(core_period * 0.7);
    ports.pln0_hdr_ready = pln0_hdr_ready;
    ports.pln1_hdr_ready = pln1_hdr_ready;
    ports.dma_plc_valid  = dma_plc_valid;
    ports.dma_plc_desc   = dma_plc_desc;
    ports.sch_rd_ready   = sch_rd_ready;
    ports.sch_req_valid  = sch_req_valid;
    ports.sch_req_hdr    = sch_req_hdr;
    ports.sch_cpl_valid  = sch_cpl_valid;
    ports.sch_cpl_data   = sch_cpl_data;
    ports.sch_rtx_valid  = sch_rtx_valid;
    ports.sch_rtx_data   = sch_rtx_data;
  end

  always @(posedge ports.cfg_clk) begin
    #(cfg_period * 0.7);
    ports.reg_ack        = reg_ack;
    ports.reg_rdata      = reg_rdata;
  end

  // ==========================================================================
  // Output timing
  // ==========================================================================

  // Every ready and valid output changes only within OUTPUT_WINDOW of a
  // period after a rising edge of its own clock. A change in the time step
  // of an edge may be seen before that edge is recorded, so a change one
  // whole period after the last recorded edge counts as at the edge.
  real core_rise;
  real cfg_rise;

  wire [6:0] core_handshakes = {pln0_hdr_ready, pln1_hdr_ready, dma_plc_valid, sch_rd_ready, sch_req_valid,
                                sch_cpl_valid, sch_rtx_valid};
  wire [0:0] cfg_handshakes  = reg_ack;

  always @(posedge ports.core_clk)
    core_rise = $realtime;

  always @(posedge ports.cfg_clk)
    cfg_rise = $realtime;

  function automatic bit near_rise(real rise, real period, logic clock);
    real elapsed = $realtime - rise;
    return clock === 1'b1 && (elapsed <= period * OUTPUT_WINDOW || (elapsed > period - 0.002 && elapsed < period + 0.002));
  endfunction

  logic [6:0] core_handshakes_before = '0;

  function automatic string changed_names(logic [6:0] changed);
    string names [7] = '{"sch_rtx_valid", "sch_cpl_valid", "sch_req_valid", "sch_rd_ready", "dma_plc_valid",
                         "pln1_hdr_ready", "pln0_hdr_ready"};
    string text = "";
    for (int i = 0; i < 7; i++)
      if (changed[i])
        text = {text, " ", names[i]};
    return text;
  endfunction

  always @(core_handshakes) begin
    if (bench != null && bench.checks_on && !near_rise(core_rise, core_period, ports.core_clk))
      bench.bench_error($sformatf("%s changed at %0.3f ns, %0.3f ns after the last core_clk edge",
                                  changed_names(core_handshakes ^ core_handshakes_before), $realtime,
                                  $realtime - core_rise));
    core_handshakes_before = core_handshakes;
  end

  always @(cfg_handshakes)
    if (bench != null && bench.checks_on && !near_rise(cfg_rise, cfg_period, ports.cfg_clk))
      bench.bench_error($sformatf("reg_ack changed to %0d at %0.3f ns, %0.3f ns after the last cfg_clk edge",
                                  reg_ack, $realtime, $realtime - cfg_rise));

  // ==========================================================================
  // Clocks and runs
  // ==========================================================================

  // cfg_clk runs 0.3% slow so that the two clocks drift against each other
  initial begin
    core_period = 1.25;
    void'($value$plusargs("period_ns=%f", core_period));
    cfg_period     = 10.03;
    ports.core_clk = 1'b0;
    ports.cfg_clk  = 1'b0;
    bench          = new(ports, core_period, cfg_period);
    copy_core_inputs();
    copy_cfg_inputs();
    fork
      bench.core_loop();
      bench.cfg_monitor();
      bench.epoch_poll();
      bench.watchdog();
      bench.run();
    join_none
  end

  // The clocks run in processes of their own, started once the periods are
  // set
  initial begin
    wait (bench != null);
    forever #(core_period / 2.0) ports.core_clk = ~ports.core_clk;
  end

  initial begin
    wait (bench != null);
    #(cfg_period * 0.37);
    forever #(cfg_period / 2.0) ports.cfg_clk = ~ports.cfg_clk;
  end

endmodule
