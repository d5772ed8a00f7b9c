Tile run 10: routed tile, GDS and views
=======================================

From the clock tree of ``tile-09``, ``make final-tile`` and ``make tile-handoff`` route the tile,
fill the rows, write the final database and DEF, extract, and write the GDS, the LEF, the three
Liberty views, the netlist, the SPEF and the SDC. All of it takes about a minute of wall time
after the tree.

Route
-----

Global routing (``flow/tile/route.tcl``) uses the capacity cuts of ``tile-06`` and left no
overflow. The stage stops before detailed routing if setup or hold at either corner misses by more
than 20 ps. After global routing the tile had 24.1 ps of setup slack at SS and 22.9 and 5.3 ps of
hold slack at SS and FF. The detailed router started from 1,680 violations and had none after
its sixth pass. The platform has no antenna rules, and the antenna check found no violation.

The first fill stopped with ``DPL-0050``, since LVT rows need LVT fillers. The stage now takes
``FILLER`` and ``FILLERxp5`` of every flavour in the cell LEFs, and no decap cells, which placed
after routing can break spacing to the wires.

The database and DEF are written before extraction. Timing at the end is read from the extracted
SPEF at both corners.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (``tile-09``)
     - global route
     - routed and extracted
   * - WNS at SS
     - 28.9 ps
     - 24.1 ps
     - 26.4 ps
   * - TNS at SS
     - 0
     - 0
     - 0
   * - worst hold, SS
     - 23.2 ps
     - 22.9 ps
     - 21.1 ps
   * - worst hold, FF
     - 10.0 ps
     - 5.3 ps
     - 5.7 ps
   * - overflow (tracks)
     - 
     - 0
     - 
   * - router violations
     - 
     - 
     - 0
   * - clock skew, SS / TT / FF
     - 12.7 / 11.7 / 12.6 ps
     - 
     - 17.1 / 12.4 / 11.2 ps
   * - mean insertion delay, SS / TT / FF
     - 249.1 / 176.0 / 135.3 ps
     - 
     - 232.7 / 163.7 / 125.7 ps
   * - worst clock-pin slew, TT
     - 51.9 ps
     - 
     - 40.2 ps

The worst setup path runs from ``u_nco_phase.base[1]`` to ``u_nco_phase.lane_phase[63]``, and the
worst hold at FF from ``frm_in[52]`` to its west column register. No pin breaks a slew,
capacitance or fanout limit. The tile holds 29,255 cells in 4,593.9 um2 (taps and fillers aside),
RVT 21,132 and LVT 8,123, with no SLVT. Signal wire runs to 150,767 um.

GDS and views
-------------

The GDS is the final DEF streamed by KLayout with the platform's layer map, the cells' own
layouts merged in as instances. Pin shapes lie on datatype 251 and their labels on datatype 2:
634 pins on M3, 354 on M4 and 222 on M6, and the 24 M6 supply straps of VDD and VSS.

Each Liberty view is written in a session with that corner's cells alone, from the extracted SPEF
and the view SDC without ``set_driving_cell`` and the clock uncertainty. The clock-to-output of
``fld_data[0]`` at the smallest load reads 275.6 ps at SS, 195.3 ps at TT and 150.0 ps at FF.
The LEF is written with every layer in use blocked over the tile.

The IR feed points of the tile's sign-off are written from this DEF (``make ir-sources-tile``):
144 for VDD and 132 for VSS, on the M6 straps under the lane's M7 landings.

Checks on wrong inputs
----------------------

.. list-table::
   :header-rows: 1

   * - check
     - wrong input
     - what it printed
   * - ``scripts/tile_ir_sources.py``
     - landings set for a tile 123.66 um wide
     - ``tile is 127.440 um wide, but the landings are set for 123.660 um``, exit 1
   * - ``scripts/tile_ir_sources.py``
     - the first VDD landing moved to x 0.538 um
     - ``VDD landing at x 0.538 misses the M6 strap at y 1.977 (1.080 to 126.360)``, exit 1
   * - ``scripts/clock_report.tcl``
     - a SPEF that does not exist
     - ``cannot read build/tile/fault/none.spef``, exit 1 and no report
