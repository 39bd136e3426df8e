module mcs_reset_sync #(
  // 1 takes the second stage on the falling edge of clk (the register port's
  // domain, whose 10 ns cycle leaves half a cycle for the paths behind it)
  parameter bit ACCEPT_ON_FALL = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset,
  output logic port_enable,
  output logic accept_enable
);

  logic sample_q;
  logic accept_q;
  logic enable_q;
  logic reset_q;

  // A two-flop synchronizer: the pin reaches sample_q alone, which feeds
  // accept_q alone, so every other flop and clock gate of the domain takes its
  // decision at an edge from accept_q or later flops, settled and alike at that
  // edge. accept_enable falls one edge before port_enable, so the loads that it
  // gates stop while the ports are still open, and a copy or an acknowledge
  // that is loaded is still offered. These flops stay off the scan chains.
  always_ff @(posedge clk) begin
    sample_q <= rst_n;
  end

  if (ACCEPT_ON_FALL) begin : g_fall
    // accept_q takes sample_q half a cycle later, so accept_enable falls
    // before the second rising edge after the pin, and port_enable, which
    // enable_q takes at that edge, before the third
    always_ff @(negedge clk) begin
      accept_q <= sample_q;
    end
  end else begin : g_rise
    always_ff @(posedge clk) begin
      accept_q <= sample_q;
    end
  end

  always_ff @(posedge clk) begin
    enable_q <= accept_q;
  end

  // test mode takes the pin so that scan can control every reset
  assign port_enable = test_mode ? rst_n : enable_q;
  assign accept_enable = test_mode ? rst_n : accept_q;

  always_ff @(posedge clk) begin
    reset_q <= !port_enable;
  end

  assign reset = reset_q;

endmodule
