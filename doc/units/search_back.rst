Transform, power and peak
-------------------------

These notes cover the back end of the lane search: ``fft16``,
``power_accumulator``, ``peak_detect`` and the power RAM wrappers
``sram_2p_256x16`` and ``sram_2p_512x16``. The arithmetic is the one in the
specification's sections "Transform" and "Power and peak". Here we record how
it is built, the timing seen at each interface, and the points that the
specification leaves open.

Transform
~~~~~~~~~

``fft16`` is a single-path delay-feedback pipeline in decimation in
frequency. It takes one partial sum a cycle and gives one bin a cycle, so a
hypothesis needs 16 cycles in and 16 out, and frames overlap in the pipeline.

- Stage 1 pairs ``x[n]`` with ``x[n + 8]`` through an 8-word delay line, and
  stage 2 pairs the results 4 apart, with ``-j`` on the second half of the
  differences. Together they form ``Y[n2][k1]`` exactly as defined.
- The twiddle stage multiplies by ``T[m mod 4]`` with ``m = n2 k1``. The
  products 49, 91, 118 and 128 times ``Re Y`` and ``Im Y`` are built by shift
  and add from ``3y`` and ``5y``, then selected and summed. This takes two
  register stages.
- Because ``T[m + 4] = -j T[m]`` holds exactly for the rounded table, the
  remaining quarter turns (``m`` of 4, 6 and 9) are applied in stage 3 as an
  operand swap and an add/subtract swap. No negator is needed.
- Stages 3 and 4 form the second radix-4 sum over ``n2`` with delay lines of
  2 and 1 words.

Every sum and product is exact, so the bins equal the specification's
integers. Bins of a hypothesis leave in bit-reversed order: output ``q``
(0 to 15) carries bin ``k = {q[0], q[1], q[2], q[3]}``, so bin 15 is always
the last one of a hypothesis.

The delay lines shift every cycle, valid or not. A gap between hypotheses
therefore only lets the previous frame drain, and the next frame can start
in any cycle. Each stage counts its own input items to find its position in
the frame, and ``{hyp, block, tag}`` is handed on through three registers
(input, twiddle input, output), each held for at least 16 cycles.

Widths
^^^^^^

The widths follow from the partial-sum bound of 6,144:

.. list-table::
   :header-rows: 1

   * - point
     - bound
     - signed bits
   * - input ``x``
     - 6,144
     - 14
   * - stage 1 output
     - 12,288
     - 15
   * - ``Y`` (stage 2 output)
     - 24,576
     - 16
   * - twiddle products ``A Re Y`` and so on
     - 128 x 24,576
     - 23
   * - ``Z``
     - 182 x 24,576
     - 24
   * - stage 3 output
     - 364 x 24,576
     - 25
   * - ``X`` (bins)
     - 15,826,944
     - 25

The last figure is the largest ``|Re X|`` or ``|Im X|`` over all inputs,
6,144 times the largest sum of ``|Re c| + |Im c|`` over the coefficients
``c`` of one bin. It is below 2^24, so ``bin_re`` and ``bin_im`` are 25 bits.
Stage 4 adds in 25 bits, which is exact because its results are bins. Only
bits 29:16 and 13:0 of ``pb_data`` are used. An assertion checks the bound
at the input and another that the segments of a hypothesis come on
consecutive cycles.

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``core_clk`` and its synchronized reset
   * - ``pb_valid``, ``pb_data``, ``pb_hyp``, ``pb_seg``, ``pb_block``,
       ``pb_tag``
     - in
     - 1, 32, 5, 4, 1, 8
     - partial sums, segments 0 to 15 of a hypothesis on consecutive cycles
   * - ``bin_valid``
     - out
     - 1
     - a bin in this cycle
   * - ``bin_re``, ``bin_im``
     - out
     - 25 each
     - the bin, signed
   * - ``bin_hyp``, ``bin_k``, ``bin_block``, ``bin_tag``
     - out
     - 5, 4, 1, 8
     - hypothesis, bin, block and tag of the bin

The first bin of a hypothesis appears 21 cycles after its segment 0, and the
last 21 cycles after its segment 15.

Power accumulation
~~~~~~~~~~~~~~~~~~

``power_accumulator`` forms ``|Re X| + |Im X|`` in the cycle after the bin
arrives, then shifts by ``mag_shift`` and saturates to 16 bits in the next.
A read and a write of one address in one cycle are not allowed in the RAM
wrappers, and the units never make one.
The result ``M`` is written to address ``16h + k`` for block 0. For block 1
the read of the same address leaves in the cycle the bin arrives, straight
from the ``fft16`` output registers, so the RAM data is in the wrapper's pin
register in the same cycle as ``M``. ``A = min(65535, M0 + M1)`` is then
formed without a register and passed to ``peak_detect``.

``mag_shift`` is sampled for each bin, so a change takes effect from the
next bin. The top changes the ``QUANT`` register only between dwells if the
two blocks of a dwell are to use one shift.

