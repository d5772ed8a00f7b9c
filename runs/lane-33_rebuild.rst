Lane runs 31 to 35: rebuild, routes without overflow, and the whole sign-off
============================================================================

The lane was rebuilt from synthesis, on the tile views of ``tile-12``, with the flow of commit
``efd9f84`` (``make final-lane gds-lane``, 8 threads). The sign-off misses of ``lane-30`` led the
changes:

* power and IR stopped, and 18 nets had partial parasitics, on the port buffers named
  ``scan_out[N]_buffer``. The stitch now names its cells without brackets, and each scan output is
  driven by ``scan_en`` AND the chain's last element, then a port buffer, so that it stays low in
  functional mode. That also clears the four-state miss: chains 0, 1 and 5 to 7 end on datapath
  flops without reset.
* 60 clock-gate ``SE`` pins broke the slew limit. The ``scan_en`` tree is now built by location
  in the clock-tree stage (6,832 pins, 264 ``BUFx4``, at most 40 pins a net) and repaired again on
  the global routes; no pin is over a slew or capacitance limit before detailed routing.
* the ADC input paths missed setup behind six hold buffers each. Each stage now reads the port
  budgets again on its own parasitics, so hold repair no longer pads those inputs.
* the layout tool's noise cures put 20,378 buffers into 15,164 nets on the global routes of
  ``lane-31``; they are off.

The first rebuilds moved the global-route overflow from spot to spot, 1 to 44 tracks, under the
tiles' central pin clusters, in the NCO guide regions and among packed hold buffers. ``lane-33``
has every global route without overflow, with the cell-free rows along the tile row, the
repeaters at the south pins moved under their pins, the cell padding set in every stage, the
capacity cuts of ``doc/floorplan_lane.rst`` and the placement guides at a density of 0.35.

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - result
   * - ``lane-31``
     - new netlist; scan-out gates; ``scan_en`` tree; port budgets on each stage's parasitics;
       noise cures off
     - routed clean, 0 overflow; sign-off ``--only`` (``build/signoff/lane31_quick``): setup
       +38.7 ps at SS, hold +9.6 ps at FF; power, parasitics and placement pass; 9 ``scan_out``
       ports have no buffer; IR 3.11% on VDD
   * - ``lane-32``
     - a buffer after each scan-out gate
     - 2 tracks over on the route stage's second global route; stopped there
   * - ``lane-33``
     - repeaters under the south pins, padding in every stage, guides at 0.35, ECO stage
     - 0 overflow in every global route, 0 router violations, 45,973 cells; flow's final report
       -5.6 ps at SS (2 endpoints at ``frm_out``), hold +13.0 ps at FF
   * - ``lane-34``
     - whole sign-off of ``lane-33`` (``make signoff-lane``)
     - see below
   * - ``lane-35``
     - whole sign-off of ``lane-33`` again with the pending list corrected and ``--record``
     - see below

A try on ``lane-33`` that swapped the 490 port buffers that hold repair had sized into
``HB1xp67`` back to ``BUFx2`` in the ECO stage ended at -9.0 ps in the flow's final report: the
ECO's own hold repair, judging from another reference pin, put new hold buffers on the same
paths. It was not kept.

Sign-off of lane-33 (lane-34)
-----------------------------

``make signoff-lane`` (``signoff run -j 8 signoff/kkr_lane.toml --out build/signoff/kkr_lane``).
The checks themselves, as printed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  equiv        6 of 6 items passed, 58 s
    PASS  bench        15 of 15 items passed, 120 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 165 s
    PASS  placement    4 of 4 items passed, 174 s
    PASS  gatesim      22 of 22 items passed, 261 s
    PASS  rtl          7 of 7 items passed, 338 s
    PASS  mutants      2 of 2 items passed, 498 s
    PASS  grid         7 of 7 items passed, 990 s
    PASS  macros       7 of 7 items passed, 1028 s
    FAIL  power        4 of 5 items passed, 1313 s
    FAIL  parasitics   3 of 4 items passed, 1617 s
    FAIL  electrical   13 of 14 items passed, 1617 s
    FAIL  slack        36 of 37 items passed, 1618 s
    PASS  corners      11 of 11 items passed, 1618 s
    PASS  crossings    6 of 6 items passed, 1645 s
    PASS  exceptions   3 of 3 items passed, 2294 s
    PASS  clocks       16 of 16 items passed, 2294 s
    PASS  constrained  19 of 19 items passed, 2294 s
    PASS  sdc          23 of 23 items passed, 2295 s
    FAIL  ir           0 of 3 items passed, 3303 s
    PASS  lvs          7 of 7 items passed, 3598 s
    PASS  routing      5 of 5 items passed, 4237 s
    PASS  drc          3 of 3 items passed, 5178 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
            fail drop/VDD: 3.0784 % (at most 2), 21.5 mV at u_tile2 (349.704, 92.157)
            fail drop/VSS: 2.3503 % (at most 2), 16.5 mV at clkbuf_leaf_26_clk (545.994, 147.42)
    SIGNOFF FAIL kkr_lane (not signed off): 24 passed; failed: power, ir, parasitics, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Every FAIL but ``ir`` came from a row of ``signoff/pending`` that nothing failed under any more
