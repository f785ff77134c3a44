Release 1.3
===========

Runs 24 and 25 are ``make signoff SIGNOFF_ARGS=--record THREADS=4`` in
fresh clones with an empty HOME and the locked files beside the checkout.
Run 25 is release 1.3.

Run 24: trunk buffers without supply
------------------------------------

Run 24 (commit f2a786b) built the same layout as run 22, to the same
database digest, and its sign-off failed two checks:

.. code-block:: text

   FAIL  grid         6 of 7 items passed
         fail pins: 76 supply pins are on no net of their kind (global_connect ties cells that were added late): clkbuf_leaf_0_clk/VDD, clkbuf_leaf_0_clk/VSS, ...
   ERROR ir           0 of 1 items passed
         error run: the current of clkbuf_leaf_0_clk, clkbuf_leaf_1_clk, clkbuf_leaf_3_clk and 35 more cannot be counted, since their supply pins are on no supply net

The 38 cells are the trunk buffers that hold the spare clock gates' free
loads. Run 22's change marked them dont_touch so that setup repair would
keep them, and ``global_connect`` skips a dont_touch cell; the flow
silences that warning because every spare would raise it. The clock
script now connects the supplies before it marks them (commit 5474e35).
Run 24's spare report also stopped on a free slot with no hold path, whose
empty slack it compared with zero (commit a454afc). The run was stopped
after its spare report.

Run 25: the release
-------------------

Run 25 started from a fresh clone of 5474e35. Before it reached its spare
report, the clone was fast-forwarded to a454afc, which changes only that
report's script, so every part of the run used the scripts of one of the
two commits and the flow, sign-off and other checks the same files. The
flow took about 22 minutes. Sign-off passed every check:

.. code-block:: text

   SIGNOFF PASS hatysa_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 1144 s   (ran 862 KLayout rules)
   PASS  grid         7 of 7 items passed
   PASS  clocks       16 of 16 items passed
         slew/func/typ_1p20V_25C | 142.38 ps (at most 150), u_beam_power.average[621]$_DFF_PN0_/CLK
         port_skew/func/slow_1p08V_125C/clk | 0.28824 ns (at most 0.5); 0 of 214 port registers over

The project's own checks on the same database:

.. code-block:: text

   FLOORPLAN CHECK PASSED
   Scan: 9 chains, 5365 of 5365 registers, 152 spare flops skipped
   SCAN PASS
   idle / workload = 6.6% (at most 15%): PASS
   masked8 / workload = 59.5% (at most 65%): PASS
   rails at 75.6 um   VDD     1.790   0.149  ... PASS
   rails at 75.6 um   VSS     1.660   0.138  ... PASS
   rails at 151.2 um  VDD     2.310   0.193  ... PASS
   rails at 151.2 um  VSS     2.120   0.177  ... PASS
   ir_feeds refused both damaged feed files and a limit of 0.1%
   the fill stage refused rules without Metal2 to Metal5
   fill bound: setup +0.418 ns (func), hold +0.045 ns
   fill_bound.tcl refused the database without fill shapes
   DENSITY PASS: 12 window rules, thinnest margin 1.00 points
   DENSITY FAIL: 4 of 12 window rules   (the case without fill)
   SPARE REPORT PASSED
   spare_report refused the block without spare_c00
   test=review and test=resets, seeds 1 to 8: BENCH PASS
   the ECO engine refused both patches
   SIGNOFF PASS hatysa_eq-drill: 30 passed; not applicable: rebuilt, levels, faults, record
   make eco-signoffs: every ECO passed
   make eco-record drill: every check passed
   make signoff: every part passed

The flow logs show each script's count of skipped spares: the clock stage
skipped 51 spare clock gates, the scan stitching 0 spare flops (it runs
before the spares are made), tie repair saw 0 spare cells for the same
reason, the floorplan check on the final database skipped 152 spare flops
and found every other scan register on a chain, and the flow check
skipped 152 pins of spare cells in check_setup in each of its three SDCs
(CI at commit f2a786b, on the placed database).

The drill
---------

