// ============================================================================
// rdt_pkg.sv : shared widths, record layouts and way hash
// ============================================================================
package rdt_pkg;

  // --------------------------------------------------------------------------
  // Widths
  // --------------------------------------------------------------------------

  localparam int WAYS     = 4;
  localparam int BITMAP_W = 128;
  localparam int GROUPS   = 16;

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  // Way row of 64 bits. The destination sits in the low bits, so the key is
  // row[30:0] as in the headers.
  typedef struct packed {
    logic [3:0]  stamp;
    logic [6:0]  base;
    logic [9:0]  seg_count_m1;
    logic [11:0] buf_handle;
    logic [19:0] msg_id;
    logic [10:0] dest;
  } entry_t;

  // Slot of a message in a way, or its stash entry in index
  typedef struct packed {
    logic       stash;
    logic [1:0] way;
    logic [7:0] index;
  } slot_t;

  // Destination context row
  typedef struct packed {
    logic [18:0] spray;
    logic [19:0] next_msg_id;
  } context_t;

  // --------------------------------------------------------------------------
  // Way hash
  // --------------------------------------------------------------------------

  function automatic logic [7:0] way_index(
    input logic [30:0] key,
    input logic [30:0] seed,
    input int          way
  );
    logic [30:0] mixed;
    logic [61:0] doubled;
    logic [30:0] rotated;

    mixed   = key ^ seed;
    doubled = {mixed, mixed};
    rotated = doubled[61 - 7 * way -: 31];

    return rotated[7:0] ^ rotated[15:8] ^ rotated[23:16] ^ {1'b0, rotated[30:24]};
  endfunction

endpackage
