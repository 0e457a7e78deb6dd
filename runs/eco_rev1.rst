.. ============================================================================
.. eco_rev1.rst    Revision 1 as an ECO on the release database
.. ============================================================================

==================================
Revision 1 ECO
==================================

1 Change and cone
=================

Revision 1 adds ``CTRL.split`` and the second pair of CFAR settings,
``CFAR_K1`` and ``MIN_RESP1``, which channel 1 takes while split is set, and
puts revision 1 into ``ID`` (interface specification, sections 6.1 and 6.4).
The RTL change is a patch of ``gmel_regs`` and ``gmel_core``. The patched
copy was synthesized with the frozen settings into 36,816 cells, against
36,698 for release 1.0, and the ECO took from it only the fan-in cones of
the registers that the change adds or alters.

The following table lists the registers of the cone. The changed ones are
named in the ECO's settings. Synthesis maps the whole design anew, so a
structural comparison of the two netlists called 5,828 registers changed,
which is why the list is written down rather than derived. The sign-off
equivalence check of the final netlist against the patched netlist shows
that it is whole: a register missed would keep its release cone and fail
there.

============================================== ======= =====================
Registers                                      Count   Why
============================================== ======= =====================
``u_regs.ctrl_split``                          1       new
``u_regs.reg_cfar_k1[7:0]``                    8       new
``u_regs.reg_min_resp1[10:0]``                 11      new
``u_regs.ack_rdata[15:0]``                     16      read data: new
                                                       addresses, CTRL bit
                                                       6, revision in ID
``u_chan[1].u_cfar.factor_line``, ``factor_1`` 16      channel 1 takes its
                                                       factor and minimum
``u_chan[1].u_cfar.min_line``, ``min_resp_1``  22      at each line start
============================================== ======= =====================

The cones hold 423 gates of the patched netlist with 267 leaves, each the
output of a register or other cell that the release database has under the
same name.

2 ECO stages
============

``make eco_rev1`` runs the stages on the routed release database
(``build/gmelinite/12_final.odb``), each from the database of the stage
before, and the final stage of the flow then writes the sign-off files. The
following table gives what each stage did in the trial run that set the
ECO's goals (run ``eco_rev1_trial_2``); the release run repeated it.

===================== =========================================================
Stage                 Result
===================== =========================================================
``eco_1_netlist``     20 scan flops and 423 gates added under the names of the
                      patched netlist with the prefix ``eco1_``; the D inputs of
                      54 registers moved to their new cones; 304 cells left
                      without a load removed (253 gates of synthesis, 41
                      ``rebuffer``, 7 ``fanout``, 2 ``load_slew`` and 1
                      ``max_cap`` buffer of the release repair), no antenna
                      diode; 297 nets of the base touched, 5 of which feed their
                      new loads through a tap buffer, since the new loads would
                      have taken them past the fanout limit of 8
``eco_2_place``       448 cells placed from the centre of the cells that each
                      connects to, with every start cell locked; 6,378 fill
                      cells removed around their spots. 66 cells found no free
                      site within 12 rows and moved up to 276 um, since the
                      register unit's rows are full
``eco_3_clock``       3 leaf clock buffers (``sg13g2_buf_4``, 8, 8 and 4 flops) on
                      two leaf-parent nets of the register branch, which then
                      have 8 and 6 sinks; 3 reset and 3 scan-enable buffers on
                      six nets of their trees with at most 5 sinks before
``eco_4_scan``        the 20 flops stitched into chain 7 between
                      ``ack_rdata[6]`` and ``ack_rdata[11]``, both of the core
                      branch, so that no lockup is needed and no synchronizer's
                      stages part; chain 7 grows from 1,201 to 1,221 flops
``eco_5_repair``      90 buffers on the ECO's own nets (slew and fanout), no
                      hold violation, no cell of the base resized; every base
                      flop's pins stay on their nets
``eco_6_route_global`` 852 nets routed again incrementally; antenna repair by
                      33 layer jumpers on 30 nets, no diode
``eco_7_fill``        fill cells back in every gap
``eco_8_route_detail`` detailed route of the changed nets: 263, 22, 3 and then
                      0 violations over four iterations; 26 jumpers on 24 nets
                      against antennas; 0 antenna violations left
``12_final``          setup +1.309 ns, hold +0.081 ns in the flow's own timing
===================== =========================================================

The new cells, the flops and their buffers are named with ``eco1_`` or with
the patched netlist's register names, so every later step can find them.
``signoff/gmelinite_rev1_frozen.toml`` lists the removed cells, the new
flops and their leaf buffers as the exceptions of the frozen table, and is
written by ``make eco_frozen`` from the ECO's own lists.

3 Trial runs
============

The first trial (run ``eco_rev1_trial_1``) decided three points.

- One base cell, an inverter next to the register unit, moved by one site
  (``_46458_``, from 1588.32 to 1589.28 um). The repair had legalized its
  buffers and pushed it aside. The repair stage now locks every cell of the
  base, and the frozen placement check reports no moved cell.
- Fill cells do not count against the frozen placement. The placement item
  listed 305 changes, 304 removed logic cells and the moved inverter, and
  none of the 6,579 fill cells that the ECO removed and the fill stage put
  back. The frozen table therefore keeps placement with no exception for
  fill.
- Equivalence of the final netlist with the patched netlist, timing in every
  mode and corner, electrical rules, clocks, crossings and the grid passed
  on the first try.

