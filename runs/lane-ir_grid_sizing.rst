Lane IR runs: grid sizing
=========================

``scripts/ir_estimate.py`` sized the top's M8 and M9 straps before placement (``lane-ir-1``, on
the placeholder outline), then checked the chosen grid on the tile's view (``lane-ir-2``). Each
tile draws 20 mW and the top's own cells 12.3 mW, 273.5 mA per rail at 0.63 V. The limit is the
top's 2.0%.

.. list-table::
   :header-rows: 1

   * - M8
     - M9 per column and rail
     - worst drop
   * - 2.0 um at a 24 um pair pitch
     - 3 x 1.8 um
     - 1.71%
   * - 2.0 um at 12 um
     - 3 x 1.8 um
     - 1.12%
   * - 2.0 um at 12 um
     - 2 x 1.8 um
     - 1.40%
   * - 2.0 um at 6 um
     - 3 x 1.8 um
     - 0.77%
   * - 1.9 um at 6 um (built)
     - 2 x 1.9 um
     - 1.01%

The worst point is over the middle of a tile, halfway between bump rows, and most of the drop is
lateral in M8, so M8 takes its densest pitch. Three pairs per column were not kept by pdngen
under a 16 um pad (``lane-01``), so two pairs of 1.9 um it is.

On the tile's view (``make ir-estimate``)::

    VDD: worst drop 5.48 mV (0.87 % of 0.63 V) at x 244.0 y 94.9
    VSS: worst drop 5.92 mV (0.94 % of 0.63 V) at x 494.3 y 94.5
    ir_estimate_pct 0.940 limit 2.0

The script was seen to fail twice on bad input: at 45 mW per tile it reads 2.25% and exits 1,
and a settings line that is not a plain value (``set die_height [expr 150]``) stops it with the
line's number. Sign-off's own drop analysis at the bumps has not been run, since the top is not
routed.
