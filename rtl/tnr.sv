// Motion-compensated temporal noise reducer
//
// The input pairs each pixel with its motion-compensated reference, which the
// address generator, window cache and interpolator produce from the previous
// output frame that the fill fetches from the frame store. The match error
// of each pixel's neighbourhood, scaled by the frame's noise level, picks
// the recursion factors from the curves, and the blend mixes pixel and
// reference. The register port runs on cfg_clk and crosses into clk.
module tnr
  import tnr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,

  input  logic                   vid_in_valid,
  input  logic                   vid_in_first,
  input  logic [PIXEL_BITS-1:0]  vid_in_data,
  output logic                   vid_in_ready,

  input  logic                   mv_in_valid,
  input  logic                   mv_in_first,
  input  logic [17:0]            mv_in_data,
  output logic                   mv_in_ready,

  output logic                   vid_out_valid,
  output logic                   vid_out_first,
  output logic                   vid_out_parity,
  output logic [PIXEL_BITS-1:0]  vid_out_data,
  input  logic                   vid_out_ready,

  output logic                   fs_req_valid,
  output logic [20:0]            fs_req_addr,
  input  logic                   fs_req_ready,
  input  logic                   fs_rsp_valid,
  input  logic [BEAT_BITS-1:0]   fs_rsp_data,

  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [7:0]             reg_addr,
  input  logic [15:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [15:0]            reg_rdata,

  input  logic                   test_mode,
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Scan chains are stitched onto these ports in the layout flow
  assign scan_out = '0;

  // Resets
  logic clk_reset_n;
  logic cfg_reset_n;

  tnr_reset_sync u_clk_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (clk_reset_n)
  );

  tnr_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .reset_in_n  (cfg_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (cfg_reset_n)
  );

  // Register file
  logic                  ctrl_enable;
  logic                  ctrl_bypass;
  logic                  ctrl_noise_manual;
  logic [10:0]           width_reg;
  logic [10:0]           height_reg;
  logic [7:0]            noise_manual_level;
  logic [3:0]            hist_shift;
  logic [7:0]            percentile;
  logic [3:0]            luma_shift;
  logic [3:0]            chroma_shift;
  logic [7:0]            hist_index;
  logic                  curve_write;
  logic                  curve_chroma;
  logic [INDEX_BITS-1:0] curve_address;
  logic [7:0]            curve_write_data;
  logic [7:0]            curve_read_data;
  logic                  hist_read_request;
  logic                  hist_read_done;
  logic [15:0]           hist_read_data;
  logic                  frame_busy;
  logic [15:0]           stat_clamp;
  logic [20:0]           stat_chroma;
  logic [15:0]           frame_count;

  // Noise level
  logic                  noise_ready;
  logic [12:0]           noise_gain;
  logic [7:0]            noise_level;
  logic [7:0]            noise_estimate;

  tnr_regs u_regs (
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_reset_n),
    .clk                (clk),
    .rst_n              (clk_reset_n),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .ctrl_enable        (ctrl_enable),
    .ctrl_bypass        (ctrl_bypass),
    .ctrl_noise_manual  (ctrl_noise_manual),
    .width_reg          (width_reg),
    .height_reg         (height_reg),
    .noise_manual_level (noise_manual_level),
    .hist_shift         (hist_shift),
    .percentile         (percentile),
    .luma_shift         (luma_shift),
    .chroma_shift       (chroma_shift),
    .hist_index         (hist_index),
    .curve_write        (curve_write),
    .curve_chroma       (curve_chroma),
    .curve_address      (curve_address),
    .curve_write_data   (curve_write_data),
    .curve_read_data    (curve_read_data),
    .hist_read_request  (hist_read_request),
    .hist_read_done     (hist_read_done),
    .hist_read_data     (hist_read_data),
    .noise_ready        (noise_ready),
    .frame_busy         (frame_busy),
    .noise_level        (noise_level),
    .noise_estimate     (noise_estimate),
    .stat_clamp         (stat_clamp),
    .stat_chroma        (stat_chroma),
    .frame_count        (frame_count)
  );

  // Fill and frame descriptor
  logic                  frame_valid;
  logic [7:0]            frame_width_cols;
  logic [6:0]            frame_height_stripes;
  logic                  frame_parity_next;
  logic                  frame_passthrough_next;
  logic                  frame_take;
  logic                  window_write;
  logic                  window_write_row_parity;
  logic [7:0]            window_write_address;
  logic [PAIR_BITS-1:0]  window_write_even;
  logic [PAIR_BITS-1:0]  window_write_odd;
  logic [3:0]            columns_ahead;
  logic                  column_finished;
  logic                  fill_busy;
  logic                  frame_sent;

  tnr_fill u_fill (
    .clk                     (clk),
    .rst_n                   (clk_reset_n),
    .ctrl_enable             (ctrl_enable),
    .frame_sent              (frame_sent),
    .width_reg               (width_reg),
    .height_reg              (height_reg),
    .fs_req_valid            (fs_req_valid),
    .fs_req_ready            (fs_req_ready),
    .fs_req_addr             (fs_req_addr),
    .fs_rsp_valid            (fs_rsp_valid),
    .fs_rsp_data             (fs_rsp_data),
    .frame_valid             (frame_valid),
    .frame_width_cols        (frame_width_cols),
    .frame_height_stripes    (frame_height_stripes),
    .frame_parity            (frame_parity_next),
    .frame_passthrough       (frame_passthrough_next),
    .frame_take              (frame_take),
    .window_write            (window_write),
    .window_write_row_parity (window_write_row_parity),
    .window_write_address    (window_write_address),
    .window_write_even       (window_write_even),
    .window_write_odd        (window_write_odd),
    .columns_ahead           (columns_ahead),
    .column_finished         (column_finished),
    .fill_busy               (fill_busy)
  );

  // Address generator
  logic [7:0]            ref_width_cols;
  logic [6:0]            ref_height_stripes;
  logic                  ref_parity;
  logic                  ref_passthrough;
  logic                  vector_valid;
  logic signed [7:0]     vector_x;
  logic signed [5:0]     vector_y;
  logic                  vector_first;
  logic                  vector_take;
  logic                  ref_pop;
  logic [3:0]            bank_read_enable_lo;
  logic [3:0]            bank_read_enable_hi;
  logic [3:0][7:0]       bank_read_address_lo;
  logic [3:0][7:0]       bank_read_address_hi;
  logic                  read_valid;
  logic [1:0]            read_row_select;
  logic [3:0]            read_luma_select;
  logic [1:0]            read_chroma_select;
  logic                  read_component;
  logic [2:0]            read_fraction_x;
  logic [1:0]            read_fraction_y;

  tnr_agen u_agen (
    .clk                  (clk),
    .rst_n                (clk_reset_n),
    .frame_valid          (frame_valid),
    .frame_width_cols     (frame_width_cols),
    .frame_height_stripes (frame_height_stripes),
    .frame_parity         (frame_parity_next),
    .frame_passthrough    (frame_passthrough_next),
    .frame_take           (frame_take),
    .ref_width_cols       (ref_width_cols),
    .ref_height_stripes   (ref_height_stripes),
    .ref_parity           (ref_parity),
    .ref_passthrough      (ref_passthrough),
    .vector_valid         (vector_valid),
    .vector_x             (vector_x),
    .vector_y             (vector_y),
    .vector_first         (vector_first),
    .vector_take          (vector_take),
    .columns_ahead        (columns_ahead),
    .column_finished      (column_finished),
    .ref_pop              (ref_pop),
    .bank_read_enable_lo  (bank_read_enable_lo),
    .bank_read_enable_hi  (bank_read_enable_hi),
    .bank_read_address_lo (bank_read_address_lo),
    .bank_read_address_hi (bank_read_address_hi),
    .read_valid           (read_valid),
    .read_row_select      (read_row_select),
    .read_luma_select     (read_luma_select),
    .read_chroma_select   (read_chroma_select),
    .read_component       (read_component),
    .read_fraction_x      (read_fraction_x),
    .read_fraction_y      (read_fraction_y)
  );

  // Window cache
  logic [3:0][PAIR_BITS-1:0] bank_read_data;

  tnr_wcache u_wcache (
    .clk                     (clk),
    .window_write            (window_write),
    .window_write_row_parity (window_write_row_parity),
    .window_write_address    (window_write_address),
    .window_write_even       (window_write_even),
    .window_write_odd        (window_write_odd),
    .bank_read_enable_lo     (bank_read_enable_lo),
    .bank_read_enable_hi     (bank_read_enable_hi),
    .bank_read_address_lo    (bank_read_address_lo),
    .bank_read_address_hi    (bank_read_address_hi),
    .bank_read_data          (bank_read_data)
  );

  // Select and interpolation
  logic                   ref_valid;
  logic [SAMPLE_BITS-1:0] ref_luma;
  logic [SAMPLE_BITS-1:0] ref_chroma;

  tnr_interp u_interp (
    .clk                (clk),
    .rst_n              (clk_reset_n),
    .read_valid         (read_valid),
    .read_row_select    (read_row_select),
    .read_luma_select   (read_luma_select),
    .read_chroma_select (read_chroma_select),
    .read_component     (read_component),
    .read_fraction_x    (read_fraction_x),
    .read_fraction_y    (read_fraction_y),
    .bank_read_data     (bank_read_data),
    .ref_valid          (ref_valid),
    .ref_luma           (ref_luma),
    .ref_chroma         (ref_chroma),
    .ref_pop            (ref_pop)
  );

  // Input and pipeline control
  logic        frame_start;
  logic        output_full;
  logic        front_pending;
  logic        front_last;
  logic        frame_done;
  logic        front_advance;
  logic        back_advance;
  logic        pair_valid;
  logic [19:0] pair_pixel;
  logic [19:0] pair_reference;
  logic        pair_column_first;
  logic        pair_column_last;
  logic        pair_line_first;
  logic        pair_line_last;
  logic        pair_block_last;
  logic        pair_frame_last;
  logic        pair_frame_first;
  logic        frame_parity;
  logic        frame_passthrough;
  logic        frame_active;

  tnr_input u_input (
    .clk                (clk),
    .rst_n              (clk_reset_n),
    .vid_in_valid       (vid_in_valid),
    .vid_in_first       (vid_in_first),
    .vid_in_data        (vid_in_data),
    .vid_in_ready       (vid_in_ready),
    .mv_in_valid        (mv_in_valid),
    .mv_in_first        (mv_in_first),
    .mv_in_data         (mv_in_data),
    .mv_in_ready        (mv_in_ready),
    .vector_valid       (vector_valid),
    .vector_x           (vector_x),
    .vector_y           (vector_y),
    .vector_first       (vector_first),
    .vector_take        (vector_take),
    .ref_width_cols     (ref_width_cols),
    .ref_height_stripes (ref_height_stripes),
    .ref_parity         (ref_parity),
    .ref_passthrough    (ref_passthrough),
    .ref_valid          (ref_valid),
    .ref_luma           (ref_luma),
    .ref_chroma         (ref_chroma),
    .ref_pop            (ref_pop),
    .noise_ready        (noise_ready),
    .frame_start        (frame_start),
    .output_full        (output_full),
    .front_last         (front_last),
    .frame_done         (frame_done),
    .front_advance      (front_advance),
    .pair_valid         (pair_valid),
    .pair_pixel         (pair_pixel),
    .pair_reference     (pair_reference),
    .pair_column_first  (pair_column_first),
    .pair_column_last   (pair_column_last),
    .pair_line_first    (pair_line_first),
    .pair_line_last     (pair_line_last),
    .pair_block_last    (pair_block_last),
    .pair_frame_last    (pair_frame_last),
    .pair_frame_first   (pair_frame_first),
    .frame_parity       (frame_parity),
    .frame_passthrough  (frame_passthrough),
    .frame_active       (frame_active),
    .stat_clamp         (stat_clamp)
  );

  // Match error
  logic        error_valid;
  logic [13:0] error_luma;
  logic        error_block_last;
  logic        error_frame_last;
  logic        match_valid;
  logic [11:0] match_error_chroma;
  logic [9:0]  match_luma;
  logic [9:0]  match_chroma;
  logic        match_luma_negative;
  logic        match_chroma_negative;
  logic [9:0]  match_luma_magnitude;
  logic [9:0]  match_chroma_magnitude;
  logic        match_frame_first;
  logic        match_frame_last;

  tnr_match u_match (
    .clk                    (clk),
    .rst_n                  (clk_reset_n),
    .scan_en                (scan_en),
    .front_advance          (front_advance),
    .back_advance           (back_advance),
    .pair_valid             (pair_valid),
    .pair_pixel             (pair_pixel),
    .pair_reference         (pair_reference),
    .pair_column_first      (pair_column_first),
    .pair_column_last       (pair_column_last),
    .pair_line_first        (pair_line_first),
    .pair_line_last         (pair_line_last),
    .pair_block_last        (pair_block_last),
    .pair_frame_last        (pair_frame_last),
    .pair_frame_first       (pair_frame_first),
    .front_pending          (front_pending),
    .front_last             (front_last),
    .error_valid            (error_valid),
    .error_luma             (error_luma),
    .error_block_last       (error_block_last),
    .error_frame_last       (error_frame_last),
    .match_valid            (match_valid),
    .match_error_chroma     (match_error_chroma),
    .match_luma             (match_luma),
    .match_chroma           (match_chroma),
    .match_luma_negative    (match_luma_negative),
    .match_chroma_negative  (match_chroma_negative),
    .match_luma_magnitude   (match_luma_magnitude),
    .match_chroma_magnitude (match_chroma_magnitude),
    .match_frame_first      (match_frame_first),
    .match_frame_last       (match_frame_last)
  );

  // Noise estimator
  tnr_noise u_noise (
    .clk                (clk),
    .rst_n              (clk_reset_n),
    .error_valid        (error_valid),
    .error_luma         (error_luma),
    .error_block_last   (error_block_last),
    .error_frame_last   (error_frame_last),
    .frame_start        (frame_start),
    .hist_shift         (hist_shift),
    .percentile         (percentile),
    .ctrl_noise_manual  (ctrl_noise_manual),
    .noise_manual_level (noise_manual_level),
    .hist_index         (hist_index),
    .hist_read_request  (hist_read_request),
    .hist_read_done     (hist_read_done),
    .hist_read_data     (hist_read_data),
    .noise_ready        (noise_ready),
    .noise_gain         (noise_gain),
    .noise_level        (noise_level),
    .noise_estimate     (noise_estimate)
  );

  // Blend and output
  tnr_blend u_blend (
    .clk                    (clk),
    .rst_n                  (clk_reset_n),
    .scan_en                (scan_en),
    .front_pending          (front_pending),
    .back_advance           (back_advance),
    .match_valid            (match_valid),
    .match_error_luma       (error_luma),
    .match_error_chroma     (match_error_chroma),
    .match_luma             (match_luma),
    .match_chroma           (match_chroma),
    .match_luma_negative    (match_luma_negative),
    .match_chroma_negative  (match_chroma_negative),
    .match_luma_magnitude   (match_luma_magnitude),
    .match_chroma_magnitude (match_chroma_magnitude),
    .match_frame_first      (match_frame_first),
    .match_frame_last       (match_frame_last),
    .noise_gain             (noise_gain),
    .luma_shift             (luma_shift),
    .chroma_shift           (chroma_shift),
    .ctrl_bypass            (ctrl_bypass),
    .frame_passthrough      (frame_passthrough),
    .frame_parity           (frame_parity),
    .curve_write            (curve_write),
    .curve_chroma           (curve_chroma),
    .curve_address          (curve_address),
    .curve_write_data       (curve_write_data),
    .curve_read_data        (curve_read_data),
    .vid_out_valid          (vid_out_valid),
    .vid_out_first          (vid_out_first),
    .vid_out_parity         (vid_out_parity),
    .vid_out_data           (vid_out_data),
    .vid_out_ready          (vid_out_ready),
    .output_full            (output_full),
    .frame_done             (frame_done),
    .frame_sent             (frame_sent),
    .stat_chroma            (stat_chroma),
    .frame_count            (frame_count)
  );

  // A frame is busy from the fill's start until its last pixel has left
  assign frame_busy = fill_busy || frame_active || vid_out_valid;

  // Latency of 20 cycles
  // A pixel kept in cycle a is on the output from cycle a+20 when the nine
  // pixels after it were kept in the cycles after it and the output was
  // ready throughout. Pixels dropped after reset are not kept, and the first
  // pixel after reset, kept before its frame can start, is exempt.
  // verilator lint_off SYNCASYNCNET
  // verilator lint_off TICKCOUNT
  latency_constant : assert property (
    @(posedge clk) disable iff (!clk_reset_n)
    $past(u_input.keep && !u_input.discarding_q, 20) && $past(u_input.keep, 19) && $past(u_input.keep, 18) && $past(u_input.keep, 17)
    && $past(u_input.keep, 16) && $past(u_input.keep, 15) && $past(u_input.keep, 14) && $past(u_input.keep, 13)
    && $past(u_input.keep, 12) && $past(u_input.keep, 11)
    && $past(vid_out_ready, 1) && $past(vid_out_ready, 2) && $past(vid_out_ready, 3) && $past(vid_out_ready, 4)
    && $past(vid_out_ready, 5) && $past(vid_out_ready, 6) && $past(vid_out_ready, 7) && $past(vid_out_ready, 8)
    && $past(vid_out_ready, 9) && $past(vid_out_ready, 10) && $past(vid_out_ready, 11) && $past(vid_out_ready, 12)
    && $past(vid_out_ready, 13) && $past(vid_out_ready, 14) && $past(vid_out_ready, 15) && $past(vid_out_ready, 16)
    && $past(vid_out_ready, 17) && $past(vid_out_ready, 18) && $past(vid_out_ready, 19) && $past(vid_out_ready, 20)
    |-> vid_out_valid && (vid_out_first == $past(u_input.position_flags.frame_first, 20))
  ) else $error("pixel not on the output 20 cycles after it was kept");
  // verilator lint_on TICKCOUNT
  // verilator lint_on SYNCASYNCNET

endmodule
