module mcs_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset,
  output logic port_enable
);

  logic meta_q;
  logic sync_q;
  logic reset_q;

  // the only flops with an asynchronous reset, kept off the scan chains
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // test mode takes the pin so that scan can control every reset
  assign port_enable = test_mode ? rst_n : sync_q;

  always_ff @(posedge clk) begin
    reset_q <= !port_enable;
  end

  assign reset = reset_q;

endmodule
