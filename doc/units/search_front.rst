Lane search front end
---------------------

The search front end turns a dwell command and the 1,024 snapshot words of a
dwell into the stream of partial sums that ``fft16`` transforms. It is four
units in a chain and the partial RAM:

- ``code_generator`` holds the pending command, steps its code replica to the
  commanded phase and starts each dwell.
- ``carrier_wipeoff`` rotates the eight samples of each word by the Doppler
  NCO.
- ``correlator_array`` correlates ``HYPOTHESES`` replicas at half-chip
  spacing, 32 cycles a segment, and drains the segment sums one a cycle.
- ``partial_buffer`` keeps one block in place in the two-port RAM and reads
  it out hypothesis by hypothesis.

Every number here holds for any ``HYPOTHESES`` (H below) from 8 to 24. The
arithmetic is that of the specification's lane data path sections, and the
units give exactly its integers.

Timing of a dwell
~~~~~~~~~~~~~~~~~

Cycle ``T0`` is the cycle in which ``dwell_start`` is high. Word ``c`` (0 to
1,023) of the dwell, segment ``g`` (0 to 31), block ``b = g div 16``,
segment ``s = g mod 16`` within the block, and N = 16H.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - ``T0``
     - ``dwell_start`` and the ``dwell_`` fields
   * - ``T0 + 2``
     - the wipe-off takes the new Doppler step
   * - ``T0 + 4 + c``
     - snapshot word ``c`` at the wipe-off input
   * - ``T0 + 4``
     - the pending command moves into the running generator
   * - ``T0 + 5``
     - ``st_cmd_free`` high again
   * - ``T0 + 5 + c``
     - wiped word ``c`` and code word ``c`` at the correlator input
   * - ``T0 + 6 + c``
     - word ``c`` is added into the accumulators
   * - ``T0 + 39 + 32g + h``
     - ``sum_valid`` for hypothesis ``h`` of segment ``g``, and its RAM write
   * - ``T0 + 519 + 512b + H + k``
     - RAM read of reader step ``k`` of block ``b``
   * - ``T0 + 521 + 512b + H + k``
     - ``pb_valid`` for step ``k`` of block ``b``

At 16 hypotheses block 0 leaves in cycles ``T0 + 537`` to ``T0 + 792`` and
block 1 in ``T0 + 1049`` to ``T0 + 1304``.

Dwell commands and code replica
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four beats arrive already registered by the lane's pin registers. Beats
are taken only while the slot is free, and beat 3 fills it. With beat 3 in
cycle ``t``, ``st_cmd_free`` is low from ``t + 1`` at the unit's output. It
stays low until ``T0 + 4`` of the dwell that uses the command, because the
running generator takes the command's state in that cycle.

The running generator produces two chips a cycle into a window of
``W = H/2 + 3`` chips. For word ``c`` the window holds chips
``2c - P div 4 - (H + 2) div 2`` to ``2c - P div 4 + 1``, modulo 1,023, so
the chips before the first sample (``n - 2h < 0``) are already there at
word 0. The correlator takes ``P mod 4`` with the window and places the chip
edges from it.

The pending generator starts from chip 0 or chip 1022, whose G1 and G2
states are the same for every PRN, and steps two chips a cycle until it
stands at chip ``E = (2 - P div 4) mod 1023`` with a full window behind it.
With ``F = E + (E mod 2)``, the number of stepping cycles is

- ``S = F / 2`` when ``F >= W``,
- ``S = F / 2 + 512`` when ``F < W`` and ``E`` is even,
- ``S = F / 2 + 511`` when ``F < W`` and ``E`` is odd.

``S`` is at most 519. An idle lane raises ``dwell_start`` in cycle
``t + S + 2``. A running lane starts the next dwell exactly 1,024 cycles after
the last one when beat 3 comes by ``T0 + 1022 - S``, that is by ``T0 + 503``
in the worst case. ``st_busy`` is high in the 1,024 cycles of each dwell
period, ``T0`` to ``T0 + 1023``.

