Closure of release 2.0 (run 39)
===============================

Run 39 is the flow of commit ``967ae92`` onward with the gated leaves held
to 200 um and the capture enables placed at their gates. Its global-route
stage and then its ECO stage were changed and run again on the same
databases, each time for a cause that sign-off or the flow showed.

Global route
------------

The first attempt stopped in the global-route stage with
``[ERROR GRT-0183] Net net18098: heap underflow during 3D maze routing.``
The net was one that ``repair_design`` had just buffered, and the router
aborted while it routed it incrementally, a fault of this router version.
Routing the whole block again after each repair (half a minute) did not
avoid it, because ``repair_design`` on global-route parasitics routes each
net it buffers at once. The stage now repairs on placement estimates and
then routes the block again. It read -0.297 ns at global route with no
overflow.

Sign-off of the routed block
----------------------------

Sign-off of that routed block (``build/signoff/run39``, every check run)
failed four checks.

======================================== ============================= ==========================
Check                                    Run 39                        Cause
======================================== ============================= ==========================
slack, recovery, ``func``, slow          -0.750 ns, 172 endpoints      reset trees of eleven
                                                                       ``sg13g2_buf_1`` stages
electrical, slew, slow                   10 bank inputs, up to 0.73 ns an ``o21ai_1`` of the write
                                         against 0.60                  select across a long wire
clocks, transition, typical              183.9 ps against 150, 13 pins two gated leaves and their
                                                                       antenna diodes
clocks, port-register skew               0.551 ns against 0.5          the same leaf, over the
                                                                       element registers
record                                   24 figures of 1.4             written again by the
                                                                       release's clean run
every other check                        pass (DRC, LVS, IR, power,
                                         gatesim, mutants, coverage)
======================================== ============================= ==========================

Setup repair never saw the recovery paths, and the reset trees' nets are
new in each stage, so their delays are estimates until routed. The
ECO stage on the routed database now sizes every buffer of the reset trees
to ``sg13g2_buf_4``, puts a buffer at each bank input over its slew limit,
gives a driver that has no larger size and is still over its limit a
``sg13g2_buf_8`` for its loads, sizes up clock buffers whose slowest load
pin passes 0.19 ns at the slow corner, and sizes up other buffers over
0.4 ns. Each step prints what it changed.

========================================== ============== ==============
Run 39's ECO stage                          First          Last
========================================== ============== ==============
clock gate delayed (fresh flags)            1              1
slow clock buffers sized up                 \-             4
slow buffers sized up                       \-             493
bank inputs buffered                        \-             9
slow drivers buffered                       \-             2
reset tree buffers sized                    \-             325
sign-off setup, ``func`` slow (ns)          -0.750         +0.033
sign-off hold (ns)                          +0.017         +0.017
clock transition, typical (ps)              183.9          148.9
sign-off electrical                         10 pins over   pass
========================================== ============== ==============

The last column is ``signoff run --only slack,clocks,electrical`` on the
final database. A first version of the reset step sized only the buffers
that a recovery report named, and found none, since the new nets' delays
were still estimates at that point. One ECO run stopped with ``Ambiguous
command name "n"``, because its script was edited while OpenROAD was
still reading it, and was run again unchanged.

The same run read a port-register skew of 0.437 ns against the 500 ps
window, a mean ``clk`` arrival of 1.600 ns and 0.730 ns of skew between
register leaves, which release 1.2's two clock rows in ``signoff/pending``
compare with 1.5 and 0.30 ns. The clock transition passes by 1.1 ps, the
thinnest margin of the run.

The clean run (run 40)
----------------------

Run 40 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone
of ``ca24063`` with an empty HOME. Its ``final.odb`` and ``fill.odb`` have
the digests of run 39's last ECO build (999d7d1f and 163c0894), and its
tree database differs from run 39's in bytes but not in any stage figure.
Sign-off ended in SIGNOFF PASS at ``hatysa_eq`` (29 checks, every DRC rule,
runs/signoff_run40.txt) and at ``hatysa_eq-drill`` (30 checks, frozen
table passed, runs/signoff_drill_run40.txt).

=============================== ======== ==========================================
Part                            Result   Figures
=============================== ======== ==========================================
power-ratio                     pass     56.5 mW full load, idle 6.8%, masked 59.7%
scan-shift                      pass     665 registers on each clk chain, 101 on ring_clk
spare-report                    pass     3.29% of the area, 126.9 um
density-windows                 pass     thinnest by 0.51 point
ir-feeds                        pass     0.16% VDD, 0.20% VSS at 75.6 um
fill-bound                      ran      -0.022 ns, the fresh flags' gate
eco-record-drill                fail     engine against sign-off, fill bound
eco-fails                       fail     long_net routes without an antenna
=============================== ======== ==========================================

The fill bound is 0.055 ns worse than sign-off's extraction on the gate
that the ECO stage delays, so that gate has the least margin of the block.
The long_net case drives a new net from cluster c00 to six far clusters
and expects the engine's antenna stop. On the 2.0 base the engine's
antenna check finds none (``Found 0 net violations``), and why that net's
wires now stay under the ratio was not examined. The case stays as written
and fails, and ``make -k eco-fails`` ran the others. The drill's record compares the engine's own timing with
sign-off's by group. The engine reports +0.160 ns for ``clk`` where
sign-off finds +0.033 ns at the fresh flags' gating check, and the
``ring_clk`` group differs because the shift mode now times ``scan_en``.
