Release 1.5: the metal change of the top
========================================

Release 1.5 fixes the scheduler's hang with no lane active and the result
read that loses a record, on the routed 1.4 top, in Metal1 to Metal3 alone.
The cases came first (``make metal-units-1.4 metal-directed-1.4``, run
metal-cases-1.4): every disturbed case fails on the 1.4 RTL and on the 1.4
final netlists, and the plain cases pass.

.. code-block:: text

   FAIL align beat_into_full_slot at cycle 6858: beat 0 sent with st_cmd_free 0000 at the lane pins
   FAIL align drain_ends at cycle 11355: snap_hold 1, 8 outstanding, state 12 4500 cycles after the write
   FAIL align busy_falls at cycle 35665: STATUS.search_busy set 4500 cycles after search_enable was cleared
   FAIL poll hi_zero_removes at cycle 11175: RESULT_HI read 0 at a push 2 cycles before its data edge, RESULT_COUNT 0 after it
   FAIL poll record_lost at cycle 19351: 11 records pushed and 10 taken by software

The plan's two changes (ISSUE leaves for DRAIN when ``lanes_ready`` falls,
the pop judged on ``head_valid``) made every case pass but one: with
``CONTROL.align`` written in step 6, the lanes align again in about 1,290
cycles while the dwells already sent take about 2,240 to report, so the
last reports of the old window came back with ``lane_active`` set and one
was handed over on the restarted timestamp (seeds 1 to 4):

.. code-block:: text

   FAIL align old_window_handover at cycle 18799: record of tag 2 (satellite 0) from the old window handed over 2246 cycles after the write

The RTL patch therefore also holds ``window_lost`` in the scheduler and
clears the detection in ``peak_select`` while it is set. With it the
directed runs pass at seeds 1 to 5 on the RTL and on the 1.5 final netlist.

The change
----------

The change list (``flow/metal/changes.tsv``) was derived from the 1.4 final
netlist before any routing. The scheduler's exit needs no spare: its
inverter ``_12539_`` moves from ``search_enable`` to the existing
``search_enable & lanes_ready``. ``window_lost`` takes the o21ai, an
inverter, a flip-flop and the buffer of group g07 and a multiplexer of g13;
the pop takes a multiplexer of g21. Eighteen nets change, six of them new.

Routing was tried first in scratch sessions of the stage (runs metal-trial-1
to 7) and then in the make stage:

.. list-table::
   :header-rows: 1

   * - run
     - result
     - fix that followed
   * - metal-trial-1
     - the router wires one pin of a port with several pins
       (``DRT-0302``)
     - one block pin a branch, its boxes the tap
   * - metal-trial-2
     - the branch of ``net3690`` ran 285 um to the tap box listed first
     - one tap, the kept shape nearest the new pin
   * - metal-trial-3
     - Metal1 spacing on ``spare_g21_tie_low``: a 5 nm notch patch was
       removed with the stub
     - a patch goes only with every wire it touches, and patches join
       nothing in the stub test
   * - metal-trial-4 to 6 (the ``window_lost`` cells)
     - no access point for ``spare_g06_mux_a/A0``, ``spare_g07_inv_a/A``
       and the clock tap at the south SRAM's pin
     - Metal1 allowed for the branches, the clock tap at the leaf
       buffer's output, overlapping kept shapes joined to the tap
   * - metal-trial-7
     - a short and a Metal1 spacing next to the moved pins of
       ``spare_g06_mux_a`` and ``spare_g07_inv_a``, whose tie wiring stays
       over them
     - the plan fails on a moved pin under kept Metal2 and on a via left
       below the minimum area; ``spare_g13_mux_b`` and
       ``spare_g07_inv_b`` taken instead
   * - signoff-top-metal-1 (the plan's change, 6 nets)
     - every check passes but ``record``
     - (``window_lost`` added)
   * - signoff-top-metal-2
     - ``parasitics``: ``_09621_`` partly open to the sign-off's extraction
     - no tap on a patch; a joint wire at a shared point
   * - signoff-top-metal-3
     - ``_01159_`` partly open; ``gds-compare``: 58 Metal4 fill pieces moved
       away from the new clock branch
     - branches rooted at the joint; the 1.4 fill kept on Activ and every
       layer above Metal3
   * - signoff-top-metal-4
     - see below
     -

In the last stage run the router's check of the patched layout finds no
violation, and the compare with the 1.4 DEF passes:

.. code-block:: text

   metal eco: 20314 nets held with 648457 shapes, 14 nets to route
   metal eco: 0 violations in the router's check of the patched layout
   PASS metal-eco compare: 18 nets changed, all in the change list; cells and supply wiring unchanged
   PASS gds-compare: reacq_top: no difference on 27 layers (base, held), 48 s
   PASS spare-check: reacq_top groups 38, spares 608, decaps 28693, share 3.07 %, reach 149.9 um, exempt 663, used 6, reach of the unused 149.9 um

The branches and new nets add 1,494 um of wire, 1,426 um of it on Metal2
and Metal3. The longest are the flag to ``spare_g13_mux_b`` (469 um on
Metal3), the clock branch to the flip-flop (246 um), the pair detection to
the multiplexer (187 um) and ``head_valid`` to ``spare_g21_mux_a``
(187 um). The stub removal took 53 statements off the five nets that lost a
pin.

Paths through the changed pins
------------------------------

``make metal-paths``, each corner in a session of its own with its lane
view and parasitics (run metal-paths-1):

.. list-table::
   :header-rows: 1

   * - path
     - setup slow / fast (ns)
     - hold slow / fast (ns)
   * - ``u_deskew/active[0]`` to the scheduler (through ``_12539_``)
     - +3.804 / +6.737
     - +2.321 / +0.811
   * - ``u_results/head_valid`` to ``pop_command`` (through the mux)
     - +6.803 / +7.694
     - +0.700 / +0.187
   * - register file decode to ``pop_command``
     - +12.028 / +15.112
     - +1.980 / +0.700
   * - into ``window_lost``
     - +6.308 / +7.610
     - +0.538 / +0.183
   * - ``window_lost`` to ``det_valid`` and ``detected``
     - +6.530 / +7.735
     - +1.207 / +0.385
   * - pair compare to ``det_valid`` (through the mux)
     - +2.594 / +6.227
     - +1.638 / +0.564

The largest data slew on these paths is 0.463 ns at the slow corner and
0.160 ns at the fast one (limit 1.263 ns).

Not done
--------

The Metal4 fill over the flip-flop's clock branch keeps the 1.4 pieces, so
the fill step's 1.0 um clearance from clock nets is not met there on
Metal4. The timing with fill and the clock slew check measure that branch.
The decap's and spare cells' places were not changed, by design.
