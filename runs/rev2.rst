.. ============================================================================
.. rev2.rst    Revision 2, RTL mend and new layout
.. ============================================================================

==========================
Run record: revision 2
==========================

1 Change
========

Revisions 0 and 1 carry two faults that zero-delay simulation and their
checks did not show (design review record, rows N1 to N4). A soft reset
cleared the link FIFO's pointers on both sides at once, so its assertion
reached pair issue and the link receiver at a time unrelated to their
clocks, and the coincidence unit read gaps of 16,384 + k dropped line
starts as k. Revision 2 mends both in a patch after revision 1's (design
specification, section 14) and is laid out anew with the release's flow.

Synthesis of the patched copy gave 37,064 cells with 9,662 registers
(revision 1: 36,846 and 9,635 in the same report).

2 Layout runs
=============

The following table gives the layout runs of the development build, each
from synthesis, at eight threads. A diagnostic sign-off ran where the
layout was complete.

============== ======= ==========================================================
Run            Commit  Result
============== ======= ==========================================================
rev2_layout_1  4938421 routed clean, 438 trunk nets under the rule; the
                       sign-off crossing check failed (below)
rev2_layout_2  b0580c7 stopped in the tree stage: a macro's clock lead of
                       0.559 ns against 0.70 ns within 0.12 ns
rev2_layout_3  c0d7bf6 routed clean; whole sign-off without the bench patch
                       (below); clock check 29 of 30
rev2_layout_4  (trial) ``_00711_`` and its neighbour ``net3778`` routed again
                       alone: the same path, clock check still 29 of 30
rev2_layout_5  052094b the route ECO stage moved the gate and a buffer; clock
                       check 30 of 30
============== ======= ==========================================================

The first diagnostic sign-off failed the crossing check on the flag that
told the receiver the core is idle. It was the AND of pair issue's idle
register and the FIFO's flush register, ahead of the receiver's
synchronizer:

.. code-block:: text

   fail synchroniser/u_core.u_clk_rst.link_req_toggle: logic ahead of
     u_core.u_link_rx.u_idle_sync.sync_q1 joins u_core.u_link_fifo.flush_n,
     u_core.u_pair.idle and can glitch

Pair issue now registers that flag itself (``link_idle``), and the
synchronizer entry names the register. The next layout stopped in the tree
stage, which checks each macro's clock lead against the release's 0.70 ns
within 0.12 ns:

.. code-block:: text

   Error: cts.tcl, 232 cts: u_core\/u_chan\[0\]\/u_gain\/u_mem lead 0.559 ns, 0.70 ns wanted

On revision 2's placement the register tree reaches the macros' capture
registers about 0.08 ns sooner than on the release's (2.27 to 2.33 ns
against 2.36 to 2.39 ns at the slow corner), and the branch cannot bring
the macros forward, so every lead came to 0.56 to 0.59 ns. The lead only
has to leave the read path its margin and the inputs a hold that repair can
meet, so revision 2's settings hold it to 0.65 ns within 0.12 ns (design
specification, section 14.2).

The whole sign-off of rev2_layout_3, run before the bench patch of
revision 2 was in (so the bench, coverage, mutants, gate-level bench,
power, IR drop and goals failed on ``ID``, read 0x6D12 against the model's
0x6D0A), passed lock, design, size, structure, placement, grid, antenna,
equivalence, crossings (11 of 11, with the narrowed reset entries),
macros, parasitics, electrical, corners, slack (setup +1.357 ns, hold
+0.073 ns), clocks, exceptions, constrained, sdc, routing, rtl, DRC (3 of
3) and LVS (24 of 24). Of the project's own checks, the clock check failed
one item:

.. code-block:: text

   FAIL trunk width: 115675 um of trunk wire, tapers at pins up to 4.25 um (limit 5.0 um),
     1 narrow stretches elsewhere or longer {clk _00711_ 0.96 um of 0.20 um on Metal2
     at (1358.8 588.7), away from its pins}

``_00711_`` is the 3.9 um net from the coincidence write gate's clock
output to the first buffer of its subtree, which stands in the row above.
The router left the gate's pin on Metal3, ran 1.4 um east to the buffer's
input column and came down on Metal2, tapering 0.96 um from that via,
1.2 um from the gate's pin. Routed again alone, and with ``net3778``, whose
line end sits below on the same track, the net took the same path. The row
above is full, so the buffer cannot move; the gate's row has fill to the
east. The route ECO stage (``11_route_nets``) moves the gate and the buffer
beside it three sites east, fills the sites again and routes their six nets
again:

.. code-block:: text

   route_nets: u_core/u_coinc/u_write_icg/u_cell moved by 1.44 um
   route_nets: rebuffer3778 moved by 1.44 um
   route_nets: 6 nets routed again: _00711_ net4558 net1179 clknet_leaf_8__00656_ {u_core\/u_coinc\/write_data\[29\]} net3778
   route_nets: 47258 cells besides fill, 2 moved as listed, no other added, removed, resized or moved
   11_route_nets: 0 router violations, 0 antenna violations

The net now runs straight on Metal2 from pin to pin, tapered at both, and
the clock check passes 30 of 30 (393 trunk nets, 0 without the rule). The
layout tool's final stage reads setup +1.311 ns and hold +0.078 ns, as
before the stage.

3 Tests of the mend
===================

``make rev2_crossing_case`` runs revision 2's reset crossing entries on
release 1.0's layout, which fails as it must:

.. code-block:: text

   rev2_crossing_case: release 1.0 fails as it must: fail unlisted/func: 4 crossings with no
     [[crossing]] entry, into u_fifo_wr_rst_sync and u_fifo_rd_rst_sync

The four are the core pipeline reset into both stages of
``u_fifo_wr_rst_sync`` (link domain) and the link soft reset into both
stages of ``u_fifo_rd_rst_sync`` (core domain). ``make rev2_before_cases``
runs the bench's ``coinc_wrap`` on revision 1's RTL, which sends the
coincident record of the fault:

.. code-block:: text

   rev2: coinc_wrap fails on revision 1 as it must: unexpected coincident record
     c004b6110081 coincident seg 0 line 18 col 865 len 4 orient 0 peak 129

``flush_slow`` (``lnk_clk`` at 80 ns, a core reset and link resets in
mid-line) passes on revision 1's RTL as well, apart from ``ID``: a reset
that reaches another domain at an unrelated time cannot be shown by
zero-delay simulation. Only the crossing case and the unit reset sweep's
edge timing see the first fault. While the bench's link resets for
``coinc_wrap`` were timed, lines taken by the receiver just before a reset
landed were emptied by the flush without a count (design review record,
row N9).

4 Not run
=========

No layout of speed grade 2 with the mend was made, so release 1.3 carries
both faults (design review record, row N8).
