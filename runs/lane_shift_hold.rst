Lane: hold in shift mode across the two clock trees
===================================================

The first routed lane was built with the functional constraints alone, at
the slow corner for setup and the fast corner for hold. Sign-off timing
(``--only`` on the routed lane) passed every functional scene and failed
hold in shift mode:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
     fail hold/shift/typ_1p20V_25C: -0.026673 ns (at least 0), u_capture/write_gray[1]$_DFFE_PP_/Q
          to u_elastic/g_write_gray[1].u_sync/sync_stage[0]$_DFF_P_/D; 2 of 6529 endpoints miss
     fail hold/shift/fast_1p32V_m40C: -0.060213 ns (at least 0), u_capture/write_gray[1]$_DFFE_PP_/Q
          to u_elastic/g_write_gray[1].u_sync/sync_stage[0]$_DFF_P_/D; 8 of 6529 endpoints miss

Cause
-----

In functional mode the Gray pointers cross between unrelated clocks and
carry only a maximum delay, with hold cut by a false path. In shift mode
both clock pins carry ``scan_clk``, so the same wires are timed as
ordinary paths of one clock. The core tree reached its sinks at 0.81 ns and
the lane tree at 0.42 ns (slow corner), and the synchronizer's first stage
stands next to the source register by design, so the short pointer paths
could not cover the 0.4 ns by which the capture clock came late. The flow
never saw these paths because it loaded the functional mode alone.

Fix
---

From the clock tree on, the stage scripts read the functional and the shift
constraints as two modes, each at the slow and the fast corner, and every
repair works on all four scenes. In the functional mode ``scan_en`` is left
free, so that the scan paths and the enable's buffer tree are repaired too.
The trees themselves were left unbalanced, since the lane budgets allow it
and the crossing paths are the only ones that see both.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - modes in the flow: func
     - func and shift
   * - hold slack, shift, fast (ns)
     - -0.060
     - +0.076
   * - hold slack, shift, typical (ns)
     - -0.027
     - +0.16
   * - hold slack, func, fast (ns)
     - +0.066
     - +0.076
   * - setup slack, func, slow (ns)
     - +1.17
     - +1.32
   * - standard-cell area (um2)
     - 371,056
     - 370,920

The flow's own figures on the routed lane after the change: hold
+0.093 ns in shift and +0.085 ns in functional mode at the fast corner.
Nothing failed or went unchecked in this step apart from the checks that
need the workload (bench, power, IR), which do not depend on it.
