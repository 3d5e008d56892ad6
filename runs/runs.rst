Runs
====

One row per run that decided something. Slack figures are at the slow corner
(1.08 V, 125 C) with 5% OCV and the specification's uncertainties; before
the clock tree the clocks are ideal. Area is standard-cell area without
macros. Figures from placement use placement wire estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-h16
     - fc3160c
     - lane
     - synthesis
     - 0 (estimate)
     - 0
     -
     -
     -
     - 319,063
     - ``synth_hypotheses.rst``
   * - synth-h12, synth-h14
     - fc3160c
     - lane
     - synthesis
     - 0 (estimate)
     - 0
     -
     -
     -
     - 296,676 (12)
     - ``synth_hypotheses.rst``
   * - lane-place-h16
     - fc3160c
     - lane
     - placement
     - 0
     - 0
     -
     -
     -
     - 386,006
     - ``lane_place.rst``
   * - lane-place-h12
     - 7f2fcd7
     - lane
     - placement
     - 0
     - 0
     -
     -
     -
     - 357,569
     - ``lane_place.rst``
