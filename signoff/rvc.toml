# Paignton-RVC sign-off

include = "signoff/rvc.block.toml"
design = "design.json"

# the flow's results; -D stage=3_place judges a placed trial, -D variant=NAME another flow variant
[vars]
stage = "6_final"
variant = "base"

[files]
synth = "build/flow/results/asap7/rvc/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/rvc/$variant/$stage.odb"
gds = "build/flow/results/asap7/rvc/$variant/6_final.gds"

# Goals of release 2.0's throughput runs, which design.json lists because only listed runs give figures. A
# bench has twelve runs at most, so five runs of release 1.0's list run as extra runs (signoff/rvc.block.toml).

# one install every five cycles with a mirror bank read in every cycle
[[goal]]
figure = "bench_full_rate_bank_installs"
min = 120

[[goal]]
figure = "bench_full_rate_bank_row_probe_installs_0"
min = 120

[[goal]]
figure = "bench_full_rate_bank_row_probe_installs_1"
min = 120

[[goal]]
figure = "bench_full_rate_bank_row_probe_installs_2"
min = 120

[[goal]]
figure = "bench_full_rate_bank_row_probe_installs_3"
min = 120

[[goal]]
figure = "bench_full_rate_bank_row_probe_installs_4"
min = 120

[[goal]]
figure = "bench_full_rate_bank_periodic_row_probe_installs"
min = 120

# installs and taken lines of full_rate_take at each take offset
[[goal]]
figure = "full_rate_take_lines_0"
value = "bench_full_rate_take_installs_0 + bench_full_rate_take_takes_0"
min = 120

[[goal]]
figure = "full_rate_take_lines_1"
value = "bench_full_rate_take_installs_1 + bench_full_rate_take_takes_1"
min = 120

[[goal]]
figure = "full_rate_take_lines_2"
value = "bench_full_rate_take_installs_2 + bench_full_rate_take_takes_2"
min = 120

[[goal]]
figure = "full_rate_take_lines_3"
value = "bench_full_rate_take_installs_3 + bench_full_rate_take_takes_3"
min = 120

[[goal]]
figure = "full_rate_take_lines_4"
value = "bench_full_rate_take_installs_4 + bench_full_rate_take_takes_4"
min = 120

[[goal]]
figure = "full_rate_take_lines_5"
value = "bench_full_rate_take_installs_5 + bench_full_rate_take_takes_5"
min = 120

[[goal]]
figure = "full_rate_take_lines_6"
value = "bench_full_rate_take_installs_6 + bench_full_rate_take_takes_6"
min = 120

[[goal]]
figure = "full_rate_take_lines_7"
value = "bench_full_rate_take_installs_7 + bench_full_rate_take_takes_7"
min = 120

# every accepted line in INSTALLS or DROPPED_EVICTIONS across ten link drops
[[goal]]
figure = "bench_link_drop_count_unaccounted"
max = 0

# refused probe cycles of the 4 KB stride, at full rate and at the link rate, no more than release 1.0's
[[goal]]
figure = "bench_bank_stride_refused_probes_0"
max = 9

[[goal]]
figure = "bench_bank_stride_refused_probes_1"
max = 6

# power on the workload and cell area, no more than release 1.1's
[[goal]]
figure = "power_mw"
max = 56.8

[[goal]]
figure = "cell_area_um2"
max = 13021
