diff --git a/tests/unit/shredder/run.sh b/tests/unit/shredder/run.sh
index e837239..4df2a97 100755
--- a/tests/unit/shredder/run.sh
+++ b/tests/unit/shredder/run.sh
@@ -54,6 +54,11 @@ writes() {
     iverilog -g2012 -o "sim_writes_$entries" -P tb_schema_write.SCHEMA_ENTRIES="$entries" "$bench/tb_schema_write.v" $units
     vvp -n "sim_writes_$entries" +dir="writes_${entries}_$seed" +seed="$seed" "$@" > "log_writes_${entries}_$seed.txt"
     grep "^ERROR" "log_writes_${entries}_$seed.txt" | head -n 14 || true
+
+    # Name every trial outside its outcomes
+    sed -n 's/^ERROR: trial \([0-9]*\) gave.*/\1/p' "log_writes_${entries}_$seed.txt" | while read -r number; do
+        grep "^trial $number:" "writes_${entries}_$seed.txt" | sed 's/^/failed /'
+    done
     grep "^PASS\|^FAIL" "log_writes_${entries}_$seed.txt" || true
     grep -q "^PASS" "log_writes_${entries}_$seed.txt" || failed=1
 }
diff --git a/tests/unit/shredder/schema_write.py b/tests/unit/shredder/schema_write.py
index 6d3b07b..6fc1ecb 100644
--- a/tests/unit/shredder/schema_write.py
+++ b/tests/unit/shredder/schema_write.py
@@ -2,13 +2,12 @@
 """Schema writes that meet a record in flight, with every outcome that a token boundary allows."""
 
 import argparse
-import itertools
 import os
 import random
 import sys
 
-from shred_model import (EV_DROP, EV_RECORD, EV_RECORD_END, ROOT, Obj, Schema, Shredder, Stimulus,
-                         crc32c, random_object, random_schema)
+from shred_model import (EV_ARRAY, EV_DROP, EV_OBJECT, EV_RECORD, EV_RECORD_END, MASK64, ROOT, Obj, Schema,
+                         Shredder, Stimulus, crc32c, random_object, random_schema)
 
 
 class Raw:
@@ -72,10 +71,10 @@ class Trial:
         self.writes.append((offset, index, word, data))
         self.anchors.append(None)
 
-    def write_held(self, event, offset, index, word, data):
-        """Write while the input waits before the event, so that the write falls at that boundary alone."""
+    def write_held(self, event, offset, index, word, data, cycles=300):
+        """Write while the input waits before the event, so that no earlier boundary takes the write."""
         if event not in [place for place, _ in self.holds]:
-            self.holds.append((event, 300))
+            self.holds.append((event, cycles))
             self.holds.sort()
         self.writes.append((offset, index, word, data))
         self.anchors.append(event)
@@ -118,20 +117,44 @@ class Trial:
                 changes.append(n)
         return changes
 
-    def outcomes(self):
-        # Take the writes in order, each at one token boundary, or at its own where the input waits for it
-        changes = [n for n in self.effective() if self.anchors[n] is None]
+    def record_end(self, boundary):
+        """The boundary after the last event of the record in flight at this boundary."""
+        if boundary == 0 or self.events[boundary - 1].kind in (EV_RECORD_END, EV_DROP):
+            return boundary
+        for position in range(boundary, len(self.events)):
+            if self.events[position].kind in (EV_RECORD_END, EV_DROP):
+                return position + 1
+        return len(self.events)
+
+    def placements(self):
+        """Place the writes in order, each at one token boundary.
+
+        A held write may fall at its own boundary or at any later one of its
+        record. A write that changes nothing goes with the write before it."""
+        changes = self.effective()
         last = len(self.events) if self.latest is None else self.latest
