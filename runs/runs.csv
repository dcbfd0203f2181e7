run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
P01,srp_lane,551a513,3_5_place_dp,46.2,0.0,,,,10994.9,first full-size placement; 5198 cells; utilization 53.3%; SLVT 0%
P02,lashio_srp,551a513,3_5_place_dp,-21.1,-755.8,,,,73085.0,first full-size placement with four lane abstracts from P01; 15896 own cells; SLVT 0%
