Fill to the kit's filler rules (release 1.2)
=============================================

Release 1.1 filled the lower metals with the kit's fill script, whose boxes
are 2 x 5 um, 1.2 um apart and 1.0 um from metal. The kit's filler rules
allow far more: metal fill at least 1 um wide (M*Fil.a1), 0.42 um from metal
(M*Fil.c) and from other fill (M*Fil.b), 1 um from TRANS (M*Fil.d), and at
most 5 um across the box of each merged fill shape (M*Fil.a2), as the kit's
layout rules give them in section 5.18 and in the extra rules. Routed logic
leaves Metal2 and Metal3 mostly in gaps of a few free tracks, which the
script's boxes never entered, so the block's 800 um windows stayed under 25%
on Metal2 to Metal5 (run top-signoff-1.1).

Fill step
---------

``flow/common/fill.py`` now draws the lower metals itself:

- Pieces come from a fixed set of sizes: 5 x 5, 5 x 2.5, 5 x 1.5, 5 x 1,
  2.5 x 2.5, 2.5 x 1 and 1 x 1 um, each upright and lying. Each size in turn
  is stepped over what is still free, from an origin of its own in each free
  area, 0.42 um from every piece placed before. A gap between wires under
  1.84 um (1 um and 0.42 um on each side) gets no piece.
- Free space is the layer's region less its metal and pins grown by
  0.42 um, TRANS and NoMetFiller grown by 1.0 um, and the kept-out cells
  (the SRAMs on Metal1 to Metal4, and at the top the lanes).
- Clock nets (``USE CLOCK`` in the DEF) and the Gray pointer bits, traced
  from each synchronizer's first stage back through its buffers to the
  pointer register, keep 1.0 um (1.1 um drawn, for the via pads) from fill
  on their own layer and on the metals above and below. At the top the same
  wires are marked no-fill for the kit's TopMetal script.
- Positions are moved down to the 5 nm grid, which keeps a piece inside
  free space whose edges lie on the grid. Two pieces stepped from the
  origins of free areas closer than 0.42 um are both dropped (up to 67 on
  a layer).
- Each layer is filled to at most 50% of every 100 um tile, counting the
  metal already drawn; pieces of a tile over that are kept by a hash of
  their position. This keeps open areas, Metal5 over the SRAMs above all,
  far under the kit's maxima of 60% global and 75% a window. Routed logic on
  Metal2 and Metal3 stays under the target by lack of room.
- Activ is filled as at 1.1 (3.4 um squares on a 5.0 um pitch, 1.5 um from
  every cell), now in the lane too, where the SRAM halos take 701 squares
  (8,104 um2); the top adds 1,769 outside the lanes.
- TopMetal1 and TopMetal2 are filled at the top by the kit's script, as
  before. Its boxes keep the TopMetal filler rules (5 to 10 um wide, 3 um
  from metal).

The step checks what it keeps on each lower metal and stops on any slip:
every piece at least 1 um wide, no merged shape over 5 um, no two pieces
closer than 0.42 um, none closer than 0.42 um to metal, 1.0 um to TRANS or
1.0 um to a clock or Gray wire, all on the grid and inside the region. Two
altered copies of the step showed the checks stopping it: a 0.8 um piece
size (``ERROR Metal1 fill piece narrower than 1 um``) and a 0.40 um step
with the dropping of close pieces taken out (``ERROR Metal1 fill pieces
closer than 0.42 um``). ``make fill-cases`` adds two layouts that must fill
(a 1.84 x 20 um Metal2 gap takes four 1 um pieces, a 1.6 um gap none, and a
40 x 2.2 um Metal3 gap takes eight pieces of at most 5 um), each filled
twice to the same checksum, beside the three bad inputs of 1.1. The lane
fills in 70 s and the top in 95 s, and the lane's GDS repeats to the same
checksum (d50a506f...).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - fill
     - result
   * - fill-1.2a
     - pieces as above, clock and Gray wires kept clear on their own layer
       only
     - lane's drc with the extra rules and lvs pass (lane-drc-1.2a,
       lane-signoff-1.2a); with the fill in the extraction the flat core_clk
       skew at slow rose by 0.030 ns and the Gray read spread by 0.016 ns
       (fill-timing-1.2a), from fill over and under those wires
   * - fill-1.2b
     - the same, kept clear on the metals above and below too
     - skew +0.006 ns, Gray spread +0.003 ns at most (fill-timing-1.2b);
       lane's drc with the extra rules (lane-drc-1.2b, 594 s) and the lane's
       whole sign-off (lane-signoff-1.2b) pass

Density
-------

``make density-report`` forms each layer and places the 800 um windows as
the kit's density deck does (27 windows on the top; none fits in the
763.56 um lane). On the release 1.1 top it gives the deck's figures to the
deck's rounding. Figures in %, global / lowest window / highest window.

