// Pixel and vector links, frame positions and pipeline control
//
// Pixels land in a two-entry buffer, and references are taken from the FIFO
// into a two-entry buffer of their own, so that we know how many are held.
// A pixel is accepted only when a reference is held for it, so the head pixel
// never waits for its reference and the enables depend on registers alone.
// The front of the pipeline (stages 1 to 10, up to the neighbourhood sums)
// advances when the head pixel moves in with its reference, or while a
// frame's tail drains. A frame's first pixel moves in only when the previous
// frame has left the pipeline and the noise estimator is ready.
module tnr_input
  import tnr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              vid_in_valid,
  input  logic              vid_in_first,
  input  logic [19:0]       vid_in_data,
  output logic              vid_in_ready,

  input  logic              mv_in_valid,
  input  logic              mv_in_first,
  input  logic [17:0]       mv_in_data,
  output logic              mv_in_ready,

  output logic              vector_valid,
  output logic signed [7:0] vector_x,
  output logic signed [5:0] vector_y,
  output logic              vector_first,
  input  logic              vector_take,

  input  logic [7:0]        ref_width_cols,
  input  logic [6:0]        ref_height_stripes,
  input  logic              ref_parity,
  input  logic              ref_passthrough,

  input  logic              ref_valid,
  input  logic [9:0]        ref_luma,
  input  logic [9:0]        ref_chroma,
  output logic              ref_pop,

  input  logic              noise_ready,
  output logic              frame_start,

  input  logic              output_full,
  input  logic              front_last,
  input  logic              frame_done,
  output logic              front_advance,

  output logic              pair_valid,
  output logic [19:0]       pair_pixel,
  output logic [19:0]       pair_reference,
  output logic              pair_column_first,
  output logic              pair_column_last,
  output logic              pair_line_first,
  output logic              pair_line_last,
  output logic              pair_block_last,
  output logic              pair_frame_last,
  output logic              pair_frame_first,

  output logic              frame_parity,
  output logic              frame_passthrough,
  output logic              frame_active,
  output logic [15:0]       stat_clamp
);

  // Position flags of a buffered pixel
  typedef struct packed {
    logic frame_first;
    logic frame_last;
    logic block_last;
    logic line_last;
    logic line_first;
    logic column_last;
    logic column_first;
  } position_flags_t;

  // Pixel buffer
  logic            head_valid_q;
  logic [19:0]     head_pixel_q;
  position_flags_t head_flags_q;
  logic            skid_valid_q;
  logic [19:0]     skid_pixel_q;
  position_flags_t skid_flags_q;

  // Reference buffer
  logic            ref_head_valid_q;
  logic [19:0]     ref_head_q;
  logic            ref_next_valid_q;
  logic [19:0]     ref_next_q;

  // Frame state
  logic            ready_q;
  logic            discarding_q;
  logic            accepting_q;
  logic            frame_active_q;
  logic            tail_q;

  // Frame geometry and positions
  logic [2:0]      pixel_q;
  logic [3:0]      line_q;
  logic [7:0]      column_q;
  logic [6:0]      stripe_q;
  logic [7:0]      last_column_q;
  logic [6:0]      last_stripe_q;
  logic            frame_parity_q;
  logic            frame_passthrough_q;

  // Front enable
  logic start_allowed;
  logic head_go;
  logic consume;

  assign start_allowed = noise_ready && !frame_active_q;
  assign head_go = head_valid_q && ref_head_valid_q && (!head_flags_q.frame_first || start_allowed);
  assign front_advance = (head_go || tail_q) && !output_full;
  assign consume = front_advance && head_go;

  assign pair_valid = head_go;
  assign pair_pixel = head_pixel_q;
  assign pair_reference = ref_head_q;
  assign pair_column_first = head_flags_q.column_first;
  assign pair_column_last = head_flags_q.column_last;
  assign pair_line_first = head_flags_q.line_first;
  assign pair_line_last = head_flags_q.line_last;
  assign pair_block_last = head_flags_q.block_last;
  assign pair_frame_last = head_flags_q.frame_last;
  assign pair_frame_first = head_flags_q.frame_first;

  assign frame_start = consume && head_flags_q.frame_first;

  // Flags of the pixel at the current position
  position_flags_t position_flags;

  assign position_flags.frame_first = !accepting_q;
  assign position_flags.column_first = (pixel_q == 3'd0);
  assign position_flags.column_last = (pixel_q == 3'd7);
  assign position_flags.line_first = (line_q == 4'd0);
  assign position_flags.line_last = (line_q == 4'd15);
  assign position_flags.block_last = (pixel_q == 3'd7) && (line_q[2:0] == 3'd7);
  assign position_flags.frame_last = (pixel_q == 3'd7) && (line_q == 4'd15) && (column_q == last_column_q) && (stripe_q == last_stripe_q);

  // Pixel acceptance
  // After reset, pixels are taken and dropped until one carries the first
  // flag. Within a frame and between frames the flag is not looked at.
  logic accept;
  logic keep;

  assign accept = vid_in_valid && ready_q;
  assign keep = accept && (!discarding_q || vid_in_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarding_q <= 1'b1;
      accepting_q <= 1'b0;
    end else if (keep) begin
      discarding_q <= 1'b0;
      accepting_q <= !position_flags.frame_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_q <= '0;
      line_q <= '0;
      column_q <= '0;
      stripe_q <= '0;
    end else if (keep) begin
      pixel_q <= pixel_q + 3'd1;
      if (pixel_q == 3'd7) begin
        line_q <= line_q + 4'd1;
      end
      if (pixel_q == 3'd7 && line_q == 4'd15) begin
        if (column_q == last_column_q) begin
          column_q <= '0;
          stripe_q <= (stripe_q == last_stripe_q) ? 7'd0 : stripe_q + 7'd1;
        end else begin
          column_q <= column_q + 8'd1;
        end
      end
    end
  end

  // Pixel buffer, head first
  logic head_load;

  assign head_load = consume || !head_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (head_load) begin
      head_valid_q <= skid_valid_q || keep;
      skid_valid_q <= skid_valid_q && keep;
    end else if (!skid_valid_q) begin
      skid_valid_q <= keep;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_flags_q <= '0;
    end else if (head_load && skid_valid_q) begin
      head_flags_q <= skid_flags_q;
    end else if (head_load && keep) begin
      head_flags_q <= position_flags;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load && skid_valid_q) begin
      head_pixel_q <= skid_pixel_q;
    end else if (head_load && keep) begin
      head_pixel_q <= vid_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      skid_pixel_q <= vid_in_data;
      skid_flags_q <= position_flags;
    end
  end

  // Reference buffer, head first
  logic ref_head_load;

  assign ref_pop = ref_valid && (!ref_next_valid_q || consume);
  assign ref_head_load = consume || !ref_head_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_head_valid_q <= 1'b0;
      ref_next_valid_q <= 1'b0;
    end else if (ref_head_load) begin
      ref_head_valid_q <= ref_next_valid_q || ref_pop;
      ref_next_valid_q <= ref_next_valid_q && ref_pop;
    end else if (!ref_next_valid_q) begin
      ref_next_valid_q <= ref_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (ref_head_load && ref_next_valid_q) begin
      ref_head_q <= ref_next_q;
    end else if (ref_head_load && ref_pop) begin
      ref_head_q <= {ref_chroma, ref_luma};
    end
    if (ref_pop) begin
      ref_next_q <= {ref_chroma, ref_luma};
    end
  end

  // Frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active_q <= 1'b0;
      tail_q <= 1'b0;
    end else begin
      if (frame_start) begin
        frame_active_q <= 1'b1;
      end else if (frame_done) begin
        frame_active_q <= 1'b0;
      end
      if (consume && head_flags_q.frame_last) begin
        tail_q <= 1'b1;
      end else if (front_last) begin
        tail_q <= 1'b0;
      end
    end
  end

  // The geometry is taken when the first pixel moves in, because only then is
  // the address generator sure to be in that frame. The buffer holds at most
  // one more pixel by that time, and position 1 cannot end a column.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_column_q <= '0;
      last_stripe_q <= '0;
      frame_parity_q <= 1'b0;
      frame_passthrough_q <= 1'b0;
    end else if (frame_start) begin
      last_column_q <= ref_width_cols - 8'd1;
      last_stripe_q <= ref_height_stripes - 7'd1;
      frame_parity_q <= ref_parity;
      frame_passthrough_q <= ref_passthrough;
    end
  end

  assign frame_parity = frame_parity_q;
  assign frame_passthrough = frame_passthrough_q;
  assign frame_active = frame_active_q;

  // Ready for the next cycle
  // Within a frame a pixel needs a free entry and a reference of its own.
  // Between frames the first pixel waits until its frame can start at once.
  logic [1:0] pixels_next;
  logic [1:0] references_next;
  logic       accepting_next;
  logic       frame_active_next;
  logic       ready_next;

  assign pixels_next = 2'(head_valid_q) + 2'(skid_valid_q) - 2'(consume) + 2'(keep);
  assign references_next = 2'(ref_head_valid_q) + 2'(ref_next_valid_q) - 2'(consume) + 2'(ref_pop);
  assign accepting_next = keep ? !position_flags.frame_last : accepting_q;
  assign frame_active_next = frame_start || (frame_active_q && !frame_done);

  always_comb begin
    if (accepting_next) begin
      ready_next = (pixels_next < 2'd2) && (references_next > pixels_next);
    end else if (discarding_q) begin
      ready_next = 1'b1;
    end else begin
      ready_next = (pixels_next == 2'd0) && (references_next != 2'd0) && noise_ready && !frame_active_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign vid_in_ready = ready_q;

  // Vector link and clamp
  logic signed [9:0] raw_x;
  logic signed [7:0] raw_y;
  logic              x_high;
  logic              x_low;
  logic              y_high;
  logic              y_low;
  logic signed [7:0] clamped_x;
  logic signed [5:0] clamped_y;
  logic              clamped;

  assign raw_x = $signed(mv_in_data[9:0]);
  assign raw_y = $signed(mv_in_data[17:10]);
  assign x_high = (raw_x > 10'sd80);
  assign x_low = (raw_x < -10'sd80);
  assign y_high = (raw_y > 8'sd28);
  assign y_low = (raw_y < -8'sd28);
  assign clamped_x = x_high ? 8'sd80 : (x_low ? -8'sd80 : raw_x[7:0]);
  assign clamped_y = y_high ? 6'sd28 : (y_low ? -6'sd28 : raw_y[5:0]);
  assign clamped = x_high || x_low || y_high || y_low;

  logic              mv_ready_q;
  logic              mv_discarding_q;
  logic              vector_valid_q;
  logic signed [7:0] vector_x_q;
  logic signed [5:0] vector_y_q;
  logic              vector_clamped_q;
  logic              mv_keep;
  logic              vector_valid_next;

  assign mv_keep = mv_in_valid && mv_ready_q && (!mv_discarding_q || mv_in_first);
  assign vector_valid_next = (vector_valid_q && !vector_take) || mv_keep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mv_ready_q <= 1'b0;
      mv_discarding_q <= 1'b1;
      vector_valid_q <= 1'b0;
    end else begin
      mv_ready_q <= !vector_valid_next;
      vector_valid_q <= vector_valid_next;
      if (mv_keep) begin
        mv_discarding_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mv_keep) begin
      vector_x_q <= clamped_x;
      vector_y_q <= clamped_y;
      vector_clamped_q <= clamped;
    end
  end

  // The spare flop of the sticky clamp status bit is wired to this register
  // in a later revision, so it is kept although nothing reads it here.
  // verilator lint_off UNUSEDSIGNAL
  (* keep *) logic clamp_strobe;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_strobe <= 1'b0;
    end else begin
      clamp_strobe <= mv_keep && clamped;
    end
  end

  assign mv_in_ready = mv_ready_q;
  assign vector_valid = vector_valid_q;
  assign vector_x = vector_x_q;
  assign vector_y = vector_y_q;

  // Clamped vectors of each frame
  // Blocks are counted as the address generator takes their vectors, with
  // the geometry of the frame that it is walking.
  logic        block_half_q;
  logic [7:0]  block_column_q;
  logic [6:0]  block_stripe_q;
  logic        expect_first_q;
  logic [15:0] clamp_count_q;
  logic [15:0] clamp_pending_q;
  logic [15:0] stat_clamp_q;
  logic        vector_last;
  logic [15:0] clamp_total;

  assign vector_last = block_half_q && (block_column_q == ref_width_cols - 8'd1) && (block_stripe_q == ref_height_stripes - 7'd1);
  assign clamp_total = clamp_count_q + 16'(vector_clamped_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_half_q <= 1'b0;
      block_column_q <= '0;
      block_stripe_q <= '0;
      expect_first_q <= 1'b1;
      clamp_count_q <= '0;
      clamp_pending_q <= '0;
    end else if (vector_take) begin
      block_half_q <= !block_half_q;
      expect_first_q <= vector_last;
      if (vector_last) begin
        block_column_q <= '0;
        block_stripe_q <= '0;
        clamp_count_q <= '0;
        clamp_pending_q <= clamp_total;
      end else begin
        clamp_count_q <= clamp_total;
        if (block_half_q && block_column_q == ref_width_cols - 8'd1) begin
          block_column_q <= '0;
          block_stripe_q <= block_stripe_q + 7'd1;
        end else if (block_half_q) begin
          block_column_q <= block_column_q + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_clamp_q <= '0;
    end else if (frame_done) begin
      stat_clamp_q <= clamp_pending_q;
    end
  end

  assign vector_first = expect_first_q;
  assign stat_clamp = stat_clamp_q;

  // Buffer rules
  // verilator lint_off SYNCASYNCNET
  head_has_reference : assert property (
    @(posedge clk) disable iff (!rst_n)
    head_valid_q && !head_flags_q.frame_first |-> ref_head_valid_q
  ) else $error("head pixel without its reference");

  skid_has_reference : assert property (
    @(posedge clk) disable iff (!rst_n)
    skid_valid_q |-> ref_next_valid_q
  ) else $error("second pixel without its reference");

  no_buffer_overrun : assert property (
    @(posedge clk) disable iff (!rst_n)
    keep |-> !skid_valid_q || consume
  ) else $error("pixel accepted into a full buffer");

  vector_held : assert property (
    @(posedge clk) disable iff (!rst_n)
    vector_take |-> vector_valid_q
  ) else $error("vector taken while none is held");
  // verilator lint_on SYNCASYNCNET

endmodule
