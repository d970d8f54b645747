// ============================================================================
// ame_rate.sv : candidate rates and the cost adders
// ============================================================================

module ame_rate
  import ame_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic                                 stall,

  // step inputs, stable from the cycle after step start
  input  logic                                 run,
  input  logic                                 step_start,
  input  logic                                 model6,
  input  logic [1:0]                           corner,
  input  logic [6*MV_W-1:0]                    cpmv,
  input  logic [4*MV_W-1:0]                    cand,
  input  logic [6*MV_W-1:0]                    pred,
  input  logic [LAMBDA_W-1:0]                  lambda,

  // lane results
  input  logic                                 satd_valid,
  input  logic [1:0]                           collect_pass,
  input  logic [LANES-1:0][COST_W-1:0]         satd,

  output logic [CANDIDATES-1:0][COST_W-1:0]    cost
);

  localparam int D_W   = MV_W + 1;
  localparam int LEN_W = 6;
  localparam int BIT_W = 8;

  // Signed order-0 exp-Golomb length, 2*msb(|d|) + 3, or 1 for zero
  function automatic logic [LEN_W-1:0] eg_length(input logic [D_W-1:0] d);
    logic [D_W-1:0]   magnitude;
    logic [LEN_W-1:0] msb;
    magnitude = d[D_W-1] ? (~d + 1'b1) : d;
    msb = '0;
    for (int b = 0; b < D_W; b++)
      if (magnitude[b])
        msb = LEN_W'(b);
    eg_length = (magnitude == '0) ? LEN_W'(1) : LEN_W'({msb, 1'b0} + 3);
  endfunction

  function automatic logic [D_W-1:0] diff(input logic [MV_W-1:0] a, input logic [MV_W-1:0] b);
    diff = {a[MV_W-1], a} - {b[MV_W-1], b};
  endfunction

  // The rate pipeline computes from step inputs that hold for the whole
  // step, so it runs only in a window after each step start. Stage 4 holds
  // the bits from the sixth cycle after the start; stage 5 then needs at
  // most three cycles to reach the first digit of a candidate and sixteen
  // for all four, so every scaled rate is settled 25 cycles after the
  // start, long before the step's first SATD. The window takes 32.
  localparam int WINDOW   = 32;
  localparam int WINDOW_W = $clog2(WINDOW + 1);

  logic                rate_clk;
  logic [WINDOW_W-1:0] window_q;
  logic                in_window;

  assign in_window = step_start | (window_q != '0);

  ame_clock_gate u_gate_rate (
    .clk         (clk),
    .enable      ((run & in_window & ~stall) | rst),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    if (rst) begin
      window_q <= '0;
    end else if (step_start) begin
      window_q <= WINDOW_W'(WINDOW - 1);
    end else begin
      window_q <= window_q - 1'b1;
    end
  end

  // Stage 0: predictor of the corner
  logic [MV_W-1:0] pred_x;
  logic [MV_W-1:0] pred_y;
  logic [MV_W-1:0] pred_x_q;
  logic [MV_W-1:0] pred_y_q;
  logic [1:0]      corner_q;

  always_comb begin
    case (corner)
      2'd0:    {pred_y, pred_x} = pred[0*2*MV_W +: 2*MV_W];
      2'd1:    {pred_y, pred_x} = pred[1*2*MV_W +: 2*MV_W];
      default: {pred_y, pred_x} = pred[2*2*MV_W +: 2*MV_W];
    endcase
  end

  always_ff @(posedge rate_clk) begin
    pred_x_q <= pred_x;
    pred_y_q <= pred_y;
    corner_q <= corner;
  end

  // Stage 1: differences to the predictors
  logic [5:0][D_W-1:0] d_cur_q;
  logic [3:0][D_W-1:0] d_cand_q;
  logic [2:0]          in_use_q;
  logic [1:0]          corner1_q;

  always_ff @(posedge rate_clk) begin
    for (int c = 0; c < 6; c++)
      d_cur_q[c] <= diff(cpmv[MV_W*c +: MV_W], pred[MV_W*c +: MV_W]);
    d_cand_q[0] <= diff(cand[0*MV_W +: MV_W], pred_x_q);
    d_cand_q[1] <= diff(cand[1*MV_W +: MV_W], pred_x_q);
    d_cand_q[2] <= diff(cand[2*MV_W +: MV_W], pred_y_q);
    d_cand_q[3] <= diff(cand[3*MV_W +: MV_W], pred_y_q);
    in_use_q    <= {model6, 2'b11};
    corner1_q   <= corner_q;
  end

  // Stage 2: code lengths
  logic [5:0][LEN_W-1:0] len_cur_q;
  logic [3:0][LEN_W-1:0] len_cand_q;
  logic [2:0]            keep_q;
  logic [1:0]            corner2_q;

  always_ff @(posedge rate_clk) begin
    for (int c = 0; c < 6; c++)
      len_cur_q[c] <= eg_length(d_cur_q[c]);
    for (int c = 0; c < 4; c++)
      len_cand_q[c] <= eg_length(d_cand_q[c]);
    for (int k = 0; k < 3; k++)
      keep_q[k] <= in_use_q[k] & (corner1_q != 2'(k));
    corner2_q <= corner1_q;
  end

  // Stage 3: lengths that all candidates share, and the corner's own
  logic [BIT_W-1:0]      other;
  logic [LEN_W-1:0]      len_x;
  logic [LEN_W-1:0]      len_y;
  logic [BIT_W-1:0]      other_q;
  logic [LEN_W-1:0]      len_x_q;
  logic [LEN_W-1:0]      len_y_q;
  logic [3:0][LEN_W-1:0] len_cand3_q;

  always_comb begin
    other = '0;
    for (int k = 0; k < 3; k++)
      if (keep_q[k])
        other = other + BIT_W'(len_cur_q[2*k]) + BIT_W'(len_cur_q[2*k+1]);
  end

  always_comb begin
    case (corner2_q)
      2'd0:    {len_y, len_x} = {len_cur_q[1], len_cur_q[0]};
      2'd1:    {len_y, len_x} = {len_cur_q[3], len_cur_q[2]};
      default: {len_y, len_x} = {len_cur_q[5], len_cur_q[4]};
    endcase
  end

  always_ff @(posedge rate_clk) begin
    other_q     <= other;
    len_x_q     <= len_x;
    len_y_q     <= len_y;
    len_cand3_q <= len_cand_q;
  end

  // Stage 4: bits of each candidate
  logic [3:0][BIT_W-1:0] bits_q;

  always_ff @(posedge rate_clk) begin
    bits_q[0] <= other_q + BIT_W'(len_cand3_q[0]) + BIT_W'(len_y_q);
    bits_q[1] <= other_q + BIT_W'(len_cand3_q[1]) + BIT_W'(len_y_q);
    bits_q[2] <= other_q + BIT_W'(len_x_q) + BIT_W'(len_cand3_q[2]);
    bits_q[3] <= other_q + BIT_W'(len_x_q) + BIT_W'(len_cand3_q[3]);
  end

  // Stage 5: lambda times bits, two bits a cycle and one candidate after
  // another, settled about twenty cycles after the bits
  localparam int ACC_W = LAMBDA_W + BIT_W;

  logic [1:0]               slot_q;
  logic [1:0]               digit_q;
  logic [LAMBDA_W+1:0]      triple_q;
  logic [ACC_W-1:0]         acc_q;
  logic [ACC_W-1:0]         acc_next;
  logic [LAMBDA_W+1:0]      partial;
  logic [BIT_W-1:0]         slot_bits;
  logic [1:0]               digit;
  logic [3:0][8:0]          scaled_q;

  assign slot_bits = bits_q[slot_q];
  assign digit     = slot_bits[2*digit_q +: 2];

  always_comb begin
    case (digit)
      2'd0:    partial = '0;
      2'd1:    partial = {2'b00, lambda};
      2'd2:    partial = {1'b0, lambda, 1'b0};
      default: partial = triple_q;
    endcase
  end

  assign acc_next = ((digit_q == 2'd3) ? '0 : {acc_q[ACC_W-3:0], 2'b00}) + ACC_W'(partial);

  always_ff @(posedge rate_clk) begin
    if (rst) begin
      slot_q  <= '0;
      digit_q <= 2'd3;
    end else begin
      digit_q <= digit_q - 2'd1;
      if (digit_q == 2'd0)
        slot_q <= slot_q + 2'd1;
    end
  end

  // Kept from bit 15, for the rounding in the cost adder
  always_ff @(posedge rate_clk) begin
    triple_q <= {2'b00, lambda} + {1'b0, lambda, 1'b0};
    acc_q    <= acc_next;
    if (digit_q == 2'd0)
      scaled_q[slot_q] <= acc_next[ACC_W-1:15];
  end

  // Cost adders, loop edge 1
  for (genvar p = 0; p < PASSES; p++) begin : g_pass
    logic cost_clk;

    ame_clock_gate u_gate_cost (
      .clk         (clk),
      .enable      ((satd_valid & (collect_pass == 2'(p)) & ~stall) | rst),
      .test_enable (scan_en),
      .gated_clk   (cost_clk)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      if (p * LANES + lane < CANDIDATES) begin : g_used
        localparam int C = p * LANES + lane;
        logic [COST_W-1:0] cost_q;

        (* keep *) logic [8:0]        low_sum;
        (* keep *) logic [COST_W-9:0] high_next;

        // The SATD arrives over long wires from the lane, so its upper bits
        // only choose between themselves and their increment. The two halves
        // are kept apart, or synthesis folds them into one slow carry chain.
        assign low_sum   = {1'b0, satd[lane][7:0]} + {1'b0, scaled_q[C][8:1]} + 9'(scaled_q[C][0]);
        assign high_next = satd[lane][COST_W-1:8] + 1'b1;

        always_ff @(posedge cost_clk) begin
          cost_q <= {low_sum[8] ? high_next : satd[lane][COST_W-1:8], low_sum[7:0]};
        end

        assign cost[C] = cost_q;
      end
    end
  end

endmodule
