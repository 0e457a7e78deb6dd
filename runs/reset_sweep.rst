.. ============================================================================
.. reset_sweep.rst    Resets swept over the clock crossings
.. ============================================================================

====================================
Reset sweep over the clock crossings
====================================

1 Run
=====

``make ci_reset`` (``tests/unit/reset``, commit 9993cd1) built the sweep
bench with Verilator 5.046 and ran it for seeds 1 to 8, then ran the three
bad inputs. The bench holds the clock and reset unit, the ring node, the
register file, the link receiver and the link FIFO. Each seed draws the
three clock periods within the clock's setup uncertainty of nominal and
random phases. The clk period came out between 8.288 and 8.520 ns, lnk_clk
between 9.800 and 10.216 ns and ring_clk between 49.776 and 50.240 ns. Two
transfers are swept: a ring register write, from the request toggle until
the ring node takes the acknowledge, and a link line of 1 to 3 pixels, from
its first FIFO write until the write side sees the read pointer back. Five
reset sets are swept in turn, each at its minimum length: rst_n (200 ns),
the core reset, the link reset (8 cycles each), the two soft resets
together, and all three. Each point is one edge of the transfer's two
clocks for rst_n, and one edge of the soft reset's own clock otherwise. The
points run from the last edge before the request until two points in a row,
past the longest transfer seen, fall after its end. Every trial starts from
random register values, toggle phases and FIFO pointers. Assertions at the
ports check the following:

- No register write lands, and no acknowledge or read data leaves, from a
  reset state.
- No FIFO word is written, counted or taken across a reset.
- Every reset net falls and rises on the edge that the reset rules give.
- On the first edge allowed after each reset, a ring write and its
  read-back, or a link line read out of the FIFO, return the exact data.

The soft resets do not reach the ring handshake, so a write under them must
land.

Every seed passed, in about 0.5 s each and 20 s with the build. The
following table gives the points swept over the eight seeds, and how many of
them fell between the request and the end of the transfer.

=============== ====== ======== ======== ====== ======== ========
Reset set       Ring   A seed   During   FIFO   A seed   During
=============== ====== ======== ======== ====== ======== ========
rst_n           191    23-24    166      118    12-19    90
core            165    20-21    141      73     8-11     49
link            146    17-19    122      71     8-11     47
core and link   288    35-37    263      125    13-19    99
all three       190    23-24    166      123    13-20    96
Total           980             858      510             381
=============== ====== ======== ======== ====== ======== ========

Seed 3, whose swept line had three pixels, reported the following:

.. code-block:: text

   reset_tb: ring write, rst_n: 23 points, 1 before the request, 20 during, 2 after, window 21 edges
   reset_tb: FIFO words, rst_n: 17 points, 1 before the request, 14 during, 2 after, window 14 edges
   reset_tb: 199 reset points in 1183769 ns, errors 0

Each bad input stopped the sweep on the check it targets:

.. code-block:: text

   reset_tb: fault early_frame caught: first write after reset, register 04 is 0004, written 0005
   reset_tb: fault early_line caught: first line after reset, 0 of 4 words written and 0 read
   reset_tb: fault fifo_wr_reset caught: FIFO counts 6 words, 0 written since its reset

The first two faults start the first access one edge early, and their
failure shows that the edges the bench uses are the first ones allowed. The
third faults the bench's own wiring, leaving the FIFO write side out of the
soft resets. The bench also passed in the four-state simulator of
``tools/`` for seeds 1 and 2, and failed there on each of the three faults.
That run is outside the make rule.

2 Not covered
=============

- Lines or frames that start while a domain is in reset (interface
  specification, section 9.2). Each swept transfer starts before its
  reset.
- Ring reads, table access, and soft resets requested through ``CMD``. The
  bench pulses the reset requests of the clock and reset unit directly, and
  it holds the record boundary high, so a core reset never waits.
- Pair issue. The bench's core side pops at once, and it drops a cut line
  instead of padding it.
- Metastability. The RTL runs with zero delay, and no two clock edges
  coincide, so a synchronizer always takes the new value on its first edge.
- Test mode and frequencies beyond the setup uncertainty. The documents give
  nominal frequencies only.
- The end of the ring handshake, which is read from the ring node's internal
  pending flag.
