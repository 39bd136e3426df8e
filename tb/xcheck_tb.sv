`timescale 1ns/1ps

module xcheck_tb;

  localparam int LAST_CYCLE = 1000;
  localparam int CONTROLS = 22;

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #0.5555 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  // ports
  logic [3:0] ing_valid = '0;
  logic [4*64-1:0] ing_desc = '0;
  wire [3:0] ing_ready;
  logic ret_valid = 1'b0;
  logic [63:0] ret_desc = '0;
  wire ret_ready;
  wire [15:0] egr_valid;
  wire [16*40-1:0] egr_copy;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [31:0] scan_out;

  mcs dut (
    .clk(clk), .rst_n(rst_n),
    .ing0_valid(ing_valid[0]), .ing0_ready(ing_ready[0]), .ing0_desc(ing_desc[0*64 +: 64]),
    .ing1_valid(ing_valid[1]), .ing1_ready(ing_ready[1]), .ing1_desc(ing_desc[1*64 +: 64]),
    .ing2_valid(ing_valid[2]), .ing2_ready(ing_ready[2]), .ing2_desc(ing_desc[2*64 +: 64]),
    .ing3_valid(ing_valid[3]), .ing3_ready(ing_ready[3]), .ing3_desc(ing_desc[3*64 +: 64]),
    .ret_valid(ret_valid), .ret_ready(ret_ready), .ret_desc(ret_desc),
    .egr0_valid(egr_valid[0]), .egr0_ready(1'b1), .egr0_copy(egr_copy[0*40 +: 40]),
    .egr1_valid(egr_valid[1]), .egr1_ready(1'b1), .egr1_copy(egr_copy[1*40 +: 40]),
    .egr2_valid(egr_valid[2]), .egr2_ready(1'b1), .egr2_copy(egr_copy[2*40 +: 40]),
    .egr3_valid(egr_valid[3]), .egr3_ready(1'b1), .egr3_copy(egr_copy[3*40 +: 40]),
    .egr4_valid(egr_valid[4]), .egr4_ready(1'b1), .egr4_copy(egr_copy[4*40 +: 40]),
    .egr5_valid(egr_valid[5]), .egr5_ready(1'b1), .egr5_copy(egr_copy[5*40 +: 40]),
    .egr6_valid(egr_valid[6]), .egr6_ready(1'b1), .egr6_copy(egr_copy[6*40 +: 40]),
    .egr7_valid(egr_valid[7]), .egr7_ready(1'b1), .egr7_copy(egr_copy[7*40 +: 40]),
    .egr8_valid(egr_valid[8]), .egr8_ready(1'b1), .egr8_copy(egr_copy[8*40 +: 40]),
    .egr9_valid(egr_valid[9]), .egr9_ready(1'b1), .egr9_copy(egr_copy[9*40 +: 40]),
    .egr10_valid(egr_valid[10]), .egr10_ready(1'b1), .egr10_copy(egr_copy[10*40 +: 40]),
    .egr11_valid(egr_valid[11]), .egr11_ready(1'b1), .egr11_copy(egr_copy[11*40 +: 40]),
    .egr12_valid(egr_valid[12]), .egr12_ready(1'b1), .egr12_copy(egr_copy[12*40 +: 40]),
    .egr13_valid(egr_valid[13]), .egr13_ready(1'b1), .egr13_copy(egr_copy[13*40 +: 40]),
    .egr14_valid(egr_valid[14]), .egr14_ready(1'b1), .egr14_copy(egr_copy[14*40 +: 40]),
    .egr15_valid(egr_valid[15]), .egr15_ready(1'b1), .egr15_copy(egr_copy[15*40 +: 40]),
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .reg_req(reg_req), .reg_write(reg_write),
    .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(32'b0), .scan_out(scan_out)
  );

  // unknown control outputs, checked on both falling edges
  wire [CONTROLS-1:0] control = {reg_ack, egr_valid, ret_ready, ing_ready};
  logic checking = 1'b0;
  integer cycle = 0;
  integer first_unknown [CONTROLS + 32];

  initial begin
    for (int b = 0; b < CONTROLS + 32; b++) begin
      first_unknown[b] = -1;
    end
  end

  always @(posedge clk) begin
    if (checking) begin
      cycle = cycle + 1;
    end
  end

  always @(negedge clk or negedge reg_clk) begin
    if (checking) begin
      for (int b = 0; b < CONTROLS + 32; b++) begin
        if (first_unknown[b] < 0 && ((b < CONTROLS) ? (control[b] !== 1'b0 && control[b] !== 1'b1)
                                                    : (scan_out[b - CONTROLS] !== 1'b0 && scan_out[b - CONTROLS] !== 1'b1))) begin
          first_unknown[b] = cycle;
        end
      end
    end
  end

  // every egress ready is high, and each copy that carries a handle goes back as a return
  integer copies = 0;
  integer descriptors = 0;
  integer returns = 0;
  logic [63:0] return_queue [16];
  integer queued = 0;

  always @(negedge clk) begin
    if (checking) begin
      for (int j = 0; j < 16; j++) begin
        if (egr_valid[j] === 1'b1) begin
          copies = copies + 1;
          if (egr_copy[40*j + 30] === 1'b1 && queued < 16) begin
            return_queue[queued] = {31'b0, egr_copy[40*j + 19 +: 3], 2'b0, egr_copy[40*j + 31 +: 9], egr_copy[40*j +: 19]};
            queued = queued + 1;
          end
        end
      end
    end
  end

  task automatic timeout(input string what);
    $display("TIMEOUT %s at cycle %0d", what, cycle);
    $finish(0);
  endtask

  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata);
    integer waited = 0;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    @(negedge reg_clk);
    while (reg_ack !== 1'b1) begin
      if (waited == 64) timeout("register access");
      waited = waited + 1;
      @(negedge reg_clk);
    end
    rdata = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
  endtask

  task automatic offer(input int port, input logic [63:0] desc);
    integer waited = 0;
    @(negedge clk);
    ing_valid[port] = 1'b1;
    ing_desc[64*port +: 64] = desc;
    while (ing_ready[port] !== 1'b1) begin
      if (waited == 200) timeout("ingress transfer");
      waited = waited + 1;
      @(negedge clk);
    end
    @(negedge clk);
    ing_valid[port] = 1'b0;
    descriptors = descriptors + 1;
  endtask

  // return port, in copy order
  initial begin
    integer served;
    integer waited;
    served = 0;
    forever begin
      @(negedge clk);
      if (served < queued) begin
        ret_valid = 1'b1;
        ret_desc = return_queue[served];
        waited = 0;
        while (ret_ready !== 1'b1) begin
          if (waited == 200) timeout("return transfer");
          waited = waited + 1;
          @(negedge clk);
        end
        @(negedge clk);
        ret_valid = 1'b0;
        served = served + 1;
        returns = returns + 1;
      end
    end
  end

  // descriptor: pointer [18:0], group [29:19], class [32:30], source port [39:33]
  function automatic logic [63:0] descriptor(input int pointer, input int group);
    return {24'b0, 7'd127, 3'd1, 11'(group), 19'(pointer)};
  endfunction

  logic [31:0] value;
  logic [31:0] copy_count;
  logic [31:0] descriptor_count;
  logic [31:0] return_count;
  logic [31:0] pairs;

  initial begin
    // both resets with every input known
    repeat (12) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    checking = 1'b1;

    // group 5 to pipelines 0 and 1, group 6 to pipelines 2 to 7, threshold 2
    access(1'b1, 16'h0010, 32'h0000_0101, value);
    access(1'b1, 16'h0014, 32'h0, value);
    access(1'b1, 16'h0018, 32'h0, value);
    access(1'b1, 16'h001C, 32'h0, value);
    access(1'b1, 16'h0020, 32'h8000_0005, value);
    access(1'b1, 16'h0010, 32'h0101_0000, value);
    access(1'b1, 16'h0014, 32'h0101_0101, value);
    access(1'b1, 16'h0020, 32'h8000_0006, value);
    access(1'b1, 16'h0000, 32'h0000_0102, value);
    access(1'b0, 16'h0000, 32'h0, value);
    $display("READ CONFIG %h", value);

    // three descriptors, one of which splits
    fork
      offer(0, descriptor(1, 5));
      offer(1, descriptor(2, 6));
      offer(2, descriptor(3, 5));
    join
    repeat (100) @(posedge clk);

    access(1'b0, 16'h0040, 32'h0, descriptor_count);
    access(1'b0, 16'h0044, 32'h0, return_count);
    access(1'b0, 16'h0048, 32'h0, copy_count);
    access(1'b0, 16'h003C, 32'h0, pairs);
    $display("READ DESC_COUNT %h RET_COUNT %h COPY_COUNT %h PAIRS %h",
             descriptor_count, return_count, copy_count, pairs);
    while (cycle < LAST_CYCLE) @(posedge clk);

    $display("TRAFFIC cycles %0d descriptors %0d returns %0d copies %0d", cycle, descriptors, returns, copies);
    for (int b = 0; b < CONTROLS + 32; b++) begin
      if (b < 4) $write("RESULT ing%0d_ready", b);
      else if (b == 4) $write("RESULT ret_ready");
      else if (b < 21) $write("RESULT egr%0d_valid", b - 5);
      else if (b == 21) $write("RESULT reg_ack");
      else $write("RESULT scan_out[%0d]", b - CONTROLS);
      if (first_unknown[b] < 0) $display(" known");
      else $display(" unknown from cycle %0d", first_unknown[b]);
    end
    $display("DONE");
    $finish(0);
  end

  initial begin
    #100us;
    timeout("simulation");
  end

endmodule
