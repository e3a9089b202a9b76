--- a/tb/demod_slice_tb.sv
+++ b/tb/demod_slice_tb.sv
@@ -29,6 +29,13 @@
   localparam int ERROR_LIMIT = 30;
   localparam real FABRIC_PERIOD_NS = 20.0;
 
+  // Core cycles from a beat that drops a burst until DROPPED is set, with margin
+  localparam int DROP_SETTLE = 8;
+
+  // Drop offsets swept across a STATUS read, and core resets against a pending STATUS read
+  localparam int SWEEP_OFFSETS = 14;
+  localparam int PENDING_STEPS = 24;
+
   // Reset values of the waveform table
   localparam logic [31:0] NOMINAL [16] = '{
     32'hE78383E7, 32'h8316B768, 32'h147D426C, 32'h7EEF7EEF,
@@ -128,6 +135,9 @@
   int          commands_posted = 0;
   int          commands_served = 0;
 
+  // A drop met a STATUS read, so DROPPED is unknown until the next read
+  bit          dropped_unsure = 0;
+
   // Case command and the golden case last loaded
   int          case_kind;
   string       case_request;
@@ -404,6 +414,7 @@
     rst_core_n = 1;
     u_source.core_reset();
     u_sink.core_reset_end();
+    dropped_unsure = 0;
     current_iterations = 4;
     for (int entry = 0; entry < 16; entry++) begin
       current_table[entry] = NOMINAL[entry];
@@ -428,6 +439,34 @@
 
   // Register commands
 
+  // Check DROPPED in a word read of STATUS against the model, and clear the model when the core performed the read.
+  // A drop that moved less than DROP_SETTLE cycles before the read started leaves the bit unknown.
+  function automatic void note_status_read(input int response, input logic [31:0] rdata, input longint start_cycle,
+                                           input bit check, input string what);
+    if (response == LOST) begin
+      dropped_unsure = 1;
+      return;
+    end
+    if (response != OKAY) begin
+      return;
+    end
+    if (u_source.last_drop_cycle + DROP_SETTLE > start_cycle) begin
+      dropped_unsure = 1;
+      return;
+    end
+    if (check && !dropped_unsure && rdata[3] !== u_source.model_dropped) begin
+      fail($sformatf("%s: STATUS reads %h, so DROPPED is %b, expected %0d", what == "" ? "STATUS poll" : what, rdata,
+                     rdata[3], u_source.model_dropped));
+    end
+    u_source.model_dropped = 0;
+    dropped_unsure = 0;
+  endfunction
+
+  // Tell whether the model knows DROPPED for a read that starts now
+  function automatic bit dropped_known();
+    return !dropped_unsure && u_source.last_drop_cycle + DROP_SETTLE <= core_cycle;
+  endfunction
+
   // Post a command to the register server and wait for it
   task automatic register_command(input int kind, input logic [11:0] address, input bit write,
                                   input logic [31:0] data, input logic [2:0] size, input int wanted,
@@ -475,29 +514,46 @@
     int          response;
     logic [31:0] rdata;
     realtime     deadline;
+    longint      start;
+    bit          status_read;
+    logic [31:0] expected;
     commands_posted = 0;
     commands_served = 0;
     forever begin
       wait (commands_served != commands_posted);
+      status_read = command_address == STATUS && !command_write && command_size == 3'd2;
+      expected = command_data;
       if (command_kind == READ_WHEN_READY) begin
         deadline = $realtime + 5000.0;
         response = ERROR;
         while (response != OKAY && $realtime < deadline) begin
+          start = core_cycle;
           u_ahb.access(command_address, 0, 0, 3'd2, response, rdata);
+          if (status_read) begin
+            note_status_read(response, rdata, start, 1, command_what);
+          end
         end
         if (response != OKAY) begin
           fail($sformatf("%s: %h still answers %s 5 us later", command_what, command_address,
                          response_name(response)));
         end
       end else begin
+        start = core_cycle;
         u_ahb.access(command_address, command_write, command_data, command_size, response, rdata);
+
+        // Take DROPPED from the model for a STATUS read, unless a drop met the read
+        if (status_read) begin
+          expected[3] = dropped_unsure || u_source.last_drop_cycle + DROP_SETTLE > start ? rdata[3] :
+                        u_source.model_dropped;
+          note_status_read(response, rdata, start, command_kind != READ_CHECK, command_what);
+        end
       end
       if (command_kind == READ_CHECK) begin
         if (response != OKAY) begin
           fail($sformatf("%s: read of %h ended with %s", command_what, command_address, response_name(response)));
-        end else if (rdata !== command_data) begin
+        end else if (rdata !== expected) begin
           fail($sformatf("%s: read of %h gave %h, expected %h", command_what, command_address, rdata,
-                         command_data));
+                         expected));
         end
       end
       if (command_kind == RESPONSE_CHECK && response != command_wanted) begin
