Spare cells and decaps of release 1.4
=====================================

Release 1.4 puts spare cell groups and decap cells into fill places of the
routed 1.3 databases of both levels, with no placed cell moved and no signal
net reconnected, so that a later release can change the metal layers alone.
The stages are ``flow/spares/`` and ``scripts/spares_plan.py``, driven by
``scripts/spares.mk``; the specification's section on spare cells and
decoupling gives the mix, the counts and the reach. This record gives the
runs that decided them.

Decap trial
-----------

The finish scripts of 1.0 to 1.3 left decaps out on the claim that the kit's
decap cells break Metal1 spacing. Run decap-trial-1 (``make decap-trial``,
commit 99aeec1) put 100 ``sg13g2_decap_8`` into the routed 1.3 lane twice:
once in ``sg13g2_fill_8`` places with a signal or clock wire, via or patch
on Metal1 or Via1 within 0.18 um of the box (4,631 such places, every 46th
taken), and once in the first decap places of the 1.4 plan, which the place
query chose clear of that wiring. Each was judged by the router's check,
the sign-off's routing, lvs and drc checks (the drc check alone runs the
kit's extra rules) on its own filled GDS.

.. list-table::
   :header-rows: 1

   * - check
     - wired places
     - chosen places
   * - router's check (``check_drc``)
     - 311 violations: 223 shorts, 88 Metal1 spacing
     - 0
   * - routing
     - FAIL: 294 Metal1 shorts, 104 Metal1 spacing, 114 net shorts
     - PASS, 6 of 6
   * - lvs
     - FAIL: VDD shorted to VSS and to ``u_snap/reading``
     - PASS, 12 of 12
   * - drc, extra rules included
     - FAIL: 108 of M1.b (0.18 um Metal1 space)
     - PASS, 3 of 3

.. code-block:: text

   wired:  fail rules/Short/Metal1: 294 ... VDD and _00037_ at 1258.807 183.540 um
           fail shorts: 114 shorts: VDD to u_capture/words[21][3] on Metal1 at 3.607 262.500 um
           fail rule/M1.b: 108 of '5.16. M1.b: Min. Metal1 space or notch: 0.18um.' at (869.92, 566.34)
   chosen: PASS routing 6 of 6, PASS lvs 12 of 12, PASS drc 3 of 3

The claim holds only for places with wiring over them, and there it
understates the fault: most of the faults are shorts of the decap's supply
metal to a signal, which the kit's deck merges and cannot see (design review
entry 25). In places chosen clear of Metal1 and Via1 the decaps are clean,
so release 1.4 fills the places that the spares leave with decaps. The
finish scripts' comment now says this.

One group in a copy of each level
---------------------------------

Before the mix was fixed, one group of sixteen cells, both flip-flops with
their clock pin on the group's tie-low net, went into a copy of each level's
1.3 database, and the sign-off's constrained, equiv, rtl and structure
checks ran on it with an ``--out`` of their own (run spare-trial).

- spare-trial-1: rtl, structure and equiv stopped at reading the netlist,
  since the tie net and the tie cell had the same name
  (``spare_g01_tie``). The tie nets are now ``spare_gNN_tie_low``.
  constrained passed (19 of 19) at both levels.
- spare-trial-2: every check passed at both levels (lane: constrained 19,
  equiv 6, rtl 6, structure 6; top: 19, 6, 6, 7), so a tied clock pin is
  accepted and no spare flip-flop joins a clock tree.

The whole lane sign-off later showed that the frozen check counts every
added flip-flop as a change of the clock tree (``clock_tree: 60 changes:
spare_g01_flop_a (added) ...``, run spares-lane-signoff-1), so both
configurations name ``spare_g*_flop_*`` under ``except`` with that reason.
The clock nets that a later change would hang a spare flip-flop on are
listed by ``make spare-clocks`` into the specification.

Insertion
---------

``flow/spares/export.tcl`` writes the fill runs, the blocking wire shapes
and the Metal2 shapes of the routed database; ``scripts/spares_plan.py``
chooses the groups and decap places; ``flow/spares/insert.tcl`` places
them, closes the gaps with fill cells, routes the tie nets incrementally and
compares every other net's wires with its wires before. Where another net
moved, the places of the group cells next to the change are written out,
the run stops, and the plan is made again without them, keeping every other
group where it was.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - result
   * - spares-lane-1 to -3
     - lane
     - 30 groups, 480 cells; the router moved ``net697`` and
       ``u_correlators/acc_i[1][12]`` next to three cells of groups 3 and
       13; the second round without those places moved nothing
   * - spares-lane-5
     - lane
     - as -3, with decaps one site clear of every spare: 14,038 decaps, no
       net but the 30 tie nets routed
   * - spares-top-1
     - top
     - 53 groups with no exemption, 9 of them in the channels; the router
       moved 174 nets, 176 of the changes on the crossing nets
       (``lane_hop_*``), and six whole groups found no other place
   * - spares-top-2
     - top
     - the channel cells exempt by name (663 cells): 38 groups, 608 cells,
       28,693 decaps, no net but the 38 tie nets routed in the first round

