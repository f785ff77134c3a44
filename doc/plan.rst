Hatysa-EQ implementation plan
=============================

Hatysa-EQ is the blind element equalizer of a 16-element Ku-band receive
array. For every element and frequency bin it keeps one complex tap, and it
adapts the taps from the snapshots that the channelizer streams to it. We
harden it flat as one level, ``hatysa_eq``, on IHP SG13G2 at 160 MHz
(6.25 ns), with four single-port 256 x 64 SRAMs
(RM_IHPSG13_1P_256x64_c2_bm_bist). This document is the specification of
the structure, the clocks and the floorplan. What is seen at the ports and
registers is specified in the interface specification, and the review
findings that shaped both are in the design review table.

Release 2.0 is the 160 MHz grade of release 1.4 (137.5 MHz, 7.27 ns) and
replaces it at the chip without change. It keeps 1.4's outline, pins and
pin order, routing layers and TopMetal1 grid, and every port behaves as in
1.4, cycle for cycle, including the tap latency of 10 cycles and the
saturation flag of status bit 9. The targets other than the clock are
1.4's.

Data flow
---------

A snapshot block is 64 bins of 16 elements, sent bin-major as 512 beats of
two elements each. Lane 0 always takes the even element of a beat and lane 1
the odd one. Element e is stored in bank e mod 4, so lane 0 only touches
banks 0 and 2 and lane 1 only banks 1 and 3, and within a lane the bank
alternates from one beat to the next. A single-port bank can therefore read
on one cycle and write on another without ever refusing a beat.

Each lane runs the same fixed pipeline for every beat, with or without an
update. Edge n is the rising clock edge n cycles after the accept edge.

===== ===================================================== ===============
Edge  Step                                                  Placed at
===== ===================================================== ===============
0     port registers capture the beat and its control       port strip
1     bank latches the read address; lane registers x, s    bank, lane
      and the control; x is Booth-encoded
2     read word (tap w, cross-spectrum c) captured beside   bank edge
      the bank
3     conj(w) x, partial products compressed together with  lane
      s into carry-save form
4     carry-propagate add, residual r (18 bits)             lane
5     x conj(r), compressed to carry-save form              lane
6     carry-propagate add, product p (31 bits)              lane
7     shift, round half up, saturate to 16 bits             lane
8     c' = sat(c + p); e_b of the beat's bin is captured    lane
9     tap update on an update block; write word and tap     lane, bank
      registered, the tap half as two 17-bit values
10    tap half clamped to 16 bits after the write-word      bank, port strip
      register; memory write; tap port registers
===== ===================================================== ===============

A beat's taps are on the tap port after edge 10, two cycles inside the
12-cycle bound that the filter bank's tap-load window sets. The two spare
cycles are timing reserve. We spend one only if a stage cannot close after
placement.

The write lands nine cycles after its read. With beats back to back, a
bank's reads fall on edges of one parity and its writes on the other. A gap
of odd length in the input can put a write of a bank on the same edge as a
read of it. The bank port then keeps the write in its own register for one
cycle. Reads of one bank are at least two cycles apart, and so are writes,
so one cycle of delay is always enough and the read keeps its fixed place
in the pipeline.

The sum is the same on all eight beats of a bin, so its port register loads
only on a bin's first beat. The beam-power unit takes it from there,
squares it and updates the bin's 24-bit average in a 64-entry register
array, one clock gate per entry. From the new average it writes the bin's
5-bit exponent into a second array, about four cycles after the bin's first
beat. The lanes read the exponent at edge 8, so every beat of the bin sees
the new value.

Beside the data, each lane carries a control pipeline with the beat's
mask bit, element, bin and block flags (start, update). It is enabled by
beat valid and never by the mask, so a masked beat still carries its
control to the end, where the tap port frames its output on it and, on
start and update blocks, its zero word is written. Element and bin are
clocked only for beats that write or send a tap. Every
beat also carries the configuration it was accepted under (shift and step)
and its first-block flag, so a configuration that changes at a block
boundary never reaches a beat of an earlier block. Only an unmasked
beat uses those, so they ride in the data stages, which hold on a masked
beat. For the same reason the read mux in front of the first complex
multiply is selected by a data register, so that a masked beat changes
neither of the multiplier's operands. Both lanes carry the same control
pipeline, since each writes its masked elements' zero words. The power
account of release 1.1 (run 15) gives the reason for each of these: the
control clocks and the first multiply were where masked beats still spent
power.

