// ============================================================================
// ame_satd.sv : candidate SATD accumulator
// ============================================================================

module ame_satd (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              stall,

  input  logic [3:0][14:0]  coefficients,
  input  logic              accumulate,
  input  logic              first,
  input  logic              last,

  output logic [23:0]       satd,
  output logic              satd_valid
);

  // ==========================================================================
  // Sum of magnitudes
  // ==========================================================================

  // The accumulator holds twice the SATD. A subblock's sum of |T| is even
  // (it has the parity of 16 D[0][0]), so (sum + 1) >> 1 is sum >> 1 and
  // the halving can wait for the candidate's total. |T| is (T ^ s) + s.
  logic [24:0] sum;
  logic [24:0] sum_next;

  always_comb begin
    sum_next = first ? 25'd0 : sum;
    for (int b = 0; b < 4; b++) begin
      sum_next = sum_next + 25'(coefficients[b] ^ {15{coefficients[b][14]}}) + 25'(coefficients[b][14]);
    end
  end

  // ==========================================================================
  // Accumulator and result
  // ==========================================================================

  logic sum_clk;

  ame_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      ((accumulate & ~stall) | rst),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= sum_next;
  end

  assign satd = sum[24:1];

  logic valid_clk;

  ame_clock_gate u_gate_valid (
    .clk         (clk),
    .enable      (~stall | rst),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (rst) begin
      satd_valid <= 1'b0;
    end else begin
      satd_valid <= accumulate & last;
    end
  end

endmodule
