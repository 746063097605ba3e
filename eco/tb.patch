--- a/tb/rpk_tb.sv
+++ b/tb/rpk_tb.sv
@@ -33,6 +33,7 @@
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_STATE = 12'h004;
   localparam logic [11:0] ADDR_ERROR = 12'h008;
+  localparam logic [11:0] ADDR_INT_ENABLE = 12'h00C;
   localparam logic [11:0] ADDR_LINES = 12'h010;
   localparam logic [11:0] ADDR_POISONED = 12'h014;
   localparam logic [11:0] ADDR_ORPHANS = 12'h018;
@@ -42,6 +43,14 @@
   localparam logic [3:0] ERROR_DUP_RECORD = 4'b0010;
   localparam logic [3:0] ERROR_ORPHAN = 4'b0100;
   localparam logic [3:0] ERROR_CREDIT_OVERFLOW = 4'b1000;
+  localparam logic [3:0] ERROR_FLAGS = 4'b1110;
+
+  localparam int REGISTER_OPS_MAX = 256;
+  localparam logic [3:0] OP_WRITE = 4'h1;
+  localparam logic [3:0] OP_READ = 4'h2;
+  localparam logic [3:0] OP_FLAG = 4'h3;
+  localparam logic [3:0] OP_LINK_RESET = 4'h4;
+  localparam logic [3:0] OP_END = 4'hF;
 
   // run control
   string test_name = "workload";
@@ -136,6 +145,9 @@
   wire apb_pready;
   wire apb_pslverr;
 
+  // interrupt
+  wire irq;
+
   rpk_top dut (
     .lclk_f      (lclk_f),
     .lclk_r      (lclk_r),
@@ -258,7 +270,8 @@
     .apb_pwdata  (apb_pwdata),
     .apb_prdata  (apb_prdata),
     .apb_pready  (apb_pready),
-    .apb_pslverr (apb_pslverr)
+    .apb_pslverr (apb_pslverr),
+    .irq         (irq)
   );
 
   // clock muxes of the controllers (0 to 7) and of the link layer (8)
@@ -484,6 +497,11 @@
   int cpl_only_words = 0;
   realtime ready_lag_ns = 25.0;
 
+  // INT_ENABLE, and the flag and enable bits that the block may still change at an edge that the bench does not know
+  logic [3:0] enables_expected = '0;
+  logic [3:0] flags_open = '0;
+  logic [3:0] enables_open = '0;
+
   // link layer settings
   bit link_active = 1'b0;
   bit issue_enable = 1'b0;
@@ -527,7 +545,10 @@
   int buffer_free_cycle [$];
   int pending_credits = 0;
   int extra_credits = 0;
+  int extra_credit_period = 1;
+  int extra_credit_phase = 0;
   int block_credits = 0;
+  int overflow_credit_cycle = -1;
   int lrst_edges = 0;
   bit wait_ready_after_reset = 1'b0;
   int ready_rise_cycle = -1;
@@ -599,6 +620,9 @@
     return read;
   endfunction
 
+  // the record whose read went to its controller ahead of it
+  int early_tag = -1;
+
   // a taken record: the line is expected, and the read goes to its controller
   function automatic void record_taken(int tag, int chan, int entry, int vector);
     expect_code[tag] = vectors[vector][1031:1028];
@@ -606,7 +630,9 @@
     expect_granules[tag] = vectors[vector][1023:512];
     expect_poison[tag] = 1'b0;
     expect_lost[tag] = NEVER_LOST;
-    line_done[tag] = 1'b0;
+    if (tag != early_tag) begin
+      line_done[tag] = 1'b0;
+    end
     tag_chan[tag] = chan;
     tag_entry[tag] = entry;
     tag_vectors[tag] = vector;
@@ -616,20 +642,35 @@
     if (!mrst_n) begin
       // the controller is in reset and never returns it
       expect_lost[tag] = MUST_BE_LOST;
