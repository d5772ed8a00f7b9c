Lane integration
================

``kkr_lane`` is a hardened block of 1,100 x 150 um that takes 32 ADC samples and gives 16 complex
field samples in every ``clk`` cycle of 941 ps at SS. The chip places it four times, once for
each receive lane. Inside, eight ``kkr_tile`` macros of 127.44 x 63.72 um stand in one row
between a south band and a north band (``floorplan_lane.rst``). The ports, registers and resets
are specified in ``interface.rst``. Run names refer to ``runs/runs.csv`` and the records beside
it. Release 1.3 adds spare cells to both levels and ``STATUS.BIAS_RAIL`` to the lane as a
metal-only ECO (``runs/release-1.3.rst``); the pins, outline and ports are those of release 1.2.
Its hand-off views are those of run ``handoff-16``, made by ``make handoff`` of commit ``c33279e``
in the clean build of release 1.3 from the tile of ``tile-26`` and the patched lane of ``lane-63``
(``build/lane_eco``), and every read-back passed there, at SS, TT and FF. The first run on the patched lane (``handoff-13``, commit ``0bcdbfa``) failed one
comparison, ``apb_paddr`` hold at SS, 5.83 ps against 5; its cause is a gate with joint inputs
(below), and the group is now listed with a bound of 6.5 ps (``runs/release-1.3-eco.rst``). The
figures in the rest of this note are release 1.2's, from run ``handoff-09`` (``runs/release-1.2.rst``)
on the layouts of ``lane-53`` and ``tile-19``, unless a release 1.3 run is named.

Views
-----

``make handoff`` builds every view from the flows' final files into ``build/handoff`` and reads
each one back. ``make handoff-from-build`` does the same from the files that are already in
``build/``, without running any flow stage.

.. list-table::
   :header-rows: 1

   * - view
     - lane (``build/handoff/kkr_lane``)
     - tile (``build/handoff/kkr_tile``)
   * - layout
     - ``kkr_lane.gds``, the tile and the cells merged in
     - ``kkr_tile.gds``
   * - abstract
     - ``kkr_lane.lef``
     - ``kkr_tile.lef``
   * - timing model, ``func``
     - ``kkr_lane_ss.lib``, ``kkr_lane_tt.lib``, ``kkr_lane_ff.lib``
     - ``kkr_tile_ss.lib``, ``kkr_tile_tt.lib``, ``kkr_tile_ff.lib``
   * - timing model, ``shift``
     - ``kkr_lane_shift_ss.lib``, ``kkr_lane_shift_ff.lib``
     - ``kkr_tile_shift_ss.lib``, ``kkr_tile_shift_ff.lib``
   * - netlist
     - ``kkr_lane.v``, with the module ``kkr_tile`` in the same file
     - ``kkr_tile.v``
   * - parasitics
     - ``kkr_lane_ss.spef``, ``kkr_lane_tt.spef``, ``kkr_lane_ff.spef``, the top level alone
     - ``kkr_tile_ss.spef``, ``kkr_tile_tt.spef``, ``kkr_tile_ff.spef``
   * - constraints
     - ``kkr_lane.func.ss.sdc`` and so on, one for each mode and corner
     - ``kkr_tile.func.ss.sdc`` and so on
   * - scan chains (IEEE 1450 STIL)
     - ``kkr_lane.scan.stil``
     - ``kkr_tile.scan.stil``

Each timing model was written in a session with one corner and one mode loaded, from an SDC
without a driving cell or clock uncertainty. The kit's extraction rules hold one RC model, so the
three SPEF files of a level hold the same extraction. Both levels' come from sign-off's own
extraction, on which the models are written too. For a flat view of the lane, the tile's SPEF is
read under each of the eight tile instances (``read_spef -path u_tileN``). OpenSTA then drops the
coupling capacitors that touch the tile's port nodes, 3.4 of the 5.0 fF on a ``frm_out`` pin, so a
flat session must read SPEF whose coupling is grounded first (``scripts/spef_ground.py``), as the
project's own flat sessions do (``runs/handoff-05_models.rst``).

Outline and placement
---------------------

The lane's origin is the lower left corner of its outline, and the LEF has no offset. The lane
must be placed in R0 or mirrored about the x axis (MX). A mirror about the y axis would put
``frm_in`` on the east edge and swap VDD and VSS on every bump.

