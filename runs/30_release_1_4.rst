Release 1.4: the saturation flag in metal (runs 30 to 32)
=========================================================

Release 1.4 adds the sticky saturation flag of status bit 9 to release 1.3
as a metal-only change. Runs 26, 27 and 29 showed that the flag as first
defined could not be built in metal on the 1.3 base within a cycle, so the
definition changed first.

The decision
------------

The exact flag needs a test that the base does not compute, the AND of
truncated product bits 30 down to 16 + shift. Built from spares it took
194 gates, missed setup by 8.05 ns and failed the engine's antenna stop
(run 27). Counting the negative clamp took 34 spare gates and missed by
0.88 ns on lane 0's late tap overflow alone (run 29).

The flag tells the host that a clamp replaced a value, which is what the
host needs to back off the shift or the step exponent. A value within half
an LSB of -32768 tells it as much as one a whole LSB past it. The
specification's 1.4 section therefore counts a product as saturated when
x = p / 2^shift is at least 32767.5 or below -32768, which is
``(positive_clamp & ~exact_maximum) | negative_clamp`` in the RTL. Every x
in [-32768.5, -32768) now counts, -32768 exactly and 32767 do not. We
checked the rule against ``hatysa_product_scale.sv`` at every shift from 0
to 31 near all four limits before writing it down. Taps keep their rule,
but each lane registers its tap test in a flop beside its tap update, so a
tap saturation sets the flag on edge t + 11 instead of t + 10 in both
lanes. Products stay at t + 8. The exact definition stays on record as the
one that could not be built (design review F6).

Patches and the patched copy
----------------------------

The bench patch was written again from the changed section and committed
before the RTL patch. The RTL patch drops ``half_minimum`` and adds the
tap flop on the free clock in each lane. Synthesized as the flow does, it
gives seven new registers: ``u_lane_0.saturated``,
``u_lane_0.tap_saturated``, their lane 1 copies, ``u_control.saturated``,
``status_hold[9]`` and ``u_ring_node.status_copy[9]``.

================================= ============================================
Check                             Result
================================= ============================================
``make eco-model-test``           45 model tests pass
``make eco-bench``                11 of 11 runs pass on the patched RTL
``make eco-bench-base``           on the 1.3 RTL review, config, cases,
                                  saturation and saturation_edges fail in
                                  bit 9 alone, every read that expects bit 9
                                  set reads 0, and the five quiet cases pass
``make eco-mutants``              28 of 28 hand mutants caught
``make eco-function``             design, bench, coverage and mutants PASS
================================= ============================================

The quiet cases hold x = 32767, 32767.25 and -32768 and taps at 32767 and
-32768, which must not set the flag and so pass on 1.3 as well. Each of
those boundaries has a mutant that flags it, and all are caught. The
mutant record, by what each changes and what caught it:

=============================== =============================================
Mutant                          Caught by
=============================== =============================================
half_minimum_unflagged          saturation_product_band (the old exact rule)
exact_minimum_flagged           saturation_product_min
exact_maximum_flagged,          saturation_product_max and
rounded_maximum_flagged         saturation_product_round
maximum_fraction_flagged        saturation_product_round (32767.25)
tap_maximum_flagged,            saturation_tap_max, saturation_tap_min
tap_minimum_flagged
tap_unregistered (t + 10)       saturation_tap_edges, beat s - 9
tap_registered_twice (t + 12)   saturation_tap_edges, beat s - 10
product_late_lane_0, _1 (t + 9) saturation_product_edges, beat s - 7
tap_flop_lane_0_only, _1_only   saturation_tap_edges, one read each
tap_flop_gated                  saturation_hold (saturating tap, 40-cycle
                                gap, start block), config, tap_edges
maximum_rounded                 saturation_product_bounds (32767.5)
minimum_unrounded               saturation_product_band, _bounds
flag_unregistered               saturation_product_edges, _tap_edges
lane_one_lost,                  saturation and saturation_edges runs
quadrature_ignored,
products_only,
taps_only, never_cleared,
not_sticky, set_over_clear,
every_block_taps_counted,
start_products_counted,
masked_counted, valid_ignored
=============================== =============================================

The mutant that flagged -32768.5 was dropped, since the rule now flags it.
The one-lane product and tap-flop mutants are each caught by a single read
of saturation_edges, which is enough but leaves little margin.

Run 30: the netlist patch
-------------------------

``eco/saturation/generate_patch.py`` writes ``patch.tcl`` from run 25's
netlist and placement (``make eco-patch ECO=saturation``). Run 29's ABC
mapping of the whole cone was the start. Eight builds on run 25's filled
database (``make eco-build``, three to five minutes each) led to the
committed patch:

===== ======================================= ================================
Build Change                                  Result
===== ======================================= ================================
1     run 29's mapping, tap flops, lane 1's   lane 1 flag -0.46 ns: five spares
      tap flop on a trunk slot                in three clusters after the clamp
2     product flags by hand: one gate for     antenna: lane 0 flag at the
      each component, one for K, an OR with   sticky flag's OR, Metal3 371
      the tap flop                            against 200
