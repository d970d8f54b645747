// ============================================================================
// ame_model_pkg.sv : Moulins-AME bit-exact reference model
// ============================================================================

`timescale 1ns/1ps

package ame_model_pkg;

  // The larger functions carry a Verilator metacomment that keeps them out
  // of line; copied into every caller they made the bench slow to build.

  // --------------------------------------------------------------------------
  // Sizes and bounds
  // --------------------------------------------------------------------------

  localparam int WINDOW_SIZE    = 72;
  localparam int ROW_WORDS      = 6;
  localparam int WORD_SAMPLES   = 12;
  localparam int SOURCE_WORDS   = 256;
  localparam int MV_MIN         = -131072;
  localparam int MV_MAX         = 131071;
  localparam int COST_BOUND     = 2095338;
  localparam int SATD_BOUND     = 32736;
  localparam int H_MIN          = -5627;
  localparam int H_MAX          = 21994;
  localparam int V_MIN          = -15122;
  localparam int V_MAX          = 31488;

  // --------------------------------------------------------------------------
  // Port packing
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic signed [17:0] y;
    logic signed [17:0] x;
  } mv_t;

  typedef struct packed {
    mv_t [2:0]          pred;
    mv_t [2:0]          cpmv;
    logic [15:0]        lambda;
    logic [5:0]         steps;
    logic signed [14:0] pos_y;
    logic signed [14:0] pos_x;
    logic               model;
    logic [1:0]         hcode;
    logic [1:0]         wcode;
    logic [7:0]         tag;
  } job_t;

  typedef struct packed {
    logic [1:0]         zero;
    logic               clamp;
    logic               illegal;
    logic [23:0]        cost;
    mv_t [2:0]          cpmv;
    logic [7:0]         tag;
  } result_t;

  // --------------------------------------------------------------------------
  // Store contents
  // --------------------------------------------------------------------------

  class ame_window;
    bit [9:0] sample [WINDOW_SIZE][WINDOW_SIZE];

    function ame_window copy();
      copy = new();
      copy.sample = sample;
    endfunction
  endclass

  class ame_source;
    bit [9:0] sample [SOURCE_WORDS][4];

    function ame_source copy();
      copy = new();
      copy.sample = sample;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Model-side vectors
  // --------------------------------------------------------------------------

  typedef struct packed {
    int x;
    int y;
  } vec_t;

  typedef vec_t [2:0] vec_set_t;

  typedef logic [15:0][9:0] block_t;

  typedef struct packed {
    int x;
    int y;
    int fx;
    int fy;
  } origin_t;

  // --------------------------------------------------------------------------
  // Small helpers
  // --------------------------------------------------------------------------

  function automatic int clip(longint value, longint low, longint high);
    if (value < low)
      return int'(low);
    if (value > high)
      return int'(high);
    return int'(value);
  endfunction

  function automatic int clamp_coord(int coord, ref bit clamped);
    if (coord < 0) begin
      clamped = 1'b1;
      return 0;
    end
    if (coord > WINDOW_SIZE - 1) begin
      clamped = 1'b1;
      return WINDOW_SIZE - 1;
    end
    return coord;
  endfunction

  function automatic bit is_illegal(job_t job);
    return (job.steps == 0) || (job.wcode == 2'd3) || (job.hcode == 2'd3);
  endfunction

  function automatic int cu_width(job_t job);
    return 8 << int'(job.wcode);
  endfunction

  function automatic int cu_height(job_t job);
    return 8 << int'(job.hcode);
  endfunction

  function automatic vec_set_t vec_set_of(mv_t [2:0] mv);
    /* verilator no_inline_task */
    vec_set_t set;
    for (int c = 0; c < 3; c++) begin
      set[c].x = int'($signed(mv[c].x));
      set[c].y = int'($signed(mv[c].y));
    end
    return set;
  endfunction

  function automatic mv_t [2:0] mv_of(vec_set_t set);
    mv_t [2:0] mv;
    for (int c = 0; c < 3; c++) begin
      mv[c].x = set[c].x[17:0];
      mv[c].y = set[c].y[17:0];
    end
    return mv;
  endfunction

  // --------------------------------------------------------------------------
  // Candidates
  // --------------------------------------------------------------------------

  function automatic vec_set_t candidate(vec_set_t current, int corner, int index);
    /* verilator no_inline_task */
    vec_set_t set;
    set = current;
    case (index)
      0: set[corner].x = clip(longint'(current[corner].x) + 1, MV_MIN, MV_MAX);
      1: set[corner].x = clip(longint'(current[corner].x) - 1, MV_MIN, MV_MAX);
      2: set[corner].y = clip(longint'(current[corner].y) + 1, MV_MIN, MV_MAX);
      default: set[corner].y = clip(longint'(current[corner].y) - 1, MV_MIN, MV_MAX);
    endcase
    return set;
  endfunction

  // --------------------------------------------------------------------------
  // Subblock vectors
  // --------------------------------------------------------------------------

  function automatic int round_mv(longint value);
    assert (value >= -(64'sd1 <<< 31) && value < (64'sd1 <<< 31))
      else $error("model: subblock vector sum %0d exceeds 32 bits", value);
    return int'((value + 64 - ((value >= 0) ? 1 : 0)) >>> 7);
  endfunction

  function automatic vec_t subblock_vector(vec_set_t mv, bit six_param, int log2w, int log2h,
                                           int i, int j);
    /* verilator no_inline_task */
    longint hor_x;
    longint ver_x;
    longint hor_y;
    longint ver_y;
    longint xc;
    longint yc;
    vec_t   v;

    hor_x = (longint'(mv[1].x) - longint'(mv[0].x)) <<< (7 - log2w);
    ver_x = (longint'(mv[1].y) - longint'(mv[0].y)) <<< (7 - log2w);
    if (six_param) begin
      hor_y = (longint'(mv[2].x) - longint'(mv[0].x)) <<< (7 - log2h);
      ver_y = (longint'(mv[2].y) - longint'(mv[0].y)) <<< (7 - log2h);
    end else begin
      hor_y = -ver_x;
      ver_y = hor_x;
    end

    xc = 4 * i + 2;
    yc = 4 * j + 2;
    v.x = clip(longint'(round_mv((longint'(mv[0].x) <<< 7) + hor_x * xc + hor_y * yc)), MV_MIN, MV_MAX);
    v.y = clip(longint'(round_mv((longint'(mv[0].y) <<< 7) + ver_x * xc + ver_y * yc)), MV_MIN, MV_MAX);
    return v;
  endfunction

  // --------------------------------------------------------------------------
  // Reference positions
  // --------------------------------------------------------------------------

  function automatic origin_t reference_origin(job_t job, vec_t v, int i, int j);
    /* verilator no_inline_task */
    origin_t o;
    o.x  = int'($signed(job.pos_x)) + 4 * i + (v.x >>> 4);
    o.y  = int'($signed(job.pos_y)) + 4 * j + (v.y >>> 4);
    o.fx = v.x & 15;
    o.fy = v.y & 15;
    return o;
  endfunction

  // --------------------------------------------------------------------------
  // Interpolation
  // --------------------------------------------------------------------------

  localparam int TAPS [16][6] = '{
    '{0,   0, 64,  0,   0, 0},
    '{1,  -3, 63,  4,  -2, 1},
    '{1,  -5, 62,  8,  -3, 1},
    '{2,  -8, 60, 13,  -4, 1},
    '{3, -10, 58, 17,  -5, 1},
    '{3, -11, 52, 26,  -8, 2},
    '{2,  -9, 47, 31, -10, 3},
    '{3, -11, 45, 34, -10, 3},
    '{3, -11, 40, 40, -11, 3},
    '{3, -10, 34, 45, -11, 3},
    '{3, -10, 31, 47,  -9, 2},
    '{2,  -8, 26, 52, -11, 3},
    '{1,  -5, 17, 58, -10, 3},
    '{1,  -4, 13, 60,  -8, 2},
    '{1,  -3,  8, 62,  -5, 1},
    '{1,  -2,  4, 63,  -3, 1}
  };

  // Patch rows and columns run from the origin minus 2 to the origin plus 6.
  function automatic block_t predict(logic [80:0][9:0] patch, int fx, int fy);
    /* verilator no_inline_task */
    int     h [9][4];
    int     sum;
    int     v;
    block_t p;

    for (int r = 0; r < 9; r++) begin
      for (int c = 0; c < 4; c++) begin
        sum = 0;
        for (int t = 0; t < 6; t++)
          sum += TAPS[fx][t] * int'(patch[r * 9 + c + t]);
        h[r][c] = sum >>> 2;
        assert (h[r][c] >= H_MIN && h[r][c] <= H_MAX)
          else $error("model: horizontal filter output %0d out of range", h[r][c]);
      end
    end

    for (int q = 0; q < 4; q++) begin
      for (int c = 0; c < 4; c++) begin
        sum = 0;
        for (int t = 0; t < 6; t++)
          sum += TAPS[fy][t] * h[q + t][c];
        v = sum >>> 6;
        assert (v >= V_MIN && v <= V_MAX)
          else $error("model: vertical filter output %0d out of range", v);
        p[q * 4 + c] = 10'(clip(longint'((v + 8) >>> 4), 0, 1023));
      end
    end
    return p;
  endfunction

  function automatic logic [80:0][9:0] fetch_patch(ame_window window, origin_t o, ref bit clamped);
    logic [80:0][9:0] patch;
    int               row;
    int               col;

    for (int r = 0; r < 9; r++) begin
      row = clamp_coord(o.y - 2 + r, clamped);
      for (int c = 0; c < 9; c++) begin
        col = clamp_coord(o.x - 2 + c, clamped);
        patch[r * 9 + c] = window.sample[row][col];
      end
    end
    return patch;
  endfunction

  // --------------------------------------------------------------------------
  // Distortion
  // --------------------------------------------------------------------------

  function automatic block_t source_block(ame_source source, int width, int i, int j);
    /* verilator no_inline_task */
    block_t s;
    int     x;
    int     y;
    int     word;

    for (int q = 0; q < 4; q++) begin
      for (int c = 0; c < 4; c++) begin
        x = 4 * i + c;
        y = 4 * j + q;
        word = y * (width / 4) + x / 4;
        s[q * 4 + c] = source.sample[word][x % 4];
      end
    end
    return s;
  endfunction

  // Row a of the Hadamard matrix has a minus sign where a and k share an odd
  // number of set bits.
  function automatic int hadamard_sign(int a, int k);
    return ($countones(a & k) % 2 == 1) ? -1 : 1;
  endfunction

  function automatic int satd4(block_t s, block_t p);
    /* verilator no_inline_task */
    int d [4][4];
    int m [4][4];
    int t;
    int total;
    int satd;

    for (int q = 0; q < 4; q++)
      for (int c = 0; c < 4; c++)
        d[q][c] = int'(s[q * 4 + c]) - int'(p[q * 4 + c]);

    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++) begin
        m[a][b] = 0;
        for (int k = 0; k < 4; k++)
          m[a][b] += hadamard_sign(a, k) * d[k][b];
      end

    total = 0;
    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++) begin
        t = 0;
        for (int k = 0; k < 4; k++)
          t += m[a][k] * hadamard_sign(k, b);
        total += (t < 0) ? -t : t;
      end

    satd = (total + 1) >>> 1;
    assert (satd <= SATD_BOUND)
      else $error("model: subblock SATD %0d above %0d", satd, SATD_BOUND);
    return satd;
  endfunction

  // --------------------------------------------------------------------------
  // Rate
  // --------------------------------------------------------------------------

  function automatic int golomb_length(int d);
    /* verilator no_inline_task */
    int u;
    int n;

    u = (d > 0) ? 2 * d - 1 : -2 * d;
    n = 0;
    while (((u + 1) >> (n + 1)) != 0)
      n++;
    return 2 * n + 1;
  endfunction

  function automatic int rate_bits(vec_set_t mv, vec_set_t pred, bit six_param);
    /* verilator no_inline_task */
    int bits;

    bits = 0;
    for (int c = 0; c < (six_param ? 3 : 2); c++) begin
      bits += golomb_length(mv[c].x - pred[c].x);
      bits += golomb_length(mv[c].y - pred[c].y);
    end
    return bits;
  endfunction

  function automatic int rate(int bits, int lambda);
    return (lambda * bits + 32768) >>> 16;
  endfunction

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  function automatic int decide(int cost0, int cost1, int cost2, int cost3);
    int low;
    int high;
    int low_cost;
    int high_cost;

    low       = (cost1 < cost0) ? 1 : 0;
    low_cost  = (cost1 < cost0) ? cost1 : cost0;
    high      = (cost3 < cost2) ? 3 : 2;
    high_cost = (cost3 < cost2) ? cost3 : cost2;
    return (high_cost < low_cost) ? high : low;
  endfunction

  // --------------------------------------------------------------------------
  // Candidate cost
  // --------------------------------------------------------------------------

  function automatic int candidate_satd(job_t job, ame_window window, ame_source source,
                                        vec_set_t mv, ref bit clamped);
    /* verilator no_inline_task */
    int      log2w;
    int      log2h;
    int      total;
    vec_t    v;
    origin_t o;
    block_t  p;

    log2w = 3 + int'(job.wcode);
    log2h = 3 + int'(job.hcode);
    total = 0;
    for (int j = 0; j < (1 << (log2h - 2)); j++) begin
      for (int i = 0; i < (1 << (log2w - 2)); i++) begin
        v = subblock_vector(mv, job.model, log2w, log2h, i, j);
        o = reference_origin(job, v, i, j);
        p = predict(fetch_patch(window, o, clamped), o.fx, o.fy);
        total += satd4(source_block(source, 1 << log2w, i, j), p);
      end
    end
    return total;
  endfunction

  function automatic int candidate_cost(job_t job, ame_window window, ame_source source,
                                        vec_set_t mv, ref bit clamped);
    /* verilator no_inline_task */
    int cost;

    cost = candidate_satd(job, window, source, mv, clamped)
         + rate(rate_bits(mv, vec_set_of(job.pred), job.model), int'(job.lambda));
    assert (cost >= 0 && cost <= COST_BOUND)
      else $error("model: cost %0d outside 0 to %0d", cost, COST_BOUND);
    return cost;
  endfunction

  // --------------------------------------------------------------------------
  // Job result
  // --------------------------------------------------------------------------

  function automatic result_t job_result(job_t job, ame_window window, ame_source source,
                                         bit trace = 1'b0);
    /* verilator no_inline_task */
    result_t  res;
    vec_set_t current;
    vec_set_t cand [4];
    int       cost [4];
    int       corners;
    int       corner;
    int       winner;
    bit       clamped;

    res      = '0;
    res.tag  = job.tag;
    res.cpmv = job.cpmv;
    if (is_illegal(job)) begin
      res.illegal = 1'b1;
      return res;
    end

    current = vec_set_of(job.cpmv);
    corners = job.model ? 3 : 2;
    clamped = 1'b0;
    winner  = 0;
    for (int s = 0; s < int'(job.steps); s++) begin
      corner = s % corners;
      for (int k = 0; k < 4; k++) begin
        cand[k] = candidate(current, corner, k);
        cost[k] = candidate_cost(job, window, source, cand[k], clamped);
      end
      winner  = decide(cost[0], cost[1], cost[2], cost[3]);
      current = cand[winner];
      if (trace)
        $display("model: tag %0d step %0d corner %0d costs %0d %0d %0d %0d winner %0d",
                 job.tag, s, corner, cost[0], cost[1], cost[2], cost[3], winner);
    end

    res.cpmv  = mv_of(current);
    res.cost  = 24'(cost[winner]);
    res.clamp = clamped;
    return res;
  endfunction

endpackage
