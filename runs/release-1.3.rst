Release 1.3
===========

Release 1.3 is release 1.2 with spare cells at both levels and one functional change,
``STATUS.BIAS_RAIL``, made after the base was signed off, as a metal-only ECO of the top. Its
figures come from one clean build of commit ``c33279e``: a clone of ``f99d8d3`` with ``build/`` a
link to an empty folder built both levels, the base and the patch, and was then pulled to
``c33279e``, which changes only a prerequisite of ``make signoff-lane`` (below). In that build
``make signoff SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS with ``--release`` on the tile
(``tile-26``) and on the patched lane (``lane-63``), and the own checks passed; ``make handoff``
(``handoff-16``), ``make clock-power`` (after ``899de08``, below), ``make power-workloads``
(``power-04``) and ``make flat-timing`` followed on the same build. The base's own release runs are ``tile-24`` and
``lane-61`` (``make signoff-base``, ``runs/release-1.3-base.rst``).

.. list-table::
   :header-rows: 1

   * - step
     - commits
     - runs
     - record
   * - spare cells at both levels, the tile's inputs' hold repaired on the routes, the lane's tree
       chosen from four trials
     - ``c73f0eb``, ``753199f``, records ``1eb2ae9``
     - ``tile-21``, ``lane-55`` (``--record``), ``tile-22`` (``--release``); ``tile-24``,
       ``lane-61`` (``make signoff-base SIGNOFF_FLAGS=--release``, ``a3ab743``)
     - ``runs/release-1.3-base.rst``
   * - ``STATUS.BIAS_RAIL``: specification, RTL, model, bench
     - ``d6b801a``, ``f585a22``
     - the function checks of the lane's sign-off; ``tile-23`` (the tile on the changed RTL)
     - ``runs/rtl-freeze.rst``
   * - the metal-only ECO on the base lane, and its sign-off configuration
     - ``81ef4e2``, ``620647e``, ``3ba5792``, ``67554ba``, ``3a2a899``, ``0bcdbfa``
     - ``lane-56`` to ``lane-58`` (stopped), ``lane-59`` (``--release``: 29 passed, ``levels`` and
       ``record`` failed), ``lane-60`` (``--only exceptions --record``)
     - ``runs/release-1.3-eco.rst``
   * - the hand-off on the patched lane: joint-input allowance for ``apb_paddr``, TT models read
       back
     - ``a3ab743``, ``f99d8d3``
     - ``handoff-13`` (failed), ``handoff-14``, ``handoff-15``
     - ``runs/release-1.3-eco.rst``
   * - the clock-only power as a make target
     - ``6aa17b6``
     - ``make clock-power``
     - this record
   * - the used spares' picture, the base's sign-off as a make target
     - ``9102ce4``, ``a3ab743``
     - ``make eco-picture``, ``make signoff-base``
     - the README
   * - the clean build
     - ``f99d8d3``, then ``c33279e``
     - ``tile-25``, ``lane-62`` (stopped), ``tile-26``, ``lane-63``, ``handoff-16``, ``power-04``
     - this record

The released tile is the base's (``tile-21``'s layout); the released lane is the base lane of
``lane-55`` with the patch of ``0bcdbfa`` (``lane-63``).

The clean build
---------------

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - result
     - wall time
   * - ``make tile-handoff eco-lane gds-lane``: the tile from RTL to GDS and its views, the base
       lane from release 1.2's RTL to GDS, the patch on it and its GDS
     - ``f99d8d3``
     - exit 0; the tile's ``13_final.def``, synthesis and views, the lane's synthesis and
       ``12_final.def``, and the patched lane's ``14_final.def`` and ``14_final.v`` equal the
       working build's (md5); the tile's GDS holds the same shapes (klayout's layout comparison,
       only its time stamps differ)
     - 7.2 min
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - ``f99d8d3``
     - the tile's run ``tile-25`` SIGNOFF PASS; the lane's run ``lane-62`` gave ERROR on
       ``size``, ``equiv`` and ``gatesim``: ``there is no file build/lane_eco/synth/kkr_lane.v``.
       ``make signoff-lane`` did not build the changed RTL's synthesis that
       ``signoff/kkr_lane.toml`` names; the working build had it from ``make lane-patch``. The run
       stopped when the machine restarted.
     - (stopped)
   * - ``make signoff SIGNOFF_FLAGS=--release`` again
     - ``c33279e`` (``signoff-lane`` now depends on that synthesis)
     - exit 0: ``tile-26`` SIGNOFF PASS (28 passed), the changed RTL's synthesis (equal to the
       working build's, md5), ``lane-63`` SIGNOFF PASS (31 passed), and the own checks
     - 86.5 min: tile 9.3, lane 65.2, checks 11.9
   * - ``make handoff``
     - ``c33279e``
     - exit 0 (``handoff-16``)
     - 38.4 min
   * - ``make clock-power``
     - ``c33279e``, then ``899de08``
     - at ``c33279e`` exit 2: ``no file build/lane/views/kkr_tile_tt.lib``, a copy of the tile's
       typical view that only ``make early-lane`` makes; ``899de08`` reads the tile's view where
       its flow writes it (the same file, md5) and depends on it; then exit 0, 94.06 mW
     - 0.9 min
   * - ``make power-workloads``
     - ``c33279e``
     - exit 0, ``power bound PASS`` at both levels (``power-04``)
     - 49.7 min
   * - ``make flat-timing``
     - ``c33279e``
     - exit 0, ``flat timing PASS``: the figures of the run inside ``make signoff`` (below)
     - 4.0 min

Both release runs say ``"release": true`` and list nothing as not run:

