// Environment and assertions of the ready proof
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

  // Reset until the first clock edge
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // scan_en is low in functional use.
  always @* begin
    assume (!scan_en);
  end

  // Narrowed environment for short traces
  // The clock steps every step, and frames of one column and one stripe
  // arrive with a pixel, a reference and a ready noise estimator in every
  // cycle. The bits of free are vid_in_valid (121), vid_in_first (120),
  // ref_width_cols (78:71), ref_height_stripes (70:64), ref_valid (61) and
  // noise_ready (40), as in the harness's free_inputs_t.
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

  // Property at each clock edge
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!bad);
    end
  end

  // Lemmas in every step, reset included
`ifdef READY_PROOF_LEMMAS
  always @* begin
    assert (lemma_bad == 11'd0);
  end
`endif

endmodule
