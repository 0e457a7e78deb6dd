.. ============================================================================
.. g2_layout.rst    Speed grade 2 synthesis, layout runs and sign-off
.. ============================================================================

=====================================================
Run record: speed grade 2, synthesis to sign-off
=====================================================

1 Synthesis
===========

The patched RTL of revision 1 was synthesized with the grade's functional
constraints as its target (``make g2_synth``). The following table gives
the counts beside revision 1's synthesis at 8.511 ns.

=========================== ============== ==============
Figure                      Revision 1     Grade 2
=========================== ============== ==============
Cells                       36,846         36,916
Standard cells              36,763         36,833
Buffers                     1,707          1,611
Logic cells                 35,054         35,220
Standard-cell area (um2)    718,412 (1.0)  720,741
Worst slack, plain report   -1.198 ns      -1.338 ns
=========================== ============== ==============

The plain report times ideal clocks with wires by fanout, before any
repair, and reads slower than the layout: at 8.511 ns the release met its
clock by 1.4 ns after routing with the same kind of figure. Timing was
judged at placement and after the tree. The area is 0.3% above the
release's, under the 1.1% at which the outline rule would step the core
up, so the rule gives release 1.0's side of 2,116.80 um too (floorplan
stage: derived 2,129.16 um, on the grid 2,116.80 um). No area recovery was
needed: the routed layout takes 52.66%, under the ceiling of 53.0%.

2 Layout runs
=============

Each run that decided something is a row of ``runs/runs.csv``. The
following table gives them in order, with the flow's own final figures
(extracted, slow corner for setup, every mode) and the cell area of the
placed standard cells.

===================== ============ ========== ========== ============ =============================================
Run                   Setup (ns)   Hold (ns)  Cells      Area (um2)   Decision
===================== ============ ========== ========== ============ =============================================
``g2_first``          -0.021       +0.074     47,650     966,589      divider beside its mux kept; trees to fix
``g2_trees_held``     +0.381       +0.011     44,202     962,002      trees from their roots, held from repair
``g2_third``          -0.005       +0.039     46,102     972,624      the grade's layout (release 1.2)
``g2_route_margin``   +0.022       +0.056     46,344     974,449      sign-off missed SRAM reads; taken back
``g2_route_eco``      -0.005       +0.039     46,102     972,624      nothing to size; left out
``g2_pad_registers``  -0.107       +0.061     45,829     970,570      worse; taken out
===================== ============ ========== ========== ============ =============================================

The trial ``g2_trees_held`` met setup with the most margin, but in it the
link mux's test clock hung on the ``clk`` pad's own net, which took the
core insertion to 3.151 ns, and a tie cell's net was built into a tree that
broke the slew limit on SRAM mask pins. Without both, ``g2_third`` lost
the margin on the link inputs (run record of the grade's structures,
section 3). Every layout stage of the grade repeats exactly at its thread
count of 8: ``g2_third`` and its rebuilds in another folder and from a
clean clone gave ``final.odb`` 409153fcc2b9 and ``12_final.odb``
09cb1b089c84.

3 Sign-off
==========

The grade's third whole run (``make signoff_g2`` on ``g2_third``) ended as
follows, before the link input's setup was listed as open:

.. code-block:: text

   FAIL  slack        58 of 60 items passed, 185 s
           fail setup/func/slow_1p08V_125C: -0.01186 ns (at least 0), lnk_dark[11] to
             u_core/u_link_rx/dark_q[11]$_DFF_PN0_/D; 1 of 20918 endpoints miss, by 0.01186 ns in all
   PASS  frozen       4 of 4 items passed, 268 s
   PASS  power        5 of 5 items passed, 490 s
   PASS  gatesim      24 of 24 items passed, 541 s
   PASS  ir           2 of 2 items passed, 801 s
   PASS  rtl          7 of 7 items passed, 1450 s
   PASS  drc          3 of 3 items passed, 1533 s
   PASS  lvs          24 of 24 items passed, 1880 s
   SIGNOFF FAIL gmelinite_g2 (not signed off): 29 passed; failed: slack; open: mutants

The project's own checks of that run passed: the clock check 30 of 30
(core insertion 1.097 to 2.739 ns at the slow corner, 2.749 ns in shift),
the floorplan check 20 of 20 (utilization 52.66%, standard cells 972,624
of at most 987,666 um2), the scan shift of 9,635 flops (10,157 bits, 0
wrong), the four-state run and electromigration (worst 0.597 of the
allowed half limit). Power on the workload at the grade's rates is
144.01 mW, 1.20 times release 1.0's 120.22 mW, and the static drop 0.89%.

The mutant draw of the grade gives the verdicts of revision 1's release
run for all 52 mutants, one for one, 24 of 30 caught.

4 Not checked
=============

* The grade's runs were to pass on the RTL and on both netlists within
  40 s together. They pass, but the sign-off bench check took 41.3 s (25.8 s
  of RTL simulation) and its gate-level check 541 s for the twelve runs on
  each netlist from four starts, so that aim is missed. The netlist runs
  take 87 to 96 s of CPU time a start (run record of the grade's bench).
* The kit's extra DRC rules are recorded with release 1.2.
