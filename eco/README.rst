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
``rtl.patch``    Optional. A unified diff against ``rtl/``, for an ECO that
                 changes the function
``bench.patch``  Optional. A unified diff against ``tb/``, ``model/``,
                 ``tests/cases/`` and ``design.json``: the bench, the model and
                 the vectors of the changed function
``chains``       The scan chain lengths after the ECO, one line a chain
                 (``chain 3: 658``), which ``eco-record`` checks
``mutants/``     Optional. Hand mutants of the RTL patch, one diff each
================ ==============================================================

A patch names cells by instance and pin. Where a command takes an existing
net, the patch gets its name from one of the net's pins with ``eco_net``,
because net names change whenever the base is rebuilt. Spares are named
``spare_cNN_KIND_I`` (``spare_c31_flop_2``, ``spare_c05_nand2_1``) and their
tie cells ``spare_cNN_tielo_I``. Flop 1 of each cluster has a free place on a
leaf of its local clock gate, each cluster's spare clock gate has a free load
on a trunk net, and one flop near the ring node has a place on ``ring_clk``
(the properties ``clock_slot`` and ``clock_enable``). Other spare flops have
none, so they are best used to take over a register's own leaf connection.

Patch commands
--------------

Each command except ``eco_net`` prints one line to the log and to
``reports/patch.rpt``, and every command stops the run on a misuse.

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
``eco_connect INST/PIN NET``    Connects an open input to an existing signal or
                                clock net with a driver, and reports the net's
                                loads
``eco_drive INST/PIN NET``      Starts the new net NET at an open output
``eco_net INST/PIN``            Returns the name of the net on a pin, and
                                prints nothing
``eco_rename INST NEW_NAME``    Renames a cell, which keeps its place
=============================== ================================================

A cell is rebuilt from a spare in four steps: ``eco_use`` the spare,
``eco_cut`` each of its tied inputs, ``eco_move`` each pin of the old cell to
it, and ``eco_tie`` the old cell's inputs to the ties that were freed. Three
renames then give the spare the old cell's name and the old cell the
spare's, so that a register keeps its name for the equivalence check. The
drill in ``eco/drill`` does this for one lane register and one gate.

A change of function builds new logic from spares. ``eco_connect`` hangs a
spare's cut inputs on existing nets, and ``eco_drive`` starts a net at its
output, to which loads are then connected. For example, an inverted copy of
a lane register's output for a new load is made with

.. code-block:: tcl

   eco_use spare_c00_inv_0
   eco_cut spare_c00_inv_0/A
   eco_connect spare_c00_inv_0/A [eco_net {u_lane_0.residual_q_4\[10\]$_DFF_P_/Q}]
   eco_drive spare_c00_inv_0/Y residual_q_4_10_n

``eco_connect`` refuses a supply net, a net without a driver and a spare tie
net, which ``eco_tie`` handles with its load limit. Both commands refuse a
pin that is not open and a cell that is still dont_touch.

Running
-------

.. code-block:: sh

   make eco-build ECO=drill                         # from build/flow/hatysa_eq
   make eco-build ECO=drill BASE=build/flow/NAME    # from another base
   make eco-signoff ECO=drill BASE=build/flow/NAME
   make ecos eco-signoffs                           # every ECO under eco/
   make -j2 eco-fails                               # the engine's refusals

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
``reports/``         ``patch.rpt``, the SDC queries (``sdc_queries.rpt``),
                     router and antenna reports, and timing on the
                     extraction (``final.summary``)
==================== ==========================================================

The folder has the same files as a flow folder, so the gate-level scripts
take it as one (``scan_shift.py --flow build/eco/drill``, and
``CHECK_DB=build/eco/drill/final.odb`` for the floorplan check).
``eco-signoff`` writes to ``build/signoff/hatysa_eq-NAME``.

