// ============================================================================
// ICGx2_ASAP7_75t_R.v : four-state integrated clock gate model
// ============================================================================

module ICGx2_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  // Transparent while CLK is low. An unknown CLK leaves the latch unknown
  // unless the enable agrees with what it holds, so an X on the clock or the
  // enable is never hidden by the latch.
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0)
      enable_latch <= ENA | SE;
    else if (CLK !== 1'b1 && enable_latch !== (ENA | SE))
      enable_latch <= 1'bx;
  end

  assign GCLK = CLK & enable_latch;

endmodule
