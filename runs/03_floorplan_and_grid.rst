Floorplan and power grid
========================

The floorplan places the four banks by query on their master and tells
them apart by ``bank_<k>`` in the wrapper's name: banks 0 and 1 in R0 on
the north core edge, banks 2 and 3 in MX with their bottom 11 rows
(41.58 um) above the south core edge, west banks on the west edge and east
banks on the east edge. Rows are cut 20 um around every bank, which leaves
five rows (18.9 um) in the south strip under the banks and the whole
spine. The pins come from ``flow/hatysa_eq/pin_order.cfg`` at a 3.36-um
pitch, centred on the die: the 149 south pins within 250 um either side
of the middle and the 28 north pins inside the spine.

Band straps
-----------

The first grid had 2-um Metal5 straps across the band, and pdngen stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (10.0800, 14.9000) - (1724.1600, 30.4600) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

A Metal5 strap lying over a rail's via stack to TopMetal1 makes pdngen
drop the stack, and with straps running the full width that cuts whole
rails off. Straps centred between two rails pass at widths of 1.0, 1.2 and
1.4 um and fail at 1.6 and 2.0 um. We kept 1.4 um at a 75.6-um pitch
(20 rows), offset 1.19 um, meant to put each strap midway between rails.
Run 6's sign-off showed that pdngen takes the offset to the strap's centre,
which left the straps 0.18 um from the rails' via stacks (M5.b), so the
offset is 1.89 um from run 8 on.
Over the banks the Metal5 straps are 2 um wide at 21 um and connect to the
banks' Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!``. TopMetal1 straps
(2.2 um, 75.6 um) run the full core height and are the block's pins.
``check_power_grid`` passes on both nets after placement.

SRAM view
---------

``repair_design`` stopped on the first placement:

.. code-block:: text

   [ERROR RSZ-0169] Max cap for driver u_bank_3.u_sram/A_DOUT[9] of type
   RM_IHPSG13_1P_256x64_c2_bm_bist is unreasonably small 0.000pF.

The SRAM Liberty gives ``max_capacitance : "6.4e-14"`` in a library whose
unit is 1 pF, while its load tables end at 0.064 pF. ``make views`` writes
copies with 0.064 pF under ``build/flow/views``, which the flow reads in
place of the kit's. Sign-off still reads the kit's file, so the electrical
check will see the same limit. That is open until the first full sign-off
run, where the read-data pins will need a ``[[timing.macro_pin]]`` entry
and a limit in the SDC.
