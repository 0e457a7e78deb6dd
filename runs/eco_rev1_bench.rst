.. ============================================================================
.. eco_rev1_bench.rst    Model and bench of revision 1
.. ============================================================================

=============================
Revision 1 model and bench
=============================

1 Revision 1
============

Revision 1 gives the laser-scatter channel (1) a CFAR factor and a smallest
response of its own. With ``CTRL.split`` (bit 6) set, channel 1 takes
``CFAR_K1`` (0x10) and ``MIN_RESP1`` (0x11), while the dark-field channel
(0) keeps ``CFAR_K`` and ``MIN_RESP``. With split clear both channels take
``CFAR_K`` and ``MIN_RESP``, as in release 1.0. Each channel's CFAR samples
split and its pair at the start of each line, and ID bits 7:3 read 1, so ID
reads 0x6D0A at two orientations.

Release 1.0 stays as it is. Revision 1 is built as a copy with patches by
``make rev1_sources``, which copies ``rtl``, ``tb``, ``model``, ``tests``
and ``design.json`` into ``build/rev1/src`` whenever their content changes,
applies every patch of ``eco/rev1`` with ``patch -p1`` and no fuzz,
regenerates the vectors, and writes ``build/rev1/design.json`` with every
path of the design, bench and model in the copy. The patches are listed in
the following table.

======================= ===================================================
Patch                   Content
======================= ===================================================
``rtl.patch``           Register file and channel settings selection
``model.patch``         Reference model, its register map and model tests
``bench.patch``         Vector path of the testbench, vector generator, bad
                        runs and their messages
======================= ===================================================

2 Model
=======

The model keeps split and the second pair with the other register fields
and gives each channel its pair when a centre line completes, which is where
it already applied ``CFAR_K`` and ``MIN_RESP``. ``make rev1_model`` runs
the 93 model tests of the copy, 15 of them new, and all pass in about 11 s.
The new tests cover reset values, field widths, the CTRL read-back, each
pair's independence of the other, split clear and set on an image with
scratches in both channels, and the line at which split and the second pair
take effect. On a copy of the model whose detector ignores split, six of the
new tests fail.

3 Bench
=======

3.1 Runs
--------

The bench keeps its twelve runs. The testbench itself changes only in the
folder it reads vectors from, and every new check is a vector that the
generator writes from the patched model. The following table gives what
each run gained.

=============== ===============================================================
Run             Added in revision 1
=============== ===============================================================
every run       ID read as 0x6D0A once the first BIST has ended
ring            ``CTRL`` written 0xFFFE reads 0x007E; ``CFAR_K1`` and
                ``MIN_RESP1`` read 0x0040 after ``CFAR_K`` and ``MIN_RESP``
                were written; widths 0xFF and 0x7FF; four different values in
                the four registers read back; ``CTRL`` with split alone and
                with every bit but split; address 0x12 reads zero
records         Split phase: 18 lines of scratches in both channels with
                channel 0 at factor 64 and minimum 200 and channel 1 at 24 and
                120, every record checked exactly against the model
lines           Twelve retunes posted in mid-line (section 3.2), every record
                checked exactly against the model
=============== ===============================================================

The generator proves that each phase shows what it is for. In the split
phase, five variants each change one field: split clear, channel 1's factor
or minimum set to channel 0's, or channel 0's set to channel 1's. Each
must change the records of its own channel and leave the other channel's
records exactly as they were, or the generator stops.

3.2 Retunes while lines run
---------------------------

Each write is posted while a line enters, after a line whose centre line in
the detector has hits past column 560 in the channels that are still
detecting, as the release's own retunes of ``CFAR_K`` and ``MIN_RESP`` are.
The centre line in the detector keeps its setting, and the next one takes
the new value. The second pair is first set to the first with split clear.
The writes are listed in the following table, with the channel whose
records each must change and the first centre line that takes the new
value. ``MIN_RESP1`` is raised to 1144 rather than 2047, so that its bit 10
decides records as well.

==== ==================== ========= =================== ===========
Step Write                Split     Records changed     First line
==== ==================== ========= =================== ===========
1    ``CFAR_K1`` = 255    clear     none                69
2    ``CTRL.split`` = 1   set       channel 1           70
3    ``CFAR_K1`` = 64     set       channel 1           71
4    ``CFAR_K`` = 255     set       channel 0           72
5    ``CFAR_K`` = 64      set       channel 0           73
6    ``CFAR_K1`` = 255    set       channel 1           83
7    ``CFAR_K1`` = 64     set       channel 1           84
8    ``MIN_RESP`` = 2047  set       channel 0           86
9    ``MIN_RESP`` = 150   set       channel 0           87
10   ``MIN_RESP1`` = 1144 set       channel 1           88
11   ``CTRL.split`` = 0   clear     channel 1           89
12   ``MIN_RESP1`` = 150  clear     none                90
==== ==================== ========= =================== ===========

