--- a/rtl/kvg_event_sync.sv
+++ b/rtl/kvg_event_sync.sv
@@ -1,7 +1,7 @@
 // Error events from the core to the APB clock. The core ORs event pulses into
 // a pending set, which keeps the index of its first marked tile, copies the set
 // into a held register and raises a request. The APB side captures the held set
-// when the synchronized request rises and raises the acknowledge once STATUS
+// when the synchronized request rises and raises the acknowledge after STATUS
 // has taken it. The core sends the next set only after the request and the
 // synchronized acknowledge are both low again. After rst_n the core reads the
 // acknowledge as high until the APB side has had time to see the request low
@@ -34,17 +34,19 @@
   logic [3:0]  held_overflow;
   logic [15:0] held_index;
   logic        request;
+  logic        request_before;
   logic        acknowledge_sync;
   logic [6:0]  settle_count;
   logic        acknowledge_seen;
   logic        send;
   logic        request_sync;
   logic        acknowledge;
+  logic        taken;
   logic        capture;
 
   assign arriving_flags = {stray_beat, missing_last, early_last, resp_error};
   assign arriving_tile  = resp_error | early_last | missing_last;
-  assign send           = !request && !acknowledge_seen && (|pending_flags || |pending_overflow);
+  assign send           = !request && !request_before && !acknowledge_seen && (|pending_flags || |pending_overflow);
 
   // Pending set
   always_ff @(posedge clk) begin
@@ -92,6 +94,12 @@
     end
   end
 
+  // A reset can reach the request an edge before the settle count and the
+  // pending set, so send waits one more edge after the request falls.
+  always_ff @(posedge clk) begin
+    request_before <= request;
+  end
+
   kvg_sync2 acknowledge_synchronizer (
     .clk   (clk),
     .rst_n (rst_n),
@@ -124,22 +132,28 @@
     .q     (request_sync)
   );
 
-  // The acknowledge rises at the edge at which STATUS takes the report from
-  // event_valid. An APB reset before that edge leaves the request standing, so
-  // the report is taken again after the reset.
-  assign capture = request_sync && !acknowledge && !event_valid;
+  // The acknowledge rises one edge after STATUS has taken the report, so an
+  // APB reset that reaches STATUS and the acknowledge at different edges meets
+  // a report either still in flight or already in STATUS. A report cut before
+  // STATUS takes it keeps its request standing and is taken again after the
+  // reset.
+  assign capture = request_sync && !acknowledge && !event_valid && !taken;
 
   always_ff @(posedge pclk) begin
     if (!prst_n) begin
       acknowledge <= 1'b0;
       event_valid <= 1'b0;
     end else begin
-      acknowledge <= request_sync && (acknowledge || event_valid);
+      acknowledge <= request_sync && (acknowledge || taken);
       event_valid <= capture;
     end
   end
 
   always_ff @(posedge pclk) begin
+    taken <= event_valid;
+  end
+
+  always_ff @(posedge pclk) begin
     if (!prst_n) begin
       event_flags    <= '0;
       event_overflow <= '0;
--- a/rtl/kvg_count_sync.sv
+++ b/rtl/kvg_count_sync.sv
@@ -20,6 +20,7 @@
   logic        request;
   logic        request_sync;
   logic        acknowledge;
+  logic        acknowledge_before;
   logic        acknowledge_sync;
   logic [31:0] held_tiles_fetched;
   logic [31:0] held_hits;
@@ -42,9 +43,16 @@
 
   // The held totals have no reset, and the settle count keeps them for 64
   // cycles after rst_n: an acknowledge from before the reset can still be in
-  // the APB side's synchronizer, which takes them at its next edge.
+  // the APB side's synchronizer, which takes them at its next edge. They load
+  // on registered terms only, and wait one more edge after the acknowledge
+  // falls, since a reset can reach the acknowledge an edge before the request
+  // synchronizer and the settle count.
   always_ff @(posedge clk) begin
-    if (rst_n && request_sync && !acknowledge && settled) begin
+    acknowledge_before <= acknowledge;
+  end
+
+  always_ff @(posedge clk) begin
+    if (request_sync && !acknowledge && !acknowledge_before && settled) begin
       held_tiles_fetched <= tiles_fetched;
       held_hits          <= hits;
     end
--- a/rtl/kvg_apb_regs.sv
+++ b/rtl/kvg_apb_regs.sv
@@ -99,15 +99,17 @@
     end
   end
 
-  // BASE clears from the second edge of an APB reset on. The core may still
-  // capture BASE until it has seen the enable fall, which takes it up to three
-  // clk cycles after presetn.
+  // BASE clears at the edge after each edge of an APB reset, once the enable
+  // has been low for a pclk period. The core may still capture BASE until it
+  // has seen the enable fall, which takes it up to three clk cycles, and a
+  // reset that reaches these flops at different edges still clears BASE after
+  // its release.
   always_ff @(posedge pclk) begin
     reset_seen <= !rst_n;
   end
 
   always_ff @(posedge pclk) begin
-    if (!rst_n && reset_seen) begin
+    if (reset_seen && !enable) begin
       base <= '0;
     end else if (rst_n && write_access && word == WORD_BASE && !enable) begin
       base <= pwdata[27:0];
