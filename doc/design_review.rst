Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Entries 1 to 9 come from that review and
entries 10 to 15 from a second reading of the plan. Entries 16 to 27 come
from a closure review of the signed-off design, read as a block offered for
hand-off (documents, constraints, scripts, run records and pictures), and
entry 28 was found while the integration notes were written. Each
row holds a case that failed on the design as written, the fix now in the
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
     - Open. A core inset at the north edge was tried. It moved the routing
       and left slew misses on repair buffers whose wires the router took
       round a lane (5 to 2 pins over 1.263 ns after three repair rounds),
       so the layout that passed sign-off stays. The chip keeps its shapes
       clear of the two edges by 0.63 um plus each layer's spacing, as the
       integration notes state, and the LEF's obstructions reach that far.
     - The final DEF's supply shapes against its die area (top-signoff-4
       layout); the keep-out table of the integration notes.
