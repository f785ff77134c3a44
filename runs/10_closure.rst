Closure run
===========

Run 9 is the first full run from synthesis with the flow's parasitics
matched to sign-off's (:doc:`09_correlation`), the frozen outline as fixed
corners, and the new ECO stage on the routed database. It was built by
``make signoff`` at commit 3cb2203 into build/flow/hatysa_eq, and its whole
sign-off run passed every timing, electrical and layout check.

Changes against run 8
---------------------

- Parasitics at each corner's scale in every estimate and extraction.
- ``repair_timing`` works to a 0.1-ns setup margin at placement, after the
  tree and at global route (0.05 ns at placement and none later before).
- ``repair_design`` also buffers nets longer than 800 um. At global route
  it found 74 long wires and inserted 81 buffers, with 6 slew and 23 load
  violations among them.
- The ECO stage reads the routed extraction, buffers any driver still over
  its load or slew limit, runs ``repair_design`` and setup and hold repair
  (0.05 and 0.03 ns margins), legalizes the new and resized cells with the
  rest locked, and routes the changed nets again.

What the classes came to
------------------------

The two bank write-data loads of run 8 are one class. The tap registers of
each lane feed the tap port in the south strip and the write data of a
north and a south bank, so synthesis merges them into one register whose
net spans the core height. With loads 12% heavier in every estimate, and
nets over 800 um buffered, each such net now gets its repeaters at global
route, and no driver was over its limit when the ECO read the routed
extraction. Sign-off's worst load is now a bank output at 23 fF of 64.

The setup miss of run 8 (an ``o21ai_1`` driving 80 fF towards a
``buf_8`` in ``u_lane_0``) came from repair that saw the wire 12% light.
With the right loads the lane residual paths now start at +0.254 ns. The
worst paths are now the snapshot port's ``snap_first`` into four
``status`` registers at +0.075 to +0.191 ns, inputs that cross the band
from the south pins to the control unit's registers within their 4.15-ns
inside budget. No RTL change was needed.

Hold after routing is repaired at the fast corner on the routed extraction
with a 0.03-ns margin, and the scan paths are included because the flow
SDC leaves ``scan_en`` free. The chains are stitched by location after
global placement, in 40-um bands, serpentine within each band, so
neighbouring registers often sit a few microns apart. Run 8's one hold
miss was such a hop. The ECO put 28 delay cells on the shortest of them,
and the floorplan check now follows delay cells as well as buffers when it
traces the chains.

Figures
-------

============================ ================ ================
Figure                       Run 8            Run 9
============================ ================ ================
Setup WNS, slow (sign-off)   -0.105 ns        +0.075 ns
Hold WNS, fast (sign-off)    -0.002 ns        +0.030 ns
Hold WNS, slow (sign-off)    +0.024 ns        +0.074 ns
Worst load against limit     359 of 300 fF    23 of 64 fF
Setup WNS, slow (flow)       +0.212 ns        +0.075 ns
Hold WNS, fast (flow)        -0.007 ns        +0.030 ns
Global route WNS (flow SDC)  -0.075 ns        -0.119 ns
Router violations            0                0
Cell area                    741,021 um2      752,974 um2
Placed cells                 38,138           39,063
Sign-off verdict             FAIL             FAIL, pending rows only
============================ ================ ================

Run 8's flow figures used nominal RC, run 9's the scaled corners, so only
run 9's flow column matches its sign-off column (to 1 ps). The ECO changed
36 cells (8 repair buffers, 28 delay cells) and rerouted 36 nets, and the
router's violations fell 10, 1, 1, 0 over its passes. It took 7 minutes
at 8 router threads. The stage summaries in the flow folder read:

.. code-block:: text

   stage eco_before   worst_setup_slack_ns 0.095  worst_hold_slack_ns 0.014
   stage eco          worst_setup_slack_ns 0.101  worst_hold_slack_ns 0.030

The make target ran the ECO a second time after its settings file joined
the stage's inputs. The second run wrote a database of the same digest,
so the final stage was not rerun.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/hatysa_eq.toml -j 12`` in
about 25 minutes, and it ended in SIGNOFF FAIL with 27 checks passed. The
only failures were the rows in signoff/pending that no longer had anything
under them:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 62 s
           fail pending/*: nothing fails under the pending row hatysa_eq:electrical: remove the row
   FAIL  slack        39 of 40 items passed, 64 s
           fail pending/*: nothing fails under the pending row hatysa_eq:slack: remove the row
   OPEN  record       0 of 1 items passed, 0 s

The project's own checks on the same database passed in the same target:
scan shift through all nine chains, four-state simulation, idle/full 8.9%
and eight masked/full 63.9%. The floorplan check failed there, because it
stopped at the first hold delay cell in each chain. It was fixed and
passed on the same database afterwards. ``make bench-random`` was not
part of the target yet.
