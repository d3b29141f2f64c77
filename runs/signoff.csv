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
snoop_responder,bench_last_beat_data_cycles,9
snoop_responder,bench_quarter_data_rate_pct,25
snoop_responder,bench_quarter_end_ns,2615
snoop_responder,bench_quarter_snoop_rate_pct,25
snoop_responder,bench_quarter_start_ns,215
snoop_responder,bench_rsp_latency_cycles,6
snoop_responder,bench_snoop_rate_pct,100
snoop_responder,bench_wake_data_latency_cycles,9
snoop_responder,bench_wake_rsp_latency_cycles,6
snoop_responder,bench_workload_end_ns,2715
snoop_responder,bench_workload_start_ns,315
snoop_responder,cell_area_um2,3782.52
snoop_responder,cell_power_mw,14.0787
snoop_responder,core_area_um2,142970
snoop_responder,die_area_um2,144492
snoop_responder,excepted_endpoints,0
snoop_responder,exceptions,8
snoop_responder,hold_slack_ns,0.011434
snoop_responder,period_ns,1
snoop_responder,power_mw,132.906
snoop_responder,setup_slack_ns,0.005263
snoop_responder,synth_cells,14789
snoop_responder,timed_endpoints,45803
snoop_responder,wire_length_um,874292
snoop_responder_eco,bench_burst_data_rate_pct,100
snoop_responder_eco,bench_burst_end_ns,415
snoop_responder_eco,bench_burst_snoop_rate_pct,100
snoop_responder_eco,bench_burst_start_ns,115
snoop_responder_eco,bench_cycles,2869
snoop_responder_eco,bench_data_latency_cycles,9
snoop_responder_eco,bench_data_rate_pct,100
snoop_responder_eco,bench_idle_data_rate_pct,0
snoop_responder_eco,bench_idle_end_ns,2068
snoop_responder_eco,bench_idle_snoop_rate_pct,0
snoop_responder_eco,bench_idle_start_ns,568
snoop_responder_eco,bench_last_beat_data_cycles,9
snoop_responder_eco,bench_quarter_data_rate_pct,25
snoop_responder_eco,bench_quarter_end_ns,2615
snoop_responder_eco,bench_quarter_snoop_rate_pct,25
snoop_responder_eco,bench_quarter_start_ns,215
snoop_responder_eco,bench_rsp_latency_cycles,6
snoop_responder_eco,bench_snoop_rate_pct,100
snoop_responder_eco,bench_wake_data_latency_cycles,9
snoop_responder_eco,bench_wake_rsp_latency_cycles,6
snoop_responder_eco,bench_workload_end_ns,2715
snoop_responder_eco,bench_workload_start_ns,315
snoop_responder_eco,cell_area_um2,3721.52
snoop_responder_eco,core_area_um2,144007
snoop_responder_eco,die_area_um2,145535
snoop_responder_eco,excepted_endpoints,0
snoop_responder_eco,exceptions,9
snoop_responder_eco,hold_slack_ns,0.012603
snoop_responder_eco,period_ns,1
snoop_responder_eco,power_mw,146.49
snoop_responder_eco,setup_slack_ns,0.035723
snoop_responder_eco,synth_cells,13712
snoop_responder_eco,timed_endpoints,45660
snoop_responder_eco,wire_length_um,866136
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
snoop_slice,bench_last_beat_data_cycles,9
snoop_slice,bench_quarter_data_rate_pct,25
snoop_slice,bench_quarter_end_ns,2615
snoop_slice,bench_quarter_snoop_rate_pct,25
snoop_slice,bench_quarter_start_ns,215
snoop_slice,bench_rsp_latency_cycles,6
snoop_slice,bench_snoop_rate_pct,100
snoop_slice,bench_wake_data_latency_cycles,9
snoop_slice,bench_wake_rsp_latency_cycles,6
snoop_slice,bench_workload_end_ns,2715
snoop_slice,bench_workload_start_ns,315
snoop_slice,cell_area_um2,5229.06
snoop_slice,cell_power_mw,3.98906
snoop_slice,core_area_um2,11821
snoop_slice,die_area_um2,12299
snoop_slice,excepted_endpoints,0
snoop_slice,exceptions,8
snoop_slice,hold_slack_ns,0.010199
snoop_slice,period_ns,1
snoop_slice,power_mw,14.8534
snoop_slice,setup_slack_ns,0.060848
snoop_slice,synth_cells,24875
snoop_slice,timed_endpoints,50701
snoop_slice,wire_length_um,237632
snoop_slice_eco,bench_burst_data_rate_pct,100
snoop_slice_eco,bench_burst_end_ns,415
snoop_slice_eco,bench_burst_snoop_rate_pct,100
snoop_slice_eco,bench_burst_start_ns,115
snoop_slice_eco,bench_cycles,2869
snoop_slice_eco,bench_data_latency_cycles,9
snoop_slice_eco,bench_data_rate_pct,100
snoop_slice_eco,bench_idle_data_rate_pct,0
snoop_slice_eco,bench_idle_end_ns,2068
snoop_slice_eco,bench_idle_snoop_rate_pct,0
snoop_slice_eco,bench_idle_start_ns,568
snoop_slice_eco,bench_last_beat_data_cycles,9
snoop_slice_eco,bench_quarter_data_rate_pct,25
snoop_slice_eco,bench_quarter_end_ns,2615
snoop_slice_eco,bench_quarter_snoop_rate_pct,25
snoop_slice_eco,bench_quarter_start_ns,215
snoop_slice_eco,bench_rsp_latency_cycles,6
snoop_slice_eco,bench_snoop_rate_pct,100
snoop_slice_eco,bench_wake_data_latency_cycles,9
snoop_slice_eco,bench_wake_rsp_latency_cycles,6
snoop_slice_eco,bench_workload_end_ns,2715
snoop_slice_eco,bench_workload_start_ns,315
snoop_slice_eco,cell_area_um2,5453.53
snoop_slice_eco,core_area_um2,12011.9
snoop_slice_eco,die_area_um2,12493.7
snoop_slice_eco,excepted_endpoints,0
snoop_slice_eco,exceptions,9
snoop_slice_eco,hold_slack_ns,0.004989
snoop_slice_eco,period_ns,1
snoop_slice_eco,power_mw,16.3793
snoop_slice_eco,setup_slack_ns,0.053827
snoop_slice_eco,synth_cells,25416
snoop_slice_eco,timed_endpoints,53105
snoop_slice_eco,wire_length_um,233722
