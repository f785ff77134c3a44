Ring reset at a frame strobe, and the layout of 2.0 (run 42)
=============================================================

Run 42 is the layout of the RTL in which the ring reset no longer reaches
the configuration image asynchronously. The block was laid out again from
synthesis with the flow of run 41, and the global-route stage needed one
change on the way.

The fault
---------

The ring node cleared its shift register with its synchronized reset, which
asserts at once, and gated the configuration register's clock and the image
flag with the same reset. The configuration register takes the shift
register on the frame strobe's ``ring_clk`` edge. A ring reset that fell
near that edge could therefore reach the register's D pins or its gate's
enable inside their setup or hold window, and the register could take part
of the frame and part zeros. The image flag had toggled already, so the
core copied the word, and a running engine kept it. The functional SDC cut
the path with a false path for hold from ``ring_rst_n``, and zero-delay
simulation has no window, so nothing showed it. The specification had
forbidden a ring reset within one ring cycle after a strobe instead.

Now ``ring_rst_n`` enters a two-flop synchronizer without a reset
(``u_ring_node.u_clear_sync``). Its output clears the shift register and
the image-loaded flag synchronously and holds off the enables of the
configuration gate and the image flag. The request synchronizer lost its
reset, since the image-loaded flag qualifies it. The output flops, the
ready flag and the status path keep the asynchronous reset, since none of
them feeds the image. A strobe on the first two ring edges of a reset still
loads, whole, and the release timing is unchanged.

Tests
-----

``make ring-reset-race`` synthesizes the RTL with the flow's own script and
times every path from ``ring_rst_n`` to the 32 image registers, the
configuration gate's enable and the image flag at the slow and fast
corners, with the clear-to-output arcs enabled and the two exceptions on
``ring_rst_n`` taken out. It sweeps the input delay over the 50 ns ring
period. On the mended RTL no path reaches those 34 pins, and the reset
reaches the new synchronizer's first flop. On the RTL of 52a0ddc
(``make ring-reset-race-fails``) every one of the 34 pins is reached:

=========== ================= ==================== ===================================
Corner      Hold / setup (ns) Worst endpoint       Window before a ring edge
=========== ================= ==================== ===================================
slow        1.962 / 46.231    ``image_toggle`` D   3.769 to 1.962 ns
fast        0.794 / 48.303    ``image_toggle`` D   1.697 to 0.794 ns
=========== ================= ==================== ===================================

The synthesized netlist fails on setup, for a reset that falls shortly
before an edge, not on hold. Its node reset is a 69-load net that takes
1.26 ns at the slow corner, so nothing arrives sooner than 0.8 ns after the
fall. After placement the net is buffered and the tree adds latency, so the
window moves, but it cannot close while a path exists. The check was run on
the synthesized netlists only.

The order bench resets the ring at every ``clk`` cycle from 8 before to 10
after the clk edge nearest the strobe's ring edge, 0.1 ns before and after
each edge, and around the ring edges up to 24 cycles before the strobe,
with four clock phases each (184 runs). The running engine gets image B
(shift 10, step 3, integration 2) over image A (shift 9, step 1,
integration 1), so a mix of the two shows in the taps. Every run passes,
and every one of them fails on a core that withdraws a running engine's
image (``make order-bench-ring-fails``).

Global route
------------

The new netlist has 28,792 cells at synthesis (28,773 in run 41) and starts
the core at 54.4%. The tree stage read -0.286 ns. Global route repaired to
-0.504 ns with no overflow, and then its antenna repair stopped inside the
router:

::

    [INFO GRT-0012] Found 78 antenna violations.
    [INFO GRT-0302] Inserted 44 jumpers for 42 nets.
    [INFO GRT-0012] Found 36 antenna violations.
    [INFO GRT-0015] Inserted 49 diodes.
    [ERROR GRT-0183] Net net8773: heap underflow during 3D maze routing.

``net8773`` is a two-load net of a placement buffer, and no layer had any
overflow. Catching the error and routing the block again from scratch
stopped as well (``GRT-0187``, a node shift in the 3D maze router), so the
router's state does not survive the first error. The stage now repairs
antennas with jumpers only. The 36 that remained went to the route stage,
whose loop gave 46 diodes to 37 nets on the detailed routes and 3 more in a
second round, after which none remained.

Stages
------

=============================== ============ ============ ============
Stage (slow setup, worst hold)  Run 41       Run 42       Note
=============================== ============ ============ ============
Clock tree                      -0.283 ns    -0.286 ns
Global route, repaired          -0.406 ns    -0.504 ns    no overflow
Routed, before the ECO stage    -0.158 ns    -0.136 ns    hold -0.049 ns (fast)
ECO stage                       +0.073 ns    +0.061 ns    hold +0.012 ns (fast)
Final, ``func`` mode            +0.073 ns    +0.062 ns    hold +0.013 ns (fast)
=============================== ============ ============ ============

