// Assertions of the stopped-core clock gates, bound into the locked bench.
// Each core's clock gate (core[N].u_core_gate) may close only while the core
// is unused: at every clk_core edge outside scan shift at which the gate is
// closed,
//   held   the core is held in reset (its run bit or the cluster reset),
//   reset  the last edge that the core did receive came while it was held,
//          so every register with a reset holds its reset value, which
//          further edges under reset would only write again,
//   quiet  the core's outputs to the cluster hold their values in reset: no
//          instruction or data request, no retire, no prediction, no capture.
// A failure is an $error, which ends the run as a failure. At the end each core
// prints how many edges its gate held closed, so that a run which never closed
// a gate is seen (scripts/gating_check.py requires closed edges across the runs).
`timescale 1ns/1ps

module gable_gating_checks;

  longint unsigned edges [2] = '{0, 0};
  longint unsigned closed [2] = '{0, 0};
  longint unsigned failures = 0;
  bit              last_edge_held [2] = '{1'b0, 1'b0};
  bit              seen_edge [2] = '{1'b0, 1'b0};

  task automatic check_core(int index, bit open, bit held, bit requests);
    edges[index]++;
    if (open) begin
      last_edge_held[index] = held;
      seen_edge[index] = 1'b1;
    end else begin
      closed[index]++;
      if (!held) begin
        failures++;
        $error("GATECHK core %0d: clock gate closed at %t while the core is not held in reset", index, $realtime);
      end
      if (!seen_edge[index] || !last_edge_held[index]) begin
        failures++;
        $error("GATECHK core %0d: clock gate closed at %t, but the core's last edge was not in reset", index, $realtime);
      end
      if (requests) begin
        failures++;
        $error("GATECHK core %0d: clock gate closed at %t while the core drives a request or an event", index, $realtime);
      end
    end
  endtask

  always @(posedge gable_tb.clk_core) begin
    if (gable_tb.dut.scan_en !== 1'b1) begin
      check_core(0, gable_tb.dut.core[0].u_core_gate.enable === 1'b1, gable_tb.dut.core[0].run_rst_n === 1'b0,
                 gable_tb.dut.imem_req[0] !== 1'b0 || gable_tb.dut.dmem_req[0] !== 1'b0 || gable_tb.dut.retire[0] !== 1'b0
                 || gable_tb.dut.predict[0] !== 1'b0 || gable_tb.dut.capture[3:0] !== 4'd0);
      check_core(1, gable_tb.dut.core[1].u_core_gate.enable === 1'b1, gable_tb.dut.core[1].run_rst_n === 1'b0,
                 gable_tb.dut.imem_req[1] !== 1'b0 || gable_tb.dut.dmem_req[1] !== 1'b0 || gable_tb.dut.retire[1] !== 1'b0
                 || gable_tb.dut.predict[1] !== 1'b0 || gable_tb.dut.capture[7:4] !== 4'd0);
    end
  end

  final begin
    for (int index = 0; index < 2; index++)
      $display("GATECHK core %0d: gate closed at %0d of %0d edges", index, closed[index], edges[index]);
    $display("GATECHK failures %0d", failures);
  end

endmodule

bind gable_tb gable_gating_checks u_gating_checks ();

// The aux words of MEM, WB and the write-back register are clocked only when
// the instruction before them is a load, a store or a CSR instruction. Each
// core gets free-running copies that load on every advance, as release 1.1's
// words did, and wherever a stage holds an instruction that reads its aux word
// (a load or store in MEM, a load, store or CSR write in WB, a store or CSR
// write in the write-back register) the word must equal its copy. At the end
// each core prints how many reads were compared, so a run that compared none
// is seen.
module gable_aux_checks (
  input wire        clk,
  input wire        rst_n,
  input wire [31:0] ex_aux,
  input wire        ex_advance,
  input wire        mem_advance,
  input wire        wb_advance,
  input wire        mem_valid_q,
  input wire        mem_load_q,
  input wire        mem_store_q,
  input wire        wb_valid_q,
  input wire        wb_load_q,
  input wire        wb_store_q,
  input wire        wb_csr_write_q,
  input wire        wbreg_valid_q,
  input wire        wbreg_store_q,
  input wire        wbreg_csr_write_q,
  input wire [31:0] mem_aux_q,
  input wire [31:0] wb_aux_q,
  input wire [31:0] wbreg_aux_q
);

  logic [31:0] mem_copy, wb_copy, wbreg_copy;
  longint unsigned compared = 0;
  longint unsigned failures = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (mem_valid_q && (mem_load_q || mem_store_q)) begin
        compared++;
        if (mem_aux_q !== mem_copy) begin
          failures++;
          $error("GATECHK aux %m: MEM reads %h, a free word holds %h, at %t", mem_aux_q, mem_copy, $realtime);
        end
      end
      if (wb_valid_q && (wb_load_q || wb_store_q || wb_csr_write_q)) begin
        compared++;
        if (wb_aux_q !== wb_copy) begin
          failures++;
          $error("GATECHK aux %m: WB reads %h, a free word holds %h, at %t", wb_aux_q, wb_copy, $realtime);
        end
      end
      if (wbreg_valid_q && (wbreg_store_q || wbreg_csr_write_q)) begin
        compared++;
        if (wbreg_aux_q !== wbreg_copy) begin
          failures++;
          $error("GATECHK aux %m: the write-back register reads %h, a free word holds %h, at %t",
                 wbreg_aux_q, wbreg_copy, $realtime);
        end
      end
    end
    if (!rst_n) begin
      mem_copy <= 32'd0;
      wb_copy <= 32'd0;
      wbreg_copy <= 32'd0;
    end else begin
      if (ex_advance) mem_copy <= ex_aux;
      if (mem_advance) wb_copy <= mem_copy;
      if (wb_advance) wbreg_copy <= wb_copy;
    end
  end

  final $display("GATECHK aux %m: %0d reads compared, %0d differ", compared, failures);

endmodule

bind gable_core gable_aux_checks u_aux_checks (.*);
