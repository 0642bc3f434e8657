--- a/rtl/kvg_apb_regs.sv
+++ b/rtl/kvg_apb_regs.sv
@@ -46,11 +46,13 @@
   logic [3:0]  credit_overflow;
   logic [15:0] error_index;
   logic        tile_event;
+  logic [2:0]  tile_clear;
 
   assign word         = paddr[11:2];
   assign respond      = psel && !(penable && ready);
   assign write_access = psel && penable && ready && pwrite;
   assign tile_event   = event_valid && |event_flags[2:0];
+  assign tile_clear   = (write_access && word == WORD_STATUS) ? pwdata[3:1] : 3'b0;
 
   // Read decode
   always_comb begin
@@ -120,10 +122,13 @@
     end
   end
 
+  // First fault
+  // The index loads only when no tile error bit stays set after this edge, so
+  // a write that clears the last of them lets an event at the same edge in.
   always_ff @(posedge pclk) begin
     if (!rst_n) begin
       error_index <= '0;
-    end else if (tile_event) begin
+    end else if (tile_event && !(|(status_flags[2:0] & ~tile_clear))) begin
       error_index <= event_index;
     end
   end
--- a/rtl/kvg_event_sync.sv
+++ b/rtl/kvg_event_sync.sv
@@ -1,8 +1,9 @@
 // Error events from the core to the APB clock. The core ORs event pulses into
-// a pending set, copies it into a held register and raises a request. The APB
-// side captures the held set when the synchronized request rises and answers
-// with an acknowledge. The core sends the next set only after the request and
-// the synchronized acknowledge are both low again.
+// a pending set, which keeps the index of its first marked tile, copies the set
+// into a held register and raises a request. The APB side captures the held set
+// when the synchronized request rises and answers with an acknowledge. The core
+// sends the next set only after the request and the synchronized acknowledge are
+// both low again.
 
 module kvg_event_sync (
   input  logic        clk,
@@ -54,10 +55,12 @@
     end
   end
 
+  // The index is that of the set's first marked tile, so a set being sent
+  // starts a new one.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       pending_index <= '0;
-    end else if (arriving_tile) begin
+    end else if (arriving_tile && (send || !(|pending_flags[2:0]))) begin
       pending_index <= marked_index;
     end
   end
