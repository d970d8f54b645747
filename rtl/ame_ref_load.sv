// ============================================================================
// ame_ref_load.sv : reference port, window flags, shared write registers
// ============================================================================

module ame_ref_load
  import ame_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        stall,
  input  logic [LANES-1:0]            stall_lane,

  input  logic                        ref_valid,
  output logic                        ref_ready,
  input  logic [REF_ADDR_W-1:0]       ref_addr,
  input  logic                        ref_last,
  input  logic [REF_W-1:0]            ref_data,

  input  logic                        release_window,
  output logic                        window_full,
  output logic                        window_closed,

  output logic [LANES-1:0]            wr_en_a,
  output logic [LANES-1:0]            wr_en_b,
  output logic [7:0]                  wr_addr,
  output logic [REF_W-1:0]            wr_data
);

  logic take;
  logic open_q;

  assign ref_ready = open_q & ~rst & ~stall;
  assign take      = ref_valid & ref_ready;

  // Port register
  logic             in_ctrl_clk;
  logic             in_data_clk;
  logic             in_valid_q;
  logic             in_last_q;
  logic [6:0]       in_row_q;
  logic [2:0]       in_word_q;
  logic [REF_W-1:0] in_data_q;

  ame_clock_gate u_gate_in_ctrl (
    .clk         (clk),
    .enable      (~stall | rst),
    .test_enable (scan_en),
    .gated_clk   (in_ctrl_clk)
  );

  always_ff @(posedge in_ctrl_clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
      in_last_q  <= 1'b0;
    end else begin
      in_valid_q <= take;
      in_last_q  <= take & ref_last;
    end
  end

  ame_clock_gate u_gate_in_data (
    .clk         (clk),
    .enable      (take | rst),
    .test_enable (scan_en),
    .gated_clk   (in_data_clk)
  );

  always_ff @(posedge in_data_clk) begin
    in_row_q  <= ref_addr[9:3];
    in_word_q <= ref_addr[2:0];
    in_data_q <= ref_data;
  end

  // Word placement
  logic       in_range;
  logic [7:0] ram_addr;

  assign in_range = (in_row_q < 7'(WIN_SIZE)) & (in_word_q < 3'(WIN_WORDS));
  assign ram_addr = {in_row_q, 1'b0} + {1'b0, in_row_q} + {6'd0, in_word_q[2:1]};

  // Write address and word, shared by the lanes
  logic             data_clk;
  logic [7:0]       addr_q;
  logic [REF_W-1:0] data_q;

  ame_clock_gate u_gate_data (
    .clk         (clk),
    .enable      ((in_valid_q & ~stall) | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    addr_q <= ram_addr;
    data_q <= in_data_q;
  end

  assign wr_addr = addr_q;
  assign wr_data = data_q;

  // Write enables, placed at each lane's macros
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic en_clk;
    logic en_a_q;
    logic en_b_q;

    ame_clock_gate u_gate_en (
      .clk         (clk),
      .enable      (~stall_lane[lane] | rst),
      .test_enable (scan_en),
      .gated_clk   (en_clk)
    );

    always_ff @(posedge en_clk) begin
      if (rst) begin
        en_a_q <= 1'b0;
        en_b_q <= 1'b0;
      end else begin
        en_a_q <= in_valid_q & in_range & ~in_word_q[0];
        en_b_q <= in_valid_q & in_range & in_word_q[0];
      end
    end

    assign wr_en_a[lane] = en_a_q;
    assign wr_en_b[lane] = en_b_q;
  end

  // Window flags
  logic flag_clk;
  logic write_last_q;
  logic full_q;

  ame_clock_gate u_gate_flag (
    .clk         (clk),
    .enable      (~stall | rst),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  // The full flag rises at the edge that writes the last word into the macros
  always_ff @(posedge flag_clk) begin
    if (rst) begin
      open_q       <= 1'b1;
      write_last_q <= 1'b0;
      full_q       <= 1'b0;
    end else begin
      write_last_q <= in_last_q;
      if (release_window) begin
        open_q <= 1'b1;
        full_q <= 1'b0;
      end else begin
        if (take & ref_last)
          open_q <= 1'b0;
        if (write_last_q)
          full_q <= 1'b1;
      end
    end
  end

  assign window_full   = full_q;
  assign window_closed = ~open_q;

endmodule
