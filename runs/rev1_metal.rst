.. ============================================================================
.. rev1_metal.rst    Metal revision of revision 1, trunks under the rule
.. ============================================================================

==========================================
Run record: metal revision of revision 1
==========================================

1 Change and routing
====================

Release 1.0 and revision 1 route the trunk nets of the link and ring
clocks, and the nets of ``clk`` that also feed a test clock multiplexer, at
the default width (run record of the clock trunks, section 4). The metal
revision gives them ``clock_trunk`` on revision 1's routed database as
``make eco_rev1`` rebuilds it (final database 96f0b201f7ba) and routes them
again (design specification, section 12). The trunk stage found them by the
clock check's walk and printed them:

.. code-block:: text

   metal_trunks: 282 trunk nets from the clk, lnk_clk, ring_clk pads, 230 with clock_trunk, 52 without
   metal_trunks: the nets without the rule are those of the record (clk 6, lnk_clk 33, ring_clk 13)
   metal_trunks: 52 nets given clock_trunk

The plan and the clock trunk record count 48 nets. The same walk finds 52,
because the report clock's multiplexer joined it in release 1.3 (review
row V3): the feed of its ``A1`` input (``clknet_leaf_4__00653_``, 2.6 um)
and the three trunk nets of the report clock's tree behind it
(``clknet_0__00685_``, ``clknet_2_0__f__00685_`` and
``clknet_2_1__f__00685_``, 2,230.2 um). The stage requires the 52, and a
bad case with the 48 of the record fails. The following table gives the 52
nets by port, with their centre-line length and via count in the DEF before
and after.

============ ===== ========================= ===================
Port         Nets  Length (um)               Vias
============ ===== ========================= ===================
``clk``      6     4,225.6 to 4,262.3        104 to 147
``lnk_clk``  33    11,484.5 to 11,839.4      621 to 763
``ring_clk`` 13    3,388.1 to 3,533.2        125 to 186
All          52    19,098.2 to 19,634.8      850 to 1,096
============ ===== ========================= ===================

The global route stage removed the wires of the 52 nets and routed them
again in the router's incremental mode. That route counts only its own nets
against the grid (0.26% of the capacity in use), so its overflow, none
after the router's congestion rounds, says little of the crowding. ``make
metal_overflow`` therefore removes the wires of all 47,613 signal nets and
routes them globally again, once from revision 1's database and once from
the trunk stage's, whose 52 trunk nets carry the rule:

.. code-block:: text

   revision_1: metal_overflow: 3 congestion markers, 3 in the clock channel (x 1147.36 to 1207.68 um)
   metal_revision: metal_overflow: 3 congestion markers, 2 in the clock channel (x 1147.36 to 1207.68 um)

The rule raises the global routing demand by 1.3% (398,304 to 403,563
gcell tracks) and leaves 4 tracks of overflow on 3 gcell edges of Metal2
where revision 1 leaves 3, at the same tightest area, (1598.4, 1483.2) um in the region of revision
1's ECO, with 98% of what the detailed router can fill (router log excerpts
in ``tools/logs/metal_overflow.txt``). Neither database was routed this
way: the figures compare the two demands on one grid.

The detailed route left 76 violations after its first pass and none after
the second. Global routing found one antenna violation, which the router
cured with one metal bridge, and ``check_antennas`` found none after the
detailed route. The stage compares every cell's master, place and
orientation before and after the route: 191,623 cells, none added,
removed, resized or moved. ``make metal_reroutes`` compares every net's
wires with revision 1's final DEF:

.. code-block:: text

   metal_reroutes: 115 nets rerouted: 52 of the 52 trunk nets and 63 other nets
   metal_reroutes: 2 other nets with changed wire in the clock channel
   metal_reroutes: 2 other nets with changed wire within 20 um of a macro outside the channel
   metal_reroutes: 59 other nets with changed wire elsewhere only

The two nets in the channel are ``_17405_`` and ``net3501``, and the two
beside the macros ``_00715_`` and ``net12458``. Eight of the other nets
are leaf clock nets (``clknet_leaf_*``), so the clock arrival of their
registers moved too. Sign-off's frozen
check counts the same 115 nets routed again.

2 Trial and decision
====================

The trial is the development build, with the scripts of commit 570bb45, on revision
1's final database (96f0b201f7ba), judged by a whole sign-off run of the
metal revision's configuration and the project's own checks (``make
signoff_rev1_metal``). Its timing is therefore sign-off's own, on sign-off's
extraction of the trial's final database, and not a final timing of the
project's that stands in for it; the run took 55 minutes. It ended SIGNOFF FAIL on the record check alone,
since ``runs/signoff.csv`` had no row of the new level yet, with the mutant
score open as in revision 1 and 30 checks passed: timing in every mode and
corner (slack 60 of 60), frozen 12 of 12 (the eight kept items and the
four grid layers), goals, exceptions, constrained, crossings, equiv, rtl,
gate-level bench, DRC and LVS. Every own check passed (clock 30 of 30 with
every trunk net under the rule, floorplan, scan shift, four-state run,
electromigration, the trunk case, rerouted nets), and the bad cases of
``make metal_cases`` each failed as they must.

