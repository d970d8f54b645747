// ============================================================================
// ame_hadamard.sv : source difference and 4x4 Hadamard transform
// ============================================================================

module ame_hadamard (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              stall,
  input  logic              run,

  input  logic [39:0]       src_row,
  input  logic [3:0][9:0]   prediction,

  input  logic              row_load,
  input  logic [1:0]        output_row,

  output logic [3:0][14:0]  coefficients
);

  // ==========================================================================
  // Source row
  // ==========================================================================

  logic            pipe_clk;
  logic [3:0][9:0] source;

  ame_clock_gate u_gate_pipe (
    .clk         (clk),
    .enable      ((run & ~stall) | rst),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    source <= src_row;
  end

  // ==========================================================================
  // Row transform
  // ==========================================================================

  logic [3:0][12:0] difference;
  logic [3:0][12:0] pair;
  logic [3:0][12:0] row_next;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      difference[c] = 13'(source[c]) - 13'(prediction[c]);
    end
  end

  assign pair[0] = difference[0] + difference[1];
  assign pair[1] = difference[0] - difference[1];
  assign pair[2] = difference[2] + difference[3];
  assign pair[3] = difference[2] - difference[3];

  assign row_next[0] = pair[0] + pair[2];
  assign row_next[1] = pair[1] + pair[3];
  assign row_next[2] = pair[0] - pair[2];
  assign row_next[3] = pair[1] - pair[3];

  // Rows 0 to 3 of a subblock shift in, so that row q ends at place 3 - q
  logic                  store_clk;
  logic [3:0][3:0][12:0] rows;

  ame_clock_gate u_gate_store (
    .clk         (clk),
    .enable      ((row_load & ~stall) | rst),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    rows[0] <= row_next;
    for (int i = 1; i < 4; i++) begin
      rows[i] <= rows[i - 1];
    end
  end

  // ==========================================================================
  // Column transform
  // ==========================================================================

  // Output row a, one a cycle: T[a][b] sums row q with the sign of M[a][q],
  // which is minus where a & q has odd parity.
  logic [3:0][14:0] coefficients_next;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      coefficients_next[b] = 15'(signed'(rows[3][b]));
      for (int q = 1; q < 4; q++) begin
        if ((^(2'(q) & output_row)) == 1'b1) begin
          coefficients_next[b] = coefficients_next[b] - 15'(signed'(rows[3 - q][b]));
        end else begin
          coefficients_next[b] = coefficients_next[b] + 15'(signed'(rows[3 - q][b]));
        end
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    coefficients <= coefficients_next;
  end

endmodule
