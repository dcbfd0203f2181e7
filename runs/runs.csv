run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
P01,srp_lane,551a513,3_5_place_dp,46.2,0.0,,,,10994.9,first full-size placement; 5198 cells; utilization 53.3%; SLVT 0%
P02,lashio_srp,551a513,3_5_place_dp,-21.1,-755.8,,,,73085.0,first full-size placement with four lane abstracts from P01; 15896 own cells; SLVT 0%
L01,srp_lane,8df041c,4_1_cts,,,-186.1,,,,hold repair stopped at RSZ-0060 with 1491 buffers; SRAM clock pins joined to a clock-gate feed net at 332-504 ps against registers near 250 ps
L02,srp_lane,8df041c,5_2_route,22.1,0.0,15.0,0,72,10994.9,GRT clean and met; detailed route stuck at 72 markers after 45 min on double-width trunks (rect-only notches on M4 and M5); stopped
L03,srp_lane,8df041c,5_2_route,18.6,0.0,14.3,0,3,10994.9,trunk rule on M6 only; converged in 11 min to 3 M4 spacing markers at abutted SRAM pairs; stopped
L04,srp_lane,84a0272,6_final,59.4,0.0,11.6,0,0,10994.9,two rows between stacked SRAMs; detailed route converged to 0 markers in 9.7 min; GDS written; final report with extracted parasitics; utilization 54.6%
L05,srp_lane,51e5dfb,6_final,59.4,0.0,11.6,0,0,10994.9,clock chain buffers and nets renamed after sign-off's netlist reader refused a cell and a wire of one name; figures as L04
L06,srp_lane,51e5dfb,6_final,59.4,0.0,11.6,0,0,10994.9,scan naming of ca41126 in the working tree; scan port buffers and nets named without brackets after S02; placed and routed again; figures as L05
S02,srp_lane,51e5dfb,signoff,58.7,0.0,10.4,0,0,10994.9,sign-off on L05: netlist checks pass; parasitics power and ir open at the bracketed scan_out buffer names
S03,srp_lane,51e5dfb,signoff,58.7,0.0,10.4,0,0,10994.9,scan naming of ca41126 in the working tree; sign-off on L06: 24 checks passed; ir 0.76% VDD and 0.82% VSS against 0.4%; record open; power 44.2 mW
L07,srp_lane,ca41126,6_final,51.7,0.0,10.8,0,0,10994.9,M5 straps at 2.7 um; placed and routed again; skew 68.0 ps at SS
S04,srp_lane,ca41126,signoff,51.7,0.0,11.1,0,0,10994.9,sign-off on L07: every judged check passes; ir 0.35%; only the record row and a stale pending row failed
S05,srp_lane,ca41126,signoff,51.7,0.0,11.1,0,0,10994.9,sign-off on L07 with --record: SIGNOFF PASS; 19 figures in runs/signoff.csv
T01,lashio_srp,f833692,4_1_cts,-263.5,,-745.3,,,,scratch tree trials: lanes on the macro tree gave 1.2 ns insertion; lanes cut and rejoined by their own branch with five root delay buffers meet the top within 10 ps
T02,lashio_srp,f833692,5_1_grt,0.2,0.0,15.0,0,,73085.0,trial on L06 lanes: GRT clean and met; detailed route stopped at 3420 markers in its second iteration to free cores
T03,lashio_srp,f833692,5_2_route,-7.6,-25.0,15.0,0,1387,73085.0,on L07 lanes; WNS and hold from global route; detailed route stopped in its fifth iteration; 2191 of 2633 first-iteration markers at the three pin spans
S06,lashio_srp,f833692,signoff,,,,,,73085.0,first full top sign-off on T03 without a final database: bench coverage mutants size goals pass; gatesim fails on lane assertions before reset and on the scan run
L08,srp_lane,97064ed,6_final,35.9,0.0,9.6,0,0,10994.9,assertions armed at the first reset; synthesized and placed again; detailed route 2110 281 162 1 0 markers; skew 50.8 ps at SS
S07,srp_lane,97064ed,signoff,32.7,0.0,9.6,0,0,10994.9,sign-off on L08 with --record: SIGNOFF PASS; ir 0.35%; power 44.2 mW; 19 figures in runs/signoff.csv
E01,srp_lane-eco,51e5dfb,eco_route,44.3,,,,0,10994.9,rehearsal on the lane of L05 and L06 (start MD5 d3f7cdfc); 48 spares; setup from placement parasitics on the label bits; frozen equiv rtl bench routing drc lvs pass
E02,srp_lane-eco,97064ed,eco_route,,,,,87,10994.9,on L07 the router stopped at DRT-1231 then stalled at 87 markers; on L08 the script found no NAND2 punt gate (FLW-0958); stopped
E03,srp_lane-eco,686620c,signoff,32.7,0.0,9.1,0,0,10994.9,ECO on the signed-off lane of L08 with the punt search for any gate width; 49 spares; detailed route 176 12 1 0; full sign-off of the change SIGNOFF PASS
T04,lashio_srp,3d4adfc,6_final,-8.4,-26.7,4.6,0,0,73085.0,pins spread and kept clear; detailed route 5224 572 263 1 0 markers in 28 min; GDS written; 5 stage-6 list words miss setup after extraction; slew over the limit at 8 pins
S08,lashio_srp,3d4adfc,signoff,-8.4,-26.7,4.6,0,,73085.0,top sign-off on T04 stopped during drc; structure crossings electrical slack ir fail; ir 4.3% VDD 4.7% VSS; gatesim open on the listed scan runs
T05,lashio_srp,fe0eae3,6_final,-80.9,-1956.3,-1.3,0,0,73085.0,M7 supply pairs every 12 tracks and M8 over two thirds; repair margins 20 ps and 20% slew; detailed route 4970 to 0 in six iterations; register core launch 180 ps late behind CTS delay buffers; routed-database sizing made it worse and was removed
S09,lashio_srp,3a95847,signoff,-80.9,-1956.3,-1.3,0,,73085.0,full top sign-off on T05 with --record: ir 1.51% VDD 1.55% VSS passes; slack and electrical fail; gatesim open on the listed scan runs
G01,lashio_srp,8ef37fa,gatesim,,,,,,,cause of the scan-run miss: Verilator 5.046 never re-evaluates a gate fed only by pins the tests write through the virtual interface; the bench copies rst_n and scan_mode in a module process; gatesim 24 of 24 on T05
T06,lashio_srp,30ab168,6_final,17.4,0.0,10.4,0,0,73085.0,M9 as 2 um straps (four under each pad and two in each column gap) and M7 to the core edges; fanout 24; hold margin 20; tree builder delay buffers removed and gate branches balanced at the gates; SRAM taps delayed five branches (skew 81.0 ps at global route); no slew violation
T07,lashio_srp,30ab168,6_final,22.0,0.0,6.8,0,0,73085.0,T06 placement with the SRAMs joined before the gate branches were balanced; skew 47.3 ps final; two slew misses (336 ps); hook variant not committed, not taken
T08,lashio_srp,30ab168,4_cts,,,,,,73085.0,copy of T07 with a second balancing pass on the legal placement; hook variant not committed; stopped: the second chain at a gate met the first chain's name
E04,lashio_srp-eco,8ef37fa,signoff,-80.9,,-1.3,,,73085.0,top of T05 with the changed lane of E03: frozen equiv rtl levels pass; two lane rst_n setup misses from the changed lane's view with scan_mode free
S10,lashio_srp,30ab168,signoff,17.4,0.0,10.5,0,0,73085.0,full top sign-off on T06 with --record: SIGNOFF FAIL; drc slack electrical fail only on stale pending rows; clocks: one clock pin 64.2 ps slew at TT (limit 60); ir 1.597%
E05,lashio_srp-eco,ded5b39,signoff,17.4,0.0,10.5,0,0,73085.0,top of T06 with the changed lane of E03 and --record: SIGNOFF FAIL on the S10 clock pin only (29 passed); frozen 25 of 25; ir 1.598%
T09,lashio_srp,4ad51ff,6_final,17.4,0.0,0.7,0,0,73085.0,route ECO on the filled database of T06: 3 clock buffers for pins 66 to 82 um from their leaf buffers and 4 delay buffers at inputs with under 20 ps of hold; route 128 then 0 markers; new nets renamed apart from their cells and the final stage run again
S11,lashio_srp,4ad51ff,signoff,17.4,0.0,,0,,73085.0,sign-off on T09 stopped after its timing and layout checks: slack clocks electrical parasitics ir pass; clocks failed only on the pending row removed during the run
S12,lashio_srp,4ad51ff,signoff,17.4,0.0,0.7,0,0,73085.0,full top sign-off on T09 with --record: SIGNOFF PASS (29 passed); clock slew 47.5 ps; skew 56.9 ps; ir 1.597%; own checks all pass
E06,lashio_srp-eco,4ad51ff,signoff,17.4,0.0,0.7,0,0,73085.0,top of T09 with the changed lane of E03 and --record: SIGNOFF PASS (30 passed); frozen 25 of 25; own checks after the change all pass; make handoff built
R01,all,79af8ac,release,,,,,,,signoff --release on L08 E03 T09 and T09 with E03: SIGNOFF PASS with all four configurations (29 30 30 31 passed); make signoff from a clean checkout not run
R02,all,7f8c6f6,release,17.4,0.0,0.7,0,0,73085.0,make signoff SIGNOFF_FLAGS=--release from a clean checkout with an empty build/ (170 min): SIGNOFF PASS at all four configurations (29 30 30 31 passed); own checks 10/10 and 12/12; layouts equal to L08 E03 T09; make handoff built
K01,all,8a4804d,timing at 0.714 ns,-68.6,-24050.0,0.7,,,,released databases rebuilt from 8a4804d timed at 0.714 ns: lane -1.7 ps (5 endpoints); top with lane views -68.6 ps (688 endpoints); flat top -68.6 ps lanes -26.5 ps; hold and shift pass; SRAM power of the 1.25 GHz sign-off per instance
K02,srp_lane_1g4,082a06c,6_final,10.0,0.0,4.6,0,0,10994.9,grade lane in the frozen outline at 714 ps; SLVT 1.3%; LEF equal to the released lane's; sign-off 26 passed, power and ir stopped by the command on the locked macro_mw of 0.0
K03,lashio_srp_1g4,413bf2c,3_5_place_dp,-46.7,-5424.7,,,,73085.0,grade top attempts on the request port: stock -143.5 ps at placement (RSZ-0060 in hold repair); fence GPL-0304; moves along the channel -215.5 -148.3 -370.2 -113.7 ps; two RTL patches -46.7 ps (policy words) with the request port at -29.5 ps
K04,lashio_srp_1g4,0763b57,6_final,4.8,0.0,0.8,0,0,73085.0,grade top with both patches on the lane of K02: routed clean; 5253 hold buffers after the tree with max_buffer_percent 50; SLVT 4.2%; insertion 416.3 ps and skew 57.4 ps at SS
K05,all_1g4,637770d,signoff,4.8,0.0,0.8,0,0,73085.0,grade sign-off with --record: SIGNOFF OPEN at both levels (lane 26 passed open power ir; top 26 passed open power ir levels); own checks 12/12; power-1g4 stand-in 33.7 mW 0.393% lane and 176.7 mW 1.22% top
K06,all,254657a,3_5_place_dp,,,,,,,1.25 GHz lane rebuilt at 254657a: final DEF equal to the rebuild of 8a4804d apart from the date; top databases byte-equal through placement; later top stages and the late change not rebuilt
R03,all,4d7cd49,release,4.8,0.0,0.7,0,0,73085.0,make signoff SIGNOFF_FLAGS=--release from a clean checkout with both grades (188 min): SIGNOFF PASS at the four 1.25 GHz configurations with R02's figures; grade lane FAIL on design bench coverage mutants gatesim record (source copy not yet made) then 27 passed on rerun; grade top 27 passed; both grades fail only power ir levels (command's stop on macro_mw 0.0); own checks 10/10 12/12 12/12; layouts equal to K06 K02 K04; make handoff built both grades
R04,srp_lane_1g4,8e35634,signoff,10.0,0.0,4.9,0,0,10994.9,clean checkout of 8e35634: make grade-lane made the source copies and the lane (11 min); sign-off with --release 27 passed, failed power ir (command's stop); final DEF equal to K02
K07,lashio_srp_1g4,8253e01,6_final,,,,,,,hold buffers counted in both final tops of R03 by scripts/hold_buffers.tcl: 5245 released (832 was the count after the repair's counter restarted; 4977 after the tree) and 5496 grade; fast corner 3793 scan inputs 1331 data 370 SRAM in the grade; about 70% for the 20 ps margin
K08,all_1g4,8253e01,signoff,4.8,0.0,0.8,0,0,73085.0,grade sign-off with --record after the zero macro_mw entries left the limits: SIGNOFF PASS lane 28 passed and top 29 passed; power 33.74 and 176.74 mW; drop 0.3925% lane 1.217% top; own checks 11/12 then lef_1g4_top passed against R03's 1.25 GHz LEF
R05,all,8253e01,release,4.8,0.0,0.7,0,0,73085.0,make signoff SIGNOFF_FLAGS=--release from a clean checkout with both grades (214 min): SIGNOFF PASS at all six configurations (29 30 30 31 and grade 29 30 passed); own checks 10/10 12/12 12/12; every report figure and final DEF equal to R03 (1.25 GHz) and K08 (grade); release 1.2
H01,all,3a69ecc,signoff,,,,,,,hold slack shift of every endpoint from the tree (4_cts) and global route (5_1_grt) to the extracted database of R05's four final builds by scripts/hold_shift.tcl; fast corner 5th percentile of the loss near the margin 2.7 and 2.8 ps lane 7.4 and 6.6 ps top; margins set to 10 ps before routing
H02,srp_lane,84fac43,signoff,47.5,0.0,8.5,0,0,11452.7,hold recovery in the lane: scan order by clock branch; HB cells for hold; 10 ps margin and route ECO guard 7 ps; setup margin 28 ps; 314 hold cells against 1324 (23.7%); SIGNOFF PASS 28 passed with --record; lane after the late change SIGNOFF PASS 29 passed
H02,srp_lane_1g4,84fac43,signoff,3.3,0.0,8.8,0,0,11452.7,hold recovery in the grade lane: 284 hold cells against 1257 (22.6%); SIGNOFF PASS 28 passed with --record; setup 6.7 ps below release 1.2 (target 5 ps); a rerun with no setup margin gave -2.0 ps at the flow's final report
H03,lashio_srp,84fac43,signoff,5.5,0.0,6.0,0,,74326.1,hold recovery at the top on the lanes of H02: 788 hold cells against 5245 (732 resizer and 56 route ECO); SIGNOFF PASS 29 passed with --record: setup +5.5 ps on the request path (release 1.2 +17.4); power 231.64 mW; drop 1.5917%
H03,lashio_srp_1g4,84fac43,signoff,-1.4,-1.4,5.9,0,,74326.1,hold recovery at the grade top: 957 hold cells against 5496; SIGNOFF FAIL 27 passed: slack (setup -1.4 ps on a request input through an HB4 cell driving 4.4 fF) and gatesim (lane assertion from seed 2, cause not read)
R06,all,639c9bb,release,21.9,0.0,5.6,0,0,73085.0,make signoff SIGNOFF_FLAGS=--release from a clean checkout with the register-port mend: srp_lane 29 and srp_lane-eco 30 passed (figures equal to H02); both 1.25 GHz tops failed only record (setup +21.9 ps against the recorded +5.5 ps); own checks 10/10 12/12; grade lane 29 passed; grade top FAIL 28 passed (slack -97.1 ps on lane scan inputs in func mode and record); grade own checks fail flat timing; a first start with --release --record was refused by the command
R07,all,5a21bef,release,21.9,0.0,5.6,0,0,73085.0,make signoff SIGNOFF_FLAGS=--release from a clean checkout after recording R06's top slack: SIGNOFF PASS at srp_lane (29) srp_lane-eco (30) lashio_srp (30) lashio_srp-eco (31) srp_lane_1g4 (29); lashio_srp_1g4 SIGNOFF FAIL 28 passed (slack -97.1 ps and record); own checks 10/10 12/12 9/12; 204 min; layouts and figures equal to R06; hold cells 314 284 569 865
K09,lashio_srp_1g4,a36684f,6_final,-95.8,-361.2,5.5,,,,make grade on an empty cache (NUM_CORES 8): grade top's flow final report equal to R07 (scan_in[10] to u_lane2/scan_in[2]; req_data[24] -70.6 ps through an HB4 of 165.8 ps)
K09A,lashio_srp_1g4,trial,5_1_grt,-50.1,,,,,,K09 placement and a new tree with no setup check on scan inputs in func mode: -16.7 ps after the tree; every miss at global route from req_valid (request gate enable -50.1 ps)
K09B,lashio_srp_1g4,trial,6_final,-19.9,-80.3,4.8,,,,A's tree with repeaters taken off failing input paths before the global-route setup repair (5 removed; -30.6 ps at grt); final miss on req_data[59] through two HB4 cells with 46.6 ps of hold against 20 ps
K09C,lashio_srp_1g4,trial,4_cts,-34.2,,,,,,request clock gate placed beside req_valid's input buffer after global placement: gate clocked at 293.4 ps against 351.9 ps; stopped and not kept
K09D,lashio_srp_1g4,trial,signoff,6.0,0.0,4.8,,0,,B's routed database with the route ECO making 13 delay cells smaller: sign-off without release bars 27 passed; failed crossings (scan inputs asynchronous; passes with the static entry) clocks (TT slew 61.8 ps at 3 pins) and record; flat func slow -3.3 ps top +26.6 ps lanes
K09E,lashio_srp_1g4,trial,6_final,6.0,0.0,-8.0,,,,D with far clock pins buffered from 50 um in the ECO's last session: four registers missed hold; not kept
K09F,lashio_srp_1g4,trial,signoff,6.0,0.0,4.4,,,,far clock pins from 50 um in a session before the hold timing: sign-off failed clocks on port skew (47.2 ps against 35.7 ps at the result registers); flat func slow -21.0 ps; reach set back to 60 um
K10,lashio_srp,trial,signoff,26.8,0.0,4.9,,,,1.25 GHz top rebuilt with K09's changes: own checks 12 of 12 (flat setup +25.4 ps hold +4.9 ps); sign-off stopped after 20 checks: slack crossings clocks lvs passed and electrical failed (slew 0.3207 ns against 0.32 on lane_out_data[159] loads)
K09G,lashio_srp_1g4,trial,signoff,-1.4,-1.4,5.2,,0,,head's flow from global route on (A's tree): -4.0 ps at grt; route ECO trimmed 12 delay cells and added 57; sign-off without release bars 28 passed; failed slack (-1.389 ps on u_list.second_group to a lane command register) and record
K10B,lashio_srp,trial,signoff,26.8,0.0,4.9,,,,1.25 GHz top again with the design repair after unbuffering: same final figures; sign-off again failed electrical (0.3207 ns at the same two pins); slack clocks crossings passed; levels and record not judged (no lane report)
R08,all,14b79ab,signoff,26.9,0.0,4.9,0,0,73085.0,make signoff SIGNOFF_FLAGS=--record from a clean checkout (102 min with the grade beside): SIGNOFF PASS at srp_lane srp_lane-eco srp_lane_1g4 and lashio_srp_1g4 (setup +13.9 ps hold +7.2 ps); both 1.25 GHz tops failed gatesim (a lane assertion armed by a random-start reset edge in the final netlist); grade own checks 11/12 (flat shift fast hold -5.4 ps from scan_in[19]); own checks 10/10 12/12
R09,all,f5e46e2,stopped,,,,,,,make signoff SIGNOFF_FLAGS=--record stopped after 23 min: the lane sign-off failed design (rtl/tool_switches on the `ifdef SYNTHESIS of the lane check arming); the arming was reverted and the bench holds assertions off through the first reset instead
R10,all,f9859c8,signoff,26.8,0.0,4.9,0,0,73085.0,make signoff SIGNOFF_FLAGS=--record from a clean checkout (97 min): SIGNOFF PASS at srp_lane (28) srp_lane-eco (29) lashio_srp (29) lashio_srp-eco (30) srp_lane_1g4 (28) lashio_srp_1g4 (29; setup +13.9 ps hold +6.6 ps); own checks 10/10 12/12 12/12; figures recorded in runs/signoff.csv; hold cells 314 284 878 797
