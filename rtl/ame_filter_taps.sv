// ============================================================================
// ame_filter_taps.sv : 6-tap affine interpolation filter table
// ============================================================================

// Taps 1 and 4 are never positive and are given as magnitudes. Packing, from
// bit 0: tap 0 (2 bits), tap 1 (4), tap 2 (7), tap 3 (6), tap 4 (4), tap 5 (2).
module ame_filter_taps (
  input  logic [3:0]  phase,
  output logic [24:0] taps
);

  always_comb begin
    case (phase)
      4'd0:    taps = {2'd0, 4'd0,  6'd0,  7'd64, 4'd0,  2'd0};
      4'd1:    taps = {2'd1, 4'd2,  6'd4,  7'd63, 4'd3,  2'd1};
      4'd2:    taps = {2'd1, 4'd3,  6'd8,  7'd62, 4'd5,  2'd1};
      4'd3:    taps = {2'd1, 4'd4,  6'd13, 7'd60, 4'd8,  2'd2};
      4'd4:    taps = {2'd1, 4'd5,  6'd17, 7'd58, 4'd10, 2'd3};
      4'd5:    taps = {2'd2, 4'd8,  6'd26, 7'd52, 4'd11, 2'd3};
      4'd6:    taps = {2'd3, 4'd10, 6'd31, 7'd47, 4'd9,  2'd2};
      4'd7:    taps = {2'd3, 4'd10, 6'd34, 7'd45, 4'd11, 2'd3};
      4'd8:    taps = {2'd3, 4'd11, 6'd40, 7'd40, 4'd11, 2'd3};
      4'd9:    taps = {2'd3, 4'd11, 6'd45, 7'd34, 4'd10, 2'd3};
      4'd10:   taps = {2'd2, 4'd9,  6'd47, 7'd31, 4'd10, 2'd3};
      4'd11:   taps = {2'd3, 4'd11, 6'd52, 7'd26, 4'd8,  2'd2};
      4'd12:   taps = {2'd3, 4'd10, 6'd58, 7'd17, 4'd5,  2'd1};
      4'd13:   taps = {2'd2, 4'd8,  6'd60, 7'd13, 4'd4,  2'd1};
      4'd14:   taps = {2'd1, 4'd5,  6'd62, 7'd8,  4'd3,  2'd1};
      default: taps = {2'd1, 4'd3,  6'd63, 7'd4,  4'd2,  2'd1};
    endcase
  end

endmodule
