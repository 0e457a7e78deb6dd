.. ============================================================================
.. releases.rst    Releases of the die and their figures
.. ============================================================================

=====================================
gmelinite-dfp Release Notes
=====================================

1 Releases
==========

gmelinite-dfp is a two-channel dark-field defect detection processor on IHP
SG13G2. It has been released at seven levels of one die: revision 0
(release 1.0), revision 1 as a change to the routed layout of release 1.0
(release 1.1), speed grade 2 of revision 1 (releases 1.2 and 1.3), the
metal revision of revision 1 (release 1.4), its second metal revision
(release 1.5), revision 2, laid out anew (release 1.6), revision 3, laid
out anew (release 1.7), and revision 3 and speed grade 2 laid out again
with the power grid stage mended (releases 1.8 and 1.9). Releases 1.0 to
1.7 were each built and judged from a clean clone in a release run of its
own, whose run record gives every step; releases 1.8 and 1.9 were built
and judged in a work tree at their commit with an empty build folder (run
record "Pad vias"). No release is signed off, since the sign-off
command signs off only a SIGNOFF PASS.

From release 1.6 on, the make files of revision 1's ECO and of both metal
revisions (releases 1.1, 1.4 and 1.5) are no longer included in the build,
so their targets in sections 3.4, 6.4 and 7.4 run at commit 424c5bd.
Releases 1.0 to 1.5 carry two faults that revision 2 mends (section 8).
From release 1.7 on, revision 2's layout make file is no longer included
either, so its layout, sign-off, views and picture targets in section 8.4
run at commit 14b11bc. Releases 1.0 to 1.6 carry the coincidence fault
after a line lost to a link reset that revision 3 mends (section 9).
Releases 1.0 to 1.7 carry 24 supply via arrays inside the core supply
pads that break the kit's TopVia1 and TopVia2 rules (section 10); releases
1.8 and 1.9 are revision 3 and speed grade 2 laid out again without them.

The RTL is frozen at commit 7948210, where the sizing rule set
``ORIENTATIONS`` to 2 (design specification, sections 1.1 and 7.6).
Revision 1 and the levels built on it change it only by patches of their
own.

The whole sign-off runs leave out the kit's extra DRC rules, as their
configurations do for a design of this size. Each release ran them on its
own GDS, and the figures are given in its section.

2 Release 1.0
=============

2.1 Release run
---------------

Release 1.0 is revision 0 of the die, at commit ca50158. **Release 1.0 is
not signed off.** Its release run built the routed, filled and sealed chip
at two orientations from a clean clone with an empty HOME (run record
"Release 1.0 run"). ``make signoff`` gave SIGNOFF OPEN with 30 checks
passed and the mutant score open. The release bars, which accept no
pending row, gave SIGNOFF FAIL, and the mutant score is their one failed
check.

