# Carmel-KKR

Carmel-KKR is the Kramers-Kronig field reconstruction subsystem of one receive lane of a
self-coherent direct-detection receiver. It takes 32 ADC samples per cycle, recovers the optical
field from the intensity alone (bias removal, square root and logarithm, a 31-tap Hilbert FIR on
the log-amplitude, carrier-tone removal before sine and cosine, field multiply) and hands 16
complex samples per cycle to the equalizer after a 2:1 half-band decimator. It is built on ASAP7
at 1.0625 GHz as eight identical hardened tiles (`kkr_tile`) in one row under a shared top
(`kkr_lane`).

![Placed tile, with the two pass-through flop columns in the north band](doc/images/tile_placement.png)

**Status: not signed off.** The tile gives SIGNOFF PASS (run `tile-14`). The lane, routed to a
GDS with the tile merged in (`lane-44`), gives SIGNOFF OPEN in its whole sign-off (`lane-45`,
recorded in `runs/signoff.csv`): 28 checks pass, and the one item open is the IR drop on VDD
at the tiles' terminals, 2.87% against 2.0%, which comes from the way the sign-off command draws a
hardened tile's current (`signoff/pending`, reason `tool:`). The own check that stands in for it,
with every tile drawing at its landings on sign-off's own network, reads 1.45% on VDD and 1.38% on
VSS and passes. The other own checks of `make signoff-checks` pass; the read-back of the lane's
timing models in `make handoff` misses on two port groups (see the open items). The RTL is frozen
(`runs/rtl-freeze.rst`).

![Lane VDD static drop on the virus run (lane-45): the bright squares are the tiles' terminals, where sign-off draws each tile's current](doc/images/ir_lane_VDD.png)

## Targets and measured results

Each figure names the run that gave it (`runs/runs.csv` and the records beside it). The figures
are sign-off's own unless a script is named.

| target | required | tile | lane |
|---|---|---|---|
| setup at SS, 941 ps, 5% OCV, 30 ps uncertainty | slack >= 0 | +37.4 ps (tile-14) | +18.3 ps (lane-45) |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +25.7 / +15.0 / +5.5 ps (tile-14) | +29.0 / +14.9 / +9.0 ps (lane-45) |
| shift mode, 10 ns | slack >= 0 | setup +3,224 ps, hold +5.5 ps (tile-14) | setup +345.0 ps, hold +9.0 ps (lane-45) |
| clock skew, insertion at SS | bounded | 14.3 ps, 225 ps (tile-14) | sign-off 54.8 ps, 559 ps (lane-45); own clock report 48.4 ps, 541.9 ps on the top's registers, the tiles' registers 15 to 27 ps after the top's mean (lane-44) |
| ports near the mean clock arrival | within 47 ps | 6.1 ps (tile-14) | 25.8 ps (lane-45) |
| IR drop at virus power | tile 0.4%, top 2.0% | 0.288% VDD, 0.337% VSS (tile-14) | VSS 1.47%; **VDD 2.87% at the tiles' terminals, open (`tool:`)**, 1.40% at the worst cell of the bands (lane-45); with the tiles at their landings 1.45% VDD, 1.38% VSS (`make ir-landings`, lane-45) |
| virus power | | 26.9 mW a tile (tile-14) | 270.7 mW: 8 tiles at 26.9 mW and the top's own cells at 55.7 mW (lane-45) |
| routing, DRC, LVS | clean | 0 violations, DRC and LVS pass (tile-14) | 0 overflow before detailed routing, 0 router violations, DRC (330 windows) and LVS pass (lane-44, lane-45) |
| signal layers | M1-M6 tile, M1-M7 top | M2-M6 (tile-14) | M2-M7 (lane-44) |
| throughput | 8*S in, 4*S out per cycle | | 32 in, 16 out per cycle (bench `test=virus`) |
| cells | tile 26,000, top 24,000 (first estimate 16,000) | 25,961 synthesized, 29,497 final | 23,729 synthesized, 45,596 final with repeaters and 5,342 hold buffers (lane-44); 231,254 over both levels (lane-45) |
| SLVT share (`scripts/slvt_share.py`) | at most 25% | 0% | 0% (lane-44) |
| utilization | tile 50% of its core | 60% of the tile's core by cell area (tile-14) | 44.1% of the core with the tiles; the bands' cells 6.5% of the core outside the tiles (6,281 um2 beside 64,964 um2 of tiles in 162,137 um2) (lane-45) |
| tile outline, aspect | 2:1 at 50% | 127.44 x 63.72 um (2.0:1) | die 1100 x 150 um (7.3:1) |
| channels between tiles | at most 10 um | | 6.05 um, one row |
| bias loop | at most 9 cycles | | 8 cycles, every tile on the same edge (`tests/run_latency.sh`) |
| exchange latency | 3 on transport, at most 5 | | 3 for every slot, 5 at most (`tests/run_latency.sh`) |
| bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | lines 100%, branches 100%, mutants 30/30 and 20/20 | lines 99.6%, branches 98.6%, mutants 30/30 and 20/20 (lane-45) |
| scan chains (`make scan-tile scan-lane`) | shift through every chain | 8 chains of 641 to 642 (tile-14) | 9 chains, 5,944 to 5,954 on clk and 171 on pclk, on the final netlist (lane-44) |
| no unknown control output after reset (`make four-state-tile four-state-lane`) | none | pass (tile-14) | pass, scan outputs included (lane-44) |
| flat timing across the hierarchy (`make flat-timing`) | slack >= 0 | | func +5.1 ps setup at SS, +5.5 ps hold at FF; shift +750.7 / +9.5 ps (lane-44, OpenSTA) |

