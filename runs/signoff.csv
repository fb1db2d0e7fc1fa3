name,figure,value
kathak_ipf,bench_fill_gbps,27.211
kathak_ipf,bench_idle_end_ns,4253.59
kathak_ipf,bench_idle_start_ns,3852.58
kathak_ipf,bench_lookup_latency_cycles,3
kathak_ipf,bench_probe_rate,1
kathak_ipf,bench_request_latency_cycles,6
kathak_ipf,bench_sustain_end_ns,3764.96
kathak_ipf,bench_sustain_start_ns,942.564
kathak_ipf,cell_area_um2,6877.18
kathak_ipf,core_area_um2,20505.1
kathak_ipf,die_area_um2,21786.5
kathak_ipf,excepted_endpoints,28
kathak_ipf,exceptions,6
kathak_ipf,hold_slack_ns,0.00606
kathak_ipf,max_delays_ns,1.176
kathak_ipf,period_ns,1.176
kathak_ipf,power_mw,118.001
kathak_ipf,setup_slack_ns,0.032907
kathak_ipf,synth_cells,32282
kathak_ipf,timed_endpoints,41486
kathak_ipf,wire_length_um,278203
kathak_ipf_fill_error,bench_fill_gbps,27.211
kathak_ipf_fill_error,bench_idle_end_ns,4253.59
kathak_ipf_fill_error,bench_idle_start_ns,3852.58
kathak_ipf_fill_error,bench_lookup_latency_cycles,3
kathak_ipf_fill_error,bench_probe_rate,1
kathak_ipf_fill_error,bench_request_latency_cycles,6
kathak_ipf_fill_error,bench_sustain_end_ns,3764.96
kathak_ipf_fill_error,bench_sustain_start_ns,942.564
kathak_ipf_fill_error,cell_area_um2,6881.44
kathak_ipf_fill_error,core_area_um2,20505.1
kathak_ipf_fill_error,die_area_um2,21786.5
kathak_ipf_fill_error,excepted_endpoints,32
kathak_ipf_fill_error,exceptions,6
kathak_ipf_fill_error,hold_slack_ns,0.008661
kathak_ipf_fill_error,max_delays_ns,1.176
kathak_ipf_fill_error,period_ns,1.176
kathak_ipf_fill_error,power_mw,118.003
kathak_ipf_fill_error,setup_slack_ns,0.032844
kathak_ipf_fill_error,synth_cells,32329
kathak_ipf_fill_error,timed_endpoints,41512
kathak_ipf_fill_error,wire_length_um,278792
kathak_ipf_leakage,bench_fill_gbps,27.211
kathak_ipf_leakage,bench_idle_end_ns,4253.59
kathak_ipf_leakage,bench_idle_start_ns,3852.58
kathak_ipf_leakage,bench_lookup_latency_cycles,3
kathak_ipf_leakage,bench_probe_rate,1
kathak_ipf_leakage,bench_request_latency_cycles,6
kathak_ipf_leakage,bench_sustain_end_ns,3764.96
kathak_ipf_leakage,bench_sustain_start_ns,942.564
kathak_ipf_leakage,cell_area_um2,6881.44
kathak_ipf_leakage,core_area_um2,20505.1
kathak_ipf_leakage,die_area_um2,21786.5
kathak_ipf_leakage,excepted_endpoints,32
kathak_ipf_leakage,exceptions,6
kathak_ipf_leakage,hold_slack_ns,0.012596
kathak_ipf_leakage,max_delays_ns,1.176
kathak_ipf_leakage,period_ns,1.176
kathak_ipf_leakage,power_mw,117.696
kathak_ipf_leakage,setup_slack_ns,0.031029
kathak_ipf_leakage,synth_cells,32329
kathak_ipf_leakage,timed_endpoints,41512
kathak_ipf_leakage,wire_length_um,278792
kathak_ipf_rsp_error,bench_fill_gbps,27.211
kathak_ipf_rsp_error,bench_idle_end_ns,4253.59
kathak_ipf_rsp_error,bench_idle_start_ns,3852.58
kathak_ipf_rsp_error,bench_lookup_latency_cycles,3
kathak_ipf_rsp_error,bench_probe_rate,1
kathak_ipf_rsp_error,bench_request_latency_cycles,6
kathak_ipf_rsp_error,bench_sustain_end_ns,3764.96
kathak_ipf_rsp_error,bench_sustain_start_ns,942.564
kathak_ipf_rsp_error,cell_area_um2,6881.59
kathak_ipf_rsp_error,core_area_um2,20505.1
kathak_ipf_rsp_error,die_area_um2,21786.5
kathak_ipf_rsp_error,excepted_endpoints,32
kathak_ipf_rsp_error,exceptions,6
kathak_ipf_rsp_error,hold_slack_ns,0.012628
kathak_ipf_rsp_error,max_delays_ns,1.176
kathak_ipf_rsp_error,period_ns,1.176
kathak_ipf_rsp_error,power_mw,116.453
kathak_ipf_rsp_error,setup_slack_ns,0.030679
kathak_ipf_rsp_error,synth_cells,32035
kathak_ipf_rsp_error,timed_endpoints,41512
kathak_ipf_rsp_error,wire_length_um,278806
