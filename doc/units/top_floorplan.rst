Top floorplan
-------------

The top places the four lane partitions in one column, lane 0 at the north,
each in orientation N with its west edge 24.96 um from the die's west edge.
The top's own logic and its two SRAMs fill a strip along the north edge,
above lane 0. Channels of 18.90 um separate the lanes from each other and
lane 0 from the strip. Every size below is worked out by the floorplan script
from the lane's abstract and the top's netlist, so it follows both when they
change. The outline and macro figures here are those of the release 1.1
floorplan (run top-clock-5), made from the gated netlist with the routed
lane's views (LEF and one Liberty view a corner). Other figures name their
run.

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
   * - core inset
     - 0.84 um north, 3.78 um south, 0.48 um west and east
     - see below
   * - channel
     - 18.90 um
     - each lane starts on a row boundary at most 20 um above the one below,
       which leaves five whole rows
   * - lane pitch
     - 782.46 um
     - lane height and channel
   * - strip
     - 601.02 um (159 rows), from y 3141.18 um
     - see below
   * - die
     - 1338.72 x 3743.04 um (5,010,883 um2)
     - 24.96 + 1303.68 + 10.08 across, 11.34 + 4 x 763.56 + 4 x 18.90 +
       601.02 + 0.84 up

Every shape of the top lies inside its outline, so the core is inset from the
die edge. At the north edge the grid's vias and straps on the edge rail reach
0.63 um past the core, which takes an inset of 0.84 um, and the die grows by
it. At the south edge the core's corner stands on the row grid, so the inset
is one row (3.78 um), which lies in the south margin. At the west and east
edges the wells of the rows' end cells reach 0.24 um past the row, which takes
0.48 um. The outline check (``make check-outline``) reads each level's final
GDS against the die area of its final DEF, and its LEF against the LEF's
``SIZE``.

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
     - 3614.26
   * - ``u_result_ram/u_macro``
     - FS
     - 10.08
     - 3152.52

Strip
~~~~~

We size the strip so that the top's cells fill 56% of it once placement has
added its buffers, counting the strip less its SRAMs and their 10 um halos,
the same rule as for the lane.

- The synthesized top, with its clock gates, has 308,190 um2 of standard
  cells after the 3,087 flip-flops are swapped for their scan twins.
- From synthesis to the final layout the gated top's cells grow 12.9%
  (placement repair 17.8k um2, clock trees 10.6k um2, hold buffers 8.3k um2,
  port buffers 3.3k um2), so we size for 1.13 times that area.
- The two SRAMs with their halos take 804.48 x 138.78 um and 804.48 x 84.36
  um, 179,512 um2 together.
- The strip height is then (308,190 x 1.13 / 0.56 + 179,512) / 1338.72 =
  598.6 um, rounded up to 159 rows (601.02 um).

The final layout fills 55.8% of the strip (top-clock-5), within the 2 points
of 56% that the utilization check allows. At release 1.0, before gating, the
factor was 1.11.

Both SRAMs have their pins on the bottom edge. The satellite store stands
upright at the north edge and the result queue is mirrored at the strip's
south edge, so both face the logic band between them. The script puts them at
the end of the strip away from the middle of the lane corridor (below), so
that the strip's lane logic sits over the corridor. The corridor is nearly
centred, and the SRAMs went to the west end. The result queue stands its
10 um halo above the strip's south edge, because at the edge its halo took
the rows of lane 0's channel under the corridor, where the lane wires'
repeaters stand.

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
     - within 3151.18 to 3733.04 um, beside the strip (placed at 3201.66 to
       3634.26 um)

Horizontal pins are on Metal3 and vertical ones on Metal4. Each lane clock
multiplexer is placed in the west margin level with its lane's ``lane_clk``
pin, so the lane clock crosses only the margin.

TopMetal1 corridor
~~~~~~~~~~~~~~~~~~

Every net between the strip and lanes 1 to 3 crosses lane 0, and the lanes
leave the top only TopMetal1. The corridor is the gap in the lane's TopMetal1
straps that holds its north pins, 936 um wide (208.80 to 1,144.80 um in the
die). The lane sizes it for 201 nets with 15% spare (the lane floorplan's
corridor section). The top lays its TopMetal1 tracks 4.0 um apart, because
at the wire's own pitch of 3.28 um a 1.9 um via pad has no room beside the
next wire, and the global router then leaves the tracks. The corridor holds
233 tracks, from x 214.00 to 1,142.00 um, and none is blocked, since no
supply strap of the top runs in it.