A bin is either a read (block 1) or a write (block 0), and the write happens
two cycles after the read stage. A read and a write therefore meet in one
cycle only when a block 1 follows its block 0 within two cycles, and they
then address hypothesis 0 and hypothesis ``HYPOTHESES - 1``, never the same
word. An assertion checks that one address is never read and written in one
cycle. Each address is written by block 0 long before block 1 reads it, and
block 0 of the next dwell writes it only after block 1 has read it, because
the stream keeps its order and the read comes first in the pipeline.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``mag_shift``
     - in
     - 4
     - ``QUANT.mag_shift`` from the lane configuration
   * - ``bin_*``
     - in
     -
     - the bin stream of ``fft16`` (``bin_tag`` is not used)
   * - ``ram_write``, ``ram_write_addr``, ``ram_wdata``
     - out
     - 1, A, 16
     - to the write side of the power RAM wrapper
   * - ``ram_read``, ``ram_read_addr``
     - out
     - 1, A
     - to the read side of the wrapper
   * - ``ram_rdata``
     - in
     - 16
     - the wrapper's ``rdata``
   * - ``cell_valid``, ``cell_power``, ``cell_hyp``, ``cell_k``,
       ``cell_last``
     - out
     - 1, 16, 5, 4, 1
     - ``A`` of one cell of block 1, not registered; ``cell_last`` marks bin
       15 of hypothesis ``HYPOTHESES - 1``

``A`` (the address width) is 8 up to 16 hypotheses and 9 above, where the
lane uses ``sram_2p_512x16``. ``cell_last`` relies on the transform's order
(bin 15 last) and on hypotheses arriving in ascending order, which the
partial buffer's read order gives.

Peak
~~~~

``peak_detect`` keeps the strongest cell of the dwell in its output
registers. It compares ``{A, ~h, ~k}`` with the same for the stored cell, so
at equal power the smaller ``16h + k`` wins whatever the order of arrival.
The first cell after a dwell's last cell (or after reset) is taken without a
compare. ``pk_valid`` is high for one cycle after the last cell, and
``pk_power``, ``pk_phase`` and ``pk_bin`` then hold until the first block-1
cell of the next dwell. They reset to zero.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``cell_*``
     - in
     -
     - from ``power_accumulator``
   * - ``pk_valid``
     - out
     - 1
     - one cycle per dwell
   * - ``pk_power``, ``pk_phase``, ``pk_bin``
     - out
     - 16, 5, 4
     - ``A``, ``h`` and ``k`` of the peak

Handover timing
^^^^^^^^^^^^^^^

Edges are counted from the clock edge at which the RAM takes the read of the
dwell's last cell.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - the power RAM takes the read (request driven from the ``fft16``
       output registers)
   * - 1
     - the data is captured in the wrapper's pin register, ``M`` in
       ``power_accumulator``
   * - 2
     - ``A`` added and compared, peak registers and ``pk_valid`` loaded
   * - 3
     - the lane's pin register

Assertions in ``power_accumulator`` (a cell is exactly two edges after its
read) and ``peak_detect`` (``pk_valid`` exactly one edge after the last
cell) hold this. The add and compare path is the longest of these units.
Counted from the bin stream, ``pk_valid`` is high three cycles after the
dwell's last bin and 24 cycles after its last partial sum.

RAM wrappers
~~~~~~~~~~~~

Port A of the macro writes and port B reads, both on ``core_clk``. The delay
inputs are tied to 1, the BIST inputs to 0 and the bit masks to all ones.
``rdata`` is a register on ``B_DOUT`` with no logic in front of it, loaded
every cycle, so it holds the word read at edge 0 from edge 1 until the edge
after the next read. The macro's clock-to-output at the slow corner is about
5.2 ns for the 256x16 and 6.5 ns for the 512x16. The wrapper has no reset,
and the units drive ``write`` and ``read`` from reset registers, so no
transfer reaches the macro during reset.

Verification
~~~~~~~~~~~~

The unit testbench ``search_back_tb`` connects the three units, the power RAM
wrapper and the PDK's behavioral macro model. It sends 12 dwells of
``HYPOTHESES`` hypotheses with random gaps and checks:

- every bin against a direct evaluation of the specification's definition,
  with the rounded cosines typed in from it, and that each bin of each
  hypothesis appears once;
- every magnitude written in block 0 and every ``A`` of block 1, with shifts
  from 0 (everything saturates) to 15;
- inputs chosen to reach ``|Re X| = 15,826,944``;
- the peak of each dwell, including a tie of saturated cells where the
  larger address arrives first, and a tie of equal cells in two
  hypotheses;
- ``pk_valid`` exactly two edges after the read of the last cell, once per
  dwell;
- a core reset in the middle of a dwell, after which that dwell gives no
  peak and the following dwells are correct.

It is run in Verilator with ``--binary --timing --assert`` and
``-DFUNCTIONAL`` for the macro models, at 8, 16 and 24 hypotheses, and in
the four-state simulator. Use ``--unroll-count 4`` in Verilator, or the
reference loops are unrolled into a very long compile.

Known limits
~~~~~~~~~~~~

- The units trust the stream order. A hypothesis with missing segments, or
  hypotheses out of order, gives wrong bins or a missed peak. The input
  assertions catch the first case.
- ``bin_tag`` is carried to the bin stream but nothing after the transform
  uses it, so synthesis removes its registers in the lane.
