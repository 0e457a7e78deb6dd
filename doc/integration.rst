.. ============================================================================
.. integration.rst    Board and head integration notes of the die
.. ============================================================================

=====================================
gmelinite-dfp Integration Notes
=====================================

1 Device
========

gmelinite-dfp is a two-channel dark-field defect detection processor for film
and glass inspection. One die serves one 1,024-pixel segment of a line-scan
head, so a head of 4,096 pixels carries four dies. Each die takes its
segment's pixels on its own forwarded-clock link and sends defect records on
its own forwarded-clock report port. The four dies share one register ring.

The die carries two matched-filter orientations (``ORIENTATIONS`` = 2), so
its ``ID`` register reads 0x6D02 in revision 0, 0x6D0A in revision 1,
0x6D12 in revision 2 and 0x6D1A in revision 3.
Its floorplan has a core of 2,116.80 um and a die of 2,842.56 um square
(8.080 mm2) with a ring of 73 pads, each with a 70 x 70 um bond pad outside
it (design specification, section 7). This document gives what a board or head designer needs. The interface
specification defines every pin, register and format, and the design
specification the processing and the physical design. No package is defined
here.

Release 1.0 is revision 0 of the die. Revision 1 gives channel 1 CFAR
settings of its own (section 8.2) and is made as a change to the routed
layout of release 1.0. Its pin-out, pad ring, outline and bond pads are
those of release 1.0, so a board or head laid out for release 1.0 takes
either revision.

Release 1.4 is the metal revision of revision 1. It routes the trunks of
the link and ring clocks at twice the default width, as the core clock's,
and changes only the metal layers above the cells. Its netlist, registers
and ``ID`` are revision 1's, so software cannot tell the two apart, and
the part is told apart by its marking alone (section 8.1). Its timing at
the link and ring pins differs from revision 1's by a few tens of
picoseconds (section 10.5).

Release 1.5 is the second metal revision of revision 1. It also routes the
clock trunks below the clock gates and on the report clock at twice the
default width, again in the metal layers alone, and reads revision 1's
``ID``. Its timing at the report and ring pins is within 0.01 ns of
release 1.4's (section 10.6).

Release 1.6 is revision 2: revision 1 with two faults mended, laid out anew
by the release's flow. A soft reset no longer reaches the core or the link
receiver across the clock domains at an unrelated time, and a trailing hit
after 16,384 or more dropped line starts no longer matches a line of the
wrong turn of the line numbers (section 11). Every clock trunk, below the
clock gates and on the report clock included, is routed at twice the
default width from the first route. Its pin-out, pad ring, outline and bond
pads are those of release 1.0, its ``ID`` reads 0x6D12, and its timing at
the pins is given in section 10.7.

Release 1.7 is revision 3: revision 2 with a line that the receiver takes
and loses to a link reset counted as a dropped line for coincidence, so
that such a loss no longer changes which earlier line a trailing hit is
matched with (section 11). It is laid out anew by release 1.6's flow. Its
pin-out, pad ring, outline and bond pads are those of release 1.0, its
``ID`` reads 0x6D1A, and its timing at the pins is given in section 10.8.

The following table gives the releases of the die. A head whose core runs
at 117.5 MHz takes release 1.7, and one whose core runs at 141.0 MHz takes
release 1.3 (section 12), which carries the faults that revisions 2 and 3
mend. No release is signed off (section 11).

======= ============================================ ========== ==================
Release Build                                        ``clk``    Part to take
======= ============================================ ========== ==================
1.0     revision 0                                   117.5 MHz
1.1     revision 1, change to the routed release     117.5 MHz
1.2     speed grade 2 of revision 1                  141.0 MHz  replaced by 1.3
1.3     speed grade 2 of revision 1                  141.0 MHz  at 141.0 MHz
1.4     metal revision of revision 1                 117.5 MHz  replaced by 1.5
1.5     second metal revision of revision 1          117.5 MHz  replaced by 1.6
1.6     revision 2, new layout                       117.5 MHz  replaced by 1.7
1.7     revision 3, new layout                       117.5 MHz  at 117.5 MHz
======= ============================================ ========== ==================

