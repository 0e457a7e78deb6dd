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

![Release 1.8](doc/layout_rev3.png)

*Release 1.8 (revision 3, 2,842.56 um die), routed, with its ten SRAM
macros in two columns. Drawn by `make rev3_picture` from release 1.8's
layout.*

## Releases

The following table gives every release of the die. The part to take at
the requirements' 117.5 MHz core clock is release 1.8, and at a 141 MHz
core it is release 1.9.

| Release | Level | What it is | Commit | Sign-off verdict |
|---|---|---|---|---|
| 1.0 | `gmelinite` | revision 0 | ca50158 | OPEN: mutants |
| 1.1 | `gmelinite_rev1` | revision 1, channel 1's own CFAR settings, an ECO on release 1.0's layout | 9bd3068 | OPEN: mutants |
| 1.2 | `gmelinite_g2` | speed grade 2 of revision 1, replaced by release 1.3 | dfd0c36 | OPEN: mutants, setup of one link input |
| 1.3 | `gmelinite_g2` | speed grade 2 of revision 1, 141.0 MHz core and 120 MHz link; replaced by 1.9 | 555773f | OPEN: mutants |
| 1.4 | `gmelinite_rev1_metal` | metal revision of revision 1, link and ring trunks at double width; replaced by 1.5 | ed826f9 (sign-off at e628ac6) | OPEN: mutants |
| 1.5 | `gmelinite_rev1_metal2` | second metal revision, trunks below the clock gates and on the report clock at double width; replaced by 1.6 | 803042f | OPEN: mutants |
| 1.6 | `gmelinite_rev2` | revision 2: revision 1 with the link FIFO flushed by soft resets and the distance flag of lines after dropped starts, laid out anew with every clock trunk at double width; replaced by 1.7 | b6050d4 (sign-off at dd93b60) | OPEN: mutants |
| 1.7 | `gmelinite_rev3` | revision 3: revision 2 with a line that the receiver takes and loses to a link reset counted as dropped for coincidence, laid out anew; replaced by 1.8 | 374576d | OPEN: mutants |
| 1.8 | `gmelinite_rev3` | revision 3 laid out again by the mended power grid stage, without the supply vias inside the pads that broke the kit's TopVia rules; **the part to take at 117.5 MHz** | cd42293 | OPEN: mutants |
| 1.9 | `gmelinite_g2` | speed grade 2 laid out again by the mended power grid stage, as release 1.8; **the part to take at 141 MHz** | cd42293 | OPEN: mutants |

No release is signed off, since in each release's own run (run records
"Release 1.0 run" to "Release 1.7 run" and "Pad vias" in runs/) the
level's whole sign-off ended on the mutant score, and in release 1.2 on one
link input's setup as well. Releases 1.0 to 1.5, release 1.3 among them,
carry the two faults that revision 2 mends, releases 1.0 to 1.6 the fault
that revision 3 mends (integration notes, section 11), and releases 1.0 to
1.7 the 24 supply via arrays inside the core supply pads that break the
kit's rules TV1.a, TV1.b, TV2.a and TV2.b (design review, section 10).
The runs of releases 1.8 and 1.9 were made in a work tree at their commit
with an empty build folder, not from a fresh clone on another machine. The
[release notes](doc/releases.rst) give each release's run, figures and
hand-off.

## Targets and results

