Checks run 07: the own checks on the routed lane-44
===================================================

The own checks ran on ``lane-44`` (``build/lane/12_final.v`` with the flow's SPEF) and on the
tile of ``tile-14`` (netlist and SPEF of its sign-off), beside the lane's whole sign-off
``lane-45``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func, SS setup (OpenSTA, reference over the lane's own registers)
     - PASS, +5.1 ps; worst crossing +37.3 ps (``u_tile4`` field to the decimator)
   * - flat timing, func, FF hold
     - PASS, +5.5 ps; worst crossing +24.0 ps (``frm_in[14]`` into ``u_tile0``)
   * - flat timing, shift, SS setup and FF hold
     - PASS, +750.7 ps and +9.5 ps
   * - scan shift, lane (``make scan-lane``)
     - PASS, 9 chains of 5,944 to 5,954 flops on clk and 171 on pclk
   * - scan shift, tile (``make scan-tile``)
     - PASS, 8 chains
   * - four-state reset, lane and tile
     - PASS at both levels, scan outputs included
   * - IR with the tiles at their landings (``make ir-landings`` on ``lane44_ir`` and on ``lane-45``)
     - PASS, VDD 1.45%, VSS 1.38% against 2.0% on both

The flat check before its fix (``checks-05``) failed by -19.7 ps on lane-33's layout. With the
reference over the lane's own registers and the timer that sign-off runs it read +16.8 ps on that
layout, +15.5 ps on lane-40, +14.8 ps on lane-43 and +5.1 ps on lane-44. The lane-44 margin is
the smallest of them; its worst path is the input ``adc_data[200]`` into its port register
``u_adc_input.port_data[200]``, and its worst path across a tile's boundary has 37.3 ps. The SPEF of the lane is the flow's
extraction, which leaves out cut resistances that sign-off's extraction counts.
