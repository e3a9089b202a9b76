--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -51,6 +51,8 @@
   logic [16:0] drops_sum;
   logic [31:0] read_value;
   logic        hold;
+  logic        status_read;
+  logic        dropped;
 
   sync_cell #(.WIDTH(1)) u_request_sync (
     .clk      (clk),
@@ -98,7 +100,7 @@
       case (register_index)
         CTRL: read_value = {31'd0, hold};
         ITER: read_value = {28'd0, iterations};
-        STATUS: read_value = {29'd0, hold && !loading, loading, busy};
+        STATUS: read_value = {28'd0, dropped, hold && !loading, loading, busy};
         BURSTS: read_value = {16'd0, bursts};
         DROPS: read_value = {16'd0, drops};
         default: read_value = 32'd0;
@@ -142,6 +144,19 @@
     end
   end
 
+  // Flag drops since the last STATUS read (release 1.6); a drop in the cycle of the read wins
+  assign status_read = access && !register_write && register_index == STATUS;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      dropped <= 1'b0;
+    end else if (drops_counted != 2'd0) begin
+      dropped <= 1'b1;
+    end else if (status_read) begin
+      dropped <= 1'b0;
+    end
+  end
+
   // Write the waveform table through one clock gate an entry
   for (genvar entry = 0; entry < 16; entry++) begin : g_entry
     logic        entry_clock;
