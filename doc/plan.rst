Carmel-KKR implementation plan
==============================

Carmel-KKR is the Kramers-Kronig field reconstruction subsystem of one receive lane of a
self-coherent direct-detection receiver. It takes 32 photocurrent samples per cycle from the ADC,
recovers the optical field from the intensity alone, and hands 16 complex field samples per cycle
to the equalizer. At 1.0625 GHz that is 34 GS/s in and 17 GS/s out. The block is built on ASAP7
and is timed at 941 ps at the slow corner (SS, 0.63 V, 100 C), with hold also checked at the fast
corner.

The lane is made of eight identical hardened tiles (``kkr_tile``) in one row under a shared top
(``kkr_lane``). A tile does the per-sample arithmetic. The top distributes the samples, exchanges
log-amplitudes between tiles, tracks the bias, runs the carrier-tone NCO, decimates 2:1 and holds
the APB registers.

Function
--------

For each sample the lane computes the field :math:`E = A\,e^{j\theta}` where

* :math:`I = \max(x - b, I_{floor})` is the intensity after the tracked bias :math:`b` is
  subtracted from the ADC sample :math:`x`,
* :math:`A = \sqrt{I}` is the amplitude,
* :math:`\varphi = \mathcal{H}\{\ln A\}` is the minimum-phase angle, computed by a 31-tap
  antisymmetric Hilbert FIR on the log-amplitude,
* :math:`\theta = \varphi - \phi_{nco}` removes the carrier tone, whose phase comes from an NCO.

Subtracting the NCO phase before the sine and cosine evaluation removes the tone without a complex
rotator. The field is then filtered by a 2:1 half-band decimator.

Levels and sizing
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
     - planned cells
   * - tile
     - ``kkr_tile``
     - input registers and clamp, normalizer, log and square root, own-value delay, Hilbert FIR,
       NCO lane phase and subtract, sine and cosine, field multiply, bias partial sum,
       288-bit pass-through
     - 26,000
   * - top
     - ``kkr_lane``
     - 8 tiles, ADC input stage, log-amplitude exchange, bias loop, NCO, half-band decimator,
       APB registers and clock crossing, reset and scan control
     - 24,000 of its own

The sizing parameter ``SAMPLES_PER_TILE`` (S) sets every bus. It is 4 in the plan, and 3 is
allowed. Tile t handles samples S*t to S*t+S-1 of each vector of 8*S samples, where sample 0 is
the earliest. With S = 4 the top's ports are 256 bits of samples, 384 bits of field and 288 bits
of pass-through. The value is chosen after the first synthesis to bring the tile nearest its
planned size, and the choice is recorded in ``runs/``. The first synthesis gave 25,961 cells for
the tile at S = 4, so S stays at 4. The top came to about 24,000 cells of its own against the
16,000 first estimated, most of it in the decimator, so its planned size was corrected to 24,000
(``runs/synth-01_cell_counts.rst``).

Tile pipeline
-------------

Each of the S lanes of a tile is the same pipeline. Edges are counted from the edge that loads a
sample into the tile's input register.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - operation
   * - 0
     - ``x``
     - ADC sample, loaded only with a valid vector
   * - 1
     - ``I``
     - bias subtract and clamp to the floor of 1.0 count
   * - 2
     - normalizer, ``bsum``
     - leading-one position p and mantissa m, and the tile's bias partial sum
   * - 3 to 5
     - log and sqrt
     - piecewise quadratics over the mantissa (log) and over {p[0], m} (sqrt)
   * - 6
     - ``xo``
     - log value L = p + log2(m), sent to the top
   * - 10
     - window
     - 30 neighbour values from ``xn`` and the own values delayed 4 cycles
   * - 11 to 13
     - FIR
     - pre-subtraction, constant multiplication and adder tree, phase in turns
   * - 14
     - theta
     - FIR phase minus NCO lane phase, modulo one turn
   * - 15 to 19
     - sine and cosine
     - octant folding, two quadratics, unfolding
   * - 20 to 21
     - field
     - amplitude times cosine and sine, rounded and saturated, registered on the north edge

