// ============================================================================
// ame_tb.sv : Moulins-AME self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module ame_tb;

  import ame_model_pkg::*;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam real       HCLK_PERIOD_NS   = 2.0;
  localparam real       HCLK_DRIVE_NS    = 0.25;
  localparam real       ROUND_TRIP_NS    = 12.0;
  localparam real       SETTLE_NS        = 80.0;
  localparam int        CLK_RESET_MIN    = 16;
  localparam int        FABRIC_RESET_MIN = 8;
  localparam int        ERROR_LIMIT      = 20;
  localparam int        STALL_LIMIT      = 100000;

  localparam bit [11:0] REG_ID           = 12'h000;
  localparam bit [11:0] REG_CTRL         = 12'h004;
  localparam bit [11:0] REG_STATUS       = 12'h008;
  localparam bit [11:0] REG_JOBS         = 12'h010;
  localparam bit [11:0] REG_STEPS        = 12'h014;
  localparam bit [11:0] REG_BUSY         = 12'h018;
  localparam bit [11:0] REG_STALL        = 12'h01C;

  localparam bit [1:0]  IDLE             = 2'b00;
  localparam bit [1:0]  BUSY             = 2'b01;
  localparam bit [1:0]  NONSEQ           = 2'b10;
  localparam bit [1:0]  SEQ              = 2'b11;

  localparam int        ST_BUSY          = 0;
  localparam int        ST_BUS_ERROR     = 7;
  localparam int        ST_ILLEGAL_SEEN  = 8;
  localparam int        ST_CLAMP_SEEN    = 9;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic          clk              = 1'b0;
  logic          rst_n            = 1'b0;
  logic          ref_valid        = 1'b0;
  wire           ref_ready;
  logic [9:0]    ref_addr         = '0;
  logic          ref_last         = 1'b0;
  logic [127:0]  ref_data         = '0;
  logic          src_valid        = 1'b0;
  wire           src_ready;
  logic          src_last         = 1'b0;
  logic [39:0]   src_data         = '0;
  logic          job_valid        = 1'b0;
  wire           job_ready;
  logic [280:0]  job_data         = '0;
  wire           res_valid;
  logic          res_ready        = 1'b0;
  wire  [143:0]  res_data;
  logic          hclk             = 1'b0;
  logic          hresetn          = 1'b0;
  logic          hsel             = 1'b0;
  logic [11:0]   haddr            = '0;
  logic [1:0]    htrans           = IDLE;
  logic          hwrite           = 1'b0;
  logic [2:0]    hsize            = 3'd2;
  logic [31:0]   hwdata           = '0;
  wire           hready;
  wire           hreadyout;
  wire           hresp;
  wire  [31:0]   hrdata;
  logic          scan_en          = 1'b0;
  logic [15:0]   scan_in          = '0;
  wire  [15:0]   scan_out;

  // The fabric returns the ready of the slave that owns the data phase.
  logic          fabric_owner_ame = 1'b0;
  logic          other_ready      = 1'b1;

  assign hready = fabric_owner_ame ? hreadyout : other_ready;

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
    .res_ready (res_ready),
    .res_data  (res_data),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  string       test_name        = "smoke";
  int unsigned seed             = 1;
  real         clk_period       = 0.842;
  real         clk_drive        = 0.105;
  real         hclk_phase       = 0.0;
  real         watchdog_ns      = 100000.0;
  int          errors           = 0;
  int          error_limit      = ERROR_LIMIT;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $fatal(1, "too many errors");
    end
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  task automatic run_clocks();
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(hclk_phase);
        forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
      end
    join_none
  endtask

  task automatic clk_edge();
    @(posedge clk);
    #(clk_drive);
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
    #(clk_drive);
  endtask

  // --------------------------------------------------------------------------
  // Plans for the streaming ports
  // --------------------------------------------------------------------------

  typedef struct {
    bit [9:0]   addr;
    bit [127:0] data;
    bit         last;
  } ref_word_t;

  class window_plan;
    int        epoch;
    ame_window content;
    int        extra_percent;
    int        junk;
    int        repeats;
    bit        in_order;
    int        token_words;
  endclass

  class source_plan;
    int        epoch;
    ame_source content;
    int        words;
  endclass

  class job_plan;
    int        epoch;
    int        index;
    job_t      job;
    int        delay;
    bit        after_stores;
  endclass

  window_plan  window_plans [$];
  source_plan  source_plans [$];
  job_plan     job_plans [$];
  int          plan_epoch       = 0;
  int          plan_index       = 0;

  int          ref_gap_percent  = 0;
  int          ref_gap_max      = 0;
  int          src_gap_percent  = 0;
  int          src_gap_max      = 0;
  int          job_gap_percent  = 0;
  int          job_gap_max      = 0;
  int          res_low_percent  = 0;
  int          res_low_max      = 0;
  bit          res_hold         = 1'b0;

  bit          window_busy      = 1'b0;
  bit          source_busy      = 1'b0;
  bit          job_busy         = 1'b0;

  // --------------------------------------------------------------------------
  // Compute-domain scoreboard state
  // --------------------------------------------------------------------------

  int          clk_cycle        = 0;
  int          rst_low_count    = 0;
  int          rst_high_count   = 0;
  bit          clk_armed        = 1'b0;
  int          clk_epoch        = 0;
  bit          clk_quiet        = 1'b0;

  ame_window   shadow_window;
  bit          window_known [WINDOW_SIZE][ROW_WORDS];
  ame_source   shadow_source;
  bit          source_known [SOURCE_WORDS];
  int          source_addr      = 0;

  ame_window   window_q [$];
  bit          window_complete_q [$];
  ame_source   source_q [$];
  int          source_known_q [$];
  job_t        job_q [$];
  int          job_cycle_q [$];

  int          jobs_taken       = 0;
  int          results_given    = 0;
  int          windows_closed   = 0;
  int          sources_closed   = 0;
  int          steps_given      = 0;
  longint      busy_estimate    = 0;
  bit          stall_free       = 1'b1;
  int          total_results    = 0;
  int          total_mismatches = 0;
  int          last_progress    = 0;
  int          last_latency     = 0;
  bit          queue_full_known = 1'b0;
  bit          ref_first_done   = 1'b0;
  bit          src_first_done   = 1'b0;
  bit          close_check      = 1'b0;
  bit          res_pending      = 1'b0;
  logic [143:0] res_pending_data = '0;

  // --------------------------------------------------------------------------
  // Fabric-domain state
  // --------------------------------------------------------------------------

  int          h_low_count      = 0;
  int          h_high_count     = 0;
  int          h_rise_edges     = 0;
  bit [31:0]   ctrl_shadow      = '0;
  bit [31:0]   sticky_expect    = '0;
  bit [31:0]   sticky_maybe     = '0;

  typedef struct {
    bit        sel;
    bit [1:0]  trans;
    bit        write;
    bit [2:0]  size;
    bit [11:0] addr;
    bit [31:0] wdata;
    int        other_wait;
  } ahb_op_t;

  typedef struct {
    bit        done;
    bit        resp;
    bit [31:0] rdata;
    int        waits;
    bit        dropped;
  } ahb_done_t;

  ahb_op_t     ahb_q [$];
  int          ahb_q_id [$];
  ahb_done_t   ahb_results [int];
  int          ahb_next_id      = 0;

  // --------------------------------------------------------------------------
  // Helpers on descriptors and results
  // --------------------------------------------------------------------------

  function automatic string describe_job(job_t job);
    string head;
    string vectors;

    head = $sformatf("tag %0d %0dx%0d %0s pos (%0d,%0d) steps %0d lambda %0d", job.tag, cu_width(job), cu_height(job),
                     job.model ? "6-param" : "4-param", $signed(job.pos_x), $signed(job.pos_y), job.steps, job.lambda);
    vectors = $sformatf(" cpmv (%0d,%0d) (%0d,%0d) (%0d,%0d) pred (%0d,%0d) (%0d,%0d) (%0d,%0d)",
                        $signed(job.cpmv[0].x), $signed(job.cpmv[0].y), $signed(job.cpmv[1].x), $signed(job.cpmv[1].y),
                        $signed(job.cpmv[2].x), $signed(job.cpmv[2].y), $signed(job.pred[0].x), $signed(job.pred[0].y),
                        $signed(job.pred[1].x), $signed(job.pred[1].y), $signed(job.pred[2].x), $signed(job.pred[2].y));
    return {head, vectors};
  endfunction

  function automatic int compare_result(string what, result_t got, result_t want);
    int bad;

    bad = 0;
    if (got.tag !== want.tag) begin
      fail($sformatf("%s: field tag got %0d expected %0d", what, got.tag, want.tag));
      bad++;
    end
    for (int c = 0; c < 3; c++)
      if (got.cpmv[c] !== want.cpmv[c]) begin
        fail($sformatf("%s: field cpmv%0d got (%0d,%0d) expected (%0d,%0d)", what, c,
                       $signed(got.cpmv[c].x), $signed(got.cpmv[c].y), $signed(want.cpmv[c].x), $signed(want.cpmv[c].y)));
        bad++;
      end
    if (got.cost !== want.cost) begin
      fail($sformatf("%s: field cost got %0d expected %0d", what, got.cost, want.cost));
      bad++;
    end
    if (got.illegal !== want.illegal) begin
      fail($sformatf("%s: field illegal got %b expected %b", what, got.illegal, want.illegal));
      bad++;
    end
    if (got.clamp !== want.clamp) begin
      fail($sformatf("%s: field clamp got %b expected %b", what, got.clamp, want.clamp));
      bad++;
    end
    if (got.zero !== 2'b00) begin
      fail($sformatf("%s: bits [143:142] got %b expected 00", what, got.zero));
      bad++;
    end
    return bad;
  endfunction

  // --------------------------------------------------------------------------
  // Compute-domain monitor
  // --------------------------------------------------------------------------

  function automatic void clear_pairing();
    window_q.delete();
    window_complete_q.delete();
    source_q.delete();
    source_known_q.delete();
    job_q.delete();
    job_cycle_q.delete();
    jobs_taken     = 0;
    results_given  = 0;
    windows_closed = 0;
    sources_closed = 0;
    steps_given    = 0;
    busy_estimate  = 0;
    stall_free     = 1'b1;
    source_addr    = 0;
    ref_first_done = 1'b0;
    src_first_done = 1'b0;
    close_check    = 1'b0;
    res_pending    = 1'b0;
    queue_full_known = 1'b0;
  endfunction

  // The macros keep their data through a reset, but a word taken just before
  // the reset reached the domain may or may not have been written.
  function automatic void forget_stores();
    for (int r = 0; r < WINDOW_SIZE; r++)
      for (int w = 0; w < ROW_WORDS; w++)
        window_known[r][w] = 1'b0;
    for (int a = 0; a < SOURCE_WORDS; a++)
      source_known[a] = 1'b0;
  endfunction

  // Jobs discarded by a compute reset may already have raised a sticky bit.
  function automatic void note_discarded_jobs();
    foreach (job_q[n])
      sticky_maybe |= is_illegal(job_q[n]) ? 32'h100 : 32'h200;
  endfunction

  function automatic void take_window_word();
    int  row;
    int  word;
    bit  complete;

    row  = int'(ref_addr[9:3]);
    word = int'(ref_addr[2:0]);
    if (row < WINDOW_SIZE && word < ROW_WORDS) begin
      for (int k = 0; k < WORD_SAMPLES; k++)
        shadow_window.sample[row][word * WORD_SAMPLES + k] = ref_data[10 * k +: 10];
      window_known[row][word] = rst_n;
    end
    if (ref_last) begin
      complete = 1'b1;
      for (int r = 0; r < WINDOW_SIZE; r++)
        for (int w = 0; w < ROW_WORDS; w++)
          complete &= window_known[r][w];
      window_q.push_back(shadow_window.copy());
      window_complete_q.push_back(complete);
      windows_closed++;
      close_check = 1'b1;
    end
  endfunction

  function automatic void take_source_word();
    int known;

    if (source_addr < SOURCE_WORDS) begin
      for (int k = 0; k < 4; k++)
        shadow_source.sample[source_addr][k] = src_data[10 * k +: 10];
      source_known[source_addr] = rst_n;
    end
    source_addr++;
    if (src_last) begin
      known = 0;
      while (known < SOURCE_WORDS && source_known[known])
        known++;
      source_q.push_back(shadow_source.copy());
      source_known_q.push_back(known);
      sources_closed++;
      source_addr = 0;
      for (int a = 0; a < SOURCE_WORDS; a++)
        source_known[a] = 1'b0;
    end
  endfunction

  function automatic void take_result();
    result_t   got;
    result_t   want;
    job_t      job;
    ame_window window;
    ame_source source;
    string     what;
    int        accept_cycle;

    got = result_t'(res_data);
    if (job_q.size() == 0) begin
      fail($sformatf("result tag %0d given with no job outstanding", got.tag));
      return;
    end
    job          = job_q.pop_front();
    accept_cycle = job_cycle_q.pop_front();
    what         = $sformatf("result %0d (job %0d since reset, %s)", total_results, results_given, describe_job(job));
    if (window_q.size() == 0 || source_q.size() == 0) begin
      fail($sformatf("%s: given before its window and source were closed", what));
      return;
    end
    window = window_q.pop_front();
    source = source_q.pop_front();
    if (!is_illegal(job)) begin
      if (!window_complete_q[0])
        fail($sformatf("%s: bench sent an incomplete window for a legal job", what));
      if (source_known_q[0] < cu_width(job) * cu_height(job) / 4)
        fail($sformatf("%s: bench sent a short source for a legal job", what));
    end
    void'(window_complete_q.pop_front());
    void'(source_known_q.pop_front());

    want = job_result(job, window, source);
    if (compare_result(what, got, want) != 0) begin
      total_mismatches++;
      void'(job_result(job, window, source, 1'b1));
    end

    results_given++;
    total_results++;
    last_latency   = clk_cycle - accept_cycle;
    busy_estimate += clk_cycle - accept_cycle - 1;
    if (!is_illegal(job))
      steps_given += int'(job.steps);
    if (want.illegal)
      sticky_expect[ST_ILLEGAL_SEEN] = 1'b1;
    if (want.clamp)
      sticky_expect[ST_CLAMP_SEEN] = 1'b1;
  endfunction

  // Every port is sampled at the falling edge, where it holds the value that
  // the next rising edge takes. This stays race-free for netlists.
  always @(negedge clk) begin : compute_monitor
    bit ref_take;
    bit src_take;
    bit job_take;
    bit res_take;

    clk_cycle++;

    // Reset tracking
    if (!rst_n) begin
      if (rst_low_count == 0) begin
        clk_epoch++;
        forget_stores();
      end
      rst_low_count++;
      rst_high_count = 0;
      if (rst_low_count >= 4)
        clk_armed = 1'b1;
    end else begin
      if (rst_high_count == 0 && clk_armed) begin
        note_discarded_jobs();
        clear_pairing();
      end
      rst_low_count  = 0;
      rst_high_count = (rst_high_count < 1000000) ? rst_high_count + 1 : rst_high_count;
    end
    clk_quiet = (!rst_n && rst_low_count >= 4) || (rst_n && rst_high_count <= 2);

    if (clk_armed) begin
      ref_take = ref_valid && ref_ready;
      src_take = src_valid && src_ready;
      job_take = job_valid && job_ready;
      res_take = res_valid && res_ready;

      // Known or unknown outputs
      if ($isunknown({ref_ready, src_ready, job_ready, res_valid}))
        fail("a ready or res_valid output is unknown after reset");
      else if (res_valid && $isunknown(res_data))
        fail("res_data is unknown while res_valid is high");

      if (clk_quiet) begin
        if (ref_ready || src_ready || job_ready || res_valid)
          fail($sformatf("compute reset: ref_ready %b src_ready %b job_ready %b res_valid %b while the domain is held in reset",
                         ref_ready, src_ready, job_ready, res_valid));
        res_pending = 1'b0;
      end else begin
        // Result port holds valid and data until taken
        if (res_pending && rst_n) begin
          if (!res_valid)
            fail("res_valid fell before the result was taken");
          else if (res_data !== res_pending_data)
            fail("res_data changed while res_valid waited for res_ready");
        end

        // Store ownership
        if (close_check && ref_ready && rst_n)
          fail("ref_ready high in the cycle after the ref_last word was taken");
        close_check = 1'b0;
        if (rst_n && ref_ready && windows_closed > jobs_taken)
          fail($sformatf("window store open while %0d closed windows wait for %0d jobs", windows_closed, jobs_taken));
        if (rst_n && src_ready && sources_closed > jobs_taken)
          fail($sformatf("source store open while %0d closed sources wait for %0d jobs", sources_closed, jobs_taken));

        // Stall with a known full queue
        if (queue_full_known && (ref_take || src_take || job_take))
          fail($sformatf("transfer taken while the result queue is full (ref %b src %b job %b)", ref_take, src_take, job_take));

        // First transfer after reset
        if (rst_n && rst_high_count >= 4) begin
          if (!ref_first_done && ref_valid && !ref_ready) begin
            fail("first window word after reset not taken in its first cycle");
            ref_first_done = 1'b1;
          end
          if (!src_first_done && src_valid && !src_ready) begin
            fail("first source word after reset not taken in its first cycle");
            src_first_done = 1'b1;
          end
        end
        if (ref_take)
          ref_first_done = 1'b1;
        if (src_take)
          src_first_done = 1'b1;

        // Transfers
        if (ref_take)
          take_window_word();
        if (src_take)
          take_source_word();
        if (job_take) begin
          job_q.push_back(job_t'(job_data));
          job_cycle_q.push_back(clk_cycle);
          jobs_taken++;
        end
        if (res_valid && !res_ready)
          stall_free = 1'b0;
        if (res_take)
          take_result();
        if (ref_take || src_take || job_take || res_take)
          last_progress = clk_cycle;

        if (jobs_taken - results_given > 2)
          fail($sformatf("%0d results outstanding; a 2-entry queue and one job at a time allow 2", jobs_taken - results_given));

        res_pending      = res_valid && !res_ready && rst_n;
        res_pending_data = res_data;
      end

      if (!clk_quiet && clk_cycle - last_progress > STALL_LIMIT && (jobs_taken > results_given || window_plans.size() > 0 ||
          job_plans.size() > 0 || window_busy || source_busy || job_busy)) begin
        fail("watchdog: no transfer on any port for too long");
        last_progress = clk_cycle;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fabric-domain monitor
  // --------------------------------------------------------------------------

  always @(negedge hclk) begin : fabric_monitor
    if (!hresetn) begin
      h_low_count++;
      h_high_count = 0;
      if (h_low_count >= 4 && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail($sformatf("fabric reset: hreadyout %b hresp %b, expected 1 and 0", hreadyout, hresp));
    end else begin
      h_low_count  = 0;
      h_high_count = (h_high_count < 1000000) ? h_high_count + 1 : h_high_count;
      if (h_high_count > 2 && $isunknown({hreadyout, hresp}))
        fail($sformatf("hreadyout %b hresp %b unknown after the fabric reset", hreadyout, hresp));
    end
  end

  // Rising hclk edges with hresetn high since it last rose. The fabric
  // domain leaves reset at the second, so an address phase sampled at the
  // first is held for exactly one wait state.
  always @(posedge hclk)
    h_rise_edges = !hresetn ? 0 : (h_rise_edges < 1000000) ? h_rise_edges + 1 : h_rise_edges;

  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------

  function automatic bit reg_mapped(bit [11:0] addr);
    case (addr)
      REG_ID, REG_CTRL, REG_STATUS, REG_JOBS, REG_STEPS, REG_BUSY, REG_STALL: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit reg_read_only(bit [11:0] addr);
    case (addr)
      REG_ID, REG_JOBS, REG_STEPS, REG_BUSY, REG_STALL: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit reg_legal(ahb_op_t op);
    return reg_mapped(op.addr) && op.size == 3'd2 && op.addr[1:0] == 2'b00 && !(op.write && reg_read_only(op.addr));
  endfunction

  function automatic void ahb_finish(ahb_op_t op, int id, bit resp, bit [31:0] rdata, int waits, bit error_first,
                                     bit held);
    ahb_done_t done;

    done.done    = 1'b1;
    done.resp    = resp;
    done.rdata   = rdata;
    done.waits   = waits;
    done.dropped = 1'b0;
    ahb_results[id] = done;

    if (!op.sel)
      return;
    if (op.trans == IDLE || op.trans == BUSY) begin
      if (resp || waits != 0)
        fail($sformatf("AHB %s to 0x%03h: got resp %b after %0d waits, expected a zero-wait OKAY",
                       op.trans == IDLE ? "IDLE" : "BUSY", op.addr, resp, waits));
    end else if (reg_legal(op)) begin
      if (resp)
        fail($sformatf("AHB %s 0x%03h: ERROR for a legal transfer", op.write ? "write" : "read", op.addr));
      else if (waits != (held ? 1 : 0))
        fail($sformatf("AHB %s 0x%03h: %0d wait states, expected %0d", op.write ? "write" : "read", op.addr, waits,
                       held ? 1 : 0));
      if (op.write && op.addr == REG_STATUS) begin
        sticky_expect &= ~(op.wdata & 32'h380);
        sticky_maybe  &= ~(op.wdata & 32'h380);
      end
    end else begin
      if (!resp || waits != 1 || !error_first)
        fail($sformatf("AHB %s 0x%03h size %0d: resp %b after %0d waits (first cycle ERROR %b), expected the two-cycle ERROR",
                       op.write ? "write" : "read", op.addr, op.size, resp, waits, error_first));
      sticky_expect[ST_BUS_ERROR] = 1'b1;
    end
  endfunction

  task automatic ahb_master();
    ahb_op_t address_op;
    ahb_op_t data_op;
    bit      address_on;
    bit      data_on;
    int      address_id;
    int      data_id;
    int      data_waits;
    bit      data_error_first;
    bit      data_held;
    int      other_left;
    bit      advance;

    advance          = 1'b0;
    address_on       = 1'b0;
    data_on          = 1'b0;
    address_id       = 0;
    data_id          = 0;
    data_waits       = 0;
    data_error_first = 1'b0;
    data_held        = 1'b0;
    other_left       = 0;
    address_op       = '{default: '0};
    data_op          = '{default: '0};

    forever begin
      @(negedge hclk);
      if (!hresetn) begin
        if (data_on)
          ahb_results[data_id] = '{done: 1'b1, resp: 1'b0, rdata: '0, waits: 0, dropped: 1'b1};
        if (address_on)
          ahb_results[address_id] = '{done: 1'b1, resp: 1'b0, rdata: '0, waits: 0, dropped: 1'b1};
        data_on    = 1'b0;
        address_on = 1'b0;
        advance    = 1'b1;
      end else if (hready) begin
        if (data_on)
          ahb_finish(data_op, data_id, hresp, hrdata, data_waits, data_error_first, data_held);
        data_on          = address_on;
        data_op          = address_op;
        data_id          = address_id;
        data_held        = address_on && h_rise_edges == 0;
        data_waits       = 0;
        data_error_first = 1'b0;
        other_left       = data_on && !data_op.sel ? data_op.other_wait : 0;
        address_on       = 1'b0;
        advance          = 1'b1;
      end else begin
        if (data_on) begin
          data_waits++;
          if (data_op.sel && hresp && data_waits == 1)
            data_error_first = 1'b1;
        end
        if (other_left > 0)
          other_left--;
        advance = 1'b0;
      end

      // A reset released just after this edge lets the next address phase
      // sit in the first cycle out of reset.
      @(posedge hclk);
      #(HCLK_DRIVE_NS);
      if (advance && hresetn && ahb_q.size() > 0) begin
        address_op   = ahb_q.pop_front();
        address_id   = ahb_q_id.pop_front();
        address_on   = 1'b1;
      end
      if (hresetn && address_on) begin
        hsel   = address_op.sel;
        haddr  = address_op.addr;
        htrans = address_op.trans;
        hwrite = address_op.write;
        hsize  = address_op.size;
      end else begin
        hsel   = 1'b0;
        haddr  = 12'($urandom);
        htrans = IDLE;
        hwrite = 1'($urandom);
        hsize  = 3'd2;
      end
      hwdata           = (hresetn && data_on) ? data_op.wdata : $urandom;
      fabric_owner_ame = hresetn && data_on && data_op.sel;
      other_ready      = !(hresetn && data_on && !data_op.sel && other_left > 0);
    end
  endtask

  function automatic int ahb_issue(ahb_op_t op);
    int id;

    id = ahb_next_id++;
    ahb_q.push_back(op);
    ahb_q_id.push_back(id);
    ahb_results[id] = '{done: 1'b0, resp: 1'b0, rdata: '0, waits: 0, dropped: 1'b0};
    return id;
  endfunction

  task automatic ahb_wait(int id, output ahb_done_t done);
    int limit;

    limit = 0;
    while (!ahb_results[id].done) begin
      @(posedge hclk);
      limit++;
      if (limit > 2000) begin
        fail($sformatf("AHB transfer %0d never completed", id));
        break;
      end
    end
    done = ahb_results[id];
    ahb_results.delete(id);
  endtask

  function automatic ahb_op_t ahb_op(bit write, bit [11:0] addr, bit [31:0] wdata, bit [2:0] size = 3'd2,
                                     bit [1:0] trans = NONSEQ, bit sel = 1'b1, int other_wait = 0);
    ahb_op_t op;

    op.sel        = sel;
    op.trans      = trans;
    op.write      = write;
    op.size       = size;
    op.addr       = addr;
    op.wdata      = wdata;
    op.other_wait = other_wait;
    return op;
  endfunction

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    ahb_done_t done;

    ahb_wait(ahb_issue(ahb_op(1'b1, addr, data)), done);
    if (done.dropped)
      fail($sformatf("register write 0x%03h dropped", addr));
    if (addr == REG_CTRL && !done.resp && !done.dropped)
      ctrl_shadow = data & 32'h1;
  endtask

  // A write that a fabric reset may cut short
  task automatic reg_write_try(bit [11:0] addr, bit [31:0] data, output bit dropped);
    ahb_done_t done;

    ahb_wait(ahb_issue(ahb_op(1'b1, addr, data)), done);
    dropped = done.dropped;
  endtask

  function automatic bit [31:0] idle_status();
    return (ctrl_shadow[0] ? 32'h40 : 32'h0) | sticky_expect;
  endfunction

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    ahb_done_t done;

    ahb_wait(ahb_issue(ahb_op(1'b0, addr, '0)), done);
    if (done.dropped)
      fail($sformatf("register read 0x%03h dropped", addr));
    data = done.rdata;
  endtask

  task automatic expect_reg(bit [11:0] addr, bit [31:0] want, bit [31:0] mask, string what);
    bit [31:0] got;

    if (addr == REG_STATUS)
      mask &= ~sticky_maybe;
    reg_read(addr, got);
    if ((got & mask) !== (want & mask))
      fail($sformatf("%s: register 0x%03h read 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, got, want, mask));
  endtask

  task automatic settle();
    #(SETTLE_NS);
  endtask

  task automatic set_enable(bit on);
    reg_write(REG_CTRL, {31'd0, on});
    settle();
  endtask

  // --------------------------------------------------------------------------
  // Stream drivers
  // --------------------------------------------------------------------------

  function automatic bit [127:0] window_word_data(ame_window content, int row, int word);
    bit [127:0] data;

    data = {$urandom, $urandom, $urandom, $urandom};
    for (int k = 0; k < WORD_SAMPLES; k++)
      data[10 * k +: 10] = content.sample[row][word * WORD_SAMPLES + k];
    return data;
  endfunction

  function automatic bit window_word_differs(ame_window content, int row, int word);
    if (!window_known[row][word])
      return 1'b1;
    for (int k = 0; k < WORD_SAMPLES; k++)
      if (shadow_window.sample[row][word * WORD_SAMPLES + k] != content.sample[row][word * WORD_SAMPLES + k])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void build_window_words(window_plan plan, ref ref_word_t words[$]);
    ref_word_t word;
    ref_word_t extra;
    int        position;

    words.delete();
    if (plan.token_words > 0) begin
      for (int n = 0; n < plan.token_words; n++) begin
        word.addr = {7'(rnd(0, WINDOW_SIZE - 1)), 3'(rnd(0, ROW_WORDS - 1))};
        word.data = {$urandom, $urandom, $urandom, $urandom};
        word.last = 1'b0;
        words.push_back(word);
      end
    end else begin
      for (int r = 0; r < WINDOW_SIZE; r++)
        for (int w = 0; w < ROW_WORDS; w++)
          if (window_word_differs(plan.content, r, w) || chance(plan.extra_percent)) begin
            word.addr = {7'(r), 3'(w)};
            word.data = window_word_data(plan.content, r, w);
            word.last = 1'b0;
            words.push_back(word);
          end
      if (words.size() == 0) begin
        word.addr = {7'(rnd(0, WINDOW_SIZE - 1)), 3'(rnd(0, ROW_WORDS - 1))};
        word.data = window_word_data(plan.content, int'(word.addr[9:3]), int'(word.addr[2:0]));
        word.last = 1'b0;
        words.push_back(word);
      end
    end

    if (!plan.in_order)
      words.shuffle();

    // A word sent twice keeps its last value
    for (int n = 0; n < plan.repeats; n++) begin
      position   = rnd(0, words.size() - 1);
      extra      = words[position];
      extra.data = {$urandom, $urandom, $urandom, $urandom};
      words.insert(rnd(0, position), extra);
    end

    // Out-of-range words are taken and dropped, never as the last word
    for (int n = 0; n < plan.junk; n++) begin
      if (chance(50))
        extra.addr = {7'(rnd(WINDOW_SIZE, 127)), 3'(rnd(0, 7))};
      else
        extra.addr = {7'(rnd(0, WINDOW_SIZE - 1)), 3'(rnd(ROW_WORDS, 7))};
      extra.data = {$urandom, $urandom, $urandom, $urandom};
      extra.last = 1'b0;
      words.insert(rnd(0, words.size() - 1), extra);
    end

    words[words.size() - 1].last = 1'b1;
  endfunction

  // Valid stays low while reset has not yet reached the domain, so that no
  // word of a new plan is taken and then discarded.
  task automatic wait_reset_reached();
    while (!rst_n && rst_low_count < 4)
      @(negedge clk);
  endtask

  task automatic window_driver();
    window_plan plan;
    ref_word_t  words [$];
    ref_word_t  word;
    int         gap;
    bit         taken;

    forever begin
      window_busy = 1'b0;
      while (window_plans.size() == 0) begin
        clk_edge();
        ref_valid = 1'b0;
        ref_data  = {$urandom, $urandom, $urandom, $urandom};
        ref_addr  = 10'($urandom);
        ref_last  = 1'($urandom);
      end
      plan = window_plans.pop_front();
      if (plan.epoch != clk_epoch)
        continue;
      window_busy = 1'b1;
      wait_reset_reached();
      build_window_words(plan, words);
      while (words.size() > 0 && plan.epoch == clk_epoch) begin
        word = words.pop_front();
        gap  = chance(ref_gap_percent) ? rnd(1, ref_gap_max) : 0;
        repeat (gap) begin
          clk_edge();
          ref_valid = 1'b0;
          ref_data  = {$urandom, $urandom, $urandom, $urandom};
        end
        clk_edge();
        ref_valid = 1'b1;
        ref_addr  = word.addr;
        ref_data  = word.data;
        ref_last  = word.last;
        taken     = 1'b0;
        while (!taken && plan.epoch == clk_epoch) begin
          @(negedge clk);
          taken = ref_ready;
        end
      end
    end
  endtask

  task automatic source_driver();
    source_plan plan;
    int         gap;
    bit         taken;
    bit [39:0]  data;

    forever begin
      source_busy = 1'b0;
      while (source_plans.size() == 0) begin
        clk_edge();
        src_valid = 1'b0;
        src_data  = 40'({$urandom, $urandom});
        src_last  = 1'($urandom);
      end
      plan = source_plans.pop_front();
      if (plan.epoch != clk_epoch)
        continue;
      source_busy = 1'b1;
      wait_reset_reached();
      for (int n = 0; n < plan.words && plan.epoch == clk_epoch; n++) begin
        data = 40'({$urandom, $urandom});
        if (n < SOURCE_WORDS)
          for (int k = 0; k < 4; k++)
            data[10 * k +: 10] = plan.content.sample[n][k];
        gap = chance(src_gap_percent) ? rnd(1, src_gap_max) : 0;
        repeat (gap) begin
          clk_edge();
          src_valid = 1'b0;
          src_data  = 40'({$urandom, $urandom});
        end
        clk_edge();
        src_valid = 1'b1;
        src_data  = data;
        src_last  = (n == plan.words - 1);
        taken     = 1'b0;
        while (!taken && plan.epoch == clk_epoch) begin
          @(negedge clk);
          taken = src_ready;
        end
      end
    end
  endtask

  task automatic job_driver();
    job_plan plan;
    int      gap;
    bit      taken;

    forever begin
      job_busy = 1'b0;
      while (job_plans.size() == 0) begin
        clk_edge();
        job_valid = 1'b0;
        job_data  = 281'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      end
      plan = job_plans.pop_front();
      if (plan.epoch != clk_epoch)
        continue;
      job_busy = 1'b1;
      wait_reset_reached();
      repeat (plan.delay) begin
        clk_edge();
        job_valid = 1'b0;
      end
      if (plan.after_stores)
        while (plan.epoch == clk_epoch && (windows_closed <= plan.index || sources_closed <= plan.index)) begin
          clk_edge();
          job_valid = 1'b0;
        end
      gap = chance(job_gap_percent) ? rnd(1, job_gap_max) : 0;
      repeat (gap) begin
        clk_edge();
        job_valid = 1'b0;
      end
      if (plan.epoch != clk_epoch)
        continue;
      clk_edge();
      job_valid = 1'b1;
      job_data  = plan.job;
      taken     = 1'b0;
      while (!taken && plan.epoch == clk_epoch) begin
        @(negedge clk);
        taken = job_ready;
      end
    end
  endtask

  task automatic result_sink();
    int low_left;

    low_left = 0;
    forever begin
      clk_edge();
      if (res_hold) begin
        res_ready = 1'b0;
      end else if (low_left > 0) begin
        res_ready = 1'b0;
        low_left--;
      end else if (chance(res_low_percent)) begin
        res_ready = 1'b0;
        low_left  = rnd(0, res_low_max - 1);
      end else begin
        res_ready = 1'b1;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Random jobs
  // --------------------------------------------------------------------------

  typedef struct {
    int max_wcode;
    int max_hcode;
    int max_steps;
    int illegal_percent;
    int extreme_percent;
    int clamp_percent;
    int full_percent;
    int six_percent;
  } profile_t;

  function automatic profile_t default_profile();
    profile_t p;

    p.max_wcode       = 2;
    p.max_hcode       = 2;
    p.max_steps       = 6;
    p.illegal_percent = 10;
    p.extreme_percent = 8;
    p.clamp_percent   = 20;
    p.full_percent    = 15;
    p.six_percent     = 50;
    return p;
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Methods of a class are compiled once, where module functions would be
  // copied into every caller.
  class stimulus;
    int        next_tag;
    ame_window planned;

    function new();
      next_tag = 0;
      planned  = new();
    endfunction

    static function int rnd(int low, int high);
      if (high <= low)
        return low;
      return low + int'($urandom_range(high - low, 0));
    endfunction

    static function bit chance(int percent);
      return rnd(0, 99) < percent;
    endfunction


    function int texture_sample(int kind, int x, int y, int a, int b);
      int value;

      case (kind)
        0: value = rnd(0, 1023);
        1: value = (x * a + y * b) / 8 + 512 + rnd(-24, 24);
        2: value = (((x / (a % 3 + 1)) + (y / (b % 3 + 1))) % 2 == 1) ? 1023 : 0;
        3: value = (((x >> 2) * 37 + (y >> 2) * 91 + a) * 53) % 1024;
        4: value = a * 4;
        default: value = ((x >> 1) % 2 == 1) ? 1023 : rnd(0, 40);
      endcase
      return (value < 0) ? 0 : (value > 1023) ? 1023 : value;
    endfunction

    function void retexture(ame_window window, int row0, int row1, int col0, int col1, int kind);
      int a;
      int b;

      a = rnd(-60, 60);
      b = rnd(-60, 60);
      if (kind == 4)
        a = rnd(0, 255);
      for (int y = row0; y <= row1; y++)
        for (int x = col0; x <= col1; x++)
          window.sample[y][x] = 10'(texture_sample(kind, x, y, a, b));
    endfunction

    function ame_window fresh_window(int kind);
      ame_window window;

      window = new();
      retexture(window, 0, WINDOW_SIZE - 1, 0, WINDOW_SIZE - 1, kind);
      return window;
    endfunction

    // The next window repaints a random block of whole words of the last one.
    function ame_window changed_window(int full_percent);
      ame_window window;
      int        row0;
      int        word0;

      if (chance(full_percent))
        return fresh_window(rnd(0, 5));
      window = planned.copy();
      row0   = rnd(0, WINDOW_SIZE - 8);
      word0  = rnd(0, ROW_WORDS - 1);
      retexture(window, row0, rnd(row0, WINDOW_SIZE - 1), word0 * WORD_SAMPLES,
                rnd(word0, ROW_WORDS - 1) * WORD_SAMPLES + WORD_SAMPLES - 1, rnd(0, 5));
      return window;
    endfunction

    function int window_at(ame_window window, int x, int y);
      x = (x < 0) ? 0 : (x > WINDOW_SIZE - 1) ? WINDOW_SIZE - 1 : x;
      y = (y < 0) ? 0 : (y > WINDOW_SIZE - 1) ? WINDOW_SIZE - 1 : y;
      return int'(window.sample[y][x]);
    endfunction

    function ame_source make_source(job_t job, ame_window window, int kind);
      ame_source source;
      int        width;
      int        height;
      int        word;
      int        value;
      int        shift_x;
      int        shift_y;

      source  = new();
      width   = is_illegal(job) ? 32 : cu_width(job);
      height  = is_illegal(job) ? 32 : cu_height(job);
      shift_x = int'($signed(job.pos_x)) + (int'($signed(job.cpmv[0].x)) >>> 4) + rnd(-1, 1);
      shift_y = int'($signed(job.pos_y)) + (int'($signed(job.cpmv[0].y)) >>> 4) + rnd(-1, 1);
      for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++) begin
          case (kind)
            0: value = window_at(window, shift_x + x, shift_y + y) + rnd(-6, 6);
            1: value = rnd(0, 1023);
            2: value = 1023 - window_at(window, shift_x + x, shift_y + y);
            default: value = ((x + y) % 2 == 1) ? 1023 : 0;
          endcase
          value = (value < 0) ? 0 : (value > 1023) ? 1023 : value;
          word  = y * (width / 4) + x / 4;
          source.sample[word][x % 4] = 10'(value);
        end
      return source;
    endfunction

    function int extreme_component();
      case (rnd(0, 5))
        0: return MV_MIN;
        1: return MV_MAX;
        2: return MV_MIN + rnd(0, 2);
        3: return MV_MAX - rnd(0, 2);
        default: return rnd(MV_MIN, MV_MAX);
      endcase
    endfunction

    function void set_mv(ref job_t job, input int corner, input int x, input int y, input bit pred);
      x = (x < MV_MIN) ? MV_MIN : (x > MV_MAX) ? MV_MAX : x;
      y = (y < MV_MIN) ? MV_MIN : (y > MV_MAX) ? MV_MAX : y;
      if (pred) begin
        job.pred[corner].x = 18'(x);
        job.pred[corner].y = 18'(y);
      end else begin
        job.cpmv[corner].x = 18'(x);
        job.cpmv[corner].y = 18'(y);
      end
    endfunction

    function int lambda_pick();
      case (rnd(0, 5))
        0: return 0;
        1: return 65535;
        2: return rnd(0, 2048);
        default: return rnd(0, 65535);
      endcase
    endfunction

    // Places the CU so that every read stays inside the window, unless a clamp
    // is wanted, with a margin for the steps' corner moves.
    function void place_job(ref job_t job, input bit clamp);
      vec_set_t mv;
      vec_t     v;
      int       min_x;
      int       max_x;
      int       min_y;
      int       max_y;
      int       low;
      int       high;
      int       margin;

      mv     = vec_set_of(job.cpmv);
      min_x  = 1 << 30;
      max_x  = -(1 << 30);
      min_y  = 1 << 30;
      max_y  = -(1 << 30);
      for (int j = 0; j < cu_height(job) / 4; j++)
        for (int i = 0; i < cu_width(job) / 4; i++) begin
          v     = subblock_vector(mv, job.model, 3 + int'(job.wcode), 3 + int'(job.hcode), i, j);
          min_x = ((v.x >>> 4) + 4 * i < min_x) ? (v.x >>> 4) + 4 * i : min_x;
          max_x = ((v.x >>> 4) + 4 * i > max_x) ? (v.x >>> 4) + 4 * i : max_x;
          min_y = ((v.y >>> 4) + 4 * j < min_y) ? (v.y >>> 4) + 4 * j : min_y;
          max_y = ((v.y >>> 4) + 4 * j > max_y) ? (v.y >>> 4) + 4 * j : max_y;
        end
      margin = 1 + int'(job.steps) / 4;
      if (clamp) begin
        job.pos_x = 15'(rnd(-4 - max_x, WINDOW_SIZE + 2 - min_x));
        job.pos_y = 15'(rnd(-4 - max_y, WINDOW_SIZE + 2 - min_y));
        case (rnd(0, 3))
          0: job.pos_x = 15'(rnd(-4 - max_x, 1 - min_x));
          1: job.pos_x = 15'(rnd(WINDOW_SIZE - 6 - max_x, WINDOW_SIZE + 2 - min_x));
          2: job.pos_y = 15'(rnd(-4 - max_y, 1 - min_y));
          default: job.pos_y = 15'(rnd(WINDOW_SIZE - 6 - max_y, WINDOW_SIZE + 2 - min_y));
        endcase
        return;
      end
      low  = 2 + margin - min_x;
      high = WINDOW_SIZE - 7 - margin - max_x;
      job.pos_x = 15'((high >= low) ? rnd(low, high) : rnd(-8, WINDOW_SIZE));
      low  = 2 + margin - min_y;
      high = WINDOW_SIZE - 7 - margin - max_y;
      job.pos_y = 15'((high >= low) ? rnd(low, high) : rnd(-8, WINDOW_SIZE));
    endfunction

    function job_t random_job(profile_t p);
      job_t job;
      int   base_x;
      int   base_y;
      int   spread;
      int   nsb;
      int   cap;

      job       = '0;
      job.tag   = 8'(next_tag++);
      job.wcode = 2'(rnd(0, p.max_wcode));
      job.hcode = 2'(rnd(0, p.max_hcode));
      job.model = chance(p.six_percent);
      nsb       = cu_width(job) * cu_height(job) / 16;
      cap       = (nsb >= 32) ? 2 : (nsb >= 16) ? 4 : p.max_steps;
      cap       = (cap > p.max_steps) ? p.max_steps : cap;
      job.steps = 6'(rnd(1, cap));
      job.lambda = 16'(lambda_pick());

      if (chance(p.extreme_percent)) begin
        for (int c = 0; c < 3; c++) begin
          set_mv(job, c, extreme_component(), extreme_component(), 1'b0);
          if (chance(40))
            set_mv(job, c, extreme_component(), extreme_component(), 1'b1);
          else
            set_mv(job, c, int'($signed(job.cpmv[c].x)) + rnd(-3, 3), int'($signed(job.cpmv[c].y)) + rnd(-3, 3), 1'b1);
        end
        job.pos_x = 15'($urandom);
        job.pos_y = 15'($urandom);
        if (chance(50)) begin
          job.pos_x = 15'(rnd(-40, 100));
          job.pos_y = 15'(rnd(-40, 100));
        end
      end else begin
        base_x = rnd(-20 * 16, 20 * 16);
        base_y = rnd(-20 * 16, 20 * 16);
        case (rnd(0, 3))
          0: spread = 0;
          1: spread = 6;
          2: spread = 20;
          default: spread = 40;
        endcase
        set_mv(job, 0, base_x, base_y, 1'b0);
        set_mv(job, 1, base_x + rnd(-spread, spread), base_y + rnd(-spread, spread), 1'b0);
        set_mv(job, 2, base_x + rnd(-spread, spread), base_y + rnd(-spread, spread), 1'b0);
        for (int c = 0; c < 3; c++)
          case (rnd(0, 3))
            0: set_mv(job, c, int'($signed(job.cpmv[c].x)), int'($signed(job.cpmv[c].y)), 1'b1);
            1: set_mv(job, c, rnd(-2000, 2000), rnd(-2000, 2000), 1'b1);
            default: set_mv(job, c, int'($signed(job.cpmv[c].x)) + rnd(-9, 9), int'($signed(job.cpmv[c].y)) + rnd(-9, 9),
                            1'b1);
          endcase
        place_job(job, chance(p.clamp_percent));
      end

      if (chance(p.illegal_percent)) begin
        case (rnd(0, 3))
          0: job.steps = 6'd0;
          1: job.wcode = 2'd3;
          2: job.hcode = 2'd3;
          default: begin
            job.wcode = 2'd3;
            job.steps = 6'(rnd(0, 63));
          end
        endcase
      end
      return job;
    endfunction
  endclass

  stimulus stim;

  function automatic int rnd(int low, int high);
    return stimulus::rnd(low, high);
  endfunction

  function automatic bit chance(int percent);
    return stimulus::chance(percent);
  endfunction

  // --------------------------------------------------------------------------
  // Bundles of window, source and job
  // --------------------------------------------------------------------------

  typedef struct {
    int extra_percent;
    int junk;
    int repeats;
    bit in_order;
    int token_words;
    int delay;
    bit after_stores;
    int source_words;
  } bundle_opts_t;

  function automatic bundle_opts_t plain_opts();
    bundle_opts_t opts;

    opts.extra_percent = 0;
    opts.junk          = 0;
    opts.repeats       = 0;
    opts.in_order      = 1'b1;
    opts.token_words   = 0;
    opts.delay         = 0;
    opts.after_stores  = 1'b0;
    opts.source_words  = 0;
    return opts;
  endfunction

  function automatic void push_bundle(job_t job, ame_window content, ame_source source, bundle_opts_t opts);
    window_plan window;
    source_plan src;
    job_plan    plan;

    window               = new();
    window.epoch         = plan_epoch;
    window.content       = content;
    window.extra_percent = opts.extra_percent;
    window.junk          = opts.junk;
    window.repeats       = opts.repeats;
    window.in_order      = opts.in_order;
    window.token_words   = opts.token_words;
    if (opts.token_words == 0)
      stim.planned = content;
    window_plans.push_back(window);

    src         = new();
    src.epoch   = plan_epoch;
    src.content = source;
    src.words   = (opts.source_words > 0) ? opts.source_words
                : is_illegal(job) ? rnd(1, 4) : cu_width(job) * cu_height(job) / 4;
    source_plans.push_back(src);

    plan              = new();
    plan.epoch        = plan_epoch;
    plan.index        = plan_index++;
    plan.job          = job;
    plan.delay        = opts.delay;
    plan.after_stores = opts.after_stores;
    job_plans.push_back(plan);
  endfunction

  // Plans made before a compute reset are dropped with it.
  function automatic void new_plan_epoch();
    plan_epoch = clk_epoch;
    plan_index = 0;
    window_plans.delete();
    source_plans.delete();
    job_plans.delete();
  endfunction

  function automatic void push_random(profile_t p, bundle_opts_t opts);
    job_t      job;
    ame_window window;

    job = stim.random_job(p);
    if (is_illegal(job) && chance(60)) begin
      opts.token_words = rnd(1, 3);
      window = stim.planned;
    end else begin
      window = stim.changed_window(p.full_percent);
    end
    push_bundle(job, window, stim.make_source(job, window, chance(70) ? 0 : rnd(1, 3)), opts);
  endfunction

  function automatic bundle_opts_t random_opts();
    bundle_opts_t opts;

    opts               = plain_opts();
    opts.extra_percent = chance(30) ? rnd(0, 20) : 0;
    opts.junk          = chance(30) ? rnd(1, 3) : 0;
    opts.repeats       = chance(30) ? rnd(1, 3) : 0;
    opts.in_order      = chance(40);
    return opts;
  endfunction

  // --------------------------------------------------------------------------
  // Waiting and counters
  // --------------------------------------------------------------------------

  function automatic bit traffic_pending();
    return window_plans.size() > 0 || source_plans.size() > 0 || job_plans.size() > 0 || window_busy || source_busy ||
           job_busy || jobs_taken > results_given;
  endfunction

  task automatic wait_idle(string what, int limit = 200000);
    int waited;

    waited = 0;
    while (traffic_pending() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (traffic_pending())
      fail($sformatf("%s: traffic did not drain in %0d cycles (%0d jobs taken, %0d results)", what, limit, jobs_taken,
                     results_given));
    clk_cycles(2);
  endtask

  task automatic wait_results(int count, int limit = 200000);
    int waited;

    waited = 0;
    while (results_given < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (results_given < count)
      fail($sformatf("expected %0d results, %0d given after %0d cycles", count, results_given, limit));
  endtask

  task automatic wait_taken(int count, int limit = 200000);
    int waited;

    waited = 0;
    while (jobs_taken < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (jobs_taken < count)
      fail($sformatf("expected %0d jobs taken, %0d after %0d cycles", count, jobs_taken, limit));
  endtask

  // BUSY_CYCLES is checked against the port view only where every result was
  // taken in its first cycle, so that the push cycle is known within one.
  task automatic check_counters(string what, bit check_busy = 1'b1);
    bit [31:0] value;
    longint    slack;

    settle();
    expect_reg(REG_JOBS, results_given, '1, {what, " JOBS"});
    expect_reg(REG_STEPS, steps_given, '1, {what, " STEPS"});
    if (stall_free) begin
      expect_reg(REG_STALL, 0, '1, {what, " STALL_CYCLES with no stall possible"});
      if (check_busy) begin
        reg_read(REG_BUSY, value);
        slack = 2 * results_given + 2;
        if (longint'(value) < busy_estimate - slack || longint'(value) > busy_estimate + slack)
          fail($sformatf("%s BUSY_CYCLES: read %0d, ports give %0d within %0d", what, value, busy_estimate, slack));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic compute_reset(int cycles);
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset(int cycles);
    @(posedge hclk);
    #(HCLK_PERIOD_NS / 4.0);
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #(HCLK_PERIOD_NS / 20.0);
    hresetn       = 1'b1;
    sticky_expect = '0;
    sticky_maybe  = '0;
    ctrl_shadow   = '0;
  endtask

  task automatic wait_out_of_reset();
    while (!(rst_n && rst_high_count >= 3))
      @(posedge clk);
    while (!(hresetn && h_high_count >= 3))
      @(posedge hclk);
  endtask

  task automatic power_on();
    fork
      begin
        repeat (CLK_RESET_MIN + rnd(0, 8)) @(posedge clk);
        #(clk_period / 4.0);
        rst_n = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_MIN + rnd(0, 4)) @(posedge hclk);
        #(HCLK_PERIOD_NS / 20.0);
        hresetn = 1'b1;
      end
    join
    wait_out_of_reset();
    new_plan_epoch();
  endtask

  // --------------------------------------------------------------------------
  // Directed cases
  // --------------------------------------------------------------------------

  class directed_case;
    string     name;
    job_t      job;
    ame_window window;
    ame_source source;
    bit        hand_result;
    bit        hand_clamp;
    result_t   wanted;
    int        uniform;

    function new(string case_name);
      name        = case_name;
      uniform     = -1;
      job         = '0;
      window      = new();
      source      = new();
      hand_result = 1'b0;
      hand_clamp  = 1'b0;
      wanted      = '0;
    endfunction

    function void set_cpmv(int corner, int x, int y);
      job.cpmv[corner].x = 18'(x);
      job.cpmv[corner].y = 18'(y);
    endfunction

    function void set_pred(int corner, int x, int y);
      job.pred[corner].x = 18'(x);
      job.pred[corner].y = 18'(y);
    endfunction

    function void window_uniform(int value);
      uniform = value;
      for (int y = 0; y < WINDOW_SIZE; y++)
        for (int x = 0; x < WINDOW_SIZE; x++)
          window.sample[y][x] = 10'(value);
    endfunction

    // Deterministic texture with full-range steps between neighbours
    function void window_texture(int key);
      int value;

      for (int y = 0; y < WINDOW_SIZE; y++)
        for (int x = 0; x < WINDOW_SIZE; x++) begin
          value = ((x * 97 + y * 57 + key * 31) * (x + 3 * y + key + 7)) % 1024;
          window.sample[y][x] = 10'(value);
        end
    endfunction

    function void source_uniform(int value);
      for (int a = 0; a < SOURCE_WORDS; a++)
        for (int k = 0; k < 4; k++)
          source.sample[a][k] = 10'(value);
    endfunction

    // Source sample (x, y) of the case's CU
    function void source_set(int x, int y, int value);
      source.sample[y * (cu_width(job) / 4) + x / 4][x % 4] = 10'(value);
    endfunction

    function void source_texture(int key);
      for (int y = 0; y < cu_height(job); y++)
        for (int x = 0; x < cu_width(job); x++)
          source_set(x, y, ((x * 41 + y * 23 + key * 13) * (2 * x + y + key + 3)) % 1024);
    endfunction

    function void expect_result(int c0x, int c0y, int c1x, int c1y, int c2x, int c2y, int cost, bit clamp);
      hand_result       = 1'b1;
      hand_clamp        = 1'b1;
      wanted            = '0;
      wanted.tag        = job.tag;
      wanted.cpmv[0].x  = 18'(c0x);
      wanted.cpmv[0].y  = 18'(c0y);
      wanted.cpmv[1].x  = 18'(c1x);
      wanted.cpmv[1].y  = 18'(c1y);
      wanted.cpmv[2].x  = 18'(c2x);
      wanted.cpmv[2].y  = 18'(c2y);
      wanted.cost       = 24'(cost);
      wanted.clamp      = clamp;
    endfunction

    function void expect_illegal();
      hand_result  = 1'b1;
      hand_clamp   = 1'b1;
      wanted       = '0;
      wanted.tag   = job.tag;
      wanted.cpmv  = job.cpmv;
      wanted.illegal = 1'b1;
    endfunction

    function void expect_clamp(bit clamp);
      hand_clamp   = 1'b1;
      wanted.clamp = clamp;
    endfunction

    function logic [80:0][9:0] patch_at(int x, int y);
      origin_t o;
      bit      clamped;

      o       = '{x: x, y: y, fx: 0, fy: 0};
      clamped = 1'b0;
      return fetch_patch(window, o, clamped);
    endfunction
  endclass

  directed_case directed [$];
  int           hand_checks = 0;
  int           hand_errors = 0;

  function automatic void check_hand(string what, longint got, longint want);
    hand_checks++;
    if (got != want) begin
      hand_errors++;
      fail($sformatf("model self-check %s: model gives %0d, hand derivation %0d", what, got, want));
    end
  endfunction

  function automatic directed_case new_case(string name, int width, int height, bit six_param, int pos_x, int pos_y,
                                            int steps, int lambda);
    directed_case dc;

    dc            = new(name);
    dc.job.tag    = 8'(directed.size());
    dc.job.wcode  = 2'((width == 8) ? 0 : (width == 16) ? 1 : 2);
    dc.job.hcode  = 2'((height == 8) ? 0 : (height == 16) ? 1 : 2);
    dc.job.model  = six_param;
    dc.job.pos_x  = 15'(pos_x);
    dc.job.pos_y  = 15'(pos_y);
    dc.job.steps  = 6'(steps);
    dc.job.lambda = 16'(lambda);
    directed.push_back(dc);
    return dc;
  endfunction

  `include "tests/cases/edge_phase8.svh"
  `include "tests/cases/window_clamp.svh"
  `include "tests/cases/lane_edges.svh"
  `include "tests/cases/vector_extremes.svh"
  `include "tests/cases/cu_sizes.svh"
  `include "tests/cases/affine_models.svh"
  `include "tests/cases/large_motion.svh"
  `include "tests/cases/illegal_descriptors.svh"
  `include "tests/cases/last_subblock.svh"

  task automatic load_directed();
    directed.delete();
    add_edge_phase8_cases();
    add_window_clamp_cases();
    add_lane_edge_cases();
    add_vector_extreme_cases();
    add_cu_size_cases();
    add_affine_model_cases();
    add_large_motion_cases();
    add_illegal_cases();
    add_last_subblock_cases();
  endtask

  // Every hand-derived number must agree with the model before any port runs.
  task automatic self_check_model();
    result_t got;
    int      checked;

    checked = 0;
    foreach (directed[n]) begin
      got = job_result(directed[n].job, directed[n].window, directed[n].source);
      if (directed[n].hand_result) begin
        if (compare_result({"model self-check ", directed[n].name}, got, directed[n].wanted) != 0)
          hand_errors++;
        checked++;
      end else if (directed[n].hand_clamp) begin
        check_hand({directed[n].name, " clamp"}, got.clamp, directed[n].wanted.clamp);
      end
    end
    if (checked == 0 || hand_checks == 0)
      fail("model self-check: no hand-derived case ran");
    $display("model self-check: %0d cases with hand-derived results, %0d hand-derived values, %0d disagreements",
             checked, hand_checks, hand_errors);
  endtask

  function automatic void push_directed(directed_case dc, int extra_percent);
    bundle_opts_t opts;
    job_t         job;

    opts               = plain_opts();
    opts.extra_percent = extra_percent;
    job                = dc.job;
    if (is_illegal(job)) begin
      opts.token_words = 1;
      push_bundle(job, stim.planned, dc.source, opts);
    end else begin
      push_bundle(job, dc.window, dc.source, opts);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  bit [11:0] counter_regs [4]   = '{REG_JOBS, REG_STEPS, REG_BUSY, REG_STALL};
  bit [11:0] read_only_regs [5] = '{REG_ID, REG_JOBS, REG_STEPS, REG_BUSY, REG_STALL};

  task automatic expect_counters_zero(string what);
    foreach (counter_regs[n])
      expect_reg(counter_regs[n], 32'h0, '1, what);
  endtask

  task automatic test_smoke();
    profile_t p;

    load_directed();
    self_check_model();
    set_enable(1'b1);
    foreach (directed[n])
      if (directed[n].uniform == 512)
        push_directed(directed[n], 2);
    foreach (directed[n])
      if (directed[n].uniform != 512)
        push_directed(directed[n], 2);
    p                 = default_profile();
    p.max_wcode       = 1;
    p.max_hcode       = 1;
    p.max_steps       = 3;
    p.illegal_percent = 0;
    p.extreme_percent = 0;
    repeat (3)
      push_random(p, plain_opts());
    wait_idle("smoke");
    if (total_results != directed.size() + 3)
      fail($sformatf("smoke: %0d results, expected %0d", total_results, directed.size() + 3));
    check_counters("smoke");
    expect_reg(REG_STATUS, idle_status(), '1, "smoke STATUS");
  endtask

  task automatic test_random();
    profile_t     p;
    bundle_opts_t opts;
    job_t         job;
    int           taken;

    p               = default_profile();
    ref_gap_percent = 10;
    ref_gap_max     = 3;
    src_gap_percent = 10;
    src_gap_max     = 3;
    job_gap_percent = 30;
    job_gap_max     = 40;
    res_low_percent = 5;
    res_low_max     = 6;
    set_enable(1'b1);
    for (int n = 0; n < 40; n++) begin
      opts       = random_opts();
      opts.delay = chance(20) ? rnd(0, 300) : 0;
      push_random(p, opts);
    end

    // Long jobs reach the top bits of the step count
    for (int n = 0; n < 2; n++) begin
      p.illegal_percent = 0;
      job       = stim.random_job(p);
      job.wcode = 2'd0;
      job.hcode = 2'(n);
      job.steps = 6'((n == 0) ? 63 : 40);
      stim.place_job(job, 1'b0);
      push_bundle(job, stim.changed_window(0), stim.make_source(job, stim.planned, 0), random_opts());
    end

    // Intake stops while CTRL.ENABLE is clear
    wait_results(12);
    reg_write(REG_CTRL, 32'h0);
    settle();
    wait_results(jobs_taken);
    taken = jobs_taken;
    clk_cycles(600);
    if (jobs_taken != taken)
      fail($sformatf("random: %0d jobs taken with CTRL.ENABLE clear", jobs_taken - taken));
    if (!job_valid)
      fail("random: no job offered while CTRL.ENABLE was clear");
    reg_write(REG_CTRL, 32'h1);

    wait_idle("random");
    res_low_percent = 0;
    check_counters("random", 1'b0);
    expect_reg(REG_STATUS, idle_status(), '1, "random STATUS");
  endtask

  task automatic test_stalls();
    profile_t p;

    p                 = default_profile();
    p.max_steps       = 3;
    p.illegal_percent = 15;
    ref_gap_percent   = 40;
    ref_gap_max       = 12;
    src_gap_percent   = 50;
    src_gap_max       = 20;
    job_gap_percent   = 60;
    job_gap_max       = 80;
    res_low_percent   = 30;
    res_low_max       = 60;
    set_enable(1'b1);
    for (int n = 0; n < 30; n++)
      push_random(p, random_opts());
    wait_idle("stalls");
    res_low_percent = 0;
    check_counters("stalls", 1'b0);
  endtask

  // Windows and sources run ahead of late descriptors with no pause.
  task automatic test_ahead();
    profile_t     p;
    bundle_opts_t opts;

    p                 = default_profile();
    p.max_wcode       = 1;
    p.max_hcode       = 1;
    p.max_steps       = 2;
    p.illegal_percent = 35;
    p.full_percent    = 50;
    set_enable(1'b1);
    for (int n = 0; n < 24; n++) begin
      opts       = plain_opts();
      opts.delay = rnd(60, 500);
      opts.junk  = chance(20) ? 1 : 0;
      push_random(p, opts);
    end
    wait_idle("ahead");
    check_counters("ahead");
  endtask

  task automatic test_backpressure();
    profile_t p;
    int       holds;

    p                 = default_profile();
    p.max_wcode       = 1;
    p.max_hcode       = 1;
    p.max_steps       = 2;
    p.illegal_percent = 40;
    set_enable(1'b1);
    for (int n = 0; n < 18; n++)
      push_random(p, random_opts());
    holds = 0;
    while (traffic_pending() && holds < 12) begin
      res_hold = 1'b1;
      clk_cycles(rnd(300, 700));
      res_hold = 1'b0;
      clk_cycles(rnd(1, 12));
      holds++;
    end
    wait_idle("backpressure");
    check_counters("backpressure", 1'b0);
  endtask

  // Complementary windows back to back, then windows that rewrite half
  // of the words and keep the rest.
  task automatic test_patterns();
    ame_window    pattern;
    ame_window    partial;
    ame_source    source;
    job_t         job;
    bundle_opts_t opts;
    profile_t     p;

    p                 = default_profile();
    p.illegal_percent = 0;
    p.extreme_percent = 0;
    p.clamp_percent   = 30;
    p.max_steps       = 3;
    set_enable(1'b1);
    for (int n = 0; n < 3; n++) begin
      pattern = stim.fresh_window((n == 0) ? 0 : (n == 1) ? 2 : 5);
      for (int flip = 0; flip < 2; flip++) begin
        if (flip == 1) begin
          pattern = pattern.copy();
          for (int y = 0; y < WINDOW_SIZE; y++)
            for (int x = 0; x < WINDOW_SIZE; x++)
              pattern.sample[y][x] = ~pattern.sample[y][x];
        end
        job           = stim.random_job(p);
        source        = stim.make_source(job, pattern, 0);
        opts          = plain_opts();
        opts.in_order = (flip == 0);
        push_bundle(job, pattern, source, opts);
      end
    end

    partial = stim.planned;
    for (int n = 0; n < 2; n++) begin
      partial = partial.copy();
      for (int y = 0; y < WINDOW_SIZE; y++)
        for (int x = 0; x < WINDOW_SIZE; x++)
          if (((y + x / WORD_SAMPLES) % 2) == n)
            partial.sample[y][x] = ~partial.sample[y][x];
      job    = stim.random_job(p);
      source = stim.make_source(job, partial, 0);
      push_bundle(job, partial, source, plain_opts());
    end
    wait_idle("patterns");
    check_counters("patterns");

    // Long 8x8 jobs carry the step count past 512, so that every low bit
    // of STEPS has turned over at least once
    for (int n = 0; n < 9; n++) begin
      pattern       = stim.fresh_window(n + 7);
      job           = stim.random_job(p);
      job.wcode     = 2'd0;
      job.hcode     = 2'd0;
      job.steps     = 6'd60;
      source        = stim.make_source(job, pattern, 0);
      push_bundle(job, pattern, source, plain_opts());
    end
    wait_idle("patterns, long jobs");
    if (steps_given < 512)
      fail($sformatf("patterns: only %0d steps given, the bench needs 512", steps_given));
    check_counters("patterns, long jobs");
  endtask

  // Illegal jobs with single-word windows fill the result queue quickly.
  task automatic fill_queue(int count, bit after_stores = 1'b0);
    profile_t     p;
    bundle_opts_t opts;
    job_t         job;

    p                 = default_profile();
    p.illegal_percent = 100;
    for (int n = 0; n < count; n++) begin
      job               = stim.random_job(p);
      opts              = plain_opts();
      opts.token_words  = 1;
      opts.after_stores = after_stores;
      push_bundle(job, stim.planned, stim.make_source(job, stim.planned, 1), opts);
    end
  endtask

  task automatic expect_queue_full(string what);
    bit [31:0] status;

    settle();
    reg_read(REG_STATUS, status);
    if (status[3:2] != 2'd2)
      fail($sformatf("%s: STATUS.QUEUE_LEVEL %0d with res_ready held low, expected 2", what, status[3:2]));
    else
      queue_full_known = 1'b1;
  endtask

  // With one result waiting, the port takes it in a single cycle placed
  // at each offset around the push of the next illegal job's result. The
  // newer result must then wait in the queue, also where the take and the
  // push fall on the same edge.
  task automatic sweep_pop_at_push(string what);
    int accept;
    int latency;
    int given;

    res_hold = 1'b1;
    fill_queue(1, 1'b1);
    wait_taken(jobs_taken + 1);
    accept = clk_cycle;
    while (!res_valid)
      @(negedge clk);
    latency = clk_cycle - accept;

    for (int offset = (latency > 5) ? latency - 5 : 0; offset <= latency + 2; offset++) begin
      given = results_given;
      fill_queue(1, 1'b1);
      wait_taken(jobs_taken + 1);
      repeat (offset) @(posedge clk);
      res_hold = 1'b0;
      @(posedge clk);
      res_hold = 1'b1;
      clk_cycles(latency + 8);
      if (results_given != given + 1 || !res_valid)
        fail($sformatf("%s: newer result lost after a take at cycle %0d of its job (%0d results taken, res_valid %b)",
                       what, offset, results_given - given, res_valid));
    end
    res_hold = 1'b0;
    wait_idle(what);
  endtask

  task automatic test_rst_compute();
    profile_t  p;
    bit [31:0] status;
    int        reset_cycle;
    int        limit;
    bit        on;

    p           = default_profile();
    p.max_steps = 2;
    p.max_wcode = 1;
    p.max_hcode = 1;
    set_enable(1'b1);
    repeat (3)
      push_random(p, random_opts());
    wait_idle("rst_compute warm-up");

    // Full queue, with more traffic offered on every port
    res_hold = 1'b1;
    fill_queue(2);
    wait_taken(jobs_taken + 2);
    expect_queue_full("rst_compute");
    p.illegal_percent = 0;
    push_random(p, plain_opts());
    clk_cycles(rnd(20, 60));

    // Exactly the minimum length, with new plans offered through the reset
    fork
      compute_reset(CLK_RESET_MIN);
      begin
        while (rst_low_count == 0)
          @(negedge clk);
        queue_full_known = 1'b0;
        new_plan_epoch();
        push_random(p, plain_opts());
        repeat (2)
          push_random(p, random_opts());
      end
    join
    reset_cycle = clk_cycle;
    res_hold    = 1'b0;

    // The compute copy of CTRL returns with the next round trip
    limit = int'((3.0 * ROUND_TRIP_NS) / clk_period) + 10;
    while (jobs_taken == 0 && clk_cycle - reset_cycle <= limit)
      @(posedge clk);
    if (jobs_taken == 0)
      fail($sformatf("rst_compute: no job taken within %0d cycles of the end of the compute reset", limit));
    wait_idle("rst_compute");
    settle();
    expect_reg(REG_STATUS, idle_status(), '1, "rst_compute STATUS after reset and drain");
    expect_reg(REG_CTRL, 32'h1, '1, "rst_compute CTRL");
    check_counters("rst_compute");

    // CTRL written while the compute domain is held in reset
    for (int n = 0; n < 4; n++) begin
      on = n % 2;
      set_enable(!on);
      @(posedge clk);
      #(clk_period / 4.0);
      rst_n = 1'b0;
      #(rnd(60, 120) * 1.0);
      reg_write(REG_CTRL, {31'd0, on});
      #(rnd(60, 120) * 1.0);
      @(posedge clk);
      #(clk_period / 4.0);
      rst_n = 1'b1;
      @(posedge clk);
      new_plan_epoch();
      p.illegal_percent = 0;
      push_random(p, plain_opts());
      reset_cycle = clk_cycle;
      if (on) begin
        limit = int'((2.0 * ROUND_TRIP_NS) / clk_period) + 10;
        while (jobs_taken == 0 && clk_cycle - reset_cycle <= limit)
          @(posedge clk);
        if (jobs_taken == 0)
          fail($sformatf("rst_compute: CTRL.ENABLE written 1 during the compute reset, no job taken within %0d cycles of its end",
                         limit));
      end else begin
        limit = int'((6.0 * ROUND_TRIP_NS) / clk_period);
        while (jobs_taken == 0 && clk_cycle - reset_cycle <= limit)
          @(posedge clk);
        if (jobs_taken != 0)
          fail($sformatf("rst_compute: job taken %0d cycles after the compute reset, with CTRL.ENABLE written 0 during it",
                         clk_cycle - reset_cycle));
        set_enable(1'b1);
      end
      wait_idle($sformatf("rst_compute CTRL written in reset %0d", n));
    end
    set_enable(1'b1);

    // Illegal results taken just before a compute reset
    reg_write(REG_STATUS, 32'h300);
    p.illegal_percent = 100;
    for (int sweep = 0; sweep < 128; sweep++) begin
      push_random(p, plain_opts());
      wait_results(results_given + 1, 4000);
      #((sweep % 64) * 0.25);
      compute_reset(CLK_RESET_MIN);
      new_plan_epoch();
      wait_out_of_reset();
      settle();
      expect_reg(REG_STATUS, idle_status(), 32'h100,
                 $sformatf("rst_compute ILLEGAL_SEEN with a compute reset %0.2f ns after the illegal result was taken",
                           (sweep % 64) * 0.25));
      reg_write(REG_STATUS, 32'h100);
    end
    settle();
    expect_reg(REG_STATUS, idle_status(), '1, "rst_compute STATUS after the event sweep");
  endtask

  task automatic test_rst_fabric();
    profile_t     p;
    bit [31:0]    status;
    bit [31:0]    jobs_before;
    bit [31:0]    steps_before;
    ahb_done_t    done_write;
    ahb_done_t    done_read;
    ahb_done_t    done_other;
    int           write_id;
    int           read_id;
    int           other_id;
    int           waited;
    job_t         job;
    bundle_opts_t opts;

    p           = default_profile();
    p.max_steps = 3;
    set_enable(1'b1);

    // An illegal and a clamped job set both sticky bits
    p.illegal_percent = 100;
    push_random(p, plain_opts());
    p.illegal_percent = 0;
    p.extreme_percent = 0;
    job = stim.random_job(p);
    stim.place_job(job, 1'b1);
    push_bundle(job, stim.changed_window(0), stim.make_source(job, stim.planned, 0), plain_opts());
    wait_idle("rst_fabric warm-up");
    settle();
    expect_reg(REG_STATUS, idle_status(), '1, "rst_fabric STATUS before the fabric reset");

    // Fabric reset while a long job runs; the job still answers
    job       = stim.random_job(p);
    job.wcode = 2'd1;
    job.hcode = 2'd1;
    job.steps = 6'd6;
    stim.place_job(job, 1'b0);
    push_bundle(job, stim.changed_window(0), stim.make_source(job, stim.planned, 0), plain_opts());
    wait_taken(3);
    clk_cycles(rnd(10, 200));
    fabric_reset(FABRIC_RESET_MIN);

    // CTRL written in the first cycle after hresetn rises, read back behind it
    write_id = ahb_issue(ahb_op(1'b1, REG_CTRL, 32'h1));
    read_id  = ahb_issue(ahb_op(1'b0, REG_CTRL, '0));
    ahb_wait(write_id, done_write);
    ahb_wait(read_id, done_read);
    if (done_write.dropped || done_write.resp)
      fail($sformatf("rst_fabric: write in the first cycle after the fabric reset: dropped %b resp %b",
                     done_write.dropped, done_write.resp));
    if (done_read.rdata !== 32'h1)
      fail($sformatf("rst_fabric: CTRL read 0x%08h after the early write, expected 0x1", done_read.rdata));
    ctrl_shadow = 32'h1;
    settle();
    expect_reg(REG_STATUS, idle_status(), 32'h340, "rst_fabric STATUS after the early write");
    wait_idle("rst_fabric long job");
    p.illegal_percent = 0;
    repeat (2)
      push_random(p, plain_opts());
    wait_idle("rst_fabric after reset");
    check_counters("rst_fabric", 1'b0);

    // A fabric reset alone stops intake, and the counters keep their values
    reg_read(REG_JOBS, jobs_before);
    reg_read(REG_STEPS, steps_before);
    fabric_reset(FABRIC_RESET_MIN + rnd(0, 3));

    // CTRL read in the second cycle after hresetn rises, behind a transfer
    // to another slave: the fabric domain is out of reset by then
    other_id = ahb_issue(ahb_op(1'b0, REG_ID, '0, 3'd2, NONSEQ, 1'b0));
    read_id  = ahb_issue(ahb_op(1'b0, REG_CTRL, '0));
    ahb_wait(other_id, done_other);
    ahb_wait(read_id, done_read);
    if (done_read.dropped || done_read.rdata !== 32'h0)
      fail($sformatf("rst_fabric: CTRL read in the second cycle after the fabric reset: dropped %b data 0x%08h",
                     done_read.dropped, done_read.rdata));
    wait_out_of_reset();
    settle();
    expect_reg(REG_CTRL, 32'h0, '1, "rst_fabric CTRL after the fabric reset");
    expect_reg(REG_STATUS, 32'h0, '1, "rst_fabric STATUS after the fabric reset");
    expect_reg(REG_JOBS, jobs_before, '1, "rst_fabric JOBS across the fabric reset");
    expect_reg(REG_STEPS, steps_before, '1, "rst_fabric STEPS across the fabric reset");
    opts              = plain_opts();
    opts.after_stores = 1'b1;
    push_random(p, opts);
    while (!job_valid)
      @(posedge clk);
    waited = 0;
    while (waited < 400 && jobs_taken == results_given) begin
      @(posedge clk);
      waited++;
    end
    if (jobs_taken != results_given)
      fail("rst_fabric: a job was taken with CTRL.ENABLE cleared by the fabric reset");
    reg_write(REG_CTRL, 32'h1);
    wait_idle("rst_fabric re-enabled", 40000);
    check_counters("rst_fabric end", 1'b0);
  endtask

  task automatic test_rst_both();
    profile_t  p;
    bit [31:0] ctrl;
    bit [31:0] status;
    bit        on;
    bit        dropped;

    p           = default_profile();
    p.max_steps = 2;
    p.max_wcode = 1;
    p.max_hcode = 1;
    set_enable(1'b1);
    repeat (3)
      push_random(p, random_opts());
    wait_idle("rst_both warm-up");

    // The compute reset lands in every cycle of a crossing round trip
    for (int sweep = 0; sweep < 16; sweep++) begin
      on = (sweep % 3) != 2;
      fork
        reg_write(REG_CTRL, {31'd0, on});
        begin
          @(posedge hclk);
          repeat (sweep) @(posedge clk);
          compute_reset(CLK_RESET_MIN + (sweep % 4));
        end
      join
      new_plan_epoch();
      wait_out_of_reset();
      settle();
      reg_read(REG_CTRL, ctrl);
      if (ctrl !== {31'd0, on})
        fail($sformatf("rst_both sweep %0d: CTRL 0x%08h after writing %b", sweep, ctrl, on));
      expect_reg(REG_STATUS, idle_status(), '1, $sformatf("rst_both sweep %0d STATUS", sweep));
      if (on) begin
        fill_queue(1);
        wait_idle($sformatf("rst_both sweep %0d", sweep), 20000);
      end
    end

    // The fabric reset lands in every cycle of a round trip
    for (int sweep = 0; sweep < 6; sweep++) begin
      set_enable(1'b1);
      fork
        reg_write_try(REG_CTRL, 32'h1, dropped);
        begin
          repeat (sweep) @(posedge clk);
          fabric_reset(FABRIC_RESET_MIN);
        end
      join
      wait_out_of_reset();
      settle();
      reg_read(REG_CTRL, ctrl);
      reg_read(REG_STATUS, status);
      if (ctrl != 0 || status != 0)
        fail($sformatf("rst_both fabric sweep %0d: CTRL 0x%08h STATUS 0x%08h after the fabric reset", sweep, ctrl,
                       status));
    end

    // Both together from a busy state, ending in a random order
    res_hold = 1'b1;
    set_enable(1'b1);
    fill_queue(1);
    push_random(p, plain_opts());
    clk_cycles(rnd(100, 300));
    fork
      compute_reset(CLK_RESET_MIN + rnd(0, 6));
      fabric_reset(FABRIC_RESET_MIN + rnd(0, 3));
      begin
        while (rst_low_count == 0)
          @(negedge clk);
        new_plan_epoch();
      end
    join
    res_hold = 1'b0;
    wait_out_of_reset();
    settle();
    expect_reg(REG_STATUS, 32'h0, '1, "rst_both STATUS after both resets");
    expect_counters_zero("rst_both counters after both resets");
    set_enable(1'b1);
    p.illegal_percent = 20;
    repeat (4)
      push_random(p, random_opts());
    wait_idle("rst_both");
    check_counters("rst_both");
  endtask

  task automatic test_illegal();
    profile_t     p;
    bundle_opts_t opts;
    job_t         job;
    int           base;
    int           cycle;

    p = default_profile();
    set_enable(1'b1);

    for (int round = 0; round < 3; round++) begin
      res_hold = 1'b1;
      base     = results_given;
      fill_queue(4);
      wait_taken(jobs_taken + 2);
      expect_queue_full($sformatf("illegal round %0d", round));
      clk_cycles(rnd(50, 200));
      queue_full_known = 1'b0;
      res_hold         = 1'b0;

      // The two queued results leave in consecutive cycles
      wait_results(base + 1, 100);
      cycle = clk_cycle;
      wait_results(base + 2, 100);
      if (clk_cycle - cycle > 1)
        fail($sformatf("illegal round %0d: second queued result %0d cycles after the first", round, clk_cycle - cycle));
      wait_idle($sformatf("illegal round %0d", round));
    end

    sweep_pop_at_push("illegal take at the push");

    // Illegal descriptors ahead of slow windows, among legal jobs
    p.illegal_percent = 50;
    p.max_steps       = 2;
    ref_gap_percent   = 50;
    ref_gap_max       = 30;
    res_low_percent   = 20;
    res_low_max       = 30;
    for (int n = 0; n < 10; n++)
      push_random(p, plain_opts());
    wait_idle("illegal mix");
    res_low_percent = 0;
    ref_gap_percent = 0;

    // An illegal source may run past the end of the store
    p.illegal_percent = 100;
    job               = stim.random_job(p);
    opts              = plain_opts();
    opts.token_words  = 1;
    opts.source_words = SOURCE_WORDS + 4;
    push_bundle(job, stim.planned, stim.make_source(job, stim.planned, 1), opts);
    p.illegal_percent = 0;
    push_random(p, plain_opts());
    wait_idle("illegal long source");
    settle();
    expect_reg(REG_STATUS, idle_status(), '1, "illegal STATUS");
    check_counters("illegal", 1'b0);
  endtask

  task automatic test_registers();
    bit [31:0]    value;
    bit [31:0]    status;
    bit [31:0]    id;
    bit [31:0]    stall_before;
    int           ids [$];
    ahb_done_t    done;
    bit [11:0]    bad_addr [15];
    bit [2:0]     bad_size [5];
    ahb_op_t      error_ops [$];
    string        causes [$];
    profile_t     p;
    bundle_opts_t opts;
    job_t         job;
    int           accept;
    int           latency;
    int           release_cycle;
    longint       stall_expect;

    // Values out of reset
    reg_read(REG_ID, id);
    if (id[31:4] != 28'h414D451 || id[3:0] == 0)
      fail($sformatf("registers: ID 0x%08h", id));
    expect_reg(REG_CTRL, 32'h0, '1, "registers CTRL at reset");
    expect_reg(REG_STATUS, 32'h0, '1, "registers STATUS at reset");
    expect_counters_zero("registers counter at reset");

    // CTRL holds ENABLE alone, and the compute copy follows it
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    expect_reg(REG_CTRL, 32'h1, '1, "registers CTRL after writing all ones");
    settle();
    expect_reg(REG_STATUS, 32'h40, '1, "registers STATUS with ENABLE set");
    reg_write(REG_CTRL, 32'h0);
    settle();
    expect_reg(REG_STATUS, 32'h0, '1, "registers STATUS with ENABLE clear");
    reg_write(REG_CTRL, 32'h1);

    // Writes to read-only registers get ERROR and change nothing
    foreach (read_only_regs[n])
      reg_write(read_only_regs[n], 32'h5A5A_5A5A);
    expect_reg(REG_ID, id, '1, "registers ID after a write");
    expect_counters_zero("registers counter after a write");
    settle();
    expect_reg(REG_STATUS, 32'hC0, '1, "registers STATUS after read-only writes");

    // BUS_ERROR clears only where bit 7 of the write data is set
    reg_write(REG_STATUS, 32'hFFFF_FF7F);
    expect_reg(REG_STATUS, 32'hC0, '1, "registers STATUS after a write with bit 7 clear");
    reg_write(REG_STATUS, 32'hFFFF_FCFF);
    expect_reg(REG_STATUS, 32'h40, '1, "registers STATUS after a write with bit 7 set");

    // Every cause of ERROR sets BUS_ERROR
    error_ops.push_back(ahb_op(1'b1, REG_BUSY, 32'hFFFF_FFFF));
    causes.push_back("a read-only write");
    error_ops.push_back(ahb_op(1'b0, 12'h020, '0));
    causes.push_back("a read of an unmapped offset");
    error_ops.push_back(ahb_op(1'b1, REG_CTRL, 32'h0, 3'd1));
    causes.push_back("a halfword write");
    error_ops.push_back(ahb_op(1'b1, 12'h006, 32'h0, 3'd2, SEQ));
    causes.push_back("a misaligned write");
    foreach (error_ops[n]) begin
      ahb_wait(ahb_issue(error_ops[n]), done);
      expect_reg(REG_STATUS, 32'hC0, '1, {"registers STATUS after ", causes[n]});
      expect_reg(REG_CTRL, 32'h1, '1, {"registers CTRL after ", causes[n]});
      reg_write(REG_CTRL, 32'h1);
      expect_reg(REG_ID, id, '1, {"registers ID after ", causes[n]});
      expect_reg(REG_STATUS, 32'hC0, '1, {"registers STATUS after OKAY transfers behind ", causes[n]});
      reg_write(REG_STATUS, 32'h37F);
      expect_reg(REG_STATUS, 32'hC0, '1, {"registers STATUS after a write with bit 7 clear behind ", causes[n]});
      reg_write(REG_STATUS, 32'h80);
      expect_reg(REG_STATUS, 32'h40, '1, {"registers STATUS after clearing BUS_ERROR behind ", causes[n]});
    end

    // Back to back, the later of an ERROR and a clear decides BUS_ERROR
    ids.delete();
    ids.push_back(ahb_issue(ahb_op(1'b0, 12'h024, '0)));
    ids.push_back(ahb_issue(ahb_op(1'b1, REG_STATUS, 32'h80)));
    ids.push_back(ahb_issue(ahb_op(1'b0, REG_STATUS, '0)));
    ids.push_back(ahb_issue(ahb_op(1'b1, REG_JOBS, 32'h0)));
    ids.push_back(ahb_issue(ahb_op(1'b0, REG_STATUS, '0)));
    ids.push_back(ahb_issue(ahb_op(1'b1, REG_STATUS, 32'h80)));
    ids.push_back(ahb_issue(ahb_op(1'b0, 12'h030, '0, 3'd0)));
    ids.push_back(ahb_issue(ahb_op(1'b0, REG_STATUS, '0)));
    foreach (ids[n]) begin
      ahb_wait(ids[n], done);
      if (n == 2 && done.rdata !== 32'h40)
        fail($sformatf("registers: STATUS 0x%08h after a clear right behind an ERROR, expected 0x00000040", done.rdata));
      if (n == 4 && done.rdata !== 32'hC0)
        fail($sformatf("registers: STATUS 0x%08h read right behind an ERROR, expected 0x000000c0", done.rdata));
      if (n == 7 && done.rdata !== 32'hC0)
        fail($sformatf("registers: STATUS 0x%08h after an ERROR right behind a clear, expected 0x000000c0", done.rdata));
    end
    reg_write(REG_STATUS, 32'h80);
    expect_reg(REG_STATUS, 32'h40, '1, "registers STATUS after the back-to-back transfers");

    // Back-to-back write and read of CTRL
    ids.delete();
    ids.push_back(ahb_issue(ahb_op(1'b1, REG_CTRL, 32'h0)));
    ids.push_back(ahb_issue(ahb_op(1'b0, REG_CTRL, '0)));
    ids.push_back(ahb_issue(ahb_op(1'b1, REG_CTRL, 32'h1)));
    ids.push_back(ahb_issue(ahb_op(1'b0, REG_CTRL, '0)));
    foreach (ids[n]) begin
      ahb_wait(ids[n], done);
      if (n == 1 && done.rdata !== 32'h0)
        fail($sformatf("registers: CTRL read right after writing 0 gave 0x%08h", done.rdata));
      if (n == 3 && done.rdata !== 32'h1)
        fail($sformatf("registers: CTRL read right after writing 1 gave 0x%08h", done.rdata));
    end
    ctrl_shadow = 32'h1;

    // ERROR responses have no effect
    bad_addr = '{12'h00C, 12'h020, 12'h024, 12'h03C, 12'h100, 12'h800, 12'hFFC, 12'h001, 12'h002, 12'h003, 12'h005,
                 12'h006, 12'h007, 12'h00A, 12'h011};
    bad_size = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd7};
    ids.delete();
    foreach (bad_addr[n]) begin
      ids.push_back(ahb_issue(ahb_op(1'b1, bad_addr[n], 32'h0)));
      ids.push_back(ahb_issue(ahb_op(1'b0, bad_addr[n], 32'h0)));
    end
    foreach (bad_size[n]) begin
      ids.push_back(ahb_issue(ahb_op(1'b1, REG_CTRL, 32'h0, bad_size[n])));
      ids.push_back(ahb_issue(ahb_op(1'b0, REG_CTRL, 32'h0, bad_size[n])));
      ids.push_back(ahb_issue(ahb_op(1'b1, REG_STATUS, 32'hFFFF_FFFF, bad_size[n], SEQ)));
    end
    for (int n = 0; n < 8; n++)
      ids.push_back(ahb_issue(ahb_op(1'($urandom), bad_addr[rnd(0, 14)], 32'h0, 3'(rnd(0, 7)), 2'(rnd(2, 3)))));
    foreach (ids[n])
      ahb_wait(ids[n], done);
    expect_reg(REG_CTRL, 32'h1, '1, "registers CTRL after ERROR writes of 0");

    // A burst across the map with one hole
    ids.delete();
    for (int a = 0; a < 8; a++)
      ids.push_back(ahb_issue(ahb_op(1'b0, 12'(4 * a), '0, 3'd2, (a == 0) ? NONSEQ : SEQ)));
    foreach (ids[n]) begin
      ahb_wait(ids[n], done);
      if ((n == 3) != done.resp)
        fail($sformatf("registers: burst beat at 0x%03h resp %b", 4 * n, done.resp));
      if (n == 0 && done.rdata !== id)
        fail($sformatf("registers: burst read of ID 0x%08h", done.rdata));
      if (n == 1 && done.rdata !== 32'h1)
        fail($sformatf("registers: burst read of CTRL 0x%08h", done.rdata));
    end
    ids.delete();
    ids.push_back(ahb_issue(ahb_op(1'b1, REG_CTRL, 32'h0, 3'd2, SEQ)));
    ids.push_back(ahb_issue(ahb_op(1'b0, REG_CTRL, 32'h0, 3'd2, SEQ)));
    ids.push_back(ahb_issue(ahb_op(1'b1, REG_CTRL, 32'h1, 3'd2, SEQ)));
    foreach (ids[n]) begin
      ahb_wait(ids[n], done);
      if (n == 1 && done.rdata !== 32'h0)
        fail($sformatf("registers: CTRL read 0x%08h after a SEQ write of 0", done.rdata));
    end

    // IDLE and BUSY with select, also to unmapped offsets and sizes, and
    // transfers to another slave with waits
    ids.delete();
    ids.push_back(ahb_issue(ahb_op(1'b1, REG_CTRL, 32'h0, 3'd2, IDLE)));
    ids.push_back(ahb_issue(ahb_op(1'b1, REG_CTRL, 32'h0, 3'd2, BUSY)));
    ids.push_back(ahb_issue(ahb_op(1'b1, REG_CTRL, 32'h0, 3'd2, NONSEQ, 1'b0, 3)));
    ids.push_back(ahb_issue(ahb_op(1'b0, REG_CTRL, 32'h0, 3'd2, NONSEQ)));
    ids.push_back(ahb_issue(ahb_op(1'b1, REG_CTRL, 32'h0, 3'd1, NONSEQ, 1'b0, 2)));
    ids.push_back(ahb_issue(ahb_op(1'b1, REG_CTRL, 32'h0, 3'd2, IDLE)));
    ids.push_back(ahb_issue(ahb_op(1'b0, REG_CTRL, 32'h0, 3'd2, BUSY)));
    ids.push_back(ahb_issue(ahb_op(1'b0, REG_CTRL, 32'h0, 3'd2, NONSEQ)));
    ids.push_back(ahb_issue(ahb_op(1'b1, 12'hFF0, 32'h0, 3'd2, IDLE)));
    ids.push_back(ahb_issue(ahb_op(1'b1, 12'h006, 32'h0, 3'd0, BUSY)));
    ids.push_back(ahb_issue(ahb_op(1'b0, 12'h0F2, 32'h0, 3'd1, NONSEQ)));
    ids.push_back(ahb_issue(ahb_op(1'b1, REG_ID, 32'h0, 3'd2, NONSEQ)));
    foreach (ids[n]) begin
      ahb_wait(ids[n], done);
      if ((n == 3 || n == 7) && done.rdata !== 32'h1)
        fail($sformatf("registers: CTRL 0x%08h after IDLE, BUSY and unselected writes", done.rdata));
    end

    // An address phase behind another slave's wait states waits with it
    reg_write(REG_CTRL, 32'h0);
    ids.delete();
    ids.push_back(ahb_issue(ahb_op(1'b1, REG_STATUS, 32'h0, 3'd2, NONSEQ, 1'b0, 3)));
    ids.push_back(ahb_issue(ahb_op(1'b1, REG_CTRL, 32'h1)));
    ids.push_back(ahb_issue(ahb_op(1'b0, REG_CTRL, 32'h0)));
    ids.push_back(ahb_issue(ahb_op(1'b0, REG_CTRL, 32'h0, 3'd2, NONSEQ, 1'b0, 2)));
    ids.push_back(ahb_issue(ahb_op(1'b0, REG_CTRL, 32'h0)));
    foreach (ids[n]) begin
      ahb_wait(ids[n], done);
      if ((n == 2 || n == 4) && done.rdata !== 32'h1)
        fail($sformatf("registers: CTRL 0x%08h after a write behind another slave's wait states", done.rdata));
    end
    ctrl_shadow = 32'h1;
    settle();
    expect_reg(REG_STATUS, 32'hC0, '1, "registers STATUS enabled and idle, BUS_ERROR kept");

    // Store flags and BUSY around one long job
    p                 = default_profile();
    p.illegal_percent = 0;
    p.extreme_percent = 0;
    job       = stim.random_job(p);
    job.wcode = 2'd1;
    job.hcode = 2'd1;
    job.steps = 6'd8;
    stim.place_job(job, 1'b0);
    opts       = plain_opts();
    opts.delay = 3000;
    push_bundle(job, stim.fresh_window(3), stim.make_source(job, stim.planned, 0), opts);
    while (windows_closed == 0 || sources_closed == 0)
      @(posedge clk);
    settle();
    expect_reg(REG_STATUS, 32'hF0, '1, "registers STATUS with both stores closed");
    wait_taken(1);
    clk_cycles(20);
    settle();
    reg_read(REG_STATUS, status);
    if (results_given == 0 && (status[ST_BUSY] !== 1'b1 || status[3:2] != 0))
      fail($sformatf("registers: STATUS 0x%08h while a job runs", status));
    wait_idle("registers long job");
    settle();
    expect_reg(REG_STATUS, idle_status(), '1, "registers STATUS after the long job");
    check_counters("registers");

    // Read-only writes as SEQ beats, with the counters away from zero
    foreach (read_only_regs[n]) begin
      reg_read(read_only_regs[n], value);
      ids.delete();
      ids.push_back(ahb_issue(ahb_op(1'b1, read_only_regs[n], ~value, 3'd2, SEQ)));
      ids.push_back(ahb_issue(ahb_op(1'b0, read_only_regs[n], '0, 3'd2, SEQ)));
      foreach (ids[k])
        ahb_wait(ids[k], done);
      if (done.rdata !== value)
        fail($sformatf("registers: register 0x%03h read 0x%08h after a write of 0x%08h, expected 0x%08h",
                       read_only_regs[n], done.rdata, ~value, value));
    end

    // Illegal latency with an empty queue, then a full queue and a stall
    res_hold = 1'b1;
    fill_queue(1, 1'b1);
    wait_taken(jobs_taken + 1);
    accept = clk_cycle;
    while (!res_valid)
      @(negedge clk);
    latency = clk_cycle - accept;
    settle();
    reg_read(REG_STATUS, status);
    if (status[3:2] != 2'd1 || status[ST_BUSY])
      fail($sformatf("registers: STATUS 0x%08h with one result queued", status));
    reg_read(REG_STALL, stall_before);
    fill_queue(1, 1'b1);
    wait_taken(jobs_taken + 1);
    accept = clk_cycle;
    expect_queue_full("registers");
    p.clamp_percent = 100;
    push_random(p, plain_opts());
    clk_cycles(rnd(200, 400));
    queue_full_known = 1'b0;
    @(negedge clk);
    release_cycle = clk_cycle;
    res_hold      = 1'b0;
    wait_idle("registers stall");
    settle();
    reg_read(REG_STALL, value);
    stall_expect = longint'(stall_before) + (release_cycle + 1 - accept - latency);
    if (longint'(value) < stall_expect - 4 || longint'(value) > stall_expect + 4)
      fail($sformatf("registers: STALL_CYCLES %0d, ports give %0d within 4", value, stall_expect));
    expect_reg(REG_JOBS, results_given, '1, "registers JOBS after the stall");
    expect_reg(REG_STEPS, steps_given, '1, "registers STEPS after the stall");

    // Sticky bits clear one at a time, and a new event sets its bit again
    if (sticky_expect != 32'h380)
      fail($sformatf("registers: bench expected both sticky bits and BUS_ERROR, has 0x%08h", sticky_expect));
    expect_reg(REG_STATUS, idle_status(), '1, "registers STATUS with both sticky bits");
    reg_write(REG_STATUS, 32'h0);
    expect_reg(REG_STATUS, 32'h3C0, '1, "registers STATUS after writing 0");

    // hwdata of another slave's waited write must not reach a W1C write
    // whose address phase waits behind it
    ids.delete();
    ids.push_back(ahb_issue(ahb_op(1'b1, REG_STATUS, 32'h380, 3'd2, NONSEQ, 1'b0, 3)));
    ids.push_back(ahb_issue(ahb_op(1'b1, REG_STATUS, 32'h0)));
    ids.push_back(ahb_issue(ahb_op(1'b0, REG_STATUS, 32'h0)));
    foreach (ids[n]) begin
      ahb_wait(ids[n], done);
      if (n == 2 && done.rdata !== 32'h3C0)
        fail($sformatf("registers: STATUS 0x%08h after a W1C write of 0 behind another slave's wait states", done.rdata));
    end
    reg_write(REG_STATUS, 32'h100);
    expect_reg(REG_STATUS, 32'h2C0, '1, "registers STATUS after clearing ILLEGAL_SEEN");
    reg_write(REG_STATUS, 32'h200);
    expect_reg(REG_STATUS, 32'h0C0, '1, "registers STATUS after clearing CLAMP_SEEN");
    fill_queue(1);
    wait_idle("registers event after clear");
    settle();
    expect_reg(REG_STATUS, 32'h1C0, '1, "registers STATUS after a new illegal result");

    // The compute reset seen from the register port. BUS_ERROR lives in
    // the fabric domain, so it reads, clears and sets as usual meanwhile.
    fork
      compute_reset(200);
      begin
        #(40 * clk_period);
        reg_read(REG_STATUS, status);
        if (status !== 32'h182)
          fail($sformatf("registers: STATUS 0x%08h in the compute reset, expected 0x00000182", status));
        expect_reg(REG_JOBS, 32'h0, '1, "registers JOBS in the compute reset");
        reg_write(REG_STATUS, 32'h80);
        expect_reg(REG_STATUS, 32'h102, '1, "registers STATUS after clearing BUS_ERROR in the compute reset");
        reg_write(REG_JOBS, 32'h1);
        expect_reg(REG_STATUS, 32'h182, '1, "registers STATUS after a read-only write in the compute reset");
        if (rst_n)
          fail("registers: the compute reset ended before the reads inside it");
      end
    join
    new_plan_epoch();
    wait_out_of_reset();
    settle();
    expect_reg(REG_STATUS, 32'h1C0, '1, "registers STATUS after the compute reset");
    expect_counters_zero("registers counter after the compute reset");
    p.clamp_percent = 0;
    repeat (2)
      push_random(p, plain_opts());
    wait_idle("registers after compute reset");
    check_counters("registers after compute reset");

    // The fabric reset clears BUS_ERROR
    expect_reg(REG_STATUS, 32'h80, 32'h80, "registers BUS_ERROR before the fabric reset");
    fabric_reset(FABRIC_RESET_MIN);
    wait_out_of_reset();
    settle();
    expect_reg(REG_STATUS, 32'h0, '1, "registers STATUS after the fabric reset");
  endtask

  task automatic test_workload();
    profile_t     p;
    bundle_opts_t opts;
    job_t         job;
    bit [31:0]    id;
    int           lanes;
    int           step_list [16];
    int           low_times [$];
    int           high_times [$];
    int           low_time;
    int           high_time;
    int           step_cycles;

    reg_read(REG_ID, id);
    lanes = int'(id[3:0]);
    if (lanes == 0)
      fail("workload: ID.LANES reads 0");
    set_enable(1'b1);

    p                 = default_profile();
    p.illegal_percent = 0;
    p.extreme_percent = 0;
    p.clamp_percent   = 10;
    step_list = '{2, 6, 2, 6, 3, 5, 4, 1, 7, 2, 8, 3, 6, 2, 5, 4};
    foreach (step_list[n]) begin
      job       = stim.random_job(p);
      job.wcode = 2'd1;
      job.hcode = 2'd1;
      job.steps = 6'(step_list[n]);
      stim.place_job(job, chance(p.clamp_percent));
      opts              = plain_opts();
      opts.after_stores = 1'b1;
      opts.in_order     = 1'b0;
      push_bundle(job, (n == 0) ? stim.fresh_window(1) : stim.changed_window(0), stim.make_source(job, stim.planned, 0), opts);
    end

    // Latency from each descriptor to its result, stores already closed
    foreach (step_list[n]) begin
      wait_results(n + 1, 60000);
      if (step_list[n] == 2)
        low_times.push_back(last_latency);
      if (step_list[n] == 6)
        high_times.push_back(last_latency);
    end
    wait_idle("workload");
    check_counters("workload");

    low_time  = 1 << 30;
    high_time = 0;
    foreach (low_times[n])
      low_time = (low_times[n] < low_time) ? low_times[n] : low_time;
    foreach (high_times[n])
      high_time = (high_times[n] > high_time) ? high_times[n] : high_time;
    step_cycles = (high_time - low_time + 3) / 4;
    if (low_times.size() == 0 || high_times.size() == 0 || step_cycles <= 0)
      fail($sformatf("workload: no step time from latencies %0d and %0d", low_time, high_time));
    $display("workload: 2-step latency %0d cycles, 6-step latency %0d cycles", low_time, high_time);
    $display("FIGURE step_cycles %0d", step_cycles);
    $display("FIGURE lanes %0d", lanes);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  task automatic run_test();
    case (test_name)
      "smoke":        test_smoke();
      "random":       test_random();
      "stalls":       test_stalls();
      "ahead":        test_ahead();
      "backpressure": test_backpressure();
      "patterns":     test_patterns();
      "rst_compute":  test_rst_compute();
      "rst_fabric":   test_rst_fabric();
      "rst_both":     test_rst_both();
      "illegal":      test_illegal();
      "registers":    test_registers();
      "workload":     test_workload();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Random values on every input while both resets are held, quiet again
  // before either ends
  task automatic scramble_inputs(int cycles);
    repeat (cycles) begin
      clk_edge();
      ref_valid = 1'($urandom);
      ref_addr  = 10'($urandom);
      ref_last  = 1'($urandom);
      ref_data  = {$urandom, $urandom, $urandom, $urandom};
      src_valid = 1'($urandom);
      src_last  = 1'($urandom);
      src_data  = 40'({$urandom, $urandom});
      job_valid = 1'($urandom);
      job_data  = 281'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      res_ready = 1'($urandom);
    end
    clk_edge();
    ref_valid = 1'b0;
    src_valid = 1'b0;
    job_valid = 1'b0;
    res_ready = 1'b0;
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.842;
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = ERROR_LIMIT;
    void'($urandom(seed));
    clk_drive      = clk_period / 8.0;
    hclk_phase     = real'(rnd(0, 1999)) / 1000.0;
    shadow_window  = new();
    shadow_source  = new();
    stim           = new();
    clear_pairing();
    case (test_name)
      "smoke":     watchdog_ns = 120000.0;
      "rst_both":  watchdog_ns = 150000.0;
      "registers": watchdog_ns = 100000.0;
      default:     watchdog_ns = 100000.0;
    endcase
    $display("test %s seed %0d clk %0.3f ns hclk %0.3f ns", test_name, seed, clk_period, HCLK_PERIOD_NS);

    run_clocks();
    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL: watchdog after %0.0f ns in test %s", watchdog_ns, test_name);
        $fatal(1, "watchdog");
      end
      ahb_master();
    join_none

    if (test_name == "rst_both") begin
      fork
        scramble_inputs(CLK_RESET_MIN - 4);
        power_on();
      join
    end else begin
      power_on();
    end
    fork
      result_sink();
      window_driver();
      source_driver();
      job_driver();
    join_none

    run_test();

    if (errors == 0 && total_results == 0)
      fail("no result was checked");
    $display("test %s: %0d results checked, %0d mismatching, %0d errors, %0d clk cycles", test_name, total_results,
             total_mismatches, errors, clk_cycle);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
