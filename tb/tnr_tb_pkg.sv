// Stimulus frames and per-frame records of the tnr testbench.
package tnr_tb_pkg;
  import tnr_model_pkg::*;

  // Smooth test picture: random levels on a 16-pixel grid, bilinearly joined
  class scene;
    protected int seed;

    function new(int scene_seed);
      seed = scene_seed;
    endfunction

    protected function int grid_value(int gx, int gy, int plane);
      int unsigned hash = (gx * 32'h27D4EB2D) ^ (gy * 32'h165667B1) ^ (plane * 32'h9E3779B9) ^ seed;
      hash = (hash ^ (hash >> 15)) * 32'h85EBCA6B;
      hash = hash ^ (hash >> 13);
      return 120 + int'(hash % 780);
    endfunction

    function int sample(int x, int y, int plane);
      int gx = x >>> 4;
      int gy = y >>> 4;
      int fx = x & 15;
      int fy = y & 15;
      int top = grid_value(gx, gy, plane) * (16 - fx) + grid_value(gx + 1, gy, plane) * fx;
      int bottom = grid_value(gx, gy + 1, plane) * (16 - fx) + grid_value(gx + 1, gy + 1, plane) * fx;
      return (top * (16 - fy) + bottom * fy) >> 8;
    endfunction
  endclass

  // A frame as the sources send it: pixels and vectors in link order
  class source_frame;
    int identifier;
    int width;
    int height;
    int pixel_count;
    int block_count;
    int pixels[];
    int vectors[];

    function new(int frame_identifier, int picture_width, int picture_height);
      identifier = frame_identifier;
      width = picture_width;
      height = picture_height;
      pixel_count = width * height;
      block_count = pixel_count / 64;
      pixels = new[pixel_count];
      vectors = new[block_count];
    endfunction

    // Scene moved by (shift_x, shift_y) pixels plus noise; vectors point back by the motion
    function void fill(scene picture, tnr_random random_stream, int shift_x, int shift_y, int noise,
                       int wild_percent);
      for (int position = 0; position < pixel_count; position++) begin
        int x = position_x(position, width);
        int y = position_y(position, width);
        int luma = picture.sample(x - shift_x, y - shift_y, 0) + random_stream.range(-noise, noise);
        int chroma = picture.sample(x - shift_x, y - shift_y, 1 + (x & 1)) + random_stream.range(-noise, noise);
        if (random_stream.chance(1))
          luma = random_stream.range(0, 1023);
        pixels[position] = pack_pixel(clamp(luma, 0, 1023), clamp(chroma, 0, 1023));
      end
      for (int block = 0; block < block_count; block++) begin
        int vector_x = -4 * shift_x + random_stream.range(-3, 3);
        int vector_y = -4 * shift_y + random_stream.range(-3, 3);
        if (random_stream.chance(wild_percent)) begin
          vector_x = random_stream.range(-512, 511);
          vector_y = random_stream.range(-128, 127);
        end
        vectors[block] = pack_vector(vector_x, vector_y);
      end
    endfunction

    function int block_column(int block);
      return (block / 2) % (width / 8);
    endfunction

    function int block_stripe(int block);
      return (block / 2) / (width / 8);
    endfunction
  endclass

  // A frame as the block takes it after a reset: what was accepted, what
  // came out, the settings in force and the model's results
  class epoch_frame;
    int index;
    int identifier;
    int width;
    int height;
    int pixel_count;
    int block_count;
    int vector_offset;

    int pixels[];
    int accept_edge[];
    int accepted;
    int first_edge;
    int last_edge;

    int received[];
    int output_edge[];
    int outputs;
    int checked;
    int mismatches;

    int level;
    int luma_curve[CURVE_DEPTH];
    int chroma_curve[CURVE_DEPTH];
    int luma_shift;
    int chroma_shift;
    int hist_shift;
    int percentile;
    bit bypass;

    tnr_frame_model model;

    // curve write while the frame is in flight
    bit curve_changed;
    int curve_write_start;
    int curve_write_end;
    int new_luma_curve[CURVE_DEPTH];
    int new_chroma_curve[CURVE_DEPTH];
    int alternative[];
    bit switched;
    int new_curve_pixels;

    function new(int frame_index, int frame_identifier, int picture_width, int picture_height);
      index = frame_index;
      identifier = frame_identifier;
      width = picture_width;
      height = picture_height;
      pixel_count = width * height;
      block_count = pixel_count / 64;
      pixels = new[pixel_count];
      accept_edge = new[pixel_count];
      received = new[pixel_count];
      output_edge = new[pixel_count];
      accepted = 0;
      outputs = 0;
      checked = 0;
      mismatches = 0;
      curve_changed = 0;
      switched = 0;
      new_curve_pixels = 0;
      model = null;
    endfunction
  endclass

  // What the frame store returned to the fetch of one frame: each pixel's first
  // read and its latest read, since rows at a stripe turn are fetched twice
  class fill_record;
    int width;
    int height;
    int first_read[];
    int latest_read[];
    bit seen[];

    function new(int picture_width, int picture_height);
      width = picture_width;
      height = picture_height;
      first_read = new[width * height];
      latest_read = new[width * height];
      seen = new[width * height];
    endfunction
  endclass

  // One register-port transfer, queued for the master
  class register_command;
    bit write;
    int address;
    int data;
    int idle_cycles;
    bit immediate;
    bit started;
    int start_edge;
    longint start_ps;
    bit done;
    bit completed;
    int read_data;

    function new(bit command_write, int command_address, int command_data);
      write = command_write;
      address = command_address;
      data = command_data;
      idle_cycles = 0;
      immediate = 0;
      started = 0;
      start_edge = 0;
      start_ps = 0;
      done = 0;
      completed = 0;
      read_data = 0;
    endfunction
  endclass

endpackage
