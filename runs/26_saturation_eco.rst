Saturation flag from spares (runs 26, 27 and 29)
================================================

Release 1.4 was to add the sticky saturation flag of status bit 9 to the
1.3 base as a metal-only ECO. The interface specification's section for
1.4 defines saturation by the rounded value, so an exact 32767 and
-32768.5 do not saturate while 32767.5 and anything below -32768.5 do. The
RTL patch and the bench patch are done and agree. The netlist patch is not:
the base computes neither the test that tells -32768.5 from a larger
negative product nor anything close to it, and a trial that built the exact
test from spares missed timing by 8 ns. Release 1.4 was therefore not built
then, and 1.3 stayed the signed-off release. The definition changed in
the specification later, and release 1.4 was built and signed off with it
(runs/30_release_1_4.rst).

Patches and the patched copy
----------------------------

The bench patch (tb/, model/, the vectors) was written from the interface
specification's 1.4 section and committed before the RTL patch. It adds
the runs ``saturation`` and ``saturation_edges`` with eight generated cases:
each lane alone, taps alone, masked elements, held operands after a clear,
the product and tap bounds at 32767, 32767.5, -32768.5 and -32769 in each
lane and component, and the clear's timing. The results on the patched
copy that make builds under build/eco/saturation:

================================= ============================================
Check                             Result
================================= ============================================
``make eco-model-test``           43 model tests pass
``make eco-bench``                11 of 11 runs pass on the patched RTL
``make eco-bench-base``           on the 1.3 RTL the two new runs and
                                  review, config and cases (which saturate
                                  before a status read) fail in bit 9 alone,
                                  every new case fails but saturation_none,
                                  the other six runs pass
``make eco-mutants``              16 of 16 hand mutants caught (15 of 16
                                  before the masked-beat segment was added
                                  to saturation_masked)
``make eco-function``             sign-off's design, bench, coverage and
                                  mutants checks PASS on the patched copy
                                  (verdict PARTIAL, since the rest was not
                                  run)
================================= ============================================

Synthesized as the flow synthesizes, the patched copy has 27,026 cells
against the base's 27,023 and five registers more, named
``u_lane_0.saturated$_DFF_PN0_``, ``gen_lane_1.u_lane_1.saturated$_DFF_PN0_``,
``u_control.saturated$_DFFE_PN0P_``, ``status_hold[9]$_DFF_PN0_`` and
``u_ring_node.status_copy[9]$_DFF_PN0_``. Synthesis folds the saturation test
into a new clamp logic of about the same size, which a metal change can't
do.

Run 26: what the base computes
------------------------------

``make eco-net-match ECO=saturation`` simulates the fan-in of each lane's
product scale and tap update on 8,192 drawn words near the limits and looks
for a net equal to each term, or to its complement
(runs/eco/run26_net_match.txt):

================================== ========== ==============================
Term                               Lane 0, 1  Note
================================== ========== ==============================
clamp selects, both signs          found      several buffered copies
rounding bit                       found      one net each
value above 32767                  two nets   with the clamp select
saturated, positive side           two nets   clamp and (rounding or above)
low 15 bits all ones, given clamp  found
bit 15, given clamp                found
bits 30 to 16 all ones             none       also not as any two nets
saturated, negative side           none       needs the line above
tap overflow, both signs           found      lane 1's negative one as two
update and not start               found
================================== ========== ==============================

The missing term depends on the shift: for a shift s it is the AND of
product bits 30 down to 16 + s. ``scripts/eco_cone_cost.py`` counts the
gates of each new register's cone in the patched netlist that lie between
its input and nets the base has: 67 for lane 0's flag and 52 for lane 1's,
many with three or four inputs, 3 for the sticky flag and none for the two
status bits.

Run 27: the exact flag built from spares
----------------------------------------

``make eco-trial ECO=saturation`` writes each lane's cone over the base's
nets in Verilog, maps it with Yosys and ABC onto the two-input kinds that
the clusters hold, places each gate on the nearest free spare that can
serve it (an a21oi or o21ai with one input left low serves as a NAND2, a
mux2 as an AND2, an xnor2 as an inverter) and spreads the new loads of a
full net over its buffered copies or a spare buf_8. The sticky flag, the
two status bits, the ring's load of bit 9 and the five flops, with their
clock leaves, resets, scan enables and chain places, are written by hand
in the same script.

