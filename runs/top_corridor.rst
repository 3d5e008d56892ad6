Top: outline, corridor and planned repeaters
============================================

At release 1.0 the top's layout reached up to 0.63 um past its north and
south edges (design review entry 28), and three trials with a core inset
(top-inset-1 to -3) failed on data-pin slew. The cause was the corridor over
the lanes: 223 TopMetal1 tracks, four of them under the top's channel supply
pair, so the router took nets round a lane on long lower-metal wires. The
runs below widened the corridor, planned the repeaters and inset the core.

Outline
-------

The new outline check (``make check-outline``) reads each level's final GDS
against the die area of its final DEF, and each LEF's pins and obstructions
against its ``SIZE``. On the release 1.0 top it found 16 layers past the
edge, up to 0.63 um on TopMetal1 at the north and south edges, and also
Nwell and pSD of the row end cells 0.24 um past the west and east edges,
which the plan had not named. The 1.0 top LEF had obstructions 0.63 um past
its ``SIZE``. The lane passed. The top's core is now inset by 0.84 um at the
north edge, one row (3.78 um) at the south edge, where the floorplan snaps
the core to the row grid, and 0.48 um at the west and east edges. The check
passes on both levels.

Corridor
--------

A net crosses a lane when it has a terminal north of the lane and one south
of it, within the lane's width. Counted so, release 1.0's placement gave 161
to 162 nets over lane 0 (the plan's 234 came from another count), and the
new design gives 201 over lane 0, 152 over lane 1 and 103 over lane 2. The
lane's ``corridor_nets`` setting sizes the corridor for 201 nets with 15%
spare, and the lane's TopMetal1 straps, three pairs a side, start at the
corridor's edges. The top counts again at the floorplan and after placement
and stops under 15% spare. Putting the channel straps back in the corridor
(``make check-corridor-cases``) stops the floorplan at 211 free tracks, 5.0%
spare.

At the plan's 3.28 um TopMetal1 pitch a 1.9 um via pad has no legal room
beside the next wire. Global routing warned that it left the tracks and
still sent 9 nets round lane 0, and detailed routing ended with 1,303
violations, 1,153 of them on TopMetal1 (run corridor-pitch-3.28). Pitches of
3.9 to 4.4 um routed clean, so the top's TopMetal1 tracks are 4.0 um apart
and the corridor is 936 um wide, x 208.80 to 1144.80 um, 233 tracks.

Repeaters
---------

Each crossing net gets one ``sg13g2_buf_4`` in each channel that it crosses,
placed under its own track before global routing: 621 repeaters for the 200
nets over lane 0, beside 42 buffers on lane 0's own outputs. Even at 4.0 um,
62 hops went round a lane, so each hop between repeaters is held to Metal5
and TopMetal1 and to 1.2 times its span plus 20 um. The result SRAM moved up
by its 10 um halo, which had taken the rows of the channel under the
corridor.

.. list-table:: Run corridor-1 against release 1.0
   :header-rows: 1

   * - figure
     - release 1.0
     - corridor-1
   * - corridor
     - 733.92 um, 223 tracks, 219 free
     - 936.0 um, 233 tracks, 233 free
   * - nets routed round a lane
     - 20 of 171
     - 0
   * - data-slew misses after routing, before repair
     - 3, worst 1.47 ns
     - 0, worst 0.710 ns
   * - detailed-route violations
     - 0
     - 0
   * - lane IR drop VDD / VSS (limit 2.0%)
     - 0.27%
     - 0.332% / 0.321%
   * - sign-off setup / hold
     - +1.946 / +0.129 ns
     - +2.135 / +0.127 ns
   * - sign-off worst data-pin slew (limit 1.263 ns)
     - 1.244 ns
     - no pin over at any corner

The lane took setup +1.679 ns and hold +0.097 ns with its new straps, with no
routing violation. A trial with the north inset one row larger (4.62 um, run
inset-row-trial, not kept) also routed with no overflow, no net round a lane,
no violation and no data-slew miss (worst 0.701 ns), setup +2.200 ns.

Lane clock pins (runs top-clock-0 to top-clock-5)
-------------------------------------------------

With the new floorplan the flat clock check failed. The lanes' ``core_clk``
pins were matched within 0.244 ns at slow against 0.20 ns, the same gated or
not. The tree builder reached lane 0's pin the long way (down to channel 1,
back to channel 0, through the strip), while lanes 1 to 3 were reached over
the corridor on TopMetal1. The builder times every wire as a placement
estimate, about 2.5 ohm/um, and the router then put those hops on
TopMetal1, so lane 0 was late by about 0.15 ns after the tree, 0.18 ns after
global routing and 0.23 ns after detailed routing. After global routing and
again in the routing ECO, a buffer now goes above each lane pin that is more
than 0.06 ns ahead of the latest (three each time), and clock hops over a
lane are held to Metal5 and TopMetal1 like the data hops.

The strip was sized at 1.11 times the synthesis area. With gating the cells
grow 12.9% to the final layout (placement repair 17.8k um2, clock trees
10.6k, hold buffers 8.3k, port buffers 3.3k on 308.2k), so the factor is now
1.13.

.. list-table::
   :header-rows: 1

   * - project's check
     - top-clock-0
     - top-clock-5
   * - lane pin match, slow / fast (limit 0.20 ns)
     - 0.244 / 0.096 ns
     - 0.044 / 0.036 ns
   * - flat core skew, slow / fast (limit 0.80 ns)
     - 0.575 / 0.194 ns
     - 0.317 / 0.145 ns
   * - largest clock slew, slow (limit 320 ps)
     - 160.5 ps
     - 140.7 ps
   * - strip utilization (56% within 2 points)
     - 56.5%
     - 55.8%
   * - die
     - 1338.72 x 3735.48 um
     - 1338.72 x 3743.04 um, 5,010,883 um2

Sign-off's slack, electrical and clocks groups passed on top-clock-5, with
setup +1.747 ns at slow and hold +0.128 ns at fast.
