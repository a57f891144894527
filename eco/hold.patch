# ------------------------------------------------------------------
# hold.patch: HOLD bit of the excision unit, release 1.3.1
# ------------------------------------------------------------------
diff --git a/rtl/excision.sv b/rtl/excision.sv
index 45d8360..edac8cc 100644
--- a/rtl/excision.sv
+++ b/rtl/excision.sv
@@ -26,6 +26,7 @@ module excision (
   // Registers and threshold loop
   // ------------------------------------------------------------------
   logic        enable;
+  logic        hold;
   logic [2:0]  avg_shift;
   logic [3:0]  step_shift;
   logic [8:0]  target;
@@ -49,6 +50,7 @@ module excision (
     .threshold       (threshold),
     .excision_count  (excision_count),
     .enable          (enable),
+    .hold            (hold),
     .avg_shift       (avg_shift),
     .step_shift      (step_shift),
     .target          (target),
@@ -303,6 +305,7 @@ module excision (
     .threshold_max   (threshold_max),
     .threshold_write (threshold_write),
     .threshold_wdata (threshold_wdata),
+    .hold            (hold),
     .threshold       (threshold),
     .excision_count  (excision_count)
   );
diff --git a/rtl/excision_registers.sv b/rtl/excision_registers.sv
index c7c0cdc..a3e929b 100644
--- a/rtl/excision_registers.sv
+++ b/rtl/excision_registers.sv
@@ -16,6 +16,7 @@ module excision_registers
   input  logic [31:0] threshold,
   input  logic [8:0]  excision_count,
   output logic        enable,
+  output logic        hold,
   output logic [2:0]  avg_shift,
   output logic [3:0]  step_shift,
   output logic [8:0]  target,
@@ -104,6 +105,7 @@ module excision_registers
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       enable <= 1'b0;
+      hold <= 1'b0;
       avg_shift <= 3'd3;
       step_shift <= 4'd4;
       target <= 9'd8;
@@ -111,6 +113,7 @@ module excision_registers
       case (request_offset)
         CONTROL_OFFSET: begin
           enable <= request_wdata[0];
+          hold <= request_wdata[1];
           avg_shift <= request_wdata[6:4];
           step_shift <= request_wdata[11:8];
         end
@@ -155,7 +158,7 @@ module excision_registers
 
   always_comb begin
     case (request_offset)
-      CONTROL_OFFSET: read_value = {20'd0, step_shift, 1'b0, avg_shift, 3'd0, enable};
+      CONTROL_OFFSET: read_value = {20'd0, step_shift, 1'b0, avg_shift, 2'd0, hold, enable};
       TARGET_OFFSET: read_value = {23'd0, target};
       THRESHOLD_OFFSET: read_value = threshold;
       MINIMUM_OFFSET: read_value = threshold_min;
diff --git a/rtl/excision_threshold.sv b/rtl/excision_threshold.sv
index dcd89e3..7dfe3ac 100644
--- a/rtl/excision_threshold.sv
+++ b/rtl/excision_threshold.sv
@@ -15,6 +15,7 @@ module excision_threshold (
   input  logic [31:0] threshold_max,
   input  logic        threshold_write,
   input  logic [31:0] threshold_wdata,
+  input  logic        hold,
   output logic [31:0] threshold,
   output logic [8:0]  excision_count
 );
@@ -52,7 +53,8 @@ module excision_threshold (
   logic        block_end_clock;
   logic        sum_clock;
 
-  // a threshold write cancels an update in flight, so the written value stands
+  // a threshold write cancels an update in flight, so the written value
+  // stands, and HOLD drops the update of the block just ended
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       step_valid <= 1'b0;
@@ -63,7 +65,7 @@ module excision_threshold (
       step_valid <= block_end && !block_first && !threshold_write;
       raise <= running_count > target;
       lower <= running_count < target;
-      sum_valid <= step_valid && !threshold_write;
+      sum_valid <= step_valid && !threshold_write && !hold;
     end
   end
 
