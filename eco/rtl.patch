--- a/rtl/rpk_top.sv
+++ b/rtl/rpk_top.sv
@@ -133,7 +133,10 @@
   input  logic [31:0]  apb_pwdata,
   output logic [31:0]  apb_prdata,
   output logic         apb_pready,
-  output logic         apb_pslverr
+  output logic         apb_pslverr,
+
+  // interrupt
+  output logic         irq
 );
 
   logic                                      lclk;
@@ -1082,6 +1085,7 @@
     .apb_prdata          (apb_prdata),
     .apb_pready          (apb_pready),
     .apb_pslverr         (apb_pslverr),
+    .irq                 (irq),
     .lclk                (lclk),
     .lrst                (lrst),
     .ev_lines            (ev_lines),
--- a/rtl/top_apb.sv
+++ b/rtl/top_apb.sv
@@ -9,6 +9,7 @@
   output logic [31:0] apb_prdata,
   output logic        apb_pready,
   output logic        apb_pslverr,
+  output logic        irq,
 
   input  logic        lclk,
   input  logic        lrst,
@@ -35,7 +36,8 @@
     REG_LINES,
     REG_POISONED,
     REG_ORPHANS,
-    REG_COMPLETIONS
+    REG_COMPLETIONS,
+    REG_INT_ENABLE
   } register_t;
 
   register_t   index;
@@ -55,6 +57,7 @@
   logic [3:1]  request_clear;
 
   logic        request_sync;
+  logic [1:0]  lrst_before;
   logic        acknowledge;
   logic [31:0] snapshot;
   logic [31:0] selected;
@@ -65,6 +68,9 @@
   logic [1:0]  completions_event;
   logic [3:1]  error_event;
   logic [3:1]  error;
+  logic [3:1]  error_next;
+  logic [3:1]  int_enable;
+  logic [3:1]  int_enable_next;
   logic [31:0] lines;
   logic [31:0] poisoned;
   logic [31:0] orphans;
@@ -78,6 +84,7 @@
       12'h000: index = REG_ID;
       12'h004: index = REG_STATE;
       12'h008: index = REG_ERROR;
+      12'h00C: index = REG_INT_ENABLE;
       12'h010: index = REG_LINES;
       12'h014: index = REG_POISONED;
       12'h018: index = REG_ORPHANS;
@@ -87,16 +94,20 @@
   end
 
   // ID and erroneous accesses end in the first access cycle, the rest wait for lclk
-  assign local_access = ~known | (index == REG_ID) | (apb_pwrite & (index != REG_ERROR));
+  assign local_access = ~known | (index == REG_ID) | (apb_pwrite & (index != REG_ERROR) & (index != REG_INT_ENABLE));
 
   // a transfer starts in its setup phase, or in its access phase when the
   // setup phase fell inside prst_n, so that such a transfer still completes
   assign accept = apb_psel & ~pending & ~apb_pready & (~apb_penable | setup_missed);
 
+  // setup_missed falls one edge after the transfer that it lets in, and holds
+  // that transfer's request back until then: the acknowledge synchronizer
+  // shows its cleared value for two edges after prst_n, while lclk may still
+  // hold the acknowledge of a request that the reset ended
   always_ff @(posedge pclk) begin
     if (prst) begin
       setup_missed <= 1'b1;
-    end else if (~apb_psel | accept) begin
+    end else if (~apb_psel | pending | apb_pready) begin
       setup_missed <= 1'b0;
     end
   end
@@ -123,7 +134,7 @@
           pending <= 1'b1;
         end
       end
-      if (pending & ~request & ~acknowledge_sync) begin
+      if (pending & ~request & ~acknowledge_sync & ~setup_missed) begin
         request <= 1'b1;
       end
       if (request & acknowledge_sync) begin
@@ -189,7 +200,22 @@
       poisoned <= poisoned + 32'(poisoned_event);
       orphans <= orphans + 32'(orphans_event);
       completions <= completions + 32'(completions_event);
-      error <= (error & ~clear) | error_event;
+      error <= error_next;
+    end
+  end
+
+  // flags and enables as they will be after this edge
+  assign error_next = (error & ~clear) | error_event;
+  assign int_enable_next = (request_sync & ~acknowledge & request_write & (request_index == REG_INT_ENABLE)) ? request_clear : int_enable;
+
+  // interrupt enable and interrupt
+  always_ff @(posedge lclk) begin
+    if (lrst) begin
+      int_enable <= '0;
+      irq <= 1'b0;
+    end else begin
+      int_enable <= int_enable_next;
+      irq <= |(error_next & int_enable_next);
     end
   end
 
@@ -202,16 +228,20 @@
       REG_POISONED: selected = poisoned;
       REG_ORPHANS: selected = orphans;
       REG_COMPLETIONS: selected = completions;
+      REG_INT_ENABLE: selected = {28'b0, int_enable, 1'b0};
       default: selected = '0;
     endcase
   end
 
-  assign clear = (request_sync & ~acknowledge & request_write) ? request_clear : 3'b0;
+  assign clear = (request_sync & ~acknowledge & request_write & (request_index == REG_ERROR)) ? request_clear : 3'b0;
 
+  // request_sync reads 0 through lrst and for two edges after it, so
+  // acknowledge keeps its level until then: a request that pclk still holds
+  // is not taken again, and the snapshot stays as it is until pclk has
+  // loaded it
   always_ff @(posedge lclk) begin
-    if (lrst) begin
-      acknowledge <= 1'b0;
-    end else begin
+    lrst_before <= {lrst_before[0], lrst};
+    if (~lrst & (lrst_before == 2'b00)) begin
       acknowledge <= request_sync;
     end
     if (request_sync & ~acknowledge & ~request_write) begin
