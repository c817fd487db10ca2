# Paignton-RVC

Paignton-RVC is the remote victim cache controller of one LLC slice. It takes
the clean lines that the slice evicts, installs them in the slice's 2 MB,
16-way share of a stacked SRAM die, and answers every LLC miss of the slice
with a hit and the line, or a miss. It talks to the stacked die over a
forwarded-clock link of two lane groups each way, one 128-bit CRC-protected
flit per core cycle in each direction. The block is one flat level, `rvc`, in
ASAP7 at 1.0 GHz at the SS corner (0.63 V, 100 C), with eight SRAM macros.

![Routed rvc](runs/run12_routed.png)

The picture is the final database of run 12 (die 155.683 x 231.525 um), drawn
by `make image` without the power grid. The macros are named, the standard
cells are coloured by their top-level unit (cells that repair and the tree
builder added are grey), the `clk_core` nets that carry at least 600
registers are black, and the pin groups are marked on each edge.

## Status

Release 1.0 is the design and flow of commit 7e18a26. Runs 14 and 15 built it
from a clean checkout, as did run 16 from commit 5f4567d with the same design
and flow, and its hand-off views are written. It is **not signed off**: `make
signoff` ends in `SIGNOFF OPEN rvc (not signed off): 27 passed; open:
slack`, and `signoff run --release` has not run. Every other check of
sign-off and every one of the project's own scripts passed in run 15. The
outline is fixed at die 155.683 x 231.525 um, 36,044.5 um2 (Paignton-RVC
plan). The run history, machine and CI times and the commits after the
release are in the run record Release 1.0 history.

These items are open:

- **TX lane window**, the one row of `signoff/pending`. Sign-off's window at
  the TX pins is missed in runs 9 to 16, in run 15 late by 28.0 ps at SS,
  18.5 ps at TT and 13.4 ps at FF, and early by 7.9 ps at SS. The locked 30
  ps setup uncertainty of `tx_fclk*` leaves a 32 ps window, and the lanes
  span about 66 ps at SS. Five attempts at the cause are recorded in the run
  record TX lane window on run 5's clock-tree database (attempts 4 and 5 on
  runs 7 and 9). Every lane meets the specification's own 35 ps budget.
- **Installs at full rate into a busy bank**, review row S7.
  `+test=full_rate_bank` gives 86 installs in 600 cycles against the
  specification's 120 when a probe reads the row of an update at its install
  start (the pytest suite on commits 345708c and 7b86f82). The item stays
  open on release 1.0 until its ECO is signed off. The ECO is in work:
  `eco/s7_first_beat_read.patch`, which `make eco-rtl` applies to a copy of
  the RTL, gives 120 in every trial (the pytest suite on commit 7b86f82), and
  it has no flow run or sign-off configuration yet. The pytest suite runs
  `full_rate_bank` as a strict expected failure on the frozen RTL and
  requires it to pass on the patched RTL.
- **Mirror update in a busy bank**, review row S5. When a probe stream keeps
  to the bank of an update and off its row, the update takes two probe
  cycles, one for its row read and one for its write, against the
  specification's one, because the mirror macros have no write mask.
  `+test=busy_bank_one_slot` gives 30 refused probe cycles for 15 updates
  (the pytest suite on commit 7b86f82). It is a strict expected failure of
  the pytest suite, on the frozen RTL and on the ECO's, which leaves the
  mirror as it is.

## Targets and results

Figures from run 15 come from `signoff run signoff/rvc.toml` inside its `make
signoff` unless another tool is named. Power, IR drop and any path through an
SRAM rest on the kit's typical-only SRAM views, so they are estimates.

