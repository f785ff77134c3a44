The ECO drill on a routed base
==============================

Run 23 is the first whole run of the metal-only ECO path on a base with
spares. Its base is run 21's filled database (build/flow/hatysa_eq of that
run). The drill keeps the function, so the locked bench, gate simulation
and both equivalence checks judge it as they judge the release. An earlier
version of the drill ran on run 19's base and passed every check but
``record``; its register sat 3.8 um from its spare, which shows little, so
the drill was picked again at a typical distance.

The patch
---------

eco/drill/patch.tcl moves two cells onto spares of their nearest clusters:

========================== ============================ ========== ======================
Cell                       Spare                        Distance   Setup slack, base/ECO
========================== ============================ ========== ======================
``u_lane_0.residual_q_4``  ``spare_c00_flop_2``, a flop  61 um      D 1.81/1.71 ns,
``[10]``, lane 0 residual  without a clock slot                    Q side 1.81/1.73 ns
stage register
``_21930_``, xnor2 of the  ``spare_c23_xnor2_0``         61 um      2.36/2.16 ns
beam power's square adder
========================== ============================ ========== ======================

Each move cuts the spare's tied inputs, moves every pin of the old cell to
the spare (the register's clock from the place it frees on its own leaf,
its scan input, scan enable, reset and output), ties the old cell's inputs
to the ties that the spare freed, and swaps the two names. These are the
renames that account for the frozen figures:

================================= =================================
Place of                          Name after the drill
================================= =================================
``spare_c00_flop_2``              ``u_lane_0.residual_q_4[10]$_DFF_P_``
the old register                  ``spare_c00_flop_2``
``spare_c23_xnor2_0``             ``_21930_``
the old xnor2                     ``spare_c23_xnor2_0``
================================= =================================

The ECO run
-----------

.. code-block:: text

   ECO: 104516 instances, every master and place as in the base, after patch
   ECO: routing 12 of 12 touched nets again
   ECO: 104516 instances, every master and place as in the base, after routing

The router went from 25 violations to none in three passes, with no
antenna violation, and the fill was laid again on Metal1 to Metal5. The
touched nets gained 4 to 11 fF each; the register's Q net went from 37.3 to
47.7 fF.

Sign-off
--------

``make eco-signoff ECO=drill`` passed 29 checks and failed two:
``record``, since runs/signoff.csv had no row for ``hatysa_eq-drill`` yet,
and ``clocks``, with the base's own 160.6 ps clock transition of run 21,
which run 22 mends. ``frozen`` passed 8 of 8 items and ``goals`` 12 of 12.

================================ ============ ============
Figure                           Base (21)    Drill (23)
================================ ============ ============
cells_added / removed / resized  \-           0 / 0 / 0
cells_moved                      \-           4 (the renames above)
nets_rerouted                    \-           14
Setup, func, slow                +0.442 ns    +0.442 ns
Setup, shift, slow               +1.435 ns    +1.433 ns
Hold, fast                       +0.031 ns    +0.031 ns
Power, typical, workload         62.183 mW    62.185 mW
Static IR drop                   0.094%       0.094%
Idle and eight masked / full     \-           6.5%, 59.5%
================================ ============ ============

The engine routed 12 nets, and a DEF comparison shows wires changed on one
more, a neighbour that the router moved. Sign-off counts 14, and the
fourteenth was not identified. ``make eco-record`` passed: scan shift
through the nine chains, the floorplan check and the power ratios. The
moved register's leaf, base against drill: 8 of 8 register loads, load
0.0375 against 0.0425 pF, worst slew 84 against 91 ps at the slow corner,
worst hold 0.156 ns in both.

What it shows about the spares
------------------------------

- The register's leaf was full, with eight loads and no slot, so its own
  clock pin had to reach 71 um to the spare. That is within the leaf
  buffer's reach here (91 ps), but a register on a leaf sized without room
  for distance would need the slot of its cluster's ``flop_1`` instead.
- A 61 um move cost the gate's path 0.20 ns, so a path with less than
  about 0.3 ns of margin could not move that far, and would take a
  spare nearer to it.
- The old cells are tied off through wires of about 60 um, which costs
  nothing but routing.
- No kind was missing for either move.
