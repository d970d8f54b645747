// ============================================================================
// ame_seq.sv : job intake, step loop and result assembly
// ============================================================================

module ame_seq
  import ame_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  stall,

  // job port
  input  logic                  job_valid,
  output logic                  job_ready,
  input  logic [JOB_W-1:0]      job_data,
  input  logic                  enable,

  // stores
  input  logic                  window_full,
  input  logic                  source_full,
  output logic                  release_window,
  output logic                  release_source,

  // step fields for the lanes
  output logic                  step_start,
  output logic                  last_start,
  output logic [1:0]            pass,
  output logic [1:0]            corner,
  output logic                  model6,
  output logic [1:0]            wcode,
  output logic [1:0]            hcode,
  output logic [POS_W-1:0]      pos_x,
  output logic [POS_W-1:0]      pos_y,

  // rate and decision
  output logic                  run,
  output logic [6*MV_W-1:0]     pred,
  output logic [LAMBDA_W-1:0]   lambda,
  output logic                  load,
  output logic [6*MV_W-1:0]     init_cpmv,
  output logic                  decide,
  output logic [1:0]            collect_pass,
  input  logic [6*MV_W-1:0]     cpmv,
  input  logic [COST_W-1:0]     win_cost,

  // lane results
  input  logic                  satd_valid,
  input  logic [LANES-1:0]      clamp,

  // result
  output logic                  push,
  output logic [RES_W-1:0]      push_data,
  input  logic                  pop,

  // register block
  output logic                  busy,
  output logic [31:0]           jobs_count,
  output logic [31:0]           steps_count,
  output logic [31:0]           busy_count,
  output logic [31:0]           stall_count
);

  localparam int EL_W = $clog2(9 * 64 + SATD_LAT + REF_READ_END + 16);

  logic take;
  logic busy_q;

  assign job_ready = enable & ~busy_q & ~rst & ~stall;
  assign take      = job_valid & job_ready;

  // Descriptor register
  logic             desc_clk;
  logic [JOB_W-1:0] desc_q;

  ame_clock_gate u_gate_desc (
    .clk         (clk),
    .enable      (take | rst),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_q <= job_data;
  end

  logic [TAG_W-1:0]   tag;
  logic [STEPS_W-1:0] steps;
  logic               illegal;

  assign tag       = desc_q[JOB_TAG_LSB +: TAG_W];
  assign wcode     = desc_q[JOB_WCODE_LSB +: 2];
  assign hcode     = desc_q[JOB_HCODE_LSB +: 2];
  assign model6    = desc_q[JOB_MODEL_LSB];
  assign pos_x     = desc_q[JOB_POSX_LSB +: POS_W];
  assign pos_y     = desc_q[JOB_POSY_LSB +: POS_W];
  assign steps     = desc_q[JOB_STEPS_LSB +: STEPS_W];
  assign lambda    = desc_q[JOB_LAMBDA_LSB +: LAMBDA_W];
  assign init_cpmv = desc_q[JOB_CPMV_LSB +: 6*MV_W];
  assign pred      = desc_q[JOB_PRED_LSB +: 6*MV_W];
  assign illegal   = (steps == '0) | (wcode == 2'd3) | (hcode == 2'd3);

  // Step length 9*nsb, from nsb = 2^(wcode + hcode + 2)
  logic [EL_W-1:0] step_cycles;

  assign step_cycles = EL_W'(9) << (wcode + hcode + 3'd2);

  // Job control
  logic               ctl_clk;
  logic               waiting_q;
  logic               taken_q;
  logic               running_q;
  logic               step_start_q;
  logic               last_started_q;
  logic [1:0]         pass_q;
  logic [1:0]         corner_q;
  logic [STEPS_W-1:0] step_q;
  logic [EL_W-1:0]    elapsed_q;
  logic [1:0]         collect_q;
  logic               decide_q;
  logic               push_q;
  logic               release_window_q;
  logic               release_source_q;
  logic               illegal_q;
  logic               clamp_q;
  logic               start;
  logic               last_step;
  logic               last_pass;
  logic               next_pass;
  logic               costs_in;
  logic               lane_clamp;
  logic [1:0]         next_corner;

  assign start       = waiting_q & window_full & source_full;
  assign last_step   = (step_q == steps - 1'b1);
  assign last_pass   = (pass_q == 2'(PASSES - 1));
  assign next_pass   = running_q & ~last_pass & (elapsed_q == step_cycles - 1'b1);
  assign costs_in    = satd_valid & (collect_q == 2'(PASSES - 1));
  assign next_corner = ((corner_q == 2'd2) | ((corner_q == 2'd1) & ~model6)) ? 2'd0 : corner_q + 2'd1;

  // Lanes past the last candidate in a partial pass are not counted
  always_comb begin
    lane_clamp = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      if (int'(collect_q) * LANES + lane < CANDIDATES)
        lane_clamp = lane_clamp | clamp[lane];
  end

  ame_clock_gate u_gate_ctl (
    .clk         (clk),
    .enable      (~stall | rst),
    .test_enable (scan_en),
    .gated_clk   (ctl_clk)
  );

  always_ff @(posedge ctl_clk) begin
    if (rst) begin
      busy_q           <= 1'b0;
      waiting_q        <= 1'b0;
      taken_q          <= 1'b0;
      running_q        <= 1'b0;
      step_start_q     <= 1'b0;
      last_started_q   <= 1'b0;
      pass_q           <= '0;
      corner_q         <= '0;
      step_q           <= '0;
      elapsed_q        <= '0;
      collect_q        <= '0;
      decide_q         <= 1'b0;
      push_q           <= 1'b0;
      release_window_q <= 1'b0;
      release_source_q <= 1'b0;
      illegal_q        <= 1'b0;
      clamp_q          <= 1'b0;
    end else begin
      step_start_q     <= 1'b0;
      taken_q          <= take;
      decide_q         <= costs_in;
      release_window_q <= 1'b0;
      release_source_q <= 1'b0;

      if (take) begin
        busy_q    <= 1'b1;
        waiting_q <= 1'b1;
      end

      // Start, or answer an illegal job without reading the stores
      if (start) begin
        waiting_q      <= 1'b0;
        illegal_q      <= illegal;
        clamp_q        <= 1'b0;
        last_started_q <= 1'b0;
        pass_q         <= '0;
        corner_q       <= '0;
        step_q         <= '0;
        collect_q      <= '0;
        if (illegal) begin
          push_q           <= 1'b1;
          release_window_q <= 1'b1;
          release_source_q <= 1'b1;
        end else begin
          running_q    <= 1'b1;
          step_start_q <= 1'b1;
        end
      end

      // Lane time since the last step start
      if (step_start_q)
        elapsed_q <= EL_W'(1);
      else if (running_q)
        elapsed_q <= elapsed_q + 1'b1;

      if (step_start_q & last_step & last_pass)
        last_started_q <= 1'b1;

      if (next_pass) begin
        step_start_q <= 1'b1;
        pass_q       <= pass_q + 2'd1;
      end

      // Window is free once the last reference read is done
      if (running_q & last_started_q & (elapsed_q == step_cycles + EL_W'(REF_READ_END)))
        release_window_q <= 1'b1;

      // Loop edge 1: costs collected
      if (satd_valid) begin
        collect_q <= (collect_q == 2'(PASSES - 1)) ? 2'd0 : collect_q + 2'd1;
        clamp_q   <= clamp_q | lane_clamp;
      end

      // Loop edge 2: winner registered, next step or result
      if (decide_q) begin
        pass_q   <= '0;
        corner_q <= next_corner;
        step_q   <= step_q + 1'b1;
        if (last_step) begin
          running_q <= 1'b0;
          push_q    <= 1'b1;
        end else begin
          step_start_q <= 1'b1;
        end
      end

      if (push_q) begin
        push_q <= 1'b0;
        busy_q <= 1'b0;
      end
    end
  end

  assign step_start     = step_start_q;
  assign last_start     = last_step & last_pass;
  assign pass           = pass_q;
  assign corner         = corner_q;
  assign run            = running_q;
  assign load           = taken_q;
  assign decide         = decide_q;
  assign collect_pass   = collect_q;
  assign release_window = release_window_q;
  assign release_source = release_source_q;
  assign busy           = busy_q;

  assign push      = push_q;
  assign push_data = {2'b00, clamp_q, illegal_q, win_cost, cpmv, tag};

  // Statistics
  logic jobs_clk;
  logic steps_clk;
  logic busy_clk;
  logic stall_clk;
  logic [31:0] jobs_q;
  logic [31:0] steps_q;
  logic [31:0] busy_cycles_q;
  logic [31:0] stall_cycles_q;

  ame_clock_gate u_gate_jobs (
    .clk         (clk),
    .enable      (pop | rst),
    .test_enable (scan_en),
    .gated_clk   (jobs_clk)
  );

  always_ff @(posedge jobs_clk) begin
    if (rst)
      jobs_q <= '0;
    else
      jobs_q <= jobs_q + 32'd1;
  end

  ame_clock_gate u_gate_steps (
    .clk         (clk),
    .enable      ((decide_q & ~stall) | rst),
    .test_enable (scan_en),
    .gated_clk   (steps_clk)
  );

  always_ff @(posedge steps_clk) begin
    if (rst)
      steps_q <= '0;
    else
      steps_q <= steps_q + 32'd1;
  end

  ame_clock_gate u_gate_busy (
    .clk         (clk),
    .enable      (busy_q | rst),
    .test_enable (scan_en),
    .gated_clk   (busy_clk)
  );

  always_ff @(posedge busy_clk) begin
    if (rst)
      busy_cycles_q <= '0;
    else
      busy_cycles_q <= busy_cycles_q + 32'd1;
  end

  ame_clock_gate u_gate_stall (
    .clk         (clk),
    .enable      (stall | rst),
    .test_enable (scan_en),
    .gated_clk   (stall_clk)
  );

  always_ff @(posedge stall_clk) begin
    if (rst)
      stall_cycles_q <= '0;
    else
      stall_cycles_q <= stall_cycles_q + 32'd1;
  end

  assign jobs_count    = jobs_q;
  assign steps_count   = steps_q;
  assign busy_count    = busy_cycles_q;
  assign stall_count   = stall_cycles_q;

endmodule
