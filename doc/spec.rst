.. ============================================================================
.. spec.rst    Design specification of gmelinite-dfp
.. ============================================================================

=====================================
gmelinite-dfp Design Specification
=====================================

1 Design
========

gmelinite-dfp is a two-channel dark-field defect detection processor for film
and glass inspection, built as one flat chip on IHP SG13G2. One die serves one
1,024-pixel segment of a 4,096-pixel line-scan head. Dark-field and
laser-scatter pixels of 12 bits arrive together on a 100 MHz forwarded-clock
link. Each channel corrects them against a flat field, whitens them by a
running noise floor, filters them with elongated matched filters at several
orientations over a seven-line window, and thresholds the filter response
with a cell-averaging constant-false-alarm rate (CFAR) detector along the
line. Coincidence logic matches the trailing channel's hits against the
leading channel's hits of D lines earlier. Defects leave as 48-bit records on
a forwarded-clock report port. A 20 MHz register ring joins the four dies of
a head.

The core runs at 117.5 MHz and takes one pixel per channel per cycle, so a
line of 1,024 columns takes 1,024 core cycles, 17% faster than the link
delivers it.

The ports, registers and formats are given in the interface specification.
This document gives the processing, exactly enough for the reference model
(model/) to be bit-exact, and the plan of the chip.

Release 1.0 is revision 0 of the chip. Revision 1 gives channel 1 CFAR
settings of its own (section 4.7) and is made as a change to the routed
database of release 1.0 (section 10).

1.1 Sizing parameter
--------------------

``ORIENTATIONS`` sets the number of matched-filter orientations per channel.
Values from 2 to 6 are accepted. Each orientation has its own adder tree, so
throughput does not depend on it. The value is the one whose synthesized
standard-cell count (pads and macros aside) comes nearest the planned 31,000,
a tie going to fewer orientations. No function is cut or added to approach
that figure.

The first synthesis of the whole chip gave the following counts, so
``ORIENTATIONS`` is 2 and the ID register reads 0x6D02 (0x6D0A in
revision 1).

============ ================ ==================
Orientations Standard cells   Above 31,000
============ ================ ==================
2            36,642           18%
3            39,370           27%
4            41,510           34%
5            42,970           39%
============ ================ ==================

The planned size is therefore about 36,600 synthesized standard cells, and
the frozen netlist has 36,698 by the sign-off size check (section 7.6).
Flip-flops take about two thirds of the standard-cell area, so the count
follows the register count (9,615 flip-flops at two orientations in the
frozen netlist) more than the filters.

2 Hierarchy
===========

The top module ``gmel_chip`` holds the pad cells, each behind a wrapper, the
scan output multiplexers and one instance ``u_core`` of ``gmel_core``. The
core's units are listed below in data-flow order.

================== =========================== =================================================
Instance           Module                      Function
================== =========================== =================================================
u_clk_rst          gmel_clk_rst                divider, test clock muxes, reset synchronizers,
                                               soft reset pulses
u_link_rx          gmel_link_rx                input registers, line framing and numbering, drops
u_link_fifo        gmel_link_fifo              16 x 25-bit asynchronous FIFO, link to core
u_pair             gmel_pair                   column counter, pair slot, padding
u_chan[0..1]       gmel_chan                   one channel: u_ffc, u_noise, u_window, u_mfilt,
                                               u_cfar and the macros u_gain, u_stats,
                                               u_lbuf_even, u_lbuf_odd
u_coinc            gmel_coinc                  bitmap delay of 1 to 64 lines, matching;
                                               macros u_bitmap[0..1]
u_record           gmel_record                 run forming, records, arbitration
u_rpt_fifo         gmel_rpt_fifo               16-record FIFO
u_rpt_tx           gmel_rpt_tx                 three beats a record on rpt_div
u_ring             gmel_ring                   ring node in the ring_clk domain
u_regs             gmel_regs                   registers, commands, table access, counters
u_mbist_ctrl       gmel_mbist_ctrl             BIST sequencing, status; one gmel_mbist per macro
================== =========================== =================================================

In revision 1, ``u_regs`` holds three more registers, ``CTRL.split``,
``CFAR_K1`` and ``MIN_RESP1`` (20 flip-flops), and returns the revision
number in bits 7:3 of ``ID``. ``u_core`` passes ``CFAR_K`` and ``MIN_RESP``
to channel 0 as in revision 0, and to channel 1 the pair that ``CTRL.split``
selects. No other unit changes.

Every kit cell that the RTL names is behind a wrapper: ``gmel_sram_512x64``
and ``gmel_sram_256x64`` (macro and read capture register), ``gmel_icg``
(clock gate with test enable), ``gmel_sync`` (two-register synchronizer),
``gmel_clk_mux`` (clock multiplexer), ``gmel_scan_mux`` (scan output
multiplexer) and one wrapper per pad type (``gmel_pad_in``,
``gmel_pad_out``, ``gmel_pad_vdd``, ``gmel_pad_vss``, ``gmel_pad_iovdd``,
``gmel_pad_iovss``).

3 Clocks and resets
===================

3.1 Clocks
----------

The following table gives the clocks, whose names are those of the
constraints.

============ ===================================== ============ ========================
Clock        Source                                Period       Relation
============ ===================================== ============ ========================
clk          pad ``clk``                           8.511 ns     core
rpt_div      output of the test multiplexer after  17.022 ns    generated, clk / 2
             the divider register
rpt_clk      output port ``rpt_clk``               17.022 ns    generated from rpt_div
lnk_clk      pad ``lnk_clk``                       10.0 ns      asynchronous to clk
ring_clk     pad ``ring_clk``                      50.0 ns      asynchronous to clk
============ ===================================== ============ ========================

In test mode the multiplexers in ``u_clk_rst`` clock the link and ring
domains and the report divider's loads from ``clk``.

3.2 Modes
---------

Three modes are signed off, each with its own constraints.

======= ============ ========= ===========================================================
Mode    test_mode    scan_en   Clocking
======= ============ ========= ===========================================================
func    0            0         all clocks as in section 3.1
shift   1            1         ``clk`` at 50 ns clocks every register; divider bypassed
mbist   0            0         as func, with the BIST ports of every macro selected
======= ============ ========= ===========================================================

3.3 Resets
----------

``rst_n`` is asserted asynchronously and released in the core, link and ring
domains by one synchronizer each. The report registers take the core's reset.
The core soft reset and the link soft reset are pulses of eight cycles in
their own domains, generated in ``u_clk_rst``. In test mode every
synchronizer is bypassed to ``rst_n``.

A soft reset reaches only registers of its own domain, with one exception.
The core reset clears a capture register on ``lnk_clk``, whose output passes a
synchronizer and then resets the link receiver with the link reset. The
receiver is therefore reset and released on ``lnk_clk`` edges, and a core reset
of eight core cycles is seen at any link clock rate.

The soft resets leave the link FIFO's pointers alone, so both pointer
crossings stay Gray codes, and empty the FIFO instead. Only ``rst_n`` resets
the pointers. The read side flushes from a core reset, or from the first
cycle in which it sees the receiver in reset through a synchronizer, until it
sees the receiver released and no entry left. It discards one entry a cycle
and shows pair issue an empty FIFO while it flushes, and pair issue pads a
line that the flush cuts from its next column. The receiver writes nothing
from its reset until it sees the core idle, and the core does not read as
idle while the FIFO flushes, so no entry of a cut line can follow the flush.

Revisions 0 and 1 reset the FIFO pointers of both sides instead, asserted by
either soft reset at once in both domains, so that reset reached the far
domain's registers at a time unrelated to its clock (section 14).

4 Pipeline
==========

4.1 Column stream
-----------------

Every accepted line enters the core as exactly 1,024 columns, column 0 first.
A column carries a raw pixel of each channel, or is a padding column
(section 4.2). Consecutive accepted lines follow each other in the stream,
and all later stages treat the stream as continuous. A cycle with no column
is a bubble and changes no state. Pixels enter in pairs of columns (2k,
2k+1), in two consecutive cycles that start on an even cycle of a free-running
phase bit, so that every single-port macro serves one read and one write in
each pair slot at fixed phases. No stage ever stalls.

Each column carries a tag that travels with it: line number, column, padding
flag, line start, and the line's learned flag (section 4.4).

4.2 Padding
-----------

A line that ends before column 1,023 is padded by pair issue at one column a
cycle. A padding column leaves the statistics unchanged, enters the window as
zero and never gives a hit. The link receiver drops a line that starts while
a short line, or a line cut by a link reset, is still being padded. Its
pad-wait flag is set when a line ends short and after every FIFO reset. It is
cleared only when the core's idle flag, passed to the link domain by a
synchronizer that resets to 0, is high and the FIFO has been seen empty from
the write side for four ``lnk_clk`` cycles. A rising edge of the idle flag
alone is not enough, because the idle flag can rise briefly between a full
line and a very short line that follows it, and that stale edge can reach the
receiver after the short line has ended.

4.3 Flat-field correction
-------------------------

Each column x of channel h has a table entry of a 10-bit gain g (unsigned,
1.9 fixed point) and a 6-bit offset o. The corrected pixel is ::

    c = min(max(floor((raw - o) * g / 512), 0), 4095)

The gain table ``u_gain`` holds four columns a word: column x is word
x >> 2, bits 16(x mod 4) + 15 down to 16(x mod 4), with g in the upper 10
bits and o in the lower 6.

4.4 Noise floor and whitening
-----------------------------

Each column keeps a mean M of 18 bits and a mean absolute deviation A of 14
bits, both in 1/64 grey level. ``u_stats`` holds two columns a word: column
x is word x >> 1, bits 32(x mod 2) + 31 down to 32(x mod 2), with M in the
upper 18 bits.

