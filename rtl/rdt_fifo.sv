// ============================================================================
// rdt_fifo.sv : output queue with skid and port register
// ============================================================================
module rdt_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic [3:0]       free,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  // The output and skid registers are two of the DEPTH places
  localparam int STORE   = DEPTH - 2;
  localparam int POINTER = (STORE > 8) ? 4 : (STORE > 4) ? 3 : (STORE > 2) ? 2 : 1;

  logic [WIDTH-1:0]   store [STORE];
  logic [POINTER-1:0] read_pointer;
  logic [POINTER-1:0] write_pointer;
  logic [3:0]       stored;

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             port_valid;
  logic [WIDTH-1:0] port_data;
  logic             transfer_seen;
  logic [3:0]       free_count;

  logic             store_empty;
  logic             stage_ready;
  logic             store_pop;
  logic             bypass;
  logic             store_push;
  logic             stage_valid;
  logic [WIDTH-1:0] stage_data;
  logic             port_open;

  // --------------------------------------------------------------------------
  // Store to skid stage
  // --------------------------------------------------------------------------

  // Empty store and free stage take the push straight through
  assign store_empty = stored == 4'd0;
  assign stage_ready = !skid_valid;
  assign store_pop   = !store_empty && stage_ready;
  assign bypass      = store_empty && stage_ready && push;
  assign store_push  = push && !bypass;
  assign stage_valid = store_pop || bypass;
  assign stage_data  = store_empty ? push_data : store[read_pointer];

  always_ff @(posedge clk) begin
    if (store_push) begin
      store[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      stored        <= '0;
    end else begin
      if (store_pop) begin
        read_pointer <= (read_pointer == POINTER'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      end

      if (store_push) begin
        write_pointer <= (write_pointer == POINTER'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end

      stored <= stored + 4'(store_push) - 4'(store_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Port and skid registers
  // --------------------------------------------------------------------------

  // out_ready reaches only these enables and selects
  assign port_open = !port_valid || out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (port_open) begin
        port_valid <= skid_valid || stage_valid;
      end

      if (port_open) begin
        skid_valid <= 1'b0;
      end else if (stage_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_open && (skid_valid || stage_valid)) begin
      port_data <= skid_valid ? skid_data : stage_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_open && stage_valid) begin
      skid_data <= stage_data;
    end
  end

  assign out_valid = port_valid && !rst;
  assign out_data  = port_data;

  // --------------------------------------------------------------------------
  // Free places
  // --------------------------------------------------------------------------

  // A transfer is counted one cycle late, so the count never overstates room
  always_ff @(posedge clk) begin
    if (rst) begin
      transfer_seen <= 1'b0;
      free_count    <= 4'(DEPTH);
    end else begin
      transfer_seen <= port_valid && out_ready;
      free_count    <= free_count - 4'(push) + 4'(transfer_seen);
    end
  end

  assign free = free_count;

endmodule
