# Carmel-KKR

Carmel-KKR is the Kramers-Kronig field reconstruction subsystem of one receive lane of a
self-coherent direct-detection receiver. It takes 32 ADC samples per cycle, recovers the optical
field from the intensity alone (bias removal, square root and logarithm, a 31-tap Hilbert FIR on
the log-amplitude, carrier-tone removal before sine and cosine, field multiply) and hands 16
complex samples per cycle to the equalizer after a 2:1 half-band decimator. It is built on ASAP7
at 1.0625 GHz as eight identical hardened tiles (`kkr_tile`) in one row under a shared top
(`kkr_lane`).

![The routed lane (lane-51, the layout of release 1.2, signed off as lane-53): eight tiles in one row between the south and north bands, signal wires on M2 to M7](doc/images/lane_routed.png)

**Release 1.3: spare cells at both levels, and `STATUS.BIAS_RAIL` put in as a metal-only ECO of
the top, signed off at both levels.** Both levels now carry spare cells for changes after
tape-out (`doc/floorplan_tile.rst`, `doc/floorplan_lane.rst`, "Spare cells"; `make spares-tile
spares-lane`). They were laid out again from release 1.2's RTL and signed off as the base
(`runs/release-1.3-base.rst`): `tile-21` and `lane-55` SIGNOFF PASS with `--record`, and
`make signoff-base SIGNOFF_FLAGS=--release` at the base's commit `1eb2ae9` gave SIGNOFF PASS
with `--release` on both (`tile-24`, `lane-61`). The RTL then gained the bias loop's saturation
flag, `STATUS.BIAS_RAIL` (`doc/interface.rst`, `doc/plan.rst`, `runs/rtl-freeze.rst`), and that
change went into the base lane on its metal layers alone, on 50 of its 508 spare cells, with no
cell added, removed, moved or resized but for four spare ties that now drive
(`runs/release-1.3-eco.rst`). From a clean checkout (a clone of `f99d8d3` with `build/` a link
to an empty folder, pulled to `c33279e`, which adds one prerequisite to `make signoff-lane`),
`make tile-handoff eco-lane gds-lane` built both levels, the base and the patch from RTL to GDS
(the same DEFs and netlists as the working build), and `make signoff SIGNOFF_FLAGS=--release`
gave SIGNOFF PASS with `--release` on the
tile (`tile-26`) and on the patched lane (`lane-63`, 31 checks, `[frozen]` on the base's layers,
pins, outline and ports among them), and the own checks passed. On that build `make handoff`
passed every read-back at SS, TT and FF (`handoff-16`), `make power-workloads` found the virus
above every workload at both levels (`power-04`), `make flat-timing` passed, and `make
clock-power` gave 94.06 mW after commit `899de08` mended that target's input
(`runs/release-1.3.rst`). The released tile is the base's. **These figures come from commit
`c33279e`, and the clock-only power from `899de08`.**

![The patched lane's south band from x = 440 to 740 um (make eco-picture on the working build's `14_final.def`, which the clean build's lane-63 repeats byte for byte): the 50 spare cells that the ECO uses and the wires of the 84 nets on their pins highlighted in yellow, over the band's other cells; the tiles stand above y = 60.48 um](doc/images/lane_eco_spares.png)

| item | release 1.3 |
|---|---|
| spare cells | tile 252 in 12 clusters (0.9%), every point of the core within 21.0 um of all kinds; lane 508 in 24 clusters (1.3%), every point of both bands within 56.3 um (`runs/release-1.3-base.rst`) |
| the spares' cost | tile +28.5 um2 of cells (31.1 um2 of spares), +0.085 mW, insertion 170.9 ps (163.1), skew 54.7 ps (52.8); lane +71.2 um2, +0.84 mW on the virus, latency 494.0 ps (513.6), skew 37.1 ps (54.3), 3,100 hold cells inserted at the top (2,420) |
| the base's sign-off | tile +34.5 ps setup, +15.1 / +9.4 / +3.4 ps hold at SS / TT / FF; lane +44.2 ps setup, +37.7 / +23.7 / +9.9 ps hold, 275.82 mW, IR 1.673% (`tile-24`, `lane-61`, `--release` at `1eb2ae9`) |
| functional ECO | `STATUS[1]` `BIAS_RAIL`, write 1 to clear, crossing to `pclk` on the configuration crossing's readback; 36 gates (12 on stand-in kinds with tied inputs), 5 flops, 5 repeaters and 4 tie cells, all spares of the south band; sign-off's `frozen` (base layers, pins, outline, ports), `equiv`, `rtl`, `crossings` and `structure` pass (`lane-63`); cells added 4 (spare ties), removed, resized and moved 0; 89 nets routed again, and 1 more jogged (90 rerouted) |
| timing before and after the ECO | setup at SS +44.2 ps (base) and +32.8 ps (patched, on a path through the patch); hold at SS / TT / FF +37.7 / +23.7 / +9.9 and +37.7 / +23.7 / +10.0 ps; shift setup +351.0 and +350.2 ps (`lane-61`, `lane-63`) |
| the new paths | setup +32.8 ps at SS, hold +38.2 ps at FF in function mode, +534.1 / +38.2 ps in shift mode (`make eco-paths` on `lane-63`'s extraction) |
| clock-only power (`make clock-power`) | 94.06 mW of the lane's virus power: clock network 38.25 mW, registers 50.42 mW, pass-through registers 5.34 mW; each tile 10.05 mW, the top 13.66 mW, on the extractions of tile-26 and lane-63 (release 1.2's layouts: 93.70 mW) |

