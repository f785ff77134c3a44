Closing rounds on run 42's routed database (run 43)
===================================================

Run 43 is run 42's layout (the RTL and the flow of 599bd4d up to its ECO
stage) with closing rounds after the ECO stage. Run 42's ``make signoff``
ended in SIGNOFF FAIL on two checks, and its fill bound was below zero:

::

    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 1 of 41359 loaded nets have no or partial
            parasitics (unrouted or open?): spare_c14_tielo_6_net
    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
            _21698_/Y 304.8 fF (at most 300)

That sign-off is the failing case of this repair, and its record stays in
runs/signoff_run42.txt.

Causes
------

**Capacitance.** The ECO stage repairs on the parasitics extracted before
its own changes, routes the changed nets, extracts again and writes a
report of the pins over their limits, which it does not act on. Its
extraction reads the same load as sign-off's: ``report_check_types -digits
4`` on its database gives ``_21698_/Y`` 0.3048 pF against 0.3000, where its
report, which prints 10 fF steps, showed 0.30 and -0.00. Two more
write-data inverters stood at 0.2979 and 0.2764 pF.

**Tie net.** The flow's own extraction of the ECO database splits
``spare_c14_tielo_6_net`` exactly as sign-off's does: the tie cell with the
cluster's clock gate, buffer and ``inv_1``, and ``spare_c14_inv_0/A`` with
the three inputs of ``spare_c14_oai21_0``. OpenSTA's
``report_parasitic_annotation`` lists the net among the partially
annotated drivers with those four loads. The route joins the parts through
a Metal2 wire from a via in the middle of the Metal3 trunk down to the
``o21ai``'s pins, and the extracted network has a resistor for the via but
none for that wire; why OpenRCX leaves it out was not traced. A reroute
of that net alone (its wire destroyed and routed again from its own guides, in a scratch
session on run 42's ECO database) gave the same route and the same two
parts.

**Fill bound.** Of run 42's endpoints, only eight had less than 0.4 ns of
setup slack at the slow corner on the flow's extraction without fill, and
the fill, extracted as ground, took 0.07 to 0.10 ns from them. The worst,
``u_lane_0.tap_saturated``, had +0.062 ns without fill and -0.015 ns with
it. Its clock comes from a free-running leaf near the root
(``clk_ungated_0_l1_3``), 0.64 ns before the gated lane leaf that launches
its worst path.

Closing rounds
--------------

``make eco-close`` (flow/lib/eco_close.tcl, settings in
flow/hatysa_eq/eco_close.tcl) follows the ECO stage. Each round reads the
database and extraction of the round before, the ECO stage's for the first,
and looks for

- drivers whose load, and pins whose transition, reach 90% of their limit
  at either corner (``report_check_types -max_count -digits 4``),
- loaded nets whose extraction leaves pins out
  (``report_parasitic_annotation``),
- setup under 0.15 ns at the slow corner, which covers the fill's 0.10 ns,
  and hold under -0.010 ns.

A driver takes the next size of its cell, or a ``buf_8`` beside it where
there is none. The loads that a spare tie net's extraction leaves out get a
tie cell of their own, named as the cluster's next tie, so that the
metal-only ECO path finds it as any other. A register under the setup
margin gets a ``buf_2`` in front of its clock pin, one a round and at most
two, where the paths from it keep 1.0 ns of setup and each of its inputs
0.25 ns of hold; the resizer's own setup repair follows. The round then
routes the changed nets, repairs antennas as the route stage does, saves
and extracts. A round that finds nothing, or whose repairs change
nothing, ends the stage; after three rounds the stage keeps the last
database and its report lists what remains, for sign-off to judge.

Two trials of the rounds came before run 43, each on run 42's ECO
database, and decided two of the settings.

- The first ran a draft of the script that found no larger cell size (it
  named the Liberty library wrongly) and so buffered every driver, and
  that had no clock delay; it ended in a script error after its first
  round had routed. The resizer sees a changed net without its wires until
  the next extraction: its pin swaps on ``tap_saturated``'s path raised
  its estimate from +0.061 to +0.166 ns, and the routed and extracted
  result was +0.062 ns. That is why the rounds delay an early register's
  clock instead.
- The second was the script of 0f3488d, with a hold bound of 0 ns. Its
  three rounds reached the same setup as run 43, and sign-off's
  parasitics, electrical, slack and clocks checks, run alone on its final
  database (``signoff run --only``), passed with setup +0.222 ns and hold
  +0.027 ns. But its first round also repaired the flow's -0.005 ns of
  hold on ``snap_elem1_q[4]`` to ``gen_lane_1.u_lane_1.x_q[4]``, a path
  that sign-off reads at +0.008 ns in ``func``, since the flow's
  constraints leave ``test_mode`` and ``scan_en`` free. Its 20 hold
  buffers on the snapshot port's inputs rerouted wires beside the ``clk``
  port, whose net gained 2.4 fF, and sign-off's mean ``clk`` arrival rose
  from 1.609 to 1.614 ns, over run 42's listed figure; skew stayed at
  1.090 ns. The rounds now leave hold alone above -0.010 ns (3b81bc4).

Three rounds ran at eight threads, about 24 minutes in all, and the
detailed router ended each with no violation and no antenna. The rounds'
own reports (``build/flow/hatysa_eq/reports/eco_close_N.rpt``):

::

    ECO closing round 1 on eco
    load _21698_/Y, limit 0.3000 pF, 0.3048 pF
    load _21711_/Y, limit 0.3000 pF, 0.2979 pF
    load _21719_/Y, limit 0.3000 pF, 0.2764 pF
    transition u_lane_0.digits_2[27]$_DFF_P_/D, limit 2.5074 ns, 2.2773 ns
    transition _24616_/A, limit 2.5074 ns, 2.2773 ns
    transition _24614_/X, limit 2.5074 ns, 2.2758 ns
    extraction partial on spare_c14_tielo_6_net, leaving out spare_c14_oai21_0/B1,
        spare_c14_oai21_0/A1, spare_c14_oai21_0/A2, spare_c14_inv_0/A
    setup 0.061 ns at the slow corner (margin 0.150), hold -0.005 ns (margin -0.010)
    sized _21698_/Y from sg13g2_inv_1 to sg13g2_inv_2
    sized _21711_/Y from sg13g2_inv_1 to sg13g2_inv_2
    sized _21719_/Y from sg13g2_inv_1 to sg13g2_inv_2
    buffer eco_close_1_0 for the 2 loads of _24614_/X
    tie spare_c14_tielo_8 for spare_c14_oai21_0/B1, spare_c14_oai21_0/A1,
        spare_c14_oai21_0/A2, spare_c14_inv_0/A, taken from spare_c14_tielo_6_net
    clock of u_lane_0.tap_saturated$_DFF_PN0_ delayed by buffer 1, ... (slack 0.061 ns,
        4.730 ns of setup after it, 0.329 ns of hold)
    round 1 changed 6 cells (3 resized, 1 buffers, 1 ties, 1 clock delays) and unrouted 11 nets
    ECO closing round 2 on eco_round_1
    setup 0.135 ns at the slow corner (margin 0.150), hold -0.005 ns (margin -0.010)
    clock of u_lane_0.tap_saturated$_DFF_PN0_ delayed by buffer 2, ... (slack 0.135 ns,
        4.622 ns of setup after it, 0.281 ns of hold)
    round 2 changed 1 cells (0 resized, 0 buffers, 0 ties, 1 clock delays) and unrouted 1 nets
    ECO closing round 3 on eco_round_2
    setup 0.222 ns at the slow corner (margin 0.150), hold -0.005 ns (margin -0.010)
    ECO closing ends in round 3: nothing left to repair; eco_round_2.odb is the stage's database

Round 1 is the closing rounds' own failing case: on run 42's ECO database
they find the driver and the tie net that sign-off failed, and the setup
that the fill bound missed. The ``xor2_1`` of ``u_lane_0.digits_2[27]``,
at 2.28 ns of its 2.5 ns transition limit, has no larger size and took a
buffer. Each delay buffer moved ``tap_saturated``'s clock by about 0.08 ns
at the slow corner, and the second round's buffer brought the register
over the margin. The settings' comment said 0.2 ns when the run was made
and was corrected after it.

=============================== ============ ============ =============
Stage (flow's extraction)       Setup, slow  Cells        Standard-cell
                                                          area (um2)
=============================== ============ ============ =============
ECO stage (run 42)              +0.061 ns    43,690       764,494
Closing round 1                 +0.135 ns    43,693       764,539
Closing round 2                 +0.222 ns    43,694       764,548
Final, ``func`` mode            +0.222 ns                 764,548
Fill bound, ``func`` mode       +0.152 ns
=============================== ============ ============ =============

The flow's own hold, with the test inputs free, is -0.005 ns at the fast
corner from the ECO stage on, on the path that sign-off reads at +0.012 ns
in both modes. Sign-off's parasitics, electrical, slack and clocks checks,
run alone on the new final database before the whole sign-off
(``signoff run --only``), passed: setup +0.222 ns, hold +0.012 ns, mean
``clk`` arrival 1.609 ns, skew between ``clk`` leaves 1.090 ns, port
skew 0.492 ns and clock transition 149.1 ps, as on run 42.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at 3b81bc4, in the
working checkout on the databases that its stages had built, ended in
SIGNOFF PASS at ``hatysa_eq`` with 29 checks passed
(runs/signoff_run43.txt), among them the two that run 42 failed:

::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    SIGNOFF PASS hatysa_eq: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

The drill, as picked for run 42's base, ended in SIGNOFF PASS with 30
passed on run 43's base (runs/signoff_drill_run43.txt). Its record
(``make eco-record ECO=drill``) failed its timing comparison on
``ring_clk`` as listed, agreed on clk (+0.220 against +0.221 ns) and read a
fill bound of +0.151 ns. ``make eco-fails`` stopped at its case long_net,
as listed. The other parts passed (runs/signoff_run43_parts.txt).

================================ ============ ============
Figure                           Run 42       Run 43
================================ ============ ============
Setup ``func``, ``shift`` (ns)   +0.062       +0.222
                                 +1.845       +1.845
Hold, fast (ns)                  +0.012       +0.012
Worst load against its limit     304.8 fF of  31.8 fF of
                                 300 (inv_1)  64 (a bank)
Mean ``clk`` arrival, slow (ns)  1.609        1.609
Skew between clk leaves (ns)     1.090        1.090
Port-register skew, slow (ns)    0.492        0.492
Clock transition, typical (ps)   149.1        149.1
Standard cells, full load (mW)   57.02        57.03
Idle, eight masked               7.2%, 60.1%  7.2%, 60.2%
IR at the feeds, VDD, VSS        0.174%,      0.174%,
                                 0.159%       0.159%
Spares                           3.27%,       3.27%,
                                 125.3 um     125.3 um
Density, thinnest window         0.63 point   0.60 point
Fill bound (ns)                  -0.015       +0.152
================================ ============ ============

The eight-masked ratio is 34.303 of 57.028 mW, 60.151%, which prints as
60.2% against run 42's 60.1%. A session of the power script on run 43's
VCDs put the two clock delay buffers at 7.7 uW in the workload and the
masked run alike, which raises the ratio by about 0.005 point; the three
sized inverters, the new buffer and the ``xor2_1`` that now drives only
that buffer draw 47 uW at full load and 29 uW masked, close to the ratio
itself, and the same cells were not measured on run 42. After the first round, with one delay buffer, setup was
+0.135 ns, 0.035 ns more than the fill's largest effect on run 42's paths,
so a setup margin of 0.12 ns would have stopped the rounds there. That was
not tried, since it needs the rounds and the whole sign-off again; the
ratio stays listed.
