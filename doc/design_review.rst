.. ============================================================================
.. design_review.rst    Faults found in the plan and their cover
.. ============================================================================

=====================================
gmelinite-dfp Design Review Record
=====================================

1 Scope
=======

The architecture plan was reviewed against the customer requirements before
design work, by working concrete cases through it. A second set of cases was
found later by reading the plan and the requirements. Faults found while the
design was built are listed with them. The table below gives each case that
held for the plan, its severity, the fix now in the interface and design
specifications, and the test or run that covers it.

Bench runs are named by their plusargs (``+test=NAME``) in the top-level
testbench; model tests are in ``tests/model``.

2 Findings
==========

The findings are listed in the order in which they were raised.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A 16-bit mean with a truncating shift settles 2^(s-5) counts low and the
       deviation collapses, so whitened background saturates.
     - high
     - 18-bit mean and 14-bit deviation in 1/64 grey, shift 1 to 6, dithered
       increments (design spec 4.4).
     - Model test of one column with Gaussian input (mean 1,000, sigma 2) at
       shift 6 for 1,024 lines; the RTL is held bit-exact to the model by
       every bench run that compares records.
   * - R2
     - A die that runs a frame and passes its hop count on unchanged lets
       later dies run it too.
     - high
     - Every die decrements the hop count it forwards and runs a frame only
       on a received zero (interface spec 5.2).
     - ``+test=ring``: four chained dies, writes in the orders 0 to 3 and
       3 to 0, each read back.
   * - R3
     - A leading-only record cannot know D lines ahead whether a match
       follows.
     - medium
     - Leading and trailing hit records are sent at detection with their own
       fields; coincident records for matching trailing hits (interface spec
       4.2).
     - ``+test=records``: one defect in both channels D lines apart, one
       leading only, one trailing only, exact record list.
   * - R4
     - Diagonal kernels sum to +2, so bright areas read as diagonal.
     - medium
     - Centre weights balanced per kernel by the constant function, which
       stops elaboration if a kernel does not sum to zero (design spec 4.6).
     - Model test for 2 to 6 orientations (flat patch gives zero, impulse
       response); elaboration of the RTL at each orientation count.
   * - R5
     - A statistics clear through free cycles has no free cycle at full rate
       and races write-back.
     - low
     - The restart is a mode of the update path for one whole line (design
       spec 4.4, interface spec 7.1).
     - ``+test=restart``: restart requested in mid-line at full link rate.
   * - R6
     - Pairs and gain fills in flight can access a macro around the
       A_BIST_EN switch, which the macro forbids.
     - high
     - Fixed BIST entry and exit sequence (interface spec 8).
     - Assertion in every SRAM wrapper; ``+test=bist`` starts BIST in
       mid-line and during a gain fill and writes the run bit during BIST.
   * - R7
     - Padding a short line lets the 16-entry link FIFO overflow on the next
       line.
     - medium
     - The receiver drops a line that starts while padding is in progress
       (interface spec 3.2).
     - ``+test=lines``: 990- and 900-pixel lines at gaps of 0, 4 and 20
       cycles, a 1,000-pixel line followed by full lines.
   * - R8
     - Back-to-back lines cannot be framed by ``lnk_lval`` alone, and a
       one-cycle gap at the core's period gives 1,025 cycles a line.
     - medium
     - One-cycle gap required; the rate run uses an 8.503 ns link clock.
     - ``+test=rate``: prints ``FIGURE line_cycles``, no drop allowed.
   * - R9
     - Changing the leading channel while running matches a channel against
       its own earlier hits.
     - medium
     - A change of the leading channel or of D clears the coincidence
       history (design spec 4.8).
     - ``+test=lead_change`` at D = 1 and D = 64.
   * - R10
     - A core soft reset in mid-record leaves the receiver completing a
       record from idle beats.
     - low
     - The core reset waits for a record boundary, at most six core cycles
       (interface spec 6.2).
     - ``+test=soft_reset``: the request at each of the six core-cycle phases
       of a record with the port saturated.
   * - R11
     - Peak power was underestimated, and all-macro BIST exceeds the
       functional peak.
     - high
     - Grid sized for 1.25 times 90 mW; BIST in two groups of five macros.
     - Sign-off power from ``+test=workload``: 120.22 mW at two
       orientations, static drop 0.74%, electromigration at 0.513 of the
       allowed half limit (run record of the fifth whole sign-off run; the
       first run, at four orientations, read 135.89 mW). The check on a
       BIST activity has not been run yet.
   * - R12
     - The die had no room for bond pads and seal ring.
     - medium
     - Die is the core plus 2 x (70 + 70 + 180 + a core ring band of at
       least 40) um, rounded to the row grid (design spec section 7).
     - Floorplan stage with pads and the placement check; the first whole
       sign-off run's DRC found no seal ring or pad rule broken (its misses
       are fill spacing and the keep-out ring joints), and the third found
       no DRC marker at all.
   * - R13
     - The orientation rule had no unique answer.
     - low
     - Count synthesized standard cells, pads and macros aside; a tie goes to
       fewer orientations.
     - First synthesis at each candidate count (runs record on orientation
       count).
   * - R14
     - SRAM hold was budgeted at 0.9 ns, but data and mask pins need up to
       1.06 ns at the slow corner.
     - medium
     - Macros clocked ahead of their neighbour registers; the rest by delay
       cells.
     - Sign-off hold in func and mbist at every corner: no macro pin
       misses in the first whole sign-off run (its only hold misses are the
       scan inputs in shift).
   * - S1
     - A dropped line breaks the coincidence delay and the line numbers: the
       trailing line is compared with the wrong leading line, and a core
       counter drifts from the head's other dies.
     - high
     - Lines are numbered at the link, dropped ones included; the bitmap is
       addressed by line number with a valid bit per slot, so dropped lines
       read as empty (interface spec 3.2, design spec 4.8).
     - ``+test=drop_numbering``: D = 20 with a dropped line between a
       leading defect and its match; model test of coincidence across a
       dropped line.
   * - S2
     - At shift 6 a rounded update cannot resolve less than one grey level,
       leaving a fixed column pattern that the vertical kernel amplifies.
     - medium
     - The constant half is replaced by the bit-reversed low bits of a line
       count (design spec 4.4).
     - Model test with columns of true means 100.1 and 100.9 grey.
   * - S3
     - A line that starts within a few cycles after a short line ends is
       accepted before padding begins and overflows the FIFO.
     - high
     - The receiver sets its own pad-wait flag when a line ends short and
       clears it only when the core's idle flag is high and the FIFO has
       been seen empty for four link cycles; an idle edge alone could be a
       stale one from before the short line (design spec 4.2).
     - ``+test=lines``: a 500-pixel line followed after the minimum gap by a
       line starting 20 ns after its last pixel.
   * - S4
     - A link reset in mid-line leaves the core with an unfinished line and
       no agreed rule for it.
     - medium
     - Pair issue pads a cut line to column 1,023 from the column after
       the last one issued; the receiver accepts no line until the padding
       is done (interface spec 6.2). From revision 2 the FIFO is flushed
       rather than reset, so no reset reaches pair issue (design spec 3.3,
       row N1).
     - ``+test=resets``: link reset in mid-line; from revision 2 also
       ``+test=flush_slow``.
   * - P1
     - A CFAR running sum is a recurrence, so an unknown response before the
       window is qualified stays in the sum for ever in four-state
       simulation, and garbage from unwritten line buffers would stay in the
       sums of any implementation that does not cancel it exactly.
     - low
     - The response of a centre line that is not qualified is forced to zero
       (design spec 4.6), and the sums and their delay line are reset.
     - Four-state simulation after reset of the synthesized netlist
       (``make xprop``): no unknown control output.
   * - P2
     - Three kinds of record can close in one cycle while one record a cycle
       enters the report FIFO, so a single arbiter can reorder or lose them
       silently.
     - medium
     - One waiting place per type, a fixed priority, and a counted drop
       when a waiting place is still full; order is kept within a type
       (interface spec 4.3).
     - ``+test=workload`` with the port saturated checks each type's order
       and the drop count.
   * - F1
     - The sizing rule kept four orientations (41,277 cells) because no
       count came within 10% of the planned 31,000, although two
       orientations (36,642 cells) come nearer.
     - medium
     - The rule takes the count from 2 to 6 nearest 31,000 with no proviso,
       so ``ORIENTATIONS`` is 2 in every module and in synthesis and the ID
       register reads 0x6D02. The planned size is about 36,600 cells (design
       spec 1.1). This is an RTL change after the first freeze, and the RTL
       is frozen again at it (design spec 7.6).
     - The size check of the fifth whole sign-off run (36,698 cells); model
       tests, every bench run, coverage and mutants at two orientations.
   * - F2
     - The outline was derived from the netlist of four orientations, so
       it is larger than the chip that the sizing rule gives.
     - medium
     - The outline is derived again from the netlist of two orientations:
       core 2,116.80 um (70 x 30.24 um), die 2,842.56 um, 8,080,147 um2
       (design spec 7.1). The bands are re-sized, the macros placed by
       query, and the keep-out, pad order and grid kept.
     - The die-area goal of the sign-off limits (at most 8,080,148 um2) in
       the fifth whole run; the floorplan check on the routed layout, and
       its bad case ``old_outline``, which fails on the outline of four
       orientations.
   * - F3
     - The routing check's top layer counts ports, and every signal port of
       a padded die lies on its TopMetal2 bond pad, so the requirement that
       signals route on Metal1 to Metal5 was not measured by it.
     - low
     - The limit is removed. The floorplan check counts signal wires above
       Metal5 on the routed layout that sign-off judged (0 allowed) and
       requires every port shape above Metal5 to lie on a bond pad.
     - ``make signoff`` runs the floorplan check on the final layout; bad
       cases ``wire_above_top`` and ``port_off_pad`` fail.
   * - F4
     - Two mutants moved timing that the specification left open: the end
       of a BIST group and the first record after reset.
     - medium
     - The BIST length (20,584 core cycles from ``rst_n`` or from the edge on
       which the command lands) and the first ``rpt_clk`` edge after
       ``rst_n`` (the third ``clk`` edge) are stated in the interface spec
       (sections 4.4 and 8) and in the model, and checked by the bench to
       the cycle. The other survivors were run again against new tests.
     - ``+test=chip_reset`` and ``+test=bist`` (exact cycle checks, with
       five bad cases that move a figure by one cycle); near ties of the
       two orientations in ``+test=records``. Mutants 24 of 30, still under
       the 26 needed; the six survivors and their reasons stand in the
       pending list.
   * - F5
     - No reset was applied in each cycle of a transfer between clocks.
     - medium
     - None needed in the RTL. A sweep asserts ``rst_n`` and the soft resets,
       alone and together at minimum length, on every edge of a ring
       register write's handshake and of a link FIFO pointer transfer, from
       random start states.
     - ``tests/unit/reset`` (run record "Reset sweep over clock transfers"),
       1,490 reset points over eight seeds, three bad inputs caught; run by
       CI.
   * - F6
     - The integration notes gave no pin timing of the laid-out die, so the
       ring chain between dies and the report port's hold could not be
       closed on a board.
     - medium
     - Clock-to-output at the pins, setup and hold at the inputs, and the
       board conditions for four chained dies, from sign-off's timing of
       the final layout at the slow and fast corners (integration notes,
       sections 6.2 and 7).
     - ``make pin_timing`` requires every slack to equal sign-off's; five
       bad cases fail.
   * - F7
     - The plan estimated a peak of 80 to 90 mW; the sign-off runs measured
       about 135 mW, with no breakdown.
     - medium
     - Workload power by group and unit from sign-off's power report, with
       the reasons for the gap (run record "Workload power by group and
       unit"). IR drop and EM are judged at the measured figure of the
       two-orientation chip.
     - ``make power_groups`` holds every group and the total to sign-off's
       figures; six bad cases fail. The IR and EM checks of the fifth whole
       run.
   * - F8
     - ``rpt_clk`` is a register output of ``clk``. In RTL simulation the
       report transmitter's registers see values of the core domain that
       changed on the same ``clk`` edge, while the layout, timed with a hold
       check at coincident edges, takes the values from before the edge.
       Record timing after a core soft reset can therefore differ by one
       ``rpt_clk`` edge between RTL simulation and the chip.
     - low
     - None in the frozen RTL. No bench check relies on record timing after
       a core soft reset, and no figure for it is stated.
     - Listed as a weakness. No simulation here shows the layout's timing
       at that edge, since the gate-level runs take cells without delay.
       Sign-off's timing checks the paths from ``clk`` to ``rpt_clk``
       registers at coincident edges, for setup and hold at every corner.

3 Revision 1
============

Revision 1 gives channel 1 a CFAR factor and a minimum response of its own
and puts the revision into ``ID`` (interface specification, sections 6.1
and 6.4). It is made as an ECO on the routed database of release 1.0
(design specification, section 10). The plan of the change was reviewed
before it was made (E1 to E3), and the change itself was reviewed once it
stood, by a reviewer who had no part in it, working cases through the RTL
patch, the ECO stages, their trial databases, the configuration of revision
1, the documents and the patched bench (C1 to C3). The following table
gives each finding with its fix and cover.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - Nineteen or more new flops hung on the nearest clock leaf pass the
       fanout limit of eight and slow its sinks, where fast-corner hold is
       +0.085 ns. The scan-enable and reset nets overload the same way.
     - high
     - The 20 new flops get three leaf buffers of their own (8, 8 and 4
       sinks), hung on two nets of the register branch that drive leaf
       buffers and have a free slot, never on the SRAM branch. Reset and
       scan enable reach them through buffers of their own on lightly
       loaded nets of their trees. The repair works on the new nets alone.
     - The ECO's sign-off run (electrical, clocks, slack) and the
       project's clock check on the ECO layout (run record of revision 1).
   * - E2
     - With one ``CFAR_K`` for both channels, a retune of channel 0 while
       lines run gives channel 1 the wrong threshold until software writes
       its own value again.
     - medium
     - ``CTRL.split`` selects the second pair for channel 1. No write of one
       channel's registers reaches the other's, and with split clear both
       channels use ``CFAR_K`` and ``MIN_RESP`` as in release 1.0.
     - The lines run retunes each of the four settings in mid-line and
       requires the other channel's records to stay as they were; the
       records run checks split with different pairs exactly; ``make
       rev1_vectors`` shows every release run unchanged within revision 1's
       runs, bar the ``ID`` and one ``CTRL`` read.
   * - E3
     - Hold buffers, diodes, tree buffers, removed repair buffers and
       rerouted neighbours are not in the synthesized cone, so bounds taken
       from the cone would fail.
     - medium
     - The bounds on cells added and removed and on nets rerouted are the
       trial ECO run's figures with a margin of 10 %, and no cell of the
       base may move (run record of revision 1).
     - The goals of the ECO's sign-off run.
   * - C1
     - The trial ECO hung its three reset buffers on a net driven by an
       ``sg13g2_buf_1``; the repair then rebuffered that net and moved the
       resets of five flops of release 1.0 onto its new buffer, which no
       frozen item shows.
     - medium
     - Base nets stay out of the repair. A base net that the new loads
       would push past the fanout limit feeds them through one tap buffer.
       Reset and scan-enable buffers hang on nets of at most five sinks,
       one on each. The repair stage stops if any pin of a base flop has
       left its net.
     - ``make eco_cases``: with the touched nets open to the repair, the
       stage stops on a moved pin, as it must. The ECO run moves none.
   * - C2
     - The buffers of the repair took names of the base's kind
       (``fanout13347``), so that no later step could tell them apart.
     - low
     - Every cell and net that the repair adds takes the ECO's prefix.
     - The ECO run's cells and nets (run record of revision 1).
   * - C3
     - No bad run showed that the bench catches a write of ``CFAR_K1`` or
       ``MIN_RESP1`` that reaches channel 0, or split taking effect in
       mid-line.
     - low
     - Two bad lines runs whose model lets a write of either pair reach the
       other channel were added. A split that takes effect in mid-line is
       caught by the split phase, whose write lands while the centre line
       has hits past column 560, but has no bad run of its own.
     - ``make rev1_bad``: the eight bad runs of revision 1 fail on their own
       messages. The mid-line case stays without a bad run, and is listed
       here as a weakness.

4 Speed grade 2
===============

Speed grade 2 runs ``clk`` at 7.092 ns, ``lnk_clk`` at 8.333 ns and
``ring_clk`` at 50 ns (design specification, section 11). Its plan was
reviewed before it was built (G1 to G5), and G5 holds for release 1.0 and
revision 1 as well, where it is listed as a weakness of both. The following
table gives each finding with its fix and cover.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G1
     - The grade's bench fails its timed BIST check with the release's
       vectors: at 7.092 ns only 3.3 ring cycles of fill remain around the
       BIST end, while the vectors narrow it to a window of 4 or 5 edges.
       Revision 1's vectors at 7.092 ns also fail the rate run (1,229 line
       cycles) and the records of the drop numbering run.
     - high
     - The generator takes the periods as parameters and derives from them
       every step that it times against the ring: the BIST end located to
       one ring edge, the restart request before the next line start, the
       reset cut points and the rate run's link period. The grade's vectors
       stand under test names of their own (``g2/NAME``); the release's and
       revision 1's vectors stay unchanged (``make g2_vectors``).
     - The grade's bench, 12 runs at 7.092 ns with ``FIGURE line_cycles
       1024``, and 15 bad runs that fail with their messages (run record of
       the grade's bench).
   * - G2
     - The outline rule snaps the core up one step once the synthesized
       area passes 726,301 um2, which would take the die over its goal.
     - medium
     - The grade keeps release 1.0's core and holds a ceiling of 53.0%
       (987,666 um2 of routed standard cells); the rule's side is printed
       as an estimate. The grade's netlist has 720,741 um2, under the step,
       and the rule gives the same side.
     - Die-area goal and the floorplan check's ``utilization ceiling`` on
       the routed layout, which fails on the release's placed layout with
       the ceiling set to 40% (CI).
   * - G3
     - A grade of revision 0 would drop revision 1's registers.
     - medium
     - The grade implements revision 1 from the patched copy.
     - The grade's bench with revision 1's runs and ``ID`` 0x6D0A; its bad
       runs ``id_release``, ``cfar_k1_shared`` and ``min_resp1_shared``.
   * - G4
     - The report budget was derived on the output port instead of the
       ``clk`` to ``rpt_div`` transfer, and that transfer's hold padding was
       missed.
     - low
     - The insertion limit is derived on the transfer (design
       specification, section 11.4). The transfer's demand, functional mode
       at the fast corner, came from the divider register's slow edge far
       from its mux; the divider now stands beside the mux on an early tap,
       and the transfer carries no delay cell.
     - Run record of the grade's structures, section 2; the grade's slack
       and hold figures and the clock check's insertion.
   * - G5
     - The constraints bound no path between ``lnk_clk`` and ``ring_clk``.
       The lockup latch of chain 7 on ``lnk_clk`` (``scan_lockup_7_2``)
       feeds the scan input of the ring register
       ``u_core/u_ring/read_shift[4]``, and release 1.0 times this path as
       synchronous, from the 45 ns fall of ``lnk_clk`` to the 50 ns rise of
       ``ring_clk``. At 8.333 ns the two clocks have no common period within
       100 ring cycles, and the edge pair that the timer picks means
       nothing.
     - low
     - The grade's constraints bound the path from ``lnk_clk`` to
       ``ring_clk`` with a maximum delay of 7.0 ns, clock latency ignored,
       and no hold check, as every other crossing is bounded. No path runs
       from ``ring_clk`` to ``lnk_clk``, and sign-off refuses an exception
       that matches no path, so that direction has none; a new path there
       would show as an unbounded crossing in sign-off's constrained check.
       The constraints of release 1.0 and revision 1 stay frozen.
     - Listed as a weakness of release 1.0 and revision 1 (integration
       notes, section 11). The path carries data in shift mode alone, where
       ``clk`` clocks both ends. Their sign-off runs time it in the func
       and mbist modes at a setup slack of 1.961 ns (revision 1: 1.975 ns)
       at the slow corner and a hold slack of 6.209 ns (6.203 ns) at the
       fast corner. The grade's sign-off passes its exceptions and
       constrained checks with the bound in place.

The grade's implementation was then reviewed once it stood, by a reviewer
who had no part in it, against the requirements, the plan and G1 to G5,
from its constraints, settings, scripts, a complete trial layout and the
first sign-off run of the grade (R1 to R12). The following table gives each
finding with its fix and cover.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - The link inputs keep four to six delay cells; the demand was traced
       but not removed.
     - high
     - The demand is scan shift's: the inputs are clocked ports against
       ``clk`` there, and their capture clock crosses the core from the
       ``clk`` pad. Sign-off keeps a clocked port's hold check, an earlier
       test clock tap gained 0.11 ns and slowed the core tree, and a
       shallow capture branch would give the setup back in its earlier
       capture clock. The delay stays, held to the demand, and is listed
       as a weakness with its setup figure.
     - Run record of the grade's structures, section 3.
   * - R2
     - The test clock tap of the link mux took the clock pad's own net,
       which raised the core insertion from 2.70 to 3.15 ns.
     - high
     - The tap was taken out. The divider's tap leaves out the pad's net
       and every net without a free fanout slot.
     - Tree stage log and the clock check's insertion on the final layout.
   * - R3
     - The reset and scan enable trees are held from repair, and the first
       sign-off run had no parasitics on their nets.
     - high
     - Buffer and net take names of their own, so the extraction covers
       them; the trees are timed and judged like every net.
     - Sign-off's parasitics, electrical and slack checks; recovery and
       removal of each tree with sign-off's parasitics (run record of the
       grade's structures, section 4). Crosstalk onto the long reset nets
       is not checked by any tool here and is listed as a weakness.
   * - R4
     - The SRAM lead setting of 0.85 ns had no effect: the tolerance let
       the branch's own lead pass.
     - medium
     - The lead is re-derived from what the branch can give: 0.72 ns
       within 0.08 ns, with the read margin of the specification's
       arithmetic and sign-off's own read-path slack stated.
     - Tree stage log of the leads and sign-off's slack.
   * - R5
     - A tie-high net was built into a tree of 426 buffers, feeding a
       constant to 1,800 reset pins.
     - medium
     - Tie cells' nets are left to the tie repair.
     - The final layout's tree list (place stage log).
   * - R6
     - Reset nets under 64 pins still grew chains (12 buffers in series on
       a link reset path).
     - medium
     - Every reset or scan enable net of nine or more pins is built as a
       tree.
     - Tree report of the final layout.
   * - R7
     - Records were stale or overstated: an early tree report, a missing
       run record, the G5 wording, the bench record's note on sign-off.
     - medium
     - Records written again from the final layout's runs.
     - This record, the run records of the grade.
   * - R8
     - CI ran no equivalence of the grade's placed netlist.
     - medium
     - ``ci_g2`` proves the grade's placed netlist equal to the patched
       RTL in functional mode.
     - CI.
   * - R9
     - The divider is left out of the clock check's port skew by name.
     - low
     - Kept, with its reason in the check: the divider is the report
       clock's source, a part of that clock's tree, which sign-off also
       leaves out of its register figures.
     - The clock check's insertion and port skew items.
   * - R10
     - The early-clocked divider drives its scan neighbour through a buffer
       that hold repair turned into a delay cell, over a long wire.
     - low
     - None needed: shift runs at 50 ns.
     - Scan shift simulation on the final netlist.
   * - R11
     - A test could raise the utilization ceiling through the environment.
     - low
     - The environment may only lower it.
     - CI's ceiling case.
   * - R12
     - The bad runs ``bist_early`` and ``bist_command_early`` expect the
       same message; the mode files are found by fixed names beside the
       stage's SDC.
     - low
     - At the grade's periods ``bist_command_early`` compares the running
       bit alone on the last BIST cycle after its command, and fails with
       a message of its own (expected 0000 under mask 0002). The release's
       and revision 1's bad runs keep their files and the shared message.
       The mode files stay listed as a weakness.
     - ``make g2_bad``, which also requires each of the two runs to fail
       the other's message (run record of the grade's testbench vectors,
       section 5.1).

