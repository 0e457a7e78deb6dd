.. ============================================================================
.. release_1_5.rst    Release 1.5 run from a clean clone
.. ============================================================================

=========================
Release 1.5 run
=========================

1 Run
=====

Release 1.5 is the second metal revision of revision 1, at commit 803042f.
A clone of the repository at that commit ran the following steps with an
empty build folder, an empty HOME and only ``PATH``, ``PYTHON_EXE``,
``PDK_ROOT`` and ``FLOW_HOME`` set:

1. ``make eco_rev1_metal2 final_odb``: release 1.0's synthesis and layout,
   revision 1's patched copy, synthesis and ECO stages, release 1.4's
   stages and final files, and the second metal revision's stages and
   final files (16 minutes, 06:33 to 06:49).
2. After step 1, side by side:

   * ``make signoff_rev1_metal2 SIGNOFF_ARGS=--record SIGNOFF_JOBS=6``,
     release 1.4's final DEF and the level's whole sign-off with every
     check of the project's own (60 minutes, to 07:49), then ``make
     views_rev1_metal2 check_views_rev1_metal2`` and ``signoff run
     signoff/gmelinite_rev1_metal2.toml --release -j 6 --out
     build/signoff_release_rev1_metal2``, the release bars (to 08:31), and
     ``make pin_timing_rev1_metal2 metal2_picture``;
   * ``make drc_extra_rev1_metal2``, the kit's extra DRC rules on the
     level's GDS;
   * ``make eco_rev1 g2_final_odb g2_gds``, revision 1's final files and
     speed grade 2's synthesis and layout at its own thread count, to
     compare their digests, then ``make trunk_probe_report``, the probe of
     the four released layouts, and sign-off's slack, clocks and
     electrical checks on release 1.4's final database (``signoff run
     signoff/gmelinite_rev1_metal.toml --only slack,clocks,electrical``),
     the "before" of the timing tables.

3. ``make metal2_compare``, the timing tables before and after (run once
   the sign-off runs had ended, at 07:51, and again at the end of the
   script with the same output).

``make metal2_picture`` failed in this run: the picture script knew the
colours of ``lnk_clk``, ``ring_clk`` and ``clk`` only, and stopped on the
first ``rpt_div`` net. It was mended after the release commit, and the
picture was drawn from the development folder's layout of the same digest
(section 6).

2 Databases
===========

The following table gives the databases that the run built beside those
recorded for the frozen releases and those of the second metal revision's
development build.

============================ ======================== ==========================
File                         Recorded                 Rebuilt here (803042f)
============================ ======================== ==========================
Release 1.0 ``final.odb``    710032053c6f...          710032053c6f...
Release 1.0 ``12_final``     227f4d929109...          227f4d929109...
Revision 1 ``final.odb``     96f0b201f7ba...          96f0b201f7ba...
Revision 1 ``12_final``      e9c881c1b3b7...          e9c881c1b3b7...
Grade 2 ``final.odb``        48253a3d8224...          48253a3d8224...
Grade 2 ``12_final``         3ad75373865f...          3ad75373865f...
Grade 2 ``final.gds``        c5596c71d484...          c5596c71d484...
Release 1.4 ``final.odb``    9d2e0a2ac69f...          9d2e0a2ac69f...
Release 1.4 ``12_final``     b73af8fb8e81...          b73af8fb8e81...
Release 1.4 ``final.gds``    ec705db25ef5...          ec705db25ef5...
Metal 2 ``final.odb``        550065de0d6a... (trial)  550065de0d6a...
Metal 2 ``12_final``         d27f8e5b16d9... (trial)  d27f8e5b16d9...
Metal 2 ``final.gds``        d012e64a37b5... (trial)  d012e64a37b5...
============================ ======================== ==========================

The frozen levels rebuilt byte for byte with the walk's new setting off,
and release 1.4's trunk stage still found ``clk 6, lnk_clk 33, ring_clk
13`` nets without the rule. The second metal revision's databases and GDS
are byte for byte those of the development build with the reroute stage.

3 Second metal revision
=======================

``make signoff_rev1_metal2`` ended SIGNOFF OPEN on the mutant score alone,
with 30 checks passed, and every check of the project's own passed after
it:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 316 s
   PASS  slack        60 of 60 items passed, 297 s
   PASS  clocks       27 of 27 items passed, 698 s
   PASS  goals        7 of 7 items passed, 0 s
   OPEN  mutants      1 of 2 items passed, 2035 s
   SIGNOFF OPEN gmelinite_rev1_metal2 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record
   check_clock: 30 passed, 0 failed
   PASS trunk nets: 375 nets from the clk, lnk_clk, ring_clk pads to the last buffer level (clk 324, lnk_clk 33, ring_clk 13, rpt_div 5), 0 without clock_trunk
   PASS trunk width: 111743 um of trunk wire, tapers at pins up to 4.25 um (limit 5.0 um), 0 narrow stretches elsewhere or longer
   check_clock_cases: gate_clock_narrow fails as it must
   check_clock_cases: gate_output_narrow fails as it must
   check_clock_cases: link_trunk_narrow fails as it must
   scan_shift: 8 chains, 9635 flops, 2506 cycles at 50 ns, 10413 bits compared, 0 wrong
   check_em: PASS, 657618 items under half the LEF limit, worst ratio 0.5133
   metal_reroutes: 220 nets rerouted: 93 of the 93 trunk nets and 127 other nets
   metal_masks: PASS: every layer outside the routing metals and vias draws the same shapes
   metal2_cases: trunks_1_4, route_move, reroutes_extra and masks_activ fail as they must

The floorplan check passed 19 of 19 and the four-state run of the report
and ring outputs found no unknown value. The goals were cells added,
removed, resized and moved 0 and nets routed again 220 of at most 242.
Setup is +1.457 ns and hold +0.045 ns worst, the latter 0.025 ns below
release 1.4's (run record "Second metal revision of revision 1", section
3).

The release bars (``signoff run --release``) gave SIGNOFF FAIL with 31
checks passed and the mutant score failed alone; lock passed 2 of 2 and
record 18 of 18 against the rows that the whole run wrote to
``runs/signoff.csv``. ``make check_views_rev1_metal2`` passed 88 of 89
items and failed the verdict alone, as it accepts only SIGNOFF PASS.

4 Probe of the released layouts
===============================

``make trunk_probe_report`` in this run gave the totals of the run record
"Trunk nets below the clock gates" for releases 1.0, 1.1, 1.3 and 1.4, and
its bad case failed as it must. Its tables put one net of release 1.3 in
a wrong column (that record, section 4); the committed tables were made
again with the corrected probe on the development folder's databases of
the same digests.

5 Extra DRC rules
=================

``make drc_extra_rev1_metal2`` ran the kit's deck with its extra rules
turned on, sign-off's DRC check alone, on the GDS that the level's
sign-off judged (d012e64a37b5), in the release run's own clone. It passed
3 of 3 items in 8,838 s (147 minutes, at two jobs beside the sign-off
run):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8838 s
           note: not counted: 894 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

6 Failed or not checked
=======================

* ``make metal2_picture`` failed in the release run on the report clock's
  nets (section 1). The committed picture was drawn by the corrected
  script of a later commit from the development folder's layout, whose
  final database has the release's digest.
* The probe's tables of the release run carried the fault of section 4.
* The level's mutant score stays open at 24 of 30, as revision 1's.
* ``make metal2_compare`` times the ends against release 1.4's timing from
  a run of sign-off's slack, clocks and electrical checks alone, not from a
  whole run of release 1.4.
