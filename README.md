# gmelinite-dfp

gmelinite-dfp is a two-channel dark-field defect detection processor for film
and glass inspection, built as one chip on IHP SG13G2. One die serves one
1,024-pixel segment of a line-scan head. Dark-field and laser-scatter pixels
arrive on a 100 MHz forwarded-clock link; each channel is corrected against a
flat field, whitened by a running noise floor, filtered by matched filters at
two orientations over a seven-line window and thresholded by a CFAR detector.
Coincidence logic matches the two channels, and defects leave as 48-bit
records on a forwarded-clock report port. The core runs at 117.5 MHz with ten
SRAM macros in a 73-pad ring.

![Routed chip](doc/layout.png)

*The routed chip (2,842.56 um die): macro columns of the two channels on
the west, bitmaps on the south, the keep-out in the northeast corner.
Drawn by `make doc_picture` from the routed layout of the flow.*

**The chip is not signed off.** The release 1.0 run of the routed, filled
and sealed chip at two orientations, from a clean clone of commit ca50158
with an empty HOME (run record `runs/release_1_0.rst`), ended SIGNOFF OPEN
with 30 checks passed in `make signoff`, and SIGNOFF FAIL under the release
bars. Timing in every mode and corner, DRC, LVS, the rtl check, the
gate-level bench, both goals (line cycles and die area) and every check of
the project's own pass. One miss remains, in `signoff/pending`: the mutant
score. The fifth whole sign-off run (commit a252b2e, `runs/signoff_fifth.rst`)
gave the same figures.

The RTL is frozen at commit 7948210, where the sizing rule set
`ORIENTATIONS` to 2 (specification, sections 1.1 and 7.6).

**Speed grade 2 (release 1.3) is not signed off either.** It is revision
1 built again for a 141.0 MHz core and a 120 MHz link on release 1.0's die,
pads and core, with constraints, settings, vectors and a sign-off
configuration of its own (specification, section 11). Release 1.3 closes
its link inputs' setup with a delay of the functional link clock (+0.227 ns
at sign-off, where release 1.2 had -0.012 ns), and its whole sign-off run
ends SIGNOFF OPEN on the mutant score alone; see the release 1.3 section.

**The metal revision of revision 1 (release 1.4) is not signed off
either.** It routes the 52 clock trunk nets that releases 1.0 and 1.1
left at the default width under the double-width rule, by a metal-only
ECO on revision 1's routed database that moves no cell, and bounds the
link-ring crossing in its own constraints (specification, section 12).
Its whole sign-off run ends SIGNOFF OPEN on the mutant score alone; see
the release 1.4 section.

**Revision 1 (release 1.1) is not signed off either.** It gives channel 1
its own CFAR factor and minimum response under `CTRL.split` and reads
0x6D0A in `ID` (interface specification, sections 6.1 and 6.4). It is
made as an ECO on the routed release 1.0 database, with its RTL, model
and bench changes as patches under `eco/rev1/` and its own sign-off
configuration. Its whole sign-off run from a clone with an empty build
folder (run record `runs/release_1_1.rst`) ended SIGNOFF OPEN with 31
checks passed, on the mutant score alone; see the release 1.1 section.

## Targets and results

