Control units
~~~~~~~~~~~~~

The control units run the search from the register file. ``axi_regs`` holds
the registers in ``ctl_clk`` and keeps a copy of the configuration in
``core_clk``. ``aiding_port`` and ``satellite_store`` keep the state of the 16
satellites in ``u_satellite_ram``. ``search_scheduler`` picks the satellites in
turn, freezes the snapshot, sizes the search window with its
``window_planner`` and sends the dwell commands to the lanes.
``result_queue`` keeps the result records for software in ``u_result_ram``.
Every unit except the register file runs on ``core_clk`` and is cleared by
``core_rst_n``.

The units never instantiate their RAMs. Each exposes the wrapper's port
(``ram_enable``, ``ram_write``, ``ram_addr``, ``ram_wdata``, ``ram_rdata``) and
the wrapper is placed in ``reacq_top`` as ``u_satellite_ram``
(``sram_1p_256x64``) or ``u_result_ram`` (``sram_1p_64x64``).

Unit ports
^^^^^^^^^^

Directions are seen from the unit. A signal named the same in two tables is
one net. ``clk`` and ``rst_n`` are ``core_clk`` and ``core_rst_n``.

``axi_regs`` (clocks ``ctl_clk``, ``core_clk``; resets ``ctl_rst_n``,
``core_rst_n``):

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - clock
     - peer
   * - ``axi_*``, ``irq``
     - in, out
     - as the top ports
     - ``ctl_clk``
     - top ports
   * - ``search_enable``, ``lane_enable``
     - out
     - 1, 4
     - ``core_clk``
     - scheduler, ``deskew_control``
   * - ``if_step``, ``quant_threshold``, ``quant_mag_shift``, ``snap_length``
     - out
     - 32, 8, 4, 11
     - ``core_clk``
     - scheduler
   * - ``if_step_written``, ``quant_written``, ``snap_length_written``
     - out
     - 1 each
     - ``core_clk``
     - scheduler
   * - ``threshold``
     - out
     - 16
     - ``core_clk``
     - ``peak_select``
   * - ``frame_period``, ``timestamp_start``
     - out
     - 18, 32
     - ``core_clk``
     - ``deskew_control``
   * - ``code_base``, ``doppler_base``, ``jerk``, ``code_rate``
     - out
     - 12, 8, 16, 16
     - ``core_clk``
     - scheduler
   * - ``sched_mask``
     - out
     - 16
     - ``core_clk``
     - scheduler
   * - ``align_restart``
     - out
     - 1
     - ``core_clk``
     - ``deskew_control``
   * - ``sat_write_request``, ``sat_read_request``
     - out
     - 1 each
     - ``core_clk``
     - store
   * - ``sat_addr``, ``sat_wdata``
     - out
     - 8, 64
     - ``ctl_clk``
     - store
   * - ``result_pop``
     - out
     - 1
     - ``core_clk``
     - result queue
   * - ``error_clear``
     - out
     - 11
     - ``core_clk``
     - ``handover`` (bit 9, ``credit_overflow_clear``)
   * - ``lane_active``, ``lane_dead``, ``lane_nomark``, ``aligned``
     - in
     - 4, 4, 4, 1
     - ``core_clk``
     - ``deskew_control``
   * - ``st_overflow``, ``st_underflow``
     - in
     - 4, 4
     - ``core_clk``
     - lanes
   * - ``queue_nonempty``, ``queue_full``, ``queue_overflow``,
       ``result_count``, ``result_head``
     - in
     - 1, 1, 1, 7, 64
     - ``core_clk``
     - result queue
   * - ``head_valid`` (from release 1.5)
     - in
     - 1
     - ``core_clk``
     - result queue
   * - ``search_busy``, ``dwell_count``, ``cycle_count``, ``snap_end_word``
     - in
     - 1, 32, 32, 32
     - ``core_clk``
     - scheduler
   * - ``sat_busy``, ``sat_rdata``
     - in
     - 1, 64
     - ``core_clk``
     - store
   * - ``ho_credits``, ``credit_overflow``, ``epoch_count``, ``ho_count``
     - in
     - 5, 1, 32, 32
     - ``core_clk``
     - ``handover``
   * - ``timestamp``
     - in
     - 32
     - ``core_clk``
     - ``deskew_control``

