Lane integration
================

``kkr_lane`` is a hardened block of 1,100 x 150 um that takes 32 ADC samples and gives 16 complex
field samples in every ``clk`` cycle of 941 ps at SS. The chip places it four times, once for
each receive lane. Inside, eight ``kkr_tile`` macros of 127.44 x 63.72 um stand in one row
between a south band and a north band (``floorplan_lane.rst``). The ports, registers and resets
are specified in ``interface.rst``. Run names refer to ``runs/runs.csv`` and the records beside
it. The hand-off views and their read-back are those of run ``handoff-04`` of release 1.0
(``runs/release-1.0.rst``), made by ``make handoff`` of commit ``141b16e`` on the build of one
``make signoff`` from a clean checkout of commit ``4431f25``: the routed lane of ``lane-46``, whose whole sign-off is ``lane-47``
(SIGNOFF PASS), and the tile whose sign-off is ``tile-15`` (SIGNOFF PASS).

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
   * - timing model
     - ``kkr_lane_ss.lib``, ``kkr_lane_tt.lib``, ``kkr_lane_ff.lib``
     - ``kkr_tile_ss.lib``, ``kkr_tile_tt.lib``, ``kkr_tile_ff.lib``
   * - netlist
     - ``kkr_lane.v``, with the module ``kkr_tile`` in the same file
     - ``kkr_tile.v``
   * - parasitics
     - ``kkr_lane_ss.spef``, ``kkr_lane_tt.spef``, ``kkr_lane_ff.spef``, the top level alone
     - ``kkr_tile_ss.spef``, ``kkr_tile_tt.spef``, ``kkr_tile_ff.spef``
   * - constraints
     - ``kkr_lane.func.ss.sdc`` and so on, one for each mode and corner
     - ``kkr_tile.func.ss.sdc`` and so on

Each timing model was written in a session with one corner loaded, from an SDC without a driving
cell or clock uncertainty. The kit's extraction rules hold one RC model, so the three SPEF files
of a level hold the same extraction. Both levels' come from sign-off's own extraction, on which
the models are written too. For a flat view of the
lane, the tile's SPEF is read under each of the eight tile instances
(``read_spef -path u_tileN``).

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
``fld_data`` output above the tile and lane of its centre sample.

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
(run ``handoff-04`` on ``lane-46``, on sign-off's extraction; sign-off's own ``clk`` latency at SS
is 565.5 ps in ``lane-47``). The spread of the lane's registers about the mean comes from the
flow's clock report of ``lane-46`` (``make clock-lane``), which reads the layout tool's extraction
and 25 ps less insertion at SS.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean of the lane's registers (ps)
     - earliest and latest register from the mean (ps)
   * - ``clk``
     - SS
     - 565.2
     - -14.1, +23.5
   * - ``clk``
     - TT
     - 411.6
     - -12.9, +17.8
   * - ``clk``
     - FF
     - 324.2
     - -13.0, +18.2
   * - ``pclk``
     - SS
     - 164.6
     -
   * - ``pclk``
     - TT
     - 115.3
     -
   * - ``pclk``
     - FF
     - 87.5
     -

The tiles' own registers reach the clock between 1.4 ps before and 20.5 ps after the lane's mean
at SS (``lane-46``).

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
the ``clk`` reference is 524.6 ps early and 605.9 ps late, so the ADC inputs get a max delay of
1,029.9 ps and a min delay of 524.6 ps (run ``handoff-04``). Each file names its reference and the
mean at every corner in its header. It reads in a plain timing session with the lane's netlist,
SPEF and Liberty views alone, and gives the same port slacks as the project's SDC within 0.01 ps.

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are active low and asynchronous at the ports, with a
minimum length of 4 cycles of their own clock, and both must be asserted together at power-up.
Their behaviour alone and together is given in ``interface.rst``. Each enters only the first
stage of its own synchronizer, and the lane bounds that wire by 941 ps, so the chip needs no
timing on either reset beyond getting it to the pin.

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
``make signoff`` of ``4431f25``, every chain shifted through). Every link is a scan flop with an
inverted output, and the lane's stitch report (``reports/scan_chains.rpt`` of the lane's build)
gives the order of each chain. Each ``scan_out`` is the AND of its chain's last flop and
``scan_en``, so it stays low in functional mode.

``scan_en`` is held by case analysis in both modes, so neither the models nor the SDC time it. It
must be stable around every shift edge. With the case lifted in shift mode and the whole netlist
timed, ``scan_en`` must be at the port 1,787.3 ps before a clock edge at the port and stay until
362.1 ps after it at SS, and 853.9 ps before and 229.3 ps after at FF (run ``handoff-04``). The
longest branch runs through the ``scan_en`` buffers of a tile. With 1.8 ns of setup, ``scan_en``
cannot change within one cycle of 941 ps, so it must change while the clocks run at the shift
rate or are stopped.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - load
     - one lane
     - four lanes
     - run
   * - power virus (``test=virus``)
     - 271.8 mW, of which eight tiles at 26.88 mW and the top's own cells at 56.8 mW
     - 1,087 mW
     - ``lane-47``
   * - typical load
     - not measured; sign-off runs the virus workload only
     -
     -

