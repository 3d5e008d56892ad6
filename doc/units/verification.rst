Verification
============

The top-level testbench ``reacq_tb`` drives ``reacq_top`` only at its ports
and checks every result and handover record bit for bit against the
reference model ``reacq_model_pkg``. Both were written from the
specification and the interface specification, not from the RTL. The bench
is one module with no reference into the design, no DPI and no file output,
and it runs in Verilator (``--binary --timing``) and in the four-state
simulator.

Model
-----

The package holds the arithmetic of the specification as plain functions
and one class for a lane:

- the C/A code from G1 and G2 with the phase-select taps of PRN 1 to 32,
- the IF mixer table, integrate and dump on ``t mod 8``, requantization and
  packing, with the release time and the NCO start of each lane,
- the snapshot window from ``SNAP_END`` and ``SNAP_LENGTH``, read ``k mod L``,
- the code replica, the Doppler table, the segment sums, the radix-4 by
  radix-4 transform with the rounded twiddles, magnitudes with
  ``mag_shift`` and saturation, the two-block sum and the peak with its tie
  rule,
- the window planner, the dwell commands of a visit, the cross-lane choice,
  the result record and the handover propagation.

``HYPOTHESES`` is 12 in the model, as in the specification. The lane class
records every sample driven on a lane, so any decimated sample can be
formed again from its timestamp once the bench knows which mark became
timestamp 0.

``reacq_model_check`` tests the model alone. It compares the first ten
chips of every PRN with the code phase table of the GPS interface
specification and checks the three-valued Gold correlations, works
hand-computed cases of the mixer, the late release, the transform, the
planner, the commands, the lane choice and both records, and injects a
synthetic signal into a full 1,024-word window. The peak must land on the
injected hypothesis and bin, the same cell must win in a floating-point
correlation with exact rotations and an exact DFT, and the two power maps
must correlate above 0.98 (0.996 to 0.998 seen). A wrong G2 tap makes it
fail.

Bench
-----

Clocks follow the sign-off rules: ``core_clk`` at ``+period_ns``,
``ctl_clk`` toggled on every rising ``core_clk`` edge, and four lane clocks
of 30.547 ns with their own random phase and up to 50 ppm of offset. Each
lane carries a synthetic GPS signal (one PRN at a chosen code phase, IF and
Doppler, with noise, 2-bit quantized) with its own amplitude, and frame
marks every ``FRAME_PERIOD`` samples, up to 16 samples apart between the
lanes. A stopped lane clock still counts its samples, so the marks stay on
the frame grid.

The bench learns the mapping from samples to timestamps at the ports:

- After ``STATUS.aligned`` it reads ``TIMESTAMP`` and finds, for each lane,
  the mark that became timestamp 0. Every active lane must name the same
  frame.
- After a rejoin it reads ``TIMESTAMP`` again. The release takes the mark of
  the frame in which the lane came back, and every released lane restarts
  its IF NCO there.
- A service loop reads ``SNAP_END`` for each new visit, pops the result
  queue and keeps ``STATUS`` and ``TIMESTAMP`` in view.

Every ``TIMESTAMP`` read also measures the lag between the samples sent
and the samples popped (5 to 6 samples in the workload). The epoch time
``t_L`` of a ``trk_epoch`` pulse is not visible at the ports, so the model
takes every value that this lag allows, at most two, and a record must
equal one of them. A record that left at once was chosen four cycles
before the port, as the handover's latency table gives. For a held record
the choice is placed by the ``irq`` rise of its result. The target epoch is
always exact, from the pulses that the bench sent.

When a visit begins, the bench forms its dwells from the words it wrote to
the store, the window registers and ``EPOCH_COUNT``. If an epoch pulse fell
near the planning, each count that it may have read gives a plan and the
first record picks one. During a disturbance (a reset, a stopped clock) the
records are read and counted but not compared, and a fresh visit is
compared afterwards.

