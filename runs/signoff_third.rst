.. ============================================================================
.. signoff_third.rst    Third whole sign-off run of the routed chip
.. ============================================================================

=====================================
Third whole sign-off run, routed chip
=====================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` ran from commit
8cfc251 on an empty layout folder for the stages from synthesis on. Three
changes since the second run (``signoff_second.rst``) called for it.

=========================== ==================================================
Change                      Reason
=========================== ==================================================
Power grid (5488de5)        The keep-out segments' lanes are now blocked
                            through the core ring band as well. A TopMetal1
                            strap stub at x = 2,185.38 um and a TopMetal2 stub
                            at y = 2,185.48 um ran from the core edge to the
                            core ring across the other supply's segment.
SRAM models (a85ed74)       A BIST enable rise counts only after the enable
                            was seen low. Random start states of gate-level
                            runs began with the enable high, so the injected
                            faults came one BIST run early.
CFAR registers (ad248db)    Cell, orientation and fill registers are packed
                            vectors. The rtl check had paired the array
                            element ``orient[1]`` with the register
                            ``orient_1``.
=========================== ==================================================

Synthesis gave 41,277 cells (9,999 flip-flops). The layout took about five
minutes on four threads, and the sign-off command 2,176 s on eight jobs,
without the kit's extra DRC rules. The stage figures are in
``runs/runs.csv`` under ``route_o4_pdnfix``. Detailed routing ended with no
violation, where both earlier layouts had kept four markers at the keep-out
ring joints.

.. code-block:: text

   [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.
   11_route_detail: 0 router violations, 0 antenna violations
   final: wns 1.219 ns (func_slow), tns 0.000 ns, hold 0.073 ns (func_fast), cells 51684, cell area 1026555 um2

2 Verdict
=========

The verdict was SIGNOFF FAIL with 24 checks passed. Every check that had
failed on its figures in the second run now passes them. Five checks failed
only because their pending rows no longer matched a miss (gatesim, rtl, drc,
lvs, record), and the rows were then removed. The following table gives the
checks that did not pass.

=========== ========= ========================================================
Check       Verdict   Figures and cause
=========== ========= ========================================================
routing     FAIL      53 ports on TopMetal2 bond pads above the locked top
                      layer, Metal5; no signal wire above Metal5. The row
                      stands, since the limit misstates the requirement
mutants     OPEN      22 of 30 (26 needed); 16 of 20 in control logic
gatesim     FAIL      25 of 25 runs pass on both netlists; stale row only
rtl         FAIL      every item passes; stale row only
drc         FAIL      0 markers; stale row only
lvs         FAIL      layout matches the netlist; stale row only
record      FAIL      16 figures written to ``runs/signoff.csv``; stale row
=========== ========= ========================================================

The main figures are given in the following table, against the second run.

============================= ============== ==============
Figure                        Second run     Third run
============================= ============== ==============
Setup slack, worst            +1.365 ns      +1.279 ns
Hold slack, worst             +0.096 ns      +0.072 ns
Power, workload               135.89 mW      135.44 mW
IR drop                       0.79%          0.79%
Utilization                   52.2%          52.4%
Standard cells, synthesized   41,410         41,277
DRC markers                   4              0
LVS                           1 short        clean
Registers differing (rtl)     8              0
============================= ============== ==============

3 The project's own checks
==========================

The checks ran on the held files after the sign-off command. The scan shift
simulation failed on chains 3 to 7 (3,356 wrong bits of 10,689). Its netlist
had not been written again: held files count as old to make, so the netlist
of an earlier layout was simulated against this layout's chain file. A trace
of every chain link on the final database found each scan input driven by
the previous flop's output through buffers alone, so the chains themselves
were sound. With the netlist written from the judged database, the shift
passed, and ``make signoff`` now removes that netlist first (commit
b7bd674).

.. code-block:: text

   check_clock: 30 passed, 0 failed
   PASS insertion func_slow_1p08V_125C: clk 2.102 to 2.639 ns over 9285 registers, limit 3.50 ns
   18 passed, 0 failed
   scan_shift: 8 chains, 9999 flops, 2586 cycles at 50 ns, 10689 bits compared, 0 wrong
   xprop: PASS
   check_em: PASS, 701332 items under half the LEF limit, worst ratio 0.4448

4 Bench after the run
=====================

The bist run gained a timed BIST (commits 20e0053 and 702c320): idle BIST
runs are located against their command frame, and a BIST commanded right
behind a table fill of channel 1 must end later. A partial run of the
design, bench, coverage, gatesim and mutant checks on the same layout then
gave the following.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 46 s
   PASS  coverage     3 of 3 items passed, 49 s
   FAIL  gatesim      24 of 25 items passed, 275 s
           fail pending/*: nothing fails under the pending row gmelinite:gatesim: remove the row
   OPEN  mutants      1 of 2 items passed, 573 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)

The seven survivors are given with their reasons in ``signoff/pending``.

5 Not checked
=============

The whole run judged the bench as it was before the timed BIST, and its
gatesim and mutant figures are those of the partial run above. The kit's
extra DRC rules were not run.
