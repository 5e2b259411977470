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

  // Second stage
  // With SYNC_ASSERT the output asserts on the first edge after the reset
  // arrives instead of at once. Nothing behind it then sees the reset fall
  // within a cycle, which matters where it reaches an SRAM's inputs.
  generate
    if (SYNC_ASSERT) begin : g_sync_assert
      always @(posedge clk)
        stage2 <= stage1;
    end else begin : g_async_assert
      always @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n)
          stage2 <= 1'b0;
        else
          stage2 <= stage1;
      end
    end
  endgenerate

  // Scan bypass
  // Scan must control the reset directly. The bypass is built of kit cells
  // so that it stays one gate: synthesis would fold a plain multiplexer into
  // the reset logic of every register, where holding test_mode low no
  // longer blocks the raw reset structurally.
  wire test_mode_n;
  wire reset_out;

  INVx1_ASAP7_75t_L u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AOI22xp5_ASAP7_75t_SL u_bypass (
    .A1 (test_mode),
    .A2 (reset_in_n),
    .B1 (test_mode_n),
    .B2 (stage2),
    .Y  (reset_out)
  );

  INVx1_ASAP7_75t_L u_out_inv (
    .A (reset_out),
    .Y (reset_out_n)
  );

endmodule