Decisions on points the specification leaves open:

- The pending state is stepped two chips a cycle, not one. At one chip a
  cycle a phase near 1,022 chips, plus the window, takes up to 1,037 cycles
  and would miss the back-to-back start.
- Beats that arrive while the slot is full are ignored.
- Beat 1 and beat 3 must be at least two cycles apart, which four beats on
  consecutive cycles give.
- A PRN outside 1 to 32 selects no G2 taps, so its replica is G1 alone.
  Code phases 4,092 to 4,095 are outside the specification and give no
  defined replica.

Carrier wipe-off
~~~~~~~~~~~~~~~~

The Doppler step is registered at ``dwell_start`` and its multiples 3D, 5D
and 7D two cycles later. A word phase register starts at zero at ``T0 + 3``
and adds 8D each cycle. The phases of the eight samples of a word, word
phase plus ``jD``, are registered a cycle before the word arrives. The new
step is taken only at ``T0 + 2`` because the previous dwell computes the
phases of its last word in that cycle.

The rotation uses the quarter-turn symmetry of the table. The top two phase
bits swap I and Q and flip sign bits of the sign-magnitude sample, and only
the bottom two bits index the table. ``wipe_i`` and ``wipe_q`` hold sample
``j`` of the word at bits ``6j + 5`` to ``6j``, two's complement, -24 to 24.

The wipe-off follows the schedule that ``dwell_start`` sets and passes
``snap_word_valid`` through as ``wipe_valid``. It does not use
``snap_word_last``. The correlator asserts that ``wipe_valid`` equals
``code_valid``, which fails if the snapshot words are not exactly four cycles
after ``dwell_start``.

Correlation
~~~~~~~~~~~

Within one word the replica of hypothesis ``h`` changes only at chip edges.
These fall at sample ``P mod 4`` for even ``h`` and at ``(P + 2) mod 4`` for
odd ``h``, so each hypothesis sees three runs of samples (head, middle and
tail) under three consecutive chips. The first stage forms, for each family
and for I and Q, the four sums ``middle +- head +- tail``. Every hypothesis
then selects one of the four with its chips, negates it with its middle chip
and adds it into a 14-bit accumulator. This replaces the 8-input tree of each
hypothesis by one shared tree, a 4:1 select and one adder.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - registers
   * - sign patterns
     - ``T0 + 5 + c``
     - 16 sums of 9 bits, even and odd chip windows, valid, first, tag
   * - accumulate
     - ``T0 + 6 + c``
     - two 14-bit accumulators for each hypothesis
   * - shadow load
     - ``T0 + 38 + 32g``
     - two 14-bit shadow registers for each hypothesis

An accumulator restarts at the first word of each segment. The shadow bank
copies the accumulators in the cycle after a segment closes and shifts one
hypothesis a cycle to ``sum_i`` and ``sum_q``. Each segment has H cycles to
drain in its 32 cycles.

Partial buffer
~~~~~~~~~~~~~~

Step ``k = sH + h`` of block ``b`` (blocks counted since core reset) is
written to address ``k * H^b mod (N - 1)``, and step ``N - 1`` to address
``N - 1``. The stride register holds ``H^b mod (N - 1)``. It is multiplied
by H at the block's last write, with ``16H = 1 mod (N - 1)``, as
``stride div 16 + (stride mod 16) * H``, which never reaches ``N - 1``. Each
write and read address then moves by one add and one compare-subtract a
cycle.

