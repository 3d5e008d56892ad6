Closure: fixes from the review of the signed-off design
=======================================================

The review of the signed-off design found two RTL faults (a lane error flag
that could not be set again, a configuration copy that a ctl reset could
split), a missing test of the timestamp wrap, and weaknesses in our own
checks. The RTL was changed after freeze for these alone, and both levels
went through the whole flow and a whole sign-off run again. Design review
entries 16 to 27 hold each item with its test.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what
     - result
   * - closure-synth
     - 40dcf4d
     - synthesis of both levels
     - lane 17,916 standard cells (3,187 registers), top 17,733 (3,087)
   * - closure-flow
     - 2b7343c
     - ``make handoff top-handoff`` on 8 threads
     - lane 46 s, top 20 to 70 s; no router violation, no limit violation
       in the flow's view
   * - lane-signoff-3
     - fd4c6a2
     - ``signoff run signoff/reacq_lane.toml --record``, 13 minutes
     - SIGNOFF PASS, 29 checks
   * - top-signoff-3
     - fd4c6a2
     - the same on the top, with the lane's run as its block report
     - SIGNOFF FAIL: electrical and antenna (below)
   * - top-signoff-4
     - 2b7343c
     - the same after the top flow's fix, 11 minutes
     - SIGNOFF PASS, 30 checks
   * - closure-checks
     - 2b7343c
     - ``make -k checks sims unit-tests equivalence-final`` with every
       bad-input target
     - all pass, every bad input fails on its item

Flow changes
------------

Three things moved in the flow, each found on a run.

The transition limits in the SDC (0.32 ns on clock paths, 1.263 ns on data
pins) changed the clock trees. The tree builder takes the clock-path limit
as its aim, and with 0.32 ns it built a sparser tree whose ctl branch read
0.35 ns after routing. The trees are now built against 0.15 ns and the SDC
is read again afterwards, which gives the earlier trees back (worst clock
pin 126.7 ps at the slow corner, flat).

With the data limit, the eight ``sg13g2_buf_8`` drivers of the broadcast
lane wires left 1.37 to 1.48 ns at the lanes' inputs, and the ECO's slew
repair then put ``sg13g2_buf_1`` repeaters on the 880 um runs between two
channels. The lane wire buffer is now ``sg13g2_buf_16``.

The first whole top run then failed two checks:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         33 nets break an antenna rule: _00246_ on Metal5 ... ratio 745.96 at most
   FAIL  electrical   13 of 19 items passed
         slew/func/slow_1p08V_125C 11 pins over; worst scan_out[14] 1.832 ns (at most 1.263)

The flow had read 1.08 ns at ``scan_out[14]``. Its extraction gives every
via 2 ohm, while the kit's cut resistance is 20 ohm for Via1 to Via4, and
the repaired lane wires climb between Metal4 and Metal5 hundreds of times
(the same wire held 3,084 ohm in the sign-off extraction and 1,729 ohm in
ours). The port nets from the lanes' output repeaters were also still
``dont_touch``, so the ECO never repaired them. The antenna faults came from
the router's second call, which a leftover short in the TopMetal1 corridor
now triggers: wires that a call takes over keep their antenna violations
through the router's own cure.

The ECO now extracts and estimates with the kit's cut resistances, lifts
``dont_touch`` from the lane repeaters' nets, repairs slew with 45% in hand
and gives every repair buffer whose wire spans more than 300 um the lane
wire buffer. After each extra router call the antennas are checked and
repaired. A timing and antenna run of the sign-off on the new top then
passed (setup +1.946 ns, hold +0.129 ns).

