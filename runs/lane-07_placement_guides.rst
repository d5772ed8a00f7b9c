Lane runs 07 to 13: placement guides for the paths across the row
=================================================================

With the platform's average wire (``lane-06``) the lane read -32.3 ps at placement and
-256.1 ps at global route. The worst paths all cross most of the row in one register hop, and
the registers at their ends stood where timing-driven placement had left them
(``guided_place.rpt`` of ``lane-06``):

.. list-table::
   :header-rows: 1

   * - registers
     - where they should be (x, um)
     - median x in ``lane-06`` (um)
   * - pre-add of decimator outputs 0 and 1
     - 549.9 (centre of the row)
     - 757.9
   * - decimator history
     - 549.9
     - 772.2
   * - bias quarter sums, tiles 0 to 3
     - 284.5 (quarter point)
     - 418.4
   * - bias quarter sums, tiles 4 to 7
     - 815.4 (three quarters)
     - 680.7
   * - bias error and accumulator
     - 549.9
     - 544.1

Placement scored these paths by an estimate that global routing then missed by 150 to 300 ps on
hops of 500 um and more (``lane-04`` run record), so placement alone did not move them.

Guides
------

``flow/lane/guides.tcl`` runs at the start of global placement. It finds each group of registers
by a pattern on the instance names (``guide_groups`` in ``settings.tcl``) and gives it an
exclusive region at its point of the row. A region spans its band's height, is sized for its
registers at half density and is at least 5 um wide. Groups in one band whose points lie closer
than 5 um share one region, and overlapping regions stop the stage.

The exchange's relays are found by ``exchange_relay_pattern``, one group for each copy, source
tile and direction. Each group's point lies on the line from the centre of its source tile to
that of the farthest tile that it feeds. The tiles fed are traced through buffers and
inverters, so the same rule gives the targets in the reports after repair
(``guided_place.rpt``, ``guided_grt.rpt``).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS at placement
     - WNS at global route
     - TNS at global route
     - overflow
   * - ``lane-06``
     - none
     - -32.3 ps
     - -256.1 ps
     - -33,475.6 ps
     - 3
   * - ``lane-07``
     - decimator pre-add and history at the centre, bias quarter sums at the quarter points
     - -5.5 ps
     - -213.7 ps
     - -27,965.0 ps
     - 7
   * - ``lane-08``
     - exchange relays of the next and previous vectors midway
     - -3.2 ps
     - -144.0 ps
     - -827.5 ps
     - 4
   * - ``lane-09``
     - every relay group midway, bias centre at the centre
     - +75.4 ps
     - -65.2 ps
     - -396.6 ps
     - 26
   * - ``lane-10``
     - relays at 0.6 of the way, regions 8 um clear of the tile row
     - +72.0 ps
     - +12.4 ps
     - 0
     - 20

``lane-07`` put the decimator and bias registers at their points, and the decimator's wrap left
the worst paths. The exchange's wrap was then worst: the relay of tile 0's next vector for tiles
4 to 7 stood at x 412 um, 600 um from tile 7's pins. In ``lane-08`` the worst was a relay of the
current vector feeding four tiles to the west (tile 6 to tile 2, -144.0 ps), and the centre
region of the exchange had pushed the bias error registers aside (``error[15]`` -42.7 ps). So
``lane-09`` guided every relay group and the bias centre. Its first try stopped in detailed
placement (DPL-0036), because the regions of the bias quarter sums and of two relay groups
overlapped, which led to the merge of close groups.

In ``lane-09`` the first hop of a wrap relay, from its source register to the relay, had 276 to
434 ps of slack at global route, while the second, from the relay to the pins of up to four
tiles, missed by 65 ps. The second hop drives a bus with several tile pins, each with the tile's
setup behind it. ``lane-10`` moves each relay to 0.6 of the way towards its farthest tile
(``guide_relay_split``). Its regions also stop 8 um short of the tile row
(``guide_pin_clearance``), because in ``lane-09`` the overflow gathered where the regions' top
ends walled off the logic at the tiles' pins.

