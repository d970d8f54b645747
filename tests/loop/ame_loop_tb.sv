// ============================================================================
// ame_loop_tb.sv : corner-to-corner loop length in clk edges
// ============================================================================

`timescale 1ns/1ps

module ame_loop_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam real       CLK_PERIOD_NS       = 0.842;
  localparam real       HCLK_PERIOD_NS      = 2.0;
  localparam real       CLK_DRIVE_NS        = 0.105;
  localparam real       HCLK_DRIVE_NS       = 0.25;
  localparam int        CLK_RESET_CYCLES    = 16;
  localparam int        FABRIC_RESET_CYCLES = 8;
  localparam int        WATCHDOG_CYCLES     = 20000;
  localparam int        LOOP_LIMIT          = 10;
  localparam int        LANES               = ame_pkg::LANES;
  localparam int        CANDIDATES          = ame_pkg::CANDIDATES;
  localparam int        PASSES              = ame_pkg::PASSES;

  localparam int        WINDOW_ROWS         = 72;
  localparam int        WINDOW_WORDS        = 6;
  localparam int        CU_SIZE             = 16;
  localparam int        JOB_STEPS           = 4;
  localparam int        JOB_POS             = 24;
  localparam bit [15:0] JOB_LAMBDA          = 16'h4000;
  localparam bit [7:0]  JOB_TAG             = 8'h5A;

  localparam bit [11:0] REG_CTRL            = 12'h004;
  localparam bit [1:0]  IDLE                = 2'b00;
  localparam bit [1:0]  NONSEQ              = 2'b10;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic          clk       = 1'b0;
  logic          rst_n     = 1'b0;
  logic          ref_valid = 1'b0;
  wire           ref_ready;
  logic [9:0]    ref_addr  = '0;
  logic          ref_last  = 1'b0;
  logic [127:0]  ref_data  = '0;
  logic          src_valid = 1'b0;
  wire           src_ready;
  logic          src_last  = 1'b0;
  logic [39:0]   src_data  = '0;
  logic          job_valid = 1'b0;
  wire           job_ready;
  logic [280:0]  job_data  = '0;
  wire           res_valid;
  wire  [143:0]  res_data;
  logic          hclk      = 1'b0;
  logic          hresetn   = 1'b0;
  logic          hsel      = 1'b0;
  logic [11:0]   haddr     = '0;
  logic [1:0]    htrans    = IDLE;
  logic          hwrite    = 1'b0;
  logic [31:0]   hwdata    = '0;
  wire           hreadyout;
  wire           hresp;
  wire  [31:0]   hrdata;
  wire  [15:0]   scan_out;

  // The block is the only slave, so it drives hready itself. Results are
  // always taken, so the queue never fills and nothing stalls.
  ame dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ref_valid (ref_valid),
    .ref_ready (ref_ready),
    .ref_addr  (ref_addr),
    .ref_last  (ref_last),
    .ref_data  (ref_data),
    .src_valid (src_valid),
    .src_ready (src_ready),
    .src_last  (src_last),
    .src_data  (src_data),
    .job_valid (job_valid),
    .job_ready (job_ready),
    .job_data  (job_data),
    .res_valid (res_valid),
    .res_ready (1'b1),
    .res_data  (res_data),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (3'd2),
    .hwdata    (hwdata),
    .hready    (hreadyout),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;

  initial begin
    repeat (CLK_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
  end

  // Rising clk edges since power-up, the time base of every probe
  int clk_edges;

  always @(posedge clk) clk_edges++;

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  function automatic bit [9:0] window_sample(int x, int y);
    return 10'((x * 37 + y * 11 + ((x * y) >> 3)) % 1024);
  endfunction

  function automatic bit [280:0] job_descriptor();
    bit [280:0] job;

    job          = '0;
    job[7:0]     = JOB_TAG;
    job[9:8]     = 2'($clog2(CU_SIZE) - 3);
    job[11:10]   = 2'($clog2(CU_SIZE) - 3);
    job[27:13]   = 15'(JOB_POS);
    job[42:28]   = 15'(JOB_POS);
    job[48:43]   = 6'(JOB_STEPS);
    job[64:49]   = JOB_LAMBDA;
    job[82:65]   = 18'(3);
    job[100:83]  = -18'sd2;
    job[118:101] = 18'(5);
    job[136:119] = 18'(1);
    return job;
  endfunction

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    @(posedge hclk);
    #(HCLK_DRIVE_NS);
    hsel   = 1'b1;
    haddr  = addr;
    htrans = NONSEQ;
    hwrite = 1'b1;
    do @(posedge hclk); while (!hreadyout);
    #(HCLK_DRIVE_NS);
    hsel   = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = data;
    do @(posedge hclk); while (!hreadyout);
  endtask

  // Each driver offers a word just after an edge and holds it until ready
  // is seen high before the next edge.
  task automatic load_window();
    for (int row = 0; row < WINDOW_ROWS; row++) begin
      for (int word = 0; word < WINDOW_WORDS; word++) begin
        @(posedge clk);
        #(CLK_DRIVE_NS);
        ref_valid = 1'b1;
        ref_addr  = {7'(row), 3'(word)};
        ref_last  = (row == WINDOW_ROWS - 1) && (word == WINDOW_WORDS - 1);
        for (int k = 0; k < 12; k++)
          ref_data[10 * k +: 10] = window_sample(12 * word + k, row);
        do @(negedge clk); while (!ref_ready);
      end
    end
    @(posedge clk);
    #(CLK_DRIVE_NS);
    ref_valid = 1'b0;
  endtask

  // The source is the window shifted by one sample, so that costs differ
  task automatic load_source();
    for (int word = 0; word < CU_SIZE * CU_SIZE / 4; word++) begin
      @(posedge clk);
      #(CLK_DRIVE_NS);
      src_valid = 1'b1;
      src_last  = (word == CU_SIZE * CU_SIZE / 4 - 1);
      for (int k = 0; k < 4; k++)
        src_data[10 * k +: 10] = window_sample(JOB_POS + 1 + 4 * (word % (CU_SIZE / 4)) + k,
                                               JOB_POS + word / (CU_SIZE / 4));
      do @(negedge clk); while (!src_ready);
    end
    @(posedge clk);
    #(CLK_DRIVE_NS);
    src_valid = 1'b0;
  endtask

  task automatic offer_job();
    @(posedge clk);
    #(CLK_DRIVE_NS);
    job_valid = 1'b1;
    job_data  = job_descriptor();
    do @(negedge clk); while (!job_ready);
    @(posedge clk);
    #(CLK_DRIVE_NS);
    job_valid = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Loop probes
  // --------------------------------------------------------------------------

  // The loop opens at the edge at which a lane's SATD accumulator takes the
  // last subblock of a step. Its satd_valid register rises there, and the
  // cost register in the rate adder follows as loop edge 1. The loop closes
  // at the first edge at which the lane's read data register (u_read.word_a
  // and word_b) loads a macro read made after the lane took step_start.
  // The probes sample on the falling edge, between the register updates and
  // the next rising edge, which uses the enables seen there.
  int  loop_cycles [LANES][JOB_STEPS];
  int  loop_count  [LANES];
  bit  stall_seen;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_probe
    int satd_edge;
    int step_edge;
    bit waiting_step;
    bit waiting_read;
    bit read_pending;

    always @(negedge clk) begin
      if (dut.g_lane[lane].u_lane.stall)
        stall_seen = 1'b1;

      if (waiting_read && read_pending && clk_edges > step_edge && !dut.g_lane[lane].u_lane.u_read.stall) begin
        if (loop_count[lane] < JOB_STEPS)
          loop_cycles[lane][loop_count[lane]] = clk_edges + 1 - satd_edge;
        loop_count[lane]++;
        waiting_read = 1'b0;
      end

      if (waiting_step && dut.g_lane[lane].u_lane.step_start && !dut.g_lane[lane].u_lane.stall) begin
        step_edge    = clk_edges + 1;
        waiting_step = 1'b0;
        waiting_read = 1'b1;
      end

      if (dut.g_lane[lane].u_lane.satd_valid && dut.collect_pass == 2'(PASSES - 1)) begin
        satd_edge    = clk_edges;
        waiting_step = 1'b1;
        waiting_read = 1'b0;
      end

      read_pending = dut.g_lane[lane].u_lane.u_read.enable_a && !dut.g_lane[lane].u_lane.u_read.write_a;
    end
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $error("LOOP FAIL: no result after %0d clk cycles, lane 0 measured %0d of %0d transitions",
           WATCHDOG_CYCLES, loop_count[0], JOB_STEPS - 1);
    $finish;
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  int loop_limit = LOOP_LIMIT;
  int longest;
  int over_limit;
  int miscounted;

  initial begin
    void'($value$plusargs("loop_limit=%d", loop_limit));

    // The bench is compiled ahead of the package, so it keeps its own lane count
    if ($bits(dut.stall_lane) != LANES) begin
      $error("LOOP FAIL: the bench probes %0d lanes, the design has %0d", LANES, $bits(dut.stall_lane));
      $finish;
    end
    wait (rst_n && hresetn);
    repeat (4) @(posedge hclk);

    fork
      reg_write(REG_CTRL, 32'h1);
      load_window();
      load_source();
      offer_job();
    join

    do @(negedge clk); while (!res_valid);
    $display("LOOP result tag 0x%02h cost %0d at clk edge %0d", res_data[7:0], res_data[139:116], clk_edges);

    for (int lane = 0; lane < LANES; lane++) begin
      for (int step = 0; step < loop_count[lane] && step < JOB_STEPS; step++) begin
        $display("LOOP lane %0d step %0d to %0d: %0d cycles", lane, step, step + 1, loop_cycles[lane][step]);
        if (loop_cycles[lane][step] > longest)
          longest = loop_cycles[lane][step];
        if (loop_cycles[lane][step] > loop_limit)
          over_limit++;
      end
      if (loop_count[lane] != JOB_STEPS - 1) begin
        $display("LOOP lane %0d: %0d transitions measured, %0d expected", lane, loop_count[lane], JOB_STEPS - 1);
        miscounted++;
      end
    end

    // Lane time stops in a stall, so a stalled run would count wrong edges
    if (stall_seen) begin
      $display("LOOP a lane stalled during the run");
      miscounted++;
    end

    $display("LOOP longest %0d cycles (limit %0d)", longest, loop_limit);
    if (over_limit != 0 || miscounted != 0) begin
      $error("LOOP FAIL: %0d transitions over the limit, %0d lanes miscounted, longest %0d cycles (limit %0d)",
             over_limit, miscounted, longest, loop_limit);
    end else begin
      $display("LOOP PASS");
    end
    $finish;
  end

endmodule
