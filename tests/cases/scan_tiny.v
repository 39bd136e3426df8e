module scan_tiny(clk, reg_clk, scan_en, test_mode, data, scan_in, scan_out);
  input clk;
  input reg_clk;
  input scan_en;
  input test_mode;
  input data;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire gated_clk;
  wire chain_in;
  wire [4:0] qn;

  // chain 0 on clk, the middle flop behind a clock gate
  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_R u_in0 (.A(scan_in[0]), .Y(chain_in));
  SDFHx1_ASAP7_75t_L u_flop0 (.CLK(clk), .D(data), .SE(scan_en), .SI(chain_in), .QN(qn[0]));
  SDFHx1_ASAP7_75t_L u_flop1 (.CLK(gated_clk), .D(qn[0]), .SE(scan_en), .SI(qn[0]), .QN(qn[1]));
  SDFHx1_ASAP7_75t_L u_flop2 (.CLK(clk), .D(data), .SE(scan_en), .SI(qn[1]), .QN(qn[2]));
  BUFx2_ASAP7_75t_R u_out0 (.A(qn[2]), .Y(scan_out[0]));

  // chain 1 on reg_clk
  SDFHx1_ASAP7_75t_L u_flop3 (.CLK(reg_clk), .D(data), .SE(scan_en), .SI(scan_in[1]), .QN(qn[3]));
  SDFHx1_ASAP7_75t_L u_flop4 (.CLK(reg_clk), .D(qn[3]), .SE(scan_en), .SI(qn[3]), .QN(qn[4]));
  BUFx2_ASAP7_75t_R u_out1 (.A(qn[4]), .Y(scan_out[1]));
endmodule
