name,figure,value
masan_rpe,bench_closed_loop_replay_events_per_cycle,0.577
masan_rpe,bench_record_events_per_cycle,1
masan_rpe,bench_replay_events_per_cycle,1.214
masan_rpe,cell_area_um2,8529.39
masan_rpe,core_area_um2,21786.6
masan_rpe,die_area_um2,23115.4
masan_rpe,excepted_endpoints,7612
masan_rpe,exceptions,32
masan_rpe,hold_slack_ns,0.01098
masan_rpe,max_delays_ns,11.8333
masan_rpe,period_ns,1
masan_rpe,power_mw,76.8799
masan_rpe,setup_slack_ns,0.002271
masan_rpe,synth_cells,45099
masan_rpe,timed_endpoints,49032
masan_rpe,wire_length_um,373322
masan_rpe_eco,bench_closed_loop_replay_events_per_cycle,0.577
masan_rpe_eco,bench_record_events_per_cycle,1
masan_rpe_eco,bench_replay_events_per_cycle,1.206
masan_rpe_eco,cell_area_um2,8493.58
masan_rpe_eco,core_area_um2,21786.6
masan_rpe_eco,die_area_um2,23115.4
masan_rpe_eco,excepted_endpoints,8384
masan_rpe_eco,exceptions,32
masan_rpe_eco,hold_slack_ns,0.013671
masan_rpe_eco,max_delays_ns,11.8333
masan_rpe_eco,period_ns,1
masan_rpe_eco,power_mw,76.8092
masan_rpe_eco,setup_slack_ns,0.02453
masan_rpe_eco,synth_cells,44866
masan_rpe_eco,timed_endpoints,48836
masan_rpe_eco,wire_length_um,367874
