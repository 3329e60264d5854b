// Two-flop synchronizer for one level signal
module tnr_bit_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic d,
  output logic q
);

  logic stage1_q;
  logic sync_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      stage1_q <= d;
      sync_q <= stage1_q;
    end
  end

  assign q = sync_q;

endmodule
