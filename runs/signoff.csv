name,figure,value
gavotte,bench_bundle_cycles,1952
gavotte,bench_column_step_cycles,20
gavotte,cell_area_um2,3028.34
gavotte,core_area_um2,94844.4
gavotte,die_area_um2,123012
gavotte,excepted_endpoints,0
gavotte,exceptions,2
gavotte,hold_slack_ns,0.005277
gavotte,period_ns,0.941176
gavotte,power_mw,158.558
gavotte,setup_slack_ns,0.039913
gavotte,synth_cells,15151
gavotte,timed_endpoints,25080
gavotte,wire_length_um,315778
gavotte_metal,bench_bundle_cycles,1952
gavotte_metal,bench_column_step_cycles,20
gavotte_metal,cell_area_um2,2986.76
gavotte_metal,cell_leakage_share_of_closed,0.523752
gavotte_metal,core_area_um2,94844.4
gavotte_metal,die_area_um2,123012
gavotte_metal,excepted_endpoints,0
gavotte_metal,exceptions,2
gavotte_metal,hold_slack_ns,0.010904
gavotte_metal,period_ns,0.941176
gavotte_metal,power_mw,155.689
gavotte_metal,setup_slack_ns,0.022129
gavotte_metal,synth_cells,15227
gavotte_metal,timed_endpoints,25076
gavotte_metal,wire_length_um,315575
gavotte_recovered,bench_bundle_cycles,1952
gavotte_recovered,bench_column_step_cycles,20
gavotte_recovered,cell_area_um2,3028.34
gavotte_recovered,cell_leakage_share_of_closed,0.124114
gavotte_recovered,core_area_um2,94844.4
gavotte_recovered,die_area_um2,123012
gavotte_recovered,excepted_endpoints,0
gavotte_recovered,exceptions,2
gavotte_recovered,hold_slack_ns,0.005277
gavotte_recovered,period_ns,0.941176
gavotte_recovered,power_mw,155.997
gavotte_recovered,setup_slack_ns,0.00524
gavotte_recovered,synth_cells,15151
gavotte_recovered,timed_endpoints,25080
gavotte_recovered,wire_length_um,315778
gavotte_tile,bench_bundle_cycles,1952
gavotte_tile,bench_column_step_cycles,20
gavotte_tile,cell_area_um2,4559.38
gavotte_tile,core_area_um2,6131.01
gavotte_tile,die_area_um2,6333.47
gavotte_tile,excepted_endpoints,0
gavotte_tile,exceptions,2
gavotte_tile,hold_slack_ns,0.00757
gavotte_tile,period_ns,0.941176
gavotte_tile,power_mw,7.76273
gavotte_tile,setup_slack_ns,0.037138
gavotte_tile,synth_cells,24893
gavotte_tile,timed_endpoints,20744
gavotte_tile,wire_length_um,174411
gavotte_tile_recovered,bench_bundle_cycles,1952
gavotte_tile_recovered,bench_column_step_cycles,20
gavotte_tile_recovered,cell_area_um2,4559.38
gavotte_tile_recovered,core_area_um2,6131.01
gavotte_tile_recovered,die_area_um2,6333.47
gavotte_tile_recovered,excepted_endpoints,0
gavotte_tile_recovered,exceptions,2
gavotte_tile_recovered,hold_slack_ns,0.00757
gavotte_tile_recovered,leakage_share_of_closed,0.36125
gavotte_tile_recovered,period_ns,0.941176
gavotte_tile_recovered,power_mw,7.60619
gavotte_tile_recovered,setup_slack_ns,0.009437
gavotte_tile_recovered,synth_cells,24893
gavotte_tile_recovered,timed_endpoints,20744
gavotte_tile_recovered,wire_length_um,174411
