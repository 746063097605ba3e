`timescale 1ns/1ps

module rate_monitors (
  input logic        lclk_f,
  input logic        lclk_r,
  input logic        mclk_f,
  input logic        mclk_r,
  input logic        lclk_pin,
  input logic        mclk_pin,
  input logic [8:0]  side_clk,
  input logic        lrst_n,
  input logic        mrst_n,
  input logic        rate_sel,
  input logic [1:0]  ord_valid,
  input logic [15:0] ord_tag,
  input logic        ord_ready,
  input logic        flit_valid,
  input logic [1:0]  flit_line_valid,
  input logic [15:0] flit_line_tag
);

  logic running;
  int switches_made = 0;

  // checks start when the power-up reset ends, once every mux has settled
  assign running = lrst_n & mrst_n;

  // the order check stays armed through a later mrst_n, since lost lines
  // still leave in record order while its pin is low
  logic order_armed = 1'b0;

  always @(posedge running) begin
    order_armed = 1'b1;
  end

  always @(rate_sel) begin
    if (running) begin
      switches_made++;
    end
  end

  // the block's own muxes, at the pins that the constraints name
  rate_pulse_monitor #(.NAME("lclk pin")) u_lclk (
    .clk0         (lclk_f),
    .clk1         (lclk_r),
    .clk_out      (lclk_pin),
    .arm          (running),
    .switches_made(switches_made)
  );

  rate_pulse_monitor #(.NAME("mclk pin")) u_mclk (
    .clk0         (mclk_f),
    .clk1         (mclk_r),
    .clk_out      (mclk_pin),
    .arm          (running),
    .switches_made(switches_made)
  );

  // the controllers' muxes and the link layer's mux in the bench
  for (genvar m = 0; m < 8; m++) begin : g_controller
    rate_pulse_monitor #(.NAME($sformatf("controller %0d mux", m))) u_pulse (
      .clk0         (mclk_f),
      .clk1         (mclk_r),
      .clk_out      (side_clk[m]),
      .arm          (running),
      .switches_made(switches_made)
    );
  end

  rate_pulse_monitor #(.NAME("link mux")) u_link (
    .clk0         (lclk_f),
    .clk1         (lclk_r),
    .clk_out      (side_clk[8]),
    .arm          (running),
    .switches_made(switches_made)
  );

  rate_order_monitor u_order (
    .clk            (lclk_pin),
    .arm            (order_armed),
    .switches_made  (switches_made),
    .ord_valid      (ord_valid),
    .ord_tag        (ord_tag),
    .ord_ready      (ord_ready),
    .flit_valid     (flit_valid),
    .flit_line_valid(flit_line_valid),
    .flit_line_tag  (flit_line_tag)
  );

endmodule

bind rpk_tb rate_monitors u_rate_monitors (
  .lclk_f         (lclk_f),
  .lclk_r         (lclk_r),
  .mclk_f         (mclk_f),
  .mclk_r         (mclk_r),
  .lclk_pin       (dut.u_clkrst.u_lclk_mux.u_or.Y),
  .mclk_pin       (dut.u_clkrst.u_mclk_mux.u_or.Y),
  .side_clk       (side_clk),
  .lrst_n         (lrst_n),
  .mrst_n         (mrst_n),
  .rate_sel       (rate_sel),
  .ord_valid      (ord_valid),
  .ord_tag        (ord_tag),
  .ord_ready      (ord_ready),
  .flit_valid     (flit_valid),
  .flit_line_valid(flit_line_valid),
  .flit_line_tag  (flit_line_tag)
);
