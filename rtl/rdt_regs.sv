// ============================================================================
// rdt_regs.sv : register file, counters and their clock crossings
// ============================================================================
module rdt_regs (
  input  logic             cfg_clk,
  input  logic             cfg_rst,
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             test_mode,

  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [7:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  output logic [3:0][30:0] cfg_seed,
  output logic [16:0]      cfg_epoch_length,
  output logic [3:0]       cfg_timeout,
  output logic [6:0]       cfg_scan_interval,
  output logic [18:0]      cfg_spray_stride,
  output logic             cfg_loaded,

  output logic             apply_hold,
  input  logic             pipes_drained,
  input  logic             table_empty,

  input  logic             init_busy,
  input  logic             quiet,

  input  logic             ev_read,
  input  logic             ev_reserved,
  input  logic [1:0]       ev_response,
  input  logic             ev_placement,
  input  logic [2:0]       ev_reason,
  input  logic             ev_completion,
  input  logic             ev_retransmit,
  input  logic             ev_stash_insert,
  input  logic [10:0]      open_messages,
  input  logic [3:0]       epoch
);

  // --------------------------------------------------------------------------
  // Configuration record and map
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [3:0][30:0] seed;
    logic [16:0]      epoch_length;
    logic [3:0]       timeout;
    logic [6:0]       scan_interval;
    logic [18:0]      spray_stride;
  } config_t;

  localparam config_t CONFIG_DEFAULT = {
    31'h68E31DA4,
    31'h4CF5AD43,
    31'h1B873593,
    31'h2545F491,
    17'h13880,
    4'h8,
    7'h40,
    19'h4F1BB
  };

  localparam logic [31:0] BLOCK_ID = 32'h52445401;

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CONTROL       = 8'h01;
  localparam logic [7:0] ADDR_STATUS        = 8'h02;
  localparam logic [7:0] ADDR_SEED0         = 8'h04;
  localparam logic [7:0] ADDR_SEED1         = 8'h05;
  localparam logic [7:0] ADDR_SEED2         = 8'h06;
  localparam logic [7:0] ADDR_SEED3         = 8'h07;
  localparam logic [7:0] ADDR_EPOCH_LENGTH  = 8'h08;
  localparam logic [7:0] ADDR_TIMEOUT       = 8'h09;
  localparam logic [7:0] ADDR_SCAN_INTERVAL = 8'h0A;
  localparam logic [7:0] ADDR_SPRAY_STRIDE  = 8'h0B;

  // Core read offsets from address 0x10
  localparam int COUNTERS      = 12;
  localparam int OFFSET_OPEN   = 12;
  localparam int OFFSET_EPOCH  = 13;

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_ACCESS,
    PORT_COUNTER,
    PORT_DONE
  } port_state_t;

  typedef enum logic [2:0] {
    LINK_SETTLE,
    LINK_RELOAD,
    LINK_RELOAD_CHECK,
    LINK_RELEASE,
    LINK_READY,
    LINK_SEND
  } link_state_t;

  typedef enum logic [1:0] {
    APPLY_IDLE,
    APPLY_CHECK,
    APPLY_DRAIN,
    APPLY_ANSWER
  } apply_state_t;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_SELECT,
    READ_ANSWER
  } read_state_t;

  // Register port, cfg_clk
  logic        port_request;
  logic        port_write;
  logic [7:0]  port_address;
  logic [30:0] port_data;
  port_state_t port_state;
  logic        reply_valid;
  logic [31:0] reply_data;

  // Register file, cfg_clk
  config_t     shadow;
  logic        apply_pending;
  logic        apply_refused;
  logic        zero_read;

  // Crossing control, cfg_clk
  link_state_t link_state;
  logic [1:0]  settle_count;
  logic        reloaded;
  logic        reload_request;
  logic        reload_valid;
  logic        config_request;
  logic        counter_request;
  logic        answer_valid;
  logic        answer_refused;

  // Core levels seen in cfg_clk
  logic        core_armed_seen;
  logic        core_want_seen;
  logic        config_ack_seen;
  logic        counter_ack_seen;
  logic        reload_ack_seen;
  logic        core_busy_seen;
  logic        quiet_seen;

  // Requests seen in core_clk
  logic        config_request_seen;
  logic        counter_request_seen;
  logic        reload_request_seen;

  // Core side, core_clk
  logic [1:0]   core_settle;
  logic         core_armed;
  logic         core_want;
  logic         core_busy;
  logic         quiet_level;
  config_t      staging;
  config_t      live;
  logic         loaded;
  apply_state_t apply_state;
  logic [1:0]   drained_count;
  logic         config_ack;
  logic         refused;
  logic         reload_ack;
  read_state_t  read_state;
  logic [3:0]   read_offset;
  logic         counter_ack;
  logic [31:0]  read_value;

  // Counters, core_clk
  logic [COUNTERS-1:0]       count_event;
  logic [1:0]                response_step;
  logic [COUNTERS-1:0][31:0] counter;

  // No register has a bit 31, and enables are plain, so test_mode reaches
  // only the clock gates that synthesis infers
  logic [1:0] unused_inputs;
  assign unused_inputs = {reg_wdata[31], test_mode};

  // ==========================================================================
  // cfg_clk domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Port capture
  // --------------------------------------------------------------------------

  logic port_capture;

  assign port_capture = port_state == PORT_IDLE && port_request && reloaded;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      port_request <= 1'b0;
    end else begin
      port_request <= reg_req;
    end
  end

  // The requester holds these while reg_req is high
  always_ff @(posedge cfg_clk) begin
    if (port_capture) begin
      port_write   <= reg_write;
      port_address <= reg_addr;
      port_data    <= reg_wdata[30:0];
    end
  end

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  logic        is_config;
  logic        is_counter;
  logic        write_held;
  logic        counter_done;
  logic        counter_lost;
  logic        local_done;
  logic        reply;
  logic [31:0] local_data;
  logic        shadow_write;

  assign is_config    = port_address >= ADDR_SEED0 && port_address <= ADDR_SPRAY_STRIDE;
  assign is_counter   = port_address[7:4] == 4'h1 && port_address[3:0] <= 4'(OFFSET_EPOCH);

  // A configuration write waits for the answer of a pending apply or of a
  // transfer in flight, unless the core is in reset
  assign write_held   = port_write && is_config && core_armed_seen
                      && (apply_pending || link_state == LINK_SEND);

  assign counter_done = port_state == PORT_COUNTER && counter_ack_seen;

  // A counter read while the core is in reset completes with zero
  assign counter_lost = port_state == PORT_COUNTER && !counter_ack_seen && !core_armed_seen;

  assign local_done   = port_state == PORT_ACCESS && !(!port_write && is_counter) && !write_held;

  assign reply        = local_done || counter_done || counter_lost;

  assign shadow_write = local_done && port_write && is_config;

  always_comb begin
    local_data = '0;
    case (port_address)
      ADDR_ID:            local_data = BLOCK_ID;
      ADDR_CONTROL:       local_data[0] = apply_pending;
      ADDR_STATUS:        local_data[4:0] = {zero_read, quiet_seen, apply_refused, apply_pending, core_busy_seen};
      ADDR_SEED0:         local_data[30:0] = shadow.seed[0];
      ADDR_SEED1:         local_data[30:0] = shadow.seed[1];
      ADDR_SEED2:         local_data[30:0] = shadow.seed[2];
      ADDR_SEED3:         local_data[30:0] = shadow.seed[3];
      ADDR_EPOCH_LENGTH:  local_data[16:0] = shadow.epoch_length;
      ADDR_TIMEOUT:       local_data[3:0] = shadow.timeout;
      ADDR_SCAN_INTERVAL: local_data[6:0] = shadow.scan_interval;
      ADDR_SPRAY_STRIDE:  local_data[18:0] = shadow.spray_stride;
      default:            local_data = '0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      port_state      <= PORT_IDLE;
      counter_request <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (port_capture) begin
            port_state <= PORT_ACCESS;
          end
        end

        PORT_ACCESS: begin
          if (reply) begin
            port_state <= PORT_DONE;
          end else if (!port_write && is_counter && !counter_ack_seen) begin
            counter_request <= 1'b1;
            port_state      <= PORT_COUNTER;
          end
        end

        PORT_COUNTER: begin
          if (counter_done || counter_lost) begin
            counter_request <= 1'b0;
            port_state      <= PORT_DONE;
          end
        end

        PORT_DONE: begin
          if (!port_request) begin
            port_state <= PORT_IDLE;
          end
        end

        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // Reply registers
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      reply_valid <= 1'b0;
    end else begin
      reply_valid <= reply;
    end
  end

  // read_value is held by the core while counter_ack is high
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      reply_data <= '0;
    end else if (reply || reply_valid) begin
      if (counter_done) begin
        reply_data <= read_value;
      end else if (local_done && !port_write) begin
        reply_data <= local_data;
      end else begin
        reply_data <= '0;
      end
    end
  end

  assign reg_ack   = reply_valid && !cfg_rst;
  assign reg_rdata = cfg_rst ? 32'd0 : reply_data;

  // --------------------------------------------------------------------------
  // Control and status
  // --------------------------------------------------------------------------

  logic control_write;
  logic status_write;

  assign control_write = local_done && port_write && port_address == ADDR_CONTROL;
  assign status_write  = local_done && port_write && port_address == ADDR_STATUS;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      apply_pending <= 1'b0;
    end else if (answer_valid) begin
      apply_pending <= 1'b0;
    end else if (control_write && port_data[0]) begin
      apply_pending <= 1'b1;
    end
  end

  // A refusal in the cycle of a clearing write is kept
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      apply_refused <= 1'b0;
    end else if (answer_valid && answer_refused) begin
      apply_refused <= 1'b1;
    end else if (status_write && port_data[2]) begin
      apply_refused <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      zero_read <= 1'b0;
    end else if (counter_lost) begin
      zero_read <= 1'b1;
    end else if (status_write && port_data[4]) begin
      zero_read <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Shadow registers
  // --------------------------------------------------------------------------

  logic reload_take;
  logic reload_restore;

  // live is held by the core while reload_ack is high
  assign reload_take    = link_state == LINK_RELOAD && reload_ack_seen;
  assign reload_restore = link_state == LINK_RELOAD_CHECK && !reload_valid;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst || reload_restore) begin
      shadow <= CONFIG_DEFAULT;
    end else if (reload_take) begin
      shadow <= live;
    end else if (shadow_write) begin
      case (port_address)
        ADDR_SEED0:         shadow.seed[0] <= port_data[30:0];
        ADDR_SEED1:         shadow.seed[1] <= port_data[30:0];
        ADDR_SEED2:         shadow.seed[2] <= port_data[30:0];
        ADDR_SEED3:         shadow.seed[3] <= port_data[30:0];
        ADDR_EPOCH_LENGTH:  shadow.epoch_length <= port_data[16:0];
        ADDR_TIMEOUT:       shadow.timeout <= port_data[3:0];
        ADDR_SCAN_INTERVAL: shadow.scan_interval <= port_data[6:0];
        ADDR_SPRAY_STRIDE:  shadow.spray_stride <= port_data[18:0];
        default:            shadow <= shadow;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Configuration link
  // --------------------------------------------------------------------------

  logic config_take;

  // refused is held by the core while config_ack is high
  assign config_take = link_state == LINK_SEND && config_ack_seen;

  always_ff @(posedge cfg_clk) begin
    if (reload_take) begin
      reload_valid <= loaded;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (config_take) begin
      answer_refused <= refused;
    end
  end

  // Writes are held while a transfer is in flight, so an automatic transfer
  // carries exactly what a pending apply would, and its answer serves both
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= config_take;
    end
  end

  // Synchronizers read zero for two cycles after a reset, so nothing is
  // decided on them until they hold the core's levels
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      link_state     <= LINK_SETTLE;
      settle_count   <= '0;
      reloaded       <= 1'b0;
      reload_request <= 1'b0;
      config_request <= 1'b0;
    end else begin
      case (link_state)
        LINK_SETTLE: begin
          if (settle_count != 2'd2) begin
            settle_count <= settle_count + 2'd1;
          end else if (core_armed_seen) begin
            reload_request <= 1'b1;
            link_state     <= LINK_RELOAD;
          end else begin
            link_state <= LINK_RELEASE;
          end
        end

        LINK_RELOAD: begin
          if (reload_ack_seen) begin
            reload_request <= 1'b0;
            link_state     <= LINK_RELOAD_CHECK;
          end else if (!core_armed_seen) begin
            reload_request <= 1'b0;
            link_state     <= LINK_RELEASE;
          end
        end

        LINK_RELOAD_CHECK: begin
          link_state <= LINK_RELEASE;
        end

        LINK_RELEASE: begin
          if (!config_ack_seen && !reload_ack_seen) begin
            reloaded   <= 1'b1;
            link_state <= LINK_READY;
          end
        end

        LINK_READY: begin
          if (core_armed_seen && (apply_pending || core_want_seen)) begin
            config_request <= 1'b1;
            link_state     <= LINK_SEND;
          end
        end

        // A core reset before the answer withdraws the request
        LINK_SEND: begin
          if (config_ack_seen || !core_armed_seen) begin
            config_request <= 1'b0;
            link_state     <= LINK_RELEASE;
          end
        end

        default: begin
          link_state <= LINK_RELEASE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Core levels into cfg_clk
  // --------------------------------------------------------------------------

  rdt_sync #(
    .WIDTH (7)
  ) u_cfg_sync (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   ({core_armed, core_want, config_ack, counter_ack, reload_ack, core_busy, quiet_level}),
    .q   ({core_armed_seen, core_want_seen, config_ack_seen, counter_ack_seen, reload_ack_seen,
           core_busy_seen, quiet_seen})
  );

  // ==========================================================================
  // core_clk domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Requests into core_clk
  // --------------------------------------------------------------------------

  rdt_sync #(
    .WIDTH (3)
  ) u_core_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   ({config_request, counter_request, reload_request}),
    .q   ({config_request_seen, counter_request_seen, reload_request_seen})
  );

  // --------------------------------------------------------------------------
  // Arming
  // --------------------------------------------------------------------------

  // After a core reset the core answers nothing until it has seen every
  // request low, so a request raised before the reset is never taken
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_settle <= '0;
      core_armed  <= 1'b0;
      core_want   <= 1'b0;
    end else begin
      core_settle <= {core_settle[0], 1'b1};

      if (core_settle[1] && !config_request_seen && !counter_request_seen && !reload_request_seen) begin
        core_armed <= 1'b1;
      end

      core_want <= core_armed && !loaded;
    end
  end

  // Core status
  always_ff @(posedge core_clk) begin
    core_busy   <= core_rst || init_busy;
    quiet_level <= quiet && !core_rst;
  end

  // --------------------------------------------------------------------------
  // Apply
  // --------------------------------------------------------------------------

  logic config_capture;
  logic seeds_equal;
  logic commit;

  // shadow is held by the cfg side while config_request is high
  assign config_capture = apply_state == APPLY_IDLE && core_armed && config_request_seen;

  assign seeds_equal = staging.seed == live.seed;

  assign commit = (apply_state == APPLY_CHECK && config_request_seen && (!loaded || seeds_equal))
                || (apply_state == APPLY_DRAIN && config_request_seen && pipes_drained
                    && drained_count == 2'd3 && table_empty);

  always_ff @(posedge core_clk) begin
    if (config_capture) begin
      staging <= shadow;
    end
  end

  always_ff @(posedge core_clk) begin
    if (commit) begin
      live <= staging;
    end
  end

  // pipes_drained must hold for four cycles, so a late drained or empty
  // flag cannot pass an insert issued before apply_hold rose
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      apply_state   <= APPLY_IDLE;
      drained_count <= '0;
      apply_hold    <= 1'b0;
      config_ack    <= 1'b0;
      refused       <= 1'b0;
      loaded        <= 1'b0;
    end else begin
      if (commit) begin
        loaded <= 1'b1;
      end

      case (apply_state)
        APPLY_IDLE: begin
          if (config_capture) begin
            apply_state <= APPLY_CHECK;
          end
        end

        APPLY_CHECK: begin
          if (!config_request_seen) begin
            apply_state <= APPLY_IDLE;
          end else if (commit) begin
            refused     <= 1'b0;
            config_ack  <= 1'b1;
            apply_state <= APPLY_ANSWER;
          end else begin
            drained_count <= '0;
            apply_hold    <= 1'b1;
            apply_state   <= APPLY_DRAIN;
          end
        end

        APPLY_DRAIN: begin
          if (!config_request_seen) begin
            apply_hold  <= 1'b0;
            apply_state <= APPLY_IDLE;
          end else if (!pipes_drained) begin
            drained_count <= '0;
          end else if (drained_count != 2'd3) begin
            drained_count <= drained_count + 2'd1;
          end else begin
            refused     <= !table_empty;
            config_ack  <= 1'b1;
            apply_hold  <= 1'b0;
            apply_state <= APPLY_ANSWER;
          end
        end

        APPLY_ANSWER: begin
          if (!config_request_seen) begin
            config_ack  <= 1'b0;
            apply_state <= APPLY_IDLE;
          end
        end

        default: begin
          apply_state <= APPLY_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Reload answer
  // --------------------------------------------------------------------------

  // A reload follows a register reset, which dropped config_request long
  // before, so live and loaded stay unchanged while reload_ack is high
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reload_ack <= 1'b0;
    end else if (!reload_ack) begin
      reload_ack <= core_armed && reload_request_seen;
    end else if (!reload_request_seen) begin
      reload_ack <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Effective configuration
  // --------------------------------------------------------------------------

  config_t effective;

  assign effective = loaded ? live : CONFIG_DEFAULT;

  assign cfg_seed          = effective.seed;
  assign cfg_epoch_length  = (effective.epoch_length == 17'd0) ? 17'd1 : effective.epoch_length;
  assign cfg_scan_interval = (effective.scan_interval == 7'd0) ? 7'd1 : effective.scan_interval;
  assign cfg_spray_stride  = effective.spray_stride;
  assign cfg_loaded        = loaded;

  always_comb begin
    case (effective.timeout)
      4'd0:    cfg_timeout = 4'd1;
      4'd15:   cfg_timeout = 4'd14;
      default: cfg_timeout = effective.timeout;
    endcase
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // Events are registered first to keep the adders off the senders' paths
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      count_event   <= '0;
      response_step <= '0;
    end else begin
      count_event[0]  <= ev_read;
      count_event[1]  <= ev_response != 2'd0;
      count_event[2]  <= ev_placement && ev_reason == 3'd0;
      count_event[3]  <= ev_placement && ev_reason == 3'd1;
      count_event[4]  <= ev_placement && ev_reason == 3'd2;
      count_event[5]  <= ev_placement && ev_reason == 3'd3;
      count_event[6]  <= ev_placement && ev_reason == 3'd4;
      count_event[7]  <= ev_placement && ev_reason == 3'd5;
      count_event[8]  <= ev_completion;
      count_event[9]  <= ev_retransmit;
      count_event[10] <= ev_stash_insert;
      count_event[11] <= ev_reserved;
      response_step   <= ev_response;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (core_rst) begin
        counter[index] <= '0;
      end else if (count_event[index]) begin
        if (index == 1) begin
          counter[index] <= counter[index] + 32'(response_step);
        end else begin
          counter[index] <= counter[index] + 32'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counter read answer
  // --------------------------------------------------------------------------

  logic [31:0] read_select;

  always_comb begin
    if (read_offset < 4'(COUNTERS)) begin
      read_select = counter[read_offset];
    end else if (read_offset == 4'(OFFSET_OPEN)) begin
      read_select = {21'd0, open_messages};
    end else if (read_offset == 4'(OFFSET_EPOCH)) begin
      read_select = {28'd0, epoch};
    end else begin
      read_select = '0;
    end
  end

  // port_address is held by the cfg side while counter_request is high
  always_ff @(posedge core_clk) begin
    if (read_state == READ_IDLE && core_armed && counter_request_seen) begin
      read_offset <= port_address[3:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_state == READ_SELECT) begin
      read_value <= read_select;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_state  <= READ_IDLE;
      counter_ack <= 1'b0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (core_armed && counter_request_seen) begin
            read_state <= READ_SELECT;
          end
        end

        READ_SELECT: begin
          counter_ack <= 1'b1;
          read_state  <= READ_ANSWER;
        end

        READ_ANSWER: begin
          if (!counter_request_seen) begin
            counter_ack <= 1'b0;
            read_state  <= READ_IDLE;
          end
        end

        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

endmodule