The tables of sections 2.2, 3.2 and 9.2 are generated from the hand-off views
and the sign-off run by ``make doc_tables`` and name the layout that they
were read from, that of the fifth whole sign-off run (run record "Fifth
whole sign-off run, routed chip"). They are those of revision 0. Those of
revision 1 come from its own views (section 10.4).

2 Pins
======

2.1 Groups
----------

The 53 signal pins fall into the groups of the following table. The interface
specification (section 2.1) lists every pin, and the design specification
(section 7.4) gives the pad order on each side.

=================== ===================================== ===== ====== ====== ===================
Group               Pins                                  Count Side   Dir    Pad cell
=================== ===================================== ===== ====== ====== ===================
Core clock, reset   clk, rst_n                            2     south  in     sg13g2_IOPadIn
Test straps         test_mode, scan_en                    2     south  in     sg13g2_IOPadIn
Link                lnk_clk, lnk_lval, lnk_dark[11:0]     14    west   in     sg13g2_IOPadIn
Link                lnk_scat[11:0]                        12    north  in     sg13g2_IOPadIn
Report              rpt_clk, rpt_sop, rpt_data[15:0]      18    east   out    sg13g2_IOPadOut16mA
Ring inputs         ring_clk, ring_sin, ring_din          3     south  in     sg13g2_IOPadIn
Ring outputs        ring_sout, ring_dout                  2     south  out    sg13g2_IOPadOut16mA
=================== ===================================== ===== ====== ====== ===================

Inputs use the kit's input pad and outputs its 16 mA output pad. The timing
assumes that each input is driven by a 3.3 V CMOS driver with an edge of
about 1 ns (10 to 90%) at the pad, and that each output drives a board load of
5 pF. That load lies above the output pad's Liberty limit of 2.1 pF but within
its delay tables, so a board load of more than 5 pF is outside the timed
range. The kit's I/O cell data give the input levels and the output drive.

2.2 Pad list
------------

The following table gives every pad of the ring with its side, its place on
that side, its net and the centre of its bond pad. The make rule
``doc_tables`` generates it from the pad list of the hand-off views
(``pads.csv``), which ``flow/pads_list.tcl`` reads from the routed layout,
and ``make check_doc_tables`` fails where it no longer matches the views.

.. include:: tables/pads.rst

3 Supplies
==========

3.1 Voltages
------------

The die has two supplies, the core supply (VDD, VSS) and the pad ring supply
(IOVDD, IOVSS). The following table gives their pads and the voltages of the
three corners at which the die is signed off (slow at 125 C, typical at 25 C,
fast at -40 C).

========= =========================== ====== ========== ========== ==========
Supply    Pads                        Count  Slow (V)   Typ (V)    Fast (V)
========= =========================== ====== ========== ========== ==========
VDD       1 west, 2 north, 1 east,    6      1.08       1.20       1.32
          2 south
VSS       as VDD                      6
IOVDD     one on each side            4      3.0        3.3        3.6
IOVSS     one on each side            4
========= =========================== ====== ========== ========== ==========

The output pads drive their board loads from IOVDD, and the core grid
carries no pad current.

3.2 Currents at peak power
--------------------------

Peak power is that of the testbench's workload run at the typical corner,
with both channels at full rate over a heavily scratched film and the report
port saturated (design specification, section 8.1). The following tables
give the power and current of each supply and the current of each core
supply pad. They are generated from the sign-off run's power figure and its
static drop analysis, which feeds each core supply net at its bond pads, so
the pads of one supply share its current by their place in the grid, not
equally.

.. include:: tables/supply_currents.rst

The kit's I/O library gives no current limit for its supply pad cells
(``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd``,
``sg13g2_IOPadIOVss``), neither in its Liberty files nor in its documents, so
no per-pad current is compared with a limit of the pad cell. The grid's own
limit is checked instead. Every pad joint, strap and via must carry at most
half the technology LEF's DC limit at 1.25 times the peak power (design
specification, section 8.5). The worst item of the fifth whole sign-off
run's layout stood at 0.513 of that limit. A board supply is to be planned
for at least 1.25 times the peak current of each supply.

3.3 Power-up order
------------------

The design places no requirement on the order in which the two supplies
rise, beyond those of the kit's I/O cells. ``rst_n`` is to be held low until
both are within range (section 5).

4 Clocks and reset
==================

Every clock enters on its own pad, and the die forwards the report clock.
The following table gives the clocks at the pins.

========== ========== =========== ============================== ===============================
Pin        Frequency  Period      Relation                       Source
========== ========== =========== ============================== ===============================
clk        117.5 MHz  8.511 ns    core clock                     board
lnk_clk    100 MHz    10.0 ns     asynchronous to clk            head, forwarded with the pixels
ring_clk   20 MHz     50.0 ns     asynchronous to clk            head, to every die
rpt_clk    58.75 MHz  17.022 ns   clk / 2, output                die, forwarded with the records
========== ========== =========== ============================== ===============================

``lnk_clk`` and ``ring_clk`` may run at any lower frequency; ``clk`` runs at
its rated frequency.

The constraints take each input clock at a duty cycle of 50%. No jitter
figure is set apart. The timing allows a setup uncertainty of 0.25 ns on
``clk`` and ``ring_clk`` and 0.3 ns on ``lnk_clk``, and a clock source's
jitter has to fit within it.

``rst_n`` is active low, asserted asynchronously, and must be held low for at
least 200 ns. The clocks need not run while it is low. While ``rst_n`` is
high, ``lnk_clk`` and ``ring_clk`` run without stopping. Each domain (core,
link, ring) leaves reset on the second rising edge of its own clock after
``rst_n`` rises. The four dies of a head are to share one ``rst_n``, released
before the first line, because each die numbers lines from its release and
the four dies must number lines alike (interface specification, section
3.2).

``test_mode`` and ``scan_en`` are tied low on the board in operation.

5 Power-up and reset sequence
=============================

After ``rst_n`` the die runs its memory BIST by itself, and its tables and
settings must then be loaded over the register ring before lines can be
processed. The following table gives the sequence. Registers are those of
the interface specification (section 6).

===== ========================================================= ==========================================
Step  Action                                                    Wait or check
===== ========================================================= ==========================================
1     Hold ``rst_n`` low with both supplies in range,           at least 200 ns
      clocks free to run, ``test_mode`` and ``scan_en`` low
