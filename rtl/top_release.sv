module top_release
  import rpk_pkg::*;
(
  input  logic                     lclk,
  input  logic                     lrst,
  input  logic                     mlost,
  input  logic                     hold,
  input  logic                     credit_ok,

  // statuses taken at this edge
  input  logic [CHANNELS-1:0]      sts_valid,
  input  logic [CHANNELS-1:0]      sts_ready,
  input  logic [CHANNELS-1:0][4:0] sts_entry,
  input  logic [CHANNELS-1:0][2:0] sts_len,
  input  logic [CHANNELS-1:0][3:0] sts_code,
  input  logic [CHANNELS-1:0]      sts_poison,

  // order queue
  input  logic [8:0]               order_tail,
  output logic                     ordmem_ren,
  output logic [5:0]               ordmem_raddr,
  input  logic [63:0]              ordmem_rdata,

  // status table
  output logic [1:0]               free_valid,
  output logic [1:0][7:0]          free_index,
  output logic [1:0][7:0]          lookup_index,
  input  logic [1:0]               lookup_ready,
  input  logic [1:0][2:0]          lookup_len,
  input  logic [1:0][3:0]          lookup_code,
  input  logic [1:0]               lookup_poison,

  // completions
  input  logic [1:0]               cpl_head_valid,
  input  cpl_t [1:0]               cpl_head,
  output logic [1:0]               cpl_take,

  output word_t                    word,
  output logic                     word_fire,
  output logic [1:0]               ev_lines,
  output logic [1:0]               ev_poisoned
);

  localparam int WINDOW = 4;
  localparam int STAGE = 4;
  localparam int PREFETCH = WINDOW + STAGE;

  typedef struct packed {
    logic [7:0] tag;
    logic [2:0] chan;
    logic [4:0] entry;
  } record_t;

  typedef struct packed {
    record_t    record;
    logic       ready;
    logic       lost;
    logic [2:0] len;
    logic [3:0] code;
    logic       poison;
  } slot_t;

  slot_t   [WINDOW-1:0]        window;
  logic    [WINDOW-1:0]        window_valid;
  slot_t   [WINDOW-1:0]        window_seen;
  slot_t   [1:0]               arriving;
  logic    [2:0]               window_count;
  logic    [2:0][WINDOW-1:0]   keep_option;
  logic    [2:0][WINDOW-1:0]   first_option;
  logic    [2:0][WINDOW-1:0]   second_option;
  slot_t   [WINDOW-1:0]        window_next;
  logic    [WINDOW-1:0]        window_valid_next;

  record_t [STAGE-1:0]         stage;
  logic    [2:0]               stage_count;
  record_t [2:0][STAGE-1:0]    stage_option;
  logic    [2:0][2:0]          stage_count_option;

  record_t [1:0]               fetched;
  logic    [1:0]               fetch_count;
  logic    [1:0]               fetch_slot;
  logic    [1:0]               fetch_slot_second;
  logic    [8:0]               fetch_pointer;
  logic    [8:0]               available;
  logic    [2:0]               word_left;
  logic    [2:0][1:0]          fetch_option;
  logic    [2:0][8:0]          pointer_option;

  logic    [CHANNELS-1:0]      status_take;
  logic                        long_valid;
  logic    [2:0]               long_chan;
  logic    [1:0]               reads;
  logic                        pair_reads;
  logic                        pair_fits;
  logic                        third_apart;
  logic                        go_first;
  logic                        go_second;
  logic                        fire;
  logic    [1:0]               advance;
  logic    [2:0]               advance_select;
  logic    [1:0]               line_long;
  logic    [1:0]               line_go;
  logic    [1:0][2:0]          head_len;
  logic    [1:0][2:0]          line_chan;
  logic    [1:0][4:0]          line_entry;
  logic    [1:0][7:0]          line_tag;
  logic    [1:0][2:0]          line_len;
  logic    [1:0][3:0]          line_code;
  logic    [1:0]               line_poison;
  logic    [1:0][2:0]          cpl_chan;
  logic    [1:0][7:0]          cpl_id;
  logic    [1:0][1:0]          cpl_resp;
  word_t                       word_next;

  assign status_take = sts_valid & sts_ready;

  // window entries take the statuses of this edge. Every partition's entry
  // is compared before the channel is picked, since the statuses come late.
  for (genvar slot = 0; slot < WINDOW; slot++) begin : g_window
    logic [2:0]          chan;
    logic [CHANNELS-1:0] match;
    logic                hit;

    assign chan = window[slot].record.chan;

    for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_match
      assign match[channel] = status_take[channel] & (sts_entry[channel] == window[slot].record.entry) & (chan == 3'(channel));
    end

    assign hit = |match;

    // a status counts before the lost mark of mrst_n at the same edge. The
    // fields of an entry that is not ready are free, so they always take the
    // status fields, and a lost bit set from the compare stands in for them.
    always_comb begin
      window_seen[slot] = window[slot];
      window_seen[slot].ready = window[slot].ready | hit | mlost;
      window_seen[slot].lost = window[slot].lost | (~window[slot].ready & mlost & ~hit);
      if (~window[slot].ready) begin
        window_seen[slot].len = sts_len[chan];
        window_seen[slot].code = sts_code[chan];
        window_seen[slot].poison = sts_poison[chan];
      end
    end
  end

  // records entering from the stage take the answer of the status table and
  // any status or lost mark of this edge
  for (genvar port = 0; port < 2; port++) begin : g_arriving
    logic [2:0]          chan;
    logic [CHANNELS-1:0] match;
    logic                hit;

    assign chan = stage[port].chan;

    for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_match
      assign match[channel] = status_take[channel] & (sts_entry[channel] == stage[port].entry) & (chan == 3'(channel));
    end

    assign hit = |match;

    always_comb begin
      arriving[port].record = stage[port];
      arriving[port].ready = lookup_ready[port] | hit | mlost;
      arriving[port].lost = ~lookup_ready[port] & mlost & ~hit;
      if (lookup_ready[port]) begin
        arriving[port].len = lookup_len[port];
        arriving[port].code = lookup_code[port];
        arriving[port].poison = lookup_poison[port];
      end else begin
        arriving[port].len = sts_len[chan];
        arriving[port].code = sts_code[chan];
        arriving[port].poison = sts_poison[chan];
      end
    end
  end

  // release decision over the two heads. A lost line has length 0.
  for (genvar slot = 0; slot < 2; slot++) begin : g_head
    assign head_len[slot] = window[slot].lost ? 3'd0 : window[slot].len;
  end

  assign reads = 2'(head_len[0] != 3'd0) + 2'(head_len[1] != 3'd0);
  assign pair_fits = 4'(head_len[0]) + 4'(head_len[1]) <= 4'd4;
  assign pair_reads = ~(long_valid & (reads == 2'd2))
                    & ~((reads == 2'd2) & (window[0].record.chan == window[1].record.chan))
                    & ~(long_valid & (head_len[1] != 3'd0) & (window[1].record.chan == long_chan));

  // an empty third entry counts as one on the first line's channel, since a
  // record can enter at this edge and be ready in the next cycle
  assign third_apart = (head_len[0] <= 3'd2) | (window_valid[2] & (window[2].record.chan != window[0].record.chan));

  assign go_first = window_valid[0] & window[0].ready & credit_ok & ~hold
                  & ~(long_valid & (head_len[0] != 3'd0) & (window[0].record.chan == long_chan));
  assign go_second = go_first & window_valid[1] & window[1].ready & pair_fits & pair_reads & third_apart;

  // a word leaves with lines, or with completions alone
  assign fire = go_first | (cpl_head_valid[0] & credit_ok & ~hold);
  assign word_fire = fire;
  assign cpl_take = cpl_head_valid & {2{fire}};
  assign advance = 2'(go_first) + 2'(go_second);
  assign advance_select = {go_second, go_first & ~go_second, ~go_first};

  // released word
  assign line_go = {go_second, go_first};

  for (genvar line = 0; line < 2; line++) begin : g_word
    assign line_chan[line] = line_go[line] ? window[line].record.chan : '0;
    assign line_entry[line] = line_go[line] ? window[line].record.entry : '0;
    assign line_tag[line] = line_go[line] ? window[line].record.tag : '0;
    assign line_len[line] = line_go[line] ? head_len[line] : '0;
    assign line_code[line] = line_go[line] ? (window[line].lost ? CODE_LOST : window[line].code) : '0;
    assign line_poison[line] = line_go[line] & (window[line].poison | window[line].lost);
    assign cpl_chan[line] = cpl_take[line] ? cpl_head[line].chan : '0;
    assign cpl_id[line] = cpl_take[line] ? cpl_head[line].id : '0;
    assign cpl_resp[line] = cpl_take[line] ? cpl_head[line].resp : '0;
  end

  always_comb begin
    word_next.valid = fire;
    word_next.line_valid = line_go;
    word_next.chan = line_chan;
    word_next.entry = line_entry;
    word_next.len = line_len;
    word_next.code = line_code;
    word_next.poison = line_poison;
    word_next.tag = line_tag;
    word_next.cpl_valid = cpl_take;
    word_next.cpl_chan = cpl_chan;
    word_next.cpl_id = cpl_id;
    word_next.cpl_resp = cpl_resp;
  end

  for (genvar line = 0; line < 2; line++) begin : g_long
    assign line_long[line] = line_go[line] & (head_len[line] > 3'd2);
  end

  // the status table frees the entries of the released word one edge late,
  // like every other change it takes
  assign free_valid = word.line_valid;
  assign free_index[0] = {word.chan[0], word.entry[0]};
  assign free_index[1] = {word.chan[1], word.entry[1]};

  // absent lines and completions are zero in word_next, so only the valid
  // bits need the reset
  always_ff @(posedge lclk) begin
    word <= word_next;
    long_chan <= line_long[0] ? window[0].record.chan : window[1].record.chan;
    if (lrst) begin
      word.valid <= 1'b0;
      word.line_valid <= '0;
      word.cpl_valid <= '0;
      long_valid <= 1'b0;
      ev_lines <= '0;
      ev_poisoned <= '0;
    end else begin
      long_valid <= |line_long;
      ev_lines <= 2'(go_first) + 2'(go_second);
      ev_poisoned <= 2'(line_poison[0]) + 2'(line_poison[1]);
    end
  end

  // window and stage fill
  always_comb begin
    window_count = '0;
    for (int slot = 0; slot < WINDOW; slot++) begin
      window_count = window_count + 3'(window_valid[slot]);
    end
  end

  assign fetched[0] = ordmem_rdata[16*fetch_slot +: 16];
  assign fetch_slot_second = fetch_slot + 2'd1;
  assign fetched[1] = ordmem_rdata[16*fetch_slot_second +: 16];
  assign available = order_tail - fetch_pointer;
  assign word_left = 3'd4 - 3'(fetch_pointer[1:0]);

  // every shift of the window is prepared before the decision, which then
  // only selects one of three
  for (genvar shift = 0; shift < 3; shift++) begin : g_shift
    logic [WINDOW-1:0] left;
    logic [WINDOW-1:0] first_free;
    logic [WINDOW-1:0] second_free;
    logic [2:0]        kept;
    logic              enter_first;
    logic              enter_second;
    logic [1:0]        entering;
    logic [2:0]        stage_left;
    logic [3:0]        room;
    logic [1:0]        fetch_next;

    // the valid bits fill from slot 0, so the free slots follow from them
    assign left = window_valid >> shift;
    assign kept = window_count - 3'(shift);
    assign first_free = ~left & {left[WINDOW-2:0], 1'b1};
    assign second_free = ~left & {first_free[WINDOW-2:0], 1'b0};
    assign enter_first = (stage_count != 3'd0) & ~left[WINDOW-1];
    assign enter_second = (stage_count > 3'd1) & ~left[WINDOW-2];
    assign entering = {enter_first & enter_second, enter_first ^ enter_second};

    // slots kept, and the slots of the two arriving records
    assign keep_option[shift] = left;
    assign first_option[shift] = first_free & {WINDOW{stage_count != 3'd0}};
    assign second_option[shift] = second_free & {WINDOW{stage_count > 3'd1}};

    // stage, refilled from the macro output
    assign stage_left = stage_count - 3'(entering);
    assign stage_count_option[shift] = stage_left + 3'(fetch_count);

    always_comb begin
      stage_option[shift] = stage >> ($bits(record_t) * entering);
      for (int slot = 0; slot < STAGE; slot++) begin
        if ((3'(slot) == stage_left) & (fetch_count != 2'd0)) begin
          stage_option[shift][slot] = fetched[0];
        end
        if ((3'(slot) == stage_left + 3'd1) & (fetch_count == 2'd2)) begin
          stage_option[shift][slot] = fetched[1];
        end
      end
    end

    // prefetch reads. The records in the window, the stage and the macro
    // output stay within PREFETCH, which keeps the stage from overflowing.
    assign room = 4'(PREFETCH) - 4'(kept) - 4'(stage_count) - 4'(fetch_count);

    always_comb begin
      fetch_next = 2'd2;
      if (word_left < 3'd2) begin
        fetch_next = 2'd1;
      end
      if (available < 9'(fetch_next)) begin
        fetch_next = 2'(available);
      end
      if (room < 4'(fetch_next)) begin
        fetch_next = 2'(room);
      end
    end

    assign fetch_option[shift] = fetch_next;
    assign pointer_option[shift] = fetch_pointer + 9'(fetch_next);
  end

  // window refill, selected by the decision
  for (genvar slot = 0; slot < WINDOW; slot++) begin : g_refill
    logic  [2:0] from_window;
    logic  [2:0] from_first;
    logic  [2:0] from_second;
    slot_t [2:0] shifted;

    for (genvar shift = 0; shift < 3; shift++) begin : g_source
      assign from_window[shift] = advance_select[shift] & keep_option[shift][slot];
      assign from_first[shift] = advance_select[shift] & first_option[shift][slot];
      assign from_second[shift] = advance_select[shift] & second_option[shift][slot];
      if (slot + shift < WINDOW) begin : g_kept
        assign shifted[shift] = window_seen[slot+shift];
      end else begin : g_none
        assign shifted[shift] = '0;
      end
    end

    assign window_valid_next[slot] = |(from_window | from_first | from_second);
    assign window_next[slot] = (shifted[0] & {$bits(slot_t){from_window[0]}})
                             | (shifted[1] & {$bits(slot_t){from_window[1]}})
                             | (shifted[2] & {$bits(slot_t){from_window[2]}})
                             | (arriving[0] & {$bits(slot_t){|from_first}})
                             | (arriving[1] & {$bits(slot_t){|from_second}});
  end

  assign lookup_index[0] = {stage[0].chan, stage[0].entry};
  assign lookup_index[1] = {stage[1].chan, stage[1].entry};
  assign ordmem_ren = available != 9'd0;
  assign ordmem_raddr = fetch_pointer[7:2];

  // window, stage and record contents are used only under their valid bits
  // or counts, so they take no reset
  always_ff @(posedge lclk) begin
    window <= window_next;
    stage <= stage_option[advance];
    fetch_slot <= fetch_pointer[1:0];
    if (lrst) begin
      window_valid <= '0;
      stage_count <= '0;
      fetch_count <= '0;
      fetch_pointer <= '0;
    end else begin
      window_valid <= window_valid_next;
      stage_count <= stage_count_option[advance];
      fetch_count <= fetch_option[advance];
      fetch_pointer <= pointer_option[advance];
    end
  end

endmodule
