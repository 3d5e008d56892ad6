Verification
============

The top-level testbench ``reacq_tb`` drives ``reacq_top`` only at its ports
and checks every result and handover record bit for bit against the
reference model ``reacq_model_pkg``. Both were written from the
specification and the interface specification, not from the RTL. The bench
is one module and a small class that counts failures, with no reference
into the design, no DPI and no file output,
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
formed again from its timestamp once the bench knows which mark took the
start value of the timestamp (``TIMESTAMP_START``, 0 in every run but
``wrap``).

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

The AXI master and the aiding port are each driven by one process that takes
requests from a queue. A test posts a request and waits for its answer, and
every check is a function without delays. Verilator inlines each task with
timing into every process that calls it, so the bench keeps the timed code at
the call sites down to one wait, and each run is a process of its own. An AXI
request can hold back ``awvalid``, ``wvalid``, ``bready`` or ``rready`` for a
number of ``ctl_clk`` cycles, and the driver then checks that ``bvalid``,
``rvalid`` and ``rdata`` hold until they are taken.

The bench learns the mapping from samples to timestamps at the ports:

- After ``STATUS.aligned`` it reads ``TIMESTAMP`` and finds, for each lane,
  the mark that took the timestamp's start value. Every active lane must name the same
  frame.
- After a rejoin it reads ``TIMESTAMP`` again. The release takes the mark of
  the frame in which the lane came back, and every released lane restarts
  its IF NCO there.
- A service loop reads ``SNAP_END`` for each new visit, pops the result
  queue and keeps ``STATUS`` and ``TIMESTAMP`` in view.

The model's time does not wrap. It is the start value of the timestamp
(0 in every run but ``wrap``) plus the samples since the release, so a
``TIMESTAMP`` read is taken modulo 2^32 and a ``SNAP_END`` read as the
model's word nearest the words being written, modulo 2^26. The window
start, ``t_L`` and ``delta`` are then reduced modulo 2^29 by the model's
own arithmetic, as the specification states, and not by the bench.