Supply enters only at bumps on a 50 um grid that starts 25 um inside the outline, 22 columns by
3 rows. The bump at (25, 25) um from the origin is VDD, and VDD stands where column plus row is
even. A lane keeps this pattern on the chip's grid when its origin lies on the grid's 50 um pitch
and the chip's bump at the origin plus (25, 25) um is VDD. For a chip grid with VDD where column
plus row is even, that is an origin (X, Y) with (X + Y) / 50 um even.

* In a row from west to east at a pitch of 1,100 um, 22 columns and so an even count, every lane
  keeps its parity. The framer bus then runs straight through, because each ``frm_out`` bit
  stands on the same track, layer and height as the ``frm_in`` bit of the same index.
* In a stack from south to north, a pitch of 150 um is 3 bump rows, an odd count, and every
  second lane would land on the other rail. A stack needs a pitch of 200 um, one bump row free
  between the lanes, or every second lane moved by one bump column (50 um) in x. Mirroring about
  the x axis does not help, since row 0 and row 2 have the same parity.

.. list-table:: Four lanes in a row
   :header-rows: 1

   * - lane
     - origin (um)
     - orientation
     - bump at origin + (25, 25) um
   * - 0
     - (0, 0)
     - R0
     - VDD
   * - 1
     - (1,100, 0)
     - R0
     - VDD
   * - 2
     - (2,200, 0)
     - R0
     - VDD
   * - 3
     - (3,300, 0)
     - R0
     - VDD

Pins
----

Every signal pin is 0.024 um wide and 0.3 um deep, on a whole track of its layer at the edge of
the outline. Samples, APB, clocks, resets and scan enter on the south edge on M5, the field
leaves on the north edge on M5, and the framer bus crosses from west to east on M4 and M6.
``clk`` sits on the middle M5 track of the south edge at x = 549.996 um, and ``fld_valid`` at the
same x on the north edge. The ``adc_data`` pins of each tile lane stand under that lane, and each
``fld_data`` output above the tile and lane of its centre sample, but for outputs 0 and 1
(``fld_data[0:47]``), whose centre samples lie in the previous vector: they stand above lanes 1
and 3 of tile 0, whose current samples they read.

The framer bus enters on the west edge and leaves on the east edge at the same heights, between
y = 106.188 and 123.084 um, bit 0 at the top. The bits take every second track of M4 (177 bits)
or M6 (111 bits), and ``frm_in[i]`` and ``frm_out[i]`` share their layer and height.

The table below is generated from the hand-off LEF and the tracks of the final DEF by
``scripts/handoff_pin_table.py`` (``make handoff-pins``). Tracks are counted from the first track
of each layer, at x = 0.012 + 0.048 n um on M5, y = 0.012 + 0.048 n um on M4 and
y = 0.016 + 0.064 n um on M6. Pins of one bus that stand more than 10 um apart along an edge are
in separate rows.

.. include:: integration_pins.rst

Supply
------

VDD and VSS are pins on M9 only, 33 bumps for each rail. Each bump's pad is 16 um square and
covers two M9 straps of its own rail, so each rail has 66 pin shapes of 1.9 x 16 um.

.. list-table::
   :header-rows: 1

   * - layer
     - what the lane draws
     - share of the layer
   * - M9
     - vertical straps of 1.9 um, 2.2 um apart, two VDD and two VSS in a group 14.2 um wide,
       centred on each bump column, over the whole core height
     - 15%
   * - M8
     - horizontal straps of 1.9 um, 1.0 um apart, a VDD and VSS pair every 6.0 um over the
       whole core
     - 63%
   * - M7
     - vertical straps of 0.544 um, a pair every 11.124 um, landing on the tiles' M6 straps, and
       over each tile one more VDD strap beside the middle VSS strap, 0.5 um from it
     - 10%

The LEF obstructs every layer that the lane draws on, M1 to M9, over the whole outline, so the
chip routes nothing over the lane. That includes the free M9 between the strap groups, about
35 um of every 50 um. Only the bump connections land on the lane, on the M9 pins.

Clocks
------

The lane has two clocks, ``clk`` (941 ps in ``func``, 10 ns in ``shift``) and ``pclk`` (10 ns),
which are asynchronous to each other. Every crossing between them passes a handshake into
two-flop synchronizers inside the lane, so the chip must not time any path between the two. Both
clocks enter on the south edge at the centre.

