--- a/rtl/tnr.sv
+++ b/rtl/tnr.sv
@@ -213,37 +213,40 @@
   logic [1:0]            read_fraction_y;
 
   tnr_agen u_agen (
-    .clk                  (clk),
-    .rst_n                (clk_reset_n),
-    .frame_valid          (frame_valid),
-    .frame_width_cols     (frame_width_cols),
-    .frame_height_stripes (frame_height_stripes),
-    .frame_parity         (frame_parity_next),
-    .frame_passthrough    (frame_passthrough_next),
-    .frame_take           (frame_take),
-    .ref_width_cols       (ref_width_cols),
-    .ref_height_stripes   (ref_height_stripes),
-    .ref_parity           (ref_parity),
-    .ref_passthrough      (ref_passthrough),
-    .vector_valid         (vector_valid),
-    .vector_x             (vector_x),
-    .vector_y             (vector_y),
-    .vector_first         (vector_first),
-    .vector_take          (vector_take),
-    .columns_ahead        (columns_ahead),
-    .column_finished      (column_finished),
-    .ref_pop              (ref_pop),
-    .bank_read_enable_lo  (bank_read_enable_lo),
-    .bank_read_enable_hi  (bank_read_enable_hi),
-    .bank_read_address_lo (bank_read_address_lo),
-    .bank_read_address_hi (bank_read_address_hi),
-    .read_valid           (read_valid),
-    .read_row_select      (read_row_select),
-    .read_luma_select     (read_luma_select),
-    .read_chroma_select   (read_chroma_select),
-    .read_component       (read_component),
-    .read_fraction_x      (read_fraction_x),
-    .read_fraction_y      (read_fraction_y)
+    .clk                     (clk),
+    .rst_n                   (clk_reset_n),
+    .frame_valid             (frame_valid),
+    .frame_width_cols        (frame_width_cols),
+    .frame_height_stripes    (frame_height_stripes),
+    .frame_parity            (frame_parity_next),
+    .frame_passthrough       (frame_passthrough_next),
+    .frame_take              (frame_take),
+    .ref_width_cols          (ref_width_cols),
+    .ref_height_stripes      (ref_height_stripes),
+    .ref_parity              (ref_parity),
+    .ref_passthrough         (ref_passthrough),
+    .vector_valid            (vector_valid),
+    .vector_x                (vector_x),
+    .vector_y                (vector_y),
+    .vector_first            (vector_first),
+    .vector_take             (vector_take),
+    .columns_ahead           (columns_ahead),
+    .column_finished         (column_finished),
+    .ref_pop                 (ref_pop),
+    .window_write            (window_write),
+    .window_write_row_parity (window_write_row_parity),
+    .window_write_address    (window_write_address),
+    .bank_read_enable_lo     (bank_read_enable_lo),
+    .bank_read_enable_hi     (bank_read_enable_hi),
+    .bank_read_address_lo    (bank_read_address_lo),
+    .bank_read_address_hi    (bank_read_address_hi),
+    .read_valid              (read_valid),
+    .read_row_select         (read_row_select),
+    .read_luma_select        (read_luma_select),
+    .read_chroma_select      (read_chroma_select),
+    .read_component          (read_component),
+    .read_fraction_x         (read_fraction_x),
+    .read_fraction_y         (read_fraction_y)
   );
 
   // Window cache
--- a/rtl/tnr_agen.sv
+++ b/rtl/tnr_agen.sv
@@ -5,7 +5,8 @@
 // the four bank reads are formed from the clamped indices, with a dummy read
 // beside a sample that is clamped at an edge. A position is issued only when
 // its block's vector is held, the window holds every column it can reach and
-// the reference FIFO has room for it.
+// the reference FIFO has room for it. A macro whose next address is the word
+// that it already holds, unwritten since its last read, is not read again.
 module tnr_agen (
   input  logic              clk,
   input  logic              rst_n,
@@ -33,6 +34,10 @@
 
   input  logic              ref_pop,
 
+  input  logic              window_write,
+  input  logic              window_write_row_parity,
+  input  logic [7:0]        window_write_address,
+
   output logic [3:0]        bank_read_enable_lo,
   output logic [3:0]        bank_read_enable_hi,
   output logic [3:0][7:0]   bank_read_address_lo,
@@ -354,19 +359,35 @@
   // each register must sit beside its own macro to drive it directly.
   for (genvar bank = 0; bank < 4; bank++) begin : g_bank
     logic [7:0] bank_address;
+    logic       bank_write;
     logic       enable_lo_q;
     logic       enable_hi_q;
+    logic       holding_lo_q;
+    logic       holding_hi_q;
+    logic       holding_lo;
+    logic       holding_hi;
     logic [7:0] address_lo_q;
     logic [7:0] address_hi_q;
 
     assign bank_address = {(bank / 2 == 1) ? row_odd_address : row_even_address, (bank % 2 == 1) ? pair_odd_address : pair_even_address};
+    assign bank_write = window_write && (window_write_row_parity == (bank / 2 == 1));
+
+    // Held words
+    // A macro's output keeps the word of its last read. After this edge it
+    // still holds the word at its current address if it reads it now or held
+    // it already, and the write port does not write that address now. The
+    // next read is then left out when it asks for the same address.
+    assign holding_lo = (enable_lo_q || holding_lo_q) && !(bank_write && (window_write_address == address_lo_q)) && (bank_address == address_lo_q);
+    assign holding_hi = (enable_hi_q || holding_hi_q) && !(bank_write && (window_write_address == address_hi_q)) && (bank_address == address_hi_q);
 
     (* keep *)
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         enable_lo_q <= 1'b0;
+        holding_lo_q <= 1'b0;
       end else begin
-        enable_lo_q <= position_valid_q;
+        enable_lo_q <= position_valid_q && !holding_lo;
+        holding_lo_q <= holding_lo;
       end
     end
 
@@ -374,8 +395,10 @@
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         enable_hi_q <= 1'b0;
+        holding_hi_q <= 1'b0;
       end else begin
-        enable_hi_q <= position_valid_q;
+        enable_hi_q <= position_valid_q && !holding_hi;
+        holding_hi_q <= holding_hi;
       end
     end
 
@@ -389,6 +412,13 @@
       address_hi_q <= bank_address;
     end
 
+    // A read that B would make must not meet a write of its word, as the
+    // memory wrapper checks in B. Here the wrapper sees only the reads left in.
+    requested_word_not_written : assert property (
+      @(posedge clk) disable iff (!rst_n)
+      !(read_valid && bank_write && ((window_write_address == address_lo_q) || (window_write_address == address_hi_q)))
+    );
+
     assign bank_read_enable_lo[bank] = enable_lo_q;
     assign bank_read_enable_hi[bank] = enable_hi_q;
     assign bank_read_address_lo[bank] = address_lo_q;
