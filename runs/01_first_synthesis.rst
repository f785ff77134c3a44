First synthesis and outline
===========================

The first synthesis of the full RTL (two lanes) gives the cell area from
which the outline is sized. The RTL was the working tree's ``rtl/*.sv``
read as one file list, before ``design.json`` existed. Synthesis is flat
Yosys with ``read_slang``, register names kept, mapped at the slow corner
(``make synth``).

============================================ ==============
Figure                                       Value
============================================ ==============
Cells, without ABC buffers and macros        25,599
ABC buffers                                  1,370
Registers (mapped to ``sg13g2_dfrbpq_1``)    5,362
Clock gates (``sg13g2_slgcp_1``)             123
Cell area from Yosys                         508,474 um2
Cell area after the scan swap                586,372 um2
Same, without the ABC buffers (10,224 um2)   576,148 um2
Four banks                                   372,722 um2
============================================ ==============

The scan swap to ``sg13g2_sdfrbpq_1`` adds 14.5 um2 a register, 77,800
um2 in all, which is why the outline is taken after it. At 53% the core
needs (586,372 + 372,722) / 0.53 = 1,809,611 um2. On a 1.6:1 rectangle
with the long edge south that is 1,701.6 x 1,063.5 um, and the height is
rounded up to whole rows.

==================== ==========================================
Outline              Value
==================== ==========================================
Core                 1,701.6 x 1,065.96 um (282 rows), 1.596:1
Die                  1,721.76 x 1,088.64 um (10.08 and 11.34 um margins)
Start utilization    52.9%
Spine                1,701.6 - 2 x 784.48 = 132.6 um
==================== ==========================================

The cell area with scan (0.576 mm2 without buffers) is above the 0.51 mm2
at which the two-row arrangement stops fitting, and the core is wider than
the 1,630 um minimum, so the plan's floorplan stands and the staggered
alternative is not needed. The count is under the planned 33,000 cells,
and the area per register is close to the plan's 63.5 um2.

Lanes
-----

``LANES`` is set at 2. A synthesis of the same RTL with ``LANES`` = 1 gave
17,477 cells (0.365 mm2) and with ``LANES`` = 2 27,107 cells (0.510 mm2),
both with the same Yosys steps and counted with the ABC buffers. Two lanes
come nearer the planned 33,000 cells, and one lane would halve the block
rate, so the plan's value stands.

Not checked here: the RTL was still changing, so the figures move with
each synthesis. ``build/flow/hatysa_eq/reports/floorplan.summary`` holds
the figures of the latest run.
