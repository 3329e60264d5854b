diff --git a/rtl/lib/tnr_reset_sync.sv b/rtl/lib/tnr_reset_sync.sv
index fee5f31..4be498c 100644
--- a/rtl/lib/tnr_reset_sync.sv
+++ b/rtl/lib/tnr_reset_sync.sv
@@ -1,7 +1,10 @@
 // Reset synchronizer, asynchronous assert and synchronous release
+// A second reset on sync_reset_n is both asserted and released through the
+// two stages, so the registers behind it change only after a clock edge.
 module tnr_reset_sync (
   input  logic clk,
   input  logic reset_in_n,
+  input  logic sync_reset_n,
   input  logic test_mode,
   output logic reset_out_n
 );
@@ -14,7 +17,7 @@ module tnr_reset_sync (
       stage1_q <= 1'b0;
       stage2_q <= 1'b0;
     end else begin
-      stage1_q <= 1'b1;
+      stage1_q <= sync_reset_n;
       stage2_q <= stage1_q;
     end
   end
diff --git a/rtl/tnr.sv b/rtl/tnr.sv
index 0e0acf6..1af028e 100644
--- a/rtl/tnr.sv
+++ b/rtl/tnr.sv
@@ -59,17 +59,22 @@ module tnr
   logic cfg_reset_n;
 
   tnr_reset_sync u_clk_reset_sync (
-    .clk         (clk),
-    .reset_in_n  (rst_n),
-    .test_mode   (test_mode),
-    .reset_out_n (clk_reset_n)
+    .clk          (clk),
+    .reset_in_n   (rst_n),
+    .sync_reset_n (1'b1),
+    .test_mode    (test_mode),
+    .reset_out_n  (clk_reset_n)
   );
 
+  // rst_n also resets the cfg_clk side, through its synchronizer, so that the
+  // side holds no request from before rst_n once the clk side leaves reset,
+  // and the register port's outputs change only after a cfg_clk edge.
   tnr_reset_sync u_cfg_reset_sync (
-    .clk         (cfg_clk),
-    .reset_in_n  (cfg_rst_n),
-    .test_mode   (test_mode),
-    .reset_out_n (cfg_reset_n)
+    .clk          (cfg_clk),
+    .reset_in_n   (cfg_rst_n),
+    .sync_reset_n (rst_n),
+    .test_mode    (test_mode),
+    .reset_out_n  (cfg_reset_n)
   );
 
   // Register file
diff --git a/rtl/tnr_pkg.sv b/rtl/tnr_pkg.sv
index 4cc05e6..5254134 100644
--- a/rtl/tnr_pkg.sv
+++ b/rtl/tnr_pkg.sv
@@ -42,7 +42,7 @@ package tnr_pkg;
 
   // ID: block code, and the stepping, which is set in metal
   localparam logic [7:0] ID_BLOCK = 8'h7A;
-  localparam logic [7:0] ID_REVISION = 8'h02;
+  localparam logic [7:0] ID_REVISION = 8'h03;
 
   // Reset values
   localparam logic [10:0] WIDTH_RESET = 11'd1920;
