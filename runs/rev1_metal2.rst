.. ============================================================================
.. rev1_metal2.rst    Second metal revision, trunks below the gates
.. ============================================================================

==============================================
Run record: second metal revision of revision 1
==============================================

1 Change and routing
====================

The probe of the released layouts found 93 trunk nets of release 1.4 at
the default width, below its 27 clock gates and on the report clock (run
record "Trunk nets below the clock gates"). The second metal revision
gives them ``clock_trunk`` on release 1.4's routed database as ``make
eco_rev1_metal`` rebuilds it (final database 9d2e0a2ac69f, routed database
b73af8fb8e81) and routes them again (design specification, section 13).
The trunk stage walked the database with the walk through the gates and
printed them:

.. code-block:: text

   metal_trunks: 375 trunk nets from the clk, lnk_clk, ring_clk pads, 282 with clock_trunk, 93 without
   metal_trunks: 26144.5 um of routed wire on the nets without the rule
   metal_trunks: the nets without the rule are those of the record (clk 91, lnk_clk 0, ring_clk 0, rpt_div 2)
   metal_trunks: 93 nets given clock_trunk

The incremental global route of the 93 nets left 13 tracks of overflow,
which the router's passes with the nets around it cleared; it reported 7
gcell edges at the adjusted capacity, each with free tracks. ``make
metal2_overflow`` removes the wires of every signal net and routes them all
globally again, from release 1.4's database and from the trunk stage's,
whose 375 trunk nets carry the rule. The following table gives the
congestion markers by area.

========================= ============ =================== ================
Area                      Release 1.4  Metal revision 2    Note
========================= ============ =================== ================
Clock channel             2            3                   60.32 um wide
Macro edges               1            1                   within 20 um
Report FIFO block         0            0                   1799 to 2229 um x
Elsewhere                 0            1
All                       3            5
Demand (gcell tracks)     403,563      411,331             +1.9%
========================= ============ =================== ================

Every marker is an edge at its adjusted capacity with free tracks left (3
edges over by 4 tracks before, 5 over by 5 after). Neither database was
routed this way: the figures compare the two demands on one grid.

The detailed route left no router or antenna violation, and its check
found 191,623 cells, none added, removed, resized or moved. ``make
metal2_reroutes`` compares every net's wires with release 1.4's final DEF:

.. code-block:: text

   metal_reroutes: 220 nets rerouted: 93 of the 93 trunk nets and 127 other nets
   metal_reroutes: 10 other nets with changed wire in the clock channel
   metal_reroutes: 2 other nets with changed wire within 20 um of a macro outside the channel
   metal_reroutes: 117 other nets with changed wire elsewhere only

Sixteen of the other nets are clock nets, fifteen of them leaf nets, so
the clock arrival of their registers moved too. Sign-off's frozen check
counts the same 220 nets routed again.

2 Trial and decision
====================

The first trial was the development build of the stages of commit
803042f without the reroute stage. Its final database was judged by
sign-off's timing, electrical, clocks, frozen and goals checks (``signoff
run --only slack,clocks,electrical,frozen,goals``) and by the project's
own checks in the development folder:

* slack 60 of 60, setup +1.457 ns, hold +0.045 ns (release 1.4: +0.070 ns);
* frozen 12 of 12, clocks 27 of 27, electrical 28 of 28;
* goals: cells added, removed, resized and moved 0, nets rerouted 220;
* the clock check failed one item:

.. code-block:: text

   FAIL trunk width: 111741 um of trunk wire, tapers at pins up to 4.25 um (limit 5.0 um), 1 narrow stretches elsewhere or longer {clk clknet_leaf_8__00653_ 0.84 um of 0.20 um on Metal2 at (1859.9 746.7), away from its pins}

