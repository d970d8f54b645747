// ============================================================================
// ame_affine_vector.sv : candidate CPMVs and per-subblock window positions
// ============================================================================

module ame_affine_vector (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                stall,

  input  logic                start_candidate,
  input  logic                start_gradient,
  input  logic                load_top,
  input  logic                advance,
  input  logic                row_end,

  input  logic [1:0]          candidate,
  input  logic [1:0]          corner,
  input  logic                model6,
  input  logic [1:0]          wcode,
  input  logic [1:0]          hcode,
  input  logic signed [14:0]  pos_x,
  input  logic signed [14:0]  pos_y,
  input  logic [107:0]        cpmv,

  output logic signed [15:0]  top_x,
  output logic signed [15:0]  top_y,
  output logic [3:0]          frac_x,
  output logic [3:0]          frac_y
);

  // ==========================================================================
  // Candidate CPMVs
  // ==========================================================================

  // Only the moved component is registered; the others are read from the
  // step registers, which hold until the next start.
  // Corner 3 does not occur; its two entries are padding
  logic [7:0][17:0]   components;
  logic [2:0]         component_next;
  logic signed [17:0] current;
  logic               at_limit;

  assign components     = {36'd0, cpmv};
  assign component_next = {corner, candidate[1]};
  assign current        = components[component_next];
  assign at_limit       = candidate[0] ? (current == -18'sd131072) : (current == 18'sd131071);

  logic               candidate_clk;
  logic [2:0]         component;
  logic               changed;
  logic signed [17:0] moved;

  ame_clock_gate u_gate_candidate (
    .clk         (clk),
    .enable      ((start_candidate & ~stall) | rst),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    component <= component_next;
    changed   <= ~at_limit;
    moved     <= candidate[0] ? current - 18'sd1 : current + 18'sd1;
  end

  // ==========================================================================
  // Gradients and the first subblock's vector
  // ==========================================================================

  logic [5:0][17:0] candidate_cpmv;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      candidate_cpmv[k] = (changed && component == 3'(k)) ? moved : components[k];
    end
  end

  logic signed [17:0] mv0_x;
  logic signed [17:0] mv0_y;
  logic signed [17:0] mv1_x;
  logic signed [17:0] mv1_y;
  logic signed [17:0] mv2_x;
  logic signed [17:0] mv2_y;

  assign mv0_x = candidate_cpmv[0];
  assign mv0_y = candidate_cpmv[1];
  assign mv1_x = candidate_cpmv[2];
  assign mv1_y = candidate_cpmv[3];
  assign mv2_x = candidate_cpmv[4];
  assign mv2_y = candidate_cpmv[5];

  // Gradients are kept in quarters, since the shift 7 - log2 of the size
  // is at least 2, and vectors in eighths
  logic [1:0] width_shift;
  logic [1:0] height_shift;

  assign width_shift  = 2'd2 - wcode;
  assign height_shift = 2'd2 - hcode;

  logic signed [18:0] diff1_x;
  logic signed [18:0] diff1_y;
  logic signed [18:0] diff2_x;
  logic signed [18:0] diff2_y;

  assign diff1_x = 19'(mv1_x) - 19'(mv0_x);
  assign diff1_y = 19'(mv1_y) - 19'(mv0_y);
  assign diff2_x = 19'(mv2_x) - 19'(mv0_x);
  assign diff2_y = 19'(mv2_y) - 19'(mv0_y);

  logic signed [20:0] hor_x_next;
  logic signed [20:0] ver_x_next;
  logic signed [20:0] hor_y_next;
  logic signed [20:0] ver_y_next;

  assign hor_x_next = 21'(diff1_x) <<< width_shift;
  assign ver_x_next = 21'(diff1_y) <<< width_shift;
  assign hor_y_next = model6 ? 21'(diff2_x) <<< height_shift : -ver_x_next;
  assign ver_y_next = model6 ? 21'(diff2_y) <<< height_shift : hor_x_next;

  // Vector at the first subblock centre (2, 2)
  logic signed [25:0] first_x;
  logic signed [25:0] first_y;

  assign first_x = (26'(mv0_x) <<< 4) + 26'(hor_x_next) + 26'(hor_y_next);
  assign first_y = (26'(mv0_y) <<< 4) + 26'(ver_x_next) + 26'(ver_y_next);

  logic               gradient_clk;
  logic signed [20:0] hor_x;
  logic signed [20:0] ver_x;
  logic signed [20:0] hor_y;
  logic signed [20:0] ver_y;

  ame_clock_gate u_gate_gradient (
    .clk         (clk),
    .enable      ((start_gradient & ~stall) | rst),
    .test_enable (scan_en),
    .gated_clk   (gradient_clk)
  );

  always_ff @(posedge gradient_clk) begin
    hor_x <= hor_x_next;
    ver_x <= ver_x_next;
    hor_y <= hor_y_next;
    ver_y <= ver_y_next;
  end

  // ==========================================================================
  // Subblock walk
  // ==========================================================================

  // Unrounded vectors of the next subblock and of the start of its row
  logic signed [25:0] current_x;
  logic signed [25:0] current_y;
  logic signed [25:0] row_start_x;
  logic signed [25:0] row_start_y;

  // Window position of the next subblock's top-left sample less 2
  logic signed [15:0] base_x;
  logic signed [15:0] base_y;

  logic signed [15:0] origin_x;
  logic signed [15:0] origin_y;

  assign origin_x = 16'(pos_x) - 16'sd2;
  assign origin_y = 16'(pos_y) - 16'sd2;

  logic signed [25:0] step_x;
  logic signed [25:0] step_y;
  logic signed [25:0] walk_x;
  logic signed [25:0] walk_y;

  assign step_x = row_end ? 26'(hor_y) <<< 1 : 26'(hor_x) <<< 1;
  assign step_y = row_end ? 26'(ver_y) <<< 1 : 26'(ver_x) <<< 1;
  assign walk_x = (row_end ? row_start_x : current_x) + step_x;
  assign walk_y = (row_end ? row_start_y : current_y) + step_y;

  logic current_clk;

  ame_clock_gate u_gate_current (
    .clk         (clk),
    .enable      (((start_gradient | advance) & ~stall) | rst),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_x <= start_gradient ? first_x : walk_x;
    current_y <= start_gradient ? first_y : walk_y;
    base_x    <= (start_gradient | row_end) ? origin_x : base_x + 16'sd4;
  end

  logic row_clk;

  ame_clock_gate u_gate_row (
    .clk         (clk),
    .enable      (((start_gradient | (advance & row_end)) & ~stall) | rst),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_start_x <= start_gradient ? first_x : walk_x;
    row_start_y <= start_gradient ? first_y : walk_y;
    base_y      <= start_gradient ? origin_y : base_y + 16'sd4;
  end

  // ==========================================================================
  // Rounding, clip and window position
  // ==========================================================================

  // The rounded vector leaves 18 bits from v = 2^24 - 63 up and below
  // v = -2^24 - 64, that is from 2097145 and below -2097160 eighths. Such a
  // vector is replaced by 131071 * 16 or -131072 * 16 eighths, which round
  // to the limits. The rounding offset 63 + (v < 0) and the position then
  // share one adder: bits [26:11] give X - 2 and bits [10:7] the fraction.
  logic signed [25:0] clipped_x;
  logic signed [25:0] clipped_y;

  assign clipped_x = (current_x >= 26'sd2097145) ? 26'sd2097136
                   : (current_x < -26'sd2097160) ? -26'sd2097152
                   : current_x;
  assign clipped_y = (current_y >= 26'sd2097145) ? 26'sd2097136
                   : (current_y < -26'sd2097160) ? -26'sd2097152
                   : current_y;

  logic [26:0] rounded_x;
  logic [26:0] rounded_y;

  assign rounded_x = {clipped_x[23:0], 3'd0} + {base_x, 11'd63} + 27'(clipped_x[25]);
  assign rounded_y = {clipped_y[23:0], 3'd0} + {base_y, 11'd63} + 27'(clipped_y[25]);

  logic top_clk;

  ame_clock_gate u_gate_top (
    .clk         (clk),
    .enable      ((load_top & ~stall) | rst),
    .test_enable (scan_en),
    .gated_clk   (top_clk)
  );

  always_ff @(posedge top_clk) begin
    top_x  <= rounded_x[26:11];
    top_y  <= rounded_y[26:11];
    frac_x <= rounded_x[10:7];
    frac_y <= rounded_y[10:7];
  end

endmodule
