Release 1.3 ECO: STATUS.BIAS_RAIL on the lane's metal layers
=============================================================

The RTL change of release 1.3 (``STATUS.BIAS_RAIL``, ``doc/interface.rst`` and ``doc/plan.rst``;
``runs/rtl-freeze.rst``) goes into the signed-off base (``lane-55``, ``runs/release-1.3-base.rst``)
as a metal-only ECO of the top, with the spare cells that the base carries. The tile is not
touched: the released tile is ``tile-21``. The patch's tables are those of the patch of commits
``3ba5792`` and ``67554ba``; commit ``0bcdbfa`` changes only which spares repeat two nets
(below), and the sign-off figures are the patch of ``0bcdbfa``'s.

The patch
---------

``make lane-patch`` synthesizes the changed RTL (``build/lane_eco/synth``) and runs
``scripts/eco/functional_patch.py`` on it and on the base's final netlist, with the spare list
that ``make spares-lane`` writes from the base's DEF:

* Both netlists are simulated on 16,384 random patterns, with the registers, inputs and tile
  outputs shared by name. A register is changed when it is new or its next state differs.
* Each changed register's cone in the new netlist is walked back to nets whose function, or its
  complement, a base net already has (a port's buffered net before the port's own). Those cut
  points are checked again on 65,536 other patterns.
* The rest is mapped by ABC onto the spare kinds alone, and each gate goes on a spare of its kind
  or on a stand-in: another kind with inputs tied (a 0 stays on the cluster's tie, a 1 comes from
  the cluster's spare ``TIEHIx1``), nearest first. Gates in front of ``clk`` registers keep those
  places; the ``pclk`` gates are moved between spares while the wire gets shorter.
* A patch net whose far loads lie over 100 um from its driver in all gets a spare buffer (or a
  stand-in for one) next to the driver.

Random patterns only find the patch. The proof is sign-off's ``equiv`` and ``rtl`` on the patched
netlist.

.. list-table::
   :header-rows: 1

   * - item
     - patch in ``flow/lane/patch`` (generated, committed with its generator)
   * - changed registers
     - 5 new (``rail_new``, ``readback_rail`` on ``clk``; ``rail_confirm``, ``hold_rail_ack``,
       ``bias_rail`` on ``pclk``), and ``u_apb_regs.prdata[1]``, which now reads ``bias_rail``
   * - cut points in the base
     - 34 nets, one of them in both polarities
   * - gates as mapped
     - 36: 10 ``NOR2``, 7 ``NAND2``, 7 ``INV``, 5 ``AO21``, 2 ``AO22``, 2 ``AOI21`` and one each of
       ``OA21``, ``OAI21``, ``OAI22``
   * - spares used
     - 50 of 508, all in the south band: the 5 flops in ``s06``, 36 gates (12 on stand-ins),
       5 repeaters and 4 ``TIEHIx1``; 22 in ``s06``, 15 in ``s07``, 7 in ``s05`` and 6 in ``s08``
   * - pin moves
     - ``patch_connections.tcl``: each used spare's inputs taken off its tie, the new nets, and
       ``prdata[1]``'s D moved to the patch

The layout stages
-----------------

``flow/lane/patch.tcl`` reads the base's ``12_final.odb``, sources the pin moves, destroys the
wires of the 89 nets whose pins moved, routes them globally and in detail on the base, and times
the result on the layout tool's extraction. No cell is added, moved or resized, and the fill and
the power grid stay. ``final.tcl`` writes the DEF, netlist and SPEF in ``build/lane_eco``, and the
GDS follows. Both stages take about a minute.

.. code-block:: text

    patch:  nets_rerouted 89  wns_ps 20.9  hold_ss_ps 37.5  hold_ff_ps 12.4  limit_violations 0
            drc 0  wiring_faults 0
    final:  wns_ps 20.9  hold_ss_ps 37.5  hold_ff_ps 12.4  cells 40279  cell_area_um2 5647.2

With the repeaters of ``0bcdbfa`` the layout tool reads ``wns_ps 20.6``, the rest unchanged (the
clean build of ``runs/release-1.3.rst``).

The router also jogged nets that the patch does not touch around new wires: ``net81721`` and
``scan_out[4]`` with the patch of ``67554ba``, ``net81721`` alone with that of ``0bcdbfa``. A route with every other net set ``dont_touch`` moved them too. Holding them
exactly would need the patch routed in a session where every other net is special, which was not
done.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - the first generator: each gate on the nearest spare of its own kind
     - 36 gates in ``s05`` to ``s08`` and ``n05``, up to 185 um from their pins. ``frozen``,
       ``equiv``, ``rtl`` and ``structure`` passed, and ``crossings`` with the two spare flops
       listed, but ``electrical`` failed in the whole run (``lane-56``): 25 pins over the 320 ps slew limit at SS
       (0.55 ns at worst), and ``apb_paddr[4]``, ``apb_psel``, ``apb_pwdata[1]`` and ``apb_pwrite``
       met spare gates with no port buffer between (the hand-off's models of those ports then
       differed from the netlist by up to 12 ps). The run was stopped before the routing check ended.
   * - buffered port nets, stand-ins, no north band
     - 10, then 5 pins over the limit in the layout tool, on nets between ``s05`` and ``s08``
   * - wire refinement of the ``pclk`` gates, scarce kinds chosen first
     - 2 to 5 pins over
   * - repeaters on the patch's long nets
     - no pin over. With the patch's nets held to M4-M7 the router jogged 31 neighbouring nets,
       so they route on every layer again (2 jogged).

Scan, reset and hand-off
------------------------

The scan chains keep the five spare flops that the patch uses: ``make scan-lane`` on the patched
netlist traced 9 chains (5,974 to 5,984 flops on ``clk``, 179 on ``pclk``) and shifted every one,
and ``make four-state-lane`` found no unknown control output after reset. ``make handoff``
rewrote the lane's views from the patched lane (run ``handoff-13``, commit ``0bcdbfa``): the
layout read-backs, the SDC read-backs and the tile's models passed, and the STIL description
matched the scan shift simulation on 17 chains. The lane's models failed one comparison:

.. code-block:: text

    func_ss    apb_paddr    hold       12       41.22          41.22        5.83  MISMATCH
    shift_ss   apb_paddr    hold       12       41.22          41.22        5.83  MISMATCH

On the patch of ``67554ba`` (``handoff-12``) ``apb_psel`` setup differed by 5.91 ps as well, and
with the first patch, which joined the ports before their buffers, the same comparison differed by
up to 12 ps (``handoff-10``); ``handoff-11`` stopped when the disk filled.

The cause is the layout tool's joint inputs, which write the models. ``make
handoff-joint-inputs`` now times the address bits as well as the write data, with joint inputs on
and off in the model session, beside OpenSTA's figure for the netlist (``handoff-14``, commit
``a3ab743``):

