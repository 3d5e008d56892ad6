Figures for spare cells and decoupling (release 1.4)
====================================================

Release 1.4 puts spare cell groups and decap cells into the fill places of
the routed 1.3 databases. The kit's Liberty gives the decap cells no
capacitance, so we simulated them, and we took the spare mix's leakage, size
and pin loads, the drive of the candidate buffers and the block's switched
capacitance from the kit's views and the project's sign-off records.

Run spare-figures-1, on commit 0dc3adb with the two scripts of this record
added:

.. code-block:: text

   $PYTHON_EXE scripts/decap_capacitance.py --work <work folder>
   $PYTHON_EXE scripts/cell_figures.py

``scripts/decap_capacitance.py`` reads each cell from the kit's SPICE cell
netlist and writes one ngspice deck a corner, with each cell alone on its own
supply, into a work folder outside the repository, beside a copy of the kit's
ngspice ``.spiceinit``. It takes the capacitance from an AC analysis at 1, 10
and 100 MHz (C = Im(I) / (2 pi f V), with 1 V of AC) and the leakage from the
operating point of the same deck. It stops on a cell that the netlist or the
LEF lacks, on an ngspice error or exit code, and on a result line that is
missing. ``scripts/cell_figures.py`` reads the three corner Liberty files of
the platform, the cell LEF, the platform's ``setRC.tcl`` (which the flow
sources) and the transition limit of the lane's functional SDC.

The corners are the project's: slow is ``mos_ss`` at 1.08 V and 125 C, typ
``mos_tt`` at 1.20 V and 25 C, fast ``mos_ff`` at 1.32 V and -40 C.

Decap capacitance
-----------------

.. list-table:: Capacitance between VDD and VSS (ngspice), fF
   :header-rows: 1

   * - cell
     - width (sites)
     - slow
     - typ
     - fast
     - typ per um2
     - typ per site
   * - ``sg13g2_decap_4``
     - 1.92 um (4)
     - 17.07
     - 17.92
     - 18.62
     - 2.469
     - 4.480
   * - ``sg13g2_decap_8``
     - 3.36 um (7)
     - 33.77
     - 35.48
     - 36.87
     - 2.793
     - 5.068
   * - ``sg13g2_fill_1`` to ``_8``
     - 1 to 8
     - 0
     - 0
     - 0
     - 0
     - 0

The capacitance is the same at 1, 10 and 100 MHz to four digits. Per unit
area at the slow corner, ``sg13g2_decap_8`` gives 2.659 fF/um2 and 4.824 fF
a site, ``sg13g2_decap_4`` 2.352 fF/um2 and 4.267 fF a site. The larger cell
gives more per site because it is seven sites wide, not eight. The fill
cells are empty subcircuits in the kit's netlist and read exactly zero.

To turn a count into capacitance, 1 nF takes 28,190 ``sg13g2_decap_8`` at
typ (358,000 um2) and 29,620 at slow. As a ceiling, the 1.3 final layouts
hold 15,377 ``sg13g2_fill_8`` and 3,982 ``sg13g2_fill_4`` in the lane and
23,570 and 4,095 at the top. If every one of them took a decap of its width
this would give 0.62 nF a lane and 0.91 nF at the top (typ). The places that
pass the wiring query will be fewer.

Leakage
-------

The Liberty unit is 1 pW in all three files, and the table gives nW.
``cell_leakage_power`` is the Liberty's average over states. Every spare
input is tied low, so the column "tied" gives the Liberty's state with every
input low (for the flip-flops, with the clear held and Q at 0). For the
decaps, the ngspice figure from the same deck is given beside the Liberty's.

