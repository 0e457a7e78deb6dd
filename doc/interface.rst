.. ============================================================================
.. interface.rst    Ports, registers, formats and ordering rules
.. ============================================================================

=========================================
gmelinite-dfp Interface Specification
=========================================

1 Overview
==========

This document gives what is seen at the pins and in the registers of
gmelinite-dfp, the two-channel dark-field defect detection processor. It is
complete enough to verify the chip from its ports. The processing itself is
defined in the design specification (section 4, Pipeline), which is the
source of the reference model.

One die serves one 1,024-pixel segment of a line-scan head. Pixels arrive on
a forwarded-clock link, defect records leave on a forwarded-clock report port,
and a 20 MHz serial register ring reaches the four dies of a head.

The chip exists in four revisions. Revision 0 is release 1.0. Revision 1 gives
channel 1 a CFAR factor and smallest response of its own (sections 6.1 and
6.4) and carries its revision number in ``ID``. Revision 2 is revision 1 with
two faults mended: a soft reset no longer disturbs the core or the receiver
across the clock domains (section 6.2), and coincidence keeps the rule of
section 7.4 after 16,384 or more dropped line starts. Revision 3 is revision 2
with coincidence keeping that rule when a line that the receiver has taken is
lost to a link reset. The pins and every other register are those of
revision 0.

2 Pins
======

2.1 Signal pins
---------------

The chip has 53 signal pins, listed in the following table. Inputs use the
kit's input pad and outputs its 16 mA output pad.

=============== ===== ====== ======================================================
Pin             Dir   Side   Function
=============== ===== ====== ======================================================
clk             in    south  Core clock, 117.5 MHz
rst_n           in    south  Chip reset, active low, asynchronous assertion
test_mode       in    south  Test mode (scan), 0 in operation
scan_en         in    south  Scan shift enable, 0 in operation
lnk_clk         in    west   Link clock, 100 MHz, asynchronous to clk
lnk_lval        in    west   Line valid
lnk_dark[11:0]  in    west   Dark-field pixel; bits 7:0 are scan inputs in test mode
lnk_scat[11:0]  in    north  Laser-scatter pixel
rpt_clk         out   east   Report clock, clk / 2, forwarded with rpt_sop and rpt_data
rpt_sop         out   east   First beat of a record
rpt_data[15:0]  out   east   Record beat; bits 7:0 are scan outputs in test mode
ring_clk        in    south  Register ring clock, 20 MHz, asynchronous to clk
ring_sin        in    south  Ring frame start
ring_din        in    south  Ring data
ring_sout       out   south  Forwarded frame start
ring_dout       out   south  Forwarded ring data
=============== ===== ====== ======================================================

``lnk_clk`` and ``ring_clk`` may run at any lower frequency; ``clk`` runs at
its rated frequency.

2.2 Supply pins
---------------

The ring has 20 supply pads. The core supply (VDD, VSS) has six pads of each
kind, spread over all four sides, and the pad ring supply (IOVDD, IOVSS) one
of each kind on every side.

====== ==================================== =======
Side   Supply pads                          Count
====== ==================================== =======
west   VDD, VSS, IOVDD, IOVSS               4
north  2 VDD, 2 VSS, IOVDD, IOVSS           6
east   VDD, VSS, IOVDD, IOVSS               4
south  2 VDD, 2 VSS, IOVDD, IOVSS           6
====== ==================================== =======

3 Link input
============

3.1 Timing
----------

Every link input is sampled on the rising edge of ``lnk_clk``. Data is valid
from 4.5 ns after that edge until the next one. The link has no flow control.

3.2 Lines
---------

A line is the run of ``lnk_clk`` cycles in which ``lnk_lval`` is high. Each
cycle carries one pixel of each channel, column 0 first. ``lnk_lval`` must be
low for at least one cycle between lines. The receiver handles each line as
follows.

=================================== ==============================================================
Case                                Outcome
=================================== ==============================================================
1,024 pixels                        Accepted whole.
More than 1,024 pixels              Columns 0 to 1,023 accepted; the rest dropped and counted in
                                    ``DROP_PIX``.
Fewer than 1,024 pixels (short)     Accepted; the core pads columns up to 1,023 with padding
                                    pixels, one core cycle a column.