The following table gives the specification's targets and what has been
measured, with the run and commit that gave each figure.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 117.5 MHz (8.511 ns), every mode and corner | +1.398 ns worst, extracted, 5% OCV | `release_1_0`, ca50158 |
| Hold | 50 ps uncertainty, every mode and corner | +0.085 ns worst | `release_1_0`, ca50158 |
| Throughput | 1,024 core cycles a line | `FIGURE line_cycles 1024` | `release_1_0` bench, ca50158 |
| Standard cells | the count from 2 to 6 orientations nearest 31,000 (ceiling 62,000) | 36,698 at two orientations | `release_1_0`, ca50158 |
| Die area | at most 8,080,148 um2 | 8,080,147 um2 (core 2,116.80 um, die 2,842.56 um) | `release_1_0`, ca50158 |
| Utilization | 53% square core | 52.4% routed | `release_1_0`, ca50158 |
| Core clock insertion delay | under 3.5 ns from the pad, slow corner | 2.48 ns (2.66 ns in shift) | `release_1_0`, ca50158 |
| Clock trunks | double width from every clock pad to the last buffer level | missed: 52 trunk nets at the default width (the 48 of the clock trunk record, 33 of `lnk_clk`, 13 of `ring_clk` and 2 of `clk`, and 4 of the report clock's branch), 19,098 um of wire; the metal revision of release 1.4 mends them in revision 1 | `make check_clock_frozen`, see the release 1.4 section |
| Static IR drop | 1.6% at peak power | 0.74% at 120.22 mW | `release_1_0`, ca50158 |
| Electromigration | half the LEF DC limit at 1.25 x peak | worst 0.513 of the allowed half limit | `release_1_0`, ca50158 |
| Signal layers | Metal1 to Metal5 | 0 signal shapes above Metal5; the 73 port shapes above it lie on their bond pads (floorplan check) | `release_1_0`, ca50158 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | 0 supply wire pairs closer | `release_1_0`, ca50158 |
| DRC | clean, with fill and seal ring | 0 markers | `release_1_0`, ca50158 |
| LVS | clean | clean | `release_1_0`, ca50158 |
| Scan | 8 chains, shift on the final netlist | 9,615 flops, 10,161 bits shifted, 0 wrong | `release_1_0`, ca50158 |
| Memory BIST | passes in simulation on the final netlist | passes on RTL and on both netlists with SRAM faults injected; STATUS names exactly the faulty macros of each BIST run, five and then all ten (0x0FFD) | `release_1_0`, ca50158 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 24 of 30 (open), 16 of 20 | `release_1_0`, ca50158 |

Power on the workload is 120.22 mW at the typical corner, of which the pads
take 13.46 mW (run record `runs/power.rst`, whose tables the release run
regenerated unchanged).

The following table gives revision 1's figures where they differ from
release 1.0's, from its release run (`release_1_1`, commit 9bd3068). The
other targets of the table above were met by revision 1 in the same run:
line cycles, die area and utilization with release 1.0's figures, clock
insertion at 2.49 ns (2.67 ns in shift, against 2.48 and 2.66 ns), signal
layers and TopMetal2 spacing (floorplan check), DRC with 0 markers, LVS
and memory BIST. Both releases stand
side by side in the run record `runs/eco_rev1.rst`, section 6.

| Target | Limit | Revision 1 | Run, commit |
|---|---|---|---|
| Core clock, setup | 8.511 ns, every mode and corner | +1.395 ns worst | `release_1_1`, 9bd3068 |
| Hold | 50 ps uncertainty, every mode and corner | +0.083 ns worst | `release_1_1`, 9bd3068 |
| Standard cells | as above | 36,816 synthesized (patched RTL) | `release_1_1`, 9bd3068 |
| Static IR drop | 1.6% at peak power | 0.74% at 120.40 mW | `release_1_1`, 9bd3068 |
| Electromigration | half the LEF DC limit at 1.25 x peak | worst 0.513 of the allowed half limit | `release_1_1`, 9bd3068 |
| Scan | 8 chains, shift on the final netlist | 9,635 flops, chain 7 of 1,221, 10,413 bits shifted, 0 wrong | `release_1_1`, 9bd3068 |
| Clock trunks | double width from every clock pad to the last buffer level | missed: the same 52 trunk nets as release 1.0 at the default width, as the ECO left the trees alone | `make check_clock_frozen`, see the release 1.4 section |
| ECO: cells moved | 0 | 0 | `release_1_1`, 9bd3068 |
| ECO: cells added, removed, nets routed again | 602, 335, 1,443 (trial run + 10%) | 547, 304, 1,311 | `release_1_1`, 9bd3068 |
| Equivalence | final netlist equal to the patched netlist | 6 of 6 items | `release_1_1`, 9bd3068 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 24 of 30 (open), 16 of 20; no survivor in the changed code | `release_1_1`, 9bd3068 |

The following table gives speed grade 2's figures against the grade's
targets, from the release run of release 1.3 (`release_1_3`, commit
555773f).

![Routed speed grade 2](doc/layout_g2.png)

*Speed grade 2, routed on release 1.0's die. Drawn by `make g2_picture`.*

| Target | Limit | Speed grade 2 | Run, commit |
|---|---|---|---|
| Core clock, setup | 141.0 MHz (7.092 ns), every mode and corner | +0.227 ns worst, the link input `lnk_dark[9]` at 8.333 ns; +1.233 ns typical, +1.786 ns shift | `release_1_3`, 555773f |
| Link inputs, setup | +0.15 ns aim, func and mbist, slow corner | +0.227 ns worst of 25 (release 1.2: -0.012 ns) | `release_1_3`, 555773f |
| Link inputs, functional hold | at least +0.10 ns, fast corner | +0.322 ns (typical +0.506 ns); shift +0.117 ns | `release_1_3`, 555773f |
| SRAM read paths | no worse than release 1.2 (+0.286 ns) | +0.290 ns worst, slow corner | `release_1_3`, 555773f |
| Hold | 50 ps uncertainty, every mode and corner | +0.018 ns worst (release 1.2: +0.034 ns) | `release_1_3`, 555773f |
| Final timing against sign-off | within 0.02 ns, link inputs and SRAM reads | 0.005 ns at most over 135 slacks (`make final_correlation`) | `release_1_3`, 555773f |
| Throughput | 1,024 core cycles a line at the grade's rates | `FIGURE line_cycles 1024` (link at 7.085 ns) | `release_1_3` bench, 555773f |
| Standard cells | ceiling 62,000 | 36,886 synthesized, 46,041 placed | `release_1_3`, 555773f |
| Die area | at most 8,080,148 um2 | 8,080,147 um2, release 1.0's die, pads and core (frozen table 4 of 4) | `release_1_3`, 555773f |
| Utilization | at most 53.0% routed (987,666 um2 of standard cells) | 52.66%, 972,557 um2 | `release_1_3`, 555773f |
| Core clock insertion | under 3.5 ns from the `clk` pad, slow corner | 2.756 ns (2.761 ns in shift) | `release_1_3`, 555773f |
| Clock trunks | double width from every clock pad to the last buffer level | 248 trunk nets (clk 210, lnk_clk 28, ring_clk 10), 0 without the rule (clock check 30 of 30) | `release_1_3`, 555773f |
| Crossings | every crossing and asynchronous input within 7.0 ns, `lnk_clk` to `ring_clk` included | bounded; exceptions 3 of 3, constrained 26 of 26 | `release_1_3`, 555773f |
| Static IR drop | 1.6% at peak power | 0.89% at 143.98 mW | `release_1_3`, 555773f |
| Electromigration | half the LEF DC limit at 1.25 x peak | worst 0.593 of the allowed half limit | `release_1_3`, 555773f |
| Signal layers, TM2.bR | Metal1 to Metal5; 5 um beside wide lines | 0 signal shapes above Metal5; 0 supply pairs closer | `release_1_3`, 555773f |
| DRC, LVS | clean with fill and seal ring | 0 markers (3 of 3); clean (24 of 24) | `release_1_3`, 555773f |
| Extra DRC rules | clean | 3 of 3 items passed on the release GDS (c5596c71d484), 130 minutes | `drc_extra_g2`, 555773f |
| Scan | 8 chains, shift on the final netlist | 9,635 flops, 10,157 bits shifted, 0 wrong | `release_1_3`, 555773f |
| Memory BIST | passes in simulation on the final netlist | passes on RTL and both netlists (gate-level 24 of 24) | `release_1_3`, 555773f |
| Mutants | 26 of 30 | 24 of 30 (open), the draw and survivors of revision 1 | `release_1_3`, 555773f |

The following table gives the metal revision's figures against revision
1's standard, from the release run of release 1.4 (`release_1_4`, commit
e628ac6). Revision 1's figure stands beside each where it moved.

