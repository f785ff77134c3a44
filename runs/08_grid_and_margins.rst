Grid offset and repair margins
==============================

Run 8 answers the three layout failures of run 6's sign-off. It repeats
run 7 (ring region included) with two changes, in its own folder
(``make gds OUT=build/flow/run9``, a folder name that differs from the
run number):

- The band straps on Metal5 are centred between two rails (offset 1.89 um
  in place of 1.19 um). In the floorplan the strap over the rail at
  y = 49.14 um now starts at 50.33 um, 0.88 um from the via stack's
  Metal5 pad (48.83 to 49.45 um) that came 0.18 um close before.
- ``repair_design`` at global route works to 25% slew and load margins in
  place of 10%. It found 6 slew and 24 load violations and inserted 28
  buffers, against none reported at 10%.

The route stage now runs up to three antenna rounds. Here the first
detailed route ended with zero violations and 5 antenna nets, and one
round (9 diodes, a second routing pass) left none.

========================= ============ ============
Figure                    Run 7        Run 8
========================= ============ ============
Global route WNS, slow    -0.081 ns    -0.075 ns
Global route TNS, slow    -0.338 ns    -0.324 ns
Routed setup WNS, slow    +0.237 ns    +0.212 ns
Routed hold WNS, slow     0.000 ns     +0.003 ns
Routed hold WNS, fast     -0.001 ns    -0.007 ns
Router violations         0            0
Antenna violations        2            0
Cell area                 741,099 um2  741,021 um2
Signal wire               \-           2.13 m
========================= ============ ============

The routed figures are the flow's own extraction at one nominal corner.
The fast-corner hold miss is one scan path:

.. code-block:: text

   tap_first$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)    1.06    1.06   -0.01 (VIOLATED)

from ``u_lane_0.residual_carry_q_3[28]``, the previous register of its
chain. Routing took about 57 ps off the 0.05-ns hold margin that the
global-route repair left on it. Sign-off times it in the shift mode.

Sign-off
--------

``signoff run signoff/hatysa_eq.toml -D flow=build/flow/run9 --out
build/signoff_run8`` took 24 minutes and ended in SIGNOFF FAIL with 26
checks passed. The DRC decks found no marker (the M5.b markers of run 6
are gone, density not checked), and LVS, routing, antennas, grid, IR
drop, clocks, crossings, equivalence and the gate-level bench passed. The
slew limit is met now. What fails on this layout:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.10463 ns (at least 0), u_lane_0.fresh_2$_DFF_P_/Q to u_lane_0.residual_sum_i_3[26]$_DFF_P_/D; 1 of 11144 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.002394 ns (at least 0), u_lane_0.residual_carry_q_3[28]$_DFF_P_/Q to tap_first$_DFF_PN0_/SCD; 1 of 11080 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst bank_write_data[105]$_SDFF_PP0_/Q 358.6 fF (at most 300)

================================ ========== ========== ==========
Mode, corner                     slow       typical    fast
================================ ========== ========== ==========
func setup slack                 -0.105 ns  +1.873 ns  +2.728 ns
func hold slack                  +0.024 ns  +0.015 ns  -0.002 ns
shift setup slack                +1.392 ns  +3.550 ns  +3.864 ns
shift hold slack                 -0.002 ns  +0.015 ns  -0.002 ns
================================ ========== ========== ==========

The setup miss is one endpoint. Its path ends in an ``sg13g2_o21ai_1``
that drives 80 fF of routed wire (1.0 ns, 1.21 ns slew) into the
residual register, which the global-route estimate and the flow's nominal
extraction (+0.212 ns) both read as easier than sign-off's maximum RC.
The hold miss is the scan path above, 2 ps short. The load misses are
two ``bank_write_data`` registers that drive a bank's write data across
the band, still over 300 fF at a 25% margin. All three want a repair on
the routed database (resize or buffer the two nets, one hold buffer),
which this run did not do. The ``drc`` check itself failed only on its
row in ``signoff/pending``, under which nothing fails any more, and
``record`` wants a run with ``--record``.
