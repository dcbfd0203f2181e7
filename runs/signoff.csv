name,figure,value
lashio_srp,bench_cycles,9377
lashio_srp,bench_latency_cycles,23
lashio_srp,bench_long_latency_cycles,24
lashio_srp,bench_long_results_per_cycle,0.5
lashio_srp,bench_results_per_cycle,1
lashio_srp,bench_workload_end_ns,7089.2
lashio_srp,bench_workload_start_ns,5466.8
lashio_srp,cell_area_um2,2796.2
lashio_srp,core_area_um2,73085
lashio_srp,die_area_um2,74326.1
lashio_srp,excepted_endpoints,1449
lashio_srp,exceptions,21
lashio_srp,hold_slack_ns,0.004924
lashio_srp,max_delays_ns,10.8
lashio_srp,period_ns,0.8
lashio_srp,power_mw,230.847
lashio_srp,setup_slack_ns,0.026787
lashio_srp,synth_cells,14840
lashio_srp,timed_endpoints,17739
lashio_srp,wire_length_um,221572
lashio_srp-eco,bench_cycles,9377
lashio_srp-eco,bench_latency_cycles,23
lashio_srp-eco,bench_long_latency_cycles,24
lashio_srp-eco,bench_long_results_per_cycle,0.5
lashio_srp-eco,bench_results_per_cycle,1
lashio_srp-eco,bench_workload_end_ns,7089.2
lashio_srp-eco,bench_workload_start_ns,5466.8
lashio_srp-eco,cell_area_um2,2796.2
lashio_srp-eco,core_area_um2,73085
lashio_srp-eco,die_area_um2,74326.1
lashio_srp-eco,excepted_endpoints,1449
lashio_srp-eco,exceptions,21
lashio_srp-eco,hold_slack_ns,0.004924
lashio_srp-eco,max_delays_ns,10.8
lashio_srp-eco,period_ns,0.8
lashio_srp-eco,power_mw,230.898
lashio_srp-eco,setup_slack_ns,0.026787
lashio_srp-eco,synth_cells,14840
lashio_srp-eco,timed_endpoints,17739
lashio_srp-eco,wire_length_um,221572
lashio_srp_1g4,bench_cycles,9778
lashio_srp_1g4,bench_latency_cycles,23
lashio_srp_1g4,bench_long_latency_cycles,24
lashio_srp_1g4,bench_long_results_per_cycle,0.5
lashio_srp_1g4,bench_results_per_cycle,1
lashio_srp_1g4,bench_workload_end_ns,6574.2
lashio_srp_1g4,bench_workload_start_ns,5126.2
lashio_srp_1g4,cell_area_um2,2842.14
lashio_srp_1g4,core_area_um2,73085
lashio_srp_1g4,die_area_um2,74326.1
lashio_srp_1g4,excepted_endpoints,1441
lashio_srp_1g4,exceptions,21
lashio_srp_1g4,hold_slack_ns,0.00664
lashio_srp_1g4,max_delays_ns,10.714
lashio_srp_1g4,period_ns,0.714
lashio_srp_1g4,power_mw,175.247
lashio_srp_1g4,setup_slack_ns,0.013938
lashio_srp_1g4,synth_cells,14819
lashio_srp_1g4,timed_endpoints,17723
lashio_srp_1g4,wire_length_um,234865
srp_lane,bench_cycles,9377
srp_lane,bench_latency_cycles,23
srp_lane,bench_long_latency_cycles,24
srp_lane,bench_long_results_per_cycle,0.5
srp_lane,bench_results_per_cycle,1
srp_lane,bench_workload_end_ns,7089.2
srp_lane,bench_workload_start_ns,5466.8
srp_lane,cell_area_um2,1023.38
srp_lane,core_area_um2,10994.9
srp_lane,die_area_um2,11452.7
srp_lane,excepted_endpoints,0
srp_lane,exceptions,4
srp_lane,hold_slack_ns,0.008471
srp_lane,period_ns,0.8
srp_lane,power_mw,44.0504
srp_lane,setup_slack_ns,0.04754
srp_lane,synth_cells,4734
srp_lane,timed_endpoints,6708
srp_lane,wire_length_um,59657.9
srp_lane-eco,bench_cycles,9377
srp_lane-eco,bench_latency_cycles,23
srp_lane-eco,bench_long_latency_cycles,24
srp_lane-eco,bench_long_results_per_cycle,0.5
srp_lane-eco,bench_results_per_cycle,1
srp_lane-eco,bench_workload_end_ns,7089.2
srp_lane-eco,bench_workload_start_ns,5466.8
srp_lane-eco,cell_area_um2,1023.38
srp_lane-eco,core_area_um2,10994.9
srp_lane-eco,die_area_um2,11452.7
srp_lane-eco,excepted_endpoints,0
srp_lane-eco,exceptions,4
srp_lane-eco,hold_slack_ns,0.008648
srp_lane-eco,period_ns,0.8
srp_lane-eco,power_mw,44.0781
srp_lane-eco,setup_slack_ns,0.046526
srp_lane-eco,synth_cells,4802
srp_lane-eco,timed_endpoints,6708
srp_lane-eco,wire_length_um,60927.4
srp_lane_1g4,bench_cycles,9778
srp_lane_1g4,bench_latency_cycles,23
srp_lane_1g4,bench_long_latency_cycles,24
srp_lane_1g4,bench_long_results_per_cycle,0.5
srp_lane_1g4,bench_results_per_cycle,1
srp_lane_1g4,bench_workload_end_ns,6574.2
srp_lane_1g4,bench_workload_start_ns,5126.2
srp_lane_1g4,cell_area_um2,1029.58
srp_lane_1g4,core_area_um2,10994.9
srp_lane_1g4,die_area_um2,11452.7
srp_lane_1g4,excepted_endpoints,0
srp_lane_1g4,exceptions,4
srp_lane_1g4,hold_slack_ns,0.008804
srp_lane_1g4,period_ns,0.714
srp_lane_1g4,power_mw,33.548
srp_lane_1g4,setup_slack_ns,0.003273
srp_lane_1g4,synth_cells,4802
srp_lane_1g4,timed_endpoints,6708
srp_lane_1g4,wire_length_um,59642.4
