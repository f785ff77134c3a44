Design review
=============

The plan was reviewed twice before design work, from the requirements and
the plan alone. Each finding below came with a concrete failing case, and
the plan or the specification was changed as stated. The last column names
the testbench run (``test=NAME``) or model test that covers it, or the run
record under runs/ for the floorplan findings.

First review
------------

==== ============================================ ======== ================================================ ================================
ID   Failing case                                 Severity Fix                                              Covered by
==== ============================================ ======== ================================================ ================================
R1   Beam of abs(s) = 4096: P[b] settles at 2^15, high     e_b is the exponent of P[b] above a reference    model ``test_r1_*``;
     so e_b = 15 and c' >>> 15 is only 0 or -1.            level K = 11 fixed from the formats, clamped at  ``test=review`` (beam at
     No bin above about -18 dBFS adapts, and               0; total shift clamped to 31; increment rounded  -12 dBFS, step 0)
     negative parts lose one LSB per update.               half up. The specification tabulates the range
                                                           that steps 0 to 15 cover.
R2   Mask 0x0001: beat 0 of every bin carries     high     A 64 x 5 exponent array written with P and read  model ``test_r2_*``;
     element 0, so a lane register gated by the            at edge 8 by the beat's bin, carried in the      ``test=review`` (masks 0x0001,
     mask never loads e_b and the other                    ungated control pipeline.                        0x0003, unequal bins)
     elements use a stale exponent.
R3   Integration 1 right after start, s = 8192:   high     Start block only loads taps; the first           model ``test_r3_*``;
     e_b left before P[b] was seeded, and the              integration begins with the next block, which    ``test=review``
     first update is 2^17 times too large.                 seeds P[b]; e_b is read at edge 8, about four
                                                           cycles after it is written.
R4   Filter bank uses s = sum conj(w) x; with     high     The interface fixes s = sum of conj(w_e) x_e and model ``test_r4_*`` (phase error
     r = s - w x the update grows the imaginary            the first multiply uses conj(w).                 converges); ``test=review``
     part of the tap every block until it
     saturates.
R5   Power-up, mask 0x8000, start, clear the      high     Fresh flag per element, set for masked elements  model ``test_r5_*``;
     mask: element 15 reads power-up data (0x8000          at start and when a mask bit falls; a fresh      ``test=review`` from random
     reads as -2.0) and sends it on the next               element reads tap and accumulator as zero in the SRAM contents
     update.                                               first block of the integration.
R6   Integration 1, frame changes step and shift  high     Each beat carries shift, step, mask bit and      model ``test_r6_*``;
     during block k: bin 63's beats reach stages           block flags in its control pipeline.             ``test=review`` (change in the
     7 and 9 after block k+1's first beat and                                                               last cycles of a block)
     take the new values.
R7   snap_first on beat 3: the new beat 0 reads   high     The block that raised the error is dropped; the  model ``test_r7_*``;
     bin 0 before the abandoned block's write of           engine resynchronizes on a later snap_first, at  ``test=review`` (framing error
     the same word lands, and overwrites a tap             least 16 cycles after the error, when every      on an update block)
     the filter bank has not received.                     in-flight write has landed.
R8   LANES = 1 is about 21,000 cells, a 1.50 mm2  medium   The plan states the minimum core width (1,630    first synthesis record in runs/
     core 1,548 um wide, narrower than two banks           um, 0.51 mm2 of cells) and a staggered
     side by side.                                         floorplan below it.
R9   The 64 x 24 average array with its read mux  medium   A central column about 400 um wide in the band   trial placement record and
     is 0.125 mm2 and does not fit the 146-um              for beam power, control and the clock gates.     picture in runs/
     spine (0.110 mm2).
==== ============================================ ======== ================================================ ================================

Second review
-------------

==== ============================================ ======== ================================================ ================================
ID   Failing case                                 Severity Fix                                              Covered by
==== ============================================ ======== ================================================ ================================
S1   A framing error in the start block (at beat  high     The engine stays starting until a start block    model ``test_start_block_framing*``;
     200) leaves bins 25 to 63 with power-up taps          has been accepted in full without a framing      ``test=review``
     and unseeded averages; the next block is              error; after an error the next block in frame
     taken as the first integration.                       is a start block again.
S2   Two chained ring nodes: the downstream node  high     ring_out_frame is ring_in_frame delayed by one   ``test=ring_chain`` (two nodes,
     loads its image one edge late and takes one           flop and ring_out_data is bit 0 delayed by one   both orders, status readback)
     more bit, so every field is displaced.                flop, so both nodes load their own 32 bits.
S3   start = 0 then start = 1 written between two high     An image with start = 0 copied into the core     model ``test_restart*``;
     blocks: the core sees 1 before and after, and         sets a sticky restart flag, which forces a       ``test=config``
     no start block follows.                               start block at the next first beat with start 1.
S4   The start block runs with the previous mask, medium   The start block is a configuration boundary:     model ``test_start_block_mask*``;
     so a failed element gets unity taps, or a             the whole pending image takes effect at its      ``test=config``
     restored element starts from zero.                    first beat.
S5   Beam power seeded in the start block from a  medium   P[b] is seeded in the first block after the      model ``test_seed*``;
     sum formed with the old taps: with zero taps          start block, whose sum uses the initial taps.    ``test=review``
     after power-up P = 0 and the first updates
     are 8 times too large.
==== ============================================ ======== ================================================ ================================

Not taken as findings and settled in the specification instead: the ring's
frame format, the reset lengths, and the memory test of the SRAMs, whose
BIST pins are tied inactive. The clock plan keeps the registers on port
paths within 500 ps of the mean clock arrival.
