# Kotka-Reacq

Kotka-Reacq is the reacquisition engine of a flight-safety GNSS receiver, in
IHP SG13G2 at 115 MHz. Four antenna front-ends each deliver 2-bit I/Q samples
on their own clock. The block brings the four streams into one core clock
through elastic buffers, aligns them on their 1 ms frame marks, keeps a 2 ms
snapshot per antenna in SRAM, searches code phase and Doppler on all four
antennas at once, and hands the strongest detection to the tracking channels,
propagated to their next epoch. It is one top level (`reacq_top`, 1.34 x 3.77
mm) holding four copies of a hardened lane partition (`reacq_lane`, 1.30 x
0.76 mm) and 18 SRAMs.

<img src="doc/images/reacq_top.png" alt="top level layout" width="150"> <img src="doc/images/reacq_lane.png" alt="lane partition layout" width="420">

Both levels give **SIGNOFF PASS** on the design with the closure review's
fixes: the lane in run lane-signoff-3 (commit fd4c6a2) and the top, with the
lane as a signed-off block, in run top-signoff-4 (commit 2b7343c), each a
whole run of the sign-off command. The project's own checks, simulations,
unit tests and equivalence proofs pass on the same layouts (run
closure-checks, commit 2b7343c). The table below gives each target with its
figure; `runs/closure.rst` holds the record.

## Targets and measured results

Run names refer to `runs/runs.rst`, where each has its commit and record.
Figures of `make checks` and `make sims` are from run closure-checks.

