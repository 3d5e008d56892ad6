Top floorplan
-------------

The top places the four lane partitions in one column, lane 0 at the north,
each in orientation N with its west edge 24.96 um from the die's west edge.
The top's own logic and its two SRAMs fill a strip along the north edge,
above lane 0. Channels of 18.90 um separate the lanes from each other and
lane 0 from the strip. Every size below is worked out by the floorplan script
from the lane's abstract and the top's netlist, so it follows both when they
change. The figures here come from the build of the top that passed
sign-off (run closure-flow, the layout of top-signoff-4), made from the RTL
with the routed lane's views (LEF and one Liberty view a corner), unless a
section names another run.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - lane
     - 1303.68 x 763.56 um
     - the lane's abstract
   * - west margin
     - 24.96 um
     - 52 sites, for the four lane clock multiplexers and the lane port buffers
   * - other margins
     - 10.08 um east, 11.34 um south, 10.00 um north
     - at least 10 um, on the site and row grid
   * - channel
     - 18.90 um
     - each lane starts on a row boundary at most 20 um above the one below,
       which leaves five whole rows
   * - lane pitch
     - 782.46 um
     - lane height and channel
   * - strip
     - 627.48 um (166 rows), from y 3141.18 um
     - see below
   * - die
     - 1338.72 x 3768.66 um (5.05 mm2)
     - 24.96 + 1303.68 + 10.08 across, 11.34 + 4 x 763.56 + 4 x 18.90 + 627.48
       up

.. list-table:: Placed macros (lower left, um)
   :header-rows: 1

   * - instance
     - orientation
     - x
     - y
   * - ``u_lane0``
     - N
     - 24.96
     - 2358.72
   * - ``u_lane1``
     - N
     - 24.96
     - 1576.26
   * - ``u_lane2``
     - N
     - 24.96
     - 793.80
   * - ``u_lane3``
     - N
     - 24.96
     - 11.34
   * - ``u_satellite_ram/u_macro``
     - N
     - 10.08
     - 3639.88
   * - ``u_result_ram/u_macro``
     - FS
     - 10.08
     - 3141.18

Strip
~~~~~

We size the strip so that the top's cells fill 56% of it once placement has
added its buffers, counting the strip less its SRAMs and their 10 um halos,
the same rule as for the lane.

- The synthesized top has 331,152 um2 of standard cells after the 3,087
  flip-flops are swapped for their scan twins.
- The first placement added 11% (port buffers and repair), so we size for
  1.11 times that area.
- The two SRAMs with their halos take 804.48 x 138.78 um and 804.48 x 84.36
  um, 179,512 um2 together.
- The strip height is then (331,152 x 1.11 / 0.56 + 179,512) / 1338.72 =
  624.4 um, rounded up to 166 rows (627.48 um).

Placement measured 54.3% in the strip. The clock tree, hold and repair
buffers bring the final layout to 55.1% (closure-checks), within the 2
points of 56% that the utilization check allows.

Both SRAMs have their pins on the bottom edge. The satellite store stands
upright at the north edge and the result queue is mirrored at the strip's
south edge, so both face the logic band between them. The script puts them at
the end of the strip away from the middle of the lane corridor (below), so
that the strip's lane logic sits over the corridor. The corridor is nearly
centred, and the SRAMs went to the west end.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - where
   * - west
     - ``laneN_clk``, ``laneN_rst_n``, ``laneN_i``, ``laneN_q``,
       ``laneN_frame``, grouped and in order for each lane
     - within 30 um of lane N's own west pins
   * - north
     - ``axi_*``, ``irq``, ``aid_*``, ``core_clk``, ``ctl_clk``,
       ``scan_clk``, ``core_rst_n``, ``ctl_rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out`` (218 ports)
     - within 804.56 to 1328.72 um, east of the satellite store and its
       halo (placed at 804.96 to 1328.16 um)
   * - east
     - ``ho_*``, ``trk_epoch`` (132 ports)
     - within 3151.18 to 3758.66 um, beside the strip (placed at 3230.22 to
       3653.58 um)

Horizontal pins are on Metal3 and vertical ones on Metal4. Each lane clock
multiplexer is placed in the west margin level with its lane's ``lane_clk``
pin, so the lane clock crosses only the margin.

TopMetal1 corridor
~~~~~~~~~~~~~~~~~~

