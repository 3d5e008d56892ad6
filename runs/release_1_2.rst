Release 1.2
===========

Release 1.2 draws the metal fill of both levels to the kit's filler rules
and judges the kit's density rules in the chip's context. The layouts up to
the fill, the RTL and the constraints are those of release 1.1. The records
of that work are ``fill_rules.rst`` and ``chip_context.rst``.

Release run (release-1.2)
-------------------------

``make signoff SIGNOFF_FLAGS=--release RUN=release-1.2`` on a clean clone
of commit 48045bc with the lock beside it and an empty build folder, 20:14:34
to 20:55:54 UTC (41 minutes, exit 0). The checkout was still clean at the
end. The lane's extra-rule drc ran beside the lane's sign-off and the
chip-context drc beside the top's, each in its own folder.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 37 s
   PASS  power        4 of 4 items passed, 394 s
   PASS  ir           2 of 2 items passed, 445 s
   PASS  lvs          12 of 12 items passed, 493 s
   PASS  drc          3 of 3 items passed, 549 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=19.703 period_ns=8.695 setup_slack_ns=1.3815 hold_slack_ns=0.077495 ...
   SIGNOFF PASS reacq_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff 1.6d: reacq_lane (block, ihp-sg13g2); logs in build/signoff/reacq_lane_drc
   PASS  drc          3 of 3 items passed, 690 s
   SIGNOFF PARTIAL reacq_lane (not signed off): 1 passed; not run: ...

   nice signoff run signoff/reacq_top.toml --out build/signoff/reacq_top --release
   PASS  slack        45 of 45 items passed, 42 s
   PASS  power        8 of 8 items passed, 591 s
   PASS  ir           2 of 2 items passed, 814 s
   PASS  lvs          12 of 12 items passed, 884 s
   PASS  drc          3 of 3 items passed, 926 s
           note: black boxes, not checked inside: reacq_lane (passed in build/signoff/reacq_lane/report.json)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... die_area_um2=5.0109e+06 ... power_mw=90.493 period_ns=8.695 setup_slack_ns=1.7467 hold_slack_ns=0.12797 ...
   SIGNOFF PASS reacq_top: 31 passed; not applicable: frozen, rebuilt, faults

   signoff 1.6d: reacq_top_chip (block, ihp-sg13g2); logs in build/signoff/reacq_top_chip
   PASS  drc          3 of 3 items passed, 945 s
           note: black boxes, not checked inside: reacq_lane (passed in build/signoff/reacq_lane/report.json)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   SIGNOFF PARTIAL reacq_top_chip (not signed off): 1 passed; not run: ...

The chip-context run's drc items: the GDS held to the database (wires and
cells), and ``ran 590 KLayout rules, density`` with no marker. Its density
log shows the global minima (AFil.g, M1.j to M4.j) and the window rules
(AFil.g2/g3, M1Fil.h/k to M5Fil.h/k) executed. ``signoff/pending`` holds
nothing at either level. The record check passed at both levels, so the
figures of ``runs/signoff.csv`` stand and were not renewed.

In the same run every project check passed (Gray, clock, clock slew, flat
timing, outline, utilization, TopMetal2 spacing, shift exception, power
windows), the alignment run at five seeds (aligned at cycles 1,911, 2,553,
2,087, 5,833 and 3,457, runs ending by 28,813), the reset, scan and
handover simulations, 134 unit tests, the equivalence of both final
netlists with the RTL, the mutant proofs, ``make fill-timing`` (table in
``fill_rules.rst``, equal to run fill-timing-1.2b) and ``make
density-report`` (equal to run density-1.2). Every bad input failed with its
expected line: 14 ``FAIL`` lines, all from cases (scan list, package, pin
table, fill views, power), and the fill and density cases with their
``ERROR`` lines; the two fill layouts that must fill did so (four pieces in
the 1.84 um gap, none in the 1.6 um gap, eight in the 40 um gap) and gave
the same checksum when filled again.

Package
-------

``make package`` wrote ``build/package/reacq_lane`` (14 files) and
``build/package/reacq_top`` (16 files), version 1.2, run release-1.2,
commit 48045bcd2b2b, clean, sign-off PASS as a release run, no changed
inputs. GDS checksums, equal to those of the working build:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - reacq_lane.gds
     - d50a506f64a2da54...
   * - reacq_top.gds
     - dfe3953076c96717...

What was not run
----------------

The kit's extra rules ran on the lane's GDS only; the top's own fill is not
judged by them (run top-extra-drc-1 showed the whole top does not fit in
the machine's memory with them). Sign-off's timing reads the database,
which holds no fill; the effect of fill is measured by ``make fill-timing``
with fill as grounded wires.
