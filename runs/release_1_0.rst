.. ============================================================================
.. release_1_0.rst    Release 1.0 run from a clean clone
.. ============================================================================

=========================
Release 1.0 run
=========================

1 Run
=====

Release 1.0 is commit ca50158. A fresh clone of it, with no build folder,
ran the following steps with an empty HOME and only ``PATH``,
``PYTHON_EXE``, ``PDK_ROOT`` and ``FLOW_HOME`` set:

1. ``make signoff SIGNOFF_JOBS=8``: synthesis, the layout to a filled and
   sealed GDS, the whole sign-off run and the project's own checks. It took
   47 minutes and ended with exit code 0.
2. ``signoff run signoff/gmelinite.toml --release -j 8 --out
   build/signoff_release``, which applies the release bars.
3. ``make views doc_tables check_doc_tables pin_timing power_groups`` and
   ``make check_views``.
4. The sign-off command's DRC check alone, with the kit's extra rules, from a
   copy of the configuration with ``extra_rules = true``, on the GDS of
   step 1.

The layout databases of the release run are byte for byte those of the
fifth whole sign-off run (``final.odb`` 710032053c6f..., ``12_final.odb``
227f4d929109...). Only the GDS differs in its bytes, by the time stamps
that it carries (release GDS 092e4464e8ae...). Step 3 rewrote every
generated table of the documents with no change, so the tables of the
integration notes and of the power record are those of the release run.

2 Verdict
=========

Step 1 ended SIGNOFF OPEN with 30 checks passed, the lock compared and
every recorded figure within its band of ``runs/signoff.csv``:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN gmelinite (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, levels

Step 2 took 36 minutes and ended SIGNOFF FAIL, with exit code 1. The
release bars accept no pending row, so the mutant score that the pending
list holds open fails there, and every other check passed as in step 1:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1429 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1660 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          24 of 24 items passed, 2128 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL gmelinite (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels

Release 1.0 is therefore not signed off. The mutant score is its one miss,
listed in ``signoff/pending`` with the six survivors and their reasons.

3 Figures
=========

The following table gives the worst setup and hold slack of each mode and
corner, in ns.

====== =============== ============ ===========
Mode   Corner          Setup (ns)   Hold (ns)
====== =============== ============ ===========
func   slow_1p08V_125C +1.398       +0.312
func   typ_1p20V_25C   +2.561       +0.171
func   fast_1p32V_m40C +3.164       +0.085
shift  slow_1p08V_125C +1.655       +0.263
shift  typ_1p20V_25C   +4.241       +0.158
shift  fast_1p32V_m40C +5.655       +0.085
mbist  slow_1p08V_125C +1.398       +0.312
mbist  typ_1p20V_25C   +2.561       +0.171
mbist  fast_1p32V_m40C +3.164       +0.085
====== =============== ============ ===========

The other figures of the run are given in the following table.

============================= ================================================
Figure                        Release run
============================= ================================================
Standard cells, size check    36,698
Die area                      8,080,147 um2 (goal at most 8,080,148 um2)
Utilization                   52.4%
Cells after routing           46,710
Power, workload, typical      120.22 mW (clock 15.23, sequential 47.78,
                              combinational 7.99, macro 35.75, pad 13.46)
IR drop, static               0.74% (8.88 mV)
DRC                           0 markers (3 of 3 items)
LVS                           clean (24 of 24 items)
Gate-level runs               24 of 24, both netlists
Mutants, all / control        24 of 30 / 16 of 20
============================= ================================================

On the final netlist the bist run, with SRAM faults injected after the
second and the third BIST run, passes from three random starts and from
all ones. The bench reads ``STATUS`` exactly after each BIST run: bits 11:2
name the five macros broken after the second run, and then all ten
(``STATUS 0ffd read on core cycle 20584 after the mark``). The integration
notes (section 9.3) give the macro of each bit.

4 The project's own checks
==========================

Every check of the project's own passed in step 1.

.. code-block:: text

   check_clock: 30 passed, 0 failed
   PASS insertion func_slow_1p08V_125C: clk 1.989 to 2.479 ns over 8901 registers, limit 3.50 ns
   PASS insertion shift_slow_1p08V_125C: clk 1.958 to 2.657 ns over 9615 registers, limit 3.50 ns
   PASS core outline: 2116.80 x 2116.80 um, frozen side 2116.80 um
   PASS port layers: 73 port shapes above Metal5, each on its bond pad; 0 elsewhere
   PASS signal wires: 0 signal shapes above Metal5
   19 passed, 0 failed
   scan_shift: 8 chains, 9615 flops, 2472 cycles at 50 ns, 10161 bits compared, 0 wrong
   xprop: PASS
   check_em: PASS, 656244 items under half the LEF limit, worst ratio 0.5127

In step 3 ``make check_views`` passed 88 of its 89 items and failed on the
verdict, since it accepts only SIGNOFF PASS:

.. code-block:: text

   FAIL sign-off run: verdict OPEN, accepted PASS
   views_check: 1 failed

5 Extra DRC rules
=================

The release bars leave the kit's extra DRC rules out for a release of over
10,000 cells. Step 4 ran them on the release GDS (SHA-256 092e4464e8ae...)
on two jobs beside the other steps. The check passed, and the deck of the
extra rules reported no error.

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 8393.02 seconds
   PASS  drc          3 of 3 items passed, 8809 s
           note: not counted: 894 markers inside black boxes, where a bond pad meets its I/O cell

6 Against the README
====================

Every figure of the README's targets table equals the release run's, since
the layout databases and the recorded figures are the same as the fifth
run's.

7 Not checked
=============

- The release bars fail on the mutant score.
- The stricter antenna deck was not run on the release GDS.
- The views were read back but not simulated, and the timing models carry
  no derate (integration notes, section 11).
