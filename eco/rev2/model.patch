--- a/model/gmel_model.py
+++ b/model/gmel_model.py
@@ -343,7 +343,6 @@
 # ----------------------------------------------------------------------------
 
 SLOTS = 64
-LINE_NUMBERS = LINE_MASK + 1
 
 
 def to_bits(flags):
@@ -359,7 +358,11 @@
 
 
 class Coincidence:
-    """Bitmap of the leading channel's hits of the last 64 lines."""
+    """Bitmap of the leading channel's hits of the last 64 lines.
+
+    Lines are counted as the link numbers them, but without the wrap at
+    16,384, because a gap of 16,384 + k line starts must not read as k.
+    """
 
     def __init__(self):
         self.slots = [0] * SLOTS
@@ -374,18 +377,20 @@
     def step(self, line, delay, lead, leading, trailing):
         """Write one centre line and return its coincident hits.
 
+        line counts every line start since rst_n, dropped ones included;
         delay is D (1 to 64); leading and trailing are the hit flags of the
         line. A change of D or of the leading channel clears the history
         first, as seen at the line start.
         """
-        line &= LINE_MASK
         if self.settings != (delay, lead):
             self.clear()
             self.settings = (delay, lead)
 
         # dropped lines read as empty
         if self.previous is not None:
-            gap = (line - self.previous) % LINE_NUMBERS
+            gap = line - self.previous
+            if gap <= 0:
+                raise ValueError(f"line {line} after line {self.previous}: lines are counted without a wrap")
             if gap > SLOTS:
                 self.valid = [False] * SLOTS
             else:
@@ -460,7 +465,7 @@
                 "min_resp": 11, "split": 1, "cfar_k1": 8, "min_resp1": 11}
 
 # ID bits 7:3
-REVISION = 1
+REVISION = 2
 
 # register map addresses
 ID = 0x00
@@ -523,6 +528,7 @@
 @dataclass
 class _Tag:
     number: int
+    starts: int
     pixels: int
     learned: bool
     whitened: list
@@ -719,12 +725,15 @@
     def feed_line(self, number, dark_pixels, scat_pixels):
         """Run one accepted line; fewer than 1,024 pixels make a short line.
 
-        number is the receiver's line number, which skips over dropped
-        lines. Pixels beyond 1,024 are dropped as the link receiver does.
-        Returns the LineResult of this call.
+        number counts every line start on the link since rst_n, dropped
+        ones included, without the wrap: records, LINE and the results carry
+        it modulo 16,384, and the coincidence history takes the true
+        distance from it. Pixels beyond 1,024 are dropped as the link
+        receiver does. Returns the LineResult of this call.
         """
         if len(dark_pixels) != len(scat_pixels):
             raise ValueError("both channels carry one pixel per column")
+        starts = number
         number &= LINE_MASK
         pixels = min(len(dark_pixels), COLUMNS)
         raw = (dark_pixels[:pixels], scat_pixels[:pixels])
@@ -749,7 +758,7 @@
                             self.dither_count, dither_value, channels, None)
         self.dither_count = (self.dither_count + 1) % DITHER_PERIOD
         self.last_line = number