3     spare diode at loads over 300 um        the same pin, Metal3 still 372:
                                              the diode joins above it
4     repeaters every 250 um on long nets     antenna on a repeated run,
                                              Metal3 244
5     repeaters every 150 um                  built; lane 0 flag +0.04 ns
                                              (repeaters on the late nets),
                                              hold +0.01 ns on a scan path
6     late nets without repeaters, the last   built, setup of new paths
      two gates and the flag flop in one      +0.32 ns or more, hold +0.11 ns
      cluster, chain successors on the flop's or more; signed off as run 31
      own leaf, buf_8 after the trunk gate
7     no dangling gates                       antenna at the base's own clock
                                              gate: a lane 0 enable tap
                                              lengthened its Metal3
8     taps of base nets repeated next to the  built, setup +0.27 ns, hold
      base driver when over 60 um             +0.13 ns
leaf  lane 1's tap flop on write_enable's     built, setup +0.65 ns, hold
      leaf instead of the trunk slot          +0.14 ns: the release patch
===== ======================================= ================================

The figures are from an OpenSTA session per corner and mode on each
build's extraction. The engine's own report reads -0.32 ns on every build,
the flow's bound on ``scan_en`` to the lanes' clock gates, which sign-off's
modes hold by case analysis, as in the base.

The release patch takes 75 spares: 7 flops, 34 gates in the two lanes'
tests, 3 for the sticky flag, the ring node's mux2 and 30 repeaters
(xor2 with one input low, or buf_8). Of the 197 touched nets, the router
left no violation and no antenna over its ratio.

The new registers, their spare flops, clock leaves and the register whose
scan input each now drives:

========================================= ================ ===================== ===================================
Register                                  Spare            Clock (driver)        Next in its chain
========================================= ================ ===================== ===================================
``u_lane_0.tap_saturated``                spare_c19_flop_1 clk_ungated_0_l1_1    u_lane_0.tap_i_7[13]
``u_lane_0.saturated``                    spare_c08_flop_0 clk_ungated_0_l1_1    u_beam_power.average[608]
``gen_lane_1.u_lane_1.tap_saturated``     spare_c48_flop_0 clk_ungated_1_l1_4    bank_write_data[115]
``gen_lane_1.u_lane_1.saturated``         spare_c37_flop_0 clk_ungated_1_l1_4    gen_lane_1.u_lane_1.write_enable
``u_control.saturated``                   spare_c21_flop_0 clk_ungated_0_l1_7    image_copied
``status_hold[9]``                        spare_c27_flop_0 branch_g96_l1_1       status_hold[24]
``u_ring_node.status_copy[9]``            spare_c27_flop_2 branch_g124_l1_1      u_ring_node.status_copy[21]
========================================= ================ ===================== ===================================

The first five are on free-running ``clk`` leaves. The two status bits
take the leaves of their own holding registers, whose gates load the
whole status word together, and the ring copy is on ``ring_clk``. Each
takes a reset net with room next to it.

.. image:: eco/run30_patch.png
   :alt: The release patch's spares and the wires to their inputs over run 25's cells

Clocks of the tap flops
~~~~~~~~~~~~~~~~~~~~~~~

``make eco-clock-budget ECO=saturation`` lists each free-running ``clk``
leaf with room and each spare clock gate's trunk slot within 400 um of a
lane's overflow nets, with the setup it leaves the tap test and an
estimate of hold into the lane flag (runs/eco/run30_clock_budget.txt):

============================ ======== ========= ============ ==========
Clock                        Distance Latency   Setup budget Hold est.
============================ ======== ========= ============ ==========
lane 0, tap_valid's leaf     74 um    1.382 ns  0.969 ns     +0.256 ns
lane 0, spare_c19 trunk slot 77 um    1.060 ns  0.660 ns     +0.032 ns
lane 1, write_enable's leaf  314 um   1.518 ns  0.962 ns     +0.134 ns
lane 1, spare_c48 trunk slot 63 um    1.096 ns  0.521 ns     -0.051 ns
============================ ======== ========= ============ ==========

Lane 0 took tap_valid's leaf. Lane 1 has no free-running leaf within
300 um. Builds 1 to 8 put its flop on the trunk slot of spare_c48 with its
enable tied high, from build 6 on behind the cluster's buf_8 for hold, and
it met timing (+0.27 ns, hold +0.13 ns in build 8). Sign-off then counted
eight added cells against seven renamed registers (run 31). A build with
lane 1's flop on write_enable's leaf instead, whose frozen check alone was
run, counted seven, so the eighth is the spare clock gate or its buffer
joining the clock tree. That build also had more slack (+0.65 ns), and the
flop's clock pin, 314 um down the leaf's wire, sees 152 ps of slew at the
slow corner, so it became the release patch.

Run 31: sign-off of the trunk-slot patch
----------------------------------------

Sign-off of build 6 passed 29 checks, among them equivalence, rtl, slack,
clocks, frozen, DRC, LVS and IR (runs/signoff_run31.txt), and failed two:
the goal of at most seven added cells (eight) and the record, which had no
row for ``hatysa_eq-saturation`` yet. Setup was +0.323 ns, hold +0.030 ns,
port skew 0.29 ns. The engine's own report, now read with the SDC after
the renames, agreed with sign-off's func mode within 3 ps on ``clk`` and
13 ps on ``ring_clk`` (runs/eco/run31_timing_compare.txt). The
``path delay`` group is apart: the engine times the flow's bound on
``scan_en``.

