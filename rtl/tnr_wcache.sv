// Window cache: four banks of pixel pairs, each a 32-bit and a 16-bit macro
module tnr_wcache
  import tnr_pkg::*;
(
  input  logic                        clk,

  input  logic                        window_write,
  input  logic                        window_write_row_parity,
  input  logic [7:0]                  window_write_address,
  input  logic [PAIR_BITS-1:0]        window_write_even,
  input  logic [PAIR_BITS-1:0]        window_write_odd,

  input  logic [3:0]                  bank_read_enable_lo,
  input  logic [3:0]                  bank_read_enable_hi,
  input  logic [3:0][7:0]             bank_read_address_lo,
  input  logic [3:0][7:0]             bank_read_address_hi,

  output logic [3:0][PAIR_BITS-1:0]   bank_read_data
);

  // Write enables by row parity
  logic [3:0] bank_write;

  assign bank_write[0] = window_write && !window_write_row_parity;
  assign bank_write[1] = window_write && !window_write_row_parity;
  assign bank_write[2] = window_write && window_write_row_parity;
  assign bank_write[3] = window_write && window_write_row_parity;

  // Bits [39:32] of a pair word go to the low byte of the 16-bit macro, whose
  // high byte is written as zero and never read.
  logic [PAIR_BITS-1:0] bank_write_data [4];
  logic [3:0][31:0]     macro_data_lo;
  logic [3:0][15:0]     macro_data_hi;

  assign bank_write_data[0] = window_write_even;
  assign bank_write_data[1] = window_write_odd;
  assign bank_write_data[2] = window_write_even;
  assign bank_write_data[3] = window_write_odd;

  // Banks {row parity}{pair parity}
  tnr_sram_2p_256x32 u_bank00_lo (
    .clk           (clk),
    .write_enable  (bank_write[0]),
    .write_address (window_write_address),
    .write_data    (bank_write_data[0][31:0]),
    .read_enable   (bank_read_enable_lo[0]),
    .read_address  (bank_read_address_lo[0]),
    .read_data     (macro_data_lo[0])
  );

  tnr_sram_2p_256x16 u_bank00_hi (
    .clk           (clk),
    .write_enable  (bank_write[0]),
    .write_address (window_write_address),
    .write_data    ({8'd0, bank_write_data[0][39:32]}),
    .read_enable   (bank_read_enable_hi[0]),
    .read_address  (bank_read_address_hi[0]),
    .read_data     (macro_data_hi[0])
  );

  tnr_sram_2p_256x32 u_bank01_lo (
    .clk           (clk),
    .write_enable  (bank_write[1]),
    .write_address (window_write_address),
    .write_data    (bank_write_data[1][31:0]),
    .read_enable   (bank_read_enable_lo[1]),
    .read_address  (bank_read_address_lo[1]),
    .read_data     (macro_data_lo[1])
  );

  tnr_sram_2p_256x16 u_bank01_hi (
    .clk           (clk),
    .write_enable  (bank_write[1]),
    .write_address (window_write_address),
    .write_data    ({8'd0, bank_write_data[1][39:32]}),
    .read_enable   (bank_read_enable_hi[1]),
    .read_address  (bank_read_address_hi[1]),
    .read_data     (macro_data_hi[1])
  );

  tnr_sram_2p_256x32 u_bank10_lo (
    .clk           (clk),
    .write_enable  (bank_write[2]),
    .write_address (window_write_address),
    .write_data    (bank_write_data[2][31:0]),
    .read_enable   (bank_read_enable_lo[2]),
    .read_address  (bank_read_address_lo[2]),
    .read_data     (macro_data_lo[2])
  );

  tnr_sram_2p_256x16 u_bank10_hi (
    .clk           (clk),
    .write_enable  (bank_write[2]),
    .write_address (window_write_address),
    .write_data    ({8'd0, bank_write_data[2][39:32]}),
    .read_enable   (bank_read_enable_hi[2]),
    .read_address  (bank_read_address_hi[2]),
    .read_data     (macro_data_hi[2])
  );

  tnr_sram_2p_256x32 u_bank11_lo (
    .clk           (clk),
    .write_enable  (bank_write[3]),
    .write_address (window_write_address),
    .write_data    (bank_write_data[3][31:0]),
    .read_enable   (bank_read_enable_lo[3]),
    .read_address  (bank_read_address_lo[3]),
    .read_data     (macro_data_lo[3])
  );

  tnr_sram_2p_256x16 u_bank11_hi (
    .clk           (clk),
    .write_enable  (bank_write[3]),
    .write_address (window_write_address),
    .write_data    ({8'd0, bank_write_data[3][39:32]}),
    .read_enable   (bank_read_enable_hi[3]),
    .read_address  (bank_read_address_hi[3]),
    .read_data     (macro_data_hi[3])
  );

  // Read-data registers beside the macros
  // Nothing but these registers may follow a macro output: the data arrive
  // 5.3 ns after the clock at the slow corner.
  // verilator lint_off UNUSEDSIGNAL
  logic unused_high_bytes;
  assign unused_high_bytes = ^{macro_data_hi[3][15:8], macro_data_hi[2][15:8], macro_data_hi[1][15:8], macro_data_hi[0][15:8]};
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read_data[bank] <= {macro_data_hi[bank][7:0], macro_data_lo[bank]};
    end
  end

endmodule
