Parasitics matched to sign-off
==============================

Run 8 met setup by +0.212 ns in the flow and missed it by 0.105 ns in
sign-off, on the same layout. Both extract with the same OpenRCX rules of
the kit's flow and the same via resistances, and the two SPEF files differ
in one header line. Sign-off writes ``*C_UNIT 1.12 PF`` for the slow corner
and ``*C_UNIT 0.88 PF`` for the fast one, so every capacitance, wire and
coupling alike, is 12% above nominal at the slow corner and 12% below at
the fast one. The flow read its nominal SPEF at both corners, and its
placement and global-route estimates used the platform's nominal layer
values. Every repair step therefore worked to loads 12% light at the slow
corner, which is also why the two bank write-data nets that met their
300 fF limit in the flow at a 25% margin came out at 359 and 329 fF.

Fix
---

- ``set_parasitics`` (flow/lib/common.tcl) sets each layer's and the
  wire's resistance and capacitance for each corner on its own, with the
  capacitance scaled by ``rc_scale`` from the block's setup (slow 1.12,
  fast 0.88). Placement, tree and global-route estimates follow it.
- Extraction writes one nominal SPEF and reads it back at each corner
  through a copy whose ``*C_UNIT`` line carries that corner's scale, as
  sign-off's does. The copy is refused unless the line is found.
- ``make final-modes`` times the final database in each sign-off mode
  (func and shift SDC, with their case analysis) on the flow's own
  extraction, so that its figures can be set beside sign-off's.

Check on one database
---------------------

Run 8's final database (build/flow/run9), timed in the functional mode by
``flow/lib/mode_report.tcl`` on the flow's extraction read at the scaled
corners, against sign-off's own run on the same database
(build/signoff_run8):

============================ ============ ============ ============
Figure                       Flow before  Flow now     Sign-off
============================ ============ ============ ============
Setup WNS, slow              +0.212 ns    -0.105 ns    -0.105 ns
Setup TNS, slow              0            -0.105 ns    one endpoint
Hold WNS, slow               not run      +0.024 ns    +0.024 ns
Setup WNS, fast              not run      +2.729 ns    +2.728 ns
Hold WNS, fast               not run      -0.002 ns    -0.002 ns
Worst load                   not run      0.36 pF      358.6 fF
============================ ============ ============ ============

"Flow before" is the nominal extraction timed at the slow corner alone in
a session of its own. The worst path and the worst load are the same pins
in all three columns (``u_lane_0.fresh_2`` to
``u_lane_0.residual_sum_i_3[26]``, and ``bank_write_data[105]``). The
shift mode was not compared on this database. The flow's stage summaries
use the flow SDC, which leaves scan_en and test_mode free and so times the
shift and capture paths together at the core clock; they read up to
0.09 ns worse than sign-off's functional mode on the same parasitics and
are not meant to match it.

ECO trial on run 8
------------------

The new ECO stage (flow/lib/eco.tcl) was tried on a copy of run 8's routed
database (build/ecotest). The first try extracted and routed in one
session and stopped in the detailed router:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(32.64, 958.65) end=(34.08, 943.74), layer Metal2 on net net11587

The extractor leaves its own segments in the routed wires, so extraction
for the ECO now runs in a session of its own (flow/lib/eco_extract.tcl),
and a session that extracts saves its database first. The second try
changed 76 cells (47 repair buffers, 27 hold buffers, two resized) and
rerouted 75 nets with no router violation, in about 9 minutes. On the
flow SDC, setup went from -0.195 to -0.083 ns and hold from -0.002 to
+0.031 ns. The two bank write-data loads were left at 0.36 and 0.33 pF.
``repair_design`` reported load violations elsewhere and did not touch
these two nets, so the ECO now first gives every driver over its load or
slew limit on the extracted parasitics a buffer beside it for its loads
more than 100 um away. Tried on the same database, that step placed a
buffer on each of the two nets. Run 9 is the first full run with all of
this.
