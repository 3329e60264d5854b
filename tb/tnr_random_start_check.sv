`timescale 1ns/1ps
// Start values of the block in a run from a random start, bound into tnr_tb
module tnr_random_start_check;

  // Memory words and curve entries that are not 0 before the first clk edge
  `define TNR_COUNT_WORDS(NAME, ARRAY) \
    count = 0; \
    for (int word = 0; word < $size(ARRAY); word++) \
      if (ARRAY[word] != 0) \
        count++; \
    $display("random start: %s, %0d of %0d words not 0, word 5 is 0x%0h", NAME, count, $size(ARRAY), ARRAY[5]); \
    if (count < $size(ARRAY) * 15 / 16) \
      $error("random start: %s has only %0d of %0d words not 0", NAME, count, $size(ARRAY));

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

  // Register request that the cfg_clk side holds when each reset is first
  // asserted, and clk-side accesses after rst_n. The resets' own updates are
  // nonblocking, so the request read here is the one from before them.
  bit expect_pending = 0;
  bit expect_held = 0;
  bit cfg_reset_done = 0;
  int release_edge = -1;

  // On A, B and the derivatives the orders request_pending and random_request
  // must find a request pending when cfg_rst_n is first asserted after rst_n.
  // Revision C clears a request from the start state with rst_n, so there
  // random_request must find one held when rst_n is first asserted, and rst_n
  // must end before cfg_rst_n is first asserted. The order rule must find a
  // request held at the first rst_n, and cfg_rst_n asserted inside it.
  initial begin
    #0.002;
    expect_pending = tnr_tb.power_up_order == "request_pending"
                     || (tnr_tb.power_up_order == "random_request" && !tnr_tb.revision_c);
    expect_held = tnr_tb.power_up_order == "rule"
                  || (tnr_tb.power_up_order == "random_request" && tnr_tb.revision_c);
  end

  bit clk_reset_done = 0;

  always @(negedge tnr_tb.rst_n)
    if (!clk_reset_done) begin
      clk_reset_done = 1;
      $display("random start: rst_n first asserted with cfg_rst_n %0b; cfg_clk side request %0b, release %0b, held write %0b, address 0x%02h, data 0x%04h",
               tnr_tb.cfg_rst_n, tnr_tb.dut.u_regs.cfg_request_q, tnr_tb.dut.u_regs.cfg_release_q,
               tnr_tb.dut.u_regs.cfg_write_q, tnr_tb.dut.u_regs.cfg_address_q, tnr_tb.dut.u_regs.cfg_write_data_q);
      if (expect_held && !(tnr_tb.cfg_rst_n === 1'b1 && tnr_tb.dut.u_regs.cfg_request_q === 1'b1))
        $error("random start: no request held on the cfg_clk side when rst_n was first asserted");
    end

  // The power-up rule of A, B and the derivatives holds when cfg_rst_n is
  // first asserted no later than rst_n is first released
  bit rule_broken = 0;

  always @(posedge tnr_tb.rst_n)
    if (clk_reset_done) begin
      if (release_edge < 0 && !cfg_reset_done)
        rule_broken = 1;
      release_edge = tnr_tb.edge_count;
    end

  always @(negedge tnr_tb.cfg_rst_n)
    if (!cfg_reset_done) begin
      cfg_reset_done = 1;
      $display("random start: cfg_rst_n first asserted with rst_n %0b, %0d clk edges after its release; cfg_clk side request %0b, held write %0b, address 0x%02h, data 0x%04h",
               tnr_tb.rst_n, tnr_tb.edge_count - release_edge, tnr_tb.dut.u_regs.cfg_request_q,
               tnr_tb.dut.u_regs.cfg_write_q, tnr_tb.dut.u_regs.cfg_address_q, tnr_tb.dut.u_regs.cfg_write_data_q);
      if (expect_pending && !(tnr_tb.rst_n === 1'b1 && release_edge >= 0 && tnr_tb.dut.u_regs.cfg_request_q === 1'b1))
        $error("random start: no request pending on the cfg_clk side when cfg_rst_n was first asserted after rst_n");
      if (expect_held && tnr_tb.power_up_order == "random_request" && !(tnr_tb.rst_n === 1'b1 && release_edge >= 0))
        $error("random start: cfg_rst_n was first asserted before rst_n had ended");
      if (tnr_tb.power_up_order == "rule" && !(tnr_tb.rst_n === 1'b0 && clk_reset_done))
        $error("random start: cfg_rst_n was first asserted outside rst_n, against the power-up rule");
    end

  // An access of the clk side after rst_n's first release must belong to a
  // transfer of the master. A transfer that cfg_rst_n cuts can still be
  // performed up to two clk edges later, while the request synchronizer
  // drains, so three edges of grace are given. Revision C must never perform
  // another access. A, B and the derivatives may do so from the power-up
  // state of the cfg_clk side only where the power-up rule is broken, and
  // there the access is only shown.
  localparam int ACCESS_GRACE_EDGES = 3;
  int master_idle_edges = 0;
  int phantom_accesses = 0;

  always @(posedge tnr_tb.clk) begin
    if (tnr_tb.master_active)
      master_idle_edges = 0;
    else
      master_idle_edges++;
    if (release_edge >= 0 && tnr_tb.rst_n === 1'b1 && tnr_tb.dut.clk_reset_n === 1'b1
        && tnr_tb.dut.u_regs.access === 1'b1 && master_idle_edges > ACCESS_GRACE_EDGES) begin
      phantom_accesses++;
      $display("random start: clk side performs a %s of address 0x%02h, data 0x%04h, %0d clk edges after rst_n ended, %s, with no transfer of the master",
               tnr_tb.dut.u_regs.cfg_write_q ? "write" : "read", tnr_tb.dut.u_regs.cfg_address_q,
               tnr_tb.dut.u_regs.cfg_write_data_q, tnr_tb.edge_count - release_edge,
               cfg_reset_done ? "after the first cfg_rst_n" : "before the first cfg_rst_n");
      if (phantom_accesses == 1 && (tnr_tb.revision_c || !rule_broken))
        $error("random start: the clk side performed an access that no master made");
    end
  end

endmodule

bind tnr_tb tnr_random_start_check u_random_start_check();
