--- a/model/gmel_model.py
+++ b/model/gmel_model.py
@@ -465,7 +465,7 @@
                 "min_resp": 11, "split": 1, "cfar_k1": 8, "min_resp1": 11}
 
 # ID bits 7:3
-REVISION = 2
+REVISION = 3
 
 # register map addresses
 ID = 0x00
@@ -728,8 +728,10 @@
         number counts every line start on the link since rst_n, dropped
         ones included, without the wrap: records, LINE and the results carry
         it modulo 16,384, and the coincidence history takes the true
-        distance from it. Pixels beyond 1,024 are dropped as the link
-        receiver does. Returns the LineResult of this call.
+        distance from it. A line that the receiver took and a link reset
+        lost before the core began it is not fed, so its start counts as a
+        dropped one. Pixels beyond 1,024 are dropped as the link receiver
+        does. Returns the LineResult of this call.
         """
         if len(dark_pixels) != len(scat_pixels):
             raise ValueError("both channels carry one pixel per column")
--- a/tests/model/test_chip.py
+++ b/tests/model/test_chip.py
@@ -141,7 +141,7 @@
 
     def test_register_map(self):
         chip = model.Chip(orientations=6)
-        self.assertEqual(chip.read_register(model.ID), 0x6D16)
+        self.assertEqual(chip.read_register(model.ID), 0x6D1E)
         self.assertEqual(chip.read_register(model.SHIFT), 4)
         self.assertEqual(chip.read_register(model.LEARN), 16)
         chip.write_register(model.CTRL, 0x3F)
@@ -263,6 +263,16 @@
         self.assertIn(18, {record.line for record in chip.records(model.TRAILING)})
         self.assertIn(5, {record.line for record in chip.records(model.LEADING)})
 
+    def test_match_sixty_four_starts_on(self):
+        # Lines lost to a link reset are not fed, as dropped ones are not
+        chip = model.Chip()
+        chip.set_registers(run=1, learn=1, single=1, shift=6, cfar_k=16, min_resp=30, delay_minus_1=63)
+        dot = list(FLAT)
+        dot[600] = 1040
+        for number in list(range(9)) + list(range(72, 76)):
+            chip.feed_line(number, dot if number == 8 else FLAT, dot if number == 72 else FLAT)
+        self.assertEqual({record.line for record in chip.records(model.COINCIDENT)}, {72})
+
     def coincident_lines(self, event):
         """Lines with coincident hits when event runs after line 19, at D = 10."""
         rng = random.Random(23)
--- a/tests/model/test_split.py
+++ b/tests/model/test_split.py
@@ -50,8 +50,8 @@
         self.assertEqual(chip.read_register(model.CTRL), 0)
 
     def test_id_carries_the_revision(self):
-        self.assertEqual(model.Chip(orientations=2).read_register(model.ID), 0x6D12)
-        self.assertEqual(model.Chip(orientations=4).read_register(model.ID) >> 3 & 0x1F, 2)
+        self.assertEqual(model.Chip(orientations=2).read_register(model.ID), 0x6D1A)
+        self.assertEqual(model.Chip(orientations=4).read_register(model.ID) >> 3 & 0x1F, 3)
 
     def test_ctrl_reads_split_back(self):
         chip = model.Chip()
