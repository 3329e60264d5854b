--- a/rtl/mem/tnr_sram_2p_512x16.sv
+++ b/rtl/mem/tnr_sram_2p_512x16.sv
@@ -0,0 +1,61 @@
+// Two-port 512 x 16 SRAM, port A writes, port B reads
+module tnr_sram_2p_512x16 (
+  input  logic        clk,
+  input  logic        write_enable,
+  input  logic [8:0]  write_address,
+  input  logic [15:0] write_data,
+  input  logic        read_enable,
+  input  logic [8:0]  read_address,
+  output logic [15:0] read_data
+);
+
+  logic [15:0] port_a_read_data;
+
+  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
+    .A_CLK       (clk),
+    .A_MEN       (write_enable),
+    .A_WEN       (write_enable),
+    .A_REN       (1'b0),
+    .A_ADDR      (write_address),
+    .A_DIN       (write_data),
+    .A_DLY       (1'b1),
+    .A_DOUT      (port_a_read_data),
+    .A_BM        ({16{1'b1}}),
+    .A_BIST_CLK  (1'b0),
+    .A_BIST_EN   (1'b0),
+    .A_BIST_MEN  (1'b0),
+    .A_BIST_WEN  (1'b0),
+    .A_BIST_REN  (1'b0),
+    .A_BIST_ADDR (9'd0),
+    .A_BIST_DIN  (16'd0),
+    .A_BIST_BM   (16'd0),
+    .B_CLK       (clk),
+    .B_MEN       (read_enable),
+    .B_WEN       (1'b0),
+    .B_REN       (read_enable),
+    .B_ADDR      (read_address),
+    .B_DIN       (16'd0),
+    .B_DLY       (1'b1),
+    .B_DOUT      (read_data),
+    .B_BM        ({16{1'b1}}),
+    .B_BIST_CLK  (1'b0),
+    .B_BIST_EN   (1'b0),
+    .B_BIST_MEN  (1'b0),
+    .B_BIST_WEN  (1'b0),
+    .B_BIST_REN  (1'b0),
+    .B_BIST_ADDR (9'd0),
+    .B_BIST_DIN  (16'd0),
+    .B_BIST_BM   (16'd0)
+  );
+
+  // verilator lint_off UNUSEDSIGNAL
+  logic unused_port_a;
+  assign unused_port_a = ^port_a_read_data;
+  // verilator lint_on UNUSEDSIGNAL
+
+  // The macro has no conflict handling, so a read of the address being written returns undefined data.
+  no_read_during_write : assert property (
+    @(posedge clk) !(write_enable === 1'b1 && read_enable === 1'b1 && write_address === read_address)
+  ) else $error("tnr_sram_2p_512x16: read and write of address %0d in one cycle", write_address);
+
+endmodule
--- a/rtl/mem/tnr_sram_2p_512x32.sv
+++ b/rtl/mem/tnr_sram_2p_512x32.sv
@@ -0,0 +1,61 @@
+// Two-port 512 x 32 SRAM, port A writes, port B reads
+module tnr_sram_2p_512x32 (
+  input  logic        clk,
+  input  logic        write_enable,
+  input  logic [8:0]  write_address,
+  input  logic [31:0] write_data,
+  input  logic        read_enable,
+  input  logic [8:0]  read_address,
+  output logic [31:0] read_data
+);
+
+  logic [31:0] port_a_read_data;
+
+  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
+    .A_CLK       (clk),
+    .A_MEN       (write_enable),
+    .A_WEN       (write_enable),
+    .A_REN       (1'b0),
+    .A_ADDR      (write_address),
+    .A_DIN       (write_data),
+    .A_DLY       (1'b1),
+    .A_DOUT      (port_a_read_data),
+    .A_BM        ({32{1'b1}}),
+    .A_BIST_CLK  (1'b0),
+    .A_BIST_EN   (1'b0),
+    .A_BIST_MEN  (1'b0),
+    .A_BIST_WEN  (1'b0),
+    .A_BIST_REN  (1'b0),
+    .A_BIST_ADDR (9'd0),
+    .A_BIST_DIN  (32'd0),
+    .A_BIST_BM   (32'd0),
+    .B_CLK       (clk),
+    .B_MEN       (read_enable),
+    .B_WEN       (1'b0),
+    .B_REN       (read_enable),
+    .B_ADDR      (read_address),
+    .B_DIN       (32'd0),
+    .B_DLY       (1'b1),
+    .B_DOUT      (read_data),
+    .B_BM        ({32{1'b1}}),
+    .B_BIST_CLK  (1'b0),
+    .B_BIST_EN   (1'b0),
+    .B_BIST_MEN  (1'b0),
+    .B_BIST_WEN  (1'b0),
+    .B_BIST_REN  (1'b0),
+    .B_BIST_ADDR (9'd0),
+    .B_BIST_DIN  (32'd0),
+    .B_BIST_BM   (32'd0)
+  );
+
+  // verilator lint_off UNUSEDSIGNAL
+  logic unused_port_a;
+  assign unused_port_a = ^port_a_read_data;
+  // verilator lint_on UNUSEDSIGNAL
+
+  // The macro has no conflict handling, so a read of the address being written returns undefined data.
+  no_read_during_write : assert property (
+    @(posedge clk) !(write_enable === 1'b1 && read_enable === 1'b1 && write_address === read_address)
+  ) else $error("tnr_sram_2p_512x32: read and write of address %0d in one cycle", write_address);
+
+endmodule
--- a/rtl/tnr.sv
+++ b/rtl/tnr.sv
@@ -153,10 +153,10 @@
   logic                  frame_take;
   logic                  window_write;
   logic                  window_write_row_parity;
-  logic [7:0]            window_write_address;
+  logic [8:0]            window_write_address;
   logic [PAIR_BITS-1:0]  window_write_even;
   logic [PAIR_BITS-1:0]  window_write_odd;
-  logic [3:0]            columns_ahead;
+  logic [4:0]            columns_ahead;
   logic                  column_finished;
   logic                  fill_busy;
   logic                  frame_sent;
@@ -195,15 +195,15 @@
   logic                  ref_parity;
   logic                  ref_passthrough;
   logic                  vector_valid;
-  logic signed [7:0]     vector_x;
+  logic signed [8:0]     vector_x;
   logic signed [5:0]     vector_y;
   logic                  vector_first;
   logic                  vector_take;
   logic                  ref_pop;
   logic [3:0]            bank_read_enable_lo;
   logic [3:0]            bank_read_enable_hi;
-  logic [3:0][7:0]       bank_read_address_lo;
-  logic [3:0][7:0]       bank_read_address_hi;
+  logic [3:0][8:0]       bank_read_address_lo;
+  logic [3:0][8:0]       bank_read_address_hi;
   logic                  read_valid;
   logic [1:0]            read_row_select;
   logic [3:0]            read_luma_select;
--- a/rtl/tnr_agen.sv
+++ b/rtl/tnr_agen.sv
@@ -23,20 +23,20 @@
   output logic              ref_passthrough,
 
   input  logic              vector_valid,
-  input  logic signed [7:0] vector_x,
+  input  logic signed [8:0] vector_x,
   input  logic signed [5:0] vector_y,
   input  logic              vector_first,
   output logic              vector_take,
 
-  input  logic [3:0]        columns_ahead,
+  input  logic [4:0]        columns_ahead,
   output logic              column_finished,
 
   input  logic              ref_pop,
 
   output logic [3:0]        bank_read_enable_lo,
   output logic [3:0]        bank_read_enable_hi,
-  output logic [3:0][7:0]   bank_read_address_lo,
-  output logic [3:0][7:0]   bank_read_address_hi,
+  output logic [3:0][8:0]   bank_read_address_lo,
+  output logic [3:0][8:0]   bank_read_address_hi,
 
   output logic              read_valid,
   output logic [1:0]        read_row_select,
@@ -63,12 +63,12 @@
   logic [7:0]        columns_left_q;
   logic [3:0]        line_q;
   logic [2:0]        pixel_q;
-  logic [2:0]        column_count_q;
+  logic [3:0]        column_count_q;
 
-  logic signed [7:0] next_vector_x_q;
+  logic signed [8:0] next_vector_x_q;
   logic signed [5:0] next_vector_y_q;
   logic              next_vector_valid_q;
-  logic signed [7:0] block_vector_x_q;
+  logic signed [8:0] block_vector_x_q;
   logic signed [5:0] block_vector_y_q;
 
   logic [4:0]        occupancy_q;
@@ -95,12 +95,12 @@
   // for the three cycles from the column's last issue to the pulse its count
   // still includes that column, and we ask for one column more.
   logic       column_pending;
-  logic [2:0] columns_required;
+  logic [3:0] columns_required;
   logic       window_ready;
   logic       issue;
 
   assign column_pending = (position_valid_q && position_column_end_q) || (read_valid && read_column_end_q) || column_finished;
-  assign columns_required = ((columns_left_q > 8'd2) ? 3'd4 : columns_left_q[2:0] + 3'd1) + {2'b00, column_pending};
+  assign columns_required = ((columns_left_q > 8'd6) ? 4'd8 : {1'b0, columns_left_q[2:0]} + 4'd1) + {3'b000, column_pending};
   assign window_ready = (columns_ahead >= {1'b0, columns_required});
   assign issue = active_q && window_ready && !occupancy_q[4] && (!block_start_q || next_vector_valid_q);
 
@@ -171,7 +171,7 @@
     if (!rst_n) begin
       column_count_q <= '0;
     end else if (issue && column_end) begin
-      column_count_q <= column_count_q + 3'd1;
+      column_count_q <= column_count_q + 4'd1;
     end
   end
 
@@ -212,24 +212,24 @@
 
   // Reference position
   // The clamps need only the low bits of the pair and row indices, because a
-  // vector reaches at most 10 pairs and 7 lines: only the first and last three
+  // vector reaches at most 26 pairs and 7 lines: only the first and last seven
   // columns, and the first and last stripe, can clamp.
-  logic signed [7:0] vector_x_used;
+  logic signed [8:0] vector_x_used;
   logic signed [5:0] vector_y_used;
-  logic signed [4:0] vector_pairs;
+  logic signed [5:0] vector_pairs;
   logic signed [3:0] vector_lines;
-  logic signed [6:0] pair_local;
-  logic signed [5:0] pair_room;
+  logic signed [7:0] pair_local;
+  logic signed [6:0] pair_room;
   logic signed [5:0] line_offset;
   logic [4:0]        row_local;
 
   assign vector_x_used = block_start_q ? next_vector_x_q : block_vector_x_q;
   assign vector_y_used = block_start_q ? next_vector_y_q : block_vector_y_q;
-  assign vector_pairs = 5'(vector_x_used >>> 3);
+  assign vector_pairs = 6'(vector_x_used >>> 3);
   assign vector_lines = 4'(vector_y_used >>> 2);
 
-  assign pair_local = $signed({2'b00, column_q[2:0], pixel_q[2:1]}) + 7'(vector_pairs);
-  assign pair_room = $signed({2'b00, columns_left_q[1:0], ~pixel_q[2:1]});
+  assign pair_local = $signed({2'b00, column_q[3:0], pixel_q[2:1]}) + 8'(vector_pairs);
+  assign pair_room = $signed({2'b00, columns_left_q[2:0], ~pixel_q[2:1]});
   assign line_offset = $signed({2'b00, line_q}) + 6'(vector_lines);
   assign row_local = {stripe_q[0], line_q} + 5'(vector_lines);
 
@@ -248,17 +248,17 @@
   logic       row_high;
   logic [1:0] pair_offset;
   logic [1:0] luma_position;
-  logic [4:0] pair_base;
+  logic [5:0] pair_base;
   logic [4:0] row_base;
   logic [1:0] luma_select_first;
   logic [1:0] luma_select_second;
 
-  assign near_first_column = (column_q < 8'd3);
-  assign near_last_column = (columns_left_q < 8'd3);
-  assign pair_low = near_first_column && pair_local[6];
-  assign pair_high = near_last_column && (6'(vector_pairs) >= pair_room);
-  assign pair_before_first = near_first_column && (pair_local == -7'sd1);
-  assign pair_on_last = near_last_column && (6'(vector_pairs) == pair_room);
+  assign near_first_column = (column_q < 8'd7);
+  assign near_last_column = (columns_left_q < 8'd7);
+  assign pair_low = near_first_column && pair_local[7];
+  assign pair_high = near_last_column && (7'(vector_pairs) >= pair_room);
+  assign pair_before_first = near_first_column && (pair_local == -8'sd1);
+  assign pair_on_last = near_last_column && (7'(vector_pairs) == pair_room);
   assign row_low = (stripe_q == 7'd0) && line_offset[5];
   assign row_high = stripe_last && (line_offset >= 6'sd15);
 
@@ -267,11 +267,11 @@
 
   always_comb begin
     if (pair_low) begin
-      pair_base = 5'd0;
+      pair_base = 6'd0;
     end else if (pair_high) begin
-      pair_base = {last_column_q[2:0], 2'b10};
+      pair_base = {last_column_q[3:0], 2'b10};
     end else begin
-      pair_base = pair_local[4:0];
+      pair_base = pair_local[5:0];
     end
   end
 
@@ -300,9 +300,9 @@
   end
 
   // Position register
-  logic [4:0] position_pair_q;
+  logic [5:0] position_pair_q;
   logic [4:0] position_row_q;
-  logic [2:0] position_slot_q;
+  logic [3:0] position_slot_q;
   logic [1:0] position_row_select_q;
   logic [3:0] position_luma_select_q;
   logic [1:0] position_chroma_select_q;
@@ -322,7 +322,7 @@
     position_column_end_q <= column_end;
     position_pair_q <= pair_base;
     position_row_q <= row_base;
-    position_slot_q <= column_count_q - column_q[2:0];
+    position_slot_q <= column_count_q - column_q[3:0];
     position_row_select_q[0] <= row_high || (!row_low && line_offset[0]);
     position_row_select_q[1] <= row_high || (!row_low && !line_offset[0]);
     position_luma_select_q <= {luma_select_second, luma_select_first};
@@ -333,18 +333,18 @@
     position_fraction_y_q <= vector_y_used[1:0];
   end
 
-  // Bank addresses {row[4:1], pair slot[4:1]}
+  // Bank addresses {row[4:1], pair slot[5:1]}
   // Pair q of the stripe sits at pair slot 4 * (running count at column 0) + q,
-  // modulo 32. The odd bank reads the base itself when the base is odd and the
-  // index above it when it is even, which both give base[4:1]. The even bank
+  // modulo 64. The odd bank reads the base itself when the base is odd and the
+  // index above it when it is even, which both give base[5:1]. The even bank
   // adds base[0].
-  logic [3:0] pair_odd_address;
-  logic [3:0] pair_even_address;
+  logic [4:0] pair_odd_address;
+  logic [4:0] pair_even_address;
   logic [3:0] row_odd_address;
   logic [3:0] row_even_address;
 
-  assign pair_odd_address = position_pair_q[4:1] + {position_slot_q, 1'b0};
-  assign pair_even_address = position_pair_q[4:1] + {position_slot_q, 1'b0} + {3'd0, position_pair_q[0]};
+  assign pair_odd_address = position_pair_q[5:1] + {position_slot_q, 1'b0};
+  assign pair_even_address = position_pair_q[5:1] + {position_slot_q, 1'b0} + {4'd0, position_pair_q[0]};
   assign row_odd_address = position_row_q[4:1];
   assign row_even_address = position_row_q[4:1] + {3'd0, position_row_q[0]};
 
@@ -353,11 +353,11 @@
   // attribute on each block stops synthesis from joining the pair, because
   // each register must sit beside its own macro to drive it directly.
   for (genvar bank = 0; bank < 4; bank++) begin : g_bank
-    logic [7:0] bank_address;
+    logic [8:0] bank_address;
     logic       enable_lo_q;
     logic       enable_hi_q;
-    logic [7:0] address_lo_q;
-    logic [7:0] address_hi_q;
+    logic [8:0] address_lo_q;
+    logic [8:0] address_hi_q;
 
     assign bank_address = {(bank / 2 == 1) ? row_odd_address : row_even_address, (bank % 2 == 1) ? pair_odd_address : pair_even_address};
 
@@ -424,7 +424,7 @@
   end
 
   // Columns rule
-  // Every column that an issued position reads lies within three of its own
+  // Every column that an issued position reads lies within seven of its own
   // column, and was completely written: it is below the column that the fill
   // may be writing, which is the fill's finished count plus columns_ahead.
   logic signed [11:0] pair_index;
@@ -447,9 +447,9 @@
 
   window_columns_written : assert property (
     @(posedge clk) disable iff (in_reset)
-    issue |-> (read_column_low >= column_signed - 12'sd3)
-           && (read_column_high <= column_signed + 12'sd3)
-           && (read_column_high < column_signed + $signed({8'd0, columns_ahead}) - $signed({11'd0, column_pending}))
+    issue |-> (read_column_low >= column_signed - 12'sd7)
+           && (read_column_high <= column_signed + 12'sd7)
+           && (read_column_high < column_signed + $signed({7'd0, columns_ahead}) - $signed({11'd0, column_pending}))
   );
 
   credit_in_range : assert property (
--- a/rtl/tnr_fill.sv
+++ b/rtl/tnr_fill.sv
@@ -3,7 +3,7 @@
 // The fill walks each frame column by column and requests the rows of every column, two beats a
 // row, whenever the 256-entry prefetch buffer has room for the response. The window writer reads
 // the buffer back in order and writes each column into the next window slot, but starts a column
-// only while at most four columns are open ahead of the address generator. A short queue tells
+// only while at most eight columns are open ahead of the address generator. A short queue tells
 // the writer where each column's rows begin and how many there are.
 module tnr_fill
   import tnr_pkg::*;
@@ -31,11 +31,11 @@
 
   output logic                  window_write,
   output logic                  window_write_row_parity,
-  output logic [7:0]            window_write_address,
+  output logic [8:0]            window_write_address,
   output logic [PAIR_BITS-1:0]  window_write_even,
   output logic [PAIR_BITS-1:0]  window_write_odd,
 
-  output logic [3:0]            columns_ahead,
+  output logic [4:0]            columns_ahead,
   input  logic                  column_finished,
 
   output logic                  fill_busy
@@ -104,8 +104,9 @@
   logic        frame_end;
 
   // No check of the handoff is needed: the previous descriptor is always taken by now. A frame has
-  // at least 768 beats, so its last request waits for 512 beats read into the window, which is more
-  // columns than the writer may start before the address generator has taken the frame.
+  // at least 768 beats, so its last request waits for 512 beats read into the window, while the
+  // writer may start at most nine columns of 48 beats (432) before the address generator has taken
+  // the frame.
   assign frame_start = !request_active_q && !output_pending_q && ctrl_enable;
 
   // The next frame reads rows of this one back from the store, so its requests wait until
@@ -333,8 +334,8 @@
   logic       writer_beat_q;
   logic [4:0] writer_row_q;
   logic [4:0] writer_rows_left_q;
-  logic [2:0] writer_slot_q;
-  logic [3:0] columns_open_q;
+  logic [3:0] writer_slot_q;
+  logic [4:0] columns_open_q;
   logic [8:0] prefetch_read_q;
 
   logic       entry_ready;
@@ -342,11 +343,11 @@
   logic [4:0] beat_row;
   logic       beat_last;
 
-  // Column k reuses the slot of column k-8, which the address generator no longer reads once it is
-  // at column k-4. Open columns count those started and not finished, so a column still in the
+  // Column k reuses the slot of column k-16, which the address generator no longer reads once it is
+  // at column k-8. Open columns count those started and not finished, so a column still in the
   // read pipeline is counted too.
   assign entry_ready = (prefetch_read_q != prefetch_write_q);
-  assign read_issue = entry_ready && (writer_in_column_q || (columns_open_q <= 4'd4));
+  assign read_issue = entry_ready && (writer_in_column_q || (columns_open_q <= 5'd8));
   assign queue_pop = read_issue && !writer_in_column_q;
 
   assign beat_row = writer_in_column_q ? writer_row_q : {head_start, 3'b000};
@@ -371,7 +372,7 @@
       end else if (writer_beat_q) begin
         if (beat_last) begin
           writer_in_column_q <= 1'b0;
-          writer_slot_q <= writer_slot_q + 3'd1;
+          writer_slot_q <= writer_slot_q + 4'd1;
         end else begin
           writer_row_q <= writer_row_q + 5'd1;
           writer_rows_left_q <= writer_rows_left_q - 5'd1;
@@ -381,7 +382,7 @@
   end
 
   // Credits and column counters
-  logic [3:0] columns_ahead_q;
+  logic [4:0] columns_ahead_q;
   logic       window_write_q;
   logic       window_write_last_q;
   logic       column_written;
@@ -395,8 +396,8 @@
       columns_ahead_q <= '0;
     end else begin
       credits_q <= credits_q - {8'd0, request_load} + {8'd0, read_issue};
-      columns_open_q <= columns_open_q + {3'd0, queue_pop} - {3'd0, column_finished};
-      columns_ahead_q <= columns_ahead_q + {3'd0, column_written} - {3'd0, column_finished};
+      columns_open_q <= columns_open_q + {4'd0, queue_pop} - {4'd0, column_finished};
+      columns_ahead_q <= columns_ahead_q + {4'd0, column_written} - {4'd0, column_finished};
     end
   end
 
@@ -407,14 +408,14 @@
   // window write port, whose data register sits beside the prefetch macros.
   logic       read_enable_q;
   logic [7:0] read_address_q;
-  logic [7:0] stage1_window_address_q;
+  logic [8:0] stage1_window_address_q;
   logic       stage1_row_parity_q;
   logic       stage1_last_q;
   logic       stage2_valid_q;
-  logic [7:0] stage2_window_address_q;
+  logic [8:0] stage2_window_address_q;
   logic       stage2_row_parity_q;
   logic       stage2_last_q;
-  logic [7:0] window_write_address_q;
+  logic [8:0] window_write_address_q;
   logic       window_write_row_parity_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -535,11 +536,11 @@
   );
 
   columns_ahead_no_underflow : assert property (
-    @(posedge clk) disable iff (in_reset) column_finished |-> columns_ahead_q != 4'd0
+    @(posedge clk) disable iff (in_reset) column_finished |-> columns_ahead_q != 5'd0
   );
 
   columns_open_in_range : assert property (
-    @(posedge clk) disable iff (in_reset) columns_open_q <= 4'd5
+    @(posedge clk) disable iff (in_reset) columns_open_q <= 5'd9
   );
 
 endmodule
--- a/rtl/tnr_input.sv
+++ b/rtl/tnr_input.sv
@@ -25,7 +25,7 @@
   output logic              mv_in_ready,
 
   output logic              vector_valid,
-  output logic signed [7:0] vector_x,
+  output logic signed [8:0] vector_x,
   output logic signed [5:0] vector_y,
   output logic              vector_first,
   input  logic              vector_take,
@@ -335,24 +335,24 @@
   logic              x_low;
   logic              y_high;
   logic              y_low;
-  logic signed [7:0] clamped_x;
+  logic signed [8:0] clamped_x;
   logic signed [5:0] clamped_y;
   logic              clamped;
 
   assign raw_x = $signed(mv_in_data[9:0]);
   assign raw_y = $signed(mv_in_data[17:10]);
-  assign x_high = (raw_x > 10'sd80);
-  assign x_low = (raw_x < -10'sd80);
+  assign x_high = (raw_x > 10'sd208);
+  assign x_low = (raw_x < -10'sd208);
   assign y_high = (raw_y > 8'sd28);
   assign y_low = (raw_y < -8'sd28);
-  assign clamped_x = x_high ? 8'sd80 : (x_low ? -8'sd80 : raw_x[7:0]);
+  assign clamped_x = x_high ? 9'sd208 : (x_low ? -9'sd208 : raw_x[8:0]);
   assign clamped_y = y_high ? 6'sd28 : (y_low ? -6'sd28 : raw_y[5:0]);
   assign clamped = x_high || x_low || y_high || y_low;
 
   logic              mv_ready_q;
   logic              mv_discarding_q;
   logic              vector_valid_q;
-  logic signed [7:0] vector_x_q;
+  logic signed [8:0] vector_x_q;
   logic signed [5:0] vector_y_q;
   logic              vector_clamped_q;
   logic              mv_keep;
--- a/rtl/tnr_pkg.sv
+++ b/rtl/tnr_pkg.sv
@@ -41,8 +41,10 @@
   localparam logic [7:0] ADDR_CHROMA_CURVE = 8'hA0;
 
   // ID: block code, and the stepping, which is set in metal
+  // Bit 4 of the stepping marks the horizontal range of 52 pixels, and the
+  // low nibble keeps revision B's function.
   localparam logic [7:0] ID_BLOCK = 8'h7A;
-  localparam logic [7:0] ID_REVISION = 8'h02;
+  localparam logic [7:0] ID_REVISION = 8'h12;
 
   // Reset values
   localparam logic [10:0] WIDTH_RESET = 11'd1920;
--- a/rtl/tnr_wcache.sv
+++ b/rtl/tnr_wcache.sv
@@ -1,4 +1,4 @@
-// Window cache: four banks of pixel pairs, each a 32-bit and a 16-bit macro
+// Window cache: four banks of pixel pairs, each a 512 x 32 and a 512 x 16 macro
 module tnr_wcache
   import tnr_pkg::*;
 (
@@ -6,14 +6,14 @@
 
   input  logic                        window_write,
   input  logic                        window_write_row_parity,
-  input  logic [7:0]                  window_write_address,
+  input  logic [8:0]                  window_write_address,
   input  logic [PAIR_BITS-1:0]        window_write_even,
   input  logic [PAIR_BITS-1:0]        window_write_odd,
 
   input  logic [3:0]                  bank_read_enable_lo,
   input  logic [3:0]                  bank_read_enable_hi,
-  input  logic [3:0][7:0]             bank_read_address_lo,
-  input  logic [3:0][7:0]             bank_read_address_hi,
+  input  logic [3:0][8:0]             bank_read_address_lo,
+  input  logic [3:0][8:0]             bank_read_address_hi,
 
   output logic [3:0][PAIR_BITS-1:0]   bank_read_data
 );
@@ -38,7 +38,7 @@
   assign bank_write_data[3] = window_write_odd;
 
   // Banks {row parity}{pair parity}
-  tnr_sram_2p_256x32 u_bank00_lo (
+  tnr_sram_2p_512x32 u_bank00_lo (
     .clk           (clk),
     .write_enable  (bank_write[0]),
     .write_address (window_write_address),
@@ -48,7 +48,7 @@
     .read_data     (macro_data_lo[0])
   );
 
-  tnr_sram_2p_256x16 u_bank00_hi (
+  tnr_sram_2p_512x16 u_bank00_hi (
     .clk           (clk),
     .write_enable  (bank_write[0]),
     .write_address (window_write_address),
@@ -58,7 +58,7 @@
     .read_data     (macro_data_hi[0])
   );
 
-  tnr_sram_2p_256x32 u_bank01_lo (
+  tnr_sram_2p_512x32 u_bank01_lo (
     .clk           (clk),
     .write_enable  (bank_write[1]),
     .write_address (window_write_address),
@@ -68,7 +68,7 @@
     .read_data     (macro_data_lo[1])
   );
 
-  tnr_sram_2p_256x16 u_bank01_hi (
+  tnr_sram_2p_512x16 u_bank01_hi (
     .clk           (clk),
     .write_enable  (bank_write[1]),
     .write_address (window_write_address),
@@ -78,7 +78,7 @@
     .read_data     (macro_data_hi[1])
   );
 
-  tnr_sram_2p_256x32 u_bank10_lo (
+  tnr_sram_2p_512x32 u_bank10_lo (
     .clk           (clk),
     .write_enable  (bank_write[2]),
     .write_address (window_write_address),
@@ -88,7 +88,7 @@
     .read_data     (macro_data_lo[2])
   );
 
-  tnr_sram_2p_256x16 u_bank10_hi (
+  tnr_sram_2p_512x16 u_bank10_hi (
     .clk           (clk),
     .write_enable  (bank_write[2]),
     .write_address (window_write_address),
@@ -98,7 +98,7 @@
     .read_data     (macro_data_hi[2])
   );
 
-  tnr_sram_2p_256x32 u_bank11_lo (
+  tnr_sram_2p_512x32 u_bank11_lo (
     .clk           (clk),
     .write_enable  (bank_write[3]),
     .write_address (window_write_address),
@@ -108,7 +108,7 @@
     .read_data     (macro_data_lo[3])
   );
 
-  tnr_sram_2p_256x16 u_bank11_hi (
+  tnr_sram_2p_512x16 u_bank11_hi (
     .clk           (clk),
     .write_enable  (bank_write[3]),
     .write_address (window_write_address),
@@ -120,7 +120,8 @@
 
   // Read-data registers beside the macros
   // Nothing but these registers may follow a macro output: the data arrive
-  // 5.3 ns after the clock at the slow corner.
+  // 6.6 ns after the macro's clock at the slow corner, so the macros take
+  // their clock earlier than these registers.
   // verilator lint_off UNUSEDSIGNAL
   logic unused_high_bytes;
   assign unused_high_bytes = ^{macro_data_hi[3][15:8], macro_data_hi[2][15:8], macro_data_hi[1][15:8], macro_data_hi[0][15:8]};
