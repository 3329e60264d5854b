// Frame-store fill and window writer
//
// The fill walks each frame column by column and requests the rows of every column, two beats a
// row, whenever the 256-entry prefetch buffer has room for the response. The window writer reads
// the buffer back in order and writes each column into the next window slot, but starts a column
// only while at most four columns are open ahead of the address generator. A short queue tells
// the writer where each column's rows begin and how many there are.
module tnr_fill
  import tnr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  ctrl_enable,
  input  logic                  frame_sent,
  input  logic [10:0]           width_reg,
  input  logic [10:0]           height_reg,

  output logic                  fs_req_valid,
  input  logic                  fs_req_ready,
  output logic [20:0]           fs_req_addr,
  input  logic                  fs_rsp_valid,
  input  logic [BEAT_BITS-1:0]  fs_rsp_data,

  output logic                  frame_valid,
  output logic [7:0]            frame_width_cols,
  output logic [6:0]            frame_height_stripes,
  output logic                  frame_parity,
  output logic                  frame_passthrough,
  input  logic                  frame_take,

  output logic                  window_write,
  output logic                  window_write_row_parity,
  output logic [7:0]            window_write_address,
  output logic [PAIR_BITS-1:0]  window_write_even,
  output logic [PAIR_BITS-1:0]  window_write_odd,

  output logic [3:0]            columns_ahead,
  input  logic                  column_finished,

  output logic                  fill_busy
);

  // Widths are multiples of 8 and heights of 16, so the low bits of both registers are dropped.
  // verilator lint_off UNUSEDSIGNAL
  logic unused_geometry_bits;
  assign unused_geometry_bits = ^{width_reg[2:0], height_reg[3:0]};
  // verilator lint_on UNUSEDSIGNAL

  // Clamped geometry
  logic [7:0] width_cols;
  logic [6:0] height_stripes;

  always_comb begin
    if (width_reg[10:3] < 8'd8) begin
      width_cols = 8'd8;
    end else if (width_reg[10:3] > 8'd240) begin
      width_cols = 8'd240;
    end else begin
      width_cols = width_reg[10:3];
    end
  end

  always_comb begin
    if (height_reg[10:4] < 7'd2) begin
      height_stripes = 7'd2;
    end else if (height_reg[10:4] > 7'd68) begin
      height_stripes = 7'd68;
    end else begin
      height_stripes = height_reg[10:4];
    end
  end

  // Request walk state
  logic        request_active_q;
  logic        request_parity_q;
  logic [10:0] request_row_q;
  logic [7:0]  request_column_q;
  logic        request_beat_q;
  logic [4:0]  rows_left_q;
  logic [6:0]  stripe_q;
  logic [10:0] first_row_q;
  logic        short_stripe_q;
  logic        last_stripe_q;
  logic        next_stripe_last_q;
  logic [7:0]  last_column_q;
  logic [6:0]  stripes_q;
  logic        column_first_q;

  logic        next_parity_q;
  logic        first_frame_q;

  logic [8:0]  credits_q;
  logic        spare_valid_q;

  logic        frame_valid_q;

  logic        frame_start;
  logic        output_pending_q;
  logic        request_pending;
  logic        request_load;
  logic        column_end;
  logic        stripe_end;
  logic        frame_end;

  // No check of the handoff is needed: the previous descriptor is always taken by now. A frame has
  // at least 768 beats, so its last request waits for 512 beats read into the window, which is more
  // columns than the writer may start before the address generator has taken the frame.
  assign frame_start = !request_active_q && !output_pending_q && ctrl_enable;

  // The next frame reads rows of this one back from the store, so its requests wait until
  // this frame's last pixel has left on the output link. A store answers with every pixel
  // sent before the request was accepted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_pending_q <= 1'b0;
    end else if (frame_start) begin
      output_pending_q <= 1'b1;
    end else if (frame_sent) begin
      output_pending_q <= 1'b0;
    end
  end

  assign request_pending = request_active_q && (credits_q != 9'd0);
  assign request_load = request_pending && !spare_valid_q;

  assign column_end = request_beat_q && (rows_left_q == 5'd0);
  assign stripe_end = column_end && (request_column_q == last_column_q);
  assign frame_end = stripe_end && last_stripe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_active_q <= 1'b0;
      request_parity_q <= 1'b0;
      request_row_q <= '0;
      request_column_q <= '0;
      request_beat_q <= 1'b0;
      rows_left_q <= '0;
      stripe_q <= '0;
      first_row_q <= '0;
      short_stripe_q <= 1'b0;
      last_stripe_q <= 1'b0;
      last_column_q <= '0;
      stripes_q <= '0;
      column_first_q <= 1'b0;
    end else if (frame_start) begin
      request_active_q <= 1'b1;
      request_parity_q <= !next_parity_q;
      request_row_q <= '0;
      request_column_q <= '0;
      request_beat_q <= 1'b0;
      rows_left_q <= 5'd23;
      stripe_q <= '0;
      first_row_q <= '0;
      short_stripe_q <= 1'b1;
      last_stripe_q <= 1'b0;
      last_column_q <= width_cols - 8'd1;
      stripes_q <= height_stripes;
      column_first_q <= 1'b1;
    end else if (request_load) begin
      request_beat_q <= !request_beat_q;
      column_first_q <= column_end;

      if (request_beat_q) begin
        if (!column_end) begin
          request_row_q <= request_row_q + 11'd1;
          rows_left_q <= rows_left_q - 5'd1;
        end else if (!stripe_end) begin
          request_row_q <= first_row_q;
          rows_left_q <= short_stripe_q ? 5'd23 : 5'd31;
          request_column_q <= request_column_q + 8'd1;
        end else if (!frame_end) begin
          // next stripe starts 8 rows above its own first line
          request_row_q <= {stripe_q, 4'b1000};
          first_row_q <= {stripe_q, 4'b1000};
          rows_left_q <= next_stripe_last_q ? 5'd23 : 5'd31;
          short_stripe_q <= next_stripe_last_q;
          last_stripe_q <= next_stripe_last_q;
          stripe_q <= stripe_q + 7'd1;
          request_column_q <= '0;
        end else begin
          request_active_q <= 1'b0;
        end
      end
    end
  end

  // Stable for a whole stripe, so a cycle of delay after a stripe or frame start is harmless.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_stripe_last_q <= 1'b0;
    end else begin
      next_stripe_last_q <= (stripe_q + 7'd2 == stripes_q);
    end
  end

  // Request output with a spare entry
  // The walk advances only while the spare is empty, so fs_req_ready steers just the two
  // address registers and never reaches the walk state or the credits.
  logic        request_valid_q;
  logic [20:0] request_address_q;
  logic [20:0] spare_address_q;
  logic [20:0] walk_address;
  logic        output_free;

  assign walk_address = {request_parity_q, request_row_q, request_column_q, request_beat_q};
  assign output_free = !request_valid_q || fs_req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      request_address_q <= '0;
      spare_valid_q <= 1'b0;
      spare_address_q <= '0;
    end else begin
      if (output_free) begin
        request_valid_q <= spare_valid_q || request_load;
        request_address_q <= spare_valid_q ? spare_address_q : walk_address;
        spare_valid_q <= 1'b0;
      end else if (request_load) begin
        spare_valid_q <= 1'b1;
      end

      if (!spare_valid_q) begin
        spare_address_q <= walk_address;
      end
    end
  end

  assign fs_req_valid = request_valid_q;
  assign fs_req_addr = request_address_q;

  // Frame counter and descriptor
  logic [7:0] frame_width_cols_q;
  logic [6:0] frame_height_stripes_q;
  logic       frame_parity_q;
  logic       frame_passthrough_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_parity_q <= 1'b0;
      first_frame_q <= 1'b1;
      frame_valid_q <= 1'b0;
      frame_width_cols_q <= '0;
      frame_height_stripes_q <= '0;
      frame_parity_q <= 1'b0;
      frame_passthrough_q <= 1'b0;
    end else if (frame_start) begin
      next_parity_q <= !next_parity_q;
      first_frame_q <= 1'b0;
      frame_valid_q <= 1'b1;
      frame_width_cols_q <= width_cols;
      frame_height_stripes_q <= height_stripes;
      frame_parity_q <= next_parity_q;
      frame_passthrough_q <= first_frame_q;
    end else if (frame_take) begin
      frame_valid_q <= 1'b0;
    end
  end

  assign frame_valid = frame_valid_q;
  assign frame_width_cols = frame_width_cols_q;
  assign frame_height_stripes = frame_height_stripes_q;
  assign frame_parity = frame_parity_q;
  assign frame_passthrough = frame_passthrough_q;

  // Column queue
  // One entry a column: bits [4:3] of its first row (rows start at a multiple of 8) and whether
  // it has 24 rows instead of 32. At most six columns are ever queued, see the assertion below.
  logic [1:0] queue_start_q [8];
  logic       queue_short_q [8];
  logic [3:0] queue_write_q;
  logic [3:0] queue_read_q;
  logic       queue_push;
  logic       queue_pop;
  logic [1:0] head_start;
  logic       head_short;

  assign queue_push = request_load && column_first_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 8; entry++) begin
        queue_start_q[entry] <= '0;
        queue_short_q[entry] <= 1'b0;
      end
    end else if (queue_push) begin
      queue_start_q[queue_write_q[2:0]] <= request_row_q[4:3];
      queue_short_q[queue_write_q[2:0]] <= !rows_left_q[3];
    end
  end

  assign head_start = queue_start_q[queue_read_q[2:0]];
  assign head_short = queue_short_q[queue_read_q[2:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
    end else begin
      if (queue_push) begin
        queue_write_q <= queue_write_q + 4'd1;
      end
      if (queue_pop) begin
        queue_read_q <= queue_read_q + 4'd1;
      end
    end
  end

  // Response register and prefetch write
  logic                 response_valid_q;
  logic [BEAT_BITS-1:0] response_data_q;
  logic [8:0]           prefetch_write_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid_q <= 1'b0;
      prefetch_write_q <= '0;
    end else begin
      response_valid_q <= fs_rsp_valid;
      if (response_valid_q) begin
        prefetch_write_q <= prefetch_write_q + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    response_data_q <= fs_rsp_data;
  end

  // Window writer issue
  logic       writer_in_column_q;
  logic       writer_beat_q;
  logic [4:0] writer_row_q;
  logic [4:0] writer_rows_left_q;
  logic [2:0] writer_slot_q;
  logic [3:0] columns_open_q;
  logic [8:0] prefetch_read_q;

  logic       entry_ready;
  logic       read_issue;
  logic [4:0] beat_row;
  logic       beat_last;

  // Column k reuses the slot of column k-8, which the address generator no longer reads once it is
  // at column k-4. Open columns count those started and not finished, so a column still in the
  // read pipeline is counted too.
  assign entry_ready = (prefetch_read_q != prefetch_write_q);
  assign read_issue = entry_ready && (writer_in_column_q || (columns_open_q <= 4'd4));
  assign queue_pop = read_issue && !writer_in_column_q;

  assign beat_row = writer_in_column_q ? writer_row_q : {head_start, 3'b000};
  assign beat_last = writer_in_column_q && writer_beat_q && (writer_rows_left_q == 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_in_column_q <= 1'b0;
      writer_beat_q <= 1'b0;
      writer_row_q <= '0;
      writer_rows_left_q <= '0;
      writer_slot_q <= '0;
      prefetch_read_q <= '0;
    end else if (read_issue) begin
      writer_beat_q <= !writer_beat_q;
      prefetch_read_q <= prefetch_read_q + 9'd1;

      if (!writer_in_column_q) begin
        writer_in_column_q <= 1'b1;
        writer_row_q <= {head_start, 3'b000};
        writer_rows_left_q <= head_short ? 5'd23 : 5'd31;
      end else if (writer_beat_q) begin
        if (beat_last) begin
          writer_in_column_q <= 1'b0;
          writer_slot_q <= writer_slot_q + 3'd1;
        end else begin
          writer_row_q <= writer_row_q + 5'd1;
          writer_rows_left_q <= writer_rows_left_q - 5'd1;
        end
      end
    end
  end

  // Credits and column counters
  logic [3:0] columns_ahead_q;
  logic       window_write_q;
  logic       window_write_last_q;
  logic       column_written;

  assign column_written = window_write_q && window_write_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_q <= 9'd256;
      columns_open_q <= '0;
      columns_ahead_q <= '0;
    end else begin
      credits_q <= credits_q - {8'd0, request_load} + {8'd0, read_issue};
      columns_open_q <= columns_open_q + {3'd0, queue_pop} - {3'd0, column_finished};
      columns_ahead_q <= columns_ahead_q + {3'd0, column_written} - {3'd0, column_finished};
    end
  end

  assign columns_ahead = columns_ahead_q;

  // Prefetch read pipeline
  // Stage 1 drives the macros' read port, stage 2 waits for the read data, stage 3 is the
  // window write port, whose data register sits beside the prefetch macros.
  logic       read_enable_q;
  logic [7:0] read_address_q;
  logic [7:0] stage1_window_address_q;
  logic       stage1_row_parity_q;
  logic       stage1_last_q;
  logic       stage2_valid_q;
  logic [7:0] stage2_window_address_q;
  logic       stage2_row_parity_q;
  logic       stage2_last_q;
  logic [7:0] window_write_address_q;
  logic       window_write_row_parity_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
      read_address_q <= '0;
      stage1_window_address_q <= '0;
      stage1_row_parity_q <= 1'b0;
      stage1_last_q <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage2_window_address_q <= '0;
      stage2_row_parity_q <= 1'b0;
      stage2_last_q <= 1'b0;
      window_write_q <= 1'b0;
      window_write_address_q <= '0;
      window_write_row_parity_q <= 1'b0;
      window_write_last_q <= 1'b0;
    end else begin
      read_enable_q <= read_issue;
      read_address_q <= prefetch_read_q[7:0];
      stage1_window_address_q <= {beat_row[4:1], writer_slot_q, writer_beat_q};
      stage1_row_parity_q <= beat_row[0];
      stage1_last_q <= beat_last;
      stage2_valid_q <= read_enable_q;
      stage2_window_address_q <= stage1_window_address_q;
      stage2_row_parity_q <= stage1_row_parity_q;
      stage2_last_q <= stage1_last_q;
      window_write_q <= stage2_valid_q;
      window_write_address_q <= stage2_window_address_q;
      window_write_row_parity_q <= stage2_row_parity_q;
      window_write_last_q <= stage2_last_q;
    end
  end

  // Prefetch buffer
  logic [31:0]          prefetch_low_data;
  logic [31:0]          prefetch_middle_data;
  logic [15:0]          prefetch_high_data;
  logic [BEAT_BITS-1:0] beat_q;

  tnr_sram_2p_256x32 u_prefetch_lo (
    .clk           (clk),
    .write_enable  (response_valid_q),
    .write_address (prefetch_write_q[7:0]),
    .write_data    (response_data_q[31:0]),
    .read_enable   (read_enable_q),
    .read_address  (read_address_q),
    .read_data     (prefetch_low_data)
  );

  tnr_sram_2p_256x32 u_prefetch_mid (
    .clk           (clk),
    .write_enable  (response_valid_q),
    .write_address (prefetch_write_q[7:0]),
    .write_data    (response_data_q[63:32]),
    .read_enable   (read_enable_q),
    .read_address  (read_address_q),
    .read_data     (prefetch_middle_data)
  );

  tnr_sram_2p_256x16 u_prefetch_hi (
    .clk           (clk),
    .write_enable  (response_valid_q),
    .write_address (prefetch_write_q[7:0]),
    .write_data    (response_data_q[79:64]),
    .read_enable   (read_enable_q),
    .read_address  (read_address_q),
    .read_data     (prefetch_high_data)
  );

  always_ff @(posedge clk) begin
    beat_q <= {prefetch_high_data, prefetch_middle_data, prefetch_low_data};
  end

  // Window write port
  // Pair word: luma of the even pixel, luma of the odd pixel, Cb, Cr. In a beat the even pixel
  // of a pair carries its Cb and the odd pixel its Cr.
  assign window_write = window_write_q;
  assign window_write_row_parity = window_write_row_parity_q;
  assign window_write_address = window_write_address_q;
  assign window_write_even = {beat_q[39:30], beat_q[19:10], beat_q[29:20], beat_q[9:0]};
  assign window_write_odd = {beat_q[79:70], beat_q[59:50], beat_q[69:60], beat_q[49:40]};

  // Busy from frame start until its last column is in the window
  logic fill_busy_q;
  logic beats_in_flight;

  assign beats_in_flight = (credits_q != 9'd256) || read_enable_q || stage2_valid_q || window_write_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_busy_q <= 1'b0;
    end else begin
      fill_busy_q <= request_active_q || frame_valid_q || beats_in_flight;
    end
  end

  assign fill_busy = fill_busy_q;

  logic in_reset;

  assign in_reset = !rst_n;

  descriptor_taken_before_next_frame : assert property (
    @(posedge clk) disable iff (in_reset) frame_start |-> !frame_valid_q || frame_take
  );

  queue_no_overflow : assert property (
    @(posedge clk) disable iff (in_reset) queue_push |-> (queue_write_q - queue_read_q) < 4'd8
  );

  queue_not_empty_at_pop : assert property (
    @(posedge clk) disable iff (in_reset) queue_pop |-> queue_write_q != queue_read_q
  );

  credits_in_range : assert property (
    @(posedge clk) disable iff (in_reset) credits_q <= 9'd256
  );

  columns_ahead_no_underflow : assert property (
    @(posedge clk) disable iff (in_reset) column_finished |-> columns_ahead_q != 4'd0
  );

  columns_open_in_range : assert property (
    @(posedge clk) disable iff (in_reset) columns_open_q <= 4'd5
  );

endmodule
