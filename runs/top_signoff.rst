Top sign-off
============

The whole sign-off command was run on the finished top, built from the RTL
with the routed lane's views (LEF, slow, typical and fast Liberty) and its
GDS, the lane's own whole run standing as that run's report. Partial runs
came first, on the same layout or the one before the ECO fix.

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - result
   * - partial 1
     - timing, placement, macros, grid, routing, antenna
     - all passed but electrical: ``test_mode`` slew 2.665 ns against 2.507
       ns at six pins (``runs/top_route.rst``)
   * - partial 2, after the ECO fix
     - electrical, slack, clocks, routing, antenna
     - all passed; setup slack 2.255 ns, hold slack 0.109 ns
   * - partial 3
     - logic
     - structure failed on four unread AXI address bits, crossings on five
       unlisted crossings, equiv on the scan that layout adds
   * - partial 4, with the entries below
     - logic
     - all passed; ``rtl`` rests on random cycles for one point
       (``u_handover.product_sum[31]``)
   * - whole
     - all
     - see below

Entries added to the top's sign-off configuration after partial 3:

- ``[[inserted]]`` for the scan ports and ``scan_en`` held low, since the
  scan flip-flops and the top's own chains come in after synthesis.
- ``[[allow]]`` for ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]``, which the
  word-wide register decode never reads.
- ``[[crossing]]`` entries for the two reset synchronizers of
  ``clock_reset``, for the reset ports into the lanes (released by the
  lanes' own synchronizers, which the lane's run checks) and for
  ``scan_in`` into the lanes (read only in shift mode).

Whole run
---------

The whole run took 84 minutes, most of it in the kit's DRC deck with its
extra rules. Verdict: SIGNOFF FAIL, 20 checks passed.

::

    PASS  placement, grid, antenna, parasitics, crossings, slack, electrical,
          corners, equiv, design, clocks, constrained, exceptions, sdc,
          macros, routing, rtl, structure, size, lock
          setup_slack_ns=2.2549 hold_slack_ns=0.10944
    FAIL  bench        run/test=workload: BENCH FAIL [267007.3 ns, cycle 30705]
    FAIL  gatesim      peak_detect.sv:51: Assertion failed in
                       reacq_tb.dut.u_u_lane1.u_peak
    ERROR coverage, mutants, power, ir   the workload fails
    ERROR lvs          inside/reacq_lane: nothing shows that this macro is clean
    ERROR drc          run: klayout exited with -9 (extra4)
    FAIL  levels       reacq_lane: no run of its own has judged this GDS
    ERROR goals        bench_dwell_cycles not measured
    ERROR record       runs/signoff.csv has no row for reacq_top

The bench fails its workload run on the RTL, so coverage, mutants, gate
simulation, power, the IR drop and the dwell goal could not be judged. These
wait for the bench.

The lane's inside was not taken as clean, and no lane run was found for
levels, because the lane's own run writes its report to a folder that the
top's run does not search. With the lane's ``[[macro]]`` entry given
``report`` (that run's ``report.json``), a partial run of lvs and levels
passed lvs and left levels open, since the lane's own run is open.

The DRC deck found nothing in the front-end and well rules. Its back-end
part reported 4,096 markers, all of the rule ``metal1_pin_Offgrid`` and all
inside the kit's SRAMs, in their own ``RM_IHPSG13_1P_BLDRV`` cells, which the
top's run reaches through the lane's GDS and does not take as black boxes.
The lane's own run treats them as black boxes and passed drc. One part of the
extra rules was killed for memory (about 13 GB beside other runs).

Rebuild on the current lane and RTL
-----------------------------------

While the whole run went on, the lane was routed again with denser Metal4
and wider Metal5 straps, and the RTL of the handover and the register file
changed. The top was built again from both (1.5 minutes on 4 threads). A
partial run of timing, placement, macros, grid, routing, antenna and logic
first failed two items:

::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_lane3/cmd_beat[0]
        2.594 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
        max_length4845/X 310 fF (at most 300)

Both nets were within their limits by the flow's own extraction, which reads
12% less capacitance than sign-off at the slow corner, and the first is a
lane wire that the ECO stage did not touch. The ECO stage now lets repair
buffer the lane wires too and keeps 10% of slew and 15% of load in hand.
The next partial run passed all 18 checks that it ran (setup slack 2.397
ns, hold slack 0.113 ns), and the project's own clock, flat timing,
utilization and TopMetal2 checks passed on that layout. No whole run has
been made of it.

Checks of our own on the first layout
-------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock trees, flat, both corners
     - passed; ``core_clk`` 2.297 ns insertion and 0.444 ns skew at the slow
       corner, lane pins matched within 0.130 ns
   * - clock slew, flat
     - not judged: the constraints set no clock-path slew limit; largest
       register-tree slew 183 ps (slow, ``core_clk``), 262 ps on the shift
       tree
   * - flat timing, both modes and corners
     - failed first in shift mode (hold -0.538 ns slow, -0.106 ns fast, at
       the lanes' read pointer synchronizers), passed with the flat shift
       exceptions; worst hold 0.031 ns (shift, fast)
   * - strip utilization
     - 55.4% against 56% within 2 points
   * - TopMetal2 spacing
     - passed; 94 shapes, none wider than 5 um
   * - the kit's antenna deck without diode credit
     - no marker on the top's GDS

Not run: the static IR drop at sign-off (it needs the workload). Our own
vectorless estimate gives 0.24% on VDD and 0.20% on VSS at 417 mW, with an
assumed 96 mW a lane.

Final run
---------

The lane's open rows were closed by its own final run (SIGNOFF PASS, lane
record), the bench was rebuilt (resets fall at 0.5 ns, two more runs for the
mutants that had survived), and the top's GDS is now streamed again only
when its DEF changes, so the lane's report and the top's GDS name the same
lane GDS. The whole run of the top, with ``--record``:

::

    PASS  bench        20 of 20 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  power        8 of 8 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: black boxes, not checked inside: reacq_lane (passed in build/signoff/reacq_lane/report.json)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  levels       1 of 1 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS reacq_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The 4,096 off-grid markers of the earlier run were inside the kit's SRAMs,
reached through a lane whose own run was not yet a pass; with the lane's
report a pass, the lane is a black box at the top and its inside is judged
by its own run, where the extra rules ran and passed.

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-1
     - top-signoff-2
   * - setup / hold slack (ns)
     - +2.397 / +0.113
     - +2.397 / +0.113
   * - coverage, lines / branches
     - not run
     - 97.9% / 96.9%
   * - mutants, all / control
     - not run
     - 93% / 90%
   * - power on the workload (mW)
     - not run
     - 116.1
   * - static IR drop
     - own estimate 0.24%
     - 0.16%
   * - cells of both levels
     -
     - 84,690

Release run
-----------

``make signoff`` in a clean checkout of commit 737285f rebuilt both levels
from the RTL to GDS and views in a few minutes, then ran the sign-off
command on the lane and on the top and the project's own checks and
simulations, in 29 minutes on 8 threads in all:

::

    SIGNOFF PASS reacq_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS reacq_top: 31 passed; not applicable: frozen, rebuilt, faults
    GRAY CHECK PASSED
    FLAT TIMING CHECK PASSED
    UTILIZATION CHECK PASSED
    TM2 SPACING CHECK PASSED
    PASS scan_reacq_top: 19 chains, 1574 bits shifted through each
    125 passed, 0 failed

The top's record check passed against ``runs/signoff.csv`` this time, since
the earlier run had written the top's figures.
