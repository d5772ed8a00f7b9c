Checks run 05: scan, four-state and flat timing on the routed lane
==================================================================

The own checks were run on the final netlists of ``lane-33`` and ``tile-12``.

Scan shift and four-state reset
-------------------------------

``make scan-lane four-state-lane`` on ``build/lane/12_final.v`` with the tile's ``13_final.v``
under each instance:

* scan shift: PASS. Chains 0 to 7 on ``clk`` hold 5,945 to 5,955 flops each, tiles included, and
  chain 8 on ``pclk`` 171; each was shifted through in full with no mismatch. The check now
  passes a scan output's ``AND2`` gate only when its other input comes from the ``scan_en`` port
  through buffers; with that input moved to ``rst_n`` in a copy of the netlist it failed
  (``chain 0: after 5945 flops, net u_bias_loop._0026_ reaches nothing``).
* four-state reset: PASS. ``fld_valid`` and ``scan_out[0]`` to ``[7]`` were known in all 314
  checks, ``apb_pready``, ``apb_pslverr``, ``apb_prdata`` and ``scan_out[8]`` in all 29. The five
  scan outputs that ``checks-02`` found unknown are now gated by ``scan_en``.

Flat timing
-----------

``make flat-timing CHECK_TILE_SIGNOFF=build/signoff/kkr_tile_full_12b``: the lane's netlist and
SPEF from sign-off's own extraction of ``lane-34`` (``build/signoff/kkr_lane``), the tile's from
the recorded tile sign-off, each tile's SPEF read under its instance, clocks propagated through
both levels' trees, one session for each mode and corner.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - worst slack (ps)
     - TNS (ps)
     - worst crossing (ps)
     - worst crossing path
   * - func
     - SS
     - setup
     - -19.7
     - -226.7
     - -19.7
     - ``u_tile7/u_pass_through.frm_stage_east[34]`` to ``frm_out[34]``
   * - func
     - FF
     - hold
     - 5.5
     - 0.0
     - 6.8
     - ``frm_in[10]`` to ``u_tile0/u_pass_through.frm_stage_west[10]``
   * - shift
     - SS
     - setup
     - 327.5
     - 0.0
     - 9,039.3
     - as in func
   * - shift
     - FF
     - hold
     - 5.5
     - 0.0
     - 6.8
     - as in func

The check fails (``flat timing FAIL``). The 12 worst setup paths at SS all run from tile 7's
pass-through registers to ``frm_out`` (-19.7 to -4.4 ps). On them the route stage's hold repair
sized the port buffer into ``HB1xp67`` and added hold buffers, while hold at FF on those paths is
met by about 90 ps in the flow's own report. Sign-off, which times the tile by its views, meets
setup by 11.1 ps on the same layout. The worst hold, 5.5 ps, lies inside a tile (the tile alone
held 5.5 ps at FF in ``tile-12``); the worst crossing for hold is 6.8 ps at tile 0's
``frm_in`` registers.

The timer reports 1,471 unannotated drivers. All are outputs without loads: 1,250 ``CON`` and
213 ``SN`` pins of full adders, and the eight write-data bits ``apb_pwdata[24]`` to ``[31]``
that no register reads.
