Power before and after clock gating
===================================

Two figures are kept. Sign-off's power check gives the workload figure of
each level, at the typical corner, from its own run of the workload on the
final netlist. The project's power script (``make power``) gives the
workload and the idle window, both levels, from a run of the same testbench
test on the final netlists (seed 1), with each level's nominal extraction
and functional constraints at the typical corner. Idle is the window from
the first falling core edge at which every lane is aligned (all ``dsk_mode``
pins 0, 30,827 ns) to the first at which a lane takes a dwell command
(``cmd_valid``, 161,815 ns); the run ends at 259,911 ns. The lane's figure is
``u_lane0`` of that run, and the top's holds its four lanes. Every pin of
both levels takes its activity from the run (100% annotated).

Release 1.0 (run power-1.0, on the 1.0 final netlists) and release 1.1 (run
power-1.1, on the gated final netlists of the release 1.1 layouts):

.. list-table:: The project's power script, mW
   :header-rows: 1

   * - level, window
     - release 1.0
     - release 1.1
     - change
   * - lane, workload
     - 16.83
     - 15.19
     - -1.64 (-9.7%)
   * - lane, idle
     - 12.53
     - 10.84
     - -1.70 (-13.5%)
   * - top, workload
     - 79.83
     - 69.36
     - -10.47 (-13.1%)
   * - top, idle
     - 62.57
     - 51.88
     - -10.69 (-17.1%)

Our script reads about a quarter less than sign-off at release 1.0 (lane
16.83 against 22.56 mW). Fed with sign-off's own activity it gave 16.64 mW,
so the two runs' activity agrees within about 1%, and the difference is in
how the two timers count a flip-flop's clock pin: about 5.1 uW for a
flip-flop that does not change in sign-off's figure, 2.6 uW in ours, and
about 2.4 uW from the clock pin's energy tables in the typical Liberty. The
clock, logic and SRAM groups agree within about 4%. So the savings in our
script's figures are about half of what sign-off's count of the same change
gives, and sign-off's figure stays the one that the specification's targets
are held to.

The expected saving in the specification (clock gating) was worked out from
the 1.0 power report, the banks of the gated synthesis and the duty of each
gate's enable in a run of the workload on the gated lane netlist: the lane's
720 gated flip-flops are disabled in 92% of their cycles in the workload and
95% in idle. Sign-off's figures after gating are in the release record.
