// Own case of the partition path check, written by hand: two partitions, each output registered
// at the top before the other's input, and the scan link through a lockup latch.
module fixture_top (clk, in0, out1);
  input clk;
  input in0;
  output out1;
  wire clk_leaf, q0, q0_reg, so0, so0_latch, q1, so1, d0;
  BUFx2_ASAP7_75t_R u_clk (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R u_in_reg (.CLK(clk_leaf), .D(in0), .QN(d0));
  fixture_part u_part0 (.clk(clk_leaf), .d(d0), .si(1'b0), .q(q0), .so(so0));
  DFFHQNx1_ASAP7_75t_R u_repeat (.CLK(clk_leaf), .D(q0), .QN(q0_reg));
  DLLx1_ASAP7_75t_R u_lockup (.CLK(clk_leaf), .D(so0), .Q(so0_latch));
  fixture_part u_part1 (.clk(clk_leaf), .d(q0_reg), .si(so0_latch), .q(q1), .so(so1));
  DFFHQNx1_ASAP7_75t_R u_out_reg (.CLK(clk_leaf), .D(q1), .QN(out1));
endmodule