![Trunk nets of the metal revision](runs/rev1_metal_trunks.png)

*The 52 trunk nets that the metal revision routed again under the rule:
`lnk_clk`, `ring_clk` and `clk` each in a colour. Drawn by `make
metal_picture`.*

| Target | Limit | Metal revision (revision 1) | Run, commit |
|---|---|---|---|
| Clock trunks | double width from every clock pad to the last buffer level | 282 trunk nets (clk 236, lnk_clk 33, ring_clk 13), 0 without the rule, tapers up to 4.25 um (clock check 30 of 30); 52 nets routed again | `release_1_4`, e628ac6 |
| Core clock, setup | 8.511 ns, every mode and corner | +1.457 ns worst, the link inputs (+1.395 ns) | `release_1_4`, e628ac6 |
| Hold | 50 ps uncertainty, every mode and corner | +0.070 ns worst, `row_learned[2]` of channel 0's window (+0.083 ns) | `release_1_4`, e628ac6 |
| Shift hold, link and ring trees to and from the core | met at the fast and typical corners | +0.136 ns worst into the core (+0.101 ns), +0.107 ns worst from the core (+0.159 ns) | `release_1_4`, e628ac6 |
| Core clock insertion | under 3.5 ns from the `clk` pad, slow corner | 2.505 ns (2.655 ns in shift) | `release_1_4`, e628ac6 |
| Link and ring tree insertion | reported before and after | +0.033 to +0.056 ns on the mean, func and shift (run record `runs/rev1_metal.rst`, section 4) | `release_1_4`, e628ac6 |
| Crossings | every crossing bounded, `lnk_clk` to `ring_clk` included | 8.5 ns bound, +7.156 ns; exceptions 3 of 3, constrained 26 of 26, crossings 10 of 10 | `release_1_4`, e628ac6 |
| Frozen layout | ports, netlist, clock tree, placement, base layers, pins, pin order, outline and the grid's layers kept | 12 of 12 items; GDS masks outside Metal1 to Metal5 and their vias unchanged, 30 layers (`make metal_masks`) | `release_1_4`, e628ac6 |
| ECO goals | cells added, removed, resized, moved 0; nets routed again 126 (trial + 10%) | 0, 0, 0, 0; 115 | `release_1_4`, e628ac6 |
| Global-route overflow | reported | 3 congestion markers, 2 in the clock channel, with every net routed again (revision 1: 3, 3) | `make metal_overflow`, e628ac6 |
| Equivalence, rtl | final netlist equal to the patched netlist and RTL | 6 of 6, 7 of 7 | `release_1_4`, e628ac6 |
| Static IR drop | 1.6% at peak power | 0.74% at 120.41 mW | `release_1_4`, e628ac6 |
| Electromigration | half the LEF DC limit at 1.25 x peak | worst 0.513 of the allowed half limit | `release_1_4`, e628ac6 |
| Signal layers, TM2.bR | Metal1 to Metal5; 5 um beside wide lines | 0 signal shapes above Metal5; 0 supply pairs closer | `release_1_4`, e628ac6 |
| DRC, LVS, antennas | clean with fill and seal ring | 0 markers (3 of 3); clean; 0 antenna violations, one metal bridge | `release_1_4`, e628ac6 |
| Extra DRC rules | clean | 3 of 3 items passed on the release GDS (ec705db25ef5), 136 minutes | `drc_extra_rev1_metal`, b5070c2 (the same GDS) |
| Scan | 8 chains, shift on the final netlist | 9,635 flops, 10,413 bits shifted, 0 wrong | `release_1_4`, e628ac6 |
| Memory BIST | passes in simulation on the final netlist | gate-level 24 of 24 | `release_1_4`, e628ac6 |
| Mutants | 26 of 30 | 24 of 30 (open), the draw and survivors of revision 1 | `release_1_4`, e628ac6 |

