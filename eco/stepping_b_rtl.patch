Stepping B RTL: range detectors on three top bits, empty_gate tied high

--- a/rtl/precoder/ulmod_precoder_writer.sv
+++ b/rtl/precoder/ulmod_precoder_writer.sv
@@ -133,22 +133,22 @@
   logic [3:0] flags;
 
   ulmod_range_det u_det_low_re (
-    .top  (wr_data[31:30]),
+    .top  (wr_data[31:29]),
     .over (flags[0])
   );
 
   ulmod_range_det u_det_low_im (
-    .top  (wr_data[15:14]),
+    .top  (wr_data[15:13]),
     .over (flags[1])
   );
 
   ulmod_range_det u_det_high_re (
-    .top  (wr_data[63:62]),
+    .top  (wr_data[63:61]),
     .over (flags[2])
   );
 
   ulmod_range_det u_det_high_im (
-    .top  (wr_data[47:46]),
+    .top  (wr_data[47:45]),
     .over (flags[3])
   );
 
--- a/rtl/precoder/ulmod_range_det.sv
+++ b/rtl/precoder/ulmod_range_det.sv
@@ -4,11 +4,23 @@
 // ============================================================================
 
 module ulmod_range_det (
-  input  logic [1:0] top,
+  input  logic [2:0] top,
   output logic       over
 );
 
+  logic upper_differ;
+  logic bit13_n;
+  logic lower_differ;
+  logic either_n;
+
   // Bits 15 and 14 differ: at least half of full scale
-  assign over = top[1] ^ top[0];
+  assign upper_differ = top[2] ^ top[1];
+
+  // Or bits 14 and 13 differ: at least a quarter. These are the gates of one
+  // spare group (inverter, MUX2, NOR2, inverter) as the metal change wires them.
+  assign bit13_n      = ~top[0];
+  assign lower_differ = top[1] ? bit13_n : top[0];
+  assign either_n     = ~(upper_differ | lower_differ);
+  assign over         = ~either_n;
 
 endmodule
--- a/rtl/sched/ulmod_sched_desc.sv
+++ b/rtl/sched/ulmod_sched_desc.sv
@@ -108,12 +108,12 @@
   // Stepping B reads symbol_empty at the active gate
   assign symbol_empty = (symbol_class == KIND_NONE);
 
-  // Stepping A ties empty_gate low; stepping B moves it to a high tie,
-  // which clears active (and both clock enables) for an empty symbol
+  // Stepping B ties empty_gate high, which clears active (and both clock
+  // enables) for an empty symbol
   ulmod_sched_active u_active (
     .subframe_tx  (act_tx & running),
     .symbol_empty (symbol_empty),
-    .empty_gate   (1'b0),
+    .empty_gate   (1'b1),
     .active       (symbol_active)
   );
 