-        boundaries = range(last + 1)
-        results = []
-        for chosen in itertools.combinations_with_replacement(boundaries, len(changes)):
-            places = [0 if anchor is None else anchor for anchor in self.anchors]
-            for n, place in zip(changes, chosen):
-                places[n] = place
-            beats = self.run(places)
-            if beats not in results:
-                results.append(beats)
-        return results
+
+        def extend(n, floor):
+            if n == len(self.writes):
+                yield []
+                return
+            anchor = self.anchors[n]
+            if anchor is None:
+                lower, upper = floor, last
+            else:
+                lower, upper = max(floor, anchor), self.record_end(anchor)
+            choices = range(lower, upper + 1) if n in changes else [lower]
+            for place in choices:
+                for rest in extend(n + 1, place):
+                    yield [place] + rest
+
+        return extend(0, 0)
+
+    def outcomes(self):
+        results = {}
+        for places in self.placements():
+            results.setdefault(self.run(places), None)
+        return list(results)
 
     def save(self, path):
         outcomes = self.outcomes()
@@ -155,6 +178,54 @@ class Trial:
         return len(outcomes)
 
 
+class TypedTrial(Trial):
+    """A trial whose outcomes are typed from the rules of Interface, Shredding, not taken from the model.
+
+    The model keeps an open container's state from its start, so it would
+    allow the mixes of two tables that these trials look for."""
+
+    def __init__(self, size, rng):
+        super().__init__(size, rng)
+        self.typed = []
+        self.mixed = []
+
+    def from_boundary(self, boundary, beats):
+        """Give the beats of a write taking effect at this boundary or later, up to the next one given."""
+        self.typed.append((boundary, (RESTART,) + tuple(beats) + (COMMIT,)))
+        self.typed.sort()
+
+    def never(self, beats):
+        self.mixed.append((RESTART,) + tuple(beats) + (COMMIT,))
+
+    def outcomes(self):
+        results = []
+        for (place,) in self.placements():
+            beats = [typed for boundary, typed in self.typed if boundary <= place][-1]
+            if beats not in results:
+                results.append(beats)
+
+        # Refuse a list that allows a mix of the two tables
+        for beats in self.mixed:
+            if beats in results:
+                raise AssertionError("%s allows a mixed outcome" % self.label)
+        return results
+
+
+RESTART = (63, 2, 0x0001, 1, 0)
+COMMIT = (63, 1, 0x0001, 1, 0)
+
+
+def value_beat(column, rep, definition, value):
+    return (column, (rep << 6) | definition, 0x00FF, 1, value & MASK64)
+
+
+def null_beat(*entries):
+    data = 0
+    for k, (column, rep, definition) in enumerate(entries):
+        data |= ((column << 12) | (rep << 6) | definition) << (18 * k)
+    return (62, len(entries), 0xFFFF, 1, data)
+
+
 def fields(prefix, count):
     return [(prefix + str(n), n) for n in range(count)]
 
@@ -253,6 +324,79 @@ def nested_trial(size, rng, away, back):
     return trial
 
 
