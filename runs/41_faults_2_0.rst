Two functional faults and the new layout of 2.0 (run 41)
=========================================================

Run 41 is the layout of the RTL in which two functional faults of release
2.0 are mended. Both are in the RTL, so the block was laid out again from
synthesis with the flow of run 40, and the flow needed three changes on
the way, each for a cause that the stage or sign-off showed.

The faults
----------

The configuration crossing took the ring's power-up state as an image. The
core reset cleared the core's copy of the image flag to 0 whatever the ring
held, so a flag that powered up at 1 counted as a new image on the third
clk edge after the release. The ring also answered the core's request from
an image-loaded flag that powered up at 1. Nothing withdrew such an image
when the ring reset came later, and the ring reset's own clearing of a flag
at 1 copied the same register again. With the core reset released four clk
cycles to one ring cycle before the ring reset, the engine started on a
random image in 4 of 64 random power-up states and sent a start block.

Now the core's synchronized reset clears the ring's image flag through a
reset synchronizer on ``ring_clk``, and the ring reset leaves the flag alone,
so both ends start at 0 after a core reset and a frame loaded before a ring
reset still reaches the core. The ring's reset state crosses to the core
(``ring_ready``), and while the core sees the ring in reset and the engine
is not running, it clears the pending image as a copy of an all-zero image.
A running engine is left alone, as the locked bench requires.

A fresh element read its tap as zero in the first block of an integration,
which matched the filter bank only if an update block under the mask had
sent zero for every bin. After a block cut short by a framing error, the
filter bank held the old taps in the bins that the block did not reach
(bin 37 of element 3 in the failing case kept 16512, -68) while the lane
removed zero. The fresh flags are gone. On start and update blocks a masked
element's word is written with a zero tap and accumulator on the edge on
which its zero tap leaves the port, so the memory holds the filter bank's
taps in every case. Lane 1 carries its block flags, element and bin for
masked beats as lane 0 does.

Tests
-----

``make order-bench`` runs the project's own bench
(``tests/bench/hatysa_eq_order_tb.sv``): four reset orders from 256 random
power-up states each, and three cut-block sequences of 32 seeds each, whose
every tap is checked against the specification's arithmetic on the filter
bank's taps. All 1,120 runs pass on the mended RTL. On the RTL of b64bf3c
(``make order-bench-fails``) the core-first order failed in 19 of 256 states
(tap beats from edge 50, status 0x00000009 at the first read) and every cut
sequence failed in the bins that the cut block had not reached.

The locked bench's config run now fails. Its reference reads element 15's
tap as zero again after that element's first block was cut at beat 100,
where the filter bank and the memory hold the taps that the cut block sent:

::

    error at 65056.250 ns: taps of bin 0 elements 14,15 (edge 10399):
      got first 0 16441 0 62 -1, want first 0 16441 0 31 -1

The 36 errors lie in element 15, bins 0 to 11, and in later blocks that
follow from them. Sign-off's coverage and mutants need every run to pass,
so neither could be measured, and the run fails on both netlists in gatesim.
The locked lane unit bench, which drives a fresh input and expects no write
for a masked beat, fails as well. These stand in ``signoff/pending``.

Global route
------------

The tree stage read -0.283 ns, at clock-gate enables of lane 1 driven through
an ``inv_1`` and a ``nor2_1`` at 3.2 ns of slew, which the first repair at
global route cleared. Global route then read -1.584 ns before repair, on lane
1's Booth digit registers, which now drive the own-contribution multiplier
directly (the fresh gate had stood in between). Repair took it to -0.420 ns,
and then the removal of the resizer's buffer chains crashed:

::

    rebuffer chains: 57 buffers removed
    Signal 11 received
     2# grt::GlobalRouter::removeNet(odb::dbNet*)
     4# odb::dbNet::mergeNet(odb::dbNet*)
     5# rsz::UnbufferMove::removeBuffer(sta::Instance*)

Routing the block again before the removal crashed the same way, and a second
setup round after routing again, with the chains left in, stopped with
``[ERROR RSZ-0074] Failed to build tree from global routes`` on nets whose
guides no longer covered their moved pins. The stage now makes one setup
round and keeps its chains, repairs hold on placement estimates and routes
the block again. It read -0.406 ns with no overflow. The place and tree
stages are unchanged, and their databases came out the same.

ECO stage and sign-off
----------------------

The routed block read -0.158 ns before the ECO stage. Sign-off of its first
ECO database passed slack but failed three checks:

