Release 1.4
===========

Release 1.4 is the 1.3 lane and top with spare cell groups and decaps in
clean fill places (``spares.rst``). The figures behind the specification's
section on spare cells and decoupling are in ``spare_figures.rst``.

Release run (release-1.4)
-------------------------

``make signoff SIGNOFF_FLAGS=--release RUN=release-1.4`` on a clean clone
of commit 0d75915 with the lock beside it and an empty build folder,
06:32:34 to 07:38:55 UTC (66 minutes, exit 0); the checkout was still
clean at the end. The run built both levels' 1.2 databases,
applied both 1.3 ECOs and both 1.4 insertions (the lane's in two rounds, as
in the working build, the top's in one), and ran the sign-off of
``reacq_lane_spares`` and ``reacq_top_spares`` with the release bars, the
lane's extra-rule drc beside the lane's and the chip-context drc of the
1.4 GDS beside the top's.

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 48 s
   PASS  slack        36 of 36 items passed, 49 s
   PASS  frozen       6 of 6 items passed, 94 s
   PASS  gatesim      24 of 24 items passed, 371 s
   PASS  lvs          12 of 12 items passed, 492 s
   PASS  drc          3 of 3 items passed, 688 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=19.714 period_ns=8.695 setup_slack_ns=1.3811 hold_slack_ns=0.077524 ...
   SIGNOFF PASS reacq_lane_spares: 31 passed; not applicable: rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 693 s
   SIGNOFF PARTIAL reacq_lane_spares (not signed off): 1 passed; not run: ...

   PASS  crossings    8 of 8 items passed, 57 s
   PASS  slack        45 of 45 items passed, 60 s
   PASS  frozen       6 of 6 items passed, 108 s
   PASS  gatesim      24 of 24 items passed, 571 s
   PASS  ir           2 of 2 items passed, 961 s
   PASS  lvs          12 of 12 items passed, 1071 s
   PASS  drc          3 of 3 items passed, 1159 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=90.562 period_ns=8.695 setup_slack_ns=1.7467 hold_slack_ns=0.12693 ...
   SIGNOFF PASS reacq_top_spares: 32 passed; not applicable: rebuilt, faults

   PASS  drc          3 of 3 items passed, 1143 s
   SIGNOFF PARTIAL reacq_top_spares_chip (not signed off): 1 passed; not run: ...

The frozen checks' figures: lane 480 cells added, none removed, resized or
moved, 30 nets rerouted; top 608 cells added, none removed, resized or
moved, 38 nets rerouted. ``signoff/pending`` holds only the project's own
rows rdc-points-top and rdc-points-flat, which the release bars accepted.
The record check passed at both levels against the rows of
``reacq_lane_spares`` and ``reacq_top_spares``.

These excerpts are from run release-1.4a, whose sign-off part release-1.4
repeated in its verdicts and figures (lane setup +1.3811 ns, hold
+0.077524 ns, 19.714 mW; top +1.7467 ns, +0.12693 ns, 90.562 mW).

In the same run the project's checks passed (Gray, clock, clock slew, flat
timing, outline, utilization, TopMetal2 spacing, shift exception, power
windows, timing with fill, density), the alignment run at five seeds, the
reset (every spare output known: 480 in the lane, 2,528 in the top with its
lanes), scan (19 chains) and handover simulations on the 1.4 netlists, 134
unit tests, the equivalence of both 1.4 netlists with the patched RTL, the
mutant proofs, every reset-domain case on the patched RTL and the 1.4
netlists, ``make spares-diff`` (lane 14,518 cells added, 30 nets with new
connections, none rerouted without one; top 29,301 and 38), ``make
spare-check`` and ``make base-layers``:

.. code-block:: text

   PASS spare-check: reacq_lane groups 30, spares 480, decaps 14038, share 2.40 %, reach 150.0 um, exempt 0
   PASS spare-check: reacq_top groups 38, spares 608, decaps 28693, share 3.07 %, reach 149.9 um, exempt 663
   PASS base-layers: reacq_lane: NWell 60, Activ 24979, GatPoly 14336, pSD 133, Cont 222542 differ, all inside
        the added cells' boxes or (16558) in their own shapes or the fill split again beside them
   PASS base-layers: reacq_top: NWell 316, Activ 143820, GatPoly 80458, pSD 694, Cont 1342435 differ, ...
   OPEN rdc-points-top: 1 point groups, 0 pair groups, 1 open
   OPEN rdc-points-flat: 1 point groups, 44 pair groups, 1 open
   FIGURE reset_top_unknown_spare_outputs 0
   POWER top workload decap_leakage_uw 61.800
   POWER top workload spare_leakage_uw 0.521

``make rdc-points`` reported the lane clean and the one open point at the
top and flat (the satellite memory's enables), which ``signoff/pending``
lists. Every bad input failed with its expected line, the new ones included
(12 spare-check cases, the moved Activ shape, the compare with no difference
allowed, a spare flip-flop without its clear).

Earlier attempt
---------------

release-1.4a (commit 09f1bbb, 05:16 to 06:30, exit 2): both sign-offs
passed with the release bars and every check, simulation and case passed
but one: the pin table's generated header still named the 1.3 views.

.. code-block:: text

   FAIL: doc/pins.rst differs from the views; run make pin-table

The table was regenerated in 0d75915; only its header line changed. The
same slip happened at release 1.3 (release-1.3b).

Package
-------

``make package`` wrote ``build/package/reacq_lane`` (17 files with the
manifest) and ``build/package/reacq_top`` (19), version 1.4, run
release-1.4, commit 0d759158ecfe663ad9b479995ceab74a1e05c338, clean,
sign-off PASS as a release run, no changed inputs. Besides the files of
1.3 each holds ``<level>.spares.tsv`` (instance, master, place, group, clock
net) and ``<level>.base_layers.txt`` (the digest of each base layer and of
the whole). Checksums, equal to those of the working build:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - reacq_lane.gds
     - 6bd564b6a64ce080...
   * - reacq_top.gds
     - 7aa776c9bcfb27b3...
   * - base-layer digest, lane
     - 8f62ef8a6c0c1314...
   * - base-layer digest, top
     - 59b87aae980e148d...

What was not run
----------------

The kit's extra rules ran on the lane's GDS only, as in release 1.2. The
decap trial and the clock-net listing are not part of ``make signoff``
(``make decap-trial``, ``make spare-clocks``). The paths from a clear pin
through its register into registers without that clear are not timed, and
the pairs across the top's and a lane's core reset chains rest on reading
the RTL, as at 1.3.
