// Shared sizes and register map of the noise reducer
package tnr_pkg;

  // Curves
  localparam int CURVE_DEPTH = 96;
  localparam int INDEX_BITS = $clog2(CURVE_DEPTH);

  // Test
  localparam int SCAN_CHAINS = 9;

  // Picture limits
  localparam int MAX_WIDTH = 1920;
  localparam int MIN_WIDTH = 64;
  localparam int MAX_HEIGHT = 1088;
  localparam int MIN_HEIGHT = 32;

  // Link widths
  localparam int PIXEL_BITS = 20;
  localparam int SAMPLE_BITS = 10;
  localparam int BEAT_BITS = 80;
  localparam int PAIR_BITS = 40;

  // Register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_WIDTH = 8'h03;
  localparam logic [7:0] ADDR_HEIGHT = 8'h04;
  localparam logic [7:0] ADDR_NOISE_MANUAL = 8'h05;
  localparam logic [7:0] ADDR_NOISE_LEVEL = 8'h06;
  localparam logic [7:0] ADDR_NOISE_EST = 8'h07;
  localparam logic [7:0] ADDR_HIST_CTRL = 8'h08;
  localparam logic [7:0] ADDR_INDEX_SHIFT = 8'h09;
  localparam logic [7:0] ADDR_STAT_CLAMP = 8'h0A;
  localparam logic [7:0] ADDR_STAT_CHROMA_LO = 8'h0B;
  localparam logic [7:0] ADDR_STAT_CHROMA_HI = 8'h0C;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h0D;
  localparam logic [7:0] ADDR_HIST_INDEX = 8'h0E;
  localparam logic [7:0] ADDR_HIST_DATA = 8'h0F;
  localparam logic [7:0] ADDR_LUMA_CURVE = 8'h40;
  localparam logic [7:0] ADDR_CHROMA_CURVE = 8'hA0;

  // ID: block code, and the stepping, which is set in metal
  localparam logic [7:0] ID_BLOCK = 8'h7A;
  localparam logic [7:0] ID_REVISION = 8'h01;

  // Reset values
  localparam logic [10:0] WIDTH_RESET = 11'd1920;
  localparam logic [10:0] HEIGHT_RESET = 11'd1088;
  localparam logic [7:0] NOISE_MANUAL_RESET = 8'd16;
  localparam logic [3:0] HIST_SHIFT_RESET = 4'd6;
  localparam logic [7:0] PERCENTILE_RESET = 8'd128;
  localparam logic [3:0] LUMA_SHIFT_RESET = 4'd10;
  localparam logic [3:0] CHROMA_SHIFT_RESET = 4'd9;

endpackage