5 Link window of speed grade 2
==============================

Release 1.2 left one link input of the grade -0.012 ns short of setup. The
plan to close it (a functional capture delay on the link clock, the trunk
rule from every clock pad, a repair margin of the link inputs' own and
timing that agrees with sign-off, and views that time as sign-off does) was
reviewed before it was built (L1 to L4). The following table gives each
finding with its fix and cover.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - L1
     - D sized to the hold limit from a diagnostic figure that is not
       sign-off's, measured on one of the 25 ends in func only.
     - high
     - D is sized from the setup need with margin, 0.30 ns at the slow
       corner, with both derates stated, and the functional hold of all 25
       ends is taken from sign-off's own tables at the fast and typical
       corners in func and mbist (design specification, section 11.8).
     - Sign-off's setup and hold of the 25 ends before and after, in the
       run record of the grade's link window, sections 2 and 5.
   * - L2
     - The correlation gap was put on the flow, and 0.02 ns cannot hold
       where repair runs on estimates.
     - medium
     - The link inputs carry 0.30 ns of setup uncertainty of their own
       while the flow repairs, and the SRAM read registers 0.06 ns. The
       diagnostic session reads sign-off's Liberty files and agrees within
       0.008 ns. The final timing extracts the final database as sign-off
       does and times it on sign-off's Liberty.
     - ``make demand_correlation`` (run record of the hold demand sessions
       against sign-off) and ``make final_correlation`` with its three bad
       cases in CI; the correlation table of the run record of the link
       window, section 4.
   * - L3
     - The trunk rule and the clock check cover only the ``clk`` pad.
     - medium
     - The tree stage and the clock check walk from every clock pad
       through tree buffers and the clock inputs of the test clock muxes.
       Releases 1.0 and 1.1 are probed with the same check and keep 48
       trunk nets at default width, listed as their weakness.
     - The grade's clock check, ``make check_clock_cases`` (one link clock
       trunk net at default width must fail) and ``make
       check_clock_frozen`` (run record of the clock trunks).
   * - L4
     - A buffered test clock feed cannot remove one delay cell.
     - low
     - Dropped from the plan.
     - None needed.

