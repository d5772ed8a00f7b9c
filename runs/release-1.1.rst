Release 1.1
===========

Commit ``0fd5a90``. Release 1.1 changes no RTL, constraint, flow stage or target, and keeps the
layouts of release 1.0 (``runs/release-1.0.rst``): the tile's ``13_final.def`` of ``tile-14`` and the
lane's ``12_final.def`` of ``lane-46``, built from RTL to GDS by one ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of ``4431f25`` and signed off there as ``tile-15`` and
``lane-47``. No ``make signoff`` was run again. All runs below read that build.

What changed since 1.0
----------------------

* The read-back of the models. OpenSTA drops the coupling capacitors at a block's port nodes when
  it reads the block's SPEF under an instance, 3.4 of the 5.0 fF on a tile's ``frm_out`` pin, so
  the netlist side of the lane's read-back was early on every ``frm_out`` bit. The netlist
  sessions of the hand-off and of the flat timing check now read SPEF with its coupling grounded
  (``scripts/spef_ground.py``), and ``frm_out`` agrees with the lane's model within 3.42 ps (was
  35.5 ps late and 25.0 ps early). The models themselves are unchanged
  (``runs/handoff-05_models.rst``).
* Shift-mode models of both levels at SS and FF, with ``scan_en`` free, read back like the
  functional ones.
* The tile's models compared with its netlist at the largest and smallest load and input slew of
  each port in the lane, at SS and FF.
* ``apb_pwdata`` hold: the layout tool times the two inputs of an ``AO332`` that carry one signal
  as switching together, and OpenSTA does not. The difference (18.2 ps at SS) is listed in
  ``flow/handoff/allowances.txt`` with a bound, on the safe side only.
* A STIL scan description of both levels (``scripts/scan_description.py``), checked against the
  scan shift simulation.
* A typical workload in the specification and the bench (``test=typical``, run in CI by
  ``tests/run_typical.sh``), and its power by sign-off's power check (``make power-typical``). The
  power workload of each configuration moved to ``signoff/NAME.virus.toml`` (the default) and
  ``signoff/NAME.typical.toml``; the lane's virus file names the tile's sign-off report.

Own checks
----------

``make flat-timing`` in the release build at ``0fd5a90`` (185 s), on sign-off's netlists and SPEF
of ``lane-47`` and ``tile-15`` with their coupling grounded::

    func   ss     setup       18.7        0.0         33.6  frm_in[232] to u_tile0/u_pass_through.frm_stage_west[232]$_DFF_P_/D
    func   ff     hold         5.5        0.0         16.9  frm_in[286] to u_tile0/u_pass_through.frm_stage_west[286]$_DFF_P_/D
    shift  ss     setup      748.0        0.0       9092.3  frm_in[232] to u_tile0/u_pass_through.frm_stage_west[232]$_DFF_P_/D
    shift  ff     hold        12.7        0.0         17.7  frm_in[286] to u_tile0/u_pass_through.frm_stage_west[286]$_DFF_P_/D
    flat timing PASS

The worst paths start at the lane's own ports, so the figures are those of release 1.0. On the
tile-to-tile hops the grounded SPEF moves the arrival later: the hold slack into
``u_tile1/u_pass_through.frm_stage_west[45]`` at SS is 269.2 ps against 240.4 ps before.

Hand-off
--------

