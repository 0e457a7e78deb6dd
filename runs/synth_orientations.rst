.. ============================================================================
.. synth_orientations.rst    Synthesis at each orientation count
.. ============================================================================

====================================
Synthesis at each orientation count
====================================

1 Runs
======

``ORIENTATIONS`` is set to the value whose synthesized standard-cell count,
pads and macros aside, comes nearest 31,000, a tie going to fewer
orientations (design specification, section 1.1). The whole chip was
synthesized with ``make synth`` at commit 455357c, first at four
orientations. That count lay above 31,000, so three and two followed, and
five was added to show the step per orientation. Every run used the slow
corner (1.08 V, 125 C), the functional mode constraints and four threads,
with registers kept by name, and took 8 to 10 s.

The following table gives the counts. Standard cells exclude the 73 pads
and 10 macros, and the area is that of the standard cells alone.

============ ========== ============= ========= ========= ============ ===========
Orientations Standard   Without       Buffers   Registers Area (um2)   From 31,000
             cells      buffers, ties
============ ========== ============= ========= ========= ============ ===========
2            36,642     34,838        1,802     9,589     717,733      +5,642
3            39,370     37,546        1,822     9,821     752,243      +8,370
4            41,510     39,757        1,751     9,973     778,204      +10,510
5            42,970     41,183        1,785     10,085    796,474      +11,970
============ ========== ============= ========= ========= ============ ===========

Two orientations are nearest, but no accepted value comes within 10% of
31,000: each orientation adds 1,500 to 2,700 cells for both channels, far
less than the rest of the chip, and at two orientations the chip is still
18% above the planned size. The rule of the design specification cannot
bring the chip to its planned size, so the function is left whole and
``ORIENTATIONS`` stays at the planned 4 (41,510 standard cells, 34% above
31,000). Two orientations would give up the diagonal kernels, which the
filters need for scratches at 45 and 135 degrees, for a count that still
misses the plan. Flip-flops take
470,000 um2 of the 718,000 um2 (9,589 of ``sg13g2_dfrbpq_1``, 49 um2 each),
so the size follows the register count more than the filters. The area
estimate of the floorplan is to be redone from this netlist.

Sign-off elaborates the RTL at its own defaults, so the default of the
``ORIENTATIONS`` parameter of ``gmel_chip`` and the synthesis default are
both 4, and the ``ID`` register reads 0x6D04.

2 Timing at the slow corner
===========================

The synthesis estimate of the layout (wires, clock tree and port buffers)
meets the 8.511 ns clock at every count, by 0.04 ns at two orientations
and by 0.007 to 0.04 ns at the others, since synthesis trades spare time
for area. The log lines of each run are kept in
``tools/logs/synth_orientations.txt``.

The plain timing report, with ideal clocks and wire loads by fan-out alone,
is more pessimistic. The following table lists its worst path of each kind
at two orientations.

================================== =============================================== ==========
Path                               Endpoint                                        Slack (ns)
================================== =============================================== ==========
Whitening product, noise floor     ``u_chan[1]/u_noise/product_high_6[21]``        -1.273
Partial sum, matched filter        ``u_chan[0]/u_mfilt/g_orient[1].part_q[1][12]`` -0.575
CFAR running sum (7.36 ns)         ``u_chan[1]/u_cfar/right_sum[15]``              +0.667
Line buffer read (6.75 ns to data) ``u_chan[1]/u_lbuf_odd/dout[0]``                +1.292
Link input                         ``u_link_rx/lval_q``                            +3.781
Link to core, bounded to 8.5 ns    ``u_link_fifo/rd_count[4]``                     +3.360
Ring to core, bounded to 8.5 ns    ``u_regs/ctrl_run``                             +3.511
Report output, 7.5 ns budget       ``rpt_data[0]``                                 +4.992
================================== =============================================== ==========

All endpoints lie under ``u_core``. The total negative slack of that report
is -16.07 ns, in 39 endpoints: 29 in the noise floor (whitening product,
difference and statistics), 9 in the filter sums and one in the flat-field
product. At four orientations it is -1.445 ns and -22.43 ns, and the CFAR sum
has 0.172 ns. The CFAR recurrence is one 16-bit add and subtract of
registered cells and closes with margin. The macro read path is the
macro's own 6.75 ns from ``A_CLK`` to ``A_DOUT`` with nothing after it, so
its margin depends on clocking the macros ahead of the capture registers.

The core, link and ring reset nets (up to 6,727 loads on one net) are left
unbuffered for the layout, and their recovery paths read far out of reach
in this report until the tree is built.

3 Checks
========

``make equivalence`` proved the netlist of two orientations equal to the RTL
in 17 s, the reference included (exit 0, with x of the RTL held fixed).
The early sign-off check (``make early``) passed ``constrained``, ``sdc``
and ``exceptions`` in all three modes and at all three corners, with
57,264 timed endpoints, on a copy of the sign-off configuration that adds
the I/O cells' Liberty to each corner. Without it the pads have no timing
view and no clock reaches a register.

Hold is not timed in synthesis, the clocks are ideal, and no parasitics
were extracted, so none of these slacks is a sign-off figure.