**Release 1.2 (commit `8a4521d`): both levels signed off on a power virus that bounds every
measured workload, and the hand-off passes.** One `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of `73ee3cd` built both levels from RTL to GDS and signed them off (tile `tile-19`,
lane `lane-53`, both SIGNOFF PASS, `lock` included), and on that build a clean checkout of
`8a4521d` gave SIGNOFF PASS with `signoff run --release` on both configurations (runs `tile-20`
and `lane-54`). `make handoff` passed every read-back (runs `handoff-08` and, at `a6d2d4b`, which changes only
the hand-off's script structure, `handoff-09`), `make flat-timing`
passed, and `make power-workloads` found the virus above every workload that keeps the tiles
busy (run `power-03`). `runs/release-1.2.rst` says what changed since release 1.1 (commit
`0fd5a90`, `runs/release-1.1.rst`) with each lever's gain. The RTL is frozen
(`runs/rtl-freeze.rst`).

Release 1.2 redefines the virus (`doc/plan.rst`, "Power virus"; `runs/power-virus.rst`), adds a
second VDD strap over the middle of each tile, and recovers power, hold cells and clock
insertion at the same outlines: the tile's tree and hold repair (`runs/tile-18_clock_hold.rst`)
and the top's repeaters and output budgets (`runs/lane-50_repeaters.rst`). Against the baseline
of the new virus on the release 1.1 layouts (`runs/recovery-00_baseline.rst`), the tile's hold
cells and clock insertion and the tiles' place in the top's clock are met, and the top's hold
cells are met by the cells that hold repair inserted. Lane power, placed cells and the top's
clock at 400 ps by a designed distribution are missed after three attempts each; the release
goes ahead with them listed:

| target | baseline (power-02) | release 1.2 | met |
|---|---|---|---|
| lane power at TT on the virus, at least 10% lower | 290.90 mW | 274.98 mW, 5.5% lower: tiles 27.57 mW each, the top's own cells 54.44 mW (tile-19, lane-53) | no: about 94.6 mW is the clock and the 47,781 flops' clock pins alone, and the rest follows the virus's data; fewer flops or less logic needs an RTL change (`runs/release-1.2.rst`) |
| hold cells, at most half | tile 1,727; top 4,901 HB cells, 5,307 cells inserted by hold repair | tile 464 (tile-19); top 2,420 inserted by hold repair, 2,884 HB cells of which 463 are port buffers that hold repair resized (lane-53) | tile yes; top yes by inserted cells, no by HB cells |
| top's registers at most 400 ps after the clock port at SS, tiles' registers within 25 ps of their mean | 540.2 ps (lane-46) | 493.3 ps; tiles' registers 0.2 ps before to 21.8 ps after (own clock report, lane-51, the same layout as lane-53), tree builder's clock | no (400 ps), yes (25 ps) |
| designed top clock distribution | tree builder | tree builder; of three designed distributions the trunk of `runs/lane-37_clock_trunk.rst` and the first of `runs/lane-52_designed_clock.rst` did not route, and the second routed and passed slack and clocks with the top's registers at 530.8 ps and 4,412 HB cells, so it was not kept | no |
| tile clock insertion at most 170 ps at SS | 224.9 ps | 163.1 ps (tile-19) | yes |
| placed cells over both levels at least 10% fewer | 281,105 | 8 x 28,235 + 39,823 = 265,703, 5.5% fewer (tile-19, lane-53) | no: the synthesized logic alone is 231,282 cells |

![The top's clock nets on lane-51, the released layout: the tree builder's tree from the clock port at the middle of the south edge along the bands to the tiles' pins and the top's registers](doc/images/lane_clock.png)

## Targets and measured results

Each figure names the run that gave it (`runs/runs.csv` and the records beside it). The tile's
figures are those of `tile-26`, the release run of the clean build, which repeats the base's
`tile-21`, `tile-23` and `tile-24`. The lane's are those of `lane-63`, the release run of the
patched lane in the clean build, which repeats the working build's `lane-59`, unless another run
is named; `lane-55` and `lane-61` are the base lane before the patch. The figures are sign-off's own unless a script is
named. Release 1.2's are in `runs/release-1.2.rst` and `runs/signoff.csv` of its commit.

| target | required | tile | lane |
|---|---|---|---|
| setup at SS, 941 ps, 5% OCV, 30 ps uncertainty | slack >= 0 | +34.5 ps | +32.8 ps |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +15.1 / +9.4 / +3.4 ps | +37.7 / +23.7 / +10.0 ps |
| shift mode, 10 ns | slack >= 0 | setup +3,238 ps, hold +3.4 ps | setup +350.2 ps, hold +10.0 ps |
| clock skew, insertion at SS | bounded | 54.7 ps, 170.9 ps | sign-off 37.1 ps, 494.0 ps; own clock report of the base 36.3 ps, 474.8 ps mean on the top's registers, the tiles' registers 8.0 ps before to 25.1 ps after that mean (lane-55's layout) |
| ports near the mean clock arrival | within 47 ps | 40.2 ps | 19.5 ps |
| IR drop at virus power | tile 0.4%, top 2.0% | 0.334% VDD, 0.338% VSS at 27.65 mW, fed at 168 VDD landings | 1.673% VDD, 1.507% VSS at `u_tile2` |
| virus power at TT | | 27.65 mW a tile | 275.83 mW: 8 tiles at 27.65 mW and the top's own cells at 54.60 mW |
| other workloads at TT (`make power-workloads`) | at most the virus | typical 26.02 mW, 5.9% below the virus; every workload at least 5.9% below (power-04) | typical 258.71 mW, 6.2% below; every workload at least 6.2% below (power-04) |
| routing, DRC, LVS | clean | 0 violations, DRC and LVS pass | 0 router violations, DRC and LVS pass |
| signal layers | M1-M6 tile, M1-M7 top | M2-M6 | M2-M7 |
| throughput | 8*S in, 4*S out per cycle | | 32 in, 16 out per cycle (bench `test=virus`) |
| cells | tile 26,000, top 24,000 (first estimate 16,000) | 25,961 synthesized, 28,406 final with 501 hold cells and 252 spares | 23,574 synthesized, 40,279 final with 508 spares, 3,100 hold cells inserted. Over both levels `all_levels_cells` is 231,172, and the final netlists place 8 x 28,406 + 40,279 = 267,527 cells |
| SLVT share (`scripts/slvt_share.py`) | at most 25% | 0% | 0% |
| utilization | tile 50% of its core | 59.1% of the 7,712 um2 core, placed cells and taps by area | 43.7% of the core with the tiles; the bands' cells 5,647 um2 |
| tile outline, aspect | 2:1 at 50% | 127.44 x 63.72 um (2.0:1) | die 1100 x 150 um (7.3:1) |
| channels between tiles | at most 10 um | | 6.05 um, one row |
| bias loop | at most 9 cycles | | 8 cycles, every tile on the same edge (`tests/run_latency.sh`) |
| exchange latency | 3 on transport, at most 5 | | 3 for every slot, 5 at most (`tests/run_latency.sh`) |
| bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | lines 100%, branches 100%, mutants 30/30 and 20/20 | lines 99.6%, branches 98.7%, mutants 100% and 100% (30 and 20 drawn), bench 12 runs with `test=bias_rail` |
| spare cells (`make spares-tile spares-lane`) | every point within 25 um (tile) and 60 um (bands) of every kind | 252 in 12 clusters, 21.0 um | 508 in 24 clusters, 56.3 um; every register within 53.4 um of spare flops |
| functional ECO on the base (`[frozen]`) | metal only | | cells added 4 (the 4 spare TIEHI cells that now drive tied inputs; `base_layers` unchanged), removed 0, resized 0, moved 0; nets rerouted 90 (89 of the patch and 1 jogged) |
| the ECO's paths (`make eco-paths`) | slack >= 0 | | setup +32.8 ps at SS, hold +38.2 ps at FF in function mode; +534.1 / +38.2 ps in shift mode; 6 registers |
| scan chains (`make scan-tile scan-lane`) | shift through every chain | 8 chains of 644 to 645 | 9 chains, 5,974 to 5,984 on clk and 179 on pclk, on the patched netlist |
| no unknown control output after reset (`make four-state-tile four-state-lane`) | none | pass | pass on the patched netlist, scan outputs included |
| flat timing across the hierarchy (`make flat-timing`) | slack >= 0 | | func +32.8 ps setup at SS, +8.2 ps hold at FF; shift +534.1 / +8.4 ps (OpenSTA on sign-off's netlists and SPEF of lane-63 and tile-26, coupling grounded) |
| hand-off read-back (`make handoff`) | models within 5 ps of the netlist | func and shift models at SS, TT and FF within 5 ps, also at the lane's loads (handoff-16) | PASS: models within 5 ps at SS, TT and FF but the listed joint-input groups, `apb_pwdata` hold up to 28.7 ps higher (bounds 32 / 22 / 16 ps) and `apb_paddr` hold 5.83 ps higher at SS (bound 6.5 ps); 17 chains of the STIL description match the scan shift simulation (handoff-16) |
| clock-only power (`make clock-power`) | | 10.05 mW | 94.06 mW, of which the top 13.66 mW |

The IR maps in `doc/images` are drawn from the clean build's release runs lane-63 and tile-26 by
`scripts/ir_maps.py` (`make ir-maps`, part of `make signoff`).

![Lane VDD static drop on the virus run (lane-63): the bright squares are the tiles' terminals, where sign-off draws each tile's current](doc/images/ir_lane_VDD.png)

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `kkr_tables_pkg.sv` is generated by `model/gen_tables.py` |
| `model/` | bit-exact Python model, table and vector generators, accuracy and loop studies |
| `tb/` | self-checking top-level testbench (`kkr_lane_tb`) |
| `tests/` | model tests, own latency, scan and four-state simulations, generated cases in `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/tile/`, `flow/lane/` | one Tcl script per layout stage, OpenROAD commands only; `flow/checks.mk` runs the own checks; `flow/spares.tcl` adds the spare clusters, `flow/lane/patch/` holds the generated patch |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `scripts/` | own checks: floorplan, SLVT share, IR estimate, breakdown and maps, clock reports, scan, four-state, flat timing, tile port arrivals, view comparison, hand-off comparisons, pin table and scan description, SPEF grounding, CI runner, spare reach, the ECO's paths, clock-only power; `scripts/eco/` finds the functional ECO's patch and places it on spares |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's limits; `*.virus.toml` (the default) and the other `*.WORKLOAD.toml` give the power workload; a `pending` file would list open items, and none is open |
| `designs/` | design descriptions for sign-off |
| `doc/` | plan (specification), interface, arithmetic, floorplans, design review, integration notes, IR maps |
| `runs/` | run table and records; `signoff.csv` holds the figures of the base's `tile-21` and `lane-55` (`--record`) with the patched lane's `excepted_endpoints` (`lane-60`, `--only exceptions --record`), which the release runs compare with |

## Building and testing

The project needs the machine's `signoff` command, the ASAP7 platform under `$FLOW_HOME`, and
the tools named in `tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the test command: model and script tests, sign-off of design, bench, coverage and mutants at both levels, latency simulations, the tile through global placement with equivalence, early sign-off and floorplan checks, the lane's early sign-off |
| `make tile-handoff` | tile from RTL to GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC |
| `make place-lane`, `make grt-lane` | lane from RTL to placement and global route |
| `make signoff` | both levels to GDS, the lane's patch on its base, the sign-off command on each (tile, then the patched lane), and the own checks (`make signoff-checks`: scan shift, four-state reset, flat timing in OpenSTA, IR maps, IR with the tiles at their landings, spare reach, the patch's paths); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | the hand-off views of both levels into `build/handoff`, each read back and compared (`doc/integration.rst`); after `make signoff`, whose scan shift simulations the scan description is compared with |
| `make handoff-joint-inputs` | the `apb_pwdata` and `apb_paddr` hold of the lane's models at SS, TT and FF with the layout tool's joint inputs on and off beside OpenSTA's, the evidence of `flow/handoff/allowances.txt` |
| `make power-workloads` | sign-off's power check with each workload that keeps the tiles busy (`make power-typical` and the like for one), tile then lane, and `scripts/power_bound.py` against the sign-off runs' virus power |
| `make final-lane gds-lane clock-lane` | the lane's stages up to `12_final`, its GDS and its own clock report; each stage saves its database under `build/lane` |
| `make lane-pictures` | the routed lane's pictures in `doc/images` |
| `make spares-tile spares-lane` | the spare cells' kinds, ties and reach on each level's final DEF (`scripts/spare_reach.py`), and the spare list that the ECO takes |
| `make lane-patch` | the functional patch of the changed RTL on the base lane's spares, written again into `flow/lane/patch` (`scripts/eco`) |
| `make eco-lane` | the patch on the routed base lane, its final stage and GDS in `build/lane_eco`, the lane that sign-off judges |
| `make eco-paths` | setup and hold of the paths through the patch at SS, TT and FF in both modes, on sign-off's extraction (part of `make signoff-checks`) |
| `make clock-power` | the clock-only power of the tile and the lane at TT, data held still, on sign-off's extraction |
| `make signoff-base` | the base's sign-off: the tile and the base lane at the base's commit `1eb2ae9` (release 1.2's RTL), in a git worktree beside the checkout on this build's layouts (`scripts/signoff_base.sh`); run once with `SIGNOFF_FLAGS=--release` |
| `make eco-picture` | the patched lane's south band with the ECO's spares and nets highlighted, into `doc/images/lane_eco_spares.png` |

`.ci/run` installs what CI needs and calls `make ci`.

## Open items and limitations

- Release 1.2's targets that the base misses after the spare cells (`runs/release-1.3-base.rst`):
  the tile's insertion at most 170 ps (170.9 ps; ten tree trials gave 181.9 to 202.6 ps on
  estimated wires for this placement, against 174.4 ps for release 1.2's), the top's cells inserted
  by hold repair at most 2,653 (3,100), and the tiles' registers within 25 ps of the top's mean
  (+25.1 ps at `u_tile5`, own clock report). A tree that kept the tiles' registers no more than 5 ps
  before the mean took 3,726 hold cells.
- The ECO's router jogged a net that the patch does not touch (`net81721`), so 90 nets differ
  from the base's against the 89 that the patch moved (DEF compared by hand). Holding every
  other net exactly would need the patch routed where the others are special nets, which was not
  done. Sign-off's `frozen` counts 4 cells added: the spare `TIEHIx1` cells,
  placed in the base with open outputs, that now drive the stand-ins' tied inputs; `base_layers`
  found no change.
- `make handoff` on the patched lane first failed one comparison (`handoff-13`): the models ask
  for 5.83 ps more hold than the netlist on `apb_paddr[4]` at SS, against 5 ps. Its path passes an
  `AO221x1` whose `A1` carries the bit and `B1` its inverse, which the layout tool times as
  switching together; with joint inputs off the timers agree within 0.17 ps
  (`make handoff-joint-inputs`). `flow/handoff/allowances.txt` now lists the group at SS with a
  bound of 6.5 ps, as it lists `apb_pwdata`.
- Sign-off counts 836 excepted endpoints on the patched lane against the base's 824; which twelve
  endpoints are new under the exceptions was not read (`lane-60` recorded the figure).
- The ECO's cross-domain spare flops are listed by their spare names in `signoff/kkr_lane.toml`, so
  a new patch that picks other spares needs those two entries changed with it.
- `test=bias_rail` runs chained after `test=apb`, since sign-off takes at most twelve bench runs.
  Of 15 faults planted by hand in the new logic, four pass the bench: a clear that beats a capture
  at the same edge is not visible at the ports, the clamp's sign term is redundant, and the core
  reset of `rail_new` and the `!core_ready` term of `readback_rail` are masked because the bit is
  held at 0 while the rounds after a core reset arrive (`runs/rtl-freeze.rst`).
- The IR maps of the other workloads were not drawn for release 1.3.
- The bench's power-up releases `rst_n` after 6 clk cycles, shorter than the 4 pclk cycles that
  `doc/interface.rst` now asks for at power-up. The bench is two-state, where that is harmless, and
  the four-state test holds both resets for 10 pclk cycles. The corrected port statements of
  `runs/rtl-freeze.rst` ("Notes corrected to the design") lie within the bench's bounds, and no
  check asserts their tighter figures.
- Three targets of the recovery are missed, each after three attempts, and the top's HB count is
  over its target (the table at the top; `runs/release-1.2.rst` gives the attempts and limits):
  - lane power 274.98 mW against 261.81 mW in release 1.2 (275.82 mW in the base of release
    1.3). With every data pin held still, the clock network and the flops' clock pins draw 93.70 mW
    of it (94.06 mW in release 1.3, `make clock-power`), fixed by the flops and the clock rate; the other 180.4 mW follows the virus's data, 109.2 mW of it in the datapath. The flops
    are RVT `SDFHx1` and leakage is 0.01 mW at TT, so neither sizing nor Vt has room left;
    fewer flops or less logic per sample is an RTL change not made here.
  - placed cells 265,703 against 252,995, of which 231,282 are the synthesized logic.
  - the top's registers at 493.3 ps after the clock port at SS against 400 ps, with the tree
    builder's clock. Each repeater stage takes 35 to 80 ps at SS, and the far tiles' pins,
    467 um from the port, are reached in 288 to 360 ps, so with the tile's own 180 ps the top's
    registers cannot come near 400 ps from this port. Three designed distributions were tried
    (`runs/lane-37_clock_trunk.rst`, `runs/lane-52_designed_clock.rst`); the best routed with the
    top's registers at 530.8 ps and more hold cells.
  - the top's HB cells are 2,884, of which 463 are port buffers that hold repair resized; the
    cells that hold repair inserted are 2,420, within the 2,450 of the target.
- The lane's models ask for up to 28.7 ps more hold on `apb_pwdata` at SS (19.7 ps at TT, 14.4 ps
  at FF; handoff-16) than OpenSTA gives for the netlist. The worst bits pass two `AO32x1` gates of the APB register file
  in series, each with two inputs on one net, which the layout tool that writes the models times
  as switching together and OpenSTA times one at a time; with joint inputs off the layout tool
  gives OpenSTA's figure within 0.04 ps on every bit (`make handoff-joint-inputs`,
  `runs/release-1.2.rst`). The model's figure is the physical one and on the safe side.
  `flow/handoff/allowances.txt` lists it with a bound of 32 ps at SS, 22 ps at TT and 16 ps at
  FF, and the read-back fails beyond it. A timer without joint inputs is optimistic for hold through such
  gates; on the release 1.2 layouts the layout tool's worst hold at FF moves by 0.16 ps at most
  with joint inputs on and off (`runs/release-1.2.rst`).
