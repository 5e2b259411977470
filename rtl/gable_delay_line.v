// Canary delay line: seven inverter pairs and an 8:1 tap mux of kit cells
module gable_delay_line (
  input  wire       d,
  input  wire [2:0] setting,
  input  wire       enable,
  output wire       q
);

  wire [7:0] tap;
  wire [6:0] half;
  wire [2:0] setting_n;
  wire [1:0] last_select;
  wire [3:0] level1_n;
  wire [1:0] level2;
  wire [1:0] level3_n;

  assign tap[0] = d;

  // Delay steps
  // Each step is a pair of SLVT inverters, so a rising and a falling edge
  // pass the same two gates and see the same delay. The second of each pair
  // drives the next step and a mux input, and is sized up so that the wire
  // to them moves the step less.
  INVx1_ASAP7_75t_SL u_delay1_0 (.A(tap[0]), .Y(half[0]));
  INVx2_ASAP7_75t_SL u_delay1_1 (.A(half[0]), .Y(tap[1]));
  INVx1_ASAP7_75t_SL u_delay2_0 (.A(tap[1]), .Y(half[1]));
  INVx2_ASAP7_75t_SL u_delay2_1 (.A(half[1]), .Y(tap[2]));
  INVx1_ASAP7_75t_SL u_delay3_0 (.A(tap[2]), .Y(half[2]));
  INVx2_ASAP7_75t_SL u_delay3_1 (.A(half[2]), .Y(tap[3]));
  INVx1_ASAP7_75t_SL u_delay4_0 (.A(tap[3]), .Y(half[3]));
  INVx2_ASAP7_75t_SL u_delay4_1 (.A(half[3]), .Y(tap[4]));
  INVx1_ASAP7_75t_SL u_delay5_0 (.A(tap[4]), .Y(half[4]));
  INVx2_ASAP7_75t_SL u_delay5_1 (.A(half[4]), .Y(tap[5]));
  INVx1_ASAP7_75t_SL u_delay6_0 (.A(tap[5]), .Y(half[5]));
  INVx2_ASAP7_75t_SL u_delay6_1 (.A(half[5]), .Y(tap[6]));
  INVx1_ASAP7_75t_SL u_delay7_0 (.A(tap[6]), .Y(half[6]));
  INVx2_ASAP7_75t_SL u_delay7_1 (.A(half[6]), .Y(tap[7]));

  // Selects
  // The last level's selects are both low while enable is low, so the line
  // gives 0 in reset and the canary needs no reset gate in its data path.
  INVx1_ASAP7_75t_L u_select0_n (.A(setting[0]), .Y(setting_n[0]));
  INVx1_ASAP7_75t_L u_select1_n (.A(setting[1]), .Y(setting_n[1]));
  INVx1_ASAP7_75t_L u_select2_n (.A(setting[2]), .Y(setting_n[2]));
  AND2x2_ASAP7_75t_L u_select2_low (.A(setting_n[2]), .B(enable), .Y(last_select[0]));
  AND2x2_ASAP7_75t_L u_select2_high (.A(setting[2]), .B(enable), .Y(last_select[1]));

  // Tap mux
  // Kit cells, so that neither synthesis nor repair can fold the taps into
  // other logic. The levels alternate AOI22, OAI22 and a NAND2 pair, so every
  // path through them has one series pull-up and one series pull-down per
  // pair of gates whichever way the data moves. Setting 0 passes the mux
  // alone, the shortest path and the one timed for hold.
  AOI22xp5_ASAP7_75t_SL u_mux1_0 (.A1(tap[0]), .A2(setting_n[0]), .B1(tap[1]), .B2(setting[0]), .Y(level1_n[0]));
  AOI22xp5_ASAP7_75t_SL u_mux1_1 (.A1(tap[2]), .A2(setting_n[0]), .B1(tap[3]), .B2(setting[0]), .Y(level1_n[1]));
  AOI22xp5_ASAP7_75t_SL u_mux1_2 (.A1(tap[4]), .A2(setting_n[0]), .B1(tap[5]), .B2(setting[0]), .Y(level1_n[2]));
  AOI22xp5_ASAP7_75t_SL u_mux1_3 (.A1(tap[6]), .A2(setting_n[0]), .B1(tap[7]), .B2(setting[0]), .Y(level1_n[3]));

  OAI22xp5_ASAP7_75t_SL u_mux2_0 (.A1(level1_n[0]), .A2(setting[1]), .B1(level1_n[1]), .B2(setting_n[1]), .Y(level2[0]));
  OAI22xp5_ASAP7_75t_SL u_mux2_1 (.A1(level1_n[2]), .A2(setting[1]), .B1(level1_n[3]), .B2(setting_n[1]), .Y(level2[1]));

  NAND2xp5_ASAP7_75t_SL u_mux3_0 (.A(level2[0]), .B(last_select[0]), .Y(level3_n[0]));
  NAND2xp5_ASAP7_75t_SL u_mux3_1 (.A(level2[1]), .B(last_select[1]), .Y(level3_n[1]));
  NAND2xp5_ASAP7_75t_SL u_mux3 (.A(level3_n[0]), .B(level3_n[1]), .Y(q));

endmodule
