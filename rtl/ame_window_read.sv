// ============================================================================
// ame_window_read.sv : reference macros, read data register and hold
// ============================================================================

module ame_window_read (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         stall,
  input  logic         run,

  input  logic         write_a,
  input  logic         write_b,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,

  input  logic [7:0]   address_a,
  input  logic [7:0]   address_b,
  input  logic         read_valid,

  output logic [119:0] word_a,
  output logic [119:0] word_b
);

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic         enable_a;
  logic         enable_b;
  logic [7:0]   pin_address_a;
  logic [7:0]   pin_address_b;
  logic [127:0] data_a;
  logic [127:0] data_b;

  assign enable_a      = (write_a | read_valid) & ~stall;
  assign enable_b      = (write_b | read_valid) & ~stall;
  assign pin_address_a = write_a ? write_address : address_a;
  assign pin_address_b = write_b ? write_address : address_b;

  ame_ref_ram u_ram_a (
    .clk        (clk),
    .enable     (enable_a),
    .write      (write_a),
    .addr       (pin_address_a),
    .write_data (write_data),
    .read_data  (data_a)
  );

  ame_ref_ram u_ram_b (
    .clk        (clk),
    .enable     (enable_b),
    .write      (write_b),
    .addr       (pin_address_b),
    .write_data (write_data),
    .read_data  (data_b)
  );

  // ==========================================================================
  // Hold for the first stalled cycle
  // ==========================================================================

  // Read data is lost after a disabled macro cycle, so the first stalled
  // edge copies it here and the first edge after the stall takes the copy.
  logic stalled_clk;
  logic stalled;

  ame_clock_gate u_gate_stalled (
    .clk         (clk),
    .enable      ((stall ^ stalled) | rst),
    .test_enable (scan_en),
    .gated_clk   (stalled_clk)
  );

  always_ff @(posedge stalled_clk) begin
    if (rst) begin
      stalled <= 1'b0;
    end else begin
      stalled <= stall;
    end
  end

  logic         hold_clk;
  logic [119:0] hold_a;
  logic [119:0] hold_b;

  ame_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      ((stall & ~stalled) | rst),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_a <= data_a[119:0];
    hold_b <= data_b[119:0];
  end

  // ==========================================================================
  // Read data register
  // ==========================================================================

  // The register loads while the lane's pipeline runs, and at the first edge
  // after a stall, which takes the held copy.
  logic word_clk;

  ame_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (((run | stalled) & ~stall) | rst),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_a <= stalled ? hold_a : data_a[119:0];
    word_b <= stalled ? hold_b : data_b[119:0];
  end

endmodule