A review of the change by a reviewer who had no part in it then found that
the trial had hung its reset buffers on a net driven by an ``sg13g2_buf_1``
and that the repair had rebuffered that net and moved the resets of five
release flops onto its new buffer (design review record, C1). The fixes
are in the stages above: the repair touches only the ECO's own nets, a tap
buffer takes the new loads of a base net that would pass the fanout limit,
reset and scan-enable buffers hang on nets of at most five sinks, one each,
and the repair stage stops if a base flop's pin leaves its net. ``make
eco_cases`` opens the touched nets to the repair, and the stage then stops
as it must:

.. code-block:: text

   eco_repair: u_core/u_regs/req_wdata_q[1]$_DFFE_PN0P_/SCD moved from u_core\/u_regs\/req_wdata_q\[9\]
   eco_repair: 1 pins of base flops moved to other nets

The second trial with these fixes first failed on a name: a tap buffer and
its net had the same name, which the netlist reader of sign-off refused
(``Cannot add cell `\eco1_tap_10' because a signal with the same name was
already created``). The nets now take a name of their own. The trial was
then run whole (run ``eco_rev1_trial_2``).

4 ECO goals
===========

The synthesized cone gives 443 cells, while the ECO adds 547: the 5 tap
buffers, 9 clock, reset and scan-enable buffers and 90 repair buffers come
on top (design review record, E3). The goals of the revision 1
configuration are the second trial's figures with a margin of 10 %,
rounded up. The margin allows for a later rerun with another thread count,
where the router and the repair may place a few more buffers, and it is
small enough that a change of method shows.

=================== ============ ========================
Figure              Trial run    Goal
=================== ============ ========================
``cells_moved``     0            at most 0
``cells_added``     547          at most 602
``cells_removed``   304          at most 335
``nets_rerouted``   1,311        at most 1,443
``cells_resized``   0            not bounded
=================== ============ ========================

5 Sign-off of revision 1
========================

``make signoff_rev1`` builds the base, applies the patches, synthesizes the
patched copy, runs the ECO and the final stage, and then runs the whole
sign-off on ``signoff/gmelinite_rev1.toml`` with the project's own checks
(clock, floorplan, scan shift with the new chain lengths, four-state,
electromigration). The release run of section 6 gives its verdict.

6 Release run
=============

The release run of revision 1 is recorded with release 1.1 (run record of
release 1.1), from a clone with an empty build folder. ``make
eco_compare`` writes the table below from two whole sign-off runs and the
clock check of each. The sign-off reports are those of the release run of
release 1.1 (both releases, commit 9bd3068). The scan chains, the
electromigration logs, the clock reports and the clock checks come from
the fifth sign-off run of release 1.0 and the second ECO trial, whose
databases equal those of the release run, and the generator was run on
these files directly with their paths, since the release clone's build
folder kept no clock check log.

.. include:: eco_rev1_compare.rst

Neither sign-off clock figure is the core insertion delay that the 3.5 ns
target of the specification (section 9.4) bounds. The latency is that of
the report clock, which runs through the divider by design, and the skew
is set by the lockup latches of chain 7 in shift mode. Over the
flip-flops of the same clock and mode the spread is 0.413 ns (0.425 ns in
revision 1). The clock check puts the core insertion at 2.48 ns in
functional mode and 2.66 ns in shift mode for release 1.0, and at 2.49
and 2.67 ns for revision 1.

The clock arrival near the new leaves is taken at the slow corner, with
sign-off's parasitics, at every register under the two leaf-parent nets
that the new leaf buffers hang on (``make eco_clock_report``). The
88 registers of the release under those nets arrive 0.036 to 0.060 ns
later in revision 1, since each parent net carries one or two more
buffers and was routed again, and the 20 new flops arrive at 2.271 to
2.309 ns, inside the spread of their neighbours. Hold at the fast corner
fell from +0.085 to +0.083 ns and stays positive in every mode.

7 Layout
========

The picture shows the register unit's region of the final layout with
the new cells highlighted (``make eco_picture``). The gates of channel 1's
CFAR cone lie further north, beside its macros, and are outside it.

.. image:: eco_rev1_region.png

8 Further checks
================

A stricter copy of the kit's KLayout antenna deck, which does not let a
diode or a driver reached only through a higher metal excuse a gate, ran
on the revision 1 GDS of the release run on its own (17 minutes). It
reported no violation, so the antenna repair of the ECO's global and
detailed routes holds in the GDS as well as in the router's check.

``make equivalence_rev1`` proves the ECO's final netlist equal to the
patched RTL in functional mode (scan enable and test mode held at 0),
beside sign-off's own equiv and rtl checks. It ran three times on the same
inputs. The first and third runs ended EQUIVALENT, in 107 s and 157 s. The
second, which ran while CI's own equivalence run, the extra DRC rules and
a layout took most of the machine, ended inconclusive with 18 compare
points undecided when its budget of 3,600 s ran out. A proof that depends
on the machine's load in this way can fail CI or a release run that
shares the machine, so this target is not part of CI. The tool's verdict
lines are kept with its other log excerpts under ``tools/``.

9 Not checked
=============

- The 66 cells placed more than 12 rows from their spots lengthen their
  nets by up to 276 um. Timing passes with them, and no attempt was made to
  free sites for them by moving base cells, which the frozen placement
  forbids.
- Hold of the new paths at the fast corner was repaired on placement
  estimates; sign-off's extracted timing judged it after routing.
