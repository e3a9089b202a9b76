--- a/rtl/ahb_bridge.sv
+++ b/rtl/ahb_bridge.sv
@@ -51,6 +51,7 @@
   logic       core_reset_seen;
   logic       may_raise;
   logic       must_refuse;
+  logic       ready_sampled;
   logic       raise;
   logic [4:0] transfer_index;
   logic       transfer_write;
@@ -108,6 +109,8 @@
   // Raise only after the previous acknowledge has fallen
   assign may_raise = window_done && ready_seen && !acknowledge_seen;
   assign must_refuse = window_done && !ready_seen;
+  // The core_ready synchronizer holds real samples from the third cycle after the bridge's reset on
+  assign ready_sampled = window_count[4:1] != 4'd0;
   assign refuse_now = transfer_bad || (!address_fstatus && must_refuse);
   assign raise = may_raise && !must_refuse && (state == WAIT || (state == DECODE && !transfer_fstatus));
 
@@ -192,11 +195,12 @@
     end
   end
 
-  // Set CORE_RESET when core_ready is seen low, clear it on a write of one
+  // Set CORE_RESET whenever core_ready is seen low, inside the wait after the bridge's reset too, and clear it on a
+  // write of one
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       core_reset_seen <= 1'b1;
-    end else if (must_refuse) begin
+    end else if (ready_sampled && !ready_seen) begin
       core_reset_seen <= 1'b1;
     end else if (state == DECODE && transfer_fstatus && transfer_write && hwdata[0]) begin
       core_reset_seen <= 1'b0;
