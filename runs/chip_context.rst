Density in the chip's context
=============================

The kit's density deck computes its global minima (AFil.g, M1.j to M4.j,
35%) over the layout's outline, as if the layout were the chip. On a block
they are chip rules, which the chip's own filled area makes up. The 800 um
window rules are local: most windows of a 1.34 x 3.74 mm block lie on the
block alone, and the chip does not fill over it, so the block must meet them
itself.

From release 1.2 the top's sign-off (``signoff/reacq_top.toml``) judges DRC
as for a block, without the density deck, as at release 1.0. A second
configuration, ``signoff/reacq_top_chip.toml``, includes the top's and turns
the density deck on; ``make signoff-top-chip`` runs the sign-off command's
drc with it on the same filled GDS, in its own folder
(``build/signoff/reacq_top_chip``). ``make signoff`` runs it after the top's
sign-off and fails when it fails. Only the global minima may be listed open
for it in ``signoff/pending``, so a window rule fails the run.

First run, on the release 1.1 fill (chip-context-1.1)
-----------------------------------------------------

``make signoff-top-chip`` on the release 1.1 layouts and fill (top GDS
df07f425...), with the five global minima listed open and no window rule
listed. The run failed on the four window rules, so ``make signoff`` would
have failed with it. 2,245 s, 18:38 to 19:16 UTC.

.. code-block:: text

   FAIL  drc          3 of 12 items passed, 2245 s
           fail rule/M2Fil.h: 27 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 2000.00) in reacq_top, ... and 24 more
           fail rule/M3Fil.h: 27 of '5.18. M3Fil.h: ...' ... and 24 more
           fail rule/M4Fil.h: 5 of '5.18. M4Fil.h: ...' at (800.00, 3200.00) in reacq_top, ... and 2 more
           fail rule/M5Fil.h: 2 of '5.18. M5Fil.h: ...' at (800.00, 3343.04) in reacq_top, (938.72, 3343.04) in reacq_top
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' ... [open: chip rule, ...]
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' ... [open: chip rule, ...]
           fail rule/M2.j: ... [open: chip rule, ...]
           fail rule/M3.j: ... [open: chip rule, ...]
           fail rule/M4.j: ... [open: chip rule, ...]
   SIGNOFF FAIL reacq_top_chip (not signed off): 0 passed; failed: drc; not run: ...
   make: *** [Makefile:298: signoff-top-chip] Error 1

The failing windows read 15.04 to 21.54% on Metal2 (``make
density-report`` on the same GDS gives the deck's figures to its rounding).

On the release 1.2 fill (top-chip-1.2a)
---------------------------------------

The same target on the layouts filled to the kit's filler rules
(``runs/fill_rules.rst``, top GDS dfe39530...), beside the top's own
sign-off (top-signoff-1.2a, SIGNOFF PASS with 31 checks, drc without the
density deck in 932 s). Every rule of the density deck passed, the global
minima too, so the only failures were the five rows listed open, which the
command reports as stale. 946 s, 19:51 to 20:10 UTC.

.. code-block:: text

   FAIL  drc          3 of 8 items passed, 946 s
           fail pending/rule/AFil.g: nothing fails under the pending row reacq_top_chip:drc:rule/AFil.g: remove the row
           fail pending/rule/M1.j: nothing fails under the pending row reacq_top_chip:drc:rule/M1.j: remove the row
           fail pending/rule/M2.j: nothing fails under the pending row reacq_top_chip:drc:rule/M2.j: remove the row
           fail pending/rule/M3.j: nothing fails under the pending row reacq_top_chip:drc:rule/M3.j: remove the row
           fail pending/rule/M4.j: nothing fails under the pending row reacq_top_chip:drc:rule/M4.j: remove the row
           note: black boxes, not checked inside: reacq_lane (passed in build/signoff/reacq_lane/report.json)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

The rows were removed, so nothing stands open in ``signoff/pending`` at
either level. The block meets the global minima on its own (Metal2 by the
least margin, 35.38%), so the chip needs no area to make up the block's
share; ``make density-report`` gives each layer's figures.
