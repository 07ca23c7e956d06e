name,figure,value
dme-base,bench_cycles,15915
dme-base,bench_demote_per_kcycle,500
dme-base,bench_entry_loop_cycles,64
dme-base,bench_steady_end_ns,14414
dme-base,bench_steady_start_ns,1614
dme-base,bench_tracker_entries,32
dme-base,cell_area_um2,4674.7
dme-base,core_area_um2,17474.6
dme-base,demote_loop_efficiency,1
dme-base,die_area_um2,18651.5
dme-base,excepted_endpoints,311
dme-base,exceptions,11
dme-base,hold_slack_ns,0.011059
dme-base,max_delays_ns,1
dme-base,period_ns,1
dme-base,power_mw,162.317
dme-base,setup_slack_ns,0.029634
dme-base,synth_cells,25289
dme-base,timed_endpoints,28341
dme-base,wire_length_um,449463
dme-base-eco,bench_cycles,15915
dme-base-eco,bench_demote_per_kcycle,500
dme-base-eco,bench_entry_loop_cycles,64
dme-base-eco,bench_steady_end_ns,14414
dme-base-eco,bench_steady_start_ns,1614
dme-base-eco,bench_tracker_entries,32
dme-base-eco,cell_area_um2,4674.7
dme-base-eco,core_area_um2,17474.6
dme-base-eco,demote_loop_efficiency,1
dme-base-eco,die_area_um2,18651.5
dme-base-eco,excepted_endpoints,311
dme-base-eco,exceptions,11
dme-base-eco,hold_slack_ns,0.011059
dme-base-eco,max_delays_ns,1
dme-base-eco,period_ns,1
dme-base-eco,power_mw,163.576
dme-base-eco,setup_slack_ns,0.029587
dme-base-eco,synth_cells,25159
dme-base-eco,timed_endpoints,28640
dme-base-eco,wire_length_um,449644
dme-fast-base,bench_cycles,16002
dme-fast-base,bench_demote_per_kcycle,500
dme-fast-base,bench_entry_loop_cycles,64
dme-fast-base,bench_steady_end_ns,12017.7
dme-fast-base,bench_steady_start_ns,1355.3
dme-fast-base,bench_tracker_entries,32
dme-fast-base,cell_area_um2,4807.16
dme-fast-base,core_area_um2,17474.6
dme-fast-base,demote_loop_efficiency,1
dme-fast-base,die_area_um2,18651.5
dme-fast-base,excepted_endpoints,311
dme-fast-base,exceptions,11
dme-fast-base,hold_slack_ns,0.011509
dme-fast-base,max_delays_ns,0.833
dme-fast-base,period_ns,0.833
dme-fast-base,power_mw,192.641
dme-fast-base,setup_slack_ns,0.027341
dme-fast-base,synth_cells,25337
dme-fast-base,timed_endpoints,29062
dme-fast-base,wire_length_um,452507
dme-fast-strip,bench_cycles,16002
dme-fast-strip,bench_demote_per_kcycle,500
dme-fast-strip,bench_entry_loop_cycles,64
dme-fast-strip,bench_steady_end_ns,12017.7
dme-fast-strip,bench_steady_start_ns,1355.3
dme-fast-strip,bench_tracker_entries,32
dme-fast-strip,cell_area_um2,4835.11
dme-fast-strip,core_area_um2,16025.9
dme-fast-strip,demote_loop_efficiency,1
dme-fast-strip,die_area_um2,17146.8
dme-fast-strip,excepted_endpoints,311
dme-fast-strip,exceptions,11
dme-fast-strip,hold_slack_ns,0.01121
dme-fast-strip,max_delays_ns,0.833
dme-fast-strip,period_ns,0.833
dme-fast-strip,power_mw,192.968
dme-fast-strip,setup_slack_ns,0.023591
dme-fast-strip,synth_cells,25337
dme-fast-strip,timed_endpoints,28948
dme-fast-strip,wire_length_um,448582
dme-strip,bench_cycles,15915
dme-strip,bench_demote_per_kcycle,500
dme-strip,bench_entry_loop_cycles,64
dme-strip,bench_steady_end_ns,14414
dme-strip,bench_steady_start_ns,1614
dme-strip,bench_tracker_entries,32
dme-strip,cell_area_um2,4622.97
dme-strip,core_area_um2,16025.9
dme-strip,demote_loop_efficiency,1
dme-strip,die_area_um2,17146.8
dme-strip,excepted_endpoints,311
dme-strip,exceptions,11
dme-strip,hold_slack_ns,0.011767
dme-strip,max_delays_ns,1
dme-strip,period_ns,1
dme-strip,power_mw,162.463
dme-strip,setup_slack_ns,0.045871
dme-strip,synth_cells,25289
dme-strip,timed_endpoints,28341
dme-strip,wire_length_um,450116
dme-strip-eco,bench_cycles,15915
dme-strip-eco,bench_demote_per_kcycle,500
dme-strip-eco,bench_entry_loop_cycles,64
dme-strip-eco,bench_steady_end_ns,14414
dme-strip-eco,bench_steady_start_ns,1614
dme-strip-eco,bench_tracker_entries,32
dme-strip-eco,cell_area_um2,4622.97
dme-strip-eco,core_area_um2,16025.9
dme-strip-eco,demote_loop_efficiency,1
dme-strip-eco,die_area_um2,17146.8
dme-strip-eco,excepted_endpoints,311
dme-strip-eco,exceptions,11
dme-strip-eco,hold_slack_ns,0.011767
dme-strip-eco,max_delays_ns,1
dme-strip-eco,period_ns,1
dme-strip-eco,power_mw,163.556
dme-strip-eco,setup_slack_ns,0.045942
dme-strip-eco,synth_cells,25159
dme-strip-eco,timed_endpoints,28640
dme-strip-eco,wire_length_um,450349