The detailed router takes ``route_threads`` from the block's setup (8). The
environment variable ``ECO_THREADS`` overrides it, so that two runs can
share the machine (``make eco-build ECO_THREADS=4``). On release 1.3's
base the drill gave the same ``final.odb`` and ``fill.odb``, byte for byte,
with 4 and with 8 threads, so the setting is not part of the ECO's digest.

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
``repair_antennas`` would add cells. The unfilled database is saved only
after the new fill has been checked, and the run stops when a layer that
the base filled gets no fill.

The engine reads the SDC only after the patch and the first comparison,
because a constraint holds the objects that its queries found at the read.
Read before the patch, the crossing bound on ``status_hold*`` would leave
out a spare renamed to a new status bit, as release 1.4's
``status_hold[9]`` was, and the engine's own timing would report that
crossing without its bound. From the start of the patch
to the end of that read, every object query (``get_cells``, ``get_ports``,
``all_inputs`` and the others, with the clock arrival queries of the
sign-off SDC library) is recorded with the objects that it returned and
their names. After the read each query runs again, pattern by pattern, and
any difference stops the run. The stop names the query, the pattern and
the object, and an object that the patch renamed or created comes first.

Before the patch the engine also sources the SDC in a Tcl interpreter of
its own, in which the object queries reach the base's netlist and every
constraint command does nothing. A pattern that matched on the base and
matches nothing after the patch stops the run as well. No clock exists in
that interpreter, so the clock queries are left out of this comparison and
the log gives their number. ``reports/sdc_queries.rpt`` lists each query
with its counts as held from the read, as run again and on the base.

In ``signoff.toml``, ``keep`` holds ``base_layers`` (the same cells in the
same places), the pins and the outline. The ``layers`` list names the layers
that must not change at all, which here are TopMetal1 and TopMetal2 with
their vias. Metal1 to Metal5 carry the new wires and the new fill. Sign-off
counts each rename as a moved cell, so the drill reports four moved cells
and no added, removed or resized one.

ECOs that change the function
-----------------------------

With an ``rtl.patch`` or a ``bench.patch``, ``make eco-source`` copies
``rtl/``, ``tb/``, ``model/``, ``tests/cases/``, ``design.json`` and the
interface specification to ``build/eco/NAME/src`` and applies both patches
there with ``patch -p1``. The copy's bench reads the copy's vectors, and
``build/eco/NAME/design.json`` names only paths in the copy, since sign-off
runs a bench from the project's root. The lock compares the project's own
files, so nothing locks the copy. Make then synthesizes the copy as the flow
does, into ``build/eco/NAME/synth.v``. The ECO's ``signoff.toml`` names that
netlist as ``synth`` and that ``design.json`` as ``design``, and the patch
reconnects spares until the database matches it.

The copy is checked before any layout:

============================ ==================================================
Target                       Check
============================ ==================================================
``eco-model-test``           the patched model's own tests
``eco-bench``                every run of the patched bench on the patched RTL
``eco-mutants``              each patch in ``mutants/`` on the patched RTL
                             must fail at least one run
``eco-function``             sign-off's design, bench, coverage and mutants
                             checks on the copy
============================ ==================================================

``make eco-wire-diff ECO=NAME`` compares the wires of the base's and the
ECO's databases net by net and names every net that differs, with the nets
of the patch marked. ``make eco-db-diff ECO=NAME`` compares the two
databases in every part, net by net and by class: nets added, removed or
renamed, attributes, pins by place and by name, access points, wires,
special wires, guides and fill.

After its sign-off, ``make eco-record ECO=NAME`` checks what sign-off does
not: scan shift through every chain at the lengths of ``eco/NAME/chains``,
the floorplan, the power ratios, the fill bound in both modes, the density
windows of the refilled GDS, the IR drop at the chip's feeds, and the masks
that changed, from a layer-by-layer XOR of the base's and the ECO's GDS, of
which only Metal1 to Metal5 and their vias may differ.
``make eco-views ECO=NAME`` writes the hand-off views of the ECO's database
and stops unless its LEF and pin order equal the base's.

The drill and release 1.4
-------------------------