``aiding_port``:

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - peer
   * - ``aid_valid``, ``aid_ready``, ``aid_data``
     - in, out, in
     - 1, 1, 64
     - top ports
   * - ``aid_write_valid``, ``aid_write_addr``, ``aid_write_data``
     - out
     - 1, 8, 64
     - store
   * - ``aid_write_grant``
     - in
     - 1
     - store

``satellite_store``:

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - peer
   * - ``aid_write_valid``, ``aid_write_addr``, ``aid_write_data``,
       ``aid_write_grant``
     - in, in, in, out
     - 1, 8, 64, 1
     - aiding port
   * - ``sched_read_valid``, ``sched_read_addr``, ``sched_read_grant``
     - in, in, out
     - 1, 8, 1
     - scheduler
   * - ``sched_read_done``, ``sched_read_data``
     - out
     - 1, 64
     - scheduler
   * - ``sat_write_request``, ``sat_read_request``, ``sat_addr``,
       ``sat_wdata``
     - in
     - 1, 1, 8, 64
     - register file
   * - ``sat_busy``, ``sat_rdata``
     - out
     - 1, 64
     - register file
   * - ``ram_enable``, ``ram_write``, ``ram_addr``, ``ram_wdata``
     - out
     - 1, 1, 8, 64
     - ``u_satellite_ram``
   * - ``ram_rdata``
     - in
     - 64
     - ``u_satellite_ram``

``search_scheduler`` (parameter ``HYPOTHESES``, 8 to 24; it contains
``window_planner`` as ``u_window_planner``):

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - peer
   * - ``search_enable``, ``sched_mask``, ``snap_length``
     - in
     - 1, 16, 11
     - register file
   * - ``if_step``, ``quant_threshold``, ``quant_mag_shift``
     - in
     - 32, 8, 4
     - register file
   * - ``if_step_written``, ``quant_written``, ``snap_length_written``
     - in
     - 1 each
     - register file
   * - ``code_base``, ``doppler_base``, ``jerk``, ``code_rate``
     - in
     - 12, 8, 16, 16
     - register file
   * - ``timestamp``, ``lane_active``, ``aligned``
     - in
     - 32, 4, 1
     - ``deskew_control``
   * - ``release_cfg_valid``, ``release_cfg_data``, ``release_cfg_ready``
     - in, in, out
     - 1, 16, 1
     - ``deskew_control``
   * - ``st_cmd_free``, ``st_frozen``
     - in
     - 4, 4
     - lanes, bit N from lane N
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - out
     - 1, 3, 16
     - lanes, broadcast
   * - ``cmd_valid``, ``cmd_beat``, ``cmd_data``
     - out
     - 1, 2, 16
     - lanes, broadcast
   * - ``snap_hold``, ``snap_end``
     - out
     - 1, 10
     - lanes, broadcast
   * - ``sched_read_valid``, ``sched_read_addr``, ``sched_read_grant``,
       ``sched_read_done``, ``sched_read_data``
     - out, out, in, in, in
     - 1, 8, 1, 1, 64
     - store
   * - ``epoch_count``
     - in
     - 32
     - ``handover``
   * - ``ctx_valid``, ``ctx_sat``, ``ctx_prn``, ``ctx_code_phase``
     - out
     - 1, 4, 6, 12
     - ``handover``
   * - ``ctx_doppler``, ``ctx_tag``, ``ctx_window_start``
     - out
     - 32, 8, 32
     - ``handover``
   * - ``dwell_done``
     - in
     - 1
     - ``peak_select``
   * - ``window_lost`` (from release 1.5)
     - out
     - 1
     - ``peak_select``
   * - ``window_lanes`` (from release 2.1)
     - out
     - 4
     - ``peak_select``
   * - ``search_busy``, ``dwell_count``, ``cycle_count``, ``snap_end_word``
     - out
     - 1, 32, 32, 32
     - register file

