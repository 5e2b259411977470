// Gable-MCU cluster top
module gable_mcu #(
  parameter NUM_CORES = 2
) (
  input  wire        clk_core,
  input  wire        clk_aon,
  input  wire        rst_core_n,
  input  wire        rst_aon_n,

  input  wire        fab_req_valid,
  output wire        fab_req_ready,
  input  wire        fab_req_write,
  input  wire [10:0] fab_req_addr,
  input  wire [63:0] fab_req_wdata,
  output wire        fab_rsp_valid,
  output wire [63:0] fab_rsp_rdata,

  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [15:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output wire        reg_ack,
  output wire [31:0] reg_rdata,

  output wire        vreg_req,
  output wire [7:0]  vreg_code,
  input  wire        vreg_ack,

  input  wire [7:0]  irq_ext,
  output wire        irq_out,

  input  wire        mbist_start,
  output wire        mbist_done,
  output wire        mbist_fail,

  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [15:0] scan_in,
  output wire [15:0] scan_out
);

  wire                   core_rst_n;
  wire                   aon_rst_n;

  wire [NUM_CORES-1:0]    imem_req;
  wire [11*NUM_CORES-1:0] imem_addr;
  wire [NUM_CORES-1:0]    imem_repeat;
  wire [NUM_CORES-1:0]    imem_gnt;
  wire [64*NUM_CORES-1:0] imem_rdata;
  wire [NUM_CORES-1:0]    dmem_req;
  wire [11*NUM_CORES-1:0] dmem_addr;
  wire [NUM_CORES-1:0]    dmem_write;
  wire [64*NUM_CORES-1:0] dmem_wdata;
  wire [8*NUM_CORES-1:0]  dmem_wmask;
  wire [NUM_CORES-1:0]    dmem_repeat;
  wire [NUM_CORES-1:0]    dmem_gnt;
  wire [64*NUM_CORES-1:0] dmem_rdata;

  wire [NUM_CORES-1:0]    run;
  wire [NUM_CORES-1:0]    core_irq;
  wire [NUM_CORES-1:0]    retire;
  wire [NUM_CORES-1:0]    predict;
  wire [4*NUM_CORES-1:0]  capture;
  wire [4*NUM_CORES-1:0]  inject;
  wire [2:0]              window;
  wire                    high_event;

  wire                    fab_req;
  wire                    fab_write;
  wire [10:0]             fab_addr;
  wire [63:0]             fab_wdata;
  wire                    fab_gnt;
  wire [63:0]             fab_rdata;

  wire                    bist_active;
  wire                    bist_write;
  wire [7:0]              bist_addr;
  wire [63:0]             bist_wdata;
  wire [511:0]            bist_rdata;
  wire                    bist_start;
  wire                    bist_busy;
  wire                    bist_refused;
  wire [7:0]              bist_fail_map;

  wire [7:0]              irq_ext_sync;
  wire                    mbist_start_sync;

  wire                    cross_req;
  wire                    cross_write;
  wire [15:2]             cross_addr;
  wire [31:0]             cross_wdata;
  wire                    cross_ack;
  wire [31:0]             cross_rdata;
  wire                    bus_valid;
  wire                    bus_write;
  wire [15:2]             bus_addr;
  wire [31:0]             bus_wdata;
  wire [31:0]             regs_rdata;
  wire [31:0]             eru_rdata;

  wire                    code_req;
  wire [7:0]              code_send;
  wire                    code_ack;
  wire [7:0]              vreg_last_code;
  wire                    vreg_busy;

  // Scan chains are stitched after placement
  assign scan_out = 16'd0;

  // Resets
  gable_reset_sync #(
    .SYNC_ASSERT (1)
  ) u_reset_sync_core (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  gable_reset_sync u_reset_sync_aon (
    .clk         (clk_aon),
    .reset_in_n  (rst_aon_n),
    .test_mode   (test_mode),
    .reset_out_n (aon_rst_n)
  );

  // Asynchronous inputs
  gable_sync2 #(
    .WIDTH (8)
  ) u_irq_sync (
    .clk (clk_core),
    .d   (irq_ext),
    .q   (irq_ext_sync)
  );

  gable_sync2 #(
    .WIDTH (1)
  ) u_mbist_start_sync (
    .clk (clk_core),
    .d   (mbist_start),
    .q   (mbist_start_sync)
  );

  // Cores
  genvar index;
  generate
    for (index = 0; index < NUM_CORES; index = index + 1) begin : core
      wire run_rst_n;
      wire core_clk;
      reg  held_q;

      assign run_rst_n = core_rst_n & run[index];

      // Clock gate of a stopped core
      // A core whose run bit is clear is held in reset. Its clock runs through
      // the cluster's reset and through the first edge after its run bit
      // clears, which resets it; then it stops until the run bit is set. The
      // gate opens in the cycle in which the run bit is set, so the core leaves
      // reset on the same edge as with a free clock.
      always @(posedge clk_core) begin
        if (!core_rst_n)
          held_q <= 1'b0;
        else
          held_q <= ~run[index];
      end

      gable_icg u_core_gate (
        .clk         (clk_core),
        .enable      (run[index] | ~held_q),
        .test_enable (scan_en),
        .gated_clk   (core_clk)
      );

      // Gate rule: outside the cluster reset and scan shift, the core's clock
      // passes an edge only with its run bit set or on the first edge after
      // the bit clears
      always @(posedge core_clk)
        core_gate_rule: assert (!core_rst_n || scan_en || run[index] || !held_q);

      gable_core #(
        .HART_ID (index)
      ) u_core (
        .clk         (core_clk),
        .rst_n       (run_rst_n),
        .scan_en     (scan_en),
        .imem_req    (imem_req[index]),
        .imem_addr   (imem_addr[11*index +: 11]),
        .imem_repeat (imem_repeat[index]),
        .imem_gnt    (imem_gnt[index]),
        .imem_rdata  (imem_rdata[64*index +: 64]),
        .dmem_req    (dmem_req[index]),
        .dmem_addr   (dmem_addr[11*index +: 11]),
        .dmem_write  (dmem_write[index]),
        .dmem_wdata  (dmem_wdata[64*index +: 64]),
        .dmem_wmask  (dmem_wmask[8*index +: 8]),
        .dmem_repeat (dmem_repeat[index]),
        .dmem_gnt    (dmem_gnt[index]),
        .dmem_rdata  (dmem_rdata[64*index +: 64]),
        .irq_ext     (core_irq[index]),
        .window      (window),
        .inject      (inject[4*index +: 4]),
        .capture     (capture[4*index +: 4]),
        .predict     (predict[index]),
        .retire      (retire[index])
      );
    end
  endgenerate

  // Memory
  gable_xbar #(
    .NUM_CORES (NUM_CORES)
  ) u_xbar (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .imem_req    (imem_req),
    .imem_addr   (imem_addr),
    .imem_repeat (imem_repeat),
    .imem_gnt    (imem_gnt),
    .imem_rdata  (imem_rdata),
    .dmem_req    (dmem_req),
    .dmem_addr   (dmem_addr),
    .dmem_write  (dmem_write),
    .dmem_wdata  (dmem_wdata),
    .dmem_wmask  (dmem_wmask),
    .dmem_repeat (dmem_repeat),
    .dmem_gnt    (dmem_gnt),
    .dmem_rdata  (dmem_rdata),
    .fab_req     (fab_req),
    .fab_write   (fab_write),
    .fab_addr    (fab_addr),
    .fab_wdata   (fab_wdata),
    .fab_gnt     (fab_gnt),
    .fab_rdata   (fab_rdata),
    .bist_active (bist_active),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_rdata  (bist_rdata)
  );

  gable_fabric_port u_fabric_port (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .port_rst_n    (rst_core_n),
    .hold          (bist_busy),
    .fab_req_valid (fab_req_valid),
    .fab_req_ready (fab_req_ready),
    .fab_req_write (fab_req_write),
    .fab_req_addr  (fab_req_addr),
    .fab_req_wdata (fab_req_wdata),
    .fab_rsp_valid (fab_rsp_valid),
    .fab_rsp_rdata (fab_rsp_rdata),
    .fab_req       (fab_req),
    .fab_write     (fab_write),
    .fab_addr      (fab_addr),
    .fab_wdata     (fab_wdata),
    .fab_gnt       (fab_gnt),
    .fab_rdata     (fab_rdata)
  );

  gable_mbist u_mbist (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .start       (bist_start),
    .cores_idle  (~|run),
    .bist_active (bist_active),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_rdata  (bist_rdata),
    .busy        (bist_busy),
    .done        (mbist_done),
    .fail        (mbist_fail),
    .refused     (bist_refused),
    .fail_map    (bist_fail_map)
  );

  // Register port and crossing
  gable_reg_bridge_aon #(
    .NUM_CORES (NUM_CORES)
  ) u_reg_bridge_aon (
    .clk                (clk_aon),
    .rst_n              (aon_rst_n),
    .test_mode          (test_mode),
    .core_reset_async_n (rst_core_n),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .vreg_last_code     (vreg_last_code),
    .vreg_busy          (vreg_busy),
    .cross_req          (cross_req),
    .cross_write        (cross_write),
    .cross_addr         (cross_addr),
    .cross_wdata        (cross_wdata),
    .cross_ack          (cross_ack),
    .cross_rdata        (cross_rdata)
  );

  gable_reg_bridge u_reg_bridge (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .cross_req   (cross_req),
    .cross_write (cross_write),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_rdata (cross_rdata),
    .bus_valid   (bus_valid),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_rdata   (regs_rdata | eru_rdata)
  );

  // Cluster registers
  gable_regs #(
    .NUM_CORES (NUM_CORES)
  ) u_regs (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .bus_valid        (bus_valid),
    .bus_write        (bus_write),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .bus_rdata        (regs_rdata),
    .run              (run),
    .core_irq         (core_irq),
    .irq_ext_sync     (irq_ext_sync),
    .retire           (retire),
    .predict          (predict),
    .high_event       (high_event),
    .mbist_start_sync (mbist_start_sync),
    .mbist_start      (bist_start),
    .mbist_busy       (bist_busy),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_refused    (bist_refused),
    .mbist_fail_map   (bist_fail_map),
    .irq_out          (irq_out)
  );

  // Error-rate unit and regulator port
  gable_eru #(
    .NUM_CORES (NUM_CORES)
  ) u_eru (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .aon_reset_async_n (rst_aon_n),
    .bus_valid         (bus_valid),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_rdata         (eru_rdata),
    .predict           (predict),
    .capture           (capture),
    .inject            (inject),
    .window            (window),
    .high_event        (high_event),
    .code_req          (code_req),
    .code_send         (code_send),
    .code_ack          (code_ack)
  );

  gable_vreg_port u_vreg_port (
    .clk       (clk_aon),
    .rst_n     (aon_rst_n),
    .code_req  (code_req),
    .code      (code_send),
    .code_ack  (code_ack),
    .vreg_req  (vreg_req),
    .vreg_code (vreg_code),
    .vreg_ack  (vreg_ack),
    .last_code (vreg_last_code),
    .busy      (vreg_busy)
  );

endmodule
