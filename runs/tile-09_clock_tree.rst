Tile run 09: clock tree
=======================

``make cts-tile`` builds the tree on the placed database of ``tile-08`` (``flow/tile/cts.tcl``),
reads the SDC again with the tree marked as built, and repairs setup at SS and hold at SS and FF
in one session with both corners loaded. The tree uses ``BUFx16f`` at the root and ``BUFx4``,
``BUFx8`` and ``BUFx12f`` below it, with clock wires estimated on M5, a skew limit of 25 ps and a
slew aim of 60 ps at SS.

Tree
----

The tree has 447 buffers in 6 levels and 10,283 um of wire. By the tree builder's own estimate
the registers see 250.7 to 262.1 ps of latency, 11.4 ps of skew and at most 61.8 ps of slew, and
the clock gates are reached 148.4 ps before the last register.

``scripts/clock_report.tcl`` reads every register clock pin at SS, TT and FF, midway between early
and late arrival (``make cts-tile`` on estimated wires, ``make final-tile`` on the extracted ones):

.. list-table::
   :header-rows: 1

   * - corner
     - sinks
     - insertion min / mean / max (ps)
     - skew (ps)
     - worst clock-pin slew (ps)
   * - SS
     - 5,134
     - 242.0 / 249.1 / 254.7
     - 12.7
     - 61.8
   * - TT
     - 5,134
     - 169.7 / 176.0 / 181.5
     - 11.7
     - 51.9
   * - FF
     - 5,134
     - 128.8 / 135.3 / 141.4
     - 12.6
     - 48.0

``report_clock_skew`` gives 198 ps, because it takes the clock gates as sinks, which the tree
reaches about 150 ps ahead of the registers.

Hold at the ports
-----------------

Before repair the tile missed hold by 62.3 ps at SS, on every input port. The input delay is 0 at
the mean arrival, and the check compares the reference register's early arrival with the
capturing register's late one::

    262.1   clock network delay (propagated)
      0.0   input external delay
    310.7   clock network delay (propagated)      capture
      8.0   clock uncertainty
     11.9   library hold time
    -63.2   slack (VIOLATED)                       nco_freq[3] to u_nco_phase.frequency[3]

The platform's hold buffers (``HB1xp67`` to ``HB4xp67``) are barred with the weak sizes by the
flow. They are let back for the hold repair alone, which put 1,708 of them on 1,277 endpoints.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after repair
   * - WNS at SS
     - -4.2 ps
     - 28.9 ps
   * - TNS at SS
     - 
     - 0
   * - worst hold, SS
     - -62.3 ps
     - 23.2 ps
   * - worst hold, FF
     - 
     - 10.0 ps
   * - cells, taps aside
     - 
     - 29,255
   * - utilization
     - 
     - 60.0%

The whole stage takes about 15 s of wall time.

Open
----

* ``-max_skew`` and ``-max_slew`` are options of the layout tool, not of OpenROAD. They stand in
  ``flow/tile/cts.tcl`` and ought to move to ``tools/`` with the tool's other options.
