Release 2.2: the scheduler's sampled registers
==============================================

A ``SCHED_MASK`` write that reaches the core while the scheduler chooses a
satellite gave a satellite that neither value gives, at the ports of both
products of release 2.1 (design review entry 75). ``search_scheduler``
tested ``sched_mask[satellite]`` in ``SELECT`` and stepped ``satellite`` by
one a cycle, for up to 16 cycles, so a write that arrived during the scan
was read for the rest of it. With visits taking turns between satellites 0
and 15 (``SCHED_MASK`` 0x8001), 0x1409 written 10 core cycles after the
``irq`` rise of satellite 0's record gave satellite 12 next at 115 MHz and
satellite 0 at 140 MHz, where 15 (old value) or 3 (new value) is right.

The scheduler's other register inputs were read against the specification's
sampling rules. ``WINDOW``, ``GROWTH`` and ``EPOCH_COUNT`` are taken in the
cycle of ``plan_start`` since 2.1. ``SNAP_LENGTH`` is sampled when the
snapshot freezes, but the window start was computed from the register's
copy in every cycle, so a write between the freeze and the last command of
a satellite moved ``ctx_window_start`` and the code phases of the dwells
still to come. That is the same fault, and it is changed with the mask.
``search_enable`` stops the search at once by rule, and ``IF_STEP``,
``QUANT`` and ``SNAP_LENGTH`` go to the lanes within a few cycles of a
write by rule, so neither has a sampling cycle to keep.

Cases first (runs sampling-before-15, sampling-before-g140)
-----------------------------------------------------------

Three cases were written from the specification before the change (commit
3e699c9, ``tests/sampling.mk``): ``directed_top_tb`` ``mask_choice`` and
``search_scheduler_tb`` ``mask_choice`` and ``window_length``
(``units/verification.rst`` lists them). On the RTL of release 2.1 (every
patch but the new one) each fails on its checks at 8.695 ns and at 7.142 ns
(``make sampling-cases-before``, and with ``GRADE=g140``). From the 115 MHz
run:

.. code-block:: text

   FAIL mask_choice single_value at cycle 143627: SCHED_MASK 0x1409 written over 0x8001 2 cycles from the irq rise of satellite 0's record, satellite 10 next, where the old value gives 15 and the new 3
   FAIL mask_choice choice_cycle at cycle 61571: SCHED_MASK 0x8001 changed to 0x1409 1 cycles after the choice start, satellite 3 chosen after 0, where the value of the choice cycle (0x8001) gives 15
   FAIL mask_choice single_value at cycle 97283: SCHED_MASK 0x8001 changed to 0x1409 4 cycles after the choice start, satellite 10 chosen after 0, where the old value gives 15 and the new 3
   FAIL window_length window_start at cycle 9142: dwell 0 of satellite 0: ctx_window_start 536870808, where E 18 and L 16 in the freeze cycle give 24 (SNAP_LENGTH changed 1 cycles after the freeze)
   FAIL window_length code_phase at cycle 9142: dwell 0 of satellite 0: code phase 3744, where t_w 24 gives 36 (SNAP_LENGTH changed 1 cycles after the freeze)

In the top case 6 of the 19 write offsets gave a mixed satellite at both
products: at 115 MHz writes 2 to 6 cycles after the ``irq`` rise gave 10,
8 to 10 gave 12 and 12 gave 0; at 140 MHz 2 to 8 gave 10 and 10 to 12
gave 0. In the unit cases 31 of 88 trials chose a mixed satellite, and 122
dwells had a wrong window start.

Change
------

``search_scheduler`` loads a copy of the mask in every idle cycle, so the
choice scans the value of the cycle in which it starts, and loads the window
length in the freeze cycle, from which the window start, the centre phase
and every dwell's context follow. The test for a zero mask in ``SELECT``
goes, since the copy is never zero there. The change adds 27 flip-flops and
is the fourth patch, ``eco/sampling.patch`` (commit bdbaf8a), applied after
the 2.1 repair and before the grade's patch, which did not change.

After the change each case passes on both products' RTL (runs
sampling-cases-15, sampling-cases-g140), and the top case on the final
netlists of both levels of both products (lists-2.2-15, lists-2.2-g140).