The change was then reviewed once it stood, by a reviewer who had no part
in it, from its scripts, settings, the first trial layout and that trial's
sign-off timing (V1 to V8). The following table gives each finding with its
fix and cover.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - V1
     - The final stage read the link inputs up to 0.087 ns and the SRAM
       reads up to 0.060 ns away from sign-off: it times on the kit's
       Liberty and the layout tool's own extraction, while sign-off reads
       the platform's Liberty and extracts the final database itself.
     - high
     - The grade's final timing extracts the final database with OpenROAD
       and the kit's nominal rules, scales them to the corners as sign-off
       does and times them on sign-off's Liberty. On the first trial it
       read all 135 compared slacks within 0.009 ns of sign-off.
       ``make final_correlation`` runs after the grade's sign-off and
       fails above 0.02 ns.
     - Run record of the link window, section 4, and the three bad cases
       of ``make final_correlation_cases`` in CI.
   * - V2
     - The slack rows of the link input stayed in ``signoff/pending``, so
       sign-off failed them once the path met.
     - medium
     - Both rows removed.
     - The slack check of the release 1.3 run.
   * - V3
     - The report divider's mux ``u_rpt_mux`` was left out of the trunk
       walk, so four trunk nets of the report clock stayed at default
       width.
     - medium
     - The mux joins the walk of the tree stage and of the clock check
       (248 trunk nets).
     - The grade's clock check in the release 1.3 run.
   * - V4
     - The specification, the run record, the review rows, the README and
       the integration notes did not give D, the margins or the new trunk
       rule, and the grade has no table of pin timing.
     - medium
     - Specification section 11.8, the run record of the link window, this
       section, the README and the integration notes. ``make
       pin_timing_g2`` writes the grade's own pin timing tables from its
       sign-off run (``doc/pin_timing_table_g2.rst``).
     - The documents named.
   * - V5
     - D is taken as the mean of early and late arrivals, and any value
       from 0.22 to 0.38 ns passes.
     - low
     - Kept: the tolerance is stated and the tree stage logs D at the slow
       and fast corners. Sign-off's figures of the routed layout (0.26 ns
       slow, 0.16 ns typical, 0.11 ns fast) are given in the run record.
     - Run record of the link window, section 3.
   * - V6
     - The 0.13 ns estimate error behind the margin is release 1.2's; with
       D in place global routes read the link inputs about 0.07 ns kinder
       than sign-off.
     - low
     - The margin is kept at 0.30 ns, which covers the aim and the larger
       figure; both figures are stated.
     - Run record of the link window, section 3.
   * - V7
     - Release 1.0 and revision 1 were not rebuilt after the change.
     - low
     - Both rebuilt from a clean clone in the release 1.3 run.
     - Digests in the run record of release 1.3.
   * - V8
     - The views check was not run on the new layout.
     - low
     - Run in the release 1.3 run.
     - Run record of release 1.3.