The amplitude is delayed from edge 6 to edge 19 to meet the cosine and sine. The numbers above
are ``kkr_pkg`` parameters (``XO_EDGE``, ``WINDOW_EDGE``, ``THETA_EDGE``, ``TILE_LATENCY``), so
the top and the tile share them.

The pass-through pipe carries the transmit framer's 288-bit bus across the tile in exactly two
flop stages, placed at a quarter and at three quarters of the tile's width. These flops have no
reset and no clock gate, and are scanned. They are the only tile ports that are not registered
at the tile edge.

Valid rule
----------

Every stage carries a valid bit that is loaded every cycle and reset synchronously. A stage's data
registers load only when its incoming valid is 1, through a clock gate, so a missing vector leaves
a stale copy marked invalid and each valid vector keeps its fixed latency.

A field output is valid only if every vector that its FIR windows and decimator taps reach was
valid. A gap in ``adc_valid`` therefore removes the outputs around it and never produces a wrong
output with ``fld_valid`` high.

Log-amplitude exchange
----------------------

The FIR window of tile t covers samples S*t-15 to S*t+S+14. For the west tiles the first values
come from the previous vector, and for the east tiles the last values come from the next vector.

* Transport is three edges for every tile pair, the wrap included: ``xo`` in the source tile, a
  source stage in the top's south band, a relay stage, and ``xn`` in the destination tile.
* The source stage keeps a one-vector-old copy of all 8*S values and a two-vector-old copy of
  samples 8*S-15 to 8*S-1. A window slot reads the copy that holds its sample's vector: the source
  stage itself for the next vector, the one-vector-old copy for the same vector, and the
  two-vector-old copy for the previous vector.
* Relays are shared by value and direction as tapped buses along the band.
* Counted per slot as edges from ``xo`` to ``xn`` minus the slot's vector offset, the latency is 3
  for every slot. The raw count is 3, 4 and 5 edges for next, same and previous-vector slots, so
  no slot exceeds the bound of 5.
* The window of vector v is complete 4 edges after ``xo`` holds v. The tile delays its own values
  by the same 4 cycles (``EXCHANGE_DELAY``).

Bias loop
---------

The loop sets the bias so that the mean clamped intensity over the 8*S samples of a vector equals
the programmed target. It is a first-order loop, :math:`b \leftarrow b + (\overline{I} - T)\,2^{-k}`.

.. list-table::
   :header-rows: 1

   * - edge
     - where
     - register
   * - 0
     - tile
     - ``x``
   * - 1
     - tile
     - intensity ``I``
   * - 2
     - tile
     - partial sum of the tile's S intensities (``bsum``)
   * - 3
     - top, quarter points
     - sums of four tiles
   * - 4
     - top, centre
     - total and error against 8*S times the target
   * - 5
     - top, centre
     - 20-bit bias accumulator (U8.12), saturating to the sample range
   * - 6
     - top, quarter points
     - broadcast relay
   * - 7
     - top, under each tile
     - broadcast register
   * - 8
     - tile
     - bias register used at edge 1

This is 8 edges against the bound of 9, and every tile loads the new bias on the same edge. The
accumulator adds ``err >>> (k - 3)``, where ``err`` is the total minus 8*S times the target in
units of 1/16 count. For S = 4 this is exactly the mean error times :math:`2^{-k}`. For S = 3 the
gain is 24/32 of that, which is slower and still stable.

The loop delay is 8 cycles, so the characteristic polynomial is :math:`z^8 - z^7 + 2^{-k}`. Its
roots leave the unit circle for k of 2 or less, and k = 3 overshoots by 44%. The register field
therefore encodes k from 4 upward (``LOOP_K`` 0 to 7 gives k = 4 to 11). The step response for
each k is in ``arithmetic.rst``.

* The loop integrates only valid vectors, so no unknown value from an unreset datapath flop can
  reach it.
* The accumulator saturates to [0, 255.9375] counts, and the target cannot be set below 17/16
  count, one LSB above the clamp floor. Otherwise the mean could never reach the target and the
  bias would run away.
* The loop reports every update that it clamps (``rail``), in the cycle of the update. An update
  counts only while the loop runs on a valid vector and nothing is loaded into the accumulator, so
  a frozen loop, the reload and a ``BIAS`` write while frozen report nothing. A sum that lands
  exactly on 0 or on the top value is not clamped. The report is combinational from the
  accumulator's own sum, so the loop keeps its 8 edges. It reaches ``STATUS.BIAS_RAIL`` through the
  configuration crossing.
