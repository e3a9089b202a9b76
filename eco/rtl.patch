# Release 1.3: DROPS saturates at 0xFFFF in place of wrapping (register file)
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -48,6 +48,7 @@
   logic        table_write;
   logic [15:0] bursts;
   logic [15:0] drops;
+  logic [16:0] drops_sum;
   logic [31:0] read_value;
   logic        hold;
 
@@ -128,14 +129,16 @@
     end
   end
 
-  // Count bursts and drops
+  // Count bursts and drops: BURSTS wraps, DROPS saturates at 0xFFFF (release 1.3)
+  assign drops_sum = {1'b0, drops} + {15'd0, drops_counted};
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       bursts <= 16'd0;
       drops <= 16'd0;
     end else begin
       bursts <= bursts + {15'd0, burst_counted};
-      drops <= drops + {14'd0, drops_counted};
+      drops <= drops_sum[15:0] | {16{drops_sum[16]}};
     end
   end
 
