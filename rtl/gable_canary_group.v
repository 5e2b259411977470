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
  wire [WIDTH-1:0] difference;
  reg  [WIDTH-1:0] canary_q;
  reg              injected_q;

  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
      gable_delay_line u_delay_line (
        .d       (main_d[i]),
        .setting (window),
        .enable  (rst_n),
        .q       (delayed[i])
      );
    end
  endgenerate

  // Canaries
  // The delay lines give 0 in reset, so the canaries clear without a reset
  // gate, and each canary's D path is its delay line alone.
  always @(posedge clk) begin
    canary_q <= delayed;
  end

  // Injection
  // A forced mismatch joins the reduction from a flop of its own, so no
  // canary's data path carries the injection gate.
  always @(posedge clk) begin
    if (!rst_n)
      injected_q <= 1'b0;
    else
      injected_q <= capture & inject;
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

  assign mismatch = (|difference) | injected_q;

endmodule