The spare check (``make spare-check``) first failed on 9 decaps of the lane
within 0.18 um of a tie net's Via1 pad on the next spare's pin, which
reaches 0.145 um beyond the spare's box; the decaps' drawn metal was no
closer than 0.18 um. Decaps now keep one site from every spare. Three
decaps still had a tie net's Metal1 jog beside them, routed after them
against their drawn metal, so the check judges a decap against the wiring
it was put into, and the tie nets against the decaps by the router's check
and the sign-off's routing check.

Base-layer compare
------------------

``scripts/base_layers.py`` compares two GDS of a level on 18 drawn layers
below Metal1 (the wells and their blocks, Activ, GatPoly, Cont, pSD, nSD and
its block, SalBlock, ThickGateOx, Activ and GatPoly fill, and the DigiBnd,
SRAM and diode markers that the kit's cells draw) and fails on any other
layer in either file. On 1.2 against 1.3 the lane shows no difference. The
top's differ inside the 1.3 ECO's eleven gates and also in 30 Activ and 30
GatPoly pieces beside ten of them: the kit's fill cells draw an Activ and a
GatPoly block inside their own boxes, so a fill run cut by a new cell draws
differently next to it. The plan's review took the fill's base layers to be
the same whatever the split; they are not. The compare therefore allows,
besides the added cells' boxes, fill split again in the same run of cells
as an added cell, and shapes that an added cell draws past its box (a
decap's pSD, rail contacts). Any other difference fails.

.. code-block:: text

   PASS base-layers: reacq_lane: NWell 60, Activ 24979, GatPoly 14336, pSD 133, Cont 222542 differ,
        all inside the added cells' boxes or (16558) in their own shapes or the fill split again beside them, 47 s
   PASS base-layers: reacq_top: NWell 316, Activ 143820, GatPoly 80458, pSD 694, Cont 1342435 differ,
        all inside the added cells' boxes or (84659) in their own shapes or the fill split again beside them, 151 s
   moved Activ: FAIL base-layers: reacq_lane: differences outside the added cells: Activ 3, first (1126.310 164.600 ...)
   no difference allowed: FAIL base-layers: reacq_top: ... differ, and no difference is allowed, 131 s

The package carries each level's base-layer digest, a hash over the GDS's
cell hierarchy (4 s a top; a flat hash took about 200 s).

Sign-off and checks
-------------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - spares-lane-signoff-1
     - 29 of 31 pass; frozen fails on ``clock_tree: 60 changes:
       spare_g01_flop_a (added) ...``; record has no rows of the new
       configuration yet
   * - spares-lane-signoff-2 (``--record``)
     - SIGNOFF PASS, 30 checks: cells added 480, removed 0, moved 0, nets
       rerouted 30; setup +1.381 ns, hold +0.078 ns; 19.714 mW
   * - spares-top-chip-1
     - stopped: the lane's report that it names was emptied by the lane's
       next run, started beside it
   * - spares-top-signoff-1 (``--record``)
     - SIGNOFF PASS, 31 checks, the lane's 1.4 as its block: cells added
       608, nets rerouted 38; setup +1.747 ns, hold +0.127 ns; 90.562 mW;
       IR drop 0.55% (0.39% at 1.3)
   * - spares-top-chip-2
     - the chip-context drc passes every density rule with the decaps in
   * - own-checks-1.4
     - every project check passes on the 1.4 layouts (clock, slew, Gray,
       flat timing, shift exception, utilization, TopMetal2, outline, scan
       shift of 19 chains, four-state reset, equivalence of both final
       netlists, mutant proofs, power, fill timing, density, reset-domain
       points with the one open point, spare check, differences)
   * - spare-reset-1, -2
     - the four-state reset simulation now reads every spare output: -1
       stopped on a wrong pin name (``sg13g2_xor2_1`` drives X); -2 finds
       all 480 of the lane and all 2,528 of the top with its lanes known,
       and the case with a spare flip-flop's clear open fails on it

The top's IR drop rose from 0.39% to 0.55% while the lane's stayed at 0.22%.
The worst node moved from the channel at (725, 2351) um to the strip's south
edge at (758, 3137) um, and node voltages moved both ways by up to 4 mV.
The spares and decaps draw almost no current, so the cause lies elsewhere
and was not found; the figure stays within the 1.0% limit.

Power on the workload (``make power``, typical corner):

.. code-block:: text

   POWER lane workload decap_leakage_uw 10.147
   POWER lane workload spare_leakage_uw 0.099
   POWER lane workload spare_clock_uw 0.000
   POWER top workload decap_leakage_uw 61.800
   POWER top workload spare_leakage_uw 0.521
   POWER top workload spare_clock_uw 0.000

What was not run
----------------

The decap trial ran in the lane only. The kit's extra DRC rules ran on the
lane's 1.4 GDS and on the trial GDS, not on the whole top (as at 1.2). The
clock nets for later spare flip-flops were listed, not used.
