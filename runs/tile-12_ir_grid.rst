Tile run 12: power grid for the virus power
===========================================

Run tile-11 failed IR at 0.451% on VDD and 0.417% on VSS against the tile's share of 0.4%. The
virus draws 26.5 mW, and the grid had been sized for 20 mW. The tile stays fed at the 276 points
where the lane's M7 straps cross its M6 straps (``[power.sources]``, unchanged by this run).

Drop map
--------

We read the segment currents in ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` of tile-11 and
took each part of the drop as current times the sheet or cut resistance that sign-off uses. The
worst VDD point (``clkbuf_leaf_42_clk`` at 59.2, 21.9 um) is only 1.1 um from an M7 landing, so
M6 between landings was not the main cause:

.. list-table::
   :header-rows: 1

   * - part
     - drop (mV)
   * - M6 from the landing to the M5 crossing
     - 0.7
   * - via M5 to M6 (2 cuts, 194 uA)
     - 1.1
   * - M5 strap to the row
     - 0.5
   * - via stack M2 to M5 (3, 2 and 2 cuts, 44 uA)
     - 0.9
   * - M1 and M2 rails
     - 0.1

The vias carried about 60% of the drop, and the worst M6 node of the whole tile was at 0.69 mV.
All the via arrays of the grid take their cut count from the M5 strap width.

Fix
---

The M5 straps were widened from 0.12 to 0.312 um (``m5_strap_width`` in
``flow/tile/settings.tcl``), the next legal widths being 0.216 and 0.312 um. The V5 arrays went from
2 to 5 cuts and the stacks from 3, 2 and 2 to 8, 6 and 5 cuts. The estimate in
``doc/floorplan_tile.rst`` gave 1.8 mV (0.26%) at the old worst point, against the aim of 0.32%.
The M6 straps, the pass-through pins and the M7 landings did not change, and
``make ir-sources-tile`` wrote the same 144 and 132 points.

The tile was built again with ``make tile-handoff`` and the whole sign-off ran with ``--record``
(``build/signoff/kkr_tile_full_12``, 13.5 minutes).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tile-11 (layout of tile-10)
     - tile-12
   * - IR drop, VDD
     - 0.451%, 3.16 mV
     - 0.288%, 2.01 mV
   * - IR drop, VSS
     - 0.417%, 2.92 mV
     - 0.337%, 2.36 mV
   * - mean drop, VDD / VSS
     - 1.19 / 1.21 mV
     - 0.83 / 0.85 mV
   * - virus power
     - 26.5 mW
     - 26.9 mW
   * - setup slack, SS
     - 30.5 ps
     - 37.4 ps
   * - hold slack, SS / TT / FF
     - 21.8 / 13.7 / 5.5 ps
     - 25.7 / 15.0 / 5.5 ps
   * - clock skew, clock-pin slew at TT
     - 16.4, 39.2 ps
     - 14.3, 36.1 ps
   * - cells, cell area
     - 29,255, 4,593.9 um2
     - 29,497, 4,630.6 um2
   * - signal wire length
     - 150,767 um
     - 150,968 um
   * - global-route overflow, router violations
     - 0, 0
     - 0, 0
   * - DRC markers in stock rules (not judged)
     - 13,921
     - 35,382

The flow's own figures at the end of tile-12 were 32.3 ps of setup slack, 24.9 and 5.4 ps of hold
at SS and FF, and 14.5, 10.9 and 9.4 ps of register skew at SS, TT and FF. Global route on the
placed tile (``make grt-tile``) also ended with no overflow.

From the sign-off report (``build/signoff/kkr_tile_full_12.out``)::

    PASS  routing      5 of 5 items passed, 356 s
    FAIL  bench        14 of 15 items passed, 487 s
            fail pending/run/test=freeze_resume,seed=11: nothing fails under the pending row kkr_tile:bench:run/test=freeze_resume,seed=11: remove the row
    PASS  drc          3 of 3 items passed, 671 s
    FAIL  ir           2 of 4 items passed, 806 s
            fail pending/drop/VDD: nothing fails under the pending row kkr_tile:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row kkr_tile:ir:drop/VSS: remove the row
    SIGNOFF FAIL kkr_tile (not signed off): 22 passed; failed: bench, coverage, gatesim, ir, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The IR items themselves read::

    drop/VDD  0.28786 % (at most 0.4), 2.01 mV at clkbuf_leaf_117_clk (101.466, 48.33)
    drop/VSS  0.33686 % (at most 0.4), 2.36 mV at clkbuf_leaf_22_clk (68.148, 50.76)

Every failing item of that run was a pending row with nothing left under it (IR on both nets,
``freeze_resume`` seed 11 in bench, gatesim and coverage, and the missing record row).
``freeze_resume`` passes now that the whole bias accumulator is held on freeze (tile-11 had
started before that RTL change reached ``kkr_config_crossing.sv`` and ``kkr_lane.sv``), and
``--record`` wrote the tile's row into ``runs/signoff.csv``. All six ``kkr_tile`` rows were taken
out of ``signoff/pending``.

With the file emptied, the whole sign-off ran once more without ``--record``
(``build/signoff/kkr_tile_full_12b``, 13 minutes) and compared its figures with the recorded row::

    PASS  ir           2 of 2 items passed, 772 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kkr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Open
----

* VSS reads 0.337%, above the aim of 0.32% though within the limit. Its worst point is one pair of
  abutting clock leaf buffers (``clkbuf_leaf_22_clk`` and
  ``clkbuf_leaf_3_g_field_2__u_sincos_u_cos__0086_``) 2 um from the nearest M5 strap. The pins
  under the M5 straps there read about 1.05 mV, so some 1.3 mV of the drop lies in the M1 and M2
  rails, which the wider straps do not touch. Only these two cells are over 0.32%. Keeping leaf
  buffers apart, or next to an M5 strap, would address it more cheaply than a closer M5 pitch.
* The stock-rule DRC markers rose mostly in ``V2.M3.AUX.2`` (2,119 to 16,971) and
  ``V4.M5.AUX.2`` (4,287 to 10,646), on the larger via arrays. Sign-off does not judge those
  rules, and its deck covered 36 of the 91 windows.
* The lane has not been built on the new tile views.