Arithmetic units
~~~~~~~~~~~~~~~~

Both complex multiplies use radix-4 modified Booth recoding of x (12 bits,
six digits) with the multiplicand w (16 bits) or r (18 bits), following
"An Energy-Efficient 32-bit Multiplier Architecture in 90-nm CMOS",
section 1.4 for the recoding and section 5.2.2 for the sign extension of
the partial-product rows. The two real products of each output component
and, for the first multiply, the sum shifted by 14 places are reduced
together by a tree of 3:2 compressors (sections 1.7 and 3.2.4 of the same
document) to one carry-save pair. The carry-propagate add is the next
stage, a ``hatysa_carry_add`` of 31 bits for each component. Keeping the
add out of the compression stage leaves each multiply stage at about 3 ns
at the slow corner, against about 4.5 ns available at 6.25 ns.

The beam-power unit squares the sum in parts. Each component is split into
a signed high byte and an unsigned low byte, and the partial squares are
``hatysa_multiply`` instances at their true widths (8 x 8, 8 x 9 and
9 x 9). Written as plain products, casts had widened them to 17 x 17 and
18 x 18. The average update P + (q - P) / 8 is written as one three-input
sum, (q + 8P - P) / 8, in ``hatysa_average_update``. The numerator is
never negative, so the shift rounds down as the interface specification
asks, and the subtract, shift and add no longer run in series.

Synthesis maps the arithmetic modules one at a time. The flow reads the RTL
with its hierarchy kept, marks the modules listed as ``arithmetic_modules``
in the block's setup (the carry-propagate add, the accumulator, the product
scale, the tap update, the complex multiplier, the multiply and the average
update) to be kept through ABC, and flattens the block after mapping. ABC
maps a netlist for the delay of its deepest path and then recovers area on
every shorter one. Mapped flat, the adders fell short of the block's
deepest path, and ABC left them as ripple chains. In the trial at 6.25 ns
(run 34) the product add of edge 6 took 22 AOI and OAI levels for 31 bits.
In a module of its own each adder is the deepest path and gets the fastest
structure that ABC finds. With this section's changes and the next, the
synthesized netlist takes 538,019 um2 of cells against the trial's
510,863 um2.

Tap update and clamp
~~~~~~~~~~~~~~~~~~~~

The tap update of edge 9 was release 1.4's worst path, lane 0's tap update
into ``bank_write_data`` (+0.370 ns at 7.27 ns), and the saturation flag's
tap test reads the same sum. In 2.0 the tap update leaves its 17-bit sum
unclamped. The write-word register holds the tap half as two
17-bit values (``write_tap_i_9`` and ``write_tap_q_9``), and the clamp to
16 bits sits between that register and both the bank's write data and the
tap port, where the bank's data input had about 2 ns of slack. A start
block's unity tap and a kept tap are sign-extended into the register and
never clamp. Only the sum comes late, so it meets the other choices in the
last level of the write select (``take_sum``). The tap test still reads the
unclamped sum before edge 9, so the flag's edges are those of 1.4.

Configuration and control
-------------------------

The register ring runs on ``ring_clk`` at 20 MHz, asynchronous to ``clk``.
The ring node in the block is a 32-bit shift register with a configuration
register behind it and one output flop on each of data and frame. The
configuration reaches the core as a qualified crossing. A flag that toggles
with each new image is synchronized into ``clk`` by two flops, and the core
then copies the image, which holds still until the next frame, into its
pending register. After a core reset the core holds a request level high
until it has an image, and the ring answers by toggling the flag again if
it holds an image loaded since its own last reset. The core reset also
clears the flag, and a synchronizer on ``ring_clk`` releases it, so both
ends of the flag start from 0 whatever state they powered up in. The
ring's reset state crosses to the core through one more synchronizer, and
while the ring is in reset the core clears the pending image of an engine
that is not running. Inside the node the ring reset reaches the shift
register and the image's load only through a two-flop synchronizer, as a
synchronous clear, so a reset at a frame strobe's edge cannot leave the
configuration register half loaded. Status goes back the same way as the
image, with a toggle and an acknowledge.

