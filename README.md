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

## Release 1.0

This is release 1.0. Its figures come from commit fdf7dca, built by run
release-1.0: `make signoff SIGNOFF_FLAGS=--release RUN=release-1.0` on a
clean checkout with an empty build folder, 40.5 minutes on this machine.
In that run both levels give **SIGNOFF PASS** with the sign-off command's
release bars and nothing open: `reacq_lane` with 30 checks, and `reacq_top`
with 31, the lane taken as a signed-off block. The lane's GDS also passes
the kit's extra DRC rules in a run of its own. Every project check,
simulation, unit test, equivalence proof and mutant proof of `make signoff`
passes in the same run, and `make package` writes the hand-off package of
both levels. Every recorded sign-off figure equals the one before the
release (the command compares them), so the figures below are those of the
released layouts. The same command on a clean checkout of commit 7360843,
which adds these documents, gave the same results and GDS checksums (run
release-1.0-repeat, 39.3 minutes). `runs/release.rst` holds the record,
with excerpts of both sign-off reports.

What the chip team needs is in `doc/integration.rst` (pins, clocks, resets,
handover, registers, power, keep-outs, test). The design is specified in
`doc/plan.rst` and `doc/interface.rst`.

## Targets and measured results

All figures are from run release-1.0 (commit fdf7dca). The specification
states its targets at the slow corner (1.08 V, 125 C). Where it names both
corners, or where a figure is measured at both, the table gives slow and
fast.