Every ``TIMESTAMP`` read also measures the lag between the samples sent
and the samples popped (5 to 6 samples in the workload). The epoch time
``t_L`` of a ``trk_epoch`` pulse is not visible at the ports, so the model
takes every value that this lag allows, at most two, and a record must
equal one of them. A record that left at once was chosen four cycles
before the port, as the handover's latency table gives. For a held record
the choice is placed by the ``irq`` rise of its result. An ``ERROR`` bit
also holds ``irq`` high, so a rise marks a push only while the run sets no
error. Otherwise the push is placed between the reads of the record and of
the one before it, and the record is compared with every choice up to
4,000 cycles before the port. The target epoch is always exact, from the
pulses that the bench sent. Each record is checked once.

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
acted, and no store word is read before it has been written. The resets
start high and fall half a nanosecond in, before the first clock edge, so
that every reset port has a falling edge.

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
       Prints ``FIGURE dwell_cycles``, the largest spacing in core cycles
       between the ``irq`` rises of the ten pushes, and fails unless each
       of the ten records has its own rise.
     - lane data path, scheduler, peak selection, handover, result record
     - 1, 5, 7
     - 30,000
   * - ``+test=align +seed=N`` (1, 2)
     - Random phases and mark positions, marks up to 16 samples apart with
       one pair exactly 16 apart, the later mark at the later lane clock
       phase, core reset released at a random point. Aligned within the run,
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
       against the model. The run ends in test mode (``test_mode`` high,
       ``scan_en`` low, ``scan_clk`` at 25 MHz): the AXI ready outputs, then
       ``aid_ready`` and ``ho_ready``, must be high at the first ``scan_clk``
       edge after their reset port rises and low at once when it falls.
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
       other cycle and software reads the store, planned from a dropout of
       about 300 epochs with a jerk of 10 (``Wd`` = 2 + 13, 9 by 2
       dwells). Pops swept around the pushes of the result queue, a pop of
       the empty queue.
     - Registers, Satellite store, Result queue, Order where requests meet,
       Window planner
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

   * - ``+test=lanes``
     - Lane 3 alone enabled (``CONTROL.lane_enable`` 1000) with ``mag_shift``
       0, so most cells saturate at 65,535 and the tie rule picks the cell.
       Then a 256-word window with the signal on the commands' Doppler, so
       an unsaturated peak lies in bin 0. No lane enabled: ``lane_active``
       0 and ``aligned`` low. Lane 0 alone aligns afresh from timestamp 0
       and takes the same two visits. Then a seek sweep on lane 0, its clock
       at exactly 3.5 core periods: 36 pairs of trials in which lane 0
       leaves the active set, alone or followed by ``CONTROL.align``, and is
       enabled again 0 to 11 core cycles after an anchor sample with its
       mark 0 to 2 samples after that anchor. Both trials of a pair must
       align on the same mark, and the sweep must both catch and miss it.
     - Alignment, Power and peak, Peak selection
     - 10
     - 180,000
   * - ``+test=corners``
     - AXI writes with the data beat three cycles before the address, the
       address before the data, ``bready`` and ``rready`` held back, each
       read back. Five one-dwell visits with the epoch pulse aimed at the
       first samples of the next window, so ``delta`` is 4,092 to 4,095.
       A 9 by 8 visit with no pops: ``queue_full``, 64 records,
       ``ERROR.queue_overflow``, the records after the 64th dropped from
       the queue and still handed over. Core reset in the cycle after an
       aiding handshake (the write is lost) and one cycle later (the write
       is done).
     - Transfers (AXI4-Lite), Handover propagation, Result queue, Resets
     - 6, 13
     - 105,000
   * - ``+test=errors``
     - A lane clock 10% fast fills its buffer and drops one sample in ten.
       Lane 3 overflows with the queue empty (``irq`` rises with ``ERROR``
       alone), a record joins it, the clear of bit 3 leaves ``irq`` to the
       record and reading the record lowers it. Lane 1 overflows, is
       cleared and stays clear for 2,000 cycles, then overflows again and
       must set bit 1 again. ``irq_enable`` low masks ``irq`` and leaves
       ``ERROR``, and a clear while lane 1 still drops samples is set again.
       Lane 2 overflows once. Every ``ERROR`` read is compared whole, so
       bits 7:4 (underflow) must stay 0. A fresh alignment from no lane
       empties the buffers before each clear.
     - Registers (``ERROR``), Error flags, Top ports (``irq``)
     -
     - 22,000
   * - ``+test=wrap +seed=3``
     - ``TIMESTAMP_START`` set to 0xFFFFE000, 8,192 samples before the
       wrap, then random phases and marks up to 16 samples apart as in
       ``align``, aligned from no lane. Four one-dwell visits of 64-word
       windows with the signal on one lane each: the first window ends
       before the wrap, the second spans it (``SNAP_END`` 31, first word
       2^26 - 32), the third and fourth follow it with ``P0`` moved by 512
       (2^29 is 512 modulo 4,092). The scheduler's wait crosses the wrap,
       and an epoch after the wrap meets a window before it in ``delta``.
       Every result and handover record against the model, every
       ``TIMESTAMP`` read within 64 samples of the samples sent, and the
       run fails unless it saw windows on both sides, a spanning window, a
       ``TIMESTAMP`` wrap and a handover across it.
     - Timestamp, Snapshot, Search scheduler (steps 1, 4 and 5), Handover
       propagation, Satellite words
     - 2
     - 73,000

Design review entries 3, 4, 8, 9 and 15 are layout and timing cases and
have no run here.

Results
-------

