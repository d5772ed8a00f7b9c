Tile floorplan
==============

The tile ``kkr_tile`` is one hardened block, placed eight times in one row under ``kkr_lane``,
all in R0 with 6 um channels. Samples, exchange, bias, NCO, reset, scan and the clock enter on the
south edge, the field leaves on the north edge, and the 288-bit framer bus crosses from west to
east in a band along the north edge. This note derives the outline, pins, power grid, band and
port budgets. Every figure names the run in ``runs/`` that produced it.

Outline
-------

The core is sized for 50% utilization by the synthesized cell area, and the die is twice as wide
as it is tall, with the core 1.08 um inside the die on every side. For a die of height h and a
margin m, the core area is (2h - 2m)(h - 2m), which is solved for h and rounded to whole rows of
0.27 um. The die width is then exactly twice the height and a whole number of sites.

.. list-table::
   :header-rows: 1

   * - figure
     - value (run tile-01)
   * - synthesized cells
     - 25,961 (5,134 registers)
   * - synthesized cell area
     - 3,839.8 um2
   * - core
     - 125.28 x 61.56 um, 7,712 um2, 228 rows
   * - die
     - 127.440 x 63.720 um
   * - placed cells after scan swap and repair
     - 27,293, 4,356.8 um2, 56.5% of the core

The plan's first estimate was 125 x 62.5 um. The outline is derived again at every synthesis, so
it follows the RTL. The lane's floorplan needs the outline of the tile that it places.

Tap cells stand every 25 um along each row, in a checkerboard, with one at each row end. Signals
are routed on M2 to M6, and M1 carries only the cell pins and the rails, so nothing of the tile
reaches M7, which the lane keeps for its straps over the tiles.

Pins
----

Pins on the south and north edges are on M3, with at least two tracks between pins. The lanes of
the tile are ordered west to east in sample order, and each lane's pins sit under its quarter of
the width. Window slots 0 to 14 (west neighbours) go with lanes 0 and 1, slots 15 to 29 (east
neighbours) with lanes 2 and 3, so that sample positions run west to east along the whole edge.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - place
   * - south, first quarter
     - ``xn_data`` slots 0 to 7, ``adc_data`` and ``xo_data`` of lane 0
     - in that order, west to east
   * - south, second quarter
     - ``xn_data`` slots 8 to 14, ``adc_data`` and ``xo_data`` of lane 1
     - up to the middle tenth
   * - south, middle tenth
     - ``clk`` (at the centre), ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, ``adc_valid``,
       ``xn_valid``, ``xo_valid``, ``bsum_data``, ``bsum_valid``, ``bias_data``, ``nco_phase``,
       ``nco_freq``
     - free order
   * - south, third quarter
     - ``adc_data`` and ``xo_data`` of lane 2, ``xn_data`` slots 15 to 22
     - from the middle tenth
   * - south, last quarter
     - ``adc_data`` and ``xo_data`` of lane 3, ``xn_data`` slots 23 to 29
     - in that order, west to east
   * - north
     - ``fld_data`` of lane i above quarter i, ``fld_valid`` in the middle tenth
     - bit order, west to east
   * - west
     - ``frm_in[287:0]``
     - pass-through band, bit 0 at the top
   * - east
     - ``frm_out[287:0]``
     - same track and layer as ``frm_in`` of the same bit

Pass-through band and columns
-----------------------------

``frm_in[i]`` and ``frm_out[i]`` sit on the same track and layer on opposite edges, so abutting
tiles join by one straight wire across the channel. The pins alternate between M4 and M6 from the
top of the band down, on every second track (0.096 um on M4, 0.128 um on M6). M6 slots keep 0.1 um
clear of the M6 straps, and the grid stage checks every M6 pin against the straps as built. The
288 pins span 16.9 um (62.604 to 45.708 um in run tile-01), so the band is 17.5 um tall.

Across the band, 17.5 um holds about 360 M4 tracks and 270 M6 tracks, less some 40 under the M6
straps, against 288 bus wires and the band's own nets.

The two register stages of the bus (``u_pass_through.frm_stage_west`` and ``frm_stage_east``) are
placed in exclusive fences that are found by instance name and centred at a quarter and three
quarters of the width. Each fence is 10.04 um wide and spans the band (17.55 um, 65 rows). The 288
SDFHx1 flops of a column take 105 um2, 60% of the fence. In run tile-01 the fences stood at x
26.84 to 36.88 um and 90.56 to 100.60 um.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54 for each net
   * - M5
     - vertical straps, VDD and VSS 0.072 um apart
     - 0.312
     - 5.4
   * - M6
     - horizontal straps, the tile's supply pins
     - 0.288
     - 5.4