.. list-table:: Top, slow corner unless named
   :header-rows: 1

   * - figure
     - first closure top
     - after the fix
   * - repair buffers inserted in the ECO
     - 111 in 73 nets
     - 180 in 101 nets
   * - worst data slew at sign-off
     - 1.832 ns
     - within 1.263 ns
   * - nets with an antenna fault at sign-off
     - 33
     - 0
   * - sign-off setup / hold
     - +1.946 / +0.120 ns
     - +1.946 / +0.129 ns

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS reacq_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: synth_cells=17916 die_area_um2=9.9544e+05 cell_area_um2=3.7148e+05 power_mw=22.557
            setup_slack_ns=1.6918 hold_slack_ns=0.068401
   PASS  goals        die_area_um2 9.9544e+05 (at most 1e+06)
   PASS  mutants      90 % (at least 85), 27 of 30; 75 % (at least 70), 15 of 20
   PASS  ir           drop/VDD 0.2685 % (at most 2)

   SIGNOFF PASS reacq_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: synth_cells=17733 die_area_um2=5.0452e+06 cell_area_um2=3.7938e+05 power_mw=108.88
            setup_slack_ns=1.946 hold_slack_ns=0.12879
   PASS  goals        5.0452e+06 (at most 5.05e+06)
   PASS  mutants      100 % (at least 85), 30 of 30; 90 % (at least 70), 18 of 20
   PASS  levels       build/signoff/reacq_lane/report.json says PASS

Both runs were made with ``--record``, so ``runs/signoff.csv`` holds their
figures. The top's die is 3,768.66 um tall, 15 um more than before, since
the strip is sized from the synthesized cells, and its area is within
4,819 um2 of its goal.

Worst paths
-----------

``runs/worst_paths.rst`` holds the worst setup and hold path of each level,
mode and corner of both sign-off runs and of the flat check, written by
``scripts/worst_paths.py`` from their reports. What limits them:

- Lane setup (+1.692 ns, slow) is the carrier wipe-off's 32-bit phase
  accumulator, ``step_1`` to ``word_phase[31]``: 55 stages of carry logic,
  the launch flop's 0.475 ns clock-to-output the largest. Flat, the same
  path in lane 2 gives +1.574 ns, 0.12 ns less, from the lane's tree
  arriving 0.2 ns later at the launch flop than at the capture flop.
- Top setup (+1.946 ns, slow) is the handover's propagation multiply,
  ``product_carry`` to ``carrier[31]``, 41 stages.
- Hold at every level is worst into SRAM data pins at the fast corner: the
  power RAM's ``A_DIN`` in the lane (+0.068 ns, library hold 0.299 ns) and
  the result RAM in the top (+0.129 ns). The ECO pads these to 0.1 ns with
  its own extraction; sign-off reads a few tens of ps less.
- Shift mode has the same hold paths as functional mode, on ``scan_clk``,
  and setup slack above 18 ns against its 40 ns period.

Own checks
----------

Figures of ``make checks`` and ``make sims`` on the layouts of commit
2b7343c:

- Flat timing: setup +1.574 ns (func slow), hold +0.072 ns (func and shift
  fast); 264 pins are excepted from hold in shift mode and proved by the
  shift exception check.
- Gray buses, lane alone: spread 0.188 / 0.116 ns (write / read pointer)
  at slow, 0.067 / 0.051 ns at fast; longest bit 0.839 / 0.968 ns at slow,
  0.309 / 0.430 ns at fast. Flat, every lane: spread 0.188 / 0.110 ns at
  slow, 0.067 / 0.048 ns at fast; longest bit into the lane clock 2.112 ns
  at slow.
- Clocks, flat at slow: core_clk insertion 2.177 ns, skew 0.418 ns, lane
  pins matched within 0.197 ns (limit 0.20); ctl_clk 2.278 ns and within
  0.518 ns of core_clk; lane clocks 0.666 to 0.681 ns, skew 0.029 ns.
- Clock slew, flat at slow: core_clk 126.7 ps, ctl_clk 137.0 ps, lane
  clocks 117.0 ps, against 320 ps.
- Utilization: lane 57.8%, top strip 55.1% (56% within 2 points).
- Scan shift on the final netlists: all 19 chains (996, 996, 996 and 199
  flip-flops in each lane; 1,350, 1,349 and 388 in the top's own chains).
- Four-state reset: no control output unknown at either level. Handover
  latency 11 cycles.
- Equivalence of the final netlists: the lane's against its RTL in one
  proof; the top's against its RTL through the synthesized netlist, with
  ``u_handover.product_sum[31]`` a compare point. All exit 0.

Not run or not closed
---------------------

- The kit's extra DRC rules run on the lane only, as before.
- The repair of the long lane wires rests on the ECO's own estimate with
  the kit's cut values; only sign-off's electrical check judges the result.
- The lane core_clk pins are matched within 0.197 ns against 0.20 ns.