The plan's target is 3% per rail at 1.25 times the virus power, which is 2.4% at the virus power,
split into 0.4% for the tile and 2.0% for the lane's top. The two drops add, because the tile is
fed only where the lane's M7 lands on its M6.

.. list-table::
   :header-rows: 1

   * - rail
     - tile at virus power (``tile-15``)
     - top at virus power (``lane-47``)
     - sum at virus power
     - sum at 1.25 times
     - target
   * - VDD
     - 0.288%
     - 1.88% by sign-off, 1.51% with the tiles at their landings
     - 2.17%, 1.80%
     - 2.71%, 2.25%
     - 3.0%
   * - VSS
     - 0.337%
     - 1.47% by sign-off, 1.41% with the tiles at their landings
     - 1.81%, 1.75%
     - 2.26%, 2.18%
     - 3.0%

Sign-off draws each tile's current at 12 nodes in the middle of the tile's M6 supply pins, so
its worst VDD point lies at a tile's terminal (the middle of ``u_tile2``), where in silicon the
tile's cells draw along the whole of those straps; the worst cell of the lane's bands reads
1.44%. Over each tile a 13th VDD strap stands beside the middle VSS strap, so that both rails
land next to that point (``runs/lane-46_middle_strap.rst``). The figure with the tiles drawing at
their landings solves sign-off's own network again (``scripts/ir_breakdown.py``, ``make
ir-landings``). Both sums meet the 3% target at 1.25 times the virus power on both rails. The
chip's own drop from its bumps to the lane's M9 pins comes on top. The maps of both levels are in
``images/ir_lane_VDD.png``, ``images/ir_lane_VSS.png``, ``images/ir_tile_VDD.png`` and
``images/ir_tile_VSS.png`` (``make ir-maps``, from ``lane-47`` and ``tile-15``).

Reading the models
------------------

The models are for ``func`` mode, with ``scan_en`` at 0. Their setup and hold tables hold the 5%
on-chip variation of the paths inside. Their clock-to-output arcs do not, so a session that reads
them must set the project's derates (5% late and 5% early on cells and nets), which act on those
arcs alone. Read that way, the tile's models give the tile netlist's port figures within 2.3 ps at
SS and FF, and the lane's give the whole netlist's within 5 ps on 62 of 68 rows, all but two
groups (run ``handoff-04``, ``build/handoff/liberty_lane.rpt``; ``handoff-03`` on the layout
tool's extraction missed on the same rows by the same amounts within 0.6 ps).

.. list-table::
   :header-rows: 1

   * - ports
     - figure
     - netlist at SS
     - model at SS
     - largest difference, SS and FF
   * - ``frm_out``
     - clock to output, max
     - 895.9 ps
     - 898.5 ps
     - 35.5 ps, 14.6 ps
   * - ``frm_out``
     - clock to output, min
     - 674.9 ps
     - 688.5 ps
     - 25.0 ps, 12.0 ps
   * - ``apb_pwdata``
     - hold
     - 94.5 ps
     - 95.0 ps
     - 18.2 ps, 9.3 ps

The netlist and model columns are the worst of each group; the last column is the largest
difference on any one port. On ``frm_out[45]`` at SS the model reads 848.5 ps for a late edge
where the netlist reads 813.1 ps, and 718.1 ps for an early one against 693.1 ps. The
``frm_out`` difference comes from the tile's models: under the lane's load the tile's model puts a
slower edge on its ``frm_out`` pins than its netlist does (``runs/handoff-01_views.rst``). The
model's earliest clock-to-output on ``frm_out`` is up to 12.0 ps late at FF, which is optimistic
for hold at the next lane's ``frm_in``. The APB difference comes from the layout tool that writes
the models, which takes a faster arc of the ``AO32`` cells in the APB register file on early
paths than the timer that reads them back does, so the model's hold is on the safe side.

Open items and limitations
--------------------------

* The lane's VDD drop passes sign-off with 0.12% to spare (1.88% against 2.0%, ``lane-47``),
  at the middle of ``u_tile2``, where sign-off draws each tile's current.
* The model's earliest ``frm_out`` is up to 12.0 ps late at FF and 25.0 ps at SS against the
  netlist (``handoff-04``). Until the tile's models come closer, a chain of lanes in a row needs
  that margin for hold on the ``frm_out`` to ``frm_in`` hops. The late edge is 35.5 ps
  pessimistic at SS. ``make handoff`` fails on these rows and the next.
* The models' hold on ``apb_pwdata`` is up to 18.2 ps higher than the netlist's at SS
  (``handoff-04``), on the safe side.
* The models cover ``func`` only. Shift mode has its SDC but no model, and ``scan_en`` has no arc
  in either mode.
* The LEF obstructs M1 to M9 over the whole outline; M9 carries the lane's supply straps over
  the whole core.
* The SPEF files of the three corners are one extraction (the kit's rules hold one RC model).
* The stand-alone SDC holds for the layout that it was resolved on and must be made again with
  every layout.
* The hand-off has no description of the scan chains for test generation beyond the stitch
  report.
* Typical-load power has not been measured.