2     Release ``rst_n`` with ``clk``, ``lnk_clk`` and           BIST starts by itself
      ``ring_clk`` running
3     Read ``ID`` (0x00) of each die over the ring              0x6D02 (revision 0) or
                                                                0x6D0A (revision 1)
4     Read ``STATUS`` (0x08) until bit 0 (BIST done) is set     20,584 core cycles (0.175 ms),
                                                                bits 11:2 must read 0 (section 9.3)
5     For each channel, write ``TAB_ADDR`` (0x0D) with the      a fill keeps ``STATUS`` bit 12 set for
      channel in bit 10, then ``TAB_FILL`` (0x0F) for a flat    at most 1,100 core cycles, and a
      table or 1,024 writes of ``TAB_DATA`` (0x0E) from         table write during a fill is ignored
      column 0
6     Write ``DELAY``, ``SHIFT``, ``LEARN``, ``CFAR_K`` and     each write takes effect within ten
      ``MIN_RESP`` (0x03 to 0x07), and in revision 1, where     ``ring_clk`` cycles of its frame's end
      channel 1 has settings of its own, ``CFAR_K1`` and
      ``MIN_RESP1`` (0x10, 0x11)
7     Write ``CTRL`` (0x01) with ``run`` = 1, the die's         the next accepted line is a restart
      segment number, the leading channel and the record        line
      types, and in revision 1 ``split`` = 1 where channel 1
      has settings of its own
===== ========================================================= ==========================================

A table entry holds the gain (bits 15:6, unsigned 1.9 fixed point) and the
offset (bits 5:0). An entry of unity gain and zero offset is 512 x 64 =
0x8000. ``TAB_DATA`` advances the column after each write, so a channel's
table takes one write of ``TAB_ADDR`` and 1,024 frames of ``TAB_DATA``. At one
frame in 32 ``ring_clk`` cycles (1.6 us) that is 1.64 ms a channel.

Detection does not start at once after ``run``. The first accepted line is a
restart line (learn count 0), and a line is learned once its learn count
reaches max(``LEARN``, 1). A centre line can have hits only when all seven
lines of its window are learned, so the first centre line that can have hits
is line max(``LEARN``, 1) + 3 after the restart line, and its records leave
once three more lines have entered and the next one begins. With the reset
value ``LEARN`` = 16 that is line 19, reported after line 23 begins. A
coincident record needs the leading channel's hits of D lines earlier as
well, so the first one can come for line max(``LEARN``, 1) + 3 + D. The reset
values pair ``LEARN`` = 16 with ``SHIFT`` = 4, whose running averages have a
time constant of 2^4 = 16 lines.

Lines that arrive before ``run`` is set are dropped and counted in
``DROP_LINE``, which only ``rst_n`` clears, so its value at the start of a
run is a baseline. A BIST started by ``CMD`` bit 2 clears ``run`` and the
tables, and steps 4 to 7 follow it again.

6 Register ring
===============

6.1 Chain
---------

The ring is a daisy chain through the four dies of a head. The controller
drives ``ring_sin`` and ``ring_din`` of die 0. Die k drives ``ring_sin`` and
``ring_din`` of die k + 1 from its ``ring_sout`` and ``ring_dout``, and die 3's
outputs return to the controller. ``ring_clk`` runs to every die and to the
controller in parallel.

Each die forwards a frame two ``ring_clk`` cycles after it receives it, with
the hop count one less (modulo 4), and runs the frame only when it receives a
hop count of 0. The controller reaches die k by sending hop = k. The
following table gives the hop count that each die receives.

============= ============ ======== ======== ======== ========
Target        Hop sent     Die 0    Die 1    Die 2    Die 3
============= ============ ======== ======== ======== ========
die 0         0            0, runs  3        2        1
die 1         1            1        0, runs  3        2
die 2         2            2        1        0, runs  3
die 3         3            3        2        1        0, runs
============= ============ ======== ======== ======== ========

A frame returns to the controller with the hop count it was sent with,
2 x 4 = 8 ``ring_clk`` cycles after it left. A read returns in the same
frame, with the data field replaced by the die that ran it. The hop count has
two bits, so a chain holds at most four dies. Each die's ``CTRL.segment``
is to be set to its segment of the head, since records carry it. A read of
``ID`` from each hop count in turn shows that all four dies answer.

6.2 Timing between dies
-----------------------

A die samples ``ring_sin`` and ``ring_din`` on the rising edge of
``ring_clk`` at its pins and launches ``ring_sout`` and ``ring_dout`` from
the same edge. Every die registers a frame before it forwards it, and no
path leads from a ring input to a ring output without a register, so each
pair of adjacent dies is timed on its own and the length of the chain adds
nothing.

For a sender and the die that it drives, let t_co be the sender's change of
``ring_sout`` or ``ring_dout`` after ``ring_clk`` at its pins, t_tr the delay
of the board trace to the receiver's input, t_su and t_h the receiver's
setup and hold times at its pins, s the skew of ``ring_clk`` between the two
dies (the difference of its arrival times at their pins, whichever comes
first), and T the period of 50 ns. A late clock at the sender costs setup
and a late clock at the receiver costs hold, so the pair transfers every
frame when::

   setup:  t_co,max + t_tr,max + s  <  T - t_su
   hold:   t_co,min + t_tr,min - s  >  t_h

