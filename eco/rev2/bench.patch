--- a/design.json
+++ b/design.json
@@ -73,14 +73,14 @@
       "+test=rate",
       "+test=bist +sram_fault=u_chan_0.u_gain:cf:45:4:2,u_chan_0.u_lbuf_even:s1:341:42:2,u_chan_1.u_gain:cf:21:4:2,u_chan_1.u_lbuf_odd:cf:195:256:2,u_bitmap_1:cf:496:8:2,u_chan_0.u_stats:cf:486:32:3,u_chan_0.u_lbuf_odd:s0:421:37:3,u_chan_1.u_stats:cf:161:2:3,u_chan_1.u_lbuf_even:cf:510:128:3,u_bitmap_0:cf:320:64:3",
       "+test=ring",
-      "+test=resets +verilator+rand+reset+2",
+      "+test=resets,flush_slow +verilator+rand+reset+2",
       "+test=chip_reset +verilator+rand+reset+2",
       "+test=lines",
       "+test=lead_change",
       "+test=records",
       "+test=soft_reset",
       "+test=restart",
-      "+test=drop_numbering"
+      "+test=drop_numbering,coinc_wrap"
     ]
   },
   "spec": "doc/spec.rst",
--- a/tb/gmel_tb.sv
+++ b/tb/gmel_tb.sv
@@ -24,6 +24,7 @@
   localparam real RING_HALF     = 25.0;
   localparam real RING_DRIVE_NS = 20.0;
   localparam real LINK_DRIVE_NS = 4.5;
+  localparam real LINK_START_NS = 10.0;
 
   // Register map
   localparam logic [7:0] REG_ID        = 8'h00;
@@ -80,7 +81,7 @@
   // --------------------------------------------------------------------------
 
   real    clk_period  = 8.511;
-  real    lnk_period  = 10.0;
+  real    lnk_period  = LINK_START_NS;
   real    ring_rise_at = 0.0;
 
   logic   clk      = 1'b0;
@@ -285,11 +286,17 @@
   int          expected_count [4];
   int          row_first [ROWS];
 
+  // The vectors stand in the bench's own copy, whose folder the bench
+  // file's path gives, so that a copy in any build folder reads its own
   task automatic load_vectors();
+    string bench_file;
     string stem;
     int    kind;
