Checks run 06: flat timing against the tile's views
===================================================

The lane ``kkr_lane`` (1100 x 150 um) holds eight hardened ``kkr_tile`` macros. Sign-off of
``lane-34`` times each tile through its Liberty view and meets setup at SS by 11.1 ps. The flat
check of ``checks-05`` links the tile's netlist and SPEF under every instance and misses by
-19.7 ps on 12 paths from tile 7's pass-through registers to ``frm_out``. We took the worst of
them apart point by point, did the same for the worst crossing hold at FF and for two tile inputs
driven by top registers, and checked the views against the tile's netlist.

Inputs were the lane's ``final.odb``, ``final.v`` and SPEF from sign-off's own extraction
(``build/signoff/kkr_lane``), the tile's ``final.v`` and SPEF from the tile's sign-off
(``build/signoff/kkr_tile_full_12b``) and the views of ``tile-12`` (``kkr_tile_ss.lib`` and
``kkr_tile_ff.lib`` of 02:26), which are the ones that sign-off of ``lane-34`` read.
``build/tile/views`` was written again at 12:04 from a changed tile SDC and was not used. Three
timings are compared:

* sign-off: an ``openroad`` session set up as sign-off's ``timing/func/SS/sta.tcl`` (database,
  SPEF, the lane's SDC, propagated clocks, on-chip variation). Its slacks equal those in
  sign-off's ``sta.tsv`` on every path below.
* flat check: the flow's report of ``checks-05``
  (``build/checks/flat_timing/func_ss/worst_path.rpt`` and ``func_ff/crossing_path.rpt``).
* flat, sta: OpenSTA 3.1.0 (``sta``) set up as ``scripts/flat_timing.tcl``.

Every path was reported with ``report_checks -format full_clock_expanded -digits 1``. All
figures are in ps. The last column of each table is the share of the slack difference (flat
check less sign-off) that the row accounts for.

Setup of frm_out[34] at SS
--------------------------

From ``u_tile7/u_pass_through.frm_stage_east[34]`` to ``frm_out[34]``, ``func``, SS. The view's
clock-to-output arc is 385.4 ps at the pin's 28.2 ps clock slew and 6.0 fF, which the lane's 5%
late derate makes 404.8 ps.

.. list-table::
   :header-rows: 1

   * - point
     - sign-off
     - flat check
     - flat, sta
     - slack share
   * - ``clk`` to the lane's leaf ``clkbuf_leaf_6_clk/Y``
     - 372.3
     - 371.3
     - 371.1
     - +1.0
   * - leaf to ``u_tile7/frm_out[34]`` (tile clock tree 234.9, register and inverter 174.6 in
       the flat check)
     - 407.5 (wire 2.7, view arc 404.8)
     - 409.5
     - 399.2
     - -2.0
   * - slew and load at the tile's output
     - 100.8, 6.0 fF
     - 104.5, 6.4 fF
     - 83.8, 4.9 fF
     -
   * - tile pin to the port (``hold45215``, ``hold48006``, ``output16497``)
     - 222.3
     - 225.2
     - 219.1
     - -2.9
   * - data arrival
     - 1002.1
     - 1006.0
     - 989.4
     - -3.9
   * - reference register of the output delay
     - ``u_adc_input.g_sample[4].sample[12]``
     - ``u_tile1/u_pass_through.frm_stage_east[221]``
     - ``u_tile0/g_fir[3].u_hilbert.offset_diff_q[2][5]``
     -
   * - its arrival as taken, after the 941 ps edge
     - 634.5 (late)
     - 533.6 (early)
     - 617.5 (late)
     - -100.9
   * - clock uncertainty
     - -30.0
     - -30.0
     - -30.0
     - 0
   * - clock reconvergence pessimism
     - 0.0
     - 11.6
     - 0.0
     - +11.6
   * - output delay
     - -470.0
     - -470.0
     - -470.0
     - 0
   * - slack
     - 73.5
     - -19.7
     - 69.1
     - -93.2

The reference row splits into -16.8 ps for the register (the two registers' late arrivals,
634.5 and 617.8 ps) and -84.1 ps for the edge: the flat check's timer takes the early arrival of
an output's reference register for setup and credits the common clock path, while sign-off's
timer takes the late arrival with no credit. Arrivals at the reference registers (early:late,
``report_arrival``) were:

.. list-table::
   :header-rows: 1

   * - corner
     - register
     - arrival
     - midpoint
   * - SS
     - ``u_adc_input.g_sample[4].sample[12]`` (sign-off)
     - 552.2:634.6
     - 593.4
   * - SS
     - ``u_tile1/u_pass_through.frm_stage_east[221]`` (flat check)
     - 533.7:617.8
     - 575.7
   * - FF
     - ``u_exchange.g_source[5].g_lane[0].one_old_q[6]`` (sign-off)
     - 323.2:373.6
     - 348.4
   * - FF
     - ``u_tile5/u_own_delay.g_stage[1].data_q[44]`` (flat check)
     - 316.9:366.7
     - 341.8

``at_mean_arrival`` picks the register nearest the mean arrival of the registers that it sees.
In sign-off's session the tiles are macros and only the lane's own registers count. In the flat
session the tiles' 41,072 registers count too, and they are clocked earlier:

.. list-table::
   :header-rows: 1

   * - corner
     - lane's registers (6,538)
     - tiles' registers (41,072)
     - all registers
     - lane less all
   * - SS
     - 593.4
     - 572.8
     - 575.6
     - 17.8
   * - FF
     - 348.4
     - 340.8
     - 341.8
     - 6.6

The data path agrees to 3.9 ps. The flat check sees 0.4 fF more on the tile's output net than
the view does and gives it a 3.7 ps slower edge, which the hold buffer passes on. In ``sta`` the
same net carries only 4.9 fF (the lane's part alone holds 3.2 fF and the tile's 2.8 fF), so the
flat session in ``sta`` is 12.7 ps early on this path. Derates are the same 0.95 and 1.05 on
cells and nets in all three.

Hold of frm_in[10] at FF
------------------------

From ``frm_in[10]`` to ``u_tile0/u_pass_through.frm_stage_west[10]``, ``func``, FF. The input
delay counts from the early arrival of the reference register in all three.

.. list-table::
   :header-rows: 1

   * - point
     - sign-off
     - flat check
     - flat, sta
     - slack share
   * - reference register's early arrival
     - 323.2
     - 317.0
     - 316.8
     - -6.2
   * - ``frm_in[10]`` to ``input15575/Y``
     - 24.0
     - 23.3
     - 23.3
     - -0.7
   * - capture clock to the lane's leaf ``clkbuf_leaf_0_clk/Y``
     - 245.6
     - 245.0
     - 245.0
     - +0.6
   * - tile's hold need from the leaf (sign-off: wire 3.0, view hold 79.3, less 2.5 of data
       wire; flat: tree 132.6, hold 0.2, less 52.2 of data inside)
     - 79.8
     - 80.6
     - 80.6
     - -0.8
   * - clock uncertainty and reconvergence pessimism
     - 8.0, 0.0
     - 8.0, 0.0
     - 8.0, 0.0
     - 0
   * - slack
     - 13.8
     - 6.8
     - 6.5
     - -7.0

All of the difference but 0.9 ps is the reference register, chosen from a mean that is 6.6 ps
earlier in the flat session.

Tile inputs from top registers
------------------------------

The flat check reports no such path, so sign-off is set against the flat session in ``sta``.
``u_bias_loop.tile_bias[7]`` to ``u_tile0/bias_data[7]`` has the least setup slack of any tile
input driven by a top register at SS, and ``u_nco.tile_freq[0]`` to ``u_tile0/nco_freq[0]`` the
least hold slack at FF. The tile's need is its setup or hold constraint plus the data wire to the
pin less the clock wire, in the view, and the data delay inside plus the register's check less
the tile's clock tree, in the netlist, both counted from the lane's leaf buffer.

.. list-table::
   :header-rows: 1

   * - path
     - point
     - sign-off
     - flat, sta
     - slack share
   * - ``bias_data[7]``, SS setup
     - launch clock and lane data to ``rebuffer36/Y``
     - 1058.3
     - 1056.6
     - +1.7
   * -
     - capture clock to ``clkbuf_leaf_0_clk/Y`` (early)
     - 1283.5
     - 1282.8
     - -0.7
   * -
     - tile's setup need from the leaf
     - -24.8
     - -25.9
     - +1.1
   * -
     - uncertainty, reconvergence pessimism
     - -30.0, +20.6
     - -30.0, +20.6
     - 0
   * -
     - slack
     - 240.6
     - 242.7
     - +2.1
   * - ``bias_data[7]``, FF hold
     - lane data to ``rebuffer36/Y``
     - 511.9
     - 510.8
     - -1.1
   * -
     - capture clock to ``clkbuf_leaf_0_clk/Y`` (late)
     - 245.6
     - 245.0
     - +0.6
   * -
     - tile's hold need from the leaf
     - 66.5
     - 67.2
     - -0.7
   * -
     - slack (pessimism -12.0 in both)
     - 203.9
     - 202.6
     - -1.3
   * - ``nco_freq[0]``, FF hold
     - lane data to ``_08248_/Y``
     - 375.8
     - 375.4
     - -0.4
   * -
     - capture clock to ``clkbuf_leaf_0_clk/Y`` (late)
     - 245.6
     - 245.0
     - +0.6
   * -
     - tile's hold need from the leaf
     - 85.0
     - 85.2
     - -0.2
   * -
     - slack (pessimism -23.7 in both)
     - 60.9
     - 61.0
     - +0.1

