.. ============================================================================
.. release_1_4.rst    Release 1.4 run from a clean clone
.. ============================================================================

=========================
Release 1.4 run
=========================

1 Run
=====

Release 1.4 is the metal revision of revision 1, at commit e628ac6. A
clone of the repository at that commit ran the following steps with an
empty build folder, an empty HOME and only ``PATH``, ``PYTHON_EXE``,
``PDK_ROOT`` and ``FLOW_HOME`` set:

1. ``make eco_rev1_metal final_odb``: release 1.0's synthesis and layout,
   revision 1's patched copy, synthesis and ECO stages, and the metal
   revision's stages and final files (9 minutes, 02:15 to 02:24).
2. After step 1, side by side: ``make g2_final_odb g2_gds``, speed grade
   2's synthesis and layout at its own thread count, to compare its
   digests, and ``make signoff_rev1_metal SIGNOFF_ARGS=--record
   SIGNOFF_JOBS=6``, revision 1's final database and the metal revision's
   whole sign-off with every check of the project's own (51 minutes, to 03:15).
3. After the sign-off, side by side: ``make views_rev1_metal
   check_views_rev1_metal`` and ``signoff run
   signoff/gmelinite_rev1_metal.toml --release -j 6 --out
   build/signoff_release_rev1_metal``, the release bars (36 minutes, to 03:51),
   then ``make pin_timing_rev1_metal metal_picture``.

A first release run, from a clean clone of commit b5070c2 in the same way,
built the same databases and GDS and ended its sign-off SIGNOFF OPEN on
the mutant score alone, but one of the project's own checks failed:
``make metal_overflow`` named revision 1's final database as a
prerequisite, and in the metal revision's own sign-off make revision 1's
ECO rules take the metal revision's folder as their base, so make tried
to rebuild revision 1 from the metal revision's database and stopped in
its netlist stage. Every other check of that run passed. Commit e628ac6
has the report test for the database instead, and that run was stopped
after its sign-off. Its ``make drc_extra_rev1_metal`` ran on to the end
on its GDS, whose digest the release run gave again (section 5).

CI (``.ci/run``) passed on a clean clone of b5070c2 with an empty HOME in
18.9 minutes, and on one of ed826f9 in 18.1 minutes.

2 Databases
===========

The following table gives the databases that the run built beside those
recorded for release 1.0, revision 1 and speed grade 2 and those of the
metal revision's trial in the development folder.

=========================== ======================== ==========================
File                        Recorded                 Rebuilt here (e628ac6)
=========================== ======================== ==========================
Release 1.0 ``final.odb``   710032053c6f...          710032053c6f...
Release 1.0 ``12_final``    227f4d929109...          227f4d929109...
Revision 1 ``final.odb``    96f0b201f7ba...          96f0b201f7ba...
Revision 1 ``12_final``     e9c881c1b3b7...          e9c881c1b3b7...
Grade 2 ``final.odb``       48253a3d8224...          48253a3d8224...
Grade 2 ``12_final``        3ad75373865f...          3ad75373865f...
Grade 2 ``final.gds``       c5596c71d484...          c5596c71d484...
Metal ``final.odb``         9d2e0a2ac69f... (trial)  9d2e0a2ac69f...
Metal ``12_final``          b73af8fb8e81... (trial)  b73af8fb8e81...
Metal ``final.gds``         ec705db25ef5... (trial)  ec705db25ef5...
=========================== ======================== ==========================

The metal revision's databases and GDS are byte for byte the trial's, so
the trial's figures in the run record of the metal revision are the
release's.

3 Metal revision
================

