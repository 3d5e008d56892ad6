Integration notes
=================

Kotka-Reacq is delivered as one hard block, ``reacq_top``, of 1338.72 x
3743.04 um in IHP SG13G2. It holds four copies of the hardened lane partition
``reacq_lane`` in a column along its west edge, lane 0 at the north, and the
top's own logic and two SRAMs in a strip along its north edge. The lane ports
enter on the west edge, AXI, aiding, clocks, resets and test on the north edge
beside the strip, and the handover to the tracking channels leaves on the
east edge. The block needs one supply pair, which it takes on TopMetal2.

These notes give what the chip must provide and what it can rely on. The
ports and registers are specified in the interface specification, and the
structure, clocks, resets and budgets in the specification. Where a figure
comes from a run, the table names the run as the run records do. The section
on speed grades gives what differs in the 140 MHz grade of release 2.0; the
rest describes release 1.5, whose layouts are those of 1.4 with a change of the
top's metal layers (see Errata). Release 2.1 keeps both grades' lanes and
lays each top out again with the repaired RTL, on the same outline, pins and
floorplan, release 2.2 lays them out once more with the scheduler's
sampling changed, and release 2.3 with a stopped choice of satellite
changed; where a table names a run of 1.5 or earlier, the README's tables
give the figures of the 2.3 tops. Release 1.1 gated the clocks, widened the TopMetal1
corridor over the lanes, kept every shape inside the block's outline and
added metal fill; release 1.2 draws the fill to the kit's filler rules and
judges the kit's density rules in the chip's context; release 1.3 changes the
resets by an ECO on the routed 1.2 layouts (see Resets). The layouts up to
the fill are those of release 1.1, so the figures of run release-1.1 stand
unless a table names a run of 1.2 or 1.3. A table that names a run of release 1.0
(lane-signoff-3, top-signoff-4, closure-checks) holds figures of that
release.

Speed grades
------------

The block comes in two grades with the same outline, pins, pin order,
layers, supplies and floorplan, so a chip takes either in the same place.
Release 1.5 is the 115 MHz grade and release 2.0 the 140 MHz grade, each
with its own hand-off package (version 1.5 or 2.0). Their LEF abstracts
differ only inside the outline (``make pin-compare``).

.. list-table::
   :header-rows: 1

   * - item
     - 1.5 (115 MHz)
     - 2.0 (140 MHz)
   * - ``core_clk`` / ``ctl_clk``
     - 8.695 / 17.39 ns
     - 7.142 / 14.284 ns
   * - lane clocks, ``scan_clk``
     - 30.547 ns, 40 ns
     - 30.547 ns, 40 ns
   * - port budgets (lane samples, AXI, aiding, handover, epoch)
     - 3.0 to 14.0, 7.8, 4.3, 3.5, 4.3 ns
     - the same in nanoseconds
   * - dwell, handover latency
     - 1,024 cycles (8.90 us), at most 14 cycles
     - 1,024 cycles (7.31 us), at most 14 cycles
   * - deskew window, seek limit
     - 72 core cycles, 7.0625 x ``FRAME_PERIOD``
     - 88 core cycles, 8.625 x ``FRAME_PERIOD``
   * - constraints
     - ``reacq_*.func.sdc`` of the 1.5 package
     - ``constraints/g140/``, in the 2.0 package
   * - power on the workload, whole block (sign-off, typical)
     - 90.58 mW (release-1.5); 90.92 mW with the 2.1 top
       (signoff-2.1r-top-15)
     - 108.19 mW (release-2.0); 108.29 mW with the 2.1 top
       (signoff-2.1r-top-g140)
   * - static IR drop, lane / top
     - 0.22% / 0.55%; 0.22% / 0.49% with the 2.1 top
     - 0.28% / 0.57%; 0.28% / 0.39% with the 2.1 top

Software sees the same registers in both grades. ``CYCLE_COUNT`` counts core
cycles, so it converts to time with the grade's period, and the deskew
window and seek limit are fixed in each grade's RTL with no register to
set. The ``ctl_clk`` ports keep their 7.8 ns budget, which at 14.284 ns
leaves the block 6.48 ns of each ctl period.

Every dwell takes 1,024 core cycles in both grades. Release 2.0 signed off
the grade's lane, and its top failed only the goal of at most 1,024 cycles a
dwell on the testbench's polled figure (1,027). With the testbench of
release 2.1, which times each dwell by its ``irq`` rise, both levels of both
grades pass sign-off with the release bars on the released layouts; the
release run of 2.1 is still to be made (see the README). The grade's Gray pointer bits are bounded to 5.714 ns into ``core_clk``
(0.8 of its period), and the reset and crossing bounds of 0.8 of a core
period likewise. The chip's tree delivers ``core_clk`` and ``ctl_clk``
edge-aligned as for 1.5.

Views
-----

The chip takes the hand-off package that ``make package`` writes
(``scripts/package.mk``, ``scripts/package.py``), one folder a level:
``build/package/reacq_lane`` and ``build/package/reacq_top``. ``make
signoff`` builds both levels, runs the sign-off command on each and the
project's own checks, and writes the package at its end. The package takes
its views from the final layouts in ``build/reacq_lane`` and
``build/reacq_top``, and its parasitics and power figures from the sign-off
runs in ``build/signoff``, so those runs must have been made on the same
layouts. ``VERSION`` and ``RUN`` name the release and the run in the
package.

.. list-table::
   :header-rows: 1

   * - view
     - lane (``reacq_lane/``)
     - block (``reacq_top/``)
   * - GDS, streamed from the finish stage's DEF, with metal fill
     - ``reacq_lane.gds``
     - ``reacq_top.gds``, with the lane's GDS in each of the four lanes
   * - LEF
     - ``reacq_lane.lef``
     - ``reacq_top.lef``
   * - Liberty, slow, typical and fast
     - ``reacq_lane_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``reacq_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - final netlist
     - ``reacq_lane.v``
     - ``reacq_top.v``
   * - SPEF of the sign-off run, at max, nominal and min RC
     - ``reacq_lane_slow_1p08V_125C.spef``, ``_typ_1p20V_25C.spef``,
       ``_fast_1p32V_m40C.spef``
     - ``reacq_top_slow_1p08V_125C.spef``, ``_typ_1p20V_25C.spef``,
       ``_fast_1p32V_m40C.spef``
   * - SDC, functional and shift
     - ``reacq_lane.func.sdc``, ``reacq_lane.shift.sdc``
     - ``reacq_top.func.sdc``, ``reacq_top.shift.sdc``, and for flat timing
       ``reacq_top.func.flat.sdc``, ``reacq_top.shift.flat.sdc``
   * - scan chains
     - ``reacq_lane.scan_chains.txt``
     - ``reacq_top.scan_chains.txt``
   * - power and IR summary
     - ``reacq_lane.power_ir.toml``
     - ``reacq_top.power_ir.toml``
   * - notes and file list
     - ``README.rst``, ``manifest.toml``
     - ``README.rst``, ``manifest.toml``

