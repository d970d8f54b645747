// ============================================================================
// ame_gating_rules.sv : clock gate probes, group rules and hold assertions
// ============================================================================

`timescale 1ns/1ps

package ame_gating_pkg;

  // --------------------------------------------------------------------------
  // Gate table
  // --------------------------------------------------------------------------

  // How the ports and the stall decide when a group may take a new value
  typedef enum int {
    FREE,          // every cycle out of the stall
    QUALIFIED,     // on its own enable, never in a stall
    JOB,           // only while a job is in the block, never in a stall
    JOB_PORT,      // exactly on a descriptor transfer
    REF_PORT,      // exactly on a reference word transfer
    SRC_PORT,      // exactly on a source word transfer
    RESULT_PORT,   // exactly on a result transfer
    STALL_COUNT,   // exactly in stall cycles
    STALL_CHANGE,  // exactly where the stall differs from the cycle before
    STALL_FIRST,   // exactly in the first cycle of a stall
    STALL_TAIL,    // in a stall and in the cycle after it
    SOURCE_HOLD,   // at most in the first cycle of a stall
    CROSSING,      // handshake state, judged by its reset alone
    BUS            // exactly on hready
  } kind_t;

  typedef enum int {CLK, HCLK} domain_t;

  typedef enum int {
    COMPUTE,          // rst_n through its synchronizer on clk
    FABRIC,           // hresetn through its synchronizer on hclk
    FABRIC_ON_CLK,    // hresetn through its synchronizer on clk
    COMPUTE_ON_HCLK,  // the compute reset synchronized to hclk
    NO_RESET          // holding registers without reset
  } reset_t;

  typedef struct {
    string   name;
    kind_t   kind;
    domain_t domain;
    reset_t  reset;
    string   group;
  } gate_t;

  // Gates by their instance path below dut, with every index written [*]
  localparam int ROWS = 60;

  function automatic gate_t row(int number);
    case (number)
       0: return '{"u_seq.u_gate_desc",                          JOB_PORT,     CLK,  COMPUTE,         "job descriptor"};
       1: return '{"u_seq.u_gate_ctl",                           FREE,         CLK,  COMPUTE,         "job control"};
       2: return '{"u_seq.u_gate_jobs",                          RESULT_PORT,  CLK,  COMPUTE,         "finished-job count"};
       3: return '{"u_seq.u_gate_steps",                         JOB,          CLK,  COMPUTE,         "step count"};
       4: return '{"u_seq.u_gate_busy",                          JOB,          CLK,  COMPUTE,         "busy-cycle count"};
       5: return '{"u_seq.u_gate_stall",                         STALL_COUNT,  CLK,  COMPUTE,         "stall-cycle count"};
       6: return '{"u_rate.u_gate_rate",                         JOB,          CLK,  COMPUTE,         "rate pipeline"};
       7: return '{"u_rate.g_pass[*].u_gate_cost",               JOB,          CLK,  COMPUTE,         "cost adders"};
       8: return '{"u_compare.u_gate_cand",                      JOB,          CLK,  COMPUTE,         "candidate vectors"};
       9: return '{"u_compare.g_corner[*].u_gate_corner",        JOB,          CLK,  COMPUTE,         "current corner vector"};
      10: return '{"u_compare.u_gate_cost",                      JOB,          CLK,  COMPUTE,         "winning cost"};
      11: return '{"u_ref_load.u_gate_in_ctrl",                  FREE,         CLK,  COMPUTE,         "reference port flags"};
      12: return '{"u_ref_load.u_gate_in_data",                  REF_PORT,     CLK,  COMPUTE,         "reference port word"};
      13: return '{"u_ref_load.g_lane[*].u_gate_en",             FREE,         CLK,  COMPUTE,         "lane write enables"};
      14: return '{"u_ref_load.g_lane[*].u_gate_data",           QUALIFIED,    CLK,  COMPUTE,         "lane write word"};
      15: return '{"u_ref_load.u_gate_flag",                     FREE,         CLK,  COMPUTE,         "window flags"};
      16: return '{"u_src_store.u_gate_in_data",                 SRC_PORT,     CLK,  COMPUTE,         "source port word"};
      17: return '{"u_src_store.u_gate_seq",                     FREE,         CLK,  COMPUTE,         "source read sequencer"};
      18: return '{"u_src_store.u_gate_prev",                    STALL_TAIL,   CLK,  COMPUTE,         "source stall flag"};
      19: return '{"u_src_store.u_gate_hold",                    SOURCE_HOLD,  CLK,  COMPUTE,         "source read hold"};
      20: return '{"u_src_store.u_gate_data",                    JOB,          CLK,  COMPUTE,         "source read data"};
      21: return '{"u_src_store.g_lane[*].u_gate_copy",          JOB,          CLK,  COMPUTE,         "source row copy"};
      22: return '{"g_lane[*].u_lane.u_gate_step",               JOB,          CLK,  COMPUTE,         "step registers"};
      23: return '{"g_lane[*].u_lane.u_gate_control",            FREE,         CLK,  COMPUTE,         "start tokens and phase"};
      24: return '{"g_lane[*].u_lane.u_gate_walk",               JOB,          CLK,  COMPUTE,         "subblock walk"};
      25: return '{"g_lane[*].u_lane.u_gate_pulse",              JOB,          CLK,  COMPUTE,         "subblock pulses"};
      26: return '{"g_lane[*].u_lane.u_gate_first",              JOB,          CLK,  COMPUTE,         "subblock flags, address stage"};
      27: return '{"g_lane[*].u_lane.u_gate_second",             JOB,          CLK,  COMPUTE,         "subblock flags, transform stage"};
      28: return '{"g_lane[*].u_lane.u_gate_third",              JOB,          CLK,  COMPUTE,         "subblock flags, sum stage"};
      29: return '{"g_lane[*].u_lane.u_vector.u_gate_candidate", JOB,          CLK,  COMPUTE,         "moved CPMV component"};
      30: return '{"g_lane[*].u_lane.u_vector.u_gate_gradient",  JOB,          CLK,  COMPUTE,         "affine gradients"};
      31: return '{"g_lane[*].u_lane.u_vector.u_gate_current",   JOB,          CLK,  COMPUTE,         "next subblock vector"};
      32: return '{"g_lane[*].u_lane.u_vector.u_gate_row",       JOB,          CLK,  COMPUTE,         "row start vector"};
      33: return '{"g_lane[*].u_lane.u_vector.u_gate_top",       JOB,          CLK,  COMPUTE,         "window position"};
      34: return '{"g_lane[*].u_lane.u_address.u_gate_address",  JOB,          CLK,  COMPUTE,         "macro addresses"};
      35: return '{"g_lane[*].u_lane.u_read.u_gate_stalled",     STALL_CHANGE, CLK,  COMPUTE,         "read stall flag"};
      36: return '{"g_lane[*].u_lane.u_read.u_gate_hold",        STALL_FIRST,  CLK,  COMPUTE,         "read data hold"};
      37: return '{"g_lane[*].u_lane.u_read.u_gate_word",        QUALIFIED,    CLK,  COMPUTE,         "read data"};
      38: return '{"g_lane[*].u_lane.u_hfilter.u_gate_align",    QUALIFIED,    CLK,  COMPUTE,         "row alignment"};
      39: return '{"g_lane[*].u_lane.u_hfilter.u_gate_taps",     QUALIFIED,    CLK,  COMPUTE,         "horizontal taps"};
      40: return '{"g_lane[*].u_lane.u_hfilter.u_gate_pipe",     JOB,          CLK,  COMPUTE,         "horizontal filter"};
      41: return '{"g_lane[*].u_lane.u_vfilter.u_gate_taps",     QUALIFIED,    CLK,  COMPUTE,         "vertical taps"};
      42: return '{"g_lane[*].u_lane.u_vfilter.u_gate_pipe",     JOB,          CLK,  COMPUTE,         "vertical filter and slot pointers"};
      43: return '{"g_lane[*].u_lane.u_hadamard.u_gate_pipe",    JOB,          CLK,  COMPUTE,         "source row and coefficients"};
      44: return '{"g_lane[*].u_lane.u_hadamard.u_gate_store",   JOB,          CLK,  COMPUTE,         "transformed rows"};
      45: return '{"g_lane[*].u_lane.u_satd.u_gate_sum",         JOB,          CLK,  COMPUTE,         "SATD accumulator"};
      46: return '{"g_lane[*].u_lane.u_satd.u_gate_valid",       FREE,         CLK,  COMPUTE,         "SATD valid"};
      47: return '{"u_regs.u_gate_ack",                          CROSSING,     CLK,  COMPUTE,         "acknowledge"};
      48: return '{"u_regs.u_gate_enable",                       CROSSING,     CLK,  COMPUTE,         "compute copy of CTRL"};
      49: return '{"u_regs.u_gate_event",                        CROSSING,     CLK,  FABRIC_ON_CLK,   "result events"};
      50: return '{"u_regs.u_gate_snap",                         CROSSING,     CLK,  NO_RESET,        "snapshot holding register"};
      51: return '{"u_regs.u_gate_ap",                           BUS,          HCLK, NO_RESET,        "address phase"};
      52: return '{"u_regs.u_gate_hold",                         CROSSING,     HCLK, FABRIC,          "reset hold count"};
      53: return '{"u_regs.u_gate_err",                          CROSSING,     HCLK, FABRIC,          "error response"};
      54: return '{"u_regs.u_gate_req",                          CROSSING,     HCLK, FABRIC,          "request"};
      55: return '{"u_regs.u_gate_ctrl",                         CROSSING,     HCLK, FABRIC,          "CTRL and sticky bits"};
      56: return '{"u_regs.u_gate_ctrl_hold",                    CROSSING,     HCLK, NO_RESET,        "control holding register"};
      57: return '{"u_regs.u_gate_shadow",                       CROSSING,     HCLK, COMPUTE_ON_HCLK, "snapshot copy"};
      58: return '{"g_lane[*].u_lane.u_vfilter.g_low[*].u_gate_slot",  JOB,    CLK,  COMPUTE,         "column store slot, columns 0 and 1"};
      59: return '{"g_lane[*].u_lane.u_vfilter.g_high[*].u_gate_slot", JOB,    CLK,  COMPUTE,         "column store slot, columns 2 and 3"};
      default: return '{"", FREE, CLK, COMPUTE, ""};
    endcase
  endfunction

  function automatic gate_t describe(string name);
    for (int number = 0; number < ROWS; number++)
      if (row(number).name == name)
        return row(number);
    return '{"", FREE, CLK, COMPUTE, ""};
  endfunction

  // Instance path below dut, from a path that %m gave
  function automatic string below_dut(string path);
    string name;

    name = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ")
        name = {name, path.substr(i, i)};
    for (int i = 0; i + 4 <= name.len(); i++)
      if (name.substr(i, i + 3) == "dut.")
        return name.substr(i + 4, name.len() - 1);
    return name;
  endfunction

  // Path of the scope that holds the last name of a path
  function automatic string parent_of(string path);
    for (int i = path.len() - 1; i > 0; i--)
      if (path[i] == ".")
        return path.substr(0, i - 1);
    return "";
  endfunction

  // Every [n] written [*]
  function automatic string generic(string name);
    string result;
    bit    in_index;

    result = "";
    in_index = 1'b0;
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] == "[") begin
        result = {result, "[*]"};
        in_index = 1'b1;
      end else if (name[i] == "]") begin
        in_index = 1'b0;
      end else if (!in_index) begin
        result = {result, name.substr(i, i)};
      end
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Registers of probes and checkers
  // --------------------------------------------------------------------------

  string       cell_names[$];
  int unsigned cell_pulses[$];
  string       group_names[$];
  int          wrappers     = 0;
  string       hold_names[$];
  int unsigned hold_cycles[$];
  int unsigned read_holds[2];
  logic [119:0] read_zeros[int];
  logic [119:0] read_ones[int];
  string       rule_names[$];
  int unsigned rule_cycles[$];

  // Count preset, asked for by the bench and given where the hierarchy is kept
  bit          preset_asked = 1'b0;
  bit          preset_given = 1'b0;
  logic [31:0] count_preset = '0;

  bit          armed        = 1'b0;
  logic        clk_level    = 1'b0;
  logic        hclk_level   = 1'b0;
  int          violations   = 0;
  int          printed      = 0;

  localparam int PRINT_LIMIT = 12;

  function automatic int enrol_cell(string path);
    cell_names.push_back(path);
    cell_pulses.push_back(0);
    return cell_names.size() - 1;
  endfunction

  function automatic void enrol_group(string name);
    group_names.push_back(name);
  endfunction

  function automatic int enrol_hold(string name);
    hold_names.push_back(name);
    hold_cycles.push_back(0);
    return hold_names.size() - 1;
  endfunction

  function automatic int enrol_rule(string name);
    rule_names.push_back(name);
    rule_cycles.push_back(0);
    return rule_names.size() - 1;
  endfunction

  function automatic void violation(string text);
    violations++;
    if (printed < PRINT_LIMIT) begin
      printed++;
      $display("GATING violation at %0.3f ns: %s", $realtime, text);
    end
  endfunction

endpackage

// ============================================================================
// Cell probe, on every clock gate cell of the design
// ============================================================================

// The kit cell stands in the RTL and in a flattened netlist alike, so this
// probe sees every gate whichever form the design is simulated in.
module ame_gating_cell (
  input wire CLK,
  input wire GCLK
);

  int                      index = -1;
  ame_gating_pkg::domain_t domain;
  string                   clock_name;

  // The probe stands in the cell, which stands in the wrapper instance
  initial begin
    index  = ame_gating_pkg::enrol_cell(
      ame_gating_pkg::below_dut(ame_gating_pkg::parent_of(ame_gating_pkg::parent_of($sformatf("%m")))));
    domain = ame_gating_pkg::describe(ame_gating_pkg::generic(ame_gating_pkg::cell_names[index])).domain;
    if (domain == ame_gating_pkg::HCLK)
      clock_name = "hclk";
    else
      clock_name = "clk";
  end

  always @(posedge GCLK)
    if (index >= 0)
      ame_gating_pkg::cell_pulses[index]++;

  // A gated clock rises with its domain's clock, so the domain's clock is
  // still high just after. Judged 10 ps late, past the updates of the edge.
  always @(posedge GCLK) begin
    #(0.01);
    if (index >= 0 && ame_gating_pkg::armed &&
        ((domain == ame_gating_pkg::HCLK) ? ame_gating_pkg::hclk_level : ame_gating_pkg::clk_level) !== 1'b1)
      ame_gating_pkg::violation($sformatf("%s pulsed while its %s was low", ame_gating_pkg::cell_names[index],
                                          clock_name));
  end

endmodule

bind ICGx1_ASAP7_75t_R ame_gating_cell u_gating_cell (.CLK(CLK), .GCLK(GCLK));

// ============================================================================
// Wrapper marker, present only where the hierarchy is kept
// ============================================================================

module ame_gating_wrapper;
  initial ame_gating_pkg::wrappers++;
endmodule

bind ame_clock_gate ame_gating_wrapper u_gating_wrapper ();

// ============================================================================
// Group rule
// ============================================================================

// The gate of a group opens at an edge exactly when, in the cycle before,
// the group's own enable was high and its stall copy low, or the reset
// that the gate takes was high. Sampled on the falling edge, between the
// register updates and the edge that uses them.
module ame_gating_group #(
  parameter string GATE  = "",
  parameter string ARRAY = "",
  parameter int    INDEX = 0
) (
  input logic clk,
  input logic gated_clk,
  input logic load,
  input logic stall,
  input logic reset
);

  string name;
  string group;
  string scope;
  bit    opened   = 1'b0;
  bit    expected = 1'b0;
  bit    judged   = 1'b0;

  // A rule of a generated gate stands two scopes further down, in its
  // block of the lane or pass loop. The scope is held in the module, since
  // a declaration inside the initial block adds a scope of its own to %m
  // in some simulators.
  initial begin
    scope = ame_gating_pkg::parent_of($sformatf("%m"));
    if (ARRAY != "") begin
      scope = ame_gating_pkg::parent_of(ame_gating_pkg::parent_of(scope));
      name  = {ame_gating_pkg::below_dut(scope), ".", ARRAY, "[", $sformatf("%0d", INDEX), "].", GATE};
    end else begin
      name  = {ame_gating_pkg::below_dut(scope), ".", GATE};
    end
    group = ame_gating_pkg::describe(ame_gating_pkg::generic(name)).group;
    ame_gating_pkg::enrol_group(name);
  end

  always @(posedge gated_clk)
    opened = 1'b1;

  always @(negedge clk) begin
    if (judged && opened != expected)
      ame_gating_pkg::violation($sformatf("%s (%s) %s", name, group,
        opened ? "opened while its group was idle" : "stayed closed while its group loaded"));
    expected = (load & ~stall) | reset;
    opened   = 1'b0;
    judged   = ame_gating_pkg::armed;
  end

endmodule

// ============================================================================
// Hold assertion
// ============================================================================

// The block holds one job at a time and pushes its result after the job's
// last cost, so the queue cannot fill while a job is inside. A stall copy
// must therefore be low in every cycle in which its region holds job data.
module ame_gating_hold #(
  parameter string REGION = ""
) (
  input logic clk,
  input logic stall,
  input logic reset,
  input logic holding
);

  int index = -1;

  initial index = ame_gating_pkg::enrol_hold(REGION);

  always @(negedge clk)
    if (ame_gating_pkg::armed && !reset) begin
      ame_gating_pkg::hold_cycles[index] += holding;
      no_stall_while_holding: assert (!(stall && holding))
        else $error("GATING stall while %s holds job data", REGION);
    end

endmodule

// ============================================================================
// Source store and walk assertions
// ============================================================================

// A source word is taken only while the store is open, and the store stays
// closed from the last word until the last read of the job's last step. A
// word past the store's end therefore never meets a read at the macro port,
// so the macro stays disabled in that cycle whatever its write pin holds.
module ame_gating_load (
  input logic clk,
  input logic reset,
  input logic take,
  input logic issue
);

  int index = -1;

  initial index = ame_gating_pkg::enrol_hold("the source read schedule");

  always @(negedge clk)
    if (ame_gating_pkg::armed && !reset) begin
      ame_gating_pkg::hold_cycles[index] += issue;
      no_take_while_reading: assert (!(take && issue))
        else $error("GATING source word taken while the source store reads");
    end

endmodule

// Every CU is two subblocks wide or more, so the walk first needs its
// height code at a row end after its first subblock. Its width code decides
// no row end at the first subblock either, since column 0 is no code's last
// column. A size code loaded a subblock late therefore changes no port, and
// only these checks see it. The step registers hold one job's size codes
// from its first step start until its last walk ends, so they agree with the
// walk's own copy at every subblock, the first included.
module ame_gating_walk (
  input logic       clk,
  input logic       reset,
  input logic       active,
  input logic       subblock_start,
  input logic       first_subblock,
  input logic       row_end,
  input logic [1:0] step_wcode,
  input logic [1:0] walk_wcode,
  input logic [1:0] step_hcode,
  input logic [1:0] walk_hcode
);

  int index = -1;

  initial index = ame_gating_pkg::enrol_hold("a subblock walk");

  always @(negedge clk)
    if (ame_gating_pkg::armed && !reset && subblock_start) begin
      ame_gating_pkg::hold_cycles[index] += 1;
      walk_height_known: assert (!(first_subblock && row_end) && step_hcode == walk_hcode)
        else $error("GATING walk reached a row end at its first subblock or lost its height code");
      walk_width_known: assert (step_wcode == walk_wcode)
        else $error("GATING walk started a subblock with a stale width code");
    end

endmodule

// ============================================================================
// Window macro assertion
// ============================================================================

// A window macro is enabled only for a word of the window loader or a read
// of its lane's walk, and never in a stall. The walk reads both macros in
// each lane cycle after one in which it was active, and the bench keeps its
// own copy of that flag. A macro enabled for no access changes no port, so
// only this check sees it. The macro enables have no reset term, so a read
// or write of the cycle before may still stand in the first reset cycle.
module ame_gating_macro #(
  parameter int LANE = 0
) (
  input logic clk,
  input logic stall,
  input logic reset,
  input logic active,
  input logic write_a,
  input logic write_b,
  input logic enable_a,
  input logic enable_b
);

  int   index   = -1;
  logic reading = 1'b0;

  initial index = ame_gating_pkg::enrol_hold("the window macros of a lane");

  function automatic string misuse(string macro, logic enable, logic write);
    if (enable !== 1'b1)
      return "";
    if (stall)
      return $sformatf("GATING window macro %s of lane %0d enabled in a stall", macro, LANE);
    if (!(write || reading))
      return $sformatf("GATING window macro %s of lane %0d enabled with no read or write%s", macro, LANE,
                       reset ? " in the compute reset" : "");
    return "";
  endfunction

  always @(negedge clk) begin
    if (ame_gating_pkg::armed) begin
      string why_a;
      string why_b;

      ame_gating_pkg::hold_cycles[index] += (enable_a === 1'b1) || (enable_b === 1'b1);
      why_a = misuse("A", enable_a, write_a);
      why_b = misuse("B", enable_b, write_b);
      macro_a_accessed: assert (why_a == "") else $error("%s", why_a);
      macro_b_accessed: assert (why_b == "") else $error("%s", why_b);
    end

    if (reset)
      reading = 1'b0;
    else if (!stall)
      reading = active;
  end

endmodule

// ============================================================================
// Source macro assertion
// ============================================================================

// The source macro is enabled only to write a taken source word or for a
// read whose data the store takes at the next edge, and never in a stall.
// A macro enabled for nothing changes no port, so only this check sees it.
// The compute reset may drop a read of the cycle before, as at the window
// macros.
module ame_gating_source_macro (
  input logic clk,
  input logic stall,
  input logic reset,
  input logic enable,
  input logic write,
  input logic read_valid
);

  int index   = -1;
  bit reading = 1'b0;

  initial index = ame_gating_pkg::enrol_hold("the source macro");

  always @(negedge clk) begin
    if (ame_gating_pkg::armed) begin
      ame_gating_pkg::hold_cycles[index] += (enable === 1'b1);
      source_macro_quiet: assert (!(enable === 1'b1 && stall))
        else $error("GATING source macro enabled in a stall");
      source_read_taken: assert (!reading || read_valid === 1'b1 || reset)
        else $error("GATING source macro enabled with no write or read");
    end
    reading = (enable === 1'b1) && (write !== 1'b1);
  end

endmodule

// ============================================================================
// Read data hold assertion
// ============================================================================

// In the first stalled cycle a lane keeps its macros' read data in the
// hold registers, and at the first edge after the stall the read data
// registers take that copy. No job is inside in a stall, so a wrong copy
// changes no port, and only this check sees it. The macro model gives
// known data there only after a window word was written in the cycle
// before the stall, and bits that it gives unknown are not judged.
module ame_gating_read_hold #(
  parameter int LANE = 0
) (
  input logic         clk,
  input logic         stall,
  input logic         reset,
  input logic [127:0] data_a,
  input logic [127:0] data_b,
  input logic [119:0] word_a,
  input logic [119:0] word_b
);

  logic [119:0] caught_a;
  logic [119:0] caught_b;
  bit           stalled = 1'b0;
  bit           caught  = 1'b0;
  bit           taking  = 1'b0;

  function automatic bit known(logic [119:0] word);
    for (int i = 0; i < 120; i++)
      if (!$isunknown(word[i]))
        return 1'b1;
    return 1'b0;
  endfunction

  // Lowest known bit that the word changed, or -1
  function automatic int changed(logic [119:0] word, logic [119:0] copy);
    for (int i = 0; i < 120; i++)
      if (!$isunknown(copy[i]) && word[i] !== copy[i])
        return i;
    return -1;
  endfunction

  // Bits judged at 0 and at 1, for each macro of the lane, keyed 2 x lane
  // + macro
  function automatic void tally(int macro, logic [119:0] copy);
    logic [119:0] zeros;
    logic [119:0] ones;

    zeros = ame_gating_pkg::read_zeros.exists(2 * LANE + macro) ? ame_gating_pkg::read_zeros[2 * LANE + macro] : '0;
    ones  = ame_gating_pkg::read_ones.exists(2 * LANE + macro) ? ame_gating_pkg::read_ones[2 * LANE + macro] : '0;
    for (int i = 0; i < 120; i++) begin
      zeros[i] = zeros[i] | (copy[i] === 1'b0);
      ones[i]  = ones[i] | (copy[i] === 1'b1);
    end
    ame_gating_pkg::read_zeros[2 * LANE + macro] = zeros;
    ame_gating_pkg::read_ones[2 * LANE + macro]  = ones;
  endfunction

  always @(negedge clk) begin
    if (ame_gating_pkg::armed && !reset && taking) begin
      ame_gating_pkg::read_holds[0] += known(caught_a);
      ame_gating_pkg::read_holds[1] += known(caught_b);
      tally(0, caught_a);
      tally(1, caught_b);
      read_a_kept: assert (changed(word_a, caught_a) < 0)
        else $error("GATING read data of window macro A of lane %0d changed over a stall, first at bit %0d", LANE,
                    changed(word_a, caught_a));
      read_b_kept: assert (changed(word_b, caught_b) < 0)
        else $error("GATING read data of window macro B of lane %0d changed over a stall, first at bit %0d", LANE,
                    changed(word_b, caught_b));
    end

    if (reset) begin
      stalled = 1'b0;
      caught  = 1'b0;
      taking  = 1'b0;
    end else begin
      if (stall && !stalled) begin
        caught_a = data_a[119:0];
        caught_b = data_b[119:0];
        caught   = 1'b1;
      end
      taking  = caught && stalled && !stall;
      caught  = caught && stall;
      stalled = stall;
    end
  end

endmodule

// ============================================================================
// Rate window assertion
// ============================================================================

// The rate pipeline computes from inputs that hold for a whole step, so it
// runs only from a step start to 31 cycles after it, where every scaled
// rate has settled. Counted here from the step starts alone: a window
// that does not close changes no port, so only this check sees it.
module ame_gating_rate_window (
  input logic clk,
  input logic gated_clk,
  input logic reset,
  input logic step_start
);

  localparam int WINDOW = 32;

  int index   = -1;
  int since   = WINDOW;
  bit opened  = 1'b0;
  bit allowed = 1'b1;
  bit judged  = 1'b0;

  initial index = ame_gating_pkg::enrol_hold("the rate window");

  always @(posedge gated_clk)
    opened = 1'b1;

  always @(negedge clk) begin
    if (judged) begin
      ame_gating_pkg::hold_cycles[index] += opened;
      rate_in_window: assert (!opened || allowed)
        else $error("GATING rate pipeline ran more than %0d cycles after a step start", WINDOW);
    end
    if (step_start)
      since = 0;
    else if (since < WINDOW)
      since++;
    allowed = reset || since < WINDOW;
    opened  = 1'b0;
    judged  = ame_gating_pkg::armed;
  end

endmodule

// ============================================================================
// Settled rate assertion
// ============================================================================

// The rate window closes 32 cycles after a step start on the claim that
// every scaled rate has settled 25 cycles after it. So from then to the
// window's end, and at every load of a cost adder, each rate must be
// lambda times its bits with the upper nine bits of the product kept. A
// rate that moves after it settled, or is taken too soon, changes a cost
// only for some lambdas, so the bench checks the rates themselves.
module ame_gating_rate_settled (
  input logic            clk,
  input logic            reset,
  input logic            stall,
  input logic            step_start,
  input logic            satd_valid,
  input logic [1:0]      collect_pass,
  input logic [15:0]     lambda,
  input logic [3:0][7:0] bits,
  input logic [3:0][8:0] scaled
);

  localparam int SETTLED = 25;
  localparam int WINDOW  = 32;

  int index = -1;
  int since = -1;

  initial index = ame_gating_pkg::enrol_rule("the settled rates");

  function automatic void judge(int candidate, string when);
    logic [23:0] product;

    ame_gating_pkg::rule_cycles[index] += 1;
    product = 24'(lambda) * 24'(bits[candidate]);
    rate_settled: assert (scaled[candidate] === product[23:15])
      else $error("GATING scaled rate of candidate %0d not settled %s (0x%03h, expected 0x%03h)", candidate, when,
                  scaled[candidate], product[23:15]);
  endfunction

  always @(negedge clk) begin
    if (ame_gating_pkg::armed && !reset) begin
      if (since >= SETTLED && since <= WINDOW)
        for (int candidate = 0; candidate < ame_pkg::CANDIDATES; candidate++)
          judge(candidate, $sformatf("%0d cycles after its step start", since));
      if (satd_valid && !stall)
        for (int lane = 0; lane < ame_pkg::LANES; lane++)
          if (int'(collect_pass) * ame_pkg::LANES + lane < ame_pkg::CANDIDATES)
            judge(int'(collect_pass) * ame_pkg::LANES + lane, "at its cost load");
    end

    if (reset)
      since = -1;
    else if (step_start)
      since = 0;
    else if (since >= 0 && since <= WINDOW)
      since++;
  end

endmodule

// ============================================================================
// Source read end assertion
// ============================================================================

// Each step start gives one schedule of source reads: every line of every
// column, 4 x rows x columns reads in all. The schedule ends at its last
// read, and the read position (phase, column and row) then holds until
// the next schedule sets it to zero, so the position registers load only
// while the store reads. A position that moves after the end changes only
// the address pins of the idle macro, so only this check sees it.
module ame_gating_source_end (
  input logic       clk,
  input logic       reset,
  input logic       stall,
  input logic       active,
  input logic       issue,
  input logic [1:0] wcode,
  input logic [1:0] hcode,
  input logic [9:0] position
);

  int         index         = -1;
  int         lines         = 0;
  int         total         = 0;
  bit         active_before = 1'b0;
  bit         last_before   = 1'b0;
  bit         judged        = 1'b0;
  logic [9:0] position_before;

  initial index = ame_gating_pkg::enrol_rule("the source read end");

  always @(negedge clk) begin
    bit last;

    last = 1'b0;
    if (ame_gating_pkg::armed && !reset && judged) begin
      source_reads_complete: assert (!(active_before && !active && lines != 0))
        else $error("GATING source store ended a step's reads after %0d of %0d lines", lines, total);
      source_reads_end: assert (!(last_before && active && position != '0))
        else $error("GATING source store read past the last line of a step");
      source_position_held: assert (position === position_before || (active_before && !last_before) ||
                                    (active && position == '0))
        else $error("GATING source read position moved after the last read of a step");
    end

    if (reset) begin
      lines = 0;
    end else if (issue && !stall) begin
      total  = 4 * (2 << hcode) * (2 << wcode);
      lines += 1;
      if (lines == total) begin
        last  = 1'b1;
        lines = 0;
        ame_gating_pkg::rule_cycles[index] += ame_gating_pkg::armed;
      end
    end
    active_before   = active;
    last_before     = last;
    position_before = position;
    judged          = !reset;
  end

endmodule

// ============================================================================
// Count preset
// ============================================================================

// The statistics counts are preset near a carry into their upper bits, so
// that a run of a few jobs shows those bits in the registers.
module ame_gating_count_preset (
  input logic clk
);

  // Written between edges, so that each count keeps the value until its
  // next load; a forced value that is released is not kept by every
  // simulator.
  always @(negedge clk)
    if (ame_gating_pkg::preset_asked && !ame_gating_pkg::preset_given) begin
      ame_seq.jobs_q         = ame_gating_pkg::count_preset;
      ame_seq.steps_q        = ame_gating_pkg::count_preset;
      ame_seq.stall_cycles_q = ame_gating_pkg::count_preset;
      ame_gating_pkg::preset_given = 1'b1;
    end

endmodule

// ============================================================================
// Group rules of the lane and pass loops
// ============================================================================

// One rule for each gate that a loop of the design generates, as many as
// the level's lane count gives. Each rule reaches its gate through the
// module that holds the loop.
module ame_gating_cost_passes (
  input logic       clk,
  input logic       stall,
  input logic       rst,
  input logic       satd_valid,
  input logic [1:0] collect_pass
);

  for (genvar p = 0; p < ame_pkg::PASSES; p++) begin : g_pass
    ame_gating_group #("u_gate_cost", "g_pass", p) u_gating_cost (
      .clk       (clk),
      .gated_clk (ame_rate.g_pass[p].cost_clk),
      .load      (satd_valid & (collect_pass == 2'(p))),
      .stall     (stall),
      .reset     (rst)
    );
  end

endmodule

module ame_gating_write_lanes (
  input logic                       clk,
  input logic                       rst,
  input logic                       in_valid_q,
  input logic [ame_pkg::LANES-1:0]  stall_lane
);

  for (genvar lane = 0; lane < ame_pkg::LANES; lane++) begin : g_lane
    ame_gating_group #("u_gate_en", "g_lane", lane) u_gating_en (
      .clk       (clk),
      .gated_clk (ame_ref_load.g_lane[lane].en_clk),
      .load      (1'b1),
      .stall     (stall_lane[lane]),
      .reset     (rst)
    );

    ame_gating_group #("u_gate_data", "g_lane", lane) u_gating_data (
      .clk       (clk),
      .gated_clk (ame_ref_load.g_lane[lane].data_clk),
      .load      (in_valid_q),
      .stall     (stall_lane[lane]),
      .reset     (rst)
    );
  end

endmodule

module ame_gating_copy_lanes (
  input logic                       clk,
  input logic                       rst,
  input logic                       data_valid_q,
  input logic [ame_pkg::LANES-1:0]  stall_lane
);

  for (genvar lane = 0; lane < ame_pkg::LANES; lane++) begin : g_lane
    ame_gating_group #("u_gate_copy", "g_lane", lane) u_gating_copy (
      .clk       (clk),
      .gated_clk (ame_src_store.g_lane[lane].copy_clk),
      .load      (data_valid_q),
      .stall     (stall_lane[lane]),
      .reset     (rst)
    );
  end

endmodule

// ============================================================================
// Binds of the group rules, one a gate
// ============================================================================

// -------------------------------------------------------------- sequencer
bind ame_seq ame_gating_group #("u_gate_desc")  u_gating_desc  (.clk(clk), .gated_clk(desc_clk),  .load(job_valid & job_ready), .stall(stall), .reset(rst));
bind ame_seq ame_gating_group #("u_gate_ctl")   u_gating_ctl   (.clk(clk), .gated_clk(ctl_clk),   .load(1'b1),     .stall(stall), .reset(rst));
bind ame_seq ame_gating_group #("u_gate_jobs")  u_gating_jobs  (.clk(clk), .gated_clk(jobs_clk),  .load(pop),      .stall(1'b0),  .reset(rst));
bind ame_seq ame_gating_group #("u_gate_steps") u_gating_steps (.clk(clk), .gated_clk(steps_clk), .load(decide_q), .stall(stall), .reset(rst));
bind ame_seq ame_gating_group #("u_gate_busy")  u_gating_busy  (.clk(clk), .gated_clk(busy_clk),  .load(busy_q),   .stall(1'b0),  .reset(rst));
bind ame_seq ame_gating_group #("u_gate_stall") u_gating_stall (.clk(clk), .gated_clk(stall_clk), .load(stall),    .stall(1'b0),  .reset(rst));

// -------------------------------------------------------------- rate and minimum network
bind ame_rate    ame_gating_cost_passes                        u_gating_cost    (.clk(clk), .stall(stall), .rst(rst), .satd_valid(satd_valid), .collect_pass(collect_pass));
bind ame_rate    ame_gating_group #("u_gate_rate")               u_gating_rate    (.clk(clk), .gated_clk(rate_clk),               .load(run & in_window),                     .stall(stall), .reset(rst));
bind ame_compare ame_gating_group #("u_gate_cand")               u_gating_cand    (.clk(clk), .gated_clk(cand_clk),               .load(run),                                 .stall(stall), .reset(rst));
bind ame_compare ame_gating_group #("g_corner[0].u_gate_corner") u_gating_corner0 (.clk(clk), .gated_clk(g_corner[0].corner_clk), .load(load | (decide & (corner == 2'd0))),  .stall(stall), .reset(rst));
bind ame_compare ame_gating_group #("g_corner[1].u_gate_corner") u_gating_corner1 (.clk(clk), .gated_clk(g_corner[1].corner_clk), .load(load | (decide & (corner == 2'd1))),  .stall(stall), .reset(rst));
bind ame_compare ame_gating_group #("g_corner[2].u_gate_corner") u_gating_corner2 (.clk(clk), .gated_clk(g_corner[2].corner_clk), .load(load | (decide & (corner == 2'd2))),  .stall(stall), .reset(rst));
bind ame_compare ame_gating_group #("u_gate_cost")               u_gating_cost    (.clk(clk), .gated_clk(cost_clk),               .load(load | decide),                       .stall(stall), .reset(rst));

// -------------------------------------------------------------- reference load
bind ame_ref_load ame_gating_group #("u_gate_in_ctrl")         u_gating_in_ctrl (.clk(clk), .gated_clk(in_ctrl_clk),        .load(1'b1),       .stall(stall),         .reset(rst));
bind ame_ref_load ame_gating_group #("u_gate_in_data")         u_gating_in_data (.clk(clk), .gated_clk(in_data_clk),        .load(take),       .stall(stall),         .reset(rst));
bind ame_ref_load ame_gating_group #("u_gate_flag")            u_gating_flag    (.clk(clk), .gated_clk(flag_clk),           .load(1'b1),       .stall(stall),         .reset(rst));
bind ame_ref_load ame_gating_write_lanes                       u_gating_lanes   (.clk(clk), .rst(rst), .in_valid_q(in_valid_q), .stall_lane(stall_lane));

// -------------------------------------------------------------- source store
bind ame_src_store ame_gating_group #("u_gate_in_data")        u_gating_in_data (.clk(clk), .gated_clk(in_data_clk),        .load(take),                                 .stall(stall),         .reset(rst));
bind ame_src_store ame_gating_group #("u_gate_seq")            u_gating_seq     (.clk(clk), .gated_clk(seq_clk),            .load(1'b1),                                 .stall(stall),         .reset(rst));
bind ame_src_store ame_gating_group #("u_gate_prev")           u_gating_prev    (.clk(clk), .gated_clk(prev_clk),           .load(stall | stall_prev_q),                 .stall(1'b0),          .reset(rst));
bind ame_src_store ame_gating_group #("u_gate_hold")           u_gating_hold    (.clk(clk), .gated_clk(hold_clk),           .load(stall & ~stall_prev_q & rd_valid_q),   .stall(1'b0),          .reset(rst));
bind ame_src_store ame_gating_group #("u_gate_data")           u_gating_data    (.clk(clk), .gated_clk(data_clk),           .load(rd_valid_q),                           .stall(stall),         .reset(rst));
bind ame_src_store ame_gating_copy_lanes                       u_gating_lanes   (.clk(clk), .rst(rst), .data_valid_q(data_valid_q), .stall_lane(stall_lane));

// -------------------------------------------------------------- lane
bind ame_lane ame_gating_group #("u_gate_step")    u_gating_step    (.clk(clk), .gated_clk(step_clk),    .load(step_start),                  .stall(stall), .reset(rst));
bind ame_lane ame_gating_group #("u_gate_control") u_gating_control (.clk(clk), .gated_clk(control_clk), .load(1'b1),                        .stall(stall), .reset(rst));
bind ame_lane ame_gating_group #("u_gate_walk")    u_gating_walk    (.clk(clk), .gated_clk(walk_clk),    .load(start_top | next_subblock),   .stall(stall), .reset(rst));
bind ame_lane ame_gating_group #("u_gate_pulse")   u_gating_pulse   (.clk(clk), .gated_clk(pulse_clk),   .load(subblock_start | (|pulse)),   .stall(stall), .reset(rst));
bind ame_lane ame_gating_group #("u_gate_first")   u_gating_first   (.clk(clk), .gated_clk(first_clk),   .load(subblock_start),              .stall(stall), .reset(rst));
bind ame_lane ame_gating_group #("u_gate_second")  u_gating_second  (.clk(clk), .gated_clk(second_clk),  .load(pulse[PULSE_SECOND]),        .stall(stall), .reset(rst));
bind ame_lane ame_gating_group #("u_gate_third")   u_gating_third   (.clk(clk), .gated_clk(third_clk),   .load(pulse[PULSE_THIRD]),         .stall(stall), .reset(rst));

bind ame_affine_vector  ame_gating_group #("u_gate_candidate") u_gating_candidate (.clk(clk), .gated_clk(candidate_clk), .load(start_candidate),                    .stall(stall), .reset(rst));
bind ame_affine_vector  ame_gating_group #("u_gate_gradient")  u_gating_gradient  (.clk(clk), .gated_clk(gradient_clk),  .load(start_gradient),                     .stall(stall), .reset(rst));
bind ame_affine_vector  ame_gating_group #("u_gate_current")   u_gating_current   (.clk(clk), .gated_clk(current_clk),   .load(start_gradient | advance),           .stall(stall), .reset(rst));
bind ame_affine_vector  ame_gating_group #("u_gate_row")       u_gating_row       (.clk(clk), .gated_clk(row_clk),       .load(start_gradient | (advance & row_end)), .stall(stall), .reset(rst));
bind ame_affine_vector  ame_gating_group #("u_gate_top")       u_gating_top       (.clk(clk), .gated_clk(top_clk),       .load(load_top),                           .stall(stall), .reset(rst));
bind ame_window_address ame_gating_group #("u_gate_address")   u_gating_address   (.clk(clk), .gated_clk(address_clk),   .load(run),                                .stall(stall), .reset(rst));
bind ame_window_read    ame_gating_group #("u_gate_stalled")   u_gating_stalled   (.clk(clk), .gated_clk(stalled_clk),   .load(stall ^ stalled),                    .stall(1'b0),  .reset(rst));
bind ame_window_read    ame_gating_group #("u_gate_hold")      u_gating_hold      (.clk(clk), .gated_clk(hold_clk),      .load(stall & ~stalled),                   .stall(1'b0),  .reset(rst));
bind ame_window_read    ame_gating_group #("u_gate_word")      u_gating_word      (.clk(clk), .gated_clk(word_clk),      .load(run | stalled),                      .stall(stall), .reset(rst));
bind ame_hfilter        ame_gating_group #("u_gate_align")     u_gating_align     (.clk(clk), .gated_clk(align_clk),     .load(load_align),                         .stall(stall), .reset(rst));
bind ame_hfilter        ame_gating_group #("u_gate_taps")      u_gating_taps      (.clk(clk), .gated_clk(taps_clk),      .load(load_taps),                          .stall(stall), .reset(rst));
bind ame_hfilter        ame_gating_group #("u_gate_pipe")      u_gating_pipe      (.clk(clk), .gated_clk(pipe_clk),      .load(run),                                .stall(stall), .reset(rst));
bind ame_vfilter        ame_gating_group #("u_gate_taps")      u_gating_taps      (.clk(clk), .gated_clk(taps_clk),      .load(load_taps),                          .stall(stall), .reset(rst));
bind ame_vfilter        ame_gating_group #("u_gate_pipe")      u_gating_pipe      (.clk(clk), .gated_clk(pipe_clk),      .load(run),                                .stall(stall), .reset(rst));
bind ame_vfilter        ame_gating_group #("g_low[0].u_gate_slot")  u_gating_low0  (.clk(clk), .gated_clk(g_low[0].slot_clk),  .load(run & low_pointer[0]),  .stall(stall), .reset(rst));
bind ame_vfilter        ame_gating_group #("g_low[1].u_gate_slot")  u_gating_low1  (.clk(clk), .gated_clk(g_low[1].slot_clk),  .load(run & low_pointer[1]),  .stall(stall), .reset(rst));
bind ame_vfilter        ame_gating_group #("g_low[2].u_gate_slot")  u_gating_low2  (.clk(clk), .gated_clk(g_low[2].slot_clk),  .load(run & low_pointer[2]),  .stall(stall), .reset(rst));
bind ame_vfilter        ame_gating_group #("g_low[3].u_gate_slot")  u_gating_low3  (.clk(clk), .gated_clk(g_low[3].slot_clk),  .load(run & low_pointer[3]),  .stall(stall), .reset(rst));
bind ame_vfilter        ame_gating_group #("g_low[4].u_gate_slot")  u_gating_low4  (.clk(clk), .gated_clk(g_low[4].slot_clk),  .load(run & low_pointer[4]),  .stall(stall), .reset(rst));
bind ame_vfilter        ame_gating_group #("g_high[0].u_gate_slot") u_gating_high0 (.clk(clk), .gated_clk(g_high[0].slot_clk), .load(run & high_pointer[0]), .stall(stall), .reset(rst));
bind ame_vfilter        ame_gating_group #("g_high[1].u_gate_slot") u_gating_high1 (.clk(clk), .gated_clk(g_high[1].slot_clk), .load(run & high_pointer[1]), .stall(stall), .reset(rst));
bind ame_vfilter        ame_gating_group #("g_high[2].u_gate_slot") u_gating_high2 (.clk(clk), .gated_clk(g_high[2].slot_clk), .load(run & high_pointer[2]), .stall(stall), .reset(rst));
bind ame_vfilter        ame_gating_group #("g_high[3].u_gate_slot") u_gating_high3 (.clk(clk), .gated_clk(g_high[3].slot_clk), .load(run & high_pointer[3]), .stall(stall), .reset(rst));
bind ame_vfilter        ame_gating_group #("g_high[4].u_gate_slot") u_gating_high4 (.clk(clk), .gated_clk(g_high[4].slot_clk), .load(run & high_pointer[4]), .stall(stall), .reset(rst));
bind ame_vfilter        ame_gating_group #("g_high[5].u_gate_slot") u_gating_high5 (.clk(clk), .gated_clk(g_high[5].slot_clk), .load(run & high_pointer[5]), .stall(stall), .reset(rst));
bind ame_vfilter        ame_gating_group #("g_high[6].u_gate_slot") u_gating_high6 (.clk(clk), .gated_clk(g_high[6].slot_clk), .load(run & high_pointer[6]), .stall(stall), .reset(rst));
bind ame_vfilter        ame_gating_group #("g_high[7].u_gate_slot") u_gating_high7 (.clk(clk), .gated_clk(g_high[7].slot_clk), .load(run & high_pointer[7]), .stall(stall), .reset(rst));
bind ame_vfilter        ame_gating_group #("g_high[8].u_gate_slot") u_gating_high8 (.clk(clk), .gated_clk(g_high[8].slot_clk), .load(run & high_pointer[8]), .stall(stall), .reset(rst));
bind ame_hadamard       ame_gating_group #("u_gate_pipe")      u_gating_pipe      (.clk(clk), .gated_clk(pipe_clk),      .load(run),                                .stall(stall), .reset(rst));
bind ame_hadamard       ame_gating_group #("u_gate_store")     u_gating_store     (.clk(clk), .gated_clk(store_clk),     .load(row_load),                           .stall(stall), .reset(rst));
bind ame_satd           ame_gating_group #("u_gate_sum")       u_gating_sum       (.clk(clk), .gated_clk(sum_clk),       .load(accumulate),                         .stall(stall), .reset(rst));
bind ame_satd           ame_gating_group #("u_gate_valid")     u_gating_valid     (.clk(clk), .gated_clk(valid_clk),     .load(1'b1),                               .stall(stall), .reset(rst));

// -------------------------------------------------------------- register block
bind ame_regs ame_gating_group #("u_gate_ap")        u_gating_ap        (.clk(hclk), .gated_clk(ap_clk),        .load(hready),                                       .stall(1'b0), .reset(1'b0));
bind ame_regs ame_gating_group #("u_gate_hold")      u_gating_hold      (.clk(hclk), .gated_clk(hold_clk),      .load(held_in_reset | (hold_count_q != 2'd0)),      .stall(1'b0), .reset(hrst));
bind ame_regs ame_gating_group #("u_gate_err")       u_gating_err       (.clk(hclk), .gated_clk(err_clk),       .load(ap_valid_q | err_second_q),                    .stall(1'b0), .reset(hrst));
bind ame_regs ame_gating_group #("u_gate_req")       u_gating_req       (.clk(hclk), .gated_clk(req_clk),       .load(req_q == ack_seen),                            .stall(1'b0), .reset(hrst | clk_in_reset));
bind ame_regs ame_gating_group #("u_gate_ctrl")      u_gating_ctrl      (.clk(hclk), .gated_clk(ctrl_clk),      .load(write_ctrl | write_status | capture),          .stall(1'b0), .reset(hrst));
bind ame_regs ame_gating_group #("u_gate_ctrl_hold") u_gating_ctrl_hold (.clk(hclk), .gated_clk(ctrl_hold_clk), .load(request_start),                                .stall(1'b0), .reset(1'b0));
bind ame_regs ame_gating_group #("u_gate_shadow")    u_gating_shadow    (.clk(hclk), .gated_clk(shadow_clk),    .load(capture),                                      .stall(1'b0), .reset(clk_in_reset));
bind ame_regs ame_gating_group #("u_gate_ack")       u_gating_ack       (.clk(clk),  .gated_clk(ack_clk),       .load(ack_q ^ req_seen),                             .stall(1'b0), .reset(rst));
bind ame_regs ame_gating_group #("u_gate_enable")    u_gating_enable    (.clk(clk),  .gated_clk(enable_clk),    .load(take),                                         .stall(1'b0), .reset(rst));
bind ame_regs ame_gating_group #("u_gate_event")     u_gating_event     (.clk(clk),  .gated_clk(event_clk),     .load(illegal_given | clamp_given | take | release_seen), .stall(1'b0), .reset(fabric_rst));
bind ame_regs ame_gating_group #("u_gate_snap")      u_gating_snap      (.clk(clk),  .gated_clk(snap_clk),      .load(take),                                         .stall(1'b0), .reset(1'b0));

// ============================================================================
// Binds of the hold assertions
// ============================================================================

// A lane holds job data from the step start it is given until its SATD is
// valid. The control hub holds the job from the descriptor's edge until
// the push of its result, which spans the compare stage's load, its
// decisions and the push that reads the winning set.
bind ame_lane ame_gating_hold #("a lane") u_gating_hold (
  .clk     (clk),
  .stall   (stall),
  .reset   (rst),
  .holding (step_start | start_candidate | start_gradient | start_top | active | (|pulse) | satd_valid)
);

bind ame_src_store ame_gating_hold #("the source store") u_gating_store_hold (
  .clk     (clk),
  .stall   (stall | (|stall_lane)),
  .reset   (rst),
  .holding (waiting_q | active_q | rd_valid_q | data_valid_q)
);

bind ame_seq ame_gating_hold #("the control hub") u_gating_hold (
  .clk     (clk),
  .stall   (stall),
  .reset   (rst),
  .holding (busy_q)
);

bind ame_src_store ame_gating_source_macro u_gating_source_macro (
  .clk        (clk),
  .stall      (stall),
  .reset      (rst),
  .enable     (u_ram.u_macro.ce_in),
  .write      (u_ram.u_macro.we_in),
  .read_valid (rd_valid_q)
);

bind ame_lane ame_gating_macro #(LANE_ID) u_gating_macro (
  .clk      (clk),
  .stall    (stall),
  .reset    (rst),
  .active   (active),
  .write_a  (wr_en_a),
  .write_b  (wr_en_b),
  .enable_a (u_read.u_ram_a.u_macro.ce_in),
  .enable_b (u_read.u_ram_b.u_macro.ce_in)
);

bind ame_lane ame_gating_read_hold #(LANE_ID) u_gating_read_hold (
  .clk    (clk),
  .stall  (stall),
  .reset  (rst),
  .data_a (u_read.data_a),
  .data_b (u_read.data_b),
  .word_a (word_a),
  .word_b (word_b)
);

bind ame_rate ame_gating_rate_window u_gating_rate_window (
  .clk        (clk),
  .gated_clk  (rate_clk),
  .reset      (rst),
  .step_start (step_start)
);

bind ame_src_store ame_gating_load u_gating_load (
  .clk   (clk),
  .reset (rst),
  .take  (take),
  .issue (issue)
);

bind ame_lane ame_gating_walk u_gating_walk_codes (
  .clk            (clk),
  .reset          (rst),
  .active         (active),
  .subblock_start (subblock_start),
  .first_subblock (first_subblock),
  .row_end        (row_end),
  .step_wcode     (step_wcode),
  .walk_wcode     (walk_wcode),
  .step_hcode     (step_hcode),
  .walk_hcode     (walk_hcode)
);

bind ame_rate ame_gating_rate_settled u_gating_rate_settled (
  .clk          (clk),
  .reset        (rst),
  .stall        (stall),
  .step_start   (step_start),
  .satd_valid   (satd_valid),
  .collect_pass (collect_pass),
  .lambda       (lambda),
  .bits         (bits_q),
  .scaled       (scaled_q)
);

bind ame_src_store ame_gating_source_end u_gating_source_end (
  .clk      (clk),
  .reset    (rst),
  .stall    (stall),
  .active   (active_q),
  .issue    (issue),
  .wcode    (wcode),
  .hcode    (hcode),
  .position ({phase_q, col_q, row_q})
);

bind ame_seq ame_gating_count_preset u_gating_count_preset (
  .clk (clk)
);
