// ============================================================================
// rdt_stash.sv : overflow stash entries, search and update
// ============================================================================
module rdt_stash
  import rdt_pkg::*;
#(
  parameter int STASH_DEPTH = 18
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   phase_b,

  // S0 search
  input  logic                   search,
  input  logic [30:0]            search_key,

  // S1 select and S2 recheck
  output logic                   found,
  output logic                   live,
  output logic [7:0]             found_index,
  output entry_t                 found_entry,
  output logic [STASH_DEPTH-1:0] search_hits,

  // S3 select and S4 update
  input  logic                   s2_hit,
  output logic [127:0]           s3_bitmap,
  output logic [6:0]             s3_base,
  input  logic                   update,
  input  logic [127:0]           update_bitmap,
  input  logic [6:0]             update_base,

  // Frees
  input  logic                   complete_free,
  input  logic [7:0]             complete_index,
  input  logic                   evict_free,
  input  logic [7:0]             evict_index,

  // Insert
  output logic                   free_found,
  output logic [7:0]             free_index,
  input  logic                   insert,
  input  logic [7:0]             insert_index,
  input  entry_t                 insert_entry,

  // Aging scan
  input  logic [7:0]             scan_index,
  output logic                   scan_valid,
  output entry_t                 scan_entry
);

  // Keys and fields sit with the compare logic, bitmaps and bases with the
  // window update
  logic [STASH_DEPTH-1:0]         valid;
  logic [STASH_DEPTH-1:0][10:0]   dest;
  logic [STASH_DEPTH-1:0][19:0]   msg_id;
  logic [STASH_DEPTH-1:0][11:0]   buf_handle;
  logic [STASH_DEPTH-1:0][9:0]    seg_count_m1;
  logic [STASH_DEPTH-1:0][3:0]    stamp;
  logic [STASH_DEPTH-1:0][6:0]    base;
  logic [STASH_DEPTH-1:0][127:0]  bitmap;

  logic [STASH_DEPTH-1:0]         key_match;
  logic [STASH_DEPTH-1:0]         s3_hits;
  logic [STASH_DEPTH-1:0]         insert_select;
  logic [STASH_DEPTH-1:0]         free_clear;

  // --------------------------------------------------------------------------
  // S0 search
  // --------------------------------------------------------------------------

  always_comb begin
    for (int entry = 0; entry < STASH_DEPTH; entry++) begin
      key_match[entry] = valid[entry] && {msg_id[entry], dest[entry]} == search_key;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      search_hits <= '0;
      s3_hits     <= '0;
    end else if (!phase_b) begin
      search_hits <= search ? key_match : '0;
      s3_hits     <= s2_hit ? search_hits : '0;
    end
  end

  assign found = |search_hits;

  // --------------------------------------------------------------------------
  // S1 select
  // --------------------------------------------------------------------------

  entry_t     select_entry;
  logic [7:0] select_index;

  always_comb begin
    select_entry = '0;
    select_index = '0;

    for (int entry = 0; entry < STASH_DEPTH; entry++) begin
      if (search_hits[entry]) begin
        select_entry.dest         = select_entry.dest | dest[entry];
        select_entry.msg_id       = select_entry.msg_id | msg_id[entry];
        select_entry.buf_handle   = select_entry.buf_handle | buf_handle[entry];
        select_entry.seg_count_m1 = select_entry.seg_count_m1 | seg_count_m1[entry];
        select_entry.stamp        = select_entry.stamp | stamp[entry];
        select_index              = select_index | 8'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase_b && found) begin
      found_entry <= select_entry;
      found_index <= select_index;
    end
  end

  // A free in S1 must turn the hit away in S2
  assign live = |(search_hits & valid);

  // --------------------------------------------------------------------------
  // S3 select
  // --------------------------------------------------------------------------

  always_comb begin
    s3_bitmap = '0;
    s3_base   = '0;

    for (int entry = 0; entry < STASH_DEPTH; entry++) begin
      if (s3_hits[entry]) begin
        s3_bitmap = s3_bitmap | bitmap[entry];
        s3_base   = s3_base | base[entry];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry writes
  // --------------------------------------------------------------------------

  // Inserts come in phase B and updates in phase A, so they never meet
  always_comb begin
    for (int entry = 0; entry < STASH_DEPTH; entry++) begin
      insert_select[entry] = insert && insert_index == 8'(entry);
      free_clear[entry]    = (complete_free && complete_index == 8'(entry))
                           || (evict_free && evict_index == 8'(entry));
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < STASH_DEPTH; entry++) begin
      if (insert_select[entry]) begin
        dest[entry]         <= insert_entry.dest;
        msg_id[entry]       <= insert_entry.msg_id;
        buf_handle[entry]   <= insert_entry.buf_handle;
        seg_count_m1[entry] <= insert_entry.seg_count_m1;
        stamp[entry]        <= insert_entry.stamp;
      end

      if (insert_select[entry]) begin
        bitmap[entry] <= '0;
        base[entry]   <= insert_entry.base;
      end else if (update && s3_hits[entry]) begin
        bitmap[entry] <= update_bitmap;
        base[entry]   <= update_base;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= (valid | insert_select) & ~free_clear;
    end
  end

  // --------------------------------------------------------------------------
  // Lowest free entry
  // --------------------------------------------------------------------------

  always_comb begin
    free_found = 1'b0;
    free_index = '0;

    for (int entry = STASH_DEPTH - 1; entry >= 0; entry--) begin
      if (!valid[entry]) begin
        free_found = 1'b1;
        free_index = 8'(entry);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Aging scan
  // --------------------------------------------------------------------------

  always_comb begin
    scan_valid              = 1'b0;
    scan_entry              = '0;

    for (int entry = 0; entry < STASH_DEPTH; entry++) begin
      if (scan_index == 8'(entry)) begin
        scan_valid              = valid[entry];
        scan_entry.dest         = dest[entry];
        scan_entry.msg_id       = msg_id[entry];
        scan_entry.buf_handle   = buf_handle[entry];
        scan_entry.seg_count_m1 = seg_count_m1[entry];
        scan_entry.stamp        = stamp[entry];
        scan_entry.base         = base[entry];
      end
    end
  end

endmodule
