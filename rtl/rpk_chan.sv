module rpk_chan
  import rpk_pkg::*;
(
  input  logic         lclk,
  input  logic         mclk,
  input  logic         mrst_n,

  input  logic         test_mode,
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

endmodule
