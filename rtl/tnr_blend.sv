// Blend of the pixel path
//
// The luma and chroma errors are scaled by the frame's gain and limited to
// curve indices. The luma curve gives the luma factor, and in this revision
// the chroma curve is also read at the luma index, through a lookup register
// of its own. Each output sample is in + k(ref - in)/256, rounded, and the
// result leaves through an output register with one skid entry behind it.
module tnr_blend
  import tnr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  front_pending,
  output logic                  back_advance,

  input  logic                  match_valid,
  input  logic [13:0]           match_error_luma,
  input  logic [11:0]           match_error_chroma,
  input  logic [9:0]            match_luma,
  input  logic [9:0]            match_chroma,
  input  logic                  match_luma_negative,
  input  logic                  match_chroma_negative,
  input  logic [9:0]            match_luma_magnitude,
  input  logic [9:0]            match_chroma_magnitude,
  input  logic                  match_frame_first,
  input  logic                  match_frame_last,

  input  logic [12:0]           noise_gain,
  input  logic [3:0]            luma_shift,
  input  logic [3:0]            chroma_shift,
  input  logic                  ctrl_bypass,
  input  logic                  frame_passthrough,
  input  logic                  frame_parity,

  input  logic                  curve_write,
  input  logic                  curve_chroma,
  input  logic [INDEX_BITS-1:0] curve_address,
  input  logic [7:0]            curve_write_data,
  output logic [7:0]            curve_read_data,

  output logic                  vid_out_valid,
  output logic                  vid_out_first,
  output logic                  vid_out_parity,
  output logic [19:0]           vid_out_data,
  input  logic                  vid_out_ready,

  output logic                  output_full,
  output logic                  frame_done,
  output logic                  frame_sent,
  output logic [20:0]           stat_chroma,
  output logic [15:0]           frame_count
);

  localparam int LAST_INDEX = CURVE_DEPTH - 1;

  // Back stages
  // They move whenever the skid entry is free and a pixel is in them or
  // waits in stage 10, so a pixel's way from stage 10 to the output does not
  // depend on the pixels behind it.
  logic [18:12] valid_q;
  logic         skid_valid_q;

  assign back_advance = !skid_valid_q && (front_pending || match_valid || (valid_q != '0));

  // The gates also open while the reset is asserted, so that every register
  // behind them takes its reset value even when the reset arrives without an
  // edge, as it does in a simulation from a random start.
  logic in_reset;
  logic pipeline_clk;

  assign in_reset = !rst_n;

  tnr_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (back_advance || in_reset),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // Pixel records, stages 12 to 18
  logic [18:12] frame_first_q;
  logic [18:12] frame_last_q;
  logic [9:0]   luma_q [12:17];
  logic [9:0]   chroma_q [12:17];
  logic [17:12] luma_negative_q;
  logic [17:12] chroma_negative_q;
  logic [9:0]   luma_magnitude_q [12:15];
  logic [9:0]   chroma_magnitude_q [12:15];

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[17:12], match_valid};
    end
  end

  always_ff @(posedge pipeline_clk) begin
    frame_first_q <= {frame_first_q[17:12], match_frame_first};
    frame_last_q <= {frame_last_q[17:12], match_frame_last};
    luma_negative_q <= {luma_negative_q[16:12], match_luma_negative};
    chroma_negative_q <= {chroma_negative_q[16:12], match_chroma_negative};
    luma_q[12] <= match_luma;
    chroma_q[12] <= match_chroma;
    luma_magnitude_q[12] <= match_luma_magnitude;
    chroma_magnitude_q[12] <= match_chroma_magnitude;
    for (int stage = 13; stage <= 17; stage++) begin
      luma_q[stage] <= luma_q[stage - 1];
      chroma_q[stage] <= chroma_q[stage - 1];
    end
    for (int stage = 13; stage <= 15; stage++) begin
      luma_magnitude_q[stage] <= luma_magnitude_q[stage - 1];
      chroma_magnitude_q[stage] <= chroma_magnitude_q[stage - 1];
    end
  end

  // Settings beside their use
  // The gain and the shifts change at most once a frame, or at register
  // writes whose order against the pixels is free, so a copy a cycle late
  // keeps the wires from the estimator and the register file off the
  // multiply and shift paths.
  logic [12:0] gain_q;
  logic [3:0]  luma_shift_q;
  logic [3:0]  chroma_shift_q;
  logic        pass_through_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_q <= '0;
      luma_shift_q <= '0;
      chroma_shift_q <= '0;
      pass_through_q <= 1'b0;
    end else begin
      gain_q <= noise_gain;
      luma_shift_q <= luma_shift;
      chroma_shift_q <= chroma_shift;
      pass_through_q <= ctrl_bypass || frame_passthrough;
    end
  end

  // Stage 12: errors times the frame's gain
  logic [26:0] luma_product_q;
  logic [24:0] chroma_product_q;

  always_ff @(posedge pipeline_clk) begin
    luma_product_q <= match_error_luma * gain_q;
    chroma_product_q <= match_error_chroma * gain_q;
  end

  // Stage 13: curve indices, limited to the last entry
  logic [26:0]           luma_scaled;
  logic [24:0]           chroma_scaled;
  logic [INDEX_BITS-1:0] luma_index;
  logic [INDEX_BITS-1:0] chroma_index;

  assign luma_scaled = luma_product_q >> luma_shift_q;
  assign chroma_scaled = chroma_product_q >> chroma_shift_q;
  assign luma_index = (luma_scaled > 27'(LAST_INDEX)) ? INDEX_BITS'(LAST_INDEX) : luma_scaled[INDEX_BITS-1:0];
  assign chroma_index = (chroma_scaled > 25'(LAST_INDEX)) ? INDEX_BITS'(LAST_INDEX) : chroma_scaled[INDEX_BITS-1:0];

  logic [INDEX_BITS-1:0] luma_index_q;
  logic [INDEX_BITS-1:0] chroma_index_q;

  always_ff @(posedge pipeline_clk) begin
    luma_index_q <= luma_index;
    chroma_index_q <= chroma_index;
  end

  // Stage 14: lookup registers
  // The two lookup registers hold equal values in this revision. They are
  // kept apart in synthesis, as is the comparator output, because the
  // next revision feeds the chroma register from the larger index through
  // spare multiplexers that this net selects.
  (* keep *) logic                  chroma_above_luma;
  (* keep *) logic [INDEX_BITS-1:0] luma_lookup_q;
  (* keep *) logic [INDEX_BITS-1:0] chroma_lookup_q;

  assign chroma_above_luma = (chroma_index_q > luma_index_q);

  always_ff @(posedge pipeline_clk) begin
    luma_lookup_q <= luma_index_q;
    chroma_lookup_q <= luma_index_q;
  end

  // Pixels of the frame whose chroma index is above the luma index
  logic [20:0] above_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_count_q <= '0;
    end else if (back_advance && valid_q[13]) begin
      above_count_q <= (frame_first_q[13] ? 21'd0 : above_count_q) + 21'(chroma_above_luma);
    end
  end

  // Curves
  // Each entry has a clock gate of its own in place of a hold multiplexer on
  // every bit, since entries change only on register writes.
  logic [7:0] luma_curve [CURVE_DEPTH];
  logic [7:0] chroma_curve [CURVE_DEPTH];

  for (genvar entry = 0; entry < CURVE_DEPTH; entry++) begin : g_entry
    logic       luma_write;
    logic       chroma_write;
    logic       luma_entry_clk;
    logic       chroma_entry_clk;
    logic [7:0] luma_entry_q;
    logic [7:0] chroma_entry_q;

    assign luma_write = in_reset || (curve_write && !curve_chroma && curve_address == INDEX_BITS'(entry));
    assign chroma_write = in_reset || (curve_write && curve_chroma && curve_address == INDEX_BITS'(entry));

    tnr_clock_gate u_luma_gate (
      .clk         (clk),
      .enable      (luma_write),
      .test_enable (scan_en),
      .gated_clk   (luma_entry_clk)
    );

    tnr_clock_gate u_chroma_gate (
      .clk         (clk),
      .enable      (chroma_write),
      .test_enable (scan_en),
      .gated_clk   (chroma_entry_clk)
    );

    always_ff @(posedge luma_entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        luma_entry_q <= '0;
      end else begin
        luma_entry_q <= curve_write_data;
      end
    end

    always_ff @(posedge chroma_entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        chroma_entry_q <= '0;
      end else begin
        chroma_entry_q <= curve_write_data;
      end
    end

    assign luma_curve[entry] = luma_entry_q;
    assign chroma_curve[entry] = chroma_entry_q;
  end

  assign curve_read_data = curve_chroma ? chroma_curve[curve_address] : luma_curve[curve_address];

  // Stage 15: factors, zero while passing the frame through
  logic [7:0] luma_factor_q;
  logic [7:0] chroma_factor_q;

  always_ff @(posedge pipeline_clk) begin
    luma_factor_q <= pass_through_q ? 8'd0 : luma_curve[luma_lookup_q];
    chroma_factor_q <= pass_through_q ? 8'd0 : chroma_curve[chroma_lookup_q];
  end

  // Stage 16: factor times the difference magnitude
  logic [17:0] luma_mix_q;
  logic [17:0] chroma_mix_q;

  always_ff @(posedge pipeline_clk) begin
    luma_mix_q <= luma_factor_q * luma_magnitude_q[15];
    chroma_mix_q <= chroma_factor_q * chroma_magnitude_q[15];
  end

  // Stage 17: rounded step
  // (k * d + 128) >>> 8 for a negative difference d = -m equals -((k * m + 127) >> 8),
  // so the step is a magnitude and the sign of d picks add or subtract.
  logic [9:0] luma_step_q;
  logic [9:0] chroma_step_q;

  always_ff @(posedge pipeline_clk) begin
    luma_step_q <= 10'((luma_mix_q + 18'd128 - 18'(luma_negative_q[16])) >> 8);
    chroma_step_q <= 10'((chroma_mix_q + 18'd128 - 18'(chroma_negative_q[16])) >> 8);
  end

  // Stage 18: output samples
  // The step never exceeds the difference, so the result lies between the
  // input and the reference sample and needs no clip to 0..1023.
  logic [9:0] luma_out_q;
  logic [9:0] chroma_out_q;

  always_ff @(posedge pipeline_clk) begin
    luma_out_q <= luma_negative_q[17] ? luma_q[17] - luma_step_q : luma_q[17] + luma_step_q;
    chroma_out_q <= chroma_negative_q[17] ? chroma_q[17] - chroma_step_q : chroma_q[17] + chroma_step_q;
  end

  // Output register and skid entry
  typedef struct packed {
    logic        parity;
    logic        first;
    logic        last;
    logic [19:0] data;
  } output_entry_t;

  output_entry_t incoming;
  output_entry_t out_q;
  output_entry_t skid_q;
  logic          out_valid_q;
  logic          push;
  logic          out_free;

  assign incoming = '{parity: frame_parity, first: frame_first_q[18], last: frame_last_q[18], data: {chroma_out_q, luma_out_q}};
  assign push = back_advance && valid_q[18];
  assign out_free = !out_valid_q || vid_out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      out_q <= '0;
      skid_q <= '0;
    end else if (out_free) begin
      out_valid_q <= skid_valid_q || push;
      skid_valid_q <= 1'b0;
      if (skid_valid_q) begin
        out_q <= skid_q;
      end else if (push) begin
        out_q <= incoming;
      end
    end else if (push) begin
      skid_valid_q <= 1'b1;
      skid_q <= incoming;
    end
  end

  assign vid_out_valid = out_valid_q;
  assign vid_out_first = out_q.first;
  assign vid_out_parity = out_q.parity;
  assign vid_out_data = out_q.data;
  assign output_full = skid_valid_q;
  assign frame_sent = out_valid_q && vid_out_ready && out_q.last;

  // Frame completion and statistics
  logic [20:0] stat_chroma_q;
  logic [15:0] frame_count_q;

  assign frame_done = push && frame_last_q[18];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_chroma_q <= '0;
      frame_count_q <= '0;
    end else if (frame_done) begin
      stat_chroma_q <= above_count_q;
      frame_count_q <= frame_count_q + 16'd1;
    end
  end

  assign stat_chroma = stat_chroma_q;
  assign frame_count = frame_count_q;

  // Output link rules
  // verilator lint_off SYNCASYNCNET
  no_skid_overrun : assert property (
    @(posedge clk) disable iff (!rst_n)
    push |-> !skid_valid_q
  ) else $error("pipeline advanced into a full output");

  output_held : assert property (
    @(posedge clk) disable iff (!rst_n)
    vid_out_valid && !vid_out_ready |=> vid_out_valid && $stable(vid_out_data) && $stable(vid_out_first)
  ) else $error("output changed while it waited");
  // verilator lint_on SYNCASYNCNET

endmodule
