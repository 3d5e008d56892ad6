Release 2.3: a stopped choice of satellite
==========================================

A choice of satellite that ``search_enable`` stopped gave a next satellite
that neither ``SCHED_MASK`` value gives, at the ports of both products of
release 2.2 (design review entry 77). In ``SELECT``, ``search_scheduler``
went to ``IDLE`` when ``search_enable`` was clear or the lanes were not
ready, and kept ``satellite`` where its scan had reached, one satellite a
cycle over those that the old sample leaves out. The next choice sampled the
new mask and scanned on from there. With visits taking turns between
satellites 0 and 15 (``SCHED_MASK`` 0x8001), a clear of ``search_enable``
registered 8 core cycles after the ``irq`` rise of satellite 0's record,
then 0xFFFE and ``search_enable`` set again, gave satellite 10 next at
115 MHz; at 140 MHz a clear at 6 cycles gave 9. Satellite 1 (the choice
started again) or 15 (chosen again after a stop in step 1) is right. The
integration notes' workaround for the 2.1 sampling fault, a mask change with
``search_enable`` clear, is this very sequence.

The scheduler's other steps that take a register once were read for the
same fault: a plan takes ``WINDOW``, ``GROWTH`` and ``EPOCH_COUNT`` when it
starts and ``PLAN`` has no exit; ``SNAP_LENGTH`` is taken at every freeze,
and a freeze that is left for the fill wait is made again; the fill wait
compares its count with the register in each cycle by rule. None carries a
part of its progress into the next step. Of the other units, the window
planner and ``deskew_control``'s alignment states were read: neither has a
step that takes a register once and can be left. The lane's units were
searched for their register inputs only (the snapshot takes ``SNAP_LENGTH``
at each freeze), not read in full.

Cases first (runs choice-before-15, choice-before-g140)
-------------------------------------------------------

Two cases were written from the specification and committed before the
change (commit 16461c8, ``tests/choice.mk``): ``directed_top_tb``
``choice_stop`` and ``search_scheduler_tb`` ``choice_stop``
(``units/verification.rst`` lists them). On the RTL of release 2.2 (every
patch but the new one) each fails on its checks at 8.695 ns and at
7.142 ns (``make choice-cases-before``, and
with ``GRADE=g140``). From the 115 MHz run:

.. code-block:: text

   FAIL choice_stop stopped_choice at cycle 23541: search_enable cleared 0 cycles from the irq rise of satellite 0's record, SCHED_MASK 0x8001 then 0xfffe: satellite 2 next, allowed 1 (choice restarted) or 15 (chosen again)
   FAIL choice_stop sweep at cycle 290079: 0 trials restarted the choice and 11 chose satellite 15 again
   choice_stop: 20 trials at 13 offsets, 0 restarted, 11 chosen again (from T+12), 9 mixed, ERROR 0x000
   FAIL choice_stop restart at cycle 73475: search_enable clear 2 cycles from the start of the choice after satellite 0 (0x8001, 14 passed over), 0xfffe on resuming: satellite 2 next, where the restarted choice gives 1
   choice_stop: 273 trials, 111 restarted, 96 chosen again, 15 of the last-cycle stops chosen again, 87 wrong

In the top case clears from 0 to 12 cycles after the ``irq`` rise gave
satellites 2 to 14 at 115 MHz (8 cycles: 10 and 11), and at 140 MHz 11 of 20
trials were mixed (6 cycles: 8 and 9). In the unit case 87 of 273 trials
chose a mixed satellite, 29 for each kind of stop (``search_enable``,
``aligned``, ``lane_active``).

Each new check was seen to fail on a copy of the 2.3 RTL, outside the tree,
with the restored satellite one too far (``stopped_choice``, ``sweep``;
``restart``, ``last_cycle``), with a stop in step 1 moving on to the next
satellite (``sweep``; ``chosen_again``), with both at once (``outcome_order``)
and with step 1 ignoring the stop (unit ``stop_idle``).

Change
------

``search_scheduler`` loads ``choice_first`` with ``satellite`` in every idle
cycle, beside the copy of the mask, and ``SELECT`` restores it when it stops
on ``search_enable`` or the lanes' readiness, so the next choice scans from
the same satellite with one value of the mask. The change adds four
flip-flops and is the fifth patch, ``eco/choice.patch`` (commit d1d48ba),
applied after the sampling patch and before the grade's patch, which did not
change. On the RTL of 2.3 both cases pass on both products (runs
choice-cases-15, choice-cases-g140): the top case restarts the choice for
clears up to 12 cycles after the ``irq`` rise and chooses 15 again from 14
cycles on, 0 mixed; the unit case gives 213 restarts, 60 satellites chosen
again and 0 wrong of 273.

Layouts
-------

The RTL change goes into a new run of both tops, by their own stages, on the
outline, pins and floorplan of 2.2; the lanes do not change (GDS 6bd564b6...
and 91cc4aef...). The run also had to bring the grade's top strip, which
keeps the 1.5 height, back under 58%: 2.2 read 58.04% (top-g140-6).

Trial top-115-6 took synthesis's 590 buffers out before the first placement
and ran the timing-driven placement with ``-keep_resize_below_overflow 0``,
which at 2.2 had kept 2,502 buffers chosen while the cells overlapped
(22,364 um2 at the grade). The strip read 52.7% after placement against
53.9% at 2.2, but 58.03% at the end: the placement buffers came to 3,600 um2
less over the whole top, while repair gave it 274 more tie cells
(686 against 412) and the hold buffers grew from 784 to 950 (10,694 um2).
The grade's run of the same flow (top-g140-7) stopped in the spare plan,
with 25 standard cells beyond 150 um of every group. Both placement changes
were left.

