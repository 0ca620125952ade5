diff --git a/model/engine.py b/model/engine.py
index 64f172f..72961a7 100644
--- a/model/engine.py
+++ b/model/engine.py
@@ -76,11 +76,11 @@ def make_x_beats(window):
     return [window[2 * j] | (window[2 * j + 1] << 32) for j in range(X_BEATS)]
 
 
-def beat_is_bad(entries):
-    # an entry above the lowest end-of-block entry is not padding
+def beat_sets_flag(entries):
+    # a valid entry above the lowest end-of-block entry
     ended = False
     for entry in entries:
-        if ended and (entry["valid"] or entry["end"]):
+        if ended and entry["valid"]:
             return True
         ended = ended or bool(entry["end"])
     return False
@@ -118,7 +118,7 @@ class Engine:
         self.count_in_use = 1
         self.row_blocks_drained = 0
         self.beat_error = False
-        self.bad_beats = 0
+        self.flagged_beats = 0
 
     def count(self):
         if self.row_block >= len(self.counts):
@@ -139,12 +139,12 @@ class Engine:
             if entry["reserved"]:
                 raise CaseError(f"reserved bits set in lane {lane}")
 
-        # A beat that breaks the entry rules sets the flag and is handled like
-        # any other. Every valid entry makes a product with the beat's window,
-        # and the beat ends one column block at most.
-        if beat_is_bad(entries):
+        # Only a valid entry above the lowest end-of-block entry sets the flag.
+        # Every beat is handled alike: every valid entry makes a product with
+        # the beat's window, and the beat ends one column block at most.
+        if beat_sets_flag(entries):
             self.beat_error = True
-            self.bad_beats += 1
+            self.flagged_beats += 1
 
         # count latched by the row block's first beat
         if not self.started:
@@ -226,8 +226,8 @@ def run_engine(beats, x_beats, counts):
     return engine
 
 
-def run(beats, x_beats, counts, bad_beats=0):
+def run(beats, x_beats, counts, flagged_beats=0):
     engine = run_engine(beats, x_beats, counts)
-    if engine.bad_beats != bad_beats:
-        raise CaseError(f"{engine.bad_beats} beats break the entry rules, {bad_beats} expected")
+    if engine.flagged_beats != flagged_beats:
+        raise CaseError(f"{engine.flagged_beats} beats set the beat error flag, {flagged_beats} expected")
     return engine.drained
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 45d1723..e751e2e 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -75,7 +75,7 @@ class Case:
         self.beats = []
         self.windows = []
         self.counts = []
-        self.bad_beats = 0
+        self.flagged_beats = 0
 
     def add_row_block(self, blocks, windows):
         for block in blocks:
@@ -371,7 +371,8 @@ def ring_case():
 # These folders are generated like the others. Each case holds one kind of bad
 # beat, once inside a row block and once at the end of the next. Its y follows
 # the engine's handling, in which every valid entry makes a product with the
-# beat's window and a beat ends one column block at most.
+# beat's window and a beat ends one column block at most. An end-of-block
+# entry with valid low above another leaves the flag clear.
 
 def bad_beat_base(rng, rows, lane):
     beat = [product_entry(rng, rng.choice(rows)) for _ in range(LANES)]
@@ -399,7 +400,7 @@ def padding_end(rng, rows, lane):
     return beat
 
 
-def bad_beat_case(name, seed, make_bad):
+def bad_beat_case(name, seed, make_bad, flagged):
     rng = random.Random(seed)
     case = Case(name)
     rows = rng.sample(range(ROWS_PER_BLOCK), 8)
@@ -408,7 +409,7 @@ def bad_beat_case(name, seed, make_bad):
         beats = [[product_entry(rng, rng.choice(rows)) for _ in range(LANES)] for _ in range(beats)]
         if bad_lane is None:
             return end_block(beats)
-        case.bad_beats += 1
+        case.flagged_beats += int(flagged)
         return beats + [make_bad(rng, rows, bad_lane)]
 
     # one count throughout, so that a single COL_BLOCKS write serves the case
@@ -419,15 +420,15 @@ def bad_beat_case(name, seed, make_bad):
 
 
 def bad_two_ends_case():
-    return bad_beat_case("bad_beat_two_ends", 13, two_ends)
+    return bad_beat_case("bad_beat_two_ends", 13, two_ends, True)
 
 
 def bad_valid_above_case():
-    return bad_beat_case("bad_beat_valid_above", 14, valid_above)
+    return bad_beat_case("bad_beat_valid_above", 14, valid_above, True)
 
 
 def bad_padding_end_case():
