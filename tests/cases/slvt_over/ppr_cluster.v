module ppr_cluster (clk, a, y);
  input clk;
  input [7:0] a;
  output [7:0] y;
  wire [7:0] b;

  BUFx2_ASAP7_75t_L input1 (.A(a[0]),
    .Y(b[0]));
  BUFx2_ASAP7_75t_L input2 (.A(a[1]),
    .Y(b[1]));
  BUFx2_ASAP7_75t_L input3 (.A(a[2]),
    .Y(b[2]));
  BUFx2_ASAP7_75t_L input4 (.A(a[3]),
    .Y(b[3]));
  ppr_tile u_tile0 (.clk(clk), .a(b[0]), .y(y[0]));
  ppr_tile u_tile1 (.clk(clk), .a(b[1]), .y(y[1]));
  ppr_tile u_tile2 (.clk(clk), .a(b[2]), .y(y[2]));
  ppr_tile u_tile3 (.clk(clk), .a(b[3]), .y(y[3]));
  ppr_tile u_tile4 (.clk(clk), .a(a[4]), .y(y[4]));
  ppr_tile u_tile5 (.clk(clk), .a(a[5]), .y(y[5]));
  ppr_tile u_tile6 (.clk(clk), .a(a[6]), .y(y[6]));
  ppr_tile u_tile7 (.clk(clk), .a(a[7]), .y(y[7]));
  TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
