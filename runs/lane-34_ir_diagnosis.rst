Lane run 34: where its IR drop comes from
=========================================

Sign-off's IR step on ``lane-34`` read 3.08% on VDD (21.5 mV at ``u_tile2``) and 2.35% on VSS
(16.5 mV at ``clkbuf_leaf_26_clk`` in the north band's top row), against 2.0% of 0.7 V, while
``scripts/ir_estimate.py`` read 1.29% at the same power. This run takes the drop apart from the
step's own files and corrects the estimate. Nothing was rebuilt.

The files read are those of ``build/signoff/kkr_lane``:

* ``ir/VDD.tcl`` and ``ir/VSS.tcl`` (power per instance, ``::so::ohms``, the 264 feed points of
  each rail), ``ir/*.current.csv`` (2.87 and 2.89 million resistors), ``ir/*.voltage.csv`` and
  ``ir/*.log``;
* ``layout/final.def`` with the LEFs that ``layout/export.tcl`` names (strap widths, via arrays,
  the kit's cut classes, tile origins, clock nets);
* ``power/instances.tsv``.

``scripts/ir_breakdown.py --signoff build/signoff/kkr_lane --json ... --power-map ...`` does all of
it in about 7 minutes on 4 threads.

Rebuilding the solver's network
-------------------------------

The current file lists the solver's resistors with their currents, but without values or
directions. The script takes the nodes and resistors from it, gives each resistor its value from
the layout and ``::so::ohms``, places every cell's power at its terminal and each tile's current
where the solver drew it, and solves again. The rebuilt drops matched only once the resistors were
valued as the solver values them:

* a wire takes its sheet resistance along its strap, and next to none across a wide strap;
* a via array's cuts are shared by the solver's resistors inside it, and along a rail's V1 line
  each node takes the cuts from its own position to the next node's;
* each V5 bar of a band stack (0.024 x 0.288 um) counts as 8 cuts, as the kit's cut class gives
  it, so a stack's V5 is 0.74 ohm and not 5.9 ohm.

Every tile terminal then lies within 0.08 mV of sign-off's voltage file, and the 45,973 cells
within 0.018 mV on average and 0.34 mV at most. The rebuilt currents of the rails, M3, the stacks,
V6 and the tiles' M6 agree with the current file within 1% in sum. The drop at a point is split by
layer along the current that reaches it, shared at each node in proportion to the currents that
flow in, so the parts add up to the point's drop.

.. list-table:: Drop by layer (mV), rebuilt, ``lane-34``
   :header-rows: 1

   * - layer
     - VDD, ``u_tile2``
     - VDD, ``clkbuf_leaf_26_clk``
     - VSS, ``clkbuf_leaf_26_clk``
     - VSS, ``u_tile2``
   * - M9
     - 1.70
     - 1.78
     - 1.06
     - 1.62
   * - V8
     - 0.18
     - 0.17
     - 0.11
     - 0.19
   * - M8
     - 5.20
     - 1.31
     - 2.45
     - 6.26
   * - V7
     - 0.20
     - 0.08
     - 0.06
     - 0.27
   * - M7
     - 1.05
     - 0.31
     - 0.55
     - 1.48
   * - V6
     - 0.34
     - 0.13
     - 0.11
     - 0.64
   * - M6, tile pins
     - 12.83 (60%)
     - 0
     - 0.01
     - 1.50
   * - M6, band straps
     - 0
     - 1.42
     - 1.10
     - 0
   * - V5, V4, V3 (stack)
     - 0
     - 2.85
     - 2.64
     - 0
   * - M3 band straps
     - 0
     - 6.28 (34%)
     - 5.65 (34%)
     - 0
   * - V2
     - 0
     - 0.45
     - 0.29
     - 0
   * - M2, V1, M1 rails
     - 0
     - 3.63
     - 2.49
     - 0
   * - total, rebuilt
     - 21.50
     - 18.41
     - 16.51
     - 11.95
   * - sign-off
     - 21.55
     - 18.44
     - 16.45
     - 11.94

The VDD band reaches 18.4 mV (2.63%) at the same clock leaf buffer, so both rails fail in the
north band as well. There the drop lies mostly below M6: a third of it on the 0.09 um M3 straps,
which carry the top rows' current about 5 um down to the last M6 strap at 142.0 um, and another
third in the stacks and rails. The bumps nearest the worst points deliver:

.. list-table:: Current per bump (mA), with the part of the point's current traced back to it
   :header-rows: 1

   * - point
     - bumps
   * - VDD, ``u_tile2``
     - (375, 75) 20.9 (50%), (325, 125) 14.9 (27%), (275, 75) 13.4 (11%), (425, 125) 11.0 (8%),
       (325, 25) 5.4 (5%)
   * - VDD, ``clkbuf_leaf_26_clk``
     - (525, 125) 13.1 (100%), (475, 75) 27.3, (575, 75) 15.2
   * - VSS, ``clkbuf_leaf_26_clk``
     - (575, 125) 12.7 (100%), (525, 75) 11.8, (475, 125) 25.3, (625, 75) 27.3
   * - VSS, ``u_tile2``
     - (325, 75) 19.4 (48%), (375, 125) 15.0 (29%), (425, 75) 11.0 (9%), (275, 125) 11.5 (7%),
       (375, 25) 6.7 (6%)

The bumps of the middle row carry 19 to 27 mA and those of the outer rows 5 to 15 mA, against
11.8 mA on average.

How sign-off draws a tile's current
-----------------------------------

The solver does not spread a tile's 38.4 mA over its supply pins. It draws it at 12 nodes per
rail, one on each M6 pin strap at the x of the tile's terminal (the pins' centre, 63.72 um from
the tile's west edge), tied together at the terminal, 2.6 to 4.7 mA per node on VDD and 1.6 to
9.4 mA on VSS. The VDD landings stand 5.56 um to either side of that x, so the whole current runs
through 5.56 um of 0.288 um M6 into the two central M7 straps: 82 to 90% of a tile's current goes
through 24 of its 144 landings, at up to 2.4 mA per landing against 0.27 mA if all took an equal
part. That M6 accounts for 12.8 mV of the 21.5 mV at ``u_tile2``. On VSS the terminal's x falls on
a landing, so the M6 takes only 1.5 mV, but one M7 strap carries 79% of the tile's current (30.5 of
38.4 mA in ``u_tile2``).

Silicon does not draw it so. Inside the tile every cell reaches the M6 straps through the tile's
own M1/M2/M5 grid, so the current enters the top's M7 at all 144 and 132 landings, and the M6
between landings is the tile's own share (0.29% and 0.34% in ``tile-12``). With each tile's
current put evenly on its landings, the rebuilt network gives 6.6 mV on VDD and 6.4 mV on VSS at
the worst tile, while the bands stay at 18.9 and 17.1 mV.

The top's own power
-------------------

The top's cells draw 56.94 mW in sign-off's power run (8 tiles at 26.875 mW aside), where the
floorplan assumed 12.3 mW for 16,000 cells. The placed top has 45,973 cells besides taps and fill.

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - mW
     - internal
     - switching
   * - repeaters and port buffers (BUF, INV, CKINV outside the tree)
     - 23,811
     - 30.11
     - 5.83
     - 24.28
   * - registers (their clock pins' power is in their internal power)
     - 6,709
     - 14.02
     - 11.66
     - 2.36
   * - clock tree (cells driving a clock net, with the clock pins they drive)
     - 721
     - 6.64
     - 2.83
     - 3.81
   * - combinational
     - 9,556
     - 4.76
     - 2.34
     - 2.42
   * - hold cells (HB)
     - 5,174
     - 1.42
     - 0.60
     - 0.82
   * - taps, fill and other
     - 2,624,377
     - 0.00
     - 0
     - 0

Of the repeaters, the setup repair's ``rebuffer`` cells (10,259) draw 17.24 mW and the slew and load
repair's ``load_slew`` cells (3,052) 7.25 mW, almost all of it in switching the bands' long
wires. The port buffers draw 0.74 mW and the hold repair's buffers 0.50 mW. No single cell matters:
the largest are clock buffers (``BUFx12f``) such as ``clkbuf_7_6_0_clk`` (0.029 mW),
``clkbuf_1_0_0_clk`` (0.028 mW) and ``clkbuf_8_3__f_clk`` (0.027 mW).

The estimate, before and after
------------------------------

The old estimate took the same sheet and cut resistances as sign-off for M6 to M9 and V6 to V8,
and the same feed points, so neither explains the gap. Its errors were elsewhere:

* it had no band grid below M6: no M3 straps, stacks, V2, rails or V1, and put the top's power on
  the M6/M7 crossings;
* it drew each tile's current evenly at its landings;
* it spread the top's power evenly;
* its V6 arrays had 21 cuts and its V8 arrays 289, where pdngen built 28 and 272;
* it took 0.63 V, where sign-off takes 0.7 V.

The corrected ``scripts/ir_estimate.py`` models the bands down to the M1 rails, counts cuts as
pdngen builds them, lets a via array short its straps over its own extent as the solver's sub-nodes
do, draws a tile's current at its terminal as sign-off does (``--tile-current centre``, the default)
or at its landings, and places the top's power from a map (``--top-power``, which
``ir_breakdown.py --power-map`` writes) or evenly over the rails. All rows below take this run's
26.875 mW per tile and 56.94 mW for the top, on ``lane-34``'s settings.

.. list-table::
   :header-rows: 1

   * - estimate
     - VDD
     - VSS
   * - before, at 0.63 V
     - 7.56 mV, 1.20%
     - 8.15 mV, 1.29%
   * - before, at 0.7 V
     - 6.80 mV, 0.97%
     - 7.34 mV, 1.05%
   * - after, tiles at their landings, top power even
     - 7.90 mV, 1.13%
     - 6.69 mV, 0.96%
   * - after, tiles at their terminal, top power even
     - 19.99 mV, 2.86%
     - 10.61 mV, 1.52%
   * - after, tiles at their terminal, top power as placed
     - 20.23 mV, 2.89%
     - 17.04 mV, 2.43%
   * - sign-off, ``lane-34``
     - 21.55 mV, 3.08%
     - 16.45 mV, 2.35%

The error falls from -65% and -50% to -6.1% on VDD and +3.6% on VSS. The tile model adds 12 mV on
VDD and the placed power 11 to 12 mV in the bands. At the floorplan's 20 mW per tile and 12.3 mW for the
top, ``make ir-estimate`` now reads 2.11% on VDD and exits 1.

Grid options
------------

Each option was estimated on the same power and placement map, with sign-off's tile model and with
each tile's current at its landings. The shares are of each layer's area taken by both rails (M6
and M3 in the bands). The M7 landings and the cut pitches above M6 stay as they are.

.. list-table::
   :header-rows: 1

   * - option
     - M9, M8, M6, M3 share
     - VDD / VSS, sign-off's tile model
     - VDD / VSS, tiles at landings
   * - as built
     - 15%, 63%, 5.3%, 1.7%
     - 2.89% / 2.43%
     - 2.79% / 2.51%
   * - M9 pairs over the whole core at 8.2 um (``m9_strap_pitch``)
     - 46%, 63%, 5.3%, 1.7%
     - 2.76% / 2.41%
     - 2.74% / 2.47%
   * - M8 2.0 um at 6.0 um
     - 15%, 67%, 5.3%, 1.7%
     - 2.84% / 2.42%
     - 2.76% / 2.50%
   * - three pairs of 0.8 um under each pad
     - 10%, 63%, 5.3%, 1.7%
     - 2.96% / 2.47%
     - 2.85% / 2.56%
   * - band M3 and M6 at 5.4 um
     - 15%, 63%, 11%, 3.3%
     - 2.88% / 1.54%
     - 1.27% / 1.48%
   * - band M3 at 2.7 um, M6 at 5.4 um
     - 15%, 63%, 11%, 6.7%
     - 2.88% / 1.54%
     - 1.00% / 1.09%
   * - M9 over the core, M8 2.0 um, band M3 and M6 at 5.4 um
     - 46%, 67%, 11%, 3.3%
     - 2.72% / 1.30%
     - 1.19% / 1.31%
   * - M9 over the core, M8 2.0 um, band M3 at 2.7 um, M6 at 5.4 um
     - 46%, 67%, 11%, 6.7%
     - 2.71% / 1.30%
     - 0.90% / 0.92%

The bands' straps are what counts: halving their pitch takes the band drop from 19 to 8 mV, and
M3 at 2.7 um to 6 mV. M9 over the whole core and the wider M8 gain 0.1 to 1.3 mV, and more, narrower
M9 straps under each pad lose. Under sign-off's tile model no option brings VDD under 2.71%,
because 12.8 mV lies in the tile's own M6 between its terminal's x and the two central landings,
which no strap of the top reaches. With the tiles' current at their landings, the band options
pass on both rails.

Open
----

* Sign-off's VDD figure is set by how its solver draws a hardened tile's current. The top's grid
  alone cannot bring it under 2.0% while the M7 landing pattern stays.
* The routing cost of the denser band straps is not checked. M3 at 2.7 um takes 6.7% of the bands'
  M3 and doubles the stacks, whose M4 pads blocked tracks in ``lane-10``.
* The estimate reads the band as placed only with a power map from a placed run. Before
  placement it spreads the top's power evenly and reads the bands 11 to 12 mV low.
* The rebuilt currents inside the V7 and V8 arrays differ from the solver's by up to a factor of 3
  resistor by resistor (the solver splits them in its own way), though their sums agree within 10%.
