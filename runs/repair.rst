Release 2.1 repairs: rejoin, seek watchdog and planner
======================================================

Five faults of the RTL showed at the top's ports of both products, release
1.5 at 115 MHz and the 2.0 grade at 140 MHz, which carry the same top RTL
(design review entries 69 to 73):

- A lane that rejoins while a window is frozen, or just before the freeze,
  takes part in the peak choice of a window that it never wrote.
  ``deskew_control`` adds it to ``lane_active`` at the release with
  ``aligned`` still high, the scheduler's refill count restarts only while
  ``aligned`` is low or ``snap_hold`` high, and ``peak_select`` counted
  ``report_valid & lane_active``.
- At every rejoin the running lanes, held in stop at their mark, take the
  release pop as a released mark (``elastic_read``), so ``if_mixer``
  restarts its IF NCO and packing there, and a window could hold that word.
- A rejoining lane without marks is never flagged: ``seek_timer`` clears
  whenever ``seeking`` is low, which it is between two retries in ``RUN``.
- The flag needs ``seek_timer`` equal to ``seek_limit``, so a
  ``FRAME_PERIOD`` lowered during a seek lets the timer run to its wrap,
  about 2^21 core cycles.
- ``window_planner`` reads ``jerk`` at the end of ``SQUARE``,
  ``doppler_base`` and ``code_rate`` in ``DOPPLER`` and ``code_base`` in
  ``WIDTH``, so writes during a plan mix fields of different writes.

Cases first (runs repair-before-15, repair-before-g140)
-------------------------------------------------------

Six cases were written from the specification before the repair (commit
1b62b18): five of ``directed_top_tb`` and one of ``window_planner_tb``, in
``tests/repair.mk``, each product at its own core period and seek limit
(``units/verification.rst`` lists them). On the RTL of release 1.5 at
8.695 ns and of release 2.0 at 7.142 ns every case fails on its checks
(``make repair-cases-before``, and with ``GRADE=g140``). From the 1.5 run:

.. code-block:: text

   FAIL rejoin_dwells window_lane at cycle 37743: record of tag 12 won by lane 1 (power 48869), which did not write window 1 (lanes taking part 0001)
   FAIL rejoin_fill window_lane at cycle 52011: record of tag 0 won by lane 1 (power 65535), which did not write window 1 (lanes taking part 0001)
   FAIL rejoin_running window_words at cycle 17541: lane 0, word 0x33ade7c of window 1 (0x33ade6f to 0x33ade7e) holds 60a70000 where its samples give 8a291a10
   FAIL nomark_rejoin nomark_late at cycle 8603: STATUS 0x00041007 7490 cycles after the write, the seek limit is 7232 cycles
   FAIL nomark_rejoin stop_after_flag at cycle 11961: lane 0 put in stop again after the seek limit of the lane without marks
   FAIL nomark_period nomark_late at cycle 19543: STATUS 0x00040000 7490 cycles after the write, the seek limit is 7232 cycles
   FAIL sampling single_sampling at 68360000 ns: WINDOW written at cycle 34 of the plan and GROWTH at 48 give Wc 12 and Wd 2, where the values of one instant give 11 and 2, 12 and 6, or 11 and 6

The grade fails the same checks (``nomark_rejoin``: 9,102 cycles against
its limit of 8,832). The ``rejoin_running`` case mixes with ``IF_STEP``
0x0D0A5000, so that a restart of the NCO phase shows as well as the zeroed
slots; with ``IF_STEP`` 0 the bench's packing of the same word gives
60a72932, so slots 0 to 3 are the zeros that the fault leaves. The planner
case mixes values in 17 of its 73 plans.

Repair
------

The running lanes could keep their samples and phase through a rejoin only
if ``elastic_read`` told a mark held in stop from one held in seek, which
changes the lane and both lanes' layouts. The repair stays in the top and
keeps the words of a release's mark, and every word before it, out of every
window:

- ``search_scheduler`` restarts its refill count at every accepted release
  time (a rejoin's included), goes back to its fill step when a release
  came after the fill check, and drops a frozen window and fills it again
  when lanes are released before every active lane is frozen. It drives
  ``window_lanes``, the lanes active at the freeze that have stayed
  active, which the top wires to ``peak_select``'s lane input.
- ``deskew_control`` times a lane while it seeks or joins, so a rejoining
  lane's time runs over its retries until it holds, and flags it once the
  timer is at or above the limit; the timer stops at the limit.
- ``window_planner`` registers its four register inputs in the cycle of
  ``plan_start``, as it already did the dropout.

The repair adds 57 flip-flops (52 in the planner). It is the third patch,
``eco/rejoin.patch`` (commit 169557f), and the grade's patch was rebased
on it; ``make grade-rtl-proof`` proves the grade's ``deskew_control`` at 72
and 113 equal to the repaired 115 MHz module, and its two bad lists still
come out as differences.

After the repair every case passes on both products' RTL (runs
repair-cases-15, repair-cases-g140), and the five top cases pass on the
final netlists of both levels of both products (repair-netlist-15,
repair-netlist-g140, 4 to 13 s a case):

