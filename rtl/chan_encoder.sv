module chan_encoder
  import rpk_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_line,
  input  logic [4:0]   in_entry,
  input  logic         in_poison,
  input  logic [3:0]   in_present,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_granules,
  output logic [4:0]   out_entry,
  output logic [2:0]   out_len,
  output logic [3:0]   out_code,
  output logic         out_poison
);

  localparam int C = BASE_CANDIDATES;

  // pipeline handshake
  logic s1_valid;
  logic s2_valid;
  logic s1_accept;
  logic s2_accept;
  logic s3_accept;
  logic s1_load;
  logic s2_load;
  logic s3_load;

  assign s3_accept = ~out_valid | out_ready;
  assign s2_accept = ~s2_valid | s3_accept;
  assign s1_accept = ~s1_valid | s2_accept;
  assign in_ready = s1_accept;

  assign s1_load = in_valid & s1_accept;
  assign s2_load = s1_valid & s2_accept;
  assign s3_load = s2_valid & s3_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (s1_accept) begin
        s1_valid <= in_valid;
      end
      if (s2_accept) begin
        s2_valid <= s1_valid;
      end
      if (s3_accept) begin
        out_valid <= s2_valid;
      end
    end
  end

  // stage 1 deltas
  // each 64-bit subtract is cut at bit 32 to halve the carry chain,
  // and stage 2 applies the borrow of the low half in its equality checks
  logic         s1_clk;
  logic [511:0] s1_line;
  logic [4:0]   s1_entry;
  logic         s1_poison;
  logic [3:0]   s1_present;
  logic [31:0]  s1_low [C][8];
  logic [31:0]  s1_high [C][8];
  logic         s1_borrow [C][8];

  rpk_clkgate u_gate_s1 (
    .clk        (clk),
    .enable     (s1_load),
    .test_enable(scan_en),
    .gclk       (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_line <= in_line;
    s1_entry <= in_entry;
    s1_poison <= in_poison;
    s1_present <= in_present;
  end

  for (genvar c = 0; c < C; c++) begin : g_s1_base
    for (genvar i = 0; i < 8; i++) begin : g_word
      if (i == c) begin : g_self
        assign s1_low[c][i] = '0;
        assign s1_high[c][i] = '0;
        assign s1_borrow[c][i] = 1'b0;
      end else begin : g_other
        always_ff @(posedge s1_clk) begin
          {s1_borrow[c][i], s1_low[c][i]} <= {1'b0, in_line[64*i +: 32]} - {1'b0, in_line[64*c +: 32]};
          s1_high[c][i] <= in_line[64*i+32 +: 32] - in_line[64*c+32 +: 32];
        end
      end
    end
  end

  // stage 2 fit flags
  logic [C-1:0] fit8;
  logic [C-1:0] fit16;
  logic [C-1:0] fit32;
  logic [7:0]   word_repeats;
  logic         line_repeats;
  logic         line_zero;

  // bits 63 to w-1 all equal
  for (genvar c = 0; c < C; c++) begin : g_fit
    logic [7:0] fits8;
    logic [7:0] fits16;
    logic [7:0] fits32;

    for (genvar i = 0; i < 8; i++) begin : g_word
      logic [31:0] low;
      logic [31:0] high;
      logic        high_zero;
      logic        high_ones;
      logic        high_one;
      logic        upper_ones;
      logic        upper_zeros;
      logic        upper_equal;
      logic        middle_equal;
      logic        lower_equal;

      assign low = s1_low[c][i];
      assign high = s1_high[c][i];
      assign high_zero = ~|high;
      assign high_ones = &high;
      assign high_one = ~|high[31:1] & high[0];
      assign upper_ones = s1_borrow[c][i] ? high_zero : high_ones;
      assign upper_zeros = s1_borrow[c][i] ? high_one : high_zero;
      assign upper_equal = (upper_ones & low[31]) | (upper_zeros & ~low[31]);
      assign middle_equal = &low[31:15] | ~|low[31:15];
      assign lower_equal = &low[15:7] | ~|low[15:7];
      assign fits32[i] = upper_equal;
      assign fits16[i] = upper_equal & middle_equal;
      assign fits8[i] = upper_equal & middle_equal & lower_equal;
    end

    assign fit8[c] = &fits8;
    assign fit16[c] = &fits16;
    assign fit32[c] = &fits32;
  end

  // repeat and zero
  // a zero low half never borrows, which leaves the high half to decide
  for (genvar i = 0; i < 8; i++) begin : g_repeat
    assign word_repeats[i] = ~|s1_low[0][i] & ~|s1_high[0][i];
  end

  assign line_repeats = &word_repeats;
  assign line_zero = line_repeats & ~|s1_line[63:0];

  logic         s2_clk;
  logic [511:0] s2_line;
  logic [4:0]   s2_entry;
  logic         s2_poison;
  logic [3:0]   s2_present;
  logic [C-1:0] s2_fit8;
  logic [C-1:0] s2_fit16;
  logic [C-1:0] s2_fit32;
  logic         s2_repeat;
  logic         s2_zero;
  logic [31:0]  s2_delta [C][8];

  rpk_clkgate u_gate_s2 (
    .clk        (clk),
    .enable     (s2_load),
    .test_enable(scan_en),
    .gclk       (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_line <= s1_line;
    s2_entry <= s1_entry;
    s2_poison <= s1_poison;
    s2_present <= s1_present;
    s2_fit8 <= fit8;
    s2_fit16 <= fit16;
    s2_fit32 <= fit32;
    s2_repeat <= line_repeats;
    s2_zero <= line_zero;
  end

  // stream deltas
  for (genvar c = 0; c < C; c++) begin : g_s2_base
    for (genvar i = 0; i < 8; i++) begin : g_word
      if (i == c) begin : g_self
        assign s2_delta[c][i] = '0;
      end else begin : g_other
        always_ff @(posedge s2_clk) begin
          s2_delta[c][i] <= s1_low[c][i];
        end
      end
    end
  end

  // stage 3 code selection
  logic         any8;
  logic         any16;
  logic         any32;
  logic         raw;
  logic         use8;
  logic         use16;
  logic         use32;
  logic [C-1:0] first8;
  logic [C-1:0] first16;
  logic [C-1:0] first32;
  logic [C-1:0] pick;
  logic [3:0]   code;
  logic [2:0]   len;

  // any32 covers every delta code because a fitting width also fits every wider one
  assign any8 = |s2_fit8;
  assign any16 = |s2_fit16;
  assign any32 = |s2_fit32;
  assign raw = s2_poison | ~any32;
  assign use8 = ~raw & any8;
  assign use16 = ~raw & ~any8 & any16;
  assign use32 = ~raw & ~any16;

  assign first8 = s2_fit8 & (~s2_fit8 + 1'b1);
  assign first16 = s2_fit16 & (~s2_fit16 + 1'b1);
  assign first32 = s2_fit32 & (~s2_fit32 + 1'b1);
  assign pick = ({C{use8}} & first8) | ({C{use16}} & first16) | ({C{use32}} & first32);

  // zero and repeat lines take the DELTA8 path on candidate 0, whose stream equals their granule 0
  always_comb begin
    if (raw) begin
      code = CODE_RAW;
      len = 3'd4;
    end else if (s2_zero) begin
      code = CODE_ZERO;
      len = 3'd0;
    end else if (s2_repeat) begin
      code = CODE_REPEAT;
      len = 3'd1;
    end else if (use8) begin
      code = CODE_DELTA8;
      len = 3'd1;
    end else if (use16) begin
      code = CODE_DELTA16;
      len = 3'd2;
    end else begin
      code = CODE_DELTA32;
      len = 3'd3;
    end
  end

  // granule forming
  logic [63:0]  base;
  logic [31:0]  delta_pick [8];
  logic [255:0] packed8;
  logic [255:0] packed16;
  logic [255:0] packed32;
  logic [255:0] deltas;
  logic [511:0] raw_granules;
  logic [511:0] granules;

  always_comb begin
    base = '0;
    for (int i = 0; i < 8; i++) begin
      delta_pick[i] = '0;
    end
    for (int c = 0; c < C; c++) begin
      base = base | ({64{pick[c]}} & s2_line[64*c +: 64]);
      for (int i = 0; i < 8; i++) begin
        delta_pick[i] = delta_pick[i] | ({32{pick[c]}} & s2_delta[c][i]);
      end
    end
  end

  always_comb begin
    packed8 = '0;
    packed16 = '0;
    for (int i = 0; i < 8; i++) begin
      packed8[8*i +: 8] = delta_pick[i][7:0];
      packed16[16*i +: 16] = delta_pick[i][15:0];
      packed32[32*i +: 32] = delta_pick[i];
    end
  end

  assign deltas = ({256{use8}} & packed8) | ({256{use16}} & packed16) | ({256{use32}} & packed32);

  // beats missing from a short poisoned line read as zero
  for (genvar g = 0; g < 4; g++) begin : g_raw
    assign raw_granules[128*g +: 128] = {128{raw & s2_present[g]}} & s2_line[128*g +: 128];
  end

  assign granules = raw_granules | {192'b0, deltas, base};

  logic s3_clk;

  rpk_clkgate u_gate_s3 (
    .clk        (clk),
    .enable     (s3_load),
    .test_enable(scan_en),
    .gclk       (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    out_granules <= granules;
    out_entry <= s2_entry;
    out_len <= len;
    out_code <= code;
    out_poison <= s2_poison;
  end

endmodule
