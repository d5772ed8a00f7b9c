Checks run 02: four-state reset
===============================

Each level's netlist was simulated in four states from X with the kit's cell models and no cell
delays (``make four-state-tile four-state-lane``). Reset was applied, and the control outputs were
watched in every cycle of their clock from the point where reset has acted: cycle 6 for the tile,
60 ns (6 pclk cycles into a 10-cycle reset) for the lane. After reset, the tile bench fed 60
valid vectors with known samples, window values and phase. The lane bench read ``ID``, polled
``STATUS`` until ``CORE_READY`` and fed 80 valid vectors of a known ramp. A run fails if a watched
output is ever unknown, or if ``bsum_valid`` (tile) or ``fld_valid`` and ``CORE_READY`` (lane)
never rise. Inputs were the tile's ``13_final.v`` (02:09) and the lane's ``7_place.v`` (02:13).

.. list-table::
   :header-rows: 1

   * - level
     - outputs
     - checks
     - unknown
     - result
   * - tile
     - ``xo_valid``, ``bsum_valid``, ``fld_valid``
     - 100 each
     - 0
     - PASS
   * - tile
     - ``bsum_data`` while ``bsum_valid`` is 1
     - 60
     - 0
     - PASS
   * - lane
     - ``fld_valid``
     - 314
     - 0
     - PASS, 77 valid output vectors
   * - lane
     - ``apb_pready``, ``apb_pslverr``, ``apb_prdata``, ``scan_out[8]``
     - 29 each
     - 0
     - PASS, ``ID`` read 0x4b4b5204
   * - lane
     - ``scan_out[2]`` to ``scan_out[4]``
     - 314 each
     - 0
     - PASS
   * - lane
     - ``scan_out[0]``, ``[1]``, ``[5]``, ``[6]``, ``[7]``
     - 314 each
     - 173, 173, 192, 193, 191
     - FAIL

The lane fails. With ``scan_en`` at 0 a chain's output is the last flop of its east share, and
five of them are datapath flops, which have no reset: ``u_bias_loop.error[17]``, ``error[5]``
and three ``u_decimator`` registers. They stay unknown until the samples reach them. Chains 2 to 4
end on NCO registers, which are reset. The stitch would have to end each chain on a reset flop, or
the output would need a gate on ``scan_en``. That is a change to the lane's stitch script and is
left to its owner.

Wrong input
-----------

A copy of the tile netlist with the buffer after the ``rst_n`` port fed from an undriven net
(``build/checks/faults/tile_reset_cut.v``) failed as it should::

    UNKNOWN fld_valid = ...x in cycle 6
    SIGNAL bsum_valid checks 100 unknown 60
    SIGNAL fld_valid checks 100 unknown 57
    SIGNAL xo_valid checks 100 unknown 62
    NOT REACHED: bsum_valid never rose
    FOUR STATE FAIL