.. code-block:: text

   directed_top_tb:rejoin_dwells: pass on build/repair/src/rtl, as expected
   directed_top_tb:nomark_rejoin: pass on build/g140/grade/src/rtl, as expected
   directed_top_tb:rejoin_running: pass on build/spares/reacq_top/final.v, as expected

On the repaired RTL the lane without marks is flagged 7,254 cycles after the
bench's ``lane_enable`` write (limit 7,232, counted from the lane's first
seek, which starts after the write has crossed into the core) and 8,840 at
the grade (limit 8,832), and 26 cycles after the ``FRAME_PERIOD`` write on
both. The 135 unit tests pass on both
products' repaired RTL; ``search_scheduler_tb`` and ``scheduler_lanes_tb``
declare the new ``window_lanes`` port.

Layouts (runs top-115-2, top-g140-3)
------------------------------------

No lane file changes, so each product keeps its lane, rebuilt from this tree
with its release checksum (1.4 lane 6bd564b6..., grade lane 91cc4aef...).
Each top is laid out again by its own stages, since 57 flip-flops would
take most of the top's spare flip-flops in a metal-only change:

- The 115 MHz top is synthesized from the repaired RTL on the 1.4 lane's
  views and laid out in ``build/repair/reacq_top`` with ``flow/g115``
  (leaf clusters of seven, the 1.5 pin places). Before this, the product's
  top was the 1.2 database after the reset ECO, the 1.4 spare insertion and
  the 1.5 metal change; those stages run at commit a999c6d.
- The grade's top is laid out by its own stages as at 2.0.

Three layouts were replaced on the way:

- top-g140-1 was made on a first form of the repair, whose freeze step did
  not yet check the search's stop. The RTL then changed in that line.
- top-115-1 and top-g140-2 sized the strip from the larger netlist and came
  out two rows and one row higher than release 1.5 (die heights 3750.60
  and 3746.82 um against 3743.04), so the pin places of 1.5 no longer stood
  on the north edge, and the block would not drop into a chip's 1.5 site.
  The base sign-off run of ``make checks`` on top-115-1 read the outline as
  1338.72 x 3750.6 um and passed it, since that check holds the GDS to the
  layout's own DEF. A top that takes an earlier release's pin places now
  keeps that release's height (``flow/top/floorplan.tcl``), and the strip
  keeps its 601.02 um where the cells would ask 608.58 um (115 MHz) and
  604.80 um (grade).

.. list-table::
   :header-rows: 1

   * - figure
     - 115 MHz top (top-115-2)
     - grade top (top-g140-3)
   * - standard cells / cell area (finish stage)
     - 20,075 / 363,279 um2
     - 19,684 / 360,062 um2
   * - worst setup, slow / fast, functional (finish stage)
     - +1.525 / +3.338 ns
     - +0.985 / +1.997 ns
   * - worst hold, slow / fast, functional (finish stage)
     - +0.380 / +0.121 ns
     - +0.346 / +0.112 ns
   * - global route overflow, router DRC, slew and load violations
     - 0, 0, 0
     - 0, 0, 0
   * - spare groups (cells) / decaps / strip nets moved
     - 37 (592) / 24,053 / 24
     - 36 (576) / 24,492 / 10
   * - spare share, reach
     - 2.95% of 19,429 cells, 150 um
     - 2.92% of 19,034 cells, 150 um
   * - worst setup / hold after the insertion
     - +1.521 / +0.122 ns
     - +0.981 / +0.112 ns
   * - outline, pins against release 1.5's LEF (pins-115-1, pin-compare)
     - 1338.72 x 3743.04 um, 380 pins equal
     - equal to the 115 MHz top's

Sign-off (runs signoff-2.1r-*)
------------------------------

