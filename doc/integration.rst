Integration notes
=================

These notes are for the team that places ``hatysa_eq`` in the receive
ASIC. The block is a hard macro of 1,722.24 x 1,088.64 um on IHP SG13G2.
It abuts the channelizer on its south edge and joins the register ring and
the clock and reset network on its north edge. Figures below come from the
final database and its sign-off run, named in the README.

Views
-----

``make views`` writes every view from the final database into
build/views and reads each one back, so that a broken view stops make.
``make views-fails`` shows each readback refusing a damaged copy. The
views are not kept in the repository, except the pin order.

======================= ======================================================
View                    Content
======================= ======================================================
hatysa_eq.gds           the block with filler cells (no metal fill), the GDS
                        that sign-off judged
hatysa_eq.lef           abstract: die outline, signal pins on Metal2 at the
                        north and south edges, obstructions on Metal1 to
                        Metal5 over the whole die except at the pins, the
                        TopMetal1 straps as ``VDD`` and ``VSS`` pins, nothing
                        on TopMetal2
hatysa_eq_slow.lib      timing model at 1.08 V, 125 C with max RC
hatysa_eq_fast.lib      timing model at 1.32 V, -40 C with min RC
hatysa_eq.v             routed netlist without supply pins
hatysa_eq.pg.v          routed netlist with supply pins and fill
hatysa_eq.max.spef      parasitics with capacitance x 1.12 (slow corner)
hatysa_eq.min.spef      parasitics with capacitance x 0.88 (fast corner)
hatysa_eq.func.sdc      functional mode, standalone
hatysa_eq.shift.sdc     scan shift mode, standalone
hatysa_eq.pin_order.cfg pin order, equal to ``flow/hatysa_eq/pin_order.cfg``
hatysa_eq.power.rpt     power by group at the typical and slow corners
======================= ======================================================

Each timing model is written in an OpenROAD session with only its own
corner loaded, from an SDC without a driving cell, with the functional
mode's case analysis (``test_mode`` and ``scan_en`` at 0). It carries its
corner's operating conditions, the supplies as ``pg_pin`` groups and the
die area. There is no model of the shift mode. The scan ports keep their
timing in the functional model, but in operation the chip holds
``test_mode`` and ``scan_en`` at 0 and the scan ports carry nothing. The
resets have a setup arc to the clock and no removal arc, because their
release is synchronized inside the block. The chip only has to meet their
minimum length. The readback times every port from the model and
from the flat block and requires them to agree within 5% of the clock
period. On the final database the largest difference was an input setup
slack 0.24 ns larger in the model at the slow corner, because
``write_timing_model`` leaves the 5% derate out of its setup and hold
arcs. Output arcs agreed within 0.09 ns on run 8's views. On the worst
input path (``snap_first`` into the status registers) the model with the
standalone SDC reads +0.425 ns where sign-off reads +0.075 ns: 0.24 ns is
the missing derate and about 0.11 ns the fixed clock arrival of the
standalone SDC. The chip should therefore keep 0.4 ns of margin on the
block's input setup and hold when it times from the models, or time the
block flat with the netlist and SPEF.

The standalone SDCs need no project script. Their port delays are numbers
against ``clk`` and ``ring_clk``: a maximum delay counts from the mean
clock arrival at the registers at the slow corner, and a minimum delay
from the arrival at the fast corner, where each check binds. Hold with
these SDCs is therefore meaningful only at the fast corner: at the slow
corner the input hold checks read up to 0.73 ns pessimistic, because the
minimum delays are too large there. They are meant for timing the block
alone. At the chip level the budgets below are
what the channelizer must meet.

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
registers. The channelizer's matching budget holds only if its own port
registers are balanced to the same arrival. Ring inputs and outputs have
half the ring period outside the block. The tap port has no ready. The
filter bank must load every tap beat in its 12-cycle window, and the
block's latency is 10 cycles from the accept edge.

Clocks and resets
-----------------

``clk`` (137.5 MHz) and ``ring_clk`` (20 MHz) are asynchronous to each
other, and the block needs no phase relation between them. Both enter on
the north edge and each has its own tree inside the block. The chip's
tree should be balanced to these mean arrivals at the block's registers,
measured by sign-off from the clock pin with a ``sg13g2_buf_4`` driving
it (the timing models, written without a driving cell, give about
0.25 ns less at the slow corner):

========== ============ ============ ============
Clock      Slow         Typical      Fast
========== ============ ============ ============
clk        2.241 ns     1.427 ns     0.975 ns
ring_clk   0.933 ns     0.591 ns     0.395 ns
========== ============ ============ ============

The SRAM clock pins are tapped from the clk tree about 0.5 ns ahead of the
register leaves, which the SRAMs' read path uses. The skew between
register leaves of clk is 0.52 ns at the slow corner, most of it between
the gated and the free branches, and it is inside the block's own timing.

``rst_n`` and ``ring_rst_n`` may be asserted at any time, independently
and asynchronously. Each must stay low for at least two cycles of its own
clock with the clock running, and is released through a two-flop
synchronizer inside the block. The interface specification lists what
each reset does alone.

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
cross them and connect by vias at every crossing. Sign-off computed the
block's static drop with the supply fed along the whole length of every
strap and measured 0.13% with the workload's power. Fed only at the
crossings, the drop along the straps adds to that, and the chip's own grid
drop comes on top. The 3% limit covers the block and the chip's grid
together, so the chip should compute the drop to the block's cells with
its own feeds.

Power at the typical corner from the workload's gate-level activity is
about 92 mW, 27 mW of it in the four SRAMs and 30 mW in the clock tree
(the power report). The standard cells alone draw 65 mW. Their idle power
is 9% of that, and with eight elements masked 64% (64.1% at the slow
corner). Sign-off's own workload figure is 81 mW, with the SRAMs' power
from its own activity. The SRAM figures rest on the memory's Liberty power
tables and are estimates.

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
0 to 7   ``scan_in[n]``  ``scan_out[n]``  658 each, on ``clk``
8        ``scan_in[8]``  ``scan_out[8]``  100, on ``ring_clk``
======== =============== ================ ========================

Shift runs at 25 MHz on both clocks, with ``test_mode`` and ``scan_en``
held at 1. ``test_mode`` also bypasses both reset synchronizers, so that the
tester controls the resets directly. Capture at speed is not constrained
in this release.
