Runs
====

Timing is at the slow corner with 5% derates and the SDC's uncertainty,
with ideal clocks before the clock tree. Hold before the tree is only a
guide, and after it the worst of the slow and fast corners. Routed timing
is the flow's own extraction. DRC counts the router's markers. Cell area
counts standard cells without the banks and fill. The last column is
sign-off's own setup and hold slack on the same layout, where a whole
sign-off run was made.

=== ================================ ============ ========== ========== ========== ========== ======= ============= ==================
Run Record                           Stage        WNS (ns)   TNS (ns)   Hold (ns)  Overflow   DRC     Area (um2)    Sign-off (ns)
=== ================================ ============ ========== ========== ========== ========== ======= ============= ==================
1   :doc:`01_first_synthesis`        synthesis    \-         \-         \-         \-         \-      508,474       \-
2   :doc:`02_synthesis_for_timing`   placement    -1.866     -14.76     -0.591     not run    not run 654,637       \-
3   :doc:`02_synthesis_for_timing`   placement    -0.495     -3.70      -0.559     not run    not run 638,186       \-
4   :doc:`04_placement_trial`        placement    -0.325     -1.84      -0.563     0          not run 638,781       \-
5   :doc:`05_clock_tree_trial`       global route -0.575     -3.11      +0.026     0          not run 740,241       \-
6   :doc:`06_first_route`            GDS          +0.321     0          +0.017     0          0       739,575       +0.096 / +0.016
7   :doc:`07_ring_region`            GDS          +0.237     0          -0.001     0          0       741,099       \-
8   :doc:`08_grid_and_margins`       GDS          +0.212     0          -0.007     0          0       741,021       -0.105 / -0.002
9   :doc:`10_closure`                GDS          +0.075     0          +0.030     0          0       752,974       +0.075 / +0.030
10  :doc:`11_clean_checkout`         sign-off     +0.075     0          +0.030     0          0       752,974       +0.075 / +0.030
11  :doc:`11_clean_checkout`         release      +0.075     0          +0.030     0          0       752,974       +0.075 / +0.030
12  :doc:`11_clean_checkout`         release      +0.075     0          +0.030     0          0       752,974       +0.075 / +0.030
13  :doc:`13_fill_and_density`       fill         +0.075     0          +0.030     0          0       752,974       decks only
14  :doc:`14_release_1_1`            release      +0.075     0          +0.030     0          0       752,974       +0.075 / +0.030
15  :doc:`15_power_account`          account      \-         \-         \-         \-         \-      752,974       \-
16  :doc:`16_clock_tree`             GDS          +0.430     0          +0.034     0          0       676,377       +0.430 / +0.029
17  :doc:`17_masked_beats`           GDS          -0.199     -4.24      +0.031     0          0       677,932       \-
18  :doc:`18_release_1_2`            release      +0.494     0          +0.030     0          0       678,733       +0.494 / +0.030
19  :doc:`19_spare_cells`            GDS          +0.392     0          +0.030     0          0       704,434       \-
20  :doc:`19_spare_cells`            GDS          \-         \-         \-         0          0       703,566       +0.361 / +0.031
21  :doc:`19_spare_cells`            sign-off     +0.442     0          +0.031     0          0       703,022       +0.442 / +0.031
22  :doc:`19_spare_cells`            GDS          +0.512     0          +0.030     0          0       703,403       +0.512 / +0.030
23  :doc:`23_eco_drill`              ECO          \-         \-         \-         \-         0       703,022       +0.442 / +0.031
24  :doc:`25_release_1_3`            sign-off     +0.512     0          +0.030     0          0       703,403       +0.512 / +0.030
25  :doc:`25_release_1_3`            release      +0.512     0          +0.030     0          0       703,403       +0.512 / +0.030
26  :doc:`26_saturation_eco`         net search   \-         \-         \-         \-         \-      703,403       \-
27  :doc:`26_saturation_eco`         ECO trial    -8.048     -32.84     +0.031     \-         0       703,403       \-
28  :doc:`28_parallel_signoff`       sign-off     +0.512     0          +0.030     0          0       703,403       +0.512 / +0.030
29  :doc:`26_saturation_eco`         ECO trial    -1.887     -5.60      +0.029     \-         0       703,403       \-
30  :doc:`30_release_1_4`            ECO builds   -0.319     -2.87      +0.031     \-         0       703,403       \-
31  :doc:`30_release_1_4`            ECO sign-off -0.267     -2.74      +0.030     \-         0       703,403       +0.323 / +0.030
32  :doc:`30_release_1_4`            sign-off     -0.319     -2.87      +0.031     0          0       703,403       +0.370 / +0.031
33  :doc:`30_release_1_4`            release      -0.319     -2.87      +0.031     0          0       703,403       +0.370 / +0.031
34  :doc:`34_trial_2_0`              global route -0.949     -40.83     +0.056     0          not run 730,900       \-
35  :doc:`35_timing_2_0`             GDS          -0.196     -0.20      +0.031     0          0       748,558       \-
36  :doc:`35_timing_2_0`             global route -0.349     -1.15      +0.052     0          not run 749,452       \-
37  :doc:`35_timing_2_0`             sign-off     -0.461     -0.46      +0.030     0          0       750,501       -0.447 / +0.030
38  :doc:`35_timing_2_0`             GDS          +0.103     0          +0.030     0          0       750,674       \-
39  :doc:`39_closure_2_0`            sign-off     +0.033     0          +0.017     0          0       761,426       +0.033 / +0.017
40  :doc:`39_closure_2_0`            sign-off     +0.033     0          +0.017     0          0       761,426       +0.033 / +0.017
41  :doc:`41_faults_2_0`             sign-off     +0.073     0          +0.028     0          0       761,790       +0.073 / +0.028
42  :doc:`42_ring_reset_2_0`         sign-off     +0.062     0          +0.012     0          0       764,494       +0.062 / +0.012
43  :doc:`43_closing_2_0`            sign-off     +0.222     0          +0.013     0          0       764,548       +0.222 / +0.012
=== ================================ ============ ========== ========== ========== ========== ======= ============= ==================

