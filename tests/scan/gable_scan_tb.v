`timescale 1ns/1ps

// Scan shift through all 16 chains of a netlist
module gable_scan_tb;

  localparam CHAINS = 16;
  localparam DEPTH = 4096;
  localparam PATTERN = 64;

  reg              clk = 1'b0;
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  reg  [16:0]      expected [0:CHAINS-1];
  reg  [0:DEPTH-1] sent [0:CHAINS-1];
  reg  [0:DEPTH-1] seen [0:CHAINS-1];
  reg  [15:0]      lfsr [0:CHAINS-1];
  reg  [8*256-1:0] expected_file;

  integer chain;
  integer cycle;
  integer cycles;
  integer fill;
  integer length;
  integer parity;
  integer measured;
  integer wrong;
  integer first_wrong;
  integer failures = 0;
  integer longest = 0;

  // Both clocks come from one tester clock in shift
  always #5 clk = ~clk;

  gable_mcu dut (
    .clk_core      (clk),
    .clk_aon       (clk),
    .rst_core_n    (1'b1),
    .rst_aon_n     (1'b1),
    .fab_req_valid (1'b0),
    .fab_req_ready (),
    .fab_req_write (1'b0),
    .fab_req_addr  (11'd0),
    .fab_req_wdata (64'd0),
    .fab_rsp_valid (),
    .fab_rsp_rdata (),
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
    .mbist_start   (1'b0),
    .mbist_done    (),
    .mbist_fail    (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    if (!$value$plusargs("chains=%s", expected_file)) begin
      $display("FAIL scan: no +chains=FILE with the expected chain lengths");
      $error("no expected lengths");
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      expected[chain] = 17'h1ffff;
    end
    $readmemh(expected_file, expected);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (expected[chain] === 17'h1ffff || ^expected[chain] === 1'bx || expected[chain][16:1] == 0) begin
        $display("FAIL scan: no expected length for chain %0d in %0s", chain, expected_file);
        $error("incomplete expected lengths");
        $finish;
      end
      if (expected[chain][16:1] > longest) begin
        longest = expected[chain][16:1];
      end
    end

    // Zeros for longer than any chain, then a pattern that starts with a one
    fill = longest + 8;
    cycles = fill + PATTERN + longest + 8;
    if (cycles > DEPTH) begin
      $display("FAIL scan: chains of %0d flops exceed the bench depth", longest);
      $error("chain too long");
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr[chain] = 16'hace1 ^ (chain * 16'h1f35);
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        if (cycle < fill || cycle >= fill + PATTERN) begin
          sent[chain][cycle] = 1'b0;
        end else if (cycle == fill) begin
          sent[chain][cycle] = 1'b1;
        end else begin
          sent[chain][cycle] = lfsr[chain][0];
          lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
        end
      end
    end

    // Shift, driving at the falling edge and sampling just before the rising one
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // Each flop's QN feeds the next SI, so a chain inverts when its length is odd.
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length = expected[chain][16:1];
      parity = expected[chain][0];
      measured = -1;
      for (cycle = fill; cycle < cycles && measured < 0; cycle = cycle + 1) begin
        if (seen[chain][cycle] !== parity[0]) begin
          measured = cycle - fill;
        end
      end
      wrong = 0;
      first_wrong = -1;
      for (cycle = length; cycle < cycles; cycle = cycle + 1) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ parity[0])) begin
          wrong = wrong + 1;
          if (first_wrong < 0) begin
            first_wrong = cycle;
          end
        end
      end
      if (measured == length && wrong == 0) begin
        $display("pass chain %0d: %0d flops, %0d bits shifted through", chain, measured, cycles - length);
      end else begin
        $display("FAIL chain %0d: %0d flops expected, first change after %0d cycles, %0d of %0d bits wrong (first at cycle %0d)",
                 chain, length, measured, wrong, cycles - length, first_wrong);
        failures = failures + 1;
      end
    end

    if (failures == 0) begin
      $display("PASS scan: %0d chains shift their patterns", CHAINS);
    end else begin
      $display("FAIL scan: %0d of %0d chains", failures, CHAINS);
      $error("scan chains fail");
    end
    $finish;
  end

endmodule