Its layout was taken as the release's: it needs no timing repair, since
no end missed, and it moved no cell. The goal ``nets_rerouted`` is set from
it at 126, the trial's 115 plus 10%, rounded down. The release run rebuilt
the same layout from a clean clone (section 5).

3 Link-ring crossing
====================

The one path between the link and ring trees in func and mbist runs from
``scan_lockup_7_2`` to the scan input of ``u_core/u_ring/read_shift[4]``.
With the metal revision's constraint file it is bounded at 8.5 ns with
clock latency ignored and has no hold check (design specification,
section 12.3). The following table gives its slack at the slow and fast
corners before and after.

======== ======= ============== ============== ============================
Check    Corner  Revision 1     Metal revision Timed as
======== ======= ============== ============== ============================
Setup    slow    +1.975 ns      +7.156 ns      one clock, then 8.5 ns bound
Setup    fast    +3.170 ns      +7.949 ns      one clock, then 8.5 ns bound
Hold     fast    +6.203 ns      not checked    one clock, then none
======== ======= ============== ============== ============================

Sign-off's exceptions check (3 of 3) found a path under each exception,
and its constrained (26 of 26) and crossings (10 of 10) checks passed. No
bound is set from ``ring_clk`` to ``lnk_clk``. In shift the pair is timed
as one clock, and the path's hold is +26.119 ns at the fast corner.

4 Timing before and after
=========================

``make metal_compare`` writes the tables of this section from sign-off's
timing tables of revision 1 and of the metal revision and the clock
check's logs of both layouts (``runs/rev1_metal_tables.rst``, generated).
The following table gives the mean clock arrival of each tree's
registers at the slow and fast corners, in func from each clock's own pad
and in shift from ``clk``. The clock trees' cells did not change.

======== ===== ============== ============== ==============
Tree     Mode  Corner         Revision 1     Change
======== ===== ============== ============== ==============
clk      func  slow           2.200 ns       +0.001 ns
lnk_clk  func  slow           1.534 ns       +0.056 ns
ring_clk func  slow           1.407 ns       +0.041 ns
lnk_clk  func  fast           0.654 ns       +0.048 ns
ring_clk func  fast           0.603 ns       +0.033 ns
clk      shift slow           2.200 ns       +0.001 ns
lnk_clk  shift slow           2.170 ns       +0.043 ns
ring_clk shift slow           2.196 ns       +0.053 ns
lnk_clk  shift fast           0.920 ns       +0.037 ns
ring_clk shift fast           0.957 ns       +0.046 ns
======== ===== ============== ============== ==============

The plan expected the link and ring trees to launch and capture earlier,
since a wire of twice the width has half the resistance. Sign-off's
extraction gives the opposite. Over the 52 nets the extracted resistance
rose from 25,431 to 30,720 ohm (``lnk_clk`` 17,490 to 20,581 ohm,
``ring_clk`` 3,995 to 5,303 ohm, ``clk`` 3,946 to 4,836 ohm) and the
capacitance by up to 5%. The reroute under the double spacing added 246
vias (850 to 1,096) and 2.8% of length, and the extraction does not lower
a wire's resistance with its width: ``clknet_4_1_0__00655_``, now 0.40 um
wide with its length and vias unchanged, extracts 362.1 ohm against 361.1
ohm at 0.20 um. So the trunk rule gains nothing in sign-off's view, the
added vias cost about 20 ohm each, and the trees' insertion rose by 0.03
to 0.06 ns. The core tree moved by no more than 0.003 ns on average, and
its worst insertion stays at 2.505 ns (2.655 ns in shift) against the 3.5
ns limit.

The following table gives the clock check's skew over the link input
registers (func) and over the port registers (shift), against 0.20 ns and
1.00 ns.

============ ============== ============== ==============
Mode         Corner         Revision 1     Metal revision
============ ============== ============== ==============
func, mbist  slow           0.170 ns       0.183 ns
func, mbist  fast           0.081 ns       0.089 ns
shift        slow           0.425 ns       0.377 ns
shift        fast           0.161 ns       0.158 ns
============ ============== ============== ==============

The worst clock slew at the registers' clock pins of each tree is within
0.001 ns of revision 1's in every mode and corner (0.086 ns on
``lnk_clk``, 0.083 ns on ``ring_clk`` and 0.102 ns on ``clk`` at the slow
corner). The clock check's worst slew over every clock pin stays 1.330 ns,
at the ``clk`` pad's input.

Because the link and ring trees now launch and capture later, paths from
them into the core gain hold in shift and paths from the core into them
lose it. The following table gives sign-off's worst shift hold of each
group at the fast corner (the typical corner's are in the generated
tables).

