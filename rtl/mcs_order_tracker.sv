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
  logic [PIPELINES-1:0] slots_low [LANES+1];

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // A lane shows a mask only while its job still has to reserve, and the
  // lanes that reserve are a prefix of the lanes with a mask. The slots and
  // the hold are therefore formed from the masks alone, and the late
  // reserve_take only selects the hold by the last lane that reserves.
  for (genvar j = 0; j < PIPELINES; j++) begin : pipeline
    logic [LANE_BITS-1:0] ahead [LANES+1];
    logic [COUNT_BITS-1:0] remaining [LANES+1];
    logic [LANES-1:0] claim;
    logic [LANE_BITS-1:0] claimed;
    logic [LANE_BITS-1:0] claimed_q;
    logic [SLOT_BITS-1:0] tail;
    logic [COUNT_BITS-1:0] free;
    logic [SLOT_BITS-1:0] tail_now;
    logic [COUNT_BITS-1:0] free_now;

    // The claims of a cycle reach the tail and the free count a cycle late,
    // to keep the late reserve_take off their adders, and are added in until then.
    assign tail_now = tail + SLOT_BITS'(claimed_q);
    assign free_now = free - COUNT_BITS'(claimed_q);

    // masks ahead of each lane
    always_comb begin
      ahead[0] = '0;
      for (int l = 0; l < LANES; l++) begin
        ahead[l+1] = ahead[l] + LANE_BITS'(reserve_mask[PIPELINES*l+j]);
      end
    end

    for (genvar l = 0; l < LANES; l++) begin : lane
      assign claim[l] = reserve_take[l] & reserve_mask[PIPELINES*l+j];
      assign reserve_slot[SLOT_BITS*(PIPELINES*l+j) +: SLOT_BITS] = tail_now + SLOT_BITS'(ahead[l]);
    end

    always_comb begin
      claimed = '0;
      for (int l = 0; l < LANES; l++) begin
        claimed = claimed + LANE_BITS'(claim[l]);
      end
    end

    // slot_release comes from the egress ready input late in the cycle, so it only selects
    // between two compares made from the early terms
    for (genvar k = 0; k <= LANES; k++) begin : outcome
      logic low_if_kept;
      logic low_if_released;

      assign remaining[k] = free_now - COUNT_BITS'(ahead[k]);
      assign low_if_kept = remaining[k] < COUNT_BITS'(LANES);
      assign low_if_released = remaining[k] < COUNT_BITS'(LANES - 1);
      assign slots_low[k][j] = slot_release[j] ? low_if_released : low_if_kept;
    end

    always_ff @(posedge clk) begin
      if (reset_q) begin
        tail <= '0;
        free <= COUNT_BITS'(DEPTH);
        claimed_q <= '0;
      end
      else begin
        tail <= tail_now;
        free <= free_now + COUNT_BITS'(slot_release[j]);
        claimed_q <= claimed;
      end
    end
  end

  // hold the reserve stage while any queue may not take a slot from every lane
  logic hold_next;

  always_comb begin
    hold_next = |slots_low[0];
    for (int k = 1; k <= LANES; k++) begin
      if (reserve_take[k-1]) begin
        hold_next = |slots_low[k];
      end
    end
  end
  if (LANES < 4) begin : registered_hold
  always_ff @(posedge clk) begin
    if (reset_q) begin
      reserve_hold <= 1'b1;
    end
    else begin
      reserve_hold <= hold_next;
    end
  end
  end
  // The registered rule keeps the lines and columns that it had before this
  // branch, because the three-lane netlist carries them as source attributes.
  else begin : claim_hold
    logic [PIPELINES-1:0] over;

    // At four lanes a queue below LANES free slots is common, so the stage
    // holds only when the copies waiting at it do not fit. The compare is
    // made from registered terms alone, and a release of this cycle counts
    // from the next.
    for (genvar j = 0; j < PIPELINES; j++) begin : queue
      assign over[j] = COUNT_BITS'(pipeline[j].ahead[LANES]) > pipeline[j].free_now;
    end

    assign reserve_hold = |over;
  end

endmodule
