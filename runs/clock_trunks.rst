.. ============================================================================
.. clock_trunks.rst    Clock trunks of every clock pad, check and finding
.. ============================================================================

===================================================
Run record: clock trunks from every clock pad
===================================================

1 Check
=======

The clock trunk of the chip is routed under the non-default rule
``clock_trunk``, at twice the width and spacing on Metal1 to Metal5, from
the pad to the inputs of the last buffer level. Release 1.0 and revision 1
give the rule to the core clock alone, and the clock check
(``signoff/check_clock.tcl``) held only the nets from the ``clk`` pad
through tree buffers to it. Speed grade 2 holds every clock pad's trunk to
the rule, so the check's trunk items now take a list of clock ports from
``CLOCK_TRUNK_PORTS``. The grade's make words set it to ``clk lnk_clk
ring_clk``. Left empty, which is the default of the Makefile, the check
gives the verdicts and messages of before.

The walk starts on the core side of each listed port's input pad (the
pad's ``p2c`` output) and goes on through tree buffers and through the
clock inputs of the three test clock multiplexers. A net of the walk is a
trunk net when every input pin on it is a tree buffer's input or a clock
input of those multiplexers, and every trunk net must carry the rule and
keep its routed width, with the tapers at pins allowed as before (1 um of
a pin, 5 um at most). The multiplexers are
``u_core/u_clk_rst/u_lnk_mux/u_cell``, ``u_core/u_clk_rst/u_ring_mux/u_cell``
and the report divider's ``u_core/u_clk_rst/u_rpt_mux/u_cell``, which the
first version of the walk left out (finding V3 of the design review
record).
The following table gives the pins that the walk passes, which are also
the only loads that a trunk net may have.

=================================== ============== ===============
Cell                                Input          Walk
=================================== ============== ===============
Tree buffer (``sg13g2_buf_4/8/16``) ``A``          on to ``X``
Test clock multiplexer              ``A0``, ``A1`` on to ``X``
Test clock multiplexer              ``S``          stops
Any other cell                      any            stops
=================================== ============== ===============

``A0`` is the pad's own clock and ``A1`` is ``clk``, so the link and ring
trees are reached from their own pads and from ``clk``. Each net is named
by the port that reaches it through the fewest ``A1`` inputs, the first
one listed where two tie: the link tree is named ``lnk_clk``, and the core
tree's nets that carry ``clk`` to an ``A1`` input are named ``clk``. A
listed port without an input pad, a port whose walk finds no trunk net, a
multiplexer that the layout lacks and an unreadable port list each make
the item fail as a check that could not run. Every net that fails either
item gets a line of its own after the verdicts:

.. code-block:: text

   trunk fault lnk_clk clknet_0__00712_: 748.7 um on Metal3 Metal4 Metal5, without clock_trunk, 10 narrow stretches

The check without the variable was run beside the check of commit d05bc45
on three final layouts, release 1.0, revision 1 and the grade of release
1.2, with sign-off's parasitics of each. The two logs were the same line
for line on all three (30 passed on each). A run of the whole check takes
about two minutes at two threads.

2 Grade
=======

The following table gives the whole check on two final layouts of the
grade, with the grade's settings and ``CLOCK_TRUNK_PORTS="clk lnk_clk
ring_clk"``, as ``make g2_check_clock`` runs it. The first is the layout
of the release run of release 1.2, with sign-off's parasitics. The second
is a layout of the tree stage that gives the rule to every clock pad's
trunk, built while the check was extended.

=============================== ========== ============== ========== =========
Layout (final DEF)              Trunk nets By port        No rule    Passed
=============================== ========== ============== ========== =========
Release 1.2 (bbf0ea3b931d)      242        206, 26, 10    38         28 of 30
New tree stage (bf2a724da816)   244        206, 28, 10    0          30 of 30
Release 1.3 (555773f)           248        210, 28, 10    0          30 of 30
=============================== ========== ============== ========== =========

