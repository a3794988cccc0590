name,figure,value
mooreite_tc,bench_hit_latency_cycles,13
mooreite_tc,bench_power_from_ns,7462
mooreite_tc,bench_power_to_ns,33270
mooreite_tc,bench_quads_per_kcycle,2000
mooreite_tc,bench_random_quads_per_kcycle,2054
mooreite_tc,cell_area_um2,549090
mooreite_tc,core_area_um2,9.58707e+06
mooreite_tc,die_area_um2,9.63478e+06
mooreite_tc,excepted_endpoints,1432
mooreite_tc,exceptions,6
mooreite_tc,hold_slack_ns,0.087334
mooreite_tc,max_delays_ns,21
mooreite_tc,period_ns,6.4516
mooreite_tc,power_mw,364.606
mooreite_tc,setup_slack_ns,0.028022
mooreite_tc,synth_cells,20763
mooreite_tc,timed_endpoints,24462
mooreite_tc,wire_length_um,9.28887e+06
tc_slice,bench_hit_latency_cycles,13
tc_slice,bench_power_from_ns,7462
tc_slice,bench_power_to_ns,33270
tc_slice,bench_quads_per_kcycle,2000
tc_slice,bench_random_quads_per_kcycle,2054
tc_slice,cell_area_um2,363459
tc_slice,core_area_um2,1.10764e+06
tc_slice,die_area_um2,1.1213e+06
tc_slice,excepted_endpoints,4204
tc_slice,exceptions,6
tc_slice,hold_slack_ns,0.076919
tc_slice,max_delays_ns,3.5
tc_slice,period_ns,6.4516
tc_slice,power_mw,72.0517
tc_slice,setup_slack_ns,0.060465
tc_slice,synth_cells,13228
tc_slice,timed_endpoints,17134
tc_slice,wire_length_um,1.79541e+06
