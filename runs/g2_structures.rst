.. ============================================================================
.. g2_structures.rst    Grade 2 hold padding, reset trees and SRAM lead
.. ============================================================================

=====================================================
Run record: speed grade 2, structures of release 1.0
=====================================================

1 Scope
=======

Three structures of release 1.0 set its worst paths, and at 7.092 ns they
would leave little or nothing (design specification, section 11.5): hold
delay cells on the link inputs and on the transfer from ``clk`` to
``rpt_div``, the core pipeline reset grown into a chain of buffers, and the
SRAM lead of 0.70 ns. This record gives the diagnosis of each, the fix and
the figures before and after.

Hold figures by mode and corner come from ``flow/hold_demand.tcl``, which
loads one mode and one corner a session, as sign-off times them, with
sign-off's own parasitics of that corner. For each end it gives the hold
slack, the delay cells on the hold path and their delay, and the hold slack
that the path would have without them ("bare"), which is the demand. Tree
figures come from ``flow/tree_report.tcl`` in the same way: for each net
driven by anything but a buffer that reaches 64 or more reset or scan
enable pins, the depth of buffers and delay cells down to its pins and the
worst recovery and removal slack.

2 Transfer from clk to rpt_div
==============================

2.1 Diagnosis
-------------

On release 1.0 the report registers' D inputs carry three to eight delay
cells. The following table gives the demand by mode at the fast corner.

========================= ====== ======= ============ ============ ===========
End                       Mode   Cells   Delay (ns)   Hold (ns)    Bare (ns)
========================= ====== ======= ============ ============ ===========
``rpt_data[0]``           func   3       0.737        +0.421       -0.316
``rpt_data[0]``           shift  3       0.737        +1.077       +0.340
``rpt_data[9]``           func   3       0.786        +0.450       -0.336
``rpt_sop``               func   8       1.738        +1.370       -0.368
``rpt_sop``               shift  4       0.858        +1.441       +0.583
========================= ====== ======= ============ ============ ===========

The demand is functional mode (and mbist, which has the same clocks) at the
fast corner, about 0.35 ns, while ``rpt_sop`` got 1.74 ns of delay and
kept 1.37 ns of hold. The demand comes from the clocks, not the data: the
report registers are clocked through the divider register ``rpt_div_q``
and the test clock mux ``u_rpt_mux``, so they trail the core registers
that launch into them by the divider's clock-to-output and the mux. In the
grade's first tree, with the divider on its own leaf, they trailed by
2.170 ns at the slow corner (8_cts log). The divider
(``sg13g2_sdfrbpq_1``) stood at (1,918, 881) um and the mux at (2,474,
1,433) um, beside the ``rpt_clk`` pad, so its output crossed 1.1 mm to the
mux (0.77 ns clock-to-output, and 0.81 ns through the mux on its slow
edge). The over-padding beyond the demand fits the flow's timing of both
corners in one session, in which a generated clock's latency at the fast
corner takes the slow corner's delays up to its divider, so that repair
sees the report registers still later than they are.

2.2 Fix
-------

In the tree stage the divider is upsized to ``sg13g2_sdfrbpq_2`` and moved
beside the mux with its feedback inverter, its scan load is fed through a
buffer of its own, and its clock pin is taken to the core tree net, other
than the pad's own net and with a free fanout slot, that brings the report
registers closest to the core registers that launch into them
(``flow/divider_tap.tcl``, settings in ``flow/settings/g2/cts.tcl``). The
following table gives the lag of the report registers behind their launch
registers at the slow corner, from the tree stage's log of each trial.

=========================================== ===============
Divider                                     Lag (ns)
=========================================== ===============
On its leaf, as placed                      2.170
On the best net, as placed                  1.171
Beside the mux, on the best net             0.295 to 0.685
=========================================== ===============

2.3 Result
----------

The following table gives the ends of section 2.1 on the grade's final
layout, with sign-off's parasitics of its third whole run (the layout of
the release run of release 1.2), at 7.092 ns.

========================= ====== ======= ============ ============ ===========
End, corner               Mode   Cells   Setup (ns)   Hold (ns)    Bare (ns)
========================= ====== ======= ============ ============ ===========
``rpt_data[0]``, fast     func   0                    +0.352       +0.352
``rpt_data[0]``, slow     func   0       +3.863       +1.032       +1.032
``rpt_data[9]``, fast     func   0                    +0.362       +0.362
``rpt_sop``, fast         func   0                    +0.311       +0.311
``rpt_sop``, slow         func   0       +4.574       +0.935       +0.935
========================= ====== ======= ============ ============ ===========

The transfer needs no hold delay at the grade, and its setup rose from the
+0.47 ns that the release's structure would leave at 7.092 ns to +3.6 ns
and more. The divider now starts the core clock's spread: the clock check
puts the core insertion at 1.097 to 2.739 ns at the slow corner in
functional mode, the 1.097 ns being the divider's own clock pin, under the
limit of 3.5 ns.

