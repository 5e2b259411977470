// Canary delay line: seven kit delay cells and an 8:1 tap mux
module gable_delay_line (
  input  wire       d,
  input  wire [2:0] setting,
  output reg        q
);

  wire [7:0] tap;

  assign tap[0] = d;

  HB1xp67_ASAP7_75t_L u_delay1 (.A(tap[0]), .Y(tap[1]));
  HB1xp67_ASAP7_75t_L u_delay2 (.A(tap[1]), .Y(tap[2]));
  HB1xp67_ASAP7_75t_L u_delay3 (.A(tap[2]), .Y(tap[3]));
  HB1xp67_ASAP7_75t_L u_delay4 (.A(tap[3]), .Y(tap[4]));
  HB1xp67_ASAP7_75t_L u_delay5 (.A(tap[4]), .Y(tap[5]));
  HB1xp67_ASAP7_75t_L u_delay6 (.A(tap[5]), .Y(tap[6]));
  HB1xp67_ASAP7_75t_L u_delay7 (.A(tap[6]), .Y(tap[7]));

  // Setting 0 is the mux alone, the shortest path and the one timed for hold
  always @(*) begin
    case (setting)
      3'd0:    q = tap[0];
      3'd1:    q = tap[1];
      3'd2:    q = tap[2];
      3'd3:    q = tap[3];
      3'd4:    q = tap[4];
      3'd5:    q = tap[5];
      3'd6:    q = tap[6];
      default: q = tap[7];
    endcase
  end

endmodule
