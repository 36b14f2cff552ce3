name,figure,value
goulburn_fmt,bench_frame_cycles,1600
goulburn_fmt,bench_ready_pct,60
goulburn_fmt,cell_area_um2,762208
goulburn_fmt,core_area_um2,2.5201e+06
goulburn_fmt,die_area_um2,2.61531e+06
goulburn_fmt,excepted_endpoints,15664
goulburn_fmt,exceptions,14
goulburn_fmt,hold_slack_ns,0.033818
goulburn_fmt,max_delays_ns,165
goulburn_fmt,period_ns,8.3333
goulburn_fmt,power_mw,38.5451
goulburn_fmt,setup_slack_ns,0.345218
goulburn_fmt,synth_cells,24454
goulburn_fmt,timed_endpoints,45749
goulburn_fmt,wire_length_um,2.44161e+06
goulburn_fmt_128,bench_frame_cycles,1600
goulburn_fmt_128,bench_ready_pct,60
goulburn_fmt_128,cell_area_um2,757550
goulburn_fmt_128,core_area_um2,2.5201e+06
goulburn_fmt_128,die_area_um2,2.61531e+06
goulburn_fmt_128,excepted_endpoints,15654
goulburn_fmt_128,exceptions,14
goulburn_fmt_128,hold_slack_ns,0.045794
goulburn_fmt_128,max_delays_ns,163.438
goulburn_fmt_128,period_ns,7.8125
goulburn_fmt_128,power_mw,41.1762
goulburn_fmt_128,setup_slack_ns,0.398312
goulburn_fmt_128,synth_cells,24394
goulburn_fmt_128,timed_endpoints,45744
goulburn_fmt_128,wire_length_um,2.38022e+06
goulburn_fmt_m1,bench_frame_cycles,1600
goulburn_fmt_m1,bench_ready_pct,60
goulburn_fmt_m1,cell_area_um2,762208
goulburn_fmt_m1,core_area_um2,2.5201e+06
goulburn_fmt_m1,die_area_um2,2.61531e+06
goulburn_fmt_m1,excepted_endpoints,15664
goulburn_fmt_m1,exceptions,14
goulburn_fmt_m1,hold_slack_ns,0.03371
goulburn_fmt_m1,max_delays_ns,165
goulburn_fmt_m1,period_ns,8.3333
goulburn_fmt_m1,power_mw,38.5528
goulburn_fmt_m1,setup_slack_ns,0.345278
goulburn_fmt_m1,synth_cells,24606
goulburn_fmt_m1,timed_endpoints,45749
goulburn_fmt_m1,wire_length_um,2.45045e+06
goulburn_fmt_revb,bench_frame_cycles,1600
goulburn_fmt_revb,bench_ready_pct,60
goulburn_fmt_revb,cell_area_um2,762208
goulburn_fmt_revb,cells_changed,0
goulburn_fmt_revb,core_area_um2,2.5201e+06
goulburn_fmt_revb,die_area_um2,2.61531e+06
goulburn_fmt_revb,excepted_endpoints,15664
goulburn_fmt_revb,exceptions,14
goulburn_fmt_revb,hold_slack_ns,0.033764
goulburn_fmt_revb,max_delays_ns,165
goulburn_fmt_revb,period_ns,8.3333
goulburn_fmt_revb,power_mw,38.6199
goulburn_fmt_revb,setup_slack_ns,0.345212
goulburn_fmt_revb,synth_cells,24454
goulburn_fmt_revb,timed_endpoints,45749
goulburn_fmt_revb,wire_length_um,2.46619e+06
goulburn_fmt_revb_m1,bench_frame_cycles,1600
goulburn_fmt_revb_m1,bench_ready_pct,60
goulburn_fmt_revb_m1,cell_area_um2,762208
goulburn_fmt_revb_m1,cells_changed,0
goulburn_fmt_revb_m1,core_area_um2,2.5201e+06
goulburn_fmt_revb_m1,die_area_um2,2.61531e+06
goulburn_fmt_revb_m1,excepted_endpoints,15664
goulburn_fmt_revb_m1,exceptions,14
goulburn_fmt_revb_m1,hold_slack_ns,0.033768
goulburn_fmt_revb_m1,max_delays_ns,165
goulburn_fmt_revb_m1,period_ns,8.3333
goulburn_fmt_revb_m1,power_mw,38.628
goulburn_fmt_revb_m1,setup_slack_ns,0.345331
goulburn_fmt_revb_m1,synth_cells,24606
goulburn_fmt_revb_m1,timed_endpoints,45749
goulburn_fmt_revb_m1,wire_length_um,2.47506e+06