* Setting freeze holds the accumulator and copies the held bias into the core's bias shadow and
  into the APB ``BIAS`` register. While frozen, a write to ``BIAS`` loads the accumulator.
* After a core reset the accumulator starts from ``BIAS`` once the configuration reload has
  landed.

NCO
---

The NCO accumulator (24 bits, in turns) is zero after a core reset and stays zero until the first
valid vector is accepted, which uses phase 0. From then on it advances by 8*S*f every cycle,
whether the cycle carries a valid vector or not, because the ADC samples continuously and the tone
keeps turning during a gap. Sample j = S*t+i of a vector uses the base phase plus j*f.

The top delays the accumulator and f to the tile's subtract stage and registers a per-tile base
phase and f under each tile. The tile adds i*f for lane i.

Half-band decimator
-------------------

The decimator is an 11-tap half-band filter with a centre tap of 1/2, applied to the 8*S complex
samples of each vector. Output m of a vector is centred on sample 2m-4, so the two earliest
outputs are centred in the previous vector and the taps reach at most 9 samples back into it. One
vector of history is kept, and only the samples that the taps reach. Each output is placed above
the tile that produced its centre sample. The length was set against the top's cell budget, and
its response is given in ``arithmetic.rst``.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - domain
   * - ``clk``
     - 941 ps
     - 10 ns
     - every tile and all top logic except APB
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB slave and register file

The clocks are asynchronous. Setup uncertainty is 30 ps and hold uncertainty 8 ps in every mode,
with 5% on-chip variation on cells and nets. In ``shift`` mode ``scan_en`` is 1 and both clocks
run at 100 MHz on separate chains.

``rst_n`` (core) and ``presetn`` (APB) are active low and asynchronous at the top's ports. Each
passes a two-flop synchronizer in its own domain, is stretched, and then fans out through
registers. Every flop that it reaches resets synchronously, because the library's scan flops have
no asynchronous reset.

* The core reset is stretched to 32 clk cycles (30.1 ns). That covers the registered fan-out to
  the tiles, so the top and every tile are in reset together, and it is longer than three pclk
  periods, so the APB side always sees ``CORE_READY`` fall.
* The APB reset is stretched to 4 pclk cycles.
* The minimum reset length at the ports is 4 cycles of the reset's own clock.
* Datapath flops have no reset. Valid pipelines, the bias loop, the NCO accumulator,
  configuration shadows and handshake flops do.

No port accepts a transfer while the logic behind it is in reset. ADC vectors are dropped until
the configuration reload has landed and the restored bias and NCO values have reached every tile.
``apb_pready`` comes from a flop that the internal APB reset holds low. The behaviour of each
reset alone and together, and of accesses around them, is specified in ``interface.rst``.

Configuration crossing
----------------------

The APB registers live on ``pclk``. The configuration (freeze, loop gain, target, bias, NCO
frequency) is carried to core shadow registers by a four-phase request and acknowledge handshake
through ``kkr_sync``, with the data held stable while the request is up. The live bias and the
shadows come back the same way.

* A configuration write completes when the core has taken it. A write that sets freeze completes
  when the held bias has also reached ``BIAS``.
* The core keeps a configuration-valid flag (``CORE_READY``) that pclk can read. After an
  APB-only reset the registers are refilled from the core's shadows if the flag is set, and keep
  their defaults otherwise. The APB side never waits for a core that is in reset.
* After a core reset the core requests a reload of every field before the loop or the ADC input
  starts.

The saturation report rides the same readback. It needs five registers of its own, because a
saturation between rounds must be kept until a round carries it and must survive an APB reset
that drops the round in flight.

