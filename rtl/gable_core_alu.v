// Integer ALU: add, subtract, shifts, compares and logic
module gable_core_alu (
  input  wire [31:0] a,
  input  wire [31:0] b,
  input  wire [3:0]  op,
  output reg  [31:0] result
);

  wire [32:0] difference = {1'b0, a} - {1'b0, b};
  wire        less_unsigned = difference[32];
  wire        less_signed = (a[31] != b[31]) ? a[31] : difference[31];
  wire [32:0] shift_wide = $signed({op[3] & a[31], a}) >>> b[4:0];
  wire [31:0] shift_right = shift_wide[31:0];

  always @(*) begin
    case (op)
      4'b0000: result = a + b;
      4'b1000: result = difference[31:0];
      4'b0001: result = a << b[4:0];
      4'b0010: result = {31'd0, less_signed};
      4'b0011: result = {31'd0, less_unsigned};
      4'b0100: result = a ^ b;
      4'b0101: result = shift_right;
      4'b1101: result = shift_right;
      4'b0110: result = a | b;
      4'b0111: result = a & b;
      default: result = a + b;
    endcase
  end

endmodule
