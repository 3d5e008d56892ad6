Floorplan
---------

The lane is a rectangle of 1,303.68 x 763.56 um that spans the width of the
block. Its four SRAMs lie in two strips along the north and south edges with
their pins facing a central logic band. The snapshot pair takes the two
north corners, with the core pins between them, and the partial and power
RAMs take the two south corners. The samples enter at the middle of the west
edge, where the lane clock domain is kept in a small region. Data runs from
the snapshot macros at the top of the band, through the wipe-off and the
correlators in its middle, down to the partial buffer, the transform and the
power RAM at the bottom.

Outline
~~~~~~~

Utilization is the standard-cell area, fill excluded, over the placeable
area, which is the core less the macros and their 10 um halos clipped to the
core. The lane is held to 56% at placement, within 2 points.

We fixed the width first and derived the height from the first synthesis:

- The width is 2,708 sites (1,299.84 um). The south strip needs 1,122.78 um
  of macros and 20 um of halo between them, and the block is about 1.3 mm
  wide for the top strip, so every partition spans the same width.
- The macros and halos take 339,761 um2 of the core (table below).
- Synthesis at 12 hypotheses gave 296,677 um2 of standard cells. The scan
  flip-flops add 14.5 um2 to each of the 3,186 registers, and repair at
  placement added another 4%, so 357,569 um2 is placed.
- At 56%, that needs 638,500 um2 of placeable area, so the core is
  978,300 um2, or 753 um high at the fixed width. We round up to 200 rows
  of 3.78 um (756.00 um).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 1,303.68 x 763.56 um
   * - core
     - 1,299.84 x 756.00 um at (1.92, 3.78)
   * - core area
     - 982,679 um2
   * - macros and halos inside the core
     - 339,761 um2
   * - placeable area
     - 642,918 um2
   * - standard cells at placement (closure-flow)
     - 359,892 um2 (56.0%)
   * - standard cells routed, fill excluded (lane-signoff-3)
     - 371,484 um2 (57.8%)

The margin between core and die is one row at the north and south edges and
four sites at the east and west edges. The channels between partitions
belong to the top.

Macros
~~~~~~

The IHP SRAMs have all their signal pins on the bottom edge of the LEF. The
north strip therefore stays in N, and the south strip is mirrored to FS so
that its pins face up. The two-port search RAMs are found by the pattern of
their master, so the 512-word versions above 16 hypotheses take the same
places.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - corner
     - orientation
   * - ``u_snapshot_even``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - north-west
     - N
   * - ``u_snapshot_odd``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - north-east
     - N
   * - ``u_partial_ram``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - south-west
     - FS
   * - ``u_power_ram``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 419.95 x 136.97
     - south-east
     - FS

Each macro is pushed into its corner of the core and has a halo of 10 um on
every side. Rows are cut at the halos. This leaves three channels for
logic:

- the band between the strips, about 408 um high across the whole lane,
- a gap of 446 um between the snapshot macros, which holds the core pins and
  their registers,
- a gap of 157 um between the south macros, which carries the partial sums
  to the transform and the power RAM.

Only N, FN, S and FS are allowed for any macro.

Pins
~~~~

The lane clock, its reset and the samples are on the west edge, on Metal3,
centred on the logic band. Every other pin is on the north edge, on Metal4,
in the gap between the snapshot macros and inside the TopMetal1 corridor.
The north pins are grouped by prefix from west to east, no closer than
3.36 um. The top's TopMetal1 tracks over a lane are 4.0 um apart, so a net
that crosses a lane reaches its own track through a repeater in the channel
above it.
``core_clk`` stands in the middle of the north pins, close to the middle of
the lane.

.. list-table::
   :header-rows: 1

   * - group, west to east
     - edge
     - pins
   * - ``lane_clk``, ``lane_rst_n``, ``lane_i``, ``lane_q``, ``lane_frame``
     - west, y 361 to 382 um
     - 7
   * - ``core_rst_n``, ``test_mode``, ``scan_en``
     - north
     - 3
   * - ``scan_in``, ``scan_out``
     - north
     - 8
   * - ``dsk_``
     - north
     - 11
   * - ``snap_``
     - north
     - 11
   * - ``cfg_``
     - north
     - 20
   * - ``core_clk``
     - north
     - 1
   * - ``cmd_``
     - north
     - 19
   * - ``st_``
     - north
     - 4
   * - ``pk_``
     - north
     - 26

The north pins span x 529 to 872 um.

TopMetal1 corridor
~~~~~~~~~~~~~~~~~~

The top routes the nets of lanes 1 to 3 northward over lane 0 on TopMetal1,
so the lane keeps a corridor free of its own TopMetal1 straps, centred on
the lane, and its abstract leaves that layer open there. The corridor is
sized from the number of nets that cross lane 0.