The chip's tree should reach the lane's ``clk`` pin early by the lane's own insertion delay, so
that the lane's registers see the chip's clock edge. The port budgets count from the mean arrival
at the lane's own registers, the tiles' left out. The means below are those of the hand-off SDC
(run ``handoff-09``, on sign-off's extraction; sign-off's own ``clk`` latency at SS is 513.6 ps in
``lane-53``). The spread of the lane's registers about the mean comes from the flow's clock report
of ``lane-51`` (``make clock-lane``), which reads the layout tool's extraction and 20 ps less
insertion at SS. The ``clk`` tree is the tree builder's, from the port along the bands to the
tiles' pins and the lane's registers (``images/lane_clock.png``).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean of the lane's registers (ps)
     - earliest and latest register from the mean (ps)
   * - ``clk``
     - SS
     - 513.4
     - -26.9, +23.7
   * - ``clk``
     - TT
     - 372.9
     - -20.0, +19.6
   * - ``clk``
     - FF
     - 292.9
     - -16.8, +18.0
   * - ``pclk``
     - SS
     - 148.9
     -
   * - ``pclk``
     - TT
     - 104.0
     -
   * - ``pclk``
     - FF
     - 78.8
     -

The tiles' own registers reach the clock between 0.2 ps before and 21.8 ps after the lane's mean
at SS (``lane-51``).

The lane's SDC (``constraints/kkr_lane.common.sdc``) gives each port group a share of the period
outside the lane. The delays count from the mean clock arrival at the lane's own registers, in
both modes.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the lane, max (ps)
     - outside the lane, min (ps)
   * - ``adc_data``, ``adc_valid`` (in)
     - ``clk``
     - 424
     - 0
   * - ``fld_data``, ``fld_valid`` (out)
     - ``clk``
     - 376
     - 0
   * - ``frm_in`` (in), ``frm_out`` (out)
     - ``clk``
     - 470
     - 0
   * - ``apb_*`` (in and out)
     - ``pclk``
     - 4,000
     - 0
   * - ``scan_in[0:7]`` (in), ``scan_out[0:7]`` (out)
     - ``clk``
     - half the period
     - 0
   * - ``scan_in[8]`` (in), ``scan_out[8]`` (out)
     - ``pclk``
     - 5,000
     - 0

The hand-off SDC writes these budgets as numbers from the clock's edge at the lane's port, in one
file for each mode and corner, since the reference moves with the corner. A max delay counts from
the late arrival at the register nearest the mean, and a min delay from its early arrival. At SS
the ``clk`` reference is 474.4 ps early and 552.4 ps late, so the ADC inputs get a max delay of
976.4 ps and a min delay of 474.4 ps (run ``handoff-09``). Each file names its reference and the
mean at every corner in its header. It reads in a plain timing session with the lane's netlist,
SPEF and Liberty views alone, and gives the same port slacks as the project's SDC within 0.01 ps.

Registers
---------

The APB map is ``interface.rst``'s, with seven registers. Release 1.3 adds one bit to ``STATUS``
(0x018): bit 1, ``BIAS_RAIL``, write 1 to clear. It is set when the bias accumulator has been
clamped at 0 or 255.9375 counts by the update of an accepted vector since the bit was last
cleared (``interface.rst``, "Bias saturation flag"). A write with ``pwdata[1]`` at 1 clears it, one
with 0 leaves it, and every write to ``STATUS`` still ends with ``pslverr`` at 1, as in release 1.2.
The flag is collected on ``clk`` and sent to ``pclk`` with the configuration crossing's readback
round, resent until ``pclk`` confirms it, so a saturation after the clearing write sets it again
within 3 to 9 ``pclk`` cycles in simulation (bench ``test=bias_rail``), and none is lost across
readback rounds or an APB-only reset. Each reset clears it. A frozen loop never sets it. Bit 0,
``CORE_READY``, and the other registers are unchanged, so software of release 1.2 that reads
``STATUS`` as a whole sees bit 1 as new: mask it where only ``CORE_READY`` is meant. The bit is put
into the routed lane on spare cells, without any new cell or a change to the pins or timing views'
ports (``runs/release-1.3-eco.rst``).

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are active low and asynchronous at the ports, with a
minimum length of 4 cycles of their own clock, and both must be asserted together at power-up for
at least 4 ``pclk`` cycles. Their behaviour alone and together is given in ``interface.rst``. Each
enters only the first stage of its own synchronizer, and the lane bounds that wire by 941 ps, so
the chip needs no timing on either reset beyond getting it to the pin.

Scan
----

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
     - shift clock
   * - ``scan_in[0:7]`` to ``scan_out[0:7]``
     - ``clk``
     - 5,944 to 5,954, through all eight tiles
     - 100 MHz
   * - ``scan_in[8]`` to ``scan_out[8]``
     - ``pclk``
     - 171
     - 100 MHz