(``nothing fails under the pending row ...: remove the row``): the checks' own items passed.
``record`` stopped because ``runs/signoff.csv`` had no row for the lane yet. DRC ran on 330 of
the die's 1,650 windows with no violation; 280,154 markers lie in the 15 rules that stock blocks
break too. Sign-off's own figures: clock latency 593 ps and skew 60.5 ps at SS, the registers on
port paths within 30.3 ps of the mean arrival (at most 47.05 ps), 231,327 cells over both levels,
utilization 44.1% of the core with the tiles.
Timing by sign-off's reports, worst of each mode and corner:

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - +11.1 ps
     - +38.9 ps
     - +178.8 ps
     - +24.3 ps
     - +245.9 ps
     - +12.2 ps
   * - shift
     - +346.2 ps
     - +38.9 ps
     - +531.9 ps
     - +24.3 ps
     - +633.1 ps
     - +12.2 ps

Power on the virus run: 271.9 mW, of which the eight tiles 215.0 mW (26.88 mW each, from the
tile's own run) and the top's own cells 56.9 mW (switching 33.7 mW, internal 23.2 mW, clock
6.6 mW), four and a half times the 12.3 mW that the floorplan's IR estimate assumed. IR: 3.08% on VDD and
2.35% on VSS against 2.0%; the maps are ``doc/images/ir_lane_VDD.png`` and
``ir_lane_VSS.png`` (``make ir-maps-lane``). The estimate of ``scripts/ir_estimate.py`` with the
measured powers (26.88 mW a tile, 56.9 mW for the top) reads 1.29%, so it leaves out resistance
that sign-off counts; the bands' grid is the next thing to size.

Whole run with the corrected pending list (lane-35)
---------------------------------------------------

``signoff run -j 8 signoff/kkr_lane.toml --out build/signoff/kkr_lane --record`` on the same
layout, with ``signoff/pending`` listing only the IR drop and the flat-timing miss (commit
``46b8e97``). The lane's figures were written to ``runs/signoff.csv``. The verdict is
``SIGNOFF OPEN``: every check passes but ``ir``, which stands in the pending list::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 74 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 85 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 227 s
    PASS  coverage     3 of 3 items passed, 304 s
    PASS  crossings    6 of 6 items passed, 396 s
    PASS  gatesim      22 of 22 items passed, 424 s
    PASS  placement    4 of 4 items passed, 591 s
    PASS  rtl          7 of 7 items passed, 649 s
    PASS  mutants      2 of 2 items passed, 824 s
    PASS  lvs          7 of 7 items passed, 2355 s
    PASS  power        4 of 4 items passed, 2525 s
    PASS  parasitics   3 of 3 items passed, 2732 s
    PASS  electrical   13 of 13 items passed, 2732 s
    PASS  slack        36 of 36 items passed, 2733 s
    PASS  corners      11 of 11 items passed, 2733 s
    PASS  drc          3 of 3 items passed, 3276 s
    PASS  exceptions   3 of 3 items passed, 3922 s
    PASS  clocks       16 of 16 items passed, 3923 s
    PASS  constrained  19 of 19 items passed, 3923 s
    PASS  sdc          23 of 23 items passed, 3925 s
    PASS  grid         7 of 7 items passed, 4526 s
    OPEN  ir           0 of 2 items passed, 5029 s
    PASS  macros       7 of 7 items passed, 5030 s
    PASS  routing      5 of 5 items passed, 5368 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN kkr_lane (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, fau

The figures equal those of ``lane-34`` (setup +11.1 ps, hold +12.2 ps, 271.9 mW, IR 3.08% and
2.35%).
