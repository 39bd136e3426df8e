module slvt_leaf(a, b, y);
  input a;
  input b;
  output y;
  wire n;
  NAND2xp5_ASAP7_75t_SL u_nand (
    .A(a),
    .B(b),
    .Y(n)
  );
  INVx1_ASAP7_75t_L u_inv (
    .A(n),
    .Y(y)
  );
endmodule

module slvt_heavy(clk, a, b, q);
  input clk;
  input a;
  input b;
  output q;
  wire y0;
  wire y1;
  wire d;
  slvt_leaf u_leaf0 (
    .a(a),
    .b(b),
    .y(y0)
  );
  slvt_leaf u_leaf1 (
    .a(b),
    .b(a),
    .y(y1)
  );
  AND2x2_ASAP7_75t_SL u_and (
    .A(y0),
    .B(y1),
    .Y(d)
  );
  DFFHQNx1_ASAP7_75t_L u_flop (
    .CLK(clk),
    .D(d),
    .QN(q)
  );
  TAPCELL_ASAP7_75t_L u_tap (
  );
endmodule
