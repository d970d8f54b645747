// ============================================================================
// ame_vfilter.sv : column store, vertical 6-tap filter and conversion
// ============================================================================

module ame_vfilter (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 stall,

  input  logic                 load_taps,
  input  logic [3:0]           frac_y,
  input  logic                 upper_half,

  input  logic [3:0][15:0]     filtered,

  output logic [3:0][9:0]      prediction
);

  // ==========================================================================
  // Taps
  // ==========================================================================

  logic [24:0] taps_next;

  ame_filter_taps u_taps (
    .phase (frac_y),
    .taps  (taps_next)
  );

  logic        taps_clk;
  logic [24:0] taps;

  ame_clock_gate u_gate_taps (
    .clk         (clk),
    .enable      ((load_taps & ~stall) | rst),
    .test_enable (scan_en),
    .gated_clk   (taps_clk)
  );

  always_ff @(posedge taps_clk) begin
    taps <= taps_next;
  end

  // Magnitudes; taps 1 and 4 are subtracted
  logic signed [21:0] tap [6];

  assign tap[0] = 22'(taps[1:0]);
  assign tap[1] = 22'(taps[5:2]);
  assign tap[2] = 22'(taps[12:6]);
  assign tap[3] = 22'(taps[18:13]);
  assign tap[4] = 22'(taps[22:19]);
  assign tap[5] = 22'(taps[24:23]);

  // ==========================================================================
  // Column store
  // ==========================================================================

  // Columns 0 and 1 are filtered while rows 5 to 8 arrive, columns 2 and 3
  // in the four cycles after. Both stores shift every cycle, so each half
  // finds the six rows of output row q at fixed places: columns 0 and 1 at
  // places 5 to 0 (place 0 is the newest row), columns 2 and 3 at 9 to 4.
  logic                  pipe_clk;
  logic [5:1][1:0][15:0] store_low;
  logic [9:1][1:0][15:0] store_high;

  ame_clock_gate u_gate_pipe (
    .clk         (clk),
    .enable      (~stall | rst),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    store_low[1]  <= filtered[1:0];
    store_high[1] <= filtered[3:2];
    for (int i = 2; i < 6; i++) begin
      store_low[i] <= store_low[i - 1];
    end
    for (int i = 2; i < 10; i++) begin
      store_high[i] <= store_high[i - 1];
    end
  end

  logic [5:0][1:0][15:0] window;

  always_comb begin
    window[5] = upper_half ? store_high[4] : filtered[1:0];
    for (int j = 0; j < 5; j++) begin
      window[j] = upper_half ? store_high[9 - j] : store_low[5 - j];
    end
  end

  // ==========================================================================
  // Filter
  // ==========================================================================

  // Taps 0 to 2 and taps 3 to 5 are summed in the first stage
  logic [1:0][21:0] head_next;
  logic [1:0][21:0] tail_next;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      head_next[c] = 22'(signed'(window[0][c])) * tap[0]
                    - 22'(signed'(window[1][c])) * tap[1]
                    + 22'(signed'(window[2][c])) * tap[2];
      tail_next[c] = 22'(signed'(window[3][c])) * tap[3]
                    - 22'(signed'(window[4][c])) * tap[4]
                    + 22'(signed'(window[5][c])) * tap[5];
    end
  end

  logic [1:0][21:0] head;
  logic [1:0][21:0] tail;

  always_ff @(posedge pipe_clk) begin
    head <= head_next;
    tail <= tail_next;
  end

  // ==========================================================================
  // Conversion
  // ==========================================================================

  // (v + 8) >> 4 of v = sum >> 6 is (sum + 512) >> 10
  logic [1:0][21:0] total;
  logic [1:0][9:0]  clipped;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      total[c] = head[c] + tail[c] + 22'd512;
      if (total[c][21]) begin
        clipped[c] = 10'd0;
      end else if (total[c][20]) begin
        clipped[c] = 10'd1023;
      end else begin
        clipped[c] = total[c][19:10];
      end
    end
  end

  // Columns 0 and 1 of a row wait four cycles for columns 2 and 3
  logic [1:0][9:0]      half;
  logic [3:0][1:0][9:0] half_delay;

  always_ff @(posedge pipe_clk) begin
    half          <= clipped;
    half_delay[0] <= half;
    for (int i = 1; i < 4; i++) begin
      half_delay[i] <= half_delay[i - 1];
    end
  end

  assign prediction = {half, half_delay[3]};

endmodule