.. list-table::
   :header-rows: 1

   * - register
     - clock
     - reset
     - function
   * - ``rail_new``
     - ``clk``
     - core
     - saturations since the last round was taken, cleared when a round is taken
   * - ``readback_rail``
     - ``clk``
     - none
     - the report of the round, loaded when a round is taken and held while the acknowledge is up
   * - ``rail_confirm``
     - ``pclk``
     - APB
     - set when a round is captured, so 1 once a round has come back since the APB reset
   * - ``hold_rail_ack``
     - ``pclk``
     - none
     - ``rail_confirm`` as the round starts, carried forward with the bundle
   * - ``bias_rail``
     - ``pclk``
     - APB, and held at 0 while pclk sees the core not ready
     - ``STATUS.BIAS_RAIL``, set at a capture whose report is 1, cleared by a write to ``STATUS``
       with bit 1 set

* When the core takes a round, ``readback_rail`` is loaded with ``rail_new`` and the saturation of
  that cycle, and with its own old value unless ``hold_rail_ack`` is 1 or the core is not yet
  ready. A report is therefore sent again in every round until a round starts after pclk captured
  it, and the first round after a core reset drops the report from before it.
* After an APB reset ``rail_confirm`` is 0, so the first round also carries the last report from
  before the reset. A saturation that pclk had not captured is delivered, and one that it had
  captured can be delivered a second time.
* ``readback_rail`` and ``hold_rail_ack`` are the only ones that cross. They are held stable while
  the acknowledge or the request is up and are read only after the synchronized handshake, like the
  rest of the readback and of the bundle.
* Both are plain flops with an enable rather than on the gated clocks of the readback and the
  bundle. ``readback_rail`` has no reset, like the rest of the readback, so that a core reset in
  mid-round leaves it stable for a pclk side that still sees the acknowledge.
* A clear at the same pclk edge as a capture with a report of 1 leaves the bit at 1.

Scan and test
-------------

Both levels are full scan, with clock gating. The clock gates use one wrapper,
``kkr_clock_gate``, around the library's integrated clock gate with its test enable on
``scan_en``. Synchronizers use one wrapper, ``kkr_sync``.

* A tile has 8 chains on ``clk``, stitched by location after the first global placement.
* The top has 9 chains: chains 0 to 7 thread the 8 tiles along the row and the top's own clk
  flops, and chain 8 holds the pclk flops. No chain ends on a synchronizer's first stage.
* The scan flops are the library's SDFH cells, which have only an inverted output, so the chains
  invert and the stitch script accounts for it.

Floorplan
---------

The tile is a 2:1 rectangle (width twice the height) at 50% utilization. Utilization is held
below the usual figure because the pass-through band is bound by wiring. The band runs along the
north edge with ``frm_in`` on the west edge and ``frm_out`` on the east edge at the same heights.
Samples, exchange, bias, NCO, reset, scan and the clock (at the centre) are on the south edge, and
the field outputs on the north edge. Signals use M1 to M6.

The top places the 8 tiles in one row, tile 0 at the west end, with channels of 6 um (at most
10 um). A south band holds the ADC input stage, the exchange, the bias loop, the NCO, APB, reset
and scan control. A north band holds the decimator and the output registers. Over the tiles only
M7 is free, so horizontal top nets run in the bands. Signals use M1 to M7.

The top's clock tree targets the tiles' internal register arrival, not their clock pins. Each
tile clock pin is reached earlier by the tile's own insertion delay, read from its timing view,
so top registers and tile edge registers see the same clock. Balancing the tile pins instead
would put the tile's insertion delay into every top-to-tile hold path at the fast corner.

The outlines, pin plans and band heights are derived in ``floorplan_tile.rst`` and
``floorplan_lane.rst``.

Power grid and IR drop
----------------------

Supply enters only at M9 bumps on a 50 um grid, VDD and VSS alternating in a checkerboard, so each
rail has one bump per 5,000 um2.

* The tile has M1 and M2 rails, M5 vertical and M6 horizontal straps. The M6 straps are the tile's
  supply pins and run through the pass-through band at the grid's pitch. Without them the cells
  under the band would be fed from M5 alone.
* The top has M7 straps that land on the tiles' M6 straps, and wide M8 and M9 straps, the M9 straps
  under the bump columns.
* The target is 3% per rail at 1.25 times the power-virus power. Drop is linear in current, so that
  is 2.4% at the virus power, which sign-off computes. The tile's share is 0.4% and the top's 2.0%,
  because their drops add and the top's path from sparse bumps through thin M9 carries most of it.