A trace has no negative delay, so with t_tr,min = 0 the hold condition
bounds the skew to s < t_co,min - t_h, and the setup condition bounds the
longest trace to t_tr,max < T - t_su - t_co,max - s. The figures are those of
section 7, each at the corner that gives the narrower bound, so a sender
and a receiver at different corners are covered too.

.. include:: ring_chain_table.rst

Hold sets the narrow bound, so ``ring_clk`` is to reach adjacent dies with
less skew than the table gives, for example over matched traces from one
driver. Any practical trace meets the setup bound. The figures carry the
clock uncertainty of section 4 and the derates of sign-off, so a board that
keeps within both bounds keeps those as its margin. The controller's links
to die 0 and from die 3 are timed with the same figures of section 7
against the controller's own.

7 Link and report timing at the pins
====================================

The following table gives the budgets at the pins (interface
specification, sections 3.1, 4.1 and 5.1). Each budget is the part of the
period that lies outside the die.

============================= ========== ========================================================
Pins                          Clock      At the pins
============================= ========== ========================================================
lnk_lval, lnk_dark, lnk_scat  lnk_clk    sampled on the rising edge, valid from 4.5 ns after that
                                         edge until the next one
rpt_sop, rpt_data             rpt_clk    change after each rising edge, valid at least 7.5 ns
                                         before the next rising edge and held until that edge
ring_sin, ring_din            ring_clk   sampled on the rising edge, valid 20 ns after the edge
ring_sout, ring_dout          ring_clk   change after the rising edge, valid 20 ns before the
                                         next one
============================= ========== ========================================================

The figures below are those that the final layout reaches at its pins in
sign-off timing, each at the slow corner (1.08 V, 125 C) and the fast
corner (1.32 V, -40 C) with that corner's extracted parasitics, the pad
delays and the board load of section 2. Each figure is the budget less the
sign-off slack of the worst pin of its row, so it includes the derates and
the clock uncertainty of the constraints, and is rounded outward to 10 ps.
``rpt_clk`` leaves the die with its data, so the report outputs count from
the edge at the ``rpt_clk`` pin. ``make pin_timing`` measures them and
writes both tables of this section and the table of section 6.2.

.. include:: pin_timing_table.rst

A negative hold time allows the input to change that long before the edge.

The link has no flow control. A line is the run of ``lnk_clk`` cycles with
``lnk_lval`` high, at most 1,024 pixels, and ``lnk_lval`` must be low for at
least one cycle between lines. After the link domain leaves reset, the first
``lnk_clk`` edge serves as that low cycle, so a line may start from the
second edge on.

The report port has no flow control either. A record takes three beats of
``rpt_clk``, with ``rpt_sop`` high on the first, and the port sends at most
one record every six core cycles (51 ns). The receiver must take every beat.
On an idle beat ``rpt_sop`` is low and ``rpt_data`` is zero. The report
outputs are held after each rising edge of ``rpt_clk`` at the pins for at
least the earliest change of the table, which is the least at the fast
corner. With the ``rpt_clk`` trace matched to the data traces, a receiver
whose hold time is within that needs nothing more. A longer hold time has
to come from the board, for example from slightly longer data traces.

8 Registers
===========

8.1 Identification
------------------

The interface specification (section 6, Registers) gives the register map,
the commands and the rules of table access, and its section 5.2 the ring
frame that carries them. The ``ID`` register (0x00) tells the revisions
apart, as the following table gives.

========== =============================== ========== =========
Revision   Build                           ``ID``     Bits 7:3
========== =============================== ========== =========
0          release 1.0                     0x6D02     0
1          change to the routed release    0x6D0A     1
2          release 1.6, new layout         0x6D12     2
3          release 1.7, new layout         0x6D1A     3
========== =============================== ========== =========

The metal revisions of revision 1 (releases 1.4 and 1.5) read 0x6D0A as
well, since they have no revision bits that metal alone can set. It is told apart by
its marking alone.

Every revision reads 0x6D in bits 15:8 and ``ORIENTATIONS`` = 2 in bits 2:0. A die
that reads another value is of another build of the design. Software that
compares the whole of ``ID`` with 0x6D02 rejects revisions 1 to 3. Such software
must compare bits 15:8 and 2:0 only and take the revision from bits 7:3.

8.2 Channel settings of revision 1
----------------------------------

The dark-field and laser-scatter channels whiten to different residual
statistics, so each needs a CFAR threshold of its own. Revision 1 adds
``CTRL`` bit 6 (``split``), ``CFAR_K1`` (0x10) and ``MIN_RESP1`` (0x11).
While ``split`` is clear, both channels take ``CFAR_K`` and ``MIN_RESP`` as
in revision 0. While it is set, channel 0 (dark-field) takes ``CFAR_K`` and
``MIN_RESP`` and channel 1 (laser-scatter) takes ``CFAR_K1`` and
``MIN_RESP1`` (interface specification, sections 6.1 and 6.4).

Software written for revision 0 runs unchanged on revision 1, apart from a
check of the whole of ``ID`` (section 8.1). It never sets ``CTRL`` bit 6, so
both channels take the one pair as in release 1.0.

