Design review
=============

The plan was reviewed twice before design work, from the requirements and
the plan alone. Each finding below came with a concrete failing case, and
the plan or the specification was changed as stated. The last column names
the testbench run (``test=NAME``) or model test that covers it, or the run
record under runs/ for the floorplan findings.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Beam of abs(s) = 4096: P[b] settles at 2^15, so e_b = 15 and c' >>> 15 is only 0 or -1. No bin above about -18 dBFS adapts, and negative parts lose one LSB per update.
     - high
     - e_b is the exponent of P[b] above a reference level K = 11 fixed from the formats, clamped at 0; total shift clamped to 31; increment rounded half up. The specification tabulates the range that steps 0 to 15 cover.
     - model ``test_r1_*``; ``test=review`` (beam at -12 dBFS, step 0)
   * - R2
     - Mask 0x0001: beat 0 of every bin carries element 0, so a lane register gated by the mask never loads e_b and the other elements use a stale exponent.
     - high
     - A 64 x 5 exponent array written with P and read at edge 8 by the beat's bin, carried in the ungated control pipeline.
     - model ``test_r2_*``; ``test=review`` (masks 0x0001, 0x0003, unequal bins)
   * - R3
     - Integration 1 right after start, s = 8192: e_b left before P[b] was seeded, and the first update is 2^17 times too large.
     - high
     - Start block only loads taps; the first integration begins with the next block, which seeds P[b]; e_b is read at edge 8, about four cycles after it is written.
     - model ``test_r3_*``; ``test=review``
   * - R4
     - Filter bank uses s = sum conj(w) x; with r = s - w x the update grows the imaginary part of the tap every block until it saturates.
     - high
     - The interface fixes s = sum of conj(w_e) x_e and the first multiply uses conj(w).
     - model ``test_r4_*`` (phase error converges); ``test=review``
   * - R5
     - Power-up, mask 0x8000, start, clear the mask: element 15 reads power-up data (0x8000 reads as -2.0) and sends it on the next update.
     - high
     - A masked element's word is written with a zero tap and a zero accumulator on start and update blocks, on the edge on which its zero tap leaves the tap port. The memory then holds the tap that the filter bank holds for every element and bin, and an element whose mask bit falls reads that tap.
     - model ``test_r5_*``; ``test=review`` from random SRAM contents
   * - R6
     - Integration 1, frame changes step and shift during block k: bin 63's beats reach stages 7 and 9 after block k+1's first beat and take the new values.
     - high
     - Each beat carries shift, step, mask bit and block flags in its control pipeline.
     - model ``test_r6_*``; ``test=review`` (change in the last cycles of a block)
   * - R7
     - snap_first on beat 3: the new beat 0 reads bin 0 before the abandoned block's write of the same word lands, and overwrites a tap the filter bank has not received.
     - high
     - The block that raised the error is dropped; the engine resynchronizes on a later snap_first, at least 16 cycles after the error, when every in-flight write has landed.
     - model ``test_r7_*``; ``test=review`` (framing error on an update block)
   * - R8
     - LANES = 1 is about 21,000 cells, a 1.50 mm2 core 1,548 um wide, narrower than two banks side by side.
     - medium
     - The plan states the minimum core width (1,630 um, 0.51 mm2 of cells) and a staggered floorplan below it.
     - first synthesis record in runs/
   * - R9
     - The 64 x 24 average array with its read mux is 0.125 mm2 and does not fit the 146-um spine (0.110 mm2).
     - medium
     - A central column about 400 um wide in the band for beam power, control and the clock gates.
     - trial placement record and picture in runs/

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A framing error in the start block (at beat 200) leaves bins 25 to 63 with power-up taps and unseeded averages; the next block is taken as the first integration.
     - high
     - The engine stays starting until a start block has been accepted in full without a framing error; after an error the next block in frame is a start block again.
     - model ``test_framing_error_in_*``; ``test=review``
   * - S2
     - Two chained ring nodes: the downstream node loads its image one edge late and takes one more bit, so every field is displaced.
     - high
     - ring_out_frame is ring_in_frame delayed by one flop and ring_out_data is bit 0 delayed by one flop, so both nodes load their own 32 bits.
     - ``test=ring_chain`` (two nodes, both orders, status readback)
   * - S3
     - start = 0 then start = 1 written between two blocks: the core sees 1 before and after, and no start block follows.
     - high
     - An image with start = 0 copied into the core sets a sticky restart flag, which forces a start block at the next first beat with start 1.
     - model ``test_restart_flag_*``; ``test=config``
   * - S4
     - The start block runs with the previous mask, so a failed element gets unity taps, or a restored element starts from zero.
     - medium
     - The start block is a configuration boundary: the whole pending image takes effect at its first beat.
     - model ``test_start_block_is_*``; ``test=config``
   * - S5
     - Beam power seeded in the start block from a sum formed with the old taps: with zero taps after power-up P = 0 and the first updates are 8 times too large.
     - medium
     - P[b] is seeded in the first block after the start block, whose sum uses the initial taps.
     - model ``test_cut_short_seed_*``; ``test=review``

