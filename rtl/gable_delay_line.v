// Canary delay line: seven kit buffers and an 8:1 tap mux of kit cells
module gable_delay_line (
  input  wire       d,
  input  wire [2:0] setting,
  input  wire       enable,
  output wire       q
);

  wire [7:0] tap;
  wire [2:0] setting_n;
  wire [1:0] last_select;
  wire [3:0] level1;
  wire [1:0] level2;

  assign tap[0] = d;

  // Delay cells
  // One SLVT buffer a step, so that the mux and seven steps stay inside the
  // window limit at SS with room for placement (see the specification).
  BUFx2_ASAP7_75t_SL u_delay1 (.A(tap[0]), .Y(tap[1]));
  BUFx2_ASAP7_75t_SL u_delay2 (.A(tap[1]), .Y(tap[2]));
  BUFx2_ASAP7_75t_SL u_delay3 (.A(tap[2]), .Y(tap[3]));
  BUFx2_ASAP7_75t_SL u_delay4 (.A(tap[3]), .Y(tap[4]));
  BUFx2_ASAP7_75t_SL u_delay5 (.A(tap[4]), .Y(tap[5]));
  BUFx2_ASAP7_75t_SL u_delay6 (.A(tap[5]), .Y(tap[6]));
  BUFx2_ASAP7_75t_SL u_delay7 (.A(tap[6]), .Y(tap[7]));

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
  // other logic. Setting 0 passes the mux alone, the shortest path and the one
  // timed for hold.
  AO22x1_ASAP7_75t_SL u_mux1_0 (.A1(tap[0]), .A2(setting_n[0]), .B1(tap[1]), .B2(setting[0]), .Y(level1[0]));
  AO22x1_ASAP7_75t_SL u_mux1_1 (.A1(tap[2]), .A2(setting_n[0]), .B1(tap[3]), .B2(setting[0]), .Y(level1[1]));
  AO22x1_ASAP7_75t_SL u_mux1_2 (.A1(tap[4]), .A2(setting_n[0]), .B1(tap[5]), .B2(setting[0]), .Y(level1[2]));
  AO22x1_ASAP7_75t_SL u_mux1_3 (.A1(tap[6]), .A2(setting_n[0]), .B1(tap[7]), .B2(setting[0]), .Y(level1[3]));

  AO22x1_ASAP7_75t_SL u_mux2_0 (.A1(level1[0]), .A2(setting_n[1]), .B1(level1[1]), .B2(setting[1]), .Y(level2[0]));
  AO22x1_ASAP7_75t_SL u_mux2_1 (.A1(level1[2]), .A2(setting_n[1]), .B1(level1[3]), .B2(setting[1]), .Y(level2[1]));

  AO22x1_ASAP7_75t_SL u_mux3 (.A1(level2[0]), .A2(last_select[0]), .B1(level2[1]), .B2(last_select[1]), .Y(q));

endmodule
