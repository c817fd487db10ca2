# Paignton-RVC

Paignton-RVC is the remote victim cache controller of one LLC slice. It takes
the clean lines that the slice evicts, installs them in the slice's 2 MB,
16-way share of a stacked SRAM die, and answers every LLC miss of the slice
with a hit and the line, or a miss. It talks to the stacked die over a
forwarded-clock link of two lane groups each way, one 128-bit CRC-protected
flit per core cycle in each direction. The block is one flat level, `rvc`, in
ASAP7 at 1.0 GHz at the SS corner (0.63 V, 100 C), with eight SRAM macros.

![Routed rvc](runs/run9_routed.png)

The picture is the final database of run 9 (commit 6194adf, die 155.683 x
231.525 um), drawn by `flow/image.py` (`make image`) without the power grid:
the macros by name, the standard cells coloured by their top-level unit
(synthesized cells take the unit of their neighbours, and buffers that
repair and the tree builder added are grey), the `clk_core` nets that carry
at least 600 registers in black, and the pin groups on each edge.

## Status

The block is **not signed off**, and release 1.0 has not been made. The
outline is fixed (doc/plan.rst): die 155.683 x 231.525 um, 36,044.5 um2.

Run 9 (runs/run9.rst) is one `make signoff NUM_CORES=12` from a clean
checkout of commit 6194adf with an empty build folder, through synthesis,
placement, the clock tree, routing, the routed timing ECO, the final stage,
`signoff run signoff/rvc.toml` and the project's own scripts, in 4 hours 59
minutes. It printed `SIGNOFF FAIL rvc (not signed off): 25 passed; failed:
electrical, record; open: slack`. What it showed:

- Every register, port and clock-gating check of `func` and `shift` meets
  setup and hold at SS, TT and FF. The only timing miss is sign-off's TX
  lane window: late by 26.5 ps at SS, 16.7 at TT and 11.6 at FF, and early
  by 8.9 ps at SS (run 7: 21.8 and 4.0 ps at SS), which stays in
  `signoff/pending` with five attempts recorded (runs/tx_lanes_attempts.rst).
- The TX lanes now drive their pins through an SLVT `BUFx6f`, and the
  electrical check's items all pass, the port-buffer rule included.
  `electrical` failed only on its pending row, now removed.
- `record` failed on runs/signoff.csv, which held run 5's figures and not
  the figures that later checks add. It now holds run 9's, written by
  `signoff run --record` with the checks that carry figures.
- The routed ECO ended clean for the first time: 12 cells, 898 nets routed
  again, 0 violations. An ECO whose route leaves a violation is now
  rejected, so that the router's database stands.
- The project's per-lane report misses the specification's 35 ps by 0.9 ps
  at SS on 6 lanes (35.9 ps; 20.8 ps at FF), all on the falling edge, since
  the pin buffer adds its own spread. The lane gate's inputs are swapped
  since run 9, which on run 9's database gave 34.1 ps with no lane over
  (attempt 5); no run has built it yet.
- The scan ports of chains 0 to 3 now sit below their chain ends on the
  south edge (doc/scan.rst), and every chain shifted with no bit wrong.

Release 1.0 needs one more `make signoff` from a clean checkout, with this
pending list and record, and the lane gate change.

## Targets and results

Figures are of run 9, from `signoff run signoff/rvc.toml` inside its `make
signoff` unless another tool is named, at commit 6194adf. Power, IR drop and
any path through an SRAM rest on the kit's typical-only SRAM views, so they
are estimates.

