.. ============================================================================
.. release_1_3.rst    Release 1.3 run from a clean clone
.. ============================================================================

=========================
Release 1.3 run
=========================

1 Run
=====

Release 1.3 is speed grade 2 with its link window closed, at commit
555773f. A clone of the repository at that commit ran the following steps
with an empty build folder, an empty HOME and only ``PATH``,
``PYTHON_EXE``, ``PDK_ROOT`` and ``FLOW_HOME`` set:

1. ``make signoff_g2 SIGNOFF_ARGS=--record G2_JOBS=10``: release 1.0's
   synthesis and layout at its own thread count, the patched copy of
   revision 1 and the grade's vectors, the grade's synthesis and layout,
   its whole sign-off and every check of the project's own (52 minutes,
   21:12 to 22:04).
2. After step 1, side by side: ``make eco_rev1`` (revision 1's ECO stages
   on release 1.0's routed database, 4 minutes), then ``make views_g2
   check_views_g2`` (30 s), and ``signoff run signoff/gmelinite_g2.toml
   --release -j 8 --out build/signoff_release_g2``, the release bars on
   the grade (31 minutes, to 22:35).

The kit's extra DRC rules ran on their own, beside the release run, on the
grade's GDS of the development folder, whose digest step 1 gave again
(section 5).

2 Databases
===========

The following table gives the databases that the run built beside those
recorded for release 1.0 and revision 1 and those of the development
folder.

======================== ======================== ==========================
File                     Recorded                 Rebuilt here (555773f)
======================== ======================== ==========================
Release 1.0 ``final.odb``  710032053c6f...          710032053c6f...
Release 1.0 ``12_final``   227f4d929109...          227f4d929109...
Revision 1 ``final.odb``   96f0b201f7ba...          96f0b201f7ba...
Revision 1 ``12_final``    e9c881c1b3b7...          e9c881c1b3b7...
Grade 2 ``final.odb``      48253a3d8224... (dev.)   48253a3d8224...
Grade 2 ``12_final``       3ad75373865f... (dev.)   3ad75373865f...
Grade 2 ``final.gds``      c5596c71d484... (dev.)   c5596c71d484...
======================== ======================== ==========================

3 Speed grade 2
===============

The grade's sign-off ended OPEN on the mutant score alone, with every
timing item passing and nothing under the link input's former pending
rows:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        60 of 60 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 149 s
   PASS  crossings    10 of 10 items passed, 168 s
   PASS  exceptions   3 of 3 items passed, 231 s
   PASS  frozen       4 of 4 items passed, 255 s
   PASS  gatesim      24 of 24 items passed, 482 s
   PASS  ir           2 of 2 items passed, 909 s
   OPEN  mutants      1 of 2 items passed, 1016 s
   PASS  drc          3 of 3 items passed, 1596 s
   PASS  lvs          24 of 24 items passed, 1940 s
   SIGNOFF OPEN gmelinite_g2 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record

Every check of the project's own passed after it:

.. code-block:: text

   PASS insertion func_slow_1p08V_125C: clk 1.117 to 2.756 ns over 8921 registers, limit 3.50 ns
   PASS trunk nets: 248 nets from the clk, lnk_clk, ring_clk pads to the last buffer level (clk 210,
        lnk_clk 28, ring_clk 10), 0 without clock_trunk
   check_clock: 30 passed, 0 failed
   PASS utilization ceiling: 52.66% of at most 53.0%, standard cells 972557 of at most 987666 um2
   scan_shift: 8 chains, 9635 flops, 2474 cycles at 50 ns, 10157 bits compared, 0 wrong
   xprop: PASS
   check_em: PASS, 672883 items under half the LEF limit, worst ratio 0.5926
   check_clock_cases: link_trunk_narrow fails as it must, on:
       FAIL trunk nets: ... 1 without clock_trunk: lnk_clk clknet_6_0__f__00657_
   final_correlation: 135 slacks, largest difference 0.005 ns, 0 over 0.020 ns

The following table gives the grade's figures beside release 1.2's, from
sign-off's tables of the two release runs.

===================================== ====================== ======================
Figure                                Release 1.2 (dfd0c36)  Release 1.3 (555773f)
===================================== ====================== ======================
Link setup, func and mbist, slow      -0.012 ns              +0.227 ns
Link hold, func and mbist, fast       +0.402 ns              +0.322 ns
Link hold, shift, fast                +0.086 ns              +0.117 ns
SRAM read setup, slow                 +0.286 ns              +0.290 ns
Worst hold                            +0.034 ns              +0.018 ns
Core clock insertion, slow            2.739 ns               2.756 ns
Routed standard cells                 972,624 um2            972,557 um2
Power, workload                       144.01 mW              143.98 mW
Static IR drop                        0.89%                  0.89%
Electromigration, worst ratio         0.597                  0.593
===================================== ====================== ======================

The worst hold, +0.018 ns, is a scan input in shift at the fast corner
(``u_chan[1]/u_window/even_din[1]``), which met as every other path did.

4 Release bars and views
========================

The release bars, under which nothing may be open, failed on the mutant
score alone:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1330 s
   SIGNOFF FAIL gmelinite_g2 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, levels

``make check_views_g2`` read the grade's views back and failed the
verdict alone, 88 of 89 items passing, the shift mode's timing among them:

.. code-block:: text

   FAIL sign-off run: verdict OPEN, accepted PASS
   views_check: 1 failed

5 Extra DRC rules
=================

The sign-off command's DRC check with the kit's extra rules ran from a
copy of the grade's configuration with ``extra_rules = true`` (``make
drc_extra_g2``), alone with two jobs, on the grade's GDS in the development
folder, whose digest (c5596c71d484...) step 1 gave again byte for byte. It
started at 21:00, beside the release run, took 130 minutes and passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7791 s
           note: not counted: 894 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