* The tile's M6 straps are fed by the top only where M7 crosses them, so the drop along M6 between
  two landings belongs to neither run unless the tile is fed at those points. The M7 landing
  positions over the tile are one setting that both levels read, and the tile's IR run is fed only
  there.
* The top grid is sized against an estimate with the tiles' estimated virus power before
  placement.

Power virus
-----------

The power virus is the testbench run ``test=virus``: full-scale random samples with the bias
frozen, an alternating pattern on the pass-through bus, and every tile busy every cycle. It is
also the sustained workload that measures throughput (``FIGURE samples_in_per_cycle`` and
``FIGURE samples_out_per_cycle``) and gives the activity for power and IR drop at both levels. It
must draw at least as much as every other workload that keeps the tiles busy, so what the
definition leaves open is chosen for power.

.. list-table::
   :header-rows: 1

   * - parameter
     - value
   * - samples
     - each sample the complement of the one before it in the same position, with each bit
       flipped at random with probability 1/32, so every sample is uniform over 0 to 255 and each
       input bit changes on 31 cycles in 32
   * - vectors
     - 2,400, one every cycle, none repeated
   * - ``BIAS``
     - 0x00B (0.6875 counts), ``FREEZE`` set
   * - ``NCO_FREQ``
     - 0x055555, a phase step of 0xAAAAA0 a cycle
   * - ``TARGET``, ``LOOP_K``
     - reset values
   * - ``frm_in``
     - alternating pattern
   * - power window
     - 1,899 cycles, from 300 cycles after the first vector

We chose these values as follows.

* Samples drive every later stage, so their bits should change as often as the definition lets
  them. With independent samples each bit changes on half the cycles. Complementing each sample
  changes every bit every cycle, but the datapath then repeats with a period of two cycles, and a
  node that holds the same value in both never toggles. A few random flips keep the stream
  random. At TT the tile drew 27.71 mW with independent samples, 28.08 mW with plain complements
  and 28.78 mW with a flip probability of 1/32, the most of the five probabilities measured.
* A frozen bias of 0x300 put every sample below 48 counts at the intensity floor, a fifth of
  them, where the logarithm and square root stand still. At 0x00B only the values 0 and 1 are
  clamped. The bias's fraction bits also stay in the intensity (0101 after 16x - 0x00B), and the
  normalizer shifts them into the mantissa by the leading-one position, so the segment offsets
  into the quadratic evaluators change with every sample. A bias of 0 leaves zeros there. The
  tile's logarithm and square root drew 3.21 mW with a bias of 0 and 3.81 mW with 0x00B.
* The NCO adds 32 times ``NCO_FREQ`` to the base phase each cycle, and each lane phase bit changes
  at a rate set by the bits of that step below it. The old word 0x29B000 left the low 12 bits of
  every phase still. A step of alternating ones and zeros changes each bit from bit 5 up on two
  cycles in three: 10.6 of the 16 phase bits that theta reads change per lane and cycle, against
  4.5 for 0x29B000 and 8.1 for an odd word such as 0x9E3779. It added 0.22 mW to a tile.
* The FIR, sine and cosine, field multiply, exchange and decimator work on the log-amplitude and
  phase that the stages above produce, so their activity follows from the samples. The bias loop
  forms its error every cycle even when frozen, so ``TARGET`` only offsets that sum. Nothing in
  the registers gates the datapath, so the remaining APB settings stay at reset.

``runs/power-virus.rst`` lists the candidates measured, and ``make power-workloads`` checks the
virus against every other workload (below).

Typical workload
----------------

The typical workload is the testbench run ``test=typical``, the lane in service. Its samples are
the intensity of a self-coherent signal, a carrier tone with a band-limited data signal beside it,
as the photodiode and ADC see them. ``tests/gen_bench_cases.py`` generates them, and the
bit-exact model gives the expected outputs and accumulator. We measure its power with sign-off's
power check on the released layouts, beside the virus power, which stays the signed-off figure.

