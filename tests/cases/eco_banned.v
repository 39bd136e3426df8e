module eco_banned (clk, a, b, c, d, e, f, y);
  input clk;
  input a;
  input b;
  input c;
  input d;
  input e;
  input f;
  output y;
  wire n1;
  wire n2;
  wire n3;

  NAND2xp33_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  AOI222xp33_ASAP7_75t_L u_aoi (.A1(n1), .A2(c), .B1(d), .B2(e), .C1(f), .C2(a), .Y(n2));
  INVx1_ASAP7_75t_L u_inv (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(n3), .QN(y));
endmodule