6 Metal revision of revision 1
==============================

Releases 1.0 and 1.1 route the trunk nets of the link and ring clocks, and
the nets of ``clk`` that also feed a test clock multiplexer, at the default
width. The metal revision gives them the trunk rule and routes them again
on revision 1's routed database, with no cell changed, and bounds the
link-ring crossing in func and mbist (design specification, section 12).
The plan was reviewed before it was built (M1, M2 and three lesser
points). The following table gives each finding with its fix and cover.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - M1
     - A bound from ``ring_clk`` to ``lnk_clk`` matches no path, and
       sign-off refuses an exception that matches nothing.
     - medium
     - The metal revision's own constraint file bounds ``lnk_clk`` to
       ``ring_clk`` alone (8.5 ns, clock latency ignored, no hold check) in
       func and mbist, and states why the other direction has none. The
       release's mode files stay as they are.
     - Sign-off's exceptions, constrained and crossings checks of the
       metal revision (run record of the metal revision, section 3).
   * - M2
     - In shift, paths from the link and ring trees into core registers
       have no lockup latch and were padded to near their hold margin, so
       a change of the trees' insertion moves their hold.
     - medium
     - The change is measured on a trial. Each tree's insertion in func
       and in shift and sign-off's shift hold of every such end at the
       fast and typical corners are given before and after. A miss would
       be mended by routing alone, and one that routing cannot mend listed
       with its figure.
     - The tables of the trial and of the release run in the run record of
       the metal revision, sections 2 and 4.
   * - M3
     - The level inherits revision 1's mutant score and needs a pending
       row of its own name.
     - low
     - Row ``gmelinite_rev1_metal:mutants:all`` with revision 1's figure
       and survivors.
     - ``signoff/pending`` and the verdict of the release run.
   * - M4
     - Timing at the pins moves with the trees' insertion.
     - low
     - ``make pin_timing_rev1_metal`` writes pin timing and ring chain
       tables of the metal revision's own.
     - ``doc/pin_timing_table_rev1_metal.rst`` and
       ``doc/ring_chain_table_rev1_metal.rst``.
   * - M5
     - The rule is set after signal routing has taken the tracks, and the
       60.32 um clock channel is the one north-south route between the
       macro columns.
     - low
     - The trial reports global-route overflow and the nets ripped up in
       the channel and beside the macros (``make metal_reroutes``).
     - Run record of the metal revision, section 1.
   * - M6
     - The plan and the clock trunk record count 48 nets without the
       rule, but the walk has also reached the report clock's
       multiplexer since release 1.3 (V3), so it finds 52 on revision 1.
     - low
     - The trunk stage requires the 52 by port (clk 6, lnk_clk 33,
       ring_clk 13) and gives all of them the rule. The specification,
       the clock trunk record and the README give the 52.
     - ``make metal_cases``: the stage fails with the 48 of the record.
   * - M7
     - The plan expected the wider trunks to lower the link and ring
       trees' insertion. Sign-off's extraction does not lower a wire's
       resistance with its width, and the reroute added 246 vias, so the
       trees' insertion rose by 0.03 to 0.06 ns and core-to-tree paths
       lose hold in shift.
     - medium
     - Measured and stated; no end misses, so no net was mended. The
       trunk rule is kept, as the requirements ask for it.
     - Run record of the metal revision, section 4, and its generated
       tables.
   * - M8
     - The views' timing sessions read one file a mode, the release's, so
       the metal revision's views were timed without the link-ring bound
       and read fast setup 3.145 ns against sign-off's 3.207 ns (found by
       ``make check_views_rev1_metal`` in the release run).
     - low
     - Mode files of the metal revision's own source the release's file
       and then the bound; its views and pin tables read them, and the
       views carry the bound for the integrator.
     - ``make check_views_rev1_metal``: 88 of 89 items, failing on the
       verdict alone (run record of release 1.4).

