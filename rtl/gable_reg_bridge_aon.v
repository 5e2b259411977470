// Register port on clk_aon, the clk_aon registers and the sending half of the register crossing
//
// Addresses below 0x0100 are answered here in one clk_aon cycle. Every other
// access is passed to the clk_core half as a four-phase level handshake, with
// write, address and data held in flops while cross_req is high. We catch any
// clk_core reset on a reset synchronizer of our own. While it is seen no transfer
// starts, a request in flight is held and its acknowledge is not taken, so the
// access completes on the registers as they are after that reset.
module gable_reg_bridge_aon #(
  parameter NUM_CORES = 2
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        core_reset_async_n,

  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [15:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output reg         reg_ack,
  output reg  [31:0] reg_rdata,

  input  wire [7:0]  vreg_last_code,
  input  wire        vreg_busy,

  output reg         cross_req,
  output reg         cross_write,
  output reg  [15:2] cross_addr,
  output reg  [31:0] cross_wdata,
  input  wire        cross_ack,
  input  wire [31:0] cross_rdata
);

  localparam [2:0] STATE_SETTLE = 3'd0;
  localparam [2:0] STATE_IDLE   = 3'd1;
  localparam [2:0] STATE_WAIT   = 3'd2;
  localparam [2:0] STATE_TAKE   = 3'd3;
  localparam [2:0] STATE_ACK    = 3'd4;

  localparam [31:0] ID_VALUE = 32'h4741_0000 + NUM_CORES;

  reg  [2:0]  state;
  reg  [1:0]  settle_count;
  reg  [31:0] scratch;
  reg  [31:0] aon_rdata;

  wire        core_reset_caught_n;
  wire        core_running;
  wire        ack_sync;
  wire [31:0] rdata_sync;
  wire        aon_select;
  wire [15:0] revision;

  // clk_core reset seen on clk_aon
  // The synchronizer asserts at once, so even a reset shorter than a clk_aon
  // cycle is held long enough for the second stage to see it.
  gable_reset_sync u_core_reset_catch (
    .clk         (clk),
    .reset_in_n  (core_reset_async_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_caught_n)
  );

  gable_sync2 #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (clk),
    .d   (core_reset_caught_n),
    .q   (core_running)
  );

  // Acknowledge and read data from clk_core
  gable_sync2 #(
    .WIDTH (33)
  ) u_ack_sync (
    .clk (clk),
    .d   ({cross_ack, cross_rdata}),
    .q   ({ack_sync, rdata_sync})
  );

  // Revision
  gable_revision u_revision (
    .revision (revision)
  );

  // clk_aon registers
  assign aon_select = (reg_addr[15:8] == 8'h00);

  always @(*) begin
    case (reg_addr[7:2])
      6'd0:    aon_rdata = ID_VALUE;
      6'd1:    aon_rdata = scratch;
      6'd2:    aon_rdata = {23'd0, vreg_busy, vreg_last_code};
      6'd3:    aon_rdata = {ID_VALUE[31:16], revision};
      default: aon_rdata = 32'd0;
    endcase
  end

  // Port and crossing
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_SETTLE;
      settle_count <= 2'd0;
      scratch <= 32'd0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
      cross_req <= 1'b0;
      cross_write <= 1'b0;
      cross_addr <= 14'd0;
      cross_wdata <= 32'd0;
    end else begin
      case (state)
        STATE_SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'd3) begin
            state <= STATE_IDLE;
          end
        end

        STATE_IDLE: begin
          if (reg_req && aon_select) begin
            if (reg_write && reg_addr[7:2] == 6'd1) begin
              scratch <= reg_wdata;
            end
            reg_rdata <= aon_rdata;
            reg_ack <= 1'b1;
            state <= STATE_ACK;
          end else if (reg_req && core_running && !ack_sync) begin
            cross_req <= 1'b1;
            cross_write <= reg_write;
            cross_addr <= reg_addr[15:2];
            cross_wdata <= reg_wdata;
            state <= STATE_WAIT;
          end
        end

        STATE_WAIT: begin
          if (ack_sync) begin
            state <= STATE_TAKE;
          end
        end

        // Read data is taken one cycle after the acknowledge, when both have
        // passed the same two stages from a bus that was already steady. A
        // clk_core reset reaches core_running before it can change that bus,
        // so a reset seen here sends us back to wait for the repeated answer.
        STATE_TAKE: begin
          if (!core_running) begin
            state <= STATE_WAIT;
          end else begin
            cross_req <= 1'b0;
            reg_rdata <= rdata_sync;
            reg_ack <= 1'b1;
            state <= STATE_ACK;
          end
        end

        STATE_ACK: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