The router had reached the clock pin of a report FIFO gate at (1861.4,
746.8) through a via stack 1.4 um west of it, and tapered a 0.84 um
Metal2 jog between two vias of that stack, 1.2 um from the pin, where the
check allows a taper within 1 um. The jog is a fault of that one route,
not of the rule, so a stage after the detailed route routes the nets that
the level's settings list again alone (design specification, section
13.2). Routed alone, ``clknet_leaf_8__00653_`` reaches that pin from a via
stack above it and tapers only within 1 um of it; the clock check then passed 30 of 30,
with 111,743 um of trunk wire and tapers at pins up to 4.25 um.

The hold loss was read from sign-off's own tables (section 4). No end
missed, so no data net was lengthened, and the layout with the reroute
stage was taken as the release's. The goal ``nets_rerouted`` is set at
242, the trial's 220 plus 10%; the reroute stage changed no other net,
and the count stayed 220.

3 Timing before and after
=========================

``make metal2_compare`` writes the tables of this section from sign-off's
timing tables of release 1.4 and of the second metal revision, the clock
paths of the layout and the rerouted-net report
(``runs/rev1_metal2_tables.rst`` and, for every end,
``runs/rev1_metal2_ends.tsv``, both generated). Release 1.4's tables come
from a run of sign-off's slack, clocks and electrical checks on its final
database in the release run (hold +0.070 ns, setup +1.457 ns, as its own
release run gave). The changed clock nets are the 93 trunk nets and the 16
other clock nets that the router reworked, and 2,941 clock sinks have one
of them on their way up.

The following table gives the mean clock arrival of each tree's registers
as sign-off reports it, before and after.

======== ====== ============== ============== ==============
Tree     Mode   Corner         Release 1.4    Change
======== ====== ============== ============== ==============
clk      func   slow           2.201 ns       +0.002 ns
clk      func   fast           0.940 ns       +0.002 ns
clk      shift  slow           2.202 ns       +0.002 ns
lnk_clk  func   slow           1.589 ns       +0.000 ns
ring_clk func   slow           1.448 ns       +0.000 ns
rpt_div  func   slow           4.083 ns       -0.031 ns
rpt_div  func   fast           1.655 ns       -0.006 ns
======== ====== ============== ============== ==============

The gated groups got later, as release 1.4's trees did (review rows M7
and W2): sign-off's extraction gives the wider wires no less resistance,
and the reroute under the double spacing adds vias and length. The mean
arrival of the BIST gate's 406 sinks rose by 0.030 ns at the slow corner
and 0.025 ns at the fast one; the report FIFO's sixteen groups by 0.001
to 0.014 ns, the coincidence unit's three by up to 0.013 ns and the record
unit's seven by up to 0.008 ns (one, ``g_place[3]``, by -0.003 ns). The
report divider's tree got earlier, by 0.031 ns at the slow corner, since
its two nets were the longest that changed and lost more detour than they
gained vias.

Because the gated registers now capture later, paths into them lose hold.
The following table sums up every timing end whose capture register, or
whose worst path's launch register, has a changed clock net on its way up
(about 6,950 ends a mode and corner).

===== ====== ====== ==================== ==================== ==========
Mode  Corner Check  Release 1.4          Metal revision 2     Losses
===== ====== ====== ==================== ==================== ==========
func  fast   hold   +0.079 ns            +0.045 ns            340
func  typ    hold   +0.171 ns            +0.132 ns            310
func  fast   setup  +3.207 ns            +3.202 ns            841
func  typ    setup  +3.215 ns            +3.202 ns            876
shift fast   hold   +0.079 ns            +0.045 ns            343
shift typ    hold   +0.171 ns            +0.133 ns            312
mbist fast   hold   +0.079 ns            +0.045 ns            340
mbist typ    hold   +0.171 ns            +0.132 ns            310
===== ====== ====== ==================== ==================== ==========

A loss is a fall of more than 10 ps at that end. The worst hold fell by
0.037 ns in the BIST gate's group (1,647 ends in func), by 0.009 to 0.014
ns in the report FIFO's later groups, the coincidence unit's column group
and the record unit's run groups, and by less elsewhere. The worst hold
of the ends below the leaf nets that the router reworked fell by at most
0.009 ns.

