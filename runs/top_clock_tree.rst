Top clock trees
===============

The first clock tree of the top was built with the stock call, one
``clock_tree_synthesis`` over all clocks with leaf clusters of 8 and a skew
limit of 0.2 ns, on the placed top with the routed lane's views.

The builder found its roots from the clocks. It took the core multiplexer's
output for ``core_clk`` and each lane multiplexer's for its lane clock, and
the ctl multiplexer's output for ``scan_clk``, which also reaches it in shift
mode. ``ctl_clk`` was left with one sink and no tree:

::

    [INFO CTS-0010]  Clock net "scan_clk" has 369 sinks.
    [INFO CTS-0901]  Latency 864.6 - 3093.1 ps, skew 2228.5 ps, ...
    [INFO CTS-0010]  Clock net "ctl_clk" has 1 sinks.
    [INFO CTS-0018]     Created 0 clock buffers.

The ctl registers were then clocked at 0.75 ns at the slow corner, against
2.30 ns for the core registers that they exchange data with. Hold repair, which
aims at 0.1 ns, found 516 endpoints short by up to 1.137 ns (TNS -232 ns), on
the ctl to core paths, and inserted 980 hold buffers.

Fix
---

- The tree builder gets the six multiplexer outputs of ``clock_reset`` and
  the ``scan_clk`` port net as its nets (``-clk_nets``), so that every
  functional clock has its own tree, and copies no gates.
- The ctl tree, which the builder balances alone, gets ``sg13g2_buf_4``
  stages at its root until its mean register arrival is within 50 ps of the
  core registers' at the slow corner. The loop stopped at 10 stages.

.. list-table:: Placement estimates, slow corner, nominal arrivals
   :header-rows: 1

   * - figure
     - first tree
     - per-root trees, ctl root delayed
   * - ctl register mean arrival
     - 0.749 ns
     - 2.238 ns
   * - core register mean arrival
     - 2.300 ns
     - 2.178 ns
   * - hold endpoints failing before hold repair
     - 516, worst -1.137 ns
     - 462, worst -0.537 ns, at the result SRAM's data inputs
   * - hold buffers inserted after the tree
     - 980
     - 427
   * - clock buffers
     - 566
     - 532

At the fast corner the ctl registers come 0.19 ns before the core registers
(0.957 against 1.146 ns), since the buffer stages speed up more than the
core tree's wires. The flat check of the routed top measures 0.466 ns (slow)
and 0.175 ns (fast) over the sinks of both clocks, against 0.8 ns.

Not checked: the shift-mode tree of ``scan_clk`` is not balanced between the
ctl and core branches (latency 0.86 to 3.09 ns), which the scan chains do
not need, since no chain crosses between them.
