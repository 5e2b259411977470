// Receiving half of the register crossing, on clk_core
//
// A request level from clk_aon is turned into one access on the cluster
// register bus, and the read data is held while cross_ack is high. A request
// still high after our own reset is served again, which completes it on the
// registers as they are after the reset. The request is checked again after the
// held bus is sampled, so a clk_aon reset in mid-transfer drops it.
module gable_reg_bridge (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        cross_req,
  input  wire        cross_write,
  input  wire [15:2] cross_addr,
  input  wire [31:0] cross_wdata,
  output reg         cross_ack,
  output reg  [31:0] cross_rdata,

  output wire        bus_valid,
  output reg         bus_write,
  output reg  [15:2] bus_addr,
  output reg  [31:0] bus_wdata,
  input  wire [31:0] bus_rdata
);

  localparam [2:0] STATE_ARM    = 3'd0;
  localparam [2:0] STATE_IDLE   = 3'd1;
  localparam [2:0] STATE_WAIT   = 3'd2;
  localparam [2:0] STATE_SAMPLE = 3'd3;
  localparam [2:0] STATE_ACCESS = 3'd4;
  localparam [2:0] STATE_ACK    = 3'd5;

  reg  [2:0]  state;
  reg  [1:0]  settle_count;

  wire        req_sync;
  wire        write_sync;
  wire [15:2] addr_sync;
  wire [31:0] wdata_sync;

  // Held request bus from clk_aon
  gable_sync2 #(
    .WIDTH (48)
  ) u_request_sync (
    .clk (clk),
    .d   ({cross_req, cross_write, cross_addr, cross_wdata}),
    .q   ({req_sync, write_sync, addr_sync, wdata_sync})
  );

  assign bus_valid = (state == STATE_ACCESS) && req_sync;

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_ARM;
      settle_count <= 2'd0;
      cross_ack <= 1'b0;
      cross_rdata <= 32'd0;
      bus_write <= 1'b0;
      bus_addr <= 14'd0;
      bus_wdata <= 32'd0;
    end else begin
      case (state)
        STATE_ARM: begin
          if (settle_count != 2'd3) begin
            settle_count <= settle_count + 2'd1;
          end else begin
            state <= STATE_IDLE;
          end
        end

        STATE_IDLE: begin
          if (req_sync) begin
            state <= STATE_WAIT;
          end
        end

        // One spare cycle so that the bus has passed both stages after the
        // request edge, whatever the skew between them.
        STATE_WAIT: begin
          state <= STATE_SAMPLE;
        end

        STATE_SAMPLE: begin
          bus_write <= write_sync;
          bus_addr <= addr_sync;
          bus_wdata <= wdata_sync;
          state <= STATE_ACCESS;
        end

        STATE_ACCESS: begin
          if (req_sync) begin
            cross_rdata <= bus_rdata;
            state <= STATE_ACK;
          end else begin
            state <= STATE_IDLE;
          end
        end

        // Acknowledge one cycle after the read data, so the data leads it
        STATE_ACK: begin
          if (!req_sync) begin
            cross_ack <= 1'b0;
            state <= STATE_IDLE;
          end else begin
            cross_ack <= 1'b1;
          end
        end

        default: begin
          state <= STATE_ARM;
        end
      endcase
    end
  end

endmodule
