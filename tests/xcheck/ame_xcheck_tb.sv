// ============================================================================
// ame_xcheck_tb.sv : control outputs known after reset from power-up
// ============================================================================

`timescale 1ns/1ps

module ame_xcheck_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam real CLK_PERIOD_NS       = 0.842;
  localparam real HCLK_PERIOD_NS      = 2.0;
  localparam int  CLK_RESET_CYCLES    = 16;
  localparam int  FABRIC_RESET_CYCLES = 8;
  localparam int  SYNC_CYCLES         = 3;
  localparam int  CLK_WATCH_CYCLES    = 200;
  localparam int  HCLK_WATCH_CYCLES   = 100;
  localparam int  ERROR_LIMIT         = 10;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic          clk       = 1'b0;
  logic          rst_n     = 1'b0;
  wire           ref_ready;
  wire           src_ready;
  wire           job_ready;
  wire           res_valid;
  wire  [143:0]  res_data;
  logic          hclk      = 1'b0;
  logic          hresetn   = 1'b0;
  wire           hreadyout;
  wire           hresp;
  wire  [31:0]   hrdata;
  wire  [15:0]   scan_out;

  // Every input is held at a known idle value, with the bus IDLE and ready
  ame dut (
    .clk       (clk),
    .rst_n     (rst_n),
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
    .hresetn   (hresetn),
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
    .scan_en   (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Both resets are low from power-up and each rises on a falling edge of
  // its clock after exactly its minimum number of cycles.
  bit clk_reset_done;
  bit fabric_reset_done;

  initial begin
    repeat (CLK_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    clk_reset_done = 1'b1;
  end

  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    fabric_reset_done = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int errors;
  int compute_samples;
  int fabric_samples;

  task automatic report_unknown(string domain, string name, logic value);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("XCHECK %s: %s is %b at %0.3f ns", domain, name, value, $realtime);
    end
  endtask

  // The compute outputs are sampled on every falling edge of clk from the
  // cycle after the synchronizer has passed the reset on.
  initial begin
    repeat (SYNC_CYCLES) @(posedge clk);
    forever begin
      @(negedge clk);
      compute_samples++;
      if ($isunknown(ref_ready)) report_unknown("clk", "ref_ready", ref_ready);
      if ($isunknown(src_ready)) report_unknown("clk", "src_ready", src_ready);
      if ($isunknown(job_ready)) report_unknown("clk", "job_ready", job_ready);
      if ($isunknown(res_valid)) report_unknown("clk", "res_valid", res_valid);
    end
  end

  initial begin
    repeat (SYNC_CYCLES) @(posedge hclk);
    forever begin
      @(negedge hclk);
      fabric_samples++;
      if ($isunknown(hreadyout)) report_unknown("hclk", "hreadyout", hreadyout);
      if ($isunknown(hresp)) report_unknown("hclk", "hresp", hresp);
    end
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    wait (clk_reset_done && fabric_reset_done);
    fork
      repeat (CLK_WATCH_CYCLES) @(posedge clk);
      repeat (HCLK_WATCH_CYCLES) @(posedge hclk);
    join
    $display("XCHECK %0d clk and %0d hclk samples, %0d unknown", compute_samples, fabric_samples, errors);
    $display("XCHECK outputs at the end: ref_ready %b src_ready %b job_ready %b res_valid %b hreadyout %b hresp %b",
             ref_ready, src_ready, job_ready, res_valid, hreadyout, hresp);
    if (errors != 0) begin
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
