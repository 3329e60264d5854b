diff --git a/rtl/tnr.sv b/rtl/tnr.sv
index 0e0acf6..b4971de 100644
--- a/rtl/tnr.sv
+++ b/rtl/tnr.sv
@@ -65,9 +65,15 @@ module tnr
     .reset_out_n (clk_reset_n)
   );
 
+  // rst_n also resets the cfg_clk side, so that the side never holds a
+  // request from before rst_n once the clk side leaves reset.
+  logic cfg_reset_in_n;
+
+  assign cfg_reset_in_n = rst_n && cfg_rst_n;
+
   tnr_reset_sync u_cfg_reset_sync (
     .clk         (cfg_clk),
-    .reset_in_n  (cfg_rst_n),
+    .reset_in_n  (cfg_reset_in_n),
     .test_mode   (test_mode),
     .reset_out_n (cfg_reset_n)
   );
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