- Each Liberty view is written in a session of its own, at one corner, from
  the functional constraints without port drivers and with ``scan_en``
  free, so one view a corner holds both the functional and the scan arcs.
- The SPEF files are the sign-off run's own extraction at each corner. The
  kit's extraction rules are nominal, so the max and min RC files are the
  nominal extraction with the capacitance unit scaled to 1.12 and 0.88 pF
  (``*C_UNIT``). A tool that ignores that line reads nominal capacitance at
  every corner.
- The SDC files are those of the commit. Timing on the Liberty views reads
  the block's SDC of a mode alone. Timing with the lanes' netlists and
  parasitics under the block's reads the flat file of the mode after the
  block's, since the flat files name pins inside the lanes.
- The scan chain list gives every chain with its ports, its length and the
  functional clock of its flip-flops, traced in the final netlist from each
  clock pin through the tree and the clock multiplexers to a port. A chain
  whose flip-flops take more than one clock would be listed as mixed.
- ``power_ir.toml`` holds the sign-off verdict, the power on the workload
  with its parts and corner, and for each supply net the static IR drop,
  its limit, the worst point and the figures of the sign-off IR log
  (supply, worst and average drop, total power, largest current).
- ``README.rst`` states the commit and run, the sign-off verdict, whether
  the run was a release run, where each file comes from, and how the
  constraints and parasitics are read.
- ``manifest.toml`` holds the level, version, run, commit and whether the
  checkout was clean, the sign-off run's folder, the SHA-256 of its report,
  the command's version, verdict and release flag, the checks that it did
  not run and the inputs that have changed since, and for every other file
  its source, origin and SHA-256.

The script writes no folder when the sign-off report is missing, belongs to
another level or is partial, when a power or IR figure, the parasitics check,
a SPEF file or an IR log is missing or cannot be read, or when a file under
``build/`` or ``constraints/`` that the run read has changed since. An input
outside those folders that has changed, such as the testbench, is listed in
the README and the manifest and does not stop the package. ``make
package-cases`` shows it failing on the three bad reports in
``tests/cases/package``.

The final DEF of each level is not in the package. ``make handoff
top-handoff`` leaves it with the other views in ``build/reacq_lane/views``
and ``build/reacq_top/views``.

The block's views hide the paths inside the lanes. Those are timed flat by
the project's own check (``make check-flat-timing``), which reads
``constraints/reacq_top.func.flat.sdc`` and
``constraints/reacq_top.shift.flat.sdc`` after the block's SDC.

Pins
----

Every signal pin is on the west, north or east edge. West and east pins are
on Metal3, north pins on Metal4. The table below is generated by
``make pin-table`` (``scripts/pin_table.py``) from the block's LEF and its
functional constraints, and fails on a pin that has no clock or budget. A bus
takes one row, with the span of its bits along the edge. North pins of
different buses are interleaved, so the LEF gives each bit's place.

The budget is the input or output delay of the functional SDC, minimum to
maximum, in ns. A clock marked *mean* counts from the clock's mean arrival at
the block's own registers, so the chip times the port against the block's
clock insertion (see Clocks below). A clock marked *port* counts from the
clock edge at the block's port, which is how the front-ends launch their
samples on the forwarded lane clock. An asynchronous pin is bounded inside
the block to one period of its domain and has no hold check. Every input is
timed with an ``sg13g2_buf_4`` driver and every output with 15 fF.

.. include:: pins.rst

The chip's drivers must keep the block's ports within these limits, and
``scan_clk`` within 0.50 ns in shift mode. The specification's section on
transition limits gives the reasons.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - relation
   * - ``core_clk``
     - chip clock unit
     - 8.695 ns (115 MHz)
     - master of ``ctl_clk``
   * - ``ctl_clk``
     - chip clock unit, ``core_clk`` divided by 2
     - 17.39 ns
     - rising edges aligned with every second ``core_clk`` edge at the ports
   * - ``lane0_clk`` to ``lane3_clk``
     - forwarded by each front-end with its samples
     - 30.547 ns (32.736 MHz)
     - asynchronous to ``core_clk`` and to each other
   * - ``scan_clk``
     - tester
     - 40 ns (25 MHz)
     - shift mode only

The block's SDC declares ``ctl_clk`` at its own port as generated from the
``core_clk`` port, divided by 2, and times the paths between the two as
synchronous. The chip must deliver the two edge-aligned at the block's ports.
Any offset between them comes out of the slack of the paths between the
domains, which is at least the block's worst slack (+1.747 ns setup at the
slow corner, +0.128 ns hold at the fast corner, top-signoff-1.1). The
setup uncertainty is 3% of each period and the hold uncertainty 50 ps, which
must cover the chip's jitter. The lane clocks meet ``core_clk`` only in the
elastic buffers, so the chip needs no relation between them.

Port budgets count from the mean arrival of the clock at the block's own
registers, given in the first table below. The chip's clock tree should
balance the ``core_clk`` and ``ctl_clk`` pins so that this mean meets the
chip's registers. The lane clocks need no balancing, since the sample window
counts from the edge at the port.

The Liberty views carry a different figure. Their ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs give the earliest and the latest nominal arrival
over every sink of the clock, the lanes' sinks included, from the pin with no
driver, indexed by the input transition at the pin. A tree builder that reads
these arcs balances the pin against the latest arrival. The block's registers
are then clocked early by the difference between that figure and the mean,
which comes out of the setup margin of the block's inputs and the hold margin
of its outputs. On the release 1.0 layout, with the lanes' views corrected and
at zero transition, the difference was 0.063 ns at the slow corner, 0.015 ns
at typical and -0.004 ns at fast (views-latency). On the release 1.1 layout
the views' latest arrival lies 0.042, 0.026 and 0.032 ns after the mean
(tables below). We therefore ask the chip to balance against the mean, or to
subtract the difference.