The chain lengths are those of the release build's final netlist (``make scan-lane`` in the clean
``make signoff`` of ``73ee3cd``, every chain shifted through). Every link is a scan flop with an
inverted output. ``kkr_lane.scan.stil`` describes every chain for test generation: its ports, shift
clock, length and cells in shift order with the inversion of each against the chain's scan-in
(chain 8 inverts at its output), and ``scan_en`` active high. It is written from the final
netlists by ``scripts/scan_description.py``, and ``make handoff`` compares each chain's length
and clock with the scan shift simulation (PASS, 17 chains of both levels, ``handoff-09``). Each
``scan_out`` is the AND of its chain's last flop and ``scan_en``, so it stays low in functional
mode.

The ``func`` models and SDC hold ``scan_en`` at 0. The ``shift`` models have it free, with setup
and hold arcs on both clocks beside the chains' ``scan_in`` and ``scan_out`` arcs. ``scan_en``
must be at the port 1,584.0 ps before a clock edge at the port and stay until 367.6 ps after it at
SS, and 765.6 ps before and 220.7 ps after at FF (the whole netlist, ``handoff-09``; the shift
model at SS gives 1,583.4 and 367.8 ps). The longest branch runs through the ``scan_en`` buffers
of a tile. With 1.6 ns of setup, ``scan_en`` cannot change within one cycle of 941 ps, so it must
change while the clocks run at the shift rate or are stopped.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - load
     - one lane
     - four lanes
     - run
   * - power virus (``test=virus``)
     - 275.0 mW, of which eight tiles at 27.57 mW and the top's own cells at 54.4 mW
     - 1,100 mW
     - ``lane-53``
   * - typical load (``test=typical``)
     - 257.9 mW, of which eight tiles at 25.92 mW and the top's own cells at 50.5 mW
     - 1,031 mW
     - ``power-03``

The typical load is the one specified in ``plan.rst`` (a carrier with 16-QAM at 8.5 GBd, 10 dB
carrier-to-signal ratio, ADC peaks at half of full scale, the bias loop tracking, random framer
words), measured at TT by sign-off's own power check on the released layouts (``make
power-workloads``, ``runs/release-1.2.rst``). The typical load draws 6.0% less than the virus
(``plan.rst``, "Power virus") in a tile and 6.2% less in the lane, and so does every other bench
run that keeps the tiles busy (``extremes``, ``loop_k0``, ``loop_k7``); ``make power-workloads``
fails if one draws more. The IR drop is judged at the virus power times 1.25 (below).

The plan's target is 3% per rail at 1.25 times the virus power, which is 2.4% at the virus power,
split into 0.4% for the tile and 2.0% for the lane's top. The two drops add, because the tile is
fed only where the lane's M7 lands on its M6.

.. list-table::
   :header-rows: 1

   * - rail
     - tile at virus power (``tile-19``)
     - top at virus power (``lane-53``)
     - sum at virus power
     - sum at 1.25 times
     - target
   * - VDD
     - 0.334%
     - 1.665% by sign-off, 1.40% with the tiles at their landings
     - 2.00%, 1.73%
     - 2.50%, 2.17%
     - 3.0%
   * - VSS
     - 0.317%
     - 1.497% by sign-off, 1.35% with the tiles at their landings
     - 1.81%, 1.67%
     - 2.27%, 2.08%
     - 3.0%

Sign-off draws each tile's current at 12 nodes in the middle of the tile's M6 supply pins, so
its worst VDD point lies at a tile's terminal (the middle of ``u_tile2``), where in silicon the
tile's cells draw along the whole of those straps; the worst cell of the lane's bands reads
1.24%. Over each tile two VDD straps stand beside the middle VSS strap, one to either side, so
that both rails land next to that point (``runs/lane-46_middle_strap.rst``,
``runs/power-virus.rst``). The figure with the tiles drawing at
their landings solves sign-off's own network again (``scripts/ir_breakdown.py``, ``make
ir-landings``). Both sums meet the 3% target at 1.25 times the virus power on both rails. The
chip's own drop from its bumps to the lane's M9 pins comes on top. The maps of both levels are in
``images/ir_lane_VDD.png``, ``images/ir_lane_VSS.png``, ``images/ir_tile_VDD.png`` and
``images/ir_tile_VSS.png`` (``make ir-maps``, from release 1.3's ``lane-63`` and ``tile-26``,
1.673% VDD and 1.507% VSS at the lane against release 1.2's 1.665% and 1.497%).

Reading the models
------------------

The ``func`` models hold ``scan_en`` at 0, and the ``shift`` models leave it free. Their setup and
hold tables hold the 5% on-chip variation of the paths inside. Their clock-to-output arcs do not,
so a session that reads them must set the project's derates (5% late and 5% early on cells and
nets), which act on those arcs alone. Read that way against the netlists with SPEF in OpenSTA,
every port group of both modes at SS and FF agrees within 5 ps but one (run ``handoff-09``,
``build/handoff/liberty_*.rpt``):

