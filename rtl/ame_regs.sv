// ============================================================================
// ame_regs.sv : AHB-Lite register block and domain crossing
// ============================================================================

module ame_regs
  import ame_pkg::*;
(
  // fabric side
  input  logic        hclk,
  input  logic        hrst,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        scan_en,

  // compute side
  input  logic        clk,
  input  logic        rst,
  input  logic        fabric_rst,
  input  logic        busy,
  input  logic [1:0]  queue_level,
  input  logic        window_closed,
  input  logic        source_closed,
  input  logic [31:0] jobs_count,
  input  logic [31:0] steps_count,
  input  logic [31:0] busy_count,
  input  logic [31:0] stall_count,
  input  logic        illegal_given,
  input  logic        clamp_given,
  output logic        enable
);

  localparam int SNAP_W = 3 + 6 + 4 * 32;

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  logic        clk_in_reset;

  // Compute reset state, free running so that it is valid as hrst ends
  ame_sync u_clk_reset_sync (
    .clk      (hclk),
    .rst      (1'b0),
    .async_in (rst),
    .sync_out (clk_in_reset)
  );

  // Address phase
  logic        ap_clk;
  logic        ap_valid_q;
  logic        ap_write_q;
  logic [11:0] ap_addr_q;
  logic [2:0]  ap_size_q;
  logic        ap_in_reset_q;

  // Sampled on every bus-ready edge with no reset, so a transfer placed in
  // the last cycles of the fabric reset is kept.
  ame_clock_gate u_gate_ap (
    .clk         (hclk),
    .enable      (hready),
    .test_enable (scan_en),
    .gated_clk   (ap_clk)
  );

  always_ff @(posedge ap_clk) begin
    ap_valid_q    <= hsel & htrans[1];
    ap_write_q    <= hwrite;
    ap_addr_q     <= haddr;
    ap_size_q     <= hsize;
    ap_in_reset_q <= hrst;
  end

  // Data phase decode
  logic        mapped;
  logic        read_only;
  logic        legal;
  logic        held_in_reset;
  logic        held;
  logic        err_first;
  logic        err_second_q;
  logic        perform;
  logic        write_ctrl;
  logic        write_status;

  always_comb begin
    case (ap_addr_q)
      REG_ID, REG_CTRL, REG_STATUS, REG_JOBS, REG_STEPS, REG_BUSY, REG_STALLS:
        mapped = 1'b1;
      default:
        mapped = 1'b0;
    endcase
  end

  always_comb begin
    case (ap_addr_q)
      REG_ID, REG_JOBS, REG_STEPS, REG_BUSY, REG_STALLS:
        read_only = 1'b1;
      default:
        read_only = 1'b0;
    endcase
  end

  assign legal         = mapped & (ap_size_q == 3'd2) & (ap_addr_q[1:0] == 2'b00) & ~(ap_write_q & read_only);
  assign held_in_reset = ap_valid_q & ap_in_reset_q & hrst;
  assign err_first     = ap_valid_q & ~hrst & ~legal & ~err_second_q;
  assign perform       = ap_valid_q & ~hrst & legal;

  assign write_ctrl   = perform & ap_write_q & (ap_addr_q == REG_CTRL);
  assign write_status = perform & ap_write_q & (ap_addr_q == REG_STATUS);

  assign hreadyout = ~(held | err_first);
  assign hresp     = ap_valid_q & ~hrst & ~legal;

  // A transfer placed as the reset ends waits two cycles at most. The
  // address phase registers power up with any value, so a longer hold is
  // dropped, which also keeps hreadyout high in the reset.
  logic       hold_clk;
  logic [1:0] hold_count_q;

  assign held = held_in_reset & (hold_count_q != 2'd3);

  ame_clock_gate u_gate_hold (
    .clk         (hclk),
    .enable      (held_in_reset | (hold_count_q != 2'd0) | hrst),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (~held_in_reset)
      hold_count_q <= 2'd0;
    else if (held)
      hold_count_q <= hold_count_q + 2'd1;
  end

  // Error response, second cycle, and its sticky bit
  logic err_clk;
  logic bus_error_q;

  ame_clock_gate u_gate_err (
    .clk         (hclk),
    .enable      (ap_valid_q | err_second_q | hrst),
    .test_enable (scan_en),
    .gated_clk   (err_clk)
  );

  // Every write to STATUS opens this gate, so the clear is never missed
  always_ff @(posedge err_clk) begin
    if (hrst) begin
      err_second_q <= 1'b0;
      bus_error_q  <= 1'b0;
    end else begin
      err_second_q <= err_first;
      bus_error_q  <= (bus_error_q & ~(write_status & hwdata[7])) | err_first;
    end
  end

  // Handshake, fabric end
  logic req_q;
  logic ack_seen;
  logic capture;
  logic request_start;
  logic ack_q;
  logic req_clk;

  ame_sync u_ack_sync (
    .clk      (hclk),
    .rst      (hrst),
    .async_in (ack_q),
    .sync_out (ack_seen)
  );

  // The request is held low while the compute domain is seen in reset,
  // which clears the compute end, so the first handshake after a compute
  // reset starts afresh and carries the current CTRL.
  assign capture       = req_q & ack_seen & ~hrst;
  assign request_start = ~req_q & ~ack_seen & ~hrst & ~clk_in_reset;

  ame_clock_gate u_gate_req (
    .clk         (hclk),
    .enable      ((req_q == ack_seen) | hrst | clk_in_reset),
    .test_enable (scan_en),
    .gated_clk   (req_clk)
  );

  always_ff @(posedge req_clk) begin
    if (hrst | clk_in_reset)
      req_q <= 1'b0;
    else
      req_q <= ~ack_seen;
  end

  // Control and sticky bits
  logic              ctrl_clk;
  logic              ctrl_enable_q;
  logic              illegal_seen_q;
  logic              clamp_seen_q;
  logic              set_tag_q;
  logic              new_set;
  logic [SNAP_W-1:0] snap_hold_q;

  // A snapshot carries a set of events and the set's tag. A set that the
  // compute end sends again after a compute reset keeps its tag, so a set
  // captured before the reset is not counted twice.
  assign new_set = capture & (snap_hold_q[SNAP_W-1] != set_tag_q);

  ame_clock_gate u_gate_ctrl (
    .clk         (hclk),
    .enable      (write_ctrl | write_status | capture | hrst),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  // A new event wins over a clear in the same cycle, since it was never read
  always_ff @(posedge ctrl_clk) begin
    if (hrst) begin
      ctrl_enable_q  <= 1'b0;
      illegal_seen_q <= 1'b0;
      clamp_seen_q   <= 1'b0;
      set_tag_q      <= 1'b0;
    end else begin
      if (write_ctrl)
        ctrl_enable_q <= hwdata[0];
      illegal_seen_q <= (illegal_seen_q & ~(write_status & hwdata[8]))
                      | (new_set & snap_hold_q[SNAP_W-3]);
      clamp_seen_q   <= (clamp_seen_q & ~(write_status & hwdata[9]))
                      | (new_set & snap_hold_q[SNAP_W-2]);
      if (capture)
        set_tag_q <= snap_hold_q[SNAP_W-1];
    end
  end

  // Control holding register, stable for the whole handshake
  logic ctrl_hold_clk;
  logic ctrl_hold_q;

  ame_clock_gate u_gate_ctrl_hold (
    .clk         (hclk),
    .enable      (request_start),
    .test_enable (scan_en),
    .gated_clk   (ctrl_hold_clk)
  );

  always_ff @(posedge ctrl_hold_clk) begin
    ctrl_hold_q <= ctrl_enable_q;
  end

  // Snapshot copy, cleared while the compute domain is in reset
  logic        shadow_clk;
  logic [5:0]  status_q;
  logic [31:0] jobs_q;
  logic [31:0] steps_q;
  logic [31:0] busy_cycles_q;
  logic [31:0] stall_cycles_q;

  ame_clock_gate u_gate_shadow (
    .clk         (hclk),
    .enable      (capture | clk_in_reset),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (clk_in_reset) begin
      status_q       <= '0;
      jobs_q         <= '0;
      steps_q        <= '0;
      busy_cycles_q  <= '0;
      stall_cycles_q <= '0;
    end else begin
      {status_q, stall_cycles_q, busy_cycles_q, steps_q, jobs_q} <= snap_hold_q[SNAP_W-4:0];
    end
  end

  // Read data
  logic [5:0]  status_live;
  logic [31:0] status_word;

  assign status_live = clk_in_reset ? 6'd0 : status_q;
  assign status_word = {22'd0, clamp_seen_q, illegal_seen_q, bus_error_q,
                        status_live[5:1], clk_in_reset, status_live[0]};

  always_comb begin
    case (ap_addr_q)
      REG_ID:     hrdata = ID_VALUE;
      REG_CTRL:   hrdata = {31'd0, ctrl_enable_q};
      REG_STATUS: hrdata = status_word;
      REG_JOBS:   hrdata = clk_in_reset ? 32'd0 : jobs_q;
      REG_STEPS:  hrdata = clk_in_reset ? 32'd0 : steps_q;
      REG_BUSY:   hrdata = clk_in_reset ? 32'd0 : busy_cycles_q;
      REG_STALLS: hrdata = clk_in_reset ? 32'd0 : stall_cycles_q;
      default:    hrdata = 32'd0;
    endcase
  end

  // ==========================================================================
  // Compute side
  // ==========================================================================

  logic req_seen;
  logic take;
  logic release_seen;
  logic ack_clk;

  ame_sync u_req_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (req_q),
    .sync_out (req_seen)
  );

  // The request falls while the acknowledge is high only once the fabric
  // has captured the snapshot: the fabric reset is the other cause, and the
  // compute reset clears the acknowledge before the fabric sees it.
  assign take         = req_seen & ~ack_q & ~rst;
  assign release_seen = ~req_seen & ack_q & ~rst;

  // Handshake, compute end
  ame_clock_gate u_gate_ack (
    .clk         (clk),
    .enable      ((ack_q ^ req_seen) | rst),
    .test_enable (scan_en),
    .gated_clk   (ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    if (rst)
      ack_q <= 1'b0;
    else
      ack_q <= req_seen;
  end

  // Compute copy of CTRL
  logic enable_clk;
  logic enable_q;

  ame_clock_gate u_gate_enable (
    .clk         (clk),
    .enable      (take | rst),
    .test_enable (scan_en),
    .gated_clk   (enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (rst)
      enable_q <= 1'b0;
    else
      enable_q <= ctrl_hold_q;
  end

  assign enable = enable_q;

  // One-shot events. An event waits until a take with no set in flight,
  // which moves the waiting events into the snapshot as a new set. The set
  // stays in flight until the release shows that the fabric captured it;
  // a take in flight sends the same set with the same tag again, and a new
  // tag follows the release. A compute reset keeps all of this, since the
  // results were given, and the fabric reset clears it together with the
  // sticky bits.
  logic event_clk;
  logic illegal_event_q;
  logic clamp_event_q;
  logic in_flight_q;
  logic tag_q;
  logic new_events;

  assign new_events = take & ~in_flight_q;

  ame_clock_gate u_gate_event (
    .clk         (clk),
    .enable      (illegal_given | clamp_given | take | release_seen | fabric_rst),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (fabric_rst) begin
      illegal_event_q <= 1'b0;
      clamp_event_q   <= 1'b0;
      in_flight_q     <= 1'b0;
      tag_q           <= 1'b1;
    end else begin
      illegal_event_q <= (illegal_event_q & ~new_events) | illegal_given;
      clamp_event_q   <= (clamp_event_q & ~new_events) | clamp_given;
      in_flight_q     <= (in_flight_q | take) & ~release_seen;
      tag_q           <= tag_q ^ release_seen;
    end
  end

  // Snapshot holding register, loaded as the request is first seen
  logic snap_clk;

  ame_clock_gate u_gate_snap (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_hold_q[SNAP_W-1]      <= tag_q;
    if (~in_flight_q)
      snap_hold_q[SNAP_W-2 -: 2] <= {clamp_event_q, illegal_event_q};
    snap_hold_q[SNAP_W-4:0]    <= {enable_q, source_closed, window_closed, queue_level, busy,
                                   stall_count, busy_count, steps_count, jobs_count};
  end

endmodule
