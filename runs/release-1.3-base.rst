Release 1.3 base: spare cells at both levels
============================================

Commit ``753199f``, on release 1.2's RTL. Both levels were laid out again with spare cells
(``doc/floorplan_tile.rst`` and ``doc/floorplan_lane.rst``, "Spare cells"), the tile with its
inputs' hold repaired on the routes, and the lane with its tree chosen from four trials. This
layout is the base that the metal-only ECO of release 1.3 starts from. Both were signed off with
``signoff run --record`` on the working build, ``-j 4`` for the tile and ``-j 8`` for the lane:
``tile-21`` in 20.9 minutes and ``lane-55`` in 70.0 minutes, both SIGNOFF PASS, with the lane's
``levels`` check taking tile-21. ``runs/signoff.csv`` holds their figures. The own checks
``make scan-tile scan-lane four-state-tile four-state-lane spares-tile spares-lane`` passed on the
same netlists and DEFs.

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - cells
     - kinds
     - reach (``scripts/spare_reach.py`` on the final DEF)
   * - tile
     - 12, a grid of 4 x 3
     - 252 (0.9% of 28,406), of which 24 ``SDFHx1`` on ``clk`` and 12 holding ties
     - two each of ``INVx2``, ``NAND2x1``, ``NOR2x1``; one each of ``BUFx2``, ``AOI21x1``,
       ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``AO21x1``, ``OA21x2``, ``AO22x1``, ``XOR2x1``,
       ``XNOR2x1``, ``TIEHIx1``, ``TIELOx1``; two ``SDFHx1``; a holding ``TIELOx1``
     - 21.0 um of 25 at the worst point of the core
   * - lane
     - 13 in the south band, 11 in the north band
     - 508 (1.3% of 40,279), of which 36 ``SDFHx1`` on ``clk``, 16 on ``pclk`` and 24 holding ties
     - as the tile's; ``s06`` four flops of each clock, ``s05`` and ``s07`` two of each,
       ``n00``, ``n09`` and ``n10`` none
     - 56.2 um (south) and 56.3 um (north) of 60 at the worst point of a band; every register
       within 53.4 um of a cluster with flops; four ``pclk`` spare flops within 40 um of each of
       ``u_apb_regs``, ``u_config_crossing`` and ``u_bias_loop`` (nearest 11.7, 5.9 and 23.1 um)

The scan chains hold the spare flops: the tile's 8 chains have 644 or 645 flops, the lane's
chains 5,974 to 5,984 flops on ``clk`` and 179 on ``pclk``, and ``make scan-tile scan-lane``
shifted all of them.

What the spares cost
--------------------

