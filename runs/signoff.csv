name,figure,value
vistula_base,bench_candidate_cycles,554
vistula_base,bench_search_cycles,16054
vistula_base,cell_area_um2,817139
vistula_base,core_area_um2,2.19702e+06
vistula_base,die_area_um2,2.26306e+06
vistula_base,excepted_endpoints,6238
vistula_base,exceptions,16
vistula_base,hold_slack_ns,0.053394
vistula_base,max_delays_ns,8
vistula_base,period_ns,8.333
vistula_base,power_mw,14.6154
vistula_base,setup_slack_ns,0.425972
vistula_base,synth_cells,36663
vistula_base,timed_endpoints,31948
vistula_base,wire_length_um,2.57707e+06
vistula_final,bench_candidate_cycles,554
vistula_final,bench_search_cycles,16054
vistula_final,cell_area_um2,916223
vistula_final,core_area_um2,2.19702e+06
vistula_final,die_area_um2,2.26306e+06
vistula_final,excepted_endpoints,6844
vistula_final,exceptions,16
vistula_final,hold_slack_ns,0.059495
vistula_final,max_delays_ns,8
vistula_final,period_ns,8.333
vistula_final,power_mw,14.7038
vistula_final,setup_slack_ns,0.339231
vistula_final,synth_cells,40392
vistula_final,timed_endpoints,36126
vistula_final,wire_length_um,2.87822e+06
