Placement trial
===============

The trial runs the full RTL through ``make place``: scan swap, floorplan
and grid, timing-driven global placement, stitching of nine scan chains
by location, ``repair_design``, detailed placement, setup repair and a
second legalization. Timing is at the slow corner (slow_1p08V_125C, the
SRAM's slow view), with 5% derates, 0.22 ns setup uncertainty, ideal
clocks and placement parasitics. The flow reads
``constraints/hatysa_eq.flow.sdc``, which is the functional SDC with
``test_mode`` and ``scan_en`` released.

========================= ================================
Figure                    Value
========================= ================================
Setup WNS, TNS (func)     -0.325 ns, -1.835 ns, 12 endpoints
Setup WNS (shift)         +1.49 ns
Hold (ideal clocks)       -0.563 ns, into the banks' inputs
Cell area                 638,781 um2, 34,003 instances
Utilization               55.7% with the banks
Global-route overflow     0 (Metal2 28%, Metal3 27%)
Peak tile density         85% (100-um tiles)
Scan                      8 chains of 657 or 658 on clk, 100 on ring_clk
========================= ================================

The target was -0.36 ns (5% of the period), so the trial is within it.

Worst paths
-----------

.. code-block:: text

   -0.32 snap_first -> status[18]$_DFFE_PN0P_          (u_control status)
   -0.31 snap_first -> status[19]$_DFFE_PN0P_
   -0.23 snap_first -> status[31]$_DFFE_PN0P_
   -0.10 gen_lane_1.u_lane_1.residual_carry_q_3[5] -> gen_lane_1.u_lane_1.residual_q_4[8]

Eleven of the twelve failing endpoints are the status word of
``u_control``, reached from the ``snap_first`` pin through the accept and
framing logic without a port register. The pin is in the middle of the
south edge and the placer put the status registers at the west end of the
band (x of 50 to 130 um, y of 730 um), so 2.9 ns of the period is spent
outside and about 1.5 ns in repeaters on the way. Registering
``snap_first`` in the snapshot port strip, as the data fields are, would
remove these paths; that is an RTL change. The remaining path is lane 1's
stage-4 carry-propagate add of the residual.

The hold misses are the banks' ``A_DIN`` hold (0.97 ns at the slow corner)
with ideal clocks. The tree is planned to clock the banks about 0.5 ns
ahead of the registers, which covers most of it, so they are left to the
clock-tree stage.

Density
-------

``make place-report`` writes the density of 100-um tiles. The band's top
tile row under banks 0 and 1 runs at 57 to 77%, the middle of the band at
35 to 65%, and the south strip holds the port registers at up to 66% in
its middle tiles. The picture is ``runs/place_trial.png``
(``make place-picture``).

Checks
------

``make check-flow`` passes for the flow, func and shift SDCs (no
constraint matching nothing, no unconstrained endpoint, fixed and legal
banks, legal placement, every supply pin on its net, both grids
connected). ``make check-floorplan`` passes, and
``make check-floorplan-fails`` shows it refusing the damaged copy from
``tests/cases/floorplan_damage.tcl`` (bank 2 in R0, a tap pin on the east
half, chain 3 cut). ``make signoff-early`` (``signoff run --early`` on the placed database)
gave SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passing.
The whole ``make ci-flow`` took 2 minutes 17 seconds from synthesis.

Not run: clock tree, routing, extraction, the fast corner and every
sign-off check beyond the early ones.
