--- a/design.json
+++ b/design.json
@@ -76,8 +76,8 @@
       "+test=resets,flush_slow +verilator+rand+reset+2",
       "+test=chip_reset +verilator+rand+reset+2",
       "+test=lines",
-      "+test=lead_change",
-      "+test=records",
+      "+test=lead_change,coinc_lost_near,coinc_lost",
+      "+test=records,coinc_lost_many",
       "+test=soft_reset",
       "+test=restart",
       "+test=drop_numbering,coinc_wrap"
--- a/tests/cases/Makefile
+++ b/tests/cases/Makefile
@@ -10,7 +10,8 @@
 BAD_CASES := bist_early bist_late bist_command_early rpt_early rpt_late \
              id_release split_read_lost cfar_k1_shared min_resp1_shared \
              split_ignored pair_when_clear cfar_k_reaches_1 cfar_k1_reaches_0 \
-             id_revision_1 coinc_wrap_modulo flush_rest_counted flush_stale_line
+             id_revision_1 coinc_wrap_modulo flush_rest_counted flush_stale_line \
+             id_revision_2 coinc_lost_modulo coinc_lost_counted
 
 # Message that each bad case must raise
 MESSAGE_bist_early         := STATUS read on core cycle 20583 after the mark, expected 0001
@@ -18,7 +19,7 @@
 MESSAGE_bist_command_early := STATUS read on core cycle 20583 after the mark, expected 0001
 MESSAGE_rpt_early          := first rpt_clk rise on clk edge 3 after rst_n rose, not 2
 MESSAGE_rpt_late           := first rpt_clk rise on clk edge 3 after rst_n rose, not 4
-MESSAGE_id_release         := register 00 read 6d12, expected 6d02
+MESSAGE_id_release         := register 00 read 6d1a, expected 6d02
 MESSAGE_split_read_lost    := register 01 read 0040, expected 0000
 MESSAGE_cfar_k1_shared     := register 10 read 0040, expected 0033
 MESSAGE_min_resp1_shared   := register 11 read 0040, expected 0555
@@ -26,9 +27,12 @@
 MESSAGE_pair_when_clear    := trailing record 0: received a0029f51821b trailing seg 2 line 10 col 501
 MESSAGE_cfar_k_reaches_1   := trailing record 139: received 801237c0489a trailing seg 0 line 72 col 892
 MESSAGE_cfar_k1_reaches_0  := leading record 157: received 4014f8704899 leading seg 0 line 83 col 903
-MESSAGE_id_revision_1      := register 00 read 6d12, expected 6d0a
+MESSAGE_id_revision_1      := register 00 read 6d1a, expected 6d0a
 MESSAGE_coinc_wrap_modulo  := missing coincident record 0: c004b6110081 coincident seg 0 line 18 col 865 len 4
 MESSAGE_flush_rest_counted := register 0b read 0000, expected 004c
+MESSAGE_id_revision_2      := register 00 read 6d1a, expected 6d12
+MESSAGE_coinc_lost_modulo  := missing coincident record 0: c003ce5103bf coincident seg 0 line 15 col 229 len 4
+MESSAGE_coinc_lost_counted := register 0a read 3ff0, expected 3ff1
 MESSAGE_flush_stale_line   := marker record 42: received 000b80000000 marker seg 0 line 46 col 0 len 0 orient 0 peak 0, expected 000b40000000 marker seg 0 line 45
 
 .PHONY: bad $(addprefix bad_,$(BAD_CASES))
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -37,7 +37,15 @@
 A run may name several tests, separated by commas
 (``+test=drop_numbering,coinc_wrap``). The testbench runs them one after
 another in one simulation, each from its own ``rst_n``, because the sign-off
-design check allows twelve runs and revision 2 has fourteen tests.
+design check allows twelve runs and revision 3 has seventeen tests.
+
+The ``coinc_lost`` runs time their lines against link resets by a fixed
+phase of the testbench's clocks, in which every rising ring edge comes
+8.7 ns after a rising link edge. A test that places a ring frame against
+the core clock or sets the link period moves that phase for the rest of
+its simulation, so these runs follow only tests that do neither. A moved
+phase shows as a failed ``DROP_LINE`` or ``LINE`` read, or as unexpected
+records.
 
 A record is optional where the chip may lose it: under a saturated report
 port, where it is counted in ``DROP_REC``, where three kinds of run close
@@ -107,6 +115,9 @@
 numbers, that counts the pixels beyond column 1,023 of a line cut by a soft
 reset, or that lets the first pixels of a line cut by a core reset in as a
 line of their own.
+Those of revision 3 expect the revision 2 ID, or take their records and
+counters from a model that matches lines across the wrap after a line lost
+to a link reset, or that counts such a line as dropped.
 The generator writes them with every full regeneration. ``make -C
 tests/cases bad`` runs each on the testbench that the sign-off bench check
 has built (``BENCH=`` gives another) and passes only when every one fails
