--- a/model/gmel_model.py
+++ b/model/gmel_model.py
@@ -443,11 +443,24 @@
     learn: int = 16
     cfar_k: int = 64
     min_resp: int = 64
+    split: int = 0
+    cfar_k1: int = 64
+    min_resp1: int = 64
+
+    def detector(self, channel):
+        """CFAR factor and smallest response of one channel: channel 1 has
+        its own pair while split is set."""
+        if channel == 1 and self.split:
+            return self.cfar_k1, self.min_resp1
+        return self.cfar_k, self.min_resp
 
 
 FIELD_WIDTHS = {"run": 1, "lead": 1, "single": 1, "marker": 1, "segment": 2,
                 "delay_minus_1": 6, "shift": 3, "learn": 10, "cfar_k": 8,
-                "min_resp": 11}
+                "min_resp": 11, "split": 1, "cfar_k1": 8, "min_resp1": 11}
+
+# ID bits 7:3
+REVISION = 1
 
 # register map addresses
 ID = 0x00
@@ -462,6 +475,8 @@
 TAB_ADDR = 0x0D
 TAB_DATA = 0x0E
 TAB_FILL = 0x0F
+CFAR_K1 = 0x10
+MIN_RESP1 = 0x11
 
 
 @dataclass
@@ -599,7 +614,8 @@
         value &= 0xFFFF
         if address == CTRL:
             self.set_registers(lead=value >> 1 & 1, single=value >> 2 & 1,
-                               marker=value >> 3 & 1, segment=value >> 4 & 3)
+                               marker=value >> 3 & 1, segment=value >> 4 & 3,
+                               split=value >> 6 & 1)
             self.set_run(value & 1)
         elif address == CMD:
             # a link reset leaves the core alone; feed a line it cuts as a short line
@@ -619,6 +635,10 @@
             self.registers.cfar_k = value & 0xFF
         elif address == MIN_RESP:
             self.registers.min_resp = value & 0x7FF
+        elif address == CFAR_K1:
+            self.registers.cfar_k1 = value & 0xFF
+        elif address == MIN_RESP1:
+            self.registers.min_resp1 = value & 0x7FF
         elif address == TAB_ADDR:
             self.table_address = value & 0x7FF
         elif address == TAB_DATA:
@@ -633,9 +653,10 @@
     def read_register(self, address):
         r = self.registers
         if address == ID:
-            return 0x6D00 | self.orientations
+            return 0x6D00 | REVISION << 3 | self.orientations
         if address == CTRL:
-            return r.run | r.lead << 1 | r.single << 2 | r.marker << 3 | r.segment << 4
+            return (r.run | r.lead << 1 | r.single << 2 | r.marker << 3 | r.segment << 4
+                    | r.split << 6)
         if address == DELAY:
             return r.delay_minus_1
         if address == SHIFT:
@@ -646,6 +667,10 @@
             return r.cfar_k
         if address == MIN_RESP:
             return r.min_resp
+        if address == CFAR_K1:
+            return r.cfar_k1
+        if address == MIN_RESP1:
+            return r.min_resp1
         if address == LINE:
             return self.last_line
         if address == TAB_ADDR:
@@ -777,7 +802,7 @@
             resp.append(channel_resp)
             orient.append(channel_orient)
             hits.append(cfar_hits(channel_resp, centre.pixels, qualified,
-                                  r.cfar_k, r.min_resp))
+                                  *r.detector(channel)))
 
         # coincidence
         lead = r.lead
--- a/tests/model/test_chip.py
+++ b/tests/model/test_chip.py
@@ -140,7 +140,7 @@
 
     def test_register_map(self):
         chip = model.Chip(orientations=6)
-        self.assertEqual(chip.read_register(model.ID), 0x6D06)
+        self.assertEqual(chip.read_register(model.ID), 0x6D0E)
         self.assertEqual(chip.read_register(model.SHIFT), 4)
         self.assertEqual(chip.read_register(model.LEARN), 16)
         chip.write_register(model.CTRL, 0x3F)