Not taken as findings and settled in the specification instead: the ring's
frame format, the reset lengths, and the memory test of the SRAMs, whose
BIST pins are tied inactive. The clock plan keeps the registers on port
paths within 500 ps of the mean clock arrival.

Spare cells and ECO review
--------------------------

The plan for the spare cells and the metal-only ECO path was read against
the requirements before the work began. Five faults were found that would
stop the ECO stage or the drill, or pass it on a false result. The review
numbered them S1 to S5, which this table calls E1 to E5, because the second
review's findings already use those numbers.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The ECO's antenna repair, or any repair command, adds or moves a cell, so sign-off's ``base_layers`` fails after a long run.
     - high
     - The ECO engine runs no repair, mends antennas with spare diodes, and compares every master and place with the base before it saves, stopping on any difference.
     - ``make eco-fails`` (a patch that adds a cell stops before anything is saved)
   * - E2
     - The moved register's name decides both the frozen figures and the pairing in the equivalence checks, so a drill that renames the wrong cell passes one and fails the other, or passes on counts that nobody can explain.
     - high
     - The flop that takes the register keeps its name and the old flop takes the spare's former name. The drill's record lists each rename against cells_added, cells_removed and cells_moved.
     - runs/23_eco_drill.rst and runs/25_release_1_3.rst (the renames against the frozen figures)
   * - E3
     - The clock, scan, floorplan and flow check scripts pick cells by master and take spares for live cells: a branch for a spare clock gate with no load, a scan chain through tied flops, a floorplan check that counts spare flops against the chains, and unclocked-pin warnings.
     - high
     - Each script skips ``spare_*`` by name and prints how many it skipped; the floorplan check still requires every other scan register on a chain.
     - the base's flow logs (cts, place, check and floorplan check logs) in the release run's record
   * - E4
     - A spare flop has no clock: every leaf near it is full at eight loads, or taking one breaks the clock transition or its neighbours' hold, and the clock power it costs is not counted against the eight-masked margin.
     - high
     - Clock slots kept by the clock script (a leaf of the local gate with at most seven registers, a free trunk load for each spare clock gate, one ring_clk slot), measured per cluster before and after joining a spare.
     - ``make spare-report`` (per-cluster slot table); the drill's leaf figures before and after
   * - E5
     - The ECO's sign-off row, feeds and name are left out: the ECO is judged without the chip's feeds, or under the base's name, or its row is never recorded, so its ``record`` check fails or passes on the base's figures.
     - medium
     - The drill's configuration is named ``hatysa_eq-drill``, includes the locked limits and the feeds, and ``make signoff`` runs it after the base with the same arguments, so a recorded run records both rows.
     - the release's recorded ``make signoff``

Functional ECO review
---------------------

