// Two-stage multiplier for MUL, MULH, MULHSU and MULHU.
// The first stage forms 17 radix-4 Booth partial products of the operands,
// extended to 33 bits by their signedness, and reduces them with four levels of
// a carry-save tree to four words, which it registers. The second stage takes
// the last two levels down to a sum and a carry word, adds them and picks the
// low or high half of the 64-bit product. The two levels in the second stage
// keep the bypassed operands off most of the tree.
module gable_core_multiplier (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        advance,
  input  wire [1:0]  op,
  input  wire [31:0] a,
  input  wire [31:0] b,
  output wire [31:0] product
);

  // Operand signedness
  wire a_signed = (op == 2'b01) || (op == 2'b10);
  wire b_signed = (op == 2'b01);

  wire [32:0] multiplicand = {a_signed & a[31], a};
  wire [33:0] multiplier = {{2{b_signed & b[31]}}, b};
  wire [34:0] digits = {multiplier, 1'b0};

  wire [63:0] row [0:49];
  wire [16:0] negative;

  // Booth partial products
  genvar j;
  generate
    for (j = 0; j < 17; j = j + 1) begin : g_booth
      wire [2:0]  digit = digits[2*j+2:2*j];
      wire        one = digit[0] ^ digit[1];
      wire        two = (digit == 3'b011) || (digit == 3'b100);
      wire [33:0] magnitude = one ? {multiplicand[32], multiplicand} : (two ? {multiplicand, 1'b0} : 34'd0);
      wire [33:0] partial = digit[2] ? ~magnitude : magnitude;
      wire [63:0] extended = {{30{partial[33]}}, partial};

      assign negative[j] = digit[2];
      assign row[j] = extended << (2 * j);
    end
  endgenerate

  // Ones that complete the inverted partial products
  genvar k;
  generate
    for (k = 0; k < 64; k = k + 1) begin : g_negative
      if ((k % 2 == 0) && (k < 34)) begin : g_set
        assign row[17][k] = negative[k/2];
      end else begin : g_clear
        assign row[17][k] = 1'b0;
      end
    end
  endgenerate

  // Carry-save tree: adder n takes rows 3n to 3n+2, giving six levels for 18 rows.
  // Adders 0 to 13 (four levels) are here and leave rows 42 to 45.
  genvar n;
  generate
    for (n = 0; n < 14; n = n + 1) begin : g_csa
      wire [63:0] x = row[3*n];
      wire [63:0] y = row[3*n+1];
      wire [63:0] z = row[3*n+2];
      wire [63:0] majority = (x & y) | (x & z) | (y & z);

      assign row[18+2*n] = x ^ y ^ z;
      assign row[19+2*n] = {majority[62:0], 1'b0};
    end
  endgenerate

  // Stage register
  wire        gated_clk;
  reg  [63:0] partial0_q;
  reg  [63:0] partial1_q;
  reg  [63:0] partial2_q;
  reg  [63:0] partial3_q;
  reg         high_q;

  gable_icg u_icg (
    .clk         (clk),
    .enable      (advance || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    if (!rst_n) begin
      partial0_q <= 64'd0;
      partial1_q <= 64'd0;
      partial2_q <= 64'd0;
      partial3_q <= 64'd0;
      high_q <= 1'b0;
    end else begin
      partial0_q <= row[42];
      partial1_q <= row[43];
      partial2_q <= row[44];
      partial3_q <= row[45];
      high_q <= (op != 2'b00);
    end
  end

  // Second stage: adders 14 and 15 as one 4:2 compressor, then the
  // carry-propagate add. The inner carry depends on three words only, so it
  // runs beside the four-word XOR.
  wire [63:0] inner_majority = (partial0_q & partial1_q) | (partial0_q & partial2_q) | (partial1_q & partial2_q);
  wire [63:0] inner_carry = {inner_majority[62:0], 1'b0};
  wire [63:0] all_four = (partial0_q ^ partial1_q) ^ (partial2_q ^ partial3_q);

  wire [63:0] sum = all_four ^ inner_carry;
  wire [63:0] outer_majority = (all_four & inner_carry) | (~all_four & partial3_q);
  wire [63:0] carry = {outer_majority[62:0], 1'b0};

  wire [63:0] total = sum + carry;

  assign product = high_q ? total[63:32] : total[31:0];

endmodule