The runs below were made on the RTL with both faults fixed, with the kit's
SRAM models and ``HYPOTHESES`` at 12. Core cycles and Verilator times are
from the sign-off bench check of the top, whose 12 runs took 18.0 s of
processor time together (the lane's level runs the same twelve). Every run
also passes from a start of all ones, and the twelve runs give the same
verdicts in the four-state simulator as in Verilator. From a random
start every run stops at the first clock edge on an assertion of ``fft16``
or ``power_accumulator``, which sample state that the reset has not yet
cleared. The assertions have no reset condition, so this is left to their
units.

.. list-table::
   :header-rows: 1

   * - run
     - core cycles
     - Verilator
     - handover records checked
   * - ``workload``
     - 30,600
     - 0.9 s
     - 10
   * - ``align``, seeds 1 and 2
     - 25,500 and 29,300
     - 0.5 s
     - 4 each
   * - ``resets``
     - 74,800
     - 2.5 s
     - 3
   * - ``lane_stop``
     - 45,500
     - 1.0 s
     - 7
   * - ``handover``
     - 108,600
     - 3.5 s
     - 73
   * - ``traffic``
     - 21,500
     - 0.6 s
     - 14
   * - ``review``
     - 47,300
     - 1.1 s
     - 13
   * - ``lanes``
     - 180,300
     - 2.6 s
     - 6
   * - ``corners``
     - 105,300
     - 2.2 s
     - 73
   * - ``errors``
     - 22,300
     - 0.4 to 0.7 s
     - 1
   * - ``wrap``, seed 3
     - 72,800
     - 1.0 to 1.4 s
     - 4

Every run passes.

``errors`` passes on the RTL with the error flags of the register file as
now specified. On the RTL before that change, where a cleared lane flag was
not set again before core reset and ``irq`` followed the queue alone, it
fails eight checks: ``irq`` low with ``ERROR`` set and the queue empty
(three times), and the second overflow of lane 1 not flagged, with the four
checks that follow from it.

``wrap`` passes with ``TIMESTAMP_START`` in the design. Before the register
existed its write took SLVERR and the run failed its four checks of the
wrap. With the start value put into ``deskew_control`` of a copy of the RTL
it also failed when the top digit of the scheduler's window residue was
dropped (a wrong centre code phase for word numbers of 2^19 and more, which
no other run reaches) and when ``delta`` was formed in 32 bits without its
reduction modulo 2^29 (the record across the wrap is dropped). No fault of
the RTL was found at the wrap.

``FIGURE dwell_cycles`` reads 1,024 and alignment comes within 2,059 to
6,331 core cycles. Until release 2.0 the figure was the mean of the dwells
from polled reads of ``CYCLE_COUNT`` and ``DWELL_COUNT``, which moved by up
to four cycles either way with the polls' phase; release 2.1 times each push
by its ``irq`` rise, and the scheduler monitor of ``make dwell-spacing``
checks every dwell to the cycle (``runs/dwell_figure.rst``).

The build of the bench was measured before and after the queue-driven AXI
and aiding processes and the split into one process a run, the later bench
with its two added runs. Before, one generated function (the process that
held every run) took 8.6 MB.

.. list-table::
   :header-rows: 1

   * - build
     - before
     - after
   * - largest generated function
     - 8.6 MB
     - 1.9 MB
   * - suspension points (``co_await``) in all C++
     - 4,209
     - 1,049
   * - all C++ (``verilator --cc``)
     - 13.2 MB
     - 13.2 MB
   * - ``verilator --binary --timing``, default optimization
     - 801 s (``make -j 4``)
     - 100 s (``make -j 1``)
   * - sign-off flags, ``-O1`` on every file
     - 628 s (``make -j 4``)
     - 47 to 67 s (``make -j 2``)
   * - sign-off bench check (build and every run)
     - 92 s, 9 runs
     - 82 to 94 s, 11 runs

Coverage over the RTL (sign-off coverage check, all runs together):

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - ``reacq_top``
     - 97.9 % (1,822 of 1,862)
     - 96.9 % (810 of 836)
   * - ``reacq_lane``
     - 99.3 %
     - 98.7 %

No exclusion is needed at either level.

Mutants of the top (the sign-off draw). With the nine earlier runs 24 of 30
were caught over all modules and 16 of 20 in control logic. With the eleven
runs 28 of 30 are caught (2 others proved equivalent) and 18 of 20 (6 others
proved equivalent). The runs added since catch these survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - caught by
   * - 1
     - ``delta_folded`` bit 0 inverted before the wrap of ``delta`` mod 4092
     - ``corners``, aimed epochs
   * - 20
     - tie compare of ``peak_detect`` in lane 3
     - ``lanes``, saturated cells
   * - 21
     - bit 15 of the planner's partial sum stuck at 0
     - ``traffic``, 300-epoch dropout
   * - 27
     - bit 16 of lane 3's partial buffer read data stuck at 1
     - ``lanes``, peak in bin 0
   * - 96
     - ``aid_write_valid`` without reset
     - ``corners``, core reset after a handshake (1.2 RTL only, see below)
   * - 115
     - a ``QUANT`` write without ``write_now``
     - ``corners``, data beat before the address

Two of the survivors that remained are now caught by cases at the end of
existing runs, and the other two are proved equivalent to the RTL. The run
record of the mutant proofs gives the cases, the proofs and the runs that
did not decide.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - 12 (13 in the later draw)
     - ``(active & eligible) == 0`` never true in ``RUN``: after the last
       lane leaves, a lane enabled again seeks one cycle later, through
       ``REJOIN``, and loses a mark that reaches its head in that cycle
     - caught by ``lanes``, seek sweep
   * - 28
     - the ctl reset synchronizer not bypassed in test mode
     - caught by ``resets``, test-mode resets
   * - 110
     - the ``BEATS`` match of the guard load stuck at 1; ``beat`` is 3 only
       in ``BEATS``
     - proved equivalent on ``search_scheduler``
   * - 112
     - lane 3's ``IF_STEP`` loaded without ``cfg_valid``; the bus holds the
       address and data of the last write
     - proved equivalent on the scheduler, the lane's pin registers and
       the mixer

With the twelve runs the sign-off draw of the top, which moved with the RTL
of the register file and the elastic buffer, has 30 of 30 caught over all
modules (2 others proved equivalent) and 18 of 20 in control logic (6
others proved equivalent). Its survivors are 110 and 112 above.

Mutant 96 survives the draws of releases 1.3 to 1.5. The reset change of
1.3 clears the core just after the second clock edge at which the
synchronizer sees ``core_rst_n`` low, and stops the satellite memory at
once through its enable. A message that the aiding port's register takes on
the edge at which the synchronized reset falls is held by the mutant for one
more cycle, in which the memory is already stopped, so the ``corners`` case
passes with the mutant. No port of the top can show it while ``core_rst_n``
is seen low at three edges or more: the proof ``top-96`` (``make
mutant96-proof``) compares the aiding port and the store behind the reset
synchronizer in functional mode, and with a reset seen at two edges only,
under the specification's minimum, it reports the difference (``make
mutant96-proof-cases``). The unit bench ``aiding_reset_tb`` wires the port,
the store, the synchronizer and the memory as in the top and sends a
message at seven positions around a core reset of 130 ns. Its check that
the store requests no memory access while in reset fails on the mutant at
the one position that puts the handshake on the reset's edge (``make
mutant96-cases``), and every check at the port and on the memory's words
passes. Its aiding port starts from random two-state values, because in
four states the mutant's register feeds back through its own grant and
stays unknown; for that reason the four-state reset simulation fails on
the same change, which is its bad input ``aiding_write_unreset``.

