// ============================================================================
// rdt_window.sv : delivery window update, write-back and records
// ============================================================================
module rdt_window
  import rdt_pkg::*;
(
  input  logic             clk,
  input  logic             unit_clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             phase_b,
  input  logic [3:0]       epoch,

  // S1 buffer snapshot
  input  logic             s1_valid,
  input  logic [3:0][7:0]  s1_index,

  // S2 match result
  input  logic             s2_valid,
  input  logic             s2_hit,
  input  logic [3:0]       s2_way_hit,
  input  slot_t            s2_slot,
  input  entry_t           s2_entry,
  input  logic             s2_plane,
  input  logic [9:0]       s2_seg_offset,
  input  logic [54:0]      s2_meta,

  // Stash bitmap and base
  input  logic [127:0]     stash_bitmap,
  input  logic [6:0]       stash_base,
  output logic             stash_update,
  output logic [127:0]     stash_update_bitmap,
  output logic [6:0]       stash_update_base,

  // S5 records and frees
  output logic             complete_free,
  output slot_t            complete_slot,
  output logic             plc_push,
  output logic [95:0]      plc_data,
  output logic             cpl_push,
  output logic [63:0]      cpl_data,
  input  logic [3:0]       cpl_free,
  output logic [2:0]       completion_room,
  output logic             ev_placement,
  output logic [2:0]       ev_reason,
  output logic             ev_completion,

  // Way writes
  input  logic             insert_write,
  input  logic [1:0]       insert_way,
  output logic [3:0]       base_write,
  output logic [3:0][7:0]  base_index,
  output logic [3:0][63:0] base_row,
  output logic [2:0]       buffer_free,
  output logic             buffer_empty,

  // Eviction
  input  logic             evict_free,
  input  slot_t            evict_slot,
  input  slot_t            evict_query,
  output logic             evict_pending,
  output logic [6:0]       evict_base,
  output logic [3:0]       window_busy,

  // Placement port, to release completions
  input  logic             dma_plc_valid,
  input  logic             dma_plc_ready,
  input  logic             dma_plc_done,

  // Initialization
  input  logic             init_request,
  input  logic [7:0]       init_index,
  output logic             init_grant,

  // Headers in flight
  output logic             s3_valid,
  output logic             s3_hit,
  output slot_t            s3_slot,
  output logic             s5_valid,
  output logic             s5_hit,
  output slot_t            s5_slot,
  output logic             busy
);

  // Reason codes
  localparam logic [2:0] PLACE         = 3'd0;
  localparam logic [2:0] DUPLICATE     = 3'd1;
  localparam logic [2:0] OLD_DUPLICATE = 3'd2;
  localparam logic [2:0] OUT_OF_WINDOW = 3'd3;
  localparam logic [2:0] BEYOND_LENGTH = 3'd4;
  localparam logic [2:0] UNMATCHED     = 3'd5;

  // Window macros
  logic [3:0]         ram_enable;
  logic [3:0]         ram_write;
  logic [3:0][7:0]    ram_address;
  logic [3:0][127:0]  ram_wdata;
  logic [3:0][127:0]  ram_rdata;

  // Base-write buffer
  localparam int BUFFER_DEPTH = 4;

  logic                                      evicted;
  logic [1:0]                                evicted_way;
  logic [7:0]                                evicted_index;
  logic [BUFFER_DEPTH-1:0]                   entry_valid;
  logic [BUFFER_DEPTH-1:0][1:0]              entry_way;
  logic [BUFFER_DEPTH-1:0][7:0]              entry_index;
  entry_t [BUFFER_DEPTH-1:0]                 entry_row;
  logic [BUFFER_DEPTH-1:0][BUFFER_DEPTH-1:0] older_entries;

  // S1 snapshot of the buffer, by way
  logic [3:0]         pending_match;
  logic [3:0][6:0]    pending_base;
  logic [3:0]         snapshot_match;
  logic [3:0][6:0]    snapshot_base;

  // Current header, S3 and S4
  logic               current_valid;
  logic               current_hit;
  slot_t              current_slot;
  entry_t             current_entry;
  logic               current_plane;
  logic [9:0]         current_seg_offset;
  logic [54:0]        current_meta;
  logic [127:0]       read_bitmap;
  logic [6:0]         read_base;
  logic [9:0]         offset;
  logic [9:0]         remaining;
  logic               old_duplicate;
  logic               beyond_length;
  logic               killed;

  // Last update, in S5
  logic               last_valid;
  logic               last_hit;
  logic               last_placed;
  logic               last_done;
  logic               last_slide;
  logic [2:0]         last_reason;
  slot_t              last_slot;
  entry_t             last_entry;
  logic [127:0]       last_bitmap;
  logic               last_plane;
  logic [9:0]         last_seg_offset;
  logic [54:0]        last_meta;

  // The update before the last
  logic               previous_valid;
  logic               previous_done;
  slot_t              previous_slot;
  logic [6:0]         previous_base;

  logic [1:0][2:0]    sequence_count;

  // --------------------------------------------------------------------------
  // S1 snapshot
  // --------------------------------------------------------------------------

  // The buffer only changes in phase B, so in S1 it still holds what was
  // pending when S0 read the ways. A slot has one entry at most, so each
  // way matches one entry at most.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      pending_match[way] = 1'b0;
      pending_base[way]  = '0;

      for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
        if (entry_valid[entry] && entry_way[entry] == 2'(way) && entry_index[entry] == s1_index[way]) begin
          pending_match[way] = 1'b1;
          pending_base[way]  = pending_base[way] | entry_row[entry].base;
        end
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (phase_b && s1_valid) begin
      snapshot_match <= pending_match;
      snapshot_base  <= pending_base;
    end
  end

  // --------------------------------------------------------------------------
  // S2 frame load
  // --------------------------------------------------------------------------

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      current_valid <= 1'b0;
    end else if (!phase_b) begin
      current_valid <= s2_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!phase_b && s2_valid) begin
      current_hit        <= s2_hit;
      current_slot       <= s2_slot;
      current_entry      <= s2_entry;
      current_plane      <= s2_plane;
      current_seg_offset <= s2_seg_offset;
      current_meta       <= s2_meta;
    end
  end

  // --------------------------------------------------------------------------
  // S3 forwarding and range
  // --------------------------------------------------------------------------

  // The last two updates are final in their registers by S3, so the newest
  // base and bitmap are chosen here and S4 starts from registers. The base
  // read in S0 is stale by the last two updates and by the buffer, the
  // window read in S2 by the last update only.
  logic         buffer_match;
  logic [6:0]   buffer_base;
  logic         s3_load;
  logic         match_last;
  logic         match_previous;
  logic [6:0]   base_s3;
  logic [9:0]   start_s3;

  assign buffer_match = snapshot_match[current_slot.way] && !current_slot.stash;
  assign buffer_base  = snapshot_base[current_slot.way];

  assign s3_load        = phase_b && current_valid && current_hit;
  assign match_last     = last_valid && last_placed && last_slot == current_slot;
  assign match_previous = previous_valid && previous_slot == current_slot;

  always_comb begin
    if (match_last) begin
      base_s3 = last_entry.base;
    end else if (match_previous) begin
      base_s3 = previous_base;
    end else if (buffer_match) begin
      base_s3 = buffer_base;
    end else if (current_slot.stash) begin
      base_s3 = stash_base;
    end else begin
      base_s3 = current_entry.base;
    end
  end

  assign start_s3 = {base_s3, 3'b000};

  always_ff @(posedge unit_clk) begin
    if (s3_load) begin
      read_bitmap   <= match_last ? last_bitmap : current_slot.stash ? stash_bitmap : ram_rdata[current_slot.way];
      read_base     <= base_s3;
      offset        <= current_seg_offset - start_s3;
      remaining     <= current_entry.seg_count_m1 - start_s3;
      old_duplicate <= current_seg_offset < start_s3;
      beyond_length <= current_seg_offset > current_entry.seg_count_m1;

      // A hit that an update in flight has completed is unmatched
      killed        <= (match_last && last_done) || (match_previous && previous_done);
    end
  end

  // --------------------------------------------------------------------------
  // S4 update
  // --------------------------------------------------------------------------

  logic         matched;
  logic         out_of_window;
  logic         duplicate;
  logic [2:0]   reason;
  logic         placed;
  logic [127:0] set_bitmap;
  logic [127:0] length_mask;
  logic [15:0]  group_full;
  logic [4:0]   groups;
  logic [127:0] slid_bitmap;
  logic [6:0]   new_base;
  logic         done;

  assign matched       = current_hit && !killed;
  assign out_of_window = offset[9:7] != 3'd0;
  assign duplicate     = read_bitmap[offset[6:0]];

  always_comb begin
    if (!matched) begin
      reason = UNMATCHED;
    end else if (beyond_length) begin
      reason = BEYOND_LENGTH;
    end else if (old_duplicate) begin
      reason = OLD_DUPLICATE;
    end else if (out_of_window) begin
      reason = OUT_OF_WINDOW;
    end else if (duplicate) begin
      reason = DUPLICATE;
    end else begin
      reason = PLACE;
    end
  end

  assign placed     = reason == PLACE;
  assign set_bitmap = read_bitmap | (128'd1 << offset[6:0]);

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_full[group] = &set_bitmap[8 * group +: 8];
    end

    groups = 5'd16;

    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (!group_full[group]) begin
        groups = 5'(group);
      end
    end

    for (int bit_index = 0; bit_index < BITMAP_W; bit_index++) begin
      length_mask[bit_index] = 7'(bit_index) <= remaining[6:0];
    end
  end

  assign slid_bitmap = set_bitmap >> {groups, 3'b000};
  assign new_base    = read_base + 7'(groups);

  // Done when every segment up to the last one in the window is set
  assign done = placed && remaining[9:7] == 3'd0 && &(set_bitmap | ~length_mask);

  // Stash messages keep their bitmap and base next to this logic
  assign stash_update        = !phase_b && current_valid && placed && current_slot.stash;
  assign stash_update_bitmap = slid_bitmap;
  assign stash_update_base   = new_base;

  // --------------------------------------------------------------------------
  // S4 frame load
  // --------------------------------------------------------------------------

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      last_valid     <= 1'b0;
      previous_valid <= 1'b0;
    end else if (!phase_b) begin
      last_valid     <= current_valid;
      previous_valid <= last_valid && last_placed;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!phase_b && last_valid) begin
      previous_done <= last_done;
      previous_slot <= last_slot;
      previous_base <= last_entry.base;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!phase_b && current_valid) begin
      last_hit              <= matched;
      last_placed           <= placed;
      last_done             <= done;
      last_slide            <= groups != 5'd0;
      last_reason           <= reason;
      last_slot             <= current_slot;
      last_entry            <= current_entry;
      last_entry.base       <= new_base;
      last_entry.buf_handle <= matched ? current_entry.buf_handle : 12'd0;
      last_bitmap           <= slid_bitmap;
      last_plane            <= current_plane;
      last_seg_offset       <= current_seg_offset;
      last_meta             <= current_meta;
    end
  end

  // --------------------------------------------------------------------------
  // S5 records
  // --------------------------------------------------------------------------

  logic s5_step;
  logic writeback;
  logic base_new;

  assign s5_step   = phase_b && last_valid;
  assign writeback = s5_step && last_placed && !last_slot.stash;
  assign base_new  = s5_step && last_placed && !last_done && last_slide && !last_slot.stash;

  assign complete_free = s5_step && last_done;
  assign complete_slot = last_slot;

  assign plc_push = s5_step;
  assign plc_data = {sequence_count[last_plane], last_entry.dest, last_done, last_seg_offset,
                     last_entry.buf_handle, last_plane, last_reason, last_meta};

  assign ev_placement  = s5_step;
  assign ev_reason     = last_reason;
  assign ev_completion = complete_free;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      sequence_count <= '0;
    end else if (s5_step) begin
      sequence_count[last_plane] <= sequence_count[last_plane] + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Pending completions
  // --------------------------------------------------------------------------

  // A completion record waits here until the placement descriptor that
  // completed its message has left on dma_plc. Descriptors leave in order,
  // so each done transfer releases the oldest record.
  logic [3:0][61:0] pending_record;
  logic [1:0]       pending_read;
  logic [1:0]       pending_write;
  logic [2:0]       pending_count;
  logic [2:0]       pending_sent;
  logic             done_sent;
  logic             release_record;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      done_sent <= 1'b0;
    end else begin
      done_sent <= dma_plc_valid && dma_plc_ready && dma_plc_done;
    end
  end

  // A record released now leaves before the next push, which comes in
  // phase B, so it counts as room
  assign release_record  = pending_sent != 3'd0 && cpl_free != 4'd0;
  assign completion_room = 3'd4 - pending_count + 3'(release_record);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      pending_read  <= '0;
      pending_write <= '0;
      pending_count <= '0;
      pending_sent  <= '0;
    end else begin
      if (complete_free) begin
        pending_write <= pending_write + 2'd1;
      end

      if (release_record) begin
        pending_read <= pending_read + 2'd1;
      end

      pending_count <= pending_count + 3'(complete_free) - 3'(release_record);
      pending_sent  <= pending_sent + 3'(done_sent) - 3'(release_record);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (complete_free) begin
      pending_record[pending_write] <= {last_plane, epoch, last_entry.stamp, last_entry.seg_count_m1,
                                        last_entry.buf_handle, last_entry.msg_id, last_entry.dest};
    end
  end

  assign cpl_push = release_record;
  assign cpl_data = {2'b00, pending_record[pending_read]};

  // --------------------------------------------------------------------------
  // Base-write buffer
  // --------------------------------------------------------------------------

  // An insert always takes its way. A base write goes straight to its way
  // only when the way is free and holds no buffered entry, and otherwise
  // waits here. Response issue holds while the buffer lacks a free entry for
  // every header in flight, so the buffer never overflows.
  logic [BUFFER_DEPTH-1:0] entry_drop;
  logic [BUFFER_DEPTH-1:0] entry_merge;
  logic [BUFFER_DEPTH-1:0] entry_ready;
  logic [BUFFER_DEPTH-1:0] entry_grant;
  logic [BUFFER_DEPTH-1:0] entry_load;
  logic [3:0]              way_insert;
  logic [3:0]              way_pending;
  logic                    new_merged;
  logic                    new_direct;
  logic                    new_store;
  logic                    drain;
  logic [1:0]              drain_way;
  logic [7:0]              drain_index;
  entry_t                  drain_row;
  entry_t                  new_row;

  assign new_row = last_entry;

  // An entry of an evicted slot is dropped one frame later, from a copy of
  // the eviction, so the eviction decision stays off the way-write path. A
  // late write lands in a free slot, and no insert can reach the slot first.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      evicted <= 1'b0;
    end else if (phase_b) begin
      evicted <= evict_free && !evict_slot.stash;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (phase_b && evict_free) begin
      evicted_way   <= evict_slot.way;
      evicted_index <= evict_slot.index;
    end
  end

  // Drops and merges
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_insert[way]  = insert_write && insert_way == 2'(way);
      way_pending[way] = 1'b0;
    end

    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      entry_drop[entry]  = entry_valid[entry]
                        && ((complete_free && !complete_slot.stash && complete_slot.way == entry_way[entry]
                             && complete_slot.index == entry_index[entry])
                         || (evicted && evicted_way == entry_way[entry] && evicted_index == entry_index[entry]));
      entry_merge[entry] = entry_valid[entry] && base_new && entry_way[entry] == last_slot.way
                        && entry_index[entry] == last_slot.index;
      entry_ready[entry] = entry_valid[entry] && !entry_drop[entry] && !entry_merge[entry]
                        && !way_insert[entry_way[entry]];

      if (entry_valid[entry]) begin
        way_pending[entry_way[entry]] = 1'b1;
      end
    end
  end

  // A newer write to a buffered slot replaces the row of its entry, and a
  // write to a way with entries waits behind them, so no older row can
  // follow a newer one into a slot
  assign new_merged = |entry_merge;
  assign new_direct = base_new && !new_merged && !way_insert[last_slot.way] && !way_pending[last_slot.way];
  assign new_store  = base_new && !new_merged && !new_direct;

  // Oldest ready entry drains, one per phase B
  always_comb begin
    logic [BUFFER_DEPTH-1:0] ready_older;

    drain       = 1'b0;
    drain_way   = '0;
    drain_index = '0;
    drain_row   = '0;

    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      ready_older        = older_entries[entry] & entry_ready;
      ready_older[entry] = 1'b0;
      entry_grant[entry] = phase_b && entry_ready[entry] && ready_older == '0;

      if (entry_grant[entry]) begin
        drain       = 1'b1;
        drain_way   = drain_way | entry_way[entry];
        drain_index = drain_index | entry_index[entry];
        drain_row   = drain_row | entry_row[entry];
      end
    end
  end

  // New entry to the lowest place free at the start of the cycle
  always_comb begin
    logic placed_new;

    placed_new = 1'b0;

    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      entry_load[entry] = phase_b && new_store && !entry_valid[entry] && !placed_new;

      if (!entry_valid[entry]) begin
        placed_new = 1'b1;
      end
    end
  end

  // Way write ports
  always_comb begin
    logic drain_here;

    for (int way = 0; way < WAYS; way++) begin
      drain_here      = drain && drain_way == 2'(way);
      base_write[way] = drain_here || (phase_b && new_direct && last_slot.way == 2'(way));
      base_index[way] = drain_here ? drain_index : last_slot.index;
      base_row[way]   = drain_here ? drain_row : new_row;
    end
  end

  // Entries
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else if (phase_b) begin
      entry_valid <= (entry_valid & ~entry_grant & ~entry_drop) | entry_load;
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      if (entry_load[entry]) begin
        entry_way[entry]   <= last_slot.way;
        entry_index[entry] <= last_slot.index;
      end

      if (entry_load[entry] || (phase_b && entry_merge[entry])) begin
        entry_row[entry] <= new_row;
      end

      // A new entry is younger than every other
      if (entry_load[entry]) begin
        older_entries[entry] <= ~entry_load;
      end else begin
        older_entries[entry] <= older_entries[entry] & ~entry_load;
      end
    end
  end

  always_comb begin
    buffer_free = 3'(BUFFER_DEPTH);

    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      buffer_free = buffer_free - 3'(entry_valid[entry]);
    end
  end

  assign buffer_empty = entry_valid == '0;

  // Pending base of a message about to be evicted
  always_comb begin
    evict_pending = 1'b0;
    evict_base    = '0;

    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      if (entry_valid[entry] && !evict_query.stash && entry_way[entry] == evict_query.way
          && entry_index[entry] == evict_query.index) begin
        evict_pending = 1'b1;
        evict_base    = evict_base | entry_row[entry].base;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window access
  // --------------------------------------------------------------------------

  // Phase A: read of the hit way. Phase B: write-back, then an eviction
  // clear. Initialization takes any cycle that leaves every window free.
  logic any_access;

  always_comb begin
    any_access = 1'b0;

    for (int way = 0; way < WAYS; way++) begin
      ram_enable[way]  = 1'b0;
      ram_write[way]   = 1'b0;
      ram_address[way] = s1_index[way];
      ram_wdata[way]   = '0;
      window_busy[way] = writeback && last_slot.way == 2'(way);

      if (!rst && !phase_b && s2_way_hit[way]) begin
        ram_enable[way] = 1'b1;
      end

      if (!rst && writeback && last_slot.way == 2'(way)) begin
        ram_enable[way]  = 1'b1;
        ram_write[way]   = 1'b1;
        ram_address[way] = last_slot.index;
        ram_wdata[way]   = last_done ? '0 : last_bitmap;
      end else if (!rst && phase_b && evict_free && !evict_slot.stash && evict_slot.way == 2'(way)) begin
        ram_enable[way]  = 1'b1;
        ram_write[way]   = 1'b1;
        ram_address[way] = evict_slot.index;
      end

      if (ram_enable[way]) begin
        any_access = 1'b1;
      end
    end

    init_grant = init_request && !any_access && !rst;

    for (int way = 0; way < WAYS; way++) begin
      if (init_grant) begin
        ram_enable[way]  = 1'b1;
        ram_write[way]   = 1'b1;
        ram_address[way] = init_index;
      end
    end
  end

  rdt_ram_win u_win0 (
    .clk         (clk),
    .test_enable (test_mode),
    .enable      (ram_enable[0]),
    .write       (ram_write[0]),
    .addr        (ram_address[0]),
    .wdata       (ram_wdata[0]),
    .rdata       (ram_rdata[0])
  );

  rdt_ram_win u_win1 (
    .clk         (clk),
    .test_enable (test_mode),
    .enable      (ram_enable[1]),
    .write       (ram_write[1]),
    .addr        (ram_address[1]),
    .wdata       (ram_wdata[1]),
    .rdata       (ram_rdata[1])
  );

  rdt_ram_win u_win2 (
    .clk         (clk),
    .test_enable (test_mode),
    .enable      (ram_enable[2]),
    .write       (ram_write[2]),
    .addr        (ram_address[2]),
    .wdata       (ram_wdata[2]),
    .rdata       (ram_rdata[2])
  );

  rdt_ram_win u_win3 (
    .clk         (clk),
    .test_enable (test_mode),
    .enable      (ram_enable[3]),
    .write       (ram_write[3]),
    .addr        (ram_address[3]),
    .wdata       (ram_wdata[3]),
    .rdata       (ram_rdata[3])
  );

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign s3_valid = current_valid;
  assign s3_hit   = current_hit;
  assign s3_slot  = current_slot;
  assign s5_valid = last_valid;
  assign s5_hit   = last_hit;
  assign s5_slot  = last_slot;

  assign busy = s1_valid || current_valid || last_valid || previous_valid || !buffer_empty
             || pending_count != 3'd0 || done_sent || evicted;

endmodule
