.. ============================================================================
.. g2_link_window.rst    Grade 2 link capture delay and its timing
.. ============================================================================

=========================================
Run record: speed grade 2, link window
=========================================

1 Cause
=======

Release 1.2 left the grade's link input ``lnk_dark[11]`` to
``u_core/u_link_rx/dark_q[11]`` at -0.012 ns of setup in func and mbist at
the slow corner, one endpoint of 20,918. In scan shift the 25 link inputs
are clocked ports against ``clk`` with a least input delay of 0 ns, while
their capture registers take ``clk`` across the core through the test input
of ``u_lnk_mux``. Hold repair therefore gives each input four to seven
delay cells, which func then pays for in setup against a capture clock that
comes from the ``lnk_clk`` pad beside the data (run record of the grade's
structures, section 3).

The layout tool's hold repair also pads every end that has setup to spare
("keeps in hand"), so any setup that a change gives the link inputs is
taken back in delay cells unless the repair is told to keep it. This is
why release 1.2's tree stage read the link inputs at +0.004 ns of setup
with +0.157 ns of hold in shift, far above the 0.05 ns hold margin.

The fix delays the functional branch of the link clock, from the
``lnk_clk`` pad to input A0 of ``u_lnk_mux``, by a chain of clock buffers
(design specification, section 11.8), and gives the link capture pins a
setup margin of their own while the flow repairs.

2 Paths before the change
=========================

The following table gives sign-off's figures of the 25 link capture
registers in the release 1.2 run (commit dfd0c36), worst end first.

=============================== ========== ============================== ==============
Check                           Corner     Worst ends                     Slack (ns)
=============================== ========== ============================== ==============
Setup, func and mbist           slow       ``dark_q[11]``, ``dark_q[2]``  -0.012, +0.038
Hold, func and mbist            fast       ``scat_q[0]``, ``dark_q[6]``   +0.402, +0.415
Hold, func and mbist            typical    ``scat_q[0]``, ``dark_q[6]``   +0.627, +0.655
Hold, shift                     fast       ``scat_q[0]``, ``dark_q[6]``   +0.086, +0.099
Hold, shift                     typical    ``scat_q[0]``, ``dark_q[6]``   +0.159, +0.186
SRAM read setup, func           slow       ``u_chan[1]/u_stats/dout[13]`` +0.286
=============================== ========== ============================== ==============

The diagnostic hold-demand session of release 1.2 had read the functional
hold of ``scat_q[4]`` at +0.463 ns and the failing setup at +0.295 ns. It
read one of the kit's two pad libraries of each corner by a pattern that
matched both, and the kit's standard cells where sign-off reads the layout
platform's. With sign-off's own files it agrees within 0.008 ns on all 25
ends (run record of the hold demand sessions against sign-off). D was
therefore derived from sign-off's tables above, not from the session.

3 Trials
========

3.1 Trial A: capture delay, link margin, link and ring trunks
--------------------------------------------------------------

The tree stage measured the mean clock arrival of the 25 registers at the
slow corner and added ``sg13g2_buf_4`` cells ahead of A0 until D was within
0.08 ns of 0.30 ns:

.. code-block:: text

   link_delay: 1 buffers, 0.126 ns at the slow corner
   link_delay: 2 buffers, 0.247 ns at the slow corner
   link_delay: 2 buffers ahead of u_core/u_clk_rst/u_lnk_mux/u_cell/A0, capture clock 0.247 ns
     later at the slow corner, 0.107 ns at the fast corner (from 1.635 and 0.747 ns over 25 registers)

A first run gave the capture pins lnk_clk's setup uncertainty plus
0.13 ns, release 1.2's estimate error. Its tree stage read the link inputs
at +0.133 ns with that margin taken off, so the hold repair had padded them
back to the margin. Since repair on global routes reads them kinder than
sign-off, that margin would leave about nothing at sign-off, and the margin
was raised to 0.30 ns (0.13 ns of estimate error, the +0.15 ns aim and
0.02 ns of final timing error) before any routing.

Trial A then routed clean and went through sign-off's timing. On the routed
layout D reads 0.261 ns at the slow corner, 0.163 ns typical and 0.110 ns
fast, and sign-off's hold of the 25 ends fell by 1.05 times that.

======================================== ============== ============== ==============
Figure (sign-off, ns)                    Release 1.2    Trial A        Release 1.3
======================================== ============== ============== ==============
Link setup, func and mbist, slow         -0.012         +0.326         +0.227
Link hold, func and mbist, fast          +0.402         +0.293         +0.322
Link hold, func and mbist, typical       +0.627         +0.452         +0.506
Link hold, shift, fast                   +0.086         +0.089         +0.117
SRAM read setup, slow                    +0.286         +0.275         +0.290
Worst hold, every mode and corner        +0.034         +0.032         +0.018
======================================== ============== ============== ==============

Decision: the link window was open, but the SRAM reads ended 0.011 ns
below release 1.2, the report divider's mux had been left out of the trunk
walk (four report clock trunk nets at default width), and the link setup
rows still stood in ``signoff/pending``, which sign-off fails once a path
meets. Trial A was not released. With D in place, repair on global routes
read the link inputs at +0.391 ns with the margin taken off, about 0.07 ns
kinder than sign-off, so the 0.30 ns margin covers the aim and that error.

3.2 Trial B: report clock trunks, SRAM read margin, final timing
-----------------------------------------------------------------

