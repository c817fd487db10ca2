# Paignton-RVC

Paignton-RVC is the remote victim cache controller of one LLC slice. It takes
the clean lines that the slice evicts, installs them in the slice's 2 MB,
16-way share of a stacked SRAM die, and answers every LLC miss of the slice
with a hit and the line, or a miss. It talks to the stacked die over a
forwarded-clock link of two lane groups each way, one 128-bit CRC-protected
flit per core cycle in each direction. The block is one flat level, `rvc`, in
ASAP7 at 1.0 GHz at the SS corner (0.63 V, 100 C), with eight SRAM macros.

![Routed rvc](runs/run17_routed.png)

The picture is the final database of run 17, release 1.1, which run 18
rebuilt byte for byte (die 155.683 x 231.525 um), drawn by `make image VARIANT=eco` without the power grid. The
macros are named, the standard cells are coloured by their top-level unit
(cells that repair and the tree builder added are grey), the `clk_core` nets
that carry at least 600 registers are black, and the pin groups are marked
on each edge. Release 1.0's picture, `runs/run12_routed.png`, differs only in
the few cells of the ECO.

## Status

There are two releases. Release 1.0 is the design and flow of commit
7e18a26, built from a clean checkout by runs 14, 15 and 16, with its hand-off
views written. Release 1.1 is release 1.0 with a functional ECO for review
row S7: two RTL patches in `eco/`, applied to a copy of the frozen RTL, and a
scripted stage on release 1.0's final database (flow variant `eco`), judged
by its own configuration `signoff/rvc_eco.toml` with the same limits. Run 17
first built it, at commit e0fca4b.

Run 18 was one `make signoff NUM_CORES=12` from a clean checkout of commit
6fb4768 with an empty build folder (224 minutes). It built release 1.0 byte
for byte as runs 15 and 16 (final netlist and DEF), then release 1.1 on it
byte for byte as run 17, judged both, and ran the project's own scripts on
both databases; `make views` and `make views VARIANT=eco` then wrote the
views of both. The figures below are run 18's. Neither release is **signed
off**, and `signoff run --release` has not run:

- Release 1.0: `SIGNOFF OPEN rvc (not signed off): 27 passed; open: slack`,
  with lock not applicable in the clone, which had no locked files beside
  it; lock passed when they were placed there afterwards, so 28 pass.
- Release 1.1: `SIGNOFF OPEN rvc_eco (not signed off): 27 passed; open:
  equiv, slack`, lock likewise (28 with it). Slack is open on the TX lane
  window alone, as in release 1.0, and equiv on 14 undecided registers, a
  `tool:` row. Every own script passed on both databases.

The outline is fixed at die 155.683 x 231.525 um, 36,044.5 um2 (Paignton-RVC
plan). The run history, machine and CI times are in the run records Release
1.0 history, Run 17 and Run 18.

These items are open:

- **TX lane window**, pending for both configurations. Sign-off's window at
  the TX pins is missed in runs 9 to 18, late by 28.0 ps at SS, 18.5 ps at TT
  and 13.4 ps at FF, and early by 7.9 ps at SS. The locked 30 ps setup
  uncertainty of `tx_fclk*` leaves a 32 ps window, and the lanes span about
  66 ps at SS. Five attempts at the cause are recorded in the run record TX
  lane window on run 5's clock-tree database. Every lane meets the
  specification's own 35 ps budget.
- **Installs at full rate into a busy bank**, review row S7, open on release
  1.0 and fixed by release 1.1. `+test=full_rate_bank` gives 86 installs in
  600 cycles against the specification's 120 on the frozen RTL when probes
  read the rows of updates at their install starts, and 120 in all seven of
  its trials on release 1.1's RTL and netlists (runs 17 and 18, signoff's
  bench and gate-level checks and the goals of `signoff/rvc_eco.toml`). The pytest suite
  runs it as a strict expected failure on the frozen RTL.
- **Equivalence of release 1.1's netlist with its synthesized netlist**,
  pending with a `tool:` reason. Sign-off leaves 14 registers of the CRC
  logic undecided, whose XOR trees the two syntheses built differently.
  `make VARIANT=eco eco-cone-check` stands in: the ECO keeps their cones gate
  for gate from release 1.0's final netlist, which release 1.0's equivalence
  proved, and the synthesized netlists agree on them on random patterns,
  which is not a proof. Sign-off's `rtl` check passes on release 1.1.
- **Mirror update in a busy bank**, review row S5, both releases. When a
  probe stream keeps to the bank of an update and off its row, the update
  takes two probe cycles against the specification's one, because the mirror
  macros have no write mask. `+test=busy_bank_one_slot` gives 30 refused
  probe cycles for 15 updates, a strict expected failure of the pytest suite.