A net crosses a lane when it has a terminal north of the lane and another
south of it within the lane's width. A cell that is not yet placed counts as
part of the strip. The floorplan counts the nets over each lane against the
free tracks and stops when a lane has less than 15% spare, and placement
counts them again on the placed design. Both reports are in
``floorplan_top.txt``. With the channel supply pair put back in the corridor
the floorplan stops at 211 free tracks, 5.0% spare (``make
check-corridor-cases``).

.. list-table:: Nets over each lane, 233 free tracks (corridor-1)
   :header-rows: 1

   * - over
     - nets at the floorplan
     - nets after placement
     - spare
   * - lane 0
     - 201
     - 201
     - 15.9%
   * - lane 1
     - 152
     - 152
     - 53.3%
   * - lane 2
     - 103
     - 103
     - 126.2%

Release 1.0 had a corridor of 733.92 um with tracks at 3.28 um, 223 tracks
of which the channel supply pair blocked four. The router took 20 of 171
crossing nets round a lane on long lower-metal wires, and a core inset then
brought slew misses on them (runs top-inset-1 to top-inset-3).

Lane wire repeaters
~~~~~~~~~~~~~~~~~~~

The repeaters on the wires between the strip and the lanes are planned in
the placement stage, not left to repair. After the first placement, which
orders the scan chains, each net that crosses a lane gets a corridor track
of its own and one ``sg13g2_buf_4`` in each channel that it passes, placed
under that track and fixed there. The timing-driven global placement then
places the other cells round them.

- An input runs down from the strip to its deepest lane, and an output up
  from its lane. An output's first repeater stands in the channel above its
  pin, because the lanes' pin drivers are sized for a short load. Lane 0's
  own outputs get one buffer each in its channel.
- The nets take the tracks in the order of their pins, spread over a block
  of tracks centred on the pins, at most 1.3 tracks apart, so that the jogs
  in the channels stay short.
- The 16 tracks nearest the lanes' ``core_clk`` pin (x 702 to 762 um) are
  left to the clock tree, whose wires over the lanes come down there. With
  hops on them, the clock wires of the first 2.2 layout pushed 18 hops round
  lane 0 (top-115-3), so 217 tracks carry the 200 hops.
- A net that joins two lanes or carries a constant is left to repair.
- The hops between repeaters are held from repair until the ECO stage.

For the 200 nets over lane 0 this gives 621 repeaters, and 42 buffers on
lane 0's outputs. A hop drives one TopMetal1 wire over one lane, about
783 um. Even at the 4.0 um pitch the global router took 62 hops round a
lane, so each hop is held to Metal5 and TopMetal1 and to 1.2 times its pins'
span plus 20 um before global routing. The routed layout then had no net
round a lane and no data-pin slew over its limit before any repair, the
worst being 0.710 ns against 1.263 ns (corridor-1).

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
       outside the corridor
     - 2.2 um, 6.0 um apart, 75.6 um pitch
   * - TopMetal2
     - 47 VDD and VSS pairs across the core, x 0.48 to 1,338.24 um, the
       block's supply pins
     - 4.0 um, 4.0 um apart, 78.245 um pitch
   * - Metal5
     - straps over each SRAM, crossing its ``VDD!``, ``VDDARRAY!`` and
       ``VSS!`` pins on Metal4
     - 2.2 um, 15.12 um pitch

The TopMetal2 pitch is the lane pitch divided by 10, so one pair runs along
the middle of every channel. It crosses every TopMetal1 strap of the lanes,
which are their supply pins, and vias join them there. The top's TopMetal1
pairs stop at the lanes and stay out of the corridor, in the strip and in
the channels, so that every corridor track is free. The channel rows under
the corridor take their supply along the Metal1 rails from the pairs on
either side of it. The SRAM strap pitch is small enough that a VDD strap
crosses every ``VDDARRAY!`` pin in either orientation.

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
- The wires between the strip and the lanes get their repeaters before
  global placement (lane wire repeaters above).
- Nets of many loads (``scan_en``, ``test_mode``, the reset trees) are
  repaired as usual. Their case analysis is lifted for the port buffers and
  the repair, so that they get buffer trees.