The whitened pixel w is formed from the values read before this line's
update, with d = 64c - M::

    A' = max(A, 64)
    e  = floor(log2(A'))                  (6 to 13)
    i  = (A' >> (e - 5)) mod 32
    R  = floor(65536 / (65 + 2i) + 1/2)   (a 32-entry table, 516 to 1008)
    w  = sat10(floor(d * R / 2^(6 + e)))

where sat10 saturates to the range -512 to 511. w is the pixel's distance from
the mean in sixteenths of the deviation.

Both statistics are updated once per line. With s = ``SHIFT`` limited to 1 to
6, n the count of lines that have entered the noise floor since reset modulo
64, and r the s low bits of n in reversed order (bit 0 of n becomes bit s-1
of r)::

    M <- M + floor((d + r) / 2^s)
    a  = min(|d|, 16383)
    A <- A + floor((a - A + r) / 2^s)

The dither r replaces a constant half, so that over 2^s lines the average
increment is exact and a mean settles to the true value rather than to the
nearest whole grey level. Each new value lies between the old value and its
target, so no saturation is needed.

A restart line (after ``CMD`` bit 3, a rising ``CTRL.run`` or a core reset)
stores M = 64c and A = 256 for each pixel column, and M = 0, A = 256 for each
padding column, and gives w = 0 in every column. A padding column in any
other line stores its statistics unchanged and gives w = 0.

The learn count k is 0 on a restart line and min(k + 1, 1023) on each later
line. A line is learned when k >= max(``LEARN``, 1).

4.5 Window
----------

The line buffers ``u_lbuf_even`` and ``u_lbuf_odd`` hold, for the even and
the odd columns, the whitened pixels of the six previous accepted lines, 10
bits each in a 60-bit word (word x >> 1, the newest line in bits 9:0). Bits
62:60 hold the padding flags of the three newest stored lines (bit 60 the
newest), because the hit rule needs the centre line's flag, which entered
three lines earlier. As column x of line L enters, its word is read, joined
with w(L, x) into a column of seven pixels, and written back without its
oldest pixel.

For the line L entering, the window's centre line C is the accepted line three
lines before L. For centre column x, window element W[i][j] (i, j = 0 to 6)
is w(line L - 6 + i, column x - 3 + j), row 6 being line L, and is 0 where
the column lies outside 0 to 1,023.

A centre line is qualified when all seven rows are lines accepted since the
last core reset, start or restart that are learned. Only a qualified line can
have hits.

4.6 Matched filters
-------------------

Orientation k (0 to ``ORIENTATIONS`` - 1) has angle 180k / ``ORIENTATIONS``
degrees, k = 0 being along the line. Its kernel is built by a constant
function as follows, with dx the column offset and dy the row offset (dy > 0
towards newer lines).

1. Fold the angle into 0 to 90 degrees; a folded angle of 45 degrees or less
   is column-major, otherwise row-major with the angle taken from 90 degrees.
   The slope t is round(1000 tan) of that angle from the table 0 degrees 0,
   18 degrees 325, 30 degrees 577, 36 degrees 727, 45 degrees 1000.
2. The centre line has seven cells, u = -3 to 3. Column-major: (dx, dy) =
   (u, round(u t / 1000)); row-major: (round(u t / 1000), u). Rounding is half
   away from zero. For angles above 90 degrees the sign of the rounded
   offset is inverted.
3. The two parallel lines are the centre line shifted by one cell across its
   major axis (dy +1 and -1 when column-major, dx +1 and -1 when row-major).
   Their cells inside the window get weight -1.
4. Centre cells get weight +2. With P parallel cells inside the window, the
   centre weights at u = +3 and -3, then +2 and -2, are lowered by one until
   the kernel sums to zero, (14 - P) / 2 steps. The function stops
   elaboration if a kernel does not sum to zero.

The response of orientation k is S_k = sum of weight times W over its cells.
A negative S_k counts as zero. The column's response is ::

    resp = max_k(max(S_k, 0)) >> 3       (11 bits)

with the orientation of the first k that reaches the maximum (0 when every
S_k <= 0). On a centre line that is not qualified, resp is 0.

4.7 CFAR
--------

With N = 16 reference cells and G = 2 guard cells on each side, for centre
column x::

    Left(x)  = resp(x - 18) + ... + resp(x - 3)
    Right(x) = resp(x + 3) + ... + resp(x + 18)
    S(x) = Left + Right     for 18 <= x <= 1005
         = 2 Right          for x < 18
         = 2 Left           for x > 1005

A column is a hit when its line is qualified, it is not a padding column,
resp >= M, and

    512 resp > K S

where K is the channel's CFAR factor in sixteenths and M its smallest
response.

Each running sum adds the entering cell and drops the leaving one in a
one-cycle recurrence over the continuous column stream, with nothing else in
its loop.

Each channel takes K and M from registers when the line's column 0 passes
the CFAR's first stage and keeps them for the whole line. In revision 0 both
channels take ``CFAR_K`` and ``MIN_RESP``. In revision 1 channel 0 still
does, and channel 1 takes ``CFAR_K1`` and ``MIN_RESP1`` while ``CTRL.split``
is set and ``CFAR_K`` and ``MIN_RESP`` while it is clear (interface
specification, section 6.4). With ``CTRL.split`` clear, revision 1 processes
exactly as revision 0.

Revision 1 separates the settings because the dark-field and laser-scatter
channels whiten to different residual statistics, so each needs a threshold
of its own. With one ``CFAR_K`` for both, retuning channel 0 while lines run
also changed channel 1.

4.8 Coincidence
---------------

The leading channel's hits of each centre line C are written to the bitmap
at slot C mod 64, 16 words of 64 columns; slot s is word 16(s mod 32) + w of
``u_bitmap[s >> 5]``. A trailing-channel hit at column x of line C is
coincident when slot (C - D) mod 64 is valid and holds a hit at column x - 1,
x or x + 1 (inside 0 to 1,023). Word w of the delayed line is read before word
w of the current line is written, which matters at D = 64, where both are in
one slot.

A slot is valid when it was written for line number (C - D) after the last
clear. When line C is written after line P, the slots of numbers P + 1 to
C - 1 are made invalid, so that dropped lines read as empty; every slot is
made invalid by a core reset, a rising ``CTRL.run`` and a change of D or of
the leading channel, each seen at a line start.

4.9 Records
-----------

Runs and records are formed as the interface specification gives (section 4).
A centre line that was accepted since the last core reset gives a marker when
its last column has left the record unit, whether it is qualified or not.

4.10 Rules of detail
--------------------

The following rules settle points that the sections above leave open. The
reference model and the RTL both keep them.

* The dither count n is the number of earlier accepted lines since ``rst_n``
  or the last core reset, modulo 64. Restart lines and short lines count; a
  statistics restart does not clear n.
* The orientation is that of the first k that reaches the unshifted maximum
  of S_k.
* Only a kernel at 45 degrees needs a balancing step for 2 to 6
  orientations; the constant function stops elaboration on any deficit
  other than 0 or 2.
* A padding column's response is computed from the other rows as usual and
  counts in its neighbours' CFAR sums; only its own hit is suppressed.
* At D = 64 the whole delayed line is read before any word of the current
  line is written, including the neighbour column x - 1 in the previous
  word.
* Line numbers wrap at 14 bits, and gaps between two written lines are
  taken modulo 16,384. A gap of more than 64 numbers invalidates every slot,
  and so does a line whose line tag carries the distance flag. Pair issue
  sets the flag on a line when 64 or more line starts since the last line
  that entered the core were dropped, or taken by the receiver and lost to
  a flush before their first entry was issued (section 14.4). The flag
  therefore counts from the last line that entered the core, whatever the
  receiver accepted in between. Revisions 0 and 1 have no flag, so after
  16,384 + k dropped starts they see a gap of k, and revision 2 counts only
  the starts dropped since the line that the receiver accepted before, so a
  line lost to a flush takes the flag with it (section 14).
* A change of D or of the leading channel is detected against the centre
  line processed just before. A register written before line L enters the
  core applies to line L in the noise floor and to centre line L - 3 in the
  later units; writes that fall within the first 64 core cycles of a line
  may apply one line later.
* The learned flag is fixed when a line enters the noise floor, so a later
  change of ``LEARN`` does not judge that line again.
* BIST does not clear the line history. Lines accepted before BIST still
  give markers when traffic resumes, and cannot give hits because the
  restart line that follows BIST is never learned.
* The last three accepted lines before traffic stops are output only when
  more lines arrive, because a window needs three newer lines. So are the
  marker of the line before them and its records of runs closed at column
  1,002 or later, because a column is decided only once the column 22 places
  later has entered.

5 Memories
==========

The ten macros are listed in the following table.

======================== =============================== ===============================
Instance                 Macro                           Accesses per pair slot
======================== =============================== ===============================
u_chan[h].u_gain         RM_IHPSG13_1P_256x64_c2_bm_bist one read every second slot;
                                                         table writes in free cycles
u_chan[h].u_stats        RM_IHPSG13_1P_512x64_c2_bm_bist one read, one write
u_chan[h].u_lbuf_even    RM_IHPSG13_1P_512x64_c2_bm_bist one read, one write
u_chan[h].u_lbuf_odd     RM_IHPSG13_1P_512x64_c2_bm_bist one read, one write
u_coinc.u_bitmap[j]      RM_IHPSG13_1P_512x64_c2_bm_bist one read and one write per
                                                         64 columns
======================== =============================== ===============================

Read data is captured in a register at the macro's pins inside the wrapper,
with no logic before it. ``A_DLY`` is tied to 1. The bit masks are tied high
except the gain table's, which writes one 16-bit column at a time. No access
is made in the cycle before or after ``A_BIST_EN`` changes, and each wrapper
asserts that rule.

6 Test
======

Scan uses ``sg13g2_sdfrbpq_1`` flip-flops in eight chains of about equal
length, ordered by clock domain, with a lockup latch where a chain changes
clock branch and no chain ending on a synchronizer's first stage. Scan inputs
share ``lnk_dark[7:0]`` and scan outputs share ``rpt_data[7:0]`` through the
scan output multiplexers while ``test_mode`` is high.

Memory BIST is given in the interface specification (section 8).

7 Floorplan
===========

The die is a ring of 73 pads around one square core. The ten macros stand in
two columns, one for each channel, with a clock channel between them, and the
logic fills the bands that the macros leave. An east strip beside channel 1's
column is open to the placer and holds the keep-out in its northeast corner.
The layout stages read their sizes from ``flow/settings/``.

7.1 Outline
-----------

The core is square at 53% utilization, counting standard cells and macros
over the whole core, keep-out included. The standard-cell area is that of the
synthesized netlist (pads and macros aside), plus the growth of the scan swap,
times 1.18 for the clock tree, timing repair and hold repair, which add 15 to
20% on this kit. For the frozen netlist of two orientations (section 7.6:
718,412 um2 of standard cells, 9,615 flip-flops whose swap adds 139,558 um2)
the side is derived as follows.

.. code-block:: text

   A_cells  = (718,412 + 139,558) x 1.18                   = 1,012,404 um2
   A_macros = 8 x 784.48 x 191.34 + 2 x 784.48 x 118.78    = 1,387,180 um2
   side     = sqrt((1,012,404 + 1,387,180) / 0.53)         = 2,127.8 um

The side in use is frozen at the multiple of 30.24 um nearest the derived
side. 30.24 um is the least common multiple of the site width (0.48 um) and
the row height (3.78 um), so the core's corners lie on the site, row and track
grids. The floorplan stage prints the derived side of the netlist it reads,
so a netlist that outgrows the outline shows at once.

The margin from the core edge to the die edge is the stack given in the
following table, rounded up to 30.24 um as well.

================== ========== ===================================================
Layer of margin    Size (um)  Content
================== ========== ===================================================
Core ring band     40.00      core ring of 35 um (section 8.2) and 5 um to the pads
Pad cells          180.00     pad cells of 80 x 180 um, corner cells 180 um square
Bond pads          70.00      one 70 x 70 um bond pad outside each pad cell
Seal ring band     70.00      seal ring
Sum                360.00
In use             362.88     12 x 30.24 um
================== ========== ===================================================

The outline that results is given in the following table.

================== ============ ===================================
Figure             Value        Derivation
================== ============ ===================================
Derived side       2,127.8 um   above
Core side          2,116.80 um  70 x 30.24 um
Core area          4.481 mm2    2,116.80 um squared
Utilization        53.6%        2,399,584 / 4,480,842 um2
Margin             362.88 um    12 x 30.24 um
Die side           2,842.56 um  2,116.80 + 2 x 362.88 um
Die area           8.080 mm2    2,842.56 um squared
================== ============ ===================================

The die area of 8,080,147 um2 meets the goal of at most 8,080,148 um2 in
the sign-off limits. The netlist of four orientations, which was routed on a
core of 2,147.04 um before the sizing rule was settled, is recorded in the
run records "Third whole sign-off run, routed chip" and "Fourth whole sign-off
run, routed chip".

7.2 Macro columns and bands
---------------------------

Each channel's four macros stand in one column in data-flow order, from north
to south: gain table, statistics, even line buffer, odd line buffer. The two
bitmaps lie on the south edge, one under each column. Channel 0's column is
on the west edge of the core. Channel 1's column stands east of it, beyond a
clock channel of 60 um (60.32 um on the site grid) that carries the clock
trunk and the vertical routes between the columns.

Every macro is placed R0 or MX, never rotated, so that its Metal4 supply pins
run north to south under the horizontal Metal5 straps. All its signal pins
lie on one long edge in Metal2, which R0 turns south and MX north. Each macro
faces its pins toward the band whose logic uses it. The following table gives
the placement, with the lower left corner in core coordinates (channel 0's
column at x = 0, channel 1's at x = 844.80 um).

============== ================= ====== ========= ==================
Macro          Size (um)         Orient y (um)    Pins face
============== ================= ====== ========= ==================
u_gain         784.48 x 118.78   R0     1,995.84  correction band
u_stats        784.48 x 191.34   MX     1,462.86  correction band
u_lbuf_even    784.48 x 191.34   R0     1,228.50  window band
u_lbuf_odd     784.48 x 191.34   MX     695.52    window band
u_bitmap[j]    784.48 x 191.34   MX     0         detection band
============== ================= ====== ========= ==================

The positions are snapped down to the 3.78 um rows from the band heights of
the macro settings (correction 340 um, statistics channel 40 um, window
340 um). The detection band takes the rest. At two orientations the named
cells of the correction, window and detection bands take 108,071, 93,474 and
127,238 um2 (macro stage), so the first two bands are about equal and the
detection band, which also holds the logic that no band names, is the
largest. Rows are cut 10 um to each side
of a macro and 20 um above and below it, which keeps the pin edge clear for
the 340 signal pins of each macro. The following table gives the bands, with
their heights between macros and, in parentheses, between the halos.

============== ========== ========== ================= ===================================
Band           Bottom     Top        Height (um)       Logic
============== ========== ========== ================= ===================================
Correction     1,654.20   1,995.84   341.64 (301.64)   ``u_ffc``, ``u_noise``
Stats channel  1,419.84   1,462.86   43.02             routes only
Window         886.86     1,228.50   341.64 (301.64)   ``u_window``, ``u_mfilt``
Detection      191.34     695.52     504.18 (464.18)   ``u_cfar`` of both channels,
                                                       ``u_coinc``, ``u_record``,
                                                       report FIFO
============== ========== ========== ================= ===================================

The bands follow the data. Pixels enter at the north, where the link's pads
meet at the northwest corner and the link receiver sits. The gain table
(pins south) and the statistics macro (pins north) both face the correction
band, which holds the gain product and the noise floor that read them. The
statistics macro and the even line buffer turn their bare edges to the
statistics channel, which therefore carries routes only. The two line
buffers face the window band from above and below, so their read data enter
the window registers and the adder trees of every orientation from both
sides. The filter responses then pass south into the detection band, where
the CFAR of both channels, the coincidence logic over the bitmaps (pins
north), the records and the report FIFO sit. The detection band runs across
the clock channel and into the east strip, toward the report pads on the east
side.

The placer places the logic by connectivity and timing, with no region
constraints. Where macros line the clock channel, a soft blockage keeps logic
out of it in global placement, so that the trunk buffers and the routes
between the columns find room. The macro stage reports the area of each
band's named cells against the band's area.

The floorplan is sketched below, north up and not to scale vertically. The
arrows give the side on which each macro has its pins.

.. code-block:: text

                          north pads: lnk_scat[11:0]
           +------------------------+----+------------------------+-------+------+
           | gain, ch 0   R0  v     |    | gain, ch 1   R0  v     |       | keep |
           | correction band        | c  | correction band        |       | out  |
  west     | stats, ch 0  MX  ^     | l  | stats, ch 1  MX  ^     |       +------+
  pads:    | (statistics channel)   | o  | (statistics channel)   | east         |  east
  lnk_clk  | lbuf_even    R0  v     | c  | lbuf_even    R0  v     | strip        |  pads:
  lnk_lval | window band            | k  | window band            |              |  rpt_*
  lnk_dark | lbuf_odd     MX  ^     |    | lbuf_odd     MX  ^     |              |
           | detection band, both channels, across the clock channel              |
           | bitmap 0     MX  ^     |    | bitmap 1     MX  ^     |              |
           +------------------------+----+------------------------+--------------+
                south pads: clk, rst_n, test_mode, scan_en, ring_*

The following table gives the widths across the core.

================== ========== ========== ==========
Strip              From x     To x       Width (um)
================== ========== ========== ==========
Channel 0 column   0          784.48     784.48
Clock channel      784.48     844.80     60.32
Channel 1 column   844.80     1,629.28   784.48
East strip         1,629.28   2,116.80   487.52
================== ========== ========== ==========

7.3 Keep-out
------------

A keep-out of 300 x 300 um fills the northeast corner of the core (x and y
from 1,816.80 to 2,116.80 um in core coordinates). It is reserved for the
process monitor of a later mask set. It blocks placement (rows end at its
west edge), every layer from Metal1 to TopMetal2, the power grid and the
density fill. Supply current flows around it on a ring segment (section 8.2).
The macro stage stops if a macro with its halo reaches the keep-out. Channel
1's column ends 187.52 um west of it.

7.4 Pad ring
------------

The ring holds 53 signal pads and 20 supply pads. Pad cells are 80 x 180 um
on 1 um steps, the corners are 180 um square, and I/O fillers close every
gap, largest first. A supply pad keeps at least 1 um from its neighbours,
since some of the kit's supply pads break its rules where they abut another
pad. Each pad cell has a 70 x 70 um bond pad outside it, 5 um in from the
cell's side. The following table gives the order on each side, west and east
from south to north, north and south from west to east.

====== ===== ===========================================================================
Side   Pads  Order
====== ===== ===========================================================================
west   18    IOVSS, lnk_dark[11:9], VSS, lnk_dark[8:6], IOVDD, lnk_dark[5:3], VDD,
             lnk_dark[2:0], lnk_lval, lnk_clk
north  18    VSS, lnk_scat[0:2], IOVDD, lnk_scat[3:5], VDD, lnk_scat[6:8], IOVSS,
             lnk_scat[9:11], VDD, VSS
east   22    rpt_data[0:7], rpt_sop, IOVSS, rpt_clk, IOVDD, rpt_data[8:15], VSS, VDD
south  15    VDD, test_mode, scan_en, VSS, IOVSS, clk, IOVDD, rst_n, VDD, ring_clk,
             ring_sin, ring_din, ring_sout, ring_dout, VSS
====== ===== ===========================================================================

A range such as lnk_dark[11:9] lists its bits in the order given. The link
enters at the northwest corner, with ``lnk_clk`` and ``lnk_lval`` next to the
corner between the dark-field pads on the west and the laser-scatter pads on
the north. ``rpt_clk`` sits in the middle of the report pads, between the east
side's two pad ring supplies. The east side's core supply pads lie at its
north end, facing the keep-out, around which the core ring carries the
current of the northeast corner. ``clk`` sits on the south side between the
pad ring supplies, 45 um from the middle of the clock channel, and the ring
pads lie toward the southeast.

7.5 Layers
----------

Signals use Metal1 to Metal5. TopMetal1 and TopMetal2 carry only the power
grid and the core ring, as the locked limits require. The following table
gives the use of each layer.

========== =========================================================================
Layer      Use
========== =========================================================================
Metal1     rails (0.44 um) and cell pins, which the router reaches by vias from Metal2
Metal2     signals and the macros' signal pins
Metal3     signals
Metal4     signals and the macros' supply pins, north to south
Metal5     signals and the supply straps over the macros and through the logic bands
TopMetal1  supply straps, core ring on the east and west sides, keep-out ring west
TopMetal2  supply straps, core ring on the north and south sides, keep-out ring south
========== =========================================================================

The tracks of Metal1 to Metal5 lie on the cells' own grid (0.48 um across,
0.42 um along the rows). The core clock's trunk is routed on Metal1 to Metal5
at twice the width and spacing (section 9.4).

7.6 RTL freeze
--------------

The RTL was first frozen at commit ad248db, at four orientations. The
sizing rule of section 1.1 then gave two orientations, so the defaults of
``ORIENTATIONS`` were changed after that freeze, and the RTL is frozen again
at commit 7948210, the last change to ``rtl/``. Its netlist is the one that
section 7.1 sizes, and the outline is fixed by it. The figures of the frozen
netlist and of its routed layout (run record "Fifth whole sign-off run,
routed chip") are given in the following table.

=========================== ================ ====================================
Figure                      Value            Source
=========================== ================ ====================================
Standard cells, synthesized 36,698           sign-off size check
Flip-flops                  9,615            synthesis
Standard-cell area          718,412 um2      synthesis, pads and macros aside
Cell area, routed           959,137 um2      sign-off, clock tree and repair in
Utilization, routed         52.4%            cells and macros over the core
Core side                   2,116.80 um      section 7.1
Die side                    2,842.56 um      section 7.1
Die area                    8,080,147 um2    sign-off, goal at most 8,080,148 um2
=========================== ================ ====================================

A change to ``rtl/`` after the freeze must repeat the derivation of the
outline (section 7.1). The floorplan stage prints the derived side of the
netlist it reads, so a netlist that needs another side on the 30.24 um grid
shows there. Revision 1 leaves ``rtl/`` as frozen and keeps the outline,
because its change is made on the routed database (section 10).

8 Power
=======

8.1 Peak power
--------------

Peak power is drawn with both channels at full rate over a heavily scratched
film and the report port saturated. Sign-off's power check takes this
activity from the testbench's workload run (``+test=workload``) at the typical
corner.

The macros' energies are those of the kit's Liberty at the typical corner
(1.20 V, 25 C). The 512 x 64 macro takes 68.9 pJ a read and 80.0 pJ a write,
and the 256 x 64 macro 49.6 pJ a read and 63.4 pJ a write. The link delivers
one pixel of each channel every 10 ns, so pair slots come at 50 MHz on
average, while the clock runs at 117.5 MHz whether or not a column is
present. The following table gives the estimate. Every figure in it is an
estimate, which the sign-off power run on the workload replaces.

=============================== ================================================== ==========
Part                            Arithmetic                                         Power (mW)
=============================== ================================================== ==========
Statistics and line buffers     6 x (68.9 + 80.0) pJ x 50 MHz                      44.7
Gain tables                     2 x 49.6 pJ x 25 MHz                               2.5
Bitmaps                         (68.9 + 80.0) pJ x 100 MHz / 64                    0.2
Flip-flops' own clock energy    9,973 x 21.5 fJ x 117.5 MHz                        25.2
Flip-flop clock pins            9,973 x 2.94 fF x (1.2 V)^2 x 117.5 MHz            5.0
Clock tree and its wires        not estimated
Data logic                      not estimated
Sum of the estimated parts                                                         77.6
Design value of the grid                                                           90
=============================== ================================================== ==========

The flip-flop figures take the scan flip-flop's clock pin from the kit's
standard-cell Liberty at the same corner (about 10.7 fJ on each edge while the
flip-flop holds its state, and 2.94 fF), and count every flip-flop as clocked
in every cycle. The 27 clock gates of the RTL, which gate registers of the
coincidence, record, report FIFO and BIST units, are not credited. The
estimated parts come to 77.6 mW before the clock tree, its wires and the data
logic, so the design value of 90 mW, to which the grid is sized, leaves them
little room. The checks of sections 8.4 and 8.5 judge the measured peak, not
the design value, so a higher peak is judged as it is, and the grid is resized
if it then fails.

While a short line is padded, pair issue runs at one column a core cycle and
the macros reach the core's pair rate of 58.75 MHz, 55.7 mW for the length of
the padding. The grid sizing takes each macro's current at this rate.

Memory BIST tests the macros in two groups of five, one channel's four with
one bitmap. With at most one access a cycle on each macro, and every access
counted as a write, a group draws at most (4 x 80.0 + 63.4) pJ x 117.5 MHz =
45.0 mW (estimate), below the 47.4 mW of the functional macros, while the
pipeline is idle. The output pads drive their board loads from IOVDD, not from
the core grid.

8.2 Grid
--------

The grid has Metal1 rails, Metal5 straps over the macros and through the logic
bands, TopMetal1 and TopMetal2 straps over the whole core, and a core ring on
TopMetal1 and TopMetal2 joined to the twelve core supply pads. The following
table gives its parts.

==================== ========== ========== ========== ==============================================
Part                 Layer      Width (um) Pitch (um) Placement
==================== ========== ========== ========== ==============================================
Rails                Metal1     0.44       3.78       every row
Band straps          Metal5     2.0        60.48      one pair in 16 rows, centred between two rails
Macro straps         Metal5     3.0        30.0       over each macro, offset 10 um, halo 5 um
Straps               TopMetal1  5.0        100        each supply, interleaved, offset 25 um
Straps               TopMetal2  4.8        100        each supply, interleaved, offset 25 um
Core ring            TopMetal1  12.0                  east and west sides
Core ring            TopMetal2  12.0                  north and south sides
Pad joints           TopMetal1, 16.0                  one into each core supply pad
                     TopMetal2
Keep-out ring        TopMetal1  as ring               west side of the keep-out
Keep-out ring        TopMetal2  as ring               south side of the keep-out
==================== ========== ========== ========== ==============================================

The core ring's two loops are 5 um apart and 6 um off the core, with VSS
inside, so the ring takes 6 + 12 + 5 + 12 = 35 um of the 40 um band. The ring
is joined to the supply bands of the twelve core supply pads only, each to
its own supply. A joint reaches 19 um into a VSS pad and 38 um into a VDD pad
(the VSS band lies 2 to 20 um and the VDD TopMetal2 pin 23.5 to 38.5 um from
the pad's core side), 7.5 um in from each side of the pad's TopMetal2 pin. It
keeps 2 um from other TopMetal1 wires and 5 um from other TopMetal2 wires.

A joint meets its pad on its own layer: a VDD joint overlaps the pad's
TopMetal2 pin, and a VSS joint on the north and south overlaps the pad's
TopMetal1 band. Only a VSS joint on the east and west, on TopMetal2 over the
pad's TopMetal1 band, where the kit's VSS pad has no TopVia2, needs a via
inside the pad. The layout places no via between two of a pad's own pin
layers (Metal5 and TopMetal1 under each band, TopMetal1 and TopMetal2 under
the VDD pad's TopMetal2 pin): the kit's pad layouts join those layers with
cut arrays of their own, which such a via would overlap off their pitch,
breaking the TopVia1 and TopVia2 width and spacing rules. The pads' views
show no TopVia1 or TopVia2, so the floorplan check holds every supply via
inside a pad against the pad's pin shapes, and ``check_ring_drc`` runs the
kit's DRC decks on the pad ring band of the GDS with the pads' own layouts
(design review, section 10).

The band straps tie the TopMetal1 straps together below TopMetal2. Each is
centred between two rails, because a strap over a rail would cut that rail's
via stacks to TopMetal1, and the pairs take 2 x 2.0 / 60.48 = 6.6% of the
Metal5 tracks. Over a macro, the Metal5 straps cross its Metal4 pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) and carry the current up to TopMetal1. The
macro grid's halo of 5 um stays inside the rows' cut, so the rails next to a
macro still reach TopMetal1.

The straps that meet the keep-out end on a ring segment along its west side
(TopMetal1) and south side (TopMetal2), which is joined to the core ring at
both ends. Grid wires keep 2 um (TopMetal1) and 5 um (TopMetal2) from the
segments.

The following picture shows the straps on TopMetal1 (upright) and TopMetal2
(across), the core ring and the keep-out's ring segments of the routed
layout, as ``make power_grid_picture`` draws them.

.. image:: power_grid.png
   :width: 600px

A TopMetal2 wire wider than 5 um must keep 5 um from any parallel TopMetal2
wire over a run of 50 um (TM2.bR). The TopMetal2 straps stay at 4.8 um, under
that width. The ring, its joints and the keep-out segment keep 5 um from every
parallel TopMetal2 wire, the ring's own pair included. The floorplan check
measures the rule on the placed layout (run record "Power grid and pad ring,
first layouts", section 4).

8.3 Sizing
----------

The grid is sized by hand for 1.25 times the 90 mW design value, 112.5 mW at
1.2 V, that is 93.75 mA on each of VDD and VSS. Six pads feed each supply,
15.6 mA a pad on average, and the worst pad is taken at twice its share,
31 mA. A 512 x 64 macro draws up to (68.9 + 80.0) pJ x 58.75 MHz x 1.25 /
1.2 V = 9.1 mA, over six Metal5 straps of each supply and some 400 Via4
arrays on its Metal4 pins. The following table gives each part's load against
its electromigration limit, which is half the technology LEF's DC limit
(section 8.5).

============== ========== ========== ================ ==================
Part           Layer      Width (um) Allowed (mA)     Load (mA)
============== ========== ========== ================ ==================
Rail           Metal1     0.44       0.22             under 0.01
Macro strap    Metal5     3.0        3.0              1.5
Strap          TopMetal1  5.0        37.5             10
Strap          TopMetal2  4.8        38.4             10
Core ring      TopMetal1  12.0       90               up to 31
Core ring      TopMetal2  12.0       96               up to 31
Pad joint      TopMetal1  16.0       120              up to 31
Via stack      Via1-Via4             0.2 a cut        under 0.05 a cut
Strap via      TopVia1               0.7 a cut        under 0.2 a cut
Strap via      TopVia2               5 a cut          under 1 a cut
============== ========== ========== ================ ==================

The worst pad's 31 mA needs 4.2 um of TopMetal1, against the joint's 16 um and
the ring's 12 um.

A trial of the check on the placed chip, with 90 mW spread over the logic and
the macros by area rather than by activity, passed (run record
"Electromigration check", section 6.2). Its worst ratios were 0.81 on a
Metal1 rail next to a via stack, 0.72 in the Metal5 band of a north VSS pad
and 0.54 on a TopMetal2 strap. The rail carried 0.14 mA at the spread power,
far above the microamperes of the hand sizing, and is to be looked at again
with the workload's activity.

8.4 IR drop
-----------

The static IR drop is limited to 2% of the supply at 1.25 times peak power.
The drop grows in proportion to the current, so sign-off holds it to
2% / 1.25 = 1.6% at the measured peak power, 19.2 mV at 1.2 V. The chip is
one sign-off level, so the limit is not shared out between levels.

The hand estimate of the grid settings takes the TopMetal straps as sheets of
0.021 x 100 / 5 = 0.42 ohm (TopMetal1) and 0.0145 x 100 / 4.8 = 0.30 ohm
(TopMetal2) per square. A square sheet fed on its edge drops 0.074 x I x R at
its centre, about 2.5 mV. The ring between two pads of one supply (500 um of
12 um TopMetal1, 0.9 ohm) adds up to 4 mV and the stacks and rails about
1 mV, about 7.5 mV in all (estimate). The trial analysis of the placed chip,
with the supplies fed at the bond pads and the power spread by area, reported
102 mW and drops of 1.27% (VDD) and 1.46% (VSS) (run record "Electromigration
check", section 6.2). That is under the limit but well above the hand
estimate. Neither is a sign-off figure.

8.5 Electromigration
--------------------

Every core strap, via and supply pad connection must carry at most half the
technology LEF's DC limit at 1.25 times peak power. The project's own check,
``signoff/check_em.py`` (``make check_em``), reads the current file of each
supply net that sign-off's drop analysis writes, with the layout beside it,
scales every wire segment and via to 1.25 times the workload's peak power and
compares it with half the limit of its layer. It fails on any item at or over
that and on any input that it cannot read. A run other than the workload,
such as BIST, is judged at 1.25 times the workload's peak, given with
``--peak-mw``. The limits as read from the LEF, and the treatment of via
arrays and pad connections, are given in the run record "Electromigration
check".

9 Budgets
=========

9.1 Clocks
----------

The following table gives the clocks of the constraints with their
uncertainties, which are the least that the locked limits allow.

============ =========== ============= ============= ===================
Clock        Period (ns) Setup (ns)    Hold (ns)     Modes
============ =========== ============= ============= ===================
clk          8.511       0.25          0.05          func, mbist
rpt_div      17.022      0.25          0.05          func, mbist
rpt_clk      17.022      0.25          0.05          func, mbist
lnk_clk      10.0        0.3           0.05          func, mbist
ring_clk     50.0        0.25          0.05          func, mbist
clk          50.0        0.25          0.05          shift
rpt_clk      50.0        0.25          0.05          shift, follows clk
============ =========== ============= ============= ===================

Every mode and corner is timed with 5% on-chip variation, a late derate of
1.05 and an early derate of 0.95 on cells and nets.

9.2 Ports
---------

Port budgets are those of the interface specification, given as the time
that the world outside the pins takes. The following table lists them. Every
output drives a board load of 5 pF, and every input is driven with an edge of
1.0 ns (10 to 90%).

=================================== ========== ========================================
Ports                               Clock      Budget outside the pins
=================================== ========== ========================================
lnk_lval, lnk_dark, lnk_scat        lnk_clk    valid 4.5 ns after the edge
rpt_sop, rpt_data                   rpt_clk    valid 7.5 ns before the next edge,
                                               held to the edge
ring_sin, ring_din                  ring_clk   valid 20 ns after the edge
ring_sout, ring_dout                ring_clk   valid 20 ns before the next edge
every port, scan shift              clk        20 ns in and out
=================================== ========== ========================================

The report outputs count from ``rpt_clk`` as it leaves its pad. ``rpt_clk``
is taken from the root of the ``rpt_div`` tree, so the forwarded clock trails
none of its data registers at any corner, and the data change after the edge
at the pins. Sign-off counts the other budgets from the mean clock arrival at
the port registers. The clock tree holds the spread of that arrival over the
registers of one port group to 0.20 ns in func and mbist, under the setup
uncertainty of 0.25 ns, and to 1.00 ns in shift.

9.3 Crossings and reset
-----------------------

Every path between the core and report clocks on one side and ``lnk_clk`` or
``ring_clk`` on the other passes through a synchronizer, a synchronized
handshake or a Gray-coded pointer. Each is bounded by a maximum delay of
8.5 ns, with clock latency ignored and no hold check, so that it settles
within one period of the faster clock, 8.511 ns. ``rst_n`` is bounded in the
same way from its pad to every clear pin, since its release is synchronized
in each domain. The locked limits allow no crossing bound over 8.5 ns.

9.4 Clock tree
--------------

The core clock's insertion delay from the ``clk`` pad to every register is
held under 3.5 ns at the slow corner (1.08 V, 125 C). The bound protects the
report clock's budget. The report clock is made by the divider register, one
leaf of the core tree, and drives a tree of its own behind it. The report
registers are therefore clocked after the core registers by the divider, its
multiplexer and their own tree. A path between the report FIFO and the
transmitter joins a branch of the core tree to the divider's branch, and the
two part near the ``clk`` pad, so nearly the whole insertion lies on both.
On-chip variation acts on both branches, 5% late on one and
5% early on the other, so these paths lose up to 10% of the insertion, 0.35 ns
at 3.5 ns, on top of the report tree's own lag. The project's clock check
(``signoff/check_clock.tcl``) measures the insertion delay on the final
layout.

The trunk of the core tree, every net from the pad to the inputs of the last
buffer level, is routed at twice the default width and spacing on Metal1 to
Metal5. The wider wire halves the trunk's resistance over runs of up to the
core's 2.1 mm, which keeps the insertion short, and the wider spacing lowers
the coupling onto nets that switch every cycle. The nets into registers,
gates and macros keep the default rule, to save tracks.

The kit has no clock buffers, so the trees are built of ``sg13g2_buf_4``,
``sg13g2_buf_8`` and ``sg13g2_buf_16``, with clusters of at most eight sinks
under the fanout limit of 8. Each tree's skew is bounded to 0.15 ns, so that
the tree builder does not spend skew on data paths.

9.5 SRAM timing
---------------

The 512 x 64 macro's Liberty at the slow corner gives the figures of the
following table.

==================================== =============== ==========================================
Figure                               Value (ns)      Condition
==================================== =============== ==========================================
Clock to output, rising              6.42 to 6.73    A_DOUT, clock edge 0.01 to 0.6 ns,
                                                     load 1 to 64 fF
Clock to output, falling             6.31 to 6.59    as above
Setup, address                       -1.27 to -0.07  over the table
Setup, data and masks                -1.10 to -0.31  over the table
Setup, controls                      -0.61 to 0.97   A_WEN, A_REN, A_MEN, over the table
Hold, address                        0.85 to 0.90    clock edge 0.06 ns or less, fast data
Hold, controls                       0.37 to 0.46    clock edge 0.06 ns or less, fast data
Hold, data and masks                 1.05 to 1.07    clock edge 0.06 ns or less, fast data
Hold, slowest clock edge             0.94 to 1.38    clock edge of 0.6 ns
==================================== =============== ==========================================

The read path leaves about 1 ns of the period (section 9.7). Read data is
captured in a register at the macro's pins with no logic before it, so
nothing else can be taken out of that path. The data and mask inputs need up
to 1.07 ns of hold at a fast clock edge, and more as the edge slows, which no
register's own clock-to-output covers. Every macro is therefore clocked
0.70 ns (within 0.12 ns) ahead of the registers around it at the slow corner,
on a branch of the core tree of its own, delayed to its lead by buffers at its
clock pins. The branch is built of the strongest clock buffer with one
cluster a column of five macros: on the core of 2,116.80 um the register tree
is about 0.3 ns shorter than on the larger core, and a branch of mixed
buffers left the macros only 0.50 to 0.54 ns ahead, while this one gives
0.63 to 0.67 ns.
The lead adds 0.70 ns to the read path and takes it off the input hold. It
costs the inputs the same in setup, which they have to spare, since every
input is registered and the macro's setup is mostly negative. The hold that
is left is met with delay cells, shared where one net feeds many pins. The
layout flow repairs hold on the macro inputs with 0.10 ns more than the
constraints' hold uncertainty.

At detailed placement on the frozen outline, with ideal clocks, setup met by
0.849 ns and hold missed by 0.695 ns at the macro inputs, before the tree
clocks the macros early (run ``place_o4_core2147`` in ``runs/runs.csv``).

9.6 CFAR running sum
--------------------

Each CFAR running sum is a one-cycle recurrence: the sum takes the entering
cell and drops the leaving one in every cycle of the column stream. Both
cells come from registers, so the loop holds one 16-bit addition and
subtraction and nothing else. A register inside the loop would change the
sum, so the loop must close in one period on its own. In the plain synthesis
report (ideal clocks, wire loads by fanout) it met with 0.667 ns at two
orientations and 0.172 ns at four (run record "Synthesis at each orientation
count", section 2).

9.7 Margins
-----------

The following table derives the margin of each kind of path at the slow
corner from the figures above. The capture register's setup is taken as
0.40 ns, the scan flip-flop's at the slow corner for a data edge of 0.23 ns,
the macro's slowest output edge (0.32 ns at the fastest edges, 0.51 ns at a
data edge of 0.52 ns).

=============================== ========================================= ==============
Path                            Arithmetic                                Margin (ns)
=============================== ========================================= ==============
Core register to register       8.511 - 0.25                              8.261
SRAM read, no lead              8.511 - 6.73 - 0.40 - 0.25                1.13
SRAM read, with lead            8.511 + 0.70 - 6.73 - 0.40 - 0.25         1.83
SRAM read, lead and OCV         1.83 - 0.05 x 6.73                        1.49
SRAM input hold                 1.07 + 0.05 - 0.70                        0.42 of delay
                                                                          needed
Link input                      10.0 - 4.5 - 0.3                          5.2
Report output                   17.022 - 7.5 - 0.25                       9.272
Ring input or output            50.0 - 20.0 - 0.25                        29.75
Scan shift, every port          50.0 - 20.0 - 0.25                        29.75
Crossing                        bound                                     8.5
Core to report, insertion OCV   0.10 x 3.5                                0.35 lost
=============================== ========================================= ==============

The margin of a register-to-register path is what is left for the launching
register's clock-to-output, the logic and the capture setup, before on-chip
variation takes 5% of the path. The SRAM input hold figure is the least delay
from the launching register's clock pin to the macro pin, before on-chip
variation. The link margin covers the input pad, the wire and the input
register's setup. The report margin runs from the ``rpt_clk`` edge at its pin
to the data at the pins, and covers the report tree, the registers'
clock-to-output, the wires and the output pads, less the path from the tree's
root to the ``rpt_clk`` pin. In scan shift, ``scan_en`` reached its last pin
7.89 ns after the pin at placement, which leaves 42 ns of the 50 ns period
(run record "Scan chains, shift and four-state runs", section 2).

10 Revision 1
=============

10.1 Change
-----------

Revision 1 changes the register unit and the selection of channel 1's CFAR
settings, as sections 2 and 4.7 give. Everything else, the pins and the pad
ring included, is that of release 1.0. The RTL of release 1.0 stays frozen in
``rtl/`` (section 7.6), and the changes of revision 1 are kept as patches
under ``eco/rev1/``, which are applied only to a copy of the sources. The
following table gives what the RTL patch changes.

============= ==========================================================================
Module        Change
============= ==========================================================================
gmel_regs     ``CTRL`` bit 6 (split), ``CFAR_K1`` (0x10) and ``MIN_RESP1`` (0x11) with
              reset value 0x0040 and read-back, revision 1 in bits 7:3 of ``ID``
gmel_core     channel 1's factor and smallest response taken from ``CFAR_K1`` and
              ``MIN_RESP1`` while ``CTRL.split`` is set
============= ==========================================================================

The new registers are the 20 flip-flops of ``CTRL.split``, ``CFAR_K1`` and
``MIN_RESP1``. The changed registers, whose fan-in the patch alters, are the
read data register of ``u_regs`` and the registers of channel 1's CFAR that
take its settings in the first stage.

10.2 Change order on the routed database
----------------------------------------

Revision 1 is made as an engineering change order (ECO) on the routed
database of release 1.0, not by a new layout. The outline, pad ring, macros,
power grid and the placed cells and routes of release 1.0 outside the change
stay in place, so the derivation of section 7.1 is not repeated. The
steps are given in the following table.

=================== ====================================================================
Step                Action
=================== ====================================================================
Sources             the patches of revision 1 applied to a copy of the release 1.0
                    sources
Synthesis           the patched RTL synthesized with the frozen settings of release 1.0
                    (section 7.6)
Netlist change      the fan-in cones of the new and the changed registers taken from
                    the new netlist into the routed database, and the gates left
                    without a load removed; a net of the base that the new loads
                    would take past the fanout limit feeds them through a tap buffer
Placement           new cells on free sites near the cells that they connect to, with
                    every cell of release 1.0 locked in place
Clock               the new flip-flops on leaf clock buffers of their own, of at most
                    eight sinks, fed from the register branch of the core tree
                    (section 9.4); reset and scan enable through buffers of their
                    own on lightly loaded nets of their trees
Scan                the new flip-flops stitched into the scan chain of their clock
                    branch, where no synchronizer's stages part
Repair              slew, fanout and hold of the ECO's own nets, with every net of
                    release 1.0 left as it was
Routing             incremental routing of the new and changed nets, with antenna
                    repair after the global and after the detailed route
Fill and seal       fill and seal ring made again on the changed layout
=================== ====================================================================

The new flip-flops get leaf buffers of their own, so that no leaf buffer of
release 1.0 takes more sinks.

10.3 Sign-off
-------------

Revision 1 is signed off with a configuration of its own,
``signoff/gmelinite_rev1.toml``. It takes the locked limits, corners, modes,
macros, crossings and planted fault of the release configuration, and reads
the patched sources, their synthesized netlist and the database and GDS of
the ECO from the revision's own build folder. The layout and sign-off figures
of revision 1 are given in the run record of revision 1.

11 Speed Grade 2
================

11.1 Grade
----------

Speed grade 2 is revision 1 (section 10) built again from synthesis to a
filled and sealed GDS for heads whose link runs at 120 MHz, so that a segment
line arrives and is processed 20% sooner. Its function, pins, pad order, bond
pads, die and core outline are those of release 1.1, so the same package and
board take it, and ``ID`` reads 0x6D0A. The grade reads the patched copy of
revision 1 and adds nothing to the RTL. Its clocks are given in the following
table beside release 1.0's.

=========================== ================== ==================
Clock                       Release 1.0 (ns)   Grade 2 (ns)
=========================== ================== ==================
``clk``, func and mbist     8.511              7.092 (141.0 MHz)
``rpt_div``, ``rpt_clk``    17.022             14.184
``lnk_clk``                 10.0               8.333 (120 MHz)
``ring_clk``                50.0               50.0
``clk``, shift              50.0               50.0
=========================== ================== ==================

The port budgets stay in nanoseconds, because the transmitter and receiver
on the board are the same devices: link inputs 4.5 ns after ``lnk_clk``,
report outputs 7.5 ns before the receiver's edge, ring ports and every port
in shift 20 ns of 50 ns. The level is ``gmelinite_g2``, signed off with
``signoff/gmelinite_g2.toml`` on the locked limits of the grade.

11.2 Constraints
----------------

The grade's constraints stand in ``constraints/g2/`` beside the release's,
which stay frozen. They keep the release's arrangement by clock and
interface and its derates, design rules and board loads
(``constraints/gmel_common.sdc``). Every crossing and the chip reset are
bounded to 7.0 ns, just under one grade 2 core period, with the clock
latency ignored and no hold check. The bound
also covers the path from ``lnk_clk`` to ``ring_clk``: the lockup latch of
scan chain 7 on ``lnk_clk`` drives the scan input of a ring register, and at
8.333 ns the two clocks have no common period within 100 ring cycles. No path
runs from ``ring_clk`` to ``lnk_clk``, so that direction has no bound, since
an exception that matches no path is refused at sign-off.

11.3 Outline and utilization
----------------------------

The core keeps release 1.0's side of 2,116.80 um whatever side the rule of
section 7.1 would derive. The rule is reported by the floorplan stage as an
estimate only, and the grade holds a ceiling in its place. The following
table derives it.

================================= ======================================= ==============
Figure                            Arithmetic                              Value (um2)
================================= ======================================= ==============
Core                              2,116.80 x 2,116.80                     4,480,842
Cells and macros at 53.0%         0.530 x 4,480,842                       2,374,846
Macros                            section 7.1                             1,387,180
Routed standard cells             2,374,846 - 1,387,180                   987,666
================================= ======================================= ==============

The project's floorplan check holds the routed layout to this ceiling
(``utilization ceiling``), fill and decap cells aside.

11.4 Margins at 7.092 ns
------------------------

The following table gives the margins of section 9.7 at the grade's periods.

=============================== ========================================= ==============
Path                            Arithmetic                                Margin (ns)
=============================== ========================================= ==============
Core register to register       7.092 - 0.25                              6.842
SRAM read, lead 0.70            7.092 + 0.70 - 6.73 - 0.40 - 0.25         0.07
                                - 0.05 x 6.73
SRAM read, lead 0.64 to 0.80    7.092 + lead - 6.73 - 0.40 - 0.25         0.01 to 0.17
                                - 0.05 x 6.73
SRAM input hold, lead 0.72      1.07 + 0.05 - 0.72                        0.40 of delay
                                                                          needed
Link input                      8.333 - 4.5 - 0.3                         3.533
Report output                   14.184 - 7.5 - 0.25                       6.434
Core to report transfer         7.092 - 0.25                              6.842
Core to report, insertion OCV   0.10 x 3.5                                0.35 lost
Crossing                        bound                                     7.0
=============================== ========================================= ==============

By this arithmetic the read path keeps lead - 0.628 ns, so the lead may not
fall below 0.63 ns, and at the release's 0.70 ns only 0.07 ns is left. A
macro is only delayed to its lead by the buffers at its clock pins, never
brought forward, so the branch of section 9.5 sets the largest lead: about
0.70 to 0.78 ns on this outline once the core tree takes no load on the
pad's own net. The grade therefore holds the lead to 0.72 ns within
0.08 ns (0.64 to 0.80 ns), and the read paths' real margin is sign-off's
setup slack, which the run record of the grade's structures gives.

The insertion limit of 3.5 ns from the ``clk`` pad at the slow corner
protects the transfer from ``clk`` to ``rpt_div`` (report FIFO to
transmitter), whose budget is 6.842 ns. On-chip variation takes up to
0.10 x the insertion of it, 0.35 ns at the limit, which leaves the transfer
6.49 ns for the FIFO's clock-to-output, the read mux and the capture setup.
At the output port the insertion cancels, since ``rpt_clk`` leaves with its
data.

11.5 Clock, reset and scan enable structures
--------------------------------------------

Two structures of release 1.0 are built differently in the grade. The
settings stand in ``flow/settings/g2/``.

=============================== ============================================================
Structure                       Grade 2
=============================== ============================================================
Report clock divider            ``rpt_div_q`` as ``sg13g2_sdfrbpq_2`` beside the test clock
                                mux ``u_rpt_mux``, its scan load through a buffer, on the
                                core tree net that brings the report registers closest to
                                the core registers that launch into them
Resets and scan enable          each net of nine or more reset or scan enable pins, other
                                than a tie cell's, built as a buffer tree of at most eight
                                sinks a buffer after global placement, kept from the
                                placer's buffering and held from repair
=============================== ============================================================

The link data inputs keep the hold delay cells that scan shift demands of
them, where they are timed against ``clk`` and their registers are clocked
from the ``clk`` pad across the core. The reasons and the figures before
and after are given in the run record of the grade's structures. Section
11.8 gives the functional capture delay that opens their setup window.

11.6 Testbench at the grade's rates
-----------------------------------

The testbench runs with ``+period_ns=7.092`` and with vectors of the grade's
own under the test names ``g2/NAME``, written by the generator of the
release with the grade's periods as parameters (``--core-ns 7.092
--link-ns 8.333``). The ring keeps 50 ns while the core and link run 1.2
times faster, so every step that the generator times against the ring is
derived from the periods. The rate run sets the link to 7.085 ns, 1,025 link
cycles a line of 1,024 core cycles. The release's and revision 1's vectors
stay unchanged.

11.7 Sign-off
-------------

The grade is signed off with ``signoff/gmelinite_g2.toml``. It takes the
corners, modes, macros, crossings and planted fault of revision 1, the
grade's constraints and its own synthesis and layout, and compares the
grade's ports, pads, pad order and outline with release 1.0's final
database (``[frozen]``). ``make signoff_g2`` builds release 1.0's database
with its own thread count and the grade from a clean checkout, and runs the
project's own checks at the grade's figures after the sign-off command.

11.8 Link capture delay
-----------------------

In scan shift the 25 link capture registers (``dark_q``, ``scat_q`` and
``lval_q`` of ``u_link_rx``) are clocked from the ``clk`` pad through the
test input of ``u_lnk_mux``, while their data arrive from the link pads
with a least input delay of 0 ns, so hold repair gives each link input four
to seven delay cells. In func and mbist the same registers are clocked from
the ``lnk_clk`` pad through the mux's functional input, close to their
data. Release 1.2 left these inputs -0.012 ns of setup at 8.333 ns. The
grade therefore delays the functional branch alone, from the ``lnk_clk``
pad to input A0 of ``u_lnk_mux``, by a chain of clock buffers. Every link
register then captures D later in func and mbist, and shift's capture
clock, with the delay cells that it demands, does not move.

D is sized from the setup that the link inputs need, with margin. Sign-off
times the capture clock with the early derate of 0.95 in setup and the late
derate of 1.05 in hold, and the buffers are about 2.3 times slower at the
slow corner than at the fast one and 1.6 times slower than at the typical
one. The following table derives D from release 1.2's sign-off figures of
all 25 ends (the release 1.2 run).

=================================== ======================================= ==============
Figure                              Arithmetic                              Value (ns)
=================================== ======================================= ==============
Setup needed for +0.15 ns           0.15 - (-0.012)                         0.162
Least D at the slow corner          0.162 / 0.95                            0.17
D aimed at, slow corner             0.17 and margin                         0.30
Setup gained                        0.95 x 0.30                             0.285
Functional hold lost, fast          1.05 x 0.30 / 2.3                       0.137
Functional hold lost, typical       1.05 x 0.30 / 1.6                       0.197
Functional hold left, fast          0.402 - 0.137                           +0.265
Functional hold left, typical       0.627 - 0.197                           +0.430
Shift hold, fast, not moved         release 1.2                             +0.086
=================================== ======================================= ==============

The functional hold left stays above the +0.10 ns aim and above shift's,
so shift, not func, still sets the delay cells, and func keeps its hold
even if the hold figures were 0.25 ns optimistic. The tree stage measures
the mean clock arrival of the 25 registers at the slow corner and adds
``sg13g2_buf_4`` cells ahead of A0 until D is within 0.08 ns of 0.30 ns.
Two buffers gave 0.247 ns at the slow corner and 0.107 ns at the fast one
on placement estimates. The crossings between ``lnk_clk`` and the other
clocks are bounded with the clock latency ignored, and the link FIFO, the
link reset synchronizers and the lockup latch of scan chain 7 have both
ends under D, so none of them moves.

Hold repair pads every end that has setup to spare, so two groups of
registers carry extra setup uncertainty while the flow repairs, in func and
mbist. The final stage's timing has none of it.

=============================== ===================== ========================================
Registers                       Setup uncertainty     Reason
=============================== ===================== ========================================
25 link capture registers       0.60 ns (0.30 more)   0.13 ns of estimate error on global
                                                      routes, the +0.15 ns aim and 0.02 ns
                                                      of final timing error
640 SRAM read registers         0.31 ns (0.06 more)   the final stage's own timing read them
                                                      0.043 to 0.060 ns kinder than sign-off
                                                      on the first trial layout
=============================== ===================== ========================================

The double-width trunk rule of section 2 holds from every clock pad. The
tree stage walks from the ``clk``, ``lnk_clk`` and ``ring_clk`` pads
through tree buffers and the clock inputs of the test clock muxes
(``u_lnk_mux``, ``u_ring_mux``, ``u_rpt_mux``), the D chain included, and
gives ``clock_trunk`` to every net whose loads are all such inputs. The
project's clock check walks the same way for the grade.

The grade's final timing extracts the final database with the kit's
nominal rules as sign-off does, scales the capacitance by 1.12 at the slow
corner and 0.88 at the fast one, and times it with sign-off's Liberty
files, so that its link input and SRAM read slacks agree with sign-off's
within 0.02 ns (``make final_correlation``).


12 Metal revision of revision 1
===============================

12.1 Change
-----------

Section 9.4 gives the trunk of every clock tree twice the default width and
spacing, from the clock pad to the inputs of the last buffer level, and
section 11.8 holds that rule from every clock pad. Release 1.0 and
revision 1 gave it only to nets reached from the ``clk`` pad through tree
buffers alone. Their link and ring trees and the nets of ``clk`` that also
feed a test clock multiplexer's input are routed at the default width. The
trees' cells, places and sinks are right; only their wires lack the rule.

The metal revision gives the rule to those nets and routes them again, as a
metal-only ECO on revision 1's routed database. No cell is added, removed,
resized or moved, so the part keeps revision 1's base-layer masks. Nothing
that software sees changes: the netlist, the scan chains, ``ID`` (0x6D0A)
and every register are revision 1's. It is released as 1.4.

The design has no metal-programmable revision bits, so the metal revision
cannot be told apart by ``ID``. It is told apart by its marking and its GDS
alone. This is a limit of the base design: the next base-layer revision
should give ``ID`` a field whose value is set by metal alone, such as tie
cells whose outputs are chosen by a via or a Metal1 strap.

The trunk nets are found by the walk of the project's clock check, from the
core side of each clock pad through tree buffers and the clock inputs of
the three test clock multiplexers (``u_lnk_mux``, ``u_ring_mux`` and
``u_rpt_mux``). On revision 1's database the walk finds 52 trunk nets
without the rule. The following table gives them by the port that names
each.

============ ===== =================================================================
Port         Nets  Nets
============ ===== =================================================================
``clk``      6     the two feeds of the link and ring multiplexers' ``A1`` inputs,
                   which also feed tree buffers, the feed of the report clock
                   multiplexer's ``A1`` input, and the three trunk nets of the
                   report clock's tree behind it
``lnk_clk``  33    every trunk net of the link tree
``ring_clk`` 13    every trunk net of the ring tree
============ ===== =================================================================

The record of the clock trunks counts 48 of them: the walk reached the
report clock multiplexer only after that count was made, in speed grade 2.

12.2 Change order
-----------------

The metal revision is one chain of scripted stages on revision 1's routed
database as ``make eco_rev1`` rebuilds it. Each stage saves its database,
and the final files come from the flow's own final stage.

=================== =======================================================================
Stage               Action
=================== =======================================================================
Trunk nets          the walk of the clock check on the database; the stage prints every
                    trunk net without the rule, requires the counts by port of
                    section 12.1, and gives each net ``clock_trunk``
Global route        the wires of those nets removed, and the nets routed again by an
                    incremental global route
Detailed route      the detailed route of the changed nets, in which the router may rip
                    up and reroute neighbouring signal nets; antenna violations cured
                    by metal bridges alone; the stage fails if any cell was added,
                    removed, resized or moved, fill cells included
Final files         the flow's final stage; the GDS is merged again, and its metal
                    fill on Metal1 to Metal5 is made again from the new wires, while
                    the Activ and GatPoly fill, which follow the cell outlines, the
                    seal ring and the power grid come out unchanged
=================== =======================================================================

A timing miss would be mended by routing alone, by lengthening or
relayering the failing data net, since a delay cell is a cell; a net that
routing cannot mend is listed with its figure. The run record of the metal
revision gives the routing report and the timing before and after.

12.3 Link-ring crossing
-----------------------

In func and mbist the one path between the link and ring trees runs from
the lockup latch of scan chain 7 (``scan_lockup_7_2``, on ``lnk_clk``) to
the scan input of a ring register. It carries nothing while the scan enable
is held low. The two clocks come from separate pads with no phase relation,
but the release's constraints time the pair as one clock of 10 ns against
one of 50 ns. The metal revision bounds it like the chip's other crossings, in a
constraint file of its own (``constraints/rev1_metal/gmel_link_ring.sdc``)
that sign-off reads after the release's func and mbist mode files, which
stay as they are: 8.5 ns from ``lnk_clk`` to ``ring_clk`` with clock
latency ignored, and no hold check. No path runs from ``ring_clk`` to
``lnk_clk``, so that direction has no bound, since an exception that
matches no path is refused. In shift both trees carry ``clk``, and the pair
stays timed as one clock. The metal revision's views and pin tables read
its own func and mbist files (``constraints/rev1_metal/gmel_func.sdc`` and
``gmel_mbist.sdc``), which source the release's file and then the bound.

12.4 Sign-off
-------------

The metal revision is signed off with ``signoff/gmelinite_rev1_metal.toml``.
It includes the locked limits of the chip, so its limits are release 1.0's,
and names revision 1's patched design and synthesized netlist. Its
``[frozen]`` table starts from revision 1's final database and keeps the
ports, netlist, clock tree, placement, base layers, pins, pin order and
outline with no exception, and the power grid's layers TopMetal1, TopMetal2
and the vias to them. Its own goals hold the cells added, removed, resized
and moved at 0 and the nets routed again at 126, within 10% of the
trial's 115. It runs revision 1's RTL and bench, so it inherits revision
1's mutant score.

``make signoff_rev1_metal`` runs the project's own checks after the
sign-off command, with ``clk``, ``lnk_clk`` and ``ring_clk`` in the clock
check's trunk walk, and four of the metal revision's own. The following
table gives them.

==================== ==========================================================
Target               Check
==================== ==========================================================
``metal_overflow``   every signal net routed globally again, from revision 1's
                     database and from the trunk stage's; markers counted in
                     the clock channel and elsewhere
``metal_reroutes``   every net whose wires differ from revision 1's, in the
                     clock channel, beside the macros or elsewhere; fails where
                     a trunk net was not routed again
``metal_masks``      every GDS layer other than Metal1 to Metal5 and Via1 to
                     Via4 draws the same shapes as revision 1's GDS
``metal_cases``      the trunk stage with the 48 of the record, the route with
                     a moved cell, the report with a trunk net that was not
                     routed again and the masks with a box on Activ must fail
==================== ==========================================================

The metal revision's timing at the pins moves with the link and ring
trees' insertion, so it has pin timing and ring chain tables of its own
(``doc/pin_timing_table_rev1_metal.rst`` and
``doc/ring_chain_table_rev1_metal.rst``).

13 Second metal revision of revision 1
======================================

13.1 Trunks below the clock gates
---------------------------------

The RTL places 27 clock gates (``gmel_icg``): three in the coincidence
unit, seven in the record unit, sixteen in the report FIFO and one in the
BIST control. Each clocks 16 to 406 sinks, so under the fanout limit of
eight every gate drives a level of tree buffers. The net from a gate's
output to its buffers, the nets of buffers inside its subtree and the net
that carries its clock pin all lie above the last buffer level, and the
trunk rule of section 9.4 holds for them. So do two nets of the report
clock: in func the net from the divider register ``rpt_div_q`` to the
report clock multiplexer, and the multiplexer's output, which drives the
report tree's root buffer and the ``rpt_clk`` pad.

The walk of section 12.1 passed tree buffers and the multiplexers' clock
inputs only, and counted a net as trunk only when every load was one of
them, so releases 1.0 to 1.4 route those nets at the default width. The
shared walk (``signoff/trunk_walk.tcl``) has a setting, off by default,
under which it also passes a gate's clock input as it passes a buffer and
starts at the divider's output as at a clock pad. With it on, a trunk net
is any net from which a tree buffer is reached downward through buffers,
gates' clock inputs and multiplexer clock inputs, whatever its other
loads. The gate master, its clock input and the divider are named in the
second metal revision's own settings (``flow/settings/rev1_metal2.tcl``),
which no frozen level's stage reads, so every frozen level keeps its
counts and digests. The net into the divider's own clock pin is a leaf of
the core tree.

On release 1.4's database the walk with the setting on finds 375 trunk
nets, 93 of them at the default width. The following table gives them by
the port or divider that names each.

============ ===== =================================================================
Name         Nets  Nets
============ ===== =================================================================
``clk``      91    the 27 gate output nets, the 8 nets that carry the gates'
                   clock pins, and 56 nets of buffers inside the gated subtrees
``rpt_div``  2     the divider's output net and the report clock
                   multiplexer's output
============ ===== =================================================================

The run record "Trunk nets below the clock gates" gives the same walk on
releases 1.0, 1.1 and 1.3, with every net, its driver, loads and length.

13.2 Change order
-----------------

The second metal revision runs the stage chain of section 12.2 on release
1.4's routed database as ``make eco_rev1_metal`` rebuilds it, with the
setting on and the counts of section 13.1 required. One stage follows the
detailed route: each net that the level's settings list loses its wires
and is routed again alone, with the same antenna cure and the same check
that no cell changed. It serves a net whose first route leaves a
default-width jog away from its pins, which the clock check fails; the
first route of ``clknet_leaf_8__00653_`` left one of 0.84 um, 1.2 um from
the gate clock pin that it serves. The level is released as 1.5 and keeps
revision 1's netlist, scan chains, ``ID`` and base-layer masks.

13.3 Sign-off
-------------

The second metal revision is signed off with
``signoff/gmelinite_rev1_metal2.toml``. It includes the locked limits of
the chip, names revision 1's patched design and synthesized netlist, and
reads release 1.4's constraint files, the mode files with the link-ring
bound of section 12.3 after them. Its ``[frozen]`` table starts from
release 1.4's final database and keeps what release 1.4's keeps, the grid
layers included. Its goals hold the cells added, removed, resized and
moved at 0 and the nets routed again at 242, within 10% of the trial's
220. It inherits revision 1's mutant score.

``make signoff_rev1_metal2`` runs the project's own checks after the
sign-off command. The clock check runs with the setting on, and its bad
cases, made from the level's own layout, add a gate output net and a net
that carries gates' clock pins, each set back to the default width. The
level's own checks are those of section 12.4, made against release 1.4:
``metal2_overflow`` gives the report FIFO block and the macro edges apart
from the clock channel, and ``metal2_cases`` runs the trunk stage with
release 1.4's counts. ``make metal2_compare`` gives each gated group's
insertion and sign-off's setup and hold of every timing end whose capture
or launch clock crosses a changed net, before and after. The level has pin
timing and ring chain tables of its own
(``doc/pin_timing_table_rev1_metal2.rst`` and
``doc/ring_chain_table_rev1_metal2.rst``).

A base-layer revision would instead have the tree stage hang each gate on
a net of gates and buffers only, as the present tree already does, and
give the rule to the gated subtrees when it builds them.

14 Revisions 2 and 3
====================

14.1 Change
-----------

Revision 2 is revision 1 with two faults of revisions 0 and 1 mended.

In revisions 0 and 1, either soft reset cleared the link FIFO's pointers on
both sides, asserted at once in both domains, so its assertion reached the
far domain at a time unrelated to that domain's clock. After a link reset,
pair issue, which decodes the FIFO's count every cycle and is not reset by
it, could capture a mix of two outcomes: a column lost and the rest of the
line padded off its pair phase, or a learning or dither count half old and
half new. After a core reset, the link receiver's drop count and line number
could likewise capture a mix. The second fault lay in the coincidence unit,
which compared line numbers modulo 16,384 alone, so that after 16,384 + k
dropped line starts a trailing hit could match a line 16,384 + k lines back.

Revision 2 resets and empties the FIFO as section 3.3 gives, and marks a
line accepted after 64 or more dropped line starts with a flag that the
coincidence unit reads (section 4.10). The RTL of revisions 0 and 1 stays as
it is, and revision 2's changes are patches under ``eco/rev2/``, applied to a
copy of revision 1's patched sources. The following table gives what the RTL
patch changes.

============================== ===============================================================
Module                         Change
============================== ===============================================================
gmel_clk_rst                   the core reset reaches the link domain through the capture
                               register ``fifo_core_seen`` and the synchronizer
                               ``u_fifo_wr_rst_sync``; the read side's reset synchronizer is
                               removed
gmel_link_fifo                 pointers reset by ``rst_n`` alone; the flush of section 3.3,
                               with the receiver's reset seen through ``u_wr_side_sync``; the
                               count reads zero while the FIFO flushes
gmel_pair                      a line cut where the flush begins; the line's distance flag
                               taken with its number; an idle flag to the receiver that the
                               flush clears
gmel_link_rx                   dropped line starts since the last accepted one, counted up to
                               64; the flag ``line_far`` held with ``line_num``
gmel_core                      the FIFO's resets and flush; line tags of 15 bits, flag above
                               number
gmel_chan, gmel_window,        line tags of 15 bits
gmel_cfar
gmel_coinc                     a flagged line invalidates every slot
gmel_regs                      revision 2 in bits 7:3 of ``ID``
============================== ===============================================================

Synthesis maps revision 2 into 37,064 cells with 9,662 registers, against
36,846 cells and 9,635 registers for revision 1 in the same report.

14.2 Layout
-----------

Revision 2 is laid out anew by the release's flow (sections 7 to 9) at
eight threads, from revision 2's synthesized netlist, so the outline, pad
ring, macro places and power grid are those of release 1.0. Its settings
folder (``flow/settings/rev2``) sets only the clock trunks: the tree stage
gives the trunk rule to every net that the clock check's walk through the
clock gates finds (section 13.1), from the three clock pads and the report
divider, before the first route. No net is routed again afterwards, so the
ECO and metal stages of sections 10, 12 and 13 have no part in it. The
folder also holds the macros' clock lead to 0.65 ns within 0.12 ns, where
the release holds 0.70 ns: its branch gives the release's macros 0.63 to
0.67 ns, and revision 2's 0.56 to 0.59 ns. By the arithmetic of
section 9.7 the read path then keeps lead + 0.79 ns, at least 1.32 ns, and
the macro inputs need up to 0.59 ns of hold delay.

Revision 2 has constraint files of its own (``constraints/rev2``). The
mission file is the release's, with a reason for the bound between the core
and link clocks that covers every path it bounds after the change. The shift
mode reads the release's file. Sign-off, the views and the pin tables read
the mode files of ``constraints/rev2/modes``, which add the metal
revisions' bound on the link-ring crossing (section 12.3) after the
layout's own in func and mbist. The layout times that pair, a scan path
from the lockup latch of chain 7 into a ring register, as one clock.

14.3 Sign-off
-------------

Revision 2 is signed off with ``signoff/gmelinite_rev2.toml``. It includes
the locked limits of the chip, names revision 2's patched design and
synthesized netlist, and reads its own layout and constraints. Its reset
crossing entries name the chip reset alone, and the core reset into the
capture register alone. With these entries, release 1.0's layout fails the
crossing check on the crossings into its two FIFO reset synchronizers
(``make rev2_crossing_case``), and ``make signoff_rev2`` runs that case
after the level's whole sign-off and its own checks.

Revision 2's layout make file (``flow/rev2.mk``) stays in the tree outside
the build, since revision 3 replaces the layout, and the README gives the
commit at which its targets run.

14.4 Revision 3
---------------

Revision 3 is revision 2 with one more fault mended. In revision 2 the
receiver clears its count of dropped line starts when it accepts a line, and
gives the distance flag to that line alone. A line that the receiver accepts
just before a link reset lands, and that the flush empties before pair issue
takes its first entry, is lost (interface specification, section 6.2) and
takes the flag with it. After 16,320 or more dropped starts ahead of such a
line, the next line accepted within 64 starts was compared with the last
line that entered the core by its 14-bit number alone, and a trailing hit
could match a leading hit 16,384 + D line starts back.

In revision 3 the receiver also gives each accepted line a toggle, held with
its number and flag until the next accepted line start. At the end of a
flush the receiver has been reset and takes no line until it sees the core
idle, which it cannot before that cycle, so its line tag is held, and pair
issue compares the toggle with that of the last line begun or found lost. A
difference shows a line that was accepted and never begun. Pair issue then
sets the flag on the next line that it begins when a lost line carried the
flag, when a lost line lay 64 or more starts after the last line begun, or
when the new line lies 65 or more starts after it. The second test is made
at each lost line, and each step between lost lines adds at most 64 starts,
so the count through several lost lines cannot wrap unseen. The flag thus
marks a line after 64 or more starts since the last line that entered the
core, dropped or lost (section 4.10). Before the first line after a core
reset, whose history is cleared anyway, no line is taken as lost.

The RTL of revisions 0 to 2 stays as it is, and revision 3's changes are
patches under ``eco/rev3/``, applied to a copy of revision 2's patched
sources. The following table gives what the RTL patch changes.

============================== ===============================================================
Module                         Change
============================== ===============================================================
gmel_link_rx                   the toggle ``line_toggle``, changed at each accepted line start
                               and held with ``line_num``
gmel_pair                      the end of a flush; a lost line found by the toggle; the
                               distance flag from the receiver's flag, the lost lines and
                               the gap in line numbers
gmel_core                      the toggle from the receiver to pair issue
gmel_regs                      revision 3 in bits 7:3 of ``ID``
============================== ===============================================================

Pair issue takes the receiver's line tag at a second point, the end of a
flush, which the synchronized receiver reset ends. The tag changes at the
fourth ``lnk_clk`` edge after that cycle at the earliest, and the mission file's
bound of one core period between the link and core domains covers the new
paths. Synthesis maps revision 3 into 37,160 cells with 9,667 registers,
against 37,064 cells and 9,662 registers for revision 2.

14.5 Layout of revision 3
-------------------------

Revision 3 is laid out anew by the release's flow at eight threads, from its
own synthesized netlist, with the settings of revision 2 in its own folder
(``flow/settings/rev3``). Its tree gives the macros a clock lead of 0.68 to
0.73 ns, inside the 0.65 ns within 0.12 ns that the folder holds. One route
ECO stage (``11_route_nets``) follows the detailed route. The clock gates
of report FIFO entries 14 and 15 stand in adjacent rows with their clock
pins 1.44 um apart, and the router joined them with a jog that left 0.96 um
of default-width Metal2 on the leaf clock net. Entry 14's gate moves three
sites west into fill, over entry 15's, and the net is routed again straight
on Metal2 at the trunk width. Revision 3's constraint files
(``constraints/rev3``) are revision 2's, with the reason of the link-core
bound naming the second sampling point.

14.6 Sign-off of revision 3
---------------------------

Revision 3 is signed off with ``signoff/gmelinite_rev3.toml``, which reads
revision 3's patched design, netlist, layout and mode files, and lists the
toggle as held data with the line's number and flag. Its reset crossing
entries are revision 2's. ``make signoff_rev3`` runs the whole sign-off, the
level's own checks and ``make rev3_crossing_case``, in which release 1.0's
layout fails those entries as in section 14.3.