.. code-block:: text

    port             opensta_ps   joint_on  joint_off on-opensta off-opensta
    apb_paddr[4]          -8.06      -2.23      -8.23       5.83      -0.17
    apb_pwdata: largest difference with joint inputs on 28.74 ps, off 0.10 ps;
    apb_paddr: largest difference with joint inputs on 5.83 ps, off 0.17 ps          (SS)

The shortest path of ``apb_paddr[4]`` reaches ``u_apb_regs.pslverr`` through ``_09197_``, an
``AO221x1`` whose ``A1`` carries the bit from its input buffer (``net73031``) and ``B1`` its
inverse (``_07215_``, one ``INVx4`` later). The layout tool times the two as switching together,
which makes the gate 5.7 ps slower at SS (53.2 against 58.9 ps); OpenSTA times each input alone.
The patch takes ``_07215_`` as one of its cut points, and its added load moved that path. The two
inputs always switch together, so the model's higher hold time is the physical one.
``flow/handoff/allowances.txt`` lists ``apb_paddr`` hold at SS with a bound of 6.5 ps, 10% above
the difference, and ``make handoff`` passed (``handoff-14``).

The TT models are now read back as well (``HANDOFF_COMPARED_CORNERS``, commit ``f99d8d3``). Every
TT comparison of both levels was within 5 ps but ``apb_pwdata`` hold, 19.68 ps higher in the model
(0.04 ps with joint inputs off), whose TT bound is 22 ps; ``apb_paddr`` differs by 3.51 ps at TT.
``make handoff`` passed at SS, TT and FF (``handoff-15``, and ``handoff-16`` in the clean build,
``runs/release-1.3.rst``).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - patch
     - result
   * - ``lane-56``, ``--record``
     - ``81ef4e2``
     - electrical failed (25 pins over the slew limit, 4 ports without a buffer); every other
       check that ended passed
   * - ``lane-57``, ``--release``
     - ``3ba5792``
     - lvs failed on a GDS made before the last patch (``67554ba`` mends the rule); stopped
   * - ``lane-58``, ``--release``
     - ``67554ba``
     - a first start stopped when the disk filled; the second passed lock, frozen, equiv, rtl,
       structure, bench, coverage, mutants, gatesim, placement, lvs, parasitics, slack and corners,
       and failed electrical on two pins, 363 ps against 320 at SS (``spare_s05_AO22x1_0/A1``,
       ``spare_s07_AO21x1_0/A2``, one net that an ``XNOR2x1`` stand-in repeated into two branches
       of 85 um); stopped
   * - ``--only electrical``
     - ``0bcdbfa``
     - PASS, 13 of 13: repeaters are now a spare ``BUFx2`` or an ``OA21x2`` stand-in
   * - ``lane-59``, ``--release``
     - ``0bcdbfa``
     - 29 passed; ``levels`` and ``record`` failed (below); 66.2 minutes at ``-j 10``
   * - ``lane-63``, ``--release``, clean build
     - ``0bcdbfa``
     - SIGNOFF PASS, 31 passed, 65.2 minutes at ``-j 8`` (``runs/release-1.3.rst``)

