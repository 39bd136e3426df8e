// Reset reach case, bad: the load enable comes from a flop that the reset pin
// clears at once, so the pin reaches a data flop and a clock gate enable
// through the clear arc. The check fails on both.
module reach_case (clk, rst_n, test_mode, scan_en, d, q, gated_clk);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input d;
  output q;
  output gated_clk;
  wire accept_n, accept, load, q_n;
  DFFASRHQNx1_ASAP7_75t_R \u_reset_sync.clear_sync_q  (.CLK(clk), .D(1'b1), .QN(accept_n), .RESETN(rst_n), .SETN(1'b1));
  INVx1_ASAP7_75t_R u_accept_inv (.A(accept_n), .Y(accept));
  AND2x2_ASAP7_75t_R u_load (.A(accept), .B(d), .Y(load));
  DFFHQNx1_ASAP7_75t_R u_data_q (.CLK(clk), .D(load), .QN(q_n));
  INVx1_ASAP7_75t_R u_q_inv (.A(q_n), .Y(q));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(accept), .SE(scan_en), .GCLK(gated_clk));
endmodule
