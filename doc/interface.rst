Carmel-KKR interface
====================

The lane takes one vector of 8*S ADC samples per ``clk`` cycle on its south edge and delivers one
vector of 4*S complex field samples per cycle on its north edge, with no back-pressure. Its
configuration is held in APB registers on ``pclk`` and copied into shadow registers in the ``clk``
domain, where the bias loop, the NCO and the ADC input stage use it. This note gives what can be
seen at the ports and registers of the lane and of its tile. Figures are for S = 4 and the
``kkr_pkg`` edges of the current RTL (``TILE_LATENCY`` = 21, ``NCO_EDGE`` = 12).

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 941 ps in ``func`` and 10 ns in ``shift``
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - ``clk``, ``pclk``
     - chains 0 to 7 on ``clk`` (tiles and the top's ``clk`` flops), chain 8 on ``pclk``
   * - ``adc_data``
     - in
     - 64*S
     - ``clk``
     - sample n at ``[8n +: 8]``, U8.0, n = 0 earliest
   * - ``adc_valid``
     - in
     - 1
     - ``clk``
     - the vector on ``adc_data`` is offered in this cycle
   * - ``fld_data``
     - out
     - 96*S
     - ``clk``
     - output m: I at ``[24m +: 12]``, Q at ``[24m+12 +: 12]``, S7.5, m = 0 earliest
   * - ``fld_valid``
     - out
     - 1
     - ``clk``
     - ``fld_data`` holds a valid output vector
   * - ``frm_in``, ``frm_out``
     - in, out
     - 288
     - ``clk``
     - framer pass-through, 16 flop stages in all (two in each tile, none in the top)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, every bit decoded
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - ``pclk``
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - both from flops, held low by the internal APB reset

In the RTL ``scan_out`` is tied low and the tiles' chains are left open. The chains are stitched
after placement. In the lane's layout each ``scan_out`` is the AND of its chain's last element
and ``scan_en``, so it stays low, as in the RTL, while ``scan_en`` is 0.

Samples and field
-----------------

A vector is accepted in a cycle in which ``adc_valid`` is 1 and the core is ready, that is, out of
reset with its configuration reloaded (``STATUS.CORE_READY``, which pclk sees 2 to 3 cycles
later). A vector offered while the core is not ready is dropped. It reaches no tile, does not move
the bias loop and does not start the NCO.

* Output m of output vector u is centred on sample 2m-4 of input vector u.
* ``fld_valid`` is 1 for output vector u exactly when input vectors u-2, u-1, u and u+1 were all
  accepted. The tile windows reach one vector back and one ahead, and the decimator one vector
  back. ``fld_data`` is stale while ``fld_valid`` is 0.
* Output vector u is at the ``fld`` ports 28 cycles after input vector u was at the ``adc`` ports.
  The count is 3 input registers in the top, the tile's ``TILE_LATENCY`` + 1 = 22 registers from
  ``x`` to its field register, and the decimator's 3 stages. We took it from the RTL and measured
  the same 28 in simulation of the full lane.
* A run of n consecutive accepted vectors gives n-3 valid output vectors.
* ``frm_out`` follows ``frm_in`` by 16 cycles. The pass-through has no valid, no reset and no
  clock gate, so neither reset affects it.

NCO phase
---------

The NCO phase is in turns, U0.24, and the frequency f is S0.24 turns per sample. Let c0 be the
cycle in which the first vector after a core reset is accepted, with cycles counted at the ``adc``
ports. From c0 on, the phase advances by 8*S*f in every cycle, whether that cycle carries an
accepted vector or not, so it stays continuous across gaps in ``adc_valid``.

* The vector accepted in cycle c has the base phase P(c) = sum of 8*S*f(c') over c' = c0 to c-1,
  modulo 2^24. So P(c0) = 0.
* Sample j = S*t + i of that vector uses P(c) + j*f(c), modulo 2^24. The top 16 bits are
  subtracted from the FIR phase.
* f(c) is the core's frequency shadow in cycle c + 11. A write to ``NCO_FREQ`` that lands in the
  core in cycle L therefore applies to vectors at the ports from cycle L - 11 on, for their sample
  phases and for the step that they add.
* Tile t gets ``nco_phase`` = P(c) + S*t*f(c) and ``nco_freq`` = f(c) for the vector of cycle c.
  It registers them at its edge ``NCO_EDGE`` and adds i*f for lane i.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - meaning
   * - 0x000
     - ``ID``
     - RO
     - [31:8] 0x4B4B52, [7:0] S
     - 0x4B4B5204
     - identifies the lane and its S
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``FREEZE``, [6:4] ``LOOP_K``
     - 0x00000020
     - hold the bias, loop gain 2^-k with k = 4 + ``LOOP_K``
   * - 0x008
     - ``TARGET``
     - RW
     - [11:0] U8.4
     - 0x00000400 (64.0)
     - mean intensity that the loop tracks, values below 17 (0x011) are stored as 17
   * - 0x00C
     - ``BIAS``
     - RW
     - [11:0] U8.4
     - 0x00000000
     - loop start value after a core reset, and the held bias while frozen
   * - 0x010
     - ``NCO_FREQ``
     - RW
     - [23:0] S0.24
     - 0x00000000
     - tone frequency in turns per sample
   * - 0x014
     - ``BIAS_LIVE``
     - RO
     - [11:0] U8.4
     - 0x00000000
     - the core's running bias as of the last round, refreshed every 6 pclk cycles
   * - 0x018
     - ``STATUS``
     - RO/W1C
     - [0] ``CORE_READY`` (RO), [1] ``BIAS_RAIL`` (W1C)
     - 0x00000000
     - the core is out of reset and its configuration is loaded, as seen on pclk, and the bias
       accumulator has been clamped at a bound since ``BIAS_RAIL`` was last cleared

Unused bits read 0 and are ignored on writes. The bias loop itself (error, gain, saturation and
its 8 edges) is specified in the plan's section on the bias loop.

Every access has its setup phase and at least one access phase cycle. ``apb_pready`` and
``apb_pslverr`` are flops, so the slave decides in the setup phase and a zero-wait access completes
in its first access phase cycle.

.. list-table::
   :header-rows: 1

   * - access
     - wait states
     - response
   * - read of any mapped address
     - 0
     - register value
   * - read or write of an unmapped address (any but the seven above, including ``paddr[1:0]``
       not 0)
     - 0
     - ``pslverr`` 1, read data 0, no effect
   * - write to ``ID`` or ``BIAS_LIVE``
     - 0
     - ``pslverr`` 1, no effect
   * - write to ``STATUS``
     - 0
     - ``pslverr`` 1, ``BIAS_RAIL`` cleared when ``pwdata[1]`` is 1, no other effect
   * - write to ``CTRL``, ``TARGET``, ``BIAS`` or ``NCO_FREQ`` while the core is in reset
     - 0
     - the value is taken into the register and reaches the core with the next round that
       starts, which is the reload or, where the reload has already started, the round after it
   * - the same write otherwise
     - until the core has taken the value, 5 to 10 in simulation
     - the value is in the core's shadow when the write completes
   * - first access after an APB reset
     - until the internal reset ends, and the refill if the core is ready
     - as above

Between accesses the outputs are held at known values, and a monitor may check them in every
cycle. ``apb_pready`` and ``apb_pslverr`` are 0 in every cycle outside an access phase, apart
from the cycles before an APB reset takes hold ("Resets"), and ``apb_pslverr`` is 1 only in the
access phase of an access that fails. ``apb_prdata`` changes only at the end of a setup phase, and
otherwise keeps the value of the last access (the read data, or 0 after a write or an error, and 0
after an APB reset). An access whose setup phase falls in the APB reset is started in its first
access phase cycle after the reset, so its read data appears there.

A written register reads back its new value from the end of the write's setup phase. "The core
is in reset" means that pclk sees it in reset, 2 to 3 pclk cycles after its internal reset starts.
While the core reloads its configuration after a reset it is out of reset, so a write then waits.

Configuration crossing
----------------------

The APB side runs rounds of a four-phase request and acknowledge handshake with the core, one
after the other, one round every 6 pclk cycles. Each round carries the whole register set to the
core, held stable while the request is up, and brings back the core's shadows and live bias, held
stable while the acknowledge is up. Both directions pass ``kkr_sync``.

* A round lands in cycle L when the core's shadows hold its values from cycle L on. A written
  value is carried by the next round that starts after the write, and the write completes when
  that round comes back.
* While the core is ready, a round only updates the shadows when it carries a written value. A
  round into a core that is not ready is its reload, whatever it carries.
* Between writes the APB registers follow the values that come back. That is how they are refilled
  after an APB reset and how ``BIAS`` gets the held bias when ``FREEZE`` is set.

The effect of a value that lands in cycle L:

.. list-table::
   :header-rows: 1

   * - field
     - effect
   * - ``LOOP_K``
     - used by the accumulator update at the end of cycle L and later
   * - ``TARGET``
     - used by the error computed in cycle L and later, so by the accumulator one cycle later
   * - ``FREEZE`` 0 to 1
     - the update at the end of cycle L - 1 is not made, so the accumulator holds its value of
       cycle L - 1, fraction bits included, and the held bias (its top 12 bits) goes to the core's
       bias shadow and to ``BIAS``
   * - ``FREEZE`` 1 to 0
     - the loop runs again from the held accumulator
   * - ``BIAS`` while ``FREEZE`` is 1
     - the accumulator holds the new value times 256 in cycle L, and every tile's bias register
       holds the new value in cycle L + 3
   * - ``BIAS`` while ``FREEZE`` is 0
     - stored as the next start value, the running bias is not touched
   * - ``NCO_FREQ``
     - applies to vectors at the ports from cycle L - 11 on
   * - any field, during the reload after a core reset
     - all fields together, the accumulator starts from ``BIAS`` times 256

A configuration change in mid-stream drops no vector and marks none invalid. Vectors already
past the point where a field is used keep the old value.

Landing of a frozen BIAS write
------------------------------

The request of a round reaches the core through the two flops of its ``kkr_sync``. The core takes
the round in the clk cycle after the request has left the second flop, and its shadows and the
accumulator load at the end of that cycle. A round whose request rises at a pclk edge therefore
lands at the third clk rising edge after that pclk edge and never earlier, where a clk edge at the
same instant as the pclk edge counts as the first. The round that carries a write raises its
request at the first pclk rising edge after the write's setup phase, or later.

For a ``BIAS`` write while ``FREEZE`` is 1 this gives the following at the ports.

.. list-table::
   :header-rows: 1

   * - event
     - clk edge
   * - the accumulator loads the new value, so cycle L starts
     - the third clk rising edge after the first pclk rising edge that follows the end of the
       write's setup phase, or a later one
   * - the first vector that uses the new bias is at the ``adc`` ports
     - the same edge, because the top's 3 input registers match the 3 edges from the accumulator
       to the tile's bias register

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a write while the previous round is in flight
     - the register changes at once, the next round carries it, and the write completes when that
       round comes back
   * - a write that sets ``FREEZE``
     - completes when the held bias has reached ``BIAS``, so a read of ``BIAS`` after it returns
       the held value
   * - ``CTRL`` written with ``FREEZE`` 1 while already frozen
     - no new capture, ``LOOP_K`` is updated
   * - ``BIAS`` written while frozen, then read
     - returns the written value, and so does ``BIAS_LIVE`` once the write has completed
   * - ``BIAS`` written while running, then read
     - returns the written value, ``BIAS_LIVE`` goes on tracking
   * - a write during the reload after a core reset
     - waits for the reload and then for the round after it, which carries the value
   * - a core reset while a write waits
     - the write completes when pclk sees the core in reset, and the value is part of the reload
   * - an APB reset while a write waits
     - the access ends without a response, unless it completes before the APB side's flops are
       reset. The value may or may not have reached the core, and the refill makes both sides
       agree. A master that keeps the access up sees it executed again after the reset
   * - an APB reset while the core reloads
     - the core takes either the registers as they were before the APB reset, which the refill
       then brings back, or the defaults. Both sides agree in either case
   * - a core reset during the refill after an APB reset
     - the refill is abandoned, the registers keep their defaults and any values written since,
       and the core reloads them
   * - ``adc_valid`` while the core is not ready
     - the vector is dropped

Bias saturation flag
--------------------

``STATUS.BIAS_RAIL`` is set when the bias accumulator has been clamped at one of its bounds (0 or
255.9375 counts) by the update of an accepted vector. The accumulator takes that update in a clk
cycle in which the loop runs, that is, the error is valid, the core is ready and the loop is not
frozen, and no value is loaded into the accumulator. The update is clamped when the unclamped sum
lies below 0 or above 2^20 - 1 in units of 2^-12 count.

* An update that lands exactly on a bound is not clamped and does not set the bit.
* A frozen loop never sets it, and neither does a load of the accumulator (the reload after a core
  reset, or a ``BIAS`` write while frozen).
* The core collects its saturations between rounds of the configuration crossing, and the next
  round that comes back sets the bit on pclk. In simulation that took 28 to 85 ns, or 3 to 9 pclk
  cycles, with a round every 60 ns (bench ``test=bias_rail``).

A write to ``STATUS`` with ``pwdata[1]`` = 1 clears the bit at the end of the write's setup phase,
with zero wait states, and ``pwdata[1]`` = 0 leaves it. Every other bit of the write is ignored,
and the write still ends with ``pslverr`` 1. When a report is captured at the same pclk edge as the
clear, the bit is 1.

No saturation is lost. Every saturation after the clearing write's setup phase sets the bit again.
A saturation that pclk has not yet captured at the clear, up to 9 pclk cycles before it, can also
set it again after the clear, because the report travels with the next round that comes back. A 1
that is read within 9 pclk cycles of a clear therefore does not prove a saturation after the
clear.

The bit is reset by each reset.

* ``presetn`` clears it.
* A core reset drops the saturations that the core has not yet delivered, and the bit is held at 0
  while pclk sees ``CORE_READY`` at 0. ``STATUS`` therefore reads 0 during and after a core reset
  until the core is ready again.
* Across an APB reset alone a saturation that the core has seen but pclk has not yet captured is
  kept, and the first round after the reset delivers it. That round can also deliver again a
  saturation of the last round before the reset, so after an APB reset the bit can be set by a
  saturation up to one round before it.
* No unknown value reaches the bit after either reset.

Resets
------

``rst_n`` and ``presetn`` are asserted and released asynchronously at the ports. Each passes a
two-flop synchronizer in its own domain and a stretch counter, and then fans out through
registers. No flop has an asynchronous reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length at the port
     - internal reset
   * - ``rst_n``
     - 4 clk cycles low
     - released at the centre about 35 clk cycles after ``rst_n`` rises (2 synchronizer, 32
       stretch and 1 fan-out), and in the tiles' valid pipelines 2 cycles later
   * - ``presetn``
     - 4 pclk cycles low
     - released about 7 pclk cycles after ``presetn`` rises (2 synchronizer, 4 stretch and
       1 fan-out)

At power-up both resets must be asserted together for at least 4 pclk cycles, because the
handshake flops of each side start from the other side's reset values.

The APB side's flops are reset from the fifth pclk rising edge after ``presetn`` falls. Until then
the APB side runs on, so an access can still complete, and ``apb_pready`` can answer an access that
the master has already dropped.

Core reset alone:

* ``CORE_READY`` drops. The core's shadows, bias loop, NCO, valid pipelines and handshake flops are
  reset, and ``fld_valid`` goes low. The APB registers are not touched, apart from
  ``STATUS.BIAS_RAIL``, which is held at 0 while ``CORE_READY`` is 0.
* After the reset the core reloads every field from the APB registers. ``CORE_READY`` is set in the
  core about 95 clk cycles after ``rst_n`` rises (92 to 102 in simulation) and on pclk 2 to 3 pclk
  cycles later.
* Vectors are dropped until the reload has landed, and the bias and NCO values of the reload reach
  every tile before the first accepted vector does. The loop starts from ``BIAS`` and the NCO from
  phase 0 at the first accepted vector.
* A frozen bias survives, because ``BIAS`` holds it.
* ``BIAS_LIVE`` keeps its value until the first round after the reset comes back, reads 0 until the
  round of the reload has come back, and then the running bias.

APB reset alone:

* The running core is untouched and ``fld_valid`` carries on.
* If the core is ready, the registers are refilled from the core's shadows before the first access
  completes. Otherwise they keep their defaults and the core reloads from them.
* ``BIAS_LIVE`` reads 0 until the first round after the reset has come back, and so does
  ``STATUS.BIAS_RAIL`` unless that round delivers a saturation.

Both resets: every register and shadow returns to its reset value, and the core reloads the
defaults.

``presetn`` released while ``rst_n`` is low: the APB side accepts accesses once its own internal
reset has ended. Reads and writes have zero wait states, ``STATUS`` reads 0 and the registers read
their defaults or the values written since. The reload after ``rst_n`` rises takes them.

First access after a reset:

* An APB access whose setup phase falls in the first pclk cycle after ``presetn`` rises is held
  with ``apb_pready`` low until the internal reset ends, 7 cycles after ``presetn`` rises, and then
  until the refill if the core is ready. It completes normally after that.
* An ADC vector offered in the first clk cycle after ``rst_n`` rises is dropped. The first
  accepted vector is the first one offered after the reload has landed.

Tile ports
----------

Every tile port is registered at the tile's edge except ``frm_in`` and ``frm_out``. The edge
column counts from the edge that loads a vector into ``x`` (edge 0) and says which edge registers
the port's value for that vector.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk``
     - in
     - 1
     -
     - south edge, centre
   * - ``rst_n``
     - in
     - 1
     - every cycle
     - synchronous, active low, registered at the edge
   * - ``scan_en``
     - in
     - 1
     -
     - scan and the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - 8 chains, ``scan_out`` tied low in the RTL
   * - ``adc_data``
     - in
     - 8*S
     - 0
     - sample i at ``[8i +: 8]``, loaded into ``x`` only when ``adc_valid`` is 1
   * - ``adc_valid``
     - in
     - 1
     - 0
     - the vector is valid
   * - ``bias_data``
     - in
     - 12
     - every cycle
     - loaded every cycle, the value loaded at edge e is used at edge e+1
   * - ``bsum_data``, ``bsum_valid``
     - out
     - 12+clog2(S), 1
     - 2 (``BSUM_EDGE``)
     - sum of the tile's S clamped intensities, U10.4 for S = 4
   * - ``xo_data``, ``xo_valid``
     - out
     - 12*S, 1
     - 6 (``XO_EDGE``)
     - log value of lane i at ``[12i +: 12]``, U4.8
   * - ``xn_data``, ``xn_valid``
     - in
     - 12*30, 1
     - 10 (``WINDOW_EDGE``)
     - slot j at ``[12j +: 12]``, j = 0 to 14 the west neighbours (earliest first), j = 15 to 29
       the east ones
   * - ``nco_phase``, ``nco_freq``
     - in
     - 24, 24
     - 12 (``NCO_EDGE``)
     - base phase of the tile's first sample and f
   * - ``fld_data``, ``fld_valid``
     - out
     - 24*S, 1
     - 21 (``TILE_LATENCY``)
     - lane i: I at ``[24i +: 12]``, Q at ``[24i+12 +: 12]``, S7.5, north edge
   * - ``frm_in``, ``frm_out``
     - in, out
     - 288
     -
     - two unreset, ungated flop stages at a quarter and three quarters of the width

A tile output that is registered at edge e is at the tile's port in the cycle after edge e, and a
tile input registered at edge e must be at the port in the cycle before it. The top presents
``nco_phase`` and ``nco_freq`` for a vector in the cycle before that vector's edge ``NCO_EDGE``,
and the bias of every tile changes on the same edge.
