name,figure,value
pyu_part,bench_bist_cycles,2682
pyu_part,bench_blocked_wake_to_resume_max,4
pyu_part,bench_cycles,2376
pyu_part,bench_resume_per_kcycle,1000
pyu_part,bench_resume_sustained_per_kcycle,1000
pyu_part,bench_stream_beats_per_kcycle,994
pyu_part,bench_stream_longest_run,1492
pyu_part,bench_stream_wake_to_resume_max,5
pyu_part,bench_wake_to_resume_held_max,5
pyu_part,bench_wake_to_resume_max,5
pyu_part,cell_area_um2,3397.02
pyu_part,core_area_um2,7677.59
pyu_part,die_area_um2,8088.7
pyu_part,excepted_endpoints,0
pyu_part,exceptions,1
pyu_part,hold_slack_ns,0.004664
pyu_part,period_ns,0.833
pyu_part,power_mw,11.8673
pyu_part,setup_slack_ns,0.052319
pyu_part,synth_cells,18600
pyu_part,timed_endpoints,21631
pyu_part,wire_length_um,174569
