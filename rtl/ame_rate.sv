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
  localparam int ACC_W = LAMBDA_W + BIT_W;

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
  // Counts 1 to 6 take the current components, count 7 + 4c the length of
  // candidate c, and counts 8 + 4c to 11 + 4c its product digits.
  localparam int LAST_COMPONENT = 6;
  localparam int FIRST_DIGIT    = LAST_COMPONENT + 2;
  localparam int LAST_COUNT     = FIRST_DIGIT + 4 * CANDIDATES - 1;
  localparam int COUNT_W        = $clog2(LAST_COUNT + 1);

  logic               rate_clk;
  logic [COUNT_W-1:0] count_q;
  logic               in_window;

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

  // ---------------------------------------------------------------- one length a cycle
  logic [5:0][MV_W-1:0] current;
  logic [5:0][MV_W-1:0] predictor;
  logic [3:0][MV_W-1:0] candidate;
  logic                 taking_current;
  logic [1:0]           measured;
  logic [2:0]           component;
  logic [MV_W-1:0]      minuend;
  logic [MV_W-1:0]      subtrahend;
  logic [LEN_W-1:0]     length;

  assign current   = cpmv;
  assign predictor = pred;
  assign candidate = cand;

  // Components are numbered x0, y0, x1, y1, x2, y2, so a candidate's own
  // predictor is component 2 x corner + axis.
  assign taking_current = (count_q != '0) && (count_q <= COUNT_W'(LAST_COMPONENT));
  assign measured       = 2'((count_q - COUNT_W'(FIRST_DIGIT - 1)) >> 2);
  assign component      = taking_current ? 3'(count_q - 1'b1) : {corner, measured[1]};
  assign minuend        = taking_current ? current[component] : candidate[measured];
  assign subtrahend     = predictor[component];
  assign length         = eg_length({minuend[MV_W-1], minuend} - {subtrahend[MV_W-1], subtrahend});

  // ---------------------------------------------------------------- bits
  // Sum 0 leaves out the corner's x component, for candidates 0 and 1, and
  // sum 1 its y component, for candidates 2 and 3.
  logic [1:0][BIT_W-1:0] sum_q;
  logic [BIT_W-1:0]      bits_q;
  logic                  in_use;

  assign in_use = taking_current && (model6 || !component[2]);

  always_ff @(posedge rate_clk) begin
    for (int axis = 0; axis < 2; axis++)
      sum_q[axis] <= (step_start ? '0 : sum_q[axis])
                   + ((in_use && !(component[2:1] == corner && component[0] == 1'(axis))) ? BIT_W'(length) : '0);
  end

  // Loaded in every cycle: from count 7 + 4c to 10 + 4c it takes the same
  // bits of candidate c, which its digits read one cycle later.
  always_ff @(posedge rate_clk)
    bits_q <= sum_q[measured[1]] + BIT_W'(length);

  // ---------------------------------------------------------------- lambda times bits
  // Two bits a cycle, the most significant pair first
  logic [1:0]          slot;
  logic [1:0]          digit_index;
  logic [1:0]          digit;
  logic [LAMBDA_W+1:0] triple_q;
  logic [LAMBDA_W+1:0] partial;
  logic [ACC_W-1:0]    acc_q;
  logic [ACC_W-1:0]    acc_next;
  logic [3:0][8:0]     scaled_q;

  assign slot        = 2'((count_q - COUNT_W'(FIRST_DIGIT)) >> 2);
  assign digit_index = ~count_q[1:0];
  assign digit       = bits_q[2*digit_index +: 2];

  always_comb begin
    case (digit)
      2'd0:    partial = '0;
      2'd1:    partial = {2'b00, lambda};
      2'd2:    partial = {1'b0, lambda, 1'b0};
      default: partial = triple_q;
    endcase
  end

  assign acc_next = ((digit_index == 2'd3) ? '0 : {acc_q[ACC_W-3:0], 2'b00}) + ACC_W'(partial);

  // Kept from bit 15, for the rounding in the cost adder
  always_ff @(posedge rate_clk) begin
    triple_q <= {2'b00, lambda} + {1'b0, lambda, 1'b0};
    acc_q    <= acc_next;
    if (count_q >= COUNT_W'(FIRST_DIGIT) && digit_index == 2'd0)
      scaled_q[slot] <= acc_next[ACC_W-1:15];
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
