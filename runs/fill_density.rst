Metal fill and the kit's density rules
======================================

Release 1.0 had no fill, and sign-off did not judge density. Run
fill-density-1 built the fill step on the release 1.0 GDS of both levels and
ran the sign-off command's drc (with ``density = true``) and lvs on the
filled files.

The kit's fill script fills only inside a seal ring (layer 39/0), which
neither level has. The fill step (``flow/common/fill.py``) copies the layers
that the script reads into a scratch layout, draws a temporary ring around
the outline, runs the script, and copies only the fill shapes of the top
cell back, on datatype 22. It prints the shapes added on each layer and fails
when a layer that it should fill gets none, or when the layout has no
outline (``make fill-cases``). The lane fills Metal1 to Metal5 and keeps out
of its SRAMs on Metal1 to Metal4. The top fills Metal1 to Metal5 outside the
lanes and SRAMs, and TopMetal1 and TopMetal2 over the whole block. Activ is
filled at the top with the kit's 3.4 um squares on a 5.0 um pitch, 1.5 um
from every cell that draws anything but metal, by our own tiled fill: the
kit's script placed 975 squares where ours placed 1,919, which the top needs
to reach the global Activ minimum.

.. list-table:: Density by the kit's density deck, release 1.0 layout, %
   :header-rows: 1

   * - rule
     - minimum
     - lane before / after fill
     - top before / after fill
   * - AFil.g, Activ
     - 35
     - 35.46 / 35.46
     - 34.61 / 35.05
   * - GFil.g, GatPoly
     - 15
     - 21.21 / 21.21
     - 21.30 / 21.30
   * - M1.j
     - 35
     - 31.18 / 31.68
     - 29.90 / 30.51
   * - M2.j
     - 35
     - 18.25 / 20.62
     - 16.70 / 19.87
   * - M3.j
     - 35
     - 20.97 / 22.84
     - 19.68 / 21.85
   * - M4.j
     - 35
     - 24.86 / 30.15
     - 22.13 / 27.70
   * - M5.j
     - 35
     - 28.83 / 39.58
     - 25.40 / 35.12
   * - TM1.c
     - 25
     - 9.12 / 9.12
     - 19.11 / 29.84
   * - TM2.c
     - 25
     - 0 / 0
     - 10.18 / 41.56

Every upper limit passes. In the top's 800 um windows after fill, Metal2
stays under 25% in 27 windows (15.6 to 20.7%), Metal3 in 27 (18.3 to 23.5%),
Metal4 in 5 (19.9 to 22.8%) and Metal5 in 3 (21.7 to 24.8%), the last two
over the strip. The top's windows before fill were not measured: the deck's
window step took over 20 minutes a rule and was stopped.

.. code-block:: text

   FAIL  drc          3 of 11 items passed, 1649 s
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
           fail rule/M2Fil.h: 27 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ...'
           fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.'
           fail rule/M3Fil.h: 27 of '5.18. M3Fil.h: ...'
           fail rule/M4.j: 1 of '5.17. M4.j: Min. global Metal4 density [%]: 35.00.'
           fail rule/M4Fil.h: 5 of '5.18. M4Fil.h: ...'
           fail rule/M5Fil.h: 3 of '5.18. M5Fil.h: ...'
   PASS  lvs          12 of 12 items passed, 465 s

Apart from the density rules, drc passed: the GDS held to the database
(cells, wires and vias), and 590 rules of the kit's deck with no marker, the
Activ fill rules among them. The lane's drc (with the extra rules) and lvs
passed on its filled GDS, and the top's lvs took the lane from that report.
The top's drc took 27.5 minutes, 22 of them in the density deck.

The global minima are rules for a whole chip. The kit's fill script draws
boxes of 2 x 5 um, 1.2 um apart and 1.0 um from metal, which routed logic
seldom leaves room for, so it added only 0.5 to 5 points on Metal1 to
Metal4. The kit's filler rules allow much finer fill (at least 1 um wide,
0.42 um from metal and from other fill), which this fill did not use. On a
crop of the lane, a denser fill of our own reached about 6 points more on
Metal2 and Metal3. The failing rules stood in ``signoff/pending`` with their
figures, and the integration notes gave them to the chip. Release 1.2 fills
to the filler rules and meets every window rule (``runs/fill_rules.rst``).

Fill is in the GDS alone, so sign-off's extraction does not see it.
``make fill-slack`` (release 1.1) estimated its effect: for each layer it measures the
capacitance that fill adds to the signal wires near it, taking fill as
grounded (an upper bound), scales the slow extraction of each level by the
worst layer's rise (Metal5: 1.055 in the lane, 1.043 at the top), and times
again. The lane's worst setup slack at slow fell from 1.574 to 1.524 ns,
alone and flat, and no path failed.

The fill took 36 s and 0.72 GB on the lane, 50 s and 0.77 GB on the top, and
gives the same checksum when repeated.

Release 1.1 (run top-signoff-1.1)
---------------------------------

On the release 1.1 layouts, filled by the same step, sign-off's drc of the
top failed on nine density rules and on nothing else. The lane's drc and lvs
and the top's lvs passed. The global Activ minimum, met by 0.05 points on the
release 1.0 layout, is now missed by 0.09 points: the gated top has fewer
cells and its Activ fill found 20,450 um2 of room, against 22,184 um2 before.
Activ fill in the SRAM halos inside the lanes would cover it, and was not
tried.

.. list-table:: Top, release 1.1, filled, by the kit's density deck
   :header-rows: 1

   * - layer
     - minimum
     - density
   * - Activ
     - 35%
     - 34.91%
   * - GatPoly
     - 15%
     - 21.49%
   * - Metal1 / Metal2 / Metal3 / Metal4
     - 35%
     - 30.27% / 20.01% / 21.99% / 27.83%
   * - Metal5
     - 35%
     - 35.15%
   * - TopMetal1 / TopMetal2
     - 25%
     - 33.51% / 41.48%

Windows of 800 um under 25%: Metal2 27, Metal3 27, Metal4 5, Metal5 2. The
drc check took 49.5 minutes, most of it in the window rules of the failing
layers (19 minutes for Metal2 alone). The nine rules stand in
``signoff/pending``.

On the release 1.1 layouts ``make fill-slack`` found Metal5 the worst layer
again (1.055 in the lane, 1.056 at the top), and the flat setup slack at slow
fell from 1.322 to 1.227 ns, -0.095 ns (run release-1.1).
