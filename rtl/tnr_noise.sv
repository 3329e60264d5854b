// Noise estimator
//
// We sum the luma match error of every 8x8 block and count the block sums in a
// 256-bin histogram in the single-port SRAM, frame n in the 16-bit half n&1 of
// each word. After a frame's last block a scan reads every bin, finds the
// programmed percentile of the frame's blocks and clears the other half for
// the next frame. A serial divider turns the level into the gain 4096/(level+1).
module tnr_noise
  import tnr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        error_valid,
  input  logic [13:0] error_luma,
  input  logic        error_block_last,
  input  logic        error_frame_last,
  input  logic        frame_start,

  input  logic [3:0]  hist_shift,
  input  logic [7:0]  percentile,
  input  logic        ctrl_noise_manual,
  input  logic [7:0]  noise_manual_level,

  input  logic [7:0]  hist_index,
  input  logic        hist_read_request,
  output logic        hist_read_done,
  output logic [15:0] hist_read_data,

  output logic        noise_ready,
  output logic [12:0] noise_gain,
  output logic [7:0]  noise_level,
  output logic [7:0]  noise_estimate
);

  localparam logic [1:0] TAG_NONE = 2'd0;
  localparam logic [1:0] TAG_INCREMENT = 2'd1;
  localparam logic [1:0] TAG_SCAN = 2'd2;
  localparam logic [1:0] TAG_HIST = 2'd3;

  localparam logic [12:0] GAIN_RESET = 13'(4096 / (int'(NOISE_MANUAL_RESET) + 1));

  // frame settings, taken with the frame's first pixel
  logic [3:0]  frame_shift_q;
  logic [7:0]  frame_percentile_q;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_shift_q <= hist_shift;
      frame_percentile_q <= percentile;
    end
  end

  // block sums
  logic [19:0] block_sum_q;
  logic        block_restart_q;
  logic        block_done_q;
  logic        frame_closing_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_restart_q <= 1'b1;
      block_done_q <= 1'b0;
    end else begin
      if (error_valid) begin
        block_restart_q <= error_block_last;
      end
      block_done_q <= error_valid && error_block_last;
    end
  end

  // The finished sum stays in block_sum_q for the cycle after the block's last
  // pixel, which is when the bin is taken from it.
  always_ff @(posedge clk) begin
    if (error_valid) begin
      block_sum_q <= (block_restart_q ? 20'd0 : block_sum_q) + 20'(error_luma);
    end
  end

  // Percentile threshold: B * pct grows by pct with every block, so no
  // multiplier is needed and B is never held on its own.
  logic [22:0] threshold_q;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      threshold_q <= '0;
    end else if (block_done_q) begin
      threshold_q <= threshold_q + 23'(frame_percentile_q);
    end
  end

  // bin = min(255, S >> shift)
  logic [19:0] shifted_sum;
  logic [7:0]  bin_q;
  logic        bin_valid_q;

  assign shifted_sum = block_sum_q >> frame_shift_q;

  always_ff @(posedge clk) begin
    if (block_done_q) begin
      bin_q <= |shifted_sum[19:8] ? 8'hFF : shifted_sum[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid_q <= 1'b0;
    end else begin
      bin_valid_q <= block_done_q;
    end
  end

  // histogram macro and its read register
  logic        memory_enable_q;
  logic        memory_write_q;
  logic [7:0]  memory_address_q;
  logic [31:0] memory_write_data_q;
  logic [31:0] memory_read_data;
  logic [31:0] read_word_q;
  logic [1:0]  command_tag_q;
  logic [1:0]  pending_tag_q;
  logic [1:0]  read_tag_q;

  tnr_sram_1p_256x32 u_histogram (
    .clk        (clk),
    .enable     (memory_enable_q),
    .write      (memory_write_q),
    .address    (memory_address_q),
    .write_data (memory_write_data_q),
    .read_data  (memory_read_data)
  );

  always_ff @(posedge clk) begin
    read_word_q <= memory_read_data;
  end

  // sequencer state
  logic        half_q;
  logic        clearing_q;
  logic        scan_active_q;
  logic        scan_reading_q;
  logic        scanned_q;
  logic        estimate_valid_q;
  logic [7:0]  sweep_index_q;
  logic [7:0]  scan_write_index_q;
  logic        hist_busy_q;
  logic        hist_read_done_q;
  logic [15:0] hist_read_data_q;

  // word update: increment the frame's half, or keep it and clear the other
  logic [15:0] frame_half;
  logic [15:0] other_half;
  logic        increment_due;
  logic [15:0] updated_half;
  logic [15:0] kept_half;
  logic [31:0] updated_word;

  assign frame_half = half_q ? read_word_q[31:16] : read_word_q[15:0];
  assign other_half = half_q ? read_word_q[15:0] : read_word_q[31:16];
  assign increment_due = read_tag_q == TAG_INCREMENT;
  assign updated_half = frame_half + 16'(increment_due);
  assign kept_half = increment_due ? other_half : 16'h0000;
  assign updated_word = half_q ? {updated_half, kept_half} : {kept_half, updated_half};

  // Port order: the clear, write-backs, the block's read, the scan, register
  // reads. A write-back goes out three cycles after its read.
  logic        next_enable;
  logic        next_write;
  logic [7:0]  next_address;
  logic [31:0] next_write_data;
  logic [1:0]  next_tag;
  logic        scan_read_issue;
  logic        hist_waiting;
  logic        hist_issue;
  logic        hist_answer_zero;

  assign hist_waiting = hist_read_request && !hist_busy_q && !hist_read_done_q && !clearing_q && !frame_closing_q;

  always_comb begin
    next_enable = 1'b0;
    next_write = 1'b0;
    next_address = sweep_index_q;
    next_write_data = updated_word;
    next_tag = TAG_NONE;
    scan_read_issue = 1'b0;
    hist_issue = 1'b0;
    hist_answer_zero = 1'b0;
    if (clearing_q) begin
      next_enable = 1'b1;
      next_write = 1'b1;
      next_write_data = '0;
    end else if (increment_due) begin
      next_enable = 1'b1;
      next_write = 1'b1;
      next_address = bin_q;
    end else if (read_tag_q == TAG_SCAN) begin
      next_enable = 1'b1;
      next_write = 1'b1;
      next_address = scan_write_index_q;
    end else if (bin_valid_q) begin
      next_enable = 1'b1;
      next_address = bin_q;
      next_tag = TAG_INCREMENT;
    end else if (scan_reading_q) begin
      next_enable = 1'b1;
      next_tag = TAG_SCAN;
      scan_read_issue = 1'b1;
    end else if (hist_waiting) begin
      if (scanned_q) begin
        next_enable = 1'b1;
        next_address = hist_index;
        next_tag = TAG_HIST;
        hist_issue = 1'b1;
      end else begin
        hist_answer_zero = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable_q <= 1'b0;
      memory_write_q <= 1'b0;
      command_tag_q <= TAG_NONE;
      pending_tag_q <= TAG_NONE;
      read_tag_q <= TAG_NONE;
    end else begin
      memory_enable_q <= next_enable;
      memory_write_q <= next_write;
      command_tag_q <= next_tag;
      pending_tag_q <= command_tag_q;
      read_tag_q <= pending_tag_q;
    end
  end

  always_ff @(posedge clk) begin
    memory_address_q <= next_address;
    memory_write_data_q <= next_write_data;
  end

  // clear after reset, then the scan after each frame
  logic scan_start;
  logic scan_finish;
  logic increment_in_flight;

  // Once the last block's read has left the command register, its write-back
  // wins the port ahead of the first scan read.
  assign increment_in_flight = block_done_q || bin_valid_q || command_tag_q == TAG_INCREMENT;
  assign scan_start = frame_closing_q && !scan_active_q && !increment_in_flight;

  // The sweep and write indices wrap to zero after every 256 words, so they
  // are zero whenever a scan starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing_q <= 1'b1;
      sweep_index_q <= '0;
      scan_write_index_q <= '0;
      scan_active_q <= 1'b0;
      scan_reading_q <= 1'b0;
      frame_closing_q <= 1'b0;
      scanned_q <= 1'b0;
      estimate_valid_q <= 1'b0;
      half_q <= 1'b0;
    end else begin
      if (clearing_q || scan_read_issue) begin
        sweep_index_q <= sweep_index_q + 8'd1;
      end
      if (clearing_q && sweep_index_q == 8'hFF) begin
        clearing_q <= 1'b0;
      end

      if (error_valid && error_frame_last) begin
        frame_closing_q <= 1'b1;
      end else if (scan_finish) begin
        frame_closing_q <= 1'b0;
      end

      if (scan_start) begin
        scan_active_q <= 1'b1;
        scan_reading_q <= 1'b1;
      end else begin
        if (scan_read_issue && sweep_index_q == 8'hFF) begin
          scan_reading_q <= 1'b0;
        end
        if (scan_finish) begin
          scan_active_q <= 1'b0;
        end
      end

      if (read_tag_q == TAG_SCAN) begin
        scan_write_index_q <= scan_write_index_q + 8'd1;
      end

      // The first frame after reset is matched against whatever the store held, so
      // its estimate is not used and the second frame keeps the manual level.
      if (scan_finish) begin
        scanned_q <= 1'b1;
        estimate_valid_q <= scanned_q;
        half_q <= !half_q;
      end
    end
  end

  // Percentile search: bin i is below while 256 * cum(i) <= B * pct, so the
  // estimate is the number of bins below, capped at 255 (also when none is above).
  logic [15:0] cum_q;
  logic        cum_valid_q;
  logic        cum_last_q;
  logic        above_q;
  logic        above_valid_q;
  logic        above_last_q;
  logic [7:0]  below_count_q;
  logic [7:0]  below_count_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cum_valid_q <= 1'b0;
      cum_last_q <= 1'b0;
      above_valid_q <= 1'b0;
      above_last_q <= 1'b0;
    end else begin
      cum_valid_q <= read_tag_q == TAG_SCAN;
      cum_last_q <= read_tag_q == TAG_SCAN && scan_write_index_q == 8'hFF;
      above_valid_q <= cum_valid_q;
      above_last_q <= cum_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_start) begin
      cum_q <= '0;
    end else if (read_tag_q == TAG_SCAN) begin
      cum_q <= cum_q + frame_half;
    end
    above_q <= cum_q > 16'(threshold_q[22:8]);
  end

  assign below_count_next = above_valid_q && !above_q && below_count_q != 8'hFF ? below_count_q + 8'd1 : below_count_q;
  assign scan_finish = above_valid_q && above_last_q;

  always_ff @(posedge clk) begin
    if (scan_start) begin
      below_count_q <= '0;
    end else begin
      below_count_q <= below_count_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_estimate <= '0;
    end else if (scan_finish) begin
      noise_estimate <= below_count_next;
    end
  end

  // register reads of the latest scanned frame, the half opposite half_q
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_busy_q <= 1'b0;
      hist_read_done_q <= 1'b0;
    end else begin
      hist_read_done_q <= hist_answer_zero || read_tag_q == TAG_HIST;
      if (hist_issue) begin
        hist_busy_q <= 1'b1;
      end else if (read_tag_q == TAG_HIST) begin
        hist_busy_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hist_answer_zero) begin
      hist_read_data_q <= '0;
    end else if (read_tag_q == TAG_HIST) begin
      hist_read_data_q <= other_half;
    end
  end

  assign hist_read_done = hist_read_done_q;
  assign hist_read_data = hist_read_data_q;

  // gain divider, one quotient bit a cycle from bit 12 down
  logic [7:0]  candidate_level;
  logic [7:0]  computed_level_q;
  logic [12:0] computed_gain_q;
  logic        dividing_q;
  logic [3:0]  divide_step_q;
  logic [7:0]  remainder_q;
  logic [8:0]  partial;
  logic        quotient_bit;
  logic [7:0]  reduced;
  logic        divide_start;

  assign candidate_level = ctrl_noise_manual || !estimate_valid_q ? noise_manual_level : noise_estimate;
  assign divide_start = !dividing_q && computed_level_q != candidate_level;
  assign partial = {remainder_q, divide_step_q == 4'd0};
  assign quotient_bit = partial > {1'b0, computed_level_q};
  assign reduced = partial[7:0] - computed_level_q - 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing_q <= 1'b0;
      computed_level_q <= NOISE_MANUAL_RESET;
      computed_gain_q <= GAIN_RESET;
    end else if (divide_start) begin
      dividing_q <= 1'b1;
      computed_level_q <= candidate_level;
    end else if (dividing_q) begin
      computed_gain_q <= {computed_gain_q[11:0], quotient_bit};
      if (divide_step_q == 4'd12) begin
        dividing_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (divide_start) begin
      divide_step_q <= '0;
      remainder_q <= '0;
    end else if (dividing_q) begin
      divide_step_q <= divide_step_q + 4'd1;
      remainder_q <= quotient_bit ? reduced : partial[7:0];
    end
  end

  // The level and gain that frame_start takes are the computed pair, which
  // equals the candidate whenever noise_ready is high.
  assign noise_ready = !clearing_q && !frame_closing_q && !dividing_q && computed_level_q == candidate_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_level <= NOISE_MANUAL_RESET;
      noise_gain <= GAIN_RESET;
    end else if (frame_start) begin
      noise_level <= computed_level_q;
      noise_gain <= computed_gain_q;
    end
  end

  // protocol of the pixel path
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) frame_start |-> noise_ready)
    else $error("frame started while the noise estimator was not ready");
  assert property (@(posedge clk) disable iff (!rst_n) error_valid && error_frame_last |-> error_block_last)
    else $error("frame ended inside a block");
  assert property (@(posedge clk) disable iff (!rst_n) bin_valid_q |-> !clearing_q && !increment_due && !scan_active_q)
    else $error("block sum met another histogram access");
  // verilator lint_on SYNCASYNCNET

endmodule
