name,figure,value
mooreite_tc,bench_fill_return_cycles,32
mooreite_tc,bench_hit_latency_cycles,13
mooreite_tc,bench_phase_quads_per_kcycle,2000
mooreite_tc,bench_power_from_ns,7642
mooreite_tc,bench_power_to_ns,33450
mooreite_tc,bench_quads_per_kcycle,2000
mooreite_tc,bench_random_quads_per_kcycle,2204
mooreite_tc,cell_area_um2,582680
mooreite_tc,core_area_um2,5.57253e+06
mooreite_tc,die_area_um2,8.98906e+06
mooreite_tc,excepted_endpoints,1696
mooreite_tc,exceptions,6
mooreite_tc,hold_slack_ns,0.095705
mooreite_tc,max_delays_ns,21
mooreite_tc,outline_area_um2,7.49088e+06
mooreite_tc,period_ns,6.4516
mooreite_tc,power_mw,358.103
mooreite_tc,setup_slack_ns,0.165121
mooreite_tc,synth_cells,23660
mooreite_tc,timed_endpoints,23494
mooreite_tc,wire_length_um,8.42735e+06
mooreite_tc_eco,bench_fill_return_cycles,32
mooreite_tc_eco,bench_hit_latency_cycles,13
mooreite_tc_eco,bench_phase_quads_per_kcycle,2000
mooreite_tc_eco,bench_power_from_ns,7642
mooreite_tc_eco,bench_power_to_ns,33450
mooreite_tc_eco,bench_quads_per_kcycle,2000
mooreite_tc_eco,bench_random_quads_per_kcycle,2204
mooreite_tc_eco,cell_area_um2,600055
mooreite_tc_eco,core_area_um2,5.57253e+06
mooreite_tc_eco,die_area_um2,8.98906e+06
mooreite_tc_eco,excepted_endpoints,1842
mooreite_tc_eco,exceptions,6
mooreite_tc_eco,hold_slack_ns,0.0662
mooreite_tc_eco,max_delays_ns,21
mooreite_tc_eco,outline_area_um2,7.49088e+06
mooreite_tc_eco,period_ns,6.4516
mooreite_tc_eco,power_mw,358.495
mooreite_tc_eco,setup_slack_ns,0.050412
mooreite_tc_eco,synth_cells,24052
mooreite_tc_eco,timed_endpoints,24186
mooreite_tc_eco,wire_length_um,8.56874e+06
mooreite_tc_eco2,bench_fill_return_cycles,32
mooreite_tc_eco2,bench_hit_latency_cycles,13
mooreite_tc_eco2,bench_phase_quads_per_kcycle,2000
mooreite_tc_eco2,bench_power_from_ns,7642
mooreite_tc_eco2,bench_power_to_ns,33450
mooreite_tc_eco2,bench_quads_per_kcycle,2000
mooreite_tc_eco2,bench_random_quads_per_kcycle,2204
mooreite_tc_eco2,cell_area_um2,636809
mooreite_tc_eco2,core_area_um2,5.57253e+06
mooreite_tc_eco2,die_area_um2,8.98906e+06
mooreite_tc_eco2,excepted_endpoints,1866
mooreite_tc_eco2,exceptions,6
mooreite_tc_eco2,hold_slack_ns,0.066238
mooreite_tc_eco2,max_delays_ns,21
mooreite_tc_eco2,outline_area_um2,7.49088e+06
mooreite_tc_eco2,period_ns,6.4516
mooreite_tc_eco2,power_mw,365.35
mooreite_tc_eco2,setup_slack_ns,0.013969
mooreite_tc_eco2,synth_cells,24366
mooreite_tc_eco2,timed_endpoints,24371
mooreite_tc_eco2,wire_length_um,8.85417e+06
tc_slice,bench_fill_return_cycles,32
tc_slice,bench_hit_latency_cycles,13
tc_slice,bench_phase_quads_per_kcycle,2000
tc_slice,bench_power_from_ns,7642
tc_slice,bench_power_to_ns,33450
tc_slice,bench_quads_per_kcycle,2000
tc_slice,bench_random_quads_per_kcycle,2204
tc_slice,cell_area_um2,329477
tc_slice,core_area_um2,1.09061e+06
tc_slice,die_area_um2,1.10411e+06
tc_slice,excepted_endpoints,4236
tc_slice,exceptions,6
tc_slice,hold_slack_ns,0.096739
tc_slice,max_delays_ns,3.5
tc_slice,period_ns,6.4516
tc_slice,power_mw,69.9053
tc_slice,setup_slack_ns,0.019272
tc_slice,synth_cells,12155
tc_slice,timed_endpoints,16430
tc_slice,wire_length_um,1.6925e+06
