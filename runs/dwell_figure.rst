Release 2.1: the throughput figure measured exactly
===================================================

The target is one dwell every 1,024 core cycles. Release 2.0's testbench
measured it as a polled mean, and its figure read 1,027 on the grade's top,
whose every dwell takes exactly 1,024 cycles. Release 2.1 times each dwell
at the port instead. All runs below were made on 2026-12-26 on the working
build, whose layouts are those of runs release-2.0 and release-1.5 (GDS
checksums unchanged, see below). The project's runs use the project's
simulator at 1 ps; sign-off's runs use sign-off's own simulator.

The old figure
--------------

The 2.0 workload read ``DWELL_COUNT`` every 30 core cycles and an AXI
read, read ``CYCLE_COUNT`` when the count first moved and again when it
reached 10, and printed the difference over the nine dwells between. Each
end lags its dwell by a read and by the part of a poll interval that the
polls' phase gives, so the figure is the true spacing give or take about
four cycles, and the error goes both ways.

Runs figure-2.0-g140 and figure-2.0-15 (``make dwell-figure-2.0``, with
and without ``GRADE=g140``) take the 2.0 testbench from commit c76e86e and
run its workload on each product's shipped RTL and on a broken copy whose
every dwell takes 1,025 core cycles (``tests/cases/dwell/every_dwell_long.patch``).
Both products read the same figures:

.. list-table::
   :header-rows: 1

   * - core period
     - shipped RTL (1,024 cycles a dwell)
     - goal
     - long copy (1,025 cycles a dwell)
     - goal
   * - 7.0 ns
     - 1,024
     - met
     - 1,024
     - met
   * - 7.142 ns
     - 1,027
     - missed
     - 1,027
     - missed
   * - 8.0 ns
     - 1,021
     - met
     - 1,024
     - met
   * - 8.695 ns
     - 1,027
     - missed
     - 1,027
     - missed

The figure fails a correct design at two periods and passes a design that
misses the target at two others. The 1,024 that release 1.5 signed off with
came from sign-off's simulator at 8.695 ns, where the polls happened to
fall in phase.

The new figure
--------------

``FIGURE dwell_cycles`` is now the largest spacing, in core cycles, between
the ``irq`` rises of the ten pushes of the workload's sustained search. The
testbench's service loop empties the result queue between dwells, so each
push meets an empty queue and raises ``irq``; the bench takes the rise that
falls between each record's read and the read before it, and fails the run
unless all ten records of the window have one. ``irq`` is a ``ctl_clk``
register, so each spacing is good to one core cycle: dwells of a uniform
length N read N when N is even and N + 1 when odd. A single dwell one
cycle long can read 1,024 at one ``ctl_clk`` phase, so every dwell is also
checked exactly by the scheduler monitor (below).

