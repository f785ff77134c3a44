Timing at 6.25 ns (runs 35 to 38)
=================================

Runs 35 to 38 took the fixes that run 34's paths called for
(:doc:`34_trial_2_0`), one cause at a time.

Arithmetic and the tap update
-----------------------------

Three RTL changes and one synthesis change came first. Each keeps every
port's cycle behaviour, and the locked bench passes 15 of 15 at 6.25 ns
with latency 10 on each.

- The tap half of the write word is registered at edge 9 as two 17-bit
  values, and the clamp to 16 bits sits after the register, in front of
  the bank's write data and the tap port. The late tap sum meets one
  select. The tap test of the saturation flag still reads the sum before
  edge 9, so the flag's edges do not move.
- The carry-propagate adds of edges 4 and 6 are ``hatysa_carry_add``
  instances, the beam power's partial squares are ``hatysa_multiply`` at
  8 by 8, 8 by 9 and 9 by 9 bits (casts had made them 17 by 17 and 18 by
  18), and its average is one three-input sum (q + 8a - a) / 8 in
  ``hatysa_average_update``.
- Synthesis reads the hierarchy and keeps these modules, the complex
  multiplier and the tap update apart until ABC has mapped them, then
  flattens. Each is mapped for its own deepest path, so no adder is left
  as a ripple chain against the block's deepest path.

======================================= =========== =========== =========================================
Group, synthesized netlist               Run 34      Run 35      Change
======================================= =========== =========== =========================================
residual, edge 4                         +0.176      +2.440      carry add mapped on its own
product, edge 6                          +0.033      +2.149      carry add mapped on its own
residual carry-save, edge 3              +0.481      +0.891      complex multiplier mapped on its own
product carry-save, edge 5                           +1.752
accumulated, edge 8                      +0.244      +2.688      accumulate mapped on its own
write word, edge 9                       -0.681      +1.341      clamp after the register, one select
beam power partial squares               -0.432      +0.291      true widths
beam power sum of squares                -0.417      +1.327
beam power average                       -0.637      +1.240      one three-input sum
synthesized area (um2)                   510,863     538,019
======================================= =========== =========== =========================================

The figures come from ``scripts/synth_timing.tcl`` (ideal clocks, 5 fF on
every net). Mapping only the adders apart and not the complex multiplier
left edge 3 at +0.296 ns. Mapping the whole beam power unit apart left its
average at -0.48 ns after placement (run 35's first attempt), because ABC
then relaxed the average against the unit's deepest path, the partial
squares. The two-step average mapped apart read -0.548 ns, and the
three-input sum +1.240 ns.

Repair
------

Setup repair now takes the resizer's ``rebuffer`` chains out after each
buffering pass and repairs again by sizing, pin swaps and cloning
(``repair_setup`` in ``flow/lib/common.tcl``). At placement it took out 18
buffers in run 35, and at the tree 92 in run 35's first attempt. On global
route parasitics the second repair crashed on the nets that the removal
had left without routes (run 35's first attempt, a segmentation fault), so
run 35 repaired there by sizing alone and read -0.529 ns. Run 36 routes
those nets again first and read -0.349 ns.

================= =========== =========== =========== ============ ==========
Run               Placement   Tree        Global      Cells (um2)  Overflow
                                          route
================= =========== =========== =========== ============ ==========
34 (trial)        -0.938      -1.158      -0.949      730,900      0
35                0.000       +0.009      -0.529      747,654      0
36                0.000       0.000       -0.349      749,452      0
38                0.000       +0.026      -0.376      749,663      0
================= =========== =========== =========== ============ ==========

At global route every failing path of runs 35 and 36 was the beam power's
partial squares (13 and 5 endpoints). Routed and extracted, run 35 read
+0.113 ns before its ECO stage. The global-route estimate was 0.64 ns
harder than the extracted wires here, as in 1.x.

The capture enables
-------------------

Run 35's functional-mode timing on its routed and extracted layout failed
in one place, ``snap_valid`` into the enable of ``u_snapshot_port``'s
element 0 gate, by 0.196 ns. That is the class the plan budgets at about
2.5 ns (design review H3). The enable is two levels of logic between
``accept``, ``snap_first`` and values that control prepares from its
registers, but global placement had put those cells beside control, 850 um
north of the pins and of the gate. The path crossed the block twice, with
four wire buffers, and the gate is clocked 0.63 ns before the mean
register arrival.

``flow/hatysa_eq/port_enables.tcl`` now moves each cell that serves one of
the three edge-0 capture enables alone (element 0, element 1, the sum) to
the centre of that gate's registers, right after global placement. It
moved 3, 3 and 2 cells in run 38. The prepared register values still come
from control, which they can afford.

========================================== =========== =========== ===========
Functional setup, routed and extracted      Run 35      Run 37      Run 38
========================================== =========== =========== ===========
``snap_valid`` into element 0's gate        -0.196      -0.461      +0.353
``snap_valid`` into element 1's gate                    +0.317      +0.401
``snap_first`` into the sum gate                        +0.248      +0.411
``snap_valid`` into control's fresh gate    +0.096      +0.192      -0.019
worst of the mode (flow's extraction)       -0.196      -0.461      -0.012
========================================== =========== =========== ===========

Run 37 is run 36's flow at the pinned eight threads, with the same
placement, tree and global route figures, and sign-off judged it. Its
only setup miss was the element 0 gate, by 0.447 ns in sign-off's own
extraction.

Run 38 moved the miss to control's gate of the fresh flags, which is
clocked 0.88 ns before the mean register arrival and lies beside control.
The resizer does not repair gating checks, and on the routed database it
crashed in its pin swap when asked to. The flow's ECO stage now puts a
``sg13g2_buf_2`` in front of the clock pin of a listed gate whose enable
still misses (``eco_delayed_gates`` in ``flow/hatysa_eq/eco.tcl``). The
fresh flags feed only the edge-0 settings and their own next value, so
their registers can take the later clock. Run 38's routed database
through the new ECO stage (run 38b) read +0.081 ns at that gate and
+0.103 ns for the whole functional mode, with hold +0.030 ns at the fast
corner.

Clock transition and port-register skew
---------------------------------------

Sign-off of run 37 also failed its clock checks. Two gated leaves, of
seven and six registers, reached 189 ps of clock transition at the
typical corner against 150 ps, and the port strip's element registers on
one of them arrived 0.53 ns after the mean, against the 500 ps window.
Gated leaves had no span limit, and the element registers follow their
pins along the south edge. They are now held to 200 um, as ungated leaves
have been since release 1.3 (run 39).

========================================== =========== ===========
Sign-off of run 37                          Result      Bound
========================================== =========== ===========
clock transition, typical corner            188.6 ps    150 ps
port-register skew, ``clk``                 0.529 ns    0.5 ns
setup, ``func``, slow corner                -0.447 ns   0
every other check run                       pass
========================================== =========== ===========

Run 37's power, from ``scripts/power_ratio.py`` on its routed netlist at
the typical corner: 55.5 mW of standard cells at full load, idle 6.9% and
eight masked 59.8%.