Starts while the core pads a short  Dropped whole and counted in ``DROP_LINE``.
line or a line cut by a link reset
Starts while the core is in reset,  Dropped whole and counted in ``DROP_LINE``.
in BIST, or with ``CTRL.run`` = 0
=================================== ==============================================================

The receiver numbers every line start (a rising ``lnk_lval`` after at least
one low cycle), whether the line is accepted or dropped. The number is 14 bits
wide, starts at 0 after ``rst_n``, wraps, and is not cleared by a link soft
reset, so that the four dies of a head number lines alike. Records carry the
number of the line in which the defect was seen.

Whether ``CTRL.run``, BIST and resets drop a line is decided at its first
pixel, from the core state as synchronized into the link domain (two to three
``lnk_clk`` cycles old). A line that has started is finished by the core even
if ``CTRL.run`` is cleared during it.

The link FIFO has 16 entries. With lines of at most 1,024 pixels, at most one
pixel a ``lnk_clk`` cycle, and the drop rules above, it cannot overflow.

4 Report output
===============

4.1 Timing
----------

``rpt_clk`` is the core clock divided by two (17.022 ns). ``rpt_sop`` and
``rpt_data`` change after each rising edge of ``rpt_clk`` and are to be
sampled on its next rising edge. Each output is valid at the pin at least
7.5 ns before that sampling edge and is held until at least the edge itself.

4.2 Records
-----------

A record is 48 bits and takes three beats of ``rpt_data``, bits 47:32 first.
``rpt_sop`` is high on the first beat. On an idle beat ``rpt_sop`` is low and
``rpt_data`` is zero. Records may follow each other with no idle beat.

============ ======= ===================================================================
Bits         Field   Meaning
============ ======= ===================================================================
47:46        type    0 line marker, 1 leading hit, 2 trailing hit, 3 coincident
45:44        segment ``CTRL.segment``
43:30        line    Number of the line (section 3.2)
29:20        column  First column of the run
19:14        length  Columns in the run, 1 to 63; 0 in a line marker
13:11        orient  Orientation index of the peak; 0 in a line marker
10:0         peak    Largest filter response in the run; 0 in a line marker
============ ======= ===================================================================

A run is a group of adjacent hit columns of one line, of one kind, closed by
a column without a hit, by the end of the line, or by its 63rd column (the
next column then starts a new run). Orientation and peak are those of the
column with the largest response in the run, the first such column on a tie.

========== =================================================================================
Type       Sent for
========== =================================================================================
leading    a run of hits of the leading channel (``CTRL.lead``), if ``CTRL.single`` = 1
trailing   a run of hits of the other channel, if ``CTRL.single`` = 1
coincident a run of trailing-channel hits each of which has a leading-channel hit in the same
           column or either neighbour exactly D lines earlier (D = ``DELAY`` + 1); its
           orientation and peak are the trailing channel's
marker     every line that leaves the pipeline, if ``CTRL.marker`` = 1; its column, length,
           orientation and peak are zero
========== =================================================================================

A leading or trailing record is sent when the hit is detected, whatever the
match D lines later.

4.3 Record order and loss
-------------------------

Records of one type leave in the order of their first column and line. A
line's marker leaves after every other record of that line. Records of
different types may otherwise leave in any order.

The record unit holds one waiting record of each type and moves one a cycle
into a 16-record FIFO, in the priority coincident, leading, trailing, marker.
The port drains one record every six core cycles. A record that finds the
waiting place of its type still full is dropped and counted in ``DROP_REC``.
Nothing else drops a record, apart from a core reset, which clears the
waiting records without counting them.

4.4 Port after reset
--------------------

In operation (``test_mode`` = 0), ``rpt_clk`` is low while ``rst_n`` is
low. It rises first on the third rising edge of ``clk`` after ``rst_n``
rises, which is the first edge on which a record can start, and then on every
second ``clk`` edge. A core reset (``CMD`` bit 0) leaves ``rpt_clk`` running
and cuts no record (section 6.2). A link reset does not reach the report
path.

5 Register ring
===============

5.1 Timing
----------

``ring_sin`` and ``ring_din`` are sampled on the rising edge of
``ring_clk``; ``ring_sout`` and ``ring_dout`` change after it. Inputs are
valid 20 ns after the edge, and outputs are valid 20 ns before the next one.

5.2 Frames
----------

A frame is 32 bits on ``ring_din``, first bit first, with ``ring_sin`` high
on the first bit only. A new frame may start at the earliest 32 cycles after
the previous one.

