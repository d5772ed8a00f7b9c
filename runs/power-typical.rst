Typical power on the release 1.0 layouts (typical-01)
=====================================================

We measured the power of the typical workload (``doc/plan.rst``, "Typical workload") with
sign-off's own power check, at TT, on the released layouts of both levels: the tile's
``build/tile/13_final.def`` (the one of tile-14 and tile-15) and the lane's
``build/lane/12_final.def`` (the one of lane-46 and lane-47). The virus stays the signed-off power.
The configurations take the workload from ``signoff/NAME.$workload.toml``, and the virus file is
the default, so what they sign off is unchanged.

The runs were made by ``make power-typical`` (``flow/power.mk``), at 4 threads, one after the
other. It ran:

.. code-block:: text

   signoff run signoff/kkr_tile.toml -D workload=typical --only power,lvs -j 4 --out build/signoff/kkr_tile_typical
   signoff run signoff/kkr_lane.toml -D workload=typical --only power -j 4 --out build/signoff/kkr_lane_typical

Both ended in ``SIGNOFF PARTIAL`` with the power check passed, the tile's power check in 369 s and
the lane's in 372 s.

Workload
--------

The bench run is ``+test=typical +seed=13`` (``tests/cases/bench/typical.*``). The samples are a
carrier with 16-QAM at 8.5 GBd, 5.0 GHz above it (``NCO_FREQ`` 0x25A5A6), at a carrier-to-signal
power ratio of 10 dB. The ADC words have a mean of 52 counts and a peak of 131 counts. The bias
loop tracks with ``LOOP_K`` 2 and ``TARGET`` 0x2C0 and settles between 0x07B and 0x083, and
``frm_in`` carries random words. Power is counted over the testbench's window, 1369.2 to 2664.9 ns,
which is 1,377 cycles with a vector in each.

.. code-block:: text

   PASS  power        3 of 3 items passed, 369 s
           note: activity is counted from 1369.2 to 2664.9 ns of the run's 3104.36
   figures: power_mw=27.161
   SIGNOFF PARTIAL kkr_tile-typical (not signed off): 2 passed; not run: lock, design, ...

   PASS  power        4 of 4 items passed, 372 s
           note: activity is counted from 1369.2 to 2664.9 ns of the run's 3104.36
           note: each kkr_tile counts with the 27.16 mW of its own run
   figures: power_mw=273.39
   SIGNOFF PARTIAL kkr_lane-typical (not signed off): 1 passed; not run: lock, design, ...

Results
-------

The virus figures come from the reports of tile-14 (``build/signoff/kkr_tile``) and lane-46
(``build/signoff/lane46_ir``). Each was run on the same layout as the release and gives the same
total as tile-15 and lane-47 (``runs/signoff.csv``). For the lane, the split covers the top's own
cells, and the tiles are counted apart. The clock, sequential and combinational groups are a
second split of the same power.

.. list-table::
   :header-rows: 1

   * - mW at TT
     - tile, virus
     - tile, typical
     - lane, virus
     - lane, typical
   * - total
     - 26.875
     - 27.161
     - 271.760
     - 273.393
   * - tiles (8 at their own run's power)
     -
     -
     - 215.003
     - 217.288
   * - internal
     - 15.772
     - 15.913
     - 22.965
     - 22.864
   * - switching
     - 11.094
     - 11.239
     - 33.775
     - 33.223
   * - leakage
     - 0.010
     - 0.009
     - 0.018
     - 0.018
   * - clock group
     - 5.232
     - 5.232
     - 6.748
     - 6.747
   * - sequential group
     - 11.652
     - 11.672
     - 14.073
     - 14.088
   * - combinational group
     - 9.991
     - 10.257
     - 35.937
     - 35.270
   * - window
     - 1980.8 ns
     - 1295.7 ns
     - 1980.8 ns
     - 1295.7 ns

The typical load draws 1.1% more than the virus in the tile and 0.6% more in the lane. The top's
own cells draw 1.1% less. From ``power/instances.tsv`` of the two tile runs, the difference lies in
the log and square root (+0.24 mW), the NCO lane phases (+0.12 mW) and the field multiply
(+0.10 mW), against the FIR (-0.09 mW) and the window (-0.05 mW). The pass-through is 1.86 mW in
both. The virus holds its bias at 48 counts, so about a fifth of its samples stand at the
intensity floor, while no typical sample reaches it. Its ``NCO_FREQ`` of 0x29B000 also leaves the
low 12 bits of every lane phase still. Both would explain why a full-scale random load is not the
tile's highest.

The IR targets are set at 1.25 times the virus power (``doc/plan.rst``). The typical load is well
inside that margin, but the virus is not an upper bound on the tile's power.

First lane run
--------------

The first lane run counted the tiles at 0 mW and gave 56.105 mW:

.. code-block:: text

   note: the power of kkr_tile is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

The lane takes a tile's power only from a tile report that lists, among its inputs, the GDS
that the lane reads, and ``build/tile/kkr_tile.gds`` was rewritten while the lane ran. A hand-off
run in the same build (commit ``421f70e``) checked the scan description in a make of its own, which
did not inherit the hand-off's ``-o`` flags and rebuilt both flows on the new checkout's file
dates. The flows repeat exactly at a fixed thread count: ``13_final.def``, ``12_final.def``, both
final netlists and the tile's views came out identical to the release's, and the GDS differed
only in the date fields of its records (1,304 bytes, with the same size). Its digest still
changed, from ``5df0333b`` to ``82c608c8``. The hand-off now runs that check in its own recipe. The
tile's run takes lvs because a run of power alone does not list the GDS. ``make power-typical`` now
fails unless the lane's note counts each tile with the tile run's total. It failed in exactly
this way on that first run's log (``kkr_lane: the tiles do not count with 27.16 mW``). The second
``make power-typical`` ran the tile again (27.161 mW, as before) on the rewritten GDS, and then the
lane. The lane's virus configuration now names the tile's sign-off report, so that a typical tile
run beside it is never taken instead.

Not measured
------------

- IR drop at the typical power. The ir check was not run, and it stays judged at the virus power.
- Glitch power. Sign-off's activity comes from a run without cell delays.
- Corners other than TT, and other signal levels, carrier-to-signal ratios or symbol rates.
- The tiles one by one. Sign-off measures ``u_tile0`` and counts each of the eight with its power.
- Power while the lane is idle or in gaps, and with the bias frozen.
