// Reset synchronizer, asynchronous assert and synchronous release
module tnr_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Scan drives the reset straight from the pin so that it is controllable.
  assign reset_out_n = test_mode ? reset_in_n : stage2_q;

endmodule