-    return bad_beat_case("bad_beat_padding_end", 15, padding_end)
+    return bad_beat_case("bad_beat_padding_end", 15, padding_end, False)
 
 
 ENGINE_CASES = [workload_case, latency_case, hazards_case, ordering_case, windows_case,
@@ -519,7 +520,7 @@ def write_hex(path, digits, words):
 def write_engine_case(folder, case):
     beats = [make_beat(beat) for beat in case.beats]
     x_beats = [word for window in case.windows for word in make_x_beats(window)]
-    drained = run(beats, x_beats, case.counts, case.bad_beats)
+    drained = run(beats, x_beats, case.counts, case.flagged_beats)
 
     if len(case.counts) > SIZE_WORDS - COUNT_WORD:
         raise CaseError("too many row blocks for the size file")
diff --git a/model/test_engine.py b/model/test_engine.py
index b8d09a7..d5dada4 100644
--- a/model/test_engine.py
+++ b/model/test_engine.py
@@ -4,14 +4,15 @@
 
 import sys
 
-from engine import (WINDOW_COLUMNS, CaseError, Engine, beat_entries, beat_is_bad, make_beat,
+from engine import (WINDOW_COLUMNS, CaseError, Engine, beat_entries, beat_sets_flag, make_beat,
                     make_entry, make_x_beats, run)
 
-ONE     = 0x3F800000
-TWO     = 0x40000000
-THREE   = 0x40400000
-FOUR    = 0x40800000
-ELEVEN  = 0x41300000
+ONE      = 0x3F800000
+TWO      = 0x40000000
+THREE    = 0x40400000
+FOUR     = 0x40800000
+ELEVEN   = 0x41300000
+THIRTEEN = 0x41500000
 
 COLUMN  = 5
 PADDING = make_entry(valid=False)
@@ -47,20 +48,22 @@ def check_detection():
         [entry(ONE, 0), entry(ONE, 1), entry(ONE, 2), entry(ONE, 3, end=True)],
         [END, PADDING, PADDING, PADDING],
         [PADDING] * 4,
+        [END, PADDING, PADDING, END],
+        [entry(ONE, 0, end=True), END, END, END],
     ]
     bad = [
         [entry(ONE, 0, end=True), PADDING, entry(ONE, 0, end=True), PADDING],
         [entry(ONE, 0, end=True), entry(ONE, 1), PADDING, PADDING],
-        [END, PADDING, PADDING, END],
         [PADDING, END, PADDING, entry(ONE, 2)],
+        [END, END, PADDING, entry(ONE, 3)],
     ]
     errors = []
     for beat in good:
-        if beat_is_bad(beat_entries(make_beat(beat))):
-            errors.append(f"beat {make_beat(beat):064x} taken as bad")
+        if beat_sets_flag(beat_entries(make_beat(beat))):
+            errors.append(f"beat {make_beat(beat):064x} sets the flag")
     for beat in bad:
-        if not beat_is_bad(beat_entries(make_beat(beat))):
-            errors.append(f"beat {make_beat(beat):064x} not taken as bad")
+        if not beat_sets_flag(beat_entries(make_beat(beat))):
+            errors.append(f"beat {make_beat(beat):064x} leaves the flag clear")
     return errors
 
 
@@ -110,15 +113,42 @@ def check_padding_end():
     errors = []
     if len(model.drained) != 256 or row_sum(model.drained, 3) != TWO:
         errors.append("row 3 does not drain as 2.0 after one column block")
-    if model.bad_beats != 1:
-        errors.append(f"{model.bad_beats} bad beats counted, expected 1")
+    if model.flagged_beats != 0 or model.beat_error:
+        errors.append(f"{model.flagged_beats} beats set the flag, expected none")
+    return errors
+
+
+# Every column block's last beat padded above its end entry with end-of-block
+# entries, as the fabric sends it
+def check_padded_stream():
+    plain = [
+        make_beat([entry(ONE, 0), entry(TWO, 1), entry(ONE, 2, end=True), PADDING]),
+        make_beat([entry(THREE, 1, end=True), PADDING, PADDING, PADDING]),
+    ]
+    padded = [
+        make_beat([entry(ONE, 0), entry(TWO, 1), entry(ONE, 2, end=True), END]),
+        make_beat([entry(THREE, 1, end=True), END, END, END]),
+    ]
+    models = []
+    for beats in (plain, padded):
+        model = engine([2], [TWO, THREE])
+        for beat in beats:
+            model.accept(beat)
+        models.append(model)
+    errors = []
+    if models[1].drained != models[0].drained or len(models[1].drained) != 256:
+        errors.append("the padded stream drains unlike the plain one")
+    if row_sum(models[1].drained, 1) != THIRTEEN:
+        errors.append(f"row 1 drains as {row_sum(models[1].drained, 1):08x}, expected {THIRTEEN:08x}")
+    if models[1].beat_error or models[1].status() != 0x00110002:
+        errors.append(f"STATUS {models[1].status():08x} after the padded stream, expected 00110002")
     return errors
 
 
 def check_run_count():
     beats = [make_beat([entry(ONE, 0, end=True), entry(ONE, 1), PADDING, PADDING])]
     x_beats = make_x_beats(window(TWO))
-    drained = run(beats, x_beats, [1], bad_beats=1)
+    drained = run(beats, x_beats, [1], flagged_beats=1)
     errors = []
     if row_sum(drained, 1) != TWO:
         errors.append("row 1 above the end of block does not drain as 2.0")
@@ -130,7 +160,8 @@ def check_run_count():
     return errors
 
 
-CHECKS = [check_detection, check_status, check_two_ends, check_padding_end, check_run_count]
+CHECKS = [check_detection, check_status, check_two_ends, check_padding_end, check_padded_stream,
+          check_run_count]
 
 
 def main():
