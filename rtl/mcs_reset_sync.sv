module mcs_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset,
  output logic port_enable,
  output logic accept_enable
);

  logic clear_meta_q;
  logic clear_sync_q;
  logic sample_q;
  logic enable_q;
  logic reset_q;

  // the only flops with an asynchronous reset, kept off the scan chains
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_meta_q <= 1'b0;
      clear_sync_q <= 1'b0;
    end else begin
      clear_meta_q <= 1'b1;
      clear_sync_q <= clear_meta_q;
    end
  end

  // Both edges of the pin pass through two plain flops, so the handshake
  // outputs fall and rise only on clk edges, where a running neighbour
  // samples them safely. The units reset a cycle after the ports close.
  always_ff @(posedge clk) begin
    sample_q <= rst_n;
    enable_q <= sample_q;
  end

  // test mode takes the pin so that scan can control every reset
  assign port_enable = test_mode ? rst_n : enable_q;
  assign accept_enable = test_mode ? rst_n : clear_sync_q;

  always_ff @(posedge clk) begin
    reset_q <= !port_enable;
  end

  assign reset = reset_q;

endmodule