The figures of the project's flat clock check (last table below) differ from
the views for two reasons, measured on the release 1.0 layout. They count from the ``sg13g2_buf_4`` driver that
the constraints put on each port, which adds 0.025 ns at the slow corner and
0.008 ns at the fast corner. They also come from the clock check's own
extraction, which gives the clock wires more resistance than the extraction in
the package's SPEF and adds 0.08 to 0.10 ns. On the package's parasitics with
an ideal source, the flat tree and the views agreed within 0.002 ns at every
corner (views-latency). That comparison was not repeated on the release 1.1
layout.

.. list-table:: Mean clock arrival at the block's own registers, ns (release 1.1 layout, ``make clock-mean``)
   :header-rows: 1

   * - clock, mode
     - slow
     - typical
     - fast
   * - ``core_clk``, functional
     - 2.047
     - 1.249
     - 0.803
   * - ``ctl_clk``, functional
     - 2.132
     - 1.319
     - 0.885
   * - ``scan_clk``, shift
     - 2.348
     - 1.428
     - 0.917

.. list-table:: Clock tree path in the Liberty views, rising edge at zero input transition, min / max, ns (release-1.1)
   :header-rows: 1

   * - clock pin
     - slow
     - typical
     - fast
   * - ``core_clk``
     - 1.762 / 2.089
     - 1.080 / 1.275
     - 0.700 / 0.835
   * - ``ctl_clk``
     - 2.097 / 2.135
     - 1.296 / 1.320
     - 0.869 / 0.885
   * - ``lane0_clk`` to ``lane3_clk``
     - 0.587 to 0.605 / 0.608 to 0.626
     - 0.368 to 0.378 / 0.384 to 0.394
     - 0.245 to 0.251 / 0.260 to 0.266

The project's flat clock check takes every sink, the lanes' registers and
SRAMs and the clock gates included, with each lane's netlist and parasitics
under the block's, from the port driver and on its own extraction. It runs
at the slow and the fast corner only.

.. list-table:: Flat clock trees, nominal arrivals from the port, ns (release-1.1)
   :header-rows: 1

   * - figure
     - slow
     - fast
     - limit
   * - ``core_clk``, all 14,677 sinks
     - 1.883 to 2.199, skew 0.317
     - 0.805 to 0.951, skew 0.145
     - 5.1 insertion, 0.8 skew
   * - ``core_clk`` at the block's own 2,701 sinks
     - 2.026 to 2.199
     - 0.838 to 0.916
     -
   * - ``core_clk`` at the four lane pins
     - 1.253 to 1.297
     - 0.514 to 0.550
     - 2.6, matched within 0.2
   * - ``ctl_clk``, 388 sinks
     - 2.151 to 2.193, spread with ``core_clk`` 0.317
     - 0.919 to 0.934, spread with ``core_clk`` 0.145
     - 5.1 insertion, 0.8 with ``core_clk``
   * - lane clocks, 199 sinks each
     - 0.616 to 0.670, skew 0.036
     - 0.258 to 0.296, skew 0.032
     - 2.7 insertion, 0.5 skew

Resets
------

Each clock domain has its own active-low reset port. Inside the block each
port is sampled by a two-stage synchronizer of its own domain, which both
asserts and releases the domain's clear at edges of its clock, so the chip
may drive the ports from any clock or none. The clocks must run while a
reset is asserted: the lengths below count edges of a running clock, and a
reset pulse that begins and ends while a lane's clock is stopped is not seen
by that lane.

.. list-table::
   :header-rows: 1

   * - port
     - clears
     - minimum length
   * - ``core_rst_n``
     - All core logic of the top and the lanes, two to three core cycles
       after the port falls, and each lane's write side in its lane clock
       within three lane cycles after that. ``ho_ready``, ``ho_valid`` and
       ``aid_ready`` are low from the fall of the port, and the satellite store's memory
       takes no write from then on. The registers of ``ctl_clk`` keep their
       values.
     - 4 lane clock cycles (123 ns)
   * - ``ctl_rst_n``
     - The register file, back to its reset values, two to three ctl cycles
       after the port falls. The core keeps the configuration it had,
       ignores commands from the register file and takes the reset values at
       the release. The AXI ready outputs and ``irq`` are low from the fall
       of the port.
     - 3 ctl clock cycles (52.17 ns)
   * - ``laneN_rst_n``
     - Lane N's capture registers and write side, two to three lane cycles
       after the port falls. The core side of its elastic buffer is cleared
       in ``core_clk``, and the lane rejoins the others at its next frame
       mark.
     - 4 lane clock cycles (123 ns)

A transfer that a reset meets completes whole or is dropped whole. One
whose beats were all taken before ``ctl_rst_n`` fell completes before the
register file is cleared: a write reaches the core, a command acts, and a
RESULT_HI read pops its result and presents the data, which a master still
running takes and a master in reset loses. The master must hold its valids
low while ``ctl_rst_n`` is low, as AXI requires; a beat offered anyway in
the first two ctl cycles may still be taken, and its transfer completes or
is dropped with its strobe, command and response. An aiding message handed
over in the core cycle before ``core_rst_n`` falls is not written, and one
handed over a cycle earlier is. ``ho_valid`` is low from the fall of
``core_rst_n``, so no record leaves the block in a core reset or at power-up
before the reset has acted, and the credit count is zero after the reset as
before.

No order of release is required. Each reset acts on its own domain alone,
the logic of other domains that samples it is cleared synchronously from a
synchronized copy, and no port accepts a transfer while the logic behind it
is in reset. The top testbench applies every reset at its minimum length,
alone in mid-traffic and all together, and the reset-domain cases of release
1.3 assert each reset at every cycle of a transfer with metastability
injected. At power-up we expect all resets asserted together with the
clocks running, then software configures the block over AXI and the
tracking side returns its credits once ``ho_ready`` is high. The register
file keeps its values through a core reset and loads them into the core
again after the release. The effect of each reset alone is given in the
specification's section on resets.

Before release 1.3 each reset was asserted at once and released through its
synchronizer. Release 1.3 also synchronizes the assertion, so that no reset
changes a register between two edges of its clock. The one point where a
reset still acts at once on state is the satellite store's memory, whose
enables ``core_rst_n`` cuts at once so that an aiding write in the cycle of
the fall is lost as the specification requires. A core reset that falls
within the memory's setup window of a writing edge can leave undefined the
word being written, whether an aiding message or a software write command
writes it. Software must therefore write again every satellite-store word
that it or an aiding message wrote in the cycles before a core reset. This
point is listed open.

