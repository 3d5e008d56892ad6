Kotka-Reacq specification
=========================

Kotka-Reacq is the reacquisition engine of a flight-safety GNSS receiver. Four
antenna front-ends deliver 2-bit I/Q samples, each on its own forwarded clock.
The engine brings the four streams into one core clock, aligns them on their
1 ms frame marks, keeps a 2 ms snapshot per antenna, searches code phase and
Doppler around the predicted state of one satellite on all four antennas at
once, picks the strongest antenna and hands the result to the tracking
channels, propagated to their next 1 ms epoch. It is built in IHP SG13G2 and
closes at 115 MHz at the slow corner (1.08 V, 125 C).

The ports and registers are specified in the interface specification
(``interface.rst``). This document gives the structure, the arithmetic of each
unit, the clocks, resets, floorplan and budgets.

Structure
---------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - own cells, synthesized
     - SRAMs
   * - lane partition
     - ``reacq_lane``
     - ``u_lane0`` to ``u_lane3``
     - 17,916
     - 4
   * - top
     - ``reacq_top``
     - 1
     - 17,733
     - 2

The cell counts are the standard cells of the synthesized netlists of the
design with the closure review's fixes (run ``closure-synth`` in the run
records), without SRAMs and lanes: 3,187 registers in the lane and 3,087 in
the top. The plan's first estimates were 17,000 and 15,000, so the top came
out 18% over its estimate.

The lane is hardened once and placed four times in the same orientation, so
one LEF and one set of timing views serve all four copies. The lane parameter
``HYPOTHESES`` is the number of code-phase hypotheses searched in parallel.
It is 12, chosen after the first synthesis to bring the lane nearest its
estimate of 17,000 cells (17,101 logic cells at 12, 17,828 at 14 and 18,429
at 16; see the run records), and any value from 8 to 24 keeps the arithmetic
below. A dwell therefore covers 12 code phases by 16 Doppler bins on the
2 ms snapshot in 1,024 core cycles, the throughput in proportion to the
hypotheses that the requirements accept.

Lane units, in the order of the data:

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
   * - ``lane_capture``
     - ``lane_clk``
     - pin registers, write side of the 32-entry elastic buffer
   * - ``elastic_read``
     - ``core_clk``
     - read side, seek and hold of the frame mark, pop, watchdog
   * - ``if_mixer``
     - ``core_clk``
     - IF removal, 8:1 integrate and dump, requantization, packing
   * - ``snapshot``
     - ``core_clk``
     - 1,024-word look-back buffer in two 512x32 SRAMs, dwell reads
   * - ``code_generator``
     - ``core_clk``
     - C/A code replica, two chips a cycle
   * - ``carrier_wipeoff``
     - ``core_clk``
     - Doppler NCO and rotation of eight samples a cycle
   * - ``correlator_array``
     - ``core_clk``
     - ``HYPOTHESES`` correlators, segment sums, shadow bank
   * - ``partial_buffer``
     - ``core_clk``
     - in-place block store in the 256x32 two-port SRAM
   * - ``fft16``
     - ``core_clk``
     - 16-point transform of each hypothesis
   * - ``power_accumulator``
     - ``core_clk``
     - magnitude sums over a dwell in the 256x16 two-port SRAM
   * - ``peak_detect``
     - ``core_clk``
     - largest cell of a dwell

Top units: ``axi_regs`` (``ctl_clk``), ``aiding_port``, ``satellite_store``,
``window_planner``, ``search_scheduler``, ``deskew_control``, ``peak_select``,
``handover``, ``result_queue`` and ``clock_reset``. SRAMs, clock gates, clock
multiplexers and synchronizers are instantiated only through the wrappers
``sram_1p_512x32``, ``sram_2p_256x32``, ``sram_2p_256x16``,
``sram_1p_256x64``, ``sram_1p_64x64``, ``clock_mux`` and
``sync_cell``. The SRAM delay inputs (``A_DLY``, ``B_DLY``) are tied to 1 and
the BIST inputs are tied inactive.

Sample formats
--------------

Every 2-bit sample (the front-end's I and Q, and the decimated samples in the
snapshot) is sign and magnitude: bit 1 is the sign (1 for negative) and bit 0
the magnitude (1 for 3, 0 for 1), so the values are +1, +3, -1 and -3.

Signed quantities are two's complement. ``>>>`` is an arithmetic shift, and
``mod`` always gives a result in ``[0, m)``.

Lane data path
--------------

Capture and elastic buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~

``lane_i``, ``lane_q`` and ``lane_frame`` are registered at the west pins on
the rising edge of ``lane_clk``. Every lane cycle the registered word
``{frame, i[1:0], q[1:0]}`` is written into a 32-entry flip-flop buffer at
the write pointer, unless the buffer is full, in which case the word is lost
and the sticky overflow flag of the lane is set. Both pointers are six bits
(five bits of address and a wrap bit) and cross in Gray code through
two-stage ``sync_cell`` synchronizers placed next to their source registers.
The occupancy seen by the core side is the synchronized write pointer less
the read pointer.

The core side, ``elastic_read``, is controlled per lane by ``dsk_mode`` and
``dsk_pop`` from ``deskew_control``:

.. list-table::
   :header-rows: 1

   * - ``dsk_mode``
     - name
     - behaviour
   * - 0
     - run
     - each ``dsk_pop`` removes the head word and sends it to the mixer
   * - 1
     - seek
     - the lane removes and discards head words by itself, one a cycle,
       until a word with the frame bit is at the head; it then holds it
       and raises ``dsk_held``; pops are ignored
   * - 2
     - stop
     - pops remove and send head words as in run, but a head word with the
       frame bit is not removed; the lane holds it and raises ``dsk_held``
   * - 3
     - flush
     - the lane discards the head word, marked or not, once a cycle while
       a word is present, and clears ``dsk_held``

A pop in run mode with an empty buffer sets the sticky underflow flag and
sends nothing. Leaving seek or stop for run with ``dsk_pop`` in the same
cycle sends the held mark. Before it releases lanes, ``deskew_control``
writes the timestamp that the released mark will take into each lane's
release-time register (configuration address 4). A released lane loads its
16-bit sample count from it with the mark, and counts every popped word
after that, so its decimation phase, packing slot and snapshot address
agree with the running lanes from the first sample. An initial release
sends bits 15:0 of ``TIMESTAMP_START``, which need not be a multiple of 8 or
64, and the lanes then start in mid-sum and mid-word as a rejoining lane
does.

The lane reports ``dsk_level`` (occupancy, 0 to 32), ``dsk_held`` and
``dsk_alive``. ``dsk_alive`` falls when the synchronized write pointer has
not moved for 16 core cycles (a lane clock at 32.736 MHz moves it every 3.5
cycles) and rises again on the next move. A longer watchdog lets the other
lanes overflow while a stopped lane still blocks the common pop.

