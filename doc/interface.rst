Hatysa-EQ interface specification
=================================

Hatysa-EQ adapts one complex tap per element and frequency bin for the
16-element receive beamformer. The channelizer streams snapshot blocks into
it, and after each integration it returns a fresh set of 1,024 taps to the
channelizer's filter bank. A daisy-chained register ring on its own clock
configures it. This document specifies everything that can be seen at the
ports and in the ring registers, fully enough to verify the block from. The
reference model in ``model/hatysa_model.py`` follows it bit for bit. It
covers the block as delivered, built with ``LANES`` = 2. The RTL's other
size, ``LANES`` = 1, is not delivered, and its port timing is not specified
here.

Ports
-----

All ports are single-bit or packed vectors. The core side runs on ``clk``
and the ring on ``ring_clk``. Inputs are sampled and outputs change on the
rising edge of the port's clock.

=================== ===== ======== ========= ==============================
Port                Dir   Width    Clock     Function
=================== ===== ======== ========= ==============================
``clk``             in    1        \-        core clock, 160 MHz
``rst_n``           in    1        async     core reset, active low
``ring_clk``        in    1        \-        ring clock, 20 MHz
``ring_rst_n``      in    1        async     ring reset, active low
``ring_in_data``    in    1        ring_clk  serial data from the upstream node
``ring_in_frame``   in    1        ring_clk  frame strobe from the upstream node
``ring_out_data``   out   1        ring_clk  serial data to the downstream node
``ring_out_frame``  out   1        ring_clk  frame strobe to the downstream node
``test_mode``       in    1        static    1 in scan test, 0 in operation
``scan_en``         in    1        static    scan shift enable
``scan_in``         in    9        both      chain inputs, 0 to 7 on clk, 8 on ring_clk
``scan_out``        out   9        both      chain outputs
``snap_valid``      in    1        clk       beat offered
``snap_ready``      out   1        clk       beat can be accepted
``snap_first``      in    1        clk       beat 0 of a block
``snap_elem0_i/q``  in    12 + 12  clk       element 2j bin, I and Q
``snap_elem1_i/q``  in    12 + 12  clk       element 2j+1 bin, I and Q
``snap_sum_i/q``    in    16 + 16  clk       beamformed sum of the bin, I and Q
``tap_valid``       out   1        clk       taps on the tap port
``tap_first``       out   1        clk       taps of beat 0 of a block
``tap_elem0_i/q``   out   16 + 16  clk       new tap of element 2j
``tap_elem1_i/q``   out   16 + 16  clk       new tap of element 2j+1
=================== ===== ======== ========= ==============================

In operation ``test_mode`` and ``scan_en`` are held at 0. ``scan_out`` is
0 until the chains are stitched in the layout.

Snapshot input
--------------

A block holds 64 bins of 16 elements and is sent bin-major as 512 beats.
Beat k of a block (k = 0 to 511) carries bin b = k / 8 and element pair
j = k mod 8: ``snap_elem0`` is element 2j and ``snap_elem1`` is element
2j+1. A beat is accepted on a rising ``clk`` edge at which ``snap_valid``
and ``snap_ready`` are both high. ``snap_first`` is high on beat 0 and
low on every other beat.

``snap_ready`` is high whenever the core is out of reset, so the engine
never refuses a beat and takes one block every 512 cycles when beats come
back to back. The channelizer may leave gaps of any length between beats,
inside or between blocks.

The sum is read only on the first beat of each bin (j = 0). The channelizer
holds the same sum on the other seven beats, and what it drives there is
ignored.

Number formats
--------------

Every value is a two's-complement integer. The table gives the scale that
relates the integer to the quantity it stands for.

============ ====== ================== ====================================
Quantity     Bits   Scale of one LSB   Note
============ ====== ================== ====================================
x (element)  12     2^-11              Q0.11, range [-1, 1)
s (sum)      16     2^-11              Q4.11, same LSB as x
w (tap)      16     2^-14              Q1.14, unity is 0x4000
r (residual) 18     2^-11              same LSB as x
p (product)  31     2^-22              x times r, exact
c (cross)    16     2^-22 x 2^shift    scaled product, accumulated
P (power)    24     2^-13 of abs(s)^2  per-bin beam power average
e (exponent) 5      \-                 per bin, 0 to 11
============ ====== ================== ====================================