To give channel 1 settings of its own, ``CFAR_K1`` and ``MIN_RESP1`` are
written first and ``CTRL`` is then written with ``split`` = 1 and the
current values of its other fields. Channel 1 then changes both settings on
one line. While ``split`` is set, a write of ``CFAR_K`` or ``MIN_RESP``
retunes channel 0 alone and a write of ``CFAR_K1`` or ``MIN_RESP1`` channel 1
alone, while lines run. Each channel takes its settings at the start of a
line, and the interface specification (section 7.2) gives the line that
first uses a write.

9 Test
======

9.1 Scan
--------

With ``test_mode`` = 1 every register is clocked from ``clk``, the report
divider is bypassed (``rpt_clk`` follows ``clk``), and the reset synchronizers
are bypassed to ``rst_n``. The following table gives the scan set-up.

======================== ==================================================================
Item                     Value
======================== ==================================================================
Chains                   8, chain k from ``lnk_dark[k]`` to ``rpt_data[k]`` (section 9.2)
Shift                    ``test_mode`` = 1, ``scan_en`` = 1, ``clk`` at up to 20 MHz (50 ns)
Port timing in shift     inputs valid 20 ns after the ``clk`` edge, outputs valid 20 ns
                         before the next edge
``rst_n``                held high during shift
Lockup latches           where a chain passes from one clock branch to the next
Cell order               ``scan_order.csv`` of the hand-off views
======================== ==================================================================

Only shift is timed at sign-off. Capture cycles are neither timed nor yet
simulated, so patterns that capture across the link, ring and report
domains are to be checked in simulation before use.

9.2 Scan chains
---------------

The following table gives each chain of the routed layout. The make rule
``doc_tables`` generates it from the chains that ``flow/views_scan.tcl``
traces in the final database, from each scan-in pin through the chain's
flip-flops, lockup latches and the buffers of hold repair to its scan-out
pin.

.. include:: tables/scan_chains.rst

Revision 1 stitches its 20 new flip-flops (``CTRL.split``, ``CFAR_K1`` and
``MIN_RESP1``) into chain 7, between ``ack_rdata[6]`` and ``ack_rdata[11]``
of the core branch, so chain 7 holds 1,221 flip-flops in revision 1 and the
other chains are as in the table. Its own views give the order.

9.3 Memory BIST and its status word
-----------------------------------

Memory BIST runs after every release of ``rst_n`` and on ``CMD`` bit 2
(interface specification, section 8). It tests the ten macros at speed in two
groups of five, channel 0's four macros with bitmap 0 and then channel 1's
four with bitmap 1, and reports one fail bit per macro in ``STATUS`` (0x08).
The following table gives the status word bit by bit, with the macro instance
of each fail bit.

====== ============================ ====================================================
Bit    Meaning when 1               Macro instance
====== ============================ ====================================================
0      BIST done
1      BIST running
2      fail, channel 0 gain table   ``u_core/u_chan[0]/u_gain/u_mem`` (256 x 64)
3      fail, channel 0 statistics   ``u_core/u_chan[0]/u_stats/u_mem`` (512 x 64)
4      fail, channel 0 even lines   ``u_core/u_chan[0]/u_lbuf_even/u_mem`` (512 x 64)
5      fail, channel 0 odd lines    ``u_core/u_chan[0]/u_lbuf_odd/u_mem`` (512 x 64)
6      fail, channel 1 gain table   ``u_core/u_chan[1]/u_gain/u_mem`` (256 x 64)
7      fail, channel 1 statistics   ``u_core/u_chan[1]/u_stats/u_mem`` (512 x 64)
8      fail, channel 1 even lines   ``u_core/u_chan[1]/u_lbuf_even/u_mem`` (512 x 64)
9      fail, channel 1 odd lines    ``u_core/u_chan[1]/u_lbuf_odd/u_mem`` (512 x 64)
10     fail, bitmap 0               ``u_core/u_coinc/u_bitmap[0]/u_mem`` (512 x 64)
11     fail, bitmap 1               ``u_core/u_coinc/u_bitmap[1]/u_mem`` (512 x 64)
12     table fill busy
15:13  always 0
====== ============================ ====================================================

A fail bit is valid once bit 0 is set and stays until the next BIST starts.
A die whose bits 11:2 are not all 0 after BIST has a failing macro, and its
tables cannot be trusted.

10 Hand-off views
=================

10.1 Views
----------

``make views`` writes the hand-off views into ``views/`` of the layout folder
(``build/gmelinite`` by default) from the final database of the layout and
from the folder of the sign-off run that judged it (``SIGNOFF_OUT``,
``build/signoff/gmelinite`` by default). None of them is committed. The
following table gives each view.

=================================== ======================================= ======================================
View                                File                                    Source
=================================== ======================================= ======================================
Layout with seal ring and fill      gmel_chip.gds                           the GDS that sign-off judged
Abstract (LEF)                      gmel_chip.lef                           final database
Netlist without supply pins         gmel_chip.v                             final database
Netlist with supply pins            gmel_chip_pg.v                          final database
Timing model per corner (Liberty)   gmel_chip_slow.lib, _typ.lib, _fast.lib final database and parasitics
Parasitics per corner (SPEF)        gmel_chip_slow.spef, _typ, _fast        sign-off's extraction of the corner
Constraints per mode (SDC)          constraints/gmel_func.sdc,              the committed files
                                    gmel_shift.sdc, gmel_mbist.sdc and
                                    the two files that they source
