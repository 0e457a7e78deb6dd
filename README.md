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

![Second metal revision of revision 1](runs/rev1_metal2_trunks.png)

*Release 1.5 (2,842.56 um die) with the 93 trunk nets below the clock
gates and on the report clock that it routed again at double width.
Drawn by `make metal2_picture`.*

## Releases

The following table gives every release of the die. The part to take at
the requirements' 117.5 MHz core clock is release 1.5, and at a 141 MHz
core it is release 1.3.

| Release | Level | What it is | Commit | Sign-off verdict |
|---|---|---|---|---|
| 1.0 | `gmelinite` | revision 0 | ca50158 | OPEN: mutants |
| 1.1 | `gmelinite_rev1` | revision 1, channel 1's own CFAR settings, an ECO on release 1.0's layout | 9bd3068 | OPEN: mutants |
| 1.2 | `gmelinite_g2` | speed grade 2 of revision 1, replaced by release 1.3 | dfd0c36 | OPEN: mutants, setup of one link input |
| 1.3 | `gmelinite_g2` | speed grade 2 of revision 1, 141.0 MHz core and 120 MHz link; **the part to take at 141 MHz** | 555773f | OPEN: mutants |
| 1.4 | `gmelinite_rev1_metal` | metal revision of revision 1, link and ring trunks at double width; replaced by 1.5 | ed826f9 (sign-off at e628ac6) | OPEN: mutants |
| 1.5 | `gmelinite_rev1_metal2` | second metal revision, trunks below the clock gates and on the report clock at double width; **the part to take at 117.5 MHz** | 803042f | OPEN: mutants |

No release is signed off, since in each release's own run (run records
"Release 1.0 run" to "Release 1.5 run" in runs/) the level's whole
sign-off ended SIGNOFF OPEN on the mutant score alone, and in release 1.2
on one link input's setup as well. The [release notes](doc/releases.rst)
give each release's run, figures and hand-off.

## Targets and results

The following table gives release 1.5's figures against the targets, from
its release run (`release_1_5`, commit 803042f), with release 1.4's figure
in parentheses where it moved.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 117.5 MHz (8.511 ns), every mode and corner | +1.457 ns worst, the link inputs | `release_1_5`, 803042f |
| Hold | 50 ps uncertainty, every mode and corner | +0.045 ns worst (+0.070 ns), a scan input in the BIST gate's group | `release_1_5`, 803042f |
| Hold, ends on the changed clock nets | met at the fast and typical corners | +0.045 ns fast, +0.132 ns typical (+0.079, +0.171 ns) | `release_1_5`, 803042f |
| Throughput | 1,024 core cycles a line | 1,024 | `release_1_5` bench, 803042f |
| Core clock insertion | under 3.5 ns from the `clk` pad, slow corner | 2.517 ns (2.505 ns), 2.653 ns in shift | `release_1_5`, 803042f |
| Clock trunks | double width from every clock pad to the last buffer level | 375 trunk nets with the walk through the clock gates, 0 without the rule; tapers up to 4.25 um | `release_1_5`, 803042f |
| Crossings | every crossing bounded | 8.5 ns bound, +7.156 ns; crossings 10 of 10 | `release_1_5`, 803042f |
| Frozen layout | release 1.4's cells, placement and outline kept | 12 of 12 items; 0 cells changed, 220 nets routed again (at most 242) | `release_1_5`, 803042f |
| Equivalence, rtl | final netlist equal to the patched netlist and RTL | 6 of 6, 7 of 7 | `release_1_5`, 803042f |
| Static IR drop | 1.6% at peak power | 0.74% at 120.41 mW | `release_1_5`, 803042f |
| Electromigration | half the LEF DC limit at 1.25 x peak | worst 0.513 of the half limit | `release_1_5`, 803042f |
| DRC, LVS, antennas | clean with fill and seal ring | 0 markers; clean; 0 violations | `release_1_5`, 803042f |
| Extra DRC rules | clean | 3 of 3 on the release GDS (d012e64a37b5) | `drc_extra_rev1_metal2`, 803042f |
| Scan | 8 chains, shift on the final netlist | 9,635 flops, 10,413 bits, 0 wrong | `release_1_5`, 803042f |
| Memory BIST | passes on the final netlist | gate-level 24 of 24 | `release_1_5`, 803042f |
| Mutants | 26 of 30 | 24 of 30 (open) | `release_1_5`, 803042f |

## Status

Closed:

- Specifications, integration and release notes, design review (doc/).
- Reference model, the whole RTL, the top-level testbench of twelve runs,
  unit benches and the constraints of the func, shift and mbist modes.
- Synthesis, layout to a filled and sealed GDS, hand-off views, and the
  project's own checks, each seen to fail on its bad inputs.
- Revision 1 as an ECO, speed grade 2 with its link window, the metal
  revision with the link and ring trunks at double width, and the second
  metal revision with the trunks below the clock gates and on the report
  clock at double width.