The lane figures come from the layout that the flow of commit `1d1303a` builds (lane-44) and its
sign-off run lane-45; the tile figures from tile-14. The own checks on the lane ran on the same
layout, with the lane's SPEF from the flow's extraction and the tile's from sign-off's.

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
| `scripts/` | own checks: floorplan, SLVT share, IR estimate, breakdown and maps, clock reports, scan, four-state, flat timing, tile port arrivals, view comparison, hand-off comparisons and pin table, CI runner |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's limits; `pending` lists the open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | plan (specification), interface, arithmetic, floorplans, design review, integration notes, IR maps |
| `runs/` | run table and records, `signoff.csv` from the recorded tile and lane runs (`tile-12`, which `tile-14` matches, and `lane-45`) |

## Building and testing

The project needs the machine's `signoff` command, the ASAP7 platform under `$FLOW_HOME`, and
the tools named in `tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the test command: model and script tests, sign-off of design, bench, coverage and mutants at both levels, latency simulations, the tile through global placement with equivalence, early sign-off and floorplan checks, the lane's early sign-off |
| `make tile-handoff` | tile from RTL to GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC |
| `make place-lane`, `make grt-lane` | lane from RTL to placement and global route |
| `make signoff` | both levels to GDS, the sign-off command on each (tile, then lane), and the own checks (`make signoff-checks`: scan shift, four-state reset, flat timing in OpenSTA, IR maps, IR with the tiles at their landings) |
| `make handoff` | the hand-off views of both levels into `build/handoff`, each read back and compared (`doc/integration.rst`) |
| `make final-lane gds-lane clock-lane` | the lane's stages up to `12_final`, its GDS and its own clock report; each stage saves its database under `build/lane` |

`.ci/run` installs what CI needs and calls `make ci`.

## Open items

- Lane IR drop on VDD (`signoff/pending`, `tool:`): sign-off draws each tile's 38.4 mA at 12
  nodes, one in the middle of each of the tile's M6 supply pins, so most of its 2.87% at the
  tiles' terminals lies along the tile's own pins (12.8 of 21.5 mV on lane-34), where in silicon
  the tile's cells draw along the whole of those straps. No change of the top's grid gets that
  figure under 2.0% while the M7 landings stay where the tile's own IR run takes them
  (`runs/lane-34_ir_diagnosis.rst`, `runs/lane-44_ir_grid.rst`). `make ir-landings` stands in.
- Hold buffers: the top holds 5,342 (lane-44; lane-33 5,174) and each tile 1,727. Hold at SS binds,
  with 5% OCV on clock paths of 540 ps in the top and 228 ps in the tile. A hold budget of 15 ps
  at the tile's inputs, taken from their real drivers, saved 17% of the tile's but broke the
  specification's port limit of 0 (`runs/tile-13_input_hold_budget.rst`).
- The top's clock is the tree builder's: 541.9 ps of insertion and 48.4 ps of skew at SS
  (lane-44). A designed trunk to the tiles' pins balanced the tiles within 4 ps but put the
  registers 130 to 180 ps later (`runs/lane-37_clock_trunk.rst`); stronger clock buffers
  shortened the tree and overflowed (`runs/lane-38_flow_trials.rst`).
- The layout tool's timer judges the lane's outputs 42 to 58 ps more pessimistically than
  sign-off, from the edge it takes at the port budgets' reference pin, so the flow pads and
  repairs outputs that sign-off would pass (`runs/lane-38_flow_trials.rst`).
- The lane's timing models miss the whole netlist on `frm_out` clock-to-output (36 ps late at SS)
  and on `apb_pwdata` hold (18 ps, on the safe side), so `make handoff` ends with a failure
  (`runs/handoff-01_views.rst`).
- The route stage's results move by tens of ps with small changes upstream: lane-42 stopped at
  -47 ps on the global routes, lane-44 routed after repair rounds and annealing.
- In CI the lane's early sign-off reads a netlist synthesized with the tile as a black box, so
  the tile's paths are not judged there.
