module rpk_clkmux (
  input  logic       clk0,
  input  logic       clk1,
  input  logic       scan_clk,
  input  logic       select,
  input  logic       test_mode,
  output logic       clk_out,
  output logic [1:0] leg_on
);

  logic on0;
  logic on1;
  logic want0;
  logic want1;
  logic enable0;
  logic enable1;
  logic gclk0;
  logic gclk1;
  logic gscan;

  // a leg turns on only after the other leg is seen off in its own clock
  assign want0 = ~select & ~on1;
  assign want1 = select & ~on0;

  // no reset: both chains settle from any state within two edges of each input
  rpk_sync u_sync0 (
    .clk  (clk0),
    .clear(1'b0),
    .d    (want0),
    .q    (on0)
  );

  rpk_sync u_sync1 (
    .clk  (clk1),
    .clear(1'b0),
    .d    (want1),
    .q    (on1)
  );

  assign enable0 = on0 & ~test_mode;
  assign enable1 = on1 & ~test_mode;

  ICGx1_ASAP7_75t_R u_gate0 (
    .CLK (clk0),
    .ENA (enable0),
    .SE  (1'b0),
    .GCLK(gclk0)
  );

  ICGx1_ASAP7_75t_R u_gate1 (
    .CLK (clk1),
    .ENA (enable1),
    .SE  (1'b0),
    .GCLK(gclk1)
  );

  ICGx1_ASAP7_75t_R u_gate_scan (
    .CLK (scan_clk),
    .ENA (test_mode),
    .SE  (1'b0),
    .GCLK(gscan)
  );

  OR3x1_ASAP7_75t_R u_or (
    .A(gclk0),
    .B(gclk1),
    .C(gscan),
    .Y(clk_out)
  );

  assign leg_on = {on1, on0};

endmodule
