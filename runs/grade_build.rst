Release 2.0: building the 140 MHz grade
=======================================

The grade is laid out in ``build/g140`` by ``make GRADE=g140``, from the 1.5
RTL with the grade's patch, against ``constraints/g140``. The trial that came
before it is in ``grade_trial.rst``, the deskew cases in
``grade_deskew.rst``. All runs below were made on 2026-12-26 at 8 threads
unless they say otherwise.

Builds
------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - grade-build-1
     - the grade's RTL, leaf clusters of 7, area recovery after the tree
       (``repair_timing -recover_power``, setup margin 0.5 ns)
     - lane +0.574 ns at finish, 365,144 um2 before spares (57.99% with the
       1.4 spare share); top +0.213 ns at finish, its worst path the aiding
       port's select of the satellite SRAM's data through seventeen
       ``buf_1`` repair buffers. Recovery rejected.
   * - grade-build-2
     - no area recovery, synthesis at high effort
     - lane +0.839 ns, 364,012 um2 before spares; top +0.956 ns. The lane's
       spare plan took 35 groups (2.76%) at a spread of 30 um.
   * - grade-build-3
     - lane groups spread over 40 um
     - lane 31 groups, 57.8% with spares, setup +0.748 ns after the
       insertion; the top's plan put groups into the channels, whose cells
       the 1.4 pattern no longer named (the tree's names changed), and its
       insertion failed (one cell beyond reach after the router moved nets).
   * - grade-build-4
     - the channel cells under the grade's names, top groups spread over
       40 um
     - both levels inserted, GDS and views; top 42 groups. Lane sign-off
       g140-lane-signoff-1 passed every check but the goals (read before
       their update) and the record.
   * - (own checks at 4 threads)
     - a check make run at ``THREADS=4`` took the layout stages again at 4
       threads, since the thread count is part of each stage's stamp
     - stopped; grade-build-5 at 8 threads gave back every file with the
       same checksum
   * - grade-build-5
     - the same at 8 threads
     - lane and top final DEF and GDS equal to grade-build-4's
   * - pin compare
     - ``make GRADE=g140 pin-compare`` on grade-build-5
     - lane equal; top 311 differences: the placer spread the north and
       east pins by the netlist
   * - grade-build-6
     - the top's pins placed where the 1.5 LEF has them
       (``flow/g140/reacq_top.pins.tcl``)
     - top +1.053 ns at finish; the spare insertion failed: the router moved
       170 nets, groups again in the channels under new tree names
   * - grade-build-7
     - the lane column (lanes and channels up to the strip) exempt by area
       and closed to spares and decaps
     - groups only in the strip and the west margin, but the router still
       moved 154 nets in round 1 and 185 in round 2
   * - grade-build-8
     - the grade's top insertion lets the router move strip nets
     - top 34 groups (2.81%), 168 nets moved, setup 1.096 ns before and
       1.053 ns after; lane unchanged (its files kept their checksums)

Sign-off and checks
-------------------

.. code-block:: text

   g140-lane-signoff-2 (--record, grade-build-5 lane, unchanged since):
   figures: ... cell_area_um2=3.7183e+05 ... power_mw=23.437 period_ns=7.142 setup_slack_ns=0.82439 hold_slack_ns=0.075505
   SIGNOFF PASS reacq_lane_g140: 30 passed; not applicable: rebuilt, levels, faults, record

   g140-top-signoff-1 (--record, grade-build-8):
   FAIL  goals        7 of 8 items passed, 0 s
           fail bench_dwell_cycles: 1027 (at most 1024)
   figures: ... cell_area_um2=3.6328e+05 ... power_mw=108.19 period_ns=7.142 setup_slack_ns=1.0382 hold_slack_ns=0.10113
   SIGNOFF FAIL reacq_top_g140 (not signed off): 30 passed; failed: goals; not applicable: rebuilt, faults, record

Every other check of the top passed, among them drc, lvs, ir (0.57%),
mutants (survivors 97, 111 and 113: ``aid_write_valid`` never reset, which
the draw now numbers 97, and the two that ``make mutant-proofs`` proves) and
levels on the lane's report. Own checks on the same layouts (run
own-checks-2.0): flat timing (slow +0.752 / +0.234 ns, fast +1.959 /
+0.082 ns), clock (core_clk skew 0.339 ns and insertion 2.188 ns flat at
slow), clock slew (150.2 ps), Gray (0.239 ns spread, 0.770 ns into
core_clk), utilization (57.8% / 56.2%), outline, shift exception, pin
compare (both equal), path classes, spare check (reach 149.1 / 149.8 um),
scan shift (19 chains), four-state reset (at 7.142 ns with a ctl reset of
42.85 ns), handover latency (11 cycles), fill timing (setup +0.564 ns,
hold +0.097 ns), power (lane 17.85 mW, top 81.98 mW, typical, project's
script), equivalence of both final netlists, and the release 1.5 cases on
the grade's RTL and netlists.

The dwell figure
----------------

The locked bench's workload divides the difference of two ``CYCLE_COUNT``
reads by the dwells completed between them, nine here, and it polls
``DWELL_COUNT`` every 30 core cycles plus an AXI read. Its figure therefore
moves with the phase of the polls against the dwells. With the sign-off's
simulator build of the grade's RTL the same run read:

.. list-table::
   :header-rows: 1

   * - period (ns)
     - 7.0
     - 7.142
     - 7.5
     - 8.0
     - 8.695
   * - ``FIGURE dwell_cycles``
     - 1024
     - 1027
     - 1021
     - 1024
     - 1023

Run dwell-spacing-1 (``make GRADE=g140 dwell-spacing``) runs the same
workload at 7.142 ns with a monitor on the scheduler's own counts: every
dwell after the first ends exactly 1,024 core cycles after the one before
(9 dwells), while the bench prints 1,027 in the same run. The monitor fails
when it expects 1,023 (``make dwell-spacing-cases``). The goal stays open in
``signoff/pending``: the bench is locked, and its figure is what the goal
reads.

The bench's precision
---------------------

With the bench at 1 ps, ``test=lanes`` failed at 7.142 and 7.141 ns and
passed at 7.138, 7.140, 7.143, 7.144, 7.146 and 7.150 ns, on the grade's RTL
and on the 1.5 RTL alike (bench-g140-1, bench-15-at-7142)::

   BENCH FAIL [1312904.1 ns, cycle 183829] seek after the last lane left, mark 1 ahead, delay 7: caught after CONTROL.align, missed after the lane left

Its seek sweep fixes a lane at 3.5 core periods, 24.997 ns at 7.142 ns,
whose half is no whole picosecond, so the lane drifts against ``core_clk``
through the sweep and one trial pair sees its mark on different sides of a
core edge. At 10 fs (``GRADE_BENCH_TIMESCALE``) the run passes
(bench-g140-2), and the grade's configurations run the bench at that
precision.

Release 1.5 from the grade's tree
---------------------------------

Run base-release-1: ``make base-release`` on a clean clone of commit
0291b40 (the first with the grade's flow settings), 15:15 to 15:29 UTC::

   PASS base-release: build/spares/reacq_lane/final.gds has the sha256 of release 1.5, 6bd564b6a64ce080...
   PASS base-release: build/metal/reacq_top/final.gds has the sha256 of release 1.5, 6c1619831373476a...
