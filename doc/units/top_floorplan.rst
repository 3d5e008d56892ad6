Top floorplan
=============

The top places the four lane partitions in one column, lane 0 at the north,
each in orientation N with its west edge 24.96 um from the die's west edge.
The top's own logic and its two SRAMs fill a strip along the north edge,
above lane 0. Channels of 18.90 um separate the lanes from each other and
lane 0 from the strip. Every size below is worked out by the floorplan script
from the lane's abstract and the top's netlist, so it follows both when they
change. The figures here come from a build of both levels from the RTL with
the placed lane's trial abstract, and are estimates until the lane is routed.

Outline
-------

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
     - 612.36 um (162 rows)
     - see below
   * - die
     - 1338.72 x 3753.54 um (5.02 mm2)
     - 24.96 + 1303.68 + 10.08 across, 11.34 + 4 x 763.56 + 4 x 18.90 + 612.36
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
     - 3624.76
   * - ``u_result_ram/u_macro``
     - FS
     - 10.08
     - 3141.18

Strip
-----

We size the strip so that the top's cells fill 56% of it once placement has
added its buffers, counting the strip less its SRAMs and their 10 um halos,
the same rule as for the lane.

- The synthesized top has 321,604 um2 of standard cells after the 2,988
  flip-flops are swapped for their scan twins.
- The first placement added 11% (port buffers and repair), so we size for
  1.11 times that area.
- The two SRAMs with their halos take 804.48 x 138.78 um and 804.48 x 84.36
  um, 179,512 um2 together.
- The strip height is then (321,604 x 1.11 / 0.56 + 179,512) / 1338.72 =
  610.3 um, rounded up to 162 rows.

The trial placement measured 55.1% in the strip. The clock tree and hold
buffers will add a few points more.

Both SRAMs have their pins on the bottom edge. The satellite store stands
upright at the north edge and the result queue is mirrored at the strip's
south edge, so both face the logic band between them. The script puts them at
the end of the strip away from the middle of the lane corridor (below), so
that the strip's lane logic sits over the corridor. The corridor is nearly
centred, and the SRAMs went to the west end.

Ports
-----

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
     - 804.56 to 1328.72 um, east of the satellite store and its halo
   * - east
     - ``ho_*``, ``trk_epoch`` (132 ports)
     - beside the strip, 3151.18 to 3743.54 um

Horizontal pins are on Metal3 and vertical ones on Metal4. Each lane clock
multiplexer is placed in the west margin level with its lane's ``lane_clk``
pin, so the lane clock crosses only the margin.

TopMetal1 corridor
------------------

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
----------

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
---------------------

- The top's cells belong in the strip. The west margin and the channels carry
  a soft blockage, so global placement keeps out of them while port buffers,
  repeaters and clock buffers may be legalized there. The east and south
  margins are closed to cells, and the east margin to Metal2 to Metal5 wires,
  which would otherwise carry vertical wires that belong in the corridor.
- A wire between the strip and a lane's north pins runs up to 3.4 mm over the
  lanes on TopMetal1. The placement estimate takes it round the lanes through
  the margins, and repair would string buffers along that detour. Each such
  wire therefore gets one ``sg13g2_buf_8`` at its source and is marked not to
  be touched, in later stages too. A lane output's buffer stands in the
  channel above the pin, because the lane's own pin drivers are sized for a
  short load. A lane input's buffer starts where the strip's driver stands.
- Nets of many loads (``scan_en``, ``test_mode``, the reset trees) are
  repaired as usual. Their case analysis is lifted for the port buffers and
  the repair, so that they get buffer trees.
- Global routing keeps the whole capacity of TopMetal1, Metal4 and Metal5, and
  90% of Metal3, for the corridor and the jogs in the channels.
- The top's own scan chains take ports 16 to 18: two on ``core_clk`` and one
  on ``ctl_clk``, ordered by place after a first placement.

Trial results
-------------

The top was built by ``make top-grt`` from an empty build folder, so the lane
was synthesized, placed and abstracted first. The stage times are wall times
on 4 threads.

.. list-table:: Top at the slow corner, functional constraints, trial lane abstract
   :header-rows: 1

   * - stage
     - result
     - run time
   * - floorplan
     - grid connected on VDD and VSS
     - 0.7 s
   * - placement
     - WNS 0 ns (worst slack +2.199 ns), TNS 0 ns, 20,739 cells (3,559
       buffers, 168 at lane outputs and 79 at lane inputs), strip 54.6%
     - 11 s
   * - global route
     - WNS 0 ns (worst slack +1.224 ns), no gcell over capacity over the
       lanes, 25 elsewhere, no gcell edge short of free tracks
     - 6 s

The 25 gcells over capacity lie in the west margin and the channels, where
44 gcell edges exceed the adjusted capacity by 45 tracks in all. On the
global routes six pins still miss the slew limit of 2.51 ns by up to 0.50 ns,
on the longest wires (from lane 3, and one broadcast bit to lanes 1 to 3), and
none misses its capacitance limit.
Detailed routing has not been run. Neither the clock tree, hold repair, the
shift mode after placement, the static IR drop of the grid nor the TopMetal2
spacing of the built grid has been checked at the top.