=================================== ============================= =============================== =================
Check                               First ECO                     Cause                           Second ECO
=================================== ============================= =============================== =================
capacitance, slow                   310.5 fF against 300 at a     the far-load buffers found no   pass
                                    write-data ``inv_1``          loads when a name carried
                                                                  escaped brackets (STA-0363)
clock transition, typical           190.9 ps against 150 at lane  a ``buf_8`` leaf with two of    141.9 ps
                                    1's ``digits_2[25]``          its six registers 200 um away
port-register skew, slow            0.530 ns against 0.5          ``tap_valid`` and               0.449 ns
                                                                  ``tap_first`` on leaves of
                                                                  their own
crossings                           2 unlisted                    the core's released reset into  pass
                                                                  the ring's flag synchronizer
setup ``func``, slow                +0.072 ns                                                     +0.073 ns
hold, fast                                                                                        +0.028 ns
=================================== ============================= =============================== =================

The ECO stage now takes each overloaded driver's far loads from the timing
graph, sizes slow clock buffers in two rounds, and puts a buffer in front of
the clock pins of ``tap_valid`` and ``tap_first``. The reset crossing is
listed in the sign-off configuration.

Skew between register leaves
----------------------------

Sign-off reads 0.833 ns of skew between ``clk`` register leaves at the slow
corner, against the plan's 2.0 budget of 0.52 ns (0.730 ns on run 40). The
earliest leaf is a free-running register beside the trunk
(``u_bank_3.read_issued`` at 1.039 ns) and the latest a gated stage register
of lane 1 (``tap_q_5[6]`` at 1.872 ns), behind a clock gate and two buffer
levels. The tree was not rebuilt for skew. Setup and hold pass with it, and
the miss is listed in ``signoff/pending``.

The rest of make signoff
------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran at ce56a6e in the
working checkout, with the flow's stages already built, and its parts took
81 minutes (runs/signoff_run41_parts.txt). Sign-off ended in SIGNOFF OPEN
at ``hatysa_eq``, with 25 checks passed and bench, coverage, mutants and
gatesim open on the locked bench's config run (runs/signoff_run41.txt).

================================= ============================================
Part                              Run 41
================================= ============================================
power-ratio                       56.66 mW full load, idle 7.0%, masked 60.1%
scan-shift                        663 registers on each clk chain, 104 on
                                  ring_clk
fill-bound                        setup +0.017 ns, hold +0.030 ns (fast)
ir-feeds                          0.173% VDD, 0.148% VSS at 75.6 um
density-windows                   thinnest by 0.64 point
spare-report                      3.32% of the area, 127.5 um, 53 clusters
order-bench, order-bench-fails    1,120 of 1,120 runs pass; both tests fail
                                  on b64bf3c
saturation-mutants                28 of 28 caught, after the change below
four-state, bench-random          pass
================================= ============================================

Three parts needed a change and ran again:

- The drill's lane stopped at once on run 40's drill patch, which took an
  xnor2 that is an ``o21ai_1`` in the new netlist. ``make drill-patch``
  picked the drill again on run 41's base (dc9d0e2), and the drill was
  built and signed off: its frozen table passed, and sign-off failed only
  its crossings, since the drill's configuration lacked the two new
  crossings. With them listed, the crossings check passed alone
  (runs/signoff_drill_run41.txt). ``make eco-record ECO=drill`` found the
  engine's clk figure equal to sign-off's (+0.070 against +0.073 ns) and
  its ring_clk figure apart (15.230 against 22.385 ns), since the engine's
  constraints time ``scan_en``.
- Four hand mutants of the saturation flag chose their lane with the
  lane's ``TAP_OUTPUT`` parameter, which is gone, and did not build. They
  now choose it by the parity of the stage's element (``element_8[0]``),
  which is even in lane 0 and odd in lane 1. All 28 were caught, each by runs that pass on the unchanged RTL; the config run, which fails there, is named and catches nothing.
- ``make bench-random-fails`` planted a lost reset of the pending image,
  which the core now clears while its synchronizer of the ring's reset
  reads 0 after a core reset, so the loss no longer shows. It plants a
  lost reset of the framing registers instead; every review and reset run
  fails from a random start, and the review run passes from a zero start.

The ECO engine's failing cases (``make eco-fails``) started again on run
41's base with the new drill and had not finished when this record was
written, so run 40's result stands: long_net did not reach its antenna
stop, and it stays in ``signoff/pending``.

Not run for run 41: the views (``make views``) and their comparison with
1.4's LEF and pin order, a clean-clone repetition of the whole flow, and
the power account by unit. CI (``.ci/run``) passed in a fresh clone of
e45429c with an empty HOME, 10 of 11 steps with lane-unit open.
