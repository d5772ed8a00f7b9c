Lane runs 04, 05, 06 and 11: global route and the wire model
=============================================================

``lane-03`` had placed the lane with every signal wire estimated on M4 to M7 and read +60.1 ps,
against -81.3 ps with the platform's average wire in ``lane-02``. These runs check that estimate
against global routing. ``make grt-lane`` adds the stage ``8_global_route`` after placement
(``flow/lane/global_route.tcl``). It routes signals on M2 to M7, estimates parasitics from the
routes, reports timing at SS with 5% OCV and 30 ps uncertainty, and fails on any overflow once
its reports are written.

The cuts follow the tile's (``tile-06``). M2 and M3 keep a fifth back for pin access and the nets
inside one gcell. M4 to M7 are cut by 0.15 only, because the pass-through bus crosses each 6 um
channel on every second track of M4 and M6 over its 17.5 um band, about half of those tracks,
and M7 is the only layer over the tiles. Rails, straps and the tiles' obstructions are counted by
the router itself.

Pass-through nets in the channels
---------------------------------

The first route (``lane-04``, the flow of ``lane-03``) stopped with 10,769 tracks of overflow
(GRT-0116). Every channel was full over the pass-through band, 2,633 gcell edges across and 1,501
along it, with no capacity left where a channel meets a tile's edge::

    violation type: Horizontal congestion
        comment: capacity:0 usage:3 congestion:3
        bbox = (412.6800, 120.2700) - (413.2500, 120.8400) on Layer -

Timing-driven global placement had buffered the frm nets from each tile to the next, although
those paths have over 600 ps of slack. A channel has no rows, so each buffer stood in the north
band above it, and each of the 2,016 nets climbed out of the channel and came back::

         1    4.2   75.2  155.7  155.7 ^ u_tile2/frm_out[0] (kkr_tile)
         1    6.9   58.0   67.5  223.1 ^ rebuffer4806/Y (BUFx2_ASAP7_75t_R)
                    58.1    1.2  224.3 ^ u_tile3/frm_in[0] (kkr_tile)
                                 632.1   slack (MET)

    - rebuffer4850 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 414828 125550 ) FS ;

``global_place.tcl`` now marks every net from one tile's ``frm_out`` to the next tile's
``frm_in`` as not to be touched, before global placement, and fails if such a net reaches
anything else. Tile 7's outputs go to the ports and keep their port buffers. The overflow fell
to 11 tracks (``lane-05``).

The M4 to M7 estimate
---------------------

With the channels clear, the M4 to M7 estimate did not hold. Where the placement of ``lane-03``
had read +60.1 ps, global routing of the same flow read -139.8 ps with -9,190 ps of TNS
(``lane-05``), all on the exchange's paths to the tiles' ``xn_data`` pins. The routes did not keep the long nets on
the upper layers. Over the signal nets whose guides span more than 50 um (``grt_long_nets.rpt``
of ``lane-10``):

.. list-table::
   :header-rows: 1

   * - layer
     - share of guide length
     - resistance (ohm/um)
   * - M1
     - 2.9%
     - 70.4
   * - M2
     - 29.4%
     - 46.2
   * - M3
     - 9.6%
     - 36.3
   * - M4
     - 30.4%
     - 20.3
   * - M5
     - 3.9%
     - 19.3
   * - M6
     - 22.7%
     - 11.9
   * - M7
     - 1.2%
     - 12.5

That comes to about 29 ohm/um, close to the platform's average of 32 and twice the M4 to M7
mean. The guides count every via stack as a gcell on each layer it crosses, which adds to M1 to
M3, but M2 alone carries long runs as well. The bands' buses converge on the tiles' pins in the
strip under the row, and the router leads them down into the band and back to find tracks. On
the worst path of ``lane-06`` the wire capacitance per stage was 1.5 to 2 times the placement
estimate. One of its nets, 128 um from end to end, was routed over 177 um, down to y 51 um and
back up to y 60 um, with its last 33 um on M2.

``common.tcl`` therefore uses the platform's average wire again. With it the placement read
-32.3 ps and global routing -256.1 ps (``lane-06``), on the exchange's wrap to tiles 0 and 7::

    u_exchange.g_copy[0].g_source_tile[0].g_direction[0].g_group.g_lane[0].g_relay.value[9]$_DFF_P_/QN
    ... 16 buffers and an inverter
    1106.1 ^ u_tile7/xn_data[189] (kkr_tile)
    -256.1 slack (VIOLATED)

The placement guides of ``lane-07`` to ``lane-10`` fix these paths (see the run record on the
guides). To be sure of the choice, ``lane-11`` placed the guided lane of ``lane-10`` with the
M4 to M7 estimate once more.

.. list-table::
   :header-rows: 1

   * - run
     - wire model
     - WNS at placement
     - WNS at global route
     - TNS at global route
     - overflow
   * - ``lane-03``
     - M4 to M7
     - +60.1 ps
     - 
     - 
     - 
   * - ``lane-04``
     - M4 to M7
     - 
     - stopped
     - 
     - 10,769
   * - ``lane-05``
     - M4 to M7
     - 
     - -139.8 ps
     - -9,190.0 ps
     - 11
   * - ``lane-06``
     - platform average
     - -32.3 ps
     - -256.1 ps
     - -33,475.6 ps
     - 3
   * - ``lane-10``
     - platform average, guides
     - +72.0 ps
     - +12.4 ps
     - 0
     - 20
   * - ``lane-11``
     - M4 to M7, guides
     - -65.9 ps
     - -195.6 ps
     - -500.7 ps
     - 7

With the same guides the M4 to M7 estimate ends 208 ps worse at global route, since repair sized
and buffered for wires that the router does not build. Placement stays on the platform's average.

Not checked
-----------

Hold, the clock tree and detailed routing were not run. Every figure is at global route, with
ideal clocks. ``lane-04`` and ``lane-05`` have no placement report, because the make call
stopped at the route before the report stage.
