.. ============================================================================
.. signoff_fifth.rst    Fifth whole sign-off run, two orientations
.. ============================================================================

=====================================
Fifth whole sign-off run, routed chip
=====================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` ran from commit
a252b2e on the chip of two orientations: the netlist frozen at 7948210, the
core of 2,116.80 um and the die of 2,842.56 um (design specification,
sections 7.1 and 7.6). The layout is the one of the run record "Synthesis
and layout at two orientations". The target took 36 minutes in all on
eight jobs, without the kit's extra DRC rules.

2 Verdict
=========

The verdict was SIGNOFF OPEN with 29 checks passed. The mutant score is the
only miss, and it stands in ``signoff/pending``. The die-area goal of the
limits passed.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1275 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   PASS  goals        2 of 2 items passed
   SIGNOFF OPEN gmelinite (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, record

The six survivors are given with their reasons in the pending row and in
the design review record (finding F4). The main figures are given in the
following table, against the fourth run of four orientations.

============================= ============== ==============
Figure                        Fourth run     Fifth run
============================= ============== ==============
Orientations                  4              2
Standard cells, size check    41,277         36,698
Die area                      8,252,980 um2  8,080,147 um2
Setup slack, worst            +1.311 ns      +1.398 ns
Hold slack, worst             +0.077 ns      +0.085 ns
Power, workload               135.53 mW      120.22 mW
IR drop                       0.79%          0.74%
Utilization                   52.3%          52.4%
Cells after routing           51,209         46,710
Wire length                   2,996,910 um   2,659,081 um
Insertion delay, func slow    2.65 ns        2.48 ns
Electromigration, worst       0.453          0.513
Gate-level runs               24 of 24       24 of 24
Mutants, all / control        23 / 16        24 / 16
============================= ============== ==============

The worst electromigration item is now a Metal1 VSS rail at (2,080.25,
2,079.00) um, about 100 um southwest of the keep-out's corner. It stands at
0.513 of the allowed half limit.

3 The project's own checks
==========================

Every check of the project's own passed on the judged files. The floorplan
check now counts the ports above Metal5 and finds each on its bond pad.

.. code-block:: text

   check_clock: 30 passed, 0 failed
   PASS insertion func_slow_1p08V_125C: clk 1.989 to 2.479 ns over 8901 registers, limit 3.50 ns
   PASS insertion shift_slow_1p08V_125C: clk 1.958 to 2.657 ns over 9615 registers, limit 3.50 ns
   PASS core outline: 2116.80 x 2116.80 um, frozen side 2116.80 um
   PASS port layers: 73 port shapes above Metal5, each on its bond pad; 0 elsewhere
   PASS signal wires: 0 signal shapes above Metal5
   19 passed, 0 failed
   scan_shift: 8 chains, 9615 flops, 2472 cycles at 50 ns, 10161 bits compared, 0 wrong
   xprop: PASS
   check_em: PASS, 656244 items under half the LEF limit, worst ratio 0.5127

The hand-off views of this layout were built and read back by
``make check_views``. Its 89 other items passed, and it fails on the
verdict, since it accepts only SIGNOFF PASS. The pin timing, power, pad,
supply current and scan chain tables of the documents were regenerated
from this run.

4 Not checked
=============

The kit's extra DRC rules are left out of the whole run by its
configuration for a design of this size. A copy of the configuration with
``extra_rules = true`` then ran the DRC check alone on the same GDS
(SHA-256 0a765370...), on two jobs beside other runs. It passed in 7,532 s.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7532 s
           note: not counted: 894 markers inside black boxes, where a bond pad meets its I/O cell

The stricter antenna deck was not run again on this layout.
