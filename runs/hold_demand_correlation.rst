.. ============================================================================
.. hold_demand_correlation.rst    Hold demand sessions against sign-off
.. ============================================================================

===================================================
Run record: hold demand sessions against sign-off
===================================================

1 Runs
======

The hold demand sessions of ``flow/hold_demand.tcl`` time one mode at one
corner from a layout database, sign-off's parasitics of that corner and the
mode's constraints. On the link inputs of speed grade 2 they read up to
0.3 ns away from sign-off (Run record: speed grade 2, structures of release
1.0, section 3.3). Every figure here is from the layout of commit dfd0c36
(``final.odb`` 409153fcc2b9..., ``12_final.odb`` 09cb1b089c84...) and the
parasitics and slack tables of the grade's sign-off in the release 1.2 run
(Release 1.2 run, section 1, step 3). The following runs were made, each at
two threads.

================ ======================================= =================
Run              Script and database                     Timer
================ ======================================= =================
Before           script of dfd0c36, ``final.odb``        OpenROAD 26Q2
After            ``make demand_correlation``,            layout tool
                 ``12_final.odb``
After, OpenROAD  ``make demand_correlation               OpenROAD 26Q2
                 DEMAND_TOOL=openroad``, ``final.odb``
================ ======================================= =================

Each run has seven sessions: slow corner in func and mbist, typical and
fast corners in func and mbist, and fast corner in shift. Each session
times the 25 link capture registers (``u_core/u_link_rx/dark_q[*]``,
``scat_q[*]`` and ``lval_q``), and both setup and hold of each are
compared with the row of the same end in sign-off's slack table of the
same mode and corner.

2 Cause
=======

Sign-off reads the layout platform's standard cell Liberty, the kit's pad
Liberty of the corner and its own copies of the platform's SRAM Liberty,
which hold the same bytes as the kit's. The session read the kit's standard
cell Liberty and took its pad and SRAM Liberty by pattern. The pad pattern
matches two files at every corner, one for the 1.2 V core and one for a 1.5
V core (``sg13g2_io_slow_1p08V_3p0V_125C`` and
``sg13g2_io_slow_1p35V_3p0V_125C`` at the slow corner). Both were read, in
the folder's order, and the one read last sets the pad delays. At the slow
corner that was the 1.5 V core's, while at the typical and fast corners the
right file came last by chance.

The following table compares sign-off's path of ``lnk_dark[11]`` to
``dark_q[11]`` (setup, slow corner, func) with the same path in a session
that read the Liberty files as the old script did. Lines that moved by
less than 0.002 ns are left out.

============================================ ========== ========== ==========
Line                                         Sign-off   Session    Change
============================================ ========== ========== ==========
``u_pad_lnk_dark_11/u_cell/p2c`` delay       1.4331     1.1001     -0.3330
``u_pad_lnk_dark_11/u_cell/p2c`` slew        0.3650     0.2516     -0.1134
``hold9413/X`` delay                         0.2285     0.2054     -0.0231
Data arrival                                 9.1532     8.7994     -0.3538
``u_pad_lnk_clk/u_cell/p2c`` delay           0.1305     0.1120     -0.0185
Clock tree to ``dark_q[11]/CLK``             1.3088     1.2818     -0.0270
Data required                                9.1413     9.0947     -0.0466
Slack                                        -0.0119    +0.2953    +0.3072
============================================ ========== ========== ==========

The data pad alone is 0.333 ns faster with the 1.5 V core's library, and
its sharper edge speeds the next buffer. The delay cells behind it agree
within 0.002 ns. The capture clock arrives 0.046 ns earlier, 0.019 ns in
its pad and 0.027 ns in the buffers of the link tree, whose delays differ
between the kit's standard cell Liberty (revision 0.1.4) and the
platform's (revision 0.1.3). Changed one at a time in the same session,
the pad files account for +0.334 ns of the slack and the standard cell
files for -0.028 ns.

The worst functional hold of a link input is on ``scat_q[0]`` at the fast
corner, +0.402 ns at sign-off, whose report does not list it. The same
path, from a session with sign-off's files, gave +0.4017 ns, and with the
old script's files +0.3844 ns. The pad libraries of the fast corner both
end with the right file, so the whole 0.017 ns comes from the standard
cells: each of the eight delay cells lost up to 0.001 ns and the capture
clock came 0.012 ns later.