The following table gives the chip's worst setup and hold in each mode at
the fast and slow corners.

===== ====== ============== ============== ============== ==============
Mode  Corner Setup, 1.4     Setup, 1.5     Hold, 1.4      Hold, 1.5
===== ====== ============== ============== ============== ==============
func  slow   +1.457 ns      +1.457 ns      +0.310 ns      +0.302 ns
func  fast   +3.207 ns      +3.202 ns      +0.070 ns      +0.045 ns
shift slow   +3.061 ns      +3.061 ns      +0.301 ns      +0.302 ns
shift fast   +5.872 ns      +5.872 ns      +0.070 ns      +0.045 ns
mbist slow   +1.457 ns      +1.457 ns      +0.310 ns      +0.302 ns
mbist fast   +3.207 ns      +3.202 ns      +0.070 ns      +0.045 ns
===== ====== ============== ============== ============== ==============

The chip's worst hold is now +0.045 ns at the fast corner in every mode,
at the scan input of ``u_core/u_mbist_ctrl/g_engine[1].u_mbist/req_addr[0]``
from ``u_core/u_chan[0]/u_noise/stats_men``: a path from an ungated
register into the BIST gate's group, whose capture clock came 0.037 ns
later. Every end meets hold with the 50 ps uncertainty of the constraints,
so no data net was lengthened. The fall from release 1.4's +0.070 ns is
listed as a miss of release 1.4's figure (design review record, row T12).
The ``lnk_clk`` to ``ring_clk`` bound holds at +7.156 ns at the slow corner,
as in release 1.4.

4 Report clock at the pins
==========================

The report divider's output net and the report clock multiplexer's output,
which drives the ``rpt_clk`` pad and the report tree's root buffer, took
the rule. The following table gives the change of the report outputs after
``rpt_clk`` at the pins, from the pin timing tables of release 1.4 and of
the level (``doc/pin_timing_table_rev1_metal2.rst``).

================== ======================= ======================= =======================
Pins               Fast earliest (ns)      Slow latest (ns)        Budget
================== ======================= ======================= =======================
``rpt_data[15:0]`` 0.25 to 0.24            2.93 to 2.93            after the edge; 9.52 ns
``rpt_sop``        0.27 to 0.27            2.82 to 2.82            after the edge; 9.52 ns
================== ======================= ======================= =======================

The data still change after the forwarded clock's edge, and sign-off's
port budgets hold (sdc 34 of 34, slack 60 of 60). The ring chain table is
release 1.4's apart from its layout digest.

5 Sign-off
==========

The release run rebuilt the same layout from a clean clone and ran the
level's whole sign-off with the project's own checks (run record "Release
1.5 run"). It ended SIGNOFF OPEN on the mutant score alone, with 30 checks
passed, frozen 12 of 12, goals 7 of 7 (nets routed again 220 of at most
242), and every own check passing: the clock check 30 of 30 with the walk
through the gates, its three bad cases, the overflow report, the rerouted
nets, the masks (30 layers, none differing) and the four bad cases of
``make metal2_cases``.

6 Failed or not checked
=======================

* The chip's worst hold fell from +0.070 to +0.045 ns at the fast corner
  (section 3). It is met with the constraints' 50 ps uncertainty, so no
  data net was lengthened; release 1.4's figure is not held.
* The gated groups got later, as release 1.4's trees did, since sign-off's
  extraction gives the double width no less resistance. The run record
  measures that; it does not try fewer layer changes or double-cut vias.
* No net that carries a gate's clock pin also carries registers, so the
  clock check's second case takes a net of gates and buffers (design
  review record, row T11).
* Speed grade 2's 119 trunk nets at the default width are not mended.
* The router's log does not name the nets that it bridged for antennas;
  ``check_antennas`` found none after either detailed route.