For each step the generator builds the same lines without that write and
compares the records of the lines up to the next write. The records of the
channel named must differ and those of the other must be equal, and a
channel that must stay equal has records there, or the generator stops.

3.3 Release runs
----------------

The release vectors must pass on the patched design apart from what the
revision changes. ``make rev1_vectors`` compares every run of
``tests/cases`` with the same run of the copy. Every release word, image
patch and expected record stands unchanged at the start of the revision's
run, which adds its own words before ``END`` and its records after the
release's. The only words that differ are reads of ID (revision field) and
the ring run's read of ``CTRL`` after a write of 0xFFFE, which sets split. A
copy with one release record changed fails the comparison. The following
table gives the counts.

=============== ======= ======= ======= ======== ======= ======== =======
Run             Words   Added   Reads   Patches  Added   Records  Added
=============== ======= ======= ======= ======== ======= ======== =======
bist            202     0       1       623      0       6317     0
chip_reset      126     0       1       60       0       120      0
drop_numbering  330     0       1       72       0       8        0
lead_change     179     0       1       56       0       71       0
lines           115     60      1       624      240     321      102
rate            76      0       1       128      0       230      0
records         77      35      1       10769    396     199      83
resets          167     0       1       96       0       217      0
restart         95      0       1       9216     0       1781     0
ring            167     26      4       0        0       0        0
soft_reset      125     0       1       8852     0       3965     0
workload        75      0       1       3476     0       3173     0
=============== ======= ======= ======= ======== ======= ======== =======

3.4 Sign-off
------------

Both configurations passed the lock, design and bench checks with no failed
check (``-j 4``):

.. code-block:: text

   signoff run signoff/gmelinite_rev1.toml --only lock,design,bench
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 20 s
   SIGNOFF PARTIAL gmelinite_rev1 (not signed off): 3 passed; not run: ...

   signoff run signoff/gmelinite.toml --only lock,design,bench
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 18 s
   SIGNOFF PARTIAL gmelinite (not signed off): 3 passed; not run: ...

``make ci_rev1`` runs the model tests, the release-run comparison, the
revision's bench check and its bad runs. From a build folder with no copy
it took 79 s, of which about 40 s regenerate the vectors.

3.5 Bench time
--------------

The three runs that gained phases simulate longer, as the following table
gives. The times are Verilator's end times, the lines run's of revision 1
from its speed and wall time, since Verilator rounds it to 1 ms. The other
nine runs simulate as long as in release 1.0.

=============== ============= =============
Run             Release 1.0   Revision 1
=============== ============= =============
ring            534 us        590 us
records         692 us        947 us
lines           942 us        about 1,240 us
=============== ============= =============

The twelve runs one after another took 18.1 to 21.8 s in release 1.0 and
16.8 to 23.4 s in revision 1, over three passes of each on a shared build
machine, against the limit of 40 s for all runs together. The spread comes
from the machine's load, which moved unchanged runs by up to 1.8 s.

4 Bad runs
==========

``make rev1_bad`` runs every bad run of the copy on the bench that the
revision's bench check built, and passes only when each fails with its own
message. The five release bad runs failed as before. The eight new ones
failed as given in the following table.

===================== ============================== =================================================
Bad run               Fault in the vectors           First failure
===================== ============================== =================================================
``id_release``        ID of release 1.0 expected     register 00 read 6d0a, expected 6d02
``split_read_lost``   split expected to read 0       register 01 read 0040, expected 0000
``cfar_k1_shared``    ``CFAR_K1`` expected to follow register 10 read 0040, expected 0033
                      ``CFAR_K``
``min_resp1_shared``  ``MIN_RESP1`` expected to      register 11 read 0040, expected 0555
                      follow ``MIN_RESP``
``split_ignored``     model ignores split            trailing record 0: received ... line 9 col 439
                                                     ... peak 154, expected ... line 10 col 501
``pair_when_clear``   model uses the second pair     trailing record 0: received ... line 10 col 501,
                      with split clear               expected ... line 9 col 439
``cfar_k_reaches_1``  lines run, model lets a write  trailing record 139: received ... line 72 col 892
                      of ``CFAR_K`` with split set   ... peak 154, expected ... line 72 col 970
                      reach channel 1
``cfar_k1_reaches_0`` lines run, model lets a write  leading record 157: received ... line 83 col 903
                      of ``CFAR_K1`` with split set  ... peak 153, expected ... line 85 col 621
                      reach channel 0
===================== ============================== =================================================

In ``split_ignored`` the chip sends a channel 1 record of peak 154, below
channel 0's minimum of 200, which the model without split does not expect.
The two bad lines runs fail on the first line of the step that they target,
step 4 (line 72) and step 6 (line 83) of section 3.2.

5 Mutants
=========

