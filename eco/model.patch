diff --git a/model/engine.py b/model/engine.py
index fb1ef47..64f172f 100644
--- a/model/engine.py
+++ b/model/engine.py
@@ -20,6 +20,14 @@ END_OF_BLOCK = 49
 ENTRY_VALID  = 50
 RESERVED_LSB = 51
 
+# STATUS fields
+COUNT_MASK         = 0xFFFF
+STATE_LSB          = 16
+STATE_ACCUMULATING = 1
+BEAT_ERROR         = 19
+DRAINED_LSB        = 20
+DRAINED_MASK       = 0xFFF
+
 
 class CaseError(ValueError):
     pass
@@ -68,6 +76,16 @@ def make_x_beats(window):
     return [window[2 * j] | (window[2 * j + 1] << 32) for j in range(X_BEATS)]
 
 
+def beat_is_bad(entries):
+    # an entry above the lowest end-of-block entry is not padding
+    ended = False
+    for entry in entries:
+        if ended and (entry["valid"] or entry["end"]):
+            return True
+        ended = ended or bool(entry["end"])
+    return False
+
+
 def x_windows(x_beats):
     if len(x_beats) % X_BEATS:
         raise CaseError("x beats are not a whole number of windows")
@@ -96,6 +114,11 @@ class Engine:
         self.row_block = 0
         self.drained = []
         self.products = [[] for _ in range(ROWS_PER_BLOCK)]
+        self.started = False
+        self.count_in_use = 1
+        self.row_blocks_drained = 0
+        self.beat_error = False
+        self.bad_beats = 0
 
     def count(self):
         if self.row_block >= len(self.counts):
@@ -111,28 +134,33 @@ class Engine:
         return self.windows[self.column_block]
 
     def accept(self, beat):
-        ended = False
-        for lane, entry in enumerate(beat_entries(beat)):
+        entries = beat_entries(beat)
+        for lane, entry in enumerate(entries):
             if entry["reserved"]:
                 raise CaseError(f"reserved bits set in lane {lane}")
 
-            # entries above the end of block must be padding
-            if ended:
-                if entry["valid"] or entry["end"]:
-                    raise CaseError(f"lane {lane} follows the end of block")
-                continue
+        # A beat that breaks the entry rules sets the flag and is handled like
+        # any other. Every valid entry makes a product with the beat's window,
+        # and the beat ends one column block at most.
+        if beat_is_bad(entries):
+            self.beat_error = True
+            self.bad_beats += 1
 
+        # count latched by the row block's first beat
+        if not self.started:
+            self.started = True
+            if self.row_block < len(self.counts):
+                self.count_in_use = self.counts[self.row_block]
+
+        for entry in entries:
             if entry["valid"]:
                 product = multiply(entry["value"], self.window()[entry["column"]])
                 row = entry["row"]
                 self.sums[row] = add(self.sums[row], product)
                 self.products[row].append(product)
 
-            if entry["end"]:
-                self.window()
-                ended = True
-
-        if ended:
+        if any(entry["end"] for entry in entries):
+            self.window()
             self.end_column_block()
 
     def end_column_block(self):
@@ -151,9 +179,40 @@ class Engine:
         self.products = [[] for _ in range(ROWS_PER_BLOCK)]
         self.blocks_done = 0
         self.row_block += 1
+        self.started = False
+        self.row_blocks_drained = (self.row_blocks_drained + 1) & DRAINED_MASK
 
+    # ------------------------------------------------------------------------
+    # Resets and status
+    # ------------------------------------------------------------------------
 
-def run(beats, x_beats, counts):
+    def core_reset(self):
+        # The row block in progress is dropped, and the fabric sends it again
+        # from its first column block and window.
+        self.column_block -= self.blocks_done
+        self.blocks_done = 0
+        self.sums = [0] * ROWS_PER_BLOCK
+        self.products = [[] for _ in range(ROWS_PER_BLOCK)]
+        self.started = False
+        self.count_in_use = 1
+        self.row_blocks_drained = 0
+        self.beat_error = False
+
+    def ring_reset(self):
+        # The core's status is kept, and the ring shows it again after the
+        # next status transfer.
+        pass
+
+    def status(self):
+        # The settled STATUS word between beats, with no settings transfer
+        # pending (bit 18 low)
+        return ((self.row_blocks_drained << DRAINED_LSB)
+                | (int(self.beat_error) << BEAT_ERROR)
+                | (STATE_ACCUMULATING << STATE_LSB)
+                | (self.count_in_use & COUNT_MASK))
+
+
+def run_engine(beats, x_beats, counts):
     engine = Engine(x_beats, counts)
     for beat in beats:
         engine.accept(beat)
@@ -164,4 +223,11 @@ def run(beats, x_beats, counts):
         raise CaseError(f"{len(engine.windows)} x windows for {engine.column_block} column blocks")
     if engine.row_block != len(engine.counts):
         raise CaseError(f"{len(engine.counts)} counts for {engine.row_block} row blocks")
