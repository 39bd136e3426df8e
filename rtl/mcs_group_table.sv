module mcs_group_table #(
  parameter int LANES = 4,
  localparam int DESC_LANES = LANES - 1
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_enable,

  input  logic [DESC_LANES-1:0]    read_valid,
  input  logic [11*DESC_LANES-1:0] read_group,
  input  logic [16*DESC_LANES-1:0] bank_busy,
  output logic [1023:0]            table_data,
  output logic [7:0]               blocked_banks,
  output logic                     table_hold,
  output logic                     table_reread,

  input  logic                     group_request,
  input  logic                     group_write,
  input  logic [10:0]              group_index,
  input  logic [127:0]             group_write_data,
  output logic                     group_done,
  output logic [127:0]             group_read_data
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // register access
  // The access takes its bank in the first cycle of the request. A stage 2
  // lookup on that bank is held for the cycle, and a stage 3 lookup on it
  // reads its bank again before it moves.
  logic       served_q;
  logic [7:0] stage2_busy;
  logic [7:0] stage3_busy;
  logic [7:0] access_bank;
  logic       access;
  logic       read_pending_q;
  logic [7:0] read_bank_q;
  logic       done_q;

  always_comb begin
    stage2_busy = '0;
    stage3_busy = '0;
    for (int l = 0; l < DESC_LANES; l++) begin
      stage2_busy = stage2_busy | bank_busy[16*l +: 8];
      stage3_busy = stage3_busy | bank_busy[16*l+8 +: 8];
    end
  end

  always_comb begin
    access_bank = '0;
    access_bank[group_index[2:0]] = 1'b1;
  end

  assign access = group_request & ~served_q;
  assign blocked_banks = access_bank & {8{access}};
  assign table_hold = access & (|(access_bank & stage2_busy));
  assign table_reread = access & (|(access_bank & stage3_busy));

  always_ff @(posedge clk) begin
    if (reset_q) begin
      served_q <= 1'b0;
      read_pending_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      served_q <= group_request & (served_q | access);
      read_pending_q <= access;
      done_q <= read_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_bank_q <= access_bank;
    end
  end

  // banks: bank = group[2:0], row = group[10:3]
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic       lookup;
    logic [7:0] lookup_row;
    logic       own_access;

    always_comb begin
      lookup = 1'b0;
      lookup_row = '0;
      for (int l = 0; l < DESC_LANES; l++) begin
        if (read_valid[l] & (read_group[11*l +: 3] == 3'(bank))) begin
          lookup = 1'b1;
          lookup_row = lookup_row | read_group[11*l+3 +: 8];
        end
      end
    end

    assign own_access = access & access_bank[bank];

    mcs_sram_256x128 u_macro (
      .clk        (clk),
      .enable     (lookup | own_access),
      .write      (own_access & group_write),
      .addr       (own_access ? group_index[10:3] : lookup_row),
      .write_data (group_write_data),
      .read_data  (table_data[128*bank +: 128])
    );
  end

  // read data for the register port
  logic         capture_clk;
  logic [127:0] read_data_q;
  logic [127:0] read_select;

  mcs_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending_q),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_comb begin
    read_select = '0;
    for (int bank = 0; bank < 8; bank++) begin
      read_select = read_select | ({128{read_bank_q[bank]}} & table_data[128*bank +: 128]);
    end
  end

  always_ff @(posedge capture_clk) begin
    read_data_q <= read_select;
  end

  assign group_done = done_q;
  assign group_read_data = read_data_q;

endmodule
