Checks run 03: flat timing across the hierarchy
===============================================

The lane's netlist and the tile's netlist were linked as one design, with the tile as a module
under each of its eight instances, and timed with the lane's SDC (``make flat-timing``). The
tile's SPEF was read under each instance (``read_spef -path``). There was one session for each
mode (``func``, ``shift``) and corner, setup at SS and hold at FF. Every path that passes a data pin
of a tile is counted as crossing a tile boundary.

The lane has not been routed, so its wires were estimated from its placement
(``estimate_parasitics -placement``, the platform's average wire on M2 to M7) and its clocks were
ideal at both levels. Ideal clocks stand for the balanced tree of the plan, but they also hide the
tile's own tree, so hold inside a tile is not judged here yet. The tile's parasitics were the
flow's final SPEF. Inputs were the tile's ``13_final.v`` and ``13_final.spef`` (02:09) and the
lane's ``7_place.v`` and ``7_place.odb`` (02:13).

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
     - 52.5
     - 0.0
     - 52.5
     - ``u_tile6/g_field[3].u_field.field_i[1]`` to ``u_decimator.g_output[13]...pair_q[37]``
   * - func
     - FF
     - hold
     - 5.3
     - 0.0
     - 30.0
     - ``u_tile5/g_field[0].u_field.field_i[0]`` to ``u_decimator.g_output[12]...centre_q[0]``
   * - shift
     - SS
     - setup
     - 354.9
     - 0.0
     - 9111.5
     - as in func
   * - shift
     - FF
     - hold
     - 5.3
     - 0.0
     - 30.0
     - as in func

The worst hold in both modes is ``scan_in[0]`` to ``u_config_crossing.readback_ready``. The
lane's placement of 01:26 had read -123.2 ps of setup (TNS -453.6 ps) between the bias loop's
quarter sums, and -108.6 ps on the exchange relay to ``u_tile7/u_window.xn_q[271]``. The run
with the tile's parasitics from sign-off's own extraction (``CHECK_TILE_SIGNOFF`` at
``build/signoff/kkr_tile_full``, its ``SS.spef`` and ``FF.spef``) gave the same picture within 2
ps on the crossings. The timer reports about 900 unannotated drivers, all of them unused adder
outputs (``CON``, ``SN``) and unread ``apb_pwdata`` bits.

Wrong inputs
------------

.. list-table::
   :header-rows: 1

   * - wrong input
     - what it printed
   * - a copy of the run with ``func_ff/crossing.rpt`` deleted
     - ``func ff: no crossing.rpt``, ``flat timing FAIL``
   * - a lane database that does not exist
     - ``flat timing FAIL: no placed database build/lane/none.odb``
   * - the lane placement of 01:26
     - ``func ss: setup slack -123.2 ps``, ``flat timing FAIL``

Not checked
-----------

Propagated clocks and the lane's extracted wires, until the lane has its tree and its SPEF. The
check then switches to them without a change (lane's ``LANE_FINAL`` SPEF, or sign-off's).
