// ============================================================================
// rdt_intake.sv : read descriptor intake and context update
// ============================================================================
module rdt_intake
  import rdt_pkg::*;
(
  input  logic             clk,
  input  logic             unit_clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             phase_b,

  input  logic             sch_rd_valid,
  input  logic [127:0]     sch_rd_desc,
  output logic             sch_rd_ready,

  input  logic [3:0][30:0] cfg_seed,
  input  logic [18:0]      cfg_spray_stride,
  input  logic [3:0]       epoch,
  input  logic [3:0]       req_free,
  input  logic             apply_hold,
  input  logic             rtx_wait,
  input  logic             init_busy,
  input  logic             quiet,

  // Context clear
  input  logic             init_request,
  input  logic [10:0]      init_index,
  output logic             init_grant,

  // Insert choice
  output logic [3:0][7:0]  candidate_index,
  input  logic [3:0]       candidate_way,
  input  logic             candidate_found,
  input  logic             stash_free_found,
  input  logic [7:0]       stash_free_index,

  // Insert
  output logic             insert_request,
  output logic [1:0]       insert_way,
  output logic [7:0]       insert_index,
  output entry_t           insert_row,
  input  logic             insert_yield,
  output logic             insert_write,
  output logic             stash_insert,
  output logic             insert_done,

  output logic             req_push,
  output logic [95:0]      req_data,

  output logic             ev_read,
  output logic             ev_reserved,
  output logic             ev_stash_insert,
  output logic             drained,
  output logic             busy
);

  // Input buffer, head always in place 0
  logic [1:0][127:0] buffer;
  logic [1:0]        count;
  logic              ready;
  logic              ready_next;
  logic              open_next;
  logic              push;
  logic              pop;
  logic [1:0]        count_next;
  logic              pushed_place;
  logic [46:0]       pushed_reserved;
  logic [80:0]       head;

  // Lookup stage, I1 and I2
  logic              lookup_valid;
  logic              lookup_fresh;
  logic [10:0]       lookup_dest;
  logic [11:0]       lookup_handle;
  logic [9:0]        lookup_length;
  logic [47:0]       lookup_remote;
  context_t          context_read;

  // Write stage, I3
  logic              write_valid;
  logic              context_written;
  logic              write_to_way;
  logic [3:0]        write_choice;
  logic [3:0][7:0]   write_candidates;
  logic [7:0]        write_stash_index;
  entry_t            write_row;
  logic [10:0]       write_dest;
  context_t          write_context;
  logic [95:0]       write_request;

  // Context macro
  logic              ram_enable;
  logic              ram_write;
  logic [10:0]       ram_address;
  context_t          ram_wdata;
  context_t          ram_rdata;

  // --------------------------------------------------------------------------
  // Input buffer
  // --------------------------------------------------------------------------

  assign head       = buffer[0][80:0];
  assign push       = sch_rd_valid && ready;
  assign count_next = count + 2'(push) - 2'(pop);
  assign open_next  = !init_busy && !quiet && !rtx_wait;
  assign ready_next = count_next != 2'd2 && open_next;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      count <= '0;
      ready <= 1'b0;
    end else begin
      count <= count_next;
      ready <= ready_next;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (pop && count == 2'd2) begin
      buffer[0] <= buffer[1];
    end else if (push && (count == 2'd0 || (count == 2'd1 && pop))) begin
      buffer[0] <= sch_rd_desc;
    end

    if (push && (count == 2'd2 || (count == 2'd1 && !pop))) begin
      buffer[1] <= sch_rd_desc;
    end
  end

  assign sch_rd_ready = ready && !rst;

  // Reserved bits are counted from the captured descriptor
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      ev_read <= 1'b0;
    end else begin
      ev_read <= push;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (push) begin
      pushed_place <= count_next == 2'd2;
    end
  end

  assign pushed_reserved = pushed_place ? buffer[1][127:81] : buffer[0][127:81];
  assign ev_reserved     = ev_read && pushed_reserved != '0;

  // --------------------------------------------------------------------------
  // I0 context read
  // --------------------------------------------------------------------------

  logic lookup_try;
  logic lookup_advance;
  logic lookup_free;
  logic request_room;

  // A waiting descriptor is sure to move on when a stash entry is free, so
  // the next read need not wait for the insert choice. With the stash full
  // it waits, which keeps the hash and valid reads off the read path.
  assign request_room = req_free >= 4'd1 + 4'(lookup_valid) + 4'(write_valid);
  assign lookup_free  = !lookup_valid || (!write_valid && stash_free_found);

  assign pop = !rst && !phase_b && count != 2'd0 && lookup_free && request_room
            && !apply_hold && !rtx_wait && !init_busy && !quiet;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      lookup_fresh <= 1'b0;
    end else begin
      if (pop) begin
        lookup_valid <= 1'b1;
        lookup_fresh <= 1'b1;
      end else if (lookup_advance) begin
        lookup_valid <= 1'b0;
      end

      if (phase_b) begin
        lookup_fresh <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (pop) begin
      lookup_dest   <= head[10:0];
      lookup_handle <= head[22:11];
      lookup_length <= head[32:23];
      lookup_remote <= head[80:33];
    end
  end

  // --------------------------------------------------------------------------
  // I1 context capture
  // --------------------------------------------------------------------------

  // A descriptor right behind another to the same destination read the
  // context before that one was written, so it takes the write register. The
  // choice is made here, because every try in I2 reloads the write register
  // and a retry must not read its own update.
  always_ff @(posedge unit_clk) begin
    if (phase_b && lookup_fresh) begin
      context_read <= (context_written && write_dest == lookup_dest) ? write_context : ram_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // I2 message ID and insert choice
  // --------------------------------------------------------------------------

  context_t    context_now;
  logic [30:0] key;
  context_t    context_new;

  assign context_now = context_read;
  assign key         = {context_now.next_msg_id, lookup_dest};

  assign context_new.next_msg_id = context_now.next_msg_id + 20'd1;
  assign context_new.spray       = context_now.spray + cfg_spray_stride;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      candidate_index[way] = way_index(key, cfg_seed[way], way);
    end
  end

  assign lookup_try     = !phase_b && lookup_valid && !lookup_fresh && !write_valid;
  assign lookup_advance = lookup_try && (candidate_found || stash_free_found);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      write_valid     <= 1'b0;
      context_written <= 1'b0;
    end else begin
      if (lookup_advance) begin
        write_valid     <= 1'b1;
        context_written <= 1'b1;
      end else if (insert_done) begin
        write_valid <= 1'b0;
      end
    end
  end

  // Everything but write_valid loads on every try, and the slot is selected
  // in I3, so the insert choice ends at a few flip-flops
  always_ff @(posedge unit_clk) begin
    if (lookup_try) begin
      write_to_way           <= candidate_found;
      write_choice           <= candidate_way;
      write_candidates       <= candidate_index;
      write_stash_index      <= stash_free_index;
      write_row.stamp        <= epoch;
      write_row.base         <= '0;
      write_row.seg_count_m1 <= lookup_length;
      write_row.buf_handle   <= lookup_handle;
      write_row.msg_id       <= context_now.next_msg_id;
      write_row.dest         <= lookup_dest;
      write_dest             <= lookup_dest;
      write_context          <= context_new;
      write_request          <= {lookup_remote, context_new.spray[18:12], lookup_length,
                                 context_now.next_msg_id, lookup_dest};
    end
  end

  // --------------------------------------------------------------------------
  // I3 insert, context write and request header
  // --------------------------------------------------------------------------

  always_comb begin
    insert_way   = '0;
    insert_index = write_to_way ? '0 : write_stash_index;

    for (int way = 0; way < WAYS; way++) begin
      if (write_choice[way]) begin
        insert_way   = insert_way | 2'(way);
        insert_index = insert_index | write_candidates[way];
      end
    end
  end

  assign insert_request = phase_b && write_valid && write_to_way;
  assign insert_row     = write_row;
  assign insert_write   = insert_request && !insert_yield;
  assign stash_insert   = phase_b && write_valid && !write_to_way;
  assign insert_done    = insert_write || stash_insert;

  assign req_push = insert_done;
  assign req_data = write_request;

  assign ev_stash_insert = stash_insert;

  // --------------------------------------------------------------------------
  // Context table
  // --------------------------------------------------------------------------

  always_comb begin
    ram_enable  = 1'b0;
    ram_write   = 1'b0;
    ram_address = head[10:0];
    ram_wdata   = write_context;
    init_grant  = 1'b0;

    if (pop) begin
      ram_enable = 1'b1;
    end else if (insert_done) begin
      ram_enable  = 1'b1;
      ram_write   = 1'b1;
      ram_address = write_dest;
    end else if (init_request && !rst) begin
      ram_enable  = 1'b1;
      ram_write   = 1'b1;
      ram_address = init_index;
      ram_wdata   = '0;
      init_grant  = 1'b1;
    end
  end

  rdt_ram_ctx u_ctx (
    .clk         (clk),
    .test_enable (test_mode),
    .enable      (ram_enable),
    .write       (ram_write),
    .addr        (ram_address),
    .wdata       (ram_wdata),
    .rdata       (ram_rdata)
  );

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign drained = !lookup_valid && !write_valid;
  assign busy    = count != 2'd0 || lookup_valid || write_valid || ev_read || ready != ready_next;

endmodule