| target (the specification's) | limit | measured | run | state |
|---|---|---|---|---|
| die area, lane / top (locked goals) | 1,000,000 / 5,050,000 um2 | 995,438 / 5,045,181 um2 | lane-signoff-3, top-signoff-4 | closed |
| cells of both levels | about 83,000 | 85,232 | top-signoff-4 | closed |
| own cells, lane / top (synthesized) | plan 17,000 / 15,000 | 17,916 / 17,733 | closure-synth | measured, plan corrected |
| dwell cycles per lane (bench workload) | <= 1,024 | 1,024 | top-signoff-4 | closed |
| handover latency with a credit | <= 14 cycles | 11 cycles | closure-checks | closed |
| lane setup / hold slack, 3 corners, both modes | >= 0 | +1.692 / +0.068 ns | lane-signoff-3 | closed |
| top setup / hold slack, 3 corners, both modes | >= 0 | +1.946 / +0.129 ns | top-signoff-4 | closed |
| flat setup / hold across the hierarchy | >= 0 | +1.574 / +0.072 ns | closure-checks | closed |
| lane utilization | 56% | 57.8% | closure-checks | closed (within 2 points) |
| top strip utilization | 56% | 55.1% | closure-checks | closed (within 2 points) |
| Gray bus spread, write / read pointer, slow | <= 1.0 ns | 0.188 / 0.116 ns lane, 0.188 / 0.110 ns flat | closure-checks | closed |
| Gray bus spread, write / read pointer, fast | <= 1.0 ns | 0.067 / 0.051 ns lane, 0.067 / 0.048 ns flat | closure-checks | closed |
| Gray bit delay into core / lane clock, slow | < 6.95 / 24.4 ns | 0.839 / 0.968 ns lane, 0.028 / 2.112 ns flat | closure-checks | closed |
| Gray bit delay into core / lane clock, fast | < 6.95 / 24.4 ns | 0.309 / 0.430 ns lane, -0.039 / 0.904 ns flat | closure-checks | closed |
| core_clk insertion / skew, flat, slow | 5.1 / 0.8 ns | 2.177 / 0.418 ns | closure-checks | closed |
| core_clk at the four lane pins, matched | 2.6 ns, within 0.2 | 1.156 to 1.353 ns, within 0.197 | closure-checks | closed, 3 ps in hand |
| ctl_clk insertion, with core_clk | 5.1 ns, 0.8 ns | 2.278 ns, 0.518 ns | closure-checks | closed |
| lane_clk insertion / skew per lane | 2.7 / 0.5 ns | 0.681 / 0.029 ns | closure-checks | closed |
| clock-path transition, slow (core, ctl, lane clocks) | 0.32 ns | 126.7, 137.0, 117.0 ps | closure-checks | closed |
| data-pin transition | 1.263 ns | within, all corners | lane-signoff-3, top-signoff-4 | closed |
| static IR drop, lane / top grid | 2.0% / 1.0% | 0.27% / 0.43% | lane-signoff-3, top-signoff-4 | closed |
| TopMetal2 spacing (TM2.bR) | 5 um | no line wider than 5 um | closure-checks | closed |
| coverage, lines / branches | 90% | lane 100% / 99.7%; top 98.1% / 97.3% | both sign-off runs | closed |
| mutants, all / control | 85% / 70% | lane 90% / 75%; top 100% / 90% | both sign-off runs | closed |
| scan shift on the final netlists, every chain | 19 chains | 19 chains shift | closure-checks | closed |
| no control output unknown after reset | none | none | closure-checks | closed |
| final netlists equal to the RTL | proved | lane proved; top proved through synthesis | closure-checks | closed |
| sign-off, lane and top | SIGNOFF PASS | PASS, PASS | lane-signoff-3, top-signoff-4 | closed |

## Open items

Nothing stands in `signoff/pending`. These are skipped, unmet or known
weak, each with its reason:

- No clock gating: the design gates no clock. Power is not a target; the
  lane's workload power is 22.6 mW and the top's 108.9 mW.
- A capture cycle in test mode is not a mode and is not timed. Shift mode
  is timed at both levels and flat.
- The kit's extra DRC rules run on the lane but not over the whole top
  (`[decks] extra_rules = false`), because four KLayout processes of about
  10 GB each filled the machine.
- Seven lane mutants of the sign-off draw stay alive (2, 6, 91, 92, 100,
  104, 106), each with its reason in `runs/mutant_proofs.rst`; lane 22 and
  top 110 and 112 are proved equal to the RTL, top 12 and 28 are caught.
- The top's final netlist is proved equal to its RTL in two steps through
  the synthesized netlist; the direct proof ended undecided. The top RTL
  proof lets the unknown value of `peak_select`'s read at index 3 be any
  value.
- The scan shift simulation runs with no cell delays, in the four-state
  simulator only.
- The flat shift-mode hold exception covers 264 pins (every elastic buffer
  crossing's D pins); it is proved by `make checks`, not timed.
- The top ECO repairs the long lane wires with the kit's cut resistances,
  a 45% slew margin and the strongest buffer; only sign-off judges the
  result.
- The core_clk pins of the four lanes are matched within 0.197 ns against
  0.20 ns, and the top die is 4,819 um2 under its goal.
- The configuration copy's load enable is one flip-flop that can see the
  asynchronous ctl reset at its edge; its failure rate is not worked out.
- No testbench run sets `ERROR` bits 7:4 (lane underflow); the unit tests
  do. The `errors` run makes overflows with a lane clock 10% fast, far
  beyond the front-ends' 50 ppm.
- The `wrap` run covers one wrap of the timestamp. A restart that changes
  timestamp bit 6 starts the scheduler's first window two words after the
  release word instead of three, as the specification now says.
- The lane's `HYPOTHESES` is 12, so a dwell covers 12 phases by 16 bins in
  1,024 cycles, 75% of the planned 16 (the requirements accept it in
  proportion).

## Building

Everything is built from this checkout and the tools installed on the
machine; outputs go to `build/`, which is not part of the repository.

| command | result |
|---|---|
| `make place` | lane synthesis, floorplan and placement |
| `make handoff` | the lane to GDS, its views and hand-off folder |
| `make top-handoff` | the top to GDS (lanes merged in) and its views |
| `make checks`, `make sims`, `make unit-tests` | the project's own checks and simulations |
| `make equivalence-final`, `make mutant-proofs` | final netlists and mutant survivors proved against the RTL |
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
