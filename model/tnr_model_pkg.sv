// Bit-exact reference model of the temporal noise reducer and its register map.
package tnr_model_pkg;

  localparam int CURVE_DEPTH = 96;
  localparam int HISTOGRAM_BINS = 256;
  localparam int MIN_WIDTH = 64;
  localparam int MAX_WIDTH = 1920;
  localparam int MIN_HEIGHT = 32;
  localparam int MAX_HEIGHT = 1088;
  localparam int VECTOR_LIMIT_X = 80;
  localparam int WIDE_VECTOR_LIMIT_X = 208;
  localparam int VECTOR_LIMIT_Y = 28;

  // register addresses
  localparam int ADDRESS_ID = 8'h00;
  localparam int ADDRESS_CTRL = 8'h01;
  localparam int ADDRESS_STATUS = 8'h02;
  localparam int ADDRESS_WIDTH = 8'h03;
  localparam int ADDRESS_HEIGHT = 8'h04;
  localparam int ADDRESS_NOISE_MANUAL = 8'h05;
  localparam int ADDRESS_NOISE_LEVEL = 8'h06;
  localparam int ADDRESS_NOISE_EST = 8'h07;
  localparam int ADDRESS_HIST_CTRL = 8'h08;
  localparam int ADDRESS_INDEX_SHIFT = 8'h09;
  localparam int ADDRESS_STAT_CLAMP = 8'h0A;
  localparam int ADDRESS_STAT_CHROMA_LO = 8'h0B;
  localparam int ADDRESS_STAT_CHROMA_HI = 8'h0C;
  localparam int ADDRESS_FRAME_COUNT = 8'h0D;
  localparam int ADDRESS_HIST_INDEX = 8'h0E;
  localparam int ADDRESS_HIST_DATA = 8'h0F;
  localparam int ADDRESS_LUMA_CURVE = 8'h40;
  localparam int ADDRESS_CHROMA_CURVE = 8'hA0;

  // ID: block code, then the stepping (1 in revision A, 2 in revision B,
  // 3 in revision C, with bit 4 set for the wide search range)
  localparam int ID_BLOCK = 8'h7A;
  localparam int ID_WIDE_SEARCH = 8'h10;
  localparam int CTRL_ENABLE = 1;
  localparam int CTRL_BYPASS = 2;
  localparam int CTRL_NOISE_MANUAL = 4;
  localparam int STATUS_READY = 1;
  localparam int STATUS_BUSY = 2;
  localparam int STATUS_CLAMP_SEEN = 4;

  function automatic bit register_listed(int address);
    if (address >= ADDRESS_LUMA_CURVE && address < ADDRESS_LUMA_CURVE + CURVE_DEPTH)
      return 1;
    if (address >= ADDRESS_CHROMA_CURVE && address < ADDRESS_CHROMA_CURVE + CURVE_DEPTH)
      return 1;
    return address <= ADDRESS_HIST_DATA;
  endfunction

  // Bits that a write changes; zero for read-only and unlisted addresses.
  function automatic int register_write_mask(int address);
    if (address >= ADDRESS_LUMA_CURVE && address < ADDRESS_LUMA_CURVE + CURVE_DEPTH)
      return 16'h00FF;
    if (address >= ADDRESS_CHROMA_CURVE && address < ADDRESS_CHROMA_CURVE + CURVE_DEPTH)
      return 16'h00FF;
    case (address)
      ADDRESS_CTRL: return 16'h0007;
      ADDRESS_WIDTH: return 16'h07F8;
      ADDRESS_HEIGHT: return 16'h07F0;
      ADDRESS_NOISE_MANUAL: return 16'h00FF;
      ADDRESS_HIST_CTRL: return 16'hFF0F;
      ADDRESS_INDEX_SHIFT: return 16'h00FF;
      ADDRESS_HIST_INDEX: return 16'h00FF;
      default: return 0;
    endcase
  endfunction

  function automatic int id_value(bit revision_b, bit wide_search = 0, bit revision_c = 0);
    int stepping = revision_c ? 8'h03 : revision_b ? 8'h02 : 8'h01;
    return ID_BLOCK << 8 | (wide_search ? ID_WIDE_SEARCH : 0) | stepping;
  endfunction

  // Horizontal clamp of the vectors in quarter pixels
  function automatic int vector_limit_x(bit wide_search);
    return wide_search ? WIDE_VECTOR_LIMIT_X : VECTOR_LIMIT_X;
  endfunction

  function automatic int register_reset_value(int address, bit revision_b, bit wide_search = 0,
                                              bit revision_c = 0);
    case (address)
      ADDRESS_ID: return id_value(revision_b, wide_search, revision_c);
      ADDRESS_WIDTH: return 16'h0780;
      ADDRESS_HEIGHT: return 16'h0440;
      ADDRESS_NOISE_MANUAL: return 16;
      ADDRESS_NOISE_LEVEL: return 16;
      ADDRESS_HIST_CTRL: return 16'h8006;
      ADDRESS_INDEX_SHIFT: return 16'h009A;
      default: return 0;
    endcase
  endfunction

  function automatic string register_name(int address);
    if (address >= ADDRESS_LUMA_CURVE && address < ADDRESS_LUMA_CURVE + CURVE_DEPTH)
      return $sformatf("LUMA_CURVE[%0d]", address - ADDRESS_LUMA_CURVE);
    if (address >= ADDRESS_CHROMA_CURVE && address < ADDRESS_CHROMA_CURVE + CURVE_DEPTH)
      return $sformatf("CHROMA_CURVE[%0d]", address - ADDRESS_CHROMA_CURVE);
    case (address)
      ADDRESS_ID: return "ID";
      ADDRESS_CTRL: return "CTRL";
      ADDRESS_STATUS: return "STATUS";
      ADDRESS_WIDTH: return "WIDTH";
      ADDRESS_HEIGHT: return "HEIGHT";
      ADDRESS_NOISE_MANUAL: return "NOISE_MANUAL";
      ADDRESS_NOISE_LEVEL: return "NOISE_LEVEL";
      ADDRESS_NOISE_EST: return "NOISE_EST";
      ADDRESS_HIST_CTRL: return "HIST_CTRL";
      ADDRESS_INDEX_SHIFT: return "INDEX_SHIFT";
      ADDRESS_STAT_CLAMP: return "STAT_CLAMP";
      ADDRESS_STAT_CHROMA_LO: return "STAT_CHROMA_LO";
      ADDRESS_STAT_CHROMA_HI: return "STAT_CHROMA_HI";
      ADDRESS_FRAME_COUNT: return "FRAME_COUNT";
      ADDRESS_HIST_INDEX: return "HIST_INDEX";
      ADDRESS_HIST_DATA: return "HIST_DATA";
      default: return $sformatf("unlisted 0x%02h", address);
    endcase
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // Frame size that the block takes from the WIDTH and HEIGHT registers
  function automatic int frame_width(int width_register);
    return clamp(width_register & 16'h07F8, MIN_WIDTH, MAX_WIDTH);
  endfunction

  function automatic int frame_height(int height_register);
    return clamp(height_register & 16'h07F0, MIN_HEIGHT, MAX_HEIGHT);
  endfunction

  function automatic int noise_gain(int level);
    return 4096 / (level + 1);
  endfunction


  function automatic int absolute(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int pack_pixel(int luma, int chroma);
    return ((chroma & 10'h3FF) << 10) | (luma & 10'h3FF);
  endfunction

  function automatic int pixel_luma(int pixel);
    return pixel & 10'h3FF;
  endfunction

  function automatic int pixel_chroma(int pixel);
    return (pixel >> 10) & 10'h3FF;
  endfunction

  // Picture position of link position n: 8-wide columns of 16-line stripes
  function automatic int position_x(int position, int width);
    int column_index = position / 128;
    return 8 * (column_index % (width / 8)) + position % 8;
  endfunction

  function automatic int position_y(int position, int width);
    int column_index = position / 128;
    return 16 * (column_index / (width / 8)) + (position / 8) % 16;
  endfunction

  function automatic int vector_x_raw(int vector);
    int value = vector & 10'h3FF;
    return value >= 512 ? value - 1024 : value;
  endfunction

  function automatic int vector_y_raw(int vector);
    int value = (vector >> 10) & 8'hFF;
    return value >= 128 ? value - 256 : value;
  endfunction

  function automatic int pack_vector(int x, int y);
    return ((y & 8'hFF) << 10) | (x & 10'h3FF);
  endfunction

  // Deterministic random stream, the same in every simulator
  class tnr_random;
    protected longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      void'(next());
    endfunction

    function int unsigned next();
      longint unsigned mixed;
      state = state + 64'h9E3779B97F4A7C15;
      mixed = state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58476D1CE4E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D049BB133111EB;
      mixed = mixed ^ (mixed >> 31);
      return mixed[31:0];
    endfunction

    function int range(int low, int high);
      int unsigned span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // One frame through the block: inputs, the reference as the frame store
  // holds it, the settings in force, and every result that leaves the block.
  class tnr_frame_model;
    int width;
    int height;
    int columns;
    int pixel_count;
    int block_count;

    int input_pixels[];
    int vectors[];
    int reference[];
    int reference_reread[];

    int luma_curve[CURVE_DEPTH];
    int chroma_curve[CURVE_DEPTH];
    int luma_shift;
    int chroma_shift;
    int hist_shift;
    int percentile;
    int level;
    bit bypass;
    bit passthrough;
    bit revision_b;
    int limit_x;

    int output_pixels[];
    int luma_errors[];
    int luma_index[];
    int chroma_index[];
    int clamp_count;
    int chroma_above_count;
    int histogram[HISTOGRAM_BINS];
    int estimate;
    int gain;

    protected int vector_x[];
    protected int vector_y[];
    protected int reference_luma[];
    protected int reference_chroma[];
    protected bit reference_known[];

    function new(int picture_width, int picture_height);
      width = picture_width;
      height = picture_height;
      columns = width / 8;
      pixel_count = width * height;
      block_count = pixel_count / 64;
      input_pixels = new[pixel_count];
      reference = new[pixel_count];
      vectors = new[block_count];
      output_pixels = new[pixel_count];
      luma_errors = new[pixel_count];
      luma_index = new[pixel_count];
      chroma_index = new[pixel_count];
      vector_x = new[block_count];
      vector_y = new[block_count];
      reference_luma = new[pixel_count];
      reference_chroma = new[pixel_count];
      reference_known = new[pixel_count];
      luma_shift = 10;
      chroma_shift = 9;
      hist_shift = 6;
      percentile = 128;
      level = 16;
      limit_x = VECTOR_LIMIT_X;
      foreach (luma_curve[i]) begin
        luma_curve[i] = 0;
        chroma_curve[i] = 0;
      end
    endfunction

    function int block_of(int x, int y);
      return ((y / 16) * columns + x / 8) * 2 + (y % 16) / 8;
    endfunction

    function void set_vector(int block, int vector);
      vectors[block] = vector;
      vector_x[block] = clamp(vector_x_raw(vector), -limit_x, limit_x);
      vector_y[block] = clamp(vector_y_raw(vector), -VECTOR_LIMIT_Y, VECTOR_LIMIT_Y);
    endfunction

    function bit vector_clamped(int block);
      return vector_x[block] != vector_x_raw(vectors[block])
          || vector_y[block] != vector_y_raw(vectors[block]);
    endfunction

    // The store as the fetch for the pixel's stripe found it. Rows 16s-8 to
    // 16s+7 are fetched again for stripe s after stripe s-1 read them, so when
    // reference_reread holds those second reads, stripe s uses them.
    function int reference_word(int x, int y, int stripe);
      int index = y * width + x;
      if (reference_reread.size() == pixel_count && y < 16 * stripe + 8)
        return reference_reread[index];
      return reference[index];
    endfunction

    function int reference_luma_at(int x, int y, int stripe);
      return pixel_luma(reference_word(clamp(x, 0, width - 1), clamp(y, 0, height - 1), stripe));
    endfunction

    // Chroma of pair q, component 0 = Cb (even pixel), 1 = Cr (odd pixel)
    function int reference_chroma_at(int component, int pair, int y, int stripe);
      return pixel_chroma(reference_word(2 * clamp(pair, 0, width / 2 - 1) + component,
                                         clamp(y, 0, height - 1), stripe));
    endfunction

    // Motion-compensated bilinear reference of one pixel, with its own block's vector
    function void make_reference(int x, int y);
      int index = y * width + x;
      int block = block_of(x, y);
      int qx = 4 * x + vector_x[block];
      int qy = 4 * y + vector_y[block];
      int ix = qx >>> 2;
      int fx = qx & 3;
      int iy = qy >>> 2;
      int fy = qy & 3;
      int component = x & 1;
      int qc = 8 * (x >> 1) + vector_x[block];
      int pair = qc >>> 3;
      int fc = qc & 7;
      int stripe = y / 16;
      int y00, y01, y10, y11;
      int c00, c01, c10, c11;

      y00 = reference_luma_at(ix, iy, stripe);
      y01 = reference_luma_at(ix + 1, iy, stripe);
      y10 = reference_luma_at(ix, iy + 1, stripe);
      y11 = reference_luma_at(ix + 1, iy + 1, stripe);
      reference_luma[index] = ((y00 * (4 - fx) + y01 * fx) * (4 - fy)
                               + (y10 * (4 - fx) + y11 * fx) * fy + 8) >> 4;

      c00 = reference_chroma_at(component, pair, iy, stripe);
      c01 = reference_chroma_at(component, pair + 1, iy, stripe);
      c10 = reference_chroma_at(component, pair, iy + 1, stripe);
      c11 = reference_chroma_at(component, pair + 1, iy + 1, stripe);
      reference_chroma[index] = ((c00 * (8 - fc) + c01 * fc) * (4 - fy)
                                 + (c10 * (8 - fc) + c11 * fc) * fy + 16) >> 5;
      reference_known[index] = 1;
    endfunction

    function int reference_pixel(int x, int y);
      int index = y * width + x;
      if (!reference_known[index])
        make_reference(x, y);
      return pack_pixel(reference_luma[index], reference_chroma[index]);
    endfunction

    function int luma_difference(int x, int y);
      int reference_value = reference_pixel(x, y);
      return absolute(pixel_luma(input_pixels[y * width + x]) - pixel_luma(reference_value));
    endfunction

    function int chroma_difference(int x, int y);
      int reference_value = reference_pixel(x, y);
      return absolute(pixel_chroma(input_pixels[y * width + x]) - pixel_chroma(reference_value));
    endfunction

    // 3x3 luma and 3x1 chroma match errors, kept inside the pixel's 8x16 column
    function int luma_error(int x, int y);
      int column_left = x & ~7;
      int stripe_top = y & ~15;
      int sum = 0;
      for (int dy = -1; dy <= 1; dy++)
        for (int dx = -1; dx <= 1; dx++)
          sum += luma_difference(clamp(x + dx, column_left, column_left + 7),
                                 clamp(y + dy, stripe_top, stripe_top + 15));
      return sum;
    endfunction

    function int chroma_error(int x, int y);
      int column_left = x & ~7;
      int sum = 0;
      for (int dx = -1; dx <= 1; dx++)
        sum += chroma_difference(clamp(x + dx, column_left, column_left + 7), y);
      return sum;
    endfunction

    // Output pixel with the curves held in the model; records error and indices
    function int filter_pixel(int x, int y);
      int index = y * width + x;
      int error_luma = luma_error(x, y);
      int error_chroma = chroma_error(x, y);
      int index_luma = (error_luma * gain) >> luma_shift;
      int index_chroma = (error_chroma * gain) >> chroma_shift;
      int chroma_lookup;
      int factor_luma;
      int factor_chroma;
      int in_luma = pixel_luma(input_pixels[index]);
      int in_chroma = pixel_chroma(input_pixels[index]);
      int out_luma;
      int out_chroma;

      if (index_luma > CURVE_DEPTH - 1)
        index_luma = CURVE_DEPTH - 1;
      if (index_chroma > CURVE_DEPTH - 1)
        index_chroma = CURVE_DEPTH - 1;
      luma_errors[index] = error_luma;
      luma_index[index] = index_luma;
      chroma_index[index] = index_chroma;

      chroma_lookup = index_luma;
      if (revision_b && index_chroma > index_luma)
        chroma_lookup = index_chroma;
      factor_luma = luma_curve[index_luma];
      factor_chroma = chroma_curve[chroma_lookup];
      if (bypass || passthrough) begin
        factor_luma = 0;
        factor_chroma = 0;
      end

      out_luma = in_luma + ((factor_luma * (reference_luma[index] - in_luma) + 128) >>> 8);
      out_chroma = in_chroma + ((factor_chroma * (reference_chroma[index] - in_chroma) + 128) >>> 8);
      return pack_pixel(clamp(out_luma, 0, 1023), clamp(out_chroma, 0, 1023));
    endfunction

    // Whole frame: output, statistics, histogram and the next noise estimate
    function void compute();
      int block_sum[];
      int threshold;
      int cumulative;

      gain = noise_gain(level);
      clamp_count = 0;
      for (int block = 0; block < block_count; block++) begin
        set_vector(block, vectors[block]);
        if (vector_clamped(block))
          clamp_count++;
      end
      foreach (reference_known[i])
        reference_known[i] = 0;

      block_sum = new[block_count];
      chroma_above_count = 0;
      for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++) begin
          int index = y * width + x;
          int block = block_of(x, y);
          output_pixels[index] = filter_pixel(x, y);
          if (chroma_index[index] > luma_index[index])
            chroma_above_count++;
          block_sum[block] += luma_errors[index];
        end

      foreach (histogram[i])
        histogram[i] = 0;
      foreach (block_sum[block]) begin
        int bin = block_sum[block] >> hist_shift;
        histogram[bin > HISTOGRAM_BINS - 1 ? HISTOGRAM_BINS - 1 : bin]++;
      end

      // smallest bin whose running count passes the percentile of the blocks
      threshold = block_count * percentile;
      cumulative = 0;
      estimate = -1;
      for (int bin = 0; bin < HISTOGRAM_BINS && estimate < 0; bin++) begin
        cumulative += histogram[bin];
        if (256 * cumulative > threshold)
          estimate = bin;
      end
    endfunction

    // Outputs with other curves, for pixels in flight around a curve write
    function void filter_with_curves(int luma_table[CURVE_DEPTH], int chroma_table[CURVE_DEPTH],
                                     output int result[]);
      int saved_luma[CURVE_DEPTH] = luma_curve;
      int saved_chroma[CURVE_DEPTH] = chroma_curve;
      luma_curve = luma_table;
      chroma_curve = chroma_table;
      result = new[pixel_count];
      for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++)
          result[y * width + x] = filter_pixel(x, y);
      luma_curve = saved_luma;
      chroma_curve = saved_chroma;
    endfunction
  endclass

endpackage
