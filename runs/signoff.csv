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
olt_tile,cell_area_um2,346939
olt_tile,core_area_um2,582226
olt_tile,die_area_um2,598335
olt_tile,excepted_endpoints,0
olt_tile,exceptions,2
olt_tile,hold_slack_ns,0.094023
olt_tile,period_ns,7.142
olt_tile,power_mw,8.27336
olt_tile,setup_slack_ns,0.455175
olt_tile,synth_cells,15561
olt_tile,timed_endpoints,18662
olt_tile,wire_length_um,892037
olt_tile_eco1,bench_ack_cycles_max,16
olt_tile_eco1,bench_dropped,0
olt_tile_eco1,bench_epoch_cycles,271
olt_tile_eco1,bench_epochs,7
olt_tile_eco1,bench_epochs_with_records,6
olt_tile_eco1,bench_guard_ticks,0
olt_tile_eco1,bench_guard_ticks_read,4
olt_tile_eco1,bench_host_ops,331
olt_tile_eco1,bench_ready_low_cycles,0
olt_tile_eco1,bench_records,30
olt_tile_eco1,bench_underrun_mask,0
olt_tile_eco1,bench_words,780
olt_tile_eco1,cell_area_um2,348905
olt_tile_eco1,core_area_um2,582226
olt_tile_eco1,die_area_um2,598335
olt_tile_eco1,excepted_endpoints,0
olt_tile_eco1,exceptions,2
olt_tile_eco1,hold_slack_ns,0.091183
olt_tile_eco1,period_ns,7.142
olt_tile_eco1,power_mw,8.34149
olt_tile_eco1,setup_slack_ns,0.405753
olt_tile_eco1,synth_cells,18514
olt_tile_eco1,timed_endpoints,18662
olt_tile_eco1,wire_length_um,969599
olt_tile_eco2,bench_ack_cycles_max,16
olt_tile_eco2,bench_dropped,0
olt_tile_eco2,bench_epoch_cycles,271
olt_tile_eco2,bench_epochs,7
olt_tile_eco2,bench_epochs_with_records,6
olt_tile_eco2,bench_guard_ticks,0
olt_tile_eco2,bench_guard_ticks_read,4
olt_tile_eco2,bench_host_ops,331
olt_tile_eco2,bench_ready_low_cycles,0
olt_tile_eco2,bench_records,30
olt_tile_eco2,bench_underrun_mask,0
olt_tile_eco2,bench_words,780
olt_tile_eco2,cell_area_um2,348905
olt_tile_eco2,core_area_um2,582226
olt_tile_eco2,die_area_um2,598335
olt_tile_eco2,excepted_endpoints,0
olt_tile_eco2,exceptions,2
olt_tile_eco2,hold_slack_ns,0.091183
olt_tile_eco2,period_ns,7.142
olt_tile_eco2,power_mw,8.34149
olt_tile_eco2,setup_slack_ns,0.405753
olt_tile_eco2,synth_cells,18514
olt_tile_eco2,timed_endpoints,18662
olt_tile_eco2,wire_length_um,969599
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
olt_top,cell_area_um2,283016
olt_top,core_area_um2,5.61112e+06
olt_top,die_area_um2,5.6516e+06
olt_top,excepted_endpoints,1116
olt_top,exceptions,8
olt_top,hold_slack_ns,0.122002
olt_top,max_delays_ns,7.142
olt_top,period_ns,7.142
olt_top,power_mw,46.2928
olt_top,setup_slack_ns,0.202648
olt_top,synth_cells,11051
olt_top,timed_endpoints,16146
olt_top,wire_length_um,1.78558e+06
olt_top_eco1,bench_ack_cycles_max,16
olt_top_eco1,bench_dropped,0
olt_top_eco1,bench_epoch_cycles,271
olt_top_eco1,bench_epochs,7
olt_top_eco1,bench_epochs_with_records,6
olt_top_eco1,bench_guard_ticks,0
olt_top_eco1,bench_guard_ticks_read,4
olt_top_eco1,bench_host_ops,331
olt_top_eco1,bench_ready_low_cycles,0
olt_top_eco1,bench_records,30
olt_top_eco1,bench_underrun_mask,0
olt_top_eco1,bench_words,780
olt_top_eco1,cell_area_um2,283411
olt_top_eco1,core_area_um2,5.61112e+06
olt_top_eco1,die_area_um2,5.6516e+06
olt_top_eco1,excepted_endpoints,1116
olt_top_eco1,exceptions,8
olt_top_eco1,hold_slack_ns,0.121649
olt_top_eco1,max_delays_ns,7.142
olt_top_eco1,period_ns,7.142
olt_top_eco1,power_mw,46.6351
olt_top_eco1,setup_slack_ns,0.22464
olt_top_eco1,synth_cells,15624
olt_top_eco1,timed_endpoints,16146
olt_top_eco1,wire_length_um,1.78862e+06
olt_top_eco2,bench_ack_cycles_max,16
olt_top_eco2,bench_dropped,0
olt_top_eco2,bench_epoch_cycles,271
olt_top_eco2,bench_epochs,7
olt_top_eco2,bench_epochs_with_records,6
olt_top_eco2,bench_guard_ticks,0
olt_top_eco2,bench_guard_ticks_read,4
olt_top_eco2,bench_host_ops,331
olt_top_eco2,bench_ready_low_cycles,0
olt_top_eco2,bench_records,30
olt_top_eco2,bench_underrun_mask,0
olt_top_eco2,bench_words,780
olt_top_eco2,cell_area_um2,284594
olt_top_eco2,core_area_um2,5.61112e+06
olt_top_eco2,die_area_um2,5.6516e+06
olt_top_eco2,excepted_endpoints,1116
olt_top_eco2,exceptions,8
olt_top_eco2,hold_slack_ns,0.121801
olt_top_eco2,max_delays_ns,7.142
olt_top_eco2,period_ns,7.142
olt_top_eco2,power_mw,46.6369
olt_top_eco2,setup_slack_ns,0.223936
olt_top_eco2,synth_cells,15750
olt_top_eco2,timed_endpoints,16064
olt_top_eco2,wire_length_um,1.79327e+06
