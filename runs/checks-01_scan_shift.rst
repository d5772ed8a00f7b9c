Checks run 01: scan shift on both levels
========================================

The chains of each level were traced through the SDFH cells' SI and QN pins, and through any
buffer or inverter on the way, and then shifted in a zero-delay simulation of the netlist with the
kit's cell models (``make scan-tile scan-lane``). The lane ran flat, with the tile's netlist under
each of its eight instances. Both clocks ran at 100 MHz with ``scan_en`` at 1. Each chain was
flushed with zeros, then a single one walked through it, then a 0011 pattern, each phase as long as
the longest chain and 16 cycles more. The traced lengths were also compared with the stitch reports
(``scan_chains.rpt``) of both levels.

Inputs were the tile's ``13_final.v`` (written at 02:09) and the lane's stitched
``6_scan_stitch.v`` (02:14), given as ``CHECK_LANE_NETLIST``. The lane has no final netlist yet,
and its placement was being rebuilt. The placed ``7_place.v`` of 02:13 had passed against the
stitch report of 02:12, and failed against the one of 02:14, as it should::

    scan shift FAIL: chain 0: 5944 flops in the netlist, 5945 in build/lane/reports/scan_chains.rpt; ...

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - lengths
     - inverting chains
     - result
   * - tile
     - 8 on ``clk``
     - 641, 642, 642, 642, 641, 642, 642, 642
     - 0 and 4
     - PASS, every length and polarity seen as traced, no mismatch
   * - lane
     - 8 on ``clk``, 1 on ``pclk``
     - 5945, 5953, 5953, 5954, 5945, 5953, 5953, 5954, and 171
     - 0, 1, 2, 4, 5, 6 and 8
     - PASS, as above

A lane chain is its west share, the eight tiles' chain of the same number and its east share, so
chain 0 is 406 + 8 x 641 + 411 flops. The lane run of 17,900 cycles took 6 s.

Wrong inputs
------------

Both failed as they should, on netlist copies in ``build/checks/faults/``.

.. list-table::
   :header-rows: 1

   * - wrong input
     - what it printed
   * - tile netlist with the SI nets of two flops in chains 0 and 1 swapped
     - ``scan shift FAIL: chain 0 ends at scan_out[1]``
   * - tile netlist with the SE pin of ``g_fir[3].u_hilbert.rows_q[1][17]`` tied low
     - ``MISMATCH chain 6 cycle 642: scan_out x, expected 0``, then
       ``CHAIN 6 length 642 measured -1 inverted 0 measured x mismatches 1316`` and
       ``SCAN SHIFT FAIL``

The second one traces cleanly, so only the simulation catches it.

Not checked
-----------

The lane's routed netlist, once it exists. The simulation has no cell delays, so hold on the
chains is left to timing.
