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
olt_tile,cell_area_um2,361040
olt_tile,core_area_um2,649298
olt_tile,die_area_um2,666547
olt_tile,excepted_endpoints,0
olt_tile,exceptions,2
olt_tile,hold_slack_ns,0.085127
olt_tile,period_ns,7.142
olt_tile,power_mw,6.8381
olt_tile,setup_slack_ns,0.701395
olt_tile,synth_cells,17062
olt_tile,timed_endpoints,18746
olt_tile,wire_length_um,946476
