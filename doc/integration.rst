Integration notes
=================

Kotka-Reacq is delivered as one hard block, ``reacq_top``, that contains four
copies of the hardened lane partition ``reacq_lane``. These notes list what
the chip needs to provide and what it gets. Ports and registers are in the
interface specification; structure, budgets and resets in the
specification.

Views
-----

``make handoff top-handoff`` builds every view from the repository into one
folder a level, ``build/reacq_lane/views`` and ``build/reacq_top/views``.

.. list-table::
   :header-rows: 1

   * - view
     - lane
     - block
   * - GDS
     - ``reacq_lane.gds``
     - ``final.gds`` (the four lanes merged in)
   * - LEF
     - ``reacq_lane.lef``
     - ``reacq_top.lef``
   * - Liberty, slow, typical, fast
     - ``reacq_lane_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``reacq_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - netlist
     - ``reacq_lane.v``
     - ``final.v``
   * - SPEF
     - ``reacq_lane.spef`` (nominal)
     - ``final_slow.spef``, ``final_fast.spef``
   * - DEF
     - ``reacq_lane.def``
     - ``final.def``
   * - SDC, functional and shift
     - ``reacq_lane.func.sdc``, ``reacq_lane.shift.sdc``
     - ``reacq_top.func.sdc``, ``reacq_top.shift.sdc``

The Liberty views are written one corner per session, from the mode's SDC
without its driving cells, so the block's arcs hold no port driver. Note
that the block's own views hide the paths inside the lanes: the block's
internals are timed by the project's flat check (``make check-flat-timing``),
which reads ``constraints/reacq_top.func.flat.sdc`` and
``constraints/reacq_top.shift.flat.sdc`` after the block's SDC. The hold
exception of the flat shift file is proved by ``make check-shift-exception``,
and the Gray pointer buses are measured flat from the block's clock ports by
``make check-gray``.

The SDC of each mode limits transitions to 0.32 ns on the functional clock
paths, 0.50 ns on ``scan_clk`` and 2.507 ns on every other pin, the block's
ports included. The chip's clock and input drivers must keep the block's
clock and data ports within these limits.

Clocks
------

- ``core_clk`` (115 MHz) and ``ctl_clk`` (57.5 MHz) come from the chip clock
  unit. ``ctl_clk`` must be ``core_clk`` divided by 2 with rising edges
  aligned, because the register file and the core exchange data as
  synchronous paths. The block's SDC declares it as a generated clock of
  ``core_clk``; the chip's SDC must do the same.
- ``lane0_clk`` to ``lane3_clk`` come with the front-ends' data and are
  asynchronous to everything else. Each enters on the west edge beside its
  lane.
- ``scan_clk`` (25 MHz) is used only in shift mode, with ``test_mode`` and
  ``scan_en`` both high.

Resets
------

Each reset port is active low, asserted asynchronously and released inside
the block through a two-stage synchronizer. The chip may release resets in
any order. The minimum lengths are 4 lane clock cycles (123 ns) for
``laneN_rst_n`` and ``core_rst_n``, and 3 ctl clock cycles for
``ctl_rst_n`` (52.17 ns), with the clocks running. In shift mode the synchronizers are
bypassed, so the reset ports must be held high during shift.

Handover credits
----------------

The tracking side must hold back credits while ``ho_ready`` is low. After
``ho_ready`` rises it returns one ``ho_credit`` pulse for each free entry of
its receive queue, and one more for each entry that it frees later. The
block sends a record only against a credit, so the receive queue never
overflows. A core reset of the block alone drops ``ho_ready``, and the
tracking side then repeats its credits for all free entries once it rises
again.

Floorplan and power
-------------------

The lane ports are on the west edge in lane order, the AXI, aiding, clock,
reset and test ports on the north edge, and the handover and epoch ports on
the east edge beside the top strip. The block's supply pins are its
TopMetal2 straps. TopMetal2 lines wider than 5 um keep 5 um apart where they
run side by side for more than 50 um (the kit's TM2.bR), which the chip's
own straps over or beside the block must respect too. The block's static IR
drop budget is 3% a rail in all, of which 2.0% is spent inside a lane and
1.0% in the top grid; the chip grid's own drop comes on top.

Test
----

The block has 19 scan chains (``scan_in[18:0]`` to ``scan_out[18:0]``):
chains 0 to 15 run through the lanes, four a lane (three in ``core_clk``
and one in the lane clock), and chains 16 to 18 through the top's own
logic. Every chain stays in one functional clock domain. The SRAMs' BIST
ports are tied off; the memories are not tested through scan.