On paths into a tile both timings take the same registers and edges, and the view agrees with the
netlist to 2.1 ps.

The views against the netlist
-----------------------------

``scripts/view_compare.tcl`` times one side in each session: the tile's netlist with a SPEF, or
a wrapper around one instance of the view. Both sides get the clock at the ``clk`` port with a
given slew, a delay of 0 and a given slew on every other input, and a given load on every
output. A port's setup constraint is the period less its setup slack, its hold constraint the
negated hold slack, and an output's arrival is the clock-to-output delay. ``scan_en`` is held at
0 as in the views. Each case is timed without derates and with the lane's 5%.
``scripts/view_compare.py`` pairs the two sides and groups the ports. It exits 1 when a group
differs by more than 3 ps (output slews are listed but not judged) and 2 when a file is missing
or a line cannot be parsed::

    VIEW_COMPARE_SIDE=netlist VIEW_COMPARE_CORNER=ss VIEW_COMPARE_TILE=kkr_tile \
    VIEW_COMPARE_LIBS="<SS cell libraries>" VIEW_COMPARE_NETLIST=build/signoff/kkr_tile_full_12b/layout/final.v \
    VIEW_COMPARE_SPEF=build/signoff/kkr_tile_full_12b/parasitics/SS.spef \
    VIEW_COMPARE_CASES="25 20 4 25 20 8 25 100 20 0 20 4 80 20 4" VIEW_COMPARE_OUT=<folder>/netlist_ss.tsv \
    sta -no_splash -threads 1 -exit scripts/view_compare.tcl
    # the same with VIEW_COMPARE_SIDE=view and VIEW_COMPARE_VIEW=<views>/kkr_tile_ss.lib, then FF with
    # cases "15 10 4 15 10 8 15 50 20 0 10 4 40 10 4"
    scripts/view_compare.py --netlist <folder>/netlist_ss.tsv <folder>/netlist_ff.tsv \
        --view <folder>/view_ss.tsv <folder>/view_ff.tsv --derate on

The cases are clock slew, input slew (ps) and load (fF). The lane gives the tiles' clock pins
about 22 to 28 ps at SS (tiles 0 and 7) and 13.4 to 22.3 ps at FF (all eight), and at FF it
loads the tiles' outputs with 2.9 fF (``fld``) to 9.7 fF (``scan_out``) on average, at most
17.3 fF. The table holds the lane's case (SS 25 ps, 20 ps, 8 fF, FF 15 ps, 10 ps, 8 fF) with
derates, view less netlist, against the tile's sign-off SPEF. A negative setup, hold or clock-to-output maximum, and a positive
clock-to-output minimum, is optimistic in the view.

