// ============================================================================
// rdt_init.sv : memory clear and quiet period after a core reset
// ============================================================================
module rdt_init (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  cfg_timeout,
  input  logic        cfg_loaded,
  input  logic        epoch_advance,

  input  logic        context_grant,
  input  logic        window_grant,
  output logic        clearing,
  output logic [10:0] clear_index,
  output logic        clear_windows,

  output logic        quiet,
  output logic        busy
);

  logic        step;
  logic        quiet_done;
  logic [3:0]  quiet_epochs;

  // --------------------------------------------------------------------------
  // Memory clear
  // --------------------------------------------------------------------------

  // One context row per cycle, and one row of every window for the first
  // 256. A row whose write was not granted is written again.
  assign clear_windows = clearing && clear_index[10:8] == 3'd0;
  assign step          = clearing && context_grant && (window_grant || !clear_windows);

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing    <= 1'b1;
      clear_index <= '0;
    end else if (step) begin
      clear_index <= clear_index + 11'd1;

      if (clear_index == 11'd2047) begin
        clearing <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Quiet period
  // --------------------------------------------------------------------------

  // TIMEOUT + 1 epoch advances after the configuration arrives. Each advance
  // needs a full scan pass, so this covers the longest life of a message
  // from before the reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_done   <= 1'b0;
      quiet_epochs <= '0;
    end else if (cfg_loaded && !quiet_done && epoch_advance) begin
      quiet_epochs <= quiet_epochs + 4'd1;

      if (quiet_epochs >= cfg_timeout) begin
        quiet_done <= 1'b1;
      end
    end
  end

  assign quiet = !quiet_done;
  assign busy  = clearing || (cfg_loaded && !quiet_done && epoch_advance);

endmodule
