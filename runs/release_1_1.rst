Release 1.1
===========

Release 1.1 adds clock gating, puts the top inside its outline with a wider
corridor and planned repeaters, fills both levels' GDS and has the top's
sign-off judge the kit's density rules. The records of that work are
``clock_gating.rst``, ``top_corridor.rst``, ``fill_density.rst``,
``views_latency.rst``, ``power.rst`` and ``top_extra_drc.rst``.

Sign-off with a new record
--------------------------

The figures moved, so both levels were first signed off with ``--record``
on the working build (runs lane-signoff-1.1 and top-signoff-1.1), which
renewed ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS reacq_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  slack        45 of 45 items passed, 101 s
   PASS  power        8 of 8 items passed, 378 s
           note: each reacq_lane counts with the 19.7 mW of its own run
   PASS  ir           2 of 2 items passed, 1022 s
   PASS  lvs          12 of 12 items passed, 1125 s
   FAIL  drc          3 of 12 items passed, 2971 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' [open: ...]
           fail rule/M2.j ... M4.j, M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h [open: ...]
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL reacq_top (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record

Every check of the top but drc passed, and drc failed on density rules
alone. Eight of them had been listed as open from run fill-density-1. The
global Activ minimum, which the release 1.0 layout had met by 0.05 points,
came out at 34.91% and was listed as open with the others. Figures of these
two runs:

.. list-table::
   :header-rows: 1

   * - figure
     - lane, release 1.0
     - lane, 1.1
     - top, release 1.0
     - top, 1.1
   * - setup slack (slow) / hold slack (fast)
     - +1.692 / +0.068 ns
     - +1.382 / +0.077 ns
     - +1.946 / +0.129 ns
     - +1.747 / +0.128 ns
   * - power, workload, typical
     - 22.56 mW
     - 19.70 mW
     - 108.9 mW
     - 90.49 mW
   * - IR drop
     - 0.27%
     - 0.22%
     - 0.43%
     - 0.39%
   * - die area
     - 995,438 um2
     - 995,438 um2
     - 5,045,181 um2
     - 5,010,883 um2
   * - synthesized cells
     - 17,916
     - 16,545
     - 17,733
     - 14,629
   * - wire length
     - 860,760 um
     - 824,591 um
     - 1,800,280 um
     - 1,515,520 um
   * - clock-pin slew at typical
     -
     - 74.8 ps
     -
     - 65.1 ps

The lane's setup slack fell by 0.31 ns with the gated netlist and the new
straps; it was not traced to one cause.

Clock gates on the final layouts
--------------------------------

Sign-off's slack check times every gate's enable with the rest (for example
``setup/func/typ``: 2.848 ns, ``aid_valid`` to ``u_aiding/clockgate$_1/GATE``),
and passed at every corner in both modes. ``make gating-report`` gives the
worst clock-gating checks alone, on the flow's extraction of the final
layouts in functional mode (the lane's nominal extraction serves its three
corners):

.. list-table::
   :header-rows: 1

   * - level, corner
     - gates
     - worst gating setup
     - worst gating hold
   * - lane, slow
     - 104
     - +1.617 ns
     - +0.744 ns
   * - lane, typical
     - 104
     - +4.134 ns
     - +0.441 ns
   * - lane, fast
     - 104
     - +5.617 ns
     - +0.274 ns
   * - top, slow
     - 236
     - +2.047 ns
     - +0.625 ns
   * - top, typical
     - 236
     - +2.857 ns
     - +0.364 ns
   * - top, fast
     - 236
     - +3.303 ns
     - +0.222 ns

On the gated final netlists the scan shift simulation shifted 1,606 bits
through each of the 19 chains, and the four-state reset simulation found no
control output, gated clock or flip-flop clock pin unknown after reset, on
the lane alone and in the top. Equivalence of the RTL with both levels'
final netlists ended at exit 0 (lane 19 s; top through its synthesized
netlist, 8 s and 1 s). With ``CLOCK_GATING=0`` synthesis of the top's RTL,
whose handover comments were corrected, gives a netlist byte for byte equal
to release 1.0's.

Release run (run release-1.1)
-----------------------------

``make signoff SIGNOFF_FLAGS=--release RUN=release-1.1`` ran on a clean
checkout with an empty build folder from 16:02:45 to 17:19:46 UTC, 77
minutes, and ended with make's status 2. The checkout started at commit
2d4b5cb. The record of the lane (915a8f6) and that of the top with the ninth
density row (a514b59) were pulled into it while synthesis and the lane's
layout ran, before each level's sign-off began, so each level was judged
against the renewed record. These commits change ``runs/signoff.csv`` and
``signoff/pending`` alone. The checkout was clean at the end, and the GDS
checksums of both levels (lane a41743f1..., top df07f425...) equal those of
the working build on which the record was made.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 450 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS reacq_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 675 s          (make signoff-lane-drc, extra rules)

   FAIL  drc          3 of 12 items passed, 2820 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' ... [open: ...]
           fail rule/M1.j ... M4.j, M2Fil.h (27), M3Fil.h (27), M4Fil.h (5), M5Fil.h (2) [open: ...]
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL reacq_top (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

The lane is signed off with the release bars. The top passed every check
but drc, and drc failed on the nine density rules listed as open and on
nothing else. A release allows nothing open, so the top is not signed off at
release 1.1.

The rest of ``make signoff`` passed: the project's checks (flat clocks at
both corners, clock slew, flat timing, Gray buses, utilization, shift
exception, TopMetal2 spacing, outline), the simulations (four-state reset on
the RTL and on the gated final netlists, scan shift through 19 chains,
handover latency 11 cycles, alignment at five seeds), 134 unit-test runs,
equivalence of both final netlists (exit 0), the mutant proofs, the power
windows (lane 15.19 / 10.84 mW, top 69.36 / 51.88 mW, workload / idle), the
fill estimate (-0.095 ns), the package and every bad input but one. The
pin-table case that moves ``ho_ready`` by one track edited the line of the
release 1.0 table, changed nothing in the 1.1 table and stopped as "changes
nothing". The case now moves the pin's 1.1 position and fails the check as
it should; it was run in the working build, not again in a clean checkout.

.. code-block:: text

   [reacq_top manifest]
   version = "1.1"
   run = "release-1.1"
   commit = "a514b594c1f9b81f2a73e6436a8a97162c8360c7"
   clean = true
   verdict = "FAIL"
   release = true