Layouts (runs top-115-3 to -5, top-g140-4 to -6)
------------------------------------------------

No lane file changes, so each product keeps its lane, rebuilt with its
release checksum. Each top is laid out again by its own stages with the 2.1
settings, outline and pin places, and one change to the corridor plan that
the first layouts showed to be needed.

The first 115 MHz layout (top-115-3) failed sign-off's electrical check on
four lane repeater inputs, up to 1.808 ns of slew against 1.263 ns (run
signoff-2.2-top-15a, whose other 30 checks passed). The hops into them, between
the repeaters in the channel under lane 0 and those above it, were routed
2.8 to 3.1 mm round the lane on Metal2 to Metal5 for a span of 780 um, and
global routing had counted 18 hops round a lane. The eco stage's repair
found 17 slew misses and left 10 drivers over its margin, since no buffer
can stand over a lane. Global routing of the same placement, with one hold
changed at a time:

.. list-table::
   :header-rows: 1

   * - hops and the clock wires over the lanes held to
     - hops round a lane
     - clock wires more than 30 um wider than their pins
   * - both to Metal5 and TopMetal1 and to their span's length (2.1)
     - 18
     - 3, by 184 to 337 um
   * - hops as before, clock wires free
     - 0
     -
   * - hops as before, clock wires to the layers only
     - 22
     -
   * - hops as before, clock wires to the length only
     - 0
     - 2, by 206 to 459 um
   * - hops to the layers only, clock wires as before
     - 41
     -
   * - nothing held
     - 66
     -

The three clock wires over lane 0 come down at the lanes' ``core_clk`` pin
(x 732 um), where the hops had taken every corridor track. Held to their
layers and length, they pushed hops aside and round the lane; held by
length alone (commit 69d550d, layouts top-115-4 and top-g140-5), no hop
went round, and top-115-4 passed sign-off (setup +1.679 / hold +0.123 ns,
31 checks, run signoff-2.2-top-15b), but the clock wire over lane 1 ran
1,698 um, mostly on Metal3 and Metal4 in the channels. The own checks then
failed the clock-path transition (613 ps at ``clkbuf_5_0__f__00355_/A``
against 320 ps) and flat hold (-0.091 ns fast, -0.027 ns slow, on output
ports timed from lane 1's clock, which the lane clock pins' matching had
delayed by six pad buffers; run lists-2.2-15b, stopped).

The hops now leave the 16 corridor tracks nearest the ``core_clk`` pin free
(x 702 to 762 um, ``flow/top/place.tcl``), and global routing holds the
clock wires as in 2.1 (commit 7429f0e), and both tops were laid out again
from the placement stage (top-115-5, top-g140-6). At global route of both
products: no hop round a lane, one clock wire in each still running 215
and 258 um along a channel, and the largest estimated clock slew 0.129 ns (115 MHz) and
0.131 ns (grade) against 0.292 ns on top-115-4. The corridor keeps 233
tracks for 200 hops and the clock wires, 15.9% spare as before.

.. list-table::
   :header-rows: 1

   * - figure
     - 115 MHz top (top-115-5)
     - grade top (top-g140-6)
   * - standard cells / cell area (finish stage)
     - 19,987 / 364,197 um2
     - 19,864 / 364,997 um2
   * - worst setup / hold, slow / fast, functional (finish stage)
     - +1.775 / +0.123 ns
     - +0.953 / +0.118 ns
   * - hops round a lane at global route; lane clock pads added
     - 0; 9
     - 0; 6
   * - spare groups (cells) / decaps / strip nets moved
     - 37 (592) / 23,999 / 70
     - 38 (608) / 23,906 / 35
   * - spare share, reach
     - 2.96%, 149.7 um
     - 3.06%, 149.8 um
   * - outline, pins
     - 1338.72 x 3743.04 um, 380 pins where release 1.5 has them
     - equal to the 115 MHz top's

Sign-off (runs signoff-2.2-*)
-----------------------------

Each top was run whole with ``--record``, one at a time, its chip-context
drc beside it:

