Synthesis 01: cell counts by unit and the choice of S
=====================================================

The first synthesis of the full RTL at S = 4 was run at SS with the flow's settings (registers
kept under their names and polarity, hierarchy kept, RVT and LVT). The tile comes to 25,961
cells (``build/tile/synth/synth.log``, RTL 0fa5bcd)::

    Note: [FLOW-040] 25961 cells, 5134 of them registers, area 3839.8; the clock of 941 ps is
    missed by 7 ps, by an estimate of the layout

The lane without its tiles comes to 23,867 cells (``build/lane/synth/synth.log``)::

    Note: [FLOW-040] 23867 cells, 6709 of them registers, area 38507.9; the clock of 941 ps is
    missed by 45 ps, at clk, by an estimate of the layout

Both misses are estimates before placement. Placement met both levels (runs ``tile-01`` and
``lane-10``).

Tile by unit
------------

From the unit's own synthesis with the hierarchy kept (RVT and LVT, S = 4):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - 4 Hilbert FIRs
     - 6,142
     - 896
   * - 4 sin/cos units
     - 5,398
     - 880
   * - log and sqrt (8 quadratics)
     - 5,115
     - 808
   * - 4 field multipliers
     - 3,584
     - 368
   * - own-value and amplitude delays
     - 1,601
     - 816
   * - pass-through
     - 864
     - 576
   * - window (``xn``)
     - 361
     - 360
   * - NCO lane phase
     - 345
     - 112
   * - intensity, clamp and partial sum
     - 308
     - 106
   * - theta
     - 213
     - 56
   * - valid pipeline
     - 48
     - 24
   * - inverters and port buffers at the tile level
     - 672
     - 0
   * - total
     - 24,651
     - 5,002

The flow's own run gives 25,961 because the quadratic evaluator was rebalanced (``c1*dx`` moved
into the first stage) after this breakdown was taken. About half of each delay line's cells are
inverters, because the library's only flop has an inverted output and synthesis keeps register
polarity.

Lane by unit
------------

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - half-band decimator
     - 15,210
     - 2,732
   * - exchange
     - 3,060
     - 2,008
   * - NCO
     - 1,613
     - 683
   * - ADC input stage
     - 1,304
     - 779
   * - bias loop
     - 707
     - 192
   * - APB registers
     - 392
     - 101
   * - configuration crossing
     - 353
     - 179
   * - reset control
     - 45
     - 23
   * - whole top without the tiles
     - 24,730
     - 6,709

Choice of S
-----------

At S = 4 the tile is 25,961 cells against the planned 26,000. At S = 3 the same units scale to
about three quarters, near 19,500 cells. S = 4 is nearest the plan and gives the full 32 samples
per cycle, so ``SAMPLES_PER_TILE`` stays at 4.

Top size
--------

The top is about 24,000 cells of its own against the planned 16,000, so the planned size is
corrected to 24,000 in the plan. The decimator is most of it. Each of its 16 outputs needs an
11-tap half-band for I and Q, about 840 cells an output, and the 11-tap filter is already the
shortest half-band that reaches 42.7 dB of stopband rejection (``doc/arithmetic.rst``). The
locked ``cells`` figure of 32,000 for the top, and the synthesized bound of 1.5 times that, still
hold.