A tracking-side model returns one ``ho_credit`` for each free entry after
``ho_ready`` rises. A record that would exceed the credits counted, or
``ho_valid`` while ``ho_ready`` is low, fails the run. ``aid_ready`` and
``ho_ready`` must be low while ``core_rst_n`` is, and the three AXI ready
outputs while ``ctl_rst_n`` is. No output is judged before the resets have
acted.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 46 22 10 8

   * - plusargs
     - what it checks
     - specification
     - review
     - cycles
   * - ``+test=workload``
     - Four lanes, SNAP_LENGTH 64, one satellite of 5 by 2 back-to-back
       dwells. Every result and handover record against the model,
       ``DWELL_COUNT`` against the records read, ``HO_COUNT``, no error.
       Prints ``FIGURE dwell_cycles`` from ``CYCLE_COUNT`` and
       ``DWELL_COUNT`` read after the first and the tenth dwell.
     - lane data path, scheduler, peak selection, handover, result record
     - 1, 5, 7
     - 30,000
   * - ``+test=align +seed=N`` (1, 2, 3)
     - Random phases and mark positions, marks up to 16 samples apart,
       core reset released at a random point. Aligned within the run,
       every lane on the same frame, no overflow or underflow, the whole
       run under 40,000 core cycles. Four one-dwell visits follow, each with
       the signal on another lane and a constant sample on the rest, so each
       lane's samples are checked at their timestamps.
     - Alignment, Capture and elastic buffer
     - 2
     - 25,000 to 29,000
   * - ``+test=resets``
     - All resets at their minimum lengths from the start. In mid-search:
       lane 2 alone (it leaves the active set and rejoins, dwells go on),
       ``ctl_rst_n`` alone with a read waiting at its release (reset values
       read back, ``DWELL_COUNT`` kept, the core takes the reset values and
       the search stops), ``core_rst_n`` alone with an aiding message waiting
       at its release (counters cleared, configuration kept, the message
       stored), all together. Lane 1 reset with its edge at six points of a
       lane clock period, core reset at three. No error after any of them,
       then three one-dwell visits with the signal on lane 1 alone, checked
       against the model.
     - Resets
     - 2, 14
     - 75,000
   * - ``+test=lane_stop``
     - Lane 1's clock stops in mid-search: ``lane_dead`` set and lane 1 out
       of the active set, ``TIMESTAMP`` and ``DWELL_COUNT`` still moving. The
       clock returns, lane 1 rejoins at a mark, no error. One-dwell visits
       with the signal on lane 1 alone, then on lane 0 alone, are checked
       against the model, which shows the release time and the IF NCO
       restart of the rejoined lane and of a running lane.
     - Alignment (items 3 and 4), Mixer
     - 2
     - 45,000
   * - ``+test=handover``
     - One epoch pulse a dwell, swept over cycles 2 to 12 after the dwell's
       last power read. A credit stall of five dwells with epochs every 300
       to 700 cycles: two records wait and advance, later ones are dropped.
       Core reset with records held: credits sent while ``ho_ready`` is low
       are not counted, the count restarts at zero, the first record after
       the reset is checked.
     - Handover, Transfers (handover)
     - 5, 6, 12, 13
     - 105,000
   * - ``+test=traffic``
     - Reset value of every register, read-back with random byte strobes,
       address bits 1:0 ignored, writes to read-only registers, SLVERR and
       a zero read on six unmapped addresses. Credits past 15 set
       ``ERROR.credit_overflow``, which is cleared by a write of 1.
       ``SAT_CMD`` write, read and both together. An aiding write and a
       software read or write of one word, swept over twelve relative
       cycles. A search while aiding writes to the same satellite every
       other cycle and software reads the store. Pops swept around the
       pushes of the result queue, a pop of the empty queue.
     - Registers, Satellite store, Result queue, Order where requests meet
     - 7
     - 22,000
   * - ``+test=review``
     - Lanes 0 to 2 mark at sample 0 and lane 3 at 16, core reset released
       at sample 8: alignment on the next frame, no overflow. Epoch pulses
       in cycles 8 and 9 of two dwells. Lane 3 reset alone: back in the active
       set at its next mark, then one-dwell visits with the signal on lane 3
       alone checked.
     - Alignment, Handover
     - 10, 11, 12
     - 47,000

