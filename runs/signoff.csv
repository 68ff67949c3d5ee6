name,figure,value
olt_tile,bench_ack_cycles_max,16
olt_tile,bench_dropped,0
olt_tile,bench_epoch_cycles,271
olt_tile,bench_epochs,7
olt_tile,bench_epochs_with_records,6
olt_tile,bench_guard_ticks,0
olt_tile,bench_guard_ticks_read,4
olt_tile,bench_host_ops,331
olt_tile,bench_ready_low_cycles,0
olt_tile,bench_records,30
olt_tile,bench_underrun_mask,0
olt_tile,bench_words,780
olt_tile,cell_area_um2,362016
olt_tile,core_area_um2,603455
olt_tile,die_area_um2,619850
olt_tile,excepted_endpoints,0
olt_tile,exceptions,2
olt_tile,hold_slack_ns,0.080558
olt_tile,period_ns,7.142
olt_tile,power_mw,6.73381
olt_tile,setup_slack_ns,0.423078
olt_tile,synth_cells,17062
olt_tile,timed_endpoints,18746
olt_tile,wire_length_um,977387
olt_top,bench_ack_cycles_max,16
olt_top,bench_dropped,0
olt_top,bench_epoch_cycles,271
olt_top,bench_epochs,7
olt_top,bench_epochs_with_records,6
olt_top,bench_guard_ticks,0
olt_top,bench_guard_ticks_read,4
olt_top,bench_host_ops,331
olt_top,bench_ready_low_cycles,0
olt_top,bench_records,30
olt_top,bench_underrun_mask,0
olt_top,bench_words,780
olt_top,cell_area_um2,286274
olt_top,core_area_um2,5.74175e+06
olt_top,die_area_um2,5.7827e+06
olt_top,excepted_endpoints,1116
olt_top,exceptions,8
olt_top,hold_slack_ns,0.10359
olt_top,max_delays_ns,7.142
olt_top,period_ns,7.142
olt_top,power_mw,37.655
olt_top,setup_slack_ns,0.492816
olt_top,synth_cells,11239
olt_top,timed_endpoints,16146
olt_top,wire_length_um,1.76806e+06