- The probe of every release's trunks through the clock gates.
- In release 1.5's run: timing in every mode and corner, DRC, LVS,
  antennas, equivalence, the gate-level bench, the goals, IR drop, the
  grid and every own check, with the clock check's trunk walk through the
  gates.

Open, each a row of `signoff/pending` with its reasons:

- `gmelinite:mutants:all`: 24 of 30 caught, 26 needed (release 1.0).
- `gmelinite_rev1:mutants:all`: 24 of 30, the six survivors of release 1.0.
- `gmelinite_g2:mutants:all`: 24 of 30, revision 1's draw.
- `gmelinite_rev1_metal:mutants:all`: 24 of 30, revision 1's draw.
- `gmelinite_rev1_metal2:mutants:all`: 24 of 30, revision 1's draw.

In the mutants-only sign-off runs of release 1.0 and revision 1 of
2026-12-27 at commit 33c6d10, sign-off's own proof left each of the six
survivors undecided at its time limit, with no difference found on any
output.

Weaknesses, by their rows in the design review record:

- F8: RTL simulation of the divided `rpt_clk` cannot show record timing
  after a core soft reset.
- C3: split taking effect in mid-line has no bad run.
- G5: releases 1.0 and 1.1 bound no path between `lnk_clk` and `ring_clk`.
- R1 (speed grade 2): the link inputs keep the hold delay that scan shift
  demands.
- R3 (speed grade 2): no crosstalk analysis of the reset and scan enable
  trees.
- R12 (speed grade 2): mode files found by fixed names; two bad runs
  share one message.
- L3 and M6: releases 1.0 and 1.1 route 145 trunk nets at the default
  width (52 found by the clock check), release 1.4 93; release 1.5 mends
  them all.
- T9: speed grade 2 (release 1.3) routes 119 trunk nets below its clock
  gates and on its report clock at the default width, not mended.
- M7 and W2: in release 1.4 the rerouted link and ring trees got up to
  0.056 ns later in sign-off's extraction.
- T12: release 1.5's gated groups capture up to 0.037 ns later; worst hold
  +0.045 ns (release 1.4: +0.070 ns).

Every views check fails on the verdict alone, since it accepts only
SIGNOFF PASS (88 of 89 items pass on release 1.5's views). The integration
notes, section 11, give the known limits.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, sign-off's lock, design, bench, coverage and
mutant checks, revision 1 and speed grade 2 with their benches and bad
runs, synthesis, the layout to detailed placement with its own checks, the
early sign-off and equivalence of the placed netlists, the reset sweep,
and the lock and design checks of both metal revisions, which have no
early check since CI builds no routed layout. On a clean clone of commit
eb0983c, whose code and checks the README's commit holds, with an empty
HOME it passed in 17.5 minutes.

`make signoff` rebuilds release 1.0 from a clean checkout and runs its
whole sign-off with the project's own checks. The following table gives
each level's own targets, and the release notes list the rest.

| Level | Sign-off | Views | Release notes |
|---|---|---|---|
| `gmelinite` | `make signoff` | `make views check_views` | section 2.4 |
| `gmelinite_rev1` | `make signoff_rev1` | `make views_rev1 check_views_rev1` | section 3.4 |
| `gmelinite_g2` | `make signoff_g2` | `make views_g2 check_views_g2` | section 4.3 |
| `gmelinite_rev1_metal` | `make signoff_rev1_metal` | `make views_rev1_metal check_views_rev1_metal` | section 6.4 |
| `gmelinite_rev1_metal2` | `make signoff_rev1_metal2` | `make views_rev1_metal2 check_views_rev1_metal2` | section 7.4 |

The machine's `signoff` command is the project's sign-off, and only its
SIGNOFF PASS counts as signed off. The project also needs the synthesis,
layout, simulation and equivalence tools described in `tools/`, OpenROAD,
KLayout, Verilator, Python 3, the IHP SG13G2 kit under `$PDK_ROOT` and the
layout platform under `$FLOW_HOME`. `make tools_check`, which CI runs
before `make ci`, fails where a design tool is missing from `PATH`.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specifications, design review, integration notes, release notes |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, SRAM models |
| model/ | reference model |
| tests/ | model tests, unit benches, vectors, planted faults, check cases |
| constraints/ | SDC by mode (the grade's in g2/, the metal revisions' crossing bound in rev1_metal/) |
| flow/ | layout stages, the ECO stages of revision 1 and its metal revisions, the trunk probe, and their settings |
| eco/ | revision 1's patches of the RTL, model and bench, and the make rules that apply them |
| grade2/ | speed grade 2's bench patch, design description, vector checks and make rules |
| tools/ | tool-specific scripts, versions and steps |
| signoff/ | sign-off configuration, locked limits, own checks |
| runs/ | table of runs and run records |
