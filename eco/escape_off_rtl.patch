--- a/rtl/braeburn_pi.sv
+++ b/rtl/braeburn_pi.sv
@@ -125,6 +125,7 @@
   logic [15:0]           verdict_command;
   logic [7:0]            verdict_flags;
   logic                  sweep_done;
+  logic                  escape_off;
 
   // The PI-last verdict bound is derived and tested for one lane only, so
   // other lane counts are refused here rather than built without a bound.
@@ -329,7 +330,8 @@
     .vrd_slot           (vrd_slot),
     .vrd_command        (vrd_command),
     .vrd_pass           (vrd_pass),
-    .vrd_flags          (vrd_flags)
+    .vrd_flags          (vrd_flags),
+    .escape_off         (escape_off)
   );
 
   pi_tracker u_tracker (
@@ -367,7 +369,8 @@
     .sweep_done         (sweep_done),
     .sts_valid          (sts_valid),
     .sts_command        (sts_command),
-    .sts_status         (sts_status)
+    .sts_status         (sts_status),
+    .escape_off         (escape_off)
   );
 
   // verdict latency check, no outputs
--- a/rtl/pi_acc_unpack.sv
+++ b/rtl/pi_acc_unpack.sv
@@ -30,7 +30,8 @@
   input  logic                take_first,
   input  logic                take_second,
   output logic [2:0]          checks [2],
-  output logic [1:0]          escapes
+  output logic [1:0]          escapes,
+  input  logic                escape_off
 );
 
   // position and count of a beat's PIs, kept apart from its data so that
@@ -414,8 +415,8 @@
   always_ff @(posedge core_clk) begin
     checks[0] <= first_check;
     checks[1] <= second_check;
-    escapes[0] <= first_escape;
-    escapes[1] <= second_escape;
+    escapes[0] <= first_escape && !escape_off;
+    escapes[1] <= second_escape && !escape_off;
   end
 
   always_ff @(posedge core_clk) begin
--- a/rtl/pi_accumulator.sv
+++ b/rtl/pi_accumulator.sv
@@ -60,7 +60,9 @@
   output logic [19:0]           vrd_slot,
   output logic [15:0]           vrd_command,
   output logic [1:0]            vrd_pass,
-  output logic [7:0]            vrd_flags
+  output logic [7:0]            vrd_flags,
+
+  input  logic                  escape_off
 );
 
   localparam int LANE_WIDTH = 64 + 39;
@@ -190,7 +192,8 @@
     .take_first       (take_first),
     .take_second      (take_second),
     .checks           (checks),
-    .escapes          (escapes)
+    .escapes          (escapes),
+    .escape_off       (escape_off)
   );
 
   // Walk steps wait here in a buffer of three, so the grant stays local and
--- a/rtl/pi_tracker.sv
+++ b/rtl/pi_tracker.sv
@@ -41,7 +41,9 @@
 
   output logic         sts_valid,
   output logic [7:0]   sts_command,
-  output logic [3:0]   sts_status
+  output logic [3:0]   sts_status,
+
+  output logic         escape_off
 );
 
   logic          write_request;
@@ -95,7 +97,8 @@
     .submit_first   (submit_first),
     .submit_count   (submit_count),
     .submit_sectors (submit_sectors),
-    .submit_format  (submit_format)
+    .submit_format  (submit_format),
+    .escape_off     (escape_off)
   );
 
   pi_trk_context u_context (
--- a/rtl/pi_trk_command_port.sv
+++ b/rtl/pi_trk_command_port.sv
@@ -18,7 +18,9 @@
   output logic [9:0]   submit_first,
   output logic [9:0]   submit_count,
   output logic [10:0]  submit_sectors,
-  output logic [1:0]   submit_format
+  output logic [1:0]   submit_format,
+
+  output logic         escape_off
 );
 
   // Bits above 115 are reserved and are not kept.
@@ -95,16 +97,18 @@
     .q       (cmd_ready)
   );
 
-  // namespace table
+  // namespace table, and escape off for the whole block
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
       for (int n = 0; n < 16; n++) begin
         namespace_format[n] <= 2'b00;
         namespace_type_3[n] <= 1'b0;
       end
+      escape_off <= 1'b0;
     end else if (head_valid && head_config) begin
       namespace_format[head[4:1]] <= {head[5], head[6]};
       namespace_type_3[head[4:1]] <= head[8:7] == 2'd3;
+      escape_off <= head[9];
     end
   end
 
