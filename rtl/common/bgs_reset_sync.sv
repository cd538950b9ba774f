// Reset synchronizer, bypassed in test mode
module bgs_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  // The kit's scan flops have no reset, so the reset is sampled like data. The test-mode
  // bypass sits in front of the second stage rather than behind it: synthesis then cannot
  // merge it into the logic that the reset drives, and the timer sees test_mode block the
  // pin's path in functional mode. Both flops stay off the chains.
  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= reset_in_n;
    stage2_n <= test_mode ? reset_in_n : stage1_n;
  end

  assign reset_out_n = stage2_n;

endmodule
