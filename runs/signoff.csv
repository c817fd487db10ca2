name,figure,value
rvc,bench_bank_stride_installs_0,120
rvc,bench_bank_stride_installs_1,119
rvc,bench_bank_stride_refused_probes_0,9
rvc,bench_bank_stride_refused_probes_1,6
rvc,bench_cancel_flit_latency,5
rvc,bench_cycles,7219
rvc,bench_install_cycles_per_line,5
rvc,bench_probe_flit_latency,4
rvc,bench_probe_lost_slots,0
rvc,cell_area_um2,12927.4
rvc,core_area_um2,34459.7
rvc,die_area_um2,36044.5
rvc,excepted_endpoints,970
rvc,exceptions,16
rvc,hold_slack_ns,-0.008926
rvc,max_delays_ns,1
rvc,multicycles,-1
rvc,period_ns,1
rvc,power_mw,56.1607
rvc,setup_slack_ns,-0.026475
rvc,synth_cells,66861
rvc,timed_endpoints,60335
rvc,wire_length_um,668603
