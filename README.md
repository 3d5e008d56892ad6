# Kotka-Reacq

Kotka-Reacq is the reacquisition engine of a flight-safety GNSS receiver, in
IHP SG13G2, in two speed grades: 115 MHz (released as 1.5) and 140 MHz
(released as 2.0), both prepared here for release 2.3. Four antenna front-ends each deliver 2-bit I/Q samples
on their own clock. The block brings the four streams into one core clock
through elastic buffers, aligns them on their 1 ms frame marks, keeps a 2 ms
snapshot per antenna in SRAM, searches code phase and Doppler on all four
antennas at once, and hands the strongest detection to the tracking channels,
propagated to their next epoch. It is one top level (`reacq_top`, 1.34 x 3.74
mm) holding four copies of a hardened lane partition (`reacq_lane`, 1.30 x
0.76 mm) and 18 SRAMs.

<img src="doc/images/reacq_top.png" alt="top level layout" width="150"> <img src="doc/images/reacq_lane.png" alt="lane partition layout" width="420">

## Releases 2.1 to 2.3, prepared and not yet run

Releases 2.1 to 2.3 have not been run. This tree prepares 2.3 for both
products. Release 2.1 repairs five faults of the top's RTL that show at the
block's ports and measures the throughput exactly; release 2.2 changes the
scheduler's sampling of `SCHED_MASK` and `SNAP_LENGTH`, a sixth such fault,
and release 2.3 a choice of satellite that `search_enable` stops, a seventh.
Each product's top is laid out again from the changed RTL. The lanes do not
change: the 115 MHz product keeps the lane of release 1.5 and the 140 MHz grade the lane of release 2.0, each
rebuilt from this tree with its release checksum, and both tops keep the
outline and pins of release 1.5. The alignment simulation now puts one
pair of lanes exactly 16 samples apart in every seed (see Alignment
simulation).

### The repairs

| fault | seen in | rule now | case |
|---|---|---|---|
| a lane that rejoins while a window is frozen, or just before, wins its records and handovers | 1.5, 2.0 | only the lanes active at the freeze that stay active take part | `rejoin_dwells`, `rejoin_fill` |
| at a rejoin the running lanes restart their packing and IF phase at the mark, and a window may hold that word | 1.5, 2.0 | every release of lanes refills the window, so no window holds the mark's word or any word before it | `rejoin_running` |
| a rejoining lane without marks is never flagged, and the running lanes stop at every frame | 1.5, 2.0 | its seek time runs over its retries until it holds | `nomark_rejoin` |
| `FRAME_PERIOD` lowered during a seek flags the lane about 2^21 cycles late | 1.5, 2.0 | a lane at or past the limit is flagged | `nomark_period` |
| a `WINDOW` or `GROWTH` write during a plan mixes fields of different writes | 1.5, 2.0 | the planner takes its inputs in one cycle | `sampling` |
| a `SCHED_MASK` write during the choice of a satellite gives one that neither value gives; a `SNAP_LENGTH` write after the freeze moves the window start of the dwells still to come | 2.1 | the choice scans the mask of its first cycle, and the window takes the length of the freeze cycle | `mask_choice`, `window_length` |
| a choice of satellite stopped by `search_enable` or the lanes, then a new `SCHED_MASK`, gives one that neither value gives | 2.1, 2.2 | a stopped choice chooses none, and the next starts from the satellite at which it started | `choice_stop` (top and scheduler) |

The six cases of 2.1 fail on the RTL of releases 1.5 and 2.0 and pass on
both products' repaired RTL (runs repair-before-15, repair-before-g140,
repair-cases-15, repair-cases-g140), and the top cases pass on the final
netlists of both products (repair-netlist-15, repair-netlist-g140;
`runs/repair.rst`). The three sampling cases fail on the RTL of release 2.1
of both products and pass on the RTL of 2.2 (runs sampling-before-15,
sampling-before-g140, sampling-cases-15, sampling-cases-g140), and the top
case passes on both products' final netlists (lists-2.2-15, lists-2.2-g140;
`runs/sampling.rst`). The two choice cases fail on the RTL of release 2.2
of both products and pass on the RTL of 2.3 (runs choice-before-15,
choice-before-g140, choice-cases-15, choice-cases-g140), and the top case
passes on both products' final netlists (lists-2.3-15, lists-2.3-g140;
`runs/choice.rst`). The repair of 2.1 is a third patch,
`eco/rejoin.patch`, applied after the reset and metal patches, the change
of 2.2 a fourth, `eco/sampling.patch` (27 flip-flops), and the change of
2.3 a fifth, `eco/choice.patch` (4 flip-flops), all before the grade's. The repair keeps the lanes as they are: a rejoin now releases the running lanes with the
joining lane, and a search waits one window length after every release.
Keeping the running lanes' samples through a rejoin would have changed the
lanes.

### Both tops laid out again

Each product's top is synthesized from the RTL of 2.3 and laid out again
by its own stages, on its lane's views: the 115 MHz top with the grade's
two methods (leaf clusters of seven, the 1.5 pin places) and on the 1.5
outline, the grade's as at 2.0. Spare cells and decaps go into both tops'
fill places as at the grade. The lane hops leave the 16 corridor tracks
around the lanes' `core_clk` pin to the clock tree's wires over the lanes
(2.2, `runs/sampling.rst`). Hold repair now pads only the ends under its
0.1 ns margin: the 2.2 layouts' ECO had also padded ends that met it (448
hold buffers for 68 ends at the grade), and the grade's strip, which keeps
the 1.5 height, read 58.04%, over its target (`runs/choice.rst`). The
layouts of 2.2 (top-115-5, top-g140-6) are replaced. The top's reset
ECO, spare insertion and metal change of releases 1.3 to 1.5 no longer run;
they build at commit a999c6d.

| figure (runs) | 115 MHz top (top-115-7) | 140 MHz top (top-g140-8) |
|---|---|---|
| standard cells / cell area, finish stage | 19,380 / 358,774 um2 | 19,529 / 363,172 um2 |
| strip utilization, spares counted (own check) | 57.0% (2.2: 57.9%) | 57.7% (2.2: 58.04%) |
| hold buffers added by the ECO | 37 | 21 (2.2: 448) |
| lane hops routed round a lane, global route | 0 | 0 |
| worst setup / hold, functional, slow and fast (sign-off) | +1.534 / +0.069 ns | +1.064 / +0.069 ns |
| spare groups (cells), decaps, strip nets moved | 36 (576), 24,365, 35 | 38 (608), 24,087, 10 |
| outline and pins against release 1.5 | equal, 380 pins (`make pin-places-check`) | equal to the 115 MHz top's (`make pin-compare`) |
| sign-off, whole with the record and then with the release bars (runs signoff-2.3-*) | `reacq_top_repair` **SIGNOFF PASS** (31 checks; 32 with the release bars) | `reacq_top_g140` **SIGNOFF PASS** (31 checks; 32 with the release bars), after its lane's new run with the release bars (PASS, 31 checks) |
| chip-context drc of the top | pass | pass |
| power on the workload, top with its lanes (typical) | 90.96 mW | 108.67 mW |
| static IR drop (sign-off) | 0.30% | 0.33% (2.2: 0.74%) |
| GDS sha256, lane / top | 6bd564b6... (release 1.5's lane) / daf5cdc3... | 91cc4aef... (release 2.0's lane) / 745857fe... |

### The throughput measured exactly

The testbench's workload figure is timed at the port, every dwell is
checked to the cycle, and each product's unit testbenches run on the RTL
that it ships.

- The workload's figure `dwell_cycles` (commit e97ea39) is the largest spacing, in core cycles, between the `irq`
  rises of the ten pushes of the sustained search. Release 2.0's figure was
  a polled mean: on dwells of exactly 1,024 cycles it read 1,021 to 1,027
  with the core period, and on dwells of 1,025 it read 1,024 at 7.0 and
  8.0 ns (runs figure-2.0-g140 and figure-2.0-15, `runs/dwell_figure.rst`).
- `irq` is a `ctl_clk` register, so each spacing is good to one core cycle:
  dwells of N cycles read N when N is even and N + 1 when odd. One dwell a
  cycle long can read 1,024, so the scheduler monitor (`make
  dwell-spacing`) checks every dwell to the cycle in both release lists.
- `axi_regs_tb`, `result_queue_tb` and `search_scheduler_tb` now connect
  the metal patch's ports and check its rules, and `make unit-tests` reads
  each product's shipped RTL (the reset, metal, repair, sampling and choice
  patches, and the grade's own patch for the grade).

| check (runs) | 115 MHz product | 140 MHz grade |
|---|---|---|
| sign-off's workload figure (signoff-2.3-top-15, signoff-2.3-top-g140) | 1,024 at 8.695 ns | 1,024 at 7.142 ns |
| `make dwell-figure`, RTL and final netlists at 7.0, 7.142, 8.0 and 8.695 ns (lists-2.3-15, lists-2.3-g140) | 1,024 at each | 1,024 at each |
| copy with dwells of 1,025 cycles / with pushes 1,023 apart (`dwell-figure-cases`, cases-2.3-15, cases-2.3-g140) | 1,026, goal missed / 1,024, goal met | the same |
| scheduler monitor at 7.142 and 8.695 ns; copy with dwell 6 a cycle late | every dwell 1,024 cycles; fails on dwell 6 | the same |
| unit testbenches on the shipped RTL (`make unit-tests`) | 135 passed, 0 failed | 135 passed, 0 failed |

Before the repairs both products were signed off
once more on their released layouts with the new testbench and the release
bars (runs signoff-2.1-*, commit 771a54b): every level passed. The
testbench goes back into the lock from this copy before release 2.3 is run,
so that the release's lock check compares it.

## Release 2.0: the 140 MHz grade

Release 2.0 added a second product: the same block with `core_clk` at 140
MHz (7.142 ns), laid out afresh from the 1.5 RTL with the grade's own
patch, on the 1.5 outlines, pins and floorplans, so that a chip can take
either grade in the same place. Release 1.5 stayed the 115 MHz product. On
this tree both products carry the 2.1 repairs, the 2.2 and 2.3 changes
and the 2.3 tops (above); releases 1.5 and 2.0 build at commit a999c6d.

| | release 1.5 | release 2.0 |
|---|---|---|
| product | 115 MHz grade | 140 MHz grade |
| `core_clk` / `ctl_clk` | 8.695 / 17.39 ns | 7.142 / 14.284 ns |
| dwell (1,024 core cycles) | 8.90 us | 7.31 us |
| handover, at most 14 core cycles | 122 ns | 100 ns |
| deskew window / seek limit | 72 cycles / 7.0625 x `FRAME_PERIOD` | 88 cycles / 8.625 x `FRAME_PERIOD` |
| power on the workload, top with its lanes (sign-off, typ) | 90.58 mW | 108.19 mW |
| outline, pins, floorplans | | the same as 1.5 (pin compare: equal) |
| make targets (this tree) | `make signoff-115`, `make ...` in `build/` | `make GRADE=g140 signoff`, `make GRADE=g140 ...` in `build/g140/` |
| hand-off package | version 1.5 | version 2.0 |

<img src="doc/images/reacq_top_g140.png" alt="top level layout of the 140 MHz grade" width="150"> <img src="doc/images/reacq_lane_g140.png" alt="lane partition layout of the 140 MHz grade" width="420">