The first try of ``lane-10`` stopped after scan stitching. The constraint check reported that
tile 0's ``scan_in[0]`` and ``xn_data[341]`` switch as one. Chain 0 ended on the exchange's
``g_source[4].g_two_old.g_lane[1].g_kept.two_old_q[5]``, which loads the same value as a relay
that feeds tile 0. ``scan_stitch.tcl`` now counts a flop as feeding a tile when another flop on
its D net does, and follows up to 30 buffers, as global placement now leaves longer repeater
chains. Synthesis ran again for ``lane-10`` after an edit of ``kkr_apb_regs.sv``, with the same
23,867 cells.

Two other changes were tried on ``lane-10`` and not kept. A placement density of 0.35 in place of
0.45 (``lane-12``) read -70.6 ps at global route, and south regions 25 um clear of the row
(``lane-13``) read -52.4 ps, both with 5 tracks of overflow.

Worst paths at global route
---------------------------

In ``lane-10`` at SS with 5% OCV and 30 ps uncertainty (``grt_worst_paths.rpt``):

.. list-table::
   :header-rows: 1

   * - slack
     - from
     - to
   * - +12.4 ps
     - ``u_exchange`` relay of tile 7's previous vector
     - ``u_tile0/xn_data[147]``
   * - +16.2 ps
     - ``u_exchange`` source registers of tile 2
     - ``u_exchange`` relay of tile 2's current vector, west
   * - +17.6 ps
     - ``u_nco``
     - ``u_nco.tile_phase[95]``
   * - +26.3 ps
     - ``u_exchange`` source registers of tile 5
     - ``u_exchange.g_source[5].g_two_old``
   * - +30.3 ps
     - ``u_bias_loop`` quarter sums
     - ``u_bias_loop.error[15]``

The decimator's paths read +72 ps and more at placement and are not among the ten worst at
global route.

Overflow
--------

``lane-10`` leaves 20 tracks of overflow, one on each of 20 gcell edges, 18 of them on M4. Every
one lies on an M5 strap of the south band (x 335.7, 454.3, 486.8, 530.1, 572.9, 649.2 and
702.8 um, y 45 to 60 um), where the via stacks from the rails to M5 take M4 tracks along every
strap, and in the strip under the tiles where the band's buses meet the tiles' pins::

    violation type: Horizontal congestion
        comment: capacity:23 usage:24 congestion:1
        bbox = (530.1000, 49.0200) - (530.6700, 49.5900) on Layer -

The cuts do not remove it. On the placement of ``lane-10``:

.. list-table::
   :header-rows: 1

   * - run
     - change to the route
     - WNS
     - overflow
   * - ``lane-10``
     - none (M2, M3 0.20, M4 to M7 0.15)
     - +12.4 ps
     - 20
   * - ``lane-10a``
     - M4 to M7 0.10
     - +3.6 ps
     - 7
   * - ``lane-10b``
     - M4 to M7 0.05
     - +10.3 ps
     - 4
   * - ``lane-10c``
     - M4 0.05, M5 to M7 0.15
     - +11.5 ps
     - 12
   * - ``lane-10d``
     - M2, M3 0.10
     - -13.2 ps
     - 11
   * - ``lane-10e``
     - 200 rounds against congestion
     - +12.4 ps
     - 20

``grt-lane`` therefore fails on ``lane-10``, and its reports are the ones quoted here. The
remedy lies in the bands' grid (fewer via stacks across M4 where the buses run, or the M5
straps placed clear of the strip under the tiles) or in spreading that strip, and has not been
tried. The tile shows the same kind of overflow at one M5 strap (``tile-06``).

Not checked
-----------

Hold (ideal clocks, +20.9 ps at placement), the clock tree, detailed routing and sign-off were not
run. The placement pictures (``placement.png`` and ``row.png`` in ``build/lane/reports``) show the
regions. The cells of the south band still gather in its top 20 um.
