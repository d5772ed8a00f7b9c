Release 1.0
===========

Commit ``4431f25``. A clean clone of the repository, with ``build/`` a link to an empty folder,
ran ``make signoff SIGNOFF_FLAGS=--record`` once (95.2 minutes of wall time at 8 threads, exit 0),
then ``make handoff`` (19.0 minutes, exit 2 on the lane's Liberty read-back), then ``signoff run
--release`` on both configurations. The commits after ``4431f25`` change only records,
documentation, the pictures' generator and the IR maps' colour function (which draws the same
pictures). ``runs/signoff.csv`` holds the figures that this ``make signoff`` recorded.

Sign-off
--------

``make signoff`` built the tile from RTL to GDS and its views on sign-off's own extraction, ran
its whole sign-off (run ``tile-15``, 12.6 minutes), built the lane to GDS with the tile merged in
(the same ``12_final.def`` as ``lane-46``) and ran its whole sign-off (run ``lane-47``, 66.0
minutes), then the own checks (``make signoff-checks``, 11 minutes). The tile's ``13_final.def`` is
the one of ``tile-14``. Both sign-off runs ran outside the project's parent folder, so ``lock``
was not applicable there; ``signoff lock`` in the working tree gave ``LOCK PASS`` (0 of 2 locked
files missing or changed).

``tile-15`` (``signoff run signoff/kkr_tile.toml -j 8 --out build/signoff/kkr_tile --record``)::

    PASS  slack        30 of 30 items passed, 102 s
    PASS  ir           2 of 2 items passed, 758 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kkr_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

``lane-47`` (``signoff run -j 8 signoff/kkr_lane.toml --out build/signoff/kkr_lane --record``)::

    PASS  slack        36 of 36 items passed, 1870 s
    PASS  drc          3 of 3 items passed, 2457 s
    PASS  ir           2 of 2 items passed, 3283 s
    PASS  clocks       16 of 16 items passed, 3584 s
    PASS  routing      5 of 5 items passed, 3960 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kkr_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - tile-15
     - lane-47
   * - setup, worst (SS)
     - +37.4 ps
     - +18.7 ps
   * - hold at SS, TT, FF
     - +25.7, +15.0, +5.5 ps
     - +31.4, +20.9, +10.7 ps
   * - shift mode, setup (SS) and hold (FF)
     - +3,224.3, +5.5 ps
     - +347.8, +10.7 ps
   * - clock latency, skew, port skew (SS)
     - 224.9, 14.3, 6.1 ps
     - 565.5, 45.6, 19.4 ps
   * - IR, VDD and VSS
     - 0.288%, 0.337%
     - 1.881% (13.17 mV at ``u_tile2``), 1.468%
   * - power at TT, virus run
     - 26.88 mW
     - 271.76 mW (tiles 215.00 mW)
   * - cells, placed
     - 29,497
     - 45,129 (231,254 over both levels)
   * - coverage, mutants
     - lines 100%, branches 100%, 100%
     - lines 99.6%, branches 98.6%, 100%
   * - DRC, router violations
     - pass, 0
     - pass (330 windows), 0

Own checks of the same ``make signoff``::

    scan shift PASS: 8 chains, bench said PASS                     (tile, 641 to 642 flops)
    scan shift PASS: 9 chains, bench said PASS                     (lane, 5,944 to 5,954 and 171)
    four state PASS: tile, bench said PASS
    four state PASS: lane, bench said PASS
    func   ss     setup       18.7                                 (flat timing, OpenSTA)
    func   ff     hold         5.5
    shift  ss     setup      748.0
    shift  ff     hold        12.7
    flat timing PASS
    tiles at their landings PASS: VDD 1.51 % (at most 2.0), tiles 5.34 mV, cells 10.57 mV
    tiles at their landings PASS: VSS 1.41 % (at most 2.0), tiles 4.98 mV, cells 9.90 mV

``make ir-maps`` redrew ``doc/images/ir_{tile,lane}_{VDD,VSS}.png`` from ``tile-15`` and
``lane-47``.

Release runs
------------

Nothing was open at either level, so ``signoff run --release`` ran on both configurations, in the
same clean clone, after ``make signoff``.

``signoff run -j 8 signoff/kkr_tile.toml --release --out build/signoff/kkr_tile_release``
(10.7 minutes)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kkr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

``signoff run -j 8 signoff/kkr_lane.toml --release --out build/signoff/kkr_lane_release``
(65.6 minutes)::

    PASS  slack        36 of 36 items passed, 2273 s
    PASS  drc          3 of 3 items passed, 2452 s
    PASS  ir           2 of 2 items passed, 2921 s
    PASS  clocks       16 of 16 items passed, 3515 s
    PASS  routing      5 of 5 items passed, 3923 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS kkr_lane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both reports say ``"release": true`` and list nothing as not run. The ``record`` checks compared
every main figure with ``runs/signoff.csv`` as ``make signoff`` had just written it.

Hand-off views
--------------

``make handoff`` (run ``handoff-03``) wrote into ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - view
     - ``kkr_lane``
     - ``kkr_tile``
   * - GDS
     - ``kkr_lane.gds`` (295 MB, the tile and cells merged)
     - ``kkr_tile.gds`` (42 MB)
   * - LEF
     - ``kkr_lane.lef``
     - ``kkr_tile.lef``
   * - Liberty
     - ``kkr_lane_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``kkr_tile_ss.lib``, ``_tt.lib``, ``_ff.lib``
   * - netlist
     - ``kkr_lane.v`` (with the module ``kkr_tile``)
     - ``kkr_tile.v``
   * - SPEF
     - ``kkr_lane_ss.spef``, ``_tt.spef``, ``_ff.spef`` (the layout flow's extraction in
       ``handoff-03``, sign-off's in ``handoff-04``)
     - ``kkr_tile_ss.spef``, ``_tt.spef``, ``_ff.spef`` (sign-off's extraction)
   * - SDC
     - ``kkr_lane.{func,shift}.{ss,tt,ff}.sdc``
     - ``kkr_tile.{func,shift}.{ss,tt,ff}.sdc``

.. list-table::
   :header-rows: 1

   * - read-back
     - tile
     - lane
   * - LEF against GDS (outline, pins, shapes by layer, labels, obstructed metals)
     - PASS
     - PASS
   * - Liberty against the netlist with SPEF, port figures at SS and FF, 5 ps
     - PASS, 2.25 ps at most
     - FAIL, 62 of 68 rows within 5 ps
   * - stand-alone SDC against the project's SDC, port slacks, both modes, three corners, 5 ps
     - PASS
     - PASS

The lane's rows over the tolerance (``build/handoff/liberty_lane.rpt``)::

    corner     ports        figure                 count  netlist_ps       model_ps max_diff_ps  result
    ss         apb_pwdata   hold                      24       94.06          94.63       18.24  MISMATCH
    ss         frm_out      clock to output, max     288      878.55         881.13       35.56  MISMATCH
    ss         frm_out      clock to output, min     288      656.50         670.35       24.44  MISMATCH
    ff         apb_pwdata   hold                      24       53.07          53.26        9.30  MISMATCH
    ff         frm_out      clock to output, max     288      461.94         463.15       14.51  MISMATCH
    ff         frm_out      clock to output, min     288      360.58         367.80       11.72  MISMATCH
    handoff timing FAIL

These are the two groups of ``handoff-01`` and ``handoff-02`` (``runs/handoff-01_views.rst``), at
nearly the same sizes. ``scan_en`` in shift mode, from the whole netlist with the case lifted:
setup 1,895.2 ps and hold 334.3 ps at SS, 909.8 and 209.4 ps at FF.

A trial wrote the lane's models in OpenSTA from the whole netlist, each tile's netlist and SPEF
under its instance, on the views of ``handoff-02``. Its late clock-to-output matched the netlist
within 2.7 ps on every group (``frm_out`` 2.45 ps), but its early clock-to-output came 13 to 46 ps
late and its setup and hold checks 7 to 51 ps pessimistic on every input group; the model was the
same file with the derates set to 1, so that writer leaves them out. A second trial, OpenSTA
with the tile's models as the layout tool's session has them, on the views of ``handoff-03``,
missed the checks by 8 to 55 ps the same way and ``frm_out``'s late edge by 34.3 ps as before.
Neither was kept.

Run handoff-04: the lane's SPEF from sign-off's extraction
---------------------------------------------------------

Commit ``141b16e`` makes ``make handoff`` hand off the lane's SPEF from sign-off's own extraction
of the routed lane (``signoff run signoff/kkr_lane.toml -j 4 --only parasitics --out
build/signoff/kkr_lane_extraction``, 16.7 minutes; its SPEF equals the whole run's ``lane-47``
extraction but for the date line), as the tile's already was. In the same clean clone, pulled to
``141b16e``, ``build/handoff`` was removed and ``make handoff`` ran again (16.5 minutes, exit 2).
Every view was written anew; the results are those of ``handoff-03``: both LEF files match their
GDS, the tile's models match its netlist within 2.25 ps, both stand-alone SDC sets match the
project's SDC, and the lane's models miss on the same rows::

    ss         apb_pwdata   hold                      24       94.47          95.04       18.21  MISMATCH
    ss         frm_out      clock to output, max     288      895.91         898.45       35.48  MISMATCH
    ss         frm_out      clock to output, min     288      674.89         688.51       24.95  MISMATCH
    ff         apb_pwdata   hold                      24       53.28          53.47        9.28  MISMATCH
    ff         frm_out      clock to output, max     288      478.25         479.48       14.56  MISMATCH
    ff         frm_out      clock to output, min     288      376.53         383.60       11.95  MISMATCH
    handoff timing FAIL

On sign-off's extraction the hand-off SDC's ``clk`` mean at the lane's registers is 565.23 ps at
SS (sign-off: 565.5 ps), where ``handoff-03`` on the layout tool's extraction read 539.74 ps;
411.55 ps at TT and 324.19 ps at FF. ``scan_en`` in shift mode: setup 1,787.3 ps and hold
362.1 ps at SS, 853.9 and 229.3 ps at FF. ``doc/integration.rst`` quotes this run.

Not run, failed, or left out
----------------------------

* ``make handoff`` fails on the lane's Liberty read-back above; the release goes ahead with those
  rows as open items in ``README.md`` and ``doc/integration.rst``.
* The TT models are written but not read back. The LEF's implant obstructions are not compared.
  The tile inside the lane's GDS is not compared with the tile's own GDS.
* In ``handoff-03`` the lane's handed-off SPEF was the layout flow's extraction, which leaves out
  cut resistances; ``handoff-04`` hands off sign-off's (below).
* ``handoff-04`` ran on the clean build after a ``git pull`` to ``141b16e``, not from a clean
  checkout of that commit.
* ``lock`` was not applicable in the clean clone's runs (above); ``signoff lock`` passed in the
  working tree.
* What sign-off's notes say it left out: DRC ran on 330 of the lane's 1,650 windows and 36 of the
  tile's 91; LVS traced metal and vias to the cells' pins without device extraction, and the tile
  inside the lane was traced to its pins only; the equivalence checks rest 550 of 26,858 (lane) and
  895 of 15,803 (tile) compare points on 20,000 random cycles and compare with ``scan_en`` at 0;
  the lane's slack is timed with the tile's Liberty, not flat (the own flat check above covers
  that); power leaves out glitches.
* Power at a typical load has not been measured.