In test mode (``test_mode`` high) the synchronizers are bypassed and each
reset port reaches its flip-flops directly. The tester must hold every reset
port high while it shifts, since a low reset clears the chains. With
``test_mode`` high, the AXI ready outputs, ``aid_ready`` and ``ho_ready`` rise
at the first ``scan_clk`` edge after their reset port rises and fall at once
with it.

Handover
--------

The block hands each detection to the tracking channels as one 128-bit
record on ``ho_data``, valid in the one ``core_clk`` cycle in which
``ho_valid`` is high. There is no ready signal. The tracking side instead
grants one credit for each free entry of its receive queue, and the block
sends a record only against a credit, so that queue never overflows. The
record's fields are listed in the interface specification's section on the
handover record.

- After core reset the credit count is 0 and ``ho_ready`` is low.
  ``ho_ready`` rises at the third ``core_clk`` edge after ``core_rst_n``
  rises, behind the two synchronizer stages. The tracking side then returns one ``ho_credit`` pulse, one cycle
  long, for each free entry, and one more for each entry that it frees
  later.
- A credit pulse while ``ho_ready`` is low is not counted. A pulse at the
  port in cycle c is in the credit count (``STATUS.ho_credits``) from cycle
  c + 2. A credit in the cycle in which a record leaves keeps the count
  unchanged. Credits past 15 are dropped and set ``ERROR.credit_overflow``.
- A record waits in a queue of two entries while no credit is counted. A
  credit pulse in cycle c then lets the oldest record out in cycle c + 3. A
  detection that finds both entries taken is dropped and sets
  ``ERROR.record_dropped``.
- ``trk_epoch`` is a one-cycle strobe at each 1 ms tracking epoch, at least
  three cycles apart. ``EPOCH_COUNT`` counts them from 0 after core reset,
  and in cycle c it holds the strobes at the port up to cycle c - 2.
- A record at the port in cycle R holds at epoch ``EPOCH_COUNT(R) + 1``
  (modulo 2^16), which it carries as its target epoch, with the code phase
  and the carrier NCO phase at that epoch. A strobe at the port in cycle
  R - 1 or R is not in the record, so the tracking side advances such a
  record by one epoch itself: target plus one, carrier phase plus the
  step times 4,092, the code phase unchanged.
- A detection is dropped while the epoch time is not valid, which is after
  core reset or a new initial alignment until the next strobe. It is also
  dropped when its snapshot window starts 65,536 decimated samples or more
  before the epoch that it first aims at.

With a credit counted and the queue empty, a detection reaches the port 11
core cycles after the lane's last power RAM read, against the
specification's 14 (``make sim-handover``, release-1.1).

The examples below were printed by ``make handover-trace``, which runs
``tests/handover/handover_trace_tb.sv`` on the RTL at seed 1 with one
satellite, one dwell and a threshold of 0. Signals are sampled in the middle
of each ``core_clk`` cycle. The first table starts in the cycle in which the
reset ports rise, and the tracking side returns two credits.

.. list-table:: Credits after core reset (make handover-trace)
   :header-rows: 1

   * - cycle
     - ``core_rst_n``
     - ``ho_ready``
     - ``ho_credit``
     - credit count
   * - 0
     - rises
     - 0
     - 0
     - 0
   * - 1, 2
     - 1
     - 0
     - 0
     - 0
   * - 3, 4
     - 1
     - 1
     - 0
     - 0
   * - 5
     - 1
     - 1
     - 1
     - 0
   * - 6
     - 1
     - 1
     - 0
     - 0
   * - 7
     - 1
     - 1
     - 0
     - 1
   * - 8
     - 1
     - 1
     - 1
     - 1
   * - 9
     - 1
     - 1
     - 0
     - 1
   * - 10
     - 1
     - 1
     - 0
     - 2

In the second table cycle 0 is the lane's power RAM read of the dwell's last
cell. Two credits are in hand and the tracking side strobes ``trk_epoch`` in
cycle 5, while the detection is in the pipeline, so the record already
counts that epoch. ``ho_credit`` stays low.

.. list-table:: A record with a credit in hand (make handover-trace)
   :header-rows: 1

   * - cycle
     - ``trk_epoch``
     - ``ho_valid``
     - credit count
     - ``EPOCH_COUNT``
     - record
   * - 0 to 4
     - 0
     - 0
     - 2
     - 4
     -
   * - 5
     - 1
     - 0
     - 2
     - 4
     -
   * - 6
     - 0
     - 0
     - 2
     - 4
     -
   * - 7 to 10
     - 0
     - 0
     - 2
     - 5
     -
   * - 11
     - 0
     - 1
     - 1
     - 5
     - satellite 0, PRN 1, lane 3, target epoch 6, code phase 3,995, carrier
       phase 0x2A691367, step 0x00212345, power 34,848, tag 0
   * - 12
     - 0
     - 0
     - 1
     - 5
     -

In the same run with ``+late_credit`` the tracking side returns no credit
after reset. The record waits in the queue, a second strobe in cycle 13
advances it there, and a single credit in cycle 16 lets it out in cycle 19.
Its carrier phase is one step times 4,092 (0x11AFC2EC) ahead of the first
run's.

.. list-table:: A record that waits for its credit (make handover-trace, +late_credit)
   :header-rows: 1

   * - cycle
     - ``trk_epoch``
     - ``ho_credit``
     - ``ho_valid``
     - credit count
     - ``EPOCH_COUNT``
     - record
   * - 0 to 4
     - 0
     - 0
     - 0
     - 0
     - 4
     -
   * - 5
     - 1
     - 0
     - 0
     - 0
     - 4
     -
   * - 6
     - 0
     - 0
     - 0
     - 0
     - 4
     -
   * - 7 to 12
     - 0
     - 0
     - 0
     - 0
     - 5
     -
   * - 13
     - 1
     - 0
     - 0
     - 0
     - 5
     -
   * - 14
     - 0
     - 0
     - 0
     - 0
     - 5
     -
   * - 15
     - 0
     - 0
     - 0
     - 0
     - 6
     -
   * - 16
     - 0
     - 1
     - 0
     - 0
     - 6
     -
   * - 17
     - 0
     - 0
     - 0
     - 0
     - 6
     -
   * - 18
     - 0
     - 0
     - 0
     - 1
     - 6
     -
   * - 19
     - 0
     - 0
     - 1
     - 0
     - 6
     - satellite 0, PRN 1, lane 3, target epoch 7, code phase 3,995, carrier
       phase 0x3C18D653, step 0x00212345, power 34,848, tag 0
   * - 20
     - 0
     - 0
     - 0
     - 0
     - 6
     -