The core applies the pending image only at a block's first beat, and only
at the boundaries that the interface specification lists. Every beat then
carries what it was accepted under. This is what keeps the accumulators
consistent while a frame can arrive at any time.

Clocks
------

========== ========= ================= =====================================
Clock      Period    Mode              Source
========== ========= ================= =====================================
clk        6.25 ns   func              port ``clk``, north edge of the spine
ring_clk   50 ns     func              port ``ring_clk``, north edge
clk        40 ns     shift             port ``clk``
ring_clk   40 ns     shift             port ``ring_clk``
========== ========= ================= =====================================

The two clocks are asynchronous. Every path between them goes through a
two-flop synchronizer or a register that a synchronized flag qualifies,
and is bounded by a maximum delay of one core period (6.25 ns) so that the
image and status words settle well before they are sampled. The resets
have the same bound.

``clk`` enters at the north end of the spine. There is one clock gate per
lane stage group, bank port, port register group and beam-power entry, so
that little of the tree toggles while the engine is idle. The tree is built
in two parts by the block's clock script (flow/hatysa_eq/clock.tcl).

Each gate gets a branch of its own first. Its registers are split by
place, along the longer side each time, into leaves of at most eight
(Liberty's fanout limit holds on clock nets too), and the leaves into
groups of at most eight, up to one root buffer. A gate with more than 64
registers would need a third level, so it is split into copies on the same
enable, each with up to 64 registers by place, and every gated branch has
the same two buffer levels below its gate. The gate sits beside its
branch's root, at the centre of its registers, which is where the branch
starts. A buffer whose centre falls on a bank goes to the member nearest to
that centre, so that the legalizer doesn't carry it off. The 86 ungated
registers of ``clk`` and the 43 of ``ring_clk`` hang in the same way from
buffers that stand where a gate would, so their branches have as many
stages as a gated one. The ungated registers are scattered over the block, so
their leaves are also held to 200 um across, and each stand-in takes no
more registers than eight such leaves hold, which keeps its branch at two
levels. Without that bound they shared leaves up to 800 um wide, one of
which read 161 ps of clock transition (run 21). The tree builder then
makes only the trunk, from the port to the 167 gates and the stand-ins, with buf_16 and a buffer about
every 300 um, and no delay buffers or dummy loads are left in the tree.

Buffers are sized by their load for a transition of about 0.18 ns at the
slow corner, about 0.12 ns at the typical corner, under sign-off's
0.15 ns at the register pins. The routed wire comes out longer than this
estimate in places, and run 18 reads up to 142 ps. That gives up to 100 fF for
buf_4, 200 fF for buf_8 and 400 fF for buf_16, with the wire taken at
0.17 fF/um on Metal3 to Metal5. A leaf of eight registers is 23 fF of pins,
which leaves about 75 fF, some 400 um of wire, so a leaf of eight within
about 150 um stays a buf_4. The trunk's last level, which feeds the gates,
is sized the same way but not below buf_8. Clock nets route on Metal3 to
Metal5, where the wire has a quarter of Metal2's resistance, with no
non-default rule, since every clock pin meets the transition limit with
default width.

The SRAM clock pins are taken off the trunk ahead of the register leaves,
so that they are clocked about 0.5 ns before the registers. The early clock
gives the read path (5.2 to 5.5 ns access at the slow corner) more room,
and it covers most of the SRAM's input hold requirement without delay
chains. ``ring_clk`` has a small tree of its own at the north end of the
spine.

Skew
~~~~

The tree of 1.x had 0.52 ns of skew between its ``clk`` register leaves at
the slow corner, which is 8% of the period at 6.25 ns. Most of it lies
between the branches spread over a lane and the small ones near the trunk.
A path inside a lane sees only the difference between its own two leaves,
but a path between a lane and the central column or the port strip can see
most of the 0.52 ns, and with about 4.5 ns of lane logic there is no room
for more. We keep the tree's structure (two buffer levels under every gate) and
hold the skew between register leaves to the 1.x figure.

How far the SRAM clock runs ahead of the registers is chosen from both
sides. Whatever that advance gives the read path, the bank's address, data and enable inputs lose from their
setup, and they gain it on their hold. At 6.25 ns the read path has the
smaller setup margin of the two (+0.654 ns against +1.403 ns in the trial),
but the binding side is the inputs' hold at the fast corner, which read
+0.04 ns in run 6. The advance must therefore not shrink. It stays at about
0.4 to 0.55 ns ahead of the registers in the 2.0 runs, close to 1.x's 0.44
to 0.60 ns.

Scan
~~~~

Every register is on a scan chain. The core has eight chains on ``clk``
and the ring one on ``ring_clk``, stitched in placement order. In scan
test ``test_mode`` is 1 and bypasses both reset synchronizers (not the
ring reset's clear synchronizer). ``scan_en``
is 1 in shift cycles, where it selects the chains and opens every clock
gate through its test enable, and 0 in capture cycles.

Each SDC constrains the two test inputs in its own way:

=========== ==================================== ============================
SDC         ``scan_en``                          ``test_mode``
=========== ==================================== ============================
func        0 by case analysis                   0 by case analysis
shift       20 ns outside, against the mean      1 by case analysis
            ``clk`` arrival
flow        input delay of 6.25 - 20.0 ns on     bound of one period
            ``clk``                              (6.25 ns)
=========== ==================================== ============================

In the functional mode scan is off for the whole mode, so both inputs are
constants. In shift ``scan_en`` toggles between shift and capture cycles
and is timed as a tester input, with half the shift period outside like the
scan ports. That one delay against ``clk`` also times its loads on
``ring_clk``, since both clocks are 40 ns in shift. ``test_mode`` stays set
for the whole test and keeps its case analysis there as well.

The flow times one mode on the functional clock and releases both case
analyses, so that repair sees the scan paths. An input delay of
6.25 - 20.0 ns on ``clk`` leaves ``scan_en`` the same 20 ns inside as in
shift, and repair sizes its fanout for that budget. The nearest ``clk``
edge before a ``ring_clk`` edge is also 6.25 ns away, so the ring's loads
get the same budget. ``test_mode`` gets a zero input delay on both clocks,
which makes its endpoints constrained, and a bound of one core period in
place of the checks between the clocks. In 1.x the flow bounded
``scan_en`` by one core period as well. Sign-off held it by case analysis
in both modes and never checked that path, which is the flow's WNS of
-0.319 ns for release 1.4 in the runs table.

Floorplan
---------

The four banks are 784.48 x 118.78 um each, with all their pins on one long
edge, and block Metal1 to Metal4. They form two rows with the logic band
between them. Banks 0 and 1 sit flush with the north core edge in R0, pins
facing south. Banks 2 and 3 sit in MX above a strip of rows about 40 um
tall along the south edge, pins facing north. Each lane's logic lies in the
band between its own two banks, lane 0 west and lane 1 east. The gap
between the two banks of a row forms a spine down the middle. It holds the
clock and ring entry at the north and the path between the lanes and the
port strip at the south. A central column of the band holds the
beam-power unit, control and the clock gates. The port strip holds the
snapshot and tap port registers right above their pins.

The outline is a rectangle of 1.6:1 with its long edge south, sized from
the first synthesis at 53% starting utilization, and is fixed at RTL
freeze. Its width follows the cell area, and two banks and a spine of at
least 60 um need a core at least 1,630 um wide, that is at least 0.51 mm2
of cells at 53%. Below that the rows are staggered, each row's second bank
dropped by one bank height and a channel, so that the banks overlap in x.

========================================== ================================
Item                                       Planned
========================================== ================================
Standard cells at first synthesis          33,000 cells, about 0.60 mm2
SRAMs                                      4 x 93,181 um2 = 0.373 mm2
Core at 53% utilization                    1.84 mm2, about 1,715 x 1,072 um
Logic band                                 about 1,715 x 754 um
========================================== ================================

Pins
~~~~

All snapshot and tap pins are on the south edge in the channelizer's bit
order: element first, then I before Q, LSB west. The element-0 fields are
on the west half, the element-1 fields on the east half, and the sum and
the handshake in the middle. The pin order file of the flow lists them.
Ring, clocks and test pins are on the north edge at the spine.

Power grid
~~~~~~~~~~

Metal1 followpins feed the rows. Metal5 straps run east-west across the
band and over each bank, where they meet the banks' Metal4 supply pins
(VDD!, VDDARRAY! and VSS!). TopMetal1 straps run north-south over the full
core height and are the block's supply pins, with no ring. TopMetal2 is
left to the chip, whose TopMetal2 rails feed the block where they cross our
TopMetal1 pins. Signals route on Metal2 to Metal5. The static drop is held
to 3% per rail, shared between the levels because their drops add: at most
1.5% for the block, from the chip's crossings to its cells, and the rest
for the chip's grid. The block's share is computed with the supply fed only
at the crossings of a chip TopMetal2 grid at the platform's pitch (75.6 um
per net) and at twice that pitch.

Spare cells
~~~~~~~~~~~

Once the base masks are made, a late fix must be made in Metal1 to Metal5
and their vias alone. The layout therefore carries spare cells that such a
change can wire up. We sized them from the changes this block can expect:

=============================== ============================================
Change                          What it needs
=============================== ============================================
Sticky status bit fed from both A flop in control on a free-running or
lanes, read through the ring    control-gated clock, an OR2 for the set and
                                an AND2 with an inverter for the clear, one
                                more status bit on each side of the crossing
                                (one flop on the status gate, one on
                                ``ring_clk``), and a buffer to carry each lane's
                                flag up to 800 um to control
Changed rounding or saturation  Per bit of the word, an XOR or XNOR for the
in the product scale or the tap carry or the overflow test and a MUX2 or an
update                          AOI/OAI pair to select the limit; a few
                                NAND2 and NOR2 to combine the sign bits.
                                A 16-bit word takes the gates of several
                                clusters along the lane
Framing or mask fix in control  A few NAND2, NOR2, AOI21 and OAI21, and
                                perhaps one flop on control's enable
Port path to retime             One flop per bit beside the port strip, on
                                the port register group's gate, or on a
                                free-running clock through a spare gate
=============================== ============================================

Every cluster holds the same mix: at least two of the design's own scan
flop (sg13g2_sdfrbpq_1, which serves a register with reset and, with its
reset tied high, one without), two NAND2, two NOR2, an AND2, an OR2, an
XOR2, two XNOR2, two MUX2, an AOI21, an OAI21, two inverters, a buf_8 that
can drive across a lane, a clock gate (sg13g2_slgcp_1), a tie-high cell and
two antenna diodes. A cluster also has one more flop for each 100 registers
of its area, so that flops follow the registers. A metal-only change can
add no cell, so the diodes are there for a net that the change leaves over
the antenna ratio.

Clusters sit on a grid of 9 by 6 tiles laid over the registers' extent.
Each tile that holds registers gets a cluster at the middle of its
registers' box, which keeps the farthest register nearest, or at its
nearest register where that middle falls on a bank or its halo. The grid
puts every register within about 125 um of a cluster's centre, under the
150 um target with room for the legalizer. The lanes, the beam-power
column, control and the port strip each get the clusters of their tiles.

The spare stage (flow/hatysa_eq/spares.tcl) runs after global placement,
scan stitching and tie repair, and names every cell ``spare_cNN_KIND_I``.
Each input goes to a tie-low cell of its own cluster, at most seven
inputs to a tie, so that a change cuts one tie connection in metal and the
tie keeps room for the pins of the cell that the change leaves behind.
Outputs are left open. Every spare but the flops is marked dont_touch, so
repair, resizing and buffering leave them alone. The flops are not,
because the tree builder stops on a dont_touch flop, and they stay out of
repair anyway since their clock is tied. Supplies, filler, fill and
antenna rules are the same as for any cell.

The flow's scripts that pick cells by master skip the spares by name and
print how many they skipped: the clock script skips the spare clock gates,
the scan stitching and the floorplan check skip the spare flops (the check
still requires every other scan register on a chain), and the flow check
drops the spares' pins from check_setup's lists of unclocked and
unconstrained pins. Tie repair runs before the spares exist, so it sees
none.

Clock slots
^^^^^^^^^^^

A register's enable here is its clock gate, so a new register needs a
place on the right kind of clock branch, and a branch leaf is full at
eight loads. The clock script keeps three kinds of slot:

- Every cluster's ``flop_1`` has a slot on a leaf of the gate that clocks
  the most registers within 100 um of it, typically the lane's data stage
  there. The slot takes a place in that gate's leaf grouping as if it
  were a register, so the leaf nearest the cluster holds at most seven
  registers and its buffer is sized for eight loads and the wire to the
  cluster.
- Every cluster's spare clock gate is a sink of the trunk while the tree
  builder runs, then goes back to its tie. The trunk net that fed it keeps
  a free load within reach of the cluster, sized and placed for it. That
  gate clocks a new register with a new enable, or a free-running one with
  its GATE on the cluster's tie-high cell. Its registers skip the two
  buffer levels of a branch and are clocked about 0.3 ns early at the slow
  corner, which shortens their outgoing hold paths by that much, so a
  change must check them or put the cluster's buf_8 between gate and
  flops.
- The cluster nearest the ring node has a slot on ``ring_clk`` for its
  last flop.

Each slot is kept in the database as the properties ``clock_slot`` (the
driver that has room) and ``clock_enable`` on its spare. A change that
moves a register onto a spare takes the register's own clock pin, which
frees the place it had.

A spare flop joins the scan by metal: its SCD goes to the Q of the chain
register before it and its Q to the SCD of the one after, and its SCE to
the scan enable net of a neighbour. It is reset from the nearest reset net
that has fewer than eight loads, or tied high through the cluster's
tie-high cell for a register without reset.

``make spare-report`` measures every slot of every cluster on the routed
block, with the spare's clock pin tied and then joined to its slot, on
placement estimates; the per-cluster table of release 1.3 is in
runs/spares/run25_spare_report.txt. The worst slot of each kind, joined:

========== ====== ================ ============== ============ ==========
Kind       Slots  Most registers   Load           Transition,  Hold, fast
                  on the leaf                     typical
========== ====== ================ ============== ============ ==========
Local gate 51     7                148 fF         97 ps        +0.079 ns
Trunk      51     7 clock gates    254 fF         143 ps       no check
ring_clk   1      6                49 fF          65 ps        +0.176 ns
========== ====== ================ ============== ============ ==========

The trunk's loads are clock gates, whose gating checks are held off by
the enables, so a trunk slot has no hold path of its own. The spares only
leak, except for what they add to the clock network: the slot leaves and
trunk nets were built for one more load each. The eight masked ratio of
release 1.2 (59.6% against 60%) left about 0.45 mW of power that runs at
every load. In release 1.3 the clock group reads 9.82 mW at full load
against 9.73 mW, the 1,564 spares 0.3 uW, and the eight-masked ratio
59.5% (run 25).

The first change of the table, the sticky status bit of release 1.4,
turned out larger than it foresaw. The table counted an OR2, an AND2 and
an inverter for the flag, on the assumption that each lane's saturation
was a net of the base. It is not: the clamp selects fire on an exact
32767 and on -32768.5 as well, and the base computes the first exception
(the clamp select with the rounding bit and the value above 32767) but not
the second, which needs the AND of the truncated value's bits 30 to 16
under the shift. Built from spares, the exact flag took 194 gates from 45
of the 51 clusters against the foreseen three, and missed setup by 8 ns,
because the cones are about 20 two-input gates deep and the clusters 185 um
apart (runs 26 and 27). The clock and reset plan of the table held: each
new register found a leaf of its own domain with room (the lanes' free
leaves of ``write_enable``, a control leaf, a leaf of each status gate),
so no trunk slot was needed, and each found a reset and a scan enable net
with room among its neighbours'. A test that the base does not compute is out of
reach of a metal change of this block, and the spare mix has no answer to
it.

Release 1.4 was then built with the rule the base computes (the negative
clamp counts) and a tap flop in each lane, from 75 spares in all: 7 flops,
37 gates, the ring node's mux2 and 30 repeaters that keep long new nets
under the antenna ratio (runs 30 to 33). The repeaters were not in the
table, and a change that carries a flag across the block needs about one
buffer for each 150 um of new wire. Release 2.0 has the flag in its RTL,
and its spare clusters are kept for later changes.

Budgets
-------

================================ =========================================
Budget                           Derivation
================================ =========================================
SRAM read path                   6.25 - 0.22 - 5.5 x 1.05 - 0.35 (wire and
                                 setup) + 0.5 (early SRAM clock) = about
                                 +0.4 ns of slack at the slow corner
                                 (about +1.4 ns at 7.27 ns)
Snapshot and tap ports           6.25 - 2.9 - 0.22 = 3.13 ns inside
                                 (4.15 ns in 1.x); port registers within
                                 about 100 um of their pins
Snapshot port into a clock-gate  about 2.5 ns inside, since the gates of
enable                           the edge-0 capture and of control are
                                 clocked about 0.54 ns ahead of their
                                 registers
Lane stages                      about 4.5 ns of logic after clock to
                                 output, setup, uncertainty and 5% derate
                                 (about 5.5 ns in 1.x)
Skew between ``clk`` register    at most 1.x's 0.52 ns, 8% of the period
leaves
SRAM clock advance               about 0.4 to 0.55 ns ahead of the
                                 registers, kept from shrinking by the
                                 banks' input hold at the fast corner
Resets and crossings             one core period, 6.25 ns
Ring ports                       25 ns outside of the 50 ns ring period
Scan ports and ``scan_en``,      20 ns outside of the 40 ns shift period
shift
Latency                          10 cycles planned, 12 allowed
Throughput                       one block every 512 cycles
Idle power                       at most 15% of full load: only the trunk,
                                 the gates' clock pins, the counters and
                                 the ring run (release 1.2 aims at 12%)
Eight elements masked            at most 65% of full load: the per-element
                                 part is gated by the mask and the common
                                 part is planned below 30% of full load
                                 (release 1.2 aims at 60%, so the common
                                 part must stay under 20%)
================================ =========================================

The read path's row takes the slowest access time, 5.5 ns, with the late
derate. From run 6's measured read (1.69 ns of slack at 7.27 ns after the
clock tree) the same path comes out near +0.6 ns at 6.25 ns, and the trial
measured +0.654 ns at global route (run 34). The clock-gate enables met
their 2.5 ns in the trial with +0.155 ns, so the 1.x gates in front of the
edge-0 capture and of control stay.

