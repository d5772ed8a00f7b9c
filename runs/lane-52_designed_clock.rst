Lane run 52: designed clock distributions (trials, not kept)
============================================================

The top's clock is the tree builder's: on lane-51 the top's registers sit 493.3 ps after the
clock port at SS, against the aim of 400 ps. A designed distribution was built twice in this
round, beside the trunk of ``runs/lane-37_clock_trunk.rst``. Neither reached a routed lane, and
the flow keeps the tree builder. The code of the trials is not committed.

First trial (on the lane-46 flow and the 225 ps tile)
-----------------------------------------------------

- A binary tree of ``CKINVDCx20`` along the south band (y 45.4 um), with repeaters at most 90 um
  apart, from an ``INVx8`` at the port to a leaf under each tile's clock pin. Every tile gets the
  same cells and wire, so the pins land within 7 ps of each other at SS and FF.
- Eight regions, from channel middle to channel middle. Each region's registers hang off its
  tile's pin net through a delay chain, a ``BUFx24`` hub per band, taps and leaves, so a tile and
  its own registers part only at the pin.
- Every clock gate is copied for each cluster of at most 24 registers within 30 um of a region
  and placed at it (105 gates became 262), so no gated net leaves its region.
- Leaves and taps are sized to their region's mean, and each region's chain is rebuilt until its
  registers meet the tiles' registers (pin plus the insertion read from the tile's view), first on
  the placement and then on global routes made inside the stage.

.. list-table:: At the tree stage, SS, placement estimates
   :header-rows: 1

   * - variant
     - top insertion, skew (ps)
     - hold cells after repair
     - setup (ps)
     - route stage, setup on the global routes (ps)
   * - tree builder (lane-46)
     - 565.2, 20.5
     - 1,383
     - +33.8
     - +11.2 after repair, routed
   * - spine with cell-chain taps
     - 503.3, 32.6
     - 1,595
     - +0.2
     - -38.2 (``frm_in`` into ``u_tile0`` behind hold cells)
   * - tree, 140 um hops
     - 540.7, 47.7
     - 1,959
     - +0.1
     - -26.9 (decimator, regions 3 and 4)
   * - tree, 90 um hops
     - 534.7, 48.0
     - 2,039
     - -0.1
     - -71.3 (relays into ``u_tile7``)
   * - same, chains trimmed on the global routes
     - 531.3, 61.3
     - 1,954
     - -2.9
     - -25.1 (``u_tile7`` to ``frm_out``)
   * - same, leaves and taps also sized on the global routes
     - 531.8, 55.8
     - 1,940
     - +3.4
     - -43.0

The route stage's gate is -20 ps of setup on the global routes, and every variant stopped there.

What limited it:

- Speed at SS. One repeater stage over 90 to 133 um takes 45 to 80 ps, and a ``BUFx24`` 40 to 50
  ps. The fastest spine reached the far tiles' pins (467 um from the port) in about 270 ps and
  the balanced tree in about 305 ps on the placement, 344 to 362 ps on the global routes. With the
  tile reaching its registers 225 ps after its pin, the top's registers landed above 500 ps;
  400 ps needs the pins by about 200 ps, or about 230 ps with the 170 ps tile.
- Corners. The spine's far paths are mostly wire and the near tiles' chains are cells, so they
  drift 35 ps apart at FF on the placement and 67 ps on the global routes, which hold repair then
  paid for on the ports into ``u_tile0`` at the cost of setup.
- Hold cells rose. Sharing the path within a region worked, but the hand-made local trees left
  48 to 56 ps of skew against the tree builder's 20 ps, and the long wires spread early and late
  more on the global routes than on the placement.

Second trial (on the lane-50 flow)
----------------------------------

The same trunk, with the tree builder building each region's local tree in place of the hubs and
taps (``clock_tree_synthesis -clk_nets`` on 14 nets, one per region and band, each behind a delay
chain from its tile's pin; ``-max_skew 30``, since at 20 the builder stacked single buffers into
one region's tree), the chains trimmed on the placement and on global routes, and the trunk's
layers and width rules varied. It routed and passed sign-off's slack and clock checks
(``--only slack,clocks``), against lane-50 at the same commit:

.. list-table::
   :header-rows: 1

   * - figure
     - lane-50 (tree builder)
     - designed
   * - top's registers at SS, mean and skew (own clock report)
     - 544.0, 54.1 ps
     - 530.8, 41.7 ps
   * - tiles' registers against the top's mean at SS, TT, FF
     - -11.8 to +35.3, -13.9 to +34.9, -12.8 to +33.0 ps
     - -4.4 to +11.0, -3.1 to +9.9, -2.1 to +9.3 ps
   * - HB cells in the top
     - 3,966
     - 4,412
   * - top cells
     - 40,957
     - 42,202
   * - sign-off setup at SS, hold at SS, TT, FF
     - +26.5, +26.8, +17.7, +10.4 ps
     - +11.8, +35.5, +19.2, +4.9 ps

.. list-table:: Trunk alone to the tiles' pins at SS, extracted (far tiles 467 um from the port)
   :header-rows: 1

   * - trunk
     - all pins
     - tiles 0 and 7
   * - M5 to M7, an inverter at least every 90 um
     - 309 to 334 ps
     - 310, 318 ps
   * - M7 alone
     - 324 to 379 ps
     - 351, 326 ps
   * - twice or three times the width and double spacing on M7
     - 319 to 346 ps
     - 324, 321 ps
   * - the same on M6 and M7
     - 331 to 351 ps
     - 333, 333 ps
   * - M5 to M7, double spacing at the normal width
     - 288 to 309 ps
     - 301, 289 ps

The cells limit it, not the wire: each repeater stage takes 35 to 50 ps at SS and the far path has
eight, and longer or shorter hops and other sizes were slower. The top's registers stand at the
tile pin plus the tile view's insertion, so 400 ps needs the pins by about 230 ps even with a 170
ps tile; with the fastest trunk and tile-18's view the top's registers would land near 470 ps.
The hold cells at the ports went (about 1,240 on lane-50, ``adc_data`` and ``frm_in`` among
them), but more came between regions: into and inside the decimator (from 930 to at least 2,040)
and into and inside the exchange (from 389 to at least 698). Regions share only the port, and
5% derates on 200 to 330 ps of separate trunk give about 30 ps of hold pessimism between any two
of them. A trunk that shares more path between neighbouring regions was not tried, and the
copied clock gates were not put through equivalence or the scan checks.

The tile's registers land within 25 ps of the top's mean with the tree builder too (lane-51), so
the flow keeps the tree builder, and the 400 ps aim stays open with three attempts: the trunk of
lane-37 and the two trials here, the best at 493.3 ps (lane-51, tree builder).

