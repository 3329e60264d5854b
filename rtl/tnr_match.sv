// Match error of the pixel path
//
// Each pixel's absolute luma and chroma differences to its reference are
// formed as it moves in, and the luma differences stay in a line of 18
// stages, which holds the pixel's 3x3 neighbourhood when its last neighbour
// (one line of 8 pixels ahead, plus one) has moved in. The rows above and
// through the pixel are summed at stage 9 and the row below at stage 10,
// with samples repeated at the edges of the 8x16 column. Stages 1 to 10
// move only as pixels move in. Stage 10 hands each pixel once to stage 11,
// the first of the back stages, which move whenever the output has room.
module tnr_match (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        front_advance,
  input  logic        back_advance,

  input  logic        pair_valid,
  input  logic [19:0] pair_pixel,
  input  logic [19:0] pair_reference,
  input  logic        pair_column_first,
  input  logic        pair_column_last,
  input  logic        pair_line_first,
  input  logic        pair_line_last,
  input  logic        pair_block_last,
  input  logic        pair_frame_last,
  input  logic        pair_frame_first,

  output logic        front_pending,
  output logic        front_last,

  output logic        error_valid,
  output logic [13:0] error_luma,
  output logic        error_block_last,
  output logic        error_frame_last,

  output logic        match_valid,
  output logic [11:0] match_error_chroma,
  output logic [9:0]  match_luma,
  output logic [9:0]  match_chroma,
  output logic        match_luma_negative,
  output logic        match_chroma_negative,
  output logic [9:0]  match_luma_magnitude,
  output logic [9:0]  match_chroma_magnitude,
  output logic        match_frame_first,
  output logic        match_frame_last
);

  // Clock groups
  // The gates also open while the reset is asserted, so that every register
  // behind them takes its reset value even when the reset arrives without an
  // edge, as it does in a simulation from a random start.
  logic in_reset;
  logic record_clk;
  logic line_clk;
  logic back_clk;

  assign in_reset = !rst_n;

  tnr_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (front_advance || in_reset),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  tnr_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (front_advance || in_reset),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  tnr_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (back_advance || in_reset),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  // Differences
  logic [9:0] in_luma;
  logic [9:0] in_chroma;
  logic [9:0] reference_luma;
  logic [9:0] reference_chroma;
  logic       luma_negative;
  logic       chroma_negative;
  logic [9:0] luma_magnitude;
  logic [9:0] chroma_magnitude;

  assign in_luma = pair_pixel[9:0];
  assign in_chroma = pair_pixel[19:10];
  assign reference_luma = pair_reference[9:0];
  assign reference_chroma = pair_reference[19:10];
  assign luma_negative = (reference_luma < in_luma);
  assign chroma_negative = (reference_chroma < in_chroma);
  assign luma_magnitude = luma_negative ? in_luma - reference_luma : reference_luma - in_luma;
  assign chroma_magnitude = chroma_negative ? in_chroma - reference_chroma : reference_chroma - in_chroma;

  // Pixel records, stages 1 to 10
  logic [10:1] valid_q;
  logic [9:0]  luma_q [1:10];
  logic [9:0]  chroma_q [1:10];
  logic [10:1] luma_negative_q;
  logic [10:1] chroma_negative_q;
  logic [9:0]  chroma_difference_q [1:11];
  logic [10:1] column_first_q;
  logic [10:1] column_last_q;
  logic [9:1]  line_first_q;
  logic [10:1] line_last_q;
  logic [10:1] block_last_q;
  logic [10:1] frame_last_q;
  logic [10:1] frame_first_q;

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[9:1], pair_valid};
    end
  end

  always_ff @(posedge record_clk) begin
    luma_q[1] <= in_luma;
    chroma_q[1] <= in_chroma;
    chroma_difference_q[1] <= chroma_magnitude;
    for (int stage = 2; stage <= 10; stage++) begin
      luma_q[stage] <= luma_q[stage - 1];
      chroma_q[stage] <= chroma_q[stage - 1];
    end
    for (int stage = 2; stage <= 11; stage++) begin
      chroma_difference_q[stage] <= chroma_difference_q[stage - 1];
    end
    luma_negative_q <= {luma_negative_q[9:1], luma_negative};
    chroma_negative_q <= {chroma_negative_q[9:1], chroma_negative};
    column_first_q <= {column_first_q[9:1], pair_column_first};
    column_last_q <= {column_last_q[9:1], pair_column_last};
    line_first_q <= {line_first_q[8:1], pair_line_first};
    line_last_q <= {line_last_q[9:1], pair_line_last};
    block_last_q <= {block_last_q[9:1], pair_block_last};
    frame_last_q <= {frame_last_q[9:1], pair_frame_last};
    frame_first_q <= {frame_first_q[9:1], pair_frame_first};
  end

  // Luma difference line, stages 1 to 18
  // Stage k holds the pixel that moved in k-1 advances ago, so the pixel at
  // stage 9 sees the row above at stages 16 to 18 and the row below, once it
  // reaches stage 10, at stages 1 to 3.
  logic [9:0] luma_difference_q [1:18];

  always_ff @(posedge line_clk) begin
    luma_difference_q[1] <= luma_magnitude;
    for (int stage = 2; stage <= 18; stage++) begin
      luma_difference_q[stage] <= luma_difference_q[stage - 1];
    end
  end

  // Rows above and through the pixel at stage 9
  logic [11:0] center_row;
  logic [11:0] above_row;
  logic [9:0]  center_left;
  logic [9:0]  center_right;
  logic [9:0]  above_left;
  logic [9:0]  above_right;
  logic [12:0] upper_sum;

  assign center_left = column_first_q[9] ? luma_difference_q[9] : luma_difference_q[10];
  assign center_right = column_last_q[9] ? luma_difference_q[9] : luma_difference_q[8];
  assign above_left = column_first_q[9] ? luma_difference_q[17] : luma_difference_q[18];
  assign above_right = column_last_q[9] ? luma_difference_q[17] : luma_difference_q[16];
  assign center_row = 12'(center_left) + 12'(luma_difference_q[9]) + 12'(center_right);
  assign above_row = 12'(above_left) + 12'(luma_difference_q[17]) + 12'(above_right);
  assign upper_sum = 13'(center_row) + 13'(line_first_q[9] ? center_row : above_row);

  logic [12:0] upper_sum_q;
  logic [11:0] center_row_q;

  always_ff @(posedge record_clk) begin
    upper_sum_q <= upper_sum;
    center_row_q <= center_row;
  end

  // Row below at stage 10, and the chroma row
  logic [9:0]  below_left;
  logic [9:0]  below_right;
  logic [11:0] below_row;
  logic [9:0]  chroma_left;
  logic [9:0]  chroma_right;
  logic [13:0] luma_sum;
  logic [11:0] chroma_sum;

  assign below_left = column_first_q[10] ? luma_difference_q[2] : luma_difference_q[3];
  assign below_right = column_last_q[10] ? luma_difference_q[2] : luma_difference_q[1];
  assign below_row = line_last_q[10] ? center_row_q : 12'(below_left) + 12'(luma_difference_q[2]) + 12'(below_right);
  assign luma_sum = 14'(upper_sum_q) + 14'(below_row);

  assign chroma_left = column_first_q[10] ? chroma_difference_q[10] : chroma_difference_q[11];
  assign chroma_right = column_last_q[10] ? chroma_difference_q[10] : chroma_difference_q[9];
  assign chroma_sum = 12'(chroma_left) + 12'(chroma_difference_q[10]) + 12'(chroma_right);

  // Hand-over to the back stages
  // A pixel in stage 10 goes on exactly once, in the first cycle in which the
  // back stages move. Stages 1 to 3 still hold its lower neighbours then,
  // because the front moves only together with that hand-over.
  logic sent_q;
  logic send;

  assign front_pending = valid_q[10] && !sent_q;
  assign front_last = valid_q[10] && frame_last_q[10];
  assign send = front_pending && back_advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_q <= 1'b0;
    end else if (front_advance) begin
      sent_q <= 1'b0;
    end else if (send) begin
      sent_q <= 1'b1;
    end
  end

  // Stage 11
  logic        valid_11_q;
  logic [13:0] luma_error_q;
  logic [11:0] chroma_error_q;
  logic [9:0]  luma_11_q;
  logic [9:0]  chroma_11_q;
  logic        luma_negative_11_q;
  logic        chroma_negative_11_q;
  logic [9:0]  luma_magnitude_11_q;
  logic [9:0]  chroma_magnitude_11_q;
  logic        block_last_11_q;
  logic        frame_last_11_q;
  logic        frame_first_11_q;

  always_ff @(posedge back_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_11_q <= 1'b0;
    end else begin
      valid_11_q <= send;
    end
  end

  always_ff @(posedge back_clk) begin
    luma_error_q <= luma_sum;
    chroma_error_q <= chroma_sum;
    luma_11_q <= luma_q[10];
    chroma_11_q <= chroma_q[10];
    luma_negative_11_q <= luma_negative_q[10];
    chroma_negative_11_q <= chroma_negative_q[10];
    luma_magnitude_11_q <= luma_difference_q[10];
    chroma_magnitude_11_q <= chroma_difference_q[10];
    block_last_11_q <= block_last_q[10];
    frame_last_11_q <= frame_last_q[10];
    frame_first_11_q <= frame_first_q[10];
  end

  // One error a pixel to the noise estimator
  logic error_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid_q <= 1'b0;
    end else begin
      error_valid_q <= send;
    end
  end

  assign error_valid = error_valid_q;
  assign error_luma = luma_error_q;
  assign error_block_last = block_last_11_q;
  assign error_frame_last = frame_last_11_q;

  // Stage 11 to the blend
  assign match_valid = valid_11_q;
  assign match_error_chroma = chroma_error_q;
  assign match_luma = luma_11_q;
  assign match_chroma = chroma_11_q;
  assign match_luma_negative = luma_negative_11_q;
  assign match_chroma_negative = chroma_negative_11_q;
  assign match_luma_magnitude = luma_magnitude_11_q;
  assign match_chroma_magnitude = chroma_magnitude_11_q;
  assign match_frame_first = frame_first_11_q;
  assign match_frame_last = frame_last_11_q;

endmodule
