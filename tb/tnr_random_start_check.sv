`timescale 1ns/1ps
// Start values of the block in a run from a random start, bound into tnr_tb
module tnr_random_start_check;

  // Memory words and curve entries that are not 0 before the first clk edge
  `define TNR_COUNT_WORDS(NAME, ARRAY) \
    count = 0; \
    for (int word = 0; word < 256; word++) \
      if (ARRAY[word] != 0) \
        count++; \
    $display("random start: %s, %0d of 256 words not 0, word 5 is 0x%0h", NAME, count, ARRAY[5]); \
    if (count < 240) \
      $error("random start: %s has only %0d of 256 words not 0", NAME, count);

  initial begin
    int count;
    int entries;
    #0.001;

    `TNR_COUNT_WORDS("prefetch lo", tnr_tb.dut.u_fill.u_prefetch_lo.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr)
    `TNR_COUNT_WORDS("prefetch mid", tnr_tb.dut.u_fill.u_prefetch_mid.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr)
    `TNR_COUNT_WORDS("prefetch hi", tnr_tb.dut.u_fill.u_prefetch_hi.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr)
    `TNR_COUNT_WORDS("bank 00 lo", tnr_tb.dut.u_wcache.u_bank00_lo.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr)
    `TNR_COUNT_WORDS("bank 00 hi", tnr_tb.dut.u_wcache.u_bank00_hi.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr)
    `TNR_COUNT_WORDS("bank 01 lo", tnr_tb.dut.u_wcache.u_bank01_lo.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr)
    `TNR_COUNT_WORDS("bank 01 hi", tnr_tb.dut.u_wcache.u_bank01_hi.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr)
    `TNR_COUNT_WORDS("bank 10 lo", tnr_tb.dut.u_wcache.u_bank10_lo.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr)
    `TNR_COUNT_WORDS("bank 10 hi", tnr_tb.dut.u_wcache.u_bank10_hi.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr)
    `TNR_COUNT_WORDS("bank 11 lo", tnr_tb.dut.u_wcache.u_bank11_lo.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr)
    `TNR_COUNT_WORDS("bank 11 hi", tnr_tb.dut.u_wcache.u_bank11_hi.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr)
    `TNR_COUNT_WORDS("histogram", tnr_tb.dut.u_noise.u_histogram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory)

    // curve entries, 1,536 flops behind clock gates
    entries = 0;
    for (int entry = 0; entry < tnr_model_pkg::CURVE_DEPTH; entry++) begin
      if (tnr_tb.dut.u_blend.luma_curve[entry] != 0)
        entries++;
      if (tnr_tb.dut.u_blend.chroma_curve[entry] != 0)
        entries++;
    end
    $display("random start: curves, %0d of %0d entries not 0", entries, 2 * tnr_model_pkg::CURVE_DEPTH);
    if (entries < 2 * tnr_model_pkg::CURVE_DEPTH * 9 / 10)
      $error("random start: only %0d curve entries are not 0", entries);

    // registers with a reset, shown for the record
    $display("random start: fill credits %0d (256 after reset), CTRL %0d, WIDTH %0d, frame count %0d, pixel stage 12 0x%0h",
             tnr_tb.dut.u_fill.credits_q, tnr_tb.dut.u_regs.ctrl_q, tnr_tb.dut.u_regs.width_q,
             tnr_tb.dut.u_blend.frame_count_q, tnr_tb.dut.u_blend.luma_q[12]);
  end

  `undef TNR_COUNT_WORDS

endmodule

bind tnr_tb tnr_random_start_check u_random_start_check();
