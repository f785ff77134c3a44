Hand-off review
===============

The views of run 10 (build/views_run9, written from a database of the same
digest) and the integration notes were read as the chip team would read
them, by someone who wrote none of them. The review timed the netlist and
the models in plain OpenSTA with both SPEFs and both standalone SDCs,
probed the GDS with KLayout, parsed the LEF, Liberty and netlists, traced
the scan chains, and fed the readback scripts damaged copies of its own.
It did not run DRC or LVS, and read the SPEF only in its headers and net
count. It found one blocking fault, eleven to fix and eight notes. Each is
fixed or listed below.

================ ======================================================= ============================
Finding          What was seen                                           Outcome
================ ======================================================= ============================
Model margin     On ``snap_first`` to ``status[8]`` at the slow corner   notes ask for 0.4 ns and
                 the model reads +0.425 ns, the flat netlist with the    explain it; the derate gap
                 standalone SDC +0.187 ns and sign-off +0.075 ns, while  stays open
                 the notes asked for 0.25 ns of margin
Standalone hold  every ``-min`` delay counts from the fast corner's      notes say so; per-corner
                 arrival, so input hold at the slow corner reads         SDCs are not written
                 -0.728 ns (98 ports)
Insertion delay  2.241 ns in the notes with a driving cell, 1.991 ns     notes name the reference
                 mean without, 2.193 ns in the model
Strap count      notes said 23 and 24, the LEF and GDS hold 22 and 23    fixed in the notes
IR drop          notes said the drop was computed at the chip's          fixed in the notes; the
                 crossings; it was fed along the whole straps            chip's drop is not computed
Supplies         VDD and VSS were signal inputs in the Liberty           ``pg_pin`` groups now
Liberty header   no operating conditions; the area had no semicolon      fixed in the writer; the
                 and was not the die's                                   readback now checks both
Reset arcs       setup arc only, no removal arc, no reason given         reason in the notes
TopMetal1        notes forbade it, the LEF leaves it free between straps notes follow the LEF
Fill             notes said "with fill"; the GDS has filler cells only   notes corrected; no metal
                                                                         fill, density not checked
Readbacks        the abstract check passed a VDD strap moved into VSS,   listed as open; the
                 the Liberty check a slow model at the fast corner's     Liberty check now refuses
                 voltage and the smaller area, the netlist check two     wrong conditions, area and
                 buffer inputs swapped, the SDC check an input budget    supplies
                 of 0; the Liberty tolerance (5% of the period) is
                 larger than the block's setup slack
Power wording    "idle is 9% of that" read as 9% of 92 mW                fixed in the notes
Clock pins       ``USE SIGNAL`` on ``clk`` and ``ring_clk`` in the LEF   listed
Fanout           plain OpenSTA counts two nets over 8 loads, diodes      listed; sign-off leaves
                 included                                                diodes aside
SPEF             only capacitance is scaled between the corners          as sign-off extracts
SRAM fast view   cells at -40 C with the SRAM's fast view at -55 C       the kit's only fast view
Scan ports       timed in the functional model                           notes say how they are held
SRAM test        the memories can't be tested from the chip              stated in the notes
Masked power     64.1% at the slow corner against 65%                    in the notes
North keep-out   none stated                                             notes say none is needed
================ ======================================================= ============================

After the Liberty fixes, ``make views`` and ``make views-fails`` were run
again on the same database. Both passed, and the new case (a slow model
with ``nom_voltage`` 1.32) failed the readback as it should:

.. code-block:: text

   LIBERTY FAIL: slow model build/views_run9/work/cases/fast_voltage_slow.lib: nom_voltage is 1.32, not 1.08
   every view check refused its damaged copy
