name,figure,value
vistula_base,bench_candidate_cycles,554
vistula_base,bench_search_cycles,16054
vistula_base,cell_area_um2,838271
vistula_base,core_area_um2,2.19702e+06
vistula_base,die_area_um2,2.26306e+06
vistula_base,excepted_endpoints,6198
vistula_base,exceptions,16
vistula_base,hold_slack_ns,0.052628
vistula_base,max_delays_ns,8
vistula_base,period_ns,8.333
vistula_base,power_mw,14.2681
vistula_base,setup_slack_ns,0.332042
vistula_base,synth_cells,36428
vistula_base,timed_endpoints,32106
vistula_base,wire_length_um,2.56635e+06
vistula_final,bench_candidate_cycles,554
vistula_final,bench_search_cycles,16054
vistula_final,cell_area_um2,942138
vistula_final,core_area_um2,2.19702e+06
vistula_final,die_area_um2,2.26306e+06
vistula_final,excepted_endpoints,6804
vistula_final,exceptions,16
vistula_final,hold_slack_ns,0.050883
vistula_final,max_delays_ns,8
vistula_final,period_ns,8.333
vistula_final,power_mw,14.4938
vistula_final,setup_slack_ns,0.153896
vistula_final,synth_cells,40272
vistula_final,timed_endpoints,36284
vistula_final,wire_length_um,2.94847e+06