+# Hold the input for the write, the sweep after it and a margin
+def held_write(trial, event, index, data):
+    offset = trial.rng.randint(20, 80)
+    cycles = offset + trial.size * (trial.size + 2) + trial.rng.randint(20, 80)
+    trial.write_held(event, offset, index, 0, data, cycles)
+
+
+# Entry 2 (arr) turns between a leaf array (kind 2) and an array of objects (kind 3) while the array is open
+def array_kind_trial(size, rng, old, new, step):
+    trial = TypedTrial(size, rng)
+    trial.write_setup(2, 0, word0(1, old, 0, ROOT, "arr"))
+    trial.write_setup(2, 1, crc32c(b"arr"))
+    trial.write_setup(9, 0, word0(1, 0, 0, ROOT, "tail"))
+    trial.write_setup(9, 1, crc32c(b"tail"))
+    trial.record(Obj([("pre", 0), ("arr", [4, None, 7]), ("tail", 5)]))
+    first = [event.kind for event in trial.events].index(EV_ARRAY) + 1
+    hold = first + step
+    trial.label = "arr kind %d to %d before event %d" % (old, new, hold)
+    held_write(trial, hold, 2, word0(1, new, 0, ROOT, "arr"))
+
+    # Type the outcome of each boundary from the elements 4, null and 7
+    tail = value_beat(9, 0, 1, 5)
+    leaf_array = [value_beat(2, 0, 2, 4), null_beat((2, 1, 1)), value_beat(2, 1, 2, 7), tail]
+    if old == 2:
+        trial.from_boundary(first, [tail])
+        trial.from_boundary(first + 1, [value_beat(2, 0, 2, 4), tail])
+        trial.from_boundary(first + 2, [value_beat(2, 0, 2, 4), null_beat((2, 1, 1)), tail])
+        trial.from_boundary(first + 3, leaf_array)
+        trial.never([value_beat(2, 0, 2, 4), value_beat(2, 1, 2, 7), tail])
+    else:
+        trial.from_boundary(first, leaf_array)
+        trial.from_boundary(first + 1, [null_beat((2, 0, 1)), value_beat(2, 1, 2, 7), tail])
+        trial.from_boundary(first + 2, [value_beat(2, 0, 2, 7), tail])
+
+        # Column 2 is a leaf under the root at the root's close, and received nothing
+        trial.from_boundary(first + 3, [tail, null_beat((2, 0, 0))])
+        trial.from_boundary(len(trial.events), [tail])
+        trial.never([null_beat((2, 1, 1)), null_beat((2, 1, 1)), tail])
+    return trial
+
+
+# Entry 2 (obj) turns between an object (kind 1) and a leaf (kind 0) while obj is open
+def object_kind_trial(size, rng, old, new, step):
+    trial = TypedTrial(size, rng)
+    trial.write_setup(2, 0, word0(1, old, 0, ROOT, "obj"))
+    trial.write_setup(2, 1, crc32c(b"obj"))
+    trial.write_setup(5, 0, word0(1, 0, 0, 2, "y"))
+    trial.write_setup(5, 1, crc32c(b"y"))
+    trial.write_setup(9, 0, word0(1, 0, 0, ROOT, "tail"))
+    trial.write_setup(9, 1, crc32c(b"tail"))
+    trial.record(Obj([("pre", 0), ("obj", Obj([("y", 1)])), ("tail", 5)]))
+    key = [event.kind for event in trial.events].index(EV_OBJECT) + 1
+    close = key + 2
+    hold = key + step
+    trial.label = "obj kind %d to %d before event %d" % (old, new, hold)
+    held_write(trial, hold, 2, word0(1, new, 0, ROOT, "obj"))
+
+    # Match a value after the write again under the new table, although its key came before
+    tail = value_beat(9, 0, 1, 5)
+    value = value_beat(5, 0, 2, 1)
+    if old == 1:
+        trial.from_boundary(key, [tail, null_beat((2, 0, 0))])
+        trial.from_boundary(close, [value, tail, null_beat((2, 0, 0))])
+        trial.from_boundary(len(trial.events), [value, tail])
+        trial.never([value, null_beat((2, 0, 1)), tail])
+    else:
+        trial.from_boundary(key, [value, tail])
+        trial.from_boundary(close, [null_beat((5, 0, 1)), tail])
+        trial.from_boundary(close + 1, [tail, null_beat((5, 0, 0))])
+        trial.from_boundary(len(trial.events), [tail, null_beat((2, 0, 0))])
+    return trial
+
+
 # One random single-word write while random records run
 def random_trial(size, rng):
     trial = Trial(size, rng)
@@ -314,6 +458,12 @@ def main():
         for away in range(1, last + 1):
             for back in range(away, last + 1):
                 trials.append(make(args.entries, rng, away, back))
+    for old, new in ((2, 3), (3, 2)):
+        for step in range(4):
+            trials.append(array_kind_trial(args.entries, rng, old, new, step))
+    for old, new in ((1, 0), (0, 1)):
+        for step in range(3):
+            trials.append(object_kind_trial(args.entries, rng, old, new, step))
     for n, trial in enumerate(trials):
         outcomes = trial.save(os.path.join(args.out, "trial_%d.txt" % n))
         print("trial %d: %s, %d events, %d allowed outcomes" % (n, trial.label, len(trial.events), outcomes))
