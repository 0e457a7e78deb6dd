.. ============================================================================
.. g2_bench.rst    Testbench vectors of speed grade 2
.. ============================================================================

=================================
Speed grade 2 testbench vectors
=================================

1 Speed Grade 2
===============

Speed grade 2 is a new implementation of revision 1. The following table
gives its clocks beside those of release 1.0.

============ ============= ============= =====================================
Clock        Release 1.0   Grade 2       Note
============ ============= ============= =====================================
``clk``      8.511 ns      7.092 ns      141.0 MHz
``rpt_clk``  17.022 ns     14.184 ns     ``clk`` / 2
``lnk_clk``  10.0 ns       8.333 ns      120 MHz
``ring_clk`` 50 ns         50 ns         unchanged
============ ============= ============= =====================================

The grade is tested by revision 1's testbench with vectors of its own.
``make g2_sources`` copies revision 1's patched copy (``build/rev1/src``)
into ``build/g2/src``, writes the grade's vectors there with revision 1's
generator at the grade's periods, under ``tests/cases/g2/``, and writes
``build/g2/design.json``. Revision 1's testbench reads its vectors from
revision 1's copy, so the grade's copy of the testbench takes one patch
(``grade2/bench.patch``, applied without fuzz) that points it at the
grade's copy. Its runs are named ``+test=g2/NAME``. The sign-off command
names a run by the last part of its test name (``test=workload``), so the
grade's runs keep revision 1's run names. The design description keeps revision 1's plusargs,
among them the ``bist`` run's ``+sram_fault`` list and the
``+verilator+rand+reset+2`` of the ``resets`` and ``chip_reset`` runs.
The release's vectors and revision 1's stand unchanged.

The make targets are listed in the following table, with their times on
this machine at four threads.

================ ============================================== ============
Target           Action                                         Time
================ ============================================== ============
``g2_sources``   Copy, grade bench patch, vectors, description  38 s
``g2_bench``     Sign-off bench check, 12 runs at 7.092 ns      19 s
``g2_bad``       15 bad runs, each must fail with its message   4 s
``g2_vectors``   Release and revision 1 vectors unchanged       22 s
================ ============================================== ============

``g2_sources`` first rebuilds revision 1's copy where its sources changed,
which adds about 45 s.

2 Cause
=======

With the release's vectors the grade's testbench fails. The generator
timed several steps against the ring and the core at release 1.0's
periods, and the vectors carry those steps as fixed numbers. The review
found the BIST end check. Run at 7.092 ns with ``lnk_clk`` still at 10 ns,
as those vectors set it, three of revision 1's twelve runs fail, and two
of them on other checks than the review named:

.. code-block:: text

   rate:           line markers 1229 core cycles apart on average, more than 1024
   bist:           21229 core cycles since the mark, outside 20584 to 21184
   drop_numbering: leading record 2: received 4ffcebf1836b leading seg ...

The ``bist`` run stops on the bound of its first BIST wait before it
reaches the timed BIST check. That bound allowed two poll steps of 300
core cycles each, and a poll step is a read frame and its return, 41 ring
cycles or 2,050 ns, which is 289 core cycles at 7.092 ns. The
``drop_numbering`` run fails because a one-pixel line is padded for 1,023
core cycles, 7,255 ns at 7.092 ns, and a burst of one-pixel lines at 10 ns
outlasts that padding.

3 Fix
=====

The generator now takes the periods (``--core-ns``, ``--link-ns``, default
8.511 ns and 10 ns) and a folder (``--out``), sets the link period at the
start of every run when it differs from the testbench's 10 ns, and derives
each step timed against the ring or the core from the periods. At the
release's periods it writes the committed vectors byte for byte, and
revision 1's patch still applies to it without fuzz. The derived steps are
listed in the following table.

============================ =============================== =========== ===========
Step                         Derived from                    8.511 ns    7.092 ns
============================ =============================== =========== ===========
BIST narrowing runs          Window + 2 ring cycles within   3 (4 or 5   6 (1 ring
(``bist``)                   the fill left behind a BIST     ring        cycle)
                             command                         cycles)
Poll bound of a BIST wait    51 ring cycles a poll step      300         360
Watchdog (``bist``)          One BIST for each extra         3,000 us    3,500 us
                             narrowing run