============= ============================ ==== ============ ==============
Direction     Group                        Ends Revision 1   Metal revision
============= ============================ ==== ============ ==============
tree to core  link FIFO ``wr_gray``        5    +0.120 ns    +0.158 ns
tree to core  link FIFO ``mem``            26   +0.272 ns    +0.309 ns
tree to core  ``u_link_rx.line_num``       14   +0.207 ns    +0.248 ns
tree to core  link drop counters           32   +0.101 ns    +0.136 ns
tree to core  ring ``req_toggle``          1    +0.146 ns    +0.193 ns
tree to core  ring request fields          25   +0.205 ns    +0.253 ns
core to tree  link FIFO                    5    +0.182 ns    +0.140 ns
core to tree  link receiver                2    +0.188 ns    +0.148 ns
core to tree  ring node                    17   +0.159 ns    +0.107 ns
core to tree  other                        1    +0.224 ns    +0.184 ns
============= ============================ ==== ============ ==============

The worst hold of the chip fell from +0.083 ns to +0.070 ns, at
``u_core/u_chan[0]/u_window/row_learned[2]`` in func, mbist and shift at
the fast corner, a core path whose clock arrival moved with one of the
eight leaf clock nets that the router reworked. No end missed, so no
net was lengthened or relayered. Setup changed by no more than 0.008 ns
outside the link and ring trees. The link inputs gained 0.062 ns of setup
(+1.395 to +1.457 ns, the chip's worst) and lost 0.052 ns of functional
hold (+0.510 to +0.458 ns, fast corner).

5 Sign-off
==========

The release run rebuilt the trial's databases and GDS byte for byte
(run record of release 1.4) and gave the same figures. Its whole sign-off
ended SIGNOFF OPEN on the mutant score alone:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 252 s
   PASS  frozen       12 of 12 items passed, 289 s
   PASS  exceptions   3 of 3 items passed, 644 s
   PASS  constrained  26 of 26 items passed, 748 s
   PASS  drc          3 of 3 items passed, 1642 s
   PASS  lvs          24 of 24 items passed, 2094 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF OPEN gmelinite_rev1_metal (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record

The following table gives sign-off's figures of the metal revision beside
those of revision 1's release run.

============================== ============== ==============
Figure                         Revision 1     Metal revision
============================== ============== ==============
Setup, worst                   +1.395 ns      +1.457 ns
Hold, worst                    +0.083 ns      +0.070 ns
Core clock insertion, slow     2.49 ns        2.505 ns
Power, typical workload        120.40 mW      120.41 mW
IR drop                        0.74%          0.74%
Electromigration, worst ratio  0.513          0.513
Cells added, removed, resized  --             0, 0, 0
Cells moved                    0              0
Nets routed again              1,311          115 (goal 126)
Frozen items                   --             12 of 12
DRC, LVS                       0, clean       0, clean
Scan shift                     0 wrong        0 wrong (10,413 bits)
Gate-level bench               24 of 24       24 of 24
============================== ============== ==============

The clock check passed 30 of 30 with ``clk``, ``lnk_clk`` and
``ring_clk`` in its walk:

.. code-block:: text

   PASS trunk nets: 282 nets from the clk, lnk_clk, ring_clk pads to the last buffer level (clk 236, lnk_clk 33, ring_clk 13), 0 without clock_trunk
   PASS trunk width: 85004 um of trunk wire, tapers at pins up to 4.25 um (limit 5.0 um), 0 narrow stretches elsewhere or longer

The project's other checks passed: floorplan, scan shift, the four-state
run, electromigration, the trunk case (``check_clock_cases``, one link
trunk net at the default width on a copy of this layout), the overflow
report, the rerouted nets, the mask comparison and the four bad cases of
``make metal_cases``.

6 Failed or not checked
=======================

* Sign-off's extraction does not lower a wire's resistance with its width
  (section 4), so the trunk rule's gain in resistance is not seen at
  sign-off, and the reroute's added vias cost insertion. The routing was
  not redone with fewer layer changes or with double-cut vias, as every
  figure holds. This is listed as a weakness of the metal revision (review
  rows M7 and W2).
* The shift hold tables rest on sign-off's tables, which give one row an
  end with the start of its worst path. A path from a link or ring
  register into an end whose worst path starts elsewhere has at least the
  end's slack, which the tables give, but is not listed by itself.
* The worst clock slew of each tree is given at the registers' clock pins.
  The slew along the trunks is covered only by the clock check's worst
  over every clock pin, which lies at the ``clk`` pad's input.
* The router's log does not name the one net that it bridged for an
  antenna violation.
* The overflow figures route every net from a database without signal
  wires. Neither layout was routed that way, so they compare demand on one
  grid and do not give the overflow of the routes that the layouts hold.
* The clock check's bad case and the metal revision's bad cases run on
  the built layout and not in CI, which builds no routed layout.
* The mutant score stays open at 24 of 30, as in revision 1.