The change was then reviewed once it stood, by a reviewer who had no part
in it, from its scripts, configuration, constraints and the trial's
layout, sign-off tables and logs (W1 to W9). The following table gives
each finding with its fix and cover.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - W1
     - The global route's overflow was not reported honestly: the ECO's
       incremental route counts only its own 52 nets against the grid,
       and the congestion report held eight old markers of revision 1's
       route.
     - high
     - ``make metal_overflow`` routes every signal net globally again,
       from revision 1's database and from the trunk stage's, and counts
       this route's markers alone, in the clock channel and elsewhere.
     - Run record of the metal revision, section 1.
   * - W2
     - The ECO makes the trunks more resistive in sign-off's view (vias
       850 to 1,096, resistance 25,431 to 30,720 ohm), and the
       extraction ignores the double width.
     - high
     - Measured and stated (M7). The routing was not changed to fewer
       layer changes or double-cut vias, since every figure holds; the
       rise is listed as a weakness of the metal revision.
     - Run record of the metal revision, sections 4 and 6.
   * - W3
     - The goal ``nets_rerouted`` was missing from the configuration.
     - medium
     - Added at 126, the trial's 115 plus 10%.
     - The goals check of the release run.
   * - W4
     - The shift hold table followed only paths from the trees into the
       core, which gain hold, and hid ends whose worst path starts
       elsewhere.
     - medium
     - ``flow/metal_compare.py`` gives both directions, marks such ends,
       and adds the chip's worst hold in every mode and corner.
     - Run record of the metal revision, section 4.
   * - W5
     - A draft table took revision 1's clock check log for both layouts.
     - medium
     - The comparison refuses two logs that are the same file or the
       same text, and the tables read the metal layout's own log.
     - ``runs/rev1_metal_tables.rst``.
   * - W6
     - The metal-only claim at mask level had no check, and the
       configuration claimed grid fill that the database never holds.
     - medium
     - ``make metal_masks`` compares every GDS layer other than Metal1 to
       Metal5 and their vias with revision 1's, and a bad case with one
       box on Activ must fail. The configuration's comment is corrected.
     - ``make metal_masks`` and ``make metal_cases`` in the sign-off
       checks of the metal revision.
   * - W7
     - The crossing constraint gave the grade's reason (no common
       period); at 10 and 50 ns the clocks meet every ring cycle.
     - low
     - The file and the specification give the real reason: the clocks
       come from separate pads with no phase relation.
     - ``constraints/rev1_metal/gmel_link_ring.sdc``, specification
       section 12.3.
   * - W8
     - The bad cases had not been seen to fail.
     - low
     - Run in the trial and the release run. The first mask case passed,
       since its box fell on existing Activ; it now lies in the keep-out.
     - ``make metal_cases`` in the release run.
   * - W9
     - Pin tables, run record, README section and the clock trunk
       record were still to be written, and the antenna bridge's net is
       not named.
     - low
     - Written from the release run. The router's log does not name the
       bridged net, which is stated.
     - The documents named.