Late restart request         2,740 ns before the next line   pixel 750   pixel 695
(``restart``)                starts
Link reset cut (``resets``)  1,850 ns after pixel 200, tried pixel 385,  pixel 422,
                             from 1,400 to 2,600 ns          340-445     368-494
Gaps after padding           800 and 2,000 ns                80, 200     96, 240
(``lines``)
Link period (``rate``)       ``clk`` x 1,024/1,025           8.503 ns    7.085 ns
============================ =============================== =========== ===========

3.1 BIST End
------------

A fill of channel 1 writes 256 words, one a core cycle, and a BIST command
sent in the frame behind the fill's lands 33 ring cycles later, so
(256 x 7.092 - 1,650) / 50 = 3.3 ring cycles of the fill are left. The
testbench places a read one ring cycle past the located window and allows
one more for the crossings, so the window must be 1 ring cycle at
7.092 ns, against 8 or less at 8.511 ns (10.6 left). A coarse window is 33
ring cycles, one frame, and each narrowing run halves it. The generator
keeps the release's three runs where they suffice and adds runs until the
window fits, which takes six at 7.092 ns. The testbench then prints:

.. code-block:: text

   BIST end 2937 to 2970 ring cycles after its command frame
   BIST end 2937 to 2953 ring cycles after its command frame
   ...
   BIST end 2940 to 2941 ring cycles after its command frame

With the release's three runs, the grade's ``bist`` run fails as the
review found:

.. code-block:: text

   BIST end located to 4 ring cycles, not within the 3.3 left of the fill

Each extra narrowing run is one more BIST of 20,584 core cycles (146 us),
and the watchdog grows by 500 us for the three. The run now takes 2,535 us
of its 3,500 us.

3.2 Restart and Link Reset
--------------------------

The restart request and the link reset are ring frames, and they land a
ring time after they are sent, which does not scale with the link. The late
restart request is sent 2,740 ns ahead of the next line, as in the
release, at pixel 695 of 1,024. The review expected pixel 750 to land
after the next line start at 8.333 ns. That was not seen: the ``restart``
run passes with the request at pixel 750 and at 800, and fails from pixel
850 on (``leading record 721: received 400c818048c2 ...``), so the request
takes effect 1,460 to 1,880 ns after it is sent. Pixel 750 leaves at least
415 ns at 8.333 ns, and pixel 695 restores the release's margin of at least
870 ns.

The link reset of the ``resets`` run is sent at pixel 200 of a 600-pixel
line and cuts the line where it lands. The cut point is now 1,850 ns after
that pixel, 422 pixels at 8.333 ns, and the generator proves the records
the same for cut points from 1,400 to 2,600 ns, every 150 ns. The release's
cut points (385, and 340 to 445) also passed at 8.333 ns, so this change
keeps the window around the landing time rather than mending a failure.

3.3 Lines and Rate
------------------

The ``lines`` run starts two lines after the padding of a short line. At
80 link cycles the generator itself refuses the grade's periods:

.. code-block:: text

   lines: line 27 starts 675 ns or more after a 990-pixel line, too near the
   end of its padding or not exactly known

The gaps are now 800 and 2,000 ns. The ``rate`` run sends a line every
1,025 link cycles, which must be 1,024 core cycles, so its link period is
``clk`` x 1,024/1,025, rounded to the picosecond: 7.085 ns.

4 Runs at the Grade's Rates
===========================

The sign-off bench check (``make g2_bench``) runs every run at 7.092 ns, with ``lnk_clk`` at
8.333 ns and the ``rate`` run at 7.085 ns. Every run passes, and the
``rate`` run prints ``FIGURE line_cycles 1024``. The following table gives
the runs on the RTL, with CPU time, simulated time and watchdog, beside
revision 1's runs at 8.511 ns, four runs at a time.

================ ========= ====== ======= ========== ====================
Run              Result    CPU s  Sim us  Watchdog   Revision 1, 8.511 ns
                                          us         (Sim us, result)
