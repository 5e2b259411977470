// Canary flops of one group of end registers and their compare
module gable_canary_group #(
  parameter WIDTH = 32
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [2:0]       window,
  input  wire             capture,
  input  wire             inject,
  input  wire [WIDTH-1:0] main_d,
  input  wire [WIDTH-1:0] main_q,
  output wire             mismatch
);

  wire [WIDTH-1:0] delayed;
  wire [WIDTH-1:0] forced;
  wire [WIDTH-1:0] difference;
  reg  [WIDTH-1:0] canary_q;

  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
      gable_delay_line u_delay_line (
        .d       (main_d[i]),
        .setting (window),
        .q       (delayed[i])
      );
    end
  endgenerate

  // Injection flips bit 0 after the delay line, so only the canary sees it
  assign forced = {{(WIDTH-1){1'b0}}, capture & inject};

  always @(posedge clk) begin
    if (!rst_n)
      canary_q <= {WIDTH{1'b0}};
    else
      canary_q <= delayed ^ forced;
  end

  // Compare
  // One kit XOR per bit, so the compare stays a two-input gate between the
  // two flops and the layout can find these paths by name.
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : g_compare
      XOR2xp5_ASAP7_75t_L u_compare (
        .A (canary_q[i]),
        .B (main_q[i]),
        .Y (difference[i])
      );
    end
  endgenerate

  assign mismatch = |difference;

endmodule
