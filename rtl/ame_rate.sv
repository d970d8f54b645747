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

  // step inputs, held until the next decision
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

  // ---------------------------------------------------------------- schedule
  // Counts 1 to 6 measure the current components, count 7 + 4c the length
  // of candidate c, and counts 8 + 4c to 11 + 4c form its product digits.
  localparam int LAST_COMPONENT = 6;
  localparam int FIRST_DIGIT    = LAST_COMPONENT + 2;
  localparam int LAST_COUNT     = FIRST_DIGIT + 4 * CANDIDATES - 1;
  localparam int COUNT_W        = $clog2(LAST_COUNT + 1);

  logic               rate_clk;
  logic [COUNT_W-1:0] count_q;
  logic               in_window;
  logic [1:0]         slot;

  assign in_window = step_start | (count_q != '0);

  ame_clock_gate u_gate_rate (
    .clk         (clk),
    .enable      ((run & in_window & ~stall) | rst),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  // A step lasts longer than the window, so each step start finds the
  // counter at zero and the gate opened by step_start alone.
  always_ff @(posedge rate_clk) begin
    if (rst || count_q == COUNT_W'(LAST_COUNT))
      count_q <= '0;
    else
      count_q <= count_q + 1'b1;
  end

  assign slot = 2'((count_q - COUNT_W'(FIRST_DIGIT)) >> 2);

  // ---------------------------------------------------------------- one length a cycle
  // Entry k of the component lists is read at count k, so the count selects
  // them directly. Entries 0 and 7 are never read.
  logic [7:0][MV_W-1:0] current;
  logic [7:0][MV_W-1:0] predictor;
  logic [3:0][MV_W-1:0] candidate;
  logic [MV_W-1:0]      corner_x;
  logic [MV_W-1:0]      corner_y;
  logic                 taking_current;
  logic [1:0]           measured;
  logic [MV_W-1:0]      minuend;
  logic [MV_W-1:0]      subtrahend;
  logic [LEN_W-1:0]     length_q;

  assign current   = {cpmv[5*MV_W +: MV_W], cpmv, cpmv[0 +: MV_W]};
  assign predictor = {pred[5*MV_W +: MV_W], pred, pred[0 +: MV_W]};
  assign candidate = cand;

  always_comb begin
    case (corner)
      2'd0:    {corner_y, corner_x} = pred[0*2*MV_W +: 2*MV_W];
      2'd1:    {corner_y, corner_x} = pred[1*2*MV_W +: 2*MV_W];
      default: {corner_y, corner_x} = pred[2*2*MV_W +: 2*MV_W];
    endcase
  end

  assign taking_current = (count_q != '0) && (count_q <= COUNT_W'(LAST_COMPONENT));
  assign measured       = 2'((count_q - COUNT_W'(FIRST_DIGIT - 1)) >> 2);
  assign minuend        = taking_current ? current[count_q[2:0]] : candidate[measured];
  assign subtrahend     = taking_current ? predictor[count_q[2:0]] : (measured[1] ? corner_y : corner_x);

  always_ff @(posedge rate_clk)
    length_q <= eg_length({minuend[MV_W-1], minuend} - {subtrahend[MV_W-1], subtrahend});

  // ---------------------------------------------------------------- bits
  // Sum 0 leaves out the corner's x component, for candidates 0 and 1, and
  // sum 1 its y component, for candidates 2 and 3. Component j's length is
  // added at count j + 2, a cycle after it is measured.
  logic [1:0][BIT_W-1:0] sum_q;
  logic [2:0]            added;
  logic                  adding;
  logic [BIT_W-1:0]      bits;

  assign added  = 3'(count_q - 2'd2);
  assign adding = (count_q >= COUNT_W'(2)) && (count_q <= COUNT_W'(LAST_COMPONENT + 1)) && (model6 || !added[2]);

  always_ff @(posedge rate_clk) begin
    for (int axis = 0; axis < 2; axis++)
      sum_q[axis] <= (step_start ? '0 : sum_q[axis])
                   + ((adding && !(added[2:1] == corner && added[0] == 1'(axis))) ? BIT_W'(length_q) : '0);
  end

  // From count 8 + 4c to 11 + 4c the length register holds candidate c's
  // own length, measured again in every cycle from count 7 + 4c.
  assign bits = sum_q[slot[1]] + BIT_W'(length_q);

  // ---------------------------------------------------------------- lambda times bits
  // Two bits a cycle, the least significant pair first. Each step drops
  // the two lowest bits of the sum, which no later digit can change, so
  // the accumulator holds the product shifted right by 2 x (digits + 1).
  logic [1:0]          digit_index;
  logic [1:0]          digit;
  logic [LAMBDA_W+1:0] partial;
  logic [LAMBDA_W+1:0] acc_sum;
  logic [LAMBDA_W-1:0] acc_q;
  logic [LAMBDA_W-1:0] acc_next;
  logic [3:0][8:0]     scaled_q;

  assign digit_index = count_q[1:0];
  assign digit       = bits[2*digit_index +: 2];

  always_comb begin
    case (digit)
      2'd0:    partial = '0;
      2'd1:    partial = {2'b00, lambda};
      2'd2:    partial = {1'b0, lambda, 1'b0};
      default: partial = {2'b00, lambda} + {1'b0, lambda, 1'b0};
    endcase
  end

  assign acc_sum  = ((digit_index == 2'd0) ? '0 : (LAMBDA_W+2)'(acc_q)) + partial;
  assign acc_next = acc_sum[LAMBDA_W+1:2];

  // After the last digit the accumulator holds bits 23 to 8 of the product,
  // and bits 23 to 15 are kept for the rounding in the cost adder.
  always_ff @(posedge rate_clk) begin
    acc_q <= acc_next;
    if (count_q >= COUNT_W'(FIRST_DIGIT) && digit_index == 2'd3)
      scaled_q[slot] <= acc_next[LAMBDA_W-1:7];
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