======= ======= =====================================================================
Bits    Field   Meaning
======= ======= =====================================================================
0-1     hop     Hop count, most significant bit first
2       write   1 write, 0 read
3-10    addr    Register address, most significant bit first
11-15   gap     Zero; gives the read time to cross into the core domain
16-31   data    Write data, or read data as returned, most significant bit first
======= ======= =====================================================================

Each die forwards ``ring_sin`` and ``ring_din`` to ``ring_sout`` and
``ring_dout`` exactly two ``ring_clk`` cycles later. It sends on the hop count
less one (modulo 4), whether or not it runs the frame, and runs the frame only
when it receives a hop count of zero. A controller reaches die k of a chain
with hop = k. The die that runs a read replaces the data field with the
register's value. Writes are posted and take effect in the core within ten
``ring_clk`` cycles after the frame's last bit.

6 Registers
===========

6.1 Map
-------

Registers are 16 bits wide. Unused bits and addresses read zero, and writes to
them are ignored. The following table gives the map. The column Rev gives the
revisions in which a row holds (all for every revision), and a register that
changed has a row for each revision.

===== =========== ======= ===== ========== ========================================================
Addr  Name        Rev     Type  Reset      Content
===== =========== ======= ===== ========== ========================================================
0x00  ID          0       RO    0x6D0n     bits 15:8 0x6D, bits 7:3 revision (0), bits 2:0
                                           ``ORIENTATIONS``
0x00  ID          1       RO    0x6D08 + n bits 15:8 0x6D, bits 7:3 revision (1), bits 2:0
                                           ``ORIENTATIONS``
0x00  ID          2       RO    0x6D10 + n bits 15:8 0x6D, bits 7:3 revision (2), bits 2:0
                                           ``ORIENTATIONS``
0x00  ID          3       RO    0x6D18 + n bits 15:8 0x6D, bits 7:3 revision (3), bits 2:0
                                           ``ORIENTATIONS``
0x01  CTRL        0       RW    0x0000     run (0), lead (1), single (2), marker (3),
                                           segment (5:4)
0x01  CTRL        1 to 3  RW    0x0000     run (0), lead (1), single (2), marker (3),
                                           segment (5:4), split (6)
0x02  CMD         all     WO    -          core reset (0), link reset (1), BIST start (2),
                                           statistics restart (3)
0x03  DELAY       all     RW    0x0000     bits 5:0, D - 1
0x04  SHIFT       all     RW    0x0004     bits 2:0, statistics update shift, 1 to 6
0x05  LEARN       all     RW    0x0010     bits 9:0, lines of learning after a restart
0x06  CFAR_K      all     RW    0x0040     bits 7:0, CFAR factor in sixteenths
0x07  MIN_RESP    all     RW    0x0040     bits 10:0, smallest response that can be a hit
0x08  STATUS      all     RO    -          BIST done (0), BIST running (1), BIST fail per
                                           macro (11:2), table fill busy (12)
0x09  LINE        all     RO    0x0000     bits 13:0, number of the last line accepted by the core
0x0A  DROP_LINE   all     RO    0x0000     lines dropped, saturating at 0xFFFF
0x0B  DROP_PIX    all     RO    0x0000     pixels beyond column 1,023 of accepted lines,
                                           saturating
0x0C  DROP_REC    all     RO    0x0000     records dropped, saturating
0x0D  TAB_ADDR    all     RW    0x0000     column (9:0), channel (10)
0x0E  TAB_DATA    all     RW    -          gain (15:6) and offset (5:0) of the column at
                                           ``TAB_ADDR``
0x0F  TAB_FILL    all     WO    -          gain (15:6) and offset (5:0) for all columns of
                                           channel ``TAB_ADDR[10]``
0x10  CFAR_K1     1 to 3  RW    0x0040     bits 7:0, channel 1's CFAR factor in sixteenths while
                                           ``CTRL.split`` = 1
0x11  MIN_RESP1   1 to 3  RW    0x0040     bits 10:0, channel 1's smallest response that can be
                                           a hit while ``CTRL.split`` = 1
===== =========== ======= ===== ========== ========================================================

