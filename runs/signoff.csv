name,figure,value
vistula_base,bench_candidate_cycles,554
vistula_base,bench_search_cycles,16054
vistula_base,cell_area_um2,827131
vistula_base,core_area_um2,2.19702e+06
vistula_base,die_area_um2,2.26306e+06
vistula_base,excepted_endpoints,6176
vistula_base,exceptions,16
vistula_base,hold_slack_ns,0.061939
vistula_base,max_delays_ns,8
vistula_base,period_ns,8.333
vistula_base,power_mw,14.509
vistula_base,setup_slack_ns,0.209547
vistula_base,synth_cells,35509
vistula_base,timed_endpoints,31762
vistula_base,wire_length_um,2.59656e+06
vistula_final,bench_candidate_cycles,554
vistula_final,bench_search_cycles,16054
vistula_final,cell_area_um2,927804
vistula_final,core_area_um2,2.19702e+06
vistula_final,die_area_um2,2.26306e+06
vistula_final,excepted_endpoints,6782
vistula_final,exceptions,16
vistula_final,hold_slack_ns,0.052212
vistula_final,max_delays_ns,8
vistula_final,period_ns,8.333
vistula_final,power_mw,14.7499
vistula_final,setup_slack_ns,0.338345
vistula_final,synth_cells,39252
vistula_final,timed_endpoints,35940
vistula_final,wire_length_um,2.87275e+06
