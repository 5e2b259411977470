// 31 x 32 flop register file with two read ports and one clock gate per word.
// A committed write first loads the write register at the end of its commit
// cycle and reaches its word one cycle later, so the canary hold, which comes
// late in the commit cycle, stops one flop here and not the word gates. Both
// read ports take the value from the write register while its index matches,
// so every read returns the last committed value.
module gable_core_regfile (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [4:0]  read_address1,
  input  wire [4:0]  read_address2,
  output wire [31:0] read_data1,
  output wire [31:0] read_data2,
  input  wire        write_ready,
  input  wire        write_enable,
  input  wire [4:0]  write_address,
  input  wire [31:0] write_data
);

  // Write register
  // Index and value load whenever a register write is ready to commit, with
  // or without the hold, so only the valid flop sees the hold. Decode never
  // asks for a write to x0, so x0 is never pending.
  reg        pending_q;
  reg [4:0]  pending_address_q;
  reg [31:0] pending_data_q;

  always @(posedge clk) begin
    if (!rst_n)
      pending_q <= 1'b0;
    else
      pending_q <= write_enable;
  end

  wire pending_clk;

  gable_icg u_pending_gate (
    .clk         (clk),
    .enable      (write_ready || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always @(posedge pending_clk) begin
    if (!rst_n) begin
      pending_address_q <= 5'd0;
      pending_data_q <= 32'd0;
    end else begin
      pending_address_q <= write_address;
      pending_data_q <= write_data;
    end
  end

  // Gate rule: a register write ready to commit
  always @(posedge pending_clk)
    pending_gate_rule: assert (!rst_n || scan_en || write_ready);

  // Words
  wire [31:0] word [0:31];

  assign word[0] = 32'd0;

  genvar i;
  generate
    for (i = 1; i < 32; i = i + 1) begin : g_word
      wire      gated_clk;
      reg [31:0] value;

      // Reset must reach the word through a closed gate
      gable_icg u_icg (
        .clk         (clk),
        .enable      ((pending_q && pending_address_q == i) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        if (!rst_n)
          value <= 32'd0;
        else
          value <= pending_data_q;
      end

      assign word[i] = value;
    end
  endgenerate

  // Read ports
  wire pending_read1 = pending_q && (pending_address_q == read_address1);
  wire pending_read2 = pending_q && (pending_address_q == read_address2);

  assign read_data1 = pending_read1 ? pending_data_q : word[read_address1];
  assign read_data2 = pending_read2 ? pending_data_q : word[read_address2];

endmodule
