Lane run 46: a VDD strap at each tile's middle
==============================================

Layout of commit ``1381fe1`` (``build/lane46``; the clean build of ``4431f25`` made the same
``12_final.def``, byte for byte). Sign-off's ``power`` and ``ir`` checks alone
(``signoff run -j 8 signoff/kkr_lane.toml --only power,ir --out build/signoff/lane46_ir``,
23 minutes) and the breakdown of its drop by ``scripts/ir_breakdown.py`` on that folder.

Cause
-----

Sign-off's IR run draws each tile's 38.4 mA at 12 nodes, one on each of the tile's M6 supply pins
at the x of the tile's terminal, the pins' centre (63.72 um from the tile's west edge). On VSS a
landing stood there. On VDD the nearest landings were 5.56 um to either side, and on lane-34 12.8
of the 21.5 mV at ``u_tile2`` lay along that M6 (``runs/lane-34_ir_diagnosis.rst``). Lane-45 read
2.87% there with the bands at 1.40%.

Change
------

One VDD M7 strap more over each tile, centred 64.764 um from its west edge, with 0.5 um between
its edge and the middle VSS strap's (``flow/lane/m7_landings.tcl``). Both rails now land within 1.04 um of the middle of the
tile's pins, and the tile's own IR run is fed at the new landings too (156 VDD points,
``make ir-sources-tile``).

A first try drew the strap over the whole core height, as the other M7 straps are. Its vias to
the bands' M6 straps left one track of overflow after the route stage's annealing, in the south
band at (351.7, 55.3) under ``u_tile2``'s pin field, and the route stage stopped. A strap in the
tiles' macro grid was drawn where wanted, but a macro grid with a strap of its own no longer joined
the tiles' M6 pins to the core's M7 (PSM-9098: 8 VSS parts cut off). The strap is now drawn after
pdngen over each tile alone: an M7 box and, at every via of the paired VDD strap at 58.158 um
inside the tile, the same via moved 6.606 um east (12 to the tile's M6 pins and 11 to M8 per
tile; the stage checks those counts and the landings as built).

Results
-------

Flow (``build/lane46/reports``): no overflow before detailed routing, 0 router violations,
setup +17.7 ps at SS, hold +34.9 ps at SS and +11.5 ps at FF, 45,129 cells, 6,299.6 um2.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-45 (lane-44 layout)
     - lane-46
   * - VDD, sign-off
     - 2.87%, 20.08 mV at ``u_tile2``
     - 1.88%, 13.17 mV at ``u_tile2`` (349.704, 92.157)
   * - VDD, worst cell of the bands
     - 1.40%
     - 1.44%, 10.05 mV at ``u_decimator...u_icg`` (381.0, 135.3)
   * - VDD at ``u_tile2``: drop along the tile's M6 pins
     - 12.8 mV (lane-34)
     - 4.79 mV
   * - VSS, sign-off
     - 1.47%
     - 1.47%, 10.28 mV at ``u_tile2``
   * - power at TT on the virus run
     - 270.7 mW
     - 271.8 mW (the top's cells 56.8 mW)
   * - tiles at their landings (``scripts/ir_breakdown.py --limit-pct 2``)
     - 1.45% VDD, 1.38% VSS
     - 1.51% VDD, 1.41% VSS

Breakdown of the worst VDD point of lane-46 at ``u_tile2``, rebuilt from sign-off's files within
0.08 mV: M9 1.82 mV, V8 0.36, M8 4.76, V7 0.21, M7 0.71, V6 0.45, the tile's M6 pins 4.79. The
worst bump feeding it, (375, 75), carries 19.85 mA. The rebuilt network's resistances match
sign-off's within 1% on average on every layer but M8, M9 (0.96 and 0.94 of the sum) and V7 (1.11).

The lane's sign-off figure is still the tool's model of the tile: with each tile drawing at its
landings the worst tile point reads 5.34 mV on VDD. The figure passes the 2.0% of the top's share
by 0.12% (0.84 mV). The floorplan's estimate (``scripts/ir_estimate.py``) still models the twelve
strap pairs only.
