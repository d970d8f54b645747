// ============================================================================
// ame_res_queue.sv : two-entry result queue and stall registers
// ============================================================================

module ame_res_queue
  import ame_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             push,
  input  logic [RES_W-1:0] push_data,

  output logic             res_valid,
  input  logic             res_ready,
  output logic [RES_W-1:0] res_data,

  output logic             pop,
  output logic [1:0]       level,
  output logic             stall_hub,
  output logic [LANES-1:0] stall_lane
);

  logic [1:0]       count_q;
  logic [1:0]       count_next;
  logic [RES_W-1:0] head_q;
  logic [RES_W-1:0] tail_q;
  logic             stall_next;
  logic             push_taken;

  // Keep one stall copy for the hub and one for each lane
  (* keep *) logic             stall_hub_q;
  (* keep *) logic [LANES-1:0] stall_lane_q;

  assign push_taken = push & ~stall_hub_q;
  assign pop        = res_valid & res_ready;

  always_comb begin
    count_next = count_q;
    if (push_taken & ~pop)
      count_next = count_q + 2'd1;
    else if (pop & ~push_taken)
      count_next = count_q - 2'd1;
  end

  assign stall_next = (count_next == 2'd2);

  // Occupancy and stall copies
  always_ff @(posedge clk) begin
    if (rst) begin
      count_q      <= 2'd0;
      stall_hub_q  <= 1'b0;
      stall_lane_q <= '0;
    end else begin
      count_q      <= count_next;
      stall_hub_q  <= stall_next;
      stall_lane_q <= {LANES{stall_next}};
    end
  end

  // Head entry drives the port directly. It loads whenever it holds no
  // result or the port takes one, so res_ready meets a single gate on its
  // way to the entry's multiplexers.
  logic head_load;

  assign head_load = (count_q == 2'd0) | res_ready;

  always_ff @(posedge clk) begin
    if (head_load)
      head_q <= (count_q == 2'd2) ? tail_q : push_data;
  end

  always_ff @(posedge clk) begin
    if (push_taken)
      tail_q <= push_data;
  end

  assign res_valid  = (count_q != 2'd0) & ~rst;
  assign res_data   = head_q;
  assign level      = count_q;
  assign stall_hub  = stall_hub_q;
  assign stall_lane = stall_lane_q;

endmodule
