module top_read
  import rpk_pkg::*;
(
  input  logic                       lclk,
  input  logic                       lrst,

  input  word_t                      word,

  output logic [CHANNELS-1:0][5:0]   read_addr,
  input  logic [CHANNELS-1:0][255:0] read_data,

  output word_t                      word_out,
  output logic [1:0][255:0]          phase_a_data,
  output logic [255:0]               phase_b_data,
  output logic                       busy
);

  logic [1:0]                     phase_a;
  logic [1:0]                     phase_b;
  logic [4:0]                     b_entry;
  logic                           b_pending;
  logic [CHANNELS-1:0]            b_channel;
  logic [CHANNELS-1:0]            b_channel_next;
  logic                           b_lane;
  logic                           b_lane_3;
  logic                           b_lane_4;
  logic [1:0][CHANNELS-1:0]       lane_select;
  logic [1:0][CHANNELS-1:0]       lane_select_next;
  logic [1:0][255:0]              lane_data;
  logic [1:0][255:0]              lane_data_next;
  word_t                          word_2;
  word_t                          word_3;
  word_t                          word_4;

  // reads of the released word
  for (genvar line = 0; line < 2; line++) begin : g_line
    assign phase_a[line] = word.valid & word.line_valid[line] & (word.len[line] != 3'd0);
    assign phase_b[line] = word.valid & word.line_valid[line] & (word.len[line] > 3'd2);
  end

  assign b_entry = phase_b[0] ? word.entry[0] : word.entry[1];

  // phase a of line j always uses lane j, and phase b of the previous word
  // takes the lane that line 0 of this word leaves free
  assign b_lane = phase_a[0];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic [1:0] a_hit;
    logic [5:0] b_addr;

    assign a_hit[0] = phase_a[0] & (word.chan[0] == 3'(channel));
    assign a_hit[1] = phase_a[1] & (word.chan[1] == 3'(channel));
    assign b_channel_next[channel] = (phase_b[0] & (word.chan[0] == 3'(channel))) | (phase_b[1] & (word.chan[1] == 3'(channel)));

    // phase a goes to the macros straight from the word register, so the
    // macro's own address register is the phase a stage and the word leaves
    // five cycles after its status. phase b comes from the channel's address
    // register one cycle later.
    always_comb begin
      if (a_hit[0]) begin
        read_addr[channel] = {word.entry[0], 1'b0};
      end else if (a_hit[1]) begin
        read_addr[channel] = {word.entry[1], 1'b0};
      end else begin
        read_addr[channel] = b_addr;
      end
    end

    always_ff @(posedge lclk) begin
      if (lrst) begin
        b_addr <= '0;
      end else if (b_channel_next[channel]) begin
        b_addr <= {b_entry, 1'b1};
      end
    end

    // lane selects
    assign lane_select_next[0][channel] = a_hit[0] | (b_pending & ~b_lane & b_channel[channel]);
    assign lane_select_next[1][channel] = a_hit[1] | (b_pending & b_lane & b_channel[channel]);
  end

  always_ff @(posedge lclk) begin
    if (lrst) begin
      b_pending <= 1'b0;
      lane_select <= '0;
    end else begin
      b_pending <= |phase_b;
      lane_select <= lane_select_next;
    end
    b_channel <= b_channel_next;
    b_lane_3 <= b_lane;
    b_lane_4 <= b_lane_3;
  end

  // read lanes
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    always_comb begin
      logic [255:0] sum;
      sum = '0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        sum = sum | (read_data[channel] & {256{lane_select[lane][channel]}});
      end
      lane_data_next[lane] = sum;
    end
  end

  always_ff @(posedge lclk) begin
    lane_data <= lane_data_next;
    phase_a_data <= lane_data;
  end

  assign phase_b_data = b_lane_4 ? lane_data[1] : lane_data[0];

  // word side band, in step with the data
  always_ff @(posedge lclk) begin
    word_2 <= word;
    word_3 <= word_2;
    word_4 <= word_3;
    word_2.line_valid <= word.line_valid & {2{word.valid}};
    word_2.cpl_valid <= word.cpl_valid & {2{word.valid}};
    if (lrst) begin
      word_2.valid <= 1'b0;
      word_2.line_valid <= '0;
      word_2.cpl_valid <= '0;
      word_3.valid <= 1'b0;
      word_3.line_valid <= '0;
      word_3.cpl_valid <= '0;
      word_4.valid <= 1'b0;
      word_4.line_valid <= '0;
      word_4.cpl_valid <= '0;
    end
  end

  assign word_out = word_4;
  assign busy = word.valid | word_2.valid | word_3.valid | word_4.valid;

endmodule