| Target | Limit | Result | Tool |
|---|---|---|---|
| Setup, `func` and `shift`, registers and ports | no negative slack | met at SS, TT and FF | `signoff`, slack |
| Hold, `func` and `shift` | no negative slack | met at SS, TT and FF | `signoff`, slack |
| TX lane window at the pins | the locked uncertainty's 32 ps window | -26.5 ps late and -8.9 ps early at SS, -11.6 ps late at FF (pending) | `signoff`, slack |
| TX lane skew, each lane | 35 ps at SS and FF | 35.9 ps at SS (6 lanes over), 20.8 ps at FF | `scripts/tx_skew.tcl` |
| `clk_core` insertion and skew | 350 ps and 80 ps | 313.6 and 46.4 ps at SS, 221.2 and 46.2 ps at FF | `scripts/clock_report.tcl` |
| `clk_cfg` insertion from the pin | 420 ps | 252.7 ps at SS, 149.1 ps at FF | same |
| Clock-pin slew, port register arrivals | 60 ps at TT, 30 ps from the mean | passes | `signoff`, clocks |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at each port | passes | `signoff`, electrical |
| Static IR drop | 3% on each rail | 2.64% VDD, 2.80% VSS | `signoff`, ir |
| Global-route overflow, router violations | none | 0 and 0, after the ECO as well | flow, `signoff` routing |
| Cells | about 50,000 (an estimate); the size check allows 1.5 times the limits' 100,000 | 61,722, buffers and ties aside (88,714 placed cells, 66,861 synthesized) | `signoff`, size |
| Routed utilization | | 64.9% (22,172 um2 of cells and macros) | `signoff`, placement |
| SLVT share of cells | at most 32% | 8.3% | `scripts/vt_mix.py` |
| Scan shift through every chain | passes | 8 chains of 1,771 or 1,772 flops, 0 bits wrong (876 s) | `scripts/scan_shift_sim.py` on the final netlist |
| No control output unknown after reset | passes | passes, 1,180 samples of 17 outputs | `scripts/reset_xsim.sh` |
| TX lane exceptions | proved | proved on the RTL of commit 723d0f0 | `make tx-edge-proof` |
| `install_cycles_per_line` | at most 5.0 | 5 | `signoff`, bench |
| `probe_lost_slots` | 0 | 0 | same |
| `probe_flit_latency`, `cancel_flit_latency` | at most 6 cycles | 4 and 5 | same |
| Coverage, lines and branches | 90% | 99.3% and 97.8% | `signoff`, coverage |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30 and 14 of 20 | `signoff`, mutants |
| Gate-level simulation, synthesized and final netlists | passes | 24 of 24 | `signoff`, gatesim |
| Final netlist against the RTL | proved | 7 of 7 items | `signoff`, rtl |
| Equivalence, routing, DRC, LVS, macros, grid, power | pass | pass: 0 router and 0 deck violations, 56.2 mW at TT on the workload run (29.0 mW in the macros) | `signoff` |

## Running

You need the installed tools of this machine: OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13,
SymbiYosys, rumur, python3 with pytest, and the `signoff` command, which is
the project's sign-off tool. Nothing else is downloaded.

| Command | What it does |
|---|---|
| `make ci` | the test command: the pytest suite in `tests` (model tests, and `full_rate_bank` as an expected failure), `signoff` on the RTL (lock, design, bench, coverage, mutants), the reset simulation, the TX lane proof, the flow through placement, the supply check, `signoff --early` on the placed database and the floorplan check |
| `make place` | synthesis, floorplan, grid, placement and scan stitching in `build/flow` |
| `make route` | clock tree, shift hold repair, global and detailed routing, then the timing ECO on the router's database, kept only if it routes clean |
| `make final` | filler, final report and GDS |
| `make views` | after `make signoff`, the hand-off views in `build/views`: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF for SS and for FF and both SDC files |
| `make signoff` | the flow to GDS, then `signoff run signoff/rvc.toml` and the project's own checks |
| `make model` | the Murphi models (outside CI, about 6 minutes) |

`build/` holds every result and is never committed. Run 9, one `make signoff
NUM_CORES=12` from a clean checkout, took 4 hours 59 minutes: 21 minutes to
placement, about 20 for the clock tree and the shift hold session, 24 of
global routing, 1 hour 51 minutes of detailed routing, about 1 hour of
timing ECO (its routing session 47 minutes), 14 minutes for the final stage
and GDS, and 40 minutes of sign-off with the project's own scripts beside it.
The ECO routes only when a repair session changed a cell, and an ECO whose
routing leaves any violation is rejected, so that the router's database
goes on to the final stage (runs/eco_attempts.rst). `make ci` takes about 24
minutes on this machine, most of it the flow through placement.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the four SRAM macro kinds |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Murphi models and the Python reference model |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | the flow settings and hooks |
| `scripts/` | the project's own checks (lane skew, clock report, Vt mix, scan shift, reset simulation, floorplan) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the plan, the interface, verification, the lane budget, scan, integration notes and the review table |
| `runs/` | the record of the flow runs and `signoff.csv` |
| `tests/` | model tests, the TX lane proof and the cases that the checks must fail on |
