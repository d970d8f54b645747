// ============================================================================
// ame_crossing_tb.sv : register block clock-domain crossing testbench
// ============================================================================

`timescale 1ns/1ps

module ame_crossing_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam real       HCLK_PERIOD_NS      = 2.0;
  localparam real       HCLK_DRIVE_NS       = 0.25;
  localparam real       CLK_OFFSET_NS       = 0.3;
  localparam real       BOUND_NS            = 32.0;
  localparam real       ROUND_TRIP_NS       = 16.0;
  localparam real       SWEEP_STEP_NS       = 0.25;
  localparam int        SWEEP_STEPS         = 161;
  localparam real       WRITE_SPAN_NS       = 20.0;
  localparam real       POLL_AFTER_NS       = 150.0;
  localparam real       FABRIC_GAP_NS       = 60.0;
  localparam real       WATCHDOG_NS         = 2.0e6;
  localparam int        CLK_RESET_CYCLES    = 16;
  localparam int        LONGEST_RESET       = 300;
  localparam int        FABRIC_RESET_CYCLES = 8;
  localparam int        FABRIC_TRIALS       = 16;
  localparam int        FABRIC_LONGEST      = 60;
  localparam int        FABRIC_CTRL_TRIALS  = 48;
  localparam int        COUNTER_READS       = 400;
  localparam int        PRINT_LIMIT         = 20;

  localparam bit [11:0] REG_CTRL            = 12'h004;
  localparam bit [11:0] REG_STATUS          = 12'h008;
  localparam bit [11:0] REG_COUNTERS[4]     = '{12'h010, 12'h014, 12'h018, 12'h01C};
  localparam string     COUNTER_NAMES[4]    = '{"JOBS", "STEPS", "BUSY_CYCLES", "STALL_CYCLES"};
  localparam int        SEEN_BITS[2]        = '{8, 9};
  localparam string     SEEN_NAMES[2]       = '{"ILLEGAL_SEEN", "CLAMP_SEEN"};
  localparam bit [1:0]  IDLE                = 2'b00;
  localparam bit [1:0]  NONSEQ              = 2'b10;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic          hclk          = 1'b0;
  logic          hrst          = 1'b1;
  logic          hsel          = 1'b0;
  logic [11:0]   haddr         = '0;
  logic [1:0]    htrans        = IDLE;
  logic          hwrite        = 1'b0;
  logic [31:0]   hwdata        = '0;
  wire           hready;
  wire           hreadyout;
  wire           hresp;
  wire  [31:0]   hrdata;
  logic          clk           = 1'b0;
  logic          rst           = 1'b1;
  logic          fabric_rst    = 1'b1;
  logic [31:0]   counts[4]     = '{default: '0};
  logic          illegal_given = 1'b0;
  logic          clamp_given   = 1'b0;
  wire           enable;

  // The block is the only slave on the bus
  assign hready = hreadyout;

  ame_regs dut (
    .hclk          (hclk),
    .hrst          (hrst),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (3'd2),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .scan_en       (1'b0),
    .clk           (clk),
    .rst           (rst),
    .fabric_rst    (fabric_rst),
    .busy          (1'b0),
    .queue_level   (2'd0),
    .window_closed (1'b0),
    .source_closed (1'b0),
    .jobs_count    (counts[0]),
    .steps_count   (counts[1]),
    .busy_count    (counts[2]),
    .stall_count   (counts[3]),
    .illegal_given (illegal_given),
    .clamp_given   (clamp_given),
    .enable        (enable)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real clk_period = 0.842;
  real clk_drive  = 0.105;
  real clk_shift  = 0.0;
  int  seed       = 1;

  always #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;

  // A trial moves clk against hclk by stretching one low phase
  initial begin
    real extra;

    void'($value$plusargs("period_ns=%f", clk_period));
    clk_drive = clk_period / 8.0;
    #(CLK_OFFSET_NS);
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      extra     = clk_shift;
      clk_shift = 0.0;
      #(clk_period / 2.0 + extra);
    end
  end

  task automatic shift_phase();
    clk_shift = clk_period * $urandom_range(0, 999) / 1000.0;
    repeat (3) @(posedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Failures
  // --------------------------------------------------------------------------

  int    errors      = 0;
  string first_error = "";

  function automatic void fail(string text);
    errors++;
    if (errors == 1)
      first_error = text;
    if (errors <= PRINT_LIMIT)
      $error("%s", text);
  endfunction

  // --------------------------------------------------------------------------
  // Counter inputs
  // --------------------------------------------------------------------------

  // Every value a counter input holds is kept with its start while recording
  bit          recording = 1'b0;
  int unsigned history_values[4][$];
  realtime     history_starts[4][$];

  always @(posedge clk) begin
    #(clk_drive);
    for (int i = 0; i < 4; i++) begin
      int unsigned step;

      step = (i == 0) ? $urandom_range(0, 1) : $urandom_range(0, 3);
      if (step != 0) begin
        counts[i] = counts[i] + step;
        if (recording) begin
          history_values[i].push_back(counts[i]);
          history_starts[i].push_back($realtime);
        end
      end
    end
  end

  task automatic start_recording();
    for (int i = 0; i < 4; i++) begin
      history_values[i] = '{counts[i]};
      history_starts[i] = '{$realtime};
    end
    recording = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Register port master
  // --------------------------------------------------------------------------

  typedef enum {PLAIN, POLL, CLEAR, COUNTER} purpose_t;

  typedef struct {
    bit        write;
    bit [11:0] addr;
    bit [31:0] data;
    purpose_t  purpose;
    int        number;
    int        counter;
  } transfer_t;

  transfer_t waiting[$];
  transfer_t address_phase;
  transfer_t data_phase;
  bit        address_busy = 1'b0;
  bit        data_busy    = 1'b0;
  realtime   data_start   = 0.0;
  int        numbered     = 0;
  int        finished     = 0;
  bit [31:0] read_back[int];
  bit        polling      = 1'b0;
  realtime   quiet_until  = 0.0;

  function automatic bit next_transfer(output transfer_t chosen);
    if (waiting.size() != 0) begin
      chosen = waiting.pop_front();
      return 1'b1;
    end
    if (polling) begin
      chosen         = '{default: 0};
      chosen.addr    = REG_STATUS;
      chosen.purpose = POLL;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Pipelined: the next address phase goes out with the data phase before
  // it, and both hold while hready is low
  initial begin : master
    forever begin
      bit        ready;
      bit        response;
      bit [31:0] rdata;

      @(negedge hclk);
      ready    = (hready === 1'b1);
      response = hresp;
      rdata    = hrdata;

      @(posedge hclk);
      if (ready) begin
        if (data_busy)
          complete(data_phase, rdata, response);
        data_phase   = address_phase;
        data_busy    = address_busy;
        data_start   = $realtime;
        address_busy = next_transfer(address_phase);

        #(HCLK_DRIVE_NS);
        hsel   = address_busy;
        htrans = address_busy ? NONSEQ : IDLE;
        haddr  = address_phase.addr;
        hwrite = address_busy & address_phase.write;
        if (data_busy && data_phase.write)
          hwdata = data_phase.data;
      end
    end
  end

  task automatic place(bit write, bit [11:0] addr, bit [31:0] data, output int number);
    transfer_t given;

    numbered++;
    given         = '{default: 0};
    given.write   = write;
    given.addr    = addr;
    given.data    = data;
    given.purpose = PLAIN;
    given.number  = numbered;
    waiting.push_back(given);
    number = numbered;
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    int number;

    place(1'b1, addr, data, number);
    wait (finished >= number);
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    int number;

    place(1'b0, addr, '0, number);
    wait (finished >= number);
    data = read_back[number];
    read_back.delete(number);
  endtask

  task automatic bus_quiet();
    polling = 1'b0;
    while (waiting.size() != 0 || address_busy || data_busy)
      @(posedge hclk);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  realtime reset_rise   = 0.0;
  realtime reset_fall   = 0.0;
  realtime fabric_start = 0.0;
  realtime fabric_end   = 0.0;

  task automatic compute_reset_on();
    @(posedge clk);
    #(clk_drive);
    rst        = 1'b1;
    reset_rise = $realtime;
    hold_deadlines();
  endtask

  task automatic compute_reset_off();
    @(posedge clk);
    #(clk_drive);
    rst        = 1'b0;
    reset_fall = $realtime;
    release_deadlines();
  endtask

  // hrst and its copy on clk rise together, and the copy falls about two
  // clk cycles before hrst, as the two synchronizers release them
  task automatic fabric_reset(int cycles = FABRIC_RESET_CYCLES);
    bus_quiet();
    @(posedge hclk);
    #(HCLK_DRIVE_NS);
    hrst         = 1'b1;
    fabric_rst   = 1'b1;
    fabric_start = $realtime;
    repeat (cycles - 1) @(posedge hclk);
    #(HCLK_PERIOD_NS - 2.0 * clk_period);
    @(posedge clk);
    #(clk_drive);
    fabric_rst = 1'b0;
    @(posedge hclk);
    #(HCLK_DRIVE_NS);
    hrst        = 1'b0;
    fabric_end  = $realtime;
    quiet_until = fabric_end + ROUND_TRIP_NS;
  endtask

  // --------------------------------------------------------------------------
  // Sticky event bits
  // --------------------------------------------------------------------------

  typedef struct {
    realtime pulse;
    realtime deadline;
    bit      held;
    bit      reset_met;
  } event_t;

  bit      clear_now = 1'b1;
  bit      armed[2];
  bit      uncleared[2];
  bit      forbidden[2];
  int      sets[2];
  realtime set_times[2][$];
  event_t  outstanding[2][$];
  realtime latest_set  = 0.0;
  string   forbid_note = "";

  function automatic void tally_start();
    foreach (armed[b]) begin
      armed[b]     = 1'b1;
      uncleared[b] = 1'b0;
      forbidden[b] = 1'b0;
      sets[b]      = 0;
      set_times[b].delete();
      outstanding[b].delete();
    end
  endfunction

  function automatic void expect_event(int b, realtime pulse);
    event_t given;

    given.pulse     = pulse;
    given.deadline  = pulse + BOUND_NS;
    given.held      = rst;
    given.reset_met = rst;
    outstanding[b].push_back(given);
  endfunction

  // An event whose bound meets a compute reset is judged from the reset's end
  function automatic void hold_deadlines();
    foreach (outstanding[b, i])
      if (outstanding[b][i].deadline > $realtime) begin
        outstanding[b][i].held      = 1'b1;
        outstanding[b][i].reset_met = 1'b1;
      end
  endfunction

  function automatic void release_deadlines();
    foreach (outstanding[b, i])
      if (outstanding[b][i].held) begin
        outstanding[b][i].held     = 1'b0;
        outstanding[b][i].deadline = $realtime + BOUND_NS;
      end
  endfunction

  function automatic void queue_clear();
    transfer_t clear;
    bit [31:0] mask;

    mask = '0;
    foreach (uncleared[b])
      if (uncleared[b]) begin
        mask[SEEN_BITS[b]] = 1'b1;
        uncleared[b]       = 1'b0;
      end
    if (mask == '0)
      return;
    clear         = '{default: 0};
    clear.write   = 1'b1;
    clear.addr    = REG_STATUS;
    clear.data    = mask;
    clear.purpose = CLEAR;
    waiting.push_front(clear);
  endfunction

  // A read counts a set only if a clear has completed since the last one,
  // since the read placed with the clear still sees the old set
  function automatic void judge_poll(bit [31:0] status);
    foreach (armed[b]) begin
      if (status[SEEN_BITS[b]] && armed[b]) begin
        sets[b]++;
        set_times[b].push_back(data_start);
        armed[b]     = 1'b0;
        uncleared[b] = 1'b1;
        if (forbidden[b])
          fail($sformatf("%s read 1 after the fabric reset for an event given %s", SEEN_NAMES[b], forbid_note));
        if (outstanding[b].size() != 0) begin
          if (!outstanding[b][0].reset_met && data_start - outstanding[b][0].pulse > latest_set)
            latest_set = data_start - outstanding[b][0].pulse;
          void'(outstanding[b].pop_front());
        end
      end else if (!status[SEEN_BITS[b]] && outstanding[b].size() != 0 && !outstanding[b][0].held &&
                   data_start >= outstanding[b][0].deadline) begin
        fail($sformatf("%s still 0 %0.2f ns after its result was given (limit %0.0f ns from the result or the compute reset's end)",
                       SEEN_NAMES[b], data_start - outstanding[b][0].pulse, BOUND_NS));
        void'(outstanding[b].pop_front());
      end
    end
    if (clear_now)
      queue_clear();
  endfunction

  // --------------------------------------------------------------------------
  // Counter reads
  // --------------------------------------------------------------------------

  int      counter_reads   = 0;
  int      counter_skipped = 0;
  realtime counter_oldest  = 0.0;

  function automatic void judge_counter(int counter, bit [31:0] value);
    int      found;
    realtime age;

    if ($realtime < quiet_until) begin
      counter_skipped++;
      return;
    end
    counter_reads++;
    found = -1;
    for (int i = history_values[counter].size() - 1; i >= 0; i--)
      if (history_values[counter][i] == value) begin
        found = i;
        break;
      end
    if (found < 0) begin
      fail($sformatf("%s read 0x%08h, a value its input never held", COUNTER_NAMES[counter], value));
      return;
    end
    age = (found == history_values[counter].size() - 1) ? 0.0 : $realtime - history_starts[counter][found + 1];
    if (age > counter_oldest)
      counter_oldest = age;
    if (age > BOUND_NS)
      fail($sformatf("%s read 0x%08h, %0.2f ns old (limit %0.0f ns)", COUNTER_NAMES[counter], value, age, BOUND_NS));
  endfunction

  // --------------------------------------------------------------------------
  // Transfer completion
  // --------------------------------------------------------------------------

  function automatic void complete(transfer_t done, bit [31:0] rdata, bit response);
    if (response)
      fail($sformatf("ERROR response to a %s of 0x%03h", done.write ? "write" : "read", done.addr));
    case (done.purpose)
      PLAIN: begin
        if (!done.write)
          read_back[done.number] = rdata;
        finished = done.number;
      end
      POLL:
        judge_poll(rdata);
      CLEAR:
        foreach (armed[b])
          if (done.data[SEEN_BITS[b]])
            armed[b] = 1'b1;
      COUNTER:
        judge_counter(done.counter, rdata);
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // CTRL across a compute reset
  // --------------------------------------------------------------------------

  typedef enum {WATCH_OFF, WATCH_RESET, WATCH_AFTER} watch_t;

  watch_t  watch           = WATCH_OFF;
  bit      watch_value;
  bit      watch_reached;
  realtime watch_deadline;
  string   watch_note;
  realtime ctrl_latest     = 0.0;
  realtime ctrl_after      = 0.0;
  int      ctrl_trials     = 0;
  int      reset_shortest  = LONGEST_RESET;
  int      reset_longest   = 0;
  realtime gap_shortest[2] = '{1.0e9, 1.0e9};
  realtime gap_longest[2]  = '{0.0, 0.0};

  // Gap from a write to the reset's rise (0) or fall (1)
  function automatic void note_gap(int side, realtime gap);
    if (gap < gap_shortest[side])
      gap_shortest[side] = gap;
    if (gap > gap_longest[side])
      gap_longest[side] = gap;
  endfunction

  always @(negedge clk) begin
    case (watch)
      WATCH_RESET:
        if (enable !== 1'b0) begin
          fail($sformatf("enable %b in the compute reset (%s)", enable, watch_note));
          watch = WATCH_OFF;
        end
      WATCH_AFTER:
        if (enable === watch_value) begin
          if (!watch_reached && $realtime - reset_fall > ctrl_after)
            ctrl_after = $realtime - reset_fall;
          watch_reached = 1'b1;
        end else if (enable !== 1'b0 && enable !== 1'b1) begin
          fail($sformatf("enable %b after the compute reset (%s)", enable, watch_note));
          watch = WATCH_OFF;
        end else if (watch_value == 1'b0) begin
          fail($sformatf("enable showed 1 after the compute reset, CTRL last written 0 (%s)", watch_note));
          watch = WATCH_OFF;
        end else if (watch_reached) begin
          fail($sformatf("enable fell back to 0 after taking CTRL 1 (%s)", watch_note));
          watch = WATCH_OFF;
        end else if ($realtime > watch_deadline) begin
          fail($sformatf("enable still 0 %0.0f ns after the compute reset, CTRL last written 1 (%s)", BOUND_NS,
                         watch_note));
          watch = WATCH_OFF;
        end
      default: ;
    endcase
  end

  // A write must reach enable within the bound, timed from its data phase
  task automatic set_ctrl(bit value);
    realtime written;

    reg_write(REG_CTRL, {31'd0, value});
    written = $realtime;
    while (enable !== value && $realtime - written <= BOUND_NS)
      @(negedge clk);
    if (enable !== value)
      fail($sformatf("enable still %b %0.0f ns after CTRL was written %0b", enable, BOUND_NS, value));
    else if ($realtime - written > ctrl_latest)
      ctrl_latest = $realtime - written;
  endtask

  // A negative offset places the write before the reset rises, any other
  // places it that far before the reset falls
  task automatic ctrl_trial(int index, real offset, int length);
    bit      old_value;
    bit      new_value;
    realtime written;
    int      held;

    shift_phase();
    old_value = index[0];
    new_value = ~old_value;
    set_ctrl(new_value);
    set_ctrl(old_value);
    repeat (4) @(posedge clk);

    if (offset < 0.0) begin
      reg_write(REG_CTRL, {31'd0, new_value});
      written = $realtime;
      #(-offset);
      compute_reset_on();
      watch_note = $sformatf("CTRL %0b written %0.2f ns before the reset rose, %0d cycles", new_value,
                             reset_rise - written, length);
      @(posedge clk);
      watch = WATCH_RESET;
      repeat (length - 2) @(posedge clk);
    end else begin
      compute_reset_on();
      watch_note = $sformatf("CTRL %0b to be written %0.2f ns before the reset falls, %0d cycles", new_value, offset,
                             length);
      @(posedge clk);
      watch = WATCH_RESET;
      if ((length - 1) * clk_period > offset + 3.0 * HCLK_PERIOD_NS)
        #((length - 1) * clk_period - offset - 3.0 * HCLK_PERIOD_NS);
      reg_write(REG_CTRL, {31'd0, new_value});
      written = $realtime;
      #(offset);
      while ($realtime < reset_rise + (CLK_RESET_CYCLES - 2) * clk_period)
        @(posedge clk);
    end
    watch = WATCH_OFF;
    compute_reset_off();

    held = int'((reset_fall - reset_rise) / clk_period);
    if (offset >= 0.0) begin
      watch_note = $sformatf("CTRL %0b written %0.2f ns before the reset fell, %0d cycles", new_value,
                             reset_fall - written, held);
      note_gap(1, reset_fall - written);
    end else begin
      note_gap(0, reset_rise - written);
    end
    if (held < reset_shortest)
      reset_shortest = held;
    if (held > reset_longest)
      reset_longest = held;

    watch_value    = new_value;
    watch_reached  = 1'b0;
    watch_deadline = reset_fall + BOUND_NS;
    watch          = WATCH_AFTER;
    #(BOUND_NS + 8.0);
    watch = WATCH_OFF;
    ctrl_trials++;
  endtask

  // --------------------------------------------------------------------------
  // Error events across a compute reset
  // --------------------------------------------------------------------------

  typedef enum {SINGLE, SINGLE_LATE, BOTH, TWO} variant_t;

  int      event_trials   = 0;
  int      events_given   = 0;
  int      reported_early = 0;
  int      reported_late  = 0;
  realtime delay_shortest = 1.0e9;
  realtime delay_longest  = 0.0;

  // One result taken on the port, so the flag is high for one clk cycle
  task automatic give(bit illegal, bit clamp, output realtime taken);
    @(posedge clk);
    #(clk_drive);
    illegal_given = illegal;
    clamp_given   = clamp;
    @(posedge clk);
    taken = $realtime;
    if (illegal)
      expect_event(0, taken);
    if (clamp)
      expect_event(1, taken);
    #(clk_drive);
    illegal_given = 1'b0;
    clamp_given   = 1'b0;
  endtask

  task automatic judge_sets(int expected[2], string note, bit around_reset);
    foreach (sets[b]) begin
      if (sets[b] != expected[b])
        fail($sformatf("%s seen set %0d times, expected %0d (%s)", SEEN_NAMES[b], sets[b], expected[b], note));
      if (around_reset) begin
        for (int i = 0; i < set_times[b].size(); i++)
          if (set_times[b][i] < reset_rise)
            reported_early++;
          else
            reported_late++;
        events_given += expected[b];
      end
    end
  endtask

  task automatic leave_clean();
    bit [31:0] status;

    clear_now = 1'b1;
    queue_clear();
    bus_quiet();
    reg_read(REG_STATUS, status);
    if (status[9:8] != 2'b00) begin
      fail($sformatf("STATUS 0x%08h after a trial's events were cleared", status));
      reg_write(REG_STATUS, 32'h300);
    end
  endtask

  task automatic event_trial(variant_t variant, int index, real offset);
    bit      illegal;
    bit      clamp;
    int      flag;
    int      expected[2];
    realtime taken;
    string   note;

    shift_phase();
    flag      = index % 2;
    illegal   = (variant == BOTH) || flag == 0;
    clamp     = (variant == BOTH) || flag == 1;
    expected  = '{int'(illegal), int'(clamp)};
    clear_now = (variant != SINGLE_LATE);
    tally_start();
    polling = 1'b1;
    #(4.0 * HCLK_PERIOD_NS);

    // The first event of a pair is reported and cleared before the second
    if (variant == TWO) begin
      give(illegal, clamp, taken);
      expected[flag] = 2;
      while (sets[flag] == 0 && $realtime - taken < 2.0 * BOUND_NS)
        @(posedge hclk);
      while (!armed[flag] && $realtime - taken < 3.0 * BOUND_NS)
        @(posedge hclk);
      #($urandom_range(0, 1600) / 100.0);
    end

    if (variant == BOTH) begin
      give(1'b1, 1'b0, taken);
      give(1'b0, 1'b1, taken);
    end else begin
      give(illegal, clamp, taken);
    end

    #(offset);
    compute_reset_on();
    repeat (CLK_RESET_CYCLES - 1) @(posedge clk);
    compute_reset_off();
    if (!clear_now) begin
      clear_now = 1'b1;
      queue_clear();
    end
    #(POLL_AFTER_NS);
    bus_quiet();

    note = $sformatf("%s, compute reset %0.2f ns after the %sresult, %s", variant == BOTH ? "illegal then clamp" :
                     variant == TWO ? (illegal ? "two illegal results" : "two clamp results") :
                     illegal ? "illegal result" : "clamp result", reset_rise - taken, variant == TWO ? "second " : "",
                     variant == SINGLE_LATE ? "cleared after the reset" : "cleared at once");
    judge_sets(expected, note, 1'b1);
    if (reset_rise - taken < delay_shortest)
      delay_shortest = reset_rise - taken;
    if (reset_rise - taken > delay_longest)
      delay_longest = reset_rise - taken;
    leave_clean();
    event_trials++;
  endtask

  // --------------------------------------------------------------------------
  // Error events across a fabric reset
  // --------------------------------------------------------------------------

  int fabric_trials = 0;

  task automatic fabric_trial(int index, real offset);
    int      flag;
    int      expected[2];
    realtime taken;
    realtime later;

    shift_phase();
    flag = index % 2;
    bus_quiet();
    tally_start();
    give(flag == 0, flag == 1, taken);
    outstanding[flag].delete();
    #(offset);
    fabric_reset();

    tally_start();
    forbidden[flag] = 1'b1;
    forbid_note     = $sformatf("%0.2f ns before it", fabric_end - taken);
    clear_now       = 1'b1;
    polling         = 1'b1;
    #(FABRIC_GAP_NS);
    forbidden[flag] = 1'b0;
    give(flag == 0, flag == 1, later);
    #(POLL_AFTER_NS);
    bus_quiet();

    expected       = '{0, 0};
    expected[flag] = 1;
    judge_sets(expected, $sformatf("%s result %0.2f ns after a fabric reset", flag == 0 ? "illegal" : "clamp",
                                   later - fabric_end), 1'b0);
    leave_clean();
    fabric_trials++;
  endtask

  // --------------------------------------------------------------------------
  // Counter age
  // --------------------------------------------------------------------------

  task automatic counter_reads_burst(int count);
    transfer_t given;

    for (int i = 0; i < count; i++) begin
      given         = '{default: 0};
      given.addr    = REG_COUNTERS[i % 4];
      given.purpose = COUNTER;
      given.counter = i % 4;
      waiting.push_back(given);
    end
    bus_quiet();
  endtask

  task automatic counter_check();
    start_recording();
    #(2.0 * BOUND_NS);
    counter_reads_burst(COUNTER_READS / 2);
    fabric_reset();
    counter_reads_burst(COUNTER_READS / 2);
    recording = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // CTRL across a fabric reset
  // --------------------------------------------------------------------------

  bit      fabric_watch       = 1'b0;
  bit      fabric_fell;
  realtime fabric_fall;
  string   fabric_note;
  int      fabric_ctrl_trials = 0;
  int      fabric_shortest    = FABRIC_LONGEST;
  int      fabric_longest     = 0;
  realtime fabric_earliest    = 1.0e9;
  realtime fabric_latest      = -1.0e9;

  // Enable showed CTRL 1 as the reset rose, so it may only fall until CTRL
  // is written again
  always @(enable)
    if (fabric_watch) begin
      if (enable === 1'b0 && !fabric_fell) begin
        fabric_fell = 1'b1;
        fabric_fall = $realtime;
      end else if (enable !== 1'b0) begin
        fail($sformatf("enable went %b %s, CTRL written 1 before it (%s)", enable,
                       hrst ? "in the fabric reset" : "after the fabric reset", fabric_note));
        fabric_watch = 1'b0;
      end
    end

  task automatic fabric_ctrl_trial(int index);
    int      cycles;
    int      held;
    realtime delay;

    shift_phase();
    fabric_watch = 1'b0;
    set_ctrl(1'b1);
    #($urandom_range(0, 1600) / 100.0);

    cycles       = (index == 0) ? FABRIC_RESET_CYCLES : (index == 1) ? FABRIC_LONGEST :
                   $urandom_range(FABRIC_RESET_CYCLES, FABRIC_LONGEST);
    fabric_note  = $sformatf("fabric reset of %0d hclk cycles", cycles);
    fabric_fell  = 1'b0;
    fabric_watch = 1'b1;
    fabric_reset(cycles);
    #(2.0 * BOUND_NS);

    held = int'((fabric_end - fabric_start) / HCLK_PERIOD_NS);
    if (held < fabric_shortest)
      fabric_shortest = held;
    if (held > fabric_longest)
      fabric_longest = held;

    if (fabric_watch && !fabric_fell) begin
      fail($sformatf("enable still 1 %0.0f ns after the fabric domain left reset, CTRL written 1 before it (%s)",
                     2.0 * BOUND_NS, fabric_note));
    end else if (fabric_watch) begin
      delay = fabric_fall - fabric_end;
      if (delay > ROUND_TRIP_NS)
        fail($sformatf("enable fell %0.2f ns after the fabric domain left reset (limit %0.0f ns), CTRL written 1 before it (%s)",
                       delay, ROUND_TRIP_NS, fabric_note));
      if (delay < fabric_earliest)
        fabric_earliest = delay;
      if (delay > fabric_latest)
        fabric_latest = delay;
    end
    fabric_ctrl_trials++;
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail("watchdog: the bench did not finish");
    $display("CROSSING FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #1;
    $display("CROSSING clk %0.3f ns, hclk %0.1f ns, seed %0d", clk_period, HCLK_PERIOD_NS, seed);

    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    #(HCLK_DRIVE_NS);
    fabric_rst = 1'b0;
    hrst       = 1'b0;
    repeat (CLK_RESET_CYCLES) @(posedge clk);
    #(clk_drive);
    rst = 1'b0;
    #(2.0 * BOUND_NS);

    // CTRL
    for (int i = 0; i < 2 * SWEEP_STEPS; i++) begin
      real offset;
      int  length;

      offset = -WRITE_SPAN_NS + (i / 2) * SWEEP_STEP_NS;
      length = (i < 2) ? CLK_RESET_CYCLES : (i < 4) ? LONGEST_RESET : $urandom_range(CLK_RESET_CYCLES, LONGEST_RESET);
      ctrl_trial(i, offset, length);
    end
    $display("CROSSING CTRL: %0d compute resets of %0d to %0d cycles, writes %0.2f to %0.2f ns before the rise and %0.2f to %0.2f ns before the fall",
             ctrl_trials, reset_shortest, reset_longest, gap_shortest[0], gap_longest[0], gap_shortest[1],
             gap_longest[1]);
    $display("CROSSING CTRL: a write reached enable in at most %0.2f ns, and after a reset in at most %0.2f ns",
             ctrl_latest, ctrl_after);

    // Events
    for (int variant = SINGLE; variant <= TWO; variant++)
      for (int i = 0; i < SWEEP_STEPS; i++)
        event_trial(variant_t'(variant), i, i * SWEEP_STEP_NS);
    $display("CROSSING events: %0d trials with a compute reset %0.2f to %0.2f ns after the result, %0d events, %0d sets seen before the reset and %0d after it",
             event_trials, delay_shortest, delay_longest, events_given, reported_early, reported_late);
    $display("CROSSING events: a set was read at most %0.2f ns after its result away from a reset", latest_set);
    for (int i = 0; i < FABRIC_TRIALS; i++)
      fabric_trial(i, i * 2.5);
    $display("CROSSING events: %0d fabric resets 0 to %0.1f ns after a result", fabric_trials,
             (FABRIC_TRIALS - 1) * 2.5);

    // Counters
    counter_check();
    $display("CROSSING counters: %0d reads judged, %0d in the first round trip after a fabric reset skipped, oldest %0.2f ns",
             counter_reads, counter_skipped, counter_oldest);

    // CTRL after a fabric reset
    for (int i = 0; i < FABRIC_CTRL_TRIALS; i++)
      fabric_ctrl_trial(i);
    fabric_watch = 1'b0;
    $display("CROSSING CTRL: %0d fabric resets of %0d to %0d hclk cycles with CTRL 1 before them, enable fell %0.2f to %0.2f ns after the fabric domain left reset and stayed 0",
             fabric_ctrl_trials, fabric_shortest, fabric_longest, fabric_earliest, fabric_latest);

    if (errors == 0)
      $display("CROSSING PASS");
    else
      $display("CROSSING FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
  end

endmodule