The plan for release 1.4, a sticky saturation flag added by a metal-only
ECO, was read against the requirements and the project before the work
began. Five faults were found that would stop the ECO or pass it on a false
result (F1 to F5). A sixth (F6) came out of the work itself, when the new
cones were searched for in the base netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The engine has no command that joins an open input to an existing net or starts a new net at a spare's output, so no change of function can be written as a patch.
     - high
     - ``eco_connect`` and ``eco_drive``, which record the touched nets for routing like the other commands, each with a failing case.
     - ``make eco-fails`` (a connection to a pin that is not open, a new net under a name that is taken, and the other misuses); the saturation trial used both commands for 439 nets (run 27).
   * - F2
     - The frozen check counts a renamed spare as one cell added and one removed, so goals of 0 fail.
     - high
     - Goals of cells_added and cells_removed equal to the new registers, each with a min and a max, and cells_moved equal to the renames of swaps.
     - eco/saturation/signoff.toml holds the goals, 7 added and 7 removed for the seven new registers of 1.4 and none resized or moved; the sign-off of ``hatysa_eq-saturation`` (runs 31 and 32)
   * - F3
     - The ECO's bench is a patched copy that no lock covers, and eco.mk copies neither the model nor the vectors.
     - high
     - eco.mk copies rtl/, tb/, model/ and tests/cases/ and points the copy's bench at its own vectors. The bench patch was written apart from the RTL patch, from the interface specification alone, and committed before it.
     - ``make eco-bench-base ECO=saturation`` (the reads that expect bit 9 set fail on the 1.3 RTL in bit 9 alone), ``make eco-bench ECO=saturation`` (11 of 11 runs) and ``make eco-mutants ECO=saturation`` (28 of 28 for 1.4)
   * - F4
     - New registers on trunk slots are clocked about 0.3 ns early, in shift as well as in func, and a clear from ``begin_start`` would put the sticky register on a port path.
     - high
     - The flag clears from the registered ``start_begun``. Hold of each trunk-slot register in both modes at the fast corner before it is stitched.
     - the RTL patch (clear from ``start_begun``). No new register of 1.4 takes a trunk slot (G4); hold of every new register in both modes is in the sign-off of runs 31 and 32.
   * - F5
     - The clamp selects fire on an exact 32767 and on -32768.5, which do not saturate.
     - high
     - The interface specification defines saturation by the rounded value on the positive side, so an exact 32767 does not saturate. On the negative side 1.4 counts the clamp select, -32768.5 included, after F6.
     - the boundary cases of the bench patch on the patched RTL and the mutants that flag an exact 32767, 32767.25 or -32768 (G1); equivalence of the ECO netlist in its sign-off (runs 31 and 32)
   * - F6
     - The base netlist has no net that tells -32768.5 from a larger negative value in the product scale. The clamp select, the rounding bit and the low bits of the truncated value are there, but not whether bits 30 to 16 of the truncated value are all ones, which depends on the shift. The patched RTL's cones need 67 gates in lane 0 and 52 in lane 1 beyond what the base computes. Built from spares, the exact flag took 194 gates from 45 clusters and missed setup by 8.05 ns, and its taps took 1.11 ns from the base's own product scale paths.
     - high
     - The specification's 1.4 section now counts every value below -32768 before rounding, as the clamp select does, and sets the flag for a tap on edge t + 11 from a flop beside the tap update (runs/30_release_1_4.rst gives the reason). The exact definition stays on record as the one that could not be built.
     - ``make eco-net-match ECO=saturation`` (run 26) and ``make eco-trial ECO=saturation`` (runs 27 and 29), runs/26_saturation_eco.rst

Second functional ECO review
----------------------------