The following table gives release 1.8's figures against the targets, from
its run (`release_1_8`: the whole sign-off and the project's own checks at
cd42293, on one layout), with release 1.7's figure in parentheses where it
moved. Release 1.8's sources, netlist and routed wires are release 1.7's.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 117.5 MHz (8.511 ns), every mode and corner | +1.610 ns worst, a link input | `release_1_8`, cd42293 |
| Hold | 50 ps uncertainty, every mode and corner | +0.029 ns worst, a link input as a scan input in shift; +0.063 ns in func | `release_1_8`, cd42293 |
| Throughput | 1,024 core cycles a line | 1,024 | `release_1_8` bench, cd42293 |
| Coincidence | a trailing hit matches a leading hit exactly D line starts earlier | `coinc_wrap`, `coinc_lost`, `coinc_lost_near`, `coinc_lost_many` pass; revision 2 fails `coinc_lost` | `release_1_8` bench, cd42293; CI |
| Standard cells | nearest 31,000 with the sizing parameter set | 37,130 at two orientations, 20% over the plan | `release_1_8`, cd42293 |
| Core clock insertion | under 3.5 ns from the `clk` pad, slow corner | 2.497 ns, 2.679 ns in shift | `release_1_8`, cd42293 |
| Clock trunks | double width from every clock pad to the last buffer level | 386 trunk nets with the walk through the clock gates, 0 without the rule; tapers up to 4.25 um | `release_1_8`, cd42293 |
| Crossings | every crossing bounded, each with a true reason | crossings 11 of 11 with the line toggle held with the line tags; release 1.0 fails the reset entries on 4 crossings; 8.5 ns bounds, the new line-tag paths +3.695 ns under theirs in release 1.7's run | `release_1_8`, cd42293 |
| Equivalence, rtl | final netlist equal to the patched netlist and RTL | 6 of 6, 7 of 7 | `release_1_8`, cd42293 |
| Static IR drop | 1.6% at peak power | 0.742% at 120.92 mW (0.76%) | `release_1_8`, cd42293 |
| Electromigration | half the LEF DC limit at 1.25 x peak | worst 0.419 of the half limit (0.421) | `release_1_8`, cd42293 |
| DRC, LVS, antennas | clean with fill and seal ring | 0 markers with the kit's pads and SRAMs as black boxes; clean; 0 violations | `release_1_8`, cd42293 |
| DRC in the pad ring band | the kit's main and maximal decks clean with the pads' own layouts | no marker clear of the cut (12,900 within 5 um of it, listed); the case with the pad vias put back fails on TV1.a, TV1.b, TV2.a, TV2.b; release 1.7 carries the vias | `release_1_8`, cd42293 |
| Extra DRC rules | clean | 3 of 3, 0 errors of the maximum rule set, on release 1.8's GDS (e03dd853cc0c) in 8,146 s with a patience of 9 (release 1.7's: not judged, stopped at the 180-minute time-out) | `drc_extra_rev3`, cd42293 |
| Scan | 8 chains, shift on the final netlist | 9,667 flops, 10,189 bits, 0 wrong | `release_1_8`, cd42293 |
| Memory BIST | passes on the final netlist | gate-level 24 of 24 | `release_1_8`, cd42293 |
| Mutants | 26 of 30 | 24 of 30 (open), the six survivors of release 1.0 | `release_1_8`, cd42293 |

## Status

Closed:

- Specifications, integration and release notes, design review (doc/).
- Reference model, the whole RTL, the top-level testbench, unit benches
  and the constraints of the func, shift and mbist modes.
- Synthesis, layout to a filled and sealed GDS, hand-off views, and the
  project's own checks, each seen to fail on its bad inputs.
- Revision 1 as an ECO, speed grade 2 with its link window, both metal
  revisions with every clock trunk at double width.
- Revision 2: the link FIFO flushed by soft resets, so that no reset
  reaches another domain's registers at an unrelated time, and the
  distance flag after 64 or more dropped line starts, with a new layout
  whose tree stage gives every trunk net the rule; the crossing case on
  release 1.0 and the coincidence run on revision 1, each seen to fail.
- Revision 3: a line that the receiver takes and loses to a link reset's
  flush counts as dropped for the distance flag, so that a trailing hit is
  coincident only with a leading hit exactly D line starts earlier, with a
  new layout; the lost-line run on revision 2's bench, seen to fail, and
  the crossing case on release 1.0.
- The supply vias inside the pads (design review, D1): the power grid
  stage leaves out every via between two of a pad's own pin layers, the
  floorplan check holds the supply vias inside pads against the pads' pin
  shapes, and `check_ring_drc` runs the kit's main and maximal DRC decks on
  the pad ring band of the GDS with the pads' own layouts; each is seen to
  fail on its case, and release 1.0's unmended layout fails both.
- In release 1.8's run: timing in every mode and corner, DRC, LVS,
  antennas, equivalence, crossings, the gate-level bench, the goals, IR
  drop, the grid and every own check, the ring DRC among them.

Open, each a row of `signoff/pending` with its reasons:

- `gmelinite:mutants:all`: 24 of 30 caught, 26 needed (release 1.0).
- `gmelinite_rev1:mutants:all`, `gmelinite_g2:mutants:all`,
  `gmelinite_rev1_metal:mutants:all`, `gmelinite_rev1_metal2:mutants:all`,
  `gmelinite_rev2:mutants:all` and `gmelinite_rev3:mutants:all`: 24 of
  30, the same six survivors.

