// Activity monitor of the power windows, bound into the locked bench.
// It changes nothing in the bench or the design: it only prints a line
// "PWRMON <ns> <cycle> <aon edges> rst=<b> run=<b> fab=<b> k0=<b> k1=<b>"
// whenever one of these states changes, and every 1000 clk_core cycles, for
// scripts/power_window.py to read:
//   rst  the synchronized resets of clk_core and clk_aon, high when released
//   run  the cores' run bits (gable_mcu's run vector, bit 1 then bit 0)
//   fab  a fabric request accepted this cycle (the fabric port's accept)
//   kN   core N last committed an instruction inside [kernel_lo, kernel_hi],
//        the multiply kernel of tests/cases/workload.S (addresses as plusargs)
`timescale 1ns/1ps

module gable_power_monitor;

  longint unsigned kernel_lo = 0;
  longint unsigned kernel_hi = 0;
  longint unsigned aon_edges = 0;
  longint unsigned beats = 0;
  logic            started = 1'b0;
  logic [1:0] rst_q = 2'b00;
  logic [1:0] run_q = 2'b00;
  logic       fab_q = 1'bx;
  logic [1:0] kernel_q = 2'b00;
  logic [1:0] kernel_d;
  logic       fab_d;

  initial begin
    if (!$value$plusargs("kernel_lo=%h", kernel_lo)) kernel_lo = 0;
    if (!$value$plusargs("kernel_hi=%h", kernel_hi)) kernel_hi = 0;
    $display("PWRMON start kernel 0x%0h to 0x%0h", kernel_lo, kernel_hi);
  end

  always @(posedge gable_tb.clk_aon) aon_edges <= aon_edges + 1;

  always @(posedge gable_tb.clk_core) begin
    kernel_d = kernel_q;
    if (gable_tb.dut.core[0].u_core.retire)
      kernel_d[0] = gable_tb.dut.core[0].u_core.wbreg_pc_q >= kernel_lo
                    && gable_tb.dut.core[0].u_core.wbreg_pc_q <= kernel_hi;
    if (gable_tb.dut.core[1].u_core.retire)
      kernel_d[1] = gable_tb.dut.core[1].u_core.wbreg_pc_q >= kernel_lo
                    && gable_tb.dut.core[1].u_core.wbreg_pc_q <= kernel_hi;
    if (!gable_tb.dut.core[0].u_core.rst_n) kernel_d[0] = 1'b0;
    if (!gable_tb.dut.core[1].u_core.rst_n) kernel_d[1] = 1'b0;
    fab_d = gable_tb.dut.u_fabric_port.accept;
    if (fab_d) beats <= beats + 1;
    started <= 1'b1;
    if (!started || gable_tb.cycle % 1000 == 0 || {gable_tb.dut.core_rst_n, gable_tb.dut.aon_rst_n} !== rst_q
        || gable_tb.dut.run !== run_q || fab_d !== fab_q || kernel_d !== kernel_q)
      $display("PWRMON %0.3f %0d %0d rst=%b run=%b fab=%b k0=%b k1=%b", $realtime, gable_tb.cycle, aon_edges,
               {gable_tb.dut.core_rst_n, gable_tb.dut.aon_rst_n}, gable_tb.dut.run, fab_d, kernel_d[0], kernel_d[1]);
    rst_q <= {gable_tb.dut.core_rst_n, gable_tb.dut.aon_rst_n};
    run_q <= gable_tb.dut.run;
    fab_q <= fab_d;
    kernel_q <= kernel_d;
  end

  final $display("PWRMON end %0.3f %0d %0d beats %0d", $realtime, gable_tb.cycle, aon_edges, beats);

endmodule

bind gable_tb gable_power_monitor u_power_monitor ();
