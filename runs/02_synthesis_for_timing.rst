Synthesis for timing
====================

The first placement with a short ABC script (one ``&dch``/``&nf`` round,
two ``&syn2``/``&if -g``/``&synch2`` rounds) and Yosys's Brent-Kung carry
lookahead ended at -1.87 ns. The worst paths were the beam-power squares
(``u_beam_power.power_1``) and the tap update into ``bank_write_data``:

.. code-block:: text

   -1.87 gen_lane_1.u_lane_1.s_i[2]$_DFF_P_ -> u_beam_power.power_1[16]$_DFF_P_
   -0.77 u_lane_0.step_shift_8[0]$_DFF_P_  -> bank_write_data[33]$_SDFF_PP0_

Both end in wide carry-propagate adds. We compared scripts on the
synthesized netlist alone, timed at the slow corner with the functional
SDC after ``repair_design`` and without wires, which takes a minute a
variant. Each table compares one RTL snapshot.

=========================================== ============= =================
Variant (first snapshot)                    ``power_1``   ``bank_write_data``
=========================================== ============= =================
Short script, Brent-Kung                    -0.99 ns      -0.72 ns
Short script, Kogge-Stone                   -0.18 ns      -0.42 ns
Two restructuring rounds, ``&dch -f``       -0.66 ns      +0.32 ns
Same, Kogge-Stone                           -0.22 ns      +0.52 ns
=========================================== ============= =================

The later snapshot split the beam-power update into more stages, so the
lanes' adds became the reference paths:

=========================================== ============ ============ ==========
Variant (second snapshot), Kogge-Stone      Worst        Lane adds    Area
=========================================== ============ ============ ==========
``&dch -f``, ``&nf -R 1000``                +0.54 ns     +1.08 ns     511,273 um2
``&dch -f``, plain ``&nf``                  +0.46 ns     +2.30 ns     513,453 um2
``&dch -f``, ``&nf -p``                     +0.35 ns     +2.24 ns     510,999 um2
=========================================== ============ ============ ==========

``-R 1000`` relaxes the delay target of ``&nf``, which we had not meant.
Plain ``&nf`` and ``&nf -p`` (pin permutation) time the lanes alike, and
``-p`` does it in 2,500 um2 less. The
worst path of the last row is an input path (``snap_first`` into
``u_control``), which synthesis cannot shorten. We kept ``&nf -p`` in
``flow/lib/abc.script`` and a Kogge-Stone map for ``$lcu`` in
``flow/lib/adder_map.v``.

================================ =========== =========== ===========
Placement (``make place``)       WNS         TNS         Cell area
================================ =========== =========== ===========
Short script, Brent-Kung         -1.866 ns   -14.76 ns   654,637 um2
``&nf -R 1000``, Kogge-Stone     -0.495 ns   -3.70 ns    638,186 um2
``&nf -p``, Kogge-Stone          -0.325 ns   -1.84 ns    638,781 um2
================================ =========== =========== ===========

The RTL changed between the first and second placement as well, so that
row mixes both effects. Not tried: synthesis with the module hierarchy
kept, and retiming.