- **Installs behind eviction bursts and takes**, review rows E2 and E4, both
  releases. Evictions faster than the link rate into a buffer with free lines
  (`+test=burst_install`: 48, 54 and 57 installs in 300 cycles with release
  1.1 against 60) and takes of waiting lines every seventh install
  (`+test=full_rate_take`: 96 to 105 in 600 cycles against 120) still delay
  installs, because beat writes go ahead of staging reads. Both are strict
  expected failures.
- **Uncounted abandoned installs**, review row E3, both releases. A link drop
  1 to 5 cycles after a commit leaves that line in neither `INSTALLS` nor
  `DROPPED_EVICTIONS` (`+test=link_drop_count`: 10 of 2,011 lines after 10
  drops), a strict expected failure.
- **A probe slot for nothing**, review row R3-1, release 1.1. The ECO's
  steal can refuse a probe in the cycle in which the update's write goes
  anyway: `bank_stride` refuses 18 and 11 probes against release 1.0's 9 and
  6, within one per update.

## Targets and results

Both releases' figures come from run 18 (`make signoff` from a clean
checkout of commit 6fb4768), from `signoff run` with each release's
configuration unless another tool is named; runs 15 and 17 gave the same.
"Same" means the same figure. Power, IR drop and any path through an SRAM
rest on the kit's typical-only SRAM views, so they are estimates.

| Target | Limit | Release 1.0, run 18 | Release 1.1, run 18 | Tool |
|---|---|---|---|---|
| Setup, `func` and `shift`, registers and ports | no negative slack | met on every register path: +2.3 ps at SS in `func`; `shift` +964 ps at SS | +2.5 ps at SS in `func`; `shift` +964 ps | `signoff`, slack |
| Hold, `func` and `shift` | no negative slack | met: +1.7 ps in `func` and +3.1 ps in `shift` at FF | +4.0 ps in `func`, +3.1 ps in `shift` at FF | `signoff`, slack |
| TX lane window at the pins | the locked uncertainty's 32 ps window | -28.0 ps late and -7.9 ps early at SS, -13.4 ps late at FF (pending) | same (pending) | `signoff`, slack |
| TX lane skew, each lane | 35 ps at SS and FF | 34.9 ps at SS, 20.6 ps at FF, no lane over | same | `scripts/tx_skew.tcl` |
| `clk_core` insertion and skew | 350 ps and 80 ps | 322.2 and 54.1 ps at SS, 221.5 and 47.0 ps at FF | same | `scripts/clock_report.tcl` |
| `clk_cfg` insertion from the pin | 420 ps | 256.7 ps at SS, 151.7 ps at FF | same | same |
| Clock-pin slew, port register arrivals | 60 ps at TT, 30 ps from the mean | passes | passes (44.0 ps, 27.4 ps) | `signoff`, clocks |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at each port | passes | passes | `signoff`, electrical |
| Static IR drop | 3% on each rail | 2.64% VDD, 2.80% VSS | 2.64% VDD, 2.83% VSS | `signoff`, ir |
| Global-route overflow, router violations | none | 0 and 0, after the timing ECO as well | 0 router violations after the functional and timing ECO | flow, `signoff` routing |
| Cells | about 50,000 (an estimate); the size check allows 1.5 times the limits' 100,000 | 61,722, buffers and ties aside (90,067 placed, 66,861 synthesized) | 61,721 (90,074 placed, 66,901 synthesized) | `signoff`, size |
| Routed utilization | | 65.1% (13,021 um2 of cells and 9,245 um2 of macros) | 65.1% | `signoff`, placement |
| Change against release 1.0 | pins, pin order, outline, placement and clock tree kept | | kept; 31 cells added, 24 removed (listed), 1 resized, 0 moved, 392 nets rerouted | `signoff`, frozen |
| SLVT share of cells | at most 32% | 8.1% | 8.1% | `scripts/vt_mix.py` |
| Scan shift through every chain | passes | 8 chains of 1,771 or 1,772 flops, passes | passes | `scripts/scan_shift_sim.py` on the final netlist |
| No control output unknown after reset | passes | passes, 1,180 samples of 17 outputs | passes on the patched RTL | `scripts/reset_xsim.sh` |
| TX lane exceptions | proved | proved on the RTL of commit 723d0f0, which both releases carry | same | `make tx-edge-proof` |
| `install_cycles_per_line` | at most 5.0 | 5 | 5 | `signoff`, bench |
| `probe_lost_slots` | 0 | 0 | 0 | same |
| `probe_flit_latency`, `cancel_flit_latency` | at most 6 cycles | 4 and 5 | 4 and 5 | same |
| Installs in 600 cycles, `full_rate_bank` (S7) | 120 | 86 in two of seven trials (pytest on commit 814f287, expected failure) | 120 in all seven trials | `signoff`, bench and goals (1.1); `tests/test_bench_misses.py` (1.0) |
| Refused probe cycles per mirror update, `busy_bank_one_slot` (S5) | at most 1 | 2 (30 for 15 updates; expected failure) | same | `tests/test_bench_misses.py` |
| Coverage, lines and branches | 90% | 99.3% and 97.8% | 99.3% and 97.8% | `signoff`, coverage |
| Mutants caught, all runs | 26 of 30, 14 of 20 | 27 of 30 and 17 of 20 | 27 of 30 and 17 of 20 | `signoff`, mutants |
| Mutants caught, the design file's runs alone, which a release counts | 26 of 30, 14 of 20 | 26 of 30 and 14 of 20 | 26 of 30 and 16 of 20 | same |
| Gate-level simulation, synthesized and final netlists | passes | 24 of 24: design.json's 12 runs on each netlist, from three random starts and from all ones | 24 of 24, `eco/design.json`'s 12 runs | `signoff`, gatesim |
| Final netlist against the RTL | proved | 7 of 7 items | 7 of 7 items, against the patched RTL | `signoff`, rtl |
| Final netlist against the synthesized netlist | proved | 6 of 6 items | 14 of 14,243 registers undecided (pending, `tool:`); `eco-cone-check` passes | `signoff`, equiv |
| Routing, DRC, LVS, macros, grid, power | pass | pass: 0 router and 0 deck violations, 56.3 mW at TT on the workload run (29.0 mW in the macros) | pass: 0 and 0, 56.8 mW (29.1 mW in the macros) | `signoff` |

