lane-37: designed clock trunk (trial, not kept)
================================================

The lane's clock was built by the tree builder alone through lane-36: 575.7 ps of insertion and
57.9 ps of skew on the lane's own registers at SS (lane-33, extracted), with the tiles' clk pins
331 to 371 ps after the port, so that the tiles' registers sat 17 ps early to 26 ps late against
the lane's mean. We tried a distribution designed from the floorplan, in commit b3803b8
(``flow/lane/clock_trunk.tcl``, ``flow/lane/clock_balance.tcl``), and went back to the tree
builder in the next commit.

Design
------

- A binary tree of BUFx16f along the south band at 40 um, each node midway between its two halves,
  from the clk pin to a BUFx12f tap 11 um under each tile's clk pin. Every tile pin is reached over
  the same wire and the same number of cells, with repeaters at most 90 um apart and double
  spacing on the trunk's nets.
- Each tile's tap drives the tile's pin and one register tap for each band's stretch of that tile
  (the registers and clock gates nearest to the tile in x), 14 taps in all.
- The tree builder builds the clock gates' own trees first, then the trees on the register taps
  and pclk, counting what lies behind each gate.
- Delay cells ahead of early register taps and early tile pins bring every tap's registers and
  every tile's registers (pin plus the view's clock tree path) to the latest of them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step (parasitics)
     - Tile pins at SS
     - Register taps' means at SS
     - After balancing
   * - Tree, placement estimate
     - 301.6 to 315.3 ps
     - 481 to 615 ps
     - 551 to 602 ps, insertion 573 ps, skew 51 ps
   * - Tree, global routes
     - 407 to 446 ps
     - 608 to 696 ps
     - not balanced here
   * - Balanced on global routes in the tree stage
     - 385 to 430 ps
     - 543 to 832 ps (wide trunk wires), 552 to 705 ps (plain)
     - target 705 ps; 2,009 hold buffers against 1,482
   * - Route stage, balanced again
     - \-
     - 654 to 762 ps
     - 752 to 780 ps; setup -218 ps on the global routes, detailed routing refused

The trunk matched the tiles' pins to within 4 ps, which the tree builder does not. It did not
shorten the clock: the trunk itself took 385 to 446 ps to the tiles on global routes (BUFx16f
stages of 45 to 85 ps over 70 fF of wire), about what the tree builder's paths took, and the
deepest tap (1,454 pins behind clock gates in the middle of the south band) set the target of the
balancing, so the lane's registers ended 130 to 180 ps later than with the tree builder. The
trees below separate taps are balanced by separate runs of the tree builder, and the delay cells
that join them were sized on estimates that moved by 100 ps between placement and global routes.
Width from the layers' width tables (0.12 um on M5, 0.16 um on M6 and M7) made the trunk slower on
the global routes, not faster.

What would be needed for a trunk to pay: taps whose trees are no deeper than the tiles' own 228 ps
(clock gates cloned or placed at their registers), and the balance made on the routes in the ECO
stage. Neither was tried. The tree builder's clock stays, and the lane's own-register skew stays a
listed weakness.
