// Commitment rule. The arbiter commits five pairs for every descriptor that
// it places, the most that one tree can use at threshold 2. At stage 5 a
// split takes its own pair and keeps, for each half of m pipelines, need(m)
// pairs: 0 for up to 2 pipelines, 1 for 3 to 6 and 2 for 7, the worst case
// at threshold 2. Everything else goes back at once. A half's commitment is
// not stored anywhere: its return recomputes need(m) from the residue that
// it reads. A split return draws its own pair from need(m) and keeps need()
// of each of its halves, which adds up to the rest of need(m), and a return
// that completes a half without splitting, dropped or not, hands need(m)
// back. The counts are updated a cycle late, so the arbiter's limit comes
// from a lower bound of the uncommitted count that assumes the largest
// placement of the current cycle.

module mcs_handle_alloc #(
  parameter int LANES = 4,
  localparam int RET = LANES - 1
) (
  input  logic                 clk,
  input  logic                 reset,

  input  logic [LANES-1:0]     work_pending,
  input  logic [LANES-1:0]     work_nocopy,
  input  logic [LANES-1:0]     work_needs_pair,
  input  logic [LANES-1:0]     work_has_pair,
  input  logic [LANES-1:0]     work_busy,
  input  logic [LANES-1:0]     work_half1,
  input  logic [3*LANES-1:0]   work_release,
  input  logic                 work_completes,
  input  logic                 work_drop,
  input  logic [2:0]           work_cause,
  input  logic [8:0]           work_handle,

  input  logic                 reserve_hold,
  input  logic                 table_hold,
  input  logic                 table_reread,
  input  logic [LANES-1:0]     stage2_valid,
  input  logic [LANES-1:0]     stage3_valid,
  input  logic [1:0]           context_ready,
  input  logic                 context_blocked,

  input  logic [8:0]           lookup_handle,
  input  logic [8:0]           lookup_next_handle,
  output logic                 lookup_pending,

  input  logic [1:0]           placed,

  output logic                 advance,
  output logic                 read_held,
  output logic [LANES-1:0]     take,
  output logic [LANES-1:0]     finish,
  output logic [LANES-1:0]     grant,
  output logic [8*LANES-1:0]   granted_pair,
  output logic [1:0]           grant_valid,
  output logic [15:0]          grant_pair,
  output logic [2*LANES-1:0]   grant_lane,

  output logic [1:0]           admit_limit,
  output logic [8:0]           free_pairs,
  output logic [8:0]           uncommitted_pairs,

  output logic                 drop_valid,
  output logic [8:0]           drop_handle,
  output logic [2:0]           drop_cause
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // live pending halves
  logic [255:0] pending0_q;
  logic [255:0] pending1_q;
  logic [127:0] free_even;
  logic [127:0] free_odd;

  for (genvar i = 0; i < 128; i++) begin : g_free
    assign free_even[i] = ~pending0_q[2*i] & ~pending1_q[2*i];
    assign free_odd[i] = ~pending0_q[2*i+1] & ~pending1_q[2*i+1];
  end

  // find first set bit of 128
  function automatic logic [2:0] lowest8(input logic [7:0] bits);
    logic [3:0] half;
    logic [1:0] quarter;
    lowest8[2] = ~|bits[3:0];
    half = lowest8[2] ? bits[7:4] : bits[3:0];
    lowest8[1] = ~|half[1:0];
    quarter = lowest8[1] ? half[3:2] : half[1:0];
    lowest8[0] = ~quarter[0];
  endfunction

  function automatic logic [3:0] lowest16(input logic [15:0] bits);
    logic [7:0] half;
    lowest16[3] = ~|bits[7:0];
    half = lowest16[3] ? bits[15:8] : bits[7:0];
    lowest16[2:0] = lowest8(half);
  endfunction

  function automatic logic [7:0] first_set(input logic [127:0] bits);
    logic [15:0] any;
    logic [2:0]  inside_index [16];
    logic [3:0]  group;
    for (int g = 0; g < 16; g++) begin
      any[g] = |bits[8*g +: 8];
      inside_index[g] = lowest8(bits[8*g +: 8]);
    end
    group = lowest16(any);
    first_set = {|any, group, inside_index[group]};
  endfunction

  // next free pair of each parity
  // The candidate is found a cycle ahead from the registered bits, leaving
  // out the current candidate in case this cycle grants it and the pair
  // granted last cycle, whose bits are not yet set.
  logic       even_valid_q;
  logic [6:0] even_index_q;
  logic       odd_valid_q;
  logic [6:0] odd_index_q;
  logic [127:0] even_exclude;
  logic [127:0] odd_exclude;
  logic [7:0] even_next;
  logic [7:0] odd_next;
  logic       even_ready;
  logic       odd_ready;
  logic [1:0] set_valid_q;
  logic [6:0] set_even_q;
  logic [6:0] set_odd_q;
  logic [1:0] set_half1_q;

  for (genvar i = 0; i < 128; i++) begin : g_exclude
    assign even_exclude[i] = (even_valid_q & (even_index_q == 7'(i))) | (set_valid_q[0] & (set_even_q == 7'(i)));
    assign odd_exclude[i] = (odd_valid_q & (odd_index_q == 7'(i))) | (set_valid_q[1] & (set_odd_q == 7'(i)));
  end

  assign even_next = first_set(free_even & ~even_exclude);
  assign odd_next = first_set(free_odd & ~odd_exclude);
  assign even_ready = even_valid_q & context_ready[0];
  assign odd_ready = odd_valid_q & context_ready[1];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      even_valid_q <= 1'b0;
      odd_valid_q <= 1'b0;
    end else begin
      if (~even_valid_q | grant_valid[0]) begin
        even_valid_q <= even_next[7];
        even_index_q <= even_next[6:0];
      end
      if (~odd_valid_q | grant_valid[1]) begin
        odd_valid_q <= odd_next[7];
        odd_index_q <= odd_next[6:0];
      end
    end
  end

  // pair grants, the return lane first
  logic [LANES-1:0] need;
  logic [LANES-1:0] first;
  logic [LANES-1:0] second;
  logic [LANES-1:0] lane_even;
  logic [LANES-1:0] lane_odd;

  assign need = work_pending & work_needs_pair & ~work_has_pair;

  always_comb begin
    logic [1:0] ahead;
    ahead = 2'(need[RET]);
    first = '0;
    second = '0;
    first[RET] = need[RET];
    for (int l = 0; l < RET; l++) begin
      first[l] = need[l] & (ahead == 2'd0);
      second[l] = need[l] & (ahead == 2'd1);
      if (need[l] & (ahead != 2'd2)) begin
        ahead = ahead + 2'd1;
      end
    end
  end

  // a single grant alternates between the parities, so that both context
  // queues drain at the same rate
  logic prefer_odd_q;
  logic first_odd;

  assign first_odd = odd_ready & (~even_ready | prefer_odd_q);
  assign lane_even = (first & {LANES{~first_odd & even_ready}}) | (second & {LANES{first_odd & even_ready}});
  assign lane_odd = (first & {LANES{first_odd}}) | (second & {LANES{~first_odd & odd_ready}});

  always_ff @(posedge clk) begin
    if (reset_q) begin
      prefer_odd_q <= 1'b0;
    end else if (|first) begin
      prefer_odd_q <= ~prefer_odd_q;
    end
  end
  assign grant = lane_even | lane_odd;
  assign grant_lane = {lane_odd, lane_even};
  assign grant_valid = {|lane_odd, |lane_even};
  assign grant_pair = {odd_index_q, 1'b1, even_index_q, 1'b0};

  for (genvar l = 0; l < LANES; l++) begin : g_granted
    assign granted_pair[8*l +: 8] = lane_even[l] ? {even_index_q, 1'b0} : {odd_index_q, 1'b1};
  end

  // reservation in lane order
  // A lane's grant is seen from its place and the ready parities, apart from
  // the parity choice and the wide grant fanout.
  logic [LANES-1:0] paired;
  logic [LANES-1:0] ready;
  logic [LANES-1:0] blocking;

  assign paired = (first & {LANES{even_ready | odd_ready}}) | (second & {LANES{even_ready & odd_ready}});
  assign ready = ~work_busy & (~work_needs_pair | work_has_pair | paired) & {LANES{~reserve_hold}};
  assign blocking = work_pending & ~work_nocopy;

  always_comb begin
    logic open;
    open = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      take[l] = blocking[l] & ready[l] & open;
      open = open & (~blocking[l] | ready[l]);
    end
  end

  assign finish = work_pending & (work_nocopy | take);

  // pipeline move
  // The lanes all finish when every lane with copies is ready, and the lanes
  // that need a pair all get one when the ready parities cover them. The
  // move is decided from these counts, off the grant and take chains,
  // because it reaches every stage register.
  logic [2:0] needing;
  logic       granted_all;
  logic       moving;

  always_comb begin
    needing = '0;
    for (int l = 0; l < LANES; l++) begin
      needing = needing + 3'(need[l]);
    end
  end

  assign granted_all = (needing == 3'd0) | ((needing == 3'd1) & (even_ready | odd_ready)) | ((needing == 3'd2) & even_ready & odd_ready);
  assign moving = ~(|(blocking & work_busy)) & (~reserve_hold | ~(|blocking)) & granted_all;

  // bank reads of the held jobs
  // A cycle that does not move reads the stage 2 jobs, so the next one
  // reads the stage 3 jobs again and may not move. A stalled cycle in which
  // the return lane's read kept a queued context write from its bank is also
  // followed by a re-read, even with stage 3 empty, since a re-read leaves the
  // context banks to their queues and a grant waiting on a full queue needs it.
  logic reread_q;

  assign advance = moving & ~table_hold & ~reread_q;
  assign read_held = reread_q | ~(|stage2_valid);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      reread_q <= 1'b0;
    end else begin
      reread_q <= ~advance & ~(read_held & ~table_reread) & ((|stage3_valid) | context_blocked);
    end
  end

  // pending bits
  // Grants and completed halves are written one cycle late, to keep the late
  // grant and finish off the 512 bit enables. Until then the registered
  // grant is bypassed for the candidate search and the stage 4 lookup, and
  // the registered clear for the other half of a completing pair and the
  // stage 4 lookup. A completing pair was granted long before, so its other
  // half needs no grant bypass.
  logic       completing;
  logic [7:0] return_pair;
  logic       other_half;
  logic       other_clearing;
  logic       freed;
  logic       even_half1;
  logic       odd_half1;
  logic       clear_q;
  logic [8:0] clear_handle_q;

  assign completing = finish[RET] & work_completes;
  assign return_pair = work_handle[8:1];
  assign other_clearing = clear_q & (clear_handle_q == {return_pair, ~work_handle[0]});
  assign other_half = (work_handle[0] ? pending0_q[return_pair] : pending1_q[return_pair]) & ~other_clearing;
  assign freed = completing & ~other_half;
  assign even_half1 = |(lane_even & work_half1);
  assign odd_half1 = |(lane_odd & work_half1);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      clear_q <= 1'b0;
      set_valid_q <= 2'd0;
    end else begin
      clear_q <= completing;
      set_valid_q <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    set_even_q <= even_index_q;
    set_odd_q <= odd_index_q;
    set_half1_q <= {odd_half1, even_half1};
  end

  always_ff @(posedge clk) begin
    if (completing) begin
      clear_handle_q <= work_handle;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      pending0_q <= '0;
      pending1_q <= '0;
    end else begin
      if (clear_q & ~clear_handle_q[0]) begin
        pending0_q[clear_handle_q[8:1]] <= 1'b0;
      end
      if (clear_q & clear_handle_q[0]) begin
        pending1_q[clear_handle_q[8:1]] <= 1'b0;
      end
      if (set_valid_q[0]) begin
        pending0_q[{set_even_q, 1'b0}] <= 1'b1;
        pending1_q[{set_even_q, 1'b0}] <= set_half1_q[0];
      end
      if (set_valid_q[1]) begin
        pending0_q[{set_odd_q, 1'b1}] <= 1'b1;
        pending1_q[{set_odd_q, 1'b1}] <= set_half1_q[1];
      end
    end
  end

  // stage 4 lookup
  // The bit is read a cycle ahead, from the stage 3 handle for a moving
  // pipeline and kept for a held one, with that cycle's writes applied, to
  // keep the 512 to 1 select off the return checks.
  logic [8:0] ahead_handle [2];
  logic [1:0] ahead_bit;
  logic [1:0] ahead_next;
  logic       lookup_bit_q;

  assign ahead_handle[0] = lookup_next_handle;
  assign ahead_handle[1] = lookup_handle;
  assign ahead_bit[0] = lookup_next_handle[0] ? pending1_q[lookup_next_handle[8:1]] : pending0_q[lookup_next_handle[8:1]];
  assign ahead_bit[1] = lookup_bit_q;

  for (genvar k = 0; k < 2; k++) begin : g_ahead
    logic set_even;
    logic set_odd;
    logic set_value;
    logic cleared;

    assign set_even = set_valid_q[0] & (ahead_handle[k][8:1] == {set_even_q, 1'b0});
    assign set_odd = set_valid_q[1] & (ahead_handle[k][8:1] == {set_odd_q, 1'b1});
    assign set_value = ~ahead_handle[k][0] | (set_even ? set_half1_q[0] : set_half1_q[1]);
    assign cleared = clear_q & (clear_handle_q == ahead_handle[k]);
    assign ahead_next[k] = (set_even | set_odd) ? set_value : (ahead_bit[k] & ~cleared);
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      lookup_bit_q <= 1'b0;
    end else begin
      lookup_bit_q <= advance ? ahead_next[0] : ahead_next[1];
    end
  end

  // the last grants and the completions of this and the last cycle
  logic lookup_setting;
  logic lookup_clearing;
  logic even_setting;
  logic odd_setting;

  assign even_setting = set_valid_q[0] & (lookup_handle[8:1] == {set_even_q, 1'b0}) & (~lookup_handle[0] | set_half1_q[0]);
  assign odd_setting = set_valid_q[1] & (lookup_handle[8:1] == {set_odd_q, 1'b1}) & (~lookup_handle[0] | set_half1_q[1]);
  assign lookup_setting = even_setting | odd_setting;
  assign lookup_clearing = (work_pending[RET] & work_completes & (work_handle == lookup_handle)) | (clear_q & (clear_handle_q == lookup_handle));
  assign lookup_pending = (lookup_bit_q | lookup_setting) & ~lookup_clearing;

  // pair counts, one cycle behind
  logic [2:0] release_q [LANES];
  logic [1:0] granted_q;
  logic       freed_q;
  logic [8:0] free_q;
  logic [8:0] uncommitted_q;
  logic [1:0] limit_q;
  logic [8:0] free_next;
  logic [8:0] uncommitted_next;
  logic [9:0] bound;
  logic [1:0] limit_next;
  logic [4:0] released;

  always_comb begin
    released = '0;
    for (int l = 0; l < LANES; l++) begin
      released = released + 5'(release_q[l]);
    end
  end

  assign free_next = free_q - 9'(granted_q) + 9'(freed_q);
  assign uncommitted_next = uncommitted_q + 9'(freed_q) + 9'(released) - 9'(placed) * 9'd5;
  assign bound = {1'b0, uncommitted_next} - 10'(limit_q) * 10'd5;

  always_comb begin
    if (bound[9]) begin
      limit_next = 2'd0;
    end else if (bound >= 10'd15) begin
      limit_next = 2'd3;
    end else if (bound >= 10'd10) begin
      limit_next = 2'd2;
    end else if (bound >= 10'd5) begin
      limit_next = 2'd1;
    end else begin
      limit_next = 2'd0;
    end
    if ((LANES < 4) & (limit_next == 2'd3)) begin
      limit_next = 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      for (int l = 0; l < LANES; l++) begin
        release_q[l] <= 3'd0;
      end
      granted_q <= 2'd0;
      freed_q <= 1'b0;
      free_q <= 9'd256;
      uncommitted_q <= 9'd256;
      limit_q <= 2'd0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        release_q[l] <= finish[l] ? work_release[3*l +: 3] : 3'd0;
      end
      granted_q <= 2'(grant_valid[0]) + 2'(grant_valid[1]);
      freed_q <= freed;
      free_q <= free_next;
      uncommitted_q <= uncommitted_next;
      limit_q <= limit_next;
    end
  end

  assign admit_limit = limit_q;
  assign free_pairs = free_q;
  assign uncommitted_pairs = uncommitted_q;

  // drop report
  logic       drop_valid_q;
  logic [8:0] drop_handle_q;
  logic [2:0] drop_cause_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      drop_valid_q <= 1'b0;
    end else begin
      drop_valid_q <= finish[RET] & work_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (finish[RET] & work_drop) begin
      drop_handle_q <= work_handle;
      drop_cause_q <= work_cause;
    end
  end

  assign drop_valid = drop_valid_q;
  assign drop_handle = drop_handle_q;
  assign drop_cause = drop_cause_q;

endmodule
