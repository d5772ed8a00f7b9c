# Carmel-KKR

Carmel-KKR is the Kramers-Kronig field reconstruction subsystem of one receive lane of a
self-coherent direct-detection receiver. It takes 32 ADC samples per cycle, recovers the optical
field from the intensity alone (bias removal, square root and logarithm, a 31-tap Hilbert FIR on
the log-amplitude, carrier-tone removal before sine and cosine, field multiply) and hands 16
complex samples per cycle to the equalizer after a 2:1 half-band decimator. It is built on ASAP7
at 1.0625 GHz as eight identical hardened tiles (`kkr_tile`) in one row under a shared top
(`kkr_lane`).

![The routed lane (lane-51, the working layout): eight tiles in one row between the south and north bands, signal wires on M2 to M7](doc/images/lane_routed.png)

**Release 1.1 (commit `0fd5a90`): both levels signed off, and the hand-off passes.** Release 1.1
keeps the layouts of release 1.0, which one `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of `4431f25` built from RTL to GDS and signed off (tile `tile-15`, lane `lane-47`, both
SIGNOFF PASS). On that build, a clean checkout of `0fd5a90` gave SIGNOFF PASS with
`signoff run --release` on both configurations (runs `tile-16` and `lane-48`), and `make handoff`
passed every read-back (run `handoff-07`): the timing models of both levels in `func` and `shift`
mode against their netlists with SPEF, the tile's models at the loads and slews of its ports in
the lane, a STIL scan description against the scan shift simulation, LEF against GDS, and the
stand-alone SDC. Typical-load power is measured beside the virus power. `runs/release-1.1.rst`
says what changed since 1.0; one read-back difference is listed rather than matched (below). The
RTL is frozen (`runs/rtl-freeze.rst`).

**Since release 1.1:** the power virus was redefined to bound every workload (`doc/plan.rst`,
"Power virus"; `runs/power-virus.rst`). On the release 1.1 layouts it draws 28.78 mW a tile and
290.9 mW in the lane at TT, 5.6% and 6.0% above the typical load, and `make power-workloads` checks
it against every bench run that keeps the tiles busy. At that power the lane's VDD drop read 2.013%,
so each tile now has a second VDD strap at its middle (lane-49, the release 1.1 lane with that
grid change), where sign-off's IR check passes at 1.755%.

Power and area recovery towards release 1.2 is under way and not released. The working layouts,
tile-18 and lane-51 of commit `4c56021` (the tile's shorter tree and hold repair, the top's
repeater and output-budget changes), are below against the baseline of the new virus on the
release 1.1 layouts (`runs/recovery-00_baseline.rst`). Both were built in the working tree and
had a whole sign-off, in which every check passed but `record` (the figures have moved from those
that `runs/signoff.csv` holds for release 1.0) and, in the lane, `levels` (which needs the tile's run
to pass): the lane's setup +36.4 ps at SS, hold +31.3, +17.0 and +10.0 ps at SS, TT and FF, IR 1.665%
VDD and 1.497% VSS (1.40% and 1.35% with the tiles drawing at their landings), and `make
power-workloads` passes on them with the virus 6.0% above the typical load in a tile and 6.2% in
the lane (`runs/lane-51_recovery.rst`).

| target | baseline (power-02) | now | met |
|---|---|---|---|
| lane power at TT on the virus, at least 10% lower | 290.90 mW | 274.98 mW, 5.5% lower: tiles 27.57 mW each, the top's own cells 54.44 mW (tile-18, lane-51) | no |
| hold cells, at most half | tile 1,727; top 4,901 HB cells, 5,307 cells inserted by hold repair | tile 464 (tile-18); top 2,420 inserted by hold repair, 2,884 HB cells of which 463 are port buffers that hold repair resized (lane-51) | tile yes; top yes by inserted cells, no by HB cells |
| top's registers at most 400 ps after the clock port at SS, tiles' registers within 25 ps of their mean | 540.2 ps (lane-46) | 493.3 ps; tiles' registers 0.2 ps before to 21.8 ps after (own clock report, lane-51), tree builder's clock | no (400 ps), yes (25 ps) |
| designed top clock distribution | tree builder | tree builder; of three designed distributions the trunk of `runs/lane-37_clock_trunk.rst` and the first of `runs/lane-52_designed_clock.rst` did not route, and the second routed and passed slack and clocks with the top's registers at 530.8 ps and 4,412 HB cells, so it was not kept | no |
| tile clock insertion at most 170 ps at SS | 224.9 ps | 163.1 ps (tile-18) | yes |
| placed cells over both levels at least 10% fewer | 281,105 | 8 x 28,235 + 39,823 = 265,703, 5.5% fewer (tile-18, lane-51) | no |

![The top's clock nets on lane-51: the tree builder's tree from the clock port at the middle of the south edge along the bands to the tiles' pins and the top's registers](doc/images/lane_clock.png)

## Targets and measured results

Each figure names the run that gave it (`runs/runs.csv` and the records beside it). `tile-15` and
`lane-47` are the sign-off runs of the clean `make signoff` of commit `4431f25`, and `tile-16` and
`lane-48` the release runs of commit `0fd5a90` on the same build, which gave the same figures;
`lane-46` is the same layout (the same `12_final.def`) built in the working tree, on which the
flow's own reports were read. The figures are sign-off's own unless a script is named.

| target | required | tile | lane |
|---|---|---|---|
| setup at SS, 941 ps, 5% OCV, 30 ps uncertainty | slack >= 0 | +37.4 ps (tile-15) | +18.7 ps (lane-47) |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +25.7 / +15.0 / +5.5 ps (tile-15) | +31.4 / +20.9 / +10.7 ps (lane-47) |
| shift mode, 10 ns | slack >= 0 | setup +3,224 ps, hold +5.5 ps (tile-15) | setup +347.8 ps, hold +10.7 ps (lane-47) |
| clock skew, insertion at SS | bounded | 14.3 ps, 225 ps (tile-15) | sign-off 45.6 ps, 565.5 ps (lane-47); own clock report 37.7 ps, 540.2 ps mean on the top's registers, the tiles' registers 1.4 ps before to 20.5 ps after that mean (lane-46) |
| ports near the mean clock arrival | within 47 ps | 6.1 ps (tile-15) | 19.4 ps (lane-47) |
| IR drop at virus power | tile 0.4%, top 2.0% | 0.289% VDD, 0.342% VSS at 28.78 mW, fed at 168 VDD landings (tile-17, the tile-15 layout) | 1.755% VDD at the middle of `u_tile2`, 1.571% VSS at 290.0 mW (lane-49); with the tiles drawing at their landings 1.61% VDD, 1.42% VSS (`make ir-landings`, lane-49) |
| virus power at TT | | 28.78 mW a tile (power-02, tile-17) | 290.0 mW: 8 tiles at 28.78 mW and the top's own cells at 59.8 mW (lane-49); 290.9 mW on the lane-47 layout (power-02) |
| other workloads at TT (`make power-workloads`) | at most the virus | typical 27.16, extremes 26.86, loop_k0 26.37, loop_k7 26.63 mW (power-02) | typical 273.4, extremes 272.6, loop_k0 262.1, loop_k7 266.8 mW, each at least 6.0% below the virus (power-02) |
| routing, DRC, LVS | clean | 0 violations, DRC and LVS pass (tile-15) | 0 overflow before detailed routing, 0 router violations, DRC and LVS pass (lane-46, lane-47) |
| signal layers | M1-M6 tile, M1-M7 top | M2-M6 (tile-15) | M2-M7 (lane-47) |
| throughput | 8*S in, 4*S out per cycle | | 32 in, 16 out per cycle (bench `test=virus`, lane-47) |
| cells | tile 26,000, top 24,000 (first estimate 16,000) | 25,961 synthesized, 29,497 final | 23,656 synthesized, 45,129 final with repeaters and 4,901 hold cells (lane-47). Over both levels, sign-off's `all_levels_cells` of 231,254 counts the logic cells of the synthesized netlists (8 x 25,951 + 23,646); the final netlists place 8 x 29,497 + 45,129 = 281,105 cells with fill and taps left out, 25% over the planned 224,000 (tile-15, lane-47) |
| SLVT share (`scripts/slvt_share.py`) | at most 25% | 0% | 0% |
| utilization | tile 50% of its core | sign-off's utilization of the 7,712 um2 core, placed cells and taps by area: 60.4% (tile-15); after the recovery so far 58.7%, of which the logic cells take 4,498 um2 or 58.3% (tile-18) | 44.1% of the core with the tiles; the bands' cells 6,300 um2 beside 64,964 um2 of tiles in 162,137 um2 (lane-47) |
| tile outline, aspect | 2:1 at 50% | 127.44 x 63.72 um (2.0:1) | die 1100 x 150 um (7.3:1) |
| channels between tiles | at most 10 um | | 6.05 um, one row |
| bias loop | at most 9 cycles | | 8 cycles, every tile on the same edge (`tests/run_latency.sh`) |
| exchange latency | 3 on transport, at most 5 | | 3 for every slot, 5 at most (`tests/run_latency.sh`) |
| bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | lines 100%, branches 100%, mutants 30/30 and 20/20 (tile-15) | lines 99.6%, branches 98.6%, mutants 30/30 and 20/20 (lane-47) |
| scan chains (`make scan-tile scan-lane`) | shift through every chain | 8 chains of 641 to 642 | 9 chains, 5,944 to 5,954 on clk and 171 on pclk, on the final netlist |
| no unknown control output after reset (`make four-state-tile four-state-lane`) | none | pass | pass, scan outputs included |
| flat timing across the hierarchy (`make flat-timing`) | slack >= 0 | | func +18.7 ps setup at SS, +5.5 ps hold at FF; shift +748.0 / +12.7 ps (OpenSTA on sign-off's netlists and SPEF of lane-47 and tile-15, coupling grounded, commit `0fd5a90`) |
| hand-off read-back (`make handoff`) | models within 5 ps of the netlist | func and shift models within 2.25 ps; within 2.40 ps at the lane's loads (handoff-07) | func and shift models within 3.42 ps, `apb_pwdata` hold 18.2 ps higher (listed); 17 chains of the STIL description match the scan shift simulation (handoff-07) |

The scan and four-state checks ran in the same clean `make signoff` (`make signoff-checks`); the
flat timing check ran again in that build at commit `0fd5a90`, with each level's SPEF read with its
coupling grounded, and gave the same figures. The IR maps in `doc/images` are drawn from lane-47 and tile-15 by
`scripts/ir_maps.py` (`make ir-maps`).

![Lane VDD static drop on the virus run (lane-47): the bright squares are the tiles' terminals, where sign-off draws each tile's current](doc/images/ir_lane_VDD.png)

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `kkr_tables_pkg.sv` is generated by `model/gen_tables.py` |
| `model/` | bit-exact Python model, table and vector generators, accuracy and loop studies |
| `tb/` | self-checking top-level testbench (`kkr_lane_tb`) |
| `tests/` | model tests, own latency, scan and four-state simulations, generated cases in `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/tile/`, `flow/lane/` | one Tcl script per layout stage, OpenROAD commands only; `flow/checks.mk` runs the own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `scripts/` | own checks: floorplan, SLVT share, IR estimate, breakdown and maps, clock reports, scan, four-state, flat timing, tile port arrivals, view comparison, hand-off comparisons, pin table and scan description, SPEF grounding, CI runner |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's limits; `*.virus.toml` (the default) and the other `*.WORKLOAD.toml` give the power workload; a `pending` file would list open items, and none is open |
| `designs/` | design descriptions for sign-off |
| `doc/` | plan (specification), interface, arithmetic, floorplans, design review, integration notes, IR maps |
| `runs/` | run table and records; `signoff.csv` holds the figures of `tile-15` and `lane-47`, recorded by the clean `make signoff` of release 1.0 |

## Building and testing

The project needs the machine's `signoff` command, the ASAP7 platform under `$FLOW_HOME`, and
the tools named in `tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the test command: model and script tests, sign-off of design, bench, coverage and mutants at both levels, latency simulations, the tile through global placement with equivalence, early sign-off and floorplan checks, the lane's early sign-off |
| `make tile-handoff` | tile from RTL to GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC |
| `make place-lane`, `make grt-lane` | lane from RTL to placement and global route |
| `make signoff` | both levels to GDS, the sign-off command on each (tile, then lane), and the own checks (`make signoff-checks`: scan shift, four-state reset, flat timing in OpenSTA, IR maps, IR with the tiles at their landings); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | the hand-off views of both levels into `build/handoff`, each read back and compared (`doc/integration.rst`) |
| `make power-workloads` | sign-off's power check with each workload that keeps the tiles busy (`make power-typical` and the like for one), tile then lane, and `scripts/power_bound.py` against the sign-off runs' virus power |
| `make final-lane gds-lane clock-lane` | the lane's stages up to `12_final`, its GDS and its own clock report; each stage saves its database under `build/lane` |
| `make lane-pictures` | the routed lane's pictures in `doc/images` |