The floorplan and grid decisions that runs 2 to 4 share are in
:doc:`03_floorplan_and_grid`. The DRC column counts the router's own
markers. Sign-off's decks found 467 on run 6 (M5.b in the grid) and none
on run 8. Sign-off's own timing, with its maximum and minimum RC, read
setup +0.096 ns and hold +0.016 ns on run 6, setup -0.105 ns and hold
-0.002 ns on run 8, and setup +0.075 ns and hold +0.030 ns on run 9.
Up to run 8 the routed figures are the flow's nominal extraction, which
read 0.32 ns kinder than sign-off's. From run 9 the flow scales its
parasitics by corner as sign-off does (:doc:`09_correlation`), and its
routed figures are its functional-mode timing, equal to sign-off's.

Run 13 added metal fill to run 9's final database and ran sign-off's decks
with the kit's density rules on it. Its timing columns are the unfilled
database's, since OpenRCX leaves the fill out; extracted as a grounded net
the fill would take the setup slack to +0.012 ns. Run 14 rebuilt the same
database from a clean checkout with the fill stage and is release 1.1.

Run 15 is the power account of run 14's database. Runs 16 and 17 rebuilt
the clock stage and cut the lanes' control clocks; run 16's sign-off ran
without the decks and failed only its port skew. Run 17's WNS is the
flow's own bound on ``scan_en`` to the clock gates, a path that sign-off
holds by case analysis in both modes; its sign-off was not run. Run 18 is
the clean run of commit dc11d26 and is release 1.2.

Runs 19 to 22 add the spare cells and their clock slots (run 20's timing
is sign-off's timing group alone, and run 22's likewise). Run 21's
sign-off failed its clock transition and its record, run 22 mends the
first. Run 23 is the metal-only ECO drill on run 21's base; its area is the
base's, since an ECO adds no cell. Runs 24 and 25 are clean
``make signoff`` runs of release 1.3; run 24's sign-off failed its grid
and IR checks on 38 trunk buffers without supply, and run 25 is the
release, with the drill's sign-off on its base.

Run 26 searched run 25's netlist for the terms of the saturation flag of
release 1.4, and run 27 built the exact flag from spares as a trial. Run
27's timing is the engine's own report on its fourth build, made with a
copy of the engine whose antenna stop was taken out for that measurement,
since three nets stayed over the antenna ratio; its area is the base's. It
is no release, and 1.4 is not built.

Run 28 is a clean ``make signoff`` with the parts in parallel chains; it
rebuilt run 25's databases and passed every part in 63.7 minutes.

Run 29 built the saturation flag with the negative clamp counted as a
saturation, which the specification does not do, to size that option; its
worst setup is a path whose SDC exception the engine's report misses, and
the real miss is 0.88 ns on lane 0's flag.

Runs 30 to 33 are release 1.4. Run 30 is the series of ECO builds that
led to the release patch, with the engine's own report on the last one;
its WNS and TNS are the flow's bound on ``scan_en``, which sign-off holds
by case analysis. Run 31 is the sign-off of a build with a trunk-slot
clock, which failed its goal of added cells. Runs 32 and 33 are clean
``make signoff`` runs that rebuilt run 25's base, the drill and the
saturation ECO byte for byte; their timing columns are the ECO's, and
run 33 is the release.

Runs 34 to 38 are release 2.0 at 6.25 ns. Run 34 is the trial of the 1.4
RTL with its saturation flag folded in, to global route. Runs 35 to 38
close it: the arithmetic mapped module by module, the tap clamp after its
register, the resizer's buffer chains taken out, the capture enables
placed at their gates, and a clock buffer in front of the fresh flags'
gate in the ECO stage (run 38's figures are its routed database through
that stage). Their routed figures are the functional mode on the flow's
extraction.

Run 39 is the closure of release 2.0. Its figures are the last ECO build,
judged by sign-off's slack, clock and electrical checks. Run 40 is a clean
``make signoff`` of ``ca24063``, which rebuilt the same final and filled
databases byte for byte and ended in SIGNOFF PASS at ``hatysa_eq`` and the
drill.

Run 41 is the layout of the RTL with the configuration crossing and the
masked elements' taps mended (:doc:`41_faults_2_0`). Its figures are the
final database's, judged by ``make signoff`` at ce56a6e in the working
checkout, which ended in SIGNOFF OPEN on the locked bench's config run.

Run 42 is the layout of the RTL in which the ring reset reaches the
configuration image only through a synchronizer (:doc:`42_ring_reset_2_0`).
Its figures are the final database's, judged by ``make signoff`` at
599bd4d in the working checkout, which ended in SIGNOFF FAIL on one
driver's capacitance and one spare tie net's parasitics, both listed
afterwards.

Run 43 is run 42's layout through closing rounds after its ECO stage
(:doc:`43_closing_2_0`), which mend run 42's two sign-off failures and its
fill bound. Its figures are the final database's, judged by ``make
signoff`` at 3b81bc4 in the working checkout, which ended in SIGNOFF PASS
at ``hatysa_eq`` and the drill. Two trials of the rounds before it, judged
on the flow's extraction and by sign-off's parasitics, electrical, slack
and clocks checks alone, set its clock delay and hold bound; the record
gives their figures and has no row of its own for them.
