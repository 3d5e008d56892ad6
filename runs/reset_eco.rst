Reset ECO of release 1.3
========================

Release 1.3 removes the reset-domain crossing points of release 1.2 by a
functional ECO on the routed 1.2 databases of both levels. The RTL change is
``eco/rdc.patch``, the layout change is ``flow/eco/``, and the sign-off
configurations are ``signoff/reacq_lane_eco.toml`` and
``signoff/reacq_top_eco.toml``. The point list is in ``rdc_points.rst``.

The fix
-------

Moving only the load strobes, or any set smaller than a domain, leaves points
behind it (design review entry 21): in 1.2 every register of a domain with a
clear is a source, and 540 of the 718 point groups of the flat netlist run
inside the core domain, from cleared control registers into data registers,
clock-gate enables and memory enables. We therefore moved every domain
whole. Each reset synchronizer now samples its port through its two stages,
which have no clear, and its output clears the domain. The clear and the
release come from one chain in each domain of each partition (entry 22), and
no reset changes a register between two edges of its clock.

Three things of 1.2 must still happen at once, and a gate at the port or pin
does them from the raw reset port while the logic behind reads its own
registers:

- the AXI readies are low from the fall of ``ctl_rst_n`` and ``aid_ready``
  and ``ho_ready`` from the fall of ``core_rst_n``, which the locked
  testbench checks at every core edge;
- the satellite store's memory takes no write from the fall of
  ``core_rst_n``, since the locked testbench's corners run requires a core
  reset 2 ns after an aiding handshake to lose that message's write
  (eco-lane-bench-1 below);
- ``irq`` and ``ho_valid`` are low in reset, since the first edges before
  the reset acts would otherwise show the state of power-up at the port
  (eco-lane-signoff-1 and 2 below).

The register file's five command registers take the ctl clear, so that a
transfer whose last edge is the clear's edge leaves no command for the core.
The memory gate is the one point that stands open (``rdc_points.rst``).

The ECO
-------

``flow/eco/lane.tcl`` and ``flow/eco/top.tcl`` read each level's finish
database (routed 1.2, fill cells in), edit it by odb calls written from the
patch, reroute the touched nets incrementally (global route
``-start_incremental``, their wires destroyed, ``-end_incremental``,
detailed route) and check every path through a touched net. Each new gate
takes the place of the nearest fill cell that is wide enough, next to the
driver of the net it gates; fill cells close the rest of the gap. The edits
check what they replace: a chain's D pin must hold a tie-high net and its
clear a reset port's net, and a command register's new clear must come from
the ctl chain's multiplexer through buffers.

