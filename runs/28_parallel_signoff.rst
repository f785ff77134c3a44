Parallel make signoff (run 28)
==============================

Run 28 is ``make signoff SIGNOFF_ARGS=--record THREADS=4`` in a fresh clone
of commit 0c549b5, with the locked files beside it and an empty HOME, on
the 15-core machine. It rebuilt the base to run 25's databases (the same
fill.odb and final.odb digests) and then ran every part of the sign-off in
four chains side by side. Both sign-off runs passed, SIGNOFF PASS at
``hatysa_eq`` (29 checks) and at ``hatysa_eq-drill`` (30 checks, frozen 8
of 8), and every project check passed: "make signoff: every part passed".
The record rewrote runs/signoff.csv to the same figures as run 25's.

The drill was built with the engine that now has ``eco_connect``,
``eco_drive``, ``ECO_THREADS`` and ``ECO_ROUTE_ITERATIONS``, at 6 router
threads, and gave run 25's drill databases byte for byte. ``make
eco-fails`` ran its 16 cases, the router stop with the drill routed in one
pass. The checks of release 1.4's patched copy ran in the check chain.

========================== ========== ======= ==========================
Chain                      Threads    Minutes Parts
========================== ========== ======= ==========================
flow to the filled GDS     4          25.0    synthesis to fill and GDS
base                       5          25.6    sign-off (21.3), floorplan
                                              check, fill and IR parts
ECO lane                   6          29.2    drill build (3.1), sign-off
                                              (19.6), record (6.5)
cases                      2          22.9    eco-fails, after the drill's
                                              build
checks                     2          38.9    scan shift, power ratios,
                                              density, spare report
                                              (9.1 and 9.2 with its case),
                                              the saturation copy's checks
                                              (mutants 7.0, function 3.9)
whole run                  15         63.7
========================== ========== ======= ==========================

Run 25 took 99 minutes with the same parts one after another. The longest
chain is now the project's own checks, 9.7 minutes longer than the ECO
lane, so the run ends 25.0 + 38.9 minutes after it starts, inside the
flow's time plus the longest ECO chain plus 20 minutes. The spare report
and its failing case are a quarter of that chain at 2 threads.

The table as printed and both sign-off summaries are in
runs/signoff_run28.txt.
