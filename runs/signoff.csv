name,figure,value
fmbconv,bench_expand_columns,4
fmbconv,bench_pixel_cycles,512
fmbconv,bench_tile_cycles,33215
fmbconv,cell_area_um2,13692.3
fmbconv,core_area_um2,59549.9
fmbconv,die_area_um2,61849.1
fmbconv,excepted_endpoints,292
fmbconv,exceptions,8
fmbconv,hold_slack_ns,0.01038
fmbconv,max_delays_ns,0.909
fmbconv,period_ns,0.909
fmbconv,power_mw,140.613
fmbconv,setup_slack_ns,0.098944
fmbconv,synth_cells,61864
fmbconv,timed_endpoints,93678
fmbconv,wire_length_um,785250
fmbconv_base,bench_expand_columns,4
fmbconv_base,bench_pixel_cycles,512
fmbconv_base,bench_tile_cycles,33215
fmbconv_base,cell_area_um2,13692.3
fmbconv_base,core_area_um2,59549.9
fmbconv_base,die_area_um2,61849.1
fmbconv_base,excepted_endpoints,292
fmbconv_base,exceptions,8
fmbconv_base,hold_slack_ns,0.01019
fmbconv_base,max_delays_ns,0.909
fmbconv_base,period_ns,0.909
fmbconv_base,power_mw,140.611
fmbconv_base,setup_slack_ns,0.099457
fmbconv_base,synth_cells,62343
fmbconv_base,timed_endpoints,93674
fmbconv_base,wire_length_um,784671
