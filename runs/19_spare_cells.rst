Spare cells and their clock slots
=================================

Release 1.2 had no spare cell, so a fix after the base masks would have
needed every mask again. Runs 19 to 22 add the spare stage and the clock
slots of the plan's spare section and take them to a routed layout. All
four start from the same netlist and outline as release 1.2.

Run 19: the first spare stage
-----------------------------

The spare stage made 51 clusters, one in each tile of a 9 by 6 grid over
the registers that holds any, with 1,564 cells and 24,157 um2, 3.4% of the
standard-cell area. The clock script kept a slot for every cluster's
``flop_0`` among the ungated ``clk`` registers and one for ``flop_1`` on
the leaf of its local gate. The layout routed clean, and the flow's
functional-mode timing read +0.392 ns setup and +0.030 ns hold. The spare
report found two faults:

- The ungated ``clk`` registers are only 86, so the 51 free slots spread
  their leaves over the whole block. One leaf held one register and seven
  slots, and joining a spare to the leaf of ``spare_c16`` read 181 ps of
  clock transition at the typical corner (placement estimate).
- The cluster of the ring node's tile was centred in the spine at
  (860.6, 975.3) um but ended 65 um south, and left the ring registers
  168.7 um from the nearest cluster.

Run 20: spare gates on the trunk
--------------------------------

The free slots moved to the trunk. Each cluster's spare clock gate is a
sink of the tree builder and goes back to its tie afterwards, so a trunk
net near the cluster keeps a free load for a gate that clocks new or
free-running registers. Only ``flop_1`` keeps a leaf slot, on its local
gate, and one flop near the ring node a slot on ``ring_clk``. Sign-off's
timing group on the routed layout:

==================================== ============= =============
Figure                               Run 18 (1.2)  Run 20
==================================== ============= =============
Setup, func, slow                    +0.494 ns     +0.361 ns
Hold                                 +0.030 ns     +0.031 ns
Mean ``clk`` arrival, slow           1.559 ns      1.613 ns
Skew between ``clk`` leaves, slow    0.459 ns      0.378 ns
Clock transition, typical            142 ps        143 ps
Standard cells at full load          44.8 mW       45.0 mW
Idle and eight masked / full load    6.7%, 59.6%   6.6%, 59.5%
==================================== ============= =============

The spares and the extra trunk loads cost nothing visible in power.

Run 21: the ring cluster joins its region
-----------------------------------------

The ring node's registers sit in an INCLUSIVE region in the spine, and
the detailed placer keeps every cell that is not in the region's group
out of it: the region held 100 cells, all members. A cluster whose centre
lies in a region now joins the region's group. The ring tile's cluster
then stayed in place, and the farthest register came to 126.4 um from a
full cluster.

Sign-off on the whole layout passed 28 checks, DRC with all rules among
them, and failed two:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 160.57 ps (at most 150), u_bank_3.read_issued$_DFF_PN0_/CLK; 1 of 5365 pins over
   FAIL  record       22 of 24 items passed
         fail cell_area_um2: 7.0302e+05, recorded as 6.7873e+05 (within 1.36e+04)

The record failure is the spares' area against release 1.2's row. The
slew is on the ungated leaf ``clk_ungated_1_l1_0``: a buf_16 driving seven
registers spread from (640, 743) to (1328, 229) um, with three antenna
diodes on the net. The ungated registers (bank control, tap and port
flags) are scattered, and leaves of eight by place can span the block.
Release 1.2's 142 ps was the same kind of leaf.

The spare report also found that setup repair in the clock stage had
removed the trunk buffer that held ``spare_c17``'s free load, since it then
drove a single gate (``UnbufferMove``).

Run 22: ungated leaves held to 200 um
-------------------------------------

Ungated leaves are now split while wider than 200 um, and each stand-in
takes only as many ungated registers as eight such leaves hold, so every
branch keeps two levels: the 86 ungated ``clk`` registers now hang from
four stand-ins (43, 11, 11 and 21 registers) instead of two. Gated
branches are left as they were, since splitting them by width gave eleven
of them a third level. The trunk buffer that holds a spare gate's free load
is dont_touch, and the slots are resolved only after every trunk buffer
left without a load is removed (two spare gates on one trunk net had
stopped the clock stage when the second left the net empty).

Sign-off's timing group on run 22's routed layout passed every item:

==================================== ============= ============= =============
Figure                               Run 18 (1.2)  Run 21        Run 22
==================================== ============= ============= =============
Setup, func, slow                    +0.494 ns     +0.442 ns     +0.512 ns
Hold                                 +0.030 ns     +0.031 ns     +0.030 ns
Mean ``clk`` arrival, slow           1.559 ns      1.579 ns      1.595 ns
Skew between ``clk`` leaves, slow    0.459 ns      0.422 ns      0.517 ns
Port-register skew                   0.19 ns       0.24 ns       0.29 ns
Clock transition, typical            142 ps        161 ps        142 ps
==================================== ============= ============= =============

The small ungated leaves reach their registers earlier than the gated
ones, so the skew between leaves grew by 0.06 ns over release 1.2 while the
transition came back to 142 ps. The skew target of release 1.2 (0.30 ns)
was already missed and stays listed. Run 22's scripts are those of the
release run.
