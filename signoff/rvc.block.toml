# Paignton-RVC sign-off settings of the block

include = "signoff/rvc.limits.toml"

# A flat 75,000 cells takes the decks and timing past their default time-outs.
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/rvc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rvc_shift.sdc"]

# Scan ports in func, where scan_en at 0 deselects every scan input. They keep the LLC ports' budget against
# the core clock, so that their paths stay timed. Every chain starts and ends on a rising flop near its ports.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# The clk_cfg divider flop is clocked from near the root of the clk_core tree, ahead of the registers, so that
# clk_cfg, which it drives through its gate, its scan mux and a tree of its own, stays within 420 ps of the
# pin. Its only port path is the clock output clk_cfg_out, which carries clk_cfg itself and is timed as a
# generated clock.
[[timing.offset]]
name = ["u_clkrst.divider_q*"]
reason = "clk_cfg source, clocked early to keep the clk_cfg tree within its insertion limit; its port is the clock output clk_cfg_out"

# Functional ports in shift, where the tester drives and strobes them on clk_core like the scan ports.
# The specification gives them no shift budget. They take the scan ports' own, except that the tester
# changes the inputs from 1 ns after the clock edge, since no flop captures them in shift.
[[timing.port]]
name = "evict_*"
modes = ["shift"]
input_ns = [1.000, 3.000]
output_ns = [0.0, 3.000]

[[timing.port]]
name = "probe_*"
modes = ["shift"]
input_ns = [1.000, 3.000]
output_ns = [0.0, 3.000]

[[timing.port]]
name = "ret_*"
modes = ["shift"]
input_ns = [1.000, 3.000]
output_ns = [0.0, 3.000]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [1.000, 3.000]
output_ns = [0.0, 3.000]

[[timing.port]]
name = "rx*"
modes = ["shift"]
input_ns = [1.000, 3.000]

[[timing.port]]
name = "tx*"
modes = ["shift"]
output_ns = [0.0, 3.000]

# Supplies are fed only at the power bumps, on a 40 um grid over the M8 and M9 mesh. A bump covers one VDD and
# one VSS strap crossing and takes one supply, alternating in a checkerboard, so each rail is fed at every
# other crossing of its own straps.
[power]
mode = "func"
workload = "+test=workload"
sources.VDD = [
  ["M9", 9.252, 9.360],
  ["M9", 9.252, 89.360],
  ["M9", 9.252, 169.360],
  ["M9", 49.252, 49.360],
  ["M9", 49.252, 129.360],
  ["M9", 49.252, 209.360],
  ["M9", 89.252, 9.360],
  ["M9", 89.252, 89.360],
  ["M9", 89.252, 169.360],
  ["M9", 129.252, 49.360],
  ["M9", 129.252, 129.360],
  ["M9", 129.252, 209.360],
]
sources.VSS = [
  ["M9", 6.052, 46.160],
  ["M9", 6.052, 126.160],
  ["M9", 6.052, 206.160],
  ["M9", 46.052, 6.160],
  ["M9", 46.052, 86.160],
  ["M9", 46.052, 166.160],
  ["M9", 86.052, 46.160],
  ["M9", 86.052, 126.160],
  ["M9", 86.052, 206.160],
  ["M9", 126.052, 6.160],
  ["M9", 126.052, 86.160],
  ["M9", 126.052, 166.160],
]

# structure of the final netlist
# The spare cells (spare_*) raise no finding here, since their inputs are tied and their outputs open, and an
# entry that names them would match nothing, so none is listed.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one a chain between its rising and its falling flops"

[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the register port answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]",
  "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]",
  "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "every writable register field lies in bits 7 to 0 (CTRL, IRQ_EN and the write-one-to-clear ERR bits), so bits 31 to 8 of a write are ignored"

# Runs past those of the design's own bench section: lost half flits on RX, a reset of clk_cfg's domain alone,
# five runs of release 1.0's list (the grant race, link errors, RX resets, the free-list race and random
# traffic) that gave their places to release 2.0's throughput runs and to lost_tx_probe and busy_bank, and the
# runs of the fixes after release 2.0's layout (the register reset under a stopped clk_cfg, training errors
# and stale answers, and hits from the eviction buffer under full-rate evictions and at high take rates), the
# runs of the training check's fixes (a half taken at a check, halves dropped by a reset, the answer to an
# aborted training, a reset cutting a slow stream of answers, answers owed across resets and toggles, and a train
# flit lost at the die), the refused probes of a steady take stream once the probe table is full, and hits from
# the return buffer under long ret_ready stalls. The pytest suite judges their verdicts.
[[extra_bench]]
top = "rvc_tb"
files = ["tb/rvc_tb_pkg.sv", "tb/rvc_axi_master.sv", "tb/rvc_die_model.sv", "tb/rvc_slice_model.sv", "tb/rvc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=lost_rx_half", "+test=race_grant", "+test=reset_cfg", "+test=link_errors", "+test=reset_rx", "+test=race_free",
  "+test=random +seed=1", "+test=reset_cfg_stopped", "+test=train_errors", "+test=train_stale", "+test=evict_hit_burst",
  "+test=evict_hit_stream", "+test=evict_hit_rate", "+test=train_settle", "+test=train_reset_drop", "+test=train_aborted",
  "+test=train_reset_stream", "+test=train_owed", "+test=train_lost_flit", "+test=evict_hit_window",
  "+test=ret_stall_hit"]

# SRAM macros of the kit, with the project's simulation models
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# RX FIFOs, one a lane group
[[crossing]]
scheme = "synchroniser"
from = ["u_rx.*write_gray*", "u_rx.*write_binary[3]", "u_rx.*write_live*", "u_rx.*overflow_flag*"]
reason = "Gray write pointer, its live bit and the overflow flag, from the forwarded RX clock into clk_core through rvc_sync; synthesis keeps one register for the pointer's top bit, which is the same in Gray and binary"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.*read_gray*", "u_rx.*read_binary[3]"]
reason = "Gray read pointer, from clk_core back into the RX clock domain through rvc_sync; synthesis keeps one register for the pointer's top bit, which is the same in Gray and binary"

[[crossing]]
scheme = "qualified"
from = ["u_rx.*memory*"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_clkrst.u_rx*_reset_sync.*"]
reason = "each RX group's reset, brought into clk_core for the link state"

# asynchronous reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_rx0_n", "rst_rx1_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each released through its own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n", "rst_rx0_n", "rst_rx1_n"]
modes = ["shift"]
reason = "scan_mode holds every synchronized reset inactive in shift"

# scan, added in the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after synthesis"
