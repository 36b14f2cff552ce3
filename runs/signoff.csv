name,figure,value
goulburn_fmt,bench_frame_cycles,1600
goulburn_fmt,bench_ready_pct,60
goulburn_fmt,cell_area_um2,815384
goulburn_fmt,core_area_um2,2.5201e+06
goulburn_fmt,die_area_um2,2.61531e+06
goulburn_fmt,excepted_endpoints,15376
goulburn_fmt,exceptions,12
goulburn_fmt,hold_slack_ns,0.054233
goulburn_fmt,max_delays_ns,165
goulburn_fmt,period_ns,8.3333
goulburn_fmt,power_mw,73.03
goulburn_fmt,setup_slack_ns,-0.169045
goulburn_fmt,synth_cells,27797
goulburn_fmt,timed_endpoints,45288
goulburn_fmt,wire_length_um,2.55107e+06