.. list-table:: Top (run density-1.2 on fill-1.2b; the 1.1 column is the release 1.1 GDS)
   :header-rows: 1

   * - layer
     - no fill
     - release 1.1 fill
     - release 1.2 fill
     - kit's limits
   * - Activ
     - 34.50 / 33.82 / 35.51
     - 34.91 / 34.42 / 35.67
     - 35.56 / 35.12 / 36.36
     - 35 to 55 global, 25 to 65 a window
   * - Metal1
     - 29.65 / 29.17 / 30.65
     - 30.27 / 29.58 / 31.56
     - 43.39 / 42.42 / 46.23
     - 35 to 60 global, 25 to 75 a window
   * - Metal2
     - 16.52 / 12.24 / 17.64
     - 20.01 / 15.04 / 21.54
     - 35.38 / 33.90 / 35.45
     - as Metal1
   * - Metal3
     - 19.21 / 16.50 / 21.88
     - 21.99 / 18.44 / 24.14
     - 37.48 / 33.36 / 37.83
     - as Metal1
   * - Metal4
     - 21.79 / 14.56 / 23.45
     - 27.83 / 19.70 / 29.19
     - 46.58 / 42.99 / 47.72
     - as Metal1
   * - Metal5
     - 24.92 / 13.85 / 29.10
     - 35.15 / 24.35 / 38.69
     - 48.46 / 44.23 / 49.93
     - as Metal1
   * - TopMetal1
     - 18.15 / 2.00 / 34.97
     - 33.51 / 27.09 / 44.35
     - 32.46 / 24.40 / 44.34
     - 25 global, no window rule
   * - TopMetal2
     - 10.04 / 9.99 / 10.38
     - 41.48 / 41.06 / 42.05
     - 40.27 / 35.98 / 41.65
     - 25 global, no window rule

.. list-table:: Lane, global (run density-1.2; the 1.1 column from the release 1.1 lane GDS)
   :header-rows: 1

   * - layer
     - no fill
     - release 1.1 fill
     - release 1.2 fill
   * - Activ
     - 35.34
     - 35.33
     - 36.16
   * - Metal1
     - 30.89
     - 31.39
     - 42.77
   * - Metal2
     - 18.11
     - 20.78
     - 35.07
   * - Metal3
     - 20.59
     - 22.95
     - 37.71
   * - Metal4
     - 24.71
     - 30.17
     - 47.49
   * - Metal5
     - 28.67
     - 39.15
     - 49.76

Every window of the top now stands at least 8.4 points above the 25%
minimum (Metal3 at 33.36%, over the top's strip at the north end) and at
least 25 points under the 75% maximum. The margin is needed because the
chip's windows stand on its own grid, up to 400 um off the block's; the
block's windows vary by under 6 points on any metal, so a shifted window
stays above 25%. Every global figure is at least 10 points under 60%. The
lowest TopMetal1 window (24.40%) fell from 27.09% because fill keeps clear of
the clock wires on Metal5 and TopMetal1; the deck has no TopMetal window
rule.

Timing with fill
----------------

``make fill-timing`` (scripts/fill_timing.mk) puts each level's own fill in
the extraction as wires of one ground net. The extraction passes over fill
objects (DEF FILLS) or counts only some of them, so ground wires are used;
floating fill couples less than grounded fill, so the figures bound the
effect from above. The lane's views hold the lane's fill and the top's views
the top's fill. Neither sees the other level's fill: the top's TopMetal fill
over a lane is not in the lane's extraction. Run fill-timing-1.2b, in ns:

.. list-table::
   :header-rows: 1

   * - figure
     - scope and corner
     - no fill
     - fill
     - change
   * - setup slack
     - lane, and flat, slow
     - 1.322
     - 1.137
     - -0.185
   * - setup slack
     - top alone, slow
     - 1.673
     - 1.627
     - -0.046
   * - hold slack
     - lane and flat, fast (func and shift)
     - 0.080
     - 0.097
     - +0.017
   * - hold slack
     - top alone, fast
     - 0.127
     - 0.135
     - +0.008
   * - core_clk skew
     - lane, slow / fast
     - 0.224 / 0.102
     - 0.224 / 0.104
     - +0.000 / +0.002
   * - core_clk skew
     - flat, slow / fast
     - 0.317 / 0.145
     - 0.323 / 0.145
     - +0.006 / +0.000
   * - lane_clk skew
     - lane and flat, slow / fast
     - 0.036 / 0.032
     - 0.036 / 0.032
     - 0
   * - Gray spread, write / read
     - lane, slow
     - 0.269 / 0.183
     - 0.271 / 0.185
     - +0.002 / +0.002
   * - Gray spread, write / read
     - flat, slow
     - 0.257 / 0.177
     - 0.260 / 0.179
     - +0.003 / +0.002
   * - Gray spread, write / read
     - lane and flat, fast
     - 0.095 / 0.069
     - 0.095 / 0.070
     - +0.001 at most

Slow setup loses 0.185 ns on the lane's worst path (the phase accumulator)
and keeps 1.137 ns. Hold gains, as fill only adds delay. Every timing target
of 1.1 holds with the fill in the extraction, and no path needed a fix.
Sign-off's own timing reads the database, which holds no fill, so its
figures are the unfilled ones.
