name,figure,value
snoop_responder,bench_burst_data_rate_pct,100
snoop_responder,bench_burst_end_ns,415
snoop_responder,bench_burst_snoop_rate_pct,100
snoop_responder,bench_burst_start_ns,115
snoop_responder,bench_cycles,2869
snoop_responder,bench_data_latency_cycles,9
snoop_responder,bench_data_rate_pct,100
snoop_responder,bench_idle_data_rate_pct,0
snoop_responder,bench_idle_end_ns,2068
snoop_responder,bench_idle_snoop_rate_pct,0
snoop_responder,bench_idle_start_ns,568
snoop_responder,bench_quarter_data_rate_pct,22
snoop_responder,bench_quarter_end_ns,2615
snoop_responder,bench_quarter_snoop_rate_pct,24
snoop_responder,bench_quarter_start_ns,215
snoop_responder,bench_rsp_latency_cycles,6
snoop_responder,bench_snoop_rate_pct,100
snoop_responder,bench_workload_end_ns,2715
snoop_responder,bench_workload_start_ns,315
snoop_responder,cell_area_um2,4024.74
snoop_responder,core_area_um2,144007
snoop_responder,die_area_um2,145535
snoop_responder,excepted_endpoints,0
snoop_responder,exceptions,9
snoop_responder,hold_slack_ns,0.007523
snoop_responder,period_ns,1
snoop_responder,power_mw,158.206
snoop_responder,setup_slack_ns,0.050965
snoop_responder,synth_cells,14242
snoop_responder,timed_endpoints,47550
snoop_responder,wire_length_um,855322
snoop_slice,bench_burst_data_rate_pct,100
snoop_slice,bench_burst_end_ns,415
snoop_slice,bench_burst_snoop_rate_pct,100
snoop_slice,bench_burst_start_ns,115
snoop_slice,bench_cycles,2869
snoop_slice,bench_data_latency_cycles,9
snoop_slice,bench_data_rate_pct,100
snoop_slice,bench_idle_data_rate_pct,0
snoop_slice,bench_idle_end_ns,2068
snoop_slice,bench_idle_snoop_rate_pct,0
snoop_slice,bench_idle_start_ns,568
snoop_slice,bench_quarter_data_rate_pct,22
snoop_slice,bench_quarter_end_ns,2615
snoop_slice,bench_quarter_snoop_rate_pct,24
snoop_slice,bench_quarter_start_ns,215
snoop_slice,bench_rsp_latency_cycles,6
snoop_slice,bench_snoop_rate_pct,100
snoop_slice,bench_workload_end_ns,2715
snoop_slice,bench_workload_start_ns,315
snoop_slice,cell_area_um2,5383.58
snoop_slice,core_area_um2,12011.9
snoop_slice,die_area_um2,12493.7
snoop_slice,excepted_endpoints,0
snoop_slice,exceptions,9
snoop_slice,hold_slack_ns,0.01064
snoop_slice,period_ns,1
snoop_slice,power_mw,17.4699
snoop_slice,setup_slack_ns,0.055007
snoop_slice,synth_cells,24806
snoop_slice,timed_endpoints,52730
snoop_slice,wire_length_um,201299
