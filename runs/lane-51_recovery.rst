Lane run 51: the recovered tile under the repeater flow
=======================================================

Commit ``4c56021``: the tile of tile-18 (163.1 ps of insertion, 464 hold cells) and the lane flow
of lane-50 (``runs/lane-50_repeaters.rst``), built in the working tree from the lane's synthesis
on the new tile views (``make PNR_THREADS=4 SYNTH_THREADS=4 gds-lane clock-lane``, 2.2 minutes from
the tree stage on, after a first attempt stopped when the disk filled). Then the lane's whole
sign-off: ``signoff run signoff/kkr_lane.toml -j 8 --out build/signoff/kkr_lane``.

Flow
----

.. code-block:: text

    route:  grt_first_wns_ps -37.4  grt_wns_ps 12.7  overflow 0  drc 0
    eco:    before_wns_ps 36.0  wns_ps 36.0  hold_ss_ps 30.4  hold_ff_ps 10.1  drc 0  wiring_faults 0
    final:  wns_ps 37.4  hold_ss_ps 30.4  hold_ff_ps 10.1  cells 39823  cell_area_um2 5576.0

The own clock report (``reports/clock_final.rpt``, extracted)::

    corner  sinks   min_ps  mean_ps   max_ps  skew_ps  slew_ps
    ss       6538    466.4    493.3    517.0     50.6     64.7
    tt       6538    335.9    355.9    375.5     39.6     46.6
    ff       6538    261.1    277.9    295.9     34.8     38.1

The tiles' clock pins are reached 313.8 to 335.2 ps after the port at SS, and with the tile view's
179.3 to 181.1 ps their registers stand 0.2 ps before to 21.8 ps after the top registers' mean
(8.3 to 25.8 ps after it at FF).

Sign-off
--------

Every check passed but two, both about records rather than the layout: ``levels`` needs the
tile's own run to say PASS, and tile-18 fails only its ``record`` check, and ``record`` compares
the lane's figures with release 1.0's ``runs/signoff.csv``, from which the virus's window, cell
area, wire length and power have moved::

    PASS  slack        36 of 36 items passed, 1421 s
    PASS  clocks       16 of 16 items passed, 2397 s
    PASS  ir           2 of 2 items passed, 3553 s
    PASS  routing      5 of 5 items passed, 3950 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail kkr_tile: build/signoff/kkr_tile/report.json says FAIL
    FAIL  record       17 of 21 items passed, 0 s
    SIGNOFF FAIL kkr_lane (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

The release renews ``runs/signoff.csv`` with ``make signoff SIGNOFF_FLAGS=--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - baseline (power-02, lane-47 layout)
     - lane-51
   * - setup at SS
     - +18.7 ps (lane-47)
     - +36.4 ps (shift mode +319.6 ps)
   * - hold at SS, TT, FF
     - +31.4, +20.9, +10.7 ps (lane-47)
     - +31.3, +17.0, +10.0 ps (the same in shift mode)
   * - power at TT on the virus
     - 290.90 mW
     - 274.98 mW
   * - the top's own cells
     - 60.67 mW, 45,129 cells
     - 54.44 mW, 39,823 cells
   * - clock network, flop internal, datapath logic (lane)
     - 48.61, 81.57, 107.66 mW
     - 38.05, 81.32, 109.22 mW
   * - repeaters and buffers, hold cells, pass-through (lane)
     - 33.94, 4.26, 14.85 mW
     - 29.59, 2.12, 14.69 mW
   * - cells inserted by hold repair in the top
     - 5,307
     - 2,420
   * - IR drop VDD, VSS
     - 2.013%, passed (power-02)
     - 1.665%, 1.497% at ``u_tile2``

The power groups are ``scripts/power_breakdown.py`` on the run's ``power/instances.tsv`` with
tile-18's table for the tiles.

Own checks on the same layouts
------------------------------

``make scan-tile scan-lane four-state-tile four-state-lane`` passed: 8 chains of 641 and 642 in
the tile, 8 chains of 5,944 to 5,954 on clk and one on pclk in the lane, no unknown control output
after reset. ``make flat-timing`` (OpenSTA on both levels' sign-off netlists and SPEF, coupling
grounded) passed::

    mode   corner check   worst_ps     tns_ps  crossing_ps  worst crossing path
    func   ss     setup       32.3        0.0         36.8  frm_in[279] to u_tile0/u_pass_through.frm_stage_west[279]$_DFF_P_/D
    func   ff     hold         5.3        0.0         11.8  frm_in[259] to u_tile0/u_pass_through.frm_stage_west[259]$_DFF_P_/D
    shift  ss     setup      740.4        0.0       9096.0  frm_in[279] to u_tile0/u_pass_through.frm_stage_west[279]$_DFF_P_/D
    shift  ff     hold         9.7        0.0         11.9  frm_in[259] to u_tile0/u_pass_through.frm_stage_west[259]$_DFF_P_/D

``make ir-landings`` on the run's IR files, with each tile drawing at its landings::

    tiles at their landings PASS: VDD 1.40 % (at most 2.0), tiles 5.54 mV, cells 9.77 mV
    tiles at their landings PASS: VSS 1.35 % (at most 2.0), tiles 5.25 mV, cells 9.47 mV

``make -j2 POWER_THREADS=3 power-workloads`` (26.9 minutes) against tile-18's and lane-51's virus
power::

    kkr_tile: 27.568 mW (virus)
    kkr_tile_typical: 25.921 mW, 6.0% below the virus
    kkr_tile_extremes: 25.626 mW, 7.0% below the virus
    kkr_tile_loop_k0: 25.147 mW, 8.8% below the virus
    kkr_tile_loop_k7: 25.404 mW, 7.8% below the virus
    power bound PASS
    kkr_lane: 274.984 mW (virus)
    kkr_lane_typical: 257.863 mW, 6.2% below the virus
    kkr_lane_extremes: 256.905 mW, 6.6% below the virus
    kkr_lane_loop_k0: 247.217 mW, 10.1% below the virus
    kkr_lane_loop_k7: 251.655 mW, 8.5% below the virus
    power bound PASS

Not run on these layouts: ``make handoff`` (the lane's ``fld_data[0:47]`` pins moved above tile 0,
which changes the hand-off LEF and ``doc/integration_pins.rst``).