The sizing parameter is ``LANES``, 2 or 1, with 2 planned. One lane takes
each beat in two cycles at half the block rate and is the fallback only if
the first synthesis runs far above 33,000 cells.

RTL freeze
----------

The RTL is frozen from commit fc7acd6, after the first whole sign-off run
(run 6) called for no RTL change. The outline is fixed with it: a die of
1,722.24 x 1,088.64 um and a core of 1,702.08 x 1,065.96 um, from 53%
starting utilization on a 1.6:1 rectangle with its long edge south. The
core is 3,546 sites of 0.48 um by 282 rows of 3.78 um, with margins of
10.08 um east and west and 11.34 um north and south. The flow now takes
these corners as constants instead of sizing the core from the cell area,
and the floorplan check holds the placed and the final database to them.
From then on an RTL change needs a reason from a report, a review or a
failing test.

Release 2.0 keeps this outline. Its RTL changes for timing (the
carry-propagate adds of edges 4 and 6, the beam power's partial squares and
average update, and the tap clamp after edge 9) follow from the trial's
paths at 6.25 ns (run 34) and design review finding H1. The saturation flag
that release 1.4 added in metal is part of the RTL from 2.0 on.

ECO path
--------

Once the base masks are made, a change is made as a metal-only ECO on the
base's routed and filled database, and the RTL and scripts of the base stay
as they are, so that make rebuilds that database exactly. Release 1.4's
saturation flag was made this way on release 1.3's base, and release 1.4
stays buildable from its commit ac9682e. Each ECO lives in
a folder under eco/ with its netlist patch, its own sign-off configuration
and, for a functional change, an RTL patch that make applies to a copy of
the sources. The folder's README describes the patch commands.

