Checks run 04: IR drop pictures
===============================

``scripts/ir_maps.py`` draws the static drop of each supply net as a heat map from sign-off's ir
output (``ir/NET.voltage.csv`` and ``ir/NET.current.csv``), with the die outline from sign-off's
``layout/final.def`` and, at the lane, each tile's outline from its LEF. Each pin's drop is binned
at 1 um, the worst in each bin is kept, and empty bins take their worst neighbour. The supply is
0.7 V, the typical corner at which sign-off computes the drop.

The tile's pictures come from the sign-off run in ``build/signoff/kkr_tile_full`` (layout of
01:41), with ``make ir-maps-tile CHECK_TILE_SIGNOFF=build/signoff/kkr_tile_full``.

.. list-table::
   :header-rows: 1

   * - picture
     - worst drop
     - pins
     - file
   * - ``doc/images/ir_tile_VDD.png``
     - 3.16 mV (0.451%)
     - 140,228
     - 24.5 kB
   * - ``doc/images/ir_tile_VSS.png``
     - 2.92 mV (0.417%)
     - 140,228
     - 24.5 kB

Both equal sign-off's own figures for that run, which fail the tile's 0.4% limit. The lane has no
sign-off run yet, so ``make ir-maps-lane`` fails with ``no file build/signoff/kkr_lane/layout/final.def``.

The lane's drawing was tried on made-up CSVs of 60,000 pins over the lane's placed DEF (in
``build/checks/ir_synthetic/``, not kept), which gave 55 kB pictures with the eight tile
outlines in place.

Wrong inputs
------------

.. list-table::
   :header-rows: 1

   * - wrong input
     - what it printed
   * - ``VSS.voltage.csv`` missing
     - ``ir maps FAIL: no file .../ir/VSS.voltage.csv``, and no picture written
   * - a row with five fields
     - ``ir maps FAIL: .../VDD.voltage.csv:500: 5 fields, expected 6``
   * - a voltage of ``0.69x``
     - ``ir maps FAIL: .../VDD.voltage.csv: could not convert string to float: '0.69x'``