## Status

Closed:

- Interface and design specifications, integration notes and the design
  review record (doc/), with the review's findings F1 to F8 and their cover.
- Bit-exact reference model (model/) and its tests (tests/model/).
- The whole RTL at full size (rtl/), with SRAM, clock-gate, synchronizer,
  clock-mux and pad wrappers, and the project's SRAM simulation models with
  fault injection (tb/models/).
- Top-level testbench of twelve runs (tb/), with vectors from the model
  (tests/cases/); bench and coverage pass. The BIST length and the first
  `rpt_clk` edge after `rst_n` are checked to the cycle.
- Unit benches, among them a sweep of every reset over each cycle of the
  ring handshake and the link FIFO pointer transfer (tests/unit/reset/).
- Constraints for the func, shift and mbist modes (constraints/), with the
  crossings listed by scheme in the sign-off configuration.
- Synthesis, equivalence of the synthesized and placed netlists with the RTL,
  early sign-off of the placed design.
- Layout from floorplan to a filled, sealed GDS (flow/) on the outline that
  the netlist of two orientations gives: pad ring, macro columns, power grid
  with the keep-out ring, scan swap and eight stitched chains, clock trees
  with the SRAM branch ahead of its registers and a double-width trunk,
  routing on Metal1 to Metal5, antenna repair, fill.
- The project's own checks: floorplan (with signal layers), clock, scan
  shift, four-state, electromigration; each is seen to fail on its bad
  inputs.
- Hand-off views by `make views` (GDS, LEF, Liberty per corner in sessions
  of their own, netlists with and without supply pins, SPEF per corner, SDC
  per mode, pad list, scan chains), read back by `make check_views`; pin
  timing at the slow and fast corners (`make pin_timing`) and power by group
  and unit (`make power_groups`), each held to the sign-off run.
- RTL freeze at commit 7948210, with the frozen netlist's cell area and the
  outline it gives (specification, section 7.6).
- Revision 1 as an ECO (eco/rev1/, flow/eco_*, specification, section 10):
  patches of the RTL, model and bench applied to a copy, the patched RTL
  synthesized with the frozen settings, and scripted ECO stages on the
  routed release database, each saving its database. The patched bench
  checks split, both pairs, mid-line retunes of each channel with the other
  channel's records unchanged, `ID` 0x6D0A and the new registers, and
  passes the release 1.0 vectors unchanged; its eight bad runs fail. The
  ECO's frozen table, goals, sign-off run, views and review rows (E1 to E3
  and C1 to C3 in the design review record) are in place.
