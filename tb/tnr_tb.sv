`timescale 1ns/1ps
// Self-checking top-level testbench of tnr, one run for each +test=NAME.
module tnr_tb;
  import tnr_model_pkg::*;
  import tnr_tb_pkg::*;

  localparam int LATENCY = 20;
  localparam int RESET_CYCLES = 256;
  localparam int CFG_RESET_CYCLES = 4;
  localparam real CFG_PERIOD_NS = 37.037;
  localparam int CFG_HALF_PS = 18519;
  localparam int STORE_MAX_DELAY = 192;
  localparam int STORE_LINES = 128;
  localparam int SCAN_WAIT_CYCLES = 1200;
  localparam int ACK_TIMEOUT_CYCLES = 400;
  // clk cycles from rst_n's release to a HIST_DATA read that then waits for the
  // last part of the histogram clear
  localparam int HIST_READ_LEAD = 225;
  localparam int STALL_WINDOW = 32;
  localparam int PRINTED_ERRORS = 30;

  string test_name = "workload";
  int seed = 1;
  real period_ns = 7.0;
  bit revision_b = 0;
  int watchdog_cycles = 400000;

  // Revision C: B's function, with rst_n also resetting the cfg_clk side of
  // the register port, and ID 0x7A03
  bit revision_c = 0;

  // Wide search: vectors clamp at +-208 quarter pixels and ID has its own value
  bit wide_search = 0;
  int limit_x = VECTOR_LIMIT_X;

  // The resets run starts with both resets released, from whatever state the
  // block powers up in, and power_up_order sets how the first resets come.
  bit random_start = 0;
  string power_up_order = "together";

  // Nothing at the ports is judged before the first reset of its domain
  bit clk_reset_seen = 0;
  bit cfg_reset_seen = 0;

  // ports
  logic clk = 0;
  logic rst_n = 1;
  logic cfg_clk = 0;
  logic cfg_rst_n = 1;
  logic vid_in_valid = 0;
  logic vid_in_first = 0;
  logic [19:0] vid_in_data = 0;
  logic vid_in_ready;
  logic mv_in_valid = 0;
  logic mv_in_first = 0;
  logic [17:0] mv_in_data = 0;
  logic mv_in_ready;
  logic vid_out_valid;
  logic vid_out_first;
  logic vid_out_parity;
  logic [19:0] vid_out_data;
  logic vid_out_ready = 0;
  logic fs_req_valid;
  logic [20:0] fs_req_addr;
  logic fs_req_ready;
  logic fs_rsp_valid;
  logic [79:0] fs_rsp_data;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [7:0] reg_addr = 0;
  logic [15:0] reg_wdata = 0;
  logic reg_ack;
  logic [15:0] reg_rdata;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [tnr_pkg::SCAN_CHAINS-1:0] scan_in = 0;
  logic [tnr_pkg::SCAN_CHAINS-1:0] scan_out;

  tnr dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .vid_in_valid(vid_in_valid),
    .vid_in_first(vid_in_first),
    .vid_in_data(vid_in_data),
    .vid_in_ready(vid_in_ready),
    .mv_in_valid(mv_in_valid),
    .mv_in_first(mv_in_first),
    .mv_in_data(mv_in_data),
    .mv_in_ready(mv_in_ready),
    .vid_out_valid(vid_out_valid),
    .vid_out_first(vid_out_first),
    .vid_out_parity(vid_out_parity),
    .vid_out_data(vid_out_data),
    .vid_out_ready(vid_out_ready),
    .fs_req_valid(fs_req_valid),
    .fs_req_addr(fs_req_addr),
    .fs_req_ready(fs_req_ready),
    .fs_rsp_valid(fs_rsp_valid),
    .fs_rsp_data(fs_rsp_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  tnr_tb_frame_store #(
    .LINES(STORE_LINES),
    .MAX_DELAY(STORE_MAX_DELAY)
  ) u_store (
    .clk(clk),
    .fs_req_valid(fs_req_valid),
    .fs_req_addr(fs_req_addr),
    .fs_req_ready(fs_req_ready),
    .fs_rsp_valid(fs_rsp_valid),
    .fs_rsp_data(fs_rsp_data)
  );

  //--------------------------------------------------------------------------
  // Errors and the verdict

  int error_count = 0;
  int edge_count = 0;
  int cfg_edge_count = 0;

  function automatic void error(string message);
    error_count++;
    if (error_count <= PRINTED_ERRORS)
      $display("ERROR at %0.1f ns, clk edge %0d: %s", $realtime, edge_count, message);
    else if (error_count == PRINTED_ERRORS + 1)
      $display("ERROR: further errors are counted but not printed");
  endfunction

  task automatic finish_bench();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  task automatic fatal(string message);
    error(message);
    final_report();
    finish_bench();
  endtask

  //--------------------------------------------------------------------------
  // Random streams, one for each agent so that one agent's draws never move another's

  tnr_random pixel_random;
  tnr_random vector_random;
  tnr_random sink_random;
  tnr_random content_random;
  tnr_random register_random;
  tnr_random test_random;
  tnr_random wide_random;

  //--------------------------------------------------------------------------
  // Register shadow: the clk-side register file as the writes left it

  int shadow[256];

  register_command command_queue[$];
  register_command command_active = null;
  bit master_active = 0;
  bit master_immediate = 0;

  function automatic void reset_shadow();
    for (int address = 0; address < 256; address++)
      shadow[address] = register_reset_value(address, revision_b, wide_search, revision_c);
  endfunction

  function automatic void shadow_write(int address, int data);
    if (register_write_mask(address) != 0)
      shadow[address] = data & register_write_mask(address);
  endfunction

  // Value a read must return where it does not depend on traffic; known = 0 otherwise
  function automatic int static_read_value(int address, output bit known);
    known = 1;
    if (register_write_mask(address) != 0)
      return shadow[address];
    if (!register_listed(address))
      return 0;
    if (address == ADDRESS_ID)
      return id_value(revision_b, wide_search, revision_c);
    known = 0;
    return 0;
  endfunction

  //--------------------------------------------------------------------------
  // Sources, sink and frame bookkeeping (clk)

  source_frame pixel_queue[$];
  source_frame pixel_current = null;
  int pixel_position = 0;
  int pixel_finished_identifier = 0;
  int pixel_gap_percent = 0;
  int pixel_gap_length = 1;
  int pixel_gap_left = 0;

  source_frame vector_queue[$];
  source_frame vector_current = null;
  int vector_position = 0;
  int vector_gap_percent = 0;
  int vector_gap_length = 1;
  int vector_gap_left = 0;
  bit vectors_late = 0;

  // Vector held back by the sticky run and kept in a chosen clk cycle around
  // the access of one STATUS read. The request is taken on a cfg_clk edge, two
  // clk edges later it leaves the synchronizer, and the access takes the cycle
  // up to the third. A vector kept on the second edge (held_vector_offset 0)
  // therefore has its clamp strobe in the access cycle.
  int held_vector_frame = -1;
  int held_vector_position = 0;
  bit held_vector_armed = 0;
  int held_vector_offset = 0;
  int held_vector_release_edge = -1;
  int held_vector_accept_edge = -1;
  int held_vector_accept_cycle = 0;
  register_command status_command = null;
  longint status_sample_ps = -1;
  longint status_seen_ps = -1;

  int sink_ready_percent = 100;
  int sink_run_length = 1;
  int sink_run_left = 0;
  bit sink_state = 1;

  int next_identifier = 1;
  int next_tag = 1;

  epoch_frame epochs[$];
  epoch_frame input_frame = null;
  int epoch_vectors[$];
  int epoch_generation = 0;
  bit pixel_discard = 1;
  bit vector_discard = 1;
  int discarded_pixels = 0;
  int discarded_vectors = 0;
  int output_index = -1;
  int frames_output = 0;
  int fill_index = -1;
  int fill_parity = -1;
  fill_record fills[$];
  int request_fill[$];
  int request_line[$];
  int request_beat[$];
  int reads_ahead = 0;
  string first_read_ahead = "";
  int statistics_queue[$];
  bit auto_statistics = 1;

  int clk_high_edges = 0;
  bit powered_up = 0;
  int ready_low_edge = -1000;
  int latency_value = -1;
  int unstalled_pixels = 0;
  int latency_misses = 0;
  int pixels_checked = 0;
  int pixel_mismatches = 0;
  int frames_checked = 0;
  int statistics_checked = 0;

  function automatic longint now_ps();
    real now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // clk edges counted from the cfg_clk edge that takes the STATUS request: 1 is
  // the first edge after it, 0 the last edge at or before it
  function automatic int request_cycle(longint edge_ps);
    longint period_ps = longint'(period_ns * 1000.0);
    if (edge_ps > status_sample_ps)
      return int'((edge_ps - status_sample_ps + period_ps - 1) / period_ps);
    return -int'((status_sample_ps - edge_ps) / period_ps);
  endfunction

  function automatic longint pixel_progress();
    if (pixel_current != null)
      return (longint'(pixel_current.identifier) << 24) + pixel_position;
    return (longint'(pixel_finished_identifier) + 1) << 24;
  endfunction

  // Forget the frames of the block's previous life; the store keeps its contents
  function automatic void epoch_reset();
    epoch_generation++;
    epochs.delete();
    input_frame = null;
    epoch_vectors.delete();
    pixel_discard = 1;
    vector_discard = 1;
    output_index = -1;
    frames_output = 0;
    fill_index = -1;
    fill_parity = -1;
    fills.delete();
    request_fill.delete();
    request_line.delete();
    request_beat.delete();
    statistics_queue.delete();
    reset_shadow();
  endfunction

  // Pixels accepted so far in a frame of this epoch, 0 before it starts
  function automatic int accepted_of(int index);
    if (index >= epochs.size())
      return 0;
    return epochs[index].accepted;
  endfunction

  function automatic int estimate_of(int index);
    epoch_frame frame = epochs[index];
    if (frame.model == null)
      compute_model(frame);
    return frame.model.estimate;
  endfunction

  // Settings in force once the frame runs. They are taken at its second pixel,
  // because discard mode can take the first one long before the frame starts.
  function automatic void capture_settings(epoch_frame frame);
    bit manual = (shadow[ADDRESS_CTRL] & CTRL_NOISE_MANUAL) != 0;
    // frames 0 and 1 after a reset take the manual level
    if (manual || frame.index <= 1)
      frame.level = shadow[ADDRESS_NOISE_MANUAL] & 8'hFF;
    else
      frame.level = estimate_of(frame.index - 1);
    for (int i = 0; i < CURVE_DEPTH; i++) begin
      frame.luma_curve[i] = shadow[ADDRESS_LUMA_CURVE + i];
      frame.chroma_curve[i] = shadow[ADDRESS_CHROMA_CURVE + i];
    end
    frame.luma_shift = shadow[ADDRESS_INDEX_SHIFT] & 4'hF;
    frame.chroma_shift = (shadow[ADDRESS_INDEX_SHIFT] >> 4) & 4'hF;
    frame.hist_shift = shadow[ADDRESS_HIST_CTRL] & 4'hF;
    frame.percentile = (shadow[ADDRESS_HIST_CTRL] >> 8) & 8'hFF;
    frame.bypass = (shadow[ADDRESS_CTRL] & CTRL_BYPASS) != 0;
  endfunction

  function automatic void compute_model(epoch_frame frame);
    tnr_frame_model model = new(frame.width, frame.height);
    int parity = (frame.index + 1) & 1;
    if (frame.accepted != frame.pixel_count)
      error($sformatf("frame %0d: model needed after only %0d of %0d pixels", frame.index,
                      frame.accepted, frame.pixel_count));
    model.input_pixels = frame.pixels;
    for (int block = 0; block < frame.block_count; block++) begin
      int stream_index = frame.vector_offset + block;
      if (stream_index < epoch_vectors.size())
        model.vectors[block] = epoch_vectors[stream_index];
      else begin
        model.vectors[block] = 0;
        if (block == frame.block_count - 1)
          error($sformatf("frame %0d: its last pixel was accepted with only %0d of %0d vectors",
                          frame.index, epoch_vectors.size() - frame.vector_offset, frame.block_count));
      end
    end
    if (frame.index < fills.size() && fills[frame.index].width == frame.width
        && fills[frame.index].height == frame.height) begin
      fill_record fill = fills[frame.index];
      int missing = 0;
      model.reference_reread = new[frame.pixel_count];
      foreach (fill.seen[i]) begin
        if (!fill.seen[i]) begin
          if (missing++ == 0)
            error($sformatf("frame %0d: the block never fetched x %0d line %0d", frame.index, i % frame.width,
                            i / frame.width));
          model.reference[i] = u_store.read_pixel(parity, i % frame.width, i / frame.width);
          model.reference_reread[i] = model.reference[i];
        end else begin
          model.reference[i] = fill.first_read[i];
          model.reference_reread[i] = fill.latest_read[i];
        end
      end
    end else begin
      error($sformatf("frame %0d was not fetched with its own size", frame.index));
      for (int y = 0; y < frame.height; y++)
        for (int x = 0; x < frame.width; x++)
          model.reference[y * frame.width + x] = u_store.read_pixel(parity, x, y);
    end
    model.luma_curve = frame.luma_curve;
    model.chroma_curve = frame.chroma_curve;
    model.luma_shift = frame.luma_shift;
    model.chroma_shift = frame.chroma_shift;
    model.hist_shift = frame.hist_shift;
    model.percentile = frame.percentile;
    model.level = frame.level;
    model.bypass = frame.bypass;
    model.passthrough = frame.index == 0;
    model.revision_b = revision_b;
    model.limit_x = limit_x;
    model.compute();
    frame.model = model;
    count_reach(frame);
    if (frame.curve_changed)
      compute_alternative(frame);
    while (frame.checked < frame.outputs)
      check_output(frame, frame.checked++);
  endfunction

  function automatic void compute_alternative(epoch_frame frame);
    frame.model.filter_with_curves(frame.new_luma_curve, frame.new_chroma_curve, frame.alternative);
  endfunction

  function automatic void start_epoch_frame(bit first);
    epoch_frame frame;
    int index = epochs.size();
    frame = new(index, next_tag++, pixel_current.width, pixel_current.height);
    if (index > 0)
      frame.vector_offset = epochs[index - 1].vector_offset + epochs[index - 1].block_count;
    else
      frame.vector_offset = 0;
    if (!first)
      error($sformatf("frame %0d starts with a pixel that has no first flag", index));
    if (index < fills.size())
      check_fill_geometry(index, frame.width, frame.height);
    epochs.push_back(frame);
    input_frame = frame;
  endfunction

  function automatic void take_pixel(bit first, int data);
    epoch_frame frame;
    int position;
    if (pixel_discard) begin
      if (!first) begin
        discarded_pixels++;
        return;
      end
      pixel_discard = 0;
    end
    if (input_frame == null || input_frame.accepted == input_frame.pixel_count)
      start_epoch_frame(first);
    frame = input_frame;
    position = frame.accepted;
    frame.pixels[position_y(position, frame.width) * frame.width + position_x(position, frame.width)] = data;
    frame.accept_edge[position] = edge_count;
    if (position == 0)
      frame.first_edge = edge_count;
    if (position == 1 || frame.pixel_count == 1)
      capture_settings(frame);
    frame.accepted++;
    if (frame.accepted == frame.pixel_count) begin
      frame.last_edge = edge_count;
      compute_model(frame);
    end
  endfunction

  function automatic void take_vector(bit first, int data);
    if (vector_discard) begin
      if (!first) begin
        discarded_vectors++;
        return;
      end
      vector_discard = 0;
    end
    epoch_vectors.push_back(data);
  endfunction

  // Latency of one output pixel; it counts toward the constant latency only
  // when the pipeline had no reason to hold while the pixel was inside
  function automatic void measure_latency(epoch_frame frame, int position);
    int accepted_at = frame.accept_edge[position];
    int latency = edge_count - accepted_at;
    bit unstalled = ready_low_edge < accepted_at - STALL_WINDOW;
    for (int k = 1; k <= LATENCY && unstalled; k++) begin
      int later = position + k;
      if (later >= frame.pixel_count)
        break;
      if (later >= frame.accepted || frame.accept_edge[later] != accepted_at + k)
        unstalled = 0;
    end
    if (latency < LATENCY)
      error($sformatf("frame %0d pixel %0d left %0d cycles after it was accepted, sooner than %0d",
                      frame.index, position, latency, LATENCY));
    if (unstalled) begin
      unstalled_pixels++;
      if (latency_value < 0)
        latency_value = latency;
      if (latency != LATENCY) begin
        latency_misses++;
        if (latency_misses <= 5)
          error($sformatf("frame %0d pixel %0d: latency %0d cycles with nothing stalled, %0d expected",
                          frame.index, position, latency, LATENCY));
        if (latency > latency_value)
          latency_value = latency;
      end
    end
  endfunction

  function automatic void check_output(epoch_frame frame, int position);
    int x = position_x(position, frame.width);
    int y = position_y(position, frame.width);
    int index = y * frame.width + x;
    int expected = frame.model.output_pixels[index];
    int received = frame.received[position];
    bit good = received == expected;
    if (frame.curve_changed) begin
      bit old_good = received == expected;
      bit new_good = received == frame.alternative[index];
      if (frame.output_edge[position] < frame.curve_write_start)
        good = old_good;
      else if (frame.accept_edge[position] > frame.curve_write_end) begin
        good = new_good;
        expected = frame.alternative[index];
      end else begin
        good = new_good || (old_good && !frame.switched);
        if (new_good && !old_good)
          frame.switched = 1;
      end
      if (new_good && !old_good)
        frame.new_curve_pixels++;
    end
    pixels_checked++;
    if (!good) begin
      pixel_mismatches++;
      frame.mismatches++;
      if (pixel_mismatches <= 12)
        error($sformatf("frame %0d pixel (%0d,%0d) position %0d, out at edge %0d: Y %0d C %0d, expected Y %0d C %0d (input Y %0d C %0d, luma error %0d, indices %0d/%0d)",
                        frame.index, x, y, position, frame.output_edge[position], pixel_luma(received),
                        pixel_chroma(received), pixel_luma(expected), pixel_chroma(expected),
                        pixel_luma(frame.pixels[index]), pixel_chroma(frame.pixels[index]),
                        frame.model.luma_errors[index], frame.model.luma_index[index],
                        frame.model.chroma_index[index]));
    end
    if (position == frame.pixel_count - 1)
      frames_checked++;
  endfunction

  function automatic void take_output(bit first, bit parity, int data);
    epoch_frame frame;
    int position;
    if (first) begin
      if (output_index >= 0)
        if (epochs[output_index].outputs != epochs[output_index].pixel_count)
          error($sformatf("first flag after %0d of %0d pixels of frame %0d", epochs[output_index].outputs,
                          epochs[output_index].pixel_count, output_index));
      output_index++;
    end
    if (output_index < 0 || output_index >= epochs.size()) begin
      error($sformatf("output pixel (first %0d) with no accepted frame %0d behind it", first, output_index));
      return;
    end
    frame = epochs[output_index];
    if (frame.outputs == frame.pixel_count) begin
      error($sformatf("output pixel after the last pixel of frame %0d without a first flag", frame.index));
      return;
    end
    position = frame.outputs;
    if (position >= frame.accepted) begin
      error($sformatf("frame %0d pixel %0d is out before it was accepted", frame.index, position));
      return;
    end
    if (parity != (frame.index & 1))
      error($sformatf("frame %0d pixel %0d: vid_out_parity %0d", frame.index, position, parity));
    frame.received[position] = data;
    frame.output_edge[position] = edge_count;
    u_store.write_pixel(parity, position_x(position, frame.width), position_y(position, frame.width), data,
                        frame.identifier);
    measure_latency(frame, position);
    frame.outputs++;
    if (frame.model != null)
      while (frame.checked < frame.outputs)
        check_output(frame, frame.checked++);
    if (frame.outputs == frame.pixel_count) begin
      frames_output++;
      if (auto_statistics)
        statistics_queue.push_back(frame.index);
    end
  endfunction

  function automatic void check_fill_geometry(int index, int width, int height);
    if (fills[index].width != width || fills[index].height != height)
      error($sformatf("frame %0d: the block fetches it as %0dx%0d, the pixels are %0dx%0d", index, fills[index].width,
                      fills[index].height, width, height));
  endfunction

  // Frame-store requests: parity and range. A read of a pixel that the previous
  // output frame has not yet written is only counted, because the store's
  // write-to-read distance is left open (Temporal noise reducer ports and
  // registers, section Open points).
  function automatic void check_request(logic [20:0] address);
    int parity = address[20];
    int line = address[19:9];
    int beat = address[8:0];
    int width;
    int height;
    fill_record fill;
    if (parity != fill_parity) begin
      fill_index++;
      fill_parity = parity;
      width = frame_width(shadow[ADDRESS_WIDTH]);
      height = frame_height(shadow[ADDRESS_HEIGHT]);
      fill = new(width, height);
      fills.push_back(fill);
      if (fill_index == 0 && parity != 1)
        error("the first frame after reset reads frame-store parity 0, parity 1 expected");
      if (fill_index < epochs.size())
        check_fill_geometry(fill_index, epochs[fill_index].width, epochs[fill_index].height);
    end
    fill = fills[fill_index];
    if (line >= fill.height || 4 * beat + 3 >= fill.width)
      error($sformatf("frame-store request line %0d beat %0d lies outside frame %0d (%0dx%0d)", line, beat,
                      fill_index, fill.width, fill.height));
    request_fill.push_back(fill_index);
    request_line.push_back(line);
    request_beat.push_back(beat);
    if (fill_index >= 1 && fill_index - 1 < epochs.size()) begin
      epoch_frame previous = epochs[fill_index - 1];
      for (int k = 0; k < 4; k++) begin
        int x = 4 * beat + k;
        if (x < previous.width && line < previous.height
            && u_store.pixel_writer(parity, x, line) != previous.identifier) begin
          if (reads_ahead++ == 0)
            first_read_ahead = $sformatf("frame %0d read line %0d x %0d of output frame %0d at clk edge %0d", fill_index,
                                         line, x, previous.index, edge_count);
          break;
        end
      end
    end
  endfunction

  // The beat as the block receives it, matched to its request in order
  function automatic void take_response(logic [79:0] data);
    fill_record fill;
    int line;
    int beat;
    if (request_fill.size() == 0) begin
      error("frame-store response with no request outstanding");
      return;
    end
    fill = fills[request_fill.pop_front()];
    line = request_line.pop_front();
    beat = request_beat.pop_front();
    if (line >= fill.height || 4 * beat + 3 >= fill.width)
      return;
    for (int k = 0; k < 4; k++) begin
      int index = line * fill.width + 4 * beat + k;
      if (!fill.seen[index])
        fill.first_read[index] = data[20 * k +: 20];
      fill.latest_read[index] = data[20 * k +: 20];
      fill.seen[index] = 1;
    end
  endfunction

  //--------------------------------------------------------------------------
  // clk side: checks, then the next values of the sources and the sink

  // Sink holds the last pixel of the newest frame while set
  bit hold_last_output = 0;

  function automatic bit hold_last_output_now();
    epoch_frame frame;
    if (!hold_last_output || epochs.size() == 0)
      return 0;
    frame = epochs[epochs.size() - 1];
    return frame.outputs == frame.pixel_count - 1;
  endfunction

  bit out_held = 0;
  bit held_first = 0;
  bit held_parity = 0;
  logic [19:0] held_data = 0;
  bit request_held = 0;
  logic [20:0] held_address = 0;

  always @(posedge clk) begin
    bit pixel_offer;
    bit vector_offer;

    edge_count = edge_count + 1;
    if (!rst_n) begin
      clk_reset_seen = 1;
      u_store.serving = 1;
    end
    if (rst_n && clk_reset_seen)
      clk_high_edges = clk_high_edges + 1;
    else
      clk_high_edges = 0;

    // nothing is accepted or offered while rst_n or its synchronizer holds the block
    if (clk_reset_seen && edge_count > 2 && clk_high_edges <= 2) begin
      if (vid_in_ready !== 1'b0)
        error("vid_in_ready is not 0 in reset");
      if (mv_in_ready !== 1'b0)
        error("mv_in_ready is not 0 in reset");
      if (vid_out_valid !== 1'b0)
        error("vid_out_valid is not 0 in reset");
      if (fs_req_valid !== 1'b0)
        error("fs_req_valid is not 0 in reset");
    end

    // a valid on vid_out or fs_req stays with its data until taken
    if (clk_high_edges > 2 && out_held && (vid_out_valid !== 1'b1 || vid_out_first !== held_first
        || vid_out_parity !== held_parity || vid_out_data !== held_data))
      error("vid_out dropped or changed a pixel that was not taken");
    if (clk_high_edges > 2 && request_held && (fs_req_valid !== 1'b1 || fs_req_addr !== held_address))
      error("fs_req dropped or changed a request that was not taken");
    out_held = vid_out_valid === 1'b1 && !vid_out_ready;
    held_first = vid_out_first;
    held_parity = vid_out_parity;
    held_data = vid_out_data;
    request_held = fs_req_valid === 1'b1 && !fs_req_ready;
    held_address = fs_req_addr;

    if (fs_req_valid === 1'b1 && fs_req_ready)
      check_request(fs_req_addr);
    if (fs_rsp_valid && clk_high_edges > 2)
      take_response(fs_rsp_data);

    // STATUS read of the sticky run. Its request is taken on the first cfg_clk
    // rise after the edge that raised reg_req, whose time the clock source sets
    // in cfg_rise_ps at the fall before it.
    if (held_vector_armed && status_sample_ps < 0 && status_command.started
        && cfg_rise_ps > status_command.start_ps)
      status_sample_ps = cfg_rise_ps;
    if (held_vector_armed && status_sample_ps >= 0 && held_vector_release_edge < 0
        && request_cycle(now_ps()) >= held_vector_offset + 1) begin
      if (request_cycle(now_ps()) > held_vector_offset + 1)
        error($sformatf("sticky: the vector for offset %0d could be offered only at request cycle %0d",
                        held_vector_offset, request_cycle(now_ps())));
      held_vector_release_edge = edge_count;
    end

    // vector link
    if (mv_in_valid && mv_in_ready === 1'b1) begin
      if (vector_current.identifier == held_vector_frame && vector_position == held_vector_position) begin
        held_vector_accept_edge = edge_count;
        held_vector_accept_cycle = request_cycle(now_ps());
      end
      take_vector(mv_in_first, mv_in_data);
      vector_position++;
      if (vector_position == vector_current.block_count)
        vector_current = null;
      vector_offer = 0;
    end else
      vector_offer = mv_in_valid;

    // pixel link
    if (vid_in_valid && vid_in_ready === 1'b1) begin
      take_pixel(vid_in_first, vid_in_data);
      pixel_position++;
      if (pixel_position == pixel_current.pixel_count) begin
        pixel_finished_identifier = pixel_current.identifier;
        pixel_current = null;
      end
      pixel_offer = 0;
    end else
      pixel_offer = vid_in_valid;

    // output link
    if (!vid_out_ready)
      ready_low_edge = edge_count;
    if (clk_reset_seen && vid_out_valid === 1'b1 && vid_out_ready)
      take_output(vid_out_first, vid_out_parity, vid_out_data);
    if (clk_high_edges > 2 && (vid_out_valid !== 1'b0 && vid_out_valid !== 1'b1))
      error("vid_out_valid is unknown");

    // next pixel
    if (!pixel_offer) begin
      if (pixel_current == null && pixel_queue.size() > 0) begin
        pixel_current = pixel_queue.pop_front();
        pixel_position = 0;
      end
      if (pixel_current != null) begin
        if (pixel_gap_left > 0)
          pixel_gap_left--;
        else if (pixel_random.chance(pixel_gap_percent))
          pixel_gap_left = pixel_random.range(0, pixel_gap_length - 1);
        else
          pixel_offer = 1;
      end
    end
    vid_in_valid <= pixel_offer;
    if (pixel_offer) begin
      vid_in_first <= pixel_position == 0;
      vid_in_data <= pixel_current.pixels[pixel_position];
    end else begin
      vid_in_first <= pixel_random.chance(10);
      vid_in_data <= pixel_random.next();
    end

    // next vector; a late source offers vector b once the pixel source reaches pixel 64b
    if (!vector_offer) begin
      if (vector_current == null && vector_queue.size() > 0) begin
        vector_current = vector_queue.pop_front();
        vector_position = 0;
      end
      if (vector_current != null) begin
        if (vector_current.identifier == held_vector_frame && vector_position == held_vector_position
            && (held_vector_release_edge < 0 || edge_count < held_vector_release_edge))
          vector_offer = 0;
        else if (vectors_late
            && pixel_progress() < (longint'(vector_current.identifier) << 24) + 64 * vector_position)
          vector_offer = 0;
        else if (vector_gap_left > 0)
          vector_gap_left--;
        else if (vector_random.chance(vector_gap_percent))
          vector_gap_left = vector_random.range(0, vector_gap_length - 1);
        else
          vector_offer = 1;
      end
    end
    mv_in_valid <= vector_offer;
    if (vector_offer) begin
      mv_in_first <= vector_position == 0;
      mv_in_data <= vector_current.vectors[vector_position];
    end else begin
      mv_in_first <= vector_random.chance(10);
      mv_in_data <= vector_random.next();
    end

    // sink
    if (sink_run_left > 0)
      sink_run_left--;
    else begin
      sink_state = sink_random.range(0, 99) < sink_ready_percent;
      sink_run_left = sink_random.range(0, sink_run_length - 1);
    end
    vid_out_ready <= sink_state && !hold_last_output_now();

    if (edge_count > watchdog_cycles)
      fatal($sformatf("watchdog: run still going after %0d clk cycles (%0d frames out, %0d register commands queued, %s)",
                      watchdog_cycles, frames_output, command_queue.size(),
                      !master_active ? "none active" : register_name(command_active.address)));
  end

  //--------------------------------------------------------------------------
  // cfg side: protocol checks

  // The cfg_clk side of the port is in reset while cfg_rst_n is low. In
  // revision C rst_n passes through both stages of the side's synchronizer,
  // so the side's outputs show it from the second cfg_clk edge after the edge
  // that first samples rst_n low, and the side leaves it as after cfg_rst_n.
  int cfg_high_edges = 0;
  bit cfg_side_reset = 0;
  bit clk_reset_sampled = 0;
  bit clk_reset_sampled_before = 0;
  bit cfg_side_reset_seen = 0;
  string cfg_side_reset_name = "cfg reset";
  bit ack_last = 0;
  logic [15:0] rdata_last = 0;

  always @(posedge cfg_clk) begin
    cfg_edge_count = cfg_edge_count + 1;
    cfg_side_reset = !cfg_rst_n || (revision_c && clk_reset_sampled_before);
    clk_reset_sampled_before = clk_reset_sampled;
    clk_reset_sampled = !rst_n;
    if (!cfg_rst_n)
      cfg_reset_seen = 1;
    if (cfg_side_reset)
      cfg_side_reset_seen = 1;
    if (!cfg_side_reset && cfg_side_reset_seen)
      cfg_high_edges = cfg_high_edges + 1;
    else
      cfg_high_edges = 0;
    if (cfg_side_reset)
      cfg_side_reset_name = cfg_rst_n ? "the cfg_clk side's reset by rst_n" : "cfg reset";

    if (cfg_side_reset_seen && cfg_edge_count > 2 && cfg_high_edges <= 2) begin
      if (reg_ack !== 1'b0)
        error($sformatf("reg_ack is not 0 in %s", cfg_side_reset_name));
      if (reg_rdata !== 16'h0)
        error($sformatf("reg_rdata is 0x%04h in %s, 0 expected", reg_rdata, cfg_side_reset_name));
    end else if (cfg_side_reset_seen && cfg_edge_count > 2) begin
      if (reg_ack === 1'b1 && !reg_req)
        error("reg_ack without a request");
      if (reg_ack === 1'b1 && ack_last)
        error("reg_ack high for two cycles");
      if (reg_ack !== 1'b1 && reg_rdata !== rdata_last)
        error($sformatf("reg_rdata changed from 0x%04h to 0x%04h without an ack", rdata_last, reg_rdata));
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        error("reg_ack is unknown");
    end
    ack_last = reg_ack === 1'b1;
    rdata_last = reg_rdata;

    if (held_vector_armed && status_seen_ps < 0 && status_command.started && reg_req === 1'b1)
      status_seen_ps = now_ps();
  end

  //--------------------------------------------------------------------------
  // Register master (cfg_clk). Tasks queue commands; only this process samples
  // the port, because a task resumed by a clock edge may already see the
  // values that edge assigned.

  int master_edge = 0;
  realtime last_ack_time = -1.0;
  int transfer_start_edge = 0;
  int transfer_cfg_cycles = 0;

  function automatic void start_command();
    register_command next_command = command_queue.pop_front();
    command_active = next_command;
    master_active = 1;
    next_command.started = 1;
    next_command.start_edge = master_edge;
    next_command.start_ps = now_ps();
    reg_req <= 1;
    reg_write <= next_command.write;
    reg_addr <= next_command.address;
    reg_wdata <= next_command.write ? next_command.data : register_random.next();
    transfer_start_edge = edge_count;
  endfunction

  function automatic void finish_command();
    register_command finished = command_active;
    finished.read_data = reg_rdata;
    finished.completed = 1;
    finished.done = 1;
    command_active = null;
    master_active = 0;
    reg_req <= 0;
    reg_write <= register_random.chance(50);
    reg_addr <= register_random.next();
    reg_wdata <= register_random.next();
    last_ack_time = $realtime;
    transfer_cfg_cycles = master_edge - finished.start_edge;
    if (finished.write)
      shadow_write(finished.address, finished.data);
  endfunction

  always @(posedge cfg_clk) begin
    bit back_to_back;
    back_to_back = 0;
    master_edge = master_edge + 1;
    // a flag rather than a null test of the handle, which Verilator got wrong here
    if (master_active && cfg_rst_n) begin
      if (reg_ack === 1'b1) begin
        finish_command();
        back_to_back = 1;
      end else if (master_edge - command_active.start_edge > ACK_TIMEOUT_CYCLES)
        fatal($sformatf("no reg_ack %0d cfg cycles after a transfer (write %0d) of %s", ACK_TIMEOUT_CYCLES,
                        command_active.write, register_name(command_active.address)));
    end

    // a queued command may start in the cycle after an ack, or after idle cycles
    if (!master_active && command_queue.size() > 0 && cfg_rst_n) begin
      if (command_queue[0].idle_cycles == 0 || (back_to_back && command_queue[0].idle_cycles == 1))
        start_command();
      else
        command_queue[0].idle_cycles--;
    end
  end

  function automatic register_command queue_command(bit write, int address, int data);
    register_command command = new(write, address, data);
    command.idle_cycles = register_random.chance(40) ? 1 : register_random.range(2, 4);
    if (master_immediate) begin
      command.immediate = 1;
      command.idle_cycles = 0;
      master_immediate = 0;
    end
    command_queue.push_back(command);
    return command;
  endfunction

  //--------------------------------------------------------------------------
  // Statistics after each frame: FRAME_COUNT read before and after, so that
  // the three statistics are known to belong to one completed frame

  bit statistics_busy = 0;

  //--------------------------------------------------------------------------
  // Clocks and resets

  // The steps never write a port themselves: they set the level and trigger
  // these module processes. Verilator takes an input that only class methods
  // write for a constant in the design's combinational logic, so a reset or
  // request written there never reaches logic that lies between the pin and
  // its registers.
  bit clk_reset_level = 0;
  bit cfg_reset_level = 0;
  event clk_reset_change;
  event cfg_reset_change;

  // An immediate command starts in the first cycle after either reset ends
  initial
    forever begin
      @(clk_reset_change);
      rst_n = clk_reset_level;
      if (clk_reset_level && !master_active && command_queue.size() > 0 && command_queue[0].immediate)
        start_command();
    end

  initial
    forever begin
      @(cfg_reset_change);
      cfg_rst_n = cfg_reset_level;
      if (!cfg_reset_level)
        reg_req <= 0;
      else if (!master_active && command_queue.size() > 0 && command_queue[0].immediate)
        start_command();
    end

  task automatic assert_clk_reset();
    clk_reset_level = 0;
    -> clk_reset_change;
    epoch_reset();
  endtask

  task automatic release_clk_reset();
    clk_reset_level = 1;
    -> clk_reset_change;
  endtask

  // The master shares cfg_rst_n, so a transfer in flight is abandoned
  task automatic assert_cfg_reset();
    cfg_reset_level = 0;
    -> cfg_reset_change;
    if (master_active) begin
      command_active.done = 1;
      command_active = null;
      master_active = 0;
    end
  endtask

  task automatic release_cfg_reset();
    cfg_reset_level = 1;
    -> cfg_reset_change;
  endtask

  // A request raised by a step outside the master, held until it is dropped
  bit raw_request = 0;
  bit raw_write = 0;
  logic [7:0] raw_address = 0;
  logic [15:0] raw_write_data = 0;
  event raw_request_change;

  initial
    forever begin
      @(raw_request_change);
      reg_req <= raw_request;
      reg_write <= raw_write;
      reg_addr <= raw_address;
      reg_wdata <= raw_write_data;
    end

  task automatic drive_raw_request(bit request, bit write, int address, int data);
    raw_request = request;
    raw_write = write;
    raw_address = address;
    raw_write_data = data;
    -> raw_request_change;
  endtask

  //--------------------------------------------------------------------------
  // Settings and frames

  // Scene moving by one step a frame, with noise; wild_percent of the vectors are random.
  // With wide search the scene pans by up to 60 pixels a frame instead.
  scene picture;
  int scene_step = 0;
  int pan_x = 0;
  int frame_shift_x = 0;
  int frame_shift_y = 0;

  function automatic source_frame make_frame(int width, int height, int noise, int wild_percent);
    source_frame frame = new(next_identifier++, width, height);
    frame_shift_y = scene_step / 2;
    if (!wide_search) begin
      frame_shift_x = scene_step;
      frame.fill(picture, content_random, scene_step, scene_step / 2, noise, wild_percent);
    end else begin
      int step = wide_random.range(-60, 60);
      pan_x += step;
      frame_shift_x = pan_x;
      frame.fill(picture, content_random, pan_x, scene_step / 2, noise, wild_percent);
      spread_vectors(frame, step);
    end
    scene_step++;
    return frame;
  endfunction

  // A horizontal vector in the band that revision B clamps and the wide range takes
  function automatic int band_vector();
    int magnitude = limit_x;
    if (limit_x > VECTOR_LIMIT_X)
      magnitude = wide_random.range(VECTOR_LIMIT_X + 1, limit_x);
    return wide_random.chance(50) ? magnitude : -magnitude;
  endfunction

  // Most vectors follow the pan, the rest spread over the range and beyond it
  function automatic void spread_vectors(source_frame frame, int step);
    for (int block = 0; block < frame.block_count; block++) begin
      int vector_x;
      int choice = wide_random.range(0, 99);
      if (choice < 55)
        vector_x = -4 * step + wide_random.range(-3, 3);
      else if (choice < 80)
        vector_x = wide_random.range(-limit_x - 24, limit_x + 24);
      else if (choice < 95)
        vector_x = band_vector();
      else
        vector_x = wide_random.range(-512, 511);
      frame.vectors[block] = pack_vector(vector_x, vector_y_raw(frame.vectors[block]));
    end
  endfunction

  // Full reach, and beyond it, in the eight columns next to each picture edge
  // of every stripe. The edge columns themselves take the first six cases in
  // turn, so that each extreme is reached in every run.
  int reach_turn = 0;

  function automatic void reach_vectors(source_frame frame);
    int columns = frame.width / 8;
    for (int block = 0; block < frame.block_count; block++) begin
      int column = frame.block_column(block);
      int vector_x = vector_x_raw(frame.vectors[block]);
      int choice;
      if (column > 7 && column < columns - 8)
        continue;
      if (column == 0 || column == columns - 1)
        choice = reach_turn++ % 6;
      else
        choice = wide_random.range(0, 9);
      case (choice)
        0: vector_x = -limit_x;
        1: vector_x = limit_x;
        2: vector_x = -limit_x - wide_random.range(1, 40);
        3: vector_x = limit_x + wide_random.range(1, 40);
        // the block's first pixel onto the left edge, or its last onto the right edge
        4: vector_x = -32 * column + wide_random.range(-4, 4);
        5: vector_x = 4 * (frame.width - 8) - 32 * column + wide_random.range(-4, 4);
        6, 7: vector_x = wide_random.range(-limit_x, limit_x);
        8: vector_x = band_vector();
        default: ;
      endcase
      if (vector_x > 511 || vector_x < -512)
        vector_x = vector_x > 0 ? limit_x : -limit_x;
      frame.vectors[block] = pack_vector(vector_x, vector_y_raw(frame.vectors[block]));
    end
  endfunction

  // The scene as the frame before would have shown it, written into one store buffer
  function automatic void preload_store(int parity, int width, int height, int shift_x, int shift_y);
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++)
        u_store.write_pixel(parity, x, y, pack_pixel(picture.sample(x - shift_x, y - shift_y, 0),
                                                     picture.sample(x - shift_x, y - shift_y, 1 + (x & 1))), 0);
  endfunction

  // Vectors that the block took in the frames that it filtered, by place and reach
  int reach_counts[string];

  function automatic void count_reach_bin(string name, bit hit);
    if (!reach_counts.exists(name))
      reach_counts[name] = 0;
    if (hit)
      reach_counts[name]++;
  endfunction

  function automatic void count_reach(epoch_frame frame);
    int columns = frame.width / 8;
    int stripes = frame.height / 16;
    if (frame.index == 0)
      return;
    for (int block = 0; block < frame.block_count; block++) begin
      int column = (block / 2) % columns;
      int stripe = (block / 2) / columns;
      int vector_x = vector_x_raw(frame.model.vectors[block]);
      bit full = vector_x >= limit_x || vector_x <= -limit_x;
      bit band = absolute(vector_x) > VECTOR_LIMIT_X && absolute(vector_x) <= limit_x;
      count_reach_bin("any column, beyond the clamp", absolute(vector_x) > limit_x);
      count_reach_bin("any column, between B's clamp and this one", band);
      count_reach_bin("column 0, at -limit", column == 0 && vector_x == -limit_x);
      count_reach_bin("column 0, at +limit", column == 0 && vector_x == limit_x);
      count_reach_bin("column 0, beyond -limit", column == 0 && vector_x < -limit_x);
      count_reach_bin("column 0, beyond +limit", column == 0 && vector_x > limit_x);
      count_reach_bin("last column, at -limit", column == columns - 1 && vector_x == -limit_x);
      count_reach_bin("last column, at +limit", column == columns - 1 && vector_x == limit_x);
      count_reach_bin("last column, beyond -limit", column == columns - 1 && vector_x < -limit_x);
      count_reach_bin("last column, beyond +limit", column == columns - 1 && vector_x > limit_x);
      count_reach_bin("stripe start, full reach", column == 0 && stripe > 0 && full);
      count_reach_bin("stripe end, full reach", column == columns - 1 && stripe < stripes - 1 && full);
      count_reach_bin("frame start, full reach", column == 0 && stripe == 0 && full);
      count_reach_bin("frame end, full reach", column == columns - 1 && stripe == stripes - 1 && full);
      count_reach_bin("64 x 32 frame, full reach", frame.width == MIN_WIDTH && frame.height == MIN_HEIGHT && full);
      count_reach_bin("64 x 32 frame, between the clamps", frame.width == MIN_WIDTH && frame.height == MIN_HEIGHT
                      && band);
      count_reach_bin("1920 x 1088 frame, full reach", frame.width == MAX_WIDTH && frame.height == MAX_HEIGHT && full);
    end
  endfunction

  // With wide search every run must take vectors between the two clamps and
  // beyond the wide one, and the edges and full-size runs must reach every bin
  function automatic void report_reach();
    foreach (reach_counts[name]) begin
      bit needed = name.substr(0, 9) == "any column" || test_name == "edges" || test_name == "full_size";
      if (name.substr(0, 3) == "1920" && test_name != "full_size")
        needed = 0;
      $display("reach: %s, %0d vectors", name, reach_counts[name]);
      if (needed && reach_counts[name] == 0)
        error($sformatf("wide search: no vector in the bin \"%s\"", name));
    end
  endfunction

  function automatic void send_frame(source_frame frame);
    pixel_queue.push_back(frame);
    vector_queue.push_back(frame);
  endfunction

  // Vectors that reach the picture's edges and beyond the clamp
  function automatic void edge_vectors(source_frame frame);
    int columns = frame.width / 8;
    int stripes = frame.height / 16;
    for (int block = 0; block < frame.block_count; block++) begin
      int column = frame.block_column(block);
      int stripe = frame.block_stripe(block);
      int vector_x = vector_x_raw(frame.vectors[block]);
      int vector_y = vector_y_raw(frame.vectors[block]);
      if (column == columns - 1)
        vector_x = test_random.chance(30) ? limit_x : test_random.range(1, limit_x);
      else if (column == 0)
        vector_x = test_random.chance(50) ? -limit_x : test_random.range(-limit_x, -1);
      if (stripe == 0)
        vector_y = test_random.chance(50) ? -VECTOR_LIMIT_Y : test_random.range(-VECTOR_LIMIT_Y, -1);
      else if (stripe == stripes - 1)
        vector_y = test_random.chance(50) ? VECTOR_LIMIT_Y : test_random.range(1, VECTOR_LIMIT_Y);
      if (test_random.chance(8))
        vector_x = test_random.chance(50) ? test_random.range(limit_x + 1, 511) : test_random.range(-512, -limit_x - 1);
      if (test_random.chance(8))
        vector_y = test_random.chance(50) ? test_random.range(29, 127) : test_random.range(-128, -29);
      frame.vectors[block] = pack_vector(vector_x, vector_y);
    end
  endfunction

  function automatic real throughput(int first_index, int last_index);
    longint pixels = 0;
    longint cycles = 0;
    for (int i = first_index; i <= last_index && i < epochs.size(); i++) begin
      pixels += epochs[i].pixel_count;
      cycles += epochs[i].last_edge - epochs[i].first_edge + 1;
    end
    return cycles == 0 ? 0.0 : real'(pixels) / real'(cycles);
  endfunction

  //--------------------------------------------------------------------------
  // Runs

  // Write that the first cfg_rst_n cuts in the power-up order request_pending, and the read after it
  localparam int PENDING_WRITE_VALUE = 8'hC3;
  register_command pending_read = null;

  // Register transfer with cfg_rst_n asserted a given number of cfg cycles after
  // the request rises; the write must land whole or not at all
  int sweep_landed = 0;
  int sweep_lost = 0;

  //--------------------------------------------------------------------------

  task automatic final_report();
    int incomplete = 0;
    foreach (epochs[i]) begin
      epoch_frame frame = epochs[i];
      if (frame.mismatches != 0)
        $display("frame %0d (%0dx%0d, level %0d): %0d of %0d pixels differ from the model", i, frame.width,
                 frame.height, frame.level, frame.mismatches, frame.pixel_count);
      if (frame.accepted == frame.pixel_count && frame.outputs != frame.pixel_count) begin
        incomplete++;
        error($sformatf("frame %0d: %0d of %0d pixels came out", i, frame.outputs, frame.pixel_count));
      end
    end
    if (reads_ahead != 0)
      $display("note: %0d frame-store reads came before vid_out had sent the pixel, first: %s", reads_ahead,
               first_read_ahead);
    if (u_store.bad_requests != 0)
      error($sformatf("%0d frame-store requests outside the store", u_store.bad_requests));
    $display("summary: %0d frames and %0d pixels checked, %0d mismatches, %0d unstalled pixels, statistics read after %0d frames, %0d errors",
             frames_checked, pixels_checked, pixel_mismatches, unstalled_pixels, statistics_checked, error_count);
  endtask

  //--------------------------------------------------------------------------
  // Timed steps of the runs. They sit in a class so that each is built once
  // and not copied into every place that calls it.

  class bench_steps;

    task automatic wait_command(register_command command);
      while (!command.done)
        @(posedge cfg_clk);
    endtask

    // One transfer. completed = 0 when a cfg reset abandoned it.
    task automatic register_transfer(input bit write, input int address, input int data,
                                     output int read_data, output bit completed);
      register_command command = queue_command(write, address, data);
      wait_command(command);
      read_data = command.read_data;
      completed = command.completed;
    endtask

    task automatic register_write(int address, int data);
      int unused;
      bit completed;
      register_transfer(1, address, data, unused, completed);
      if (!completed)
        error($sformatf("write of %s abandoned", register_name(address)));
    endtask

    task automatic register_read(int address, output int value);
      bit completed;
      register_transfer(0, address, 0, value, completed);
      if (!completed)
        error($sformatf("read of %s abandoned", register_name(address)));
    endtask

    task automatic read_expect(int address, int expected, string context_text);
      int value;
      register_read(address, value);
      if (value != expected)
        error($sformatf("%s: %s reads 0x%04h, 0x%04h expected", context_text, register_name(address), value,
                        expected));
    endtask

    task automatic read_check_static(int address, string context_text);
      int value;
      bit known;
      int expected = static_read_value(address, known);
      register_read(address, value);
      if (known && value != expected)
        error($sformatf("%s: %s reads 0x%04h, 0x%04h expected", context_text, register_name(address), value,
                        expected));
      if (address == ADDRESS_STATUS && !revision_b && (value & STATUS_CLAMP_SEEN) != 0)
        error($sformatf("%s: STATUS bit 2 reads 1 in revision A", context_text));
    endtask

    task automatic check_statistics();
      int first_count;
      int second_count;
      int clamp_value;
      int chroma_low;
      int chroma_high;
      int generation = epoch_generation;
      int done_before = frames_output;
      int accepted_after;
      register_command first_read;
      register_command clamp_read;
      register_command low_read;
      register_command high_read;
      register_command estimate_read;
      register_command level_read;
      register_command last_read;
      void'(statistics_queue.pop_front());

      // queued together, so they run in this order and end with the last one
      first_read = queue_command(0, ADDRESS_FRAME_COUNT, 0);
      clamp_read = queue_command(0, ADDRESS_STAT_CLAMP, 0);
      low_read = queue_command(0, ADDRESS_STAT_CHROMA_LO, 0);
      high_read = queue_command(0, ADDRESS_STAT_CHROMA_HI, 0);
      estimate_read = queue_command(0, ADDRESS_NOISE_EST, 0);
      level_read = queue_command(0, ADDRESS_NOISE_LEVEL, 0);
      last_read = queue_command(0, ADDRESS_FRAME_COUNT, 0);
      wait_command(last_read);
      if (generation != epoch_generation || !rst_n)
        return;
      if (!first_read.completed || !clamp_read.completed || !low_read.completed || !high_read.completed
          || !estimate_read.completed || !level_read.completed || !last_read.completed)
        return;
      first_count = first_read.read_data;
      clamp_value = clamp_read.read_data;
      chroma_low = low_read.read_data;
      chroma_high = high_read.read_data;
      second_count = last_read.read_data;
      accepted_after = 0;
      foreach (epochs[i])
        if (epochs[i].accepted == epochs[i].pixel_count)
          accepted_after++;
      if (first_count < done_before || second_count > accepted_after)
        error($sformatf("FRAME_COUNT reads %0d then %0d with %0d frames out and %0d accepted", first_count,
                        second_count, done_before, accepted_after));
      if (first_count != second_count || first_count < 1 || first_count > epochs.size())
        return;
      begin
        epoch_frame frame = epochs[first_count - 1];
        int chroma_value = (chroma_high & 16'h1F) << 16 | chroma_low;
        statistics_checked++;
        if (frame.model == null)
          compute_model(frame);
        if (clamp_value != frame.model.clamp_count)
          error($sformatf("frame %0d: STAT_CLAMP %0d, model %0d", frame.index, clamp_value, frame.model.clamp_count));
        if (chroma_value != frame.model.chroma_above_count || (chroma_high & 16'hFFE0) != 0)
          error($sformatf("frame %0d: STAT_CHROMA %0d (HI 0x%04h), model %0d", frame.index, chroma_value,
                          chroma_high, frame.model.chroma_above_count));

        // the scan of this frame may still run, so the estimate before it also stands
        if (estimate_read.read_data != frame.model.estimate
            && estimate_read.read_data != (frame.index == 0 ? 0 : estimate_of(frame.index - 1)))
          error($sformatf("after frame %0d: NOISE_EST %0d, model %0d (or %0d before its scan)", frame.index,
                          estimate_read.read_data, frame.model.estimate,
                          frame.index == 0 ? 0 : estimate_of(frame.index - 1)));

        // the level is that of this frame or of a frame started since
        begin
          bit level_known = 0;
          for (int i = frame.index; i < epochs.size(); i++)
            if (epochs[i].accepted > 1 && epochs[i].level == level_read.read_data)
              level_known = 1;
          if (!level_known)
            error($sformatf("after frame %0d: NOISE_LEVEL %0d, the model's frames from %0d on have level %0d",
                            frame.index, level_read.read_data, frame.index, frame.level));
        end
      end
    endtask



    // rst_n low for exactly the given number of clk edges, asserted and released between edges
    task automatic clk_reset_pulse(int cycles);
      @(posedge clk);
      #(period_ns * test_random.range(10, 90) / 100.0);
      assert_clk_reset();
      repeat (cycles)
        @(posedge clk);
      #(period_ns * test_random.range(10, 40) / 100.0);
      release_clk_reset();
    endtask

    task automatic cfg_reset_pulse(int cycles);
      @(posedge cfg_clk);
      #(CFG_PERIOD_NS * test_random.range(10, 90) / 100.0);
      assert_cfg_reset();
      repeat (cycles)
        @(posedge cfg_clk);
      #(CFG_PERIOD_NS * test_random.range(10, 40) / 100.0);
      release_cfg_reset();
    endtask

    // Both resets from power-up, each at its minimum length
    task automatic power_up();
      reset_shadow();
      epoch_reset();
      if (!random_start)
        fork
          begin
            repeat (RESET_CYCLES)
              @(posedge clk);
            #(period_ns * test_random.range(10, 40) / 100.0);
            release_clk_reset();
          end
          begin
            repeat (CFG_RESET_CYCLES)
              @(posedge cfg_clk);
            #(CFG_PERIOD_NS * test_random.range(10, 40) / 100.0);
            release_cfg_reset();
          end
        join
      else begin
        // the block runs unreset for a while first, but for a single cycle in
        // random_request and rule, so that a request which the cfg_clk side
        // powers up with is still waiting when rst_n comes
        if (power_up_order != "random_request" && power_up_order != "rule")
          repeat (test_random.range(8, 40))
            @(posedge clk);
        case (power_up_order)
          "together": begin
            @(posedge clk);
            #(period_ns * test_random.range(10, 90) / 100.0);
            assert_clk_reset();
            assert_cfg_reset();
            fork
              begin
                repeat (RESET_CYCLES)
                  @(posedge clk);
                #(period_ns * test_random.range(10, 40) / 100.0);
                release_clk_reset();
              end
              begin
                repeat (CFG_RESET_CYCLES)
                  @(posedge cfg_clk);
                #(CFG_PERIOD_NS * test_random.range(10, 40) / 100.0);
                release_cfg_reset();
              end
            join
          end
          // cfg_rst_n comes and goes inside rst_n
          "clk_first":
            fork
              clk_reset_pulse(RESET_CYCLES);
              begin
                repeat (test_random.range(20, 120))
                  @(posedge clk);
                cfg_reset_pulse(CFG_RESET_CYCLES);
              end
            join
          "cfg_first": begin
            cfg_reset_pulse(CFG_RESET_CYCLES);
            repeat (test_random.range(4, 40))
              @(posedge clk);
            clk_reset_pulse(RESET_CYCLES);
          end
          // cfg_rst_n only once rst_n has ended
          "clk_then_cfg": begin
            clk_reset_pulse(RESET_CYCLES);
            repeat (test_random.range(20, 120))
              @(posedge clk);
            cfg_reset_pulse(CFG_RESET_CYCLES);
          end
          "request_pending":
            request_pending_power_up();
          // cfg_rst_n a few cycles after rst_n ends, while a request from the
          // start state may still wait on the cfg_clk side
          "random_request": begin
            clk_reset_pulse(RESET_CYCLES);
            repeat (test_random.range(0, 12))
              @(posedge clk);
            #(period_ns * test_random.range(10, 90) / 100.0);
            assert_cfg_reset();
            repeat (CFG_RESET_CYCLES)
              @(posedge cfg_clk);
            #(CFG_PERIOD_NS * test_random.range(10, 40) / 100.0);
            release_cfg_reset();
          end
          "rule":
            power_up_rule();
          default: fatal($sformatf("unknown power-up order %s", power_up_order));
        endcase
      end
      powered_up = 1;
      $display("power-up: %s, resets released at %0.1f ns", random_start ? power_up_order : "from time 0", $realtime);
    endtask

    // rst_n first, then a write requested before cfg_rst_n was ever asserted.
    // cfg_rst_n comes while the cfg_clk side holds the request, after the edge
    // that took it and before the one that could acknowledge it, and a read
    // waits for the first cycle after it.
    task automatic request_pending_power_up();
      register_command pending;
      int released_edge;
      int request_edges;
      clk_reset_pulse(RESET_CYCLES);
      released_edge = edge_count;
      repeat (test_random.range(0, 12))
        @(posedge clk);
      pending = queue_command(1, ADDRESS_NOISE_MANUAL, PENDING_WRITE_VALUE);
      wait_started(pending);
      while (now_ps() <= pending.start_ps)
        @(posedge cfg_clk);
      request_edges = 1 + test_random.range(0, 1);
      if (request_edges > 1)
        @(posedge cfg_clk);
      #(CFG_PERIOD_NS * test_random.range(10, 90) / 100.0);
      // An unknown acknowledge means that the cfg_clk side powered up unknown and may not have taken it
      if (pending.completed || reg_ack !== 1'b0 || !rst_n || cfg_reset_seen)
        error($sformatf("power-up: reg_ack %0b before cfg_rst_n, so no request is known to be pending on the cfg_clk side",
                        reg_ack));
      else
        $display("power-up: cfg_rst_n first asserted %0d clk edges after rst_n ended, with a write of NOISE_MANUAL taken %0d cfg_clk edges before and not acknowledged",
                 edge_count - released_edge, request_edges);
      assert_cfg_reset();
      repeat (CFG_RESET_CYCLES)
        @(posedge cfg_clk);
      #(CFG_PERIOD_NS * test_random.range(10, 40) / 100.0);
      master_immediate = 1;
      pending_read = queue_command(0, ADDRESS_NOISE_MANUAL, 0);
      release_cfg_reset();
    endtask

    // The power-up rule of A, B and the derivatives: cfg_rst_n is first
    // asserted while rst_n is held, at a random time, and the two are released
    // in random order. When cfg_rst_n is to be released first, its minimum
    // length ends at least 40 clk cycles before rst_n's.
    task automatic power_up_rule();
      int cfg_delay;
      bit cfg_last;
      @(posedge clk);
      #(period_ns * test_random.range(10, 90) / 100.0);
      assert_clk_reset();
      cfg_last = test_random.chance(50);
      if (!cfg_last)
        cfg_delay = test_random.range(0, RESET_CYCLES - 40);
      else if (test_random.chance(25))
        cfg_delay = test_random.range(RESET_CYCLES - 4, RESET_CYCLES - 1);
      else
        cfg_delay = test_random.range(0, RESET_CYCLES - 1);
      fork
        begin
          repeat (RESET_CYCLES)
            @(posedge clk);
          #(period_ns * test_random.range(10, 40) / 100.0);
          release_clk_reset();
        end
        begin
          repeat (cfg_delay)
            @(posedge clk);
          #(period_ns * test_random.range(10, 90) / 100.0);
          assert_cfg_reset();
          repeat (CFG_RESET_CYCLES)
            @(posedge cfg_clk);
          if (cfg_last)
            while (!rst_n)
              @(posedge cfg_clk);
          #(CFG_PERIOD_NS * test_random.range(10, 40) / 100.0);
          release_cfg_reset();
        end
      join
      $display("power-up: rule, cfg_rst_n asserted %0d clk edges into rst_n and released %s", cfg_delay,
               cfg_last ? "after it" : "before it");
    endtask

    // The cut write landed whole or not at all, and every other register
    // holds its reset value, as after power-up in any other order
    task automatic check_pending_outcome();
      int value;
      int reset_value = register_reset_value(ADDRESS_NOISE_MANUAL, revision_b, wide_search);
      wait_command(pending_read);
      value = pending_read.read_data;
      if (!pending_read.completed)
        error("power-up: the read in the first cycle after cfg_rst_n was abandoned");
      else if (value != PENDING_WRITE_VALUE && value != reset_value)
        error($sformatf("power-up: NOISE_MANUAL reads 0x%04h after the cut write, 0x%04h or 0x%04h expected", value,
                        reset_value, PENDING_WRITE_VALUE));
      if (value == PENDING_WRITE_VALUE)
        $display("power-up: the write cut by the first cfg_rst_n landed");
      else
        $display("power-up: the write cut by the first cfg_rst_n was lost");
      shadow[ADDRESS_NOISE_MANUAL] = value;
      check_power_up_registers();
    endtask

    // Every register at its reset value, or as the master's writes left it
    task automatic check_power_up_registers();
      string context_text = $sformatf("after power-up in the order %s", power_up_order);
      wait_ready();
      for (int address = 0; address < 256; address++)
        read_check_static(address, context_text);
      read_expect(ADDRESS_STATUS, STATUS_READY, context_text);
      for (int address = ADDRESS_NOISE_LEVEL; address <= ADDRESS_HIST_DATA; address++)
        if (register_write_mask(address) == 0)
          read_expect(address, address == ADDRESS_NOISE_LEVEL ? 16 : 0, context_text);
    endtask

    task automatic wait_master_idle();
      while (master_active || command_queue.size() > 0 || statistics_queue.size() > 0 || statistics_busy)
        @(posedge cfg_clk);
    endtask

    task automatic wait_clk(int cycles);
      repeat (cycles)
        @(posedge clk);
    endtask

    task automatic wait_ready();
      int value = 0;
      int tries = 0;
      while ((value & STATUS_READY) == 0) begin
        register_read(ADDRESS_STATUS, value);
        if (++tries > 100)
          fatal("STATUS.ready stays 0 after reset");
      end
    endtask

    task automatic program_curves(int style);
      for (int i = 0; i < CURVE_DEPTH; i++) begin
        int luma_value;
        int chroma_value;
        if (style == 0) begin
          luma_value = clamp(236 - 4 * i + register_random.range(-10, 10), 0, 255);
          chroma_value = clamp(244 - 5 * i + register_random.range(-10, 10), 0, 255);
        end else begin
          luma_value = register_random.range(0, 255);
          chroma_value = register_random.range(0, 255);
        end
        register_write(ADDRESS_LUMA_CURVE + i, luma_value);
        register_write(ADDRESS_CHROMA_CURVE + i, chroma_value);
      end
    endtask

    task automatic program_geometry(int width, int height);
      register_write(ADDRESS_WIDTH, width);
      register_write(ADDRESS_HEIGHT, height);
    endtask

    // The noise settings stay at their reset values until frame 0 runs, because
    // discard mode takes frame 0's first pixel before the block is programmed
    task automatic program_block(int width, int height, int curve_style);
      program_geometry(width, height);
      register_write(ADDRESS_INDEX_SHIFT, register_random.range(8, 11) | register_random.range(7, 10) << 4);
      program_curves(curve_style);
    endtask

    task automatic program_noise();
      register_write(ADDRESS_HIST_CTRL, register_random.range(5, 7) | register_random.range(64, 200) << 8);
      register_write(ADDRESS_NOISE_MANUAL, register_random.range(4, 40));
    endtask

    // Automatic levels are switched on while frame 0 runs, so that frame 1
    // shows that it still takes the manual level after a reset.
    task automatic start_frames();
      set_control(CTRL_ENABLE | CTRL_NOISE_MANUAL);
      fork
        begin
          int generation;
          generation = epoch_generation;
          wait_epoch_frame(generation, 0);
          if (generation == epoch_generation) begin
            program_noise();
            set_control(CTRL_ENABLE);
          end
        end
      join_none
    endtask

    // Until the frame runs (its second pixel is in) or a reset starts a new epoch
    task automatic wait_epoch_frame(int generation, int index);
      while (generation == epoch_generation && accepted_of(index) < 2)
        @(posedge clk);
    endtask

    task automatic set_control(int value);
      register_write(ADDRESS_CTRL, value);
    endtask

    task automatic wait_frames_out(int count, int timeout_cycles);
      int waited = 0;
      while (frames_output < count) begin
        @(posedge clk);
        if (++waited > timeout_cycles) begin
          string progress = "";
          foreach (epochs[i])
            progress = {progress, $sformatf(" frame %0d: %0d in, %0d out;", i, epochs[i].accepted, epochs[i].outputs)};
          fatal($sformatf("%0d of %0d frames out after %0d cycles:%s", frames_output, count, timeout_cycles, progress));
        end
      end
    endtask

    task automatic wait_frame_started(int index, int pixels, int timeout_cycles);
      int waited = 0;
      while (accepted_of(index) < pixels) begin
        @(posedge clk);
        if (++waited > timeout_cycles)
          fatal($sformatf("frame %0d did not reach pixel %0d in %0d cycles", index, pixels, timeout_cycles));
      end
    endtask

    // All sent pixels through, then time for the last scan
    task automatic wait_idle(int timeout_cycles);
      int waited = 0;
      forever begin
        bit busy = pixel_current != null || pixel_queue.size() > 0;
        foreach (epochs[i])
          if (epochs[i].outputs != epochs[i].pixel_count)
            busy = 1;
        if (!busy)
          break;
        @(posedge clk);
        if (++waited > timeout_cycles)
          fatal($sformatf("block still busy after %0d cycles: frames out %0d of %0d", timeout_cycles, frames_output,
                          epochs.size()));
      end
      wait_clk(SCAN_WAIT_CYCLES);
      wait_master_idle();
    endtask

    // Noise registers and histogram bin_count once the block is quiet
    task automatic check_quiet(int bin_count, string context_text);
      epoch_frame last;
      int value;
      if (epochs.size() == 0) begin
        read_expect(ADDRESS_NOISE_EST, 0, context_text);
        return;
      end
      last = epochs[epochs.size() - 1];
      if (last.model == null)
        compute_model(last);
      read_expect(ADDRESS_FRAME_COUNT, epochs.size(), context_text);
      read_expect(ADDRESS_NOISE_EST, last.model.estimate, context_text);
      read_expect(ADDRESS_NOISE_LEVEL, last.level, context_text);
      read_expect(ADDRESS_STAT_CLAMP, last.model.clamp_count, context_text);
      read_expect(ADDRESS_STAT_CHROMA_LO, last.model.chroma_above_count & 16'hFFFF, context_text);
      read_expect(ADDRESS_STAT_CHROMA_HI, last.model.chroma_above_count >> 16, context_text);
      register_read(ADDRESS_STATUS, value);
      if ((value & STATUS_READY) == 0)
        error($sformatf("%s: STATUS 0x%04h, ready expected", context_text, value));
      if (!revision_b && (value & STATUS_CLAMP_SEEN) != 0)
        error($sformatf("%s: STATUS bit 2 reads 1 in revision A", context_text));
      for (int k = 0; k < bin_count; k++) begin
        int bin = bin_count >= HISTOGRAM_BINS ? k : test_random.range(0, HISTOGRAM_BINS - 1);
        if (bin_count < HISTOGRAM_BINS && k < bin_count / 2) begin
          // half of a partial check goes to bin_count that are in use
          for (int tries = 0; tries < 512 && last.model.histogram[bin] == 0; tries++)
            bin = test_random.range(0, HISTOGRAM_BINS - 1);
        end
        register_write(ADDRESS_HIST_INDEX, bin);
        read_expect(ADDRESS_HIST_DATA, last.model.histogram[bin], $sformatf("%s, bin %0d", context_text, bin));
      end
    endtask

    // Source and sink behaviour
    task automatic set_traffic(int pixel_gaps, int gap_length, int vector_gaps, bit late, int ready_percent,
                               int ready_run, int store_mode, int store_ready);
      pixel_gap_percent = pixel_gaps;
      pixel_gap_length = gap_length;
      vector_gap_percent = vector_gaps;
      vector_gap_length = gap_length;
      vectors_late = late;
      sink_ready_percent = ready_percent;
      sink_run_length = ready_run;
      u_store.delay_mode = store_mode;
      u_store.ready_percent = store_ready;
    endtask

    // Sustained 1920-wide traffic with nothing stalled; gives throughput and power activity
    task automatic test_workload();
      int frames = 4;
      set_traffic(0, 1, 0, 0, 100, 1, 0, 100);
      program_block(1920, 32, 0);
      start_frames();
      for (int i = 0; i < frames; i++)
        send_frame(make_frame(1920, 32, 6, 2));
      wait_frames_out(frames, frames * 90000);
      wait_idle(10000);
      check_quiet(16, "workload");
      $display("FIGURE pixels_per_cycle %0.4f", throughput(1, frames - 1));
      if (throughput(1, frames - 1) < 0.99)
        error($sformatf("workload: %0.4f pixels per cycle, at least 0.99 expected", throughput(1, frames - 1)));
      for (int i = 1; i < frames; i++) begin
        $display("workload: frame %0d starts %0d cycles after frame %0d's last pixel", i,
                 epochs[i].first_edge - epochs[i - 1].last_edge, i - 1);
        if (epochs[i].first_edge - epochs[i - 1].last_edge > 1024)
          error($sformatf("workload: frame %0d starts %0d cycles after the last pixel of frame %0d, 1024 at most", i,
                          epochs[i].first_edge - epochs[i - 1].last_edge, i - 1));
      end
    endtask

    // One frame of the largest size between two of the smallest. The store
    // buffer that the large frame reads holds the scene as the frame before
    // would have shown it, so that its references match.
    task automatic test_full_size();
      source_frame small_first;
      source_frame full_frame;
      source_frame small_last;
      set_traffic(0, 1, 0, 0, 100, 1, 0, 100);
      small_first = make_frame(MIN_WIDTH, MIN_HEIGHT, 6, 0);
      edge_vectors(small_first);
      preload_store(0, MAX_WIDTH, MAX_HEIGHT, frame_shift_x, frame_shift_y);
      full_frame = make_frame(MAX_WIDTH, MAX_HEIGHT, 6, 1);
      edge_vectors(full_frame);
      small_last = make_frame(MIN_WIDTH, MIN_HEIGHT, 6, 0);
      edge_vectors(small_last);
      if (wide_search) begin
        reach_vectors(small_first);
        reach_vectors(full_frame);
        reach_vectors(small_last);
      end

      program_block(MIN_WIDTH, MIN_HEIGHT, 0);
      start_frames();
      send_frame(small_first);
      wait_frame_started(0, 2, 60000);
      program_geometry(MAX_WIDTH, MAX_HEIGHT);
      send_frame(full_frame);
      wait_frame_started(1, 2, 60000);
      program_geometry(MIN_WIDTH, MIN_HEIGHT);
      send_frame(small_last);
      wait_frames_out(3, 2500000);
      $display("full size: frame 1 of %0d x %0d, %0.4f pixels per cycle, frame 2 starts %0d cycles after its last pixel",
               MAX_WIDTH, MAX_HEIGHT, throughput(1, 1), epochs[2].first_edge - epochs[1].last_edge);
      if (throughput(1, 1) < 0.99)
        error($sformatf("full size: %0.4f pixels per cycle, at least 0.99 expected", throughput(1, 1)));
      wait_idle(20000);
      check_quiet(16, "full size");
    endtask

    // Back-pressure, input gaps, late vectors and the slowest store
    task automatic test_stalls();
      set_traffic(20, 6, 20, 0, 70, 12, 1, 80);
      program_block(192, 48, 0);
      start_frames();
      for (int i = 0; i < 4; i++)
        send_frame(make_frame(192, 48, 10, 3));

      wait_frame_started(1, 1, 60000);
      set_traffic(20, 6, 0, 1, 60, 20, 1, 70);
      wait_frame_started(2, 1, 60000);
      set_traffic(0, 1, 0, 0, 100, 1, 2, 100);
      wait_frame_started(3, 1, 60000);
      set_traffic(10, 30, 10, 1, 50, 40, 2, 60);

      wait_frames_out(4, 120000);
      set_traffic(0, 1, 0, 0, 100, 1, 0, 100);
      $display("stalls: frame 2 with the store at its %0d-cycle maximum and nothing else stalled, %0.4f pixels per cycle",
               STORE_MAX_DELAY, throughput(2, 2));
      wait_idle(10000);
      check_quiet(16, "stalls");
    endtask

    // Edge vectors, clamped vectors, a width that is not a multiple of 64, then the smallest frame
    task automatic test_edges();
      set_traffic(0, 1, 0, 0, 100, 1, 1, 100);
      program_block(200, 48, 0);
      start_frames();
      for (int i = 0; i < 3; i++) begin
        source_frame frame = make_frame(200, 48, 8, 0);
        edge_vectors(frame);
        if (wide_search)
          reach_vectors(frame);
        send_frame(frame);
      end
      // WIDTH and HEIGHT below the minimum take 64x32 from the next frame on
      wait_frame_started(2, 1, 60000);
      program_geometry(0, 0);
      for (int i = 0; i < 3; i++) begin
        source_frame frame = make_frame(64, 32, 8, 0);
        edge_vectors(frame);
        if (wide_search)
          reach_vectors(frame);
        send_frame(frame);
      end
      wait_frames_out(6, 120000);
      $display("edges: width 200, frames 1 and 2, pixels per cycle %0.4f", throughput(1, 2));
      wait_idle(10000);
      if (revision_b) begin
        read_expect(ADDRESS_STATUS, STATUS_READY | STATUS_BUSY | STATUS_CLAMP_SEEN, "revision B, clamped vectors seen");
        read_expect(ADDRESS_STATUS, STATUS_READY | STATUS_BUSY, "revision B, after a STATUS read");
      end
      check_quiet(16, "edges");
    endtask

    // Register map, then settings that change around traffic
    task automatic test_registers();
      int value;
      int common_index;
      int counts[CURVE_DEPTH];
      epoch_frame frame;

      wait_ready();
      for (int address = 0; address < 256; address++)
        read_check_static(address, "reset value");
      read_expect(ADDRESS_STATUS, STATUS_READY, "reset value");
      read_expect(ADDRESS_NOISE_LEVEL, 16, "reset value");
      for (int address = ADDRESS_NOISE_EST; address <= ADDRESS_HIST_DATA; address++)
        if (register_write_mask(address) == 0)
          read_expect(address, 0, "reset value");

      // access types: rw fields keep the written bits, the rest ignore writes
      for (int address = 0; address < 256; address++) begin
        bit listed = register_listed(address);
        if (address == ADDRESS_CTRL)
          continue;
        if (!listed && !test_random.chance(40))
          continue;
        register_write(address, 16'hFFFF);
        read_check_static(address, "after writing ones");
        register_write(address, test_random.next() & 16'hFFFF);
        read_check_static(address, "after a random write");
      end
      register_write(ADDRESS_CTRL, 16'hFFFE);
      read_expect(ADDRESS_CTRL, 16'h0006, "CTRL without enable");
      register_write(ADDRESS_CTRL, 0);
      for (int address = ADDRESS_NOISE_LEVEL; address <= ADDRESS_HIST_DATA; address++)
        if (register_write_mask(address) == 0)
          read_expect(address, address == ADDRESS_NOISE_LEVEL ? 16 : 0, "read-only after writes");
      read_expect(ADDRESS_ID, id_value(revision_b, wide_search, revision_c), "read-only after writes");
      read_expect(ADDRESS_STATUS, STATUS_READY, "read-only after writes");

      // traffic: 128x48, then 192x32 from a geometry write during frame 1's first stripe
      set_traffic(5, 3, 5, 0, 90, 4, 1, 90);
      program_block(128, 48, 1);
      register_write(ADDRESS_HIST_INDEX, 0);
      start_frames();
      read_expect(ADDRESS_CTRL, CTRL_ENABLE | CTRL_NOISE_MANUAL, "enabled");
      send_frame(make_frame(128, 48, 6, 2));
      send_frame(make_frame(128, 48, 6, 2));
      send_frame(make_frame(192, 32, 6, 2));
      send_frame(make_frame(192, 32, 6, 2));
      wait_frame_started(1, 1, 60000);
      program_geometry(192, 32);
      register_read(ADDRESS_STATUS, value);
      if ((value & STATUS_BUSY) == 0)
        error($sformatf("STATUS 0x%04h during a frame, busy expected", value));

      // curve write while frame 2 is in flight, at the index frame 1 used most
      wait_frame_started(2, 3000, 60000);
      frame = epochs[1];
      if (frame.model == null)
        compute_model(frame);
      foreach (counts[i])
        counts[i] = 0;
      // The wide range's spread vectors drive the noise estimate up, so frame 2
      // can run at a far lower gain than frame 1. Its indices are then
      // estimated from frame 1's errors at frame 2's gain and shift.
      if (!wide_search)
        foreach (frame.model.luma_index[i])
          counts[frame.model.luma_index[i]]++;
      else
        foreach (frame.model.luma_errors[i])
          counts[clamp((frame.model.luma_errors[i] * noise_gain(epochs[2].level)) >> epochs[2].luma_shift, 0,
                       CURVE_DEPTH - 1)]++;
      common_index = 0;
      foreach (counts[i])
        if (counts[i] > counts[common_index])
          common_index = i;
      frame = epochs[2];
      frame.new_luma_curve = frame.luma_curve;
      frame.new_chroma_curve = frame.chroma_curve;
      frame.new_luma_curve[common_index] = frame.luma_curve[common_index] ^ 8'hA5;
      frame.curve_write_start = edge_count - 2;
      frame.curve_write_end = 1 << 30;
      frame.curve_changed = 1;
      register_write(ADDRESS_LUMA_CURVE + common_index, frame.new_luma_curve[common_index]);
      frame.curve_write_end = edge_count + 2;
      wait_frames_out(4, 120000);
      $display("registers: curve write at index %0d during frame 2, %0d pixels showed the new factor",
               common_index, frame.new_curve_pixels);
      if (frame.new_curve_pixels == 0)
        error("the curve write during frame 2 changed no pixel");
      wait_idle(10000);
      check_quiet(HISTOGRAM_BINS, "registers");

      // manual noise level
      register_write(ADDRESS_NOISE_MANUAL, test_random.range(0, 255));
      set_control(CTRL_ENABLE | CTRL_NOISE_MANUAL);
      send_frame(make_frame(192, 32, 6, 2));
      wait_frames_out(5, 60000);
      wait_idle(10000);
      check_quiet(8, "manual noise level");

      // bypass
      set_control(CTRL_ENABLE | CTRL_BYPASS);
      send_frame(make_frame(192, 32, 6, 2));
      wait_frames_out(6, 60000);
      wait_idle(10000);
      check_quiet(8, "bypass");
      set_control(CTRL_ENABLE);
    endtask

    // One frame of five stripes, its last pixel held on vid_out
    task automatic test_single();
      int value;
      set_traffic(0, 1, 0, 0, 100, 1, 1, 100);
      wait_ready();
      read_expect(ADDRESS_NOISE_EST, 0, "before any frame");
      read_expect(ADDRESS_HIST_DATA, 0, "before any frame");
      read_expect(ADDRESS_FRAME_COUNT, 0, "before any frame");
      program_block(128, 80, 0);
      start_frames();
      hold_last_output = 1;
      send_frame(make_frame(128, 80, 6, 2));
      wait_last_output_held(40000);

      // The fill is idle and the next frame starts only after this pixel, so
      // vid_out_valid alone keeps STATUS.busy set here.
      wait_clk(200);
      register_read(ADDRESS_STATUS, value);
      if ((value & STATUS_BUSY) == 0)
        error($sformatf("STATUS 0x%04h with the last pixel waiting on vid_out, busy expected", value));
      hold_last_output = 0;
      wait_frames_out(1, 1000);
      wait_clk(3000);
      wait_idle(10000);
      check_quiet(HISTOGRAM_BINS, "single frame");
    endtask

    // Vector beyond the clamp on one axis and within it on the other
    function automatic int clamped_vector();
      int vector_x = test_random.range(-limit_x, limit_x);
      int vector_y = test_random.range(-VECTOR_LIMIT_Y, VECTOR_LIMIT_Y);
      case (test_random.range(0, 3))
        0: vector_x = test_random.range(limit_x + 1, 511);
        1: vector_x = test_random.range(-512, -limit_x - 1);
        2: vector_y = test_random.range(VECTOR_LIMIT_Y + 1, 127);
        default: vector_y = test_random.range(-128, -VECTOR_LIMIT_Y - 1);
      endcase
      return pack_vector(vector_x, vector_y);
    endfunction

    // Until the source holds the vector back and the block waits for it. The
    // condition must hold on consecutive edges, because this task can see
    // mv_in_ready before or after the edge that took the previous vector.
    task automatic wait_vector_held(int identifier, int position, int timeout_cycles);
      int waited = 0;
      int steady = 0;
      while (steady < 3) begin
        @(posedge clk);
        if (vector_current != null && vector_current.identifier == identifier && vector_position == position
            && mv_in_valid === 1'b0 && mv_in_ready === 1'b1)
          steady++;
        else
          steady = 0;
        if (++waited > timeout_cycles)
          fatal($sformatf("vector %0d of the frame was not awaited by the block within %0d cycles", position,
                          timeout_cycles));
      end
    endtask

    // STATUS reads against one clamped vector a frame, the vector kept in each
    // clk cycle from two before the read's access to two after it
    task automatic test_sticky();
      int first_offset = -2;
      int last_offset = 2;
      int passes = 4;
      int offsets = last_offset - first_offset + 1;
      int before_count = 0;
      int after_count = 0;
      int meet_count = 0;
      int zero_reads = 0;

      set_traffic(0, 1, 0, 0, 100, 1, 0, 100);
      program_block(64, 32, 0);
      program_noise();
      set_control(CTRL_ENABLE | CTRL_NOISE_MANUAL);

      for (int trial = 0; trial < offsets * passes; trial++) begin
        int offset = first_offset + trial % offsets;
        int position = test_random.range(2, 29);
        int clear_value;
        int second_value;
        bit first_seen;
        bit second_seen;
        register_command first_read;
        source_frame frame = make_frame(64, 32, 6, 0);

        // every vector within the clamp but one
        for (int block = 0; block < frame.block_count; block++)
          frame.vectors[block] = pack_vector(test_random.range(-limit_x, limit_x),
                                             test_random.range(-VECTOR_LIMIT_Y, VECTOR_LIMIT_Y));
        frame.vectors[position] = clamped_vector();
        held_vector_frame = frame.identifier;
        held_vector_position = position;
        held_vector_armed = 0;
        held_vector_release_edge = -1;
        held_vector_accept_edge = -1;
        send_frame(frame);
        wait_frames_out(trial, 60000);
        wait_vector_held(frame.identifier, position, 60000);
        wait_master_idle();

        // No clamped vector has been kept since the last read, so the flag reads 0.
        register_read(ADDRESS_STATUS, clear_value);
        if ((clear_value & STATUS_CLAMP_SEEN) != 0)
          error($sformatf("trial %0d: STATUS 0x%04h before the clamped vector, bit 2 expected 0", trial, clear_value));

        // The old handshake must be idle, so that the request is taken on the
        // first cfg_clk edge that sees it.
        repeat (8)
          @(posedge cfg_clk);

        status_sample_ps = -1;
        status_seen_ps = -1;
        held_vector_offset = offset;
        first_read = queue_command(0, ADDRESS_STATUS, 0);
        status_command = first_read;
        held_vector_armed = 1;
        wait_command(first_read);
        if (!first_read.completed || held_vector_release_edge < 0)
          fatal($sformatf("trial %0d: the STATUS read did not run", trial));
        while (held_vector_accept_edge < 0) begin
          @(posedge clk);
          if (edge_count > held_vector_release_edge + 1000)
            fatal($sformatf("trial %0d: the clamped vector was not taken", trial));
        end
        held_vector_armed = 0;
        if (status_seen_ps != status_sample_ps)
          error($sformatf("trial %0d: reg_req was first seen high on the cfg_clk edge at %0d ps, %0d ps expected",
                          trial, status_seen_ps, status_sample_ps));
        if (held_vector_accept_cycle != offset + 2)
          error($sformatf("trial %0d: clamped vector kept on clk edge %0d after the request edge, %0d planned", trial,
                          held_vector_accept_cycle, offset + 2));
        else if (offset == 0)
          meet_count++;
        register_read(ADDRESS_STATUS, second_value);
        held_vector_frame = -1;

        first_seen = (first_read.read_data & STATUS_CLAMP_SEEN) != 0;
        second_seen = (second_value & STATUS_CLAMP_SEEN) != 0;
        if (!revision_b) begin
          if (first_seen || second_seen)
            error($sformatf("trial %0d, offset %0d: STATUS bit 2 reads %0d then %0d in revision A", trial, offset,
                            first_seen, second_seen));
          zero_reads += int'((clear_value & STATUS_CLAMP_SEEN) == 0) + int'(!first_seen) + int'(!second_seen);
        end else begin
          // set before the access: 1 then 0; in its cycle (the set wins) or after it: 0 then 1
          if (offset < 0 && !(first_seen && !second_seen))
            error($sformatf("trial %0d, offset %0d: STATUS bit 2 reads %0d then %0d, 1 then 0 expected", trial,
                            offset, first_seen, second_seen));
          else if (offset >= 0 && !(!first_seen && second_seen))
            error($sformatf("trial %0d, offset %0d: STATUS bit 2 reads %0d then %0d, 0 then 1 expected", trial,
                            offset, first_seen, second_seen));
          if (first_seen && !second_seen)
            before_count++;
          else if (!first_seen && second_seen)
            after_count++;
        end
      end

      if (!revision_b)
        $display("sticky: revision A, %0d trials at offsets %0d to %0d, STATUS bit 2 read 0 in %0d of %0d reads",
                 offsets * passes, first_offset, last_offset, zero_reads, 3 * offsets * passes);
      else
        $display("sticky: %0d trials at offsets %0d to %0d: %0d read 1 then 0, %0d read 0 then 1",
                 offsets * passes, first_offset, last_offset, before_count, after_count);
      $display("sticky: %0d trials kept the clamped vector in the clk cycle of the STATUS access", meet_count);
      if (meet_count == 0)
        error("sticky: no clamped vector was kept in the clk cycle of a STATUS access");

      wait_idle(20000);
      check_quiet(16, "sticky");
    endtask

    task automatic wait_last_output_held(int timeout_cycles);
      int waited = 0;
      while (!(hold_last_output_now() && vid_out_valid === 1'b1)) begin
        @(posedge clk);
        if (++waited > timeout_cycles)
          fatal($sformatf("the last pixel did not reach vid_out in %0d cycles", timeout_cycles));
      end
    endtask

    task automatic wait_started(register_command command);
      while (!command.started)
        @(posedge cfg_clk);
    endtask

    // Polled on clk, so that it returns at the first clk edge after the
    // request rises. The poll on cfg_clk above can return one cfg_clk edge late.
    task automatic wait_request_clk(register_command command);
      while (!command.started)
        @(posedge clk);
    endtask

    // cfg_rst_n over the given number of cfg cycles, with a read queued to start
    // in the first cycle after it ends
    task automatic cfg_reset_then_read(int address, output register_command read_back);
      #(CFG_PERIOD_NS * test_random.range(10, 90) / 100.0);
      assert_cfg_reset();
      repeat (CFG_RESET_CYCLES)
        @(posedge cfg_clk);
      #(CFG_PERIOD_NS * test_random.range(10, 40) / 100.0);
      master_immediate = 1;
      read_back = queue_command(0, address, 0);
      release_cfg_reset();
      wait_command(read_back);
      if (!read_back.completed)
        error($sformatf("read of %s after a cfg reset was abandoned", register_name(address)));
    endtask

    task automatic cfg_reset_during_write(int address, int old_value, int new_value, int offset);
      register_command command;
      register_command read_back;
      bit acked;
      int value;
      wait_master_idle();
      command = queue_command(1, address, new_value);
      wait_started(command);
      repeat (offset)
        @(posedge cfg_clk);
      acked = command.completed;
      cfg_reset_then_read(address, read_back);
      value = read_back.read_data;
      if (acked && value != new_value)
        error($sformatf("cfg reset %0d cycles into a write of %s after its ack: reads 0x%04h, 0x%04h expected",
                        offset, register_name(address), value, new_value));
      else if (value != old_value && value != new_value)
        error($sformatf("cfg reset %0d cycles into a write of %s: reads 0x%04h, neither old 0x%04h nor new 0x%04h",
                        offset, register_name(address), value, old_value, new_value));
      if (value == new_value)
        sweep_landed++;
      else
        sweep_lost++;
      shadow[address] = value;
    endtask

    // A read cut by cfg_rst_n must leave no acknowledge behind for the next transfer
    task automatic cfg_reset_during_read(int offset);
      register_command command;
      register_command read_back;
      bit known;
      int expected = static_read_value(ADDRESS_WIDTH, known);
      wait_master_idle();
      command = queue_command(0, ADDRESS_ID, 0);
      wait_started(command);
      repeat (offset)
        @(posedge cfg_clk);
      if (command.completed && command.read_data != id_value(revision_b, wide_search, revision_c))
        error($sformatf("ID reads 0x%04h, 0x%04h expected", command.read_data,
                        id_value(revision_b, wide_search, revision_c)));
      cfg_reset_then_read(ADDRESS_WIDTH, read_back);
      if (read_back.read_data != expected)
        error($sformatf("first read after a cfg reset %0d cycles into a read: WIDTH reads 0x%04h, 0x%04h expected",
                        offset, read_back.read_data, expected));
    endtask

    // A write requested and withdrawn inside a cfg reset must not land
    task automatic cfg_reset_ignores_request(int address, int old_value, int new_value);
      register_command read_back;
      wait_master_idle();
      @(posedge cfg_clk);
      #(CFG_PERIOD_NS * test_random.range(10, 90) / 100.0);
      assert_cfg_reset();
      @(posedge cfg_clk);
      drive_raw_request(1, 1, address, new_value);
      repeat (2)
        @(posedge cfg_clk);
      drive_raw_request(0, 1, address, new_value);
      @(posedge cfg_clk);
      #(CFG_PERIOD_NS * test_random.range(10, 40) / 100.0);
      master_immediate = 1;
      read_back = queue_command(0, address, 0);
      release_cfg_reset();
      wait_command(read_back);
      if (read_back.read_data != old_value)
        error($sformatf("a write requested only during cfg reset landed: %s reads 0x%04h, 0x%04h expected",
                        register_name(address), read_back.read_data, old_value));
    endtask

    // rst_n a given number of clk cycles after a write request rises: the write is
    // lost to the reset or served after it, and its acknowledge always comes.
    // In revision C a write not acknowledged before the cfg_clk side enters
    // reset, two cfg_clk edges into rst_n, is acknowledged only after the
    // reset, and is then in effect. The protocol checks on cfg_clk fail an
    // acknowledge inside the reset, so an acknowledge before the release came
    // before the side entered reset.
    task automatic clk_reset_during_write(int offset, int new_value);
      register_command command;
      bit acked_before_reset;
      int value;
      realtime release_time;
      realtime ack_time;
      wait_master_idle();
      command = queue_command(1, ADDRESS_NOISE_MANUAL, new_value);
      if (revision_c)
        wait_request_clk(command);
      else
        wait_started(command);
      repeat (offset)
        @(posedge clk);
      #(period_ns * test_random.range(10, 90) / 100.0);
      acked_before_reset = command.done;
      assert_clk_reset();
      repeat (RESET_CYCLES)
        @(posedge clk);
      #(period_ns * test_random.range(10, 40) / 100.0);
      release_clk_reset();
      release_time = $realtime;
      wait_command(command);
      ack_time = last_ack_time;
      if (revision_c)
        acked_before_reset = ack_time < release_time;
      wait_ready();
      register_read(ADDRESS_NOISE_MANUAL, value);
      if (acked_before_reset && value != register_reset_value(ADDRESS_NOISE_MANUAL, revision_b))
        error($sformatf("rst_n after a completed write: NOISE_MANUAL reads 0x%04h, reset value expected", value));
      else if (revision_c && !acked_before_reset && value != new_value)
        error($sformatf("rst_n %0d cycles into a write not acknowledged before it: NOISE_MANUAL reads 0x%04h, 0x%04h expected",
                        offset, value, new_value));
      else if (value != new_value && value != register_reset_value(ADDRESS_NOISE_MANUAL, revision_b))
        error($sformatf("rst_n %0d cycles into a write: NOISE_MANUAL reads 0x%04h", offset, value));
      if (value == new_value)
        sweep_landed++;
      else
        sweep_lost++;
      shadow[ADDRESS_NOISE_MANUAL] = value;
    endtask

    // rst_n over its minimum length, asserted and released between clk edges,
    // with a command offered in the first cycle after it when one is given
    task automatic clk_reset_with_command(register_command command, output realtime release_time);
      @(posedge clk);
      #(period_ns * test_random.range(10, 90) / 100.0);
      assert_clk_reset();
      repeat (RESET_CYCLES)
        @(posedge clk);
      #(period_ns * test_random.range(10, 40) / 100.0);
      if (command != null) begin
        command.immediate = 1;
        command.idle_cycles = 0;
        command_queue.push_back(command);
      end
      release_clk_reset();
      release_time = $realtime;
    endtask

    // Revision C: rst_n a given number of clk cycles after a read request
    // rises. A read acknowledged before the cfg_clk side enters reset returns
    // the value written before it. Any other read is acknowledged after the
    // reset and returns the value after it.
    task automatic clk_reset_during_read(int offset, output bit acked_before_reset);
      register_command command;
      realtime release_time;
      int written = offset % 2 == 0 ? 8'hD2 : 8'h2D;
      int reset_value = register_reset_value(ADDRESS_NOISE_MANUAL, revision_b);
      wait_master_idle();
      register_write(ADDRESS_NOISE_MANUAL, written);
      command = queue_command(0, ADDRESS_NOISE_MANUAL, 0);
      wait_request_clk(command);
      repeat (offset)
        @(posedge clk);
      #(period_ns * test_random.range(10, 90) / 100.0);
      assert_clk_reset();
      repeat (RESET_CYCLES)
        @(posedge clk);
      #(period_ns * test_random.range(10, 40) / 100.0);
      release_clk_reset();
      release_time = $realtime;
      wait_command(command);
      acked_before_reset = last_ack_time < release_time;
      if (acked_before_reset && command.read_data != written)
        error($sformatf("rst_n %0d cycles into a read acknowledged before it: NOISE_MANUAL read 0x%04h, 0x%04h expected",
                        offset, command.read_data, written));
      else if (!acked_before_reset && command.read_data != reset_value)
        error($sformatf("rst_n %0d cycles into a read not acknowledged before it: NOISE_MANUAL reads 0x%04h, 0x%04h expected",
                        offset, command.read_data, reset_value));
    endtask

    // Revision C: rst_n a given number of clk cycles after the request of a
    // HIST_DATA read that waits for the estimator's clear after an earlier
    // rst_n. With offset -1 the read runs uncut, and length returns its clk
    // cycles from the request to the acknowledge.
    task automatic clk_reset_during_hist_read(int offset, output int length, output bit acked_before_reset);
      register_command command;
      realtime request_time;
      realtime release_time;
      wait_master_idle();
      clk_reset_with_command(null, release_time);
      wait_clk(HIST_READ_LEAD);

      // no idle cycles, so that the request rises on the next cfg_clk edge
      command = new(0, ADDRESS_HIST_DATA, 0);
      command_queue.push_back(command);
      wait_request_clk(command);
      request_time = command.start_ps / 1000.0;
      acked_before_reset = 0;
      if (offset >= 0) begin
        repeat (offset)
          @(posedge clk);
        #(period_ns * test_random.range(10, 90) / 100.0);
        assert_clk_reset();
        repeat (RESET_CYCLES)
          @(posedge clk);
        #(period_ns * test_random.range(10, 40) / 100.0);
        release_clk_reset();
        release_time = $realtime;
      end
      wait_command(command);
      if (offset >= 0)
        acked_before_reset = last_ack_time < release_time;
      length = int'((last_ack_time - request_time) / period_ns);
      if (command.read_data != 0)
        error($sformatf("HIST_DATA read during the clear, rst_n at offset %0d (-1 for none): it returns %0d, 0 expected",
                        offset, command.read_data));
      if (offset >= 0 && !acked_before_reset && last_ack_time - release_time < HISTOGRAM_BINS * period_ns)
        error($sformatf("rst_n %0d cycles into a HIST_DATA read: acknowledged %0.1f ns after the reset, before the clear",
                        offset, last_ack_time - release_time));
    endtask

    // Revision C: rst_n while a HIST_DATA read waits for the scan after a
    // frame. The bin that it reads is not 0 in that frame, and the read,
    // performed again after the reset, must return 0.
    task automatic clk_reset_during_scan_read();
      register_command command;
      bit acked_before_reset;
      realtime release_time;
      int bin = 0;
      int bin_count;
      wait_master_idle();
      program_geometry(MIN_WIDTH, MIN_HEIGHT);
      set_control(CTRL_ENABLE | CTRL_NOISE_MANUAL);
      send_frame(make_frame(MIN_WIDTH, MIN_HEIGHT, 6, 2));
      wait_frame_started(0, MIN_WIDTH * MIN_HEIGHT, 60000);
      for (int i = 0; i < HISTOGRAM_BINS; i++)
        if (epochs[0].model.histogram[i] > epochs[0].model.histogram[bin])
          bin = i;
      bin_count = epochs[0].model.histogram[bin];
      register_write(ADDRESS_HIST_INDEX, bin);
      command = queue_command(0, ADDRESS_HIST_DATA, 0);
      wait_request_clk(command);
      repeat (test_random.range(8, 40))
        @(posedge clk);
      #(period_ns * test_random.range(10, 90) / 100.0);
      assert_clk_reset();
      repeat (RESET_CYCLES)
        @(posedge clk);
      #(period_ns * test_random.range(10, 40) / 100.0);
      release_clk_reset();
      release_time = $realtime;
      wait_command(command);
      acked_before_reset = last_ack_time < release_time;
      if (acked_before_reset)
        error("the HIST_DATA read was acknowledged before rst_n, so rst_n did not meet its wait for the scan");
      else begin
        if (command.read_data != 0)
          error($sformatf("rst_n during a HIST_DATA read's wait for the scan: bin %0d reads %0d (%0d before), 0 expected",
                          bin, command.read_data, bin_count));
        if (last_ack_time - release_time < HISTOGRAM_BINS * period_ns)
          error($sformatf("rst_n during a HIST_DATA read's wait for the scan: acknowledged %0.1f ns after it, before the clear",
                          last_ack_time - release_time));
      end

      // The vectors that the reset cut off are discarded, and are not counted
      // against the next reset in traffic
      while (vector_current != null || vector_queue.size() > 0)
        @(posedge clk);
      discarded_pixels = 0;
      discarded_vectors = 0;
    endtask

    // Revision C: a write, then a read, offered in the first cfg_clk cycle
    // after rst_n ends. Each is taken once the cfg_clk side has left reset and
    // is performed once on the reset registers.
    task automatic first_access_after_clk_reset();
      register_command command;
      realtime release_time;
      int reset_value = register_reset_value(ADDRESS_NOISE_MANUAL, revision_b);
      wait_master_idle();
      register_write(ADDRESS_NOISE_MANUAL, 8'h94);
      command = new(1, ADDRESS_HIST_INDEX, 8'h6B);
      clk_reset_with_command(command, release_time);
      wait_command(command);
      if (!command.completed)
        error("the write offered in the first cycle after rst_n was abandoned");
      if (last_ack_time - release_time < 2 * CFG_PERIOD_NS)
        error($sformatf("write offered in the first cycle after rst_n: acknowledged %0.1f ns after the reset, too soon",
                        last_ack_time - release_time));
      read_expect(ADDRESS_HIST_INDEX, 8'h6B, "write offered in the first cycle after rst_n");
      read_expect(ADDRESS_NOISE_MANUAL, reset_value, "after rst_n");

      register_write(ADDRESS_NOISE_MANUAL, 8'h94);
      command = new(0, ADDRESS_NOISE_MANUAL, 0);
      clk_reset_with_command(command, release_time);
      wait_command(command);
      if (!command.completed)
        error("the read offered in the first cycle after rst_n was abandoned");
      else if (command.read_data != reset_value)
        error($sformatf("read offered in the first cycle after rst_n: NOISE_MANUAL reads 0x%04h, 0x%04h expected",
                        command.read_data, reset_value));
      if (last_ack_time - release_time < 2 * CFG_PERIOD_NS)
        error($sformatf("read offered in the first cycle after rst_n: acknowledged %0.1f ns after the reset, too soon",
                        last_ack_time - release_time));
    endtask

    // Revision C: a write requested and withdrawn inside rst_n, once the
    // cfg_clk side has entered reset, must not land
    task automatic clk_reset_ignores_request(int address, int new_value);
      int reset_edge;
      int reset_value = register_reset_value(address, revision_b);
      wait_master_idle();
      @(posedge clk);
      #(period_ns * test_random.range(10, 90) / 100.0);
      assert_clk_reset();
      reset_edge = edge_count;
      repeat (3)
        @(posedge cfg_clk);
      repeat (test_random.range(0, 40))
        @(posedge clk);
      drive_raw_request(1, 1, address, new_value);
      repeat (4)
        @(posedge cfg_clk);
      drive_raw_request(0, 1, address, new_value);
      while (edge_count < reset_edge + RESET_CYCLES)
        @(posedge clk);
      #(period_ns * test_random.range(10, 40) / 100.0);
      release_clk_reset();
      wait_clk(40);
      read_expect(address, reset_value, "write requested and withdrawn inside rst_n");
    endtask

    // Revision C: both resets at their minimum lengths, with cfg_rst_n asserted
    // near the end of rst_n, so that rst_n is released first, and a write
    // offered in the first cycle after cfg_rst_n
    task automatic both_resets_clk_first();
      register_command command;
      wait_master_idle();
      register_write(ADDRESS_INDEX_SHIFT, 8'h5C);
      @(posedge clk);
      #(period_ns * test_random.range(10, 90) / 100.0);
      assert_clk_reset();
      fork
        begin
          repeat (RESET_CYCLES)
            @(posedge clk);
          #(period_ns * test_random.range(10, 40) / 100.0);
          release_clk_reset();
        end
        begin
          repeat (RESET_CYCLES - test_random.range(4, 12))
            @(posedge clk);
          #(period_ns * test_random.range(10, 90) / 100.0);
          assert_cfg_reset();
          repeat (CFG_RESET_CYCLES)
            @(posedge cfg_clk);
          #(CFG_PERIOD_NS * test_random.range(10, 40) / 100.0);
          if (!rst_n)
            error("both resets: rst_n was not released before cfg_rst_n");
          master_immediate = 1;
          command = queue_command(1, ADDRESS_NOISE_MANUAL, 8'h3C);
          release_cfg_reset();
        end
      join
      wait_command(command);
      if (!command.completed)
        error("the write offered in the first cycle after both resets was abandoned");
      read_expect(ADDRESS_NOISE_MANUAL, 8'h3C, "write after both resets, rst_n released first");
      read_expect(ADDRESS_INDEX_SHIFT, register_reset_value(ADDRESS_INDEX_SHIFT, revision_b),
                  "after both resets, rst_n released first");
    endtask

    // The cases that only revision C specifies, after the sweeps of a write
    // that every revision runs
    task automatic revision_c_resets(int clk_offsets);
      int hist_length;
      int unused;
      bit acked;
      int acked_count;

      // rst_n in each clk cycle of a read
      acked_count = 0;
      for (int offset = 0; offset <= clk_offsets; offset++) begin
        clk_reset_during_read(offset, acked);
        acked_count += int'(acked);
      end
      $display("resets: rst_n across a read, %0d clk offsets: %0d acknowledged before the reset, %0d after it",
               clk_offsets + 1, acked_count, clk_offsets + 1 - acked_count);

      // rst_n in each clk cycle of a HIST_DATA read that waits for the clear
      clk_reset_during_hist_read(-1, hist_length, acked);
      $display("resets: a HIST_DATA read during the histogram clear takes %0d clk cycles", hist_length);
      if (hist_length < clk_offsets + 8)
        error($sformatf("a HIST_DATA read during the histogram clear took %0d clk cycles, so it did not wait", hist_length));
      acked_count = 0;
      for (int offset = 0; offset <= hist_length + 8; offset++) begin
        clk_reset_during_hist_read(offset, unused, acked);
        acked_count += int'(acked);
      end
      $display("resets: rst_n across a HIST_DATA read, %0d clk offsets: %0d acknowledged before the reset, %0d after it",
               hist_length + 9, acked_count, hist_length + 9 - acked_count);
      if (acked_count == 0)
        error("rst_n across a HIST_DATA read: no offset came after the acknowledge");

      clk_reset_during_scan_read();
      first_access_after_clk_reset();
      clk_reset_ignores_request(ADDRESS_HIST_CTRL, 16'h3C0A);
      both_resets_clk_first();
    endtask

    task automatic check_discards(string context_text);
      if (discarded_pixels == 0 || discarded_vectors == 0)
        error($sformatf("%s: %0d pixels and %0d vectors discarded, both links were mid-frame", context_text,
                        discarded_pixels, discarded_vectors));
      discarded_pixels = 0;
      discarded_vectors = 0;
    endtask

    // Resets alone and together at their minimum lengths, in traffic and across register transfers
    task automatic test_resets();
      int value;
      int length;
      int clk_offsets;
      int old_value;
      int new_value;
      realtime release_time;
      int reset_pixel;
      register_command in_flight;
      register_command after_reset;

      // late vectors keep both links inside the same frame, so both must discard
      set_traffic(0, 1, 0, 1, 100, 1, 1, 100);
      program_block(128, 32, 0);
      start_frames();
      for (int i = 0; i < 6; i++)
        send_frame(make_frame(128, 32, 6, 2));

      // rst_n alone during frame 2 with frame-store requests outstanding. The
      // wide window's fill has fetched the whole frame by about pixel 2,900,
      // so with wide search the reset comes in the first half of the range.
      reset_pixel = test_random.range(300, 3000);
      if (wide_search)
        reset_pixel = 300 + (reset_pixel - 300) / 2;
      wait_frame_started(2, reset_pixel, 60000);
      while (u_store.outstanding == 0) begin
        @(posedge clk);
        if (wide_search && accepted_of(2) == epochs[2].pixel_count)
          fatal("resets: no frame-store request was outstanding in the rest of frame 2");
      end
      fork
        begin
          clk_reset_pulse(RESET_CYCLES);
          release_time = $realtime;
        end
        begin
          while (rst_n)
            @(posedge cfg_clk);
          register_write(ADDRESS_NOISE_MANUAL, 8'h5A);
          if (last_ack_time < release_time || rst_n == 0)
            error("a write requested during rst_n was acknowledged before the reset ended");
          register_read(ADDRESS_STATUS, value);
          if ((value & (STATUS_READY | STATUS_BUSY)) != 0)
            error($sformatf("STATUS 0x%04h just after rst_n, histogram clear and no frame expected", value));
        end
      join
      read_expect(ADDRESS_NOISE_MANUAL, 8'h5A, "write requested during rst_n");
      program_block(128, 32, 0);
      start_frames();
      wait_frames_out(2, 60000);
      check_discards("rst_n in frame 2");

      // cfg_rst_n alone in traffic, during a write and during a read
      wait_frame_started(2, test_random.range(200, 3000), 60000);
      old_value = shadow[ADDRESS_HIST_INDEX];
      new_value = old_value ^ 8'hFF;
      cfg_reset_during_write(ADDRESS_HIST_INDEX, old_value, new_value, test_random.range(1, 5));
      cfg_reset_during_read(test_random.range(1, 5));

      // cfg_rst_n while a HIST_DATA read waits for the scan after frame 2
      begin
        register_command waiting;
        register_command read_back;
        int bin;
        wait_frame_started(2, epochs[2].pixel_count, 60000);
        bin = 0;
        for (int i = 0; i < HISTOGRAM_BINS; i++)
          if (epochs[2].model.histogram[i] > epochs[2].model.histogram[bin])
            bin = i;
        register_write(ADDRESS_HIST_INDEX, bin);
        waiting = queue_command(0, ADDRESS_HIST_DATA, 0);
        wait_started(waiting);
        @(posedge cfg_clk);
        cfg_reset_then_read(ADDRESS_HIST_DATA, read_back);
        if (read_back.read_data != epochs[2].model.histogram[bin])
          error($sformatf("HIST_DATA after a cfg reset cut a read during the scan: bin %0d reads %0d, frame 2 has %0d",
                          bin, read_back.read_data, epochs[2].model.histogram[bin]));
      end
      wait_frames_out(3, 60000);
      wait_idle(20000);
      check_quiet(16, "after rst_n and cfg_rst_n in traffic");

      // cfg_rst_n in each cycle of a transfer
      auto_statistics = 0;
      register_write(ADDRESS_HIST_CTRL, 16'h5A05);
      length = transfer_cfg_cycles;
      sweep_landed = 0;
      sweep_lost = 0;
      for (int offset = 0; offset <= length + 1; offset++) begin
        old_value = shadow[ADDRESS_HIST_CTRL];
        new_value = old_value == 16'h5A05 ? 16'hA50A : 16'h5A05;
        cfg_reset_during_write(ADDRESS_HIST_CTRL, old_value, new_value, offset);
      end
      $display("resets: cfg_rst_n across a %0d-cycle write: landed %0d times, lost %0d times", length,
               sweep_landed, sweep_lost);
      for (int offset = 0; offset <= length + 1; offset++)
        cfg_reset_during_read(offset);
      cfg_reset_ignores_request(ADDRESS_HIST_CTRL, shadow[ADDRESS_HIST_CTRL], shadow[ADDRESS_HIST_CTRL] ^ 16'hFF0F);

      // rst_n in each clk cycle of a transfer
      clk_offsets = int'(length * CFG_PERIOD_NS / period_ns) + 4;
      sweep_landed = 0;
      sweep_lost = 0;
      for (int offset = 0; offset <= clk_offsets; offset++)
        clk_reset_during_write(offset, offset % 2 == 0 ? 8'hE9 : 8'h16);
      $display("resets: rst_n across a write, %0d clk offsets: landed %0d times, lost %0d times", clk_offsets + 1,
               sweep_landed, sweep_lost);
      if (revision_c)
        revision_c_resets(clk_offsets);

      // both resets at once in traffic, with a read in flight, from wherever the block is
      auto_statistics = 1;
      program_block(128, 32, 0);
      start_frames();
      send_frame(make_frame(128, 32, 6, 2));
      send_frame(make_frame(128, 32, 6, 2));
      send_frame(make_frame(128, 32, 6, 2));
      send_frame(make_frame(128, 32, 6, 2));
      wait_frame_started(1, test_random.range(100, 3500), 60000);
      wait_master_idle();
      in_flight = queue_command(0, ADDRESS_FRAME_COUNT, 0);
      wait_started(in_flight);
      @(posedge clk);
      #(period_ns * test_random.range(10, 90) / 100.0);
      assert_clk_reset();
      assert_cfg_reset();
      fork
        begin
          repeat (RESET_CYCLES)
            @(posedge clk);
          #(period_ns * test_random.range(10, 40) / 100.0);
          release_clk_reset();
        end
      join_none
      repeat (CFG_RESET_CYCLES)
        @(posedge cfg_clk);
      #(CFG_PERIOD_NS * test_random.range(10, 40) / 100.0);
      master_immediate = 1;
      after_reset = queue_command(1, ADDRESS_NOISE_MANUAL, 8'h3C);
      release_cfg_reset();
      wait_command(after_reset);
      if (!rst_n)
        error("a write requested during rst_n was acknowledged before the reset ended");
      register_read(ADDRESS_STATUS, value);
      if ((value & (STATUS_READY | STATUS_BUSY)) != 0)
        error($sformatf("STATUS 0x%04h just after both resets, histogram clear and no frame expected", value));
      read_expect(ADDRESS_NOISE_MANUAL, 8'h3C, "write requested during rst_n");
      program_block(128, 32, 0);
      start_frames();
      wait_frames_out(2, 60000);
      check_discards("both resets in frame 1");
      wait_idle(20000);
      check_quiet(16, "after both resets");
    endtask
  endclass

  bench_steps steps = new;

  // The block's assertions judge only states that its first resets have set up
  initial begin
    $assertoff(0, dut);
    wait (powered_up);
    $asserton(0, dut);
  end

  // The clocks run in module processes. Verilator does not pass a write made
  // inside a class method on to the design's latches, so clock gates fed from
  // a clock toggled there never open.
  initial begin
    #0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Register clock: random phase, each half a little slower than nominal, never
  // faster. Halves are whole picoseconds, so that the time of the next rise is
  // known exactly once the fall before it is scheduled.
  longint cfg_rise_ps = -1;

  initial begin
    tnr_random jitter;
    int half_ps;
    #0;
    jitter = new(seed + 77);
    #(jitter.range(0, 37000) * 1.0e-3);
    forever begin
      half_ps = CFG_HALF_PS + jitter.range(0, 200);
      if (!cfg_clk)
        cfg_rise_ps = now_ps() + half_ps;
      #(half_ps * 1.0e-3);
      cfg_clk = ~cfg_clk;
    end
  end

  // a loop rather than an always block, because it waits inside the task
  initial
    forever begin
      @(posedge cfg_clk);
      if (auto_statistics && statistics_queue.size() > 0 && cfg_rst_n && rst_n) begin
        statistics_busy = 1;
        steps.check_statistics();
        statistics_busy = 0;
      end
    end

  initial begin
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    if ($test$plusargs("revision_b"))
      revision_b = 1;
    if ($test$plusargs("wide_search"))
      wide_search = 1;
    if ($test$plusargs("revision_c"))
      revision_c = 1;
    limit_x = vector_limit_x(wide_search);
    if ($value$plusargs("power_up=%s", power_up_order))
      ;
    if (test_name == "workload")
      watchdog_cycles = 600000;
    if (test_name == "full_size")
      watchdog_cycles = 3000000;
    random_start = test_name == "resets";
    if (!random_start) begin
      rst_n = 0;
      cfg_rst_n = 0;
    end

    pixel_random = new(seed * 16 + 1);
    vector_random = new(seed * 16 + 2);
    sink_random = new(seed * 16 + 3);
    content_random = new(seed * 16 + 4);
    register_random = new(seed * 16 + 5);
    test_random = new(seed * 16 + 6);
    wide_random = new(seed * 16 + 8);
    picture = new(seed * 7919);
    u_store.initialize(seed * 16 + 7, test_name == "full_size" ? MAX_HEIGHT : STORE_LINES);
    reset_shadow();
    if (wide_search)
      $display("tnr_tb: test %s, seed %0d, clk period %0.3f ns, revision B, wide search", test_name, seed, period_ns);
    else
      $display("tnr_tb: test %s, seed %0d, clk period %0.3f ns, revision %s", test_name, seed, period_ns,
               revision_c ? "C" : revision_b ? "B" : "A");
    if (wide_search && !revision_b)
      fatal("+wide_search needs +revision_b, because the wide range is a derivative of revision B");
    if (revision_c && (!revision_b || wide_search))
      fatal("+revision_c needs +revision_b and no +wide_search, because revision C is a respin of revision B alone");

    steps.power_up();
    if (random_start && power_up_order == "request_pending")
      steps.check_pending_outcome();
    if (random_start && (power_up_order == "random_request" || power_up_order == "rule"))
      steps.check_power_up_registers();

    case (test_name)
      "workload": steps.test_workload();
      "stalls": steps.test_stalls();
      "edges": steps.test_edges();
      "registers": steps.test_registers();
      "resets": steps.test_resets();
      "single": steps.test_single();
      "sticky": steps.test_sticky();
      "full_size": steps.test_full_size();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    if (wide_search)
      report_reach();

    if (unstalled_pixels == 0 && pixels_checked > 0)
      error("no pixel went through unstalled, so the latency was not measured");
    if (latency_value >= 0)
      $display("FIGURE latency_cycles %0d", latency_value);
    $display("FIGURE cycles %0d", edge_count);
    final_report();
    finish_bench();
  end

endmodule
