Lane: first whole sign-off of the routed lane
=============================================

``make finish gds views`` built the lane from synthesis to fill in about
one minute on 8 threads (synthesis, floorplan and placement 10 s, clock
tree 17 s, global route 3 s, detailed route 6 s, ECO 6 s, fill 3 s), the
GDS in 5 s and the three timing views and the LEF in 10 s. ``signoff run
signoff/reacq_lane.toml`` then took 13 minutes, most of it in DRC.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  electrical   19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   OPEN  ir           0 of 1 items passed
   SIGNOFF OPEN reacq_lane (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, power, ir, record

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - standard cells (um2)
   * - placement (estimate)
     - +1.19
     - 0
     -
     -
     -
     - 357,569 (55.6%)
   * - clock tree (estimate)
     - +1.45
     - 0
     - +0.100
     -
     -
     - 369,506 (57.5%)
   * - global route (estimate)
     - +1.37
     - 0
     - +0.100
     - 2 tracks
     -
     - 370,845 (57.7%)
   * - routed, before the ECO
     - +1.38
     - 0
     - +0.059
     -
     - 0
     - 370,845 (57.7%)
   * - sign-off
     - +1.32
     - 0
     - +0.076
     -
     - 0
     - 370,920 (57.7%)

Setup is the functional mode at the slow corner and hold the worst of both
modes at the fast corner. The global route ended with 2 tracks of overflow
on two Metal2 edges of the lane clock region, which the detailed route
resolved. The stage figures are the flow's own (nominal
extraction), the last row is sign-off's (maximum and minimum RC).

Every physical check passed: timing in both modes at the three corners,
clock trees, slew, capacitance and fanout, crossings, equivalence with the
synthesized netlist and with the RTL, routing, antennas, the grid, DRC and
LVS. What stays open rests on the top's bench, in which the lane is tested:
its workload run fails on the RTL, so coverage, mutants and the gate-level
runs fail with it, and power and IR drop have no activity. The IR drop
was therefore estimated on our own (lane IR record), at 3.5%, over the
lane's 2.0%. The run figures are not yet in the sign-off record, since no
whole run has passed.

Final runs
----------

After the routed lane got its denser grid (lane IR record) and the bench was
rebuilt (the reset ports now fall at 0.5 ns, and the lane's concurrent
assertions are disabled in reset), the whole run was made twice. The first,
with ``--record``, wrote ``runs/signoff.csv`` and failed only on the two
open rows that nothing failed under any more (gate simulation and the
record), which were then removed:

::

    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  gatesim      22 of 23 items passed
            fail pending/*: nothing fails under the pending row reacq_lane:gatesim: remove the row
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  record       0 of 1 items passed
            note: 16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL reacq_lane (not signed off): 27 passed; failed: gatesim, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run (open)
     - final run
   * - setup slack, slow, functional (ns)
     - +1.319
     - +1.437
   * - hold slack, fast (ns)
     - +0.076
     - +0.063
   * - lines / branches covered
     - not run
     - 99.3% / 98.1%
   * - mutants caught, all / control
     - not run
     - 90% / 75%
   * - power on the workload (mW)
     - not run
     - 23.3
   * - static IR drop
     - own estimate 3.50% (vectorless, 96 mW)
     - 0.27%
   * - standard-cell area (um2)
     - 370,920
     - 370,822

The sign-off IR figure rests on the workload's 23.3 mW and feeds each rail
over its TopMetal1 pins; our vectorless estimate of 96 mW was four times the
workload's power, so the grid change for it was kept as margin.
