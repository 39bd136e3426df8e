module mcs_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset,
  output logic port_enable,
  output logic accept_enable
);

  logic sample_q;
  logic enable_q;
  logic reset_q;

  // The pin reaches sample_q alone, which samples it on clk edges, and both
  // of its edges pass on to enable_q, so every output of this unit changes
  // only on clk edges and every flop or clock gate that samples one at an
  // edge sees the same value. accept_enable is sample_q: the loads that it
  // gates stop at the second edge after the pin falls, one edge before the
  // ports close, so a copy or an acknowledge that is loaded is still offered.
  // The paths from sample_q are timed in one clk cycle, and their slack is
  // the time that sample_q has to settle after an edge that meets the fall.
  // The units reset a cycle after the ports close. These flops stay off the
  // scan chains.
  always_ff @(posedge clk) begin
    sample_q <= rst_n;
    enable_q <= sample_q;
  end

  // test mode takes the pin so that scan can control every reset
  assign port_enable = test_mode ? rst_n : enable_q;
  assign accept_enable = test_mode ? rst_n : sample_q;

  always_ff @(posedge clk) begin
    reset_q <= !port_enable;
  end

  assign reset = reset_q;

endmodule
