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

![Placed trial, run 4](runs/place_trial.png)

The block is **not signed off**. The RTL, its bench and the flow through
placement are in place, and the placed trial meets the placement target.
The clock tree, routing, GDS and the whole sign-off run are still open.

## Targets and results

Figures come from commit `COMMIT` unless a row names another run.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.22 ns uncertainty | 7.27 ns, slack >= 0 | placed WNS -0.325 ns, TNS -1.84 ns (ideal clocks) | runs/ run 4 |
| Hold, fast and slow corners | slack >= 0 | not yet measured (no clock tree) | open |
| Throughput | one block in 512 cycles | 512 cycles | bench `test=workload` |
| Latency, input port to tap port | at most 12 cycles | 10 cycles | bench, every run with taps |
| Size | about 33,000 cells | 25,599 cells, 0.509 mm2 (0.586 mm2 with scan) | runs/ run 1 |
| Outline | 1.6:1, long edge south, 53% | core 1,701.6 x 1,065.96 um (1.596:1), 52.9% | runs/ run 1 |
| Port budgets | 2.9 ns channelizer, 50% ring | in the SDC; `signoff --early` passes | runs/ run 4 |
| Static IR drop | 3% per rail | not yet measured | open |
| Idle power / full load | at most 15% | not yet measured | open |
| Eight elements masked / full load | at most 65% | not yet measured | open |
| DRC, LVS, antennas | clean | not yet run | open |

## What is closed and what is open

Closed:

- Interface specification, plan and design review table (doc/).
- Bit-exact reference model with 31 tests (model/), and the vectors it
  writes for the bench (tests/cases/).
- Full-size RTL in SystemVerilog (rtl/), with `LANES` = 2.
- Self-checking top-level bench with nine runs. `signoff run --only
  lock,design,bench` passes.
- Flow through placement with scan chains, the designed floorplan and the
  power grid (flow/, constraints/), placed within 5% of the period.

Open, each listed in `signoff/pending`:

- Mutants: see `signoff/pending` for the last count.
- Clock tree, routing, fill, GDS, the hand-off views and every sign-off
  check that needs a routed database.
- Power ratios, static IR drop, the scan shift simulation through every
  chain, and the four-state simulation.
- Coverage, which joins CI at RTL freeze.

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

`.ci/run` installs what it needs and runs the test command, `make ci`, one
prerequisite at a time (`model-test`, `lane-unit`, `signoff-function`,
`ci-flow`), so that it can count the steps that passed. A fresh clone took
about 8 minutes.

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