In the reset value of ``ID``, n is ``ORIENTATIONS``. The chip is built with
two orientations, so ``ID`` reads 0x6D02 in revision 0, 0x6D0A in revision
1, 0x6D12 in revision 2 and 0x6D1A in revision 3. In revision 0, ``CTRL`` bit
6 and the addresses 0x10 and 0x11 are unused. Software written for revision 0
never sets ``CTRL`` bit 6, and then sees in revisions 1 to 3 the behaviour of
revision 0 in every register but ``ID``.

The three counters are cleared by ``rst_n`` only. ``SHIFT`` values 0 and 7
act as 1 and 6. ``CTRL.lead`` = 0 makes the
dark-field channel (0) lead. The BIST fail bits are in the order channel 0
gain, statistics, even line buffer, odd line buffer, then the same four of
channel 1, then bitmaps 0 and 1; 1 means failed.

6.2 Commands
------------

A write of 1 to a ``CMD`` bit starts the command; ``CMD`` reads zero.

=================== ===========================================================================
Command             Action
=================== ===========================================================================
core reset          Waits for a record boundary on the report port (at most six core cycles),
                    then resets the core domain for 8 cycles: pipeline, link FIFO (emptied),
                    coincidence history, record unit, report FIFO and transmitter. Registers
                    and counters keep their values. A line that the receiver has taken when
                    the reset begins is lost; neither it nor the rest of its pixels is
                    counted. The next accepted line restarts the statistics. Held off until a
                    running BIST ends, but not by a BIST that the same write starts.
link reset          Resets the link domain for 8 ``lnk_clk`` cycles and empties the link FIFO.
                    A line in progress in the core is padded to column 1,023. The rest
                    of the cut line's pixels are not counted. A line that the receiver
                    has taken when the reset lands, and whose first pixels have not
                    reached the core, is lost and not counted. The line number and the drop
                    counters are kept; a line that starts during the reset is numbered and
                    counted as dropped.
BIST start          Runs the memory BIST entry sequence, the test and the exit sequence
                    (section 8). Clears ``CTRL.run``. Ignored while BIST runs.
statistics restart  The next line that the core accepts is a restart line (design specification
                    section 4.4).
=================== ===========================================================================

Setting ``CTRL.run`` from 0 to 1 also makes the next accepted line a restart
line, and clears the coincidence history.

6.3 Table access
----------------

A write of ``TAB_DATA`` stores the column at ``TAB_ADDR`` and then advances
the column by one (1,023 wraps to 0, the channel bit is kept). A read of
``TAB_DATA`` returns the stored column at ``TAB_ADDR`` and does not advance.
A write of ``TAB_FILL`` stores its value in every column of the channel. It
takes at most 1,100 core cycles, during which ``STATUS`` bit 12 is set.
A channel answers a table read within 10 core cycles, which fits the ring's
read time (section 5.2); a later answer would return zero.

=========================================== ===================================================
Meeting                                     Outcome
=========================================== ===================================================
``TAB_DATA`` write while lines run          Stored within 8 core cycles in a free cycle of the
                                            table; a line being corrected at that time may use
                                            the old or the new value for that column.
``TAB_FILL`` while lines run                Columns of the lines being corrected during the
                                            fill may use old or new values, word by word.
``TAB_DATA`` or ``TAB_FILL`` while a fill   Ignored.
is busy
Table command while BIST runs               Ignored. BIST overwrites every table.
=========================================== ===================================================

6.4 When registers take effect
------------------------------

``DELAY``, ``CTRL.lead``, ``CTRL.single``, ``CTRL.marker`` and
``CTRL.segment`` are sampled by each unit at the start of each line, so that
a line is processed with one setting. ``SHIFT`` and ``LEARN`` are sampled at
the start of each line entering the noise floor. A change of ``DELAY`` or of
``CTRL.lead`` clears the coincidence history (section 7.4): no coincident
record is sent until a line D lines back has been seen since the change.

Each channel's CFAR samples a factor and a smallest response at the start of
each line, when the line's column 0 passes the CFAR's first stage, and uses
that pair for the whole line. The following table gives the pair that each
channel samples.

========== ============== ============================ ============================
Revision   ``CTRL.split`` Channel 0 (dark-field)       Channel 1 (laser-scatter)
========== ============== ============================ ============================
0          (unused)       ``CFAR_K``, ``MIN_RESP``     ``CFAR_K``, ``MIN_RESP``
1 to 3     0              ``CFAR_K``, ``MIN_RESP``     ``CFAR_K``, ``MIN_RESP``
1 to 3     1              ``CFAR_K``, ``MIN_RESP``     ``CFAR_K1``, ``MIN_RESP1``
========== ============== ============================ ============================

