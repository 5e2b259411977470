Trial metal-only ECO of gable_mcu, a test of the ECO flow that is not part of any release.

--- a/rtl/gable_regs.v
+++ b/rtl/gable_regs.v
@@ -26,7 +26,7 @@
   input  wire                 mbist_refused,
   input  wire [7:0]           mbist_fail_map,
 
-  output reg                  irq_out
+  output wire                 irq_out
 );
 
   reg  [7:0]  irq_mask [0:NUM_CORES-1];
@@ -35,6 +35,8 @@
   reg  [31:0] cycles;
   reg  [1:0]  irq_status;
   reg  [1:0]  irq_enable;
+  reg         irq_level;
+  reg         irq_late;
   reg         start_pin_last;
   reg         done_last;
   reg  [31:0] rdata_next;
@@ -92,7 +94,7 @@
     if (!rst_n) begin
       irq_status <= 2'd0;
       irq_enable <= 2'd0;
-      irq_out <= 1'b0;
+      irq_level <= 1'b0;
       core_irq <= {NUM_CORES{1'b0}};
       for (index = 0; index < NUM_CORES; index = index + 1) begin
         irq_mask[index] <= 8'd0;
@@ -106,7 +108,7 @@
       if (write_irq_enable) begin
         irq_enable <= bus_wdata[1:0];
       end
-      irq_out <= |(irq_status & irq_enable);
+      irq_level <= |(irq_status & irq_enable);
       for (index = 0; index < NUM_CORES; index = index + 1) begin
         if (select && bus_addr[7:2] == 6'h08 + index) begin
           irq_mask[index] <= bus_wdata[7:0];
@@ -116,6 +118,17 @@
     end
   end
 
+  // Late interrupt output
+  // One more stage without a reset, which also holds the output low while the
+  // BIST is busy, so that irq_out still comes straight from a register. The
+  // stage takes the reset value of irq_level one clock later, so irq_out is
+  // low from the second clock of a reset on.
+  always @(posedge clk) begin
+    irq_late <= irq_level & ~mbist_busy;
+  end
+
+  assign irq_out = irq_late;
+
   // Counters
   always @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/gable_revision.v
+++ b/rtl/gable_revision.v
@@ -1,7 +1,7 @@
 // Revision number of the block on metal-programmable tie cells
 module gable_revision #(
   parameter [7:0] MAJOR = 8'd1,
-  parameter [7:0] MINOR = 8'd3
+  parameter [7:0] MINOR = 8'd4
 ) (
   output wire [15:0] revision
 );
--- a/tb/gable_tb.sv
+++ b/tb/gable_tb.sv
@@ -34,8 +34,8 @@
   localparam logic [15:0] ADDR_FRAME_COUNT = 16'h0220;
   localparam logic [15:0] ADDR_INJECT = 16'h0230;
 
-  // block identifier and revision 1.3
-  localparam logic [31:0] REVISION = 32'h4741_0103;
+  // block identifier and revision 1.4
+  localparam logic [31:0] REVISION = 32'h4741_0104;
 
   // clocks and resets
   real core_period = 1.0416;