The mutant check drew 30 mutants over all modules and 20 in control logic
from the patched RTL, and gave the scores of release 1.0: 24 of 30 over all
modules (26 needed) and 16 of 20 in control logic (14 needed). It took
498 s:

.. code-block:: text

   signoff run signoff/gmelinite_rev1.toml --only mutants -j 4
   FAIL  mutants      1 of 2 items passed, 498 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

One mutant of the draw lies in the changed code: bit 2 of channel 1's
minimum held at 0 in ``gmel_core`` (line 311), which the rate run caught.
Every survivor lies in code that revision 1 leaves unchanged, as listed in
the following table. The six of the draw over all modules are the six of
release 1.0, whose reasons the pending list gives.

======= ================ ====== ===================================================
Draw    Module           Line   Change
======= ================ ====== ===================================================
all     ``gmel_cfar``    80     ``qualified_before`` of channel 1 inverted
all     ``gmel_chan``    64     ``in_col == 0`` stuck at 1 in ``line_learned``
                                of channel 0
all     ``gmel_ffc``     258    ``out_col`` of channel 1 never reset
all     ``gmel_rpt_tx``  122    ``toggle_qq`` inverted in ``edge_next``
all     ``gmel_sync``    17     first stage of a link FIFO write-pointer
                                synchronizer never reset
all     ``gmel_mbist``   125    ``req_even`` of engine 3 never reset
control ``gmel_cfar``    80     ``out_qualified`` stuck at 1 in ``qualified_now``
                                of channel 1
control ``gmel_pair``    63     ``fifo_up_prev`` inverted
control ``gmel_rpt_tx``  112    ``toggle_q`` stuck at 1
control ``gmel_sync``    17     first stage of the link request synchronizer
                                inverted
======= ================ ====== ===================================================

A second draw (``--seed 2``) caught 26 of 30 and 19 of 20. Its one mutant
in the changed code, bit 1 of channel 1's minimum inverted in ``gmel_core``
(line 311), was caught by the workload run, and its five survivors lie in
unchanged code (``gmel_mbist`` 115, ``gmel_sram_512x64`` 19,
``gmel_clk_mux`` 12, ``gmel_pair`` 240 and ``gmel_ring`` 63).

A draw reaches few of the changed lines, so 18 mutants of them were also
written by hand, each built into the bench and run from a start of all
ones, as the mutant check does. This was done by a script outside make and
outside the repository. The following table gives the result.

=================================================== ========================
Mutant                                              Caught by
=================================================== ========================
``ctrl_split`` write stuck at 0, or inverted        ring (CTRL read)
``ctrl_split`` reset value 1, or never reset        ring (CTRL after reset)
``CFAR_K1`` reset bit 6 inverted                    ring
``MIN_RESP1`` never reset                           ring
``CFAR_K1`` write bit 7 stuck at 0                  ring
``MIN_RESP1`` write bit 0 stuck at 1                ring
``MIN_RESP1`` address bit 1 inverted                ring
Revision field bit 0 inverted                       ring (ID)
``CTRL`` read bit 6 stuck at 0                      ring
``MIN_RESP1`` read returns ``MIN_RESP``             ring
Channel 1 factor select stuck at 1                  lines
Channel 1 factor select stuck at 0                  records
Channel 1 minimum select inverted                   records
Channel 0 factor taken from ``CFAR_K1`` with split  records
Channel 1 minimum bit 10 stuck at 0 with split      lines
Channel 1 factor bit 5 stuck at 1 with split        records
=================================================== ========================

The minimum's bit 10 survived while the lines run raised ``MIN_RESP1`` to
2047, since no response comes near 1,023. The run now raises it to 1144,
and the mutant fails the lines run at line 88. The factor's bit 5 survived
too, since the split phase used ``CFAR_K1`` = 32, which has bit 5 set, and
the retunes' 64 read as 96 left every record of their lines. The split
phase now uses ``CFAR_K1`` = 24, and the same mutant, built into a copy of
the patched RTL, fails the records run on channel 1's records:

.. code-block:: text

   FAIL  bench        16 of 17 items passed, 20 s
           fail run/test=records: BENCH FAIL records at 760079.111 ns (core cycle 89306):
           trailing record 83: received a00bdfa1c24d ... expected a00bdf82824d

6 Not checked
=============

- Synthesis, gate-level simulation and coverage of the patched RTL were
  not run.
- ``signoff/pending`` holds the mutant row of ``gmelinite`` alone, so a whole
  sign-off run of ``gmelinite_rev1`` ends SIGNOFF FAIL on the mutant score,
  where release 1.0 ends OPEN.
- A write that lands within a few core cycles of a line start is not
  checked. The specification fixes only that each line is processed with
  one setting, so the runs post every write in mid-line.
- The bench times were taken on a shared machine and vary by about 20 %.