The layouts of the grade (`make GRADE=g140 pictures`, from the working
build's GDS, whose checksums the release run gave again).

What differs, and why:

- Constraints by mode for both levels and flat in `constraints/g140/`:
  the periods, 3% setup uncertainty, bounds of 0.8 of a core period
  (5.714 ns), and the lane's core pin budget split again from the 1.5 flat
  paths: the top takes 4.5 ns on lane inputs and 4.0 ns on lane outputs
  (5.5 ns at 1.5), so the lane keeps 2.427 and 2.927 ns. Port budgets stay
  in nanoseconds.
- Two constants of the RTL count core cycles for a time in samples or
  frames: the deskew window and the seek limit. The grade's patch
  (`eco/g140.patch`, after the reset and metal patches) makes both
  parameters with the 1.5 values as defaults and sets 88 cycles and
  138/16 of `FRAME_PERIOD`. A deskew unit case with marks 16 samples apart
  at the worst phase fails on the 1.5 RTL at 7.142 ns (first alignment,
  rejoin and seek) and passes on the grade's (`make grade-units-1.5
  grade-units`, `runs/grade_deskew.rst`). Every other count of core cycles
  was read and holds (specification, "Times counted in core cycles").
- The trial (the 1.5 RTL synthesized against the grade's constraints and
  laid out on the 1.5 floorplans) met every path class at the slow
  corner; synthesis at 7.142 ns builds the carrier phase accumulator in 37
  stages (46 at 1.5) and the handover's product in 27 (38), so no RTL
  change was needed for timing (`runs/grade_trial.rst`). Its cost was
  area: the lane would have reached 58.1% with its spare cells, and the
  grade synthesizes at high effort, which makes the lane smaller than 1.5's
  synthesis.
- Leaf clusters of seven in the root trees, so that every spare group has a
  `core_clk` leaf with a free sink within 2.1 um
  (`doc/units/spare_clocks_g140.rst`); release 1.5 needed a 246 um branch.
- The top's pins are placed where 1.5 has them
  (`flow/g140/reacq_top.pins.tcl`), since the placer spread them by the
  netlist.
- Spare cells and decaps as at 1.4, in each routed database: 31 groups in
  the lane (2.45% of its cells) and 34 at the top (2.81%), every standard
  cell within 150 um of a group; the top's lane column takes none, and the
  router may move strip nets to reach a group (168 at the top).
- The testbench runs at 7.142 ns with 10 fs precision. Its lanes run at
  30.547 ns (4.28 core periods), and the seek sweep of `test=lanes` sets
  lane 0 to 3.5 core periods (24.997 ns); at 1 ps the simulator rounds
  the lane's delays to whole picoseconds, the lane runs at 24.996 ns and
  drifts against `core_clk`, and one seek trial pair saw its mark on
  different sides of a core edge, on the 1.5 RTL as on the grade's (run
  bench-precision-1).

The preparation of release 2.3 is commits 30062c4 to the commit that holds
its run record, that of release 2.2 commits b616355 to f7ae1af, that of
release 2.1 commits e97ea39 to 0d8aa5b; release 2.0 is commits b788230 to c76e86e (tools/ changes
in commits a08cfec and 4b321f1); release 1.5 is
commits 022fa19 to 8d50a4f, release 1.4 99aeec1 to 9372432, release 1.3
f37761c to 0dc3adb, release 1.2 e939f73 to 5e3d891, release 1.1 f141047 to
35fa522, and release 1.0 is commit 7360843. `make base-release` builds
release 1.5 from this tree and holds both its GDS to the checksums of run
release-1.5 (run base-release-1 on commit 0291b40, and again in the release
run).

### Before and after: 1.5 and 2.0

Before: run release-1.5. After: run release-2.0 (the sign-off command's
figures, and the project's checks in the same run; the working build's runs
g140-lane-signoff-2, g140-top-signoff-1 and own-checks-2.0 gave the same
layout). Slack at the slow corner unless a row says fast; the worst path of
each class is flat (`make path-classes`).

| figure | 1.5 (115 MHz) | 2.0 (140 MHz) |
|---|---|---|
| lane setup / hold slack (sign-off, 3 corners) | +1.381 / +0.078 ns | +0.824 / +0.076 ns |
| top setup / hold slack (sign-off, 3 corners) | +1.747 / +0.117 ns | +1.038 / +0.101 ns |
| flat setup / hold, slow | +1.314 / +0.232 ns | +0.752 / +0.234 ns |
| flat setup / hold, fast | +3.261 / +0.080 ns | +1.959 / +0.082 ns |
| flat setup with fill in the extraction, slow; top alone | +1.138 / +1.626 ns | +0.564 / +0.951 ns |
| hold with fill, fast, flat / top | +0.097 / +0.132 ns | +0.097 / +0.120 ns |
| register to register (worst unit) | +1.314 ns (`u_correlators`) | +0.752 ns (`u_correlators`) |
| carrier phase accumulator, `u_wipeoff` `step_1` to `word_phase[31]` | +1.522 ns, 46 stages | +0.806 ns, 37 stages |
| handover product, `u_handover` `product_carry` to `carrier[31]` | +1.796 ns, 38 stages | +1.287 ns, 27 stages |
| SRAM read (first register at the macro's pins) | +1.917 ns | +0.867 ns (partial RAM, 2 stages) |
| SRAM write | +2.678 ns | +1.720 ns |
| lane boundary, flat / lane alone | +4.531 / +1.574 ns | +3.031 / +1.586 ns |
| top ports | +2.036 ns | +0.973 ns |
| clock gate enables | +1.496 ns | +1.020 ns |
| `ctl_clk` and `core_clk` | +3.828 ns | +2.798 ns |
| lane clock crossing (bound 6.95 / 5.714 ns) | +2.341 ns | +4.245 ns |
| failing endpoints of any class | 0 | 0 |
| utilization, lane core / top strip (spares counted) | 57.6% / 57.0% | 57.8% / 56.2% |
| cell area, lane / top (sign-off) | 370,301 / 368,370 um2 | 371,830 / 363,285 um2 |
| synthesized cells, lane / top | 16,550 / 14,561 | 16,489 / 14,436 |
| spare groups, lane / top | 30 / 38 (2.40% / 3.07%) | 31 / 34 (2.45% / 2.81%) |
| nearest `core_clk` leaf with a free sink, worst group | over 150 um for most groups | 2.1 um |
| core_clk insertion / skew flat, slow | 2.201 / 0.317 ns | 2.188 / 0.339 ns |
| core_clk largest clock-path slew, flat, slow | 175.5 ps | 150.2 ps |
| Gray bit into core_clk, lane, slow (bound) | 0.760 ns (6.95) | 0.770 ns (5.714) |
| power on the workload, lane / top with lanes (sign-off) | 19.71 / 90.58 mW | 23.44 / 108.19 mW |
| power on the workload, lane / top (project's script, typ) | 15.21 / 69.45 mW | 17.85 / 81.98 mW |
| static IR drop, lane / top (sign-off) | 0.22% / 0.55% | 0.28% / 0.57% |
| dwell time (1,024 cycles) | 8.90 us | 7.31 us |

### Targets of the grade

The grade on this tree: the lane of release 2.0 and the top laid out again
in release 2.3 (run top-g140-8). Sign-off figures are from runs
signoff-2.3-lane-g140 (the lane, whose GDS is the 2.0 file, with the release
bars), signoff-2.3-rel-g140 (the top with the release bars) and
signoff-2.3-top-g140, the others from the grade's list on the same build
(lists-2.3-g140).

| target (the specification's) | limit | measured | state |
|---|---|---|---|
| die area, lane / top | 1,000,000 / 5,050,000 um2 | the 1.5 outlines (995,438 / 5,010,883 um2) | closed |
| pins and outlines equal to 1.5's, both levels | no difference | 112 and 380 pins equal to the 115 MHz product's (`make pin-compare`), whose top is held to 1.5's by `make pin-places-check` | closed |
| dwell cycles per lane (bench workload) | <= 1,024 | 1,024 (sign-off); every dwell 1,024 cycles by the monitor at 7.142 and 8.695 ns | closed |
| handover latency with a credit | <= 14 cycles | 11 cycles | closed |
| deskew at 140 MHz, marks 16 samples apart, first alignment and rejoin | aligned | pass on the grade, fail on 1.5 (`make grade-units`) | closed |
| repair cases at 7.142 ns | fail on 2.0, pass on 2.1 | 6 cases fail on the RTL of 2.0 and pass on the grade's RTL, 5 top cases pass on the final netlists; 2 broken copies fail | closed |
| sampling cases at 7.142 ns | fail on 2.1, pass on 2.2 | 3 cases fail on the grade's RTL of 2.1 and pass on its RTL of 2.3, the top case passes on the final netlists | closed |
| choice cases at 7.142 ns | fail on 2.2, pass on 2.3 | 2 cases fail on the grade's RTL of 2.2 and pass on its RTL of 2.3, the top case passes on the final netlists | closed |
| lane / top setup and hold, 3 corners, both modes | >= 0 | +0.824 / +0.076 ns; +1.064 / +0.069 ns | closed |
| flat setup / hold, slow and fast, both modes | >= 0 | +0.752 / +0.035 ns worst (hold at the `ho_data` ports, fast) | closed |
| timing with fill in the extraction | >= 0 | +0.564 ns setup (lane and flat), +0.063 ns hold (flat) | closed |
| lane / top strip utilization, spares counted | 56% within 2 points | 57.8% / 57.7% | closed (2.2: the top 58.04%) |
| Gray spread / bit delay into core_clk | 1.0 / 5.714 ns | 0.239 / 0.770 ns (lane), flat within | closed |
| core_clk skew / insertion flat; lane_clk | 0.8 / 5.1 ns; 0.5 / 2.7 ns | 0.285 / 2.436 ns; 0.035 / 0.660 ns | closed |
| clock-path transition | 0.32 ns | 156.1 ps | closed |
| static IR drop, lane / top | 2.0% / 1.0% | 0.28% / 0.33% | closed |
| spare cells within 150 um of every standard cell | 150 um | 149.1 / 149.8 um | closed |
| coverage lines / branches; mutants all / control | 90%; 85% / 70% | lane 100 / 99.7%, top 98.3 / 97.5%; lane 90 / 80%, top 96.7 / 85% (survivors 13, 97, 111 and 113) | closed |
| final netlists equal to the grade's RTL; the grade's RTL equal to the 115 MHz RTL at 72 and 113 | proved | proved (`make equivalence-final`, `make grade-rtl-proof`) | closed |
| sign-off, lane and top, release bars | SIGNOFF PASS | lane PASS (31 checks, its GDS the 2.0 file); top PASS (32 checks); chip-context drc passes and the lane's extra DRC rules passed on the same GDS (signoff-2.3-lane-g140, signoff-2.3-rel-g140, signoff-2.3-top-g140, signoff-2.1r-rel-g140) | closed on the working build |

Release 2.0 was built by run release-2.0: `make signoff
SIGNOFF_FLAGS=--release RUN=release-2.0` on a clean checkout of commit
7ddd844 with an empty build folder, 66 minutes on this machine, exit 2.
With the release bars `reacq_lane_g140` gives **SIGNOFF PASS** (31 checks)
and its GDS passes the kit's extra DRC rules; `reacq_top_g140` passes 31
checks and fails the goal of at most 1,024 cycles a dwell on the locked
bench's figure (1,027), so **the grade's top is not signed off**; the
chip-context drc of the grade's GDS passes every density rule. Every own
check, proof, case and bad input of the grade passed in the same run,
release 1.5 built from the same commit carried its GDS checksums, and `make
package` wrote version 2.0 (the top's manifest records its FAIL;
`runs/release_2_0.rst`, with four earlier attempts stopped on faults of
the make rules). With the 2.1 testbench that top passed with the release
bars (run signoff-2.1-top-g140). Release 2.1 keeps the grade's lane, whose
GDS this tree rebuilds with the release-2.0 checksum, and lays its top out
again (above).

## Release 1.5

Release 1.5 is the 115 MHz grade. It fixes two faults of the top's control logic that
releases 1.0 to 1.4 share, in the top's metal layers alone: no cell is
added, moved, removed or resized, every layer below Metal1 and every layer
from Via3 up (fill included) is exactly as in 1.4, and the lane is its 1.4
GDS. Only the masks of **Metal1, Via1, Metal2, Via2 and Metal3** of the top
change.

- The scheduler sent commands into full lane slots when no lane was active
  (`CONTROL.align` written, `lane_enable` cleared or every lane lost while
  a satellite's dwells were being sent) and then waited for their reports
  for good, with `search_busy` and `snap_hold` high until a core reset. It
  now ends that satellite's search: it sends nothing while `aligned` is
  low, waits for the dwells already sent and goes on with the next
  satellite on a fresh window. Reports of the ended satellite that come
  back after the lanes are aligned again are pushed with `detected` clear
  and never handed over (`window_lost`).
- A `RESULT_HI` read in the three core cycles after a push into an empty
  queue returned 0 and removed the new record. The pop is now judged on the
  same `head_valid` as the read data, so a read that returns 0 removes
  nothing. Software takes a record by the count (or the queue flag or the
  interrupt) first, then `RESULT_LO`, then `RESULT_HI`, in every release.

The specification (`doc/plan.rst`, the search scheduler and the collision
table in `doc/interface.rst`) states the behaviour, the RTL change is the
second patch `eco/metal.patch`, applied after the reset patch, and the
integration notes give the errata and workarounds for 1.0 to 1.4. The cases
were written first and fail on the 1.4 RTL and final netlists (run
metal-cases-1.4): unit cases of the scheduler with a four-lane model and of
the register file with the result queue and memory model, and directed runs
of the whole top (`make metal-units metal-directed`, `tests/metal.mk`).

The metal change (`flow/metal/`, `scripts/metal_eco.py`, driven by
`scripts/metal.mk`) was derived from the 1.4 netlist and DEF before any
routing (`flow/metal/changes.tsv`, and the specification's section on it).
The scheduler's exit needs no spare cell: one inverter moves to the
existing net `search_enable & lanes_ready`. `window_lost` takes the o21ai,
an inverter, a flip-flop and the buffer of spare group g07 and a
multiplexer of g13, and the pop a multiplexer of g21. The stage holds every
other net as special wiring in a scratch session, routes only the branches
and new nets on Metal1 to Metal3, splices them into the 1.4 DEF and checks
that no other net, cell or supply shape changed; 18 nets are rerouted, six
of them new (`runs/metal_eco.rst`).

| change | cells | nets rerouted | masks |
|---|---|---|---|
| scheduler exit | `_12539_` (existing inverter) | 2 | Metal1 to Metal3 |
| `window_lost` | `spare_g07_or_and`, `spare_g07_inv_b`, `spare_g07_flop_a`, `spare_g07_buffer`, `spare_g13_mux_b` | 12, 5 of them new | Metal1 to Metal3 |
| result pop | `spare_g21_mux_a` | 4, 1 of them new | Metal1 to Metal3 |

The sign-off configuration `signoff/reacq_top_metal.toml` holds the top to
the routed 1.4 DEF: placement, base layers, pins, pin order, outline and
clock tree (the spare flip-flop, clocked from the SRAMs' leaf, under
`except`), and every layer from Via3 up with its vias, with goals of no
cell added, removed, moved or resized and exactly 18 nets rerouted.
`make gds-compare` compares the 1.4 and 1.5 GDS of both levels with no
allowance on the base layers and, at the top, on every layer from Via3 up
in every datatype, fill included; it fails on a 1.5 GDS with one Metal4
fill piece moved and on one with an Activ shape moved. The fill step keeps
its pieces clear of clock nets, so the top's fill on the held layers is
taken from 1.4, which leaves the new clock branch under 1.4's Metal4 fill.
`make spare-check-metal` reads the change's list of used spares.

The top's static IR drop rose from 0.39% at 1.3 to 0.55% at 1.4 with no
change of the grid, the sources or the load: the analysis puts nodes on the
Metal1 fingers of the decaps' supply pins, which lengthens the channel
rails that are fed only from the corridor (`runs/ir_rise.rst`). No repair
is needed; one would take vias from TopMetal2 down to the channels' Metal1
rails, on every layer from TopVia2 to Via1, which 1.5 holds.

### Before and after the metal change

Before: run release-1.4. After: run release-1.5 (the sign-off command's
figures, and `make checks`, `make fill-timing`, `make power`, `make
density-report` and `make metal-paths` in the working build, runs
own-checks-1.5 and metal-paths-1, whose layout equals the release's). Slack
and skew are at the slow corner unless a row says fast.

| figure | 1.4 | 1.5 | change |
|---|---|---|---|
| lane setup / hold slack (sign-off, 3 corners) | +1.381 / +0.078 ns | +1.381 / +0.078 ns | none (the 1.4 lane) |
| top setup / hold slack (sign-off, 3 corners) | +1.747 / +0.127 ns | +1.747 / +0.117 ns | hold -0.010 ns: the result SRAM's clock leaf also clocks the spare flip-flop, another path was the worst at 1.4 (`runs/metal_hold.rst`) |
| flat setup / hold, slow | +1.314 / +0.232 ns | +1.314 / +0.232 ns | none |
| flat setup / hold, fast | +3.261 / +0.080 ns | +3.261 / +0.080 ns | none |
| flat setup / hold with fill in the extraction; top hold with fill | +1.138 / +0.097 ns; +0.135 ns | +1.138 / +0.097 ns; +0.132 ns | top hold -0.003 ns |
| paths through the changed pins, worst setup slow / hold fast | | +2.594 / +0.183 ns | new paths |
| largest data slew on those paths, slow / fast | | 0.463 / 0.160 ns | limit 1.263 ns |
| core_clk skew flat, slow / fast | 0.317 / 0.146 ns | 0.317 / 0.146 ns | none |
| core_clk largest clock-path slew, flat, slow | 140.7 ps | 175.5 ps | result SRAM's clock pin, on the leaf with the new flip-flop |
| Gray spread write / read, flat, slow | 0.257 / 0.177 ns | 0.257 / 0.177 ns | none |
| cells added, removed, moved, resized | | 0 / 0 / 0 / 0 | spare cells connected |
| spare cells used, top | 0 | 6 (and one existing inverter) | 602 unused, reach 149.9 um |
| nets rerouted, top | | 18 (6 new) | Metal1 to Metal3 only |
| wire added, top | | 1,494 um (1,426 um on Metal2 and Metal3) | branches and new nets |
| power on the workload, top (sign-off) | 90.56 mW | 90.58 mW | +0.014 mW |
| spare cell power, whole top (project's script, typ) | 0.52 uW | 2.95 uW | the six used spares switch |
| static IR drop, top (sign-off) | 0.55% | 0.55% | none |
| layers from Via3 up and base layers, top | | no difference on 27 layers | `make gds-compare` |
| reset-domain point groups, flat | 1 (open) | 1 (open) | no new point |

Release 1.5 was built by run release-1.5: `make signoff
SIGNOFF_FLAGS=--release RUN=release-1.5` on a clean checkout of commit
dbd220f with an empty build folder, 83 minutes on this machine (exit 0).
It built both levels' 1.2 databases, applied both 1.3 ECOs, both 1.4
insertions and the top's 1.5 metal change and, with the sign-off command's
release bars, `reacq_lane_spares` and `reacq_top_metal` (the lane as a
signed-off block) both give **SIGNOFF PASS** (31 and 32 checks), the lane's
GDS also passes the kit's extra DRC rules, and the chip-context drc of the
1.5 GDS passes every density rule. Every project check, simulation, unit
test, release 1.5 case, equivalence proof, compare and spare check of `make
signoff` passes in the same run, every bad input fails as it should, and
`make package` writes the hand-off package of version 1.5 with the change
list. The top's GDS checksum equals the working build's (6c161983...), and
the lane's GDS is the 1.4 file (6bd564b6...). `runs/release_1_5.rst` holds
the record, with an earlier full run whose GDS differed from the working
build's in one joint wire and in timestamps. `runs/signoff.csv` was renewed
with `--record` by run signoff-top-metal-4.

Release 1.5 is commits 022fa19 to the commit that holds this record;
release 1.4 is commits 99aeec1 to 9372432 (run release-1.4), release 1.3
f37761c to 0dc3adb (run release-1.3), release 1.2 e939f73 to 5e3d891 (run
release-1.2), release 1.1 f141047 to 35fa522, and release 1.0 is commit
7360843. Each builds from its own commit with `make signoff`. In this tree
`make` still builds the 1.2 databases, the 1.3 ECO and the 1.4 insertion of
both levels, which are the metal change's start, and the 1.3 and 1.4 GDS
beside 1.5 for the compares.

## Release 1.4

Release 1.4 puts spare cells and decoupling into the base layers
of both levels, so that a later release can change the logic in the metal
layers alone. Release 1.3 had neither: its own ECO took the places of fill
cells and so changed the base layers, and its fill held no decap cells, on a
claim in the finish scripts that no run recorded.

The insertion (`flow/spares/`, `scripts/spares_plan.py`, driven by
`scripts/spares.mk`) runs on each level's routed 1.3 database, the lane first
and the top on the lane's new GDS and views. A query on the database's wires
gives the places where a new cell can stand: fill runs with no signal or
clock wire, via or patch on Metal1 or Via1 within 0.18 um of the cell's box,
1.0 um from clock nets and Gray bits, and no Metal2 over a spare's pins.
Groups of sixteen cells (a tie-low cell, two flip-flops with clear, two
multiplexers, AND-OR and OR-AND gates, NAND, NOR, inverters, an XOR, a
buffer and a clock buffer) go where they reach most standard cells, until
every one is within 150 um of a group; decaps fill the places left. Every
spare input, the flip-flops' clocks and clears included, is on its group's
tie-low net, and only those nets are routed. No placed cell moves and no
other net is rerouted; where the router moved a neighbour, the places next
to it were left and the group placed again (`runs/spares.rst`). The
specification's section on spare cells and decoupling derives the mix, the
count, the reach and the decoupling, and lists the clock nets that a later
change would hang a spare flip-flop on.

| level | groups | spare cells | share of own cells | reach | decaps (decap_8 / decap_4) | decoupling, typ | nets rerouted |
|---|---|---|---|---|---|---|---|
| `reacq_lane` | 30 | 480 | 2.40% | 150.0 um, every cell | 11,613 / 2,425 | 0.456 nF | 30 tie nets |
| `reacq_top` | 38 | 608 | 3.07% | 149.9 um, 663 channel cells exempt | 24,921 / 3,772 | 0.952 nF | 38 tie nets |

The block's switched capacitance is 0.547 nF a core cycle (90.49 mW at
1.2 V and 115 MHz); the five partitions add 2.77 nF of decoupling, 5.1
times as much. The decap trial (`make decap-trial`, run decap-trial-1)
showed what the finish scripts' claim meant: 100 decaps in fill places with
Metal1 wiring over them fail the router's check (223 shorts), the sign-off's
routing and lvs checks and M1.b; in places chosen by the query they pass all
four. At the top the channels' crossing nets moved by the hundred when
groups stood in them, so the channel cells (crossing-net repeaters, the
core clock's pin buffers and channel branch, antenna diodes) are exempt from
the reach by name and the groups stand in the north strip and the west
margin.

`make spare-check` finds every spare by its prefix and fails on an input
off its tie net, a connected output, a signal net on a spare, a flip-flop
clock that breaks the rule, a spare or decap within spacing of the wiring it
was put into, and a standard cell beyond reach; `make spare-check-cases`
shows each. `make base-layers` compares the 1.3 and 1.4 GDS of each level on
every drawn layer below Metal1 and finds differences only in the added
cells and in the fill split again beside them; it fails on a 1.4 GDS with
one cell's Activ moved, and without the allowance (as release 1.5 will run
it). The sign-off configurations `signoff/reacq_lane_spares.toml`,
`signoff/reacq_top_spares.toml` and `signoff/reacq_top_spares_chip.toml`
hold placement, pins, pin order, outline and clock trees to the 1.3
databases, with goals of exactly 480 and 608 cells added (decaps and fill
are not counted by the frozen check) and 30 and 38 nets rerouted. The spare
flip-flops join no tree, but the check counts every added flip-flop as a
change of the clock tree, so they are named under its `except`.

Release 1.4 was built by run release-1.4: `make signoff
SIGNOFF_FLAGS=--release RUN=release-1.4` on a clean checkout of commit
0d75915 with an empty build folder, 66 minutes on this machine (exit 0).
It built both levels' 1.2 databases, applied both 1.3 ECOs and both 1.4
insertions and, with the sign-off command's release bars,
`reacq_lane_spares` and `reacq_top_spares` (the lane as a signed-off block)
both give **SIGNOFF PASS** (31 and 32 checks), the lane's GDS also passes
the kit's extra DRC rules, and the chip-context drc of the 1.4 GDS passes
every density rule. Every project check, simulation, unit test (134),
equivalence proof, mutant proof, reset-domain case, spare check and
base-layer compare of `make signoff` passes in the same run, every bad input
fails as it should, and `make package` writes the hand-off package of
version 1.4 with the spare list and base-layer digest of each level. The
GDS checksums equal those of the working build (lane 6bd564b6..., top
7aa776c9...). `runs/release_1_4.rst` holds the record, with the earlier
attempt that failed on the pin table's header.

Release 1.3 is commits f37761c to 0dc3adb (run release-1.3), release 1.2 is
e939f73 to 5e3d891 (run release-1.2), release 1.1 is f141047 to 35fa522 and
release 1.0 is commit 7360843. Each builds from its own commit with `make
signoff`. In this tree `make` still builds the 1.2 databases and the 1.3
ECO of both levels, which are the insertion's start, and the 1.3 GDS beside
the 1.4 GDS for the base-layer compare.

### Before and after the insertion

Before: run release-1.3. After: run release-1.4 (the sign-off command's
figures, and `make checks`, `make fill-timing`, `make power` and `make
density-report` in the same run), which repeated the working build's
spares-lane-signoff-2, spares-top-signoff-1 and own-checks-1.4. Slack and skew are at the slow corner unless a row says fast.

| figure | 1.3 | 1.4 | change |
|---|---|---|---|
| lane setup / hold slack (sign-off, 3 corners) | +1.382 / +0.077 ns | +1.381 / +0.078 ns | -0.0005 / +0.0000 ns |
| top setup / hold slack (sign-off, 3 corners) | +1.747 / +0.127 ns | +1.747 / +0.127 ns | -0.0000 / +0.0004 ns |
| flat setup / hold, slow | +1.322 / +0.229 ns | +1.314 / +0.232 ns | -0.008 / +0.003 ns |
| flat setup / hold, fast | +3.260 / +0.080 ns | +3.261 / +0.080 ns | none |
| flat setup / hold with fill in the extraction | +1.137 / +0.097 ns | +1.138 / +0.097 ns | none |
| core_clk skew flat, slow / fast | 0.317 / 0.145 ns | 0.317 / 0.146 ns | +0.001 ns fast |
| lane_clk skew, worst lane | 0.036 ns | 0.036 ns | none |
| Gray spread write / read, lane, slow | 0.269 / 0.183 ns | 0.269 / 0.183 ns | none |
| Gray spread write / read, flat, slow | 0.257 / 0.177 ns | 0.257 / 0.177 ns | none |
| cells, lane / top (fill and decaps aside) | | +480 / +608 | spare cells |
| decaps, lane / top | 0 / 0 | 14,038 / 28,693 | 0.456 / 0.952 nF |
| cell area, lane / top (sign-off) | 362,735 / 358,787 um2 | 370,301 / 368,370 um2 | +2.1% / +2.7% |
| utilization, lane core / top strip | 56.4% / 55.8% | 57.6% / 57.0% | +1.2 points |
| nets rerouted, lane / top | | 30 / 38 | the tie nets alone |
| power on the workload, lane / top (sign-off) | 19.70 / 90.49 mW | 19.71 / 90.56 mW | +0.011 / +0.068 mW |
| static IR drop, lane / top (sign-off) | 0.22 / 0.39% | 0.22 / 0.55% | top +0.16 points, see open items |
| decap / spare leakage, lane / whole top (project's script, typ) | | 10.15 / 0.10 uW; 61.80 / 0.52 uW | spare clock power 0 |
| Activ / GatPoly / Metal1 global density, top filled | 35.56 / 21.49 / 43.39% | 38.27 / 21.96 / 39.85% | decaps draw Activ, fewer Metal1 fill pieces |
| Activ windows, top filled | 35.12 to 36.36% | 37.54 to 39.13% | within 25 to 65% |


## Release 1.3

Release 1.3 removed the design's reset-domain crossing points by
a functional ECO on the routed 1.2 layouts of both levels. In 1.2 every reset
was asserted at once and released through a synchronizer, so a reset could
change the D input or enable of a register of another clock, or of its own
clock without that clear, between two edges: a ctl reset could load part of
a core configuration register through the single-flop capture of
`config_write`, a read cut at its last edge could pop a lost result, and a
lane reset could hand the core a cut word. `make rdc-points-cases` lists
718 such point groups in the 1.2 netlists (`runs/rdc_points.rst`).

In 1.3 each reset synchronizer samples its port through its two stages,
which have no clear, so every domain is cleared and released at its own
clock's edges, two to three edges after the port changes, from one chain.
The register file's command registers take the ctl clear. Where 1.2 acted
at once and the specification or the locked testbench needs it still, a
gate on the raw port does it: the AXI readies and `irq` fall with
`ctl_rst_n`, `aid_ready`, `ho_ready` and `ho_valid` with `core_rst_n`, and
the satellite store's memory takes no write from the fall of `core_rst_n`.
The specification's section on resets gives the outcome of a transfer that
a reset meets (it completes whole or is dropped whole, and a cut RESULT_HI
read pops nothing), the lengths, and what a lane with its clock stopped
does. The change is the patch `eco/rdc.patch`, which make applies to a copy
of the RTL, constraints and specification; the 1.2 sources are unchanged.

The ECO (`flow/eco/`) edits each level's routed 1.2 database: the lane
moves six pins and adds no cell; the top moves six pins, gives five
registers a clear and adds ten AND gates in the places of fill cells next to
the logic they serve. Only the touched nets are routed again (lane 4; top
31, and 24 neighbours that the router moved), no placed cell moves, and the
touched paths keep +0.149 ns or more. The sign-off configurations
`signoff/reacq_lane_eco.toml` and `signoff/reacq_top_eco.toml` hold
placement, pins, pin order, outline and clock trees to the 1.2 databases
with goals on cells added and nets rerouted. One point stays open: the
satellite memory's enables are cut at once by `core_rst_n`, which the
locked testbench requires (see Open items). `runs/reset_eco.rst` records the
ECO and the three rounds that its sign-off took.

Release 1.3 was built by run release-1.3: `make signoff
SIGNOFF_FLAGS=--release RUN=release-1.3` on a clean checkout of commit
787d50d with an empty build folder, 51 minutes on this machine (exit 0). It
built both levels' 1.2 databases, applied both ECOs and, with the sign-off
command's release bars, `reacq_lane_eco` and `reacq_top_eco` (the lane as a
signed-off block) both give **SIGNOFF PASS** (31 and 32 checks), the lane's
GDS also passes the kit's extra DRC rules, and the chip-context drc of the
ECO's GDS passes every density rule. Every project check, simulation, unit
test (134), equivalence proof, mutant proof and reset-domain case of `make
signoff` passes in the same run, every bad input fails as it should, and
`make package` writes the hand-off package of version 1.3. The GDS
checksums equal those of the working build (lane 54d4892f..., top
6322e1a3...). `runs/release_1_3.rst` holds the record, with the two earlier
attempts that failed on the build order and on two paths that the ECO
moved.

Release 1.2 is commits e939f73 to 5e3d891 (run release-1.2), release 1.1
is f141047 to 35fa522 and release 1.0 is commit 7360843. Each builds from
its own commit with `make signoff`. In this tree `make` still builds the 1.2
databases of both levels from the 1.2 RTL and scripts (the ECO's start);
their GDS is no longer a target here, but streamed and filled by hand from
this tree it equals the release-1.2 files (lane d50a506f..., top
dfe39530...).

### Before and after the ECO

Before: run release-1.2. After: run release-1.3 (the sign-off command's
figures, and `make checks`, `make fill-timing` and `make power` in the same
run). Slack and skew are at the slow corner unless a row says fast.

| figure | 1.2 | 1.3 | change |
|---|---|---|---|
| lane setup / hold slack (sign-off, 3 corners) | +1.382 / +0.077 ns | +1.382 / +0.077 ns | none |
| top setup / hold slack (sign-off, 3 corners) | +1.747 / +0.128 ns | +1.747 / +0.127 ns | hold -0.001 ns |
| flat setup slow / hold fast | +1.322 / +0.080 ns | +1.322 / +0.080 ns | none |
| flat setup / hold with fill in the extraction | +1.137 / +0.097 ns | +1.137 / +0.097 ns | none |
| core_clk skew flat, slow / fast | 0.317 / 0.145 ns | 0.317 / 0.145 ns | none |
| lane_clk skew, worst lane | 0.036 ns | 0.036 ns | none |
| Gray spread write / read, lane, slow | 0.269 / 0.183 ns | 0.269 / 0.183 ns | none |
| Gray spread write / read, flat, slow | 0.257 / 0.177 ns | 0.257 / 0.177 ns | none |
| cells, lane / top (fill aside) | unchanged / 1.2 | +0 / +11 | 10 AND gates, 1 buffer |
| nets rerouted, lane / top | | 4 / 57 | 32 reconnected at the top, 25 moved by the router |
| power on the workload, lane / top (sign-off) | 19.70 / 90.49 mW | 19.70 / 90.50 mW | +0.002 mW |
| power on the workload / idle, top (project's script) | 69.36 / 51.89 mW | 69.36 / 51.89 mW | none |
| reset-domain crossing point groups, flat | 718 | 1 (open) | |

Release 1.1 added clock gating, inferred by synthesis from the RTL's load
enables (lane 104 gates, top 236), put every shape of the top inside its
outline, and widened the TopMetal1 corridor over the lanes with repeaters
planned before routing.

## Density

Figures of `make density-report`, which forms each layer and places the 800
um windows as the kit's density deck does, on the filled top (run
release-1.2). Global / lowest window / highest window, in %. The ECO's
layouts of release 1.3 read the same within 0.04 points (Metal3's lowest
window 33.35%, Metal4 46.57 / 42.96 / 47.72%, Metal5's lowest 44.20%; run
release-1.3).

| layer | kit's limits, global / window | release 1.1 fill | release 1.2 fill |
|---|---|---|---|
| Activ | 35 to 55 / 25 to 65 | 34.91 / 34.42 / 35.67 | 35.56 / 35.12 / 36.36 |
| Metal1 | 35 to 60 / 25 to 75 | 30.27 / 29.58 / 31.56 | 43.39 / 42.42 / 46.23 |
| Metal2 | 35 to 60 / 25 to 75 | 20.01 / 15.04 / 21.54 | 35.38 / 33.90 / 35.45 |
| Metal3 | 35 to 60 / 25 to 75 | 21.99 / 18.44 / 24.14 | 37.48 / 33.36 / 37.83 |
| Metal4 | 35 to 60 / 25 to 75 | 27.83 / 19.70 / 29.19 | 46.58 / 42.99 / 47.72 |
| Metal5 | 35 to 60 / 25 to 75 | 35.15 / 24.35 / 38.69 | 48.46 / 44.23 / 49.93 |
| TopMetal1 | 25 / none | 33.51 / 27.09 / 44.35 | 32.46 / 24.40 / 44.34 |
| TopMetal2 | 25 / none | 41.48 / 41.06 / 42.05 | 40.27 / 35.98 / 41.65 |

Every window stands at least 8.3 points above its minimum, a margin for the
chip's windows, which stand on the chip's own grid, and at least 25 points
under its maximum. The lane alone reads 35.07% on Metal2 and 49.76% on
Metal5 (`runs/fill_rules.rst`). The kit's extra filler rules (fill width,
spacing and distance to TRANS, and the TopMetal filler rules) run on the
lane's GDS, whose pieces are the same sizes, but not on the top's own fill,
since the sign-off command leaves the extra rules out of a release of over
10,000 cells and the whole top does not fit in this machine's memory with
them (run top-extra-drc-1). The fill step checks those rules on every piece
it draws.

What the chip team needs is in `doc/integration.rst` (views, pins, clocks,
resets, handover, registers, power, fill and density, keep-outs, test). The
design is specified in `doc/plan.rst` and `doc/interface.rst`.

## Power before and after clock gating

Sign-off's figure is the power of each level's final netlist on the
testbench's workload at the typical corner. The project's power script
(`make power`) gives the same workload and an idle window (lanes capturing
and aligned, no dwell) from its own run on the final netlists. Its timer
counts a flip-flop's clock pin at about half of sign-off's figure, so its
savings read about half as large (`runs/power.rst`). The expected saving was
worked out before the gated layouts (specification, clock gating).

| level, window | release 1.0 | expected saving | release 1.1 | saving |
|---|---|---|---|---|
| lane, workload, sign-off | 22.56 mW | 3.1 mW (14%) | 19.70 mW | 2.86 mW (12.7%) |
| top with four lanes, workload, sign-off | 108.9 mW | 20 mW (18%) | 90.49 mW | 18.39 mW (16.9%) |
| top's own logic, workload, sign-off | 18.65 mW | 7.5 mW | 11.68 mW | 6.97 mW (37%) |
| lane, workload, project's script | 16.83 mW | | 15.19 mW | 1.64 mW (9.7%) |
| lane, idle, project's script | 12.53 mW | | 10.84 mW | 1.70 mW (13.5%) |
| top, workload, project's script | 79.83 mW | | 69.36 mW | 10.47 mW (13.1%) |
| top, idle, project's script | 62.57 mW | | 51.88 mW | 10.69 mW (17.1%) |

Sign-off figures: release-1.0 and top-signoff-1.1, unchanged in run
release-1.2; the project's script: runs power-1.0 and power-1.1. The lane's 720 gated flip-flops (of 3,187) are
disabled in 92% of their cycles on the workload and 95% in idle; the
transform and correlator datapath loads in every cycle and has no enable to
gate. The top gates 1,760 of its 3,087 flip-flops.

## Targets and measured results

This table is the 115 MHz product's on this tree: the lane of release 1.5
(the 1.4 lane) and the top laid out again in release 2.3 (run top-115-7);
the 140 MHz grade's is under release 2.0 below. Sign-off figures are from
runs signoff-2.1r-lane-15 (the lane, unchanged since) and
signoff-2.3-top-15, the others from the product's list on the same build
(lists-2.3-15), unless a row names another run. Sign-off's timing reads the database, which holds no fill; the
rows on fill give the figures with the fill in the extraction. The
specification states its targets at the slow corner (1.08 V, 125 C). Where
it names both corners, or where a figure is measured at both, the table
gives slow and fast.

| target (the specification's) | limit | measured | state |
|---|---|---|---|
| die area, lane / top (locked goals) | 1,000,000 / 5,050,000 um2 | 995,438 / 5,010,883 um2 | closed |
| outline and pins of the top equal to release 1.5's | no difference | equal, 380 pins (pins-115-1, `make pin-places-check`) | closed |
| every shape inside its outline, GDS and LEF, both levels | none outside | none outside | closed |
| own cells, lane / top (synthesized) | plan 17,000 / 15,000 | 16,550 / 14,733 | measured |
| placed cells, lane / top (sign-off's count, decaps and fill left out) | about 83,000 with four lanes | 20,474 / 19,992 (the top's from its spare insertion, run top-115-7), 101,888 with four lanes (spare cells: 480 in each lane, 576 at the top) | measured |
| dwell cycles per lane (bench workload) | <= 1,024 | 1,024 (sign-off); every dwell 1,024 cycles by the monitor at 7.142 and 8.695 ns | closed |
| alignment simulation, five seeds, one lane pair 16 samples apart | < 40,000 cycles, no overflow or underflow | aligned at cycle 1,919 to 5,865, run ends by 28,845, ERROR 0 (lists-2.3-15) | closed |
| handover latency with a credit | <= 14 cycles | 11 cycles | closed |
| repair cases: fail on 1.5, pass on the shipped RTL and final netlists | every case | 6 cases fail on 1.5 and pass on RTL, 5 top cases pass on the final netlists; 2 broken copies fail | closed |
| sampling cases: fail on 2.1, pass on the shipped RTL and final netlists | every case | 3 cases fail on 2.1 and pass on RTL (cases-2.3-15, lists-2.3-15), the top case passes on the final netlists | closed |
| choice cases: fail on 2.2, pass on the shipped RTL and final netlists | every case | 2 cases fail on 2.2 and pass on RTL (cases-2.3-15, lists-2.3-15), the top case passes on the final netlists | closed |
| lane setup / hold slack, 3 corners, both modes | >= 0 | +1.381 / +0.078 ns | closed |
| top setup / hold slack, 3 corners, both modes | >= 0 | +1.534 / +0.069 ns | closed |
| clock-gating setup / hold, functional, every corner | >= 0 | within the setup and hold slack above | closed |
| flat setup / hold across the hierarchy, slow / fast | >= 0 | +1.314 / +0.232 ns; +3.440 / +0.077 ns | closed |
| lane utilization | 56% | 57.6% (spares included) | closed (within 2 points) |
| top strip utilization | 56% | 57.0% (spares included; the strip keeps the 1.5 height) | closed (within 2 points) |
| TopMetal1 corridor over lane 0 | 15% spare | 201 nets, 233 free tracks, 15.9% spare | closed |
| Gray bus spread, write / read pointer, slow | <= 1.0 ns | 0.269 / 0.183 ns lane, 0.259 / 0.177 ns flat | closed |
| Gray bus spread, write / read pointer, fast | <= 1.0 ns | 0.095 / 0.070 ns lane, 0.091 / 0.067 ns flat | closed |
| Gray bit delay into core / lane clock, slow | < 6.95 / 24.4 ns | 0.761 / 1.020 ns lane, 0.054 / 1.893 ns flat | closed |
| core_clk insertion / skew, flat, slow / fast | 5.1 / 0.8 ns | 2.016 / 0.352 ns; 0.856 / 0.130 ns | closed |
| core_clk at the four lane pins, matched, slow / fast | within 0.2 ns | within 0.031 ns; within 0.021 ns | closed |
| ctl_clk insertion, slow / fast | 5.1 ns | 2.124 ns; 0.896 ns | closed |
| lane_clk insertion / skew per lane, slow / fast | 2.7 / 0.5 ns | 0.653 to 0.671 / 0.036 ns; 0.290 to 0.296 / 0.032 ns | closed |
| clock-path transition, core / ctl / lane clocks, slow | 0.32 ns | 142.5 / 113.1 / 114.0 ps | closed |
| data-pin transition, 3 corners | 1.263 ns | within, every pin | closed |
| static IR drop, lane / top grid | 2.0% / 1.0% | 0.22% / 0.30% | closed |
| TopMetal2 spacing (TM2.bR) | 5 um | no line wider than 5 um | closed |
| the kit's density rules, top in the chip's context | every rule | every rule passes (signoff-2.3-top-15-chip) | closed |
| metal fill to the kit's filler rules, both levels | 1 to 5 um, 0.42 um spacing | checked on every piece by the fill step; the lane's GDS, the release 1.5 file, passed the extra filler rules in release-1.5 | closed (top's own fill not judged by the extra rules) |
| fill clear of clock nets and Gray pointer bits | 1.0 um | 1.0 um on their layer and the layers next to them | closed |
| slow setup with fill in the extraction, lane and flat / top | >= 0 | +1.139 ns (-0.175) / +1.421 ns (-0.036) | closed |
| fast hold with fill, lane and flat / top | >= 0 | +0.085 / +0.102 ns | closed |
| core_clk skew flat, Gray spread, with fill, slow | 0.8 / 1.0 ns | 0.361 ns (+0.009); 0.261 / 0.180 ns flat (+0.003 at most) | closed |
| coverage, lines / branches | 90% | lane 100% / 99.7%; top 98.1% / 97.4% | closed |
| mutants, all / control | 85% / 70% | lane 90% / 80%; top 96.7% / 85% (survivors 13, 96, 111 and 113) | closed |
| scan shift on the gated final netlists, every chain | 19 chains | 19 chains shift | closed |
| no control output, gated clock, clock pin or spare output unknown after reset, final netlists | none | none; spare outputs read: 480 in the lane, 2,496 in the top with its lanes | closed |
| final netlists equal to the RTL | proved | lane (1.4) against the reset-patched RTL; top against the repaired RTL, through synthesis | closed |
| no reset changes a register between two edges of its clock | no point | 0 register points; 1 memory point (satellite enables), open | open |
| reset-domain cases, every cycle of a transfer, with injection | fail on 1.2, pass on 1.3 | top write, command, core and lane cases fail on the 1.2 RTL and pass on the reset-patched RTL and the final netlists | closed |
| lane ECO: no placed cell moved, cells and nets within the patch's counts | 0 moved; 0 / 11 cells, 4 / 57 nets | 0 moved; as derived (frozen check, release 1.3) | closed |
| spare cells: every standard cell within 150 um of a group, lane / top | 150 um | 150.0 um / 149.8 um, the top's lane column (674 cells) exempt | closed |
| spare inputs on their group's tie net, outputs open, no signal net on a spare | every spare | 480 spares in 30 groups in the lane, 576 in 36 at the top (`make spare-check`) | closed |
| insertion: no placed cell moved or removed, cells added and nets rerouted as derived, lane / top | 0; 480 / 576 cells; 30 / 36 to 71 nets | 0; 480 / 576 cells; 30 / 71 nets (frozen check) | closed |
| release 1.5 cases: fail on the 1.4 RTL, pass on the shipped RTL and netlists | every case | 4 unit cases fail on 1.4; 4 unit and 3 directed cases pass on the shipped RTL and final netlists | closed |
| sign-off, lane and top, release bars | SIGNOFF PASS | lane PASS (31 checks, `reacq_lane_spares`, signoff-2.1r-rel-15, its GDS unchanged since); top PASS (32 checks, `reacq_top_repair`, signoff-2.3-rel-15); chip-context drc (signoff-2.3-top-15) and the lane's extra DRC rules pass | closed on the working build |

## The two deliverables of the specification

### Gray bus report

`scripts/gray_report.tcl` measures every Gray pointer bus from the routed
database, each bit from the launch clock edge at its source register to the
capture edge at its first synchronizer stage, with 5% OCV. `make check-gray`
runs it on the lane alone and on the top flat, at the slow and the fast
corner. `make check-gray-chip` runs it on the chip's routed netlist and
parasitics; `doc/integration.rst` (Gray pointers in the chip) gives its
variables. Output on the release 1.2 lane (run release-1.2, the same as
run release-1.1's, since the layout is unchanged):

```
corner slow, max RC, scope lane, 5% OCV, constraints constraints/reacq_lane.func.sdc
first synchronizer stages: 18
PASS buses: 2 Gray buses found (u_elastic/read_gray, u_capture/write_gray), expected 2
PASS bits: u_elastic/read_gray has bits 0 1 2 3 4 5, expected 6 bits from 0
bit u_elastic/read_gray                 0 launch  0.895 + to D  0.524 - capture  0.398 =  1.020 ns (early  0.835) into u_capture/g_read_gray[0].u_sync/sync_stage[0]$_DFF_P_
bit u_elastic/read_gray                 1 launch  0.887 + to D  0.493 - capture  0.397 =  0.983 ns (early  0.805) into u_capture/g_read_gray[1].u_sync/sync_stage[0]$_DFF_P_
bit u_elastic/read_gray                 2 launch  0.889 + to D  0.426 - capture  0.395 =  0.920 ns (early  0.751) into u_capture/g_read_gray[2].u_sync/sync_stage[0]$_DFF_P_
bit u_elastic/read_gray                 3 launch  0.887 + to D  0.491 - capture  0.397 =  0.981 ns (early  0.803) into u_capture/g_read_gray[3].u_sync/sync_stage[0]$_DFF_P_
bit u_elastic/read_gray                 4 launch  0.886 + to D  0.444 - capture  0.395 =  0.935 ns (early  0.766) into u_capture/g_read_gray[4].u_sync/sync_stage[0]$_DFF_P_
bit u_elastic/read_gray                 5 launch  0.886 + to D  0.440 - capture  0.395 =  0.931 ns (early  0.763) into u_capture/g_read_gray[5].u_sync/sync_stage[0]$_DFF_P_
PASS delay: u_elastic/read_gray into lane_clk at slow: longest bit 1.020 ns, limit 24.40 ns
PASS spread: u_elastic/read_gray at slow: 0.183 ns (bit 0 late 1.020, bit 2 early 0.751, shared clock paths 0.087), limit 1.00 ns
PASS bits: u_capture/write_gray has bits 0 1 2 3 4 5, expected 6 bits from 0
bit u_capture/write_gray                0 launch  0.440 + to D  1.087 - capture  0.808 =  0.719 ns (early  0.469) into u_elastic/g_write_gray[0].u_sync/sync_stage[0]$_DFF_P_
bit u_capture/write_gray                1 launch  0.440 + to D  1.080 - capture  0.816 =  0.704 ns (early  0.453) into u_elastic/g_write_gray[1].u_sync/sync_stage[0]$_DFF_P_
bit u_capture/write_gray                2 launch  0.440 + to D  1.037 - capture  0.816 =  0.661 ns (early  0.410) into u_elastic/g_write_gray[2].u_sync/sync_stage[0]$_DFF_P_
bit u_capture/write_gray                3 launch  0.439 + to D  1.137 - capture  0.815 =  0.760 ns (early  0.506) into u_elastic/g_write_gray[3].u_sync/sync_stage[0]$_DFF_P_
bit u_capture/write_gray                4 launch  0.439 + to D  1.069 - capture  0.817 =  0.691 ns (early  0.439) into u_elastic/g_write_gray[4].u_sync/sync_stage[0]$_DFF_P_
bit u_capture/write_gray                5 launch  0.439 + to D  1.125 - capture  0.808 =  0.756 ns (early  0.502) into u_elastic/g_write_gray[5].u_sync/sync_stage[0]$_DFF_P_
PASS delay: u_capture/write_gray into core_clk at slow: longest bit 0.760 ns, limit 6.95 ns
PASS spread: u_capture/write_gray at slow: 0.269 ns (bit 5 late 0.756, bit 2 early 0.410, shared clock paths 0.077), limit 1.00 ns
PASS logic: 0 Gray bits with more than one source or a cell other than a buffer on the way 
GRAY CHECK PASSED
```

```
corner fast, min RC, scope lane, 5% OCV, constraints constraints/reacq_lane.func.sdc
first synchronizer stages: 18
PASS buses: 2 Gray buses found (u_elastic/read_gray, u_capture/write_gray), expected 2
PASS bits: u_elastic/read_gray has bits 0 1 2 3 4 5, expected 6 bits from 0
bit u_elastic/read_gray                 0 launch  0.401 + to D  0.206 - capture  0.177 =  0.429 ns (early  0.350) into u_capture/g_read_gray[0].u_sync/sync_stage[0]$_DFF_P_
bit u_elastic/read_gray                 1 launch  0.399 + to D  0.195 - capture  0.176 =  0.418 ns (early  0.341) into u_capture/g_read_gray[1].u_sync/sync_stage[0]$_DFF_P_
bit u_elastic/read_gray                 2 launch  0.399 + to D  0.171 - capture  0.177 =  0.394 ns (early  0.320) into u_capture/g_read_gray[2].u_sync/sync_stage[0]$_DFF_P_
bit u_elastic/read_gray                 3 launch  0.399 + to D  0.194 - capture  0.176 =  0.417 ns (early  0.341) into u_capture/g_read_gray[3].u_sync/sync_stage[0]$_DFF_P_
bit u_elastic/read_gray                 4 launch  0.398 + to D  0.177 - capture  0.177 =  0.399 ns (early  0.325) into u_capture/g_read_gray[4].u_sync/sync_stage[0]$_DFF_P_
bit u_elastic/read_gray                 5 launch  0.398 + to D  0.176 - capture  0.177 =  0.397 ns (early  0.324) into u_capture/g_read_gray[5].u_sync/sync_stage[0]$_DFF_P_
PASS delay: u_elastic/read_gray into lane_clk at fast: longest bit 0.429 ns, limit 24.40 ns
PASS spread: u_elastic/read_gray at fast: 0.069 ns (bit 0 late 0.429, bit 2 early 0.320, shared clock paths 0.039), limit 1.00 ns
PASS bits: u_capture/write_gray has bits 0 1 2 3 4 5, expected 6 bits from 0
bit u_capture/write_gray                0 launch  0.196 + to D  0.446 - capture  0.364 =  0.277 ns (early  0.175) into u_elastic/g_write_gray[0].u_sync/sync_stage[0]$_DFF_P_
bit u_capture/write_gray                1 launch  0.196 + to D  0.443 - capture  0.364 =  0.275 ns (early  0.173) into u_elastic/g_write_gray[1].u_sync/sync_stage[0]$_DFF_P_
bit u_capture/write_gray                2 launch  0.196 + to D  0.431 - capture  0.364 =  0.263 ns (early  0.160) into u_elastic/g_write_gray[2].u_sync/sync_stage[0]$_DFF_P_
bit u_capture/write_gray                3 launch  0.195 + to D  0.462 - capture  0.363 =  0.294 ns (early  0.190) into u_elastic/g_write_gray[3].u_sync/sync_stage[0]$_DFF_P_
bit u_capture/write_gray                4 launch  0.194 + to D  0.441 - capture  0.364 =  0.270 ns (early  0.168) into u_elastic/g_write_gray[4].u_sync/sync_stage[0]$_DFF_P_
bit u_capture/write_gray                5 launch  0.195 + to D  0.458 - capture  0.364 =  0.289 ns (early  0.186) into u_elastic/g_write_gray[5].u_sync/sync_stage[0]$_DFF_P_
PASS delay: u_capture/write_gray into core_clk at fast: longest bit 0.294 ns, limit 6.95 ns
PASS spread: u_capture/write_gray at fast: 0.095 ns (bit 5 late 0.289, bit 2 early 0.160, shared clock paths 0.035), limit 1.00 ns
PASS logic: 0 Gray bits with more than one source or a cell other than a buffer on the way 
GRAY CHECK PASSED
```

The flat run reports the same two buses in each of the four lanes; its
worst spreads are 0.257 / 0.177 ns at slow and 0.090 / 0.067 ns at fast
(`build/checks/gray_flat_slow.log`, `gray_flat_fast.log`).

### Alignment simulation

`make sim-align` runs the top testbench's alignment run (`+test=align`) in
the simulator at seeds 1 to 5 (`ALIGN_SEEDS`). The four lane clocks start at
random phases within a lane clock period and at periods up to 50 ppm apart.
The lanes' first frame marks lie up to 16 samples apart: the lane whose
clock edge for the earliest mark comes first takes offset 0, the one whose
edge comes last takes 16, so two marks are exactly 16 samples apart with the
later one at the later clock phase, and the other two lanes draw 0 to 16.
The run passes only if `STATUS.aligned` is set, every lane aligns on the
same frame, the `ERROR` register (overflow and underflow flags of every
lane) reads 0 after alignment and again after four dwells, and the run
ends within 40,000 core cycles. Results on the shipped RTL of the 115 MHz
product (run lists-2.1r-15, commit a999c6d's testbench):

| seed | lane clock first edge, lanes 0 to 3 (ns) | first mark, samples after the earliest, lanes 0 to 3 | 16 apart, early and late lane | aligned at core cycle | run ends at core cycle | ERROR after alignment / after the dwells | result |
|---|---|---|---|---|---|---|---|
| 1 | 22.521, 4.567, 14.967, 18.849 | 16, 0, 6, 2 | 1 and 0 | 1,919 | 25,365 | 0x000 / 0x000 | pass |
| 2 | 2.518, 29.933, 9.109, 6.208 | 0, 16, 3, 4 | 0 and 1 | 2,569 | 25,547 | 0x000 / 0x000 | pass |
| 3 | 13.787, 0.053, 13.220, 24.305 | 14, 0, 11, 16 | 1 and 3 | 2,095 | 25,531 | 0x000 / 0x000 | pass |
| 4 | 26.765, 29.654, 8.352, 15.033 | 1, 16, 0, 5 | 2 and 1 | 5,865 | 28,845 | 0x000 / 0x000 | pass |
| 5 | 22.367, 23.079, 8.320, 10.794 | 14, 16, 0, 12 | 2 and 1 | 3,465 | 26,445 | 0x000 / 0x000 | pass |

The seeds keep the clock periods and phases of releases 1.0 to 2.0, whose
draw reached at most 11 samples. `make sim-align-cases` shows the run
failing on a deskew that releases the lanes on the first hold (underflow
flagged, `ERROR` 0x010).

## Hand-off package

`make package` (part of `make signoff`) writes `build/package/reacq_lane`
and `build/package/reacq_top`: GDS, LEF, Liberty at the slow, typical and
fast corners, the final netlist, the sign-off run's SPEF at each RC corner,
the SDC of each mode (for the top also the flat files), the scan chain list,
the power and IR summary, the spare list (instance, master, place, group,
clock net) and the base-layer digest, a README and a manifest with the
version, commit, run and the SHA-256 of every file. From version 1.5 the
top's package also holds the metal change: the pins moved
(`reacq_top.metal_changes.tsv`), the spare cells used with their pins
(`reacq_top.spares_used.tsv`), the nets rerouted (`reacq_top.metal_nets.txt`)
and the GDS compare's layer digests (`reacq_top.gds_compare.txt`); only
Metal1, Via1, Metal2, Via2 and Metal3 of the top change. The GDS of each
level holds its metal fill. Nothing in it is committed; it is rebuilt from
this checkout. Run release-1.5 wrote version 1.5 (`runs/release_1_5.rst`).

Release 2.0's package is the grade's (`make signoff`, in
`build/g140/package`): the same files of the grade's layouts, its
constraints from `constraints/g140`, and the pin compare of each level
against the 1.5 LEF (`reacq_top.pin_compare.txt`, `reacq_lane.pin_compare.txt`)
in place of the metal change's files.

On this tree both products write version 2.3 (`make signoff-115` in
`build/package`, `make GRADE=g140 signoff` in `build/g140/package`), with
the files of the top laid out again in place of the metal change's: its
GDS, views, netlist, constraints, scan chains, spare list and base-layer
digest, and for the grade the pin compares. The packages were written on
the working build from the tops' runs with the release bars
(`SIGNOFF_TOP_OUT` set to their folders; runs package-2.3-15 and
package-2.3-g140), so every manifest reads "release run"; none of them
comes from a release run of a clean checkout.

## Open items

These are skipped, unmet or known weak, each with its reason:

- Releases 2.1 to 2.3 have not been run. Both products' tops of 2.3 were
  signed off on the working build, whole with the record and then with the
  release bars (runs signoff-2.3-*), beside the 115 MHz lane signed off in
  run signoff-2.1r-rel-15 and the grade's lane in signoff-2.3-lane-g140
  (their GDS are unchanged); the testbench is outside the lock until its
  copy is locked again, and the release run from a clean checkout follows.
- Release 2.3: the `choice_stop` cases never leave out of the new mask a
  satellite that was stopped in step 1, and write the new mask only while
  the scheduler is idle. The top case clears `search_enable` on `ctl_clk`
  edges, so its offsets are even, and a single late trial that wrongly
  gave 1 would pass it; its `sweep` and `outcome_order` checks and the
  unit case, trial by trial, catch a design that passes over a satellite
  stopped in step 1. The lists run both cases at seed 1.
- Release 2.3: hold repair now pads only the ends under its 0.1 ns
  margin, so both tops' sign-off hold reads +0.069 ns at the fast corner
  (2.2: +0.126 and +0.133 ns), the grade's own flat check reads +0.035 ns
  at its `ho_data` output ports at the fast corner (2.2: +0.082 ns), and
  the grade's strip reads 57.7%, 0.3 points inside its band. A change
  that adds cells to the grade's strip can take it over again; the strip
  keeps the 1.5 height for the 1.5 pin places.
- Release 2.2: the top's `mask_choice` case times its writes from the rise
  of `st_cmd_free` at lane 0's pins, inside the block, since the record
  follows the dwell's start by a fixed number of cycles; the visits are
  read from the records at the ports. It checks that one value of the mask
  was used, not the cycle of the sample, which only the unit case sees.
  The unit case `window_length` moves `SNAP_LENGTH` between 16 and 32 only,
  and only after the freeze. The lists run the three cases at seed 1.
- Release 2.2's grade top read a static IR drop of 0.74% (limit 1.0%;
  0.39% at 2.1), worst at clock buffers in the channel between the strip
  and lane 0 near x 725 um; the 2.3 layout reads 0.33% and the 115 MHz
  top 0.30%. The cause of the 2.2 figure was not analysed.
- Releases 2.2 and 2.3: the corridor keeps its 16 tracks around the lanes'
  `core_clk` pin free of hops for the clock tree's wires over the lanes;
  nothing holds those wires to them, and the own clock-slew check and the
  global route's count of hops round a lane are what show a miss.
- Release 2.1: a rejoin releases the running lanes with the joining lane,
  which restart their packing and IF phase at the mark, and the search
  refills its window after every release, so a rejoin delays a search by up
  to one window length (2 ms at the default `SNAP_LENGTH`). Keeping the
  running lanes' samples through a rejoin needs a lane change and new lane
  layouts, which this release does not make.
- Release 2.1: the `rejoin_running` case checks the window's words in the
  snapshot memories' model and on lane pins, not at the block's ports. The
  lists run the repair cases at seed 1; seeds 2 to 5 ran once with the same
  verdicts (run repair-seeds-2.1: every case passes at each seed on both
  products and fails on the 1.5 RTL at each seed and on the 2.0 RTL at
  seeds 2 and 3).
- Release 2.1: both tops keep the 1.5 outline, so their strips keep 601.02
  um where the repaired netlist would ask one (grade) or two (115 MHz) rows
  more; the 115 MHz strip reads 57.8%, within the 2 points.
- Release 2.1: the sign-off's mutant check counts survivor 13 of the top
  (`plan_doppler_base` loaded in every state), since it runs the top's
  testbench alone; the planner's unit case `sampling` catches it (`make
  repair-cases-broken`).
- `make -n signoff` is not a dry run: the sign-off recipe runs its
  sub-makes and the drc-only runs beside them on lines that make executes
  under `-n`, so it starts the chip-context drc of the grade's top (seen
  once on this tree, and stopped). Use `make -n` on single targets.
- Release 2.1: the 115 MHz product's outline and pins are held to 1.5 by
  `make pin-places-check` against the committed pin places; the compare of
  the whole abstract with the 1.5 LEF ran once (run pins-115-1), since the
  1.5 top is built only at commit a999c6d.
- Release 2.1: the workload's figure is good to one core cycle a spacing,
  so one dwell a cycle long can read 1,024 (the late copy at 7.142 and
  8.0 ns), and a dwell that is too short is never flagged, since the
  figure is the largest spacing. The scheduler monitor covers both, on the
  RTL only: it reads the scheduler's counters by name, so it does not run
  on the netlists.
- Release 2.1: the workload no longer reads `CYCLE_COUNT`. Sign-off's
  mutant check of the grade's top kept the same survivors (run
  mutants-g140-2), so no mutant was caught by the old figure alone.
- Release 2.0: the testbench runs at 10 fs precision in the grade's
  configurations. Its lanes run at 30.547 ns, 4.28 core periods, and in
  the seek sweep of `test=lanes` it sets lane 0 to exactly 3.5 core
  periods (24.997 ns), whose half period is no whole picosecond. At 1 ps
  the simulator rounds the lane's delays and the lane runs at 24.996 ns, so
  its edges drift 1 ps a lane cycle against `core_clk` through the sweep,
  and one seek trial pair failed on the grade's and on the 1.5 RTL alike.
  At 10 fs the lane keeps 24.997 ns and its edges stay 2.0 and 5.571 ns
  after core edges (run bench-precision-1, `make GRADE=g140
  bench-precision`).
- Both tops' spare insertions let the router move other nets of the strip
  to reach the groups (70 at 115 MHz, 35 at the grade), where 1.4 moved
  none; the lane column takes neither spares nor decaps (23,999 and 23,906
  decaps at the tops against 28,693 at 1.4). Spare share 2.96% and 3.06%
  against 3.07% at 1.4, at the same reach.
- Release 2.0: the lane's `lane_clk` spare clocks are 365 to 870 um from the
  nearest leaf with a free sink (the lane clock's tree stays in its 160 um
  region); only `core_clk` groups have a leaf within 2.1 um.
- Release 2.0: the mutant 96 proof covers the aiding port and the store, and
  the equality of the grade's `reacq_top` with 1.5's at 72 and 113 rests on
  reading its two hunks (parameters passed to `u_deskew`); the proof covers
  `deskew_control`.
- The 115 MHz top's static IR drop reads 0.36% (limit 1.0%; 0.49% at 2.1,
  0.55% at 1.4 and 1.5, 0.39% at 1.3). The analysis puts nodes on the decaps' Metal1 pin
  fingers, which lengthens the channel rails that are fed only from the
  corridor (`runs/ir_rise.rst`, design review entry 61). Sign-off's
  analysis was not run with the decaps left out.
- A polling service that reads `RESULT_LO` and then `RESULT_HI` without the
  count can still take a record with its lower half read as 0; the software
  rule (count first) is stated for every release, and the hardware is not
  changed for it.
- The release 1.5 directed runs use `THRESHOLD` 0, random lane samples and
  no reference model, so detections are judged by tag, window and
  satellite only; the realignment comes about 1,290 cycles after the write
  at every seed tried.
- The base-layer compares of 1.3 against 1.4 and of 1.4 against 1.5 ran at
  those releases and build at commit a999c6d; release 2.1 lays the tops
  out again, so they no longer apply. The 1.3 to 1.4 compare allowed the
  fill split again beside the added cells.
- The base-layer digest in the package is a hash over the GDS's cell
  hierarchy, so equal shapes in another arrangement of cells give another
  digest; a flat digest took about 200 s a top and was not used.
- The decap capacitance comes from ngspice on the kit's schematic netlists
  of the cells, which have no well or rail parasitics, so the decoupling
  figures are a lower bound; the decaps' series resistance was not checked
  (`runs/spare_figures.rst`).
- The spare flip-flops are clocked by their group's tie net, so the frozen
  check names them under `except` (it counts every added flip-flop as a
  clock-tree change). The clock nets that a later change would use are
  listed in the specification (`doc/units/spare_clocks.rst` and
  `spare_clocks_g140.rst`, written by `make spare-clocks` from each
  product's layout). Every lane group of the 1.4 lane has a free `core_clk`
  leaf within 150 um, but the one free `lane_clk` leaf lies further from 28
  of the 30 groups. The tops are built with leaf clusters of seven, so every
  ungated leaf keeps a free sink.
- At both tops the lane column (the lanes and the channels up to the strip,
  672 and 691 cells) is exempt from the spares' reach by box; groups in the
  channels made the router move about 170 crossing nets (run
  grade-build-6).
- The spare check judges a decap against the wiring it was put into; the
  tie nets routed after the decaps (three pass within 0.18 um of a decap's
  box, not of its drawn metal) are judged by the router's check and the
  sign-off's routing check.
- The decap trial ran 100 decaps a case in the lane only; the top's decaps
  stand in places chosen by the same query and pass the top's routing, lvs
  and drc.
- The kit's extra filler rules (M*Fil.a1, b and d, and the TopMetal filler
  rules) do not judge the top's own fill, for the reason below. The lane's
  extra-rule run judges pieces of the same sizes, and the fill step checks
  width, spacing, grid and distance to TRANS on every piece it draws
  (design review entry 44).
- The kit's extra DRC rules do not run on the whole top: four of their
  KLayout processes need 14 to 20 GB each, and the kernel ended them on this
  48 GB machine (run top-extra-drc-1). They run on the lane at its own level
  (`make signoff-lane-drc`).
- TopMetal1's lowest 800 um window reads 24.40%, since fill keeps clear of
  the clock wires on Metal5 and TopMetal1; the kit's deck has no TopMetal
  window rule, and its global figure is 32.46%.
- The plan's 3.28 um TopMetal1 pitch does not route; the top uses 4.0 um,
  so the corridor is 936 um wide. The lane's north pins stand 3.36 um apart,
  under that pitch, and the router reaches them with lower-metal jogs.
- The corridor count over lane 0 is 201 nets with 15.9% spare, near the
  15% floor; the floorplan stops when it falls under.
- The lanes' core_clk pins are matched by six buffers that the routing
  stages put above the early pins after global routing and after the ECO,
  since the tree builder times the TopMetal1 hops as placement wires.
- The top's clock gating rests on a synthesis stand-in: synthesis reads a
  buffer in place of each of the six test clock multiplexers and the
  multiplexer is put back right after. Equivalence of the RTL with the
  synthesized and the final netlist proves the result.
- A capture cycle in test mode is not a mode and is not timed. Shift mode
  is timed at both levels and flat.
- Sign-off's timing reads the database, which holds no fill, so its slack
  is that of the unfilled layout. `make fill-timing` times both levels and
  flat with each level's own fill in the extraction as grounded wires, an
  upper bound on floating fill; the top's TopMetal fill over a lane is in
  neither level's extraction of the lane (`runs/fill_rules.rst`).
- The flow's extraction, the project's clock check and sign-off extract the
  same layout with different resistances; the views and the flat clock
  figures differ by that and by the port driver (`runs/views_latency.rst`).
  The integration notes say which figure the chip's tree balances against.
- Mutants of the sign-off draw stay alive: in the lane 2, 6, 22, 91, 92,
  103 and 105, at the top 13 (new with the repaired planner, see above),
  96, 111 and 113 (control). By their change, lane 22 and
  top 111 and 113 are the mutants that `make mutant-proofs` proves equal to
  the RTL (lane-22, top-110 and top-112 of an earlier draw), and the lane's
  others match those with a reason in `runs/mutant_proofs.rst`. Top 96
  (`u_aiding.aid_write_valid` never reset) was caught by the bench's
  `corners` run up to 1.2; since the reset change of 1.3 no top port can
  show it, so the sign-off check, which runs the top's bench alone, still
  counts it. `make mutant96-proof` proves that on the 1.5 RTL for every
  core reset seen low at three edges or more, and the unit bench
  `aiding_reset_tb` catches it at the store's own memory request (`make
  mutant96-test`, `make mutant96-cases`).
- The top's final netlist is proved equal to its RTL in two steps through
  the synthesized netlist. The top RTL proof lets the unknown value of
  `peak_select`'s read at index 3 be any value.
- The scan shift and four-state reset simulations run with no cell delays,
  in the four-state simulator only.
- The flat shift-mode hold exception covers 264 pins (every elastic buffer
  crossing's D pins); it is proved by `make checks`, not timed.
- The slow and fast SPEF files of the package are the nominal extraction
  with the capacitance unit scaled (1.12, 0.88), as sign-off makes them.
- The configuration copy's load enable no longer sees a reset between two
  edges: in release 1.3 the ctl reset clears the register file only after a
  ctl_clk edge, so a configuration register in the core holds its old or its
  new value whole and keeps it for the whole reset (the reset-domain cases,
  `runs/rdc_cases.rst`). The 1.2 load enable's failure rate was never worked
  out and no longer applies.
- The satellite store's memory enables are gated by the `core_rst_n` port,
  the one reset-domain crossing point of 1.3, open in `signoff/pending`
  (rdc-points-top and rdc-points-flat). The locked testbench requires a core
  reset in the cycle after an aiding handshake to lose that message's write,
  which no synchronized reset reaches in time. A core reset that falls
  within the memory's setup window of a writing edge can leave undefined the
  word being written by an aiding message or by a software write command, so
  software writes again every satellite-store word that it or an aiding
  message wrote in the cycles before a core reset (integration notes,
  Resets). The point cannot be closed in metal and is no candidate for the
  next metal-only release (design review entry 29).
- The paths from a clear pin through the cleared register into registers
  without that clear are not timed: the layout tool's timer has no clear
  arcs. The reset tree reaches the clear pins 3.6 ns after the chain's edge
  in the lane (recovery check); what follows rests on reading the RTL
  (`runs/rdc_points.rst`).
- The reset-domain cases inject every receiver of a source that changed, in
  RTL, also where logic masks the change, so part of their 1.2 failures are
  artifacts (all 100 bad words of the lane case, and masked commands of the
  top's write case). The review's cut word of the lane shows only with a
  narrower injection, in 2 to 8 of 200 trials, which is not in the project;
  a late `copy_write` resolving differently in its fanout is not modelled
  (`runs/rdc_cases.rst`).
- The 44 register pairs across the top's and a lane's core reset chains
  stand on reasons from reading the RTL; simulation releases every chain on
  the same edge, so no run varies them by one edge.
- No testbench run on the design sets `ERROR` bits 7:4 (lane underflow);
  the unit tests do, and the alignment run's bad input shows one. The
  `errors` run makes overflows with a lane clock 10% fast.
- The `wrap` run covers one wrap of the timestamp.
- The lane's `HYPOTHESES` is 12, so a dwell covers 12 phases by 16 bins in
  1,024 cycles, 75% of the planned 16 (the requirements accept it in
  proportion).

## Building

Everything is built from this checkout and the tools installed on the
machine; outputs go to `build/`, which is not part of the repository.

| command | result |
|---|---|
| `make place` | lane synthesis, floorplan and placement |
| `make handoff` | the lane's 1.2 layout, its reset ECO, its spare insertion, GDS (metal fill included), views and hand-off folder |
| `make top-handoff` | the 115 MHz top: synthesis of the repaired RTL on the 1.4 lane's views, its layout in `build/repair/reacq_top`, its spare insertion, GDS (lanes merged in, metal fill included) and views |
| `make repair-source`, `make repair-synth`, `make repair-top` | the repaired copy of the sources (`build/repair/src`), the 115 MHz top's synthesis and its layout up to the finished database |
| `make repair-cases-before`, `make repair-cases`, `make repair-cases-netlist` | the release 2.1 repair cases on the RTL of release 1.5 (2.0 with `GRADE=g140`), where they must fail, and on the shipped RTL and the final netlists, where they must pass |
| `make sampling-cases-before`, `make sampling-cases`, `make sampling-cases-netlist` | the release 2.2 sampling cases on the RTL of release 2.1 (with `GRADE=g140`, the grade's), where they must fail, and on the shipped RTL and the final netlists, where they must pass |
| `make choice-cases-before`, `make choice-cases`, `make choice-cases-netlist` | the release 2.3 choice cases on the RTL of release 2.2 (with `GRADE=g140`, the grade's), where they must fail, and on the shipped RTL and the final netlists, where they must pass |
| `make lane-release` (and `-cases`) | the 115 MHz product's lane GDS held to the checksum of release 1.5 |
| `make checks`, `make sims`, `make unit-tests` | the project's own checks and simulations, the alignment run at five seeds included |
| `make equivalence-final`, `make mutant-proofs` | final netlists and mutant survivors proved against the RTL |
| `make power`, `make fill-timing`, `make clock-mean` | power on the workload and idle windows, timing with the fill in the extraction, the mean clock arrival that the port budgets count from |
| `make density-report` | each layer's global and 800 um window density of both levels, before and after fill |
| `make package` | the hand-off package of both levels, after a sign-off run of both on the same layouts |
| `make pin-table`, `make handover-trace` | the integration notes' pin table (`doc/pins.rst`) and handover example |
| `make eco-source`, `make eco-lane`, `make eco-top` | the patched copy of the sources (`build/eco/src`), and each level's reset ECO on its routed 1.2 database (the top's serves no product from 2.1) |
| `make rdc-points`, `make eco-diff` | the reset-domain crossing points of the final netlists judged by `eco/rdc_dispositions.toml`, and what each ECO changed |
| `make spares-lane`, `make spares-top`, `make gds-1.3` | the lane's spare and decap insertion on its routed 1.3 database, the 115 MHz top's on its finished database, and the 1.3 GDS |
| `make spare-check`, `make spares-diff`, `make base-layers` (and `-cases`) | every spare and decap judged, what the insertion changed against 1.3, and the base layers of 1.3 against 1.4 |
| `make spare-clocks`, `make decap-trial` | the clock nets for later spare flip-flops (the specification's table), and the decap trial |
| `make eco-rdc-top`, `make eco-rdc-lane` (and `-1.2`, `-netlist`) | the reset-domain cases with metastability injection, on the patched RTL, the 1.2 RTL and the ECO netlists |
| `make metal-top`, `make gds-1.4`, `make metal-paths`, `make gds-compare`, `make spare-check-metal`, `make metal-eco-cases` | the top's 1.5 metal change on its routed 1.4 database and its own checks; they run at commit a999c6d, which builds the 1.4 top (from 2.1 the spare insertion's folder holds the top laid out again) |
| `make metal-units`, `make metal-directed` (and `metal-units-1.4`, `metal-units-cases`) | the release 1.5 unit and directed cases on the shipped RTL and final netlists, and the unit cases on the 1.4 RTL, where they must fail; `metal-directed-1.4` reads the 1.4 netlists and runs at commit a999c6d |
| `make ir-compare` | the top's IR figures of two sign-off runs compared (`runs/ir_rise.rst`) |
| `make GRADE=g140 handoff top-handoff` | the 140 MHz grade of both levels in `build/g140`: synthesis, layout, spare insertion, GDS and views |
| `make GRADE=g140 path-classes`, `make pin-compare` | the worst path of each class at the slow corner; each level's LEF against 1.5's |
| `make grade-units`, `make grade-units-1.5`, `make grade-rtl-proof` (and `-cases`) | the deskew cases at 7.142 ns on the grade's and on the 1.5 RTL, and the grade's `deskew_control` proved equal to 1.5's at 72 and 113 |
| `make mutant96-test`, `make mutant96-proof` (and `-cases`) | top mutant 96: the unit bench of the aiding port and store, and the proof that no top port shows it |
| `make base-release` | the 115 MHz product built from this commit in `build/` beside the grade, with its 1.2 netlists, and its lane's GDS held to the checksum of release 1.5 |
| `make dwell-figure`, `make dwell-spacing` (and `-cases`) | the workload's figure at 7.0, 7.142, 8.0 and 8.695 ns on the shipped RTL and final netlists against the locked goal, the scheduler monitor at 7.142 and 8.695 ns, and the broken copies each must catch; `GRADE=g140` for the grade |
| `make dwell-figure-2.0`, `make GRADE=g140 bench-precision` | the 2.0 testbench's polled figure for the record; lane 0's period and phase in `test=lanes` at 1 ps and 10 fs |
| `make unit-bench-cases` | one broken copy of the shipped RTL for each of `axi_regs_tb`, `result_queue_tb` and `search_scheduler_tb`, each of which must fail |
| `make GRADE=g140 signoff` | the grade: its build, its sign-off on the lane and the top with the chip-context drc, the 115 MHz product's build for the compares, and every own check of the grade; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make signoff-115` | the 115 MHz product: its build, its sign-off on the lane and the top, and every own check |
| `make signoff` | both products, the grade first and then the 115 MHz product, as a release signs them off |
| `make ci` | the test command: everything that CI runs |

The test command is `make ci`; CI runs it from `.ci/run`. It applies the
patches and runs the 115 MHz product's lane (1.4) and top (2.3)
configurations' lock, design, bench, coverage and mutant checks, the
release 1.5 unit cases on the 1.4 and the shipped RTL, the release 2.1
repair cases (on the 1.5 RTL, where they fail, on both products' shipped
RTL, and the broken copies), the release 2.2 sampling cases (on both
products' RTL of 2.1, where they fail, and on their shipped RTL), the
release 2.3 choice cases (on both products' RTL of 2.2, where they fail,
and on their shipped RTL), the grade's deskew cases (on the 1.5 RTL at
7.142 ns, where they fail, and on the grade's) and the mutant 96 bench, the
throughput checks at 7.142 ns on the grade's RTL (the workload's figure,
its long and short copies, the scheduler monitor and its late copy), the
unit tests on the shipped RTL with their broken copies, the alignment run,
the 1.2 lane's flow through placement, the early sign-off of the placed
lane and of the repaired top's synthesis on it, and for the 140 MHz grade
its configurations' lock, design and bench checks with the testbench at
7.142 ns and the early sign-off of its placed lane and of its top's
synthesis (31 steps, 776 s on a clean checkout of 4e56710 with an empty HOME, run ci-2.3a; 29 steps, 794 s on a clean checkout of eaaad4c at 2.2, run ci-2.2c; 1,138 s and 1,143 s on af626d3 and 84f03a9 beside sign-off runs, runs ci-2.2b and ci-2.2a; 27 steps, 960 s at 2.1, run ci-2.1c). The lane's ECO and spare insertion, the tops'
layouts and spare insertions, their sign-offs, the reset-domain listing
and cases, the spare checks, the compares, the directed runs and their bad
inputs need the routed layouts and run only in `make signoff`,
`make GRADE=g140 signoff` or `make signoff-115`.

## Tools

- `signoff`, the machine's sign-off command, is the project's sign-off; only
  `SIGNOFF PASS` counts as signed off. Its configuration is in `signoff/`:
  the 115 MHz product is signed off by `reacq_lane_spares.toml` (the lane is
  its 1.4 result), `reacq_top_repair.toml` and `reacq_top_repair_chip.toml`,
  and the grade by `reacq_lane_g140.toml`, `reacq_top_g140.toml` and
  `reacq_top_g140_chip.toml`; the 1.5, 1.4, 1.3 and 1.2 configurations
  stay for their databases, which build at commit a999c6d. `signoff/pending` holds the
  project's own open item (the satellite memory's reset-domain point, keys
  rdc-points-top and rdc-points-flat); the sign-off command has none.
