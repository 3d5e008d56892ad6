Release 1.0
===========

Run release-1.0 rebuilt both levels from a clean checkout of commit fdf7dca
with an empty build folder, signed them off with the sign-off command's
release bars, ran every project check and simulation, and wrote the
hand-off package:

.. code-block:: text

   git clone ... && cd main        # commit fdf7dca, no build folder
   make signoff SIGNOFF_FLAGS=--release RUN=release-1.0

It started at 09:54:54 UTC and ended at 10:35:21 UTC, 40.5 minutes on this
machine (15 cores, layout stages at 8 threads). The checkout was still clean
at the end. Every part passed:

.. list-table::
   :header-rows: 1

   * - part
     - result
   * - both levels, synthesis to GDS and views
     - built; GDS checksums equal those of the working build
   * - ``signoff run signoff/reacq_lane.toml --release``
     - SIGNOFF PASS, 30 checks; not applicable: frozen, rebuilt, levels,
       faults
   * - ``signoff run signoff/reacq_lane.toml --only drc`` (extra rules)
     - drc passed, 862 rules (PARTIAL, as any run of one check)
   * - ``signoff run signoff/reacq_top.toml --release``
     - SIGNOFF PASS, 31 checks; not applicable: frozen, rebuilt, faults
   * - ``make checks``
     - Gray, clock, clock slew, flat timing, shift exception, utilization
       and TopMetal2 checks passed
   * - ``make sims``
     - four-state reset, scan shift (19 chains), handover latency (11
       cycles), alignment at five seeds passed
   * - ``make unit-tests``
     - 134 passed, 0 failed
   * - ``make equivalence-final``, ``make mutant-proofs``
     - lane RTL to final, top RTL to synthesized and synthesized to final:
       exit 0; lane 22, top 110 and 112 proved equivalent
   * - ``make package`` and the bad inputs of the package, scan list and
       pin table
     - both packages written; every bad input failed as it should
   * - ``make pin-table-current``, ``make handover-trace``
     - the committed pin table equals the one from the views; both traces
       passed

The same command ran again on a clean checkout of commit 7360843, which
adds the documents, this record and one bad input of the pin table check to
fdf7dca (run release-1.0-repeat, 10:53:49 to 11:33:09 UTC, 39.3 minutes,
exit 0). Both levels gave SIGNOFF PASS with the same figures, every own
check, simulation and proof printed the same lines (only unit test times
and their order differ), the new bad input failed as it should, and the GDS
files have the same checksums. Its manifests differ only in the commit
(SHA-256 5d17af61... for the lane's, ed8bad30... for the top's).

Figures
-------

The release run compares every recorded figure with ``runs/signoff.csv``
(its ``record`` check): 16 figures of the lane and 15 of the top, each
equal to the recorded value as printed. These are the figures that the
README gives, from runs lane-signoff-3, top-signoff-4 and closure-checks
before, and from this run now. The layouts are the same: the final DEF of
the top has the same SHA-256 (9a2bafbb...) as in top-signoff-4. Only the
GDS files' checksums changed, because they are now written without time
stamps.

.. list-table::
   :header-rows: 1

   * - figure
     - reacq_lane
     - reacq_top
   * - setup slack (slow, func)
     - +1.6918 ns
     - +1.946 ns
   * - hold slack (fast, func)
     - +0.068401 ns
     - +0.12879 ns
   * - die area
     - 995,438 um2 (goal 1,000,000)
     - 5,045,181 um2 (goal 5,050,000)
   * - power, workload, typ
     - 22.557 mW
     - 108.88 mW
   * - static IR drop, VDD / VSS
     - 0.2685% / 0.2647% (limit 2%)
     - 0.3927% / 0.4335% (limit 1%)
   * - synthesized cells
     - 17,916
     - 17,733
   * - timed endpoints, exceptions
     - 13,502, 13
     - 15,628, 20

Report excerpts
---------------

From ``build/signoff/reacq_lane/report.json`` (version 1.6d, release run):