A session of sign-off's own commands with sign-off's files gave -0.0119 ns
on the setup path and +0.4017 ns on the hold path, and the fixed script,
which keeps its scenes, gives every slack of section 4 within 0.001 ns in
OpenROAD. This rules out the other suspects. Both read the same SPEF file
(whose unit of capacitance carries the corner's factor), with the same path
divider (/), the same derates from the common constraints, propagated
clocks and the same case analysis. The grade's input delays name no
reference pin (sign-off's ``effective.sdc``), so the order of
``::clock_tree_built`` and the constraints did not change them.

3 Fix
=====

The session now reads exactly sign-off's files of its corner, named in
full in ``flow/settings/demand.tcl``: the platform's standard cell
Liberty, the kit's pad Liberty of the 1.2 V core at that corner and the
kit's Liberty of the two SRAMs (the same bytes as sign-off's copies). A
corner without an entry stops the session. Two smaller changes follow
sign-off's order: ``::clock_tree_built`` is set before the constraints are
read, and a SPEF that is named but missing stops the session. An empty
``DEMAND_SPEF`` times the wires as pin loads, for trials only.

With ``DEMAND_SIGNOFF`` set to a sign-off folder, the session reads that
folder's ``timing/<mode>/<corner>/sta.tsv``, writes each end's setup and
hold beside sign-off's into ``<DEMAND_OUT>.signoff`` and exits with status
1 when a difference exceeds 0.02 ns, or when either side has no slack for
an end. A sign-off table that is missing or holds a row it cannot read
stops the session. ``make demand_correlation`` runs the seven sessions of
section 1 on ``DEMAND_DB`` (the grade's ``12_final.odb`` by default) with
the SPEF files of ``DEMAND_SPEF_DIR`` and the tables of ``DEMAND_SIGNOFF``,
writes all rows to ``correlation.txt`` in ``DEMAND_DIR`` and fails if any
session fails. The figures here came from the following command, in which
``<r12>`` stands for the folder that holds the release 1.2 run's build:

.. code-block:: text

   make demand_correlation DEMAND_DB=<r12>/g2/12_final.odb \
     DEMAND_SPEF_DIR=<r12>/signoff/gmelinite_g2/parasitics \
     DEMAND_SIGNOFF=<r12>/signoff/gmelinite_g2 DEMAND_DIR=build/demand_r12

4 Results
=========

The following table gives the worst difference from sign-off of each run
over the 25 ends. Func and mbist read the same on every link input, at
sign-off as in each session.

========================= =========== =========== ================
Check, corner, mode       Before      After       After, OpenROAD
========================= =========== =========== ================
Setup, slow, func/mbist   +0.343      -0.001      +0.000
Hold, slow, func/mbist    -0.083      +0.008      +0.000
Hold, fast, func/mbist    -0.018      +0.002      -0.000
Hold, typical, func/mbist -0.024      +0.005      -0.000
Hold, fast, shift         -0.022      +0.002      -0.000
All 350 rows              0.343       0.008       0.000
========================= =========== =========== ================

The following table gives the setup slack in ns of each link input at the
slow corner in func (mbist is the same) at sign-off, in the run before and
in the run after.

==================== ========== ========== ==========
End                  Sign-off   Before     After
==================== ========== ========== ==========
``dark_q[0]``        +0.433     +0.763     +0.433
``dark_q[1]``        +0.381     +0.724     +0.380
``dark_q[2]``        +0.038     +0.315     +0.038
``dark_q[3]``        +0.163     +0.470     +0.163
``dark_q[4]``        +0.315     +0.656     +0.315
``dark_q[5]``        +0.391     +0.723     +0.391
``dark_q[6]``        +0.361     +0.691     +0.361
``dark_q[7]``        +0.242     +0.544     +0.243
``dark_q[8]``        +0.132     +0.408     +0.132
``dark_q[9]``        +0.085     +0.397     +0.085
``dark_q[10]``       +0.204     +0.509     +0.204
``dark_q[11]``       -0.012     +0.295     -0.012
``scat_q[0]``        +0.371     +0.707     +0.371
``scat_q[1]``        +0.416     +0.750     +0.417
``scat_q[2]``        +0.426     +0.756     +0.425
``scat_q[3]``        +0.259     +0.573     +0.259
``scat_q[4]``        +0.345     +0.649     +0.345
``scat_q[5]``        +0.342     +0.646     +0.342
``scat_q[6]``        +0.345     +0.663     +0.344
``scat_q[7]``        +0.383     +0.716     +0.383
``scat_q[8]``        +0.387     +0.715     +0.387
``scat_q[9]``        +0.266     +0.521     +0.267
``scat_q[10]``       +0.230     +0.478     +0.229
``scat_q[11]``       +0.439     +0.766     +0.438
``lval_q``           +0.090     +0.379     +0.090
==================== ========== ========== ==========

The following table gives the hold slack in ns of each link input at
sign-off (S-o), in the run before and in the run after, at the fast and
typical corners in func (mbist is the same) and at the fast corner in
shift.

==================== ======= ======= ======= ======= ======= ======= ======= ======= =======
End                  Fast, func              Typical, func           Fast, shift
-------------------- ----------------------- ----------------------- -----------------------
\                    S-o     Before  After   S-o     Before  After   S-o     Before  After
==================== ======= ======= ======= ======= ======= ======= ======= ======= =======
``dark_q[0]``        +0.464  +0.448  +0.465  +0.698  +0.678  +0.703  +0.149  +0.129  +0.150
``dark_q[1]``        +0.485  +0.469  +0.487  +0.727  +0.707  +0.732  +0.170  +0.150  +0.171
``dark_q[2]``        +0.570  +0.554  +0.571  +0.902  +0.882  +0.907  +0.254  +0.234  +0.256
``dark_q[3]``        +0.563  +0.547  +0.565  +0.876  +0.857  +0.881  +0.248  +0.228  +0.249
``dark_q[4]``        +0.448  +0.432  +0.449  +0.752  +0.732  +0.757  +0.132  +0.112  +0.134
``dark_q[5]``        +0.473  +0.457  +0.474  +0.720  +0.700  +0.725  +0.157  +0.138  +0.159
``dark_q[6]``        +0.415  +0.398  +0.416  +0.655  +0.634  +0.659  +0.099  +0.078  +0.101
``dark_q[7]``        +0.534  +0.520  +0.536  +0.828  +0.811  +0.833  +0.219  +0.201  +0.220
``dark_q[8]``        +0.563  +0.546  +0.565  +0.855  +0.832  +0.859  +0.248  +0.226  +0.249
``dark_q[9]``        +0.548  +0.533  +0.550  +0.920  +0.901  +0.925  +0.233  +0.213  +0.234
``dark_q[10]``       +0.503  +0.489  +0.505  +0.844  +0.826  +0.849  +0.188  +0.169  +0.189
``dark_q[11]``       +0.613  +0.597  +0.614  +0.968  +0.947  +0.973  +0.298  +0.278  +0.299
``scat_q[0]``        +0.402  +0.384  +0.403  +0.627  +0.606  +0.632  +0.086  +0.065  +0.088
``scat_q[1]``        +0.469  +0.453  +0.470  +0.706  +0.686  +0.710  +0.153  +0.134  +0.155
``scat_q[2]``        +0.466  +0.450  +0.467  +0.702  +0.682  +0.706  +0.151  +0.131  +0.152
``scat_q[3]``        +0.506  +0.490  +0.507  +0.762  +0.742  +0.766  +0.190  +0.171  +0.192
``scat_q[4]``        +0.479  +0.463  +0.480  +0.717  +0.698  +0.722  +0.163  +0.144  +0.165
``scat_q[5]``        +0.482  +0.467  +0.484  +0.720  +0.702  +0.725  +0.167  +0.148  +0.168
``scat_q[6]``        +0.477  +0.461  +0.478  +0.719  +0.699  +0.723  +0.162  +0.142  +0.163
``scat_q[7]``        +0.484  +0.469  +0.485  +0.727  +0.709  +0.732  +0.168  +0.150  +0.170
``scat_q[8]``        +0.488  +0.473  +0.490  +0.729  +0.710  +0.733  +0.173  +0.154  +0.174
``scat_q[9]``        +0.524  +0.506  +0.525  +0.784  +0.760  +0.788  +0.209  +0.187  +0.210
``scat_q[10]``       +0.545  +0.527  +0.546  +0.821  +0.797  +0.826  +0.229  +0.207  +0.231
``scat_q[11]``       +0.466  +0.450  +0.467  +0.699  +0.680  +0.704  +0.150  +0.131  +0.152
``lval_q``           +0.669  +0.654  +0.671  +1.056  +1.037  +1.061  +0.354  +0.334  +0.355
==================== ======= ======= ======= ======= ======= ======= ======= ======= =======

The demand figures of the grade's final layout (Run record: speed grade 2,
structures of release 1.0, section 3.3) were read with the old files. With
sign-off's files ``scat_q[4]`` keeps +0.165 ns in shift and +0.480 ns in
func at the fast corner, ``dark_q[11]`` +0.299 ns in shift and ``lval_q``
+0.355 ns in shift, each about 0.02 ns more than recorded there.

5 Bad inputs
============

The comparison was run on bad inputs, and each failed:

============================================ ================================
Input                                        Result
============================================ ================================
``DEMAND_SPEF_DIR=`` (no parasitics)         FAIL, worst difference 0.670 ns
                                             (``dark_q[9]`` setup, slow)
SPEF folder that does not exist              session stops, no parasitics
                                             file, FAIL
``DEMAND_SIGNOFF`` with no sign-off tables   session stops, no sign-off
                                             table, FAIL
An end with no slack (a clock pin)           row marked missing, FAIL
============================================ ================================

The last case was run as one session by hand, the others through
``make demand_correlation``.

6 Not checked
=============

* The layout tool's timer reads up to 0.008 ns away from sign-off's
  (hold of ``scat_q[11]`` at the slow corner, all in the early clock
  arrival), against 0.000 ns from OpenROAD on ``final.odb``. The layout
  tool cannot read ``final.odb``, which OpenROAD writes, and gave the same
  figures from ``final.def`` as from its own ``12_final.odb``. The cause
  of the 0.008 ns was not traced.
* Only the 25 link capture registers were compared. The report registers
  and the reset trees of the grade's structures record were not run again.
* Input delays that count from the mean clock arrival were not exercised,
  since the grade's constraints give none. The session sets
  ``::clock_tree_built`` before it reads them, as sign-off does.
* Sign-off reads the SPEF a second time after the constraints, which only
  matters for the output loads. The session reads it once, and no output
  port was compared.
* The new layout of the grade was not run. The target takes its database,
  SPEF folder and sign-off folder as variables for that.
