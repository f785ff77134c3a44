Integration notes
=================

These notes are for the team that places ``hatysa_eq`` in the receive
ASIC. The block is a hard macro of 1,722.24 x 1,088.64 um on IHP SG13G2.
It abuts the channelizer on its south edge and joins the register ring and
the clock and reset network on its north edge. Figures below come from the
final database and its sign-off run, named in the README, except the
figures of the timing models and standalone SDCs, which come from release
1.x's views where marked. The views of 2.0's final database are written by
``make views`` and were not rebuilt for these notes.

Views
-----

``make views`` writes every view from the final database into
build/views and reads each one back, so that a broken view stops make.
``make views-fails`` shows each readback refusing a damaged copy. The
views are not kept in the repository, except the pin order.

======================= ======================================================
View                    Content
======================= ======================================================
hatysa_eq.gds           the block with filler cells and its own metal fill on
                        Metal1 to Metal5, the GDS that sign-off judged
hatysa_eq.lef           abstract: die outline, signal pins on Metal2 at the
                        north and south edges (``clk`` and ``ring_clk`` as
                        ``USE CLOCK``), obstructions on Metal1 to Metal5
                        over the whole die except at the pins, the
                        TopMetal1 straps as ``VDD`` and ``VSS`` pins,
                        nothing on TopMetal2
hatysa_eq_slow.lib      timing model at 1.08 V, 125 C with max RC
hatysa_eq_fast.lib      timing model at 1.32 V, -40 C with min RC
hatysa_eq.v             routed netlist without supply pins
hatysa_eq.pg.v          routed netlist with supply pins and filler cells
hatysa_eq.max.spef      parasitics with capacitance x 1.12 (slow corner)
hatysa_eq.min.spef      parasitics with capacitance x 0.88 (fast corner)
hatysa_eq.MODE.CORNER   standalone SDC for ``func`` and ``shift`` at the
.sdc                    ``slow`` and ``fast`` corners (four files)
hatysa_eq.arcs.txt      the worst port arcs of each model beside the flat
                        block's slack
hatysa_eq.pin_order.cfg pin order, equal to ``flow/hatysa_eq/pin_order.cfg``
hatysa_eq.power.rpt     power by group at the typical and slow corners
======================= ======================================================

Timing models
~~~~~~~~~~~~~

Each timing model describes the functional mode (``test_mode`` and
``scan_en`` at 0) at one corner. It is written by ``write_timing_model`` in
an OpenROAD session with only its own corner loaded, and then every port
arc is set from the flat block, so that the model is never kinder than the
block's sign-off. ``scripts/views/fit_model.py`` times the written model
with its standalone SDC and the flat routed block with the mode SDC, as
sign-off times it (5% derate, uncertainty, budgets against the reference
register, parasitics scaled as sign-off scales them), and moves each arc
until the model's slack is the flat slack less 1 ps. The flat timing of
every port path that sign-off lists agrees with sign-off's within 1 ps, and
the readback holds the finished model to the bar arc by arc.

The derate and the uncertainty are split as a chip's STA reads them. The
setup, hold and reset arcs carry the derate inside the model, because
OpenSTA derates a model's check arcs only through ``-cell_check``, which
neither our SDCs nor the chip's usually set. The clock-to-output arcs are
written without derate, because the chip's ``set_timing_derate
-cell_delay`` of 5% scales them late on max paths and early on min paths,
as it does any cell. The uncertainty stays in the SDC. A chip that times
with another derate must scale the output arcs' share, and a chip that sets
``-cell_check`` derates must leave the model out of them.

No single clock-to-output delay is right for both setup and hold, since
the block's early path to an output differs from its late one. Each output
therefore has two arcs, under the conditions ``snap_valid`` and
``!snap_valid``, one fitted for max paths and one for min paths. While
``snap_valid`` is free, as in every mode of the chip, OpenSTA keeps both
arcs and takes the larger delay on max paths and the smaller on min paths.
In release 1.2's views (run 18) the two differ by 2 to 8 ps. A tool that evaluates the condition, or an SDC
that holds ``snap_valid`` constant, keeps one arc of each pair, and one side
is then kinder by up to 8 ps.

