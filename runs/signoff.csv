name,figure,value
fmbconv,bench_expand_columns,4
fmbconv,bench_pixel_cycles,512
fmbconv,bench_tile_cycles,33215
fmbconv,cell_area_um2,13513.8
fmbconv,core_area_um2,59549.9
fmbconv,die_area_um2,61849.1
fmbconv,excepted_endpoints,296
fmbconv,exceptions,8
fmbconv,hold_slack_ns,0.008423
fmbconv,max_delays_ns,0.909
fmbconv,period_ns,0.909
fmbconv,power_mw,95.5707
fmbconv,setup_slack_ns,0.056008
fmbconv,synth_cells,62210
fmbconv,timed_endpoints,93766
fmbconv,wire_length_um,769928