The patch names every spare it uses, every connection it makes and every
tie it cuts, by instance and pin. For a functional change it follows the
new RTL's synthesized cones, copied onto spares, with the changed registers
keeping their names. The engine (flow/lib/metal_eco.tcl) applies it and
then removes the base's metal fill, routes only the touched nets again,
incrementally, and fills the metal again with the base's rules. It adds,
removes, resizes and moves no instance and runs no repair, legalization,
buffering or filler command. Before it saves, it compares every master,
place and orientation with the base and stops if one differs, and an
antenna is mended by a spare diode in the patch, because antenna repair
would add a cell.

The ECO's configuration includes the block's locked limits and the chip's
feeds, so it is judged as the base is, and its ``[frozen]`` table starts
from the base's filled database and keeps the base layers, the pins, the
pin order and the outline, with TopMetal1 and TopMetal2 unchanged. Sign-off
counts a renamed cell as moved, so each cell that swaps names with a spare
shows up as one moved cell, and the ECO's goals hold the added, removed and
resized counts at zero. ``make signoff`` builds and signs off every ECO in
eco/ from the base's filled database, beside the base's own sign-off.

A change of function joins spare inputs to existing nets with
``eco_connect`` and starts new nets at spare outputs with ``eco_drive``.
Its RTL patch and bench patch go on a copy of the sources under
build/eco/NAME, whose bench reads the copy's vectors, and the copy is
checked by its bench, by hand mutants and by sign-off's function group,
before any layout. The first thing to find out is which terms of the new
cones the base already computes, since a test that the base does not
compute may be out of reach of the spares, as the exact flag of 1.4 was.

