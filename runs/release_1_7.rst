.. ============================================================================
.. release_1_7.rst    Release 1.7 run from a clean clone
.. ============================================================================

=========================
Release 1.7 run
=========================

1 Run
=====

Release 1.7 is revision 3, laid out anew (run record "Revision 3"). A
clone of the repository at commit 374576d ran the following steps with an
empty build folder, an empty HOME and only ``PATH``, ``PYTHON_EXE``,
``PDK_ROOT`` and ``FLOW_HOME`` set, on a machine that held none of the
development build's files:

1. Side by side: ``make final_odb THREADS=4``, release 1.0's synthesis and
   layout, and ``make rev3_final_odb rev3_gds``, revision 1's, 2's and 3's
   patched copies and revision 3's synthesis, layout and final files
   (15 minutes, 21:57 to 22:12).
2. ``make drc_extra_rev3``, the kit's extra DRC rules on the level's GDS,
   at two jobs beside the rest.
3. ``make signoff_rev3``, the level's whole sign-off with every check of
   the project's own and the crossing case on release 1.0 (to 23:16).
4. ``make views_rev3 check_views_rev3``, then ``make pin_timing_rev3
   rev3_picture``.
5. ``signoff run signoff/gmelinite_rev3.toml --release``, the release
   bars.

No step was run again, and no commit was made to the clone.

2 Databases
===========

The following table gives the databases and GDS that the run built beside
those of the development build and, for release 1.0, its release.

============================ ======================== ==========================
File                         Recorded or development  Release run (374576d)
============================ ======================== ==========================
Release 1.0 ``final.odb``    710032053c6f...          710032053c6f...
Release 1.0 ``12_final``     227f4d929109...          227f4d929109...
Revision 3 ``11_route_nets`` b145e7f3af74...          b145e7f3af74...
Revision 3 ``12_final``      e0a60243bdbd...          e0a60243bdbd...
Revision 3 ``final.odb``     89d4e0f6b751...          89d4e0f6b751...
Revision 3 ``final.gds``     b6823b4ec34d...          b6823b4ec34d...
============================ ======================== ==========================

3 Sign-off
==========

Step 3 ended SIGNOFF OPEN with 30 checks passed and the mutant score open,
the record check passing 18 of 18 against the rows of the development
build's run at 0d1349f:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 69 s
   PASS  crossings    11 of 11 items passed, 226 s
   PASS  slack        60 of 60 items passed, 316 s
   PASS  gatesim      24 of 24 items passed, 1169 s
   PASS  ir           2 of 2 items passed, 1487 s
   OPEN  mutants      1 of 2 items passed, 2638 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   PASS  lvs          24 of 24 items passed, 2689 s
   PASS  rtl          7 of 7 items passed, 2823 s
   PASS  drc          3 of 3 items passed, 2871 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN gmelinite_rev3 (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, levels

The six survivors are mutants 6, 8, 11, 14, 21 and 27, those of every
earlier release with the same descriptions, and the pending row
``gmelinite_rev3:mutants:all`` lists them. Every check of the project's own
passed:

.. code-block:: text

   check_clock: 30 passed, 0 failed
   PASS trunk nets: 386 nets from the clk, lnk_clk, ring_clk pads to the last buffer level (clk 340, lnk_clk 27, ring_clk 16, rpt_div 3), 0 without clock_trunk
   PASS trunk width: 112720 um of trunk wire, tapers at pins up to 4.25 um (limit 5.0 um), 0 narrow stretches elsewhere or longer
   check_clock_cases: gate_clock_narrow fails as it must
   check_clock_cases: gate_output_narrow fails as it must
   check_clock_cases: link_trunk_narrow fails as it must
   scan_shift: 8 chains, 9667 flops, 2482 cycles at 50 ns, 10189 bits compared, 0 wrong
   xprop: 49982 samples of rpt_clk, rpt_sop and rpt_data, 8507 of ring_sout and ring_dout, 0 unknown
   check_em: PASS, 660767 items under half the LEF limit, worst ratio 0.4208
   rev3_crossing_case: release 1.0 fails as it must: fail unlisted/func: 4 crossings with no [[crossing]] entry, into u_fifo_wr_rst_sync and u_fifo_rd_rst_sync

The floorplan check passed 19 of 19. Setup is +1.610 ns, the link input
``lnk_dark[10]`` at the slow corner, against release 1.6's +1.357 ns. Hold
is +0.029 ns, the link input ``lnk_dark[6]`` as the scan input of an
address register of BIST engine 9 in shift at the fast corner (release
1.6: +0.073 ns); in func it is +0.063 ns. The core clock reaches its
registers 2.040 to 2.497 ns after the ``clk`` pad at the slow corner in
func, 2.021 to 2.679 ns in shift. Of the bounds between the link and core
domains, the tightest is the new one from the receiver's line number into
pair issue's ``lost_far``, +3.695 ns under its 8.5 ns at the slow corner.
Static IR drop is 0.67% on VDD and 0.76% on VSS at 120.92 mW.

4 Views and tables
==================

``make check_views_rev3`` in step 4 passed 88 of 89 items and failed on
the verdict alone, which it accepts only as PASS:

.. code-block:: text

   FAIL sign-off run: verdict OPEN, accepted PASS
   views_check: 1 failed

``make pin_timing_rev3`` wrote the pin timing and ring chain tables from
the sign-off run of step 3, and each states its verdict (OPEN); ``make
rev3_picture`` drew the layout picture. All three files in doc/ are those
of this run.

The release bars of step 5 gave SIGNOFF FAIL with 30 checks passed and the
mutant score failed alone, since nothing may be open under the bars; lock
passed 2 of 2 and record 18 of 18 (to 00:07):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2702 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2891 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL gmelinite_rev3 (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels

5 Extra DRC rules
=================

``make drc_extra_rev3`` ran the kit's deck with its extra rules turned on,
sign-off's DRC check alone, on the GDS that the level's sign-off judged
(b6823b4ec34d), in the release run's clone at two jobs beside the other
steps. The extra-rule step runs on one core, and sign-off stopped it at
its time-out:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 11685 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)
   SIGNOFF FAIL gmelinite_rev3_extra_drc (not signed off): 0 passed; failed: drc

The two items that passed compare the GDS with the database (no shape
missing, no cell differing); the deck's own rules gave no verdict. The
extra rules are therefore not judged for release 1.7. Release 1.6's GDS
passed them in 97 minutes on the machine of its run. ``flow/rev3.mk`` now
gives the copy of the configuration a patience of 9, which has not been
run.

6 Failed or not checked
=======================

* The level's mutant score stays open at 24 of 30.
* The kit's extra DRC rules were not judged on the release GDS (section
  5).
* CI on this machine took 39.9 minutes on a clean clone of d338485,
  beside the extra DRC run, and 36.9 minutes on one of 634c1c4 alone,
  against 20.9 minutes at 5abb0fb on the machine of the development build.
* Speed grade 2 was not laid out with the mend, so release 1.3 carries the
  coincidence faults of revisions 0 to 2.
