module fakeram7_256x34 (
  output reg  [33:0] rd_out,
  input  wire [33:0] wd_in,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire        ce_in,
  input  wire        clk
);

  reg [33:0] mem [0:255];

  // read-first: rd_out takes the row before this edge's write
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
