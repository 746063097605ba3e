`timescale 1ns/1ps

module scan_top_tb;

  parameter int CHAINS = 16;
  localparam real SCAN_PERIOD = 10.0;
  localparam real FUNCTIONAL_NS = 50.0;

  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic rate_sel;
  logic start = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // The plls and pclk keep running under test. A pll pin held high would keep
  // its leg's clock gate latched in its last state, which leaves the muxed
  // clock unknown here and can hold it high on silicon.
  logic lclk_f = 1'b0;
  logic lclk_r = 1'b0;
  logic mclk_f = 1'b0;
  logic mclk_r = 1'b0;
  logic pclk = 1'b0;

  initial begin
    #0.13;
    forever #0.500 lclk_f = ~lclk_f;
  end

  initial begin
    #0.41;
    forever #1.000 lclk_r = ~lclk_r;
  end

  initial begin
    #0.29;
    forever #0.625 mclk_f = ~mclk_f;
  end

  initial begin
    #0.77;
    forever #0.8335 mclk_r = ~mclk_r;
  end

  initial begin
    #3.1;
    forever #5.000 pclk = ~pclk;
  end

  // Resets, rate pins and the functional inputs are left open, which makes
  // them unknown in the four-state run, because test_mode and scan_en alone
  // must put scan_clk on the trees and select the scan path.
  rpk_top dut (
    .lclk_f   (lclk_f),
    .lclk_r   (lclk_r),
    .mclk_f   (mclk_f),
    .mclk_r   (mclk_r),
    .pclk     (pclk),
    .scan_clk (scan_clk),
    .rate_sel (rate_sel),
    .test_mode(test_mode),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // rate_sel stays unknown without +rate_sel, which keeps the mux legs unknown
  // through the functional start and into shift
  initial begin
    int value;
    if ($value$plusargs("rate_sel=%d", value)) begin
      rate_sel = value[0];
    end
    #(FUNCTIONAL_NS);
    test_mode = 1'b1;
    @(posedge scan_clk);
    @(posedge scan_clk);
    start = 1'b1;
  end

`ifdef SCAN_CLOCKS
  `include "scan_probes.svh"

  scan_clocks #(.CLOCK_PROBES(CLOCK_PROBES), .ENABLE_PROBES(ENABLE_PROBES)) u_clocks (
    .clk   (scan_clk),
    .start (start),
    .clock (probe_clock),
    .enable(probe_enable)
  );
`else
  scan_shift #(.CHAINS(CHAINS)) u_shift (
    .clk     (scan_clk),
    .start   (start),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );
`endif

endmodule