The repaired RTL of release 2.1 draws mutant 13 at the top of both grades:
``plan_doppler_base`` of ``window_planner`` loaded in every state, so
``doppler_base`` is sampled late. The top's testbench writes no ``WINDOW``
during a plan, so the sign-off check counts it. The planner's unit case
``sampling`` catches it with its second set of values (``make
repair-cases-broken``); with the first set alone, a late ``doppler_base``
gives the widths of both new writes.

Mutants of the lane, tested as the four lanes of the top: 27 of 30 are
caught over all modules and 15 of 20 in control logic (2 others proved
equivalent). No case reaches the survivors:

- 22: ``stage1_valid`` of ``fft16`` without reset. Proved equivalent on
  ``fft16`` behind the lane's core reset synchronizer, in functional mode.
- 2: ``scan_open`` of ``peak_detect`` keeps its value through a reset. The
  peak is 0 at address 0 after a reset and the first cell of a dwell is
  hypothesis 0, bin 0, so only the lane's ``pk_`` pins during a scan can
  differ, and the top reads them with ``pk_valid``.
- 6: ``held`` of ``elastic_read`` cleared in run mode. The top sets run and
  pops in the same cycle, and the pop is ignored only after a restart of
  the read side, which the minimum lane reset keeps apart from a hold.