--- a/tests/model/test_split.py
+++ b/tests/model/test_split.py
@@ -0,0 +1,171 @@
+# ============================================================================
+# test_split.py    Model tests of the split detector settings
+# ============================================================================
+
+import random
+import sys
+import unittest
+from pathlib import Path
+
+sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
+import gmel_model as model  # noqa: E402
+
+FLAT = [1000] * model.COLUMNS
+DETECTOR = dict(run=1, learn=1, single=1, shift=6, cfar_k=16, min_resp=150)
+
+
+def scratched(column, level=1040):
+    line = list(FLAT)
+    line[column] = level
+    return line
+
+
+def run_chip(**settings):
+    """A vertical scratch at column 300 in both channels and one at 700 in
+    channel 1 alone, over noise of six counts that stays below MIN_RESP."""
+    rng = random.Random(5)
+    chip = model.Chip()
+    chip.set_registers(**(DETECTOR | settings))
+    for number in range(24):
+        dark = [round(rng.gauss(1000, 6)) for _ in range(model.COLUMNS)]
+        scat = [round(rng.gauss(1000, 6)) for _ in range(model.COLUMNS)]
+        if 12 <= number < 18:
+            dark[300] += 60
+            scat[300] += 60
+            scat[700] += 60
+        chip.feed_line(number, dark, scat)
+    return chip
+
+
+def hit_columns(chip, kind):
+    return sorted({(record.line, record.column) for record in chip.records(kind)})
+
+
+class Registers(unittest.TestCase):
+
+    def test_reset_values(self):
+        chip = model.Chip()
+        self.assertEqual(chip.read_register(model.CFAR_K1), 0x40)
+        self.assertEqual(chip.read_register(model.MIN_RESP1), 0x40)
+        self.assertEqual(chip.read_register(model.CTRL), 0)
+
+    def test_id_carries_the_revision(self):
+        self.assertEqual(model.Chip(orientations=2).read_register(model.ID), 0x6D0A)
+        self.assertEqual(model.Chip(orientations=4).read_register(model.ID) >> 3 & 0x1F, 1)
+
+    def test_ctrl_reads_split_back(self):
+        chip = model.Chip()
+        chip.write_register(model.CTRL, 0xFFFE)
+        self.assertEqual(chip.read_register(model.CTRL), 0x7E)
+        self.assertEqual(chip.registers.split, 1)
+        chip.write_register(model.CTRL, 0xFFBE)
+        self.assertEqual(chip.read_register(model.CTRL), 0x3E)
+        self.assertEqual(chip.registers.split, 0)
+
+    def test_field_widths(self):
+        chip = model.Chip()
+        chip.write_register(model.CFAR_K1, 0xFFFF)
+        chip.write_register(model.MIN_RESP1, 0xFFFF)
+        self.assertEqual(chip.read_register(model.CFAR_K1), 0xFF)
+        self.assertEqual(chip.read_register(model.MIN_RESP1), 0x7FF)
+        with self.assertRaises(ValueError):
+            chip.set_registers(cfar_k1=256)
+
+    def test_each_pair_keeps_its_own_value(self):
+        chip = model.Chip()
+        chip.write_register(model.CFAR_K, 0x12)
+        chip.write_register(model.MIN_RESP, 0x345)
+        self.assertEqual((chip.read_register(model.CFAR_K1), chip.read_register(model.MIN_RESP1)),
+                         (0x40, 0x40))
+        chip.write_register(model.CFAR_K1, 0x67)
+        chip.write_register(model.MIN_RESP1, 0x89)
+        self.assertEqual((chip.read_register(model.CFAR_K), chip.read_register(model.MIN_RESP)),
+                         (0x12, 0x345))
+
+    def test_detector_settings(self):
+        registers = model.Registers(cfar_k=10, min_resp=20, cfar_k1=30, min_resp1=40)
+        self.assertEqual([registers.detector(channel) for channel in (0, 1)], [(10, 20), (10, 20)])
+        registers.split = 1
+        self.assertEqual([registers.detector(channel) for channel in (0, 1)], [(10, 20), (30, 40)])
+
+
+class Detector(unittest.TestCase):
+
+    @classmethod
+    def setUpClass(cls):
+        cls.release = run_chip()
+        cls.leading = hit_columns(cls.release, model.LEADING)
+        cls.trailing = hit_columns(cls.release, model.TRAILING)
+
+    def test_scratches_are_seen(self):
+        self.assertEqual({column for _, column in self.leading}, {300})
+        self.assertEqual({column for _, column in self.trailing}, {300, 700})
+
+    def test_split_clear_ignores_the_second_pair(self):
+        chip = run_chip(cfar_k1=255, min_resp1=2047)
+        self.assertEqual(chip.records(), self.release.records())
+
+    def test_split_with_equal_pairs_changes_nothing(self):
+        chip = run_chip(split=1, cfar_k1=16, min_resp1=150)
+        self.assertEqual(chip.records(), self.release.records())
+
+    def test_smallest_response_of_channel_1(self):
+        chip = run_chip(split=1, min_resp1=2047)
+        self.assertEqual(hit_columns(chip, model.LEADING), self.leading)
+        self.assertEqual(hit_columns(chip, model.TRAILING), [])
+        self.assertEqual(hit_columns(chip, model.COINCIDENT), [])
+
+    def test_factor_of_channel_1(self):
+        chip = run_chip(split=1, cfar_k1=255, min_resp1=150)
+        self.assertEqual(hit_columns(chip, model.LEADING), self.leading)
+        self.assertEqual(hit_columns(chip, model.TRAILING), [])
+
+    def test_channel_0_settings_leave_channel_1(self):
+        chip = run_chip(split=1, cfar_k=255, min_resp=2047, cfar_k1=16, min_resp1=150)
+        self.assertEqual(hit_columns(chip, model.LEADING), [])
+        self.assertEqual(hit_columns(chip, model.TRAILING), self.trailing)
+
+    def test_dark_field_is_channel_0(self):
+        chip = run_chip(split=1, min_resp1=2047, lead=1)
+        self.assertEqual(hit_columns(chip, model.LEADING), [])
+        self.assertEqual(hit_columns(chip, model.TRAILING), self.leading)
+
+
+class LineStart(unittest.TestCase):
+    """Split and the second pair take effect from the next completed centre
+    line, as the other detector fields do."""
+
+    def test_split_from_the_next_centre_line(self):
+        chip = model.Chip()
+        chip.set_registers(run=1, learn=1, single=1, shift=6, cfar_k=16, min_resp=8, min_resp1=2047)
+        for number in range(12):
+            chip.feed_line(number, FLAT, FLAT)
+        centres = {}
+        for number in range(12, 20):
+            if number == 17:
+                chip.write_register(model.CTRL, 0x1 | 0x4 | 0x40)
+            centre = chip.feed_line(number, scratched(300), scratched(300)).centre
+            centres[centre.number] = centre
+        self.assertTrue(centres[13].hits[1][300])
+        self.assertFalse(centres[14].hits[1][300])
+        self.assertTrue(centres[14].hits[0][300])
+
+    def test_second_pair_from_the_next_centre_line(self):
+        chip = model.Chip()
+        chip.set_registers(run=1, learn=1, single=1, shift=6, cfar_k=16, min_resp=8, split=1,
+                           cfar_k1=16, min_resp1=8)
+        for number in range(12):
+            chip.feed_line(number, FLAT, FLAT)
+        centres = {}
+        for number in range(12, 20):
+            if number == 17:
+                chip.write_register(model.MIN_RESP1, 2047)
+            centre = chip.feed_line(number, scratched(300), scratched(300)).centre
+            centres[centre.number] = centre
+        self.assertTrue(centres[13].hits[1][300])
+        self.assertFalse(centres[14].hits[1][300])
+        self.assertTrue(centres[14].hits[0][300])
+
+
+if __name__ == "__main__":
+    unittest.main()
