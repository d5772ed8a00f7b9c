Lane floorplan
==============

The lane's top, ``kkr_lane``, places the eight hardened tiles in one row across a die of
1,100 x 150 um, with a south band under the row and a north band above it. The south band holds
the ADC input stage, the log-amplitude exchange, the bias loop, the NCO, APB, reset and scan
control. The north band holds the half-band decimator and the output registers. Supply enters
only at M9 bumps on a 50 um grid. The scripts are ``flow/lane/*.tcl``, one per stage, with the
settings in ``flow/lane/settings.tcl`` and the M7 landings over the tile in
``flow/lane/m7_landings.tcl``. Run names refer to ``runs/runs.csv``.

Die and tile row
----------------

Both die sides are multiples of the 50 um bump pitch. The width follows from the row: eight tiles
of 127.440 um (the tile outline of the moment) and seven channels come to 1,061.9 um, which leaves
a margin of 19 um at each end for the pass-through ports and their buffers.

The tile origins must lie on the grid where the sites and the tracks of the tile's own layers
repeat, so that a tile pin sits on a top-level track. In x that is 0.432 um (sites of 0.054 um,
M1 and M3 at 0.036 um, M5 at 0.048 um). The tile uses no M7, so M7 tracks need not repeat. In y it
is 8.64 um (rows of 0.27 um, M2 rails, M4 at 0.048 um and M6 at 0.064 um). The tile pitch is the
smallest multiple of 0.432 um that leaves at least 6 um of channel, and it holds twelve M7 strap
pitches on the manufacturing grid (see the grid below). A new tile outline changes the pitch and
the landings together, in ``m7_landings.tcl``.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - source
   * - die
     - 1,100.000 x 150.000 um
     - ``settings.tcl``
   * - core margin
     - 1.08 um (4 rows)
     - ``settings.tcl``
   * - tile outline
     - 127.440 x 63.720 um
     - tile LEF
   * - tile pitch
     - 133.488 um (309 x 0.432)
     - ``m7_landings.tcl``
   * - channel
     - 6.048 um
     - pitch less outline
   * - tile 0 origin
     - (19.008, 60.480) um
     - centred, floored to the grid
   * - south band
     - 60.48 um (7 x 8.64)
     - ``settings.tcl``
   * - north band
     - 25.80 um
     - die less south band and tile

All tiles are R0, tile 0 at the west end. ``floorplan.tcl`` finds the tiles by their master,
orders them by the index at the end of their names, and fails if the outline differs from the
one that the landings were set for, if the channel leaves 6 to 10 um, or if an origin is off the
grid. A hard placement blockage covers the row with a halo of 1.08 um, and the taps cut the rows
with a halo of more than half the channel, so no cell is placed in a channel or over a tile. The
channels carry only wires between the bands.

Band heights
------------

Over the tiles only M7 is free, and it is vertical, so every horizontal top net runs in a band.
The bands are sized by their buses. We count the buses that cross each tile boundary, one per
value, vector copy and direction, as the shared tapped relays are built.

* South band: the exchange carries 38 to 60 values of 12 bits across a boundary, most at the
  centre (720 bits, 30 each way, same-vector neighbours and wrap copies alike). With the bias
  partial sums, the bias broadcast, the NCO phase and frequency and the configuration, about
  830 bits cross the centre.
* North band: the decimator taps reach five samples across a tile boundary and the first two
  outputs sit above tile 7 with current-vector taps from tile 0. At most 11 complex values of
  24 bits cross a boundary (264 bits).

The horizontal layers in a band are M2, M4 and M6. M2 serves the cells, so the long buses take
M4 (20.8 tracks per um) and M6 (15.6 tracks per um). At half of those tracks, which leaves room
for the vertical taps down to the cells and the M6 straps, a band carries about 18 bits per um.
That gives 46 um for the south band and 15 um for the north band. The cells need far less: the
top's 23,400 cells of about 0.2 um2 each fill under 10% of the bands' rows. We set the south band
to 60.48 um (the next grid step above 46 um with room for the port buffers under the row), and the
north band takes the rest, 25.80 um.

Pins
----

Each port sits on a whole track of its layer, and a port whose track is taken moves to the
nearest free one. ``pins.tcl`` places every port and fails if one is left.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - place
   * - ``adc_data``
     - south
     - M5
     - sample n = S*t + i straight under lane i of tile t, at the x of the tile pin
   * - ``fld_data``
     - north
     - M5
     - output m above the tile and lane of its centre sample 2m - 4, at the x of the tile pin;
       outputs 0 and 1, centred in the previous vector, above samples 1 and 3 of tile 0
   * - ``frm_in``
     - west
     - as the tile pin (M4, M6)
     - at the height of tile 0's ``frm_in`` pin
   * - ``frm_out``
     - east
     - as the tile pin (M4, M6)
     - at the height of tile 7's ``frm_out`` pin
   * - ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_en``, ``adc_valid``, ``scan_in``,
       ``scan_out``, ``apb_*``
     - south
     - M5
     - centre, ``clk`` on the middle track and the others outwards in turn, every second track
   * - ``fld_valid``
     - north
     - M5
     - centre

With S = 4, outputs 0 and 1 are centred on samples 28 and 30 of the previous vector, which the
decimator's history registers hold, and their latest taps are samples 1 and 3 of the current one
from tile 0. Above tile 7, where their centre samples are produced, those taps crossed the row
and back, so they leave above tile 0 beside outputs 2 and 3. Tile 0 has four outputs above it,
tile 7 none and every other tile two.

Power grid
----------

The tile's supply pins are its M6 straps (0.288 um, a VDD and a VSS strap every 5.4 um). The top
adds, in ``pdn.tcl``:

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - pitch of a VDD and VSS pair
     - where
   * - M1, M2
     - 0.018 um
     - rows
     - band rows
   * - M3
     - 0.090 um
     - 5.4 um
     - bands, vertical
   * - M6
     - 0.288 um
     - 10.8 um, and one pair along the core's top edge
     - bands, horizontal
   * - M7
     - 0.544 um
     - 11.124 um, and one more VDD strap over each tile's middle
     - whole core, on the landing pattern; the extra strap over the tiles alone
   * - M8
     - 1.9 um, 1.0 um apart
     - 6.0 um
     - whole core
   * - M9
     - 1.9 um, 2.2 um apart
     - six pairs in every 50 um column, centred on the bump column
     - whole core

The grid was sized again on sign-off's own drop (``runs/lane-34_ir_diagnosis.rst``,
``runs/lane-44_ir_grid.rst``). A third of the worst band cell's drop lay in the bands' M3 straps,
which stood at 10.8 um then, and in the stacks below the last M6 pair, which the north band's top
rows stand above. The M3 straps are now at the tile's 5.4 um, and one more M6 pair runs 1.9 um
under the core's top edge. M9 covered only the bump columns and now covers the whole core, with
six pairs in every column, of which the two nearest the middle lie under the bumps' pads.

The bands' vertical straps are on M3, not on M5 as in the tile. On M5 each strap took a stack of
vias from every rail of its net, whose M4 pads blocked the M4 tracks where the band's buses
cross the straps, and global routing overflowed on those columns under the tiles (``lane-10``).
From M3 a rail needs one cut, and a strap climbs to M6 only where it meets an M6 strap, so M4 and
M5 stay free in the bands (``lane-16``). M3 takes only some widths in the kit, and 0.090 um is
the nearest to the tile's 0.12 um.

M7 repeats twelve times in a tile pitch, so every tile sees the same landings: VDD at 2.538 um
from the tile's west edge and every 11.124 um after, VSS 5.562 um after each VDD strap, 12 VDD
and 11 VSS straps over the tile (the twelfth VSS strap runs in the channel). Crossing the tile's
12 M6 straps of each rail, they make 144 VDD and 132 VSS landings. Over each tile alone one more
VDD strap stands 64.764 um from its west edge, 0.5 um from the middle VSS strap, so that both
rails land within about 1 um of the middle of the tile's pins, where sign-off draws the tile's
current (``runs/lane-46_middle_strap.rst``): 156 VDD landings. ``pdn.tcl`` draws it after pdngen
with the vias of its western neighbour moved east, since a strap over the whole core height cost
the south band a track under the tiles' pins. These positions are
in ``flow/lane/m7_landings.tcl``, which the tile's IR run reads as well, because the drop along
the tile's M6 between landings is the tile's share. ``pdn.tcl`` checks the built straps against
the file over every tile. The M6 to M7 vias use a cut pitch of 0.078 um, M7 to M8 0.078 um and
M8 to M9 0.114 um, which keep the via arrays within the kit's cut spacing. pdngen drops one rail
of the M9 pairs when the straps of a column stand closer than about 2.1 um, so they are 2.2 um
apart. M8 and M9 are at most 2 um wide in the kit. The platform gives M8 and M9 no resistance,
so ``pdn.tcl`` sets the M7 value for them before it checks the grid, and ``final.tcl`` the
extraction rules' 8.4 and 8.9 ohm/um before it extracts.

The bumps are 16 um pads on a 50 um grid starting at (25, 25) um, 22 columns by 3 rows, VDD where
column plus row is even and VSS elsewhere, so each rail has 33 bumps (one per 5,000 um2). Each pad
covers the two M9 straps of its rail nearest the middle of its column and is a pin of that rail
there. The sign-off
configuration feeds each rail at four points along each of those straps under the pad, and
nowhere else. ``scripts/ir_estimate.py --sources`` writes these points from the settings.

IR estimate
-----------

The estimate below sized M8 and M9 before placement. It read 1.29% where sign-off read 3.08% on
lane-34, because it left out the bands' grid below M6, drew the tiles at their landings where
sign-off draws them at the middle of their M6 pins, and spread the top's power evenly. It now
models the bands' M3 straps, stacks, rails and cuts, takes either tile model
(``--tile-current centre`` or ``landings``) and the placed power of a sign-off run
(``--top-power``, written by ``scripts/ir_breakdown.py --power-map``), and reads 6.1% under
sign-off on VDD and 3.6% over on VSS on lane-34. It ranked the grid options of lane-41 to lane-44.
It does not model the 13th VDD strap over each tile.

``scripts/ir_estimate.py`` solves the top's grid as a resistor mesh before placement. Every strap
of M6 (bands), M7, M8 and M9 is a chain of resistors between its crossings, each crossing of
adjacent layers a via array, and the bump feed points are ideal sources. The sinks are:

* each tile at 20 mW of virus power, the design review's estimate (about 2.5 W/mm2 over the
  tile), drawn equally at its M7 landings of each rail;
* the top's own cells at 12.3 mW, the tile's power per cell (20 mW for 26,000 cells) times the
  top's planned 16,000 cells, spread evenly over the band crossings of M6 and M7.

Sheet resistances are from the platform's ``setRC.tcl``, ohms per um times the layer's minimum
width: M6 0.380, M7 0.401 ohm/sq, and M8 and M9, which have none there, taken as M7 (above the
extraction rules' 0.336 and 0.356). Cuts are 8.2 ohm (V6, V7) and 6.3 ohm (V8). The drop is read
at the tile side of each landing, so the tile's own M6 drop between landings is left to the
tile's 0.4%. The limit is the top's share, 2.0% of 0.63 V at virus power.

We sized the M8 and M9 straps with it, one step at a time on the placeholder outline
(run ``lane-ir-1``):

.. list-table::
   :header-rows: 1

   * - M8 (width, pair pitch)
     - M9 per column and rail
     - worst drop
   * - 2.0 um, 24 um
     - 3 x 1.8 um
     - 1.71%
   * - 2.0 um, 12 um
     - 3 x 1.8 um
     - 1.12%
   * - 2.0 um, 12 um
     - 2 x 1.8 um
     - 1.40%
   * - 2.0 um, 6 um
     - 3 x 1.8 um
     - 0.77%
   * - 1.9 um, 6 um
     - 2 x 1.9 um
     - 1.01%

The worst point lies over the middle of a tile, halfway between bump rows, and the drop there
is mostly lateral in M8. M8 and M9 carry no signals, so M8 takes the densest pitch that its
spacing allows. The last row is the grid as built, after pdngen's spacing made three pairs per
column impossible under a 16 um pad. On the tile's view of 127.44 x 63.72 um (run ``lane-ir-2``,
``make ir-estimate``) the estimate is 0.87% on VDD and 0.94% on VSS, 5.9 mV at worst, with
273.5 mA per rail. A landing's V6 array is 0.39 ohm, the M7 to M8 array 0.05 ohm and the M8 to
M9 array 0.025 ohm. The tiles may draw about 40 mW each before the estimate reaches 2.0% (45 mW
gives 2.25%, and the script exits with a failure).

Clock plan
----------

The top's tree targets the tiles' internal register arrival, not their clock pins. Each tile's
clock pin is reached earlier by the tile's insertion delay, as its timing view gives it, so that
top registers and the tiles' edge registers see the same clock. Otherwise every top-to-tile path
of the exchange, the bias broadcast and the NCO would carry that insertion delay as hold debt at
FF.

The tile's views give its ``clk`` pin a clock tree path, from 191.5 ps at no slew to 300 ps at
SS. With ideal clocks the timer already moves a tile's pin early by the earliest path at no slew,
so the placement stages set only the rest as a latency on the pins: the latest path at the slew
expected on the pin (``tile_clock_slew``, 40 ps), 238.7 ps at SS, less 191.5 ps. The tree builder
takes the same paths as sink delays. After the tree the pins carry no latency, because a pin with
one is timed as ideal.

As built (``lane-29``, extracted), the tree reaches the tiles' pins at 334 to 355 ps at SS and the
top's 6,538 registers at 578 ps on average, with 38 ps of skew among them. Each tile's registers
then lie 12 ps before to 8 ps after the top's mean at SS, and within 19 ps at TT and FF.

.. list-table::
   :header-rows: 1

   * - corner
     - mean insertion at the top's registers
     - skew
     - worst clock-pin slew
   * - SS
     - 578.4 ps
     - 37.7 ps
     - 63.0 ps
   * - TT
     - 412.4 ps
     - 36.9 ps
     - 44.3 ps
   * - FF
     - 318.5 ps
     - 47.1 ps
     - 35.5 ps

The tree uses ``BUFx16f`` at the root and ``BUFx4`` to ``BUFx12f`` below, with a skew limit of
30 ps and a slew aim of 60 ps at SS, and keeps its cells out of the 8.64 um under the tile row.
Clock nets are routed on M5 to M7, and double spacing stays on the upper half of the tree, off
the leaves into the tiles' pins. The insertion is large because the top's registers wait for the
tiles' pins plus the tiles' own 230 ps. Hold repair put in 1,632 buffers after the tree and 3,622
more on the global routes, 5,254 in all.

Scan
----

``scan_swap.tcl`` turns every top flop into the scan flop of the same drive and flavour, with
``SE`` on ``scan_en``. After the first global placement ``scan_stitch.tcl`` stitches by location:

* chains 0 to 7 run on ``clk``. Chain c starts at ``scan_in[c]`` in the middle of the south
  edge, takes its share of the western top flops on the way out to tile 0, threads chain c of
  the tiles from tile 0 to tile 7, and takes its share of the eastern flops on the way back to
  ``scan_out[c]``. The shares are bands of height, so each chain sweeps its own band.
* chain 8 holds every ``pclk`` flop, from west to east.

A synchronizer's first stage is always followed by its own second stage, so no chain ends on
it. The last western flop of a chain drives tile 0's scan input, and the tile's model times each
input alone, so that flop must feed no tile pin through buffers or inverters, nor load the same
net as a flop that does. That search follows buffers and inverters of every family, clock
inverters and hold buffers among them, since repair puts those on data nets too (a
``CKINVDCx16`` on a relay's net hid it in ``lane-31``). The RTL's tie cells on the tiles' scan
inputs are replaced. Each scan output is driven by an ``AND2`` of the chain's last element and
``scan_en`` and a ``BUFx2`` after it, in place of the RTL's tie cell, so that it stays low, as
in the RTL, while ``scan_en`` is 0: in functional mode the scan outputs neither toggle nor come
out of reset unknown, whatever the last flop of a chain holds (chains 0, 1 and 5 to 7 end on
datapath flops without reset). The buffer stands there because every switching port needs one
and the port buffering of placement left these ports out (``lane-31``). The cells are named
``scan_out_N_gate`` and ``scan_out_N_buffer``, without the port's brackets, which the SPEF and the
netlist escape differently. The ``scan_en`` net is marked not to be touched from global
placement to the clock tree, where its own tree is built (below): the repairs of timing-driven
placement had put inverters on it. The constraints are checked again once the scan ports are
live.

Spare cells
-----------

The top carries spare cells for a later metal-only change, in clusters of the same kinds as the
tile's (``doc/floorplan_tile.rst``): two each of ``INVx2``, ``NAND2x1`` and ``NOR2x1``, one each of
``BUFx2``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``AO21x1``, ``OA21x2``, ``AO22x1``,
``XOR2x1`` and ``XNOR2x1``, a ``TIEHIx1`` and a ``TIELOx1`` for constants, two ``SDFHx1`` on
``clk``, and a ``TIELOx1`` that holds the spare inputs low.

.. list-table::
   :header-rows: 1

   * - band
     - clusters
     - centres
   * - south
     - 13, ``s00`` to ``s12``
     - y = 28.6 um, midway between the core's edge and the keep-out under the tile row, every
       84.5 um in x
   * - north
     - 11, ``n00`` to ``n10``
     - y = 138.7 um, every 99.8 um in x

Every point of a band is then at most 52 um from a cluster's centre, and within 60 um of every kind.
``spares.tcl`` adds them after global placement, and the scan stitch legalizes them.

* The cluster nearest the mean place of the registers of ``u_apb_regs``, ``u_config_crossing`` and
  ``u_bias_loop`` (``s06`` for all three) holds four spare flops of each clock, ``clk`` and
  ``pclk``. Its neighbours ``s05`` and ``s07`` hold two of each.
* A cluster with no register within 40 um of its centre holds no flops. That leaves out the north
  band's ends (``n00``, ``n09`` and ``n10``), above tile 7 and west of tile 0's outputs, where no
  register stands. Spare flops there took branches of their own, and the tree builder delayed
  every register to match them. The spare flops are judged from the registers instead: every
  register lies within 60 um of a cluster with flops.
* The flops hang on their clock's root net and join the chains of their clock. None ends a
  chain's western share, because their tied inputs make any two of them look alike to the tile's
  model.
* The builder's tree moves with the set of sinks: with the spare flops the default clustering
  gave 555 ps of insertion at SS, and without any subset of them 500 to 513 ps. The tree stage
  therefore builds the tree with leaf clusters of the builder's own size and of 30, 40 and 50
  sinks, and keeps the one with the least insertion whose tiles' registers stay within 25 ps of
  the top's mean (``reports/cts_trials.rpt``).

``make spares-lane`` checks the final DEF with ``scripts/spare_reach.py``, as for the tile, and
that three unused ``pclk`` spare flops lie within 40 um of each of the three units' registers.

Placement
---------

``make place-lane`` runs synthesis, then the stages ``1_floorplan`` to ``7_place`` under
``build/lane``, each reading the previous database, and reports timing at SS with 5% derates and
30 ps of uncertainty. Global placement is timing driven at a target density of 0.45, with one
free site on each side of every cell, which spreads the logic under the tiles' pin fields
(``lane-20``). The padding is set again in every stage, since it does not stay in the database:
without it the tree's and repair's legalization packed 3,000 hold buffers so closely that their
pins cut one gcell edge's capacity to a third (``lane-33``). The rows within ``pin_keepout``
(3.24 um) beyond the tile halo, above and below the row, hold no cells at all: there the wires to
the pin fields make their last turns, and with cells up to the halo global routing overflowed in
the row just under the tiles' south pins. The 4.32 um of rows below that are held to 30% cell
density during global placement (``pin_strip_density``); the blockage is taken away after it,
since the taps under it would fail the placement checks. Before the first legalization, each
buffer or inverter that drives one south tile pin alone and stands more than 10 um to its side
moves under its pin, in turns over eight rows below the keep-out (``align_pin_repeaters``): the
exchange's repeater chains had ended up to 150 um to the side of their pins, so that their last
hops ran along the rows just under the tiles. The first global placement is by wire length
alone; the timed one that follows keeps none of its own buffers, which it had put in on
half-spread cells (10,088 of them on lane-46). The last stage buffers the ports, repairs slew,
capacitance and fanout (the ``scan_en`` tree among them, whose buffers are then kept from
repair) without the x1 to x3 buffers and inverters, legalizes, and repairs setup with a margin
of 20 ps by sizing and logic alone. Buffering for timing waits for the global routes, and hold
for the clock tree. The tile's
views, slow, fast and typical, come from the tile's flow (``make tile-views``), and the lane
only reads them.

Wires are estimated with the extraction rules in every stage. On the platform's average RC,
placement read the nets over 50 um at 0.173 fF per um of pin span, the global routes 0.236 and
the final extraction 0.205, so repair buffered on placement for a wire that was too fast and
again on the routes for one that was too slow; with the rules the first two read 0.212 and
0.222. Through placement and the tree, nets whose pins span more than 50 um are priced on M4 to
M7, and from the global route on every net is free to take any signal layer: held to M4 to M7 on
the routes too, the long nets crowded M4 and M6 at the tiles' pin fields and detailed routing
ended with 102,033 violations. The router still puts about 39% of the long nets' wire on M1 to
M3, as it did before (``lane-10`` and ``lane-11`` had compared the average and an M4 to M7
estimate on the routes).

The flow's sessions set each output delay that counts from the port budgets' reference pin
against sign-off's edge: the late arrival at SS for setup and the early arrival at FF for hold.
The layout tool takes that pin's early arrival for setup and its late one for hold, which made
its output slacks 29 to 68 ps more pessimistic than sign-off's. The SDC is unchanged. One value
cannot follow every corner, so the flow reads hold at SS and setup at FF at the outputs about
220 to 250 ps looser than sign-off; sign-off gives at least 132 and 288 ps there.

The frm nets from one tile to the next are marked not to be touched before global placement.
They are straight wires across a channel without rows, and a buffer on one of them can only
stand in a band. When repair had buffered them, all 2,016 of them climbed out of the channels
and back, which filled every channel at global routing (``lane-04``).

Placement guides
----------------

Several registers sit on paths that cross most of the row in one hop. Timing-driven placement
left them near one end of the hop, because it scored those paths by an estimate that global
routing missed by 150 to 300 ps over 500 um. ``guides.tcl`` gives each group an exclusive region
at its point of the row before global placement, found by a pattern on the instance names
(``guide_groups`` and ``exchange_relay_pattern`` in ``settings.tcl``).

.. list-table::
   :header-rows: 1

   * - registers
     - band
     - point of the row
     - reason
   * - pre-add of decimator outputs 0 and 1, decimator history
     - north
     - centre
     - outputs 0 and 1 sit above tile 7 and read tile 0's current samples, and the history
       holds tiles 5 to 7's previous samples for outputs 0 to 4 at both ends
   * - bias quarter sums
     - south
     - a quarter and three quarters
     - each adds the partial sums of four tiles
   * - bias error and accumulator
     - south
     - centre
     - they add the two halves
   * - exchange relays, one group for each copy, source tile and direction
     - south
     - 0.6 of the way from the centre of the source tile to that of the farthest tile fed
     - a relay's second hop drives up to four tiles' pins, each with the tile's setup behind it,
       while its first hop drives one register
   * - the NCO's phase and frequency registers of each tile
     - south
     - the centre of their tile
     - they drive only that tile's ``nco`` pins, and timing-driven placement had left tile 0's
       500 um away (``lane-16``)

A region spans its band's height, less 2 um at the die's edge and 8 um along the tile row, where
the logic at the tiles' pins must not be walled off. It is sized for its registers at half
density and is at least 5 um wide. Groups closer than 5 um share one region. The reports
``guided_place.rpt`` and ``guided_grt.rpt`` give each group's spread and target. With these
guides the decimator's wrap is no longer among the worst paths (+72 ps and more at placement), so
the relay register in the RTL that this note once proposed is not needed for now.

Global route
------------

``make grt-lane`` adds the stage ``8_global_route``. Signals are routed on M2 to M7 and clock nets
on M5 to M7. The router counts the rails, straps and the tiles' obstructions itself, so the
capacity cuts stand only for what it can't see. M3 keeps a fifth back and M2 0.15 for pin access
and the nets inside one gcell, but M2 keeps nothing back in the cell-free keep-out rows along the
tile row. M4 to M7 are cut by 0.10 only, because the pass-through bus
crosses each channel on every second track of M4 and M6 over its band, and M7 is the only layer
over the tiles. The router runs 100 rounds against overflow rather than ending once two rounds
gain next to nothing. With M2 at 0.20 and M4 to M7 at 0.15, ``lane-31`` kept 1 track over on one
gcell edge under the tiles' central pin cluster (``clk``, scan, NCO), where every chain hop from
tile to tile and the 48 NCO bits meet; the edge had free tracks, and the routes of ``lane-29``
had been clean on such edges. The stage routes, repairs setup on the routes' parasitics with a margin of 10 ps, routes
again, and writes the timing reports and the layers of the long nets (``grt_long_nets.rpt``). It
saves its database for the tree in any case, and ``grt-lane`` fails on any overflow. Placement
prices the long hops of the bands with the average wire, and only the routes show how they must
be buffered (-94.2 ps before the repair and +39.8 ps after it in ``lane-21``).

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - WNS at global route
     - TNS at global route
     - overflow
   * - ``lane-06``
     - platform average, no guides
     - -256.1 ps
     - -33,475.6 ps
     - 3
   * - ``lane-10``
     - platform average, guides, M5 band straps
     - +12.4 ps
     - 0
     - 20
   * - ``lane-14``
     - ``lane-10`` on the routed tile's views
     - -81.1 ps
     - -826.7 ps
     - 11
   * - ``lane-16``
     - M3 band straps
     - -84.1 ps
     - -1,293.6 ps
     - 5
   * - ``lane-27``
     - tile latency, NCO guides, spread, repair on the routes, clock on M5 to M7
     - +49.1 ps
     - 0
     - 2

In ``lane-10`` all 20 tracks lay on the south band's M5 strap columns under the tiles. With the
straps on M3 none is left on a strap column. The 1 to 5 tracks that remained in ``lane-27`` lay
under the tiles' pin fields, where ``adc_data``, ``xo_data`` and ``xn_data`` stand on every
second M3 track, and small changes to placement moved them from one field to another
(``runs/lane-14_band_grid.rst``). A new netlist (``lane-31``, synthesized on the routed tile's
views) left 44 tracks there. With the cell-free rows and the low-density strip under the row,
the repeaters moved under their pins, the padding in every stage, the capacity cuts above and
the placement guides at a density of 0.35 (0.5 before), every global route of ``lane-33`` ends
without overflow. The last tracks had moved from one dense spot to another from run to run:
under the tiles' central pin clusters (``clk``, scan and the 48 NCO bits), in the NCO guide
regions at the tiles' centres, and among packed hold buffers.

Routing
-------

``make final-lane`` runs the stages ``9_cts`` to ``12_final``. The tree starts from the database
of ``8_global_route``. ``cts.tcl`` builds the clock tree, then the ``scan_en`` tree (below), and
repairs setup and then hold at SS and FF. ``route.tcl`` routes globally, repairs setup and hold on
the routes, repairs the ``scan_en`` tree and every net's slew and load again, and routes again.
Detailed routing starts only with timing within 20 ps, no overflow, and no pin over a slew or
capacitance limit on the global routes (``route_grt_limits.rpt``). ``eco.tcl`` (stage
``10_eco``) repairs setup and hold once more on extracted parasitics, routes the changes, and
fails on any router violation or wiring fault. ``fill.tcl`` fills every row
with the filler of its flavour, and ``final.tcl`` drops the placement guides' regions, writes the
database, DEF and netlist, and extracts. ``make gds-lane`` streams the final DEF with the
platform's layer map, with the cells and the tile's GDS merged in as instances.

Port budgets. After the tree the SDC's port delays count from a register pin near the mean
arrival, which the SDC picks from the arrivals as they are when it is read. Each stage reads the
SDC again once its parasitics are estimated or read, so that repair judges the port paths from
the pin that sign-off would take. ``lane-29``, read only right after the database, ended with
six hold buffers (340 ps at SS) on each ADC input, 81 ps more than hold at FF needed, and missed
setup there at SS.

Scan enable tree. Both modes hold ``scan_en`` by case analysis, and repair leaves a constant net
with all its loads. ``cts.tcl`` builds the tree by location: the 6,832 loads are split in halves
along their wider spread until no group has more than 40 pins, a ``BUFx4`` stands at each
group's centre, and the buffers are grouped the same way up to the port's buffer (264 buffers in
two levels in ``lane-31`` and ``lane-33``). The repair of the tree with the case analysis lifted, which
``lane-29`` used alone, left nets of 66 to 69 pins once the noise cures below were off, and
nets whose loads had moved away from their buffer after later repairs (60 clock-gate ``SE``
pins over the 320 ps slew limit in ``lane-29``).

Noise cures. The layout tool buffers nets that switching neighbours could disturb, wires over
hardened blocks among them. No sign-off limit asks for that, and on the global routes of
``lane-31`` it put 20,378 buffers into 15,164 nets. The lane turns it off
(``no_noise_cures`` in ``tools/layout_options.tcl``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane-29``
     - ``lane-33``
   * - WNS at SS, extracted, in the flow's final report
     - -24.2 ps (TNS -470.1 ps)
     - -5.6 ps (TNS -7.2 ps, 2 endpoints)
   * - WNS at SS in the ECO stage, before and after its repair
     -
     - -7.3 ps, +11.9 ps
   * - worst hold at SS and FF
     - 17.7 ps, 10.0 ps
     - 39.7 ps, 13.0 ps
   * - overflow before detailed routing
     - 4 tracks
     - 0
   * - router violations
     - 0
     - 0
   * - cells, taps and fill aside
     - 63,926 (8,245.5 um2)
     - 45,973 (6,411.1 um2)
   * - clock skew and mean insertion at SS (own report, top registers)
     - 37.7 ps, 578.4 ps
     - 57.9 ps, 575.7 ps
   * - hold buffers (HB cells in the final netlist)
     - 5,254
     - 5,174

In ``lane-29`` the worst setup paths ran from the ``adc_data`` ports into
``u_adc_input.port_data``, behind the six hold buffers of each input, and the ``scan_en`` nets
to the clock gates' ``SE`` pins broke the 320 ps slew limit on the extracted wires (746 ps at
worst). Both are gone in ``lane-33``. Its worst path in the final report runs from tile 7 to
``frm_out[188]`` through a port buffer that hold repair sized into an ``HB1xp67``, with 96 ps of
hold slack at FF left on that path; the ECO's repair does not resize port buffers. The final
report and the ECO stage read the port budgets from different reference pins, since each picks
the pin nearest the mean over the corners that it has loaded (SS, TT and FF against SS and FF).
Sign-off's figures are in ``runs/lane-33_rebuild.rst``.
