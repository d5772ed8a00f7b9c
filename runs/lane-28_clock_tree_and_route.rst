Lane runs 28 and 29: clock tree, route and GDS
==============================================

``make cts-lane`` builds the tree on the placement of ``lane-27`` as repaired on the global routes
(``flow/lane/cts.tcl``), ``make final-lane`` routes, fills and extracts it, ``make clock-lane``
reads the clock at SS, TT and FF on the extracted SPEF, and ``make gds-lane`` streams the GDS with
the tile's merged in. The tile's views and GDS are those of the tile's passing sign-off run.

Tree
----

The tree builder takes each tile's clock tree path from its view as a sink delay, so it reaches
the tiles' clk pins about 230 ps (SS) before the top's registers. No latency stands on the pins
after the tree, since a pin with one is timed as ideal. The tree uses ``BUFx16f`` at the root and
``BUFx4`` to ``BUFx12f`` below, with a skew limit of 30 ps and a slew aim of 60 ps at SS, and its
cells keep out of the 8.64 um under the tile row, where a trunk placed in ``lane-27`` had been led
far round the pin fields. The nets into the tiles' clk pins get no double spacing, because such a
leaf found no room at tile 5's pin. The SDC is read again after the tree, with the tree marked as
built. ``scan_en`` is constant in both modes, so repair leaves its tree alone; it is repaired once
with the case analysis lifted, and no net of the tree drives more than ``scan_en_fanout`` (40)
pins. The check stopped the stage when the limit was set to 12 (the widest net has 26).

Clock at the end, on the extracted SPEF (``clock_final.rpt``), arrival midway between early and
late:

.. list-table::
   :header-rows: 1

   * - corner
     - top registers
     - insertion min / mean / max (ps)
     - skew (ps)
     - worst clock-pin slew (ps)
     - tiles' registers against the top's mean (ps)
   * - SS
     - 6,538
     - 559.0 / 578.4 / 596.7
     - 37.7
     - 63.0
     - -12.3 to +8.0
   * - TT
     - 6,538
     - 391.5 / 412.4 / 428.4
     - 36.9
     - 44.3
     - -4.8 to +15.8
   * - FF
     - 6,538
     - 293.0 / 318.5 / 340.1
     - 47.1
     - 35.5
     - -6.2 to +18.7

A tile's registers are taken as its clk pin's arrival plus the view's latest clock tree path at
that pin's slew.

Route
-----

``flow/lane/route.tcl`` routes globally, repairs setup, then hold at SS and FF on the routes, and
routes again. The tree's skew on the routes was about three times that of its estimate (80 ps
against 25 at SS in ``lane-27``), because the trunks under the tiles were routed round the pin
fields, and hold repair on the routes put in most of the hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (``lane-28``, estimated)
     - global route, after repair
     - routed and extracted (``lane-29``)
   * - WNS at SS
     - +8.2 ps
     - -17.0 ps
     - -24.2 ps
   * - TNS at SS
     - 0
     - 
     - -470.1 ps
   * - worst hold, SS
     - 23.6 ps
     - 33.8 ps
     - 17.7 ps
   * - worst hold, FF
     - 9.8 ps
     - 4.9 ps
     - 10.0 ps
   * - hold buffers
     - 1,632
     - 
     - 5,254
   * - overflow (tracks)
     - 
     - 4
     - 
   * - router violations
     - 
     - 
     - 0
   * - cells, taps and fill aside
     - 
     - 
     - 63,926 (8,245.5 um2)

The router started detailed routing with 4 tracks over the adjusted capacity, all under the
tiles' pin fields on edges with free tracks, and ended with no violation after 19 s. The worst
setup paths at the end are the ``adc_data`` inputs into ``u_adc_input.port_data`` (-24.2 ps),
whose registers are clocked about 97 ps (late mean against early capture) before the mean
arrival that the input budget counts from::

    628.5  628.5   clock network delay (propagated)
    424.0 1052.5 v input external delay
    531.9 1472.9   clock network delay (propagated)
          -24.2   slack (VIOLATED)                     adc_data[160]

Half of that gap is the 5% derate on each side of an insertion of 580 ps.

The database and DEF are written before extraction, and M8 and M9 take the extraction rules'
8.4 and 8.9 ohm/um for it.

GDS
---

The final DEF is streamed by KLayout with the platform's layer map and the cells' layouts, and
the tile's GDS is merged in as eight instances of ``kkr_tile``. Pin shapes are on datatype 251 and
labels on datatype 2, as in the tile. KLayout reported every LEF cell matched and no orphan cell.

Sign-off
--------

``signoff run signoff/kkr_lane.toml --out build/signoff/kkr_lane_full`` (``lane-30``) ran on the
layout of ``lane-29``, with the tile's views and GDS of its passing run. Each miss stands in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, bench, coverage, gatesim, mutants
     - pass
   * - lvs, grid, macros
     - pass, with the tile's GDS merged
   * - structure
     - fail: ``apb_pwdata[24]`` to ``[31]`` are never read
   * - equiv, rtl
     - fail: the tiles' 64 ``scan_in`` pins, which the chains drive in place of the RTL's ties
   * - crossings
     - fail: 498 crossings without a ``[[crossing]]`` entry
   * - placement
     - error: OpenROAD's ``check_placement`` stops with a vector range error on the guide
       regions; without them the same DEF passes
   * - power, ir
     - error: the scan-out buffers ``scan_out[N]_buffer`` are named differently in the SPEF and
       the netlist
   * - slack at SS (func), as far as it had come
     - -7.5 ps worst, 5 endpoints, and 61 clock-gate ``SE`` pins over the slew limit

Open
----

* ``report_check_types`` finds the scan_en nets to the clock gates' ``SE`` pins over the 320 ps
  limit (746 ps at worst on the extracted SPEF). The repair on estimated wires left 12 gates
  spread over some hundred um on one ``BUFx3``.
* Setup misses by 24.2 ps at the ports, from the skew of the port registers against the mean.
* The final stage takes 17 minutes, outside extraction (2 s), and was not profiled.
* The scan-out buffers need names without brackets (``scan_stitch.tcl``), which means a new
  layout from scan stitching on.
* ``-max_skew`` and ``-max_slew`` of the tree are the layout tool's options, not OpenROAD's, and
  belong under ``tools/``.