Every net between the strip and lanes 1 to 3 crosses lane 0, and the lanes
leave the top only TopMetal1. The corridor is the gap in the lane's TopMetal1
straps that holds its north pins, 733.92 um wide (307.38 to 1041.30 um in the
die). TopMetal1 wires are 1.64 um wide at 1.64 um spacing, so we lay its
tracks at 3.28 um and the corridor holds 223 tracks.

.. list-table:: Nets over each lane
   :header-rows: 1

   * - over
     - lane buses, from the pin list of the interface specification
     - broadcast and control
     - total
     - measured after placement
   * - lane 0
     - 3 x 50
     - 54
     - 204
     - 234
   * - lane 1
     - 2 x 50
     - 54
     - 154
     - 158
   * - lane 2
     - 50
     - 54
     - 104
     - 104

The measured count also holds the branches of the reset, test and
scan-enable trees and of repaired nets. The lane buses fit the corridor, but
the lane's north pins span only 343 um, so the wires must spread sideways in
the strip and in the channels to reach their tracks. The gaps between the
lane's own TopMetal1 straps west and east of the corridor add about 100 more
tracks, at the cost of longer jogs in the channels.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width, spacing, pitch
   * - Metal1
     - rails of every row
     - 0.44 um
   * - TopMetal1
     - VSS and VDD pairs over the strip, the west margin and the channels
     - 2.2 um, 6.0 um apart, 75.6 um pitch
   * - TopMetal2
     - VDD and VSS pairs across the whole die, the block's supply pins
     - 4.0 um, 4.0 um apart, 78.245 um pitch
   * - Metal5
     - straps over each SRAM, crossing its ``VDD!``, ``VDDARRAY!`` and
       ``VSS!`` pins on Metal4
     - 2.2 um, 15.12 um pitch

The TopMetal2 pitch is the lane pitch divided by 10, so one pair runs along
the middle of every channel. It crosses every TopMetal1 strap of the lanes,
which are their supply pins, and vias join them there. The strip's TopMetal1
pairs stop at the lanes and stay out of the corridor. In each channel one pair
stands in the middle of the corridor, so no channel row is more than about
230 um of Metal1 rail from a via. The SRAM strap pitch is small enough that a
VDD strap crosses every ``VDDARRAY!`` pin in either orientation.

The kit's rule TM2.bR asks for 5 um between TopMetal2 lines where one is wider
than 5 um and they run side by side for over 50 um. Every TopMetal2 shape of
the top is 4.0 um wide, so the rule never applies. Should the straps be
widened past 5 um, the gap within a pair must grow from 4.0 to 5.0 um.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

- The top's cells belong in the strip. The west margin and the channels carry
  a soft blockage, so global placement keeps out of them while port buffers,
  repeaters and clock buffers may be legalized there. The east and south
  margins are closed to cells, and the east margin to Metal2 to Metal5 wires,
  which would otherwise carry vertical wires that belong in the corridor.
- A wire between the strip and a lane's north pins runs up to 3.4 mm over the
  lanes on TopMetal1. The placement estimate takes it round the lanes through
  the margins, and repair would string buffers along that detour. Each such
  wire therefore gets one ``sg13g2_buf_16`` at its source, which keeps a
  3.4 mm wire to four lanes within the 1.263 ns data slew limit, and is
  marked not to be touched until the ECO stage. A lane output's buffer stands
  in the channel above the pin, because the lane's own pin drivers are sized
  for a short load. A lane input's buffer starts where the strip's driver
  stands.
- Nets of many loads (``scan_en``, ``test_mode``, the reset trees) are
  repaired as usual. Their case analysis is lifted for the port buffers and
  the repair, so that they get buffer trees.
- Global routing keeps the whole capacity of TopMetal1, Metal4 and Metal5, and
  90% of Metal3, for the corridor and the jogs in the channels.
- The top's own scan chains take ports 16 to 18: two on ``core_clk`` and one
  on ``ctl_clk``, ordered by place after a first placement.


Clock trees
~~~~~~~~~~~

Each test multiplexer of ``clock_reset`` is the root of one tree, and the
tree builder gets the six multiplexer outputs as its nets, so that each tree
keeps its own functional clock. Left to find the roots itself, the builder
took the ctl registers into the scan clock's tree and built no ctl tree.

