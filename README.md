# Hatysa-EQ

Hatysa-EQ is the blind element equalizer of a 16-element Ku-band satcom
receive ASIC. It takes snapshot blocks of 64 frequency bins for all 16
elements from the channelizer, removes each element's own weighted
contribution from the beamformed sum, accumulates the cross-spectrum of the
element with the rest of the beam, and after each integration of 1 to 64
blocks returns a new complex tap per element and bin to the channelizer's
filter bank. Two lanes of chained complex multipliers, four 256 x 64 SRAMs
and a beam-power unit are hardened flat as one block, `hatysa_eq`, on IHP
SG13G2 at 137.5 MHz. A register ring on its own 20 MHz clock configures it.

![Routed block, run 8](runs/route_final.png)

The block is **not signed off**. A whole `signoff run` on the routed
database of run 8, made by the scripts of commit `b152263`, passed 26
checks, DRC and LVS among them, and failed three: slack (one setup endpoint
at -0.105 ns and one hold path at -0.002 ns), electrical (two loads over
300 fF) and record. Run 6, from commit `2af6670`, met setup and hold but
had 467 Metal5 spacing markers. Both stand in `runs/`, and the misses in
`signoff/pending`. The next step is an ECO on the routed database of run 8.

RTL freeze holds from commit `fc7acd6`: from then on an RTL change needs a
reason from a report, a review or a failing test. The frozen outline is a
die of 1,722.24 x 1,088.64 um (1.875 mm2) with a core of 1,702.08 x
1,065.96 um, from 53% starting utilization on a 1.6:1 rectangle with its
long edge south.

## Targets and results

| Target | Specification | Result | Source |
|---|---|---|---|
| Setup, slow corner, 5% OCV, 0.22 ns uncertainty | 7.27 ns, slack >= 0 | -0.105 ns on 1 of 11,144 endpoints (run 8); +0.096 ns (run 6) | signoff |
| Hold, fast and slow corners, 50 ps uncertainty | slack >= 0 | -0.002 ns on 1 scan path (run 8); +0.016 ns (run 6) | signoff |
| Throughput | one block in 512 cycles | 512 cycles | bench `test=workload` |
| Latency, input port to tap port | at most 12 cycles | 10 cycles | bench, every run with taps |
| Size | about 33,000 cells | 25,591 logic cells at synthesis, 37,868 placed | signoff, run 6 |
| Outline | 1.6:1, long edge south, 53% | die 1,722.24 x 1,088.64 um, core 1.597:1, 52.9% at start | runs 1 and 6 |
| Port budgets and port-register skew | 2.9 ns channelizer, 50% ring, 500 ps window | met; port skew 0.19 ns | signoff, run 6 |
| Static IR drop | 3% per rail | 0.16% (ideal feeds on the TopMetal1 pins) | signoff, run 6 |
| Idle standard-cell power / full load | at most 15% | 9.4% (6.2 of 65.7 mW, typical corner) | `make power-ratio`, run 6 |
| Eight elements masked / full load | at most 65% | 63.8% (42.0 of 65.7 mW) | `make power-ratio`, run 6 |
| DRC | no marker | clean (run 8); 467 M5.b markers (run 6) | signoff |
| LVS, antennas, routing | clean | clean | signoff, runs 6 and 8 |
| Slew, capacitance, fanout | Liberty and SDC limits | 2 capacitance pins over (run 8) | signoff |
| Coverage | 90% lines and branches | 100% lines, 99.4% branches | signoff |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 20 of 20 (default draw) | signoff |
| Scan shift through every chain | all nine chains | pass (8 x 658 on clk, 100 on ring_clk) | `make scan-shift`, run 6 |
| No unknown control output after reset | none | pass | `make four-state` |

## What is closed and what is open

Closed:

- Interface specification, plan, design review table and integration
  notes (doc/).
- Bit-exact reference model with 31 tests (model/), and the vectors it
  writes for the bench (tests/cases/).
- Full-size RTL in SystemVerilog (rtl/), with `LANES` = 2.
- Self-checking top-level bench with nine runs, passing on the RTL and, in
  sign-off's gate simulation, on the routed netlist. Coverage and mutants
  pass.
- Flow to GDS with the designed floorplan, scan chains, clock tree with the
  SRAM clock lead, power grid and routing (flow/, constraints/).
- Equivalence, gate-level simulation, crossings, IR drop, LVS and the two
  power ratios; DRC on run 8.
- Scan shift simulation through all nine chains of the routed netlist, and
  the four-state simulation.

Open, each listed in `signoff/pending`:

- Slack and electrical on run 8, for an ECO on the routed database.
- Record: `runs/signoff.csv` waits for a passing whole run.
- The hand-off views (LEF, Liberty, SPEF, SDC) are not yet written by the
  Makefile, so nothing has been handed off.
- The power ratios and the scan shift simulation were run on run 6, not
  yet on run 8.
- The review and reset runs fail from a random power-up state in RTL
  simulation (`make bench-random`); the cause and why the gate-level runs
  pass are in `signoff/pending`.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS from `signoff run signoff/hatysa_eq.toml` is signed off.
It also uses Yosys (with `read_slang`), OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3, with the IHP SG13G2 kit under `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the lane's own bench, sign-off's lock, design, bench and mutants checks, then the flow through placement with its checks and `signoff run --early` |
| `make place` | synthesis, floorplan, grid and placement into `build/flow/hatysa_eq/` |
| `make bench` | every bench run on the RTL with the project's own Verilator build |
| `make model-test` | the reference model's tests |
| `make four-state` | Icarus simulation: no control output is unknown after reset |
| `make gds` | the flow to GDS, with clock tree, routing and fill |
| `make power-ratio GATE_FLOW=build/flow/hatysa_eq` | idle and half-masked standard-cell power against full load, on the routed netlist |
| `make scan-shift GATE_FLOW=build/flow/hatysa_eq` | flush and pattern shift through all nine chains of the routed netlist |
| `make bench-random` | the review and reset runs from a random power-up state (a listed miss) |

`.ci/run` installs what it needs and runs the test command, `make ci`, one
prerequisite at a time (`model-test`, `lane-unit`, `four-state`,
`four-state-fails`, `signoff-function`, `ci-flow`), so that it can count the
steps that passed. A fresh clone took about 9 minutes.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the top-level bench, unit benches and the clock-gate model for the project's own simulations |
| model/ | the reference model, its tests and the vector generator |
| tests/cases/ | test inputs written by the project |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | the Tcl flow library and the block's setup, floorplan, grid and scan files |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, plan, interface, design review and integration notes |
| runs/ | the table of runs, a record of each run that decided something, and pictures |
