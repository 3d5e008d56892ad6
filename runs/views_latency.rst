Top: clock latency in the timing views against the flat insertion
==================================================================

At release 1.0 the top's slow Liberty view gave 2.088 ns of ``core_clk``
latency where the project's flat clock check gave 2.177 ns. Run
views-latency took the 1.0 layouts apart, one corner a session, to find out
what each figure measures. Arrivals are the latest rising edge from the
port, without derates.

.. list-table:: core_clk, ns
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - top view 1.0, min / max at zero input transition
     - 1.620 / 2.038
     - 1.025 / 1.274
     - 0.685 / 0.850
   * - top view 1.0 at 0.097 ns, as the integration notes gave it
     - 1.670 / 2.088
     - 1.072 / 1.322
     - 0.724 / 0.888
   * - top view on lane views with scaled wires, zero transition
     - 1.640 / 2.070
     - 1.025 / 1.274
     - 0.676 / 0.837
   * - flat, the views' parasitics, ideal source
     - 1.639 / 2.069
     - 1.024 / 1.273
     - 0.675 / 0.837
   * - flat clock check (own extraction, port driver), min / mean / max
     - 1.759 / 2.055 / 2.177
     - not measured
     - 0.767 / 0.887 / 0.941
   * - mean at the block's own registers (sign-off 1.0)
     - 2.007
     - 1.259
     - 0.841

A view gives the earliest and latest arrival over every sink of the clock,
a lane's sinks as its pin arrival plus the lane view's own latency, with the
derates removed, no driver, and indexed by the input transition at the pin.
The 0.139 ns between 2.038 and 2.177 at slow adds up, within 1 ps, from:

- The lane's views read the nominal extraction at every corner, where the
  top's views scale it by 1.12 and 0.88. This was a fault: +0.031 ns at slow,
  -0.013 ns at fast, in every lane arc that the top's synthesis, layout and
  sign-off read. The lane's views now scale it too, and the top's view then
  equals a flat run on the same parasitics within 0.002 ns at every corner.
- The port driver of the constraints (``sg13g2_buf_4``), which the flat
  check counts and the views rightly leave out: +0.025 ns at slow, +0.008 ns
  at fast.
- The extraction. The flat check extracts again from the DEF, with the kit's
  layer resistances, while the flow's extraction, which the views and the
  package's SPEF use, runs after the platform's wire settings. The
  capacitance is the same, but the resistance summed over the top's nets is
  4.04 against 0.99 Mohm: +0.083 ns at slow, +0.096 ns at fast. Sign-off's
  own extraction gives up to 20% less capacitance and lands near the flow's.
- The 0.097 ns column of the notes, against 0.035 ns from the port driver:
  +0.050 ns.

Each view at 1.0 was written in a session of its own, and the fast views
carry fast figures (top ``aid_ready`` clock-to-output 2.739, 1.670 and
1.076 ns at slow, typical and fast; lane ``pk_valid`` 1.194, 0.764 and
0.515 ns). Why the three extractions of one layout differ is not worked out.