``lane-59`` passed every check of the design: lock, frozen, equiv, rtl, structure, crossings,
bench, coverage, mutants, gatesim, size, placement, macros, grid, routing, power, ir, drc, lvs,
parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions and goals. Two
checks of the records failed:

.. code-block:: text

    FAIL  levels       fail kkr_tile: build/signoff/kkr_tile/report.json says PASS, but changed since:
                       rtl/kkr_apb_regs.sv, rtl/kkr_bias_loop.sv, rtl/kkr_config_crossing.sv, rtl/kkr_lane.sv
    FAIL  record       fail excepted_endpoints: 836, recorded as 824 (within 0.02)
    SIGNOFF FAIL kkr_lane (not signed off): 29 passed; failed: levels, record

The tile's bench runs inside the lane's, so the tile's whole run has to be made again on the
changed RTL, and the patched lane's figures have to be recorded with ``--record`` before its
release run. Which twelve endpoints are new under the exceptions was not read.

``tile-23`` then ran the tile on the changed RTL, and ``lane-60`` (``--only exceptions --record``)
wrote the patched lane's 836 excepted endpoints to ``runs/signoff.csv``. In the clean build of
``runs/release-1.3.rst`` the tile's release run ``tile-26`` and the patched lane's ``lane-63``
both gave SIGNOFF PASS, ``levels`` and ``record`` included, with every figure of ``lane-59`` below.

.. list-table::
   :header-rows: 1

   * - figure
     - base, ``lane-55``
     - patched, ``lane-59``
   * - setup at SS (shift mode)
     - +44.2 ps (+351.0 ps)
     - +32.8 ps (+350.2 ps)
   * - hold at SS, TT, FF
     - +37.7, +23.7, +9.9 ps
     - +37.7, +23.7, +10.0 ps
   * - clock skew, latency, port skew at SS
     - 37.1, 494.0, 19.5 ps
     - 37.1, 494.0, 19.5 ps
   * - IR drop VDD, VSS
     - 1.673%, 1.507%
     - 1.673%, 1.507%
   * - power at TT on the virus (the top's own cells)
     - 275.82 mW (54.60 mW)
     - 275.83 mW (54.60 mW)
   * - cells, cell area, synthesized cells
     - 40,279, 5,647.2 um2, 23,543
     - 40,279, 5,647.2 um2, 23,574
   * - ``[frozen]``
     -
     - cells added 4, removed 0, resized 0, moved 0; nets rerouted 90

The four cells counted as added are the spare ``TIEHIx1`` cells of ``s05`` to ``s08``. They stood
in the base with their outputs open, so sign-off's netlist left them out, and they now drive the
stand-ins' tied inputs; ``base_layers`` finds every cell in its place. The 90 rerouted nets are the
89 that the patch touches and ``net81721``.

On ``lane-59``'s extraction ``make eco-paths`` gave, for the six registers that the patch feeds
and every path through it:

.. code-block:: text

    func_ss    setup     32.8 ps  hold     94.0 ps  (6 endpoints)
    func_tt    setup    307.7 ps  hold     59.0 ps  (6 endpoints)
    func_ff    setup    455.7 ps  hold     38.2 ps  (6 endpoints)
    shift_ss   setup    534.1 ps  hold     94.0 ps  (6 endpoints)
    shift_tt   setup    671.8 ps  hold     59.0 ps  (6 endpoints)
    shift_ff   setup    751.5 ps  hold     38.2 ps  (6 endpoints)
    eco paths PASS

and ``make flat-timing`` on it and ``tile-21``: function mode +32.8 ps setup at SS and +8.2 ps
hold at FF, shift mode +534.1 and +8.4 ps (PASS). The patch of ``lane-58`` gave +33.4 and
+38.3 ps through the patch.

With the patch of ``0bcdbfa`` the router changed 90 nets of the base: the 89 that the patch
touches and ``net81721``, jogged around a new wire (DEF compared by hand).
