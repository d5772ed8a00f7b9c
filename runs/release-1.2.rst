Release 1.2
===========

Commit ``8a4521d``. A clean clone of ``73ee3cd`` beside the locked limits, with ``build/`` a link
to an empty folder, ran ``make signoff SIGNOFF_FLAGS=--record`` once (98.9 minutes of wall time,
exit 0): the tile from RTL to GDS and its views on sign-off's own extraction, the tile's whole
sign-off (run ``tile-19``), the lane to GDS with the tile merged in, the lane's whole sign-off (run
``lane-53``), then the own checks. ``runs/signoff.csv`` holds the figures that it recorded. The
same clone then ran ``make power-workloads`` (``power-03``) and ``make handoff`` at ``73ee3cd``
(the views written, two comparisons failed), ``make handoff`` again pulled to ``034415d``
(``handoff-08``, exit 0), ``signoff run --release`` on both configurations pulled to ``8a4521d``
(``tile-20``, ``lane-54``), and ``make handoff`` pulled to ``a6d2d4b`` (``handoff-09``, exit 0).
Commit ``034415d`` changes the hand-off's ``apb_pwdata`` allowance and adds its report (below),
``8a4521d`` records the build's figures, pin table and IR maps, and ``a6d2d4b``, after the
release runs had started, the hand-off's script structure; none changes RTL, a constraint or a
flow stage.

The tile's ``13_final.def`` and the lane's ``12_final.def`` of this build equal those of the
working runs ``tile-18`` and ``lane-51`` (md5), and every figure of ``tile-19`` and ``lane-53``
equals theirs but the bench's wall time. The lane's stages now run at four threads whatever
``PNR_THREADS`` says (``73ee3cd``), since ``lane-51`` was built at four and ``make signoff`` runs
at eight.

What changed since 1.1
----------------------

* The power virus (``doc/plan.rst``, "Power virus"; ``runs/power-virus.rst``): samples that
  complement the one before with one bit in 32 flipped, ``BIAS`` frozen at ``0x00B``,
  ``NCO_FREQ`` ``0x055555``, 2,400 vectors without repeats. It draws 5.6% more than the typical
  load in a tile on the release 1.1 layouts, and ``make power-workloads`` checks every workload
  that keeps the tiles busy against it (``scripts/power_bound.py``).
* The lane's grid: a second VDD M7 strap over the middle of each tile (``69e15cd``), which took
  the release 1.1 lane's VDD drop at the new virus from 2.013% (``power-02``) to 1.755%
  (``lane-49``).
* The tile's clock tree and hold repair (``runs/tile-18_clock_hold.rst``): an LVT tree chosen
  from six trial trees, input registers clocked 34 ps early, hold cells of one kind, scan links
  stitched within a clock gate where they can be.
* The top's repeaters (``runs/lane-50_repeaters.rst``): no buffers kept from timed global
  placement, estimates from the extraction rules in every stage, long nets on M4 to M7, the
  smallest buffers barred from design repair, ``fld_data[0:47]`` moved above tile 0, and output
  delays set against sign-off's edge in the flow's sessions.
* The hand-off's ``apb_pwdata`` allowance: 32 ps at SS and 16 ps at FF (was 20 and 11), with
  ``make handoff-joint-inputs`` as its evidence (below).

Each lever's gain
-----------------

Power is sign-off's at TT on the new virus. The top's hold cells count the cells that hold repair
inserted; the clock insertion is at SS, the tile's by sign-off and the top's registers by the own
clock report (``make clock-lane``).

