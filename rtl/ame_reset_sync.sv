// ============================================================================
// ame_reset_sync.sv : two-stage reset synchronizer, active-high output
// ============================================================================

module ame_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic stage1;
  logic stage2;

  // Plain flops: the domain resets synchronously two edges after the pin
  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  assign rst = ~stage2;

endmodule
