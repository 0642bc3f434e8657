--- a/rtl/kvg_event_sync.sv
+++ b/rtl/kvg_event_sync.sv
@@ -3,7 +3,8 @@
 // into a held register and raises a request. The APB side captures the held set
 // when the synchronized request rises and answers with an acknowledge. The core
 // sends the next set only after the request and the synchronized acknowledge are
-// both low again.
+// both low again. After rst_n the core reads the acknowledge as high until
+// the APB side has had time to see the request low and drop its acknowledge.
 
 module kvg_event_sync (
   input  logic        clk,
@@ -32,6 +33,8 @@
   logic [15:0] held_index;
   logic        request;
   logic        acknowledge_sync;
+  logic [6:0]  settle_count;
+  logic        acknowledge_seen;
   logic        send;
   logic        request_sync;
   logic        acknowledge;
@@ -39,7 +42,7 @@
 
   assign arriving_flags = {stray_beat, missing_last, early_last, resp_error};
   assign arriving_tile  = resp_error | early_last | missing_last;
-  assign send           = !request && !acknowledge_sync && (|pending_flags || |pending_overflow);
+  assign send           = !request && !acknowledge_seen && (|pending_flags || |pending_overflow);
 
   // Pending set
   always_ff @(posedge clk) begin
@@ -83,7 +86,7 @@
       request <= 1'b0;
     end else if (send) begin
       request <= 1'b1;
-    end else if (acknowledge_sync) begin
+    end else if (acknowledge_seen) begin
       request <= 1'b0;
     end
   end
@@ -95,6 +98,22 @@
     .q     (acknowledge_sync)
   );
 
+  // Settling after rst_n
+  // A short rst_n pulse can cut a report whose request the APB side has not
+  // yet seen fall, so an acknowledge of that report can still arrive after
+  // the release. The core ignores the handshake for 64 cycles, until the top
+  // bit of the count is set, which covers four pclk periods and the
+  // acknowledge synchronizer at 100 MHz.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      settle_count <= '0;
+    end else if (!settle_count[6]) begin
+      settle_count <= settle_count + 7'd1;
+    end
+  end
+
+  assign acknowledge_seen = acknowledge_sync || !settle_count[6];
+
   // APB side
   kvg_sync2 request_synchronizer (
     .clk   (pclk),
