Clock gating of both levels
===========================

Release 1.1 gates clocks by synthesis, from the load enables that the RTL
already has (specification, clocks and modes, clock gating). The runs below
took both levels from synthesis to the final netlists with gating on, in a
build of their own, before the design was rebuilt for sign-off.

Lane (run gating-lane-1)
------------------------

The first synthesis with gating on gave no gate at all. Synthesis gates no
enable that lies behind a clear which it cannot time, and every clear of the
lane is reached from the reset ports through the reset synchronizers' test
bypass, which the constraints bound by a maximum delay only. For synthesis
alone the reset ports and ``test_mode`` now take an input delay on the clock
of the registers that they clear. Layout and sign-off read the constraints as
written.

.. code-block:: text

   Note: [SEQ-011] module reacq_lane: 104 clock gates for 720 bits, of which 0 keep a
   multiplexer; no gate for 25 bits in small sets and 0 with a late or untimed enable

.. list-table::
   :header-rows: 1

   * - flip-flops per gate
     - 4
     - 5
     - 6
     - 7
     - 8
   * - gates
     - 3
     - 16
     - 11
     - 30
     - 44

Of the lane's 3,187 flip-flops, 720 are gated. Not gated are the 199 of the
lane clock domain, 18 synchronizer stages, 6 bits of the read Gray pointer,
and 2,244 flip-flops with no load enable or in sets under four, most of them
the transform and correlator datapath, which loads in every cycle. The
enables that were gated are those of the carrier wipe-off (``doppler`` and
the four step registers), the mixer (``if_step``, ``nco_phase``,
``packed_word``, accumulators, threshold and counters), the snapshot's
``pending_data`` and read counters, the code generator's pending state, the
peak registers (25 flip-flops over three gates), the correlators' shadow
registers, the elastic buffer's ``release_time`` and the partial buffer
addresses. Synthesis gave 16,549 cells in place of 17,920, since the enable
multiplexers go.

The tree builder put one buffer after every gate, which it counts in the
tree.

.. list-table::
   :header-rows: 1

   * - lane, project's clock check
     - release 1.0
     - gated
   * - core_clk insertion, slow / fast (limit 2.3 ns)
     - 0.881 / 0.400 ns
     - 0.895 / 0.407 ns
   * - core_clk skew, slow / fast (limit 0.3 ns)
     - 0.226 / 0.110 ns
     - 0.225 / 0.101 ns
   * - core tree buffers
     - 563
     - 672
   * - largest clock-pin slew, slow (limit 320 ps)
     - not read
     - 130.5 ps, 90 ps at a gate output

The plan expected 1.33 ns of lane insertion with a gate level. The builder
balanced the gates high in the tree instead, so the insertion barely moved.
The clock-gating checks on the extracted lane in functional mode read setup
+1.601 ns and hold +0.743 ns at slow, setup +5.610 ns and hold +0.274 ns at
fast. The lane reached setup +1.372 ns and hold +0.094 ns at the end of the
flow, and sign-off's slack, electrical and clocks groups passed on it.

Top (runs gating-top-1 and gating-top-2)
----------------------------------------

Synthesis gave the top no gate (run gating-top-1), since every register of
the top is clocked through one of the six test clock multiplexers of
``clock_reset``, each a kit cell in the RTL, and synthesis traces no clock
through a multiplexer cell. A clock on the multiplexer outputs, disabled
select arcs, kept hierarchy and a given period changed nothing. With the
multiplexer drawn as a plain wire in a scratch copy, 236 gates were found.

The RTL stays as it is. With gating on, the top's synthesis reads a buffer
cell of the same instance name in place of each multiplexer, and right after
synthesis each buffer is made the kit's multiplexer again, with ``scan_clk``
and ``test_mode`` on its other pins. The step fails unless it finds exactly
six, and a netlist that lost one fails it. Layout, equivalence and sign-off
see the RTL's cells.

.. code-block:: text

   Note: [SEQ-011] module reacq_top: 236 clock gates for 1760 bits, of which 36 keep a
   multiplexer; no gate for 134 bits in small sets and 85 with a late or untimed enable

The 236 gates hold 1,760 of the top's 3,087 flip-flops (1,724 on core_clk,
36 on ctl_clk), in banks of 4 (5 gates), 5 (7), 6 (18), 7 (51) and 8 (155),
from 49 enables. Only the four reset synchronizer stages are excluded by
name. Synthesis gave 14,590 cells in place of 17,609.

The tree builder leaves a net behind a gate unbuilt unless it is named, and
one such net reached 1.23 ns of slew at a register. The trees behind the
gates are now built first, from small inverters, and held while the root
trees are built, which otherwise resized them up to ``sg13g2_inv_16`` and
left 316 ps at a gate output (run gating-top-2).

.. list-table::
   :header-rows: 1

   * - top, flat, project's clock check
     - same scripts, ungated
     - gated
   * - core_clk insertion, slow / fast (limit 5.1 ns)
     - 2.228 / 0.934 ns
     - 2.423 / 1.031 ns
   * - core_clk skew, slow / fast (limit 0.8 ns)
     - 0.394 / 0.143 ns
     - 0.432 / 0.182 ns
   * - lane pin match, slow (limit 0.20 ns)
     - 0.103 ns
     - 0.195 ns
   * - largest clock slew, slow (limit 320 ps)
     - 158.7 ps
     - 161.9 ps

The clock-gating checks on the final top read setup +2.558 ns and hold
+0.400 ns at slow, setup +3.525 ns and hold +0.116 ns at fast. Equivalence
of the RTL with the synthesized netlist and of that with the final netlist
ended at exit 0 (7 s and 1 s). These runs used the floorplan of release 1.0.
With the release 1.1 floorplan the lane pin match failed (``top_corridor.rst``).

Scan and reset on the gated netlists
------------------------------------

Every gate's test enable traces to ``scan_en`` in the final netlists, and the
chains cover every flip-flop (lane 3 x 996 on core_clk and 199 on lane_clk;
top 1,350 and 1,349 on core_clk and 388 on ctl_clk). The scan tracer now
follows a clock from ``GCLK`` to ``CLK`` through a gate and fails where a
test enable is tied to a constant. A lane netlist with one gate's test
enable tied low fails both the trace and the shift (chain 1, 97 of 213 bits
wrong). The four-state reset run on the gated lane netlist, alone and in the
top, found 104 gates and 516 clock nets known after reset, and a copy whose
gate takes its enable from a flip-flop with its reset tied off failed with
``unknown gated clock``.