The layout of release 1.3 passes the report divider's mux too, so four
more nets of the report clock's trunk carry the rule, and the release run
gave 30 of 30 with its sign-off's parasitics. Its bad case failed on the
same net as before (``clknet_6_0__f__00657_``, 658.6 um).

On the layout of release 1.2 the 38 nets are every trunk net of the link
and ring clocks and the two core tree nets that carry ``clk`` to the
multiplexers' ``A1`` inputs (346.8 um of default-width wire on those two,
7,291.5 um on the link clock's and 3,393.3 um on the ring clock's):

.. code-block:: text

   FAIL trunk nets: 242 nets from the clk, lnk_clk, ring_clk pads to the last buffer level (clk 206, lnk_clk 26,
        ring_clk 10), 38 without clock_trunk: clk clknet_leaf_1__00655_, clk clknet_leaf_3__00655_, lnk_clk _00657_, ...
   FAIL trunk width: 81806 um of trunk wire, tapers at pins up to 367.92 um (limit 5.0 um), 259 narrow stretches ...

The layout of the new tree stage gives the rule to all 244, the two
buffers (``sg13g2_buf_4``) that delay the link clock ahead of the link
multiplexer's ``A0`` among them, and passes every item. No sign-off run
had judged it yet, so the check extracted its parasitics itself with the
platform's rules.

.. code-block:: text

   PASS trunk nets: 244 nets from the clk, lnk_clk, ring_clk pads to the last buffer level (clk 206, lnk_clk 28,
        ring_clk 10), 0 without clock_trunk
   PASS trunk width: 81759 um of trunk wire, tapers at pins up to 4.25 um (limit 5.0 um), 0 narrow stretches ...

3 Bad case
==========

``make check_clock_cases`` derives the case from the layout's final DEF
with ``tests/cases/clock/make_cases.py`` and runs the check on it. The
generator walks the trunk as the check does, gives the rule to every
trunk net of the listed ports and takes it from one net of the link
clock, the longest past its test clock multiplexer, which only a walk
through the multiplexer reaches. A routed wire in DEF takes its width from
its net's rule, so that net falls back to the default width. The case must
fail the trunk nets item with exactly that net without the rule and the
trunk width item on that net. The case DEF is the whole layout (64.5 MB),
so it is written beside the layout when the target runs and is not
committed. It needs a built layout, so it runs with the grade's sign-off
checks and not in CI.

On the layout of the new tree stage the generator took the rule from
``clknet_6_0__f__00657_`` (666.1 um) and added it to no other net. The
check then failed as the case requires (28 of 30 passed):

.. code-block:: text

   FAIL trunk nets: 244 nets from the clk, lnk_clk, ring_clk pads to the last buffer level (clk 206, lnk_clk 28,
        ring_clk 10), 1 without clock_trunk: lnk_clk clknet_6_0__f__00657_
   FAIL trunk width: 81759 um of trunk wire, tapers at pins up to 212.16 um (limit 5.0 um), 8 narrow stretches
        elsewhere or longer {lnk_clk clknet_6_0__f__00657_ 177.24 um of 0.20 um on Metal4 at (1159.6 1037.7)} ...
   trunk fault lnk_clk clknet_6_0__f__00657_: 666.1 um on Metal3 Metal4 Metal5, without clock_trunk, 8 narrow stretches

The same case made from the layout of release 1.2, where the generator
added the rule to the 37 other nets, failed in the same way on the same
net (658.6 um there, 8 narrow stretches). With the walk through the
multiplexers turned off in a copy of the check, the check passed the case
and the target failed on it (``check_clock_cases: link_trunk_narrow passed
the check``).

4 Release 1.0 and revision 1
============================

``make check_clock_frozen`` runs the check with ``clk lnk_clk ring_clk`` on
the final layouts of release 1.0 (abc670bd20e7) and revision 1, release 1.1
(dd8f8d7a427c), as they stand, with sign-off's parasitics of each, and
keeps the logs in ``build/check_clock_frozen``. Both end with 28 of 30
passed, and both fail the trunk nets and trunk width items, as expected.
The target fails only where the check could not run or finds every trunk
net under the rule.