The trial took 194 gates (98 and 93 in the lanes' cones, 3 for the sticky
flag), 3 buffers, 5 flops, a mux2 and 33 diodes from 45 of the 51 clusters. The median spare stood 123 um from the centre of its
inputs, one in ten over 275 um and the farthest 514 um. The engine routed
439 nets with no router violation left, and stopped on antennas: 21 nets
over the ratio in the first build, then 4, 8 and 3 after each round of
spare diodes on the reported pins. For timing, the fourth build was run
once more with a copy of the engine whose antenna stop was taken out, made
outside the repository for this measurement alone
(runs/eco/run27_trial_timing.txt):

========================================== =========== =================
Path (slow corner)                         Setup (ns)  Cause
========================================== =========== =================
lane 1 shift to lane 1 flag                -8.05       16 spare gates in
                                                       13 clusters
lane 0 shift to lane 0 flag                -6.69       21 spare gates in
                                                       13 clusters
status_hold[9] to status_copy[9]           -1.90       the flow's bound on
                                                       the crossing, over
                                                       a long wire
lane 0 shift to round_q_7                  -1.11       a clamp net now
                                                       driving a wire to
                                                       a far spare
lane 0 shift to scaled_i_7[13]             -0.60       the same
base (run 25)                              +0.512
========================================== =========== =================

.. image:: eco/run27_trial.png
   :alt: The trial's spares and the wires to their inputs over run 25's cells

The picture (``make eco-trial-picture``) shows each spare the trial took
and a line from each of its inputs to that input's driver. Hold stayed at
+0.031 ns. The cones are about 20 levels deep once split
into two-input gates, and the spares that can hold them are 185 um apart,
so each level adds a long wire. A pipeline would need more spare flops on
clock leaves near the lanes and the flag's setting edges would move, and
the taps on the base's clamp nets would still need buffers next to them.

Not run: equivalence, scan shift, sign-off or the frozen check on the
trial, since it fails its own antenna stop and timing. Its patch is written
under build/ and eco/saturation has no patch.tcl, so ``make signoff``
leaves it out.

Run 29: the negative clamp counted as a saturation
--------------------------------------------------

For the decision below, the same script built the flag with the negative
clamp counted as a saturation, which the specification does not do
(``make eco-trial ECO=saturation ECO_TRIAL_ARGS=--negative-clamp
ECO_TRIAL_DIR=build/eco/saturation_clamp``). It took 34 gates (18 in lane
0, 16 in lane 1), 5 flops and the mux2, with the median spare 58 um from
its inputs and the farthest 145 um. The committed engine routed it with no
router violation and no antenna over its ratio, and saved it
(runs/eco/run29_clamp_timing.txt):

========================================== =========== =================
Path (slow corner)                         Setup (ns)  Cause
========================================== =========== =================
status_hold[9] to status_copy[9]           -1.89       the engine's own
                                                       report reads the
                                                       SDC before the
                                                       rename, so the
                                                       crossing's bound
                                                       misses the new
                                                       register
lane 0 step shift to lane 0 flag           -0.88       the tap overflow
                                                       arrives at 7.20 ns,
                                                       then five spares
                                                       over 220 um
others                                     at least    the flow's own
                                           -0.31       bound on scan_en,
                                                       as in the base
========================================== =========== =================

The base's own paths kept their slack, since each tap now drives a wire to
a spare 58 um away at the median. The lane 0 miss is the one the plan for
this change warned of: the tap overflow sits late in its stage, so that
flag would need a flop of its own beside the tap update, a cycle later
than the specification's edge t + 10. This variant was not signed off,
and its equivalence, scan and crossings were not checked.

What it leaves to decide
------------------------

The exact definition cannot be met in metal on the 1.3 base within a
cycle. Counting the negative clamp as a saturation needs only the terms
found above, 34 spare gates in all (run 29), and comes within 0.88 ns,
which a flop beside lane 0's tap update would close at the cost of one
cycle on tap saturations. Both change the specification, the first its
definition at -32768.5 and the second the tap's setting edge, which is the
specification's owner's decision. Otherwise the flag waits for a base with
the test in it.
