module mcs_lane #(
  parameter bit RETURN_LANE = 1'b0
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_enable,
  input  logic          advance,
  input  logic          read_held,
  input  logic [2:0]    threshold,
  input  logic          prune_enable,

  input  logic          s1_valid,
  input  logic [18:0]   s1_pointer,
  input  logic [10:0]   s1_group,
  input  logic [8:0]    s1_handle,
  input  logic [2:0]    s1_class,
  input  logic [6:0]    s1_source,
  input  logic          s1_malformed,

  output logic          stage3_valid,
  output logic          read_valid,
  output logic [10:0]   read_group,
  output logic [8:0]    read_handle,
  output logic [15:0]   bank_busy,
  input  logic [1023:0] table_data,
  input  logic [511:0]  residue_data,
  input  logic [33:0]   context_data,

  input  logic [1:0]    grant_valid,
  input  logic [15:0]   grant_pair,

  output logic [8:0]    lookup_handle,
  output logic [8:0]    lookup_next_handle,
  input  logic          lookup_pending,

  output logic          work_pending,
  output logic          work_nocopy,
  output logic          work_needs_pair,
  output logic          work_has_pair,
  output logic          work_busy,
  output logic          work_half1,
  output logic [15:0]   work_mask,
  output logic [2:0]    work_release,
  output logic          work_completes,
  output logic          work_drop,
  output logic [2:0]    work_cause,
  output logic [8:0]    work_handle,
  output logic [33:0]   work_context,
  output logic [255:0]  work_residue,

  input  logic          take,
  input  logic          finish,
  input  logic          grant,
  input  logic [7:0]    granted_pair,
  input  logic [47:0]   reserve_slot,

  output logic [1:0]    issue_valid,
  output logic [7:0]    issue_pipeline,
  output logic [5:0]    issue_slot,
  output logic [79:0]   issue_copy
);

  logic reset_q;
  logic stage_clk;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  mcs_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  // stage 2: bank address
  // The banks read the stage 2 jobs whether or not the pipeline moves. After
  // a cycle in which it did not move, they read the stage 3 jobs again
  // (read_held) before it may move, so no skid register is needed and the
  // late advance never reaches a macro pin.
  logic        s2_valid_q;
  logic [18:0] s2_pointer_q;
  logic [10:0] s2_group_q;
  logic [8:0]  s2_handle_q;
  logic [2:0]  s2_class_q;
  logic [6:0]  s2_source_q;
  logic        s2_malformed_q;

  assign stage3_valid = s2_valid_q;
  assign read_valid = read_held ? s2_valid_q : s1_valid;
  assign read_group = read_held ? s2_group_q : s1_group;
  assign read_handle = read_held ? s2_handle_q : s1_handle;

  always_comb begin
    bank_busy = '0;
    if (s1_valid) begin
      bank_busy[{1'b0, s1_group[2:0]}] = 1'b1;
    end
    if (s2_valid_q) begin
      bank_busy[{1'b1, s2_group_q[2:0]}] = 1'b1;
    end
  end

  always_ff @(posedge stage_clk) begin
    s2_pointer_q <= s1_pointer;
    s2_group_q <= s1_group;
    s2_handle_q <= s1_handle;
    s2_class_q <= s1_class;
    s2_source_q <= s1_source;
    s2_malformed_q <= s1_malformed;
  end

  // stale marking of returns in stages 2 to 4
  logic stage2_stale_q;
  logic s2_stale_q;
  logic s3_stale_q;
  logic s1_granted;
  logic s2_granted;
  logic s3_granted;
  logic [8:0] s3_handle_q;

  function automatic logic pair_granted(input logic [1:0] valid, input logic [15:0] pair, input logic [8:0] handle);
    pair_granted = (valid[0] & (pair[7:0] == handle[8:1])) | (valid[1] & (pair[15:8] == handle[8:1]));
  endfunction

  assign s1_granted = RETURN_LANE & pair_granted(grant_valid, grant_pair, s1_handle);
  assign s2_granted = RETURN_LANE & pair_granted(grant_valid, grant_pair, s2_handle_q);
  assign s3_granted = RETURN_LANE & pair_granted(grant_valid, grant_pair, s3_handle_q);

  // stage 3: select and prune
  logic         s3_valid_q;
  logic [127:0] s3_bitmap_q;
  logic [18:0]  s3_pointer_q;
  logic [10:0]  s3_group_q;
  logic [2:0]   s3_class_q;
  logic         s3_malformed_q;
  logic [18:0]  s3_stored_pointer_q;
  logic [1:0]   s3_generation_q;
  logic [127:0] selected;
  logic [127:0] prune_mask;

  always_comb begin
    prune_mask = '0;
    if (prune_enable) begin
      prune_mask[s2_source_q] = 1'b1;
    end
  end

  if (RETURN_LANE) begin : g_residue_select
    assign selected = residue_data[128*s2_handle_q[1:0] +: 128];
  end else begin : g_table_select
    assign selected = table_data[128*s2_group_q[2:0] +: 128] & ~prune_mask;
  end

  always_ff @(posedge stage_clk) begin
    s3_bitmap_q <= selected;
    s3_pointer_q <= s2_pointer_q;
    s3_class_q <= s2_class_q;
    s3_group_q <= RETURN_LANE ? context_data[29:19] : s2_group_q;
    s3_handle_q <= s2_handle_q;
    s3_malformed_q <= s2_malformed_q;
    s3_stored_pointer_q <= context_data[18:0];
    s3_generation_q <= RETURN_LANE ? context_data[31:30] : 2'd0;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      stage2_stale_q <= 1'b0;
      s2_stale_q <= 1'b0;
      s3_stale_q <= 1'b0;
    end else if (advance) begin
      s2_valid_q <= s1_valid;
      s3_valid_q <= s2_valid_q;
      stage2_stale_q <= 1'b0;
      s2_stale_q <= stage2_stale_q | s1_granted;
      s3_stale_q <= s2_stale_q | s2_granted;
    end else begin
      stage2_stale_q <= stage2_stale_q | s1_granted;
      s2_stale_q <= s2_stale_q | s2_granted;
      s3_stale_q <= s3_stale_q | s3_granted;
    end
  end

  // stage 4: fold and count
  logic [15:0] mask;
  logic [4:0]  incl [16];
  logic [3:0]  rank [16];
  logic [4:0]  count;
  logic        split;

  for (genvar j = 0; j < 16; j++) begin : g_fold
    assign mask[j] = |s3_bitmap_q[8*j +: 8];
  end

  // prefix counts, four levels
  always_comb begin
    logic [4:0] level [5][16];
    for (int j = 0; j < 16; j++) begin
      level[0][j] = {4'd0, mask[j]};
    end
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 16; j++) begin
        if (j >= (1 << k)) begin
          level[k+1][j] = level[k][j] + level[k][j - (1 << k)];
        end else begin
          level[k+1][j] = level[k][j];
        end
      end
    end
    for (int j = 0; j < 16; j++) begin
      incl[j] = level[4][j];
    end
  end

  always_comb begin
    rank[0] = 4'd0;
    for (int j = 1; j < 16; j++) begin
      rank[j] = incl[j-1][3:0];
    end
  end

  assign count = incl[15];
  assign split = count > {2'd0, threshold};

  // plan
  logic [3:0]  copy_pipeline [4];
  logic [3:0]  copy_exists;
  logic [4:0]  boundary;
  logic [15:0] half0;
  logic [15:0] half1;
  logic [15:0] served;
  logic [2:0]  keep;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      copy_pipeline[k] = 4'd0;
      for (int j = 0; j < 16; j++) begin
        if (mask[j] & (rank[j] == 4'(k))) begin
          copy_pipeline[k] = copy_pipeline[k] | 4'(j);
        end
      end
      copy_exists[k] = count > 5'(k);
    end
  end

  assign boundary = (count + 5'd3) >> 1;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      served[j] = mask[j] & (rank[j] < 4'd2);
      half0[j] = mask[j] & (rank[j] >= 4'd2) & ({1'b0, rank[j]} < boundary);
      half1[j] = mask[j] & ({1'b0, rank[j]} >= boundary);
    end
  end

  // pairs that the halves may still need, worst case at threshold 2
  always_comb begin
    if (count == 5'd16) begin
      keep = 3'd4;
    end else if (count == 5'd15) begin
      keep = 3'd3;
    end else if (count >= 5'd8) begin
      keep = 3'd2;
    end else if (count == 5'd7) begin
      keep = 3'd1;
    end else begin
      keep = 3'd0;
    end
  end

  // return checks
  logic       stored_match;
  logic [2:0] allowed;
  logic       no_shrink;
  logic       completes;
  logic       drop;
  logic [2:0] cause;
  logic [2:0] half_need;
  logic [2:0] limited;

  assign lookup_handle = s3_handle_q;
  assign lookup_next_handle = s2_handle_q;
  assign stored_match = s3_pointer_q == s3_stored_pointer_q;

  always_comb begin
    case (s3_generation_q)
      2'd1: allowed = 3'd7;
      2'd2: allowed = 3'd3;
      2'd3: allowed = 3'd1;
      default: allowed = 3'd0;
    endcase
  end

  assign no_shrink = (count == 5'd0) | (count > {2'd0, allowed});
  assign completes = RETURN_LANE & lookup_pending & ~s3_stale_q & stored_match;
  assign drop = RETURN_LANE & (~lookup_pending | s3_stale_q | ~stored_match | s3_malformed_q | no_shrink);

  always_comb begin
    if (~lookup_pending) begin
      cause = 3'd2;
    end else if (s3_stale_q) begin
      cause = 3'd3;
    end else if (~stored_match) begin
      cause = 3'd4;
    end else if (s3_malformed_q) begin
      cause = 3'd1;
    end else begin
      cause = 3'd5;
    end
  end

  // a completed half hands back what it kept, clamped to its generation
  assign limited = (count > {2'd0, allowed}) ? allowed : count[2:0];
  assign half_need = (limited == 3'd7) ? 3'd2 : ((limited >= 3'd3) ? 3'd1 : 3'd0);

  // stage 5 register
  logic         r5_valid_q;
  logic         r5_done_q;
  logic         r5_has_pair_q;
  logic [7:0]   r5_pair_q;
  logic [127:0] r5_bitmap_q;
  logic [18:0]  r5_pointer_q;
  logic [2:0]   r5_class_q;
  logic [8:0]   r5_handle_q;
  logic [3:0]   r5_pipeline_q [4];
  logic [3:0]   r5_exists_q;
  logic         r5_split_q;
  logic [15:0]  r5_half0_q;
  logic [15:0]  r5_half1_q;
  logic         r5_half1_valid_q;
  logic [15:0]  r5_mask_q;
  logic [2:0]   r5_release_q;
  logic         r5_nocopy_q;
  logic         r5_needs_pair_q;
  logic         r5_completes_q;
  logic         r5_drop_q;
  logic [2:0]   r5_cause_q;
  logic [10:0]  r5_group_q;
  logic [1:0]   r5_generation_q;

  always_ff @(posedge stage_clk) begin
    r5_bitmap_q <= s3_bitmap_q;
    r5_pointer_q <= s3_pointer_q;
    r5_class_q <= s3_class_q;
    r5_handle_q <= s3_handle_q;
    r5_group_q <= s3_group_q;
    r5_generation_q <= s3_generation_q + 2'd1;
    for (int k = 0; k < 4; k++) begin
      r5_pipeline_q[k] <= copy_pipeline[k];
    end
    r5_split_q <= split & ~drop;
    r5_half0_q <= half0;
    r5_half1_q <= half1;
    r5_half1_valid_q <= count >= 5'd4;
    r5_completes_q <= completes;
    r5_drop_q <= drop;
    r5_cause_q <= cause;
    r5_nocopy_q <= drop | (count == 5'd0);
    r5_needs_pair_q <= split & ~drop;
    if (drop) begin
      r5_exists_q <= 4'd0;
      r5_mask_q <= 16'd0;
    end else if (split) begin
      r5_exists_q <= 4'b0011;
      r5_mask_q <= served;
    end else begin
      r5_exists_q <= copy_exists;
      r5_mask_q <= mask;
    end
    if (RETURN_LANE) begin
      r5_release_q <= (completes & (drop | ~split)) ? half_need : 3'd0;
    end else begin
      r5_release_q <= split ? (3'd4 - keep) : 3'd5;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      r5_valid_q <= 1'b0;
      r5_done_q <= 1'b0;
      r5_has_pair_q <= 1'b0;
    end else if (advance) begin
      r5_valid_q <= s3_valid_q;
      r5_done_q <= 1'b0;
      r5_has_pair_q <= 1'b0;
    end else begin
      r5_done_q <= r5_done_q | finish;
      r5_has_pair_q <= r5_has_pair_q | grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      r5_pair_q <= granted_pair;
    end
  end

  // stage 5 status
  logic [127:0] half0_bits;
  logic [127:0] half1_bits;

  for (genvar j = 0; j < 16; j++) begin : g_expand
    assign half0_bits[8*j +: 8] = {8{r5_half0_q[j]}};
    assign half1_bits[8*j +: 8] = {8{r5_half1_q[j]}};
  end

  assign work_pending = r5_valid_q & ~r5_done_q;
  assign work_nocopy = r5_nocopy_q;
  assign work_needs_pair = r5_needs_pair_q;
  assign work_has_pair = r5_has_pair_q;
  assign work_half1 = r5_half1_valid_q;
  // only a job still to reserve shows its mask, so the earlier masks alone
  // give a lane's slots whenever it reserves
  assign work_mask = r5_mask_q & {16{r5_valid_q & ~r5_done_q}};
  assign work_release = r5_release_q;
  assign work_completes = r5_completes_q;
  assign work_drop = r5_drop_q;
  assign work_cause = r5_cause_q;
  assign work_handle = r5_handle_q;
  assign work_context = {r5_half1_valid_q, 1'b1, r5_generation_q, r5_group_q, r5_pointer_q};
  assign work_residue = {r5_bitmap_q & half1_bits, r5_bitmap_q & half0_bits};

  // copy issue, two a cycle
  logic [7:0]  pair;
  logic [1:0]  carries;
  logic [8:0]  carry_handle [2];
  logic [7:0]  ports [4];
  logic [2:0]  slot [4];
  logic        left_valid_q;
  logic [1:0]  left_exists_q;
  logic [3:0]  left_pipeline_q [2];
  logic [2:0]  left_slot_q [2];
  logic [7:0]  left_ports_q [2];
  logic [18:0] left_pointer_q;
  logic [2:0]  left_class_q;
  logic        left_clk;
  logic        issue_clk;
  logic        issue_load;

  assign pair = r5_has_pair_q ? r5_pair_q : granted_pair;
  assign carries[0] = r5_split_q;
  assign carries[1] = r5_split_q & r5_half1_valid_q;
  assign carry_handle[0] = carries[0] ? {pair, 1'b0} : 9'd0;
  assign carry_handle[1] = carries[1] ? {pair, 1'b1} : 9'd0;
  assign work_busy = left_valid_q;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ports[k] = r5_bitmap_q[8*r5_pipeline_q[k] +: 8];
      slot[k] = reserve_slot[3*r5_pipeline_q[k] +: 3];
    end
  end

  mcs_clock_gate u_left_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (left_clk)
  );

  always_ff @(posedge left_clk) begin
    left_exists_q <= r5_exists_q[3:2];
    left_pipeline_q[0] <= r5_pipeline_q[2];
    left_pipeline_q[1] <= r5_pipeline_q[3];
    left_slot_q[0] <= slot[2];
    left_slot_q[1] <= slot[3];
    left_ports_q[0] <= ports[2];
    left_ports_q[1] <= ports[3];
    left_pointer_q <= r5_pointer_q;
    left_class_q <= r5_class_q;
  end

  assign issue_load = take | left_valid_q;

  mcs_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (test_enable),
    .gated_clk   (issue_clk)
  );

  logic [1:0]  issue_valid_q;
  logic [3:0]  issue_pipeline_q [2];
  logic [2:0]  issue_slot_q [2];
  logic [39:0] issue_copy_q [2];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      left_valid_q <= 1'b0;
      issue_valid_q <= 2'd0;
    end else if (take) begin
      left_valid_q <= r5_exists_q[2];
      issue_valid_q <= r5_exists_q[1:0];
    end else begin
      left_valid_q <= 1'b0;
      issue_valid_q <= left_valid_q ? left_exists_q : 2'd0;
    end
  end

  // copy: pointer [18:0], class [21:19], ports [29:22], carries [30], handle [39:31]
  // The clock runs for a take or for the held copies, and a busy lane never
  // takes, so the registered busy flag selects instead of the late take.
  always_ff @(posedge issue_clk) begin
    if (~left_valid_q) begin
      issue_pipeline_q[0] <= r5_pipeline_q[0];
      issue_pipeline_q[1] <= r5_pipeline_q[1];
      issue_slot_q[0] <= slot[0];
      issue_slot_q[1] <= slot[1];
      issue_copy_q[0] <= {carry_handle[0], carries[0], ports[0], r5_class_q, r5_pointer_q};
      issue_copy_q[1] <= {carry_handle[1], carries[1], ports[1], r5_class_q, r5_pointer_q};
    end else begin
      issue_pipeline_q[0] <= left_pipeline_q[0];
      issue_pipeline_q[1] <= left_pipeline_q[1];
      issue_slot_q[0] <= left_slot_q[0];
      issue_slot_q[1] <= left_slot_q[1];
      issue_copy_q[0] <= {9'd0, 1'b0, left_ports_q[0], left_class_q, left_pointer_q};
      issue_copy_q[1] <= {9'd0, 1'b0, left_ports_q[1], left_class_q, left_pointer_q};
    end
  end

  assign issue_valid = issue_valid_q;
  assign issue_pipeline = {issue_pipeline_q[1], issue_pipeline_q[0]};
  assign issue_slot = {issue_slot_q[1], issue_slot_q[0]};
  assign issue_copy = {issue_copy_q[1], issue_copy_q[0]};

endmodule
