`timescale 1ns/1ps

module rpk_tb;
  import rpk_pkg::*;

  localparam int VECTORS_MAX = 1024;
  localparam int TAGS = 256;
  localparam int BUFFERS = 16;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam realtime SAMPLE_DELAY = 0.1;
  localparam realtime LATE_DRIVE_DELAY = 0.8;
  localparam int READY_SLACK_CYCLES = 4;

  localparam int ISSUE_RAW_ROTATE = 0;
  localparam int ISSUE_MIXED = 1;
  localparam int ISSUE_VECTORS = 2;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_RESP = 1;
  localparam int FAULT_EARLY_LAST = 2;
  localparam int FAULT_NO_LAST = 3;
  localparam int FAULT_INTERLEAVE = 4;

  localparam int NEVER_LOST = 0;
  localparam int MAYBE_LOST = 1;
  localparam int MUST_BE_LOST = 2;

  localparam int RATE_STEADY = 0;
  localparam int RATE_WAIT_IDLE = 1;
  localparam int RATE_SWITCHING = 2;
  localparam int RATE_WAIT_RESUME = 3;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATE = 12'h004;
  localparam logic [11:0] ADDR_ERROR = 12'h008;
  localparam logic [11:0] ADDR_LINES = 12'h010;
  localparam logic [11:0] ADDR_POISONED = 12'h014;
  localparam logic [11:0] ADDR_ORPHANS = 12'h018;
  localparam logic [11:0] ADDR_COMPLETIONS = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h52504B31;

  localparam logic [3:0] ERROR_DUP_RECORD = 4'b0010;
  localparam logic [3:0] ERROR_ORPHAN = 4'b0100;
  localparam logic [3:0] ERROR_CREDIT_OVERFLOW = 4'b1000;

  // run control
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  real watchdog_ns = 30000.0;
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (failures == 8) begin
      $display("BENCH FAIL stopped after %0d errors", failures);
      $finish;
    end
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // clocks
  logic lclk_f = 1'b0;
  logic lclk_r = 1'b0;
  logic mclk_f = 1'b0;
  logic mclk_r = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  real lclk_f_half = 0.5;
  real lclk_r_half = 1.0;
  real mclk_f_half = 0.625;
  real mclk_r_half = 0.8335;
  real pclk_half = 5.0;
  real scan_clk_half = 5.0;

  // resets, rate change and test pins
  logic lrst_n = 1'b0;
  logic mrst_n = 1'b0;
  logic prst_n = 1'b0;
  logic rate_req = 1'b0;
  logic rate_sel = 1'b0;
  logic rate_done = 1'b0;
  wire rate_idle;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  wire [TOP_SCAN_CHAINS-1:0] scan_out;

  // channel ports
  logic [7:0] ch_rvalid = '0;
  wire [7:0] ch_rready;
  logic [4:0] ch_rid [8];
  logic [127:0] ch_rdata [8];
  logic [1:0] ch_rresp [8];
  logic [7:0] ch_rlast = '0;
  logic [7:0] ch_bvalid = '0;
  wire [7:0] ch_bready;
  logic [7:0] ch_bid [8];
  logic [1:0] ch_bresp [8];

  // order, flit and credit ports
  logic [1:0] ord_valid = '0;
  logic [15:0] ord_tag = '0;
  logic [5:0] ord_chan = '0;
  logic [9:0] ord_entry = '0;
  wire ord_ready;
  wire flit_valid;
  wire [511:0] flit_data;
  wire [1:0] flit_line_valid;
  wire [15:0] flit_line_tag;
  wire [5:0] flit_line_len;
  wire [7:0] flit_line_code;
  wire [1:0] flit_line_poison;
  wire [1:0] flit_cpl_valid;
  wire [5:0] flit_cpl_chan;
  wire [15:0] flit_cpl_id;
  wire [3:0] flit_cpl_resp;
  logic flit_credit = 1'b0;

  // apb
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  rpk_top dut (
    .lclk_f      (lclk_f),
    .lclk_r      (lclk_r),
    .mclk_f      (mclk_f),
    .mclk_r      (mclk_r),
    .pclk        (pclk),
    .scan_clk    (scan_clk),
    .lrst_n      (lrst_n),
    .mrst_n      (mrst_n),
    .prst_n      (prst_n),
    .rate_req    (rate_req),
    .rate_sel    (rate_sel),
    .rate_done   (rate_done),
    .rate_idle   (rate_idle),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .ch0_rvalid  (ch_rvalid[0]),
    .ch0_rready  (ch_rready[0]),
    .ch0_rid     (ch_rid[0]),
    .ch0_rdata   (ch_rdata[0]),
    .ch0_rresp   (ch_rresp[0]),
    .ch0_rlast   (ch_rlast[0]),
    .ch0_bvalid  (ch_bvalid[0]),
    .ch0_bready  (ch_bready[0]),
    .ch0_bid     (ch_bid[0]),
    .ch0_bresp   (ch_bresp[0]),
    .ch1_rvalid  (ch_rvalid[1]),
    .ch1_rready  (ch_rready[1]),
    .ch1_rid     (ch_rid[1]),
    .ch1_rdata   (ch_rdata[1]),
    .ch1_rresp   (ch_rresp[1]),
    .ch1_rlast   (ch_rlast[1]),
    .ch1_bvalid  (ch_bvalid[1]),
    .ch1_bready  (ch_bready[1]),
    .ch1_bid     (ch_bid[1]),
    .ch1_bresp   (ch_bresp[1]),
    .ch2_rvalid  (ch_rvalid[2]),
    .ch2_rready  (ch_rready[2]),
    .ch2_rid     (ch_rid[2]),
    .ch2_rdata   (ch_rdata[2]),
    .ch2_rresp   (ch_rresp[2]),
    .ch2_rlast   (ch_rlast[2]),
    .ch2_bvalid  (ch_bvalid[2]),
    .ch2_bready  (ch_bready[2]),
    .ch2_bid     (ch_bid[2]),
    .ch2_bresp   (ch_bresp[2]),
    .ch3_rvalid  (ch_rvalid[3]),
    .ch3_rready  (ch_rready[3]),
    .ch3_rid     (ch_rid[3]),
    .ch3_rdata   (ch_rdata[3]),
    .ch3_rresp   (ch_rresp[3]),
    .ch3_rlast   (ch_rlast[3]),
    .ch3_bvalid  (ch_bvalid[3]),
    .ch3_bready  (ch_bready[3]),
    .ch3_bid     (ch_bid[3]),
    .ch3_bresp   (ch_bresp[3]),
    .ch4_rvalid  (ch_rvalid[4]),
    .ch4_rready  (ch_rready[4]),
    .ch4_rid     (ch_rid[4]),
    .ch4_rdata   (ch_rdata[4]),
    .ch4_rresp   (ch_rresp[4]),
    .ch4_rlast   (ch_rlast[4]),
    .ch4_bvalid  (ch_bvalid[4]),
    .ch4_bready  (ch_bready[4]),
    .ch4_bid     (ch_bid[4]),
    .ch4_bresp   (ch_bresp[4]),
    .ch5_rvalid  (ch_rvalid[5]),
    .ch5_rready  (ch_rready[5]),
    .ch5_rid     (ch_rid[5]),
    .ch5_rdata   (ch_rdata[5]),
    .ch5_rresp   (ch_rresp[5]),
    .ch5_rlast   (ch_rlast[5]),
    .ch5_bvalid  (ch_bvalid[5]),
    .ch5_bready  (ch_bready[5]),
    .ch5_bid     (ch_bid[5]),
    .ch5_bresp   (ch_bresp[5]),
    .ch6_rvalid  (ch_rvalid[6]),
    .ch6_rready  (ch_rready[6]),
    .ch6_rid     (ch_rid[6]),
    .ch6_rdata   (ch_rdata[6]),
    .ch6_rresp   (ch_rresp[6]),
    .ch6_rlast   (ch_rlast[6]),
    .ch6_bvalid  (ch_bvalid[6]),
    .ch6_bready  (ch_bready[6]),
    .ch6_bid     (ch_bid[6]),
    .ch6_bresp   (ch_bresp[6]),
    .ch7_rvalid  (ch_rvalid[7]),
    .ch7_rready  (ch_rready[7]),
    .ch7_rid     (ch_rid[7]),
    .ch7_rdata   (ch_rdata[7]),
    .ch7_rresp   (ch_rresp[7]),
    .ch7_rlast   (ch_rlast[7]),
    .ch7_bvalid  (ch_bvalid[7]),
    .ch7_bready  (ch_bready[7]),
    .ch7_bid     (ch_bid[7]),
    .ch7_bresp   (ch_bresp[7]),
    .ord_valid   (ord_valid),
    .ord_tag     (ord_tag),
    .ord_chan    (ord_chan),
    .ord_entry   (ord_entry),
    .ord_ready   (ord_ready),
    .flit_valid  (flit_valid),
    .flit_data   (flit_data),
    .flit_line_valid (flit_line_valid),
    .flit_line_tag   (flit_line_tag),
    .flit_line_len   (flit_line_len),
    .flit_line_code  (flit_line_code),
    .flit_line_poison(flit_line_poison),
    .flit_cpl_valid  (flit_cpl_valid),
    .flit_cpl_chan   (flit_cpl_chan),
    .flit_cpl_id     (flit_cpl_id),
    .flit_cpl_resp   (flit_cpl_resp),
    .flit_credit (flit_credit),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // clock muxes of the controllers (0 to 7) and of the link layer (8)
  wire [8:0] side_clk;
  wire [1:0] side_leg [9];
  int side_stages [9];
  // with test_mode high the controllers, the link layer and the apb master run on scan_clk like the block
  wire [7:0] ctrl_mclk = test_mode ? {8{scan_clk}} : side_clk[7:0];
  wire link_lclk = test_mode ? scan_clk : side_clk[8];
  wire apb_clk = test_mode ? scan_clk : pclk;

  for (genvar m = 0; m < 9; m++) begin : g_mux
    if (m < 8) begin : g_ctrl
      tb_clkmux u_mux (
        .clk0   (mclk_f),
        .clk1   (mclk_r),
        .select (rate_sel),
        .stages (side_stages[m]),
        .clk_out(side_clk[m]),
        .leg_on (side_leg[m])
      );
    end else begin : g_link
      tb_clkmux u_mux (
        .clk0   (lclk_f),
        .clk1   (lclk_r),
        .select (rate_sel),
        .stages (side_stages[m]),
        .clk_out(side_clk[m]),
        .leg_on (side_leg[m])
      );
    end
  end

  // mux output pulses, high and low, against half the faster input period
  realtime last_side_edge [9];
  realtime shortest_pulse [9];

  for (genvar m = 0; m < 9; m++) begin : g_pulse
    always @(side_clk[m]) begin
      realtime width;
      realtime limit;
      limit = (m < 8) ? mclk_f_half : lclk_f_half;
      if (last_side_edge[m] >= 0.0) begin
        width = $realtime - last_side_edge[m];
        if (width < shortest_pulse[m]) begin
          shortest_pulse[m] = width;
        end
        if (width < limit - 0.002) begin
          fail($sformatf("%s mux output pulse of %0.3f ns, shorter than %0.3f ns",
                         (m < 8) ? $sformatf("controller %0d", m) : "link layer", width, limit));
        end
      end
      last_side_edge[m] = $realtime;
    end
  end

  // line vectors from the reference model
  logic [1031:0] vectors [VECTORS_MAX];
  int vector_count = 0;
  int length_vectors [5][VECTORS_MAX];
  int length_count [5];

  function automatic logic [511:0] vector_line(int index);
    return vectors[index][511:0];
  endfunction

  task automatic load_vectors();
    string path;
    path = $sformatf("tests/cases/lines_bc%0d.hex", BASE_CANDIDATES);
    for (int i = 0; i < VECTORS_MAX; i++) begin
      vectors[i] = '1;
    end
    for (int length = 0; length <= 4; length++) begin
      length_count[length] = 0;
    end
    $readmemh(path, vectors);
    for (int i = 0; i < VECTORS_MAX; i++) begin
      int length;
      if (vectors[i][1031:1028] == 4'hF && vectors[i][1027:1024] == 4'hF) begin
        break;
      end
      length = int'(vectors[i][1027:1024]);
      if (length > 4) begin
        fail($sformatf("vector %0d of %s has length %0d", i, path, length));
        break;
      end
      length_vectors[length][length_count[length]] = i;
      length_count[length]++;
      vector_count++;
    end
    for (int length = 0; length <= 4; length++) begin
      if (length_count[length] == 0) begin
        fail($sformatf("%s has no vector of length %0d", path, length));
      end
    end
  endtask

  function automatic int pick_vector(int length);
    return length_vectors[length][$urandom % length_count[length]];
  endfunction

  // reads, beats and completions
  typedef struct packed {
    logic [7:0]  tag;
    logic [2:0]  chan;
    logic [4:0]  entry;
    logic [9:0]  vector;
    logic [15:0] epoch;
    logic        orphan;
    logic [63:0] ready_ps;
  } read_t;

  typedef struct packed {
    logic [2:0]   chan;
    logic [4:0]   rid;
    logic [127:0] data;
    logic [1:0]   resp;
    logic         last;
    logic         closes;
    read_t        close_read;
    logic         frees;
    read_t        free_read;
  } beat_t;

  typedef struct packed {
    logic [2:0] chan;
    logic [7:0] id;
    logic [1:0] resp;
    logic       optional;
  } response_t;

  // one queue for all channels, since this verilator mishandles arrays of queues
  read_t read_queue [$];
  beat_t beat_queue [$];
  response_t response_queue [$];
  response_t completions_expected [$];

  function automatic int first_read(int chan);
    foreach (read_queue[i]) begin
      if (int'(read_queue[i].chan) == chan) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int last_read(int chan);
    for (int i = read_queue.size() - 1; i >= 0; i--) begin
      if (int'(read_queue[i].chan) == chan) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int first_beat(int chan);
    foreach (beat_queue[i]) begin
      if (int'(beat_queue[i].chan) == chan) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int first_response(int chan);
    foreach (response_queue[i]) begin
      if (int'(response_queue[i].chan) == chan) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int response_count(int chan);
    int count;
    count = 0;
    foreach (response_queue[i]) begin
      if (int'(response_queue[i].chan) == chan) begin
        count++;
      end
    end
    return count;
  endfunction

  // scoreboard, per tag
  logic [511:0] expect_granules [TAGS];
  logic [3:0] expect_code [TAGS];
  logic [2:0] expect_len [TAGS];
  logic expect_poison [TAGS];
  int expect_lost [TAGS];
  bit line_done [TAGS];
  realtime line_done_at [TAGS];
  int tag_chan [TAGS];
  int tag_entry [TAGS];
  int tag_vectors [TAGS];
  int order_queue [$];
  int free_tags [$];
  int epoch = 0;

  // entries, per channel
  bit entry_busy [8][32];
  bit entry_pending [8][32];
  realtime entry_reserved_until [8][32];
  int outstanding [8];
  int next_entry [8];

  // reads in the controllers, and those of them issued before the last lrst_n
  int reads_in_ctrl = 0;
  int old_reads_pending = 0;

  // what the bench has seen leave, since the last lrst_n
  int lines_out = 0;
  int poisoned_out = 0;
  int lost_out = 0;
  int completions_out = 0;
  int words_out = 0;
  int orphans_min = 0;
  int orphans_max = 0;
  logic [3:0] flags_expected = '0;
  int last_out_chan = -1;
  int empty_ready_cycles = 0;
  int empty_cycles = 0;
  int cpl_only_words = 0;
  realtime ready_lag_ns = 25.0;

  // link layer settings
  bit link_active = 1'b0;
  bit issue_enable = 1'b0;
  int issue_mode = ISSUE_RAW_ROTATE;
  int issue_remaining = -1;
  int per_channel_limit = 24;
  int total_limit = 192;
  int records_per_cycle = 2;
  bit records_paired = 1'b0;
  bit credits_enable = 1'b1;
  int buffer_hold_min = 1;
  int buffer_hold_max = 2;
  int issued = 0;

  // controller settings
  int latency_min_ns = 20;
  int latency_max_ns = 60;
  bit in_order = 1'b0;
  int gap_percent = 0;
  int fault_percent = 0;
  int response_percent = 0;
  int response_error_percent = 10;
  bit read_hold = 1'b0;
  bit response_after_reset = 1'b0;
  int faults_made [5];
  int response_serial [8];

  // short bursts back to back: one beat each, or runs of short_run bursts of one beat and then of three
  bit short_active = 1'b0;
  int short_run = 0;
  int short_count [8];
  int ctrl_cycle [8];
  int short_beats [8];
  int short_lines [8];
  int short_first_cycle [8];
  int short_last_cycle [8];

  // link layer state
  int link_cycle = 0;
  int buffers_used = 0;
  int buffer_free_cycle [$];
  int pending_credits = 0;
  int extra_credits = 0;
  int block_credits = 0;
  int lrst_edges = 0;
  bit wait_ready_after_reset = 1'b0;
  int ready_rise_cycle = -1;
  bit first_cycle_record = 1'b0;
  bit first_cycle_credit = 1'b0;
  int rotate_channel = 0;
  int next_vector [8];
  int last_issue_chan = -1;
  bit choice_valid = 1'b0;
  int choice_chan = 0;
  int choice_vector = 0;
  int pattern_chan [$];
  int pattern_length [$];

  // records that a test sends itself
  typedef struct packed {
    logic [1:0] lanes;
    logic       overflow;
    logic [1:0] taken;
    logic [1:0][2:0] chan;
    logic [1:0][4:0] entry;
    logic [1:0][7:0] tag;
    logic [1:0][9:0] vector;
  } special_t;

  special_t special_records [$];

  // rate change
  int rate_state = RATE_STEADY;
  bit rate_request = 1'b0;
  bit rate_target = 1'b0;
  bit switch_window = 1'b0;
  int rate_timer = 0;
  int idle_cycles = 0;
  int rate_changes = 0;
  bit rate_idle_seen = 1'b0;

  function automatic bit entry_free(int chan, int entry);
    return !entry_busy[chan][entry] && !entry_pending[chan][entry]
           && entry_reserved_until[chan][entry] <= $realtime;
  endfunction

  function automatic int find_entry(int chan);
    for (int step = 0; step < 32; step++) begin
      int entry;
      entry = (next_entry[chan] + step) % 32;
      if (entry_free(chan, entry)) begin
        next_entry[chan] = (entry + 1) % 32;
        return entry;
      end
    end
    return -1;
  endfunction

  function automatic read_t make_read(int tag, int chan, int entry, int vector, bit orphan);
    read_t read;
    int latency;
    latency = random_range(latency_min_ns, latency_max_ns);
    read.tag = 8'(tag);
    read.chan = 3'(chan);
    read.entry = 5'(entry);
    read.vector = 10'(vector);
    read.epoch = 16'(epoch);
    read.orphan = orphan;
    read.ready_ps = 64'(longint'($realtime * 1000.0)) + 64'(latency * 1000);
    if (in_order && last_read(chan) >= 0 && read_queue[last_read(chan)].ready_ps > read.ready_ps) begin
      read.ready_ps = read_queue[last_read(chan)].ready_ps;
    end
    return read;
  endfunction

  // a taken record: the line is expected, and the read goes to its controller
  function automatic void record_taken(int tag, int chan, int entry, int vector);
    expect_code[tag] = vectors[vector][1031:1028];
    expect_len[tag] = vectors[vector][1026:1024];
    expect_granules[tag] = vectors[vector][1023:512];
    expect_poison[tag] = 1'b0;
    expect_lost[tag] = NEVER_LOST;
    line_done[tag] = 1'b0;
    tag_chan[tag] = chan;
    tag_entry[tag] = entry;
    tag_vectors[tag] = vector;
    order_queue.push_back(tag);
    outstanding[chan]++;
    entry_busy[chan][entry] = 1'b1;
    if (!mrst_n) begin
      // the controller is in reset and never returns it
      expect_lost[tag] = MUST_BE_LOST;
    end else begin
      read_queue.push_back(make_read(tag, chan, entry, vector, 1'b0));
      entry_pending[chan][entry] = 1'b1;
      reads_in_ctrl++;
    end
  endfunction

  // a burst that no record asked for, whose entry then stays unused until its status has surely arrived
  function automatic void send_orphan(int chan, int entry, int vector);
    read_queue.push_back(make_read(0, chan, entry, vector, 1'b1));
    entry_pending[chan][entry] = 1'b1;
    orphans_min++;
    orphans_max++;
    flags_expected |= ERROR_ORPHAN;
  endfunction

  function automatic void make_poisoned(int tag, logic [511:0] data);
    expect_code[tag] = CODE_RAW;
    expect_len[tag] = 3'd4;
    expect_granules[tag] = data;
    expect_poison[tag] = 1'b1;
  endfunction

  function automatic void line_closed(read_t read);
    if (read.orphan) begin
      entry_reserved_until[read.chan][read.entry] = $realtime + 400.0;
    end else if (int'(read.epoch) == epoch) begin
      line_done[read.tag] = 1'b1;
      line_done_at[read.tag] = $realtime;
      if (!mrst_n && expect_lost[read.tag] == MUST_BE_LOST) begin
        expect_lost[read.tag] = MAYBE_LOST;
        orphans_max++;
      end
    end
  endfunction

  function automatic void read_freed(read_t read);
    entry_pending[read.chan][read.entry] = 1'b0;
    if (!read.orphan) begin
      reads_in_ctrl--;
      if (int'(read.epoch) != epoch && old_reads_pending > 0) begin
        old_reads_pending--;
      end
    end
  endfunction

  // channel controllers
  function automatic beat_t make_beat(read_t read, int index, logic [511:0] data);
    beat_t beat;
    beat = '0;
    beat.chan = read.chan;
    beat.rid = read.entry;
    beat.data = data[128*index +: 128];
    beat.resp = RESP_OKAY;
    return beat;
  endfunction

  function automatic bit read_is_ready(read_t read);
    return read.ready_ps <= 64'(longint'($realtime * 1000.0));
  endfunction

  function automatic int pick_ready_read(int chan);
    int ready [$];
    if (in_order) begin
      int first;
      first = first_read(chan);
      return (first >= 0 && read_is_ready(read_queue[first])) ? first : -1;
    end
    foreach (read_queue[i]) begin
      if (int'(read_queue[i].chan) == chan && read_is_ready(read_queue[i])) begin
        ready.push_back(i);
      end
    end
    if (ready.size() == 0) begin
      return -1;
    end
    return ready[$urandom % ready.size()];
  endfunction

  function automatic void queue_line_beats(int chan, read_t read, int beats, bit last_at_end);
    logic [511:0] data;
    data = vector_line(int'(read.vector));
    for (int k = 0; k < beats; k++) begin
      beat_t beat;
      beat = make_beat(read, k, data);
      if (k == beats - 1) begin
        beat.last = last_at_end;
        beat.closes = 1'b1;
        beat.close_read = read;
        beat.frees = last_at_end;
        beat.free_read = read;
      end
      beat_queue.push_back(beat);
    end
  endfunction

  function automatic void start_burst(int chan);
    int index;
    int fault;
    int forced_beats;
    read_t read;
    logic [511:0] data;
    logic [511:0] received;

    index = pick_ready_read(chan);
    if (index < 0) begin
      return;
    end
    read = read_queue[index];
    read_queue.delete(index);
    data = vector_line(int'(read.vector));

    fault = FAULT_NONE;
    forced_beats = 0;
    if (!read.orphan && int'(read.epoch) == epoch && short_active) begin
      fault = FAULT_EARLY_LAST;
      forced_beats = (short_run > 0 && short_count[chan] % (2 * short_run) >= short_run) ? 3 : 1;
      short_count[chan]++;
      short_lines[chan]++;
    end else if (!read.orphan && int'(read.epoch) == epoch && chance(fault_percent)) begin
      fault = random_range(FAULT_RESP, FAULT_INTERLEAVE);
    end

    case (fault)
      FAULT_RESP: begin
        int bad_beat;
        bad_beat = random_range(0, 3);
        queue_line_beats(chan, read, 4, 1'b1);
        beat_queue[beat_queue.size() - 4 + bad_beat].resp = chance(50) ? 2'b10 : 2'b11;
        make_poisoned(int'(read.tag), data);
      end

      FAULT_EARLY_LAST: begin
        int beats;
        beats = (forced_beats > 0) ? forced_beats : random_range(1, 3);
        queue_line_beats(chan, read, beats, 1'b1);
        received = '0;
        received[0 +: 128] = data[0 +: 128];
        if (beats > 1) received[128 +: 128] = data[128 +: 128];
        if (beats > 2) received[256 +: 128] = data[256 +: 128];
        make_poisoned(int'(read.tag), received);
      end

      FAULT_NO_LAST: begin
        int extra;
        extra = random_range(1, 2);
        queue_line_beats(chan, read, 4, 1'b0);
        for (int k = 0; k < extra; k++) begin
          beat_t beat;
          beat = '0;
          beat.chan = read.chan;
          beat.rid = read.entry;
          beat.data = {$urandom, $urandom, $urandom, $urandom};
          beat.resp = RESP_OKAY;
          beat.last = (k == extra - 1);
          beat.frees = (k == extra - 1);
          beat.free_read = read;
          beat_queue.push_back(beat);
        end
        make_poisoned(int'(read.tag), data);
      end

      FAULT_INTERLEAVE: begin
        int other;
        int beats;
        read_t second;
        other = -1;
        foreach (read_queue[i]) begin
          if (int'(read_queue[i].chan) == chan && !read_queue[i].orphan && int'(read_queue[i].epoch) == epoch
              && read_is_ready(read_queue[i])) begin
            other = i;
            break;
          end
        end
        if (other < 0) begin
          // no second burst to interleave with, so the line goes out whole
          queue_line_beats(chan, read, 4, 1'b1);
          fault = FAULT_NONE;
        end else begin
          second = read_queue[other];
          read_queue.delete(other);
          beats = random_range(1, 3);
          for (int k = 0; k < beats; k++) begin
            beat_queue.push_back(make_beat(read, k, data));
          end
          queue_line_beats(chan, second, 4, 1'b1);
          // the first beat of the second burst closes the open line
          beat_queue[beat_queue.size() - 4].closes = 1'b1;
          beat_queue[beat_queue.size() - 4].close_read = read;
          beat_queue[beat_queue.size() - 4].frees = 1'b1;
          beat_queue[beat_queue.size() - 4].free_read = read;
          received = '0;
          received[0 +: 128] = data[0 +: 128];
          if (beats > 1) received[128 +: 128] = data[128 +: 128];
          if (beats > 2) received[256 +: 128] = data[256 +: 128];
          make_poisoned(int'(read.tag), received);
        end
      end

      default: begin
        queue_line_beats(chan, read, 4, 1'b1);
      end
    endcase
    faults_made[fault]++;
  endfunction

  function automatic void beat_taken(int chan);
    beat_t beat;
    int index;
    index = first_beat(chan);
    if (index < 0) begin
      fail($sformatf("channel %0d: beat taken with none offered", chan));
      return;
    end
    beat = beat_queue[index];
    beat_queue.delete(index);
    if (beat.closes) begin
      line_closed(beat.close_read);
    end
    if (beat.frees) begin
      read_freed(beat.free_read);
    end
  endfunction

  function automatic void response_taken(int chan);
    response_t response;
    int index;
    index = first_response(chan);
    if (index < 0) begin
      fail($sformatf("channel %0d: write response taken with none offered", chan));
      return;
    end
    response = response_queue[index];
    response_queue.delete(index);
    // one taken around a reset may be dropped in the top
    response.optional = !lrst_n || !mrst_n;
    completions_expected.push_back(response);
  endfunction

  function automatic void controller_reset(int chan);
    for (int i = read_queue.size() - 1; i >= 0; i--) begin
      read_t read;
      read = read_queue[i];
      if (int'(read.chan) != chan) begin
        continue;
      end
      entry_pending[chan][read.entry] = 1'b0;
      if (read.orphan) begin
        orphans_min = (orphans_min > 0) ? orphans_min - 1 : 0;
      end else begin
        reads_in_ctrl--;
        if (int'(read.epoch) != epoch && old_reads_pending > 0) begin
          old_reads_pending--;
        end
      end
      read_queue.delete(i);
    end
    for (int i = beat_queue.size() - 1; i >= 0; i--) begin
      if (int'(beat_queue[i].chan) == chan) begin
        if (beat_queue[i].frees) begin
          read_freed(beat_queue[i].free_read);
        end
        beat_queue.delete(i);
      end
    end
    for (int i = response_queue.size() - 1; i >= 0; i--) begin
      if (int'(response_queue[i].chan) == chan) begin
        response_queue.delete(i);
      end
    end
    ch_rvalid[chan] = 1'b0;
    ch_rlast[chan] = 1'b0;
    ch_bvalid[chan] = 1'b0;
  endfunction

  int ctrl_reset_edges [8];
  int ctrl_lrst_edges [8];
  bit ctrl_was_reset [8];

  function automatic void controller_step(int chan, bit rready_seen, bit bready_seen);
    // transfers at the edge just passed
    ctrl_cycle[chan]++;
    if (ch_rvalid[chan] && rready_seen) begin
      beat_taken(chan);
      ch_rvalid[chan] = 1'b0;
      if (short_active) begin
        if (short_beats[chan] == 0) begin
          short_first_cycle[chan] = ctrl_cycle[chan];
        end
        short_last_cycle[chan] = ctrl_cycle[chan];
        short_beats[chan]++;
      end
    end
    if (ch_bvalid[chan] && bready_seen) begin
      response_taken(chan);
      ch_bvalid[chan] = 1'b0;
    end

    // the top's lclk reset holds the partition's ports a few mclk edges after the pin falls
    if (!lrst_n && link_active) begin
      ctrl_lrst_edges[chan]++;
      if (ctrl_lrst_edges[chan] > 10 && (rready_seen || bready_seen)) begin
        fail($sformatf("channel %0d: ready high %0d mclk edges into lrst_n", chan, ctrl_lrst_edges[chan]));
      end
    end else begin
      ctrl_lrst_edges[chan] = 0;
    end

    if (!mrst_n) begin
      controller_reset(chan);
      ctrl_reset_edges[chan]++;
      ctrl_was_reset[chan] = 1'b1;
      if (ctrl_reset_edges[chan] > 4 && (rready_seen || bready_seen)) begin
        fail($sformatf("channel %0d: ready high %0d mclk edges into mrst_n", chan, ctrl_reset_edges[chan]));
      end
      return;
    end
    ctrl_reset_edges[chan] = 0;

    if (switch_window && (rready_seen || bready_seen)) begin
      fail($sformatf("channel %0d: rready %0b bready %0b while the clocks switch", chan, rready_seen, bready_seen));
    end

    // read data, held until taken
    if (!ch_rvalid[chan]) begin
      int index;
      if (first_beat(chan) < 0 && !read_hold) begin
        start_burst(chan);
      end
      index = first_beat(chan);
      if (index >= 0 && !chance(gap_percent)) begin
        ch_rvalid[chan] = 1'b1;
        ch_rid[chan] = beat_queue[index].rid;
        ch_rdata[chan] = beat_queue[index].data;
        ch_rresp[chan] = beat_queue[index].resp;
        ch_rlast[chan] = beat_queue[index].last;
      end
    end

    // write responses, the first one offered on the first edge after a reset when asked
    if (response_count(chan) < 4
        && (chance(response_percent) || (response_after_reset && ctrl_was_reset[chan]))) begin
      response_t response;
      response.chan = 3'(chan);
      response.id = 8'(response_serial[chan]);
      response.resp = chance(response_error_percent) ? 2'b10 : 2'b00;
      response.optional = 1'b0;
      response_serial[chan]++;
      response_queue.push_back(response);
    end
    ctrl_was_reset[chan] = 1'b0;
    if (!ch_bvalid[chan] && first_response(chan) >= 0) begin
      ch_bvalid[chan] = 1'b1;
      ch_bid[chan] = response_queue[first_response(chan)].id;
      ch_bresp[chan] = response_queue[first_response(chan)].resp;
    end
  endfunction

  // half of the controllers drive late in the cycle, after the falling edge of mclk_f, so that an
  // input taken on the wrong edge is seen
  real ctrl_drive_delay [8];

  for (genvar c = 0; c < 8; c++) begin : g_controller
    bit rready_seen = 1'b0;
    bit bready_seen = 1'b0;
    always @(posedge ctrl_mclk[c]) begin
      #(ctrl_drive_delay[c]);
      controller_step(c, rready_seen, bready_seen);
      #(SAMPLE_DELAY);
      rready_seen = ch_rready[c];
      bready_seen = ch_bready[c];
    end
  end

  // partition reset release against the pin
  // the readies are held to rising exactly on the third mclk edge after the lclk copy releases only
  // after mrst_n alone, since a rate change or lrst_n can hold them longer. an edge within 1 ps of the
  // event that it counts from may fall either side, so it is counted, and that release is then only
  // checked for not coming early.
  localparam realtime SAME_TIME = 0.001;
  localparam int RELEASE_MCLK_EDGES = 3;

  realtime mrst_fall_at = -1.0;
  realtime mrst_rise_at = -1.0;
  realtime lrst_change_at = 0.0;
  realtime lclk_copy_release_at = -1.0;
  int release_lclk_edges = 0;
  bit release_exact = 1'b0;
  bit release_loose = 1'b0;
  int release_mclk_edges [8];
  bit release_waiting [8];
  bit release_loose_chan [8];
  int releases_exact = 0;
  int releases_loose = 0;

  always @(posedge lrst_n or negedge lrst_n) begin
    lrst_change_at = $realtime;
  end

  always @(posedge mrst_n or negedge mrst_n) begin
    lclk_copy_release_at = -1.0;
    release_lclk_edges = 0;
    release_loose = 1'b0;
    release_exact = 1'b0;
    if (!mrst_n) begin
      mrst_fall_at = $realtime;
    end else begin
      mrst_rise_at = $realtime;
      release_exact = !test_mode && lrst_n && lrst_change_at < mrst_fall_at - 100.0
                      && rate_state == RATE_STEADY && !switch_window;
    end
    for (int c = 0; c < 8; c++) begin
      release_waiting[c] = mrst_n && mrst_fall_at >= 0.0 && $realtime - mrst_fall_at >= 12.0 - SAME_TIME;
      release_mclk_edges[c] = 0;
      release_loose_chan[c] = 1'b0;
    end
  end

  always @(posedge link_lclk) begin
    if (mrst_n && mrst_rise_at >= 0.0 && release_lclk_edges < 2) begin
      if ($realtime - mrst_rise_at < SAME_TIME) begin
        release_loose = 1'b1;
      end
      release_lclk_edges++;
      if (release_lclk_edges == 2) begin
        lclk_copy_release_at = $realtime;
      end
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_release
    always @(posedge ctrl_mclk[c]) begin
      if (release_waiting[c] && lclk_copy_release_at >= 0.0) begin
        if ($realtime - lclk_copy_release_at < SAME_TIME) begin
          release_loose_chan[c] = 1'b1;
        end
        release_mclk_edges[c]++;
      end
      #(SAMPLE_DELAY);
      if (release_waiting[c]) begin
        if (release_mclk_edges[c] < RELEASE_MCLK_EDGES && (ch_rready[c] || ch_bready[c])) begin
          fail($sformatf("channel %0d: rready %0b bready %0b %0d mclk edges after the lclk copy of mrst_n released, before %0d",
                         c, ch_rready[c], ch_bready[c], release_mclk_edges[c], RELEASE_MCLK_EDGES));
          release_waiting[c] = 1'b0;
        end else if (release_mclk_edges[c] == RELEASE_MCLK_EDGES) begin
          if (release_exact && !release_loose && !release_loose_chan[c]) begin
            releases_exact++;
            if (!ch_rready[c] || !ch_bready[c]) begin
              fail($sformatf("channel %0d: rready %0b bready %0b on mclk edge %0d after the lclk copy of mrst_n released",
                             c, ch_rready[c], ch_bready[c], RELEASE_MCLK_EDGES));
            end
          end else begin
            releases_loose++;
          end
          release_waiting[c] = 1'b0;
        end
      end
    end
  end

  // flit words against the scoreboard
  function automatic void check_line(int lane, int offset, logic [511:0] data, output int length);
    int tag;
    int head;
    int code;
    bit poison;
    tag = int'(flit_line_tag[8*lane +: 8]);
    length = int'(flit_line_len[3*lane +: 3]);
    code = int'(flit_line_code[4*lane +: 4]);
    poison = flit_line_poison[lane];

    if (order_queue.size() == 0) begin
      fail($sformatf("line %0d (tag %0d) leaves with no line outstanding", lane, tag));
      return;
    end
    head = order_queue.pop_front();
    if (tag != head) begin
      fail($sformatf("line %0d has tag %0d, expected tag %0d (channel %0d entry %0d) next in record order",
                     lane, tag, head, tag_chan[head], tag_entry[head]));
      return;
    end

    if (expect_lost[tag] == MUST_BE_LOST || (expect_lost[tag] == MAYBE_LOST && code == int'(CODE_LOST))) begin
      if (code != int'(CODE_LOST) || length != 0 || !poison) begin
        fail($sformatf("tag %0d must leave as a lost line, left with code %h length %0d poison %0b",
                       tag, code, length, poison));
      end
      lost_out++;
    end else begin
      if (code != int'(expect_code[tag]) || length != int'(expect_len[tag]) || poison != expect_poison[tag]) begin
        fail($sformatf("tag %0d (channel %0d entry %0d): code %h length %0d poison %0b, expected code %h length %0d poison %0b",
                       tag, tag_chan[tag], tag_entry[tag], code, length, poison,
                       expect_code[tag], expect_len[tag], expect_poison[tag]));
      end else if (offset + length > 4) begin
        fail($sformatf("tag %0d: %0d granules at slot %0d overrun the word", tag, length, offset));
      end else begin
        for (int g = 0; g < length; g++) begin
          if (data[128*(offset+g) +: 128] !== expect_granules[tag][128*g +: 128]) begin
            fail($sformatf("tag %0d granule %0d in slot %0d is %h, expected %h", tag, g, offset + g,
                           data[128*(offset+g) +: 128], expect_granules[tag][128*g +: 128]));
          end
        end
      end
    end

    lines_out++;
    if (poison) begin
      poisoned_out++;
    end
    last_out_chan = tag_chan[tag];
    outstanding[tag_chan[tag]]--;
    entry_busy[tag_chan[tag]][tag_entry[tag]] = 1'b0;
    free_tags.push_back(tag);
  endfunction

  function automatic void check_completion(int slot);
    int chan;
    logic [7:0] id;
    logic [1:0] resp;
    bit found;
    string expected_text;
    chan = int'(flit_cpl_chan[3*slot +: 3]);
    id = flit_cpl_id[8*slot +: 8];
    resp = flit_cpl_resp[2*slot +: 2];
    found = 1'b0;
    expected_text = "none";
    for (int i = 0; i < completions_expected.size(); i++) begin
      response_t head;
      head = completions_expected[i];
      if (int'(head.chan) != chan) begin
        continue;
      end
      if (head.id == id && head.resp == resp) begin
        completions_expected.delete(i);
        found = 1'b1;
        break;
      end
      if (!head.optional) begin
        expected_text = $sformatf("id %h resp %0d", head.id, head.resp);
        break;
      end
      // an optional one that did not come was dropped by a reset
      completions_expected.delete(i);
      i--;
    end
    if (!found) begin
      fail($sformatf("completion %0d: channel %0d id %h resp %0d, expected %s", slot, chan, id, resp,
                     expected_text));
    end
    completions_out++;
  endfunction

  function automatic void check_word();
    logic [511:0] data;
    int offset;
    int length;
    data = flit_data;
    offset = 0;
    words_out++;

    if (block_credits == 0) begin
      fail("flit word sent with no credit returned for it");
    end else begin
      block_credits--;
    end
    buffers_used++;
    buffer_free_cycle.push_back(link_cycle + random_range(buffer_hold_min, buffer_hold_max));

    if (flit_line_valid == 2'b10 || flit_cpl_valid == 2'b10) begin
      fail($sformatf("flit word with line_valid %b cpl_valid %b", flit_line_valid, flit_cpl_valid));
    end
    if (flit_line_valid == 2'b00 && flit_cpl_valid == 2'b00) begin
      fail("flit word with neither line nor completion");
    end
    if (flit_line_valid == 2'b00 && flit_cpl_valid != 2'b00) begin
      cpl_only_words++;
    end

    for (int lane = 0; lane < 2; lane++) begin
      if (flit_line_valid[lane]) begin
        check_line(lane, offset, data, length);
        offset += length;
      end else if (flit_line_tag[8*lane +: 8] != 0 || flit_line_len[3*lane +: 3] != 0
                   || flit_line_code[4*lane +: 4] != 0 || flit_line_poison[lane]) begin
        fail($sformatf("absent line %0d has fields that are not zero", lane));
      end
    end
    for (int slot = offset; slot < 4; slot++) begin
      if (data[128*slot +: 128] != '0) begin
        fail($sformatf("unused slot %0d is not zero", slot));
      end
    end

    for (int slot = 0; slot < 2; slot++) begin
      if (flit_cpl_valid[slot]) begin
        check_completion(slot);
      end else if (flit_cpl_chan[3*slot +: 3] != 0 || flit_cpl_id[8*slot +: 8] != 0
                   || flit_cpl_resp[2*slot +: 2] != 0) begin
        fail($sformatf("absent completion %0d has fields that are not zero", slot));
      end
    end
  endfunction

  // an empty cycle with a credit free while the next line had arrived long since, on another channel
  function automatic void count_empty_cycle();
    int head;
    empty_cycles++;
    if (block_credits == 0 || order_queue.size() == 0) begin
      return;
    end
    head = order_queue[0];
    if (line_done[head] && $realtime - line_done_at[head] >= ready_lag_ns && tag_chan[head] != last_out_chan
        && expect_lost[head] == NEVER_LOST) begin
      empty_ready_cycles++;
    end
  endfunction

  // link layer
  function automatic bit choose_line();
    int length;
    if (choice_valid) begin
      return 1'b1;
    end
    if (issue_mode == ISSUE_RAW_ROTATE) begin
      choice_chan = rotate_channel;
      rotate_channel = (rotate_channel + 1) % 8;
      choice_vector = pick_vector(4);
    end else if (issue_mode == ISSUE_VECTORS) begin
      choice_chan = rotate_channel;
      rotate_channel = (rotate_channel + 1) % 8;
      choice_vector = next_vector[choice_chan];
      next_vector[choice_chan] = (next_vector[choice_chan] + 1) % vector_count;
    end else if (pattern_chan.size() > 0) begin
      choice_chan = pattern_chan.pop_front();
      choice_vector = pick_vector(pattern_length.pop_front());
    end else if (chance(8)) begin
      // a long line, a short one, then the first channel again, which the release must neither overbook nor stall on
      int first;
      int second;
      first = random_range(0, 7);
      if (first == last_issue_chan) begin
        first = (first + 1) % 8;
      end
      second = (first + random_range(1, 7)) % 8;
      pattern_chan.push_back(first);
      pattern_chan.push_back(second);
      pattern_chan.push_back(first);
      if (chance(50)) begin
        pattern_length.push_back(4);
        pattern_length.push_back(2);
      end else begin
        pattern_length.push_back(3);
        pattern_length.push_back(1);
      end
      pattern_length.push_back(2);
      choice_chan = pattern_chan.pop_front();
      choice_vector = pick_vector(pattern_length.pop_front());
    end else begin
      choice_chan = (last_issue_chan < 0) ? random_range(0, 7) : (last_issue_chan + random_range(1, 7)) % 8;
      length = random_range(0, 4);
      choice_vector = pick_vector(length);
    end
    choice_valid = 1'b1;
    return 1'b1;
  endfunction

  // drives the records of this cycle and returns how many
  function automatic int drive_records();
    int count;
    int limit;
    int lane;
    ord_valid = '0;
    ord_tag = '0;
    ord_chan = '0;
    ord_entry = '0;

    // a record meant to overflow goes only while ord_ready is low and no mux switches
    if (special_records.size() > 0
        && (special_records[0].overflow ? !ord_ready && !switch_window && rate_state != RATE_SWITCHING
                                        : ord_ready)) begin
      special_t special;
      special = special_records.pop_front();
      for (int i = 0; i < 2; i++) begin
        if (special.lanes[i]) begin
          ord_valid[i] = 1'b1;
          ord_tag[8*i +: 8] = special.tag[i];
          ord_chan[3*i +: 3] = special.chan[i];
          ord_entry[5*i +: 5] = special.entry[i];
          if (special.taken[i]) begin
            record_taken(int'(special.tag[i]), int'(special.chan[i]), int'(special.entry[i]), int'(special.vector[i]));
          end else begin
            free_tags.push_back(int'(special.tag[i]));
          end
        end
      end
      return 1;
    end

    if (!ord_ready || !issue_enable || issue_remaining == 0) begin
      return 0;
    end

    count = 0;
    limit = records_paired ? 2 : random_range(1, records_per_cycle);
    lane = (limit == 1 && chance(30)) ? 1 : 0;
    while (count < limit && issue_remaining != 0) begin
      int tag;
      int entry;
      void'(choose_line());
      if (free_tags.size() == 0 || order_queue.size() >= total_limit
          || outstanding[choice_chan] >= per_channel_limit) begin
        break;
      end
      entry = find_entry(choice_chan);
      if (entry < 0) begin
        break;
      end
      tag = free_tags.pop_front();
      ord_valid[lane] = 1'b1;
      ord_tag[8*lane +: 8] = 8'(tag);
      ord_chan[3*lane +: 3] = 3'(choice_chan);
      ord_entry[5*lane +: 5] = 5'(entry);
      record_taken(tag, choice_chan, entry, choice_vector);
      last_issue_chan = choice_chan;
      choice_valid = 1'b0;
      issued++;
      if (issue_remaining > 0) begin
        issue_remaining--;
      end
      count++;
      lane++;
    end
    return count;
  endfunction

  function automatic bit drive_credit();
    flit_credit = 1'b0;
    if (!ord_ready || rate_state != RATE_STEADY || !credits_enable) begin
      return 1'b0;
    end
    if (pending_credits > 0) begin
      pending_credits--;
      flit_credit = 1'b1;
    end else if (extra_credits > 0) begin
      extra_credits--;
      flit_credit = 1'b1;
    end
    return flit_credit;
  endfunction

  function automatic void rate_step();
    logic [1:0] wanted;
    wanted = rate_target ? 2'b10 : 2'b01;
    rate_timer++;
    case (rate_state)
      RATE_STEADY: begin
        if (rate_request) begin
          rate_request = 1'b0;
          rate_req = rate_target;
          rate_state = RATE_WAIT_IDLE;
          rate_timer = 0;
          idle_cycles = 0;
        end
      end
      RATE_WAIT_IDLE: begin
        if (rate_idle) begin
          switch_window = 1'b1;
          idle_cycles++;
          if (idle_cycles >= 3) begin
            rate_sel = rate_req;
            rate_state = RATE_SWITCHING;
            rate_timer = 0;
          end
        end else if (rate_timer > 3000) begin
          fail("rate_idle did not rise after rate_req changed");
          rate_timer = 0;
        end
      end
      RATE_SWITCHING: begin
        bit all_switched;
        all_switched = side_leg[8] == wanted;
        for (int m = 0; m < 8; m++) begin
          all_switched &= side_leg[m] == wanted;
        end
        if (all_switched) begin
          rate_done = 1'b1;
          switch_window = 1'b0;
          rate_state = RATE_WAIT_RESUME;
          rate_timer = 0;
        end else if (rate_timer > 200) begin
          fail("the bench's own muxes did not switch");
          rate_timer = 0;
        end
      end
      RATE_WAIT_RESUME: begin
        if (!rate_idle) begin
          rate_done = 1'b0;
          rate_state = RATE_STEADY;
          rate_changes++;
        end else if (rate_timer > 500) begin
          fail("rate_idle stayed high after rate_done");
          rate_timer = 0;
        end
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void link_step();
    int sent;
    link_cycle++;

    // the credit driven in the last cycle was taken at this edge, unless lrst_n clears it
    if (flit_credit && link_active && lrst_n) begin
      if (block_credits < CREDITS_MAX) begin
        block_credits++;
      end else begin
        flags_expected |= ERROR_CREDIT_OVERFLOW;
      end
    end

    if (!lrst_n) begin
      ord_valid = '0;
      flit_credit = 1'b0;
      lrst_edges++;
      if (lrst_edges > 4 && link_active && (ord_ready || flit_valid || rate_idle)) begin
        fail($sformatf("ord_ready %0b flit_valid %0b rate_idle %0b, %0d lclk edges into lrst_n",
                       ord_ready, flit_valid, rate_idle, lrst_edges));
      end
      return;
    end
    lrst_edges = 0;
    if (!link_active) begin
      return;
    end

    // outputs of the cycle
    if (rate_idle && !rate_idle_seen && !mrst_n) begin
      fail("rate_idle rose while mrst_n holds the partitions in reset");
    end
    rate_idle_seen = rate_idle;
    if (rate_idle) begin
      if (rate_state == RATE_STEADY) begin
        fail("rate_idle high with no rate change asked for");
      end
      if (flit_valid || ord_ready) begin
        fail($sformatf("flit_valid %0b ord_ready %0b while rate_idle is high", flit_valid, ord_ready));
      end
    end
    if (flit_valid) begin
      check_word();
    end else begin
      if (flit_line_valid != 2'b00 || flit_cpl_valid != 2'b00) begin
        fail("line or completion valid without flit_valid");
      end
      count_empty_cycle();
    end

    if (wait_ready_after_reset && ord_ready) begin
      wait_ready_after_reset = 1'b0;
      ready_rise_cycle = link_cycle;
      if (old_reads_pending > 0) begin
        fail($sformatf("ord_ready rose with %0d reads of stale entries still in the controllers", old_reads_pending));
      end
    end

    // buffers that the link layer has emptied give credits back
    while (buffer_free_cycle.size() > 0 && buffer_free_cycle[0] <= link_cycle) begin
      void'(buffer_free_cycle.pop_front());
      buffers_used--;
      pending_credits++;
    end

    rate_step();
    void'(drive_credit());
    sent = drive_records();
    if (ready_rise_cycle == link_cycle) begin
      first_cycle_record = sent > 0;
      first_cycle_credit = flit_credit;
    end
  endfunction

  always @(posedge link_lclk) begin
    #(DRIVE_DELAY);
    link_step();
  end

  // apb master
  int prst_edges = 0;
  bit apb_checking = 1'b0;

  // with pclk and lclk both on scan_clk, request and acknowledge each cross two stages of one clock
  // and a read waits for the last acknowledge to fall, so it can take 10 access cycles. the bound of
  // 8 holds in the functional modes, where lclk is five to ten times faster than pclk.
  int apb_cycles_max = 8;

  always @(posedge apb_clk) begin
    #(DRIVE_DELAY + SAMPLE_DELAY);
    if (!prst_n) begin
      prst_edges++;
      if (prst_edges > 4 && apb_checking && (apb_pready || apb_pslverr || apb_prdata != '0)) begin
        fail("apb_pready, apb_pslverr or apb_prdata high during prst_n");
      end
    end else begin
      prst_edges = 0;
      if (apb_checking && apb_pready && !(apb_psel && apb_penable)) begin
        fail("apb_pready high outside an access cycle");
      end
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              input int max_cycles, output logic [31:0] read_data, output bit slverr,
                              output bit done);
    int cycle;
    read_data = '0;
    slverr = 1'b0;
    done = 1'b0;
    @(posedge apb_clk);
    #(DRIVE_DELAY);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(posedge apb_clk);
    #(DRIVE_DELAY);
    apb_penable = 1'b1;
    cycle = 1;
    forever begin
      #(SAMPLE_DELAY);
      if (!prst_n) begin
        break;
      end
      if (apb_pready) begin
        read_data = apb_prdata;
        slverr = apb_pslverr;
        done = 1'b1;
        break;
      end
      if (cycle >= max_cycles) begin
        fail($sformatf("apb %s of %h: no pready in %0d access cycles", write ? "write" : "read", address, cycle));
        break;
      end
      @(posedge apb_clk);
      #(DRIVE_DELAY);
      cycle++;
    end
    if (done) begin
      @(posedge apb_clk);
      #(DRIVE_DELAY);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bit slverr;
    bit done;
    apb_transfer(1'b0, address, '0, apb_cycles_max, value, slverr, done);
    if (done && slverr) begin
      fail($sformatf("apb read of %h ends with pslverr", address));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  task automatic write_error(input logic [31:0] value);
    logic [31:0] ignored;
    bit slverr;
    bit done;
    apb_transfer(1'b1, ADDR_ERROR, value, apb_cycles_max, ignored, slverr, done);
    if (done && slverr) begin
      fail("apb write of ERROR ends with pslverr");
    end
  endtask

  task automatic expect_slverr(input bit write, input logic [11:0] address);
    logic [31:0] value;
    bit slverr;
    bit done;
    apb_transfer(write, address, 32'hFFFF_FFFF, 1, value, slverr, done);
    if (!done || !slverr || value != '0) begin
      fail($sformatf("apb %s of %h: pslverr %0b prdata %h, expected an error in the first access cycle",
                     write ? "write" : "read", address, slverr, value));
    end
  endtask

  // ready and credits below 0 are not compared
  task automatic expect_state(input bit rate, input bit idle, input int ready, input bit stale,
                              input int credits, input string what);
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] value;
    expected = '0;
    mask = 32'hFFFF_FFFF;
    expected[0] = rate;
    expected[1] = idle;
    expected[2] = ready > 0;
    expected[3] = stale;
    expected[12:8] = 5'(credits);
    if (ready < 0) begin
      mask[2] = 1'b0;
    end
    if (credits < 0) begin
      mask[12:8] = '0;
    end
    read_register(ADDR_STATE, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("STATE %s reads %h, expected %h under mask %h", what, value, expected, mask));
    end
  endtask

  task automatic check_counters(input string what);
    logic [31:0] value;
    expect_register(ADDR_LINES, 32'(lines_out), $sformatf("LINES %s", what));
    expect_register(ADDR_POISONED, 32'(poisoned_out), $sformatf("POISONED %s", what));
    expect_register(ADDR_COMPLETIONS, 32'(completions_out), $sformatf("COMPLETIONS %s", what));
    read_register(ADDR_ORPHANS, value);
    if (int'(value) < orphans_min || int'(value) > orphans_max) begin
      fail($sformatf("ORPHANS %s reads %0d, expected %0d to %0d", what, value, orphans_min, orphans_max));
    end
  endtask

  // a counter read while it changes returns the value of one edge inside the transfer
  task automatic check_moving_counter(input logic [11:0] address, input string name);
    logic [31:0] value;
    int first;
    int last;
    first = (address == ADDR_LINES) ? lines_out : completions_out;
    read_register(address, value);
    last = (address == ADDR_LINES) ? lines_out : completions_out;
    // the block counts a word when it is released, up to four cycles of two lines before it leaves
    if (int'(value) < first || int'(value) > last + 8) begin
      fail($sformatf("%s read in traffic is %0d, outside %0d to %0d", name, value, first, last + 8));
    end
  endtask

  // waits
  task automatic wait_link(input int cycles);
    repeat (cycles) @(posedge link_lclk);
  endtask

  task automatic wait_ord_ready(input real timeout_ns, input string what);
    realtime start;
    start = $realtime;
    while (!ord_ready) begin
      @(posedge link_lclk);
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("ord_ready did not rise %s", what));
        return;
      end
    end
  endtask

  function automatic bit required_completions();
    foreach (completions_expected[i]) begin
      if (!completions_expected[i].optional) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit responses_waiting();
    return response_queue.size() > 0;
  endfunction

  task automatic drain(input real timeout_ns, input string what);
    realtime start;
    issue_enable = 1'b0;
    response_percent = 0;
    buffer_hold_min = 1;
    buffer_hold_max = 2;
    start = $realtime;
    while (order_queue.size() > 0 || reads_in_ctrl > 0 || responses_waiting() || required_completions()
           || special_records.size() > 0) begin
      @(posedge link_lclk);
      if ($realtime - start > timeout_ns) begin
        if (order_queue.size() > 0) begin
          fail($sformatf("%s: %0d lines never left, the next is tag %0d on channel %0d entry %0d (data %s)",
                         what, order_queue.size(), order_queue[0], tag_chan[order_queue[0]],
                         tag_entry[order_queue[0]], line_done[order_queue[0]] ? "taken" : "not taken"));
        end else begin
          fail($sformatf("%s: %0d reads in the controllers, completions %s", what, reads_in_ctrl,
                         required_completions() ? "missing" : "complete"));
        end
        return;
      end
    end
    // a stray word would fail in check_word, and every buffer is then emptied
    wait_link(40);
    completions_expected.delete();
    while (buffers_used > 0 || pending_credits > 0) begin
      @(posedge link_lclk);
      if ($realtime - start > timeout_ns + 1000.0) begin
        fail($sformatf("%s: link buffers never emptied", what));
        return;
      end
    end
    wait_link(4);
  endtask

  // resets
  function automatic void link_reset_begin();
    int recent;
    recent = 0;
    epoch++;
    old_reads_pending = reads_in_ctrl;
    foreach (order_queue[i]) begin
      int tag;
      tag = order_queue[i];
      if (line_done[tag] && $realtime - line_done_at[tag] < 100.0) begin
        recent++;
      end
      entry_busy[tag_chan[tag]][tag_entry[tag]] = 1'b0;
    end
    order_queue.delete();
    free_tags.delete();
    for (int t = 0; t < TAGS; t++) begin
      free_tags.push_back(t);
    end
    for (int c = 0; c < 8; c++) begin
      outstanding[c] = 0;
    end
    foreach (completions_expected[i]) begin
      completions_expected[i].optional = 1'b1;
    end
    orphans_min = old_reads_pending;
    orphans_max = old_reads_pending + recent;
    lines_out = 0;
    poisoned_out = 0;
    lost_out = 0;
    completions_out = 0;
    flags_expected = '0;
    pending_credits = BUFFERS;
    buffers_used = 0;
    buffer_free_cycle.delete();
    block_credits = 0;
    extra_credits = 0;
    special_records.delete();
    choice_valid = 1'b0;
    pattern_chan.delete();
    pattern_length.delete();
    wait_ready_after_reset = 1'b1;
    ready_rise_cycle = -1;
    first_cycle_record = 1'b0;
    first_cycle_credit = 1'b0;
  endfunction

  function automatic void memory_reset_begin();
    // statuses of stale entries and of orphan bursts may now never come
    orphans_min = 0;
    foreach (order_queue[i]) begin
      int tag;
      tag = order_queue[i];
      if (!line_done[tag]) begin
        expect_lost[tag] = MUST_BE_LOST;
      end else if ($realtime - line_done_at[tag] < 60.0) begin
        // its status may be taken while the lclk copy of mrst_n is asserted, as a lost entry's orphan
        expect_lost[tag] = MAYBE_LOST;
        orphans_max++;
      end
    end
    foreach (completions_expected[i]) begin
      completions_expected[i].optional = 1'b1;
    end
  endfunction

  task automatic pulse_resets(input bit link, input bit memory, input real length_ns);
    real offset;
    offset = (link && memory) ? real'(random_range(0, 2000)) / 1000.0 : 0.0;
    if (link) begin
      lrst_n = 1'b0;
      link_reset_begin();
    end
    if (memory) begin
      if (offset > 0.0) begin
        #(offset);
      end
      mrst_n = 1'b0;
      memory_reset_begin();
    end
    #(length_ns - offset);
    if (link) begin
      lrst_n = 1'b1;
      link_active = 1'b1;
    end
    if (memory) begin
      #(offset);
      mrst_n = 1'b1;
      wait_ready_after_reset = 1'b1;
    end
  endtask

  task automatic power_up(input bit random_start);
    if (random_start) begin
      lrst_n = 1'b1;
      mrst_n = 1'b1;
      prst_n = 1'b1;
      #(real'(random_range(5000, 60000)) / 1000.0);
      prst_n = 1'b0;
    end
    lrst_n = 1'b0;
    mrst_n = 1'b0;
    link_reset_begin();
    fork
      begin
        #(50.0 + real'(random_range(0, 10000)) / 1000.0);
        prst_n = 1'b1;
        repeat (3) @(posedge apb_clk);
        apb_checking = 1'b1;
      end
    join_none
    // a mux from an unknown state needs about 6 ns before its output runs, and with test_mode
    // high every reset needs 30 ns of scan_clk
    #((test_mode ? 40.0 : 20.0) + real'(random_range(0, 3000)) / 1000.0);
    mrst_n = 1'b1;
    lrst_n = 1'b1;
    link_active = 1'b1;
    wait_ord_ready(500.0, "after power-up");
    wait (prst_n == 1'b1);
    wait_link(30);
  endtask

  task automatic offset_in_cycle();
    #(real'(random_range(0, 900)) / 1000.0);
  endtask

  // traffic settings
  task automatic mixed_traffic(input int lines);
    issue_mode = ISSUE_MIXED;
    per_channel_limit = 16;
    total_limit = 160;
    latency_min_ns = 10;
    latency_max_ns = 80;
    in_order = 1'b0;
    gap_percent = 10;
    issue_remaining = lines;
    issue_enable = 1'b1;
  endtask

  task automatic wait_issued(input real timeout_ns);
    realtime start;
    start = $realtime;
    while (issue_remaining != 0) begin
      @(posedge link_lclk);
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("only %0d lines issued, %0d left", issued, issue_remaining));
        return;
      end
    end
  endtask

  function automatic special_t make_special(input int chan, input int entry, input int vector, input bit taken);
    special_t special;
    special = '0;
    special.lanes = 2'b01;
    special.taken[0] = taken;
    special.chan[0] = 3'(chan);
    special.entry[0] = 5'(entry);
    special.tag[0] = 8'(free_tags.pop_front());
    special.vector[0] = 10'(vector);
    return special;
  endfunction

  task automatic wait_specials_sent();
    while (special_records.size() > 0) begin
      @(posedge link_lclk);
    end
    wait_link(2);
  endtask

  // a record waits so that it goes in the first cycle in which ord_ready is high
  task automatic queue_first_record();
    int chan;
    int entry;
    chan = random_range(0, 7);
    entry = -1;
    for (int step = 0; step < 8 && entry < 0; step++) begin
      chan = (chan + 1) % 8;
      entry = find_entry(chan);
    end
    if (entry < 0 || free_tags.size() == 0) begin
      fail("no free entry for a record after the reset");
      return;
    end
    special_records.push_back(make_special(chan, entry, pick_vector(random_range(0, 4)), 1'b1));
  endtask

  task automatic report_first_cycle(input string what, input bit need_credit);
    if (!first_cycle_record || (need_credit && !first_cycle_credit)) begin
      fail($sformatf("the bench sent no %s in the first cycle after ord_ready rose %s",
                     first_cycle_record ? "credit" : "record", what));
    end
  endtask

  // runs
  task automatic run_workload(input bit rate_r, input string figure);
    int words_start;
    int cycle_start;
    real bytes;
    rate_req = rate_r;
    rate_sel = rate_r;
    rate_target = rate_r;
    power_up(1'b0);
    issue_mode = ISSUE_RAW_ROTATE;
    per_channel_limit = 24;
    total_limit = 200;
    latency_min_ns = 20;
    latency_max_ns = 60;
    in_order = 1'b0;
    response_percent = 1;
    issue_remaining = -1;
    issue_enable = 1'b1;
    wait_link(400);
    words_start = words_out;
    cycle_start = link_cycle;
    wait_link(1500);
    bytes = 64.0 * real'(words_out - words_start) / real'(link_cycle - cycle_start);
    $display("FIGURE %s %0.2f", figure, bytes);
    drain(4000.0, "workload");
    expect_state(rate_r, 1'b0, 1'b1, 1'b0, block_credits, "after the workload");
    check_counters("after the workload");
    expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR after the workload");
  endtask

  task automatic run_mixed();
    power_up(1'b0);
    response_percent = 4;
    mixed_traffic(1500);
    wait_issued(20000.0);
    drain(4000.0, "mixed lengths");
    $display("FIGURE empty_ready_cycles %0d", empty_ready_cycles);
    $display("empty output cycles in all: %0d", empty_cycles);
    $display("FIGURE mixed_lines_per_word %0.2f", real'(lines_out) / real'(words_out));
    check_counters("after mixed lengths");
    expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR after mixed lengths");
  endtask

  task automatic run_errors();
    power_up(1'b0);
    response_percent = 4;
    fault_percent = 30;
    mixed_traffic(700);
    wait_issued(20000.0);
    drain(4000.0, "protocol errors");
    for (int fault = FAULT_RESP; fault <= FAULT_INTERLEAVE; fault++) begin
      if (faults_made[fault] == 0) begin
        fail($sformatf("the bench made no fault of kind %0d", fault));
      end
    end
    $display("faults: rresp %0d, early rlast %0d, missing rlast %0d, interleaved rid %0d",
             faults_made[FAULT_RESP], faults_made[FAULT_EARLY_LAST], faults_made[FAULT_NO_LAST],
             faults_made[FAULT_INTERLEAVE]);
    check_counters("after protocol errors");
    expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR after protocol errors");

    // poisoned bursts of one beat, then of one and three beats alternately and in pairs, on every channel
    fault_percent = 0;
    short_bursts(0, 16);
    short_bursts(1, 32);
    short_bursts(2, 32);
    check_counters("after short bursts");
    expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR after short bursts");

    // the status table's orphan rows, from both resets with the credits held back
    credits_enable = 1'b0;
    offset_in_cycle();
    pulse_resets(1'b1, 1'b1, 20.0);
    wait_ord_ready(2000.0, "before the orphan rows");
    wait_link(30);
    orphan_rows();
  endtask

  // every read is held until all are ready, so each controller then offers a beat in every cycle.
  // a poisoned line is four granules, written in two mclk cycles, and the encoder takes a line in
  // every cycle, so a channel takes its beats within max(beats, 2 x lines) mclk cycles and a few
  // more for the registered rready
  task automatic short_bursts(input int run, input int lines);
    realtime start;
    response_percent = 0;
    issue_mode = ISSUE_RAW_ROTATE;
    choice_valid = 1'b0;
    per_channel_limit = lines;
    total_limit = 8 * lines;
    latency_min_ns = 10;
    latency_max_ns = 20;
    in_order = 1'b0;
    gap_percent = 0;
    read_hold = 1'b1;
    issue_remaining = 8 * lines;
    issue_enable = 1'b1;
    wait_issued(5000.0);
    #(50.0);
    for (int c = 0; c < 8; c++) begin
      short_beats[c] = 0;
      short_lines[c] = 0;
      short_count[c] = 0;
    end
    short_run = run;
    short_active = 1'b1;
    read_hold = 1'b0;
    start = $realtime;
    while (reads_in_ctrl > 0 && $realtime - start < 3000.0) begin
      @(posedge link_lclk);
    end
    short_active = 1'b0;
    for (int c = 0; c < 8; c++) begin
      int span;
      int bound;
      span = short_last_cycle[c] - short_first_cycle[c] + 1;
      bound = ((short_beats[c] > 2 * short_lines[c]) ? short_beats[c] : 2 * short_lines[c]) + READY_SLACK_CYCLES;
      $display("short bursts in runs of %0d, channel %0d: %0d lines, %0d beats in %0d mclk cycles", run, c,
               short_lines[c], short_beats[c], span);
      if (short_lines[c] != lines || span > bound) begin
        fail($sformatf("channel %0d took %0d beats of %0d short bursts in %0d mclk cycles, more than %0d",
                       c, short_beats[c], short_lines[c], span, bound));
      end
    end
    drain(4000.0, $sformatf("short bursts in runs of %0d", run));
  endtask

  task automatic run_lrst();
    logic [31:0] value;
    bit slverr;
    bit done;
    int stale_reads;
    power_up(1'b0);
    response_percent = 5;
    mixed_traffic(-1);
    wait_link(300);

    // mid-traffic, with an apb read waiting through the reset
    offset_in_cycle();
    fork
      begin
        pulse_resets(1'b1, 1'b0, 12.0);
        queue_first_record();
      end
      begin
        #(2.0);
        apb_transfer(1'b0, ADDR_LINES, '0, 16, value, slverr, done);
        if (!done || slverr || int'(value) > lines_out) begin
          fail($sformatf("LINES read across lrst_n: done %0b pslverr %0b value %0d, %0d lines sent since",
                         done, slverr, value, lines_out));
        end
      end
    join
    wait_ord_ready(2000.0, "after lrst_n in traffic");
    wait_link(2);
    report_first_cycle("after lrst_n", 1'b1);
    wait_link(300);

    // far beyond the minimum length, with beats and responses waiting throughout
    offset_in_cycle();
    pulse_resets(1'b1, 1'b0, 400.0);
    queue_first_record();
    wait_ord_ready(3000.0, "after a long lrst_n");
    wait_link(2);
    report_first_cycle("after a long lrst_n", 1'b1);
    wait_link(300);

    // the controllers hold their reads, so every one of them is stale
    read_hold = 1'b1;
    #(150.0);
    offset_in_cycle();
    pulse_resets(1'b1, 1'b0, 12.0);
    stale_reads = old_reads_pending;
    wait_link(30);
    if (stale_reads == 0) begin
      fail("the bench held no read across lrst_n");
    end
    if (ord_ready) begin
      fail("ord_ready high while entries are stale");
    end
    expect_state(1'b0, 1'b0, 1'b0, 1'b1, 0, "with stale entries");

    // a record offered for one cycle while ord_ready is low is not taken, and
    // bit 0 of ERROR is reserved, so it stays 0
    special_records.push_back(make_special(0, 0, pick_vector(4), 1'b0));
    special_records[0].overflow = 1'b1;
    wait_specials_sent();
    expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR after a record while ord_ready is low");

    queue_first_record();
    read_hold = 1'b0;
    wait_ord_ready(3000.0, "once the stale reads returned");
    wait_link(2);
    report_first_cycle("after the stale reads", 1'b1);
    wait_link(100);
    expect_register(ADDR_ORPHANS, 32'(stale_reads), "ORPHANS after the stale reads");
    expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR after the stale reads");
    wait_link(300);
    drain(4000.0, "after lrst_n");
    check_counters("after lrst_n");

    // every entry stale, then each late status dropped without a flag
    hold_every_entry();
    offset_in_cycle();
    pulse_resets(1'b1, 1'b0, 12.0);
    wait_link(30);
    expect_state(1'b0, 1'b0, 1'b0, 1'b1, 0, "with every entry stale");
    read_hold = 1'b0;
    wait_ord_ready(3000.0, "once every stale read returned");
    wait_link(100);
    expect_register(ADDR_ORPHANS, 32'(TAGS), "ORPHANS after every stale read");
    expect_register(ADDR_ERROR, '0, "ERROR after every stale read");
    mixed_traffic(200);
    wait_issued(5000.0);
    drain(4000.0, "after every entry was stale");
    check_counters("after every entry was stale");

    // every entry stale, then mrst_n before any status, which frees them all as it releases
    hold_every_entry();
    offset_in_cycle();
    pulse_resets(1'b1, 1'b0, 12.0);
    wait_link(30);
    expect_state(1'b0, 1'b0, 1'b0, 1'b1, 0, "with every entry stale before mrst_n");
    offset_in_cycle();
    pulse_resets(1'b0, 1'b1, 12.0);
    read_hold = 1'b0;
    queue_first_record();
    wait_ord_ready(2000.0, "after mrst_n freed the stale entries");
    wait_link(2);
    report_first_cycle("after mrst_n freed the stale entries", 1'b1);
    wait_link(20);
    expect_state(1'b0, 1'b0, -1, 1'b0, -1, "after mrst_n freed the stale entries");
    expect_register(ADDR_ORPHANS, '0, "ORPHANS after mrst_n freed the stale entries");
    mixed_traffic(300);
    wait_issued(5000.0);
    drain(4000.0, "after mrst_n freed the stale entries");
    check_counters("after mrst_n freed the stale entries");
    expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR after mrst_n freed the stale entries");
  endtask

  // a record on each of the 256 entries, two a cycle, with every read held in its controller
  task automatic hold_every_entry();
    read_hold = 1'b1;
    response_percent = 0;
    issue_mode = ISSUE_RAW_ROTATE;
    choice_valid = 1'b0;
    per_channel_limit = 32;
    total_limit = TAGS;
    records_paired = 1'b1;
    issue_remaining = TAGS;
    issue_enable = 1'b1;
    wait_issued(5000.0);
    records_paired = 1'b0;
    wait_link(20);
    if (reads_in_ctrl != TAGS) begin
      fail($sformatf("%0d reads held, expected one on every entry", reads_in_ctrl));
    end
  endtask

  task automatic run_mrst();
    int entry;
    int lost_in_sweep;
    int kept_in_sweep;
    power_up(1'b0);
    response_percent = 10;
    response_after_reset = 1'b1;
    mixed_traffic(-1);
    wait_link(300);

    // mid-traffic, then a burst and a write response offered from the first cycle after the pin rises
    offset_in_cycle();
    pulse_resets(1'b0, 1'b1, 12.0);
    entry = find_entry(0);
    send_orphan(0, entry, pick_vector(4));
    queue_first_record();
    if (ord_ready) begin
      fail("ord_ready high at the end of mrst_n");
    end
    wait_ord_ready(2000.0, "after mrst_n in traffic");
    wait_link(2);
    report_first_cycle("after mrst_n", 1'b0);
    wait_link(300);
    drain(4000.0, "after mrst_n");
    $display("lost lines after mrst_n in traffic: %0d", lost_out);
    check_counters("after mrst_n");
    expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR after mrst_n");

    // one line, and mrst_n in each lclk cycle of its status on the way to the top
    response_after_reset = 1'b0;
    lost_in_sweep = 0;
    kept_in_sweep = 0;
    for (int step = 0; step < 24; step++) begin
      int tag;
      int lost_before;
      realtime start;
      mixed_traffic(1);
      wait_issued(1000.0);
      tag = order_queue[$];
      start = $realtime;
      while (!line_done[tag] && $realtime - start < 1000.0) begin
        @(posedge link_lclk);
      end
      wait_link(step);
      offset_in_cycle();
      lost_before = lost_out;
      pulse_resets(1'b0, 1'b1, 12.0);
      wait_ord_ready(2000.0, $sformatf("after mrst_n at step %0d", step));
      drain(2000.0, $sformatf("mrst_n at step %0d", step));
      if (lost_out > lost_before) begin
        lost_in_sweep++;
      end else begin
        kept_in_sweep++;
      end
    end
    $display("mrst_n sweep: %0d lines lost, %0d kept", lost_in_sweep, kept_in_sweep);
    check_counters("after the mrst_n sweep");

    for (int step = 0; step < 8; step++) begin
      held_lines_across_mrst(step);
    end
    check_counters("after mrst_n with lines held in the top");
    $display("partition releases after mrst_n: %0d timed to the edge, %0d only for not coming early",
             releases_exact, releases_loose);
    if (releases_exact == 0) begin
      fail("no partition release after mrst_n was timed to the edge");
    end
  endtask

  // lines whose statuses have reached the top wait there for credits while their channel writes
  // raw lines back to back, and mrst_n falls 0.7 ns later at each step, so that over the eight steps
  // the mclk copy asserts in every cycle of a line's two writes and two idle cycles
  task automatic held_lines_across_mrst(input int step);
    int chan;
    int held_tags [$];
    special_t special;
    realtime start;

    // use up the block's credits
    buffer_hold_min = 1000000;
    buffer_hold_max = 1000000;
    latency_min_ns = 10;
    latency_max_ns = 20;
    gap_percent = 0;
    issue_mode = ISSUE_RAW_ROTATE;
    choice_valid = 1'b0;
    issue_remaining = block_credits;
    issue_enable = 1'b1;
    wait_issued(2000.0);
    issue_enable = 1'b0;
    start = $realtime;
    while (block_credits > 0 && $realtime - start < 2000.0) begin
      @(posedge link_lclk);
    end
    if (block_credits > 0) begin
      fail($sformatf("held lines, step %0d: %0d credits still unused", step, block_credits));
      return;
    end

    // entries 0 to 15 of one channel, delivered
    chan = random_range(0, 7);
    start = $realtime;
    for (int entry = 0; entry < 24; entry++) begin
      while (!entry_free(chan, entry) && $realtime - start < 2000.0) begin
        @(posedge link_lclk);
      end
      if (!entry_free(chan, entry)) begin
        fail($sformatf("held lines, step %0d: channel %0d entry %0d never came free", step, chan, entry));
        return;
      end
    end
    for (int entry = 0; entry < 16; entry++) begin
      special = make_special(chan, entry, pick_vector(random_range(1, 4)), 1'b1);
      held_tags.push_back(int'(special.tag[0]));
      special_records.push_back(special);
    end
    wait_specials_sent();
    start = $realtime;
    foreach (held_tags[i]) begin
      while (!line_done[held_tags[i]] && $realtime - start < 2000.0) begin
        @(posedge link_lclk);
      end
      if (!line_done[held_tags[i]]) begin
        fail($sformatf("held lines, step %0d: the burst of tag %0d was never taken", step, held_tags[i]));
        return;
      end
    end
    #(100.0);

    // entries 16 to 23 written back to back through the reset
    read_hold = 1'b1;
    for (int entry = 16; entry < 24; entry++) begin
      special_records.push_back(make_special(chan, entry, pick_vector(4), 1'b1));
    end
    wait_specials_sent();
    #(latency_max_ns + 10.0);
    read_hold = 1'b0;
    #(15.0 + 0.7 * real'(step));
    pulse_resets(1'b0, 1'b1, 12.0);
    wait_ord_ready(2000.0, $sformatf("after mrst_n with lines held, step %0d", step));

    // credits return, and every held line must leave as it was written
    foreach (buffer_free_cycle[i]) begin
      buffer_free_cycle[i] = link_cycle + 1;
    end
    drain(4000.0, $sformatf("lines held across mrst_n, step %0d", step));
  endtask

  task automatic run_resets();
    logic [31:0] value;
    bit slverr;
    bit done;
    power_up(1'b1);
    response_percent = 10;
    mixed_traffic(-1);
    wait_link(300);

    // both domains together at the minimum length
    offset_in_cycle();
    pulse_resets(1'b1, 1'b1, 12.0);
    queue_first_record();
    wait_ord_ready(2000.0, "after lrst_n and mrst_n together");
    wait_link(2);
    report_first_cycle("after both resets", 1'b1);
    wait_link(300);
    expect_state(1'b0, 1'b0, -1, 1'b0, -1, "after both resets");

    // prst_n alone, in the access phase of a read
    fork
      begin
        apb_transfer(1'b0, ADDR_LINES, '0, 40, value, slverr, done);
        if (done) begin
          fail("an apb read survived prst_n");
        end
      end
      begin
        wait (apb_psel && apb_penable);
        #(real'(random_range(0, 3000)) / 1000.0);
        prst_n = 1'b0;
        #(50.0);
        prst_n = 1'b1;
      end
    join
    apb_transfer(1'b0, ADDR_ID, '0, 16, value, slverr, done);
    if (!done || slverr || value != ID_VALUE) begin
      fail($sformatf("ID read in the first cycle after prst_n: done %0b pslverr %0b value %h", done, slverr, value));
    end
    wait_link(200);
    drain(4000.0, "after the resets");
    check_counters("after the resets");
    expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR after the resets");
  endtask

  task automatic run_rate();
    realtime start;
    power_up(1'b0);
    response_percent = 5;
    mixed_traffic(-1);
    wait_link(300);

    for (int change = 1; change <= 3; change++) begin
      rate_target = (change != 2);
      rate_request = 1'b1;
      if (change == 1) begin
        // one record while the block holds for the change
        special_records.push_back(make_special(1, 0, pick_vector(4), 1'b0));
        special_records[0].overflow = 1'b1;
      end
      if (change == 3) begin
        // mrst_n from the request on, so the partitions are in reset while the block holds
        while (rate_state == RATE_STEADY) begin
          @(posedge link_lclk);
        end
        pulse_resets(1'b0, 1'b1, 40.0);
      end
      start = $realtime;
      while (rate_changes < change && $realtime - start < 5000.0) begin
        @(posedge link_lclk);
      end
      if (rate_changes < change) begin
        fail($sformatf("rate change %0d did not finish", change));
        return;
      end
      wait_link(20);
      expect_state(rate_target, 1'b0, -1, 1'b0, -1, "after a rate change");
      wait_link(300);
    end

    drain(4000.0, "after the rate changes");
    for (int m = 0; m < 9; m++) begin
      $display("shortest pulse of %s mux: %0.3f ns", (m < 8) ? $sformatf("controller %0d", m) : "link",
               shortest_pulse[m]);
    end
    check_counters("after the rate changes");
    expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR after the rate changes");
  endtask

  task automatic run_credits();
    int words_start;
    credits_enable = 1'b0;
    power_up(1'b0);

    // no word leaves before the first credit
    response_percent = 10;
    mixed_traffic(40);
    wait_link(300);
    expect_state(1'b0, 1'b0, -1, 1'b0, 0, "before any credit");
    credits_enable = 1'b1;

    // backpressure: the link layer holds its buffers for a while
    buffer_hold_min = 5;
    buffer_hold_max = 60;
    response_percent = 40;
    mixed_traffic(-1);
    wait_link(800);
    drain(6000.0, "backpressure");
    expect_state(1'b0, 1'b0, 1'b1, 1'b0, CREDITS_MAX, "with every credit returned");

    // a 17th credit
    extra_credits = 1;
    wait_link(10);
    expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR after a 17th credit");
    expect_state(1'b0, 1'b0, 1'b1, 1'b0, CREDITS_MAX, "after a 17th credit");
    write_error(32'(ERROR_CREDIT_OVERFLOW));
    flags_expected &= ~ERROR_CREDIT_OVERFLOW;
    expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR after clearing credit_overflow");

    // with no buffer freed the block sends exactly its 16 words
    buffer_hold_min = 1000000;
    buffer_hold_max = 1000000;
    words_start = words_out;
    issue_mode = ISSUE_RAW_ROTATE;
    issue_remaining = 24;
    issue_enable = 1'b1;
    wait_link(400);
    if (words_out - words_start != CREDITS_MAX) begin
      fail($sformatf("%0d words left on 16 credits", words_out - words_start));
    end
    expect_state(1'b0, 1'b0, -1, 1'b0, 0, "with every credit used");
    foreach (buffer_free_cycle[i]) begin
      buffer_free_cycle[i] = link_cycle + 1;
    end
    drain(4000.0, "after the credits ran out");

    // write responses alone
    response_percent = 30;
    wait_link(200);
    drain(4000.0, "write responses alone");
    $display("completion-only words: %0d", cpl_only_words);
    if (cpl_only_words == 0) begin
      fail("no word with completions alone was seen");
    end
    check_counters("after the credit cases");
  endtask

  task automatic run_apb();
    int chan;
    int entry;
    int tag;
    power_up(1'b0);

    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_state(1'b0, 1'b0, 1'b1, 1'b0, CREDITS_MAX, "at rest");
    expect_register(ADDR_ERROR, '0, "ERROR at rest");
    check_counters("at rest");

    expect_slverr(1'b0, 12'h00C);
    expect_slverr(1'b0, 12'h020);
    expect_slverr(1'b0, 12'h001);
    expect_slverr(1'b0, 12'hFFC);
    expect_slverr(1'b1, ADDR_ID);
    expect_slverr(1'b1, ADDR_STATE);
    expect_slverr(1'b1, ADDR_LINES);
    expect_slverr(1'b1, ADDR_COMPLETIONS);
    expect_slverr(1'b1, 12'h00C);
    expect_slverr(1'b1, 12'h00A);

    // counters in traffic
    response_percent = 10;
    fault_percent = 10;
    mixed_traffic(-1);
    wait_link(200);
    for (int i = 0; i < 4; i++) begin
      check_moving_counter(ADDR_LINES, "LINES");
      check_moving_counter(ADDR_COMPLETIONS, "COMPLETIONS");
    end
    drain(4000.0, "apb traffic");
    fault_percent = 0;
    check_counters("after traffic");

    // duplicate records, apart and in one cycle
    chan = random_range(0, 7);
    entry = find_entry(chan);
    special_records.push_back(make_special(chan, entry, pick_vector(2), 1'b1));
    special_records.push_back(make_special(chan, entry, pick_vector(3), 1'b0));
    chan = (chan + 1) % 8;
    entry = find_entry(chan);
    begin
      special_t pair;
      pair = make_special(chan, entry, pick_vector(1), 1'b1);
      pair.lanes = 2'b11;
      pair.chan[1] = 3'(chan);
      pair.entry[1] = 5'(entry);
      pair.tag[1] = 8'(free_tags.pop_front());
      pair.vector[1] = pair.vector[0];
      pair.taken[1] = 1'b0;
      special_records.push_back(pair);
    end
    wait_specials_sent();
    flags_expected |= ERROR_DUP_RECORD;

    // a burst that no record asked for, and a second burst for a line already taken
    chan = random_range(0, 7);
    send_orphan(chan, find_entry(chan), pick_vector(0));
    tag = free_tags[0];
    chan = (chan + 3) % 8;
    special_records.push_back(make_special(chan, find_entry(chan), pick_vector(4), 1'b1));
    wait_specials_sent();
    while (!line_done[tag]) begin
      @(posedge link_lclk);
    end
    send_orphan(chan, tag_entry[tag], tag_vectors[tag]);
    drain(4000.0, "apb error cases");
    wait_link(300);
    expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR after duplicates and orphans");
    check_counters("after duplicates and orphans");

    // duplicates two a cycle leave the staging fifo one at a time, so ord_ready must fall before
    // the records between them are lost
    read_hold = 1'b1;
    mixed_traffic(64);
    wait_issued(2000.0);
    wait_link(10);
    for (int group = 0; group < 16; group++) begin
      for (int step = 0; step < 3; step++) begin
        special_t pair;
        for (int lane = 0; lane < 2; lane++) begin
          special_t one;
          if (step < 2) begin
            tag = order_queue[$urandom % order_queue.size()];
            one = make_special(tag_chan[tag], tag_entry[tag], pick_vector(1), 1'b0);
          end else begin
            chan = (2 * group + lane) % 8;
            one = make_special(chan, find_entry(chan), pick_vector(random_range(0, 4)), 1'b1);
          end
          if (lane == 0) begin
            pair = one;
            pair.lanes = 2'b11;
          end else begin
            pair.chan[1] = one.chan[0];
            pair.entry[1] = one.entry[0];
            pair.tag[1] = one.tag[0];
            pair.vector[1] = one.vector[0];
            pair.taken[1] = one.taken[0];
          end
        end
        special_records.push_back(pair);
      end
    end
    wait_specials_sent();
    flags_expected |= ERROR_DUP_RECORD;
    read_hold = 1'b0;
    drain(4000.0, "duplicates two a cycle");
    expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR after duplicates two a cycle");
    check_counters("after duplicates two a cycle");

    // write 1 to clear, one flag at a time
    write_error(32'(ERROR_DUP_RECORD));
    flags_expected &= ~ERROR_DUP_RECORD;
    expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR after clearing dup_record");
    write_error(32'h0);
    expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR after writing 0");
    write_error(32'hFFFF_FFFF);
    flags_expected = '0;
    expect_register(ADDR_ERROR, '0, "ERROR after clearing all");
    check_counters("after the error writes");
  endtask

  // every vector once on each channel, each channel starting at its own place in the list
  task automatic run_vectors();
    power_up(1'b0);
    for (int c = 0; c < 8; c++) begin
      next_vector[c] = c * vector_count / 8;
    end
    issue_mode = ISSUE_VECTORS;
    choice_valid = 1'b0;
    per_channel_limit = 24;
    total_limit = 200;
    latency_min_ns = 20;
    latency_max_ns = 60;
    response_percent = 2;
    issue_remaining = 8 * vector_count;
    issue_enable = 1'b1;
    wait_issued(20000.0);
    drain(4000.0, "vectors");
    if (lines_out != 8 * vector_count) begin
      fail($sformatf("%0d lines left, expected %0d", lines_out, 8 * vector_count));
    end
    check_counters("after the vectors");
    expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR after the vectors");
  endtask

  // every tree on scan_clk with scan_en low, so the block runs at 10 ns throughout
  task automatic run_scan();
    power_up(1'b0);
    expect_register(ADDR_ID, ID_VALUE, "ID in test mode");
    expect_state(1'b0, 1'b0, 1'b1, 1'b0, CREDITS_MAX, "at rest in test mode");
    response_percent = 10;
    fault_percent = 5;
    mixed_traffic(150);
    wait_issued(20000.0);
    drain(20000.0, "in test mode");
    check_counters("in test mode");
    expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR in test mode");
  endtask

  // status table cases, each status checked on ORPHANS and the orphan flag of ERROR. no credit is
  // returned until the end, so lines and lost entries stay in the table.
  int orphans_seen = 0;

  task automatic wait_burst_taken(input int chan, input int entry, input string row);
    realtime start;
    start = $realtime;
    while (entry_pending[chan][entry] && $realtime - start < 1000.0) begin
      @(posedge link_lclk);
    end
    if (entry_pending[chan][entry]) begin
      fail($sformatf("%s: the burst for channel %0d entry %0d was never taken", row, chan, entry));
    end
  endtask

  task automatic expect_orphan_row(input int count, input bit flag, input string row);
    logic [31:0] orphans;
    logic [31:0] error;
    wait_link(40);
    read_register(ADDR_ORPHANS, orphans);
    read_register(ADDR_ERROR, error);
    $display("orphan row %s: ORPHANS %0d ERROR %h, expected %0d and %h (%s)", row, orphans, error, count,
             flag ? ERROR_ORPHAN : 4'h0,
             (int'(orphans) == count && error == (flag ? 32'(ERROR_ORPHAN) : 32'h0)) ? "pass" : "FAIL");
    if (int'(orphans) != count) begin
      fail($sformatf("%s: ORPHANS reads %0d, expected %0d", row, orphans, count));
    end
    if (error != (flag ? 32'(ERROR_ORPHAN) : 32'h0)) begin
      fail($sformatf("%s: ERROR reads %h, the orphan flag must be %0b", row, error, flag));
    end
    write_error(32'(ERROR_ORPHAN));
    flags_expected &= ~ERROR_ORPHAN;
    orphans_seen = count;
    orphans_min = count;
    orphans_max = count;
  endtask

  // a status held in its partition by lrst_n is taken in the cycle in which lrst_n and mrst_n
  // change together, which is the last cycle before the partition's lclk copy of mrst_n clears its
  // status output. the table sees it with the top's lclk copy of mrst_n asserted, and a status
  // taken before lrst_n would have been cleared from ORPHANS with the rest.
  task automatic status_into_mrst(input int chan, input int entry, input bit record, input string row);
    if (record) begin
      special_records.push_back(make_special(chan, entry, pick_vector(4), 1'b1));
      wait_specials_sent();
    end else begin
      send_orphan(chan, entry, pick_vector(4));
    end
    wait_burst_taken(chan, entry, row);
    lrst_n = 1'b0;
    link_reset_begin();
    #(40.0);
    @(posedge link_lclk);
    #(0.3);
    lrst_n = 1'b1;
    mrst_n = 1'b0;
    memory_reset_begin();
    #(20.0);
    mrst_n = 1'b1;
    wait_ready_after_reset = 1'b1;
    wait_ord_ready(2000.0, $sformatf("after a status for %s", row));
    expect_orphan_row(1, 1'b0, row);
  endtask

  task automatic orphan_rows();
    response_percent = 0;
    latency_min_ns = 10;
    latency_max_ns = 20;
    gap_percent = 0;
    expect_orphan_row(0, 1'b0, "none yet");

    // expected, not valid
    special_records.push_back(make_special(0, 0, pick_vector(4), 1'b1));
    wait_specials_sent();
    wait_burst_taken(0, 0, "an expected entry");
    expect_orphan_row(0, 1'b0, "an expected entry");

    // already valid, then not expected
    send_orphan(0, 0, pick_vector(2));
    wait_burst_taken(0, 0, "a valid entry");
    expect_orphan_row(1, 1'b1, "a valid entry");
    send_orphan(1, 0, pick_vector(1));
    wait_burst_taken(1, 0, "an entry not expected");
    expect_orphan_row(2, 1'b1, "an entry not expected");

    // lost: the controller forgets a held read in mrst_n alone, and a burst for its entry comes later
    read_hold = 1'b1;
    special_records.push_back(make_special(2, 0, pick_vector(4), 1'b1));
    wait_specials_sent();
    wait_link(10);
    offset_in_cycle();
    pulse_resets(1'b0, 1'b1, 12.0);
    read_hold = 1'b0;
    wait_ord_ready(2000.0, "after mrst_n with a held read");
    expect_orphan_row(2, 1'b0, "none, after mrst_n");
    send_orphan(2, 0, pick_vector(3));
    wait_burst_taken(2, 0, "a lost entry");
    expect_orphan_row(3, 1'b0, "a lost entry");

    // stale: a held read across lrst_n alone, which also clears the counters
    read_hold = 1'b1;
    special_records.push_back(make_special(3, 0, pick_vector(4), 1'b1));
    wait_specials_sent();
    wait_link(10);
    offset_in_cycle();
    pulse_resets(1'b1, 1'b0, 12.0);
    wait_link(30);
    expect_state(1'b0, 1'b0, 1'b0, 1'b1, 0, "with a stale entry");
    read_hold = 1'b0;
    wait_ord_ready(2000.0, "once the stale read returned");
    expect_orphan_row(1, 1'b0, "a stale entry");

    // free, and stale, while the lclk copy of mrst_n is asserted
    status_into_mrst(4, 0, 1'b0, "a free entry in mrst_n");
    status_into_mrst(5, 0, 1'b1, "a stale entry in mrst_n");

    // credits, and traffic through the same entries
    credits_enable = 1'b1;
    mixed_traffic(200);
    wait_issued(5000.0);
    drain(4000.0, "after the orphan cases");
    orphans_min = orphans_seen;
    orphans_max = orphans_seen;
    check_counters("after the orphan cases");
    expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR after the orphan cases");
  endtask

  task automatic run_orphans();
    credits_enable = 1'b0;
    power_up(1'b0);
    orphan_rows();
  endtask

  // run
  initial begin
    real scale;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    void'($urandom(seed));
    scale = period_ns / 1.0;
    lclk_f_half = 0.5 * scale;
    lclk_r_half = 1.0 * scale;
    mclk_f_half = 0.625 * scale;
    mclk_r_half = 0.8335 * scale;
    pclk_half = 5.0 * scale;
    scan_clk_half = 5.0 * scale;
    test_mode = test_name == "scan";
    apb_cycles_max = test_mode ? 12 : 8;

    for (int m = 0; m < 9; m++) begin
      side_stages[m] = random_range(2, 4);
      last_side_edge[m] = -1.0;
      shortest_pulse[m] = 1.0e9;
    end
    for (int c = 0; c < 8; c++) begin
      ch_rid[c] = '0;
      ch_rdata[c] = '0;
      ch_rresp[c] = '0;
      ch_bid[c] = '0;
      ch_bresp[c] = '0;
      outstanding[c] = 0;
      next_entry[c] = 0;
      response_serial[c] = random_range(0, 255);
      ctrl_reset_edges[c] = 0;
      ctrl_lrst_edges[c] = 0;
      ctrl_drive_delay[c] = ((c + seed) % 2 == 1) ? LATE_DRIVE_DELAY * scale : DRIVE_DELAY;
      ctrl_was_reset[c] = 1'b0;
      next_vector[c] = 0;
      release_mclk_edges[c] = 0;
      release_waiting[c] = 1'b0;
      release_loose_chan[c] = 1'b0;
      for (int e = 0; e < 32; e++) begin
        entry_busy[c][e] = 1'b0;
        entry_pending[c][e] = 1'b0;
        entry_reserved_until[c][e] = 0.0;
      end
    end
    for (int t = 0; t < TAGS; t++) begin
      expect_lost[t] = NEVER_LOST;
      line_done[t] = 1'b0;
      line_done_at[t] = 0.0;
      tag_chan[t] = 0;
      tag_entry[t] = 0;
      tag_vectors[t] = 0;
    end
    for (int f = 0; f < 5; f++) begin
      faults_made[f] = 0;
    end

    fork
      forever #(lclk_f_half) lclk_f = ~lclk_f;
      begin
        #(real'(random_range(0, 1000)) / 1000.0 * scale);
        forever #(lclk_r_half) lclk_r = ~lclk_r;
      end
      begin
        #(real'(random_range(0, 1250)) / 1000.0 * scale);
        forever #(mclk_f_half) mclk_f = ~mclk_f;
      end
      begin
        #(real'(random_range(0, 1667)) / 1000.0 * scale);
        forever #(mclk_r_half) mclk_r = ~mclk_r;
      end
      begin
        #(real'(random_range(0, 10000)) / 1000.0 * scale);
        forever #(pclk_half) pclk = ~pclk;
      end
      // the tester clock runs in every run, and must change nothing while test_mode is low
      begin
        #(real'(random_range(0, 10000)) / 1000.0 * scale);
        forever #(scan_clk_half) scan_clk = ~scan_clk;
      end
      begin
        #(watchdog_ns * scale);
        fail($sformatf("watchdog: run %s did not end in %0.0f ns", test_name, watchdog_ns * scale));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    load_vectors();
    $display("run %s, seed %0d, %0d vectors for BASE_CANDIDATES %0d", test_name, seed, vector_count,
             BASE_CANDIDATES);

    case (test_name)
      "workload": run_workload(1'b0, "out_bytes_per_cycle");
      "workload_r": run_workload(1'b1, "out_bytes_per_cycle_r");
      "mixed": run_mixed();
      "errors": run_errors();
      "lrst": run_lrst();
      "mrst": run_mrst();
      "resets": run_resets();
      "rate": run_rate();
      "credits": run_credits();
      "apb": run_apb();
      "scan": run_scan();
      "vectors": run_vectors();
      "orphans": run_orphans();
      default: fail($sformatf("no run named %s", test_name));
    endcase

    $display("words %0d, lines %0d, poisoned %0d, lost %0d, completions %0d, link cycles %0d",
             words_out, lines_out, poisoned_out, lost_out, completions_out, link_cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", failures);
    end
    $finish;
  end

endmodule