.. list-table::
   :header-rows: 1

   * - nets over lane 0
     - count
   * - ``dsk_``, ``pk_``, ``st_`` and scan of lanes 1 to 3 (3 x 49)
     - 147
   * - one copy of ``cfg_``, ``cmd_``, ``snap_``
     - 50
   * - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``
     - 4
   * - total
     - 201

The placed top counts the same 201 nets over lane 0 (run corridor-1),
which is the ``corridor_nets`` setting. The top lays its TopMetal1 tracks
4.0 um apart. The wire's own pitch of 3.28 um (1.64 um width and spacing)
leaves a 1.9 um via pad no room beside the next wire, and the top's detailed
route at that pitch ended with 1,153 violations on TopMetal1 (run
corridor-pitch-3.28).

- With 15% spare, 201 nets need 232 tracks.
- Two more pitches keep the outer wires clear of the straps wherever the
  top's track grid falls, so the corridor is 234 x 4.0 = 936 um wide.
- Centred on the lane, it runs from x 183.84 to 1,119.84 um, which is 208.80
  to 1,144.80 um in the top, where it holds 233 tracks.

The lane's TopMetal1 straps start at the corridor's edges, three pairs on
each side, and its LEF leaves TopMetal1 open between them. While the grid is
built, a blockage one track inside the corridor keeps the grid's TopMetal1
out of it. It stands inside because the grid generator drops a strap that
comes within about a spacing of a blockage, which removed the straps at the
corridor's edges.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width (um)
     - pitch of a VDD and VSS pair (um)
   * - Metal1
     - rails along the rows
     - 0.44
     - 7.56
   * - Metal4
     - vertical straps over the logic
     - 1.8
     - 30.0
   * - Metal5
     - horizontal straps over logic and SRAMs
     - 4.4
     - 30.24
   * - TopMetal1
     - vertical straps, 3 pairs on each side of the corridor, which are the
       lane's supply pins
     - 6.0
     - 60.0

Metal1 and Metal5 both run horizontally, so the Metal4 straps join the rails
to Metal5, and they also carry the supply across the corridor, where
TopMetal1 is absent. Over the SRAMs, Metal5 straps cross the macros' supply
pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), which stand upright on Metal4.
Signals use Metal1 to Metal5. The drop inside the lane must stay under 2.0%
of the supply.

Lane clock region
~~~~~~~~~~~~~~~~~

The lane clock registers and every synchronizer stage, 217 flip-flops of
13,780 um2, are placed in a region of 172.3 x 160 um at the west pins, sized
for 50% density. This keeps the lane clock tree short and gives each bit of
a Gray pointer a short path to its synchronizer.

Scan chains
~~~~~~~~~~~

Every flip-flop is swapped for its scan twin after the floorplan, and the
chains are stitched by place after a first placement. Each chain stays in
one clock domain and never ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
   * - 0, 1, 2
     - ``core_clk``
     - 996 each
   * - 3
     - ``lane_clk``
     - 199

Clock trees
~~~~~~~~~~~

Both trees are built after placement, with leaf clusters of at most 8 sinks
because the kit's fanout limit of 8 holds on clock nets too. The tree
builder takes the SRAM clock pins into the register tree, so they are
balanced with the flip-flops. Before the tree every port that switches gets
a buffer of its own, and ``test_mode``, which the port buffering skips under
case analysis, gets one by hand.

The figures below are nominal propagated arrivals at every sink, flip-flops
and SRAM clock pins, without derates, measured on the routed lane with its
extracted wires by the project's clock check at release 1.0
(closure-checks). The buffer counts are those of the tree stage. With the
clock gates of release 1.1 the tree builder puts one buffer after every gate,
and the tree has 672 buffers. It then gave 0.895 / 0.407 ns of insertion
and 0.225 / 0.101 ns of skew at slow / fast, with the largest clock-pin slew
130.5 ps at slow (gating-lane-1).

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - buffers
     - insertion, slow / fast (ns)
     - skew, slow / fast (ns)
     - budget (ns)
   * - ``core_clk``
     - 2,994 (6 SRAM pins)
     - 563
     - 0.881 / 0.400
     - 0.226 / 0.110
     - 2.3 insertion, 0.3 skew
   * - ``lane_clk``
     - 199
     - 30
     - 0.438 / 0.191
     - 0.029 / 0.015
     - 2.3 insertion, 0.5 skew

