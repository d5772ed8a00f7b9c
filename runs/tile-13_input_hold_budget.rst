Tile run 13: input hold budget from the real drivers (not kept)
===============================================================

Every tile input had a hold budget of 0 from the tile's mean clock arrival, so the tile padded
each input as if a register outside could change it at that instant. Each input is in fact driven
by a register of the top or of a neighbour tile, through its clock-to-output delay and a wire.

Measurement
-----------

``scripts/tile_port_arrivals.tcl`` links the lane's and the tile's netlists flat with both levels'
sign-off SPEF (lane-34 with tile-12) and writes, for every tile input, the earliest arrival at the
tile's loads against that tile's own mean register clock arrival, at FF in func and shift mode.

.. list-table::
   :header-rows: 1

   * - Inputs
     - Earliest at FF (ps)
     - Driver
   * - ``nco_freq``, ``nco_phase``
     - 25.6, 30.5
     - top registers
   * - ``adc_data``, ``adc_valid``
     - 30.6, 26.6
     - top registers
   * - ``rst_n``, ``bias_data``
     - 29.0, 35.7
     - top registers
   * - ``xn_data``, ``xn_valid``
     - 38.8, 29.2
     - neighbour tiles through the exchange relays
   * - ``frm_in`` of tiles 1 to 7
     - 34.2
     - the west neighbour's pass-through register
   * - ``scan_in``
     - 37.2
     - chain ends
   * - ``frm_in`` of tile 0
     - -6.3
     - the lane's ``frm_in`` port, budgeted at 0 from the lane's mean

Shift mode gave the same figures. The earliest register-driven input is 25.6 ps; with a margin of
10 ps the tile's inputs now have a hold budget of 15 ps (``input_hold_budget`` in
``constraints/kkr_tile.common.sdc``). Tile 0's ``frm_in`` comes from the lane's port, so the
lane's hold repair pads that path in the top, where the tile's view now asks for it.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-12
     - tile-13
   * - Hold buffers
     - 1,727
     - 1,436
   * - Cells
     - 29,497
     - 29,323
   * - Flow's final setup, hold at SS and FF (ps)
     - +32.3, +24.9, +5.4
     - +34.3, +14.6, +4.8
   * - Sign-off (``--only slack,electrical,clocks,parasitics,power,ir``, tile13_phys)
     - \-
     - setup +44.2 ps, hold +5.4 ps, 26.48 mW, IR passes, all six pass

Only 17% of the hold buffers went. The budget is one number for all corners, and hold at SS binds:
the tile's clock reaches its registers 228 ps after its pin at SS, so the 5% derates take about
23 ps from every input path there, and the SS hold time of the scan flop is larger. The real
drivers arrive 60 ps and more after the mean at SS (their clock-to-output delay alone), which a
budget taken at FF cannot credit.

Sign-off then failed the tile's ``sdc`` check (``build/signoff/kkr_tile``, stopped after that
check)::

    FAIL  sdc          18 of 20 items passed, 480 s
        fail input_delay/func: adc_data[0], adc_data[10], adc_data[11] and 460 more: [0.015, 0.6117]
        ns against the mean clock arrival at SS (min at most 0, max at least 0.61165)

The specification's port limits (``signoff/kkr_tile.limits.toml``) hold every input's minimum
delay at 0 or below, so the budget went back to 0 in commit 998e3e4, and the tile was built again
as before (tile-14). The measurement script stays for the flat hold checks.