The following table gives the trunk nets without the rule by port. The
two releases have the same nets without the rule, as the ECO of revision 1
left the clock trees alone. Only the core clock's trunk wire differs
(82,129 and 82,235 um of trunk wire in all).

=========== ============ ============== ===================
Port        Trunk nets   Without rule   Default-width wire
=========== ============ ============== ===================
clk         232          2              1,992.8 um
lnk_clk     33           33             11,484.2 um
ring_clk    13           13             3,388.2 um
=========== ============ ============== ===================

Every trunk net of the link and ring clocks is at the default width, from
the pad through the buffers ahead of the multiplexer to the inputs of the
last buffer level. The two nets of ``clk`` are core tree nets that feed
tree buffers as well as an ``A1`` input. The release's tree stage skipped
them because the multiplexer is no tree buffer, so the core clock's own
trunk has 1,992.8 um at the default width, and the check of before did not
count them as trunk. The following table lists every net, with its routed
length and layers.

======== ========================== =========== ======================
Port     Net                        Length (um) Layers
======== ========================== =========== ======================
clk      ``clknet_leaf_0__00653_``        737.8 Metal3 to Metal5
clk      ``clknet_leaf_1__00653_``      1,255.0 Metal3 to Metal5
lnk_clk  ``_00655_``                        3.4 Metal2
lnk_clk  ``clknet_0__00655_``             544.4 Metal2 to Metal5
lnk_clk  ``clknet_2_0_0__00655_``       1,780.9 Metal2 to Metal5
lnk_clk  ``clknet_3_0_0__00655_``         392.8 Metal4, Metal5
lnk_clk  ``clknet_3_1_0__00655_``         402.8 Metal3 to Metal5
lnk_clk  ``clknet_3_2_0__00655_``          15.7 Metal2, Metal3
lnk_clk  ``clknet_3_3_0__00655_``         398.7 Metal3 to Metal5
lnk_clk  ``clknet_4_0_0__00655_``          24.9 Metal2, Metal3
lnk_clk  ``clknet_4_1_0__00655_``         365.2 Metal3 to Metal5
lnk_clk  ``clknet_4_2_0__00655_``         306.1 Metal3 to Metal5
lnk_clk  ``clknet_4_3_0__00655_``         103.8 Metal4, Metal5
lnk_clk  ``clknet_4_4_0__00655_``          87.8 Metal3 to Metal5
lnk_clk  ``clknet_4_5_0__00655_``          20.6 Metal3
lnk_clk  ``clknet_4_6_0__00655_``         121.6 Metal2 to Metal5
lnk_clk  ``clknet_4_7_0__00655_``          84.8 Metal4, Metal5
lnk_clk  ``clknet_4_8_0__00655_``          70.5 Metal2 to Metal4
lnk_clk  ``clknet_4_9_0__00655_``          20.0 Metal2, Metal3
lnk_clk  ``clknet_5_0__f__00655_``      1,622.9 Metal2, Metal4, Metal5
lnk_clk  ``clknet_5_1__f__00655_``        499.1 Metal2 to Metal5
lnk_clk  ``clknet_5_2__f__00655_``        918.2 Metal2 to Metal5
lnk_clk  ``clknet_5_3__f__00655_``        291.4 Metal2 to Metal5
lnk_clk  ``clknet_5_4__f__00655_``        200.9 Metal2, Metal4, Metal5
lnk_clk  ``clknet_5_5__f__00655_``        209.5 Metal2 to Metal5
lnk_clk  ``clknet_5_6__f__00655_``        440.7 Metal3 to Metal5
lnk_clk  ``clknet_5_7__f__00655_``        310.3 Metal2 to Metal5
lnk_clk  ``clknet_5_8__f__00655_``        213.2 Metal2 to Metal5
lnk_clk  ``clknet_5_9__f__00655_``        204.4 Metal2 to Metal5
lnk_clk  ``clknet_5_10__f__00655_``       213.3 Metal2, Metal4, Metal5
lnk_clk  ``clknet_5_11__f__00655_``       207.8 Metal4, Metal5
lnk_clk  ``clknet_5_12__f__00655_``       250.5 Metal2 to Metal5
lnk_clk  ``clknet_5_13__f__00655_``       243.6 Metal2 to Metal5
lnk_clk  ``_00712_``                      165.7 Metal3 to Metal5
lnk_clk  ``clknet_0__00712_``             748.7 Metal3 to Metal5
ring_clk ``_00656_``                        7.1 Metal2, Metal3
ring_clk ``clknet_0__00656_``             445.6 Metal3 to Metal5
ring_clk ``clknet_2_0_0__00656_``         854.8 Metal2 to Metal5
ring_clk ``clknet_3_0_0__00656_``         278.3 Metal2 to Metal5
ring_clk ``clknet_3_1_0__00656_``         281.0 Metal3 to Metal5
ring_clk ``clknet_3_2_0__00656_``         233.3 Metal2 to Metal4
ring_clk ``clknet_4_0__f__00656_``         13.2 Metal2, Metal3
ring_clk ``clknet_4_1__f__00656_``        152.9 Metal2 to Metal4
ring_clk ``clknet_4_2__f__00656_``        214.9 Metal2 to Metal5
ring_clk ``clknet_4_3__f__00656_``          9.5 Metal2, Metal3
ring_clk ``_00714_``                      357.7 Metal3 to Metal5
ring_clk ``clknet_0__00714_``             522.7 Metal3 to Metal5
ring_clk ``clknet_leaf_0__00714_``         17.2 Metal2, Metal3
======== ========================== =========== ======================

