diff -ruN a/rtl/anc_core.v b/rtl/anc_core.v
--- a/rtl/anc_core.v
+++ b/rtl/anc_core.v
@@ -441,7 +441,8 @@
   wire         schedule_enable;
   wire         schedule_write;
   wire [7:0]   schedule_address;
-  wire [31:0]  memory_write_data;
+  wire [31:0]  bias_write_data;
+  wire [31:0]  schedule_write_data;
 
   anc_memory_access u_memory_access (
     .clock                 (top_clock),
@@ -480,7 +481,8 @@
     .schedule_write        (schedule_write),
     .schedule_address      (schedule_address),
     .schedule_read_data    (schedule_read_data),
-    .memory_write_data     (memory_write_data)
+    .bias_write_data       (bias_write_data),
+    .schedule_write_data   (schedule_write_data)
   );
 
   anc_sram_256x32 u_bias_memory (
@@ -489,7 +491,7 @@
     .chip_enable  (bias_enable),
     .write_enable (bias_write),
     .address      (bias_address),
-    .write_data   (memory_write_data),
+    .write_data   (bias_write_data),
     .read_data    (bias_read_data)
   );
 
@@ -499,7 +501,7 @@
     .chip_enable  (schedule_enable),
     .write_enable (schedule_write),
     .address      (schedule_address),
-    .write_data   (memory_write_data),
+    .write_data   (schedule_write_data),
     .read_data    (schedule_read_data)
   );
 
diff -ruN a/rtl/anc_memory_access.v b/rtl/anc_memory_access.v
--- a/rtl/anc_memory_access.v
+++ b/rtl/anc_memory_access.v
@@ -36,7 +36,8 @@
   output wire         schedule_write,
   output wire [7:0]   schedule_address,
   input  wire [31:0]  schedule_read_data,
-  output wire [31:0]  memory_write_data
+  output wire [31:0]  bias_write_data,
+  output wire [31:0]  schedule_write_data
 );
 
   localparam TARGET_COUPLING = 2'd0;
@@ -149,7 +150,10 @@
   assign schedule_write = !schedule_read & (narrow_schedule_write | (grant_schedule & request_write));
   assign schedule_address = schedule_read ? schedule_read_address : (narrow_schedule_write ? narrow_address : request_address[7:0]);
 
-  assign memory_write_data = narrow_write ? narrow_data : stage[31:0];
+  // Each macro takes its own write data: a register-port commit to one macro
+  // can be granted in a cycle in which the stream writes the other.
+  assign bias_write_data = narrow_bias ? narrow_data : stage[31:0];
+  assign schedule_write_data = narrow_schedule_write ? narrow_data : stage[31:0];
 
   always @(posedge clock) begin
     if (reset)
