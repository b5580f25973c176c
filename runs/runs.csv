run,date,commit,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilization_pct,note
tile_place_1,2026-12-23,5960cc6,fsched_tile,detailed placement,94,0,12,,,,,SS with ideal clocks and 500 ps port budgets; area not kept
tile_place_2,2026-12-23,f34604c,fsched_tile,detailed placement,83,0,-2,,,5500,50.8,SS and FF with ideal clocks and 800 ps port budgets; hold is not repaired before the tree
tile_cts_1,2026-12-23,f34604c,fsched_tile,clock tree,28,0,19,,,5781,53.4,estimated wires; register skew 54 ps at SS and 33 ps at FF with derates
tile_grt_1,2026-12-23,f34604c,fsched_tile,global route,13,0,20,0,,5796,53.5,global-route wires
tile_route_1,2026-12-23,f34604c,fsched_tile,GDS,25,0,16,0,0,5796,54.0,extracted wires; router markers; 45281 cells with 3.3% SLVT
signoff_tile_timing_1,2026-12-23,f34604c,fsched_tile,sign-off timing,34,0,17,,,,,sign-off timing group alone; clock slew 37.7 ps at TT
signoff_fsched_tile_1,2026-12-23,95d9af1,fsched_tile,sign-off,34,0,17,0,0,5747,53.5,SIGNOFF FAIL on gatesim and mutants only; IR 0.21%; 17730 stock DRC markers not judged
top_place_0,2026-12-23,f34604c,fsched,detailed placement,-69,-130,-19,,,,,SS with ideal clocks; strip registers clamped into 10 um strips; platform wire values
top_place_1,2026-12-23,aeb5e55,fsched,detailed placement,23,0,-22,,,,,link registers and port logic fenced by port band; wires estimated on M6 and M7; no scan yet
top_place_2,2026-12-23,160a100,fsched,detailed placement,-43,-43,-7,,,,,top scan stitched; worst path west strip to tile 7
top_route_1,2026-12-23,3c5c3e4,fsched,global route,1,0,20,204480,,,,clock tree met; global route failed: 3555 nets across the east strip edge against 1715 tracks
top_route_2,2026-12-23,d3c8dce,fsched,GDS,-35,,4,0,0,,,16 um strips and pin-side fences; untimed placement; only failing end scan_out[112] behind a 22-buffer hold chain
top_route_3,2026-12-24,d3c8dce,fsched,GDS,-152,-9136,4,0,0,,77,variant with timed global placement: +42 ps placed and -6 ps behind the tree; not kept
top_clock_1,2026-12-24,d3c8dce,fsched,global route,45,0,10,16966,,,,variant with the tiles balanced to the strips (-no_insertion_delay) and the AXI scan ports on clk_axi; hold buffers overflowed global route; not kept
top_route_4,2026-12-24,29ebd8b,fsched,GDS,102,0,10,0,0,4680,77,extracted wires; setup at SS and hold at FF; 38892 cells with 20.5% SLVT; utilization counts the tiles; tiles' GDS not merged
top_route_5,2026-12-24,46daa52,fsched,GDS,84,0,10,0,0,4641,77,AXI tree lengthened to the strips and clock ports buffered; 37350 cells with 18.4% SLVT; tiles' routed GDS merged
signoff_fsched_timing_1,2026-12-24,46daa52,fsched,sign-off timing,96,0,5,,,,,slack clocks and electrical only; shift hold at FF 4.9 ps; port skew 14.9 ps; clock slew 43.4 ps at TT
signoff_fsched_tile_2,2026-12-24,6836987,fsched_tile,sign-off,34,0,17,0,0,5747,53.5,SIGNOFF FAIL on mutants only (25 of 30); gatesim 22 of 22 after the assertion fix; layout of f34604c
signoff_fsched_layout_1,2026-12-24,46daa52,fsched,sign-off layout,,,,,2500,4365,,placement macros and grid pass; routing checker finds 2500 end-of-line markers at tile pins against the tile abstract's obstructions
check_ir_clock_tile_1,2026-12-24,6836987,fsched_tile,own check,,,,,,,,IR at the tile's 277 clock-tree cells on the sign-off maps of signoff_fsched_tile_2: 0.174% VDD and 0.191% VSS against the 0.4% share; flat sums not run, no top sign-off
top_route_6,2026-12-24,38d999b,fsched,GDS,69,0,10,0,0,4752,77,SRAM clocked from an ungated leaf of the core tree; 40215 cells with 15.0% SLVT; built in build/top_fix while sign-off read the previous layout
mutants_tile_2,2026-12-24,d1c44ed,fsched_tile,mutants,,,,,,,,tile draw 28 of 30 and control 16 of 20 (bars 26 and 14) with per-input error bits, backlog of 24 and deficits at the 2047 limit in the errors run; was 25 of 30
signoff_fsched_1,2026-12-24,d0806e3,fsched,sign-off,96,0,5,,,4365,,whole run on the layout before the SRAM clock fix; 20 checks pass, IR and power pass; fails structure, equiv, rtl, crossings and gatesim; routing open on 2500 pin markers; mutants, drc, levels and goals had not finished at 02:09
signoff_fsched_tile_3,2026-12-24,4f433b0,fsched_tile,sign-off,34,0,17,0,0,5747,53.5,SIGNOFF PASS; mutants 28 of 30 and control 16 of 20; coverage 100% lines and branches; IR 0.174% VDD and 0.214% VSS; ready-drop figures 0.875; layout of f34604c
top_route_7,2026-12-24,1a79fdc,fsched,GDS,33,0,9,0,0,,77.7,link buffers at six entries with 11 top chains; link fences widened to three quarters of the strips; far leaf sinks buffered; 46266 cells with 9.9% SLVT
signoff_fsched_2,2026-12-24,1a79fdc,fsched,sign-off,38,0,9,0,222,5279,77.7,27 checks pass; fails IR (VDD 1.447% at the SRAM) and DRC (222 V4 spacing markers at tile pins in 255 of 1275 windows); mutants 28 of 30 and 18 of 20; coverage 99.1% lines and 98.9% branches; power 43.09 mW
mutants_tile_3,2026-12-24,88d2884,fsched_tile,mutants,,,,,,,,tile draw 29 of 30 and control 18 of 20 (bars 26 and 14) with the bench's wrapping-boundary pairs, late answers and one extra credit return per flow; survivors are two clock-gate enables and a test enable; run on the bench before it joined main
top_route_8,2026-12-24,10ded6e,fsched,GDS,55,0,7,0,0,5128,77.6,SRAM's own grid at twice the strip density and the SRAM midway between a VDD and a VSS bump; tile abstract lists its edge cuts; 45635 cells with 13.3% SLVT
signoff_fsched_3,2026-12-24,88d2884,fsched,sign-off,58,0,7,0,0,5128,77.6,SIGNOFF PASS; IR 1.037% VDD and 0.925% VSS at the SRAM; no DRC marker in 255 of 1275 windows; mutants 28 of 30 and 18 of 20; coverage 99.1% lines and 98.9% branches; power 43.01 mW
make_signoff_1,2026-12-24,ec9ad5c,both,make signoff,58,0,7,0,0,,,clean clone in 1 h 46 min on 8 cores: SIGNOFF PASS at both levels (lock not compared in the clone) and every project check; tile and top DEF identical to the signed-off ones
tile_route_2,2026-12-24,0c6769c,fsched_tile,GDS,40,0,15,0,0,5752,56.3,outline 103.68 x 103.68 um from the routed growth of the frozen netlist (1.0817); placed 53.4%; 44787 cells with 2.8% SLVT
signoff_fsched_tile_4,2026-12-24,0c6769c,fsched_tile,sign-off,50,0,15,0,0,5752,56.3,SIGNOFF PASS with the outline goal (10750 of 10800 um2); IR 0.174% VDD and 0.181% VSS; power 2.97 mW; bench read from a checkout whose bench was being changed; figures recorded
top_route_9,2026-12-24,719dd79,fsched,GDS,28,0,9,0,0,4970,77.2,top on the 56% tile: 481.788 x 249.48 um; bumps written again; 43431 cells with 8.5% SLVT
signoff_fsched_4,2026-12-24,719dd79,fsched,sign-off,57,0,9,0,0,4970,77.2,SIGNOFF PASS with the outline goal (120196 of 122000 um2); IR 1.048% VDD and 0.899% VSS at the SRAM; power 42.1 mW; clock slew 54.8 ps; first attempt stopped by an out-of-memory kill beside other simulation builds; figures recorded
make_signoff_2,2026-12-24,15de39b,both,make signoff,57,0,9,0,0,,,clean clone beside the locked limits: every check passed at both levels and every project check, but record failed at both (runs/signoff.csv still held the first outline's figures) and levels with it
make_signoff_3,2026-12-24,d742eb8,both,make signoff,57,0,9,0,0,,,clean clone beside the locked limits in 78 min: SIGNOFF PASS at both levels (28 and 30 checks with lock and record) and every project check; tile and top DEF identical to tile_route_2 and top_route_9; bench 21.4 s
release_fsched_tile_1,2026-12-24,7fc4ac0,fsched_tile,sign-off --release,50,0,15,0,0,5752,56.3,release bars on the layouts of make_signoff_3: SIGNOFF PASS with 28 checks; power 2.965 mW with the first virus
release_fsched_1,2026-12-24,7fc4ac0,fsched,sign-off --release,57,0,9,0,0,4970,77.2,release bars on the layouts of make_signoff_3: SIGNOFF PASS with 30 checks; a first attempt without the tile's GDS variable stopped at power and ir and was killed; power 42.1 mW with the first virus
virus_tile_2,2026-12-24,5d563a1,fsched_tile,sign-off power and ir only,,,,,,,,new virus: 5.16 mW; IR 0.204% VDD and 0.221% VSS at clkbuf_leaf_8_clk
virus_top_2,2026-12-24,5d563a1,fsched,sign-off power and ir only,,,,,,,,new virus with the tiles counted at no power (a partial tile run gives no figure): 16.5 mW; IR 1.018% VDD and 0.885% VSS at the SRAM
record_fsched_tile_5,2026-12-24,5d563a1,fsched_tile,sign-off --record,50,0,15,0,0,5752,56.3,clean clone on the new virus: SIGNOFF PASS (27 checks; record written); power 5.16 mW; IR 0.204% VDD and 0.221% VSS; bench 29.6 s
record_fsched_5,2026-12-24,5d563a1,fsched,sign-off power only --record,,,,,,,,the top's power on the new virus with each tile at 5.16 mW of its own run: 57.8 mW; figure recorded
make_signoff_4,2026-12-24,63ae95c,both,make signoff --release,57,0,9,0,0,,,clean clone beside the locked limits in 127 min with the release bars: SIGNOFF PASS at both levels (28 and 30 checks) with nothing open and every project check including the power of every bench run; stronger virus: tile 5.16 mW and top 57.8 mW; IR tile 0.221%; top 1.066% at the SRAM; flat 0.845%; DEFs identical to tile_route_2 and top_route_9
c3_tile_place_1,2026-12-24,1ce50f0,fsched_c3_tile,detailed placement,66,0,-2,,,,,three classes on the first outline (138.24 x 129.6 um at the two-class growth); SS with ideal clocks and 800 ps port budgets
c3_top_place_1,2026-12-24,1ce50f0,fsched_c3,clock tree (failed),-115,-1442,-6,,,,,on views of the placed tile: its view has no clock tree and about 1 ns of insertion; the tree builder matched it (skew 855 ps) and the SRAM clock step stopped
c3_tile_route_1,2026-12-24,1ce50f0,fsched_c3_tile,route,25,0,16,,0,9541,55.4,first outline; growth after synthesis measured at 1.0724
c3_tile_route_2,2026-12-24,02d073f,fsched_c3_tile,route,26,0,15,,0,,,outline from the measured growth: 136.512 x 129.6 um; sign-off slack +36 ps setup and +16 ps hold (so_tile_slack_2)
c3_top_route_1,2026-12-24,02d073f,fsched_c3,route,69,0,10,,0,,,on the views of c3_tile_route_2: 613.1 x 301.3 um; +34 ps after the clock-tree repair
c3_signoff_tile_1,2026-12-24,645b8fe,fsched_c3_tile,sign-off,36,0,16,0,0,9537,56.1,SIGNOFF FAIL on the bench's adjacent-pair check (a bench fault at three classes) and on the missing record row; every layout and timing check passed; 7.65 mW on the release-1.0 virus; IR 0.355%
c3_signoff_top_1,2026-12-24,645b8fe,fsched_c3,sign-off (stopped in DRC),,,,,,,,layout and timing checks passed up to DRC; bench failed as in the tile; IR 0.97% VDD and 1.12% VSS at the SRAM
record_fsched_tile_6,2026-12-25,2a3f4b5,fsched_tile,sign-off --record,50,0,15,0,0,5752,56.3,two-class layouts of release 1.0 on the per-region virus: SIGNOFF PASS (27 checks; record written); power 5.62 mW; IR 0.248%
record_fsched_6,2026-12-25,2a3f4b5,fsched,sign-off power and ir --record,,,,,,,,the top's power on the per-region virus with each tile at 5.62 mW: 71.3 mW (57.8 before); IR 1.08% VDD and 0.92% VSS at the SRAM
make_signoff_5,2026-12-25,6362866,both,make signoff --release,57,0,9,0,0,,,clean clone beside the locked limits in 114 min with the release bars: SIGNOFF PASS at both levels (28 and 30 checks) and every project check; per-region virus: tile 5.62 mW and top 71.3 mW; IR tile 0.248%; top 1.083% at the SRAM; flat 0.933%; synthesized netlists and DEFs byte for byte those of release 1.0
c3_signoff_tile_2,2026-12-25,1365ec3,fsched_c3_tile,sign-off --record,36,0,16,0,0,9537,56.1,SIGNOFF PASS (26 checks; record written) on the layout of c3_tile_route_2 and the per-region virus: 7.85 mW; IR 0.358%; mutants 27/30 and 20/20; coverage 100%
c3_signoff_top_2,2026-12-25,1365ec3,fsched_c3,sign-off --record,73,0,10,0,0,4813,,SIGNOFF PASS (29 checks; record written) on the layout of c3_top_route_1 with the tile of c3_signoff_tile_2: 87.9 mW; IR 0.97% VDD and 1.12% VSS at the SRAM; DRC 0 in 99 min at -j 4
c3_checks_1,2026-12-25,737c04a,both c3,project checks in the main build,35,0,10,,,,,flat timing +34.6 ps setup (SS) and +9.7 ps hold (FF) in both modes; IR at tile clock cells 0.358% (limit 0.4%); flat sums 1.168% (1.460% at 1.25x); skew at port registers 12.4 ps; SLVT 5.4% and 12.8%; scan shift 19 and 163 chains; four-state reset: all PASS
power_c3_1,2026-12-25,e512942,both c3,power check of every bench run,,,,,,,,FAIL in the top's south strip: latency 1.677 mW against the virus's 1.637 (-2.4%); every other region passed (runs/power_regions_c3_1.txt)
power_virus_5,2026-12-25,9f76df4,both,power check of every bench run,,,,,,,,crossbar answers 24 to 56 cycles after a dequeue: PASS at three classes (smallest lead +9.5% south strip; hottest tile 8.212 mW; top 91.3 mW) and at two classes on the release-1.0 layouts (+13.5% east strip; 5.680 mW; 71.0 mW)
record_c3_tile_1,2026-12-25,9f76df4,fsched_c3_tile,sign-off power and ir --record,,,,,,,,new virus: 8.049 mW (7.851 before); IR 0.433% at the crossbar status input buffers on the east edge
virus_tile_3,2026-12-25,9f76df4,fsched_tile,sign-off power and ir only,,,,,,,,release-1.0 layout on the new virus: 5.652 mW (5.621 recorded); IR 0.262%
c3_signoff_tile_3,2026-12-25,fe3a6c0,fsched_c3_tile,sign-off --record,36,0,16,0,0,9537,56.1,SIGNOFF PASS (26 checks) on the final bench and virus: 8.049 mW; IR 0.433%; mutants 27/30 and 20/20; coverage 100%; figures as recorded
record_c3_top_2,2026-12-25,fe3a6c0,fsched_c3,sign-off power and ir --record,,,,,,,,each tile at 8.049 mW: 90.5 mW (87.9 before); IR 0.971% VDD and 1.124% VSS at the SRAM; make check-ir-clock-c3: tile clock cells 0.358%, flat 1.263% (1.579% at 1.25x), PASS
ci_13,2026-12-25,fe3a6c0,both,.ci/run on a clean clone,,,,,,,,CI passed in 22 min; two-class top bench with coverage 99.05/98.86% and mutants 28/30 and 18/20
mutant_idle_c3,2026-12-25,f9d2823,both c3,idle clock-gate check on the sign-off mutant designs,,,,,,,,latency run with the gate probes in the four-state simulator: top survivors 9 94 104 and tile survivor 5 each FAIL with edges at the mutated gate; no mutant PASS (1838 gates)
two_virus_6,2026-12-25,b68c04c,both,tile sign-off whole and top power ir record on the release-1.0 layouts,50,0,15,0,0,5752,56.3,final bench and virus: fsched_tile SIGNOFF PASS (28 checks with the record: 24 figures within 2%; 5.652 mW; IR 0.262%); top power 71.5 mW (record passed), IR 1.084% VDD and 0.918% VSS at the SRAM; flat 0.945% (1.181% at 1.25x), tile clock cells 0.247%
make_signoff_c3_2,2026-12-25,1a073b6,both c3,make signoff-c3 --release,68,0,4,0,0,4980,,clean clone beside the locked limits in 2 h 35 min: fsched_c3_tile SIGNOFF PASS (27 checks with record); fsched_c3 SIGNOFF FAIL on record alone (cell area 4980.2 against 4812.6 and wire length +2.6%) because c3_top_route_1 had been repaired against an earlier fast tile view; hand-off refused the top run so the power check of every run did not run; every other project check passed
record_c3_top_3,2026-12-25,1a073b6,fsched_c3,sign-off placement routing slack power --record,68,0,4,,,4980,,on the layout of make_signoff_c3_2 with its tile views and report: cell area 4980.21 um2; wire length 934949 um; 91.19 mW; setup +68.2 ps; hold +4.5 ps
proof_316c087,2026-12-25,316c087,both,make abstract-tile gds-top and their -c3 twins in a clean clone,,,,,,,,after the top's placement came to depend on the tile's fast view: two-class tile and top DEFs byte for byte those of release 1.0 (SHA-256 5dfaa914bc53cee9 and 53b3d4a022731f76); derivative tile and top DEFs byte for byte those of make_signoff_c3_2 (0beba4aac69280dc and aa0af5a756158547)
make_signoff_6,2026-12-25,1a073b6,both,make signoff --release,57,0,9,0,0,,,clean clone beside the locked limits on the final bench and virus: layouts built by make in the clone first (7 min) and found current; sign-off to checks in 95 min; SIGNOFF PASS at both levels (28 and 30 checks with lock and record) and every project check; tile and top DEFs byte for byte those of release 1.0; tile 5.65 mW 0.262%; top 71.5 mW 1.084% at the SRAM; flat 0.945%; power check smallest lead 13.5%
ci_14,2026-12-25,017f195,both,.ci/run on a clean clone,,,,,,,,CI passed in 27 min with the top's placement depending on the tile's fast view (both designs placed on their CI views)
make_signoff_c3_3,2026-12-25,99148ce,both c3,make signoff-c3 --release,68,0,4,0,0,4980,,clean clone beside the locked limits in 2 h 13 min: SIGNOFF PASS fsched_c3_tile (27 checks) and fsched_c3 (30 checks) with lock and record; every project check passed (power check 31 regions smallest lead 9.5%; flat timing +34.6/+3.1 ps; flat IR 1.264%); DEFs those of make_signoff_c3_2; hand-off tied to both reports with a clean read-back; bench 36.4 s (tile) and 34.9 s (top)
error_sweep_1,2026-12-25,e0bd13e,fsched and fsched_c3,make bench-error_sweep,,,,,,,,error sweep at every input flow alone with its own ERRORS read and clear: pass at 28009 cycles (two classes) and 41865 (three) against an aim of 40000; the derivative tile's surviving mutants 22 and 25 fail it and no mutant passes; the eleven sign-off runs keep their logs and virus port dump; not a sign-off run so the mutant figure is unchanged
ci_15,2026-12-25,d7916de,both,.ci/run on a clean clone,,,,,,,,CI passed in 23 min with the error sweep in make bench (8.3 s at two classes and 17.5 s at three)
error_sweep_2,2026-12-25,6559c5f,fsched and fsched_c3,make bench-4state-own and netlist runs,,,,,,,,the error sweep read its monitor at the edge in which the monitor recorded a grant and failed in the four-state simulator on the RTL and on the routed netlists of both designs (input 15 at cycle 1318 and 1878); with its waits at the falling edge it passes in Verilator and the four-state simulator on the RTL and the released netlists with the same windows; mutants 22 and 25 still fail it; the eleven sign-off runs keep their log lines
make_signoff_7,2026-12-26,4754cc7,both,make signoff --release,57,0,9,0,0,,,release 1.1.1 clean clone on an empty build folder in 94 min: SIGNOFF PASS fsched_tile (28) and fsched (30) with lock and record; every project check passed with the error sweep as the power check's twelfth run (smallest lead 13.5%); DEFs those of release 1.1; bench 18.3 / 18.0 s
make_signoff_c3_4,2026-12-26,4754cc7,both c3,make signoff-c3 --release,68,0,4,0,0,,,release 1.1.1 clean clone on an empty build folder in 2 h 7 min beside make_signoff_7: SIGNOFF PASS fsched_c3_tile (27) and fsched_c3 (30) with lock and record; every project check passed with the error sweep judged (smallest lead 9.5%); DEFs those of release 1.1; bench 33.0 / 32.8 s
make_checks_7,2026-12-26,d4bf98e,both,make checks on make_signoff_7's layouts,,,,,,,,the clone of make_signoff_7 took the commits after 4754cc7 (records, revision-1 specification, ECO patch, scripts and CI targets) and make checks passed again on the same layouts
make_checks_c3_4,2026-12-26,96e8e90,both c3,make checks-c3 on make_signoff_c3_4's layouts,,,,,,,,the clone of make_signoff_c3_4 took the commits after 4754cc7 and make checks-c3 passed again on the same layouts
ci_16,2026-12-26,cdacfb2,both,.ci/run on a clean clone,,,,,,,,CI passed in 27.5 min with the bench's own runs in the four-state simulator and the design and bench checks of fsched_eco and fsched_c3_eco on the patched sources (about 4 min more than ci_15)
make_checks_8,2026-12-26,0ab6ff1,both,make checks on make_signoff_7's layouts,,,,,,,,the clone of make_signoff_7 at 0ab6ff1 (ECO fixes, configuration exceptions and the release 1.1.1 records) passed make checks again on the same layouts
eco_trial_1,2026-12-26,96e8e90,fsched_eco,make eco-top and make signoff-eco,,,-11,0,0,,,first ECO of register revision 1 on the released two-class top (80 registers and 261 cone cells added; 33 inputs rewired; 133 released cells swept; 204 repair cells): 25 checks passed incl. equiv gatesim mutants clocks drc lvs; failed frozen (no exceptions) parasitics power ir (new register names unescaped) slack (hold -11 ps at SS) record
eco_trial_2,2026-12-26,0ab6ff1,fsched_eco,make eco-top and make signoff-eco,51,0,9,0,0,,,second ECO trial with escaped names; nearest chains with room; 30 ps hold margin on touched nets; exceptions and goals: 30 checks passed; only record failed (no row yet); cells added 501 removed 133 moved 0; 71.60 mW; IR 1.085%
ci_17,2026-12-26,c1dfc5c,both,.ci/run on a clean clone,,,,,,,,CI passed in 28.5 min with the ECO configurations' exceptions and goals in place
eco_c3_trial_1,2026-12-26,0ab6ff1,fsched_c3_eco,make eco-top-c3 and make signoff-eco-c3,68,0,4,0,0,,,derivative ECO trial: 80 registers and 271 cone cells added; 164 released cells swept; 184 repair cells; 29 checks passed incl. frozen equiv drc lvs; failed goals (535 added against 526 and 164 removed against 156 by the two-class rule) and record
top_route_10,2026-12-26,fead1b1,fsched,GDS and sign-off slack electrical,69,0,6,0,0,,,first top with the AXI repair on the release tile (tile DEF 5dfaa914 unchanged): signoff --only slack electrical passed; setup +69.3 ps hold +5.8 ps; flow's routed hold -0.28 ps
c3_top_route_2,2026-12-26,fead1b1,fsched_c3,GDS and sign-off slack electrical,72,0,-0.4,0,0,,,derivative top with the AXI repair on the release tile (tile DEF 0beba4aa unchanged): hold failed by 0.43 ps at FF in both modes on the scan link u_credit_bus.credit_input[30] to [31]/SI; flow's routed hold -0.77 ps
top_route_11,2026-12-26,64351f6,fsched,GDS and sign-off slack electrical routing,69,0,9,0,0,,,post-route hold stage added 15 delay buffers and routed 28 nets again with no violation; flow's routed hold +10.4 ps; sign-off setup +69.3 ps hold +8.9 ps; wire 778760 um
c3_top_route_3,2026-12-26,64351f6,fsched_c3,GDS and sign-off slack electrical routing,68,0,8,0,0,,,post-route hold stage added 150 delay buffers and routed 291 nets again with no violation; flow's routed hold +8.7 ps; sign-off setup +68.2 ps hold +8.2 ps; wire 928650 um
axi_reset_1,2026-12-26,3525234,fsched fsched_c3,bench axi_reset_cuts,,,,,,,,AXI reset cuts run: 11 errors on the RTL before the repair in Verilator and the four-state simulator at both class counts; passes on the repaired RTL in both (4.0 and 6.4 s in Verilator); longest wait for a ready 107 and 169 clk cycles
revision_1,2026-12-26,3525234,fsched fsched_c3,patched bench,,,,,,,,eco/error_sources.patch replayed on the repaired sources; tile bits masked in a core reset; patched bench passes every run with error_tiles and axi_reset_cuts in Verilator and the four-state simulator at both class counts; ECO scripts not run (release 1.1 layouts only)
record_fsched_tile_7,2026-12-26,3525234,fsched_tile,sign-off --record,50,0,15,0,0,5751.6,56.3,tile sign-off on the release 1.1.2 bench in a clone whose tile DEF is 5dfaa914 (release 1.1): SIGNOFF PASS (27 checks and the record written); bench 22.2 s at a load of about 25; mutants 29 of 30 and 18 of 20; power 5.644 mW (5.621 before, the AXI master's timing moves the virus's table writes)
record_c3_tile_2,2026-12-26,3525234,fsched_c3_tile,sign-off --record -j 6,36,0,16,0,0,,,derivative tile sign-off on the release 1.1.2 bench, tile DEF 0beba4aa (release 1.1): SIGNOFF PASS (26 checks and the record written); bench 38.6 s at a load of about 25 against 40 s; mutants 27 of 30 and 20 of 20; power 8.058 mW
top_route_12,2026-12-26,dc2295e,fsched,GDS and sign-off of the top with --record (stopped),,,,0,0,,,scan stitch keeps each synchronizer's stages together: crossings passed (chain 113 had ended on the core reset's first stage at 64351f6); clocks failed: slew 68.9 ps at TT on both reset synchronizers 35 um from the buffer of the SRAM's leaf; stopped before the record
top_route_13,2026-12-26,3197417,fsched,GDS and sign-off slack clocks,45,0,6,0,0,,,registers over 20 um from a leaf that clocks the SRAM get their own buffer (2 moved): clocks and slack passed; setup +44.9 ps hold +6.2 ps; built in the release clone before its make signoff
make_signoff_8,2026-12-26,3197417,both,make signoff --release,45,0,6,0,0,5139,,release 1.1.2 two-class run in a clean clone built at 3525234: SIGNOFF PASS fsched_tile (28); fsched 29 passed and failed only the record (cell area 5139 against 4969.6 recorded); hand-off refused the failed top; scan shift slvt xprop flat timing ir-clock skew passed; power check failed for want of the hand-off's constraints; 72.1 mW; IR 1.084%; bench 26.4 / 23.9 s
record_fsched_8,2026-12-26,3197417,fsched,sign-off --only placement size --record,,,,,,5139,,cell area and synthesized cells of the make_signoff_8 top written to runs/signoff.csv (5139.01 um2 and 14379 cells)
make_signoff_c3_5,2026-12-26,3197417,both c3,make signoff-c3 --release -j 6,70,0,7,0,0,5122,,release 1.1.2 derivative run started at 8793af9 and given 3197417 before its top step: SIGNOFF PASS fsched_c3_tile (27); fsched_c3 29 passed and failed only the record (cell area 5121.9 against 4980.2); 91.6 mW; IR 1.122%; bench 44.7 / 41.9 s over the 40 s target at a load of 10 to 15
record_c3_top_4,2026-12-26,3197417,fsched_c3,sign-off --only placement size --record,,,,,,5122,,cell area and synthesized cells of the make_signoff_c3_5 top written to runs/signoff.csv (5121.94 um2 and 14701 cells)
ci_18,2026-12-26,d2e9fe6,both,.ci/run on a clean clone,,,,,,,,CI passed in 42 min beside the two-class dev sign-off and the release builds
ci_19,2026-12-26,c42568f,both,.ci/run on a clean clone,,,,,,,,CI passed in 35 min beside both release runs
ci_20,2026-12-26,77d8e49,both,.ci/run on a clean clone,,,,,,,,CI passed in 41 min beside the derivative's release checks; the later commit changes only a run record and the README
make_signoff_9,2026-12-26,1c2c536,both,make signoff --release,45,0,6,0,0,5139,77.4,release 1.1.2 two-class run in a clean clone on an empty build folder (2 h 21 min): SIGNOFF PASS fsched_tile (28) and fsched (30) with records; every project check passed; power check 13 runs in 31 regions (smallest lead 12.1% east strip over latency; axi_reset_cuts 14.2% under the virus in the south strip); DEFs 5dfaa914 and 2aefb3a8 as in make_signoff_8; 72.1 mW; IR 1.084%; bench 25.5 / 23.0 s
bench_time_1,2026-12-26,1c2c536 4754cc7,both c3,make bench runs at three classes,,,,,,,,eleven sign-off runs of the project's bench built by make at each commit and timed side by side on separate cores: 49.3 s at 1c2c536 against 44.2 s at 4754cc7 (user time); a build without the four assertions and one without the reset-cut watches gave no clear change under load; cause not found
mutant_idle_2,2026-12-26,1c2c536,both,idle clock-gate check on the sign-off mutant designs,,,,,,,,latency run with the gate probes in Verilator on the flattened mutant designs of make_signoff_9 and make_signoff_c3_6: top survivors 8 92 98 (two classes) and 9 94 103 (three) each FAIL with 32 gated clock edges; no mutant PASS (1262 and 1838 gates)
make_signoff_c3_6,2026-12-27,1c2c536,both c3,make signoff-c3 --release -j 6,70,0,7,0,0,5122,80.6,release 1.1.2 derivative run in a clean clone on an empty build folder (3 h 11 min): SIGNOFF PASS fsched_c3_tile (27) and fsched_c3 (30) with records; every project check passed; power check 13 runs in 31 regions with the smallest lead 1.8% (south strip over axi_reset_cuts); DEFs 0beba4aa and 83d17098 as in make_signoff_c3_5; 91.6 mW; IR 1.122%; bench 44.4 / 38.8 s; timing summary shows 160.6 ps clock slew at SS at the weight gate behind a far-leaf buffer that also drives two leaf buffers
c3_far_leaf_1,2026-12-27,1c2c536,both,top from floorplan to GDS with the far-leaf step limited to clock pins (scratch),58,0,8,0,0,,,trial not committed: two-class top DEF byte for byte 2aefb3a8 (make_signoff_9); derivative's top DEF 0dc1c6cf with sign-off slack clocks electrical parasitics passed; clock slew at SS 67.3 ps (160.6 before) and skew 63.8 ps (144.4); worst port register 29.2 ps from its mean (57.1)
ci_21,2026-12-27,2b7f858,both,.ci/run on a clean clone,,,,,,,,CI passed in 37 min beside the far-leaf trial; the later commits change only run records, the README and the plan
