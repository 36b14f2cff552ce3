name,figure,value
goulburn_fmt,bench_frame_cycles,1600
goulburn_fmt,bench_ready_pct,60
goulburn_fmt,cell_area_um2,767390
goulburn_fmt,core_area_um2,2.5201e+06
goulburn_fmt,die_area_um2,2.61531e+06
goulburn_fmt,excepted_endpoints,15666
goulburn_fmt,exceptions,14
goulburn_fmt,hold_slack_ns,0.052568
goulburn_fmt,max_delays_ns,165
goulburn_fmt,period_ns,8.3333
goulburn_fmt,power_mw,38.1605
goulburn_fmt,setup_slack_ns,0.17576
goulburn_fmt,synth_cells,24864
goulburn_fmt,timed_endpoints,45784
goulburn_fmt,wire_length_um,2.39766e+06
goulburn_fmt_128,bench_frame_cycles,1600
goulburn_fmt_128,bench_ready_pct,60
goulburn_fmt_128,cell_area_um2,762082
goulburn_fmt_128,core_area_um2,2.5201e+06
goulburn_fmt_128,die_area_um2,2.61531e+06
goulburn_fmt_128,excepted_endpoints,15664
goulburn_fmt_128,exceptions,14
goulburn_fmt_128,hold_slack_ns,0.054047
goulburn_fmt_128,max_delays_ns,163.438
goulburn_fmt_128,period_ns,7.8125
goulburn_fmt_128,power_mw,41.212
goulburn_fmt_128,setup_slack_ns,0.412604
goulburn_fmt_128,synth_cells,24893
goulburn_fmt_128,timed_endpoints,45783
goulburn_fmt_128,wire_length_um,2.40015e+06
goulburn_fmt_m1,bench_frame_cycles,1600
goulburn_fmt_m1,bench_ready_pct,60
goulburn_fmt_m1,cell_area_um2,767390
goulburn_fmt_m1,core_area_um2,2.5201e+06
goulburn_fmt_m1,die_area_um2,2.61531e+06
goulburn_fmt_m1,excepted_endpoints,15666
goulburn_fmt_m1,exceptions,14
goulburn_fmt_m1,hold_slack_ns,0.052717
goulburn_fmt_m1,max_delays_ns,165
goulburn_fmt_m1,period_ns,8.3333
goulburn_fmt_m1,power_mw,38.1677
goulburn_fmt_m1,setup_slack_ns,0.163253
goulburn_fmt_m1,synth_cells,24933
goulburn_fmt_m1,timed_endpoints,45784
goulburn_fmt_m1,wire_length_um,2.40645e+06
goulburn_fmt_revb,bench_frame_cycles,1600
goulburn_fmt_revb,bench_ready_pct,60
goulburn_fmt_revb,cell_area_um2,767395
goulburn_fmt_revb,cells_changed,0
goulburn_fmt_revb,core_area_um2,2.5201e+06
goulburn_fmt_revb,die_area_um2,2.61531e+06
goulburn_fmt_revb,excepted_endpoints,15666
goulburn_fmt_revb,exceptions,14
goulburn_fmt_revb,hold_slack_ns,0.052403
goulburn_fmt_revb,max_delays_ns,165
goulburn_fmt_revb,period_ns,8.3333
goulburn_fmt_revb,power_mw,38.233
goulburn_fmt_revb,setup_slack_ns,0.178293
goulburn_fmt_revb,synth_cells,24864
goulburn_fmt_revb,timed_endpoints,45784
goulburn_fmt_revb,wire_length_um,2.42232e+06
goulburn_fmt_revb_m1,bench_frame_cycles,1600
goulburn_fmt_revb_m1,bench_ready_pct,60
goulburn_fmt_revb_m1,cell_area_um2,767395
goulburn_fmt_revb_m1,cells_changed,0
goulburn_fmt_revb_m1,core_area_um2,2.5201e+06
goulburn_fmt_revb_m1,die_area_um2,2.61531e+06
goulburn_fmt_revb_m1,excepted_endpoints,15666
goulburn_fmt_revb_m1,exceptions,14
goulburn_fmt_revb_m1,hold_slack_ns,0.052725
goulburn_fmt_revb_m1,max_delays_ns,165
goulburn_fmt_revb_m1,period_ns,8.3333
goulburn_fmt_revb_m1,power_mw,38.2408
goulburn_fmt_revb_m1,setup_slack_ns,0.15345
goulburn_fmt_revb_m1,synth_cells,24933
goulburn_fmt_revb_m1,timed_endpoints,45784
goulburn_fmt_revb_m1,wire_length_um,2.43114e+06
