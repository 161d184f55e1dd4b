// Two-stage reset synchronizer with a test-mode bypass.
module niu_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Both edges of the reset are synchronized, because no flop in the block
  // has an asynchronous reset. Scan drives the reset pin directly.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  assign rst_n = test_mode ? rst_n_async : stage2;

endmodule
