.. ============================================================================
.. signoff_fourth.rst    Fourth whole sign-off run of the routed chip
.. ============================================================================

======================================
Fourth whole sign-off run, routed chip
======================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` ran from commit
97c9204. Since the third run (``signoff_third.rst``) the scan stitch removes
cells left without a load, the bist run times its BIST runs against their
command frame, and ``make signoff`` writes the scan shift netlist again from
the judged database. The layout was redone from the scan stitch on, and
layout and GDS took 10 minutes on four threads. The sign-off command took
30 minutes on eight jobs without the kit's extra DRC rules, and the
project's own checks six more.

The same target then ran on a fresh clone of 97c9204 with an empty HOME
and an empty build folder, with six jobs and without ``--record``. It gave
the same figures to the last digit (setup +1.310918 ns, hold +0.07724 ns,
135.5298 mW, 51,209 cells), and its record check passed 18 of 18 figures
against the file of the third run.

2 Verdict
=========

The verdict was SIGNOFF OPEN with 28 checks passed: every check passed
except two whose misses stand in ``signoff/pending``. The target ended with
exit code 0.

.. code-block:: text

   OPEN  routing      4 of 5 items passed, 721 s
           fail top_layer: 53 nets above Metal5: clk on TopMetal2 at 1144.000 105.000 um, ...
   OPEN  mutants      1 of 2 items passed, 1238 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
   SIGNOFF OPEN gmelinite (not signed off): 28 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, record

The routing row stands because the locked top layer counts the ports, whose
pins sit on TopMetal2 bond pads; no signal wire runs above Metal5. The
mutant survivors are given with their reasons in the pending row. The
main figures are given in the following table, against the third run.

============================= ============== ==============
Figure                        Third run      Fourth run
============================= ============== ==============
Setup slack, worst            +1.279 ns      +1.311 ns
Hold slack, worst             +0.072 ns      +0.077 ns
Power, workload               135.44 mW      135.53 mW
IR drop                       0.79%          0.79%
Utilization                   52.4%          52.3%
Cells after routing           51,684         51,209
Insertion delay, func slow    2.64 ns        2.65 ns
Electromigration, worst       0.445          0.453
Gate-level runs               25 of 25       24 of 24
Mutants, all / control        22 / 16        23 / 16
============================= ============== ==============

3 The project's own checks
==========================

Every check of the project's own passed on the judged files.

.. code-block:: text

   check_clock: 30 passed, 0 failed
   PASS insertion func_slow_1p08V_125C: clk 2.119 to 2.649 ns over 9285 registers, limit 3.50 ns
   PASS insertion shift_slow_1p08V_125C: clk 2.119 to 2.772 ns over 9999 registers, limit 3.50 ns
   18 passed, 0 failed
   scan_shift: 8 chains, 9999 flops, 2586 cycles at 50 ns, 10689 bits compared, 0 wrong
   xprop: PASS
   check_em: PASS, 698567 items under half the LEF limit, worst ratio 0.4529

The hand-off views of this layout passed their read-back (``views.rst``,
section 9).

4 Not checked
=============

The kit's extra DRC rules were not run in the whole run, whose
configuration leaves them out for a design of this size. A copy of the
configuration with ``extra_rules = true`` then ran the DRC check alone on
the same GDS, which passed in 3,617 s.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3617 s
           note: not counted: 894 markers inside black boxes, where a bond pad meets its I/O cell

The sign-off
command's antenna check and the kit's antenna deck pass a net whose gates
are joined to a driver only through a higher metal, as at an SRAM's pins,
where the macro abstract carries no antenna values. A copy of the kit's
antenna deck that counts no such driver as a diode was therefore run on the
final GDS with KLayout (21 minutes). It reported no marker.
