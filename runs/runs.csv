run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
synth_lanes4,2026-12-19,uncommitted,synthesis,,,,,,9520,72585,"LANES=4, LVT RVT SLVT, no adder map, -noabc, hierarchical; 9,767 ABC buffers, 10,874 flops, 34.2% SLVT"
synth_lanes3,2026-12-19,uncommitted,synthesis,,,,,,8179,61708,"LANES=3, same settings; 8,358 ABC buffers, 10,204 flops, 36.1% SLVT"
place_lanes4,2026-12-19,uncommitted,placement,-3057.1,-3421,-0.8,0,,10066,68470,"LANES=4; WNS is test_mode->reg_ack under TEST_PINS_FREE (constraint); clk group -121.7 (ret_desc->malformed_events), reg-to-reg -9.1; 161 logic cells in soft channel blockages; 47.3% util, 26.4% SLVT"
place_lanes3_hard,2026-12-19,uncommitted,resize (detailed placement failed),,,,,,,,"LANES=3, hard channel blockages; DPL-0034: 31 repair wire buffers stranded inside the group-table channels"
place_lanes3_soft,2026-12-20,uncommitted,placement,-109.1,-1511,-0.3,0,,8916,59446,"LANES=3, soft channel blockages, logic moved out after global placement; 96 logic cells back in channels after legalization; clk -109.1 (ret_desc->malformed_events), -67.4 context count->group table addr_in; 27.8% SLVT"
place_lanes3_mouths,2026-12-20,uncommitted,placement,47.4,0,-6.0,0,,8927,60188,"LANES=3, RTL with the return malformed count registered and the bank address fixes; soft blockages on channel mouths only, 4 rounds of moving logic out still left 81 cells; global-route RC WNS -7.7, TNS -28; 26.7% SLVT; supplies connected"
place_lanes3_mouths_hard,2026-12-20,uncommitted,detailed placement (check failed),,,,,,,,"LANES=3, hard blockages on channel mouths only; DPL-0004/0033: 590 endcaps and taps left inside the blockages, since tapcell cuts rows around macros only"
place_lanes3_cut,2026-12-20,uncommitted,placement,81.1,0,-6.0,0,,8891,59074,"LANES=3, hard mouth blockages with rows cut; keep-outs clean (0 logic in channels or halos); global-route RC WNS -11.2, TNS -19; 27.4% SLVT; VDD not connected: rows in a residue channel met no VDD strap (M9 at 10.8 um a net) and pdngen added floating M9 pieces"
place_lanes3,2026-12-20,3485b6c,placement,64.7,0,-6.8,0,,8860,58581,"LANES=3 baseline, repeated on this commit with identical figures: hard mouth blockages with rows cut, M9 at 4.32 um a net, column and table halos abutted; global-route RC WNS 36.3, TNS 0; supplies connected; keep-outs clean; 47.2% util, 26.9% SLVT"
cts_trial,2026-12-20,dad8289,clock tree (setup repair only),5.1,0,-245.0,,,9310,60948,"LANES=3 on place_lanes3; BUFx12/8/4 LVT, clock RC on M5, macros on own BUFx12 from the register tree; insertion 1064 ps, skew 469 ps at SS (clock_tree.py); builder split 189 clock gates from 1306 flops and put 10 delay buffers (175 ps FF) ahead of the register tree; 7,722 hold endpoints, hold repair stopped at -218.7 ps; not routed"
cts_a,2026-12-20,uncommitted,clock tree (no repair),,,,,,,,"place_lanes3; leaf clock gates (ICGx2, 20 flops) and the flow's tree builder on the port nets; arrivals 397 to 660 ps at SS with the platform's clock RC"
cts_c,2026-12-20,uncommitted,clock tree (no repair),,,,,,,,"place_lanes3; own levels of 64, 16, 4 above the leaves, no pin buffer; arrivals 380 to 494 ps (platform RC)"
cts_d,2026-12-20,uncommitted,clock tree (no repair),,,,,,,,"place_lanes3; levels 128, 32, 8, ICGx4 leaves of 16 flops, BUFx16f at the pin; arrivals 299 to 377 ps (M5 RC)"
cts_r,2026-12-20,d2fd5a5,global route,0.019,0,10.0,0,,,,"place_lanes3 with cts_d's tree balanced down to BUFx2, repaired at both corners; 5,276 hold buffers after the tree and 401 after global route; arrivals 331 to 406 ps at global route; 21.8% routing usage"
cts_v3,2026-12-20,uncommitted,clock tree (no repair),,,,,,,,"place_lanes3; root split two ways, BUFx24 at the pin, no downsizing; arrivals 314 to 397 ps at global route"
cts_v4,2026-12-20,uncommitted,clock tree (no repair),,,,,,,,"cts_v3 balanced down to BUFx4; arrivals 335 to 399 ps at global route"
cts_v5,2026-12-20,uncommitted,clock tree (no repair),,,,,,,,"place_lanes3; one level of 32 BUFx24 above the leaves; arrivals 306 to 399 ps at global route"
place_frozen,2026-12-20,bb5888d,placement,22.3,0,-0.3,0,,8923,58954,"frozen RTL (class order flags, reset handshakes on clock edges); global-route RC WNS 19.2, TNS 0; 47.4% util, 26.7% SLVT; 10,394 scan flops in 32 chains of 87 to 334, all ending on reset flops"
route_ndr_wide,2026-12-20,13093e7,detailed route (stopped),0.181,0,10.0,0,36,,,"place_frozen with the two-way root split and double-width, double-spacing NDR on the upper clock nets; global route 0 overflow, 22.0% usage, 4,955 + 225 hold buffers; detailed route stuck at 36 Rect Only violations, all on the NDR clock nets (M4 to M6), stopped at iteration 17; arrivals 312 to 382 ps at global route"
route_span_wide,2026-12-20,e3a1b43,detailed route (stopped),2.238,0,10.0,0,,,,"as route_ndr_wide with leaf groups limited to 40 um and leaves upsized above 60 ps; 4,621 + 270 hold buffers; arrivals 313 to 358 ps at SS and 240 to 280 ps at TT at global route, clock pin slew at most 45 ps at TT; stopped in detailed route since its NDR carried the same double width"
route_spaced,2026-12-20,101e9fa,final (GDS),24.6,0,-5.1,0,35,9562.6,65418,"whole sign-off: setup +24.6 ps SS, hold -5.1 ps FF (16 scan-in endpoints), 12 pins over slew at SS, IR drop 34.2% VDD and 62.0% VSS, 35 M6.W.2 markers at the macro via stacks, everything else passed; detailed route clean; 4,621 + 381 hold buffers; clk 292 to 354 ps (skew 62.4) on the extracted design; 24.2% SLVT; power 136.4 mW"
route_closure_1,2026-12-20,7611e1e,closure round (GDS),24.7,0,-1.7,0,35,9568.6,65453,"closure on route_spaced with the flow's extraction: 30 upper clock buffers upsized, 1 slew fix, 34 hold buffers; sign-off OPEN: hold -1.7 ps in shift at SS (3 scan-in ports), 11 pins over slew at SS, IR and DRC as before; 23 checks passed; clk 353.7 ps insertion, 61.6 ps skew"
route_closure_2,2026-12-20,uncommitted,closure round (crashed),,,,,,,,"closure with the vias given the platform's resistance, late leaves upsized and a hold pass in the shift mode: 553 cells changed, 699 net pins rerouted; the incremental global route left two pins of the output net egr13_copy[39] without guides, and detailed routing stopped (checkConnectivity break, then a segmentation fault); round 1 kept"
route_closure_2b,2026-12-20,uncommitted,closure round (stopped),,,,,,,,"route_closure_2 with every port net held from repair: 549 cells changed, 691 net pins rerouted; the incremental global route left 12,000 pins without guides and detailed routing reported broken nets (net1007, return_event, scan_in[17]); stopped, round 1 kept"
place_grid,2026-12-20,8452262,placement,3.5,0,-0.2,0,,8924,58931,"frozen RTL on the grid with M8 across the core (M9 1.16 um, M8 0.24 um on own-net rails), slew and capacitance margins 15; global-route RC WNS -13.1; 47.4% util, 26.8% SLVT"
route_grid,2026-12-20,8452262,detailed route,-17.1,0,10.8,0,0,,,"place_grid; SLVT levels above the leaves, chains stitched again by leaf group after the tree (7,973 -> 832 leaf crossings), hold margin 15 and a shift-mode hold pass after the tree and after global route; 1,547 + 3 hold buffers after the tree, 120 + 4 after global route; global route 0 overflow, 22.91%; slack at global route after the shift pass -17.1 setup / +10.8 hold; detailed route 0 violations after 1 h 13 min at 12 threads; extracted: setup -12.25, hold -4.40 (flow session)"
route_grid_closure_a,2026-12-20,uncommitted,closure round (stopped),,,,,,,,"route_grid: 7 cells changed (setup 3, slew 2, hold 2 + 1 in shift); the incremental detailed route stopped on DRT-1231 (no access point on the SE pins of two untouched flops); the fallback routing every signal net again was stopped, to try the scan enable nets first"
route_grid_closure_1,2026-12-20,fd3e25e,closure round (GDS),-7.8,-0.032,0,0,14214,,62142,"route_grid with the flow's extraction, no margins: 7 cells changed; incremental detailed route stopped on DRT-1231 (SE pins of two untouched flops), the 300 scan enable nets routed again, 0 violations; whole sign-off: SIGNOFF FAIL, 24 passed, ir passes at 1.97% VDD / 1.67% VSS (the pending row to remove), open drc (14,202 V8.S.1-2 and 12 V8.W.1 at the new M8-M9 vias), slack (setup -7.8 ps SS func, 6 endpoints), electrical (3 pins 351-357 ps at SS); own checks pass: clk insertion 311.2 ps, skew 49.7 ps, SLVT 25.7%, scan flush 32/32, four-state RTL and netlist"
eco_trial_1,2026-12-20,fd3e25e,ECO detailed route (stopped),-41.1,,,,,,,"make eco on route_grid_closure_1 with the kit update: 0 banned instances, 13 cells changed (5 slew, 8 setup against -41.1 ps with 10% more M1-M7 capacitance); incremental detailed route at 1,392,415 violations at 30% of the first pass, stopped; cause not found"
route_grid_closure_2,2026-12-20,fd3e25e,closure round (stopped),19.7,,,,,,,"route_grid_closure_1 with setup margin 15 ps and slew and capacitance margins 25%: setup -7.85 ps on the flow's extraction at the start (sign-off -7.848), 92 cells changed (79 slew buffers, 12 resized, 1 hold buffer), +19.7 ps after repair; incremental detailed route stopped on DRT-1231 (SE pin of g_lane[1].u_lane/left_slot_q[0][4]) in its second pass, the 288 scan enable nets were being routed again when the session ended"
eco_trial_2,2026-12-20,uncommitted,ECO detailed route,3.9,,,,0,,,"make eco-route on route_grid_closure_1 (old grid) with the extraction in a session of its own and the scan enable nets routed again from the start: 0 banned instances, 13 cells changed (5 slew, 8 setup; -41.07 to +3.93 ps on the kit update's SPEF, hold +3.86 ps), 300 scan enable nets; incremental detailed route 6,091 violations after the first pass, 0 after the last (67 min at 4 threads); the session then stopped on a script edited while it ran, after writing the database; a trial only, since its start has the old grid"
route_grid2,2026-12-20,10ff54e,flow to GDS,-12.1,,-6.2,0,,,,"floorplan to GDS with no spread-grid M8-M9 arrays and the lowest VSS M8 strap one pitch up; placement and tree as route_grid (wns +3.5 ps placed, 1,547 + 3 hold buffers, leaf crossings 7,973 to 832); global route 141 + 5 hold buffers, setup -18.4 ps, hold +11.9 ps; detailed route 36,641 to 0 violations in 1 h 9 min at 11 threads; the flow's extraction -12.1 ps setup, -6.2 ps hold"
drc_base,2026-12-20,10ff54e,sign-off drc only,,,,,0,,,"signoff run --only drc on route_grid2's routed database: drc passes, no V8 marker; 81,512 markers in 19 rules that stock blocks break too"
route_grid2_closure_1,2026-12-20,10ff54e,closure round (GDS),18.0,,5.4,0,,,,"route_grid2 with setup margin 15 ps, slew and capacitance margins 25%, scan enable nets routed again before the incremental route: 96 cells changed (85 slew buffers on 64 nets, 1 resized, 3 + 1 hold buffers, 6 resized for setup), 291 scan enable nets, 0 routing violations in 26 min at 14 threads; whole sign-off stopped after 27 checks: setup +18.0 ps and hold +5.4 ps met (slack fails only on its pending row), electrical 6 pins of u_residue_store at 328-358 ps (AO222x2 drivers of a register file's write data, 137 um of wire, not seen by repair_design), ir 13.72% VDD / 41.21% VSS (no M8-M9 joint over the macros); 22 other checks passed"
ir_macro_arrays,2026-12-20,fc86971,IR outside the flow,,,,,,,,"route_grid2_closure_1's database with the grid built again in place by pdngen with M8-M9 arrays over the macros (4,093,409 shapes below M8 unchanged, 111,380 V8 cuts added, no V8 pair under 57 nm), sign-off's own IR scripts run directly on it: 2.43% VDD, 2.90% VSS"
eco_trial_3,2026-12-20,9460012,ECO to GDS,16.1,,5.8,,0,,,"make eco on route_grid2_closure_1 (a grid that fails ir): extraction in its own session, kit SPEF setup -13.5 ps hold +7.8 ps; 0 banned instances, 77 cells changed (68 slew and capacitance, 9 setup), +16.1 ps setup, +5.8 ps hold on the flow's estimate; 310 scan enable nets routed again, 0 violations in 35 min at 8 threads; check_banned.py and check_frozen_layout.py pass (18 macros, 1,157 pins); no sign-off run, a trial only"
route_grid2_closure,2026-12-20,fc86971,closure round (GDS),16.9,0,5.0,0,0,,62269,"route_grid2 with the grid rebuilt in place (M8-M9 arrays over the macros) and long-wire buffers: 115 cells changed (85 slew buffers, 1 resized, 19 wire buffers, 4 hold buffers, 6 setup resizes), 291 scan enable nets; detailed route 8,896 to 0 violations in 19 min at 14 threads; own checks: clk insertion 313.4 ps, skew 52.2 ps, port registers -27.7/+17.8 ps about 288.9 ps, reg_clk 114.3/29.9 ps, SLVT 25.7%, scan flush 32/32, xcheck RTL and netlist"
signoff_grid2,2026-12-20,faf2d2a,whole sign-off,16.9,0,5.0,,0,,,"signoff run signoff/mcs.toml -j 9 --record on route_grid2_closure: SIGNOFF PASS, 28 passed; setup +16.9 ps SS func, hold +5.0 ps shift FF, slew 263.2 ps worst, ir 2.43% VDD / 2.90% VSS, drc 0 (81,761 stock markers), power 138.2 mW; an earlier run on the same round, stopped after 19 checks, had passed slack and electrical but failed them on their pending rows"
eco_grid2,2026-12-21,bd4c074,ECO to GDS,17.1,,5.8,,0,,62342,"make eco ECO_CORES=8 on route_grid2_closure (the signed-off mcs): kit SPEF setup -15.1 ps hold +8.0 ps; 0 banned instances, 82 cells changed (73 slew and capacitance incl. 4 long-wire buffers, 9 setup: 3 upsized, 6 Vt swaps); 310 scan enable nets routed again, 8,279 to 0 violations in 32 min at 8 threads; eco-checks pass: no banned instance, 18 macros and 1,157 pins as frozen, clk insertion 322.8 ps, skew 54.5 ps, SLVT 25.7%, scan flush 32/32, xcheck"
handoff_grid2,2026-12-21,bd4c074,hand-off views,,,,,,,,"make -j 4 handoff on eco_grid2: LEF, Liberty at SS/TT/FF (one session each, no driving cell), pin order, netlist, SPEF, integration SDC read back alone and equal to the functional constraints; 7 min 25 s"
signoff_eco_grid2,2026-12-21,bd4c074,whole sign-off,6.5,0,5.9,,0,,,"signoff run signoff/mcs_eco.toml -j 8 --record on eco_grid2: SIGNOFF PASS, 30 passed (antenna, levels, faults, record N/A); setup +6.5 ps SS func, hold +5.9 ps shift FF, slew 254.2 ps, ir 2.43% VDD / 2.90% VSS, drc 0 (81,847 stock markers), power 138.7 mW, frozen 0 changes, rebuilt 5 of 5; 70 min"
clean_build_1,2026-12-21,0c99da3,make signoff from a clean clone,,,,,,,,"git clone to an empty build, make signoff at FLOW_CORES 11: synthesis to global route equal to route_grid2 (placement HPWL 616,671.7 um, same tree and global-route reports; the database differs by the grid's M8-M9 arrays over the macros, built at the floorplan now); detailed route 36,641 / 9,067 / 8,216 violations after passes 0-2 as in route_grid2; killed by the kernel for memory (16.4 GB) at 1 h 36 min with two whole sign-off runs beside it"
clean_build_2,2026-12-21,422d93c,make signoff resumed in the same clone,,,,,,,,"the same build resumed at detailed route with the closure round pinned at 14 threads; killed for memory again at 21 min (12.6 GB) beside the two release runs"
release_mcs,2026-12-21,6323c1e,release sign-off,16.9,0,5.0,,0,,,"signoff run signoff/mcs.toml --release -j 7 on route_grid2_closure: SIGNOFF PASS, 29 passed (frozen, antenna, rebuilt, levels, faults N/A), record 21 of 21 within bounds of runs/signoff.csv; 87 min beside release_eco"
release_eco,2026-12-21,6323c1e,release sign-off,6.5,0,5.9,,0,,,"signoff run signoff/mcs_eco.toml --release -j 7 on eco_grid2: SIGNOFF PASS, 31 passed (antenna, levels, faults N/A), rebuilt 5 of 5, frozen 5 of 5, record 21 of 21; 88 min beside release_mcs"
clean_build_3,2026-12-21,422d93c,make signoff resumed in the same clone,,,,0,,,,"the clean clone's build resumed at detailed route with nothing beside it but CI: violations 36,641 / 9,067 / 8,216 / 468 / 15 / 2 / 2 / 0 as route_grid2, 1 h 7 min at 11 threads; 6_final.def COMPONENTS and NETS sections byte-equal to route_grid2's (the grid differs by the macro M8-M9 arrays, built at the floorplan since fc86971); closure round at 14 threads: the same repair lines as route_grid2_closure (115 cells) and 8,896 violations after the first pass; stopped with the session before the end of the closure's route, so no sign-off run, ECO or hand-off from it"
eco_swap_1,2026-12-21,9200164,ECO swap and rebuild on a case,,,,,,,,"make eco-swap: the swap and rebuild sections of eco/eco.tcl run on one instance of each of the 132 banned masters; xp33: 36 swapped, 54 rebuilt into 123 cells, none left, netlist after equal to the one before by Yosys SAT over the Liberty functions (546 ports); SLVT sequential: 42 swapped to their LVT twins, none left, each equal to its replacement in Liberty (ff, latch, statetable, pin functions and clock-gate roles); 14 s. Its bad case (AOI333 rebuilt with a buffer, a rising-edge flop replaced by a falling-edge one) fails both checks"
clean_build_4,2026-12-21,5701235,make signoff resumed in the same clone,,,,,0,,,"the clean clone at 5701235 resumed at the closure round: closure lines and violations 8,896 / 878 / 533 / 26 / 9 / 9 / 0 as route_grid2_closure (52 min at 14 threads); mcs SIGNOFF PASS (27 passed, lock N/A from the clone folder), 106 figures equal to signoff_grid2 save RTL simulation time (setup +16.9 ps, hold +5.0 ps), runs/signoff.csv unchanged by --record, own checks pass; ECO eco_changes.tsv and netlist byte-equal to eco_grid2, DEF components, pins, nets and special nets equal; hand-off views rebuilt equal to the committed ones; mcs_eco SIGNOFF PASS (29 passed, rebuilt 5 of 5, frozen 5 of 5), 111 figures equal to signoff_eco_grid2 save RTL simulation time (setup +6.5 ps, hold +5.9 ps), ECO own checks pass; 06:59 to 10:10, no make error (runs/clean_build.rst)"
drc_eco_seed1,2026-12-21,482f802,sign-off drc only,,,,,0,,,"signoff run signoff/mcs_eco.toml --only drc --seed 1 -j 6 on eco_grid2: drc passes, 104 windows, 54 not in the sign-off run's draw; 82,291 markers in 18 stock rules; 1,503 s"
drc_eco_seed2,2026-12-21,482f802,sign-off drc only,,,,,0,,,"signoff run signoff/mcs_eco.toml --only drc --seed 2 -j 6 on eco_grid2: drc passes, 104 windows, 39 not in the draws before; 81,540 markers in 18 stock rules; 1,625 s"
drc_eco_seed3,2026-12-21,482f802,sign-off drc only,,,,,0,,,"signoff run signoff/mcs_eco.toml --only drc --seed 3 -j 8 on eco_grid2: drc passes, 104 windows, 23 not in the draws before; 82,780 markers in 19 stock rules; 1,295 s; with signoff_eco_grid2 and seeds 1-2, 220 of the die's 520 windows checked (scripts/drc_windows.py)"
clean_build_5,2026-12-21,2742124,make signoff from a fresh clone in one invocation,6.5,,5.9,,0,,62342,"a fresh clone of 2742124 with no build/ and an empty HOME, on a machine with nothing else running: make signoff in one invocation, 2 h 32 min, exit 0; mcs SIGNOFF PASS (28 checks), mcs_eco SIGNOFF PASS (30 checks, lock 2 of 2), every own check passing, runs/signoff.csv unchanged by both --record runs; mcs_eco setup +6.5 ps, hold +5.9 ps, drop 2.90%, power 138.7 mW of which 116.6 mW in the macros"
place_l4_a,2026-12-21,f17c328 (uncommitted tracker change),placement,62.6,0,-0.2,0,,10327,69521,"mcs_l4 on the kit update; an uncommitted order tracker change (claim hold) reached synthesis during the run, so the netlist (73,584 cells) is not the one that sized the die (75,425 cells, 204.39 x 265.68 um); residue column 26 um, table channels 16 um, released grid; global-route RC WNS 6.7, TNS 0 (r5_valid -> tracker -> allocator -> intake count); 0 overflow, 23.05%; 47.0% util, 24.7% SLVT; used to compare grids"
ir_l4_a,2026-12-21,f17c328 (uncommitted tracker change),sign-off power and ir (failed),,,,,,,,"signoff run signoff/mcs_l4.toml --only power,ir -D odb=3_place.odb of place_l4_a: both fail, extraction found no routed net; the workload ran on the placed netlist (7,385 copies per 1000 cycles) and its activity was kept for the own drop analysis"
drop_l4_released_grid,2026-12-21,f17c328 (uncommitted tracker change),own drop analysis at placement,,,,,,,,"place_l4_a, grid as released (M9 1.16 at 4.32, M8 0.24, 4 VSS 3 VDD): VDD 2.91%, VSS 6.04% at 18.4 mW of cells and 51 mW of macros; worst VSS over the residue column and table rows; with cells scaled by 5 (92 mW) VDD 5.74%, VSS 8.63%"
drop_l4_m8_full,2026-12-21,f17c328 (uncommitted tracker change),grid rebuild (failed),,,,,,,,"place_l4_a with M8 0.22 um over every rail: check_power_grid fails on VDD (PSM-0069), the macros' M4 VDD pins unconnected"
drop_l4_m8_wide,2026-12-21,f17c328 (uncommitted tracker change),own drop analysis at placement,,,,,,,,"place_l4_a with M8 0.40 um: VDD 2.75%, VSS 3.85%; worst VSS in the centre band between the VSS bumps (70, 120 um); with cells scaled by 5 VDD 5.51%, VSS 8.10%; chosen"
drop_l4_m9_wide,2026-12-21,f17c328 (uncommitted tracker change),own drop analysis at placement,,,,,,,,"place_l4_a with M9 1.97 um at 5.94 um and M8 0.40 um (5 VSS, 5 VDD): VDD 3.03%, VSS 4.91%; 50 and 72 source points against 75 and 96"
drop_l4_m9_narrow,2026-12-21,f17c328 (uncommitted tracker change),own drop analysis at placement (stopped),,,,,,,,"place_l4_a with M9 0.98 um at 3.24 um and M8 0.40 um (3 VSS, 2 VDD): VDD 3.46%; VSS stopped once VDD was worse"
place_l4,2026-12-21,f17c328,placement,50.2,0,-0.0,0,,10431,70702,"mcs_l4 from a fresh checkout of f17c328 with this run's files: make place-l4 at 7 threads; residue column 26 um, table channels 16 um, M8 straps 0.40 um; die 204.39 x 265.68 (75,425 cells at synthesis); global-route RC WNS -54.0, TNS -3007 (u_control group_index -> u_intake lane-0 descriptor entry, INVx1 on 14 fF and a BUFx2 on 34 loads); 0 overflow, 23.74%; 47.2% util, 25.1% SLVT; 32 chains of 87 to 354; reserve loop +362.5 ps worst into an issue gate on placement parasitics"
power_l4,2026-12-21,f17c328,sign-off power (failed),,,,,,,,"signoff run signoff/mcs_l4.toml --only power -D odb=place_l4's 3_place.odb -j 4: fails, extraction found no routed net; its workload activity (7,059 copies per 1000 cycles) feeds make drop-l4"
drop_l4,2026-12-21,f17c328,own drop analysis at placement,,,,,,,,"make drop-l4 on place_l4: VDD 2.60% (18.2 mV), VSS 3.74% (26.2 mV) at 18.0 mW of cells and 51 mW of macros; worst VSS in the west half of the centre band and over the residue column"
early_l4,2026-12-21,f17c328,sign-off early,,,,,,,,"signoff run signoff/mcs_l4.toml --early place_l4's 3_place.odb -j 4: SIGNOFF PARTIAL, lock, placement, exceptions, constrained, sdc passed, none failed"
check_floorplan_l4,2026-12-21,f17c328,floorplan check,,,,,,,,"make check-floorplan-l4 on place_l4: 7 of 7 passed (47.6% at the floorplan, 0 cells in halos or channels, 32 chains of 87 to 354), power sources match the bump model"
synth_release_base,2026-12-21,2742124,synthesis,,,,,,8374,62220,"make synth in a clone of release 1.0: three-lane netlist sha1 5ba027f3, 1_synth.odb sha1 02b816eb, the reference for the released levels after the lane define"
synth_define_a,2026-12-21,82f6876,synthesis,,,,,,8374,62220,"three lanes with the MCS_LANES default at the top of rtl/mcs.sv: same cells and the same 1_synth.odb, netlist differs from the release in 108 source attributes (line numbers) only; the default moved to rtl/mcs_defines.sv"
synth_define,2026-12-21,f17c328,synthesis,,,,,,8374,62220,"three lanes with the default in rtl/mcs_defines.sv: netlist byte-equal to the release's (sha1 5ba027f3); lane check passes; four lanes on the kit update 75,425 cells, 11,201 flops"
l4_function,2026-12-21,f17c328 (uncommitted copies hold),sign-off function at four lanes,,,,,,,,"signoff run signoff/mcs_l4.toml --only lock,design,bench,coverage,mutants: bench passes, workload 7,385 against 7,600 (goal not judged by --only), control mutants 13 of 20 (bar 14): FAIL"
l4_function2,2026-12-21,77fba9a,sign-off function at four lanes,,,,,,,,"four-round age arbiter: bench 16 of 16, coverage pass, mutants 27 of 30 pass, control 13 of 20 FAIL (survivors 94 95 96 99 101 103 109; 96 and 109 the return lane's stale flags)"
model_l4_hold,2026-12-21,77fba9a,reference model,,,,,,,,"python3 model/mcs_model.py --lanes 4 --arbiter rotation --hold lanes|copies --depth 8..12: lanes rule 7,082 (depth 8) to 7,368 (depth 12); copies rule 7,363 at depth 8; the loss at intake (2.76 descriptors a cycle, class waits 0.53, bank conflicts 0.46)"
model_l4_arbiter,2026-12-21,59635d9,reference model,,,,,,,,"age order and follow: rotation 7,363, follow alone 7,509, age alone 7,465, both with four rounds 7,675, with two rounds 7,680 (seeds 1 to 3: 7,666 to 7,687); three lanes unchanged at 5,917"
place_l4_age4,2026-12-21,77fba9a,placement,-206.1,-48959,-0.1,0,,,71342,"four-round age arbiter: 261 endpoints from u_control group_index through the group table's bank check and four rounds of arbitration into the intake lane entries; global route -252.8 ps; the arbiter was reduced to two rounds"
l4_function3,2026-12-21,77fba9a (uncommitted bench case),sign-off function at both sizes,,,,,,,,"duplicates run checks the exact drop cause of a duplicate held through a grant of its pair: four lanes control mutants 15 of 20 (96 and 94 caught), three lanes 16 of 20; both SIGNOFF PARTIAL with nothing failed"
place_l4_b,2026-12-21,59635d9,placement,-9.5,-50,-0.6,0,,10435,70695,"two-round age arbiter and four-lane hold: 74,701 cells at synthesis, 11,076 scan flops in 32 chains of 87 to 356, 47.2% utilization, 24.4% SLVT; global route -59.6 ps / -5,008 ps, 0 overflow (23.50%); reserve loop +147.5 ps worst into an issue gate, +398.0 ps from the ready flag"
drop_l4_b,2026-12-21,59635d9,own drop analysis at placement,,,,,,,,"make drop-l4 on place_l4_b: VDD 3.87% (27.1 mV), VSS 3.77% (26.4 mV) at 19.2 mW of cells and 51 mW of macros; worst VDD in the centre band between the VDD bumps at x 75 and 125 um"
drop_mcs_place,2026-12-21,f17c328,own drop analysis at placement,,,,,,,,"the same analysis on the released block's placement (released_check), sources of signoff/mcs.toml: VDD 3.05%, VSS 5.67% at 15.2 mW of cells, against sign-off's 2.43% and 2.90% on the routed block; the calibration of drop_l4_b"
l4_early_b,2026-12-21,59635d9,sign-off early,,,,,,,,"signoff run signoff/mcs_l4.toml --early place_l4_b -j 2: SIGNOFF PARTIAL, lock, placement, exceptions, constrained, sdc passed, none failed; 49,660 timed endpoints"
l4_function4,2026-12-21,59635d9,sign-off function at four lanes,,,,,,,,"signoff run signoff/mcs_l4.toml --only lock,design,bench,coverage,mutants -j 4: SIGNOFF PARTIAL, 5 passed; lines 99.5% (840 of 844), branches 98.9% (279 of 282), mutants 27 of 30, control 15 of 20; workload 7,710, first copy 8"
mcs_function4,2026-12-21,59635d9,sign-off function at three lanes,,,,,,,,"signoff run signoff/mcs.toml --only lock,design,bench,coverage,mutants -j 3: SIGNOFF PARTIAL, 5 passed; lines 99.5% (814 of 818), branches 98.9% (277 of 280), mutants 26 of 30, control 16 of 20; workload 5,934, first copy 8"
released_check,2026-12-21,f17c328,make signoff from a fresh clone in one invocation,6.5,,5.9,0,0,,62342,"the released levels after the lane define, all stages rebuilt (runs/released_unchanged.rst): same die, HPWL 616,671.7 um, route 36,641 to 0, closure 115 cells, ECO 82 cells; mcs SIGNOFF PASS (28 checks, setup +16.9 ps, hold +5.0 ps), mcs_eco SIGNOFF PASS (30 checks, setup +6.5 ps, hold +5.9 ps, rebuilt 5 of 5, frozen 5 of 5), runs/signoff.csv unchanged; the own clock tree check failed on reading the flow settings (exit 2 after 5 h 28 min), fixed in dcda460 and passing on both rebuilt databases (313.4/52.2 and 322.8/54.5 ps)"
ci_local,2026-12-21,767310b,.ci/run in a fresh clone,,,,,,,,"CI=true, empty HOME, four parts side by side: CI_EXIT=0 after 2,546 s; mcs and mcs_l4 function groups SIGNOFF PARTIAL with nothing failed, both flows through placement, early runs of mcs, mcs_eco and mcs_l4, floorplan checks of both sizes, lane check's bad case, ECO self-tests and swap case"
grid_l4_trials,2026-12-21,0fde5f7,own drop analysis of grids on the placed place_l4_b,,,,,,,,"grids rebuilt with pdngen on copies of place_l4_b, same workload activity, worst and p99.9 of the supply pins: as placed (M9 from 1.0 um) VDD 3.87/2.90%, VSS p99.9 3.50%; M8 three VSS and four VDD straps VDD 3.84/2.87%, VSS 5.26%; M8 two VSS and five VDD VDD 3.82/2.85%, VSS 6.28%; M9 1.46 um at 0.70 um spacing (illegal, a bound) VDD 3.65/2.68%, VSS 2.04%; M9 from 0.9 um VDD 3.50/2.51%, VSS 4.33% (runs/route_l4.rst)"
place_l4_c,2026-12-21,097d40e,placement and tree of mcs_l4 at density 0.55 with M9 from 1.0 um,,,,,,,,"stopped during the tree's repair (setup stalled at -39.6 ps on enables of clock gates) once the grid trials chose M9 from 0.9 um, which changes the floorplan"
place_l4_d,2026-12-21,068e6e8,"placement of mcs_l4 (M9 from 0.9 um, density 0.55)",-59.7,-4780,-5.9,0,,10461,71115,"make cts-l4 at 14 threads; placer target raised to 0.563; WNS -109.5 ps on a global route; centre band bins over 60% dense 471 -> 324 against place_l4_b; the empty area south of the east channel's mouth remains (pull of the table nets, runs/route_l4.rst); floorplan check 8 of 8 and sources VDD 80, VSS 90"
cts_l4_d,2026-12-21,068e6e8,clock tree and repair of mcs_l4,-18.8,,10.7,,,,,"192 gates and 582 clones, 124 leaf buffers, 26 macro buffers, levels 128/32/8/2; group latest 317.9 to 353.9 ps (tree builder's M5 estimate); repair -673.1 -> +0.1 ps on placement parasitics, -18.8 ps on the global-route estimate, hold +10.7 ps"
loop_l4_cts,2026-12-21,0fde5f7,reserve loop after the tree (make loop-report-l4 LOOP_STAGE=4_cts),1.8,,,,,,,"over every clone of each lane's issue gate, placement parasitics at SS: worst into an issue gate +35.3/+26.5/+54.4/+1.8 ps at lanes 0 to 3, from the context ready flag +111.5/+102.7/+130.5/+78.0 ps"
drop_l4_cts,2026-12-21,068e6e8,own drop analysis after the tree (make drop-l4 DROP_STAGE=4_cts),,,,,,,,"cells 25.9 mW with the tree; VDD worst 4.33% (p99.9 3.15%), VSS worst 5.03% (p99.9 4.43%); worst pins the macro clock buffers of bitmap bank 3 on a rail that one stack feeds, since M9 from 0.9 um leaves 204 rails in the residue channels with one stack (PDN-0195)"
drop_mcs_cts,2026-12-21,068e6e8,own drop analysis of the released block after its tree (released_check database),,,,,,,,"the calibration after the tree: VDD worst 3.33% (p99.9 3.09%), VSS worst 5.85% (p99.9 5.80%) at 21.2 mW of cells, against sign-off's 2.43% and 2.90% on the routed block"
ci_flow_l4_parts,2026-12-21,097d40e,make ci-flow-l4 and make ci-selftest of the new CI structure,,,,,,,,"on the placed derivative of this build: placement up to date, early run SIGNOFF PARTIAL 5 passed and floorplan check side by side, exit 0; self-tests all pass their bad cases, exit 0"
route_l4_d,2026-12-21,9263138,global and detailed route of mcs_l4,-6.4,,15.5,0,0,,,"make route-l4 at 14 threads (cts_l4_d database): global route 0 overflow (25.9% of M2 to M7), repair on its parasitics -196.3 -> -6.4 ps with one endpoint left, hold +15.5 ps; detailed route 55,692/16,100/14,924/870/39/7/4/4/0 in 68 min, peak 20 GB"
released_check_2,2026-12-21,097d40e,make signoff from a fresh clone (released levels),,,,,,,,"fresh clone, empty HOME, at nice 19 beside the derivative's flow; stopped at the released block's detailed route when memory ran short beside the derivative's closure round (16.4 and 22.8 GB); every stage before it equal to released_check: netlist sha1 5ba027f3, detailed placement HPWL 627,378.5 um, global route 933,817 um with setup -18.39 ps and hold +11.85 ps on its parasitics"
l4_ir_base,2026-12-21,9263138,sign-off power and ir of mcs_l4 on the routed database before its closure round,,,,,,,,"signoff run signoff/mcs_l4.toml --only power,ir on base/6_final.odb: power 143.4 mW at TT (macros 116.7 mW), drop VDD 2.75% at clock_leaf_126 (a macro clock buffer of bitmap bank 3), VSS 2.37%; both under the 3% limit"
closure_l4_d,2026-12-21,9263138,first closure round of mcs_l4 (make closure-l4),15.1,,9.3,0,0,,,"on the routed database's extraction (setup -32.7 ps, hold +9.3 ps): 26 macro clock buffers moved beside supply stacks, 2 late clock groups upsized, 175 slew buffers, 42 wire-slew buffers, 1 hold buffer, setup -29.2 -> +15.1 ps on the repair's timing; 275 cells changed, 271 net pins and 342 scan enable nets routed again: 11,931/1,023/585/17/11/11/0"
signoff_l4_r1,2026-12-21,5ec0a4e,whole sign-off run of mcs_l4 on the first closure round,0.1,,5.3,,0,10933.5,,"signoff run signoff/mcs_l4.toml -j 10 --record: SIGNOFF FAIL, 28 passed, electrical failed (23 pins over the 320 ps slew limit at SS, 25 at FF, all on one net of the round's slew repair, u_residue_store/net19227); setup +0.1 ps, hold +5.3 ps, drop VDD 2.36% VSS 2.37%, power 143.4 mW, drc pass, equiv pass, mutants 27/30 and 15/20, goals pass (die 54,302 um2); 35 min"
closure_l4_e,2026-12-22,c428834,second closure round of mcs_l4 (closure-again on closure_l4_d),15.4,,8.1,0,0,,,"on the first round's extraction (setup +0.1 ps, hold +8.1 ps): the 26 macro clock buffers moved again by the round's legalization offsets, 8 slew buffers, 1 wire-slew buffer, setup 8 endpoints -> +15.4 ps on the repair's timing; 38 cells changed, 57 net pins and 370 scan enable nets routed again: 7,512/618/244/5/3/3/0; its first attempt had stopped with a segmentation fault in dbModule::addInst on the first round's wire-slew buffer names, fixed in flow/wire_slew.tcl"
checks_l4_r1,2026-12-22,5ec0a4e,own checks on the first closure round of mcs_l4,,,,,,,74752,"banned masters none; four-state simulation of the RTL and the netlist 0 misses over 54 outputs; SLVT 23.7%; clk insertion 335.3 ps, skew 61.6 ps, port registers mean 301.0 ps; reg_clk 100.2 ps, 19.4 ps; 32 chains flushed, longest 366; floorplan check 8 of 8"
signoff_l4_r2,2026-12-22,c428834,whole sign-off run of mcs_l4 on the second closure round (stopped),-26.7,,,,,,,"signoff run signoff/mcs_l4.toml -j 14 --record, stopped once two checks had failed, before it recorded: electrical the same 23 pins of u_residue_store/net19227 (330.3 ps at SS), which neither round's slew repair sees since the net's driver slew is within the limit and its far loads are not; slack -26.7 ps at SS in func from u_handle_alloc/odd_valid_q into the bitmap 0 low macro, whose clock buffer the second round moved again on the first round's extraction; own checks on that database passed (insertion 335.7 ps, skew 62.0 ps, SLVT 23.7%, 32 chains flushed)"
closure_l4_f,2026-12-22,cfc1d0b,closure round of mcs_l4 with the load-slew repair (make closure-l4),15.1,,10.8,0,0,,,"on the routed database's extraction (setup -32.7 ps, hold +9.3 ps; the routed block's final report was written again first): 26 macro clock buffers moved beside supply stacks, 2 late clock groups upsized, loads of 12 nets split by location (41 BUFx6f, the wire's part over 240 ps; u_residue_store/net12394 of signoff_l4_r1's miss among them), 163 slew buffers in 129 nets, 42 wire-slew buffers, 1 hold buffer, setup -29.2 -> +15.1 ps on the repair's timing; 304 cells changed; detailed route 12,067 / 982 / 565 / 23 / 13 / 13 / 0 in 21 min at 14 threads, peak 22.7 GB; on the flow's extraction of the result setup -0.82 ps at SS (u_intake/return_count_q[1]), no input pin over 280 ps"
signoff_l4_quick,2026-12-22,cfc1d0b,sign-off slack and electrical of mcs_l4 on closure_l4_f,-0.8,,4.7,,,,,"signoff run signoff/mcs_l4.toml --only slack,electrical -j 4: electrical passes on every item but the pending row, which then had nothing under it (row removed); slack fails setup func SS by 0.822 ps at one endpoint (g_lane[1] r5_valid_q -> u_intake/return_count_q[1]), the same figure as the flow's extraction; hold +4.7 ps"
vt_l4,2026-12-22,cfc1d0b,timing ECO of mcs_l4 by threshold voltage (make vt-l4),7.4,,8.9,,,,,"flow/vt_round.tcl on closure_l4_f's database and the flow's extraction of it: rebuffer17314 BUFx2 LVT -> SLVT, u_order_tracker/_2869_ OR3x1 RVT -> LVT, none undone for hold; setup -0.82 -> +7.38 ps at SS (stopped by a lane 3 stage gate's enable path, all SLVT already); no cell moved, no wire changed; final report and GDS of variant vt; repair_timing -sequence vt_swap had stopped with a segmentation fault on the same database"
signoff_l4_g,2026-12-22,cfc1d0b,whole sign-off run of mcs_l4 on vt_l4 (stopped),,,,,,,,"make signoff-l4 in the working build: views rebuilt from vt_l4, then the sign-off run stopped by hand at 20 min, since rebuilt failed 0 of 5 (the committed views under handoff/l4 were still the first round's; make handoff-update-l4 then copied the new ones); lock, placement, size, structure, design, grid, equiv and crossings had passed; nothing recorded"
signoff_l4_h,2026-12-22,2bee0d8,whole sign-off run of mcs_l4 on vt_l4 (make signoff-l4),7.4,0,4.7,,0,10937,74781,"make signoff-l4 in the working build, resumed on route_l4's routed database (synthesis to detailed route up to date; the routed block's final report and GDS written again, closure_l4_f and vt_l4 up to date; views rebuilt): signoff run signoff/mcs_l4.toml -j 8 --record, 55 min: SIGNOFF PASS, 29 passed (frozen, antenna, levels, faults, record N/A); setup +7.4 ps func SS (g_lane[0] r5_valid_q -> g_lane[3] stage gate 129 ENA), hold +4.7 ps shift FF, slew 249.4 ps, capacitance 13.4 fF, drop VDD 2.35% VSS 2.37%, power 143.4 mW, drc 0 beyond 90,724 stock markers on 114 of 567 windows, equiv 11,082 registers, rebuilt 5 of 5, mutants 27/30 and 15/20, goals 7,710 / 8 / 54,302 um2; runs/signoff.csv gained 19 mcs_l4 rows"
checks_l4_h,2026-12-22,2bee0d8,own checks on the signed-off database of mcs_l4 (make l4-checks in make signoff-l4),,,,,,,74781,"banned masters none; floorplan check 8 of 8, power sources VDD 80 VSS 90; four-state simulation of the RTL and the netlist 0 misses over 54 outputs; SLVT 23.7%; clk insertion 335.4 ps, skew 61.6 ps, port registers mean 301.0 ps; reg_clk 100.2 ps, 19.4 ps; 32 chains flushed, longest 366"
release_l4_a,2026-12-22,2bee0d8,signoff run signoff/mcs_l4.toml --release on vt_l4 (stopped),,,,,,,,"-j 6 in the working build: lock, placement and the function group had passed and coverage had passed at 1,102 s when the machine was shut down; no verdict, nothing recorded"
drc_l4_seeds_a,2026-12-22,2bee0d8,make drc-seeds-l4 in make signoff-l4 (stopped),,,,,,,,"the drc draws after checks_l4_h in the working build: the machine was shut down during the first draw (--seed 1); no figure"
released_check_3,2026-12-22,647c042,make signoff from a fresh clone (released levels; stopped),,,,,,,,"fresh clone, empty HOME, nice 19 beside the derivative's sign-off: the frozen block's flow had reached its final report after a detailed route of 4,534 s when the machine was shut down; no verdict"
fresh_released,2026-12-22,0007985,make signoff from a fresh clone in one invocation,6.5,,5.9,,0,,62342,"fresh clone of 0007985, no build/, empty HOME, beside fresh_l4: exit 0 after 2 h 39 min; mcs SIGNOFF PASS (28 checks, setup +16.9 ps, hold +5.0 ps, drop 2.90%, 138.2 mW), mcs_eco SIGNOFF PASS (30 checks, setup +6.5 ps, drop 2.90%, 138.7 mW), every own check passing (eco insertion 322.8 ps, skew 54.5 ps, SLVT 25.7%), runs/signoff.csv unchanged by both --record runs; the first whole run since the clock tree check's fix in dcda460"
fresh_l4,2026-12-22,0007985,make signoff-l4 from a fresh clone in one invocation,7.2,0,5.2,0,0,10937,74781,"fresh clone of 0007985, no build/, empty HOME, beside fresh_released: exit 2 after 3 h 02 min; route as route_l4 (1,145,190 um global, same repair), closure round the same steps (12 nets and 41 buffers of load-slew repair, 304 cells) but its detailed route started from 8,761 violations (12,067 in the working build) and timing ECO -1.09 -> +7.16 ps; sign-off 28 passed, rebuilt failed on one entry of the committed SS view (ret_desc[3] setup constraint -108.73 against -109.90 ps), the committed views being the working build's; own checks all PASS (insertion 335.3 ps, skew 61.5 ps, SLVT 23.7%, 32 chains flushed, longest 366, xcheck 0, banned none, floorplan 8/8); drc draws seeds 1 to 3 PASS, 255 of 567 windows (45.0%); the cause of the working build's different closure route was not traced"
signoff_l4_i,2026-12-22,9c60171,whole sign-off run of mcs_l4 on fresh_l4's build,7.2,0,5.2,,0,10937,74781,"signoff run signoff/mcs_l4.toml -j 7 --record in fresh_l4's clone moved to 9c60171 (views under handoff/l4 now fresh_l4's): SIGNOFF PASS, 29 passed; setup +7.2 ps func SS (g_lane[0] r5_valid_q -> g_lane[3] stage gate 129 ENA), hold +5.2 ps shift FF, slew 255.7 ps, drop VDD 2.36% VSS 2.37%, power 143.4 mW; runs/signoff.csv unchanged"
release_l4,2026-12-22,9c60171,signoff run signoff/mcs_l4.toml --release on fresh_l4's build,7.2,0,5.2,,0,10937,74781,"-j 7 beside signoff_l4_i: SIGNOFF PASS, 30 passed (record 21 of 21), frozen, antenna, levels, faults not applicable; drc 1,634 s, mutants 1,794 s"
fresh_l4_b,2026-12-22,9c60171,make signoff-l4 and make signoff from fresh clones (stopped),,,,,,,,"started at 14:16 and stopped after 4 min by hand, since the session could not see them end; no figure"
release11_l4,2026-12-22,6a1afc9,make signoff-l4 from a fresh clone in one invocation (release 1.1),7.2,0,5.2,0,0,10937,74781,"fresh clone of 6a1afc9, no build/, empty HOME, nice 2, beside release11_released: exit 0 after 3 h 15 min 52 s, peak 22.8 GB; closure round's detailed route began from 12,115 violations (12,115 / 1,014 / 555 / 23 / 13 / 13 / 0) and ended at 982,544 um of wire, as fresh_l4's result; SIGNOFF PASS mcs_l4, 29 passed with --record (rebuilt 5 of 5: the views equal the committed ones), setup +7.155 ps, hold +5.154 ps, drop VDD 2.36% VSS 2.37%, power 143.42 mW; own checks all PASS (insertion 335.3 ps, skew 61.5 ps, port registers mean 301.0 ps -25.8/+19.9, SLVT 23.7% of 74,781, 32 chains flushed, longest 366, xcheck 0 misses, no banned instance, floorplan 8 of 8, sources VDD 80 VSS 90); drc draws seeds 1 to 3 PASS, 255 of 567 windows (45.0%); git status clean afterwards (runs/signoff.csv unchanged)"
release11_released,2026-12-22,6a1afc9,make signoff from a fresh clone in one invocation (release 1.1),6.5,,5.9,,0,,62342,"second fresh clone of 6a1afc9, no build/, empty HOME, nice 2, beside release11_l4: exit 0 after 2 h 45 min 56 s, peak 20.3 GB; mcs SIGNOFF PASS (28 checks, setup +16.9 ps, hold +5.0 ps, drop 2.90%, 138.17 mW), mcs_eco SIGNOFF PASS (30 checks, setup +6.5 ps, hold +5.9 ps, drop 2.90%, 138.70 mW), every own check passing (mcs insertion 313.4 ps skew 52.2 ps, mcs_eco 322.8 ps 54.5 ps, SLVT 25.7%, 32 chains flushed); git status clean afterwards (runs/signoff.csv unchanged by both --record runs)"
release11_rel_l4,2026-12-22,6a1afc9,signoff run signoff/mcs_l4.toml --release on release11_l4's build (release 1.1),7.2,0,5.2,,0,10937,74781,"-j 7, empty HOME, in release11_l4's clone after make signoff-l4 ended: SIGNOFF PASS, 30 passed (record 21 of 21), frozen, antenna, levels, faults not applicable; drc 1,512 s, mutants 1,654 s; 27 min 38 s; checkout unchanged"
release11_rel_eco,2026-12-22,6a1afc9,signoff run signoff/mcs_eco.toml --release on release11_released's build,6.5,,5.9,,0,,62342,"-j 7, empty HOME, in release11_released's clone beside release11_rel_l4: SIGNOFF PASS, 31 passed (record 21 of 21), antenna, levels, faults not applicable; drc 1,390 s, mutants 1,466 s; 24 min 41 s; checkout unchanged"
release11_rel_mcs,2026-12-22,6a1afc9,signoff run signoff/mcs.toml --release on release11_released's build,16.9,,5.0,,0,,62269,"-j 7, empty HOME, in release11_released's clone after release11_rel_eco: SIGNOFF PASS, 29 passed (record 21 of 21), frozen, antenna, rebuilt, levels, faults not applicable; drc 1,314 s, mutants 1,410 s; 23 min 44 s; checkout unchanged"
ci_74d69b0,2026-12-22,74d69b0,.ci/run from a fresh clone,,,,,,,,"empty HOME, build/ a plain folder, machine otherwise idle: exit 0 in 17 min 28 s (1,048 s); the early sign-off runs of mcs, mcs_eco and mcs_l4 and the bench, coverage and mutant runs at three and four lanes as SIGNOFF PARTIAL with every run check passing, as make ci asks"
release11_l4_min,,6a1afc9,make signoff-l4 from a fresh clone in one invocation in a minimal environment (release 1.1 repeated),7.4,0,4.6,0,0,10937,74781,"third fresh clone of 6a1afc9, no build/, empty HOME, only PATH HOME FLOW_HOME PYTHON_EXE TERM set, nice 2, beside make signoff in a fourth clone (exit 0 in 2 h 59 min, peak 20.2 GB, SIGNOFF PASS mcs 28 and mcs_eco 30 with the release 1.0 figures); date of the run not recorded in its report: exit 2 after 2 h 54 min, peak 23.3 GB; base route as recorded (55,692 / 16,100 / 14,924 / 870 / 39 / 7 / 4 / 4 / 0) and the closure round's repairs as recorded (12 load-slew nets and 41 buffers, 163 buffers in 129 nets, 304 cells, 271 net pins and 342 scan enable nets unrouted), but its detailed route began from 12,037 violations (12,037 / 991 / 531 / 29 / 13 / 13 / 0), global route 983,192 um, timing ECO -0.63 to +7.39 ps with one swap; SIGNOFF FAIL mcs_l4, 28 passed, rebuilt failed (handoff/l4/mcs_ss.lib ret_desc[3] rise_constraint -109.89606 against the committed -108.72217); --record changed runs/signoff.csv: setup 0.007387 ns (committed 0.007155), hold 0.004617 ns (0.005154), wire 982,538 um (982,545); own checks all PASS (insertion 335.3 ps, skew 61.5 ps, SLVT 23.7% of 74,781, 32 chains flushed, xcheck 0 misses, no banned master, floorplan 8 of 8); drc draws PASS, 254 of 567 windows"
