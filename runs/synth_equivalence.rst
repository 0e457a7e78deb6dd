.. ============================================================================
.. synth_equivalence.rst    Equivalence of synthesized and placed netlists
.. ============================================================================

==================================================
Equivalence of the synthesized and placed netlists
==================================================

1 Synthesized netlist
=====================

``make equivalence`` proved the netlist of four orientations (41,331 standard
cells) equal to the RTL of commit 4903ad4 in 20 s, the reference
included. The job compares in replace mode with registers free, lists
``clk``, ``lnk_clk`` and ``ring_clk`` and has ``control_rule`` off. Only
the ten macros are compared at their pins, and every pad by its function.
The netlist of two orientations had proved equal to the RTL of commit
455357c in 17 s, with the pads still compared at their pins.

2 Placed netlist
================

The stage database ``build/gmelinite/7_place_detail.odb`` was written out as
Verilog and proved against the RTL with ``scan_en`` and ``test_mode`` held
at 0. Its 9,973 flip-flop names equal those of a new synthesis of commit
353d400 at four orientations, so that commit was taken as its RTL and that
synthesis gave the hints. The scan flops were swapped in, with each scan
data input still on its own output, so the chains were not yet stitched.

The first tries failed, as the following table shows.

==== ======================================================== ==== ==========================
Try  Job                                                      Exit Verdict
==== ======================================================== ==== ==========================
1    netlist as written                                       3    bond pad defined nowhere
2    layout-only cells ignored, pads as boxes                 1    differs at ``rpt_clk`` pad
3    as 2, RTL of commit 96b3da4                              1    differs at ``rpt_clk`` pad
4    pads as logic, layout-only cells removed, 96b3da4, no    2    no relation found, 174 s
     hints
5    as 4, RTL of 353d400, hints of its synthesis             0    equivalent, 11 s
==== ======================================================== ==== ==========================

Bond pads, pad ring fillers and corners have no Liberty view, so the
checker refused the netlist until they were taken out of its copy. With
the pads kept as boxes, the constant on ``scan_en`` stopped at its input
pad, so the scan enable of every flop was free, and a scan flop that holds
its own output differs from the RTL within four cycles. With the pads read
as logic that difference was gone. The job now does both by itself, and
``make equivalence`` with ``EQ_NETLIST`` and ``EQ_CONSTANTS`` repeated try 5
in 13 s. The verdict lines of each run are kept in
``tools/logs/synth_equivalence.txt``.

3 Planted fault
===============

A copy of the netlist of four orientations with one NAND2 made an AND2
(the gate that drives ``_00726_``) was run through the same target with
``EQ_WALL_S`` = 1200. It ended after 13 minutes without an answer (exit 2), as no relation
between the registers was found. The target failed, as it must, but the checker did not locate the fault.
A smaller design unit or paired registers would be needed to find one.

4 Not checked
=============

Test mode and scan shift are held off in the placed check, so stitched
chains, the scan muxes in test mode and the lockup latches are left to the
scan shift simulation. Glitches on clocks and resets and the crossings
between the three clocks are not checked by this job. The placed netlist
proved here came from the RTL of commit 353d400, which is no longer the
current one, so the check is to be repeated on the next placement.
