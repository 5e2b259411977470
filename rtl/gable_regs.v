// Cluster registers on clk_core: run bits, BIST control, interrupts and counters
module gable_regs #(
  parameter NUM_CORES = 2
) (
  input  wire                 clk,
  input  wire                 rst_n,

  input  wire                 bus_valid,
  input  wire                 bus_write,
  input  wire [15:2]          bus_addr,
  input  wire [31:0]          bus_wdata,
  output reg  [31:0]          bus_rdata,

  output reg  [NUM_CORES-1:0] run,
  output reg  [NUM_CORES-1:0] core_irq,
  input  wire [7:0]           irq_ext_sync,
  input  wire [NUM_CORES-1:0] retire,
  input  wire [NUM_CORES-1:0] predict,
  input  wire                 high_event,

  input  wire                 mbist_start_sync,
  output wire                 mbist_start,
  input  wire                 mbist_busy,
  input  wire                 mbist_done,
  input  wire                 mbist_fail,
  input  wire                 mbist_refused,
  input  wire [7:0]           mbist_fail_map,

  output reg                  irq_out
);

  reg  [7:0]  irq_mask [0:NUM_CORES-1];
  reg  [31:0] retired [0:NUM_CORES-1];
  reg  [31:0] predicted [0:NUM_CORES-1];
  reg  [31:0] cycles;
  reg  [1:0]  irq_status;
  reg  [1:0]  irq_enable;
  reg         start_pin_last;
  reg         done_last;
  reg  [31:0] rdata_next;

  wire        select;
  wire        write_run;
  wire        write_mbist;
  wire        write_irq_status;
  wire        write_irq_enable;
  wire [NUM_CORES-1:0] run_next;
  wire [NUM_CORES-1:0] run_rise;
  wire [1:0]  irq_set;

  integer index;

  // Register decode, 0x0100 to 0x01FF
  assign select = bus_valid && bus_write && (bus_addr[15:8] == 8'h01);
  assign write_run = select && (bus_addr[7:2] == 6'h00);
  assign write_mbist = select && (bus_addr[7:2] == 6'h02);
  assign write_irq_status = select && (bus_addr[7:2] == 6'h03);
  assign write_irq_enable = select && (bus_addr[7:2] == 6'h04);

  // Run bits
  assign run_next = write_run ? bus_wdata[NUM_CORES-1:0] : run;
  assign run_rise = run_next & ~run;

  always @(posedge clk) begin
    if (!rst_n) begin
      run <= {NUM_CORES{1'b0}};
    end else begin
      run <= run_next;
    end
  end

  // BIST start from the register or the pin's rising edge
  // The last pin value resets to 1, so a pin held high through reset is not
  // taken as a new start.
  assign mbist_start = (write_mbist && bus_wdata[0]) || (mbist_start_sync && !start_pin_last);

  always @(posedge clk) begin
    if (!rst_n) begin
      start_pin_last <= 1'b1;
      done_last <= 1'b0;
    end else begin
      start_pin_last <= mbist_start_sync;
      done_last <= mbist_done;
    end
  end

  // Interrupts
  // A set in the same cycle as a write-1-to-clear wins, so no event is lost.
  assign irq_set = {mbist_done && !done_last, high_event};

  always @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 2'd0;
      irq_enable <= 2'd0;
      irq_out <= 1'b0;
      core_irq <= {NUM_CORES{1'b0}};
      for (index = 0; index < NUM_CORES; index = index + 1) begin
        irq_mask[index] <= 8'd0;
      end
    end else begin
      if (write_irq_status) begin
        irq_status <= (irq_status & ~bus_wdata[1:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      if (write_irq_enable) begin
        irq_enable <= bus_wdata[1:0];
      end
      irq_out <= |(irq_status & irq_enable);
      for (index = 0; index < NUM_CORES; index = index + 1) begin
        if (select && bus_addr[7:2] == 6'h08 + index) begin
          irq_mask[index] <= bus_wdata[7:0];
        end
        core_irq[index] <= |(irq_ext_sync & irq_mask[index]);
      end
    end
  end

  // Counters
  always @(posedge clk) begin
    if (!rst_n) begin
      cycles <= 32'd0;
      for (index = 0; index < NUM_CORES; index = index + 1) begin
        retired[index] <= 32'd0;
        predicted[index] <= 32'd0;
      end
    end else begin
      cycles <= cycles + 32'd1;
      for (index = 0; index < NUM_CORES; index = index + 1) begin
        if (run_rise[index]) begin
          retired[index] <= 32'd0;
        end else if (retire[index]) begin
          retired[index] <= retired[index] + 32'd1;
        end
        if (predict[index]) begin
          predicted[index] <= predicted[index] + 32'd1;
        end
      end
    end
  end

  // Read data
  always @(*) begin
    case (bus_addr[7:2])
      6'h00: rdata_next = {{(32-NUM_CORES){1'b0}}, run};
      6'h01: rdata_next = {16'd0, mbist_fail_map, 4'd0, mbist_refused, mbist_fail, mbist_done, mbist_busy};
      6'h03: rdata_next = {30'd0, irq_status};
      6'h04: rdata_next = {30'd0, irq_enable};
      6'h18: rdata_next = cycles;
      default: rdata_next = 32'd0;
    endcase
    for (index = 0; index < NUM_CORES; index = index + 1) begin
      if (bus_addr[7:2] == 6'h08 + index) begin
        rdata_next = {24'd0, irq_mask[index]};
      end
      if (bus_addr[7:2] == 6'h10 + index) begin
        rdata_next = retired[index];
      end
      if (bus_addr[7:2] == 6'h14 + index) begin
        rdata_next = predicted[index];
      end
    end
    if (bus_addr[15:8] != 8'h01) begin
      rdata_next = 32'd0;
    end
    bus_rdata = rdata_next;
  end

endmodule