## Running

You need the installed tools of this machine: OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13,
SymbiYosys, rumur, GNU make and patch, python3 with pytest, and the `signoff`
command, which is the project's sign-off tool. Nothing else is downloaded.

| Command | What it does |
|---|---|
| `make ci` | the test command: the pytest suite in `tests` (model tests, and the bench misses as strict expected failures on the frozen and the patched RTL, with `full_rate_bank` required to pass on the patched RTL), `signoff` on the RTL (lock, design, bench, coverage, mutants), the same checks of `signoff/rvc_eco.toml` on the patched RTL, the reset simulation, the TX lane proof, the flow through global placement and a legalization without the placement stage's resizing, the supply check, `signoff --early` on that database and the floorplan check |
| `python3 -m pytest -q -rxX tests` | the pytest suite alone |
| `make bench` | `signoff` on the bench alone (lock, design, bench) |
| `make place` | synthesis, floorplan, grid, placement and scan stitching in `build/flow` |
| `make route` | clock tree, shift hold repair, global and detailed routing, then the timing ECO on the router's database, kept only if it routes clean, and filler cells |
| `make final` | the Vt-swap step on the routed database (no routing), the final report and GDS |
| `make eco-rtl` | the RTL with the patches of `eco/` applied, in a copy in `build/eco/rtl` |
| `make eco` | release 1.1 from an existing release 1.0 build: synthesis of the patched copy, the cone analysis, the functional ECO session, then the release's routed ECO, fill, Vt-swap and final steps, in `build/flow/results/asap7/rvc/eco` |
| `make signoff` | release 1.0 to GDS, release 1.1 on it, then `signoff run` with `signoff/rvc.toml` and with `signoff/rvc_eco.toml`, and the project's own checks on both databases |
| `make views`, `make views VARIANT=eco` | after `make signoff`, the hand-off views of release 1.0 in `build/views` or of release 1.1 in `build/views_eco`: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF for SS and for FF and both SDC files |
| `make image`, `make image VARIANT=eco` | the layout picture of either database |
| `make VARIANT=eco eco-cone-check` | the stand-in for release 1.1's undecided equivalence points (signoff/pending) |
| `make model` | the Murphi models (outside CI, about 6 minutes) |

`build/` holds every result and is never committed. Run 18's `make signoff`
took 224 minutes from a clean checkout at 12 threads: 2 hours 3 minutes for
release 1.0 to GDS, 54 minutes for the ECO (about 30 of them the routing of
the changed nets), and 47 minutes for the two sign-off runs and the own
scripts. `make ci` in a clean clone of commit a9e2621,
with an empty HOME on an otherwise idle machine, passed 12 of 12 steps in 11
minutes 12 s; the other CI times are in the run record Release 1.0 history.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the four SRAM macro kinds |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Murphi models and the Python reference model |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | the flow settings and hooks, and the functional ECO stage (`eco_cones.py`, `eco_function.tcl`) |
| `scripts/` | the project's own checks (lane skew, clock report, Vt mix, scan shift, reset simulation, floorplan) |
| `signoff/` | the sign-off configurations of release 1.0 (`rvc.toml`) and of release 1.1 (`rvc_eco.toml`), the block settings that both include, the locked limits and the pending list |
| `eco/` | the functional ECO of review row S7 (release 1.1): its two RTL patches and `design.json` for the patched copy |
| `doc/` | the plan, the interface, verification, the lane budget, scan, integration notes and the review table |
| `runs/` | the record of the flow runs and `signoff.csv` |
| `tests/` | model tests, the bench misses, the TX lane proof and the cases that the checks must fail on |
