Lane: static IR drop in the TopMetal1 corridor
==============================================

Sign-off could not measure the lane's IR drop, because its activity comes
from the top's workload run, which does not pass yet. We estimated it on the
routed lane with the router's own grid analysis instead: the typical corner,
the extracted wires, inputs switching at 0.2 a cycle and the activity
propagated from them, and the supply fed over the whole of the lane's
TopMetal1 straps, as sign-off feeds a block.

.. code-block:: text

   Net              : VDD
   Total power      : 9.60e-02 W
   Worstcase IR drop: 4.20e-02 V
   Percentage drop  : 3.50 %

Of the 96 mW, 43 mW is in the flip-flops and 45 mW in the logic. The drop
grows towards the middle of the lane: 0.6% at x 200 um, 1.8% at x 300 um
and 3.3 to 3.5% from x 400 to 900 um, in the TopMetal1 corridor. Between the straps at x 282 and 1,016 um the supply
runs sideways on the Metal5 straps (2.2 um at a pair pitch of 30.24 um,
0.103 ohm a square) and reaches the Metal1 rails only where a Metal4 strap
crosses them, every 60 um.

We tried three changes of the grid in a copy of the flow, each built from
synthesis to fill:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
     - setup, hold (func, ns)
   * - as built: Metal4 1.8 um every 60 um, Metal5 2.2 um
     - 3.50%
     - 3.46%
     - +1.38, +0.085
   * - Metal5 4.4 um
     - 2.37%
     - 2.34%
     - met, +0.090
   * - Metal5 6.0 um
     - 2.28%
     - 2.14%
     - met, +0.095
   * - Metal4 every 30 um, Metal5 4.4 um
     - 1.70%
     - 1.71%
     - met, +0.091

Wider Metal5 alone leaves the rails' own resistance between Metal4 straps,
so the drop stays above 2.0%. Halving the Metal4 pitch as well shortens
that path and brings both rails to 1.7%, with the same utilization (57.7%)
and no loss of slack. The change belongs to the floorplan's grid settings
(``metal4_pitch`` 30.0, ``metal5_width`` 4.4) and was committed with the
lane's clock tree and routing stages (commit 6442ed0), before every lane
sign-off run. The last trial passed sign-off's placement, grid, routing,
antenna, slack, clock, electrical, DRC and LVS checks (setup +1.44 ns, hold
+0.063 ns). The drop figures rest on a vectorless activity, not on the
workload, and the other trials were not run through sign-off.