Sign-off's figures against release 1.2 (``tile-19``, ``lane-53``). The spares' own cells are
sign-off's power table (``power/instances.tsv``) and the LEF sizes; the rest of each change is the
new trees and repairs.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - base
   * - tile cell area, and the spares' share
     - 4,498.4 um2
     - 4,526.9 um2, of which 31.1 um2 spares
   * - tile power at TT on the virus, and the spares' share
     - 27.568 mW
     - 27.653 mW, of which 0.031 mW spare flops' clock pins
   * - tile clock insertion, skew, port skew at SS
     - 163.1, 52.8, 35.0 ps
     - 170.9, 54.7, 40.2 ps
   * - tile hold cells
     - 464
     - 501
   * - top cell area, and the spares' share
     - 5,576.0 um2
     - 5,647.2 um2, of which 63.7 um2 spares
   * - lane power at TT on the virus (the top's own cells), and the spares' share
     - 274.98 mW (54.44 mW)
     - 275.82 mW (54.60 mW), of which 0.058 mW spare flops' clock pins
   * - lane clock latency, skew, port skew at SS
     - 513.6, 54.3, 24.4 ps
     - 494.0, 37.1, 19.5 ps
   * - top's registers, mean at SS (own clock report), tiles' registers against it
     - 493.3 ps, -0.2 to +21.8 ps
     - 474.8 ps, -8.0 to +25.1 ps
   * - top cells inserted by hold repair, HB cells
     - 2,420, 2,884
     - 3,100, 3,515
   * - placed cells over both levels
     - 265,703
     - 8 x 28,406 + 40,279 = 267,527

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - tile-21
     - lane-55
   * - setup at SS (shift mode)
     - +34.5 ps (+3,238 ps)
     - +44.2 ps (+351.0 ps)
   * - hold at SS, TT, FF, both modes
     - +15.1, +9.4, +3.4 ps
     - +37.7, +23.7, +9.9 ps
   * - IR drop VDD, VSS on the virus
     - 0.334%, 0.338%
     - 1.673%, 1.507% at ``u_tile2``
   * - routing, DRC, LVS
     - 0 violations, pass
     - 0 violations, pass
   * - outline, channels, layers, SLVT
     - 127.44 x 63.72 um, M2-M6, 0%
     - 1,100 x 150 um, 6.05 um, M2-M7, 0%

Setup, hold in both modes, IR on the virus, the outlines, channels, layers and SLVT share hold
their bars. The lane's hold at FF is 0.1 ps under release 1.2's +10.0 ps.

The tile's inputs
-----------------

Release 1.2's tile met hold at FF on its inputs by 1.1 ps in sign-off, and the layout tool read
-0.16 ps there. The cause was that hold was repaired only once, after the tree, on estimated
wires, with a margin of 10 ps, and routing took 8 to 9 ps of it at the inputs. The tile now has a
stage after routing (``flow/tile/eco.tcl``) that extracts the routes, times FF alone as sign-off
does (with SS loaded too, the port budgets count from a register nearer the mean of both corners,
and the worst input read 2.6 ps better), asks each input for 2 ps of hold by an earlier second
arrival, repairs hold and routes the changes. On this layout the worst input held +2.0 ps there,
so the stage changed nothing. The final report reads +4.3 ps at FF, and sign-off reads +3.4 ps
(``frm_in[3]``), up from +1.1 ps. Margins of 3, 4, 5 and 6 ps would have cost 329, 374, 377 and
402 hold cells, most of them on inputs between 2 and 3 ps.

The lane's tree
---------------

The first base lane came out with 560 ps of insertion at SS after the tree, against 500 ps for
release 1.2. Taking spare flops out of the placement before the tree gave:

.. list-table::
   :header-rows: 1

   * - placement
     - spare flops taken out before the tree
     - insertion at SS after the tree
   * - first base, 58 spare flops
     - none
     - 560.5 ps
   * - first base
     - all 58
     - 499.8 ps
   * - second base, without the 6 flops of the north band's empty ends (the flow since)
     - none
     - 555.2 ps
   * - second base
     - the 16 of the north band
     - 504.6 ps
   * - second base
     - the 36 of the south band
     - 512.8 ps
   * - second base
     - the 12 at the bands' ends
     - 507.7 ps
   * - second base
     - the 40 in the bands' middles
     - 500.4 ps

Any subset gave 500 to 513 ps, so the builder's tree follows the set of sinks rather than the
spares' places. The tree stage now builds four trees, with the builder's own leaf clusters and
with 30, 40 and 50 sinks, and keeps the least insertion whose tiles' registers stay within 25 ps of
the top's mean: 554.7, 510.4, 517.9 and 480.6 ps, so 50. A trial that asked the tiles' registers
to stand no more than 5 ps before the mean took the tree of 30 (505.9 ps at the end) and 3,726
hold cells, more than the 3,100 of the tree of 50, so it was not kept.

Not met, or not run
-------------------

* Release 1.2's targets that the base no longer meets: the tile's insertion at most 170 ps
  (170.9 ps), the top's cells inserted by hold repair at most 2,653 (3,100), and the tiles'
  registers within 25 ps of the top's mean (+25.1 ps at ``u_tile5``, own clock report). The tile's
  tree trials, 10 of them with leaf clusters of 28 to 36, gave 181.9 to 202.6 ps on estimated wires
  for this placement, against 174.4 ps for release 1.2's.
* Lane power, placed cells and the top's registers at 400 ps stay missed as in release 1.2, and
  the HB count (3,515) is over 2,450.
* ``signoff run --release`` had not been run on the base when it was recorded; it was run later
  (below).

The base's release runs
-----------------------

``make signoff-base SIGNOFF_FLAGS=--release`` (``scripts/signoff_base.sh``, as committed in
``a3ab743``) checked out ``1eb2ae9``, the commit that records the base and holds release 1.2's
RTL and bench, as a worktree beside the checkout, linked its ``build/tile`` and ``build/lane`` to
the working build's layouts of ``tile-21`` and ``lane-55``, and ran the sign-off command there on
the tile and then on the base lane, ``-j 8``. Both runs say ``"release": true`` and list nothing
as not run; together they took 70.8 minutes:

.. code-block:: text

    SIGNOFF PASS kkr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... power_mw=275.82 period_ns=0.941 setup_slack_ns=0.044211 hold_slack_ns=0.009915
             timed_endpoints=40587 exceptions=8 excepted_endpoints=824 ...
    SIGNOFF PASS kkr_lane: 30 passed; not applicable: frozen, antenna, rebuilt, faults

These are runs ``tile-24`` and ``lane-61``, with the figures of ``tile-21`` and ``lane-55``. The
clean build of the release (``runs/release-1.3.rst``) repeated the base's final DEFs, the
lane's synthesis and the tile's views byte for byte, and the tile's GDS with the same shapes
(klayout's layout comparison; only the GDS's time stamps differ).