The kit's extra DRC rules, which the whole sign-off leaves out at this
size, passed on release 1.8's GDS with a patience of 9 (`make
drc_extra_rev3`, 8,146 s). On release 1.7's GDS they had stopped at the
180-minute time-out with no verdict, and they were not run again on it.

In the mutants-only sign-off runs of release 1.0 and revision 1 of
2026-12-27 at commit 33c6d10, sign-off's own proof left each of the six
survivors undecided at its time limit, with no difference found on any
output.

Weaknesses, by their rows in the design review record:

- D1: releases 1.0 to 1.7, as built at their commits, carry the 24
  supply via arrays inside the core supply pads that break TV1.a, TV1.b,
  TV2.a and TV2.b. Releases 1.8 and 1.9 are revision 3 and speed grade 2
  laid out again without them.
- D2: sign-off's DRC takes the kit's pads, SRAMs, bond pads and ring cells
  as black boxes, so it cannot show a shape of the top that breaks a rule
  against their own layouts; `check_ring_drc` stands in for the pad ring
  band alone.
- D3: the shapes of the top over the SRAM macros are judged against the
  macros' own layouts by no check, and the kit's SRAM layout has 256
  Metal1 pin shapes off the 5 nm grid.
- D4 and D5: markers within 5 um of the band's cut are listed and not
  counted; a first, wider band gave ten pSD.d markers of the maximal deck
  at the fill cells ending the first rows at the core's east edge, which
  neither a small window of the mended layout nor the whole-die extra rules
  on release 1.8's GDS repeat; where they came from was not traced.

- N8: releases 1.0 to 1.5, speed grade 2 among them, carry the reset
  crossing and coincidence faults; speed grade 2 has no mended layout.
- N9: in releases 1.0 to 1.6, speed grade 2 among them, a line taken just
  before a link reset lands can be lost uncounted and take the distance
  flag with it, so that a later line matches a leading hit 16,384 + D line
  starts back. Revision 3 (release 1.7) mends it.
- P4 and P5: the bench's lost-line run cannot tell the lost line's own
  flag from the gap test, which only the link unit bench separates, and
  the forms "64 or more" and "more than 64" at a lost line are equivalent,
  so no run tells them apart. The lost-line runs depend on the bench's
  fixed phase between `clk` and `lnk_clk`.
- F8: RTL simulation of the divided `rpt_clk` cannot show record timing
  after a core soft reset.
- C3: split taking effect in mid-line has no bad run.
- G5: releases 1.0 and 1.1 bound no path between `lnk_clk` and `ring_clk`.
- R1, R3 and R12 (speed grade 2): link input hold delay for scan shift, no
  crosstalk analysis of the reset and scan enable trees, mode files found
  by fixed names.
- T9: speed grade 2 routes 119 trunk nets below its clock gates and on its
  report clock at the default width.
- L3, M6, M7, W2 and T12: the trunk nets at the default width and the later
  gated groups of releases 1.0 to 1.5, which the new layouts of revisions 2
  and 3 do not carry.

Every views check fails on the verdict alone, since it accepts only
SIGNOFF PASS (88 of 89 items pass on release 1.7's views). The integration
notes, section 11, give the known limits.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, sign-off's lock, design, bench, coverage and
mutant checks, revision 1's copy and speed grade 2 with its bench and bad
runs, revision 2's copy with its model tests, bench, bad runs and its
coincidence run on revision 1's bench, revision 3's copy with its model
tests, bench, bad runs, unit benches and its lost-line run on revision 2's
bench, synthesis, the layouts to detailed placement of release 1.0, speed
grade 2 and revision 3 with their own checks, the early sign-off and
equivalence of the placed netlists, the reset sweep, and the floorplan
check's cases, `pad_own_via` among them. On a clean clone of commit
2bd185b, whose code and checks the README's commit holds, with an empty
HOME it passed in 24 minutes on this machine (26 minutes at a0afaf8 and
27 minutes at cd42293).

`make signoff` rebuilds release 1.0 from a clean checkout and runs its
whole sign-off with the project's own checks, the ring DRC of the pad ring
band among them (about 7 minutes at four jobs). The following table gives
each level's own targets, and the release notes list the rest.

| Level | Sign-off | Views | Release notes |
|---|---|---|---|
| `gmelinite` | `make signoff` | `make views check_views` | section 2.4 |
| `gmelinite_g2` | `make signoff_g2` | `make views_g2 check_views_g2` | section 4.3 |
| `gmelinite_rev2` | `make signoff_rev2` at 14b11bc | `make views_rev2 check_views_rev2` at 14b11bc | section 8.4 |
| `gmelinite_rev3` | `make signoff_rev3` | `make views_rev3 check_views_rev3` | section 9.4 |

Revision 1's ECO on release 1.0 and the two metal revisions on it
(releases 1.1, 1.4 and 1.5; `flow/eco.mk`, `flow/metal.mk` and
`flow/metal2.mk` with their stages, the trunk probe and the levels'
configurations) stay in the tree but are no longer built, since revision 2
is laid out anew and needs none of their stages. They run at commit
424c5bd, with `make signoff_rev1`, `make signoff_rev1_metal` and `make
signoff_rev1_metal2`. Revision 2's layout make file (`flow/rev2.mk`, release
1.6) stays in the tree in the same way, since revision 3 is laid out anew;
its layout, sign-off, views and picture targets run at commit 14b11bc,
while revision 2's copy, model, bench and bad runs stay in the build, as
revision 3's copy starts from it.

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
| constraints/ | SDC by mode (the grade's in g2/, revision 2's in rev2/, revision 3's in rev3/, the link-ring bound in rev1_metal/) |
| flow/ | layout stages and their settings, and the ECO, metal and revision 2 layout stages that are no longer built |
| eco/ | the patches of revisions 1 to 3 (RTL, model, bench, unit benches) and the make rules that apply them |
| grade2/ | speed grade 2's bench patch, design description, vector checks and make rules |
| tools/ | tool-specific scripts, versions and steps |
| signoff/ | sign-off configuration, locked limits, own checks |
| runs/ | table of runs and run records |
