// ============================================================================
// ame_hfilter.sv : row alignment and horizontal 6-tap filter
// ============================================================================

module ame_hfilter (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  stall,
  input  logic                  run,

  input  logic                  load_align,
  input  logic                  load_taps,
  input  logic signed [15:0]    top_x,
  input  logic [3:0]            frac_x,

  input  logic [119:0]          word_a,
  input  logic [119:0]          word_b,

  output logic [3:0][15:0]      filtered
);

  // ==========================================================================
  // Segment placement
  // ==========================================================================

  // Words A and B form a ring of 24 samples, A at 0 to 11. For x = X - 2
  // from 0 to 63 the segment starts at x mod 24. The same start serves x
  // clamped to -8 to 71 once the ring is patched: on the left the samples
  // of B that the segment reaches copy sample 0, on the right those of A
  // copy sample 71.
  logic signed [7:0] column;
  logic [4:0]        rotate_next;

  assign column = (top_x < -16'sd8) ? -8'sd8 : (top_x > 16'sd71) ? 8'sd71 : 8'(top_x);

  always_comb begin
    if (column < 8'sd0) begin
      rotate_next = 5'(column + 8'sd24);
    end else if (column < 8'sd24) begin
      rotate_next = 5'(column);
    end else if (column < 8'sd48) begin
      rotate_next = 5'(column - 8'sd24);
    end else begin
      rotate_next = 5'(column - 8'sd48);
    end
  end

  logic       align_clk;
  logic [4:0] rotate;
  logic       edge_left;
  logic       edge_right;

  ame_clock_gate u_gate_align (
    .clk         (clk),
    .enable      ((load_align & ~stall) | rst),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  always_ff @(posedge align_clk) begin
    rotate     <= rotate_next;
    edge_left  <= top_x < 16'sd0;
    edge_right <= top_x > 16'sd63;
  end

  // ==========================================================================
  // Taps
  // ==========================================================================

  logic [24:0] taps_next;

  ame_filter_taps u_taps (
    .phase (frac_x),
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

  logic [1:0] tap0;
  logic [3:0] tap1;
  logic [6:0] tap2;
  logic [5:0] tap3;
  logic [3:0] tap4;
  logic [1:0] tap5;

  assign tap0 = taps[1:0];
  assign tap1 = taps[5:2];
  assign tap2 = taps[12:6];
  assign tap3 = taps[18:13];
  assign tap4 = taps[22:19];
  assign tap5 = taps[24:23];

  // ==========================================================================
  // Alignment
  // ==========================================================================

  logic [23:0][9:0] ring;

  always_comb begin
    ring = {word_b, word_a};
    for (int i = 0; i < 8; i++) begin
      if (edge_right) begin
        ring[i] = word_b[119:110];
      end
      if (edge_left) begin
        ring[16 + i] = word_a[9:0];
      end
    end
  end

  // Rotator by 16, 8, 4, 2 and 1, narrowed to the nine samples kept
  logic [23:0][9:0] by16;
  logic [15:0][9:0] by8;
  logic [11:0][9:0] by4;
  logic [9:0][9:0]  by2;
  logic [8:0][9:0]  aligned_next;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      by16[i] = rotate[4] ? ring[(i + 16) % 24] : ring[i];
    end
    for (int i = 0; i < 16; i++) begin
      by8[i] = rotate[3] ? by16[i + 8] : by16[i];
    end
    for (int i = 0; i < 12; i++) begin
      by4[i] = rotate[2] ? by8[i + 4] : by8[i];
    end
    for (int i = 0; i < 10; i++) begin
      by2[i] = rotate[1] ? by4[i + 2] : by4[i];
    end
    for (int i = 0; i < 9; i++) begin
      aligned_next[i] = rotate[0] ? by2[i + 1] : by2[i];
    end
  end

  logic            pipe_clk;
  logic [8:0][9:0] aligned;

  ame_clock_gate u_gate_pipe (
    .clk         (clk),
    .enable      ((run & ~stall) | rst),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    aligned <= aligned_next;
  end

  // ==========================================================================
  // Filter
  // ==========================================================================

  logic [3:0][17:0] total;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      total[c] = aligned[c] * tap0 - aligned[c + 1] * tap1 + aligned[c + 2] * tap2
               + aligned[c + 3] * tap3 - aligned[c + 4] * tap4 + aligned[c + 5] * tap5;
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < 4; c++) begin
      filtered[c] <= total[c][17:2];
    end
  end

endmodule
