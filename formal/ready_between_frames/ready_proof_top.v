// Top of the proof: environment and properties of the harness ready_proof
//
// The harness is read by the SystemVerilog front end, which takes no formal
// statements, so the assumptions and assertions stand here. Defines:
//   READY_PROOF_LEMMAS     the harness's lemmas are asserted as well, in every
//                          step, so that k-induction proves them together
//   READY_PROOF_DIRECTED   a narrowed environment for a short bounded trace:
//                          the clock steps every step, and the smallest frames
//                          (one column of one stripe) arrive with pixels,
//                          references and a ready noise estimator in every cycle
//   READY_PROOF_SCAN_FREE  scan_en is left free (the test enable then opens
//                          every clock gate); otherwise it is held low, as in
//                          functional use
module ready_proof_top (
  input         clk,
  input         rst_n,
  input         scan_en,
  input [121:0] free
);

  wire bad;
  wire [10:0] lemma_bad;

  ready_proof u_harness (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .free      (free),
    .bad       (bad),
    .lemma_bad (lemma_bad)
  );

  // The proof starts in reset, which is held until the first clock edge.
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (!rst_n);
    end
  end

`ifndef READY_PROOF_SCAN_FREE
  always @* begin
    assume (!scan_en);
  end
`endif

  // Bits of free, from the harness's free_inputs_t: vid_in_valid 121,
  // vid_in_first 120, ref_width_cols 78:71, ref_height_stripes 70:64,
  // ref_valid 61, noise_ready 40.
`ifdef READY_PROOF_DIRECTED
  reg clk_q = 1'b0;

  always @($global_clock) begin
    clk_q <= clk;
  end

  always @* begin
    assume (clk != clk_q);
    assume (free[121]);
    assume (free[120]);
    assume (free[78:71] == 8'd1);
    assume (free[70:64] == 7'd1);
    assume (free[61]);
    assume (free[40]);
  end
`endif

  // The property, at each rising clock edge out of reset
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!bad);
    end
  end

  // The lemmas are properties of registers, and hold in every step, reset included.
`ifdef READY_PROOF_LEMMAS
  always @* begin
    assert (lemma_bad == 11'd0);
  end
`endif

endmodule
