// Window and voltage-code controller with the sending half of the code crossing
//
// The supply moves first and the window second. A high event raises the code,
// or narrows the window once the code is at its upper limit. A low frame lowers
// the code, or widens the window once the code is at its lower limit. Every new
// code is sent to the regulator port as a
// four-phase level handshake with the code held, and no step is taken while a
// code is waiting or in flight. After a reset of either domain the current code
// is sent again before any step.
module gable_eru_controller (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        aon_reset_async_n,

  input  wire        loop_enable,
  input  wire        high_event,
  input  wire        low_event,
  input  wire        window_write,
  input  wire        vcode_write,
  input  wire [31:0] write_data,

  output reg  [2:0]  window,
  output reg  [2:0]  window_lower,
  output reg  [2:0]  window_upper,
  output reg  [7:0]  code,
  output reg  [7:0]  code_lower,
  output reg  [7:0]  code_upper,

  output reg         code_req,
  output reg  [7:0]  code_send,
  input  wire        code_ack
);

  localparam [2:0] STATE_QUIET = 3'd0;
  localparam [2:0] STATE_IDLE  = 3'd1;
  localparam [2:0] STATE_LOAD  = 3'd2;
  localparam [2:0] STATE_REQ   = 3'd3;
  localparam [2:0] STATE_DRAIN = 3'd4;

  localparam [7:0] RESET_CODE = 8'h80;

  reg  [2:0] state;
  reg  [8:0] quiet_count;
  reg        send_pending;

  wire       aon_reset_caught_n;
  wire       aon_running;
  wire       ack_sync;
  wire       step_up;
  wire       step_down;
  wire       widen;
  wire       raise;
  wire       lower;
  wire       narrow;
  wire       code_written;
  wire       code_busy;

  // clk_aon reset seen on clk_core
  gable_reset_sync u_aon_reset_catch (
    .clk         (clk),
    .reset_in_n  (aon_reset_async_n),
    .test_mode   (test_mode),
    .reset_out_n (aon_reset_caught_n)
  );

  gable_sync2 #(
    .WIDTH (1)
  ) u_aon_reset_sync (
    .clk (clk),
    .d   (aon_reset_caught_n),
    .q   (aon_running)
  );

  gable_sync2 #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (clk),
    .d   (code_ack),
    .q   (ack_sync)
  );

  // Steps
  assign code_busy = send_pending || (state != STATE_IDLE);
  assign step_up = loop_enable && high_event && !code_busy;
  assign step_down = loop_enable && low_event && !code_busy;
  assign raise = step_up && (code < code_upper);
  assign narrow = step_up && !(code < code_upper) && (window > window_lower);
  assign lower = step_down && (code > code_lower);
  assign widen = step_down && !(code > code_lower) && (window < window_upper);
  assign code_written = vcode_write && !loop_enable && (write_data[7:0] != code);

  // Window and code registers
  always @(posedge clk) begin
    if (!rst_n) begin
      window <= 3'd0;
      window_lower <= 3'd0;
      window_upper <= 3'd7;
      code <= RESET_CODE;
      code_lower <= RESET_CODE;
      code_upper <= 8'hFF;
    end else begin
      if (window_write) begin
        window_lower <= write_data[10:8];
        window_upper <= write_data[18:16];
        if (!loop_enable) begin
          window <= write_data[2:0];
        end
      end else if (widen) begin
        window <= window + 3'd1;
      end else if (narrow) begin
        window <= window - 3'd1;
      end

      if (vcode_write) begin
        code_lower <= write_data[15:8];
        code_upper <= write_data[23:16];
        if (!loop_enable) begin
          code <= write_data[7:0];
        end
      end else if (raise) begin
        code <= code + 8'd1;
      end else if (lower) begin
        code <= code - 8'd1;
      end
    end
  end

  // Code crossing
  // After a reset of either side the request stays low for 512 cycles, about
  // ten clk_aon cycles, so the clk_aon half is sure to see it low and rearm.
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_QUIET;
      quiet_count <= 9'd0;
      send_pending <= 1'b1;
      code_req <= 1'b0;
      code_send <= RESET_CODE;
    end else if (!aon_running) begin
      state <= STATE_QUIET;
      quiet_count <= 9'd0;
      send_pending <= 1'b1;
      code_req <= 1'b0;
    end else begin
      if (code_written || raise || lower) begin
        send_pending <= 1'b1;
      end

      case (state)
        STATE_QUIET: begin
          if (quiet_count != 9'd511) begin
            quiet_count <= quiet_count + 9'd1;
          end else if (!ack_sync) begin
            state <= STATE_IDLE;
          end
        end

        STATE_IDLE: begin
          if (send_pending && !code_written) begin
            send_pending <= 1'b0;
            code_send <= code;
            state <= STATE_LOAD;
          end
        end

        // The code leads the request by one cycle
        STATE_LOAD: begin
          code_req <= 1'b1;
          state <= STATE_REQ;
        end

        STATE_REQ: begin
          if (ack_sync) begin
            code_req <= 1'b0;
            state <= STATE_DRAIN;
          end
        end

        STATE_DRAIN: begin
          if (!ack_sync) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_QUIET;
        end
      endcase
    end
  end

endmodule
