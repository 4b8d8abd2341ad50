diff -ruN a/model/naiad_model/receiver.py b/model/naiad_model/receiver.py
--- a/model/naiad_model/receiver.py
+++ b/model/naiad_model/receiver.py
@@ -7,7 +7,7 @@
 from .transform import fft256, ifft256
 from .volterra import VolterraFilter, kernel_terms
 
-ID_VALUE = 0x4E520100
+ID_VALUE = 0x4E520101
 
 CTRL = 0x008
 STATUS = 0x00C
@@ -29,6 +29,7 @@
 STATUS_SOFT_OVERFLOW = 1 << 1
 STATUS_WEIGHTS_LATE = 1 << 2
 STATUS_RLS_REINIT = 1 << 3
+STATUS_RLS_LIMITED = 1 << 4
 STATUS_COMMIT_PENDING = 1 << 8
 
 
@@ -98,7 +99,7 @@
                 self.rls.reset()
             return True
         if address == STATUS:
-            self.status &= ~(data & 0xF)
+            self.status &= ~(data & 0x1F)
             return True
         if address in (FRAME_SYMBOLS, THRESHOLD, REPORT_SYMBOLS):
             self.registers[address] = data & 0xFF
@@ -228,4 +229,6 @@
                     self.status |= STATUS_RLS_REINIT
                 else:
                     self.counters[RLS_UPDATES] += 1
+                    if result["limited"]:
+                        self.status |= STATUS_RLS_LIMITED
             self.filter.offer(self.rls.snapshot(), tag.window_count + rls.APPLY_DELAY)
diff -ruN a/model/tests/test_model.py b/model/tests/test_model.py
--- a/model/tests/test_model.py
+++ b/model/tests/test_model.py
@@ -8,8 +8,9 @@
 
 from naiad_model import carrier, channel, fixed, rls, tables, transform
 from naiad_model.link import Link, score
-from naiad_model.receiver import (Receiver, BIT_TABLE, CTRL, FRAME_SYMBOLS, FRAMES_FOUND, RLS_LAMBDA,
-                                  STATUS, STATUS_RLS_REINIT, STATUS_SPACING_ERROR, TABLE_COMMIT)
+from naiad_model.receiver import (Receiver, BIT_TABLE, CTRL, FRAME_SYMBOLS, FRAMES_FOUND, ID_VALUE, RLS_LAMBDA,
+                                  RLS_UPDATES, STATUS, STATUS_RLS_LIMITED, STATUS_RLS_REINIT,
+                                  STATUS_SPACING_ERROR, TABLE_COMMIT)
 from naiad_model.stimulus import Case
 
 
@@ -140,7 +141,9 @@
         model = receive(link, table, 32, ctrl=ctrl)
         energies = score(link, model.symbols, [0])["energies"]
         results[ctrl] = 10 * math.log10(sum(energies[32:]) / len(energies[32:]))
+        assert model.read(STATUS) & STATUS_RLS_LIMITED == 0
     assert results[0x3] < results[0x1] - 1.0
+    assert model.read(RLS_UPDATES) > 0
 
 
 def test_dropped_frame_counts():
@@ -180,6 +183,13 @@
     assert sum(u["limited"] for u in updates) > 0
     assert max(diagonals) <= bound
 
+    # Check that the limited updates leave STATUS.RLS_LIMITED set until a write of 1 to bit 4
+    assert model.read(STATUS) & STATUS_RLS_LIMITED
+    model.write(STATUS, 0xFFFFFFEF)
+    assert model.read(STATUS) & STATUS_RLS_LIMITED
+    model.write(STATUS, STATUS_RLS_LIMITED)
+    assert model.read(STATUS) & STATUS_RLS_LIMITED == 0
+
     # Check that the frame after the fade decodes
     frame = link.frames.index(last)
     figures = score(link, [r for r in records if r["frame"] == frame], [0])
@@ -187,6 +197,15 @@
     assert figures["errors"] <= 1e-3 * figures["bits"]
 
 
+def test_identifier_and_status_after_core_reset():
+    model = Receiver(12)
+    assert model.read(0x000) == ID_VALUE == 0x4E520101
+    model.status = STATUS_RLS_LIMITED | STATUS_RLS_REINIT
+    model.core_reset()
+    assert model.read(STATUS) == 0
+    assert model.read(0x000) == ID_VALUE
+
+
 def passband_gain(weights):
     """Return the mean magnitude over bins 4..127 of the filter's linear part."""
     taps = {1: weights[0], 2: weights[1], 3: weights[2], 4: weights[3], 5: weights[4]}