================ ========= ====== ======= ========== ====================
workload         PASS      0.8    569     2,500      675, PASS
rate             PASS      0.8    519     2,500      616, PASS
bist             PASS      3.5    2,535   3,500      2,440, PASS
ring             PASS      0.7    559     1,500      590, PASS
resets           PASS      1.4    1,154   3,000      1,376, PASS
chip_reset       PASS      1.5    989     3,500      1,161, PASS
lines            PASS      1.9    1,044   3,000      1,242, PASS
lead_change      PASS      1.9    1,424   4,500      1,691, PASS
records          PASS      1.5    801     2,500      947, PASS
soft_reset       PASS      1.8    958     4,000      1,141, PASS
restart          PASS      0.9     730    2,500      867, PASS
drop_numbering   PASS      2.9    2,100   3,500      2,435, PASS
================ ========= ====== ======= ========== ====================

The twelve runs took 19.7 s of CPU time together (20.3 and 23.3 s in two
other runs, with other jobs on the machine), against 17.9 s for revision
1's runs at 8.511 ns. The sign-off command's bench check, run once on the grade's
design description with the grade's limits in a scratch configuration
under ``build/``, passed 17 of 17 items. It reported 18.6 s of RTL
simulation, ``bench_line_cycles`` 1,024, ``clk`` applied at 7.092 ns and
``lnk_clk`` at 7.085 and 8.333 ns.

5 Bad Runs
==========

The generator writes the bad runs of revision 1 at the grade's periods,
and two more: a ``STATUS`` read one ring cycle (8 core cycles) before the
BIST end that expects it done, and one ring cycle after it that expects
it running. ``make g2_bad`` runs the 15 at 7.092 ns, and every one fails
with its message. The runs on the BIST end are listed in the following
table.

============================== ==============================================
Run                            Message
============================== ==============================================
``g2/bad/bist_early``          STATUS read on core cycle 20583 after the
                               mark, expected 0001 under mask 0003
``g2/bad/bist_late``           STATUS read on core cycle 20584 after the
                               mark, expected 0002
``g2/bad/bist_edge_early``     STATUS read on core cycle 20576 after the
                               mark, expected 0001
``g2/bad/bist_edge_late``      STATUS read on core cycle 20591 after the
                               mark, expected 0002
``g2/bad/bist_command_early``  STATUS read on core cycle 20583 after the
                               mark, expected 0000 under mask 0002
============================== ==============================================

The other ten (``rpt_early``, ``rpt_late`` and the eight of revision 1's
split and second pair) fail with the same messages as on revision 1. The
run script also fails where a good run fails, as the release's vectors at
7.092 ns showed (9 of 12, exit 1).

5.1 Early BIST Runs
-------------------

``bist_early`` reads ``STATUS`` on core cycle 20,583 after the release of
``rst_n`` and expects BIST done. It is the ``chip_reset`` run's read on the
first cycle done, moved one cycle early. ``bist_command_early`` made the
same read after a BIST command placed to land on a known core cycle, the
exact check of the ``bist`` run. The testbench counts both reads from its
mark, the release of ``rst_n`` or the landing of the command, and does not
name the mark. Both runs compared bits 1:0 with ``0001``, so they failed
with one message, and either would have passed on the other's read.

At the grade's periods the read of ``bist_command_early`` now compares the
running bit alone and expects it clear, as if BIST from the command had
ended one cycle early. It is the ``bist`` run's read on the last BIST
cycle, which expects that bit set, with the bit turned. ``bist_early``
keeps its read, and its message in the grade's list of bad runs now
carries the mask. The following table gives the messages before and after
the change.

============================== ============================ ============================
Run                            Before                       After
============================== ============================ ============================
``g2/bad/bist_early``          expected 0001 under mask     expected 0001 under mask
                               0003                         0003
``g2/bad/bist_command_early``  expected 0001 under mask     expected 0000 under mask
                               0003                         0002
============================== ============================ ============================

Of the grade's 45 vector files only ``bad/bist_command_early.script.hex``
changed, in its ``STATUS_AT`` word (``1500030001005067`` to
``1500020000005067``). The command run now ends as follows:

.. code-block:: text

   BIST command lands on core cycle 21475
   STATUS 0002 read on core cycle 20583 after the mark
   BENCH FAIL g2/bad/bist_command_early at 299579.770 ns (core cycle 42242): STATUS read on
     core cycle 20583 after the mark, expected 0000 under mask 0002; STATUS 0002 done 0 running 1 fill 0

``make g2_bad`` then runs the two with each other's message, and each must
fail. With the earlier vector and the shared message it stopped as it must:

