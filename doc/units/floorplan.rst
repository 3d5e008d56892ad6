Floorplan
---------

The lane is a rectangle of 1,303.68 x 801.36 um that spans the width of the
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
  of macros and their halos, and the block is about 1.3 mm wide for the top
  strip, so every partition spans the same width.
- The macros and halos take 339,761 um2 of the core (table below).
- Synthesis gave 319,063 um2 of standard cells. The scan flip-flops add
  14.5 um2 to each of the 3,418 registers, and repair at placement added
  another 5%, so 386,000 um2 is placed.
- At 56%, that needs 689,600 um2 of placeable area, so the core is
  1,029,300 um2, or 792 um high at the fixed width. We round up to 210 rows
  of 3.78 um (793.80 um).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 1,303.68 x 801.36 um
   * - core
     - 1,299.84 x 793.80 um at (1.92, 3.78)
   * - core area
     - 1,031,813 um2
   * - macros and halos inside the core
     - 339,761 um2
   * - placeable area
     - 692,052 um2
   * - standard cells at placement
     - 386,006 um2 (55.8%)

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

- the band between the strips, 445.5 um high across the whole lane,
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
3.36 um, so that a TopMetal1 track of the top can land over each one.
``core_clk`` stands in the middle of the north pins, close to the middle of
the lane.

.. list-table::
   :header-rows: 1

   * - group, west to east
     - edge
     - pins
   * - ``lane_clk``, ``lane_rst_n``, ``lane_i``, ``lane_q``, ``lane_frame``
     - west, y 381 to 402 um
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
the lane, and its abstract leaves that layer open there.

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

TopMetal1 wires are 1.64 um wide at 1.64 um spacing, a pitch of 3.28 um.
With 5% spare, 211 wires need 692 um, and we keep 720 um (219 tracks), from
x 291.84 to 1,011.84 um. The platform's TopMetal1 tracks are 2.28 um apart,
which is below that pitch, so the top has to make its own TopMetal1 tracks at
3.28 um to use the corridor fully.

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
     - 60.0
   * - Metal5
     - horizontal straps over logic and SRAMs
     - 2.2
     - 30.24
   * - TopMetal1
     - vertical straps, 5 pairs on each side of the corridor, which are the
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
     - 1,073 each
   * - 3
     - ``lane_clk``
     - 199

Checks
~~~~~~

The project's floorplan check reads the placed lane and the flow's settings
and holds them to the targets above: utilization, halos, macro orientations,
pin sides, the corridor, routing and supply layers, and the scan chains.
It is run by ``make check-floorplan``, and ``make check-floorplan-cases``
shows it failing on each case in ``tests/cases/floorplan``.

At placement, with scan flip-flops, ideal clocks, 5% OCV and the clock
uncertainties, the worst setup slack at the slow corner is +1.55 ns and the
total negative slack is 0. The figures rest on placement estimates of the
wires.