Design review entries 3, 4, 8, 9 and 15 are layout and timing cases and
have no run here.

Results
-------

The runs below were made on the first integrated RTL with the kit's SRAM
models, ``HYPOTHESES`` at 12 and seed 1 unless the plusargs give another.
Wall times include the four-state simulator's compile.

.. list-table::
   :header-rows: 1

   * - run
     - core cycles
     - Verilator
     - four-state simulator
     - failures
   * - ``workload``
     - 29,400 to 30,700
     - 0.5 s
     - 3.0 s
     - 10, every handover record
   * - ``align``, seeds 1 to 3
     - 24,800 to 29,300
     - 0.4 to 0.5 s
     - 1.5 to 2.2 s
     - 4 each, every handover record
   * - ``resets``
     - 74,800 to 75,000
     - 2.5 s
     - 5.2 s
     - 3, every handover record
   * - ``lane_stop``
     - 45,400 to 45,700
     - 1.2 s
     - 2.5 s
     - 6, every handover record
   * - ``handover``
     - about 105,000
     - 1.8 s
     - 7.7 s
     - every handover record (the run stops at 25 failures)
   * - ``traffic``
     - 21,500 to 21,800
     - 0.5 s
     - 2.2 s
     - 14 handover records, ``ERROR.credit_overflow`` not cleared
   * - ``review``
     - 47,400
     - 1.2 s
     - 3.0 s
     - every handover record

The nine runs take 9.0 s together in Verilator, after a build of about 13
minutes on two threads.

Every result record of every run equals the model, ``FIGURE dwell_cycles``
reads 1,024, and alignment comes within 450 to 6,400 core cycles of the
core reset. In the four-state simulator every one-dwell visit was decided
by the lane that carried the signal. In Verilator, whose random streams
differ, 11 of the 12 align visits, 2 of 3 records after lane 3 rejoined,
1 of 3 after lane 1's clock returned and none of the 2 with the signal on
a running lane were. Two faults remain:

- The handover records carry a code phase and a carrier propagated from a
  window start that is 8 times too small. The scheduler sends ``t_w`` in
  decimated samples, as its step 6 says, while the top divides the dwell
  context's window start by 8 once more on its way to ``peak_select``,
  whose port table calls it an input-sample timestamp. In the workload
  ``t_w`` is 24 and the handover uses 3, so ``delta`` is 21 samples too
  large: the code phase is 21 samples low and the carrier 21 steps of
  ``D_d`` ahead. With the window start taken as
  ``t_w / 8`` in the bench's copy of the handover model, every handover
  record of every run matches.
- ``ERROR.credit_overflow`` cannot be cleared. The register file sets a
  flag in every cycle in which its source is high, and a set wins over a
  clear. The clear reaches the handover's own sticky flag in the same
  cycle, which falls only at the end of it, so the register file sets the
  flag again from the old value.

Seeds 2 to 4 of every run, with the window start as above, pass except for
the second fault.

Limits
------

- Only the strongest lane of a dwell is visible in a record, so the other
  three lanes' peaks are checked only through the choice. The align, resets,
  lane stop and review runs put the signal on one lane and a constant sample
  on the others and print how many records that lane decided. With a
  16-word window only 128 of the 8,192 samples of a dwell are coherent, so
  a constant lane can still win a dwell, and that dwell then checks its
  data instead.
- ``t_L`` is known to one or two values, and the choice cycle of a held
  record to five cycles, so a record is compared with each candidate. The
  latency of 14 cycles is not measured by the bench, which cannot see the
  last power read.
- A window that begins before a lane's release, where the words before the
  release hold old contents, is never compared. The partial first word
  after a release at a timestamp that is not a multiple of 64 is therefore
  not in any compared window.
- The queue-full case of the result queue (64 records) is not run, to keep
  every run within the time budget, and the sweep of pops around pushes
  does not show which pop met a push in the same cycle.
- The bench has not been run on a netlist.
- Records read while the bench is not comparing (during resets and a
  stopped clock) are only counted.
