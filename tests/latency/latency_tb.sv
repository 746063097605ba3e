`timescale 1ns/1ps

module latency_tb;

  localparam int CHANNELS = 8;
  localparam int ENTRIES = 32;
  localparam int TAGS = 256;
  localparam int CREDITS = 16;
  localparam int LATENCY_LIMIT = 6;
  localparam int HISTOGRAM = 16;
  localparam real DRIVE_DELAY = 0.1;
  localparam real WATCHDOG_NS = 200000.0;

  int seed = 1;
  bit rate = 1'b0;
  int lines_wanted = 3000;
  int load_percent = 35;
  int errors = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= 10) begin
      $display("error at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // clocks and pins
  logic lclk_f = 1'b0;
  logic lclk_r = 1'b0;
  logic mclk_f = 1'b0;
  logic mclk_r = 1'b0;
  logic pclk = 1'b0;
  logic lrst_n = 1'b0;
  logic mrst_n = 1'b0;
  logic prst_n = 1'b0;
  logic rate_req = 1'b0;
  logic rate_sel = 1'b0;
  wire rate_idle;
  wire [15:0] scan_out;

  logic [CHANNELS-1:0] rvalid = '0;
  wire [CHANNELS-1:0] rready;
  logic [4:0] rid [CHANNELS];
  logic [127:0] rdata [CHANNELS];
  logic [CHANNELS-1:0] rlast = '0;
  wire [CHANNELS-1:0] bready;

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
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  rpk_top dut (
    .lclk_f          (lclk_f),
    .lclk_r          (lclk_r),
    .mclk_f          (mclk_f),
    .mclk_r          (mclk_r),
    .pclk            (pclk),
    .scan_clk        (1'b0),
    .lrst_n          (lrst_n),
    .mrst_n          (mrst_n),
    .prst_n          (prst_n),
    .rate_req        (rate_req),
    .rate_sel        (rate_sel),
    .rate_done       (1'b0),
    .rate_idle       (rate_idle),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'h0),
    .scan_out        (scan_out),
    .ch0_rvalid      (rvalid[0]),
    .ch0_rready      (rready[0]),
    .ch0_rid         (rid[0]),
    .ch0_rdata       (rdata[0]),
    .ch0_rresp       (2'b00),
    .ch0_rlast       (rlast[0]),
    .ch0_bvalid      (1'b0),
    .ch0_bready      (bready[0]),
    .ch0_bid         (8'h0),
    .ch0_bresp       (2'b00),
    .ch1_rvalid      (rvalid[1]),
    .ch1_rready      (rready[1]),
    .ch1_rid         (rid[1]),
    .ch1_rdata       (rdata[1]),
    .ch1_rresp       (2'b00),
    .ch1_rlast       (rlast[1]),
    .ch1_bvalid      (1'b0),
    .ch1_bready      (bready[1]),
    .ch1_bid         (8'h0),
    .ch1_bresp       (2'b00),
    .ch2_rvalid      (rvalid[2]),
    .ch2_rready      (rready[2]),
    .ch2_rid         (rid[2]),
    .ch2_rdata       (rdata[2]),
    .ch2_rresp       (2'b00),
    .ch2_rlast       (rlast[2]),
    .ch2_bvalid      (1'b0),
    .ch2_bready      (bready[2]),
    .ch2_bid         (8'h0),
    .ch2_bresp       (2'b00),
    .ch3_rvalid      (rvalid[3]),
    .ch3_rready      (rready[3]),
    .ch3_rid         (rid[3]),
    .ch3_rdata       (rdata[3]),
    .ch3_rresp       (2'b00),
    .ch3_rlast       (rlast[3]),
    .ch3_bvalid      (1'b0),
    .ch3_bready      (bready[3]),
    .ch3_bid         (8'h0),
    .ch3_bresp       (2'b00),
    .ch4_rvalid      (rvalid[4]),
    .ch4_rready      (rready[4]),
    .ch4_rid         (rid[4]),
    .ch4_rdata       (rdata[4]),
    .ch4_rresp       (2'b00),
    .ch4_rlast       (rlast[4]),
    .ch4_bvalid      (1'b0),
    .ch4_bready      (bready[4]),
    .ch4_bid         (8'h0),
    .ch4_bresp       (2'b00),
    .ch5_rvalid      (rvalid[5]),
    .ch5_rready      (rready[5]),
    .ch5_rid         (rid[5]),
    .ch5_rdata       (rdata[5]),
    .ch5_rresp       (2'b00),
    .ch5_rlast       (rlast[5]),
    .ch5_bvalid      (1'b0),
    .ch5_bready      (bready[5]),
    .ch5_bid         (8'h0),
    .ch5_bresp       (2'b00),
    .ch6_rvalid      (rvalid[6]),
    .ch6_rready      (rready[6]),
    .ch6_rid         (rid[6]),
    .ch6_rdata       (rdata[6]),
    .ch6_rresp       (2'b00),
    .ch6_rlast       (rlast[6]),
    .ch6_bvalid      (1'b0),
    .ch6_bready      (bready[6]),
    .ch6_bid         (8'h0),
    .ch6_bresp       (2'b00),
    .ch7_rvalid      (rvalid[7]),
    .ch7_rready      (rready[7]),
    .ch7_rid         (rid[7]),
    .ch7_rdata       (rdata[7]),
    .ch7_rresp       (2'b00),
    .ch7_rlast       (rlast[7]),
    .ch7_bvalid      (1'b0),
    .ch7_bready      (bready[7]),
    .ch7_bid         (8'h0),
    .ch7_bresp       (2'b00),
    .ord_valid       (ord_valid),
    .ord_tag         (ord_tag),
    .ord_chan        (ord_chan),
    .ord_entry       (ord_entry),
    .ord_ready       (ord_ready),
    .flit_valid      (flit_valid),
    .flit_data       (flit_data),
    .flit_line_valid (flit_line_valid),
    .flit_line_tag   (flit_line_tag),
    .flit_line_len   (flit_line_len),
    .flit_line_code  (flit_line_code),
    .flit_line_poison(flit_line_poison),
    .flit_cpl_valid  (flit_cpl_valid),
    .flit_cpl_chan   (flit_cpl_chan),
    .flit_cpl_id     (flit_cpl_id),
    .flit_cpl_resp   (flit_cpl_resp),
    .flit_credit     (flit_credit),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'h0),
    .apb_pwdata      (32'h0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  wire lclk = dut.u_clkrst.u_lclk_mux.u_or.Y;
  wire mclk = dut.u_clkrst.u_mclk_mux.u_or.Y;

  // status ports of the partitions
  wire [CHANNELS-1:0] sts_valid = {dut.u_chan7.sts_valid, dut.u_chan6.sts_valid, dut.u_chan5.sts_valid,
                                   dut.u_chan4.sts_valid, dut.u_chan3.sts_valid, dut.u_chan2.sts_valid,
                                   dut.u_chan1.sts_valid, dut.u_chan0.sts_valid};
  wire [CHANNELS-1:0] sts_ready = {dut.u_chan7.sts_ready, dut.u_chan6.sts_ready, dut.u_chan5.sts_ready,
                                   dut.u_chan4.sts_ready, dut.u_chan3.sts_ready, dut.u_chan2.sts_ready,
                                   dut.u_chan1.sts_ready, dut.u_chan0.sts_ready};
  wire [4:0] sts_entry [CHANNELS];

  assign sts_entry[0] = dut.u_chan0.sts_entry;
  assign sts_entry[1] = dut.u_chan1.sts_entry;
  assign sts_entry[2] = dut.u_chan2.sts_entry;
  assign sts_entry[3] = dut.u_chan3.sts_entry;
  assign sts_entry[4] = dut.u_chan4.sts_entry;
  assign sts_entry[5] = dut.u_chan5.sts_entry;
  assign sts_entry[6] = dut.u_chan6.sts_entry;
  assign sts_entry[7] = dut.u_chan7.sts_entry;

  // lines in flight, by tag
  bit tag_busy [TAGS];
  int tag_chan [TAGS];
  int tag_entry [TAGS];
  logic [511:0] tag_line [TAGS];
  real tag_ready_at [TAGS];
  int tag_record_edge [TAGS];
  int tag_status_edge [TAGS];
  int entry_tag [CHANNELS][ENTRIES];
  int order [$];
  int burst_queue [CHANNELS][$];

  function automatic logic [511:0] make_line(int length);
    logic [63:0] words [8];
    logic [63:0] base;
    logic [511:0] line;
    base = {$urandom, $urandom};
    for (int i = 0; i < 8; i++) begin
      case (length)
        0: words[i] = '0;
        1: words[i] = base;
        2: words[i] = base + 64'(signed'(random_range(-30000, 30000)));
        3: words[i] = base + 64'(signed'($urandom));
        default: words[i] = {$urandom, $urandom};
      endcase
    end

    // word 0 is the base, and one delta is wide enough that no narrower code fits
    if (length == 2) begin
      words[0] = base;
      words[1] = base + 64'd20000;
    end
    if (length == 3) begin
      words[0] = base;
      words[1] = base + 64'd2000000000;
    end
    for (int i = 0; i < 8; i++) begin
      line[64*i +: 64] = words[i];
    end
    return line;
  endfunction

  // link layer: one record a cycle at the chosen load, credits for every word
  int edge_count = 0;
  int records = 0;
  int lines_out = 0;
  int words_out = 0;
  int credits_owed = 0;
  int next_tag = 0;
  bit offering = 1'b0;
  bit link_running = 1'b0;
  int last_chan = -1;
  int length_count [5] = '{0, 0, 0, 0, 0};

  // measurement, by line in record order
  int status_edges [$];
  int flit_edges [$];
  int line_tags [$];
  int line_lengths [$];
  int histogram [HISTOGRAM];
  int head_lines = 0;
  int worst = 0;
  int worst_tag = -1;
  int fastest = 1 << 30;
  int record_gap_min = 1 << 30;

  always @(posedge lclk) begin
    edge_count++;
  end

  // mid-cycle sampling: a handshake seen here completes at the next edge,
  // and a flit seen here was registered at the last one
  always @(negedge lclk) begin
    if (lrst_n) begin
      if (flit_valid) begin
        words_out++;
        credits_owed++;
        for (int lane = 0; lane < 2; lane++) begin
          if (flit_line_valid[lane]) begin
            line_left(int'(flit_line_tag[8*lane +: 8]), int'(flit_line_len[3*lane +: 3]));
          end
        end
      end
      for (int chan = 0; chan < CHANNELS; chan++) begin
        if (sts_valid[chan] && sts_ready[chan]) begin
          status_taken(chan, int'(sts_entry[chan]));
        end
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (ord_valid[lane] && ord_ready) begin
          record_taken(int'(ord_tag[8*lane +: 8]));
        end
      end
    end
  end

  function automatic void record_taken(int tag);
    tag_record_edge[tag] = edge_count + 1;
    tag_status_edge[tag] = -1;
    tag_ready_at[tag] = $realtime + real'(random_range(15, 60));
    order.push_back(tag);
    burst_queue[tag_chan[tag]].push_back(tag);
    records++;
    offering = 1'b0;
  endfunction

  function automatic void status_taken(int chan, int entry);
    int tag;
    tag = entry_tag[chan][entry];
    if (tag < 0 || tag_status_edge[tag] >= 0) begin
      error($sformatf("status for channel %0d entry %0d with no line waiting", chan, entry));
      return;
    end
    tag_status_edge[tag] = edge_count + 1;
    if (tag_status_edge[tag] - tag_record_edge[tag] < record_gap_min) begin
      record_gap_min = tag_status_edge[tag] - tag_record_edge[tag];
    end
  endfunction

  function automatic void line_left(int tag, int length);
    if (order.size() == 0 || order[0] != tag) begin
      error($sformatf("tag %0d left out of order, %0d expected", tag, (order.size() > 0) ? order[0] : -1));
      return;
    end
    void'(order.pop_front());
    if (tag_status_edge[tag] < 0) begin
      error($sformatf("tag %0d left before its status was taken", tag));
      return;
    end
    length_count[(length < 5) ? length : 4]++;
    status_edges.push_back(tag_status_edge[tag]);
    flit_edges.push_back(edge_count);
    line_tags.push_back(tag);
    line_lengths.push_back(length);
    if (edge_count - tag_status_edge[tag] < fastest) begin
      fastest = edge_count - tag_status_edge[tag];
    end
    lines_out++;
    entry_tag[tag_chan[tag]][tag_entry[tag]] = -1;
    tag_busy[tag] = 1'b0;
  endfunction

  function automatic int free_entry(int chan);
    int start;
    start = random_range(0, ENTRIES - 1);
    for (int k = 0; k < ENTRIES; k++) begin
      if (entry_tag[chan][(start + k) % ENTRIES] < 0) begin
        return (start + k) % ENTRIES;
      end
    end
    return -1;
  endfunction

  always @(posedge lclk) begin
    #(DRIVE_DELAY);
    flit_credit = 1'b0;
    if (link_running) begin
      if (credits_owed > 0) begin
        flit_credit = 1'b1;
        credits_owed--;
      end

      // a record not taken is offered again unchanged
      if (!offering) begin
        ord_valid = '0;
        if (records < lines_wanted && !tag_busy[next_tag] && random_range(1, 100) <= load_percent) begin
          int chan;
          int entry;
          int length;
          chan = random_range(0, CHANNELS - 1);
          entry = free_entry(chan);
          if (entry >= 0) begin
            length = random_range(0, 4);
            tag_busy[next_tag] = 1'b1;
            tag_chan[next_tag] = chan;
            tag_entry[next_tag] = entry;
            tag_line[next_tag] = make_line(length);
            entry_tag[chan][entry] = next_tag;
            ord_valid = 2'b01;
            ord_tag = {8'h0, 8'(next_tag)};
            ord_chan = {3'h0, 3'(chan)};
            ord_entry = {5'h0, 5'(entry)};
            offering = 1'b1;
            next_tag = (next_tag + 1) % TAGS;
          end
        end
      end
    end
  end

  // controllers return each channel's bursts in issue order after a random delay
  for (genvar chan = 0; chan < CHANNELS; chan++) begin : g_ctrl
    int beat = 0;
    int tag = -1;

    always @(posedge mclk) begin
      if (rvalid[chan] && rready[chan]) begin
        beat++;
        if (beat == 4) begin
          beat = 0;
          tag = -1;
        end
      end

      #(DRIVE_DELAY);
      if (tag < 0 && burst_queue[chan].size() > 0 && $realtime >= tag_ready_at[burst_queue[chan][0]]) begin
        tag = burst_queue[chan].pop_front();
      end
      rvalid[chan] = tag >= 0;
      if (tag >= 0) begin
        rid[chan] = 5'(tag_entry[tag]);
        rdata[chan] = tag_line[tag][128*beat +: 128];
        rlast[chan] = beat == 3;
      end
    end
  end

  initial begin
    real reset_end;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rate=%d", rate));
    void'($value$plusargs("lines=%d", lines_wanted));
    void'($value$plusargs("load=%d", load_percent));
    void'($urandom(seed));
    rate_req = rate;
    rate_sel = rate;
    for (int tag = 0; tag < TAGS; tag++) begin
      tag_busy[tag] = 1'b0;
      tag_status_edge[tag] = -1;
    end
    for (int chan = 0; chan < CHANNELS; chan++) begin
      rid[chan] = '0;
      rdata[chan] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_tag[chan][entry] = -1;
      end
    end
    for (int bin = 0; bin < HISTOGRAM; bin++) begin
      histogram[bin] = 0;
    end

    fork
      forever #(0.500) lclk_f = ~lclk_f;
      begin
        #(real'(random_range(0, 1000)) / 1000.0);
        forever #(1.000) lclk_r = ~lclk_r;
      end
      begin
        #(real'(random_range(0, 1250)) / 1000.0);
        forever #(0.625) mclk_f = ~mclk_f;
      end
      begin
        #(real'(random_range(0, 1667)) / 1000.0);
        forever #(0.8335) mclk_r = ~mclk_r;
      end
      forever #(5.000) pclk = ~pclk;
      begin
        #(WATCHDOG_NS);
        error("watchdog: the run did not end");
        finish_run();
      end
    join_none

    // power-up lengths of the specification, section Resets
    reset_end = 22.0;
    #(reset_end);
    lrst_n = 1'b1;
    mrst_n = 1'b1;
    #(30.0);
    prst_n = 1'b1;

    wait (ord_ready === 1'b1);
    credits_owed = CREDITS;
    link_running = 1'b1;
    wait (lines_out == lines_wanted);
    repeat (20) @(posedge lclk);
    finish_run();
  end

  // the fastest line gives the depth from release to flit register (its
  // latency less the release edge), and a head line is one whose predecessor
  // was released no later than its own status edge
  function automatic void judge_heads();
    int depth;
    depth = fastest - 1;
    $display("latency: fastest line %0d cycles, so %0d cycles from release to the flit register", fastest, depth);
    foreach (flit_edges[k]) begin
      int latency;
      latency = flit_edges[k] - status_edges[k];
      if (k == 0 || flit_edges[k-1] - depth <= status_edges[k]) begin
        head_lines++;
        histogram[(latency < HISTOGRAM) ? latency : HISTOGRAM - 1]++;
        if (latency > worst) begin
          worst = latency;
          worst_tag = line_tags[k];
        end
        if (latency > LATENCY_LIMIT) begin
          error($sformatf("tag %0d (channel %0d, length %0d) left %0d cycles after its status",
                          line_tags[k], tag_chan[line_tags[k]], line_lengths[k], latency));
        end
      end
    end
  endfunction

  task automatic finish_run();
    $display("latency: mode %s, seed %0d, load %0d%%, %0d records, %0d lines out in %0d words",
             rate ? "R" : "F", seed, load_percent, records, lines_out, words_out);
    $display("latency: lengths 0 to 4 out: %0d %0d %0d %0d %0d", length_count[0], length_count[1],
             length_count[2], length_count[3], length_count[4]);
    $display("latency: records taken at least %0d cycles before their status", record_gap_min);
    judge_heads();
    $display("latency: %0d head lines, maximum %0d cycles (tag %0d), limit %0d", head_lines, worst,
             worst_tag, LATENCY_LIMIT);
    for (int bin = 0; bin < HISTOGRAM; bin++) begin
      if (histogram[bin] > 0) begin
        $display("latency: %2d%s cycles  %6d lines", bin, (bin == HISTOGRAM - 1) ? "+" : " ", histogram[bin]);
      end
    end
    if (lines_out != lines_wanted || order.size() != 0) begin
      error($sformatf("%0d of %0d lines left", lines_out, lines_wanted));
    end
    if (head_lines < lines_wanted / 10) begin
      error("too few head lines to judge");
    end
    if (errors == 0) begin
      $display("latency: pass");
    end else begin
      $display("latency: fail, %0d errors", errors);
    end
    $finish;
  endtask

endmodule
