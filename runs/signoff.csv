name,figure,value
xcor_part,bench_samples_per_cycle,16
xcor_part,cell_area_um2,7359.04
xcor_part,core_area_um2,16661.1
xcor_part,die_area_um2,16796.2
xcor_part,excepted_endpoints,0
xcor_part,exceptions,2
xcor_part,hold_slack_ns,0.007195
xcor_part,period_ns,0.909
xcor_part,power_mw,51.1086
xcor_part,setup_slack_ns,0.044615
xcor_part,synth_cells,49582
xcor_part,timed_endpoints,30930
xcor_part,wire_length_um,199918
xcor_part_1200,bench_samples_per_cycle,16
xcor_part_1200,cell_area_um2,7259.78
xcor_part_1200,core_area_um2,16661.1
xcor_part_1200,die_area_um2,16796.2
xcor_part_1200,excepted_endpoints,0
xcor_part_1200,exceptions,2
xcor_part_1200,hold_slack_ns,0.009286
xcor_part_1200,period_ns,0.833
xcor_part_1200,power_mw,54.3235
xcor_part_1200,setup_slack_ns,0.031014
xcor_part_1200,synth_cells,48505
xcor_part_1200,timed_endpoints,30962
xcor_part_1200,wire_length_um,196948
xcor_part_eco,bench_samples_per_cycle,16
xcor_part_eco,cell_area_um2,7363.95
xcor_part_eco,core_area_um2,16661.1
xcor_part_eco,die_area_um2,16796.2
xcor_part_eco,excepted_endpoints,0
xcor_part_eco,exceptions,2
xcor_part_eco,hold_slack_ns,0.007537
xcor_part_eco,period_ns,0.909
xcor_part_eco,power_mw,51.1145
xcor_part_eco,setup_slack_ns,0.044068
xcor_part_eco,synth_cells,48505
xcor_part_eco,timed_endpoints,30962
xcor_part_eco,wire_length_um,202012
xcor_tile,bench_samples_per_cycle,16
xcor_tile,cell_area_um2,2897.7
xcor_tile,core_area_um2,107990
xcor_tile,die_area_um2,108471
xcor_tile,excepted_endpoints,762
xcor_tile,exceptions,14
xcor_tile,hold_slack_ns,0.002038
xcor_tile,max_delays_ns,0.909
xcor_tile,period_ns,0.909
xcor_tile,power_mw,231.096
xcor_tile,setup_slack_ns,0.041036
xcor_tile,synth_cells,14491
xcor_tile,timed_endpoints,15545
xcor_tile,wire_length_um,183930
xcor_tile_eco,bench_samples_per_cycle,16
xcor_tile_eco,cell_area_um2,2897.7
xcor_tile_eco,core_area_um2,107990
xcor_tile_eco,die_area_um2,108471
xcor_tile_eco,excepted_endpoints,762
xcor_tile_eco,exceptions,14
xcor_tile_eco,hold_slack_ns,0.002038
xcor_tile_eco,max_delays_ns,0.909
xcor_tile_eco,period_ns,0.909
xcor_tile_eco,power_mw,231.119
xcor_tile_eco,setup_slack_ns,0.039557
xcor_tile_eco,synth_cells,14491
xcor_tile_eco,timed_endpoints,15545
xcor_tile_eco,wire_length_um,183930
