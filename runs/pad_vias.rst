.. ============================================================================
.. pad_vias.rst    Supply vias inside the pads: fault, mend and runs
.. ============================================================================

=========================
Pad vias
=========================

1 Fault
=======

The power grid stage joins the core ring to the twelve core supply pads by
one joint a pad (design specification, section 8.2) and then runs pdngen
once more over the existing wires, so that vias join the joints and the
keep-out ring segments to the wires they cross. That pass also draws vias
between the pads' own pin shapes, and the stage kept every new via whose
centre lay in a joint. Inside each of the twelve pads it kept one TopVia1
array over the pad's whole supply band (Metal5 to TopMetal1, 80 x 18 um)
and, in the six VDD pads, one TopVia2 array under the pad's TopMetal2 pin
(TopMetal1 to TopMetal2, 65 x 15 um): 24 arrays in all. The kit's pad
layouts already join those layers with cut arrays of their own, which the
new ones overlap off their pitch, so the merged cuts break TV1.a, TV1.b,
TV2.a and TV2.b.

Every layout built with the stage, releases 1.0 to 1.7 among them, carries
the 24 arrays. Sign-off's DRC takes the kit's pads, fillers, corner cells,
bond pads and SRAM macros as black boxes, not checked inside (its drc
check's note), so it judged the new cuts without the pads' own and found
nothing. The pads' views in the layout platform show no TopVia1 or
TopVia2, so neither the layout tools nor the project's checks saw the
pads' cuts either.

2 Probes on the unmended layout
===============================

On this machine, with main at commit 8ace4a6, ``make gds`` rebuilt release
1.0 (12_final.odb 227f4d929109, as recorded for its release) and ``make
rev3_final_odb rev3_gds`` rebuilt revision 3. Two probes ran on release
1.0's layout:

* A first version of ``check_ring_drc`` ran the kit's two decks on a band
  from 250 um to 400 um inside the die edge, cut from release 1.0's GDS
  (2,240 s at four jobs). Read with each marker placed through the results
  database's cell references, the markers clear of the cut by 5 um or more
  were TV1.a 9,648, TV1.b 11,624, TV2.a 2,184 and TV2.b 2,934, all at the
  twelve core supply pads, and metal1_pin_Offgrid 220 and pSD.d 10, both
  inside the core: the first at Metal1 pin shapes of the kit's SRAM
  layout (its GDS holds 256 Metal1 pin shapes off the 5 nm grid, in
  ``RM_IHPSG13_1P_BLDRV``, in both macro sizes), the second from the
  maximal deck at the ``sg13g2_fill_2`` cells that end the first eight
  rows at the core's east edge. A window of 80 x 58 um around the pSD.d
  markers, cut from the mended GDS, gave no pSD.d marker, and the
  whole-die extra rules passed on release 1.0's GDS and on release 1.8's
  (section 4), so the ten markers are taken to come from the cut; their
  cause was not traced. The check's band now ends 0.88 um short of the
  core, and neither kind lies in it.
* The floorplan check with its new item ``pad vias`` on release 1.0's
  final DEF: ``FAIL pad vias: 24 of 26 supply vias inside 294 pad cells
  join two of the pad's own pin layers``.

3 Mend
======

Commit cd42293 mends the stage and adds the checks:

* The power grid stage leaves out a new via that lies inside a pad
  between two layers that the pad's pin shapes cover at its place; the
  log reads ``pdn: 24 vias between a pad's own pin layers left out`` in
  each layout. The two TopVia2 arrays of the east and west VSS joints,
  which join a TopMetal2 joint to the VSS pad's TopMetal1 band where the
  pad has no TopVia2, stay.
* The floorplan check holds every supply via inside a pad cell against
  the pad's pin shapes (item ``pad vias``, 20 items now), with the case
  ``pad_own_via``, which fails on it.
* ``check_ring_drc`` cuts the band from 250 um to 362 um inside the die
  edge (999,291 um2) out of the final GDS with the pads' own layouts and
  runs the kit's ``run_drc.py`` on it with the main deck's tables and the
  maximal deck, density left out. Markers within 5 um of the cut are
  listed and not counted. Beside it the check runs its case: the layout's
  GDS with the two arrays put back into the west VDD pad as pdngen drew
  them (1,880 TopVia1 and 231 TopVia2 cuts), which must fail on TV1.a,
  TV1.b, TV2.a and TV2.b. Every ``make signoff`` runs it.

Release 1.0's final DEF rebuilt with the mend differs from the unmended
one in the 24 via lines alone, and so does revision 3's; every stage log
gives the same figures. Cells, placement, trees and routed wires are
unchanged.

4 Runs on the mended layouts
============================

A work tree at commit cd42293 with a build folder that started empty on
this machine ran the following, with only ``PATH``, ``PYTHON_EXE``,
``PDK_ROOT`` and ``FLOW_HOME`` set and a HOME that held only KLayout's
settings folder:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Result
   * - ``make gds final_odb``
     - release 1.0: 12_final.odb 72d0603a9f90, final.odb 564153f935a5,
       final.gds 09ce7a1cc05e
   * - ``make rev3_final_odb rev3_gds``
     - revision 3: 11_route_nets.odb e8dcb191087d, 12_final.odb
       04b19c533af0, final.odb 557606937120, final.gds e03dd853cc0c
   * - ``make g2_final_odb g2_gds``
     - speed grade 2: 12_final.odb d0f4974faa87, final.odb 0b3bd78b02ad,
       final.gds accc2516aacb
   * - ``make signoff_rev3``
     - 07:13 to 08:00; SIGNOFF OPEN, 30 passed, open: mutants (24 of 30);
       record 18 of 18; every own check passed, floorplan 20 of 20, ring
       DRC PASS (12,900 markers within 5 um of the cut, none clear of it),
       its case failing as it must; the crossing case on release 1.0
       failed as it must
   * - ``make signoff``
     - 07:38 to 08:31; release 1.0: SIGNOFF OPEN, 30 passed, open:
       mutants; record 18 of 18; every own check passed, ring DRC PASS
       (12,875 within 5 um of the cut), its case failing as it must
   * - ``signoff run signoff/gmelinite_rev3.toml --release``
     - 09:34 to 10:19, release bars of revision 3: SIGNOFF FAIL, 30
       passed, failed: mutants; lock 2 of 2, record 18 of 18
   * - ``make pin_timing_rev3 rev3_picture``
     - the tables and the picture of the mended layout: the same figures
       and the same picture bytes as release 1.7's
   * - ``make signoff_g2``
     - 09:34 to 10:17; speed grade 2: SIGNOFF OPEN, 31 passed, open:
       mutants; record 18 of 18; every own check passed, floorplan 21 of
       21, ring DRC PASS (12,906 within 5 um of the cut), its case failing
       as it must; setup +0.227 ns, hold +0.018 ns, IR 0.872%,
       electromigration 0.588
   * - ``make drc_extra_rev3``
     - the kit's extra DRC rules on release 1.8's whole GDS (e03dd853cc0c)
       with a patience of 9, at two jobs beside the rest: PASS, 3 of 3
       items, 0 errors of the maximum rule set, 8,146 s

The case failed in both runs with TV1.a 536, TV1.b 904, TV2.a 364 and
TV2.b 500 markers clear of the cut, all at the west VDD pad. After the runs
the check also came to fail where a table of the main deck has no log or
the kit's script reports an exception; ``make rev3_check_ring_drc`` with
that version passed again on release 1.8's GDS, its case failing with the
same four counts. The kit's
script took 395 s and 416 s on the band at four jobs.

The following table gives the figures that the mend moved or might have
moved, against the release runs of the unmended layouts.

===================== ============================ ============================
Figure                Revision 3: release 1.7,     Release 1.0: release run,
                      mended                       mended
===================== ============================ ============================
Setup, worst          +1.610 ns, +1.610 ns         +1.398 ns, +1.398 ns
Hold, worst           +0.029 ns, +0.029 ns         +0.085 ns, +0.085 ns
IR drop VDD, VSS      0.67%, 0.76%; 0.653%, 0.742% 0.74% worst; 0.631%, 0.725%
Electromigration      0.421, 0.419                 0.513, 0.511
DRC, LVS, antennas    0 markers, clean, 0; same    0 markers, clean, 0; same
Ring DRC              not run; PASS                fails (section 2); PASS
===================== ============================ ============================

The IR and electromigration figures moved by up to 0.02 points. Their
analyses read the supply wires and vias of the final database, from which
the 24 arrays are gone; the cause was not traced further.

5 Not run or not judged
=======================

* The case runs in the band's cut of the same layout; the whole-die GDS of
  the unmended layouts was not run through the check's final version.
* The shapes of the top over the SRAM macros (the macro grid's Via4 arrays
  on the macros' Metal4 pins and the Metal5 straps) are judged against the
  macros' own layouts by no check: sign-off takes the macros as black
  boxes, and the band stops short of the core, since the kit's SRAM layout
  has Metal1 pin shapes off the 5 nm grid that any band over a macro
  flags.
* A fault within 5 um of the band's edges, 70 um inside the pads and
  0.88 um short of the core, is listed among the markers at the cut and
  not counted.