- `make tools_check` holds the installation check of the design tools,
  and only `tools/` names them.
- Speed grade 2 (grade2/, constraints/g2/, flow/settings/g2/,
  specification, section 11): the generator's vectors at the grade's
  periods under test names of their own, the grade's constraints with every
  crossing bounded to 7.0 ns, synthesis and layout of the patched copy on
  release 1.0's outline with the report divider beside its mux, reset and
  scan enable built as buffer trees, a re-derived SRAM lead, a utilization
  ceiling in the floorplan check, the whole sign-off run, views, review rows
  G1 to G5 and R1 to R12.
- The grade's link window (release 1.3, specification, section 11.8): the
  functional link clock delayed by two clock buffers ahead of its mux, the
  trunk rule from every clock pad through the test clock muxes in the tree
  stage and the clock check, repair margins of the link inputs and SRAM
  reads of their own, a final timing that agrees with sign-off within
  0.005 ns, a hold-demand session on sign-off's Liberty, views that time
  the shift-mode reset as sign-off does, the early BIST bad runs with a
  message each, and review rows L1 to L4 and V1 to V8.
- The metal revision of revision 1 (release 1.4, flow/metal_*,
  specification, section 12): the 52 trunk nets without the rule found by
  the clock check's own walk and routed again under it on revision 1's
  routed database with no cell changed, the link-ring crossing bounded in
  its own constraints, its sign-off configuration with the frozen table,
  the grid's layers and the ECO's goals, reports of the global-route
  overflow, the rerouted nets and the GDS masks, each own check seen to
  fail on its bad case, its pin timing and ring chain tables, and review
  rows M1 to M8 and W1 to W9.

Open (with its figure and cause in `signoff/pending`):

- Mutants: 24 of 30 caught where 26 are needed, after four rounds of bench
  work. The six survivors change no output that the specification fixes;
  each is listed with its reason.
- Mutants of revision 1: the same 24 of 30 on the patched RTL. Its one
  mutant in the changed code is caught, and the six survivors are those of
  release 1.0.
- Mutants of speed grade 2: the same 24 of 30 as revision 1, mutant for
  mutant.
- Mutants of the metal revision: the same 24 of 30 as revision 1, on its
  RTL and bench.