Clock note                          constraints/clocks.rst                  the constraints as the flow reads them
Pad list                            pads.csv                                final database
Scan chains and cell order          scan_chains.csv, scan_order.csv         final database
=================================== ======================================= ======================================

The abstract is one block the size of the die. Its pins are 70 um squares on
TopMetal2 over the bond pads. Metal1 to TopMetal1 are blocked over the whole
die and TopMetal2 from the outer edge of the bond pads inward, so the pins
serve bonding and not a router. The keep-out (design specification, section 7.3)
is a blockage rectangle of its own on every layer from Metal1 to TopMetal2.

The netlist without supply pins leaves out every cell without logic (fill and
decap cells, I/O fillers, corners and bond pads) and serves simulation with
the kit's cell models and timing with its Liberty files. The netlist with
supply pins keeps every cell but the plain fill cells, which hold no device,
and has the ports VDD, VSS, IOVDD and IOVSS. The constraints create every
clock as an ideal clock, and the routed netlist is to be timed with
``set_propagated_clock [all_clocks]`` in every mode, as sign-off times it.

10.2 Timing models
------------------

Each timing model is written from the functional mode's constraints in a
session with only its own corner's libraries, since with several corners
loaded the fast model takes the slow corner's clock-to-output delays. The
cells and macros are timed with the layout platform's copies of the kit's
Liberty files, which sign-off times with (standard cells of revision 0.1.3).
The kit's own standard-cell files are of revision 0.1.4, on which the same
routed netlist reads 25 to 45 ps less slack at the slow corner. Each model
maps VDD to the corner's core voltage and IOVDD to its pad ring voltage.

The arcs of a model carry no on-chip variation derate. A user applies the
constraints' derates (``set_timing_derate -early 0.95`` and ``-late 1.05``),
as sign-off does. ``scan_en`` and ``test_mode`` have no arc, since the
functional mode holds them at 0, and the forwarded ``rpt_clk`` is an output
clock pin with no arc from ``clk``, so the report port's timing at the pins
comes from section 7. Path exceptions that name inner pins are left out of
the models. The models were not compared with flat timing of a parent
design.

10.3 Checks of the views
------------------------

``make check_views`` reads every view back and compares it with the
specifications, the layout and the sign-off run. The netlist, parasitics and
constraints are timed at each corner in each mode, and each model is timed
in a wrapper of the netlist's ports. The following table gives what is
compared and the tolerance where one applies.

======================= ======================================================================
View                    Compared with
======================= ======================================================================
Sign-off run            verdict in ``VIEWS_VERDICTS`` (PASS alone for a release), hashes of
                        the database and the GDS that it judged
Pad list                pins, sides, pad cells and supply pads of the interface
                        specification, order of the design specification, die outline
Abstract                die size, pins and directions of the specification, one pin shape
                        on each bond pad, the keep-out blocked on Metal1 to TopMetal2
Netlists                ports and directions, every supply pin on its supply, the same
                        cells and connections in both and in sign-off's netlists
Scan chains             pins of each chain, every scan flip-flop of the netlist in one
                        chain, lengths within 2% of their mean
Parasitics              sign-off's file of the corner, total capacitance within 0.1% of
                        sign-off's figure, every net annotated but those of the ports
Constraints             the committed files, byte for byte, and a clock note for each mode
Timing                  worst setup and hold slack of each mode and corner within
                        0.010 ns of sign-off's, and the model session's slack alike
Timing models           pins and directions, voltages and temperature of the corner,
                        arrival at every output within 0.025 ns of the flat netlist at the
                        same corner under the constraints' derates
GDS                     the file that sign-off judged, top cell, die extent, seal ring, fill
                        on every metal, a pin label on every bond pad, no metal or fill in
                        the keep-out
======================= ======================================================================

``make check_views_cases`` runs the same check on fourteen copies of the
views, each with one file spoilt, and requires each to fail on the items
that the case names. ``make doc_tables`` regenerates the tables of sections
2.2, 3.2 and 9.2, ``make check_doc_tables`` fails where the committed tables
differ from the views, and ``make power_grid_picture`` draws the picture of
the supply grid in the design specification (section 8.2).

10.4 Views of revision 1
------------------------

The views of revision 1 are built by ``make views_rev1``, with the rules of
``make views``, from the final database of its change to the routed layout
and the sign-off run of its own configuration
(``signoff/gmelinite_rev1.toml``), and read back by ``make
check_views_rev1`` in the same way. They have the files of section 10.1 and
lie in ``build/rev1/views/``. Their pins, pad list and abstract are those
of release 1.0, while the netlists, parasitics, timing models and scan
chains are those of the changed layout. The timing, power and scan figures
of revision 1 beside release 1.0 are given in the run record of revision 1.
The pin timing and supply current tables of this document were not
regenerated for revision 1.

10.5 Views of the metal revision
--------------------------------

