name,figure,value
cluster,bench_element_ops_per_cycle,24
cluster,bench_reload_cycles,3072
cluster,cell_area_um2,3886.61
cluster,core_area_um2,11781.8
cluster,die_area_um2,12028.5
cluster,excepted_endpoints,0
cluster,exceptions,3
cluster,hold_slack_ns,0.004775
cluster,period_ns,1.176
cluster,power_mw,34.8205
cluster,setup_slack_ns,0.011286
cluster,synth_cells,26877
cluster,timed_endpoints,13050
cluster,wire_length_um,226201
slice,bench_element_ops_per_cycle,24
slice,bench_reload_cycles,3072
slice,cell_area_um2,1842.15
slice,core_area_um2,73274.6
slice,die_area_um2,73382.8
slice,excepted_endpoints,8
slice,exceptions,9
slice,hold_slack_ns,-0.006087
slice,max_delays_ns,1.176
slice,period_ns,1.176
slice,power_mw,150.284
slice,setup_slack_ns,-0.001422
slice,synth_cells,7804
slice,timed_endpoints,11968
slice,wire_length_um,198674
