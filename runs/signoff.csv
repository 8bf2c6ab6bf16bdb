name,figure,value
pyu_part,bench_bist_cycles,2682
pyu_part,bench_cycles,2376
pyu_part,bench_resume_per_kcycle,1000
pyu_part,bench_resume_sustained_per_kcycle,1000
pyu_part,bench_stream_beats_per_kcycle,994
pyu_part,bench_stream_longest_run,1492
pyu_part,bench_stream_wake_to_resume_max,5
pyu_part,bench_wake_to_resume_held_max,5
pyu_part,bench_wake_to_resume_max,5
pyu_part,cell_area_um2,3321.47
pyu_part,core_area_um2,7677.59
pyu_part,die_area_um2,8088.7
pyu_part,excepted_endpoints,0
pyu_part,exceptions,1
pyu_part,hold_slack_ns,0.009435
pyu_part,period_ns,0.833
pyu_part,power_mw,11.132
pyu_part,setup_slack_ns,0.024867
pyu_part,synth_cells,18799
pyu_part,timed_endpoints,21651
pyu_part,wire_length_um,167583
pyu_top,bench_bus_latency_cycles,2
pyu_top,bench_fill_beats_per_kcycle,1000
pyu_top,bench_r_to_resume_max,7
pyu_top,bench_r_to_resume_quiet,6
pyu_top,bench_reset_to_yield_cycles,32
pyu_top,bench_resume_burst_cycles,31
pyu_top,bench_steady_end_ns,3582
pyu_top,bench_steady_start_ns,1083
pyu_top,cell_area_um2,2297.59
pyu_top,core_area_um2,89091.3
pyu_top,die_area_um2,90412.3
pyu_top,excepted_endpoints,5688
pyu_top,exceptions,27
pyu_top,hold_slack_ns,0.009496
pyu_top,max_delays_ns,1.641
pyu_top,multicycles,3
pyu_top,period_ns,0.833
pyu_top,power_mw,112.381
pyu_top,setup_slack_ns,0.026758
pyu_top,synth_cells,7240
pyu_top,timed_endpoints,21279
pyu_top,wire_length_um,557153
