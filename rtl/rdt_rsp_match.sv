// ============================================================================
// rdt_rsp_match.sv : plane buffers, response issue and key match
// ============================================================================
module rdt_rsp_match
  import rdt_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             phase_b,

  // Plane headers
  input  logic             pln0_hdr_valid,
  input  logic [95:0]      pln0_hdr_data,
  output logic             pln0_hdr_ready,
  input  logic             pln1_hdr_valid,
  input  logic [95:0]      pln1_hdr_data,
  output logic             pln1_hdr_ready,

  input  logic [3:0][30:0] cfg_seed,

  // Issue holds
  input  logic [3:0]       plc_free,
  input  logic [2:0]       completion_room,
  input  logic [2:0]       buffer_free,
  input  logic             aging_hold,
  input  logic             apply_hold,

  // S0 lookup
  output logic             issue,
  output logic [30:0]      issue_key,
  output logic [3:0][7:0]  issue_index,
  input  logic [3:0]       lookup_valid,

  // S1 way data and frees
  output logic             s1_valid,
  output logic [3:0][7:0]  s1_index,
  input  logic [3:0][63:0] way_rdata,
  input  logic             complete_free,
  input  slot_t            complete_slot,
  input  logic             evict_free,
  input  slot_t            evict_slot,

  // Stash search result
  input  logic             stash_found,
  input  logic             stash_live,
  input  logic [7:0]       stash_index,
  input  entry_t           stash_entry,

  // S2 result
  output logic             s2_valid,
  output logic             s2_hit,
  output logic [3:0]       s2_way_hit,
  output logic             s2_stash_hit,
  output slot_t            s2_slot,
  output entry_t           s2_entry,
  output logic             s2_plane,
  output logic [9:0]       s2_seg_offset,
  output logic [54:0]      s2_meta,

  output logic [1:0]       ev_response,
  output logic             busy
);

  // Plane buffers, head always in place 0
  logic [1:0][95:0] head;
  logic [1:0][95:0] tail;
  logic [1:0][1:0]  count;
  logic [1:0]       ready;
  logic [1:0]       in_valid;
  logic [1:0][95:0] in_data;
  logic [1:0]       push;
  logic [1:0]       pop;
  logic [1:0]       waiting;

  // Issue
  logic             last_plane;
  logic             plane;
  logic [95:0]      header;
  logic [2:0]       in_flight;
  logic             room;
  logic             s4_valid;

  // S1 and S2 frame
  logic [30:0]      s1_key;
  logic [9:0]       s1_seg_offset;
  logic [54:0]      s1_meta;
  logic             s1_plane;
  logic [3:0]       s1_lookup_valid;
  entry_t [3:0]     way_entry;
  logic [3:0]       way_live;

  // --------------------------------------------------------------------------
  // Plane buffers
  // --------------------------------------------------------------------------

  assign in_valid   = {pln1_hdr_valid, pln0_hdr_valid};
  assign in_data[0] = pln0_hdr_data;
  assign in_data[1] = pln1_hdr_data;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      push[index]    = in_valid[index] && ready[index];
      pop[index]     = issue && plane == index[0];
      waiting[index] = count[index] != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      ready <= 2'b11;
    end else begin
      for (int index = 0; index < 2; index++) begin
        count[index] <= count[index] + 2'(push[index]) - 2'(pop[index]);
        ready[index] <= count[index] + 2'(push[index]) - 2'(pop[index]) != 2'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (pop[index] && count[index] == 2'd2) begin
        head[index] <= tail[index];
      end else if (push[index] && (count[index] == 2'd0 || (count[index] == 2'd1 && pop[index]))) begin
        head[index] <= in_data[index];
      end

      if (push[index] && (count[index] == 2'd2 || (count[index] == 2'd1 && !pop[index]))) begin
        tail[index] <= in_data[index];
      end
    end
  end

  assign pln0_hdr_ready = ready[0] && !rst;
  assign pln1_hdr_ready = ready[1] && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_response <= '0;
    end else begin
      ev_response <= 2'(push[0]) + 2'(push[1]);
    end
  end

  // --------------------------------------------------------------------------
  // S0 issue
  // --------------------------------------------------------------------------

  // The plane that did not issue last goes first
  assign plane  = (waiting[0] && waiting[1]) ? !last_plane : waiting[1];
  assign header = head[plane];

  // Headers in S2 and S4 have yet to push their records, and any of them
  // may complete its message or leave a base write in the buffer
  assign in_flight = 3'd1 + 3'(s1_valid) + 3'(s4_valid);
  assign room      = plc_free >= 4'(in_flight) && completion_room >= in_flight && buffer_free >= in_flight;

  assign issue = !rst && !phase_b && (waiting[0] || waiting[1]) && room
              && !aging_hold && !apply_hold;

  assign issue_key = header[30:0];

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      issue_index[way] = way_index(issue_key, cfg_seed[way], way);
    end
  end

  // --------------------------------------------------------------------------
  // Frame registers, loaded at the end of phase A
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid   <= 1'b0;
      s4_valid   <= 1'b0;
      last_plane <= 1'b1;
    end else if (!phase_b) begin
      s1_valid <= issue;
      s4_valid <= s1_valid;

      if (issue) begin
        last_plane <= plane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      s1_key          <= header[30:0];
      s1_seg_offset   <= header[40:31];
      s1_meta         <= header[95:41];
      s1_plane        <= plane;
      s1_index        <= issue_index;
      s1_lookup_valid <= lookup_valid;
    end
  end

  // --------------------------------------------------------------------------
  // S1 way data
  // --------------------------------------------------------------------------

  logic [3:0] freed;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      freed[way] = (complete_free && !complete_slot.stash && complete_slot.way == 2'(way)
                    && complete_slot.index == s1_index[way])
                || (evict_free && !evict_slot.stash && evict_slot.way == 2'(way)
                    && evict_slot.index == s1_index[way]);
    end
  end

  // A slot freed in S1 is no longer set in S2, and a refill takes a later
  // phase B, so this equals a second valid read in S2
  always_ff @(posedge clk) begin
    if (phase_b && s1_valid) begin
      way_entry <= way_rdata;
      way_live  <= s1_lookup_valid & ~freed;
    end
  end

  // --------------------------------------------------------------------------
  // S2 compare and merge
  // --------------------------------------------------------------------------

  logic [3:0] way_hit;
  logic       stash_hit;
  entry_t     hit_entry;
  logic [1:0] hit_way;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_hit[way] = way_live[way] && {way_entry[way].msg_id, way_entry[way].dest} == s1_key;
    end
  end

  assign stash_hit = stash_found && stash_live;

  always_comb begin
    hit_entry = stash_hit ? stash_entry : '0;
    hit_way   = '0;

    for (int way = 0; way < WAYS; way++) begin
      if (way_hit[way]) begin
        hit_entry = hit_entry | way_entry[way];
        hit_way   = hit_way | 2'(way);
      end
    end
  end

  assign s2_valid      = s1_valid && !phase_b;
  assign s2_way_hit    = way_hit & {4{s2_valid}};
  assign s2_stash_hit  = stash_hit && s2_valid;
  assign s2_hit        = (|way_hit || stash_hit) && s2_valid;

  assign s2_slot.stash = stash_hit;
  assign s2_slot.way   = hit_way;
  assign s2_slot.index = stash_hit ? stash_index : s1_index[hit_way];

  always_comb begin
    s2_entry        = hit_entry;
    s2_entry.dest   = s1_key[10:0];
    s2_entry.msg_id = s1_key[30:11];
  end

  assign s2_plane      = s1_plane;
  assign s2_seg_offset = s1_seg_offset;
  assign s2_meta       = s1_meta;

  assign busy = waiting[0] || waiting[1] || s1_valid || s4_valid || ev_response != 2'd0;

endmodule
