Design review
=============

The plan was read against the requirements three times, once for ordinary operation, once for
limits, errors and mode changes, and once against the budgets. A second reading of the plan and
the requirements added the cases N1 to N5. Each finding below was worked through with a concrete
case, and the plan was fixed where the table says so.

Bench runs are the plusargs of ``designs/kkr_lane.json`` (``test=NAME``). ``tests/run_latency.sh``
runs the two own latency simulations. Rows whose covering run has not been made yet say so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Samples that never cross a tile boundary had no one-vector-old copy, so with S = 4 every
       tile read vector v+1 in place of v for one tap, and 28 of 32 outputs were wrong.
     - serious
     - The one-vector-old copy holds all 8*S values. The two-vector-old copy holds samples 8*S-15
       to 8*S-1.
     - ``test=virus`` (bit-exact against the model on random data), ``tests/exchange_latency.sv``
       (impulse from every sample position)
   * - R2
     - A square-root table indexed by the mantissa alone gives the same result for I = 2 and
       I = 4, up to 41% off for every odd exponent.
     - serious
     - The square root is evaluated over {p[0], m}, that is over [1, 4), in 16 segments.
     - ``tests/test_model.py`` (every intensity code against the floating-point reference,
       at most 0.59 LSB), ``test=extremes``
   * - R3
     - The window completion cycle was misstated, so a tile built from it would pair its own
       values of v+2 with neighbours of v.
     - minor
     - The window of vector v is complete 4 edges after ``xo`` holds v, one parameter
       (``EXCHANGE_DELAY``) shared by the top and the tile.
     - as R1
   * - R4
     - The impulse test reads 3, 4 and 5 edges for next, same and previous-vector slots, and a
       fourth relay would make the wrap 6.
     - minor
     - Latency is counted per slot as edges from ``xo`` to ``xn`` minus the vector offset, which
       is 3 for every slot. No fourth stage is allowed.
     - ``tests/exchange_latency.sv``
   * - R5
     - With decimator centres at 2k, output 15 needs the next vector, and moving the outputs a
       vector later needs two vectors of history.
     - minor
     - Output m is centred on sample 2m-4, so the taps reach at most 9 samples into the previous
       vector and one vector of history is enough.
     - ``test=virus`` and ``test=gaps`` (bit-exact across vector boundaries)
   * - L1
     - With vectors A, gap, C, the window of A meets stale A+1 slots, and nothing marked the
       output invalid.
     - serious
     - Valid rule: data registers load only with a valid vector, and an output is valid only if
       every vector that its windows and taps reach was valid.
     - ``test=gaps`` (single and several gaps, every valid output checked, removed outputs
       counted)
   * - L2
     - With the target at or below the clamp floor the error is always positive and the bias
       climbs until it wraps.
     - serious
     - The accumulator saturates to the sample range, and a written target below 17 is stored
       as 17.
     - ``test=loop_k0`` and ``test=loop_k7`` (targets written as 0 and 4095), ``test=apb``
   * - L3
     - The loop grows for k of 2 or less and overshoots 44% at k = 3, and after a core reset it
       ran on default settings until the reload.
     - serious
     - k is encoded from 4 upward, and the loop waits until the reload has landed.
     - ``test=loop_k0``, ``test=loop_k7`` (step response against the model),
       ``test=reset_core`` (core reset in mid-traffic with non-default settings)
   * - L4
     - A one-cycle internal reset released the top one edge before the tiles, and a zero-wait
       write in the first cycle after ``presetn`` was cleared.
     - serious
     - Each synchronized reset is stretched, ADC vectors are dropped until the reload has landed,
       and ``apb_pready`` is a flop held low by the internal reset.
     - ``test=reset_core``, ``test=reset_mixed`` (minimum length, random start state, access in
       the first cycle after each reset), ``test=apb``
   * - L5
     - An APB-only reset pushed defaults into the running core, and a core-only reset while
       frozen came back with a stale bias.
     - serious
     - An APB-only reset leaves the core alone and refills the registers from the core's
       shadows. Setting freeze copies the held bias into the bias register.
     - ``test=reset_mixed``, ``test=handshake_core``, ``test=handshake_apb`` (each reset in each
       cycle of a configuration handshake, frozen and not)
   * - B1
     - Exchange latency as measured, tile 4 to tile 0 showing both 4 and 5 edges.
     - serious
     - As R4.
     - ``tests/exchange_latency.sv``
   * - B2
     - Each rail has one bump per 5,000 um2 and the tile dissipates about 2.5 W/mm2, so the top
       alone was estimated at 3.3% against its share.
     - serious
     - The split is 0.4% tile and 2.0% top, with wide M8 and M9 straps under the bumps, feed
       points spread over each landing pad, and the top grid sized before placement.
     - ``scripts/ir_estimate.py`` at floorplan (runs ``lane-ir-1``, ``lane-ir-2``), sign-off IR
       on the tile (run ``tile-15``, 0.288% and 0.337%) and on the lane (run ``lane-47``, grid
       sized again in ``runs/lane-44_ir_grid.rst`` and a VDD strap added at each tile's middle
       in ``runs/lane-46_middle_strap.rst``): VDD 1.88% at the middle of ``u_tile2``, where
       sign-off draws each tile's current, 1.44% at the bands' worst cell, VSS 1.47%; 1.51% and
       1.41% with the tiles at their landings (``make ir-landings``). Both pass.
   * - B3
     - One relay per destination slot and its repeaters, the NCO base phases, the bias loop and
       APB came to about 13,000 cells before the decimator.
     - serious
     - Relays are shared by value and direction, and the half-band length is the shortest useful
       one (11 taps). The top's planned size is corrected from the first synthesis.
     - cell count by unit at the first synthesis (``runs/``)
   * - B4
     - Balancing the tile clock pins puts the tile's insertion delay into about 3,400 top-to-tile
       hold paths at the fast corner.
     - serious
     - The top's tree targets the tiles' internal register arrival from the insertion delay in
       the tile's timing view.
     - the lane's clock report (tile registers 1.4 ps before to 20.5 ps after the top's mean at
       SS, ``lane-46``) and flat timing at FF across the hierarchy on the routed lane in OpenSTA:
       hold +5.5 ps in func and +12.7 ps in shift (``lane-47``, release 1.0,
       ``runs/checks-06_flat_vs_view.rst``).
   * - B5
     - Cells under a strapless pass-through band are fed from M5 alone, about 1% of drop by
       themselves.
     - serious
     - M6 straps run through the band at the grid's pitch.
     - ``scripts/check_floorplan.py`` (straps through the band), sign-off IR on the tile, 0.288%
       on VDD and 0.337% on VSS with the worst points located in run ``tile-12``
   * - N1
     - The NCO advanced only with valid vectors, so after a one-cycle gap the tone had moved half
       a turn and the NCO a quarter, and every later output was rotated with ``fld_valid`` high.
     - serious
     - The NCO starts at the first accepted vector and then advances 8*S*f every cycle, valid or
       not.
     - ``test=gaps`` (the RTL bit-exact against the model across gaps, NCO included) and
       ``test_tone_phase_is_continuous_across_gaps`` in ``tests/test_model.py`` (the model's
       output phase against a continuous tone; it fails on a model whose NCO stops in gaps)
   * - N2
     - With ``presetn`` released while ``rst_n`` is low, the first APB write waited for a refill
       that the core in reset could not answer.
     - serious
     - The core keeps ``CORE_READY``, visible on pclk. The registers are refilled only when it is
       set, and otherwise keep their defaults, accept accesses and are the source of the reload.
     - ``test=reset_mixed``, ``test=handshake_apb``
   * - N3
     - Vectors accepted before the configuration reload landed left the pipeline with reset
       settings and ``fld_valid`` high.
     - serious
     - ADC vectors are dropped until the reload has landed and the restored bias and NCO values
       have reached every tile.
     - ``test=reset_core``
   * - N4
     - The frozen bias was copied only into the APB register, so an APB-only reset followed by a
       core-only reset came back 40 counts off, and a bias write during the copy was undone.
     - serious
     - The held bias is loaded into the core's bias shadow too, and a write that sets freeze
       completes only when the copy has reached ``BIAS``.
     - ``test=reset_mixed`` (frozen bias through an APB-only and then a core-only reset)
   * - N5
     - The top feeds the tile's M6 strap pins only where M7 crosses them, so the drop along M6
       between landings (about 0.24% for a 20 um span) is in neither IR run.
     - serious
     - The M7 landing positions over the tile are one setting read by both levels
       (``flow/lane/m7_landings.tcl``), and the tile's IR run is fed only there.
     - the tile's sign-off IR run, fed at the landings by ``scripts/tile_ir_sources.py``
       (run ``tile-12``)
