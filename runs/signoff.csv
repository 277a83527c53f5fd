name,figure,value
fmbconv,bench_expand_columns,4
fmbconv,bench_pixel_cycles,512
fmbconv,bench_tile_cycles,33215
fmbconv,cell_area_um2,13451.9
fmbconv,core_area_um2,59549.9
fmbconv,die_area_um2,61849.1
fmbconv,excepted_endpoints,292
fmbconv,exceptions,8
fmbconv,hold_slack_ns,0.010302
fmbconv,max_delays_ns,0.909
fmbconv,period_ns,0.909
fmbconv,power_mw,94.8072
fmbconv,setup_slack_ns,0.053665
fmbconv,synth_cells,61949
fmbconv,timed_endpoints,93714
fmbconv,wire_length_um,763615
