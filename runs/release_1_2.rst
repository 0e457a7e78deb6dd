.. ============================================================================
.. release_1_2.rst    Release 1.2 run from a clean clone
.. ============================================================================

=========================
Release 1.2 run
=========================

1 Run
=====

Release 1.2 is speed grade 2 at commit dfd0c36, on the frozen release 1.0
and revision 1. A clone of the repository at that commit ran the following
steps with an empty build folder, an empty HOME and only ``PATH``,
``PYTHON_EXE``, ``PDK_ROOT`` and ``FLOW_HOME`` set, each step after the
last:

1. ``make signoff``: synthesis and layout of release 1.0 and its whole
   sign-off with the project's own checks, with four jobs (53 minutes,
   15:43 to 16:37).
2. ``make signoff_rev1 SIGNOFF_JOBS=10``: the patched copy, its synthesis,
   the ECO stages and the whole sign-off of revision 1 with the project's
   own checks (44 minutes, to 17:21).
3. ``make signoff_g2 SIGNOFF_ARGS=--record G2_JOBS=10``: the grade's copy
   and vectors, its synthesis and layout and its whole sign-off with the
   project's own checks (51 minutes, to about 18:13).
4. ``signoff run signoff/gmelinite_g2.toml --release -j 12 --out
   build/signoff_release_g2``, the release bars on the grade (37 minutes).
5. ``make views_g2 check_views_g2`` (30 s).

Steps 2 on were first to run with four jobs from the same script; the
script was stopped during step 1 and a second one, which waited for step
1's make to end, ran them with more jobs, since the machine had cores to
spare. The kit's extra DRC rules ran on their own, beside the release run,
on the grade's GDS of the development folder, whose digest the clone's
step 3 gave again (section 5).

2 Release 1.0 and revision 1 rebuilt
====================================

The following table gives the databases that steps 1 to 3 built beside
those of the releases.

======================== ======================== ==========================
File                     Recorded                 Rebuilt here (dfd0c36)
======================== ======================== ==========================
Release 1.0 ``final.odb``  710032053c6f...          710032053c6f...
Release 1.0 ``12_final``   227f4d929109...          227f4d929109...
Revision 1 ``final.odb``   96f0b201f7ba...          96f0b201f7ba...
Revision 1 ``12_final``    e9c881c1b3b7...          e9c881c1b3b7...
Grade 2 ``final.odb``      409153fcc2b9... (third)  409153fcc2b9...
Grade 2 ``12_final``       09cb1b089c84... (third)  09cb1b089c84...
Grade 2 ``final.gds``      97013eb33634... (dev.)   97013eb33634...
======================== ======================== ==========================

Step 1 ended as release 1.0 did, and every check of the project's own
passed (clock 30 of 30, floorplan 19 of 19, scan shift, four-state,
electromigration with a worst ratio of 0.5127):

.. code-block:: text

   SIGNOFF OPEN gmelinite (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, levels

Step 2 rebuilt revision 1's ECO with the databases of its release and
ended as release 1.1 did, with the project's own checks passing (clock 30
of 30, floorplan 19 of 19, scan shift of 9,635 flops with 0 wrong,
four-state, electromigration):

.. code-block:: text

   SIGNOFF OPEN gmelinite_rev1 (not signed off): 31 passed; open: mutants; not applicable: rebuilt, levels

3 Speed grade 2
===============

Step 3 built the grade's layout with the databases of its third whole run
in the development folder, and the GDS, which now carries no dates, with
the bytes of the development folder's rebuild. Its sign-off gave the
figures of the run record of the grade's layout, section 3, with the
link input's setup and the mutant score as the open items:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    10 of 10 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           fail setup/func/slow_1p08V_125C: -0.01186 ns (at least 0), lnk_dark[11] to
             u_core/u_link_rx/dark_q[11]$_DFF_PN0_/D; 1 of 20918 endpoints miss [open: ...]
   SIGNOFF OPEN gmelinite_g2 (not signed off): 29 passed; open: mutants, slack; not applicable: rebuilt, levels, record

The sign-off rows of ``runs/signoff.csv`` that step 3 recorded equal those
of the third whole run.

4 Release bars and views
========================

The release bars, under which nothing may be open, failed on the two open
items alone:

.. code-block:: text

   SIGNOFF FAIL gmelinite_g2 (not signed off): 30 passed; failed: mutants, slack; not applicable: rebuilt, levels

Step 5 built the grade's views and read them back. At dfd0c36 the check
failed 5 items: the verdict (it accepts only SIGNOFF PASS), the copies of
the grade's constraints, which the check then looked for beside the
release's at ``constraints/``, and the timing of shift mode at the three
corners. Commit d871d4e makes the check compare each copy with the
committed file at its own path; the clone pulled it, whose other changes
are documents, and ``make check_views_g2`` again failed 4 of 89 items,
passing the constraints:

.. code-block:: text

   FAIL sign-off run: verdict OPEN, accepted PASS
   FAIL timing slow shift: setup 1.983 ns, hold 0.209 ns, sign-off 2.020 and 0.209 ns, within 0.010 ns
   FAIL timing typ shift: setup 3.896 ns, hold 0.109 ns, sign-off 3.921 and 0.109 ns, within 0.010 ns
   FAIL timing fast shift: setup 4.966 ns, hold 0.033 ns, sign-off 4.981 and 0.034 ns, within 0.010 ns
   views_check: 4 failed

The worst setup path of shift mode is the chip reset's bound of 7.0 ns,
from ``rst_n`` to a synchronizer, and the flat netlist's session reads it
0.015 to 0.037 ns below sign-off, beyond the check's tolerance of
0.010 ns. Hold agrees. The cause was not found in the time of the run and
stays a listed miss of the views check.

5 Extra DRC rules
=================

The sign-off command's DRC check with the kit's extra rules ran from a
copy of the grade's configuration with ``extra_rules = true`` (``make
drc_extra_g2``), alone with two jobs, on the grade's GDS in the
development folder, whose digest (97013eb33634...) step 3 gave again
byte for byte. It started at 15:53, beside the other runs of the
machine, took 132 minutes and passed, with no note that the extra rules
were left out:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7893 s
           note: not counted: 894 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