``make signoff`` then built the drill from the base's filled database and
signed it off (runs/signoff_drill_run25.txt, and the engine's list of every
spare used, connection made and tie cut in runs/eco/run25_drill_patch.rpt).
The patch is run 23's: lane 0's ``residual_q_4[10]`` onto
``spare_c00_flop_2``, 61 um away, and the beam power's xnor2 ``_21930_``
onto ``spare_c23_xnor2_0``, 61 um away, each old cell tied to the ties its
spare freed and the names swapped. The engine found every master and place
as in the base after the patch and after routing, routed the 12 touched
nets again (6 router violations, then none), found no antenna violation,
and laid the fill again.

================================ ============ ============
Figure                           Base         Drill
================================ ============ ============
Sign-off                         PASS, 29     PASS, 30 (frozen 8 of 8)
cells_added / removed / resized  \-           0 / 0 / 0
cells_moved                      \-           4: the moved register, the
                                              old register (now
                                              ``spare_c00_flop_2``),
                                              ``_21930_`` and the old
                                              xnor2 (now
                                              ``spare_c23_xnor2_0``)
nets_rerouted                    \-           15
Setup, func, slow                +0.5124 ns   +0.5124 ns
Hold, fast                       +0.0302 ns   +0.0302 ns
Power, typical, workload         62.259 mW    62.261 mW
Static IR drop (sign-off)        0.093%       0.093%
Idle and eight masked / full     6.6%, 59.5%  6.6%, 59.5%
Moved register's leaf: loads     8 of 8       8 of 8
Leaf load, slow                  37.5 fF      43.0 fF
Leaf's worst slew, slow          84 ps        91 ps
Leaf's worst hold, fast          +0.158 ns    +0.157 ns
================================ ============ ============

Each swap moves two names, so sign-off counts four moved cells and no
added or removed one, which the drill's goals hold to exactly. The engine
routed 12 nets; sign-off counts 15 whose wiring changed, the others being
neighbours that the router moved, which a metal-only change allows. The
frozen check found no change on TopMetal1 and TopMetal2 or their vias.
``make eco-record`` on the drill passed scan shift through all nine
chains and the floorplan check.

Release run and views
---------------------

``signoff run signoff/hatysa_eq.toml --release -j 8`` on the same
database passed all 30 checks, the lock and the record among them
(runs/signoff_release.txt). A release run with ``--record`` is refused
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``), so the record is the clean run's. The views are in runs/views/run25_views.rst.
``make power-account`` on the same netlist and VCDs put 9.82 mW of the
workload's 44.96 mW in the clock group, against 9.73 mW in run 18, and
0.3 uW in the 1,564 spare cells (runs/account/run25_account.txt). The
kit's density deck on run 25's GDS flagged only the eight global minimums
(Activ 32.76%, Metal1 to Metal5 29.62, 29.18, 29.19, 29.37 and 31.08%,
TopMetal1 5.63%, TopMetal2 0%).

============================================ ============= =============
Figure                                       Run 18 (1.2)  Run 25 (1.3)
============================================ ============= =============
Setup, func and shift, slow                  +0.494,       +0.512,
                                             +1.770 ns     +1.720 ns
Hold                                         +0.030 ns     +0.030 ns
Recovery                                     +1.322 ns     +1.510 ns
Standard-cell area                           678,733 um2   703,403 um2
Spare cells                                  none          1,564, 3.43%
Farthest register from a full cluster        \-            126.4 um
Clock buffers and gates                      983, 163      1,021, 167
Mean clk arrival, slow                       1.559 ns      1.595 ns
Skew between clk leaves, slow                0.459 ns      0.517 ns
Clock transition, typical                    142 ps        142 ps
Standard cells at full load, clock group     44.8, 9.7 mW  45.0, 9.8 mW
Idle, eight masked / full load, typical      6.7%, 59.6%   6.6%, 59.5%
IR at the chip's feeds, 75.6 um              0.15%, 0.13%  0.15%, 0.14%
Fill bound, setup                            +0.439 ns     +0.418 ns
Thinnest density window margin               not read      1.0 point
============================================ ============= =============

Not run: no ECO that changes the function; the views were written with
the SDC readback of commit 1ce2c36, and the power account with the script
of commit 54ea6b9, both later than the run.