- Global routing keeps the whole capacity of TopMetal1, Metal4 and Metal5,
  90% of Metal3 and 70% of Metal2, for the corridor and the jogs in the
  channels. The lane hops and the clock wires that cross a lane are held to
  Metal5 and TopMetal1.
- The top's own scan chains take ports 16 to 18: two on ``core_clk`` and one
  on ``ctl_clk``, ordered by place after a first placement.


Clock trees
~~~~~~~~~~~

Each test multiplexer of ``clock_reset`` is the root of one tree, and the
tree builder gets the six multiplexer outputs as its nets, so that each tree
keeps its own functional clock. Left to find the roots itself, the builder
took the ctl registers into the scan clock's tree and built no ctl tree.

- The core tree reaches the 2,699 registers of the top, through their clock
  gates where they have one, its two SRAMs and the four lanes' ``core_clk``
  pins. The lane's timing view states its own insertion at that pin (0.69 to
  0.97 ns on its longest path at the slow corner, by input transition, in
  the release 1.0 view), so the builder hangs the top's sinks about that
  much later than the lane pins. Leaf clusters stay at 8 sinks, the
  kit's fanout limit.
- The ctl tree is built alone and would end about 1.5 ns ahead of the core
  registers that it is timed against. We add ``sg13g2_buf_4`` stages at its
  root until its mean register arrival is no more than 50 ps ahead of the
  core tree's at the slow corner, which took 11 stages (ctl 2.194 ns, core
  2.138 ns after the tree stage). Buffers track the core tree's own cells
  across the corners better than delay cells.
- The trees behind the clock gates are built first, from small inverters,
  and held while the root trees are built. Left free, the builder resized
  them up to ``sg13g2_inv_16`` and left 316 ps of slew at a gate output
  (gating-top-2).
- The lanes' ``core_clk`` pins are matched again after global routing and in
  the ECO stage. A ``sg13g2_buf_2`` goes in the channel above each pin that
  is more than 0.06 ns ahead of the latest, about half the buffer's delay at
  the slow corner. This is needed because the builder times its wires over
  the lanes as placement estimates, about 2.5 ohm/um, while the router puts
  them on TopMetal1, and it reached lane 0 the long way through the strip.
  Once routed, the other lanes' pins came up to 0.23 ns early.
- Each lane clock runs from its west port through its multiplexer in the
  west margin and two buffers to the lane's ``lane_clk`` pin, about 0.24 ns
  at the slow corner (the flat arrivals less the lane's own).
- ``scan_clk`` reaches the six multiplexers from the north edge. Its wire to
  the lane multiplexers is 3.5 mm long, which is of no concern at 40 ns.

Budgets are judged flat, with each lane's netlist and parasitics under the
top's, on nominal propagated arrivals.

.. list-table:: Clock trees of the routed top at release 1.0, flat, nominal arrivals (closure-checks)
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
the lane pins (0.197 ns) already add up to more than 0.3 ns.

With the release 1.1 floorplan and the clock gates the lane pins were
0.244 ns apart at the slow corner before they were matched on the routes
(top-clock-0). After matching they were within 0.044 ns at slow and
0.036 ns at fast, the flat core skew was 0.317 ns at slow and 0.145 ns at
fast, and the largest clock slew 140.7 ps at slow against 320 ps
(top-clock-5).

Routing and finishing
~~~~~~~~~~~~~~~~~~~~~

- Before global routing, every north port whose pin lies within 1 um of a
  TopMetal1 strap is moved along the edge to the nearest free Metal4 track.
  The grid's via stacks from the top row's rail up to each strap land on
  Metal4 at the die edge, and the first detailed route shorted eight ports to
  VDD there. In the release 1.1 layout 24 ports move, by a few microns
  each.
- Antenna diodes are placed on the global routes. The routed lane's LEF
  gives a gate area for each input and a diffusion area for each output, so
  the repair sees the wires into and out of the lanes.
- Timing is repaired after the tree, on placement estimates, and once more
  on the extracted routed layout in the ECO stage, at both corners and in
  both modes. Hold repair pads the ends under its 0.1 ns margin and leaves
  the others as they are. No repair runs on the global routes. The lane hops keep the
  repeaters that placement gave them until the ECO stage, which lifts their
  ``dont_touch`` and may buffer one that still misses a limit.
- The ECO extracts and estimates with the kit's cut resistances (20 ohm for
  Via1 to Via4) in place of the 2 ohm of the technology LEF, because a
  repaired lane wire climbs between Metal4 and Metal5 hundreds of times. It
  keeps 45% of each slew limit and 15% of each load limit in hand, since
  sign-off extracts 12% more capacitance at the slow corner than the flow's
  rules. Every repair buffer whose wire spans more than 300 um is swapped
  for ``sg13g2_buf_16``, the lane wire buffer.