The fit is exact at the standalone SDC's port conditions: a
``sg13g2_buf_4`` driving every input and 10 or 20 fF on the outputs. The
setup and hold arcs are single values, so a weaker driver or a heavier load
moves the block's timing in ways the model does not follow. The output
tables keep their load axis, moved as a whole. Worst arcs of release
1.2's views (run 18), model beside flat (ns, pessimism 1 ps on each):

============ ============ =================== ========= ========
Corner       Arc          Port                Model     Flat
============ ============ =================== ========= ========
slow         input setup  ``snap_first``      0.6243    0.6253
slow         input hold   ``snap_sum_i[15]``  0.2284    0.2294
slow         output max   ``snap_ready``      2.3515    2.3525
slow         output min   ``tap_elem0_i[12]`` 0.5453    0.5464
fast         input setup  ``snap_first``      2.6981    2.6991
fast         input hold   ``snap_sum_i[15]``  0.0561    0.0571
fast         output max   ``snap_ready``      3.4720    3.4730
fast         output min   ``ring_out_frame``  0.1724    0.1734
============ ============ =================== ========= ========

hatysa_eq.arcs.txt lists the worst ten arcs of each kind at both corners.
The resets have a setup arc to their clock without the clock's insertion,
so that under the chip's ``set_max_delay -ignore_clock_latency`` bound it
equals the block less 1 ps. They have no hold or removal arc, because the
block's release is synchronized inside and sign-off leaves their hold out.
The model's clock pins carry the flat block's earliest and latest derated
register arrivals as their insertion (in run 18, ``clk`` 0.867 to 1.846 ns at the
slow corner). There is no model of the shift mode. The scan ports keep
their timing in the functional model, but in operation the chip holds
``test_mode`` and ``scan_en`` at 0 and the scan ports carry nothing.

Standalone SDCs
~~~~~~~~~~~~~~~

The standalone SDCs need no project script. There is one file for each
mode and corner, each written with only its corner loaded. Their port
delays are numbers against ``clk`` and ``ring_clk``, the budgets moved by
the derated clock arrival at the register that sign-off's budgets count
from (in release 1.x's files, for ``clk`` at the slow corner, 1.637 ns late
and 1.481 ns early).
Timed flat, each file gives the same slack on every port arc, max and
min, as the mode SDC does at its corner, within 1 ps (the largest difference
was 0.05 ps in release 1.x). Use the slow files
for setup and the fast files for hold, or both for both. They are meant for
timing the block alone or its model. At the chip level the budgets below
are what the channelizer must meet.

Pins
----

There are 177 signal pins, all on Metal2 at a pitch of 3.36 um, centred on
the die. The pin order file lists them west to east for each edge.

========== ==========================================================
Edge       Pins
========== ==========================================================
South      ``snap_*`` and ``tap_*`` in the channelizer's bit order:
           element first, then I before Q, LSB west, element 0 on the
           west half, element 1 on the east half, the sum and the
           handshake in the middle
North      ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``,
           ``ring_in_*``, ``ring_out_*``, ``test_mode``, ``scan_en``,
           ``scan_in[8:0]``, ``scan_out[8:0]``, at the spine between
           the two north banks
========== ==========================================================

The port budget at the snapshot and tap pins is 2.9 ns outside the block
for inputs and outputs, counted from the mean clock arrival at the block's
registers. At 160 MHz that leaves 3.13 ns inside the block after the
0.22 ns setup uncertainty. The channelizer's matching budget holds only if
its own port registers are balanced to the same arrival. Ring inputs and
outputs have half the ring period outside the block. The tap port has no
ready. The filter bank must load every tap beat in its 12-cycle window,
and the block's latency is 10 cycles from the accept edge.

Clocks and resets
-----------------

``clk`` (160 MHz) and ``ring_clk`` (20 MHz) are asynchronous to each
other, and the block needs no phase relation between them. Both enter on
the north edge and each has its own tree inside the block. The chip's
tree should be balanced to these mean arrivals at the block's registers,
measured by sign-off from the clock pin with a ``sg13g2_buf_4`` driving
it. The timing models' insertion spans the earliest to the latest register,
derated, and so brackets these means.

========== ============ ============ ============
Clock      Slow         Typical      Fast
========== ============ ============ ============
clk        1.609 ns     1.008 ns     0.667 ns
ring_clk   0.847 ns     0.524 ns     0.346 ns
========== ============ ============ ============

