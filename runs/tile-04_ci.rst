Tile run 04: the CI flow from a clean build
===========================================

``make ci-tile`` ran from an empty ``build/ci`` in 84 s of wall time: synthesis, floorplan,
pins, grid, scan swap, fences, timing-driven global placement and scan stitching, then the
equivalence proof, the early sign-off, the floorplan check and the SLVT share.

Fence leak at global placement
------------------------------

The first run of the floorplan check on the globally placed DEF failed::

    FAIL  west column: 11 other cells inside, such as rebuffer143
    FAIL  east column: 24 other cells inside, such as _1882_

Global placement keeps the pass-through registers inside their fences, but the buffers of its
timing repair and a few other cells land inside too. Detailed placement moves them out. The scan
stitch stage now ends with detailed placement, which also puts the chain-end buffers on rows, and
the check passes on the legal placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - equivalence, ``scan_en`` held at 0, scan outputs removed
     - equivalent (exit 0)
   * - early sign-off (lock, placement, exceptions, constrained, sdc)
     - 5 of 5 passed (partial run)
   * - floorplan check
     - pass
   * - SLVT share
     - 0.0% of 26,544 cells
   * - WNS at global placement
     - 30.9 ps

The early sign-off ran against a draft configuration with two modes and the tile's port budgets.
The committed ``signoff/kkr_tile.toml`` has no ``[[mode]]`` entries yet, and with it the early run
stops with ``each [[mode]] needs a name of its own and its sdc files``.
