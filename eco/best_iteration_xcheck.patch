diff -ruN a/tb/anc_core_xcheck_tb.v b/tb/anc_core_xcheck_tb.v
--- a/tb/anc_core_xcheck_tb.v
+++ b/tb/anc_core_xcheck_tb.v
@@ -3,7 +3,7 @@
 
   localparam RESET_CYCLES = 40;
   localparam CHECK_CYCLES = 600;
-  localparam [31:0] IDENTIFICATION = 32'h414E4301;
+  localparam [31:0] IDENTIFICATION = 32'h414E4302;
 
   // CLOCKS
   reg clk = 1'b0;
