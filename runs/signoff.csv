name,figure,value
rvc,bench_cancel_flit_latency,5
rvc,bench_cycles,7203
rvc,bench_install_cycles_per_line,5
rvc,bench_probe_flit_latency,4
rvc,bench_probe_lost_slots,0
rvc,cell_area_um2,12225.3
rvc,core_area_um2,34459.7
rvc,die_area_um2,36044.5
rvc,hold_slack_ns,-0.092261
rvc,period_ns,1
rvc,power_mw,55.1438
rvc,setup_slack_ns,-0.051325
rvc,synth_cells,66158