The change is commit e97ea39, in ``run_workload`` alone; no other line of
the testbench changed, and ``tb/directed_cases.svh`` is untouched. Its diff
against the 2.0 testbench::

   diff --git a/tb/reacq_tb.sv b/tb/reacq_tb.sv
   index efd9b35..204a4f6 100644
   --- a/tb/reacq_tb.sv
   +++ b/tb/reacq_tb.sv
   @@ -1450,10 +1450,10 @@ module reacq_tb;
      task automatic run_workload();
        real amplitude [4] = '{0.42, 0.38, 0.45, 0.40};
        bit [31:0] value;
   -    bit [31:0] first_dwells;
   -    bit [31:0] first_cycles;
        bit [31:0] last_dwells;
   -    bit [31:0] last_cycles;
   +    longint search_start;
   +    longint pushes [$];
   +    longint longest;
        real doppler_hz;
    
        doppler_hz = 2300.0;
   @@ -1474,25 +1474,34 @@ module reacq_tb;
        tracker_fast = 1;
        epoch_run = 1;
        epoch_pulse();
   +    search_start = cycle;
        start_search(16'h0004);
    
   -    do begin
   -      core_cycles(30);
   -      axi_read(DWELL_COUNT, first_dwells);
   -    end while (first_dwells == 0 && cycle < 60000);
   -    axi_read(CYCLE_COUNT, first_cycles);
        do begin
          core_cycles(30);
          axi_read(DWELL_COUNT, last_dwells);
        end while (last_dwells < 10 && cycle < 80000);
   -    axi_read(CYCLE_COUNT, last_cycles);
        check(last_dwells >= 10, $sformatf("only %0d dwells completed", last_dwells));
   -    if (last_dwells > first_dwells)
   -      $display("FIGURE dwell_cycles %0d", (last_cycles - first_cycles) / (last_dwells - first_dwells));
    
        finish_search();
        epoch_run = 0;
        check(reports >= 10, $sformatf("%0d result records", reports));
   +
   +    // Every push meets an empty queue, so each record of the window has one irq rise between its read and the
   +    // read before. The figure is the largest spacing of those rises.
   +    foreach (checked[d])
   +      if (d < 10 && push_irq(checked[d]) > search_start && checked[d].start == checked[0].start)
   +        pushes.push_back(push_irq(checked[d]));
   +    check(pushes.size() == 10, $sformatf("%0d of the ten dwells of the window timed by their own irq rise",
   +                                         pushes.size()));
   +    if (pushes.size() == 10) begin
   +      longest = 0;
   +      for (int k = 1; k < 10; k++)
   +        if (pushes[k] - pushes[k - 1] > longest)
   +          longest = pushes[k] - pushes[k - 1];
   +      $display("FIGURE dwell_cycles %0d", longest);
   +    end
   +
        finish_handovers();
        check(handovers.size() == detections_after_epoch(),
              $sformatf("%0d handover records for %0d detections", handovers.size(), detections_after_epoch()));

In copies of the testbench (not kept), the guard failed the run and printed
no figure when the ``irq`` rises were not recorded during the search ("0 of
the ten dwells of the window timed by their own irq rise"), when the service
loop was slowed so that records piled up in the queue (6 of ten) and when
one record's window start was altered (9 of ten).

Runs figure-g140-1 and figure-15-1 (``make dwell-figure dwell-figure-cases``
with and without ``GRADE=g140``) run the workload on each product's shipped
RTL and final netlists, and on two broken copies of the RTL. The short copy
delays each push by a count that falls one cycle a dwell, so that the pushes
come 1,023 cycles apart, because the lane's data path cannot run a dwell of
1,023 cycles (``pushes_short.patch``). Both products read the same figures:

.. list-table::
   :header-rows: 1

   * - design
     - 7.0 ns
     - 7.142 ns
     - 8.0 ns
     - 8.695 ns
     - judged
   * - shipped RTL
     - 1,024
     - 1,024
     - 1,024
     - 1,024
     - goal met, bench passes
   * - final netlists
     - 1,024
     - 1,024
     - 1,024
     - 1,024
     - goal met, bench passes
   * - long copy (1,025 a dwell)
     - 1,026
     - 1,026
     - 1,026
     - 1,026
     - goal missed, as it must
   * - short copy (pushes 1,023 apart)
     - 1,024
     - 1,024
     - 1,024
     - 1,024
     - goal met, as it must
   * - late copy (dwell 6 a cycle late)
     - 1,026
     - 1,024
     - 1,024
     - 1,026
     - recorded only

The late copy's 1,024 at 7.142 and 8.0 ns is the limit of a figure timed by
a ``ctl_clk`` register. The broken copies are judged by the goal, not by an
exact value: the short copy's spacings alternate between 1,022 and 1,024.

Every dwell at full resolution
------------------------------

The scheduler monitor (``tests/dwell/dwell_monitor.sv``) checks in the
scheduler's own cycle count that every dwell after the first ends exactly
1,024 cycles after the one before. ``make dwell-spacing`` runs it at 7.142
and 8.695 ns on each product's RTL, and ``dwell-spacing-cases`` runs it on
a copy in which dwell 6 of the ten starts one cycle late
(``one_dwell_late.patch``) and against an expected spacing of 1,023. In
runs figure-g140-1 and figure-15-1 (and late-4-g140, late-4-15 at all four
periods) it passed on the shipped RTL and failed as it must::

   PASS dwell_spacing: 9 dwells, each 1024 core cycles after the one before
   FAIL dwell_spacing: dwell 6 ended 1025 cycles after the one before, expected 1024
   FAIL dwell_spacing: dwell 2 ended 1024 cycles after the one before, expected 1023

Both products' release lists hold ``dwell-figure``, ``dwell-spacing`` and
their cases; CI runs them at 7.142 ns on the grade's RTL.

Other effects of the change
---------------------------

- The workload no longer reads ``CYCLE_COUNT``. Sign-off's mutant check of
  the grade's top with the new testbench (run mutants-g140-2, ``--only
  mutants``, 244 s) kept 100% and 85% with the same survivors as release
  2.0 (97, 111 and 113), so no mutant was caught by the old figure alone.
- An ERROR bit raised in the last record's interval before its push would
  give ``irq`` a rise that stands in for the push, and the count of ten
  would still hold. The bench's check that no error bit is set after the
  workload fails such a run, so no figure from it is used, but the figure
  itself does not read ``ERROR`` (not injected).
- The figure's line now comes after ``finish_search``. The workload makes
  a few fewer AXI reads, so its activity for power differs slightly.

Sign-off with the new testbench
-------------------------------

The working build of commit 771a54b (the record runs on 9910bce), the
layouts of releases 2.0 and 1.5 unchanged:

.. list-table::
   :header-rows: 1

   * - GDS
     - sha256
   * - grade lane, ``build/g140/spares/reacq_lane/final.gds``
     - 91cc4aef2c51ba68d777f54981383cae01d2be83524c279614a0419df3f8da0c
   * - grade top, ``build/g140/spares/reacq_top/final.gds``
     - 846b4c0509539be65683e0d678ee9e9b19b895033605bc5d415de4df1c2e1c86
   * - 1.5 lane, ``build/spares/reacq_lane/final.gds``
     - 6bd564b6a64ce080b7e4a4324fcbbf43216815c3bb7d351e33cb331391119541
   * - 1.5 top, ``build/metal/reacq_top/final.gds``
     - 6c1619831373476af9e5356d6f6c9160cd681d0f6298f01829186ac36bd7a6d8

Sign-off refuses ``--record`` together with ``--release`` ("CI and releases
compare figures with the record; write it in a run of your own"), so each
configuration first ran ``--only bench,power --record`` (run record-2.1):
``bench_dwell_cycles`` went from 1,027 to 1,024 on both grade
configurations and stayed 1,024 on both 1.5 configurations, and power moved
by 0.001 mW at most. Then each level ran whole with ``--release``, its
drc-only run beside it (runs signoff-2.1-lane-g140, signoff-2.1-top-g140,
signoff-2.1-lane-15, signoff-2.1-top-15)::

   reacq_lane_g140     SIGNOFF PASS reacq_lane_g140: 31 passed; not applicable: rebuilt, levels, faults
                       figures: bench_dwell_cycles=1024 bench_align_cycles=2491 ... setup_slack_ns=0.82439 hold_slack_ns=0.075505
   lane extra rules    PASS  drc          3 of 3 items passed, 662 s
   reacq_top_g140      PASS  goals        8 of 8 items passed, 0 s
                       SIGNOFF PASS reacq_top_g140: 32 passed; not applicable: rebuilt, faults
                       figures: bench_dwell_cycles=1024 bench_align_cycles=2491 ... setup_slack_ns=1.0382 hold_slack_ns=0.10113
   top_g140_chip       PASS  drc          3 of 3 items passed, 1082 s
   reacq_lane_spares   SIGNOFF PASS reacq_lane_spares: 31 passed; not applicable: rebuilt, levels, faults
   lane extra rules    PASS  drc          3 of 3 items passed, 621 s
   reacq_top_metal     SIGNOFF PASS reacq_top_metal: 32 passed; not applicable: rebuilt, faults
                       figures: bench_dwell_cycles=1024 bench_align_cycles=2059 ... setup_slack_ns=1.7467 hold_slack_ns=0.11675
   top_metal_chip      PASS  drc          3 of 3 items passed, 1071 s

Coverage and mutants read as at release 2.0 and 1.5 (tops 98.2/97.5% and
98.1/97.3%, mutants 100/85%; lanes 100/99.7%, mutants 90/80%), with the
same survivors. The ``bench_dwell_cycles`` row left ``signoff/pending``.
Both products' release lists (the own checks, proofs, package, cases and
bad inputs) passed on the same build (runs lists-2.1-g140 and lists-2.1-15,
the grade's without ``base-release``, whose GDS checksums are above).
The lock check compared the locked limits only, since the testbench is out
of the lock while its figure is rewritten; the release run of 2.1 follows
once the project's copy is locked again.

Not run: other seeds than 1 for the figure; the late copy on the netlists;
the release run of 2.1.
