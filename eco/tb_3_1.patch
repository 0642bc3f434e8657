--- a/tb/kvg_tb.sv
+++ b/tb/kvg_tb.sv
@@ -126,6 +126,10 @@
   longint activity_seen;
   logic [31:0] events_seen;
 
+  // TILES_FETCHED totals of the model, with the pclk edge of each change
+  longint total_edges[$];
+  int total_values[$];
+
   // Register copies as software sees them
   int lookahead;
   logic reg_enable;
@@ -243,6 +247,11 @@
       last_change_apb = apb_cycle;
     end
 
+    if (total_values.size() == 0 || model.tiles_fetched != total_values[$]) begin
+      total_values.push_back(model.tiles_fetched);
+      total_edges.push_back(apb_cycle);
+    end
+
     // The last pclk edge before core edge 67 after the release, counting one
     // at the same instant as that edge
     if (cycle == release_edge + 66) settle_apb_edge = apb_cycle - longint'(apb_edge_time == $realtime);
@@ -1930,6 +1939,227 @@
     check_registers("apb_reset, second error");
   endtask
 
+  // Rounds of release 3.1: each reset alone against what the other clock
+  // takes from it. They follow the core_reset and apb_reset runs.
+  task automatic crossing_rounds(bit core);
+    string run;
+    if (core) run = "core_reset";
+    else run = "apb_reset";
+    set_all_credits(1, 4, 100);
+    if (core) copies_across_reset();
+    set_memory(2, 2, 0, 100);
+
+    // A report cut by a reset. In each phase two trials without a reset find
+    // the pclk edge at which STATUS takes the report, counted from the pclk
+    // edge that the tile is marked after, with reads at every second edge.
+    // The APB side captures the report one edge earlier. Then rst_n falls
+    // 0.3 to 2.4 ns before the capture edge, for 0.4 or 3 core cycles, or
+    // presetn falls in the pclk cycle 2 or 1 before the capture, right after
+    // it, or right after STATUS took the report. Last, with no reset, a
+    // write-one clear completes 1 to 3 edges after STATUS took the report,
+    // which must then stay clear, since a report is taken once.
+    for (int phase = 0; phase < 2; phase++) begin
+      int taken;
+      taken = 1000;
+      for (int trial = -2; trial < 7; trial++) begin
+        logic [15:0] tile;
+        logic [15:0] earlier;
+        logic [31:0] status;
+        logic [15:0] index;
+        logic [31:0] value;
+        longint marked;
+        longint first_beat;
+        int tickets[12];
+        bit slverr;
+        logic [31:0] expected;
+        bit absent;
+        string where;
+        tile = 16'(16'h0F40 + 16 * phase + trial + 2);
+        if (trial < 0) where = $sformatf("%s, report of tile %04h with no reset", run, tile);
+        else if (trial >= 4) where = $sformatf("%s, clear at pclk edge %0d from the mark, STATUS took the report of tile %04h at edge %0d",
+                                              run, taken + trial - 3, tile, taken);
+        else if (core) where = $sformatf("core_reset, rst_n %0.1f ns before pclk edge %0d from the mark, which captures the report of tile %04h",
+                                         0.3 + 0.7 * trial, taken - 1, tile);
+        else where = $sformatf("apb_reset, presetn after pclk edge %0d from the mark, the report of tile %04h captured at edge %0d",
+                               taken + trial - 3, tile, taken - 1);
+        clear_errors();
+        earlier = model.error_index;
+
+        // SLVERR and RLAST on beat 0, the beat taken 3 or 9 core cycles after a pclk edge
+        plan_fault(tile_page(step_base, tile), 0, 2'b10, 0, 0, 0);
+        memory_hold_edge = NEVER;
+        send_step(NO_TILE, tile, NO_TILE, NO_TILE);
+        hold_bursts(1, where);
+        next_pclk_edge(marked);
+        start_bursts(1 + 6 * phase, 2, first_beat);
+
+        if (trial < 0) begin
+          foreach (tickets[number]) tickets[number] = apb_queue(1'b0, REG_STATUS, 32'h0, marked + 5 + trial + 2 * number);
+          foreach (tickets[number]) begin
+            apb_wait(tickets[number], value, slverr);
+            if (value[STATUS_RESP_ERROR] && 4 + trial + 2 * number < taken) taken = 4 + trial + 2 * number;
+          end
+        end else if (trial >= 4) begin
+          wait_completed_at(apb_queue(1'b1, REG_STATUS, STATUS_STICKY, marked + taken + trial - 4), marked + taken + trial - 3, where);
+        end else begin
+          if (apb_cycle > marked + taken - (core ? 2 : 3 - trial)) fail($sformatf("bench: %s: the reset comes too late", where));
+          while (apb_cycle < marked + taken - (core ? 2 : 3 - trial)) begin
+            @(posedge pclk);
+            #0.1;
+          end
+          if (core) begin
+            #(9.6 - 0.7 * trial);
+            rst_n = 1'b0;
+            repeat (3 * (trial % 2)) @(posedge clk);
+            #(period_ns * 0.4);
+            release_core();
+          end else begin
+            #2.5;
+            presetn = 1'b0;
+            repeat (3) @(posedge pclk);
+            #4.1;
+            release_apb();
+          end
+        end
+        wait_quiet(where);
+        read_errors(status, index);
+        if (trial == -1) $display("%s: STATUS takes the report at pclk edge %0d from the mark", where, taken);
+
+        // Whole or not at all after rst_n. After presetn the report is in flight
+        // up to the edge at which STATUS takes it, and must come again. After
+        // the late clear only ERROR_INDEX keeps the tile.
+        expected = trial < 4 ? 32'h0000_0006 : 32'h0;
+        absent = status == 32'h0 && index == (core ? earlier : 16'h0);
+        if (!(status == expected && index == tile) && !(absent && (core ? trial >= 0 && trial < 4 : trial == 3))) begin
+          fail($sformatf("%s: STATUS error bits %03h and ERROR_INDEX %04h, expected %03h and %04h%s", where, status, index, expected, tile,
+                         core && trial >= 0 && trial < 4 ? $sformatf(" or 000 and %04h", earlier) : ""));
+        end
+        if (trial == -1 && taken > 20) fail($sformatf("bench: %s: no read saw the report", where));
+        adopt_errors(status, index);
+        if (!core && trial >= 0 && trial < 4) begin
+          void'(apb_queue(1'b1, REG_BASE, {4'h0, step_base}));
+          apb_wait(apb_queue(1'b1, REG_CTRL, 32'h1), value, slverr);
+        end
+      end
+    end
+
+    if (!core) base_against_drain();
+    check_registers({run, ", reset rounds"});
+  endtask
+
+  // presetn 0.2 ns before a pclk edge, against the end of a drain in which
+  // software cleared CTRL.enable, rewrote BASE and set the enable again. The
+  // core becomes idle a clk cycle later in each trial. It must enter with
+  // the BASE written, which the AR checks judge, or not at all.
+  task automatic base_against_drain();
+    int entered;
+    set_memory(4, 4, 0, 100);
+    entered = 0;
+    for (int lead = 12; lead <= 22; lead++) begin
+      logic [15:0] first;
+      logic [31:0] value;
+      longint reference;
+      longint first_beat;
+      int steps;
+      int ticket;
+      bit slverr;
+      first = 16'(16'h0B00 + 16 * lead);
+      memory_hold_edge = NEVER;
+      send_step(first, NO_TILE, NO_TILE, NO_TILE);
+      hold_bursts(1, "apb_reset, BASE against the end of a drain");
+      void'(apb_queue(1'b1, REG_CTRL, 32'h0));
+      void'(apb_queue(1'b1, REG_BASE, 32'(28'h0B0_0000 + 28'h1000 * lead)));
+      apb_wait(apb_queue(1'b1, REG_CTRL, 32'h1), value, slverr);
+      for (int step = 1; step < 5; step++) send_step(first + 16'(step), NO_TILE, first + 16'(step), NO_TILE);
+      steps = model.steps;
+
+      // The burst, then presetn and a read of BASE in the first cycle after it
+      next_pclk_edge(reference);
+      start_bursts(0, lead, first_beat);
+      #69.6;
+      presetn = 1'b0;
+      repeat (3) @(posedge pclk);
+      #4.1;
+      release_apb();
+      apb_start_now(1'b0, REG_BASE, 32'h0, ticket);
+      apb_wait(ticket, value, slverr);
+      repeat (300) @(posedge clk);
+      if (model.steps > steps) entered++;
+
+      // The words left go to another base
+      void'(apb_queue(1'b1, REG_BASE, 32'h00C0_0000));
+      apb_wait(apb_queue(1'b1, REG_CTRL, 32'h1), value, slverr);
+      wait_quiet("apb_reset, BASE against the end of a drain");
+    end
+    $display("apb_reset: the core entered with the new BASE in %0d of 11 trials", entered);
+    if (entered == 0 || entered == 11) fail("bench: apb_reset: the BASE trials did not cross the end of the drain");
+  endtask
+
+  // Counter copies read back to back across a core reset in mid-traffic.
+  // Only new tiles are sent, so HITS keeps its total until the reset clears
+  // it, and a TILES_FETCHED copy must be a total of the last 40 pclk cycles.
+  // In a zero-delay simulation a copy or report cleared in its capture window
+  // reads as a total of 0 or as no report, both of which are allowed, so
+  // this round and the rst_n trials above check outcomes only. Our crossing
+  // check covers the capture windows themselves.
+  task automatic copies_across_reset();
+    int widths[4];
+    widths = '{0, 3, 9, 40};
+    set_memory(6, 20, 0, 100);
+    for (int trial = 0; trial < 5; trial++) begin
+      logic [15:0] first;
+      int hits;
+      bit reading;
+      first = 16'(16'h2000 + 16'h0100 * trial);
+      send_step(first, first, first + 16'h1, first + 16'h1);
+      send_step(first + 16'h1, first, first + 16'h1, first);
+      wait_quiet("core_reset, copies across the reset");
+      check_registers("core_reset, copies across the reset");
+      if (trial == 4) break;
+      hits = model.jobs - model.allocations;
+      reading = 1;
+      fork
+        for (int read = 0; reading; read++) begin
+          logic [11:0] address;
+          logic [31:0] value;
+          address = read % 2 == 0 ? REG_TILES_FETCHED : REG_HITS;
+          apb_read(address, value);
+          if (address == REG_HITS ? value != 32'(hits) && value != 32'h0 : !total_held(value, apb_cycle)) begin
+            fail($sformatf("core_reset: read of %03h at pclk edge %0d returned %0d, not a total of the last 40 pclk cycles",
+                           address, apb_cycle, value));
+          end
+        end
+        begin
+          for (int half = 0; half < 2; half++) begin
+            for (int tile = 2; tile < 50; tile += 4) begin
+              send_step(first + 16'(64 * half + tile), first + 16'(64 * half + tile + 1), first + 16'(64 * half + tile + 2),
+                        first + 16'(64 * half + tile + 3));
+            end
+            if (half == 0) begin
+              repeat (200 + 29 * trial) @(posedge clk);
+              assert_core_reset();
+              repeat (widths[trial]) @(posedge clk);
+              #(period_ns * 0.41);
+              release_core();
+            end
+          end
+          repeat (1500) @(posedge clk);
+          reading = 0;
+        end
+      join
+    end
+  endtask
+
+  // A TILES_FETCHED copy that a read completed at pclk edge `completed`
+  // returned must be a total of the 40 pclk cycles before its setup phase
+  function automatic bit total_held(logic [31:0] value, longint completed);
+    for (int number = total_values.size() - 1; number >= 0; number--) begin
+      if (value == 32'(total_values[number])) return 1;
+      if (total_edges[number] < completed - 42) return 0;
+    end
+    return 0;
+  endfunction
+
   task automatic wait_drained(string where, int limit = 40000);
     int waited;
     waited = 0;
@@ -2852,6 +3082,7 @@
       "first_fault": test_first_fault();
       default: fail($sformatf("no run named %s", test_name));
     endcase
+    if (test_name == "core_reset" || test_name == "apb_reset") crossing_rounds(test_name == "core_reset");
     finish_run();
   end
 