- 91: ``pending`` of ``snapshot`` not cleared by its write, so a word is
  written again to its own address with the same data until the next word.
- 92: the running dwell's code taps loaded from the pending command in
  every cycle. The scheduler sends the first command of a satellite only
  after the last dwell of the one before is reported, so the running and
  pending PRN never differ in the top.
- 100: the first stage of the lane's core reset synchronizer stuck at 1.
  The first sample kept after a core reset can move by one, which the
  specification leaves free.
- 104: the pending snapshot word loaded without ``word_valid``. The
  mixer's packed word holds for at least 24 cycles after ``word_valid``, and
  the pending word is written within two, so only the macro's data pins
  differ while it is not written.
- 106: ``dwell_start`` of ``code_generator`` without reset. It is 0 from
  the first edge in reset, and the registers that may load at that edge
  are loaded again at the next dwell start. The proof did not decide.

Cases of the release 2.1 repairs
--------------------------------

Six cases check the rules of the rejoin, the seek watchdog and the planner.
Each fails on the RTL of releases 1.5 and 2.0 and passes on both products'
repaired RTL, each at its own core period and seek limit (``make
repair-cases-before repair-cases``, with ``GRADE=g140`` for the grade), and
the five top cases also pass on the final netlists of both levels (``make
repair-cases-netlist``).

.. list-table::
   :header-rows: 1

   * - bench and case
     - what it checks
   * - ``directed_top_tb``, ``rejoin_dwells``
     - lanes 0 and 1; lane 1 is reset just after its mark, the window is
       frozen while it seeks and it rejoins during the 20 dwells. Every
       record and handover comes from a lane that wrote the whole window,
       with the strongest power among those lanes, and ``ho_valid`` and
       ``ho_data`` are never unknown.
   * - ``directed_top_tb``, ``rejoin_fill``
     - as ``rejoin_dwells`` with a window of 64 words, and the search
       enabled just after lane 1 rejoins.
   * - ``directed_top_tb``, ``rejoin_running``
     - lanes 0 to 2 run, lane 3 rejoins at a mark, and a search freezes a
       window. Every word of the window, read from the snapshot memories,
       equals the bench's own packing of the lane's 64 samples mixed with
       one unbroken IF NCO phase (``IF_STEP`` 0x0D0A5000).
   * - ``directed_top_tb``, ``nomark_rejoin``
     - lane 3 sends no marks and ``lane_enable`` is written 0xF.
       ``lane_nomark`` is set within the seek limit (and not before it),
       and the running lanes are never put in stop again in the three frames
       after.
   * - ``directed_top_tb``, ``nomark_period``
     - one lane sends no marks from core reset, ``FRAME_PERIOD`` stays at
       32,736 for 12,000 cycles and is then written 1,024. The lane is
       flagged within one limit of the write, and the other lanes align.
   * - ``window_planner_tb``, ``sampling``
     - ``WINDOW`` and ``GROWTH`` written 14 cycles apart at every offset
       around a plan (73 plans); each plan equals the plan of the values
       held at one instant.

Cases of the scheduler's sampled registers
------------------------------------------

Three cases check that the scheduler reads ``SCHED_MASK`` once for each
choice of a satellite and ``SNAP_LENGTH`` in the freeze cycle. Each fails on
its checks on the RTL of release 2.1 and passes on both products' shipped
RTL, each at its own core period (``make sampling-cases-before
sampling-cases``, with ``GRADE=g140`` for the grade).

