// ============================================================================
// ame_vfilter.sv : column store, vertical 6-tap filter and conversion
// ============================================================================

module ame_vfilter (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 stall,
  input  logic                 run,

  input  logic                 load_taps,
  input  logic [3:0]           frac_y,
  input  logic [8:0]           store_row,
  input  logic [3:0]           lower_row,
  input  logic [3:0]           upper_row,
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

  // Row r of a subblock is written once, at the pulse of its arrival, to
  // slot r of the nine-slot ring and slot r mod 5 of the five-slot ring.
  // Columns 2 and 3 of output row i are filtered as the next subblock's row
  // i arrives, so slot i is read in the cycle that overwrites it; the write
  // lands at the edge, after the read.
  localparam int LOW_SLOTS  = 5;
  localparam int HIGH_SLOTS = 9;

  logic pipe_clk;

  ame_clock_gate u_gate_pipe (
    .clk         (clk),
    .enable      ((run & ~stall) | rst),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  logic [LOW_SLOTS-1:0]             low_load;
  logic [LOW_SLOTS-1:0][1:0][15:0]  low_slot;
  logic [HIGH_SLOTS-1:0][1:0][15:0] high_slot;

  assign low_load = store_row[LOW_SLOTS-1:0] | LOW_SLOTS'(store_row[HIGH_SLOTS-1:LOW_SLOTS]);

  for (genvar s = 0; s < LOW_SLOTS; s++) begin : g_low
    logic slot_clk;

    ame_clock_gate u_gate_slot (
      .clk         (clk),
      .enable      ((low_load[s] & ~stall) | rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      low_slot[s] <= filtered[1:0];
    end
  end

  for (genvar s = 0; s < HIGH_SLOTS; s++) begin : g_high
    logic slot_clk;

    ame_clock_gate u_gate_slot (
      .clk         (clk),
      .enable      ((store_row[s] & ~stall) | rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      high_slot[s] <= filtered[3:2];
    end
  end

  // The halves are ORed without a select. Their row indices are never set
  // in the same cycle, and both are zero between subblocks.
  logic [5:0][1:0][15:0] window;

  always_comb begin
    window = '0;
    for (int j = 0; j < 6; j++) begin
      for (int i = 0; i < 4; i++) begin
        if (upper_row[i]) begin
          window[j] = window[j] | high_slot[i + j];
        end
      end
    end
    for (int j = 0; j < 5; j++) begin
      for (int i = 0; i < 4; i++) begin
        if (lower_row[i]) begin
          window[j] = window[j] | low_slot[(i + j) % LOW_SLOTS];
        end
      end
    end
    if (!upper_half) begin
      window[5] = filtered[1:0];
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
