// Harness for the proof of the input's ready between frames
module ready_proof
  import tnr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [121:0]          free,
  output logic                  bad,
  output logic [10:0]           lemma_bad
);

  // Free inputs
  // Whatever drives these in the block, a free input covers it.
  typedef struct packed {
    logic                  vid_in_valid;
    logic                  vid_in_first;
    logic [19:0]           vid_in_data;
    logic                  mv_in_valid;
    logic                  mv_in_first;
    logic [17:0]           mv_in_data;
    logic                  vector_take;
    logic [7:0]            ref_width_cols;
    logic [6:0]            ref_height_stripes;
    logic                  ref_parity;
    logic                  ref_passthrough;
    logic                  ref_valid;
    logic [9:0]            ref_luma;
    logic [9:0]            ref_chroma;
    logic                  noise_ready;
    logic [12:0]           noise_gain;
    logic [3:0]            luma_shift;
    logic [3:0]            chroma_shift;
    logic                  ctrl_bypass;
    logic                  curve_write;
    logic                  curve_chroma;
    logic [INDEX_BITS-1:0] curve_address;
    logic [7:0]            curve_write_data;
    logic                  vid_out_ready;
  } free_inputs_t;

  if ($bits(free_inputs_t) != 122) begin : g_width
    $error("the free inputs take %0d bits", $bits(free_inputs_t));
  end

  free_inputs_t free_in;

  assign free_in = free;

  logic        vid_in_ready;
  logic        mv_in_ready;
  logic        vector_valid;
  logic signed [7:0] vector_x;
  logic signed [5:0] vector_y;
  logic        vector_first;
  logic        ref_pop;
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
  logic [15:0] stat_clamp;

  tnr_input u_input (
    .clk                (clk),
    .rst_n              (rst_n),
    .vid_in_valid       (free_in.vid_in_valid),
    .vid_in_first       (free_in.vid_in_first),
    .vid_in_data        (free_in.vid_in_data),
    .vid_in_ready       (vid_in_ready),
    .mv_in_valid        (free_in.mv_in_valid),
    .mv_in_first        (free_in.mv_in_first),
    .mv_in_data         (free_in.mv_in_data),
    .mv_in_ready        (mv_in_ready),
    .vector_valid       (vector_valid),
    .vector_x           (vector_x),
    .vector_y           (vector_y),
    .vector_first       (vector_first),
    // The address generator takes a vector only while one is held.
    .vector_take        (free_in.vector_take && vector_valid),
    .ref_width_cols     (free_in.ref_width_cols),
    .ref_height_stripes (free_in.ref_height_stripes),
    .ref_parity         (free_in.ref_parity),
    .ref_passthrough    (free_in.ref_passthrough),
    .ref_valid          (free_in.ref_valid),
    .ref_luma           (free_in.ref_luma),
    .ref_chroma         (free_in.ref_chroma),
    .ref_pop            (ref_pop),
    .noise_ready        (free_in.noise_ready),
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
    .rst_n                  (rst_n),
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

  logic                  vid_out_valid;
  logic                  vid_out_first;
  logic                  vid_out_parity;
  logic [19:0]           vid_out_data;
  logic [7:0]            curve_read_data;
  logic                  frame_sent;
  logic [20:0]           stat_chroma;
  logic [15:0]           frame_count;

  tnr_blend u_blend (
    .clk                    (clk),
    .rst_n                  (rst_n),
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
    .noise_gain             (free_in.noise_gain),
    .luma_shift             (free_in.luma_shift),
    .chroma_shift           (free_in.chroma_shift),
    .ctrl_bypass            (free_in.ctrl_bypass),
    .frame_passthrough      (frame_passthrough),
    .frame_parity           (frame_parity),
    .curve_write            (free_in.curve_write),
    .curve_chroma           (free_in.curve_chroma),
    .curve_address          (free_in.curve_address),
    .curve_write_data       (free_in.curve_write_data),
    .curve_read_data        (curve_read_data),
    .vid_out_valid          (vid_out_valid),
    .vid_out_first          (vid_out_first),
    .vid_out_parity         (vid_out_parity),
    .vid_out_data           (vid_out_data),
    .vid_out_ready          (free_in.vid_out_ready),
    .output_full            (output_full),
    .frame_done             (frame_done),
    .frame_sent             (frame_sent),
    .stat_chroma            (stat_chroma),
    .frame_count            (frame_count)
  );

  // Property
  // The between-frames branch of ready_next must never see a buffered pixel
  // together with its other three terms, so its empty-buffer term decides
  // nothing.
  logic between_frames;
  logic other_terms;

  assign between_frames = !u_input.accepting_next && !u_input.discarding_q;
  assign other_terms = (u_input.references_next != 2'd0) && free_in.noise_ready && !u_input.frame_active_next;
  assign bad = between_frames && other_terms && (u_input.pixels_next != 2'd0);

  // Lemmas
  // k-induction needs these to prove the property. Each is a property of
  // registers, and lemma_bad[n] is high where lemma n fails. The input is
  // discarding after reset, accepting while a frame comes in, and between
  // frames once the frame's last pixel is kept.
  logic discarding;
  logic accepting;
  logic between;
  logic buffered;
  logic first_waiting;
  logic last_buffered;
  logic [19:0] last_in_stage;
  logic last_in_pipeline;
  logic positions_zero;

  assign discarding = u_input.discarding_q;
  assign accepting = u_input.accepting_q;
  assign between = !u_input.accepting_q && !u_input.discarding_q;
  assign buffered = u_input.head_valid_q || u_input.skid_valid_q;
  assign first_waiting = u_input.head_valid_q && u_input.head_flags_q.frame_first;
  assign last_buffered = (u_input.head_valid_q && u_input.head_flags_q.frame_last)
    || (u_input.skid_valid_q && u_input.skid_flags_q.frame_last);
  // A frame's last pixel, where it is: stages 1 to 9, stage 10 until it is
  // sent on, stage 11 and stages 12 to 18.
  assign last_in_stage[8:0] = u_match.valid_q[9:1] & u_match.frame_last_q[9:1];
  assign last_in_stage[9] = u_match.valid_q[10] && u_match.frame_last_q[10] && !u_match.sent_q;
  assign last_in_stage[10] = u_match.valid_11_q && u_match.frame_last_11_q;
  assign last_in_stage[17:11] = u_blend.valid_q[18:12] & u_blend.frame_last_q[18:12];
  assign last_in_stage[19:18] = '0;
  assign last_in_pipeline = (last_in_stage != '0);
  assign positions_zero = (u_input.pixel_q == 3'd0) && (u_input.line_q == 4'd0)
    && (u_input.column_q == 8'd0) && (u_input.stripe_q == 7'd0);

  // 0: discarding holds nothing, and no frame is active or in the pipeline
  assign lemma_bad[0] = discarding && (accepting || buffered || u_input.frame_active_q || last_in_pipeline);
  // 1: outside a frame the positions are at its start
  assign lemma_bad[1] = !accepting && !positions_zero;
  // 2: a waiting first pixel is at most one pixel ahead of the positions
  assign lemma_bad[2] = first_waiting && !(accepting && (u_input.line_q == 4'd0) && (u_input.column_q == 8'd0)
    && (u_input.stripe_q == 7'd0) && (u_input.pixel_q == (u_input.skid_valid_q ? 3'd2 : 3'd1)));
  // 3: the second entry never holds a first pixel
  assign lemma_bad[3] = u_input.skid_valid_q && u_input.skid_flags_q.frame_first;
  // 4: while a frame is accepted, its first pixel is waiting exactly when the frame is not active
  assign lemma_bad[4] = accepting && (first_waiting == u_input.frame_active_q);
  // 5: while a frame is accepted, its last pixel is nowhere yet
  assign lemma_bad[5] = accepting && (last_buffered || last_in_pipeline);
  // 6: between frames a buffered pixel means the last one is buffered and its frame active
  assign lemma_bad[6] = between && buffered && !(last_buffered && u_input.frame_active_q && !last_in_pipeline
    && !first_waiting);
  // 7: a last pixel in the pipeline is the only one, between frames, with an empty buffer and its frame active
  assign lemma_bad[7] = last_in_pipeline && !(($countones(last_in_stage) == 1) && between && !buffered
    && u_input.frame_active_q);
  // 8: between frames an inactive frame leaves the buffer empty
  assign lemma_bad[8] = between && !u_input.frame_active_q && buffered;
  // 9: a ready input has room: within a frame at most one pixel, between frames none and no active frame
  assign lemma_bad[9] = u_input.ready_q && ((accepting && u_input.head_valid_q && u_input.skid_valid_q)
    || (between && (buffered || u_input.frame_active_q)));
  // 10: with both entries full, only the second can be a last pixel
  assign lemma_bad[10] = u_input.head_valid_q && u_input.head_flags_q.frame_last && u_input.skid_valid_q;

endmodule
