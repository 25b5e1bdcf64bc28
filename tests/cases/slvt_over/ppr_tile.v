module ppr_tile (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  BUFx4_ASAP7_75t_SL clkbuf_0_clk (.A(clk),
    .Y(n3));
  SDFHx1_ASAP7_75t_L \beat_valid$_DFF_P_ (.CLK(n3),
    .D(a),
    .QN(n1),
    .SE(1'b0),
    .SI(1'b0));
  INVx2_ASAP7_75t_SL _0001_ (.A(n1),
    .Y(n2));
  BUFx4_ASAP7_75t_L output1 (.A(n2),
    .Y(y));
  TAPCELL_ASAP7_75t_R TAP_0 ();
  DECAPx10_ASAP7_75t_L FILLER_0_12 ();
endmodule
