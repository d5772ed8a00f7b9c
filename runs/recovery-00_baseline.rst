Power and area baseline for release 1.2 (power-02)
==================================================

The baseline for the power and area recovery is release 1.1's layouts (tile-15's
``13_final.def``, lane-47's ``12_final.def``) on the new virus at TT, from sign-off's power
check of power-02 (``runs/power-virus.rst``). The groups and units are sums of sign-off's
``power/instances.tsv`` by ``scripts/power_breakdown.py``::

    python3 scripts/power_breakdown.py build/signoff/kkr_tile
    python3 scripts/power_breakdown.py build/signoff/kkr_lane --block kkr_tile=build/signoff/kkr_tile

Sign-off's own split of the tile (``report.json``): 28.778 mW, of which clock 5.233, sequential
12.192 and combinational 11.353 mW, internal 16.636, switching 12.133 and leakage 0.009 mW.

By group
--------

Clock network holds the clock buffers and clock gates, hold cells the cells that hold repair
inserted, and repeaters the cells that the layout flow inserted for wires, slew, load and ports.
Flop internal is the internal power of the other registers (their clock pins and state); their
switching goes with the datapath.

.. list-table::
   :header-rows: 1

   * - group
     - tile cells
     - tile mW
     - top cells
     - top mW
     - lane mW (8 tiles and the top)
   * - clock network
     - 592
     - 5.233
     - 673
     - 6.749
     - 48.61
   * - flop internal
     - 4,558
     - 8.642
     - 6,709
     - 12.437
     - 81.57
   * - datapath logic
     - 20,730
     - 11.882
     - 17,773
     - 12.602
     - 107.66
   * - pass-through
     - 864
     - 1.857
     - 0
     - 0
     - 14.85
   * - repeaters and buffers
     - 1,026
     - 0.822
     - 14,667
     - 27.364
     - 33.94
   * - hold cells
     - 1,727
     - 0.343
     - 5,307
     - 1.517
     - 4.26
   * - total
     - 29,497
     - 28.778
     - 45,129
     - 60.669
     - 290.90

The top's 5,307 hold cells count every cell named by hold repair, the flow's own ECO included;
the flow's clock report counts 4,901 HB cells, the figure the recovery targets halve.

By unit
-------

.. list-table::
   :header-rows: 1

   * - tile unit
     - mW
     - top unit
     - mW
   * - ``g_field`` (four field multipliers, sine and cosine)
     - 6.660
     - ``u_decimator``
     - 12.350
   * - ``g_fir`` (four Hilbert FIRs)
     - 5.058
     - ``u_exchange``
     - 5.130
   * - ``u_log_sqrt``
     - 4.010
     - ``u_adc_input``
     - 2.557
   * - ``u_pass_through``
     - 1.857
     - ``u_nco``
     - 1.627
   * - ``u_amplitude_delay``
     - 1.417
     - ``u_bias_loop``
     - 0.418
   * - ``u_window``
     - 0.907
     - ``u_config_crossing``
     - 0.079
   * - ``u_own_delay``
     - 0.438
     - ``u_reset_control``
     - 0.028
   * - ``u_nco_phase``
     - 0.370
     - ``u_apb_regs``
     - 0.013
   * - ``u_intensity``
     - 0.348
     - top-level logic outside the units
     - 2.837
   * - ``u_theta``
     - 0.203
     -
     -
   * - ``u_valid_pipeline``
     - 0.031
     -
     -
   * - logic outside the units
     - 1.081
     -
     -

The clock network, hold cells and repeaters are counted by group above, not by unit.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - baseline
     - aim
   * - lane power at TT on the virus
     - 290.90 mW
     - at most 261.8 mW
   * - hold cells
     - tile 1,727, top 4,901
     - tile at most 863, top at most 2,450
   * - top clock at SS (own clock report)
     - 540.2 ps on the top's registers (lane-46)
     - at most 400 ps, the tiles' registers within 25 ps of the top's mean
   * - tile clock insertion at SS
     - 225 ps (tile-15)
     - at most 170 ps
   * - placed cells over both levels
     - 281,105
     - at most 252,994
