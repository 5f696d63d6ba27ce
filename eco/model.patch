--- a/model/notes.rst
+++ b/model/notes.rst
@@ -54,6 +54,15 @@
 * **Overflow.** The specification states that the lane accumulators fit 32
   bits and the filter sum 34 bits. The model raises an error instead of
   wrapping if either is exceeded.
+* **Failed-element mask.** ``expected_lines()`` takes the mask writes as
+  (cycle, address, word), with the cycle of the 56th ``spi_sck`` edge on bus
+  A's count, or ``None`` for a write before the first phase-3 frame. Each
+  group takes both words as written before its first phase-3 sample on
+  either bus, and its masked elements are shaded to (0, 0). The model does
+  not time the bank write port, so it refuses a write from 4 cycles before a
+  group's first phase-3 sample to 8 cycles after its completion, the guards
+  of the specification's section on the mask. A write outside the guards
+  never splits a group.
 
 Results worth knowing
 ---------------------
--- a/model/simcoe_model.py
+++ b/model/simcoe_model.py
@@ -14,9 +14,11 @@
 TABLE_AMPLITUDE = 2047
 SHADING_WORD = 0
 SLOPE_WORD = 64
+MASK_ADDRESS = 0x00A              # ELEMENT_MASK word 0, word 1 follows
 
 # Triggers this close to a sample completion (adc_clk cycles of bus A) race
 # the capture pipeline, so the model refuses them instead of guessing.
+# Mask writes keep the same distances from a group's phase-3 frames.
 TRIGGER_GUARD_BEFORE = 4
 TRIGGER_GUARD_AFTER = 8
 
@@ -72,6 +74,7 @@
     frames_a = len(adc_a) // BUS_ELEMENTS
     frames_b = len(adc_b) // BUS_ELEMENTS
     raw = {}
+    first_cycle = {}
     last_cycle = {}
 
     def place(frame, first_element, words, end_cycle):
@@ -80,6 +83,7 @@
         for offset, word in enumerate(words):
             store[first_element + offset][phase] = word
         if phase == FRAMES_PER_GROUP - 1:
+            first_cycle.setdefault(group, []).append(end_cycle - BUS_ELEMENTS + 1)
             last_cycle.setdefault(group, []).append(end_cycle)
 
     # bus A frames
@@ -103,7 +107,8 @@
         samples = None
         if defined:
             samples = [(-2 * x[2], x[1] - x[3]) for x in store]
-        groups.append({"group": group, "complete": max(last_cycle[group]), "samples": samples})
+        groups.append({"group": group, "first": min(first_cycle[group]), "complete": max(last_cycle[group]),
+                       "samples": samples})
     return groups
 
 
@@ -112,14 +117,43 @@
     return (value * weight + 32768) >> 16
 
 
-def shade_group(samples, coef):
+def shade_group(samples, coef, mask=0):
     shaded = []
     for element, (i_value, q_value) in enumerate(samples):
         weight = field(coef[SHADING_WORD + element], 16)
-        shaded.append((shade(i_value, weight), shade(q_value, weight)))
+        if mask >> element & 1:
+            shaded.append((0, 0))
+        else:
+            shaded.append((shade(i_value, weight), shade(q_value, weight)))
     return shaded
 
 
+# FAILED-ELEMENT MASK
+# A write is (cycle, address, word), with the cycle of its 56th spi_sck edge
+# on bus A's count, or None for one before the first phase-3 frame.
+def mask_schedule(groups, writes):
+    ordered = sorted(writes, key=lambda write: -1 if write[0] is None else write[0])
+    for cycle, address, _ in ordered:
+        if address not in (MASK_ADDRESS, MASK_ADDRESS + 1):
+            raise ValueError("write to 0x%03x is not a mask write" % address)
+        if cycle is None:
+            continue
+        for entry in groups:
+            if entry["first"] - TRIGGER_GUARD_BEFORE <= cycle <= entry["complete"] + TRIGGER_GUARD_AFTER:
+                raise ValueError("mask write at cycle %d races the phase-3 frame of group %d"
+                                 % (cycle, entry["group"]))
+
+    # Each group takes the words as written before its first phase-3 sample.
+    masks = {}
+    for entry in groups:
+        words = [0, 0]
+        for cycle, address, word in ordered:
+            if cycle is None or cycle < entry["first"]:
+                words[address - MASK_ADDRESS] = field(word, 32)
+        masks[entry["group"]] = words[1] << 32 | words[0]
+    return masks
+
+
 def snapshot_word(i_value, q_value):
     return (field(i_value, 16) << 16) | field(q_value, 16)
 
@@ -267,14 +301,15 @@
     return sext(coef[SLOPE_WORD + beam], 16)
 
 
-def expected_lines(adc_a, adc_b, skew, coef, taps, windows, tables=TABLES):
+def expected_lines(adc_a, adc_b, skew, coef, taps, windows, tables=TABLES, mask_writes=()):
     groups = capture(adc_a, adc_b, skew)
     schedule, _ = line_schedule(groups, windows)
+    masks = mask_schedule(groups, mask_writes)
 
     shaded = {}
     for entry in groups:
         if entry["samples"] is not None:
-            shaded[entry["group"]] = shade_group(entry["samples"], coef)
+            shaded[entry["group"]] = shade_group(entry["samples"], coef, masks[entry["group"]])
 
     results = {}
     lines = []
