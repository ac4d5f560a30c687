Stepping B bench runs: the stepping A suite with stepping B's expected words, and the direct case

--- a/design.json
+++ b/design.json
@@ -94,17 +94,18 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=sizes",
-      "+test=strobe_shift",
-      "+test=strobe_flush",
-      "+test=data_errors",
-      "+test=shorten",
-      "+test=pending",
-      "+test=twiddle_pause",
-      "+test=reset_core",
-      "+test=reset_sample",
-      "+test=reset_both"
+      "+test=stepping_b_workload",
+      "+test=stepping_b_sizes",
+      "+test=stepping_b_strobe_shift",
+      "+test=stepping_b_strobe_flush",
+      "+test=stepping_b_data_errors",
+      "+test=stepping_b_shorten",
+      "+test=stepping_b_pending",
+      "+test=stepping_b_twiddle_pause",
+      "+test=stepping_b_reset_core",
+      "+test=stepping_b_reset_sample",
+      "+test=stepping_b_reset_both",
+      "+test=stepping_b_direct"
     ]
   },
   "spec": "doc/spec.rst",
