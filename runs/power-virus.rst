Power virus that bounds the workloads (virus-01 to virus-11, power-02)
======================================================================

The virus of release 1.1 drew less than the typical workload: 26.875 mW a tile at TT against
27.161 mW (tile-15, typical-02), and 271.76 against 273.39 mW in the lane. Its open choices had
been made for the bench's convenience. The bias was frozen at 0x300, so every sample under 48
counts sat at the intensity floor. ``NCO_FREQ`` 0x29B000 left the low 12 bits of every lane phase
still, and the samples repeated every 128 vectors. ``doc/plan.rst`` ("Power virus") now states
the virus and why each value was chosen.

Candidates
----------

Each candidate is the virus run with other values of ``VIRUS_BIAS``, ``VIRUS_FREQ`` and the
sample sequence in ``tests/gen_bench_cases.py``, measured with sign-off's power check on the
release 1.1 tile layout (tile-15's ``13_final.def``) at TT:
``signoff run signoff/kkr_tile.toml --only power -j 4 --out DIR``. The power window is 1,899
cycles of 32 samples in and 16 out for all of them. The "complement" sequences complement each
sample with each bit flipped at random with the probability given; "independent" draws every
sample anew. All candidates use 2,400 vectors without repeats except the old virus.

.. list-table::
   :header-rows: 1

   * - run
     - samples
     - ``BIAS``
     - ``NCO_FREQ``
     - tile mW
   * - tile-15
     - independent, 128 vectors repeated
     - 0x300
     - 0x29B000
     - 26.875
   * - virus-03
     - independent
     - 0x000
     - 0x9E3779
     - 27.037
   * - virus-01
     - independent
     - 0x00B
     - 0x9E3779
     - 27.713
   * - virus-06
     - complement, 1/4
     - 0x006
     - 0x9E3779
     - 28.056
   * - virus-02
     - complement, 1/4
     - 0x00B
     - 0x9E3779
     - 28.176
   * - virus-05
     - complement, 1/8
     - 0x00B
     - 0x9E3779
     - 28.377
   * - virus-09
     - complement, no flips
     - 0x00B
     - 0x055555
     - 28.084
   * - virus-08
     - complement, 1/8
     - 0x00B
     - 0x055555
     - 28.598
   * - virus-11
     - complement, 3/32
     - 0x00B
     - 0x055555
     - 28.667
   * - virus-07
     - complement, 1/16
     - 0x00B
     - 0x055555
     - 28.720
   * - virus-10
     - complement, 1/32
     - 0x00B
     - 0x055555
     - 28.778

By unit (``scripts/power_breakdown.py`` on each run's ``power/instances.tsv``), the bias of 0x00B
against 0 raised the logarithm and square root from 3.21 to 3.81 mW (virus-03 against virus-01)
and left the rest within 0.05 mW. Complementary samples raised the datapath logic from 11.18 to
11.47 mW and the flop internal power from 8.39 to 8.50 mW (virus-01 against virus-02). The NCO
word gave 0.22 mW (virus-05 against virus-08). Between flip probabilities of 1/32 and 1/8 the
power moves by 0.2%, and without flips it falls by 0.7 mW, because the datapath then repeats every
two cycles. The virus is virus-10; its stimulus files equal the committed ones byte for byte.

Workloads against the new virus (power-02)
------------------------------------------

On the release 1.1 layouts (tile-15's ``13_final.def``, lane-47's ``12_final.def``), from a clone
of commit ``2f21520`` whose ``build/tile`` and ``build/lane`` were those of the release build:
``signoff run signoff/kkr_tile.toml --only power,lvs,ir -j 4 --out build/signoff/kkr_tile``, then
``signoff run signoff/kkr_lane.toml --only power,ir -j 5 --out build/signoff/kkr_lane``, and beside
them ``make -j2 POWER_THREADS=3 power-typical power-extremes power-loop_k0 power-loop_k7``. Every
power check passed. ``scripts/power_bound.py`` then compared the runs at each level::

    kkr_tile: 28.778 mW (virus)
    kkr_tile_typical: 27.161 mW, 5.6% below the virus
    kkr_tile_extremes: 26.856 mW, 6.7% below the virus
    kkr_tile_loop_k0: 26.374 mW, 8.4% below the virus
    kkr_tile_loop_k7: 26.633 mW, 7.5% below the virus
    power bound PASS

    kkr_lane: 290.897 mW (virus)
    kkr_lane_typical: 273.393 mW, 6.0% below the virus
    kkr_lane_extremes: 272.621 mW, 6.3% below the virus
    kkr_lane_loop_k0: 262.103 mW, 9.9% below the virus
    kkr_lane_loop_k7: 266.806 mW, 8.3% below the virus
    power bound PASS

The old virus drew 26.875 mW a tile and 271.76 mW in the lane on the same layouts (tile-15,
lane-47). The windows are 1,899 cycles for the virus, 1,377 for ``typical``, 206 for ``extremes``
and ``loop_k0`` and 153 for ``loop_k7``, each with 32 samples in and 16 out every cycle.

.. list-table:: Tile by group at TT (mW, ``scripts/power_breakdown.py``)
   :header-rows: 1

   * - group
     - old virus (tile-15)
     - typical
     - extremes
     - loop_k0
     - loop_k7
     - new virus
   * - clock network
     - 5.232
     - 5.232
     - 5.237
     - 5.237
     - 5.228
     - 5.233
   * - flop internal
     - 8.338
     - 8.350
     - 8.346
     - 8.147
     - 8.258
     - 8.642
   * - datapath logic
     - 10.438
     - 10.709
     - 10.399
     - 10.226
     - 10.342
     - 11.882
   * - pass-through
     - 1.857
     - 1.856
     - 1.863
     - 1.853
     - 1.861
     - 1.857
   * - repeaters and buffers
     - 0.692
     - 0.707
     - 0.690
     - 0.619
     - 0.650
     - 0.822
   * - hold cells
     - 0.318
     - 0.307
     - 0.321
     - 0.292
     - 0.295
     - 0.343
   * - total
     - 26.875
     - 27.161
     - 26.856
     - 26.374
     - 26.633
     - 28.778

IR drop on the new virus (power-02, tile-17, lane-49)
-----------------------------------------------------

On the release 1.1 lane (lane-47's ``12_final.def``) with the tiles at 28.78 mW, sign-off's IR
check failed on VDD by 0.013% (power-02)::

    FAIL  ir           1 of 2 items passed, 1423 s
        fail drop/VDD: 2.0127 % (at most 2), 14.1 mV at u_tile2 (349.704, 92.157)

``scripts/ir_breakdown.py`` put 5.12 of those 14.09 mV along the tile's M6 pins between the one
middle VDD strap, 1.04 um east of the middle, and the point where sign-off draws the tile's
current, and 5.11 mV in M8. We added a second middle VDD strap, 0.5 um west of the middle VSS
strap (at 62.676 um from the tile's west edge, commit ``69e15cd``), so that point is fed from both
sides, and built the lane again from the power grid on (lane-49, the release 1.1 netlist and
flow otherwise). The route stage needed its annealing again (one track of overflow on the first
global route), and the final netlist places 46,217 cells against 45,129. The tile's layout is
unchanged, and its IR run now takes its supply at the 168 VDD landings (tile-17).

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - lane-47 layout, new virus (power-02)
     - lane-49
   * - VDD, sign-off
     - 2.0%
     - 2.013%, 14.1 mV at ``u_tile2``
     - 1.755%, 12.3 mV at ``u_tile2``
   * - VSS, sign-off
     - 2.0%
     - passed
     - 1.571%, 11.0 mV at ``u_tile2``
   * - tiles at their landings (``make ir-landings``)
     - 2.0%
     - 1.54% VDD, 1.51% VSS
     - 1.61% VDD, 1.42% VSS
   * - power at TT
     -
     - 290.90 mW (top 60.67)
     - 290.02 mW (top 59.80)
   * - tile IR (tile-17), VDD and VSS
     - 0.4%
     - 0.289%, 0.342% (156 VDD landings)
     - 0.289%, 0.342% (168 VDD landings)

Runs: ``signoff run signoff/kkr_tile.toml --only power,lvs,ir -j 6 --out build/signoff/kkr_tile``
(tile-17, all three pass, ``power_mw=28.778``), ``signoff run signoff/kkr_lane.toml --only power,ir
-j 6 --out build/signoff/kkr_lane`` (lane-49, both pass, ``power_mw=290.02``) and, on the same
layout, ``--only slack,clocks -j 4`` (both pass: setup +20.0 ps at SS, hold +32.5, +20.5 and +11.4 ps at SS, TT and FF, clock skew 54.8 ps). The lane-49 layout has not had a whole
sign-off; release 1.2 will sign off its own layouts.
