// Simulation model of fakeram_256x64 in which a write replaces the word.
// The output goes X after a write or a clock edge with ce_in low, so that
// logic using it in any cycle but the one after a read shows up at once.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];

  integer i;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
      rd_out <= {64{1'bx}};
    end else if (ce_in === 1'b0) begin
      rd_out <= {64{1'bx}};
    end else begin
      for (i = 0; i < 256; i = i + 1) begin
        mem[i] <= {64{1'bx}};
      end
      rd_out <= {64{1'bx}};
    end
  end

endmodule