.. list-table:: Leakage, nW, and size
   :header-rows: 1

   * - cell
     - area (um2)
     - slow avg / tied
     - typ avg / tied
     - fast avg / tied
     - input pins, typ (fF)
   * - ``sg13g2_tielo``
     - 7.26
     - 0.013
     - 0.058
     - 0.247
     -
   * - ``sg13g2_nand2_1``
     - 7.26
     - 0.316 / 0.046
     - 0.081 / 0.049
     - 0.185 / 0.142
     - A 2.89, B 2.98
   * - ``sg13g2_nor2_1``
     - 7.26
     - 0.409 / 0.270
     - 0.083 / 0.087
     - 0.198 / 0.158
     - A 3.04, B 2.92
   * - ``sg13g2_inv_1``
     - 5.44
     - 0.307 / 0.135
     - 0.063 / 0.044
     - 0.118 / 0.079
     - A 2.87
   * - ``sg13g2_a21oi_1``
     - 9.07
     - 0.439 / 0.181
     - 0.114 / 0.093
     - 0.292 / 0.221
     - A1 3.01, A2 3.05, B1 2.88
   * - ``sg13g2_o21ai_1``
     - 9.07
     - 0.493 / 0.110
     - 0.127 / 0.082
     - 0.373 / 0.231
     - A1 3.37, A2 3.34, B1 3.21
   * - ``sg13g2_mux2_1``
     - 18.14
     - 1.057 / 0.752
     - 0.246 / 0.223
     - 0.559 / 0.535
     - A0 2.78, A1 2.88, S 5.05
   * - ``sg13g2_xor2_1``
     - 14.52
     - 0.862 / 0.674
     - 0.185 / 0.195
     - 0.408 / 0.431
     - A 5.75, B 5.14
   * - ``sg13g2_dfrbpq_1``
     - 48.99
     - 2.384 / 2.165
     - 0.511 / 0.445
     - 1.055 / 0.932
     - CLK 2.77, D 1.42, RESET_B 5.09
   * - ``sg13g2_sdfrbpq_1``
     - 63.50
     - 3.304 / 2.781
     - 0.721 / 0.624
     - 1.531 / 1.389
     - CLK 2.94, D 2.77, RESET_B 5.10, SCD 2.88, SCE 4.84
   * - ``sg13g2_buf_4``
     - 14.52
     - 1.653 / 2.049
     - 0.337 / 0.383
     - 0.620 / 0.741
     - A 3.70
   * - ``sg13g2_buf_8``
     - 23.59
     - 3.371 / 4.227
     - 0.693 / 0.790
     - 1.303 / 1.500
     - A 8.57
   * - ``sg13g2_buf_16``
     - 45.36
     - 6.741 / 8.454
     - 1.385 / 1.580
     - 2.606 / 3.000
     - A 17.05
   * - ``sg13g2_inv_8``
     - 18.14
     - 2.451 / 1.081
     - 0.504 / 0.348
     - 0.948 / 0.632
     - A 22.45
   * - ``sg13g2_inv_16``
     - 34.47
     - 4.903 / 2.163
     - 1.008 / 0.697
     - 1.895 / 1.265
     - A 43.54
   * - ``sg13g2_decap_4``
     - 7.26
     - 0.099 (ngspice 0.099)
     - 0.396 (0.396)
     - 1.469 (1.469)
     -
   * - ``sg13g2_decap_8``
     - 12.70
     - 0.197 (0.200)
     - 0.791 (0.803)
     - 2.937 (2.987)
     -
   * - ``sg13g2_fill_1`` to ``_8``
     - 1.81 to 14.52
     - 0 (0)
     - 0 (0)
     - 0 (0)
     -

The decap's source, drain and bulk are tied together, so its leakage is gate
tunnelling alone. It rises with voltage and with the thinner oxide of the
fast models, so the decaps leak most at the fast corner, while logic leaks
most at the slow corner (125 C). ngspice and the Liberty agree within 1.7%.
At the ceiling above, the lane's decaps would leak 51 uW at fast and 14 uW
at typ, against 5.0 uW of leakage for the whole lane in its sign-off power
(typ). That is small beside the lane's 19.70 mW, but it means the decaps
would leak more than the logic and must be reported apart, as the plan says.

Buffer for a 200 um net
-----------------------

