name,figure,value
mud_cluster,bench_peak_end_ns,23782.4
mud_cluster,bench_peak_start_ns,2362.4
mud_cluster,bench_slot_overhead_cycles,0
mud_cluster,bench_subcarrier_cycles,20.028
mud_cluster,cell_area_um2,20375.2
mud_cluster,core_area_um2,51030
mud_cluster,die_area_um2,52026.1
mud_cluster,excepted_endpoints,16
mud_cluster,exceptions,6
mud_cluster,hold_slack_ns,0.003079
mud_cluster,period_ns,0.714
mud_cluster,power_mw,120.164
mud_cluster,setup_slack_ns,0.006285
mud_cluster,synth_cells,99153
mud_cluster,timed_endpoints,104382
mud_cluster,wire_length_um,963654
mud_top,bench_peak_end_ns,23782.4
mud_top,bench_peak_start_ns,2362.4
mud_top,bench_slot_overhead_cycles,0
mud_top,bench_subcarrier_cycles,20.028
mud_top,cell_area_um2,6413.83
mud_top,core_area_um2,217150
mud_top,die_area_um2,255633
mud_top,excepted_endpoints,616
mud_top,exceptions,22
mud_top,hold_slack_ns,0.006718
mud_top,max_delays_ns,0.714
mud_top,period_ns,0.714
mud_top,power_mw,513.908
mud_top,setup_slack_ns,0.021363
mud_top,slot_cycles,545082
mud_top,synth_cells,27938
mud_top,timed_endpoints,41110
mud_top,wire_length_um,583241
