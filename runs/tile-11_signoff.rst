Tile run 11: sign-off of the routed tile
========================================

The whole sign-off ran once on the layout of ``tile-10`` (``signoff run signoff/kkr_tile.toml -j 8
--out build/signoff/kkr_tile_full``) and took about 13 minutes. ``[files]`` names the routed DEF,
the GDS and the synthesized netlist, and ``[power.sources]`` the 276 feed points at the lane's M7
landings.

Verdict
-------

``SIGNOFF FAIL``: 21 checks passed, and coverage, gatesim, ir, electrical and record failed, with
bench open.

.. list-table::
   :header-rows: 1

   * - check
     - item
     - figure
   * - electrical
     - ``port_buffers``
     - ``xn_valid`` met logic with no buffer
   * - ir
     - ``drop/VDD``
     - 0.451% (3.16 mV at ``clkbuf_leaf_42_clk``), limit 0.4%
   * - ir
     - ``drop/VSS``
     - 0.417% (2.92 mV at ``u_amplitude_delay.g_stage[9].u_gate.u_icg``)
   * - bench, gatesim, coverage
     - ``test=freeze_resume,seed=11``
     - 31 field outputs one LSB off after the resume, the first ``I b45 Q 271`` against ``Q 270``
       at 2093.7 ns
   * - record
     - ``run``
     - no ``kkr_tile`` row in ``runs/signoff.csv``

Sign-off's own figures agree with the flow's within a picosecond on the clock:

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - flow (``tile-10``)
   * - setup slack, SS
     - 30.5 ps
     - 26.4 ps
   * - hold slack, SS / TT / FF
     - 21.8 / 13.7 / 5.5 ps
     - 21.1 / not read / 5.7 ps
   * - mean clock arrival, SS
     - 231.8 ps
     - 232.7 ps
   * - clock skew
     - 16.4 ps
     - 17.1 ps (SS)
   * - clock-pin slew, TT
     - 39.2 ps
     - 40.2 ps
   * - port skew
     - 7.1 ps
     - 
   * - power, virus workload
     - 26.5 mW
     - 
   * - DRC, LVS, routing, antenna
     - pass, pass, pass, no rules
     - 0 router violations

Port buffer
-----------

``xn_valid`` goes straight to the enable of the window's clock gate, meets hold without help and
so got no hold buffer. The clock tree stage now puts a ``BUFx2`` on every input whose net reaches
anything but a buffer, after hold repair. That took ``xn_valid`` and ``scan_en``. The tile was
built again from the tree on, and ``--only electrical,slack,clocks``
(``build/signoff/kkr_tile_electrical``) passed all three on the new layout, with 30.7 ps of setup
and 6.6 ps of hold slack.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tile-10``
     - with the port buffers
   * - WNS at SS
     - 26.4 ps
     - 26.7 ps
   * - worst hold, SS / FF
     - 21.1 / 5.7 ps
     - 20.5 / 6.1 ps
   * - router violations
     - 0
     - 0
   * - cells, cell area
     - 29,255, 4,593.9 um2
     - 29,257, 4,594.1 um2
   * - clock skew, SS / TT / FF
     - 17.1 / 12.4 / 11.2 ps
     - 16.9 / 12.4 / 11.4 ps

Open
----

* IR drop is 13% over the tile's share on VDD and 4% on VSS. The grid was sized for 20 mW of
  virus power, and the virus draws 26.5 mW, 5.0 mW of it in the clock. A closer M5 pitch or wider
  straps would need a new grid and a new route.
* ``freeze_resume`` seed 11 fails on the RTL in the lane's bench as well as on the routed netlist,
  so the layout is not the cause. The field after a resume differs from the expected cases by one
  LSB, which points at the hold of the bias on freeze (last changed in ``kkr_config_crossing.sv``
  and ``kkr_lane.sv``) or at the cases that the model wrote.
* The whole sign-off has not run again on the layout with the port buffers. DRC, LVS and IR were
  judged on ``tile-10``.
* ``runs/signoff.csv`` gets its row from a recorded run, which goes with a commit.
