name,figure,value
cluster,bench_element_ops_per_cycle,24
cluster,bench_reload_cycles,3072
cluster,cell_area_um2,3855.49
cluster,core_area_um2,11781.8
cluster,die_area_um2,12028.5
cluster,excepted_endpoints,0
cluster,exceptions,3
cluster,hold_slack_ns,0.008582
cluster,period_ns,1.176
cluster,power_mw,34.7739
cluster,setup_slack_ns,0.005189
cluster,synth_cells,26877
cluster,timed_endpoints,13050
cluster,wire_length_um,227147
slice,bench_element_ops_per_cycle,24
slice,bench_reload_cycles,3072
slice,cell_area_um2,1899.32
slice,core_area_um2,72243
slice,die_area_um2,72341.3
slice,excepted_endpoints,8
slice,exceptions,9
slice,hold_slack_ns,0.002432
slice,max_delays_ns,1.176
slice,period_ns,1.176
slice,power_mw,151.854
slice,setup_slack_ns,-0.001082
slice,synth_cells,8220
slice,timed_endpoints,12792
slice,wire_length_um,192518
slice_eco,bench_element_ops_per_cycle,24
slice_eco,bench_reload_cycles,3072
slice_eco,cell_area_um2,1921.76
slice_eco,core_area_um2,72243
slice_eco,die_area_um2,72341.3
slice_eco,excepted_endpoints,8
slice_eco,exceptions,9
slice_eco,hold_slack_ns,0.002743
slice_eco,max_delays_ns,1.176
slice_eco,period_ns,1.176
slice_eco,power_mw,151.867
slice_eco,setup_slack_ns,-0.001804
slice_eco,synth_cells,8574
slice_eco,timed_endpoints,12828
slice_eco,wire_length_um,195586