Aiding and registers
--------------------

The navigation processor writes satellite predictions through the aiding
port, 64-bit valid/ready on ``core_clk``. A message moves when ``aid_valid``
and ``aid_ready`` are both high at a rising edge, and one can move every
second cycle. Bits 63:60 name the satellite, 59:56 the word and 55:0 the
data, which is written into that word of the satellite store with bits 63:56
zero. ``aid_ready`` is low in core reset. The words that the engine reads
and the order where an aiding write meets a scheduler or software access are
in the interface specification (sections on the satellite store and on the
order where requests meet).

The register file is an AXI4-Lite slave on ``ctl_clk`` with 32-bit
registers at 12-bit byte addresses. It takes one transaction of each kind at
a time and answers an address that names no register with SLVERR.
``irq`` is high while ``CONTROL.irq_enable`` is set and the result queue
holds a record or an ``ERROR`` bit is set. The fields and reset values are in
the interface specification's section on registers.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - purpose
   * - 0x000
     - ``ID``
     - RO
     - block identifier, 0x4B524131
   * - 0x004
     - ``CONTROL``
     - RW
     - search and interrupt enables, lane enables, alignment restart
   * - 0x008
     - ``STATUS``
     - RO
     - active, dead and markless lanes, alignment, queue, search, credits
   * - 0x00C
     - ``ERROR``
     - RW1C
     - overflow and underflow per lane, queue and credit overflow, dropped
       records
   * - 0x010
     - ``IF_STEP``
     - RW
     - IF NCO step per input sample
   * - 0x014
     - ``QUANT``
     - RW
     - requantization threshold and magnitude shift
   * - 0x018
     - ``SNAP_LENGTH``
     - RW
     - snapshot window in words
   * - 0x01C
     - ``THRESHOLD``
     - RW
     - detection threshold on peak power
   * - 0x020
     - ``FRAME_PERIOD``
     - RW
     - samples per frame, for the missing-mark watchdog
   * - 0x024
     - ``WINDOW``
     - RW
     - base widths of the search window
   * - 0x028
     - ``GROWTH``
     - RW
     - window growth with dropout (jerk, code rate)
   * - 0x02C
     - ``SCHED_MASK``
     - RW
     - satellites to search
   * - 0x030
     - ``DWELL_COUNT``
     - RO
     - dwells completed
   * - 0x034
     - ``CYCLE_COUNT``
     - RO
     - core cycles while searching
   * - 0x038
     - ``EPOCH_COUNT``
     - RO
     - ``trk_epoch`` strobes since core reset
   * - 0x03C
     - ``TIMESTAMP``
     - RO
     - block-wide sample timestamp
   * - 0x040
     - ``SAT_ADDR``
     - RW
     - satellite store address for software access
   * - 0x044, 0x048
     - ``SAT_WDATA_LO``, ``_HI``
     - RW
     - word to write into the store
   * - 0x04C
     - ``SAT_CMD``
     - RW
     - store write and read commands, busy flag
   * - 0x050, 0x054
     - ``SAT_RDATA_LO``, ``_HI``
     - RO
     - word read from the store
   * - 0x060
     - ``RESULT_COUNT``
     - RO
     - records in the result queue
   * - 0x064, 0x068
     - ``RESULT_LO``, ``RESULT_HI``
     - RO
     - oldest result record, removed by the read of ``RESULT_HI``
   * - 0x070
     - ``HO_COUNT``
     - RO
     - handover records sent
   * - 0x074
     - ``SNAP_END``
     - RO
     - last word of the frozen snapshot window
   * - 0x078
     - ``TIMESTAMP_START``
     - RW
     - timestamp of the marks at the next initial alignment

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are 94
horizontal TopMetal2 straps, 4 um wide, that run across the block from
x 0.48 to 1,338.24 um (the supply straps table under Pins). Each VDD strap
lies 8 um above its VSS strap, and the pairs repeat every 78.245 um, the
lane pitch divided by ten, so one pair runs along the middle of every
channel between the lanes. The grid script derives that pitch from the
placed lanes, and the final DEF holds exactly these 47 straps a net.

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - supply pins
   * - block
     - Metal1 rails, TopMetal1 pairs (2.2 um at a 75.6 um pitch) over the
       strip, the west margin and the channels outside the corridor,
       TopMetal2 pairs across the block, and Metal5 straps over the two
       SRAMs
     - TopMetal2 straps
   * - lane
     - Metal1 rails, Metal4 straps (1.8 um at 30 um), Metal5 straps (4.4 um
       at 30.24 um) and TopMetal1 straps (6 um, three pairs on each side of
       the corridor)
     - TopMetal1 straps, joined to the block's TopMetal2 by vias where they
       cross

TopMetal2 is the kit's top metal and the block obstructs it, so the chip joins
the block only in the plane of the straps. Each strap ends 0.48 um inside the
west and east edges, where the block's core ends. The chip's own TopMetal2
straps continue them at the same height and width, from the west, the east or
both, and must reach 0.48 um over the outline onto the pin. A chip strap wider
than 5 um beside one of the block's must keep 5 um from it over a common run
of more than 50 um (the kit's TM2.bR).

The specification's static IR drop of 3% a rail is shared between the
levels, since their drops add. A lane may drop 2.0% and the block's own grid
1.0%. Sign-off analyses each level with ideal supplies on all its own supply
pins.

.. list-table:: Static IR drop, workload activity, worst of VDD and VSS
   :header-rows: 1

   * - level
     - limit
     - sign-off figure
     - run
   * - lane, from its TopMetal1 straps
     - 2.0%
     - 0.22%
     - lane-signoff-1.1
   * - block, from its TopMetal2 straps
     - 1.0%
     - 0.39%
     - top-signoff-1.1
   * - both levels added
     - 3.0%
     - 0.61%
     -

The block's figure takes every strap at the supply along its whole length.
A strap fed from the chip at both ends adds a drop of its own. We estimate it
from the kit's TopMetal2 sheet resistance (0.0145 ohm a square, 4.85 ohm
along one strap) and the workload figure of 90.5 mW (top-signoff-1.1) at
1.2 V, spread evenly over 47 straps: about 0.9 mV (0.08%) at the middle of
a strap fed at both ends, and about 3.9 mV (0.3%) at the far end of one fed
from one side only. This and
the chip's own grid up to the strap ends belong to the chip's share.

