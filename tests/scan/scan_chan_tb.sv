`timescale 1ns/1ps

module scan_chan_tb;

  parameter int CHAINS = 2;
  localparam real SCAN_PERIOD = 10.0;

  logic scan_clk = 1'b0;
  logic start = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // In shift both clock pins carry scan_clk from the top. The reset and the
  // functional inputs are left open, which makes them unknown in the
  // four-state run, because scan_en alone must select the scan path and open
  // the clock gates.
  rpk_chan dut (
    .lclk    (scan_clk),
    .mclk    (scan_clk),
    .scan_en (1'b1),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  initial begin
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
