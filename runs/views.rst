.. ============================================================================
.. views.rst    Hand-off views of the routed layout and their check
.. ============================================================================

=====================================
Hand-off views of the routed layout
=====================================

1 Runs
======

``make gds`` ran from synthesis to the filled GDS in a build folder of its
own (``LAYOUT_OUT`` and ``SYNTH_OUT`` at ``build/views/layout``), at four
threads, on the sources of 4aabaf5. Synthesis to the final database took
four minutes and the merge and density fill seven. ``make views
check_views`` then wrote and checked every view in 1 min 35 s. The final
stage read a setup slack of +1.093 ns (func, slow) and a hold slack of
+0.071 ns (shift, fast) on 51,173 cells. The router left the same four
markers in the supply grid as on the first routed layout, two of them
shorts between VDD and VSS, so the views come from a layout that is not
signed off.

2 Views
=======

The following table gives the files in ``build/views/layout/views`` and the
session that writes each. Every session reads ``12_final.odb``.

============================== ============================================== ======================
File                           Content                                        Written by
============================== ============================================== ======================
``gmel_chip.gds``              ``final.gds`` with seal ring and fill, copied  make
``gmel_chip.lef``              abstract, 2,872.8 um square, 57 pins           ``flow/views.tcl``
``gmel_chip.v``                netlist without physical cells (section 5)     ``flow/views.tcl``
``constraints/clocks.rst``     clocks of each mode as the flow reads them     ``flow/views.tcl``
``constraints/*.sdc``          the five committed files, byte for byte        make
``gmel_chip_<corner>.lib``     timing model, one session per corner           ``flow/views_timing.tcl``
``gmel_chip_<corner>.spef``    parasitics, platform rules                     ``flow/views_timing.tcl``
``pads.csv``                   73 pads with cell, port, side and centres      ``flow/pads_list.tcl``
============================== ============================================== ======================

The constraints keep their folder, so that ``read_sdc
constraints/gmel_func.sdc`` from the views folder finds the files it
sources. Every clock is propagated in every mode (func and mbist: clk,
lnk_clk, ring_clk, rpt_div, rpt_clk; shift: clk, rpt_clk), while the files
create them ideal.

3 Timing models
===============

Each model is written from the functional constraints, which set no driving
cell, with the extracted parasitics of its corner and only that corner's
kit libraries loaded. The following table gives the slack that each
session read, the slack of the same netlist, SPEF and constraints read back
in OpenSTA, and the latest clock-to-output delay of ``rpt_sop`` in the model
(largest table entry, 15 pF).

====== ============= ============= ============= ============= ===========
Corner Setup (ns)    Hold (ns)     Setup, read   Hold, read    clk to
                                   back (ns)     back (ns)     rpt_sop (ns)
====== ============= ============= ============= ============= ===========
slow   +1.093        +0.274        +1.094        +0.273        11.10
typ    +2.343        +0.148        +2.346        +0.148        6.93
fast   +3.037        +0.071        +3.038        +0.071        4.73
====== ============= ============= ============= ============= ===========

The delays fall from slow to fast, as they must when each corner has a
session of its own. ``scan_en`` and ``test_mode`` carry no arc, since the
functional mode holds them at 0. The forwarded ``rpt_clk`` is an output
clock pin with no arc from ``clk``, so a board check of the report port
needs the clock's delay from elsewhere. At the slow corner it leaves the
pad 6.88 ns after the ``clk`` edge:

.. code-block:: text

   17.02   17.02   clock rpt_clk (rise edge)
    6.88   23.91   clock network delay (propagated)

Every model session warns that path exceptions with ``-to`` or
``-through`` are left out (LPN-0006). The model's voltage map gives IOVDD
the core voltage of the corner.

4 Parasitics
============

The platform's rules (``IHP_rcx_patterns.rules``, which the final stage
reads through its link ``rcx_patterns.rules``) hold one process model, so
the three SPEF files carry the same wires. They differ from each other and
from ``final.spef`` only in the last digit of about 50 of 2.5 million lines,
from threaded extraction. Each holds 51,883 nets. Sign-off extracts its own
minimum and maximum RC, which these files do not replace.

5 Netlist
=========

The netlist leaves out every cell without logic. It is meant for
simulation with the kit's Verilog models and for timing with its Liberty
files, neither of which has a view of the bond pad. The following table
gives the cells left out.

================= ========================================== =========
Kind              Cells                                      Count
================= ========================================== =========
Fill              ``sg13g2_fill_1``, ``_2``, ``_4``, ``_8``  152,837
Decap             ``sg13g2_decap_4``, ``_8``                 9
I/O filler        ``sg13g2_Filler200`` to ``Filler10000``    202
Corner            ``sg13g2_Corner``                          4
Bond pad          ``bondpad_70x70``                          73
================= ========================================== =========

The 51,256 instances left include all 73 pad cells, the antenna diodes and
the tie cells. The session stops if a cell to be left out is on any signal
net other than a port's. The parasitics keep each bond pad's metal on its
port's net, so OpenSTA reading them with this netlist gives 159 warnings
(53 unknown pins, 106 unknown nodes) and still annotates every driver. The
full netlist of the layout stays ``final.v`` in the layout folder.

6 Abstract and pad list
=======================

The abstract has 53 signal pins and the supply pins VDD and VSS (6 shapes
each) and IOVDD and IOVSS (4 each), every shape a 70 um square on
TopMetal2 over its bond pad. Metal1 to TopMetal1 are obstructed over the
whole die and TopMetal2 from 70 to 2,802 um, which covers the pin shapes,
so the pins serve for bonding only. OpenROAD read the file by hand as one
BLOCK of 2,872.8 by 2,872.8 um with 57 pins.

The pad list has one row a pad, in ring order (west and east from south to
north, north and south from west to east). The following table gives its
columns. Positions are in um from the die's lower left corner.

============== =====================================================================
Column         Content
============== =====================================================================
pad            pad cell instance
cell           pad cell master
port           signal port, or supply net of a supply pad
kind           signal or supply
side           die edge nearest to the pad cell
x_um, y_um     centre of the pad cell
orient         orientation of the pad cell
bond_x_um      centre of the bond pad, which is also the centre of the port's pin
bond_y_um
============== =====================================================================

The following table gives the pads on each side, which match the interface
specification (section 2).

====== ======= =======
Side   Signal  Supply
====== ======= =======
west   14      4
north  12      6
east   18      4
south  9       6
====== ======= =======

7 Checks
========

``make check_views`` passed every item. It reads section 2 of the
interface specification (53 signal pins, 20 supply pads) and compares the
pad list, the abstract and the three models with it, then links the netlist
at each corner, reads that corner's SPEF and the copied constraints, and
compares the slack with the model session's:

.. code-block:: text

   PASS pad list: 53 signal pads, each once on its side
   PASS abstract: 73 pin shapes, one on each bond pad of the pad list
   PASS models: latest clk to rpt_sop slow 11.10366 typ 6.93083 fast 4.73369 ns
   PASS parasitics fast: 0 drivers unannotated, 0 in part
   PASS timing fast: setup 3.038 ns, hold 0.071 ns, as the view's session read (3.037, 0.071)

The following table gives the bad inputs that the checks were run on, in a
copy of the views folder. Each run exited 1.

======================================== ==========================================================
Input                                    Items that failed
======================================== ==========================================================
pad list without ``ring_dout``,          pad count (72), signal pads (``rpt_clk`` on west,
``rpt_clk`` moved to west                ``ring_dout`` missing), bond pad outward of its pad
abstract without pin ``ring_sout``       signal pins (52), pin shapes (72)
slow model copied as the fast one        fast voltage and temperature, clock-to-output order
slow SPEF cut after 20,000 nets          slow parasitics (31,883 drivers unannotated), slow timing
slow SPEF cut within a net               read error, the session stops
typ session's setup 0.1 ns off in log    typ timing
constraints with ``set_driving_cell``    the model session stops before reading the layout
======================================== ==========================================================

8 Not checked
=============

The GDS was copied, not read again, and has had no DRC or LVS. The netlist
was linked but neither simulated nor proven equal to the RTL. The models
cover the functional mode only and were not compared with flat timing of a
parent design. Whether a port path relies on the exceptions that the models
leave out was not examined. The clock note is the flow's own reading of the
constraints. The views were built in ``build/views/layout``, not in the
default layout folder.

9 Views of the fourth layout
============================

``make views check_views`` was run again in the default layout folder on the
layout of the fourth whole sign-off run (sources of 97c9204), with the
layout's files held. Held files count as old to make, so the views folder
was removed first. On the third layout the read-back had failed one item a
corner: the net of ``rebuffer2167``, an inverter that drove nothing, had no
parasitics in the SPEF.

.. code-block:: text

   PASS parasitics slow: 1 drivers unannotated, 0 in part     (third layout: FAIL)
   PASS parasitics slow: 0 drivers unannotated, 0 in part     (fourth layout)

The inverter was left by global placement's repair of a tie net of the scan
output muxes, whose inputs the scan stitch then moves to the chain ends. The
stitch now removes every cell left without a load (commit 97c9204), and no
such cell remains in the final database. Every check passed on the fourth
layout, in 1 min 8 s.

.. code-block:: text

   views_check: 0 failed
   PASS timing slow: setup 1.260 ns, hold 0.232 ns, as the view's session read (1.258, 0.232)
   PASS timing typ: setup 2.450 ns, hold 0.139 ns, as the view's session read (2.449, 0.139)
   PASS timing fast: setup 3.134 ns, hold 0.072 ns, as the view's session read (3.132, 0.072)

10 Views for release
====================

10.1 Runs
---------

The views were rebuilt for the hand-off of a signed-off chip and read back
against the sign-off run. The layout and the sign-off output of the fourth
whole run (run record "Fourth whole sign-off run, routed chip") were copied
into the layout folder, held with make's ``-o``, and ``SIGNOFF_OUT`` pointed
at the copied sign-off output. Every make call ran at three threads, one
job at a time. The following table gives the targets and their times.

====================================================== ======== ==========================================
Target                                                 Time     Result
====================================================== ======== ==========================================
``make views``                                         23 s     every view written
``make check_views``                                   20 s     fails on the verdict alone (OPEN)
``make check_views VIEWS_VERDICTS="PASS OPEN"``        22 s     89 items passed, 0 failed
``make check_views_cases``                             299 s    all fourteen cases fail on their items
``make check_doc_tables``                              4 s      the three committed tables match the views
``make check_doc_tables_cases``                        6 s      both bad inputs fail
====================================================== ======== ==========================================

10.2 Parasitics and libraries
-----------------------------

The views of section 9 read back their own session's slack, but not
sign-off's. Two causes were found. The view SPEF came from the flow's
extraction with the platform's rules, the same file at every corner with
519.5 pF of wire, while sign-off extracts its own and scales it by corner
(468.77 pF slow, 418.54 pF typical, 368.32 pF fast). And the view sessions
timed the standard cells with the kit's Liberty files (revision 0.1.4),
while sign-off uses the layout platform's copies (revision 0.1.3). On the
same netlist and sign-off's slow SPEF the kit's files read 25 ps less setup
slack in func and 45 ps less in shift, and 33 to 35 ps less hold slack.

The views now take each corner's SPEF from the sign-off run and write the
models on the platform's copies. The following table gives the slack before
and after, against sign-off's figures.

================ ============== ============== ==============
Figure           Section 9      Now            Sign-off
================ ============== ============== ==============
Setup, slow      +1.260 ns      +1.311 ns      +1.311 ns
Hold, slow       +0.232 ns      +0.305 ns      +0.304 ns
Setup, fast      +3.134 ns      +3.187 ns      +3.187 ns
Hold, fast       +0.072 ns      +0.077 ns      +0.077 ns
Shift setup,     not read       +1.749 ns      +1.750 ns
slow
Shift hold, typ  not read       +0.155 ns      +0.152 ns
================ ============== ============== ==============

Every mode and corner of the netlist, SPEF and constraint views read back
within 3 ps of sign-off's worst setup and hold slack, against a tolerance of
10 ps.

10.3 Timing models
------------------

The models are now read back in a wrapper of the netlist's ports and timed
against the flat netlist at the same corner. Without derates their output
arrivals came 0.30 to 0.46 ns early at the slow corner, which is the 5% late
derate of the constraints. The writer leaves every derate out of the arcs.
With the constraints' derates applied in the wrapper, every output arrival
agrees with the flat netlist.

.. code-block:: text

   PASS model slow: 38 output arrivals within 0.025 ns of the flat netlist, worst 0.011 ns (rpt_data[7] max) []
   PASS model typ: 38 output arrivals within 0.025 ns of the flat netlist, worst 0.003 ns (rpt_sop max) []
   PASS model fast: 38 output arrivals within 0.025 ns of the flat netlist, worst 0.001 ns (ring_dout min) []

The models now map IOVDD to the pad ring voltage of their corner (3.0, 3.3
and 3.6 V) instead of the core voltage.

10.4 Other views
----------------

The following table gives what changed in the other views.

======================== =========================================== ==========================================
View                     Section 9                                   Now
======================== =========================================== ==========================================
Netlist, supply pins     none                                        ``gmel_chip_pg.v``, every cell but the
                                                                     152,219 plain fill cells
Abstract                 keep-out inside the die's blockage only     keep-out as a rectangle of its own on
                                                                     Metal1 to TopMetal2
Pad list                 pad, cell, port, kind, side, centres        side, order, net, type (signal, core
                                                                     supply, pad ring supply), centres
Scan chains              none                                        ``scan_chains.csv``, ``scan_order.csv``,
                                                                     traced in the final database
Check of the GDS         none                                        sign-off's hash, seal ring, fill, labels,
                                                                     keep-out
======================== =========================================== ==========================================

The chain trace found 1,247 to 1,261 flip-flops a chain, 9,999 in all, and
three lockup latches in chain 7, as the scan stitch placed them. Repair had
put inverter pairs into some scan links, which the trace passes when their
count is even.

10.5 Bad cases
--------------

``make check_views_cases`` made fourteen spoilt copies of the views with
``tests/cases/views/make_cases.py`` and ran the whole check on each. Every
case failed on the items it names, and each also failed the verdict, as the
run was OPEN. The following lines are from its output.

.. code-block:: text

   check_views_cases: lib_fast_from_slow fails as it must, on:
       FAIL model fast: 1.08 V, 125.0 C, VDD 1.08 V, IOVDD 3.0 V
       FAIL model fast: 38 output arrivals within 0.025 ns of the flat netlist, worst 5.815 ns (rpt_data[13] max) []
   check_views_cases: netlist_pg_unpowered fails as it must, on:
       FAIL netlist with supply pins: every supply pin of 51578 cells on its supply (1 not, such as ['_31913_/VDD'])
   check_views_cases: gds_unsealed fails as it must, on:
       FAIL sign-off run: judged build/gmelinite/final.gds, the same file as build/gmelinite/views_cases/gds_unsealed/views/gmel_chip.gds
       FAIL gds: seal ring around the die, ()

The check of a case runs without prerequisites. Held files are not passed to
a recursive make, and a first version of the tables' bad case, which called
a target with the views as prerequisites, rebuilt synthesis and the layout
stages in the build folder until the clock tree stage stopped it.

10.6 Not checked
----------------

The GDS was compared with the file that sign-off judged by its hash and read
for its seal ring, fill, labels and keep-out, but had no DRC or LVS of its
own. The netlist views were compared cell by cell with sign-off's netlists
of the same layout and not simulated. The models were not timed in a parent
design, and only the outputs' arrivals were compared, not the inputs' setup
and hold arcs. The pad currents rest on sign-off's drop analysis, which
feeds the core supplies at their bond pads. The pad ring supplies have no
such analysis. Every figure here is of the four-orientation layout.
