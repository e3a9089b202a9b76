--- a/tb/demod_slice_tb.sv
+++ b/tb/demod_slice_tb.sv
@@ -1543,6 +1543,73 @@
 
   // Run core_reset: resets in mid-load, mid-demodulation, mid-output and mid-access
 
+  // Reset both sides together, the fabric side for one clk_fabric edge and the core for three core periods, and
+  // clear FSTATUS in the first cycle after the fabric reset, during the bridge's wait. The core holds core_ready low
+  // well past that clear, so its reset must set CORE_RESET again.
+  task automatic core_reset_in_fabric_wait();
+    string       what;
+    int          id;
+    int          write_response;
+    int          response;
+    logic [31:0] rdata;
+    realtime     address_delay;
+    what = "core reset in the fabric wait";
+
+    // Program a value that the reset must undo
+    wait_idle(what);
+    expect_write(ITER, 32'd8, OKAY, what);
+    current_iterations = 8;
+
+    // Assert both resets after a fabric edge
+    @(posedge clk_fabric);
+    assert_fabric_reset();
+    assert_core_reset();
+
+    // Release both resets and clear FSTATUS
+    fork
+      begin
+        // Release the core between clk_core edges, so that the synchronizer sees no race
+        #(3.0 * core_period_ns);
+        core_phase(0.3);
+        release_core_reset();
+      end
+      begin
+        release_fabric_reset(1);
+        id = u_ahb.issue(FSTATUS, 1, 32'h1, 3'd2);
+        u_ahb.wait_result(id, write_response, rdata);
+      end
+    join
+
+    // Check the write's address phase and response
+    address_delay = u_ahb.result_address_time[id] - fabric_reset_time;
+    if (address_delay > FABRIC_PERIOD_NS) begin
+      fail($sformatf("%s: the FSTATUS write was taken %0.1f ns after the fabric reset ended, not in the first cycle",
+                     what, address_delay));
+    end
+    if (write_response != OKAY) begin
+      fail($sformatf("%s: the FSTATUS write in the first cycle ended with %s, expected OKAY", what,
+                     response_name(write_response)));
+    end
+
+    // Expect ITER back at its reset value
+    read_when_ready(ITER, rdata, what);
+    if (rdata !== 32'd4) begin
+      fail($sformatf("%s: ITER reads %h after the core reset, expected 00000004", what, rdata));
+    end
+
+    // Expect CORE_RESET from the core reset
+    transfer(FSTATUS, 0, 0, 3'd2, response, rdata);
+    $display("%t %s: FSTATUS write %s, FSTATUS read %s %h", $realtime, what, response_name(write_response),
+             response_name(response), rdata);
+    if (response != OKAY) begin
+      fail($sformatf("%s: FSTATUS read ended with %s", what, response_name(response)));
+    end else if (rdata[0] !== 1'b1) begin
+      fail($sformatf("%s: FSTATUS reads %h, CORE_RESET clear after a core reset", what, rdata));
+    end else if (rdata !== 32'h1) begin
+      fail($sformatf("%s: FSTATUS reads %h, expected 00000001", what, rdata));
+    end
+  endtask
+
   initial begin
     logic [31:0] rdata;
     int          response;
@@ -1656,6 +1723,10 @@
       end
       check_reset_values("after reset during a write");
 
+      // Reset both sides together and clear FSTATUS in the bridge's wait
+      $display("%t core reset in the fabric wait", $realtime);
+      core_reset_in_fabric_wait();
+
       // A last burst decodes normally
       send_case("len49");
       wait_outputs(burst_budget(128, 4), "final burst");