.. code-block:: text

   SIGNOFF PASS reacq_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   slack   setup/func/slow_1p08V_125C : 1.6918 ns, u_wipeoff/step_1[1] to u_wipeoff/word_phase[31]
   slack   hold/func/fast_1p32V_m40C : 0.068401 ns, u_power/magnitude[1] to g_small.u_power_ram/u_macro/A_DIN[1]
   slack   setup/shift/slow_1p08V_125C : 21.747 ns; hold/shift/fast_1p32V_m40C : 0.068412 ns
   clocks  port_skew/func/slow_1p08V_125C/core_clk : 0.031 ns (at most 0.5), mean arrival 0.8411 ns
   clocks  port_skew/func/slow_1p08V_125C/lane_clk : 0.0144 ns (at most 0.916), mean arrival 0.4207 ns
   clocks  slew/func/typ_1p20V_25C : 74.152 ps (at most 150); 0 of 3187 pins over
   electrical  slew/func/slow_1p08V_125C : 0 pins over; worst rebuffer1772/A 0.9545 ns (at most 1.263)
   electrical  capacitance/func/slow_1p08V_125C : 0 pins over; worst 43.03 fF (at most 64)
   power   total : 22.56 mW on the run test=workload, mode func, corner typ_1p20V_25C
   ir      drop/VDD : 0.2685 % (at most 2), 3.22 mV; drop/VSS : 0.26467 % (at most 2), 3.18 mV
   goals   die_area_um2 : 9.9544e+05 (at most 1e+06)
   drc     ran 590 KLayout rules (the kit's extra rules were not run: a release of over 10,000 cells)

From ``build/signoff/reacq_lane_drc/report.json``:

.. code-block:: text

   drc     ran 862 KLayout rules; 0 markers

From ``build/signoff/reacq_top/report.json`` (version 1.6d, release run):

.. code-block:: text

   SIGNOFF PASS reacq_top: 31 passed; not applicable: frozen, rebuilt, faults
   slack   setup/func/slow_1p08V_125C : 1.946 ns, u_handover/product_carry[2] to u_handover/carrier[31]
   slack   hold/func/fast_1p32V_m40C : 0.1288 ns, u_results/refill_pending to u_result_ram/u_macro/A_MEN
   clocks  port_skew/func/slow_1p08V_125C/core_clk : 0.0344 ns (at most 0.5), mean arrival 2.007 ns
   clocks  port_skew/func/slow_1p08V_125C/ctl_clk : 0.0141 ns (at most 0.522), mean arrival 2.232 ns
   clocks  slew/func/typ_1p20V_25C : 75.682 ps (at most 150); 0 of 3087 pins over
   electrical  slew/func/slow_1p08V_125C : 0 pins over; worst ANTENNA_21/A 1.244 ns (at most 1.263)
   electrical  capacitance/func/slow_1p08V_125C : 0 pins over; worst 43.48 fF (at most 64)
   power   total : 108.9 mW on the run test=workload, mode func, corner typ_1p20V_25C
   ir      drop/VDD : 0.39267 % (at most 1), 4.71 mV; drop/VSS : 0.4335 % (at most 1), 5.2 mV
   goals   bench_dwell_cycles : 1024 (at most 1024); die_area_um2 : 5.0452e+06 (at most 5.05e+06)
   levels  reacq_lane : build/signoff/reacq_lane/report.json says PASS
   drc     ran 590 KLayout rules (the kit's extra rules were not run: a release of over 10,000 cells)

The top's worst data-pin transition is 1.244 ns against 1.263 ns, on a
diode beside a repair buffer's long wire over a lane; 19 ps are in hand.

Hand-off package
----------------

``make package`` wrote ``build/package/reacq_lane`` (14 files) and
``build/package/reacq_top`` (16 files), each with ``run = "release-1.0"``,
``commit = "fdf7dca..."``, ``clean = true``, the sign-off verdict PASS with
``release = true`` and no changed inputs:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``reacq_lane/reacq_lane.gds``
     - 4d7691ae7c44901030a9f660acb4e5b3568d97ea4062a0d48978e7f6aa4223f1
   * - ``reacq_lane/manifest.toml``
     - 52ff1326d7eea33324f47a90fc1e96d34bde81a017e4579c657009280144f61e
   * - ``reacq_top/reacq_top.gds``
     - fb4777e09fbfe88a84ac2d4898203a2ac06558a5568c23cf701c0a22f6cf2c61
   * - ``reacq_top/manifest.toml``
     - e13f5b603091a961772c274b23b670d59863f35263213d24835efb893a958dde

The scan chain lists give 4 chains at the lane (three of 996 flip-flops on
``core_clk``, one of 199 on ``lane_clk``) and 19 at the top (the lanes'
chains on ports 0 to 15, then 1,350 and 1,349 flip-flops on ``core_clk``
and 388 on ``ctl_clk``), each clock traced in the final netlist.

Before the release run
----------------------

- Trial release runs on the layouts of commit 3cc8dc3 (lane-release-trial,
  top-release-trial): both SIGNOFF PASS, 7.7 and 13.2 minutes.
- The first clean run passed ``--release --record``. The command refused it
  (``SIGNOFF ERROR: CI and releases compare figures with the record``), so
  the release run compares with the record and writes none. That run and
  a restart on a half-emptied build folder were stopped, the folder was
  removed, and release-1.0 started on an empty one.
- The top's layout reaches 0.63 um past its outline at the north and south
  edges (design review entry 28). Three runs of the top tried an inset of
  the rows (top-inset-1 to -3, not committed). An inset of 0.84 um at both
  edges changed placement and routing, and sign-off's electrical check
  failed on 9 pins (worst 2.52 ns on a repair buffer's input) with setup at
  +1.290 ns. An inset at the north edge alone left 6 pins over (2.03 ns),
  setup +2.41 ns. Extra repair rounds after routing, with the buffers east
  of the corridor moved into its columns, brought the flow's own count to 2
  pins (1.59 ns), on wires that the router took round a lane where the
  corridor over lane 0 was full. The committed flow was restored, and its
  top rebuilt with the same final DEF as top-signoff-4.

Not run
-------

- The kit's extra DRC rules over the whole top: the release run leaves them
  out for a block of over 10,000 cells, and a run with them filled the
  machine before (four KLayout processes of about 10 GB). They ran on the
  lane.
- Metal density, at either level: the configuration does not ask for it
  (``[decks] density``), and the block has no metal fill.
- A test-mode capture cycle: it is not a mode, so no timing covers it.