.. list-table::
   :header-rows: 1

   * - step
     - runs
     - lane power
     - hold cells
     - clock insertion
     - placed cells over both levels
   * - baseline: release 1.1 layouts on the new virus
     - ``power-02`` (``tile-15``, ``lane-47``)
     - 290.90 mW: tiles 28.78 mW, top 60.67 mW
     - tile 1,727, top 5,307
     - tile 224.9 ps, top 540.2 ps
     - 8 x 29,497 + 45,129 = 281,105
   * - second middle VDD strap (grid only)
     - ``lane-49``
     - 290.02 mW (top 59.80 mW)
     - top 5,704
     -
     - 8 x 29,497 + 46,217 = 282,193
   * - top's repeaters and output edge, on lane-49's netlist
     - ``lane-50``
     - 286.49 mW (top 56.26 mW), -3.53 mW
     - top 3,690
     -
     - 8 x 29,497 + 40,957 = 276,933, -5,260
   * - tile's tree and hold repair
     - ``tile-18``
     - tiles 27.57 mW, -1.21 mW each, -9.68 mW over eight
     - tile 464
     - tile 163.1 ps
     - -1,262 a tile, -10,096 over eight
   * - the new tile under the top's flow
     - ``lane-51``, released as ``lane-53``
     - 274.98 mW (top 54.44 mW)
     - top 2,420
     - top 493.3 ps, tiles' registers -0.2 to +21.8 ps from its mean
     - 8 x 28,235 + 39,823 = 265,703
   * - release 1.2 against the baseline
     -
     - -15.92 mW, -5.5%
     - tile -73%, top -54%
     - tile -61.8 ps, top -46.9 ps
     - -15,402, -5.5%

Levers tried and not kept: power recovery by sizing on the routed tile, which changed nothing, and
power-driven placement, which stopped at the tree (``runs/recovery-01_power_levers.rst``); three
designed distributions of the top's clock (``runs/lane-37_clock_trunk.rst``,
``runs/lane-52_designed_clock.rst``).

Targets of the recovery
-----------------------