The drill in eco/drill keeps the function and moves a lane 0 register and
a beam-power gate onto spares. It names cells of the base netlist, so it
is written for each new base, and the present drill is written for the 2.0
netlist. On release 1.3 it moved them 61 um (runs 23 and 25) and showed
three things that a real change must plan for. A register's own leaf is
usually
full, so a register that moves takes its old clock pin with it, and the
leaf's buffer then drives the wire to the spare (84 to 91 ps at the slow
corner here); a register on a leaf sized without that reach should take its
cluster's slot instead. A 61 um move cost the moved gate's path 0.2 ns, so
a path with under about 0.3 ns of margin needs a nearer spare. The old
cells are tied off through wires of the same length to the ties that their
spares freed, and each tie keeps room for them, because a cluster's ties
hold at most seven inputs and an old flop needs five.

As built
--------

The final layout of release 1.3 (run 25 in the runs table, built from a
clean checkout by ``make signoff``, with metal fill after the final
database) keeps the floorplan above, and release 1.4 is that layout with
its metal change. Its figures, from its sign-off run and the project's own
checks, are at 7.27 ns:

==================================== ======================================
Item                                 Final layout
==================================== ======================================
Logic cells at synthesis             25,663
Placed cells                         39,113, with 167 clock gates, the
                                     tree, repair, hold and antenna cells,
                                     and 1,564 spare cells
