name,figure,value
goulburn_fmt,bench_frame_cycles,1600
goulburn_fmt,bench_ready_pct,60
goulburn_fmt,cell_area_um2,750715
goulburn_fmt,core_area_um2,2.5201e+06
goulburn_fmt,die_area_um2,2.61531e+06
goulburn_fmt,excepted_endpoints,15650
goulburn_fmt,exceptions,14
goulburn_fmt,hold_slack_ns,0.007841
goulburn_fmt,max_delays_ns,165
goulburn_fmt,period_ns,8.3333
goulburn_fmt,power_mw,38.223
goulburn_fmt,setup_slack_ns,0.24739
goulburn_fmt,synth_cells,24454
goulburn_fmt,timed_endpoints,45742
goulburn_fmt,wire_length_um,2.42438e+06
goulburn_fmt_revb,bench_frame_cycles,1600
goulburn_fmt_revb,bench_ready_pct,60
goulburn_fmt_revb,cell_area_um2,750715
goulburn_fmt_revb,cells_changed,0
goulburn_fmt_revb,core_area_um2,2.5201e+06
goulburn_fmt_revb,die_area_um2,2.61531e+06
goulburn_fmt_revb,excepted_endpoints,15650
goulburn_fmt_revb,exceptions,14
goulburn_fmt_revb,hold_slack_ns,0.007855
goulburn_fmt_revb,max_delays_ns,165
goulburn_fmt_revb,period_ns,8.3333
goulburn_fmt_revb,power_mw,38.2968
goulburn_fmt_revb,setup_slack_ns,0.191712
goulburn_fmt_revb,synth_cells,24454
goulburn_fmt_revb,timed_endpoints,45742
goulburn_fmt_revb,wire_length_um,2.449e+06