.. code-block:: text

   figures: bench_dwell_cycles=1024 ... cell_area_um2=3.7372e+05 ... power_mw=91.088 period_ns=8.695 setup_slack_ns=1.8456 hold_slack_ns=0.12595
   SIGNOFF PASS reacq_top_repair: 31 passed; not applicable: rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 1630 s      (reacq_top_repair_chip, density rules)
   figures: bench_dwell_cycles=1024 ... cell_area_um2=3.7474e+05 ... power_mw=108.45 period_ns=7.142 setup_slack_ns=0.96068 hold_slack_ns=0.1326
   FAIL  levels       0 of 1 items passed, 0 s
           fail reacq_lane: build/g140/signoff/reacq_lane_g140/report.json says PASS, but changed since: build/g140/grade/src/rtl/top/search_scheduler.sv
   SIGNOFF FAIL reacq_top_g140 (not signed off): 30 passed; failed: levels; not applicable: rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 1716 s      (reacq_top_g140_chip, density rules)

The grade's lane runs the top's testbench, whose sources include the
scheduler, so its 2.1 report no longer stood for the grade's sources. The
115 MHz lane reads the reset-patched sources alone and kept its report. The
grade's lane was therefore signed off again (its GDS is the 2.0 file), and
then the grade's top, both with the release bars, and the 115 MHz top ran
again with the release bars (signoff-2.2-rel-15, signoff-2.2-rel-g140):

.. code-block:: text

   SIGNOFF PASS reacq_top_repair: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS reacq_lane_g140: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS reacq_top_g140: 32 passed; not applicable: rebuilt, faults

The grade's top reads a static IR drop of 0.74% (limit 1.0%, 0.39% at
2.1), worst at ``clkbuf_8_1_0__00356_`` in the channel under the strip; the
115 MHz top reads 0.36%. The grade's package was written again from its
passing run.

The top's mutant survivors are those of 2.1 (13, 96, 111, 113); no mutant
of the new registers survives. The record of the grade's top in
``runs/signoff.csv`` was written by its whole run that failed on the level
check; the runs with the release bars compare against it.

Own checks (runs lists-2.2-15, cases-2.2-15, lists-2.2-g140, cases-2.2-g140)
----------------------------------------------------------------------------

Each product's release list ran on the same build. The 115 MHz list passed
every target, with the sampling cases failing on 2.1 and passing on the
shipped RTL and the final netlists. The grade's list passed every target
but one: the top strip's utilization reads 58.04% against 56% within 2
points (``FAIL utilization: reacq_top strip: 58.0%``), with 19,678 cells
and 362,920 um2 in 625,274 um2 of placeable strip. The strip keeps the 1.5
height for the 1.5 pin places, and 2.2 adds 27 flip-flops and two spare
groups to the 57.3% of 2.1. It is listed open; the 115 MHz strip reads
57.9%. Both products' bad inputs and cases failed as they must (cases-2.2-15,
cases-2.2-g140), and both packages of version 2.2 were written.

.. list-table::
   :header-rows: 1

   * - figure
     - 115 MHz product
     - 140 MHz grade
   * - flat setup / hold, slow / fast
     - +1.314 / +0.232 ns; +3.296 / +0.071 ns
     - +0.752 / +0.234 ns; +1.888 / +0.082 ns
   * - clock-path transition, core_clk, slow
     - 154.3 ps
     - 159.6 ps
   * - top strip utilization
     - 57.9%
     - 58.0% (58.04%, over the 2-point bound)
   * - core_clk insertion / skew flat, slow
     - 2.206 / 0.357 ns
     - 2.202 / 0.371 ns
   * - setup with fill, flat / top, slow
     - +1.138 / +1.718 ns
     - +0.564 / +0.922 ns
   * - workload figure, RTL and final netlists at four periods
     - 1,024 at each
     - 1,024 at each
   * - unit testbenches on the shipped RTL
     - 135 passed, 0 failed
     - 135 passed, 0 failed

What was not run: the release run of 2.2 from a clean checkout with the
lock comparing the testbench; the sampling cases at seeds other than 1; the
``--only`` sign-off runs made between the layouts (slack and electrical on
top-115-4) are not counted as sign-off.