Each configuration was run whole, one at a time, on the working build of
the layouts above: the lanes first, since the tops' level check reads their
reports, and each top with ``--record``, since its figures are new (they
stand in ``runs/signoff.csv``). The chip-context drc of each top ran beside
its whole run. Each level then ran again with ``--release``, the lanes with
their extra-rule drc beside (runs signoff-2.1r-rel-15, signoff-2.1r-rel-g140):

.. code-block:: text

   SIGNOFF PASS reacq_top_repair: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS reacq_top_g140: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS reacq_lane_spares: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS reacq_lane_g140: 31 passed; not applicable: rebuilt, levels, faults
   PASS  drc          3 of 3 items passed      (each lane, the kit's extra rules)

The first whole runs:

.. code-block:: text

   SIGNOFF PASS reacq_lane_spares: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS reacq_lane_g140: 31 passed; not applicable: rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 1514 s
           note: survivor 13 (all): .../top/window_planner.sv:122: the case match for 'IDLE: begin' stuck at 1, in the logic of u_scheduler.u_window_planner.plan_doppler_base
   PASS  goals        8 of 8 items passed, 0 s
   figures: bench_dwell_cycles=1024 ... cell_area_um2=3.7275e+05 ... power_mw=90.922 period_ns=8.695 setup_slack_ns=1.6094 hold_slack_ns=0.11596
   SIGNOFF PASS reacq_top_repair: 31 passed; not applicable: rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 1638 s      (reacq_top_repair_chip, density rules)
   figures: bench_dwell_cycles=1024 ... cell_area_um2=3.6936e+05 ... power_mw=108.29 period_ns=7.142 setup_slack_ns=1.049 hold_slack_ns=0.10952
   SIGNOFF PASS reacq_top_g140: 31 passed; not applicable: rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 1537 s      (reacq_top_g140_chip, density rules)

The top's mutant draw moved with the RTL: 29 of 30 caught over all modules
and 17 of 20 in control logic, at both grades. Survivors 96, 111 and 113
(97 in the grade's draw for 96) are those of releases 1.5 and 2.0. Survivor 13 is new: ``plan_doppler_base`` loaded in every state
samples ``doppler_base`` late, and the planner's ``sampling`` case with the
fault report's values passed on it, because there a late ``doppler_base``
alone gives the widths of both new writes. The case now also runs a set of
values that changes every field, and fails on that mutant
(``tests/cases/repair``, ``make repair-cases-broken``); the sign-off check
runs the top's testbench alone, so it still counts 13.

Own checks (runs lists-2.1r-15, cases-2.1r-15, lists-2.1r-g140)
-----------------------------------------------------------------

Each product's release list ran on the same build, its checks beside the
top's sign-off run and its cases after it. Every target passed but one:
``pin-table-current`` found the integration notes' pin table naming the 1.5
views in its generated header. ``make pin-table`` wrote it again from the
new top's abstract, with the same pins, budgets and roles, and it passed.
The reset-domain cases had run on the 1.3 ECO's top netlist, since the
variable that named the final netlist had left with the 1.5 block; they
passed again on the shipped netlist. Some figures of the two lists:

.. list-table::
   :header-rows: 1

   * - figure
     - 115 MHz product
     - 140 MHz grade
   * - flat setup / hold, slow / fast
     - +1.314 / +0.232 ns; +3.288 / +0.080 ns
     - +0.752 / +0.233 ns; +1.880 / +0.055 ns
   * - top strip utilization
     - 57.8%
     - 57.3%
   * - core_clk insertion / skew flat, slow
     - 2.445 / 0.288 ns
     - 2.373 / 0.353 ns
   * - setup with fill, flat / top, slow
     - +1.138 / +1.455 ns
     - +0.564 / +0.953 ns
   * - spare reach, lane / top
     - 150.0 / 149.2 um
     - 149.1 / 149.9 um
   * - workload figure, RTL and final netlists at four periods
     - 1,024 at each
     - 1,024 at each
   * - outline and pins against 1.5
     - equal (``pin-places-check``, pins-115-1)
     - equal to the 115 MHz product's (``pin-compare``)

The repair cases ran once more at seeds 2 to 5 (run repair-seeds-2.1,
commit e587c3e): every case passes at each seed on both products' repaired
RTL, and fails on the 1.5 RTL at each seed and on the 2.0 RTL at seeds 2
and 3 (4 and 5 were not run there).

What was not run: the release run of 2.1 from a clean checkout with the
lock comparing the testbench. A ``make -n signoff`` made to read the rules
started the grade top's chip-context drc, since the sign-off recipe's lines
run under ``-n``; it was stopped, and its earlier pass stands in
signoff-2.1r-top-g140.
