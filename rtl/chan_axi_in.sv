module chan_axi_in
  import rpk_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         run,

  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [4:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [7:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat_data,
  output logic [4:0]   beat_id,
  output logic         beat_error,
  output logic         beat_last,

  output logic         cpl_push,
  output logic [7:0]   cpl_id,
  output logic [1:0]   cpl_resp,
  input  logic [2:0]   cpl_free
);

  // r beats
  // two entries let a registered rready take a beat every cycle
  logic         r_push;
  logic         r_pop;
  logic [1:0]   r_count;
  logic [1:0]   r_count_next;
  logic         r_write_slot;
  logic         r_read_slot;

  assign r_push = axi_rvalid & axi_rready;
  assign r_pop = beat_valid & beat_ready;
  assign r_count_next = r_count + {1'b0, r_push} - {1'b0, r_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_count <= '0;
      r_write_slot <= 1'b0;
      r_read_slot <= 1'b0;
      axi_rready <= 1'b0;
    end else begin
      r_count <= r_count_next;
      r_write_slot <= r_write_slot ^ r_push;
      r_read_slot <= r_read_slot ^ r_pop;
      axi_rready <= run & ~r_count_next[1];
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_r_slot
    logic         gclk;
    logic [127:0] data;
    logic [4:0]   id;
    logic         error;
    logic         last;

    rpk_clkgate u_gate (
      .clk        (clk),
      .enable     (r_push & (r_write_slot == s)),
      .test_enable(scan_en),
      .gclk       (gclk)
    );

    always_ff @(posedge gclk) begin
      data <= axi_rdata;
      id <= axi_rid;
      error <= axi_rresp != RESP_OKAY;
      last <= axi_rlast;
    end
  end

  assign beat_valid = |r_count;
  assign beat_data = r_read_slot ? g_r_slot[1].data : g_r_slot[0].data;
  assign beat_id = r_read_slot ? g_r_slot[1].id : g_r_slot[0].id;
  assign beat_error = r_read_slot ? g_r_slot[1].error : g_r_slot[0].error;
  assign beat_last = r_read_slot ? g_r_slot[1].last : g_r_slot[0].last;

  // b responses
  // bready counts the response held here against the free fifo entries
  logic b_take;

  assign b_take = axi_bvalid & axi_bready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_push <= 1'b0;
      axi_bready <= 1'b0;
    end else begin
      cpl_push <= b_take;
      axi_bready <= run & (cpl_free > {2'b0, cpl_push} + {2'b0, b_take});
    end
  end

  always_ff @(posedge clk) begin
    if (b_take) begin
      cpl_id <= axi_bid;
      cpl_resp <= axi_bresp;
    end
  end

endmodule
