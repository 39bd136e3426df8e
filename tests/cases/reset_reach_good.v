// Reset reach case: the reset pin reaches only the first flop of its
// synchronizer, and the load enable comes from the second. The check passes.
module reach_case (clk, rst_n, test_mode, scan_en, d, q, gated_clk);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input d;
  output q;
  output gated_clk;
  wire sample_n, sample, accept_n, accept, load, q_n;
  DFFHQNx1_ASAP7_75t_R \u_reset_sync.sample_q  (.CLK(clk), .D(rst_n), .QN(sample_n));
  INVx1_ASAP7_75t_R u_sample_inv (.A(sample_n), .Y(sample));
  DFFHQNx1_ASAP7_75t_R \u_reset_sync.accept_q  (.CLK(clk), .D(sample), .QN(accept_n));
  INVx1_ASAP7_75t_R u_accept_inv (.A(accept_n), .Y(accept));
  AND2x2_ASAP7_75t_R u_load (.A(accept), .B(d), .Y(load));
  DFFHQNx1_ASAP7_75t_R u_data_q (.CLK(clk), .D(load), .QN(q_n));
  INVx1_ASAP7_75t_R u_q_inv (.A(q_n), .Y(q));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(accept), .SE(scan_en), .GCLK(gated_clk));
endmodule
