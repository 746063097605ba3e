module top_status
  import rpk_pkg::*;
(
  input  logic                     lclk,
  input  logic                     lrst,
  input  logic                     mlost,
  input  logic                     scan_en,

  // records as registered by top_order
  input  logic [1:0]               arrival_valid,
  input  logic [1:0][7:0]          arrival_index,
  output logic [1:0]               record_in_use,

  // statuses from the partitions
  input  logic [CHANNELS-1:0]      sts_valid,
  output logic [CHANNELS-1:0]      sts_ready,
  input  logic [CHANNELS-1:0][4:0] sts_entry,
  input  logic [CHANNELS-1:0][3:0] sts_code,
  input  logic [CHANNELS-1:0]      sts_poison,

  // release
  input  logic [1:0]               free_valid,
  input  logic [1:0][7:0]          free_index,
  input  logic [1:0][7:0]          lookup_index,
  output logic [1:0]               lookup_ready,
  output logic [1:0][2:0]          lookup_len,
  output logic [1:0][3:0]          lookup_code,
  output logic [1:0]               lookup_poison,

  // events
  output logic [3:0]               ev_orphans,
  output logic                     flag_orphan,
  output logic                     stale_any
);

  // line classes. The code fixes the length, and only RAW lines are
  // poisoned, so a line that has arrived is kept in three bits.
  localparam logic [2:0] CLASS_RAW = 3'd5;
  localparam logic [2:0] CLASS_POISONED = 3'd6;
  localparam logic [2:0] CLASS_LOST = 3'd7;

  logic [TABLE_ENTRIES-1:0]          expected;
  logic [TABLE_ENTRIES-1:0]          valid;
  logic [TABLE_ENTRIES-1:0]          stale;
  logic [TABLE_ENTRIES-1:0][2:0]     line_class;

  logic [TABLE_ENTRIES-1:0]          waiting;
  logic [TABLE_ENTRIES-1:0]          in_use;
  logic [TABLE_ENTRIES-1:0]          lost;
  logic [TABLE_ENTRIES-1:0]          status_hit;
  logic [TABLE_ENTRIES-1:0]          record_hit;
  logic [TABLE_ENTRIES-1:0]          free_hit;
  logic [TABLE_ENTRIES-1:0]          accept;
  logic [TABLE_ENTRIES-1:0]          mark_lost;

  logic [CHANNELS-1:0]               status_take;
  logic [CHANNELS-1:0]               status_seen;
  logic [CHANNELS-1:0][4:0]          status_entry;
  logic [CHANNELS-1:0][2:0]          status_class;
  logic [CHANNELS-1:0][ENTRIES-1:0]  status_select;
  logic [CHANNELS-1:0]               record_match;
  logic [1:0][TABLE_ENTRIES-1:0]     record_select;
  logic [1:0][TABLE_ENTRIES-1:0]     free_select;
  logic                              table_lrst;
  logic                              table_mlost;
  logic                              table_mlost_before;
  logic                              stale_clear;

  logic [CHANNELS-1:0]               orphan;
  logic [CHANNELS-1:0]               legal_drop;
  logic [CHANNELS-1:0]               orphan_seen;
  logic [CHANNELS-1:0]               legal_seen;

  // statuses are registered at the port, and the table follows statuses,
  // records, frees and both resets one edge late, so that their order is
  // kept. A status taken just before the lclk reset must still reach the
  // table, so these registers take no reset, and status_take is low during
  // the reset.
  assign sts_ready = {CHANNELS{~lrst}};
  assign status_take = sts_valid & sts_ready;

  always_ff @(posedge lclk) begin
    status_seen <= status_take;
    status_entry <= sts_entry;
    table_lrst <= lrst;
    table_mlost <= mlost;
    table_mlost_before <= table_mlost;
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_status
    always_ff @(posedge lclk) begin
      if (sts_poison[channel]) begin
        status_class[channel] <= CLASS_POISONED;
      end else if (sts_code[channel] == CODE_RAW) begin
        status_class[channel] <= CLASS_RAW;
      end else begin
        status_class[channel] <= sts_code[channel][2:0];
      end
    end

    assign status_select[channel] = status_seen[channel] ? (ENTRIES'(1) << status_entry[channel]) : '0;
    assign record_match[channel] = (arrival_valid[0] & (arrival_index[0] == {3'(channel), status_entry[channel]}))
                                 | (arrival_valid[1] & (arrival_index[1] == {3'(channel), status_entry[channel]}));
  end

  // records and frees
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign record_select[lane] = arrival_valid[lane] ? (TABLE_ENTRIES'(1) << arrival_index[lane]) : '0;
    assign record_in_use[lane] = in_use[arrival_index[lane]];
    assign free_select[lane] = free_valid[lane] ? (TABLE_ENTRIES'(1) << free_index[lane]) : '0;
  end

  // stale entries are freed when the lclk copy of mrst_n releases, not while
  // it is asserted, so that a late status popped before the partitions enter
  // reset still finds its entry stale
  assign stale_clear = table_mlost_before & ~table_mlost;

  // entries
  for (genvar index = 0; index < TABLE_ENTRIES; index++) begin : g_entry
    localparam int CHANNEL = index / ENTRIES;
    localparam int ENTRY = index % ENTRIES;

    logic       entry_clk;
    logic [2:0] class_in;
    logic [2:0] class_kept;

    assign waiting[index] = expected[index] & ~valid[index];
    assign in_use[index] = expected[index] | stale[index];
    assign status_hit[index] = status_select[CHANNEL][ENTRY];
    assign record_hit[index] = record_select[0][index] | record_select[1][index];
    assign free_hit[index] = free_select[0][index] | free_select[1][index];

    // a record and its status at one edge count in that order, and a status
    // counts before the lost mark of mrst_n at the same edge
    assign accept[index] = status_hit[index] & (waiting[index] | (record_hit[index] & ~in_use[index]));
    assign mark_lost[index] = table_mlost & waiting[index] & ~status_hit[index];

    always_ff @(posedge lclk) begin
      if (table_lrst) begin
        expected[index] <= 1'b0;
        valid[index] <= 1'b0;
      end else begin
        expected[index] <= (expected[index] & ~free_hit[index]) | (record_hit[index] & ~in_use[index]);
        valid[index] <= (valid[index] & ~free_hit[index]) | accept[index] | mark_lost[index];
      end
    end

    // the stale bit is set by the lclk reset rather than cleared by it,
    // because the read behind the entry is still in its controller. Only a
    // late status or the release of mrst_n ends it, and at power-up the
    // overlap of both resets clears it.
    always_ff @(posedge lclk) begin
      stale[index] <= ((stale[index] & ~status_hit[index]) | (table_lrst & waiting[index])) & ~stale_clear;
    end

    // the class is read only while valid is set, so it needs no reset
    assign class_in = accept[index] ? status_class[CHANNEL] : CLASS_LOST;

    rpk_clkgate u_gate (
      .clk        (lclk),
      .enable     (accept[index] | mark_lost[index]),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      class_kept <= class_in;
    end

    assign line_class[index] = class_kept;
    assign lost[index] = valid[index] & (class_kept == CLASS_LOST);
  end

  assign stale_any = |stale;

  // window lookups. A record that enters the window has its entry expected,
  // so the table answers as it will stand after this edge: a registered
  // status for the entry makes it valid, and a lost mark makes it lost.
  for (genvar port = 0; port < 2; port++) begin : g_lookup
    logic [TABLE_ENTRIES-1:0] select;
    logic                     table_valid;
    logic [2:0]               table_class;
    logic [2:0]               chan;
    logic                     pending;
    logic [2:0]               found;

    assign select = TABLE_ENTRIES'(1) << lookup_index[port];
    assign table_valid = |(select & valid);

    always_comb begin
      table_class = '0;
      for (int index = 0; index < TABLE_ENTRIES; index++) begin
        table_class = table_class | (line_class[index] & {3{select[index]}});
      end
    end

    assign chan = lookup_index[port][7:5];
    assign pending = status_seen[chan] & (status_entry[chan] == lookup_index[port][4:0]);
    assign lookup_ready[port] = table_valid | pending | table_mlost;
    assign found = table_valid ? table_class : (table_mlost & ~pending) ? CLASS_LOST : status_class[chan];

    always_comb begin
      lookup_poison[port] = 1'b0;
      case (found)
        3'd0: begin
          lookup_len[port] = 3'd0;
          lookup_code[port] = CODE_ZERO;
        end
        3'd1: begin
          lookup_len[port] = 3'd1;
          lookup_code[port] = CODE_REPEAT;
        end
        3'd2: begin
          lookup_len[port] = 3'd1;
          lookup_code[port] = CODE_DELTA8;
        end
        3'd3: begin
          lookup_len[port] = 3'd2;
          lookup_code[port] = CODE_DELTA16;
        end
        3'd4: begin
          lookup_len[port] = 3'd3;
          lookup_code[port] = CODE_DELTA32;
        end
        CLASS_RAW: begin
          lookup_len[port] = 3'd4;
          lookup_code[port] = CODE_RAW;
        end
        CLASS_POISONED: begin
          lookup_len[port] = 3'd4;
          lookup_code[port] = CODE_RAW;
          lookup_poison[port] = 1'b1;
        end
        default: begin
          lookup_len[port] = 3'd0;
          lookup_code[port] = CODE_LOST;
          lookup_poison[port] = 1'b1;
        end
      endcase
    end
  end

  // orphans, from the entry that each status names
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic [ENTRIES-1:0] waiting_row;
    logic [ENTRIES-1:0] in_use_row;
    logic [ENTRIES-1:0] stale_row;
    logic [ENTRIES-1:0] lost_row;

    assign waiting_row = waiting[ENTRIES*channel +: ENTRIES];
    assign in_use_row = in_use[ENTRIES*channel +: ENTRIES];
    assign stale_row = stale[ENTRIES*channel +: ENTRIES];
    assign lost_row = lost[ENTRIES*channel +: ENTRIES];
    assign orphan[channel] = status_seen[channel]
                           & ~(waiting_row[status_entry[channel]] | (record_match[channel] & ~in_use_row[status_entry[channel]]));

    // a status popped around an mrst_n may find its entry stale, lost, or
    // free while mrst_n is still asserted. It is counted but leaves the flag
    // clear.
    assign legal_drop[channel] = stale_row[status_entry[channel]]
                               | lost_row[status_entry[channel]]
                               | (table_mlost & ~in_use_row[status_entry[channel]]);
  end

  always_ff @(posedge lclk) begin
    if (table_lrst) begin
      orphan_seen <= '0;
      legal_seen <= '0;
    end else begin
      orphan_seen <= orphan;
      legal_seen <= legal_drop;
    end
  end

  assign flag_orphan = |(orphan_seen & ~legal_seen);

  always_comb begin
    ev_orphans = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      ev_orphans = ev_orphans + 4'(orphan_seen[channel]);
    end
  end

endmodule