-    end else begin
+    end else if (tag != early_tag) begin
       read_queue.push_back(make_read(tag, chan, entry, vector, 1'b0));
       entry_pending[chan][entry] = 1'b1;
       reads_in_ctrl++;
     end
   endfunction
 
+  // a flag that the block will set, stays open until a read of ERROR shows it
+  function automatic void expect_flag(logic [3:0] flag);
+    flags_open |= flag & ~flags_expected;
+    flags_expected |= flag;
+  endfunction
+
+  // irq is high while a known flag and its known enable are set, and low while no flag and enable can be
+  function automatic bit irq_must_be_high();
+    return |(flags_expected & ~flags_open & enables_expected & ~enables_open);
+  endfunction
+
+  function automatic bit irq_may_be_high();
+    return |((flags_expected | flags_open) & (enables_expected | enables_open));
+  endfunction
+
   // a burst that no record asked for, whose entry then stays unused until its status has surely arrived
   function automatic void send_orphan(int chan, int entry, int vector);
     read_queue.push_back(make_read(0, chan, entry, vector, 1'b1));
     entry_pending[chan][entry] = 1'b1;
     orphans_min++;
     orphans_max++;
-    flags_expected |= ERROR_ORPHAN;
+    expect_flag(ERROR_ORPHAN);
   endfunction
 
   function automatic void make_poisoned(int tag, logic [511:0] data);
@@ -1233,6 +1274,60 @@
     end
   endfunction
 
+  // workload traffic, in stretches of every data code drawn evenly and of DELTA16 alone
+  localparam int ISSUE_CODE_ROTATE = 3;
+  localparam int STRETCH = 512;
+  localparam int WORKLOAD_SETTLE = 200;
+  localparam int WORKLOAD_FILL_CYCLES = 1000;
+  localparam int WORKLOAD_CYCLES = 8192;
+  localparam logic [3:0] DATA_CODES [6] = '{CODE_ZERO, CODE_REPEAT, CODE_DELTA8, CODE_DELTA16, CODE_DELTA32, CODE_RAW};
+
+  int code_vectors [16][VECTORS_MAX];
+  int code_count [16];
+  int workload_records = 0;
+
+  // the workload's link layer returns a credit in any cycle outside a rate change, whatever ord_ready is
+  bit credit_any_cycle = 1'b0;
+
+  function automatic string code_name(logic [3:0] code);
+    case (code)
+      CODE_ZERO: return "ZERO";
+      CODE_REPEAT: return "REPEAT";
+      CODE_DELTA8: return "DELTA8";
+      CODE_DELTA16: return "DELTA16";
+      CODE_DELTA32: return "DELTA32";
+      CODE_RAW: return "RAW";
+      default: return $sformatf("%h", code);
+    endcase
+  endfunction
+
+  function automatic void index_codes();
+    for (int code = 0; code < 16; code++) begin
+      code_count[code] = 0;
+    end
+    for (int i = 0; i < vector_count; i++) begin
+      int code;
+      code = int'(vectors[i][1031:1028]);
+      code_vectors[code][code_count[code]] = i;
+      code_count[code]++;
+    end
+    foreach (DATA_CODES[i]) begin
+      if (code_count[DATA_CODES[i]] == 0) begin
+        fail($sformatf("no line vector has code %s", code_name(DATA_CODES[i])));
+      end
+    end
+  endfunction
+
+  function automatic int workload_vector(int record);
+    int code;
+    if ((record / STRETCH) % 2 == 0) begin
+      code = int'(DATA_CODES[$urandom % 6]);
+    end else begin
+      code = int'(CODE_DELTA16);
+    end
+    return code_vectors[code][$urandom % code_count[code]];
+  endfunction
+
   // link layer
   function automatic bit choose_line();
     int length;
@@ -1243,6 +1338,11 @@
       choice_chan = rotate_channel;
       rotate_channel = (rotate_channel + 1) % 8;
       choice_vector = pick_vector(4);
+    end else if (issue_mode == ISSUE_CODE_ROTATE) begin
+      choice_chan = rotate_channel;
+      rotate_channel = (rotate_channel + 1) % 8;
+      choice_vector = workload_vector(workload_records);
+      workload_records++;
     end else if (issue_mode == ISSUE_VECTORS) begin
       choice_chan = rotate_channel;
       rotate_channel = (rotate_channel + 1) % 8;
@@ -1353,13 +1453,13 @@
 
   function automatic bit drive_credit();
     flit_credit = 1'b0;
-    if (!ord_ready || rate_state != RATE_STEADY || !credits_enable) begin
+    if ((!ord_ready && !credit_any_cycle) || rate_state != RATE_STEADY || !credits_enable) begin
       return 1'b0;
     end
     if (pending_credits > 0) begin
       pending_credits--;
       flit_credit = 1'b1;
-    end else if (extra_credits > 0) begin
+    end else if (extra_credits > 0 && link_cycle % extra_credit_period == extra_credit_phase) begin
       extra_credits--;
       flit_credit = 1'b1;
     end
@@ -1434,7 +1534,8 @@
       if (block_credits < CREDITS_MAX) begin
         block_credits++;
       end else begin
-        flags_expected |= ERROR_CREDIT_OVERFLOW;
+        expect_flag(ERROR_CREDIT_OVERFLOW);
+        overflow_credit_cycle = link_cycle;
       end
     end
 
@@ -1504,6 +1605,41 @@
     link_step();
   end
 
+  // irq against the model at every lclk edge, after the link layer's step. the block clears irq
+  // at one of the first four edges into lrst_n, so those are not judged.
+  int irq_checks = 0;
+  int irq_high_checks = 0;
+  int irq_low_run = 0;
+  int irq_low_longest = 0;
+  int irq_single_lows = 0;
+
+  always @(posedge link_lclk) begin
+    #(DRIVE_DELAY + SAMPLE_DELAY);
+    if (link_active && (lrst_n || lrst_edges > 4)) begin
+      irq_checks++;
+      if ($isunknown(irq)) begin
+        fail("irq unknown");
+      end else if (!irq && irq_must_be_high()) begin
+        fail($sformatf("irq low with ERROR %b and INT_ENABLE %b set", flags_expected, enables_expected));
+      end else if (irq && !irq_may_be_high()) begin
+        fail($sformatf("irq high with ERROR %b and INT_ENABLE %b", flags_expected | flags_open,
+                       enables_expected | enables_open));
+      end
+      if (irq) begin
+        irq_high_checks++;
+        if (irq_low_run == 1) begin
+          irq_single_lows++;
+        end
+        irq_low_run = 0;
+      end else begin
+        irq_low_run++;
+        if (irq_low_run > irq_low_longest) begin
+          irq_low_longest = irq_low_run;
+        end
+      end
+    end
+  end
+
   // apb master
   int prst_edges = 0;
   bit apb_checking = 1'b0;
@@ -1590,6 +1726,9 @@
     read_register(address, value);
     if (value !== expected) begin
       fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
+    end else if (address == ADDR_ERROR && expected == 32'(flags_expected)) begin
+      // flags that the read shows stay set from here on
+      flags_open = '0;
     end
   endtask
 
@@ -1597,10 +1736,37 @@
     logic [31:0] ignored;
     bit slverr;
     bit done;
+    flags_open |= flags_expected & value[3:0];
     apb_transfer(1'b1, ADDR_ERROR, value, apb_cycles_max, ignored, slverr, done);
     if (done && slverr) begin
       fail("apb write of ERROR ends with pslverr");
     end
+    flags_expected &= ~value[3:0];
+    flags_open &= ~value[3:0];
+  endtask
+
+  task automatic write_int_enable(input logic [31:0] value);
+    logic [31:0] ignored;
+    bit slverr;
+    bit done;
+    enables_open = enables_expected ^ (value[3:0] & ERROR_FLAGS);
+    apb_transfer(1'b1, ADDR_INT_ENABLE, value, apb_cycles_max, ignored, slverr, done);
+    if (!done || slverr) begin
+      fail($sformatf("apb write of INT_ENABLE: done %0b pslverr %0b", done, slverr));
+    end
+    enables_expected = value[3:0] & ERROR_FLAGS;
+    enables_open = '0;
+  endtask
+
+  task automatic expect_irq(input bit expected, input string what);
+    @(posedge link_lclk);
+    #(DRIVE_DELAY + SAMPLE_DELAY);
+    if (expected ? !irq_must_be_high() : irq_may_be_high()) begin
+      fail($sformatf("the bench's model does not predict irq %0b %s", expected, what));
+    end
+    if (irq !== expected) begin
+      fail($sformatf("irq %b %s, expected %0b", irq, what, expected));
+    end
   endtask
 
   task automatic expect_slverr(input bit write, input logic [11:0] address);
@@ -1761,6 +1927,9 @@
     lost_out = 0;
     completions_out = 0;
     flags_expected = '0;
+    flags_open = '0;
+    enables_expected = '0;
+    enables_open = '0;
     pending_credits = BUFFERS;
     buffers_used = 0;
     buffer_free_cycle.delete();
@@ -1925,28 +2094,147 @@
 
   // runs
   task automatic run_workload(input bit rate_r, input string figure);
-    int words_start;
-    int cycle_start;
-    real bytes;
+    string suffix;
+    int filled_cycle;
+    int measured;
+    int line_index;
+    int kind;
+    int cycles [2];
+    int line_words [2];
+    int quarter_words [4];
+    int lines [2];
+    int code_lines [16];
+    int cpl_words;
+    int ready_low;
+    int credits_ready_low;
+    longint outstanding_sum;
+    int outstanding_least;
+    int words_total;
+    int lines_total;
+    int granules;
+    real words_per_cycle;
+    string mix;
+
+    suffix = rate_r ? "_r" : "";
     rate_req = rate_r;
     rate_sel = rate_r;
     rate_target = rate_r;
     power_up(1'b0);
-    issue_mode = ISSUE_RAW_ROTATE;
-    per_channel_limit = 24;
-    total_limit = 200;
-    latency_min_ns = 20;
-    latency_max_ns = 60;
-    in_order = 1'b0;
+    index_codes();
+    issue_mode = ISSUE_CODE_ROTATE;
+    choice_valid = 1'b0;
+    rotate_channel = 0;
+    workload_records = 0;
+    per_channel_limit = ENTRIES;
+    total_limit = TAGS;
+    records_paired = 1'b1;
+    latency_min_ns = 0;
+    latency_max_ns = 0;
+    in_order = 1'b1;
     response_percent = 1;
+    credit_any_cycle = 1'b1;
     issue_remaining = -1;
     issue_enable = 1'b1;
-    wait_link(400);
-    words_start = words_out;
-    cycle_start = link_cycle;
-    wait_link(1500);
-    bytes = 64.0 * real'(words_out - words_start) / real'(link_cycle - cycle_start);
-    $display("FIGURE %s %0.2f", figure, bytes);
+
+    // fill to 256 reads outstanding, or for at most WORKLOAD_FILL_CYCLES, settle, then measure.
+    // Lines leave in record order, so the count of lines seen gives the stretch of the next line.
+    for (int c = 0; c < 16; c++) begin
+      code_lines[c] = 0;
+    end
+    for (int q = 0; q < 4; q++) begin
+      quarter_words[q] = 0;
+    end
+    for (int k = 0; k < 2; k++) begin
+      cycles[k] = 0;
+      line_words[k] = 0;
+      lines[k] = 0;
+    end
+    cpl_words = 0;
+    ready_low = 0;
+    credits_ready_low = 0;
+    outstanding_sum = 0;
+    outstanding_least = TAGS;
+    filled_cycle = -1;
+    measured = 0;
+    line_index = 0;
+    for (int cycle = 0; measured < WORKLOAD_CYCLES; cycle++) begin
+      bit in_window;
+      @(posedge link_lclk);
+      #(DRIVE_DELAY + SAMPLE_DELAY);
+      in_window = filled_cycle >= 0 && cycle >= filled_cycle + WORKLOAD_SETTLE;
+      kind = (line_index / STRETCH) % 2;
+      if (in_window) begin
+        measured++;
+        cycles[kind]++;
+        outstanding_sum += longint'(order_queue.size());
+        if (order_queue.size() < outstanding_least) begin
+          outstanding_least = order_queue.size();
+        end
+        if (!ord_ready) begin
+          ready_low++;
+          if (flit_credit) begin
+            credits_ready_low++;
+          end
+        end
+      end
+      if (flit_valid && flit_line_valid != 2'b00) begin
+        for (int lane = 0; lane < 2; lane++) begin
+          if (flit_line_valid[lane] && in_window) begin
+            code_lines[flit_line_code[4*lane +: 4]]++;
+            lines[kind]++;
+          end
+        end
+        if (in_window) begin
+          line_words[kind]++;
+          quarter_words[4 * (measured - 1) / WORKLOAD_CYCLES]++;
+        end
+        line_index += int'(flit_line_valid[0]) + int'(flit_line_valid[1]);
+      end else if (flit_valid && in_window) begin
+        cpl_words++;
+      end
+      if (filled_cycle < 0 && (order_queue.size() == TAGS || cycle == WORKLOAD_FILL_CYCLES)) begin
+        filled_cycle = cycle;
+        $display("%0d reads outstanding at cycle %0d of the workload", order_queue.size(), cycle);
+      end
+    end
+
+    words_total = line_words[0] + line_words[1];
+    lines_total = lines[0] + lines[1];
+    words_per_cycle = real'(words_total) / real'(WORKLOAD_CYCLES);
+    $display("FIGURE %s %0.2f", figure, 64.0 * words_per_cycle);
+    $display("FIGURE out_words_per_cycle%s %0.3f", suffix, words_per_cycle);
+    $display("FIGURE out_lines_per_word%s %0.3f", suffix, real'(lines_total) / real'(words_total > 0 ? words_total : 1));
+    $display("FIGURE out_words_per_cycle_mixed%s %0.3f", suffix,
+             real'(line_words[0]) / real'(cycles[0] > 0 ? cycles[0] : 1));
+    $display("FIGURE out_words_per_cycle_delta16%s %0.3f", suffix,
+             real'(line_words[1]) / real'(cycles[1] > 0 ? cycles[1] : 1));
+    granules = 0;
+    mix = "";
+    foreach (DATA_CODES[i]) begin
+      int count;
+      count = code_lines[DATA_CODES[i]];
+      granules += count * int'(vectors[code_vectors[DATA_CODES[i]][0]][1026:1024]);
+      if (i > 0) begin
+        mix = {mix, ", "};
+      end
+      mix = {mix, $sformatf("%s %0d", code_name(DATA_CODES[i]), count)};
+      if (count == 0) begin
+        fail($sformatf("no %s line left in the measured cycles", code_name(DATA_CODES[i])));
+      end
+    end
+    $display("measured %0d lclk cycles: %0d in stretches of every code, %0d in DELTA16 stretches",
+             WORKLOAD_CYCLES, cycles[0], cycles[1]);
+    $display("line words %0d and %0d, lines %0d and %0d, completion-only words %0d, empty cycles %0d",
+             line_words[0], line_words[1], lines[0], lines[1], cpl_words, WORKLOAD_CYCLES - words_total - cpl_words);
+    $display("lines by code: %s; %0.2f granules a line, %0.1f bytes of granules a cycle", mix,
+             real'(granules) / real'(lines_total > 0 ? lines_total : 1), 16.0 * real'(granules) / real'(WORKLOAD_CYCLES));
+    $display("words a cycle by quarter of the measured cycles: %0.3f %0.3f %0.3f %0.3f",
+             real'(quarter_words[0]) * 4.0 / real'(WORKLOAD_CYCLES), real'(quarter_words[1]) * 4.0 / real'(WORKLOAD_CYCLES),
+             real'(quarter_words[2]) * 4.0 / real'(WORKLOAD_CYCLES), real'(quarter_words[3]) * 4.0 / real'(WORKLOAD_CYCLES));
+    $display("reads outstanding %0.1f on average, %0d at least; ord_ready low in %0d cycles, %0d credits returned then",
+             real'(outstanding_sum) / real'(WORKLOAD_CYCLES), outstanding_least, ready_low,
+             credits_ready_low);
+
     drain(4000.0, "workload");
     expect_state(rate_r, 1'b0, 1'b1, 1'b0, block_credits, "after the workload");
     check_counters("after the workload");
@@ -2054,12 +2342,22 @@
     bit slverr;
     bit done;
     int stale_reads;
+    int entry;
     power_up(1'b0);
     response_percent = 5;
     mixed_traffic(-1);
     wait_link(300);
 
-    // mid-traffic, with an apb read waiting through the reset
+    // an orphan raises irq in traffic
+    write_int_enable(32'(ERROR_FLAGS));
+    entry = find_entry(5);
+    send_orphan(5, entry, pick_vector(2));
+    wait_burst_taken(5, entry, "an orphan before lrst_n");
+    wait_link(60);
+    expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR before lrst_n in traffic");
+    expect_irq(1'b1, "before lrst_n in traffic");
+
+    // mid-traffic, with an apb read waiting through the reset, which clears flags, enables and irq
     offset_in_cycle();
     fork
       begin
@@ -2078,12 +2376,19 @@
     wait_ord_ready(2000.0, "after lrst_n in traffic");
     wait_link(2);
     report_first_cycle("after lrst_n", 1'b1);
+    expect_irq(1'b0, "after lrst_n in traffic");
+    expect_register(ADDR_INT_ENABLE, '0, "INT_ENABLE after lrst_n in traffic");
+    expect_register(ADDR_ERROR, '0, "ERROR after lrst_n in traffic");
     wait_link(300);
 
-    // far beyond the minimum length, with beats and responses waiting throughout
+    // far beyond the minimum length, with beats and responses waiting throughout, and an
+    // INT_ENABLE write offered in the first pclk cycle after the release
+    write_int_enable(32'(ERROR_DUP_RECORD));
     offset_in_cycle();
     pulse_resets(1'b1, 1'b0, 400.0);
     queue_first_record();
+    write_int_enable(32'(ERROR_ORPHAN));
+    expect_register(ADDR_INT_ENABLE, 32'(ERROR_ORPHAN), "INT_ENABLE written in the first cycle after lrst_n");
     wait_ord_ready(3000.0, "after a long lrst_n");
     wait_link(2);
     report_first_cycle("after a long lrst_n", 1'b1);
@@ -2103,6 +2408,10 @@
       fail("ord_ready high while entries are stale");
     end
     expect_state(1'b0, 1'b0, 1'b0, 1'b1, 0, "with stale entries");
+    expect_register(ADDR_INT_ENABLE, '0, "INT_ENABLE after lrst_n with reads held");
+
+    // a stale status sets no flag, which irq would show
+    write_int_enable(32'(ERROR_FLAGS));
 
     // a record offered for one cycle while ord_ready is low is not taken, and
     // bit 0 of ERROR is reserved, so it stays 0
@@ -2190,6 +2499,7 @@
     response_after_reset = 1'b1;
     mixed_traffic(-1);
     wait_link(300);
+    write_int_enable(32'(ERROR_ORPHAN));
 
     // mid-traffic, then a burst and a write response offered from the first cycle after the pin rises
     offset_in_cycle();
@@ -2208,6 +2518,8 @@
     $display("lost lines after mrst_n in traffic: %0d", lost_out);
     check_counters("after mrst_n");
     expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR after mrst_n");
+    expect_register(ADDR_INT_ENABLE, 32'(ERROR_ORPHAN), "INT_ENABLE after mrst_n");
+    expect_irq(1'b1, "with orphan set and enabled after mrst_n");
 
     // one line, and mrst_n in each lclk cycle of its status on the way to the top
     response_after_reset = 1'b0;
@@ -2334,9 +2646,11 @@
     bit slverr;
     bit done;
     power_up(1'b1);
+    expect_register(ADDR_INT_ENABLE, '0, "INT_ENABLE after power-up from a random state");
     response_percent = 10;
     mixed_traffic(-1);
     wait_link(300);
+    write_int_enable(32'(ERROR_DUP_RECORD | ERROR_CREDIT_OVERFLOW));
 
     // both domains together at the minimum length
     offset_in_cycle();
@@ -2347,6 +2661,8 @@
     report_first_cycle("after both resets", 1'b1);
     wait_link(300);
     expect_state(1'b0, 1'b0, -1, 1'b0, -1, "after both resets");
+    expect_register(ADDR_INT_ENABLE, '0, "INT_ENABLE after both resets");
+    write_int_enable(32'(ERROR_ORPHAN | ERROR_CREDIT_OVERFLOW));
 
     // prst_n alone, in the access phase of a read
     fork
@@ -2368,10 +2684,13 @@
     if (!done || slverr || value != ID_VALUE) begin
       fail($sformatf("ID read in the first cycle after prst_n: done %0b pslverr %0b value %h", done, slverr, value));
     end
+    expect_register(ADDR_INT_ENABLE, 32'(ERROR_ORPHAN | ERROR_CREDIT_OVERFLOW), "INT_ENABLE after prst_n alone");
     wait_link(200);
     drain(4000.0, "after the resets");
     check_counters("after the resets");
     expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR after the resets");
+
+    apb_across_lrst_rates();
   endtask
 
   task automatic run_rate();
@@ -2418,8 +2737,51 @@
     expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR after the rate changes");
   endtask
 
+  // a credit at 16 in every cycle sets credit_overflow again at the edge of its clear, so irq stays
+  // high. with one in every other cycle the flag can be low for one cycle and no longer. pclk is
+  // ten lclk cycles here, so a clear meets the same phase of the credits each time unless the
+  // credits move by a cycle.
+  task automatic clear_into_overflow();
+    logic [31:0] ignored;
+    bit slverr;
+    bit done;
+    int single_lows;
+    extra_credits = 100000;
+    wait_link(10);
+    expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR with a credit at 16 in every cycle");
+    apb_transfer(1'b1, ADDR_ERROR, 32'(ERROR_CREDIT_OVERFLOW), apb_cycles_max, ignored, slverr, done);
+    expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR after its clear met a new overflow");
+    expect_irq(1'b1, "after the clear of credit_overflow met a new overflow");
+
+    extra_credit_period = 2;
+    single_lows = irq_single_lows;
+    for (int i = 0; i < 6; i++) begin
+      extra_credit_phase = i % 2;
+      wait_link(4);
+      flags_open |= ERROR_CREDIT_OVERFLOW;
+      irq_low_longest = 0;
+      apb_transfer(1'b1, ADDR_ERROR, 32'(ERROR_CREDIT_OVERFLOW), apb_cycles_max, ignored, slverr, done);
+      wait_link(4);
+      if (irq_low_longest > 1) begin
+        fail($sformatf("irq low for %0d cycles after a clear of credit_overflow, with a credit at 16 in every other cycle",
+                       irq_low_longest));
+      end
+      expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR with a credit at 16 in every other cycle");
+    end
+    $display("clear of credit_overflow before a new overflow: irq low for one cycle in %0d of 6",
+             irq_single_lows - single_lows);
+    if (irq_single_lows == single_lows) begin
+      fail("no clear of credit_overflow fell in the cycle before a new overflow");
+    end
+    extra_credits = 0;
+    extra_credit_period = 1;
+    extra_credit_phase = 0;
+    wait_link(4);
+  endtask
+
   task automatic run_credits();
     int words_start;
+    int irq_rise_cycle;
     credits_enable = 1'b0;
     power_up(1'b0);
 
@@ -2444,10 +2806,44 @@
     wait_link(10);
     expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR after a 17th credit");
     expect_state(1'b0, 1'b0, 1'b1, 1'b0, CREDITS_MAX, "after a 17th credit");
+    expect_irq(1'b0, "with credit_overflow set and not enabled");
+    write_int_enable(32'(ERROR_CREDIT_OVERFLOW));
+    expect_irq(1'b1, "with credit_overflow set and enabled");
+    clear_into_overflow();
     write_error(32'(ERROR_CREDIT_OVERFLOW));
     flags_expected &= ~ERROR_CREDIT_OVERFLOW;
+    expect_irq(1'b0, "after clearing credit_overflow");
     expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR after clearing credit_overflow");
 
+    // credit_overflow sets at the second lclk edge after the edge that takes the credit, and
+    // with its enable set irq rises at that same edge. irq is the only view of that edge,
+    // since a read of ERROR shows the flag at an edge that the bench does not know.
+    expect_state(1'b0, 1'b0, 1'b1, 1'b0, CREDITS_MAX, "before a timed 17th credit");
+    expect_irq(1'b0, "before a timed 17th credit");
+    overflow_credit_cycle = -1;
+    irq_rise_cycle = -1;
+    extra_credits = 1;
+    for (int i = 0; i < 20 && irq_rise_cycle < 0; i++) begin
+      @(posedge link_lclk);
+      #(DRIVE_DELAY + SAMPLE_DELAY);
+      if (irq) begin
+        irq_rise_cycle = link_cycle;
+      end
+    end
+    if (irq_rise_cycle >= 0 && (overflow_credit_cycle < 0 || irq_rise_cycle < overflow_credit_cycle)) begin
+      fail("irq rose before the edge that took a credit at 16");
+    end else if (overflow_credit_cycle < 0) begin
+      fail("no lclk edge took the timed 17th credit at a counter of 16");
+    end else if (irq_rise_cycle < 0) begin
+      fail("irq did not rise after a credit at 16 with credit_overflow enabled");
+    end else if (irq_rise_cycle - overflow_credit_cycle != 2) begin
+      fail($sformatf("irq rose %0d lclk edges after the edge that took a credit at 16, expected 2",
+                     irq_rise_cycle - overflow_credit_cycle));
+    end
+    expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR after a timed 17th credit");
+    write_error(32'(ERROR_CREDIT_OVERFLOW));
+    expect_irq(1'b0, "after clearing the timed credit_overflow");
+
     // with no buffer freed the block sends exactly its 16 words
     buffer_hold_min = 1000000;
     buffer_hold_max = 1000000;
@@ -2487,16 +2883,34 @@
     expect_register(ADDR_ERROR, '0, "ERROR at rest");
     check_counters("at rest");
 
-    expect_slverr(1'b0, 12'h00C);
+    expect_register(ADDR_INT_ENABLE, '0, "INT_ENABLE at rest");
+
+    // bits 3:1 of INT_ENABLE alone are kept, and with no flag set irq stays low
+    write_int_enable(32'hFFFF_FFFF);
+    expect_register(ADDR_INT_ENABLE, 32'(ERROR_FLAGS), "INT_ENABLE after writing all ones");
+    write_int_enable(32'h0000_0001);
+    expect_register(ADDR_INT_ENABLE, '0, "INT_ENABLE after writing bit 0");
+    write_int_enable(32'hFFFF_FFF5);
+    expect_register(ADDR_INT_ENABLE, 32'h0000_0004, "INT_ENABLE after writing FFFFFFF5");
+    write_int_enable(32'h0000_000A);
+    expect_register(ADDR_INT_ENABLE, 32'h0000_000A, "INT_ENABLE after writing A");
+    expect_irq(1'b0, "with enables and no flag");
+
+    // refused accesses change neither ERROR nor INT_ENABLE
     expect_slverr(1'b0, 12'h020);
     expect_slverr(1'b0, 12'h001);
+    expect_slverr(1'b0, 12'h00D);
     expect_slverr(1'b0, 12'hFFC);
     expect_slverr(1'b1, ADDR_ID);
     expect_slverr(1'b1, ADDR_STATE);
     expect_slverr(1'b1, ADDR_LINES);
     expect_slverr(1'b1, ADDR_COMPLETIONS);
-    expect_slverr(1'b1, 12'h00C);
     expect_slverr(1'b1, 12'h00A);
+    expect_slverr(1'b1, 12'h00E);
+    expect_slverr(1'b1, 12'h02C);
+    expect_register(ADDR_INT_ENABLE, 32'h0000_000A, "INT_ENABLE after refused writes");
+    expect_register(ADDR_ERROR, '0, "ERROR after refused writes");
+    write_int_enable(32'(ERROR_ORPHAN | ERROR_CREDIT_OVERFLOW));
 
     // counters in traffic
     response_percent = 10;
@@ -2529,8 +2943,11 @@
       pair.taken[1] = 1'b0;
       special_records.push_back(pair);
     end
+    expect_flag(ERROR_DUP_RECORD);
     wait_specials_sent();
-    flags_expected |= ERROR_DUP_RECORD;
+    wait_link(40);
+    expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR after duplicates");
+    expect_irq(1'b0, "with dup_record set and not enabled");
 
     // a burst that no record asked for, and a second burst for a line already taken
     chan = random_range(0, 7);
@@ -2546,6 +2963,9 @@
     drain(4000.0, "apb error cases");
     wait_link(300);
     expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR after duplicates and orphans");
+    expect_irq(1'b1, "with orphan set and enabled");
+    write_int_enable(32'(ERROR_DUP_RECORD));
+    expect_irq(1'b1, "with dup_record set and enabled");
     check_counters("after duplicates and orphans");
 
     // duplicates two a cycle leave the staging fifo one at a time, so ord_ready must fall before
@@ -2580,22 +3000,31 @@
         special_records.push_back(pair);
       end
     end
+    expect_flag(ERROR_DUP_RECORD);
     wait_specials_sent();
-    flags_expected |= ERROR_DUP_RECORD;
     read_hold = 1'b0;
     drain(4000.0, "duplicates two a cycle");
     expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR after duplicates two a cycle");
     check_counters("after duplicates two a cycle");
 
-    // write 1 to clear, one flag at a time
+    // write 1 to clear, one flag at a time, and irq follows the flags and the enables
     write_error(32'(ERROR_DUP_RECORD));
     flags_expected &= ~ERROR_DUP_RECORD;
+    expect_irq(1'b0, "after clearing dup_record");
     expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR after clearing dup_record");
     write_error(32'h0);
     expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR after writing 0");
+    write_int_enable(32'(ERROR_ORPHAN));
+    expect_irq(1'b1, "after enabling orphan, already set");
+    write_int_enable(32'h0);
+    expect_irq(1'b0, "after clearing the enable of orphan");
+    write_int_enable(32'(ERROR_FLAGS));
+    expect_irq(1'b1, "after enabling every flag");
     write_error(32'hFFFF_FFFF);
     flags_expected = '0;
+    expect_irq(1'b0, "after clearing every flag");
     expect_register(ADDR_ERROR, '0, "ERROR after clearing all");
+    expect_register(ADDR_INT_ENABLE, 32'(ERROR_FLAGS), "INT_ENABLE after clearing every flag");
     check_counters("after the error writes");
   endtask
 
@@ -2621,6 +3050,114 @@
     end
     check_counters("after the vectors");
     expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR after the vectors");
+    play_register_ops();
+    drain(4000.0, "after the register operations");
+  endtask
+
+  // register operations and flags from the reference model, each with ERROR, INT_ENABLE and irq after it
+  logic [63:0] register_ops [REGISTER_OPS_MAX];
+
+  task automatic raise_flag(input logic [3:0] flag, input int number);
+    int chan;
+    int entry;
+    realtime start;
+    chan = random_range(0, 7);
+    entry = find_entry(chan);
+    if (entry < 0) begin
+      fail($sformatf("register operation %0d: no free entry on channel %0d", number, chan));
+      return;
+    end
+    case (flag)
+      ERROR_DUP_RECORD: begin
+        special_t pair;
+        pair = make_special(chan, entry, pick_vector(1), 1'b1);
+        pair.lanes = 2'b11;
+        pair.chan[1] = 3'(chan);
+        pair.entry[1] = 5'(entry);
+        pair.tag[1] = 8'(free_tags.pop_front());
+        pair.vector[1] = pair.vector[0];
+        pair.taken[1] = 1'b0;
+        expect_flag(flag);
+        special_records.push_back(pair);
+        wait_specials_sent();
+        wait_link(40);
+      end
+      ERROR_ORPHAN: begin
+        send_orphan(chan, entry, pick_vector(0));
+        wait_burst_taken(chan, entry, $sformatf("register operation %0d", number));
+        wait_link(60);
+      end
+      ERROR_CREDIT_OVERFLOW: begin
+        start = $realtime;
+        while ((block_credits < CREDITS_MAX || pending_credits > 0) && $realtime - start < 2000.0) begin
+          @(posedge link_lclk);
+        end
+        extra_credits = 1;
+        wait_link(10);
+      end
+      default: fail($sformatf("register operation %0d raises flag %b", number, flag));
+    endcase
+  endtask
+
+  task automatic play_register_ops();
+    string path;
+    int count;
+    path = "tests/cases/interrupt_ops.hex";
+    for (int i = 0; i < REGISTER_OPS_MAX; i++) begin
+      register_ops[i] = '1;
+    end
+    $readmemh(path, register_ops);
+    count = 0;
+    while (count < REGISTER_OPS_MAX && register_ops[count][63:60] != OP_END) begin
+      logic [3:0] op;
+      logic [11:0] address;
+      logic [31:0] data;
+      logic [3:0] slverr;
+      logic [3:0] error_after;
+      logic [3:0] enable_after;
+      logic [3:0] irq_after;
+      string what;
+      {op, address, data, slverr, error_after, enable_after, irq_after} = register_ops[count];
+      what = $sformatf("after register operation %0d", count);
+      if (slverr[0]) begin
+        logic [31:0] value;
+        bit refused;
+        bit done;
+        apb_transfer(op == OP_WRITE, address, data, 1, value, refused, done);
+        if (!done || !refused || value != '0) begin
+          fail($sformatf("%s, refused: done %0b pslverr %0b prdata %h", what, done, refused, value));
+        end
+      end else if (op == OP_WRITE && address == ADDR_ERROR) begin
+        write_error(data);
+      end else if (op == OP_WRITE && address == ADDR_INT_ENABLE) begin
+        write_int_enable(data);
+      end else if (op == OP_READ) begin
+        expect_register(address, data, what);
+      end else if (op == OP_FLAG) begin
+        raise_flag(data[3:0], count);
+      end else if (op == OP_LINK_RESET) begin
+        drain(4000.0, what);
+        offset_in_cycle();
+        pulse_resets(1'b1, 1'b0, 12.0);
+        wait_ord_ready(2000.0, what);
+      end else begin
+        fail($sformatf("register operation %0d is %h", count, register_ops[count]));
+      end
+
+      // the bench's own model against the reference model's, and irq wherever that is exact
+      if (flags_expected != error_after || enables_expected != enable_after) begin
+        fail($sformatf("%s the bench expects ERROR %b and INT_ENABLE %b, the reference model %b and %b", what,
+                       flags_expected, enables_expected, error_after, enable_after));
+      end
+      if (flags_open == '0 && enables_open == '0) begin
+        expect_irq(irq_after[0], what);
+      end
+      count++;
+    end
+    if (count == 0) begin
+      fail($sformatf("no register operation in %s", path));
+    end
+    $display("register operations: %0d from %s", count, path);
   endtask
 
   // every tree on scan_clk with scan_en low, so the block runs at 10 ns throughout
@@ -2635,6 +3172,14 @@
     drain(20000.0, "in test mode");
     check_counters("in test mode");
     expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR in test mode");
+
+    // pclk keeps running through shift from its own source, so its phase drifts against scan_clk,
+    // and it must change nothing. 1% slow, it turns a full cycle against scan_clk every 100 cycles.
+    pclk_half = pclk_half * 1.01;
+    repeat (300) begin
+      expect_register(ADDR_ID, ID_VALUE, "ID in test mode with pclk drifting");
+    end
+    expect_state(1'b0, 1'b0, 1'b1, 1'b0, CREDITS_MAX, "in test mode with pclk drifting");
   endtask
 
   // status table cases, each status checked on ORPHANS and the orphan flag of ERROR. no credit is
@@ -2666,6 +3211,11 @@
     end
     if (error != (flag ? 32'(ERROR_ORPHAN) : 32'h0)) begin
       fail($sformatf("%s: ERROR reads %h, the orphan flag must be %0b", row, error, flag));
+    end else begin
+      // the row decides the flag, which the bench may have expected in vain
+      flags_expected = error[3:0];
+      flags_open = '0;
+      expect_irq(flag && enables_expected[2], row);
     end
     write_error(32'(ERROR_ORPHAN));
     flags_expected &= ~ERROR_ORPHAN;
@@ -2701,11 +3251,81 @@
     expect_orphan_row(1, 1'b0, row);
   endtask
 
+  // a burst, and the record of its entry a number of lclk cycles after its last beat. the status
+  // then comes after the record, at its edge, or before it as an orphan whose line waits until
+  // mrst_n marks it lost.
+  task automatic record_after_burst(input int chan, input int cycles, output bit late);
+    int entry;
+    int vector;
+    logic [31:0] orphans;
+    special_t special;
+    late = 1'b0;
+    entry = find_entry(chan);
+    if (entry < 0) begin
+      fail($sformatf("a record after its burst: no free entry on channel %0d", chan));
+      return;
+    end
+    vector = pick_vector(random_range(0, 4));
+    special = make_special(chan, entry, vector, 1'b1);
+    early_tag = int'(special.tag[0]);
+    line_done[early_tag] = 1'b0;
+    read_queue.push_back(make_read(early_tag, chan, entry, vector, 1'b0));
+    entry_pending[chan][entry] = 1'b1;
+    reads_in_ctrl++;
+    wait_burst_taken(chan, entry, $sformatf("a record %0d cycles after its burst", cycles));
+    wait_link(cycles);
+    special_records.push_back(special);
+    wait_specials_sent();
+    early_tag = -1;
+    wait_link(40);
+    read_register(ADDR_ORPHANS, orphans);
+    if (int'(orphans) == orphans_seen + 1) begin
+      late = 1'b1;
+      orphans_seen++;
+      expect_lost[special.tag[0]] = MUST_BE_LOST;
+      expect_flag(ERROR_ORPHAN);
+    end else if (int'(orphans) != orphans_seen) begin
+      fail($sformatf("a record %0d cycles after its burst: ORPHANS reads %0d, expected %0d or %0d", cycles, orphans,
+                     orphans_seen, orphans_seen + 1));
+    end
+  endtask
+
+  // the record comes later in each trial until a status beats it. the crossing's delay varies by
+  // a cycle, so some trials one cycle earlier take the status at the record's edge, where the
+  // record counts first.
+  task automatic records_meet_statuses(input int chan);
+    int first_late;
+    int late_count;
+    bit late;
+    first_late = -1;
+    for (int cycles = 0; cycles < 30 && first_late < 0; cycles++) begin
+      record_after_burst(chan, cycles, late);
+      if (late) begin
+        first_late = cycles;
+      end
+    end
+    if (first_late < 0) begin
+      fail($sformatf("channel %0d: no status beat its record up to 30 cycles after its burst", chan));
+      return;
+    end else if (first_late == 0) begin
+      fail($sformatf("channel %0d: a status beat its record in the first cycle after its burst", chan));
+      return;
+    end
+    late_count = 0;
+    for (int i = 0; i < 6; i++) begin
+      record_after_burst(chan, first_late - 1, late);
+      late_count += int'(late);
+    end
+    $display("channel %0d: a status beat its record %0d cycles after its burst, and %0d of 6 times at %0d cycles",
+             chan, first_late, late_count, first_late - 1);
+  endtask
+
   task automatic orphan_rows();
     response_percent = 0;
     latency_min_ns = 10;
     latency_max_ns = 20;
     gap_percent = 0;
+    write_int_enable(32'(ERROR_ORPHAN));
     expect_orphan_row(0, 1'b0, "none yet");
 
     // expected, not valid
@@ -2753,6 +3373,17 @@
     status_into_mrst(4, 0, 1'b0, "a free entry in mrst_n");
     status_into_mrst(5, 0, 1'b1, "a stale entry in mrst_n");
 
+    // records around the edges of their statuses, then mrst_n for the lines whose status came first
+    write_int_enable('0);
+    records_meet_statuses(6);
+    records_meet_statuses(7);
+    offset_in_cycle();
+    pulse_resets(1'b0, 1'b1, 12.0);
+    wait_ord_ready(2000.0, "after mrst_n with records behind their statuses");
+    expect_register(ADDR_ERROR, 32'(flags_expected), "ERROR after records behind their statuses");
+    write_error(32'(ERROR_ORPHAN));
+    write_int_enable(32'(ERROR_ORPHAN));
+
     // credits, and traffic through the same entries
     credits_enable = 1'b1;
     mixed_traffic(200);
@@ -2770,6 +3401,262 @@
     orphan_rows();
   endtask
 
+  // apb accesses across lrst_n, with the pin's fall stepped over every lclk cycle of the handshake,
+  // from a reset that asserts just before the request rises to one just after pclk drops it
+  localparam int ACROSS_FLAGS = 0;
+  localparam int ACROSS_CLEAR = 1;
+  localparam int ACROSS_ENABLE = 2;
+  localparam int ACROSS_COUNTER = 3;
+  localparam real ACROSS_FIRST_NS = 18.0;
+  localparam real ACROSS_LAST_NS = 52.0;
+
+  string across_names [4] = '{"ERROR read", "ERROR write", "INT_ENABLE write", "COMPLETIONS read"};
+  bit across_transfer = 1'b0;
+  bit across_before_pin = 1'b0;
+  bit across_irq_high = 1'b0;
+  bit across_irq_low = 1'b0;
+  bit across_enable_before = 1'b0;
+  string across_enable_what;
+  realtime pready_at = 0.0;
+  int across_before [4];
+  int across_after [4];
+
+  always @(posedge apb_pready) begin
+    pready_at = $realtime;
+  end
+
+  // irq low counts only before the pin falls, since the reset clears irq as well
+  always @(posedge link_lclk) begin
+    #(DRIVE_DELAY + SAMPLE_DELAY);
+    if (across_transfer && irq) begin
+      across_irq_high = 1'b1;
+    end
+    if (across_before_pin && !irq) begin
+      across_irq_low = 1'b1;
+    end
+  end
+
+  // credit_overflow set by a 17th credit, with the traffic stopped and every credit home
+  task automatic across_flag_setup(input string what);
+    realtime start;
+    wait_ord_ready(500.0, what);
+    start = $realtime;
+    while ((block_credits < CREDITS_MAX || pending_credits > 0 || buffers_used > 0)
+           && $realtime - start < 500.0) begin
+      @(posedge link_lclk);
+    end
+    extra_credits = 1;
+    wait_link(6);
+    if (!flags_expected[3]) begin
+      fail($sformatf("no credit_overflow %s", what));
+    end
+  endtask
+
+  // the INT_ENABLE write of the last step took effect after its reset if irq now follows the flag
+  task automatic across_enable_after();
+    #(DRIVE_DELAY + SAMPLE_DELAY);
+    if (irq) begin
+      across_after[ACROSS_ENABLE]++;
+    end else if (!across_enable_before) begin
+      fail($sformatf("%s applied neither before the reset nor after it", across_enable_what));
+    end
+    enables_expected = irq ? ERROR_CREDIT_OVERFLOW : '0;
+    enables_open = '0;
+  endtask
+
+  task automatic access_across_lrst(input int kind, input real offset_ns);
+    logic [31:0] value;
+    bit slverr;
+    bit done;
+    bit write;
+    logic [11:0] address;
+    logic [31:0] data;
+    realtime rise_at;
+    int low;
+    int high;
+    string what;
+    what = $sformatf("%s with lrst_n %0.1f ns into the transfer", across_names[kind], offset_ns);
+
+    // state before the access
+    if (kind == ACROSS_COUNTER) begin
+      realtime start;
+      wait_ord_ready(500.0, what);
+      start = $realtime;
+      while (completions_out < 4 && $realtime - start < 500.0) begin
+        @(posedge link_lclk);
+      end
+    end else begin
+      if (kind == ACROSS_ENABLE && enables_expected != '0) begin
+        write_int_enable('0);
+      end
+      across_flag_setup(what);
+    end
+    if (kind == ACROSS_CLEAR) begin
+      across_enable_after();
+      if (enables_expected != ERROR_CREDIT_OVERFLOW) begin
+        write_int_enable(32'(ERROR_CREDIT_OVERFLOW));
+      end
+    end
+
+    write = kind == ACROSS_CLEAR || kind == ACROSS_ENABLE;
+    address = (kind == ACROSS_FLAGS || kind == ACROSS_CLEAR) ? ADDR_ERROR
+              : (kind == ACROSS_ENABLE) ? ADDR_INT_ENABLE : ADDR_COMPLETIONS;
+    data = write ? 32'(ERROR_CREDIT_OVERFLOW) : '0;
+    if (kind == ACROSS_CLEAR) begin
+      flags_open |= ERROR_CREDIT_OVERFLOW;
+    end
+    if (kind == ACROSS_ENABLE) begin
+      enables_open = ERROR_CREDIT_OVERFLOW;
+    end
+
+    // the transfer, and lrst_n from offset_ns after its setup phase begins
+    across_irq_high = 1'b0;
+    across_irq_low = 1'b0;
+    across_transfer = 1'b1;
+    across_before_pin = 1'b1;
+    fork
+      apb_transfer(write, address, data, 40, value, slverr, done);
+      begin
+        wait (apb_psel);
+        low = completions_out;
+        #(offset_ns);
+        // the counter is 0 after the reset and stays 0 while the credits are held back
+        high = completions_out + 16;
+        credits_enable = kind != ACROSS_COUNTER;
+        across_before_pin = 1'b0;
+        pulse_resets(1'b1, 1'b0, 12.0);
+        rise_at = $realtime;
+      end
+    join
+    across_transfer = 1'b0;
+    credits_enable = 1'b1;
+
+    // every transfer ends, within 8 pclk cycles of the release
+    if (!done || slverr) begin
+      fail($sformatf("%s: done %0b pslverr %0b", what, done, slverr));
+    end else if (pready_at > rise_at + 8.0 * 2.0 * pclk_half + SAME_TIME) begin
+      fail($sformatf("%s: apb_pready %0.1f ns after lrst_n rose, later than 8 pclk cycles", what,
+                     pready_at - rise_at));
+    end
+
+    // a read returns the value of one edge, before the reset or after it, and a write applies
+    // before, after or both
+    case (kind)
+      ACROSS_FLAGS: begin
+        if (value == 32'(ERROR_CREDIT_OVERFLOW)) begin
+          across_before[kind]++;
+        end else if (value == '0) begin
+          across_after[kind]++;
+        end else begin
+          fail($sformatf("%s returns %h, expected %h or 0", what, value, ERROR_CREDIT_OVERFLOW));
+        end
+      end
+      ACROSS_COUNTER: begin
+        if (value == '0) begin
+          across_after[kind]++;
+        end else if (int'(value) >= low && int'(value) <= high) begin
+          across_before[kind]++;
+        end else begin
+          fail($sformatf("%s returns %0d, expected 0 or %0d to %0d", what, value, low, high));
+        end
+      end
+      ACROSS_CLEAR: begin
+        // a clear after the reset finds no flag, so only irq shows one before it
+        if (across_irq_low) begin
+          across_before[kind]++;
+        end else begin
+          across_after[kind]++;
+        end
+      end
+      default: begin
+        // irq can only rise through the write before the reset; after it, the next step's flag shows it
+        across_enable_before = across_irq_high;
+        across_enable_what = what;
+        if (across_irq_high) begin
+          across_before[kind]++;
+        end
+        enables_open = ERROR_CREDIT_OVERFLOW;
+      end
+    endcase
+  endtask
+
+  // every kind of access in func_f, the reads alone in func_r. INT_ENABLE is written ahead of
+  // ERROR at each step, so that the ERROR write often finds its enable already set.
+  task automatic apb_across_lrst(input string mode, input bit writes);
+    real period;
+    real offset;
+    string later;
+    period = 2.0 * (rate_sel ? lclk_r_half : lclk_f_half);
+    for (int kind = ACROSS_FLAGS; kind <= ACROSS_COUNTER; kind++) begin
+      across_before[kind] = 0;
+      across_after[kind] = 0;
+    end
+
+    // flags and enables, with the traffic stopped. the pin falls two lclk edges ahead of the
+    // block's own reset.
+    response_percent = 0;
+    drain(4000.0, $sformatf("before the accesses across lrst_n in %s", mode));
+    offset = ACROSS_FIRST_NS - 2.0 * period;
+    while (offset <= ACROSS_LAST_NS - 2.0 * period + SAME_TIME) begin
+      if (writes) begin
+        access_across_lrst(ACROSS_ENABLE, offset);
+        access_across_lrst(ACROSS_CLEAR, offset);
+      end
+      access_across_lrst(ACROSS_FLAGS, offset);
+      offset += period;
+    end
+
+    // a counter that write responses move
+    response_percent = 40;
+    offset = ACROSS_FIRST_NS - 2.0 * period;
+    while (offset <= ACROSS_LAST_NS - 2.0 * period + SAME_TIME) begin
+      access_across_lrst(ACROSS_COUNTER, offset);
+      offset += period;
+    end
+
+    for (int kind = ACROSS_FLAGS; kind <= ACROSS_COUNTER; kind++) begin
+      if (!writes && (kind == ACROSS_CLEAR || kind == ACROSS_ENABLE)) begin
+        continue;
+      end
+      later = (kind == ACROSS_CLEAR) ? "not before it" : "after it";
+      $display("%s across lrst_n in %s: %0d before the reset, %0d %s", across_names[kind], mode,
+               across_before[kind], across_after[kind], later);
+      if (across_before[kind] == 0 || across_after[kind] == 0) begin
+        fail($sformatf("the sweep gave no %s in %s that took effect before the reset, or none %s",
+                       across_names[kind], mode, later));
+      end
+    end
+    response_percent = 0;
+    drain(4000.0, $sformatf("after the accesses across lrst_n in %s", mode));
+    check_counters($sformatf("after the accesses across lrst_n in %s", mode));
+    expect_register(ADDR_ERROR, 32'(flags_expected), $sformatf("ERROR after the accesses across lrst_n in %s", mode));
+  endtask
+
+  // func_f, then func_r after a rate change
+  task automatic apb_across_lrst_rates();
+    realtime start;
+    int changes;
+    apb_across_lrst("func_f", 1'b1);
+    changes = rate_changes;
+    rate_target = 1'b1;
+    rate_request = 1'b1;
+    start = $realtime;
+    while (rate_changes == changes) begin
+      @(posedge link_lclk);
+      if ($realtime - start > 5000.0) begin
+        fail("the rate change before the accesses across lrst_n in func_r did not finish");
+        return;
+      end
+    end
+    wait_link(20);
+    apb_across_lrst("func_r", 1'b0);
+  endtask
+
+  task automatic run_apb_lrst();
+    power_up(1'b0);
+    apb_across_lrst_rates();
+  endtask
+
   // run
   initial begin
     real scale;
@@ -2879,11 +3766,13 @@
       "scan": run_scan();
       "vectors": run_vectors();
       "orphans": run_orphans();
+      "apb_lrst": run_apb_lrst();
       default: fail($sformatf("no run named %s", test_name));
     endcase
 
     $display("words %0d, lines %0d, poisoned %0d, lost %0d, completions %0d, link cycles %0d",
              words_out, lines_out, poisoned_out, lost_out, completions_out, link_cycle);
+    $display("irq judged at %0d lclk edges, high at %0d", irq_checks, irq_high_checks);
     if (failures == 0) begin
       $display("BENCH PASS");
     end else begin
