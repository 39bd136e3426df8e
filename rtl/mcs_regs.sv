module mcs_regs (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        test_enable,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_data
);

  logic        reset;
  logic        port_enable;
  logic        accept_enable;
  logic        reset_q;
  logic        acknowledge_sync;
  logic        request_q;
  logic        ack_q;
  logic        request_write_q;
  logic [15:0] request_addr_q;
  logic [31:0] request_wdata_q;
  logic [31:0] rdata_q;
  logic        capture;
  logic        start;
  logic        finish;
  logic        capture_clk;
  logic        response_clk;

  // reset and crossing
  mcs_reset_sync #(.ACCEPT_ON_FALL(1'b1)) u_reset_sync (
    .clk           (reg_clk),
    .rst_n         (reg_rst_n),
    .test_mode     (test_mode),
    .reset         (reset),
    .port_enable   (port_enable),
    .accept_enable (accept_enable)
  );

  always_ff @(posedge reg_clk) begin
    reset_q <= reset;
  end

  mcs_sync u_acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // handshake
  assign capture = reg_req & !request_q & !ack_q;
  // Accesses start and finish only while accept_enable is high. Its
  // synchronizer takes the second stage on the falling edge of reg_clk, so the
  // last edge at which an access can start or finish is the first after
  // reg_rst_n falls, one edge before port_enable falls, and an acknowledge
  // that finish raises there is still seen. The read data is loaded only as
  // an access finishes, so an abandoned access leaves reg_rdata. finish also
  // waits for reset_q to fall, as ack_q does: at power-up the flops can hold
  // any state, and one with accept_enable high, reset_q high and a request up
  // would otherwise load rdata_q without an acknowledge. After the first
  // reset reset_q is high only while accept_enable is low or request_q is
  // clear, so finish is unchanged there.
  assign start = capture & !acknowledge_sync & accept_enable;
  assign finish = request_q & acknowledge_sync & accept_enable & !reset_q;

  always_ff @(posedge reg_clk) begin
    if (reset_q) begin
      request_q <= 1'b0;
    end else if (start) begin
      request_q <= 1'b1;
    end else if (finish) begin
      request_q <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reset_q) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= finish;
    end
  end

  // access data
  mcs_clock_gate u_capture_gate (
    .clk         (reg_clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    request_write_q <= reg_write;
    request_addr_q <= reg_addr;
    request_wdata_q <= reg_wdata;
  end

  // read data
  mcs_clock_gate u_response_gate (
    .clk         (reg_clk),
    .enable      (finish),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rdata_q <= response_data;
  end

  // outputs
  assign request = request_q;
  assign request_write = request_write_q;
  assign request_addr = request_addr_q;
  assign request_wdata = request_wdata_q;
  assign reg_ack = ack_q & port_enable;
  assign reg_rdata = rdata_q;

endmodule
