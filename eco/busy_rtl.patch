--- a/rtl/demod_slice.sv
+++ b/rtl/demod_slice.sv
@@ -58,6 +58,7 @@
   logic              burst_loaded;
   logic [10:0]       burst_length;
   logic              loading;
+  logic              discarding;
   logic              buffer_full;
   logic              burst_counted;
   logic [1:0]        drops_counted;
@@ -170,6 +171,7 @@
     .burst_loaded         (burst_loaded),
     .burst_length         (burst_length),
     .loading              (loading),
+    .discarding           (discarding),
     .buffer_full          (buffer_full),
     .burst_counted        (burst_counted),
     .drops_counted        (drops_counted)
@@ -182,6 +184,7 @@
     .burst_length      (burst_length),
     .iteration_setting (iteration_setting),
     .loading           (loading),
+    .discarding        (discarding),
     .buffer_full       (buffer_full),
     .sample_release    (sample_release),
     .demod_start       (demod_start),
--- a/rtl/input_buffer.sv
+++ b/rtl/input_buffer.sv
@@ -20,6 +20,7 @@
   output logic        burst_loaded,
   output logic [10:0] burst_length,
   output              loading,
+  output              discarding,
   output              buffer_full,
   output logic        burst_counted,
   output logic [1:0]  drops_counted
@@ -177,6 +178,7 @@
 
   assign smp_ready = ready;
   assign loading = load;
+  assign discarding = discard;
   assign buffer_full = full;
 
 endmodule
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -8,6 +8,7 @@
   input        [10:0] burst_length,
   input        [3:0]  iteration_setting,
   input               loading,
+  input               discarding,
   input               buffer_full,
   output logic        sample_release,
 
@@ -103,6 +104,7 @@
     end
   end
 
-  assign busy = loading || buffer_full || pending || state != IDLE;
+  // Busy also while the buffer discards, since a first beat can still start a burst there
+  assign busy = loading || discarding || buffer_full || pending || state != IDLE;
 
 endmodule
