Capture, alignment and snapshot
-------------------------------

These notes cover ``lane_capture``, ``elastic_read``, ``if_mixer`` and
``snapshot`` in the lane, ``deskew_control`` and ``clock_reset`` in the top,
and the wrappers ``sync_cell``, ``reset_sync``, ``clock_mux`` and
``sram_1p_512x32``. They give what the specification
leaves to the units, and the places where we had to depart from it.

Elastic buffer
~~~~~~~~~~~~~~

``lane_capture`` registers the west pins and writes ``{frame, i, q}`` into
32 five-bit flip-flop words every lane cycle. The buffer words leave the
unit as one 160-bit bus, and ``elastic_read`` reads the head word with a
32:1 multiplexer addressed by its own read pointer. A word is read only
while the synchronized write pointer covers it, so the multiplexer output
is stable when it is used. That path and the Gray pointers into the
``sync_cell`` chains are the only paths from lane-clock registers into
core registers.

The core side registers the Gray write pointer's binary value once more
before it forms the level, so a written word is seen three to four core
cycles after its lane edge.

Each side has a run flag, ``write_run`` in the lane clock and
``read_run`` in the core clock. Samples are written only while
``write_run`` is high and popped only while ``read_run`` is high.

Reset sequencing
^^^^^^^^^^^^^^^^

Each reset clears its own side's control registers asynchronously. The
pointers are not cleared by a reset. A side clears its pointer, in its own
clock, only while it is idle and sees the other side idle, so the other
side never samples a Gray pointer that jumps several bits. The
synchronizers that carry ``write_run``, ``read_run``, the core reset and
the two pointers have no reset of their own, so after a reset they show
the other side as it is and never a cleared copy.

The sequence after a lane reset alone:

1. ``write_run`` falls at once and writing stops.
2. The core side sees ``write_run`` low two to three core cycles later and
   drops ``read_run``. ``dsk_alive`` and ``dsk_level`` go to zero, and
   pops are ignored.
3. The read pointer is cleared while ``read_run`` and the synchronized
   ``write_run`` are both low.
4. The lane sees ``read_run`` low and clears its write pointer. Once its
   reset is released it raises ``write_run`` in the cycle after the pointer
   is zero.
5. The core side raises ``read_run`` two to three core cycles after
   ``write_run``.

A core reset alone runs the same way from the other side. ``read_run``
falls at once, the lane sees the core reset through its own synchronizer
within three lane cycles and drops ``write_run``, and both pointers are
cleared before either side starts again. The lane also drops
``write_run`` when it sees ``read_run`` fall after having seen it high,
which covers a core reset while the lane clock is stopped.

After ``read_run`` rises, the read side ignores pops until it has been in
seek or flush once. A pop that was in flight across the restart therefore
never takes a word of the new stream.

.. list-table::
   :header-rows: 1

   * - reset alone
     - minimum length
     - reason
   * - ``laneN_rst_n``
     - 4 lane clock cycles (123 ns)
     - the handshake itself needs only that ``write_run`` is cleared, and
       the value of the specification is kept
   * - ``core_rst_n``
     - 4 lane clock cycles (123 ns)
     - the lane's two-stage copy of the core reset must see it while the
       lane clock runs

Overflow and underflow events
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The write side's ``overflow`` register is high in every lane cycle in which
``write_run`` is high and the buffer is full as the write side sees it,
which are the cycles whose sample is dropped. It falls in the first cycle
with a free word, and either reset clears it. ``elastic_read`` brings it
through a two-stage ``sync_cell`` and raises ``st_overflow`` for one core
cycle at each rise of the synchronized flag while ``read_run`` is high, so
a run of dropped samples is one overflow.

The flag is a lane-clock register, so each of its high and low times lasts
at least one lane period (30.5 ns), more than three core periods. The
synchronizer therefore sees every low time between two overflows, and the
flag needs no toggle encoding. A rise counts only while ``read_run`` is
high, because a flag left high by a lane whose clock stopped with a full
buffer would otherwise be reported again after a core reset. An overflow
less than two core cycles before a lane reset can be lost, since the reset
clears the flag at once.

``st_underflow`` is high for one core cycle after each pop in run or stop
that finds no word while ``read_run`` is high. Both are events, not sticky
flags, and the register file keeps them (see the error flags of the
register file). The lane's pin registers pass them on unchanged.

Read side modes
~~~~~~~~~~~~~~~

``elastic_read`` follows the mode table of the specification. Its pin
registers take ``dsk_mode`` and ``dsk_pop``, its ``held`` register drives
``dsk_held``, and ``dsk_level``, ``dsk_alive``, ``st_overflow`` and
``st_underflow`` come from registers. The popped sample leaves with
``sample_valid``, ``sample_i``, ``sample_q``, ``sample_time`` and
``sample_first``, which marks the released mark.

A pop in run mode while ``held`` is high is a release. The sample takes the
release-time register as its time, and later samples count on from it.

``dsk_alive`` falls after 16 core cycles without a write pointer move, not
64. A stopped lane stops the common pop until it is dropped, and the
earliest lane then has about 13 free words, which last about 45 core
cycles. With 64 cycles the other lanes overflowed in the unit test. The
synchronized pointer moves every three or four core cycles while the lane
clock runs, so 16 cycles never trip on a live lane.

