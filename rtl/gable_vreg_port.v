// Regulator port on clk_aon, fed by the controller's code crossing
//
// A code request level from clk_core is sampled, checked once more and then
// offered to the regulator on vreg_req and vreg_code. When the regulator's
// four-phase handshake is complete we raise code_ack, unless the request went
// low meanwhile, in which case the transfer is dropped without an acknowledge.
// After its own reset this half waits for the request to be low before it takes
// one, so a request from before the reset is never sent twice.
module gable_vreg_port (
  input  wire       clk,
  input  wire       rst_n,

  input  wire       code_req,
  input  wire [7:0] code,
  output reg        code_ack,

  output reg        vreg_req,
  output reg  [7:0] vreg_code,
  input  wire       vreg_ack,

  output reg  [7:0] last_code,
  output wire       busy
);

  localparam [2:0] STATE_ARM     = 3'd0;
  localparam [2:0] STATE_IDLE    = 3'd1;
  localparam [2:0] STATE_SAMPLE  = 3'd2;
  localparam [2:0] STATE_CHECK   = 3'd3;
  localparam [2:0] STATE_PORT    = 3'd4;
  localparam [2:0] STATE_RELEASE = 3'd5;
  localparam [2:0] STATE_ACK     = 3'd6;

  localparam [7:0] RESET_CODE = 8'h80;

  reg  [2:0] state;
  reg  [1:0] settle_count;
  reg        dropped;

  wire       req_sync;
  wire [7:0] code_sync;

  // Held code from clk_core
  gable_sync2 #(
    .WIDTH (9)
  ) u_code_sync (
    .clk (clk),
    .d   ({code_req, code}),
    .q   ({req_sync, code_sync})
  );

  assign busy = (state == STATE_SAMPLE) || (state == STATE_CHECK) || (state == STATE_PORT) || (state == STATE_RELEASE);

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_ARM;
      settle_count <= 2'd0;
      dropped <= 1'b0;
      code_ack <= 1'b0;
      vreg_req <= 1'b0;
      vreg_code <= RESET_CODE;
      last_code <= RESET_CODE;
    end else begin
      case (state)
        STATE_ARM: begin
          if (settle_count != 2'd3) begin
            settle_count <= settle_count + 2'd1;
          end else if (!req_sync) begin
            state <= STATE_IDLE;
          end
        end

        STATE_IDLE: begin
          dropped <= 1'b0;
          if (req_sync) begin
            state <= STATE_SAMPLE;
          end
        end

        STATE_SAMPLE: begin
          vreg_code <= code_sync;
          state <= STATE_CHECK;
        end

        // The request must still be high one cycle after the code was taken.
        // A clk_core reset clears request and code at one edge, and this
        // rejects a code sampled while it was changing.
        STATE_CHECK: begin
          if (!req_sync) begin
            state <= STATE_IDLE;
          end else if (!vreg_ack) begin
            vreg_req <= 1'b1;
            state <= STATE_PORT;
          end
        end

        STATE_PORT: begin
          if (!req_sync) begin
            dropped <= 1'b1;
          end
          if (vreg_ack) begin
            vreg_req <= 1'b0;
            last_code <= vreg_code;
            state <= STATE_RELEASE;
          end
        end

        STATE_RELEASE: begin
          if (!req_sync) begin
            dropped <= 1'b1;
          end
          if (!vreg_ack) begin
            if (dropped || !req_sync) begin
              state <= STATE_IDLE;
            end else begin
              code_ack <= 1'b1;
              state <= STATE_ACK;
            end
          end
        end

        STATE_ACK: begin
          if (!req_sync) begin
            code_ack <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_ARM;
        end
      endcase
    end
  end

endmodule
