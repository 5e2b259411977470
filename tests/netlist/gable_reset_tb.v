`timescale 1ns/1ps

// Reset of a netlist from an unknown start
module gable_reset_tb;

  reg         clk_core = 1'b0;
  reg         clk_aon = 1'b0;
  reg         rst_core_n = 1'b0;
  reg         rst_aon_n = 1'b0;
  integer     unknown = 0;

  wire        fab_req_ready;
  wire        fab_rsp_valid;
  wire [63:0] fab_rsp_rdata;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire        vreg_req;
  wire [7:0]  vreg_code;
  wire        irq_out;
  wire        mbist_done;
  wire        mbist_fail;
  wire [15:0] scan_out;

  // clk_core at the grade's period (+period_ns), 960 MHz by default
  real core_period;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0416;
    $display("reset: clk_core period %0.4f ns", core_period);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  always #26.0415 clk_aon = ~clk_aon;

  gable_mcu dut (
    .clk_core      (clk_core),
    .clk_aon       (clk_aon),
    .rst_core_n    (rst_core_n),
    .rst_aon_n     (rst_aon_n),
    .fab_req_valid (1'b0),
    .fab_req_ready (fab_req_ready),
    .fab_req_write (1'b0),
    .fab_req_addr  (11'd0),
    .fab_req_wdata (64'd0),
    .fab_rsp_valid (fab_rsp_valid),
    .fab_rsp_rdata (fab_rsp_rdata),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (16'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .vreg_req      (vreg_req),
    .vreg_code     (vreg_code),
    .vreg_ack      (1'b0),
    .irq_ext       (8'd0),
    .irq_out       (irq_out),
    .mbist_start   (1'b0),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  task check_output(input [8*16-1:0] name, input [15:0] value, input integer width, input [8*24-1:0] phase);
    integer bit_index;
    begin
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
          $display("FAIL %0s: %0s[%0d] is %b", phase, name, bit_index, value[bit_index]);
          unknown = unknown + 1;
        end
      end
    end
  endtask

  task check_controls(input [8*24-1:0] phase);
    begin
      check_output("fab_req_ready", fab_req_ready, 1, phase);
      check_output("fab_rsp_valid", fab_rsp_valid, 1, phase);
      check_output("reg_ack", reg_ack, 1, phase);
      check_output("vreg_req", vreg_req, 1, phase);
      check_output("irq_out", irq_out, 1, phase);
      check_output("mbist_done", mbist_done, 1, phase);
      check_output("mbist_fail", mbist_fail, 1, phase);
      check_output("scan_out", scan_out, 16, phase);
    end
  endtask

  initial begin
    // Both resets over four clk_aon cycles, about 200 clk_core cycles
    repeat (4) @(posedge clk_aon);
    @(negedge clk_aon);
    check_controls("in reset");

    rst_core_n = 1'b1;
    rst_aon_n = 1'b1;
    repeat (8) @(posedge clk_aon);
    @(negedge clk_aon);
    check_controls("after reset");

    if (unknown == 0) begin
      $display("PASS reset: every control output known in and after reset");
    end else begin
      $display("FAIL reset: %0d unknown control output bits", unknown);
      $error("unknown control outputs");
    end
    $finish;
  end

endmodule