7 Trunks below the clock gates
==============================

The trunk walk of releases 1.0 to 1.4 stopped at the 27 clock gates and
counted a net as trunk only where every load was a tree buffer or a test
clock multiplexer's clock input, so the nets at and below each gate and
two nets of the report clock lie above the last buffer level at the
default width. The walk through the gates, the probe of the released
layouts and the second metal revision (release 1.5) are given in the
design specification, section 13. The plan was reviewed before it was
built (T1 to T5 and three lesser points, T6 to T8), and rows T9 to T13
were found while it was built. The following table gives each finding
with its fix and cover.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - T1
     - A changed shared walk would change the trunk stage's counts of the
       metal revision, the tree stage of speed grade 2 and the clock
       checks of releases 1.3 and 1.4.
     - high
     - One setting, off by default, turns the walk through the gates on,
       and only the second metal revision's own settings turn it on. The
       probe reads copies of the released databases and changes none of
       their checks.
     - The frozen levels' digests in the release 1.5 run, and the metal
       revision's trunk stage still finding clk 6, lnk_clk 33, ring_clk 13
       (run record "Release 1.5 run", section 2).
   * - T2
     - A gate's clock pin can share a net with other loads while buffers
       sit below the gate, and the walk would treat that net as a leaf.
     - medium
     - With the setting on, every net from which a tree buffer is reached
       through buffers, gates' or multiplexers' clock inputs is trunk,
       whatever its other loads.
     - The level's clock check (375 trunk nets, 0 without the rule) and the
       probe's cross-check with the RTL's 27 gates.
   * - T3
     - The hold report of release 1.4 followed only the side that gains,
       and the moved clocks now include about 1,200 gated registers and
       the registers on leaf nets that the router reworks.
     - high
     - Measured, not predicted: ``make metal2_compare`` takes the changed
       nets from the trunk list and the rerouted-net report and gives
       sign-off's setup and hold of every end whose capture or worst
       path's launch register sits below one, in every mode at the fast
       and typical corners, with each gated group's insertion and the
       chip's worst setup and hold.
     - Run record of the second metal revision, section 3, and
       ``runs/rev1_metal2_tables.rst``.
   * - T4
     - A walk that passes the gates but keeps "every load is a buffer"
       drops the nets that carry gates' clock pins, in the probe, the
       stage's counts and the check alike, and the clock check's case
       would still fail.
     - medium
     - The probe cross-checks every gate's output net and clock input net
       against the RTL's 27 gates and has a bad case with that walk. The
       clock check has a second failing case with a net that carries
       gates' clock pins set back to the default width.
     - ``make trunk_probe`` (case_all_loads fails) and
       ``make check_clock_cases`` of the level (gate_output_narrow and
       gate_clock_narrow fail).
   * - T5
     - The report clock's trunk has two uncounted nets: the divider's
       output and the multiplexer's output, which also drives the
       ``rpt_clk`` pad, so its reroute moves ``rpt_clk`` against
       ``rpt_data``.
     - low
     - The walk starts at the divider's output; the probe's driver column
       allows a multiplexer and the divider; ``rpt_clk`` against
       ``rpt_data`` and the report budgets are given before and after.
     - The probe's record, the level's pin tables and the release 1.5 run.
   * - T6
     - The frozen table must keep the grid layers as release 1.4's does.
     - low
     - ``[frozen]`` keeps TopVia1, TopMetal1, TopVia2 and TopMetal2.
     - Sign-off's frozen check of the level, 12 of 12.
   * - T7
     - Naming the gate master and the divider in the tree stage's settings
       would change the inputs of every frozen level's tree, route and ECO
       stages.
     - low
     - They stand in ``flow/settings/rev1_metal2.tcl`` alone.
     - The frozen levels' digests in the release 1.5 run.
   * - T8
     - The FIFO gates' subtrees cover the whole report FIFO block and the
       BIST gate's reaches all ten macros, so the overflow report must
       give those areas apart.
     - low
     - ``make metal2_overflow`` routes every signal net globally again
       from release 1.4's database and from the trunk stage's and counts
       the markers in the clock channel, at the macro edges and in the
       report FIFO block.
     - Run record of the second metal revision, section 1.
   * - T9
     - Speed grade 2 (release 1.3) routes 119 trunk nets below its gates
       and on its report clock at the default width (26,520 um).
     - medium
     - Listed as the grade's weakness; the grade is a build of its own and
       is not mended here.
     - Run record "Trunk nets below the clock gates", section 2.
   * - T10
     - The first detailed route left a 0.84 um default-width jog on
       Metal2 in ``clknet_leaf_8__00653_``, 1.2 um from the gate clock pin
       that it serves, and the level's clock check failed its trunk width
       item.
     - medium
     - A stage after the detailed route routes the nets that the level's
       settings list again alone; the net then tapers at its pin, and the
       clock check passes 30 of 30.
     - The level's clock check in the release 1.5 run.
   * - T11
     - No release has a net that carries a gate's clock pin together with
       registers' clock pins, so the planned case "with registers" cannot
       be taken from the layout.
     - low
     - The case takes the longest net that carries gates' clock pins
       (``clknet_leaf_3__00653_``), whose gate loads are no buffers
       either; the probe states that none carries a register.
     - ``make check_clock_cases`` of the level.
   * - T12
     - The rule makes the gated subtrees later in sign-off's extraction
       (the BIST gate's 406 sinks by 0.025 to 0.030 ns), so hold into the
       gated groups falls; the chip's worst hold went from +0.070 to
       +0.045 ns at the fast corner, on scan inputs of the BIST engines.
     - medium
     - Measured and stated; no end misses, so no data net was lengthened.
       The figure is listed as a miss of release 1.4's figure.
     - Run record of the second metal revision, section 3.
   * - T13
     - The database that the sign-off stage writes keeps no pin use and no
       sequential flag, so a probe that asks for them counts no register
       and no clock sink.
     - low
     - Register clock pins are recognised by the kit's pin names, named in
       the level's settings.
     - The probe's and the clock path report's counts (9,659 clock sinks).

8 Revision 2
============

Revisions 0 and 1 carry two faults that their checks did not show, and
revision 2 mends both in the RTL and is laid out anew (design
specification, section 14). N1 to N4 are the faults and the constraints
that hid the first; N5 to N8 were found by working cases through the
mended plan before its layout ran, and N9 while its bench was written. The following table gives each finding
with its fix and cover.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - N1
     - A link reset asserts the reset of the link FIFO's read side at a
       time unrelated to ``clk``. Pair issue decodes the FIFO's count and
       data every cycle and is not reset by it, so its registers can
       capture a mix of two outcomes: column c is lost and the line is
       padded from c + 1 off its pair phase, or the learning and dither
       counts take half old and half new bits at a line start.
     - high
     - Soft resets no longer touch the pointers. The read side, reset by
       ``rst_n`` alone, flushes on a ``clk`` edge once it sees the
       receiver in reset through a synchronizer, and pair issue pads the
       cut line from its next column (design specification, section 3.3).
     - ``make rev2_crossing_case``: release 1.0 fails revision 2's reset
       entries on the crossings into its two FIFO reset synchronizers;
       revision 2's crossing check passes with them. Bench runs
       ``resets`` and ``flush_slow``.
   * - N2
     - The mirror case. The core reset clears the receiver's pad wait,
       line state and held pixel at a time unrelated to ``lnk_clk``, while
       ``drop_line`` and ``line_num`` take their next value from the
       accept decision: ``DROP_LINE`` can read 0 or 15 between 7 and 8.
     - high
     - The core reset clears one capture register on ``lnk_clk``, whose
       output passes a synchronizer and then resets the receiver with the
       link reset.
     - As N1 (the crossings into ``u_fifo_wr_rst_sync``); bench runs
       ``soft_reset`` and ``flush_slow``.
   * - N3
     - The 8.5 ns bound between ``lnk_clk`` and ``clk`` and the reset
       crossing entry pass the reset assertion of N1 as clean, with
       reasons that hold for the release of a reset alone.
     - medium
     - Revision 2's mission file gives the bound a reason that covers each
       path it bounds after the change, and its configuration's reset
       entries name the chip reset and the capture register alone.
     - Revision 2's crossing and exception checks; ``make
       rev2_crossing_case``.
   * - N4
     - After 16,384 + k dropped line starts the coincidence unit sees a
       gap of k, so a trailing hit matches a line 16,384 + k lines back
       (D = 13: a coincident record for line 18, column 865).
     - high
     - The receiver counts dropped starts up to 64, and a line accepted
       after 64 or more carries a flag in its line tag that invalidates
       every slot. Revision 3 counts from the last line that entered the
       core, with lines lost to a flush among the dropped (N9; design
       specification, section 4.10).
     - Bench run ``coinc_wrap``, which fails on revision 1.
   * - N5
     - With pointers left alone, a flush that ends before the receiver
       stops writing lets the rest of a cut line enter as a line of its
       own: at a slow ``lnk_clk`` the receiver sees a core reset some link
       cycles after the core's eight-cycle pulse has ended.
     - high
     - The flush lasts until the receiver has been seen in reset and
       released and the FIFO is empty, and the core does not read as idle
       to the receiver while it flushes.
     - Bench run ``flush_slow``; the FIFO's assertion against a write
       after the flush has seen the receiver's reset.
   * - N6
     - A two-register synchronizer alone can miss a core reset of eight
       core cycles when ``lnk_clk`` runs slower than 68 ns.
     - medium
     - The capture register holds the reset until the first ``lnk_clk``
       edge after its release.
     - Bench run ``flush_slow``.
   * - N7
     - Resetting one side's pointers on its own clock would show the other
       side's synchronizer a jump of several Gray bits.
     - medium
     - Only ``rst_n``, which resets both sides and every reader, resets
       the pointers.
     - Design specification, section 3.3; the reset sweep of the unit
       benches.
   * - N8
     - Releases 1.0 to 1.5, speed grade 2 among them, carry N1, N2 and N4,
       and release 1.6 carries N9.
     - medium
     - Not mended in those layouts; revision 3 (release 1.7) is the part
       to take at 117.5 MHz, and speed grade 2 has no mended layout.
     - Integration notes, section 11.
   * - N9
     - A line that the receiver accepts just before a link reset lands,
       and whose first pixels have not yet reached the core, is emptied by
       the flush and counted nowhere (seen while the bench's link resets
       for ``coinc_wrap`` were timed). The accept also clears the
       receiver's count of dropped starts, so after 16,320 or more dropped
       starts ahead of such a line, a line accepted within 64 starts after
       it is not flagged, and its gap to the last line that the core took
       is again read modulo 16,384 (D = 10: a coincident record for line
       15, column 227, 16,394 starts after the leading hit).
     - high
     - Mended in revision 3 (design specification, section 14.4). The
       receiver's line tag carries a toggle, and pair issue finds a lost
       line at the end of each flush and counts it as dropped for the
       flag. The loss itself stays, as the interface specification,
       section 6.2, allows.
     - Bench run ``coinc_lost``, which fails on revision 2 (``make
       rev3_before_cases``); rows P1 to P5.

9 Revision 3
============

Revision 3 mends N9 in the RTL and is laid out anew (design specification,
section 14.4). P1 to P5 were found while the mend and its bench runs were
worked out. The following table gives each finding with its fix and cover.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P1
     - Pair issue can tell a lost line only from the receiver's line tag,
       which crosses from the link domain. Sampled while the receiver can
       still accept a line, it can be caught mid-change.
     - high
     - The tag is sampled only at the end of a flush. The receiver has been
       reset and takes no line until it sees the core idle, which pair
       issue shows from that cycle on, so the tag changes at the fourth
       ``lnk_clk`` edge after it at the earliest. The toggle is listed with
       the line's number and flag as held data whose enable follows the
       synchronized receiver reset.
     - Sign-off's crossing check (structure only); bench runs
       ``coinc_lost`` and ``coinc_lost_many``, whose lost lines are taken
       on the edge after which the reset reaches the receiver or written
       on it and flushed.
   * - P2
     - Lines lost one after another, each after fewer than 64 dropped
       starts, carry no flag of their own, and their starts can add up to
       16,384 + k between two lines that enter the core.
     - high
     - At each lost line pair issue also tests whether the line lay 64 or
       more starts after the last line begun. Each step adds at most 64
       starts, so the sum cannot wrap unseen.
     - Bench run ``coinc_lost_many`` (2,732 lost lines, each after five
       drops or fewer), which fails on revision 2 as well.
   * - P3
     - A mend that flagged every line after a lost one would clear history
       that is still valid.
     - medium
     - The flag counts starts. A lost line within 64 starts of the last
       line begun leaves the history as it is.
     - Bench run ``coinc_lost_near``: D = 64 across 63 lost or dropped
       starts, the coincident record is still sent.
   * - P4
     - In ``coinc_lost`` the lost line is both flagged by the receiver and
       16,369 starts after the last line begun, so the run cannot tell
       which of the two tests flags the next line.
     - low
     - None needed in the RTL.
     - The link unit bench loses lines after 62 to 64 drops and after
       16,386 drops, where only the lost line's own flag carries the
       distance; it catches pair issue without that flag.
   * - P5
     - At a lost line the test "64 or more starts after the last line
       begun" and the test "more than 64" give the same flag on every
       input: at exactly 64 the next line begun lies 65 or more starts on
       and is flagged by its own gap, and no sum can wrap in between.
     - low
     - None; the two forms are equivalent, so no run can tell them apart.
     - Listed as a weakness of the runs, not of the design.

10 Pad vias
===========

Every layout up to release 1.7 carries supply vias inside the core supply
pads that break the kit's TopVia rules, which sign-off's DRC did not show
(run record "Pad vias"). D1 is the fault and D2 to D5 what kept it hidden
or stays unjudged. The following table gives each finding with its fix and
cover.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - D1
     - The power grid stage's last pdngen pass over the existing wires
       drew vias between the pads' own pin layers, and the stage kept each
       new via whose centre lay in a joint: a TopVia1 array over the supply
       band of each of the twelve core supply pads and a TopVia2 array
       under the TopMetal2 pin of each VDD pad, 24 in all. Their cuts
       overlap the pads' own cut arrays off pitch and break TV1.a, TV1.b,
       TV2.a and TV2.b, in releases 1.0 to 1.7 as built at their commits.
     - high
     - The stage leaves out a via inside a pad between two layers that the
       pad's pin shapes cover at its place (design specification, section
       8.2). The joints meet their pads on their own layers; the two
       TopVia2 arrays of the east and west VSS joints stay. Routing and
       timing are unchanged.
     - Floorplan check item ``pad vias`` (release 1.0's unmended DEF fails
       it with 24 of 26 vias; case ``pad_own_via``); ``check_ring_drc`` and
       its case.
   * - D2
     - Sign-off's DRC takes the kit's pads, corner and filler cells, bond
       pads and SRAM macros as black boxes, so a shape of the top that
       meets their own layouts is not judged against them, and the pads'
       views show no TopVia1 or TopVia2.
     - high
     - ``check_ring_drc`` runs the kit's main and maximal decks on the pad
       ring band, 250 um to 362 um inside the die edge, cut from the final
       GDS with the pads' own layouts, in every ``make signoff``.
     - Its case, the layout's GDS with the two arrays put back into one VDD
       pad, fails on the four rules in each run.
   * - D3
     - The shapes of the top over the SRAM macros (the macro grid's Via4
       arrays on their Metal4 pins and the Metal5 straps) are judged
       against the macros' own layouts by no check. A band over the macros
       would also flag the kit's SRAM layout itself, whose GDS has 256
       Metal1 pin shapes off the 5 nm grid.
     - medium
     - None; listed as a weakness.
     - None.
   * - D4
     - Cutting the band makes shapes end at its edges, and the check counts
       no marker within 5 um of the cut, so a fault there, 70 um inside
       the pads or just short of the core, is listed and not judged.
     - low
     - None; the band's edges lie where the top draws least: deep in the
       pads and across the core ring's straps.
     - The check lists every marker at the cut by rule and place.
   * - D5
     - A first band that reached 37 um into the core gave ten pSD.d markers
       of the maximal deck at the ``sg13g2_fill_2`` cells that end the
       first eight rows at the core's east edge. A small window around
       them from the mended GDS gave none, and the whole-die extra rules
       passed on release 1.0's GDS and on release 1.8's, whose rows end
       alike, so they are taken to come from the cut; their cause was not
       traced.
     - low
     - None.
     - The kit's extra rules on release 1.8's whole GDS (``make
       drc_extra_rev3``): 3 of 3, 0 errors of the maximum rule set.