- Synthesis, placement and routing, simulation and equivalence run through the
  make includes and scripts in `tools/`; `tools/README.rst` names the tools,
  their versions and which one runs each step.
- OpenROAD, KLayout, Verilator and Python 3 with the klayout module run the
  rest (pictures, GDS merge, the project's own checks).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels as at release 1.2: `lane/`, `top/`, `common/` (wrappers); the patches in `eco/` give the shipped RTL |
| `model/`, `tb/` | bit-exact reference model and the self-checking top-level testbench |
| `tests/` | unit testbenches, the project's own simulations, test inputs |
| `constraints/` | SDC of each level in functional and shift mode, and the flat files |
| `flow/` | layout stages of each level (floorplan to ECO and views), the settings of each product's top (`flow/g115`, `flow/g140`), the spare insertion (`flow/spares`), and the reset ECO of 1.3 (`flow/eco`) and metal change of 1.5 (`flow/metal`) |
| `eco/` | the patches of the RTL, constraints and specification (reset 1.3, metal 1.5, repair 2.1, sampling 2.2, choice 2.3, and the 140 MHz grade's), the reset-domain point dispositions, and the reset-domain testbenches |
| `scripts/` | the project's own checks, the hand-off package and the pin table |
| `signoff/`, `designs/` | sign-off configuration, locked limits, open items |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes, pin table |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