The SRAM clock pins are tapped from the clk tree about 0.5 ns ahead of the
register leaves, which the SRAMs' read path uses. The skew between
register leaves of clk is 1.090 ns at the slow corner, and it is inside
the block's own timing. The transition at the register clock pins is at
most 149.1 ps at the typical corner.

``rst_n`` and ``ring_rst_n`` may be asserted at any time, independently
and asynchronously. Each must stay low for at least two cycles of its own
clock with the clock running, and is released through a two-flop
synchronizer inside the block. The ring reset reaches the configuration
register only through a synchronizer as well, so it may also fall at a
frame strobe's edge: the register then takes the frame's whole image or
none of it. The interface specification lists what
each reset does alone and what both do together. The ring's state is
undefined after power-up until its own reset, so at power-up
``ring_rst_n`` must be applied before ``rst_n`` is released, or no
snapshot block sent until both resets have been applied.

Register ring
-------------

The block is one node of the ring. It delays frame and data by one ring
cycle each, so nodes can be chained in any number, and the host shifts 32
bits a node before each frame strobe.

Power
-----

The block's supply pins are its TopMetal1 straps, 2.2 um wide, with
``VDD`` and ``VSS`` each at a pitch of 75.6 um (22 and 23 straps), running
north-south over the full core height. The chip's TopMetal2 rails must
cross them and connect by vias at every crossing.

The requirements' 3% static drop per rail is shared between the levels:
at most 1.5% for the block, from the crossings to its cells, and the rest
for the chip's grid down to the crossings. ``make ir-feeds`` computes the
block's share with OpenROAD's grid analysis and the workload's power
(88.6 mW at the typical corner), with the supply fed only at the crossings
of a chip grid of 2.2-um TopMetal2 rails running east-west, ``VDD`` and
``VSS`` alternating, each net at the platform's pitch of 75.6 um, with one
TopVia2 at each crossing:

======================================= ========= =========
Feeds                                   VDD       VSS
======================================= ========= =========
Whole straps, for reference             0.110%    0.117%
Rails at 75.6 um per net                0.174%    0.159%
Rails at 151.2 um per net               0.229%    0.199%
======================================= ========= =========

At 75.6 um the block takes at most 0.174% and leaves 2.8% per rail to the
chip's grid, and a grid at twice that pitch adds about 0.06 point.
Sign-off's own IR check is fed at the same 75.6-um crossings
(signoff/hatysa_eq.feeds.toml) and reads 0.11% with ideal feeds and its
own power figure. Current density at the
feeds is not checked. The first rails are assumed 13.6 um above the
block's south edge, as the platform places them. A chip grid on other
positions or at another pitch should be checked with ``make ir-feeds``,
whose feed file is written from the database's straps.

Power at the typical corner from the workload's gate-level activity
(``make power-ratio``) is 88.6 mW, 31.6 mW of it in the four SRAMs. The
standard cells alone draw 57.0 mW. Their idle power is 7.2% of that, and
with eight elements masked 60.1%, both at the typical corner. Sign-off's
own workload figure is 75.4 mW, with 25.2 mW in the SRAMs and 12.0 mW in
the clock network from its own activity. The SRAM figures rest on the
memory's Liberty power tables and are estimates.

Metal fill and density
----------------------

The LEF obstructs Metal1 to Metal5 over the whole die, so the chip's fill
tools treat the block as full, and the block carries its own fill on those
layers. The fill stage runs OpenROAD's ``density_fill`` over the core with
the platform's fill rules, taken on Metal1 to Metal5 only and with smaller
shapes on Metal2 to Metal4, so the fill stays at least 10 um clear of the
die edge and the pins. The kit's density deck (800 um windows at a 400 um
step) then gives these figures on the filled GDS of release 1.3. The window
figures are the lowest and highest window of each layer
(``make density-windows``), and the global ones the kit's density deck's
(run 24):

============= ================== ============ ============ ======
Rule          Limit              Figure       Owner        Result
============= ================== ============ ============ ======
AFil.g2, g3   Activ window       32.9 to 34.7 block        pass
              25% to 65%
