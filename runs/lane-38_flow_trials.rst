Lane runs 36 to 40: hold buffers, output budgets and the route stage's gates
============================================================================

lane-33 ended with 5,174 hold buffers in the top. We sorted them by what each one's chain of
repeaters finally drives (``12_final.def`` of lane-33):

.. list-table::
   :header-rows: 1

   * - Load
     - lane-33
     - lane-36
   * - registers and logic of the top
     - 4,097
     - 4,145
   * - ``fld_data`` ports
     - 813
     - 498
   * - tiles' ``frm_in``
     - 446
     - 172
   * - ``frm_out`` ports
     - 353
     - 5

The tree stage adds about 1,400 of them on placement estimates, and the route stage about 3,000
on the global routes, almost all between the top's own registers. At SS the 5% derates on a
clock path of 560 to 620 ps take about 57 ps from any hold check between two registers whose
paths part near the root, and the tree builder's paths into the exchange's relays are 14 cells
deep (lane-38: ``clkbuf_0_clk`` to ``clkbuf_leaf_161_clk``, then the relay gate, 670 ps on
placement estimates and 748 ps on global routes).

Output budgets in the flow
--------------------------

The layout tool's timer counts an output's budget from the reference pin's early arrival for
setup and from its late arrival for hold, with reconvergence credit; sign-off's timer takes the
late arrival for setup and the early one for hold. On the same routed lane (lane-34 netlist and
sign-off SPEF, ``build/lead/ref``):

.. list-table::
   :header-rows: 1

   * - Check
     - Layout tool
     - OpenSTA, as sign-off
   * - ``fld_data[0]`` hold at FF
     - +84.8 ps
     - +126.5 ps
   * - ``frm_out[34]`` hold at FF
     - +89.8 ps
     - +131.6 ps
   * - ``fld_data[0]`` setup at SS
     - +189.2 ps
     - +247.1 ps
   * - ``adc_data[5]`` setup at SS
     - +54.2 ps
     - +54.3 ps
   * - ``adc_data[5]`` hold at SS
     - +170.9 ps
     - +170.2 ps

Inputs agree, outputs differ by 42 ps (hold at FF) to 58 ps (setup at SS), so the flow padded
output ports that sign-off does not need padded. lane-38 gave the flow alone (not sign-off) output
budgets shifted by half of the reference pin's early-late gap (43.8 ps for setup, 24.1 ps for
hold), through a variable that the SDC reads and sign-off never sets. The tree stage then added
1,441 hold buffers against 1,482. The route stage stopped at -87.9 ps of setup on the global
routes, on a path from an exchange relay to ``u_tile7/xn_data[207]`` whose launching clock came
180 ps after the mean (753 ps): the repair had landed differently, on a path the shift does not
touch. The shift was not kept (patch kept outside the repository); the flow's pessimism on
outputs stays a listed weakness.

Stronger clock buffers
----------------------

lane-39 built the tree from BUFx12f, BUFx16f and BUFx24 with a BUFx24 root and a slew aim of 70 ps
at SS, where lane-36 used BUFx4, BUFx8 and BUFx12f at 60 ps:

.. list-table::
   :header-rows: 1

   * - Tree stage (placement estimate)
     - lane-36
     - lane-39
   * - insertion at SS
     - 623.6 ps
     - 559.5 ps
   * - skew at SS
     - 23.5 ps
     - 25.9 ps
   * - setup
     - +0.7 ps
     - +5.2 ps
   * - hold buffers
     - 1,482
     - 1,639

The route stage's global route after repair left 2 tracks of overflow at (484.5, 55.9), in the
rows under tile 3's pin field, and the flow stopped there. Two trials of the same buffers on the
tree stage alone (``build/lead/ctsv``) ended with 2 tracks of overflow and with one slew of 323 ps
against 320 ps. The stock buffers were kept.

Route stage gates
-----------------

lane-40 (tile-14's views, stock tree) stopped on "1 tracks of overflow" that was not there: the
router keeps its congestion markers in the database, and when a route stores none it writes the
earlier route's markers into the new report (GRT-1279). ``route_globally`` now drops the
markers before each route. The route stage also repairs slew and load once more on its second
global route, up to two rounds, before it judges the limits, after the one slew of 323 ps
above.
