diff --git a/design.json b/design.json
index 8ebcb01..6514d07 100644
--- a/design.json
+++ b/design.json
@@ -33,9 +33,10 @@
     "seconds": 10,
     "timescale": "1ns/1ps",
     "plusargs": ["+test=workload", "+test=latency", "+test=hazards", "+test=backpressure",
-                 "+test=windows", "+test=special", "+test=core_reset", "+test=ring_reset",
-                 "+test=ring", "+test=drain", "+test=hazards,windows +seed=2",
-                 "+test=beat_two_ends,beat_valid_above,beat_padding_end,beat_error_resets"]
+                 "+test=windows", "+test=special,drain", "+test=core_reset", "+test=ring_reset",
+                 "+test=ring", "+test=hazards,windows +seed=2",
+                 "+test=beat_two_ends,beat_valid_above,beat_padding_end,beat_error_resets",
+                 "+test=beat_flags,fabric_padding,revision"]
   },
   "spec": "doc/spec.rst",
   "model": "model/engine.py",