Spare cells and decoupling
--------------------------

From release 1.4 both levels carry groups of sixteen spare cells and decap
cells in places that were fill in release 1.3. A later change of the logic
can then be made in the metal layers alone: every layer below Metal1 (wells,
Activ, GatPoly, implants, thick oxide, Cont and their fill) stays as it is
in 1.4, and ``make base-layers`` shows it by comparing two GDS of a level.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare cells
     - share of own cells
     - decaps (decap_8 / decap_4)
     - decoupling, typ
   * - ``reacq_lane`` (each of four)
     - 30
     - 480
     - 2.40%
     - 11,613 / 2,425
     - 0.456 nF
   * - ``reacq_top``
     - 38
     - 608
     - 3.07%
     - 24,921 / 3,772
     - 0.952 nF

Each group holds a tie-low cell, two flip-flops with clear
(``sg13g2_dfrbpq_1``), two multiplexers, an AND-OR and an OR-AND gate, two
NAND, two NOR and two inverters, an XOR, a buffer for a net of up to 200 um
(``sg13g2_buf_4``) and a clock buffer (``sg13g2_buf_8``). Instances are
named ``spare_gNN_<role>``; the package's ``<level>.spares.tsv`` lists each
one with its master, place, group and clock net. Every input, clock and
clear pins included, is held by the group's own tie net
``spare_gNN_tie_low``, so each output is a constant and each flip-flop is
held in reset; outputs are open. Every standard cell of a lane lies within
150 um of a group. At the top the groups lie in the north strip and the west
margin, and the channel cells (crossing-net repeaters, the core clock's pin
buffers and channel branch, antenna diodes) are left out of that reach.

A metal-only change uses a spare like this:

- take the inputs that it needs off the tie net and onto the signals, and
  connect its output; the rest of the group stays tied,
- clock a spare flip-flop from the leaf net that the specification lists for
  its group and domain (at most eight sinks with it), or where that net is
  far or none is listed, through the group's clock buffer with one sink of
  the nearest leaf, and connect its clear to the domain's reset net,
- route only the changed nets, and run ``make base-layers`` against 1.4,
  which must find no difference at all.

The decaps fill the places that the spares leave where no Metal1 or Via1
wiring passes within spacing; in places with wiring over them decaps short
the wiring (``runs/spares.rst``). Together the five partitions add 2.77 nF
at the typical corner against a switched capacitance of 0.55 nF a core
cycle, and the decaps leak 62 uW at typical and 229 uW at the fast corner.

Errata
------

Releases 1.0 to 1.4 have two faults in the top's control logic. Release 1.5
fixes both, and software written for the earlier releases works unchanged
on 1.5.

.. list-table::
   :header-rows: 1

   * - fault (releases 1.0 to 1.4)
     - trigger
     - effect
     - workaround
   * - scheduler with no lane active
     - ``CONTROL.align`` written, ``CONTROL.lane_enable`` cleared, or every
       lane lost, while the scheduler sends the dwells of a satellite
     - commands go every 13 cycles into lane slots that are still full, and
       the scheduler waits for their reports for good: ``search_busy`` and
       ``snap_hold`` stay high, no search runs and no snapshot refills until
       a core reset
     - clear ``CONTROL.search_enable`` and wait for ``STATUS.search_busy``
       low before writing ``CONTROL.align`` or changing ``lane_enable``; a
       lane lost by its own watchdog has no workaround
   * - result read against a new record
     - a ``RESULT_HI`` read whose data is taken in the three core cycles
       after a record is pushed into an empty queue
     - the read returns 0 and removes the new record, which is lost with no
       error bit
     - take records by the rule below, count first

