run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
tile_place_1,871bbdd+pkg,mlse_tile,3_5 detailed placement,92.7,0,-0.1,0.098,,4816
tile_place_2,c14dd50,mlse_tile,3_5 detailed placement,85.2,0,-0.0,,,
tile_place_3,c14dd50,mlse_tile,3_5 detailed placement,117.0,0,-0.1,0.099,,4256
top_place_1,c14dd50,mlse_top,3_5 detailed placement,339.2,0,-11.4,0.098,,1647
sizing,c14dd50,mlse_tile,1 synthesis (S = 40, 48, 64),,,,,,4103
function_1,bdc8667,both,bench mutants coverage,,,,,,
tile_route_trial,221d3da,mlse_tile,5_1 global route (failed GRT-0229),-307.8,-8610.2,,,,
tile_route_1,45242fc+e5718d7,mlse_tile,6 GDS and sign-off (FAIL: electrical gatesim record),9.6,0,10.1,0,0,4085
tile_route_2,a0f6011+7504fce,mlse_tile,6 GDS and sign-off (PASS),12.4,0,10.1,0,0,4086
top_rehearsal,a0f6011+761452d,mlse_top,6 GDS and partial sign-off (FAIL: crossings ir slack clocks electrical),107.8,0,-53.9,0,0,
top_route_1,a0f6011+c7739e7,mlse_top,6 GDS and ECO and sign-off (FAIL: levels only),30.6,0,6.4,0,0,1886
tile_route_3_trial_1,c597f0f+c97caaf,mlse_tile,6 GDS and sign-off (FAIL: clocks port skew 114 ps at SS; record),46.0,0,12.4,0,0,4117
tile_route_3_trial_2,c597f0f+a04b4ae,mlse_tile,5_1 global route (stopped: GRT-0116 after the clock slew repair),,,,,,
tile_route_3_trial_3,c597f0f+4ef0e45,mlse_tile,5_1 global route (stopped: -71.9 ps setup after 1713 hold buffers),-71.9,,13.1,,,
tile_route_3_trial_4,c597f0f+aa37558,mlse_tile,5_1 global route (stopped: -57.6 ps setup after 1714 hold buffers),-57.6,,13.2,,,
tile_route_3_trial_5,c597f0f+f28c73e,mlse_tile,4_1 clock tree (stopped: 5962 hold buffers at a 26 ps slew target),,,,,,
top_cts_trials,a2e43ef+4f88324..1c46ff1,mlse_top,4_1 clock tree on the views of tile run 2 (eight trials of the SRAM and tile clock hook-up),179.8,,-33.6,,,
tile_route_3,c597f0f+57f8f0b,mlse_tile,6 GDS and sign-off (PASS; own clock report 1 pin at 42.0 ps),24.5,0,7.7,0,0,4103
top_route_2,669f59e+407f36d,mlse_top,6 GDS and ECO and sign-off (FAIL: clocks port skew 73.2 ps at SS),124.0,0,2.2,0,0,1924
eco_trial_1,f07a157+draft,mlse_top,ECO on top run 2 (in-session extraction; stopped: detailed route segfault after 293842 violations),124.7,,-29.6,,,
eco_trial_2,f07a157+draft,mlse_tile,ECO after detailed route on tile run 3 (in-session extraction; stopped at 574342 violations),24.5,,7.7,,,
eco_trial_3,f07a157+draft,mlse_tile,ECO after detailed route on tile run 3 (extraction apart; round 0 routed to 0 violations; stopped in round 1),25.0,,6.7,,0,
eco_trial_4,f07a157+draft,mlse_top,ECO on top run 2 (port trace from scan_en moved 460 registers; stopped: 203 violations left),164.1,,-77.3,,203,
eco_trial_5,bc0d5c7,mlse_top,ECO on top run 2 (changed nets rerouted; stopped: 170 violations after three tries),124.7,,-29.6,,170,
eco_trial_6,867f064,mlse_top,ECO on top run 2 (every wire rerouted: 0 violations; moved port registers at +73.8 ps after routing; stopped in round 1),169.2,,-65.4,,0,
eco_trial_7,867f064+draft,mlse_top,ECO on top run 2 (nets ahead of a leaf buffer as candidates; stopped after planning round 0),124.7,,-29.6,,,
eco_trial_8,237431c,mlse_top,ECO on top run 2 (early registers moved later to raise the mean: +58.8 ps left after routing; stopped in round 1),172.8,,-59.4,,0,
eco_trial_9,5963feb,mlse_top,ECO on top run 2 (SLVT swaps; port registers +42.9 ps; 5 clock nets over 40 ps and hold -27.0 ps left; SRAM of feeder 0 206 ps late),173.9,,-27.0,,0,
eco_trial_10,5963feb+draft,mlse_top,ECO on top run 2 (SRAM clock buffers moved; stopped: segmentation fault in addDirtyNet after deleting the old chains),124.7,,-29.6,,,
eco_trial_11,f538eee,mlse_top,ECO on top run 2 (SRAM clock buffers moved; 1 clock net at 44.1 ps; hold -22.9 ps left after two timing passes),195.3,,-22.9,,0,
closure_attempt_1,867f064,both,tile 5_2 detailed route with the ECO rounds (stopped: the hook looked for 5_2_route.log under its final name),,,,,,
tile_route_4,cf92b50,mlse_tile,6 GDS and sign-off in closure run 1 (PASS; clock report: none over 40 ps),24.5,0,6.3,0,0,4104
top_route_3_attempt_1,2a05f77,mlse_top,6 ECO in closure run 1 (stopped by hand in its first timing pass),128.1,,-56.9,,0,
top_route_3,6268ee0,mlse_top,6 GDS and ECO and sign-off in closure run 1 (every layout check passed; record figures out of date; clock report: 1 pin at 133.9 ps),86.3,0,7.6,0,0,2171
release_1_attempt_1,dd0d854,both,tile 6 GDS and sign-off (PASS) then top ECO (stopped by hand: the top's record check would compare with closure run 1's figures),24.5,0,6.3,0,0,4104
top_route_4_trial,dd0d854,mlse_top,6 GDS and ECO and sign-off with --record on the tile of release attempt 1 (PASS; the recording run for the release),214.0,0,18.5,0,0,2107
release_1_attempt_2,55e7e72,both,tile 6 GDS and sign-off and --release (PASS) then top ECO (stopped by hand: making signoff-top started the top's ECO again under the own checks),24.5,0,6.3,0,0,4104
tile_route_5,2cbf2ed,mlse_tile,6 GDS and sign-off in release run 1 (PASS; --release PASS; database and views as tile run 4),24.5,0,6.3,0,0,4104
top_route_4,2cbf2ed,mlse_top,6 GDS and ECO and sign-off in release run 1 (PASS; --release PASS; clock report: none over 40 ps; own checks PASS),214.0,0,18.5,0,0,2107
tile_route_5_rebuild,db011cd,mlse_tile,5_2 ECO clock round 0 of a rebuild of release 1.0 (stopped by hand in its whole-design routing pass; its routed database read for hold paths),24.5,,7.7,,,
tile_cts_trial_margin3,2894f1e-draft,mlse_tile,4_1 clock tree from tile run 5's placement (hold margin 3 ps: 465 endpoints and 704 hold buffers),31.4,,-6.0,,,
tile_cts_trial_order,2894f1e,mlse_tile,4_1 clock tree from tile run 5's placement (margin 3 ps and chains in clock branch order: 135 hold buffers),55.2,,2.7,,,
top_cts_trial_1,3651efd-draft,mlse_top,4_1 clock tree on tile run 6's early views (stopped: clock loop through two SRAM taps),,,,,,
top_cts_trial_2,3651efd-draft,mlse_top,4_1 clock tree on tile run 6's early views (2324 hold buffers; tiles - top -2.9/-2.3 ps),18.5,,-14.3,,,
top_cts_trial_3,3651efd,mlse_top,4_1 clock tree on tile run 6's early views (no stacked splits: 2001 hold buffers),33.2,,-6.6,,,
top_cts_trial_4,ca72c0f-draft,mlse_top,4_1 clock tree on tile run 6's early views (branch delays: 1679 hold buffers),64.2,,-6.6,,,
top_cts_trial_5,ca72c0f,mlse_top,4_1 clock tree on tile run 6's early views (branch delays without macros: 1739 hold buffers),64.2,,-6.6,,,
tile_route_6,2894f1e,mlse_tile,6 GDS and sign-off from tile run 5's placement (FAIL on the record only: cell area 3941.7 against 4103.8; 193 hold buffers; clock report none over 40 ps; scan shift PASS),17.5,0,3.1,0,0,3942
top_cts_trial_6,05859fa,mlse_top,4_1 clock tree on tile run 6's final views (1575 hold buffers; tiles - top 4.1/1.2 ps; SRAM leads 72.4 to 83.2 ps),67.2,,-7.2,,,
tile_route_7,9128ac7,mlse_tile,5_2 detailed route and ECO rounds from tile run 6's clock tree (layer adjustments: 52 min and 5 iterations against 84 and 9; stopped when the ECO fell back to routing every wire),44.1,,-0.7,0,,
top_cts_trial_7,46a8fc5,mlse_top,4_1 clock tree on tile run 6's views (levelled register tree: 1141 hold buffers; axi_clk -0.0/-1.0 ps),200.6,,-7.4,,,
top_cts_trial_8,46a8fc5+delay cells,mlse_top,4_1 clock tree on tile run 6's views (delay cells freed: 627 hold cells),146.3,,-6.3,,,
top_route_5,46a8fc5,mlse_top,5_2 detailed route and ECO clock rounds (11 clock nets left over 38 ps; stopped in the ECO's timing round),88.7,,-44.0,0,,
tile_route_8,bff646f,mlse_tile,5_2 detailed route with ECO rounds (13 min of ECO routing; stopped on 23 nets without a wire),38.4,,2.2,0,,
top_route_6,bff646f,mlse_top,5_1 global route (604 hold cells after the tree; stopped in detailed routing),88.2,0,,0,,
top_cts_trial_9,71d2208,mlse_top,4_1 clock tree on tile run 6's views (483 hold cells; 0 clock nets over 34 ps),51.8,,-3.7,,,
top_route_7,71d2208/a8d13ab,mlse_top,6 GDS with ECO and sign-off on tile run 6 (FAIL: hold -2.4 ps at scan_in[1] and 31 corner-spacing violations from the ECO's routing; 659 hold cells),178.3,,-2.4,0,31,
tile_route_9a,eba7016,mlse_tile,5_2 detailed route with ECO rounds in a release-style build (stopped when the timing round's widening by net outlines reached a full reroute),43.6,,0.0,0,,
top_eco_trial_9a,eba7016,mlse_top,6 ECO on top run 7's routed base and sign-off (slack passed; routing FAIL on 33 corner-spacing violations from an unchecked first pass),178.1,,0.4,0,33,
tile_route_9,535e15c,mlse_tile,5_2 detailed route with ECO rounds from tile run 9a's global route (checks found 27 to 6 violations in six runs; stopped in the full reroute that followed),43.6,,0.0,0,,
tile_eco_trial_9f,e28be19,mlse_tile,5_2 ECO rounds again from tile run 9's routed database (checks of new wires only: 19/11/7/5 violations in four checks; stopped in the ninth pass),43.6,,0.0,0,,
tile_eco_trial_10,d72cb2c,mlse_tile,5_2 reroute of 60 nets on tile run 9's routed tile with held wires as special wires / their boxes / obstructions (check: 3 / 6 / 0 new violations),,,,,,
top_eco_trial_10,d72cb2c,mlse_top,6 ECO on top run 7's routed base with held wires as obstructions and sign-off --only routing slack (routing PASS; 375 nets rerouted),179.8,,0.4,0,0,
tile_route_10,0508aad/d72cb2c,mlse_tile,6 GDS and sign-off --record from tile run 9a's global route (PASS; 88 hold cells; ECO timing round 171 nets in four passes),43.6,0,3.0,0,0,3937
top_route_8a,d72cb2c,mlse_top,6 GDS with ECO on tile run 10's views and sign-off (routing FAIL: a net kept its wire to a buffer the ECO took out; the 24 other checks that had run passed; stopped before DRC and mutants; 609 hold cells),46.0,,3.0,0,2,
top_route_8,9206cac,mlse_top,6 ECO again on top run 8's routed top and sign-off --record (PASS; 609 hold cells; 99.91 mW macro),46.0,,3.0,0,0,1685
tile_route_11,c4a362e,mlse_tile,6 GDS in release run 2 (clean clone of c4a362e with an empty build/; same final netlist and views as tile run 10; 88 hold cells),43.6,0,3.0,0,0,3937
top_route_9,c4a362e,mlse_top,6 GDS with ECO in release run 2 (clean clone of c4a362e with an empty build/; same final netlist as top run 8; 609 hold cells),46.0,,3.0,0,0,1685
top_trial_11,c4a362e+scratch views,mlse_top,6 ECO from synthesis on copies of tile run 10's views with a 280 ps transition limit on every input but clk (four threads; no sign-off; 758 hold cells; flat timing: no tile pin over 320 ps),293.3,,2.2,0,,
top_route_10,ed7a493,mlse_top,6 GDS with ECO from synthesis on tile run 10's views of commit ed7a493 (both output arcs; input transition limits and capacitance ranges; output load limits) and sign-off --record (PASS; 671 hold cells; 99.99 mW macro; flat timing PASS),180.7,,2.5,0,0,1705
tile_route_12,3dbc8c1,mlse_tile,6 GDS in release run 3 (clean clone of 3dbc8c1 with an empty build/; sign-off figures and picture those of tile run 10; 88 hold cells; SIGNOFF PASS and --release),43.6,0,3.0,0,0,3937
top_route_11,3dbc8c1,mlse_top,6 GDS with ECO in release run 3 (clean clone of 3dbc8c1 with an empty build/; sign-off figures and picture those of top run 10; 671 hold cells; SIGNOFF PASS and --release),180.7,,2.5,0,0,1705
tile_route_13,1272174,mlse_tile,6 GDS in release run 4 (clean clone of 1272174 with an empty build/; its tile inputs are those of c5b84e5; sign-off figures those of tile run 10; 88 hold cells; SIGNOFF PASS and --release),43.6,0,3.0,0,0,3937
top_route_12,c5b84e5,mlse_top,6 GDS with ECO in release run 4 (clean clone; tile run 13 views; the AXI4-Lite slave repaired; 1224 hold cells; sign-off --record then SIGNOFF PASS and --release),59.5,,3.0,0,0,1882