The views of the metal revision are built by ``make views_rev1_metal`` and
read back by ``make check_views_rev1_metal`` in the same way, from its own
final database and sign-off run (``signoff/gmelinite_rev1_metal.toml``),
and lie in ``build/rev1_metal/views/``. Their pins, pad list, abstract,
netlists and scan chains are revision 1's, while the parasitics and timing
models are those of the rerouted trunks. ``make pin_timing_rev1_metal``
writes the metal revision's pin timing and ring chain tables
(``doc/pin_timing_table_rev1_metal.rst`` and
``doc/ring_chain_table_rev1_metal.rst``), whose link and ring figures move
with the trees' insertion, 0.03 to 0.06 ns later than revision 1's.

10.6 Views of the second metal revision
---------------------------------------

The views of the second metal revision (release 1.5) are built by ``make
views_rev1_metal2`` and read back by ``make check_views_rev1_metal2`` from
its own final database and sign-off run
(``signoff/gmelinite_rev1_metal2.toml``), and lie in
``build/rev1_metal2/views/``. Their pins, pad list, abstract, netlists and
scan chains are revision 1's. ``make pin_timing_rev1_metal2`` writes its
pin timing and ring chain tables (``doc/pin_timing_table_rev1_metal2.rst``
and ``doc/ring_chain_table_rev1_metal2.rst``). At the fast corner the
earliest change of ``rpt_data`` after ``rpt_clk`` at the pins is 0.24 ns
(release 1.4: 0.25 ns), and every other figure at the report and ring pins
is within 0.01 ns of release 1.4's.

10.7 Views of revision 2
------------------------

The views of revision 2 (release 1.6) are built by ``make views_rev2`` and
read back by ``make check_views_rev2`` from its own final database and
sign-off run (``signoff/gmelinite_rev2.toml``), and lie in
``build/rev2/views/``. ``make pin_timing_rev2`` writes its pin timing and
ring chain tables (``doc/pin_timing_table_rev2.rst`` and
``doc/ring_chain_table_rev2.rst``). The new layout moves the figures at the
pins within the interface's budgets, which sign-off holds it to (34 of 34
port items). At the fast corner the earliest change of ``rpt_data`` after
``rpt_clk`` is 0.22 ns (release 1.5: 0.24 ns), at the slow corner the latest
3.24 ns (2.93 ns), and the link data inputs need up to 4.15 ns of setup at
the slow corner (3.96 ns).

10.8 Views of revision 3
------------------------

The views of revision 3 (release 1.7) are built by ``make views_rev3`` and
read back by ``make check_views_rev3`` from its own final database and
sign-off run (``signoff/gmelinite_rev3.toml``), and lie in
``build/rev3/views/``. ``make pin_timing_rev3`` writes its pin timing and
ring chain tables (``doc/pin_timing_table_rev3.rst`` and
``doc/ring_chain_table_rev3.rst``). The new layout moves the figures at the
pins within the interface's budgets, which sign-off holds it to (34 of 34
port items). At the fast corner the earliest change of ``rpt_data`` after
``rpt_clk`` is 0.17 ns (release 1.6: 0.22 ns), at the slow corner the latest
3.10 ns (3.24 ns), and the link data inputs need up to 3.89 ns of setup at
the slow corner (4.15 ns). The ring chain allows 2.60 ns of ``ring_clk``
skew between adjacent dies (2.45 ns) and 38.64 ns of trace delay plus skew
from sender to receiver (38.64 ns). In release 1.7's run ``make
check_views_rev3`` passed 88 of 89 items and failed on the verdict alone
(OPEN), since it accepts only SIGNOFF PASS.

11 Known limits and open items
==============================

