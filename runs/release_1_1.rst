.. ============================================================================
.. release_1_1.rst    Release 1.1 run from a clean clone
.. ============================================================================

=========================
Release 1.1 run
=========================

1 Run
=====

Release 1.1 is revision 1 at commit 9bd3068, on the frozen release 1.0.
A clone of the repository, made one commit earlier and brought to 9bd3068
by a pull before anything was built in it, ran the following steps with an
empty build folder, an empty HOME and only ``PATH``, ``PYTHON_EXE``,
``PDK_ROOT`` and ``FLOW_HOME`` set:

1. ``make eco_rev1``: synthesis and the layout of release 1.0 to its routed
   database, the patched copy of revision 1 and its synthesis, the ECO
   stages, the final stage and the sign-off database (6 minutes).
2. ``make signoff SIGNOFF_JOBS=6``: the whole sign-off of release 1.0 with
   the project's own checks (37 minutes).
3. ``make signoff_rev1 SIGNOFF_JOBS=6``: the whole sign-off of revision 1
   with the project's own checks (33 minutes).
4. ``signoff run signoff/gmelinite_rev1.toml --release -j 8 --out
   build/signoff_release_rev1``, the release bars on revision 1.
5. ``make views_rev1 check_views_rev1`` and ``make eco_compare
   eco_picture``.
6. The sign-off command's DRC check alone, with the kit's extra rules, from
   a copy of the revision 1 configuration with ``extra_rules = true``, on
   the GDS of step 1.

Steps 2 and 3 were first started together, and the revision 1 run stopped
at once: both makes rewrote the content stamp of the release synthesis at
the same moment (``mv: cannot stat 'build/gmelinite/synth.stamp.new'``).
It was started again 26 s later, while step 2 ran on, and the release bars
that had begun behind the failed step were stopped and run after step 3.
The two sign-off runs then overlapped, each with six jobs. Step 5 ran at
9bd3068, and ``make eco_compare`` once more at ae73a92, whose only change
to what step 5 builds is the comparison table's header without trailing
blanks; the clone had pulled the commits between, which touch documents
alone. Two makes in one build folder can race on a content stamp in this
way, so the steps of a release run are best started one after the other.

Each update of a content stamp now writes a temporary file named by its
own shell's process ID (commit 70bd8fe). In a scratch test of 40 rounds,
two makes of different targets that update one stamp failed in every
round with the old macro, as step 3 did, and in none with the new one,
which also left the stamp's content as before. Sign-off targets whose
shared stages are up to date can therefore run side by side. Two makes
that both have to rebuild one stage still build it twice into the same
files, so such steps are still started one after the other.

2 Release 1.0 rebuilt
=====================

``make signoff`` rebuilds release 1.0 from the same scripts. Its
databases are byte for byte those of release 1.0, as the following table
shows, and only the GDS differs, by the time stamps that it carries.

================= ======================== ==========================
File              Release 1.0 (ca50158)    Rebuilt here (9bd3068)
================= ======================== ==========================
``final.odb``     710032053c6f...          710032053c6f...
``12_final.odb``  227f4d929109...          227f4d929109...
================= ======================== ==========================

Step 2 ended as release 1.0 did:

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN gmelinite (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, levels

3 Revision 1
============

The ECO of step 1 repeated the second trial of the run record of revision
1 exactly: its databases equal the trial's (``final.odb`` 96f0b201f7ba...,
``12_final.odb`` e9c881c1b3b7...). Step 3 ended SIGNOFF OPEN with 31 checks
passed, the lock compared, and every recorded figure of revision 1 within
its band:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 155 s
   PASS  frozen       7 of 7 items passed, 252 s
   OPEN  mutants      1 of 2 items passed, 1589 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   PASS  rtl          7 of 7 items passed, 1607 s
   PASS  drc          3 of 3 items passed, 1411 s
   PASS  lvs          24 of 24 items passed, 1618 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN gmelinite_rev1 (not signed off): 31 passed; open: mutants; not applicable: rebuilt, levels

The project's own checks on the revision 1 layout all passed:

.. code-block:: text

   check_clock: 30 passed, 0 failed
   scan_shift: chain 7  length  1221  bits  1285  errors     0
   scan_shift: 8 chains, 9635 flops, 2506 cycles at 50 ns, 10413 bits compared, 0 wrong
   xprop: PASS
   check_em: PASS, 657618 items under half the LEF limit, worst ratio 0.5132

The floorplan check passed on every item, with 9,635 scan cells and 8
chains. The figures of revision 1 beside release 1.0 are in the run record
of revision 1, section 6.

4 Release bars
==============

Step 4 took 26 minutes and ended SIGNOFF FAIL, with exit code 1. The
release bars accept no pending row, so the mutant score fails there, and
every other check passed as in step 3:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1141 s
   SIGNOFF FAIL gmelinite_rev1 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, levels

5 Views
=======

``make views_rev1`` built the hand-off views of revision 1 in
``build/rev1/views/``, and ``make check_views_rev1`` read them back: 88
items passed, and the check failed on one, the verdict, since it accepts
only SIGNOFF PASS (``FAIL sign-off run: verdict OPEN, accepted PASS``), as
for release 1.0. Timing read from the views was within 0.010 ns of
sign-off's in every mode and corner (fast corner, func: setup 3.172 ns,
hold 0.083 ns, against sign-off's 3.170 and 0.083 ns).

6 Extra DRC rules
=================

The sign-off command's DRC check with the kit's extra rules ran on the
revision 1 GDS of step 1, as step 6, alone and with two jobs, from a copy
of the revision 1 configuration with ``extra_rules = true``. It took 107
minutes and passed, with no note that the extra rules were left out:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6432 s
           note: not counted: 894 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The deck item ran 863 KLayout rules with density, and the GDS held every
shape and cell of the database.

7 Not signed off
================

Release 1.1 is not signed off. The mutant score of revision 1, 24 of 30
where 26 are needed, stands open in ``signoff/pending`` with its reasons,
as that of release 1.0 does, and the release bars accept no open item.