The lengths are the check's own measure, the sum of each wire shape's
length less its width. The records of release 1.0 and revision 1 stand,
since their own check walks the core clock alone.

Since release 1.3 the walk also passes the report clock's multiplexer
``u_rpt_mux`` (review row V3), and on both layouts it then finds four more
nets of ``clk`` without the rule, 52 in all (``make check_clock_frozen``
in the development build at commit de7cdac, with the same result from the
check before its walk moved to a file of its own). The following table
gives the four.

======== ========================== =========== ======================
Port     Net                        Length (um) Layers
======== ========================== =========== ======================
clk      ``clknet_leaf_4__00653_``          2.6 Metal2
clk      ``clknet_0__00685_``             898.2 Metal3 to Metal5
clk      ``clknet_2_0__f__00685_``        775.1 Metal3 to Metal5
clk      ``clknet_2_1__f__00685_``        556.9 Metal3 to Metal5
======== ========================== =========== ======================

The first feeds the multiplexer's ``A1`` input and the other three are the
trunk of the report clock's tree behind it. The 52 nets hold 19,098 um of
wire at the default width. The metal revision of revision 1 gives all 52
the rule (run record of the metal revision).

5 Not checked
=============

* What the default-width trunks of release 1.0 and 1.1 cost in insertion
  delay, slew or sensitivity to width variation was not measured. The
  finding is of the layout only.
* The layout of the new tree stage has not been through sign-off. Its
  clock check ran with parasitics that the check extracted itself, and the
  rule's wider wires were not checked for DRC here.
* The select inputs of the multiplexers are outside the walk.
* The generator of the case walks the trunk in Python from the DEF, a
  second reading of the same definition. It agreed with the check on the
  number of trunk nets by port on both grade layouts (242 and 244), and a
  disagreement would show as more than one net without the rule.
* The trunk width item's figure for tapers at pins counts any narrow wire
  within 1 um of a pin, so on a layout with unruled trunk nets it reports
  whole default-width wires (462.24 um on release 1.0) and means something
  only where every trunk net carries the rule.
* The walk of this record stops at the clock gates and at the report
  divider, and counts a net as trunk only where every load is a tree
  buffer or a multiplexer clock input. With the walk through the gates,
  releases 1.0 and 1.1 have 93 more trunk nets at the default width below
  their 27 gates and on the report clock, and speed grade 2 has 119 (run
  record "Trunk nets below the clock gates"). Release 1.5 mends them in
  revision 1.