In revisions 1 to 3, channel 1 samples ``CTRL.split`` in the same cycle as the pair
that it selects, so both values of a line come from the same pair. While
``CTRL.split`` = 1, a write of ``CFAR_K`` or ``MIN_RESP`` changes channel 0
only, and a write of ``CFAR_K1`` or ``MIN_RESP1`` changes channel 1 only,
so one channel can be retuned while lines run without disturbing the other.
While ``CTRL.split`` = 0, ``CFAR_K1`` and ``MIN_RESP1`` keep their values and
are not used. ``CTRL.split`` is written with the other fields of ``CTRL``,
so a write that sets or clears it must carry their current values.

7 Outcomes where requests meet
==============================

7.1 Statistics restart
----------------------

A restart requested in mid-line applies from the next line that the core
accepts. During the restart line every column's write-back stores starting
values in the pipeline's own write slots, so no column is missed or written
twice.

7.2 Register writes during processing
-------------------------------------

A write lands between two core cycles; the next line start of each unit
picks it up (section 6.4).

For the CFAR settings the line start is one ``clk`` edge, the deciding edge
E of the line, which ends the cycle in which the line's column 0 passes the
CFAR's first stage. Both channels reach it on the same edge. A ring write
lands in the core on a ``clk`` edge (section 8), and the register takes the
new value on the next edge. The CFAR takes the value that the register held
before E. The following table gives the first line of a channel that uses a
new value of ``CFAR_K``, ``MIN_RESP``, ``CFAR_K1``, ``MIN_RESP1`` or
``CTRL.split``, for a write that meets the start of line C.

====================== ====================== ================================
Write lands on         Register changes on    First line with the new value
====================== ====================== ================================
E - 2 or earlier       E - 1 or earlier       C
E - 1                  E                      C + 1
E or later             E + 1 or later         C + 1 at the earliest, by this
                                              table at its deciding edge
====================== ====================== ================================

Where the ring edge comes close to a ``clk`` edge, the landing edge can move
by one ``clk`` cycle (section 8), so a write that lands near E - 2 is a race
and applies to line C or to line C + 1. The deciding edge of a centre line comes while the
line three lines after it enters the core, early in that line, as the design
specification gives (section 4.10).

The table applies to each register on its own. Which channel a write reaches
follows section 6.4 and the value of ``CTRL.split`` that the channel samples
on E, as given in the following table.

=============================== ====================================================
Write                           Lines that take it
=============================== ====================================================
``CFAR_K``, ``MIN_RESP``        channel 0 on every line, channel 1 in revision 0
                                and on lines whose E sees ``CTRL.split`` = 0
``CFAR_K1``, ``MIN_RESP1``      channel 1 on lines whose E sees ``CTRL.split`` = 1,
(revisions 1 to 3)              channel 0 on none
``CTRL.split`` (revisions 1     channel 1 changes from one pair to the other on the
to 3)                           line given by the first table; channel 0 is not
                                affected
=============================== ====================================================

A factor and its smallest response are written by two frames, which land at
least 32 ``ring_clk`` cycles apart. A line whose deciding edge falls between
the two is processed with one new and one old value. In revisions 1 to 3,
channel 1 can change both on one line: ``CFAR_K1`` and ``MIN_RESP1`` are written while
``CTRL.split`` = 0, and ``CTRL.split`` is then set, so that the one write of
``CTRL`` selects the new pair.

7.3 BIST and traffic
--------------------

BIST start while lines run clears ``CTRL.run``; the line in progress
finishes, later lines are dropped and counted, and the entry sequence
(section 8) waits for the pipeline to drain. A write of ``CTRL.run`` during
BIST is ignored. Table commands are ignored during BIST.

7.4 Coincidence history
-----------------------

The leading channel's hits of the last 64 lines are kept by line number. A
line that was dropped, or that was not seen since the last reset, start,
change of ``DELAY`` or change of ``CTRL.lead``, reads as having no hit. A
trailing hit D lines after such a line is therefore not coincident. A line
that the receiver has taken and lost to a link reset (section 6.2) counts
as dropped, so in revision 3 a trailing hit is coincident only with a
leading hit exactly D line starts earlier, whatever was dropped or lost
between them. Revision 2 can match a line 16,384 + D line starts back when
such a loss follows 16,320 or more dropped line starts, and revisions 0 and 1
after 16,384 or more dropped line starts alone.

