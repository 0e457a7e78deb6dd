.. ============================================================================
.. views_shift_reset.rst    Views check of the grade's shift-mode reset bound
.. ============================================================================

=====================================================
Run record: views check, shift-mode chip reset bound
=====================================================

1 Item
======

Speed grade 2's hand-off views are read back by ``make check_views_g2``. The
netlist, sign-off's parasitics and the committed constraints of each mode
are timed at each corner, and the worst setup and hold slack must agree
with the grade's sign-off run within 0.010 ns. In the release 1.2 run the
check failed the setup of shift mode at all three corners (Release 1.2
run, section 4). The worst path of that mode is the chip reset's bound of
7.0 ns, from ``rst_n`` to the recovery check of
``u_core/u_clk_rst/u_fifo_rd_rst_sync/sync_q2``, and the views read it 15 to
37 ps below sign-off.

Every figure below is read on the release 1.2 grade's sign-off run, layout
of commit dfd0c36, and on views built from that layout. The views were
rebuilt at commit d05bc45 (before) and at commit e2f075a (after), with
the layout stages held as built and two threads.

2 Reports
=========

Sign-off's session reads the platform's standard-cell Liberty, its own
copies of the SRAM Liberty (which differ from the platform's only in the
unit of one ``max_capacitance``), the pad Liberty of the kit, the database
and the parasitics. It propagates every clock, times on-chip variation and
takes the constraints as committed. The views' session reads the same
libraries, the views' netlist and parasitics, and the same constraints. The
following excerpts give the worst path at the slow corner, sign-off's
report of the mode first.

.. code-block:: text

   sign-off, timing/shift/slow_1p08V_125C/setup.rpt
        2  244.0250    1.0000    0.0000    0.0000 ^ rst_n (in)
        3  338.8440    0.9553    0.3651    0.3651 ^ u_pad_rst_n/u_cell/p2c (sg13g2_IOPadIn)
        8  140.1631    0.2373    0.5414    3.9872 ^ signal_tree_2_0_96_buffer/X (sg13g2_buf_4)
        1    8.7213    0.0789    0.2855    4.2727 ^ _54903_/X (sg13g2_and2_1)
        2   58.6075    0.0653    0.1555    4.4282 ^ load_slew7453/X (sg13g2_buf_8)
                                           4.7724   data arrival time
                                 7.0000    7.0000   max_delay
                                -0.2076    6.7924   library recovery time
                                           2.0199   slack (MET)

   views at d05bc45, before the fix
        1  244.0250    1.0000    0.0000    0.0000 ^ rst_n (in)
        3  338.8441    0.9581    0.3657    0.3657 ^ u_pad_rst_n/u_cell/p2c (sg13g2_IOPadIn)
        8  140.1631    0.2371    0.5416    3.9899 ^ signal_tree_2_0_96_buffer/X (sg13g2_buf_4)
        1    8.7213    0.0817    0.3186    4.3085 ^ _54903_/X (sg13g2_and2_1)
        2   58.6075    0.0653    0.1572    4.4657 ^ load_slew7453/X (sg13g2_buf_8)
                                           4.8098   data arrival time
                                 7.0000    7.0000   max_delay
                                -0.2076    6.7924   library recovery time
                                           1.9827   slack (MET)

   views at e2f075a, after the fix
        1    8.7213    0.0789    0.2854    4.2753 ^ _54903_/X (sg13g2_and2_1)
                                           4.7749   data arrival time
                                           2.0176   slack (MET)

The input delay (0 ns, clock latency ignored), the bound, the recovery time
and so the required time are the same, and every stage up to the AND gate
agrees within 0.8 ps. The gate ``_54903_`` alone is 33.1 ps slower in the
views, on the same load (8.72 fF) and the same input slew. Both of its
inputs carry the chip reset, ``A`` from the core reset tree and ``B`` from
the link reset mux (``u_core/u_clk_rst/u_lnk_rst_mux``), which test mode
also drives from ``rst_n``. The same gate is 21.1 ps slower at the typical corner
and 14.8 ps at the fast corner, of 24.4 and 15.2 ps in all.

3 Cause
=======

The layout tool's timer, by default, times the inputs of a gate that carry
one signal as switching together and adds delay for it (31.6 ps before the
late derate of 1.05 at the slow corner). Sign-off's timer takes each input
alone. The worst slacks of func and mbist, and hold in every mode, read
the same with this modelling on and off. The views themselves are right,
since OpenROAD, sign-off's own timer, reading the same netlist, parasitics
and constraints gives sign-off's slacks to 0.1 ps.

4 Fix
=====

The sessions that write the timing models and those that read the views
back now source the timer settings of the layout tool, which turn this
modelling off (Tools of the flow, section 7). A layout tool without it
takes none. The setting applies to any gate of any layout, not to this
path alone. The models of all three corners came out byte for byte as
before, because the functional mode holds ``test_mode`` at 0 and no model
arc passes a gate with two copies of one signal.

The following table gives the worst setup slack of shift mode in ns.

====== ========== ============= ============= ============ ============
Corner Sign-off   Views before  Views after   Difference   Difference
                                              before       after
====== ========== ============= ============= ============ ============
slow   2.0199     1.9827        2.0176        -0.0373      -0.0024
typ    3.9207     3.8963        3.9186        -0.0244      -0.0021
fast   4.9815     4.9663        4.9816        -0.0152      +0.0001
====== ========== ============= ============= ============ ============

Hold of shift mode is 0.2094, 0.1094 and 0.0334 ns before and after,
against sign-off's 0.2088, 0.1090 and 0.0335 ns. The 2.4 ps that remain at
the slow corner are spread over the stages of the reset tree, 0.8 ps at
most each, from the layout tool's own slews (0.9581 against 0.9553 ns at
the pad cell's output). The views' netlist leaves out the bond pad, so
``rst_n`` shows a fanout of 1 against 2, on the same capacitance, which
OpenROAD's reading shows to be of no effect.

After the fix ``make check_views_g2`` passed 87 of 89 items, every timing
and model item among them.

5 Bad inputs
============

All 14 cases of bad views still fail as they must. The
case that raises the shift mode's hold uncertainty could not be made for
the grade before, since it looked for the release's shift constraints at
``constraints/gmel_shift.sdc``. It now takes the mode's file from make and
fails on that file and on shift hold at every corner (hold 0.109, 0.009
and -0.067 ns against 0.209, 0.109 and 0.034 ns).

The check with the timer settings left empty fails the three shift items
again with the figures of the "before" column. With a settings file that
does not exist, all nine timing sessions stop and the check fails 17
items.

6 Not checked
=============

The copy of the grade's sign-off folder that these runs read carries a
``report.json`` with the verdict FAIL, where the release record gives OPEN,
and it judged a GDS of digest 7a9177fa, not the layout's 97013eb3.
The check therefore fails two items on the sign-off run, the verdict and
the GDS, where the release run failed the verdict alone. The database
digest, the parasitics and the timing reports agree with the release
record's figures, and no item of timing reads the GDS.

The views of release 1.0 and revision 1 were not rebuilt or checked with
the setting, and no run timed a layout of the grade other than that of
commit dfd0c36.