.. code-block:: text

   g2: bist_early and bist_command_early passed with each other's message

The release's periods give the earlier read, so that the release's bad
runs (``make -C tests/cases bad``, 5 of 5) and revision 1's (``make
rev1_bad``, 13 of 13) keep their files and their shared message. Those
files belong to release 1.0 and revision 1. The release's vector check
holds them byte for byte, revision 1's digests cover its bad runs, and
revision 1's patch takes the release's message lines as its context.

6 Netlists
==========

The sign-off command's gate-level check runs every bench run on the
synthesized and on the final netlist, from three random starts
(``+verilator+rand+reset+2`` with seeds 4 to 6) and from all ones
(``+verilator+rand+reset+1``). The grade's own netlists are not built yet,
so the grade's runs were tried at 7.092 ns on revision 1's synthesized
netlist (``make rev1_synth``, 36,846 cells), which has the same function.
For that trial the testbench was built in Verilator around the netlist,
with the cells as the functions of the typical Liberty files and a model
of the clock gate of its own. That build was a trial only and is not kept:
the grade's netlists are run by the sign-off command's own gate-level
check. The results are given in the following table.

=============== ========= ========================
Start           Result    CPU s, 12 runs
=============== ========= ========================
seed 2          12 of 12  87.3
seed 4          12 of 12  88.2
seed 5          12 of 12  95.8
seed 6          12 of 12  92.0
all ones        12 of 12  88.0
=============== ========= ========================

The build took 93 s. On the netlist the ``bist`` run is the longest at
18.5 s, of which the three extra narrowing runs take about a sixth.

7 Vector Checks
===============

``make g2_vectors`` writes the vectors at the default periods into
``build/g2/release_vectors`` and requires every ``.hex`` file of
``tests/cases`` and ``tests/cases/bad`` there byte for byte (51 files). It
then requires revision 1's 75 vector files to match the digests in
``grade2/rev1_vectors.sha256``, which were written from revision 1's
copy before the generator took periods. Each check is then run on a copy
with one word changed and must fail on it:

.. code-block:: text

   g2_vectors: FAIL records.expect.hex word 0: 0200000000000 expected, f200000000000 found
   g2_vectors: FAIL bist.script.hex has changed

``make rev1_vectors`` and ``signoff lock`` pass as before.

8 Bench Time
============

The runs were to pass on the RTL and on both netlists within 40 s
together. That aim is missed. The sign-off bench check on the RTL took
41.3 s (25.8 s of simulation) in the grade's third whole sign-off run, and
so missed the aim on its own. The release 1.2 record gives no bench time.
The sign-off output of that run's steps 3 and 4 gives 32 s for the check,
under the aim, and there the gate-level check missed it. The following
table gives the two checks in each run.

============================== ========= ============= ================= =========
Run                            Commit    Bench check   Gate-level check  Aim
                                         (RTL)         (both netlists)
============================== ========= ============= ================= =========
Third whole sign-off run       6a9c497   41.3 s        541 s             missed
Release 1.2, ``signoff_g2``    dfd0c36   32 s          470 s             missed
Release 1.2, release bars      dfd0c36   32 s          548 s             missed
============================== ========= ============= ================= =========

The gate-level check passed all 24 items in each run (12 runs on each
netlist, from three random starts and all ones). On a netlist the twelve
runs take 87 to 96 s of CPU time from each start. No run was shortened to
meet the aim.

9 Open Points
=============

The following points failed or were not checked:

* The aim of 40 s for the runs on the RTL and both netlists is missed
  (section 8).
* The sign-off command's mutant check on the grade gave the verdicts of
  revision 1's release run for all 52 mutants, 24 of 30 caught.
* The restart and link reset times (2,740 ns lead, 1,850 ns landing,
  1,400 to 2,600 ns window) are the release's figures in nanoseconds. The
  pixel at which the restart starts to miss was measured at 8.333 ns only.
* The runs were built in Verilator, as the sign-off command builds them.
  They were not run in the four-state simulator.
* The testbench's ``STATUS`` message names neither mark, so
  ``bist_early`` and ``bist_command_early`` are told apart by the bits that
  their reads compare, and the command's landing shows only in the line
  before the failure. At the release's periods the two keep one message.