In shift mode both clock pins carry ``scan_clk``, so the lane clock tree and
the core tree meet on the Gray pointer bits, whose synchronizers sit next to
their source registers. With the core tree 0.4 ns later than the lane tree
these short paths missed hold by up to 60 ps in shift mode at the fast
corner. From the clock tree on, the flow therefore times and repairs both
modes at the slow and the fast corner together, with ``scan_en`` free in
the functional mode so that the scan paths are repaired too.

Routing
~~~~~~~

Signals use Metal1 to Metal5. Global routing keeps 20% of Metal1, 35% of
Metal2, 50% of Metal3 and 85% of Metal4 and Metal5, since the lower layers
carry the rails and the pin access. Hold is padded to 0.1 ns at the clock
tree and at global routing, which the SRAM data inputs need at the fast
corner, and antenna diodes are placed after global routing. The detailed
route cures the remaining antenna faults with metal jumpers. An ECO stage
then reads the routed lane with its extracted wires, repairs what is left
against a setup margin of 0.1 ns and a hold margin of 0.05 ns, and routes
only the nets that it changed. Fill cells go in last, plain fill only,
because the kit's decap cells break Metal1 spacing.

Results
~~~~~~~

The routed lane at the sign-off of release 1.0 (lane-signoff-3), with
extracted parasitics (maximum RC at the slow corner, minimum at the fast
one), 5% OCV and the clock uncertainties:

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
   * - worst setup slack, slow (ns)
     - +1.692
     - +21.720
   * - worst hold slack, fast (ns)
     - +0.068
     - +0.068
   * - worst hold slack, typical (ns)
     - +0.148
     - +0.148
   * - router violations, antenna faults
     - 0, 0
     -
   * - DRC markers, LVS faults
     - 0, 0
     -
   * - utilization, fill excluded
     - 57.8%
     -

Sign-off measures the static IR drop with the activity of the top's
workload run at the typical corner and ideal supplies on the lane's
TopMetal1 straps, against the lane's 2.0%. At release 1.0, with five strap
pairs on each side of a 734 um corridor, the drop was 0.27% on VDD and 0.26%
on VSS (lane-signoff-3), with both worst points at clock buffers near the
north edge inside the corridor, where the supply runs sideways on Metal5 and
reaches the rails through the Metal4 straps. With three pairs a side the
drop rose to 0.332% on VDD and 0.321% on VSS (run corridor-1), and with
the clock gates it fell to 0.22% on each rail (2.68 mV and 2.59 mV,
lane-signoff-1.1), since gating lowered the lane's power from 22.56 to
19.70 mW.

The grid was first built with Metal4 straps every 60 um and Metal5 straps of
2.2 um. A vectorless estimate at the typical corner (96 mW, inputs switching
at 0.2 a cycle) gave 3.5% on each rail in the corridor, and the grid of the
power grid section (Metal4 every 30 um, Metal5 4.4 um) brought it to 1.7%
with the same timing (run lane-ir). Every sign-off run of the lane has that
grid.

Metal fill
~~~~~~~~~~

The lane's GDS is filled on Metal1 to Metal5, its own routing layers, and
not inside its SRAMs. TopMetal1 and TopMetal2 are filled only in the top's
merged GDS, because fill there that the top's router cannot see would short
the top's wires over the lane. The kit's density rules are therefore checked
on the top, and the lane's sign-off configuration says why they are off for
the lane.

Views for the top
~~~~~~~~~~~~~~~~~

``make handoff`` collects what the top takes of the routed lane in
``build/reacq_lane/views``: the GDS, the final netlist, DEF and SPEF, the
constraints of both modes, one LEF and a Liberty view at each of the slow,
typical and fast corners. Each view is written in a session of its own from
the routed parasitics and from the functional constraints without port
drivers and with ``scan_en`` free, so one view for each corner keeps both
the functional and the scan arcs. The extraction is nominal, so the slow and
fast views scale its capacitance by 1.12 and 0.88, as the top's views and
sign-off do. Until release 1.1 the lane's views had nominal wires at every
corner, 0.031 ns short of the flat core clock latency at the slow corner
(run views-latency). The LEF closes Metal1 to Metal5 over the whole lane and
leaves TopMetal1 open apart from the supply straps.

Checks
~~~~~~

The project's floorplan check reads the placed lane and the flow's settings
and holds them to the targets above: utilization, halos, macro orientations,
pin sides, the corridor, routing and supply layers, and the scan chains.
It is run by ``make check-floorplan``, and ``make check-floorplan-cases``
shows it failing on each case in ``tests/cases/floorplan``.

At placement, with scan flip-flops, ideal clocks, 5% OCV and the clock
uncertainties, the worst setup slack at the slow corner is +1.63 ns and the
total negative slack is 0 (closure-flow). The figures rest on placement
estimates of the wires.
