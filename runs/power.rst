.. ============================================================================
.. power.rst    Workload power of the final layout by group and unit
.. ============================================================================

================================
Workload power by group and unit
================================

1 Run
=====

Sign-off's power check runs the testbench's workload (``+test=workload``,
both channels at full rate over a heavily scratched film and the report
port saturated) on the final netlist at the typical corner (1.20 V, 25 C),
with the extracted parasitics and the loads of the constraints, over the
window that the run marks. It writes each instance's internal, switching
and leakage power, and lists the registers and the cells that drive clock
nets in GROUP lines.

``make power_groups`` reads those two files, the run's report, the netlist
that sign-off wrote of the layout and the kit's LEF views, and rewrites the
tables of section 4. ``SIGNOFF_OUT`` (default ``build/signoff/gmelinite``)
names the sign-off folder, and the tables name the layout that it judged by
the SHA-256 digest of its database. The target fails on a missing file, a
line that it does not parse, a cell without a LEF view, an instance with
signal pins that the netlist lacks, and a group or total that differs from
sign-off's own figure by more than 0.005 mW. ``make power_groups_cases``
runs it on seven small sign-off folders written by their generator. The
clean one passes, and each of the six others fails with the line that it
expects: an unparsed line, a log cut short, a total off by 0.1 mW, a lost
clock line, a missing power report and a cell missing from the netlist.

2 Groups
========

The groups are formed as sign-off forms its figures. A cell whose LEF class
is BLOCK is a macro, and one of class PAD or COVER a pad. Of the rest, a
cell on a clock line (an output on a clock net: clock buffers, clock gates
and clock muxes) is clock, one on a register line (flip-flops and the scan
lockup latches) sequential, and every other cell combinational. The
register lines list the macros too, which count as macros. A net's
switching power counts with the cell that drives it, so the clock group
holds the charge of the registers' clock pins and of the clock wires, and
the pad group that of the board loads.

3 Units
=======

A cell that carries a module name counts with its unit, a part of a channel
(``u_core/u_chan[0]/u_mfilt``) or a unit of the core (``u_core/u_coinc``).
Synthesis flattens the logic and keeps the names of registers and macros
only, and the layout adds clock tree, repair and hold buffers without a
module name. Each such cell is split equally over the cells that it
drives, and a cell without a module name among those passes its share on
in the same way. Logic thus counts with the registers that it feeds and a
clock buffer with the registers that it clocks. A cell that drives pads
alone is split over the cells that drive it instead. The column
"Attributed" gives the part of each unit that came by this split, which is
a convention and not a measurement.

4 Results
=========

.. include:: power_tables.rst

5 What takes the power
======================

The registers take the largest share. Most registers of the core domain
are clocked in every cycle at 117.5 MHz, and their mean energy per core
cycle is about twice the 21.5 fJ that the scan flip-flop's clock pin takes
in a cycle while the flip-flop holds its state, because the data of the
pipeline changes in most cycles. The registers under 1 uW are those behind
the clock gates of the RTL (report FIFO, BIST, record and coincidence
units) and those of the ring node, which is clocked at 20 MHz.

The six macros that are read and written in every pair slot (statistics
and line buffers) take nearly all of the macro group. The gain tables and
the bitmaps take little. Inside each channel, the window, CFAR and noise
floor units each take about as much as a line buffer with its macro (6 to
7 mW), and the matched filters of the two orientations about half that.

The pad group is mostly switching power into the 5 pF board loads, which
the output pads drive from IOVDD at 3.3 V. ``rpt_clk`` alone takes
5 pF x (3.3 V)^2 x 58.75 MHz = 3.2 mW, as the integration notes estimate
(section 3). This power is drawn from the pad supply, not from VDD. The
report does not split the pads' internal power between the two supplies.

The clock group holds the tree's buffers, the clock gates and muxes, and
the charge of the registers' clock pins and of the clock wires. The
combinational group is the smallest of the core's groups.

6 The estimate
==============

The design specification (section 8.1) estimated 77.6 mW for the parts
that it counted and set the grid's design value at 90 mW. The table
"Part of the estimate" of section 4 sets each part beside the group that
holds its measured power. The measurement lies above the estimate for
three reasons:

- The estimate left out the clock tree and its wires, the data logic and
  the pads, and counted only the registers' clock pins (5.0 mW) of the
  clock group.
- It took each register at the energy of a flip-flop that holds its state
  in every cycle. The registers take about twice that on average.
- The pad group is board-load power from IOVDD, which an estimate of the
  core supply does not hold. Without it, the groups come to the figure
  "All groups but the pads" of section 4.

The macros came out below the estimate, which took one read and one write
in every pair slot at 50 MHz, 7.45 mW for each busy macro. Why the
workload's macros draw less was not analysed.

The groups without the pads lie above the design value of 90 mW to which
the grid is sized by hand (design specification, section 8.3). The grid is
judged by sign-off's drop check and by the electromigration check at the
measured power, not by the design value.

7 Not checked
=============

- The split of the pads' internal power between VDD and IOVDD.
- Power at the slow and fast corners. Only the typical corner was run.
- Glitches, which sign-off's power check does not count.
- The accuracy of the split of section 3.
- Activities other than the workload, such as memory BIST or the padding
  of short lines.
- The text of sections 5 and 6 was written from the tables of the layout
  that they name. ``make power_groups`` rewrites the tables, not the text.
