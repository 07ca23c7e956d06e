name,figure,value
dme-base,bench_cycles,15915
dme-base,bench_demote_per_kcycle,500
dme-base,bench_entry_loop_cycles,64
dme-base,bench_steady_end_ns,14414
dme-base,bench_steady_start_ns,1614
dme-base,bench_tracker_entries,32
dme-base,cell_area_um2,4526.61
dme-base,core_area_um2,17474.6
dme-base,demote_loop_efficiency,1
dme-base,die_area_um2,18651.5
dme-base,excepted_endpoints,311
dme-base,exceptions,11
dme-base,hold_slack_ns,0.01151
dme-base,max_delays_ns,1
dme-base,period_ns,1
dme-base,power_mw,162.317
dme-base,setup_slack_ns,0.048412
dme-base,synth_cells,25289
dme-base,timed_endpoints,28341
dme-base,wire_length_um,443136
dme-strip,bench_cycles,15915
dme-strip,bench_demote_per_kcycle,500
dme-strip,bench_entry_loop_cycles,64
dme-strip,bench_steady_end_ns,14414
dme-strip,bench_steady_start_ns,1614
dme-strip,bench_tracker_entries,32
dme-strip,cell_area_um2,4563.35
dme-strip,core_area_um2,16025.9
dme-strip,demote_loop_efficiency,1
dme-strip,die_area_um2,17146.8
dme-strip,excepted_endpoints,311
dme-strip,exceptions,11
dme-strip,hold_slack_ns,0.011547
dme-strip,max_delays_ns,1
dme-strip,period_ns,1
dme-strip,power_mw,162.463
dme-strip,setup_slack_ns,0.091276
dme-strip,synth_cells,25289
dme-strip,timed_endpoints,28341
dme-strip,wire_length_um,447433
