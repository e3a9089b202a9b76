--- a/rtl/ahb_bridge.sv
+++ b/rtl/ahb_bridge.sv
@@ -37,7 +37,7 @@
   state_t     state;
   logic       acknowledge_seen;
   logic       ready_seen;
-  logic [3:0] window_count;
+  logic [4:0] window_count;
   logic       window_done;
   logic       capture;
   logic       address_core;
@@ -51,6 +51,9 @@
   logic       core_reset_seen;
   logic       may_raise;
   logic       must_refuse;
+  logic       raise;
+  logic [4:0] transfer_index;
+  logic       transfer_write;
 
   sync_cell #(.WIDTH(1)) u_acknowledge_sync (
     .clk      (clk),
@@ -66,16 +69,17 @@
     .data_out (ready_seen)
   );
 
-  // Raise no request for eight cycles after a reset
+  // Raise no request for 16 cycles after a reset, so that the acknowledge of a request that the reset cut is seen
+  // before the next request rises
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      window_count <= 4'd0;
+      window_count <= 5'd0;
     end else if (!window_done) begin
-      window_count <= window_count + 4'd1;
+      window_count <= window_count + 5'd1;
     end
   end
 
-  assign window_done = window_count[3];
+  assign window_done = window_count[4];
 
   // Decode the address phase
   assign capture = hsel && htrans[1] && hready && hreadyout;
@@ -86,14 +90,17 @@
   assign address_bad = haddr[1:0] != 2'd0 || !(address_core || address_fstatus || address_table);
   assign transfer_bad = address_bad || hsize != 3'd2 || (hwrite && address_read_only);
 
-  // Hold the transfer for the crossing
+  // Keep the captured transfer apart from the held bits, which change only on the edge that raises the request: the
+  // core can still perform a request that a reset cut, with the held bits as they are then
   always_ff @(posedge clk) begin
     if (capture) begin
-      register_index <= {address_table, haddr[5:2]};
-      register_write <= hwrite;
+      transfer_index <= {address_table, haddr[5:2]};
+      transfer_write <= hwrite;
       transfer_fstatus <= address_fstatus;
     end
-    if (state == DECODE) begin
+    if (raise) begin
+      register_index <= transfer_index;
+      register_write <= transfer_write;
       register_write_data <= hwdata;
     end
   end
@@ -102,6 +109,7 @@
   assign may_raise = window_done && ready_seen && !acknowledge_seen;
   assign must_refuse = window_done && !ready_seen;
   assign refuse_now = transfer_bad || (!address_fstatus && must_refuse);
+  assign raise = may_raise && !must_refuse && (state == WAIT || (state == DECODE && !transfer_fstatus));
 
   // Run the transfer
   always_ff @(posedge clk or negedge rst_n) begin
@@ -135,7 +143,7 @@
             state <= ERROR_FIRST;
           end else if (transfer_fstatus) begin
             hreadyout <= 1'b1;
-            hrdata <= register_write ? 32'd0 : {31'd0, core_reset_seen};
+            hrdata <= transfer_write ? 32'd0 : {31'd0, core_reset_seen};
             state <= IDLE;
           end else if (may_raise) begin
             request <= 1'b1;
@@ -190,7 +198,7 @@
       core_reset_seen <= 1'b1;
     end else if (must_refuse) begin
       core_reset_seen <= 1'b1;
-    end else if (state == DECODE && transfer_fstatus && register_write && hwdata[0]) begin
+    end else if (state == DECODE && transfer_fstatus && transfer_write && hwdata[0]) begin
       core_reset_seen <= 1'b0;
     end
   end