The rerouted nets
-----------------

Sign-off counts 15 rerouted nets on the drill and 216 on build 6.
``make eco-db-diff`` compares the base's and the ECO's databases in every
part net by net: nets added, removed or renamed, attributes, pins by place
and by name, access points, wires, special wires, guides and fill. It
finds 14 nets with other wires on the drill (the 12 the engine routed and
two neighbours) and 215 on build 6. The DEF netlists that sign-off's
frozen check writes for the drill give the same 14, and its Verilog the
same connections. No net-level difference adds exactly one. The one
candidate is the refilled metal counted as a single item, which would add
one on both ECOs; that rests on the two counts and on sign-off's help
text, not on anything shown. The fifteenth stays unidentified.

Runs 32 and 33: clean make signoff
-----------------------------------

Run 32 was ``make signoff SIGNOFF_ARGS=--record THREADS=4`` in a fresh
clone of 3b48d18, with the locked files beside it and an empty HOME. It
rebuilt run 25's base with the same digests, the drill byte for byte and
the saturation ECO with the digest of build "leaf" above. Sign-off passed
at all three levels, and every part passed except the saturation ECO's
record, which stopped at once in the shell::

   /bin/sh: 21: Syntax error: ";" unexpected

The recipe's leaf-register loop redirects from ``eco/NAME/leaf_registers``,
which the saturation ECO did not have, and an empty redirect is a syntax
error even in a branch that is not taken. Commit ac9682e reads
``/dev/null`` in that case and gives the saturation ECO the two leaves its
tap flops join. The record then passed on run 32's databases.

Run 33 is the same command on a fresh clone of ac9682e, and is the release.
Every part passed ("make signoff: every part passed",
runs/signoff_run33_parts.txt) in 79.0 minutes: 27.5 for the flow, then
51.4 for the longest chain, the project's own checks with the saturation
ECO's function checks (its 28 mutants took 14.3). The ECO lanes took 45.5
(drill) and 46.7 minutes (saturation), each at three threads. The
databases have the digests of run 32's: base ``fill.odb`` 916b83a7, the
drill's fad1e88e and the saturation ECO's 8fd7aca1.

================================ ================= =================
Figure (sign-off, slow unless    1.3 (run 25)      1.4 (run 33)
named)
================================ ================= =================
Verdict                          SIGNOFF PASS      SIGNOFF PASS, 30
                                                   checks
cells added, removed, resized,   drill 0, 0, 0, 4  7, 7, 0, 0
moved
Nets rerouted                    drill 15          214
Setup, func / shift              +0.512 / +1.720   +0.370 / +1.709 ns
Hold, fast                       +0.030 ns         +0.031 ns
Port skew, clk / ring_clk        0.288 / 0.095 ns  0.289 / 0.094 ns
Clock transition, typical        142.4 ps          142.4 ps
Mean clk arrival, skew           1.595, 0.517 ns   1.597, 0.520 ns
Power, workload, typical         62.26 mW          62.35 mW
IR drop (sign-off)               0.093%            0.093%
================================ ================= =================

The ECO's record (runs/eco/run33_record.txt) passed scan shift at the new
chain lengths, the floorplan check, the power ratios (6.8% and 59.7%), the
fill bound (func +0.326 ns, shift +1.606 ns, hold +0.045 ns), the density
windows (thinnest margin 0.94 point), the IR drop at the feeds (0.149% and
0.138%), the mask XOR (Metal1 to Metal5 and Via1 to Via4, drawn and fill,
13 of 39 layers; a changed Activ refused) and the engine's timing against
sign-off's (``clk`` 0.370 against 0.370 ns). The worst setup path is the
base's own lane 0 tap update into bank_write_data[41]: the tap overflow
net ``_27435_`` now drives the new tap test as well, and its nor2b_2
carries 43 fF instead of about 30.

.. image:: eco/run33_layout.png
   :alt: The routed and filled saturation ECO, Metal2 to Metal4 over the cells and banks

The picture is run 33's ECO database (``make eco-picture ECO=saturation``,
reduced to 64 colours), made from build "leaf" of run 30, whose
``final.odb`` has the same digest (aa9b9e4b).

The release run, ``signoff run eco/saturation/signoff.toml --release`` on
run 32's ECO database, passed all 31 checks with the record
(runs/signoff_release_1_4.txt). ``make eco-views ECO=saturation`` wrote
and read back every view there (runs/views/run33_saturation_views.rst):
the LEF is the base's byte for byte, and the pin order differs only in
the header line that names its database, which the comparison now leaves
out. ``make power-account`` gives 45.06 mW of standard cells at full load
and a clock group of 9.87 mW at the typical corner, after its script was
taught that spares an ECO takes are logic (commit 09e4684).

Not run: extraction of the floating fill (the grounded bound stands),
current density at the feeds, ATPG and the shift mode's timing model.