+    return engine
+
+
+def run(beats, x_beats, counts, bad_beats=0):
+    engine = run_engine(beats, x_beats, counts)
+    if engine.bad_beats != bad_beats:
+        raise CaseError(f"{engine.bad_beats} beats break the entry rules, {bad_beats} expected")
     return engine.drained
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 451a765..45d1723 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -75,6 +75,7 @@ class Case:
         self.beats = []
         self.windows = []
         self.counts = []
+        self.bad_beats = 0
 
     def add_row_block(self, blocks, windows):
         for block in blocks:
@@ -363,8 +364,75 @@ def ring_case():
     return case
 
 
+# ----------------------------------------------------------------------------
+# Beats that break the entry rules
+# ----------------------------------------------------------------------------
+
+# These folders are generated like the others. Each case holds one kind of bad
+# beat, once inside a row block and once at the end of the next. Its y follows
+# the engine's handling, in which every valid entry makes a product with the
+# beat's window and a beat ends one column block at most.
+
+def bad_beat_base(rng, rows, lane):
+    beat = [product_entry(rng, rng.choice(rows)) for _ in range(LANES)]
+    beat[lane] |= END_FLAG
+    return beat
+
+
+def two_ends(rng, rows, lane):
+    beat = bad_beat_base(rng, rows, lane)
+    for upper in range(lane + 1, LANES):
+        beat[upper] = PADDING
+    beat[LANES - 1] = product_entry(rng, rng.choice(rows)) | END_FLAG
+    return beat
+
+
+def valid_above(rng, rows, lane):
+    return bad_beat_base(rng, rows, lane)
+
+
+def padding_end(rng, rows, lane):
+    beat = bad_beat_base(rng, rows, lane)
+    for upper in range(lane + 1, LANES):
+        beat[upper] = PADDING
+    beat[LANES - 1] = END_FLAG
+    return beat
+
+
+def bad_beat_case(name, seed, make_bad):
+    rng = random.Random(seed)
+    case = Case(name)
+    rows = rng.sample(range(ROWS_PER_BLOCK), 8)
+
+    def block(beats, bad_lane=None):
+        beats = [[product_entry(rng, rng.choice(rows)) for _ in range(LANES)] for _ in range(beats)]
+        if bad_lane is None:
+            return end_block(beats)
+        case.bad_beats += 1
+        return beats + [make_bad(rng, rows, bad_lane)]
+
+    # one count throughout, so that a single COL_BLOCKS write serves the case
+    for blocks in ([block(6, 1), block(6), block(4)], [block(5), block(3), block(5, 0)],
+                   [block(2), block(2), block(2)]):
+        case.add_row_block(blocks, [random_window(rng) for _ in blocks])
+    return case
+
+
+def bad_two_ends_case():
+    return bad_beat_case("bad_beat_two_ends", 13, two_ends)
+
+
+def bad_valid_above_case():
+    return bad_beat_case("bad_beat_valid_above", 14, valid_above)
+
+
+def bad_padding_end_case():
+    return bad_beat_case("bad_beat_padding_end", 15, padding_end)
+
+
 ENGINE_CASES = [workload_case, latency_case, hazards_case, ordering_case, windows_case,
-                special_case, random_case, drain_case, ring_case]
+                special_case, random_case, drain_case, ring_case,
+                bad_two_ends_case, bad_valid_above_case, bad_padding_end_case]
 
 
 # ----------------------------------------------------------------------------
@@ -451,7 +519,7 @@ def write_hex(path, digits, words):
 def write_engine_case(folder, case):
     beats = [make_beat(beat) for beat in case.beats]
     x_beats = [word for window in case.windows for word in make_x_beats(window)]
-    drained = run(beats, x_beats, case.counts)
+    drained = run(beats, x_beats, case.counts, case.bad_beats)
 
     if len(case.counts) > SIZE_WORDS - COUNT_WORD:
         raise CaseError("too many row blocks for the size file")
