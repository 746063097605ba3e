`timescale 1ns/1ps

// glitch-free clock mux of a controller or of the link layer
module tb_clkmux (
  input  logic       clk0,
  input  logic       clk1,
  input  logic       select,
  input  int         stages,
  output logic       clk_out,
  output logic [1:0] leg_on
);

  logic [3:0] chain0 = '0;
  logic [3:0] chain1 = '0;
  logic on0;
  logic on1;
  logic enable0 = 1'b0;
  logic enable1 = 1'b0;

  // the select crosses into each leg's clock through a chain of 2 to 4 flops
  assign on0 = chain0[stages-1];
  assign on1 = chain1[stages-1];

  always @(posedge clk0) begin
    chain0 <= {chain0[2:0], ~select & ~on1};
  end

  always @(posedge clk1) begin
    chain1 <= {chain1[2:0], select & ~on0};
  end

  // enables change only while their clock is low, as behind a clock gate latch
  always @(negedge clk0) begin
    enable0 <= on0;
  end

  always @(negedge clk1) begin
    enable1 <= on1;
  end

  assign clk_out = (clk0 & enable0) | (clk1 & enable1);
  assign leg_on = {on1, on0};

endmodule
