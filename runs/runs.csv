run,date,commit,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilization_pct,note
tile_place_1,2026-12-23,5960cc6,fsched_tile,detailed placement,94,0,12,,,,,SS with ideal clocks and 500 ps port budgets; area not kept
tile_place_2,2026-12-23,f34604c,fsched_tile,detailed placement,83,0,-2,,,5500,50.8,SS and FF with ideal clocks and 800 ps port budgets; hold is not repaired before the tree
tile_cts_1,2026-12-23,f34604c,fsched_tile,clock tree,28,0,19,,,5781,53.4,estimated wires; register skew 54 ps at SS and 33 ps at FF with derates
tile_grt_1,2026-12-23,f34604c,fsched_tile,global route,13,0,20,0,,5796,53.5,global-route wires
tile_route_1,2026-12-23,f34604c,fsched_tile,GDS,25,0,16,0,0,5796,54.0,extracted wires; router markers; 45281 cells with 3.3% SLVT
signoff_tile_timing_1,2026-12-23,f34604c,fsched_tile,sign-off timing,34,0,17,,,,,sign-off timing group alone; clock slew 37.7 ps at TT
signoff_fsched_tile_1,2026-12-23,95d9af1,fsched_tile,sign-off,34,0,17,0,0,5747,53.5,SIGNOFF FAIL on gatesim and mutants only; IR 0.21%; 17730 stock DRC markers not judged