``eco/drill`` keeps the function and rebuilds one lane 0 register and one
beam-power gate from spares at a typical distance rather than the nearest,
so that it sees the longer data, scan and clock wires of a real change.
``make signoff`` signs it off as ``hatysa_eq-drill`` beside the base. The
patch names cells of the base netlist, so it is written for each new base
by ``scripts/drill_patch.tcl`` (``make drill-patch``), which picks a lane 0
residual register and a beam-power gate with at least 1 ns of setup slack
and a spare of their kind 50 to 80 um away, and writes ``patch.tcl``,
``chains`` and ``leaf_registers``.

``eco/retired/drill_run41`` keeps the drill as it was picked for run 41's
base, which the current layout no longer uses. It lies outside the
``eco/NAME`` pattern, so neither make nor CI builds it. It runs as
``eco/drill`` at commit 52a0ddc, whose flow rebuilds run 41's base.

Release 1.4's saturation flag was a change of function made this way on
release 1.3's base, in ``eco/saturation``. Release 2.0 has the flag in its
RTL, so that folder is no longer kept. Release 1.4 stays buildable from
its commit ac9682e, and the flag's 28 hand mutants now run on the RTL with
``make saturation-mutants``.

Failing cases
-------------

``make eco-fails`` holds a failing case for every command and every stop.
Each must stop the engine with its own ``ECO FAIL`` line and leave no
database in ``build/eco/cases/NAME``. The patches are
``tests/cases/eco_NAME.tcl``.

=================== =========================================== ==============
Case                Input                                       Stop
=================== =========================================== ==============
adds_cell           A patch that creates a buffer               Places after
                                                                the patch
cuts_signal         ``eco_cut`` on a gate input                 ``eco_cut``
uses_logic          ``eco_use`` on a logic gate                 ``eco_use``
moves_onto_tie      ``eco_move`` onto a spare pin still tied    ``eco_move``
ties_ninth_load     A ninth load on a spare tie                 ``eco_tie``
diode_twice         One spare diode on two nets                 ``eco_diode``
rename_taken        A spare renamed to a register that keeps    ``eco_rename``
                    its name
net_open            ``eco_net`` on an open output               ``eco_net``
connects_tied_pin   ``eco_connect`` on an input not cut         ``eco_connect``
connects_tie_net    ``eco_connect`` to a spare tie net          ``eco_connect``
drives_taken_name   ``eco_drive`` onto an existing net name     ``eco_drive``
drives_input        ``eco_drive`` from an input                 ``eco_drive``
sdc_held            A patch that reads the SDC itself and then  Held SDC
                    renames a spare flop to                     query
                    ``status_hold[10]$_DFF_PN0_``
sdc_query_empty     A patch that retires ``status_ack`` under   Empty SDC
                    a spare's name                              pattern
route_one_pass      The drill with the detailed router cut to   Router
                    one pass (``ECO_ROUTE_ITERATIONS=1``)       violations
wire_removed        The drill's routed block with one touched   Nets without
                    net's wire removed                          wires
long_net            A new net to clusters up to 1.5 mm away,    Antennas
                    without a diode
fill_no_metal5      The drill with fill rules for Metal1 to     Empty fill
                    Metal4 only                                 layer
=================== =========================================== ==============

The wire check is the one case that does not run the engine. No patch that
we know of leaves a touched net without a wire, and one that marks the net
special crashes the router (``DRT-0053``) before the check is reached. The
check therefore sits in a procedure of its own, which the case runs on the
drill's database. The comparison after routing has no case of its own,
because it is the same procedure as after the patch and nothing in the
engine moves a cell during routing.

On release 1.3's base, at four threads, a case that stops in the patch
took about 5 seconds. ``sdc_held`` and ``sdc_query_empty`` took 21 and 14
seconds, because they read the SDC and time the clock arrivals for it.
``route_one_pass``, ``long_net`` and ``fill_no_metal5`` took about 4 to 5
minutes each. The drill's first pass left 6 violations when the router
stopped after it. A second case of the router stop,
``make eco-fail-blocks_pin``, puts a Metal2 blockage over a connected pin,
which leaves 5 shorts that the router can't clear at all. It is not part
of ``eco-fails``, because the router works through all its iterations, up
to the 60th, for about 43 minutes.
