Lane run 45 and tile run 14: whole sign-off
===========================================

``tile-14`` is the sign-off of the tile of ``tile-12`` again, with the views written on sign-off's
own extraction and the bench that catches every mutant (``make signoff-tile``,
``build/signoff/kkr_tile``)::

    PASS  sdc          20 of 20 items passed, 498 s
    PASS  ir           2 of 2 items passed, 700 s
    PASS  mutants      2 of 2 items passed, 717 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kkr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``lane-45`` is the whole sign-off of ``lane-44`` with ``--record`` (``signoff run -j 8
signoff/kkr_lane.toml --record``, 81.7 minutes, ``build/signoff/kkr_lane``)::

    PASS  slack        36 of 36 items passed, 3190 s
    PASS  drc          3 of 3 items passed, 3227 s
    PASS  clocks       16 of 16 items passed, 4234 s
    OPEN  ir           1 of 2 items passed, 4564 s
        fail drop/VDD: 2.8684 % (at most 2), 20.1 mV at u_tile2 (349.704, 92.157) [open: tool: ...]
    PASS  routing      5 of 5 items passed, 4888 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN kkr_lane (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-34/35
     - lane-45
   * - setup, worst (SS)
     - +11.1 ps
     - +18.3 ps (``adc_data[200]`` into its port register)
   * - hold at SS, TT, FF
     - +38.9, +24.3, +12.2 ps
     - +29.0, +14.9, +9.0 ps
   * - clock skew, latency, port skew (SS)
     - 60.5, 593, 30.3 ps
     - 54.8, 559, 25.8 ps
   * - IR, VDD and VSS
     - 3.08%, 2.35%
     - 2.87% at ``u_tile2`` (1.40% at the bands' worst cell), 1.47%
   * - power
     - 271.9 mW
     - 270.7 mW
   * - cells of the lane, over both levels
     - 45,973, 231,327
     - 45,596, 231,254
   * - mutants
     - 30/30, 19/20
     - 30/30, 20/20

The only item open is sign-off's VDD drop at the tiles' terminals, pending with a ``tool:``
reason (``runs/lane-44_ir_grid.rst``); the own check with the tiles at their landings stands in.
