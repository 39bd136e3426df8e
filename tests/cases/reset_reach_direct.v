// Reset reach case, bad: the reset pin gates a load enable straight, with the
// synchronizer's first flop beside it. The check fails on the data flop.
module reach_case (clk, rst_n, test_mode, scan_en, d, q, gated_clk);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input d;
  output q;
  output gated_clk;
  wire sample_n, load, q_n;
  DFFHQNx1_ASAP7_75t_R \u_reset_sync.sample_q  (.CLK(clk), .D(rst_n), .QN(sample_n));
  AND2x2_ASAP7_75t_R u_load (.A(rst_n), .B(d), .Y(load));
  DFFHQNx1_ASAP7_75t_R u_data_q (.CLK(clk), .D(load), .QN(q_n));
  INVx1_ASAP7_75t_R u_q_inv (.A(q_n), .Y(q));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(sample_n), .SE(scan_en), .GCLK(gated_clk));
endmodule
