// ============================================================================
// ame_window_read.sv : reference macros and read data register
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
  input  logic [7:0]   last_address_a,
  input  logic [7:0]   last_address_b,
  input  logic         last_read,

  output logic [119:0] word_a,
  output logic [119:0] word_b
);

  // ==========================================================================
  // Macros
  // ==========================================================================

  // Read data does not survive a disabled cycle, so in a stall each macro
  // reads the address of the last cycle before it again. A waiting write
  // is held back until the stall ends. The stall register clears one edge
  // into the compute reset, so the reset term keeps that cycle quiet.
  logic         enable_a;
  logic         enable_b;
  logic         write_pin_a;
  logic         write_pin_b;
  logic [7:0]   pin_address_a;
  logic [7:0]   pin_address_b;
  logic [127:0] data_a;
  logic [127:0] data_b;

  assign enable_a      = stall ? (last_read & ~rst) : (write_a | read_valid);
  assign enable_b      = stall ? (last_read & ~rst) : (write_b | read_valid);
  assign write_pin_a   = write_a & ~stall;
  assign write_pin_b   = write_b & ~stall;
  assign pin_address_a = stall ? last_address_a : write_a ? write_address : address_a;
  assign pin_address_b = stall ? last_address_b : write_b ? write_address : address_b;

  ame_ref_ram u_ram_a (
    .clk        (clk),
    .enable     (enable_a),
    .write      (write_pin_a),
    .addr       (pin_address_a),
    .write_data (write_data),
    .read_data  (data_a)
  );

  ame_ref_ram u_ram_b (
    .clk        (clk),
    .enable     (enable_b),
    .write      (write_pin_b),
    .addr       (pin_address_b),
    .write_data (write_data),
    .read_data  (data_b)
  );

  // ==========================================================================
  // Read data register
  // ==========================================================================

  logic word_clk;

  ame_clock_gate u_gate_word (
    .clk         (clk),
    .enable      ((run & ~stall) | rst),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_a <= data_a[119:0];
    word_b <= data_b[119:0];
  end

endmodule
