// ============================================================================
// ICGx2_ASAP7_75t_R.v : behavioural clock gate for the testbench
// ============================================================================

module ICGx2_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  // latch open while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
