.. ============================================================================
.. release_1_6.rst    Release 1.6 run from a clean clone
.. ============================================================================

=========================
Release 1.6 run
=========================

1 Run
=====

Release 1.6 is revision 2, laid out anew (run record "Revision 2"). A
clone of the repository at commit b6050d4 ran the following steps with an
empty build folder, an empty HOME and only ``PATH``, ``PYTHON_EXE``,
``PDK_ROOT`` and ``FLOW_HOME`` set:

1. Side by side: ``make final_odb THREADS=4``, release 1.0's synthesis and
   layout, and ``make rev2_final_odb rev2_gds``, revision 1's and revision
   2's patched copies and revision 2's synthesis, layout and final files
   (6 minutes, 17:04 to 17:11).
2. ``make drc_extra_rev2``, the kit's extra DRC rules on the level's GDS,
   at two jobs beside the rest.
3. ``make signoff_rev2 SIGNOFF_ARGS=--record``, the level's whole sign-off
   with every check of the project's own and the crossing case on release
   1.0.

Two faults of the configuration at b6050d4 showed in step 3, and each was
mended in a commit of its own: it had no pending row for revision 2's
mutant score, and its func and mbist modes lacked the bound on the
link-ring crossing, whose scan path the layout keeps (section 3). The
clone then moved to the commits that mend them, whose layout inputs are
unchanged, so nothing was built again, and ran:

4. ``make signoff_rev2`` at 38ee091, the whole sign-off and every own check
   again (18:11).
5. ``signoff run signoff/gmelinite_rev2.toml --only exceptions --record``,
   the rows of the two exception figures again.
6. ``make views_rev2 check_views_rev2``, ``make pin_timing_rev2
   rev2_picture``, and at 9235dd1 ``signoff run signoff/gmelinite_rev2.toml
   --release``, the release bars (to 18:34). The views check was run again
   at dd93b60 after the fault of section 4 was mended.
7. ``signoff run signoff/gmelinite_rev2.toml`` at dd93b60, the whole
   sign-off once more with the renewed rows.

2 Databases
===========

The following table gives the databases and GDS that the run built beside
those of the development build and, for release 1.0, its release.

============================ ======================== ==========================
File                         Recorded or development  Release run (b6050d4)
============================ ======================== ==========================
Release 1.0 ``final.odb``    710032053c6f...          710032053c6f...
Release 1.0 ``12_final``     227f4d929109...          227f4d929109...
Revision 2 ``final.odb``     f11a99133cb4...          f11a99133cb4...
Revision 2 ``12_final``      357764fca860...          357764fca860...
Revision 2 ``final.gds``     a3acb0638840...          a3acb0638840...
============================ ======================== ==========================

Speed grade 2, rebuilt in the development build from the same sources, with the
edited grid comment and the tree stage's trunk script, gave its recorded
digests (final database 48253a3d8224, routed database 3ad75373865f, GDS
c5596c71d484). Release 1.0 did so in both builds.

3 Sign-off
==========

Step 3 ended SIGNOFF FAIL with 29 checks passed and the mutant score
failed, since the configuration at b6050d4 had no pending row for it:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 39 s
   PASS  crossings    11 of 11 items passed, 121 s
   PASS  slack        60 of 60 items passed, 154 s
   FAIL  mutants      1 of 2 items passed, 1172 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1256 s
   PASS  lvs          24 of 24 items passed, 1511 s
   SIGNOFF FAIL gmelinite_rev2 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, record

The six survivors are those of release 1.0 and revision 1 with the same
descriptions, and the pending row of commit 05a9f0f lists them. The run
also showed that revision 2's layout keeps the scan path from the lockup
latch of chain 7 (``lnk_clk``) into ``u_core/u_ring/req_wdata[11]``, which
the configuration timed as one clock, the weakness G5 of releases 1.0 and
1.1. Commit 38ee091 gives sign-off, the views and the pin tables mode
files that read the metal revisions' bound after the layout's own.

