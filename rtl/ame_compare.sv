// ============================================================================
// ame_compare.sv : candidate minimum network and current CPMV set
// ============================================================================

module ame_compare
  import ame_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic                              stall,

  input  logic                              load,
  input  logic [6*MV_W-1:0]                 init_cpmv,
  input  logic                              run,
  input  logic                              decide,
  input  logic [1:0]                        corner,
  input  logic [CANDIDATES-1:0][COST_W-1:0] cost,

  output logic [6*MV_W-1:0]                 cpmv,
  output logic [4*MV_W-1:0]                 cand,
  output logic [COST_W-1:0]                 win_cost
);

  localparam logic signed [MV_W-1:0] MV_MAX = {1'b0, {(MV_W - 1){1'b1}}};
  localparam logic signed [MV_W-1:0] MV_MIN = {1'b1, {(MV_W - 1){1'b0}}};

  // Candidates of the current corner, saturated at the vector range. The
  // corner's vector is registered first, and both stages follow the set
  // while a job runs, so they are settled long before the step's decision.
  logic                   cand_clk;
  logic [6*MV_W-1:0]      cpmv_q;
  logic signed [MV_W-1:0] sel_x;
  logic signed [MV_W-1:0] sel_y;
  logic signed [MV_W-1:0] cur_x_q;
  logic signed [MV_W-1:0] cur_y_q;
  logic [MV_W-1:0]        x_plus_q;
  logic [MV_W-1:0]        x_minus_q;
  logic [MV_W-1:0]        y_plus_q;
  logic [MV_W-1:0]        y_minus_q;

  always_comb begin
    case (corner)
      2'd0:    {sel_y, sel_x} = cpmv_q[0*2*MV_W +: 2*MV_W];
      2'd1:    {sel_y, sel_x} = cpmv_q[1*2*MV_W +: 2*MV_W];
      default: {sel_y, sel_x} = cpmv_q[2*2*MV_W +: 2*MV_W];
    endcase
  end

  ame_clock_gate u_gate_cand (
    .clk         (clk),
    .enable      ((run & ~stall) | rst),
    .test_enable (scan_en),
    .gated_clk   (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    cur_x_q   <= sel_x;
    cur_y_q   <= sel_y;
    x_plus_q  <= (cur_x_q == MV_MAX) ? cur_x_q : cur_x_q + 1'b1;
    x_minus_q <= (cur_x_q == MV_MIN) ? cur_x_q : cur_x_q - 1'b1;
    y_plus_q  <= (cur_y_q == MV_MAX) ? cur_y_q : cur_y_q + 1'b1;
    y_minus_q <= (cur_y_q == MV_MIN) ? cur_y_q : cur_y_q - 1'b1;
  end

  assign cand = {y_minus_q, y_plus_q, x_minus_q, x_plus_q};

  // Minimum network, lower index on equal costs. The second level is
  // formed from the four cross comparisons, selected by the first level, so
  // that only one comparator lies on the path to the winning set.
  (* keep *) logic pick_1;
  (* keep *) logic pick_3;
  (* keep *) logic high_0_2;
  (* keep *) logic high_0_3;
  (* keep *) logic high_1_2;
  (* keep *) logic high_1_3;
  logic            pick_high;

  assign pick_1   = cost[1] < cost[0];
  assign pick_3   = cost[3] < cost[2];
  assign high_0_2 = cost[2] < cost[0];
  assign high_0_3 = cost[3] < cost[0];
  assign high_1_2 = cost[2] < cost[1];
  assign high_1_3 = cost[3] < cost[1];

  always_comb begin
    case ({pick_1, pick_3})
      2'b00:   pick_high = high_0_2;
      2'b01:   pick_high = high_0_3;
      2'b10:   pick_high = high_1_2;
      default: pick_high = high_1_3;
    endcase
  end

  // Winning corner vector and cost, each a final choice by pick_high
  logic [MV_W-1:0]   low_x;
  logic [MV_W-1:0]   high_y;
  logic [MV_W-1:0]   next_x;
  logic [MV_W-1:0]   next_y;
  logic [COST_W-1:0] low_cost;
  logic [COST_W-1:0] high_cost;
  logic [COST_W-1:0] winner_cost;

  assign low_x       = pick_1 ? x_minus_q : x_plus_q;
  assign high_y      = pick_3 ? y_minus_q : y_plus_q;
  assign low_cost    = pick_1 ? cost[1] : cost[0];
  assign high_cost   = pick_3 ? cost[3] : cost[2];
  assign next_x      = pick_high ? cur_x_q : low_x;
  assign next_y      = pick_high ? high_y : cur_y_q;
  assign winner_cost = pick_high ? high_cost : low_cost;

  // Current set and winner, loop edge 2. Only the corner being refined
  // changes, so each corner has its own clock gate.
  for (genvar k = 0; k < 3; k++) begin : g_corner
    logic              corner_clk;
    logic [2*MV_W-1:0] vector_q;

    ame_clock_gate u_gate_corner (
      .clk         (clk),
      .enable      (((load | (decide & (corner == 2'(k)))) & ~stall) | rst),
      .test_enable (scan_en),
      .gated_clk   (corner_clk)
    );

    always_ff @(posedge corner_clk) begin
      if (load)
        vector_q <= init_cpmv[2*MV_W*k +: 2*MV_W];
      else
        vector_q <= {next_y, next_x};
    end

    assign cpmv_q[2*MV_W*k +: 2*MV_W] = vector_q;
  end

  logic              cost_clk;
  logic [COST_W-1:0] win_cost_q;

  ame_clock_gate u_gate_cost (
    .clk         (clk),
    .enable      (((load | decide) & ~stall) | rst),
    .test_enable (scan_en),
    .gated_clk   (cost_clk)
  );

  always_ff @(posedge cost_clk) begin
    if (load)
      win_cost_q <= '0;
    else
      win_cost_q <= winner_cost;
  end

  assign cpmv     = cpmv_q;
  assign win_cost = win_cost_q;

endmodule
