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

The die is 2,872.80 um square (8.253 mm2) with a ring of 73 pads, each with a
70 x 70 um bond pad outside it (design specification, section 7). This
document gives what a board or head designer needs. The interface
specification defines every pin, register and format, and the design
specification the processing and the physical design. No package is defined
here.

2 Pins
======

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

3 Supplies
==========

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

The core grid is sized for 1.25 times a design value of 90 mW, 94 mA on each
of VDD and VSS. That design value rests on an estimate (design specification,
section 8.1), which the sign-off power run will replace. The board's VDD
supply is to be planned for at least 94 mA until that run gives the peak.

The output pads drive their loads from IOVDD. Into 5 pF at 3.3 V, ``rpt_clk``
takes 5 pF x (3.3 V)^2 x 58.75 MHz = 3.2 mW, and the 17 other report outputs
with random data a quarter of that each, 13.6 mW, so the report port draws
about 17 mW (5 mA) from IOVDD at full rate (estimate, board loads alone).

The design places no requirement on the order in which the two supplies
rise, beyond those of the kit's I/O cells. ``rst_n`` is to be held low until
both are within range (section 4).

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

The constraints take each input clock at a duty cycle of 50%. No jitter
figure is set apart. The timing allows a setup uncertainty of 0.25 ns on
``clk`` and ``ring_clk`` and 0.3 ns on ``lnk_clk``, and a clock source's
jitter has to fit within it.

``rst_n`` is active low, asserted asynchronously, and must be held low for at
least 200 ns. The clocks need not run while it is low. Each domain (core,
link, ring) leaves reset on the second rising edge of its own clock after
``rst_n`` rises. The four dies of a head are to share one ``rst_n``, released
before the first line, because each die numbers lines from its release and
the four dies must number lines alike (interface specification, section
3.2).

``test_mode`` and ``scan_en`` are tied low on the board in operation.

5 Power-up
==========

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
3     Read ``STATUS`` (0x08) until bit 0 (BIST done) is set     about 22,000 core cycles (0.19 ms),
                                                                bits 11:2 must read 0
4     For each channel, write ``TAB_ADDR`` (0x0D) with the      a fill keeps ``STATUS`` bit 12 set for
      channel in bit 10, then ``TAB_FILL`` (0x0F) for a flat    at most 1,100 core cycles, and a
      table or 1,024 writes of ``TAB_DATA`` (0x0E) from         table write during a fill is ignored
      column 0
5     Write ``DELAY``, ``SHIFT``, ``LEARN``, ``CFAR_K`` and     each write takes effect within ten
      ``MIN_RESP`` (0x03 to 0x07)                               ``ring_clk`` cycles of its frame's end
6     Write ``CTRL`` (0x01) with ``run`` = 1, the die's         the next accepted line is a restart
      segment number, the leading channel and the record        line
      types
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
once three more lines have entered. With the reset value ``LEARN`` = 16 that
is line 19, reported after line 22 has entered. A coincident record needs
the leading channel's hits of D lines earlier as well, so the first one can
come for line max(``LEARN``, 1) + 3 + D. The reset values pair ``LEARN`` = 16
with ``SHIFT`` = 4, whose running averages have a time constant of 2^4 = 16
lines.

Lines that arrive before ``run`` is set are dropped and counted in
``DROP_LINE``, which only ``rst_n`` clears, so its value at the start of a
run is a baseline. A BIST started by ``CMD`` bit 2 clears ``run`` and the
tables, and steps 3 to 6 follow it again.

6 Register ring
===============

6.1 Chain
---------

The ring is a daisy chain through the four dies of a head. The controller
drives ``ring_sin`` and ``ring_din`` of die 0. Die k drives ``ring_sin`` and
``ring_din`` of die k + 1 from its ``ring_sout`` and ``ring_dout``, and die 3's
outputs return to the controller. ``ring_clk`` runs to every die and to the
controller in parallel.

Each die forwards a frame exactly two ``ring_clk`` cycles after it receives
it, with the hop count one less (modulo 4), and runs the frame only when it
receives a hop count of 0. The controller reaches die k by sending hop = k.
The following table gives the hop count that each die receives.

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
is to be set to its segment of the head, since records carry it.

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

8 Test
======

With ``test_mode`` = 1 every register is clocked from ``clk``, the report
divider is bypassed (``rpt_clk`` follows ``clk``), and the reset synchronizers
are bypassed to ``rst_n``. The following table gives the scan set-up.

======================== ==================================================================
Item                     Value
======================== ==================================================================
Chains                   8, chain k from ``lnk_dark[k]`` to ``rpt_data[k]``
Length                   about 1,250 flip-flops each, 9,999 in all
Shift                    ``scan_en`` = 1, ``clk`` at up to 20 MHz (50 ns)
Port timing in shift     inputs valid 20 ns after the ``clk`` edge, outputs valid 20 ns
                         before the next edge
``rst_n``                held high during shift
======================== ==================================================================

Only shift is timed at sign-off. Capture cycles are neither timed nor yet
simulated, so patterns that capture across the link, ring and report
domains are to be checked in simulation before use.

Memory BIST runs after every release of ``rst_n`` and on ``CMD`` bit 2
(interface specification, section 8). It tests the ten macros at speed in two
groups of five, and reports one fail bit per macro in ``STATUS``.

9 Hand-off views
================

The following table names each view for the chip-level user and the make
target that builds it from the committed sources. ``make views`` writes the
views into ``views/`` of the layout folder (``build/gmelinite`` by default),
and ``make check_views`` reads them back (runs record on the hand-off
views).

===================================== ============================== =======================
View                                  File                           Target
===================================== ============================== =======================
Layout with seal ring and fill        gmel_chip.gds                  ``make views``
Abstract (LEF)                        gmel_chip.lef                  ``make views``
Timing model (Liberty) per corner     gmel_chip_slow/typ/fast.lib    ``make views``
Netlist without physical-only cells   gmel_chip.v                    ``make views``
Parasitics per corner                 gmel_chip_slow/typ/fast.spef   ``make views``
Constraints, per mode                 ``constraints/*.sdc``          ``make views``
Pad list with coordinates             pads.csv                       ``make views``
Routed layout                         final.def, final.v             ``make final``
===================================== ============================== =======================

The timing models cover the three sign-off corners (slow 1.08 V 125 C,
typical 1.20 V 25 C, fast 1.32 V -40 C), each written with only that
corner's libraries loaded, from the functional mode's constraints. They do
not carry the forwarded report clock's arc from ``clk`` to ``rpt_clk``, and
they leave out path exceptions that name inner pins. The three parasitic
files come from one set of extraction rules and differ only by rounding;
the sign-off run extracts its own minimum and maximum. The LEF's
obstruction on TopMetal2 covers the bond pads, so the pins serve bonding
and not a router.

10 Status
=========

gmelinite-dfp is not signed off. No whole sign-off run of a routed layout has
passed yet, and the views above come from a layout that is not signed off. The
following figures of this document and of the design specification rest on
estimates or budgets and will come from the sign-off run:

- peak power and the supply currents (design specification, section 8.1)
- static IR drop and the electromigration check at the measured peak
- the clock tree's insertion delay and the setup and hold slack in every mode
  and corner
- the actual delays at the pins, which the ring chain of section 6.2 needs
- DRC and LVS of the final layout with its seal ring and fill

The placed design meets setup at the slow corner with ideal clocks (run
``place_o4_core2147`` in ``runs/runs.csv``). That is not a sign-off figure.
