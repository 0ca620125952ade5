diff --git a/design.json b/design.json
index 5f00aa8..8ebcb01 100644
--- a/design.json
+++ b/design.json
@@ -34,7 +34,8 @@
     "timescale": "1ns/1ps",
     "plusargs": ["+test=workload", "+test=latency", "+test=hazards", "+test=backpressure",
                  "+test=windows", "+test=special", "+test=core_reset", "+test=ring_reset",
-                 "+test=ring", "+test=drain", "+test=hazards +seed=2", "+test=windows +seed=2"]
+                 "+test=ring", "+test=drain", "+test=hazards,windows +seed=2",
+                 "+test=beat_two_ends,beat_valid_above,beat_padding_end,beat_error_resets"]
   },
   "spec": "doc/spec.rst",
   "model": "model/engine.py",
