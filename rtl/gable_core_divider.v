// Iterative divider for DIV, DIVU, REM and REMU.
// Operands are loaded as magnitudes and divided by restoring division, one
// quotient bit per step over 32 steps, and signs are applied as the result
// leaves. Division by zero already yields an all-ones quotient and the
// dividend as remainder, so we only skip the quotient's sign there. Overflow
// gives the defined result without any special case.
module gable_core_divider (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        start,
  input  wire        clear,
  input  wire        step_enable,
  input  wire [1:0]  op,
  input  wire [31:0] dividend,
  input  wire [31:0] divisor,
  output wire        busy,
  output wire        done,
  output wire        step,
  output wire [31:0] result
);

  wire operands_signed = !op[0];
  wire dividend_negative = operands_signed && dividend[31];
  wire divisor_negative = operands_signed && divisor[31];

  wire [31:0] dividend_magnitude = dividend_negative ? (32'd0 - dividend) : dividend;
  wire [31:0] divisor_magnitude = divisor_negative ? (32'd0 - divisor) : divisor;

  reg        busy_q;
  reg        done_q;
  reg [5:0]  count_q;
  reg [31:0] remainder_q;
  reg [31:0] quotient_q;
  reg [31:0] divisor_q;
  reg        remainder_wanted_q;
  reg        negate_quotient_q;
  reg        negate_remainder_q;

  assign busy = busy_q;
  assign done = done_q;
  assign step = busy_q && step_enable;

  // One restoring step
  wire [32:0] shifted = {remainder_q, quotient_q[31]};
  wire [33:0] trial = {1'b0, shifted} - {2'b00, divisor_q};
  wire        fits = !trial[33];

  wire gated_clk;

  gable_icg u_icg (
    .clk         (clk),
    .enable      (start || busy_q || clear || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    if (!rst_n || clear) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      count_q <= 6'd0;
      remainder_q <= 32'd0;
      quotient_q <= 32'd0;
      divisor_q <= 32'd0;
      remainder_wanted_q <= 1'b0;
      negate_quotient_q <= 1'b0;
      negate_remainder_q <= 1'b0;
    end else if (start) begin
      busy_q <= 1'b1;
      done_q <= 1'b0;
      count_q <= 6'd0;
      remainder_q <= 32'd0;
      quotient_q <= dividend_magnitude;
      divisor_q <= divisor_magnitude;
      remainder_wanted_q <= op[1];
      negate_quotient_q <= (dividend_negative != divisor_negative) && (divisor != 32'd0);
      negate_remainder_q <= dividend_negative;
    end else if (step) begin
      remainder_q <= fits ? trial[31:0] : shifted[31:0];
      quotient_q <= {quotient_q[30:0], fits};
      count_q <= count_q + 6'd1;
      if (count_q == 6'd31) begin
        busy_q <= 1'b0;
        done_q <= 1'b1;
      end
    end
  end

  // Signed results
  wire [31:0] quotient = negate_quotient_q ? (32'd0 - quotient_q) : quotient_q;
  wire [31:0] remainder = negate_remainder_q ? (32'd0 - remainder_q) : remainder_q;

  assign result = remainder_wanted_q ? remainder : quotient;

endmodule