Step 4 then ended with every check passing but the record and the mutant
score:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1019 s
   FAIL  record       16 of 18 items passed, 0 s
           fail excepted_endpoints: 16552, recorded as 16548 (within 0.02)
           fail exceptions: 18, recorded as 16 (within 0.02)
   SIGNOFF FAIL gmelinite_rev2 (not signed off): 29 passed; failed: record; open: mutants; not applicable: frozen, rebuilt, levels

The two figures are those of the bound, which the rows of step 3 did not
have; step 5 recorded them again (commit 9235dd1). Every check of the
project's own passed in steps 3 and 4:

.. code-block:: text

   check_clock: 30 passed, 0 failed
   PASS trunk nets: 393 nets from the clk, lnk_clk, ring_clk pads to the last buffer level (clk 349, lnk_clk 30, ring_clk 11, rpt_div 3), 0 without clock_trunk
   PASS trunk width: 115673 um of trunk wire, tapers at pins up to 4.25 um (limit 5.0 um), 0 narrow stretches elsewhere or longer
   check_clock_cases: gate_clock_narrow fails as it must
   check_clock_cases: gate_output_narrow fails as it must
   check_clock_cases: link_trunk_narrow fails as it must
   scan_shift: 8 chains, 9662 flops, 2480 cycles at 50 ns, 10178 bits compared, 0 wrong
   xprop: 49982 samples of rpt_clk, rpt_sop and rpt_data, 8507 of ring_sout and ring_dout, 0 unknown
   check_em: PASS, 658472 items under half the LEF limit, worst ratio 0.4752
   rev2_crossing_case: release 1.0 fails as it must: fail unlisted/func: 4 crossings with no [[crossing]] entry, into u_fifo_wr_rst_sync and u_fifo_rd_rst_sync

The floorplan check passed 19 of 19. Setup is +1.357 ns (a link input) and
hold +0.073 ns (a link input in shift, fast corner), against release
1.5's +1.457 and +0.045 ns. The ``lnk_clk`` to ``ring_clk`` bound holds at
+7.384 ns at the slow corner. Static IR drop is 0.74% at 120.48 mW.

The release bars (step 6) gave SIGNOFF FAIL with 30 checks passed and the
mutant score failed alone, lock passing 2 of 2 and record 18 of 18 against
the renewed rows:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 988 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL gmelinite_rev2 (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels

The whole sign-off of step 7, at dd93b60 with the renewed rows, ended
SIGNOFF OPEN with 30 checks passed and the mutant score open, its figures
those of step 4:

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 126 s
   PASS  slack        60 of 60 items passed, 151 s
   OPEN  mutants      1 of 2 items passed, 1123 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN gmelinite_rev2 (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, levels

``make check_views_rev2`` on this run passed 88 of 89 items, the verdict
alone failing.

4 Views
=======

``make check_views_rev2`` in step 6 failed three items: the verdict, which
it accepts only as PASS, and the judged database and GDS, because the
check looked up the configuration's file paths as written, while revision
2's name the build folder through its ``[vars]`` entry and the report
gives them expanded. The check now expands them (commit dd93b60), and run
again on the same views it passed 88 of 89 items, the verdict alone
failing.

5 Extra DRC rules
=================

``make drc_extra_rev2`` ran the kit's deck with its extra rules turned on,
sign-off's DRC check alone, on the GDS that the level's sign-off judged
(a3acb0638840), in the release run's own clone. It passed 3 of 3 items in
5,809 s (97 minutes, at two jobs beside the sign-off runs):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5809 s
           note: not counted: 894 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

6 Failed or not checked
=======================

* The whole sign-off of the release commit (b6050d4) failed on the mutant
  score, which had no pending row, and the repeated run at 38ee091 on the
  record of the two exception figures. The run of step 7 at dd93b60 ended
  OPEN. The project's own checks ran in steps 3 and 4, not after step 7,
  on the same layout.
* The pin timing and ring chain tables state the verdict of the run that
  they were read from (FAIL, step 4).
* The level's mutant score stays open at 24 of 30.
* Speed grade 2 was not laid out with the mend.
