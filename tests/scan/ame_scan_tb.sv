// ============================================================================
// ame_scan_tb.sv : shift patterns through every scan chain
// ============================================================================

`timescale 1ns/1ps

module ame_scan_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int  CHAINS          = 16;
  localparam int  HCLK_CHAIN      = 15;
  localparam int  PATTERN_BITS    = 96;
  localparam int  MAX_LENGTH      = 4096;
  localparam int  ERROR_LIMIT     = 4;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic          clk     = 1'b0;
  logic          hclk    = 1'b0;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;
  wire           ref_ready;
  wire           src_ready;
  wire           job_ready;
  wire           res_valid;
  wire  [143:0]  res_data;
  wire           hreadyout;
  wire           hresp;
  wire  [31:0]   hrdata;

  // Shift mode with scan_en high, both clocks at the shift rate and no reset
  ame dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .ref_valid (1'b0),
    .ref_ready (ref_ready),
    .ref_addr  (10'd0),
    .ref_last  (1'b0),
    .ref_data  (128'd0),
    .src_valid (1'b0),
    .src_ready (src_ready),
    .src_last  (1'b0),
    .src_data  (40'd0),
    .job_valid (1'b0),
    .job_ready (job_ready),
    .job_data  (281'd0),
    .res_valid (res_valid),
    .res_ready (1'b0),
    .res_data  (res_data),
    .hclk      (hclk),
    .hresetn   (1'b1),
    .hsel      (1'b0),
    .haddr     (12'd0),
    .htrans    (2'b00),
    .hwrite    (1'b0),
    .hsize     (3'd2),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;
  always #(SHIFT_PERIOD_NS / 2.0) hclk = ~hclk;

  // --------------------------------------------------------------------------
  // Chains
  // --------------------------------------------------------------------------

  // Each chain's length and its inversion (odd number of inverting flops)
  // come from the stitched chain list.
  int length [CHAINS];
  bit invert [CHAINS];
  int errors [CHAINS];
  int compared [CHAINS];
  bit done [CHAINS];
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "SCAN FAIL: no length or inversion given for chain %0d", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL: chain %0d has length %0d", chain, length[chain]);
      end
    end
  end

  // A drawn bit goes into the chain before every rising edge. From the edge
  // that fills the chain on, the bit taken length edges earlier must be at
  // the port, inverted where the chain inverts.
  task automatic shift_chain(int chain);
    bit pattern [$];
    int unsigned state = seed * 7919 + chain + 1;
    int edges;
    logic value;
    logic expected;

    edges = length[chain] + PATTERN_BITS;
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      if (chain == HCLK_CHAIN) @(negedge hclk); else @(negedge clk);
      if (edge_index >= length[chain]) begin
        value = scan_out[chain];
        expected = pattern[edge_index - length[chain]] ^ invert[chain];
        compared[chain]++;
        if (value !== expected) begin
          errors[chain]++;
          if (errors[chain] <= ERROR_LIMIT) begin
            $display("SCAN chain %0d: bit %0d is %b, expected %b", chain, edge_index - length[chain], value, expected);
          end
        end
      end
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pattern.push_back(state[0]);
      scan_in[chain] = state[0];
    end
    @(negedge clk);
    done[chain] = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  int failed;

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift_chain(index);
      join_none
    end
    wait (done.and());
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %2d: %s, %4d flops, %s, %0d of %0d bits wrong", chain,
               chain == HCLK_CHAIN ? "hclk" : "clk ", length[chain],
               invert[chain] ? "inverting    " : "not inverting", errors[chain], compared[chain]);
      if (errors[chain] != 0 || compared[chain] != PATTERN_BITS) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