3 Link inputs
=============

3.1 Diagnosis
-------------

On release 1.0 every link data input passes four to six delay cells. The
following table gives the demand by mode and corner for three of them.

========================= ====== ======= ============ ============ ===========
End, corner               Mode   Cells   Delay (ns)   Hold (ns)    Bare (ns)
========================= ====== ======= ============ ============ ===========
``scat_q[4]``, fast       func   6       1.262        +0.700       -0.562
``scat_q[4]``, fast       shift  6       1.262        +0.417       -0.845
``scat_q[4]``, slow       func   6       2.928        +1.731       -1.197
``scat_q[4]``, slow       shift  6       2.928        +1.109       -1.819
``dark_q[0]``, fast       shift  4       0.992        +0.294       -0.698
``lval_q``, fast          shift  5       1.185        +0.343       -0.842
========================= ====== ======= ============ ============ ===========

Scan shift demands the most, at both corners. In shift the link inputs are
clocked ports against ``clk`` with a least input delay of 0 ns (the
specification's 20 ns budget on every port), and their capture registers
are clocked from the ``clk`` pad on the south side, through the core tree
to the link clock mux ``u_lnk_mux`` near the northwest corner and down the
link tree, while the data leave the link pads beside them. In functional
mode the capture clock comes from the ``lnk_clk`` pad beside the data and
demands about 0.56 ns at the fast corner. The hold that remains is 0.29 to
0.42 ns at the fast corner in shift, so release 1.0 carries about one delay
cell more than its largest demand.

3.2 Attempts
------------

The demand of shift cannot be removed by an exception: the D pin of a scan
register is not sampled while ``scan_en`` is high, but the sign-off
command keeps the hold check of a clocked port in every mode, so a false
hold path from the link inputs is refused. Three changes were tried on the
clock side, each judged at the tree stage.

* The test clock input of ``u_lnk_mux`` was moved to the core tree net on
  which ``clk`` reaches it first, out of 64 nets near it and the pad's own
  net. No tree net reached it earlier than its own leaf (1.253 ns in
  shift). The pad's net reached it at 1.200 ns, 0.11 ns earlier, but the
  long wire on the pad's output slowed the whole core tree, whose largest
  insertion rose from 2.70 to 3.15 ns, so the change was taken out.
* A shallow branch of the link tree for the 25 capture registers was
  worked through and not built: it would take the same clock insertion off
  the capture clock in both modes, and the setup of the link inputs would
  lose in the capture clock what it gains in fewer delay cells (the delay
  cells' slow-to-fast ratio, about 2.3, is close to that of the tree's
  buffers), while the 25 registers would launch about 1 ns earlier into
  the rest of the link domain and need hold delay there instead.
* The repair on global routes was given a setup margin of 0.15 ns in place
  of 0.05 ns, to cover the 0.13 ns by which the global routes' estimate
  read better than the extraction on the link inputs. The link inputs
  gained, but sign-off then found the SRAM read paths 0.076 ns short and
  hold 0.011 ns short, so the margin went back to 0.05 ns.
* A sizing ECO on the routed database (``flow/route_eco.tcl``, optional
  with ``ROUTE_ECO=1``) timed the extracted layout and sized up cells on
  the paths under 0.03 ns. It found no cell to size: the paths hold delay
  cells, and faster cells would break the hold that shift needs.
* The input registers were moved to the core edge in front of their pads
  after global placement, to shorten the pad's wire, which costs more at
  the slow corner than at the fast one. The flow's final timing fell from
  -0.005 to -0.107 ns, since the hold repair then took more delay, so the
  change was taken out.

The flow's own repair times every mode with its propagated clocks; the
layout tool applies ``set_propagated_clock`` to the mode that
``set_mode`` names, which was checked on the tree stage's database. The
link inputs therefore keep the delay that shift demands, and the grade
holds it to that demand. The setup left at 8.333 ns is given below.

3.3 Result
----------

The following table gives three ends on the grade's final layout, from the
same session per mode and corner as section 3.1.

========================= ====== ======= ============ ============ ===========
End, corner               Mode   Cells   Delay (ns)   Hold (ns)    Bare (ns)
========================= ====== ======= ============ ============ ===========
``scat_q[4]``, fast       shift  5       1.088        +0.144       -0.944
``scat_q[4]``, fast       func   5       1.088        +0.463       -0.625
``dark_q[11]``, fast      shift  4       0.940        +0.278       -0.662
``lval_q``, fast          shift  7       1.196        +0.334       -0.862
========================= ====== ======= ============ ============ ===========

Sign-off's worst setup in functional mode at the slow corner is on a link
input, ``lnk_dark[11]`` to ``dark_q[11]``, at -0.012 ns, the only endpoint
of 20,918 that misses (third whole run, and the release run of release
1.2). The miss is listed as open with its cause. The same path reads
+0.295 ns in a session of its own with the kit's Liberty files, so the
figure depends on the libraries and the derates that sign-off applies, and
the window between this setup and the hold that shift needs is about
0.05 ns at sign-off.

4 Reset and scan enable
=======================

4.1 Diagnosis
-------------

The following table gives the reset trees of release 1.0 from its final
database with sign-off's parasitics, in functional mode. Recovery is at the
slow corner and removal at the fast corner, at 8.511 ns.

============================== ======= ======= ========= ============ ===========
Root                           Pins    Depth   Buffers   Recovery     Removal
============================== ======= ======= ========= ============ ===========
``u_core_rst_mux``             6,691   35      1,363     +1.894       +0.450
``u_core_reg_rst_mux``         796     33      216       +2.732       +0.330
``u_lnk_line_rst_mux``         125     23      67        +4.836       +0.345
``u_fifo_wr_rst_mux``          73      20      37        +4.985       +0.366
``u_ring_rst_mux``             81      15      26        +45.979      +0.414
============================== ======= ======= ========= ============ ===========

The core reset reaches its deepest pin through 35 cells in series. Timing-
driven placement buffers every net to the fanout limit, with inverter pairs
as well as buffers, and each later round of repair adds buffers and hold
delay cells where a branch misses, so the nets grow along their longest
branches rather than as trees. At 7.092 ns the core reset's recovery slack
would fall to about +0.48 ns.

4.2 Fix
-------

In the grade, every net driven by anything but a buffer or a tie cell that
reaches nine or more reset or scan enable pins is kept from the placer's
buffering, built after global placement as a tree of at most eight sinks a
buffer by halving its pins at the median of their wider extent, and then
held from repair (``flow/signal_trees.tcl``, settings in
``flow/settings/g2/place.tcl``). The leaf buffers are ``sg13g2_buf_4`` and
those above them ``sg13g2_buf_8``. A first trial built the trees after the
placer had buffered the nets and left them open to repair: the core reset
was 29 deep at the end, against 4 as built (tree report of that trial).
A tree of a tie cell's net was refused after a review found a constant fed
to 1,800 reset pins through 426 buffers.

4.3 Result
----------

The following table gives the trees of the grade's final layout with
sign-off's parasitics, at 7.092 ns (recovery at the slow corner, removal at
the fast corner).