.. list-table::
   :header-rows: 1

   * - level
     - edits
     - cells added (fill aside)
     - nets reconnected / moved by the router
     - worst touched path
   * - lane
     - two chains: D to the port, both clears to the tie-high net
     - 0
     - 4 / 0
     - +6.095 ns (the port's max delay; the reset ports have no hold check)
   * - top
     - two chains; five command registers cleared; ten AND gates (five
       readies, ``irq``, ``ho_valid``, three satellite memory enables) and
       a buffer for the six gates on ``core_rst_n``
     - 11
     - 32 / 25
     - +0.149 ns (hold)

Figures from ``make eco-diff`` against each finish DEF, which agree with the
sign-off's frozen check. Placement, pins, pin order, outline and clock trees
are unchanged at both levels (frozen check, runs eco-lane-signoff-2 and
eco-top-logic-1). Each ECO session takes seconds on 8 threads. The lane's
1.2 GDS, streamed and filled from the same tree's 1.2 finish DEF, still has
its release checksum d50a506f, and the top's 1.2 GDS, merged with it, dfe39530.

Runs
----

eco-lane-1 and eco-top-1 (22:11 to 22:24, by hand) ran the two scripts
first. The top's first attempt stopped on a Tcl error in the placement of
the new gates, and its second placed five gates; the later rounds added the
satellite, ``ho_valid`` and ``irq`` gates.

eco-top-logic-1 (``--only equiv,rtl,structure,crossings,frozen``): every
check passed but frozen, whose ``except`` named the five fill cells that the
gates replaced. The frozen check leaves fill cells out of its counts, so the
entry was removed. Its figures: cells_added 5, cells_removed 0, cells_moved
0, nets_rerouted 44.

eco-lane-bench-1 (the lane's first whole sign-off, stopped when a build with
the wrong thread count began to rebuild the 1.2 stages under it): the
locked testbench failed one check on the patched RTL.

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 45 s
         fail run/test=corners: BENCH FAIL [915381.1 ns, cycle 105265] core reset 0 cycles after an
         aiding handshake: word 0x95 reads 00cbf46a77f6bdfe, expected 0000000000001111

With the assertion synchronized, the message's write one edge after the
handshake happened before the clear. The bench wants it lost, which no
synchronized signal can do in time, so the satellite memory's enables are
gated by ``core_rst_n``. The rebuilt stages were built again at 8 threads;
the lane's 1.2 GDS came out with its release checksum.

eco-lane-signoff-1 (22:41): 29 checks passed, gatesim failed 24 of 24
items, from random starts and all ones:

.. code-block:: text

   fail synth/test=align,seed=1: fails from seed2, ones: %Error: peak_select.sv:201: Assertion failed
        in reacq_tb.dut.u_peak_select.lanes_in_lock_step: 'assert' failed.
   fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL [266311.7 ns, cycle 30625]
        10 handover records for 9 detections

A domain now runs for up to two edges from its power-up state before the
reset acts, and the design's own assertions judged that state. Each module's
assertions now start once its reset has been seen, through a register for
the checks alone that synthesis drops. ``ho_valid`` was gated at the port.

eco-lane-signoff-2 (22:52, ``--record``): 29 passed, gatesim 20 of 24; the
workload and handover runs still failed from seeds 1 and 3 with the same
lines. We rebuilt that bench by its own command three ways: with the 1.2
top RTL it passed, with the patched RTL but the 1.2 reset synchronizer it
passed, and with ``irq`` gated by ``ctl_rst_n`` it passed both runs at both
seeds. The bench times each result by the interrupt's rise, and a random
``irq`` in the register file's first edges gave it a false rise, so a
detection was counted before the first epoch. ``irq`` is gated at the port
since. The run wrote the rows of ``reacq_lane_eco`` in ``signoff.csv``.

eco-lane-signoff-3 (23:09, after the ``irq`` gate): **SIGNOFF PASS**, 31
checks, gatesim 24 of 24.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 73 s
   PASS  gatesim      24 of 24 items passed, 274 s
   PASS  drc          3 of 3 items passed, 663 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS reacq_lane_eco: 31 passed; not applicable: rebuilt, levels, faults

eco-top-signoff-1 (23:26, ``--record``): 29 passed; crossings and
electrical failed, and the chip-context drc beside it passed.

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 8 pins over; worst eco_ho_ready_gate/B 1.31 ns (at most 1.263)
   fail unlisted/func: 3 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
        u_satellite_ram.u_macro.A_WEN (core_clk)

The six gates on ``core_rst_n`` hung on the port's one-drive input buffer,
from the north strip to the satellite memory 900 um west. The ECO now puts a
four-drive buffer in the fill cell beside that input buffer to drive them.
The memory's crossing is listed with the open point's reason.

eco-top-signoff-2 (23:45, ``--record``): **SIGNOFF PASS**, 31 checks; the
frozen check's figures equal ``make eco-diff``'s.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 47 s
   PASS  crossings    8 of 8 items passed, 50 s
   PASS  frozen       5 of 5 items passed, 103 s
   PASS  gatesim      24 of 24 items passed, 534 s
   PASS  drc          3 of 3 items passed, 953 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... power_mw=90.495 period_ns=8.695 setup_slack_ns=1.7467 hold_slack_ns=0.12652 ...
   SIGNOFF PASS reacq_top_eco: 31 passed; not applicable: rebuilt, faults, record

Frozen figures, lane / top: cells_added 0 / 11, cells_removed 0 / 0,
cells_resized 0 / 0, cells_moved 0 / 0, nets_rerouted 4 / 57. The
chip-context drc of the ECO's GDS (reacq_top_eco_chip, 23:26) passed every
density rule.
