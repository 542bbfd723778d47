run,commit,date,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
synth_lane_stock,uncommitted,2026-12-23,synthesis,-471,,,,,1125.9,9704,pme_lane alone; stock adder map and ABC; no wires
synth_lane_flat,uncommitted,2026-12-23,synthesis,-121,,,,,1452.0,12089,pme_lane alone; no adder map; -noabc; RVT; flat
synth_lane_rvt,uncommitted,2026-12-23,synthesis,47,,,,,1641.8,13904,pme_lane alone; no adder map; -noabc; RVT; hierarchical
synth_lane_rvt_lvt,uncommitted,2026-12-23,synthesis,147,,,,,1646.3,13893,pme_lane alone; as synth_lane_rvt with LVT; chosen
synth_lane_rvt_lvt_abc,uncommitted,2026-12-23,synthesis,168,,,,,1536.1,,pme_lane alone; as synth_lane_rvt_lvt with the early ABC pass
synth_lanes_2,uncommitted,2026-12-23,synthesis,,,,,,4431.0,35451,whole block; LANES = 2; cells without the nine macros
synth_lanes_1,uncommitted,2026-12-23,synthesis,,,,,,3134.7,24382,whole block; LANES = 1; cells without the nine macros
place_unclocked_scan,uncommitted,2026-12-23,global placement,-1324.5,-2649.1,,,,,,scan flops lost their clock pins; reset bound below the input delay
place_first,uncommitted,2026-12-23,detailed placement,9.7,0.0,23.4,0,,4720.4,34966,first placed run on an earlier netlist; ideal clocks
place_scan_fixed,uncommitted,2026-12-23,detailed placement,11.7,0.0,25.8,0,,4718.2,34873,scan flops held at SDFHx1; ideal clocks
place_scan_sizing,uncommitted,2026-12-23,detailed placement,14.2,0.0,25.7,0,,4717.4,34853,scan flops sized by repair; ideal clocks; 558 M6 nets cross the field
route_first,uncommitted,2026-12-23,GDS,9.9,0.0,1.1,0,4,5150.2,38598,place_first database; extracted at the slow and fast corners; four M4 spacing markers where the bank stacks abut; lane stage spread 254 ps
route_signoff,c61b436,2026-12-23,GDS and sign-off,11.8,0.0,5.7,0,0,5187.3,38922,signoff timing after the ECO; hold at FF; SIGNOFF PASS; lane stage spread 386 ps
place_feed,uncommitted,2026-12-24,detailed placement,23.3,0.0,,,,4778.6,,lane feeds; ideal clocks; lane stage spread 261.6 ps at placement
place_margin80,uncommitted,2026-12-24,detailed placement,73.5,0.0,,,,4779.6,,as place_feed with an 80 ps setup repair margin; spread 211.5 ps
place_seed,uncommitted,2026-12-24,detailed placement,29.6,0.0,,,,4983.6,,product sums in stage 6 and seeded lanes; spread 281.1 ps; product sums reverted
place_unload0,uncommitted,2026-12-24,detailed placement,85.7,0.0,,,,4761.6,,unload through lane 0's feed; both feeds in channel 1; spread 213.2 ps
place_fence,45ed938,2026-12-24,detailed placement,82.7,0.0,,,,4783.6,,feeds fenced at the field edges; spread 167.4 ps
route_fence,45ed938,2026-12-24,GDS and sign-off,18.7,0.0,3.0,0,0,5201.4,38912,margins 80/40/30; lane stage spread 155.1 ps routed; SIGNOFF FAIL on port skew (66.1 ps at SS) and record
release_first,1570a35,2026-12-24,ECO (stopped),6.2,0.0,-3.6,,,,,clean clone; margins 180/170/160; grid-input gate 45 ps late against the port mean; ECO detailed route stopped on DRT-1231
route_m180,a0ead5a,2026-12-24,ECO (stopped),2.4,0.0,9.8,0,,,,WNS and hold at global route; margins 180/170/160; routed lane stage spread 48.7 ps before the ECO; stopped for the next change
route_v2,46dd010,2026-12-24,GDS and sign-off,37.3,0.0,6.0,0,0,5221.1,,grid input on the free clock; lane stage spread 76.0 ps; SIGNOFF FAIL on one slew, then PASS with the ECO slew margin (bb0cebd); --record
release,8983535,2026-12-24,GDS and sign-off,37.6,0.0,5.8,0,0,5221.0,39213,make signoff in a fresh clone; RTL of 46dd010 frozen; SIGNOFF PASS; lane stage spread 63.5 ps
closure_first,623ccf9,2026-12-24,GDS and sign-off,,,,0,0,,,spares placed; hold margins 30/25/15; ECO 67 cells and 119 nets; SIGNOFF FAIL on spare supplies and 78 ps clock slew at TT
closure,6e6d864,2026-12-24,GDS and sign-off,62.3,0.0,8.1,0,0,5629.4,44730,61 far clock leaves buffered; SIGNOFF PASS with hold under the 10 ps floor; --record
closure_hold,27d4ac6,2026-12-24,GDS and sign-off,62.3,0.0,16.8,0,0,5629.7,44734,ECO from closure with the extracted FF hold patch (4 buffers); SIGNOFF PASS; lane stage spread 93.6 ps fails
closure_final,252e079,2026-12-24,GDS and sign-off,62.3,0.0,16.8,0,0,5629.7,44734,ECO from closure with the hold patch and 2 stage upsizes; SIGNOFF PASS; lane stage spread 70.2 ps; --record
release_1_0,3247f20,2026-12-24,GDS and sign-off,62.0,0.0,16.8,0,0,5630.1,44735,fresh clone; layout built at 166dda7; views of this build committed as 3247f20; make signoff and --release SIGNOFF PASS; lane stage spread 70.1 ps
route_repeat,86cecfd,2026-12-24,GDS,,,,0,0,5629.7,44734,detailed routing in its own process; two fresh clones built byte-identical databases and views (GDS and SPEF apart from date stamps)
release_1_1,662f450,2026-12-25,GDS and sign-off,62.4,0.0,16.8,0,0,5629.7,44734,Liberty views of route_repeat committed as 662f450; make signoff SIGNOFF PASS in both clones; --release; lane stage spread 67.1 ps
eco_shift,c15b64b,2026-12-25,GDS and sign-off,62.4,0.0,16.8,0,0,5629.7,44734,ECO hold check in func and shift modes; cts onward rebuilt from release_1_1's placement; databases byte-identical to release_1_1; make signoff SIGNOFF PASS
view_dates,b7e4a46,2026-12-25,GDS and sign-off,62.4,0.0,16.8,0,0,5629.7,44734,GDS and SPEF written without dates; finish onward rebuilt from eco_shift's routing; GDS and SPEF equal release_1_1's with dates removed; make signoff SIGNOFF PASS
view_dates_clean,97a7149,2026-12-25,GDS and sign-off,62.4,0.0,16.8,0,0,5629.7,44734,fresh clone; make signoff from an empty build folder in 6342 s; every database and view (GDS and SPEF included) byte-identical to view_dates; SIGNOFF PASS
recovery_tree,uncommitted,2026-12-25,clock tree,,,,,,,,balance variants in scratch sessions on Release 1.1's placement at the tree's estimate; adopted variant 309.7 to 392.0 ps late arrival at SS against 320.4 to 488.3
recovery_gr,67d8b6b,2026-12-25,global route,33.6,0.0,19.3,0,,5153.7,38529,new flow's tree and global routing on Release 1.1's placement; 2364 hold buffers none shared with functional pins; clk latency 262.0 to 403.2 ps at SS
recovery_grbal,uncommitted,2026-12-25,global route,74.2,0.0,-14.8,0,,,,balance again on global routes before hold repair; first round widened the spread and was undone; 140.7 ps
release_1_2_first,fa3b8c6,2026-12-25,GDS and sign-off,43.6,0.0,12.4,0,0,5155.3,38541,fresh clone of 67d8b6b; ECO stopped on the DRT-1231 name lookup and ran again at fa3b8c6; sign-off FAIL on record only; lane stage spread 102.1 ps; clk spread 136.8 ps
release_1_2_first_eco,e9e357c,2026-12-25,GDS and sign-off,43.7,0.0,12.4,0,0,5155.3,38541,same clone; ECO lane stage floor of e12da5c upsized one mux; make signoff SIGNOFF PASS; lane stage spread 79.2 ps; clk spread 136.8 ps open
release_1_2,137c2b5,2026-12-25,GDS and sign-off,43.7,0.0,12.4,0,0,5155.3,38541,fresh clone of e12da5c; make signoff from an empty build folder SIGNOFF PASS; --release at 137c2b5 SIGNOFF PASS; databases and views byte-identical to release_1_2_first_eco; lane stage spread 79.2 ps; clk spread 136.8 ps open
recovery_gate_copies,559265d,2026-12-25,tree (trials),59.2,,,,,,,after Release 1.2; eight tree-stage trials on the release placement; clock gates copied to groups of nearby registers; best clk spread 122.2 ps on the estimate (macro_tree_16; stock 138.2; no gates 84.1); flow unchanged
vt_recovery_trial,e710d1e,2026-12-25,trial on final layout,52.4,,,,,,,release_1_2 layout; 4841 of 9676 LVT cells back to RVT above a 145 ps floor; setup and hold unchanged; lane stage spread 79.2 to 64.3 ps; leakage at TT -3.6 uW; not applied
recovery_clock_pads,5e9edb3,2026-12-25,global route (trial),7.3,,-6.5,,,,,after Release 1.2; make trial-clock-pads at 4 threads on the release global-route database; 198 pad stages in four rounds; clk spread on global routes 140.7 to 83.8 ps; slacks before repair; no database written
release_1_2_1,f5ddb25,2026-12-25,GDS and sign-off,33.0,0.0,12.3,0,0,5182.2,38778,fresh clone of 5e9edb3; make signoff failed only rebuilt on Release 1.2's views; --release at f5ddb25 SIGNOFF PASS; every own check passed; 205 clock pads; clk spread 91.5 ps at SS; lane stage spread 74.4 ps
release_1_2_1_repeat,bab5838,2026-12-26,GDS and views,33.0,0.0,12.3,0,0,5182.2,38778,second fresh clone; make views at 8 threads; routed ECO and final databases DEF netlist SPEF GDS and every view byte-identical to release_1_2_1
release_1_2_2_first,da5ef80,2026-12-26,global route (stopped),-29.6,-29.6,-22.4,,,,,fresh clone of da5ef80; make signoff at 8 threads stopped in the route stage; an SRAM on a leaf of the clock gates' tree and the gates' root moved by the balance; clk at SS 298.2 to 480.5 ps after the tree balance; pads took the global-route spread from 230.9 to 108.0 ps; slacks before the clock pads
release_1_2_1_rebuild,f5ddb25,2026-12-26,clock tree (stopped),16.7,0.0,-39.9,,,,,fresh clone of f5ddb25 on a new machine of the same kind; make eco at 8 threads stopped after the tree stage; balanced tree 309.7 to 392.0 ps and constrained slacks as in runs recovery_gr and release_1_2_first; slacks before the tree stage's repair
release_1_2_2_second,f089614,2026-12-26,ECO (stopped),33.1,0.0,10.8,,0,,,clone of da5ef80 moved to f089614 with synthesis to placement kept; clk at SS 277.5 to 376.4 ps after the tree balance; 180 pad stages took the global-route spread from 144.5 to 77.6 ps; 0 routing violations; stopped in the ECO once CI's early sign-off failed constrained (port_hold on rst_n); slacks before the ECO on extracted parasitics
eco_ndr_trial,uncommitted,2026-12-26,ECO routing (trial),,,,,0,,,scratch sessions on the finish database of release_1_2_2_second at 4 and 6 threads: fillers removed and global route redone with no change; the first detailed-route iteration left 317 spacing violations with the tree's 124 non-default rules and 0 with them cleared; no database written
release_1_2_2,55944fc,2026-12-26,GDS and sign-off,32.1,0.0,13.6,0,0,5179.5,38789,fresh clone of ab9b50f with its ECO run at b14c660; make signoff failed only rebuilt and record; --release at 55944fc SIGNOFF PASS; every own check passed; 180 clock pads; clk spread 77.9 ps at SS; lane stage spread 89.7 ps
