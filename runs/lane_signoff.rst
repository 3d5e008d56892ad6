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
