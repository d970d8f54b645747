// ============================================================================
// ame_src_store.sv : source macro, loader and row broadcast
// ============================================================================

module ame_src_store
  import ame_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        stall,
  input  logic [LANES-1:0]            stall_lane,

  input  logic                        src_valid,
  output logic                        src_ready,
  input  logic                        src_last,
  input  logic [SRC_W-1:0]            src_data,

  input  logic                        step_start,
  input  logic                        last_start,
  input  logic [1:0]                  wcode,
  input  logic [1:0]                  hcode,
  input  logic                        release_source,
  output logic                        source_full,
  output logic                        source_closed,

  output logic [LANES-1:0][SRC_W-1:0] src_row
);

  // A source row passes three registers after the address register (macro,
  // read data, lane copy), and the sequencer and its wait counter take two
  // more cycles, so the wait is SRC_LEAD - 5. SRC_LEAD must be 5 or more.
  localparam int LEAD_WAIT = SRC_LEAD - 5;
  localparam int WAIT_W    = $clog2(SRC_LEAD + 1);

  logic take;
  logic open_q;

  assign src_ready = open_q & ~rst & ~stall;
  assign take      = src_valid & src_ready;

  // Port register, also the macro's write data
  logic             in_data_clk;
  logic [SRC_W-1:0] in_data_q;

  ame_clock_gate u_gate_in_data (
    .clk         (clk),
    .enable      (take | rst),
    .test_enable (scan_en),
    .gated_clk   (in_data_clk)
  );

  always_ff @(posedge in_data_clk) begin
    in_data_q <= src_data;
  end

  // Read sequencer
  logic              seq_clk;
  logic              waiting_q;
  logic              wait_last_q;
  logic [WAIT_W-1:0] wait_q;
  logic              active_q;
  logic              active_last_q;
  logic [3:0]        phase_q;
  logic [2:0]        col_q;
  logic [2:0]        row_q;
  logic              done_q;
  logic              issue;
  logic              col_end;
  logic              row_end;
  logic [7:0]        read_addr;
  logic [4:0]        line;

  assign issue   = active_q & ~phase_q[3] & ~phase_q[2];
  assign col_end = ({1'b0, col_q} == ((4'd2 << wcode) - 4'd1));
  assign row_end = ({1'b0, row_q} == ((4'd2 << hcode) - 4'd1));
  assign line    = {row_q, phase_q[1:0]};

  always_comb begin
    case (wcode)
      2'd0:    read_addr = {2'b00, line, col_q[0]};
      2'd1:    read_addr = {1'b0, line, col_q[1:0]};
      default: read_addr = {line, col_q};
    endcase
  end

  ame_clock_gate u_gate_seq (
    .clk         (clk),
    .enable      (~stall | rst),
    .test_enable (scan_en),
    .gated_clk   (seq_clk)
  );

  always_ff @(posedge seq_clk) begin
    if (rst) begin
      waiting_q     <= 1'b0;
      wait_last_q   <= 1'b0;
      wait_q        <= '0;
      active_q      <= 1'b0;
      active_last_q <= 1'b0;
      phase_q       <= '0;
      col_q         <= '0;
      row_q         <= '0;
      done_q        <= 1'b0;
    end else begin
      done_q <= 1'b0;

      if (step_start) begin
        waiting_q   <= 1'b1;
        wait_last_q <= last_start;
        wait_q      <= WAIT_W'(LEAD_WAIT);
      end else if (waiting_q) begin
        if (wait_q == '0)
          waiting_q <= 1'b0;
        else
          wait_q <= wait_q - 1'b1;
      end

      if (waiting_q & (wait_q == '0) & ~step_start) begin
        active_q      <= 1'b1;
        active_last_q <= wait_last_q;
        phase_q       <= '0;
        col_q         <= '0;
        row_q         <= '0;
      end else if (active_q) begin
        if ((phase_q == 4'd3) & col_end & row_end) begin
          active_q <= 1'b0;
          done_q   <= active_last_q;
        end else if (phase_q == 4'd8) begin
          phase_q <= '0;
          if (col_end) begin
            col_q <= '0;
            row_q <= row_q + 3'd1;
          end else begin
            col_q <= col_q + 3'd1;
          end
        end else begin
          phase_q <= phase_q + 4'd1;
        end
      end
    end
  end

  // Macro port and store flags
  logic       ram_ce_q;
  logic       ram_we_q;
  logic [7:0] ram_addr_q;
  logic [8:0] write_ptr_q;
  logic       in_last_q;
  logic       full_q;

  always_ff @(posedge seq_clk) begin
    if (rst) begin
      ram_ce_q    <= 1'b0;
      ram_we_q    <= 1'b0;
      ram_addr_q  <= '0;
      write_ptr_q <= '0;
      in_last_q   <= 1'b0;
      open_q      <= 1'b1;
      full_q      <= 1'b0;
    end else begin
      ram_ce_q   <= (take & ~write_ptr_q[8]) | issue;
      ram_we_q   <= take & ~write_ptr_q[8];
      ram_addr_q <= take ? write_ptr_q[7:0] : read_addr;
      in_last_q  <= take & src_last;

      if (release_source | done_q) begin
        open_q      <= 1'b1;
        full_q      <= 1'b0;
        write_ptr_q <= '0;
      end else begin
        if (take & src_last)
          open_q <= 1'b0;
        if (take & ~write_ptr_q[8])
          write_ptr_q <= write_ptr_q + 9'd1;
        if (in_last_q)
          full_q <= 1'b1;
      end
    end
  end

  assign source_full   = full_q;
  assign source_closed = ~open_q;

  logic [63:0] ram_rdata;

  ame_src_ram u_ram (
    .clk        (clk),
    .enable     (ram_ce_q & ~stall),
    .write      (ram_we_q),
    .addr       (ram_addr_q),
    .write_data ({{(64 - SRC_W){1'b0}}, in_data_q}),
    .read_data  (ram_rdata)
  );

  // Read data, with a hold register for the first stalled cycle
  logic             rd_valid_q;
  logic             data_valid_q;
  logic             stall_prev_q;
  logic             prev_clk;
  logic             hold_clk;
  logic             data_clk;
  logic [SRC_W-1:0] hold_q;
  logic [SRC_W-1:0] data_q;

  always_ff @(posedge seq_clk) begin
    if (rst) begin
      rd_valid_q   <= 1'b0;
      data_valid_q <= 1'b0;
    end else begin
      rd_valid_q   <= ram_ce_q & ~ram_we_q;
      data_valid_q <= rd_valid_q;
    end
  end

  ame_clock_gate u_gate_prev (
    .clk         (clk),
    .enable      (stall | stall_prev_q | rst),
    .test_enable (scan_en),
    .gated_clk   (prev_clk)
  );

  always_ff @(posedge prev_clk) begin
    if (rst)
      stall_prev_q <= 1'b0;
    else
      stall_prev_q <= stall;
  end

  ame_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      ((stall & ~stall_prev_q & rd_valid_q) | rst),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= ram_rdata[SRC_W-1:0];
  end

  ame_clock_gate u_gate_data (
    .clk         (clk),
    .enable      ((rd_valid_q & ~stall) | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (stall_prev_q)
      data_q <= hold_q;
    else
      data_q <= ram_rdata[SRC_W-1:0];
  end

  // Lane copies, the last stage of the broadcast
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic             copy_clk;
    logic [SRC_W-1:0] copy_q;

    ame_clock_gate u_gate_copy (
      .clk         (clk),
      .enable      ((data_valid_q & ~stall_lane[lane]) | rst),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy_q <= data_q;
    end

    assign src_row[lane] = copy_q;
  end

endmodule
