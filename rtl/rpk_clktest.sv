module rpk_clktest (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic gclk;
  logic gscan;

  ICGx1_ASAP7_75t_R u_gate_func (
    .CLK (clk),
    .ENA (~test_mode),
    .SE  (1'b0),
    .GCLK(gclk)
  );

  ICGx1_ASAP7_75t_R u_gate_scan (
    .CLK (scan_clk),
    .ENA (test_mode),
    .SE  (1'b0),
    .GCLK(gscan)
  );

  OR2x2_ASAP7_75t_R u_or (
    .A(gclk),
    .B(gscan),
    .Y(clk_out)
  );

endmodule
