Release 2.0
===========

Release 2.0 is the 140 MHz grade of the block, laid out from the 1.5 RTL
with the grade's patch on the 1.5 outlines, pins and floorplans
(``grade_trial.rst``, ``grade_deskew.rst``, ``grade_build.rst``).

Release run (release-2.0)
-------------------------

``make signoff SIGNOFF_FLAGS=--release RUN=release-2.0`` on a clean clone of
commit 7ddd844 with the lock beside it and an empty build folder,
17:37:51 to 18:44:14 UTC (3,983 s, 66 minutes, exit 2); the checkout was
still clean at the end. The run built the grade's two levels in
``build/g140`` (synthesis, layout, spare insertion, GDS and views), ran the
sign-off of ``reacq_lane_g140`` with its extra-rule drc beside it and then
of ``reacq_top_g140`` with the chip-context drc beside it, all with the
release bars, built release 1.5 in ``build`` from the same commit, and ran
every own check and bad input of the grade.

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 296 s
   PASS  lvs          12 of 12 items passed, 456 s
   PASS  drc          3 of 3 items passed, 674 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=3.7183e+05 ... power_mw=23.437 period_ns=7.142 setup_slack_ns=0.82439 hold_slack_ns=0.075505
   SIGNOFF PASS reacq_lane_g140: 31 passed; not applicable: rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 680 s      (lane, the kit's extra rules)

   PASS  mutants      2 of 2 items passed, 1071 s
   PASS  drc          3 of 3 items passed, 1140 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        7 of 8 items passed, 0 s
           fail bench_dwell_cycles: 1027 (at most 1024) [open: the locked testbench's workload figure ...]
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=3.6328e+05 ... power_mw=108.19 period_ns=7.142 setup_slack_ns=1.0382 hold_slack_ns=0.10113
   SIGNOFF FAIL reacq_top_g140 (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults

   PASS  drc          3 of 3 items passed, 1170 s     (top in the chip's context, density rules)

The lane is signed off. At the top every check passes but the goal of at
most 1,024 core cycles a dwell, which the locked bench's polled figure reads
as 1,027; the row in ``signoff/pending`` names the cause, and the release
bars accept no open row, so the grade's top is not signed off. Every dwell
takes exactly 1,024 core cycles in the same run (``make dwell-spacing``):

.. code-block:: text

   PASS dwell_spacing: 9 dwells, each 1024 core cycles after the one before

Every project check, simulation, proof and bad input of the grade passed in
the same run, among them:

.. code-block:: text

   PASS base-release: build/spares/reacq_lane/final.gds has the sha256 of release 1.5, 6bd564b6a64ce080...
   PASS base-release: build/metal/reacq_top/final.gds has the sha256 of release 1.5, 6c1619831373476a...
   PASS pin-compare: reacq_lane: 112 pins, outline 1303.68 x 763.56, equal
   PASS pin-compare: reacq_top: 380 pins, outline 1338.72 x 3743.04, equal
   PASS setup: func slow: worst slack 0.752 ns, TNS 0.000 ns          (flat)
   PASS hold: func fast: worst slack 0.082 ns, TNS 0.000 ns           (flat)
   PASS utilization: reacq_lane core: 57.8%, target 56.0% within 2.0 points
   PASS utilization: reacq_top strip: 56.2%, target 56.0% within 2.0 points
   PASS scan_reacq_top: 19 chains, 1609 bits shifted through each
   PASS reset_top: no control output, gated clock or clock pin unknown in 2000 core cycles after the resets of 123, 42.85 and 123 ns
   PASS spare-check: reacq_top groups 34, spares 544, decaps 24896, share 2.81 %, reach 149.8 um, exempt 690
   135 passed, 0 failed                                                  (unit benches)
   equivalence of build/g140/spares/reacq_lane/equivalence_final/rtl_final: exit 0 after 13 s
   grade-deskew: top/deskew_control.sv of eco/g140.patch at 72 and 113 equals release 1.5's
   deskew_grade_tb:first_16: fail on the release 1.5 RTL at 7142 ps, as expected
   deskew_grade_tb:first_16: pass on build/g140/grade/src/rtl at 7142 ps, as expected

The Gray, clock, clock-slew, flat timing, fill timing, power, density,
reset-domain listing, path classes, spare clocks, release 1.5 unit and
directed cases on the grade, mutant 96 bench and proof, and every bad input
gave their expected results. ``make package`` wrote version 2.0 of both
levels (lane sign-off PASS, top sign-off FAIL in its manifest, commit
7ddd844, release run). Coverage: lane 100% / 99.7%, top 98.2% / 97.5%;
mutants: lane 90% / 80%, top 100% / 85%, the survivors the same mutants as
at 1.5 (top 97 is the former 96).

Both GDS of the grade equal the working build's (lane 91cc4aef...,
top 846b4c05...), so the README's figures, which came from the working
build, are this run's.

The first lines of the log (an ``rtl`` error of the lane and ``Error 143``
of ``signoff-lane``) were written by the sign-off process of an earlier
attempt, stopped at 17:37 when this run started on the same log file.

Earlier attempts
----------------

Four attempts were stopped before their sign-off ended, each on a fault of
the build's make rules that a dry run then showed: release-2.0a (9ac6b57)
and release-2.0b (54e76ef), because the grade's package took the 1.5 metal
change's checks and release 1.5's make took the grade's flow settings
through the environment; release-2.0c (33e5370), because the grade's
sign-off targets built the 1.3 and 1.5 references; release-2.0d (b39b258),
stopped 12 minutes in when three bad-input targets were found to fail in the
grade's working build (the cases were made to serve both products, run
cases-2.0).
