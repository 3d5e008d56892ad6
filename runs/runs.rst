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
   * - lane-route
     - 6442ed0
     - lane
     - GDS, views
     - +1.43 (slow)
     - 0
     - +0.091 (fast)
     - 2 tracks at global route, 0 after
     - 0
     - 370,920
     - ``lane_signoff.rst``, ``lane_shift_hold.rst``
   * - lane-ir
     - 6442ed0
     - lane
     - GDS (trial grids)
     - +1.44
     - 0
     - +0.063
     -
     - 0
     - 370,920
     - ``lane_ir.rst``
   * - lane-signoff-1
     - d337426
     - lane
     - sign-off
     - +1.437 (slow)
     - 0
     - +0.063 (fast)
     -
     - 0
     - 370,822
     - ``lane_signoff.rst``
   * - top-grt
     - 10d710a
     - top
     - global route
     - 0 (+1.22 worst)
     - 0
     -
     - 0 over the lanes
     -
     -
     - ``top_clock_tree.rst``
   * - top-route
     - defd804
     - top
     - GDS, views
     - +2.388 (slow)
     - 0
     - +0.120 (fast)
     - 0 over the lanes, 383 in channels and strip
     - 0
     - 373,525
     - ``top_route.rst``
   * - top-signoff-1
     - defd804
     - top
     - sign-off
     - +2.397 (slow)
     - 0
     - +0.113 (fast)
     -
     - 4,096 inside the SRAMs (see record)
     - 373,525
     - ``top_signoff.rst``
   * - lane-signoff-2
     - fa11008
     - lane
     - sign-off, SIGNOFF PASS
     - +1.437 (slow)
     - 0
     - +0.063 (fast)
     -
     - 0
     - 370,822
     - ``lane_signoff.rst``
   * - top-signoff-2
     - fa11008
     - top
     - sign-off, SIGNOFF PASS
     - +2.397 (slow)
     - 0
     - +0.113 (fast)
     -
     - 0
     - 373,590
     - ``top_signoff.rst``
   * - release-1
     - 737285f
     - both
     - ``make signoff`` from a clean checkout, SIGNOFF PASS at both levels
     - +1.437 lane, +2.397 top
     - 0
     - +0.063 lane, +0.113 top
     -
     - 0
     - 370,822 lane, 373,590 top
     - ``top_signoff.rst``
   * - closure-synth
     - 40dcf4d
     - both
     - synthesis
     -
     -
     -
     -
     -
     - 296,677 lane, 286,245 top (standard cells)
     - ``closure.rst``
   * - lane-signoff-3
     - fd4c6a2
     - lane
     - sign-off, SIGNOFF PASS
     - +1.692 (slow)
     - 0
     - +0.068 (fast)
     -
     - 0
     - 371,484
     - ``closure.rst``
   * - top-signoff-3
     - fd4c6a2
     - top
     - sign-off, FAIL (electrical, antenna)
     - +1.946 (slow)
     - 0
     - +0.120 (fast)
     -
     - 33 antenna nets
     - 372,900
     - ``closure.rst``
   * - top-signoff-4
     - 2b7343c
     - top
     - sign-off, SIGNOFF PASS
     - +1.946 (slow)
     - 0
     - +0.129 (fast)
     -
     - 0
     - 379,384
     - ``closure.rst``
   * - lane-release-trial
     - 3cc8dc3
     - lane
     - sign-off with the release bars, SIGNOFF PASS
     - +1.692 (slow)
     - 0
     - +0.068 (fast)
     -
     - 0
     - 371,484
     - ``release.rst``
   * - top-release-trial
     - 3cc8dc3
     - top
     - sign-off with the release bars, SIGNOFF PASS
     - +1.946 (slow)
     - 0
     - +0.129 (fast)
     -
     - 0
     - 379,384
     - ``release.rst``
   * - top-inset-1 to -3
     - not committed
     - top
     - routed; sign-off electrical FAIL (9, then 6 pins over 1.263 ns)
     - +1.290, +2.413 (slow)
     - 0
     - +0.124 (fast)
     -
     - 0
     -
     - ``release.rst``
   * - release-1.0
     - fdf7dca
     - both
     - ``make signoff`` from a clean checkout with the release bars,
       SIGNOFF PASS at both levels, package written
     - +1.692 lane, +1.946 top
     - 0
     - +0.068 lane, +0.129 top
     -
     - 0
     - 371,484 lane, 379,384 top
     - ``release.rst``
   * - release-1.0-repeat
     - 7360843
     - both
     - the same as release-1.0 on the release commit, SIGNOFF PASS at both
       levels, same figures and GDS checksums
     - +1.692 lane, +1.946 top
     - 0
     - +0.068 lane, +0.129 top
     -
     - 0
     - 371,484 lane, 379,384 top
     - ``release.rst``
   * - top-extra-drc-1
     - 8558398 (release 1.0 layout)
     - top
     - drc alone with the kit's extra rules; four KLayout processes ended
       by the kernel for lack of memory, stopped after 31 minutes
     -
     -
     -
     -
     - not decided
     -
     - ``top_extra_drc.rst``
   * - gating-lane-1
     - work before 5e89113
     - lane
     - gated, to final netlist; sign-off slack, electrical and clocks pass
     - +1.372
     - 0
     - +0.094
     - 0
     - 0
     -
     - ``clock_gating.rst``
   * - gating-top-1, gating-top-2
     - work before 5e89113
     - top
     - no gate behind the clock multiplexers (1); 236 gates with the
       stand-in, to final netlist (2)
     - +1.723
     - 0
     - +0.116
     - 0
     - 0
     -
     - ``clock_gating.rst``
   * - corridor-pitch-3.28
     - work before b035ec2
     - top
     - detailed routing at a 3.28 um TopMetal1 pitch
     -
     -
     -
     - 9 nets round lane 0
     - 1,303
     -
     - ``top_corridor.rst``
   * - corridor-1
     - work before b035ec2
     - both
     - routed with the 936 um corridor, inset and planned repeaters
     - +2.038 (flow), +2.135 (sign-off)
     - 0
     - +0.127
     - 0
     - 0
     - 330,094 top (synthesis)
     - ``top_corridor.rst``
   * - inset-row-trial
     - not committed
     - top
     - north inset one row larger, routed, no data-slew miss
     - +2.200
     - 0
     - -0.005 before the ECO
     - 0
     - 0
     -
     - ``top_corridor.rst``
   * - top-clock-0, top-clock-5
     - b035ec2 (0), 3ec0c11 (5)
     - top
     - lane pin match 0.244 ns (0), 0.044 ns with pin pads (5)
     - +1.747 (5, sign-off)
     - 0
     - +0.128 (5, sign-off)
     - 0
     - 0
     -
     - ``top_corridor.rst``
   * - views-latency
     - 8558398 (release 1.0 layout)
     - both
     - timing views against flat arrivals, one corner a session
     -
     -
     -
     -
     -
     -
     - ``views_latency.rst``
   * - fill-density-1
     - work before 5e4e9f5 (release 1.0 layout filled)
     - both
     - fill, sign-off drc with density rules and lvs; only density rules
       fail
     -
     -
     -
     -
     - 8 density rules
     -
     - ``fill_density.rst``
   * - power-1.0, power-1.1
     - 8558398, 20825d4
     - both
     - the project's power script, workload and idle windows
     -
     -
     -
     -
     -
     -
     - ``power.rst``
   * - lane-signoff-1.1
     - 5e4e9f5
     - lane
     - sign-off with ``--record``, SIGNOFF PASS, 29 checks
     - +1.382
     - 0
     - +0.077
     -
     - 0
     - 362,735
     - ``release_1_1.rst``
   * - top-signoff-1.1
     - 20825d4
     - top
     - sign-off with ``--record``, SIGNOFF FAIL on the global Activ minimum
       (34.91%, then listed as open) beside the eight listed density rules
     - +1.747
     - 0
     - +0.128
     -
     - 9 density rules
     - 358,681
     - ``release_1_1.rst``
   * - release-1.1
     - 2d4b5cb, records from a514b59
     - both
     - ``make signoff`` from a clean checkout with the release bars: lane
       SIGNOFF PASS, top fails drc on the nine listed density rules alone;
       package written
     - +1.382 lane, +1.747 top
     - 0
     - +0.077 lane, +0.128 top
     -
     - 9 density rules (top)
     - 362,735 lane, 358,681 top
     - ``release_1_1.rst``
   * - chip-context-1.1
     - configuration of 5c38f6a before it was committed, release 1.1
       layouts and fill
     - top
     - ``make signoff-top-chip``: the density deck in the chip's context,
       global minima listed open; SIGNOFF FAIL on M2Fil.h, M3Fil.h,
       M4Fil.h and M5Fil.h
     -
     -
     -
     -
     - 4 window rules
     -
     - ``chip_context.rst``
   * - fill-1.2a, lane-drc-1.2a, fill-timing-1.2a
     - fill step of e939f73 before it kept clear of the layers next to
       clock and Gray wires
     - lane
     - fill to the kit's filler rules; the lane's drc with the extra rules
       passes; with fill in the extraction flat core_clk skew +0.030 ns,
       Gray read spread +0.016 ns
     - +1.117 lane with fill
     -
     - +0.097
     -
     - 0
     -
     - ``fill_rules.rst``
   * - fill-1.2b, fill-timing-1.2b, lane-drc-1.2b, lane-signoff-1.2b
     - e939f73
     - lane
     - fill kept clear on the layers next to clock and Gray wires too; skew
       +0.006, Gray spread +0.003 ns at most; lane SIGNOFF PASS (30
       checks), extra-rule drc passes
     - +1.382 (+1.137 with fill)
     - 0
     - +0.077
     -
     - 0
     - 362,735
     - ``fill_rules.rst``
   * - top-signoff-1.2a, top-chip-1.2a, density-1.2
     - 5c38f6a with the five open rows still listed
     - top
     - top SIGNOFF PASS (31 checks, DRC as for a block); chip-context drc
       passes every density rule and fails only on the five stale open
       rows, which were removed
     - +1.747
     - 0
     - +0.128
     -
     - 0
     - 358,681
     - ``chip_context.rst``
   * - release-1.2
     - 48045bc
     - both
     - ``make signoff`` from a clean checkout with the release bars, 41
       minutes: lane and top SIGNOFF PASS with nothing open, chip-context
       drc passes every density rule; package written
     - +1.382 lane, +1.747 top
     - 0
     - +0.077 lane, +0.128 top
     -
     - 0
     - 362,735 lane, 358,681 top
     - ``release_1_2.rst``
   * - rdc-points-1.2
     - f37761c
     - both
     - point listing of the 1.2 final netlists: 718 point groups, 44 pairs; fails naming config_write, ar_held and write_run
     -
     -
     -
     -
     -
     -
     - ``rdc_points.rst``

   * - eco-lane-bench-1
     - f3cc7a4
     - lane
     - lane ECO sign-off, stopped: the locked bench's aiding case fails (write not lost); satellite memory gated
     -
     -
     -
     -
     -
     -
     - ``reset_eco.rst``

   * - eco-top-logic-1
     - f3cc7a4
     - top
     - ECO logic checks: equiv, rtl, crossings pass; frozen fails on an except that matches nothing
     -
     -
     -
     -
     -
     -
     - ``reset_eco.rst``

   * - eco-lane-signoff-1
     - a74bc0e
     - lane
     - ECO sign-off: 29 pass; gatesim 0 of 24 (assertions and ho_valid before the reset acts); record
     - +1.382
     - 0
     - +0.077
     -
     - 0
     - 362,735
     - ``reset_eco.rst``

   * - eco-lane-signoff-2
     - 4efe80b
     - lane
     - ECO sign-off with --record: gatesim 20 of 24 (irq at power-up); rows of reacq_lane_eco
     - +1.382
     - 0
     - +0.077
     -
     - 0
     - 362,735
     - ``reset_eco.rst``

   * - eco-lane-signoff-3
     - 454fe60
     - lane
     - ECO sign-off: SIGNOFF PASS, 31 checks; 0 cells added, 4 nets rerouted
     - +1.382
     - 0
     - +0.077
     -
     - 0
     - 362,735
     - ``reset_eco.rst``

   * - eco-top-signoff-1
     - 454fe60
     - top
     - ECO sign-off with --record: 29 pass; slew on the core reset gates, memory crossing unlisted; chip-context drc passes
     - +1.747
     - 0
     - +0.126
     -
     - 0
     - 358,770
     - ``reset_eco.rst``

   * - eco-top-signoff-2
     - 1e2eb9b
     - top
     - ECO sign-off with --record: SIGNOFF PASS, 31 checks; 11 cells added, 57 nets rerouted
     - +1.747
     - 0
     - +0.127
     -
     - 0
     - 358,787
     - ``reset_eco.rst``

   * - rdc-cases-1, -2
     - 12c2e1a
     - both
     - reset-domain cases with injection: fail on the 1.2 RTL, pass on the patched RTL and the ECO netlists
     -
     -
     -
     -
     -
     -
     - ``rdc_cases.rst``

   * - release-1.3a
     - 7239a1e
     - both
     - ``make signoff`` with the release bars from a clean checkout: stopped, the lane's sign-off found no files.synth
     -
     -
     -
     -
     -
     -
     - ``release_1_3.rst``


   * - release-1.3b
     - 5d8e8f1
     - both
     - ``make signoff`` with the release bars, 50 minutes, exit 2: both levels SIGNOFF PASS, two own checks failed on paths moved by the ECO
     - +1.382 lane, +1.747 top
     - 0
     - +0.077 lane, +0.127 top
     -
     - 0
     - 362,735 lane, 358,787 top
     - ``release_1_3.rst``


   * - release-1.3
     - 787d50d
     - both
     - ``make signoff`` from a clean checkout with the release bars, 51 minutes, exit 0: lane and top ECO SIGNOFF PASS, chip-context drc passes, every own check and case passes; package 1.3 written
     - +1.382 lane, +1.747 top
     - 0
     - +0.077 lane, +0.127 top
     -
     - 0
     - 362,735 lane, 358,787 top
     - ``release_1_3.rst``

   * - decap-trial-1
     - 99aeec1
     - lane
     - 100 decaps in wired fill places: router's check 311 violations, routing, lvs and drc (M1.b 108) fail; in places chosen by the query: 0 violations, routing, lvs and drc pass
     -
     -
     -
     -
     -
     -
     - ``spares.rst``

   * - spare-trial-1
     - 99aeec1
     - both
     - one spare group in a copy of each level, flip-flop clocks tied: constrained passes; equiv, rtl and structure stop on a tie net named as its tie cell
     -
     -
     -
     -
     -
     -
     - ``spares.rst``

   * - spare-trial-2
     - 99aeec1
     - both
     - the same with the tie nets renamed: constrained, equiv, rtl and structure pass at both levels
     -
     -
     -
     -
     -
     -
     - ``spares.rst``

   * - spares-lane-1 to -5
     - 99aeec1
     - lane
     - insertion: 30 groups; round 1 moved 2 neighbour nets, round 2 without those places moved none; decaps one site clear of the spares
     - +1.308 (layout tool)
     - 0
     - +0.080
     -
     - 0
     - 370,301
     - ``spares.rst``

   * - spares-top-1
     - 99aeec1
     - top
     - insertion with no exemption: 53 groups, the router moved 174 crossing nets in the channels, six groups found no other place
     -
     -
     -
     -
     -
     -
     - ``spares.rst``

   * - spares-top-2
     - 9b8aa31
     - top
     - insertion with the channel cells exempt: 38 groups, 28,693 decaps, no net but the tie nets routed
     - +1.658 (layout tool)
     - 0
     - +0.122
     -
     - 0
     -
     - ``spares.rst``

   * - spares-lane-signoff-1
     - 99aeec1
     - lane
     - 1.4 sign-off: 29 pass; frozen counts the spare flip-flops as clock-tree changes; no record rows yet
     - +1.381
     - 0
     - +0.078
     -
     - 0
     - 370,301
     - ``spares.rst``

   * - spares-lane-signoff-2
     - 9b8aa31
     - lane
     - 1.4 sign-off with --record, spare flip-flops under except: SIGNOFF PASS, 30 checks; 480 cells added, 30 nets rerouted
     - +1.381
     - 0
     - +0.078
     -
     - 0
     - 370,301
     - ``spares.rst``

   * - spares-top-chip-1
     - 9b8aa31
     - top
     - chip-context drc of the 1.4 GDS: stopped, the lane's report was emptied by the lane's next run
     -
     -
     -
     -
     -
     -
     - ``spares.rst``

   * - spares-top-signoff-1
     - 9b8aa31
     - top
     - 1.4 sign-off with --record, the lane's 1.4 as its block: SIGNOFF PASS, 31 checks; 608 cells added, 38 nets rerouted
     - +1.747
     - 0
     - +0.127
     -
     - 0
     - 368,370
     - ``spares.rst``

   * - spares-top-chip-2
     - 9b8aa31
     - top
     - chip-context drc of the 1.4 GDS: every density rule passes (Activ 38.27% global, windows 37.54 to 39.13%)
     -
     -
     -
     -
     - 0
     -
     - ``spares.rst``

   * - own-checks-1.4
     - 9b8aa31
     - both
     - the project's checks, simulations, unit tests, proofs, power, fill timing, density, reset-domain points, spare check and differences on the 1.4 layouts: all pass
     - +1.314 flat
     - 0
     - +0.080 flat fast
     -
     -
     -
     - ``spares.rst``

   * - spare-reset-1
     - ea09dd8
     - both
     - four-state reset simulation reading the spare outputs: stopped on a wrong pin name for the XOR
     -
     -
     -
     -
     -
     -
     - ``spares.rst``

   * - spare-reset-2
     - 09f1bbb
     - both
     - the same: every spare output known (480 lane, 2,528 top with lanes); a spare flip-flop without its clear fails
     -
     -
     -
     -
     -
     -
     - ``spares.rst``

   * - release-1.4a
     - 09f1bbb
     - both
     - ``make signoff`` with the release bars from a clean checkout, 74 minutes, exit 2: both levels SIGNOFF PASS (31 and 32 checks), chip-context drc and lane extra-rule drc pass, every own check and case passes but pin-table-current (the pin table's generated header named the 1.3 views); GDS equal to the working build
     - +1.381 lane, +1.747 top
     - 0
     - +0.078 lane, +0.127 top
     -
     - 0
     - 370,301 lane, 368,370 top
     - ``release_1_4.rst``

   * - release-1.4
     - 0d75915
     - both
     - ``make signoff`` from a clean checkout with the release bars, 66 minutes, exit 0: lane and top 1.4 SIGNOFF PASS (31 and 32 checks), chip-context drc and lane extra-rule drc pass, every own check, spare check, base-layer compare and case passes; package 1.4 written; GDS equal to the working build
     - +1.381 lane, +1.747 top
     - 0
     - +0.078 lane, +0.127 top
     -
     - 0
     - 370,301 lane, 368,370 top
     - ``release_1_4.rst``
   * - metal-cases-1.4
     - 022fa19
     - top
     - release 1.5 unit cases on the 1.4 RTL and directed runs on the 1.4 RTL and final netlists: every disturbed case fails (beat into a full slot, DRAIN for good, a RESULT_HI read of 0 that removes the record), the plain cases pass
     -
     -
     -
     -
     -
     -
     - ``metal_eco.rst``
   * - metal-trial-1 to 7
     - (working tree)
     - top
     - scratch sessions of the metal change: one pin a branch, the nearest tap, patches kept with their wires, Metal1 for the branches, the clock tap at the leaf buffer, moved pins under kept Metal2 and pads under the minimum area rejected by the plan (g06 and g07 cells replaced)
     -
     -
     -
     -
     - 0 in the last
     -
     - ``metal_eco.rst``
   * - signoff-top-metal-1
     - 08ab62d (6-net change)
     - top
     - sign-off of the plan's change (scheduler exit and pop, 6 nets): every check passes but record
     - +1.747
     - 0
     - +0.127
     -
     - 0
     - 368,370
     - ``metal_eco.rst``
   * - signoff-top-metal-2
     - 08ab62d
     - top
     - with window_lost (18 nets): parasitics fail, _09621_ partly open to the sign-off's extraction; the top's equivalence reference was stale (make order), mended
     -
     -
     -
     -
     -
     -
     - ``metal_eco.rst``
   * - signoff-top-metal-3
     - 08ab62d
     - top
     - joint at a shared point: parasitics fail on _01159_; gds-compare finds 58 Metal4 fill pieces moved by the new clock branch
     -
     -
     -
     -
     -
     -
     - ``metal_eco.rst``
   * - signoff-top-metal-4
     - 592f35a
     - top
     - branches rooted at the joint, 1.4 fill on the held layers: SIGNOFF PASS (31 checks, --record), gds-compare passes on 27 layers, directed runs pass on the 1.5 netlist
     - +1.747
     - 0
     - +0.117
     -
     - 0
     - 368,370
     - ``metal_eco.rst``
   * - metal-paths-1
     - 0a0abda
     - top
     - paths through the changed pins, one corner a session: worst setup +2.594 ns slow, worst hold +0.183 ns fast, largest data slew 0.463 ns slow
     - +2.594
     - 0
     - +0.183
     -
     -
     -
     - ``metal_eco.rst``
   * - own-checks-1.5
     - 0a0abda
     - both
     - make checks sims equivalence-final rdc-points power fill-timing density-report on the 1.5 top: all pass, one reset-domain point open as at 1.3
     - +1.314 flat
     - 0
     - +0.080 flat fast
     -
     -
     -
     - ``release_1_5.rst``
   * - ci-1.5
     - 0a0abda
     - both
     - .ci/run on a clean clone with an empty HOME: 15 steps passed, 0 failed, 644 s (the release 1.5 unit cases and the 1.5 configuration's function checks among them)
     -
     -
     -
     -
     -
     -
     - ``release_1_5.rst``
   * - release-1.5a
     - 0a0abda
     - both
     - make signoff from a clean checkout with the release bars, 82 minutes, exit 0: lane 1.4 and top 1.5 SIGNOFF PASS (31 and 32 checks), every own check and case as expected; top GDS differed from the working build (a tie in the splice's joint, held fill written with timestamps), both mended
     - +1.381 lane, +1.747 top
     - 0
     - +0.078 lane, +0.117 top
     -
     - 0
     - 370,301 lane, 368,370 top
     - ``release_1_5.rst``
   * - release-1.5b
     - 2c56bcd
     - both
     - the same, stopped after 7 minutes in the lane's 1.2 stages when the held fill's timestamps were found
     -
     -
     -
     -
     -
     -
     - ``release_1_5.rst``
   * - ci-1.5b
     - dbd220f
     - both
     - .ci/run on a clean clone with an empty HOME: 15 steps passed, 0 failed, 711 s
     -
     -
     -
     -
     -
     -
     - ``release_1_5.rst``
   * - release-1.5
     - dbd220f
     - both
     - make signoff from a clean checkout with the release bars, 83 minutes, exit 0: reacq_lane_spares and reacq_top_metal SIGNOFF PASS (31 and 32 checks), lane extra-rule drc and chip-context drc pass, every own check, compare, case and bad input as expected; package 1.5 written; top GDS 6c161983... equal to the working build, lane GDS the 1.4 file
     - +1.381 lane, +1.747 top
     - 0
     - +0.078 lane, +0.117 top
     -
     - 0
     - 370,301 lane, 368,370 top
     - ``release_1_5.rst``
   * - grade-units-1
     - 43f175c
     - top
     - deskew cases at 7.142 ns: first_16, rejoin_16 and seek fail on the 1.5 RTL, first_15 passes; all pass on the grade's RTL and on 1.5 at 8.695 ns
     -
     -
     -
     -
     -
     -
     - ``grade_deskew.rst``
   * - grade-trial-1
     - 0291b40
     - both
     - the 1.5 RTL at the grade's constraints through finish; no class fails at the slow corner (flat worst +0.747 ns); lane 56.9% before spares
     - +0.747 flat
     - 0
     -
     - 0
     - 0
     - 365,957 lane
     - ``grade_trial.rst``
   * - grade-build-1
     - 0291b40
     - both
     - leaf clusters of 7 and area recovery: top +0.213 ns on a buf_1 repair chain, recovery rejected
     - +0.574 lane, +0.213 top
     - 0
     -
     - 0
     - 0
     - 365,144 lane
     - ``grade_build.rst``
   * - grade-build-2
     - 0291b40
     - both
     - synthesis at high effort: lane +0.839 ns, top +0.956 ns; lane spare plan 35 groups at 30 um
     - +0.839 lane, +0.956 top
     - 0
     - +0.096 lane
     - 0
     - 0
     - 364,012 lane
     - ``grade_build.rst``
   * - grade-build-4
     - ccbe5b0
     - both
     - lane groups over 40 um (31), top channel cells by the grade's names; both inserted
     - +0.748 lane
     - 0
     - +0.081 lane
     - 0
     - 0
     - 371,830 lane
     - ``grade_build.rst``
   * - g140-lane-signoff-2
     - ccbe5b0
     - lane
     - sign-off with --record: SIGNOFF PASS, 30 checks
     - +0.824
     - 0
     - +0.076
     -
     - 0
     - 371,830
     - ``grade_build.rst``
   * - base-release-1
     - 0291b40
     - both
     - release 1.5 built from the grade's tree on a clean clone: both GDS with the release 1.5 checksums
     -
     -
     -
     -
     -
     -
     - ``grade_build.rst``
   * - pin-compare-1
     - db13175
     - both
     - grade-build-5 against 1.5: lane equal, top 311 pin differences (placer spread by the netlist)
     -
     -
     -
     -
     -
     -
     - ``grade_build.rst``
   * - grade-build-8
     - db13175
     - both
     - top pins placed as 1.5's, lane column closed to spares, router may move strip nets: top 34 groups, 168 nets moved; pin compare equal at both levels
     - +1.053 top
     - 0
     - +0.112 top
     - 0
     - 0
     - 363,285 top
     - ``grade_build.rst``
   * - g140-top-signoff-1
     - 9ac6b57
     - top
     - sign-off with --record: 30 checks pass, goals fail on bench_dwell_cycles 1027 (at most 1024)
     - +1.038
     - 0
     - +0.101
     -
     - 0
     - 363,285
     - ``grade_build.rst``
   * - own-checks-2.0
     - 9ac6b57
     - both
     - flat timing, clock, slew, Gray, utilization (57.8% / 56.2%), spare check, scan, reset, fill timing (+0.564 / +0.097 ns), power, equivalence, release 1.5 cases on the grade: pass; three unit benches do not build on the metal patch's ports
     - +0.752 flat
     - 0
     - +0.082 flat fast
     -
     -
     -
     - ``grade_build.rst``
   * - dwell-spacing-1
     - 9ac6b57
     - top
     - workload at 7.142 ns with a monitor: every dwell 1,024 cycles; the bench's figure 1,027
     -
     -
     -
     -
     -
     -
     - ``grade_build.rst``
   * - ci-2.0
     - 9ac6b57
     - both
     - .ci/run on a clean clone with an empty HOME, a release run beside it: 24 steps passed, 0 failed, 917 s
     -
     -
     -
     -
     -
     -
     -
   * - ci-2.0b
     - 5253b1a
     - both
     - .ci/run on a clean clone with an empty HOME, the release run beside it: 24 steps passed, 0 failed, 825 s
     -
     -
     -
     -
     -
     -
     -
   * - release-2.0
     - 7ddd844
     - both
     - make signoff from a clean checkout with the release bars, 66 minutes, exit 2: reacq_lane_g140 SIGNOFF PASS (31 checks), lane extra-rule drc and chip-context drc pass; reacq_top_g140 31 checks pass, goals fail on bench_dwell_cycles 1027 (open); every own check, proof, case and bad input as expected; release 1.5 from the same tree with its checksums; package 2.0 written; GDS equal to the working build
     - +0.824 lane, +1.038 top
     - 0
     - +0.076 lane, +0.101 top
     -
     - 0
     - 371,830 lane, 363,285 top
     - ``release_2_0.rst``

   * - cases-2.0
     - 7ddd844
     - both
     - package-cases, rdc-points-cases and spare-check-cases in the grade's build after the cases were made to serve both products: pass
     -
     -
     -
     -
     -
     -
     - ``release_2_0.rst``
   * - figure-2.0-g140
     - 9910bce
     - top
     - make GRADE=g140 dwell-figure-2.0: release 2.0's testbench on the grade's RTL reads 1,024 / 1,027 / 1,021 / 1,027 at 7.0 / 7.142 / 8.0 / 8.695 ns; on a copy with dwells of 1,025 cycles 1,024 / 1,027 / 1,024 / 1,027 (goal met at 7.0 and 8.0 ns)
     -
     -
     -
     -
     -
     -
     - ``dwell_figure.rst``
   * - figure-2.0-15
     - 9910bce
     - top
     - make dwell-figure-2.0 on the 1.5 RTL: the same figures as figure-2.0-g140
     -
     -
     -
     -
     -
     -
     - ``dwell_figure.rst``
   * - mutants-g140-2
     - e97ea39
     - top
     - signoff --only mutants on reacq_top_g140 with the new testbench: 100% / 85%, survivors 97, 111, 113 as at 2.0
     -
     -
     -
     -
     -
     -
     - ``dwell_figure.rst``
   * - figure-g140-1
     - 9910bce
     - both
     - make GRADE=g140 dwell-figure dwell-figure-cases dwell-spacing dwell-spacing-cases: 1,024 at 7.0, 7.142, 8.0 and 8.695 ns on the RTL and final netlists; long copy 1,026 (goal missed), short copy 1,024 (met); monitor passes, fails on dwell 6 of the late copy and on an expected 1,023
     -
     -
     -
     -
     -
     -
     - ``dwell_figure.rst``
   * - figure-15-1
     - 9910bce
     - both
     - the same on the 1.5 RTL and final netlists: the same figures and verdicts
     -
     -
     -
     -
     -
     -
     - ``dwell_figure.rst``
   * - late-4-g140, late-4-15
     - 9910bce
     - top
     - dwell-spacing-cases at all four periods: the monitor fails on dwell 6 at each; the figure on the late copy reads 1,026 / 1,024 / 1,024 / 1,026
     -
     -
     -
     -
     -
     -
     - ``dwell_figure.rst``
   * - bench-precision-1
     - 9910bce
     - top
     - make GRADE=g140 bench-precision: test=lanes at 7.142 ns fails one seek trial pair at 1 ps (lane 0 set to 24.997 ns runs at 24.996 ns, edges drift 0.001 to 7.141 ns after core_clk) and passes at 10 fs (24.997 ns, edges 2.000 and 5.571 ns after core_clk)
     -
     -
     -
     -
     -
     -
     - ``dwell_figure.rst``
   * - units-15-1, units-g140-1
     - 771a54b
     - both
     - the 135 unit runs on each product's shipped RTL with the three benches on the metal patch's ports: 135 passed on each; each bench fails on its broken copy
     -
     -
     -
     -
     -
     -
     - ``dwell_figure.rst``
   * - record-2.1
     - 9910bce
     - both
     - signoff --only bench,power --record on reacq_lane_g140, reacq_top_g140, reacq_lane_spares, reacq_top_metal: bench_dwell_cycles 1,024 on all four (1,027 before on the grade's), power within 0.001 mW
     -
     -
     -
     -
     -
     -
     - ``dwell_figure.rst``
   * - signoff-2.1-lane-g140
     - 771a54b
     - lane
     - sign-off with the release bars: SIGNOFF PASS (31 checks); the lane's extra-rule drc passes
     - +0.824
     - 0
     - +0.076
     -
     - 0
     - 371,830
     - ``dwell_figure.rst``
   * - signoff-2.1-top-g140
     - 771a54b
     - top
     - sign-off with the release bars: SIGNOFF PASS (32 checks, goals 8 of 8); chip-context drc passes
     - +1.038
     - 0
     - +0.101
     -
     - 0
     - 363,285
     - ``dwell_figure.rst``
   * - signoff-2.1-lane-15
     - 771a54b
     - lane
     - reacq_lane_spares with the release bars: SIGNOFF PASS (31 checks); extra-rule drc passes
     - +1.381
     - 0
     - +0.078
     -
     - 0
     - 370,301
     - ``dwell_figure.rst``
   * - signoff-2.1-top-15
     - 771a54b
     - top
     - reacq_top_metal with the release bars: SIGNOFF PASS (32 checks); chip-context drc passes
     - +1.747
     - 0
     - +0.117
     -
     - 0
     - 368,370
     - ``dwell_figure.rst``
   * - stamps-15
     - 9910bce
     - lane
     - make THREADS=8 handoff top-handoff on the working build ran the 1.5 lane's stages again, since their stamps no longer matched the current make rules' content; the lane's GDS came back with the sha256 of release-1.5 and the top's was untouched
     -
     -
     -
     -
     -
     -
     - ``dwell_figure.rst``
   * - lists-2.1-g140
     - 771a54b
     - both
     - the grade's release list on the working build (checks, package and cases; base-release left out, its GDS checksums compared with sha256sum): every target passed, unit-tests 135 passed, dwell-figure and dwell-spacing as in figure-g140-1, package written with both sign-offs PASS
     -
     -
     -
     -
     -
     -
     - ``dwell_figure.rst``
   * - lists-2.1-15
     - 771a54b
     - both
     - release 1.5's list on the working build (checks, package and cases): every target passed, unit-tests 135 passed, dwell-figure and dwell-spacing as in figure-15-1, package written with both sign-offs PASS
     -
     -
     -
     -
     -
     -
     - ``dwell_figure.rst``
   * - ci-2.1
     - 5fa69cd
     - both
     - .ci/run on a clean clone with an empty HOME: 25 steps passed, 0 failed, 787 s (the throughput step new)
     -
     -
     -
     -
     -
     -
     -
   * - repair-before-15, repair-before-g140
     - 1b62b18
     - top
     - the six repair cases on the RTL of release 1.5 at 8.695 ns and of release 2.0 at 7.142 ns: every case fails on its checks
     -
     -
     -
     -
     -
     -
     - ``repair.rst``
   * - top-g140-1
     - 1b62b18 with the repair uncommitted
     - top
     - the grade's top laid out again on a first form of the repair, whose freeze step did not yet check the search's stop; replaced
     - +1.036
     - 0
     - +0.125
     - 0
     - 0
     -
     - ``repair.rst``
   * - top-115-1, top-g140-2
     - 169557f
     - top
     - both tops laid out again from the repaired RTL with the strip sized by the netlist: the dies came out 3750.60 and 3746.82 um high against 1.5's 3743.04, so the 1.5 pin places left the north edge; replaced (make checks on top-115-1 passed its own outline)
     - +1.438, +0.763
     - 0
     - +0.113, +0.127
     - 0
     - 0
     - 363,907, 362,651
     - ``repair.rst``
   * - top-115-2
     - 169557f with the kept outline uncommitted
     - top
     - the 115 MHz top on the 1.5 outline (strip 601.02 um), then 37 spare groups (592 cells) and 24,053 decaps inserted, 24 strip nets moved
     - +1.525
     - 0
     - +0.121
     - 0
     - 0
     - 363,279
     - ``repair.rst``
   * - top-g140-3
     - 169557f with the kept outline uncommitted
     - top
     - the grade's top on the 1.5 outline, then 36 spare groups (576 cells) and 24,492 decaps inserted, 10 strip nets moved
     - +0.985
     - 0
     - +0.112
     - 0
     - 0
     - 360,062
     - ``repair.rst``
   * - pins-115-1
     - 169557f with the kept outline uncommitted
     - top
     - make pin-compare of top-115-2's LEF against release 1.5's (built on this machine from the tree of eb6943e, its GDS with the release-1.5 checksums): 112 lane and 380 top pins and both outlines equal
     -
     -
     -
     -
     -
     -
     - ``repair.rst``
   * - repair-cases-15, repair-cases-g140, repair-netlist-15, repair-netlist-g140
     - 169557f
     - top
     - the six repair cases on both products' repaired RTL and the five top cases on their final netlists (top-115-1, top-g140-2 with the lanes of release 1.5 and 2.0): every case passes
     -
     -
     -
     -
     -
     -
     - ``repair.rst``
   * - signoff-2.1r-lane-15, signoff-2.1r-lane-g140
     - 169557f
     - lane
     - reacq_lane_spares and reacq_lane_g140, each run whole on the rebuilt lanes (GDS with the release-1.5 and release-2.0 checksums): SIGNOFF PASS (31 checks each)
     - +1.381, +0.824
     - 0
     - +0.078, +0.076
     -
     - 0
     - 370,301, 371,830
     - ``repair.rst``
   * - signoff-2.1r-top-15
     - 1dff255
     - top
     - reacq_top_repair run whole with --record on top-115-2: SIGNOFF PASS (31 checks, record written); chip-context drc passes
     - +1.609
     - 0
     - +0.116
     -
     - 0
     - 372,752
     - ``repair.rst``
   * - signoff-2.1r-top-g140
     - 1dff255
     - top
     - reacq_top_g140 run whole with --record on top-g140-3: SIGNOFF PASS (31 checks, record written); chip-context drc passes
     - +1.049
     - 0
     - +0.110
     -
     - 0
     - 369,365
     - ``repair.rst``
   * - lists-2.1r-15, cases-2.1r-15
     - 1dff255 to cb21b6f
     - both
     - the 115 MHz product's checks and its cases and bad inputs on the working build: every target passed but pin-table-current, whose table named the 1.5 views in its header; make pin-table wrote it again and it passed (a7a7df6); eco-rdc-top-netlist, which had run on the 1.3 ECO's netlist, passed again on the shipped top netlist; package 2.1 written
     -
     -
     -
     -
     -
     -
     - ``repair.rst``
   * - lists-2.1r-g140
     - cb21b6f
     - both
     - the grade's checks on the working build, with base-release building the 115 MHz product beside it: every target passed
     -
     -
     -
     -
     -
     -
     - ``repair.rst``
   * - ci-2.1b
     - 5ed4dfe
     - both
     - .ci/run on a clean clone with an empty HOME, beside the sign-off runs: 27 steps passed, 0 failed, 1,122 s (18 min 42 s; the repair steps new)
     -
     -
     -
     -
     -
     -
     -
   * - ci-2.1c
     - 9c73143
     - both
     - .ci/run on a clean clone with an empty HOME, beside a sign-off run: 27 steps passed, 0 failed, 960 s (the broken copies of the repair cases new)
     -
     -
     -
     -
     -
     -
     -
   * - repair-seeds-2.1
     - e587c3e
     - top
     - the repair cases at seeds 2 to 5: every case passes on both products' repaired RTL at each seed, and fails on the 1.5 RTL at each seed and on the 2.0 RTL at seeds 2 and 3
     -
     -
     -
     -
     -
     -
     - ``repair.rst``
   * - signoff-2.1r-rel-15, signoff-2.1r-rel-g140
     - e587c3e
     - both
     - each level run again with --release on the same layouts, the lanes with their extra-rule drc beside: reacq_top_repair and reacq_top_g140 SIGNOFF PASS (32 checks each, record within 2%), reacq_lane_spares and reacq_lane_g140 SIGNOFF PASS (31 checks each); both lanes pass the kit's extra DRC rules
     -
     -
     -
     -
     - 0
     -
     - ``repair.rst``
   * - sampling-before-15, sampling-before-g140
     - 3e699c9
     - top
     - the three sampling cases on the RTL of release 2.1 at 8.695 and 7.142 ns, in a build folder of their own: each fails on its checks (top case: 6 of 19 write offsets give a mixed satellite at both products)
     -
     -
     -
     -
     -
     -
     - ``sampling.rst``
   * - sampling-cases-15, sampling-cases-g140
     - 3e699c9 with the sampling patch uncommitted (bdbaf8a)
     - top
     - the three sampling cases on both products' RTL of 2.2: every case passes
     -
     -
     -
     -
     -
     -
     - ``sampling.rst``
   * - top-115-3
     - bdbaf8a
     - top
     - the 115 MHz top from the RTL of 2.2: 18 lane hops routed round a lane by global routing, 34 spare groups; replaced
     - +1.617
     - 0
     - +0.122
     - 0
     - 0
     - 363,174
     - ``sampling.rst``
   * - top-g140-4
     - bdbaf8a
     - top
     - the grade's top from the RTL of 2.2, no hop round a lane; replaced with the flow change below before its sign-off ended
     - +0.966
     - 0
     - +0.120
     - 0
     - 0
     - 361,585
     - ``sampling.rst``
   * - signoff-2.2-top-15a
     - bdbaf8a
     - top
     - reacq_top_repair whole on top-115-3: SIGNOFF FAIL, electrical (4 lane repeater inputs over the slew limit, up to 1.808 ns against 1.263 ns); 30 checks pass
     - +1.692
     - 0
     - +0.115
     -
     - 0
     - 371,780
     - ``sampling.rst``
   * - grt-hold-1 to -7
     - bdbaf8a
     - top
     - global route of top-115-3's placement with the holds of the lane hops and clock wires changed one at a time (hops round a lane: 18 as laid out, 0 with the clock wires free or held by length, 22 held by layers, 41 and 66 with the hops' hold taken off)
     -
     -
     -
     - 0 to 2
     -
     -
     - ``sampling.rst``
   * - top-115-4, top-g140-5
     - 69d550d
     - top
     - both tops with the clock wires over the lanes held by length alone: no hop round a lane; 36 and 41 spare groups; replaced
     - +1.595, +0.964
     - 0
     - +0.121, +0.120
     - 0
     - 0
     - 364,136, 361,452
     - ``sampling.rst``
   * - signoff-2.2-top-15b, lists-2.2-15b
     - 69d550d
     - top
     - reacq_top_repair whole on top-115-4: SIGNOFF PASS (31 checks); the own checks then failed the clock-path transition (613 ps at clkbuf_5_0__f/A, the clock wire over lane 1 1,698 um long) and flat hold (-0.091 ns fast); list stopped
     - +1.679
     - 0
     - +0.123
     -
     - 0
     - 373,370
     - ``sampling.rst``
   * - grt-band-1, grt-band-2
     - 69d550d with the band uncommitted (7429f0e)
     - top
     - placement, tree and global route of both tops with 8 and then 16 corridor tracks kept for the clock wires: no hop round a lane; with 16 the clock wires within 215 to 258 um of their pins and the largest estimated clock slew 0.129 / 0.131 ns
     -
     -
     -
     - 0
     -
     -
     - ``sampling.rst``
   * - top-115-5, top-g140-6
     - 7429f0e
     - top
     - both tops with 16 corridor tracks kept for the clock wires: no hop round a lane; 37 spare groups (592 cells, 70 strip nets moved) and 38 (608, 35)
     - +1.775, +0.953
     - 0
     - +0.123, +0.118
     - 0
     - 0
     - 364,197, 364,997
     - ``sampling.rst``
   * - signoff-2.2-top-15
     - af626d3
     - top
     - reacq_top_repair whole with --record on top-115-5: SIGNOFF PASS (31 checks, record written); chip-context drc passes
     - +1.846
     - 0
     - +0.126
     -
     - 0
     - 373,720
     - ``sampling.rst``
   * - signoff-2.2-top-g140
     - af626d3
     - top
     - reacq_top_g140 whole with --record on top-g140-6: 30 checks pass, SIGNOFF FAIL on levels (the grade lane's 2.1 report names the scheduler among its sources), record written; chip-context drc passes
     - +0.961
     - 0
     - +0.133
     -
     - 0
     - 374,744
     - ``sampling.rst``
   * - lists-2.2-15, cases-2.2-15
     - af626d3
     - both
     - the 115 MHz product's checks, package 2.2 and its cases and bad inputs on the working build: every target passed, the sampling cases among them
     -
     -
     -
     -
     -
     -
     - ``sampling.rst``
   * - lists-2.2-g140, cases-2.2-g140
     - af626d3
     - both
     - the grade's checks, package 2.2 and its cases and bad inputs, base-release building the 115 MHz product beside it: every target passed but the top strip's utilization, 58.04% against 56% within 2 points (listed open)
     -
     -
     -
     -
     -
     -
     - ``sampling.rst``
   * - ci-2.2a, ci-2.2b, ci-2.2c
     - 84f03a9, af626d3, eaaad4c
     - both
     - .ci/run on clean clones with an empty HOME: 29 steps passed, 0 failed each, 1,143 s and 1,138 s beside sign-off runs, 794 s alone (the sampling cases of both products new)
     -
     -
     -
     -
     -
     -
     -
   * - signoff-2.2-rel-15
     - af626d3
     - top
     - reacq_top_repair run again with --release on top-115-5: SIGNOFF PASS (32 checks, record within 2%)
     -
     -
     -
     -
     - 0
     -
     - ``sampling.rst``
   * - signoff-2.2-rel-g140
     - af626d3
     - both
     - reacq_lane_g140 with --release on the 2.0 lane (its GDS unchanged): SIGNOFF PASS (31 checks); then reacq_top_g140 with --release on top-g140-6: SIGNOFF PASS (32 checks, record within 2%); package 2.2 of the grade written again from it
     - +0.824, +0.961
     - 0
     - +0.076, +0.133
     -
     - 0
     -
     - ``sampling.rst``
   * - choice-before-15, choice-before-g140
     - 16461c8 with the choice patch uncommitted (d1d48ba)
     - top
     - the two choice cases on the RTL of release 2.2 at 8.695 and 7.142 ns, in a build folder of their own: each fails on its checks (top case: 9 and 11 of 20 trials mixed; unit case: 87 of 273)
     -
     -
     -
     -
     -
     -
     - ``choice.rst``
   * - choice-cases-15, choice-cases-g140
     - 16461c8 with the choice patch uncommitted (d1d48ba)
     - top
     - the two choice cases on both products' RTL of 2.3: every case passes (top case: restarts up to 12 cycles after the irq rise, 15 chosen again from 14, 0 mixed)
     -
     -
     -
     -
     -
     -
     - ``choice.rst``
   * - top-115-6
     - d1d48ba with a placement trial uncommitted (not kept)
     - top
     - the 115 MHz top with synthesis's buffers taken out before placement and -keep_resize_below_overflow 0: strip 52.7% after placement, 58.03% at the end (274 more tie cells, 950 hold buffers); replaced
     - +0.752 (ECO start)
     - 0
     - +0.028 (ECO start)
     - 0
     - 0
     - 365,496
     - ``choice.rst``
   * - top-g140-7
     - d1d48ba with the same trial uncommitted
     - top
     - the grade's top with the same placement: stopped in the spare plan, 25 standard cells beyond 150 um of every group; replaced
     -
     -
     -
     - 0
     -
     -
     - ``choice.rst``
   * - hold-probe-1
     - d1d48ba
     - top
     - the ECO's hold repair run again three times on top-115-6's routed database: 451 hold buffers (worst end 0.135 ns) as laid out and with no aim past the margin, 35 (0.101 ns) when only the ends under the margin are padded
     -
     -
     - +0.101 to +0.135
     -
     -
     -
     - ``choice.rst``
   * - top-115-7, top-g140-8
     - 5b1987c (run on the same files before the commit)
     - top
     - both tops with hold repair padding only the ends under its margin: 37 and 21 hold buffers from the ECO, no hop round a lane; strip 57.0% and 57.7%; 36 spare groups (576 cells, 35 strip nets moved) and 38 (608, 10)
     - +1.462, +1.069
     - 0
     - +0.080, +0.068
     - 0
     - 0
     - 358,774, 363,172
     - ``choice.rst``
   * - signoff-2.3-top-15
     - 762cc44
     - top
     - reacq_top_repair whole with --record on top-115-7: SIGNOFF PASS (31 checks, record written); chip-context drc passes
     - +1.534
     - 0
     - +0.069
     -
     - 0
     - 368,049
     - ``choice.rst``
   * - signoff-2.3-lane-g140
     - 762cc44
     - lane
     - reacq_lane_g140 with --release on the 2.0 lane (its GDS unchanged), since its report names the scheduler's source among its inputs: SIGNOFF PASS (31 checks)
     - +0.824
     - 0
     - +0.076
     -
     - 0
     - 371,830
     - ``choice.rst``
   * - signoff-2.3-top-g140
     - 762cc44
     - top
     - reacq_top_g140 whole with --record on top-g140-8: SIGNOFF PASS (31 checks, record written); chip-context drc passes
     - +1.064
     - 0
     - +0.069
     -
     - 0
     - 372,908
     - ``choice.rst``
   * - lists-2.3-15, cases-2.3-15
     - 762cc44
     - both
     - the 115 MHz product's checks and its cases and bad inputs on the working build: every target passed, the choice cases among them; strip 57.0%
     -
     -
     -
     -
     -
     -
     - ``choice.rst``
   * - signoff-2.3-rel-15
     - 762cc44
     - top
     - reacq_top_repair run again with --release on top-115-7: SIGNOFF PASS (32 checks, record within 2%)
     - +1.534
     - 0
     - +0.069
     -
     - 0
     - 368,049
     - ``choice.rst``
   * - lists-2.3-g140, cases-2.3-g140
     - 762cc44
     - both
     - the grade's checks and its cases and bad inputs, base-release building the 115 MHz product beside it: every target passed, the top strip's utilization at 57.7% and the choice cases among them; flat hold +0.035 ns (fast, at the ho_data ports)
     -
     -
     -
     -
     -
     -
     - ``choice.rst``
   * - signoff-2.3-rel-g140
     - 762cc44
     - top
     - reacq_top_g140 run again with --release on top-g140-8: SIGNOFF PASS (32 checks, record within 2%)
     - +1.064
     - 0
     - +0.069
     -
     - 0
     - 372,908
     - ``choice.rst``
   * - package-2.3-15, package-2.3-g140
     - 762cc44
     - both
     - make package of both products, version 2.3, from the tops' runs with the release bars: every manifest reads "release run"
     -
     -
     -
     -
     -
     -
     - ``choice.rst``
   * - ci-2.3a
     - 4e56710
     - both
     - .ci/run on a clean clone with an empty HOME: 31 steps passed, 0 failed, 776 s (the choice cases of both products new)
     -
     -
     -
     -
     -
     -
     -
