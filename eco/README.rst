Metal-only ECOs
===============

The block carries clusters of spare cells, placed after global placement.
Their inputs are tied low through the cluster's own tie cells and their
outputs are left open. A metal-only ECO uses them on the routed, filled
database of a base run. It reconnects pins, routes the nets whose pins
changed, fills the metal again with the base's rules and streams a new GDS.
Every instance keeps its master, place and orientation, so the base's
masks up to contact stay valid.

Layout of an ECO
----------------

Each ECO has a folder ``eco/NAME``:

================ ==============================================================
File             Contents
================ ==============================================================
``patch.tcl``    The netlist change, written with the commands below only
``signoff.toml`` Its sign-off configuration, with the block's limits, a
                 ``[frozen]`` table against the base and its own goals
``rtl.patch``    Optional. A unified diff against ``rtl/`` and ``tb/``, for an
                 ECO that changes the function
================ ==============================================================

A patch names cells by instance and pin, never by net, because net names
change whenever the base is rebuilt. Spares are named
``spare_cNN_KIND_I`` (``spare_c31_flop_2``, ``spare_c05_nand2_1``) and their
tie cells ``spare_cNN_tielo_I``. Flop 1 of each cluster has a free place on a
leaf of its local clock gate, each cluster's spare clock gate has a free load
on a trunk net, and one flop near the ring node has a place on ``ring_clk``
(the properties ``clock_slot`` and ``clock_enable``). Other spare flops have
none, so they are best used to take over a register's own leaf connection.

Patch commands
--------------

Each command prints one line to the log and to ``reports/patch.rpt``, and
stops the run on a misuse.

=============================== ================================================
Command                         Action
=============================== ================================================
``eco_use SPARE``               Clears dont_touch on a ``spare_*`` cell
``eco_cut INST/PIN``            Disconnects a pin from its spare tie net
``eco_move FROM/PIN TO/PIN``    Moves the net on FROM to TO, which must be open
                                and of the same direction
``eco_tie INST/PIN TIE``        Connects an open input to a spare tie cell,
                                up to 8 loads on the tie
``eco_diode INST/PIN DIODE``    Connects a spare diode to the net on the pin
``eco_rename INST NEW_NAME``    Renames a cell, which keeps its place
=============================== ================================================

A cell is rebuilt from a spare in four steps: ``eco_use`` the spare,
``eco_cut`` each of its tied inputs, ``eco_move`` each pin of the old cell to
it, and ``eco_tie`` the old cell's inputs to the ties that were freed. Three
renames then give the spare the old cell's name and the old cell the
spare's, so that a register keeps its name for the equivalence check. The
drill in ``eco/drill`` does this for one lane register and one gate.

Running
-------

.. code-block:: sh

   make eco-build ECO=drill                         # from build/flow/hatysa_eq
   make eco-build ECO=drill BASE=build/flow/NAME    # from another base
   make eco-signoff ECO=drill BASE=build/flow/NAME
   make ecos eco-signoffs                           # every ECO under eco/
   make eco-fails                                   # the engine's refusals

``eco-build`` builds the base to its GDS first when ``BASE`` is the flow's
own folder. It runs again only when the content of its inputs changes. The
results go to ``build/eco/NAME``:

==================== ==========================================================
File                 Contents
==================== ==========================================================
``fill.odb``         The routed database with its new fill, for sign-off
``fill.def``         The same as DEF, from which the GDS is streamed
``final.odb``        The routed database without fill
``final.spef``       Its extraction at nominal RC
``final.gds``        The GDS
``reports/``         ``patch.rpt``, router and antenna reports, and timing on
                     the extraction (``final.summary``)
==================== ==========================================================

The folder has the same files as a flow folder, so the gate-level scripts
take it as one (``scan_shift.py --flow build/eco/drill``, and
``CHECK_DB=build/eco/drill/final.odb`` for the floorplan check).
``eco-signoff`` writes to ``build/signoff/hatysa_eq-NAME``.

What stops an ECO
-----------------

The engine compares every master, place and orientation with the base, and
the instance count, once after the patch and once after routing. Any
difference stops it with ``ECO FAIL`` before anything is saved. It runs no
repair, legalization, buffering or filler command. The base's fill is
removed, the touched nets lose their wires and are routed again
incrementally, and the run stops on any router violation, on a touched net
left without a wire, or on an antenna violation. An antenna is mended in the
patch, with ``eco_diode`` or another choice of spare, since
``repair_antennas`` would add cells.

In ``signoff.toml``, ``keep`` holds ``base_layers`` (the same cells in the
same places), the pins and the outline. The ``layers`` list names the layers
that must not change at all, which here are TopMetal1 and TopMetal2 with
their vias. Metal1 to Metal5 carry the new wires and the new fill. Sign-off
counts each rename as a moved cell, so the drill reports four moved cells
and no added, removed or resized one.

ECOs that change the function
-----------------------------

With an ``rtl.patch``, make copies ``rtl/`` and ``tb/`` to
``build/eco/NAME/src`` and applies the patch there with ``patch -p1``. It
writes ``build/eco/NAME/design.json`` with the copy's paths and synthesizes
the copy as the flow does, into ``build/eco/NAME/synth.v``. The ECO's ``signoff.toml``
then names that netlist as ``synth`` and that ``design.json`` as ``design``,
and the patch reconnects spares until the database matches it.