.. list-table::
   :header-rows: 1

   * - group
     - check
     - SS range
     - SS ports over 3 ps
     - FF range
     - FF ports over 3 ps
   * - ``adc_*``
     - setup, hold
     - -0.5 to 3.0, -3.0 to 0.2
     - 1, 0
     - -0.6 to 1.6, -1.3 to 0.5
     - 0, 0
   * - ``xn_*``
     - setup, hold
     - -0.1 to 4.6, -5.6 to -0.9
     - 11, 34
     - 0.7 to 2.9, -3.2 to -0.4
     - 0, 1
   * - ``bias_*``
     - setup, hold
     - -0.5 to 0.8, -1.0 to 0.2
     - 0, 0
     - 0.0 to 0.9, -0.8 to 0.2
     - 0, 0
   * - ``nco_*``
     - setup, hold
     - -1.0 to 1.3, -1.8 to 0.9
     - 0, 0
     - -0.4 to 0.9, -1.1 to 0.3
     - 0, 0
   * - ``frm_in*``
     - setup, hold
     - -2.2 to 4.3, -4.8 to 1.7
     - 5, 14
     - -1.3 to 2.9, -2.6 to 1.3
     - 0, 0
   * - ``rst_n``
     - setup, hold
     - 0.1, -0.5
     - 0, 0
     - 0.4, -0.2
     - 0, 0
   * - ``scan_*``
     - setup, hold
     - -1.1 to 3.9, -3.5 to 0.6
     - 1, 1
     - -0.3 to 1.8, -2.2 to 0.1
     - 0, 0
   * - ``xo_*``
     - clock to output max, min
     - -1.8 to 5.0, -1.6 to 3.6
     - 5, 1
     - -1.1 to 2.0, -1.2 to 1.5
     - 0, 0
   * - ``bsum_*``
     - clock to output max, min
     - -0.9 to 5.3, -2.6 to 4.5
     - 6, 3
     - -1.1 to 2.0, -2.3 to 1.8
     - 0, 0
   * - ``fld_*``
     - clock to output max, min
     - -0.4 to 4.8, -0.5 to 4.3
     - 21, 11
     - -0.7 to 1.8, -0.7 to 1.5
     - 0, 0
   * - ``frm_out*``
     - clock to output max, min
     - -6.7 to 10.5, -7.5 to 11.9
     - 159, 165
     - -4.0 to 4.4, -3.7 to 4.1
     - 24, 20
   * - ``scan_out*``
     - clock to output max, min
     - -2.7 to 3.3, -2.1 to 2.6
     - 1, 0
     - -2.0 to 1.0, -1.7 to 0.6
     - 0, 0

The most optimistic entries at SS are ``frm_out[182]`` (clock to output 482.1 ps in the netlist,
475.4 ps in the view), ``frm_out[167]`` (minimum 391.8 and 403.6 ps) and ``xn_data[214]`` (hold
112.5 and 106.9 ps). The other cases give the same ranges within 2.2 ps.

Timed against the SPEF that the views were written from (the flow's ``13_final.spef`` of
``tile-12``), every setup, hold and clock-to-output figure agrees within 2.5 ps in every case,
and the output slews within 5.1 ps (``view compare PASS``). The differences above therefore come
from the parasitics: the views follow the flow's extraction, while the lane's sign-off and the
flat check read sign-off's.

Further points on the views:

* The clock-to-output arcs hold the tile's clock insertion. At SS the view's latest clock tree
  arc rises from 219.5 ps at a sharp rising clock to 281.6 ps at 312 ps, and ``frm_out[34]``'s
  arc of 385.4 ps is the tree, the register and the output inverter together. For the same
  reason all but 2 of the 751 setup constraints are negative.
* The arcs were taken across the clock slew axis (0 to 312 ps), not at one slew. The view agrees
  with its own netlist at 0, 25 and 80 ps (SS) and at 0, 15 and 40 ps (FF). The output slew tables
  depend on the load only.
* The setup and hold constraints carry the views SDC's derates. In the lane's case they are 7.7
  to 18.4 ps above the netlist timed without derates at SS, and 4.3 to 9.8 ps at FF. The timer does not derate
  check arcs, so the lane sees them derated once. The clock-to-output arcs are written without
  derates (within 2.6 ps of the netlist timed without them) and the lane's timer derates them, once too.

Causes and fixes
----------------

The -93.2 ps between the flat check and sign-off on ``frm_out[34]`` has three causes, largest
first.

* The reference edge (-72.5 ps). The port budgets count from a register's clock pin
  (``-reference_pin``). For an output's setup the flat check's timer takes that pin's early
  arrival and credits the common clock path, and sign-off's timer takes the late arrival. The
  budget is meant to count from the mean arrival, which lies midway. At SS sign-off is therefore
  41 ps optimistic on the setup and the hold of every output on ``clk``, and the flat check about
  30 ps pessimistic on their setup.
  The fix belongs in the constraints: give outputs their budget against the number, for example
  ``set_output_delay -clock clk -max [expr {470 - [mean_clock_arrival clk]}]`` and the ``-min``
  alike, which ``signoff help timing`` offers beside ``at_mean_arrival``. Then no timer reads an edge or a credit into the
  reference. On ``frm_out[34]`` sign-off would give 32.3 ps and the flat check, with the next
  fix, 28.4 ps. The inputs may stay on ``-reference_pin``, where both timers take the
  conservative edge.
