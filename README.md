# Kotka-Reacq

Kotka-Reacq is the reacquisition engine of a flight-safety GNSS receiver, in
IHP SG13G2 at 115 MHz. Four antenna front-ends each deliver 2-bit I/Q samples
on their own clock. The block brings the four streams into one core clock
through elastic buffers, aligns them on their 1 ms frame marks, keeps a 2 ms
snapshot per antenna in SRAM, searches code phase and Doppler on all four
antennas at once, and hands the strongest detection to the tracking channels,
propagated to their next epoch. It is one top level (`reacq_top`, 1.34 x 3.75
mm) holding four copies of a hardened lane partition (`reacq_lane`, 1.30 x
0.76 mm) and 18 SRAMs.

<img src="doc/images/reacq_top.png" alt="top level layout" width="150"> <img src="doc/images/reacq_lane.png" alt="lane partition layout" width="420">

Both levels give **SIGNOFF PASS**: the lane in run lane-signoff-2 and the
top, with the lane as a signed-off block, in run top-signoff-2, on layouts
built from commit fa11008. `make signoff` from a clean checkout of commit
737285f (run release-1, 29 minutes on 8 threads) rebuilt both levels to GDS
and views and gave SIGNOFF PASS at both levels, with every check and
simulation of our own passing. The table below gives each target with its
figure.

## Targets and measured results

Run names refer to `runs/runs.rst`, where each has its commit and record.

| target (the specification's) | limit | measured | run | state |
|---|---|---|---|---|
| lane logic cells at the chosen `HYPOTHESES` | nearest 17,000 | 17,101 at 12 | synth-h12 | closed |
| cells of both levels | about 83,000 | 84,690 | top-signoff-2 | closed |
| dwell cycles per lane (bench workload) | <= 1,024 | 1,024 | top-signoff-2 | closed |
| handover latency with a credit | <= 14 cycles | 11 cycles | `make sims` | closed |
| lane setup / hold slack, 3 corners, both modes | >= 0 | +1.437 / +0.063 ns | lane-signoff-2 | closed |
| top setup / hold slack, 3 corners, both modes | >= 0 | +2.397 / +0.113 ns | top-signoff-2 | closed |
| flat setup / hold across the hierarchy | >= 0 | +1.354 / +0.067 ns | `make checks` | closed |
| lane utilization | 56% | 57.7% | `make checks` | closed (within 2 points) |
| top strip utilization | 56% | 56.9% | `make checks` | closed (within 2 points) |
| Gray bus spread, write / read pointer | <= 1.0 ns | 0.247 / 0.052 ns (slow) | `make checks` | closed |
| Gray bit delay, into core / lane clock | < 6.95 / 24.4 ns | 1.051 / 0.486 ns (slow) | `make checks` | closed |
| core_clk insertion / skew, flat | 5.1 / 0.8 ns | 1.997 / 0.421 ns (slow) | `make checks` | closed |
| core_clk at the four lane pins, matched | 2.6 ns, within 0.2 | 0.965 to 1.134 ns | `make checks` | closed |
| ctl_clk insertion | 5.1 ns | 2.087 ns | `make checks` | closed |
| lane_clk insertion / skew per lane | 2.7 / 0.5 ns | 0.660 / 0.074 ns | `make checks` | closed |
| static IR drop, lane / top grid | 2.0% / 1.0% | 0.27% / 0.16% | lane-signoff-2, top-signoff-2 | closed |
| TopMetal2 spacing (TM2.bR) | 5 um | no line wider than 5 um | `make checks` | closed |
| coverage, lines / branches | 90% | lane 99.3% / 98.1%; top 97.9% / 96.9% | both sign-off runs | closed |
| mutants, all / control | 85% / 70% | lane 90% / 75%; top 93% / 90% | both sign-off runs | closed |
| scan shift, every chain | 19 chains | 19 chains shift | `make sims` | closed |
| no control output unknown after reset | none | none | `make sims` | closed |
| sign-off, lane and top | SIGNOFF PASS | PASS, PASS | lane-signoff-2, top-signoff-2 | closed |

`make checks` and `make sims` figures are from the same layouts. The clock
slew check judges nothing, since the constraints set no clock-path slew
limit; sign-off holds clock pins to 150 ps at the typical corner and
passed.

## Building

Everything is built from this checkout and the tools installed on the
machine; outputs go to `build/`, which is not part of the repository.

| command | result |
|---|---|
| `make place` | lane synthesis, floorplan and placement |
| `make handoff` | the lane to GDS, its views and hand-off folder |
| `make top-handoff` | the top to GDS (lanes merged in) and its views |
| `make checks`, `make sims`, `make unit-tests` | the project's own checks and simulations |
| `make signoff` | everything above, then the sign-off command on the lane and the top |
| `make ci` | the test command: everything that CI runs |

The test command is `make ci`; CI runs it from `.ci/run`.

## Tools

- `signoff`, the machine's sign-off command, is the project's sign-off; only
  `SIGNOFF PASS` counts as signed off. Its configuration is in `signoff/`,
  and anything not met would stand in `signoff/pending`, which is now empty
and removed.
- Synthesis, placement and routing, simulation and equivalence run through the
  make includes and scripts in `tools/`; `tools/README.rst` names the tools,
  their versions and which one runs each step.
- OpenROAD, KLayout, Verilator and Python 3 with the klayout module run the
  rest (pictures, GDS merge, the project's own checks).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels: `lane/`, `top/`, `common/` (wrappers) |
| `model/`, `tb/` | bit-exact reference model and the self-checking top-level testbench |
| `tests/` | unit testbenches, the project's own simulations, test inputs |
| `constraints/` | SDC of each level in functional and shift mode |
| `flow/` | layout stages of each level (floorplan to ECO and views) |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configuration, locked limits, open items |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
