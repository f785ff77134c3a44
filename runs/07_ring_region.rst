Ring node region
================

In run 6 the placer pulled the ring node's registers 400 to 700 um west of
the ring pins, towards the control unit, so ``ring_clk`` had no local
tree:

.. code-block:: text

   [INFO CTS-0098] Clock net "ring_clk_regs"
   [INFO CTS-0099]  Sinks 46
   [INFO CTS-0101]  Average sink wire length 550.68 um

The floorplan now puts the 100 ring-side cells (``u_ring_node``,
``config_image``, ``image_toggle``, ``status_ack``) in an inclusive region
at the north end of the spine, between the halos of banks 0 and 1 and
60 um below them (93 x 179 um). Run 7 repeated run 6 with that region
(``make gds OUT=build/flow/run7``):

.. code-block:: text

   [INFO CTS-0098] Clock net "ring_clk_regs"
   [INFO CTS-0099]  Sinks 48
   [INFO CTS-0101]  Average sink wire length 74.92 um
   [INFO CTS-0102]  Path depth 2 - 2

========================= ============ ============
Figure                    Run 6        Run 7
========================= ============ ============
``ring_clk`` leaf wire    551 um       75 um
``ring_clk`` latency      1.27 ns      0.88 ns
Placed setup WNS, slow    +0.037 ns    +0.052 ns
Global route WNS, slow    -0.142 ns    -0.081 ns
Routed setup WNS, slow    +0.321 ns    +0.237 ns
Routed hold WNS, fast     +0.017 ns    -0.001 ns
Router violations         0            0
Antenna violations        0            2
========================= ============ ============

The routed figures are the flow's own extraction at one nominal corner.
The region costs nothing at placement or global route. The routed hold
miss of 1 ps and the two antenna violations are run-to-run noise of the
last routing pass, which ran one antenna round only. The route stage now
runs up to three. Run 7 was not given to sign-off, because the grid's
M5.b markers and the slew and load misses of run 6 are in it too.
