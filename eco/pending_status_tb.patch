--- a/tb/demod_slice_tb.sv
+++ b/tb/demod_slice_tb.sv
@@ -1773,27 +1773,43 @@
   // Run crossing: short resets of either side against accesses in the crossing, over clock phases
 
   // Reset the core for three cycles around a STATUS read's address phase and offer a drop as the reset ends, so that it
-  // is counted while core_ready is still low. One fabric cycle in the reset is stretched, so that the bridge sees
-  // core_ready fall late and its request can still reach the core after the reset.
+  // is counted while core_ready is still low. The fabric cycle after the reset's fall is stretched to 46 ns, within
+  // four core periods, so that the bridge sees core_ready fall late and its request can still reach the core after the
+  // reset. The race depends on the phases of the fall and of the fabric edge before it against clk_core. The run's
+  // history can leave them anywhere, so each step sets both: the fall sweeps one core period, and the fabric edge
+  // sweeps from 3 ns ahead of a core edge to 3 ns after one.
   task automatic drop_after_pending_reset();
     realtime     fall;
+    real         fall_phase;
+    real         edge_phase;
+    real         delay;
+    real         shift;
     int          id;
     int          response;
     int          refused_response;
     logic [31:0] rdata;
     for (int step = 0; step < PENDING_STEPS; step++) begin
       check_dropped(0, $sformatf("pending STATUS step %0d, before", step));
-      fabric_stretch_ns = step * 2.9 - 20.0 * $floor(step * 2.9 / 20.0);
-      fabric_cycles(2);
+
+      // Choose phases and reset time
+      fall_phase = (step + 0.5) * core_period_ns / PENDING_STEPS;
+      edge_phase = (step + 0.5) * 6.0 / PENDING_STEPS - 3.0;
+      delay = 420.0 + 20.0 * (step % 3) + fall_phase - edge_phase;
+
+      // Align the fabric clock
+      @(posedge clk_fabric);
+      shift = fall_phase - delay - FABRIC_PERIOD_NS - (fabric_edge_time - core_edge_time);
+      fabric_stretch_ns = shift - core_period_ns * $floor(shift / core_period_ns);
+      @(posedge clk_fabric);
       fork
         begin
-          #(400.0 + step * 3.1);
+          #(delay);
           assert_core_reset();
           fall = $realtime;
           fork
             begin
               @(posedge clk_fabric);
-              fabric_stretch_ns = 8.0 + (step % 3) * 6.0;
+              fabric_stretch_ns = 26.0;
             end
           join_none
           @(posedge clk_core);
