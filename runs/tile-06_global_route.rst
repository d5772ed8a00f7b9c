Tile runs 06 and 07: global route and the typical view
======================================================

Both runs start from the placed database of ``tile-01`` (``build/tile/8_place.odb``).

Global route
------------

``make grt-tile`` routes the placed tile on M2 to M6 (``flow/tile/global_route.tcl``), estimates
the parasitics from the routes and reports timing at SS with 5% OCV and 30 ps uncertainty. The
stage fails on any overflow after it has written its reports, so the database is saved only for
a clean route.

The capacity cuts stand only for what the router cannot see, since it counts the rails and the
straps as obstructions. On M2 and M3 that is pin access and the nets inside one gcell. The core
holds 13.8 signal pins per um2 against about 22 um of free M2 track per um2, and an access takes
about 0.15 um, so a tenth of M2 goes to the accesses and about as much again to the short nets.
On M4 to M6 the pass-through bus takes every second track across its 17.5 um band, which on M6
is 60% of the tracks between the straps, so a cut of 0.25 there would leave the band's own nets
little room.

.. list-table::
   :header-rows: 1

   * - cut on M2 and M3
     - cut on M4 to M6
     - overflow (tracks)
   * - 0.50
     - 0.20
     - 6
   * - 0.25
     - 0.15
     - 2
   * - 0.20
     - 0.15
     - 1 (kept)
   * - 0.15
     - 0.15
     - 1
   * - 0.20
     - 0.10
     - 1

The last track stays whatever the cuts, on one gcell edge at x 49.6 um and y 2.9 to 4.0 um, and
100 rounds against congestion (``-congestion_iterations``) did not clear it either::

    violation type: Horizontal congestion
        comment: capacity:17 usage:18 congestion:1
        bbox = (49.5900, 3.4200) - (50.1600, 3.9900) on Layer -

The edge lies on the M5 strap pair at x 49.98 um, where the via stacks from the rails to M5 take
horizontal tracks at every rail, and in front of the south pins of lane 1, where ``xn_data``
nets of both halves cross to the Hilbert filters. Its capacity stays at 17 tracks at every cut,
so the cut does not reach it. The remedy is in placement or in the pins (fewer cells or nets across
that strap at the south edge), which this run did not change.

.. list-table::
   :header-rows: 1

   * - figure
     - placement (``tile-01``)
     - global route (``tile-06``)
   * - WNS at SS
     - 63.5 ps
     - 59.3 ps
   * - TNS
     - 0
     - 0
   * - overflow
     - 
     - 1 track

The worst path at global route runs from ``u_log_sqrt.exponent_q`` to the first product of
``g_lane[3].u_sqrt``, as at placement. The routes cost the tile about 4 ps.

Views
-----

``make tile-views`` now writes the typical view as well, in a session of its own from the same
view SDC, without ``set_driving_cell`` or the clock uncertainty. ``views.tcl`` reads only the
cells of the corner that it writes. The lane's flow no longer writes a tile view. The typical
view (``tile-07``) is the same file, byte for byte, as the one that ``lane.mk`` wrote from the
same database.

Open
----

* The overflow of one track, above. ``grt-tile`` fails until it is gone.
* Sign-off's configuration still reads the typical view from ``build/lane/views``, where the
  lane's make include copies it. It should name ``build/tile/views/kkr_tile_tt.lib``.
