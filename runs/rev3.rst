.. ============================================================================
.. rev3.rst    Revision 3, RTL mend and new layout
.. ============================================================================

==========================
Run record: revision 3
==========================

1 Change
========

Revision 2 mends the coincidence fault of revisions 0 and 1 only while
every line that the receiver accepts reaches the core. A line accepted just
before a link reset lands, and emptied by the flush before pair issue takes
its first entry, took the distance flag with it, and a later line could be
matched with a leading hit 16,384 + D line starts back (design review
record, row N9). Revision 3 mends it in a patch after revision 2's (design
specification, section 14.4): the receiver gives each accepted line a
toggle, pair issue compares it with that of the last line begun at the end
of each flush, and the next line begun carries the distance flag when the
starts since the last line that entered the core, dropped or lost, reach 64.

Synthesis of the patched copy gave 37,160 cells with 9,667 registers
(revision 2: 37,064 and 9,662 in the same report); sign-off's own count of
the synthesized netlist is 37,130.

2 Layout runs
=============

The following table gives the layout runs of the development build, each
from synthesis, at eight threads, with revision 2's settings in revision 3's
own folder.

============== ======= ==========================================================
Run            Commit  Result
============== ======= ==========================================================
rev3_layout_1  ba686ab routed clean (0 router violations); clock check 29 of
                       30 (below)
rev3_layout_2  817eb01 the route ECO stage moved one clock gate and routed four
                       nets again; clock check 30 of 30
============== ======= ==========================================================

The layout tool's figures of rev3_layout_2, stage by stage, were: setup
+1.159 ns after detailed placement, +1.538 ns with hold +0.056 ns after the
tree, +1.586 ns at global route, and after the final stage +1.523 ns with
hold +0.065 ns, at 47,064 cells. The tree gave the macros a clock lead of
0.68 to 0.73 ns, inside the 0.65 ns within 0.12 ns that the settings hold.

The clock check of rev3_layout_1 failed its trunk width item on one
stretch of 0.96 um of default-width Metal2 on the leaf clock net
``clknet_leaf_8__00656_`` at (2106.1, 802.0), 1.2 um from the clock pin of
report FIFO entry 14's gate. The gates of entries 14 and 15 stand in
adjacent rows with their clock pins 1.44 um apart, and the router ran the
net down Metal2 from entry 15's pin and jogged on Metal3 to entry 14's.
Entry 15's gate abuts a tree buffer to the east, so the route ECO stage
(``11_route_nets``, settings in ``flow/settings/rev3/route.tcl``) moves
entry 14's gate three sites west into fill, over entry 15's, fills the
sites again and routes the touched nets again:

.. code-block:: text

   route_nets: u_core/u_rpt_fifo/g_entry[14].u_icg/u_cell moved by -1.44 um
   route_nets: 4 nets routed again: _00790_ net1189 clknet_leaf_8__00656_ _00703_
   route_nets: 47451 cells besides fill, 1 moved as listed, no other added, removed, resized or moved
   11_route_nets: 0 router violations, 0 antenna violations

The clock check then passed 30 of 30: 386 trunk nets from the clock pads
to the last buffer level (``clk`` 340, ``lnk_clk`` 27, ``ring_clk`` 16,
``rpt_div`` 3), none without the rule.

3 Sign-off runs of the development build
========================================

The first whole sign-off, on rev3_layout_2 before the bench patch of
revision 3 was in, passed 22 checks; the bench and the checks that read its
runs (coverage, mutants, gate-level bench, power, IR drop, goals) failed on
``ID``, which read revision 2's 0x6D12 against the model's 0x6D1A. It read
setup +1.610 ns and hold +0.029 ns (shift, fast corner) and crossings 11 of
11 with the toggle among the held line tags. Every own check passed but the
electromigration check, which needs the power run. The crossing case on
release 1.0 failed its four crossings as it must.

The second, at 0d1349f with the bench patch and ``--record``, ended SIGNOFF
FAIL with 29 checks passed and the mutant score alone failed, since the
configuration had no pending row yet: bench 17 of 17, gate-level bench 24
of 24, power 120.92 mW, IR drop 2 of 2, DRC 3 of 3, LVS 24 of 24, slack 60
of 60, 18 exceptions on 16,578 endpoints, and 24 of 30 mutants caught (2
proved equivalent) with the survivors 6, 8, 11, 14, 21 and 27 of every
earlier release. Its rows are the level's rows of ``runs/signoff.csv``, and
commit 374576d adds the pending row of the mutant score. The own checks of
that run had not ended when the machine that ran them was replaced, so none
of them is quoted here; those of the release run stand (run record
"Release 1.7 run").

4 Tests of the mend
===================

``make rev3_before_cases`` runs the bench's ``coinc_lost`` on revision 2's
RTL, which must fail on the coincident record of the fault:

.. code-block:: text

   unexpected coincident record c003ce5103bf coincident seg 0 line 15 col 229 len 4

The bench's streak lies at columns 227 to 234 as in design review row N9,
and the record begins at column 229, not 227 as that row gives; the cause
of the two-column difference was not looked into, and the target checks
the column that the bench sends. The bench samples the lost line's pixel
43.7 ns after the reset's landing, not 45.7 ns: at the bench's fixed clock
phase that pixel is the one that the receiver takes on the edge after
which the reset reaches it. ``coinc_lost_many`` (2,732 lost lines, each
after five drops or fewer) fails on revision 2 as well; ``coinc_lost_near``
(D = 64 across 63 lost or dropped starts) passes on both, since a lost line
within 64 starts must leave the history as it is (row P3).

``make rev3_units`` runs the link unit bench with lines lost to a link
reset after 62 to 64 and after 16,386 drops, which alone tells the lost
line's own flag from the gap test (row P4), and the reset sweep, control
and output benches of revision 3's copy. ``make rev3_crossing_case`` runs
revision 3's reset entries on release 1.0's layout, which fails them on
four crossings, as for revision 2.

5 Weaknesses and not run
========================

* The bench runs depend on the bench's clock phase between ``clk`` and
  ``lnk_clk``: at another phase the lost line would be another pixel.
* The tests "64 or more starts" and "more than 64" at a lost line give the
  same flag on every input (row P5), so no run tells them apart.
* Revision 3's bench takes about 35% longer in sign-off than revision 2's.
* No layout of speed grade 2 with the mend was made, so release 1.3 still
  carries the coincidence fault (design review record, row N8).
