module mcs_crossbar #(
  parameter LANES = 4,
  localparam PIPELINES = 16,
  localparam PIPELINE_BITS = 4,
  localparam SLOT_BITS = 3,
  localparam COPY_BITS = 40
) (
  input [LANES*2-1:0] issue_valid,
  input [LANES*2*PIPELINE_BITS-1:0] issue_pipeline,
  input [LANES*2*SLOT_BITS-1:0] issue_slot,
  input [LANES*2*COPY_BITS-1:0] issue_copy,
  output [PIPELINES*LANES-1:0] write_valid,
  output [PIPELINES*LANES*SLOT_BITS-1:0] write_slot,
  output [PIPELINES*LANES*COPY_BITS-1:0] write_copy
);

  for (genvar j = 0; j < PIPELINES; j++) begin : queue
    for (genvar l = 0; l < LANES; l++) begin : lane
      localparam FIRST = 2 * l;
      localparam SECOND = 2 * l + 1;
      localparam PORT = LANES * j + l;
      logic first_hit;
      logic second_hit;

      assign first_hit = issue_valid[FIRST] & (issue_pipeline[PIPELINE_BITS*FIRST +: PIPELINE_BITS] == PIPELINE_BITS'(j));
      assign second_hit = issue_valid[SECOND] & (issue_pipeline[PIPELINE_BITS*SECOND +: PIPELINE_BITS] == PIPELINE_BITS'(j));

      // the two copies of a lane never share a pipeline, so an and-or select is enough
      assign write_valid[PORT] = first_hit | second_hit;
      assign write_slot[SLOT_BITS*PORT +: SLOT_BITS] = ({SLOT_BITS{first_hit}} & issue_slot[SLOT_BITS*FIRST +: SLOT_BITS]) | ({SLOT_BITS{second_hit}} & issue_slot[SLOT_BITS*SECOND +: SLOT_BITS]);
      assign write_copy[COPY_BITS*PORT +: COPY_BITS] = ({COPY_BITS{first_hit}} & issue_copy[COPY_BITS*FIRST +: COPY_BITS]) | ({COPY_BITS{second_hit}} & issue_copy[COPY_BITS*SECOND +: COPY_BITS]);
    end
  end

endmodule