.. list-table::
   :header-rows: 1

   * - comparison
     - largest difference
   * - tile, ``func`` and ``shift``, at the SDC's 4 fF load
     - 2.56 ps (``bsum_valid``, earliest clock-to-output at SS)
   * - tile, ``func``, at the largest and smallest load and input slew of each port in the lane
     - 2.58 ps (``bsum_valid`` at SS, smallest loads)
   * - lane, ``func`` and ``shift``, all groups but ``apb_pwdata`` hold
     - 4.39 ps (``apb_pwdata`` setup at SS)
   * - lane, ``apb_pwdata`` hold, both modes
     - 28.89 ps at SS and 14.45 ps at FF, the model higher (listed, below)

The tile's port loads in the lane run from 0.73 to 30.6 fF (``scan_out[4]``) and its input slews
from 15.2 to 268.5 ps at SS (``handoff-09``). ``frm_out`` leaves each tile from an ``INVx1``, and
the next tile's ``frm_in`` sees an edge of up to 268.5 ps at SS, inside the pin's 320 ps limit. The model and netlist agree at those
loads, so the lane's own sign-off, which times the tiles by their models, holds on the tile-to-tile
``frm`` hops as well as the flat check does.

On ``apb_pwdata`` the model asks for up to 28.9 ps more hold at SS (14.5 ps at FF) than OpenSTA
gives for the netlist. The paths pass ``AO32x1`` gates of the APB register file whose ``A2`` and
``A3`` carry one signal, two of them in series for ``apb_pwdata[13:15]``. The layout tool, which
writes the lane's models, times such inputs as switching together, and OpenSTA times each input
alone. With joint inputs off the layout tool gives OpenSTA's figure within 0.04 ps on every bit
(``make handoff-joint-inputs``, ``runs/release-1.2.rst``). The two inputs always switch together,
so the model's hold time is the physical one. A chip session in OpenSTA that reads the model sees
the larger hold time at ``apb_pwdata``, which is on the safe side; one that times the lane's
netlist flat sees the smaller. ``flow/handoff/allowances.txt`` lists the group with a bound of
32 ps at SS and 16 ps at FF, and the read-back fails above it or where the model reads less than
the netlist.

On the patched lane of release 1.3 ``apb_paddr[4]`` shows the same: the model asks for 5.83 ps
more hold than OpenSTA at SS (2.62 ps at FF). Its shortest path reaches ``u_apb_regs.pslverr``
through an ``AO221x1`` whose ``A1`` carries the bit and ``B1`` its inverse, one ``INVx4`` later.
The ECO's patch takes that inverter's output as one of its inputs. With joint inputs off the
layout tool gives OpenSTA's figure within 0.17 ps on all 12 address bits (``make
handoff-joint-inputs``, ``handoff-14``). ``allowances.txt`` lists ``apb_paddr`` hold at SS with a
bound of 6.5 ps.

Open items and limitations
--------------------------

* The lane's VDD drop passes sign-off with 0.34% to spare (1.665% against 2.0%, ``lane-53``),
  at the middle of ``u_tile2``, where sign-off draws each tile's current.
* The models' hold on ``apb_pwdata`` is up to 28.9 ps higher than OpenSTA's for the netlist at
  SS, and on ``apb_paddr`` up to 5.83 ps higher on the patched lane, from joint inputs that
  OpenSTA does not model (above). They are listed, not matched.
* The lane's registers reach ``clk`` 513.4 ps after the port at SS; the specification's aim of
  400 ps is not met (``runs/release-1.2.rst``), and the chip's tree must allow for that insertion.
* Sign-off's power leaves out glitches: its activity comes from a simulation without cell delays.
* The TT models are written but not read back. The STIL files have not been read by a test
  generator, and they hold no test protocol beyond the shift clock's period.
* The LEF obstructs M1 to M9 over the whole outline; M9 carries the lane's supply straps over
  the whole core.
* The SPEF files of the three corners are one extraction (the kit's rules hold one RC model).
* The stand-alone SDC holds for the layout that it was resolved on and must be made again with
  every layout.
