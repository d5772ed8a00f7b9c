run,level,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,slvt_pct,note
tile-01,tile,placement,63.5,0.0,-6.7,0.099,n/a,4356.8,27293,0.0,RTL 0fa5bcd; outline 127.44 x 63.72 um; hold with ideal clocks
tile-02,tile,power grid,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,stopped by the pin and strap check; pdngen offset is to the strap centre
tile-03,tile,global placement,30.9,0.0,n/a,0.099,n/a,4056.8,26544,0.0,equivalence inconclusive on a netlist older than the RTL; proved on one snapshot
tile-04,tile,global placement,30.9,0.0,n/a,0.099,n/a,4056.8,26544,0.0,ci-tile from a clean build in 84 s; fences legalized before the checks
lane-01,lane,placement,47.6,0.0,-93.8,n/a,n/a,4795.0,32171,0.0,bring-up on a placeholder tile view with flat arcs; die 1100 x 150 um; M9 pairs and scan links fixed
lane-ir-1,lane,IR estimate,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,grid sizing on the placeholder outline; chosen grid 1.01% at 20 mW per tile
lane-ir-2,lane,IR estimate,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,tile view 127.44 x 63.72 um; VDD 0.87% VSS 0.94% at 20 mW per tile; 45 mW fails at 2.25%
lane-02,lane,placement,-81.3,-1910.6,22.7,n/a,n/a,7594.5,56645,0.0,tile views of 127.44 x 63.72 um; platform average wire RC; worst tile 0 to decimator outputs 0-1
lane-03,lane,placement,60.1,0.0,23.7,n/a,n/a,7003.0,52984,0.0,signal wires estimated on M4 to M7; early sign-off PARTIAL; hold with ideal clocks
tile-06,tile,global route,59.3,0.0,n/a,1,n/a,4356.8,27293,0.0,placed database of tile-01; cuts M2-M3 0.20 and M4-M6 0.15; one track over on M2 at an M5 strap column by the south pins; stage fails
tile-07,tile,views,n/a,n/a,n/a,n/a,n/a,4356.8,27293,0.0,SS FF and TT views from the tile flow with one corner a session; TT view equal to the one that lane.mk wrote before
lane-04,lane,global route,n/a,n/a,n/a,10769,n/a,n/a,n/a,0.0,M4 to M7 estimate as in lane-03; repair had buffered the 2016 pass-through nets between tiles in the bands; stopped with GRT-0116
lane-05,lane,global route,-139.8,-9190.0,n/a,11,n/a,n/a,n/a,0.0,M4 to M7 estimate; pass-through nets between tiles left unbuffered; worst u_exchange wrap to tile xn_data
lane-06,lane,global route,-256.1,-33475.6,23.5,3,n/a,7389.6,54587,0.0,platform average RC; placement -32.3 ps TNS -258.6 ps; worst u_exchange to tiles 0 and 7
lane-07,lane,global route,-213.7,-27965.0,29.3,7,n/a,7304.2,54940,0.0,regions for the decimator wrap and the bias quarter sums; placement -5.5 ps TNS -5.5 ps
lane-08,lane,global route,-144.0,-827.5,16.9,4,n/a,6992.7,55364,0.0,next and previous relays of the exchange midway; placement -3.2 ps TNS -3.2 ps
lane-09,lane,global route,-65.2,-396.6,16.2,26,n/a,7805.4,59499,0.0,every relay group midway and the bias centre guided; placement 75.4 ps; first try stopped on overlapping regions (DPL-0036)
lane-10,lane,global route,12.4,0.0,20.9,20,n/a,7253.5,57973,0.0,relays at 0.6 of the way; regions 8 um clear of the row; placement 72.0 ps TNS 0; overflow on M4 at the bands' M5 strap columns; netlist after the kkr_apb_regs.sv edit
lane-10a,lane,global route,3.6,0.0,n/a,7,n/a,7253.5,57973,0.0,lane-10 placement; cut 0.10 on M4 to M7
lane-10b,lane,global route,10.3,0.0,n/a,4,n/a,7253.5,57973,0.0,lane-10 placement; cut 0.05 on M4 to M7
lane-10c,lane,global route,11.5,0.0,n/a,12,n/a,7253.5,57973,0.0,lane-10 placement; cut 0.05 on M4 alone
lane-10d,lane,global route,-13.2,-13.2,n/a,11,n/a,7253.5,57973,0.0,lane-10 placement; cut 0.10 on M2 and M3
lane-10e,lane,global route,12.4,0.0,n/a,20,n/a,7253.5,57973,0.0,lane-10 placement; 200 rounds against congestion
lane-11,lane,global route,-195.6,-500.7,22.4,7,n/a,7045.8,52512,0.0,lane-10 with the M4 to M7 estimate; placement -65.9 ps TNS -65.9 ps
lane-12,lane,global route,-70.6,-287.9,21.4,5,n/a,7639.3,59090,0.0,lane-10 at placement density 0.35; placement 52.7 ps; not kept
lane-13,lane,global route,-52.4,-76.8,22.2,5,n/a,7567.8,59374,0.0,lane-10 with the south regions 25 um clear of the row; placement 84.6 ps; not kept
tile-08,tile,global route,41.5,0.0,n/a,0,n/a,4337.2,27078,0.0,xn_data registers fenced at their pin fields; placement 41.9 ps; pins spread over each quarter had left 1 track
tile-09,tile,clock tree,28.9,0.0,10.0,n/a,n/a,4593.9,29255,0.0,skew 12.7 ps and mean insertion 249.1 ps at SS; hold 23.2 ps at SS and 10.0 at FF; 1708 hold buffers on the inputs
tile-10,tile,routed,26.4,0.0,5.7,0,0,4593.9,29255,0.0,extracted; hold 21.1 ps at SS and 5.7 at FF; skew 17.1/12.4/11.2 ps and insertion 232.7/163.7/125.7 ps at SS/TT/FF; GDS and views written
tile-11,tile,sign-off,30.5,0.0,5.5,0,0,4593.9,29255,0.0,sign-off of tile-10 FAIL: IR 0.451% VDD and 0.417% VSS; freeze_resume seed 11; xn_valid without buffer; figures are sign-off's; port buffers added after and passed electrical
tile-12,tile,sign-off,37.4,0.0,5.5,0,0,4630.6,29497,0.0,M5 straps 0.312 um (5 V5 cuts and 8/6/5 stack cuts); IR 0.288% VDD and 0.337% VSS at 26.9 mW; recorded run FAIL only on stale pending rows; PASS once they were removed
lane-14,lane,global route,-81.1,-826.7,26.3,11,n/a,n/a,n/a,0.0,routed tile views of tile-10; grid of lane-10; worst u_exchange wrap to xn_data of tiles 0 and 7; stage fails
lane-15,lane,global route,-149.8,-1258.5,20.3,14,n/a,n/a,n/a,0.0,VSS M5 straps halfway between the VDD straps; overflow still at strap columns; not kept
lane-16,lane,global route,-84.1,-1293.6,21.3,5,n/a,n/a,n/a,0.0,band straps on M3 in place of M5; no overflow left at a strap column; worst u_nco.tile_phase to tile 0
lane-17,lane,global route,-2.9,-2.9,16.4,7,n/a,n/a,n/a,0.0,tile pins timed at the view's latest clock tree path; NCO tile registers guided under their tiles; placement 81.2 ps
lane-19,lane,global route,4.1,0.0,14.6,17,n/a,n/a,n/a,0.0,lane-17 with routability-driven placement and the strip under the row held to 10%; not kept
lane-20,lane,global route,-94.2,-1143.8,n/a,2,n/a,n/a,n/a,0.0,lane-17 with one free site beside every cell in global placement
lane-21,lane,global route,39.8,0.0,n/a,1,n/a,n/a,n/a,0.0,lane-20 with setup repaired on the global routes and a second route; -94.2 ps before the repair
lane-25,lane,global route,42.2,0.0,n/a,17,n/a,n/a,n/a,0.0,lane-21 with 2.16 um more of the row blocked for cells; overflow gathered at the new edge; not kept
lane-26,lane,global route,42.9,0.0,n/a,14,n/a,n/a,n/a,0.0,lane-21 with M6 band straps at 21.6 um; not kept
lane-27,lane,global route,49.1,0.0,n/a,2,n/a,n/a,n/a,0.0,lane-21 with clock nets on M5 to M7; placement for the tree; grt-lane fails on the 2 tracks
lane-28,lane,clock tree,8.2,0.0,9.8,n/a,n/a,n/a,n/a,0.0,estimated; skew 24.5 ps and insertion 613.0 ps at SS; tiles' registers within 15 ps of the top's; 1632 hold buffers; scan_en nets at most 26 pins
lane-29,lane,routed,-24.2,-470.1,10.0,4,0,8245.5,63926,0.0,extracted; hold 17.7 ps at SS and 10.0 at FF; skew 37.7/36.9/47.1 ps and insertion 578.4/412.4/318.5 ps at SS/TT/FF; 5254 hold buffers in all; GDS with the tile merged; scan_en ICG nets over the slew limit
lane-30,lane,sign-off,-7.5,n/a,n/a,n/a,n/a,8245.5,63926,0.0,sign-off of lane-29; lvs grid macros pass; structure equiv rtl crossings fail; placement power ir error; timing and drc had not finished when this row was written
lane-31,lane,routed,32.7,0.0,10.0,0,0,6118.8,43143,0.0,netlist synthesized on tile-12's views; scan_out gates; scan_en tree by location; noise cures off; port budgets read on each stage's parasitics; sign-off --only: setup +38.7 ps SS; hold +9.6 ps FF; 9 scan_out ports without a buffer; not kept
lane-32,lane,global route,n/a,n/a,n/a,2,n/a,n/a,n/a,0.0,lane-31 with a buffer after each scan_out gate; 2 tracks over on the route stage's second global route; stopped there
lane-33,lane,routed,-5.6,-7.2,13.0,0,0,6411.1,45973,0.0,flow's final report; ECO stage -7.3 to +11.9 ps; repeaters under the south pins; padding in every stage; guides at 0.35; skew 57.9 ps and insertion 575.7 ps at SS; GDS with the tile merged
lane-34,lane,sign-off,11.1,0.0,12.2,0,0,6411.1,45973,0.0,whole sign-off of lane-33; every check passes but ir (3.08% VDD; 2.35% VSS); stale pending rows and no recorded lane figures fail power parasitics electrical slack record; 271.9 mW
lane-35,lane,sign-off,11.1,0.0,12.2,0,0,6411.1,45973,0.0,whole sign-off of lane-33 with --record and the pending list corrected; SIGNOFF OPEN; 28 checks pass; ir open (3.08% VDD; 2.35% VSS)
tile-13,tile,routed,34.3,0.0,4.8,0,0,4604.1,29323,0.0,input hold budget 15 ps from the measured drivers; 1436 hold buffers (1727); sign-off sdc check failed (min input delay above 0); not kept
tile-14,tile,sign-off,37.4,0.0,5.5,0,0,4630.6,29497,0.0,tile-12 layout again with views on sign-off's extraction; whole sign-off SIGNOFF PASS with the standalone-tile bench; 26.88 mW
lane-36,lane,routed,14.4,0.0,10.1,0,0,6296.6,44782,0.0,tile-13 views; flow's final report; flat check in sta PASS (+16.1 ps SS setup; +5.4 ps FF hold)
lane-37,lane,global route,-218.1,n/a,-43.1,0,n/a,n/a,n/a,0.0,clock trunk trial (H-tree to the tile pins; taps balanced by delay cells); registers at 705 to 780 ps SS; stopped before detailed routing; not kept
lane-38,lane,global route,-87.9,n/a,10.6,0,n/a,n/a,n/a,0.0,output budgets shifted for the flow by half the reference pin's early-late gap; stopped before detailed routing; not kept
lane-39,lane,global route,n/a,n/a,n/a,2,n/a,n/a,n/a,0.0,BUFx12f/16f/24 clock tree at 70 ps slew; insertion 559.5 ps SS at the tree stage; 2 tracks over after the route stage's repair; not kept
lane-40,lane,routed,14.1,0.0,9.5,0,0,6087.1,42473,0.0,tile-14 views; second repair on the route stage's global route; 4138 hold buffers; insertion 519.9 ps and skew 42.1 ps SS; flat check PASS (+15.5 ps SS; +5.5 ps FF)
lane-41,lane,routed,25.2,0.0,10.4,0,0,6303.3,44622,0.0,M9 pairs over the whole core; annealing after overflow on the route stage (3 tracks to 0)
lane-42,lane,global route,-47.4,n/a,8.7,0,n/a,n/a,n/a,0.0,lane-41 with the bands' M3 straps at 5.4 um; setup on exchange relays into u_tile0 whose clock came 120 ps late; stopped before detailed routing
lane-43,lane,routed,14.9,0.0,11.5,0,0,6435.3,46834,0.0,lane-41 with an M6 pair along the core's top edge; sign-off --only power ir: VDD 2.87% at u_tile2 (bands 2.45%); VSS 2.00%; 272.3 mW; flat check PASS
lane-44,lane,routed,5.7,0.0,8.5,0,0,6280.6,45596,0.0,lane-43 with the bands' M3 straps at 5.4 um; sign-off --only power ir: VDD 2.87% at u_tile2 only (bands 1.40%); VSS 1.47%; 270.7 mW; flat check PASS (+5.1 ps SS; +5.5 ps FF); scan shift and four-state PASS
lane-45,lane,sign-off,18.3,0.0,9.0,0,0,6280.6,45596,0.0,whole sign-off of lane-44 with --record; SIGNOFF OPEN; 28 checks pass; ir open on drop/VDD only (2.87% at u_tile2 from the tool's tile model; pending tool:); VSS 1.47%; 270.7 mW; skew 54.8 ps; port skew 25.8 ps
lane-46,lane,routed,17.7,0.0,11.5,0,0,6299.6,45129,0.0,lane-44 with a 13th VDD M7 strap over each tile beside its middle VSS strap; sign-off --only power ir: VDD 1.88% at u_tile2 (bands 1.44%); VSS 1.47%; 271.8 mW
tile-15,tile,sign-off,37.4,0.0,5.5,0,0,4630.6,29497,0.0,clean make signoff SIGNOFF_FLAGS=--record of commit 4431f25 (release 1.0); same 13_final.def as tile-14; IR fed at 156 VDD landings; SIGNOFF PASS (26 passed; lock n/a outside the project tree); IR 0.288%/0.337%; 26.88 mW
lane-47,lane,sign-off,18.7,0.0,10.7,0,0,6299.6,45129,0.0,clean make signoff SIGNOFF_FLAGS=--record of commit 4431f25 (release 1.0); same 12_final.def as lane-46; SIGNOFF PASS (28 passed); hold SS/TT/FF +31.4/+20.9/+10.7; IR VDD 1.88% VSS 1.47%; 271.8 mW; skew 45.6 ps; port skew 19.4 ps; own checks PASS
tile-16,tile,sign-off,37.4,0.0,5.5,0,0,4630.6,29497,0.0,signoff run --release of commit 0fd5a90 (release 1.1) on the build of tile-15 from a clean clone beside the locked limits; SIGNOFF PASS (28 passed; lock included); same figures as tile-15
lane-48,lane,sign-off,18.7,0.0,10.7,0,0,6299.6,45129,0.0,signoff run --release of commit 0fd5a90 (release 1.1) on the build of lane-47 from a clean clone beside the locked limits; SIGNOFF PASS (30 passed; lock included); same figures as lane-47; tiles counted with tile-15's 26.88 mW
tile-17,tile,sign-off,n/a,n/a,n/a,0,0,4630.6,29497,0.0,"signoff run --only power,lvs,ir of the tile-15 layout at commit 681ecb6 on the new virus; IR fed at 168 VDD landings; all three pass; VDD 0.289% VSS 0.342%; 28.78 mW"
lane-49,lane,routed,20.0,0.0,11.4,0,0,6358.2,46217,0.0,"release 1.1 lane (lane-46 flow) with a second middle VDD strap over each tile (commit 69e15cd); route stage annealed one track; sign-off --only power,ir: VDD 1.755% VSS 1.571% at 290.02 mW; --only slack,clocks pass (hold SS/TT/FF +32.5/+20.5/+11.4; skew 54.8 ps); ir-landings 1.61%/1.42%"
lane-50,lane,routed,26.5,0.0,10.4,0,0,5720.7,40957,0.0,"lane-49 netlist and grid with the repeater changes of commit 581d990 at 4 threads; sign-off --only slack pass (hold SS/TT/FF +26.8/+17.7/+10.4) and --only power: 286.49 mW with the top at 56.26 mW; 11,967 flow repeaters and 3,690 hold cells"
tile-18,tile,sign-off,32.3,0.0,1.1,0,0,4498.4,28235,0.0,"whole sign-off of the commit d9753e1 tile on the new virus; 27 checks pass and record fails on six figures that moved since release 1.0; insertion 163.1 ps SS; 464 hold cells; 27.568 mW; IR 0.334%/0.317%"
lane-51,lane,sign-off,36.4,0.0,10.0,0,0,5576.0,39823,0.0,"whole sign-off of the commit 4c56021 lane on tile-18's views; 28 checks pass and levels and record fail (tile-18 fails record; figures moved since release 1.0); 274.98 mW with the top at 54.44 mW; IR 1.665%/1.497%; top registers 493.3 ps SS; 2,420 hold cells; flat timing PASS"
lane-52,lane,sign-off,11.8,0.0,4.9,0,0,n/a,42202,0.0,"designed clock distribution on the lane-50 flow (trial, not kept); sign-off --only slack,clocks pass; top registers 530.8 ps SS; tiles' registers -4.4 to +11.0 ps; 4,412 HB cells"
tile-19,tile,sign-off,32.3,0.0,1.1,0,0,4498.4,28235,0.0,"make signoff SIGNOFF_FLAGS=--record from a clean clone of 73ee3cd beside the locked limits (release 1.2 build); SIGNOFF PASS (27 passed; lock included); 13_final.def equal to tile-18's; 27.568 mW; insertion 163.1 ps; 464 hold cells; IR 0.334%/0.317%"
lane-53,lane,sign-off,36.4,0.0,10.0,0,0,5576.0,39823,0.0,"make signoff SIGNOFF_FLAGS=--record from a clean clone of 73ee3cd beside the locked limits (release 1.2 build), 98.9 minutes with the tile and the own checks; SIGNOFF PASS (29 passed; lock and levels included); 12_final.def equal to lane-51's; 274.98 mW; IR 1.665%/1.497%; latency 513.6 ps; flat timing, scan, four-state and ir-landings pass"
tile-20,tile,sign-off,32.3,0.0,1.1,0,0,4498.4,28235,0.0,"signoff run --release of commit 8a4521d (release 1.2) on the build of tile-19 from a clean clone beside the locked limits; SIGNOFF PASS (28 passed; lock and record included), 11.2 minutes; same figures as tile-19"
lane-54,lane,sign-off,36.4,0.0,10.0,0,0,5576.0,39823,0.0,"signoff run --release of commit 8a4521d (release 1.2) on the build of lane-53 from a clean clone beside the locked limits; SIGNOFF PASS (30 passed; lock, levels and record included), 72.5 minutes; same figures as lane-53; tiles counted with tile-19's 27.57 mW"
tile-21,tile,sign-off,34.5,0.0,3.4,0,0,4526.9,28406,0.0,"release 1.3 base: the tile with 252 spare cells in 12 clusters and the inputs' hold repair on the routes (commit 753199f); signoff run --record; SIGNOFF PASS (27 passed); hold SS/TT/FF +15.1/+9.4/+3.4; insertion 170.9 ps; IR 0.334%/0.338%; 27.65 mW; spare reach 21.0 um"
lane-55,lane,sign-off,44.2,0.0,9.9,0,0,5647.2,40279,0.0,"release 1.3 base: the lane with 508 spare cells in 24 clusters and the tree chosen from four trials (commit 753199f) on tile-21's views; signoff run --record; SIGNOFF PASS (29 passed); hold SS/TT/FF +37.7/+23.7/+9.9; latency 494.0 ps; skew 37.1 ps; IR 1.673%/1.507%; 275.82 mW; spare reach 56.3 um"
tile-22,tile,sign-off,34.5,0.0,3.4,0,0,4526.9,28406,0.0,"signoff run --release of the tile-21 layout, started at commit 6aa17b6 with runs/signoff.csv as committed a minute later in 1eb2ae9; SIGNOFF PASS (28 passed; lock and record included), 11.2 minutes; the released tile of release 1.3"
lane-56,lane,sign-off,n/a,n/a,n/a,0,n/a,5647.2,40279,0.0,"the first functional patch on lane-55 (commit 81ef4e2); signoff run --record, stopped before routing's result: frozen, equiv, rtl, structure, crossings, slack, clocks, ir, lvs and drc passed, electrical failed (25 pins over the 320 ps slew limit at SS, 4 APB ports into spare gates without a port buffer)"
lane-57,lane,sign-off,n/a,n/a,n/a,0,n/a,5647.2,40279,0.0,"the patch of commit 3ba5792 on lane-55; signoff run --release, stopped: lvs failed on a GDS made before the last patch (2,433 shapes missing)"
lane-58,lane,sign-off,n/a,n/a,n/a,0,n/a,5647.2,40279,0.0,"the patch of commit 67554ba on lane-55; signoff run --release (a first start stopped when the disk filled), stopped after electrical failed on 2 pins (363 ps against 320 at SS, one net repeated by an XNOR2x1 stand-in into two 85 um branches); lock, frozen, equiv, rtl, structure, bench, coverage, mutants, gatesim, placement, lvs, parasitics, slack and corners passed"
lane-59,lane,sign-off,32.8,0.0,10.0,0,0,5647.2,40279,0.0,"the patch of commit 0bcdbfa on lane-55 (the patched lane of release 1.3); signoff run --release, 66.2 minutes: 29 passed, levels failed (tile-21's run predates the RTL change) and record failed (excepted_endpoints 836 against 824); frozen: 4 cells added (spare ties now driving), 0 removed, resized or moved, 90 nets rerouted; 275.83 mW; IR 1.673%/1.507%"
tile-23,tile,sign-off,34.5,0.0,3.4,0,0,4526.9,28406,0.0,"signoff run --release of the tile-21 layout against the changed RTL (STATUS.BIAS_RAIL) at commit 8b03302, -j 12; SIGNOFF PASS (28 passed; lock and record included), 7.5 minutes; hold SS/TT/FF as tile-21; the tile run that the patched lane's levels check takes"
lane-60,lane,sign-off,n/a,n/a,n/a,n/a,n/a,5647.2,40279,0.0,"signoff run --only exceptions --record of the patched lane of lane-59 at commit 8b03302: exceptions PASS, excepted_endpoints 836 (the base: 824) written to runs/signoff.csv; SIGNOFF PARTIAL, 24.8 minutes"
tile-24,tile,sign-off,34.5,0.0,3.4,0,0,4526.9,28406,0.0,"make signoff-base SIGNOFF_FLAGS=--release (the target as committed in a3ab743): signoff run --release at commit 1eb2ae9 (release 1.2's RTL, the base's records) in a worktree, on the tile-21 layout of the working build, -j 8; SIGNOFF PASS (28 passed; lock and record included); the tile run that the base lane's levels check takes"
lane-61,lane,sign-off,44.2,0.0,9.9,0,0,5647.2,40279,0.0,"make signoff-base SIGNOFF_FLAGS=--release: signoff run --release of the base lane (lane-55's layout) at commit 1eb2ae9 in the same worktree, -j 8, after tile-24; SIGNOFF PASS (30 passed; lock, levels and record included), tile-24 and lane-61 70.8 minutes together; figures as lane-55: hold SS/TT/FF +37.7/+23.7/+9.9, 275.82 mW, IR 1.673%/1.507%"
tile-25,tile,sign-off,34.5,0.0,3.4,0,0,4526.9,28406,0.0,"clean checkout of f99d8d3 in a clone with build/ a link to an empty folder: make tile-handoff eco-lane gds-lane (both levels, the base and the patch from RTL to GDS, 7.2 minutes), then make signoff SIGNOFF_FLAGS=--release: the tile's signoff run --release SIGNOFF PASS (28 passed), about 10.5 minutes; figures as tile-21; the DEFs, netlists and views equal the working build's"
lane-62,lane,sign-off,n/a,n/a,n/a,n/a,n/a,5647.2,40279,0.0,"the lane's signoff run --release in the same make signoff after tile-25: size, equiv and gatesim ERROR (no file build/lane_eco/synth/kkr_lane.v: make signoff-lane did not build the changed RTL's synthesis that signoff/kkr_lane.toml names, fixed in c33279e); stopped after gatesim when the machine restarted"
tile-26,tile,sign-off,34.5,0.0,3.4,0,0,4526.9,28406,0.0,"the clone pulled to c33279e, make signoff SIGNOFF_FLAGS=--release again (the layouts of tile-25 kept, as make found them current): the tile's signoff run --release SIGNOFF PASS (28 passed, release true, nothing not run), 9.3 minutes; hold SS/TT/FF +15.1/+9.4/+3.4 ps, 27.65 mW; the released tile's run"
lane-63,lane,sign-off,32.8,0.0,10.0,0,0,5647.2,40279,0.0,"the same make signoff SIGNOFF_FLAGS=--release at c33279e after tile-26: the changed RTL's synthesis (equal to the working build's, md5), then the patched lane's signoff run --release -j 8, SIGNOFF PASS (31 passed: lock, frozen, levels and record among them; release true, nothing not run), 65.2 minutes; frozen: 4 cells added (spare ties now driving), 0 removed, resized or moved, 90 nets rerouted; hold SS/TT/FF +37.7/+23.7/+10.0 ps, shift setup +350.2 ps, 275.83 mW, IR 1.673%/1.507%; the released lane's run"