Known weaknesses are listed in the design review record (F8: RTL
simulation of the divided report clock; C3: no bad run for split taking
effect in mid-line; G5: no bound between `lnk_clk` and `ring_clk` in
releases 1.0 and 1.1; R1, R3 and R12: the grade's link input hold delay,
no crosstalk analysis of its reset trees, the layout's mode files found by
fixed names, and two bad runs of releases 1.0 and 1.1 with one message;
L3 and M6: 52 trunk nets of releases 1.0 and 1.1, the link and ring
clocks' and six of the core clock's, routed at the default width, found by
`make check_clock_frozen` and mended in the metal revision; M7 and W2: in
the metal revision sign-off's extraction gives the rerouted trunks more
resistance, not less, so the link and ring trees' insertion rose by up to
0.056 ns) and in the integration notes (section 11). `make
check_views`, `make check_views_rev1`, `make check_views_g2` and `make
check_views_rev1_metal` fail on the release runs' views for the verdict
alone, since they accept only SIGNOFF PASS (release 1.3: 88 of 89 items
pass on the grade's views; release 1.4: 88 of 89 on the metal revision's). The flow's own final stage still times on
the kit's Liberty and the layout tool's extraction, up to 0.087 ns away
from sign-off on the link inputs; the grade's final timing (`make
g2_final_timing`) is the figure to read. In revision 1,
66 of the ECO's 448 cells found no free site within 12 rows of their
spots and lie up to 276 um away (run record `runs/eco_rev1.rst`).

The whole sign-off run leaves out the kit's extra DRC rules, as its
configuration does for a design of this size. They were run on their own on
the release GDS and passed with 0 errors (`runs/release_1_0.rst`, section 5).

## Release 1.0

Release 1.0 is commit ca50158. **Release 1.0 is not signed off.** Its
release run from a clean clone with an empty HOME (run record
`runs/release_1_0.rst`) gave SIGNOFF OPEN in `make signoff`, with 30 checks
passed and the mutant score open, and SIGNOFF FAIL under the release bars, which accept no pending row; the
mutant score is its one failed check.
Every figure of the targets table above equals the release run's: its
layout databases are byte for byte those of the fifth run.

The hand-off is built by make from the signed-off database and is not
committed:

| Target | Builds |
|---|---|
| `make signoff` | synthesis, layout to a filled and sealed GDS, the whole sign-off run and the project's own checks |
| `make views` | in `build/gmelinite/views/`: GDS with seal ring and fill, LEF with pins on the bond pads and the keep-out as an obstruction, Liberty at the slow, typical and fast corners, netlists with and without supply pins, SPEF per corner, SDC of the func, shift and mbist modes, pad list, scan chains |
| `make check_views` | reads every view back against the interface pins and the sign-off run; accepts only SIGNOFF PASS |
| `make doc_tables pin_timing power_groups` | the pad list, supply currents, scan chains, pin timing and power tables of the documents |

Passed in the release run: timing in every mode and corner, DRC, LVS,
the rtl and gate-level checks, the die-area and line-cycle goals, IR drop,
the grid, and the project's own checks. Open: the mutant score (24 of 30,
26 needed), with each survivor's reason in `signoff/pending`. The
integration notes (doc/integration.rst) give the chip integrator's data
and, in section 11, the known limits.

## Release 1.1

Release 1.1 is revision 1 at commit 9bd3068, made as an ECO on release
1.0's routed database. **Release 1.1 is not signed off.** Its release run
from a clone with an empty build folder and an empty HOME (run record
`runs/release_1_1.rst`) rebuilt release 1.0 with databases byte for byte
the release's and SIGNOFF OPEN, and gave revision 1 SIGNOFF OPEN with 31
checks passed and the mutant score open (24 of 30, 26 needed).
The release bars on revision 1 gave SIGNOFF FAIL, with 31 checks passed
and the mutant score as the one failed check. The figures of revision 1 are in the second targets
table above, with release 1.0's beside them in the run record of revision 1
(`runs/eco_rev1.rst`).

The hand-off of revision 1 is built by make and is not committed:

| Target | Builds |
|---|---|
| `make signoff_rev1` | release 1.0's layout, the patched copy and its synthesis, the ECO stages, the final files and the whole sign-off of revision 1 with the project's own checks |
| `make views_rev1` | the views of section 10 of the integration notes in `build/rev1/views/` |
| `make check_views_rev1` | reads them back against the interface pins and revision 1's sign-off run; accepts only SIGNOFF PASS |

The whole sign-off runs leave out the kit's extra DRC rules, as their
configurations do for a design of this size. They were run on their own
on revision 1's GDS of the release run and passed, 3 of 3 items
(`runs/release_1_1.rst`, section 6).

## Release 1.2

Release 1.2 is speed grade 2 at commit dfd0c36. **Release 1.2 is not
signed off.** Its release run from a clean clone with an empty HOME (run
record `runs/release_1_2.rst`) took each step after the last: `make
signoff`, `make signoff_rev1`, `make signoff_g2`, the release bars on the
grade, and the grade's views. It rebuilt release 1.0 and revision 1 with
databases byte for byte their releases' (SIGNOFF OPEN with 30 and 31
checks passed), and built the grade with the databases and GDS of its
development run. `make signoff_g2` gave SIGNOFF OPEN with 29 checks
passed, open the mutant score and the setup of one link input, and every
check of the project's own passed at the grade's figures. The release bars
on the grade gave SIGNOFF FAIL with 30 checks passed, failed on those two
items. `make check_views_g2` read the grade's views back and failed 4 of 89
items: the verdict, and the shift-mode setup of the chip reset's 7.0 ns
bound, which the views' flat session reads 0.015 to 0.037 ns below
sign-off. The cause was found later in the layout tool's timer, which
added delay to a gate whose two inputs both carry the chip reset. With that
modelling off, the views read sign-off's slacks within 0.0024 ns and pass
every timing item of the check (run record "Views check, shift-mode chip
reset bound").
The kit's extra DRC rules passed on the grade's GDS of that digest, 3 of 3
items (`runs/release_1_2.rst`, section 5).

The hand-off of the grade is built by make and is not committed:

| Target | Builds |
|---|---|
| `make signoff_g2` | release 1.0's layout at its own thread count, the patched copy with the grade's vectors, the grade's synthesis and layout and its whole sign-off with the project's own checks |
| `make views_g2` | the views of section 10 of the integration notes in `build/g2/views/` |
| `make check_views_g2` | reads them back against the interface pins and the grade's sign-off run; accepts only SIGNOFF PASS |
| `make drc_extra_g2` | the kit's extra DRC rules on the grade's GDS |

## Release 1.3

Release 1.3 is speed grade 2 at commit 555773f. **Release 1.3 is not
signed off.** Its release run from a clean clone with an empty build folder
and an empty HOME (run record `runs/release_1_3.rst`) ran `make signoff_g2`,
then `make eco_rev1`, `make views_g2 check_views_g2` and the release bars
on the grade. It rebuilt release 1.0 and revision 1 with databases byte for
byte their releases', and the grade with the databases and GDS of its
development run. `make signoff_g2` gave SIGNOFF OPEN with 30 checks passed,
open the mutant score alone, and every check of the project's own passed,
the clock check with every clock pad's trunk and the final timing within
0.005 ns of sign-off among them. The release bars on the grade gave SIGNOFF FAIL with 31 checks passed, failed on the mutant score alone. `make check_views_g2` failed
the verdict alone, 88 of 89 items passing. The kit's extra DRC rules passed on the grade's GDS of that digest, 3 of 3
items (`runs/release_1_3.rst`, section 5).

The link inputs' setup is closed at its cause. The functional branch of the
link clock is delayed by two clock buffers ahead of its mux (0.26 ns at the
slow corner), so every link register captures later in func and mbist
while scan shift, which demands their hold delay, keeps its capture clock
(specification, section 11.8; run record `runs/g2_link_window.rst`). The
figures before and after are in the grade's targets table above.

## Release 1.4

Release 1.4 is the metal revision of revision 1 at commit ed826f9.
**Release 1.4 is not signed off.** Its release run from a clean clone with
an empty build folder and an empty HOME (run record `runs/release_1_4.rst`)
built release 1.0, revision 1 and speed grade 2 with databases byte for
byte their releases', and the metal revision with the databases and GDS
of its trial. At commit e628ac6 `make signoff_rev1_metal` gave SIGNOFF
OPEN with 30 checks passed and the mutant score open, with every check of
the project's own passing, and the release bars gave SIGNOFF FAIL with 31
checks passed, failed on the mutant score alone. `make
check_views_rev1_metal` then found the views timed without the link-ring
bound. Commit ed826f9 gives the views and pin tables the metal
revision's own mode files, and in the same clone the views were built
again and read back: 88 of 89 items pass, and the verdict alone fails. A
first release run at b5070c2 had failed
one own check on a make rule (run record). The kit's extra DRC rules
passed, 3 of 3 items, on the GDS of the same digest (ec705db25ef5), run in
the first release run's clone (`runs/release_1_4.rst`, section 5).

The metal revision changes only the wires of the 52 trunk nets and of 63
neighbouring nets that the router moved for them, two of them in the
clock channel between the macro columns (run record `runs/rev1_metal.rst`,
with its tables before and after in `runs/rev1_metal_tables.rst`). No end
missed, so no net needed mending by routing. The part reads revision 1's
`ID` (0x6D0A), since the design has no metal-programmable revision bits,
and is told apart by its marking alone.

The hand-off of the metal revision is built by make and is not committed:

| Target | Builds |
|---|---|
| `make eco_rev1_metal` | release 1.0's layout, revision 1's ECO, the metal revision's stages and its final files in `build/rev1_metal/` |
| `make signoff_rev1_metal` | all of that, revision 1's final database, and the whole sign-off of the metal revision with the project's own checks |
| `make views_rev1_metal` | the views of section 10 of the integration notes in `build/rev1_metal/views/` |
| `make check_views_rev1_metal` | reads them back against the interface pins and the metal revision's sign-off run; accepts only SIGNOFF PASS |
| `make pin_timing_rev1_metal` | the metal revision's pin timing and ring chain tables in doc/ |
| `make drc_extra_rev1_metal` | the kit's extra DRC rules on the metal revision's GDS |
| `make metal_picture` | the picture of the rerouted trunk nets |
| `make metal_overflow metal_reroutes metal_masks metal_cases` | the global-route overflow, the rerouted nets, the GDS masks against revision 1's and the bad cases of these checks |
| `make metal_compare` | the tables before and after, from revision 1's and the metal revision's whole sign-off runs |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, the sign-off command's lock, design, bench,
coverage and mutant checks, the same for revision 1's patched copy (its
model tests, lock, design and bench, the release runs within its runs and
its bad runs), synthesis, the layout to detailed placement with the
floorplan check and its bad cases, the early sign-off of the placed design
and the equivalence of the placed netlist with the RTL, and for speed
grade 2 its vectors and their check, its bench and bad runs, its layout to
detailed placement with the floorplan check and the ceiling's bad case,
the bad cases of its final timing comparison, the equivalence of its
placed netlist with the patched RTL and its early sign-off, and the lock
and design checks of the metal revision's configuration. The metal
revision has no early check in CI, since its cells and places are
revision 1's, which exist only once release 1.0 is routed and revision 1's
ECO has run on it, and CI builds no routed layout. On a clean clone of
commit ae1bdd4 with an empty HOME it passed in 17.4 minutes (ed826f9, whose code it holds, in 18.1).

Other targets: `make synth`, `make place` (floorplan to detailed placement),
`make equivalence`, `make early`, `make check_floorplan`, `make scan_sim`,
`make xprop`, `make check_em`, and `make signoff`, which rebuilds every stage
from a clean checkout and runs the whole sign-off with the project's own
checks. After it, `make views check_views` builds and reads back the
hand-off views, `make doc_tables pin_timing power_groups` regenerates the
documents' tables from the sign-off run, and `make doc_picture
power_grid_picture` draws the layout and grid pictures.

Revision 1 has targets of its own: `make rev1_sources` (the patched copy
in `build/rev1/src` and its design description), `make rev1_model`,
`make rev1_vectors` and `make rev1_bad` (its model tests, the release runs
within its runs, and its bad runs), `make eco_rev1` (the release layout,
the patched synthesis, the ECO stages and the final files in
`build/rev1/`), `make signoff_rev1` (all of that and the whole sign-off of
revision 1 with the project's own checks), `make views_rev1
check_views_rev1`, `make eco_frozen` (the frozen table's exceptions),
`make eco_cases` (the repair stage's bad case), and `make eco_compare
eco_picture` (the tables and picture of its run record).

Speed grade 2 has targets of its own: `make g2_sources` (the grade's
copy, vectors and design description in `build/g2`), `make g2_vectors`,
`make g2_bench` and `make g2_bad` (the release's and revision 1's vectors
unchanged, the grade's runs through the sign-off bench check, and its bad
runs), `make g2_synth` and `make g2_STAGE` for every layout stage and own
check (for example `g2_place`, `g2_final_odb`, `g2_check_clock`),
`make signoff_g2`, `make views_g2 check_views_g2`, `make drc_extra_g2`,
`make g2_picture`, `make g2_final_timing` and `make g2_final_correlation`
(the final database extracted as sign-off extracts it, timed on sign-off's
Liberty and compared with the grade's last whole sign-off run within
0.02 ns, which the grade's sign-off also runs), and `make
demand_correlation`, which holds the hold
demand sessions of the 25 link capture registers to the grade's sign-off
tables within 0.02 ns (Run record: hold demand sessions against sign-off).
Every grade target passes `GRADE=g2`, which adds the settings of
`flow/settings/g2/` over the release's, and the grade's own constraints,
build folder and sign-off configuration. The grade's clock
check holds the trunks of `clk`, `lnk_clk` and `ring_clk` to the trunk
rule, and its sign-off also runs `make check_clock_cases`, which must see
the check fail on a copy of the layout with one link clock trunk net at
the default width. `make check_clock_frozen` runs the same check on the
final layouts of release 1.0 and revision 1 and keeps its logs (run
record "clock trunks from every clock pad").

The metal revision's targets are in the release 1.4 section above. Its
stages run at four threads, as revision 1's layout does, and start from
revision 1's routed database as `make eco_rev1` rebuilds it.

The project needs the installed design tools named in `tools/README.rst`
(synthesis, place and route, simulation, equivalence), OpenROAD, KLayout,
Verilator, Python 3, the IHP SG13G2 kit under `$PDK_ROOT`, the layout
platform under `$FLOW_HOME`, and the machine's `signoff` command, which is
the project's sign-off: only its SIGNOFF PASS counts as signed off.
`make tools_check`, which CI runs before `make ci`, fails where a design
tool is missing from `PATH`.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specifications, design review, integration notes |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, SRAM models |
| model/ | reference model |
| tests/ | model tests, unit benches, vectors, planted faults, check cases |
| constraints/ | SDC by mode (the grade's in constraints/g2/, the metal revision's crossing bound in constraints/rev1_metal/) |
| flow/ | layout stages, the ECO stages of revision 1 and of its metal revision, and their settings (the grade's in flow/settings/g2/) |
| eco/ | revision 1's patches of the RTL, model and bench, and the make rules that apply them |
| grade2/ | speed grade 2's bench patch, design description, vector checks and make rules |
| tools/ | tool-specific scripts, versions and steps |
| signoff/ | sign-off configuration, locked limits, own checks |
| runs/ | table of runs and run records |