.. list-table::
   :header-rows: 1

   * - bench and case
     - what it checks
   * - ``directed_top_tb``, ``mask_choice``
     - four lanes, ``SNAP_LENGTH`` 16, ``THRESHOLD`` 0 and ``WINDOW`` 0
       (one dwell a visit), words 0 to 2 of satellites 0, 3, 10, 12 and 15
       written and ``SCHED_MASK`` 0x8001, so the visits alternate between
       0 and 15. Each record is read at its ``irq`` rise, and its satellite
       field names the visit. In 19 trials ``SCHED_MASK`` is written 0x1409
       from 12 cycles before to 24 cycles after the ``irq`` rise of
       satellite 0's record, one ``ctl_clk`` cycle apart, and 0x8001 again
       200 cycles later. The visit after satellite 0 must be 15 (old value)
       or 3 (new value), every other visit must follow 0x8001, and the
       trials must give both 15 and 3. The writes are timed from the rise
       of ``st_cmd_free`` at lane 0's pins, where the dwell starts, because
       the record follows it by a fixed number of cycles.
   * - ``search_scheduler_tb``, ``mask_choice``
     - ``sched_mask`` changed from an old to a new value at every cycle
       from 3 cycles before to 18 cycles after the first cycle after
       ``snap_hold`` falls (the choice's first cycle), for four pairs with
       long scans, three after a visit of satellite 0 (0x8001 to 0x1409,
       0x8001 to 0x0101, 0x0401 to 0x0011) and one after satellite 6
       (0x0041 to 0x0C40). The satellite read from the store must be the
       next one that the value in that first cycle gives. A satellite that
       neither value gives fails ``single_value``, and the other value's
       satellite fails ``choice_cycle``.
   * - ``search_scheduler_tb``, ``window_length``
     - 22 windows of 3 by 2 dwells, with ``snap_length`` moved between 16
       and 32 in each, 1 to 400 cycles after the freeze or with beat 0 of
       the first, second, fourth or last command. Every dwell's
       ``ctx_window_start`` must be ``8 * (E - L + 1)`` modulo 2^29, with
       ``E`` from ``snap_end_word`` and ``L`` the value in the freeze cycle,
       and every code phase must follow from the centre phase of that
       window start.

Cases of a stopped choice
-------------------------

Two cases check that a choice of satellite stopped by ``search_enable`` or
the lanes' readiness chooses none, and that the next choice starts from the
satellite at which the stopped one started. Each fails on its checks on the
RTL of release 2.2 and passes on both products' shipped RTL, each at its own
core period (``make choice-cases-before choice-cases``, with ``GRADE=g140``
for the grade).

.. list-table::
   :header-rows: 1

   * - bench and case
     - what it checks
   * - ``directed_top_tb``, ``choice_stop``
     - four lanes, ``SNAP_LENGTH`` 16, ``THRESHOLD`` 0 and ``WINDOW`` 0,
       words 0 to 2 of all 16 satellites written and ``SCHED_MASK``
       0x8001. In each trial ``search_enable`` is cleared at an offset from
       0 to 24 core cycles after the ``irq`` rise of satellite 0's record,
       ``STATUS`` is read until ``search_busy`` is low, ``SCHED_MASK`` is
       written 0xFFFE and ``search_enable`` set again, and 0x8001 is
       written back 200 cycles later. The next visit must be 1 (the choice
       started again) or 15 (chosen again after a stop in step 1), else
       ``stopped_choice`` fails; the trials must give both (``sweep``), and
       no clear may start the choice again after an earlier one gave 15
       (``outcome_order``). The writes land on ``ctl_clk`` edges, so the
       offsets are even.
   * - ``search_scheduler_tb``, ``choice_stop``
     - five pairs of an old and a new mask (0x8001 to 0xFFFE, 0x0401 to
       0x0605, 0x0041 to 0x0C41 after satellite 6, 0x0081 to 0x2081 after
       7, 0x1008 to 0x100B after 12, which wraps), each stopped by
       ``search_enable``, by ``aligned`` and by ``lane_active`` at every
       cycle from 3 before the choice's first cycle to 4 after its scan,
       273 trials. A stop within the scan must give the first satellite
       of the new mask from the one at which the choice started
       (``restart``, ``last_cycle``), and a stop after it the satellite
       that the old value chose (``chosen_again``); the cycle just after
       the scan may give either. ``stop_idle`` and ``sweep`` check that
       every kind of stop and both outcomes occur.

Limits
------

- Only the strongest lane of a dwell is visible in a record, so the other
  three lanes' peaks are checked only through the choice. The align, resets,
  lane stop, review and wrap runs put the signal on one lane and a constant
  sample on the others and print how many records that lane decided. With
  a 16-word window only 128 of the 8,192 samples of a dwell are coherent,
  so a constant lane can still win a dwell, and that dwell then checks its
  data instead. This is rarer with the 64-word windows of ``wrap``, but it
  was seen there too.
- ``t_L`` is known to one or two values, and the choice cycle of a held
  record to five cycles, so a record is compared with each candidate. The
  latency of 14 cycles is not measured by the bench, which cannot see the
  last power read.
- A window that begins before a lane's release, where the words before the
  release hold old contents, is never compared. The partial first word
  after a release at a timestamp that is not a multiple of 64 is therefore
  not in any compared window.
- The sweep of pops around pushes does not show which pop met a push in the
  same cycle, and a push to the full queue is not met with a pop.
- The sweeps of an aiding write against a software access accept either
  order, since the bench cannot see in which cycle the store took each one.
- The epochs of ``corners`` are aimed from the timestamp estimate, so a
  visit whose release falls within a sample of a word boundary can miss the
  four values of ``delta`` that reach the wrap. Five visits with the aim
  moved across the window are run to cover that.
- Test mode is driven only at the end of ``resets``, with ``scan_en`` low,
  and only the ready outputs are judged there. Shift itself is left to the
  scan shift simulation.
- The bench has not been run on a netlist by us.
- Records read while the bench is not comparing (during resets and a
  stopped clock) are only counted.
- No run sets ``ERROR`` bits 7:4. The pops follow the levels that the lanes
  report, so no stimulus at the ports makes a pop find an empty buffer, and
  the runs check only that the bits stay 0.
- A clear that meets an overflow in the same cycle is not aimed at.
  ``errors`` shows only that a clear during a run of overflows is set again
  within 400 cycles. Its fast lane clock is 10% off the period, far beyond
  the front-ends' 50 ppm, only to make the overflows.
- ``wrap`` covers one wrap, and a freeze in the last two words
  before it, where ``E = (timestamp div 64) + 2`` wraps of itself, is not
  aimed at.
- The ``choice_stop`` cases never leave out of the new mask a satellite
  that was stopped in step 1, and write the new mask only while the
  scheduler is idle. In the top case a single late trial that wrongly gives
  1 would pass; only ``sweep`` and ``outcome_order`` catch a design that
  passes over a satellite stopped in step 1, which the unit case catches
  trial by trial. The unit bench runs on its own 10 ns clock, so it is the
  same run for both products.

Equivalence
-----------

The final netlist of each level, after scan insertion, clock trees, hold
repair and the ECO, is proved equal to its RTL by the equivalence checker
(``make equivalence-final``). Both sides hold ``scan_en`` low, ``scan_out``
is taken off the reference and off a copy of the netlist, and every clock of
the level is listed. Only a proof passes. A difference, an undecided run or
a run that ends at its budget of 1,800 s fails the target.

- The lane is proved in one job, from its RTL to ``final.v``.
- The top keeps the lane as a box on both sides, compared at its pins, so
  the lane's own proof stands for its inside. The direct job from the top's
  RTL to its final netlist ended undecided (exit 2 after 195 s), because the
  hints that synthesis writes reach only its own netlist. The top is
  therefore proved in two jobs whose claims chain: the RTL against the
  synthesized netlist, then the synthesized netlist against the final one,
  register by register.
- ``peak_select`` reads its three-entry context queue with a two-bit index,
  and the RTL leaves the read at index 3 open (x). The top's RTL job lets
  such a value take any value. The queue pointers are reset and never reach
  3.
- The sign-off RTL check decides ``u_handover.product_sum[31]`` only by
  random cycles. Both top jobs bring this register out on an extra output
  (``observed``) on both sides, so its value in every cycle is a compare
  point of the proof.

.. list-table::
   :header-rows: 1

   * - level
     - job
     - verdict
     - wall time
     - compared
   * - ``reacq_lane``
     - RTL against the final netlist
     - equivalent (exit 0)
     - 8 s
     - 38 outputs, 800 pins of the four SRAMs
   * - ``reacq_top``
     - RTL against the synthesized netlist
     - equivalent (exit 0)
     - 3 s
     - 174 outputs with ``observed``, 832 pins of the lanes and SRAMs
   * - ``reacq_top``
     - synthesized against the final netlist, register by register
     - equivalent (exit 0)
     - 1 s
     - the same, and 3,087 registers

Fill cells (29,070 in the lane, 41,214 in the top) have no pins and are
dropped. The top's 31 antenna diodes only load a net and are let off.

A bad input for each level is made by ``make equivalence-final-cases``.
``tests/cases/equivalence/complement_driver.tcl`` replaces the gate that
drives one register in a copy of the final netlist by its complement, and
the job that reads the final netlist must end with a difference.

.. list-table::
   :header-rows: 1

   * - level
     - register and gate
     - verdict
   * - ``reacq_lane``
     - ``u_power.magnitude_sum[24]``, A21OI made A21O
     - not equivalent (exit 1) after 22 s
   * - ``reacq_top``
     - ``u_handover.product_sum[31]``, XOR2 made XNOR2
     - not equivalent (exit 1) within 1 s, the changed gate named

What the proof leaves out:

- Registers are free in the RTL jobs. The claim is that every power-up of
  the netlist acts as one of the RTL, not that registers pair one to one.
- Glitches on clocks and resets are not looked for, and shift mode is not
  compared. The scan shift simulation below covers the chains.
- The same XOR2 fault put into the synthesized netlist and checked against
  the RTL ended undecided (exit 2 after 325 s), not with a difference. The
  target fails on it, but that job does not name the fault.

Scan shift
----------

The scan shift simulation (``make sim-scan``) runs on the final netlists of
both levels: ``build/reacq_lane/final.v``, and ``build/reacq_top/final.v``
with the lane's ``final.v`` in each of its four lane instances. The chains
are traced through the netlist from each ``scan_in`` bit to its
``scan_out`` bit, then a random pattern is shifted through every chain at
once. Each chain must give its first known bit after exactly its traced
length and every later bit must match.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flip-flops per chain
     - bits shifted
     - result
   * - ``reacq_lane``
     - 0 to 3
     - 996, 996, 996, 199
     - 1,252
     - pass
   * - ``reacq_top``
     - 0 to 15 through the lanes, 16 to 18 of its own
     - 996, 996, 996, 199 in each lane, 1,350, 1,349, 388
     - 1,606
     - pass

Both runs and the three bad inputs take 12 s. The cells run from the kit's
models without their specify blocks, so the clock trees have no delay. We
gave Q no delay and annotated no SDF, because our simulator needs neither.
In a test of two flip-flops with 3 and with 40 buffers in the capturing
clock, Icarus passed a bit through both flip-flops in one edge, while the
simulator held it one edge in each. A bit that went through two flip-flops
in one shift would shorten its chain, and every chain comes out at its
traced length. The shift has not been run in Verilator.

``make sim-scan-cases`` changes a copy of the lane's final netlist in three
ways (a scan input tied low, a scan enable tied low, two scan inputs
swapped), and each run fails on the chains that the change breaks.
