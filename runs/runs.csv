run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
P01,srp_lane,551a513,3_5_place_dp,46.2,0.0,,,,10994.9,first full-size placement; 5198 cells; utilization 53.3%; SLVT 0%
P02,lashio_srp,551a513,3_5_place_dp,-21.1,-755.8,,,,73085.0,first full-size placement with four lane abstracts from P01; 15896 own cells; SLVT 0%
L01,srp_lane,8df041c,4_1_cts,,,-186.1,,,,hold repair stopped at RSZ-0060 with 1491 buffers; SRAM clock pins joined to a clock-gate feed net at 332-504 ps against registers near 250 ps
L02,srp_lane,8df041c,5_2_route,22.1,0.0,15.0,0,72,10994.9,GRT clean and met; detailed route stuck at 72 markers after 45 min on double-width trunks (rect-only notches on M4 and M5); stopped
L03,srp_lane,8df041c,5_2_route,18.6,0.0,14.3,0,3,10994.9,trunk rule on M6 only; converged in 11 min to 3 M4 spacing markers at abutted SRAM pairs; stopped
L04,srp_lane,84a0272,6_final,59.4,0.0,11.6,0,0,10994.9,two rows between stacked SRAMs; detailed route converged to 0 markers in 9.7 min; GDS written; final report with extracted parasitics; utilization 54.6%
