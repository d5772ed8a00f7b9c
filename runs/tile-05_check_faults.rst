Tile run 05: own checks on wrong inputs
=======================================

Each check that the tile flow and scripts make was run once on a deliberately wrong input in
``build/tile/fault/``, and each failed as it should.

.. list-table::
   :header-rows: 1

   * - check
     - wrong input
     - what it printed
   * - SDC queries in the flow
     - ``get_ports {rst_n scan_en scan_in* cfg_data*}``, one pattern without a port
     - ``constraint matches nothing: get_ports cfg_data*``
   * - ``check_setup`` in the flow
     - the SDC without the ``fld_*`` output budget
     - ``check_setup: 196 lines of findings``, listing ``fld_data`` bits
   * - supply pins
     - one cell's VDD pin disconnected
     - ``unconnected supply pin _1625_/VDD``, ``1 supply pins are not connected``
   * - pins against M6 straps
     - the outline of run tile-02, before the fix
     - ``2 pins overlap M6 straps``
   * - ``scripts/check_floorplan.py``
     - settings with an aspect of 2.2 and the east column at 0.70 of the width
     - ``FAIL aspect``, ``FAIL east column: centre at x 95.58, not 89.21``
   * - ``scripts/check_floorplan.py``
     - DEF with ``fld_valid`` moved to the south edge and a ``frm_out`` pin on M7
     - ``FAIL pin sides``, ``FAIL pass-through pins``, ``FAIL layers: ... on M7, above M6``
   * - ``scripts/check_floorplan.py``
     - a DEF that does not exist
     - ``no file``, exit 1
   * - ``scripts/slvt_share.py``
     - netlist copy with every LVT cell renamed to SLVT
     - ``SLVT 32.9% against at most 25%: FAIL``
   * - ``scripts/check_floorplan.py``, lane keys
     - a hand-written lane DEF with one tile 0.27 um higher and one 12 um channel
     - ``FAIL tiles: tiles at 2 heights``, ``FAIL channels: ... 12.00 ... limit 0 to 10``

The lane keys passed on the same DEF with every tile at one height and 6 um channels. They have not
run on a placed lane yet.
