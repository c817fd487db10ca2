# Paignton-RVC sign-off of the S7 ECO

include = "signoff/rvc.block.toml"
design = "eco/design.json"

# the ECO's flow variant, built on release 1.0's final database
[files]
synth = "build/flow/results/asap7/rvc/eco/1_2_yosys.v"
odb = "build/flow/results/asap7/rvc/eco/6_final.odb"
gds = "build/flow/results/asap7/rvc/eco/6_final.gds"

# The ECO may add and remove the cells of its logic change only. Their names are known once the eco variant
# has been built, from the names that this check prints, so the list stays empty until then.
[frozen]
start = "build/flow/results/asap7/rvc/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "cells of the patched first-beat staging read (S7); the list is empty until the eco variant has been built and these names are read from this check"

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

# The RX reset run gives its place among the twelve listed runs to full_rate_bank, and runs here.
[[extra_bench]]
top = "rvc_tb"
files = ["tb/rvc_tb_pkg.sv", "tb/rvc_axi_master.sv", "tb/rvc_die_model.sv", "tb/rvc_slice_model.sv", "tb/rvc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_rx"]
