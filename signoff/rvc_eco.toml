# Paignton-RVC sign-off of the S7 ECO

include = "signoff/rvc.block.toml"
design = "eco/design.json"

# the ECO's flow variant, built on release 1.0's final database
[files]
synth = "build/flow/results/asap7/rvc/eco/1_2_yosys.v"
odb = "build/flow/results/asap7/rvc/eco/6_final.odb"
gds = "build/flow/results/asap7/rvc/eco/6_final.gds"

# The ECO removes the gates of the old cones of its 11 changed endpoints, which drive nothing after them
# (build/flow/reports/asap7/rvc/eco/5_0_eco_function.txt lists them). It adds 29 gates and the routed ECO 2 hold
# buffers, and the Vt-swap step resizes 1 cell; no cell of the release moves, and the clock tree keeps its cells.
[frozen]
start = "build/flow/results/asap7/rvc/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_095594_", "_095584_", "_098182_", "_107973_", "_107972_", "_107971_",
  "_098185_", "_112901_", "_112900_", "_098177_", "_095583_", "_095582_",
  "_112897_", "_112896_", "_095589_", "_101680_", "_102797_", "_102796_",
  "_077239_", "_077238_", "_102781_", "_077236_", "_077235_", "_077234_",
]
reason = "gates of the S7 ECO's old cones, removed because they drive nothing once the changed endpoints take their new cones"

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