``result_queue``:

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - peer
   * - ``rq_push``, ``rq_data``
     - in
     - 1, 64
     - ``peak_select``
   * - ``result_pop``
     - in
     - 1
     - register file
   * - ``result_count``, ``result_head``
     - out
     - 7, 64
     - register file
   * - ``queue_nonempty``, ``queue_full``, ``queue_overflow``
     - out
     - 1 each
     - register file
   * - ``head_valid`` (from release 1.5)
     - out
     - 1
     - register file
   * - ``ram_enable``, ``ram_write``, ``ram_addr``, ``ram_wdata``
     - out
     - 1, 1, 6, 64
     - ``u_result_ram``
   * - ``ram_rdata``
     - in
     - 64
     - ``u_result_ram``

The lane inputs ``st_cmd_free`` and ``st_frozen`` are registered inside the
scheduler, and ``cfg_``, ``cmd_`` and ``snap_`` leave it from registers, so
these are the top-side pin registers of those buses.

Register file (``axi_regs``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI4-Lite slave takes one write and one read at a time. The write
address and write data are each held in a register when they arrive, in
either order, and the write is done in the ``ctl_clk`` cycle after both are
held. ``axi_bvalid`` rises with the write, and ``axi_awready`` and
``axi_wready`` stay low from their handshake until the response has been
taken. A read address is held, the data is registered in the next cycle with
``axi_rvalid``, and ``axi_arready`` stays low until the data has been taken.
A read of ``RESULT_HI`` that returns the upper half of a valid head pops
the queue in the first core cycle after the ``ctl_clk`` edge at which its
data is registered, and a read while no
valid head is held returns 0 and pops nothing. In releases 1.0 to 1.4 every
read of ``RESULT_HI`` popped.
Address bits 1:0 are ignored. A write to a read-only register gives OKAY and
changes nothing. ``SAT_CMD`` bits 1:0 and ``CONTROL.align`` are commands and
read 0.

Core-domain values (``STATUS``, ``ERROR``, the counters, ``SAT_RDATA``, the
result queue head, ``SNAP_END``, ``TIMESTAMP``, ``EPOCH_COUNT``,
``HO_COUNT``) are registers of the unit that owns them and go straight into
the read data register over the timed ``core_clk`` to ``ctl_clk`` path. All
bits of a value are sampled at one edge, so a 64-bit record or a counter is
never torn within one register read. ``irq`` is a ``ctl_clk`` register,
high while ``CONTROL.irq_enable`` is set and ``queue_nonempty`` or any
``ERROR`` bit is high.

Configuration copy
^^^^^^^^^^^^^^^^^^

The core uses a ``core_clk`` copy of each configuration register
(``CONTROL`` except ``irq_enable``, ``IF_STEP``, ``QUANT``, ``SNAP_LENGTH``,
``THRESHOLD``, ``FRAME_PERIOD``, ``WINDOW``, ``GROWTH``, ``SCHED_MASK``,
``TIMESTAMP_START``). A
copy does not follow its register. It loads only when the register file
raises a load strobe, a ``ctl_clk`` register that is high for one
``ctl_clk`` cycle:

- the write strobe of a register, in the ``ctl_clk`` cycle after its write,
  loads the copy of that register;
- the reload strobe loads the copies of all ten registers at once. It is
  high in the first ``ctl_clk`` cycle after ``ctl_rst_n`` is released, and
  in the ``ctl_clk`` cycle after the register file sees the core leave
  reset, if the register file is out of reset then.

A copy loads at exactly one ``core_clk`` edge, the ``ctl_clk`` edge that
ends its strobe. In the core, one load-enable register for each write
strobe and one for the reload strobe sample the strobe at the core edge in
the middle of its ``ctl_clk`` cycle, and the copy loads at the next edge
while the enable is high. A written value thus reaches the core two core
cycles after the ``ctl_clk`` edge of its write. After a core reset the copy
loads four or five core cycles after the core logic leaves reset, and until
then it holds the reset values. ``if_step_written``, ``quant_written`` and
``snap_length_written`` are the load enables of those registers, high for
the one core cycle before the copy loads, and tell the scheduler to send the
register to the lanes again.

A copy is taken whole or not at all, whatever the instant at which
``ctl_rst_n`` is asserted. A partial copy would steer the search with
values that neither software nor reset wrote. The rule holds for these
reasons:

- The configuration registers, ``SAT_ADDR``, ``SAT_WDATA`` and the command
  registers have no asynchronous clear. The registers take their reset
  values at each ``ctl_clk`` edge while ``ctl_rst_n`` is in effect and at
  the first edge after it, so every value that the core samples changes
  only at ``ctl_clk`` edges. ``CONTROL.irq_enable``, which the core does not
  use, is cleared asynchronously.
- The load strobes are cleared asynchronously by ``ctl_rst_n``.
- A reset asserted before the middle core edge of a strobe has cleared the
  strobe there, so nothing loads. A register that the reset caught while it
  was being written is never copied, because the next strobe comes only
  after the reset values are in place.
- A reset asserted after the middle edge finds the enable high, and the
  whole copy loads at the next ``ctl_clk`` edge from values that cannot
  change before that edge.
- A reset asserted at the middle edge can be captured either way, but only
  by the one enable register, and the whole copy follows it. Write strobes
  are never high together, and the reload strobe has an enable of its own.

The core keeps the configuration it had through a ctl reset and takes the
reset values when the reset is released. The copy is reset to the reset
values by ``core_rst_n``.

``SAT_ADDR`` and ``SAT_WDATA`` have no copy. The store takes them when a
``SAT_CMD`` command arrives, and they cannot change in that cycle.

Commands
^^^^^^^^

A command is a ``ctl_clk`` register that is high for one ``ctl_clk`` cycle:
``align`` (write of ``CONTROL`` with bit 8 set), the ``SAT_CMD`` write and
read (bits 0 and 1), the result pop (a read of ``RESULT_HI``) and the
``ERROR`` clear. The clear mask is the written data, which the register file
holds until the next write data is accepted. The core side keeps the
previous value of each command and acts in the first core cycle in which
the command is high and was low before, so each acts once. These edge
registers reset to 1 in core reset, so a command that starts while
``core_rst_n`` is in effect is dropped. A command register has no
asynchronous clear, for the reason given for the copy. A command raised at
the last ``ctl_clk`` edge before ``ctl_rst_n`` is asserted therefore still
acts, and no command is raised at a later edge until the reset has been
released.

Error flags
^^^^^^^^^^^

``ERROR`` is kept by the register file in ``core_clk``. Every source gives
events, and each event sets its bit at the end of the core cycle in which
it arrives:

.. list-table::
   :header-rows: 1

   * - bits
     - source
     - event
   * - 3:0
     - ``st_overflow`` of lane 0 to 3
     - a one-cycle pulse for each overflow of the lane's elastic buffer
   * - 7:4
     - ``st_underflow`` of lane 0 to 3
     - a one-cycle pulse for each pop that finds the buffer empty
   * - 8
     - ``queue_overflow``
     - a one-cycle pulse for each push dropped at a full queue
   * - 9
     - ``credit_overflow``
     - every cycle in which the handover's flag is high and no clear of
       bit 9 is given
   * - 10
     - ``record_dropped``
     - a one-cycle pulse for each detection that could not be handed over

A write of 1 to an ``ERROR`` bit raises the clear command, and the bit is
cleared at the end of the core cycle in which the core acts on it. An event
in that same cycle leaves the bit set, so no event is lost. The clear is
also given out as ``error_clear``, high for one core cycle with the bits
written with 1. The handover keeps its credit overflow flag until
``error_clear[9]``, and a credit overflow in the cycle of that clear keeps
the flag set. Bit 9 then reads 0 for one core cycle and is set again in the
next. Every bit can thus be set again by the next event of its source after
any clear.

Register file testbenches
^^^^^^^^^^^^^^^^^^^^^^^^^

``axi_regs_tb`` covers the transfers in each order, byte strobes, the
commands, both resets, the copy latency and the error flags: two events of
one source with a clear between, an event in the cycle of its clear for a
lane, the queue and the credit overflow (with the handover's flag modelled),
and ``irq`` from an error bit. It writes ``TIMESTAMP_START`` whole and by
byte, checks its copy through both resets, and checks that 0x07C after it
is unmapped.
From release 1.5 it also sweeps the arrival of a valid head from 0 to 10
core cycles after a ``RESULT_HI`` read and requires exactly one pop when the
read returned the upper half and none when it returned 0, with reads both
before and after the head. ``result_queue_tb`` checks that the head is valid
exactly three core cycles after a push into an empty queue and reads 0 before,
and ``search_scheduler_tb`` loses the lanes while dwells are outstanding and
checks that ``window_lost`` holds until ``snap_hold`` falls and that no
command is sent on the lost window. Each has a broken copy of the RTL that
it must fail on (``make unit-bench-cases``).

``config_copy_tb`` runs ``axi_regs`` behind two ``reset_sync`` as in the top,
with ``core_clk`` at 8.695 ns and ``ctl_clk`` edge-aligned at twice that. It
asserts ``ctl_rst_n`` at 279 instants 0.25 ns apart, from one core cycle
before to seven after the start of each of five copies: a write of
``WINDOW``, a write of ``IF_STEP``, a write of ``TIMESTAMP_START``, the
reload after a core reset and the reload after a ctl reset. With the reset still held, the copy must be the
whole old or the whole new configuration. A zero-delay simulation never
shows a register that samples a changing input, so the bench also compares
the copy just after each core edge between the two instants on either side
of that edge. A copy register that differs there samples the reset itself,
and each such register could take either value when the reset arrives at
that edge, so none is allowed. Copy logic that loads on both core edges of a
strobe from registers that the reset clears fails at one edge of each copy
(10, 16 and 16 bits for the writes, all 194 bits for the reloads).

Satellite store
~~~~~~~~~~~~~~~

The store has one port and three users. In each core cycle it serves at most
one request, in this fixed priority:

.. list-table::
   :header-rows: 1

   * - priority
     - user
     - access
     - words
   * - 1
     - aiding port
     - write ``{8'h00, data[55:0]}``
     - any
   * - 2
     - scheduler
     - read
     - words 0 to 2 of one satellite, one at a time
   * - 3
     - software (``SAT_CMD``)
     - write of ``SAT_WDATA``, read into ``SAT_RDATA``
     - any

A request is granted in the cycle in which the store drives it to
``u_satellite_ram``, and the RAM acts at the end of that cycle. A user that
loses waits with its request held and is served in a later cycle, so every
access sees every write granted before it and none granted after it. No read
and write ever reach the RAM in one cycle. The aiding port holds one message
and asks for one cycle in two at most, and the scheduler asks for three
words a satellite, so a software request is served within a few cycles.

Read data is captured in the register of ``sram_1p_256x64`` at the end of the
cycle after the grant, and is valid in the second cycle after the grant. The
store raises ``sched_read_done`` with ``sched_read_data`` in that cycle for
the scheduler, and loads ``SAT_RDATA`` in that cycle for software.

A ``SAT_CMD`` command takes ``SAT_ADDR`` and ``SAT_WDATA`` into the store and
sets ``SAT_CMD.busy``. A write clears ``busy`` when it is granted, and a read
when ``SAT_RDATA`` is loaded. With bits 0 and 1 written together, the write
is done first and the read returns the written word. A command that arrives
while ``busy`` is set is ignored. Core reset drops the request held and
clears ``SAT_RDATA``.

Aiding port
~~~~~~~~~~~

The message is taken from the ``aid_`` pins into a holding register, which
is the port register. ``aid_ready`` is a register that falls in the cycle
after a message is taken and rises again in the cycle after the store grants
its write. The aiding port has the first priority, so the write is granted in
the cycle after the message was taken and a message can move every second
cycle. ``aid_ready`` is cleared by ``core_rst_n`` and rises in the first
cycle after the reset is released.

Window planner
~~~~~~~~~~~~~~

The planner sizes the search window of a satellite from the time since it
was lost. It works sequentially with one 16-bit by 24-bit shift-and-add
multiplier. ``plan_done`` is high for one cycle, 51 core cycles after the
cycle in which ``plan_start`` is high. Every input (``code_base``,
``doppler_base``, ``jerk``, ``code_rate``, ``EPOCH_COUNT`` and the dropout
epoch) is taken in the cycle of ``plan_start``, so a plan never mixes
register values of different writes.
With the satellite's dropout epoch ``e0`` (word 1) and ``EPOCH_COUNT`` ``e``:

- the dropout ``d`` in ms is ``e - e0`` taken as a signed 32-bit number,
  limited to 0 to 4,095; a dropout epoch after ``EPOCH_COUNT`` gives 0;
- the Doppler half-width ``Wd`` in bins is
  ``min(255, doppler_base + ((jerk * d * d) >> 16))``;
- the code half-width ``Wc`` in samples is
  ``min(2046, code_base + ((code_rate * d) >> 8))``.

All products are exact (``jerk * d * d`` has 40 bits). ``jerk`` is thus in
units of 2^-16 bin per ms squared and ``code_rate`` in 2^-8 sample per ms.
The search covers offsets ``-Wc`` to ``+Wc`` samples and ``-Wd`` to ``+Wd``
bins around the prediction with

- ``nc = floor(Wc / HYPOTHESES) + 1`` code steps, which equals
  ``ceil((2 Wc + 1) / (2 HYPOTHESES))``;
- ``nd = floor(Wd / 8) + 1`` Doppler steps, which equals
  ``ceil((2 Wd + 1) / 16)``.

A satellite thus takes ``nc * nd`` dwells, from 1 to 128 x 32 at 16
hypotheses. The scheduler does not divide: it ends a loop when the next step
would start beyond the half-width (code step ``i`` is the last when
``HYPOTHESES * (i + 1) > Wc``, Doppler step ``j`` when ``8 (j + 1) > Wd``),
which gives the same counts.

Search scheduler
~~~~~~~~~~~~~~~~

While ``CONTROL.search_enable`` is set and ``aligned`` is high with at least
one lane active, the scheduler visits the satellites set in ``SCHED_MASK`` in
index order, one after the other, and starts again from satellite 0 after 15.
After core reset it starts from satellite 0. A satellite whose search stops
in step 1 is chosen again when the search resumes. One whose search stops
in a later step is skipped, and the scheduler goes on with the next
satellite of ``SCHED_MASK``.
``SCHED_MASK`` is sampled once for each choice of a satellite, in the cycle
in which the choice starts, and the scheduler then passes over the
satellites that the sampled value leaves out, one a cycle. A choice starts in
the first cycle after core reset, after the previous satellite's search has
ended or stopped, or after a choice has stopped, in which ``search_enable``
is set, ``aligned`` is high with a lane active and ``SCHED_MASK`` is not
zero. A value that reaches the core during a choice is read at the next
choice. A choice stops before it ends when ``search_enable`` falls or the
lanes stop being ready; it chooses no satellite, and the next choice starts
from the satellite at which the stopped one started. For each satellite ``s`` the
scheduler runs these steps:

1. Wait until the timestamp has crossed ``L`` word boundaries (``L`` =
   ``SNAP_LENGTH``, a word being 64 samples) since the last release of
   ``snap_hold``, since ``aligned`` rose, or since the last release of
   lanes, a rejoin's included (the release time accepted from
   ``deskew_control``). The window then starts three
   words after the word that was being packed at the release. A window
   frozen earlier would hold words written before the previous freeze, or
   the word of a release's mark, which the released lanes pack afresh.
   When the restart of the timestamp at an initial alignment changes its
   bit 6, the restart itself counts as a crossing and the window starts two
   words after the release word, which still holds no word from before the
   release.
2. Read words 0, 1 and 2 of ``s`` from the store.
3. Run the window planner with ``EPOCH_COUNT``, ``WINDOW`` and ``GROWTH`` as
   they are in the cycle in which it starts.
4. Freeze: ``E = (timestamp div 64) + 2`` (26 bits), ``snap_end = E mod
   1024``, ``snap_hold`` high, and ``SNAP_END = E``. ``L`` is sampled in
   the same cycle, and steps 5 and 6 use that value. Wait at least 8
   cycles, and until ``st_frozen`` is high for every lane in
   ``lane_active``. If lanes are released after the wait of step 1 and
   before the freeze, the scheduler does not freeze and returns to step 1.
   If they are released after the freeze and before ``st_frozen`` is high
   for every lane in ``lane_active``, it lowers ``snap_hold`` and returns
   to step 1 with the same satellite, since the released lanes would pack
   the rest of the window afresh from the mark.
5. Window start ``t_w = 8 * (E - L + 1)``, in decimated samples, modulo
   2^29 (the decimated timestamp is ``timestamp >> 3``). Centre code phase
   ``P_c = (P0 - t_w) mod 4092``. Here ``t_w mod 4092`` is found as
   ``4 * ((2 * (E - L + 1)) mod 1023)``, which needs no divider.
6. Send the dwells, Doppler step ``j`` from 0 to ``nd - 1`` outside and code
   step ``i`` from 0 to ``nc - 1`` inside, with

   - code phase ``(P_c - Wc + 2 * HYPOTHESES * i) mod 4092``;
   - Doppler step ``D0 + ((16 j + 8 - Wd) << 20)``, modulo 2^32;
   - PRN from word 2, and a tag that counts every command modulo 256 from
     0 after core reset.

   Each command waits until ``st_cmd_free`` is high for every active lane,
   and then takes four cycles (beats 0 to 3). In the cycle of beat 3 the
   scheduler raises ``ctx_valid`` with the dwell's context:
   ``ctx_sat = s``, ``ctx_prn``, ``ctx_code_phase``, ``ctx_doppler``,
   ``ctx_tag`` and ``ctx_window_start = t_w``. After beat 3 it ignores
   ``st_cmd_free`` for 8 cycles, which covers the lane's pin registers and
   its own, so it never sees the free flag of the slot just filled. With a
   command waiting at every dwell start, dwells run back to back.
7. When every dwell of ``s`` has been reported by a ``dwell_done`` pulse,
   lower ``snap_hold`` and go on to the next satellite.

The lanes that take part in the dwells of a window (``window_lanes``) are
those in ``lane_active`` at the freeze that have stayed in it since. A lane
that joins or returns while the window is frozen did not write it, and its
reports count as an inactive lane's until the next freeze.

The scheduler counts dwells issued less ``dwell_done`` pulses. Because a
command waits in the lane's pending slot while the previous dwell runs and
the one before it is still being reported, up to three contexts are
outstanding at the handover unit.

If ``search_enable`` falls, no further command is sent. The scheduler waits
for the dwells already sent to be reported, lowers ``snap_hold`` and stops.
It also stops before step 6 if ``aligned`` falls or no lane is active.

In step 6 the lanes can be lost while ``search_enable`` stays set: a
``CONTROL.align`` write, ``lane_enable`` cleared, or every lane dropped by
its watchdog. From release 1.5 the satellite's search then ends early. The
scheduler sends no further command, and a command is never sent while
``aligned`` is low. It waits for the dwells already sent, which the lanes
run and report whatever their alignment, lowers ``snap_hold`` and goes on
to the next satellite. That satellite starts at step 1 once the lanes are
aligned again, so its window holds only words written after the new
alignment.

The lanes can be aligned again before the last dwells of the ended
satellite are reported, and on a restarted timestamp such a report would
pass the handover's window check over the wrong interval. The scheduler
therefore sets ``window_lost`` when the lanes stop being ready (``aligned``
falls or no lane is active) while ``snap_hold`` is high, and clears it when
``snap_hold`` falls. While it is set,
``peak_select`` pushes each report's record with ``detected`` clear, its
lane, code phase, bin and power not defined, and hands nothing over.

In releases 1.0 to 1.4 the scheduler stays in step 6 in that case and, with
no lane active, sends a command every 13 cycles into slots that are still
full. The lanes drop those commands, the count of outstanding dwells never
returns to 0, and the scheduler keeps ``search_busy`` and ``snap_hold`` high
until a core reset.
``STATUS.search_busy`` is high from the choice of a satellite until the
scheduler is idle again, and software should change ``SNAP_LENGTH``,
``IF_STEP`` and ``QUANT`` only while it is low, because the lanes take them
at once.

``DWELL_COUNT`` counts ``dwell_done`` pulses and ``CYCLE_COUNT`` counts core
cycles with ``CONTROL.search_enable`` set. Both are 32-bit, wrap, and are
cleared only by core reset.

Lane configuration
^^^^^^^^^^^^^^^^^^

The scheduler drives the broadcast ``cfg_`` bus from registers. After core
reset it sends addresses 0 to 3 in order, and it sends an address again when
the copy of its register loads (0 and 1 for ``IF_STEP``, 2 for ``QUANT``, 3
for ``SNAP_LENGTH``). A release-time request from ``deskew_control``
(``release_cfg_valid`` with ``release_cfg_data``) always goes first: it is
on the bus as address 4 in the next cycle, and the scheduler's own writes
wait. ``release_cfg_ready`` is a register that is low in core reset and high
after it, so a request is never held back.

Result queue
~~~~~~~~~~~~

``peak_select`` pushes one record a dwell with ``rq_push``. A record is
written to ``u_result_ram`` in the cycle of its push, at the tail. The head
record is read into the register of ``sram_1p_64x64`` after a push into an
empty queue and after a pop that leaves records, in the first cycle in which
no push uses the RAM, and is valid two cycles later. ``RESULT_LO`` and
``RESULT_HI`` read 0 while no valid head is held. The head is valid within
three core cycles of the push or pop, or one more for each push in the
cycles between, and an AXI read that follows a pop or a count read reaches
the register file no sooner than four core cycles later.

``RESULT_COUNT`` is 0 to 64. ``queue_full`` is high at 64 and
``queue_nonempty`` above 0. A push to a full queue, without a pop in the same
cycle, is dropped and raises ``queue_overflow`` for one cycle, which sets
``ERROR.queue_overflow``. A pop of an empty queue does nothing.

SRAM wrappers
~~~~~~~~~~~~~

``sram_1p_256x64`` and ``sram_1p_64x64`` contain the kit macro as
``u_macro`` and a 64-bit register on its ``A_DOUT`` pins with no logic in
between. A read or write is requested by ``enable`` (with ``write``) in one
cycle and done by the macro at the end of that cycle. Read data is captured
at the end of the next cycle, so ``rdata`` is valid in the second cycle
after the request and holds until the next read. A write does not change
``rdata``. The delay input is tied to 1, the bit mask to all ones and the
BIST inputs to 0. Neither wrapper has a reset.
