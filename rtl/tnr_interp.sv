// Sample select, bilinear interpolation and reference FIFO
//
// The select codes from the address generator travel beside the window read
// and pick the 2x2 luma and chroma neighbourhoods out of the four bank words.
// Luma is weighted in quarter pixels, chroma in eighth pairs horizontally and
// quarter lines vertically, horizontally first, then vertically with rounding.
// Results queue in a 16-entry FIFO whose space the generator reserves at issue.
module tnr_interp
  import tnr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        read_valid,
  input  logic [1:0]                  read_row_select,
  input  logic [3:0]                  read_luma_select,
  input  logic [1:0]                  read_chroma_select,
  input  logic                        read_component,
  input  logic [2:0]                  read_fraction_x,
  input  logic [1:0]                  read_fraction_y,

  input  logic [3:0][PAIR_BITS-1:0]   bank_read_data,

  output logic                        ref_valid,
  output logic [SAMPLE_BITS-1:0]      ref_luma,
  output logic [SAMPLE_BITS-1:0]      ref_chroma,
  input  logic                        ref_pop
);

  localparam int SELECT_BITS = 14;

  // Select codes wait for the macro read and the read-data registers
  logic                   wait_valid_q [2];
  logic [SELECT_BITS-1:0] wait_select_q [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid_q[0] <= 1'b0;
      wait_valid_q[1] <= 1'b0;
    end else begin
      wait_valid_q[0] <= read_valid;
      wait_valid_q[1] <= wait_valid_q[0];
    end
  end

  always_ff @(posedge clk) begin
    wait_select_q[0] <= {read_fraction_y, read_fraction_x, read_component, read_chroma_select, read_luma_select, read_row_select};
    wait_select_q[1] <= wait_select_q[0];
  end

  logic [1:0] row_select;
  logic [3:0] luma_select;
  logic [1:0] chroma_select;
  logic       component;
  logic [2:0] fraction_x;
  logic [1:0] fraction_y;

  assign {fraction_y, fraction_x, component, chroma_select, luma_select, row_select} = wait_select_q[1];

  // Select
  // Bank index {row parity, pair parity}. A luma code is {pair parity, pixel
  // in pair}; a chroma code is the pair parity, and the component picks Cb or Cr.
  logic [SAMPLE_BITS-1:0] luma_sample [2][2];
  logic [SAMPLE_BITS-1:0] chroma_sample [2][2];

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int side = 0; side < 2; side++) begin
        luma_sample[row][side] = bank_read_data[{row_select[row], luma_select[2 * side + 1]}][SAMPLE_BITS * luma_select[2 * side] +: SAMPLE_BITS];
        chroma_sample[row][side] = bank_read_data[{row_select[row], chroma_select[side]}][2 * SAMPLE_BITS + SAMPLE_BITS * component +: SAMPLE_BITS];
      end
    end
  end

  // Weights are formed beside the select, so that every product starts from
  // registers.
  logic                   select_valid_q;
  logic [SAMPLE_BITS-1:0] luma_sample_q [2][2];
  logic [SAMPLE_BITS-1:0] chroma_sample_q [2][2];
  logic [2:0]             luma_weight_q [2];
  logic [3:0]             chroma_weight_q [2];
  logic [1:0]             select_fraction_y_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid_q <= 1'b0;
    end else begin
      select_valid_q <= wait_valid_q[1];
    end
  end

  always_ff @(posedge clk) begin
    luma_sample_q <= luma_sample;
    chroma_sample_q <= chroma_sample;
    luma_weight_q[0] <= 3'd4 - {1'b0, fraction_x[1:0]};
    luma_weight_q[1] <= {1'b0, fraction_x[1:0]};
    chroma_weight_q[0] <= 4'd8 - {1'b0, fraction_x};
    chroma_weight_q[1] <= {1'b0, fraction_x};
    select_fraction_y_q <= fraction_y;
  end

  // Horizontal interpolation
  // Luma: Y0 * (4 - fx) + Y1 * fx, at most 4092. Chroma: C0 * (8 - fc) + C1 * fc,
  // at most 8184.
  logic        horizontal_valid_q;
  logic [11:0] luma_horizontal_q [2];
  logic [12:0] chroma_horizontal_q [2];
  logic [2:0]  vertical_weight_q [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horizontal_valid_q <= 1'b0;
    end else begin
      horizontal_valid_q <= select_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      luma_horizontal_q[row] <= 12'(luma_sample_q[row][0]) * 12'(luma_weight_q[0]) + 12'(luma_sample_q[row][1]) * 12'(luma_weight_q[1]);
      chroma_horizontal_q[row] <= 13'(chroma_sample_q[row][0]) * 13'(chroma_weight_q[0]) + 13'(chroma_sample_q[row][1]) * 13'(chroma_weight_q[1]);
    end
    vertical_weight_q[0] <= 3'd4 - {1'b0, select_fraction_y_q};
    vertical_weight_q[1] <= {1'b0, select_fraction_y_q};
  end

  // Vertical interpolation and rounding, straight into the FIFO
  // Luma: (H0 * (4 - fy) + H1 * fy + 8) >> 4, below 2^14. Chroma: the same
  // + 16 >> 5, below 2^15.
  logic [13:0] luma_sum;
  logic [14:0] chroma_sum;

  assign luma_sum = 14'(luma_horizontal_q[0]) * 14'(vertical_weight_q[0]) + 14'(luma_horizontal_q[1]) * 14'(vertical_weight_q[1]) + 14'd8;
  assign chroma_sum = 15'(chroma_horizontal_q[0]) * 15'(vertical_weight_q[0]) + 15'(chroma_horizontal_q[1]) * 15'(vertical_weight_q[1]) + 15'd16;

  // Reference FIFO
  logic [2 * SAMPLE_BITS-1:0] fifo_entry_q [16];
  logic [3:0]                 write_pointer_q;
  logic [3:0]                 read_pointer_q;
  logic [4:0]                 fifo_count_q;
  logic [4:0]                 fifo_count_next;

  always_ff @(posedge clk) begin
    if (horizontal_valid_q) begin
      fifo_entry_q[write_pointer_q] <= {10'(chroma_sum >> 5), 10'(luma_sum >> 4)};
    end
  end

  assign fifo_count_next = fifo_count_q + {4'd0, horizontal_valid_q} - {4'd0, ref_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      fifo_count_q <= '0;
      ref_valid <= 1'b0;
    end else begin
      if (horizontal_valid_q) begin
        write_pointer_q <= write_pointer_q + 4'd1;
      end
      if (ref_pop) begin
        read_pointer_q <= read_pointer_q + 4'd1;
      end
      fifo_count_q <= fifo_count_next;
      ref_valid <= (fifo_count_next != 5'd0);
    end
  end

  assign {ref_chroma, ref_luma} = fifo_entry_q[read_pointer_q];

  // The generator's credit keeps the FIFO from overflowing
  logic in_reset;

  assign in_reset = !rst_n;

  fifo_no_overflow : assert property (
    @(posedge clk) disable iff (in_reset)
    horizontal_valid_q |-> (fifo_count_q < 5'd16)
  );

  fifo_no_underflow : assert property (
    @(posedge clk) disable iff (in_reset)
    ref_pop |-> ref_valid
  );

endmodule