The plan for release 1.4 with the changed definition was read against the
requirements and the project before the work began. It was also checked
that ``(positive_clamp & ~exact_maximum) | negative_clamp`` equals the new
product rule at every shift from 0 to 31 near all four limits. Five faults
were found (G1 to G5).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A case that expects bit 9 clear passes on the 1.3 RTL, which ties bit 9 to 0 (at shift 2, p = -131072 gives x = -32768 and reads 0 on both), so "every new case fails on 1.3" cannot hold.
     - medium
     - Every read that expects bit 9 set fails on the 1.3 RTL. The quiet cases (x = 32767, 32767.25, -32768 and taps at 32767 and -32768) pass there, and each boundary has a mutant that flags it.
     - ``make eco-bench-base ECO=saturation``; the mutants exact_maximum_flagged, rounded_maximum_flagged, maximum_fraction_flagged, exact_minimum_flagged, tap_maximum_flagged and tap_minimum_flagged, all caught (``make eco-mutants``, 28 of 28)
   * - G2
     - Cases only at counting beats let a late setting edge pass. A tap registered twice sets on t + 12 and still passes the beats at s - 9 and s - 1.
     - high
     - The first lost beat in each lane, s - 7 for products and s - 10 for taps, with the late-edge mutants.
     - saturation_product_edges and saturation_tap_edges; the mutants tap_registered_twice, tap_unregistered, product_late_lane_0 and product_late_lane_1, all caught
   * - G3
     - A tap flop on its stage's gated clock holds a 1 across an input gap, and the sticky flag sets again on s + 2 after a start block's clear. Equivalence passes if the RTL patch uses the same clock.
     - high
     - Tap flops and lane flags on free-running clocks only: lane 0's tap flop on the leaf of tap_valid, lane 1's on that of write_enable. The generator refuses a gated leaf for them. A case with a saturating tap before a 40-cycle gap and a start block.
     - saturation_hold; the mutant tap_flop_gated, caught
   * - G4
     - A trunk slot is clocked about 0.3 ns early. That costs setup on the late tap overflow and hold from the flop's output into the lane flag and the next chain register.
     - high
     - ``make eco-clock-budget`` lists each free-running clock near each lane's overflow nets with its setup budget and hold. Lane 0's tap flop takes the leaf of tap_valid, 74 um away, with 0.97 ns of budget. Lane 1 has no free-running leaf within 300 um. Its trunk slot (spare_c48, 0.52 ns and an estimated hold of -0.05 ns) was built behind the cluster's buf_8 and met timing, but sign-off counts that clock gate as a cell added to the clock tree. Lane 1's flop therefore takes the leaf of write_enable, 314 um away (0.96 ns, hold +0.13 ns), whose wire its clock pin extends. Chain successors are taken on the new flop's own leaf where one lies within 100 um.
     - eco/saturation/clock_budget, runs/eco/run30_clock_budget.txt, and the new registers' setup and hold in func and shift at the slow and fast corners in the sign-off of runs 31 and 32
   * - G5
     - The engine's own timing report read the SDC before the patch renamed its spares, so an exception that names a register missed the new status_hold[9] (-1.89 ns in run 29). A stop on "matches none after the patch" would never fire for ``status_hold*``, which still matches the old bits.
     - medium
     - The engine reads the SDC after the renames and runs every SDC object query again, pattern by pattern, against the results it holds and against the base.
     - ``make eco-fails`` (sdc_held, sdc_query_empty), reports/sdc_queries.rpt of every ECO build

Release 2.0 review
------------------

