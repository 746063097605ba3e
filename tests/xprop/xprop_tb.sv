`timescale 1ns/1ps

module xprop_tb;

  localparam int CHANNELS = 8;
  localparam int LINES = 24;
  localparam int CREDITS = 16;
  localparam int CYCLES_AFTER_RESET = 500;
  localparam real WATCHDOG_NS = 4000.0;
  localparam real DRIVE_DELAY = 0.1;

  // power-up lengths from the specification, section Resets
  localparam real LINK_RESET_NS = 20.0;
  localparam real APB_RESET_NS = 50.0;

  integer seed = 1;
  bit rate = 1'b0;
  int errors = 0;
  int reports = 0;

  function automatic void error(string message);
    errors++;
    if (reports < 12) begin
      reports++;
      $display("error at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // Icarus can misjudge $isunknown of a concatenation, so a reduction is used
  function automatic bit unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic real random_ns(real limit);
    return limit * real'($unsigned($random(seed)) % 1000) / 1000.0;
  endfunction

  // pll and apb clocks, unknown until each starts
  logic lclk_f;
  logic lclk_r;
  logic mclk_f;
  logic mclk_r;
  logic pclk;
  real lclk_f_start;
  real lclk_r_start;
  real mclk_f_start;
  real mclk_r_start;
  real pclk_start;

  // pins held steady through the run
  logic lrst_n = 1'b0;
  logic mrst_n = 1'b0;
  logic prst_n = 1'b0;
  logic rate_req = 1'b0;
  logic rate_sel = 1'b0;
  logic rate_done = 1'b0;
  wire rate_idle;
  wire [15:0] scan_out;

  // channel ports, payload unknown while not valid
  logic [CHANNELS-1:0] rvalid = '0;
  wire [CHANNELS-1:0] rready;
  logic [4:0] rid [CHANNELS];
  logic [127:0] rdata [CHANNELS];
  logic [1:0] rresp [CHANNELS];
  logic [CHANNELS-1:0] rlast;
  logic [CHANNELS-1:0] bvalid = '0;
  wire [CHANNELS-1:0] bready;
  logic [7:0] bid [CHANNELS];
  logic [1:0] bresp [CHANNELS];

  // order, flit and credit ports
  logic [1:0] ord_valid = '0;
  logic [15:0] ord_tag;
  logic [5:0] ord_chan;
  logic [9:0] ord_entry;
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
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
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
    .rate_done       (rate_done),
    .rate_idle       (rate_idle),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'h0),
    .scan_out        (scan_out),
    .ch0_rvalid      (rvalid[0]),
    .ch0_rready      (rready[0]),
    .ch0_rid         (rid[0]),
    .ch0_rdata       (rdata[0]),
    .ch0_rresp       (rresp[0]),
    .ch0_rlast       (rlast[0]),
    .ch0_bvalid      (bvalid[0]),
    .ch0_bready      (bready[0]),
    .ch0_bid         (bid[0]),
    .ch0_bresp       (bresp[0]),
    .ch1_rvalid      (rvalid[1]),
    .ch1_rready      (rready[1]),
    .ch1_rid         (rid[1]),
    .ch1_rdata       (rdata[1]),
    .ch1_rresp       (rresp[1]),
    .ch1_rlast       (rlast[1]),
    .ch1_bvalid      (bvalid[1]),
    .ch1_bready      (bready[1]),
    .ch1_bid         (bid[1]),
    .ch1_bresp       (bresp[1]),
    .ch2_rvalid      (rvalid[2]),
    .ch2_rready      (rready[2]),
    .ch2_rid         (rid[2]),
    .ch2_rdata       (rdata[2]),
    .ch2_rresp       (rresp[2]),
    .ch2_rlast       (rlast[2]),
    .ch2_bvalid      (bvalid[2]),
    .ch2_bready      (bready[2]),
    .ch2_bid         (bid[2]),
    .ch2_bresp       (bresp[2]),
    .ch3_rvalid      (rvalid[3]),
    .ch3_rready      (rready[3]),
    .ch3_rid         (rid[3]),
    .ch3_rdata       (rdata[3]),
    .ch3_rresp       (rresp[3]),
    .ch3_rlast       (rlast[3]),
    .ch3_bvalid      (bvalid[3]),
    .ch3_bready      (bready[3]),
    .ch3_bid         (bid[3]),
    .ch3_bresp       (bresp[3]),
    .ch4_rvalid      (rvalid[4]),
    .ch4_rready      (rready[4]),
    .ch4_rid         (rid[4]),
    .ch4_rdata       (rdata[4]),
    .ch4_rresp       (rresp[4]),
    .ch4_rlast       (rlast[4]),
    .ch4_bvalid      (bvalid[4]),
    .ch4_bready      (bready[4]),
    .ch4_bid         (bid[4]),
    .ch4_bresp       (bresp[4]),
    .ch5_rvalid      (rvalid[5]),
    .ch5_rready      (rready[5]),
    .ch5_rid         (rid[5]),
    .ch5_rdata       (rdata[5]),
    .ch5_rresp       (rresp[5]),
    .ch5_rlast       (rlast[5]),
    .ch5_bvalid      (bvalid[5]),
    .ch5_bready      (bready[5]),
    .ch5_bid         (bid[5]),
    .ch5_bresp       (bresp[5]),
    .ch6_rvalid      (rvalid[6]),
    .ch6_rready      (rready[6]),
    .ch6_rid         (rid[6]),
    .ch6_rdata       (rdata[6]),
    .ch6_rresp       (rresp[6]),
    .ch6_rlast       (rlast[6]),
    .ch6_bvalid      (bvalid[6]),
    .ch6_bready      (bready[6]),
    .ch6_bid         (bid[6]),
    .ch6_bresp       (bresp[6]),
    .ch7_rvalid      (rvalid[7]),
    .ch7_rready      (rready[7]),
    .ch7_rid         (rid[7]),
    .ch7_rdata       (rdata[7]),
    .ch7_rresp       (rresp[7]),
    .ch7_rlast       (rlast[7]),
    .ch7_bvalid      (bvalid[7]),
    .ch7_bready      (bready[7]),
    .ch7_bid         (bid[7]),
    .ch7_bresp       (bresp[7]),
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
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  // the mux output pins that the constraints name as lclk and mclk
  wire lclk = dut.u_clkrst.u_lclk_mux.u_or.Y;
  wire mclk = dut.u_clkrst.u_mclk_mux.u_or.Y;

  // muxed clocks from an unknown start
  real reset_end = 1.0e9;
  real lclk_known = -1.0;
  real mclk_known = -1.0;
  logic lclk_last = 1'bx;
  logic mclk_last = 1'bx;
  int lclk_rises_in_reset = 0;
  int mclk_rises_in_reset = 0;
  int lclk_cycles = 0;
  int mclk_cycles = 0;

  always @(lclk) begin
    if (unknown(lclk)) begin
      lclk_known = -1.0;
      if ($realtime >= reset_end) begin
        error("lclk pin unknown after the resets");
      end
    end else begin
      if (lclk_known < 0.0) begin
        lclk_known = $realtime;
      end
      if (lclk === 1'b1 && lclk_last === 1'b0) begin
        if ($realtime < reset_end) begin
          lclk_rises_in_reset++;
        end else begin
          lclk_cycles++;
        end
      end
    end
    lclk_last = lclk;
  end

  always @(mclk) begin
    if (unknown(mclk)) begin
      mclk_known = -1.0;
      if ($realtime >= reset_end) begin
        error("mclk pin unknown after the resets");
      end
    end else begin
      if (mclk_known < 0.0) begin
        mclk_known = $realtime;
      end
      if (mclk === 1'b1 && mclk_last === 1'b0) begin
        if ($realtime < reset_end) begin
          mclk_rises_in_reset++;
        end else begin
          mclk_cycles++;
        end
      end
    end
    mclk_last = mclk;
  end

  // control outputs, sampled at both edges of their own clock
  bit link_checking = 1'b0;
  bit apb_checking = 1'b0;
  int link_samples = 0;
  int memory_samples = 0;
  int apb_samples = 0;
  int link_unknown = 0;
  int memory_unknown = 0;
  int apb_unknown = 0;

  always @(lclk) begin
    if (link_checking) begin
      link_samples++;
      if (unknown({ord_ready, rate_idle, flit_valid, flit_line_valid, flit_cpl_valid})) begin
        link_unknown++;
        error($sformatf("ord_ready %b rate_idle %b flit_valid %b flit_line_valid %b flit_cpl_valid %b",
                        ord_ready, rate_idle, flit_valid, flit_line_valid, flit_cpl_valid));
      end
    end
  end

  always @(mclk) begin
    if (link_checking) begin
      memory_samples++;
      if (unknown({rready, bready})) begin
        memory_unknown++;
        error($sformatf("chN_rready %b chN_bready %b (channel 7 first)", rready, bready));
      end
    end
  end

  always @(pclk) begin
    if (apb_checking) begin
      apb_samples++;
      if (unknown({apb_pready, apb_pslverr})) begin
        apb_unknown++;
        error($sformatf("apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
      end
    end
  end

  // traffic state
  int records_sent = 0;
  int credits_owed = 0;
  int lines_out = 0;
  int completions_out = 0;
  int completions_sent = 0;
  int apb_transfers = 0;
  bit traffic = 1'b0;
  real issue_time [LINES];
  bit issued [LINES];

  function automatic logic [127:0] beat_data(int line, int beat);
    case (line % 4)
      0: return '0;
      1: return {2{64'h0123_4567_89AB_CDEF}};
      2: return {64'h0000_0000_1000_0000 + 64'(2 * beat + 1), 64'h0000_0000_1000_0000 + 64'(2 * beat)};
      default: return {$random(seed), $random(seed), $random(seed), $random(seed)};
    endcase
  endfunction

  // link layer: records, credits and flits at the lclk pin
  always @(posedge lclk) begin
    if (lrst_n && traffic) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (ord_valid[lane] && ord_ready) begin
          issue_time[records_sent] = $realtime + 20.0 + random_ns(30.0);
          issued[records_sent] = 1'b1;
          records_sent++;
        end
      end
      if (flit_valid) begin
        credits_owed++;
        lines_out += int'(flit_line_valid[0]) + int'(flit_line_valid[1]);
        completions_out += int'(flit_cpl_valid[0]) + int'(flit_cpl_valid[1]);
      end
      if (flit_credit) begin
        credits_owed--;
      end
    end

    #(DRIVE_DELAY);
    ord_valid = '0;
    ord_tag = 'x;
    ord_chan = 'x;
    ord_entry = 'x;
    flit_credit = 1'b0;
    if (lrst_n && traffic) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (records_sent + lane < LINES) begin
          ord_valid[lane] = 1'b1;
          ord_tag[8*lane +: 8] = 8'(records_sent + lane);
          ord_chan[3*lane +: 3] = 3'((records_sent + lane) % CHANNELS);
          ord_entry[5*lane +: 5] = 5'((records_sent + lane) / CHANNELS);
        end
      end
      flit_credit = credits_owed > 0;
    end
  end

  // channel controllers at the mclk pin, one burst at a time each
  for (genvar chan = 0; chan < CHANNELS; chan++) begin : g_ctrl
    int line = chan;
    int beat = 0;
    bit response_due = 1'b1;

    always @(posedge mclk) begin
      if (rvalid[chan] && rready[chan]) begin
        beat++;
        if (beat == 4) begin
          beat = 0;
          line += CHANNELS;
        end
      end
      if (bvalid[chan] && bready[chan]) begin
        response_due = 1'b0;
        completions_sent++;
      end

      #(DRIVE_DELAY);
      rvalid[chan] = 1'b0;
      rid[chan] = 'x;
      rdata[chan] = 'x;
      rresp[chan] = 'x;
      rlast[chan] = 1'bx;
      if (line < LINES && issued[line] && $realtime >= issue_time[line]) begin
        rvalid[chan] = 1'b1;
        rid[chan] = 5'(line / CHANNELS);
        rdata[chan] = beat_data(line, beat);
        rresp[chan] = 2'b00;
        rlast[chan] = beat == 3;
      end
      bvalid[chan] = 1'b0;
      bid[chan] = 'x;
      bresp[chan] = 'x;
      if (traffic && response_due && line >= LINES) begin
        bvalid[chan] = 1'b1;
        bid[chan] = 8'(16 * chan + 1);
        bresp[chan] = 2'b00;
      end
    end
  end

  // apb reads and one write, each waiting at most 64 cycles
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value);
    int cycles;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? value : 'x;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < 64);
    if (apb_pready !== 1'b1) begin
      error($sformatf("no apb_pready for address %h", address));
    end
    #(DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    apb_transfers++;
  endtask

  initial begin
    real clocks_running;
    int seed_given;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rate=%d", rate));
    seed_given = seed;
    rate_req = rate;
    rate_sel = rate;
    for (int line = 0; line < LINES; line++) begin
      issued[line] = 1'b0;
    end

    lclk_f_start = random_ns(1.000);
    lclk_r_start = random_ns(2.000);
    mclk_f_start = random_ns(1.250);
    mclk_r_start = random_ns(1.667);
    pclk_start = random_ns(10.0);
    clocks_running = lclk_f_start;
    clocks_running = (lclk_r_start > clocks_running) ? lclk_r_start : clocks_running;
    clocks_running = (mclk_f_start > clocks_running) ? mclk_f_start : clocks_running;
    clocks_running = (mclk_r_start > clocks_running) ? mclk_r_start : clocks_running;
    reset_end = clocks_running + LINK_RESET_NS;
    $display("xprop: mode %s, seed %0d, clocks running at %0.3f ns, lrst_n and mrst_n released at %0.3f ns",
             rate ? "R" : "F", seed_given, clocks_running, reset_end);

    fork
      begin
        #(lclk_f_start) lclk_f = 1'b0;
        forever #(0.500) lclk_f = ~lclk_f;
      end
      begin
        #(lclk_r_start) lclk_r = 1'b0;
        forever #(1.000) lclk_r = ~lclk_r;
      end
      begin
        #(mclk_f_start) mclk_f = 1'b0;
        forever #(0.625) mclk_f = ~mclk_f;
      end
      begin
        #(mclk_r_start) mclk_r = 1'b0;
        forever #(0.8335) mclk_r = ~mclk_r;
      end
      begin
        #(pclk_start) pclk = 1'b0;
        forever #(5.000) pclk = ~pclk;
      end
      begin
        #(pclk_start + APB_RESET_NS) prst_n = 1'b1;
        apb_checking = 1'b1;
        repeat (2) @(posedge pclk);
        apb_access(1'b0, 12'h000, '0);
        apb_access(1'b0, 12'h004, '0);
        apb_access(1'b1, 12'h008, 32'hFFFF_FFFF);
        apb_access(1'b0, 12'h0F0, '0);
      end
      begin
        #(WATCHDOG_NS);
        error("watchdog: the run did not end");
        finish_run();
      end
    join_none

    #(reset_end);
    lrst_n = 1'b1;
    mrst_n = 1'b1;
    link_checking = 1'b1;

    // records go out once ord_ready first rises, after the initial credits
    fork
      begin
        wait (ord_ready === 1'b1);
        credits_owed = CREDITS;
        traffic = 1'b1;
      end
    join_none

    wait (lclk_cycles >= CYCLES_AFTER_RESET);
    finish_run();
  end

  task automatic finish_run();
    $display("clock lclk: known from %0.3f ns, %0d rising edges in reset, %0d after",
             lclk_known, lclk_rises_in_reset, lclk_cycles);
    $display("clock mclk: known from %0.3f ns, %0d rising edges in reset, %0d after",
             mclk_known, mclk_rises_in_reset, mclk_cycles);
    $display("lclk outputs: %0d samples, %0d with an unknown bit", link_samples, link_unknown);
    $display("mclk outputs: %0d samples, %0d with an unknown bit", memory_samples, memory_unknown);
    $display("pclk outputs: %0d samples, %0d with an unknown bit", apb_samples, apb_unknown);
    $display("traffic: %0d records taken, %0d lines out, %0d of %0d completions out, %0d apb transfers",
             records_sent, lines_out, completions_out, completions_sent, apb_transfers);

    // a clock must run known through the reset, or the synchronous resets never take
    reports = 0;
    if (lclk_known < 0.0 || lclk_known >= reset_end || lclk_rises_in_reset < 3) begin
      error("lclk pin did not run with known values before the resets ended");
    end
    if (mclk_known < 0.0 || mclk_known >= reset_end || mclk_rises_in_reset < 3) begin
      error("mclk pin did not run with known values before the resets ended");
    end
    if (lclk_cycles < CYCLES_AFTER_RESET || mclk_cycles < CYCLES_AFTER_RESET / 2) begin
      error("a muxed clock stopped after the resets");
    end
    if (apb_samples < 2 * 30) begin
      error("too few pclk cycles after prst_n");
    end
    if (records_sent != LINES || lines_out != LINES || completions_out != CHANNELS
        || completions_sent != CHANNELS || apb_transfers != 4) begin
      error("traffic did not complete");
    end

    if (errors == 0) begin
      $display("xprop: pass");
    end else begin
      $display("xprop: fail, %0d errors", errors);
    end
    $finish;
  endtask

endmodule
