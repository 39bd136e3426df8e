module mcs_intake #(
  parameter int LANES = 4,
  localparam int DESC_LANES = LANES - 1
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_enable,
  input  logic                     port_enable,

  input  logic [3:0]               ing_valid,
  output logic [3:0]               ing_ready,
  input  logic [255:0]             ing_desc,

  input  logic                     ret_valid,
  output logic                     ret_ready,
  input  logic [63:0]              ret_desc,

  input  logic                     advance,
  input  logic [1:0]               admit_limit,
  input  logic [7:0]               blocked_banks,

  output logic [DESC_LANES-1:0]    desc_valid,
  output logic [19*DESC_LANES-1:0] desc_pointer,
  output logic [11*DESC_LANES-1:0] desc_group,
  output logic [3*DESC_LANES-1:0]  desc_class,
  output logic [7*DESC_LANES-1:0]  desc_source,
  output logic [1:0]               placed,

  output logic                     return_valid,
  output logic [18:0]              return_pointer,
  output logic [8:0]               return_handle,
  output logic [2:0]               return_class,
  output logic                     return_malformed,

  output logic [2:0]               malformed_events,
  output logic [2:0]               descriptor_events,
  output logic                     return_event
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ingress queues, two entries per port
  // entry: pointer [18:0], group [29:19], class [32:30], source [39:33]
  logic [3:0]  ready_q;
  logic [3:0]  accept;
  logic [3:0]  malformed;
  logic [3:0]  push;
  logic [1:0]  count_q [4];
  logic [3:0]  read_q;
  logic [3:0]  write_q;
  logic [39:0] entry [4][2];
  logic [39:0] head [4];
  logic [39:0] second [4];
  logic [3:0]  head_valid;
  logic [3:0]  second_valid;
  logic [1:0]  taken [4];
  logic [1:0]  pop [4];
  logic [2:0]  head_bank_q [4];
  logic [2:0]  second_bank_q [4];

  for (genvar p = 0; p < 4; p++) begin : g_port
    assign accept[p] = ing_valid[p] & ing_ready[p];
    assign malformed[p] = |ing_desc[64*p+40 +: 24];
    assign push[p] = accept[p] & ~malformed[p];

    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic entry_clk;

      mcs_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push[p] & (write_q[p] == e[0])),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      logic [39:0] data_q;

      always_ff @(posedge entry_clk) begin
        data_q <= ing_desc[64*p +: 40];
      end

      assign entry[p][e] = data_q;
    end

    // banks of the first two entries, kept apart from the entries so that
    // the arbiter does not wait for the read pointer select
    logic [1:0] left;
    logic [2:0] input_bank;
    logic [2:0] head_bank_held;
    logic [2:0] head_bank_moved;
    logic [2:0] second_bank_held;
    logic [2:0] second_bank_moved;
    logic [1:0] count_held;
    logic [1:0] count_moved;

    assign left = count_q[p] - taken[p];
    assign input_bank = ing_desc[64*p+19 +: 3];

    // next state held and moving, picked by the late advance
    assign head_bank_held = (count_q[p] == 2'd0) ? input_bank : head_bank_q[p];
    assign head_bank_moved = (left == 2'd0) ? input_bank : ((taken[p] != 2'd0) ? second_bank_q[p] : head_bank_q[p]);
    assign second_bank_held = (count_q[p] != 2'd2) ? input_bank : second_bank_q[p];
    assign second_bank_moved = (left != 2'd2) ? input_bank : second_bank_q[p];
    assign count_held = count_q[p] + {1'b0, push[p]};
    assign count_moved = left + {1'b0, push[p]};

    always_ff @(posedge clk) begin
      head_bank_q[p] <= advance ? head_bank_moved : head_bank_held;
      second_bank_q[p] <= advance ? second_bank_moved : second_bank_held;
    end

    assign head[p] = read_q[p] ? entry[p][1] : entry[p][0];
    assign second[p] = read_q[p] ? entry[p][0] : entry[p][1];
    assign head_valid[p] = count_q[p] != 2'd0;
    assign second_valid[p] = count_q[p] == 2'd2;

    always_ff @(posedge clk) begin
      if (reset_q) begin
        count_q[p] <= 2'd0;
        read_q[p] <= 1'b0;
        write_q[p] <= 1'b0;
        ready_q[p] <= 1'b0;
      end else begin
        count_q[p] <= advance ? count_moved : count_held;
        read_q[p] <= read_q[p] ^ pop[p][0];
        write_q[p] <= write_q[p] ^ push[p];
        ready_q[p] <= advance ? (count_moved != 2'd2) : (count_held != 2'd2);
      end
    end
  end

  assign ing_ready = ready_q & {4{port_enable}};

  // order of one class across ports
  // An entry is not placed while an older entry of another port with the same
  // class is still queued, so that the lanes see each class in acceptance
  // order. Entries accepted in the same cycle do not hold each other.
  logic [7:0] entry_held;
  logic [7:0] entry_pushed;
  logic [7:0] entry_popped;
  logic [2:0] entry_class [8];
  logic [7:0] older_q [8];
  logic [7:0] entry_blocked;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int e = 0; e < 2; e++) begin
        entry_held[2*p+e] = (count_q[p] == 2'd2) | ((count_q[p] == 2'd1) & (read_q[p] == 1'(e)));
        entry_pushed[2*p+e] = push[p] & (write_q[p] == 1'(e));
        entry_popped[2*p+e] = (pop[p] == 2'd2) | ((pop[p] == 2'd1) & (read_q[p] == 1'(e)));
        entry_class[2*p+e] = entry[p][e][32:30];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      for (int m = 0; m < 8; m++) begin
        if (m / 2 == k / 2) begin
          older_q[k][m] <= 1'b0;
        end else if (entry_pushed[k]) begin
          older_q[k][m] <= entry_held[m] & ~entry_popped[m] & (entry_class[m] == ing_desc[64*(k/2)+30 +: 3]);
        end else begin
          older_q[k][m] <= older_q[k][m] & ~entry_popped[m];
        end
      end
    end
  end
  if (LANES < 4) begin : g_class_strict
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      entry_blocked[k] = |older_q[k];
    end
  end
  end
  // arbiter
  // Heads go first, in rotating port order or by age, then one second entry.
  // A second entry needs its own head placed, so with at most three
  // descriptor lanes two second entries never fit in one cycle, and the
  // second pass is a plain priority pick.
  logic [1:0] start_q;
  logic [3:0] earlier [4];
  logic [2:0] head_bank [4];
  logic [2:0] second_bank [4];
  logic [3:0] head_able;
  logic [3:0] second_able;
  logic [3:0] head_win;
  logic [3:0] second_conflict;
  logic [3:0] second_eligible;
  logic [3:0] second_pick;
  logic [1:0] head_rank [4];
  logic [2:0] head_total;
  logic [1:0] limit;
  logic [3:0] head_take;
  logic       second_fits;
  logic [3:0] second_take;
  logic [39:0] second_entry;
  if (LANES < 4) begin : g_rotation
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int p = 0; p < 4; p++) begin
        earlier[q][p] = 2'(q - start_q) < 2'(p - start_q);
      end
    end
  end
  end
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      head_bank[p] = head_bank_q[p];
      second_bank[p] = second_bank_q[p];
      head_able[p] = head_valid[p] & ~blocked_banks[head_bank[p]] & ~entry_blocked[2*p + int'(read_q[p])];
      second_able[p] = second_valid[p] & ~blocked_banks[second_bank[p]] & ~entry_blocked[2*p + int'(!read_q[p])];
    end
  end
  if (LANES < 4) begin : g_bank_rotation
  // first head of each bank wins
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      head_win[p] = head_able[p];
      second_conflict[p] = 1'b0;
      for (int q = 0; q < 4; q++) begin
        if (earlier[q][p] & head_able[q] & (head_bank[q] == head_bank[p])) begin
          head_win[p] = 1'b0;
        end
        if (head_able[q] & (head_bank[q] == second_bank[p])) begin
          second_conflict[p] = 1'b1;
        end
      end
      second_eligible[p] = second_able[p] & head_win[p] & ~second_conflict[p];
    end
  end
  end
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      second_pick[p] = second_eligible[p];
      head_rank[p] = 2'd0;
      for (int q = 0; q < 4; q++) begin
        if (earlier[q][p] & second_eligible[q]) begin
          second_pick[p] = 1'b0;
        end
        if (earlier[q][p] & head_win[q]) begin
          head_rank[p] = head_rank[p] + 2'd1;
        end
      end
    end
  end

  assign head_total = 3'(head_win[0]) + 3'(head_win[1]) + 3'(head_win[2]) + 3'(head_win[3]);
  assign limit = admit_limit;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      head_take[p] = head_win[p] & (head_rank[p] < limit);
    end
  end

  assign second_fits = head_total < {1'b0, limit};
  assign second_take = second_pick & {4{second_fits}};

  always_comb begin
    second_entry = '0;
    for (int p = 0; p < 4; p++) begin
      second_entry = second_entry | ({40{second_pick[p]}} & second[p]);
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_pop
    assign taken[p] = 2'(head_take[p]) + 2'(second_take[p]);
    assign pop[p] = advance ? taken[p] : 2'd0;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      start_q <= 2'd0;
    end else if (advance) begin
      start_q <= start_q + 2'd1;
    end
  end

  // lane assignment in arrival order
  logic [DESC_LANES-1:0] lane_valid;
  logic [39:0]           lane_entry [DESC_LANES];
  logic [1:0]            lane_count;

  always_comb begin
    for (int l = 0; l < DESC_LANES; l++) begin
      lane_valid[l] = 1'b0;
      lane_entry[l] = '0;
      for (int p = 0; p < 4; p++) begin
        if (head_take[p] & (head_rank[p] == 2'(l))) begin
          lane_valid[l] = 1'b1;
          lane_entry[l] = lane_entry[l] | head[p];
        end
      end
      if (second_fits & (|second_pick) & (head_total == 3'(l))) begin
        lane_valid[l] = 1'b1;
        lane_entry[l] = lane_entry[l] | second_entry;
      end
    end
  end

  always_comb begin
    lane_count = '0;
    for (int l = 0; l < DESC_LANES; l++) begin
      lane_count = lane_count + 2'(lane_valid[l]);
    end
  end

  // stage 1 registers
  logic [DESC_LANES-1:0] desc_valid_q;
  logic [39:0]           desc_entry_q [DESC_LANES];
  logic                  stage_clk;
  logic [1:0]            placed_q;

  mcs_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int l = 0; l < DESC_LANES; l++) begin
      desc_entry_q[l] <= lane_entry[l];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      desc_valid_q <= '0;
      placed_q <= 2'd0;
    end else begin
      if (advance) begin
        desc_valid_q <= lane_valid;
      end
      placed_q <= advance ? lane_count : 2'd0;
    end
  end

  for (genvar l = 0; l < DESC_LANES; l++) begin : g_lane
    assign desc_pointer[19*l +: 19] = desc_entry_q[l][18:0];
    assign desc_group[11*l +: 11] = desc_entry_q[l][29:19];
    assign desc_class[3*l +: 3] = desc_entry_q[l][32:30];
    assign desc_source[7*l +: 7] = desc_entry_q[l][39:33];
  end

  assign desc_valid = desc_valid_q;
  assign placed = placed_q;

  // return port, registered at the east edge
  // entry: pointer [18:0], handle [27:19], class [30:28], malformed [31]
  logic        east_ready_q;
  logic        east_accept;
  logic        east_valid_q;
  logic [31:0] east_entry_q;
  logic        east_clk;
  logic        east_malformed;

  assign east_accept = ret_valid & ret_ready;
  assign east_malformed = (|ret_desc[29:28]) | (|ret_desc[63:33]);

  mcs_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (east_accept),
    .test_enable (test_enable),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge east_clk) begin
    east_entry_q <= {east_malformed, ret_desc[32:30], ret_desc[27:0]};
  end

  // return queue, four entries
  // The ready flop does not see this cycle's pop, so the queue keeps room for
  // the entry in the east register and one more accepted behind it.
  logic [2:0]  return_count_q;
  logic [1:0]  return_read_q;
  logic [1:0]  return_write_q;
  logic [31:0] return_entry [4];
  logic        return_pop;
  logic [31:0] return_head;

  for (genvar e = 0; e < 4; e++) begin : g_return_entry
    logic return_clk;

    mcs_clock_gate u_return_gate (
      .clk         (clk),
      .enable      (east_valid_q & (return_write_q == e[1:0])),
      .test_enable (test_enable),
      .gated_clk   (return_clk)
    );

    logic [31:0] data_q;

    always_ff @(posedge return_clk) begin
      data_q <= east_entry_q;
    end

    assign return_entry[e] = data_q;
  end

  assign return_head = return_entry[return_read_q];
  assign return_pop = advance & (return_count_q != 3'd0);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      east_valid_q <= 1'b0;
      east_ready_q <= 1'b0;
      return_count_q <= 3'd0;
      return_read_q <= 2'd0;
      return_write_q <= 2'd0;
    end else begin
      east_valid_q <= east_accept;
      east_ready_q <= (return_count_q + 3'(east_valid_q) + 3'(east_ready_q)) <= 3'd3;
      return_count_q <= return_count_q + 3'(east_valid_q) - 3'(return_pop);
      return_read_q <= return_read_q + 2'(return_pop);
      return_write_q <= return_write_q + 2'(east_valid_q);
    end
  end

  assign ret_ready = east_ready_q & port_enable;

  // return stage 1 register
  logic        return_valid_q;
  logic [31:0] return_stage_q;

  always_ff @(posedge stage_clk) begin
    return_stage_q <= return_head;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      return_valid_q <= 1'b0;
    end else if (advance) begin
      return_valid_q <= return_count_q != 3'd0;
    end
  end

  assign return_valid = return_valid_q;
  assign return_pointer = return_stage_q[18:0];
  assign return_handle = return_stage_q[27:19];
  assign return_class = return_stage_q[30:28];
  assign return_malformed = return_stage_q[31];

  // events
  // a malformed return is counted a cycle late from the east register, to
  // keep the reserved-bit tree of the east pins off the cross-die path
  logic [2:0] malformed_events_q;
  logic [2:0] descriptor_events_q;
  logic       return_event_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      malformed_events_q <= 3'd0;
      descriptor_events_q <= 3'd0;
      return_event_q <= 1'b0;
    end else begin
      malformed_events_q <= 3'(accept[0] & malformed[0]) + 3'(accept[1] & malformed[1]) + 3'(accept[2] & malformed[2]) + 3'(accept[3] & malformed[3]) + 3'(east_valid_q & east_entry_q[31]);
      descriptor_events_q <= 3'(accept[0]) + 3'(accept[1]) + 3'(accept[2]) + 3'(accept[3]);
      return_event_q <= east_accept;
    end
  end

  assign malformed_events = malformed_events_q;
  assign descriptor_events = descriptor_events_q;
  assign return_event = return_event_q;

  // age order, at four lanes
  // The heads are taken oldest first, ties in rotating port order. A head
  // that only older heads of its class hold back may follow them in the same
  // cycle, on a later lane, where those heads win their banks under the
  // class rule of three lanes and its own bank is left free by every head
  // that rule lets through. The heads that it follows then keep their banks,
  // so the decision takes two rounds of logic.
  if (LANES > 3) begin : g_age_order
    logic [7:0] queued_before_q [8];
    logic [2:0] head_entry [4];
    logic [3:0] rotation_earlier [4];
    logic [3:0] strict_able;
    logic [3:0] strict_won;
    logic [7:0] strict_ahead;
    logic [3:0] follow;
    logic [3:0] follow_won;
    logic [7:0] strict_banks;
    logic [7:0] placed_ahead;

    always_ff @(posedge clk) begin
      for (int k = 0; k < 8; k++) begin
        for (int m = 0; m < 8; m++) begin
          if (m / 2 == k / 2) begin
            queued_before_q[k][m] <= 1'b0;
          end else if (entry_pushed[k]) begin
            queued_before_q[k][m] <= entry_held[m] & ~entry_popped[m];
          end else begin
            queued_before_q[k][m] <= queued_before_q[k][m] & ~entry_popped[m];
          end
        end
      end
    end

    always_comb begin
      for (int p = 0; p < 4; p++) begin
        head_entry[p] = 3'(2 * p) + 3'(read_q[p]);
      end
      for (int q = 0; q < 4; q++) begin
        for (int p = 0; p < 4; p++) begin
          rotation_earlier[q][p] = 2'(q - start_q) < 2'(p - start_q);
          earlier[q][p] = (q != p) & (queued_before_q[head_entry[p]][head_entry[q]]
            | (~queued_before_q[head_entry[q]][head_entry[p]] & rotation_earlier[q][p]));
        end
      end
    end

    // first round, the class rule of three lanes
    always_comb begin
      strict_banks = '0;
      for (int p = 0; p < 4; p++) begin
        strict_able[p] = head_valid[p] & ~blocked_banks[head_bank_q[p]] & ~|older_q[head_entry[p]];
        strict_banks[head_bank_q[p]] = strict_banks[head_bank_q[p]] | strict_able[p];
      end
      for (int p = 0; p < 4; p++) begin
        strict_won[p] = strict_able[p];
        for (int q = 0; q < 4; q++) begin
          if (earlier[q][p] & strict_able[q] & (head_bank_q[q] == head_bank_q[p])) begin
            strict_won[p] = 1'b0;
          end
        end
      end
      for (int m = 0; m < 8; m++) begin
        strict_ahead[m] = strict_won[m / 2] & (head_entry[m / 2] == 3'(m));
      end
    end

    // second round, heads that follow
    always_comb begin
      for (int p = 0; p < 4; p++) begin
        follow[p] = head_valid[p] & ~blocked_banks[head_bank_q[p]] & ~strict_banks[head_bank_q[p]]
          & |older_q[head_entry[p]] & ~|(older_q[head_entry[p]] & ~strict_ahead);
      end
      for (int p = 0; p < 4; p++) begin
        follow_won[p] = follow[p];
        for (int q = 0; q < 4; q++) begin
          if (earlier[q][p] & follow[q] & (head_bank_q[q] == head_bank_q[p])) begin
            follow_won[p] = 1'b0;
          end
        end
      end
    end

    // a second entry goes after every head, so it follows heads only
    always_comb begin
      for (int m = 0; m < 8; m++) begin
        placed_ahead[m] = (strict_won[m / 2] | follow_won[m / 2]) & (head_entry[m / 2] == 3'(m));
      end
      for (int k = 0; k < 8; k++) begin
        entry_blocked[k] = |(older_q[k] & ~placed_ahead);
      end
    end

    always_comb begin
      for (int p = 0; p < 4; p++) begin
        head_win[p] = strict_won[p] | follow_won[p];
        second_conflict[p] = strict_banks[second_bank[p]];
        for (int q = 0; q < 4; q++) begin
          if (follow[q] & (head_bank_q[q] == second_bank[p])) begin
            second_conflict[p] = 1'b1;
          end
        end
        second_eligible[p] = second_able[p] & head_win[p] & ~second_conflict[p];
      end
    end
  end

endmodule
