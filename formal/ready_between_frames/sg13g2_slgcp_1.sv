// Behaviour of the kit's clock gate for the proofs: a latch that is open while the clock is
// low takes the enable or the test enable, and the gated clock is the clock ANDed with it.
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule
