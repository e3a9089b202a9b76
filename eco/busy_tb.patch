--- a/tb/demod_slice_tb.sv
+++ b/tb/demod_slice_tb.sv
@@ -1092,6 +1092,120 @@
     expect_read(BURSTS, bursts, what);
   endtask
 
+  // Change ITER and the table by the interface's procedure (set HOLD, wait for BUSY low, write, clear HOLD), with HOLD
+  // set while a burst loads that then becomes overlong. A first beat offered while the rest of that burst is discarded
+  // starts a burst at the old configuration. From the STATUS read that shows BUSY low until HOLD is cleared, no first
+  // beat may be accepted, and every write of the procedure must end OKAY and apply to the next burst.
+  task automatic hold_procedure_after_discard();
+    bit          ok;
+    bit          window_open;
+    int          response;
+    int          polls;
+    int          drops;
+    int          first_beats;
+    longint      start;
+    longint      deadline;
+    logic [31:0] idle_status;
+    logic [31:0] rdata;
+    logic [31:0] new_table [16];
+    int          new_iterations;
+
+    // Take the new configuration from the programmed-table case
+    load_case("table", ok);
+    if (!ok) begin
+      return;
+    end
+    new_iterations = case_iterations;
+    new_table = case_table;
+
+    // Set HOLD while a burst loads, then let its 1,025th beat drop it and six more beats be discarded
+    $display("%t HOLD procedure: HOLD set while a burst of 1,031 beats without smp_last loads", $realtime);
+    drops = u_source.model_drops;
+    start = u_source.accepted;
+    push_random_beats(1031, 1, 0);
+    wait (u_source.accepted >= start + 64);
+    expect_write(CTRL, 32'h1, OKAY, "HOLD while a burst loads");
+    if (u_source.accepted >= start + 1025) begin
+      fail("HOLD procedure: the HOLD write ended after the 1,025th beat, not while the burst loaded");
+    end
+    check_drops(drops + 1, u_source.model_bursts, "overlong burst under HOLD");
+
+    // Queue a burst at the configuration in force, held back until the first STATUS poll
+    u_source.paused = 1;
+    send_case_as_is("len49");
+
+    // Poll STATUS until BUSY is low, offering the queued burst after the first read
+    polls = 0;
+    deadline = core_cycle + burst_budget(64, 4);
+    rdata = 32'h1;
+    while (rdata[0]) begin
+      if (core_cycle > deadline) begin
+        fail($sformatf("HOLD procedure: STATUS.BUSY still high after %0d polls over %0d core cycles, last STATUS %h",
+                       polls, burst_budget(64, 4), rdata));
+        u_source.paused = 0;
+        return;
+      end
+      transfer(STATUS, 0, 0, 3'd2, response, rdata);
+      polls++;
+      if (response != OKAY) begin
+        fail($sformatf("HOLD procedure: STATUS poll %0d ended with %s", polls, response_name(response)));
+        u_source.paused = 0;
+        return;
+      end
+      if (polls == 1) begin
+        $display("%t HOLD procedure: first STATUS poll reads %h, offering len49", $realtime, rdata);
+        u_source.paused = 0;
+      end
+      if (rdata[0]) begin
+        fabric_cycles(20);
+      end
+    end
+    idle_status = rdata;
+    $display("%t HOLD procedure: STATUS poll %0d reads %h, BUSY low in core cycle %0d", $realtime, polls, rdata,
+             core_cycle);
+
+    // Offer the next burst, then write ITER and the table while watching for a first beat
+    first_beats = u_source.first_beat_cycles.size();
+    send_case_as_is("table");
+    window_open = 1;
+    fork
+      begin
+        expect_write(ITER, new_iterations, OKAY, "ITER under HOLD");
+        for (int entry = 0; entry < 16; entry++) begin
+          if (new_table[entry] !== current_table[entry]) begin
+            expect_write(WAVE + 4 * entry, new_table[entry], OKAY, "table under HOLD");
+          end
+        end
+        current_iterations = new_iterations;
+        current_table = new_table;
+        expect_read(ITER, new_iterations, "ITER under HOLD");
+        for (int entry = 0; entry < 16; entry++) begin
+          expect_read(WAVE + 4 * entry, new_table[entry], "table under HOLD");
+        end
+        check_no_beats(50, "HOLD procedure");
+        window_open = 0;
+      end
+      begin
+        while (window_open) begin
+          core_phase(0.95);
+          if (u_source.first_beat_cycles.size() > first_beats) begin
+            fail($sformatf("HOLD procedure: first beat accepted in core cycle %0d under HOLD, after STATUS read %h",
+                           u_source.first_beat_cycles[$], idle_status));
+            break;
+          end
+        end
+      end
+    join
+    if (u_source.pending() != case_symbols) begin
+      fail($sformatf("HOLD procedure: %0d of the %0d beats offered under HOLD were accepted",
+                     case_symbols - u_source.pending(), case_symbols));
+    end
+
+    // Clear HOLD and expect the waiting burst decoded with the new ITER and table
+    expect_write(CTRL, 32'h0, OKAY, "clear HOLD");
+    wait_outputs(2 * burst_budget(128, 4), "bursts of the HOLD procedure");
+  endtask
+
   initial begin
     wait (running);
     if (test_name == "framing") begin
@@ -1148,6 +1262,11 @@
       wait_outputs(4 * burst_budget(128, 4), "framing");
       wait_idle("framing");
       check_counters("framing");
+
+      // Change ITER and the table by the HOLD procedure while a burst is discarded
+      hold_procedure_after_discard();
+      wait_idle("HOLD procedure");
+      check_counters("HOLD procedure");
       finish_run("");
     end
   end