`.ci/run` installs what CI needs and calls `make ci`.

## Open items and limitations

- The lane's models ask for up to 18.2 ps more hold on `apb_pwdata` at SS (9.3 ps at FF) than
  OpenSTA gives for the netlist. An `AO332` of the APB register file has two inputs on one net,
  which the layout tool that writes the models times as switching together and OpenSTA times
  one at a time; with joint inputs off the layout tool gives OpenSTA's figure
  (`runs/handoff-05_models.rst`). The model's figure is the physical one and on the safe side.
  `flow/handoff/allowances.txt` lists it with a bound, and the read-back fails beyond it. A timer
  without joint inputs is optimistic for hold through such gates: 1,301 cells of each tile and
  528 of the top have two inputs on one net. With joint inputs on and off the layout tool gives
  the same worst hold at FF on the release layouts (tile +5.55 ps, lane +10.74 ps, as sign-off's),
  so they do not move the signed-off figures (`runs/release-1.1.rst`).
- Power and placed cells after the recovery so far are 5.5% under the baseline each (274.98 mW,
  265,703 cells on tile-18 and lane-51), against targets of 10%. The levers that gained are the
  tile's tree (its clock network from 5.23 to 4.03 mW) and the top's repeaters (from 27.36 to
  21.84 mW). Power recovery by sizing on the routed tile gave nothing and power-driven placement
  stopped at the tree (`runs/recovery-01_power_levers.rst`). Most of the rest is flop internal
  power (81 mW over the lane), datapath logic (109 mW) and the top's long wires, whose reach the
  exchange sets.
- IR drop at the typical load was not run; the virus now bounds its power by 5.6% in a tile.
- The STIL scan description has not been read by a test generator, and the TT models are not
  read back.
- The lane's VDD drop passes with 0.25% to spare (1.755% against 2.0% on lane-49), at the middle
  of `u_tile2`, where sign-off draws each tile's current at 12 nodes. Two VDD straps over each
  tile, 0.5 um to either side of its middle VSS strap, feed that point
  (`runs/lane-46_middle_strap.rst`, `runs/power-virus.rst`); with the tiles drawing at their
  landings the top reads 1.61%.
- Hold cells: release 1.1 held 1,727 in each tile and 4,901 HB cells in the top. On the working
  layouts the tile holds 464 (tile-18) and the top 2,420 cells inserted by hold repair and 2,884 HB
  cells, 463 of them port buffers that hold repair resized (lane-51). The tile's inputs now meet
  hold by a thin margin: +1.1 ps at FF on `xn_data` in the tile's own sign-off, where routing takes
  8 to 9 ps of the 10 ps repaired at the tree stage; in the lane their real drivers arrive 25 ps or
  more later (`runs/tile-18_clock_hold.rst`). Repairing hold again on the global routes would cost
  about 600 cells.
- The top's clock is the tree builder's: 493.3 ps of insertion at SS on the top's registers on
  lane-51 (540.2 ps on lane-46), against the aim of 400 ps. Three designed distributions were
  tried (`runs/lane-37_clock_trunk.rst`, `runs/lane-52_designed_clock.rst`); the best routed with
  the top's registers at 530.8 ps and more hold cells. Each repeater stage takes 35 to 80 ps at SS,
  and the far tiles' pins, 467 um from the port, are reached in 288 to 360 ps, so with the tile's
  own 180 ps the top's registers cannot come near 400 ps from this port.
- The flow's sessions set each output delay against sign-off's edge (late at SS for setup, early at
  FF for hold), which makes the flow's output slacks agree with sign-off's within 0.5 ps where
  they were 29 to 68 ps pessimistic (`runs/lane-50_repeaters.rst`). One value cannot follow every
  corner, so the flow reads hold at SS and setup at FF at the outputs 220 to 250 ps looser than
  sign-off; those checks do not bind.
- The route stage's results move with small changes upstream: lane-42 stopped at -47 ps on the
  global routes, lane-44, lane-46 and lane-49 routed after repair rounds and annealing, and the
  same repeater flow gave 38,166 top cells on one grid and 40,957 on the next
  (`runs/lane-50_repeaters.rst`).
- The floorplan's IR estimate (`scripts/ir_estimate.py`) models the twelve M7 strap pairs over a
  tile and not the two middle VDD straps.
- In CI the lane's early sign-off reads a netlist synthesized with the tile as a black box, so
  the tile's paths are not judged there.
