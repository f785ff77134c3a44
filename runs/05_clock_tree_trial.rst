Clock tree and global route trial
=================================

Run 5 took the placed database of run 4 (the RTL before ``snap_first`` was
registered) through the new clock-tree and global-route stages, to see
what the tree costs and how far timing moves at global route.

The tree is built by ``flow/hatysa_eq/clock.tcl``. The banks' ``A_CLK``
pins are taken off ``clk`` first. ``clock_tree_synthesis`` then builds the
register trees with clusters of 8 (the Liberty fanout limit) and a buffer
every 100 um on the run from the pin at the north end of the spine to the
root in the band. Afterwards each bank gets an ``sg13g2_buf_8`` beside its
clock pin, fed from the nearest ungated tree net whose timed arrival puts
the bank about 0.5 ns ahead of the mean register arrival. The SDC is then
read again so that the port budgets count from that mean, and
``repair_timing`` runs for setup and then hold (0.05 ns margin) with the
slow and fast views loaded.

Bank taps
---------

The first attempt read the pin arrivals through ``sta::time_sta_ui``,
although ``get_property ... arrival_max_rise`` already returns
nanoseconds, and tapped the banks from the root:

.. code-block:: text

   u_bank_0.u_sram.u_macro tapped from clk, 569 um away, arrival 509392014.407 ns

With that fixed, the taps landed within 0.1 ns of the target but up to
1.2 mm from the pin, because the search ranked the nets by arrival alone.
It now times only the nets whose estimate is within 0.15 ns and keeps the
nearest that lands within 0.1 ns, which run 6 shows (129 to 299 um).

Global route
------------

Global route with layer adjustments of 0.65 (Metal2), 0.5 (Metal3) and
0.15 (Metal4, Metal5) had no overflow (Metal2 55%, Metal3 51%) and took
24 s. Setup read 0.7 ns worse than after the tree:

.. code-block:: text

   bank_write_data[119]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)    9.01    9.70   -0.69 (VIOLATED)
   gen_lane_1.u_lane_1.residual_q_4[13]$_DFF_P_/D          9.07    9.74   -0.67 (VIOLATED)

The misses are spread over the tap update into ``bank_write_data`` and
lane 1's residual, about as much as the move from placement to
global-route parasitics makes on this kit. So the stage now repairs on
global-route parasitics (``repair_design``, then setup and hold), with an
incremental reroute after each legalization, before antenna repair.

========================= ============= ============= =================
Figure (slow corner)      After tree    Global route  Global route
                          and repair    as routed     after repair
========================= ============= ============= =================
Setup WNS                 +0.009 ns     -0.686 ns     -0.575 ns
Setup TNS                 0             -35.64 ns     -3.11 ns
Hold WNS (fast corner)    +0.043 ns     -0.031 ns     +0.026 ns
Cell area                 729,327 um2   737,274 um2   740,241 um2
========================= ============= ============= =================

The repair took 5 minutes. What is left is the ``snap_first`` path into
the status word (-0.58 to -0.16 ns) and lane 1's residual at -0.11 ns. The
RTL registers ``snap_first`` since, so this database was not routed, and
run 6 starts again from synthesis.

Open from this run: the ``ring_clk`` tree is not local. Its 43 registers
and two gates are spread by the placer (550 um average sink wire), and the
121 clock gates on ``clk`` sit beside their registers rather than near the
trunk (1,440 um average sink wire), which costs a tree 7 levels deep and
about 2.3 ns of insertion delay.
