RTL freeze
==========

The RTL is frozen at the commit that adds this record. The last functional change before it held
the whole bias accumulator on freeze (commit e010226), which the ``freeze_resume`` run asked for.
From here on an RTL change needs a reason from a report, a review or a failing test, and coverage
runs in CI with the mutants.

Sizes at freeze
---------------

``SAMPLES_PER_TILE`` is 4 (``runs/synth-01_cell_counts.rst``).

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - final cells
     - die
     - core
   * - ``kkr_tile``
     - 25,961
     - 29,497 (run ``tile-12``)
     - 127.44 x 63.72 um, 8,120.5 um2
     - 125.28 x 61.56 um, 7,712.2 um2
   * - ``kkr_lane``, own cells
     - 23,867; 23,729 when synthesized again on the routed tile's views, with no RTL change
     - 45,973 (run ``lane-33``), taps and fill aside
     - 1,100.00 x 150.00 um, 165,000 um2
     - 1,097.84 x 147.84 um, 162,304.7 um2

Sign-off reads the lane's core as 1,097.82 x 147.69 um (162,137 um2), the rows' span once they are
snapped to whole rows. The tile's outline follows from its synthesized area at 50% utilization, twice as wide as tall
(``doc/floorplan_tile.rst``). The lane's die follows from the row of eight tiles with 6.05 um
channels and from the 50 um bump pitch (``doc/floorplan_lane.rst``). Both cores lie 1.08 um
inside their dies.

Function checks at freeze
-------------------------

.. list-table::
   :header-rows: 1

   * - check
     - ``kkr_lane``
     - ``kkr_tile``
   * - bench (11 runs)
     - pass
     - pass
   * - lines, branches
     - 99.6%, 98.6%
     - 100%, 100%
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 28 of 30, 17 of 20

The lane figures come from ``signoff run signoff/kkr_lane.toml --only coverage,mutants`` and the
tile figures from the tile's whole sign-off (run ``tile-12``). The surviving mutants are listed in
the README with the reason that no port-level test catches them.

Changes after freeze
--------------------

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - RTL
   * - ``STATUS.BIAS_RAIL``, set when the bias accumulator is clamped at a bound and cleared by
       writing 1 to bit 1 of ``STATUS``
     - the specification's change for release 1.3 (``doc/interface.rst``, bias saturation flag)
     - ``rail`` out of ``kkr_bias_loop``, ``rail_new``, ``readback_rail``, ``rail_confirm`` and
       ``hold_rail_ack`` in ``kkr_config_crossing``, ``bias_rail`` in ``kkr_apb_regs``, and the
       wiring in ``kkr_lane``

The report rides the readback of the configuration crossing, so the change adds five registers
and no new synchronizer. Nothing else in the RTL changed. The bias loop still has 8 edges and a
write to ``STATUS`` still ends with ``pslverr`` 1.

The change was first run against the bench as it stood at freeze, before any run for the new
bit was added, and then with the bench's new run for it (``test=bias_rail``, chained after
``test=apb`` because sign-off takes at most 12 bench runs).

.. list-table::
   :header-rows: 1

   * - check
     - bench at freeze
     - bench with ``test=bias_rail``
   * - bench
     - 12 runs pass
     - 12 runs pass (16 items)
   * - lines, branches
     - 99.58% (474 of 476), 98.70% (152 of 154)
     - 99.58% (475 of 477), 98.72% (154 of 156)
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - bias loop and exchange latency (``tests/run_latency.sh``)
     - 8 cycles, largest raw exchange count 5 edges
     -
   * - model tests (``python3 -m pytest tests``)
     - 89 passed
     -
   * - lane synthesis
     - 23,597 cells, 6,714 of them registers
     -

The figures come from ``signoff run signoff/kkr_lane.toml --only
lock,design,bench,coverage,mutants``. Synthesized on the same tile views, the lane had 23,551
cells and 6,709 registers before the change, so it adds 46 cells and the five registers. Each
register keeps its RTL name in the netlist (``u_config_crossing.rail_new``,
``u_config_crossing.readback_rail``, ``u_config_crossing.rail_confirm``,
``u_config_crossing.hold_rail_ack`` and ``u_apb_regs.bias_rail``).

The new run sets the bit from the ``target_min`` and ``target_max`` scenarios and at both bounds,
checks that a landing on 0 without a clamp leaves it, clears it with a write of 1 and keeps it on
a write of 0, races clears against saturations, and resets each domain alone and both together,
with a frozen loop on saturating data that never sets it. A monitor judges every ``STATUS`` read in
every run: the bit is never X, rises only after a saturation that the model reports, falls only
on a clear or a reset, shows a saturation after a clear within 140 ns, and reads 0 while
``CORE_READY`` reads 0. The mutant draw put no mutant in the new logic. Of 15 faults planted in
it by hand, 11 fail the bench. The four that pass are a clear that beats a capture at the same
edge (not visible at the ports), the sign term of the clamp (a negative sum also sets the bits above
the accumulator's, so the other term alone catches it), and the core reset of ``rail_new`` and the
``!core_ready`` term of ``readback_rail`` (the bit is held at 0 while the rounds after a core
reset arrive, which masks both).

Notes corrected to the design
-----------------------------

Seven statements of ``doc/interface.rst`` and ``doc/integration.rst`` were corrected or completed
to the lane's behaviour at its ports, with no change to the RTL, the bench or the layouts.

.. list-table::
   :header-rows: 1

   * - statement
     - before
     - now
   * - wait states of a configuration write to a ready core
     - 7 to 10
     - 5 to 10, because a write whose setup phase ends one pclk edge before a round starts is
       carried by that round
   * - a saturation before a clear of ``BIAS_RAIL``
     - can set it again up to one round (6 pclk cycles) before the clear
     - up to 9 pclk cycles before, the delivery time that the same section gives
   * - ``FREEZE`` 0 to 1 landing in cycle L
     - holds the accumulator from cycle L on
     - the update at the end of cycle L - 1 is not made
   * - start of the APB reset
     - not given
     - the APB side's flops are reset from the fifth pclk edge after ``presetn`` falls, and a
       waiting write can complete before that
   * - ``BIAS_LIVE`` across a core reset
     - cleared by each reset
     - keeps its value until the first round after the reset comes back, then 0, then the reloaded
       bias
   * - a write while pclk sees the core in reset
     - reaches the core with its reload
     - with the next round that starts, the reload or the round after it
   * - reset length at power-up
     - both resets together for at least their minimum lengths (4 clk cycles for ``rst_n``)
     - both together for at least 4 pclk cycles, so that the configuration crossing's request is
       reset before the core's internal reset ends and no handshake starts unknown in four-state
       simulation

No run of this repository was made for these corrections. The bench's own bounds already admit
the behaviour: a configuration write may take 5 to 13 wait states, the ``BIAS_RAIL`` monitor
accepts a 1 from a saturation up to 140 ns before a clear, and its APB output checks allow 7 pclk
samples after ``presetn`` falls. No bench check asserts the tighter statements, for example the
lower bound of 5 wait states or the 9 pclk cycles before a clear.

The bench's power-up does not follow the corrected reset rule: it releases ``rst_n`` after 6 clk
cycles and ``presetn`` 4 pclk cycles after time zero. The bench runs in two-state simulation, where
either value of the crossing's request at the end of the core's reset is flushed, so its results
stand. The four-state test (``tests/four_state``) holds both resets for 10 pclk cycles.
