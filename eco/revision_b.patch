diff --git a/rtl/tnr.sv b/rtl/tnr.sv
index 58701bd..0e0acf6 100644
--- a/rtl/tnr.sv
+++ b/rtl/tnr.sv
@@ -94,6 +94,7 @@ module tnr
   logic [15:0]           hist_read_data;
   logic                  frame_busy;
   logic [15:0]           stat_clamp;
+  logic                  clamp_seen_set;
   logic [20:0]           stat_chroma;
   logic [15:0]           frame_count;
 
@@ -138,6 +139,7 @@ module tnr
     .noise_level        (noise_level),
     .noise_estimate     (noise_estimate),
     .stat_clamp         (stat_clamp),
+    .clamp_seen_set     (clamp_seen_set),
     .stat_chroma        (stat_chroma),
     .frame_count        (frame_count)
   );
@@ -348,7 +350,8 @@ module tnr
     .frame_parity       (frame_parity),
     .frame_passthrough  (frame_passthrough),
     .frame_active       (frame_active),
-    .stat_clamp         (stat_clamp)
+    .stat_clamp         (stat_clamp),
+    .clamp_seen_set     (clamp_seen_set)
   );
 
   // Match error
diff --git a/rtl/tnr_blend.sv b/rtl/tnr_blend.sv
index 50d95d4..99a12c5 100644
--- a/rtl/tnr_blend.sv
+++ b/rtl/tnr_blend.sv
@@ -1,9 +1,9 @@
 // Blend of the pixel path
 //
 // The luma and chroma errors are scaled by the frame's gain and limited to
-// curve indices. The luma curve gives the luma factor, and in this revision
-// the chroma curve is also read at the luma index, through a lookup register
-// of its own. Each output sample is in + k(ref - in)/256, rounded, and the
+// curve indices. The luma curve gives the luma factor, and the chroma curve
+// is read at the larger of the two indices, through a lookup register of its
+// own. Each output sample is in + k(ref - in)/256, rounded, and the
 // result leaves through an output register with one skid entry behind it.
 module tnr_blend
   import tnr_pkg::*;
@@ -168,10 +168,8 @@ module tnr_blend
   end
 
   // Stage 14: lookup registers
-  // The two lookup registers hold equal values in this revision. They are
-  // kept apart in synthesis, as is the comparator output, because the
-  // next revision feeds the chroma register from the larger index through
-  // spare multiplexers that this net selects.
+  // The chroma register takes the larger index through spare multiplexers
+  // that the comparator output selects.
   (* keep *) logic                  chroma_above_luma;
   (* keep *) logic [INDEX_BITS-1:0] luma_lookup_q;
   (* keep *) logic [INDEX_BITS-1:0] chroma_lookup_q;
@@ -180,7 +178,7 @@ module tnr_blend
 
   always_ff @(posedge pipeline_clk) begin
     luma_lookup_q <= luma_index_q;
-    chroma_lookup_q <= luma_index_q;
+    chroma_lookup_q <= chroma_above_luma ? chroma_index_q : luma_index_q;
   end
 
   // Pixels of the frame whose chroma index is above the luma index
diff --git a/rtl/tnr_input.sv b/rtl/tnr_input.sv
index 1a25b0e..fab6a06 100644
--- a/rtl/tnr_input.sv
+++ b/rtl/tnr_input.sv
@@ -62,7 +62,8 @@ module tnr_input
   output logic              frame_parity,
   output logic              frame_passthrough,
   output logic              frame_active,
-  output logic [15:0]       stat_clamp
+  output logic [15:0]       stat_clamp,
+  output logic              clamp_seen_set
 );
 
   // Position flags of a buffered pixel
@@ -382,11 +383,8 @@ module tnr_input
     end
   end
 
-  // The spare flop of the sticky clamp status bit is wired to this register
-  // in a later revision, so it is kept although nothing reads it here.
-  // verilator lint_off UNUSEDSIGNAL
+  // The sticky clamp status bit is set from this register.
   (* keep *) logic clamp_strobe;
-  // verilator lint_on UNUSEDSIGNAL
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -396,6 +394,7 @@ module tnr_input
     end
   end
 
+  assign clamp_seen_set = clamp_strobe;
   assign mv_in_ready = mv_ready_q;
   assign vector_valid = vector_valid_q;
   assign vector_x = vector_x_q;
diff --git a/rtl/tnr_pkg.sv b/rtl/tnr_pkg.sv
index d4f96b1..4cc05e6 100644
--- a/rtl/tnr_pkg.sv
+++ b/rtl/tnr_pkg.sv
@@ -42,7 +42,7 @@ package tnr_pkg;
 
   // ID: block code, and the stepping, which is set in metal
   localparam logic [7:0] ID_BLOCK = 8'h7A;
-  localparam logic [7:0] ID_REVISION = 8'h01;
+  localparam logic [7:0] ID_REVISION = 8'h02;
 
   // Reset values
   localparam logic [10:0] WIDTH_RESET = 11'd1920;
diff --git a/rtl/tnr_regs.sv b/rtl/tnr_regs.sv
index 5594ba5..a6b0d43 100644
--- a/rtl/tnr_regs.sv
+++ b/rtl/tnr_regs.sv
@@ -47,6 +47,7 @@ module tnr_regs
   input  logic [7:0]            noise_level,
   input  logic [7:0]            noise_estimate,
   input  logic [15:0]           stat_clamp,
+  input  logic                  clamp_seen_set,
   input  logic [20:0]           stat_chroma,
   input  logic [15:0]           frame_count
 );
@@ -148,9 +149,7 @@ module tnr_regs
 
   // Revision B hooks, kept by name for the metal-only change
   (* keep *) logic status_selected;
-  // verilator lint_off UNUSEDSIGNAL
   (* keep *) logic status_read;
-  // verilator lint_on UNUSEDSIGNAL
   (* keep *) logic read_bit2_rest;
 
   assign status_selected = cfg_address_q == ADDR_STATUS;
@@ -267,6 +266,7 @@ module tnr_regs
   // read mux, STATUS apart
   logic [15:0] rest_value;
   logic [1:0]  status_bits;
+  logic        clamp_seen_q;
   logic [15:0] read_value;
 
   always_comb begin
@@ -294,10 +294,21 @@ module tnr_regs
     end
   end
 
-  // Bit 2 of STATUS is the place of revision B's sticky clamp flag.
+  // Bit 2 of STATUS is the sticky clamp flag.
   assign read_bit2_rest = rest_value[2];
   assign status_bits = status_selected ? {frame_busy, noise_ready} : 2'b00;
-  assign read_value = {rest_value[15:3], status_selected ? 1'b0 : read_bit2_rest, rest_value[1:0] | status_bits};
+  assign read_value = {rest_value[15:3], status_selected ? clamp_seen_q : read_bit2_rest, rest_value[1:0] | status_bits};
+
+  // sticky clamp flag
+  // A clamped vector in the cycle of a STATUS read sets the flag, so the read
+  // returns the old value and the next one returns 1.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clamp_seen_q <= 1'b0;
+    end else begin
+      clamp_seen_q <= clamp_seen_set || (clamp_seen_q && !status_read);
+    end
+  end
 
   // held read data, no functional reset
   always_ff @(posedge clk) begin