- The core tree reaches the 2,699 registers of the top, its two SRAMs and the
  four lanes' ``core_clk`` pins. The lane's timing view states its own
  insertion at that pin (0.69 to 0.97 ns on its longest path at the slow
  corner, by input transition), so the builder hangs the top's sinks about
  that much later than the lane pins. Leaf clusters stay at 8 sinks, the
  kit's fanout limit.
- The ctl tree is built alone and would end about 1.5 ns ahead of the core
  registers that it is timed against. We add ``sg13g2_buf_4`` stages at its
  root until its mean register arrival is no more than 50 ps ahead of the
  core tree's at the slow corner, which took 11 stages (ctl 2.194 ns, core
  2.138 ns after the tree stage). Buffers track the core tree's own cells
  across the corners better than delay cells.
- Each lane clock runs from its west port through its multiplexer in the
  west margin and two buffers to the lane's ``lane_clk`` pin, about 0.24 ns
  at the slow corner (the flat arrivals less the lane's own).
- ``scan_clk`` reaches the six multiplexers from the north edge. Its wire to
  the lane multiplexers is 3.5 mm long, which is of no concern at 40 ns.

Budgets are judged flat, with each lane's netlist and parasitics under the
top's, on nominal propagated arrivals.

.. list-table:: Clock trees of the routed top, flat, nominal arrivals (closure-checks)
   :header-rows: 1

   * - figure
     - slow (1.08 V, 125 C, max RC)
     - fast (1.32 V, -40 C, min RC)
     - limit
   * - ``core_clk`` at the lane pins
     - 1.156 to 1.353 ns, within 0.197 ns
     - 0.487 to 0.556 ns, within 0.069 ns
     - 2.6 ns, matched within 0.2 ns
   * - ``core_clk`` inside a lane, from its pin
     - 0.808 to 0.829 ns, skew 0.226 ns
     - 0.375 to 0.390 ns, skew 0.110 ns
     - 2.3 ns, skew 0.3 ns
   * - ``core_clk`` at the top's own 2,701 sinks
     - 2.000 to 2.118 ns
     - 0.842 to 0.878 ns
     -
   * - ``core_clk`` insertion and skew over all 14,677 sinks
     - 2.177 ns, 0.418 ns
     - 0.941 ns, 0.174 ns
     - 5.1 ns, 0.8 ns
   * - ``ctl_clk`` sinks, spread with the core sinks
     - 2.245 to 2.278 ns, 0.518 ns
     - 0.949 to 0.962 ns, 0.195 ns
     - 5.1 ns, 0.8 ns
   * - lane clocks, insertion and skew
     - 0.681 ns, 0.029 ns
     - 0.296 ns, 0.015 ns
     - 2.7 ns, 0.5 ns

The lanes' sinks span 1.759 to 2.177 ns at the slow corner, and the top's own
2.000 to 2.118 ns lie inside that span. Taken as a spread over both sets the
figure is 0.418 ns, since the lane's own skew (0.226 ns) and the match of
the lane pins (0.197 ns) already add up to more than 0.3 ns. The lane pins
are matched 3 ps inside their 0.2 ns limit.

Routing and finishing
~~~~~~~~~~~~~~~~~~~~~

- Before global routing, every north port whose pin lies within 1 um of a
  TopMetal1 strap is moved along the edge to the nearest free Metal4 track.
  The grid's via stacks from the top row's rail up to each strap land on
  Metal4 at the die edge, and the first detailed route shorted eight ports to
  VDD there. 27 ports move, by a few microns each.
- Antenna diodes are placed on the global routes. The routed lane's LEF
  gives a gate area for each input and a diffusion area for each output, so
  the repair sees the wires into and out of the lanes.
- Timing is repaired after the tree, on placement estimates, and once more
  on the extracted routed layout in the ECO stage, at both corners and in
  both modes. No repair runs on the global routes. The long lane wires keep
  the buffers that placement gave them until the ECO stage, which lifts
  their ``dont_touch`` and may buffer one that still misses a limit.
- The ECO extracts and estimates with the kit's cut resistances (20 ohm for
  Via1 to Via4) in place of the 2 ohm of the technology LEF, because a
  repaired lane wire climbs between Metal4 and Metal5 hundreds of times. It
  keeps 45% of each slew limit and 15% of each load limit in hand, since
  sign-off extracts 12% more capacitance at the slow corner than the flow's
  rules. Every repair buffer whose wire spans more than 300 um is swapped
  for the lane wire buffer.
