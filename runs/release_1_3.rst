Release 1.3
===========

Release 1.3 is the routed 1.2 lane and top after the reset ECO
(``reset_eco.rst``). The records of that work are ``reset_eco.rst``,
``rdc_points.rst`` and ``rdc_cases.rst``.

Release run (release-1.3)
-------------------------

``make signoff SIGNOFF_FLAGS=--release RUN=release-1.3`` on a clean clone
of commit 787d50d with the lock beside it and an empty build folder,
01:17:06 to 02:07:57 UTC (51 minutes, exit 0); the checkout was still clean
at the end. The run built both levels'
1.2 databases, applied both ECOs, and ran the sign-off of
``reacq_lane_eco`` and ``reacq_top_eco`` with the release bars, the lane's
extra-rule drc beside the lane's and the chip-context drc of the ECO's GDS
beside the top's.

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 38 s
   PASS  slack        36 of 36 items passed, 40 s
   PASS  frozen       5 of 5 items passed, 80 s
   PASS  gatesim      24 of 24 items passed, 315 s
   PASS  drc          3 of 3 items passed, 481 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=19.703 period_ns=8.695 setup_slack_ns=1.3815 hold_slack_ns=0.077495 ...
   SIGNOFF PASS reacq_lane_eco: 31 passed; not applicable: rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 623 s
   SIGNOFF PARTIAL reacq_lane_eco (not signed off): 1 passed; not run: ...

   PASS  electrical   19 of 19 items passed, 48 s
   PASS  slack        45 of 45 items passed, 49 s
   PASS  crossings    8 of 8 items passed, 52 s
   PASS  frozen       5 of 5 items passed, 98 s
   PASS  gatesim      24 of 24 items passed, 589 s
   PASS  drc          3 of 3 items passed, 1073 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=90.495 period_ns=8.695 setup_slack_ns=1.7467 hold_slack_ns=0.12652 ...
   SIGNOFF PASS reacq_top_eco: 32 passed; not applicable: rebuilt, faults

   PASS  drc          3 of 3 items passed, 1089 s
   SIGNOFF PARTIAL reacq_top_eco_chip (not signed off): 1 passed; not run: ...

These excerpts are from run release-1.3b, whose sign-off part release-1.3
repeated line for line in its verdicts and figures. The frozen checks' figures: lane 0 cells added,
removed, resized or moved and 4 nets rerouted; top 11 cells added, none
removed, resized or moved, 57 nets rerouted. ``signoff/pending`` holds only
the project's own rows rdc-points-top and rdc-points-flat, which the release
bars accepted. The record check passed at both levels against the rows of
``reacq_lane_eco`` and ``reacq_top_eco``.

In the same run the project's checks passed (Gray, clock, clock slew, flat
timing, outline, utilization, TopMetal2 spacing, shift exception, power
windows, timing with fill), the alignment run at five seeds, the reset,
scan and handover simulations on the patched RTL and the ECO netlists, 134
unit tests on the patched RTL, the equivalence of both ECO netlists with the
patched RTL, the mutant proofs, ``make eco-diff``, and every reset-domain
case (top write, command and core, lane pointer step and stopped clock) on
the patched RTL and the ECO netlists, each failing on the 1.2 RTL.
``make rdc-points`` reported the lane clean and one open point at the top
and flat (the satellite memory's enables), which ``signoff/pending`` lists.
Every bad input failed with its expected line.

Earlier attempts
----------------

release-1.3a (commit 7239a1e, 00:08): the lane's sign-off found no
``files.synth``, since in a clean build nothing asked for the patched RTL's
synthesis before it (``ERROR size``, ``equiv``, ``gatesim``: "there is no
file build/eco/reacq_lane/synth.v"). Stopped; ``make signoff`` now builds
both synthesized netlists first.

release-1.3b (commit 5d8e8f1, 00:21 to 01:11, exit 2): both sign-offs
passed with the release bars and every check, simulation and case passed,
but two bad inputs and a document check failed on paths that the ECO moved.
The pin table's generated header still named the 1.2 views, and the
package's bad input edited the digest of the 1.2 final DEF, which the
release no longer reads, so packaging passed it:

.. code-block:: text

   tests/cases/package/layout_changed.sed: packaging passed a bad report
   FAIL: doc/pins.rst differs from the views; run make pin-table

Both were mended in 787d50d; the table itself did not change.

Package
-------

``make package`` wrote ``build/package/reacq_lane`` (15 files with the
manifest) and ``build/package/reacq_top`` (17), version 1.3, run release-1.3,
commit 787d50d1985722b7077be6daa9ff8ca923e0d0fc, clean, sign-off PASS as a
release run, no changed inputs. GDS checksums, equal to those of the working
build:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - reacq_lane.gds
     - 54d4892fcd15d20a...
   * - reacq_top.gds
     - 6322e1a3371d7671...

What was not run
----------------

The kit's extra rules ran on the lane's GDS only, as in release 1.2. The
paths from a clear pin through its register into registers without that
clear are not timed (``rdc_points.rst``). The pairs across the top's and a
lane's core reset chains rest on reading the RTL.