The M6 straps run through the pass-through band at the same pitch as elsewhere. Cells under a band
without M6 would be fed from M5 alone.

The tile's share of the IR budget is 0.4% of the supply at the power-virus power, 2.8 mV at the
typical 0.7 V. We aim at about 0.32% (2.24 mV) to keep a margin. The tile is fed only where the
lane's M7 straps cross its M6 straps (see Routing), and the drop is computed with sign-off's sheet
and cut resistances: M1 1.268, M2 0.832, M5 0.463 and M6 0.38 ohm/sq, 17.2 ohm a cut for V1 to V3
and 11.8 ohm for V4 and V5.

The first grid had 0.12 um M5 straps and was sized for 20 mW of virus power. The virus draws
26.5 mW (37.9 mA, run tile-11), and sign-off read 3.16 mV (0.451%) on VDD and 2.92 mV (0.417%) on
VSS. The drop map of that run gives the current of every segment and via. At the worst VDD point
(``clkbuf_leaf_42_clk`` at 59.2, 21.9 um), which lies 1.1 um from an M7 landing, the parts are:

.. list-table:: Worst VDD point, run tile-11
   :header-rows: 1

   * - part
     - current and resistance
     - drop (mV)
   * - M6 strap from the landing to the M5 crossing, 2.8 um
     - 197 uA at 1.32 ohm/um
     - 0.7
   * - via M5 to M6, 2 cuts
     - 194 uA through 5.9 ohm
     - 1.1
   * - M5 strap from the crossing to the row, 1.6 um
     - 55 to 113 uA at 3.86 ohm/um
     - 0.5
   * - via stack M2 to M5, 3, 2 and 2 cuts
     - 44 uA through 20.2 ohm
     - 0.9
   * - M1 and M2 rails
     - 
     - 0.1

So about 60% of the drop lies in the vias from M2 up to M6, and only a fifth along M6 between
landings. The M6 part at the worst M6 node of the tile is 0.69 mV. The cut count of every via in
the grid is set by the M5 strap width, since the V5 cuts are bars across the M6 strap and the
stack cuts line up along the rail under the strap. Widening M5 therefore cuts the via, M5 and
stack parts together and leaves M6, its pins and the M7 landings as they are.

M5 widths must be 0.024 + n x 0.096 um. Scaled from the parts above with the currents held:

.. list-table::
   :header-rows: 1

   * - M5 width (um)
     - V5 cuts
     - stack cuts V2, V3, V4
     - via M5 to M6 (mV)
     - M5 (mV)
     - stack (mV)
     - worst point (mV)
   * - 0.120
     - 2
     - 3, 2, 2
     - 1.1
     - 0.5
     - 0.9
     - 3.2 (0.46%)
   * - 0.216
     - 3
     - about 5, 4, 3 (not built)
     - 0.8
     - 0.3
     - 0.5
     - 2.4 (0.34%)
   * - 0.312
     - 5
     - 8, 6, 5
     - 0.5
     - 0.2
     - 0.3
     - 1.8 (0.26%)

We chose 0.312 um. The local drop falls, so the hot spots draw a little more over M6 from the
neighbouring crossings, and we expected sign-off to read 0.27 to 0.30%. Halving the M5 pitch would
give a similar figure but doubles the via stack columns, which are what left the M2 overflow near
the south pins in run tile-06. A closer M6 pitch would halve only the M6 part and take tracks from
the band's M6 pins.

Sign-off of run tile-12 read 2.01 mV (0.288%) on VDD and 2.36 mV (0.337%) on VSS at 26.9 mW.
VSS is over the aim at one pair of abutting clock leaf buffers 2 um from an M5 strap, where about
1.3 mV lies in the M1 and M2 rails, which the strap width does not change. No other cell is over
0.32%.

The M5 straps now take 16 of the 112 M5 tracks in each 5.4 um (7 before), and each via stack
covers 9 M3 tracks instead of 3. In run tile-12 global route still ended with no overflow and
detailed route with no violation.

Partition budgets
-----------------

Port delays are shares of the clock period T = 941 ps, counted from the mean clock arrival at the
tile's registers, with 30 ps of setup uncertainty on every path.

Every port but ``frm_in`` and ``frm_out`` has a register at the tile edge. Inside the tile such a
path is a pin wire of at most 30 um and one register, about 95 ps with the setup time at SS. In the
lane it runs from a register in the south or north band to the tile pin: about 95 ps of
clock-to-output, up to 100 um of buffered wire at about 0.7 ps/um (the lane's wrap hop is about
340 ps over 490 um at SS), and up to 30 ps of skew between lane and tile registers, about 200 to
250 ps in all. The lane's wires are longer and less certain than the tile's, so the lane gets 65%
of the period (612 ps) and the tile 35% (329 ps, 299 ps after uncertainty).

