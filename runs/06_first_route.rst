First route to GDS
==================

Run 6 is the first run from synthesis to GDS, with the RTL in which the
update count follows its event by one cycle, which took the count's flops
off the paths from ``snap_first``. It was built in a folder of its
own with ``make gds OUT=build/flow/run6`` (the stages ``cts``, ``grt``,
``route``, ``final`` and ``gds`` after ``place``). Timing is at both
corners with 5% derates and the SDC's uncertainty, clocks propagated from
the tree on.

Clock tree
----------

``flow/hatysa_eq/clock.tcl`` builds the trees as in run 5 and taps the
banks from the tree afterwards. The mean register arrival on ``clk`` is
2.19 ns at the slow corner and the banks were tapped as follows (the
script's lines, with their last field as it reads since):

.. code-block:: text

   u_bank_0.u_sram.u_macro tapped from delaynet_44_clk, 169 um away, arrival 1.603 ns, ahead by 0.584 ns
   u_bank_1.u_sram.u_macro tapped from clknet_leaf_22_clk, 129 um away, arrival 1.718 ns, ahead by 0.470 ns
   u_bank_2.u_sram.u_macro tapped from delaynet_52_clk, 299 um away, arrival 1.688 ns, ahead by 0.500 ns
   u_bank_3.u_sram.u_macro tapped from delaynet_20_clk, 178 um away, arrival 1.668 ns, ahead by 0.520 ns

With placement parasitics after the tree and its repair
(``reports/cts_banks.rpt``), the banks' worst input hold is +0.05 ns at
the slow corner and +0.04 ns at the fast one, the read path
(``A_DOUT`` into ``bank_read_data``) has 1.69 ns of setup slack and the
bank inputs 2.67 ns. Hold repair added 364 buffers, mostly on the banks'
write data. We did not record the banks' input hold between the tree and
the repair.

Global route and repair
-----------------------

Global route had no overflow (Metal2 55%, Metal3 51%, Metal4 17%,
Metal5 11%) and read -0.62 ns. The repair on global-route parasitics that
run 5 added brought it to -0.14 ns over 7 endpoints:

.. code-block:: text

   -0.14 u_beam_power.low_q[3]$_DFF_P_ -> u_beam_power.low_square_q_2[15]$_DFF_P_
   -0.09 u_beam_power.average_3[1]$_DFF_P_ -> u_beam_power.average_4[22]$_DFF_P_
   -0.06 gen_lane_1.u_lane_1.step_shift_8[0]$_DFF_P_ -> bank_write_data[106]$_SDFF_PP0_

That is about the -0.1 ns we allow before detailed routing, and the
global-route estimate reads pessimistic on this kit, so the run went on.
Antenna repair at global route added 52 diodes and 62 jumpers, beside the
1,384 diodes placed at the banks' pins.

Detailed route
--------------

The router (8 threads) reached zero violations in the fourth iteration in
about 6 minutes. ``check_antennas`` then found 10 nets, which took 15
diodes and a second routing pass of 2 minutes, again ending at zero
violations and zero antenna violations. Signal wire is 2.10 m
(Metal2 0.57, Metal3 0.84, Metal4 0.39, Metal5 0.29 m) with 259,372 vias,
and nothing on TopMetal1 or TopMetal2.

The final stage placed 61,035 plain fill cells, wrote ``final.odb`` and
its DEF, then extracted the routed layout with the platform's RC rules
(one nominal corner) and timed it. KLayout streamed ``final.gds`` from the
DEF with the kit's cell and SRAM layouts, with no missing cell.

========================= ============ ============ ============ ============
Figure                    Placement    Tree and     Global route Routed,
                                       repair       and repair   extracted
========================= ============ ============ ============ ============
Setup WNS, slow           +0.037 ns    +0.048 ns    -0.142 ns    +0.321 ns
Setup TNS, slow           0            0            -0.363 ns    0
Hold WNS, slow            -0.558 ns    +0.053 ns    +0.142 ns    +0.040 ns
Hold WNS, fast            -0.236 ns    +0.040 ns    +0.047 ns    +0.017 ns
Cell area                 637,990 um2  730,278 um2  739,493 um2  739,575 um2
========================= ============ ============ ============ ============

Hold at placement is with ideal clocks. The routed figures come from the
flow's own extraction, not from sign-off.

Sign-off
--------

``signoff run signoff/hatysa_eq.toml -D flow=build/flow/run6 --out
build/signoff_full`` took 25 minutes, 20 of them in the DRC decks with the
extra rules. Timing, LVS, routing, antennas, grid, IR drop, crossings,
equivalence and the gate-level bench passed. Sign-off's extraction (max RC
at the slow corner) reads 0.23 ns less setup slack than the flow's:

================================ ========== ========== ==========
Mode, corner                     slow       typical    fast
================================ ========== ========== ==========
func setup slack                 +0.096 ns  +1.926 ns  +2.777 ns
func hold slack                  +0.067 ns  +0.039 ns  +0.016 ns
shift setup slack                +1.394 ns  +3.442 ns  +3.794 ns
shift hold slack                 +0.067 ns  +0.039 ns  +0.016 ns
================================ ========== ========== ==========

Other figures: clock latency 2.13 ns and skew 0.50 ns (slow), clock slew
130 ps, port skew 0.19 ns, 81.3 mW in the workload, IR drop 0.16%, 467
DRC markers and no router violation. Three checks failed on the layout
itself:

.. code-block:: text

   fail rule/M5.b: 467 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 um.' at (855.28, 49.54) ...
   fail slew/func/slow_1p08V_125C: 9 pins over; worst _41381_/A 3.212 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst bank_write_data[39]$_SDFF_PP0_/Q 340.1 fF (at most 300)

Every M5.b marker is a pair of edges 0.18 um apart under a TopMetal1
strap, one on each band strap: pdngen's offset is to the strap's centre,
so the 1.19-um offset put the 1.4-um strap 0.18 um from the Metal5 pad of
the rail via stack below it. The offset is now 1.89 um, midway between
the rails. The slew and load misses are on three nets into
``u_lane_0.digits_2`` and on four ``bank_write_data`` registers that
drive the banks' write data, which global-route repair passed at a 10%
margin and sign-off's max RC does not. The margins are now 25%. Both
fixes are tried in run 8.

The other failures in the summary are rows of ``signoff/pending`` under
which nothing fails any more (size, placement, structure, grid, antenna,
parasitics, crossings, corners, slack, macros, equiv, constrained, clocks,
exceptions, sdc, gatesim, routing, power, rtl, ir, lvs, goals), and the
``record`` check, which wants a run with ``--record``.

Open
----

The ``ring_clk`` tree is still not local to the ring node (see run 5 and
run 7), and the clock gates are not kept near the trunk, which gives
``clk`` 2.2 ns of insertion delay and 93 balancing buffers.
