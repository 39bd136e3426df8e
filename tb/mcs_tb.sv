`timescale 1ns/1ps

// the bench sets no parameter of the block, so both take their lane count from MCS_LANES
`ifndef MCS_LANES
`define MCS_LANES 3
`endif

module mcs_tb #(parameter int LANES = `MCS_LANES);
  import mcs_tb_pkg::*;

  localparam bit [15:0] CONFIG = 16'h0000;
  localparam bit [15:0] GROUP_DATA0 = 16'h0010;
  localparam bit [15:0] GROUP_CMD = 16'h0020;
  localparam bit [15:0] MALFORMED = 16'h0030;
  localparam bit [15:0] RET_DROP = 16'h0034;
  localparam bit [15:0] LAST_DROP = 16'h0038;
  localparam bit [15:0] PAIRS = 16'h003C;
  localparam bit [15:0] DESC_COUNT = 16'h0040;
  localparam bit [15:0] RET_COUNT = 16'h0044;
  localparam bit [15:0] COPY_COUNT = 16'h0048;

  localparam int DESCRIPTORS = 0;
  localparam int RETURNS = 1;
  localparam int COPIES = 2;
  localparam int MALFORMED_EVENTS = 3;
  localparam int DROPS = 4;

  string test_name = "";
  int unsigned seed = 1;
  real clk_period = 1.111;
  real reg_period = 10.0;
  real reg_phase = 3.7183;
  real clk_high = 0.555;
  real clk_low = 0.556;
  real drive_delay = 0.28;
  real reg_offset = 2.5;
  real watchdog_ns = 100000.0;
  bit clocks_ready = 1'b0;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  logic [3:0] ing_valid = '0;
  logic [63:0] ing_desc [4] = '{default: '0};
  wire [3:0] ing_ready;
  logic ret_valid = 1'b0;
  logic [63:0] ret_desc = '0;
  wire ret_ready;
  wire [15:0] egr_valid;
  logic [15:0] egr_ready = '1;
  wire [39:0] egr_copy [16];
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;

  mcs dut (
    .clk(clk),
    .rst_n(rst_n),
    .ing0_valid(ing_valid[0]),
    .ing0_ready(ing_ready[0]),
    .ing0_desc(ing_desc[0]),
    .ing1_valid(ing_valid[1]),
    .ing1_ready(ing_ready[1]),
    .ing1_desc(ing_desc[1]),
    .ing2_valid(ing_valid[2]),
    .ing2_ready(ing_ready[2]),
    .ing2_desc(ing_desc[2]),
    .ing3_valid(ing_valid[3]),
    .ing3_ready(ing_ready[3]),
    .ing3_desc(ing_desc[3]),
    .ret_valid(ret_valid),
    .ret_ready(ret_ready),
    .ret_desc(ret_desc),
    .egr0_valid(egr_valid[0]),
    .egr0_ready(egr_ready[0]),
    .egr0_copy(egr_copy[0]),
    .egr1_valid(egr_valid[1]),
    .egr1_ready(egr_ready[1]),
    .egr1_copy(egr_copy[1]),
    .egr2_valid(egr_valid[2]),
    .egr2_ready(egr_ready[2]),
    .egr2_copy(egr_copy[2]),
    .egr3_valid(egr_valid[3]),
    .egr3_ready(egr_ready[3]),
    .egr3_copy(egr_copy[3]),
    .egr4_valid(egr_valid[4]),
    .egr4_ready(egr_ready[4]),
    .egr4_copy(egr_copy[4]),
    .egr5_valid(egr_valid[5]),
    .egr5_ready(egr_ready[5]),
    .egr5_copy(egr_copy[5]),
    .egr6_valid(egr_valid[6]),
    .egr6_ready(egr_ready[6]),
    .egr6_copy(egr_copy[6]),
    .egr7_valid(egr_valid[7]),
    .egr7_ready(egr_ready[7]),
    .egr7_copy(egr_copy[7]),
    .egr8_valid(egr_valid[8]),
    .egr8_ready(egr_ready[8]),
    .egr8_copy(egr_copy[8]),
    .egr9_valid(egr_valid[9]),
    .egr9_ready(egr_ready[9]),
    .egr9_copy(egr_copy[9]),
    .egr10_valid(egr_valid[10]),
    .egr10_ready(egr_ready[10]),
    .egr10_copy(egr_copy[10]),
    .egr11_valid(egr_valid[11]),
    .egr11_ready(egr_ready[11]),
    .egr11_copy(egr_copy[11]),
    .egr12_valid(egr_valid[12]),
    .egr12_ready(egr_ready[12]),
    .egr12_copy(egr_copy[12]),
    .egr13_valid(egr_valid[13]),
    .egr13_ready(egr_ready[13]),
    .egr13_copy(egr_copy[13]),
    .egr14_valid(egr_valid[14]),
    .egr14_ready(egr_ready[14]),
    .egr14_copy(egr_copy[14]),
    .egr15_valid(egr_valid[15]),
    .egr15_ready(egr_ready[15]),
    .egr15_copy(egr_copy[15]),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scoreboard board;
  longint cycle = 0;

  // clocks
  initial begin
    wait (clocks_ready);
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_ready);
    #(reg_phase);
    forever begin
      reg_clk = 1'b1;
      #(reg_period / 2.0) reg_clk = 1'b0;
      #(reg_period / 2.0);
    end
  end

  initial begin
    wait (clocks_ready);
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL: watchdog");
    $finish(0);
  end

  // traffic settings
  typedef struct {
    bit [63:0] descriptor;
    longint not_before;
  } script_item;

  typedef struct {
    bit [63:0] descriptor;
    longint due;
    bit genuine;
    bit held_back;
  } return_item;

  bit traffic_on = 1'b0;
  int offer_permille [4] = '{default: 1000};
  int withdraw_permille = 0;
  int malformed_permille = 0;
  int traffic_groups [$];
  bit groups_in_turn = 1'b0;
  int group_turn = 0;
  int source_mode = 0;
  int pointers_used = 0;
  script_item scripts [4][$];
  bit [3:0] offered_at_random = '0;

  int ready_permille [16] = '{default: 1000};
  bit [15:0] ready_stall = '0;

  return_item return_fifo [$];
  return_item return_inserts [$];
  int loop_delay = 4;
  bit return_hold = 1'b0;
  longint return_release_cycle = 0;
  int return_stall_permille = 0;
  bit return_serial = 1'b0;
  int duplicate_permille = 0;
  int malformed_return_permille = 0;
  int mismatch_permille = 0;
  int swap_permille = 0;
  bit park_odd = 1'b0;
  return_item parked [$];
  int loop_spread = 0;
  int held_taken = 0;

  // returns that the path holds for copies it took, against the capacity that the block needs
  localparam int LOOP_BOUND = 506;
  int loop_capacity = LOOP_BOUND;
  int loop_count = 0;
  int loop_peak = 0;
  longint loop_full_cycles = 0;

  // port state between edges
  bit [3:0] ingress_taken = '0;
  bit return_taken = 1'b0;
  bit [15:0] egress_waiting = '0;
  bit [39:0] egress_held [16] = '{default: '0};
  bit [39:0] egress_last [16] = '{default: '0};
  bit [15:0] egress_last_known = '0;
  int egress_settle = 0;
  longint egress_valid_since [16] = '{default: 0};
  longint last_busy = 0;
  longint last_accept [5] = '{default: 0};
  longint reset_assert_cycle = 0;
  int reset_edges = 0;
  bit powering_up = 1'b0;
  int reg_reset_edges = 0;
  longint history [5][$];
  longint copies_total = 0;

  bit [3:0] next_ing_valid = '0;
  bit [63:0] next_ing_desc [4] = '{default: '0};
  bit next_ret_valid = 1'b0;
  bit [63:0] next_ret_desc = '0;
  bit [15:0] next_egr_ready = '1;

  function automatic int random_permille();
    return $urandom_range(999);
  endfunction

  function automatic bit [63:0] make_descriptor();
    bit [63:0] descriptor = '0;
    int group = traffic_groups[groups_in_turn ? group_turn % traffic_groups.size() : $urandom_range(traffic_groups.size() - 1)];
    int source = $urandom_range(127);
    group_turn++;
    if (source_mode == 0)
      source = 8 * $urandom_range(15);
    else if (source_mode == 2 && board.group_table.exists(group) && board.group_table[group] != '0) begin
      int ports [$];
      for (int p = 0; p < 128; p++)
        if (board.group_table[group][p])
          ports.push_back(p);
      source = ports[$urandom_range(ports.size() - 1)];
    end
    descriptor[18:0] = new_pointer();
    descriptor[29:19] = group;
    descriptor[32:30] = $urandom_range(7);
    descriptor[39:33] = source;
    if (random_permille() < malformed_permille)
      descriptor[40 + $urandom_range(23)] = 1'b1;
    return descriptor;
  endfunction

  // every pointer of a run is new; an odd multiple spreads them over all 19 bits
  function automatic int new_pointer();
    pointers_used++;
    return (pointers_used * 'h2D4E9 + seed) & 'h7FFFF;
  endfunction

  function automatic bit [63:0] with_reserved_bit(bit [63:0] descriptor);
    int pick = $urandom_range(32);
    descriptor[pick < 2 ? 28 + pick : 31 + pick] = 1'b1;
    return descriptor;
  endfunction

  // recirculation path
  function automatic void recirculate(bit [39:0] copy);
    return_item item;
    item.descriptor = '0;
    item.descriptor[18:0] = copy[18:0];
    item.descriptor[27:19] = copy[39:31];
    item.descriptor[32:30] = copy[21:19];
    item.due = cycle + loop_delay;
    item.genuine = 1'b0;
    if (random_permille() < mismatch_permille) begin
      return_item wrong = item;
      wrong.descriptor[18:0] = new_pointer();
      return_fifo.push_back(wrong);
    end
    if (random_permille() < malformed_return_permille)
      item.descriptor = with_reserved_bit(item.descriptor);
    if (random_permille() < duplicate_permille && (board.early_service || board.settled_tree(copy[18:0]))) begin
      return_item again = item;
      again.due = cycle + ($urandom_range(1) ? $urandom_range(1, 4) : $urandom_range(1) ? $urandom_range(5, 12) : $urandom_range(13, 40));
      return_inserts.push_back(again);
    end
    item.genuine = 1'b1;
    loop_count++;
    if (loop_count > loop_peak)
      loop_peak = loop_count;
    if (loop_count > LOOP_BOUND)
      fail($sformatf("%0d returns in the recirculation path, over the %0d that the block can have pending", loop_count, LOOP_BOUND));
    if (park_odd && copy[32])
      parked.push_back(item);
    else if (loop_spread != 0) begin
      item.due = cycle + $urandom_range(2, loop_spread);
      return_inserts.push_back(item);
    end
    else if (!copy[31] && random_permille() < swap_permille) begin
      item.due = cycle + $urandom_range(1, 3);
      return_inserts.push_back(item);
    end
    else
      return_fifo.push_back(item);
  endfunction

  function automatic void sample_core();
    bit discard = 1'b0;
    ingress_taken = '0;
    return_taken = 1'b0;

    // the ports close at the third edge after rst_n falls, and the logic behind them resets later
    if (!rst_n && reset_edges < 3) begin
      reset_edges++;
      if (powering_up)
        return;
      discard = reset_edges == 3;
    end
    else if (!rst_n) begin
      if (ing_ready != '0 || ret_ready || egr_valid != '0)
        fail($sformatf("handshake high while rst_n is low: ing_ready %b ret_ready %b egr_valid %h", ing_ready, ret_ready, egr_valid));
      egress_waiting = '0;
      egress_settle = 8;
      return;
    end
    if (egress_settle > 0) begin
      egress_last_known = '0;
      egress_settle--;
    end
    for (int i = 0; i < 4; i++)
      if (ing_valid[i] && ing_ready[i]) begin
        ingress_taken[i] = 1'b1;
        last_accept[i] = cycle;
        board.descriptor_accepted(i, ing_desc[i]);
      end
    if (ret_valid && ret_ready) begin
      return_taken = 1'b1;
      last_accept[RETURN_INTERFACE] = cycle;
      board.return_accepted(ret_desc);
    end
    for (int j = 0; j < 16; j++) begin
      bit was_waiting = egress_waiting[j];
      if (was_waiting && (!egr_valid[j] || egr_copy[j] != egress_held[j]))
        fail($sformatf("egr%0d dropped or changed an offered copy: %h became %b/%h", j, egress_held[j], egr_valid[j], egr_copy[j]));
      egress_waiting[j] = 1'b0;

      // the value is learnt again after a core reset, which may leave a discarded copy there
      if (!egr_valid[j]) begin
        if (egress_last_known[j] && egr_copy[j] != egress_last[j])
          fail($sformatf("egr%0d copy changed from %h to %h with no copy offered", j, egress_last[j], egr_copy[j]));
        egress_last[j] = egr_copy[j];
        egress_last_known[j] = 1'b1;
      end
      if (egr_valid[j]) begin
        if (!was_waiting)
          egress_valid_since[j] = cycle;
        if (egr_ready[j]) begin
          egress_last[j] = egr_copy[j];
          egress_last_known[j] = 1'b1;
          copies_total++;
          board.copy_delivered(j, egr_copy[j], egress_valid_since[j]);
          if (egr_copy[j][30])
            recirculate(egr_copy[j]);
        end
        else begin
          egress_waiting[j] = 1'b1;
          egress_held[j] = egr_copy[j];
        end
      end
    end
    if (ingress_taken != '0 || return_taken || egr_valid != '0)
      last_busy = cycle;
    if (discard)
      board.core_reset();
  endfunction

  // a full path takes no copy that carries a handle
  function automatic void hold_for_loop();
    int room = loop_capacity - loop_count;
    bit held = 1'b0;
    for (int j = 0; j < 16; j++)
      if (rst_n && egr_valid[j] && egr_copy[j][30] && next_egr_ready[j]) begin
        if (room > 0)
          room--;
        else begin
          next_egr_ready[j] = 1'b0;
          held = 1'b1;
        end
      end
    if (held) begin
      loop_full_cycles++;
      if (loop_capacity >= LOOP_BOUND)
        fail($sformatf("recirculation path of %0d returns full, holding egress", loop_capacity));
    end
  endfunction

  function automatic void plan_inputs();
    // ingress
    for (int i = 0; i < 4; i++) begin
      next_ing_valid[i] = ing_valid[i] && !ingress_taken[i];
      next_ing_desc[i] = ing_desc[i];
      if (next_ing_valid[i] && offered_at_random[i] && random_permille() < withdraw_permille)
        next_ing_valid[i] = 1'b0;
      if (!next_ing_valid[i]) begin
        if (scripts[i].size() != 0 && scripts[i][0].not_before <= cycle) begin
          next_ing_valid[i] = 1'b1;
          next_ing_desc[i] = scripts[i].pop_front().descriptor;
          offered_at_random[i] = 1'b0;
        end
        else if (traffic_on && random_permille() < offer_permille[i]) begin
          next_ing_valid[i] = 1'b1;
          next_ing_desc[i] = make_descriptor();
          offered_at_random[i] = 1'b1;
        end
      end
    end

    // returns
    if (return_taken) begin
      return_item taken = return_fifo.pop_front();
      if (taken.genuine)
        loop_count--;
      if (taken.held_back)
        held_taken++;
    end
    for (int k = 0; k < return_inserts.size(); k++)
      if (return_inserts[k].due <= cycle) begin
        return_item item = return_inserts[k];
        item.due = cycle + loop_delay;
        return_fifo.push_back(item);
        return_inserts.delete(k);
        k--;
      end
    next_ret_valid = return_fifo.size() != 0 && return_fifo[0].due <= cycle && !return_hold && cycle >= return_release_cycle
                     && !(return_serial && board.open_packets.num() != 0) && random_permille() >= return_stall_permille;
    next_ret_desc = next_ret_valid ? return_fifo[0].descriptor : ret_desc;

    // egress
    for (int j = 0; j < 16; j++)
      next_egr_ready[j] = !ready_stall[j] && random_permille() < ready_permille[j];
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    now_cycle = cycle;
    sample_core();
    history[DESCRIPTORS].push_back(board.descriptor_events);
    history[RETURNS].push_back(board.return_events);
    history[COPIES].push_back(board.copy_events);
    history[MALFORMED_EVENTS].push_back(board.malformed_events);
    history[DROPS].push_back(board.drop_events);
    plan_inputs();
    #(drive_delay);
    hold_for_loop();
    ing_valid <= next_ing_valid;
    for (int i = 0; i < 4; i++)
      ing_desc[i] <= next_ing_desc[i];
    ret_valid <= next_ret_valid;
    ret_desc <= next_ret_desc;
    egr_ready <= next_egr_ready;
  end

  // handshake outputs move only on rising edges of their clock
  realtime clk_edge_time = 0;
  realtime reg_edge_time = 0;

  always @(posedge clk)
    clk_edge_time = $realtime;

  always @(posedge reg_clk)
    reg_edge_time = $realtime;

  always @(ing_ready or ret_ready or egr_valid)
    if (clocks_ready && !test_mode && $realtime != clk_edge_time)
      fail($sformatf("core handshake moved between clk edges: ing_ready %b ret_ready %b egr_valid %h", ing_ready, ret_ready, egr_valid));

  always @(reg_ack)
    if (clocks_ready && !test_mode && $realtime != reg_edge_time)
      fail($sformatf("reg_ack moved to %b between reg_clk edges", reg_ack));

  // register port protocol
  bit reg_ack_before = 1'b0;
  bit [31:0] read_data_kept = '0;
  bit read_data_known = 1'b0;

  always @(posedge reg_clk) begin
    // an access can still complete at the first edge after reg_rst_n falls, so an
    // acknowledge is still seen at the first two
    if (!reg_rst_n && reg_reset_edges < 2)
      reg_reset_edges++;
    else if (!reg_rst_n && reg_ack)
      fail("reg_ack high while reg_rst_n is low");
    if (reg_rst_n)
      reg_reset_edges = 0;
    if (reg_ack && reg_ack_before)
      fail("reg_ack high for more than one reg_clk cycle");
    if (reg_ack && !reg_req && reg_rst_n)
      fail("reg_ack without a request");
    if (reg_ack && reg_write && reg_rdata != '0)
      fail($sformatf("reg_rdata %h with the acknowledge of a write", reg_rdata));
    // the value holds until the next acknowledge, across register resets too
    if (!reg_ack && read_data_known && reg_rdata != read_data_kept)
      fail($sformatf("reg_rdata changed from %h to %h between acknowledges", read_data_kept, reg_rdata));
    if (reg_ack || !read_data_known || reg_rdata != read_data_kept) begin
      read_data_kept = reg_rdata;
      read_data_known = 1'b1;
    end
    reg_ack_before = reg_ack;
  end

  // strict hold of the output data, through every reset
  bit hold_watch = 1'b0;
  bit [39:0] copy_seen [16] = '{default: '0};
  bit [15:0] copy_seen_known = '0;
  bit [31:0] read_data_seen = '0;
  bit read_data_seen_known = 1'b0;

  always @(negedge clk)
    if (hold_watch)
      for (int j = 0; j < 16; j++) begin
        if (copy_seen_known[j] && egr_copy[j] != copy_seen[j] && !egr_valid[j])
          fail($sformatf("egr%0d copy changed from %h to %h with egr%0d_valid low, rst_n %b",
                         j, copy_seen[j], egr_copy[j], j, rst_n));
        copy_seen[j] = egr_copy[j];
        copy_seen_known[j] = 1'b1;
      end

  always @(negedge reg_clk)
    if (hold_watch) begin
      if (read_data_seen_known && reg_rdata != read_data_seen && !reg_ack)
        fail($sformatf("reg_rdata changed from %h to %h with reg_ack low, reg_rst_n %b",
                       read_data_seen, reg_rdata, reg_rst_n));
      read_data_seen = reg_rdata;
      read_data_seen_known = 1'b1;
    end

  // register model
  bit [31:0] group_data [4] = '{default: '0};
  bit [3:0] group_data_known = '0;
  int group_index = 0;
  bit access_active = 1'b0;
  bit access_write = 1'b0;
  bit [15:0] access_address = '0;
  bit [31:0] access_data = '0;
  longint access_start = 0;
  longint access_busy = 0;
  longint clear_start [5] = '{default: 0};
  longint clear_finish [5] = '{default: 0};
  bit clear_settled [5] = '{default: 1'b1};

  function automatic int counter_of(bit [15:0] address);
    case (address)
      MALFORMED: return MALFORMED_EVENTS;
      RET_DROP: return DROPS;
      DESC_COUNT: return DESCRIPTORS;
      RET_COUNT: return RETURNS;
      COPY_COUNT: return COPIES;
      default: return -1;
    endcase
  endfunction

  function automatic longint events_at(int counter, longint at);
    if (history[counter].size() == 0 || at <= 0)
      return 0;
    if (at > history[counter].size())
      at = history[counter].size();
    return history[counter][at - 1];
  endfunction

  function automatic bitmap_t group_data_bitmap();
    return {group_data[3], group_data[2], group_data[1], group_data[0]};
  endfunction

  function automatic void register_begin(bit write, bit [15:0] address, bit [31:0] data);
    access_active = 1'b1;
    access_write = write;
    access_address = address;
    access_data = data;
    access_start = cycle;
    access_busy = last_busy;
    if (!write)
      return;
    if (address == CONFIG)
      board.config_write_begin(data);
    else if (address == GROUP_CMD && data[31])
      board.group_write_begin(data[10:0], group_data_bitmap());
  endfunction

  function automatic void check_read(bit [15:0] address, bit [31:0] value, bit settled);
    int counter = counter_of(address);
    if (address == CONFIG) begin
      if (!board.config_read(value))
        fail($sformatf("CONFIG read %h, expected threshold %p prune %p", value, board.threshold_options, board.prune_options));
    end
    else if (address inside {16'h0010, 16'h0014, 16'h0018, 16'h001C}) begin
      if (!group_data_known[address[3:2]]) begin
        group_data[address[3:2]] = value;
        group_data_known[address[3:2]] = 1'b1;
      end
      else if (value != group_data[address[3:2]])
        fail($sformatf("GROUP_DATA%0d read %h, expected %h", address[3:2], value, group_data[address[3:2]]));
    end
    else if (address == GROUP_CMD) begin
      if (value != group_index)
        fail($sformatf("GROUP_CMD read %h, expected %h", value, group_index));
    end
    else if (address == LAST_DROP) begin
      if (value[30:19] != '0 || value[15:9] != '0)
        fail($sformatf("LAST_DROP read %h with reserved bits set", value));
      else if (settled && value[31] != board.last_drop_valid)
        fail($sformatf("LAST_DROP read %h, expected valid %b", value, board.last_drop_valid));
      else if (settled && board.last_drop_valid && !board.last_drop_fits(value[8:0], value[18:16]))
        fail($sformatf("LAST_DROP read handle %h cause %0d, expected%s", value[8:0], value[18:16], board.last_drop_text()));
      else if (settled && !board.last_drop_valid && value != '0)
        fail($sformatf("LAST_DROP read %h remaining any drop", value));
    end
    else if (address == PAIRS) begin
      if (value[31:25] != '0 || value[15:9] != '0 || value[8:0] > 256 || value[24:16] > value[8:0])
        fail($sformatf("PAIRS read %h is out of range", value));
      else if (settled && value != board.settled_pairs())
        fail($sformatf("PAIRS read %h, expected %h", value, board.settled_pairs()));
    end
    else if (counter >= 0) begin
      longint low = events_at(counter, access_start) - events_at(counter, clear_finish[counter]);
      longint high = events_at(counter, cycle) - events_at(counter, clear_start[counter]);
      bit port_counter = counter inside {DESCRIPTORS, RETURNS, COPIES};
      if (low < 0)
        low = 0;
      if (!port_counter && !(settled && clear_settled[counter]))
        low = 0;
      if (!port_counter && !clear_settled[counter])
        high = events_at(counter, cycle) - events_at(counter, reset_assert_cycle);
      if (value < low || value > high)
        fail($sformatf("register %h read %0d, expected %0d to %0d", address, value, low, high));
    end
    else if (value != '0)
      fail($sformatf("unmapped address %h read %h", address, value));
  endfunction

  function automatic void register_end(bit acked, bit [31:0] read_data);
    bit settled = access_start - access_busy >= 40 && last_busy == access_busy;
    int counter = counter_of(access_address);
    access_active = 1'b0;
    if (!acked) begin
      if (access_write && access_address == CONFIG)
        board.config_write_abandoned();
      return;
    end
    if (!access_write) begin
      check_read(access_address, read_data, settled);
      return;
    end
    case (access_address)
      CONFIG: board.config_write_end();
      16'h0010, 16'h0014, 16'h0018, 16'h001C: begin
        group_data[access_address[3:2]] = access_data;
        group_data_known[access_address[3:2]] = 1'b1;
      end
      GROUP_CMD: begin
        group_index = access_data[10:0];
        if (access_data[31])
          board.group_write_end(access_data[10:0]);
        else if (access_data[30]) begin
          bitmap_t bitmap = board.group_table.exists(group_index) ? board.group_table[group_index] : '0;
          for (int k = 0; k < 4; k++)
            group_data[k] = bitmap[32*k +: 32];
          group_data_known = '1;
        end
      end
      default: ;
    endcase
    if (counter >= 0) begin
      clear_start[counter] = access_start;
      clear_finish[counter] = cycle;
      clear_settled[counter] = settled;
    end
  endfunction

  // register access
  task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit acked,
                            input bit immediate = 1'b0, input bit keep_request = 1'b0, input int limit = 16);
    int waited = 0;
    if (!immediate) begin
      @(posedge reg_clk);
      #(reg_offset);
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    register_begin(write, address, data);
    acked = 1'b0;
    read_data = '0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n)
        break;
      if (!rst_n)
        waited = 0;
      else
        waited++;
      if (reg_ack) begin
        acked = 1'b1;
        read_data = reg_rdata;
        break;
      end
      if (waited == limit + 1)
        fail($sformatf("no reg_ack within %0d reg_clk cycles for %s of %h", limit, write ? "a write" : "a read", address));
      if (waited > 400)
        break;
    end
    register_end(acked, read_data);
    #(reg_offset);
    if (!keep_request || !acked)
      reg_req = 1'b0;
  endtask

  task automatic reg_write_word(bit [15:0] address, bit [31:0] data, bit keep_request = 1'b0);
    bit [31:0] unused;
    bit acked;
    reg_access(1'b1, address, data, unused, acked, reg_req, keep_request);
    if (!acked)
      fail($sformatf("write of %h to %h was not acknowledged", data, address));
  endtask

  task automatic reg_read_word(bit [15:0] address, output bit [31:0] data);
    bit acked;
    reg_access(1'b0, address, '0, data, acked, reg_req);
    if (!acked)
      fail($sformatf("read of %h was not acknowledged", address));
  endtask

  task automatic reg_read_check(bit [15:0] address);
    bit [31:0] unused;
    reg_read_word(address, unused);
  endtask

  task automatic set_config(int threshold, bit prune_enable);
    reg_write_word(CONFIG, {23'b0, prune_enable, 5'b0, 3'(threshold)});
  endtask

  // writes only the data words that differ, then the command
  task automatic program_group(int group, bitmap_t bitmap);
    for (int k = 0; k < 4; k++)
      if (!group_data_known[k] || group_data[k] != bitmap[32*k +: 32])
        reg_write_word(GROUP_DATA0 + 16'(4 * k), bitmap[32*k +: 32], 1'b1);
    reg_write_word(GROUP_CMD, 32'h8000_0000 | group);
  endtask

  // resets
  task automatic core_reset_assert();
    rst_n = 1'b0;
    reset_edges = 0;
    reset_assert_cycle = cycle;
    group_index = 0;
    for (int k = 0; k < 5; k++) begin
      clear_start[k] = cycle;
      clear_settled[k] = 1'b1;
    end
  endtask

  task automatic core_reset_release();
    if (reset_edges < 3)
      fail("rst_n released before three clk edges");
    rst_n = 1'b1;
    for (int k = 0; k < 5; k++)
      clear_finish[k] = cycle + 1;
    fork
      check_ready_rise();
    join_none
  endtask

  task automatic check_ready_rise();
    bit [4:0] seen = '0;
    repeat (8) begin
      @(posedge clk);
      seen |= {ret_ready, ing_ready};
    end
    if (seen != '1)
      fail($sformatf("ready outputs not all high within 8 cycles of rst_n rising: ret, ing %b", seen));
  endtask

  task automatic core_reset_pulse(int cycles_low);
    @(posedge clk);
    #(clk_period * 0.37);
    core_reset_assert();
    repeat (cycles_low) @(posedge clk);
    #(clk_period * 0.41);
    core_reset_release();
  endtask

  task automatic register_reset_pulse(int cycles_low);
    @(posedge reg_clk);
    #(reg_period * 0.31);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (cycles_low) @(posedge reg_clk);
    #(reg_period * 0.43);
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit block_idle();
    return board.outstanding() == 0 && return_fifo.size() == 0 && return_inserts.size() == 0
           && ing_valid == '0 && !ret_valid && next_ing_valid == '0 && !next_ret_valid && egr_valid == '0
           && scripts[0].size() == 0 && scripts[1].size() == 0 && scripts[2].size() == 0 && scripts[3].size() == 0;
  endfunction

  // waits for every expected copy, failing when nothing moves for patience cycles
  task automatic drain(int patience = 3000);
    longint progress = cycle;
    int remaining = board.outstanding();
    traffic_on = 1'b0;
    return_hold = 1'b0;
    while (!block_idle()) begin
      @(posedge clk);
      if (board.outstanding() != remaining || last_busy == cycle) begin
        remaining = board.outstanding();
        progress = cycle;
      end
      if (cycle - progress > patience) begin
        fail($sformatf("%0d jobs and handles still open after %0d cycles without progress", board.outstanding(), patience));
        board.report_open(8);
        return;
      end
    end
    board.settle_all();
    wait_cycles(60);
  endtask

  task automatic final_checks();
    bit [31:0] value;
    bit [15:0] addresses [8] = '{CONFIG, GROUP_CMD, MALFORMED, RET_DROP, LAST_DROP, DESC_COUNT, RET_COUNT, COPY_COUNT};
    drain();
    foreach (addresses[k])
      reg_read_check(addresses[k]);
    reg_read_word(PAIRS, value);
    if (value != 32'h0100_0100)
      fail($sformatf("PAIRS read %h at the end, expected all 256 pairs free and uncommitted", value));
  endtask

  // groups
  function automatic bitmap_t bitmap_of(bit [15:0] mask, bit spare_first_port = 1'b1);
    bitmap_t bitmap = '0;
    for (int j = 0; j < 16; j++)
      if (mask[j]) begin
        bit [7:0] ports = 8'($urandom_range(1, 255));
        if (spare_first_port)
          ports = {ports[7:1] == '0 ? 7'h40 : ports[7:1], 1'b0};
        bitmap[8*j +: 8] = ports;
      end
    return bitmap;
  endfunction

  function automatic bit [15:0] random_mask(int fanout);
    bit [15:0] mask = '0;
    while (count_ones(mask) < fanout)
      mask[$urandom_range(15)] = 1'b1;
    return mask;
  endfunction

  function automatic bit [15:0] spread_mask(int first, int fanout);
    bit [15:0] mask = '0;
    for (int k = 0; k < fanout; k++)
      mask[(first + k) % 16] = 1'b1;
    return mask;
  endfunction

  // group numbers spread over the eight banks; the first nine rows of a bank differ from row 0 in
  // one address bit each, so a stuck or swapped row bit makes two groups share a row
  function automatic int group_number(int index);
    int rank = index / 8;
    int row = rank == 0 ? 0 : rank <= 8 ? 1 << (rank - 1) : rank * 37 % 256;
    return (index % 8) + 8 * row;
  endfunction

  task automatic add_groups(int fanouts [$], bit spare_first_port = 1'b1, bit random_place = 1'b1);
    foreach (fanouts[k]) begin
      int group = group_number(traffic_groups.size() + 1 + 8 * (seed % 5));
      bit [15:0] mask = random_place ? random_mask(fanouts[k]) : spread_mask(0, fanouts[k]);
      program_group(group, bitmap_of(mask, spare_first_port));
      traffic_groups.push_back(group);
    end
  endtask

  function automatic void note_figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  function automatic bit [63:0] descriptor_for(int group, int source = -1);
    bit [63:0] descriptor = '0;
    descriptor[18:0] = new_pointer();
    descriptor[29:19] = group;
    descriptor[32:30] = $urandom_range(7);
    descriptor[39:33] = source >= 0 ? source : 8 * $urandom_range(15);
    return descriptor;
  endfunction

  task automatic offer(int port, bit [63:0] descriptor, longint not_before = 0);
    script_item item;
    item.descriptor = descriptor;
    item.not_before = not_before;
    scripts[port].push_back(item);
  endtask

  task automatic wait_idle(int patience = 3000);
    longint start = cycle;
    while (!block_idle()) begin
      @(posedge clk);
      if (cycle - start > patience) begin
        fail($sformatf("block not idle after %0d cycles", patience));
        board.report_open(8);
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  task automatic start_traffic(int permille, int mode);
    foreach (offer_permille[i])
      offer_permille[i] = permille;
    source_mode = mode;
    traffic_on = 1'b1;
  endtask

  // one group in 2 * (LANES - 1) of fanout 6, the rest of fanout 2, at T = 2
  task automatic run_workload();
    bit [15:0] wide [12];
    bit [1:0] matchings [3][2][2] = '{'{'{0, 1}, '{2, 3}}, '{'{0, 2}, '{1, 3}}, '{'{0, 3}, '{1, 2}}};
    int narrow_matchings = 6 * (2 * LANES - 3);
    int index = 0;
    longint start_copies;
    longint start_cycle;
    real start_ns;
    longint per_kcycle;
    set_config(2, 1'b1);

    // narrow groups use one bitmap word each, so most need a single data write
    // each matching gives two groups, 12 * (2 * LANES - 3) in all against the twelve wide ones
    for (int word = 0; word < 4; word++)
      for (int m = 0; m < (narrow_matchings + word) / 4; m++)
        for (int pair = 0; pair < 2; pair++) begin
          bit [15:0] mask = '0;
          int group = group_number(index++);
          mask[4 * word + matchings[m % 3][pair][0]] = 1'b1;
          mask[4 * word + matchings[m % 3][pair][1]] = 1'b1;
          program_group(group, bitmap_of(mask));
          traffic_groups.push_back(group);
        end

    // eight sliding windows and four more that even out the pipeline load
    for (int k = 0; k < 8; k++)
      wide[k] = spread_mask(2 * k, 6);
    wide[8] = 16'h003F;
    wide[9] = 16'h0FC0;
    wide[10] = 16'hF003;
    wide[11] = 16'h00FC;
    foreach (wide[k]) begin
      int group = group_number(index++);
      program_group(group, bitmap_of(wide[k]));
      traffic_groups.push_back(group);
    end

    loop_delay = 24;
    start_traffic(1000, 0);
    wait_cycles(1000);
    start_copies = copies_total;
    start_cycle = cycle;
    start_ns = $realtime;
    reg_read_check(DESC_COUNT);
    reg_read_check(COPY_COUNT);
    wait_until_cycle(start_cycle + 5000);
    per_kcycle = (copies_total - start_copies) * 1000 / (cycle - start_cycle);
    note_figure("copies_per_kcycle", per_kcycle);
    note_figure("window_start_ns", longint'(start_ns));
    note_figure("window_end_ns", longint'($realtime));
    $display("workload: %0d copies in %0d cycles, %0d descriptors and %0d returns accepted in all",
             copies_total - start_copies, cycle - start_cycle, board.descriptor_events, board.return_events);
    // table reads and unchanged writes against lookups in every bank
    repeat (24) begin
      int group = traffic_groups[$urandom_range(traffic_groups.size() - 1)];
      bitmap_t bitmap = board.group_table[group];
      int word = bitmap[31:0] != '0 ? 0 : bitmap[63:32] != '0 ? 1 : bitmap[95:64] != '0 ? 2 : 3;
      reg_write_word(GROUP_CMD, 32'h4000_0000 | group);
      reg_read_check(GROUP_DATA0 + 16'(4 * word));
      if ($urandom_range(3) == 0)
        program_group(group, bitmap);
    end
    if (per_kcycle < 1900 * LANES)
      $display("note: %0d copies per 1000 cycles, against the specification's %0d with %0d lanes",
               per_kcycle, 1900 * LANES, LANES);
  endtask

  // latency on an idle block, one job at a time
  task automatic run_latency();
    int groups [17];
    int seven = group_number(40);
    int first = group_number(41);
    int second = group_number(42);
    longint launch;
    packet tree;
    for (int n = 1; n <= 16; n++) begin
      groups[n] = group_number(n + 7);
      program_group(groups[n], bitmap_of(random_mask(n)));
    end
    program_group(seven, bitmap_of(16'h007F));
    program_group(first, bitmap_of(16'h0700));
    program_group(second, bitmap_of(16'h3800));
    return_serial = 1'b1;
    board.measure_latency = 1'b1;
    for (int threshold = 2; threshold <= 4; threshold++) begin
      set_config(threshold, 1'b1);
      for (int n = 1; n <= 16; n++) begin
        offer(n % 4, descriptor_for(groups[n]));
        wait_idle();
      end
    end

    // two splitting descriptors and a splitting return accepted at one edge
    return_serial = 1'b0;
    set_config(2, 1'b1);
    return_release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    offer(2, descriptor_for(seven));
    while (return_fifo.size() < 2)
      @(posedge clk);
    tree = board.packets[int'(return_fifo[0].descriptor[18:0])];
    launch = cycle + 4;
    offer(0, descriptor_for(first), launch);
    offer(1, descriptor_for(second), launch);
    return_release_cycle = launch;
    wait_idle();
    if (tree.jobs.size() < 2 || last_accept[0] != last_accept[1] || tree.jobs[1].accept_cycle != last_accept[0])
      fail("the two descriptors and the return were not accepted at one edge");

    note_figure("first_copy_cycles", board.worst_latency);
    $display("latency: worst %0d cycles for new descriptors, %0d for returns, over %0d jobs",
             board.worst_descriptor_latency, board.worst_return_latency, board.jobs_seen);
    if (board.worst_latency > 9 || board.worst_latency < 0)
      fail($sformatf("first copy after %0d cycles, over the specification's 9", board.worst_latency));
    board.measure_latency = 1'b0;
    class_order_across_ports();
  endtask

  // Three descriptors on one bank are accepted at one edge and a fourth on another bank an edge
  // later, with the same class and pipeline as the last of the three to be placed. Every phase of
  // the arbiter's rotation and every pair of ports is tried, and the order check on the copies
  // catches the later descriptor leaving first.
  task automatic class_order_across_ports();
    int crowded [3] = '{group_number(51), group_number(59), group_number(67)};
    int other = group_number(53);
    int cases = 0;
    program_group(crowded[0], bitmap_of(16'h0002));
    program_group(crowded[1], bitmap_of(16'h0004));
    program_group(crowded[2], bitmap_of(16'h0020));
    program_group(other, bitmap_of(16'h0020));
    for (int phase = 0; phase < 4; phase++)
      for (int late = 0; late < 4; late++) begin
        longint launch = cycle - cycle % 4 + 8 + phase;
        int k = 0;
        bit [63:0] early;
        bit [63:0] follower = descriptor_for(other);
        follower[32:30] = 3'd2;
        for (int port = 0; port < 4; port++)
          if (port != late) begin
            early = descriptor_for(crowded[k++]);
            early[32:30] = 3'd2;
            offer(port, early, launch);
          end
        offer(late, follower, launch + 1);
        wait_idle();
        if (last_accept[late] != last_accept[(late + 1) % 4] + 1 || last_accept[(late + 1) % 4] != last_accept[(late + 2) % 4])
          fail($sformatf("class order case %0d: descriptors not accepted on consecutive edges", cases));
        cases++;
      end
    $display("latency: %0d cases of one class crossing ports", cases);
  endtask

  // fanout-16 trees with the return port held, then released
  task automatic run_exhaust();
    bit [31:0] value;
    longint trees;
    set_config(2, 1'b1);
    for (int k = 0; k < 4; k++) begin
      int group = group_number(k);
      program_group(group, '1);
      traffic_groups.push_back(group);
    end
    return_hold = 1'b1;
    start_traffic(700, 1);
    foreach (last_accept[i])
      last_accept[i] = cycle;
    do
      @(posedge clk);
    while (cycle - last_accept[0] < 300 || cycle - last_accept[1] < 300 || cycle - last_accept[2] < 300
           || cycle - last_accept[3] < 300);
    if (board.splits_seen != 51)
      fail($sformatf("%0d fanout-16 trees started with the return port held, expected 51 (five pairs each)", board.splits_seen));
    reg_read_word(PAIRS, value);
    $display("exhaust: %0d trees started, PAIRS %h, %0d returns waiting", board.splits_seen, value, return_fifo.size());
    return_hold = 1'b0;
    wait_cycles(1500);
    drain();

    // trees of three pipelines hold one pair each with half 1 empty, so all but four pairs are granted
    traffic_groups.delete();
    for (int k = 0; k < 4; k++) begin
      int group = group_number(k + 4);
      program_group(group, bitmap_of(spread_mask(4 * k + 1, 3)));
      traffic_groups.push_back(group);
    end
    return_hold = 1'b1;
    trees = board.splits_seen;
    start_traffic(1000, 0);
    foreach (last_accept[i])
      last_accept[i] = cycle;
    do
      @(posedge clk);
    while (cycle - last_accept[0] < 300 || cycle - last_accept[1] < 300 || cycle - last_accept[2] < 300
           || cycle - last_accept[3] < 300);
    if (board.splits_seen - trees != 252)
      fail($sformatf("%0d narrow trees started with the return port held, expected 252", board.splits_seen - trees));
    reg_read_word(PAIRS, value);
    $display("exhaust: %0d narrow trees started, PAIRS %h", board.splits_seen - trees, value);
    return_hold = 1'b0;
    wait_cycles(300);
    drain();
    loop_capacity_cases();
    odd_pairs_held();
  endtask

  // Trees of four pipelines hold one pair and two halves each, so with the return port held the
  // path fills to two returns for each of 252 pairs, within its stated capacity. A path of 64
  // returns instead fills under fanout-6 traffic, holds an egress pipeline and stops the block.
  task automatic loop_capacity_cases();
    longint trees;
    longint still;
    traffic_groups.delete();
    for (int k = 0; k < 4; k++) begin
      int group = group_number(k + 12);
      program_group(group, bitmap_of(spread_mask(4 * k + 2, 4)));
      traffic_groups.push_back(group);
    end
    return_hold = 1'b1;
    trees = board.splits_seen;
    start_traffic(1000, 0);
    foreach (last_accept[i])
      last_accept[i] = cycle;
    do
      @(posedge clk);
    while (cycle - last_accept[0] < 300 || cycle - last_accept[1] < 300 || cycle - last_accept[2] < 300
           || cycle - last_accept[3] < 300);
    if (board.splits_seen - trees != 252 || loop_count != 504)
      fail($sformatf("%0d trees of four and %0d returns in the path with the return port held, expected 252 and 504",
                     board.splits_seen - trees, loop_count));
    $display("exhaust: %0d returns in the path, capacity %0d", loop_count, LOOP_BOUND);
    return_hold = 1'b0;
    wait_cycles(300);
    drain();

    traffic_groups.delete();
    for (int k = 0; k < 4; k++) begin
      int group = group_number(k + 16);
      program_group(group, bitmap_of(spread_mask(4 * k, 6)));
      traffic_groups.push_back(group);
    end
    loop_capacity = 64;
    loop_full_cycles = 0;
    start_traffic(1000, 0);
    foreach (last_accept[i])
      last_accept[i] = cycle;
    still = cycle;
    while (cycle - still < 300 && cycle < still + 5000) begin
      @(posedge clk);
      foreach (last_accept[i])
        if (last_accept[i] > still)
          still = last_accept[i];
    end
    if (cycle - still < 300 || loop_count != 64 || !ret_valid || ret_ready || loop_full_cycles == 0)
      fail($sformatf("a path of 64 returns did not stop the block: %0d in the path, ret_valid %b ret_ready %b",
                     loop_count, ret_valid, ret_ready));
    $display("exhaust: a path of 64 returns stopped the block for %0d cycles", cycle - still);
    traffic_on = 1'b0;
    loop_capacity = LOOP_BOUND;
    drain();
  endtask

  // With every odd pair live, a splitting return and a splitting descriptor that reach stage 5
  // together both need an even pair, and only one is granted a cycle.
  task automatic odd_pairs_held();
    int four = group_number(8);
    int eight = group_number(9);
    int sixteen = group_number(10);
    bit [127:0] odd = '0;
    int ready = 0;
    longint start;
    program_group(four, bitmap_of(16'h000F));
    program_group(eight, bitmap_of(16'h00FF));
    program_group(sixteen, '1);
    traffic_groups = '{four, four, four, four, four, four, four, eight};
    board.flow_check = 1'b0;
    park_odd = 1'b1;
    start_traffic(1000, 0);
    start = cycle;
    while (odd != '1 || ready < 4) begin
      @(posedge clk);
      odd = '0;
      ready = 0;
      foreach (parked[k]) begin
        odd[parked[k].descriptor[27:21]] = 1'b1;
        ready += !parked[k].descriptor[19] && board.residue_size(parked[k].descriptor[27:19]) == 3;
      end
      if (cycle - start > 20000) begin
        fail("the odd pairs did not all become live");
        break;
      end
    end
    traffic_on = 1'b0;
    while (cycle - last_busy < 40)
      @(posedge clk);
    reg_read_check(PAIRS);

    for (int offset = 0; offset < 4; offset++) begin
      longint launch = cycle + 3;
      foreach (parked[k])
        if (!parked[k].descriptor[19] && board.residue_size(parked[k].descriptor[27:19]) == 3) begin
          return_item item = parked[k];
          item.due = launch;
          return_fifo.push_back(item);
          parked.delete(k);
          break;
        end
      offer(0, descriptor_for(sixteen), launch + offset);
      do
        @(posedge clk);
      while (cycle - last_busy < 40);
    end
    $display("exhaust: every odd pair live, %0d returns held back", parked.size());
    park_odd = 1'b0;
    foreach (parked[k])
      return_fifo.push_back(parked[k]);
    parked.delete();
  endtask

  // the held returns come back 2 to loop_spread cycles from now, in any order
  task automatic release_parked();
    while (parked.size() != 0) begin
      int pick = $urandom_range(parked.size() - 1);
      return_item item = parked[pick];
      item.due = cycle + $urandom_range(2, loop_spread);
      item.held_back = 1'b1;
      return_inserts.push_back(item);
      parked.delete(pick);
    end
  endtask

  // One group of 16 pipelines and four of 4 in turn at T = 2, every port offering, and a path
  // that returns each handle 2 to 30 cycles after its copy. In alternate phases of 1000 cycles
  // the path holds back every return of an odd pair, so the odd pairs all go live, the
  // commitment runs low and the even returns read context bank 0 while every grant writes it.
  task automatic run_parity_hold();
    int patience = 500;
    int sixteen = group_number(3);
    int four = group_number(4);
    int held_total = 0;
    int held_peak = 0;
    longint offered_since = cycle;
    bit stopped = 1'b0;
    bit [31:0] value;
    set_config(2, 1'b1);
    program_group(sixteen, '1);
    program_group(four, bitmap_of(random_mask(4)));
    traffic_groups = '{sixteen, four, four, four, four};
    groups_in_turn = 1'b1;
    board.flow_check = 1'b0;
    loop_delay = 0;
    loop_spread = 30;
    held_taken = 0;
    start_traffic(1000, 0);

    for (int phase = 0; phase < 8 && !stopped; phase++) begin
      park_odd = phase % 2 == 0;
      if (!park_odd) begin
        held_total += parked.size();
        release_parked();
      end
      repeat (1000) begin
        @(posedge clk);
        if (parked.size() > held_peak)
          held_peak = parked.size();

        // with every egress ready, an offered return is taken within a few cycles
        if (!ret_valid)
          offered_since = cycle;
        if (cycle - offered_since > patience && cycle - last_busy > patience) begin
          fail($sformatf("no transfer at any port for %0d cycles with a return offered, phase %0d: ing_ready %b ret_ready %b egr_valid %h, %0d jobs open, %0d returns held back",
                         cycle - last_busy, phase, ing_ready, ret_ready, egr_valid, board.outstanding(), parked.size()));
          reg_read_word(PAIRS, value);
          $display("parity_hold: PAIRS %h while stopped", value);
          stopped = 1'b1;
          break;
        end
      end
      if (!park_odd && held_taken != held_total)
        fail($sformatf("%0d of the %0d held returns taken in the 1000 cycles after they were offered", held_taken, held_total));
    end

    // after a stop the returns still held are offered too
    traffic_on = 1'b0;
    park_odd = 1'b0;
    if (parked.size() != 0) begin
      held_total += parked.size();
      release_parked();
      wait_cycles(1000);
      if (held_taken != held_total)
        fail($sformatf("%0d of the %0d held returns taken in the 1000 cycles after they were offered", held_taken, held_total));
    end
    $display("parity_hold: %0d returns held back and all offered again, at most %0d at once, %0d of them taken, %0d returns in all",
             held_total, held_peak, held_taken, board.return_events);
    loop_spread = 0;
    groups_in_turn = 1'b0;
  endtask

  // threshold writes in mid-traffic, ignored values included
  task automatic run_threshold();
    bit [31:0] values [$] = '{'h102, 'h103, 'h100, 'h104, 'h107, 'h002, 'h101, 'h105, 'h106, 'h003, 'h004, 'h102};
    set_config(4, 1'b1);
    add_groups('{2, 3, 4, 5, 6, 8, 11, 16}, 1'b0);
    start_traffic(500, 1);
    wait_cycles(300);
    foreach (values[k]) begin
      reg_write_word(CONFIG, values[k]);
      wait_cycles(100);
      reg_read_check(CONFIG);
      wait_cycles(50);
    end
  endtask

  // both halves back to back, reversed and spread
  int consecutive_halves = 0;
  longint previous_return_cycle = 0;
  int previous_return_handle = -1;

  always @(posedge clk)
    if (rst_n && ret_valid && ret_ready) begin
      if (cycle == previous_return_cycle + 1 && ret_desc[27:20] == previous_return_handle[8:1]
          && ret_desc[19] != previous_return_handle[0])
        consecutive_halves++;
      previous_return_cycle = cycle;
      previous_return_handle = ret_desc[27:19];
    end

  // Every row address bit of every bank of the group table, for lookups: in each bank, row 0 and
  // the eight rows that differ from it in one bit each hold bitmaps of different pipelines, and
  // one descriptor looks up each of the 72 groups, so a lookup whose row bit is stuck or swapped
  // delivers another group's copy. Each bitmap names one of pipelines 0 to 3, so each group
  // takes one data word and its command.
  task automatic run_table_rows();
    int groups [$];
    longint start_copies;
    for (int rank = 0; rank <= 8; rank++)
      for (int bank = 0; bank < 8; bank++) begin
        int group = group_number(8 * rank + bank);
        int pipeline = rank == 0 ? 0 : 1 + (rank + bank) % 3;
        program_group(group, bitmap_of(16'(1 << pipeline)));
        groups.push_back(group);
      end
    start_copies = copies_total;
    foreach (groups[k])
      offer(k % 4, descriptor_for(groups[k]));
    wait_idle();
    if (copies_total - start_copies != groups.size())
      fail($sformatf("table rows: %0d copies for %0d descriptors of fanout 1", copies_total - start_copies, groups.size()));
  endtask

  // Group reads against the re-read. Descriptors of four groups, two in bank 2 and two in bank 5,
  // are offered on every port at full rate, and each egress pipeline takes a copy in 30% to 70%
  // of the cycles, so the pipeline stands still often and re-reads for its stage-3 jobs in every
  // second cycle of a stall. The register port reads a row of bank 2 or bank 5 back to back. A
  // read whose first cycle is a re-read leaves its row at the bank's output, so a stage-3 lookup
  // on that bank must read its own row again before it moves (Specification, Memories); a read
  // that meets the last cycle of a stall thus stalls the pipeline once more. The rows read hold
  // port 0 of every pipeline, which no looked-up group names, so a job that moved with a read
  // row's bitmap sends copies that fit no job.
  task automatic run_table_reads();
    int banks [2] = '{2, 5};
    int read_groups [2];
    bitmap_t read_bitmap = '0;
    int reads = 0;
    longint start_copies;
    set_config(3, 1'b0);
    for (int j = 0; j < 16; j++)
      read_bitmap[8 * j] = 1'b1;
    traffic_groups.delete();
    foreach (banks[b]) begin
      read_groups[b] = banks[b] + 8 * 200;
      program_group(read_groups[b], read_bitmap);
      for (int r = 1; r <= 2; r++) begin
        int group = banks[b] + 8 * (r + 3 * b);
        program_group(group, bitmap_of(random_mask(3)));
        traffic_groups.push_back(group);
      end
    end
    foreach (ready_permille[j])
      ready_permille[j] = $urandom_range(300, 700);
    ready_stall = '0;
    return_stall_permille = 0;
    withdraw_permille = 0;
    malformed_permille = 0;
    start_copies = copies_total;
    start_traffic(1000, 0);
    wait_cycles(20);
    repeat (48) begin
      reg_write_word(GROUP_CMD, 32'h4000_0000 | read_groups[reads % 2]);
      reads++;
    end
    reg_read_check(GROUP_DATA0);
    drain();
    $display("table reads: %0d group reads against %0d copies", reads, copies_total - start_copies);
  endtask

  task automatic run_halves();
    set_config(2, 1'b1);
    add_groups('{4, 5, 6, 7, 9, 12, 14, 16});
    start_traffic(300, 1);
    wait_cycles(800);
    board.flow_check = 1'b0;
    swap_permille = 500;
    wait_cycles(800);
    swap_permille = 0;
    return_stall_permille = 300;
    wait_cycles(600);
    $display("halves: %0d pairs had both halves returned on consecutive cycles", consecutive_halves);
    if (consecutive_halves == 0)
      fail("no pair had both halves returned on consecutive cycles");
  endtask

  // A duplicate that meets a new grant of its pair at stages 5 down to 1, while a stalled egress
  // pipeline holds the split that takes the pair. Two splits that reach stage 5 together take the
  // next pair of both parities, so the trees come in twos. The first two stay live, the next two
  // free their pairs again, and two more take the pairs chosen after those, which leaves the freed
  // pairs next in line for the held splits.
  task automatic stale_by_stage();
    int left = group_number(48);
    int right = group_number(49);
    int fill = group_number(50);
    int held_left = group_number(51);
    int held_right = group_number(52);
    int stalled = 12;
    int fills = LANES < 4 ? 7 : 9;
    program_group(left, bitmap_of(16'h0007));
    program_group(right, bitmap_of(16'h0070));
    program_group(fill, bitmap_of(16'h1000));
    program_group(held_left, bitmap_of(16'h7000));
    program_group(held_right, bitmap_of(16'hB000));

    for (int offset = -1; offset <= 3; offset++) begin
      return_item live [$];
      return_item duplicate;
      bit [63:0] first;
      bit [63:0] held [2];
      longint launch;
      longint resume;
      longint held_accept;
      longint duplicate_accept;
      int pair;
      int stage;
      int cause;

      // two trees that stay live
      return_release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
      offer(0, descriptor_for(left), cycle + 1);
      offer(1, descriptor_for(right), cycle + 1);
      while (return_fifo.size() < 2)
        @(posedge clk);
      live = return_fifo;
      return_fifo.delete();

      // two trees that free their pairs, with a duplicate of one return kept back
      first = descriptor_for(left);
      offer(0, first, cycle + 1);
      offer(1, descriptor_for(right), cycle + 1);
      while (return_fifo.size() < 2)
        @(posedge clk);
      foreach (return_fifo[k])
        if (return_fifo[k].descriptor[18:0] == first[18:0])
          duplicate = return_fifo[k];
      duplicate.genuine = 1'b0;
      return_release_cycle = cycle;
      while (return_fifo.size() != 0)
        @(posedge clk);
      return_release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
      while (cycle - last_busy < 20)
        @(posedge clk);

      // two more live trees
      offer(0, descriptor_for(left), cycle + 1);
      offer(1, descriptor_for(right), cycle + 1);
      while (return_fifo.size() < 2)
        @(posedge clk);
      foreach (return_fifo[k])
        live.push_back(return_fifo[k]);
      return_fifo.delete();
      while (cycle - last_busy < 20)
        @(posedge clk);

      // The stalled pipeline keeps one copy in its output register and eight in its queue. At
      // three lanes the hold rises below LANES free slots, and at four only when the copies at
      // stage 5 do not fit, so the fills stop where a split with a copy to that queue is held.
      ready_stall[stalled] = 1'b1;
      for (int k = 0; k < fills; k++)
        offer(0, descriptor_for(fill), cycle + 1 + k);

      // the held splits, and the duplicate offset edges behind them
      launch = cycle + fills + 5;
      held[0] = descriptor_for(held_left);
      held[1] = descriptor_for(held_right);
      offer(0, held[0], launch);
      offer(1, held[1], launch);
      duplicate.due = launch + offset;
      return_fifo.push_back(duplicate);
      return_release_cycle = launch + offset;
      resume = launch + 16;
      while (cycle < resume) begin
        @(posedge clk);
        if (egr_valid[stalled + 1])
          fail($sformatf("stale case at offset %0d: egr%0d offered a copy while the held splits should wait",
                         offset, stalled + 1));
      end
      ready_stall[stalled] = 1'b0;
      held_accept = last_accept[0];
      duplicate_accept = last_accept[RETURN_INTERFACE];
      if (last_accept[1] != held_accept)
        fail($sformatf("stale case at offset %0d: the held splits were accepted at cycles %0d and %0d",
                       offset, held_accept, last_accept[1]));

      while (cycle - last_busy < 20)
        @(posedge clk);
      foreach (live[k]) begin
        live[k].due = cycle;
        return_fifo.push_back(live[k]);
      end
      return_release_cycle = 0;
      wait_idle();
      wait_cycles(50);

      // stage of the duplicate at the grant
      pair = duplicate.descriptor[27:20];
      if (board.granted_pair(held[0][18:0]) != pair && board.granted_pair(held[1][18:0]) != pair)
        fail($sformatf("stale case at offset %0d: the held splits took pairs %0d and %0d, not pair %0d",
                       offset, board.granted_pair(held[0][18:0]), board.granted_pair(held[1][18:0]), pair));
      stage = 4 - int'(duplicate_accept - held_accept);
      cause = stage >= 5 ? CAUSE_NOT_PENDING : stage >= 2 ? CAUSE_STALE : CAUSE_POINTER;
      board.narrow_last_drop(duplicate.descriptor[27:19], cause);
      reg_read_check(LAST_DROP);
      reg_read_check(RET_DROP);
      $display("duplicates: duplicate at stage %0d when its pair was granted, drop cause %0d expected", stage, cause);
    end
  endtask

  // A return and its duplicate timed against new grants of their pair. The allocator keeps the
  // next pair of each parity a cycle ahead, so four descriptors are offered to reach the freed pair.
  task automatic duplicate_cases();
    int three = group_number(40);
    int four = group_number(41);
    int delays [9] = '{1, 2, 3, 4, 6, 7, 8, 9, 10};
    int again = 0;
    int served = 0;
    program_group(three, bitmap_of(16'h0007));
    program_group(four, bitmap_of(16'h000F));
    foreach (delays[k])
      for (int offset = 0; offset <= 4; offset++) begin
        return_item duplicate;
        bit [63:0] later [4];
        longint launch;
        int pair;
        return_release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
        offer(2, descriptor_for(three));
        while (return_fifo.size() == 0)
          @(posedge clk);
        launch = cycle + 3;
        pair = return_fifo[0].descriptor[27:20];
        return_fifo[0].due = launch;
        duplicate = return_fifo[0];
        duplicate.due = launch + delays[k];
        return_fifo.push_back(duplicate);
        return_release_cycle = launch;
        foreach (later[m]) begin
          later[m] = descriptor_for(three);
          offer(m, later[m], launch + 4 + offset + m);
        end
        wait_idle();
        foreach (later[m])
          if (board.granted_pair(later[m][18:0]) == pair) begin
            again++;
            break;
          end
      end

    // a duplicate that meets its pointer used again on its pair is served as the new half
    for (int attempt = 0; attempt < 8 && served == 0; attempt++) begin
      return_item duplicate;
      bit [63:0] first = descriptor_for(four);
      bit [63:0] second = descriptor_for(four);
      int pair;
      int waiting;
      second[18:0] = first[18:0];
      return_release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
      offer(2, first);
      while (return_fifo.size() < 2)
        @(posedge clk);
      duplicate = return_fifo[1];
      pair = duplicate.descriptor[27:20];
      return_release_cycle = cycle;
      wait_idle();
      return_release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
      for (int m = 0; m < attempt % 4; m++)
        offer(m, descriptor_for(three), cycle + 1 + m);
      offer(3, second, cycle + 1 + attempt % 4);
      do begin
        @(posedge clk);
        waiting = 0;
        foreach (return_fifo[k])
          waiting += return_fifo[k].descriptor[18:0] == first[18:0];
      end while (waiting < 2);
      if (board.granted_pair(second[18:0]) == pair) begin
        duplicate.due = cycle;
        return_fifo.push_front(duplicate);
        served = 1;
      end
      return_release_cycle = cycle;
      wait_idle();
    end
    $display("duplicates: pair granted again in %0d of 45 timed cases, pointer used again on its pair %0d times",
             again, served);
    return_release_cycle = 0;
  endtask

  // duplicates, early and stale returns while pairs are reused
  task automatic run_duplicates();
    return_item seen [$];
    set_config(2, 1'b1);
    board.early_service = 1'b1;
    board.flow_check = 1'b0;
    stale_by_stage();
    duplicate_cases();
    add_groups('{3, 4, 5, 6, 8, 16});
    start_traffic(300, 1);
    duplicate_permille = 500;

    // egress stalls hold the lanes, so duplicates also wait in the early stages
    foreach (ready_permille[j])
      ready_permille[j] = 750;
    repeat (40) begin
      wait_cycles(40);
      foreach (return_fifo[k])
        seen.push_back(return_fifo[k]);
      while (seen.size() > 64)
        void'(seen.pop_front());
      if (seen.size() > 8) begin
        return_item stale = seen[$urandom_range(seen.size() / 2)];
        return_item early = seen[$urandom_range(seen.size() - 1)];
        stale.due = cycle;
        early.due = cycle;
        early.descriptor[18:0] = new_pointer();
        return_fifo.push_back(stale);
        return_fifo.push_back(early);
      end
    end
    drain();
    $display("duplicates: %0d returns dropped, %0d served, %0d duplicates that may have served a later half of their packet",
             board.drop_events, board.returns_served, board.early_served);
  endtask

  // malformed and mismatched returns of live halves, malformed descriptors
  task automatic run_drops();
    int seven = group_number(44);
    int four = group_number(45);
    set_config(2, 1'b1);

    // malformed returns of live halves: half 0 of seven pipelines, half 0 of four, both halves
    program_group(seven, bitmap_of(16'h007F));
    program_group(four, bitmap_of(16'h000F));
    for (int variant = 0; variant < 3; variant++) begin
      return_release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
      offer(2, descriptor_for(variant == 1 ? four : seven));
      while (return_fifo.size() < 2)
        @(posedge clk);
      return_fifo[0].descriptor[28] = 1'b1;
      if (variant == 2)
        return_fifo[1].descriptor[28] = 1'b1;
      return_release_cycle = cycle;
      wait_idle();
      wait_cycles(50);
      reg_read_check(PAIRS);
      reg_read_check(LAST_DROP);
      reg_read_check(MALFORMED);
      reg_read_check(RET_DROP);
    end

    add_groups('{3, 4, 5, 6, 7, 8, 10, 16});
    start_traffic(300, 1);
    malformed_permille = 30;
    malformed_return_permille = 150;
    mismatch_permille = 150;
    wait_cycles(1500);
    malformed_return_permille = 0;
    mismatch_permille = 0;
    drain();
    reg_read_check(MALFORMED);
    reg_read_check(RET_DROP);
    reg_read_check(LAST_DROP);
    reg_write_word(RET_DROP, 32'h0);
    reg_write_word(MALFORMED, 32'hDEAD_BEEF);
    reg_read_check(RET_DROP);
    reg_read_check(MALFORMED);
    reg_read_check(LAST_DROP);
    $display("drops: %0d returns dropped, %0d malformed inputs", board.drop_events, board.malformed_events);
  endtask

  task automatic run_registers();
    bit [31:0] value;
    bit [15:0] mapped [13] = '{CONFIG, 16'h0010, 16'h0014, 16'h0018, 16'h001C, GROUP_CMD, MALFORMED, RET_DROP,
                               LAST_DROP, PAIRS, DESC_COUNT, RET_COUNT, COPY_COUNT};
    bit [15:0] unmapped [11] = '{16'h0004, 16'h0008, 16'h000C, 16'h0013, 16'h0024, 16'h002C, 16'h004C, 16'h0050,
                                 16'h0100, 16'h7FFC, 16'hFFFF};
    int groups [6];
    bitmap_t prune_bitmap = '0;
    longint launch;
    longint first_malformed;

    // reset values
    foreach (mapped[k])
      reg_read_check(mapped[k]);
    foreach (unmapped[k])
      reg_read_check(unmapped[k]);

    // configuration fields
    reg_write_word(CONFIG, 32'hFFFF_FFFB);
    reg_read_check(CONFIG);
    reg_write_word(CONFIG, 32'h0000_0000);
    reg_read_check(CONFIG);
    reg_write_word(CONFIG, 32'h0000_0106);
    reg_read_check(CONFIG);
    reg_write_word(CONFIG, 32'h0000_0104);
    reg_read_check(CONFIG);

    // data registers, back to back
    reg_write_word(16'h0010, 32'hA5A5_5A5A, 1'b1);
    reg_write_word(16'h0014, 32'h0123_4567, 1'b1);
    reg_write_word(16'h0018, 32'h89AB_CDEF, 1'b1);
    reg_write_word(16'h001C, 32'hFFFF_0000);
    for (int k = 0; k < 4; k++)
      reg_read_check(GROUP_DATA0 + 16'(4 * k));
    reg_write_word(GROUP_CMD, 32'h0000_05A3);
    reg_read_check(GROUP_CMD);
    reg_read_check(GROUP_DATA0);

    // unmapped and read-only addresses ignore writes
    foreach (unmapped[k])
      reg_write_word(unmapped[k], 32'hFFFF_FFFF);
    foreach (unmapped[k])
      reg_read_check(unmapped[k]);
    reg_write_word(LAST_DROP, 32'hFFFF_FFFF);
    reg_write_word(PAIRS, 32'hFFFF_FFFF);
    foreach (mapped[k])
      reg_read_check(mapped[k]);

    // groups: pipeline 5 of the last one holds only port 41, which pruning removes
    for (int k = 0; k < 5; k++) begin
      groups[k] = group_number(k + 16);
      program_group(groups[k], bitmap_of(random_mask(k == 4 ? 7 : k + 1), 1'b0));
    end
    groups[5] = group_number(21);
    prune_bitmap[41] = 1'b1;
    prune_bitmap[8*9 +: 8] = 8'h5A;
    prune_bitmap[8*12 +: 8] = 8'h81;
    program_group(groups[5], prune_bitmap);

    // table read, and a command with both bits, which only writes
    reg_write_word(GROUP_CMD, 32'h4000_0000 | groups[1]);
    for (int k = 0; k < 4; k++)
      reg_read_check(GROUP_DATA0 + 16'(4 * k));
    reg_write_word(GROUP_CMD, 32'hC000_0000 | groups[2]);
    reg_read_check(GROUP_DATA0 + 16'h4);
    reg_write_word(GROUP_CMD, 32'h4000_0000 | groups[2]);
    reg_read_check(GROUP_DATA0);
    program_group(groups[2], bitmap_of(random_mask(3), 1'b0));

    // lookups against group writes, group reads, prune changes and counter clears
    foreach (groups[k])
      traffic_groups.push_back(groups[k]);
    start_traffic(400, 2);
    wait_cycles(200);
    program_group(groups[0], bitmap_of(random_mask(2), 1'b0));
    wait_cycles(100);
    reg_write_word(GROUP_CMD, 32'h4000_0000 | groups[3]);
    for (int k = 0; k < 4; k++)
      reg_read_check(GROUP_DATA0 + 16'(4 * k));
    program_group(groups[0], bitmap_of(random_mask(4), 1'b0));
    reg_write_word(CONFIG, 32'h0000_0004);
    wait_cycles(200);
    reg_read_check(DESC_COUNT);
    reg_write_word(DESC_COUNT, 32'h0);
    reg_read_check(DESC_COUNT);
    reg_read_check(COPY_COUNT);
    reg_write_word(CONFIG, 32'h0000_0104);
    wait_cycles(200);
    reg_read_check(RET_COUNT);
    drain();

    // 30 malformed descriptors in 10 cycles
    launch = cycle + 3;
    first_malformed = board.malformed_events;
    for (int c = 0; c < 10; c++)
      for (int port = 0; port < 3; port++)
        offer(port, descriptor_for(groups[0]) | (64'h1 << (40 + $urandom_range(23))), launch + c);
    wait_idle();
    if (board.malformed_events - first_malformed != 30 || last_accept[0] > launch + 10 || last_accept[1] > launch + 10
        || last_accept[2] > launch + 10)
      $display("note: the malformed descriptors took until cycle %0d, from %0d", last_accept[0], launch);
    wait_cycles(50);
    reg_read_word(MALFORMED, value);
    if (value != 30)
      fail($sformatf("MALFORMED read %0d after 30 malformed descriptors", value));

    // malformed returns count twice
    for (int k = 0; k < 5; k++) begin
      return_item item;
      item.descriptor = with_reserved_bit({32'b0, 3'($urandom_range(7)), 3'b0, 9'($urandom_range(511)), 19'(new_pointer())});
      item.due = cycle;
      return_fifo.push_back(item);
    end
    wait_idle();
    wait_cycles(50);
    reg_read_check(MALFORMED);
    reg_read_check(RET_DROP);
    reg_read_check(LAST_DROP);
    reg_write_word(MALFORMED, 32'h0);
    reg_write_word(RET_DROP, 32'hFFFF_FFFF);
    foreach (mapped[k])
      reg_read_check(mapped[k]);
    reg_write_word(DESC_COUNT, 32'h1);
    reg_write_word(RET_COUNT, 32'h2);
    reg_write_word(COPY_COUNT, 32'h3);
    foreach (mapped[k])
      reg_read_check(mapped[k]);
  endtask

  task automatic run_core_reset();
    bit [31:0] value;
    bit acked;
    int spare = group_number(60);
    set_config(2, 1'b0);
    add_groups('{3, 4, 5, 6, 8, 12});
    program_group(spare, bitmap_of(random_mask(5)));
    start_traffic(600, 1);
    foreach (ready_permille[j])
      ready_permille[j] = 850;
    wait_cycles(600);

    // a read that starts while rst_n is low
    fork
      core_reset_pulse(14);
      begin
        wait (!rst_n);
        reg_read_word(CONFIG, value);
        if (value != 32'h104)
          fail($sformatf("CONFIG read %h across a core reset, expected the reset value 104", value));
      end
    join
    wait_cycles(500);

    // a CONFIG write in flight is performed after the release
    fork
      reg_write_word(CONFIG, 32'h0000_0003);
      begin
        wait (reg_req);
        #(0.5);
        core_reset_assert();
        repeat (12) @(posedge clk);
        #(clk_period * 0.41);
        core_reset_release();
      end
    join
    reg_read_check(CONFIG);
    wait_cycles(500);

    // a GROUP_CMD write in flight is done again after the release, with the same data
    for (int k = 0; k < 4; k++)
      reg_write_word(GROUP_DATA0 + 16'(4 * k), 32'h1111_1111 << k);
    fork
      reg_write_word(GROUP_CMD, 32'h8000_0000 | spare);
      begin
        wait (reg_req);
        #(0.5);
        core_reset_assert();
        repeat (10) @(posedge clk);
        #(clk_period * 0.41);
        core_reset_release();
      end
    join
    reg_write_word(GROUP_CMD, 32'h4000_0000 | spare);
    for (int k = 0; k < 4; k++)
      reg_read_check(GROUP_DATA0 + 16'(4 * k));
    wait_cycles(300);

    // core resets at every point of two chained reads of registers that a core reset keeps
    traffic_on = 1'b0;
    reg_write_word(GROUP_DATA0, 32'h0F0F_1234);
    reg_write_word(GROUP_DATA0 + 16'h4, 32'hA0A0_5678);
    for (int offset = 0; offset < 48; offset++) begin
      fork
        begin
          reg_access(1'b0, GROUP_DATA0, '0, value, acked, 1'b0, 1'b1);
          if (acked)
            reg_access(1'b0, GROUP_DATA0 + 16'h4, '0, value, acked, 1'b1);
          if (!acked)
            fail($sformatf("a read across a core reset %0d cycles into it was lost", offset));
        end
        begin
          wait (reg_req);
          repeat (offset) @(posedge clk);
          #(clk_period * 0.37);
          core_reset_assert();
          repeat (8) @(posedge clk);
          #(clk_period * 0.41);
          core_reset_release();
        end
      join
      wait_cycles(12);
    end
    traffic_on = 1'b1;

    // an access in the first register cycle after the release
    core_reset_pulse(10);
    reg_access(1'b0, DESC_COUNT, '0, value, acked, 1'b1);
    if (!acked)
      fail("DESC_COUNT read right after a core reset was lost");
    reg_read_check(PAIRS);
    wait_cycles(300);

    group_write_across_reset();
    offers_across_release();
  endtask

  // Data words written before a core reset and a GROUP_CMD write issued while rst_n is low, and
  // again in the first cycle after the release: the named group takes the words, and group 0,
  // which a cleared index would name, keeps its bitmap.
  task automatic group_write_across_reset();
    bitmap_t kept = bitmap_of(16'h8001);
    bitmap_t target = bitmap_of(16'h0660);
    int group = group_number(100);
    bit [31:0] value;
    traffic_on = 1'b0;
    wait_idle();
    program_group(0, kept);
    for (int k = 0; k < 4; k++)
      reg_write_word(GROUP_DATA0 + 16'(4 * k), target[32*k +: 32]);
    for (int round = 0; round < 2; round++) begin
      fork
        core_reset_pulse(12);
        begin
          if (round == 0)
            wait (!rst_n);
          else
            wait (rst_n);
          reg_write_word(GROUP_CMD, 32'h8000_0000 | group);
        end
      join
      reg_read_word(GROUP_CMD, value);
      for (int g = 0; g < 2; g++) begin
        bitmap_t expected = g == 0 ? kept : target;
        reg_write_word(GROUP_CMD, 32'h4000_0000 | (g == 0 ? 0 : group));
        for (int k = 0; k < 4; k++) begin
          reg_read_word(GROUP_DATA0 + 16'(4 * k), value);
          if (value != expected[32*k +: 32])
            fail($sformatf("group %0d word %0d read %h after a write across a core reset, expected %h",
                           g == 0 ? 0 : group, k, value, expected[32*k +: 32]));
        end
        for (int k = 0; k < 4; k++)
          reg_write_word(GROUP_DATA0 + 16'(4 * k), target[32*k +: 32]);
      end
      target = bitmap_of(16'h1818);
      for (int k = 0; k < 4; k++)
        reg_write_word(GROUP_DATA0 + 16'(4 * k), target[32*k +: 32]);
    end
    offer(1, descriptor_for(0));
    offer(2, descriptor_for(group));
    wait_idle();
  endtask

  // Every ingress port holds valid through the release, so the first transfer must meet units that
  // have left reset, and the scoreboard expects every accepted job to finish.
  task automatic offers_across_release();
    int group = group_number(100);
    traffic_on = 1'b0;
    wait_idle();
    for (int round = 0; round < 3; round++) begin
      @(posedge clk);
      #(clk_period * 0.37);
      core_reset_assert();
      repeat (4) @(posedge clk);
      for (int port = 0; port < 4; port++)
        offer(port, descriptor_for(port == 0 ? 0 : group));
      repeat (6 + round) @(posedge clk);
      #(clk_period * (0.2 + 0.3 * round));
      core_reset_release();
      wait_idle();
    end
  endtask

  task automatic run_reg_reset();
    bit [31:0] value;
    bit acked;
    set_config(3, 1'b1);
    add_groups('{2, 3, 4, 5, 6, 8});
    start_traffic(500, 1);
    wait_cycles(300);

    // resets at several points of a CONFIG write, each followed by an access in the first cycle after
    for (int offset = 0; offset < 6; offset++) begin
      fork
        reg_access(1'b1, CONFIG, offset[0] ? 32'h0000_0102 : 32'h0000_0003, value, acked);
        begin
          wait (reg_req);
          repeat (offset) @(posedge reg_clk);
          register_reset_pulse(8);
        end
      join
      reg_access(1'b0, CONFIG, '0, value, acked, 1'b1, 1'b0, 24);
      if (!acked)
        fail("CONFIG read in the first cycle after reg_rst_n was lost");
      wait_cycles(100);
    end

    // reset with no access in progress
    register_reset_pulse(9);
    reg_access(1'b0, DESC_COUNT, '0, value, acked, 1'b1, 1'b0, 24);
    if (!acked)
      fail("DESC_COUNT read in the first cycle after reg_rst_n was lost");
    wait_cycles(200);

    // reset during a read
    fork
      reg_access(1'b0, COPY_COUNT, '0, value, acked);
      begin
        wait (reg_req);
        register_reset_pulse(8);
      end
    join
    reg_read_check(CONFIG);

    // a request raised and dropped inside a register reset is no access
    reg_write_word(CONFIG, 32'h0000_0103);
    fork
      register_reset_pulse(10);
      begin
        wait (!reg_rst_n);
        @(posedge reg_clk);
        #(reg_offset);
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = CONFIG;
        reg_wdata = 32'h0000_0002;
        repeat (2) @(posedge reg_clk);
        #(reg_offset);
        reg_req = 1'b0;
      end
    join
    reg_read_check(CONFIG);

    // one raised inside the reset and held is taken once, after the release
    fork
      register_reset_pulse(10);
      begin
        wait (!reg_rst_n);
        @(posedge reg_clk);
        #(reg_offset);
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = CONFIG;
        reg_wdata = 32'h0000_0004;
        wait (reg_rst_n);
        reg_access(1'b1, CONFIG, 32'h0000_0004, value, acked, 1'b1, 1'b0, 24);
        if (!acked)
          fail("a write held from inside the register reset was not acknowledged");
      end
    join
    reg_read_check(CONFIG);
    reg_write_word(GROUP_CMD, 32'h4000_0000 | traffic_groups[2]);
    for (int k = 0; k < 4; k++)
      reg_read_check(GROUP_DATA0 + 16'(4 * k));
    wait_cycles(200);

    // test mode takes each reset from its pin, and accesses go on as before
    test_mode = 1'b1;
    reg_write_word(CONFIG, 32'h0000_0102);
    reg_read_check(CONFIG);
    test_mode = 1'b0;
    wait_cycles(50);
  endtask

  task automatic run_backpressure();
    bit stopped = 1'b1;
    int neighbours [$];
    set_config(3, 1'b1);
    add_groups('{1, 2, 3, 5, 7, 9, 12, 16});

    // groups that share a bank with the traffic, read while it waits
    foreach (traffic_groups[k]) begin
      int group = traffic_groups[k] ^ 8 * (1 << (k % 8));
      program_group(group, bitmap_of(random_mask(16)));
      neighbours.push_back(group);
    end
    foreach (ready_permille[j])
      ready_permille[j] = $urandom_range(250, 1000);
    return_stall_permille = 200;
    start_traffic(700, 1);
    wait_cycles(1500);

    // one pipeline held stops the whole block
    foreach (ready_permille[j])
      ready_permille[j] = 1000;
    ready_stall[5] = 1'b1;
    wait_cycles(150);
    fork
      repeat (350) begin
        @(posedge clk);
        if (stopped && (ingress_taken != '0 || return_taken)) begin
          fail("descriptors or returns still accepted 150 cycles after egr5_ready fell");
          stopped = 1'b0;
        end
      end
      // table reads while lookups wait in the held lanes
      foreach (neighbours[k]) begin
        reg_write_word(GROUP_CMD, 32'h4000_0000 | neighbours[k]);
        reg_read_check(GROUP_DATA0 + 16'(4 * (k % 4)));
      end
    join

    // Every queue filled to its depth three times. At T = 4 the first group is served whole and
    // names the held pipeline, and the second sends the held pipeline in its halves, so the last
    // free slots are often taken in cycles where every lane reserves there.
    set_config(4, 1'b1);
    traffic_groups = '{group_number(60), group_number(60), group_number(60), group_number(61)};
    for (int j = 0; j < 16; j++) begin
      bit [15:0] served = spread_mask(j, 1) | spread_mask(j + 5, 1) | spread_mask(j + 9, 1) | spread_mask(j + 13, 1);
      bit [15:0] halves = 16'h0003;
      for (int k = 0; halves == 16'h0003 || count_ones(halves) < 6; k++)
        if ((j + k) % 16 >= 2)
          halves[(j + k) % 16] = 1'b1;
      traffic_on = 1'b0;
      program_group(group_number(60), bitmap_of(served));
      program_group(group_number(61), bitmap_of(halves));
      traffic_on = 1'b1;
      repeat (3) begin
        ready_stall = '0;
        ready_stall[j] = 1'b1;
        wait_cycles(40);
        ready_stall = '0;
        wait_cycles(15);
      end
    end
    foreach (ready_permille[j])
      ready_permille[j] = $urandom_range(250, 1000);
    wait_cycles(600);
  endtask

  task automatic run_random();
    int fanouts [$];
    set_config($urandom_range(2, 4), 1'($urandom_range(1)));
    repeat (10)
      fanouts.push_back($urandom_range(16));
    add_groups(fanouts, 1'b0);
    foreach (offer_permille[i])
      offer_permille[i] = $urandom_range(200, 1000);
    foreach (ready_permille[j])
      ready_permille[j] = $urandom_range(400, 1000);
    source_mode = $urandom_range(2);
    traffic_on = 1'b1;
    withdraw_permille = 50;
    malformed_permille = 10;
    return_stall_permille = 100;
    duplicate_permille = 100;
    mismatch_permille = 30;
    malformed_return_permille = 30;
    loop_delay = $urandom_range(2, 12);
    for (int step = 0; step < 6; step++) begin
      wait_cycles($urandom_range(300, 600));
      case ($urandom_range(5))
        0: reg_write_word(CONFIG, $urandom_range(511));
        1: program_group(traffic_groups[$urandom_range(9)], bitmap_of(random_mask($urandom_range(16)), 1'b0));
        2: begin
          reg_read_check(COPY_COUNT);
          reg_write_word(RET_COUNT, 32'h0);
          reg_read_check(RET_COUNT);
        end
        3: core_reset_pulse($urandom_range(8, 20));
        4: register_reset_pulse($urandom_range(8, 12));
        default: reg_read_check(CONFIG);
      endcase
    end
    malformed_return_permille = 0;
    mismatch_permille = 0;
    duplicate_permille = 0;
  endtask

  // Register resets swept over a read, then core resets swept around the transfers of a queue
  // that holds five copies and around the arrival of one copy at an empty queue. Output data may
  // change only when a new copy or acknowledge is offered.
  task automatic run_reset_copy();
    int pipelines [4] = '{0, 5, 10, 15};
    int group = group_number(70);
    bit [31:0] value;
    bit acked;
    set_config(4, 1'b1);
    hold_watch = 1'b1;

    // a read whose value differs from the last one read, with reg_rst_n falling at each of its edges
    reg_write_word(GROUP_DATA0, 32'h5A5A_0001);
    for (int offset = 0; offset < 10; offset++) begin
      reg_read_check(CONFIG);
      fork
        reg_access(1'b0, GROUP_DATA0, '0, value, acked);
        begin
          wait (reg_req);
          repeat (offset) @(posedge reg_clk);
          register_reset_pulse(8);
        end
      join
      wait_cycles(20);
    end

    foreach (pipelines[k]) begin
      int p = pipelines[k];
      program_group(group, bitmap_of(16'(1 << p)));

      // a full queue drained from edge E, with the fall at E - 2 to E + 3
      for (int offset = -2; offset <= 3; offset++) begin
        ready_stall[p] = 1'b1;
        for (int n = 0; n < 5; n++)
          offer(n % 4, descriptor_for(group));
        wait_cycles(40);
        #(clk_period * 0.5);
        ready_stall[p] = 1'b0;
        repeat (offset + 2) @(posedge clk);
        #(clk_period * 0.37);
        core_reset_assert();
        repeat (10) @(posedge clk);
        #(clk_period * 0.41);
        core_reset_release();
        wait_idle();
      end

      // one copy reaching an empty queue before, at and after the ports close
      for (int offset = 0; offset < 14; offset++) begin
        offer(k, descriptor_for(group));
        repeat (offset) @(posedge clk);
        #(clk_period * 0.37);
        core_reset_assert();
        repeat (9) @(posedge clk);
        #(clk_period * 0.41);
        core_reset_release();
        wait_idle();
      end
    end
  endtask

  // A read whose request rises just after a reg_clk edge, with rst_n falling a set time later. It is
  // driven and checked at the ports alone, because either side of the reset is a correct outcome.
  task automatic read_against_reset(bit [15:0] address, real fall_ns, int cycles_low, output bit [31:0] data,
                                    output bit acked);
    acked = 1'b0;
    data = '0;
    @(posedge reg_clk);
    #(0.2);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    fork
      begin
        for (int waited = 0; waited < 60 && !acked; waited++) begin
          @(posedge reg_clk);
          if (reg_ack) begin
            acked = 1'b1;
            data = reg_rdata;
          end
        end
        #(reg_offset);
        reg_req = 1'b0;
      end
      begin
        #(fall_ns - 0.2);
        core_reset_assert();
        repeat (cycles_low) @(posedge clk);
        #(clk_period * 0.41);
        core_reset_release();
      end
    join
  endtask

  // Whether the core had acknowledged is settled when rst_n falls, so each fall time must give the
  // same value with rst_n low for 8 and for 40 cycles, either the one before the reset or the
  // reset value. reg_clk is nine clk periods here, so both lengths meet the same phase.
  task automatic run_reset_response();
    int cycles_low [2] = '{8, 40};
    bit [31:0] value [2];
    bit acked;
    int kept = 0;
    int repeated = 0;
    // reg_clk at nine clk periods, so that each fall time meets the same phase
    reg_period = 9.0 * clk_period;
    repeat (4) @(posedge reg_clk);
    for (int step = 0; step < 64; step++) begin
      real fall_ns = 0.5 + 0.625 * step;
      for (int length = 0; length < 2; length++) begin
        reg_write_word(CONFIG, 32'h0000_0003);
        wait_cycles(10);
        read_against_reset(CONFIG, fall_ns, cycles_low[length], value[length], acked);
        if (!acked)
          fail($sformatf("CONFIG read with rst_n falling %0.3f ns after the request was not acknowledged", fall_ns));
        wait_cycles(10);
      end
      if (value[0] != value[1])
        fail($sformatf("CONFIG read with rst_n falling %0.3f ns after the request gave %h for 8 cycles low and %h for 40",
                       fall_ns, value[0], value[1]));
      else if (value[0] == 32'h0000_0003)
        kept++;
      else if (value[0] == 32'h0000_0104)
        repeated++;
      else
        fail($sformatf("CONFIG read %h across a core reset, expected 003 or the reset value 104", value[0]));
    end
    if (kept == 0 || repeated == 0)
      fail($sformatf("the fall times did not cross the acknowledge: %0d reads before the reset, %0d after", kept, repeated));
  endtask

  // After a CONFIG read has left 104 on reg_rdata, a PAIRS read or a CONFIG write of the same value
  // starts and reg_rst_n falls at a point swept over it. reg_rdata may change only with an
  // acknowledge, up to the next access after the release.
  task automatic run_reg_abandon();
    bit [31:0] value;
    bit [31:0] expected;
    int abandoned = 0;
    for (int step = 0; step < 40; step++) begin
      bit write = step[0];
      string kind = "read";
      real fall_ns = 12.0 + 0.75 * step;
      bit acked = 1'b0;
      bit changed = 1'b0;
      if (write)
        kind = "write";
      reg_read_word(CONFIG, value);
      if (value != 32'h0000_0104)
        fail($sformatf("CONFIG read %h, expected 104", value));
      expected = reg_rdata;
      @(posedge reg_clk);
      #(0.2);
      reg_req = 1'b1;
      reg_write = write;
      reg_addr = write ? CONFIG : PAIRS;
      reg_wdata = 32'h0000_0104;
      fork
        begin
          #(fall_ns - 0.2);
          reg_rst_n = 1'b0;
          reg_req = 1'b0;
          repeat (12) @(posedge reg_clk);
          #(reg_period * 0.43);
          reg_rst_n = 1'b1;
        end
        begin
          bit released = 1'b0;
          int after_release = 0;
          while (after_release < 4) begin
            @(posedge reg_clk);
            if (!reg_rst_n)
              released = 1'b1;
            else if (released)
              after_release++;
            if (reg_ack) begin
              acked = 1'b1;
              expected = reg_rdata;
              #(reg_offset);
              reg_req = 1'b0;
            end
            else if (reg_rdata != expected && !changed) begin
              changed = 1'b1;
              fail($sformatf("reg_rdata became %h with no acknowledge, a %s abandoned by reg_rst_n %0.2f ns after its request, expected %h",
                             reg_rdata, kind, fall_ns, expected));
            end
          end
        end
      join
      if (!acked)
        abandoned++;
    end
    if (abandoned == 0)
      fail("no access was abandoned by the register resets");
  endtask

  // A register reset shorter than the Interface's minimum, sampled low at one reg_clk edge only,
  // leaves the register side as power-up can: accept_enable high again while reset_q is still high
  // for one edge. A CONFIG read waits on a core held in reset, with reg_req held through the
  // register reset, and the core is released at a point swept over 60 ns, so that its
  // acknowledge reaches the register side at each edge around that one. The read is then either
  // acknowledged with the reset value of CONFIG or abandoned and taken again, and reg_rdata
  // changes only with an acknowledge: after the write before it, whose acknowledge leaves zero.
  task automatic run_reg_short_reset();
    int retaken = 0;
    for (int step = 0; step < 25; step++) begin
      real release_ns = 5.0 + 2.5 * step;
      bit acked = 1'b0;
      bit [31:0] value = '0;
      int edges = 0;
      reg_write_word(CONFIG, 32'h0000_0003);
      if (reg_rdata != '0)
        fail($sformatf("reg_rdata %h after the acknowledge of a write", reg_rdata));
      wait_cycles(10);
      @(posedge clk);
      #(clk_period * 0.37);
      core_reset_assert();
      wait_cycles(4);
      @(posedge reg_clk);
      fork
        begin
          #(reg_offset);
          reg_req = 1'b1;
          reg_write = 1'b0;
          reg_addr = CONFIG;
          repeat (2) @(posedge reg_clk);
          #(reg_period * 0.31);
          reg_rst_n = 1'b0;
          @(posedge reg_clk);
          #(reg_period * 0.43);
          reg_rst_n = 1'b1;
        end
        begin
          #(release_ns);
          core_reset_release();
        end
        begin
          while (!acked && edges < 48) begin
            @(posedge reg_clk);
            edges++;
            if (reg_ack) begin
              acked = 1'b1;
              value = reg_rdata;
              #(reg_offset);
              reg_req = 1'b0;
            end
          end
        end
      join
      if (!acked)
        fail($sformatf("CONFIG read across a one-edge register reset, core released %0.1f ns after the request edge, was not acknowledged",
                       release_ns));
      else if (value != 32'h0000_0104)
        fail($sformatf("CONFIG read %h across a one-edge register reset and a core reset, expected the reset value 104", value));
      $display("short register reset: core released %0.1f ns after the request edge, acknowledged %b at edge %0d",
               release_ns, acked, edges);
      if (edges > 12)
        retaken++;
      wait_cycles(10);
    end
    if (retaken == 0)
      fail("no read was abandoned and taken again across the one-edge register resets");
  endtask

  // power-up: both resets asserted, released in either order
  // the next test of a run, from a fresh power-up
  task automatic next_test();
    final_checks();
    power_up(1'b0);
  endtask

  task automatic power_up(bit register_first);
    #(0.2);
    reg_rst_n = 1'b0;
    powering_up = 1'b1;
    board.core_reset();
    core_reset_assert();
    fork
      begin
        repeat (register_first ? 110 : 12) @(posedge clk);
        #(clk_period * 0.41);
        powering_up = 1'b0;
        core_reset_release();
      end
      begin
        repeat (9) @(posedge reg_clk);
        #(reg_period * 0.43);
        reg_rst_n = 1'b1;
      end
    join
    wait_cycles(10);
  endtask

  initial begin
    int unsigned value;
    int total_ps;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", value))
      seed = value;
    void'($urandom(seed));
    if ($value$plusargs("period_ns=%f", clk_period) && clk_period <= 0.0)
      clk_period = 1.111;
    total_ps = $rtoi(clk_period * 1000.0 + 0.5);
    clk_high = (total_ps / 2) / 1000.0;
    clk_low = (total_ps - total_ps / 2) / 1000.0;
    drive_delay = clk_period * 0.25;
    if (test_name == "random")
      reg_phase = 0.5 + $urandom_range(9000) / 1000.0 + 0.000_7 * $urandom_range(3);
    board = new;
    watchdog_ns = (test_name == "workload" ? 60000.0 : 40000.0) * (clk_period > 1.111 ? clk_period / 1.111 : 1.0);
    clocks_ready = 1'b1;
    power_up(test_name == "random" && seed[0]);

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "exhaust": begin
        run_exhaust();
        next_test();
        // the run list gives the seed that stops a block without the re-read for a blocked context read
        if (!$value$plusargs("hold_seed=%d", value))
          value = 18;
        seed = value;
        void'($urandom(seed));
        run_parity_hold();
      end
      "threshold": run_threshold();
      "halves": run_halves();
      "duplicates": run_duplicates();
      "drops": begin
        run_drops();
        next_test();
        run_table_rows();
        next_test();
        run_table_reads();
      end
      "registers": begin
        run_registers();
        next_test();
        run_reset_response();
      end
      "core_reset": begin
        run_core_reset();
        next_test();
        run_reset_copy();
      end
      "reg_reset": begin
        run_reg_reset();
        next_test();
        run_reg_abandon();
        next_test();
        run_reg_short_reset();
      end
      "backpressure": run_backpressure();
      "random": run_random();
      "reset_copy": run_reset_copy();
      "reset_response": run_reset_response();
      "reg_abandon": run_reg_abandon();
      "reg_short_reset": run_reg_short_reset();
      "parity_hold": run_parity_hold();
      "table_rows": run_table_rows();
      "table_reads": run_table_reads();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    final_checks();

    note_figure("returns_in_path_peak", loop_peak);
    note_figure("cycles", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    $finish(0);
  end

endmodule