Cell area                            703,403 um2, 58% of the rows, of which
                                     24,157 um2 (3.4%) are spares
Spare clusters                       51, every register within 126.4 um
                                     of one
Clock tree                           1,021 buffers (823 buf_4, 162 buf_8,
                                     36 buf_16), two levels under each gate
Clock, mean arrival at registers     clk 1.595 ns slow, 0.660 ns fast;
                                     ring_clk 0.834 ns slow, 0.338 ns fast
Skew between clk register leaves     0.52 ns at the slow corner
SRAM clock, ahead of the registers   0.55, 0.60, 0.44 and 0.44 ns for
                                     banks 0 to 3 at the clock stage
Grid                                 Metal5 straps 1.4 um and TopMetal1
                                     straps 2.2 um, both at 75.6 um, and
                                     Metal5 over each bank at 21 um
Static IR drop, fed at the chip's     0.15% per rail at 75.6 um, 0.19% at
TopMetal2 crossings                  151.2 um (0.09% in sign-off's check)
Metal fill                           Metal1 to Metal5 over the core, every
                                     800-um window rule met by at least
                                     1.0 point
Standard-cell power, typical         45.0 mW at full load, 9.8 mW of it in
                                     the clock tree; idle 6.6%, eight
                                     masked 59.5%
Setup and hold slack                 +0.512 ns and +0.030 ns
==================================== ======================================

The worst setup path of run 25 runs from lane 1's fresh flag at edge 2
to its residual sum at edge 3 (+0.512 ns). Release 1.4's worst (run 33)
is lane 0's tap update into ``bank_write_data``, edge 8 to 9, at
+0.370 ns. Each bank's clock buffer is tapped from the ungated clk net
whose arrival comes closest to 0.5 ns before the registers' mean arrival,
so the four banks differ by the step between taps.

Release 2.0's as-built figures at 6.25 ns are in the release notes
(Hatysa-EQ releases, section Release 2.0).
