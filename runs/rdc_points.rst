Reset-domain crossing points, 1.2 and 1.3
=========================================

``scripts/rdc_points.py`` lists, from a gate-level netlist, every register
whose clear can fall between two edges of its own clock, and every reset
port, whose output reaches through logic the D input or the enable of a
register of another clock or of a register without that same clear
(clock-gate enables and memory enables included, synchronizer first stages
left out). It also lists register pairs of one clock across two reset nets.
``make rdc-points`` runs it on the final netlists of the lane, of the top
(lanes as blocks) and of both flat, and judges each entry by
``eco/rdc_dispositions.toml``. The two tables beside this record are its
output for the flat netlists, written by ``make rdc-points-cases`` (1.2,
``rdc_points_1_2.tsv``) and ``make rdc-points`` (1.3,
``rdc_points_1_3.tsv``), one line per bus pair: kind, source, its reset,
its clock, receiver, its clock, its reset, pins, receiver kind, bits.

Release 1.2 (run rdc-points-1.2, final netlists of the 1.2 finish stage)
-------------------------------------------------------------------------

.. code-block:: text

   718 point groups (27541 connections), 44 reset-net pair groups
   FAIL rdc-points-flat: 719 of 762 items
   FAIL point u_axi_regs/config_write[*] -> u_axi_regs/copy_write[*]: no disposition
   FAIL point u_axi_regs/ar_held -> u_axi_regs/pop_command: no disposition
   FAIL point u_lane0/u_capture/write_run -> u_lane0/u_capture/write_bin[*]: no disposition

.. list-table::
   :header-rows: 1

   * - from / to
     - groups
   * - core_clk into core_clk registers without the clear
     - 540
   * - ctl_clk into ctl_clk registers without the clear
     - 93
   * - core_clk into memory enables
     - 44
   * - core_clk into ctl_clk (status into ``axi_rdata`` and ``irq``)
     - 23
   * - ctl_clk into core_clk (``config_write``, ``config_reload``)
     - 2
   * - each lane clock into its own registers (``write_run`` into
       ``write_bin``, ``write_gray`` and the buffer words)
     - 4 a lane

Of the 718 groups, 563 end on flip-flops, 111 on clock-gate enables and 44
on memory enables; 131 lie in each lane and 194 in the top. The lane alone
gives 131 groups. The 44 pairs are the eleven signals between the top's core
domain and each lane's, whose release synchronizers are separate.

Release 1.3 (run rdc-points-1.3, final netlists of the ECO)
-----------------------------------------------------------

.. code-block:: text

   PASS rdc-points-lane: 0 point groups, 0 pair groups, 0 open
   OPEN point core_rst_n -> u_satellite_ram/u_macro: still in the netlist, marked open
   OPEN rdc-points-top: 1 point groups, 0 pair groups, 1 open
   OPEN rdc-points-flat: 1 point groups, 44 pair groups, 1 open

Every register point is removed: no clear falls between two edges of its
register's clock. The one point left is the satellite memory's three
enables, gated by the ``core_rst_n`` port, which the rule forbids to stand
(an enable). It stays open in ``signoff/pending`` under rdc-points-top and
rdc-points-flat; the reason is in ``reset_eco.rst``. The 44 pairs stand with
the reasons of the table: the top's and a lane's core chains sample the same
port, so they clear and release within one edge of each other, and nothing
crosses between them in that edge that outlives the reset. These reasons
rest on reading the RTL; RTL simulation releases all chains on the same
edge, so no run varies them.

Bad inputs (``make rdc-points-cases``): the 1.2 netlists fail naming the
three points above, the 1.2 lane alone fails naming ``write_run`` into
``write_bin``, and three bad tables fail on the 1.3 top: the memory point
marked to stand ("an enable of a macro never stands"), an empty table ("no
disposition") and a row for a removed point ("matches nothing").

Not covered: the paths from a cleared register's clear pin through its
output into registers without the clear are not timed, by the sign-off or by
us, since the layout tool's timer has no clear arcs. By our reading of the
RTL, a late value there reaches only data that the reset leaves undefined,
registers that sample again at every edge of a reset of two or more edges,
or short paths such as ``config_write`` into ``copy_write``; this is listed
open in the README.