In the release build's own clone, pulled to ``9a6f50e``, ``make handoff`` (4 threads a session,
3 jobs) wrote the new views and read every view back in 7.3 minutes, exit 0 (run ``handoff-06``).
Pulled to ``0fd5a90``, it wrote the STIL views again and ran every comparison in 14 s, exit 0
(run ``handoff-07``), with the same results::

    handoff layout PASS                          (tile and lane: LEF against GDS)
    handoff timing PASS                          (tile, func and shift, SS and FF: 2.25 ps at most)
    handoff timing PASS                          (tile at the lane's loads and slews: 2.40 ps at most)
    allowed: func_ss apb_pwdata hold up to 20 ps, as flow/handoff/allowances.txt explains
    allowed: func_ff apb_pwdata hold up to 11 ps, as flow/handoff/allowances.txt explains
    allowed: shift_ss apb_pwdata hold up to 20 ps, as flow/handoff/allowances.txt explains
    allowed: shift_ff apb_pwdata hold up to 11 ps, as flow/handoff/allowances.txt explains
    handoff timing PASS                          (lane, func and shift, SS and FF: 3.42 ps at most besides)
    handoff sdc PASS                             (tile and lane, both modes, three corners: 0.01 ps)
    tile scan_en in shift mode at ss: setup 805.6 ps, hold 195.5 ps
    tile scan_en in shift mode at ff: setup 389.0 ps, hold 115.1 ps
    lane scan_en in shift mode at ss: setup 1787.3 ps, hold 362.1 ps
    lane scan_en in shift mode at ff: setup 853.9 ps, hold 229.3 ps
    scan description PASS: 17 chains

(the notes in parentheses are added here). The lane's ``apb_pwdata`` rows read 18.21 ps at SS and
9.28 ps at FF in both modes. The chains of the STIL files: tile 8 chains of 641 to 642 cells on
``clk`` (chains 0 and 4 invert at their output), lane 8 chains of 5,944 to 5,954 cells on ``clk``
and chain 8 of 171 cells on ``pclk`` (inverting), each equal in length and clock to the scan shift
simulation of the release build.

Release runs
------------

Nothing was open at either level. A clean clone of ``0fd5a90`` beside the locked limits, with
``build/`` a link to the release build, ran ``signoff run --release`` on both configurations, one
after the other, so that ``lock`` applied as well.

``signoff run -j 8 signoff/kkr_tile.toml --release --out build/signoff/kkr_tile_release`` (run
``tile-16``, 10.8 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  power        3 of 3 items passed, 511 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kkr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``signoff run -j 8 signoff/kkr_lane.toml --release --out build/signoff/kkr_lane_release`` (run
``lane-48``, 72.0 minutes, beside the power runs and a CI run)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 1838 s
    PASS  power        4 of 4 items passed, 2194 s
            note: each kkr_tile counts with the 26.88 mW of its own run
    PASS  drc          3 of 3 items passed, 2706 s
    PASS  clocks       16 of 16 items passed, 2889 s
    PASS  ir           2 of 2 items passed, 4065 s
    PASS  routing      5 of 5 items passed, 4303 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS kkr_lane: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports say ``"release": true`` and list nothing as not run. Their figures are those of
``tile-15`` and ``lane-47``: tile setup +37.4 ps, hold +25.7/+15.0/+5.5 ps at SS/TT/FF, 26.88 mW;
lane setup +18.7 ps, hold +31.4/+20.9/+10.7 ps, shift setup +347.8 ps, clock latency 565.5 ps and
skew 45.6 ps, ports within 19.4 ps of the mean, IR 1.88% on VDD, 271.8 mW, 45,129 cells (231,254
over both levels). The ``record`` checks compared every main figure with ``runs/signoff.csv``,
which release 1.0 recorded.

Typical-load power
------------------

``make power-typical`` in the same clone after ``tile-16`` (run ``typical-02``, 12.6 minutes, exit 0)
ran sign-off's power check with ``-D workload=typical`` on the tile (with lvs, so that its report
lists the tile's GDS) and then on the lane::

    PASS  power        3 of 3 items passed, 380 s
    figures: power_mw=27.161
    SIGNOFF PARTIAL kkr_tile-typical (not signed off): 2 passed; ...

    PASS  power        4 of 4 items passed, 370 s
            note: each kkr_tile counts with the 27.16 mW of its own run
    figures: power_mw=273.39
    SIGNOFF PARTIAL kkr_lane-typical (not signed off): 1 passed; ...

.. list-table:: Power at TT
   :header-rows: 1

   * - level
     - virus (``tile-16``, ``lane-48``)
     - typical (``typical-02``)
   * - tile
     - 26.875 mW
     - 27.161 mW
   * - lane, eight tiles and the top's own cells
     - 271.76 mW
     - 273.39 mW
   * - four lanes
     - 1,087 mW
     - 1,094 mW

The figures equal those of ``typical-01`` in the working build (``runs/power-typical.rst``), which
also breaks them down. The typical load draws 1.1% more than the virus in a tile and 0.6% more in
the lane.

CI
--

``.ci/run`` on a clean clone of ``0fd5a90`` with an empty ``HOME`` passed in 677 s (7 steps, the
typical bench run among them, 55 s).

Joint inputs and hold
---------------------

The ``apb_pwdata`` difference raised the question whether sign-off's hold figures, from a timer
that times each input of a gate alone, are optimistic elsewhere. 1,301 cells of the tile's final
netlist and 528 of the top's have two inputs on one net (most of them ``AO32``, ``AO332`` and
``OA331``). The layout tool timed both release layouts at FF with sign-off's SPEF and the
project's ``func`` SDC, with joint inputs on and off, and gave the same worst hold both ways::

    tile  joint 1 and 0   u_log_sqrt.g_lane[1].u_sqrt.linear_q1[0]$_DFF_P_/SI          5.55 (MET)
    lane  joint 1 and 0   u_decimator.g_history[6].g_tile.g_lane[1].g_kept.value[2]$_DFF_P_/SI   10.74 (MET)

(sign-off: +5.5 ps and +10.7 ps). No path through such a gate is worse than the worst hold.
These sessions were run by hand and are not part of ``make``.

Not run, failed, or left out
----------------------------

* No ``make signoff``: the layouts, constraints and flows are those of release 1.0, and the whole
  sign-off of each level ran again as the release runs above.
* The TT models are written but not read back. The STIL files have not been read by a test
  generator. The ``apb_pwdata`` hold difference is listed, not matched.
* IR drop at the typical load was not run; the typical load draws more than the virus in a tile.
