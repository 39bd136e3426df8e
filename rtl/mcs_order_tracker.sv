module mcs_order_tracker #(
  parameter LANES = 4,
  parameter DEPTH = 8,
  localparam PIPELINES = 16,
  localparam SLOT_BITS = $clog2(DEPTH),
  localparam COUNT_BITS = $clog2(DEPTH + 1),
  localparam LANE_BITS = $clog2(LANES + 1)
) (
  input clk,
  input reset,
  input [LANES-1:0] reserve_take,
  input [LANES*PIPELINES-1:0] reserve_mask,
  output [LANES*PIPELINES*SLOT_BITS-1:0] reserve_slot,
  output logic reserve_hold,
  input [PIPELINES-1:0] slot_release
);

  logic reset_q;
  logic [PIPELINES-1:0] slots_low;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  for (genvar j = 0; j < PIPELINES; j++) begin : pipeline
    logic [LANES-1:0] claim;
    logic [LANE_BITS-1:0] ahead [LANES];
    logic [LANE_BITS-1:0] claimed;
    logic [COUNT_BITS-1:0] remaining;
    logic low_if_kept;
    logic low_if_released;
    logic [SLOT_BITS-1:0] tail;
    logic [COUNT_BITS-1:0] free;

    for (genvar l = 0; l < LANES; l++) begin : lane
      assign claim[l] = reserve_take[l] & reserve_mask[PIPELINES*l+j];
      assign reserve_slot[SLOT_BITS*(PIPELINES*l+j) +: SLOT_BITS] = tail + SLOT_BITS'(ahead[l]);
    end

    // claims ahead of each lane
    always_comb begin
      ahead[0] = '0;
      for (int l = 1; l < LANES; l++) begin
        ahead[l] = ahead[l-1] + LANE_BITS'(claim[l-1]);
      end
      claimed = ahead[LANES-1] + LANE_BITS'(claim[LANES-1]);
    end

    assign remaining = free - COUNT_BITS'(claimed);

    // slot_release comes from the egress ready input late in the cycle, so it only selects
    // between two compares made from the early terms
    assign low_if_kept = remaining < COUNT_BITS'(LANES);
    assign low_if_released = remaining < COUNT_BITS'(LANES - 1);
    assign slots_low[j] = slot_release[j] ? low_if_released : low_if_kept;

    always_ff @(posedge clk) begin
      if (reset_q) begin
        tail <= '0;
        free <= COUNT_BITS'(DEPTH);
      end
      else begin
        tail <= tail + SLOT_BITS'(claimed);
        free <= remaining + COUNT_BITS'(slot_release[j]);
      end
    end
  end

  // hold the reserve stage while any queue may not take a slot from every lane
  always_ff @(posedge clk) begin
    if (reset_q) begin
      reserve_hold <= 1'b1;
    end
    else begin
      reserve_hold <= |slots_low;
    end
  end

endmodule