Alignment control
~~~~~~~~~~~~~~~~~

``deskew_control`` holds the top's input registers for ``dsk_held``,
``dsk_level`` and ``dsk_alive`` and drives ``dsk_mode`` and ``dsk_pop``
from its own output registers. The top must add no other register on these
nets, because the pop rule and the timestamp rest on the round trip below.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - ``dsk_pop`` output register
   * - 1
     - lane pin register, the word is removed at the end of the cycle
   * - 2
     - new head and level in the lane
   * - 3
     - ``dsk_level`` and ``dsk_held`` lane registers
   * - 4
     - top input registers, seen by the control logic

Pops leave at most every third cycle. A pop is sent when every active lane
reports a level of at least one more than the pops of the last four cycles.
In steady state the latest lane's level stays between 1 and 3 and the
earliest lane's is higher by the skew.

The window opens at the first hold and lasts 72 core cycles (20.5 samples).
It also closes as soon as a holding lane reports 22 words or more. Up to 16
samples of skew, one lane period of phase and one cycle of synchronizer
spread take at most about 62 cycles. The 96 cycles of the specification let
the first lane collect about 27 words before the window closes, and with
the reaction time this reaches the 32-word limit. The level limit guards
the rejoin, where the earliest running lane already holds its skew when the
window opens.

The states are:

.. list-table::
   :header-rows: 1

   * - state
     - lanes
     - leaves
   * - ``SEEK``
     - eligible lanes in seek, others in flush
     - to the release when every eligible lane holds inside the window, to
       ``FLUSH`` when the window closes first
   * - ``FLUSH``
     - all in flush for one cycle
     - to ``SEEK``
   * - ``RUN``
     - active lanes in run, others in flush
     - to ``REJOIN`` when an eligible lane is not active, to ``SEEK`` when
       no active lane is left
   * - ``REJOIN``
     - active lanes in stop, joining lanes in seek
     - to the release when all hold inside the window. When the window
       closes with every active lane holding, the active lanes alone are
       released and the joining lanes are flushed. When it closes with no
       active lane holding, the holding joiners are flushed and the state
       stays. Otherwise all lanes restart in ``FLUSH``.
   * - ``DRAIN``, ``REQUEST``, ``RELEASE_WAIT_STATE``, ``RELEASE``
     - members keep holding
     - wait until no pop is in flight, send the release time, wait 8
       cycles, then set run and pop every member in one cycle

