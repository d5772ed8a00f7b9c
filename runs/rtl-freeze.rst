RTL freeze
==========

The RTL is frozen at the commit that adds this record. The last functional change before it held
the whole bias accumulator on freeze (commit e010226), which the ``freeze_resume`` run asked for.
From here on an RTL change needs a reason from a report, a review or a failing test, and coverage
runs in CI with the mutants.

Sizes at freeze
---------------

``SAMPLES_PER_TILE`` is 4 (``runs/synth-01_cell_counts.rst``).

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - final cells
     - die
     - core
   * - ``kkr_tile``
     - 25,961
     - 29,497 (run ``tile-12``)
     - 127.44 x 63.72 um, 8,120.5 um2
     - 125.28 x 61.56 um, 7,712.2 um2
   * - ``kkr_lane``, own cells
     - 23,867; 23,729 when synthesized again on the routed tile's views, with no RTL change
     - 45,973 (run ``lane-33``), taps and fill aside
     - 1,100.00 x 150.00 um, 165,000 um2
     - 1,097.84 x 147.84 um, 162,304.7 um2

Sign-off reads the lane's core as 1,097.82 x 147.69 um (162,137 um2), the rows' span once they are
snapped to whole rows. The tile's outline follows from its synthesized area at 50% utilization, twice as wide as tall
(``doc/floorplan_tile.rst``). The lane's die follows from the row of eight tiles with 6.05 um
channels and from the 50 um bump pitch (``doc/floorplan_lane.rst``). Both cores lie 1.08 um
inside their dies.

Function checks at freeze
-------------------------

.. list-table::
   :header-rows: 1

   * - check
     - ``kkr_lane``
     - ``kkr_tile``
   * - bench (11 runs)
     - pass
     - pass
   * - lines, branches
     - 99.6%, 98.6%
     - 100%, 100%
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 28 of 30, 17 of 20

The lane figures come from ``signoff run signoff/kkr_lane.toml --only coverage,mutants`` and the
tile figures from the tile's whole sign-off (run ``tile-12``). The surviving mutants are listed in
the README with the reason that no port-level test catches them.
