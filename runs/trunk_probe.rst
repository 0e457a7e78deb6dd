.. ============================================================================
.. trunk_probe.rst    Trunk nets below the clock gates, every release
.. ============================================================================

=====================================================
Run record: trunk nets below the clock gates
=====================================================

1 Probe
=======

The requirements ask for double-width clock trunks from the pad to the last
buffer level. The walk that the tree stage, the clock check and the metal
revision share passed tree buffers and the test clock multiplexers' clock
inputs only, and counted a net as trunk only when every load was a buffer
or a multiplexer clock input. The RTL has 27 clock gates, each clocking 16
to 406 sinks, so with the fanout limit of eight every gate drives a level
of tree buffers, and the nets at and below each gate lie above the last
buffer level. The report clock is reached in func through the divider
register ``rpt_div_q``, which the walk did not pass, and the report clock
multiplexer's output also drives the ``rpt_clk`` pad.

The walk now has a setting, off by default, under which it passes a gate's
clock input as it passes a buffer and also starts at the divider's output;
a net is then trunk where a tree buffer is reached from it downward through
buffers, gates' clock inputs and multiplexer clock inputs, whatever its
other loads (design specification, section 13.1). The gate master, its
clock input and the divider are named in the second metal revision's own
settings (``flow/settings/rev1_metal2.tcl``), which no frozen level's stage
reads. With the setting off, release 1.0, revision 1, speed grade 2 and the
metal revision rebuilt with their recorded digests at commit 803042f
(section 3).

``make trunk_probe`` builds each release's final database by its own rules,
copies it, and runs ``flow/trunk_probe.tcl`` on the copy with the setting
on. For each trunk net it writes the port or divider that names it, its
rule, its driver, its loads by kind and its routed length, measured as the
clock check measures it. The release 1.5 run made the probe from a clean
clone at commit 803042f (run record "Release 1.5 run"), on databases with
the recorded digests. Its log gave the totals of section 2, but its tables
put one net of release 1.3 in a wrong column, since a load on the divider
register fell outside the load kinds and added a field to that net's line
(section 4). The tables of this record were made again with the corrected
probe in the development folder, on databases with the same digests, and
the table generator now fails on a line with a wrong number of fields.

2 Result
========

The following table gives the trunk nets of each release and those routed
at the default width. ``rpt_div`` names the nets reached from the divider's
output: the divider's own output net, the multiplexer's output and the
report tree's three trunk nets behind it.

=========== ======== ========== ============= ============= ==============
Release     Clock    Trunk nets Length (um)   Default width Length (um)
=========== ======== ========== ============= ============= ==============
1.0 and 1.1 clk      324        92,025        94            26,761
1.0 and 1.1 lnk_clk  33         11,484        33            11,484
1.0 and 1.1 ring_clk 13         3,388         13            3,388
1.0 and 1.1 rpt_div  5          3,384         5             3,384
1.0 and 1.1 all      375        110,282       145           45,018
1.3         clk      324        98,276        117           26,164
1.3         lnk_clk  28         7,370         0             0
1.3         ring_clk 10         3,405         0             0
1.3         rpt_div  5          2,260         2             355
1.3         all      367        111,312       119           26,520
1.4         clk      324        92,156        91            24,766
1.4         lnk_clk  33         11,839        0             0
1.4         ring_clk 13         3,533         0             0
1.4         rpt_div  5          3,396         2             1,154
1.4         all      375        110,924       93            25,920
=========== ======== ========== ============= ============= ==============

Release 1.1 differs from release 1.0 in the lengths of its ``clk`` trunk
nets alone (92,131 um in all, where revision 1's ECO rerouted two parent
nets), and the two releases have the same nets at the default width.

Release 1.4 has 93 trunk nets at the default width, 25,920 um of wire:

* the 27 gate output nets, each driving one tree buffer (467 um);
* the 8 nets that carry the 27 gates' clock pins, each driven by a tree
  buffer and loaded by gates and buffers (3,450 um);
* 56 nets of buffers inside the gated subtrees (20,849 um);
* the divider's output net ``u_core/u_clk_rst/rpt_div_q`` (758 um) and
  the report clock multiplexer's output ``_00685_`` (396 um), which also
  drives the ``rpt_clk`` pad.

Releases 1.0 and 1.1 have these 93 nets and the 52 that the metal
revision mended, 145 in all. Release 1.3 has 119: its gated subtrees hold
117 nets at the default width, and the divider's and multiplexer's output
nets are the 2 of ``rpt_div``. Speed grade 2 is a build of its own, and
its 119 nets are listed as its weakness (design review record, row T9);
they are not mended here. The generated tables
(``runs/trunk_probe_tables.rst``, from ``flow/trunk_probe_tables.py``) list
every such net of each release with its driver, loads and length.

3 Cross-check with the RTL
==========================

The RTL's flat elaboration (``make`` target ``build/trunk_probe/rtl_*_gates.txt``)
places 27 clock gates (``gmel_icg``) in release 1.0's sources and in
revision 1's patched copy: three in the coincidence unit, seven in the
record unit, sixteen in the report FIFO and one in the BIST control. In
every release the probe found the same 27 gate cells by name, and each
gate's output net and the net at its clock input among the trunk nets:

.. code-block:: text

   trunk_probe: the RTL of release places 27 clock gates
   trunk_probe: the RTL of rev1 places 27 clock gates
   trunk_probe: release_1_4 has the RTL's 27 clock gates, each with its output net and the net at its clock input among the trunk nets (0 of those nets also clock registers)

A shortfall fails the probe as a fault of the walk. Its bad case walks
release 1.4 through the gates but keeps the old test that every load is a
tree buffer or a multiplexer clock input, and fails as it must:

.. code-block:: text

   trunk_probe: case_all_loads fails as it must: release_1_4, 27 gate nets outside the trunk nets: {u_core/u_coinc/u_column_icg/u_cell clock input} ...

In no release does a net that carries a gate's clock pin also carry a
register's clock pin: the tree stage put the gates on leaf nets of gates
and buffers alone (8 such nets, up to 7 gates each). The second failing
case of the clock check therefore takes the longest net that carries a
gate's clock pin, whose gate loads are no buffers either (design review
record, row T4).

4 Failed or not checked
=======================

* The probe of commit 803042f counted the divider register as a load kind
  of its own, so the one trunk net of release 1.3 that clocks the divider
  (``clknet_5_0_0__00655_``, 798.0 um) got a fifteenth field, and the
  table generator read its length from the wrong column; release 1.3's
  table then gave 25,723 um at the default width where the log gave
  26,164.5 um for ``clk`` and 355.4 um for ``rpt_div``. The probe now
  counts that load as a register, and the generator fails on such a line.
* Lengths in the tables are sums of per-net lengths rounded to 0.1 um, so
  a total can differ from the log's by a few micrometres.

* The probe reads the final databases; it does not change any release's
  sign-off or checks, whose records stand.
* Register clock pins are recognised by the kit's pin names (``CLK``,
  ``GATE``, ``GATE_N``), since the sign-off database keeps no pin use.
* The lengths are the clock check's measure (each wire shape's run less
  its width); the metal trunk stage's own figure, from the router's
  length, is 26,144.5 um for release 1.4's 93 nets.