- Sign-off's power leaves out glitches: its activity comes from a simulation without cell delays.
- IR drop at the typical load was not run; it draws 5.9% less than the virus in a tile (power-04).
- The STIL scan description has not been read by a test generator.
- The lane's VDD drop passes with 0.33% to spare (1.673% against 2.0% on lane-63; 1.665% on
  release 1.2's lane-53), at the middle of `u_tile2`, where sign-off draws each tile's current at 12 nodes. Two VDD straps over each
  tile, 0.5 um to either side of its middle VSS strap, feed that point
  (`runs/lane-46_middle_strap.rst`, `runs/power-virus.rst`); with the tiles drawing at their
  landings the top reads 1.43% (1.40% on lane-53).
- The flow's sessions set each output delay against sign-off's edge (late at SS for setup, early at
  FF for hold), which makes the flow's output slacks agree with sign-off's within 0.5 ps where
  they were 29 to 68 ps pessimistic (`runs/lane-50_repeaters.rst`). One value cannot follow every
  corner, so the flow reads hold at SS and setup at FF at the outputs 220 to 250 ps looser than
  sign-off; those checks do not bind.
- The route stage's results move with small changes upstream: lane-42 stopped at -47 ps on the
  global routes, lane-44, lane-46 and lane-49 routed after repair rounds and annealing, and the
  same repeater flow gave 38,166 top cells on one grid and 40,957 on the next
  (`runs/lane-50_repeaters.rst`). The lane's stages run at four threads, the tile's at eight, so
  that a build repeats exactly.
- The floorplan's IR estimate (`scripts/ir_estimate.py`) models the twelve M7 strap pairs over a
  tile and not the two middle VDD straps.
- In CI the lane's early sign-off reads a netlist synthesized with the tile as a black box, so
  the tile's paths are not judged there.