Timing in every mode and corner, DRC, LVS, the rtl check, the gate-level
bench, both goals (line cycles and die area), IR drop, the grid and every
check of the project's own passed. One miss remains in the pending list of
sign-off: the mutant score (24 of 30, 26 needed), with each survivor's
reason. The layout databases of the release run are byte for byte those of
the fifth whole sign-off run (commit a252b2e, run record "Fifth whole
sign-off run, routed chip"), which gave the same figures.

The kit's extra DRC rules were run on their own on the release GDS and
passed with 0 errors (run record "Release 1.0 run", section 5).

2.2 Targets and results
-----------------------

The following table gives the specification's targets and what has been
measured, with the run and commit that gave each figure.

.. list-table::
   :header-rows: 1
   :widths: 16 26 40 18

   * - Target
     - Limit
     - Measured
     - Run, commit
   * - Core clock, setup
     - 117.5 MHz (8.511 ns), every mode and corner
     - +1.398 ns worst, extracted, 5% OCV
     - ``release_1_0``, ca50158
   * - Hold
     - 50 ps uncertainty, every mode and corner
     - +0.085 ns worst
     - ``release_1_0``, ca50158
   * - Throughput
     - 1,024 core cycles a line
     - ``FIGURE line_cycles 1024``
     - ``release_1_0`` bench, ca50158
   * - Standard cells
     - the count from 2 to 6 orientations nearest 31,000 (ceiling 62,000)
     - 36,698 at two orientations
     - ``release_1_0``, ca50158
   * - Die area
     - at most 8,080,148 um2
     - 8,080,147 um2 (core 2,116.80 um, die 2,842.56 um)
     - ``release_1_0``, ca50158
   * - Utilization
     - 53% square core
     - 52.4% routed
     - ``release_1_0``, ca50158
   * - Core clock insertion delay
     - under 3.5 ns from the pad, slow corner
     - 2.48 ns (2.66 ns in shift)
     - ``release_1_0``, ca50158
   * - Clock trunks
     - double width from every clock pad to the last buffer level
     - missed: 145 trunk nets at the default width, 45,018 um of wire.
       The walk of the clock check finds 52 (the 48 of the clock trunk
       record, 33 of ``lnk_clk``, 13 of ``ring_clk`` and 2 of ``clk``,
       and 4 of the report clock's branch), 19,098 um, which release 1.4
       mends in revision 1; the walk through the clock gates finds 93
       more below the 27 gates and on the report clock, which release 1.5
       mends
     - ``make check_clock_frozen`` and ``make trunk_probe``, run record
       "Trunk nets below the clock gates"
   * - Static IR drop
     - 1.6% at peak power
     - 0.74% at 120.22 mW
     - ``release_1_0``, ca50158
   * - Electromigration
     - half the LEF DC limit at 1.25 x peak
     - worst 0.513 of the allowed half limit
     - ``release_1_0``, ca50158
   * - Signal layers
     - Metal1 to Metal5
     - 0 signal shapes above Metal5; the 73 port shapes above it lie on
       their bond pads (floorplan check)
     - ``release_1_0``, ca50158
   * - TopMetal2 spacing (TM2.bR)
     - 5 um beside wide lines
     - 0 supply wire pairs closer
     - ``release_1_0``, ca50158
   * - DRC
     - clean, with fill and seal ring
     - 0 markers
     - ``release_1_0``, ca50158
   * - LVS
     - clean
     - clean
     - ``release_1_0``, ca50158
   * - Scan
     - 8 chains, shift on the final netlist
     - 9,615 flops, 10,161 bits shifted, 0 wrong
     - ``release_1_0``, ca50158
   * - Memory BIST
     - passes in simulation on the final netlist
     - passes on RTL and on both netlists with SRAM faults injected;
       STATUS names exactly the faulty macros of each BIST run, five and
       then all ten (0x0FFD)
     - ``release_1_0``, ca50158
   * - Mutants
     - 26 of 30, and 14 of 20 in control logic
     - 24 of 30 (open), 16 of 20
     - ``release_1_0``, ca50158

Power on the workload is 120.22 mW at the typical corner, of which the pads
take 13.46 mW (run record "Workload power by group and unit", whose tables
the release run regenerated unchanged).

.. figure:: layout.png
   :width: 480px

   The routed chip (2,842.56 um die): macro columns of the two channels on
   the west, bitmaps on the south, the keep-out in the northeast corner.
   Drawn by ``make doc_picture`` from the routed layout of the flow.

2.3 Content
-----------

Release 1.0 holds the following.

- Interface and design specifications, integration notes and the design
  review record (doc/), with the review's findings F1 to F8 and their
  cover.
- Bit-exact reference model (model/) and its tests (tests/model/).
- The whole RTL at full size (rtl/), with SRAM, clock-gate, synchronizer,
  clock-mux and pad wrappers, and the project's SRAM simulation models with
  fault injection (tb/models/).
- Top-level testbench of twelve runs (tb/), with vectors from the model
  (tests/cases/). Bench and coverage pass. The BIST length and the first
  ``rpt_clk`` edge after ``rst_n`` are checked to the cycle.
- Unit benches, among them a sweep of every reset over each cycle of the
  ring handshake and the link FIFO pointer transfer (tests/unit/reset/).
- Constraints for the func, shift and mbist modes (constraints/), with the
  crossings listed by scheme in the sign-off configuration.
- Synthesis, equivalence of the synthesized and placed netlists with the
  RTL, and early sign-off of the placed design.
- Layout from floorplan to a filled, sealed GDS (flow/) on the outline that
  the netlist of two orientations gives: pad ring, macro columns, power
  grid with the keep-out ring, scan swap and eight stitched chains, clock
  trees with the SRAM branch ahead of its registers and a double-width
  trunk, routing on Metal1 to Metal5, antenna repair, fill.
- The project's own checks: floorplan (with signal layers), clock, scan
  shift, four-state and electromigration. Each is seen to fail on its bad
  inputs.
- Hand-off views by ``make views`` (GDS, LEF, Liberty per corner in
  sessions of their own, netlists with and without supply pins, SPEF per
  corner, SDC per mode, pad list, scan chains), read back by ``make
  check_views``. Pin timing at the slow and fast corners (``make
  pin_timing``) and power by group and unit (``make power_groups``) are
  each held to the sign-off run.
- RTL freeze at commit 7948210, with the frozen netlist's cell area and the
  outline it gives (design specification, section 7.6).
- ``make tools_check`` holds the installation check of the design tools,
  and only tools/ names them.

The integration notes give the chip integrator's data and, in section 11,
the known limits.

2.4 Hand-off and targets
------------------------

The hand-off is built by make from the database that sign-off judged and is
not committed. The following table gives its targets.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Builds
   * - ``make signoff``
     - synthesis, layout to a filled and sealed GDS, the whole sign-off run
       and the project's own checks
   * - ``make views``
     - in ``build/gmelinite/views/``: GDS with seal ring and fill, LEF with
       pins on the bond pads and the keep-out as an obstruction, Liberty at
       the slow, typical and fast corners, netlists with and without supply
       pins, SPEF per corner, SDC of the func, shift and mbist modes, pad
       list, scan chains
   * - ``make check_views``
     - reads every view back against the interface pins and the sign-off
       run; accepts only SIGNOFF PASS
   * - ``make doc_tables pin_timing power_groups``
     - the pad list, supply currents, scan chains, pin timing and power
       tables of the documents

The other targets of release 1.0 are ``make synth``, ``make place``
(floorplan to detailed placement), ``make equivalence``, ``make early``,
``make check_floorplan``, ``make scan_sim``, ``make xprop`` and ``make
check_em``. ``make signoff`` rebuilds every stage from a clean checkout and
runs the whole sign-off with the project's own checks. After it, ``make
views check_views`` builds and reads back the hand-off views, ``make
doc_tables pin_timing power_groups`` regenerates the documents' tables from
the sign-off run, and ``make doc_picture power_grid_picture`` draws the
layout and grid pictures.

3 Release 1.1
=============

3.1 Release run
---------------

Release 1.1 is revision 1 at commit 9bd3068. Revision 1 gives channel 1
its own CFAR factor and minimum response under ``CTRL.split`` and reads
0x6D0A in ``ID`` (interface specification, sections 6.1 and 6.4). It is
made as an ECO on release 1.0's routed database, with its RTL, model and
bench changes as patches under eco/rev1/ and its own sign-off
configuration (design specification, section 10).

**Release 1.1 is not signed off.** Its release run from a clone with an
empty build folder and an empty HOME (run record "Release 1.1 run") rebuilt
release 1.0 with databases byte for byte the release's and SIGNOFF OPEN.
It gave revision 1 SIGNOFF OPEN with 31 checks passed and the mutant score
open (24 of 30, 26 needed). The release bars on revision 1 gave SIGNOFF
FAIL, with 31 checks passed and the mutant score as the one failed check.

The kit's extra DRC rules were run on their own on revision 1's GDS of the
release run and passed, 3 of 3 items (run record "Release 1.1 run",
section 6).

3.2 Targets and results
-----------------------

The following table gives revision 1's figures where they differ from
release 1.0's, from its release run (``release_1_1``, commit 9bd3068). The
other targets of release 1.0's table were met by revision 1 in the same
run: line cycles, die area and utilization with release 1.0's figures,
clock insertion at 2.49 ns (2.67 ns in shift, against 2.48 and 2.66 ns),
signal layers and TopMetal2 spacing (floorplan check), DRC with 0 markers,
LVS and memory BIST. Both releases stand side by side in the run record
"Revision 1 ECO", section 6.

.. list-table::
   :header-rows: 1
   :widths: 16 26 40 18

   * - Target
     - Limit
     - Revision 1
     - Run, commit
   * - Core clock, setup
     - 8.511 ns, every mode and corner
     - +1.395 ns worst
     - ``release_1_1``, 9bd3068
   * - Hold
     - 50 ps uncertainty, every mode and corner
     - +0.083 ns worst
     - ``release_1_1``, 9bd3068
   * - Standard cells
     - as above
     - 36,816 synthesized (patched RTL)
     - ``release_1_1``, 9bd3068
   * - Static IR drop
     - 1.6% at peak power
     - 0.74% at 120.40 mW
     - ``release_1_1``, 9bd3068
   * - Electromigration
     - half the LEF DC limit at 1.25 x peak
     - worst 0.513 of the allowed half limit
     - ``release_1_1``, 9bd3068
   * - Scan
     - 8 chains, shift on the final netlist
     - 9,635 flops, chain 7 of 1,221, 10,413 bits shifted, 0 wrong
     - ``release_1_1``, 9bd3068
   * - Clock trunks
     - double width from every clock pad to the last buffer level
     - missed: the same 145 trunk nets as release 1.0 at the default
       width (52 found by the clock check's walk and 93 below the clock
       gates and on the report clock), as the ECO left the trees alone
     - ``make check_clock_frozen`` and ``make trunk_probe``, run record
       "Trunk nets below the clock gates"
   * - ECO: cells moved
     - 0
     - 0
     - ``release_1_1``, 9bd3068
   * - ECO: cells added, removed, nets routed again
     - 602, 335, 1,443 (trial run + 10%)
     - 547, 304, 1,311
     - ``release_1_1``, 9bd3068
   * - Equivalence
     - final netlist equal to the patched netlist
     - 6 of 6 items
     - ``release_1_1``, 9bd3068
   * - Mutants
     - 26 of 30, and 14 of 20 in control logic
     - 24 of 30 (open), 16 of 20; no survivor in the changed code
     - ``release_1_1``, 9bd3068

In revision 1, 66 of the ECO's 448 cells found no free site within 12 rows
of their spots and lie up to 276 um away (run record "Revision 1 ECO").

3.3 Content
-----------

Revision 1 is made as an ECO (eco/rev1/, flow/eco_*, design specification,
section 10). Patches of the RTL, model and bench are applied to a copy, the
patched RTL is synthesized with the frozen settings, and scripted ECO
stages run on the routed release database, each saving its database. The
patched bench checks split, both pairs, mid-line retunes of each channel
with the other channel's records unchanged, ``ID`` 0x6D0A and the new
registers, and passes the release 1.0 vectors unchanged. Its eight bad runs
fail. The ECO's frozen table, goals, sign-off run, views and review rows (E1
to E3 and C1 to C3 in the design review record) are in place.

3.4 Hand-off and targets
------------------------

The hand-off of revision 1 is built by make and is not committed. The
following table gives its targets.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Builds
   * - ``make signoff_rev1``
     - release 1.0's layout, the patched copy and its synthesis, the ECO
       stages, the final files and the whole sign-off of revision 1 with
       the project's own checks
   * - ``make views_rev1``
     - the views of section 10 of the integration notes in
       ``build/rev1/views/``
   * - ``make check_views_rev1``
     - reads them back against the interface pins and revision 1's sign-off
       run; accepts only SIGNOFF PASS

Revision 1 has further targets of its own: ``make rev1_sources`` (the
patched copy in ``build/rev1/src`` and its design description), ``make
rev1_model``, ``make rev1_vectors`` and ``make rev1_bad`` (its model tests,
the release runs within its runs, and its bad runs), ``make eco_rev1`` (the
release layout, the patched synthesis, the ECO stages and the final files
in ``build/rev1/``), ``make eco_frozen`` (the frozen table's exceptions),
``make eco_cases`` (the repair stage's bad case), and ``make eco_compare
eco_picture`` (the tables and picture of its run record).

4 Release 1.2
=============

4.1 Release run
---------------

Release 1.2 is speed grade 2 at commit dfd0c36. Speed grade 2 is revision 1
built again for a 141.0 MHz core and a 120 MHz link on release 1.0's die,
pads and core, with constraints, settings, vectors and a sign-off
configuration of its own (design specification, section 11).

**Release 1.2 is not signed off.** Its release run from a clean clone with
an empty HOME (run record "Release 1.2 run") took each step after the last:
``make signoff``, ``make signoff_rev1``, ``make signoff_g2``, the release
bars on the grade, and the grade's views. It rebuilt release 1.0 and
revision 1 with databases byte for byte their releases' (SIGNOFF OPEN with
30 and 31 checks passed), and built the grade with the databases and GDS of
its development run. ``make signoff_g2`` gave SIGNOFF OPEN with 29 checks
passed, open the mutant score and the setup of one link input, and every
check of the project's own passed at the grade's figures. The release bars
on the grade gave SIGNOFF FAIL with 30 checks passed, failed on those two
items.

``make check_views_g2`` read the grade's views back and failed 4 of 89
items: the verdict, and the shift-mode setup of the chip reset's 7.0 ns
bound, which the views' flat session reads 0.015 to 0.037 ns below
sign-off. The cause was found later in the layout tool's timer, which added
delay to a gate whose two inputs both carry the chip reset. With that
modelling off, the views read sign-off's slacks within 0.0024 ns and pass
every timing item of the check (run record "Views check, shift-mode chip
reset bound").

The kit's extra DRC rules passed on the grade's GDS of that digest, 3 of 3
items (run record "Release 1.2 run", section 5).

4.2 Content
-----------

Speed grade 2 (grade2/, constraints/g2/, flow/settings/g2/, design
specification, section 11) holds the generator's vectors at the grade's
periods under test names of their own, and the grade's constraints with
every crossing bounded to 7.0 ns. It holds synthesis and layout of the
patched copy on release 1.0's outline with the report divider beside its
mux, reset and scan enable built as buffer trees, a re-derived SRAM lead and
a utilization ceiling in the floorplan check. The whole sign-off run,
views, and review rows G1 to G5 and R1 to R12 are in place.

4.3 Hand-off and targets
------------------------

The hand-off of the grade is built by make and is not committed. The
following table gives its targets.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Builds
   * - ``make signoff_g2``
     - release 1.0's layout at its own thread count, the patched copy with
       the grade's vectors, the grade's synthesis and layout and its whole
       sign-off with the project's own checks
   * - ``make views_g2``
     - the views of section 10 of the integration notes in
       ``build/g2/views/``
   * - ``make check_views_g2``
     - reads them back against the interface pins and the grade's sign-off
       run; accepts only SIGNOFF PASS
   * - ``make drc_extra_g2``
     - the kit's extra DRC rules on the grade's GDS

Speed grade 2 has further targets of its own: ``make g2_sources`` (the
grade's copy, vectors and design description in ``build/g2``), ``make
g2_vectors``, ``make g2_bench`` and ``make g2_bad`` (the release's and
revision 1's vectors unchanged, the grade's runs through the sign-off bench
check, and its bad runs), ``make g2_synth`` and ``make g2_STAGE`` for every
layout stage and own check (for example ``g2_place``, ``g2_final_odb``,
``g2_check_clock``), ``make g2_picture``, and ``make g2_final_timing`` and
``make g2_final_correlation``. The last two extract the final database as
sign-off extracts it, time it on sign-off's Liberty and compare it with the
grade's last whole sign-off run within 0.02 ns, which the grade's sign-off
also runs. ``make demand_correlation`` holds the hold demand sessions of the
25 link capture registers to the grade's sign-off tables within 0.02 ns (run
record "Hold demand sessions against sign-off").

Every grade target passes ``GRADE=g2``, which adds the settings of
flow/settings/g2/ over the release's, and the grade's own constraints,
build folder and sign-off configuration. The grade's clock check holds the
trunks of ``clk``, ``lnk_clk`` and ``ring_clk`` to the trunk rule, and its
sign-off also runs ``make check_clock_cases``, which must see the check
fail on a copy of the layout with one link clock trunk net at the default
width. ``make check_clock_frozen`` runs the same check on the final layouts
of release 1.0 and revision 1 and keeps its logs (run record "Clock trunks
from every clock pad").

The flow's own final stage still times on the kit's Liberty and the layout
tool's extraction, up to 0.087 ns away from sign-off on the link inputs.
The grade's final timing (``make g2_final_timing``) is the figure to read.

5 Release 1.3
=============

5.1 Release run
---------------

Release 1.3 is speed grade 2 at commit 555773f. **Release 1.3 is not
signed off.** Its release run from a clean clone with an empty build folder
and an empty HOME (run record "Release 1.3 run") ran ``make signoff_g2``,
then ``make eco_rev1``, ``make views_g2 check_views_g2`` and the release
bars on the grade. It rebuilt release 1.0 and revision 1 with databases byte
for byte their releases', and the grade with the databases and GDS of its
development run. ``make signoff_g2`` gave SIGNOFF OPEN with 30 checks
passed, open the mutant score alone, and every check of the project's own
passed, the clock check with every clock pad's trunk and the final timing
within 0.005 ns of sign-off among them. The release bars on the grade gave
SIGNOFF FAIL with 31 checks passed, failed on the mutant score alone.
``make check_views_g2`` failed the verdict alone, 88 of 89 items passing.
The kit's extra DRC rules passed on the grade's GDS of that digest, 3 of 3
items (run record "Release 1.3 run", section 5).

Release 1.3 closes its link inputs' setup at its cause, with a delay of the
functional link clock (+0.227 ns at sign-off, where release 1.2 had -0.012
ns). The functional branch of the link clock is delayed by two clock
buffers ahead of its mux (0.26 ns at the slow corner), so every link
register captures later in func and mbist while scan shift, which demands
their hold delay, keeps its capture clock (design specification, section
11.8, and run record "Speed grade 2, link window"). The figures before and
after are in the grade's targets table below.

5.2 Targets and results
-----------------------

The following table gives speed grade 2's figures against the grade's
targets, from the release run of release 1.3 (``release_1_3``, commit
555773f).

.. list-table::
   :header-rows: 1
   :widths: 16 26 40 18

   * - Target
     - Limit
     - Speed grade 2
     - Run, commit
   * - Core clock, setup
     - 141.0 MHz (7.092 ns), every mode and corner
     - +0.227 ns worst, the link input ``lnk_dark[9]`` at 8.333 ns; +1.233
       ns typical, +1.786 ns shift
     - ``release_1_3``, 555773f
   * - Link inputs, setup
     - +0.15 ns aim, func and mbist, slow corner
     - +0.227 ns worst of 25 (release 1.2: -0.012 ns)
     - ``release_1_3``, 555773f
   * - Link inputs, functional hold
     - at least +0.10 ns, fast corner
     - +0.322 ns (typical +0.506 ns); shift +0.117 ns
     - ``release_1_3``, 555773f
   * - SRAM read paths
     - no worse than release 1.2 (+0.286 ns)
     - +0.290 ns worst, slow corner
     - ``release_1_3``, 555773f
   * - Hold
     - 50 ps uncertainty, every mode and corner
     - +0.018 ns worst (release 1.2: +0.034 ns)
     - ``release_1_3``, 555773f
   * - Final timing against sign-off
     - within 0.02 ns, link inputs and SRAM reads
     - 0.005 ns at most over 135 slacks (``make final_correlation``)
     - ``release_1_3``, 555773f
   * - Throughput
     - 1,024 core cycles a line at the grade's rates
     - ``FIGURE line_cycles 1024`` (link at 7.085 ns)
     - ``release_1_3`` bench, 555773f
   * - Standard cells
     - ceiling 62,000
     - 36,886 synthesized, 46,041 placed
     - ``release_1_3``, 555773f
   * - Die area
     - at most 8,080,148 um2
     - 8,080,147 um2, release 1.0's die, pads and core (frozen table 4 of
       4)
     - ``release_1_3``, 555773f
   * - Utilization
     - at most 53.0% routed (987,666 um2 of standard cells)
     - 52.66%, 972,557 um2
     - ``release_1_3``, 555773f
   * - Core clock insertion
     - under 3.5 ns from the ``clk`` pad, slow corner
     - 2.756 ns (2.761 ns in shift)
     - ``release_1_3``, 555773f
   * - Clock trunks
     - double width from every clock pad to the last buffer level
     - missed: the clock check's walk finds 248 trunk nets (clk 210,
       lnk_clk 28, ring_clk 10), 0 without the rule (clock check 30 of
       30); the walk through the clock gates finds 119 more at the default
       width (26,520 um) below the 27 gates and on the report clock, a
       weakness of the grade that is not mended (review row T9)
     - ``release_1_3``, 555773f; ``make trunk_probe``, run record "Trunk
       nets below the clock gates"
   * - Crossings
     - every crossing and asynchronous input within 7.0 ns, ``lnk_clk`` to
       ``ring_clk`` included
     - bounded; exceptions 3 of 3, constrained 26 of 26
     - ``release_1_3``, 555773f
   * - Static IR drop
     - 1.6% at peak power
     - 0.89% at 143.98 mW
     - ``release_1_3``, 555773f
   * - Electromigration
     - half the LEF DC limit at 1.25 x peak
     - worst 0.593 of the allowed half limit
     - ``release_1_3``, 555773f
   * - Signal layers, TM2.bR
     - Metal1 to Metal5; 5 um beside wide lines
     - 0 signal shapes above Metal5; 0 supply pairs closer
     - ``release_1_3``, 555773f
   * - DRC, LVS
     - clean with fill and seal ring
     - 0 markers (3 of 3); clean (24 of 24)
     - ``release_1_3``, 555773f
   * - Extra DRC rules
     - clean
     - 3 of 3 items passed on the release GDS (c5596c71d484), 130 minutes
     - ``drc_extra_g2``, 555773f
   * - Scan
     - 8 chains, shift on the final netlist
     - 9,635 flops, 10,157 bits shifted, 0 wrong
     - ``release_1_3``, 555773f
   * - Memory BIST
     - passes in simulation on the final netlist
     - passes on RTL and both netlists (gate-level 24 of 24)
     - ``release_1_3``, 555773f
   * - Mutants
     - 26 of 30
     - 24 of 30 (open), the draw and survivors of revision 1
     - ``release_1_3``, 555773f

.. figure:: layout_g2.png
   :width: 480px

   Speed grade 2, routed on release 1.0's die. Drawn by ``make
   g2_picture``.

5.3 Content
-----------

The grade's link window (design specification, section 11.8) holds the
functional link clock delayed by two clock buffers ahead of its mux, and
the trunk rule from every clock pad through the test clock muxes in the tree
stage and the clock check. It holds repair margins of the link inputs and
SRAM reads of their own, a final timing that agrees with sign-off within
0.005 ns, a hold-demand session on sign-off's Liberty, views that time the
shift-mode reset as sign-off does, and the early BIST bad runs with a
message each. Review rows L1 to L4 and V1 to V8 are in place. Release 1.3
has the targets of release 1.2 (section 4.3).

6 Release 1.4
=============

6.1 Release run
---------------

Release 1.4 is the metal revision of revision 1 at commit ed826f9. It
routes the 52 clock trunk nets that releases 1.0 and 1.1 left at the
default width under the double-width rule, by a metal-only ECO on revision
1's routed database that moves no cell, and bounds the link-ring crossing
in its own constraints (design specification, section 12).

**Release 1.4 is not signed off.** Its release run from a clean clone with
an empty build folder and an empty HOME (run record "Release 1.4 run")
built release 1.0, revision 1 and speed grade 2 with databases byte for
byte their releases', and the metal revision with the databases and GDS of
its trial. At commit e628ac6 ``make signoff_rev1_metal`` gave SIGNOFF OPEN
with 30 checks passed and the mutant score open, with every check of the
project's own passing, and the release bars gave SIGNOFF FAIL with 31
checks passed, failed on the mutant score alone. ``make
check_views_rev1_metal`` then found the views timed without the link-ring
bound. Commit ed826f9 gives the views and pin tables the metal revision's
own mode files, and in the same clone the views were built again and read
back: 88 of 89 items pass, and the verdict alone fails. A first release run
at b5070c2 had failed one own check on a make rule (run record "Release 1.4
run"). The kit's extra DRC rules passed, 3 of 3 items, on the GDS of the
same digest (ec705db25ef5), run in the first release run's clone (run
record "Release 1.4 run", section 5).

The metal revision changes only the wires of the 52 trunk nets and of 63
neighbouring nets that the router moved for them, two of them in the clock
channel between the macro columns (run record "Metal revision of revision
1", with its generated tables before and after). No end missed, so no net
needed mending by routing. The part reads revision 1's ``ID`` (0x6D0A),
since the design has no metal-programmable revision bits, and is told apart
by its marking alone.

6.2 Targets and results
-----------------------

The following table gives the metal revision's figures against revision
1's standard, from the release run of release 1.4 (``release_1_4``, commit
e628ac6). Revision 1's figure stands beside each where it moved.

.. list-table::
   :header-rows: 1
   :widths: 16 26 40 18

   * - Target
     - Limit
     - Metal revision (revision 1)
     - Run, commit
   * - Clock trunks
     - double width from every clock pad to the last buffer level
     - missed: the clock check's walk finds 282 trunk nets (clk 236,
       lnk_clk 33, ring_clk 13), 0 without the rule, tapers up to 4.25 um
       (clock check 30 of 30), 52 nets routed again; the walk through the
       clock gates finds 93 more at the default width (25,920 um) below
       the 27 gates and on the report clock, which release 1.5 mends
     - ``release_1_4``, e628ac6; ``make trunk_probe``, run record "Trunk
       nets below the clock gates"
   * - Core clock, setup
     - 8.511 ns, every mode and corner
     - +1.457 ns worst, the link inputs (+1.395 ns)
     - ``release_1_4``, e628ac6
   * - Hold
     - 50 ps uncertainty, every mode and corner
     - +0.070 ns worst, ``row_learned[2]`` of channel 0's window (+0.083
       ns)
     - ``release_1_4``, e628ac6
   * - Shift hold, link and ring trees to and from the core
     - met at the fast and typical corners
     - +0.136 ns worst into the core (+0.101 ns), +0.107 ns worst from the
       core (+0.159 ns)
     - ``release_1_4``, e628ac6
   * - Core clock insertion
     - under 3.5 ns from the ``clk`` pad, slow corner
     - 2.505 ns (2.655 ns in shift)
     - ``release_1_4``, e628ac6
   * - Link and ring tree insertion
     - reported before and after
     - +0.033 to +0.056 ns on the mean, func and shift (run record "Metal
       revision of revision 1", section 4)
     - ``release_1_4``, e628ac6
   * - Crossings
     - every crossing bounded, ``lnk_clk`` to ``ring_clk`` included
     - 8.5 ns bound, +7.156 ns; exceptions 3 of 3, constrained 26 of 26,
       crossings 10 of 10
     - ``release_1_4``, e628ac6
   * - Frozen layout
     - ports, netlist, clock tree, placement, base layers, pins, pin order,
       outline and the grid's layers kept
     - 12 of 12 items; GDS masks outside Metal1 to Metal5 and their vias
       unchanged, 30 layers (``make metal_masks``)
     - ``release_1_4``, e628ac6
   * - ECO goals
     - cells added, removed, resized, moved 0; nets routed again 126 (trial
       + 10%)
     - 0, 0, 0, 0; 115
     - ``release_1_4``, e628ac6
   * - Global-route overflow
     - reported
     - 3 congestion markers, 2 in the clock channel, with every net routed
       again (revision 1: 3, 3)
     - ``make metal_overflow``, e628ac6
   * - Equivalence, rtl
     - final netlist equal to the patched netlist and RTL
     - 6 of 6, 7 of 7
     - ``release_1_4``, e628ac6
   * - Static IR drop
     - 1.6% at peak power
     - 0.74% at 120.41 mW
     - ``release_1_4``, e628ac6
   * - Electromigration
     - half the LEF DC limit at 1.25 x peak
     - worst 0.513 of the allowed half limit
     - ``release_1_4``, e628ac6
   * - Signal layers, TM2.bR
     - Metal1 to Metal5; 5 um beside wide lines
     - 0 signal shapes above Metal5; 0 supply pairs closer
     - ``release_1_4``, e628ac6
   * - DRC, LVS, antennas
     - clean with fill and seal ring
     - 0 markers (3 of 3); clean; 0 antenna violations, one metal bridge
     - ``release_1_4``, e628ac6
   * - Extra DRC rules
     - clean
     - 3 of 3 items passed on the release GDS (ec705db25ef5), 136 minutes
     - ``drc_extra_rev1_metal``, b5070c2 (the same GDS)
   * - Scan
     - 8 chains, shift on the final netlist
     - 9,635 flops, 10,413 bits shifted, 0 wrong
     - ``release_1_4``, e628ac6
   * - Memory BIST
     - passes in simulation on the final netlist
     - gate-level 24 of 24
     - ``release_1_4``, e628ac6
   * - Mutants
     - 26 of 30
     - 24 of 30 (open), the draw and survivors of revision 1
     - ``release_1_4``, e628ac6

.. figure:: ../runs/rev1_metal_trunks.png
   :width: 480px

   Release 1.4 with the 52 clock trunk nets that the metal revision routed
   again under the double-width rule (``lnk_clk``, ``ring_clk`` and ``clk``
   each in a colour). Drawn by ``make metal_picture``.

6.3 Content
-----------

The metal revision of revision 1 (flow/metal_*, design specification,
section 12) holds the 52 trunk nets without the rule, found by the clock
check's own walk and routed again under it on revision 1's routed database
with no cell changed, and the link-ring crossing bounded in its own
constraints. It holds its sign-off configuration with the frozen table, the
grid's layers and the ECO's goals, and reports of the global-route
overflow, the rerouted nets and the GDS masks. Each own check is seen to
fail on its bad case. Its pin timing and ring chain tables, and review rows
M1 to M8 and W1 to W9, are in place.

6.4 Hand-off and targets
------------------------

The hand-off of the metal revision is built by make and is not committed.
The following table gives its targets.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Builds
   * - ``make eco_rev1_metal``
     - release 1.0's layout, revision 1's ECO, the metal revision's stages
       and its final files in ``build/rev1_metal/``
   * - ``make signoff_rev1_metal``
     - all of that, revision 1's final database, and the whole sign-off of
       the metal revision with the project's own checks
   * - ``make views_rev1_metal``
     - the views of section 10 of the integration notes in
       ``build/rev1_metal/views/``
   * - ``make check_views_rev1_metal``
     - reads them back against the interface pins and the metal revision's
       sign-off run; accepts only SIGNOFF PASS
   * - ``make pin_timing_rev1_metal``
     - the metal revision's pin timing and ring chain tables in doc/
   * - ``make drc_extra_rev1_metal``
     - the kit's extra DRC rules on the metal revision's GDS
   * - ``make metal_picture``
     - the picture of the rerouted trunk nets
   * - ``make metal_overflow metal_reroutes metal_masks metal_cases``
     - the global-route overflow, the rerouted nets, the GDS masks against
       revision 1's and the bad cases of these checks
   * - ``make metal_compare``
     - the tables before and after, from revision 1's and the metal
       revision's whole sign-off runs

The metal revision's stages run at four threads, as revision 1's layout
does, and start from revision 1's routed database as ``make eco_rev1``
rebuilds it.

7 Release 1.5
=============

7.1 Release run
---------------

Release 1.5 is the second metal revision of revision 1 at commit 803042f.
It routes the 93 trunk nets that release 1.4 left at the default width,
below the 27 clock gates and on the report clock, under the double-width
rule, by a metal-only ECO on release 1.4's routed database that moves no
cell (design specification, section 13). The walk through the clock gates
that found them also probed releases 1.0, 1.1 and 1.3 (run record "Trunk
nets below the clock gates"), and each release's Clock trunks row above
gives what it found.

**Release 1.5 is not signed off.** Its release run from a clean clone
with an empty build folder and an empty HOME (run record "Release 1.5
run") built release 1.0, revision 1, speed grade 2 and release 1.4 with
databases byte for byte their releases'. ``make signoff_rev1_metal2`` gave
SIGNOFF OPEN with 30 checks passed and the mutant score open, with every
check of the project's own passing, and the release bars gave SIGNOFF FAIL
with 31 checks passed, failed on the mutant score alone (lock 2 of 2,
record 18 of 18).
``make check_views_rev1_metal2`` passed 88 of 89 items, the verdict alone
failing. The kit's extra DRC rules passed, 3 of 3 items, on the release
GDS (d012e64a37b5) in the release run's clone.

The second metal revision changes only the wires of the 93 trunk nets and
of 127 neighbouring nets that the router moved for them, ten of them in
the clock channel between the macro columns (run record "Second metal
revision of revision 1", with its generated tables before and after). The
gated groups capture up to 0.037 ns later, and the chip's worst hold fell
from +0.070 to +0.045 ns; every end meets hold, so no net needed mending
by routing. The part reads revision 1's ``ID`` (0x6D0A) and is told apart
by its marking alone.

7.2 Targets and results
-----------------------

The following table gives the second metal revision's figures against
release 1.4's, from the release run of release 1.5 (``release_1_5``,
commit 803042f). Release 1.4's figure stands beside each where it moved.

.. list-table::
   :header-rows: 1
   :widths: 16 26 40 18

   * - Target
     - Limit
     - Second metal revision (release 1.4)
     - Run, commit
   * - Clock trunks
     - double width from every clock pad to the last buffer level
     - 375 trunk nets with the walk through the clock gates (clk 324,
       lnk_clk 33, ring_clk 13, rpt_div 5), 0 without the rule, tapers up
       to 4.25 um (clock check 30 of 30); 93 nets routed again
     - ``release_1_5``, 803042f
   * - Core clock, setup
     - 8.511 ns, every mode and corner
     - +1.457 ns worst, the link inputs
     - ``release_1_5``, 803042f
   * - Hold
     - 50 ps uncertainty, every mode and corner
     - +0.045 ns worst, a scan input of the BIST gate's group (+0.070 ns)
     - ``release_1_5``, 803042f
   * - Hold and setup of the ends on the changed clock nets
     - met at the fast and typical corners, every mode
     - hold +0.045 ns fast, +0.132 ns typical (+0.079, +0.171 ns); setup
       +3.202 ns (+3.207 ns)
     - ``release_1_5``, 803042f
   * - Core clock insertion
     - under 3.5 ns from the ``clk`` pad, slow corner
     - 2.517 ns (2.505 ns), 2.653 ns in shift
     - ``release_1_5``, 803042f
   * - Gated groups' insertion
     - reported before and after
     - -0.003 to +0.030 ns on the mean at the slow corner (run record
       "Second metal revision of revision 1", section 3)
     - ``release_1_5``, 803042f
   * - Report clock at the pins
     - ``rpt_data`` changes after ``rpt_clk``, within the report budgets
     - ``rpt_data`` earliest 0.24 ns after ``rpt_clk`` at the fast corner
       (0.25 ns), latest 2.93 ns at the slow corner (2.93 ns); ``rpt_sop``
       0.27 and 2.82 ns (0.27, 2.82 ns); port budgets met (sdc 34 of 34)
     - ``make pin_timing_rev1_metal2``, 803042f
   * - Crossings
     - every crossing bounded, ``lnk_clk`` to ``ring_clk`` included
     - 8.5 ns bound, +7.156 ns; exceptions 3 of 3, constrained 26 of 26,
       crossings 10 of 10
     - ``release_1_5``, 803042f
   * - Frozen layout
     - release 1.4's ports, netlist, clock tree, placement, base layers,
       pins, pin order, outline and grid layers kept
     - 12 of 12 items; GDS masks outside Metal1 to Metal5 and their vias
       unchanged, 30 layers (``make metal2_masks``)
     - ``release_1_5``, 803042f
   * - ECO goals
     - cells added, removed, resized, moved 0; nets routed again 242
       (trial + 10%)
     - 0, 0, 0, 0; 220
     - ``release_1_5``, 803042f
   * - Global-route overflow
     - reported
     - 5 congestion markers with every net routed again, 3 in the clock
       channel, 1 at the macro edges, 0 in the report FIFO block (release
       1.4: 3, 2, 1, 0)
     - ``make metal2_overflow``, 803042f
   * - Equivalence, rtl
     - final netlist equal to the patched netlist and RTL
     - 6 of 6, 7 of 7
     - ``release_1_5``, 803042f
   * - Static IR drop
     - 1.6% at peak power
     - 0.74% at 120.41 mW
     - ``release_1_5``, 803042f
   * - Electromigration
     - half the LEF DC limit at 1.25 x peak
     - worst 0.513 of the allowed half limit
     - ``release_1_5``, 803042f
   * - DRC, LVS, antennas
     - clean with fill and seal ring
     - 0 markers (3 of 3); clean (24 of 24); 0 antenna violations
     - ``release_1_5``, 803042f
   * - Extra DRC rules
     - clean
     - 3 of 3 items passed on the release GDS (d012e64a37b5), 147 minutes
     - ``drc_extra_rev1_metal2``, 803042f
   * - Scan
     - 8 chains, shift on the final netlist
     - 9,635 flops, 10,413 bits shifted, 0 wrong
     - ``release_1_5``, 803042f
   * - Memory BIST
     - passes in simulation on the final netlist
     - gate-level 24 of 24
     - ``release_1_5``, 803042f
   * - Mutants
     - 26 of 30
     - 24 of 30 (open), the draw and survivors of revision 1
     - ``release_1_5``, 803042f

The picture of the second metal revision's layout, with the 93 trunk nets
that it routed again under the rule, stands in the README.

7.3 Content
-----------

The second metal revision of revision 1 (flow/metal2.mk, design
specification, section 13) holds the walk through the clock gates as a
setting of the shared walk, turned on by the level's own settings, the
probe of the released layouts with its cross-check against the RTL's 27
gates, and the 93 trunk nets given the rule and routed again on release
1.4's routed database, with one net routed again alone, and no cell
changed. It holds its sign-off configuration with the frozen table, the
grid's layers and the ECO's goals, and reports of the global-route
overflow, the rerouted nets, the GDS masks and the timing before and
after. Each own check and the probe are seen to fail on their bad cases.
Its pin timing and ring chain tables, and review rows T1 to T13, are in
place.

7.4 Hand-off and targets
------------------------

The hand-off of the second metal revision is built by make and is not
committed. The following table gives its targets.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Builds
   * - ``make trunk_probe``
     - every release's final database and the probe of its trunks, with
       the tables in runs/
   * - ``make eco_rev1_metal2``
     - release 1.0's layout, revision 1's ECO, release 1.4's stages, the
       second metal revision's stages and its final files in
       ``build/rev1_metal2/``
   * - ``make signoff_rev1_metal2``
     - all of that and the whole sign-off of the level with the project's
       own checks
   * - ``make views_rev1_metal2``
     - the views of section 10 of the integration notes in
       ``build/rev1_metal2/views/``
   * - ``make check_views_rev1_metal2``
     - reads them back against the interface pins and the level's sign-off
       run; accepts only SIGNOFF PASS
   * - ``make pin_timing_rev1_metal2``
     - the level's pin timing and ring chain tables in doc/
   * - ``make drc_extra_rev1_metal2``
     - the kit's extra DRC rules on the level's GDS
   * - ``make metal2_picture``
     - the picture of the rerouted trunk nets
   * - ``make metal2_overflow metal2_reroutes metal2_masks metal2_cases``
     - the global-route overflow, the rerouted nets, the GDS masks against
       release 1.4's and the bad cases of these checks
   * - ``make metal2_compare``
     - the tables before and after, from release 1.4's timing and the
       level's whole sign-off run

The level's stages run at four threads, as release 1.4's do, and start
from release 1.4's routed database as ``make eco_rev1_metal`` rebuilds it.

8 Release 1.6
=============

8.1 Release run
---------------

Release 1.6 is revision 2 (design specification, section 14): revision 1
with the link FIFO flushed by soft resets, so that no reset reaches the
other clock domain's registers at an unrelated time, and with a flag on
each line accepted after 64 or more dropped line starts, so that the
coincidence unit no longer reads a gap of 16,384 + k as k. It is laid out
anew by the release's flow, whose tree stage gives the trunk rule to every
net of the clock check's walk through the clock gates before the first
route, with one route ECO stage that moves two cells and routes six nets
again.

**Release 1.6 is not signed off.** Its release run from a clean clone with
an empty build folder and an empty HOME (run record "Release 1.6 run")
built release 1.0 with databases byte for byte its release's and revision
2's databases and GDS byte for byte the development build's. Its whole sign-off at dd93b60 gave SIGNOFF OPEN with 30 checks passed and
the mutant score open, every check of the project's own passed in the runs
before it on the same layout, and the release bars gave SIGNOFF FAIL with
30 checks passed, failed on the mutant score alone (lock 2 of 2, record 18
of 18). The release commit's own run failed on the mutant score, which had
no pending row yet, and the next on the record of two exception figures
that the link-ring bound added; the run record gives both.
``make check_views_rev2`` passed 88 of 89 items, the verdict alone
failing. The kit's extra DRC rules passed, 3 of 3 items, on the release GDS
(a3acb0638840) in the release run's clone.

8.2 Targets and results
-----------------------

The following table gives revision 2's figures, from the release run of
release 1.6 (``release_1_6``: the whole sign-off at commit dd93b60 and the
project's own checks at 38ee091, on the same layout). Release 1.5's figure
stands beside each where it moved.

.. list-table::
   :header-rows: 1
   :widths: 16 26 40 18

   * - Target
     - Limit
     - Revision 2 (release 1.5)
     - Run, commit
   * - Core clock, setup
     - 8.511 ns, every mode and corner
     - +1.357 ns worst, the link input ``lnk_dark[2]`` (+1.457 ns)
     - ``release_1_6``, dd93b60
   * - Hold
     - 50 ps uncertainty, every mode and corner
     - +0.073 ns worst, the link input ``lnk_dark[11]`` in shift at the
       fast corner (+0.045 ns); +0.090 ns in func
     - ``release_1_6``, dd93b60
   * - Core clock insertion
     - under 3.5 ns from the ``clk`` pad, slow corner
     - 1.885 to 2.347 ns (2.517 ns), 2.503 ns in shift
     - ``release_1_6``, 38ee091
   * - Clock trunks
     - double width from every clock pad to the last buffer level
     - 393 trunk nets with the walk through the clock gates (clk 349,
       lnk_clk 30, ring_clk 11, rpt_div 3), 0 without the rule, tapers up
       to 4.25 um (clock check 30 of 30, its three bad cases failing)
     - ``release_1_6``, 38ee091
   * - Crossings
     - every crossing bounded, with a true reason
     - crossings 11 of 11 with the reset entries narrowed to the chip
       reset and the capture register; release 1.0 fails them on its 4
       soft-reset crossings (``make rev2_crossing_case``); exceptions 3 of
       3, constrained 26 of 26; lnk_clk to ring_clk +7.384 ns under its bound
     - ``release_1_6``, dd93b60
   * - Coincidence after dropped lines
     - no match across 16,384 or more dropped starts
     - bench run ``coinc_wrap`` passes; on revision 1 it gets the
       coincident record of line 18 (``make rev2_before_cases``)
     - ``release_1_6`` bench, dd93b60
   * - Throughput
     - 1,024 core cycles a line
     - 1,024
     - ``release_1_6`` bench, dd93b60
   * - Equivalence, rtl
     - final netlist equal to the patched netlist and RTL
     - 6 of 6, 7 of 7
     - ``release_1_6``, dd93b60
   * - Static IR drop
     - 1.6% at peak power
     - 0.74% at 120.48 mW (0.74% at 120.41 mW)
     - ``release_1_6``, dd93b60
   * - Electromigration
     - half the LEF DC limit at 1.25 x peak
     - worst 0.475 of the allowed half limit (0.513)
     - ``release_1_6``, 38ee091
   * - DRC, LVS, antennas
     - clean with fill and seal ring
     - 0 markers (3 of 3); clean (24 of 24); 0 antenna violations
     - ``release_1_6``, dd93b60
   * - Extra DRC rules
     - clean
     - 3 of 3 items passed on the release GDS (a3acb0638840), 97 minutes
     - ``drc_extra_rev2``, b6050d4
   * - Scan
     - 8 chains, shift on the final netlist
     - 9,662 flops, 10,178 bits shifted, 0 wrong
     - ``release_1_6``, 38ee091
   * - Memory BIST
     - passes in simulation on the final netlist
     - gate-level 24 of 24
     - ``release_1_6``, dd93b60
   * - Mutants
     - 26 of 30
     - 24 of 30 (open), the six survivors of release 1.0
     - ``release_1_6``, dd93b60

The picture of revision 2's layout stands in the README.

8.3 Content
-----------

Revision 2 (eco/rev2.mk and flow/rev2.mk, design specification, section
14) holds the RTL patch, the model, bench and unit bench patches with the
runs ``coinc_wrap`` and ``flush_slow`` and four new bad runs, its own
constraints and mode files, the settings folder with the trunk walk
through the gates, the macros' clock lead and the route ECO stage, and its
sign-off configuration with the narrowed reset crossing entries. Each own
check, the crossing case and the coincidence run on revision 1 are seen to
fail on their bad inputs. Its pin timing and ring chain tables, and review
rows N1 to N9, are in place.

8.4 Hand-off and targets
------------------------

The hand-off of revision 2 is built by make and is not committed. The
following table gives its targets.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Builds
   * - ``make rev2_sources``
     - revision 2's patched copy of revision 1's sources, its vectors and
       design description in ``build/rev2/``
   * - ``make rev2_gds rev2_final_odb``
     - synthesis, layout and final files in ``build/rev2/``
   * - ``make signoff_rev2``
     - release 1.0's final database, the whole sign-off of the level with
       the project's own checks, and the crossing case on release 1.0
   * - ``make views_rev2``
     - the views of section 10 of the integration notes in
       ``build/rev2/views/``
   * - ``make check_views_rev2``
     - reads them back against the interface pins and the level's sign-off
       run; accepts only SIGNOFF PASS
   * - ``make pin_timing_rev2``
     - the level's pin timing and ring chain tables in doc/
   * - ``make drc_extra_rev2``
     - the kit's extra DRC rules on the level's GDS
   * - ``make rev2_picture``
     - the picture of the routed layout in doc/
   * - ``make rev2_model rev2_bench rev2_bad rev2_units rev2_before_cases``
     - the model tests, the bench check, the bad runs, the unit benches and
       the coincidence run on revision 1's bench

The level's stages run at eight threads. From release 1.7 on, the
targets of ``flow/rev2.mk`` (``rev2_gds``, ``rev2_final_odb``,
``signoff_rev2``, ``views_rev2``, ``check_views_rev2``,
``pin_timing_rev2``, ``drc_extra_rev2`` and ``rev2_picture``) run at
commit 14b11bc; the copy, model, bench, bad runs, unit benches and the
coincidence run on revision 1 (``eco/rev2.mk``) stay in the build, since
revision 3's copy starts from revision 2's.

9 Release 1.7
=============

9.1 Release run
---------------

Release 1.7 is revision 3 (design specification, sections 14.4 to 14.6):
revision 2 with a line that the receiver accepts and loses to a link
reset's flush counted as dropped for coincidence. The receiver gives each
accepted line a toggle, pair issue finds a lost line by it at the end of
each flush, and the next line begun carries the distance flag when the
starts since the last line that entered the core, dropped or lost, reach
64, so that a trailing hit is coincident only with a leading hit exactly D
line starts earlier. It is laid out anew by the release's flow with revision
2's settings in its own folder, with one route ECO stage that moves one
clock gate and routes four nets again.

**Release 1.7 is not signed off.** Its release run from a clean clone at
commit 374576d, with an empty build folder and an empty HOME, on a machine
that held none of the development build's files (run record "Release 1.7
run"), built release 1.0 with databases byte for byte its release's and
revision 3's databases and GDS byte for byte the development build's. Its
whole sign-off gave SIGNOFF OPEN with 30 checks passed and the mutant score
open (24 of 30), and every check of the project's own passed in the same
run. The release bars gave SIGNOFF FAIL with 30 checks passed, failed on
the mutant score alone (lock 2 of 2, record 18 of 18).
``make check_views_rev3`` passed 88 of 89 items, the verdict alone failing.
The kit's extra DRC rules on the release GDS (b6823b4ec34d) did not end:
sign-off stopped the deck's extra-rule step at its time-out of 180 minutes,
so that check failed with no verdict on those rules, and the extra rules
are not judged for release 1.7 (run record "Release 1.7 run", section 5).

9.2 Targets and results
-----------------------

The following table gives revision 3's figures, from the release run of
release 1.7 (``release_1_7``: the whole sign-off and the project's own
checks at commit 374576d, on one layout). Release 1.6's figure stands beside
each where it moved.

.. list-table::
   :header-rows: 1
   :widths: 16 26 40 18

   * - Target
     - Limit
     - Revision 3 (release 1.6)
     - Run, commit
   * - Core clock, setup
     - 8.511 ns, every mode and corner
     - +1.610 ns worst, the link input ``lnk_dark[10]`` (+1.357 ns)
     - ``release_1_7``, 374576d
   * - Hold
     - 50 ps uncertainty, every mode and corner
     - +0.029 ns worst, the link input ``lnk_dark[6]`` as a scan input in
       shift at the fast corner (+0.073 ns); +0.063 ns in func (+0.090 ns)
     - ``release_1_7``, 374576d
   * - Standard cells
     - the count from 2 to 6 orientations nearest 31,000 (ceiling 62,000)
     - 37,130 at two orientations, the setting nearest 31,000, in
       sign-off's count of the synthesized netlist: 20% over the planned
       31,000 (release 1.0: 36,698)
     - ``release_1_7``, 374576d
   * - Core clock insertion
     - under 3.5 ns from the ``clk`` pad, slow corner
     - 2.040 to 2.497 ns (1.885 to 2.347 ns), 2.679 ns in shift (2.503 ns)
     - ``release_1_7``, 374576d
   * - Clock trunks
     - double width from every clock pad to the last buffer level
     - 386 trunk nets with the walk through the clock gates (clk 340,
       lnk_clk 27, ring_clk 16, rpt_div 3), 0 without the rule, tapers up
       to 4.25 um (clock check 30 of 30, its three bad cases failing)
     - ``release_1_7``, 374576d
   * - Crossings
     - every crossing bounded, with a true reason
     - crossings 11 of 11 with the toggle among the held line tags and the
       reset entries of revision 2; release 1.0 fails those on its 4
       soft-reset crossings (``make rev3_crossing_case``); exceptions 3 of
       3, constrained 26 of 26; the new line-tag paths into pair issue meet
       their 8.5 ns bound by 3.695 ns at the slow corner
     - ``release_1_7``, 374576d
   * - Coincidence after dropped and lost lines
     - a trailing hit is coincident only with a leading hit exactly D line
       starts earlier
     - bench runs ``coinc_wrap``, ``coinc_lost``, ``coinc_lost_near`` and
       ``coinc_lost_many`` pass; on revision 2 ``coinc_lost`` gets the
       coincident record of line 15 (``make rev3_before_cases``)
     - ``release_1_7`` bench, 374576d; CI
   * - Throughput
     - 1,024 core cycles a line
     - 1,024
     - ``release_1_7`` bench, 374576d
   * - Equivalence, rtl
     - final netlist equal to the patched netlist and RTL
     - 6 of 6, 7 of 7
     - ``release_1_7``, 374576d
   * - Static IR drop
     - 1.6% at peak power
     - 0.76% at 120.92 mW (0.74% at 120.48 mW)
     - ``release_1_7``, 374576d
   * - Electromigration
     - half the LEF DC limit at 1.25 x peak
     - worst 0.421 of the allowed half limit (0.475)
     - ``release_1_7``, 374576d
   * - DRC, LVS, antennas
     - clean with fill and seal ring
     - 0 markers (3 of 3); clean (24 of 24); 0 antenna violations
     - ``release_1_7``, 374576d
   * - Extra DRC rules
     - clean
     - not judged: the extra-rule step had not ended at sign-off's
       180-minute time-out (the GDS checks 2 of 3 items passed, the run
       item failed); release 1.6's GDS passed 3 of 3
     - ``drc_extra_rev3``, 374576d
   * - Scan
     - 8 chains, shift on the final netlist
     - 9,667 flops, 10,189 bits shifted, 0 wrong
     - ``release_1_7``, 374576d
   * - Memory BIST
     - passes in simulation on the final netlist
     - gate-level 24 of 24
     - ``release_1_7``, 374576d
   * - Mutants
     - 26 of 30
     - 24 of 30 (open), the six survivors of release 1.0
     - ``release_1_7``, 374576d

The picture of revision 3's layout stands in the README.

9.3 Content
-----------

Revision 3 (eco/rev3.mk and flow/rev3.mk, design specification, sections
14.4 to 14.6) holds the RTL patch, the model, bench and unit bench patches
with the runs ``coinc_lost``, ``coinc_lost_near`` and ``coinc_lost_many``
and three new bad runs, its own constraints and mode files, the settings
folder with revision 2's trunk walk and macro lead and its own route ECO
stage, and its sign-off configuration with the toggle among the held line
tags. Each own check, the crossing case and the lost-line run on revision
2 are seen to fail on their bad inputs. Its pin timing and ring chain
tables, and review rows P1 to P5, are in place.

9.4 Hand-off and targets
------------------------

The hand-off of revision 3 is built by make and is not committed. The
following table gives its targets.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Builds
   * - ``make rev3_sources``
     - revision 3's patched copy of revision 2's sources, its vectors and
       design description in ``build/rev3/``
   * - ``make rev3_gds rev3_final_odb``
     - synthesis, layout and final files in ``build/rev3/``
   * - ``make signoff_rev3``
     - release 1.0's final database, the whole sign-off of the level with
       the project's own checks, and the crossing case on release 1.0
   * - ``make views_rev3``
     - the views of section 10 of the integration notes in
       ``build/rev3/views/``
   * - ``make check_views_rev3``
     - reads them back against the interface pins and the level's sign-off
       run; accepts only SIGNOFF PASS
   * - ``make pin_timing_rev3``
     - the level's pin timing and ring chain tables in doc/
   * - ``make drc_extra_rev3``
     - the kit's extra DRC rules on the level's GDS
   * - ``make rev3_picture``
     - the picture of the routed layout in doc/
   * - ``make rev3_model rev3_bench rev3_bad rev3_units rev3_before_cases``
     - the model tests, the bench check, the bad runs, the unit benches and
       the lost-line run on revision 2's bench

The level's stages run at eight threads.

10 Release 1.8
==============

10.1 Release run
----------------

Release 1.8 is revision 3 laid out again by the mended power grid stage,
which leaves out the supply vias between a pad's own pin layers (design
review, section 10, D1). Its sources, netlist, placement, trees and routed
wires are release 1.7's; its final DEF differs from release 1.7's in the 24
via arrays alone.

**Release 1.8 is not signed off.** Its run (run record "Pad vias", section
4) was made in a work tree at commit cd42293 whose build folder started
empty on this machine, not from a fresh clone on a machine without the
development build's files. The whole sign-off gave SIGNOFF OPEN with 30
checks passed and the mutant score open (24 of 30), record 18 of 18, and
every check of the project's own passed in the same run, the new ring DRC
check among them with its case failing as it must. The release bars
(``signoff run signoff/gmelinite_rev3.toml --release`` in the same tree)
gave SIGNOFF FAIL with 30 checks passed, failed on the mutant score alone
(lock 2 of 2, record 18 of 18). The views were not built for release 1.8;
the pin timing and ring chain tables and the picture were drawn again from
its run and hold the same figures and image as release 1.7's.

10.2 Targets and results
------------------------

Every figure of section 9.2 stands for release 1.8 as measured in its own
run (``release_1_8``), apart from the following.

.. list-table::
   :header-rows: 1
   :widths: 16 26 40 18

   * - Target
     - Limit
     - Release 1.8 (release 1.7)
     - Run, commit
   * - Static IR drop
     - 1.6% at peak power
     - 0.742% VSS, 0.653% VDD at 120.92 mW (0.76%, 0.67%)
     - ``release_1_8``, cd42293
   * - Electromigration
     - half the LEF DC limit at 1.25 x peak
     - worst 0.419 of the allowed half limit (0.421)
     - ``release_1_8``, cd42293
   * - Extra DRC rules
     - clean
     - 3 of 3, 0 errors of the maximum rule set, on the GDS e03dd853cc0c
       in 8,146 s with a patience of 9 (not judged: stopped at the
       180-minute time-out)
     - ``drc_extra_rev3``, cd42293
   * - DRC in the pad ring band
     - the kit's main and maximal decks find nothing with the pads' own
       layouts
     - no marker clear of the cut; 12,900 markers within 5 um of the cut,
       listed; the case with the old vias fails on TV1.a, TV1.b, TV2.a and
       TV2.b (release 1.7 carries the vias: design review, D1)
     - ``release_1_8``, cd42293

10.3 Hand-off and targets
-------------------------

The targets of section 9.4 build release 1.8 at its commit. ``make
signoff_rev3`` now includes ``check_ring_drc``.

11 Release 1.9
==============

Release 1.9 is speed grade 2 (release 1.3's level, section 5) laid out
again by the mended power grid stage, in the same work tree at commit
cd42293 (run record "Pad vias", section 4): 12_final.odb d0f4974faa87,
final.odb 0b3bd78b02ad, final.gds accc2516aacb. Its final DEF was not
compared with release 1.3's, whose build was not at hand; the stage log
reads ``pdn: 24 vias between a pad's own pin layers left out``.

**Release 1.9 is not signed off.** ``make signoff_g2`` (09:34 to 10:17)
gave SIGNOFF OPEN with 31 checks passed and the mutant score open (24 of
30), record 18 of 18. Every own check passed: clock 30 of 30, floorplan 21
of 21, scan shift of 9,635 flops with 0 wrong, the four-state run,
electromigration 0.588 of the allowed half limit (release 1.3: 0.593), and
the ring DRC with no marker clear of the cut (12,906 within 5 um of it),
its case failing on TV1.a, TV1.b, TV2.a and TV2.b. Setup is +0.227 ns and
hold +0.018 ns, as in release 1.3; the static IR drop is 0.872% at 143.98
mW (0.89%). The release bars and the views were not run for release 1.9.
The other figures of section 5.2 are release 1.3's and were not compared
with release 1.9's run.