The ECO stage sized 14 slow clock buffers, 476 slow buffers and 323 reset
tree buffers, repaired setup on two endpoints by one resize and hold with
38 buffers, and needed three antenna rounds (12, 2 and 0 nets). The flow's
own timing with the test inputs free reads -0.005 ns of hold at the fast
corner, on a path that neither sign-off mode has, since each holds
``test_mode`` by case analysis.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at 599bd4d ended in
SIGNOFF FAIL at ``hatysa_eq`` with 27 checks passed. The locked bench,
revised for the masked elements' zero words, passes all eleven runs on the
RTL and on both netlists, and coverage (100% of lines, 99.4% of branches)
and mutants (29 of 30, 19 of 20 control) were measured again. Two checks
failed:

::

    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 1 of 41359 loaded nets have no or partial
            parasitics (unrouted or open?): spare_c14_tielo_6_net
    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
            _21698_/Y 304.8 fF (at most 300)

``_21698_`` is an ``inv_1`` on ``bank_write_data[102]`` whose three loads,
``held_data[38]`` of banks 1 and 3 and ``tap_elem1_q[6]``, lie up to 390 um
apart. It was not over its limit before the ECO stage. The stage's own
report after its changes and reroute lists it at 0.30 pF (-0.00), and the
stage saves its database without repairing or stopping on that report.
With the fill extracted as ground the driver reads 0.32 pF.

The tie net's extracted network has two parts: the tie cell with the
cluster's clock gate, buffer and one inverter, and the A pin of
``spare_c14_inv_0`` with the three inputs of ``spare_c14_oai21_0``. LVS
passes, so the layout joins them, most likely through the inverter's pin
shape, where the router left one wire and began the next. That was read
from sign-off's SPEF and not traced further in the layout.

Both failures stand in ``signoff/pending`` with the fill bound, which reads
-0.015 ns (+0.017 ns on run 41). The remedy for the first is an ECO stage
that repairs and routes again while its closing report lists a driver over
its limit, or a scripted ECO on this database, and for the second a
reroute of that net. Neither was made, since the layout would have to be
signed off again.

Two of sign-off's mutants survive, and neither can be caught at the ports,
by reasoning that was not proved. Leaving the second stage of the core's
ring-ready synchronizer without a reset changes it only until the first
clk edge of a core reset, after which it takes the first stage's 0, and a
reset lasts at least two edges while the core holds its image in reset.
Inverting ``image_change`` in ``image_copied`` sets the restart flag one
edge late after an image with ``start`` = 0, and also while the pending
image is all zero after a core reset; the flag acts only once an image with
``start`` = 1 arrives, and with the engine stopped that begins a start
block either way.

================================ ============ ============
Figure                           Run 41       Run 42
================================ ============ ============
Setup ``func``, ``shift`` (ns)   +0.073       +0.062
                                 +1.984       +1.845
Hold, fast (ns)                  +0.028       +0.012
Mean ``clk`` arrival, slow (ns)  1.566        1.609
Skew between clk leaves (ns)     0.833        1.090
Port-register skew, slow (ns)    0.449        0.492
Clock transition, typical (ps)   141.9        149.1
Standard cells, full load (mW)   56.66        57.02
Idle, eight masked               7.0%, 60.1%  7.2%, 60.1%
IR at the feeds, VDD, VSS        0.173%,      0.174%,
                                 0.148%       0.159%
Spares                           3.32%,       3.27%,
                                 127.5 um     125.3 um
Density, thinnest window         0.64 point   0.63 point
Fill bound (ns)                  +0.017       -0.015
================================ ============ ============

The skew and the transition moved against run 41 with a tree built on a
different placement, and the leaves were not traced.

The drill was picked again on run 42's netlist (``make drill-patch``). Its
build passed, and its sign-off passed the frozen table and failed the same
two checks as the base. Its record (``make eco-record ECO=drill``) agrees
with sign-off on clk (+0.060 ns) and differs on ring_clk, as listed, and
reads a fill bound of -0.016 ns. ``make eco-fails`` stopped at its case
long_net as on run 40's base. The other parts of ``make signoff`` passed,
among them the order bench (1,304 runs), the ring reset's timing check and
its failing case, the lane's own bench, the 28 saturation mutants, scan
shift, the power ratios, IR at the chip's feeds, density and the spare
report (runs/signoff_run42_parts.txt).
