Reset-domain crossing cases
===========================

RTL simulation has no metastability, so a run that only compares values
cannot show a reset-domain crossing fault. The cases of release 1.3 inject
it. ``scripts/rdc_inject.py`` turns the connection list of the release 1.2
netlists (``scripts/rdc_points.py``) into a monitor module, with the points
that stand left out by name. The monitor reports every change of a listed
source bit that does not fall on an edge of its own clock, which is the
assertion that a listed receiver's D input or enable changes only at its
source's clock edge. When a receiver's clock edge comes within 0.5 ns after
such a change, the receiver takes a random value in each bit, or a Gray
register its old or its new value whole. The window covers the setup and
hold window of ``sg13g2_sdfrbpq_1`` at the slow corner. Clock gates and
memories are watched through their sources and get no value. The same
monitor, in RTL names or in netlist names, serves the 1.2 RTL, the patched
RTL and the ECO's final netlists. Each case starts from a random state of
the design (the simulator's seeded random start; random cell states in a
netlist) and asserts every reset first.

The testbenches are ``eco/bench/rdc_top_tb.sv`` and ``eco/bench/rdc_lane_tb.sv``,
with their targets in ``eco/bench/bench.mk`` and ``eco/bench/lane.mk``.

Cases
-----

.. list-table::
   :header-rows: 1

   * - case
     - reset
     - swept over
     - checks
   * - top, write
     - ``ctl_rst_n`` alone
     - every core cycle from the acceptance of a write of each of the ten
       registers with a core copy (random old and new values) to the copy's
       load, and every core cycle of the reload after a release; the reset
       edge 0.05, 0.25 or 0.45 ns before a core edge (inside the window) or
       1.5, 4.35 or 7.5 ns before it
     - each copy is whole at every core edge, keeps one value from the
       register file's clear to the reload, and is reloaded with its reset
       value; the readies and ``irq`` are low from the fall
   * - top, command
     - ``ctl_rst_n`` alone
     - every core cycle of a read of each status and command register
       (RESULT_HI among them, with results in the queue) and of a write of
       each command
     - no command reaches the core after the clear, none acts twice or
       unasked, and RESULT_COUNT falls by exactly the pops whose data the
       master took
   * - top, core
     - ``core_rst_n`` alone
     - every core cycle of two ctl cycles, and every core cycle of the
       reload after a release
     - ``aid_ready``, ``ho_ready`` and ``ho_valid`` are low from the fall,
       the copies hold their reset values in reset, the register file keeps
       every value, and after the release the copies equal the register file
   * - lane, pointer step
     - ``lane_rst_n`` alone
     - 200 resets around lane edges at which the write pointer steps (15 to
       16 and 31 to 32 most often), in the cycle before the step, the cycle
       ending with it or the two after; two thirds inside the window, half
       with a core edge right after the step edge
     - every word that leaves the buffer equals the sample last written to
       its entry, frame bit included; words leave in stream order; no sample
       is written more than two lane edges into the reset; the lane runs
       again after each reset
   * - lane, stopped clock
     - ``lane_rst_n`` alone
     - a reset pulse inside a stop of the lane clock, and a reset asserted
       during a stop and held four running lane cycles
     - the pulse is not seen; the lane's registers do not change while the
       clock is stopped and the reset acts within two lane edges once it
       runs

The lane bench drives the lane's core side as ``deskew_control`` does, and
models the 13 synchronizers of the buffer's crossings: one whose input
changed inside the window resolves one cycle late half of the time.

Results
-------

Runs rdc-cases-1 and rdc-cases-2 (seed 1, two threads each):

.. list-table::
   :header-rows: 1

   * - design
     - top write / command / core
     - lane
   * - patched RTL
     - pass / pass / pass (481, 756 and 85 trials; no asynchronous change,
       no injection)
     - pass (200 trials, 13,077 words and 375 marks checked)
   * - ECO final netlists (rdc-cases-2, after the last ECO round)
     - pass / pass / pass
     - pass
   * - 1.2 RTL
     - fail / fail / fail
     - fail (pointer step 101 checks, stopped clock 6)

Lines of the 1.2 RTL runs:

.. code-block:: text

   reset-domain crossing u_axi_regs/axi_awready -> u_axi_regs/write_index[9] and 9 more changed at
       473.828 ns, off an edge of ctl_clk
   RESULT_COUNT 7 after the reset, expected 8 less 0 popped and taken
   result_pop reaches the core after the ctl reset took effect
   u_axi_regs/core_reload -> u_axi_regs/core_reload_seen and 1 more changed at 1047.698 ns, off an
       edge of core_clk
   FAIL rdc_lane_step: lane reset at 200 pointer steps, 135 inside the 0.5 ns window, 101 failed checks
   check rdc_lane_stopped: reset pulse inside the clock stop was seen after the clock restarted

On the 1.2 netlists, where the monitor injects only receivers whose D pin
changed, the write case fails on 83 trials, all copies that changed during
the ctl reset (``GROWTH copy changed from 0x0963815b to 0x7e1f1c0f during
the ctl reset``), and the command case on 46.

Bad inputs: six connection lists or tables stop the generator
(``tests/cases/rdc_inject``), and three patches of the patched RTL make
their case fail (``tests/cases/rdc_top``: a pop acted twice, a ready read
from the gated port, the register file cleared from the port at once). The
1.2 RTL and the 1.2 lane netlist are the bad inputs of the lane bench.

Weaknesses
----------

- In RTL there is no D net to watch, so the monitor injects every receiver
  of a source that changed, also where logic masks the change. The 1.2
  failures are therefore partly artifacts: on the lane all 100 bad words
  are at entries that the real circuit cannot cut, and the top's 260
  command failures of the write case include masked ones. The netlist runs
  show the real set at the top. For the lane, a narrower trial injection
  (the written entry, ``write_bin`` and ``write_gray`` only) showed the
  review's cut word in 2 to 8 of 200 trials, in seek and stop only; it is
  not part of the project.
- A Gray receiver's "new" value is the value that the RTL computed at the
  edge, which is the old one when the enable fell before it, so the lane's
  ``write_gray`` never steps to a new value over a cut word in these runs.
- A late ``copy_write`` whose fanout resolves differently is not modelled,
  so the 1.2 write case fails through the assertion and the hold check, not
  through a partly loaded copy.
- No injection happens in any passing run, since the patched design has no
  asynchronous change; injection is exercised by the 1.2 runs and one bad
  input.
- The window lies wholly before the edge; at a data slew of 0.52 ns the
  setup time reaches 0.509 ns. The monitor arms after the first resets, so
  power-up is not covered, and the reset synchronizers' own metastability
  is not modelled.
- The satellite memory's point is not in the 1.2 list, so no case injects
  it; it stands open.
