// ============================================================================
// rdt_cfg_reset_tb.sv : register port timing around a core reset
// ============================================================================

module rdt_cfg_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 1.25;
  localparam real CFG_PERIOD  = 10.0;
  localparam real DRIVE_DELAY = 2.6;
  localparam real SAMPLE_STEP = 0.001;

  localparam logic [7:0] ADDR_CONTROL      = 8'h01;
  localparam logic [7:0] ADDR_STATUS       = 8'h02;
  localparam logic [7:0] ADDR_EPOCH_LENGTH = 8'h08;
  localparam logic [7:0] ADDR_READS        = 8'h10;
  localparam logic [7:0] ADDR_EPOCH        = 8'h1D;

  localparam int STATUS_APPLY_BUSY    = 1;
  localparam int STATUS_APPLY_REFUSED = 2;
  localparam int STATUS_ZERO_READ     = 4;

  // Encodings of the register file's state machines
  localparam logic [2:0] LINK_READY  = 3'd4;
  localparam logic [1:0] PORT_IDLE   = 2'd0;
  localparam logic [1:0] PORT_ACCESS = 2'd1;

  localparam int CASES           = 5;
  localparam int IDLE_READ       = 0;
  localparam int IDLE_WRITE      = 1;
  localparam int APPLY_IN_FLIGHT = 2;
  localparam int READ_IN_FLIGHT  = 3;
  localparam int APPLY_IN_RESET  = 4;

  localparam int LENGTHS = 10;
  localparam int RESET_LENGTH [LENGTHS] = '{3, 4, 5, 6, 7, 8, 12, 16, 24, 40};

  // Sweep ranges in cfg edges after R3
  localparam int READ_K_FIRST  = -3;
  localparam int READ_K_LAST   = 8;
  localparam int WRITE_K_FIRST = -4;
  localparam int WRITE_K_LAST  = 16;
  localparam int PROBE_K_FIRST = -2;
  localparam int PROBE_K_LAST  = 7;

  localparam int NONE = -1000;

  // ==========================================================================
  // Block under test
  // ==========================================================================

  logic         core_clk;
  logic         core_rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  logic         pln0_hdr_valid;
  logic [95:0]  pln0_hdr_data;
  wire          pln0_hdr_ready;
  logic         pln1_hdr_valid;
  logic [95:0]  pln1_hdr_data;
  wire          pln1_hdr_ready;
  wire          dma_plc_valid;
  wire  [95:0]  dma_plc_desc;
  logic         dma_plc_ready;
  logic         sch_rd_valid;
  logic [127:0] sch_rd_desc;
  wire          sch_rd_ready;
  wire          sch_req_valid;
  wire  [95:0]  sch_req_hdr;
  logic         sch_req_ready;
  wire          sch_cpl_valid;
  wire  [63:0]  sch_cpl_data;
  logic         sch_cpl_ready;
  wire          sch_rtx_valid;
  wire  [63:0]  sch_rtx_data;
  logic         sch_rtx_ready;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  rdt_tracker dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_clk        (cfg_clk),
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
  // Clocks
  // ==========================================================================

  // Core rising edges fall at 0.625 + 1.25 m ns, and cfg rising edges at a
  // rising core edge plus the phase. A phase step stretches one low half of
  // cfg_clk, which a clock asynchronous to the core may do.
  real phase_first;
  real phase_step;
  int  phase_count;
  real cfg_phase;
  real cfg_slip;

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    cfg_clk  = 1'b0;
    cfg_slip = 0.0;
    phase_first = 0.013;
    void'($value$plusargs("phase_first=%f", phase_first));
    cfg_phase = phase_first;
    #(CORE_PERIOD / 2.0 + cfg_phase);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2.0 + cfg_slip);
      cfg_slip = 0.0;
    end
  end

  // ==========================================================================
  // Edge bookkeeping
  // ==========================================================================

  int  cfg_count;
  real cfg_time;

  always @(posedge cfg_clk) begin
    cfg_count++;
    cfg_time = $realtime;
  end

  // R3 as the core samples core_rst_n. Clock edges never
  // coincide, so cfg_count here holds the cfg edges at or before R3.
  bit  reset_low;
  int  release_edges;
  real r3_time;
  int  r3_edge;
  bit  r3_seen;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_low     = 1'b1;
      release_edges = 0;
    end else if (reset_low) begin
      reset_low     = 1'b0;
      release_edges = 1;
    end else if (release_edges > 0) begin
      release_edges++;
      if (release_edges == 3) begin
        r3_time       = $realtime;
        r3_edge       = cfg_count;
        r3_seen       = 1'b1;
        release_edges = 0;
      end
    end
  end

  // ==========================================================================
  // Register file monitors
  // ==========================================================================

  // counter_lost is decided from cfg flops alone, so its value at the
  // falling edge is the one that acts at the next rising edge
  int lost_edge;

  always @(negedge cfg_clk)
    if (dut.u_regs.counter_lost)
      lost_edge = cfg_count + 1;

  // The transfer after a reset is the rise of config_request that the first
  // commit after R3 answers. Earlier rises were withdrawn.
  bit          request_before;
  int          request_rise_edge;
  int          request_rises;
  int          answers;
  bit          loaded_before;
  bit          transfer_seen;
  int          transfer_edge;
  logic [16:0] transfer_value;

  always @(posedge cfg_clk) begin
    #(SAMPLE_STEP);
    if (dut.u_regs.config_request && !request_before) begin
      request_rise_edge = cfg_count;
      request_rises++;
    end
    request_before = dut.u_regs.config_request;
    if (dut.u_regs.answer_valid)
      answers++;
  end

  always @(posedge core_clk) begin
    #(SAMPLE_STEP);
    if (dut.u_regs.loaded && !loaded_before && r3_seen && !transfer_seen) begin
      transfer_seen  = 1'b1;
      transfer_edge  = request_rise_edge;
      transfer_value = dut.u_regs.live.epoch_length;
    end
    loaded_before = dut.u_regs.loaded;
  end

  // The core copies the shadow registers without a synchronizer and relies
  // on them holding while config_request is high. A change less than one
  // core period before a capture would be a hazard in silicon.
  logic [170:0] shadow_before;
  real          shadow_change_time;
  real          capture_gap_least;
  int           capture_hazards;
  int           captures;

  always @(posedge cfg_clk) begin
    #(SAMPLE_STEP);
    if (dut.u_regs.shadow != shadow_before)
      shadow_change_time = cfg_time;
    shadow_before = dut.u_regs.shadow;
  end

  always @(negedge core_clk)
    if (dut.u_regs.config_capture) begin
      captures++;
      if ($realtime + CORE_PERIOD / 2.0 - shadow_change_time < capture_gap_least)
        capture_gap_least = $realtime + CORE_PERIOD / 2.0 - shadow_change_time;
      if ($realtime + CORE_PERIOD / 2.0 - shadow_change_time < CORE_PERIOD)
        capture_hazards++;
    end

  // ==========================================================================
  // Results
  // ==========================================================================

  string case_name [CASES] = '{"idle_read", "idle_write", "apply_in_flight", "read_in_flight",
                               "apply_in_reset"};

  int    zero_read_bound;
  int    transfer_bound;

  // Per case
  int    trials [CASES];
  int    reads [CASES];
  int    lost_reads [CASES];
  int    lost_most [CASES];
  int    lost_at_most [CASES];
  bit    [LENGTHS-1:0] lost_lengths [CASES];
  string lost_worst [CASES];
  int    normal_least [CASES];
  int    transfer_most [CASES];
  int    transfer_at_most [CASES];
  bit    [LENGTHS-1:0] transfer_lengths [CASES];
  int    transfer_least [CASES];
  string transfer_worst [CASES];
  int    withdrawn [CASES];
  int    phase_lost_most;
  int    phase_transfer_most;

  // Writes against the transfer
  int    carried_writes;
  int    carried_most;
  int    uncarried_writes;
  int    uncarried_least;
  int    applied_later;
  int    skipped;
  int    errors;
  int    contradictions;

  // Trial in progress
  int    trial_case;
  int    trial_length;
  int    trial_length_index;
  int    trial_offset;

  function automatic string where_text();
    return $sformatf("phase %0.3f ns, reset %0d cycles, offset %0d", cfg_phase, trial_length, trial_offset);
  endfunction

  function automatic string choose(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  task automatic bench_error(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns: %s (%s, %s)", $realtime, text, case_name[trial_case], where_text());
  endtask

  task automatic contradiction(string text);
    contradictions++;
    if (contradictions <= 40)
      $display("CONTRADICTION %s, %s: %s", case_name[trial_case], where_text(), text);
  endtask

  task automatic note_read(int start_k, bit lost, logic [31:0] data);
    reads[trial_case]++;
    if (data != 0)
      bench_error($sformatf("counter read at edge %0d returned 0x%0h after a reset", start_k, data));
    $display("TRIAL %s, %s: read at edge %0d %s", case_name[trial_case], where_text(), start_k,
             choose(lost, "lost", "answered"));
    // Latest lost read
    if (lost) begin
      lost_reads[trial_case]++;
      if (start_k > phase_lost_most)
        phase_lost_most = start_k;
      if (start_k > lost_most[trial_case]) begin
        lost_most[trial_case]    = start_k;
        lost_worst[trial_case]   = where_text();
        lost_at_most[trial_case] = 0;
        lost_lengths[trial_case] = '0;
      end
      if (start_k == lost_most[trial_case]) begin
        lost_at_most[trial_case]++;
        lost_lengths[trial_case][trial_length_index] = 1'b1;
      end
      if (start_k > zero_read_bound)
        contradiction($sformatf("read started at edge %0d completed with zero and set ZERO_READ", start_k));
    end else if (start_k < normal_least[trial_case]) begin
      normal_least[trial_case] = start_k;
    end
  endtask

  task automatic note_transfer();
    int k = transfer_edge - r3_edge;

    if (!transfer_seen) begin
      bench_error("no configuration transfer after the reset");
      return;
    end
    $display("TRIAL %s, %s: transfer at edge %0d, %0d withdrawn", case_name[trial_case], where_text(), k,
             request_rises - answers);
    withdrawn[trial_case] += request_rises - answers;
    // Latest transfer
    if (k > phase_transfer_most)
      phase_transfer_most = k;
    if (k > transfer_most[trial_case]) begin
      transfer_most[trial_case]    = k;
      transfer_worst[trial_case]   = where_text();
      transfer_at_most[trial_case] = 0;
      transfer_lengths[trial_case] = '0;
    end
    if (k == transfer_most[trial_case]) begin
      transfer_at_most[trial_case]++;
      transfer_lengths[trial_case][trial_length_index] = 1'b1;
    end
    if (k < transfer_least[trial_case])
      transfer_least[trial_case] = k;
    if (k > transfer_bound)
      contradiction($sformatf("transfer started at edge %0d", k));
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  // Returns 1 ps after cfg edge `index`
  task automatic after_cfg_edge(int index);
    if (cfg_count > index)
      bench_error($sformatf("cfg edge %0d planned, edge %0d already passed", index, cfg_count));
    while (cfg_count < index) begin
      @(posedge cfg_clk);
      #(SAMPLE_STEP);
    end
  endtask

  // One access whose reg_req is first sampled at cfg edge `start`, the
  // edge at which the register file takes it. acked is the edge that raises
  // reg_ack, and lost tells a counter read answered with zero.
  task automatic access(bit write, logic [7:0] address, logic [31:0] data, int start,
                        output int acked, output logic [31:0] read_data, output bit lost);
    int waited = 0;

    after_cfg_edge(start - 1);
    #(DRIVE_DELAY - SAMPLE_STEP);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;

    after_cfg_edge(start + 1);
    if (dut.u_regs.port_state != PORT_ACCESS)
      bench_error($sformatf("access planned at cfg edge %0d was not taken", start));

    while (!reg_ack && waited < 2000) begin
      @(posedge cfg_clk);
      #(SAMPLE_STEP);
      waited++;
    end
    if (!reg_ack)
      bench_error($sformatf("no reg_ack for the access at cfg edge %0d", start));
    acked     = cfg_count;
    read_data = reg_rdata;
    lost      = lost_edge == acked;

    // The requester sees reg_ack at the next edge and lowers reg_req after it
    after_cfg_edge(acked + 1);
    #(DRIVE_DELAY - SAMPLE_STEP);
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  endtask

  task automatic write_now(logic [7:0] address, logic [31:0] data);
    int          acked;
    logic [31:0] unused_data;
    bit          unused_lost;

    access(1'b1, address, data, cfg_count + 2, acked, unused_data, unused_lost);
    after_cfg_edge(acked + 3);
  endtask

  task automatic read_now(logic [7:0] address, output logic [31:0] data);
    int acked;
    bit unused_lost;

    access(1'b0, address, '0, cfg_count + 2, acked, data, unused_lost);
    after_cfg_edge(acked + 3);
  endtask

  // Running core with its configuration taken and the register side idle
  task automatic settle();
    int waited = 0;

    while (waited < 1000 && !(core_rst_n && dut.u_regs.loaded && dut.u_regs.core_armed
                               && dut.u_regs.core_armed_seen && dut.u_regs.link_state == LINK_READY
                               && !dut.u_regs.apply_pending && !dut.u_regs.config_request
                               && !dut.u_regs.config_ack_seen && !dut.u_regs.counter_request
                               && !dut.u_regs.counter_ack_seen && dut.u_regs.port_state == PORT_IDLE)) begin
      @(posedge cfg_clk);
      #(SAMPLE_STEP);
      waited++;
    end
    if (waited == 1000) begin
      bench_error("the core did not arm and take its configuration");
      $display("PROBE FAIL: the register port stopped answering");
      $finish;
    end
    after_cfg_edge(cfg_count + 2);
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================

  real plan_anchor_time;
  real plan_fall;
  real plan_rise;
  real plan_edge2;
  real plan_r3;
  int  plan_r3_edge;

  // Edge 1 is the offset-th rising core edge after cfg edge `anchor`, the
  // last one before it for an offset of 0, and so on. core_rst_n moves on
  // falling core edges.
  function automatic void plan_reset(int anchor, int offset, int length);
    real edge1;
    int  first;

    plan_anchor_time = cfg_time + (anchor - cfg_count) * CFG_PERIOD;
    first            = int'($ceil((plan_anchor_time - CORE_PERIOD / 2.0) / CORE_PERIOD));
    edge1            = CORE_PERIOD / 2.0 + (first + offset - 1) * CORE_PERIOD;
    plan_fall        = edge1 - CORE_PERIOD / 2.0;
    plan_rise        = edge1 + (length - 1) * CORE_PERIOD + CORE_PERIOD / 2.0;
    plan_edge2       = edge1 + CORE_PERIOD;
    plan_r3          = edge1 + (length + 2) * CORE_PERIOD;
    plan_r3_edge     = anchor + int'($floor((plan_r3 - plan_anchor_time) / CFG_PERIOD));
  endfunction

  task automatic drive_reset();
    if (plan_fall <= $realtime)
      bench_error("reset planned in the past");
    #(plan_fall - $realtime);
    core_rst_n = 1'b0;
    #(plan_rise - $realtime);
    core_rst_n = 1'b1;
  endtask

  // Clears ZERO_READ and APPLY_REFUSED and the trial monitors
  task automatic begin_trial(int case_index, int length, int offset);
    trial_case   = case_index;
    trial_length = length;
    trial_offset = offset;
    write_now(ADDR_STATUS, 32'h14);
    r3_seen       = 1'b0;
    transfer_seen = 1'b0;
    request_rises = dut.u_regs.config_request;
    answers       = 0;
  endtask

  // Every trial ends with the apply answered and not refused, and with
  // ZERO_READ set exactly when a read of the trial was lost
  task automatic end_trial(bit any_lost);
    logic [31:0] status;

    trials[trial_case]++;
    settle();
    if (!r3_seen || r3_time - plan_r3 > SAMPLE_STEP || plan_r3 - r3_time > SAMPLE_STEP
        || r3_edge != plan_r3_edge)
      bench_error($sformatf("R3 at %0.3f ns after cfg edge %0d, planned %0.3f ns after edge %0d",
                            r3_time, r3_edge, plan_r3, plan_r3_edge));
    // Status after the trial
    read_now(ADDR_STATUS, status);
    if (status[STATUS_ZERO_READ] != any_lost)
      bench_error($sformatf("ZERO_READ is %0d, but %0s read was lost", status[STATUS_ZERO_READ],
                            choose(any_lost, "a", "no")));
    if (status[STATUS_APPLY_BUSY])
      bench_error("APPLY_BUSY still set after the transfer");
    if (status[STATUS_APPLY_REFUSED])
      bench_error("apply refused");
    note_transfer();
  endtask

  // ==========================================================================
  // Trials
  // ==========================================================================

  int next_value;

  function automatic logic [16:0] fresh_value();
    next_value++;
    return 17'h00100 + 17'(next_value % 100000);
  endfunction

  task automatic check_readback(logic [16:0] value);
    logic [31:0] data;

    read_now(ADDR_EPOCH_LENGTH, data);
    if (data != {15'd0, value})
      contradiction($sformatf("EPOCH_LENGTH reads back 0x%0h after a write of 0x%0h", data, value));
  endtask

  // cfg edge of R3 less the anchor edge. It is the same for every anchor,
  // because a cfg period is exactly eight core periods.
  function automatic int r3_after_anchor(int offset, int length);
    plan_reset(cfg_count + 10, offset, length);
    return plan_r3_edge - (cfg_count + 10);
  endfunction

  // Anchor for an access that starts `start_after_r3` edges after R3
  function automatic int anchor_for(int offset, int length, int start_after_r3);
    int start = r3_after_anchor(offset, length) + start_after_r3;
    int anchor = cfg_count + 4;

    if (anchor + start < cfg_count + 2)
      anchor = cfg_count + 2 - start;
    plan_reset(anchor, offset, length);
    return anchor;
  endfunction

  // Counter read started at edge k of a reset met with an idle port
  task automatic trial_idle_read(int length, int offset, int k);
    int          anchor;
    int          acked;
    logic [31:0] data;
    bit          lost;

    begin_trial(IDLE_READ, length, offset);
    anchor = anchor_for(offset, length, k);
    fork
      drive_reset();
      access(1'b0, k[0] ? ADDR_EPOCH : ADDR_READS, '0, plan_r3_edge + k, acked, data, lost);
    join
    end_trial(lost);
    note_read(k, lost, data);
  endtask

  // EPOCH_LENGTH write planned to raise reg_ack at edge k of a reset met
  // with an idle port, and whether the transfer after the reset took it
  task automatic trial_idle_write(int length, int offset, int k);
    int          anchor;
    int          acked;
    int          ack_k;
    logic [31:0] data;
    logic [16:0] value;
    logic [16:0] live_before;
    bit          lost;
    bit          carried;

    begin_trial(IDLE_WRITE, length, offset);
    live_before = dut.u_regs.live.epoch_length;
    value       = fresh_value();
    anchor      = anchor_for(offset, length, k - 2);
    fork
      drive_reset();
      access(1'b1, ADDR_EPOCH_LENGTH, {15'd0, value}, plan_r3_edge + k - 2, acked, data, lost);
    join
    end_trial(1'b0);

    // Carried or not
    ack_k   = acked - r3_edge;
    carried = dut.u_regs.live.epoch_length == value;
    $display("TRIAL %s, %s: write acknowledged at edge %0d %s", case_name[trial_case], where_text(), ack_k,
             choose(carried, "carried", "not carried"));
    if (!carried && dut.u_regs.live.epoch_length != live_before)
      bench_error($sformatf("live EPOCH_LENGTH 0x%0h is neither the old nor the written value",
                            dut.u_regs.live.epoch_length));
    if (transfer_value != dut.u_regs.live.epoch_length)
      bench_error("live configuration changed after the transfer");

    // Against the transfer
    if (carried) begin
      carried_writes++;
      if (ack_k > carried_most)
        carried_most = ack_k;
      if (ack_k > transfer_bound)
        contradiction($sformatf("write acknowledged at edge %0d was carried", ack_k));
      if (acked > transfer_edge)
        contradiction($sformatf("write acknowledged at edge %0d, after the transfer at edge %0d, was carried",
                                ack_k, transfer_edge - r3_edge));
    end else begin
      uncarried_writes++;
      if (ack_k < uncarried_least)
        uncarried_least = ack_k;
      if (ack_k <= 0)
        contradiction($sformatf("write acknowledged at edge %0d was not carried", ack_k));
    end
    check_readback(value);

    // A value left out takes effect by an apply
    if (!carried) begin
      write_now(ADDR_CONTROL, 32'h1);
      settle();
      if (dut.u_regs.live.epoch_length != value)
        contradiction($sformatf("apply after the reset did not take EPOCH_LENGTH 0x%0h", value));
      else
        applied_later++;
    end
  endtask

  // Apply started at the anchor edge, edge 1 of the reset `offset` core
  // cycles from it, and a counter read at edge k. The read can start five
  // edges after the anchor at the earliest, so pairs needing it sooner are
  // left out.
  task automatic trial_apply_in_flight(int length, int offset, int k, output bit done);
    int          anchor;
    int          acked;
    int          read_acked;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [16:0] value;
    bit          lost;
    bit          unused_lost;

    done = r3_after_anchor(offset, length) + k >= 5;
    if (!done)
      return;

    begin_trial(APPLY_IN_FLIGHT, length, offset);
    value = fresh_value();
    write_now(ADDR_EPOCH_LENGTH, {15'd0, value});
    anchor = cfg_count + 4;
    plan_reset(anchor, offset, length);
    fork
      drive_reset();
      begin
        access(1'b1, ADDR_CONTROL, 32'h1, anchor, acked, data, unused_lost);
        access(1'b0, k[0] ? ADDR_EPOCH : ADDR_READS, '0, plan_r3_edge + k, read_acked, read_data, lost);
      end
    join
    end_trial(lost);
    note_read(k, lost, read_data);
    if (dut.u_regs.live.epoch_length != value)
      contradiction($sformatf("EPOCH_LENGTH 0x%0h written before the reset did not reach the core", value));
  endtask

  // Counter read started at the anchor edge, with edge 1 of the reset
  // `offset` core cycles from it, and a second read as early as the port
  // allows after the first
  task automatic trial_read_in_flight(int length, int offset);
    int          anchor;
    int          acked;
    int          next_acked;
    int          next_start;
    logic [31:0] data;
    logic [31:0] next_data;
    bit          lost;
    bit          next_lost;

    begin_trial(READ_IN_FLIGHT, length, offset);
    anchor = cfg_count + 4;
    plan_reset(anchor, offset, length);
    fork
      drive_reset();
      begin
        access(1'b0, offset[0] ? ADDR_EPOCH : ADDR_READS, '0, anchor, acked, data, lost);
        next_start = acked + 3;
        access(1'b0, ADDR_READS, '0, next_start, next_acked, next_data, next_lost);
      end
    join
    end_trial(lost || next_lost);
    note_read(anchor - r3_edge, lost, data);
    note_read(next_start - r3_edge, next_lost, next_data);
  endtask

  // Apply acknowledged at the `which`-th cfg edge after edge 2 and before
  // R3, and a counter read at edge k, three edges after the acknowledge at
  // the earliest. A short reset holds no such cfg edge at some offsets.
  task automatic trial_apply_in_reset(int length, int offset, int which, int k, output bit found,
                                      output bit done);
    int          anchor;
    int          acked;
    int          read_acked;
    int          ack_after_anchor;
    int          count;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [16:0] value;
    bit          lost;
    bit          unused_lost;

    // cfg edges inside the reset
    count = 0;
    plan_reset(cfg_count + 10, offset, length);
    for (int index = -2; index < 12; index++) begin
      real edge_time = plan_anchor_time + index * CFG_PERIOD;

      if (edge_time > plan_edge2 && edge_time < plan_r3) begin
        if (count == which)
          ack_after_anchor = index;
        count++;
      end
    end
    found = which < count;
    done  = found && plan_r3_edge - (cfg_count + 10) + k >= ack_after_anchor + 3;
    if (!done)
      return;

    begin_trial(APPLY_IN_RESET, length, offset);
    value = fresh_value();
    write_now(ADDR_EPOCH_LENGTH, {15'd0, value});
    anchor = cfg_count + 6;
    plan_reset(anchor, offset, length);
    fork
      drive_reset();
      begin
        access(1'b1, ADDR_CONTROL, 32'h1, anchor + ack_after_anchor - 2, acked, data, unused_lost);
        access(1'b0, k[0] ? ADDR_EPOCH : ADDR_READS, '0, plan_r3_edge + k, read_acked, read_data, lost);
      end
    join
    end_trial(lost);
    note_read(k, lost, read_data);
    if (acked != anchor + ack_after_anchor)
      bench_error($sformatf("CONTROL write acknowledged at edge %0d, planned inside the reset", acked - r3_edge));
    if (dut.u_regs.live.epoch_length != value)
      contradiction($sformatf("EPOCH_LENGTH 0x%0h written before the reset did not reach the core", value));
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================

  int apply_span;
  int read_span;

  // Core cycles from the start edge of an access until the handshake has
  // returned to rest
  task automatic measure_span(bit apply, output int span);
    int          start = cfg_count + 2;
    real         start_time = cfg_time + 2 * CFG_PERIOD;
    int          acked;
    logic [31:0] data;
    bit          unused_lost;
    bit          busy;

    access(apply, apply ? ADDR_CONTROL : ADDR_READS, 32'h1, start, acked, data, unused_lost);
    do begin
      @(posedge core_clk);
      #(SAMPLE_STEP);
      if (apply)
        busy = dut.u_regs.apply_pending || dut.u_regs.config_request || dut.u_regs.config_ack
             || dut.u_regs.config_ack_seen || dut.u_regs.link_state != LINK_READY;
      else
        busy = dut.u_regs.port_state != PORT_IDLE || dut.u_regs.counter_request || dut.u_regs.counter_ack
             || dut.u_regs.counter_ack_seen;
    end while (busy);
    span = int'($ceil(($realtime - start_time) / CORE_PERIOD));
    settle();
  endtask

  task automatic shift_phase();
    after_cfg_edge(cfg_count + 1);
    cfg_slip  = phase_step;
    cfg_phase = cfg_phase + phase_step;
    after_cfg_edge(cfg_count + 3);
  endtask

  task automatic sweep_phase();
    bit found;
    bit done;

    phase_lost_most     = NONE;
    phase_transfer_most = NONE;
    for (int index = 0; index < LENGTHS; index++) begin
      int length = RESET_LENGTH[index];

      trial_length_index = index;

      for (int offset = 1; offset <= 8; offset++)
        for (int k = READ_K_FIRST; k <= READ_K_LAST; k++)
          trial_idle_read(length, offset, k);

      for (int offset = 1; offset <= 8; offset++)
        for (int k = WRITE_K_FIRST; k <= WRITE_K_LAST; k++)
          trial_idle_write(length, offset, k);

      for (int offset = -8; offset <= apply_span + 8; offset++)
        for (int k = PROBE_K_FIRST; k <= PROBE_K_LAST; k++) begin
          trial_apply_in_flight(length, offset, k, done);
          if (!done)
            skipped++;
        end

      for (int offset = -8; offset <= read_span + 8; offset++)
        trial_read_in_flight(length, offset);

      for (int offset = 1; offset <= 8; offset++)
        for (int which = 0; which < 8; which++) begin
          for (int k = PROBE_K_FIRST; k <= PROBE_K_LAST; k++) begin
            trial_apply_in_reset(length, offset, which, k, found, done);
            if (found && !done)
              skipped++;
          end
          if (!found)
            break;
        end
    end
    $display("PHASE %0.3f ns (cfg edges %0.3f ns after a core edge): largest lost read edge %0d, latest transfer edge %0d",
             cfg_phase, cfg_time - CORE_PERIOD / 2.0 - CORE_PERIOD * $floor((cfg_time - CORE_PERIOD / 2.0) / CORE_PERIOD),
             phase_lost_most, phase_transfer_most);
  endtask

  function automatic string lengths_text(bit [LENGTHS-1:0] lengths);
    string text = "";

    for (int index = 0; index < LENGTHS; index++)
      if (lengths[index])
        text = {text, $sformatf(" %0d", RESET_LENGTH[index])};
    return text;
  endfunction

  function automatic string edge_text(int k);
    return k == NONE ? "none" : $sformatf("%0d", k);
  endfunction

  task automatic summary();
    int    lost_overall     = NONE;
    int    transfer_overall = NONE;
    string lost_where       = "";
    string transfer_where   = "";
    int    total            = 0;
    string failures         = "";

    // Per case and overall
    $display("");
    for (int index = 0; index < CASES; index++) begin
      total += trials[index];
      $display("CASE %-15s %0d trials, %0d reads, %0d lost", case_name[index], trials[index], reads[index],
               lost_reads[index]);
      if (lost_most[index] != NONE)
        $display("CASE %-15s latest lost read started at edge %0d in %0d trials, reset lengths%s, first at %s",
                 case_name[index], lost_most[index], lost_at_most[index], lengths_text(lost_lengths[index]),
                 lost_worst[index]);
      if (normal_least[index] != -NONE)
        $display("CASE %-15s earliest answered read started at edge %0d", case_name[index], normal_least[index]);
      $display("CASE %-15s transfer started at edge %0d to %0d, latest in %0d trials, reset lengths%s, first at %s; %0d requests withdrawn",
               case_name[index], transfer_least[index], transfer_most[index], transfer_at_most[index],
               lengths_text(transfer_lengths[index]), transfer_worst[index], withdrawn[index]);
      if (lost_most[index] > lost_overall) begin
        lost_overall = lost_most[index];
        lost_where   = {case_name[index], ", ", lost_worst[index]};
      end
      if (transfer_most[index] > transfer_overall) begin
        transfer_overall = transfer_most[index];
        transfer_where   = {case_name[index], ", ", transfer_worst[index]};
      end
    end
    $display("WRITES %0d carried, latest acknowledged at edge %s; %0d not carried, earliest acknowledged at edge %s; %0d taken by a later apply",
             carried_writes, edge_text(carried_most), uncarried_writes,
             uncarried_least == -NONE ? "none" : $sformatf("%0d", uncarried_least), applied_later);
    $display("CAPTURES %0d, %0d with a shadow change less than a core period before, least gap %0.3f ns",
             captures, capture_hazards, capture_gap_least);
    $display("FIGURE zero_read_edge %s (%s), bound %0d", edge_text(lost_overall), lost_where, zero_read_bound);
    $display("FIGURE transfer_edge %s (%s), bound %0d", edge_text(transfer_overall), transfer_where, transfer_bound);
    $display("FIGURE trials %0d, %0d sweep points left out, %0d phases", total, skipped, phase_count);

    if (lost_overall > zero_read_bound)
      failures = {failures, $sformatf(" zero-read edge %0d above %0d;", lost_overall, zero_read_bound)};
    if (transfer_overall > transfer_bound)
      failures = {failures, $sformatf(" transfer edge %0d above %0d;", transfer_overall, transfer_bound)};
    if (contradictions > 0)
      failures = {failures, $sformatf(" %0d contradictions;", contradictions)};
    if (errors > 0)
      failures = {failures, $sformatf(" %0d bench errors;", errors)};
    // Verdict
    if (failures != "") begin
      $display("PROBE FAIL:%s", failures);
      $fatal(1, "probe failed");
    end
    $display("PROBE PASS");
  endtask

  initial begin
    // Bounds and sweep
    zero_read_bound = 4;
    transfer_bound  = 12;
    phase_step      = 0.2;
    phase_count     = 7;
    void'($value$plusargs("zero_read_bound=%d", zero_read_bound));
    void'($value$plusargs("transfer_bound=%d", transfer_bound));
    void'($value$plusargs("phase_step=%f", phase_step));
    void'($value$plusargs("phase_count=%d", phase_count));

    // Results start empty
    for (int index = 0; index < CASES; index++) begin
      lost_most[index]      = NONE;
      normal_least[index]   = -NONE;
      transfer_most[index]  = NONE;
      transfer_least[index] = -NONE;
    end
    carried_most      = NONE;
    uncarried_least   = -NONE;
    capture_gap_least = 1.0e9;

    // Inputs, data ports quiet
    core_rst_n     = 1'b0;
    cfg_rst_n      = 1'b0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;
    pln0_hdr_valid = 1'b0;
    pln0_hdr_data  = '0;
    pln1_hdr_valid = 1'b0;
    pln1_hdr_data  = '0;
    dma_plc_ready  = 1'b1;
    sch_rd_valid   = 1'b0;
    sch_rd_desc    = '0;
    sch_req_ready  = 1'b1;
    sch_cpl_ready  = 1'b1;
    sch_rtx_ready  = 1'b1;
    reg_req        = 1'b0;
    reg_write      = 1'b0;
    reg_addr       = '0;
    reg_wdata      = '0;

    // Power-up
    after_cfg_edge(5);
    #(DRIVE_DELAY);
    cfg_rst_n = 1'b1;
    #(CFG_PERIOD * 2);
    core_rst_n = 1'b1;
    settle();

    // Handshake spans
    measure_span(1'b1, apply_span);
    measure_span(1'b0, read_span);
    $display("handshakes: apply %0d core cycles, counter read %0d core cycles", apply_span, read_span);

    // Phase sweep
    for (int phase = 0; phase < phase_count; phase++) begin
      if (phase > 0)
        shift_phase();
      sweep_phase();
    end
    summary();
    $finish;
  end

endmodule