| Target | Limit | Result | Run, commit | Tool |
|---|---|---|---|---|
| Setup, `func` and `shift`, registers and ports | no negative slack | met on every register path: +2.3 ps at SS in `func`; `shift` +964 ps at SS | run 15, 7e18a26 | `signoff`, slack |
| Hold, `func` and `shift` | no negative slack | met: +1.7 ps in `func` and +3.1 ps in `shift` at FF | run 15, 7e18a26 | `signoff`, slack |
| TX lane window at the pins | the locked uncertainty's 32 ps window | -28.0 ps late and -7.9 ps early at SS, -13.4 ps late at FF (pending) | run 15, 7e18a26 | `signoff`, slack |
| TX lane skew, each lane | 35 ps at SS and FF | 34.9 ps at SS, 20.6 ps at FF, no lane over | run 15, 7e18a26 | `scripts/tx_skew.tcl` |
| `clk_core` insertion and skew | 350 ps and 80 ps | 322.2 and 54.1 ps at SS, 221.5 and 47.0 ps at FF | run 15, 7e18a26 | `scripts/clock_report.tcl` |
| `clk_cfg` insertion from the pin | 420 ps | 256.7 ps at SS, 151.7 ps at FF | run 15, 7e18a26 | same |
| Clock-pin slew, port register arrivals | 60 ps at TT, 30 ps from the mean | passes | run 15, 7e18a26 | `signoff`, clocks |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at each port | passes | run 15, 7e18a26 | `signoff`, electrical |
| Static IR drop | 3% on each rail | 2.64% VDD, 2.80% VSS | run 15, 7e18a26 | `signoff`, ir |
| Global-route overflow, router violations | none | 0 and 0, after the ECO as well | run 15, 7e18a26 | flow, `signoff` routing |
| Cells | about 50,000 (an estimate); the size check allows 1.5 times the limits' 100,000 | 61,722, buffers and ties aside (90,067 placed cells, 66,861 synthesized) | run 15, 7e18a26 | `signoff`, size |
| Routed utilization | | 65.1% (13,021 um2 of cells and 9,245 um2 of macros) | run 15, 7e18a26 | `signoff`, placement |
| SLVT share of cells | at most 32% | 8.1% | run 15, 7e18a26 | `scripts/vt_mix.py` |
| Scan shift through every chain | passes | 8 chains of 1,771 or 1,772 flops, passes | run 15, 7e18a26 | `scripts/scan_shift_sim.py` on the final netlist |
| No control output unknown after reset | passes | passes, 1,180 samples of 17 outputs | run 15, 7e18a26 | `scripts/reset_xsim.sh` |
| TX lane exceptions | proved | proved | the RTL of commit 723d0f0, which release 1.0 carries | `make tx-edge-proof` |
| `install_cycles_per_line` | at most 5.0 | 5 | run 15, 7e18a26 | `signoff`, bench |
| `probe_lost_slots` | 0 | 0 | run 15, 7e18a26 | same |
| `probe_flit_latency`, `cancel_flit_latency` | at most 6 cycles | 4 and 5 | run 15, 7e18a26 | same |
| Installs in 600 cycles, `full_rate_bank` (S7) | 120 | 86 on the frozen RTL (expected failure); 120 in every trial on the patched RTL | pytest, 7b86f82 | `tests/test_bench_misses.py` |
| Refused probe cycles per mirror update, `busy_bank_one_slot` (S5) | at most 1 | 2 (30 for 15 updates; expected failure) | pytest, 7b86f82 | same |
| Coverage, lines and branches | 90% | 99.3% and 97.8% | run 15, 7e18a26 | `signoff`, coverage |
| Mutants caught, all runs | 26 of 30, 14 of 20 | 27 of 30 and 16 of 20 | run 15, 7e18a26 | `signoff`, mutants |
| | | 27 of 30 and 17 of 20 | function checks, 9309ebc | same |
| Mutants caught, design.json's runs alone, which a release counts | 26 of 30, 14 of 20 | 25 of 30 and 14 of 20 | run 15, 7e18a26 | same |
| | | 26 of 30 and 14 of 20 | run 16, 5f4567d (from 6d94d9d on) | same |
| Gate-level simulation, synthesized and final netlists | passes | 24 of 24: design.json's 12 runs on each netlist, from three random starts and from all ones | run 15, 7e18a26 | `signoff`, gatesim |
| Final netlist against the RTL | proved | 7 of 7 items | run 15, 7e18a26 | `signoff`, rtl |
| Equivalence, routing, DRC, LVS, macros, grid, power | pass | pass: 0 router and 0 deck violations, 56.3 mW at TT on the workload run (29.0 mW in the macros) | run 15, 7e18a26 | `signoff` |

## Running

You need the installed tools of this machine: OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13,
SymbiYosys, rumur, GNU make and patch, python3 with pytest, and the `signoff`
command, which is the project's sign-off tool. Nothing else is downloaded.

| Command | What it does |
|---|---|
| `make ci` | the test command: the pytest suite in `tests` (model tests, `full_rate_bank` and `busy_bank_one_slot` as strict expected failures, and `full_rate_bank` on the patched RTL), `signoff` on the RTL (lock, design, bench, coverage, mutants), the same checks of `signoff/rvc_eco.toml` on the RTL that `make eco-rtl` patches for the S7 ECO, the reset simulation, the TX lane proof, the flow through global placement and a legalization without the placement stage's resizing, the supply check, `signoff --early` on that database and the floorplan check |
| `python3 -m pytest -q -rxX tests` | the pytest suite alone (68 s on commit 7b86f82) |
| `make bench` | `signoff` on the bench alone (lock, design, bench) |
| `make place` | synthesis, floorplan, grid, placement and scan stitching in `build/flow` |
| `make route` | clock tree, shift hold repair, global and detailed routing, then the timing ECO on the router's database, kept only if it routes clean, and filler cells |
| `make final` | the Vt-swap step on the routed database (no routing), the final report and GDS |
| `make views` | after `make signoff`, the hand-off views in `build/views`: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF for SS and for FF and both SDC files |
| `make signoff` | the flow to GDS, then `signoff run signoff/rvc.toml` and the project's own checks |
| `make eco-rtl` | the RTL with the patches of `eco/` applied, in a copy in `build/eco/rtl` |
| `make model` | the Murphi models (outside CI, about 6 minutes) |

`build/` holds every result and is never committed. Run 15 took 2 hours 13
minutes from a clean checkout to the end of sign-off at 12 threads, and `make
ci` about 7 minutes on commit 846091d.

The ECO step, the twelfth, runs after the bench step. `make ci NUM_CORES=4`
in a clean clone of commit c62395a, held to four cores with `taskset`, took
1,094 s (18 minutes): 557 s for the bench step, then 519 s for the ECO step,
beside 587 s to the legalized placement and 171 s for `signoff --early`.
Eleven steps passed. The ECO step failed, because `eco/design.json` lists 13
bench runs and the design check allows at most 12. Its bench, coverage
(99.3% of lines, 97.8% of branches) and mutant (27 of 30, 17 of 20) checks
passed, with 120 installs in every trial of `full_rate_bank`.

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
| `signoff/` | the sign-off configurations of the release (`rvc.toml`) and of the S7 ECO (`rvc_eco.toml`), the block settings that both include, the locked limits and the pending list |
| `eco/` | the functional ECO of review row S7: its RTL patches and `design.json` for the patched copy |
| `doc/` | the plan, the interface, verification, the lane budget, scan, integration notes and the review table |
| `runs/` | the record of the flow runs and `signoff.csv` |
| `tests/` | model tests, the bench misses, the TX lane proof and the cases that the checks must fail on |
