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
