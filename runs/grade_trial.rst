Release 2.0: the trial at 140 MHz
=================================

The trial is the 1.5 RTL (the 1.2 RTL with the reset and metal patches, no
grade patch) synthesized against the grade's constraints and laid out on the
1.5 floorplans with the same pins, each level through its finished database
(run grade-trial-1, ``make GRADE=g140 GRADE_PATCH= BUILD=build/g140_trial
finish top-finish``, 2026-12-26 at about 14:30 UTC, 8 threads). We took the
worst setup path of every endpoint at the slow corner in functional mode,
with scan flip-flops, clock gates, 5% OCV and the grade's uncertainty, and
put each in one class (``make path-classes``, ``scripts/path_classes.tcl``),
for the lane alone, the top alone with the lane as its timing view, and both
levels flat. The before column is release 1.5 at 115 MHz, read the same way
from its final layouts and constraints (run path-classes-1.5).

Nothing fails. At 140 MHz no endpoint of any class lies below zero or within
5% of the period (0.357 ns), so no class needs fix area.

.. list-table:: Worst setup slack by class, ns (flat unless named)
   :header-rows: 1

   * - class
     - 1.5, 115 MHz
     - trial, 140 MHz
     - endpoints
     - failing
   * - register to register, every unit
     - +1.314
     - +0.747
     - 29,879
     - 0
   * - SRAM read
     - +1.917
     - +1.074
     - 560
     - 0
   * - SRAM write
     - +2.678
     - +2.950
     - 852
     - 0
   * - lane boundary
     - +4.531
     - +2.993
     - 356
     - 0
   * - lane boundary, lane alone
     - +1.574
     - +1.259
     - 99
     - 0
   * - port
     - +2.036
     - +1.199
     - 373
     - 0
   * - clock gate enable
     - +1.496
     - +1.054
     - 643
     - 0
   * - ``ctl_clk`` and ``core_clk``
     - +3.828
     - +2.630
     - 304
     - 0
   * - lane clock crossing (5.714 ns bound)
     - +2.341
     - +1.077
     - 268
     - 0
   * - reset ports and recovery
     - +3.090
     - +2.415
     - 2,476
     - 0

.. list-table:: The two arithmetic paths named in the specification
   :header-rows: 1

   * - path
     - 1.5 slack, stages, data
     - trial slack, stages, data
   * - ``u_wipeoff`` ``step_1`` to ``word_phase[31]``
     - +1.522 ns, 46, 6.533 ns
     - +0.955 ns, 37, 5.562 ns
   * - ``u_handover`` ``product_carry`` to ``carrier[31]``
     - +1.796 ns, 38, 6.235 ns
     - +1.458 ns, 27, 5.026 ns

Synthesis against 7.142 ns builds both adders shorter, so the two classes
that the specification expected to fail close at synthesis, with no change
of the RTL. The 55 and 41 stages quoted for 1.5 came from the closure runs'
worst-path record, which counts the endpoint pin and was taken on earlier
layouts; these layouts measure 46 and 38.

What the trial did cost is area. The lane's synthesis grew by 1,745 um2 and
its finished layout by 3,350 um2 over 1.5 (365,957 against about
362,600 um2 before spares, 56.9% by the project's check), mostly faster
adders in synthesis and flip-flops and buffers upsized by repair. With the
1.4 share of spare cells it would come to 58.1%, above the 58.0% that the
target allows. The fix (run grade-build-2) is synthesis at high effort,
599,067 um2 with the macros against 602,336 at medium and 600,591 for 1.5.

Rejected on the way: area recovery after the tree (``repair_timing
-recover_power``, run grade-build-1) saved 1,227 um2 in the lane at a
setup margin of 0.5 ns, but the routing stages gave most of it back, and at
the top it left the aiding port's select of the satellite SRAM's data on a
chain of seventeen ``buf_1`` repair buffers, +0.213 ns against +1.098 ns
without it. It is not in the flow.

Not covered by the trial: hold, the fast corner, shift mode and timing with
fill. Each endpoint keeps only its worst path, so a class can hide behind a
worse one at the same endpoint.