-    // Revision 1 reads the vectors of its own patched copy
-    stem = {"build/rev1/src/tests/cases/", test_name};
+    bench_file = `__FILE__;
+    if (bench_file.len() < 13 || bench_file.substr(bench_file.len() - 13, bench_file.len() - 1) != "tb/gmel_tb.sv") begin
+      fail($sformatf("bench file %s is not tb/gmel_tb.sv of a copy, so its vectors cannot be found", bench_file));
+    end
+    stem = {bench_file.substr(0, bench_file.len() - 14), "tests/cases/", test_name};
     for (int index = 0; index < SCRIPT_WORDS; index++) script[index] = '0;
     for (int index = 0; index < PATCH_WORDS; index++) patches[index] = '1;
     for (int index = 0; index < EXPECT_WORDS; index++) expect_file[index] = {FLAGS_END, 48'h0};
@@ -1017,6 +1024,34 @@
     end
   end
 
+  // +test= may name several tests, separated by commas, which run one
+  // after another in one simulation. Each starts with the link queue, the
+  // record counts and the link period of a fresh bench.
+  string tests_left = "";
+
+  task automatic next_test();
+    int cut;
+    cut = tests_left.len();
+    for (int index = tests_left.len() - 1; index >= 0; index--) begin
+      if (tests_left[index] == ",") cut = index;
+    end
+    test_name  = tests_left.substr(0, cut - 1);
+    tests_left = cut < tests_left.len() ? tests_left.substr(cut + 1, tests_left.len() - 1) : "";
+    lines_queued    = 0;
+    link_seq        = -1;
+    link_done       = -1;
+    link_pixel      = 0;
+    lnk_period      = LINK_START_NS;
+    missing_counted = 0;
+    missing_other   = 0;
+    for (int kind = 0; kind < 4; kind++) begin
+      expected_next[kind] = 0;
+      received[kind]      = 0;
+    end
+    clear_record_state();
+    load_vectors();
+  endtask
+
   initial begin : run_script
     logic [63:0] word;
     logic [15:0] data;
@@ -1029,14 +1064,13 @@
 
     keep_going    = $test$plusargs("keep_going");
     print_records = $test$plusargs("print_records");
-    if (!$value$plusargs("test=%s", test_name)) begin
+    if (!$value$plusargs("test=%s", tests_left)) begin
       fail("no +test=NAME given");
     end
     if ($value$plusargs("period_ns=%f", clk_period)) begin
       $display("core clock %0.3f ns", clk_period);
     end
-    for (int index = 0; index < 16384; index++) marker_seen[index] = 1'b0;
-    load_vectors();
+    next_test();
 
     for (int pc = 0; pc < SCRIPT_WORDS && !finished; pc++) begin
       word    = script[pc];
@@ -1044,7 +1078,7 @@
       address = word[53:46];
       case (word[63:56])
         OP_HEADER: begin
-          watchdog_ns = longint'(word[47:16]) * 1000;
+          watchdog_ns = longint'($realtime) + longint'(word[47:16]) * 1000;
           $display("test %s: watchdog %0d us", test_name, word[47:16]);
         end
 
@@ -1193,7 +1227,10 @@
           check_records_through(count);
           $display("records received: %0d marker, %0d leading, %0d trailing, %0d coincident; missing %0d saturated, %0d others",
                    received[0], received[1], received[2], received[3], missing_counted, missing_other);
-          if (!finished) begin
+          if (tests_left != "" && !finished) begin
+            next_test();
+            pc = -1;
+          end else if (!finished) begin
             finished = 1'b1;
             if (failures == 0) $display("BENCH PASS");
             $finish;
--- a/tests/cases/Makefile
+++ b/tests/cases/Makefile
@@ -9,7 +9,8 @@
 
 BAD_CASES := bist_early bist_late bist_command_early rpt_early rpt_late \
              id_release split_read_lost cfar_k1_shared min_resp1_shared \
-             split_ignored pair_when_clear cfar_k_reaches_1 cfar_k1_reaches_0
+             split_ignored pair_when_clear cfar_k_reaches_1 cfar_k1_reaches_0 \
+             id_revision_1 coinc_wrap_modulo flush_rest_counted flush_stale_line
 
 # Message that each bad case must raise
 MESSAGE_bist_early         := STATUS read on core cycle 20583 after the mark, expected 0001
@@ -17,7 +18,7 @@
 MESSAGE_bist_command_early := STATUS read on core cycle 20583 after the mark, expected 0001
 MESSAGE_rpt_early          := first rpt_clk rise on clk edge 3 after rst_n rose, not 2
 MESSAGE_rpt_late           := first rpt_clk rise on clk edge 3 after rst_n rose, not 4
-MESSAGE_id_release         := register 00 read 6d0a, expected 6d02
+MESSAGE_id_release         := register 00 read 6d12, expected 6d02
 MESSAGE_split_read_lost    := register 01 read 0040, expected 0000
 MESSAGE_cfar_k1_shared     := register 10 read 0040, expected 0033
 MESSAGE_min_resp1_shared   := register 11 read 0040, expected 0555
@@ -25,6 +26,10 @@
 MESSAGE_pair_when_clear    := trailing record 0: received a0029f51821b trailing seg 2 line 10 col 501
 MESSAGE_cfar_k_reaches_1   := trailing record 139: received 801237c0489a trailing seg 0 line 72 col 892
 MESSAGE_cfar_k1_reaches_0  := leading record 157: received 4014f8704899 leading seg 0 line 83 col 903
+MESSAGE_id_revision_1      := register 00 read 6d12, expected 6d0a
+MESSAGE_coinc_wrap_modulo  := missing coincident record 0: c004b6110081 coincident seg 0 line 18 col 865 len 4
+MESSAGE_flush_rest_counted := register 0b read 0000, expected 004c
+MESSAGE_flush_stale_line   := marker record 42: received 000b80000000 marker seg 0 line 46 col 0 len 0 orient 0 peak 0, expected 000b40000000 marker seg 0 line 45
 
 .PHONY: bad $(addprefix bad_,$(BAD_CASES))
 
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -19,7 +19,8 @@
 The generator takes ``ORIENTATIONS`` from the RTL (``-n`` overrides it). The
 testbench reads the chip's ID and fails when the two differ.
 
-Each bench run (``+test=NAME``) reads three files, listed in the following
+Each bench run (``+test=NAME``) reads three files from the ``tests/cases``
+folder beside the testbench's own ``tb`` folder, listed in the following
 table.
 
 ========================== ==================================================
@@ -33,6 +34,11 @@
                            that mark a record as possibly lost
 ========================== ==================================================
 
+A run may name several tests, separated by commas
+(``+test=drop_numbering,coinc_wrap``). The testbench runs them one after
+another in one simulation, each from its own ``rst_n``, because the sign-off
+design check allows twelve runs and revision 2 has fourteen tests.
+
 A record is optional where the chip may lose it: under a saturated report
 port, where it is counted in ``DROP_REC``, where three kinds of run close
 within a few columns and the record unit may drop a trailing record (also
@@ -96,6 +102,11 @@
 their records from a model that ignores ``CTRL.split``, uses ``CFAR_K1`` and
 ``MIN_RESP1`` with split clear, or lets a write of ``CFAR_K`` or ``CFAR_K1``
 reach the other channel while split is set.
+Those of revision 2 expect the revision 1 ID, or take their records and
+counters from a model that matches lines across the wrap of the line
+numbers, that counts the pixels beyond column 1,023 of a line cut by a soft
+reset, or that lets the first pixels of a line cut by a core reset in as a
+line of their own.
 The generator writes them with every full regeneration. ``make -C
 tests/cases bad`` runs each on the testbench that the sign-off bench check
 has built (``BENCH=`` gives another) and passes only when every one fails
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -146,6 +146,37 @@
 CUT_WINDOW_NS = (1400, 2600, 150)
 
 
+# The coinc_wrap run drops 16,393 one-pixel lines behind link resets, a
+# group after each posted write. The receiver drops a line whose first
+# pixel the bench queues 210 to 340 ns after the write's last bit, at the
+# release's periods: earlier lines are taken before the reset or lost with
+# it, later ones are taken after it. Six lines of two link cycles queued at
+# 225 ns leave 15 ns at either end. The defect is a short run along the
+# line.
+WRAP_DROPS = 16393
+WRAP_GROUP = 6
+WRAP_LEAD_NS = 225
+WRAP_COLUMN = 865
+WRAP_DEFECT = 2
+WRAP_AMOUNT = 60
+
+
+# The flush_slow run holds lnk_clk at 80 ns, longer than the 8-cycle core
+# reset (68 ns), so that a core reset can pass between two link edges. A
+# link reset sent at pixel 300 lands about 23 pixels later and holds the
+# receiver from about five link cycles after that. A line that ends ten
+# pixels after the landing is followed by one that starts in the reset, or
+# at the latest in the padding of the cut line, and is dropped either way.
+# Where the cut falls is known only to a window of pixels, and the records
+# must not depend on it.
+FLUSH_LINK_NS = 80.0
+FLUSH_SYNC_PIXEL = 300
+FLUSH_LONG = 1100
+FLUSH_SHORT = 33
+FLUSH_CUT = 26
+FLUSH_CUTS = range(20, 33)
+
+
 def set_periods(core_ns, link_ns):
     global CORE_NS, LINK_NS
     CORE_NS, LINK_NS = core_ns, link_ns
@@ -628,44 +659,50 @@
         padding = (COLUMNS - pixels) * CORE_NS
         return padding + PAD_LATENCY_MAX_NS, padding + PAD_LATENCY_MIN_NS
 
-    def line(self, row=None, length=COLUMNS, gap=1, cut_at=None, hold=False):
+    def line(self, row=None, length=COLUMNS, gap=1, cut_at=None, hold=False, lost=False):
         """One line on the link, lnk_lval low for gap cycles after it.
 
         cut_at gives the pixels that reach the core before a link reset
-        cuts the line; the rest of it is ignored by the receiver. A held
-        line is queued on the link at once, and decided and fed to the model
-        at release(), after the writes that land before it.
+        cuts the line; the rest of it is ignored by the receiver. A lost
+        line is taken by the receiver and cut by a core reset that the run
+        sends during it. The model still runs it, for the records of the
+        centre line that it completes, which the reset leaves optional,
+        but does not count its pixels beyond column 1,023. A held line is
+        queued on the link at once, and decided and fed to the model at
+        release(), after the writes that land before it.
         """
         assert 1 <= gap < 4096
         row = self.new_row() if row is None else row
         self.words.append(OP_LINE << 56 | row << 40 | length << 28 | gap << 16)
         seq = self.lines
         self.lines += 1
-        self.held.append((seq, row, length, gap, cut_at))
+        self.held.append((seq, row, length, gap, cut_at, lost, False))
         self.link_idle = False
         if not hold:
             self.release()
         return seq
 
-    def repeat(self, count, length=1, gap=1):
-        """count more copies of a line, back to back on the link, of one row."""
+    def repeat(self, count, length=1, gap=1, in_reset=False):
+        """count more copies of a line, back to back on the link, of one row.
+        Lines in_reset start while a link reset holds the receiver, which
+        drops them."""
         row = self.new_row()
         self.words.append(OP_LINE << 56 | row << 40 | length << 28 | gap << 16 | count - 1)
         for _ in range(count):
-            self.held.append((self.lines, row, length, gap, None))
+            self.held.append((self.lines, row, length, gap, None, False, in_reset))
             self.lines += 1
         self.link_idle = False
         self.release()
 
     def release(self):
         """Decide and feed the held lines, in order."""
-        for seq, row, length, gap, cut_at in self.held:
-            self._arrive(seq, row, length, gap, cut_at)
+        for held in self.held:
+            self._arrive(*held)
         self.held = []
 
-    def _arrive(self, seq, row, length, gap, cut_at):
+    def _arrive(self, seq, row, length, gap, cut_at, lost, in_reset):
         # drop decision, at the first pixel
-        dropped = self.bist or not self.running
+        dropped = self.bist or not self.running or in_reset
         if self.previous is not None and not dropped:
             accept_after, drop_before = self._gap_after(self.previous)
             delay = self.since_previous
@@ -674,6 +711,8 @@
             elif delay < accept_after + DECISION_MARGIN_NS:
                 raise ValueError(f"{self.name}: line {seq} starts {delay:.0f} ns or more after a {self.previous}-pixel"
                                  f" line, too near the end of its padding or not exactly known")
+        if lost and dropped:
+            raise ValueError(f"{self.name}: line {seq} is to be lost to a core reset, but the receiver drops it")
         if dropped:
             self.drop_line += 1
         else:
@@ -683,10 +722,10 @@
             scat = [self.pixel(row, column, 1) for column in range(pixels)]
             self.chip.feed_line(self.number, dark, scat)
             self._take()
-            self.accepted.append(self.number)
-            self.drop_pix += max(pixels - COLUMNS, 0)
+            self.accepted.append(self.number & model.LINE_MASK)
+            self.drop_pix += 0 if lost else max(pixels - COLUMNS, 0)
             self.previous = min(pixels, COLUMNS)
-        self.number = (self.number + 1) & 0x3FFF
+        self.number += 1
 
         # the next line counts from this one's last pixel
         if not dropped:
@@ -1266,6 +1305,43 @@
     return case
 
 
+def run_coinc_wrap(orientations, case=None):
+    """D = 13 with 16,393 line starts dropped between a leading-channel
+    defect in line 5 and a trailing-channel defect in the same columns of
+    line 18, 16,397 starts later. The numbers meet across the wrap, the
+    lines do not, so no coincident record may come. Link resets drop the
+    lines, so that no line is accepted between the two. A bad run gives its
+    own case."""
+    delay = 13
+    good = case is None
+    case = case or Case("coinc_wrap", orientations, seed=5, watchdog_us=6000)
+    case.start(ctrl=0x1 | 0x4 | 0x8, delay=delay, learn=0, shift=4,
+               gains=((model.GAIN_UNITY, 0), (model.GAIN_UNITY, 0)))
+    leading = case.number + 5
+    case.scratch(0, case.rows + 5, WRAP_COLUMN, WRAP_DEFECT, 0, amount=WRAP_AMOUNT)
+    case.blank(9)
+
+    drops = WRAP_DROPS
+    case.sync_idle()
+    while drops:
+        case.write(CMD, CMD_LINK, posted=True)
+        case.wait(WRAP_LEAD_NS)
+        group = min(WRAP_GROUP, drops)
+        case.repeat(group, in_reset=True)
+        drops -= group
+    case.sync_idle()
+    case.wait(SOFT_RESET_NS)
+    trailing = case.number
+    case.scratch(1, case.rows, WRAP_COLUMN, WRAP_DEFECT, 0, amount=WRAP_AMOUNT)
+    case.blank(6)
+    case.finish()
+
+    assert trailing - leading == WRAP_DROPS + 4 and trailing & model.LINE_MASK == leading + delay
+    assert case.of_type(model.LEADING, [leading]) and case.of_type(model.TRAILING, [leading + delay])
+    assert good == (not case.of_type(model.COINCIDENT, [leading + delay]))
+    return case
+
+
 def run_soft_reset(orientations):
     """Core reset requested at each of the six core-cycle phases of a record
     with the port saturated; every received record is whole and matches."""
@@ -1461,6 +1537,64 @@
     return case
 
 
+def run_flush_slow(orientations, cut=None, case=None):
+    """Link reset, core reset and both together, each in mid-line of a
+    1,100-pixel line with lnk_clk at 80 ns: the link reset's cut line is
+    padded and the core reset's line is lost, neither counts its pixels
+    beyond column 1,023, and the whole lines after each are processed as
+    the model gives them. A link reset that cuts a short line drops the
+    line that starts in it. Then one long line counts its extra pixels.
+    A bad run gives its own case."""
+    good = case is None
+    case = case or Case("flush_slow", orientations, seed=43, watchdog_us=9000)
+    case.link_period(FLUSH_LINK_NS)
+    case.start(ctrl=0x1 | 0x4 | 0x8, delay=2, shift=6, min_resp=150)
+    cut_at = FLUSH_SYNC_PIXEL + (FLUSH_CUT if cut is None else cut)
+
+    def scene(column):
+        first = case.rows
+        case.scratch(0, first + 9, column, 8, 90)
+        case.scratch(1, first + 10, column + 1, 8, 90)
+        warm_up(case, 14)
+
+    def counters():
+        case.sync_idle()
+        case.read(DROP_LINE, case.drop_line)
+        case.read(DROP_PIX, case.drop_pix)
+
+    scene(640)
+
+    # link reset: the cut line padded, a statistics restart behind it
+    seq = case.line(length=FLUSH_LONG, cut_at=cut_at)
+    case.sync_pixel(seq, FLUSH_SYNC_PIXEL)
+    case.write(CMD, CMD_LINK)
+    case.write(CMD, CMD_RESTART)
+    counters()
+    scene(540)
+
+    # link reset that a line starts in, dropped and counted
+    seq = case.line(length=FLUSH_SYNC_PIXEL + FLUSH_SHORT, cut_at=cut_at)
+    case.line()
+    case.sync_pixel(seq, FLUSH_SYNC_PIXEL)
+    case.write(CMD, CMD_LINK)
+    case.write(CMD, CMD_RESTART)
+    counters()
+    scene(760)
+
+    # core reset, and both together: the line is lost
+    for command, column in ((CMD_CORE, 120), (CMD_CORE | CMD_LINK, 880)):
+        seq = case.line(length=FLUSH_LONG, lost=True)
+        case.sync_pixel(seq, FLUSH_SYNC_PIXEL)
+        case.write(CMD, command)
+        counters()
+        scene(column)
+
+    case.line(length=FLUSH_LONG)
+    case.finish()
+    assert not good or (case.drop_line == 1 and case.drop_pix == FLUSH_LONG - COLUMNS)
+    return case
+
+
 def run_chip_reset(orientations):
     """rst_n at its minimum length with a frame and a line in the first
     cycle after it, in mid-traffic with a frame that must be lost, and
@@ -1694,7 +1828,7 @@
 
     for case in cases:
         case.words.append(OP_END << 56)
-    return cases + split_bad_cases(orientations)
+    return cases + split_bad_cases(orientations) + wrap_flush_bad_cases(orientations)
 
 
 def split_bad_cases(orientations):
@@ -1741,6 +1875,64 @@
     return cases
 
 
+class ModuloCoincidence(model.Coincidence):
+    """The coincidence history of revisions 0 and 1, which takes the gap
+    between two line numbers modulo 16,384."""
+
+    def step(self, line, *others):
+        if self.previous is not None:
+            line = self.previous + (line - self.previous - 1) % (model.LINE_MASK + 1) + 1
+        return super().step(line, *others)
+
+
+class ModuloGaps(Case):
+    """A run whose model takes line gaps modulo 16,384."""
+
+    def power_on(self):
+        super().power_on()
+        self.chip.coincidence = ModuloCoincidence()
+
+
+class RestCounted(Case):
+    """A run whose model counts the pixels beyond column 1,023 of a line
+    that a soft reset cuts."""
+
+    def _arrive(self, seq, row, length, gap, cut_at, lost, in_reset):
+        super()._arrive(seq, row, length, gap, cut_at, lost, in_reset)
+        if lost or cut_at is not None:
+            self.drop_pix += max(length - COLUMNS, 0)
+
+
+class StaleLine(Case):
+    """A run whose model takes the first pixels of a line cut by a core
+    reset as a short line of its own after the reset, as a FIFO that kept
+    them would give."""
+
+    def write(self, address, value, die=DUT, posted=False):
+        super().write(address, value, die, posted)
+        if die == DUT and address == CMD and value & CMD_CORE and self.accepted:
+            row = self.rows - 1
+            pixels = [[self.pixel(row, column, channel) for column in range(8)] for channel in (0, 1)]
+            self.chip.feed_line(self.number - 1, *pixels)
+            self._take()
+
+
+def wrap_flush_bad_cases(orientations):
+    """An ID read that expects revision 1; records of a model that matches
+    lines across the wrap of the line numbers; and counters or records of
+    one that counts the rest of a cut line or lets a cut line's pixels in
+    after a core reset."""
+    case = Case("id_revision_1", orientations, watchdog_us=600)
+    case.reset()
+    case.wait_bist()
+    case.read(ID, 0x6D08 | orientations)
+    case.words.append(OP_END << 56)
+    cases = [case, run_coinc_wrap(orientations, ModuloGaps("coinc_wrap_modulo", orientations, seed=5, watchdog_us=6000))]
+    for name, kind in (("flush_rest_counted", RestCounted), ("flush_stale_line", StaleLine)):
+        cases.append(run_flush_slow(orientations, case=kind(name, orientations, seed=43, watchdog_us=9000)))
+    return cases
+
+
 def main(argv=None):
     parser = argparse.ArgumentParser(description="bench vectors from the reference model")
     parser.add_argument("-n", "--orientations", type=int, default=default_orientations())
@@ -1763,7 +1955,9 @@
         if case.level_bits:
             case.check_level_bits((0, 1))
         if name == "resets":
-            check_cut_points(case, args.orientations)
+            check_cut_points(case, args.orientations, run_resets, cut_points())
+        if name == "flush_slow":
+            check_cut_points(case, args.orientations, run_flush_slow, FLUSH_CUTS)
         case.write_files(args.out)
         print(case.summary())
     if not args.runs:
@@ -1790,15 +1984,15 @@
     return cases
 
 
-def check_cut_points(case, orientations):
+def check_cut_points(case, orientations, run, points):
     """The link reset's cut point is known only to a window of pixels; the
     records must not depend on where in it the line is cut."""
     expected = [(record["value"], record["flags"]) for record in case.records]
-    for cut in cut_points():
-        other = run_resets(orientations, cut)
+    for cut in points:
+        other = run(orientations, cut)
         other.mark_collisions()
         if [(record["value"], record["flags"]) for record in other.records] != expected:
-            raise ValueError(f"resets: the records change with the cut point ({cut} pixels)")
+            raise ValueError(f"{case.name}: the records change with the cut point ({cut} pixels)")
 
 
 if __name__ == "__main__":
