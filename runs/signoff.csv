name,figure,value
rru,bench_miss_to_rewind_cycles,5
rru,bench_write_gbytes_per_s,54.4
rru,cell_area_um2,17724.3
rru,core_area_um2,44705.6
rru,die_area_um2,45642.9
rru,die_aspect_ratio,1.50031
rru,excepted_endpoints,220
rru,exceptions,14
rru,hold_slack_ns,-0.007471
rru,max_delays_ns,1.1765
rru,period_ns,1.1765
rru,power_mw,79.2652
rru,setup_slack_ns,-0.140154
rru,synth_cells,95982
rru,timed_endpoints,107894
rru,wire_length_um,1.24225e+06
