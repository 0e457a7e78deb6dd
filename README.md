# gmelinite-dfp

gmelinite-dfp is a two-channel dark-field defect detection processor for film
and glass inspection, built as one chip on IHP SG13G2. One die serves one
1,024-pixel segment of a line-scan head. Dark-field and laser-scatter pixels
arrive on a 100 MHz forwarded-clock link; each channel is corrected against a
flat field, whitened by a running noise floor, filtered by matched filters at
four orientations over a seven-line window and thresholded by a CFAR detector.
Coincidence logic matches the two channels, and defects leave as 48-bit
records on a forwarded-clock report port. The core runs at 117.5 MHz with ten
SRAM macros in a 73-pad ring.

![Routed chip](doc/layout.png)

*The routed chip (2,872.80 um die): macro columns of the two channels on
the west, bitmaps on the south, the keep-out in the northeast corner.
Drawn by `make doc_picture` from the routed layout of the flow.*

**The chip is not signed off.** The fourth whole sign-off run of the routed,
filled and sealed chip (commit 97c9204, runs record
`runs/signoff_fourth.rst`) ended SIGNOFF OPEN with 28 checks passed. Timing
in every mode and corner, DRC, LVS, the rtl check, the gate-level bench and
every check of the project's own pass. Two misses remain in
`signoff/pending`: the mutant score, and the routing check's top layer, whose
locked limit misstates the requirement for a padded die. The same target on
a fresh clone with an empty HOME gave the same figures to the last digit.

The RTL is frozen at commit ad248db (specification, section 7.6).

## Targets and results

The following table gives the specification's targets and what has been
measured, with the run and commit that gave each figure.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 117.5 MHz (8.511 ns), every mode and corner | +1.311 ns worst, extracted, 5% OCV | `signoff_fourth`, 97c9204 |
| Hold | 50 ps uncertainty, every mode and corner | +0.077 ns worst | `signoff_fourth`, 97c9204 |
| Throughput | 1,024 core cycles a line | `FIGURE line_cycles 1024` | `signoff_fourth` bench, 97c9204 |
| Standard cells | about 31,000 (ceiling 62,000) | 41,277 at four orientations; no count from 2 to 6 within 10% | `signoff_fourth`, 97c9204 |
| Utilization | 53% square core | 52.3% routed (core 2,147.04 um, die 2,872.80 um) | `signoff_fourth`, 97c9204 |
| Core clock insertion delay | under 3.5 ns from the pad, slow corner | 2.65 ns (2.77 ns in shift) | `signoff_fourth`, 97c9204 |
| Static IR drop | 1.6% at peak power | 0.79% at 135.53 mW | `signoff_fourth`, 97c9204 |
| Electromigration | half the LEF DC limit at 1.25 x peak | worst 0.453 of the allowed half limit | `signoff_fourth`, 97c9204 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | 0 supply wire pairs closer | `signoff_fourth`, 97c9204 |
| DRC | clean, with fill and seal ring | 0 markers; the kit's extra rules, run on their own, pass too | `signoff_fourth`, 97c9204 |
| LVS | clean | clean | `signoff_fourth`, 97c9204 |
| Scan | 8 chains, shift on the final netlist | 9,999 flops, 10,689 bits shifted, 0 wrong | `signoff_fourth`, 97c9204 |
| Memory BIST | passes in simulation on the final netlist | passes on RTL and on both netlists, with SRAM faults injected | `signoff_fourth`, 97c9204 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 23 of 30 (open), 16 of 20 | `signoff_fourth`, 97c9204 |

## Status

Closed:

- Interface and design specifications, integration notes and the design
  review record (doc/).
- Bit-exact reference model (model/) and its tests (tests/model/).
- The whole RTL at full size (rtl/), with SRAM, clock-gate, synchronizer,
  clock-mux and pad wrappers, and the project's SRAM simulation models with
  fault injection (tb/models/).
- Top-level testbench of twelve runs (tb/), with vectors from the model
  (tests/cases/); bench and coverage pass.
- Constraints for the func, shift and mbist modes (constraints/), with the
  crossings listed by scheme in the sign-off configuration.
- Synthesis, equivalence of the synthesized and placed netlists with the RTL,
  early sign-off of the placed design.
- Layout from floorplan to a filled, sealed GDS (flow/): pad ring, macro
  columns, power grid with the keep-out ring, scan swap and eight stitched
  chains, clock trees with the SRAM branch ahead of its registers and a
  double-width trunk, routing on Metal1 to Metal5, antenna repair, fill.
- The project's own checks: floorplan, clock, scan shift, four-state,
  electromigration; each is seen to fail on its bad inputs.
- Hand-off views by `make views` (GDS, LEF, Liberty per corner, netlist,
  SPEF, SDC, pad list), read back by `make check_views`.
- Sign-off of timing in every mode and corner, DRC, LVS, the rtl check and
  the gate-level bench on the routed chip (fourth whole run).
- RTL freeze at commit ad248db, with the frozen netlist's cell area and
  the outline it gives (specification, section 7.6).

Open (each with its figure and cause in `signoff/pending`):

- Mutants: 23 of 30 caught where 26 are needed, after three rounds of bench
  work. The seven survivors change no output that the specification fixes;
  each is listed with its reason.
- The routing check's top layer: the 53 signal ports sit on TopMetal2 bond
  pads, so the locked limit of Metal5 misstates the requirement for a padded
  die. No signal wire runs above Metal5 (floorplan check).

The whole sign-off run leaves out the kit's extra DRC rules, as its
configuration does for a design of this size. They were run once on the
fourth run's GDS, on their own, and passed (runs record
`runs/signoff_fourth.rst`, section 4).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, the sign-off command's lock, design, bench,
coverage and mutant checks, synthesis, the layout to detailed placement with the
floorplan check and its bad cases, the early sign-off of the placed design
and the equivalence of the placed netlist with the RTL.

Other targets: `make synth`, `make place` (floorplan to detailed placement),
`make eqcheck`, `make early`, `make check_floorplan`, `make scan_sim`,
`make xprop`, `make check_em`, and `make signoff`, which rebuilds every stage
from a clean checkout and runs the whole sign-off with the project's own
checks.

The project needs the installed design tools named in `tools/README.rst`
(synthesis, place and route, simulation, equivalence), OpenROAD, KLayout,
Verilator, Python 3, the IHP SG13G2 kit under `$PDK_ROOT`, the layout
platform under `$FLOW_HOME`, and the machine's `signoff` command, which is
the project's sign-off: only its SIGNOFF PASS counts as signed off.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specifications, design review, integration notes |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, SRAM models |
| model/ | reference model |
| tests/ | model tests, unit benches, vectors, planted faults, check cases |
| constraints/ | SDC by mode |
| flow/ | layout stages and their settings |
| tools/ | tool-specific scripts, versions and steps |
| signoff/ | sign-off configuration, locked limits, own checks |
| runs/ | table of runs and run records |
