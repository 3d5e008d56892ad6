Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Entries 1 to 9 come from that review and
entries 10 to 15 from a second reading of the plan. Entries 16 to 27 come
from a closure review of the signed-off design, read as a block offered for
hand-off (documents, constraints, scripts, run records and pictures), and
entry 28 was found while the integration notes were written. Entries 29 to
33 come from a review of the plan for release 1.1 (clock gating, the outline,
the corridor and fill), and entries 34 to 39 from the work on that
release. Entries 40 to 45 come from a review of the plan for release 1.2
(density in the chip's context and fill to the kit's filler rules), and
entries 46 to 49 from a review of the plan for release 1.3 (reset-domain
crossings closed by a functional ECO), and entries 50 to 54 from a review of
the plan for release 1.4 (spare cells and decoupling in the base layers).
Entries 55 and 56 come from a functional review of the released RTL, and
entries 57 to 61 from a review of the plan for release 1.5 (the two faults
fixed in the metal layers); entry 62 was found by the release 1.5 directed
run. Entries 63 to 65 come from a review of the plan for release 2.0 (the
140 MHz grade), and entries 66 to 68 from a review of the plan for release
2.1 (the throughput figure measured exactly). Entries 69 to 73 are faults
of both products' released RTL seen at the top's ports (the rejoin, the
seek watchdog and the planner), repaired in release 2.1, and entry 74 a gap
of the alignment simulation. Entry 75 is a fault of the scheduler's
sampling seen at the ports of both products, changed in release 2.2, and
entry 76 a fault of the top's corridor plan found by its first layout.
Entry 77 is a fault of a stopped choice of satellite seen at the ports of
both products, changed in release 2.3, and entry 78 the grade's strip
utilization after the 2.2 layout. Each row holds a case that failed on the design as written, the fix now in the
specification, and the test or run that must show the fix. Where the test column names a run of the
testbench, the run is listed in the test plan (``units/verification.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - Row-major and column-major alternation in the partial buffer loses sums
       for any ``HYPOTHESES`` other than 8 or 16: at 24, block n+1 writes
       address 16 about 35 cycles in, while block n reads it about 258
       cycles in.
     - high
     - Step k of block b uses address ``k * H^b mod (N - 1)``, last word
       fixed; the reader starts within 32 - H cycles of the block's last write
       (one cycle in the design).
       Above 16 hypotheses the 512-word two-port macros are used.
     - RTL assertion that no address is written for block b+1 before block
       b reads it; unit test at 16 and 8 hypotheses; workload run against
       the model.
   * - 2
     - A pop common to all lanes cannot align the marks, realign one lane or
       leave a dead lane out: the marked word has left before the top can
       stop, so a 9-sample offset at start-up is kept, and a stopped lane
       clock underflows its lane or overflows the others in 367 ns.
     - high
     - A pop for each lane, lane-local seek and hold, one common release,
       a watchdog that drops a stopped lane, a rejoining lane released with
       the running lanes' mark and the block-wide timestamp.
     - Alignment run; lane reset alone in mid-traffic; lane clock stopped
       and restarted.
   * - 3
     - A clock multiplexer inside the hardened lane needs a timing view for
       each mode, but the macro takes one view per corner.
     - high
     - The lane clock test multiplexers sit in the top's west margin; both
       lane clock pins carry ``scan_clk`` in shift; views are written with
       ``scan_en`` free.
     - Top sign-off timing in both modes with one lane view per corner.
   * - 4
     - The lane's grid and pins on TopMetal1, with an abstract that blocks
       the layer, leave the top no way north for lanes 1 to 3.
     - high
     - The lane's TopMetal1 straps leave a corridor above its north-edge
       pins, and the abstract keeps it open (see entry 15 for its width).
     - Top global route over the stacked lanes with no overflow.
   * - 5
     - A record propagated with the epoch fetched at dwell start names a
       passed epoch about once in 86 dwells, and dwell n+1 overwrites dwell
       n's context before its multiply.
     - medium
     - Three dwell contexts; a live epoch counter picks the epoch just before
       the multiply; records name their epoch and advance while held.
     - Handover run with ``trk_epoch`` swept over the processing window and
       a credit stall across epochs, checked against the model.
   * - 6
     - After ``core_rst_n`` alone a credit count restarting at 4 sends four
       records into a full receiver.
     - medium
     - The count starts at zero; the tracking side returns one credit for
       each free entry (see entry 13 for when).
     - Core reset with records outstanding, then the first handover.
   * - 7
     - A ctl-side counter of one-cycle core events counts all dwells or none,
       because ctl_clk samples every second core edge.
     - medium
     - Event counters and sticky flags live in ``core_clk`` and are read over
       the synchronous path.
     - Workload's dwell count equals the dwells issued; a one-cycle error
       read back over AXI.
   * - 8
     - The lane outline gave 48.5% utilization, not 56%, and the top strip
       was sized by another rule.
     - medium
     - One definition for both levels (standard cells over core less macros
       and halos); outlines derived from the first synthesis.
     - The project's utilization check on the placed lane and top strip.
   * - 9
     - A derated skew report adds OCV and uncertainty to a 0.8 ns nominal
       spread and reads 1.46 ns.
     - medium
     - Skew and insertion are nominal propagated arrivals at every sink,
       flat, at each corner.
     - The project's flat skew and insertion script at both corners.
   * - 10
     - Alignment that starts between the lanes' marks: lane 0 has missed its
       mark and seeks the next one 1 ms later, while lane 3 holds its mark,
       fills its 32 words and overflows for almost 1 ms; the later release
       then pairs marks of different frames. A lane with a running clock and
       no marks blocks the others the same way.
     - high
     - If the enabled lanes do not all hold within 72 core cycles (20.5
       samples) of the first hold, or before a holding lane reaches 22
       words, all are flushed and seek again; a lane
       that seeks for two frames without a mark is dropped and flagged.
     - Testbench case: marks at samples 0 and 16, reset released at sample
       8; no overflow, realignment at the next frame.
   * - 11
     - The latest lane can never rejoin after its own reset: the running
       lanes drain their skew margin, so their mark of the same timestamp
       has always left when the late lane's mark arrives.
     - high
     - While a lane rejoins, the running lanes stop at their next mark and
       wait in their buffers until the rejoining lane holds, then all are
       released together.
     - Testbench case: lanes 0 to 2 at sample 0, lane 3 at 16, reset of
       lane 3 alone; lane 3 back in the active set.
   * - 12
     - A record whose target epoch passes while it is in the pipeline (epoch
       chosen at cycle 6, strobe at cycle 8) reaches the port naming a past
       epoch, since only held records were advanced.
     - medium
     - The strobe is watched until the record leaves, and every epoch that
       passes after the choice advances it by the one-epoch increment.
     - Handover run with the strobe swept over every cycle of the pipeline.
   * - 13
     - After a core reset of this block alone, the tracking side never
       learns that credits must be returned, and no record leaves again;
       credits returned during the reset synchronizer's delay are lost.
     - medium
     - New output ``ho_ready``, low in reset; the tracking side sends one
       credit for each free entry after it rises, and none while it is low.
     - Core reset with records outstanding; credits sent while
       ``ho_ready`` is low are not counted.
   * - 14
     - A reset of one domain asserted asynchronously clears registers that a
       running domain samples (a lane reset clears the core side's pointer
       and occupancy at an arbitrary time), which can go metastable and
       steer the common pop.
     - high
     - Each reset clears only its own domain asynchronously; logic of other
       domains is cleared synchronously from a synchronized copy, and both
       sides release only after both have cleared.
     - Reset runs with the reset edge swept over a lane clock period, each
       reset alone in mid-traffic.
   * - 15
     - The TopMetal1 corridor of 200 tracks at 2.28 um holds only about 100
       of the planned 170 nets, because TopMetal1 wires need a 3.28 um pitch
       (1.64 um width and space).
     - high
     - Configuration and commands cross as 16-bit beats and the peak report
       carries no tag, so about 200 nets cross lane 0 (150 for three lanes'
       own pins and 50 broadcast); the corridor is at least 215 wires at
       3.28 um (about 710 um), and the lane's IR drop is checked with it.
     - Top global route with no overflow over lane 0; lane sign-off IR drop
       with the corridor.
   * - 16
     - The outline was not a locked limit, so a larger die could pass
       sign-off.
     - low
     - The locked limits hold a goal on ``die_area_um2``: 1,000,000 um2 for
       the lane and 5,050,000 um2 for the top, the outlines that 56%
       utilization and 20 um channels give.
     - The goals check of both sign-off runs (lane 995,438 um2, top
       5,045,181 um2).
   * - 17
     - Once software clears a lane's overflow or underflow bit in
       ``ERROR``, that lane can never set it again before core reset, so a
       second overflow on an antenna goes unreported for the rest of the
       flight.
     - high
     - The write side's overflow flag is high for each dropped sample, and
       the lane's ``st_overflow`` and ``st_underflow`` are one-cycle events.
       Every ``ERROR`` bit is set by each event, also in its clear's cycle,
       and ``irq`` also rises on any ``ERROR`` bit.
     - Testbench run ``errors`` (two overflows on lane 1 and one on lanes 2
       and 3, with clears between, each flagged and raising ``irq``);
       ``elastic_read_tb`` and ``axi_regs_tb`` cases.
   * - 18
     - A ``ctl_rst_n`` asserted in the second cycle of a configuration copy
       leaves the core with half the old configuration and half the reset
       values, so a dwell runs with a window that nobody wrote.
     - high
     - The copy loads at one core edge from one load-enable register, and the
       registers that it samples change only at ``ctl_clk`` edges, so the
       copy is whole or none.
     - ``config_copy_tb``: the reset edge swept in 0.25 ns steps across five
       copies, the copy all old or all new every time (the earlier RTL mixed
       up to 162 bits at 4 of 30 edges).
   * - 19
     - The decimated timestamp wraps after about 131 s, and no run crossed
       the wrap.
     - medium
     - Register ``TIMESTAMP_START`` sets the timestamp at an initial
       alignment, so a run can start a few frames before the wrap.
     - Testbench run ``wrap``: alignment, four visits and handover across
       the 2^32 wrap, every record against the model; ``deskew_control_tb``
       case 5.
   * - 20
     - The clock slew check could not fail, since the constraints set no
       clock-path limit.
     - medium
     - Transition limits for clock paths (0.32 ns, ``scan_clk`` 0.50 ns) and
       data pins (1.263 ns) at both corners, each with its reason, in every
       SDC; the check judges every tree pin.
     - ``make checks`` (clock slew) on the final layouts; its bad input, a
       loaded leaf, fails.
   * - 21
     - The Gray bus figures left out the launch and capture clock arrivals
       and the derates, and gave the slow corner only.
     - medium
     - Each bit counts from the launch clock edge at its source register to
       the capture clock edge at its first stage, with 5% OCV, lane alone
       and flat, at both corners.
     - ``make checks`` (Gray) at both corners; a detoured bit fails.
   * - 22
     - Twelve mutant survivors were only reasoned invisible at the ports.
     - medium
     - Each gets a directed case, a test-mode run or an equivalence proof of
       the mutated against the original RTL.
     - Sign-off mutants of both levels and the proofs in the run records.
   * - 23
     - The scan shift simulation ran on the placed netlists.
     - low
     - It runs on the final netlists of both levels, all 19 chains.
     - ``make sims`` (scan).
   * - 24
     - The flat shift-mode hold exception inside ``scan_clk`` had no proof.
     - medium
     - A check proves every excepted pin is the D pin of a scan flip-flop
       whose scan enable comes from ``scan_en``, on a chain that the scan
       simulation shifts.
     - ``make checks`` (shift exception); three bad inputs fail.
   * - 25
     - Worst paths were recorded only at placement.
     - low
     - The worst setup and hold path of each level, mode and corner of the
       sign-off runs and of the flat check are in the run records.
     - Sign-off run records of both levels.
   * - 26
     - The top's own logic was planned at 15,000 cells and measured at
       17,320.
     - low
     - The specification gives the measured figure and its run.
     - Top synthesis.
   * - 27
     - Equivalence ran only on the placed lane, and the sign-off's rtl check
       decided one top register by random cycles alone.
     - medium
     - The final netlists of both levels are proved equal to the RTL, the
       top through its synthesized netlist, with
       ``u_handover.product_sum[31]`` a compare point.
     - ``make equivalence-final``; a changed gate at each level is found.
   * - 28
     - The top's rows run to the die edge, so the Metal1 rails of its first
       and last rows and the strap vias on them reach past its outline at
       the north and south edges: 0.22 um on Metal1, 0.31 um on Metal5 and
       0.63 um on TopMetal1, where the supply straps end at y = -0.63 and
       3769.29 um. A chip TopMetal1 wire 1 um north of the outline lies
       0.37 um from a VDD strap, against a spacing of 1.64 um. The lane
       stays inside its outline.
     - medium
     - Open in release 1.0, where a core inset moved the routing into slew
       misses on wires that the router took round a lane, and the chip kept
       clear of the two edges. Closed in release 1.1 by the inset at every
       edge with the wider corridor (entries 33 to 36).
     - ``make check-outline`` on the final GDS and LEF of both levels.
   * - 29
     - Fill in the lane's GDS on TopMetal1 and TopMetal2 is not seen by the
       top's router: a 5 um fill box under the corridor touches two 1.64 um
       wires at their pitch, and one across the top's TopMetal2 pair joins
       VDD to VSS.
     - high
     - The lane's GDS is filled on Metal1 to Metal5 only. TopMetal1 and
       TopMetal2 are filled once, in the top's merged GDS, around the top's
       wires and straps. Density is checked by sign-off on the top, and the
       lane's configuration says why.
     - Top sign-off drc and lvs of the filled merged GDS, with the kit's
       density rules on.
   * - 30
     - The kit's fill macros fill only inside a seal ring (layer 39/0), which
       neither level has, so a fill step that runs them as they are adds
       nothing and writes an unfilled copy.
     - medium
     - The fill step draws a temporary ring around the outline in a scratch
       copy, runs the macros, copies only their fill shapes into the GDS,
       prints the shapes added on each layer and fails when a layer that it
       should fill gets none.
     - The fill step's count by layer; ``make fill-cases`` (a layout with no
       outline, a layer left with no room) fails.
   * - 31
     - The kit's gate with a test enable, ``sg13g2_slgcp_1``, has one drive
       and is dont_use and dont_touch. One gate for the 25 peak registers
       would drive 68.7 fF of clock pins, about 0.57 ns at the slow corner
       with wire, against the 0.32 ns clock-path limit and a fanout of 8.
     - medium
     - dont_use is lifted for this one cell. A gate drives 4 to 8
       flip-flops, and the tree builder may put one buffer level after it.
     - The project's clock slew check and sign-off's electrical and clocks
       checks at the slow corner on the gated layouts.
   * - 32
     - Synthesis infers the gates, so the RTL reset simulation passes with or
       without them. In the netlist an unknown ``GATE`` makes ``GCLK``
       unknown and with it the whole bank.
     - medium
     - The four-state reset simulation also runs on both levels' final
       netlists and fails on any unknown gated clock or flip-flop clock pin
       after reset.
     - ``make sim-reset-netlist``; a netlist whose gate takes its enable from
       a flip-flop without reset fails it (``make sim-reset-netlist-cases``).
   * - 33
     - The 1.0 corridor held 223 TopMetal1 tracks, four of them taken by the
       top's channel supply pair, for about 234 placed crossing nets over
       lane 0, so it was routed full and the router took nets round a lane.
     - medium
     - The nets crossing each lane are counted from the placed design, and
       the corridor is sized for them with 15% spare. The lane's TopMetal1
       straps move out to widen it, and the top's channel supply pair
       leaves it.
     - The corridor count in the top floorplan report, with the floorplan
       stopping under 15% spare (``make check-corridor-cases``); no net
       routed round a lane.
   * - 34
     - TopMetal1 wires at the 3.28 um pitch that the plan gives have no room
       for the 1.9 um via pad beside the next wire. At that pitch the top's
       detailed routing left 1,303 violations, 1,153 of them on TopMetal1.
     - medium
     - The top's TopMetal1 tracks are 4.0 um apart, and the corridor count
       uses that pitch, which gives a corridor of 936 um (233 tracks) for
       201 crossing nets over lane 0.
     - Top detailed routing with no violation.
   * - 35
     - The top's layout reached past its outline (entry 28), and a core inset
       alone had moved the routing into slew misses on nets routed round a
       lane. The Nwell and pSD of the end cells also stood 0.24 um past the
       west and east edges.
     - medium
     - The core is inset at all four edges (0.84 um north, one row south,
       0.48 um east and west) with the wider corridor and the planned
       repeaters below. Entry 28 is closed.
     - ``make check-outline`` on both levels' GDS and LEF, seen to fail on
       the release 1.0 top and on generated cases.
   * - 36
     - Repeaters on the strip-to-lane nets were left to repair after
       routing, so the result followed the floorplan, and any change to it
       could bring back slew misses.
     - medium
     - Each crossing net gets one repeater in each channel that it crosses,
       under its own track, placed before global routing.
     - The route report's data-slew count before any repair round (0), and
       one trial with the inset changed by one row.
   * - 37
     - The top's slow Liberty view gave 2.088 ns of ``core_clk`` latency
       where the flat insertion was 2.177 ns. The lane's slow and fast
       views were written from the nominal extraction, so every lane arc
       that the top read at those corners had nominal wires.
     - low
     - The lane's views scale the nominal capacitance by 1.12 and 0.88 as
       the top's views do. The rest of the difference is in the
       definitions (port driver, extraction, input transition), and the
       integration notes say which figure the chip balances against.
     - Views against a flat run on the same parasitics, within 0.002 ns at
       every corner.
   * - 38
     - The kit's extra DRC rules were not run on the whole top.
     - low
     - Run once alone on the machine: four of its KLayout processes took 14
       to 20 GB each and were ended by the kernel, so the machine cannot
       hold them. The lane's GDS passes them at its own level.
     - Run top-extra-drc-1 (open).
   * - 39
     - The kit's density rules are written for a whole chip. After the
       release 1.1 fill the block's routed logic left Metal1 to Metal4 under
       the global minimum of 35% (30.27, 20.01, 21.99 and 27.83%), and
       Metal2 to Metal5 under 25% in some 800 um windows, because the kit's
       fill script draws only 2 x 5 um boxes 1.0 um from metal, far coarser
       than the filler rules allow (1 um wide, 0.42 um from metal and from
       other fill). Activ, filled only where no cell stands, read 34.91%
       against 35%.
     - medium
     - Fill drawn to the filler rules (entries 40 to 45).
     - Top sign-off drc with the density rules (runs fill-density-1 and
       top-signoff-1.1), then the chip-context drc of release 1.2.
   * - 40
     - The top's sign-off held the block to the kit's global density minima
       (AFil.g, M1.j to M4.j), which the deck computes over the block's own
       outline as if it were the chip. They are chip rules, and the chip's
       own filled area makes up the block's share.
     - high
     - The top's sign-off judges DRC as for a block, without the density
       deck. A chip-context configuration of the top
       (``signoff/reacq_top_chip.toml``) runs the sign-off command's drc with
       the density deck on the same filled GDS. Only the global minima may
       be listed open there, as chip rules with the block's figure and the
       chip area that the rest of the chip must supply at the kit's 60%
       maximum.
     - The top's release run and the chip-context drc run.
   * - 41
     - With density taken out of the block's sign-off, the 800 um window
       minima would go unjudged, and a block whose Metal2 windows all read
       under 25% would be called signed off, although the chip does not
       fill over it.
     - high
     - ``make signoff`` runs the chip-context drc and fails when it fails.
       The block's windows keep a stated margin above 25%, since the chip's
       windows stand on its own grid.
     - The chip-context run on the release 1.1 fill (chip-context-1.1)
       fails on M2Fil.h, M3Fil.h, M4Fil.h and M5Fil.h, which are not
       listed; the release 1.2 run with no window rule failing.
   * - 42
     - Fill strips longer than 5 um break M*Fil.a2, which bounds the box of
       each merged fill shape, and two touching 5 um squares merge to 10 um.
     - high
     - Fill is drawn in pieces of at most 5 x 5 um from a fixed set of
       sizes, 0.42 um apart; the fill step checks that no merged shape is
       over 5 um.
     - ``make fill-cases`` (a 40 x 2.2 um gap takes eight pieces) and the
       filled top's drc with no M*Fil.a2 marker.
   * - 43
     - Tiling all free space would take Metal5 over the SRAMs to about 87%,
       over the kit's maxima of 75% a window and 60% global.
     - medium
     - Each lower metal is filled to at most 50% of every 100 um tile,
       counting the metal already drawn.
     - The chip-context drc's maximum rules, and ``make density-report``
       (highest window 49.93%, highest global 48.46%, both Metal5).
   * - 44
     - The filler rules a1, b and d and the TopMetal filler rules are extra
       rules, which sign-off leaves out of the top's release run, and the
       whole top cannot run them on this machine, so the top's own fill
       goes unjudged by them. A piece clipped to a 1.6 um gap would pass
       M*Fil.c and a2 and break a1.
     - medium
     - Pieces come only from sizes that meet the filler rules, a gap under
       1.84 um gets none, and the fill step checks width, spacing and grid
       of what it keeps. The lane's extra-rule run judges the same pieces.
       The README says that the top's own fill is not judged by the extra
       rules.
     - ``make fill-cases`` (a 1.84 um gap takes pieces, a 1.6 um gap none)
       and the lane's drc with the extra rules (lane-drc-1.2b).
   * - 45
     - Activ fill in a lane's SRAM halos cannot be drawn from the top, since
       the top cell may draw no device layer over a cell, and the top
       missed AFil.g by 0.09 points.
     - medium
     - The lane fills Activ in its own GDS where no cell stands (701
       squares, 8,104 um2 a lane); its drc and lvs pass before the top's.
     - The lane's drc and lvs (lane-signoff-1.2b), then the top's drc with
       AFil.g at 35.56%.
   * - 46
     - Moving only the load strobes to a synchronized clear makes a ctl
       reset worse: ``config_live`` still clears at once, ``config_reload``
       then takes 1 and loads the reset values into the core in reset, and
       ``write_now``'s sources still clear at once.
     - high
     - Every domain moves whole: each reset synchronizer samples its port
       through its two stages, which have no clear, and clears its domain.
       The readies, ``irq``, ``aid_ready``, ``ho_ready`` and ``ho_valid`` are
       gated at the port by the raw reset; the specification states the
       outcome of a transfer that a reset meets.
     - The write case with injection (fails on 1.2, passes on the patched
       RTL and the ECO netlists, ``runs/rdc_cases.rst``); the locked
       testbench's ports-in-reset monitor (eco-top-signoff-2).
   * - 47
     - Two ctl reset chains can release one edge apart and lose the reload.
     - medium
     - One chain a domain in each partition gives both the clear and the
       release. The pairs across the top's and the lanes' core chains are
       listed with their reasons.
     - ``make rdc-points``: no pair across two reset nets inside a domain of
       one partition; 44 listed pairs between partitions. The write case's
       reload sweep.
   * - 48
     - The planned checks cannot show the fault class, and one would fire on
       points allowed to stand.
     - high
     - The cases inject metastability and assert off-edge changes from the
       point list of the 1.2 netlists, with standing points excluded by
       name; the listing fails on 1.2 naming the three points.
     - ``make rdc-points-cases`` (718 groups on 1.2, naming
       ``config_write`` into ``copy_write``, ``ar_held`` into
       ``pop_command`` and ``write_run`` into ``write_bin``); the command
       case (fails on 1.2, passes on the patched RTL and the ECO netlists).
   * - 49
     - The lane has points too, so the ECO is not the top's alone.
     - low
     - The lane's ECO comes first (two chains, no cell added) and the top's
       runs on its new GDS and views. A lane with its clock stopped does
       nothing until the clock runs; the specification says so.
     - The lane pointer-step and stopped-clock cases; the lane's ECO
       sign-off with its frozen check (eco-lane-signoff-3).
   * - 50
     - Cells put into fill places of a routed database collide with its
       Metal1 wiring: the lane routes signals from Metal1 and fill went in
       after routing, so a decap or spare over a wire shorts it or breaks
       M1.b, and the router would move neighbours by the hundred.
     - high
     - Places come from a query on the routed database: no signal or clock
       wire, via or patch on Metal1 or Via1 within the cell's box grown by
       0.18 um, Metal2 free over every spare pin, 1.0 um from clock nets
       and Gray bits. Only the tie nets are routed; where the router moves
       another net, the places next to it are not taken.
     - The decap trial (decap-trial-1: in wired places the router's check,
       routing, lvs and drc fail; in chosen places all pass); the frozen
       checks with nets rerouted equal to the tie nets (30 and 38);
       ``make spare-check`` on a spare moved onto a Metal1 wire.
   * - 51
     - Spare flip-flops with a tied clock may fail the sign-off's
       constrained check, and registers with no counterpart in the RTL may
       trouble the equivalence checks.
     - high
     - One group went into a copy of each level before the mix was fixed;
       the constrained, equiv, rtl and structure checks accept a clock pin
       on the tie net. The frozen check counts an added flip-flop as a
       clock-tree change, so ``spare_g*_flop_*`` is under ``except`` with
       that reason. No flip-flop joins a tree and the spares add no clock
       power.
     - spare-trial-2 (all four checks pass at both levels); the 1.4
       sign-off of both levels.
   * - 52
     - Clocking a spare from the nearest leaf net breaks the fanout limit
       of 8 in a later ECO, and many leaves are gated.
     - medium
     - The specification lists for each group and domain the nearest
       ungated leaf with at most seven sinks, in the domain's latency band,
       with its slew margin; where it is far or none exists, the group's
       clock buffer takes one sink of a leaf and the spare.
     - ``make spare-clocks`` (the table in the specification);
       ``make spare-check-cases`` fails on a spare flip-flop on a full and
       on a gated leaf.
   * - 53
     - The top's reach cannot be met from the strip alone: the west margin
       and the channels hold cells too.
     - medium
     - Groups in the west margin by each lane's ports and clock
       multiplexers. Groups in the channels made the router move 174
       crossing nets, so the channel cells (repeaters, the core clock's pin
       buffers and channel branch, antenna diodes) are exempt by name with
       that reason. Share 3.07% at the top, 2.40% in the lane.
     - ``make spare-check``: reach 149.9 um at the top with 663 cells
       exempt, 150.0 um in the lane with none (spares-top-2).
   * - 54
     - The satellite memory's open reset point cannot be closed in metal.
     - low
     - It is no candidate for the next metal-only release; the groups are
       placed by the reach alone. The note on it now covers words written
       by software as well as by aiding messages.
     - The README's open items and the integration notes (resets).
   * - 55
     - The scheduler sends commands into full lane slots when no lane is
       active, and then waits in DRAIN for good: ``all_free`` is true with
       ``lane_active`` 0, so a ``CONTROL.align`` write, ``lane_enable``
       cleared or every lane lost in step 6 lets it send a command every 13
       cycles; the lanes drop them and the count of outstanding dwells
       never returns to 0.
     - high
     - ISSUE leaves for DRAIN when ``lanes_ready`` falls and sends nothing
       while it is low; the satellite's search ends early. Made in metal by
       moving one inverter's input in 1.5; errata for 1.0 to 1.4.
     - ``scheduler_lanes_tb`` cases align and disable and the directed top
       runs align and disable: fail on the 1.4 RTL and final netlists
       (beat into a full slot, DRAIN for good), pass on 1.5
       (``make metal-units metal-directed``).
   * - 56
     - A ``RESULT_HI`` read in the three core cycles after a push into an
       empty queue returns 0 and removes the new record: the pop is judged
       on ``queue_nonempty`` while the data is ``head_valid ? ram_rdata :
       0``.
     - high
     - The pop is judged on the same ``head_valid`` (one AND before
       ``pop_command``, from spare multiplexer ``spare_g21_mux_a``); errata
       with the workaround (count first) for 1.0 to 1.4.
     - ``result_read_tb`` cases hi and lo_hi (a push in each core cycle
       around both data edges) and the directed poll run: fail on 1.4,
       pass on 1.5.
   * - 57
     - A polling service that reads ``RESULT_LO`` and then ``RESULT_HI``
       without the count can take half a record, in 1.5 too.
     - high
     - The software rule (count, queue flag or interrupt first, then
       ``RESULT_LO``, then ``RESULT_HI``) for every release, and each half's
       outcome against a push in the collision table.
     - ``result_read_tb`` case lo_hi prints the half records (6 a run on
       both releases) and case ordered always returns whole records.
   * - 58
     - Gating the send on the slots alone resumes on a stale window after a
       realignment, and a detection passes the handover's window check.
     - high
     - ISSUE leaves for DRAIN on ``lanes_ready``; the next satellite waits
       for a fresh window.
     - Directed run align (fresh window, next satellite, no old-window
       handover) on the 1.5 RTL and final netlist.
   * - 59
     - Incremental routing held to Metal2 and Metal3 on the routed top can
       neither finish nor keep its neighbours.
     - high
     - The held-net method: every unchanged net special in a scratch
       session, only branches and new nets routed, spliced into the patched
       DEF; a compare holds every other net, cell and supply shape to 1.4.
     - The 1.5 frozen check with its held layers and 18 nets rerouted;
       ``make metal-eco-cases`` (a moved wire of another net fails the
       compare).
   * - 60
     - Metal1 changes, and the held layers' fill is judged by nothing.
     - high
     - Metal1 to Metal3 and their vias are the changed masks; the GDS
       compare holds the base layers and every layer from Via3 up, fill
       included, to 1.4 with no allowance.
     - ``make gds-compare`` and ``gds-compare-cases`` (one Metal4 fill
       piece moved, one Activ shape moved: both fail).
   * - 61
     - A repair of the top's IR drop cannot go into this metal change.
     - medium
     - The cause of the 0.39% to 0.55% rise is stated: nodes on the decaps'
       Metal1 pin fingers lengthen the channel rails in the analysis; grid,
       sources and load are unchanged, and no repair is needed.
     - ``runs/ir_rise.rst`` (``make ir-compare``).
   * - 62
     - With the ISSUE exit alone, the lanes can be aligned again before the
       ended satellite's last dwells are reported, and such a report is
       handed over on the restarted timestamp.
     - high
     - ``window_lost`` (set when ``aligned`` falls while ``snap_hold`` is
       high, cleared with ``snap_hold``) clears the detection in
       ``peak_select``; made from four spare cells of ``g07`` and a
       multiplexer of ``g13``.
     - Directed run align with the first patch alone failed
       old_window_handover at seeds 1 to 4; with ``window_lost`` it passes at
       seeds 1 to 5 on the RTL and on the 1.5 final netlist.
   * - 63
     - The deskew window (72 core cycles) and the seek limit (7.0625 x
       ``FRAME_PERIOD``) are counted in core cycles, so at 140 MHz they hold
       16.8 samples and 1.65 frames, and marks 16 samples apart are not
       aligned.
     - high
     - Every count of core cycles in the RTL was read and listed with its
       unit and value at each grade; the grade's patch makes the two a
       parameter with the 1.5 value as default and sets 88 cycles and
       138 sixteenths of ``FRAME_PERIOD``.
     - ``make grade-units-1.5`` (first alignment, rejoin and seek at
       7.142 ns fail on the 1.5 RTL), ``grade-units`` (pass on the grade),
       ``grade-units-115`` and ``grade-units-cases``.
   * - 64
     - The utilization allowance was several times the room that the
       outline has (0.4 point in the lane, 1.0 in the strip).
     - high
     - Utilization is judged by the project's check with spares counted;
       synthesis at high effort pays for the grade's faster logic, and the
       spare groups spread over 40 um keep near 1.4's share.
     - The utilization check on the grade's final layouts (``make
       GRADE=g140 check-utilization``); the trial's area against the room
       in ``runs/grade_trial.rst``.
   * - 65
     - The single-cycle SRAM read budget left out the macro's derate and
       the capturing register's setup, about 1.0 ns for the wire, not 1.7.
     - medium
     - The first register of every single-cycle read stays at the macro's
       pins with no logic before it, as the 1.5 wrappers have it.
     - The SRAM read class of the trial and of the grade at the slow corner
       (``make GRADE=g140 path-classes``).
   * - 66
     - A figure timed by ``irq`` cannot see one dwell that is a cycle long:
       ``irq`` is a ``ctl_clk`` register, and at one ``ctl_clk`` phase a
       single dwell of 1,025 cycles leaves every spacing at 1,024. No
       ``core_clk`` port pulses once a dwell.
     - high
     - The figure's precision is stated (a uniform dwell of N cycles reads
       N when N is even and N + 1 when odd), and every dwell is checked at
       full resolution by the scheduler monitor in both products' release
       lists at 7.142 and 8.695 ns.
     - ``make dwell-spacing-cases``: the monitor fails on a copy in which
       dwell 6 starts a cycle late, at 7.0, 7.142, 8.0 and 8.695 ns, where
       the figure reads 1,024 at 7.142 and 8.0 ns; ``make
       dwell-figure-cases``: a copy whose every dwell is a cycle longer
       reads 1,026 and misses the goal (``runs/dwell_figure.rst``).
   * - 67
     - The plan expected 1,023 from a copy with dwells a cycle short; with
       pushes 1,023 cycles apart the spacings are 1,024 and 1,022 and the
       figure reads 1,024, and the long copy reads 1,026, not 1,025.
     - medium
     - The broken copies are judged by the goal, not by exact values: the
       long copy must miss it and the short copy meet it.
     - ``make dwell-figure-cases`` at 7.0, 7.142, 8.0 and 8.695 ns on both
       products' RTL (runs figure-g140-1 and figure-15-1).
   * - 68
     - The release would be signed off on a testbench outside the lock, and
       the figure of the goal that failed would be rewritten and signed off
       in the same job.
     - high
     - The testbench leaves the lock only while its figure is rewritten,
       by an engineer who did not write the RTL; its diff is read and the
       project's copy is locked again before release 2.1 is run.
     - The testbench's diff in ``runs/dwell_figure.rst``; release 2.1 with
       the lock check comparing the new testbench (not run yet).
   * - 69
     - A lane that rejoins while a window is frozen, or just before it, takes
       part in the peak choice: with lanes 0 and 1, lane 1 reset after its
       mark and back during 20 dwells, a record is won by lane 1 (power
       33,973), which wrote none of the window, and its unwritten words make
       ``ho_valid`` unknown in four states.
     - high
     - Every release restarts the scheduler's refill count, a release
       before the freeze or before every lane is frozen refills the
       window, and only the lanes active at the freeze that stay active
       take part (``window_lanes``).
     - ``directed_top_tb`` cases ``rejoin_dwells`` and ``rejoin_fill`` on
       RTL and final netlists (``make repair-cases``).
   * - 70
     - At every rejoin the running lanes are released with the joining
       lane and restart their packing and IF NCO at the mark, so a window
       holding that word gives a power from zeroed slots (30,912 against
       31,872).
     - high
     - The words of a release's mark and before it are kept out of every
       window (row 69's refill); the specification states that a rejoin
       releases the running lanes. Keeping their samples would change the
       lanes.
     - ``directed_top_tb`` case ``rejoin_running``, every window word
       against the bench's packing.
   * - 71
     - A rejoining lane without marks is never flagged: its seek timer
       clears between retries, and the running lanes stop at every frame
       (``STATUS`` 0x00081007 after 9,246 cycles, limit 7,232).
     - high
     - The timer runs while the lane seeks or joins and clears only on a
       hold.
     - ``directed_top_tb`` case ``nomark_rejoin``.
   * - 72
     - A ``FRAME_PERIOD`` lowered during a seek flags the lane about 2^21
       core cycles late, because the flag needs the timer equal to the
       limit.
     - medium
     - The lane is flagged once its timer is at or above the limit, and the
       timer stops at the limit.
     - ``directed_top_tb`` case ``nomark_period``.
   * - 73
     - A ``WINDOW`` or ``GROWTH`` write during a plan gives a plan of fields
       from different writes, since the planner reads each input in a
       different state.
     - medium
     - The planner registers every input in the cycle of ``plan_start``.
     - ``window_planner_tb`` case ``sampling``, 73 write offsets.
   * - 74
     - The alignment simulation drew each mark up to 15 samples after the
       first, so no seed tested the 16 samples that the requirements name.
     - medium
     - Offsets are drawn up to 16, and in every seed the lane whose clock
       edge comes first takes 0 and the one whose edge comes last takes 16.
     - ``make sim-align``, five seeds; on a copy with a deskew window of 56
       cycles seeds 2 to 4 fail.
   * - 75
     - A ``SCHED_MASK`` write that reaches the core while the scheduler
       chooses a satellite gives a satellite that neither value gives
       (0x8001 to 0x1409 after satellite 0 chose 10 or 12, where 15 or 3 is
       right), because the choice reads the register's core copy over up
       to 16 cycles. A ``SNAP_LENGTH`` write after the freeze changes the
       window start of the dwells still to come.
     - medium
     - The choice scans a copy of the mask taken in its first cycle, and
       the window start uses the length taken in the freeze cycle.
     - ``directed_top_tb`` case ``mask_choice`` on RTL and final netlists,
       ``search_scheduler_tb`` cases ``mask_choice`` and
       ``window_length`` (``make sampling-cases``).
   * - 76
     - The first 2.2 layout of the 115 MHz top sent 18 lane hops round lane
       0, up to 3.1 mm on Metal2 to Metal5, and four repeater inputs broke
       the slew limit at sign-off (1.808 ns). The clock tree's wires over
       the lanes come down at the lanes' ``core_clk`` pin, where every
       corridor track was planned for a hop.
     - high
     - The hops leave the 16 corridor tracks nearest that pin to the clock
       wires, which stay held to Metal5 and TopMetal1 and their span's
       length.
     - Global routing's count of hops round a lane, sign-off's electrical
       check and the own clock-slew check on both products' tops.
   * - 77
     - A clear of ``search_enable`` that reaches the core during a choice
       of satellite, followed by a new ``SCHED_MASK``, gives a satellite
       that neither value gives (0x8001 to 0xFFFE after satellite 0 chose
       10 at 115 MHz and 9 at 140 MHz, where 1 or 15 is right), because
       the stopped choice kept the satellite that its scan had reached and
       the next choice scanned on from there with the new value.
     - medium
     - A stopped choice goes back to the satellite at which it started.
     - ``directed_top_tb`` case ``choice_stop`` on RTL and final netlists,
       ``search_scheduler_tb`` case ``choice_stop``
       (``make choice-cases``).
   * - 78
     - The grade's top strip, which keeps the 1.5 height, reached 58.04%
       with the 2.2 registers and spare groups, over the 56% target by more
       than 2 points. The ECO's hold repair added 448 hold buffers where 68
       ends were under the 0.1 ns margin (top-g140-6), since it also padded
       ends that met it.
     - high
     - Hold repair pads only the ends under the margin.
     - The own utilization check on both products' final tops, in each
       release list.
