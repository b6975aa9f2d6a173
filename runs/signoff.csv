name,figure,value
rnc_partition,bench_latency_cycles,28
rnc_partition,bench_sample_cycles,2653
rnc_partition,cell_area_um2,707257
rnc_partition,core_area_um2,1.41754e+06
rnc_partition,die_area_um2,1.43796e+06
rnc_partition,excepted_endpoints,882
rnc_partition,exceptions,6
rnc_partition,hold_slack_ns,0.073246
rnc_partition,max_delays_ns,24
rnc_partition,period_ns,8
rnc_partition,power_mw,12.3974
rnc_partition,setup_slack_ns,0.534666
rnc_partition,synth_cells,28262
rnc_partition,timed_endpoints,29961
rnc_partition,wire_length_um,2.6202e+06
rnc_top,bench_latency_cycles,28
rnc_top,bench_sample_cycles,2653
rnc_top,cell_area_um2,341381
rnc_top,core_area_um2,913995
rnc_top,die_area_um2,6.98747e+06
rnc_top,excepted_endpoints,2286
rnc_top,exceptions,11
rnc_top,hold_slack_ns,0.071641
rnc_top,max_delays_ns,68
rnc_top,period_ns,8
rnc_top,power_mw,78.692
rnc_top,setup_slack_ns,0.165383
rnc_top,synth_cells,14043
rnc_top,timed_endpoints,16526
rnc_top,wire_length_um,1.38704e+06