- ``test_mode`` is constant in both modes, so repair would leave its wires
  to the lane clock multiplexers unbuffered. The ECO stage lifts its case
  analysis for ``repair_design``, which cured a slew of 2.665 ns against
  2.507 ns at the slow corner.
- The blockages that close Metal2 to Metal5 in the east margin are removed
  after routing. They only steer the router, and the grid's via stacks in
  that margin run through them, which the router's checker counts as 3,316
  shorts.
- Fill is plain ``sg13g2_fill_*`` cells, since the kit's decap cells break
  Metal1 spacing.

.. list-table:: Routed top, functional mode, 5% OCV, the specification's uncertainties (closure-flow)
   :header-rows: 1

   * - stage
     - setup worst slack (ns), slow / fast
     - hold worst slack (ns), slow / fast
     - cells
     - note
   * - clock tree
     - 1.940 / 3.407
     - 0.211 / 0.100
     - 21,756
     - placement estimates; 606 tree buffers and 11 at the ctl root
   * - global route
     - 1.920
     - -0.003
     - 21,756
     - slow corner only; no gcell over capacity over the lanes, one
       elsewhere
   * - detailed route
     - 1.930 / 3.426
     - 0.033 / -0.003
     - 21,756
     - extracted; no routing violation after a second router call; 14 nets
       into the lanes keep antenna faults; shift hold -0.049 ns at the fast
       corner
   * - ECO
     - 1.924 / 3.382
     - 0.356 / 0.132
     - 22,333
     - 397 hold buffers; 180 repair buffers in 101 nets, 149 of them
       upsized to the lane wire buffer; no routing or antenna violation
   * - finish
     - 1.861 / 3.401
     - 0.371 / 0.132
     - 22,333
     - extracted with the sign-off rules, 1.12 and 0.88 times the capacitance

At sign-off (top-signoff-4) the worst setup slack is +1.946 ns at the slow
corner and the worst hold slack +0.129 ns at the fast corner. Shift mode has
18.59 ns of setup slack at the slow corner and the same hold slack as the
functional mode. Routed wire is 1,800 mm, of which 318 mm on TopMetal1, with
171,123 vias. The top's cells take 379,384 um2, and those in the strip fill
55.1% of its placeable area (closure-checks).

Flat timing and the grid
~~~~~~~~~~~~~~~~~~~~~~~~

Timed flat with the lanes' routed netlists and parasitics, the top meets
setup and hold in both modes at both corners (closure-checks). The worst
hold slack is 0.072 ns (fast, both modes), the worst setup slack 1.574 ns
(functional, slow, the carrier wipe-off's phase accumulator in lane 2) and
the worst setup slack across a lane pin 4.073 ns (functional, slow).

In shift mode the lanes' ``lane_clk`` pins get ``scan_clk`` through the west
margin multiplexers, from about 0.5 ns (lane 0) to 2 ns (lane 3) after their
``core_clk`` pins at the slow corner. Inside a lane this showed as a hold
check of up to -0.54 ns at the first synchronizer stages of the elastic
buffer's read pointer and run flag, which take D from the core tree. The
crossing is asynchronous and its hold is false in functional mode too, and
in shift mode these flip-flops take SI, so the flat shift constraints state
it false. Repeaters on the scan clock's way to the multiplexers were tried
and only moved the whole shift tree later. A capture cycle with
``test_mode`` high and ``scan_en`` low is not a mode of the design and is not
timed.

Sign-off measures the static drop of the top's grid with the workload's
activity at the typical corner (108.9 mW, each lane counted with the
22.56 mW of its own run) and ideal supplies on the 48 TopMetal2 straps of
each net. It gives 0.39% (4.71 mV) on VDD and 0.43% (5.20 mV) on VSS,
against the 1.0% that the specification gives the top's grid
(top-signoff-4).

Hand-off views
~~~~~~~~~~~~~~

The finish stage writes the final DEF, the netlist and the parasitics: one
file from the kit's reference rules and one each for the slow and the fast
corner with 1.12 and 0.88 times the capacitance. The GDS is streamed from the
DEF with the kit's cell and SRAM layouts, and the routed lane's GDS stands in
each of the four lanes. The top's LEF and one Liberty view for each corner
(slow, typical, fast) are each written in a session of their own, from the
functional constraints without port drivers and with ``scan_en`` free, and
with that corner's parasitics. The package that the chip takes is described
in the integration notes.
