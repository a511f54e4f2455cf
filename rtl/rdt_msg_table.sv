// ============================================================================
// rdt_msg_table.sv : hash ways, slot valid bits and access frame
// ============================================================================
module rdt_msg_table
  import rdt_pkg::*;
(
  input  logic             clk,
  input  logic             unit_clk,
  input  logic             rst,
  input  logic             test_mode,
  output logic             phase_b,

  // Lookup in S0, and the valid port serves the scan when no lookup runs
  input  logic             lookup_enable,
  input  logic [3:0][7:0]  lookup_index,
  output logic [3:0]       read_valid,
  output logic [3:0][63:0] way_rdata,

  // Aging scan reads
  input  logic [3:0]       scan_want,
  input  logic             scan_in_phase_a,
  input  logic [3:0][7:0]  scan_index,
  output logic [3:0]       scan_grant,

  // Insert choice
  input  logic [3:0][7:0]  candidate_index,
  output logic [3:0]       candidate_way,
  output logic             candidate_found,

  // Insert write
  input  logic             insert_write,
  input  logic [1:0]       insert_way,
  input  logic [7:0]       insert_index,
  input  entry_t           insert_row,
  input  logic             insert_done,

  // Window base writes
  input  logic [3:0]       base_write,
  input  logic [3:0][7:0]  base_index,
  input  logic [3:0][63:0] base_row,

  // Frees
  input  logic             complete_free,
  input  slot_t            complete_slot,
  input  logic             evict_free,
  input  slot_t            evict_slot,

  output logic [10:0]      open_messages,
  output logic             busy
);

  logic [3:0][255:0] valid;
  logic              counted_insert;
  logic              counted_complete;
  logic              counted_evict;
  logic [3:0][255:0] valid_next;
  logic [1:0]        start_way;
  logic [3:0][7:0]   read_index;
  logic [3:0]        candidate_free;

  logic [3:0]        ram_enable;
  logic [3:0]        ram_write;
  logic [3:0][7:0]   ram_address;
  logic [3:0][63:0]  ram_wdata;

  // --------------------------------------------------------------------------
  // Access frame
  // --------------------------------------------------------------------------

  // Phase A falls on the first cycle after the reset
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_b <= 1'b0;
    end else begin
      phase_b <= !phase_b;
    end
  end

  // --------------------------------------------------------------------------
  // Way access
  // --------------------------------------------------------------------------

  // Phase A: lookup, else a starved scan read. Phase B: insert, base write,
  // then scan read. The window unit keeps base writes out of the insert's
  // way.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      ram_enable[way]  = 1'b0;
      ram_write[way]   = 1'b0;
      ram_address[way] = lookup_index[way];
      ram_wdata[way]   = insert_row;
      scan_grant[way]  = 1'b0;

      if (!rst && !phase_b) begin
        if (lookup_enable) begin
          ram_enable[way] = 1'b1;
        end else if (scan_in_phase_a && scan_want[way]) begin
          ram_enable[way]  = 1'b1;
          ram_address[way] = scan_index[way];
          scan_grant[way]  = 1'b1;
        end
      end

      if (!rst && phase_b) begin
        if (insert_write && insert_way == 2'(way)) begin
          ram_enable[way]  = 1'b1;
          ram_write[way]   = 1'b1;
          ram_address[way] = insert_index;
        end else if (base_write[way]) begin
          ram_enable[way]  = 1'b1;
          ram_write[way]   = 1'b1;
          ram_address[way] = base_index[way];
          ram_wdata[way]   = base_row[way];
        end else if (scan_want[way]) begin
          ram_enable[way]  = 1'b1;
          ram_address[way] = scan_index[way];
          scan_grant[way]  = 1'b1;
        end
      end
    end
  end

  rdt_ram_way u_way0 (
    .clk         (clk),
    .test_enable (test_mode),
    .enable      (ram_enable[0]),
    .write       (ram_write[0]),
    .addr        (ram_address[0]),
    .wdata       (ram_wdata[0]),
    .rdata       (way_rdata[0])
  );

  rdt_ram_way u_way1 (
    .clk         (clk),
    .test_enable (test_mode),
    .enable      (ram_enable[1]),
    .write       (ram_write[1]),
    .addr        (ram_address[1]),
    .wdata       (ram_wdata[1]),
    .rdata       (way_rdata[1])
  );

  rdt_ram_way u_way2 (
    .clk         (clk),
    .test_enable (test_mode),
    .enable      (ram_enable[2]),
    .write       (ram_write[2]),
    .addr        (ram_address[2]),
    .wdata       (ram_wdata[2]),
    .rdata       (way_rdata[2])
  );

  rdt_ram_way u_way3 (
    .clk         (clk),
    .test_enable (test_mode),
    .enable      (ram_enable[3]),
    .write       (ram_write[3]),
    .addr        (ram_address[3]),
    .wdata       (ram_wdata[3]),
    .rdata       (way_rdata[3])
  );

  // --------------------------------------------------------------------------
  // Valid bits
  // --------------------------------------------------------------------------

  // A slot is set only while free and cleared only while set, so the
  // updates of one cycle never meet on a bit
  always_comb begin
    logic [255:0] way_valid;

    for (int way = 0; way < WAYS; way++) begin
      way_valid           = valid[way];
      read_index[way]     = lookup_enable ? lookup_index[way] : scan_index[way];
      read_valid[way]     = way_valid[read_index[way]];
      candidate_free[way] = !way_valid[candidate_index[way]];

      if (insert_write && insert_way == 2'(way)) begin
        way_valid[insert_index] = 1'b1;
      end

      if (complete_free && !complete_slot.stash && complete_slot.way == 2'(way)) begin
        way_valid[complete_slot.index] = 1'b0;
      end

      if (evict_free && !evict_slot.stash && evict_slot.way == 2'(way)) begin
        way_valid[evict_slot.index] = 1'b0;
      end

      valid_next[way] = way_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  // --------------------------------------------------------------------------
  // Insert choice
  // --------------------------------------------------------------------------

  always_comb begin
    logic [1:0] way;

    candidate_way   = '0;
    candidate_found = 1'b0;

    for (int step = 0; step < WAYS; step++) begin
      way = start_way + 2'(step);

      if (!candidate_found && candidate_free[way]) begin
        candidate_way[way] = 1'b1;
        candidate_found    = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Start way and open count
  // --------------------------------------------------------------------------

  // The count follows one cycle late, which keeps the adder off the paths
  // of the insert choice and the eviction decision
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      start_way        <= '0;
      open_messages    <= '0;
      counted_insert   <= 1'b0;
      counted_complete <= 1'b0;
      counted_evict    <= 1'b0;
    end else begin
      if (insert_done) begin
        start_way <= start_way + 2'd1;
      end

      counted_insert   <= insert_done;
      counted_complete <= complete_free;
      counted_evict    <= evict_free;
      open_messages    <= open_messages + 11'(counted_insert) - 11'(counted_complete) - 11'(counted_evict);
    end
  end

  assign busy = insert_done || complete_free || evict_free || counted_insert || counted_complete || counted_evict;

endmodule
