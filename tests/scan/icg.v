// yosys builds no model of a clock gate from the liberty, so the kit's ICG
// cells are generated as wrappers of this one
module scan_icg (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
