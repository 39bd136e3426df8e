module mcs_egress_queue #(
  parameter LANES = 4,
  parameter DEPTH = 8,
  localparam SLOT_BITS = $clog2(DEPTH),
  localparam COPY_BITS = 40
) (
  input clk,
  input reset,
  input test_enable,
  input [LANES-1:0] write_valid,
  input [LANES*SLOT_BITS-1:0] write_slot,
  input [LANES*COPY_BITS-1:0] write_copy,
  output slot_release,
  output egress_valid,
  input egress_ready,
  output logic [COPY_BITS-1:0] egress_copy,
  input port_enable,
  input accept_enable
);

  logic reset_q;
  logic [DEPTH-1:0] slot_write;
  logic [COPY_BITS-1:0] slot_copy [DEPTH];
  logic [DEPTH-1:0] filled;
  logic [DEPTH-1:0] head;
  logic [COPY_BITS-1:0] head_copy;
  logic head_filled;
  logic output_valid;
  logic taken;
  logic load;
  logic output_clk;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // slot writes
  for (genvar s = 0; s < DEPTH; s++) begin : slot
    logic [LANES-1:0] select;
    logic [COPY_BITS-1:0] write_data;
    logic [COPY_BITS-1:0] payload;
    logic slot_clk;

    for (genvar l = 0; l < LANES; l++) begin : port
      assign select[l] = write_valid[l] & (write_slot[SLOT_BITS*l +: SLOT_BITS] == SLOT_BITS'(s));
    end

    // reserved slots are distinct, so at most one port selects a slot
    always_comb begin
      write_data = '0;
      for (int l = 0; l < LANES; l++) begin
        write_data = write_data | ({COPY_BITS{select[l]}} & write_copy[COPY_BITS*l +: COPY_BITS]);
      end
    end

    assign slot_write[s] = |select;

    mcs_clock_gate slot_gate (
      .clk(clk),
      .enable(slot_write[s]),
      .test_enable(test_enable),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      payload <= write_data;
    end

    assign slot_copy[s] = payload;
  end

  // head select
  always_comb begin
    head_copy = '0;
    for (int s = 0; s < DEPTH; s++) begin
      head_copy = head_copy | ({COPY_BITS{head[s]}} & slot_copy[s]);
    end
  end

  assign head_filled = |(head & filled);

  // egress_ready arrives late, so it only reaches the load enable, the head and the valid flop
  assign taken = output_valid & port_enable & egress_ready;

  // Load only while accept_enable is high. It is the second flop of the reset synchronizer, which
  // falls one edge before port_enable, so every copy that reaches the output register is offered
  // before the port closes.
  assign load = head_filled & accept_enable & ~reset_q & (~output_valid | taken);
  assign slot_release = load;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      head <= DEPTH'(1);
      filled <= '0;
      output_valid <= 1'b0;
    end
    else begin
      if (load) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      filled <= (filled & ~(head & {DEPTH{load}})) | slot_write;
      output_valid <= load | (output_valid & ~taken);
    end
  end

  // output register
  mcs_clock_gate output_gate (
    .clk(clk),
    .enable(load),
    .test_enable(test_enable),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    egress_copy <= head_copy;
  end

  assign egress_valid = output_valid & port_enable;

endmodule