gmelinite-dfp is not signed off. The fifth whole sign-off run of the routed
chip of two orientations (run record "Fifth whole sign-off run, routed
chip") ended SIGNOFF OPEN, with the mutant score open and every other check
passing. The following limits and open items stand.

- ``make check_views`` fails on the fifth run's views for its verdict alone
  (OPEN), as a release takes PASS.
- The record timing after a core soft reset is not stated. The report
  transmitter runs on ``rpt_clk``, a register output of ``clk``, and its RTL
  simulation cannot show the edge on which the layout takes values of the
  core domain (design review record, finding F8).
- The pad ring current of section 3.2 is an upper bound. Sign-off analyses
  no drop on IOVDD and IOVSS, and the kit gives no current limit for its
  supply pad cells.
- The timing models cover the functional mode only, carry no derate and no
  arc for ``rpt_clk``, and leave out exceptions on inner pins.
- The netlist views are compared with sign-off's netlists of the same
  layout, on which the gate-level bench ran, but were not simulated
  themselves.
- Capture cycles of scan are neither timed nor simulated.
- The constraints bound no path between ``lnk_clk`` and ``ring_clk``, which
  are asynchronous. One path joins them, from the lockup latch of scan
  chain 7 (``scan_lockup_7_2``, clocked by ``lnk_clk``) to the scan input
  of the ring register ``u_core/u_ring/read_shift[4]``. It carries data in
  shift mode alone, where ``clk`` clocks both ends. In the functional and
  BIST modes sign-off times it as a synchronous path, from the 45 ns fall
  of ``lnk_clk`` to the 50 ns rise of ``ring_clk``, and it meets that
  check with a setup slack of 1.961 ns at the slow corner. The check
  assumes a phase relation that the board does not give, and at other
  periods of the two clocks it can fail or lose its meaning. Speed grade 2
  and the metal revision of revision 1 bound the pair instead (design
  review record, findings G5 and M1).
- Release 1.0 and revision 1 route 145 clock trunk nets at the default
  width: every trunk net of ``lnk_clk`` and ``ring_clk``, six of ``clk``
  that also feed a test clock multiplexer, and 93 below the clock gates and
  on the report clock. Release 1.4 routes the first 52 under the rule, and
  release 1.5 all of them (run record "Trunk nets below the clock gates").
  Speed grade 2 routes 119 below its clock gates and on its report clock at
  the default width.
- The design has no metal-programmable revision bits, so the metal
  revisions read revision 1's ``ID``.
- Releases 1.0 to 1.7, as built at their commits, carry 24 supply via
  arrays inside the core supply pads, between two of each pad's own pin
  layers, which break the kit's rules TV1.a, TV1.b, TV2.a and TV2.b
  (design review record, finding D1). Release 1.8 is revision 3 laid out
  again without them. Sign-off's DRC takes the kit's pads and SRAM macros
  as black boxes, so only the project's ring DRC check judges the top's
  shapes against the pads' own layouts, in the pad ring band, and no check
  judges them against the macros' layouts (findings D2 to D5).
- No package is defined, and no board-level signal integrity analysis has
  been made.
- The tables and figures of this document are those of revision 0. The
  figures of revision 1 are given only in the run record of revision 1, and
  those of speed grade 2 in its run records.
- Speed grade 2 carries hold delay on every link data input, which scan
  shift demands: in shift the link inputs are timed against ``clk``, and
  their registers' clock crosses the core from the ``clk`` pad. In func and
  mbist the grade's link registers capture about 0.26 ns later at the slow
  corner (0.11 ns at the fast one) than the ``lnk_clk`` pad's tree alone
  would clock them, through clock buffers ahead of the link clock mux, so
  the link inputs keep their setup at 8.333 ns (design specification,
  section 11.8). Their setup and hold at the pins therefore differ from
  release 1.2's by about that delay.
- In releases 1.0 and 1.1 the trunks of ``lnk_clk`` and ``ring_clk``, and
  two nets of the core clock's trunk that also feed the test clock muxes,
  are routed at the default width (48 nets). The double-width rule held
  only from the ``clk`` pad through tree buffers there. Speed grade 2 gives
  the rule to every clock pad's trunk (run record of the clock trunks).
- In speed grade 2 the reset and scan enable trees run long nets that
  switch together, and no analysis of crosstalk onto them has been made.
- Releases 1.0 to 1.5, speed grade 2 among them, carry two faults that
  revision 2 mends (design review record, rows N1 to N4 and N8). A core or
  link soft reset clears the link FIFO's far side at a time unrelated to
  that side's clock, so it can lose a column and pad the rest of the cut
  line off its pair phase, mix the learning or dither count, or mix
  ``DROP_LINE`` and the line number. After 16,384 + k dropped line starts
  the coincidence unit reads a gap of k, and can report a coincident record
  against a leading hit 16,384 + k lines back. Software can avoid the second
  fault by clearing ``CTRL.run`` and setting it again, which clears the
  coincidence history, after a long run of dropped lines.
- In every release, a line that the receiver takes just before a link
  reset lands, and whose first pixels have not reached the core, is lost
  and not counted in ``DROP_LINE``. In release 1.6 (revision 2) such a line
  also clears the receiver's count of dropped starts, so after 16,320 or
  more dropped starts ahead of it the next line is compared by its 14-bit
  number alone and a trailing hit can match a leading hit 16,384 + D line
  starts back (design review record, row N9). Release 1.7 counts the lost
  line as dropped for coincidence, and a trailing hit is coincident only
  with a leading hit exactly D line starts earlier. Software can avoid the
  fault in release 1.6 as in the earlier releases, by clearing
  ``CTRL.run`` and setting it again after a long run of dropped lines.

12 Speed grade 2
================

Speed grade 2 is a faster part of revision 1 for heads whose link runs at
120 MHz. Release 1.3 is the grade to take, and release 1.2 is replaced by
it. It is a drop-in part: its pins, pad order, bond pads and die are
those of releases 1.0 and 1.1, and so are its registers, with ``ID`` reading
0x6D0A. The board's transmitter and receiver are the same devices, so the
port budgets of section 7 hold in nanoseconds. The following table gives
what differs.

=============================== ======================= =======================
Figure                          Releases 1.0 and 1.1    Speed grade 2
=============================== ======================= =======================
``clk``                         117.5 MHz (8.511 ns)    141.0 MHz (7.092 ns)
``rpt_clk``                     58.75 MHz (17.022 ns)   70.5 MHz (14.184 ns)
``lnk_clk``                     100 MHz (10.0 ns)       120 MHz (8.333 ns)
``ring_clk``, scan shift        20 MHz (50 ns)          20 MHz (50 ns)
BIST, core cycles               20,584                  20,584
=============================== ======================= =======================

The BIST takes 20,584 core cycles as before, 0.146 ms at 141.0 MHz, and a
ring write still takes effect within ten ``ring_clk`` cycles of its frame's
end, which at the grade's rate is about 70 core cycles. The grade's hand-off
views are built by ``make views_g2`` and read back by ``make
check_views_g2`` in the same way as the release's (section 10).

