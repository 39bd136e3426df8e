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
