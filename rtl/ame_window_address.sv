// ============================================================================
// ame_window_address.sv : clamped reference row addresses for both macros
// ============================================================================

module ame_window_address (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               stall,
  input  logic               run,

  input  logic               active,
  input  logic               first_row,
  input  logic signed [15:0] top_x,
  input  logic signed [15:0] top_y,

  output logic [7:0]         address_a,
  output logic [7:0]         address_b,
  output logic               read_valid,
  output logic [7:0]         last_address_a,
  output logic [7:0]         last_address_b,
  output logic               last_read,
  output logic               clamp_subblock
);

  // ==========================================================================
  // Row
  // ==========================================================================

  // Rows after the first count on from a register held within -8 to 72,
  // which clamps the nine rows exactly as the full value would.
  logic signed [7:0]  row_next;
  logic signed [15:0] row;
  logic               row_below;
  logic               row_above;
  logic [6:0]         row_clamped;

  assign row         = first_row ? top_y : 16'(row_next);
  assign row_below   = row < 16'sd0;
  assign row_above   = row > 16'sd71;
  assign row_clamped = row_below ? 7'd0 : row_above ? 7'd71 : row[6:0];

  logic signed [7:0] row_following;

  assign row_following = (row < -16'sd9) ? -8'sd8
                       : row_above ? 8'sd72
                       : 8'(row) + 8'sd1;

  // ==========================================================================
  // Word offsets
  // ==========================================================================

  // Even word of the segment in macro A, odd word in macro B. A segment that
  // starts in word 5 reads word 4 from macro A and discards it.
  logic [1:0] offset_a;
  logic [1:0] offset_b;

  assign offset_a = (top_x < 16'sd12) ? 2'd0 : (top_x < 16'sd36) ? 2'd1 : 2'd2;
  assign offset_b = (top_x < 16'sd24) ? 2'd0 : (top_x < 16'sd48) ? 2'd1 : 2'd2;

  // ==========================================================================
  // Address registers
  // ==========================================================================

  logic [7:0] row_words;

  assign row_words = 8'(row_clamped) * 8'd3;

  logic address_clk;

  ame_clock_gate u_gate_address (
    .clk         (clk),
    .enable      ((run & ~stall) | rst),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      last_read  <= 1'b0;
    end else begin
      read_valid <= active;
      last_read  <= read_valid;
    end
  end

  always_ff @(posedge address_clk) begin
    address_a <= row_words + 8'(offset_a);
    address_b <= row_words + 8'(offset_b);
    row_next  <= row_following;
  end

  // ==========================================================================
  // Last applied read
  // ==========================================================================

  // The stall is registered, so these registers have already advanced when
  // it arrives. The macros read again from this copy of the cycle before.
  always_ff @(posedge address_clk) begin
    last_address_a <= address_a;
    last_address_b <= address_b;
  end

  // ==========================================================================
  // Clamp flag
  // ==========================================================================

  assign clamp_subblock = (top_x < 16'sd0) | (top_x > 16'sd63) | (top_y < 16'sd0) | (top_y > 16'sd63);

endmodule