| target (the specification's) | limit | measured | state |
|---|---|---|---|
| die area, lane / top (locked goals) | 1,000,000 / 5,050,000 um2 | 995,438 / 5,045,181 um2 | closed |
| cells of both levels | about 83,000 | 85,232 | closed |
| own cells, lane / top (synthesized) | plan 17,000 / 15,000 | 17,916 / 17,733 | measured, plan corrected |
| dwell cycles per lane (bench workload) | <= 1,024 | 1,024 | closed |
| alignment simulation, five seeds | < 40,000 cycles, no overflow or underflow | aligned at cycle 1,911 to 5,833, run ends by 28,813, ERROR 0 | closed |
| handover latency with a credit | <= 14 cycles | 11 cycles | closed |
| lane setup / hold slack, 3 corners, both modes | >= 0 | +1.692 / +0.068 ns | closed |
| top setup / hold slack, 3 corners, both modes | >= 0 | +1.946 / +0.129 ns | closed |
| flat setup / hold across the hierarchy, slow / fast | >= 0 | +1.574 / +0.202 ns; +3.369 / +0.072 ns | closed |
| lane utilization | 56% | 57.8% | closed (within 2 points) |
| top strip utilization | 56% | 55.1% | closed (within 2 points) |
| Gray bus spread, write / read pointer, slow | <= 1.0 ns | 0.188 / 0.116 ns lane, 0.188 / 0.110 ns flat | closed |
| Gray bus spread, write / read pointer, fast | <= 1.0 ns | 0.067 / 0.051 ns lane, 0.067 / 0.048 ns flat | closed |
| Gray bit delay into core / lane clock, slow | < 6.95 / 24.4 ns | 0.839 / 0.968 ns lane, 0.028 / 2.112 ns flat | closed |
| Gray bit delay into core / lane clock, fast | < 6.95 / 24.4 ns | 0.309 / 0.430 ns lane, -0.039 / 0.904 ns flat | closed |
| core_clk insertion / skew, flat, slow / fast | 5.1 / 0.8 ns | 2.177 / 0.418 ns; 0.941 / 0.174 ns | closed |
| core_clk at the four lane pins, matched, slow / fast | within 0.2 ns | within 0.197 ns; within 0.069 ns | closed, 3 ps in hand |
| ctl_clk insertion, slow / fast | 5.1 ns | 2.278 ns; 0.962 ns | closed |
| lane_clk insertion / skew per lane, slow / fast | 2.7 / 0.5 ns | 0.681 / 0.029 ns; 0.296 / 0.015 ns | closed |
| clock-path transition, core / ctl / lane clocks, slow | 0.32 ns | 126.7 / 137.0 / 117.0 ps | closed |
| data-pin transition, 3 corners | 1.263 ns | within, every pin | closed |
| static IR drop, lane / top grid | 2.0% / 1.0% | 0.27% / 0.43% | closed |
| TopMetal2 spacing (TM2.bR) | 5 um | no line wider than 5 um | closed |
| coverage, lines / branches | 90% | lane 100% / 99.7%; top 98.1% / 97.3% | closed |
| mutants, all / control | 85% / 70% | lane 90% / 75%; top 100% / 90% | closed |
| scan shift on the final netlists, every chain | 19 chains | 19 chains shift | closed |
| no control output unknown after reset | none | none | closed |
| final netlists equal to the RTL | proved | lane proved; top proved through synthesis | closed |
| sign-off, lane and top, release bars | SIGNOFF PASS | PASS, PASS | closed |

## The two deliverables of the specification

### Gray bus report

`scripts/gray_report.tcl` measures every Gray pointer bus from the routed
database, each bit from the launch clock edge at its source register to the
capture edge at its first synchronizer stage, with 5% OCV. `make check-gray`
runs it on the lane alone and on the top flat, at the slow and the fast
corner. `make check-gray-chip` runs it on the chip's routed netlist and
parasitics; `doc/integration.rst` (Gray pointers in the chip) gives its
variables. Output of run release-1.0 on the released lane:

```
corner slow, max RC, scope lane, 5% OCV, constraints constraints/reacq_lane.func.sdc
PASS buses: 2 Gray buses found (u_elastic/read_gray, u_capture/write_gray), expected 2
bit u_elastic/read_gray                 0 launch  0.879 + to D  0.474 - capture  0.399 =  0.955 ns (early  0.782) into u_capture/g_read_gray[0].u_sync/sync_stage[0]$_DFF_P_
bit u_elastic/read_gray                 1 launch  0.877 + to D  0.466 - capture  0.398 =  0.944 ns (early  0.771) into u_capture/g_read_gray[1].u_sync/sync_stage[0]$_DFF_P_
bit u_elastic/read_gray                 2 launch  0.877 + to D  0.453 - capture  0.405 =  0.925 ns (early  0.753) into u_capture/g_read_gray[2].u_sync/sync_stage[0]$_DFF_P_
bit u_elastic/read_gray                 3 launch  0.869 + to D  0.487 - capture  0.405 =  0.951 ns (early  0.774) into u_capture/g_read_gray[3].u_sync/sync_stage[0]$_DFF_P_
bit u_elastic/read_gray                 4 launch  0.879 + to D  0.505 - capture  0.416 =  0.968 ns (early  0.786) into u_capture/g_read_gray[4].u_sync/sync_stage[0]$_DFF_P_
bit u_elastic/read_gray                 5 launch  0.879 + to D  0.472 - capture  0.398 =  0.953 ns (early  0.780) into u_capture/g_read_gray[5].u_sync/sync_stage[0]$_DFF_P_
PASS delay: u_elastic/read_gray into lane_clk at slow: longest bit 0.968 ns, limit 24.40 ns
PASS spread: u_elastic/read_gray at slow: 0.116 ns (bit 4 late 0.968, bit 2 early 0.753, shared clock paths 0.098), limit 1.00 ns
bit u_capture/write_gray                0 launch  0.454 + to D  1.132 - capture  0.811 =  0.775 ns (early  0.524) into u_elastic/g_write_gray[0].u_sync/sync_stage[0]$_DFF_P_
bit u_capture/write_gray                1 launch  0.453 + to D  1.139 - capture  0.811 =  0.782 ns (early  0.527) into u_elastic/g_write_gray[1].u_sync/sync_stage[0]$_DFF_P_
bit u_capture/write_gray                2 launch  0.454 + to D  1.149 - capture  0.811 =  0.793 ns (early  0.540) into u_elastic/g_write_gray[2].u_sync/sync_stage[0]$_DFF_P_
bit u_capture/write_gray                3 launch  0.454 + to D  1.162 - capture  0.805 =  0.811 ns (early  0.558) into u_elastic/g_write_gray[3].u_sync/sync_stage[0]$_DFF_P_
bit u_capture/write_gray                4 launch  0.453 + to D  1.156 - capture  0.811 =  0.798 ns (early  0.545) into u_elastic/g_write_gray[4].u_sync/sync_stage[0]$_DFF_P_
bit u_capture/write_gray                5 launch  0.453 + to D  1.197 - capture  0.811 =  0.839 ns (early  0.583) into u_elastic/g_write_gray[5].u_sync/sync_stage[0]$_DFF_P_
PASS delay: u_capture/write_gray into core_clk at slow: longest bit 0.839 ns, limit 6.95 ns
PASS spread: u_capture/write_gray at slow: 0.188 ns (bit 5 late 0.839, bit 0 early 0.524, shared clock paths 0.128), limit 1.00 ns
PASS logic: 0 Gray bits with more than one source or a cell other than a buffer on the way 
GRAY CHECK PASSED
```

```
corner fast, min RC, scope lane, 5% OCV, constraints constraints/reacq_lane.func.sdc
PASS buses: 2 Gray buses found (u_elastic/read_gray, u_capture/write_gray), expected 2
bit u_elastic/read_gray                 0 launch  0.407 + to D  0.188 - capture  0.169 =  0.426 ns (early  0.351) into u_capture/g_read_gray[0].u_sync/sync_stage[0]$_DFF_P_
bit u_elastic/read_gray                 1 launch  0.405 + to D  0.186 - capture  0.169 =  0.423 ns (early  0.347) into u_capture/g_read_gray[1].u_sync/sync_stage[0]$_DFF_P_
bit u_elastic/read_gray                 2 launch  0.405 + to D  0.181 - capture  0.176 =  0.411 ns (early  0.335) into u_capture/g_read_gray[2].u_sync/sync_stage[0]$_DFF_P_
bit u_elastic/read_gray                 3 launch  0.403 + to D  0.193 - capture  0.176 =  0.419 ns (early  0.342) into u_capture/g_read_gray[3].u_sync/sync_stage[0]$_DFF_P_
bit u_elastic/read_gray                 4 launch  0.407 + to D  0.199 - capture  0.175 =  0.430 ns (early  0.351) into u_capture/g_read_gray[4].u_sync/sync_stage[0]$_DFF_P_
bit u_elastic/read_gray                 5 launch  0.407 + to D  0.187 - capture  0.169 =  0.425 ns (early  0.350) into u_capture/g_read_gray[5].u_sync/sync_stage[0]$_DFF_P_
PASS delay: u_elastic/read_gray into lane_clk at fast: longest bit 0.430 ns, limit 24.40 ns
PASS spread: u_elastic/read_gray at fast: 0.051 ns (bit 4 late 0.430, bit 2 early 0.335, shared clock paths 0.045), limit 1.00 ns
bit u_capture/write_gray                0 launch  0.197 + to D  0.462 - capture  0.369 =  0.290 ns (early  0.187) into u_elastic/g_write_gray[0].u_sync/sync_stage[0]$_DFF_P_
bit u_capture/write_gray                1 launch  0.197 + to D  0.463 - capture  0.369 =  0.290 ns (early  0.186) into u_elastic/g_write_gray[1].u_sync/sync_stage[0]$_DFF_P_
bit u_capture/write_gray                2 launch  0.198 + to D  0.466 - capture  0.369 =  0.294 ns (early  0.192) into u_elastic/g_write_gray[2].u_sync/sync_stage[0]$_DFF_P_
bit u_capture/write_gray                3 launch  0.197 + to D  0.471 - capture  0.365 =  0.302 ns (early  0.199) into u_elastic/g_write_gray[3].u_sync/sync_stage[0]$_DFF_P_
bit u_capture/write_gray                4 launch  0.196 + to D  0.468 - capture  0.369 =  0.295 ns (early  0.193) into u_elastic/g_write_gray[4].u_sync/sync_stage[0]$_DFF_P_
bit u_capture/write_gray                5 launch  0.196 + to D  0.483 - capture  0.369 =  0.309 ns (early  0.205) into u_elastic/g_write_gray[5].u_sync/sync_stage[0]$_DFF_P_
PASS delay: u_capture/write_gray into core_clk at fast: longest bit 0.309 ns, limit 6.95 ns
PASS spread: u_capture/write_gray at fast: 0.067 ns (bit 3 late 0.302, bit 1 early 0.186, shared clock paths 0.049), limit 1.00 ns
PASS logic: 0 Gray bits with more than one source or a cell other than a buffer on the way 
GRAY CHECK PASSED
```

The flat run reports the same two buses in each of the four lanes; its
worst spreads are 0.188 / 0.110 ns at slow and 0.067 / 0.048 ns at fast
(`build/checks/gray_flat_slow.log`, `gray_flat_fast.log`).

### Alignment simulation

`make sim-align` runs the top testbench's alignment run (`+test=align`) in
the simulator at seeds 1 to 5 (`ALIGN_SEEDS`). The four lane clocks start at
random phases within a lane clock period and at periods up to 50 ppm apart,
and the lanes' first frame marks lie up to 16 samples apart. The run passes
only if `STATUS.aligned` is set, every lane aligns on the same frame, the
`ERROR` register (overflow and underflow flags of every lane) reads 0 after
alignment and again after four dwells, and the run ends within 40,000 core
cycles. Results of run release-1.0:

| seed | lane clock first edge, lanes 0 to 3 (ns) | first mark, samples after the earliest, lanes 0 to 3 | aligned at core cycle | run ends at core cycle | ERROR after alignment / after the dwells | result |
|---|---|---|---|---|---|---|
| 1 | 22.521, 4.567, 14.967, 18.849 | 10, 3, 4, 0 | 1,911 | 25,343 | 0x000 / 0x000 | pass |
| 2 | 2.518, 29.933, 9.109, 6.208 | 11, 0, 2, 3 | 2,553 | 25,531 | 0x000 / 0x000 | pass |
| 3 | 13.787, 0.053, 13.220, 24.305 | 11, 2, 8, 0 | 2,087 | 25,519 | 0x000 / 0x000 | pass |
| 4 | 26.765, 29.654, 8.352, 15.033 | 0, 6, 6, 4 | 5,833 | 28,813 | 0x000 / 0x000 | pass |
| 5 | 22.367, 23.079, 8.320, 10.794 | 10, 8, 0, 8 | 3,457 | 26,435 | 0x000 / 0x000 | pass |

`make sim-align-cases` shows the run failing on a deskew that releases the
lanes on the first hold (underflow flagged, `ERROR` 0x010).

## Hand-off package

`make package` (part of `make signoff`) writes `build/package/reacq_lane`
and `build/package/reacq_top`: GDS, LEF, Liberty at the slow, typical and
fast corners, the final netlist, the sign-off run's SPEF at each RC corner,
the SDC of each mode (for the top also the flat files), the scan chain list,
the power and IR summary, a README and a manifest with the version, commit,
run and the SHA-256 of every file. Nothing in it is committed; it is rebuilt
from this checkout. The manifests of run release-1.0 are in
`runs/release.rst`.

## Open items

Nothing stands in `signoff/pending`. These are skipped, unmet or known
weak, each with its reason:

- No clock gating: the design gates no clock. Power is not a target; the
  lane's workload power is 22.6 mW and the top's 108.9 mW (typical corner,
  activity from a run without cell delays, so glitch power is left out).
- A capture cycle in test mode is not a mode and is not timed. Shift mode
  is timed at both levels and flat.
- The kit's extra DRC rules are left out over the whole top, as the sign-off
  command's release run does for a block of over 10,000 cells; a whole top
  run with them filled the machine before (four KLayout processes of about
  10 GB each). They run on the lane, in a drc run of its own
  (`make signoff-lane-drc`, 862 rules, passed in release-1.0).
- Metal density is not checked at either level, and the block has no metal
  fill: the configuration does not ask sign-off for the kit's density rules.
  The chip's fill must cover the block.
- The top's layout reaches past its outline at the north and south edges:
  TopMetal1 straps by 0.63 um, Metal5 via pads by 0.31 um and Metal1 rails
  by 0.22 um, because its rows run to the die edge. The LEF's obstructions
  cover them, its outline does not. The chip keeps clear of those edges as
  the integration notes' keep-out table says. An inset of the rows moved
  the routing and left slew misses (runs top-inset-1 to -3), so the
  signed-off layout stays (design review entry 28).
- The top's long wires over the lanes are repaired with the kit's cut
  resistances, a 45% slew margin and the strongest buffer, and only
  sign-off judges the result. The worst data pin is at 1.244 ns against
  1.263 ns. The inset trial showed that a small change of the floorplan
  can send a repair buffer's wire round a lane, where it misses the limit.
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
- The core_clk pins of the four lanes are matched within 0.197 ns against
  0.20 ns, and the top die is 4,819 um2 under its goal.
- The flat core_clk insertion at slow (2.177 ns) is above the largest
  clock-tree latency in the top's slow Liberty view (2.088 ns); the
  difference is not worked out. The flat clock figures are measured at the
  slow and fast corners only.
- The slow and fast SPEF files of the package are the nominal extraction
  with the capacitance unit scaled (1.12, 0.88), as sign-off makes them; a
  reader that ignores `*C_UNIT` gets nominal capacitance.
- The configuration copy's load enable is one flip-flop that can see the
  asynchronous ctl reset at its edge; its failure rate is not worked out.
- No testbench run on the design sets `ERROR` bits 7:4 (lane underflow);
  the unit tests do, and the alignment run's bad input shows one. The
  `errors` run makes overflows with a lane clock 10% fast, far beyond the
  front-ends' 50 ppm.
- The `wrap` run covers one wrap of the timestamp. A restart that changes
  timestamp bit 6 starts the scheduler's first window two words after the
  release word instead of three, as the specification now says.
- The comments in `rtl/top/handover.sv` label its stages one cycle early
  (cycles 6 to 9 and the port in cycle 10, where the design and the
  specification's handover section give 7 to 10 and 11). They are left as
  they are so that the released RTL stays the signed-off one.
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
| `make checks`, `make sims`, `make unit-tests` | the project's own checks and simulations, the alignment run at five seeds included |
| `make equivalence-final`, `make mutant-proofs` | final netlists and mutant survivors proved against the RTL |
| `make package` | the hand-off package of both levels, after a sign-off run of both on the same layouts |
| `make pin-table`, `make handover-trace` | the integration notes' pin table (`doc/pins.rst`) and handover example |
| `make signoff` | everything above, then the sign-off command on the lane and the top; `SIGNOFF_FLAGS=--release` applies the release bars |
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
| `constraints/` | SDC of each level in functional and shift mode, and the flat files |
| `flow/` | layout stages of each level (floorplan to ECO and views) |
| `scripts/` | the project's own checks, the hand-off package and the pin table |
| `signoff/`, `designs/` | sign-off configuration, locked limits, open items |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes, pin table |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
