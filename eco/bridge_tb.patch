--- a/tb/demod_slice_tb.sv
+++ b/tb/demod_slice_tb.sv
@@ -36,6 +36,10 @@
   localparam int SWEEP_OFFSETS = 14;
   localparam int PENDING_STEPS = 24;
 
+  // Fabric reset phases against a cut table write, and the core period of that sweep
+  localparam int CUT_STEPS = 30;
+  localparam real CUT_CORE_PERIOD_NS = 20.0;
+
   // Reset values of the waveform table
   localparam logic [31:0] NOMINAL [16] = '{
     32'hE78383E7, 32'h8316B768, 32'h147D426C, 32'h7EEF7EEF,
@@ -1827,6 +1831,154 @@
     check_counters("drops after short core resets");
   endtask
 
+  // Cut a table write by a one-cycle fabric reset soon after its request rises, with clk_core at 20 ns and the reset's
+  // fall stepped over a whole core period, so that at some steps a core edge has sampled the request before the reset.
+  // The cut write must be performed as itself or not at all. The first transfer after the reset, taken in the first
+  // cycle after it, is a CTRL write of 0 (OKAY) or a byte write to another entry (ERROR), and is performed as itself.
+  // Each form is kept for two steps in a row, because whether a cut is performed can depend on the step before.
+  task automatic cut_write_sweep();
+    real         saved_period;
+    real         shift;
+    realtime     fall_phase;
+    bit          window_open;
+    bit          byte_write;
+    int          landed_steps;
+    int          cut_entry;
+    int          other_entry;
+    int          id;
+    int          response;
+    int          first_response;
+    logic [11:0] first_address;
+    logic [31:0] cut_value;
+    logic [31:0] first_data;
+    logic [31:0] rdata;
+    logic [31:0] control;
+    logic [31:0] iterations;
+    logic [31:0] table_read [16];
+    string       what;
+    string       first_what;
+    string       outcome;
+
+    // Slow the core clock while idle
+    wait_idle("cut write sweep");
+    saved_period = core_period_ns;
+    core_phase(0.05);
+    core_period_ns = CUT_CORE_PERIOD_NS;
+    core_cycles(4);
+    $display("%t cut write sweep: clk_core at %0.1f ns, %0d steps", $realtime, core_period_ns, CUT_STEPS);
+    landed_steps = 0;
+
+    for (int step = 0; step < CUT_STEPS; step++) begin
+      what = $sformatf("cut write step %0d", step);
+      cut_entry = step % 16;
+      other_entry = (step + 7) % 16;
+      cut_value = random_word() | 32'h1;
+      byte_write = step / 2 % 2 == 1;
+      first_address = byte_write ? WAVE + 4 * other_entry : CTRL;
+      first_data = byte_write ? random_word() : 32'h0;
+      first_what = byte_write ? $sformatf("byte write to WAVE%0d", other_entry) : "CTRL write of 0";
+      outcome = "unchanged";
+
+      // Stretch one fabric cycle so that the reset, 0.2 fabric periods after an edge, falls at this step's phase
+      @(posedge clk_fabric);
+      shift = (step + 0.5) * core_period_ns / CUT_STEPS - 0.2 * FABRIC_PERIOD_NS - (fabric_edge_time - core_edge_time);
+      fabric_stretch_ns = shift - core_period_ns * $floor(shift / core_period_ns);
+
+      // Run the step under a watch of smp_ready
+      window_open = 1;
+      fork
+        begin
+          // Cut the write just after the edge that samples its data
+          fabric_reset_in_access(WAVE + 4 * cut_entry, 1, cut_value, 2, 1);
+
+          // Offer the first transfer for the first edge after the reset
+          id = u_ahb.issue(first_address, 1, first_data, byte_write ? 3'd0 : 3'd2);
+          u_ahb.wait_result(id, first_response, rdata);
+          if (u_ahb.result_address_time[id] > fabric_reset_time + FABRIC_PERIOD_NS) begin
+            fail($sformatf("%s: the %s was not taken in the first cycle after the reset", what, first_what));
+          end
+          if (first_response != (byte_write ? ERROR : OKAY)) begin
+            fail($sformatf("%s: the %s after the reset ended with %s, expected %s", what, first_what,
+                           response_name(first_response), response_name(byte_write ? ERROR : OKAY)));
+          end
+
+          // Check CTRL and ITER
+          transfer(CTRL, 0, 0, 3'd2, response, control);
+          if (response != OKAY || control !== 32'h0) begin
+            fail($sformatf("%s: CTRL reads %s %h, expected 0", what, response_name(response), control));
+          end
+          transfer(ITER, 0, 0, 3'd2, response, iterations);
+          if (response != OKAY || iterations !== current_iterations) begin
+            fail($sformatf("%s: ITER reads %s %h, expected %0d", what, response_name(response), iterations,
+                           current_iterations));
+          end
+
+          // Check the whole table
+          for (int entry = 0; entry < 16; entry++) begin
+            transfer(WAVE + 4 * entry, 0, 0, 3'd2, response, table_read[entry]);
+            if (response != OKAY) begin
+              fail($sformatf("%s: read of WAVE%0d ended with %s", what, entry, response_name(response)));
+              table_read[entry] = current_table[entry];
+            end else if (entry == cut_entry && table_read[entry] === cut_value) begin
+              landed_steps++;
+              outcome = "written";
+            end else if (entry == cut_entry && table_read[entry] !== current_table[entry]) begin
+              fail($sformatf("%s: WAVE%0d reads %h, neither its old value %h nor the cut write's %h", what, entry,
+                             table_read[entry], current_table[entry], cut_value));
+            end else if (table_read[entry] !== current_table[entry]) begin
+              fail($sformatf("%s: WAVE%0d reads %h after the %s, expected its old value %h%s", what, entry,
+                             table_read[entry], first_what, current_table[entry],
+                             table_read[entry] === cut_value ? ", and holds the cut write's value" : ""));
+            end
+          end
+
+          // Expect FSTATUS.CORE_RESET and clear it
+          expect_read(FSTATUS, 32'h1, what);
+          expect_write(FSTATUS, 32'h1, OKAY, what);
+
+          // Restore what the step changed
+          if (control !== 32'h0) begin
+            expect_write(CTRL, 32'h0, OKAY, {what, " restore"});
+          end
+          if (iterations !== current_iterations) begin
+            expect_write(ITER, current_iterations, OKAY, {what, " restore"});
+          end
+          for (int entry = 0; entry < 16; entry++) begin
+            if (table_read[entry] !== current_table[entry]) begin
+              expect_write(WAVE + 4 * entry, current_table[entry], OKAY, {what, " restore"});
+            end
+          end
+          window_open = 0;
+        end
+        begin
+          // Note the reset's phase
+          @(negedge rst_fabric_n);
+          fall_phase = $realtime - core_edge_time;
+        end
+        begin
+          // Watch smp_ready, which HOLD alone can take low while the block is idle
+          while (window_open) begin
+            core_phase(0.5);
+            if (window_open && smp_ready !== 1'b1) begin
+              fail($sformatf("%s: smp_ready fell in core cycle %0d with the block idle and HOLD never set", what,
+                             core_cycle));
+              break;
+            end
+          end
+        end
+      join
+      $display("%t %s: reset falls %0.2f ns after a core edge, WAVE%0d %s, then the %s ends %s", $realtime, what,
+               fall_phase, cut_entry, outcome, first_what, response_name(first_response));
+    end
+
+    // Return the core clock to its period
+    core_phase(0.05);
+    core_period_ns = saved_period;
+    core_cycles(4);
+    $display("%t cut write sweep: clk_core back at %0.1f ns, the cut write performed in %0d of %0d steps", $realtime,
+             core_period_ns, landed_steps, CUT_STEPS);
+  endtask
+
   initial begin
     real         offset_ns;
     real         window_ns;
@@ -1958,6 +2110,9 @@
       expect_read(FSTATUS, 32'h1, "FSTATUS after the pending STATUS resets");
       expect_write(FSTATUS, 32'h1, OKAY, "FSTATUS clear");
 
+      // Cut table writes by fabric resets at a 20 ns core clock
+      cut_write_sweep();
+
       // The block still decodes
       send_case("len16");
       wait_outputs(burst_budget(128, 4), "burst after the crossing sweep");
