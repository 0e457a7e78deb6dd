.. ============================================================================
.. layout_two_orientations.rst    Synthesis and layout at two orientations
.. ============================================================================

=========================================
Synthesis and layout at two orientations
=========================================

1 Synthesis
===========

With ``ORIENTATIONS`` at 2 (commit 7948210), synthesis on four threads gave
the counts of the following table. The floorplan stage read the netlist and
derived the outline of the design specification (section 7.1).

=========================== ============== ==============
Figure                      Four (97c9204) Two (7948210)
=========================== ============== ==============
Standard cells              41,277         36,645
Buffers among them          not recorded   1,770
Flip-flops                  9,999          9,615
Standard-cell area          776,659 um2    718,412 um2
Scan growth                 145,132 um2    139,558 um2
Derived core side           2,160.9 um     2,127.8 um
Core side in use            2,147.04 um    2,116.80 um
=========================== ============== ==============

2 Placement
===========

The macro stage placed the ten macros by query on the new core. With half
the adder trees, the correction and window bands were set to about 300 um
each between the halos and the detection band kept the rest (464 um). The
named cells then take 22.8%, 19.8% and 17.5% of the three bands. Global
placement, the scan stitch (eight chains of 1,202 to 1,204 flip-flops, no
lockup latch) and legalization followed unchanged.

.. code-block:: text

   6_place_global: wns 0.534 ns, tns 0.000 ns, hold -0.672 ns, cells 43081, cell area 903324 um2
   6_scan_stitch: wns 0.532 ns, tns 0.000 ns, hold -0.695 ns, cells 43155, cell area 904027 um2
   7_place_detail: wns 0.394 ns, tns 0.000 ns, hold -0.694 ns, cells 43155, cell area 904027 um2

3 Clock tree
============

The first tree stage stopped at the SRAM lead:

.. code-block:: text

   Error: cts.tcl, 231 cts: u_core\/u_chan\[0\]\/u_gain\/u_mem lead 0.519 ns, 0.70 ns wanted

On the smaller core the register tree reaches the macros' capture registers
at 2.36 to 2.39 ns, about 0.3 ns sooner than on the core of four
orientations. The SRAM branch, built like the register tree from the whole
buffer list with clusters of eight, still took six levels for its ten sinks
and reached the macros at 1.86 ns. Every macro led by 0.50 to 0.54 ns,
under the 0.58 ns that the lead's tolerance allows. The delay buffers of
the stage can only lengthen the branch.

Three builds of the branch alone were compared on the placed database, with
the rest of the stage unchanged. The strongest buffer alone, with clusters
of five up to 2,200 um across (one cluster a macro column), was taken: it
is two levels shorter than the mixed branch, and the leads lie inside the
tolerance without delay buffers.

================================================ ============ ===============
Branch                                           Macro clock  Lead
================================================ ============ ===============
Buffer list of the tree, clusters of 8           1.86 ns      0.504-0.535 ns
``sg13g2_buf_16`` alone, clusters of 8           1.76-1.79 ns 0.600-0.628 ns
``sg13g2_buf_16`` alone, longest hop 1,200 um    1.76-1.79 ns 0.600-0.628 ns
``sg13g2_buf_16`` alone, clusters of 5, 2,200 um 1.72-1.74 ns 0.626-0.674 ns
================================================ ============ ===============

.. code-block:: text

   cts: clk insertion delay 2.116 to 2.595 ns at the slow corner over 9615 registers, limit 3.50 ns
   8_cts: wns 1.212 ns (shift_slow), tns 0.000 ns, hold 0.053 ns (func_fast), cells 46428, cell area 956924 um2

4 Routing
=========

Global routing left one track of overflow on one gcell edge, and met
timing with margin.

.. code-block:: text

   9_route_global: wns 1.315 ns (func_slow), tns 0.000 ns, hold 0.077 ns (func_fast), cells 46699, cell area 959077 um2

The first detailed route left one violation, a TopMetal1 spacing of VSS
with itself in the north ring band:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:VSS
   	bbox = (390.3800, 2485.6800) - (392.0000, 2514.6800) on Layer TopMetal1

The north VSS pad's joint to the ring ended 1.62 um from a VSS strap. The
joint search kept clear only of the other supply. It now either overlaps a
strap of its own supply or keeps the joint gap from it, and the layout was
redone from the grid stage. Placement, tree and global route came out the
same, and the detailed route was clean.

.. code-block:: text

   11_route_detail: 0 router violations, 0 antenna violations
   final: wns 1.311 ns (func_slow), tns 0.000 ns, hold 0.082 ns (func_fast), cells 46710, cell area 959137 um2

Layout from the grid stage to the GDS took about 20 minutes on four
threads. The layout stages are recorded in ``runs/runs.csv`` under
``route_o2``, and the whole sign-off of this layout in the run record
"Fifth whole sign-off run, routed chip".

5 Not checked
=============

The branch builds were judged by the stage's own lead figures at the slow
corner before routing. Their effect on hold repair at the macro inputs was
seen only in the build that was taken.
