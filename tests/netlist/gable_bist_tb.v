`timescale 1ns/1ps

// Memory BIST of a netlist from the start pin, then every word read back on the fabric port
module gable_bist_tb;

  localparam WORDS = 2048;
  localparam BIST_LIMIT = 20000;
  localparam READ_LIMIT = 20000;

  reg         clk_core = 1'b0;
  reg         clk_aon = 1'b0;
  reg         rst_core_n = 1'b0;
  reg         rst_aon_n = 1'b0;
  reg         mbist_start = 1'b0;
  reg         fab_req_valid = 1'b0;
  reg  [10:0] fab_req_addr = 11'd0;
  reg         ready_seen = 1'b0;

  wire        fab_req_ready;
  wire        fab_rsp_valid;
  wire [63:0] fab_rsp_rdata;
  wire        mbist_done;
  wire        mbist_fail;

  integer cycle;
  integer sent = 0;
  integer received = 0;
  integer nonzero = 0;
  integer failures = 0;

  // clk_core at the grade's period (+period_ns), 960 MHz by default
  real core_period;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0416;
    $display("bist: clk_core period %0.4f ns", core_period);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  always #26.0415 clk_aon = ~clk_aon;

  gable_mcu dut (
    .clk_core      (clk_core),
    .clk_aon       (clk_aon),
    .rst_core_n    (rst_core_n),
    .rst_aon_n     (rst_aon_n),
    .fab_req_valid (fab_req_valid),
    .fab_req_ready (fab_req_ready),
    .fab_req_write (1'b0),
    .fab_req_addr  (fab_req_addr),
    .fab_req_wdata (64'd0),
    .fab_rsp_valid (fab_rsp_valid),
    .fab_rsp_rdata (fab_rsp_rdata),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (16'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (),
    .reg_rdata     (),
    .vreg_req      (),
    .vreg_code     (),
    .vreg_ack      (1'b0),
    .irq_ext       (8'd0),
    .irq_out       (),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      ()
  );

  initial begin
    // Both resets, then the run bits stay clear so the cores are held
    repeat (4) @(posedge clk_aon);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_aon_n = 1'b1;
    repeat (64) @(negedge clk_core);

    // Start from the pin, held for a few cycles past its synchronizer
    mbist_start = 1'b1;
    repeat (8) @(negedge clk_core);
    mbist_start = 1'b0;

    cycle = 0;
    while (mbist_done !== 1'b1 && cycle < BIST_LIMIT) begin
      @(negedge clk_core);
      cycle = cycle + 1;
    end
    if (mbist_done !== 1'b1) begin
      $display("FAIL bist: mbist_done is %b after %0d cycles", mbist_done, cycle);
      failures = failures + 1;
    end else begin
      $display("bist: done after %0d cycles, mbist_fail %b", cycle, mbist_fail);
    end
    if (mbist_fail !== 1'b0) begin
      $display("FAIL bist: mbist_fail is %b", mbist_fail);
      failures = failures + 1;
    end

    // Read every word back. Ready is a flop, so its value at a falling edge is the one that the next rising edge sees.
    cycle = 0;
    while (received < WORDS && cycle < READ_LIMIT) begin
      @(negedge clk_core);
      cycle = cycle + 1;
      if (fab_req_valid && ready_seen) begin
        sent = sent + 1;
      end
      if (fab_rsp_valid === 1'b1) begin
        if (fab_rsp_rdata !== 64'd0) begin
          if (nonzero < 8) begin
            $display("FAIL bist: word %0d reads %h", received, fab_rsp_rdata);
          end
          nonzero = nonzero + 1;
        end
        received = received + 1;
      end else if (fab_rsp_valid !== 1'b0) begin
        $display("FAIL bist: fab_rsp_valid is %b", fab_rsp_valid);
        failures = failures + 1;
        cycle = READ_LIMIT;
      end
      fab_req_valid = sent < WORDS;
      fab_req_addr = sent;
      ready_seen = fab_req_ready === 1'b1;
    end
    if (received < WORDS) begin
      $display("FAIL bist: %0d of %0d words answered", received, WORDS);
      failures = failures + 1;
    end
    if (nonzero > 0) begin
      $display("FAIL bist: %0d of %0d words are not zero", nonzero, WORDS);
      failures = failures + 1;
    end

    if (failures == 0) begin
      $display("PASS bist: March C- passed and all %0d words read zero", WORDS);
    end else begin
      $display("FAIL bist: %0d faults", failures);
      $error("memory BIST fails");
    end
    $finish;
  end

endmodule
