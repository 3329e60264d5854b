// Held words of the low-power derivative: the address generator of its RTL with the
// window bank 00's low macro modelled as one bit a word. Inputs are free after a reset.
// The other seven macros take the same generate block, so bank 00's low macro stands for
// them.
module held_words (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              frame_valid,
  input  logic [7:0]        frame_width_cols,
  input  logic [6:0]        frame_height_stripes,
  input  logic              frame_parity,
  input  logic              frame_passthrough,
  input  logic              vector_valid,
  input  logic signed [7:0] vector_x,
  input  logic signed [5:0] vector_y,
  input  logic              vector_first,
  input  logic [3:0]        columns_ahead,
  input  logic              ref_pop,
  input  logic              window_write,
  input  logic              window_write_row_parity,
  input  logic [7:0]        window_write_address,
  input  logic              write_bit
);

  logic [3:0]      bank_read_enable_lo;
  logic [3:0]      bank_read_enable_hi;
  logic [3:0][7:0] bank_read_address_lo;
  logic [3:0][7:0] bank_read_address_hi;
  logic            read_valid;

  tnr_agen u_agen (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .frame_valid             (frame_valid),
    .frame_width_cols        (frame_width_cols),
    .frame_height_stripes    (frame_height_stripes),
    .frame_parity            (frame_parity),
    .frame_passthrough       (frame_passthrough),
    .frame_take              (),
    .ref_width_cols          (),
    .ref_height_stripes      (),
    .ref_parity              (),
    .ref_passthrough         (),
    .vector_valid            (vector_valid),
    .vector_x                (vector_x),
    .vector_y                (vector_y),
    .vector_first            (vector_first),
    .vector_take             (),
    .columns_ahead           (columns_ahead),
    .column_finished         (),
    .ref_pop                 (ref_pop),
    .window_write            (window_write),
    .window_write_row_parity (window_write_row_parity),
    .window_write_address    (window_write_address),
    .bank_read_enable_lo     (bank_read_enable_lo),
    .bank_read_enable_hi     (bank_read_enable_hi),
    .bank_read_address_lo    (bank_read_address_lo),
    .bank_read_address_hi    (bank_read_address_hi),
    .read_valid              (read_valid),
    .read_row_select         (),
    .read_luma_select        (),
    .read_chroma_select      (),
    .read_component          (),
    .read_fraction_x         (),
    .read_fraction_y         ()
  );

  // Macro model: the output changes only on a read
  logic memory [256];
  logic read_bit;
  logic bank_write;

  assign bank_write = window_write && !window_write_row_parity;

  always_ff @(posedge clk) begin
    if (bank_write) begin
      memory[window_write_address] <= write_bit;
    end
    if (bank_read_enable_lo[0]) begin
      read_bit <= memory[bank_read_address_lo[0]];
    end
  end

  // The generator's own flag, joined to this wire by the proof script
  logic holding_probe;

  // Reset at the first step
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Properties
  // A read that B makes never meets a write of its word. The generator asserts this in
  // simulation (requested_word_not_written), and here it is assumed.
  logic checking;
  logic word_now;
  logic held_word_current;
  logic skipped_read_current;

  assign checking = started && rst_n;
  assign word_now = memory[bank_read_address_lo[0]];
  assign held_word_current = !(checking && holding_probe) || (read_bit == word_now);
  assign skipped_read_current = !(checking && read_valid && !bank_read_enable_lo[0]) || (read_bit == word_now);

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (checking) begin
      assume (!(read_valid && bank_write && (window_write_address == bank_read_address_lo[0])));
    end
    assert (held_word_current);
    assert (skipped_read_current);
  end

endmodule
