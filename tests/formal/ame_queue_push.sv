// ============================================================================
// ame_queue_push.sv : push flag never high while the queue is full
// ============================================================================

// Clock gate cell for the proof alone: latch open while the clock is low
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic open_q;

  always_latch
    if (!CLK)
      open_q = ENA | SE;

  assign GCLK = CLK & open_q;

endmodule

// The control hub and the result queue as the top connects them. Every
// other input of the hub is free, so that the claim holds whatever the
// lanes, the stores and the ports do.
module ame_queue_push
  import ame_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  job_valid,
  input  logic [JOB_W-1:0]      job_data,
  input  logic                  enable,
  input  logic                  window_full,
  input  logic                  source_full,
  input  logic [6*MV_W-1:0]     cpmv,
  input  logic [COST_W-1:0]     win_cost,
  input  logic                  satd_valid,
  input  logic [LANES-1:0]      clamp,
  input  logic                  res_ready
);

  logic             stall;
  logic [LANES-1:0] stall_lane;
  logic             push;
  logic [RES_W-1:0] push_data;
  logic             pop;
  logic [1:0]       level;
  logic             res_valid;
  logic [RES_W-1:0] res_data;

  ame_res_queue u_res_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (push),
    .push_data  (push_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .pop        (pop),
    .level      (level),
    .stall_hub  (stall),
    .stall_lane (stall_lane)
  );

  ame_seq u_seq (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .stall          (stall),
    .job_valid      (job_valid),
    .job_ready      (),
    .job_data       (job_data),
    .enable         (enable),
    .window_full    (window_full),
    .source_full    (source_full),
    .release_window (),
    .release_source (),
    .step_start     (),
    .last_start     (),
    .pass           (),
    .corner         (),
    .model6         (),
    .wcode          (),
    .hcode          (),
    .pos_x          (),
    .pos_y          (),
    .run            (),
    .pred           (),
    .lambda         (),
    .load           (),
    .init_cpmv      (),
    .decide         (),
    .collect_pass   (),
    .cpmv           (cpmv),
    .win_cost       (win_cost),
    .satd_valid     (satd_valid),
    .clamp          (clamp),
    .push           (push),
    .push_data      (push_data),
    .pop            (pop),
    .busy           (),
    .jobs_count     (),
    .steps_count    (),
    .busy_count     (),
    .stall_count    ()
  );

  // The claim counts from the first reset. The clock is free, since the
  // cell model gives no gated edge without a rising edge of clk.
  logic reset_seen = 1'b0;

  always @(posedge clk)
    reset_seen <= reset_seen | rst;

  // Claim, with the queue's own state as its support. Judged in every step
  // of the proof, so that the induction sees it between clock edges too.
  always_comb
    if (reset_seen) begin
      stall_follows_level: assert (stall == (level == 2'd2));
      level_at_most_two:   assert (level != 2'd3);
      push_only_below_two: assert (!push || level != 2'd2);
      push_never_stalled:  assert (!(push && stall));
    end

endmodule