- ``test_mode`` is constant in both modes, so repair would leave its wires
  to the lane clock multiplexers unbuffered. The ECO stage lifts its case
  analysis for ``repair_design``, which cured a slew of 2.665 ns against
  2.507 ns at the slow corner.
- The blockages that close Metal2 to Metal5 in the east margin are removed
  after routing. They only steer the router, and the grid's via stacks in
  that margin run through them, which the router's checker counts as 3,316
  shorts.
- Fill cells are plain ``sg13g2_fill_*``, since the kit's decap cells break
  Metal1 spacing.
- Metal fill is added to the streamed GDS in a step of its own. Each lane's
  GDS brings its own fill on Metal1 to Metal5. The top fills Metal1 to
  Metal5 and Activ outside the lanes and its SRAMs, and TopMetal1 and
  TopMetal2 over the whole block, where its wires over the lanes and the
  lanes' straps are drawn. The kit's fill script fills only inside a seal
  ring, which the block does not have, so the step draws a temporary ring
  round the outline in a scratch copy and copies back only the fill. It
  fails on a layer that gets no fill. Activ is filled by the project's own
  tiling of the kit's 3.4 um squares at a 5.0 um pitch, 1.5 um clear of
  every cell.
- Timing does not see the fill. Raising every net's capacitance by the worst
  layer's rise from fill (Metal5, 1.055 times in the lane and 1.056 times in
  the top) takes the flat setup slack at the slow corner from 1.322 to
  1.227 ns (release-1.1, ``make fill-slack``).

.. list-table:: Routed top at release 1.0, functional mode, 5% OCV, the specification's uncertainties (closure-flow)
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

At the sign-off of release 1.0 (top-signoff-4) the worst setup slack was
+1.946 ns at the slow corner and the worst hold slack +0.129 ns at the fast
corner. Shift mode had 18.59 ns of setup slack at the slow corner and the
same hold slack as the functional mode. On the release 1.1 layout,
sign-off's slack group gave +1.747 ns of setup slack at slow and +0.128 ns
of hold slack at fast (top-clock-5). At release 1.0 the routed wire was
1,800 mm, of which 318 mm on TopMetal1, with 171,123 vias, and the top's
cells took 379,384 um2 (closure-checks).

Flat timing and the grid
~~~~~~~~~~~~~~~~~~~~~~~~

Timed flat with the lanes' routed netlists and parasitics, the release 1.0
top met setup and hold in both modes at both corners (closure-checks). The
worst hold slack was 0.072 ns (fast, both modes), the worst setup slack
1.574 ns (functional, slow, the carrier wipe-off's phase accumulator in
lane 2) and the worst setup slack across a lane pin 4.073 ns (functional,
slow).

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
activity at the typical corner, each lane counted with its own run, and
ideal supplies on the 47 TopMetal2 straps of each net, against the 1.0%
that the specification gives the top's grid. At release 1.0, with 48 straps
a net and a TopMetal1 pair in the corridor of each channel, it gave 0.39%
on VDD and 0.43% on VSS at 108.9 mW (top-signoff-4). With the channel supply pair out of the corridor and the gated design it
gives 0.29% on VDD and 0.39% on VSS (top-signoff-1.1).

Hand-off views
~~~~~~~~~~~~~~

The finish stage writes the final DEF, the netlist and the parasitics: one
file from the kit's reference rules and one each for the slow and the fast
corner with 1.12 and 0.88 times the capacitance. The GDS is streamed from the
DEF with the kit's cell and SRAM layouts and the routed and filled lane's GDS
in each of the four lanes, and the top's fill is added last. The top's LEF
and one Liberty view for each corner (slow, typical, fast) are each written
in a session of their own, from the functional constraints without port
drivers and with ``scan_en`` free, and with that corner's parasitics. The
package that the chip takes is described in the integration notes.