Of top-115-6's 950 hold buffers, 451 came from the ECO, where 61 ends were
under the 0.1 ns margin and the worst at 0.028 ns. The ECO's repair was run
again three times on its routed database (hold-probe-1): as laid out, 451
buffers and the worst end at 0.135 ns; with the repair's option that pads
only the ends under the margin, 35 buffers and 0.101 ns; with no aim past the
margin, 451 again. The repair had padded ends that already met the margin.
At the tree stage the option gave 488 buffers against 490, since there the
ends miss by up to 0.6 ns on placement estimates. The hold repairs of the
top's stages now take the option (commits 3a9cceb, 5b1987c).

.. list-table::
   :header-rows: 1

   * - figure
     - 115 MHz, 2.2 (top-115-5)
     - 115 MHz, 2.3 (top-115-7)
     - grade, 2.2 (top-g140-6)
     - grade, 2.3 (top-g140-8)
   * - hold buffers from the ECO, ends under 0.1 ns
     - log not kept
     - 37, 43
     - 448, 68
     - 21, 31
   * - cells / cell area at the finish stage
     - 19,987 / 364,197 um2
     - 19,380 / 358,774 um2
     - 19,864 / 364,997 um2
     - 19,529 / 363,172 um2
   * - worst setup / hold at the finish stage
     - +1.775 / +0.123 ns
     - +1.462 / +0.080 ns
     - +0.953 / +0.118 ns
     - +1.069 / +0.068 ns
   * - spare groups (cells), decaps, strip nets moved
     - 37 (592), 23,999, 70
     - 36 (576), 24,365, 35
     - 38 (608), 23,906, 35
     - 38 (608), 24,087, 10
   * - strip utilization, spares counted (own check)
     - 57.9%
     - 57.0%
     - 58.04%, over
     - 57.7%
   * - lane hops routed round a lane
     - 0
     - 0
     - 0
     - 0
   * - GDS sha256
     - 786d6dc3...
     - daf5cdc3...
     - 2b361dcd...
     - 745857fe...

The ECO of the final layouts found 43 ends under the margin at 115 MHz
(worst -0.047 ns) and 31 at the grade, and padded them with 37 and 21 hold
buffers to 0.104 ns; after the ECO's routes the finish stage reads +0.080
and +0.068 ns at the fast corner, and sign-off +0.069 ns at both tops
(2.2: +0.126 and +0.133 ns). The own flat check reads +0.077 ns at the
fast corner at 115 MHz (2.2: +0.071 ns).

Sign-off
--------

One whole run at a time, on the working build at commit 762cc44. The
115 MHz lane's sign-off of 2.1 stands (its sources and GDS
unchanged); the grade's lane was run again with the release bars, because
its report names the scheduler's source among its inputs and the top's
level check compares them.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - verdict
     - figures
   * - signoff-2.3-top-15
     - ``reacq_top_repair``, whole, ``--record``
     - SIGNOFF PASS, 31 checks
     - setup +1.534 ns, hold +0.069 ns, 90.96 mW, IR 0.30%, 19,992 placed
       cells, 576 added and 71 nets rerouted (frozen); chip-context drc
       passes
   * - signoff-2.3-lane-g140
     - ``reacq_lane_g140``, ``--release``
     - SIGNOFF PASS, 31 checks
     - setup +0.824 ns, hold +0.076 ns, 23.44 mW (its GDS the 2.0 file)
   * - signoff-2.3-top-g140
     - ``reacq_top_g140``, whole, ``--record``
     - SIGNOFF PASS, 31 checks
     - setup +1.064 ns, hold +0.069 ns, 108.67 mW, IR 0.33%, 20,165 placed
       cells, 608 added and 48 nets rerouted (frozen); chip-context drc
       passes
   * - signoff-2.3-rel-15
     - ``reacq_top_repair``, ``--release``
     - SIGNOFF PASS, 32 checks
     - record within 2%
   * - signoff-2.3-rel-g140
     - ``reacq_top_g140``, ``--release``
     - SIGNOFF PASS, 32 checks
     - record within 2%

From the 115 MHz run with the release bars:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  frozen       6 of 6 items passed
   PASS  ir           2 of 2 items passed
   figures: ... power_mw=90.962 period_ns=8.695 setup_slack_ns=1.534 hold_slack_ns=0.069198 ...
   SIGNOFF PASS reacq_top_repair: 32 passed; not applicable: rebuilt, faults

From the grade's:

.. code-block:: text

   figures: ... power_mw=108.67 period_ns=7.142 setup_slack_ns=1.0644 hold_slack_ns=0.069096 ...
   SIGNOFF PASS reacq_top_g140: 32 passed; not applicable: rebuilt, faults

Own checks and packages
-----------------------

Both products' lists and cases ran on the same build (lists-2.3-15,
cases-2.3-15, lists-2.3-g140, cases-2.3-g140) and every target passed,
the choice cases on RTL and on the final netlists among them. The grade's
list passes its utilization target again:

.. code-block:: text

   PASS utilization: reacq_lane core: 57.8%, target 56.0% within 2.0 points
   PASS utilization: reacq_top strip: 57.7%, target 56.0% within 2.0 points

Flat timing, worst of both modes: 115 MHz +1.314 / +0.232 ns slow and
+3.440 / +0.077 ns fast; grade +0.752 / +0.234 ns slow and +1.945 /
+0.035 ns fast, the hold at the ``ho_data`` output ports (2.2: +0.082 ns).
The spare check reads reach 149.8 um at both tops (36 groups, share 2.97%;
38 groups, 3.11%). ``make package`` wrote version 2.3 of both products from
the tops' runs with the release bars (package-2.3-15, package-2.3-g140).
