# Release 1.3: the bench for a saturating DROPS (run test=saturation)
--- a/tb/demod_slice_tb.sv
+++ b/tb/demod_slice_tb.sv
@@ -1619,6 +1619,66 @@
     end
   end
 
+  // Run saturation: DROPS held at its top through single and double counts, then cleared by a core reset
+
+  // Queue beats that each carry smp_first, so that every one after the first drops the burst before it
+  task automatic push_first_beats(input int count);
+    for (int beat = 0; beat < count; beat++) begin
+      u_source.push_beat(random_word(), 1, 0);
+    end
+  endtask
+
+  initial begin
+    logic [31:0] rdata;
+    wait (running);
+    if (test_name == "saturation") begin
+      // Complete a legal burst first
+      send_case("len16");
+      wait_outputs(burst_budget(128, 4), "burst before the climb");
+      check_drops(0, 1, "burst before the climb");
+
+      // Climb to 0xFFFE at a beat a cycle, leaving a burst open
+      $display("%t climb of DROPS to 0xFFFE", $realtime);
+      push_first_beats(65535);
+      check_drops(32'hFFFE, 1, "climb to 0xFFFE");
+
+      // Drop the open burst and a one-beat burst in one cycle
+      $display("%t drops at the top of DROPS", $realtime);
+      push_random_beats(1, 1, 1);
+      check_drops(32'hFFFF, 1, "two drops at 0xFFFE");
+
+      // Add one drop at the top
+      push_random_beats(1, 0, 0);
+      check_drops(32'hFFFF, 1, "one drop at 0xFFFF");
+
+      // Count a legal burst at the top
+      send_case("len16");
+      wait_outputs(burst_budget(128, 4), "burst at the top");
+      check_drops(32'hFFFF, 2, "burst at the top");
+
+      // Add two drops in one cycle at the top
+      push_first_beats(1);
+      push_random_beats(1, 1, 1);
+      check_drops(32'hFFFF, 2, "two drops at 0xFFFF");
+
+      // Reset the core while idle
+      core_phase(0.5);
+      assert_core_reset();
+      core_cycles(4);
+      release_core_reset();
+      read_when_ready(DROPS, rdata, "DROPS after a core reset");
+      if (rdata !== 32'd0) begin
+        fail($sformatf("DROPS reads %h after a core reset, expected 0", rdata));
+      end
+      check_drops(0, 0, "after a core reset");
+
+      // Count again from zero
+      push_random_beats(1, 1, 1);
+      check_drops(1, 0, "one drop after a core reset");
+      finish_run("");
+    end
+  end
+
   // Start
 
   initial begin
@@ -1669,13 +1729,15 @@
       "stalls", "lengths", "iterations": watchdog_ns = 2.0e6;
       "registers": watchdog_ns = 1.5e6;
       "noise": watchdog_ns = 3.0e6;
+      "saturation": watchdog_ns = 2.5e6;
       default: watchdog_ns = 1.0e6;
     endcase
     $display("test %s, seed %0d, core period %0.3f ns, fabric clock offset %0.2f ns", test_name, seed,
              core_period_ns, fabric_offset_ns);
     if (test_name != "workload" && test_name != "stalls" && test_name != "lengths" && test_name != "iterations" &&
         test_name != "framing" && test_name != "registers" && test_name != "core_reset" &&
-        test_name != "fabric_reset" && test_name != "crossing" && test_name != "noise") begin
+        test_name != "fabric_reset" && test_name != "crossing" && test_name != "noise" &&
+        test_name != "saturation") begin
       finish_run({"unknown test ", test_name});
     end
 
--- a/tb/stream_source.sv
+++ b/tb/stream_source.sv
@@ -16,6 +16,7 @@
   localparam int IDLE = 0;
   localparam int INSIDE = 1;
   localparam int DISCARD = 2;
+  localparam int DROPS_TOP = 16'hFFFF;
 
   // Beats waiting to be offered, as {first, last, data}
   logic [33:0] beats[$];
@@ -94,25 +95,37 @@
     expect_ready_low = 0;
   endfunction
 
+  // Count one drop, holding at the top of the register
+  function automatic void count_drop();
+    if (model_drops < DROPS_TOP) begin
+      model_drops++;
+    end
+  endfunction
+
+  // Count one legal burst, wrapping with the register
+  function automatic void count_burst();
+    model_bursts = (model_bursts + 1) % 65536;
+  endfunction
+
   // Follow the specification's burst framing rules for one accepted beat
   function automatic void frame_beat(input bit is_first, input bit is_last);
     case (framing_state)
       IDLE: begin
         if (is_first && is_last) begin
-          model_drops++;
+          count_drop();
         end else if (is_first) begin
           framing_state = INSIDE;
           burst_length = 1;
         end else begin
-          model_drops++;
+          count_drop();
         end
       end
       INSIDE: begin
         if (is_first) begin
-          model_drops++;
+          count_drop();
           burst_length = 1;
           if (is_last) begin
-            model_drops++;
+            count_drop();
             framing_state = IDLE;
           end
         end else begin
@@ -120,20 +133,20 @@
           if (is_last) begin
             framing_state = IDLE;
             if (burst_length < 16 || burst_length > 1024) begin
-              model_drops++;
+              count_drop();
             end else begin
-              model_bursts++;
+              count_burst();
               expect_ready_low = 1;
             end
           end else if (burst_length > 1024) begin
-            model_drops++;
+            count_drop();
             framing_state = DISCARD;
           end
         end
       end
       default: begin
         if (is_first && is_last) begin
-          model_drops++;
+          count_drop();
           framing_state = IDLE;
         end else if (is_first) begin
           framing_state = INSIDE;