``make signoff_rev1_metal`` ended SIGNOFF OPEN on the mutant score alone,
and every check of the project's own passed after it:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 252 s
   PASS  frozen       12 of 12 items passed, 289 s
   PASS  drc          3 of 3 items passed, 1642 s
   OPEN  mutants      1 of 2 items passed, 1766 s
   PASS  lvs          24 of 24 items passed, 2094 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF OPEN gmelinite_rev1_metal (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record
   check_clock: 30 passed, 0 failed
   scan_shift: 8 chains, 9635 flops, 2506 cycles at 50 ns, 10413 bits compared, 0 wrong
   xprop: PASS
   check_em: PASS, 657618 items under half the LEF limit, worst ratio 0.5133
   check_clock_cases: link_trunk_narrow fails as it must
   revision_1: metal_overflow: 3 congestion markers, 3 in the clock channel (x 1147.36 to 1207.68 um)
   metal_revision: metal_overflow: 3 congestion markers, 2 in the clock channel (x 1147.36 to 1207.68 um)
   metal_reroutes: 115 nets rerouted: 52 of the 52 trunk nets and 63 other nets
   metal_masks: 30 layers compared, 0 differ, free layers 8 10 19 29 30 49 50 66 67, 133 s
   metal_cases: trunks_48 fails as it must
   metal_cases: route_move fails as it must
   metal_cases: reroutes_extra fails as it must
   metal_cases: masks_activ fails as it must: metal_masks: FAIL: 1/0 (1 polygons differ)

The record check wrote the level's 16 figures to ``runs/signoff.csv``,
which is committed from this run. Its figures are those of the trial in
the run record of the metal revision, whose tables before and after
(``runs/rev1_metal_tables.rst``) are generated from this run's sign-off
tables beside revision 1's, and equal the trial's.

4 Release bars, views and tables
================================

The release bars on the metal revision gave SIGNOFF FAIL with 31 checks
passed, failed on the mutant score alone, and the record check compared
its 18 figures with the row that step 2 wrote:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   FAIL  mutants      1 of 2 items passed, 1723 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL gmelinite_rev1_metal (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, levels

``make views_rev1_metal check_views_rev1_metal`` at e628ac6 failed three
items: the verdict, and the fast corner's setup in func and mbist, which
the views read at 3.145 ns against sign-off's 3.207 ns. The views' timing
sessions read one file a mode, the release's, and so timed the link-ring
path without the metal revision's bound. Commit ed826f9 gives the metal
revision's views and pin tables mode files of their own, which source the
release's file and then the bound (review row M8). In the same clone, at
ed826f9, the views were built again from the same sign-off run and read
back: 88 of 89 items passed, and the verdict alone failed, as ``make
check_views`` accepts only SIGNOFF PASS. The fast setup of the views' func
model is now 3.208 ns.

``make pin_timing_rev1_metal metal_picture`` then wrote the metal
revision's pin timing and ring chain tables and the picture of the
rerouted trunks, which are committed from this run. Against release 1.0's
tables (revision 1 has none of its own), the link inputs need 0.05 to 0.06
ns less setup at the pins and hold up to 0.06 ns closer to zero, and
``ring_dout`` leaves up to 0.08 ns later, as the link and ring trees'
insertion rose.

5 Extra DRC rules
=================

The kit's extra DRC rules ran on their own in the first release run's
clone at b5070c2, by ``make drc_extra_rev1_metal``, on that run's GDS
(ec705db25ef5), which the release run built again byte for byte. They
passed, 3 of 3 items, in 8,178 s (136 minutes):

.. code-block:: text

   ec705db25ef53a4d6562dca4ce114802ffeae77839479b7940c9a68403447db6  build/rev1_metal/final.gds
   PASS  drc          3 of 3 items passed, 8178 s

6 Not run
=========

* The extra DRC rules were not run again in the release run's own clone,
  since the GDS is the same file by its digest.
* ``make check_clock_frozen`` was not run in the release clone. It ran in
  the development folder at de7cdac, on release 1.0's and revision 1's
  final layouts of the recorded digests, and found the 52 nets (run record
  of the clock trunks, section 4).
* Revision 1's whole sign-off was not run again. The tables before and
  after take revision 1's from its run in the development folder, on its
  final database of the recorded digest (96f0b201f7ba).
* The mutant score stays open at 24 of 30.
