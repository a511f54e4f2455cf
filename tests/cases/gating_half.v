// Bad input for gating-share: four of eight flops behind a clock gate, 50%
module gating_half (
  input  clk,
  input  enable,
  input  [7:0] d,
  output [7:0] q
);
  wire gated_clk;
  wire gated_buf;
  ICGx2_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_R u_buf (.A(gated_clk), .Y(gated_buf));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(gated_buf), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(gated_buf), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(gated_clk), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R r3 (.CLK(gated_clk), .D(d[3]), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_R r4 (.CLK(clk), .D(d[4]), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_R r5 (.CLK(clk), .D(d[5]), .QN(q[5]));
  DFFHQNx1_ASAP7_75t_R r6 (.CLK(clk), .D(d[6]), .QN(q[6]));
  DFFHQNx1_ASAP7_75t_R r7 (.CLK(clk), .D(d[7]), .QN(q[7]));
endmodule
