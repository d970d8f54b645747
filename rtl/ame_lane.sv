// ============================================================================
// ame_lane.sv : one candidate lane, CPMVs to SATD
// ============================================================================

module ame_lane
  import ame_pkg::*;
#(
  parameter int LANE_ID = 0
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                stall,

  input  logic                wr_en_a,
  input  logic                wr_en_b,
  input  logic [7:0]          wr_addr,
  input  logic [127:0]        wr_data,

  input  logic                step_start,
  input  logic [1:0]          pass,
  input  logic [1:0]          corner,
  input  logic                model6,
  input  logic [1:0]          wcode,
  input  logic [1:0]          hcode,
  input  logic signed [14:0]  pos_x,
  input  logic signed [14:0]  pos_y,
  input  logic [107:0]        cpmv,

  input  logic [39:0]         src_row,

  output logic                satd_valid,
  output logic [23:0]         satd,
  output logic                clamp
);

  // ==========================================================================
  // Step registers
  // ==========================================================================

  logic               step_clk;
  logic [1:0]         step_candidate;
  logic [1:0]         step_corner;
  logic               step_model6;
  logic [1:0]         step_wcode;
  logic [1:0]         step_hcode;
  logic signed [14:0] step_pos_x;
  logic signed [14:0] step_pos_y;
  logic [107:0]       step_cpmv;

  ame_clock_gate u_gate_step (
    .clk         (clk),
    .enable      ((step_start & ~stall) | rst),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_candidate <= 2'(int'(pass) * LANES + LANE_ID);
    step_corner    <= corner;
    step_model6    <= model6;
    step_wcode     <= wcode;
    step_hcode     <= hcode;
    step_pos_x     <= pos_x;
    step_pos_y     <= pos_y;
    step_cpmv      <= cpmv;
  end

  // ==========================================================================
  // Start tokens and subblock phase
  // ==========================================================================

  // Phase p is the cycle in which the address of row p of a subblock is
  // formed. The vector, address, alignment and tap loads key on it.
  logic       control_clk;
  logic       start_candidate;
  logic       start_gradient;
  logic       start_top;
  logic [3:0] phase;

  ame_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (~stall | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      start_candidate <= 1'b0;
      start_gradient  <= 1'b0;
      start_top       <= 1'b0;
      phase           <= 4'd0;
    end else begin
      start_candidate <= step_start;
      start_gradient  <= start_candidate;
      start_top       <= start_gradient;
      phase           <= (start_top || phase == 4'd8) ? 4'd0 : phase + 4'd1;
    end
  end

  // ==========================================================================
  // Subblock walk
  // ==========================================================================

  // The walk keeps its own size codes, since a later step may load the step
  // registers before the last rows of this candidate are addressed.
  logic       walk_clk;
  logic       active;
  logic [1:0] walk_wcode;
  logic [1:0] walk_hcode;
  logic [2:0] column;
  logic [2:0] block_row;
  logic       row_end;
  logic       column_end;
  logic       first_subblock;
  logic       last_subblock;
  logic       next_subblock;
  logic       subblock_start;

  assign row_end        = column == 3'((2 << walk_wcode) - 1);
  assign column_end     = block_row == 3'((2 << walk_hcode) - 1);
  assign first_subblock = column == 3'd0 && block_row == 3'd0;
  assign last_subblock  = row_end & column_end;
  assign next_subblock  = active && phase == 4'd8;
  assign subblock_start = active && phase == 4'd0;

  ame_clock_gate u_gate_walk (
    .clk         (clk),
    .enable      (((start_top | next_subblock) & ~stall) | rst),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (rst) begin
      active <= 1'b0;
    end else begin
      active <= start_top | ~last_subblock;
    end
  end

  always_ff @(posedge walk_clk) begin
    if (start_top) begin
      walk_wcode <= step_wcode;
      walk_hcode <= step_hcode;
    end
    if (start_top | row_end) begin
      column <= 3'd0;
    end else begin
      column <= column + 3'd1;
    end
    if (start_top) begin
      block_row <= 3'd0;
    end else if (row_end) begin
      block_row <= block_row + 3'd1;
    end
  end

  // ==========================================================================
  // Subblock pulses
  // ==========================================================================

  // The transform and the accumulator follow a pulse per subblock, sent at
  // its address phase 0, and not the phase counter: a later step may reset
  // the phase while the last subblocks of a candidate are still in flight.
  localparam int PULSE_STORE  = 4;
  localparam int PULSE_SECOND = 8;
  localparam int PULSE_LOWER  = 9;
  localparam int PULSE_UPPER  = 13;
  localparam int PULSE_ROWS   = 15;
  localparam int PULSE_THIRD  = 16;
  localparam int PULSE_OUTPUT = 19;
  localparam int PULSE_SUM    = 20;

  // The pulses shift only while one of them is set or a subblock starts:
  // with none set, a shift would write the zeros that they already hold.
  logic        pulse_clk;
  logic [23:0] pulse;

  ame_clock_gate u_gate_pulse (
    .clk         (clk),
    .enable      (((subblock_start | (|pulse)) & ~stall) | rst),
    .test_enable (scan_en),
    .gated_clk   (pulse_clk)
  );

  always_ff @(posedge pulse_clk) begin
    if (rst) begin
      pulse <= '0;
    end else begin
      pulse <= {pulse[22:0], subblock_start};
    end
  end

  // Wide selects are registered from the pulses a cycle ahead
  logic [3:0] lower_row;
  logic [3:0] upper_row;
  logic       upper_half;
  logic [1:0] output_row;

  always_ff @(posedge pulse_clk) begin
    lower_row     <= pulse[PULSE_LOWER - 1 +: 4];
    upper_row     <= pulse[PULSE_UPPER - 1 +: 4];
    upper_half    <= |pulse[PULSE_UPPER - 1 +: 4];
    output_row[0] <= pulse[PULSE_OUTPUT] | pulse[PULSE_OUTPUT + 2];
    output_row[1] <= pulse[PULSE_OUTPUT + 1] | pulse[PULSE_OUTPUT + 2];
  end

  // ==========================================================================
  // Pipeline run
  // ==========================================================================

  // The lane's pipeline, from the macro addresses to the transform, holds
  // data of a subblock from its address phase 0 until the last pulse of its
  // sum, so it runs only while the walk is active or a pulse is set; in
  // other cycles its registers keep their values.
  logic run;

  assign run = active | (|pulse);

  // ==========================================================================
  // Vectors and addresses
  // ==========================================================================

  logic signed [15:0] top_x;
  logic signed [15:0] top_y;
  logic [3:0]         frac_x;
  logic [3:0]         frac_y;

  ame_affine_vector u_vector (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .stall           (stall),
    .start_candidate (start_candidate),
    .start_gradient  (start_gradient),
    .load_top        (start_top | next_subblock),
    .advance         (subblock_start),
    .row_end         (row_end),
    .candidate       (step_candidate),
    .corner          (step_corner),
    .model6          (step_model6),
    .wcode           (step_wcode),
    .hcode           (step_hcode),
    .pos_x           (step_pos_x),
    .pos_y           (step_pos_y),
    .cpmv            (step_cpmv),
    .top_x           (top_x),
    .top_y           (top_y),
    .frac_x          (frac_x),
    .frac_y          (frac_y)
  );

  logic [7:0] address_a;
  logic [7:0] address_b;
  logic       read_valid;
  logic [7:0] last_address_a;
  logic [7:0] last_address_b;
  logic       last_read;
  logic       clamp_subblock;

  ame_window_address u_address (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .stall          (stall),
    .run            (run),
    .active         (active),
    .first_row      (phase == 4'd0),
    .top_x          (top_x),
    .top_y          (top_y),
    .address_a      (address_a),
    .address_b      (address_b),
    .read_valid     (read_valid),
    .last_address_a (last_address_a),
    .last_address_b (last_address_b),
    .last_read      (last_read),
    .clamp_subblock (clamp_subblock)
  );

  // ==========================================================================
  // Reference window
  // ==========================================================================

  logic [119:0] word_a;
  logic [119:0] word_b;

  ame_window_read u_read (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .stall          (stall),
    .run            (run),
    .write_a        (wr_en_a),
    .write_b        (wr_en_b),
    .write_address  (wr_addr),
    .write_data     (wr_data),
    .address_a      (address_a),
    .address_b      (address_b),
    .read_valid     (read_valid),
    .last_address_a (last_address_a),
    .last_address_b (last_address_b),
    .last_read      (last_read),
    .word_a         (word_a),
    .word_b         (word_b)
  );

  // ==========================================================================
  // Interpolation
  // ==========================================================================

  logic [3:0][15:0] filtered;

  ame_hfilter u_hfilter (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .stall      (stall),
    .run        (run),
    .load_align (phase == 4'd2),
    .load_taps  (phase == 4'd3),
    .top_x      (top_x),
    .frac_x     (frac_x),
    .word_a     (word_a),
    .word_b     (word_b),
    .filtered   (filtered)
  );

  logic [3:0][9:0] prediction;

  ame_vfilter u_vfilter (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .stall      (stall),
    .run        (run),
    .load_taps  (phase == 4'd8),
    .frac_y     (frac_y),
    .store_row  (pulse[PULSE_STORE +: 9]),
    .lower_row  (lower_row),
    .upper_row  (upper_row),
    .upper_half (upper_half),
    .filtered   (filtered),
    .prediction (prediction)
  );

  // ==========================================================================
  // Distortion
  // ==========================================================================

  logic [3:0][14:0] coefficients;

  ame_hadamard u_hadamard (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stall        (stall),
    .run          (run),
    .src_row      (src_row),
    .prediction   (prediction),
    .row_load     (|pulse[PULSE_ROWS +: 4]),
    .output_row   (output_row),
    .coefficients (coefficients)
  );

  // ==========================================================================
  // Subblock flags and clamp flag
  // ==========================================================================

  // First and last flags move through three registers: loaded at the
  // address phase, then taken on before the next subblock overwrites them.
  logic first_clk;
  logic token_first;
  logic token_last;
  logic clamp_run;

  ame_clock_gate u_gate_first (
    .clk         (clk),
    .enable      ((subblock_start & ~stall) | rst),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    token_first <= first_subblock;
    token_last  <= last_subblock;
    clamp_run   <= (clamp_run & ~first_subblock) | clamp_subblock;
    if (last_subblock) begin
      clamp <= (clamp_run & ~first_subblock) | clamp_subblock;
    end
  end

  logic second_clk;
  logic middle_first;
  logic middle_last;

  ame_clock_gate u_gate_second (
    .clk         (clk),
    .enable      ((pulse[PULSE_SECOND] & ~stall) | rst),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    middle_first <= token_first;
    middle_last  <= token_last;
  end

  logic third_clk;
  logic sum_first;
  logic sum_last;

  ame_clock_gate u_gate_third (
    .clk         (clk),
    .enable      ((pulse[PULSE_THIRD] & ~stall) | rst),
    .test_enable (scan_en),
    .gated_clk   (third_clk)
  );

  always_ff @(posedge third_clk) begin
    sum_first <= middle_first;
    sum_last  <= middle_last;
  end

  // ==========================================================================
  // SATD
  // ==========================================================================

  ame_satd u_satd (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stall        (stall),
    .coefficients (coefficients),
    .accumulate   (|pulse[PULSE_SUM +: 4]),
    .first        (sum_first & pulse[PULSE_SUM]),
    .last         (sum_last & pulse[PULSE_SUM + 3]),
    .satd         (satd),
    .satd_valid   (satd_valid)
  );

endmodule
