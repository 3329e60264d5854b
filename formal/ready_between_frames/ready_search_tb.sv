// Random run of the ready harness with scan_en toggled or held low
module ready_search_tb;

  localparam int unsigned CYCLES = 2000000;
  localparam int unsigned RESET_EVERY = 1000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [121:0] free = '0;
  logic         bad;
  logic [10:0]  lemma_bad;

  ready_proof u_harness (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .free      (free),
    .bad       (bad),
    .lemma_bad (lemma_bad)
  );

  initial begin
    forever #5 clk = !clk;
  end

  // Stimulus
  // Frames of one column and one stripe arrive with a pixel and a reference in
  // every cycle, and the output is ready in bursts. With +scan_toggle, scan_en
  // goes high and low in bursts of up to 40 cycles. The harness is reset every
  // 1000 cycles, because with the gates open a frame's last pixel can be lost
  // and the input then waits for ever.
  logic        scan_toggle;
  logic        ready_level = 1'b1;
  int unsigned ready_burst = 0;
  int unsigned scan_burst = 0;
  int unsigned stall_limit = 6;
  int unsigned cycles = 0;
  int unsigned frames = 0;
  int unsigned lemma_cycles = 0;

  initial begin
    scan_toggle = $test$plusargs("scan_toggle");
  end

  always @(negedge clk) begin
    free = {$urandom, $urandom, $urandom, $urandom};
    free[121] = 1'b1;
    free[120] = 1'b1;
    free[78:71] = 8'd1;
    free[70:64] = 7'd1;
    free[61] = 1'b1;
    free[40] = 1'b1;

    if (ready_burst == 0) begin
      ready_level = !ready_level;
      ready_burst = $urandom_range(1, ready_level ? 6 : stall_limit);
    end
    ready_burst = ready_burst - 1;
    free[0] = ready_level;

    if (scan_toggle) begin
      if (scan_burst == 0) begin
        scan_en = !scan_en;
        scan_burst = $urandom_range(1, 40);
      end
      scan_burst = scan_burst - 1;
    end

    if (cycles % RESET_EVERY == RESET_EVERY - 1) begin
      rst_n = 1'b0;
      stall_limit = $urandom_range(1, 13);
    end else begin
      rst_n = 1'b1;
    end
  end

  // Checks
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (rst_n && u_harness.frame_done) begin
      frames <= frames + 1;
    end
    if (rst_n && lemma_bad != '0) begin
      lemma_cycles <= lemma_cycles + 1;
    end
    if (rst_n && bad) begin
      $display("READY SEARCH REACHED the condition after %0d cycles (%0d frames done, scan_en %b)", cycles, frames, scan_en);
      $finish;
    end
    if (cycles == CYCLES) begin
      $display("READY SEARCH NOT REACHED in %0d cycles (%0d frames done, lemmas broken in %0d cycles)", cycles, frames, lemma_cycles);
      $finish;
    end
  end

endmodule
