Lane runs 14 to 27: the bands' grid and the strip under the tiles
===================================================================

``lane-10`` left 20 tracks of overflow at global route, 18 of them on M4, every one on an M5
strap of the south band just under the tiles. These runs move the band's vertical straps off
M5, take in the routed tile's views, and repair setup on the global routes. All figures are at
global route, SS, 5% OCV and 30 ps of uncertainty, with ideal clocks.

Routed tile views
-----------------

``lane-14`` is the flow of ``lane-10`` on the views of ``tile-10``. Their clk pin carries a clock
tree path, 191.5 to 300 ps at SS over the pin's slew. With ideal clocks the timer already moves
a tile's pin early by the earliest of these paths at no slew (191.5 ps), and the latency that the
placement stages had set on the pins for an insertion delay came on top of it::

    -426.9  514.1   clock network delay (ideal)
            484.1 ^ u_tile7/clk (kkr_tile)

``tile_clock_arrival`` now sets only the rest, the latest path at the slew expected on the pin
(``tile_clock_slew``, 40 ps) less the timer's own 191.5 ps, so the pin arrives at -238.7 ps, as the
tree will build it. ``tile_view_insertion`` reads both paths from the view, and stops on a file
that has none. The tile's inputs now carry its hold buffers, so the exchange's hops into the
tiles are tighter than in ``lane-10``. ``lane-14`` read -81.1 ps and 11 tracks.

The grid
--------

The stacked vias from the M2 rails to the M5 straps put an M4 pad on every rail that a strap
meets. With the VDD and VSS straps of a pair side by side, an M4 track that crosses a pair near
any rail is blocked, and the band's buses cross a pair every 10.8 um. Interleaving the two nets
(``lane-15``) did not move the overflow off the strap columns.

``lane-16`` puts the band's vertical straps on M3 (0.090 um, the nearest width that the kit
allows). A rail then needs one cut to its strap, and a strap climbs through M4 and M5 only where
it meets an M6 strap, every 10.8 um of height. M5 in the bands is now free of supply. No overflow
was left on a strap column after this, only at the tiles' pin fields::

    violation type: Horizontal congestion
        comment: capacity:23 usage:24 congestion:1
        bbox = (736.4400, 51.8700) - (737.0100, 52.4400) on Layer -

These edges repeat at the same places of every tile (x 49, 73 and 97 um from its west edge),
where the ``adc_data``, ``xo_data`` and ``xn_data`` pins stand on every second M3 track.

Timing and spread
-----------------

``lane-17`` adds the tile latency above and guides the NCO's per-tile phase and frequency
registers under their tiles (``nco_tile_groups``); in ``lane-16`` the register of tile 0 had
stood 500 um away, behind 20 buffers. ``lane-20`` keeps a free site beside every cell in global
placement, which spreads the logic under the pin fields. ``lane-21`` then repairs setup on the
global routes and routes again, since the placement estimate misjudges the buffering of the long
hops (-94.2 ps before the repair, +39.8 ps after). ``lane-27`` routes the clock nets on M5 to M7,
which the tree needs, and is the placement that the tree starts from.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS
     - overflow
   * - ``lane-10``
     - M5 straps, placement views
     - +12.4 ps
     - 20
   * - ``lane-14``
     - routed tile views
     - -81.1 ps
     - 11
   * - ``lane-15``
     - VSS straps halfway between VDD straps
     - -149.8 ps
     - 14
   * - ``lane-16``
     - band straps on M3
     - -84.1 ps
     - 5
   * - ``lane-17``
     - tile latency, NCO guides
     - -2.9 ps
     - 7
   * - ``lane-20``
     - a free site beside each cell
     - -94.2 ps
     - 2
   * - ``lane-21``
     - setup repaired on the routes
     - +39.8 ps
     - 1
   * - ``lane-27``
     - clock nets on M5 to M7
     - +49.1 ps
     - 2

Tried and not kept, each on the flow of its time: a partial blockage holding the band's top
12.96 um (or 4.32 um) to 10% density, which moved the overflow to its lower edge and to the guide
regions' sides (9 to 17 tracks); routability-driven placement (17); two free sites per cell (6);
2.16 um more of the row blocked for cells (17); and M6 band straps at 21.6 um (14). Small changes
moved the remaining 1 to 5 tracks from one pin field to another.

Open
----

``grt-lane`` still fails on 2 tracks, each on an edge under a pin field that has free tracks. The
route stage after the tree accepts up to ``route_overflow_allowance`` (5) such tracks before
detailed routing, and ``lane-29`` routed with 4 and no violation. The IR estimate
(``make ir-estimate``) could not be rerun, because ``scripts/ir_estimate.py`` cannot read the
multi-line ``guide_groups`` of ``settings.tcl``. The M3 straps change the bands' part of the
grid only, and sign-off's drop analysis covers the built grid.
