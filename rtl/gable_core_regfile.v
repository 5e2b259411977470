// 31 x 32 flop register file, two read ports, one clock gate per word
module gable_core_regfile (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [4:0]  read_address1,
  input  wire [4:0]  read_address2,
  output wire [31:0] read_data1,
  output wire [31:0] read_data2,
  input  wire        write_enable,
  input  wire [4:0]  write_address,
  input  wire [31:0] write_data
);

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
        .enable      ((write_enable && write_address == i) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        if (!rst_n)
          value <= 32'd0;
        else
          value <= write_data;
      end

      assign word[i] = value;
    end
  endgenerate

  assign read_data1 = word[read_address1];
  assign read_data2 = word[read_address2];

endmodule