The plan for release 2.0, the 160 MHz grade that replaces release 1.4 at
the chip without change, was read against the requirements and the project
before its first landing. Three faults were found (H1 to H3).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The plan's worst path was release 1.3's (+0.512 ns). Release 1.4's worst is lane 0's tap update into bank_write_data, edge 8 to 9, at +0.370 ns. It used 6.90 ns and is 0.65 ns short at 6.25 ns, and the folded tap test of the saturation flag adds to its cone. RTL moves limited to edges 3 to 8 cannot reach it.
     - high
     - The baseline is taken from a trial at 6.25 ns, and logic may move across every internal edge from 1 to 9. The clamp to 16 bits moved after the write-word register of edge 9.
     - runs/34_trial_2_0.rst and runs/35_timing_2_0.rst (the path before and after)
   * - H2
     - The first landing as listed fails CI. Six ``set_max_delay 7.27`` bounds in the two modes' SDCs and the flow SDC's bound on the test inputs fail sign-off's sdc check against the locked ``max_delay_ns`` of 6.25. The synthesis period and five bench invocations at 7.27 ns would keep the random-start reset runs at release 1.4's clock.
     - high
     - Every one-period bound, the synthesis period and the benches' period are 6.25 ns from the first landing, and the benches read the period from design.json.
     - CI's early check, and the bench logs, which show ``+period_ns=6.25``
   * - H3
     - Inside the channelizer ports, 3.13 ns is too kind for snap_valid and snap_first into the clock-gate enables of the edge-0 capture and of control. Those gates are clocked about 0.54 ns ahead of their registers, which leaves about 2.5 ns. Registering the inputs would move the decision one edge late, and the testbench checks the ports cycle for cycle as in release 1.4.
     - medium
     - That class is budgeted at 2.5 ns, and the remedy is chosen from the paths. The trial met it at global route (+0.155 ns), but routed it missed by up to 0.46 ns (runs 35 and 37), with the enable logic 850 um from the pins. The gates stay, their enable cells are placed at their registers, and a gate in control whose enable still misses gets a clock buffer in the ECO stage, so the masked elements' registers still do not load.
     - runs/34_trial_2_0.rst and runs/35_timing_2_0.rst; run 40's sign-off (setup +0.033 ns, port-register skew 0.437 ns) and eight-masked ratio (59.7%); the fill bound (-0.022 ns in run 40) stays open

Review of the crossing and masked-word mends
--------------------------------------------

The two mends of release 2.0's RTL, the crossing's reset behaviour and the
zero words of masked elements, were read against the requirements, the
plan and the interface specification after they were written, and worked
case by case against the RTL. Five faults were found (M1 to M5).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Locked bench, config run: element 15's first block is cut at beat 100, the filter bank and the memory hold the taps that it sent for bins 0 to 11, and the bench's reference reads zero there.
     - high
     - None in the design, which follows requirement 1. The locked bench was revised afterwards: its reference writes a masked element's word with a zero tap on start and update blocks and reads every element's word, and the lane unit bench expects those writes. Both pass on the mended RTL.
     - ``make order-bench`` (cut blocks against the filter bank, 96 runs), the locked bench's config run, ``make lane-unit``
   * - M2
     - A running engine, a frame edge, and ``ring_rst_n`` falling within about 0.3 ns after it: the shift register is cleared asynchronously while the configuration register captures it behind its gate, so the core can copy a partly cleared image.
     - medium
     - The same race stood in 1.x. Mended in the RTL: the ring reset reaches the image side only through a two-flop synchronizer without a reset (``u_clear_sync``), which clears the shift register and the image-loaded flag on ``ring_clk`` and holds off the configuration gate's and the image flag's enables. A frame strobe on the first two ring edges of a reset still loads, whole. The restriction on the reset's timing is gone from the interface specification.
     - ``make ring-reset-race``: a timing check of every path from ``ring_rst_n`` to the configuration register, its gate's enable and the image flag over the whole ``ring_clk`` period (``make ring-reset-race-fails`` shows it refusing the RTL before the mend), and the order bench's ring reset at every ``clk`` cycle of the crossing
   * - M3
     - Both resets with a start block in flight: the core copies a start image after its reset, a start block begins, and ``ring_rst_n`` falls at beat 100. The block completes and the engine reads running until the next first beat.
     - low
     - The interface specification's "both together" row names that case.
     - model ``RingResetTest``
   * - M4
     - Eight masked elements: the zero writes and lane 1's control clocks on masked beats raise the masked-to-full ratio from 59.7% to 60.1% (run 41), over release 1.2's 60% and within the specification's 65%.
     - low
     - None. The 60% target stands as missed in ``signoff/pending``, and an integration of one block, where every block writes the masked words, was not measured.
     - ``make power-ratio``
   * - M5
     - Status across a core reset: the core reloads its holding register on its first edge after the release while the ring may be copying it, so a frame in the first ring edges after the release can load a word that mixes the status from before the reset with the new one.
     - low
     - The interface specification states it. The handshake was not changed.
     - not covered by a test
