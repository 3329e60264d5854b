// Reference address generator
//
// We walk the positions of one frame in pixel order and apply each block's
// vector. Every sample index is clamped to the picture on its own grid, and
// the four bank reads are formed from the clamped indices, with a dummy read
// beside a sample that is clamped at an edge. A position is issued only when
// its block's vector is held, the window holds every column it can reach and
// the reference FIFO has room for it.
module tnr_agen (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              frame_valid,
  input  logic [7:0]        frame_width_cols,
  input  logic [6:0]        frame_height_stripes,
  input  logic              frame_parity,
  input  logic              frame_passthrough,
  output logic              frame_take,

  output logic [7:0]        ref_width_cols,
  output logic [6:0]        ref_height_stripes,
  output logic              ref_parity,
  output logic              ref_passthrough,

  input  logic              vector_valid,
  input  logic signed [7:0] vector_x,
  input  logic signed [5:0] vector_y,
  input  logic              vector_first,
  output logic              vector_take,

  input  logic [3:0]        columns_ahead,
  output logic              column_finished,

  input  logic              ref_pop,

  output logic [3:0]        bank_read_enable_lo,
  output logic [3:0]        bank_read_enable_hi,
  output logic [3:0][7:0]   bank_read_address_lo,
  output logic [3:0][7:0]   bank_read_address_hi,

  output logic              read_valid,
  output logic [1:0]        read_row_select,
  output logic [3:0]        read_luma_select,
  output logic [1:0]        read_chroma_select,
  output logic              read_component,
  output logic [2:0]        read_fraction_x,
  output logic [1:0]        read_fraction_y
);

  // The input unit drops vectors up to the first flag after reset and ignores
  // the flag within a frame, so the block order alone places a vector here.
  // verilator lint_off UNUSEDSIGNAL
  logic unused_vector_first;
  assign unused_vector_first = vector_first;
  // verilator lint_on UNUSEDSIGNAL

  // Frame and walk state
  logic              active_q;
  logic [7:0]        last_column_q;
  logic [6:0]        last_stripe_q;
  logic [6:0]        stripe_q;
  logic [7:0]        column_q;
  logic [7:0]        columns_left_q;
  logic [3:0]        line_q;
  logic [2:0]        pixel_q;
  logic [2:0]        column_count_q;

  logic signed [7:0] next_vector_x_q;
  logic signed [5:0] next_vector_y_q;
  logic              next_vector_valid_q;
  logic signed [7:0] block_vector_x_q;
  logic signed [5:0] block_vector_y_q;

  logic [4:0]        occupancy_q;

  logic              position_valid_q;
  logic              position_column_end_q;
  logic              read_column_end_q;

  logic              block_start_q;
  logic              column_end;
  logic              column_last;
  logic              stripe_last;
  logic              frame_end;
  logic              last_block;

  assign column_end = (pixel_q == 3'd7) && (line_q == 4'd15);
  assign column_last = (columns_left_q == 8'd0);
  assign stripe_last = (stripe_q == last_stripe_q);
  assign frame_end = column_end && column_last && stripe_last;
  assign last_block = line_q[3] && column_last && stripe_last;

  // Issue rule
  // The fill counts a finished column only in the cycle after our pulse, so
  // for the three cycles from the column's last issue to the pulse its count
  // still includes that column, and we ask for one column more.
  logic       column_pending;
  logic [2:0] columns_required;
  logic       window_ready;
  logic       issue;

  assign column_pending = (position_valid_q && position_column_end_q) || (read_valid && read_column_end_q) || column_finished;
  assign columns_required = ((columns_left_q > 8'd2) ? 3'd4 : columns_left_q[2:0] + 3'd1) + {2'b00, column_pending};
  assign window_ready = (columns_ahead >= {1'b0, columns_required});
  assign issue = active_q && window_ready && !occupancy_q[4] && (!block_start_q || next_vector_valid_q);

  assign frame_take = frame_valid && !active_q;

  // Frame descriptor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_width_cols <= '0;
      ref_height_stripes <= '0;
      ref_parity <= 1'b0;
      ref_passthrough <= 1'b0;
    end else if (frame_take) begin
      ref_width_cols <= frame_width_cols;
      ref_height_stripes <= frame_height_stripes;
      ref_parity <= frame_parity;
      ref_passthrough <= frame_passthrough;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_take) begin
      last_column_q <= frame_width_cols - 8'd1;
      last_stripe_q <= frame_height_stripes - 7'd1;
    end
  end

  // Position walk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      block_start_q <= 1'b1;
      stripe_q <= '0;
      column_q <= '0;
      columns_left_q <= '0;
      line_q <= '0;
      pixel_q <= '0;
    end else if (frame_take) begin
      active_q <= 1'b1;
      block_start_q <= 1'b1;
      stripe_q <= '0;
      column_q <= '0;
      columns_left_q <= frame_width_cols - 8'd1;
      line_q <= '0;
      pixel_q <= '0;
    end else if (issue) begin
      block_start_q <= (pixel_q == 3'd7) && (line_q[2:0] == 3'd7);
      pixel_q <= pixel_q + 3'd1;
      if (pixel_q == 3'd7) begin
        line_q <= line_q + 4'd1;
      end
      if (column_end && column_last) begin
        column_q <= '0;
        columns_left_q <= last_column_q;
        stripe_q <= stripe_q + 7'd1;
      end else if (column_end) begin
        column_q <= column_q + 8'd1;
        columns_left_q <= columns_left_q - 8'd1;
      end
      if (frame_end) begin
        active_q <= 1'b0;
      end
    end
  end

  // Running column count, shared with the fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_count_q <= '0;
    end else if (issue && column_end) begin
      column_count_q <= column_count_q + 3'd1;
    end
  end

  // Block vectors
  // The next block's vector is taken while the current block is walked, so a
  // block starts without a gap. Nothing is taken past the frame's last block.
  assign vector_take = vector_valid && active_q && !next_vector_valid_q && (block_start_q || !last_block);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_vector_valid_q <= 1'b0;
    end else if (vector_take) begin
      next_vector_valid_q <= 1'b1;
    end else if (issue && block_start_q) begin
      next_vector_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (vector_take) begin
      next_vector_x_q <= vector_x;
      next_vector_y_q <= vector_y;
    end
    if (issue && block_start_q) begin
      block_vector_x_q <= next_vector_x_q;
      block_vector_y_q <= next_vector_y_q;
    end
  end

  // FIFO credit: positions in flight plus entries held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy_q <= '0;
    end else begin
      occupancy_q <= occupancy_q + {4'd0, issue} - {4'd0, ref_pop};
    end
  end

  // Reference position
  // The clamps need only the low bits of the pair and row indices, because a
  // vector reaches at most 10 pairs and 7 lines: only the first and last three
  // columns, and the first and last stripe, can clamp.
  logic signed [7:0] vector_x_used;
  logic signed [5:0] vector_y_used;
  logic signed [4:0] vector_pairs;
  logic signed [3:0] vector_lines;
  logic signed [6:0] pair_local;
  logic signed [5:0] pair_room;
  logic signed [5:0] line_offset;
  logic [4:0]        row_local;

  assign vector_x_used = block_start_q ? next_vector_x_q : block_vector_x_q;
  assign vector_y_used = block_start_q ? next_vector_y_q : block_vector_y_q;
  assign vector_pairs = 5'(vector_x_used >>> 3);
  assign vector_lines = 4'(vector_y_used >>> 2);

  assign pair_local = $signed({2'b00, column_q[2:0], pixel_q[2:1]}) + 7'(vector_pairs);
  assign pair_room = $signed({2'b00, columns_left_q[1:0], ~pixel_q[2:1]});
  assign line_offset = $signed({2'b00, line_q}) + 6'(vector_lines);
  assign row_local = {stripe_q[0], line_q} + 5'(vector_lines);

  // Clamps
  // A chroma pair index q is read with q+1; both clamp to pairs 0..W/2-1, and
  // the read base to 0..W/2-2 so that the two banks always get one pair each.
  // Luma samples ix and ix+1 lie in the same two pairs, at offset pixel[0] +
  // vx[2] from the base (0 to 2). Rows work like chroma pairs.
  logic       near_first_column;
  logic       near_last_column;
  logic       pair_low;
  logic       pair_high;
  logic       pair_before_first;
  logic       pair_on_last;
  logic       row_low;
  logic       row_high;
  logic [1:0] pair_offset;
  logic [1:0] luma_position;
  logic [4:0] pair_base;
  logic [4:0] row_base;
  logic [1:0] luma_select_first;
  logic [1:0] luma_select_second;

  assign near_first_column = (column_q < 8'd3);
  assign near_last_column = (columns_left_q < 8'd3);
  assign pair_low = near_first_column && pair_local[6];
  assign pair_high = near_last_column && (6'(vector_pairs) >= pair_room);
  assign pair_before_first = near_first_column && (pair_local == -7'sd1);
  assign pair_on_last = near_last_column && (6'(vector_pairs) == pair_room);
  assign row_low = (stripe_q == 7'd0) && line_offset[5];
  assign row_high = stripe_last && (line_offset >= 6'sd15);

  assign pair_offset = {1'b0, pixel_q[0]} + {1'b0, vector_x_used[2]};
  assign luma_position = pixel_q[1:0] + vector_x_used[3:2];

  always_comb begin
    if (pair_low) begin
      pair_base = 5'd0;
    end else if (pair_high) begin
      pair_base = {last_column_q[2:0], 2'b10};
    end else begin
      pair_base = pair_local[4:0];
    end
  end

  always_comb begin
    if (row_low) begin
      row_base = 5'd0;
    end else if (row_high) begin
      row_base = {last_stripe_q[0], 4'b1110};
    end else begin
      row_base = row_local;
    end
  end

  // Luma sample codes {pair parity, pixel in pair}
  always_comb begin
    if (pair_low) begin
      luma_select_first = 2'b00;
      luma_select_second = {1'b0, pair_before_first && (pair_offset == 2'd2)};
    end else if (pair_high) begin
      luma_select_first = {1'b1, !(pair_on_last && (pair_offset == 2'd0))};
      luma_select_second = 2'b11;
    end else begin
      luma_select_first = luma_position;
      luma_select_second = luma_position + 2'd1;
    end
  end

  // Position register
  logic [4:0] position_pair_q;
  logic [4:0] position_row_q;
  logic [2:0] position_slot_q;
  logic [1:0] position_row_select_q;
  logic [3:0] position_luma_select_q;
  logic [1:0] position_chroma_select_q;
  logic       position_component_q;
  logic [2:0] position_fraction_x_q;
  logic [1:0] position_fraction_y_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_valid_q <= 1'b0;
    end else begin
      position_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    position_column_end_q <= column_end;
    position_pair_q <= pair_base;
    position_row_q <= row_base;
    position_slot_q <= column_count_q - column_q[2:0];
    position_row_select_q[0] <= row_high || (!row_low && line_offset[0]);
    position_row_select_q[1] <= row_high || (!row_low && !line_offset[0]);
    position_luma_select_q <= {luma_select_second, luma_select_first};
    position_chroma_select_q[0] <= pair_high || (!pair_low && pair_local[0]);
    position_chroma_select_q[1] <= pair_high || (!pair_low && !pair_local[0]);
    position_component_q <= pixel_q[0];
    position_fraction_x_q <= vector_x_used[2:0];
    position_fraction_y_q <= vector_y_used[1:0];
  end

  // Bank addresses {row[4:1], pair slot[4:1]}
  // Pair q of the stripe sits at pair slot 4 * (running count at column 0) + q,
  // modulo 32. The odd bank reads the base itself when the base is odd and the
  // index above it when it is even, which both give base[4:1]. The even bank
  // adds base[0].
  logic [3:0] pair_odd_address;
  logic [3:0] pair_even_address;
  logic [3:0] row_odd_address;
  logic [3:0] row_even_address;

  assign pair_odd_address = position_pair_q[4:1] + {position_slot_q, 1'b0};
  assign pair_even_address = position_pair_q[4:1] + {position_slot_q, 1'b0} + {3'd0, position_pair_q[0]};
  assign row_odd_address = position_row_q[4:1];
  assign row_even_address = position_row_q[4:1] + {3'd0, position_row_q[0]};

  // One address register per macro, placed beside it
  // The 32-bit and 16-bit macros of a bank load the same address. The keep
  // attribute on each block stops synthesis from joining the pair, because
  // each register must sit beside its own macro to drive it directly.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [7:0] bank_address;
    logic       enable_lo_q;
    logic       enable_hi_q;
    logic [7:0] address_lo_q;
    logic [7:0] address_hi_q;

    assign bank_address = {(bank / 2 == 1) ? row_odd_address : row_even_address, (bank % 2 == 1) ? pair_odd_address : pair_even_address};

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_lo_q <= 1'b0;
      end else begin
        enable_lo_q <= position_valid_q;
      end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_hi_q <= 1'b0;
      end else begin
        enable_hi_q <= position_valid_q;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      address_lo_q <= bank_address;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      address_hi_q <= bank_address;
    end

    assign bank_read_enable_lo[bank] = enable_lo_q;
    assign bank_read_enable_hi[bank] = enable_hi_q;
    assign bank_read_address_lo[bank] = address_lo_q;
    assign bank_read_address_hi[bank] = address_hi_q;
  end

  // Sample selection, in step with the addresses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= position_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_column_end_q <= position_column_end_q;
    read_row_select <= position_row_select_q;
    read_luma_select <= position_luma_select_q;
    read_chroma_select <= position_chroma_select_q;
    read_component <= position_component_q;
    read_fraction_x <= position_fraction_x_q;
    read_fraction_y <= position_fraction_y_q;
  end

  // Column finished once the macros have sampled its last read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_finished <= 1'b0;
    end else begin
      column_finished <= read_valid && read_column_end_q;
    end
  end

  // Columns rule
  // Every column that an issued position reads lies within three of its own
  // column, and was completely written: it is below the column that the fill
  // may be writing, which is the fill's finished count plus columns_ahead.
  logic signed [11:0] pair_index;
  logic signed [11:0] pair_limit;
  logic signed [11:0] read_pair_low;
  logic signed [11:0] read_column_low;
  logic signed [11:0] read_column_high;
  logic signed [11:0] column_signed;

  assign pair_index = $signed({2'b00, column_q, pixel_q[2:1]}) + 12'(vector_pairs);
  assign pair_limit = $signed({2'b00, last_column_q, 2'b11});
  assign read_pair_low = (pair_index < 12'sd0) ? 12'sd0 : ((pair_index >= pair_limit) ? pair_limit - 12'sd1 : pair_index);
  assign read_column_low = read_pair_low >>> 2;
  assign read_column_high = (read_pair_low + 12'sd1) >>> 2;
  assign column_signed = $signed({4'd0, column_q});

  logic in_reset;

  assign in_reset = !rst_n;

  window_columns_written : assert property (
    @(posedge clk) disable iff (in_reset)
    issue |-> (read_column_low >= column_signed - 12'sd3)
           && (read_column_high <= column_signed + 12'sd3)
           && (read_column_high < column_signed + $signed({8'd0, columns_ahead}) - $signed({11'd0, column_pending}))
  );

  credit_in_range : assert property (
    @(posedge clk) disable iff (in_reset)
    occupancy_q <= 5'd16
  );

endmodule
