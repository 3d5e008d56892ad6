Top: the static IR drop from 1.3 to 1.4
=======================================

Sign-off's ir check read 0.39% for the top at release 1.3 and 0.55% at 1.4
(limit 1.0%), with the lane unchanged at 0.22%. The worst node moved from the
channel between lanes 0 and 1 to the strip's south edge. We compared the two
releases' supply wiring and sign-off's per-segment current and per-node
voltage files, and found that neither the grid nor the load changed. The rise
comes from how the analysis represents the decap cells' Metal1 pin shapes on
the rails of the channels. It is not a fault of the layout, and no repair of
the grid is needed.

The lines below are from sign-off's ir items of runs eco-top-signoff-2 (1.3)
and spares-top-signoff-1 (1.4):

.. code-block:: text

   drop/VDD  0.29408 % (at most 1), 3.53 mV at clkbuf_4_0_0__00355_ (729.188, 2350.72)
   drop/VSS  0.38525 % (at most 1), 4.62 mV at clkbuf_4_0_0__00355_ (728.857, 2347.81)

   drop/VDD  0.54675 % (at most 1), 6.56 mV at clkbuf_5_1__f__00355_ (758.16, 3136.89)
   drop/VSS  0.22592 % (at most 1), 2.71 mV at clkbuf_4_0_0__00355_ (728.857, 2347.81)

So the top's figure went from VSS to VDD. The VDD worst rose from 3.53 to
6.56 mV, by 4.1 mV at its new place, while the VSS worst fell from 4.62 to
2.71 mV in the same channel.

What did not change
-------------------

- The supply wiring. Both final DEFs hold the same SPECIALNETS section, byte
  for byte: 592 and 588 Metal1 followpins, 1,678 and 1,657 via stacks from
  Metal1 to Metal5, the TopMetal1 stripes and the 47 TopMetal2 straps a net.
  Every segment of the current files above Metal1 is the same in both
  releases (19,484 for VDD and 19,733 for VSS), apart from the Metal1 end of
  each Via1, which lands on the nearest rail node.
- The sources. Both runs feed each net over the same 47 TopMetal2 shapes.
  The largest change of one strap's current is 0.349 to 0.378 mA, on the
  VDD strap over the strip's south edge.
- The load. Sign-off's power list differs by the 608 spare cells (0.125 uW
  in all), 11 uW on each lane and less than 1 uW elsewhere. The decaps have
  no entry in it, so they draw nothing in the analysis. The current into the
  Metal1 rails through Via1 is 9.736 and 9.737 mA (VDD). The channels draw
  the same current in both releases, 0.113, 0.119, 0.065 and 0.016 mA from
  the strip's south edge down.
- The lane. Its 1.3 and 1.4 abstracts are identical, so the top meets the
  same six TopMetal1 pins on each net, and each lane draws 16.42 and
  16.43 mA.

Both logs report that all shapes on each net are connected.

What changed
------------

