// Crossbar side of one master: bank decode, starvation count and return mux
module gable_xbar_master #(
  parameter GUARD = 1
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         request,
  input  wire [2:0]   bank,
  output wire [7:0]   bank_request,
  input  wire [7:0]   bank_grant,
  input  wire [511:0] bank_data,
  output wire         grant,
  output wire         starved,
  output wire [63:0]  read_data
);

  reg [7:0] select;
  reg [2:0] lost_cycles;

  genvar g;

  generate
    for (g = 0; g < 8; g = g + 1) begin : g_decode
      assign bank_request[g] = request & (bank == g);
    end
  endgenerate

  assign grant = |bank_grant;

  // Return select follows the last grant
  always @(posedge clk) begin
    if (!rst_n) begin
      select <= 8'd0;
    end else if (grant) begin
      select <= bank_grant;
    end
  end

  wire [64*9-1:0] return_chain;

  assign return_chain[63:0] = 64'd0;

  generate
    for (g = 0; g < 8; g = g + 1) begin : g_return
      assign return_chain[64*(g+1) +: 64] = return_chain[64*g +: 64] | ({64{select[g]}} & bank_data[64*g +: 64]);
    end
  endgenerate

  assign read_data = return_chain[64*8 +: 64];

  // Starvation guard
  always @(posedge clk) begin
    if (!rst_n || !request || grant) begin
      lost_cycles <= 3'd0;
    end else if (lost_cycles != 3'd4) begin
      lost_cycles <= lost_cycles + 3'd1;
    end
  end

  assign starved = (GUARD != 0) && (lost_cycles == 3'd4);

endmodule
