// ============================================================================
// rdt_ram_win.sv : delivery window SRAM, 256 x 128
// ============================================================================
module rdt_ram_win (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic ram_clk;

  rdt_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  fakeram_256x128 u_ram (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