.. code-block:: text

    tile-26:
    SIGNOFF PASS kkr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    lane-63:
    PASS  frozen       4 of 4 items passed, 373 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=23574 ... cell_area_um2=5647.2 power_mw=275.83 period_ns=0.941
             setup_slack_ns=0.032803 hold_slack_ns=0.010002 timed_endpoints=40597 exceptions=8
             excepted_endpoints=836 ...
    SIGNOFF PASS kkr_lane: 31 passed; not applicable: antenna, rebuilt, faults

Every figure of ``tile-26`` equals ``tile-21``'s and every figure of ``lane-63`` equals
``lane-59``'s (the working build's run of the same patch) but the run times. The own checks of
``make signoff-checks`` in that build:

.. code-block:: text

    scan shift PASS: 8 chains, bench said PASS                       (tile)
    scan shift PASS: 9 chains, bench said PASS                       (lane, patched netlist)
    four state PASS: tile, bench said PASS
    four state PASS: lane, bench said PASS
    func   ss     setup       32.8   u_tile0/g_field[1].u_field.field_q[0] to u_decimator...pair_q
    func   ff     hold         8.2   frm_in[138] to u_tile0/u_pass_through.frm_stage_west[138]
    shift  ss     setup      534.1   frm_in[199] to u_tile0/u_pass_through.frm_stage_west[199]
    shift  ff     hold         8.4
    flat timing PASS
    tiles at their landings PASS: VDD 1.43 % (at most 2.0)
    tiles at their landings PASS: VSS 1.28 % (at most 2.0)
    spare_reach: PASS                                                (tile, lane)
    func_ss    setup     32.8 ps  hold     94.0 ps  (6 endpoints)
    func_ff    setup    455.7 ps  hold     38.2 ps  (6 endpoints)
    shift_ss   setup    534.1 ps  hold     94.0 ps  (6 endpoints)
    eco paths PASS

The IR maps in ``doc/images`` were drawn again by this build's ``make ir-maps`` from ``tile-26``
and ``lane-63`` (1.673% VDD and 1.507% VSS at the lane, 0.334% and 0.338% at the tile).

Hand-off
--------

``make handoff`` (``handoff-16``) wrote both levels' views into ``build/handoff`` and read each
back at SS, TT and FF in both modes. The layouts, the SDC read back in the project and alone,
and the timing models against the netlists all passed, the tile's models also at the lane's
loads, and the STIL description matched the scan shift simulation of this build on 17 chains (8
of the tile, 9 of the patched lane). The comparisons over 5 ps are the joint-input groups that
``flow/handoff/allowances.txt`` lists with their bounds (``runs/release-1.3-eco.rst``):

.. code-block:: text

    func_ss    apb_paddr    hold      12   41.22   41.22    5.83  allowed
    func_ss    apb_pwdata   hold      24   85.54   86.13   28.74  allowed
    func_tt    apb_pwdata   hold      24   64.36   65.07   19.68  allowed
    func_ff    apb_pwdata   hold      24   52.21   52.45   14.44  allowed
    (shift mode the same)
    handoff layout PASS, handoff sdc PASS, handoff timing PASS, scan description PASS: 17 chains

The figures equal ``handoff-15``'s on the working build.

Other workloads
---------------

``make power-workloads`` (``power-04``) ran sign-off's power check with each workload that keeps
the tiles busy, tile then lane, on the layouts of ``tile-26`` and ``lane-63``, and
``scripts/power_bound.py`` against those runs' virus power:

.. code-block:: text

    kkr_tile: 27.653 mW (virus)
    kkr_tile_typical: 26.015 mW, 5.9% below the virus
    kkr_tile_extremes: 25.706 mW, 7.0% below the virus
    kkr_tile_loop_k0: 25.233 mW, 8.8% below the virus
    kkr_tile_loop_k7: 25.490 mW, 7.8% below the virus
    power bound PASS
    kkr_lane: 275.825 mW (virus)
    kkr_lane_typical: 258.709 mW, 6.2% below the virus
    kkr_lane_extremes: 257.725 mW, 6.6% below the virus
    kkr_lane_loop_k0: 248.052 mW, 10.1% below the virus
    kkr_lane_loop_k7: 252.417 mW, 8.5% below the virus
    power bound PASS

Release 1.2's ``power-03`` gave 6.0% and 6.2% for the typical load at the tile and the lane; the
spare cells and the patch add about 0.1 mW to a tile's typical load and 0.8 mW to the lane's.

Clock-only power
----------------

``make clock-power`` (commit ``899de08``) on ``tile-26`` and the patched lane with ``lane-63``'s
TT extraction, the same figures as on the working build's ``tile-21`` and ``lane-59``:

.. list-table::
   :header-rows: 1

   * - part
     - tile (each)
     - top
     - lane (8 x tile + top)
     - release 1.2 by the same target
   * - clock network
     - 4.03 mW
     - 5.99 mW
     - 38.25 mW
     - 38.17 mW
   * - registers
     - 5.34 mW
     - 7.67 mW
     - 50.42 mW
     - 50.14 mW
   * - pass-through registers
     - 0.67 mW
     - 0
     - 5.34 mW
     - 5.34 mW
   * - total
     - 10.05 mW
     - 13.66 mW
     - 94.06 mW
     - 93.70 mW

That is 34.1% of the lane's 275.83 mW on the virus (``lane-63``).

The data nets are held still at a duty of 0.5, and every clock gate counts as open. The sessions
run by hand for release 1.2 held each net at its value in the virus run and gave 94.6 mW.

CI
--

``.ci/run`` passed on a clean clone of ``c33279e`` with an empty HOME in 10.7 minutes (exit 0),
and on a clean clone of ``1f3d7a7``, which records this release, in 12.2 minutes (7 steps, exit
0). The commit after it adds only this sentence.