The insertion added 24,921 ``sg13g2_decap_8`` and 3,772 ``sg13g2_decap_4``
cells besides the 608 spares, and the fill cells fell from 38,593 to 13,923.
A fill cell's supply pins are only its two rail rectangles, which lie on the
followpins. A decap's VDD pin has, besides its rail rectangle, three fingers
0.26 to 0.94 um wide that reach 1.3 to 2.1 um into the cell, and its VSS pin
has three to five. The analysis takes every pin rectangle as metal of the
net. It puts a node at the centre of each one (for VDD 0.68 or 1.04 um off
the rail's centre line), and the rail's segments then run through those
nodes. Between x 299.8 and 300.7 um on the VDD rail at y 3137.40 um the 1.3
file has one straight segment, while the 1.4 file goes out to a finger's
centre and back:

.. code-block:: text

   1.3  Metal1,295.8950,3137.4000,Metal1,300.2350,3137.4000,2.532e-05

   1.4  Metal1,299.0050,3137.4000,Metal1,299.7800,3137.4000,2.226e-08
        Metal1,299.7800,3137.4000,Metal1,300.2350,3138.4420,2.226e-08
        Metal1,300.2350,3138.4420,Metal1,300.4950,3138.4420,3.556e-08
        Metal1,300.4950,3138.4420,Metal1,300.7150,3137.4000,3.556e-08

This is why the 1.4 current files are twice as large. Their Metal1 segments
went from 106,098 to 237,543 (VDD) and from 105,388 to 276,930 (VSS), and
nothing else changed. In layout terms the fingers touch the rail only at one
end and carry no current along it. The analysis, though, now gives each rail
a different resistance, which depends on the decaps along it.

The channel rails show this most, because inside the lanes' TopMetal1
corridor they are fed only from the Via1 stacks at x 173.48 and 1,156.28 um,
983 um apart. That is 301 ohm of 0.44 um Metal1 at 0.135 ohm a square. The
same cells draw the same current on each rail in both releases, so the drop
per unit of current should not change. It did, by factors from 0.19 to 2.7:

.. list-table:: Channel rails, peak drop in mV (drop per current in mV/uA)
   :header-rows: 1

   * - rail, y (um)
     - load (uA)
     - sign-off 1.3
     - sign-off 1.4
     - bare rail 1.3 / 1.4
   * - VDD, strip's south edge, 3137.40
     - 54.6
     - 2.44 (0.045)
     - 6.56 (0.120)
     - 3.76 / 3.62
   * - VDD, strip's south edge, 3129.84
     - 58.5
     - 2.59 (0.044)
     - 5.50 (0.094)
     - 4.05 / 3.92
   * - VDD, lanes 0 and 1, 2351.16
     - 79.5
     - 3.53 (0.044)
     - 1.59 (0.020)
     - 5.37 / 5.12
   * - VDD, lanes 1 and 2, 1572.48
     - 49.2
     - 3.07 (0.062)
     - 0.75 (0.015)
     - 3.58 / 3.44
   * - VSS, strip's south edge, 3133.62
     - 86.7
     - 4.48 (0.052)
     - 2.65 (0.031)
     - 6.01 / 5.74
   * - VSS, lanes 0 and 1, 2347.38
     - 88.1
     - 4.62 (0.052)
     - 2.71 (0.031)
     - 6.21 / 6.10
   * - VSS, lanes 1 and 2, 1568.70
     - 57.1
     - 3.42 (0.060)
     - 1.61 (0.028)
     - 4.21 / 4.04

On the two VDD rails at the strip's south edge the modelled resistance rose
2.1 and 2.7 times, and on one lightly loaded VDD rail between lanes 1 and 2
(y 1564.92 um) 1.3 times. On the other twelve channel rails it fell to 0.19
to 0.59 of its 1.3 value. The worst node therefore moved to the strip's south
edge. Away from the channels the two runs agree. The strip's worst node is
0.71 and 0.82 mV (VDD) and 0.76 and 0.75 mV (VSS). The west margin stays
under 0.3 mV, and each lane's node is at 0.42 mV (VDD) and 0.40 mV (VSS).

Bare-rail estimate
------------------

To find the rails' drop without the pin shapes, the script solves each
channel rail as one wire of the followpin's width and sign-off's Metal1 sheet
resistance. The wire runs between the innermost feeds on either side of the
peak, which are held at the drops that sign-off found there, and it carries
the currents of sign-off's power list at the cells' terminals. The two
releases agree within 5% (last column above). The worst rail is VSS between
lanes 0 and 1, at 6.2 mV (0.52%), which is 0.74% with the lane's 0.22%.
Sign-off's 1.3 figures on the loaded rails are 14 to 35% below the bare
rail. The cells' own rail rectangles lie on the followpin and add no metal,
so the layout gives no reason for that difference, and we did not find one.
We take the bare-rail figure as the channels' drop. It is within the top's
1.0% share of the specification's 3% and within the 3% with the lane added.

Decision
--------

- Cause: the analysis models the rails through the decaps' pin fingers,
  which changed the modelled resistance of every channel rail by a factor of
  0.19 to 2.7. Grid, sources, load and the lane's view are unchanged.
- There is no fault and no repair. The 1.4 figure of 0.55% stands as
  sign-off's result, and the bare-rail figure of 0.52% stays under the limit
  as well.
- If a later release wants margin on the channels, the fix is feeds on the
  channel rails inside the corridor. That means via stacks from each
  channel's TopMetal2 pair down to the Metal1 rails, drawing TopVia2,
  TopMetal1, TopVia1, Metal5, Via4, Metal4, Via3, Metal3, Via2, Metal2 and
  Via1 among the channel's crossing nets. Release 1.5 holds every layer from
  Via3 up, so this cannot be part of its metal change.

How it was run
--------------

.. code-block:: text

   make ir-compare ir-compare-cases   # reads build/signoff/reacq_top_eco/ir and reacq_top_spares/ir
   python3 scripts/ir_compare.py build/signoff/reacq_top_eco/ir build/signoff/reacq_top_spares/ir \
       --def build/eco/reacq_top/final.def build/spares/reacq_top/final.def \
       --lef build/spares/reacq_lane/views/reacq_lane.lef

The script runs in 5 s and prints sign-off's items, segments and summed
current by layer pair, the current from each source shape, the worst nodes
with their region, the SPECIALNETS comparison and the changed masters, each
region's current, worst node and change, and the channel rails. It fails
when a file is missing, ends inside a line or has a row with the wrong
number of fields, when the current file's segments differ in number from the
log's resistor count, and when the voltage file's worst drop differs from the
log's. The bad input
``tests/cases/ir_compare/VDD.current.csv``, a current file cut at a line
boundary, was laid over a copy of the 1.4 folder in the build folder:

.. code-block:: text

   FAIL ir-compare: build/ir_rise/truncated/VDD.current.csv: 4 segments, the log counts 257027 resistors

A copy with the VSS current file cut mid-line, a copy with the VDD worst
node's rows removed from the voltage file, and a missing folder also failed,
each with its own message (``ends inside a line``, ``worst drop 6.493 mV,
the log gives 6.560 mV``, ``no such folder``). These three were run once by
hand and are not kept as cases.

Not run
-------

Sign-off's analysis was not run again. We made no run with the decaps
removed or their fingers left out, so the effect of the fingers rests on the
comparison of the two files. The bare-rail estimate is one-dimensional and
takes the drop at its two feeds from sign-off's solution. The decaps' leakage (61.8 uW at the top on the workload) is not in
sign-off's power list, and we did not add it. It would raise the total
current by less than 0.1%. The lane was not analysed again, and no dynamic
drop was looked at.