The reader starts in the cycle after the block's last write. Its step
``k = 16h + s`` reads address ``k * H^(b+1) mod (N - 1)``, which is where
the writer put segment ``s`` of hypothesis ``h``, and it reads N steps on
consecutive cycles. The writer of block ``b + 1`` writes step ``k`` at the
address that the reader of block ``b`` reads at its own step ``k``. The
writer starts ``33 - H`` cycles after the last write and then writes H steps
every 32 cycles, so the reader is ahead by at least ``32 - H`` cycles. The
specification's condition of a start within 32 cycles of the last write is
therefore not enough above 16 hypotheses. The exact bound is ``32 - H``
cycles (8 at 24 hypotheses), and the reader meets it with one cycle.

``pb_hyp`` and ``pb_seg`` are the reader step's upper bits and its low four
bits. ``pb_block`` and ``pb_tag`` are those of the block's last write.

Two assertions guard the order: no read and write of one address in one
cycle, and no write of step ``k`` while the reader of the block before is
active and has not yet passed step ``k``.

Partial RAM
~~~~~~~~~~~

The unit exposes the RAM ports and ``u_partial_ram`` is placed at the lane
level. Port A of the macro writes and port B reads. The write and read
enables come from registers cleared by ``core_rst_n``, so the RAM takes no
transfer in reset. A read and a write of one address in one cycle are not
allowed, and the unit never makes one.

.. list-table::
   :header-rows: 1

   * - H
     - N
     - wrapper
     - address bits at the unit
   * - 8 to 15
     - 128 to 240
     - ``sram_2p_256x32``
     - 7 or 8, upper address bits tied to 0
   * - 16
     - 256
     - ``sram_2p_256x32``
     - 8
   * - 17 to 24
     - 272 to 384
     - ``sram_2p_512x32``
     - 9

A read requested in cycle ``t`` (``read`` high at the edge that ends ``t``)
is in ``rdata`` in cycle ``t + 2``. The capture register loads every cycle
from ``B_DOUT`` with nothing in between, so it keeps the last read word
while no read is made. ``pb_data`` is ``rdata`` itself. The write data are
the sign-extended 14-bit sums, I in bits 31:16 and Q in bits 15:0.

Ports
~~~~~

``code_generator``, with parameter ``HYPOTHESES``:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``cmd_valid``, ``cmd_beat``, ``cmd_data``
     - in
     - 1, 2, 16
     - registered command beats
   * - ``st_cmd_free``, ``st_busy``
     - out
     - 1
     - slot free, dwell period running
   * - ``dwell_start``
     - out
     - 1
     - one cycle at the start of a dwell
   * - ``dwell_prn``, ``dwell_code_phase``, ``dwell_doppler``, ``dwell_tag``
     - out
     - 6, 12, 32, 8
     - the dwell's command, valid with ``dwell_start``
   * - ``code_valid``, ``code_first``
     - out
     - 1
     - code word present, word 0 of a dwell
   * - ``code_chips``
     - out
     - H/2 + 3
     - chip window, bit 0 oldest, 1 for a chip value of -1
   * - ``code_sample_phase``, ``code_tag``
     - out
     - 2, 8
     - ``P mod 4`` and tag of the dwell in the window

``carrier_wipeoff``:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``dwell_start``, ``dwell_doppler``
     - in
     - 1, 32
     - from ``code_generator``
   * - ``snap_word_valid``, ``snap_word``
     - in
     - 1, 32
     - from ``snapshot``
   * - ``wipe_valid``, ``wipe_i``, ``wipe_q``
     - out
     - 1, 48, 48
     - eight wiped samples of 6 bits each

``correlator_array``, with parameter ``HYPOTHESES``, takes the wipe-off's
and the code generator's outputs of the same names and gives:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``sum_valid``
     - out
     - 1
     - one segment sum a cycle, H cycles a segment
   * - ``sum_i``, ``sum_q``
     - out
     - 14, 14
     - the sums, two's complement
   * - ``sum_hyp``, ``sum_seg``, ``sum_block``, ``sum_tag``
     - out
     - 5, 4, 1, 8
     - hypothesis, segment within the block, block within the dwell, tag

