Lane placement
==============

The lane was taken through floorplan, scan flip-flop swap, global and
detailed placement and scan stitching, first at 16 hypotheses on a core of
1,299.84 x 793.80 um (210 rows), then at 12 on 200 rows (756.00 um).

.. list-table::
   :header-rows: 1

   * - run
     - cells (buffers)
     - cell area (um2)
     - utilization
     - WNS / TNS (ns)
     - worst slack (ns)
   * - lane-place-h16
     - 21,726 (1,889)
     - 386,006
     - 55.8%
     - 0 / 0
     - +1.554
   * - lane-place-h12
     - 20,197 (1,595)
     - 357,569
     - 55.6%
     - 0 / 0
     - +1.187

The outline was cut by ten rows when the hypotheses went from 16 to 12, so
utilization stays at 56%. Worst slack by unit at 12 hypotheses, from the
stage report:

::

    u_mixer                     1.190
    u_wipeoff                   1.360
    u_fft                       1.470
    u_power                     1.520
    u_correlators               1.610
    lane                        1.790

The worst path is the IF NCO's 32-bit add in ``u_mixer``. Clocks are ideal
at this stage and wires are placement estimates, so the margin of about
1.2 ns is what the clock tree, hold repair and routing may spend.