.. list-table::
   :header-rows: 1

   * - target
     - baseline
     - release 1.2
     - met
   * - lane power at least 10% lower
     - 290.90 mW
     - 274.98 mW, 5.5% lower (``lane-53``)
     - no
   * - tile hold cells at most 863
     - 1,727
     - 464 (``tile-19``)
     - yes
   * - top hold cells at most 2,450
     - 5,307 inserted, 4,901 HB cells
     - 2,420 inserted; 2,884 HB cells, of which 463 are port buffers that hold repair resized
       (``lane-53``)
     - yes by inserted cells, no by HB cells
   * - top's registers at most 400 ps after the clock port at SS, by a designed distribution
     - 540.2 ps, tree builder
     - 493.3 ps, tree builder (own clock report; sign-off's latency 513.6 ps)
     - no
   * - tiles' registers within 25 ps of the top's registers' mean
     -
     - -0.2 to +21.8 ps
     - yes
   * - tile clock insertion at most 170 ps at SS
     - 224.9 ps
     - 163.1 ps (``tile-19``)
     - yes
   * - placed cells over both levels at least 10% fewer
     - 281,105
     - 265,703, 5.5% fewer
     - no

The three missed targets, each after three attempts:

* Power. Attempts: the top's repeaters at their causes with the recovered tile (``lane-50``,
  ``lane-51``: -5.5%), power recovery by sizing on the routed tile (nothing to size: 20,520 of
  the tile's 29,497 cells were already x1), and power-driven placement (the tree stage could not
  meet its limits). What limits it: with every data pin held still and only the clock running,
  sign-off's own power scripts on the activity files of ``lane-51`` and ``tile-18`` (the same
  layouts and power as ``lane-53`` and ``tile-19``) give 94.6 mW of the 274.98 mW (the clock
  network 38.0 mW, the flops' clock pins 51.1 mW, the pass-through flops 5.4 mW), fixed by the
  47,781 flops (8 x 5,134 + 6,709) and the clock rate. The other 180.4 mW follows the virus's
  data, most of it the datapath (109.2 mW) and the flops' data (30.2 mW). The flops are
  RVT ``SDFHx1`` already, and leakage is 0.01 mW at TT. Reaching 261.8 mW needs fewer flops or
  less logic per sample, which is an RTL change not made in this release. These sessions (the
  power scripts of sign-off's runs with the activity below the clock rate set to 0) were run
  by hand and are not part of ``make``.
* Placed cells. Attempts: the top's repeaters (46,217 to 39,823 top cells), the tile's tree and
  hold repair (29,497 to 28,235), and sizing (no cell removed). What limits it: the logic cells
  of the synthesized netlists are 231,282 (sign-off's ``all_levels_cells``), so 265,703 placed
  is 34,421 cells of tree, repeaters, hold and port buffers; a 10% cut to 252,995 would leave
  21,713 for all of them, while the top alone places 11,934 repeaters across its 1,100 um row.
* The top's clock at 400 ps. Attempts: the trunk of ``lane-37`` (did not route), and the two
  designed distributions of ``lane-52`` (the first did not route; the second routed and passed
  slack and clocks at 530.8 ps with 4,412 HB cells). What limits it: the far tiles' pins stand
  467 um from the port, each repeater stage takes 35 to 80 ps at SS, and the tiles' own insertion
  is 180 ps, so the top's registers, balanced to the tiles' registers within 25 ps, cannot come
  near 400 ps from a port at the middle of the south edge.

Power reports before and after
------------------------------

Sign-off's power check at TT on the virus, from ``report.json``::

    power-02  kkr_tile  total: 28.78 mW on the run test=virus,seed=1, mode func, corner TT
              internal 16.636  switching 12.133  leakage 0.009  clock 5.233  sequential 12.192  combinational 11.353
    tile-19   kkr_tile  total: 27.57 mW on the run test=virus,seed=1, mode func, corner TT
              internal 15.741  switching 11.817  leakage 0.010  clock 4.025  sequential 12.170  combinational 11.373
    power-02  kkr_lane  total: 290.9 mW on the run test=virus,seed=1, mode func, corner TT
              internal 24.452  switching 36.199  leakage 0.018  clock 6.749  sequential 15.156  combinational 38.764  tiles 230.228
              note: each kkr_tile counts with the 28.78 mW of its own run
    lane-53   kkr_lane  total: 275 mW on the run test=virus,seed=1, mode func, corner TT
              internal 20.505  switching 33.927  leakage 0.010  clock 5.848  sequential 15.224  combinational 33.370  tiles 220.542
              note: each kkr_tile counts with the 27.57 mW of its own run

Both note that the activity comes from a run without cell delays, so glitch power is left out.
By group (``scripts/power_breakdown.py``, lane-wide, mW):

.. list-table::
   :header-rows: 1

   * - group
     - power-02
     - lane-53
   * - clock network
     - 48.61
     - 38.05
   * - flop internal
     - 81.57
     - 81.32
   * - datapath logic
     - 107.66
     - 109.22
   * - pass-through
     - 14.85
     - 14.69
   * - repeaters and buffers
     - 33.94
     - 29.59
   * - hold cells
     - 4.26
     - 2.12

Sign-off
--------

``tile-19`` (``signoff run signoff/kkr_tile.toml -j 8 --out build/signoff/kkr_tile --record``,
about 11 minutes)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        30 of 30 items passed, 59 s
    PASS  power        3 of 3 items passed, 559 s
    PASS  ir           2 of 2 items passed, 636 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kkr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``lane-53`` (``signoff run -j 8 signoff/kkr_lane.toml --out build/signoff/kkr_lane --record``,
67.3 minutes)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  power        4 of 4 items passed, 1669 s
    PASS  slack        36 of 36 items passed, 2204 s
    PASS  drc          3 of 3 items passed, 2876 s
    PASS  clocks       16 of 16 items passed, 3249 s
    PASS  ir           2 of 2 items passed, 3578 s
    PASS  routing      5 of 5 items passed, 4039 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kkr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs ran beside the locked limits, so ``lock`` applied.

.. list-table::
   :header-rows: 1

   * - figure
     - tile (``tile-19``)
     - lane (``lane-53``)
   * - setup at SS, ``func`` / ``shift``
     - +32.3 / +3,224.4 ps
     - +36.4 / +319.6 ps
   * - hold at SS, TT, FF
     - +6.8, +2.5, +1.1 ps
     - +31.3, +17.0, +10.0 ps
   * - clock latency, skew, ports from the mean
     - 163.1, 52.8, 35.0 ps
     - 513.6, 54.3, 24.4 ps
   * - IR drop VDD, VSS at the virus power
     - 0.334%, 0.317%
     - 1.665%, 1.497%
   * - power at TT, virus
     - 27.57 mW
     - 274.98 mW
   * - placed cells, cell area
     - 28,235, 4,498.4 um2 (58.7% of the core with taps)
     - 39,823, 5,576.0 um2; 231,282 logic cells over both levels
   * - routing, DRC
     - 0 router violations, DRC pass
     - 0 router violations, DRC pass

Own checks
----------

``make signoff-checks`` in the same ``make signoff``:

* ``make scan-tile scan-lane``: PASS, the tile's 8 chains of 641 and 642 (chains 0 and 4 invert),
  the lane's 8 chains of 5,944 to 5,954 on ``clk`` and chain 8 of 171 on ``pclk``.
* ``make four-state-tile four-state-lane``: PASS.
* ``make flat-timing`` (OpenSTA on sign-off's netlists and SPEF, coupling grounded)::

    mode   corner check   worst_ps     tns_ps  crossing_ps  worst crossing path
    func   ss     setup       32.3        0.0         36.8  frm_in[279] to u_tile0/u_pass_through.frm_stage_west[279]$_DFF_P_/D
    func   ff     hold         5.3        0.0         11.8  frm_in[259] to u_tile0/u_pass_through.frm_stage_west[259]$_DFF_P_/D
    shift  ss     setup      740.4        0.0       9096.0  frm_in[279] to u_tile0/u_pass_through.frm_stage_west[279]$_DFF_P_/D
    shift  ff     hold         9.7        0.0         11.9  frm_in[259] to u_tile0/u_pass_through.frm_stage_west[259]$_DFF_P_/D
    flat timing PASS

* ``make ir-maps``: the maps in ``doc/images`` from ``lane-53`` and ``tile-19``.
* ``make ir-landings``::

    tiles at their landings PASS: VDD 1.40 % (at most 2.0), tiles 5.54 mV, cells 9.77 mV
    tiles at their landings PASS: VSS 1.35 % (at most 2.0), tiles 5.25 mV, cells 9.47 mV

Hand-off
--------

``make handoff`` (4 threads a session, 2 jobs) in the clone at ``73ee3cd``, beside the lane's
sign-off, wrote every view in 24.7 minutes and exited 2 on two comparisons:

* the scan description, which compares with the scan shift simulation, ran before ``make
  signoff`` had run ``make scan-tile scan-lane`` and found no report (``scan description FAIL:
  0 chains``), as ``flow/scan_view.mk`` says it must;
* the lane's ``apb_pwdata`` hold, where the model read 28.89 ps above the netlist at SS and
  14.45 ps at FF, over the bounds of 20 and 11 ps.

The worst bits now pass two ``AO32x1`` gates in series, each with ``A2`` and ``A3`` on one net.
``make handoff-joint-inputs`` (``flow/handoff/joint_inputs.tcl``) times every ``apb_pwdata`` bit
in the lane's model session with the layout tool's joint inputs on and off beside OpenSTA's
figure for the netlist::

    port             opensta_ps   joint_on  joint_off on-opensta off-opensta
    apb_pwdata[4]         15.99      33.46      16.02      17.47       0.03
    apb_pwdata[13]        48.06      76.66      48.06      28.60       0.00
    apb_pwdata[14]        43.17      72.06      43.16      28.89      -0.01
    apb_pwdata[15]        44.56      73.34      44.57      28.78       0.01
    largest difference with joint inputs on 28.89 ps, off 0.04 ps      (SS)
    largest difference with joint inputs on 14.45 ps, off 0.04 ps      (FF)

With joint inputs off the two timers agree within 0.04 ps on all 24 bits, so the whole difference
is the joint inputs, and the bounds in ``flow/handoff/allowances.txt`` are now 32 ps at SS and
16 ps at FF. The report fails when a port is missing from OpenSTA's figures (seen with an empty
file). Pulled to ``034415d``, after ``make signoff``, ``make handoff`` ran every comparison in 14 s,
exit 0 (``handoff-08``)::

    handoff layout PASS                          (tile and lane: LEF against GDS)
    handoff timing PASS                          (tile, func and shift, SS and FF: 2.56 ps at most)
    handoff timing PASS                          (tile at the lane's loads and slews: 2.58 ps at most)
    allowed: func_ff apb_pwdata hold up to 16 ps, as flow/handoff/allowances.txt explains
    allowed: func_ss apb_pwdata hold up to 32 ps, as flow/handoff/allowances.txt explains
    allowed: shift_ff apb_pwdata hold up to 16 ps, as flow/handoff/allowances.txt explains
    allowed: shift_ss apb_pwdata hold up to 32 ps, as flow/handoff/allowances.txt explains
    handoff timing PASS                          (lane, func and shift, SS and FF: 4.39 ps at most besides)
    handoff sdc PASS                             (tile and lane, both modes, three corners: 0.01 ps)
    tile scan_en in shift mode at ss: setup 819.7 ps, hold 113.3 ps
    tile scan_en in shift mode at ff: setup 391.1 ps, hold 76.2 ps
    lane scan_en in shift mode at ss: setup 1584.0 ps, hold 367.6 ps
    lane scan_en in shift mode at ff: setup 765.6 ps, hold 220.7 ps
    scan description PASS: 17 chains

(the notes in parentheses are added here). The largest differences: the tile's ``bsum_valid``
earliest clock-to-output at SS (2.56 ps; 2.58 ps at the lane's smallest loads), and the lane's
``apb_pwdata`` setup at SS (4.39 ps). ``make handoff-pins`` wrote ``doc/integration_pins.rst``
again, with ``fld_data[0:47]`` above tile 0.

Commit ``a6d2d4b`` moved the layout tool's session, which the models and the joint-inputs report
share, into ``flow/handoff/layout_session.tcl``. Pulled to it, beside the lane's release run,
``make -j2 handoff PNR_THREADS=4 CHECK_THREADS=3`` wrote the seven models that depend on that
session again and ran every comparison in 33 s, exit 0, with the same lines as above
(``handoff-09``); ``make handoff-pins`` left the pin table unchanged and ``make
handoff-joint-inputs`` gave the same largest differences.

Workloads against the virus
---------------------------

``make -j2 power-workloads POWER_THREADS=3`` in the same clone after ``make signoff`` (run
``power-03``, 28.3 minutes, exit 0) ran sign-off's power check with each workload that keeps the
tiles busy, tile then lane, and ``scripts/power_bound.py`` against ``tile-19``'s and
``lane-53``'s virus power::

    kkr_tile: 27.568 mW (virus)
    kkr_tile_typical: 25.921 mW, 6.0% below the virus
    kkr_tile_extremes: 25.626 mW, 7.0% below the virus
    kkr_tile_loop_k0: 25.147 mW, 8.8% below the virus
    kkr_tile_loop_k7: 25.404 mW, 7.8% below the virus
    power bound PASS
    kkr_lane: 274.984 mW (virus)
    kkr_lane_typical: 257.863 mW, 6.2% below the virus
    kkr_lane_extremes: 256.905 mW, 6.6% below the virus
    kkr_lane_loop_k0: 247.217 mW, 10.1% below the virus
    kkr_lane_loop_k7: 251.655 mW, 8.5% below the virus
    power bound PASS

``make power-typical`` is the first of these. For four lanes the virus draws 1,100 mW and the
typical load 1,031 mW. The runs not measured, and why, are listed in ``doc/plan.rst``
("Workloads against the virus").

Release runs
------------

Nothing was open at either level. The same clone, pulled to ``8a4521d`` (the recorded
``runs/signoff.csv``), beside the locked limits and with ``build/`` the release build, ran
``signoff run --release`` on both configurations, one after the other.

``signoff run -j 8 signoff/kkr_tile.toml --release --out build/signoff/kkr_tile_release`` (run
``tile-20``, 11.2 minutes, beside ``power-03``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        30 of 30 items passed, 75 s
    PASS  power        3 of 3 items passed, 583 s
    PASS  ir           2 of 2 items passed, 665 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kkr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``signoff run -j 8 signoff/kkr_lane.toml --release --out build/signoff/kkr_lane_release`` (run
``lane-54``, 72.5 minutes, beside ``power-03`` and ``handoff-09``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  power        4 of 4 items passed, 1904 s
            note: each kkr_tile counts with the 27.57 mW of its own run
    PASS  slack        36 of 36 items passed, 2254 s
    PASS  drc          3 of 3 items passed, 2772 s
    PASS  ir           2 of 2 items passed, 3260 s
    PASS  clocks       16 of 16 items passed, 3794 s
    PASS  routing      5 of 5 items passed, 4338 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS kkr_lane: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports say ``"release": true`` and list nothing as not run. Their figures are those of
``tile-19`` and ``lane-53``, and the ``record`` checks compared every main figure with
``runs/signoff.csv`` as ``make signoff`` had just written it.

Release 1.1's commit
--------------------

In a clone of ``0fd5a90`` with ``build/`` an empty folder, ``make -n signoff
SIGNOFF_FLAGS=--record`` (exit 0) and ``signoff validate`` on both configurations (valid) passed.
It was not built again.

Joint inputs and hold
---------------------

As for release 1.1, the layout tool timed both levels at FF on sign-off's SPEF of this build,
with joint inputs on and off, for the worst hold over every endpoint (the tile with its cells,
the lane with the tile's FF model; a session by hand, not part of ``make``)::

    tile, constraints/kkr_tile.func.sdc      joint 1 and 0   -0.16 ps  u_window.xn_q[250]$_DFF_P_/D
    tile, sign-off's effective.sdc           joint 1 and 0   +9.04 ps  u_window.xn_q[250]$_DFF_P_/D
    lane, constraints/kkr_lane.func.sdc      joint 1 and 0   +4.52 ps  u_tile0/frm_in[259]
    lane, sign-off's effective.sdc           joint 1 / 0     +17.85 / +18.01 ps  u_apb_regs.freq[19]$_DFFE_PP_/D

Joint inputs move no level's worst hold by more than 0.16 ps. The sessions do not repeat
sign-off's figures (tile +1.1 ps at the same ``xn_q[250]``, lane +10.0 ps at
``u_decimator.g_output[11].u_halfband.result[7]``): with the project's SDC the layout tool reads
the tile's thinnest input 1.3 ps worse than sign-off, at -0.16 ps, and the lane's worst at a
tile's ``frm_in`` pin, as flat timing does (+5.3 ps). ``effective.sdc`` is the SDC that sign-off
writes back from its session; read into the layout tool it does not keep every reference pin of
the port delays, so its figures are looser.

Not run, failed, or left out
----------------------------

* The targets of lane power, placed cells and the top's 400 ps clock are missed, and the top's HB
  count is over 2,450 (above).
* The tile's inputs meet hold at FF by 1.1 ps in the tile's own sign-off, and the layout tool
  reads -0.16 ps there with the project's SDC; in the lane their drivers arrive 25 ps or more
  later, and flat timing's worst hold at FF is +5.3 ps.
* Power leaves out glitches (sign-off's activity comes from a run without cell delays).
* The TT models are written but not read back. The STIL files have not been read by a test
  generator.
* IR drop at the typical load was not run; the virus bounds its power.
* The clock-only power figures above come from sessions run by hand, not from ``make``.
