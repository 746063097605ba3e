module rpk_chan
  import rpk_pkg::*;
(
  input  logic         lclk,
  input  logic         mclk,
  input  logic         mrst_n,

  input  logic         scan_en,
  input  logic [CHAN_SCAN_CHAINS-1:0] scan_in,
  output logic [CHAN_SCAN_CHAINS-1:0] scan_out,

  // axi r
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [4:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // axi b
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [7:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  // macro write, mclk
  output logic [3:0]   mem_wen,
  output logic [5:0]   mem_waddr,
  output logic [255:0] mem_wdata,

  // line status, lclk
  output logic         sts_valid,
  input  logic         sts_ready,
  output logic [4:0]   sts_entry,
  output logic [2:0]   sts_len,
  output logic [3:0]   sts_code,
  output logic         sts_poison,

  // write completion, lclk
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [7:0]   cpl_id,
  output logic [1:0]   cpl_resp,

  // rate change hold, lclk in, mclk out
  input  logic         rate_hold,
  output logic         rate_held
);

  // reset synchronizers
  logic mclk_rst_n;
  logic lclk_rst_n;
  logic lclk_rst_seen_n;

  rpk_sync u_sync_rst_mclk (
    .clk  (mclk),
    .clear(1'b0),
    .d    (mrst_n),
    .q    (mclk_rst_n)
  );

  rpk_sync u_sync_rst_lclk (
    .clk  (lclk),
    .clear(1'b0),
    .d    (mrst_n),
    .q    (lclk_rst_n)
  );

  rpk_sync u_sync_rst_seen (
    .clk  (mclk),
    .clear(1'b0),
    .d    (lclk_rst_n),
    .q    (lclk_rst_seen_n)
  );

  // rate change hold
  // the hold synchronizer is not cleared by reset, which keeps rready low
  // from the first edge after a release that comes during a hold
  logic hold;
  logic run;

  rpk_sync u_sync_hold (
    .clk  (mclk),
    .clear(1'b0),
    .d    (rate_hold),
    .q    (hold)
  );

  assign run = lclk_rst_seen_n & ~hold;

  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      rate_held <= 1'b0;
    end else begin
      rate_held <= hold & ~axi_rready & ~axi_bready;
    end
  end

  // axi input
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic [4:0]   beat_id;
  logic         beat_error;
  logic         beat_last;
  logic         cpl_push;
  logic [7:0]   cpl_push_id;
  logic [1:0]   cpl_push_resp;
  logic [2:0]   cpl_free;

  chan_axi_in u_axi_in (
    .clk       (mclk),
    .rst_n     (mclk_rst_n),
    .scan_en   (scan_en),
    .run       (run),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid   (axi_rid),
    .axi_rdata (axi_rdata),
    .axi_rresp (axi_rresp),
    .axi_rlast (axi_rlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid   (axi_bid),
    .axi_bresp (axi_bresp),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data (beat_data),
    .beat_id   (beat_id),
    .beat_error(beat_error),
    .beat_last (beat_last),
    .cpl_push  (cpl_push),
    .cpl_id    (cpl_push_id),
    .cpl_resp  (cpl_push_resp),
    .cpl_free  (cpl_free)
  );

  // line assembly
  logic         line_valid;
  logic         line_ready;
  logic [511:0] line_data;
  logic [4:0]   line_entry;
  logic         line_poison;
  logic [3:0]   line_present;

  chan_line_asm u_line_asm (
    .clk         (mclk),
    .rst_n       (mclk_rst_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_data   (beat_data),
    .beat_id     (beat_id),
    .beat_error  (beat_error),
    .beat_last   (beat_last),
    .line_valid  (line_valid),
    .line_ready  (line_ready),
    .line_data   (line_data),
    .line_entry  (line_entry),
    .line_poison (line_poison),
    .line_present(line_present)
  );

  // encoding
  logic         coded_valid;
  logic         coded_ready;
  logic [511:0] coded_granules;
  logic [4:0]   coded_entry;
  logic [2:0]   coded_len;
  logic [3:0]   coded_code;
  logic         coded_poison;

  chan_encoder u_encoder (
    .clk         (mclk),
    .rst_n       (mclk_rst_n),
    .scan_en     (scan_en),
    .in_valid    (line_valid),
    .in_ready    (line_ready),
    .in_line     (line_data),
    .in_entry    (line_entry),
    .in_poison   (line_poison),
    .in_present  (line_present),
    .out_valid   (coded_valid),
    .out_ready   (coded_ready),
    .out_granules(coded_granules),
    .out_entry   (coded_entry),
    .out_len     (coded_len),
    .out_code    (coded_code),
    .out_poison  (coded_poison)
  );

  // macro write
  logic       sts_push;
  logic [4:0] sts_push_entry;
  logic [2:0] sts_push_len;
  logic [3:0] sts_push_code;
  logic       sts_push_poison;
  logic [3:0] sts_free;

  chan_mem_wr u_mem_wr (
    .clk          (mclk),
    .rst_n        (mclk_rst_n),
    .scan_en      (scan_en),
    .line_valid   (coded_valid),
    .line_ready   (coded_ready),
    .line_granules(coded_granules),
    .line_entry   (coded_entry),
    .line_len     (coded_len),
    .line_code    (coded_code),
    .line_poison  (coded_poison),
    .mem_wen      (mem_wen),
    .mem_waddr    (mem_waddr),
    .mem_wdata    (mem_wdata),
    .sts_push     (sts_push),
    .sts_entry    (sts_push_entry),
    .sts_len      (sts_push_len),
    .sts_code     (sts_push_code),
    .sts_poison   (sts_push_poison),
    .sts_free     (sts_free)
  );

  // crossings into lclk
  // the write sides take the lclk copy of the reset brought back into mclk,
  // so a write pointer is cleared only while its read side is in reset and
  // never seen to jump back by a running read side
  chan_sts_fifo u_sts_fifo (
    .wr_clk     (mclk),
    .wr_rst_n   (lclk_rst_seen_n),
    .push       (sts_push),
    .push_entry (sts_push_entry),
    .push_len   (sts_push_len),
    .push_code  (sts_push_code),
    .push_poison(sts_push_poison),
    .free       (sts_free),
    .rd_clk     (lclk),
    .rd_rst_n   (lclk_rst_n),
    .sts_valid  (sts_valid),
    .sts_ready  (sts_ready),
    .sts_entry  (sts_entry),
    .sts_len    (sts_len),
    .sts_code   (sts_code),
    .sts_poison (sts_poison)
  );

  chan_cpl_fifo u_cpl_fifo (
    .wr_clk   (mclk),
    .wr_rst_n (lclk_rst_seen_n),
    .push     (cpl_push),
    .push_id  (cpl_push_id),
    .push_resp(cpl_push_resp),
    .free     (cpl_free),
    .rd_clk   (lclk),
    .rd_rst_n (lclk_rst_n),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_id   (cpl_id),
    .cpl_resp (cpl_resp)
  );

  // chains are stitched by the flow
  assign scan_out = '0;

endmodule