* The reference register (-16.8 ps at SS, -6.2 ps on the FF hold). The flat session counts the
  tiles' registers into the mean and picks a register 17.8 ps (SS) or 6.6 ps (FF) earlier. The
  fix belongs in the flat check's reference. ``scripts/flat_timing.tcl`` should leave the pins
  under the tile instances out of the register query while the SDC is read, then restore it.
  With ``sta::all_registers`` wrapped that way (the global ``all_registers`` needs the same in
  the flow's timer), the flat session in ``sta`` chose sign-off's registers at both corners. It
  then gave the required time of sign-off on ``frm_out[34]`` (1075.5 ps, slack 86.2 ps) and 13.0
  ps on the FF hold (sign-off 13.8 ps). The lane's clock tree could close the gap instead, by
  delaying the tiles' clock pins by about 20 ps at SS, but sign-off's worst setup (11.1 ps, tile 0
  to the decimator) starts in a tile and would lose as much, so we do not propose it.
* The views' parasitics (-3.9 ps on this path: 2.0 ps in the arc and 2.9 ps from its output
  slew, less 1.0 ps that the view's heavier clock pin adds to the lane's leaf buffer; up to 7.5
  ps optimistic on ``frm_out`` and 5.6 ps on ``xn`` hold at SS). The fix belongs in the tile's views. The VIEWS section of
  ``flow/tile/tile.mk`` should pass sign-off's SPEF of the tile (``parasitics/SS.spef`` and
  ``FF.spef``) to ``views.tcl`` in place of ``13_final.spef``, since the views reproduce their
  source within 2.6 ps.

Derates play no part: the factors are the same and each arc is derated once in both timings.
Reconvergence pessimism differs only through the reference edge.

Checks of the comparison
------------------------

.. list-table::
   :header-rows: 1

   * - input
     - what it printed
   * - a view file that does not exist
     - ``view compare: no file .../none.lib``, exit 1
   * - a results file that does not exist
     - ``view compare ERROR: no file .../missing.tsv``, exit 2
   * - a results file cut in the middle of a line
     - ``view compare ERROR: ...:101: cannot parse 'netlist ss 25 20 4 on setup'``, exit 2
   * - a results file of the first 100 lines only
     - ``view compare ERROR: 33201 measurements on one side only ...``, exit 2
   * - the SS setup of ``adc_data[26]`` set to ``none`` on both sides
     - ``untimed on both sides: adc_data[26]``, ``view compare FAIL``, exit 1
   * - the views against sign-off's SPEF of the tile
     - ``view compare FAIL: 93 groups differ by more than 3 ps or have untimed ports``, exit 1
   * - the views against the flow's SPEF
     - ``view compare PASS``, exit 0

A first version of the script changed the output load between cases without reading the SPEF
again. The timer kept the reduced parasitics of the first load, and the netlist then looked up to
50 ps faster than the view at 20 fF. The script now reads the SPEF again for every case.

Not checked
-----------

* The flat check's timer itself was not run. Its figures are those of ``checks-05``, and its
  reading of the reference edge is taken from its reports (the early arrival 533.6 ps of
  ``u_tile1/...frm_stage_east[221]``, equal to the early arrival in ``sta``).
* The fixes were not applied. The constraints change was worked out by hand from the reports,
  and the reference fix was tried in ``sta`` only.
* The ``shift`` mode and the typical view were not compared.
* The tile's outputs were compared at loads of 4 to 20 fF. The largest load in the lane,
  17.3 fF on ``xo``, lies within that range.

Fixes applied
-------------

* The flat check's reference (commit e0c212b): ``scripts/flat_timing.tcl`` keeps the pins under
  the tile instances out of ``all_registers`` and ``sta::all_registers`` while the SDC is read, and
  the four sessions run in ``sta``, the timer that sign-off runs, side by side (about 4 minutes
  each). On the lane-34 layout, func at SS went from -19.7 to +16.8 ps.
* The views' parasitics (commit ff50f12): the tile's views are written on sign-off's own
  extraction (``signoff run --only parasitics`` into ``build/signoff/kkr_tile_extraction``).
* The reference edge in the constraints was not changed. Sign-off's ``sdc`` check reads the
  SDC's port delays as numbers against its limits, and a budget written as
  ``470 - [mean_clock_arrival clk]`` would no longer read as the specification's 470 ps. The
  layout flow keeps timing outputs from the reference pin's early edge, 42 to 58 ps more
  pessimistic than sign-off; a shift of the flow's output budgets by half of the reference pin's
  early-late gap was tried (lane-38, ``runs/lane-38_flow_trials.rst``) and not kept, since the
  route stage of that build stopped at -87.9 ps on a path that the shift did not touch.