@@ -526,6 +582,21 @@
     expect_read(DROPS, u_source.model_drops, what);
   endtask
 
+  // Read STATUS once the last drop has been counted, with DROPPED as the model has it, which must be the given value
+  task automatic check_dropped(input bit value, input string what);
+    while (u_source.pending() > 0 || (!dropped_known() && !dropped_unsure)) begin
+      @(posedge clk_core);
+    end
+    if (dropped_unsure || u_source.model_dropped != value) begin
+      fail($sformatf("%s: the bench's model has DROPPED at %0d%s, not %0d", what, u_source.model_dropped,
+                     dropped_unsure ? " and unknown" : "", value));
+    end
+    register_command(PLAIN, STATUS, 0, 0, 3'd2, OKAY, what);
+    if (command_response != OKAY) begin
+      fail($sformatf("%s: read of STATUS ended with %s", what, response_name(command_response)));
+    end
+  endtask
+
   // Golden cases
 
   // Post a case to the case server and wait until it is queued
@@ -749,6 +820,7 @@
     int          pick;
     int          response;
     int          entry;
+    longint      start;
     logic [11:0] address;
     logic [31:0] rdata;
     background_busy = 0;
@@ -770,7 +842,11 @@
       end else begin
         address = WAVE + 4 * entry;
       end
+      start = core_cycle;
       u_ahb.access(address, 0, 0, 3'd2, response, rdata);
+      if (address == STATUS) begin
+        note_status_read(response, rdata, start, 1, "STATUS read during traffic");
+      end
 
       // Check what a read may return
       if (response == OKAY) begin
@@ -1094,6 +1170,76 @@
     end
   endtask
 
+  // Move a drop one core cycle at a time across two back-to-back STATUS reads. At every offset the drop must show in
+  // exactly one read, and the offsets must reach from a drop before the first read to one after it.
+  task automatic sweep_drop_across_read();
+    int          id_first;
+    int          id_second;
+    int          response_first;
+    int          response_second;
+    logic [31:0] rdata_first;
+    logic [31:0] rdata_second;
+    int          first_ones;
+    int          changes;
+    bit          previous;
+    first_ones = 0;
+    changes = 0;
+    previous = 1;
+    check_dropped(0, "before the drop sweep");
+    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
+      // Start each offset at the same phase of both clocks, which repeats every five fabric cycles at 80 MHz
+      @(posedge clk_fabric);
+      while (fabric_cycle % 5 != 0) begin
+        @(posedge clk_fabric);
+      end
+      fork
+        begin
+          fabric_cycles(2);
+          id_first = u_ahb.issue(STATUS, 0, 0, 3'd2);
+          id_second = u_ahb.issue(STATUS, 0, 0, 3'd2);
+          u_ahb.wait_result(id_first, response_first, rdata_first);
+          u_ahb.wait_result(id_second, response_second, rdata_second);
+        end
+        begin
+          @(posedge clk_core);
+          core_cycles(offset);
+          #(0.1 * core_period_ns);
+          push_random_beats(1, 1, 1);
+        end
+      join
+      $display("%t drop sweep offset %0d: the reads give %s %h and %s %h", $realtime, offset,
+               response_name(response_first), rdata_first, response_name(response_second), rdata_second);
+
+      // Expect the drop in exactly one of the two reads
+      if (response_first != OKAY || response_second != OKAY) begin
+        fail($sformatf("drop sweep offset %0d: the STATUS reads ended with %s and %s", offset,
+                       response_name(response_first), response_name(response_second)));
+      end else if (rdata_first[3] + rdata_second[3] != 1) begin
+        fail($sformatf("drop sweep offset %0d: DROPPED reads %0d then %0d, expected 1 in exactly one read", offset,
+                       rdata_first[3], rdata_second[3]));
+      end
+      if (rdata_first[3] != previous) begin
+        changes++;
+      end
+      previous = rdata_first[3];
+      first_ones += rdata_first[3];
+
+      // Leave DROPPED clear for the next offset
+      if (response_second == OKAY && rdata_first[3] + rdata_second[3] == 1) begin
+        u_source.model_dropped = 0;
+        dropped_unsure = 0;
+      end else begin
+        core_cycles(DROP_SETTLE);
+        dropped_unsure = 1;
+        register_command(PLAIN, STATUS, 0, 0, 3'd2, OKAY, "drop sweep clean-up");
+      end
+    end
+    if (first_ones == 0 || first_ones == SWEEP_OFFSETS || changes != 1) begin
+      fail($sformatf("drop sweep: the first read saw the drop at %0d of %0d offsets and changed %0d times", first_ones,
+                     SWEEP_OFFSETS, changes));
+    end
+  endtask
+
   initial begin
     logic [31:0] written [16];
     longint      loaded;
@@ -1234,6 +1380,40 @@
       wait_idle("registers");
       check_counters("registers");
       expect_read(STATUS, 32'h0, "status at the end");
+
+      // DROPPED: set by a drop, returned and cleared by one read
+      $display("%t STATUS.DROPPED", $realtime);
+      push_random_beats(1, 1, 1);
+      check_dropped(1, "one drop, first read");
+      check_dropped(0, "one drop, second read");
+
+      // Two drops in one cycle
+      push_first_beats(1);
+      push_random_beats(1, 1, 1);
+      check_dropped(1, "two drops in one cycle, first read");
+      check_dropped(0, "two drops in one cycle, second read");
+      check_counters("two drops in one cycle");
+
+      // Reads of other registers, refused STATUS accesses and other writes leave it set
+      push_random_beats(1, 0, 0);
+      wait_beats_taken(1000, "stray beat");
+      core_cycles(DROP_SETTLE);
+      check_counters("DROPPED across other reads");
+      expect_read(CTRL, 32'h0, "DROPPED across other reads");
+      expect_read(ITER, current_iterations, "DROPPED across other reads");
+      expect_read(WAVE + 8, current_table[2], "DROPPED across other reads");
+      expect_write(CTRL, 32'h0, OKAY, "DROPPED across a CTRL write");
+      expect_response(STATUS, 0, 0, 3'd0, ERROR, "STATUS byte read");
+      expect_response(STATUS, 0, 0, 3'd1, ERROR, "STATUS halfword read");
+      expect_response(STATUS, 0, 0, 3'd3, ERROR, "STATUS doubleword read");
+      expect_write(STATUS, 32'hFFFFFFFF, ERROR, "write to STATUS");
+      check_dropped(1, "after other accesses and refused STATUS reads");
+      check_dropped(0, "after other accesses, second read");
+
+      // A drop in the cycle of a STATUS read
+      sweep_drop_across_read();
+      check_counters("drop sweep");
+      check_dropped(0, "after the drop sweep");
       finish_run("");
     end
   end
@@ -1469,6 +1649,65 @@
 
   // Run crossing: short resets of either side against accesses in the crossing, over clock phases
 
+  // Reset the core for three cycles around a STATUS read's address phase and offer a drop as the reset ends, so that it
+  // is counted while core_ready is still low. One fabric cycle in the reset is stretched, so that the bridge sees
+  // core_ready fall late and its request can still reach the core after the reset.
+  task automatic drop_after_pending_reset();
+    realtime     fall;
+    int          id;
+    int          response;
+    int          refused_response;
+    logic [31:0] rdata;
+    for (int step = 0; step < PENDING_STEPS; step++) begin
+      check_dropped(0, $sformatf("pending STATUS step %0d, before", step));
+      fabric_stretch_ns = step * 2.9 - 20.0 * $floor(step * 2.9 / 20.0);
+      fabric_cycles(2);
+      fork
+        begin
+          #(400.0 + step * 3.1);
+          assert_core_reset();
+          fall = $realtime;
+          fork
+            begin
+              @(posedge clk_fabric);
+              fabric_stretch_ns = 8.0 + (step % 3) * 6.0;
+            end
+          join_none
+          @(posedge clk_core);
+          #(0.5 * core_period_ns);
+          push_random_beats(1, 1, 1);
+          #(fall + 3.0 * core_period_ns - $realtime);
+          release_core_reset();
+        end
+        begin
+          #(430.0);
+          id = u_ahb.issue(STATUS, 0, 0, 3'd2);
+          u_ahb.wait_result(id, response, rdata);
+        end
+      join
+
+      // Expect ERROR, or OKAY with DROPPED clear for a read performed before the reset
+      if (response == LOST || (response == OKAY && rdata[3] !== 1'b0)) begin
+        fail($sformatf("pending STATUS step %0d: the read pending at the reset gave %s %h", step,
+                       response_name(response), rdata));
+      end
+
+      // Expect ERROR while core_ready is low, then DROPPED in the first read that the core performs
+      id = u_ahb.issue(STATUS, 0, 0, 3'd2);
+      u_ahb.wait_result(id, refused_response, rdata);
+      if (refused_response != ERROR) begin
+        fail($sformatf("pending STATUS step %0d: a STATUS read soon after the reset ended with %s, expected ERROR",
+                       step, response_name(refused_response)));
+      end
+      $display("%t pending STATUS step %0d: reset %0.1f ns after the address phase, read %s, next read %s", $realtime,
+               step, fall - u_ahb.result_address_time[id - 1], response_name(response),
+               response_name(refused_response));
+      read_when_ready(STATUS, rdata, $sformatf("pending STATUS step %0d, drop while core_ready is low", step));
+      check_dropped(0, $sformatf("pending STATUS step %0d, second read", step));
+    end
+    check_counters("drops after short core resets");
+  endtask
+
   initial begin
     real         offset_ns;
     real         window_ns;
@@ -1595,6 +1834,11 @@
       end
       expect_write(ITER, 32'd4, OKAY, "ITER restore");
 
+      // A drop while core_ready is low after a reset that cut off a STATUS read
+      drop_after_pending_reset();
+      expect_read(FSTATUS, 32'h1, "FSTATUS after the pending STATUS resets");
+      expect_write(FSTATUS, 32'h1, OKAY, "FSTATUS clear");
+
       // The block still decodes
       send_case("len16");
       wait_outputs(burst_budget(128, 4), "burst after the crossing sweep");
@@ -1636,6 +1880,7 @@
       send_case("len16");
       wait_outputs(burst_budget(128, 4), "burst before the climb");
       check_drops(0, 1, "burst before the climb");
+      check_dropped(0, "no drop before the climb");
 
       // Climb to 0xFFFE at a beat a cycle, leaving a burst open
       $display("%t climb of DROPS to 0xFFFE", $realtime);
@@ -1646,10 +1891,14 @@
       $display("%t drops at the top of DROPS", $realtime);
       push_random_beats(1, 1, 1);
       check_drops(32'hFFFF, 1, "two drops at 0xFFFE");
+      check_dropped(1, "two drops at 0xFFFE");
+      check_dropped(0, "DROPS at 0xFFFF, DROPPED read");
 
       // Add one drop at the top
       push_random_beats(1, 0, 0);
       check_drops(32'hFFFF, 1, "one drop at 0xFFFF");
+      check_dropped(1, "one drop at 0xFFFF");
+      check_dropped(0, "one drop at 0xFFFF, second read");
 
       // Count a legal burst at the top
       send_case("len16");
@@ -1660,6 +1909,11 @@
       push_first_beats(1);
       push_random_beats(1, 1, 1);
       check_drops(32'hFFFF, 2, "two drops at 0xFFFF");
+      check_dropped(1, "two drops at 0xFFFF");
+
+      // Leave DROPPED set for the core reset
+      push_random_beats(1, 0, 0);
+      check_drops(32'hFFFF, 2, "stray beat at 0xFFFF");
 
       // Reset the core while idle
       core_phase(0.5);
@@ -1671,10 +1925,13 @@
         fail($sformatf("DROPS reads %h after a core reset, expected 0", rdata));
       end
       check_drops(0, 0, "after a core reset");
+      check_dropped(0, "DROPPED after a core reset");
 
       // Count again from zero
       push_random_beats(1, 1, 1);
       check_drops(1, 0, "one drop after a core reset");
+      check_dropped(1, "one drop after a core reset");
+      check_dropped(0, "one drop after a core reset, second read");
       finish_run("");
     end
   end
--- a/tb/stream_source.sv
+++ b/tb/stream_source.sv
@@ -43,6 +43,10 @@
   int model_drops = 0;
   int model_bursts = 0;
 
+  // STATUS.DROPPED as the specification sets it, and the cycle in which the last drop moved
+  bit     model_dropped = 0;
+  longint last_drop_cycle = -1000;
+
   // Results
   int    errors = 0;
   string first_error = "";
@@ -92,11 +96,14 @@
     burst_length = 0;
     model_drops = 0;
     model_bursts = 0;
+    model_dropped = 0;
     expect_ready_low = 0;
   endfunction
 
-  // Count one drop, holding at the top of the register
+  // Count one drop, holding DROPS at its top, and set DROPPED
   function automatic void count_drop();
+    model_dropped = 1;
+    last_drop_cycle = cycle + 1;
     if (model_drops < DROPS_TOP) begin
       model_drops++;
     end
