name,figure,value
masan_rpe,bench_closed_loop_replay_events_per_cycle,0.577
masan_rpe,bench_record_events_per_cycle,1
masan_rpe,bench_replay_events_per_cycle,1.206
masan_rpe,cell_area_um2,8493.58
masan_rpe,core_area_um2,21786.6
masan_rpe,die_area_um2,23115.4
masan_rpe,excepted_endpoints,8360
masan_rpe,exceptions,32
masan_rpe,hold_slack_ns,0.014457
masan_rpe,max_delays_ns,11.8333
masan_rpe,period_ns,1
masan_rpe,power_mw,76.7808
masan_rpe,setup_slack_ns,0.024789
masan_rpe,synth_cells,45119
masan_rpe,timed_endpoints,48812
masan_rpe,wire_length_um,366693
