Release 1.5
===========

Release 1.5 is the 1.4 lane and the 1.4 top after a change of the top's
metal layers that fixes the scheduler's hang and the result read
(``metal_eco.rst``). The cause of the IR figure that rose at 1.4 is in
``ir_rise.rst``.

Release run (release-1.5)
-------------------------

``make signoff SIGNOFF_FLAGS=--release RUN=release-1.5`` on a clean clone of
commit dbd220f with the lock beside it and an empty build folder,
11:55:02 to 13:18:54 UTC (83 minutes, exit 0); the checkout was still clean at
the end. The run built both levels' 1.2 databases, applied both 1.3
ECOs, both 1.4 insertions and the 1.5 metal change of the top, and ran the
sign-off of ``reacq_lane_spares`` and ``reacq_top_metal`` with the release
bars, the lane's extra-rule drc beside the lane's and the chip-context drc
of the 1.5 GDS beside the top's.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 35 s
   PASS  frozen       6 of 6 items passed, 74 s
   PASS  gatesim      24 of 24 items passed, 388 s
   PASS  lvs          12 of 12 items passed, 460 s
   PASS  drc          3 of 3 items passed, 670 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=19.714 period_ns=8.695 setup_slack_ns=1.3811 hold_slack_ns=0.077524 ...
   SIGNOFF PASS reacq_lane_spares: 31 passed; not applicable: rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 671 s
   SIGNOFF PARTIAL reacq_lane_spares (not signed off): 1 passed; not run: ...

   PASS  crossings    8 of 8 items passed, 56 s
   PASS  slack        45 of 45 items passed, 68 s
   PASS  frozen       15 of 15 items passed, 126 s
   PASS  gatesim      24 of 24 items passed, 430 s
   PASS  ir           2 of 2 items passed, 1030 s
   PASS  lvs          12 of 12 items passed, 1171 s
   PASS  drc          3 of 3 items passed, 1277 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=90.576 period_ns=8.695 setup_slack_ns=1.7467 hold_slack_ns=0.11675 ...
   SIGNOFF PASS reacq_top_metal: 32 passed; not applicable: rebuilt, faults

   PASS  drc          3 of 3 items passed, 1299 s
   SIGNOFF PARTIAL reacq_top_metal_chip (not signed off): 1 passed; not run: ...

   PASS metal-eco compare: 18 nets changed, all in the change list; cells and supply wiring unchanged
   PASS gds-compare: reacq_top: no difference on 27 layers (base, held), 44 s
   PASS gds-compare: reacq_lane: build/spares/reacq_lane/final.gds has the sha256 of release 1.4, 6bd564b6...
   PASS spare-check: reacq_top groups 38, spares 608, decaps 28693, share 3.07 %, reach 149.9 um, exempt 663, used 6, reach of the unused 149.9 um
   directed_top_tb:align: pass on build/metal/reacq_top/final.v, as expected
   worst setup, func slow: slack +1.314 ns, core_clk to core_clk
   worst hold, func fast: slack +0.080 ns, core_clk to core_clk

The frozen check of the top holds placement, base layers, pins, pin order,
outline, clock tree (``spare_g07_flop_a`` excepted) and the eight layers
from Via3 up with no change; its goals: no cell added, removed, moved or
resized, 18 nets rerouted. ``signoff/pending`` holds only the project's
own rows rdc-points-top and rdc-points-flat, which the release bars
accepted. The record check passed at both levels against the rows of
``reacq_lane_spares`` and ``reacq_top_metal``.

Every project check, simulation, case and bad input of ``make signoff``
gave its expected result in the same run: the metal change's compare (18
nets, all in the change list), the GDS compare (no difference on 27 layers
at the top and 8 in the lane, the lane's GDS and the 1.4 top's GDS with the
checksums of release 1.4), the spare checks (6 used at the top, reach of the
unused 149.9 um), the release 1.5 unit and directed cases (pass on 1.5,
fail on 1.4), equivalence, scan shift of every chain, the four-state reset
simulation with 2,528 spare outputs read, the reset-domain listing (one
open point, as at 1.3), Gray, clock, flat timing, fill timing, density,
power, and every bad input. ``make package`` wrote version 1.5; the top's
manifest gives ``version = "1.5"``, ``run = "release-1.5"``, commit
dbd220f, ``clean = true``, sign-off verdict PASS with the release bars, and
lists ``reacq_top.metal_changes.tsv``, ``reacq_top.spares_used.tsv``,
``reacq_top.metal_nets.txt`` and ``reacq_top.gds_compare.txt`` beside the
GDS, views, netlist, SPEF and constraints.

GDS checksums
-------------

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``reacq_lane`` GDS (the 1.4 file)
     - 6bd564b6a64ce080...
   * - ``reacq_top`` GDS, 1.5
     - 6c1619831373476a... (equal to the working build's)

Earlier attempts
----------------

release-1.5a: the same command on a clean clone of commit 0a0abda, 10:18
to 11:41 UTC (82 minutes, exit 0), gave the same verdicts:
``reacq_lane_spares`` SIGNOFF PASS (31 checks), ``reacq_top_metal``
SIGNOFF PASS (32), both drc-only runs pass, every own check and case as
expected. Its top GDS (d3979833...) differed from the working build's
(dda4d3d6...). The DEFs differed in one wire: the joint that the splice
draws between the branch of ``_01159_`` and its kept wiring had two
candidates of 1.92 um, and the choice followed the order of a set of
points, which changes from one Python run to the next. Both lie inside
metal already drawn, so the drawn union is the same, and the GDS compare
of the two finds no difference. The splice now takes the points in order
(commit 2c56bcd). With equal DEFs the filled GDS still differed, since the
held-fill step wrote the GDS with timestamps; it now writes none (commit
5db8fc7).

release-1.5b: the same command on a clean clone of commit 2c56bcd, started
at 11:48 UTC and stopped after 7 minutes, in the lane's 1.2 stages, when the
timestamps were found.