A lane is eligible while it is enabled, ``dsk_alive`` is high and it is not
flagged ``lane_nomark``. ``lane_dead`` is enabled and not alive, as a level.
``lane_nomark`` is set when a lane seeks, or waits in stop, for
``7 x FRAME_PERIOD + FRAME_PERIOD / 16`` core cycles without a hold
(7.06 frames' worth of cycles per two frames, against 7.03 measured). A
joining lane's timer runs in every state, between its retries as well, and
clears only on a hold or when the lane stops joining. The limit is a
register that follows ``FRAME_PERIOD`` one cycle after a write, and a lane
is flagged once its timer is at or above the limit, so a lowered limit
flags a lane that has already sought past it in the next cycles. It
is cleared by ``CONTROL.align``, by disabling the lane, and while the lane
is not alive, so a lane reset gives the lane a new try.

A lane's held report is ignored for 6 cycles after it was last flushed or
released, because it lags the mode.

Timestamp
^^^^^^^^^

``timestamp`` counts pops that executed. A pop is counted when it leaves a
four-cycle history. When the first stopped lane reports its hold, every pop
still in that history was ignored by the stopped lanes and is dropped. The
running lanes are in lock step, so they ignore the same pops. At a rejoin
the release time is ``timestamp[15:0]`` once the history is empty, which is
the time of the held marks.

An initial release (one from ``SEEK``, with no active lane) starts the
timestamp at the core copy of ``TIMESTAMP_START``. The release time beat
carries bits 15:0 of the copy, and ``release_start`` takes all 32 bits in
the cycle in which the beat is accepted. The timestamp loads
``release_start`` with the release pop, so the lanes and the timestamp agree
even when software writes the register during the release wait. The
timestamp does not move between the beat and the pop, because ``DRAIN``
has emptied the pop history and no lane is active.

The start may be any value, and the RTL keeps all 32 bits. The lanes count
from the release time whatever its low bits are, as a rejoining lane does.
The first integrate-and-dump sum then covers fewer than 8 samples and the
first word holds zeros before the released sample, and the scheduler never
freezes a window that holds that word. The handover works on differences of
the decimated timestamp modulo 2^29 and the scheduler on word numbers
modulo 2^26, and the window planner does not use the timestamp, so none of
them depends on the start or on the wrap.

Release time beat
^^^^^^^^^^^^^^^^^

``release_cfg_valid`` is held with ``release_cfg_data`` until
``release_cfg_ready``. The release pop follows 8 cycles after the accepted
beat. The top must deliver the beat to every lane's configuration pins
within 6 cycles of acceptance, so that the lane register (written in the
cycle after ``cfg_valid``) is set before the pop reaches the lane.

Mixer
~~~~~

``if_mixer`` has four stages: the sample values, the mix with the NCO phase,
the integrate-and-dump sums, and requantization with packing.
``word_valid``, ``word_index`` and ``word_data`` leave the unit for each
completed word. The NCO phase is zero for the released sample and advances
by ``IF_STEP`` after each sample. The mixed values are within 12 and a sum
within 96, so the sums are 8 bits. The packing register starts from zero at
slot 0 and at the first dump after a release.

The configuration registers of the mixer are ``IF_STEP`` (addresses 0 and
1) and ``QUANT.threshold`` (address 2, bits 7:0). ``QUANT.mag_shift`` is not
held here.

Snapshot
~~~~~~~~

``snapshot`` does not instantiate its SRAMs. It exposes one
``sram_1p_512x32`` port set for each macro (``even_*`` and ``odd_*``), and
the lane instantiates the wrappers as ``u_snapshot_even`` and
``u_snapshot_odd``, so the macros are ``u_laneN/u_snapshot_even/u_macro``
and ``u_laneN/u_snapshot_odd/u_macro``.

The read address is registered. A read request in cycle ``n`` is taken by
the macro at the end of cycle ``n``, and the wrapper's ``rdata`` holds the
word from cycle ``n + 2``. ``dwell_start`` in cycle ``d`` gives read 0 in
cycle ``d + 1`` and the first ``snap_word_valid`` in cycle ``d + 4``.
``snap_word`` selects between the two ``rdata`` registers after they are
captured.

A completed word waits in a pending register until its macro is not read
in that cycle, at most one cycle. ``st_frozen`` rises in the cycle after the
write of word ``snap_end`` with ``snap_hold`` high, and later words are
dropped until ``snap_hold`` falls. If word ``snap_end`` never arrives (a
lane that is not running), ``st_frozen`` never rises.

Clocks and wrappers
~~~~~~~~~~~~~~~~~~~

``clock_reset`` puts ``scan_clk`` on the core and ctl roots and on each lane
clock through ``clock_mux`` when ``test_mode`` is high, and holds the core
and ctl reset synchronizers. The lane's own reset synchronizers are in the
lane.

.. list-table::
   :header-rows: 1

   * - wrapper
     - content
   * - ``sync_cell``
     - ``STAGES`` flip-flops in ``sync_stage``, bit 0 is the first stage,
       cleared by ``rst_n``
   * - ``reset_sync``
     - ``sync_cell`` ``u_release`` with ``d`` tied high, bypassed when
       ``test_mode`` is high
   * - ``clock_mux``
     - ``sg13g2_mux2_2`` as ``u_cell``
   * - ``sram_1p_512x32``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist`` as ``u_macro``, read enable low
       on writes, and ``rdata`` registered at ``A_DOUT`` every cycle

Verification
~~~~~~~~~~~~

The unit testbenches run in Verilator (``--binary --timing --assert``).

.. list-table::
   :header-rows: 1

   * - testbench
     - covers
     - runs
   * - ``elastic_read_tb``
     - one lane at 32.736 and 115 MHz with random phase: seek, release,
       stop, flush, a lane reset and a core reset in mid-traffic, a stopped
       lane clock, Gray steps of one bit, no lost sample, no error event in
       that traffic; then two overflows with a clear between, and two
       underflow bursts with a clear between, each event one cycle wide and
       one underflow for each pop that found no word
     - 30 seeds pass
   * - ``deskew_control_tb``
     - four lanes, random phases and up to 16 samples of skew, with a frame
       of 400 samples: alignment and restart (case 0), start between marks
       (1), rejoin of the latest lane after its reset (2), stopped and
       restarted lane clock (3), a lane with no marks (4), a start value a
       few hundred samples before the 32-bit wrap with random low bits,
       then a random start written again during the release wait, then a
       rejoin (5); lock step and time continuity of the active lanes, the
       time of each sample equal to ``timestamp[15:0]``, released marks at
       bits 15:0 of the start, a timestamp that steps by one except at a
       restart, no overflow or underflow event in the whole run
     - 6 cases by 8 seeds pass, each under 13,000 core cycles
   * - ``snapshot_tb``
     - ``if_mixer``, ``snapshot`` and both wrappers with the kit's SRAM
       model: 70,000 samples across the 16-bit wrap, two releases at
       random phases, freeze, two back-to-back dwells of random and full
       length, read stream against the arithmetic
     - 5 seeds pass

Each testbench was seen to fail on a wrong expectation, and
``deskew_control_tb`` case 2 fails when the in-flight pops are not dropped
from the timestamp. Case 5 fails when the start is ignored (marks released
at 0, no wrap) and when the timestamp loads the copy at the release pop
instead of the value held from the beat (a jump in the lanes' time).
``elastic_read_tb`` fails on every seed with the sticky
overflow and underflow flags that the lane had before it gave events. Not yet run: the four-state simulation, scan, and the
snapshot write that waits for a free macro cycle during a dwell.