diff --git a/model/test_engine.py b/model/test_engine.py
new file mode 100644
index 0000000..b8d09a7
--- /dev/null
+++ b/model/test_engine.py
@@ -0,0 +1,152 @@
+# ============================================================================
+# test_engine.py : hand-worked beats and STATUS words for the engine model
+# ============================================================================
+
+import sys
+
+from engine import (WINDOW_COLUMNS, CaseError, Engine, beat_entries, beat_is_bad, make_beat,
+                    make_entry, make_x_beats, run)
+
+ONE     = 0x3F800000
+TWO     = 0x40000000
+THREE   = 0x40400000
+FOUR    = 0x40800000
+ELEVEN  = 0x41300000
+
+COLUMN  = 5
+PADDING = make_entry(valid=False)
+END     = make_entry(valid=False, end=True)
+
+
+def window(x):
+    values = [ONE] * WINDOW_COLUMNS
+    values[COLUMN] = x
+    return values
+
+
+def engine(counts, xs):
+    return Engine([word for x in xs for word in make_x_beats(window(x))], counts)
+
+
+def entry(value, row, end=False):
+    return make_entry(value, row, COLUMN, end=end)
+
+
+def row_sum(drained, row):
+    data, _ = drained[row // 4]
+    return (data >> (32 * (row % 4))) & 0xFFFFFFFF
+
+
+# ----------------------------------------------------------------------------
+# Checks
+# ----------------------------------------------------------------------------
+
+def check_detection():
+    good = [
+        [PADDING, entry(ONE, 0, end=True), PADDING, PADDING],
+        [entry(ONE, 0), entry(ONE, 1), entry(ONE, 2), entry(ONE, 3, end=True)],
+        [END, PADDING, PADDING, PADDING],
+        [PADDING] * 4,
+    ]
+    bad = [
+        [entry(ONE, 0, end=True), PADDING, entry(ONE, 0, end=True), PADDING],
+        [entry(ONE, 0, end=True), entry(ONE, 1), PADDING, PADDING],
+        [END, PADDING, PADDING, END],
+        [PADDING, END, PADDING, entry(ONE, 2)],
+    ]
+    errors = []
+    for beat in good:
+        if beat_is_bad(beat_entries(make_beat(beat))):
+            errors.append(f"beat {make_beat(beat):064x} taken as bad")
+    for beat in bad:
+        if not beat_is_bad(beat_entries(make_beat(beat))):
+            errors.append(f"beat {make_beat(beat):064x} not taken as bad")
+    return errors
+
+
+def check_status():
+    model = engine([2, 1], [TWO, THREE, TWO])
+    errors = []
+
+    def expect(word, where):
+        if model.status() != word:
+            errors.append(f"STATUS {model.status():08x} {where}, expected {word:08x}")
+
+    expect(0x00010001, "after reset")
+    model.accept(make_beat([entry(ONE, 0), entry(ONE, 1, end=True), PADDING, PADDING]))
+    expect(0x00010002, "after a good beat")
+
+    # valid entry above the end of block, in the second window
+    model.accept(make_beat([entry(ONE, 0, end=True), entry(TWO, 0), PADDING, PADDING]))
+    expect(0x00190002, "after a bad beat that ends the row block")
+    if row_sum(model.drained, 0) != ELEVEN or row_sum(model.drained, 1) != TWO:
+        errors.append(f"rows 0 and 1 drained as {row_sum(model.drained, 0):08x} "
+                      f"{row_sum(model.drained, 1):08x}, expected {ELEVEN:08x} {TWO:08x}")
+
+    model.ring_reset()
+    expect(0x00190002, "after a ring reset")
+    model.core_reset()
+    expect(0x00010001, "after a core reset")
+    return errors
+
+
+def check_two_ends():
+    model = engine([2], [TWO, THREE])
+    model.accept(make_beat([entry(ONE, 2, end=True), PADDING, entry(ONE, 2, end=True), PADDING]))
+    errors = []
+    if model.blocks_done != 1 or model.drained:
+        errors.append(f"{model.blocks_done} column blocks ended by one beat with two flags")
+    model.accept(make_beat([END, PADDING, PADDING, PADDING]))
+    if len(model.drained) != 256 or row_sum(model.drained, 2) != FOUR:
+        errors.append("row 2 does not drain as 4.0 after the second column block")
+    if not model.beat_error:
+        errors.append("two end-of-block entries leave the flag clear")
+    return errors
+
+
+def check_padding_end():
+    model = engine([1], [TWO])
+    model.accept(make_beat([entry(ONE, 3, end=True), END, PADDING, PADDING]))
+    errors = []
+    if len(model.drained) != 256 or row_sum(model.drained, 3) != TWO:
+        errors.append("row 3 does not drain as 2.0 after one column block")
+    if model.bad_beats != 1:
+        errors.append(f"{model.bad_beats} bad beats counted, expected 1")
+    return errors
+
+
+def check_run_count():
+    beats = [make_beat([entry(ONE, 0, end=True), entry(ONE, 1), PADDING, PADDING])]
+    x_beats = make_x_beats(window(TWO))
+    drained = run(beats, x_beats, [1], bad_beats=1)
+    errors = []
+    if row_sum(drained, 1) != TWO:
+        errors.append("row 1 above the end of block does not drain as 2.0")
+    try:
+        run(beats, x_beats, [1])
+        errors.append("a case with an unexpected bad beat runs")
+    except CaseError:
+        pass
+    return errors
+
+
+CHECKS = [check_detection, check_status, check_two_ends, check_padding_end, check_run_count]
+
+
+def main():
+    failures = 0
+    for check in CHECKS:
+        try:
+            errors = check()
+        except Exception as error:
+            errors = [f"raised {error!r}"]
+        for error in errors:
+            print(f"FAIL {check.__name__}: {error}")
+        failures += bool(errors)
+
+    print(f"{len(CHECKS) - failures} passed, {failures} failed")
+    return 1 if failures else 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
