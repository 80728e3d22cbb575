name,figure,value
rru,bench_miss_to_rewind_cycles,5
rru,bench_write_gbytes_per_s,54.4
rru,cell_area_um2,20154.4
rru,core_area_um2,44705.6
rru,die_area_um2,45642.9
rru,die_aspect_ratio,1.50031
rru,excepted_endpoints,220
rru,exceptions,14
rru,hold_slack_ns,0.004267
rru,max_delays_ns,1.1765
rru,period_ns,1.1765
rru,power_mw,82.9929
rru,setup_slack_ns,-0.022585
rru,synth_cells,103102
rru,timed_endpoints,109270
rru,wire_length_um,1.31121e+06