The channelizer forms the beam with the conjugate taps,
s = sum over e of conj(w_e) x_e. The engine uses the same convention, so
an element's own contribution to the sum is conj(w) x.

Arithmetic
----------

For each beat, each unmasked element e with tap w and cross-spectrum c
(both read from the element's word for bin b) is processed as follows. All
divisions by powers of two round towards minus infinity (arithmetic right
shift), and sat16 clamps to [-32768, 32767], I and Q separately.

1. Own contribution, exact: ``a_i = w_i x_i + w_q x_q`` and
   ``a_q = w_i x_q - w_q x_i`` (that is conj(w) x, scale 2^-25).
2. Residual: ``r = floor((s * 2^14 - a) / 2^14)``, per component. The
   result always fits in 18 bits.
3. Product, exact: ``p_i = x_i r_i + x_q r_q`` and
   ``p_q = x_q r_i - x_i r_q`` (that is x conj(r)).
4. Scaling: ``p_s = sat16(floor((p + h) / 2^shift))`` with
   ``h = 2^(shift-1)`` for shift > 0 and h = 0 for shift = 0, so the
   rounding is half up.
5. Accumulation: ``c' = sat16(c + p_s)``. In the first block of an
   integration c is read as 0.
6. On an update block only: ``n = min(step + e_b, 31)``,
   ``inc = floor((c' + h_n) / 2^n)`` with ``h_n = 2^(n-1)`` for n > 0 and
   0 for n = 0, and ``w' = sat16(w + inc)``. The accumulator is then
   cleared (c' = 0 is written).

The tap w in the word is always the one that the tap port sent last for
that element and bin (see Masks), so step 1 removes the same contribution
that the channelizer put into the sum.

Beam power and step exponent
----------------------------

On the first beat of every bin (j = 0), in every block that the engine
processes other than a start block, the beam-power unit updates the bin's
average P[b] (24 bits, unsigned in use) from the beat's sum:

* ``q = (s_i^2 + s_q^2) / 2^9``, rounded down, at most 2^22.
* In the first block after a start block (the seed block), ``P[b] = q``.
* In every later block, ``P[b] = P[b] + floor((q - P[b]) / 8)``.

The step exponent of the bin is then ``e_b = max(0, msb(P[b]) - K)``,
where msb is the position of the leading one, with ``e_b = 0`` for
P[b] = 0, and the reference level K is 11. Every beat of bin b in a block
uses the e_b that includes that block's update of P[b].

K is fixed from the formats. P[b] has its leading one at bit 22 at most, so
K = 11 keeps the largest exponent at 11, and at full-scale beam a step of 0
to 4 still leaves increments of two or more bits out of the 16 of c'. Any
smaller K would push the exponent of a strong beam past the point where
every increment is zero. The table gives e_b for a steady beam of amplitude
abs(s) on one component (dBFS relative to 2^15) and the steps that give
non-zero increments at that level (n at most 15).

========== ============ ===== ==================
abs(s)     Level        e_b   Steps with n <= 15
========== ============ ===== ==================
1,024      -30 dBFS     0     0 to 15
2,048      -24 dBFS     2     0 to 13
4,096      -18 dBFS     4     0 to 11
8,192      -12 dBFS     6     0 to 9
16,384     -6 dBFS      8     0 to 7
32,767     0 dBFS       9     0 to 6
========== ============ ===== ==================

A beam of -30 dBFS or weaker has e_b = 0, and its adaptation rate is set
by the step alone.

Blocks, integrations and the tap output
---------------------------------------

The engine is in one of three states: stopped, starting and running. It
leaves the stopped state only through a start block.

Every block that the engine processes is one of these kinds:

* A start block, the first block after ``start`` is applied. It writes
  every unmasked element's tap as unity (I = 0x4000, Q = 0) and every
  masked element's as zero, each with a zero accumulator, and sends those
  initial taps on the tap port. It does not touch the beam-power averages.
  When all 512 of its beats have been accepted without a framing error, the
  engine is running and the next block begins the first integration.
* An integration block. An integration is ``integration + 1`` blocks
  (1 to 64). Its first block reads every accumulator as zero. Its last
  block is the update block: it computes the new taps, clears the
  accumulators and sends the new taps on the tap port. With an integration
  of one block, the first block is also the update block.

The tap port carries taps only for start and update blocks. For the beat
accepted at rising edge n, ``tap_valid`` is high for exactly one cycle,
after rising edge n + 10, with ``tap_elem0`` the new tap of element 2j and
``tap_elem1`` that of element 2j+1, and ``tap_first`` high for beat 0.
Taps leave in the order their beats came in, and gaps between beats appear
unchanged between taps. The latency of 10 cycles is within the filter
bank's tap-load window of 12 cycles.

Configuration and when it takes effect
--------------------------------------

The configuration image is 32 bits:

======= ================ ==================================================
Bits    Field            Meaning
======= ================ ==================================================
0       ``start``        1 runs the engine, 0 stops it
5:1     ``shift``        right shift of the products, 0 to 31
9:6     ``step``         step exponent of the tap update, 0 to 15
15:10   ``integration``  integration length minus one, 0 to 63
31:16   ``mask``         bit e set drops element e
======= ================ ==================================================

The core copies each new image into a pending register (see The register
ring). Nothing in the pending register acts at once. The image is applied
at the first beat of a block, which is a beat accepted with ``snap_first``
that becomes beat 0 (see Framing). An erroring beat is never a first beat,
and nothing is applied at it. What a first beat does depends on ``start``
and the engine's state:

* If ``start`` is 0, the engine stops. That block and every later one is
  accepted and dropped until a start block. An integration that was running
  is abandoned, and no taps are sent.
* If ``start`` is 1 and the engine is stopped or starting, or the restart
  flag is set, the block is a start block. The whole pending image
  (``shift``, ``step``, ``integration`` and ``mask``) takes effect at its
  first beat and is used for its taps. The restart flag is cleared.
* If ``start`` is 1 and the engine is running, the block continues the
  integration. At the first block of an integration the pending ``shift``,
  ``step``, ``integration`` and ``mask`` take effect. Inside an integration
  they do not change, so an accumulator never mixes two scales or two masks.

Each beat carries the settings it was accepted under to the end of the
pipeline, so an image applied at a block's first beat never reaches a beat
of an earlier block.

The restart flag is set whenever an image with ``start`` = 0 is copied into
the core. It makes a stop followed by a new start count as a restart even
when no block arrives between the two images.

An image copied into the core on rising edge t is applied by a first beat
accepted on edge t + 1 or later. A first beat accepted on edge t uses the
image that was pending before.

A start block that is cut short by a framing error leaves the engine
starting, so the next block in frame is a start block again, with the
pending image. Any block that is cut short leaves the taps that it already
sent in place. The memory and the filter bank then hold the same taps,
because each tap that the tap port sends is written to the element's word
on the same edge, zero for a masked element included.

Masks
-----

A masked element is left out of the products, the accumulation and the
saturation flag. On start and update blocks its tap port field is 0, and
its memory word is written with a zero tap and a zero accumulator on the
same edge. On every other block its word is neither read nor written. The
beam sum and the beam-power average do not depend on the mask.

Once a start block has been accepted in full, the memory therefore holds,
for every element and bin, the tap that the tap port sent last, which is
also the tap in the filter bank. An element whose mask bit is cleared at
the first block of an integration reads its word like any other unmasked
element. Its tap is the one in the filter bank, and its accumulator is read
as zero, as in every first block.

For example, with element 3 masked, an update block that a framing error
cuts at beat 296 (bin 37) has sent zero taps for element 3 in bins 0 to 36
only. Bins 37 to 63 keep the element's earlier taps, in the memory and in
the filter bank alike. When the mask bit is cleared, each lane removes
those taps from the sum, bin by bin.

Framing
-------

After a core reset the engine is out of frame and drops beats until one
carries ``snap_first``, which becomes beat 0. In frame it counts beats. A
beat with ``snap_first`` that is not beat 0, or beat 0 without
``snap_first``, is a framing error. It sets the sticky framing-error status
bit, the erroring beat is dropped, any running integration is abandoned,
and the engine is out of frame again. If the erroring beat was accepted on
edge t, it then drops every beat accepted on edges t + 1 to t + 16, so that the writes of beats already
in the pipeline have landed, and resynchronizes on the next beat with
``snap_first`` after that. A block begun by an early ``snap_first`` is
therefore dropped whole.

Abandoning an integration means that the next block in frame begins a new
integration (or is a start block, if the engine is starting). Beats already
accepted complete normally, and their taps, if any, are sent.

The register ring
-----------------

Each node holds a 32-bit shift register. On a rising ``ring_clk`` edge
with ``ring_in_frame`` low the register shifts one place towards bit 0 and
takes ``ring_in_data`` into bit 31, so the first bit of a frame ends in bit
0. On an edge with ``ring_in_frame`` high the register does not shift: its
contents become the node's configuration image, and the node's status is
loaded into it, as in a JTAG data register.

``ring_out_data`` is bit 0 of the shift register delayed by one flop, and
``ring_out_frame`` is ``ring_in_frame`` delayed by one flop. Each node thus
delays both data and frame by one ring cycle, and all nodes of a chain load
the bits meant for them. For a chain of N nodes the host shifts 32N bits and
then raises ``ring_in_frame`` for one cycle. The first 32 bits shifted go to
the node farthest from the host, and the last 32 to the nearest. After the
frame, the next ring cycles shift the statuses out, LSB first, farthest node
first. The first status bit reaches the chain's output N ring cycles after
the frame edge, and the host can shift the next frame in meanwhile.

Status image, loaded at each frame:

======= ================== ===============================================
Bits    Field              Meaning
======= ================== ===============================================
0       ``running``        the engine is running
1       ``starting``       a start block is due, in progress or cut short
2       ``framing_error``  sticky, cleared when a start block begins
8:3     ``block``          index in the integration of the block in
                           progress, which advances when a block's last
                           beat is accepted, and 0 while the engine is
                           stopped or starting
9       ``saturated``      sticky: a product or a tap that the engine
                           keeps has saturated since the last start block
                           or core reset (see Saturation status)
15:10   \-                 0
31:16   ``updates``        update blocks completed since the last start
                           block, modulo 2^16, which advances one clk
                           cycle after ``block`` returns to 0, so one
                           status word can pair ``block`` 0 with the
                           previous count
======= ================== ===============================================

The status is refreshed continuously over the handshake below. A frame on
a rising ``ring_clk`` edge loads a status that the core took no earlier
than 2 clk cycles after the sixth rising ``ring_clk`` edge before it, or
one clk cycle later where a synchronizer resolves late. At 20 and 160 MHz
the status is therefore at most 5.75 ring cycles old. Resets gives the one
exception, after a ring reset.

``ring_clk`` may stop between frames. The bound above counts ring edges,
so it holds across a stop. While ``ring_clk`` is stopped the ring answers
no request from the core, so after a core reset the image comes back only
once ``ring_clk`` runs again.

Ring to core handshake
~~~~~~~~~~~~~~~~~~~~~~

A frame load toggles an image flag in the ring domain. The core
synchronizes the flag through two flops and, on each change, copies the
image, which is stable by then, into its pending register. The copy lands
on the third rising ``clk`` edge after the ``ring_clk`` edge of the strobe,
or on the fourth if the flag change misses the first edge's setup time. A
copy of an unchanged image has no effect, except that an image with
``start`` = 0 sets the restart flag again.

After a core reset the core raises a request level, which the ring
synchronizes through two flops. While the ring sees the request and holds an
image loaded by a frame since its last reset, it toggles the image flag on
every ring cycle, and the core clears the request at its first copy. The
core and the ring thus agree without a new frame, whatever the length of the
reset. The core reset also clears the image flag, asynchronously, and
releases it through a two-flop synchronizer on ``ring_clk`` after the core's
own release. Both ends of the flag therefore start from 0, and the core
copies only an image that the ring sends. A ring reset leaves the flag
alone, so an image that the ring loaded before a ring reset still reaches
the core, where a running engine keeps it.

The ring's reset state crosses to the core through a two-flop synchronizer
as well. While the core sees the ring in reset and the engine is not
running (stopped or starting), it clears the pending image to all zero on
every ``clk`` edge, as if an all-zero image had been copied, so the restart
flag is set as well. A running engine keeps its pending image.

Status goes the other way with a toggle and an acknowledge. The core loads
its status into a holding register and toggles a flag. The ring copies the
holding register on the third rising ``ring_clk`` edge after the toggle and
returns the flag on the same edge, and the core loads the next status 2 to
3 clk cycles after that edge. With both clocks running the ring takes a new
copy on every first to third ``ring_clk`` edge.

Resets
------

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own clock domain. ``rst_n`` also clears the ring's
image flag, which is released through a second two-flop synchronizer on
``ring_clk`` after the core's own release. ``test_mode`` bypasses every
reset synchronizer except the ring reset's clear synchronizer. With
``test_mode`` as well, the node shifts and loads frames from the third
rising ``ring_clk`` edge after ``ring_rst_n`` rises, and ``ring_out_data``
is undefined on the first. Each reset must stay low for at least two cycles of its
own clock, with that clock running. Nothing longer is needed, because every
crossing is a level that the other side samples until it is served.

The ring reset reaches the image only through a two-flop synchronizer
without a reset. Its output clears the shift register and the image-loaded
flag on ``ring_clk`` and disables the configuration register's clock gate
and the image flag. It falls on the second rising ``ring_clk`` edge after
``ring_rst_n`` falls (the third if the first flop resolves late) and rises
on the second edge after the release, with the rest of the node. A frame
strobe on the first two edges after the fall therefore still loads the
image, and the configuration register takes either the frame's whole image
or none of it, whenever the reset falls. Nothing else in the node that the
reset clears at once feeds the image.

================= ========================================================
Reset             Effect
================= ========================================================
``rst_n``         Clears the whole core: engine stopped and out of frame,
                  pending image all zero, restart flag, beam-power
                  averages and exponents, status. It also clears the
                  ring's image flag. ``snap_ready`` and ``tap_valid`` are
                  low during the reset. The memory contents are kept but
                  never used before a start block rewrites them. After the
                  release the core requests the ring's image. If the ring
                  holds one loaded by a frame since its last reset, and
                  that image has ``start`` = 1, the first block in frame
                  after the copy is a start block. Until the core's first
                  status after the release reaches the ring, a frame can
                  load the status from before the reset, or a word that
                  mixes it with the new status.
``ring_rst_n``    Clears the ring node: output flops, ready flag, status
                  copy and status synchronizer at once, and the shift
                  register and the image-loaded flag on the third
                  ``ring_clk`` edge.
                  The image flag and the configuration register keep their
                  contents. Frames are ignored from the third ``ring_clk``
                  edge of the reset, and a frame on the first or second
                  edge loads. While the core sees the ring in reset and the
                  engine is not running, the core clears the pending
                  image, so no start block begins until a frame with
                  ``start`` = 1 arrives. A start block already in progress
                  completes, and the next first beat stops the engine
                  unless a new frame has arrived. A running engine keeps
                  its configuration and is not disturbed. Until the next
                  frame, a core reset leaves the engine stopped.
both together     In any order or overlap, once both have been applied,
                  the engine is stopped until a frame with ``start`` = 1
                  arrives, and that frame's first block in frame is a
                  start block. A start block that begins before the core
                  sees the ring in reset completes, and the next first
                  beat stops the engine. The one exception is a start
                  block that completes after ``rst_n`` is released and
                  before ``ring_rst_n`` falls. The engine then runs on, as
                  after a ring reset alone.
================= ========================================================

The core clears the pending image of an engine that is not running on
every rising ``clk`` edge from the third after ``ring_rst_n`` falls to the
second after the third rising ``ring_clk`` edge after its release, each
one edge later where a synchronizer resolves late.

After power-up and before the ring's first reset, the ring's state is
undefined. A core reset released before that ring reset can take an image
from that state, in answer to its request, about 3 ring cycles after its
release, and a block sent before the ring reset falls can start the engine
on it. The ring reset then withdraws the image, unless a start block has
already completed and the engine is running. At power-up ``ring_rst_n`` must
therefore be applied before ``rst_n`` is released, or no block sent until
both resets have been applied.

First access after a reset:

* ``rst_n``: ``snap_ready`` rises on the third rising ``clk`` edge after
  ``rst_n`` rises, or the second if the release meets the first edge's
  setup time. A beat accepted on the first edge with ``snap_ready`` high is
  taken. The pending image stays all zero until the ring's image is
  copied, so a block whose first beat is accepted on the copy edge or
  earlier is dropped. The ring, if it holds an image, answers the request
  from the third rising ``ring_clk`` edge after ``snap_ready`` rises, and
  the core copies the image on the third rising ``clk`` edge after that
  ring edge, or the fourth if the flag change misses the first edge's
  setup time. At 20 and 160 MHz the copy lands between 2 ring cycles plus
  3 clk cycles and 3 ring cycles plus 5 clk cycles after the release
  (118.75 to 181.25 ns). The first block whose first beat comes after the
  copy edge is a start block if the image has ``start`` = 1.
* Status after ``rst_n``: a frame up to the fourth rising ``ring_clk`` edge
  after ``rst_n`` rises can load the status from before the reset. From the
  fifth edge on, a frame loads the core's status.
* ``ring_rst_n``: the node shifts from the third rising ``ring_clk`` edge
  after ``ring_rst_n`` rises. A frame strobe on that edge loads the image.
  A frame on the third to fifth ``ring_clk`` edge after the release loads
  status 0, one on the sixth to eighth a status that the core took between
  2 clk cycles after the sixth rising ``ring_clk`` edge before
  ``ring_rst_n`` fell and the fifth edge after the release, also where
  ``rst_n`` was applied meanwhile, and from the ninth edge on a frame loads
  the core's status, within the bound of The register ring.

Ring edges are counted here for a release that meets the setup time of the
first ``ring_clk`` edge. A release that misses it moves each of them one
edge later.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - New image copied on the edge of a first beat
     - The first beat uses the image pending before.
   * - Images with start 0 then 1 before any first beat
     - The restart flag forces a start block.
   * - Image with start 0 while a start block runs
     - The block finishes, and the next first beat stops the engine.
   * - Framing error in a start block
     - The next block in frame is a start block again.
   * - Framing error in the first block of an integration
     - The integration is abandoned, and the next block in frame begins a
       new one with the taps that the tap port sent last. The seed of beam
       power repeats in the next block if it was the seed block.
   * - Frame strobe during ``ring_rst_n``
     - Ignored from the third ``ring_clk`` edge after the fall (the fourth
       if the synchronizer resolves late). A strobe on an earlier edge
       loads the frame's whole image.
   * - Ring reset that falls at the edge of a frame strobe
     - The configuration register takes the frame's whole image, and the
       image flag toggles. The register never holds part of two images.
   * - Ring reset that falls while a frame's image is crossing to the core
     - A running engine keeps the image. Otherwise the core clears it once
       it sees the ring in reset, and the engine does not start on it. A
       first beat accepted between the copy and the clear begins a start
       block, which completes. The next first beat then stops the engine,
       or begins a start block if a frame with ``start`` = 1 has arrived
       since.
   * - Core reset during a ring frame
     - The frame loads, and the ring sends the image in answer to the
       core's request after the release.
   * - Memory read and write of one bank on one edge
     - Internal only. The write waits one cycle, which is not visible at
       the ports.
   * - Beats of two blocks in the pipeline at once
     - Each keeps the settings it was accepted under.

The seed of the beam-power averages is only complete when the seed block
has been accepted in full. If it is cut short, the next block in frame
seeds again.

Saturation status
-----------------

This section defines when status bit 9 (``saturated``) is set and when it
is cleared. The flag was added in release 1.4, and earlier releases read 0
in this bit.

What saturates
~~~~~~~~~~~~~~

A value saturates when sat16 has to replace it. Two places count, in
either lane and for I and Q alike:

* Scaling (step 4 of Arithmetic). Let ``x = p / 2^shift`` be the scaled
  product before rounding. The product saturates when x >= 32767.5 or
  x < -32768.
* Tap update (step 6). The tap saturates when ``w + inc`` is above 32767
  or below -32768.

On the positive side the rule is the rounded value's: 32767.5 rounds half
up to 32768, which sat16 clamps. On the negative side the rule follows the
clamp select of the scaling stage, which tests the value before rounding.
Every x in [-32768.5, -32768) therefore counts, although it rounds half up
to -32768 and the output equals the rounded value. We accept this because
the flag tells the host that the shift or the step exponent is too small,
and a value within half an LSB of the limit tells it that as well as one a
whole LSB past it.

=================== ============ ==========================================
x (shift 2 and up)  Scaled       Saturates
=================== ============ ==========================================
32767               32767        no
32767.25            32767        no
32767.5             32767        yes
-32768              -32768       no
-32768.25           -32768       yes
-32768.5            -32768       yes
-32768.75           -32768       yes
-32769              -32768       yes
=================== ============ ==========================================

For the tap update, ``w + inc`` of exactly 32767 or -32768 does not
saturate, and 32768 or -32769 does. The accumulation's own sat16 (step 5)
does not set the flag.

Which beats count
~~~~~~~~~~~~~~~~~

Only what the engine keeps counts: products and taps of accepted beats in
frame, of elements that are not masked.

* A product counts on every such beat of a block that is not a start
  block. A start block writes the initial tap and a zero accumulator, so
  its products are not kept and do not count.
* A tap update counts only on an update block that is not a start block.
* A masked element's product and tap are never computed, and a dropped
  beat (out of frame, during the holdoff after a framing error, or while
  the engine is stopped) is not processed, so neither counts.
* The zero word that a start or update block writes for a masked element
  is not a tap update and does not count.

When the flag changes
~~~~~~~~~~~~~~~~~~~~~

Edges are numbered as in the pipeline of the plan: edge n is the n-th
rising ``clk`` edge after the edge on which the beat is accepted.

* A product that saturates on a beat accepted on edge t sets the flag on
  edge t + 8, one edge after its scaled value is registered. A tap that
  saturates sets it on edge t + 11, two edges after the tap is registered.
  The same edges hold in both lanes. The ring's status read cannot resolve
  the difference of a few core cycles.
* When a start block begins, with its first beat accepted on edge s, the
  flag reads 0 from edge s + 1 on, the edge on which the update count is
  cleared. A saturation whose setting edge is s + 1 is lost. One whose
  setting edge is s + 2 or later sets the flag, even when its beat was
  accepted before s.

============ ======================== ======================== ============
Source       Setting edge             Beats of an earlier      First beat
                                      block that count after   lost
                                      the clear
============ ======================== ======================== ============
product      t + 8                    s - 6 to s - 1           s - 7
tap update   t + 11                   s - 9 to s - 1           s - 10
============ ======================== ======================== ============

* A core reset clears the flag, and no beat accepted before the reset sets
  it afterwards, since the reset empties the pipeline. A ring reset clears
  the ring's copy of the status, bit 9 included.
* Bit 9 crosses to the ring with the rest of the status word, over the same
  handshake, so the copy loaded at a frame is as old as the other fields.