Trial B added ``u_rpt_mux`` to the trunk walk of the tree stage and of the
clock check (248 trunk nets), gave the 640 SRAM read registers 0.06 ns of
setup uncertainty above clk's while the flow repairs (the stage's own
timing had read them 0.043 to 0.060 ns kinder than sign-off on trial A),
and removed the two link setup rows from ``signoff/pending``. Its global
routes read +0.072 ns of setup with both margins on and +0.072 ns of hold.
Its final timing, which now agrees with sign-off (section 4), read the link
inputs at +0.227 ns, their functional hold at +0.323 ns, shift hold at
+0.118 ns and the SRAM reads at +0.287 ns. Decision: released as 1.3.

4 Final timing against sign-off
===============================

The flow's final stage times the grade on the kit's Liberty and the layout
tool's own extraction. On trial A it read the link inputs' setup up to
0.087 ns below sign-off and the SRAM reads up to 0.060 ns above it, 76 of
135 compared slacks more than 0.02 ns away. Timing the same layout on
sign-off's Liberty left it 0.114 ns away, and the layout tool's extraction
of the final DEF 0.121 ns away, while sign-off's own parasitics brought it
within 0.009 ns. The difference was thus the extraction: sign-off extracts
the final database with OpenROAD. The grade's final timing
(``make g2_final_timing``) now does the same with the kit's nominal rules,
scales the capacitance by 1.12 and 0.88 at the slow and fast corners, and
times the layout on sign-off's Liberty. On trial A it read all 135 slacks
within 0.009 ns. ``make final_correlation`` compares it with the grade's
last whole sign-off run after every such run and fails above 0.02 ns; its
three bad cases fail in CI.

The following table gives the five worst link inputs and SRAM read paths of
release 1.3, final timing against sign-off, at the slow corner in func.

============================================ ============ ============ ==========
End                                          Sign-off     Final        Difference
============================================ ============ ============ ==========
``u_link_rx/dark_q[9]``                      +0.227       +0.227       +0.000
``u_link_rx/lval_q``                         +0.257       +0.257       +0.000
``u_link_rx/dark_q[10]``                     +0.265       +0.265       +0.000
``u_link_rx/dark_q[2]``                      +0.309       +0.307       -0.001
``u_link_rx/dark_q[6]``                      +0.345       +0.345       +0.000
``u_chan[1]/u_stats/dout[13]``               +0.290       +0.287       -0.003
``u_chan[1]/u_stats/dout[17]``               +0.298       +0.293       -0.005
``u_chan[1]/u_stats/dout[0]``                +0.302       +0.298       -0.004
``u_chan[1]/u_stats/dout[2]``                +0.306       +0.302       -0.004
``u_chan[1]/u_stats/dout[8]``                +0.314       +0.309       -0.004
============================================ ============ ============ ==========

Over all 135 compared slacks (setup at the slow corner and hold at the fast
corner of the 25 link ends in func, mbist and shift, and the five worst
SRAM reads in func and mbist) the largest difference was 0.005 ns:

.. code-block:: text

   final_correlation: 135 slacks, largest difference 0.005 ns, 0 over 0.020 ns

5 Structures that D must not move
=================================

The crossings between ``lnk_clk`` and the other clocks are bounded with the
clock latency ignored, and the link FIFO, the link reset synchronizers and
the lockup latch of scan chain 7 have both ends under D. The following
table gives sign-off's worst slack of each group in func.

=================================== ============ ================ ================
Group (end)                         Check        Release 1.2 (ns) Release 1.3 (ns)
=================================== ============ ================ ================
Link FIFO (``rd_count[4]``)         setup, slow  +1.223           +1.577
Link FIFO (``mem[7][11]``)          hold, fast   +0.152           +0.154
Link FIFO (``rd_count[2]``)         recovery     +3.980           +3.915
Link FIFO (``rd_bin[1]``)           removal      +0.801           +0.840
Link reset synchronizers            setup, slow  +4.252           +4.572
Link reset synchronizers            hold, fast   +0.167           +0.139
Link reset synchronizers            recovery     +2.375           +2.211
Link reset synchronizers            removal      +0.928           +0.940
Ring register after chain 7 latch   hold, fast   +0.189           +0.191
=================================== ============ ================ ================

Sign-off keeps the worst path of each end only, and at the scan input of
``u_core/u_ring/read_shift[4]`` that is the ring chain's own path, not the
lockup latch's, whose bound of 7.0 ns with the latency ignored is checked
by sign-off's constrained and exceptions checks.

Sign-off's crossings check (10 of 10 items), its constrained and exceptions
checks and its clock and electrical checks (slew on every clock net) pass
in the release 1.3 run. The clock check's port-register spread and clock
slew items pass as in release 1.2, the spread at 0.133 ns in func and
0.418 ns in shift at the slow corner (0.118 and 0.414 ns before, limits
0.20 and 1.00 ns) and the worst clock slew at 1.330 ns, at the ``clk``
pad's input (limit 2.50 ns). Its insertion from the ``clk`` pad is
2.756 ns at the slow corner in func and 2.761 ns in shift (clock check 30 of 30, with 248 trunk nets and none without the rule).

6 Not checked, or missed
========================

* The final timing agrees with sign-off only where it reads the same
  extraction; the flow's repair still runs on estimates, and the margins
  of section 3 stand in for the difference.
* D is the mean of the early and late clock arrivals at the 25 registers,
  and any count of buffers within 0.08 ns of 0.30 ns is taken. Two buffers
  gave 0.247 ns on estimates, 0.053 ns short of the aim and inside the
  tolerance.
* No crosstalk analysis of the D chain or the trunks was run.
* The grade's pin timing tables (``make pin_timing_g2``) were written from
  the release 1.3 run after it. Against the 4.5 ns input budget the link
  inputs need 3.61 ns of setup at the pins at the slow corner, of the
  3.83 ns that 8.333 ns leaves.
