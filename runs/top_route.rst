Top detailed route
==================

The first detailed route of the top ended with eight violations that the
router could not remove, and extraction then refused the layout:

::

    violation type: Short
        srcs: net:aid_data[23] net:VDD
        bbox = (852.8600, 3753.3950) - (853.0600, 3753.5400) on Layer Metal4
    ...
    [WARNING DRT-9910] 8 violations are left after 9 rounds; this layout does not close.
    [ERROR RCX-0577] 7 faults of the layout; no parasitics are kept.

All eight lie on north ports (``aid_data``, ``scan_en``, ``test_mode``,
``scan_out[9]``) at the die's top edge. The top row's rail runs along that
edge, and the grid's via stacks from it up to each TopMetal1 strap land on
Metal4, the layer of the north pins, which placement had put on the same
tracks. The router also reported 3,316 shorts that it does not count, and
the router's checker listed them all as VDD or VSS against a blockage on
Metal3 or Metal5 at x = 1332 um: the via stacks of the east margin's rails
run through the blockages that close that margin's lower layers.

Fix
---

- Before global routing, each north port whose pin lies within 1 um of a
  TopMetal1 strap is moved to the nearest free Metal4 track clear of it. 26
  ports moved, none by more than a few microns.
- The east margin's blockages are removed in the finish stage, once routing
  is done. They are no metal and only steer the router.

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - after the fix
   * - router violations
     - 8 (shorts and one spacing, north ports to VDD)
     - 0
   * - checker shorts against blockages
     - 3,316
     - 0 (after the finish stage)
   * - antenna violations after routing
     - 2 nets (``lane_driver_net_44`` into ``u_lane0/cmd_data[4]``)
     - 0
   * - extraction
     - refused
     - 21,731 nets

The sign-off routing check passed on the finished layout (6 of 6 items),
with its notes that the router's checker skips some LEF58_ENCLOSURE rules and
that nets with a non-default rule were held to the LEF's spacing.

The first partial sign-off of the finished top then failed one item:

::

    fail slew/func/slow_1p08V_125C: 6 pins over; worst
        u_clock_reset/g_lane[0].u_lane_clk_mux/u_cell/S 2.665 ns (at most 2.507)

``test_mode`` is held by case analysis in both modes, so the ECO stage's
``repair_design`` left its wires to the lane clock multiplexers alone. The
case analysis is now lifted for that repair and the constraints read again
afterwards, and the electrical check passed (19 of 19 items).
