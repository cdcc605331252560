name,figure,value
gavotte_tile,bench_bundle_cycles,1952
gavotte_tile,bench_column_step_cycles,20
gavotte_tile,cell_area_um2,4531.81
gavotte_tile,core_area_um2,6131.01
gavotte_tile,die_area_um2,6333.47
gavotte_tile,excepted_endpoints,0
gavotte_tile,exceptions,2
gavotte_tile,hold_slack_ns,0.00806
gavotte_tile,period_ns,0.941176
gavotte_tile,power_mw,7.78177
gavotte_tile,setup_slack_ns,0.031059
gavotte_tile,synth_cells,24893
gavotte_tile,timed_endpoints,20744
gavotte_tile,wire_length_um,174916