.. list-table::
   :header-rows: 1

   * - parameter
     - value
   * - data signal
     - 16-QAM at 8.5 GBd (4 samples a symbol at 34 GS/s), raised-cosine pulses with a roll-off of
       0.1, so 9.35 GHz wide and centred 5.0 GHz above the carrier
   * - carrier-to-signal power ratio
     - 10 dB
   * - ADC word
     - :math:`x = 8 + G\,|E|^2`, rounded, where G puts the mean of :math:`G\,|E|^2` at 44 counts.
       The peaks reach about 130 counts, half of full scale.
   * - ``NCO_FREQ``
     - 0x25A5A6 (5.0 GHz)
   * - ``TARGET``
     - 0x2C0 (44 counts)
   * - bias loop
     - tracking from ``BIAS`` 0, ``FREEZE`` clear, ``LOOP_K`` 2 (k = 6)
   * - vectors
     - 2,040, one every cycle, then idle
   * - ``frm_in``
     - a new random word every cycle
   * - power window
     - from 500 cycles after the first vector, once the bias has settled near 0x080, for about
       1,380 cycles

We chose 10 dB because it keeps the field clear of zero in every sample (at least a fifth of
the carrier's amplitude here), which the minimum-phase reconstruction needs, without spending more
of the received power on the tone than that.

The run passes when every field output equals the model's, each ``BIAS_LIVE`` read during the
stream is a bias that the model's accumulator held in the 300 cycles before it, the read after
the stream equals the model's last bias, and ``frm_out`` repeats ``frm_in``.

Workloads against the virus
---------------------------

``make power-workloads`` runs sign-off's power check at TT at both levels with each bench run that
keeps every tile busy through a power window, and fails if one of them draws more than the virus
run of sign-off.

.. list-table::
   :header-rows: 1

   * - run
     - window
   * - ``typical``
     - the typical workload above
   * - ``extremes``
     - its ``power_virus`` scenario: 300 vectors of independent full-scale samples, bias 0x300
       frozen, ``NCO_FREQ`` 0x0A3D71. The run's other stretches hold constant or clamped samples.
   * - ``loop_k0``
     - its ``loop_k4`` scenario: samples stepping from 80 to 140 counts with a spread of 20, the
       loop tracking
   * - ``loop_k7``
     - its ``target_max`` scenario: independent full-scale samples, the loop tracking from 0xC00

The other runs are not measured. ``gaps`` has idle lines by design, ``apb``, ``handshake_core`` and
``handshake_apb`` stream at most 80 vectors between register accesses, and ``reset_core``,
``reset_mixed`` and ``freeze_resume`` break their streams with core resets, freezes and
configuration writes. ``bias_step`` keeps the tiles busy with one vector repeated every cycle, so
only the bias steps switch the datapath, and we judged it far below the others without a run.

Targets and how each is checked
-------------------------------

.. list-table::
   :header-rows: 1

   * - target
     - checked by
   * - 941 ps at SS, hold at SS and FF, 30/8 ps uncertainty, 5% OCV, both modes
     - ``signoff`` timing at both levels, and the flat timing script across the hierarchy
   * - port budgets
     - ``signoff`` sdc and slack at the top
   * - IR drop 0.4% tile and 2.0% top at virus power
     - ``signoff`` ir at both levels, fed at the bumps and at the M7 landings
   * - signal layers M1 to M6 (tile) and M1 to M7 (top)
     - ``signoff`` routing top layer
   * - throughput 8*S in and 4*S out per cycle
     - testbench figures in the virus run
   * - SLVT at most 25% of cells at each level
     - ``scripts/slvt_share.py`` on the netlists
   * - tile 2:1 at 50%, one row, channels at most 10 um, pin sides, layers
     - ``scripts/check_floorplan.py`` in CI
   * - bias loop at most 9 cycles
     - own simulation with a step on the samples (``tests/``)
   * - exchange latency 3 on transport for every slot, at most 5
     - own simulation with an impulse from each sample position (``tests/``)
   * - scan chains shift, no unknown control output after reset
     - own scan shift simulation and four-state simulation

Related documents
-----------------

The number formats, tables and error budget are in ``arithmetic.rst``, the ports and registers
in ``interface.rst``, and the floorplans with their derivations in ``floorplan_tile.rst`` and
``floorplan_lane.rst``. The review of this plan and the test or run that covers each finding are
in ``design_review.rst``.