============================== ======= ======= ========= ============ ===========
Root                           Pins    Depth   Buffers   Recovery     Removal
============================== ======= ======= ========= ============ ===========
``u_pad_scan_en``              9,662   4       1,381     untimed      untimed
``u_core_rst_mux``             6,691   4       958       +2.696       +0.720
``u_core_reg_rst_mux``         816     3       117       +2.505       +0.750
``u_lnk_line_rst_mux``         125     2       18        +5.861       +0.461
``u_fifo_wr_rst_mux``          73      2       12        +4.760       +0.800
``u_ring_rst_mux``             81      2       13        +47.574      +0.521
============================== ======= ======= ========= ============ ===========

The core reset reaches its pins through four buffers, against 35 in
release 1.0, and its recovery slack is +2.696 ns at 7.092 ns, against the
+0.48 ns that the release's chain would leave. Scan enable is held high or
low in every signed-off mode, so its tree is untimed there; the scan shift
simulation on the final netlist shifts every chain through it. One more
net of 261 pins, a constant behind an inverter that the placer inserted,
is not a tree of this stage and is untimed as well.

5 SRAM lead
===========

By the specification's margins (design specification, section 11.4) the
read path keeps lead - 0.628 ns at 7.092 ns, 0.07 ns at the release's lead
of 0.70 ns. A lead of 0.85 ns was tried first: the branch of section 9.5
brought the macros 0.76 to 0.82 ns ahead on this outline with no delay
buffer, but only while the core tree was slowed by the tap of section 3.2.
With that tap gone the registers came earlier and the lead fell to 0.70 ns,
which the branch cannot better, since a macro is only delayed to its lead,
never brought forward. The grade therefore holds the lead to 0.72 ns within
0.08 ns, 0.00 to 0.17 ns of read margin by that arithmetic, and takes the
read path's real margin from sign-off.

The tree stage of the final layout gave leads of 0.698 to 0.775 ns with no
delay buffer. Sign-off's setup slack of the SRAM read paths is included in
its functional-mode figure at the slow corner, whose only miss is the link
input of section 3.3; with the repair margin of 0.15 ns of section 3.2 the
read path of ``u_chan[1]/u_stats`` missed by 0.076 ns, which shows how
little the read paths keep.

6 Not checked
=============

* Crosstalk onto the long nets of the reset and scan enable trees, which
  are held from repair, was not analysed; no tool here checks noise.
* The demand figures of sections 3.1 and 3.3 come from the kit's Liberty
  files in a session of their own and differ from sign-off's slack by up
  to 0.3 ns on the link inputs.
* The shallow capture branch of section 3.2 was worked through on paper
  and not built.
