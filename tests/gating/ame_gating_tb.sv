// ============================================================================
// ame_gating_tb.sv : clock gating and stall hold testbench
// ============================================================================

`timescale 1ns/1ps

`include "tb/ame_model_pkg.sv"

module ame_gating_tb;

  import ame_gating_pkg::*;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam real       HCLK_PERIOD_NS      = 2.0;
  localparam real       HCLK_DRIVE_NS       = 0.25;
  localparam int        CLK_RESET_CYCLES    = 16;
  localparam int        FABRIC_RESET_CYCLES = 8;
  localparam int        SETTLE_CYCLES       = 120;
  localparam int        STALL_CYCLES        = 60;
  localparam int        WATCHDOG_CYCLES     = 60000;
  localparam int        LANES               = ame_pkg::LANES;
  localparam int        HOLD_ASSERTIONS     = 3 * LANES + 5;

  localparam int        WINDOW_ROWS         = 72;
  localparam int        WINDOW_WORDS        = 6;
  localparam int        SOURCE_POS          = 24;
  localparam int        LENGTHS             = 19;
  localparam int        CPMVS[6]            = '{3, -2, 5, 1, -4, 6};

  localparam bit [11:0] REG_CTRL            = 12'h004;
  localparam bit [11:0] REG_STATUS          = 12'h008;
  localparam bit [11:0] REG_JOBS            = 12'h010;
  localparam bit [11:0] REG_STEPS           = 12'h014;
  localparam bit [11:0] REG_STALLS          = 12'h01C;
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
  logic          res_ready = 1'b0;
  wire  [143:0]  res_data;
  logic          hclk      = 1'b0;
  logic          hresetn   = 1'b0;
  logic          hsel      = 1'b0;
  logic [11:0]   haddr     = '0;
  logic [1:0]    htrans    = IDLE;
  logic          hwrite    = 1'b0;
  logic [31:0]   hwdata    = '0;
  wire           hready;
  wire           hreadyout;
  wire           hresp;
  wire  [31:0]   hrdata;
  wire  [15:0]   scan_out;

  // The block is the only slave on the bus, so it drives hready itself
  assign hready = hreadyout;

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
    .hsize     (3'd2),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real clk_period = 0.842;
  real clk_drive  = 0.105;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_drive = clk_period / 8.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  always #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;

  // Clock levels for the probes' edge rule
  always @(clk)  clk_level  = clk;
  always @(hclk) hclk_level = hclk;

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
    #(clk_drive);
  endtask

  // --------------------------------------------------------------------------
  // Resets as the ports give them
  // --------------------------------------------------------------------------

  // Each reset pin passes two flops of its domain before it acts, and the
  // compute reset passes two more of hclk to clear the snapshot copy. The
  // copies start out of reset, so that they show a reset only once the
  // pins have reached them as they reach the design's flops.
  logic [1:0] compute_stages      = 2'b11;
  logic [1:0] fabric_stages       = 2'b11;
  logic [1:0] fabric_clk_stages   = 2'b11;
  logic [1:0] compute_hclk_stages = 2'b00;
  logic       compute_reset;
  logic       fabric_reset;
  logic       fabric_reset_on_clk;
  logic       compute_reset_on_hclk;

  always @(posedge clk) begin
    compute_stages    <= {compute_stages[0], rst_n};
    fabric_clk_stages <= {fabric_clk_stages[0], hresetn};
  end

  always @(posedge hclk) begin
    fabric_stages       <= {fabric_stages[0], hresetn};
    compute_hclk_stages <= {compute_hclk_stages[0], compute_reset};
  end

  assign compute_reset         = ~compute_stages[1];
  assign fabric_reset          = ~fabric_stages[1];
  assign fabric_reset_on_clk   = ~fabric_clk_stages[1];
  assign compute_reset_on_hclk = compute_hclk_stages[1];

  // Checks start once every reset has been seen to act
  always @(negedge clk)
    if (compute_reset && fabric_reset && fabric_reset_on_clk && compute_reset_on_hclk)
      armed = 1'b1;

  // --------------------------------------------------------------------------
  // Gate survey
  // --------------------------------------------------------------------------

  gate_t       gates[$];
  int unsigned seen[$];
  int unsigned loads[$];
  int          stall_witness = -1;
  bit          surveyed      = 1'b0;
  int          errors        = 0;

  function automatic void fail(string text);
    errors++;
    $display("GATING error at %0.3f ns: %s", $realtime, text);
  endfunction

  // Every gate cell must have a row of the table, and every row a gate. With
  // the hierarchy kept, every gate must also have its group rule.
  function automatic void survey();
    int  used[string];
    int  ruled[string];
    bit  flat;

    foreach (group_names[i])
      ruled[group_names[i]] = 1;
    foreach (cell_names[i]) begin
      gate_t gate;

      gate = describe(generic(cell_names[i]));
      if (gate.name == "")
        fail($sformatf("gate %s has no row in the gate table", cell_names[i]));
      gates.push_back(gate);
      cell_opened.push_back(1'b0);
      seen.push_back(cell_pulses[i]);
      loads.push_back(0);
      used[gate.name] = 1;
      if (gate.kind == STALL_COUNT)
        stall_witness = i;
      if (wrappers != 0 && !ruled.exists(cell_names[i]))
        fail($sformatf("gate %s (%s) has no group rule", cell_names[i], gate.group));
    end
    for (int number = 0; number < ROWS; number++)
      if (!used.exists(row(number).name))
        fail($sformatf("no gate of the design matches %s (%s)", row(number).name, row(number).group));
    if (stall_witness < 0)
      fail("the stall-cycle count's gate was not found, so the stall cannot be seen");
    survey_macros();

    flat = wrappers == 0;
    if (flat && (group_names.size() != 0 || hold_names.size() != 0))
      fail($sformatf("%0d group rules and %0d hold assertions stand in a design without wrappers",
                     group_names.size(), hold_names.size()));
    if (!flat && (wrappers != cell_names.size() || group_names.size() != cell_names.size() ||
                  hold_names.size() != HOLD_ASSERTIONS))
      fail($sformatf("%0d gate cells, %0d wrappers, %0d group rules and %0d hold assertions (%0d expected)",
                     cell_names.size(), wrappers, group_names.size(), hold_names.size(), HOLD_ASSERTIONS));
    $display("GATING %0d gate cells in %0d groups, %0d macros; %s", cell_names.size(), ROWS, macro_names.size(),
             flat ? "the design is flattened, so the group rules and hold assertions are not bound and the cell and macro pin rules stand alone"
                  : $sformatf("%0d group rules and %0d hold assertions bound", group_names.size(), hold_names.size()));
    surveyed = 1'b1;
  endfunction

  initial begin
    @(negedge clk);
    survey();
  end

  // --------------------------------------------------------------------------
  // Cell rules, compute domain
  // --------------------------------------------------------------------------

  // Judged on the falling edge: a gate opened at the last rising edge if its
  // cell counted a pulse since the falling edge before, and the conditions
  // of the cycle that ended there were sampled then. The stall of a cycle is
  // read from the stall-cycle count's gate, which the register STALLS checks.
  typedef struct packed {
    bit reset;
    bit fabric;
    bit job_take;
    bit ref_take;
    bit src_take;
    bit pop;
    bit idle;
  } cycle_t;

  cycle_t previous       = '0;
  bit     cell_opened[$];
  int     reset_distance = 0;
  bit     judging        = 1'b0;
  bit     stall_now      = 1'b0;
  bit     stall_previous = 1'b0;
  int     jobs_taken     = 0;
  int     results_taken  = 0;
  int     stall_total    = 0;
  int     stalled_cycles = 0;
  int     idle_cycles    = 0;
  int     reset_cycles   = 0;
  int     judged         = 0;

  function automatic string broken(gate_t gate, bit opened, bit stall);
    bit in_reset;

    in_reset = gate.reset == COMPUTE       ? previous.reset
             : gate.reset == FABRIC_ON_CLK ? previous.fabric
             : 1'b0;
    if (in_reset)
      return opened ? "" : "stayed closed in its reset";
    case (gate.kind)
      FREE:         if (opened == stall) return opened ? "opened in a stall" : "stayed closed out of a stall";
      QUALIFIED:    if (opened && stall) return "opened in a stall";
      JOB:          if (opened && stall) return "opened in a stall";
                    else if (opened && previous.idle) return "opened with no job in the block";
      BUSY_COUNT:   if (opened && previous.idle) return "opened with no job in the block";
      JOB_PORT:     if (opened != previous.job_take) return opened ? "opened with no descriptor taken" : "missed a descriptor";
      REF_PORT:     if (opened != previous.ref_take) return opened ? "opened with no reference word taken" : "missed a reference word";
      SRC_PORT:     if (opened != previous.src_take) return opened ? "opened with no source word taken" : "missed a source word";
      RESULT_PORT:  if (opened != previous.pop) return opened ? "opened with no result taken" : "missed a result";
      STALL_TAIL:   if (opened != (stall || stall_previous)) return "did not open in exactly the stall and the cycle after";
      REQUEST_SYNC: if (opened && reset_distance <= 2) return "opened within two edges of the compute reset's end";
      SOURCE_HOLD:  if (opened && !(stall && !stall_previous)) return "opened outside the first stalled cycle";
      default:      ;
    endcase
    return "";
  endfunction

  always @(negedge clk) begin
    if (surveyed && stall_witness >= 0) begin
      stall_now      = !previous.reset && cell_pulses[stall_witness] != seen[stall_witness];
      reset_distance = previous.reset ? 0 : (reset_distance < 3 ? reset_distance + 1 : reset_distance);
      foreach (cell_names[i]) begin
        if (gates[i].domain == CLK) begin
          bit    opened;
          string why;

          opened         = cell_pulses[i] != seen[i];
          seen[i]        = cell_pulses[i];
          cell_opened[i] = opened;
          why            = judging ? broken(gates[i], opened, stall_now) : "";
          judged        += judging;
          loads[i]      += judging && opened && !previous.reset && !previous.fabric;
          if (why != "")
            violation($sformatf("%s (%s) %s", cell_names[i], gates[i].group, why));
        end
      end

      if (judging) begin
        stalled_cycles += stall_now;
        idle_cycles    += previous.idle && !previous.reset;
        reset_cycles   += previous.reset;
        stall_total     = previous.reset ? 0 : stall_total + stall_now;
      end
      stall_previous = stall_now;
      judge_macros();

      previous.reset    = compute_reset;
      previous.fabric   = fabric_reset_on_clk;
      previous.job_take = job_valid && job_ready;
      previous.ref_take = ref_valid && ref_ready;
      previous.src_take = src_valid && src_ready;
      previous.pop      = res_valid && res_ready;
      previous.idle     = jobs_taken == results_taken + int'(res_valid);
      if (compute_reset) begin
        jobs_taken    = 0;
        results_taken = 0;
      end else begin
        jobs_taken    += previous.job_take;
        results_taken += previous.pop;
      end
      judging = armed;
    end
  end

  // --------------------------------------------------------------------------
  // Macro pin rules
  // --------------------------------------------------------------------------

  // The window and source macro rules again, from the macros' pins, the
  // clock gate cells and the ports alone, so that they hold in a flattened
  // design too. A window macro read is due only after an edge at which its
  // lane's address gate opened out of reset, since the read flag loads
  // there and the pipeline runs on for a subblock after the walk ends. The
  // flag holds through a stall, whose edges leave the gate closed. In
  // a stall a macro may only read again the address of its read in the
  // last cycle before the stall, and its write pin stays low whether it is
  // enabled or not. The pins of one cycle are judged at the next falling
  // edge, once the stall of that cycle is known.
  typedef struct {
    int         macro;
    int         address_gate;
    int         lane;
    string      side;
    logic       enable;
    logic       write;
    logic [7:0] address;
    bit         reading;
    bit         last_read;
    logic [7:0] last_address;
    int         stalled;
    int         held_writes;
  } window_pins_t;

  string        window_sides[2] = '{"A", "B"};
  window_pins_t window_pins[$];
  int           source_macro    = -1;
  int           macro_rule      = -1;
  int           address_rule    = -1;
  int           write_rule      = -1;
  int           source_lines    = 0;
  int           source_total    = 0;
  bit           source_after    = 1'b0;
  logic [7:0]   source_last;

  function automatic void survey_macros();
    int address_gates[int];

    foreach (cell_names[i])
      for (int lane = 0; lane < LANES; lane++)
        if (cell_names[i] == $sformatf("g_lane[%0d].u_lane.u_address.u_gate_address", lane))
          address_gates[lane] = i;
    foreach (macro_names[m]) begin
      if (macro_names[m] == "u_src_store.u_ram.u_macro")
        source_macro = m;
      for (int lane = 0; lane < LANES; lane++)
        foreach (window_sides[k])
          if (macro_names[m] == $sformatf("g_lane[%0d].u_lane.u_read.u_ram_%s.u_macro", lane, window_sides[k].tolower()))
            window_pins.push_back('{m, address_gates.exists(lane) ? address_gates[lane] : -1, lane, window_sides[k],
                                    1'bx, 1'bx, 'x, 1'b0, 1'b0, 'x, 0, 0});
    end

    foreach (window_pins[w])
      if (window_pins[w].address_gate < 0)
        fail($sformatf("lane %0d has no macro address gate for its window macro rule", window_pins[w].lane));
    if (window_pins.size() != 2 * LANES || source_macro < 0 || macro_names.size() != 2 * LANES + 1)
      fail($sformatf("%0d macros probed, %0d window macros and %s source macro (%0d and one expected)",
                     macro_names.size(), window_pins.size(), source_macro < 0 ? "no" : "one", 2 * LANES));
    macro_rule   = enrol_rule("the window macro pins");
    write_rule   = enrol_rule("the window macro write pins in a stall");
    address_rule = enrol_rule("the source macro address after a step's reads");
  endfunction

  // Called by the cell rules at each falling edge of clk, once the stall
  // of the cycle that ended at the last rising edge is known
  function automatic void judge_macros();
    foreach (window_pins[w]) begin
      if (judging && window_pins[w].enable === 1'b1) begin
        rule_cycles[macro_rule] += 1;
        if (stall_now && window_pins[w].write !== 1'b0)
          violation($sformatf("window macro %s of lane %0d written in a stall, at its pins", window_pins[w].side,
                              window_pins[w].lane));
        else if (stall_now && !window_pins[w].last_read)
          violation($sformatf("window macro %s of lane %0d enabled in a stall after a cycle with no read, at its pins",
                              window_pins[w].side, window_pins[w].lane));
        else if (stall_now && window_pins[w].address !== window_pins[w].last_address)
          violation($sformatf("window macro %s of lane %0d read 0x%02h in a stall, not 0x%02h of its last read, at its pins",
                              window_pins[w].side, window_pins[w].lane, window_pins[w].address,
                              window_pins[w].last_address));
        else if (!stall_now && window_pins[w].write !== 1'b1 && !window_pins[w].reading)
          violation($sformatf("window macro %s of lane %0d enabled with no read or write%s, at its pins",
                              window_pins[w].side, window_pins[w].lane, previous.reset ? " in the compute reset" : ""));
      end

      // A write that waits in a stall must keep the write pin low while the
      // macro is disabled too. Such a write is counted when it is made in
      // the first cycle after the stall.
      if (judging && stall_now) begin
        rule_cycles[write_rule] += 1;
        window_pins[w].stalled  += 1;
        if (window_pins[w].enable !== 1'b1 && window_pins[w].write !== 1'b0)
          violation($sformatf("window macro %s of lane %0d has its write pin high in a stall, at its pins",
                              window_pins[w].side, window_pins[w].lane));
      end else begin
        if (judging && window_pins[w].stalled != 0 && window_pins[w].write === 1'b1)
          window_pins[w].held_writes += 1;
        window_pins[w].stalled = 0;
      end

      // The stall of a reset cycle is not seen, and its pins start no re-read
      if (previous.reset) begin
        window_pins[w].last_read = 1'b0;
      end else if (!stall_now) begin
        window_pins[w].last_read    = window_pins[w].enable === 1'b1 && window_pins[w].write !== 1'b1;
        window_pins[w].last_address = window_pins[w].address;
      end

      window_pins[w].enable  = macro_enables[window_pins[w].macro];
      window_pins[w].write   = macro_writes[window_pins[w].macro];
      window_pins[w].address = macro_addresses[window_pins[w].macro];
      if (previous.reset || !stall_now)
        window_pins[w].reading = cell_opened[window_pins[w].address_gate] && !previous.reset;
    end

    // A step reads 4 x rows x columns source lines. The read position then
    // holds, and so does the idle macro's address, until the macro is
    // enabled again or a new descriptor changes the size codes.
    if (source_macro >= 0) begin
      logic       enable;
      logic [7:0] address;

      enable  = macro_enables[source_macro];
      address = macro_addresses[source_macro];
      if (compute_reset) begin
        source_lines = 0;
        source_after = 1'b0;
      end else if (enable === 1'b1) begin
        source_after = 1'b0;
        if (macro_writes[source_macro] !== 1'b1 && source_total != 0) begin
          source_lines += 1;
          if (source_lines == source_total) begin
            source_lines = 0;
            source_after = 1'b1;
            source_last  = address;
            rule_cycles[address_rule] += judging;
          end
        end
      end else if (source_after && judging && address !== source_last) begin
        violation($sformatf("source macro address moved from 0x%02h to 0x%02h after the last read of a step, at its pins",
                            source_last, address));
        source_after = 1'b0;
      end

      if (job_valid && job_ready) begin
        source_after = 1'b0;
        source_total = (job_data[9:8] == 2'd3 || job_data[11:10] == 2'd3) ? 0
                     : 4 * (2 << job_data[11:10]) * (2 << job_data[9:8]);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Cell rules, fabric domain
  // --------------------------------------------------------------------------

  bit fabric_previous          = 1'b0;
  bit compute_on_hclk_previous = 1'b0;
  bit hready_previous          = 1'b0;
  bit fabric_judging           = 1'b0;

  always @(negedge hclk) begin
    if (surveyed) begin
      foreach (cell_names[i]) begin
        if (gates[i].domain == HCLK) begin
          bit    opened;
          bit    in_reset;
          string why;

          opened    = cell_pulses[i] != seen[i];
          seen[i]   = cell_pulses[i];
          loads[i] += fabric_judging && opened && !fabric_previous && !compute_on_hclk_previous;
          in_reset  = gates[i].reset == FABRIC          ? fabric_previous
                    : gates[i].reset == COMPUTE_ON_HCLK ? compute_on_hclk_previous
                    : 1'b0;
          why = "";
          if (in_reset && !opened)
            why = "stayed closed in its reset";
          else if (!in_reset && gates[i].kind == BUS && opened != hready_previous)
            why = "did not follow hready";
          if (fabric_judging && why != "")
            violation($sformatf("%s (%s) %s", cell_names[i], gates[i].group, why));
        end
      end
      fabric_previous          = fabric_reset;
      compute_on_hclk_previous = compute_reset_on_hclk;
      hready_previous          = hready;
      fabric_judging           = armed;
    end
  end

  // Groups whose gates never opened out of reset, for the record
  function automatic void report_unloaded();
    int    count[string];
    int    opened[string];
    string names;

    foreach (cell_names[i]) begin
      count[gates[i].name]  += 1;
      opened[gates[i].name] += loads[i] != 0;
    end
    names = "";
    foreach (count[name])
      if (opened[name] == 0)
        names = {names, " ", name};
    $display("GATING groups never loaded out of reset:%s", names == "" ? " none" : names);
  endfunction

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  // Transfers are sampled on the falling edge of hclk, like the cell rules
  task automatic bus(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    @(posedge hclk);
    #(HCLK_DRIVE_NS);
    hsel   = 1'b1;
    haddr  = addr;
    htrans = NONSEQ;
    hwrite = write;
    do @(negedge hclk); while (!hready);

    @(posedge hclk);
    #(HCLK_DRIVE_NS);
    hsel   = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = wdata;
    do @(negedge hclk); while (!hready);
    rdata = hrdata;
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] unused;

    bus(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    bus(1'b0, addr, '0, data);
  endtask

  task automatic set_enable();
    reg_write(REG_CTRL, 32'h1);
    cycles(SETTLE_CYCLES);
  endtask

  // --------------------------------------------------------------------------
  // Transfers held in the fabric reset
  // --------------------------------------------------------------------------

  // The address phase registers have no reset, so they may power up holding
  // a transfer marked as taken in the reset. The bench gives that state by
  // placing a read while hresetn is low, which no master does.
  task automatic stray_transfer();
    wait (fabric_reset);
    #(HCLK_DRIVE_NS);
    hsel   = 1'b1;
    haddr  = REG_STATUS;
    htrans = NONSEQ;
    hwrite = 1'b0;
    do @(negedge hclk); while (!hready);

    @(posedge hclk);
    #(HCLK_DRIVE_NS);
    hsel   = 1'b0;
    htrans = IDLE;
  endtask

  // A transfer placed in the first two cycles after hresetn rises must be
  // taken and held until the domain leaves reset, so hreadyout is high from
  // the rise until such a transfer is placed. A transfer taken while hresetn
  // was low must have been dropped by then, however it was taken.
  int stray_held      = 0;
  bit placed_in_reset = 1'b0;

  always @(negedge hclk) begin
    if (!hresetn) begin
      stray_held      += fabric_reset && hreadyout === 1'b0;
      placed_in_reset  = 1'b0;
    end else if (fabric_reset) begin
      if (!placed_in_reset)
        reset_hold_dropped: assert (hreadyout === 1'b1)
          else $error("GATING transfer taken in the fabric reset still held after hresetn rose");
      placed_in_reset |= hsel && htrans[1];
    end
  end

  // --------------------------------------------------------------------------
  // Streams
  // --------------------------------------------------------------------------

  function automatic bit [9:0] sample(int x, int y, int salt);
    return 10'((x * 37 + y * 11 + salt * 101 + ((x * y) >> 3)) % 1024);
  endfunction

  task automatic send_window(int salt, int gap = 0, bit inverse = 1'b0);
    for (int row = 0; row < WINDOW_ROWS; row++) begin
      for (int word = 0; word < WINDOW_WORDS; word++) begin
        if (row == 0 && word == 1)
          repeat (gap) begin
            @(posedge clk);
            #(clk_drive);
            ref_valid = 1'b0;
          end
        @(posedge clk);
        #(clk_drive);
        ref_valid = 1'b1;
        ref_addr  = {7'(row), 3'(word)};
        ref_last  = (row == WINDOW_ROWS - 1) && (word == WINDOW_WORDS - 1);
        for (int k = 0; k < 12; k++)
          ref_data[10 * k +: 10] = sample(12 * word + k, row, salt) ^ {10{inverse}};
        do @(negedge clk); while (!ref_ready);
      end
    end
    @(posedge clk);
    #(clk_drive);
    ref_valid = 1'b0;
  endtask

  // The source is the window moved by one sample, so that costs differ.
  // Surplus words past the CU repeat it inverted, so that any of them
  // written over the CU changes the result.
  task automatic send_source(int width, int height, int pos, int salt, int surplus = 0);
    int words;
    int place;

    words = width * height / 4;
    for (int word = 0; word < words + surplus; word++) begin
      @(posedge clk);
      #(clk_drive);
      place     = word % words;
      src_valid = 1'b1;
      src_last  = word == words + surplus - 1;
      for (int k = 0; k < 4; k++)
        src_data[10 * k +: 10] = sample(pos + 1 + 4 * (place % (width / 4)) + k, pos + place / (width / 4), salt)
                               ^ {10{word >= words}};
      do @(negedge clk); while (!src_ready);
    end
    @(posedge clk);
    #(clk_drive);
    src_valid = 1'b0;
  endtask

  // Lambdas up to 0xFFFF, so that the upper bits of every scaled rate are
  // used
  function automatic bit [15:0] lambda(bit [7:0] tag);
    return 16'h3000 + 16'(tag) * 16'h2F3B;
  endfunction

  // Predictors far from the CPMVs, and different for every job, so that
  // the candidates' rates take many bits
  function automatic bit [17:0] predictor(bit [7:0] tag, int component);
    return 18'(int'(tag) * 9973 + component * 21011 + 2);
  endfunction

  // A predictor whose distance to the CPMV has its top bit at length - 1,
  // or is zero at length 0, so that the code length of the distance is
  // 2 x length + 1
  function automatic bit [17:0] predictor_at(int length, int component);
    int distance;

    distance = length == 0 ? 0
             : length == 1 ? 1
             : length == LENGTHS - 1 ? 131072
             : 3 << (length - 2);
    return 18'(CPMVS[component] >= 0 ? CPMVS[component] - distance : CPMVS[component] + distance);
  endfunction

  function automatic bit [280:0] descriptor(bit [7:0] tag, int width, int height, bit six, int steps, int pos,
                                            int length);
    bit [280:0] job;

    job        = '0;
    job[7:0]   = tag;
    job[9:8]   = 2'($clog2(width) - 3);
    job[11:10] = 2'($clog2(height) - 3);
    job[12]    = six;
    job[27:13] = 15'(pos);
    job[42:28] = 15'(pos);
    job[48:43] = 6'(steps);
    job[64:49] = length < 0 ? lambda(tag) : lambda(tag) | 16'h8000;
    for (int component = 0; component < 6; component++) begin
      job[65 + 18 * component +: 18]  = 18'(CPMVS[component]);
      job[173 + 18 * component +: 18] = length < 0 ? predictor(tag, component)
                                      : predictor_at((length + 3 * component) % LENGTHS, component);
    end
    return job;
  endfunction

  task automatic send_job(bit [280:0] job);
    @(posedge clk);
    #(clk_drive);
    job_valid = 1'b1;
    job_data  = job;
    do @(negedge clk); while (!job_ready);
    @(posedge clk);
    #(clk_drive);
    job_valid = 1'b0;
  endtask

  // A job with its window and source, all offered at once. An illegal job
  // (steps 0) still takes a window and a source. A mirror tag gives the
  // window of that job with every bit inverted. A length from 0 sets the
  // predictors of the rate ladder instead of the usual ones.
  typedef struct {
    bit [280:0] job;
    int         window_salt;
    bit         inverse;
    int         width;
    int         height;
  } offered_t;

  int       steps_offered = 0;
  offered_t offered[bit [7:0]];

  task automatic send_offered(offered_t given, int window_gap = 0, int surplus = 0);
    offered[given.job[7:0]] = given;
    steps_offered += int'(given.job[48:43]);
    fork
      send_window(given.window_salt, window_gap, given.inverse);
      send_source(given.width, given.height, SOURCE_POS, int'(given.job[7:0]), surplus);
      send_job(given.job);
    join
  endtask

  task automatic offer(bit [7:0] tag, int width, int height, bit six, int steps, int window_gap = 0,
                       int mirror = -1, int length = -1);
    offered_t given;

    given = '{descriptor(tag, width, height, six, steps, SOURCE_POS, length),
              mirror < 0 ? int'(tag) : mirror, mirror >= 0, width, height};
    send_offered(given, window_gap);
  endtask

  // A one-step job of the 6-parameter model with its own column and CPMV
  // x components, every y component 0
  task automatic offer_placed(bit [7:0] tag, int width, int height, int column, int mv0_x, int mv1_x, int mv2_x,
                              int surplus = 0);
    offered_t given;
    int       components[3];

    components = '{mv0_x, mv1_x, mv2_x};
    given      = '{descriptor(tag, width, height, 1'b1, 1, SOURCE_POS, -1), int'(tag), 1'b0, width, height};
    given.job[27:13] = 15'(column);
    for (int corner = 0; corner < 3; corner++)
      given.job[65 + 36 * corner +: 36] = {18'd0, 18'(components[corner])};
    send_offered(given, 0, surplus);
  endtask

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  int         ready_percent = 100;
  bit [7:0]   tags[$];

  always @(posedge clk) begin
    #(clk_drive);
    res_ready = ($urandom % 100) < ready_percent;
  end

  // Every result must equal the reference model's for the job, window and
  // source offered with its tag. Only the ports are read, so the rule also
  // judges a flattened design.
  int result_rule = -1;

  initial result_rule = enrol_rule("the results against the model");

  function automatic ame_model_pkg::result_t modelled(offered_t given);
    ame_model_pkg::ame_window window;
    ame_model_pkg::ame_source source;
    int                       columns;

    window = new();
    source = new();
    for (int row = 0; row < WINDOW_ROWS; row++)
      for (int column = 0; column < 12 * WINDOW_WORDS; column++)
        window.sample[row][column] = sample(column, row, given.window_salt) ^ {10{given.inverse}};
    columns = given.width / 4;
    for (int word = 0; word < given.width * given.height / 4; word++)
      for (int k = 0; k < 4; k++)
        source.sample[word][k] = sample(SOURCE_POS + 1 + 4 * (word % columns) + k, SOURCE_POS + word / columns,
                                        int'(given.job[7:0]));
    return ame_model_pkg::job_result(ame_model_pkg::job_t'(given.job), window, source);
  endfunction

  function automatic void judge_result(logic [143:0] data);
    ame_model_pkg::result_t got;
    ame_model_pkg::result_t want;

    got = ame_model_pkg::result_t'(data);
    if (!offered.exists(got.tag)) begin
      fail($sformatf("result with tag 0x%02h, which no job offered", got.tag));
      return;
    end
    want = modelled(offered[got.tag]);
    rule_cycles[result_rule] += 1;
    if (got.cost !== want.cost)
      fail($sformatf("result 0x%02h has cost %0d, the model gives %0d", got.tag, got.cost, want.cost));
    else if (got.clamp !== want.clamp)
      fail($sformatf("result 0x%02h has clamp flag %b, the model gives %b", got.tag, got.clamp, want.clamp));
    else if (data !== 144'(want))
      fail($sformatf("result 0x%02h is 0x%036h, the model gives 0x%036h", got.tag, data, 144'(want)));
  endfunction

  // Nothing is judged before the reset has acted
  always @(negedge clk)
    if (armed && res_valid && res_ready) begin
      tags.push_back(res_data[7:0]);
      judge_result(res_data);
    end

  task automatic wait_results(int count);
    while (tags.size() < count)
      @(negedge clk);
  endtask

  task automatic wait_stall(int count);
    int left;

    left = count;
    while (left > 0) begin
      @(negedge clk);
      #(clk_drive);
      if (stall_now)
        left--;
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic compute_pulse();
    @(posedge clk);
    #(clk_drive);
    rst_n = 1'b0;
    cycles(CLK_RESET_CYCLES);
    rst_n = 1'b1;
  endtask

  task automatic fabric_pulse();
    @(posedge hclk);
    #(HCLK_DRIVE_NS);
    hresetn = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    #(HCLK_DRIVE_NS);
    hresetn = 1'b1;
  endtask

  task automatic power_on();
    fork
      begin
        cycles(CLK_RESET_CYCLES);
        rst_n = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        #(HCLK_DRIVE_NS);
        hresetn = 1'b1;
      end
      stray_transfer();
    join
    cycles(8);
  endtask

  // --------------------------------------------------------------------------
  // Count preset
  // --------------------------------------------------------------------------

  // Counts from here on start at the preset where it was given, and at 0 in
  // a flattened design
  logic [31:0] preset        = '0;
  int          steps_before  = 0;
  int          results_before = 0;

  task automatic preset_counts(logic [31:0] value);
    ame_gating_pkg::count_preset = value;
    ame_gating_pkg::preset_asked = 1'b1;
    cycles(2);
    preset         = ame_gating_pkg::preset_given ? value : '0;
    steps_before   = steps_offered;
    results_before = tags.size();
  endtask

  // --------------------------------------------------------------------------
  // Forced stalls
  // --------------------------------------------------------------------------

  // The stall registers take a forced stall only where the hierarchy is
  // kept. Reads are counted at the first window macro's pins, out of the
  // forced stalls, where it reads again.
  function automatic bit reading_now();
    return macro_enables[window_pins[0].macro] === 1'b1 && macro_writes[window_pins[0].macro] !== 1'b1 &&
           !stall_forced;
  endfunction

  task automatic skip_reads(int count);
    repeat (count)
      do @(negedge clk); while (!reading_now());
  endtask

  // A stall of the given length from the cycle after the next read
  task automatic stall_after_read(int length);
    skip_reads(1);
    stall_requests = length;
    if (!force_given) begin
      stall_requests = 0;
      return;
    end
    while (stall_requests != 0)
      @(negedge clk);
  endtask

  // Stalls forced into a running job from its first read: one of exactly
  // one cycle after every eleventh read, then one of forty cycles
  task automatic stall_walk();
    skip_reads(1);
    repeat (12) begin
      skip_reads(10);
      stall_after_read(1);
    end
    skip_reads(4);
    stall_after_read(40);
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  // Results are held back until the queue fills, first behind an illegal
  // job and then with the next window half loaded, so that the stall meets
  // words in the lane write registers. Two jobs then meet forced stalls.
  task automatic test_stalls();
    set_enable();
    preset_counts(32'h3FFF_FFF0);

    offer(8'h01, 8, 8, 1'b0, 2);
    wait_results(1);

    ready_percent = 0;
    offer(8'h02, 16, 8, 1'b1, 1);
    offer(8'h03, 8, 8, 1'b0, 0);
    fork
      offer(8'h04, 8, 16, 1'b0, 1);
      begin
        bit [31:0] status;

        // The register block keeps its handshake running through the stall
        wait_stall(STALL_CYCLES);
        reg_read(REG_STATUS, status);
        if (status[0] || status[3:2] != 2'd2)
          fail($sformatf("STATUS reads 0x%08h in the stall, expected not busy and two results queued", status));
        ready_percent = 100;
      end
    join
    wait_results(3);

    ready_percent = 0;
    offer(8'h05, 8, 8, 1'b1, 1);
    fork
      offer(8'h06, 8, 8, 1'b0, 1);
      begin
        wait_stall(STALL_CYCLES);
        ready_percent = 30;
      end
    join
    offer(8'h07, 16, 16, 1'b0, 1);
    ready_percent = 100;
    wait_results(7);

    // As before, with a gap after the next window's first word, so that
    // the word written in the cycle before the stall goes to macro B
    ready_percent = 0;
    offer(8'h08, 8, 8, 1'b0, 1);
    offer(8'h09, 8, 8, 1'b1, 1);
    fork
      offer(8'h0A, 8, 8, 1'b0, 1, 1);
      begin
        wait_stall(STALL_CYCLES);
        ready_percent = 100;
      end
    join
    wait_results(10);

    // Both again, the stalls now meeting the inverse of the words that the
    // last two held, so that each bit of the hold is judged at 0 and at 1
    ready_percent = 0;
    offer(8'h0B, 8, 8, 1'b0, 1);
    offer(8'h0C, 8, 8, 1'b1, 1, 0, 8'h09);
    fork
      offer(8'h0D, 8, 8, 1'b0, 1, 1);
      begin
        wait_stall(STALL_CYCLES);
        ready_percent = 100;
      end
    join
    wait_results(13);

    ready_percent = 0;
    offer(8'h0E, 8, 8, 1'b0, 1);
    offer(8'h0F, 8, 8, 1'b1, 1, 0, 8'h05);
    fork
      offer(8'h10, 8, 8, 1'b0, 1);
      begin
        wait_stall(STALL_CYCLES);
        ready_percent = 100;
      end
    join
    wait_results(16);

    // Stalls forced into two running jobs, the second reading the inverse
    // of the first one's window at the same addresses, so that each bit of
    // the read data kept over a stall is judged at 0 and at 1
    offer(8'h17, 16, 16, 1'b0, 1);
    stall_walk();
    wait_results(17);
    offer(8'h18, 16, 16, 1'b0, 1, 0, 8'h17);
    stall_walk();
    wait_results(18);
  endtask

  // A compute reset in a stall forced into a running job, with a stall
  // forced into the first cycle after it, a fabric reset and a compute
  // reset in a stall, then a job with a stall forced into the first cycle
  // after a fabric reset, and jobs to the end
  task automatic test_resets();
    set_enable();

    offer(8'h11, 16, 16, 1'b1, 2);
    skip_reads(40);
    fork
      stall_after_read(STALL_CYCLES);
      begin
        cycles(20);
        compute_pulse();
      end
      begin
        @(negedge compute_reset);
        stall_requests = 1;
      end
    join
    cycles(SETTLE_CYCLES);

    ready_percent = 0;
    offer(8'h12, 8, 8, 1'b0, 1);
    offer(8'h13, 8, 8, 1'b0, 0);
    wait_stall(10);
    fabric_pulse();
    wait_stall(10);
    compute_pulse();
    set_enable();
    preset_counts(32'h7FFF_FFFF);

    ready_percent = 100;
    offer(8'h14, 8, 16, 1'b1, 1);
    skip_reads(20);
    fork
      fabric_pulse();
      begin
        @(negedge fabric_reset_on_clk);
        stall_requests = 1;
      end
    join
    wait_results(1);
    set_enable();

    // Rate ladder. Across these jobs each component's distance to its
    // predictor takes every code length, and a lambda from 0x8000 makes
    // every two bits of a rate move the cost. With one step at corner 0
    // the distances of corners 1 and 2 add the same bits to all four
    // candidates, so a wrong length always shows in the winning cost.
    for (int length = 0; length < LENGTHS; length++)
      offer(8'(8'h20 + length), 8, 8, 1'b1, 1, 0, -1, length);
    wait_results(1 + LENGTHS);

    // Window edge jobs. In the first, lane 1's candidate (mv0.x - 1) is
    // the only one whose reads leave the window, and only in subblock 0,
    // so its clamp flag must last to the end of the CU. In the second, the
    // same candidate's unrounded x vectors fall between 2097145 and 2097151
    // eighths in the subblocks with i + j from 12 to 14, where the clip to
    // 131071 sixteenths takes effect. Column -8154 puts the last read
    // column of subblock column 7 at 71, so one sixteenth more would clamp.
    // Both sources run past their CU, by 6 and by 264 words. The second
    // ends at word 519 because a write pointer that counts on past 256
    // wraps to address 0 at word 512, and words 512 to 519 then overwrite
    // the CU's first row.
    offer_placed(8'h40, 8, 8, 2, 0, -1, 0, 6);
    offer_placed(8'h41, 32, 32, -8154, 131071, 131071, 131071, 264);
    wait_results(3 + LENGTHS);
  endtask

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL: watchdog after %0d clk cycles, %0d results", WATCHDOG_CYCLES, tags.size());
    $finish;
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  string       test_name     = "stalls";
  int unsigned seed          = 1;
  int          least_stalled = 0;
  bit [7:0]    expected[$];

  initial begin
    bit [31:0] stalls;
    bit [31:0] steps;
    bit [31:0] jobs;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    power_on();
    case (test_name)
      "stalls": begin
        least_stalled = 2 * STALL_CYCLES;
        expected      = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 8'h17, 8'h18};
        test_stalls();
      end
      "resets": begin
        least_stalled = 20;
        expected      = '{8'h14};
        for (int length = 0; length < LENGTHS; length++)
          expected.push_back(8'(8'h20 + length));
        expected.push_back(8'h40);
        expected.push_back(8'h41);
        test_resets();
      end
      default:  fail($sformatf("no test named %s", test_name));
    endcase

    ready_percent = 100;
    cycles(SETTLE_CYCLES);
    reg_read(REG_STALLS, stalls);
    reg_read(REG_STEPS, steps);
    reg_read(REG_JOBS, jobs);
    if (stalls != preset + 32'(stall_total))
      fail($sformatf("STALLS reads 0x%08h, the stall-cycle count's gate opened in %0d stalled cycles after a preset of %s",
                     stalls, stall_total, $sformatf("0x%08h", preset)));
    if (steps != preset + 32'(steps_offered - steps_before))
      fail($sformatf("STEPS reads 0x%08h, expected 0x%08h after a preset of 0x%08h", steps,
                     preset + 32'(steps_offered - steps_before), preset));
    if (jobs != preset + 32'(tags.size() - results_before))
      fail($sformatf("JOBS reads 0x%08h, expected 0x%08h after a preset of 0x%08h", jobs,
                     preset + 32'(tags.size() - results_before), preset));
    if (tags != expected)
      fail($sformatf("results came with tags %p, expected %p", tags, expected));
    if (stalled_cycles < least_stalled || idle_cycles == 0 || reset_cycles == 0)
      fail($sformatf("the run saw %0d stalled, %0d idle and %0d reset cycles", stalled_cycles, idle_cycles, reset_cycles));

    $display("GATING counts from a preset of 0x%08h: JOBS 0x%08h, STEPS 0x%08h, STALLS 0x%08h", preset, jobs, steps,
             stalls);

    // The stalls run's queue stalls meet words waiting for every macro
    begin
      int held[2];

      foreach (window_pins[w]) begin
        held[window_pins[w].side == "B"] += window_pins[w].held_writes;
        if (test_name == "stalls" && window_pins[w].held_writes == 0)
          fail($sformatf("no write to window macro %s of lane %0d waited in a stall, so its write pin rule judged nothing",
                         window_pins[w].side, window_pins[w].lane));
      end
      $display("GATING window macro writes held over a stall: %0d at macros A and %0d at macros B", held[0], held[1]);
    end

    foreach (hold_names[i])
      if (hold_cycles[i] == 0)
        fail($sformatf("%s never held job data, so its hold assertion judged nothing", hold_names[i]));
    foreach (rule_names[i]) begin
      $display("GATING the assertion of %s judged %0d times", rule_names[i], rule_cycles[i]);
      if (rule_cycles[i] == 0)
        fail($sformatf("the assertion of %s judged nothing", rule_names[i]));
    end
    report_unloaded();
    if (wrappers != 0) begin
      $display("GATING %0d stalled cycles forced, %0d of them first after a compute reset", forced_cycles,
               forced_after_reset);
      $display("GATING read data kept over a stall after a read: %0d times from macro A, %0d from macro B",
               read_holds[0], read_holds[1]);
      $display("GATING window macro reads again in a stall: %0d from macro A, %0d from macro B", rereads[0],
               rereads[1]);
      if (!force_given)
        fail("the stall registers took no forced stall");
      if (test_name == "resets" && forced_after_reset == 0)
        fail("no forced stall met the first cycle after the compute reset");
      if (read_holds[0] == 0 || read_holds[1] == 0 || rereads[0] == 0 || rereads[1] == 0)
        fail("no forced stall followed a read of each macro, so the read data rule judged nothing");
      if (test_name == "stalls")
        foreach (read_zeros[key]) begin
          logic [119:0] both;

          both = read_zeros[key] & read_ones[key];
          if (both != '1)
            fail($sformatf("the read data rule of lane %0d judged %0d of 120 bits of macro %s at both values", key / 2,
                           $countones(both), key % 2 == 0 ? "A" : "B"));
        end
    end
    $display("GATING a read placed in the power-on fabric reset was held for %0d cycles", stray_held);

    $display("GATING %0d gate-cycles judged: %0d stalled, %0d idle and %0d reset cycles; results %p",
             judged, stalled_cycles, idle_cycles, reset_cycles, tags);
    if (violations != 0 || errors != 0) begin
      $display("BENCH FAIL: %0d gate-cycles broke the gating rule, %0d other errors", violations, errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