In every release software takes a record by reading ``RESULT_COUNT`` (or
``STATUS.queue_nonempty``, or on the interrupt) first, then ``RESULT_LO``,
then ``RESULT_HI``, and only while the count shows a record. A service that
polls ``RESULT_LO`` and ``RESULT_HI`` without the count can take a record
with its lower half read as 0, in 1.5 too (the collision table of the
interface specification gives each half's outcome).

In 1.5 a search whose lanes are lost while it sends its dwells ends early:
the scheduler sends nothing more, waits for the dwells already sent, and
goes on to the next satellite, which takes a new window once the lanes are
aligned again. Reports of the ended satellite that arrive after the lanes
are aligned again are pushed with ``detected`` clear and never handed over.
A ``RESULT_HI`` read that returns 0 removes nothing.

Release 1.5 was made in the top's metal layers alone, by connecting one
existing inverter and six spare cells of groups ``g07``, ``g13`` and
``g21`` (``reacq_top.spares_used.tsv`` and ``reacq_top.metal_changes.tsv``
in the package). Only the masks of Metal1, Via1, Metal2, Via2 and Metal3
of the top change. Every layer below Metal1 and every layer from Via3 up,
fill included, is exactly as in 1.4, and the lane's GDS is the 1.4 file.
The spare flip-flop of ``g07`` is clocked from the SRAMs' ``core_clk`` leaf
and cleared by the core reset. The change list of the specification's
section on the metal change names every pin moved.

Releases 1.5 and 2.0 have five faults of the rejoin, the seek watchdog and
the planner, which release 2.1 repairs in both grades:

.. list-table::
   :header-rows: 1

   * - fault (releases 1.5 and 2.0)
     - trigger
     - effect
     - workaround
   * - rejoined lane in an old window
     - a lane rejoins (lane reset, clock return, ``lane_enable`` set again)
       while a window is frozen or just before a freeze
     - records and handovers of that window can come from the lane that
       did not write it
     - clear ``CONTROL.search_enable`` and wait for ``STATUS.search_busy``
       low before a lane is enabled again; a lane reset or clock return has
       none
   * - running lanes at a rejoin
     - any rejoin, also one that fails
     - the running lanes' word of the mark loses the samples before it and
       their IF phase restarts, and a window may hold that word
     - as above
   * - rejoining lane without marks
     - an enabled lane whose front-end sends samples but no marks, after
       alignment
     - ``lane_nomark`` is never set, and the running lanes stop at every
       frame
     - clear the lane's bit of ``lane_enable``
   * - ``FRAME_PERIOD`` lowered during a seek
     - a write that lowers the seek limit below the time a lane has
       already sought
     - ``lane_nomark`` comes about 2^21 core cycles late
     - write ``FRAME_PERIOD`` before enabling the lanes
   * - ``WINDOW`` or ``GROWTH`` written during a plan
     - a write while the scheduler plans a satellite
     - one plan mixes fields of different writes
     - write them while ``STATUS.search_busy`` is low

In 2.1 a rejoin releases the running lanes with the joining lane, and no
search window holds a word from before a release, so a search waits one
window length after every rejoin. The lanes that take part in a window's
dwells are those active when it was frozen that stay active.

Release 2.1 has one fault of the scheduler's sampling in both grades, which
release 2.2 changes:

.. list-table::
   :header-rows: 1

   * - fault (release 2.1)
     - trigger
     - effect
     - workaround
   * - ``SCHED_MASK`` written during a choice
     - a write that reaches the core while the scheduler chooses the next
       satellite, in the first cycles after a satellite's search ends
     - the next satellite can be one that neither value gives
     - write ``SCHED_MASK`` just after ``SNAP_END`` changes: a window is
       then frozen, and no choice starts before its dwells are reported
   * - ``SNAP_LENGTH`` written after a freeze
     - a write between a freeze and the last command of a satellite
     - the window start and code phases of the later dwells follow the new
       length
     - write it while ``STATUS.search_busy`` is low, as for every release

In 2.2 the choice scans the mask taken in its first cycle, and the window
start comes from the length taken in the freeze cycle.

Releases 2.1 and 2.2 have one fault of a stopped choice in both grades,
which release 2.3 changes:

.. list-table::
   :header-rows: 1

   * - fault (releases 2.1 and 2.2)
     - trigger
     - effect
     - workaround
   * - a choice stopped by ``CONTROL.search_enable``
     - a clear of ``search_enable``, or the lanes lost, reaching the core
       while the scheduler chooses the next satellite (up to 16 core cycles
       after a satellite's search ends), and a new ``SCHED_MASK`` before the
       search resumes; a mask change made with ``search_enable`` clear meets
       it when the clear lands in a choice
     - the next choice goes on from the satellite that the stopped scan had
       reached, so the next satellite can be one that neither value gives
     - 2.2: write ``SCHED_MASK`` with ``search_enable`` set, since a value
       that reaches the core during a choice is read at the next choice;
       2.1: write it with ``search_enable`` set just after ``SNAP_END``
       changes

In 2.3 a stopped choice chooses no satellite, and the next choice starts
from the satellite at which the stopped one started.

Metal fill and density
----------------------

The block's GDS contains its metal fill, and the chip must not fill over the
block. The LEF obstructs every layer over the whole block. Each level fills
its GDS in a step of its own, on datatype 22 in its top cell:

- each lane fills Metal1 to Metal5 outside its SRAMs (on Metal1 to Metal4),
  and Activ in the SRAM halos where no cell stands;
- the block fills Metal1 to Metal5 and Activ outside the lanes and its
  SRAMs, and TopMetal1 and TopMetal2 over the whole block, where its wires
  over the lanes and the lanes' straps are drawn.

Metal fill on Metal1 to Metal5 is drawn in pieces of 1 to 5 um, 0.42 um
from metal and from other fill and 1 um from TRANS, as the kit's filler
rules allow, and keeps 1.0 um from clock nets and Gray pointer bits on their
own layer and the layers next to them. TopMetal fill is the kit's fill
script's. Each lower metal is filled to at most 50% of every 100 um tile.

The block's own sign-off judges DRC as for a block. The kit's density deck
is run by the sign-off command on the same filled GDS in the chip's context
(``signoff/reacq_top_chip.toml``). Every 800 um window rule passes there,
and so does every global rule. The chip's windows stand on its own grid, so
the block keeps its windows well above the minima. Figures from
``make density-report`` on the release 1.2 GDS (run density-1.2):

.. list-table:: Density of the filled block, %
   :header-rows: 1

   * - layer
     - global
     - lowest / highest 800 um window
     - kit's global / window limits
   * - Activ
     - 35.56
     - 35.12 / 36.36
     - 35 to 55 / 25 to 65
   * - Metal1
     - 43.39
     - 42.42 / 46.23
     - 35 to 60 / 25 to 75
   * - Metal2
     - 35.38
     - 33.90 / 35.45
     - 35 to 60 / 25 to 75
   * - Metal3
     - 37.48
     - 33.36 / 37.83
     - 35 to 60 / 25 to 75
   * - Metal4
     - 46.58
     - 42.99 / 47.72
     - 35 to 60 / 25 to 75
   * - Metal5
     - 48.46
     - 44.23 / 49.93
     - 35 to 60 / 25 to 75
   * - TopMetal1
     - 32.46
     - 24.40 / 44.34
     - at least 25 / none
   * - TopMetal2
     - 40.27
     - 35.98 / 41.65
     - at least 25 / none

The global minima of 35% are chip rules, taken over the whole chip. The
block meets them on its own, Metal2 by the smallest margin (35.38%). The
rest of the chip must therefore hold its own share at 35% or more on Activ
and Metal1 to Metal4, and needs no extra area for the block.

Keep-outs and blockages
-----------------------

The block's layout lies inside its outline at every edge, on every layer
(``make check-outline`` on the final GDS and LEF of both levels). Its core is
inset from the die edge by 0.84 um at the north, one row (3.78 um) at the
south and 0.48 um at the west and east, so that the rails, the grid's vias
and the wells of the rows' end cells end inside it.

The block's LEF obstructs every layer, Metal1 to TopMetal2, over the whole
block, apart from its pins. The chip routes nothing over it. The block uses
TopMetal1 for its own wires from the strip to lanes 1 to 3, which cross the
lanes north of them in a corridor that every lane leaves free of its own
straps, from x 208.80 to 1,144.80 um. TopMetal2 carries the supply straps.

- Inside the block the lanes carry 0.5 um halos and the SRAMs 10 um halos.
  The west margin and the channels between the lanes carry a soft placement
  blockage, so they hold only port buffers, repeaters and clock buffers,
  and the east margin beside the lanes and the south margin take no cells.
  The routing blockages that kept the router's vertical wires in the
  corridor are removed at the end of the flow, and none is left in the
  final layout.
- The channels between the partitions are at most 20 um, the
  specification's limit. Each lane starts on a row boundary, which gives
  18.90 um (five rows) between the lanes and between lane 0 and the strip.
  The block's margins are 24.96 um on the west edge (lane clock
  multiplexers and port buffers), 10.08 um east, 11.34 um south and 10.00 um
  north.
- The block defines no halo for the chip. The chip's channel at the north
  edge must reach 218 pins on Metal4 between x 804.96 and 1,328.16 um, most
  of them 0.96 um apart and 42 of them 0.48 um apart, and at the east edge
  132 pins on Metal3 between y 3,201.66 and 3,634.26 um.

Test
----

The block has two modes, set by static pins. In functional mode
``test_mode`` and ``scan_en`` are 0. In shift mode both are 1, and the test
multiplexers of the top put ``scan_clk`` on the core and ctl trees and, in
the west margin, on each lane clock. Every clock gate's test enable is
driven from ``scan_en``, so in shift mode every flip-flop is clocked. Every
flip-flop is on one of 19 chains, each in one functional clock domain, from
``scan_in[N]`` to ``scan_out[N]``.
The SRAMs' BIST inputs are tied off, so the memories are not tested through
scan.

.. list-table:: Scan chains (scan shift simulation on the gated final netlists, release-1.1)
   :header-rows: 1

   * - chains
     - through
     - domain
     - flip-flops each
   * - 4N, 4N + 1, 4N + 2 (N = 0 to 3)
     - lane N
     - ``core_clk``
     - 996
   * - 4N + 3
     - lane N
     - ``laneN_clk``
     - 199
   * - 16, 17
     - the top
     - ``core_clk``
     - 1,350 and 1,349
   * - 18
     - the top
     - ``ctl_clk``
     - 388

``scan_clk`` runs at 25 MHz (40 ns). In shift mode ``scan_in`` and
``scan_out`` have a budget of 0 to 16 ns against ``scan_clk``'s mean arrival
at the block's registers. The tester holds the functional inputs and the
resets steady while it shifts and reads no functional output, so those ports
are bounded to one scan period with no hold check.

What is timed and what is not:

- Shift mode is timed at both levels by sign-off and flat by the project's
  check, at the slow and the fast corner. Flat, its worst setup slack is
  +18.633 ns and its worst hold slack +0.080 ns (release-1.1).
- In shift mode the lanes' ``lane_clk`` pins get ``scan_clk`` 0.5 to 2 ns
  away from their ``core_clk`` pins, and flat timing finds hold checks at the
  elastic buffer crossings that mean nothing there, because the flip-flops
  take their scan input. The flat shift constraints make hold false to those
  D pins, 264 of them. The project's shift exception check proves on every
  excepted pin that it is the D pin of a scan flip-flop that selects its
  scan input while ``scan_en`` is high, that ``scan_en`` reaches it through
  buffers only, and that the flip-flop is on a chain that the scan shift
  simulation passed (release-1.1).
- A capture cycle, with ``test_mode`` high and ``scan_en`` low, is not a
  mode of the design and is not timed. A pattern set that captures must
  time its capture cycle itself.
- The scan shift simulation runs with no cell delays, in the four-state
  simulator only.

Gray pointers in the chip
-------------------------

The elastic buffers pass their pointers between each lane clock and
``core_clk`` in Gray code. The specification asks for every pointer bus to
stay within 1.0 ns of bit-to-bit spread and for each bit to arrive within
0.8 of the capturing clock's period. In the chip each bit's figure also
takes the chip's clock paths up to the block's lane clock and ``core_clk``
ports. ``make check-gray-chip``
reports them from the chip's routed netlist and parasitics, at the slow and
the fast corner:

.. code-block:: text

   make check-gray-chip CHIP_NETLIST=chip.v CHIP_TOP=chip_top \
       CHIP_PATH=u_soc/u_reacq CHIP_SDC=chip.sdc CHIP_SPEF=chip_%.spef \
       CHIP_LIBERTY='pads_%.lib' \
       CHIP_CLOCKS='core_clk=sys_clk lane0_clk=fe0_clk lane1_clk=fe1_clk ...'

``CHIP_PATH`` is the hierarchical name of the ``reacq_top`` instance, and
``%`` stands for the corner (slow, fast). The block's final netlist and
parasitics are read under that instance and each lane's under its lane
instances, from a fresh extraction of the final layouts. ``CHIP_LIBERTY``
gives the views of the chip's other cells, and ``CHIP_CLOCKS`` names the
chip's clocks that reach the block's clock ports, where the chip's SDC names
them otherwise. The limits (6.95 ns into ``core_clk``, 24.4 ns into a lane
clock, 1.0 ns of spread) stay those of the specification. Each corner writes
``build/checks/gray_chip_<corner>.log`` and ends with ``GRAY CHECK PASSED``
or with the failed items. Run on the block itself (``CHIP_PATH`` empty, the
block's netlist, parasitics and functional SDC), the report gives the same
figures line for line as the flat part of ``make check-gray``.

.. list-table:: Gray pointer buses, flat from the block's ports, worst of the four lanes (release-1.1)
   :header-rows: 1

   * - figure
     - slow
     - fast
     - limit
   * - write pointer spread
     - 0.257 ns
     - 0.090 ns
     - 1.0 ns
   * - read pointer spread
     - 0.177 ns
     - 0.067 ns
     - 1.0 ns
   * - longest bit into ``core_clk``
     - -0.154 ns
     - -0.077 ns
     - 6.95 ns
   * - longest bit into a lane clock
     - 2.142 ns
     - 0.899 ns
     - 24.4 ns

Open points
-----------

- The project's flat clock check runs at the slow and the fast corner only.
  The typical figures above come from the mean arrival at the block's own
  registers and from the Liberty views.
- The IR figures take the TopMetal2 straps at the supply along their whole
  length. The drop along a strap fed from its ends is our estimate above,
  not a measurement.
- The kit's extra filler rules (M*Fil.a1, b and d, and the TopMetal
  filler rules) are not run on the block's own fill, only on the lanes'
  (next point). The pieces are drawn only from sizes that meet them, and
  the fill step checks their width and spacing.
- The kit's extra DRC rules have not run on the whole block. Run
  top-extra-drc-1 ran them alone on the machine: four decks of 14 to 20 GB
  each ran at once, more than its 48 GB, and the kernel ended them. The
  lane's GDS passes them at its own level, and the block's own cells, strip
  and channels are not checked by them.
- Release 1.5 keeps the 1.4 fill on every layer from Via3 up, so the
  Metal4 fill over the new clock branch to ``spare_g07_flop_a`` does not
  keep the fill's 1.0 um clearance from clock nets. The timing with fill
  and the clock slew check include that branch.
- The Gray report reads the chip from its netlist and parasitics. It has
  run on the block itself and on a two-level wrapper of it, not on a chip.