M1Fil.h, k    window 25% to 75%  28.4 to 29.6 block        pass
M2Fil.h, k    window 25% to 75%  26.7 to 29.2 block        pass
M3Fil.h, k    window 25% to 75%  26.0 to 28.6 block        pass
M4Fil.h, k    window 25% to 75%  26.3 to 28.1 block        pass
M5Fil.h, k    window 25% to 75%  28.6 to 31.3 block        pass
AFil.g        global Activ 35%   32.8         chip         fail
AFil.g1       global Activ 55%   32.8         chip         pass
GFil.g        global GatPoly 15% 21.2         chip         pass
M1.j          global 35%         29.6         chip         fail
M2.j to M5.j  global 35%         29.2, 29.2,  chip         fail
                                 29.4, 31.1
M1.k to M5.k  global 60%         as above     chip         pass
TM1.c         global 25%         5.6          chip         fail
TM2.c         global 25%         0.0          chip         fail
============= ================== ============ ============ ======

The kit's deck has no window rule on GatPoly, only the global minimum.
The global rules and the TopMetal rules are the chip's, since they count
over the whole die. The block's share is below the global minimum on
Activ and Metal1 to Metal5, so the chip's fill outside the block must be
denser to meet them. Sign-off's release run leaves density out for that
reason, and the density run is recorded in runs/13_fill_and_density.rst.
On the final layout the thinnest window margin is 0.63 point. The kit's
density deck itself, run on release 1.3's layout, flags no window rule.

The fill is in the database and the GDS that sign-off judged. OpenRCX does
not extract it, so sign-off's timing leaves it out. Extracted as a grounded
net, which bounds floating fill from above (``make fill-bound``), it takes
the worst setup slack from +0.062 to -0.015 ns, so the real slack with
floating fill lies between the two, and hold at the fast corner from
+0.012 to +0.008 ns. The negative bound is listed as open.

Spare cells and metal-only changes
----------------------------------

The block carries 53 clusters of spare cells, one in each tile of a grid
over its registers, so that a late fix can be made in Metal1 to Metal5 and
their vias alone. Every cluster holds scan flops, the common logic gates,
a clock gate, a strong buffer, a tie-high cell and two antenna diodes, with
every input tied low by the cluster's own tie cells and every output open.
The spares are named ``spare_cNN_KIND_I`` in the netlists and the views.
They have no clock, lie on no scan chain and only leak. They appear in
the netlists as cells with tied inputs and open outputs, and the chip
needs to do nothing for them.

A metal-only change to the block is made by the block's own ECO flow on
its routed database and comes back as a new GDS, LEF, netlists and timing
views. The LEF's pins, the outline and TopMetal1 and TopMetal2 stay as
they are, so the chip's floorplan, grid and routing over the block are not
affected. Release 1.4's saturation flag was made this way on release 1.3's
layout. From release 2.0 the flag is part of the RTL, and the clusters stay
free for later changes. The block's plan describes the clusters and the
clock slots kept for them, and the ECO folder's README the procedure.

Routing over the block
----------------------

The chip must not route on Metal1 to Metal5 over the block, which the LEF
obstructs. On TopMetal1 the block has only its straps, which the LEF gives
as pins, so the chip may route TopMetal1 between them at the layer's
spacing. TopMetal2 over the block is the chip's, for its supply rails and
for signals that cross the block. No keep-out beyond the die edge is
needed.

SRAMs
-----

The four 256x64 SRAMs sit inside the block, and none of their pins reach
the block's boundary. Their BIST ports are tied inactive and their
``A_DLY`` pins tied to 1, as the memory's datasheet asks. The chip needs to
tie nothing for them, and the memories are not tested by BIST in this
block.

Scan
----

There are nine chains, stitched by location after placement:

======== =============== ================ ========================
Chain    Input           Output           Registers
======== =============== ================ ========================
0 to 7   ``scan_in[n]``  ``scan_out[n]``  663 each, on ``clk``
8        ``scan_in[8]``  ``scan_out[8]``  106, on ``ring_clk``
======== =============== ================ ========================

Shift runs at 25 MHz on both clocks, with ``test_mode`` held at 1.
``test_mode`` also bypasses both reset synchronizers (not the ring reset's
clear synchronizer), so that the tester
controls the resets directly. ``scan_en`` is 1 in shift cycles and 0 in
capture cycles. It is timed in the shift mode like the scan ports, with
half the shift period (20 ns) outside the block, counted from the mean
``clk`` arrival, and that budget covers its loads on both clocks. Capture
at speed is not constrained in this release.
