// ============================================================================
// ame.sv : Moulins-AME affine motion refinement top level
// ============================================================================

module ame
  import ame_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  ref_valid,
  output logic                  ref_ready,
  input  logic [REF_ADDR_W-1:0] ref_addr,
  input  logic                  ref_last,
  input  logic [REF_W-1:0]      ref_data,

  input  logic                  src_valid,
  output logic                  src_ready,
  input  logic                  src_last,
  input  logic [SRC_W-1:0]      src_data,

  input  logic                  job_valid,
  output logic                  job_ready,
  input  logic [JOB_W-1:0]      job_data,

  output logic                  res_valid,
  input  logic                  res_ready,
  output logic [RES_W-1:0]      res_data,

  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  hsel,
  input  logic [11:0]           haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [31:0]           hwdata,
  input  logic                  hready,
  output logic                  hreadyout,
  output logic                  hresp,
  output logic [31:0]           hrdata,

  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  assign scan_out = '0;

  // ==========================================================================
  // Resets and stall
  // ==========================================================================

  logic rst;
  logic hrst;

  ame_reset_sync u_rst_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (rst)
  );

  ame_reset_sync u_hrst_sync (
    .clk         (hclk),
    .rst_n_async (hresetn),
    .rst         (hrst)
  );

  logic             stall;
  logic [LANES-1:0] stall_lane;
  logic             push;
  logic [RES_W-1:0] push_data;
  logic             pop;
  logic [1:0]       queue_level;

  ame_res_queue u_res_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (push),
    .push_data  (push_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .pop        (pop),
    .level      (queue_level),
    .stall_hub  (stall),
    .stall_lane (stall_lane)
  );

  // ==========================================================================
  // Stores
  // ==========================================================================

  logic                          release_window;
  logic                          release_source;
  logic                          window_full;
  logic                          window_closed;
  logic                          source_full;
  logic                          source_closed;
  logic [LANES-1:0]              wr_en_a;
  logic [LANES-1:0]              wr_en_b;
  logic [7:0]                    wr_addr;
  logic [REF_W-1:0]              wr_data;
  logic [LANES-1:0][SRC_W-1:0]   src_row;

  ame_ref_load u_ref_load (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .stall          (stall),
    .stall_lane     (stall_lane),
    .ref_valid      (ref_valid),
    .ref_ready      (ref_ready),
    .ref_addr       (ref_addr),
    .ref_last       (ref_last),
    .ref_data       (ref_data),
    .release_window (release_window),
    .window_full    (window_full),
    .window_closed  (window_closed),
    .wr_en_a        (wr_en_a),
    .wr_en_b        (wr_en_b),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data)
  );

  logic       step_start;
  logic       last_start;
  logic [1:0] pass;
  logic [1:0] corner;
  logic       model6;
  logic [1:0] wcode;
  logic [1:0] hcode;
  logic [POS_W-1:0] pos_x;
  logic [POS_W-1:0] pos_y;

  ame_src_store u_src_store (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .stall          (stall),
    .stall_lane     (stall_lane),
    .src_valid      (src_valid),
    .src_ready      (src_ready),
    .src_last       (src_last),
    .src_data       (src_data),
    .step_start     (step_start),
    .last_start     (last_start),
    .wcode          (wcode),
    .hcode          (hcode),
    .release_source (release_source),
    .source_full    (source_full),
    .source_closed  (source_closed),
    .src_row        (src_row)
  );

  // ==========================================================================
  // Control hub
  // ==========================================================================

  logic                              enable;
  logic                              run;
  logic [6*MV_W-1:0]                 pred;
  logic [LAMBDA_W-1:0]               lambda;
  logic                              load;
  logic [6*MV_W-1:0]                 init_cpmv;
  logic                              decide;
  logic [1:0]                        collect_pass;
  logic [6*MV_W-1:0]                 cpmv;
  logic [4*MV_W-1:0]                 cand;
  logic [COST_W-1:0]                 win_cost;
  logic [CANDIDATES-1:0][COST_W-1:0] cost;
  logic [LANES-1:0]                  satd_valid;
  logic [LANES-1:0][COST_W-1:0]      satd;
  logic [LANES-1:0]                  clamp;
  logic                              busy;
  logic [31:0]                       jobs_count;
  logic [31:0]                       steps_count;
  logic [31:0]                       busy_count;
  logic [31:0]                       stall_count;

  ame_seq u_seq (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .stall          (stall),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_data       (job_data),
    .enable         (enable),
    .window_full    (window_full),
    .source_full    (source_full),
    .release_window (release_window),
    .release_source (release_source),
    .step_start     (step_start),
    .last_start     (last_start),
    .pass           (pass),
    .corner         (corner),
    .model6         (model6),
    .wcode          (wcode),
    .hcode          (hcode),
    .pos_x          (pos_x),
    .pos_y          (pos_y),
    .run            (run),
    .pred           (pred),
    .lambda         (lambda),
    .load           (load),
    .init_cpmv      (init_cpmv),
    .decide         (decide),
    .collect_pass   (collect_pass),
    .cpmv           (cpmv),
    .win_cost       (win_cost),
    .satd_valid     (satd_valid[0]),
    .clamp          (clamp & satd_valid),
    .push           (push),
    .push_data      (push_data),
    .pop            (pop),
    .busy           (busy),
    .jobs_count     (jobs_count),
    .steps_count    (steps_count),
    .busy_count     (busy_count),
    .stall_count    (stall_count)
  );

  ame_rate u_rate (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stall        (stall),
    .run          (run),
    .step_start   (step_start),
    .model6       (model6),
    .corner       (corner),
    .cpmv         (cpmv),
    .cand         (cand),
    .pred         (pred),
    .lambda       (lambda),
    .satd_valid   (satd_valid[0]),
    .collect_pass (collect_pass),
    .satd         (satd),
    .cost         (cost)
  );

  ame_compare u_compare (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .stall      (stall),
    .load       (load),
    .init_cpmv  (init_cpmv),
    .run        (run),
    .decide     (decide),
    .corner     (corner),
    .cost       (cost),
    .cpmv       (cpmv),
    .cand       (cand),
    .win_cost   (win_cost)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ame_lane #(
      .LANE_ID (lane)
    ) u_lane (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .stall      (stall_lane[lane]),
      .wr_en_a    (wr_en_a[lane]),
      .wr_en_b    (wr_en_b[lane]),
      .wr_addr    (wr_addr),
      .wr_data    (wr_data),
      .step_start (step_start),
      .pass       (pass),
      .corner     (corner),
      .model6     (model6),
      .wcode      (wcode),
      .hcode      (hcode),
      .pos_x      (pos_x),
      .pos_y      (pos_y),
      .cpmv       (cpmv),
      .src_row    (src_row[lane]),
      .satd_valid (satd_valid[lane]),
      .satd       (satd[lane]),
      .clamp      (clamp[lane])
    );
  end

  // ==========================================================================
  // Register block
  // ==========================================================================

  // Fabric reset as seen by the compute side of the crossing
  logic fabric_rst;

  ame_reset_sync u_fabric_rst_sync (
    .clk         (clk),
    .rst_n_async (hresetn),
    .rst         (fabric_rst)
  );

  ame_regs u_regs (
    .hclk          (hclk),
    .hrst          (hrst),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .scan_en       (scan_en),
    .clk           (clk),
    .rst           (rst),
    .fabric_rst    (fabric_rst),
    .busy          (busy),
    .queue_level   (queue_level),
    .window_closed (window_closed),
    .source_closed (source_closed),
    .jobs_count    (jobs_count),
    .steps_count   (steps_count),
    .busy_count    (busy_count),
    .stall_count   (stall_count),
    .illegal_given (pop & res_data[RES_ILLEGAL_BIT]),
    .clamp_given   (pop & res_data[RES_CLAMP_BIT]),
    .enable        (enable)
  );

endmodule
