Tile run 18: a shorter tree and hold cells at their causes
==========================================================

Release 1.1's tile (tile-15) reached its registers 224.9 ps after its clock pin at SS and held
1,727 hold cells. The tile of commit ``d9753e1`` reaches them in 163.1 ps with 464 hold cells;
``doc/floorplan_tile.rst`` describes the tree and the hold repair as they now run.

Causes
------

The insertion was read from ``logs/10_cts.log`` and from a walk of tile-15's ``10_cts.odb``.

- Every stage was RVT, 37 to 40 ps at SS: ``BUFx16f`` at the root at 41 ps, then ``BUFx12f``
  levels, with the registers 5 to 7 cells deep. With the same settings LVT buffers gave 187 ps in
  place of 243 ps on estimated wires.
- The builder keeps back 49 ps for routing, which took up the whole 25 ps skew limit
  (``CTS-0911``). It then balanced with small leaves: 337 leaf buffers of 11 registers on average,
  475 buffers, 7 levels.
- 117 clock gates gate 4,522 of the 5,134 registers, and some gate registers spread over the whole
  width (each ``u_amplitude_delay`` stage has 48 registers over 105 um). Those need 85 to 110 ps
  below the gate, and the rest of the tree was balanced to that depth.

The hold cells were counted by taking them all out of tile-15's ``10_cts.odb`` and timing the
tile at each corner.

.. list-table::
   :header-rows: 1

   * - ends
     - cells
     - slack without them at SS, TT, FF (ps)
   * - ``xn_data`` (360 inputs, two cells each)
     - 723
     - -59, -46, -41
   * - scan links QN to SI (515, one HB1 each)
     - 515
     - +33, +18, +7
   * - ``frm_in`` (288)
     - 288
     - -41, -31, -25
   * - ``nco_phase``, ``nco_freq``, ``adc_data``
     - 140
     - -51 to -59, -38 to -43, -31 to -35
   * - internal, ``scan_in``, ``bias_data``, ``rst_n``
     - 61
     -

FF binds for every end: the HB cells are 2.1 times slower at SS than at FF, and the need only 1.4
times larger. The input registers were clocked late (``xn_q`` sat under the ``u_window`` gate behind
a leaf 15 ps after the mean). All 515 scan hold cells sat on links between flops of different
clock gates; no link under one gate needed a cell.

Changes and trials
------------------

Each trial was judged with ``signoff run signoff/kkr_tile.toml --only
slack,clocks,electrical,parasitics,power -j 4`` on the routed tile (old virus).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - insertion at SS (ps)
     - hold cells
     - cells
     - setup / hold at FF (ps)
   * - tile-15
     - release 1.1
     - 224.9
     - 1,727
     - 29,497
     - +37.4 / +5.5
   * - so_1
     - LVT tree, leaves of 32, skew limit 60, input registers 40 ps early, port buffers before hold
       repair, HB4xp67 alone, scan links by clock gate
     - 171.0
     - 135
     - 28,469
     - +43.9 / +1.1
   * - so_2
     - six trial trees, lead 34 ps
     - 163.6
     - 474
     - 28,685
     - +43.1 / +2.0
   * - so_3
     - setup repair of the tree stage a few cells at a time
     - 163.3
     - 464
     - 28,279
     - +32.1 / +0.65
   * - so_4
     - port buffer and hold cell pairs merged
     - 163.1
     - 464
     - 28,235
     - +32.3 / +1.1

so_1's lead of 40 ps put the earliest input register 44.6 ps from the mean, against sign-off's
port limit of 47 ps, so the lead went to 34 ps. Tried and not kept, on estimated wires unless
said: the builder's own cloning of clock gates (341 gates, 165 and 177 ps routed in two draws,
753 hold cells and 950 more cells), cloning the wide gates by 40 um strips (175.5 ps, global
route overflowed), no lead at all (166 ps routed, 860 to 1,520 hold cells across draws), moving
whole input branches up a level (input groups spread from -53 to +12 ps), a larger root, upsized
top levels, wide clock wires, other slews and buffer distances (none better, some 10 to 80 ps
worse), and hold repair again on the global routes (595 cells more, hold at FF +5.1 ps).

Result (tile-18)
----------------

``make tile-handoff`` in the working build gave the same ``13_final.def`` and netlist as so_4
(md5), and the tile's whole sign-off ran on it with the new virus:
``signoff run signoff/kkr_tile.toml -j 6 --out build/signoff/kkr_tile``.

Every check passed but ``record``, which compares the figures with release 1.0's
``runs/signoff.csv`` and failed on six of them (the virus's window, cell area, wire length and
power), as a changed layout and virus must until the release records them again::

    FAIL  record       13 of 19 items passed, 0 s
    SIGNOFF FAIL kkr_tile (not signed off): 27 passed; failed: record; not applicable: ...

.. list-table::
   :header-rows: 1

   * - figure
     - tile-15 (release 1.1), tile-17 on the new virus
     - tile-18
   * - clock insertion at SS, TT, FF (sign-off)
     - 224.9, 159.7, 123.4 ps
     - 163.1, 120.7, 97.4 ps
   * - clock skew, port registers from the mean (limit 47 ps)
     - 14.3, 6.1 ps
     - 52.8, 35.0 ps
   * - setup at SS
     - +37.4 ps
     - +32.3 ps
   * - hold at SS, TT, FF
     - +25.7, +15.0, +5.5 ps
     - +6.8, +2.5, +1.1 ps
   * - shift mode setup, hold
     - +3,224, +5.5 ps
     - +3,224.4, +1.1 ps
   * - cells inserted by hold repair
     - 1,727
     - 464 (48 HB4xp67, 187 BUFx4, 229 BUFx2)
   * - clock buffers, rebuffer and remap cells
     - 475, 1,015 and 1,436
     - 260, 816 and 827
   * - port buffers (sign-off asks for one at every switching input)
     - 3
     - 499
   * - placed cells, utilization of the core by cell area
     - 29,497, 60.4%
     - 28,235, 58.7%
   * - power at TT on the new virus
     - 28.778 mW (tile-17)
     - 27.568 mW
   * - clock network, flop internal, datapath logic
     - 5.233, 8.642, 11.882 mW
     - 4.025, 8.613, 11.936 mW
   * - pass-through, repeaters and buffers, hold cells
     - 1.857, 0.822, 0.343 mW
     - 1.837, 0.968, 0.189 mW
   * - IR drop VDD, VSS (limit 0.4%)
     - 0.289%, 0.342% (tile-17)
     - 0.334%, 0.317%

The own clock report (``reports/clock_final.rpt``, 5,134 register clock pins, extracted)::

    corner  sinks    min_ps   mean_ps    max_ps  skew_ps    slew_ps
    ss       5134     128.1     164.0     181.3     53.2       51.7
    tt       5134      93.7     121.2     135.1     41.4       36.1
    ff       5134      74.6      97.7     109.7     35.0       29.7

About 35 ps of the skew is the input registers' lead; the other registers spread about 29 ps at
SS.

Weak points
-----------

- Hold at the inputs is thin: +1.1 ps at FF on ``xn_data``. The tree stage repairs it to 10 ps on
  estimated wires and routing takes 8 to 9 ps of that. In the lane the inputs' real drivers
  arrive 25 ps or more after the budget of 0 (``runs/tile-13_input_hold_budget.rst``), but a
  small change upstream can take the tile's own sign-off below 0. Repairing hold again on the
  global routes would cost about 600 cells.
- The builder's trees move with small upstream changes, so every placement change draws the
  trials again; the tree stage takes about 3.5 minutes.