Alignment (``deskew_control``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top keeps the block-wide timestamp, a 32-bit count of samples popped
since alignment, and the set of enabled lanes (``CONTROL.lane_enable`` and
``dsk_alive``). Alignment runs as follows:

1. Every enabled lane is put in seek. When the first one holds, a window of
   72 core cycles (20.5 samples) opens; it also closes early when a holding
   lane's level reaches 22 words. If every enabled lane holds within it,
   all of them are set to run and popped in the same cycle, so the four
   marks leave in the same core cycle, and the timestamp restarts at
   ``TIMESTAMP_START``, whose reset value is 0.
   If not, every enabled lane is flushed and put back in seek, which
   discards the marks that did not match (design review entry 10).
2. In run, all enabled lanes are popped together once every third cycle at
   most, while each lane's reported level covers the pops still in flight.
   The level therefore stays between 3 and about 20 words with up to 16
   samples of skew.
3. A lane whose ``dsk_alive`` falls is dropped from the set and flagged in
   ``STATUS.lane_dead``; the others run on.
4. A lane that rejoins (after its own reset, when its clock returns, or
   when ``lane_enable`` sets it again) is put in seek, and the running lanes
   are put in stop, so they halt at their next mark while their buffers
   absorb the wait (at most 16 samples plus latency). When every lane
   holds, all are released together and the rejoining lane takes the
   release time (design review entry 11). If the rejoining lane does not
   hold within the window after the running lanes do, the running lanes are
   released without it and it is flushed and seeks again.
   A rejoin releases the running lanes as well. Each released lane starts
   its IF NCO at zero and its packing afresh at the held mark, as at an
   initial release, so the running lanes keep every word written before the
   mark and the word that holds the mark has zeros in the slots before it.
   No window holds that word or any word before it (search scheduler,
   step 1).
5. A lane that seeks, or waits in stop, for more than two frames
   (``FRAME_PERIOD`` samples each, counted in core cycles as 2 x 3.52 x
   ``FRAME_PERIOD``) without holding is dropped and flagged in
   ``STATUS.lane_nomark``. A rejoining lane is timed over its retries: its
   time runs from its first seek, also between two retries, and only a hold
   clears it. The limit follows ``FRAME_PERIOD`` from the next core cycle,
   so a lane whose time is already past a lowered limit is flagged at
   once.

Mixer, decimation and packing (``if_mixer``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sample ``t`` (the timestamp of the popped word) has the I and Q values
``I, Q`` in +-1, +-3. The IF NCO is a 32-bit phase accumulator that starts
at zero when the lane is released and adds ``IF_STEP`` after each sample.
Its top three bits ``p`` select the rotation:

.. list-table::
   :header-rows: 1

   * - ``p``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``c``
     - 3
     - 2
     - 0
     - -2
     - -3
     - -2
     - 0
     - 2
   * - ``s``
     - 0
     - 2
     - 3
     - 2
     - 0
     - -2
     - -3
     - -2

The mixed sample is ``I' = I*c + Q*s`` and ``Q' = Q*c - I*s``. Eight mixed
samples are summed, starting at a sample with ``t mod 8 = 0`` and dumped
after the sample with ``t mod 8 = 7``. A lane released at another phase sums
only the samples it has until the dump. Each sum ``S`` is requantized to the
sample format: the sign bit is ``S < 0`` and the magnitude bit is
``|S| >= QUANT.threshold``. Decimated sample ``d = t div 8`` goes into slot
``d mod 8`` of a 32-bit word, bits ``4*slot+3`` down to ``4*slot`` holding
``{I[1:0], Q[1:0]}``. The word is complete after slot 7 and is written to
snapshot word ``(t div 64) mod 1024``. A word whose earlier slots were not
filled since the release holds zeros there.

Snapshot
~~~~~~~~

The snapshot is a look-back buffer of 1,024 words (8,192 decimated samples,
2.002 ms). Word ``w`` is held at address ``w div 2`` of ``u_snapshot_even``
when ``w`` is even and of ``u_snapshot_odd`` when it is odd. While
``snap_hold`` is low every completed word is written. The top freezes the
buffer by raising ``snap_hold`` together with ``snap_end``, the word number
``E`` (modulo 1,024) that is to be the window's last word. It chooses ``E``
two words after the word being packed, so the lanes still write it. A lane
writes words up to and including ``E``, then writes nothing until
``snap_hold`` falls, and raises ``st_frozen`` from the cycle after word
``E`` is written. The window is the ``L = snap_length`` words that end at
``E``, so it starts at word ``E - L + 1`` and its first sample has the
timestamp ``64 * (E - L + 1)``; the top keeps the absolute word number in
``SNAP_END``. ``L`` is a multiple of 16 from 16 to 1,024. This is the
look-back buffer of the reference documents: a trigger at a known time
selects a window of fixed length behind it, and a block-wide timestamp
names every sample (GlueX electronics overview, section 4; DHCAL readout
conceptual design, sections 4.2 and 5.1).

A dwell reads 1,024 words, one a cycle: read ``k`` reads window word
``k mod L``. Because ``L`` is even, reads alternate between the two macros,
and each macro is read at most every second cycle. Its data is captured two
cycles after the read by a register at its pins (a two-cycle path that an
assertion guards). The scheduler freezes the snapshot before the first dwell
of a satellite, waits for ``st_frozen`` from every enabled lane, and keeps
``snap_hold`` until the last dwell of that satellite has read its data.

Inside the lane, ``code_generator`` holds the pending command and raises
``dwell_start`` for one cycle when a dwell begins, with the dwell's
parameters. ``snapshot`` then delivers the 1,024 words of the dwell on
consecutive cycles, the first exactly four cycles after ``dwell_start``,
with ``snap_word_valid`` and ``snap_word_last`` (on word 1,023).

Dwell commands
~~~~~~~~~~~~~~

Each lane holds one running dwell and one pending command. A command
(four beats on the ``cmd_`` pins with the PRN, code phase, Doppler step and
tag) is taken only while ``st_cmd_free`` is high. The code generator
is then stepped to the command's code phase, at two chips a cycle, while the
current dwell runs. A dwell starts in the cycle after the previous one ends,
or at once if the lane is idle, as soon as the pending command's stepping is
done; with commands issued at the start of each dwell, dwells run back to
back every 1,024 cycles. All four lanes take the same commands in the same
cycle and run in lock step.

Code replica (``code_generator``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The C/A code of PRN ``n`` (1 to 32) is ``G1 xor G2``, with ``G1`` from
``1 + x^3 + x^10`` and ``G2`` from ``1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10``,
both started at all ones, and ``G2`` taken from the two phase-select taps of
PRN ``n`` in the GPS interface specification's code phase table. Chip ``m``
(0 to 1,022) is the code's value ``m`` chips after the all-ones state. A chip
value 0 counts as +1 and 1 as -1.

A command's code phase is ``P`` in samples (0 to 4,091, four samples a
chip). The replica of hypothesis ``h`` at dwell sample ``n`` (0 to 8,191, in
read order) is chip ``((n - P - 2h) mod 4092) div 4``. Hypothesis ``h``
therefore matches a signal whose chip 0 starts at sample ``P + 2h``, and the
hypotheses are half a chip apart.

Carrier wipe-off
~~~~~~~~~~~~~~~~

The Doppler NCO is a 32-bit phase that is zero at dwell sample 0 and adds
the command's Doppler step ``D`` (signed) after each sample, so sample ``n``
has phase ``(n * D) mod 2^32``. Its top four bits ``p`` select:

.. list-table::
   :header-rows: 1

   * - ``p``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - ``c``
     - 4
     - 4
     - 3
     - 2
     - 0
     - -2
     - -3
     - -4
     - -4
     - -4
     - -3
     - -2
     - 0
     - 2
     - 3
     - 4
   * - ``s``
     - 0
     - 2
     - 3
     - 4
     - 4
     - 4
     - 3
     - 2
     - 0
     - -2
     - -3
     - -4
     - -4
     - -4
     - -3
     - -2

and the wiped sample is ``I' = I*c + Q*s``, ``Q' = Q*c - I*s``, in -24 to 24.

Correlation
~~~~~~~~~~~

The product of hypothesis ``h`` at sample ``n`` is ``r*I'`` and ``r*Q'``,
``r`` being the replica value +-1. Segment ``g`` (0 to 31) is samples
``256g`` to ``256g + 255``, that is 32 cycles of eight samples. Its partial
sums ``x_h[g] = (sum r*I', sum r*Q')`` are exact (at most 6,144 in
magnitude) and are stored as 16-bit I in bits 31:16 and 16-bit Q in bits
15:0 of the partial buffer. Block ``b`` (0 or 1) is segments ``16b`` to
``16b + 15``.

Partial buffer order
~~~~~~~~~~~~~~~~~~~~

A block has ``N = 16 * HYPOTHESES`` partial sums. The writer's step
``k = s * HYPOTHESES + h`` holds segment ``s`` (0 to 15 within the block) of
hypothesis ``h``. The transform
reads them hypothesis by hypothesis. Both use the same buffer in place: the
writer's step ``k`` of the ``b``-th block since reset goes to address
``k * HYPOTHESES^b mod (N - 1)``, with step ``N - 1`` always at address
``N - 1``, and the reader's step ``k`` of that block reads address
``k * HYPOTHESES^(b+1) mod (N - 1)``. Each address is then read for a block
before the next block writes it, for any ``HYPOTHESES`` from 8 to 24,
provided the reader starts within ``32 - HYPOTHESES`` cycles of the block's last write
(design review entry 1). An assertion checks that no address is written for
block ``b + 1`` before block ``b`` has read it.

Transform (``fft16``)
~~~~~~~~~~~~~~~~~~~~~

For each hypothesis the 16 partial sums ``x[0..15]`` of a block give 16 bins.
The result is defined as the radix-4 by radix-4 decomposition with exact
inner sums and quantized twiddles:

``Y[n2][k1] = sum over n1 of (-j)^(n1*k1) * x[4*n1 + n2]``

``Z[n2][k1] = T[n2*k1] * Y[n2][k1]``

``X[k1 + 4*k2] = sum over n2 of (-j)^(n2*k2) * Z[n2][k1]``

with ``T[m] = round(128 * cos(2 pi m / 16)) - j * round(128 * sin(2 pi m / 16))``
for ``m`` = 0 to 9. All products and sums are exact (no rounding), so ``X``
equals 128 times the ideal transform up to the twiddle quantization, and any
implementation that keeps exact values gives the same integers. The rounded
cosines are 128, 118, 91, 49, 0 for ``m`` = 0 to 4. Bin ``k`` (0 to 15)
stands for the Doppler offset ``k_s * 999 Hz``, with ``k_s = k`` for
``k < 8`` and ``k - 16`` otherwise.

Power and peak
~~~~~~~~~~~~~~

The magnitude of a bin is ``M = min(65535, (|Re X| + |Im X|) >> MAG.shift)``.
Cell ``(h, k)`` lives at address ``16h + k`` of the 256x16 power RAM. Block 0
writes ``M``, and block 1 reads it and forms ``A = min(65535, M0 + M1)``. The
lane's peak of the dwell is the cell with the largest ``A``; between equal
values the smaller ``16h + k`` wins. The peak is reported with
``pk_valid``, ``pk_power = A``, ``pk_phase = h`` and ``pk_bin = k`` at the
lane's pins in the fourth cycle after the cycle in which the dwell's last
cell is read: the data is held at the RAM's pins two cycles after the read,
``peak_detect`` registers its result one cycle later, and the lane's pin
register adds the next. Peaks leave in the order of the commands, so the
top matches them to its dwell contexts by order.

Lane streams
~~~~~~~~~~~~

The units of a lane meet on these internal streams. Each moves one item a
cycle while its valid is high.

.. list-table::
   :header-rows: 1

   * - stream
     - from, to
     - signals
   * - dwell start
     - ``code_generator`` to ``snapshot``, ``carrier_wipeoff``,
       ``correlator_array``
     - ``dwell_start``, ``dwell_prn[5:0]``, ``dwell_code_phase[11:0]``,
       ``dwell_doppler[31:0]``, ``dwell_tag[7:0]``
   * - snapshot words
     - ``snapshot`` to ``carrier_wipeoff``
     - ``snap_word_valid``, ``snap_word[31:0]``, ``snap_word_last``; 1,024
       words on consecutive cycles from exactly four cycles after
       ``dwell_start``
   * - partial sums
     - ``partial_buffer`` to ``fft16``
     - ``pb_valid``, ``pb_data[31:0]``, ``pb_hyp[4:0]``, ``pb_seg[3:0]``,
       ``pb_block``, ``pb_tag[7:0]``; hypothesis by hypothesis, segments 0
       to 15 of each on consecutive cycles
   * - bins
     - ``fft16`` to ``power_accumulator``
     - ``bin_valid``, ``bin_re``, ``bin_im``, ``bin_hyp[4:0]``,
       ``bin_k[3:0]``, ``bin_block``, ``bin_tag[7:0]``

Top
---

The top units, the satellite store, the window plan, the scheduler, peak
selection, handover and result queue are specified with their unit sections
below. The registers and records are in the interface specification.

.. include:: units/top_control.rst

.. include:: units/handover.rst

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - ``core_clk``
     - chip clock unit
     - 8.695 ns
     - lanes after the elastic buffer, top core logic, all 18 SRAMs
   * - ``ctl_clk``
     - ``core_clk`` divided by 2 outside the block, edge-aligned
     - 17.39 ns
     - AXI slave and register file
   * - ``lane0_clk`` to ``lane3_clk``
     - forwarded by each front-end
     - 30.547 ns
     - capture and elastic-buffer write side of one lane
   * - ``scan_clk``
     - tester
     - 40 ns
     - every flip-flop, shift only

Setup uncertainty is 3% of each period and hold uncertainty 50 ps.
``ctl_clk`` is declared as a clock generated from ``core_clk`` divided by 2,
and paths between the two are timed as synchronous. A ctl-domain pulse spans
two core cycles, so core logic that takes one detects its edge; a core
event is never sent to ``ctl_clk`` as a one-cycle pulse, and event counters
and sticky flags live in ``core_clk`` (design review entry 7). Lane clocks
are asynchronous to each other and to ``core_clk``, and only the elastic
buffer crosses them.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk``, ``ctl_clk``, four lane clocks
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` on every tree

In shift mode ``clock_reset`` puts ``scan_clk`` on the core and ctl roots in
the top strip and on each lane clock through a multiplexer in the top's west
margin. The lane has no clock multiplexer of its own, so both of its clock
pins carry ``scan_clk`` in shift mode and one timing view for each corner
serves both modes. Scan chains stay in one functional clock domain and never
end on the first stage of a synchronizer.

In shift mode both ends of every elastic buffer crossing carry
``scan_clk``, and the lanes' ``lane_clk`` pins get it 0.5 to 2 ns away from
their ``core_clk`` pins, through the multiplexers in the west margin. Flat
timing then finds hold checks at the crossings that mean nothing, since
shift mode selects each flip-flop's scan input (SCD) and not D. The flat
shift constraints make hold false to the D pins of the first synchronizer
stages in both directions (read pointer and run flag into the lane clock,
write pointer, run flag and overflow flag into ``core_clk``) and to the read
side's D pins that the buffer's words reach, 66 pins a lane. The project's
shift exception check proves it on every excepted pin:

- the pin is the D pin of a scan flip-flop whose Liberty function follows
  SCD whenever SCE is high,
- SCE comes from ``scan_en`` through buffers and inverter pairs only, and
  is 1 under the shift mode's case analysis,
- the flip-flop lies on a chain, from its ``scan_in`` to its ``scan_out``
  bit, that the scan shift simulation passed with the same length.

Clock gating
~~~~~~~~~~~~

From release 1.1 synthesis turns the load enables of the RTL into clock
gates, so the RTL is unchanged. The gate is the kit's ``sg13g2_slgcp_1``, a
latch-based gate with a test enable (pins ``CLK``, ``GATE``, ``SCE``,
``GCLK``). It is the kit's only gate with a test enable and comes in one
drive. The Liberty files mark it dont_use and dont_touch, and the project
lifts dont_use for this one cell, because a gate without a test enable would
leave its bank unclocked in shift mode. dont_touch stays, so the router
neither resizes nor removes a gate.

- Every ``SCE`` is driven from ``scan_en``, so in shift mode every
  flip-flop is clocked. In functional mode ``scan_en`` is 0 by case
  analysis and ``GATE`` is timed against the gate's latch (clock-gating
  setup and hold) at every corner.
- A bank has 4 to 8 flip-flops on one enable. At a 50% enable a gate costs
  0.022 pJ a cycle against 0.025 pJ saved for each flip-flop's clock pin
  (typical Liberty), so it pays from about three flip-flops once the
  enable's own toggles are counted. One gate reaches the 0.32 ns clock-path
  transition limit at about 49 fF, about eight flip-flops with their wire.
  A wider enable is split over several gates, and the tree builder may put
  one buffer after a gate, counted in the insertion and skew budgets.
- Never gated: synchronizer stages, the reset synchronizers, the Gray
  pointer registers and the elastic buffer's write side, and the whole lane
  clock domain, which captures in every lane clock cycle.
- A gate's enable is known from the end of reset. The four-state reset
  simulation therefore also runs on both levels' final netlists and fails
  on any unknown gated clock after reset.

The expected saving was worked out before the gated layouts from three
inputs: the release 1.0 power report by group, the banks that synthesis
forms, and the enable duty of each gate in a run of the testbench's
workload on the gated lane netlist. In release 1.0 the lane's 22.56 mW
(typical corner, sign-off's figure) split into 14.72 mW in registers,
4.53 mW in the clock network, 1.68 mW in logic and 1.63 mW in SRAMs, and the
top's own 18.65 mW into 13.50 mW in registers and 5.16 mW in its clock
network and logic. A core flip-flop that does not change costs about 5 uW in
sign-off's power figure, almost all at its clock pin.

.. list-table::
   :header-rows: 1

   * - level
     - flip-flops
     - gated
     - gates
     - disabled, workload
     - disabled, idle
   * - lane
     - 3,187
     - 720
     - 104
     - 92%
     - 95%
   * - top's own logic
     - 3,087
     - 1,760
     - 236
     - about 90% (estimate)
     - about 90% (estimate)

The lane's banks are in the mixer, carrier wipe-off, code generator,
snapshot control and the correlators' shadow registers. The datapath of the
transform and the correlators loads in every cycle and has no enable to
gate. The top's banks are mostly configuration, aiding and handover
registers that load a few times a dwell. Each gated flip-flop saves about
5 uW times its disabled share, and each gate costs about 2.5 uW, which gives
the targets below. Idle means lanes capturing and aligned with no dwell
running.

.. list-table::
   :header-rows: 1

   * - level
     - workload, release 1.0
     - expected saving, workload
     - expected saving, idle
   * - lane
     - 22.56 mW
     - 3.1 mW (14%)
     - 3.2 mW
   * - top, four lanes included
     - 108.9 mW
     - 20 mW (18%)
     - 20 mW


Transition limits
~~~~~~~~~~~~~~~~~

The constraints of both levels and both modes limit transitions as below.
The limits are the same at the slow and the fast corner, because every
reason holds at both: each corner's Liberty has the same table points and
the same SRAM limits, and the tree's duty-cycle distortion is largest at the
slow corner.

.. list-table::
   :header-rows: 1

   * - pins
     - limit, slow and fast
     - reason
   * - clock paths of ``core_clk``, ``ctl_clk`` and the lane clocks
     - 0.32 ns
     - Below 0.329 ns, the fourth of the seven slew points of the cells'
       delay tables (0.350 ns in the SRAMs' tables), every tree stage's delay
       and every register's clock-to-output is read between points at most
       0.16 ns apart. The next interval is 0.31 ns wide, too coarse for the
       arrivals that the 0.3 ns skew budgets rest on.
   * - clock paths of ``scan_clk``
     - 0.50 ns
     - Below the SRAM clock pins' own limit of 0.595 ns, where their tables
       end, and below the second point (0.516 ns) of the flip-flops'
       constraint and pulse width tables. The 40 ns period leaves room for
       any distortion of the duty cycle.
   * - all other pins, ports and lane pins included
     - 1.263 ns
     - The sixth of the seven slew points, about 15% of the core period.
       Above it the delay tables and the flip-flops' setup and hold tables
       have one interval left, 1.24 ns wide, so a slower input is read from
       points far apart, and a transition that long on a core-domain
       net is a weakly driven wire that the repair should buffer. SRAM
       inputs keep their own 0.595 ns.

A tree stage's rise and fall delays drift apart as its input slows. For
``sg13g2_buf_4`` at the slow corner they differ by 27 ps at a 0.1 ns input
slew, 39 ps at 0.33 ns and 57 ps at 0.64 ns. At the functional limit every
tree therefore keeps its high phase within a few percent of the 4.35 ns half
period, well above the minimum pulse widths (0.4 ns for the SRAMs, 0.21 ns
for the flip-flops at a sharp clock, rising to 0.85 ns at 0.516 ns).

The project's clock slew check reads every pin of each clock tree (the
source port, buffers, multiplexers, register and SRAM clock pins) in both
modes at both corners, for the lane alone and flat, and fails where one is
over its clock's limit or where a clock has none. Data pins are judged by
the sign-off's electrical check, which reads the same limits. The tree
builder takes the clock path limit as its aim at the register pins, while
the repairs after the tree leave clock nets alone, so a tree pin over the
limit is mended in the tree's own settings.

Resets
------

Each clock domain has its own active-low reset port: ``core_rst_n``,
``ctl_rst_n`` and ``lane0_rst_n`` to ``lane3_rst_n``. Each is asserted
asynchronously and released through a two-stage synchronizer in its own
domain, one for each domain in each partition. In test mode the synchronizers
are bypassed, so the reset ports hold every flip-flop during shift.

A reset clears only its own domain asynchronously. Logic of another domain
that samples it is cleared synchronously, in its own clock, from a copy of
the reset synchronized into that domain (design review entry 14):

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
     - minimum length
   * - ``laneN_rst_n``
     - lane capture registers and the write side cleared at once; the core
       side of that lane's elastic buffer is cleared in ``core_clk`` two to
       three core cycles later and kept clear until three core cycles after
       the write side leaves reset; the lane's alignment is lost and
       ``deskew_control`` rejoins it at the next frame mark
     - 4 lane clock cycles (123 ns)
   * - ``core_rst_n``
     - all core logic of the top and the lanes cleared; each lane's write
       side is cleared in ``lane_clk`` within three lane cycles; the credit
       count is zero and ``ho_ready`` is low until the reset has been
       released; registers of ``ctl_clk`` keep their values
     - 4 lane clock cycles (123 ns), so every write side sees it
   * - ``ctl_rst_n``
     - the register file returns to its reset values; the core side holds
       the configuration it had, and a command or clear from the register
       file is ignored until the reset is released
     - 3 ctl clock cycles (52.17 ns)

No port accepts a transfer while the logic behind it is in reset:
``axi_awready``, ``axi_wready`` and ``axi_arready`` are low while
``ctl_rst_n`` is in effect, ``aid_ready`` and ``ho_ready`` are low while
``core_rst_n`` is in effect, and lane samples are discarded while either
side of the lane's buffer is in reset.

.. include:: units/floorplan.rst

.. include:: units/top_floorplan.rst

.. include:: units/alignment.rst

.. include:: units/search_front.rst

.. include:: units/search_back.rst


Core reset and the satellite store
----------------------------------

The satellite store's memory is stopped by ``core_rst_n`` at once, without
the synchronizer. A core reset that falls within the memory's setup window
of a writing edge can leave undefined the word being written, whether an
aiding message or a software write command writes it. Software must
therefore write again every satellite-store word that it or an aiding
message wrote in the cycles before a core reset.


Budgets
-------

- Gray pointers, six bits each way: write pointer into ``core_clk`` at most
  6.95 ns a bit (0.8 of 8.695 ns), read pointer into the lane clock at most
  24.4 ns a bit (0.8 of 30.547 ns), each bus within 1.0 ns of spread. The
  elastic buffer's data words are read at least two core cycles after the
  pointer that covers them is synchronized, so they carry the same bound.
  A bit counts from the launch clock's edge at its source port to the
  capture clock's edge at its own source port: the launch clock's arrival
  at the source register, clock-to-output and the way to the first
  synchronizer stage's D pin, less the capture clock's arrival at that
  stage. Its delay takes 5% OCV late on the launch clock and the data and
  early on the capture clock. The spread of a bus is the largest late
  figure of one bit less the early figure of another, with the derate on the
  clock paths that the two share given back. Both are measured at both
  corners, for the lane from its own pins and for every lane flat from the
  block's ports.
- Elastic buffer occupancy: up to 16 samples of deskew, about 2 samples of
  synchronizer latency and 2 of the pop round trip (about 6 core cycles).
  Peak use is about 20 to 23 of 32 words.
- Handover, from the last power RAM read to the record at the port with a
  credit available: read 0, data captured at the RAM's pins 2, add and
  compare 3, lane peak at its pin register 4, top input register 5,
  cross-lane compare 6 and 7 (detection in 7), propagation multiply 8 and 9,
  wrap and pack 10, port register 11. That is 11 of the 14 cycles allowed;
  the handover section gives the account inside the top, and the project's
  latency simulation measures it at the ports.
- Throughput: one dwell every 1,024 core cycles in each lane,
  ``HYPOTHESES`` (12) phases by 16 bins on a 2 ms snapshot.
- Clock insertion for ``core_clk``: at most 2.6 ns from the port to the lane
  pins, matched across the four lanes within 0.2 ns, and at most 2.3 ns
  inside a lane. Skew 0.3 ns inside a lane and 0.3 ns between the top's own
  sinks and the lanes'. ``ctl_clk`` follows the core tree. A lane clock has
  at most 2.3 ns inside the lane. Skew and insertion are nominal propagated
  arrivals at every sink, flat, at each corner.
- Static IR drop 2.0% inside a lane and 1.0% in the top grid.


Spare cells and decoupling
--------------------------

From release 1.4 each level carries groups of spare cells and decap cells in
fill places of its routed database, so that a later change can be made in
the metal layers alone. The groups and decaps went into the routed 1.3
databases with no placed cell moved and no signal net reconnected, and the
base layers of 1.4 are the ones that every later metal-only release keeps.

A metal-only change of this design is expected to be one of three kinds:

- a gated enable, such as a load or memory enable qualified by one more
  condition (an AND or AND-OR term and an inverter),
- a changed decode of an address, a command field or a state (two-input
  NAND and NOR terms, an OR-AND term, an XOR for a compare),
- a retimed or delayed control bit (one or two flip-flops with clear, a
  multiplexer to hold or select, a buffer for a bit that must travel).

Each group holds the cells for one change of each kind, from the masters
that synthesis already uses:

.. list-table::
   :header-rows: 1

   * - role
     - master
     - count
     - use
   * - ``tie``
     - ``sg13g2_tielo``
     - 1
     - holds every input of the group
   * - ``flop_a``, ``flop_b``
     - ``sg13g2_dfrbpq_1``
     - 2
     - retimed or delayed bit, with clear
   * - ``mux_a``, ``mux_b``
     - ``sg13g2_mux2_1``
     - 2
     - hold or select
   * - ``and_or``
     - ``sg13g2_a21oi_1``
     - 1
     - gated enable
   * - ``or_and``
     - ``sg13g2_o21ai_1``
     - 1
     - decode term
   * - ``nand_a``, ``nand_b``
     - ``sg13g2_nand2_1``
     - 2
     - gate, decode
   * - ``nor_a``, ``nor_b``
     - ``sg13g2_nor2_1``
     - 2
     - gate, decode
   * - ``xor``
     - ``sg13g2_xor2_1``
     - 1
     - compare
   * - ``inv_a``, ``inv_b``
     - ``sg13g2_inv_1``
     - 2
     - polarity
   * - ``buffer``
     - ``sg13g2_buf_4``
     - 1
     - a net of up to 200 um
   * - ``clock_buffer``
     - ``sg13g2_buf_8``
     - 1
     - a clock branch, as the trees use

``sg13g2_buf_4`` drives 200 um of wire and four gate loads with a slew of
0.16 ns at the slow corner, 13% of the data limit. ``sg13g2_buf_8`` would
reach only 40 um further, since the wire's resistance sets the limit. Spare
instances are named ``spare_gNN_<role>`` with the group number ``NN``.

Every input of a group, clock and clear pins included, is on the group's own
tie-low net (``spare_gNN_tie_low``), never on a rail. Every output is then a
known constant (the flip-flops are held in reset with Q low) and stays open.
A flip-flop whose clock is tied was accepted by the sign-off's constrained,
equiv, rtl and structure checks when one group was put into a copy of each
level (run spare-trial), so no spare flip-flop is hung on a clock tree and
the trees are unchanged. A change that puts a spare flip-flop to use clocks
it from the ungated leaf net of its domain listed for its group in the table
below, which keeps at most eight sinks with it and lies in the domain's
latency band. The trees fill most leaves with eight sinks, so the nearest
such net is often far: where it lies more than 150 um from the group, or
where the table lists none (``ctl_clk`` at the top, whose leaves are all
full), the group's clock buffer takes one sink of the nearest leaf and the
spare flip-flop, so that the leaf keeps its count.

Places
~~~~~~

A place is a run of fill cells in a row of the routed database. It
qualifies for a new cell only where no signal or clock wire, via or patch on
Metal1 or Via1 lies within the cell's box grown by the Metal1 spacing
(0.18 um), where no clock net or Gray pointer bit lies within the metal
fill's 1.0 um clearance on Metal1, Via1 or Metal2, and, for a spare, where no
Metal2 shape lies over any of its pins. The places are found by a query of
the database's wires, not by fill cell name. Only the tie nets are routed.
Where the router would move another net to reach a group, the places next
to the change are not taken and the group is placed again.

Count and reach
~~~~~~~~~~~~~~~

Every standard cell lies within 150 um (Manhattan) of the centre of a group.
Groups are chosen greedily, each where it reaches most cells not yet reached,
and a group that the others make redundant is dropped. In the lane they
cover the whole standard-cell area, the capture logic by the west edge
included. At the top they lie in the north strip and in the west margin by
each lane's ports and clock multiplexers. The top's channels carry the
crossing nets between the strip and the lanes, and a first insertion with
groups there moved 174 of those nets, so the channel cells are left out of
the reach by name: the crossing-net repeaters (``lane_repeater_*``), the
core clock's pin buffers (``core_clk_pad*``) and its channel branch (seven
``clkbuf_*`` cells), and the antenna diodes. None is logic that a metal-only
change would alter, and a change of a crossing net is made at its ends.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare cells
     - own standard cells
     - share
     - exempt from the reach
   * - ``reacq_lane``
     - 30
     - 480
     - 19,994
     - 2.40%
     - none
   * - ``reacq_top``
     - 38
     - 608
     - 19,823
     - 3.07%
     - 663 channel cells

Added to the routed 1.3 databases, the insertion adds exactly these spare
cells and routes exactly one tie net a group (30 and 38 nets), besides the
decaps and the fill cells around them, which the frozen check does not
count. No placed cell moves and no other net is rerouted.

Decoupling
~~~~~~~~~~

The block's switched capacitance per core cycle, P / (V^2 f) at 1.2 V and
115 MHz, is 0.119 nF for a lane (19.70 mW) and 0.547 nF for the whole block
(90.49 mW, the four lanes included), from the 1.3 sign-off's workload
power. Decap cells take the qualifying places that the spares leave, the
larger cell first, one site clear of every spare so that the tie nets'
Via1 pads keep their spacing. The kit's Liberty gives them no capacitance;
the figures below are from ngspice on the kit's cell netlists at the typical
corner (35.48 fF for ``sg13g2_decap_8``, 17.92 fF for ``sg13g2_decap_4``).

.. list-table::
   :header-rows: 1

   * - level
     - decap_8
     - decap_4
     - decoupling, typ
     - switched capacitance
     - ratio
     - decap leakage, typ / fast
   * - ``reacq_lane``
     - 11,613
     - 2,425
     - 0.456 nF
     - 0.119 nF
     - 3.8
     - 10.2 / 37.7 uW
   * - ``reacq_top`` own
     - 24,921
     - 3,772
     - 0.952 nF
     - 0.071 nF
     - 13.5
     - 21.2 / 78.7 uW
   * - block
     -
     -
     - 2.774 nF
     - 0.547 nF
     - 5.1
     - 61.8 / 229 uW

The decaps leak most at the fast corner (gate tunnelling), the spare groups
at the slow corner, where a group held at its tie leaks 14 nW (3.3 nW at
typ) by the Liberty. The spare flip-flops' clocks are tied, so the spares
add no clock power. The power records give both figures apart.

.. include:: units/spare_clocks.rst

Metal change of release 1.5
---------------------------

Release 1.5 makes the fixes of the second RTL patch (the scheduler's exit
from step 6, the lost-window flag and the result queue's pop) in the routed
1.4 top by moving pins between nets. No cell is added, moved, removed or
resized, and the lane is its 1.4 result. The change was derived from the
1.4 final netlist and DEF before any routing, and ``flow/metal/changes.tsv``
holds it for the stage.

Scheduler exit. The synthesized scheduler already forms ``search_enable &
lanes_ready`` (net ``_01162_``) for the exits of FILL and FROZEN, while the
exit of ISSUE reads ``search_enable`` alone through one inverter
(``_12539_``). Every other use of ``search_enable`` in the next-state logic
is already ANDed with ``lanes_ready``, so moving the inverter's input to
``_01162_`` gives the patched function without a spare cell. The cycle
counter keeps its own connection to ``search_enable``.

Lost window. ``window_lost`` is a spare flip-flop of group ``g07``, next to
the ``aligned`` decode (net ``_01159_``, which is ``~aligned``) and 60 um
from a copy of ``snap_hold`` (net ``net1397``). Its D input is
``~((window_lost | ~aligned) & snap_hold)`` inverted, from the group's
``o21ai`` and inverter, its clear is the core reset net of the alignment
registers (``net3290``), and its clock is the SRAMs' ``core_clk`` leaf
``clknet_leaf_84__00355_``, which had two sinks and lies in the latency band
(see the clock net table of the spare cells). The group's ``buf_4`` drives
the flag 460 um east to a multiplexer of group ``g13``, beside
``u_peak_select/detected``, which gates the selected pair's detection (net
``_09621_``, moved off its ``a21o`` driver) with ``X = S ? 0 : A0``.

Result pop. The pop needs an AND of the register file's decode (net
``net3690``, the D input of ``u_axi_regs/pop_command``) and
``u_results/head_valid``. No net of the 1.4 netlist carries it, so it is
made by the multiplexer ``spare_g21_mux_a`` of group ``g21``, 38 um from the
flip-flop, with ``A0`` left on the group's tie-low net: ``X = S ? A1 : 0``.

.. list-table::
   :header-rows: 1

   * - fix
     - pin
     - net at 1.4
     - net at 1.5
   * - scheduler exit
     - ``_12539_/A`` (``sg13g2_inv_1``)
     - ``u_axi_regs/search_enable``
     - ``_01162_``
   * - lost window
     - ``spare_g07_or_and/A1``, ``A2``, ``B1`` (``sg13g2_o21ai_1``)
     - ``spare_g07_tie_low``
     - ``eco_window_lost``, ``_01159_``, ``net1397``
   * - lost window
     - ``spare_g07_or_and/Y``
     - open
     - ``eco_window_next_n`` (new)
   * - lost window
     - ``spare_g07_inv_b/A``, ``Y`` (``sg13g2_inv_1``)
     - tie, open
     - ``eco_window_next_n``, ``eco_window_next`` (new)
   * - lost window
     - ``spare_g07_flop_a/D``, ``CLK``, ``RESET_B`` (``sg13g2_dfrbpq_1``)
     - ``spare_g07_tie_low``
     - ``eco_window_next``, ``clknet_leaf_84__00355_``, ``net3290``
   * - lost window
     - ``spare_g07_flop_a/Q``
     - open
     - ``eco_window_lost`` (new)
   * - lost window
     - ``spare_g07_buffer/A``, ``X`` (``sg13g2_buf_4``)
     - tie, open
     - ``eco_window_lost``, ``eco_window_lost_east`` (new)
   * - lost window
     - ``spare_g13_mux_b/S``, ``A0`` (``sg13g2_mux2_1``)
     - ``spare_g13_tie_low``
     - ``eco_window_lost_east``, ``eco_pair_detected``
   * - lost window
     - ``_20918_/X`` (``sg13g2_a21o_1``)
     - ``_09621_``
     - ``eco_pair_detected`` (new)
   * - lost window
     - ``spare_g13_mux_b/X``
     - open
     - ``_09621_``
   * - result pop
     - ``spare_g21_mux_a/A1``, ``S`` (``sg13g2_mux2_1``)
     - ``spare_g21_tie_low``
     - ``net3690``, ``u_results/head_valid``
   * - result pop
     - ``u_axi_regs/pop_command$_DFF_P_/D``
     - ``net3690``
     - ``eco_pop_command_d`` (new)
   * - result pop
     - ``spare_g21_mux_a/X``
     - open
     - ``eco_pop_command_d``

Eighteen nets are rerouted: six new nets, the three tie nets, and
``u_axi_regs/search_enable``, ``_01162_``, ``_01159_``, ``net1397``,
``net3290``, ``clknet_leaf_84__00355_``, ``_09621_``, ``net3690`` and
``u_results/head_valid``. A net that loses a pin loses only the wiring
that led to it, up to the point where the rest of the net stays joined, and
never a via or wire above Metal3. A net that gains a pin keeps all its
wiring and gains one branch, joined to the kept Metal2 or Metal3 shape
nearest the new pin. The clock net's shapes on those layers by the south
SRAM's pin are shut in by the macro, so its branch joins at the leaf
buffer's output instead.

Spare cells were chosen where the tie net's kept wiring leaves the moved
pins free: in ``g06`` and ``g08`` both multiplexers, and the first inverter
of ``g07``, have a moved pin under the tie net's Metal2 or would leave a
via's Metal2 below the minimum area, which the stage's plan rejects.

The changed masks are chosen before routing: Metal1, Via1, Metal2, Via2 and
Metal3. A Via1 onto a pin draws a Metal1 pad past the small gates' pin
strips, and some moved pins can only be reached along Metal1, so Metal1
cannot be held. Via3 and every layer above it (Metal4, Via4, Metal5,
TopVia1, TopMetal1, TopVia2, TopMetal2), with their fill, stay exactly as at
1.4, and so do the base layers of both levels.

The stage holds every other net as special wiring in a scratch session,
routes only the branches and the new nets on Metal1 to Metal3, splices
their wiring into the 1.4 DEF and reads the patched DEF into a new
database. It fails if the router's check of the result finds a violation,
or if any net outside the change list, any cell or the supply wiring
differs from the 1.4 DEF. The run records give the figures.

Release 2.0: the 140 MHz grade
------------------------------

Release 2.0 is a second product, the same block with ``core_clk`` at 140 MHz,
laid out afresh from the 1.5 RTL with the grade's own patch on the 1.5
outlines, pins and floorplans. A chip can take either grade in the same
place. Release 1.5 stays the 115 MHz product, built unchanged from the same
tree (``make signoff-1.5``), and ``make GRADE=g140`` builds the grade in
``build/g140``.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - 1.5
     - grade
     - setup uncertainty (3%)
   * - ``core_clk``
     - 8.695 ns
     - 7.142 ns
     - 0.215 ns
   * - ``ctl_clk`` (core divided by 2, edge-aligned)
     - 17.39 ns
     - 14.284 ns
     - 0.429 ns
   * - ``lane0_clk`` to ``lane3_clk``
     - 30.547 ns
     - 30.547 ns
     - 0.917 ns
   * - ``scan_clk`` (shift only)
     - 40 ns
     - 40 ns
     - 1.2 ns

Hold uncertainty stays 0.05 ns, with the same modes, corners and 5% OCV.
Paths between ``ctl_clk`` and ``core_clk`` get one core period either way.

- Port budgets stay in nanoseconds, because the neighbours do not get faster
  with our clock: lane samples 3.0 to 14.0 ns after the lane clock at the
  pin, AXI 7.8 ns, aiding 4.3 ns, handover 3.5 ns, epoch 4.3 ns. The block's
  own share thus shrinks by 1.553 ns on ``core_clk`` ports and by 3.106 ns
  on ``ctl_clk`` ports (AXI from 9.59 to 6.48 ns).
- Crossing and reset bounds that were 0.8 of a core period (6.95 ns) become
  5.714 ns: the lane's reset ports, each Gray bit of the elastic buffer into
  ``core_clk``, and the lane-clock crossings in flat timing. The top's reset
  and functional scan ports keep one period of their domain (7.142 and
  14.284 ns). Bounds into a lane clock stay 24.4 ns.
- The throughput stays 1,024 core cycles a dwell, 7.31 us instead of
  8.90 us, and the handover at most 14 core cycles (100 ns instead of
  122 ns).

Lane boundary
~~~~~~~~~~~~~

Every core-domain lane pin keeps a register next to it on both sides. The
lane's constraints give the outside a fixed share of the core period on each
pin, counted from the mean ``core_clk`` arrival at the lane's registers; at
115 MHz it was 5.5 ns, which at 7.142 ns would leave the lane 1.43 ns. We
split the period again from the 1.5 flat paths at the slow corner: each of
the 364 paths through a lane's 91 core pins was cut at the pin into the
lane's share and the top's wire, repeaters and register.

.. list-table::
   :header-rows: 1

   * - pins
     - worst lane share
     - worst top share
     - outside at 7.142 ns
     - lane keeps
   * - inputs (``cfg_``, ``cmd_``, ``snap_``, ``dsk_mode``, ``dsk_pop``)
     - 0.988 ns
     - 3.039 ns
     - 4.5 ns
     - 2.427 ns
   * - outputs (``dsk_held``, ``dsk_level``, ``dsk_alive``, ``pk_``, ``st_``)
     - 1.350 ns
     - 2.256 ns
     - 4.0 ns
     - 2.927 ns

Each value gives both sides about equal room over their worst share at
6.927 ns (period less uncertainty), at least 1.44 ns a side. That room
covers the input slew that the lane's own check does not see (0.15 ns), the
port registers' clock moving with new trees (0.2 ns), fill in the
extraction (0.3 ns, not measured on these paths) and a delay cell of the
grade's hold repair (0.5 ns). The core scan ports follow the same values.
Top registers and lane pins lie up to 3.03 mm apart on 1.5, more than the
2.5 mm that the 115 MHz constraints named. ``st_overflow`` and
``st_underflow`` pass one AND-OR gate in front of the top's sticky error
flags, the one exception to the register rule, with 1.74 ns of room.

SRAM reads
~~~~~~~~~~

A single-cycle read takes 5.13 to 5.33 ns at the slow corner at the
layout's clock slew and load. With the 5% late derate on the macro and the
capturing flip-flop's setup of about 0.32 ns, 7.142 ns leaves about 1.0 ns
(partial RAM) to 1.2 ns (power RAM) for the wire, so the first register of
each read stays at the macro's pins with no logic before it, as the 1.5
wrappers have it. The snapshot macros keep their two-cycle read (14.28 ns),
which the RTL asserts. SRAM hold times do not change with the period.

.. list-table:: Read budget of each SRAM at 7.142 ns, slow corner
   :header-rows: 1

   * - macro
     - use
     - read
     - left for the wire
   * - ``RM_IHPSG13_2P_256x32`` (and 512x32 above 16 hypotheses)
     - partial buffer, single cycle
     - 5.33 ns at the layout's clock
     - 7.142 - 0.215 - 1.05 x 5.33 - 0.32 = 1.01 ns
   * - ``RM_IHPSG13_2P_256x16`` (and 512x16)
     - power accumulator, single cycle
     - 5.13 ns at the layout's clock
     - 1.22 ns
   * - ``RM_IHPSG13_1P_256x64``
     - satellite store, single cycle
     - 5.15 ns at the table's smallest slew
     - 1.20 ns less the layout's clock slew
   * - ``RM_IHPSG13_1P_64x64``
     - result queue, single cycle
     - 5.15 ns at the table's smallest slew
     - 1.20 ns less the layout's clock slew
   * - ``RM_IHPSG13_1P_512x32``
     - snapshot, two cycles
     - 6.38 ns
     - 14.284 - 0.215 - 1.05 x 6.38 - 0.32 = 7.05 ns

The grade's worst single-cycle read (the partial RAM into its read
register, two stages) has +0.867 ns at the slow corner (``make GRADE=g140
path-classes``).

Utilization, pins and outlines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outlines are the die cost and do not grow. Utilization is judged as the
project's check judges it, spare cells counted, at 56% within 2 points.
Release 1.5 stands at 57.6% in the lane and 57.0% in the top strip, so the
grade has about 0.4 point (2,600 um2) of room in the lane and 1.0 point in
the strip. Port names, sides, order, layers and rectangles of both levels
equal 1.5's, so that the two grades' LEF abstracts differ only inside the
outline.

Constraints by mode
~~~~~~~~~~~~~~~~~~~

``constraints/g140/`` holds the grade's full set: the lane's and the top's
functional and shift constraints, and the lane exceptions that flat timing
reads after the top's (``*.flat.sdc``). Shift mode is unchanged, since
``scan_clk`` stays at 40 ns. The functional files differ from 1.5's only in
the periods, uncertainties, the 5.714 ns and one-period bounds above, and
the lane's core pin budgets.

Times counted in core cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Most counters of the RTL count events of their own kind (samples popped,
words written, dwells, epochs) or core cycles of a pipeline that lies wholly
in ``core_clk``. A few count core cycles for a time that belongs to the lanes
or the frames, and such a time shrinks with a faster core. A lane sample
takes 3.513 core cycles at 115 MHz and 4.277 at 140 MHz. We read every
counter, timer and fixed latency of both levels for this fault.

.. list-table::
   :header-rows: 1

   * - constant
     - unit
     - what it must hold
     - 115 MHz
     - 140 MHz
   * - ``deskew_control`` ``WINDOW_CYCLES``
     - core cycles
     - 16 samples of skew, one lane period of phase, one synchronizer cycle
     - 72 (20.5 samples)
     - 88 (20.6 samples)
   * - ``deskew_control`` ``SEEK_LIMIT_SIXTEENTHS``
     - sixteenths of ``FRAME_PERIOD``
     - two frames of seek before a lane is flagged in ``STATUS.lane_nomark``
     - 113 (2.010 frames)
     - 138 (2.017 frames)
   * - ``elastic_read`` ``QUIET_CYCLES``
     - core cycles
     - more than a sample and a synchronizer cycle (5 and 6 cycles), less
       than a lane's 13 free words (45 and 55 cycles)
     - 16
     - 16
   * - ``deskew_control`` pop spacing
     - core cycles
     - one common pop in 3 cycles, shorter than a sample
     - 3
     - 3
   * - ``deskew_control`` ``SETTLE_CYCLES``, ``RELEASE_WAIT``, pop history
     - core cycles
     - core round trips only
     - 6, 8, 4
     - 6, 8, 4
   * - ``search_scheduler`` ``COMMAND_GUARD``
     - core cycles
     - pin registers of both levels, core only
     - 8
     - 8
   * - dwell and snapshot read
     - core cycles
     - throughput, counted in cycles by the requirements
     - 1,024
     - 1,024
   * - handover latency
     - core cycles
     - counted in cycles by the requirements
     - 14 at most
     - 14 at most
   * - ``sync_cell`` and ``reset_sync`` stages
     - core cycles
     - resolution time of the first stage
     - 2
     - 2

The window derivation: marks 16 samples apart on clocks up to one lane
period apart in phase are written up to 17 x 30.547 = 519.3 ns apart, and
the crossing adds up to one core cycle, so ``WINDOW_CYCLES`` + 1 must be at
least ceil((519.3 + T) / T). That is 60 or more at 115 MHz and 73 or more at
140 MHz, where 72 misses by one. The grade takes 88, 20.6 samples as 72 are
at 115 MHz, and the window still ends with the level limit of 22 words. Two
frames take 7.026 x ``FRAME_PERIOD`` core cycles at 115 MHz and 8.553 x at
140 MHz; rounded up to sixteenths these are 113 and 138, where 113 gives
1.651 frames at 140 MHz.

``LEVEL_LIMIT`` (words), the snapshot freeze two words ahead, the
handover's 4,092 samples an epoch, the window planner's epochs and
``FRAME_PERIOD`` are not core cycles and hold at either grade. The
register file's copy into ``core_clk`` relies on ``ctl_clk`` being
``core_clk`` divided by 2, which the grade keeps. Software that converts
``CYCLE_COUNT`` into time uses its grade's period. The core and lane resets
keep their 4 lane clock cycles (123 ns), 17 core cycles at 140 MHz, and
``ctl_rst_n`` its 3 ctl cycles (42.85 ns).

The grade's patch (applied after the reset and metal patches) adds both
constants as parameters of ``deskew_control`` with the 1.5 values as
defaults, and ``reacq_top`` sets the grade's values (``DESKEW_WINDOW_CYCLES``
88, ``SEEK_LIMIT_SIXTEENTHS`` 138). The window counter is
ceil(log2(``WINDOW_CYCLES`` + 1)) bits wide, 7 at both values. The seek
limit is floor(``FRAME_PERIOD`` x ``SEEK_LIMIT_SIXTEENTHS`` / 16), which at
113 equals 1.5's 7 x F + floor(F / 16) for every F, and the limit and the
seek timers are 21 bits at 113 and 22 at 138. With the top's parameters at
72 and 113 the grade's RTL is the 1.5 RTL. No lane constant changes.

The unit bench ``deskew_grade_tb`` runs ``deskew_control`` with four lanes
of ``lane_capture`` and ``elastic_read`` at a core period given at run time.
The late lanes lag by nearly one lane period and their write pointers reach
the synchronizers 0.8 of a core period late, the slowest Gray bit that the
budget allows.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - 1.5 RTL at 7.142 ns
   * - ``first_15``
     - first alignment, marks 15 samples apart
     - passes
   * - ``first_16``
     - first alignment, marks 16 samples apart at the worst phase
     - fails
   * - ``rejoin_16``
     - lane 3 reset after alignment, back 16 samples ahead
     - fails
   * - ``seek``
     - lane 1 misses its first mark (1.8 frames of seek), lane 2 has none
     - fails

Every case passes on the grade's RTL at 7.142 ns and on the 1.5 RTL at
8.695 ns.

How the grade is built
~~~~~~~~~~~~~~~~~~~~~~

- Synthesis at high effort. At 7.142 ns the lane's synthesis at medium
  effort grew by 1,745 um2 over 1.5's, and with 1.4's spare share the lane
  would have ended at 58.1%. High effort gives 599,067 um2 with the macros,
  less than 1.5's 600,591, and builds the carrier phase accumulator
  (``u_wipeoff`` ``step_1`` to ``word_phase[31]``) in 37 stages instead of
  46.
- Leaf clusters of seven sinks in the root trees, so that every ungated leaf
  has a sink free under the kit's fanout limit of 8 and a spare flip-flop
  can be clocked from the nearest leaf by a later metal change without a
  long branch (release 1.5 needed 246 um of Metal2 and Metal3).
- Spare cells and decaps as at release 1.4: groups of sixteen in clean fill
  places of each routed database within 150 um of every standard cell and
  out of the channels, decaps in the remaining places. The lane's groups
  spread over 40 um instead of 30, which covers it with 31 groups (2.45% of
  its cells, 1.4 had 30 and 2.40%) where 30 um needed 35. At the top the
  whole lane column (the lanes and the channels up to the strip) is left
  out of the reach and takes neither spares nor decaps, because the channel
  cells' names change with each tree; the groups cover the strip and the
  west margin. The grade's top is laid out afresh, so its insertion lets
  the router move strip nets to reach a group's pins, which sign-off judges
  with every other net (the counts of each layout are in its run record).
- The top's pins are placed where the 1.5 LEF has them
  (``flow/g140/reacq_top.pins.tcl``), because the placer spreads the north
  and east pins by the netlist; the lane's are placed in a fixed order and
  come out equal.
- The testbench runs at the grade's period and at a precision of 10 fs.
  Its lanes run at 30.547 ns, 4.28 core periods, within 50 ppm, and in the
  seek sweep of ``test=lanes`` it sets lane 0 to exactly 3.5 core periods
  (24.997 ns) with its edges 2 ns after core edges. Neither is a whole
  number of picoseconds in half periods (12.4985 ns in the sweep), so at
  1 ps the simulator rounds each delay and the lane runs at 24.996 ns. Its
  edges then drift against ``core_clk`` through the sweep, 1 ps a lane
  cycle, and one trial pair sees its mark on different sides of a core
  edge, on the 1.5 RTL as on the grade's. At 10 fs the lane keeps
  24.997 ns and its edges stay 2.0 and 5.571 ns after core edges
  (``make GRADE=g140 bench-precision``).

Release 2.1: the throughput figure
----------------------------------

Release 2.1 measures the throughput of both products exactly, repairs the
rejoin, the seek watchdog and the planner (next section), and lays each
product's top out again with the repaired RTL.

The target is one dwell every 1,024 core cycles, for each dwell. The
testbench's workload figure ``dwell_cycles`` is the largest spacing, in
core cycles, between the ``irq`` rises of the ten pushes of its sustained
search (nine spacings). The bench empties the result queue between dwells,
so each push meets an empty queue and raises ``irq`` one core edge later,
on the next ``ctl_clk`` edge. Each spacing is therefore good to one core
cycle: dwells of a uniform length N read N when N is even and N + 1 when
odd, so 1,025 reads 1,026 and fails the goal, and 1,023 reads 1,024. A
single dwell one cycle longer than the rest can read 1,024 at one
``ctl_clk`` phase, and no ``core_clk`` port pulses once a dwell.

Every dwell is therefore also checked at full resolution by a monitor on
the scheduler's dwell and cycle counts, which requires each dwell after the
first to end exactly 1,024 core cycles after the one before. Both checks
run in each product's release list:

.. list-table::
   :header-rows: 1

   * - check
     - designs
     - core periods
     - bad inputs
   * - ``dwell-figure``
     - shipped RTL and final netlists
     - 7.0, 7.142, 8.0, 8.695 ns
     - every dwell 1,025 cycles (must miss the goal), pushes 1,023 apart
       (must meet it)
   * - ``dwell-spacing``
     - shipped RTL
     - 7.142, 8.695 ns
     - dwell 6 of ten a cycle late, an expected spacing of 1,023

The unit testbenches of each product run on the RTL that it ships: the
reset, metal and repair patches for the 115 MHz product, and the grade's
patch as well for the 140 MHz grade.

Release 2.1: the repairs and the tops laid out again
----------------------------------------------------

The repairs change ``deskew_control``, ``search_scheduler``,
``window_planner`` and the top's wiring of ``peak_select`` (the rules are in
alignment steps 4 and 5, the scheduler's steps 1 and 4 and the planner's
notes). They are a third patch (``eco/rejoin.patch``), applied after the
reset and metal patches and before the grade's, so both products ship the
same repaired RTL and the grade differs only in its two deskew values. No
lane file changes, so each product keeps its lane: the 115 MHz product the
1.4 lane and the grade its 2.0 lane, each rebuilt with its release checksum.

A rejoin could instead keep the running lanes' samples and IF phase through
the held mark. That needs ``elastic_read`` to tell a mark held in stop from
one held in seek, which is a lane change, and a new layout of both lanes.
We keep the lanes and keep the words around a release out of every window;
the price is a refill of ``SNAP_LENGTH`` words after each release, which at
the default 2 ms is a search delayed by one window.

Each top is laid out again rather than changed in metal, since the repair
adds 57 flip-flops (52 of them the planner's sampled inputs) where a spare
group holds two:

- The 115 MHz top is synthesized from the repaired RTL on the 1.4 lane's
  views and laid out by the top's own stages, with the grade's two methods
  (``flow/g115``): leaf clusters of seven sinks, and every pin where the 1.5
  LEF has it (``flow/g115/reacq_top.pins.tcl``, written from that LEF). Its
  spare cells and decaps go in as at the grade's top, in the strip and the
  west margin and none in the lane column.
- The grade's top is laid out by its own stages as at release 2.0.
- A top that takes the 1.5 pin places also keeps the 1.5 outline, 3743.04
  um high, since its north pins stand on that edge. The repaired netlist
  would size the strip one row (grade) or two rows (115 MHz) higher, so
  the strip keeps its 601.02 um and its utilization rises.

The top's reset ECO of release 1.3, its spare insertion of 1.4 and its
metal change of 1.5 no longer run: their scripts, change list and sign-off
configurations stay in the tree and build at commit a999c6d. The reset and
metal patches stay, because the RTL carries them.

Release 2.2: the scheduler's sampled registers
----------------------------------------------

The scheduler takes ``SCHED_MASK`` in the cycle in which a choice of
satellite starts and ``SNAP_LENGTH`` in the freeze cycle (the scheduler's
notes and the collisions). Two registers hold the values, 27 flip-flops in
all: the choice scans its own copy of the mask, and the window start, the
centre phase and every dwell's context come from the length taken at the
freeze. The change is a fourth patch (``eco/sampling.patch``), applied after
the repairs of 2.1 and before the grade's, and no lane file changes.

Each top is laid out again by its own stages with the outline and pin
places of 2.1, since the new registers would take 14 of the top's spare
groups in a metal-only change, and a run of the top's stages takes about
ten minutes. The lane hops now leave 16 corridor tracks at the lanes'
``core_clk`` pin to the clock tree (top floorplan notes). Spare cells and decaps then go in as at 2.1, so their groups
and the strip nets that the router moves to reach them follow the new
placement.

Release 2.3: a stopped choice of satellite
------------------------------------------

The scheduler keeps the satellite at which a choice starts beside its copy of
the mask, and a choice that stops, when ``search_enable`` falls or the lanes
stop being ready, goes back to it, so that the next choice scans from the
same satellite with one value of ``SCHED_MASK`` (the scheduler's notes and
the collisions). Four flip-flops hold it. The change is a fifth patch
(``eco/choice.patch``), applied after the sampling patch and before the
grade's, and no lane file changes.

The other steps of the scheduler that take a register once do not carry
part of their progress into the next step: a plan takes its inputs when it
starts and is never left, a freeze that is left is made again with a new
length, and the fill wait takes no register once.

Each top is laid out again by its own stages on the outline and pin places
of 2.1. Hold repair now pads only the ends that miss its 0.1 ns margin, and
leaves those that meet it as they are (top floorplan notes), so that the
grade's strip, which keeps the 1.5 height, holds its utilization with the
four flip-flops and the 2.2 registers. Spare cells and decaps go in as at
2.2.