@@ -126,7 +137,9 @@
 the running bit alone (``0000`` under mask ``0002``), so that it fails with a
 message of its own. At the release's periods it expects ``0001`` under mask
 ``0003``, the message of ``bist_early``, whose read lands on the same cycle
-after ``rst_n``. The ring clock stays at the testbench's 50 ns.
+after ``rst_n``. The ring clock stays at the testbench's 50 ns. The
+``coinc_lost`` runs need the release's link period, and the generator stops
+for them at any other.
 
 Steps that are timed against the ring or the core follow the periods, as
 listed in the following table (values at release 1.0 and at speed grade 2,
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -177,6 +177,24 @@
 FLUSH_CUTS = range(20, 33)
 
 
+# The coinc_lost runs queue their one-pixel lines a fixed time after a
+# posted link reset returns, 1,620 ns after the frame's first edge. The
+# bench's ring edges come 8.7 ns after link edges, and the phase of the core
+# clock moves the write's landing by up to a core cycle, so the receiver's
+# reset falls after the link edge 1,831.3 or 1,841.3 ns after the frame's
+# first edge. A line queued 186 ns after the return is decided on the first
+# of these edges and lost in either case: taken as the reset falls, or its
+# pixel written as the reset falls and then flushed. Lines queued 206 ns
+# after the return are decided from 1,851.3 ns on, inside the reset.
+LOST_LEAD_NS = 186
+DROP_LEAD_NS = 206
+LOST_GROUP = 5
+LOST_COLUMN = 227
+LOST_STREAK = 8
+LOST_AMOUNT = 1500
+LOST_BASE = 1500
+
+
 def set_periods(core_ns, link_ns):
     global CORE_NS, LINK_NS
     CORE_NS, LINK_NS = core_ns, link_ns
@@ -738,6 +756,36 @@
         for _ in range(count):
             self.line(gap=gap)
 
+    def link_reset_lines(self, row, drops, lost=False):
+        """Posted link reset and one-pixel lines of row behind it, each
+        dropped in the reset. A lost line comes first and is taken by the
+        receiver as the reset reaches it: it is numbered, but neither counted
+        nor processed, so the model never sees it."""
+        if period_options():
+            raise SystemExit(f"gen_cases: {self.name} places its lines on the bench's ring and link phase,"
+                             f" which holds at the release's periods only")
+        self.write(CMD, CMD_LINK, posted=True)
+        self.wait(LOST_LEAD_NS if lost else DROP_LEAD_NS)
+        count = drops + int(lost)
+        self.words.append(OP_LINE << 56 | row << 40 | 1 << 28 | 1 << 16 | count - 1)
+        if lost:
+            assert self.running and not self.bist and not self.held
+            self.lines += 1
+            self.number += 1
+        for _ in range(drops):
+            self.held.append((self.lines, row, 1, 1, None, False, True))
+            self.lines += 1
+        self.link_idle = False
+        self.release()
+
+    def reset_groups(self, row, starts, lost=False):
+        """starts line starts behind link resets, LOST_GROUP dropped ones to
+        each, after a lost line if lost is set."""
+        while starts:
+            group = min(LOST_GROUP + int(lost), starts)
+            self.link_reset_lines(row, group - int(lost), lost)
+            starts -= group
+
     # ------------------------------------------------------------------
     # Output
     # ------------------------------------------------------------------
@@ -1342,6 +1390,97 @@
     return case
 
 
+def lost_start(case, delay, leading=5):
+    """Flat tables and the detector settings of the coinc_lost runs, then
+    nine whole lines, the one at leading with a streak in the leading
+    channel (1)."""
+    case.start(ctrl=0x1 | 0x2 | 0x4 | 0x8, delay=delay, learn=0, shift=4, cfar_k=0x5A, min_resp=0x32,
+               gains=((model.GAIN_UNITY, 0), (model.GAIN_UNITY, 0)))
+    case.scratch(1, case.rows + leading, LOST_COLUMN, LOST_STREAK, 0, amount=LOST_AMOUNT)
+    leading += case.number
+    case.blank(9)
+    case.sync_idle()
+    return leading
+
+
+def lost_trailing(case):
+    """A whole line with the streak in the trailing channel (0), after the
+    receiver is back from the last link reset."""
+    case.sync_idle()
+    case.wait(SOFT_RESET_NS)
+    trailing = case.number
+    case.scratch(0, case.rows, LOST_COLUMN, LOST_STREAK, 0, amount=LOST_AMOUNT)
+    case.blank(1)
+    case.finish()
+    return trailing
+
+
+def run_coinc_lost(orientations, case=None):
+    """D = 10 with 16,368 line starts dropped behind link resets after the
+    leading streak of line 5, then one line taken by the receiver and lost
+    to a link reset, flagged far, then 21 drops in groups and line 15,
+    16,394 starts after line 5, with the trailing streak. DROP_LINE and LINE
+    after the lost line show that it was taken and never began. No
+    coincident record may come. A bad run gives its own case."""
+    delay = 10
+    case = case or Case("coinc_lost", orientations, seed=29, bases=(LOST_BASE, LOST_BASE), watchdog_us=8000)
+    leading = lost_start(case, delay)
+    row = case.new_row()
+    case.reset_groups(row, 16368)
+    lost = case.number
+    case.link_reset_lines(row, 0, lost=True)
+    case.sync_idle()
+    case.read(DROP_LINE, case.drop_line)
+    case.read(LINE, case.accepted[-1])
+    case.reset_groups(row, 21)
+    trailing = lost_trailing(case)
+
+    assert lost == 16377 and trailing - leading == 16394 and trailing & model.LINE_MASK == leading + delay
+    assert case.of_type(model.LEADING, [leading]) and case.of_type(model.TRAILING, [leading + delay])
+    assert isinstance(case, ModuloGaps) == bool(case.of_type(model.COINCIDENT, [leading + delay]))
+    return case
+
+
+def run_coinc_lost_near(orientations):
+    """D = 64 with the leading streak in line 8, the last whole line, and
+    the 63 line starts after it lost or dropped behind link resets, a lost
+    line leading each group, up to the trailing streak of line 72. The
+    history of line 8 is still valid, so the coincident record must
+    come."""
+    delay = 64
+    case = Case("coinc_lost_near", orientations, seed=31, bases=(LOST_BASE, LOST_BASE), watchdog_us=1500)
+    leading = lost_start(case, delay, leading=8)
+    row = case.new_row()
+    between = leading + delay - case.number
+    case.reset_groups(row, between, lost=True)
+    trailing = lost_trailing(case)
+
+    assert between == delay - 1 and trailing - leading == delay
+    assert case.drop_line == between - math.ceil(between / (LOST_GROUP + 1))
+    assert case.of_type(model.COINCIDENT, [trailing])
+    return case
+
+
+def run_coinc_lost_many(orientations):
+    """D = 10 with 16,390 line starts between line 8 and line 16,399, each
+    group behind a link reset led by a lost line after at most five drops,
+    so that no lost line is far on its own: the trailing streak 16,394
+    starts after the leading one must not match."""
+    delay = 10
+    case = Case("coinc_lost_many", orientations, seed=37, bases=(LOST_BASE, LOST_BASE), watchdog_us=7000)
+    leading = lost_start(case, delay)
+    row = case.new_row()
+    between = leading + model.LINE_MASK + 1 + delay - case.number
+    case.reset_groups(row, between, lost=True)
+    trailing = lost_trailing(case)
+
+    assert trailing - leading == model.LINE_MASK + 1 + delay
+    assert case.drop_line == between - math.ceil(between / (LOST_GROUP + 1))
+    assert case.of_type(model.LEADING, [leading]) and case.of_type(model.TRAILING, [leading + delay])
+    assert not case.of_type(model.COINCIDENT, [leading + delay])
+    return case
+
+
 def run_soft_reset(orientations):
     """Core reset requested at each of the six core-cycle phases of a record
     with the port saturated; every received record is whole and matches."""
@@ -1828,7 +1967,7 @@
 
     for case in cases:
         case.words.append(OP_END << 56)
-    return cases + split_bad_cases(orientations) + wrap_flush_bad_cases(orientations)
+    return cases + split_bad_cases(orientations) + wrap_flush_bad_cases(orientations) + lost_bad_cases(orientations)
 
 
 def split_bad_cases(orientations):
@@ -1933,6 +2072,30 @@
     return cases
 
 
+class LostCounted(Case):
+    """A run whose model counts a line lost to a link reset as dropped."""
+
+    def link_reset_lines(self, row, drops, lost=False):
+        super().link_reset_lines(row, drops, lost)
+        self.drop_line += int(lost)
+
+
+def lost_bad_cases(orientations):
+    """An ID read that expects revision 2; records of a model that matches
+    lines across the wrap of the line numbers, after the lost line; and
+    DROP_LINE of one that counts the lost line as dropped."""
+    case = Case("id_revision_2", orientations, watchdog_us=600)
+    case.reset()
+    case.wait_bist()
+    case.read(ID, 0x6D10 | orientations)
+    case.words.append(OP_END << 56)
+    cases = [case]
+    for name, kind in (("coinc_lost_modulo", ModuloGaps), ("coinc_lost_counted", LostCounted)):
+        cases.append(run_coinc_lost(orientations, kind(name, orientations, seed=29, bases=(LOST_BASE, LOST_BASE),
+                                                       watchdog_us=8000)))
+    return cases
+
+
 def main(argv=None):
     parser = argparse.ArgumentParser(description="bench vectors from the reference model")
     parser.add_argument("-n", "--orientations", type=int, default=default_orientations())
