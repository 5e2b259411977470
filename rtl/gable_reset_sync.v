// Reset synchronizer: releases on the second edge
module gable_reset_sync #(
  parameter SYNC_ASSERT = 0
) (
  input  wire clk,
  input  wire reset_in_n,
  input  wire test_mode,
  output wire reset_out_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n)
      stage1 <= 1'b0;
    else
      stage1 <= 1'b1;
  end

  // Second stage and scan bypass
  // With SYNC_ASSERT only the first stage sees the raw reset, and the output
  // asserts on the first edge after the reset arrives. Nothing behind it then
  // sees the reset fall within a cycle, which matters where it reaches an
  // SRAM's inputs. There is no scan bypass either: synthesis folds a bypass
  // multiplexer into the reset logic of every register, where test_mode held
  // low no longer blocks the raw reset. In scan the second stage is a scan
  // flop, so the patterns control the reset.
  generate
    if (SYNC_ASSERT) begin : g_sync_assert
      always @(posedge clk)
        stage2 <= stage1;

      assign reset_out_n = stage2;
    end else begin : g_async_assert
      always @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n)
          stage2 <= 1'b0;
        else
          stage2 <= stage1;
      end

      // Scan must control the reset directly
      assign reset_out_n = test_mode ? reset_in_n : stage2;
    end
  endgenerate

endmodule
