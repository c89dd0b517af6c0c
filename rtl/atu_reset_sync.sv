// Two-flop reset synchronizer. Assertion is synchronized as well as release,
// so no flop downstream sees a reset edge between clock edges.
module atu_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= rst_async_n;
    stage2_n <= stage1_n;
  end

  assign rst_sync_n = stage2_n;

endmodule
