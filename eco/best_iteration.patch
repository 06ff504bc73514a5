diff -ruN a/rtl/anc_core.v b/rtl/anc_core.v
--- a/rtl/anc_core.v
+++ b/rtl/anc_core.v
@@ -245,6 +245,7 @@
   wire [23:0]  best_energy;
   wire [23:0]  iteration_count;
   wire [23:0]  flip_count;
+  wire [23:0]  best_iteration;
   wire [127:0] read_data;
   wire [511:0] state;
   wire [511:0] best_state;
@@ -284,6 +285,7 @@
     .best_energy     (best_energy),
     .iteration_count (iteration_count),
     .flip_count      (flip_count),
+    .best_iteration  (best_iteration),
     .read_data       (read_data),
     .state           (state),
     .best_state      (best_state)
@@ -398,20 +400,22 @@
 
   // ENERGY AND COUNTERS
   anc_energy u_energy (
-    .clock       (top_clock),
-    .reset       (core_reset),
-    .scan_en     (scan_en),
-    .clear       (field_end),
-    .flip_valid  (flip_valid),
-    .flip_index  (flip_index),
-    .flip_value  (flip_value),
-    .flip_delta  (flip_delta),
-    .best_check  (applied_ordinary),
-    .best_force  (applied_forced_last),
-    .energy      (energy),
-    .best_energy (best_energy),
-    .state       (state),
-    .best_state  (best_state)
+    .clock           (top_clock),
+    .reset           (core_reset),
+    .scan_en         (scan_en),
+    .clear           (field_end),
+    .flip_valid      (flip_valid),
+    .flip_index      (flip_index),
+    .flip_value      (flip_value),
+    .flip_delta      (flip_delta),
+    .best_check      (applied_ordinary),
+    .best_force      (applied_forced_last),
+    .iteration_count (iteration_count),
+    .energy          (energy),
+    .best_energy     (best_energy),
+    .state           (state),
+    .best_state      (best_state),
+    .best_iteration  (best_iteration)
   );
 
   anc_run_counters u_run_counters (
diff -ruN a/rtl/anc_energy.v b/rtl/anc_energy.v
--- a/rtl/anc_energy.v
+++ b/rtl/anc_energy.v
@@ -10,10 +10,12 @@
   input  wire [15:0]  flip_delta,
   input  wire         best_check,      // the flip came from an ordinary evaluation
   input  wire         best_force,      // the flip was the last forced one
+  input  wire [23:0]  iteration_count,
   output reg  [23:0]  energy,
   output reg  [23:0]  best_energy,
   output wire [511:0] state,
-  output reg  [511:0] best_state
+  output reg  [511:0] best_state,
+  output reg  [23:0]  best_iteration
 );
 
   wire zero = reset | clear;
@@ -95,6 +97,7 @@
 
   always @(posedge best_clock) begin
     best_state <= state;
+    best_iteration <= iteration_count;
   end
 
 endmodule
diff -ruN a/rtl/anc_register_file.v b/rtl/anc_register_file.v
--- a/rtl/anc_register_file.v
+++ b/rtl/anc_register_file.v
@@ -34,12 +34,13 @@
   input  wire [23:0]  best_energy,
   input  wire [23:0]  iteration_count,
   input  wire [23:0]  flip_count,
+  input  wire [23:0]  best_iteration,
   input  wire [127:0] read_data,
   input  wire [511:0] state,
   input  wire [511:0] best_state
 );
 
-  localparam [31:0] IDENTIFICATION = 32'h414E4301;
+  localparam [31:0] IDENTIFICATION = 32'h414E4302;
 
   localparam [6:0] WORD_ID = 7'd0;
   localparam [6:0] WORD_CONTROL = 7'd1;
@@ -52,6 +53,7 @@
   localparam [6:0] WORD_BEST_ENERGY = 7'd8;
   localparam [6:0] WORD_ITER_COUNT = 7'd9;
   localparam [6:0] WORD_FLIP_COUNT = 7'd10;
+  localparam [6:0] WORD_BEST_ITER = 7'd11;
   localparam [6:0] WORD_MEM_COMMIT = 7'd12;
   localparam [6:0] WORD_MEM_READ = 7'd13;
   localparam [4:0] BLOCK_STAGE = 5'b00100;       // words 16 to 19
@@ -231,6 +233,7 @@
       WORD_BEST_ENERGY: access_rdata = {{8{best_energy[23]}}, best_energy};
       WORD_ITER_COUNT:  access_rdata = {8'h00, iteration_count};
       WORD_FLIP_COUNT:  access_rdata = {8'h00, flip_count};
+      WORD_BEST_ITER:   access_rdata = {8'h00, best_iteration};
       default:          access_rdata = 32'h00000000;
     endcase
     if (access_address[6:2] == BLOCK_STAGE)