7.5 Report FIFO full
--------------------

See section 4.3.

7.6 Simultaneous records
------------------------

See section 4.3.

8 Memory BIST
=============

BIST runs March C- with a solid and a checkerboard background on every
macro, at speed, in two groups of five (channel 0's four tables with bitmap
0, then channel 1's four with bitmap 1). It starts by itself after every
release of ``rst_n`` and on ``CMD`` bit 2. While it runs ``STATUS`` bit 1 is
set; when it ends, bit 0 is set and bits 11:2 give each macro's result.

On an idle chip ``STATUS`` bit 0 is set on the 20,584th rising ``clk`` edge
(0.175 ms) after the start, which is the rise of ``rst_n`` or the ``clk``
edge on which the command lands. A line in progress or a table fill delays
the entry. The edges are made up as given in the following table, in which
the rows of a group count once for each of the two groups.

================================================== ==========
Stage                                               clk edges
================================================== ==========
Reset synchronizer, or command and start registers          3
Quiet cycles of the entry                                  64
Engine clock on                                             2
Group: macros switched in, engines started                  6
Group: March C-, 512 words, two backgrounds            10,240
Group: engines flushed, macros switched out                10
Engine clock off, then ``STATUS``                           3
================================================== ==========

A ring request lands in the core on the third rising ``clk`` edge after the
``ring_clk`` edge that follows the one on which the die samples the frame's
last address bit (a read) or its last bit (a write). A ``STATUS`` read shows
bit 0 set when it lands on or after the edge that sets it. Where that
``ring_clk`` edge comes within a setup time of a ``clk`` edge, the
synchronizer can take one more ``clk`` cycle.

Entry: ``CTRL.run`` is cleared and held, table commands are refused and a
fill in progress finishes, the core waits for the line in progress to end and
then for 64 more cycles, and each macro then sees no access in the cycle
before and after its BIST port is switched in. Exit is the same switch in
reverse, before the done bit is set. Table contents are lost; the tables
and the statistics must be loaded again.

9 Resets
========

9.1 Reset sources
-----------------

================ ==================== ================================ ======================
Reset            Length               Clears                           Keeps
================ ==================== ================================ ======================
``rst_n``        at least 200 ns      everything                       nothing
core reset       8 core cycles,       core pipeline, link FIFO (both   registers, counters,
(``CMD`` 0)      fixed                sides), report FIFO and port     line number, BIST result
link reset       8 ``lnk_clk``        link receiver, link FIFO (both   line number, core
(``CMD`` 1)      cycles, fixed        sides)
================ ==================== ================================ ======================

``rst_n`` is asserted asynchronously and released in each domain (core,
link, ring) by its own synchronizer, on the second rising edge of that
domain's clock after ``rst_n`` rises. The clocks need not run while ``rst_n``
is low. While ``rst_n`` is high, ``lnk_clk`` and ``ring_clk`` run without
stopping. After ``rst_n`` BIST runs by itself; registers take their reset
values.

9.2 Ports in reset
------------------

No port takes a transfer while the logic behind it is in reset. Lines that
start while the link or core domain is in reset are dropped. While the core
is in reset, ``rpt_sop`` is low and ``rpt_data`` is zero. While the ring
domain is in reset (``rst_n`` only), ``ring_sout`` and ``ring_dout`` are low
and frames are lost.

9.3 First access after reset
----------------------------

A ring frame may start on the first ``ring_clk`` edge after the ring domain
leaves reset. The link receiver takes a line start only after it has sampled
``lnk_lval`` low, because it cannot tell a new line from one already running
when it leaves reset. The first ``lnk_clk`` edge after the link domain leaves
reset therefore serves as the low cycle: a line whose first pixel comes on
that edge is taken as already running and is neither numbered nor counted,
and a line may start from the second edge on. A line that starts before the
core has shown that it is idle is dropped and counted.

10 Test mode
============

With ``test_mode`` = 1, every register is clocked from ``clk``, the report
divider is bypassed (``rpt_clk`` follows ``clk``), and the reset
synchronizers are bypassed to ``rst_n``. Eight scan chains run from
``lnk_dark[7:0]`` to ``rpt_data[7:0]``, shifted while ``scan_en`` = 1 at up
to 20 MHz.