-        self.history.append(_Tag(number, pixels, learned,
+        self.history.append(_Tag(number, starts, pixels, learned,
                                  [line.whitened for line in channels]))
         if len(self.history) > HALF:
             result.centre = self._complete_centre()
@@ -807,7 +816,7 @@
         # coincidence
         lead = r.lead
         trail = 1 - lead
-        coincident = self.coincidence.step(centre.number, r.delay_minus_1 + 1, lead,
+        coincident = self.coincidence.step(centre.starts, r.delay_minus_1 + 1, lead,
                                            hits[lead], hits[trail])
 
         # records, marker last
@@ -872,7 +881,8 @@
   write ADDRESS VALUE          register write by address (0x prefix for hex)
   restart                      statistics restart
   reset                        core reset
-  line NUMBER DARK SCAT        one accepted line; DARK and SCAT are
+  line NUMBER DARK SCAT        one accepted line, NUMBER counting every
+                               line start without a wrap; DARK and SCAT are
                                comma-separated pixels, VALUE*COUNT repeats
 Records of every completed centre line are printed in order.
 """
--- a/tests/model/test_chip.py
+++ b/tests/model/test_chip.py
@@ -42,9 +42,10 @@
     def test_dropped_line_numbers_follow_the_feed(self):
         chip = model.Chip()
         chip.set_registers(run=1)
-        for n in (16380, 16381, 16383, 2, 3, 4, 9):
+        for n in (16380, 16381, 16383, 16386, 16387, 16388, 16393):
             chip.feed_line(n, [5], [5])
         self.assertEqual(chip.completed_lines, [16380, 16381, 16383, 2])
+        self.assertEqual(chip.read_register(model.LINE), 9)
 
 
 class Qualification(unittest.TestCase):
@@ -140,7 +141,7 @@
 
     def test_register_map(self):
         chip = model.Chip(orientations=6)
-        self.assertEqual(chip.read_register(model.ID), 0x6D0E)
+        self.assertEqual(chip.read_register(model.ID), 0x6D16)
         self.assertEqual(chip.read_register(model.SHIFT), 4)
         self.assertEqual(chip.read_register(model.LEARN), 16)
         chip.write_register(model.CTRL, 0x3F)
@@ -241,6 +242,27 @@
         self.assertTrue(any(centres[14].hits[0]))
         self.assertFalse(any(centres[17].coincident))
 
+    def wrap_records(self, trailing):
+        """A dot in the dark-field channel of line 5 and in the scatter
+        channel of line trailing, at D = 13, with lines 6 to 8 between."""
+        chip = model.Chip()
+        chip.set_registers(run=1, learn=1, single=1, shift=6, cfar_k=16, min_resp=30, delay_minus_1=12)
+        dot = list(FLAT)
+        dot[600] = 1040
+        for number in list(range(9)) + list(range(trailing, trailing + 4)):
+            chip.feed_line(number, dot if number == 5 else FLAT, dot if number == trailing else FLAT)
+        return chip
+
+    def test_match_thirteen_lines_on(self):
+        chip = self.wrap_records(18)
+        self.assertEqual({record.line for record in chip.records(model.COINCIDENT)}, {18})
+
+    def test_no_match_across_the_number_wrap(self):
+        chip = self.wrap_records(18 + 16384)
+        self.assertEqual(chip.records(model.COINCIDENT), [])
+        self.assertIn(18, {record.line for record in chip.records(model.TRAILING)})
+        self.assertIn(5, {record.line for record in chip.records(model.LEADING)})
+
     def coincident_lines(self, event):
         """Lines with coincident hits when event runs after line 19, at D = 10."""
         rng = random.Random(23)
--- a/tests/model/test_coincidence.py
+++ b/tests/model/test_coincidence.py
@@ -73,12 +73,27 @@
         self.assertEqual(found[1000], [])
         self.assertEqual(found[1001], [5])
 
-    def test_line_number_wraps(self):
+    def test_lines_counted_through_the_number_wrap(self):
         unit = model.Coincidence()
-        found = self.run_lines(unit, [16382, 16383, 0, 1], 2,
+        found = self.run_lines(unit, [16382, 16383, 16384, 16385], 2,
                                lambda n: flags(9), lambda n: flags(9))
-        self.assertEqual(found[0], [9])
-        self.assertEqual(found[1], [9])
+        self.assertEqual(found[16384], [9])
+        self.assertEqual(found[16385], [9])
+
+    def test_gap_of_the_wrap_and_some_clears_every_slot(self):
+        for skip in (4, 9, 12):
+            with self.subTest(skip=skip):
+                unit = model.Coincidence()
+                numbers = list(range(0, 9)) + [16384 + 9 + skip, 16384 + 10 + skip]
+                found = self.run_lines(unit, numbers, 13, lambda n: flags(5), lambda n: flags(5))
+                self.assertEqual(found[16393 + skip], [])
+                self.assertEqual(found[16394 + skip], [])
+
+    def test_line_counted_twice(self):
+        unit = model.Coincidence()
+        self.run_lines(unit, [7, 8], 1, lambda n: flags(), lambda n: flags())
+        with self.assertRaises(ValueError):
+            unit.step(8, 1, 0, flags(), flags())
 
     def test_change_of_delay_or_lead_clears(self):
         unit = model.Coincidence()
--- a/tests/model/test_split.py
+++ b/tests/model/test_split.py
@@ -50,8 +50,8 @@
         self.assertEqual(chip.read_register(model.CTRL), 0)
 
     def test_id_carries_the_revision(self):
-        self.assertEqual(model.Chip(orientations=2).read_register(model.ID), 0x6D0A)
-        self.assertEqual(model.Chip(orientations=4).read_register(model.ID) >> 3 & 0x1F, 1)
+        self.assertEqual(model.Chip(orientations=2).read_register(model.ID), 0x6D12)
+        self.assertEqual(model.Chip(orientations=4).read_register(model.ID) >> 3 & 0x1F, 2)
 
     def test_ctrl_reads_split_back(self):
         chip = model.Chip()
