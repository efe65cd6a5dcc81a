name,figure,value
rre_tile,bench_operands_per_cycle,64
rre_tile,bench_result_latency_cycles,13
rre_tile,cell_area_um2,4942.15
rre_tile,core_area_um2,8551.11
rre_tile,die_area_um2,8808.65
rre_tile,excepted_endpoints,0
rre_tile,exceptions,4
rre_tile,hold_slack_ns,0.004273
rre_tile,period_ns,1.176
rre_tile,power_mw,13.1477
rre_tile,setup_slack_ns,0.019949
rre_tile,synth_cells,28577
rre_tile,timed_endpoints,24078
rre_tile,wire_length_um,166674
rre_top,bench_operands_per_cycle,64
rre_top,bench_out_of_step_latency_cycles,13
rre_top,bench_out_of_step_operands_per_cycle,63.909
rre_top,bench_pause_latency_cycles,13
rre_top,bench_pause_operands_per_cycle,63.959
rre_top,bench_result_latency_cycles,13
rre_top,bench_skipped_cycles_latency_cycles,13
rre_top,bench_skipped_cycles_offered_per_cycle,63.371
rre_top,bench_skipped_cycles_taken_per_cycle,63.222
rre_top,bench_starvation_longest_wait_cycles,131
rre_top,cell_area_um2,1623.8
rre_top,core_area_um2,180069
rre_top,die_area_um2,183101
rre_top,excepted_endpoints,350
rre_top,exceptions,13
rre_top,hold_slack_ns,0.00625
rre_top,max_delays_ns,1
rre_top,period_ns,1.176
rre_top,power_mw,217.241
rre_top,setup_slack_ns,0.140955
rre_top,synth_cells,7538
rre_top,timed_endpoints,12266
rre_top,wire_length_um,134633
