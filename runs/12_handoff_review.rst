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
Readbacks        the abstract check passed a VDD strap moved into VSS,   fixed, each with a failing
                 the Liberty check a slow model at the fast corner's     case; the Liberty
                 voltage and the smaller area, the netlist check two     tolerance stays open
                 buffer inputs swapped, the SDC check an input budget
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

The three coarse readbacks were then reworked. The abstract check traces
each TopMetal1 strap in the GDS down to the ``VDD`` or ``VSS`` label and
requires it under that LEF pin (22 and 23 straps). The netlist check
compares every instance's cell and the net on each pin between the two
netlists, and their ports with the LEF's pins. The SDC check compares
every port delay of the standalone SDC, within 1 ps, with the mode's
budget plus the clock arrival that the file states. The review's damaged
copies now fail, and ``views-fails`` has a case for each:

.. code-block:: text

   ABSTRACT FAIL: the VDD strap at (1647.98,11.12;1650.18,1077.52) in the GDS is not part of the LEF pin VDD
   NETLIST FAIL: _41693_ (sg13g2_buf_1) pin A: u_beam_power.average[1072] in .../swapped.v, bank_read_data[24] in .../hatysa_eq.pg.v
   SDC FAIL: input delay -max of snap_valid against clk is 0.000, expected 5.141 (2.9 with arrival 2.241)

The clock arrivals that the SDC check uses come from the standalone
file's own comment lines, and nothing checks them against the database.
The strap trace stops at Metal5, where LVS takes over.
