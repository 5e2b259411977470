// Reset synchronizer: asserts at once, releases on the second edge
module gable_reset_sync (
  input  wire clk,
  input  wire reset_in_n,
  input  wire test_mode,
  output wire reset_out_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan must control the reset directly
  assign reset_out_n = test_mode ? reset_in_n : stage2;

endmodule
