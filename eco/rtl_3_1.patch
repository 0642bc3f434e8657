--- a/rtl/kvg.sv
+++ b/rtl/kvg.sv
@@ -69,6 +69,7 @@
   logic        core_enable;
   logic        core_busy;
   logic        apb_busy;
+  logic        events_settled;
 
   logic            control_idx_ready;
   logic            ar_valid;
@@ -452,7 +453,8 @@
     .event_valid     (apb_event_valid),
     .event_flags     (apb_event_flags),
     .event_overflow  (apb_event_overflow),
-    .event_index     (apb_event_index)
+    .event_index     (apb_event_index),
+    .settled         (events_settled)
   );
 
   kvg_count_sync count_sync (
@@ -460,6 +462,7 @@
     .rst_n              (core_rst_n),
     .tiles_fetched      (tiles_fetched),
     .hits               (hits),
+    .settled            (events_settled),
     .pclk               (pclk),
     .prst_n             (apb_rst_n),
     .tiles_fetched_copy (apb_tiles_fetched),
--- a/rtl/kvg_apb_regs.sv
+++ b/rtl/kvg_apb_regs.sv
@@ -47,6 +47,7 @@
   logic [15:0] error_index;
   logic        tile_event;
   logic [2:0]  tile_clear;
+  logic        reset_seen;
 
   assign word         = paddr[11:2];
   assign respond      = psel && !(penable && ready);
@@ -98,10 +99,17 @@
     end
   end
 
+  // BASE clears from the second edge of an APB reset on. The core may still
+  // capture BASE until it has seen the enable fall, which takes it up to three
+  // clk cycles after presetn.
   always_ff @(posedge pclk) begin
-    if (!rst_n) begin
+    reset_seen <= !rst_n;
+  end
+
+  always_ff @(posedge pclk) begin
+    if (!rst_n && reset_seen) begin
       base <= '0;
-    end else if (write_access && word == WORD_BASE && !enable) begin
+    end else if (rst_n && write_access && word == WORD_BASE && !enable) begin
       base <= pwdata[27:0];
     end
   end
--- a/rtl/kvg_count_sync.sv
+++ b/rtl/kvg_count_sync.sv
@@ -2,13 +2,15 @@
 // the synchronized acknowledge is low, and the core answers by loading a held
 // copy of both totals and raising the acknowledge. When the APB side sees
 // the acknowledge it takes the held copy and drops the request, so a copy
-// is never more than about ten APB cycles old.
+// is never more than about ten APB cycles old. After rst_n the core neither
+// loads nor acknowledges until the error events' settle count has run out.
 
 module kvg_count_sync (
   input  logic        clk,
   input  logic        rst_n,
   input  logic [31:0] tiles_fetched,
   input  logic [31:0] hits,
+  input  logic        settled,
   input  logic        pclk,
   input  logic        prst_n,
   output logic [31:0] tiles_fetched_copy,
@@ -34,15 +36,15 @@
     if (!rst_n) begin
       acknowledge <= 1'b0;
     end else begin
-      acknowledge <= request_sync;
+      acknowledge <= request_sync && settled;
     end
   end
 
+  // The held totals have no reset, and the settle count keeps them for 64
+  // cycles after rst_n: an acknowledge from before the reset can still be in
+  // the APB side's synchronizer, which takes them at its next edge.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      held_tiles_fetched <= '0;
-      held_hits          <= '0;
-    end else if (request_sync && !acknowledge) begin
+    if (rst_n && request_sync && !acknowledge && settled) begin
       held_tiles_fetched <= tiles_fetched;
       held_hits          <= hits;
     end
--- a/rtl/kvg_event_sync.sv
+++ b/rtl/kvg_event_sync.sv
@@ -1,10 +1,11 @@
 // Error events from the core to the APB clock. The core ORs event pulses into
 // a pending set, which keeps the index of its first marked tile, copies the set
 // into a held register and raises a request. The APB side captures the held set
-// when the synchronized request rises and answers with an acknowledge. The core
-// sends the next set only after the request and the synchronized acknowledge are
-// both low again. After rst_n the core reads the acknowledge as high until
-// the APB side has had time to see the request low and drop its acknowledge.
+// when the synchronized request rises and raises the acknowledge once STATUS
+// has taken it. The core sends the next set only after the request and the
+// synchronized acknowledge are both low again. After rst_n the core reads the
+// acknowledge as high until the APB side has had time to see the request low
+// and drop its acknowledge.
 
 module kvg_event_sync (
   input  logic        clk,
@@ -20,7 +21,8 @@
   output logic        event_valid,
   output logic [3:0]  event_flags,
   output logic [3:0]  event_overflow,
-  output logic [15:0] event_index
+  output logic [15:0] event_index,
+  output logic        settled
 );
 
   logic [3:0]  arriving_flags;
@@ -69,12 +71,11 @@
   end
 
   // Held set and request
+  // The held set has no reset: the APB side may be taking it at the pclk edge
+  // after rst_n falls. It is loaded together with the request's rise, so it is
+  // never read unknown.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      held_flags    <= '0;
-      held_overflow <= '0;
-      held_index    <= '0;
-    end else if (send) begin
+    if (send) begin
       held_flags    <= pending_flags;
       held_overflow <= pending_overflow;
       held_index    <= pending_index;
@@ -112,7 +113,8 @@
     end
   end
 
-  assign acknowledge_seen = acknowledge_sync || !settle_count[6];
+  assign settled          = settle_count[6];
+  assign acknowledge_seen = acknowledge_sync || !settled;
 
   // APB side
   kvg_sync2 request_synchronizer (
@@ -122,14 +124,17 @@
     .q     (request_sync)
   );
 
-  assign capture = request_sync && !acknowledge;
+  // The acknowledge rises at the edge at which STATUS takes the report from
+  // event_valid. An APB reset before that edge leaves the request standing, so
+  // the report is taken again after the reset.
+  assign capture = request_sync && !acknowledge && !event_valid;
 
   always_ff @(posedge pclk) begin
     if (!prst_n) begin
       acknowledge <= 1'b0;
       event_valid <= 1'b0;
     end else begin
-      acknowledge <= request_sync;
+      acknowledge <= request_sync && (acknowledge || event_valid);
       event_valid <= capture;
     end
   end
