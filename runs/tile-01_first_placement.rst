Tile run 01: first placement
============================

The tile RTL of commit 0fa5bcd went from synthesis to a placed and scan-stitched database with
``make place-tile``. This run fixed the outline, the Vt flavours and the placement settings that
the later runs use.

Synthesis
---------

Synthesis with RVT and LVT cells met the 941 ps clock by its own estimate (missed by 7 ps, within
the estimate's spread), so SLVT cells were left out. The cell count by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells
     - area (um2)
   * - ``kkr_quadratic`` (log, sqrt, sin, cos)
     - 16
     - 9,826
     - 1,393.8
   * - ``kkr_hilbert``
     - 4
     - 6,112
     - 915.1
   * - ``kkr_field``
     - 4
     - 3,560
     - 497.4
   * - ``kkr_delay_line``
     - 3
     - 1,652
     - 283.4
   * - ``kkr_sincos`` (folding)
     - 4
     - 1,018
     - 139.6
   * - ``kkr_pass_through``
     - 1
     - 864
     - 180.6
   * - other units and top
     - 
     - 2,929
     - 429.9
   * - total
     - 
     - 25,961
     - 3,839.8

Layout
------

The outline came out at 127.440 x 63.720 um (228 rows) for 50% of the core. After the scan swap,
timing-driven global placement and repair, placed cells fill 56.5% of the core. Repair inserted
581 buffers, removed 445 and resized 2,175 cells. The whole ``make place-tile`` took 13.5 s of wall
time after a 4.8 s synthesis.

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - after repair
   * - WNS at SS (ps)
     - 30.9
     - 63.5
   * - TNS (ps)
     - 0
     - 0
   * - cells (taps aside)
     - 26,544
     - 27,293
   * - SLVT share
     - 0%
     - 0%

Worst paths
-----------

All with 5% OCV and 30 ps uncertainty, ideal clocks and placement parasitics. The 400 worst
endpoints group by unit as follows.

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - from
     - to
   * - 63.5
     - ``u_amplitude_delay`` (last stage)
     - ``g_field[1].u_field`` partial products
   * - 63.5
     - ``g_fir[1].u_hilbert`` pre-subtraction
     - ``g_fir[1].u_hilbert`` compression rows
   * - 64.2
     - ``g_field[2].u_sincos`` segment
     - ``u_cos`` linear term
   * - 65.4
     - ``u_log_sqrt`` exponent
     - ``g_lane[3].u_sqrt`` first product
   * - 73.7
     - ``u_nco_phase``
     - ``u_nco_phase``

The field multiply, the FIR compression and the quadratic evaluators share the worst slack within
10 ps, so no single unit stands out. No RTL change was needed for placement.

Ports
-----

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
   * - ``frm_in`` to the west column
     - 379.5
   * - east column to ``frm_out``
     - 240.3
   * - ``xn_data`` to ``u_window``
     - 211.4
   * - ``xo_data`` out
     - 147.4

Open
----

* Hold was read with ideal clocks only (-6.7 ps). It is repaired after the clock tree, which this
  flow does not build yet.
* The placement picture is ``build/tile/reports/placement.png``.
