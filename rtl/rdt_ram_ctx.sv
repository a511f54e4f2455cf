// ============================================================================
// rdt_ram_ctx.sv : destination context SRAM, 2048 x 39
// ============================================================================
module rdt_ram_ctx (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  logic ram_clk;

  rdt_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  fakeram7_2048x39 u_ram (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
