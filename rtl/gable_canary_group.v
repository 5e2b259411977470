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

  assign mismatch = |(canary_q ^ main_q);

endmodule
