Release 2.0 trial at 6.25 ns (run 34)
=====================================

Run 34 took the release 1.4 RTL, with its saturation flag folded in and no
other change, through synthesis, placement, the clock tree and global
routing at 6.25 ns (commit ``3ff5695``). Scan flops, clock gates, the 5%
derates and both uncertainties were in. ``scripts/path_classes.tcl`` gave
the worst path of each class after each stage.

=================================== =========== ========== =========== ==================================================
Class, global route (run 34)         Slack (ns)  Failing    1.x budget  Worst path
=================================== =========== ========== =========== ==================================================
lane stages                          -0.838      21         +0.37       ``u_lane_0.step_shift_8[1]`` to ``u_lane_0.tap_saturated``
write word (``bank_write_data``)     -0.949      57         +0.37       ``u_lane_0.step_shift_8[1]`` to ``bank_write_data[57]``
beam power                           -0.814      18                     ``u_beam_power.low_i[2]`` to ``u_beam_power.cross_i_2[14]``
SRAM read                            +0.654      0          +1.4        ``u_bank_1`` ``A_DOUT[41]`` to ``bank_read_data[105]``
SRAM address, data and enable        +1.403      0                      ``gen_lane_1.u_lane_1.beat_element[1]`` to ``u_bank_3`` ``A_WEN``
snapshot port into gate enables      +0.155      0                      ``snap_first`` to ``u_snapshot_port.u_settings_gate``
snapshot port into registers         +0.123      0                      ``snap_first`` to ``status[6]``
tap port and ``snap_ready``          +1.615      0                      ``u_reset_sync.stage2`` to ``snap_ready``
control fan-out                      +1.069      0                      ``u_control.restart`` to ``u_snapshot_port.u_elem1_gate``
ring crossing into ``clk``           +5.128      0                      ``config_image[20]`` to ``pending_image[20]``
ring clock                           +2.429      0                      ``ring_rst_n`` to ``u_ring_node.status_copy[18]``
=================================== =========== ========== =========== ==================================================

The stage summaries read WNS -0.938 ns at placement (ideal clocks), -1.158
ns after the tree and -0.949 ns at global route, with 689,822, 716,448 and
730,900 um2 of standard cells. Global routing had no overflow.

Port classes hold at 6.25 ns. The clock-gate enables of the edge-0 capture,
which the plan budgeted at about 2.5 ns inside (design review H3), met with
+0.155 ns, so no remedy was needed there and the masked ratio keeps its
1.x structure.

What failed
-----------

The failing paths had two causes.

The resizer had strung chains of single-load ``rebuffer`` buffers into the
paths that it was repairing. The worst lane 1 product path at placement ran
through 49 of them, and after the tree the beam power path ran through 33
(4.1 ns) and the tap update path through 39 (4.2 ns). The 1.4 placement had inserted 4 buffers. Taking every
``rebuffer`` buffer out of run 34's tree database moved WNS from -1.158 to
-0.611 ns, and one more repair by sizing alone reached -0.584 ns.

The rest was the arithmetic itself. Timed in OpenSTA on the synthesized
netlist (``scripts/synth_timing.tcl``: ideal clocks, 5 fF on every net),
the trial's adders were ripple chains. The product add of edge 6 took 22
AOI and OAI levels for 31 bits, and the tap update's 17-bit add 14. ABC
maps the flat block for the delay of its deepest path and then recovers
area on every shorter one, and in its own delay model these chains fit.

======================================= =========== =========================================
Group, synthesized netlist               Run 34      What bounds it
======================================= =========== =========================================
residual, edge 4                         +0.176      31-bit carry-propagate add
product, edge 6                          +0.033      31-bit carry-propagate add
residual carry-save, edge 3              +0.481      read select, Booth rows, compressor tree
accumulated, edge 8                      +0.244      16-bit saturating add
write word, edge 9                       -0.681      shift, 17-bit add, clamp, write select
beam power partial squares               -0.432      8 by 9 product, extended to 17 by 17
beam power sum of squares                -0.417      six-term add
beam power average                       -0.637      subtract, shift and add in series
======================================= =========== =========================================

The fixes follow in :doc:`35_timing_2_0`.
