Release 1.5: the top's hold slack
=================================

The top's sign-off hold slack fell from +0.127 ns at release 1.4 to
+0.117 ns at release 1.5, while the paths through the changed pins give
+0.183 ns at worst (run metal-paths-1). The figures below are read from the
sign-off reports of ``reacq_top_spares`` on the release 1.4 layout (GDS
7aa776c9..., hold figure as in run release-1.4) and of ``reacq_top_metal``
in run release-1.5. No sign-off was run again for this record.

The worst path
--------------

At 1.5 the worst hold path is a write-data pin of the result queue's
SRAM, captured on the core clock at the fast corner (1.32 V, -40 C) in
functional mode:

.. code-block:: text

   Startpoint: u_peak_select/det_tag[1]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_result_ram/u_macro (rising edge-triggered flip-flop clocked by core_clk)
        2  106.9087    0.1440    0.1434    1.1241 ^ rebuffer1837/X (sg13g2_buf_2)
                       0.0275    0.0001    1.3774 ^ u_result_ram/u_macro/A_DIN[12] (RM_IHPSG13_1P_64x64_c2_bm_bist)
        3  103.3095    0.0434    0.0785    0.8524 ^ clkbuf_leaf_84__00355_/X (sg13g2_buf_8)
                       0.0616    0.0090    0.8614 ^ u_result_ram/u_macro/A_CLK (RM_IHPSG13_1P_64x64_c2_bm_bist)
                                 0.4005    1.2607   library hold time
                                           0.1167   slack (MET)

The same path is also the worst in shift mode, on ``scan_clk``
(+0.1168 ns). At 1.4 it was the second path of the fast corner at
+0.1279 ns. The 1.4 figure of +0.127 ns came from another path,
``axi_wvalid`` into the clock gate ``u_axi_regs/clockgate$_5`` on
``ctl_clk``, which is +0.1269 ns in both releases.

Cause
-----

The path's data side and launch clock are unchanged. Its capture clock is
later. The leaf buffer ``clkbuf_leaf_84__00355_`` drives only the clock
pins of the top's own two SRAMs, the result queue's and the satellite
store's. Release 1.5 hangs the clock pin of ``spare_g07_flop_a`` on the
same net through the 246 um branch of the metal change, so the buffer sees
a third sink and the branch's wire. Its load rises by 36.5 fF at the fast
corner and by 45.2 fF at the slow one. The buffer becomes 8.2 ps slower,
the wire to ``A_CLK`` 1.5 ps slower, and the slower edge at ``A_CLK``
(61.6 ps against 45.3 ps) raises the macro's hold time by 1.6 ps. The
required time moves by 11.4 ps and the arrival by 0.2 ps.

The other causes that we looked for are not there:

- The extraction of the kept wiring is the same. The net's original nodes
  carry the same capacitance in both releases' parasitics, and the added
  capacitance (from 0.0670 to 0.1049 in the files' units) is the branch.
- No rerouted net couples onto the data path. The largest change on it is
  0.01 fF on ``rebuffer1837/X``, which moves the arrival by 0.2 ps.
- The launch side through ``u_peak_select/clockgate$_2`` is unchanged to
  the picosecond.

Every hold check that these two SRAMs capture moved by the same cause.
At the fast corner the satellite SRAM's address and write enable lost up
to 24 ps. At the slow corner the worst hold path of the top went from
+0.365 ns to +0.324 ns (``u_peak_select/dwell_count[5]`` to ``A_DIN[5]``
of the result SRAM), because the leaf buffer is 26.9 ps slower there. The
clock slew row of the targets table (175.5 ps at the result SRAM's clock
pin) is the same effect.

The paths check of the metal change missed it because it reports only
paths through the changed data pins. A new clock sink changes the capture
time of every other sink of its leaf, and none of those paths passes
through a changed pin.

A timing session of the router on the 1.4 and 1.5 top databases (run
hold-leaf-1, fast corner, the flow's own extraction, no OCV) gives the
same picture: this path goes from +0.1237 ns to +0.1117 ns, and the leaf's
wire capacitance from 67.7 fF to 103.2 fF.

Before and after
----------------

Path ``u_peak_select/det_tag[1]`` to ``u_result_ram/u_macro/A_DIN[12]``,
core_clk, fast corner, functional mode, from the sign-off reports:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4
     - 1.5
     - change
   * - data arrival at ``A_DIN[12]``
     - 1.3772 ns
     - 1.3774 ns
     - +0.2 ps
   * - load of ``clkbuf_leaf_84__00355_``, sinks
     - 66.8 fF, 2
     - 103.3 fF, 3
     - +36.5 fF
   * - leaf buffer delay
     - 70.3 ps
     - 78.5 ps
     - +8.2 ps
   * - clock at ``A_CLK`` (slew)
     - 0.8517 ns (45.3 ps)
     - 0.8614 ns (61.6 ps)
     - +9.7 ps
   * - clock reconvergence pessimism
     - -51.3 ps
     - -51.3 ps
     - none
   * - library hold time
     - 398.9 ps
     - 400.5 ps
     - +1.6 ps
   * - data required time
     - 1.2493 ns
     - 1.2607 ns
     - +11.4 ps
   * - slack
     - +0.1279 ns
     - +0.1167 ns
     - -11.2 ps

Worst hold slack of the top by corner, functional mode:

.. list-table::
   :header-rows: 1

   * - corner
     - 1.4
     - 1.5
   * - fast
     - +0.127 ns (``axi_wvalid`` to a clock gate)
     - +0.117 ns (this path)
   * - typical
     - +0.219 ns
     - +0.219 ns
   * - slow
     - +0.365 ns
     - +0.324 ns

Fix
---

None is needed: the path meets hold with the specification's 50 ps hold
uncertainty and the 5% OCV of sign-off. A later metal change that needs
this margin back can clock its spare flip-flop from a leaf with more
headroom nearer to its group, instead of the SRAMs' leaf. That was not
tried. The paths check of a metal change should also report the hold
paths into every other sink of a clock net that the change branches.

Not checked
-----------

- The sign-off's slack check was not run again. The router's session
  used its own extraction and no OCV, so its figures are not sign-off
  figures. It also shows hold failures of -0.713 ns on the ``aid_data``
  inputs in both databases, which sign-off does not have. They come from
  the session's constraints, are the same in both releases and were not
  pursued.
- Timing with the metal fill in the extraction was not repeated for this
  path.
