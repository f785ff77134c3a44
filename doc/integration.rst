Integration notes
=================

These notes are for the team that places ``hatysa_eq`` in the receive
ASIC. The block abuts the channelizer on its south edge and joins the
register ring and the clock and reset network on its north edge.

Views
-----

The hand-off set below is planned from the final database. In this
release the Makefile writes the GDS (``make gds``) and the sign-off run
writes the netlist and the SPEF; LEF, Liberty and the power report are not
yet written.

=================== ======================================================
View                Content
=================== ======================================================
GDS                 the block's layout, streamed by KLayout
LEF                 abstract with pins on Metal2 to Metal5 and supply pins
                    on TopMetal1
Liberty             timing models at the slow (1.08 V, 125 C) and fast
                    (1.32 V, -40 C) corners, each written in a session of
                    its own
Netlist             the final Verilog netlist with scan
SPEF                parasitics at the slow and fast corners
SDC                 the constraints of both modes, ``func`` and ``shift``
Pin order           ``flow/hatysa_eq/pin_order.cfg``
Power report        standard-cell power of the workload, idle and
                    half-masked runs
=================== ======================================================

Clocks and resets
-----------------

``clk`` (137.5 MHz) and ``ring_clk`` (20 MHz) are asynchronous to each
other, and the block needs no phase relation between them. Both enter on
the north edge. In scan shift both run at 25 MHz, with ``test_mode`` and
``scan_en`` at 1.

``rst_n`` and ``ring_rst_n`` may be asserted at any time, independently.
Each must stay low for at least two cycles of its own clock, with the clock
running. The interface specification lists what each does alone.

Channelizer interface
---------------------

The snapshot and tap pins sit on the south edge in the channelizer's bit
order, element first, then I before Q, LSB west, with element 0 on the
west half, element 1 on the east half and the sum and handshake in the
middle. The timing budget at these pins is 2.9 ns outside the block for
inputs and outputs, counted from the mean clock arrival at the block's
registers. The channelizer's matching budget therefore holds only if its
own port registers are balanced to the same clock arrival.

The tap port has no ready. The filter bank must load every tap beat in
its 12-cycle window, and the block's latency is 10 cycles from the accept
edge.

Register ring
-------------

The block is one node of the ring. It delays frame and data by one ring
cycle each, so nodes can be chained in any number, and the host shifts 32
bits a node before each frame strobe. Ring inputs and outputs have half
the ring period outside the block.

Power
-----

The block's supply pins are its TopMetal1 straps, running north-south over
the full core height. The chip's TopMetal2 rails must cross them and
connect by vias at each crossing, which are the feed points that the
static IR drop of the block was computed for. TopMetal2 is not used inside
the block. The static drop inside the block is budgeted at 3% per rail,
and the chip's own grid drop adds to it.

The SRAMs' BIST ports are tied inactive inside the block, and their
``A_DLY`` pins are tied to 1 as the memory's datasheet asks. The memories
are not tested by BIST in this block.

Scan
----

There are nine chains: ``scan_in[7:0]`` to ``scan_out[7:0]`` on ``clk``
and ``scan_in[8]`` to ``scan_out[8]`` on ``ring_clk``. Shift runs at 25 MHz.
Capture is not constrained in this release.
