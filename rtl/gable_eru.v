// Error-rate unit: frame timer, per-core prediction counters, loop registers and error injection
//
// Each core's predictions are counted over a frame of FRAME cycles. A count that
// reaches the high threshold ends the frame early with a high event, and a frame
// that expires with every count below the low threshold is a low frame. With the
// loop enabled the controller turns these into code and window steps. Injection forces one chosen canary group to mismatch at its next
// capture, or at every Nth.
module gable_eru #(
  parameter NUM_CORES = 2
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   test_mode,
  input  wire                   aon_reset_async_n,

  input  wire                   bus_valid,
  input  wire                   bus_write,
  input  wire [15:2]            bus_addr,
  input  wire [31:0]            bus_wdata,
  output reg  [31:0]            bus_rdata,

  input  wire [NUM_CORES-1:0]   predict,
  input  wire [4*NUM_CORES-1:0] capture,
  output reg  [4*NUM_CORES-1:0] inject,
  output wire [2:0]             window,
  output wire                   high_event,

  output wire                   code_req,
  output wire [7:0]             code_send,
  input  wire                   code_ack
);

  localparam [19:0] FRAME_MIN = 20'd16;

  reg  [15:0] frame_count_last [0:NUM_CORES-1];
  reg  [15:0] prediction_count [0:NUM_CORES-1];
  reg  [15:0] count_next [0:NUM_CORES-1];

  reg         loop_enable;
  reg  [19:0] frame_length;
  reg  [15:0] threshold_low;
  reg  [15:0] threshold_high;
  reg  [19:0] frame_timer;

  reg         inject_enable;
  reg         inject_repeat;
  reg  [1:0]  inject_group;
  reg  [1:0]  inject_core;
  reg  [15:0] inject_interval;
  reg  [15:0] inject_count;

  reg         any_high;
  reg         all_low;
  reg         inject_captured;
  reg         enable_next;
  reg  [15:0] inject_count_next;
  reg         inject_due_next;
  reg  [31:0] rdata_next;

  wire        select;
  wire        write_loop;
  wire        write_frame;
  wire        write_threshold;
  wire        write_window;
  wire        write_vcode;
  wire        write_inject;
  wire [19:0] frame_last_cycle;
  wire        frame_end;
  wire        low_event;
  wire        frame_restart;
  wire        inject_due;
  wire        due_after_capture;
  wire [2:0]  window_lower;
  wire [2:0]  window_upper;
  wire [7:0]  code;
  wire [7:0]  code_lower;
  wire [7:0]  code_upper;

  integer index;

  // Register decode, 0x0200 to 0x02FF
  assign select = bus_valid && bus_write && (bus_addr[15:8] == 8'h02);
  assign write_loop = select && (bus_addr[7:2] == 6'h00);
  assign write_frame = select && (bus_addr[7:2] == 6'h01);
  assign write_threshold = select && (bus_addr[7:2] == 6'h02);
  assign write_window = select && (bus_addr[7:2] == 6'h03);
  assign write_vcode = select && (bus_addr[7:2] == 6'h04);
  assign write_inject = select && (bus_addr[7:2] == 6'h0C);

  always @(posedge clk) begin
    if (!rst_n) begin
      loop_enable <= 1'b0;
      frame_length <= 20'd20000;
      threshold_low <= 16'd20;
      threshold_high <= 16'd200;
    end else begin
      if (write_loop) begin
        loop_enable <= bus_wdata[0];
      end
      if (write_frame) begin
        frame_length <= bus_wdata[19:0];
      end
      if (write_threshold) begin
        threshold_low <= bus_wdata[15:0];
        threshold_high <= bus_wdata[31:16];
      end
    end
  end

  // Frame timer and events
  // A count that reaches the high threshold is seen in the cycle of the
  // prediction that takes it there, so the saturated sum is compared.
  assign frame_last_cycle = (frame_length < FRAME_MIN) ? (FRAME_MIN - 20'd1) : (frame_length - 20'd1);
  assign frame_end = (frame_timer >= frame_last_cycle);

  always @(*) begin
    any_high = 1'b0;
    all_low = 1'b1;
    for (index = 0; index < NUM_CORES; index = index + 1) begin
      count_next[index] = prediction_count[index];
      if (predict[index] && prediction_count[index] != 16'hFFFF) begin
        count_next[index] = prediction_count[index] + 16'd1;
      end
      if (predict[index] && count_next[index] >= threshold_high) begin
        any_high = 1'b1;
      end
      if (count_next[index] >= threshold_low) begin
        all_low = 1'b0;
      end
    end
  end

  assign high_event = any_high;
  assign low_event = frame_end && !any_high && all_low;
  assign frame_restart = frame_end || high_event;

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_timer <= 20'd0;
      for (index = 0; index < NUM_CORES; index = index + 1) begin
        prediction_count[index] <= 16'd0;
        frame_count_last[index] <= 16'd0;
      end
    end else begin
      if (frame_restart) begin
        frame_timer <= 20'd0;
      end else begin
        frame_timer <= frame_timer + 20'd1;
      end
      for (index = 0; index < NUM_CORES; index = index + 1) begin
        if (frame_restart) begin
          prediction_count[index] <= 16'd0;
          frame_count_last[index] <= count_next[index];
        end else begin
          prediction_count[index] <= count_next[index];
        end
      end
    end
  end

  // Window and code stepping
  gable_eru_controller u_controller (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .aon_reset_async_n (aon_reset_async_n),
    .loop_enable       (loop_enable),
    .high_event        (high_event),
    .low_event         (low_event),
    .window_write      (write_window),
    .vcode_write       (write_vcode),
    .write_data        (bus_wdata),
    .window            (window),
    .window_lower      (window_lower),
    .window_upper      (window_upper),
    .code              (code),
    .code_lower        (code_lower),
    .code_upper        (code_upper),
    .code_req          (code_req),
    .code_send         (code_send),
    .code_ack          (code_ack)
  );

  // Error injection
  // The inject lines come straight from flops because they join the canary
  // reduction, which has no time to spare. They are set up one cycle ahead
  // from the next state of the enable and the capture count.
  assign inject_due = inject_enable && (!inject_repeat || (inject_count + 16'd1 >= inject_interval));

  // Capture arrives late from the stall logic, so both outcomes are prepared
  // from flops and the capture only selects one.
  assign due_after_capture = inject_repeat && (inject_due ? (inject_interval <= 16'd1) : ({1'b0, inject_count} + 17'd2 >= {1'b0, inject_interval}));

  always @(*) begin
    inject_captured = 1'b0;
    for (index = 0; index < NUM_CORES; index = index + 1) begin
      if (inject_core == index && capture[4 * index + inject_group]) begin
        inject_captured = 1'b1;
      end
    end

    enable_next = inject_enable;
    inject_count_next = inject_count;
    if (inject_enable && inject_captured) begin
      if (!inject_repeat) begin
        enable_next = 1'b0;
      end else if (inject_due) begin
        inject_count_next = 16'd0;
      end else begin
        inject_count_next = inject_count + 16'd1;
      end
    end
    if (write_inject) begin
      enable_next = bus_wdata[0];
      inject_count_next = 16'd0;
    end

    if (write_inject) begin
      inject_due_next = bus_wdata[0] && (!bus_wdata[1] || bus_wdata[31:16] <= 16'd1);
    end else if (inject_enable && inject_captured) begin
      inject_due_next = due_after_capture;
    end else begin
      inject_due_next = inject_due;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      inject_enable <= 1'b0;
      inject_repeat <= 1'b0;
      inject_group <= 2'd0;
      inject_core <= 2'd0;
      inject_interval <= 16'd0;
      inject_count <= 16'd0;
      inject <= {4*NUM_CORES{1'b0}};
    end else begin
      inject_enable <= enable_next;
      inject_count <= inject_count_next;
      if (write_inject) begin
        inject_repeat <= bus_wdata[1];
        inject_group <= bus_wdata[5:4];
        inject_core <= bus_wdata[9:8];
        inject_interval <= bus_wdata[31:16];
      end
      for (index = 0; index < 4 * NUM_CORES; index = index + 1) begin
        if (write_inject) begin
          inject[index] <= inject_due_next && (index == 4 * bus_wdata[9:8] + bus_wdata[5:4]);
        end else begin
          inject[index] <= inject_due_next && (index == 4 * inject_core + inject_group);
        end
      end
    end
  end

  // Read data
  always @(*) begin
    rdata_next = 32'd0;
    case (bus_addr[7:2])
      6'h00: rdata_next = {31'd0, loop_enable};
      6'h01: rdata_next = {12'd0, frame_length};
      6'h02: rdata_next = {threshold_high, threshold_low};
      6'h03: rdata_next = {13'd0, window_upper, 5'd0, window_lower, 5'd0, window};
      6'h04: rdata_next = {8'd0, code_upper, code_lower, code};
      6'h0C: rdata_next = {inject_interval, 6'd0, inject_core, 2'd0, inject_group, 2'd0, inject_repeat, inject_enable};
      default: rdata_next = 32'd0;
    endcase
    for (index = 0; index < NUM_CORES; index = index + 1) begin
      if (bus_addr[7:2] == 6'h08 + index) begin
        rdata_next = {16'd0, frame_count_last[index]};
      end
    end
    if (bus_addr[15:8] != 8'h02) begin
      rdata_next = 32'd0;
    end
    bus_rdata = rdata_next;
  end

endmodule