The net is 200 um at the larger of the Metal2 and Metal3 values in
``setRC.tcl`` (0.1828 fF/um of Metal3 and 2.535 ohm/um of Metal2), with four gate
inputs of 5.31 fF, the largest input pin of the logic cells in the mix at
slow (``sg13g2_xor2_1`` A). That is 57.8 fF in all. The limit is the
``set_max_transition 1.263`` on the design in the functional SDC. The
lane's and the top's limits files hold no transition limit. Slews are read
from the slow Liberty's tables at an input slew of 0.33 ns and at the limit.
The far end adds the wire's Elmore delay as sqrt(s^2 + (ln 9 x tau)^2).

.. list-table:: Slow corner, 57.8 fF on 200 um
   :header-rows: 1

   * - buffer
     - max_capacitance
     - output slew, input 0.33 ns
     - output slew, input 1.263 ns
     - far end, input 1.263 ns
     - length at the limit
   * - ``sg13g2_buf_2``
     - 0.60 pF
     - 0.197 ns
     - 0.214 ns
     - 0.219 ns
     - 1,270 um
   * - ``sg13g2_buf_4``
     - 1.20 pF
     - 0.122 ns
     - 0.156 ns
     - 0.162 ns
     - 1,408 um
   * - ``sg13g2_buf_8``
     - 2.40 pF
     - 0.077 ns
     - 0.110 ns
     - 0.118 ns
     - 1,447 um

``sg13g2_buf_4`` is strong enough for a 200 um net. It reaches 13% of the
data limit and 5% of its maximum load, and stays under the 0.32 ns clock
path limit as well. ``sg13g2_buf_8`` gains only 40 um of reach, because the
wire's own resistance sets the limit beyond about 1 mm, and it costs 1.6
times the area, twice the leakage and 2.3 times the input load. We take
``sg13g2_buf_4``. The OpenSTA timer gave the same output slews for
``sg13g2_buf_4`` at this load (0.1218 and 0.1558 ns rising).

Switched capacitance
--------------------

C_sw = P / (V^2 f), at 1.2 V and 115 MHz, from sign-off's power on the
testbench's workload at the typical corner. The lane's figure is row
``reacq_lane_eco`` of ``runs/signoff.csv`` (run eco-lane-signoff-2) and the
top's is row ``reacq_top_eco`` (run eco-top-signoff-2). Run release-1.3
repeated both (19.703 and 90.495 mW). The top's figure holds its four lanes.
Sign-off's power check counts each ``reacq_lane`` at the 19.7 mW of its own
run (its note), its macro power is 78.81 mW, and the top's own instances,
its two SRAMs included (0.5 uW), add up to 11.683 mW in the same check.

.. list-table:: Switched capacitance a core cycle
   :header-rows: 1

   * - part
     - power (mW)
     - C_sw (nF)
   * - one lane
     - 19.703
     - 0.1190
   * - the top's own logic (90.495 - 4 x 19.703)
     - 11.683
     - 0.0706
   * - the whole block (top with four lanes)
     - 90.495
     - 0.5465
   * - the plan's round figure
     - 90
     - 0.5435

The plan's 0.54 nF follows from 90 mW, and 0.55 nF is the closer round
figure for 90.49 mW. The 1.2 figures (19.7027 and 90.4933 mW) give the same
values to four digits. Matching the lane's 0.119 nF one to one would take
about 3,350 ``sg13g2_decap_8`` (42,600 um2) at typ.

Not checked
-----------

- The capacitance is that of the kit's schematic netlist. The n-well
  junction and the rail metal of the drawn cell are not in it, and the kit
  has no extracted netlist of these cells, so the figures are a lower bound.
- The kit's models are quasi-static, so the channel's series resistance
  does not appear in the AC result, and the flat capacitance up to 100 MHz
  says nothing about it. It was not simulated.
- The decoupling that the idle logic and the SRAMs already give is not
  counted.
- Sign-off's power leaves glitch power out (its note), so C_sw is a lower
  bound.
- The far-end slew is a hand formula on ``setRC.tcl`` values, not an
  extracted net.

The scripts were seen to fail on bad inputs. ``decap_capacitance.py`` exits
1 on a cell that the netlist lacks (``sg13g2_decap_16``), and a copy of it
that names a model section the kit lacks (``mos_xx``) stops on ngspice's
exit 1. ``cell_figures.py`` exits 1 on an SDC with no transition limit.
