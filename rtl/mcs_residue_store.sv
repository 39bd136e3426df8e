module mcs_residue_store #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,
  input  logic                 advance,
  input  logic                 read_held,

  input  logic                 read_valid,
  input  logic [8:0]           read_handle,
  output logic [511:0]         residue_data,
  output logic [33:0]          context_data,

  input  logic [1:0]           grant_valid,
  input  logic [15:0]          grant_pair,
  input  logic [2*LANES-1:0]   grant_lane,
  input  logic [256*LANES-1:0] work_residue,
  input  logic [34*LANES-1:0]  work_context,
  output logic [1:0]           context_ready,
  output logic                 context_blocked
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // write data of the lane granted each parity
  logic [255:0] residue_write [2];
  logic [33:0]  context_write [2];

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      residue_write[parity] = '0;
      context_write[parity] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (grant_lane[LANES*parity + l]) begin
          residue_write[parity] = residue_write[parity] | work_residue[256*l +: 256];
          context_write[parity] = context_write[parity] | work_context[34*l +: 34];
        end
      end
    end
  end

  // bitmap banks: bank = {pair[0], half}, row = pair[7:1]
  // Both halves of a split are written with the grant, so a copy that carries
  // a handle always leaves stage 5 at or after its bitmap write.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bitmap
    localparam int PARITY = bank / 2;
    localparam int HALF = bank % 2;
    logic read_enable;

    assign read_enable = read_valid & (read_handle[1:0] == 2'(bank));

    mcs_sram_128x64 u_low (
      .clk          (clk),
      .read_enable  (read_enable),
      .read_addr    (read_handle[8:2]),
      .read_data    (residue_data[128*bank +: 64]),
      .write_enable (grant_valid[PARITY]),
      .write_addr   (grant_pair[8*PARITY+1 +: 7]),
      .write_data   (residue_write[PARITY][128*HALF +: 64])
    );

    mcs_sram_128x64 u_high (
      .clk          (clk),
      .read_enable  (read_enable),
      .read_addr    (read_handle[8:2]),
      .read_data    (residue_data[128*bank+64 +: 64]),
      .write_enable (grant_valid[PARITY]),
      .write_addr   (grant_pair[8*PARITY+1 +: 7]),
      .write_data   (residue_write[PARITY][128*HALF+64 +: 64])
    );
  end

  // context banks: bank = pair[0], row = pair[7:1]
  // A write waits in a four-entry queue while its bank is read, and a read of
  // a queued pair takes the newest queued entry instead of the macro. A return
  // held at stage 3 keeps the context read in the cycle that it moved. One
  // held at stage 2 reads its bank in every cycle, so a read that keeps a
  // queued write out raises context_blocked, and the allocator follows a
  // stalled cycle with a re-read, which leaves the bank to the queue.
  logic [33:0] context_read [2];
  logic [1:0]  forward_hit;
  logic [33:0] forward_data [2];
  logic [1:0]  read_blocked;

  for (genvar parity = 0; parity < 2; parity++) begin : g_context
    logic [2:0]  count_q;
    logic [1:0]  head_q;
    logic [1:0]  tail_q;
    logic [6:0]  entry_row [4];
    logic [33:0] entry_data [4];
    logic [3:0]  entry_valid;
    logic [3:0]  entry_hit;
    logic        read_enable;
    logic        write_enable;
    logic        push;
    logic [6:0]  write_row;
    logic [33:0] write_data;

    assign push = grant_valid[parity];
    assign read_enable = ~read_held & read_valid & (read_handle[1] == parity[0]);
    assign write_enable = ~read_enable & (count_q != 3'd0);
    assign read_blocked[parity] = read_enable & (count_q != 3'd0);
    assign write_row = entry_row[head_q];
    assign write_data = entry_data[head_q];

    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic        entry_clk;
      logic [6:0]  row_q;
      logic [33:0] data_q;

      mcs_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push & (tail_q == 2'(e))),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        row_q <= grant_pair[8*parity+1 +: 7];
        data_q <= context_write[parity];
      end

      assign entry_row[e] = row_q;
      assign entry_data[e] = data_q;
      assign entry_valid[e] = 3'(2'(2'(e) - head_q)) < count_q;
      assign entry_hit[e] = entry_valid[e] & (entry_row[e] == read_handle[8:2]);
    end

    // the newest matching entry wins
    always_comb begin
      logic [1:0] index;
      forward_hit[parity] = 1'b0;
      forward_data[parity] = '0;
      for (int k = 0; k < 4; k++) begin
        index = head_q + 2'(k);
        if (entry_hit[index]) begin
          forward_hit[parity] = 1'b1;
          forward_data[parity] = entry_data[index];
        end
      end
    end

    // the ready flag is a flop, and the late push only selects counts made without it
    logic [2:0] count_kept;
    logic [2:0] count_pushed;
    logic       ready_q;

    assign count_kept = count_q - 3'(write_enable);
    assign count_pushed = count_kept + 3'd1;

    always_ff @(posedge clk) begin
      if (reset_q) begin
        count_q <= 3'd0;
        head_q <= 2'd0;
        tail_q <= 2'd0;
        ready_q <= 1'b1;
      end else begin
        count_q <= push ? count_pushed : count_kept;
        head_q <= head_q + 2'(write_enable);
        tail_q <= tail_q + 2'(push);
        ready_q <= push ? (count_pushed != 3'd4) : (count_kept != 3'd4);
      end
    end

    assign context_ready[parity] = ready_q;

    mcs_sram_256x34 u_context (
      .clk        (clk),
      .enable     (read_enable | write_enable),
      .write      (~read_enable),
      .addr       (read_enable ? {1'b0, read_handle[8:2]} : {1'b0, write_row}),
      .write_data (write_data),
      .read_data  (context_read[parity])
    );
  end

  assign context_blocked = |read_blocked;

  // stage 3 context
  logic        fresh_q;
  logic        read_parity_q;
  logic        hit_q;
  logic [33:0] hit_data_q;
  logic [33:0] held_q;
  logic        read_clk;
  logic        held_clk;

  mcs_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  mcs_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (fresh_q),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge clk) begin
    fresh_q <= advance;
  end

  always_ff @(posedge read_clk) begin
    read_parity_q <= read_handle[1];
    hit_q <= forward_hit[read_handle[1]];
    hit_data_q <= forward_data[read_handle[1]];
  end

  always_ff @(posedge held_clk) begin
    held_q <= context_data;
  end

  always_comb begin
    if (~fresh_q) begin
      context_data = held_q;
    end else if (hit_q) begin
      context_data = hit_data_q;
    end else begin
      context_data = context_read[read_parity_q];
    end
  end

endmodule
