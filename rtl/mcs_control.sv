module mcs_control (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         request,
  input  logic         request_write,
  input  logic [15:0]  request_addr,
  input  logic [31:0]  request_wdata,
  output logic         acknowledge,
  output logic [31:0]  response_data,
  output logic [2:0]   threshold,
  output logic         prune_enable,
  output logic         group_request,
  output logic         group_write,
  output logic [10:0]  group_index,
  output logic [127:0] group_write_data,
  input  logic         group_done,
  input  logic [127:0] group_read_data,
  input  logic [2:0]   malformed_events,
  input  logic [2:0]   descriptor_events,
  input  logic         return_event,
  input  logic [15:0]  copy_events,
  input  logic         drop_valid,
  input  logic [8:0]   drop_handle,
  input  logic [2:0]   drop_cause,
  input  logic [8:0]   free_pairs,
  input  logic [8:0]   uncommitted_pairs
);

  // register map
  localparam logic [15:0] ADDR_CONFIG = 16'h0000;
  localparam logic [15:0] ADDR_GROUP_DATA0 = 16'h0010;
  localparam logic [15:0] ADDR_GROUP_DATA1 = 16'h0014;
  localparam logic [15:0] ADDR_GROUP_DATA2 = 16'h0018;
  localparam logic [15:0] ADDR_GROUP_DATA3 = 16'h001C;
  localparam logic [15:0] ADDR_GROUP_CMD = 16'h0020;
  localparam logic [15:0] ADDR_MALFORMED = 16'h0030;
  localparam logic [15:0] ADDR_RET_DROP = 16'h0034;
  localparam logic [15:0] ADDR_LAST_DROP = 16'h0038;
  localparam logic [15:0] ADDR_PAIRS = 16'h003C;
  localparam logic [15:0] ADDR_DESC_COUNT = 16'h0040;
  localparam logic [15:0] ADDR_RET_COUNT = 16'h0044;
  localparam logic [15:0] ADDR_COPY_COUNT = 16'h0048;

  localparam int SELECT_CONFIG = 0;
  localparam int SELECT_GROUP_DATA0 = 1;
  localparam int SELECT_GROUP_CMD = 5;
  localparam int SELECT_MALFORMED = 6;
  localparam int SELECT_RET_DROP = 7;
  localparam int SELECT_LAST_DROP = 8;
  localparam int SELECT_PAIRS = 9;
  localparam int SELECT_DESC_COUNT = 10;
  localparam int SELECT_RET_COUNT = 11;
  localparam int SELECT_COPY_COUNT = 12;
  localparam int REGISTERS = 13;

  localparam int COUNT_MALFORMED = 0;
  localparam int COUNT_RET_DROP = 1;
  localparam int COUNT_DESC = 2;
  localparam int COUNT_RET = 3;
  localparam int COUNT_COPY = 4;
  localparam int COUNTERS = 5;

  localparam logic [2:0] THRESHOLD_RESET = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    TABLE,
    CONFIRM,
    ACKNOWLEDGE
  } state_t;

  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [4:0] increment);
    logic [32:0] sum;
    sum = {1'b0, count} + {28'd0, increment};
    saturating_add = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [1:0] pair_sum [8];
    logic [2:0] quad_sum [4];
    logic [3:0] octet_sum [2];
    for (int i = 0; i < 8; i++) begin
      pair_sum[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quad_sum[i] = {1'b0, pair_sum[2*i]} + {1'b0, pair_sum[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octet_sum[i] = {1'b0, quad_sum[2*i]} + {1'b0, quad_sum[2*i+1]};
    end
    count_ones = {1'b0, octet_sum[0]} + {1'b0, octet_sum[1]};
  endfunction

  logic                 reset_q;
  state_t               state_q;
  logic                 request_sync;
  logic                 abandon_q;
  logic                 acknowledge_q;
  logic                 command_write_q;
  logic [15:0]          command_addr_q;
  logic [31:0]          command_wdata_q;
  logic [REGISTERS-1:0] select_q;
  logic [REGISTERS-1:0] select;
  logic [31:0]          response_q;
  logic [31:0]          read_value [REGISTERS];
  logic [31:0]          read_data;
  logic                 capture;
  logic                 write_strobe;
  logic                 table_command;
  logic                 table_return;
  logic                 confirmed;
  logic                 command_clk;
  logic                 response_clk;

  logic [2:0]           threshold_q;
  logic                 prune_q;
  logic [31:0]          group_data [4];
  logic [10:0]          group_index_q;
  logic                 group_request_q;
  logic                 group_write_q;

  logic [2:0]           malformed_q;
  logic [2:0]           descriptor_q;
  logic                 return_q;
  logic [15:0]          copy_q;
  logic [4:0]           copy_increment_q;
  logic                 drop_valid_q;
  logic [8:0]           drop_handle_q;
  logic [2:0]           drop_cause_q;
  logic [8:0]           free_pairs_q;
  logic [8:0]           uncommitted_pairs_q;
  logic                 last_valid_q;
  logic [8:0]           last_handle_q;
  logic [2:0]           last_cause_q;
  logic [4:0]           increment [COUNTERS];
  logic [COUNTERS-1:0]  clear;
  logic [31:0]          count [COUNTERS];

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  mcs_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // command capture
  // the request data is held while request is up and is sampled only after
  // request_sync has risen
  assign capture = (state_q == IDLE) & request_sync;

  mcs_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write_q <= request_write;
    command_addr_q <= request_addr;
    command_wdata_q <= request_wdata;
  end

  // address decode
  always_comb begin
    select = '0;
    select[SELECT_CONFIG] = command_addr_q == ADDR_CONFIG;
    select[SELECT_GROUP_DATA0] = command_addr_q == ADDR_GROUP_DATA0;
    select[SELECT_GROUP_DATA0 + 1] = command_addr_q == ADDR_GROUP_DATA1;
    select[SELECT_GROUP_DATA0 + 2] = command_addr_q == ADDR_GROUP_DATA2;
    select[SELECT_GROUP_DATA0 + 3] = command_addr_q == ADDR_GROUP_DATA3;
    select[SELECT_GROUP_CMD] = command_addr_q == ADDR_GROUP_CMD;
    select[SELECT_MALFORMED] = command_addr_q == ADDR_MALFORMED;
    select[SELECT_RET_DROP] = command_addr_q == ADDR_RET_DROP;
    select[SELECT_LAST_DROP] = command_addr_q == ADDR_LAST_DROP;
    select[SELECT_PAIRS] = command_addr_q == ADDR_PAIRS;
    select[SELECT_DESC_COUNT] = command_addr_q == ADDR_DESC_COUNT;
    select[SELECT_RET_COUNT] = command_addr_q == ADDR_RET_COUNT;
    select[SELECT_COPY_COUNT] = command_addr_q == ADDR_COPY_COUNT;
  end

  always_ff @(posedge clk) begin
    select_q <= select;
  end

  assign write_strobe = (state_q == EXECUTE) & command_write_q;
  assign table_command = select_q[SELECT_GROUP_CMD] & (command_wdata_q[31] | command_wdata_q[30]);
  assign table_return = (state_q == TABLE) & group_done;

  // command sequence
  // acknowledge only if request_sync stayed high from the capture on, because
  // after a core reset request_sync can still show an access that has already
  // ended, and the next access may rise while that stale command runs
  assign confirmed = !abandon_q & request_sync;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (request_sync & !acknowledge_q) begin
            state_q <= DECODE;
          end
        end
        DECODE: begin
          state_q <= EXECUTE;
        end
        EXECUTE: begin
          if (command_write_q & table_command) begin
            state_q <= TABLE;
          end else begin
            state_q <= CONFIRM;
          end
        end
        TABLE: begin
          if (group_done) begin
            state_q <= CONFIRM;
          end
        end
        CONFIRM: begin
          if (confirmed) begin
            state_q <= ACKNOWLEDGE;
          end else begin
            state_q <= IDLE;
          end
        end
        ACKNOWLEDGE: begin
          if (!request_sync) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q | (state_q == IDLE)) begin
      abandon_q <= 1'b0;
    end else begin
      abandon_q <= abandon_q | !request_sync;
    end
  end

  // A core reset leaves an acknowledge that is already up until the request falls, and no command
  // starts while it is up. The register side may still be sampling response_data, so the command
  // must not run again. The falling request clears it at power-up, since reg_rst_n is low then.
  always_ff @(posedge clk) begin
    if ((state_q == CONFIRM) & !reset_q) begin
      acknowledge_q <= confirmed;
    end else if (!request_sync) begin
      acknowledge_q <= 1'b0;
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (reset_q) begin
      threshold_q <= THRESHOLD_RESET;
      prune_q <= 1'b1;
    end else if (write_strobe & select_q[SELECT_CONFIG]) begin
      if ((command_wdata_q[2:0] >= 3'd2) & (command_wdata_q[2:0] <= 3'd4)) begin
        threshold_q <= command_wdata_q[2:0];
      end
      prune_q <= command_wdata_q[8];
    end
  end

  // group table staging
  always_ff @(posedge clk) begin
    if (reset_q) begin
      group_index_q <= '0;
    end else if (write_strobe & select_q[SELECT_GROUP_CMD]) begin
      group_index_q <= command_wdata_q[10:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      group_request_q <= 1'b0;
      group_write_q <= 1'b0;
    end else if (write_strobe & table_command) begin
      group_request_q <= 1'b1;
      group_write_q <= command_wdata_q[31];
    end else if (table_return) begin
      group_request_q <= 1'b0;
    end
  end

  // the data words keep their value through a core reset, so a table write
  // repeated after the reset writes the same bitmap
  for (genvar word = 0; word < 4; word++) begin : g_group_data
    logic        data_clk;
    logic        data_enable;
    logic        data_load;
    logic [31:0] data_q;

    assign data_load = write_strobe & select_q[SELECT_GROUP_DATA0 + word];
    assign data_enable = data_load | (table_return & !group_write_q);

    mcs_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_enable),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (data_load) begin
        data_q <= command_wdata_q;
      end else begin
        data_q <= group_read_data[32*word +: 32];
      end
    end

    assign group_data[word] = data_q;
  end

  // event capture
  always_ff @(posedge clk) begin
    if (reset_q) begin
      malformed_q <= '0;
      descriptor_q <= '0;
      return_q <= 1'b0;
      copy_q <= '0;
      drop_valid_q <= 1'b0;
    end else begin
      malformed_q <= malformed_events;
      descriptor_q <= descriptor_events;
      return_q <= return_event;
      copy_q <= copy_events;
      drop_valid_q <= drop_valid;
    end
  end

  always_ff @(posedge clk) begin
    drop_handle_q <= drop_handle;
    drop_cause_q <= drop_cause;
    free_pairs_q <= free_pairs;
    uncommitted_pairs_q <= uncommitted_pairs;
  end

  // copies take one more stage for the population count
  always_ff @(posedge clk) begin
    if (reset_q | clear[COUNT_COPY]) begin
      copy_increment_q <= '0;
    end else begin
      copy_increment_q <= count_ones(copy_q);
    end
  end

  // last drop
  always_ff @(posedge clk) begin
    if (reset_q) begin
      last_valid_q <= 1'b0;
      last_handle_q <= '0;
      last_cause_q <= '0;
    end else if (drop_valid_q) begin
      last_valid_q <= 1'b1;
      last_handle_q <= drop_handle_q;
      last_cause_q <= drop_cause_q;
    end
  end

  // counters
  // a clear drops the events already captured, which belong to earlier
  // cycles, and keeps those captured at the clear edge
  assign increment[COUNT_MALFORMED] = {2'd0, malformed_q};
  assign increment[COUNT_RET_DROP] = {4'd0, drop_valid_q};
  assign increment[COUNT_DESC] = {2'd0, descriptor_q};
  assign increment[COUNT_RET] = {4'd0, return_q};
  assign increment[COUNT_COPY] = copy_increment_q;

  assign clear[COUNT_MALFORMED] = write_strobe & select_q[SELECT_MALFORMED];
  assign clear[COUNT_RET_DROP] = write_strobe & select_q[SELECT_RET_DROP];
  assign clear[COUNT_DESC] = write_strobe & select_q[SELECT_DESC_COUNT];
  assign clear[COUNT_RET] = write_strobe & select_q[SELECT_RET_COUNT];
  assign clear[COUNT_COPY] = write_strobe & select_q[SELECT_COPY_COUNT];

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        count_clk;
    logic        count_enable;
    logic [31:0] count_q;

    assign count_enable = reset_q | clear[index] | (increment[index] != '0);

    mcs_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_enable),
      .test_enable (test_enable),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (reset_q | clear[index]) begin
        count_q <= '0;
      end else begin
        count_q <= saturating_add(count_q, increment[index]);
      end
    end

    assign count[index] = count_q;
  end

  // read data
  assign read_value[SELECT_CONFIG] = {23'd0, prune_q, 5'd0, threshold_q};
  assign read_value[SELECT_GROUP_DATA0] = group_data[0];
  assign read_value[SELECT_GROUP_DATA0 + 1] = group_data[1];
  assign read_value[SELECT_GROUP_DATA0 + 2] = group_data[2];
  assign read_value[SELECT_GROUP_DATA0 + 3] = group_data[3];
  assign read_value[SELECT_GROUP_CMD] = {21'd0, group_index_q};
  assign read_value[SELECT_MALFORMED] = count[COUNT_MALFORMED];
  assign read_value[SELECT_RET_DROP] = count[COUNT_RET_DROP];
  assign read_value[SELECT_LAST_DROP] = {last_valid_q, 12'd0, last_cause_q, 7'd0, last_handle_q};
  assign read_value[SELECT_PAIRS] = {7'd0, uncommitted_pairs_q, 7'd0, free_pairs_q};
  assign read_value[SELECT_DESC_COUNT] = count[COUNT_DESC];
  assign read_value[SELECT_RET_COUNT] = count[COUNT_RET];
  assign read_value[SELECT_COPY_COUNT] = count[COUNT_COPY];

  always_comb begin
    read_data = '0;
    for (int i = 0; i < REGISTERS; i++) begin
      read_data = read_data | ({32{select_q[i]}} & read_value[i]);
    end
  end

  // a write acknowledges with zero
  mcs_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (state_q == EXECUTE),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (command_write_q) begin
      response_q <= '0;
    end else begin
      response_q <= read_data;
    end
  end

  // outputs
  assign acknowledge = acknowledge_q;
  assign response_data = response_q;
  assign threshold = threshold_q;
  assign prune_enable = prune_q;
  assign group_request = group_request_q;
  assign group_write = group_write_q;
  assign group_index = group_index_q;
  assign group_write_data = {group_data[3], group_data[2], group_data[1], group_data[0]};

endmodule
