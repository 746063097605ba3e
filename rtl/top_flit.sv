module top_flit
  import rpk_pkg::*;
(
  input  logic         lclk,
  input  logic         lrst,

  input  word_t        word,
  input  logic [511:0] data,

  input  logic         word_fire,
  output logic         credit_ok,
  output logic [4:0]   credit_count,
  output logic         credit_overflow,

  output logic         flit_valid,
  output logic [511:0] flit_data,
  output logic [1:0]   flit_line_valid,
  output logic [15:0]  flit_line_tag,
  output logic [5:0]   flit_line_len,
  output logic [7:0]   flit_line_code,
  output logic [1:0]   flit_line_poison,
  output logic [1:0]   flit_cpl_valid,
  output logic [5:0]   flit_cpl_chan,
  output logic [15:0]  flit_cpl_id,
  output logic [3:0]   flit_cpl_resp,
  input  logic         flit_credit
);

  // flit register
  always_ff @(posedge lclk) begin
    if (lrst) begin
      flit_valid <= 1'b0;
      flit_line_valid <= '0;
      flit_cpl_valid <= '0;
    end else begin
      flit_valid <= word.valid;
      flit_line_valid <= word.line_valid;
      flit_cpl_valid <= word.cpl_valid;
    end
  end

  always_ff @(posedge lclk) begin
    if (lrst) begin
      flit_line_tag <= '0;
      flit_line_len <= '0;
      flit_line_code <= '0;
      flit_line_poison <= '0;
      flit_cpl_chan <= '0;
      flit_cpl_id <= '0;
      flit_cpl_resp <= '0;
    end else if (word.valid) begin
      flit_line_tag <= word.tag;
      flit_line_len <= word.len;
      flit_line_code <= word.code;
      flit_line_poison <= word.poison;
      flit_cpl_chan <= word.cpl_chan;
      flit_cpl_id <= word.cpl_id;
      flit_cpl_resp <= word.cpl_resp;
    end
  end

  // the aligner gives zero for an empty word, so the data needs no enable
  always_ff @(posedge lclk) begin
    flit_data <= data;
  end

  // credits
  always_ff @(posedge lclk) begin
    if (lrst) begin
      credit_count <= '0;
      credit_overflow <= 1'b0;
    end else begin
      credit_overflow <= flit_credit & ~word_fire & (credit_count == 5'(CREDITS_MAX));
      if (flit_credit & ~word_fire & (credit_count != 5'(CREDITS_MAX))) begin
        credit_count <= credit_count + 5'd1;
      end else if (~flit_credit & word_fire) begin
        credit_count <= credit_count - 5'd1;
      end
    end
  end

  assign credit_ok = credit_count != '0;

endmodule
