name,figure,value
rvc,bench_bank_stride_installs_0,120
rvc,bench_bank_stride_installs_1,119
rvc,bench_bank_stride_refused_probes_0,4
rvc,bench_bank_stride_refused_probes_1,2
rvc,bench_cancel_flit_latency,5
rvc,bench_cycles,8155
rvc,bench_full_rate_bank_installs,120
rvc,bench_full_rate_bank_periodic_row_probe_installs,120
rvc,bench_full_rate_bank_row_probe_installs_0,120
rvc,bench_full_rate_bank_row_probe_installs_1,120
rvc,bench_full_rate_bank_row_probe_installs_2,120
rvc,bench_full_rate_bank_row_probe_installs_3,120
rvc,bench_full_rate_bank_row_probe_installs_4,120
rvc,bench_full_rate_take_installs_0,120
rvc,bench_full_rate_take_installs_1,120
rvc,bench_full_rate_take_installs_2,120
rvc,bench_full_rate_take_installs_3,120
rvc,bench_full_rate_take_installs_4,117
rvc,bench_full_rate_take_installs_5,117
rvc,bench_full_rate_take_installs_6,110
rvc,bench_full_rate_take_installs_7,110
rvc,bench_full_rate_take_takes_0,17
rvc,bench_full_rate_take_takes_1,17
rvc,bench_full_rate_take_takes_2,17
rvc,bench_full_rate_take_takes_3,17
rvc,bench_full_rate_take_takes_4,17
rvc,bench_full_rate_take_takes_5,17
rvc,bench_full_rate_take_takes_6,16
rvc,bench_full_rate_take_takes_7,16
rvc,bench_install_cycles_per_line,5
rvc,bench_link_drop_count_accepted,2012
rvc,bench_link_drop_count_dropped_evictions,1770
rvc,bench_link_drop_count_drops,10
rvc,bench_link_drop_count_installs,242
rvc,bench_link_drop_count_unaccounted,0
rvc,bench_probe_flit_latency,4
rvc,bench_probe_lost_slots,0
rvc,cell_area_um2,13861.5
rvc,core_area_um2,34459.7
rvc,die_area_um2,36044.5
rvc,excepted_endpoints,1280
rvc,exceptions,16
rvc,full_rate_take_lines_0,137
rvc,full_rate_take_lines_1,137
rvc,full_rate_take_lines_2,137
rvc,full_rate_take_lines_3,137
rvc,full_rate_take_lines_4,134
rvc,full_rate_take_lines_5,134
rvc,full_rate_take_lines_6,126
rvc,full_rate_take_lines_7,126
rvc,hold_slack_ns,-0.011221
rvc,max_delays_ns,1
rvc,multicycles,-1
rvc,period_ns,1
rvc,power_mw,56.4189
rvc,setup_slack_ns,-0.028863
rvc,synth_cells,74058
rvc,timed_endpoints,67545
rvc,wire_length_um,643351
rvc_eco,bench_bank_stride_installs_0,120
rvc_eco,bench_bank_stride_installs_1,119
rvc_eco,bench_bank_stride_refused_probes_0,18
rvc_eco,bench_bank_stride_refused_probes_1,11
rvc_eco,bench_cancel_flit_latency,5
rvc_eco,bench_cycles,7181
rvc_eco,bench_full_rate_bank_installs,120
rvc_eco,bench_full_rate_bank_periodic_row_probe_installs,120
rvc_eco,bench_full_rate_bank_row_probe_installs_0,120
rvc_eco,bench_full_rate_bank_row_probe_installs_1,120
rvc_eco,bench_full_rate_bank_row_probe_installs_2,120
rvc_eco,bench_full_rate_bank_row_probe_installs_3,120
rvc_eco,bench_full_rate_bank_row_probe_installs_4,120
rvc_eco,bench_install_cycles_per_line,5
rvc_eco,bench_probe_flit_latency,4
rvc_eco,bench_probe_lost_slots,0
rvc_eco,cell_area_um2,13021.5
rvc_eco,core_area_um2,34459.7
rvc_eco,die_area_um2,36044.5
rvc_eco,excepted_endpoints,970
rvc_eco,exceptions,16
rvc_eco,hold_slack_ns,-0.007862
rvc_eco,max_delays_ns,1
rvc_eco,multicycles,-1
rvc_eco,period_ns,1
rvc_eco,power_mw,56.7847
rvc_eco,setup_slack_ns,-0.027986
rvc_eco,synth_cells,66901
rvc_eco,timed_endpoints,60335
rvc_eco,wire_length_um,668942