``partial_buffer``, with parameter ``HYPOTHESES``, takes the ``sum_`` stream
and gives ``ram_write``, ``ram_write_addr``, ``ram_wdata``, ``ram_read`` and
``ram_read_addr`` to the wrapper, takes ``ram_rdata`` from it, and drives the
``pb_`` stream of the specification.

Verification
~~~~~~~~~~~~

The unit testbench ``tests/unit/partial_buffer_tb.sv`` runs the four units
and the wrapper with the kit's functional SRAM model. It issues eight
commands with random samples, PRNs, phases and Doppler steps, together with
phases 0, 3, 5, 6, 4,090 and 4,091, a zero and a negative step, commands
held back by 0 to 14 cycles, and one command after the lane is idle. A
behavioural reference in the testbench forms every partial sum from the
specification's formulas, with its own C/A generator, which it first checks
against the first ten chips of all 32 PRNs in the GPS interface
specification, table 3-Ia. The testbench checks:

- every ``pb_`` item against the reference, with tag, block, hypothesis and
  segment order, and no gap inside a block,
- the start of each block at ``T0 + 521 + 512b + H``,
- back-to-back dwells exactly 1,024 cycles apart, and the idle start at
  ``t + S + 2``,
- the command fields at ``dwell_start`` and the slot freed at ``T0 + 5``,
- each RAM address read exactly once between two writes, and none left
  unread.

It is run with Verilator (``--binary --timing --assert``) and the file list
``tests/unit/partial_buffer_tb.f`` plus the kit's three two-port model files,
with ``FUNCTIONAL`` defined and ``-GHYPOTHESES=N -GSEED=N``.

.. list-table::
   :header-rows: 1

   * - run
     - H
     - result
   * - Verilator, seeds 1 to 5
     - 16, 8, 24
     - pass, 4,096, 2,048 and 6,144 sums a run
   * - Verilator, seeds 1 to 3
     - 12
     - pass, 3,072 sums a run
   * - Verilator, seeds 1 and 2
     - 9, 13, 20, 23
     - pass
   * - four-state simulator, seed 3
     - 16, 8
     - pass
   * - reference with a one-sample shift at hypothesis 5
     - 16
     - fails, 256 errors (every sum of hypothesis 5)
   * - reader started ten cycles late
     - 24
     - fails, 246 order assertions and 252 scoreboard errors
   * - block start and slot timing one cycle off
     - 16
     - 24 errors, every block and dwell

Trial synthesis of each unit alone at 8.695 ns, slow corner, with 1 ns of
input and output delay, gave the following estimates (cells include
registers):

.. list-table::
   :header-rows: 1

   * - unit
     - H = 8
     - H = 12
     - H = 16
     - H = 24
     - registers at 16
     - slack at 16
   * - ``code_generator``
     - 824
     - 839
     - 853
     - 881
     - 193
     - 4.43 ns
   * - ``carrier_wipeoff``
     - 2,293
     - 2,293
     - 2,293
     - 2,293
     - 296
     - 0.24 ns
   * - ``correlator_array``
     - 4,367
     - 5,730
     - 7,040
     - 9,948
     - 1,088
     - 0.04 ns
   * - ``partial_buffer``
     - 307
     - 360
     - 267
     - 382
     - 53
     - 4.65 ns

The wipe-off has no parameter. The front end is about 9,220 cells at 12
hypotheses and 10,450 at 16. Synthesis trades the spare time of the
correlator and the wipe-off for area, so their small slack is not a limit of
the logic. The figures rest on the synthesis estimate of
wires and are not a layout result.

Known limits
~~~~~~~~~~~~

- The order assertion in ``partial_buffer`` looks only at the reader that is
  running. A reader that had not started yet would be caught by the
  testbench's RAM scoreboard, not by the assertion.
- The wipe-off phases and the running generator keep stepping between
  dwells. Their results are unused there.
- Resets in mid-dwell are not covered by this testbench.