The pass-through path runs from tile A's east column (at three quarters of its width) through
``frm_out``, a 6 um channel and tile B's ``frm_in`` to tile B's west column (at a quarter of its
width), about 32 + 6 + 32 um. Each tile constrains its half with an input or output delay of T/2
(470.5 ps), which leaves each tile T/2 - 30 = 440.5 ps. The two halves then add to T - 60 ps, so the
channel has 30 ps, the uncertainty of the path as the lane times it.

.. list-table::
   :header-rows: 1

   * - ports
     - delay outside, setup (ps)
     - delay outside, hold (ps)
     - slack inside (run tile-01, ps)
   * - ``adc_*``, ``xn_*``, ``bias_data``, ``nco_*``, ``rst_n``, ``scan_en``, ``scan_in``
     - 611.7 (0.65 T)
     - 0
     - 211.4 (``xn_data``)
   * - ``xo_*``, ``bsum_*``, ``fld_*``, ``scan_out``
     - 611.7 (0.65 T)
     - 0
     - 147.4 (``xo_data``)
   * - ``frm_in``
     - 470.5 (0.5 T)
     - 0
     - 379.5
   * - ``frm_out``
     - 470.5 (0.5 T)
     - 0
     - 240.3

In shift mode the same shares apply to the 10 ns period.

Scan
----

After the floorplan every DFFHQN is replaced by the SDFH of the same drive and Vt flavour, with SE
on ``scan_en``. After global placement the flops are split by x into 8 strips of equal count. Each
chain climbs the western half of its strip and comes down the eastern half, so both ends lie near
the south edge, and ends on ``scan_out`` through a buffer. Within each half-strip the flops of one
clock gate are stitched together: a link between flops under different gates crosses the skew
between their subtrees, and the 515 hold cells of tile-15's scan links all sat on such links. The tile has only ``clk``, and it holds
no synchronizer. A synchronizer's first stage would always be followed by its own second stage.

SDFH has only QN, so every link inverts: after n shift cycles ``scan_out`` shows the complement of
what entered ``scan_in`` if the chain is of odd length. In run tile-01 the chains held 641 or 642
flops, and with the spare flops 644 or 645. The order of each chain is written to
``reports/scan_chains.rpt`` of the build.

Spare cells
-----------

Spare cells let a small functional change go in later on the metal layers alone. Each cluster
holds the kinds that such a change of this logic needs:

.. list-table::
   :header-rows: 1

   * - kind
     - cells in a cluster
   * - ``INVx2``, ``NAND2x1``, ``NOR2x1``
     - 2 each
   * - ``BUFx2``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``AO21x1``, ``OA21x2``,
       ``AO22x1``, ``XOR2x1``, ``XNOR2x1``
     - 1 each
   * - ``TIEHIx1``, ``TIELOx1``, for constants in a change
     - 1 each
   * - ``SDFHx1`` on ``clk``
     - 2
   * - ``TIELOx1`` that holds every spare input of the cluster low
     - 1

That is 21 cells a cluster. Twelve clusters stand at the centres of a grid of 4 columns by 3
rows over the core, 252 cells in all, or 0.9% of the tile's cells. A point of the core is then at
most 18.7 um from a cluster's centre, and the cluster's own spread of a few um keeps every kind
within 25 um.

``spares.tcl`` puts the clusters in after global placement, at their centres, and the scan stitch
legalizes them with the rest. The combinational spares, the ties and the tie nets are
``dont_touch``, so the repairs keep them. The spare flops are left free, since the tree builder
stops on a ``dont_touch`` sink. They hang on ``clk``'s root net, so the tree balances them with the
other registers, and the stitch takes them into the chains like any other SDFH. Their D is tied
low, and QN drives only the next scan input.

``make spares-tile`` checks the final DEF with ``scripts/spare_reach.py``: every kind in every
cluster, the inputs of every unused spare on its cluster's tie net and its outputs open, and the
distance from every point of the core to the farthest kind of the nearest whole cluster.

Timing at placement
-------------------

Setup at SS after placement and repair, with 5% OCV, 30 ps uncertainty, scan flops and clock gates,
ideal clocks and placement parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - run tile-01
   * - worst slack
     - 63.5 ps
   * - total negative slack
     - 0
   * - SLVT share
     - 0% (RVT and LVT only)

The worst paths lie in the field multiply, the FIR compression and the quadratic evaluators, all
within 10 ps of each other.

Clock tree
----------

The tree is built on the placed tile from LVT buffers, ``BUFx16f`` at the root and ``BUFx4``,
``BUFx8`` and ``BUFx12f`` below it, with leaves of at most 28 to 36 registers. An RVT stage took 37
to 40 ps at SS, and the LVT ones about a fifth less. Clock wires are estimated on M5 (19.3
ohm/um), where the trunks run, and not at the platform's average of 51 ohm/um. The skew limit is
60 ps: at 25 ps the builder's own routing reserve of 49 ps used the whole limit, and it balanced
with leaves of about 11 registers over 7 levels (tile-15: 475 clock buffers, 225 ps). The slew
aim is 60 ps at SS, which holds the clock pins well under sign-off's 60 ps at TT. The builder's
trees move by up to 26 ps of mean insertion between near-identical settings, so the stage builds
six, from two buffer lists and three cluster sizes, and keeps the one with the lowest mean
insertion that meets setup, routes globally without overflow, keeps every input register within
44 ps of the mean (sign-off's port limit is 47 ps) and needs at most 700 hold cells.

Once the tree stands, the SDC is read again with the tree marked as built, so the port delays
count from the mean arrival at the registers and follow the tree. Setup and hold are then repaired
in one session with the SS and FF cells loaded, setup a few cells at a time. Hold is repaired to
10 ps, because flat timing in the lane reads hold inside a block 4 to 6 ps worse than the block
alone.

Each input's hold check starts at the mean arrival (its minimum input delay is 0) and ends at the
capturing register, and FF binds: the hold buffers are about 2.1 times slower at SS than at FF
while the need grows only 1.4 times. On tile-15 the inputs took 1,151 of the 1,727 hold cells
(two on each ``xn_data`` input). The 744 registers that capture a tile input are therefore asked
for a clock 34 ps ahead of the others, which the builder builds as skew, so the ``BUFx2`` that
sign-off wants at every switching port covers most of their hold. Hold repair may use
``HB4xp67`` alone, so an end that needs a hold cell gets one and not a chain, and where repair
padded beside a port buffer the two cells are merged into one.

.. list-table:: Register clock pins, routed and extracted (run tile-10)
   :header-rows: 1

   * - corner
     - mean insertion delay (ps)
     - skew (ps)
     - worst clock-pin slew (ps)
   * - SS
     - 232.7
     - 17.1
     - 57.9
   * - TT
     - 163.7
     - 12.4
     - 40.2
   * - FF
     - 125.7
     - 11.2
     - 31.4

The 117 clock gates sit about 150 ps higher in the tree than the registers. ``report_clock_skew``
counts them as sinks and reads about 200 ps of skew, so ``scripts/clock_report.tcl`` measures the
register clock pins alone, midway between early and late arrival as the port budgets take them.

Routing
-------

Signals are routed on M2 to M6. The global router's capacity is cut by 0.20 on M2 and M3 and by
0.15 on M4 to M6, for what the router cannot see: pin access and short nets on M2 and M3, and
the pass-through bus on M4 to M6 (run tile-06).

The Hilbert filter's taps at even offsets from the centre are zero, so each ``xn_data`` value feeds
the two filters of one parity only, lanes 0 and 2 or lanes 1 and 3. The placer put the filters at
x = 30, 53, 85 and 102 um (lanes 0, 2, 1 and 3) and drew each neighbour register towards its two
filters, which for every second slot lies in the other half of the tile. Their pin wires then ran
30 to 60 um along the lowest rows, and 113 of them crossed x = 50 um within 6 um of the south
edge, where the M5 strap pair and its via stacks leave the fewest horizontal tracks. That left one
track of overflow on M2 (run tile-06).

Each of the four ``xn_data`` pin fields therefore has an exclusive fence for its registers, 3 um
wider than the field on each side and as many rows high as a fill of 60% needs (16 or 17 rows).
The registers stay within 8.3 um of their pins, and the wires to the filters climb from there.
The fences are dropped after placement, with the registers left where they are, so that hold
buffers can stand between the pins and the registers.

.. list-table:: Routing figures
   :header-rows: 1

   * - figure
     - run tile-06
     - run tile-10
   * - global-route overflow (tracks)
     - 1
     - 0
   * - detailed-route violations
     - 
     - 0
   * - signal wire length
     - 
     - 150,767 um

Rows are filled with ``FILLER`` and ``FILLERxp5`` of both Vt flavours, since each flavour needs its
own implant. Decap cells are left out, because placed after routing they can break spacing to
the wires. The platform's technology LEF has no antenna rules, and the antenna check finds nothing.

The tile's IR run is fed only where the lane's M7 straps cross the tile's M6 straps: 12 VDD and 11
VSS landings from ``flow/lane/m7_landings.tcl``, each on 12 straps of its net, so 144 and 132
points. ``scripts/tile_ir_sources.py`` writes them into ``[power.sources]`` of the sign-off
configuration from the routed DEF (``make ir-sources-tile``).
