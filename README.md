# Paignton-RVC

Paignton-RVC is the remote victim cache controller of one LLC slice. It takes
the clean lines that the slice evicts, installs them in the slice's 2 MB,
16-way share of a stacked SRAM die, and answers every LLC miss of the slice
with a hit and the line, or a miss. It talks to the stacked die over a
forwarded-clock link of two lane groups each way, one 128-bit CRC-protected
flit per core cycle in each direction. The block is one flat level, `rvc`, in
ASAP7 at 1.0 GHz at the SS corner (0.63 V, 100 C), with eight SRAM macros.

![Routed rvc](runs/run12_routed.png)

The picture is the final database of run 12 (die 155.683 x 231.525 um),
drawn by `flow/image.py` (`make image`) without the power grid: the macros
by name, the standard cells coloured by their top-level unit (synthesized
cells take the unit of their neighbours, and buffers that repair and the
tree builder added are grey), the `clk_core` nets that carry at least 600
registers in black, and the pin groups on each edge. `make image` on run
15's final database drew the same file, byte for byte.

## Status

Release 1.0 is the design and flow of commit 7e18a26. Runs 14 and 15 each
built it with one `make signoff NUM_CORES=12` in a clean clone of that
commit with an empty build folder, and both exited 0 with the same verdict
and slack failures (runs/run14.rst, runs/run15.rst). The figures below are
run 15's, read from its sign-off report and logs; run 15 took 2 hours 13
minutes. Sign-off printed `SIGNOFF OPEN rvc (not signed off): 27 passed;
open: slack`: the block is **not signed off**, and the one item open is on
the pending list. The outline is fixed (doc/plan.rst): die 155.683 x
231.525 um, 36,044.5 um2.

- Sign-off's TX lane window misses, as in runs 9 to 16: late by 28.0 ps at
  SS, 18.5 at TT and 13.4 at FF, and early by 7.9 ps at SS. It stays in
  `signoff/pending`, with five attempts at its cause recorded
  (runs/tx_lanes_attempts.rst): the locked 30 ps setup uncertainty of
  `tx_fclk*` leaves a 32 ps window, and the lanes span about 66 ps at SS.
- Every register path meets setup and hold in both modes at SS, TT and FF
  (worst: setup +2.3 ps at SS, hold +1.7 ps in `func` and +3.1 ps in
  `shift` at FF).
- The project's per-lane report meets the specification's 35 ps on every
  lane: 34.9 ps at SS and 20.6 ps at FF.
- Every other check of sign-off, `record` among them, and every one of the
  project's own scripts passed.

`make views` wrote the hand-off views from run 15's database
(doc/integration.rst). `signoff run --release` was not run, because the
block is not signed off.

Commits after 7e18a26 change the run records, the documents, the text of
the pending row, and the bench, which no flow stage reads:

- Commit 6d94d9d puts `bank_stride` among the twelve runs of `design.json`
  in place of `reset_cfg`, which moves to the extra bench in
  `signoff/rvc.toml`, so that the design's own bench, which a release
  counts, catches 26 of the 30 mutants (25 before). Run 16, one `make
  signoff NUM_CORES=12` of commit 5f4567d (6d94d9d and the records of run
  15) from a clean checkout, built the same database as run 15 (the same
  final netlist and DEF, byte for byte) and printed the same verdict and
  figures, with `bank_stride` in the bench and gate-level items and 26 of
  30 by design.json's runs alone (runs/run16.rst). `make views` ran after
  it as well.
- Commit 9309ebc adds a third lost probe to `lost_tx_probe`, a run of the
  extra bench, which catches one more control mutant. Sign-off's function
  checks (`--only design,bench,coverage,mutants`) ran on it, and no whole
  `make signoff` of it has run (doc/verification.rst).

## Targets and results

Figures are of run 15, from `signoff run signoff/rvc.toml` inside its `make
signoff` unless another tool is named, at commit 7e18a26. Power, IR drop
and any path through an SRAM rest on the kit's typical-only SRAM views, so
they are estimates.

| Target | Limit | Result | Tool |
|---|---|---|---|
| Setup, `func` and `shift`, registers and ports | no negative slack | met on every register path: +2.3 ps at SS in `func`; `shift` +964 ps at SS | `signoff`, slack |
| Hold, `func` and `shift` | no negative slack | met: +1.7 ps in `func` and +3.1 ps in `shift` at FF | `signoff`, slack |
| TX lane window at the pins | the locked uncertainty's 32 ps window | -28.0 ps late and -7.9 ps early at SS, -13.4 ps late at FF (pending) | `signoff`, slack |
| TX lane skew, each lane | 35 ps at SS and FF | 34.9 ps at SS, 20.6 ps at FF, no lane over | `scripts/tx_skew.tcl` |
| `clk_core` insertion and skew | 350 ps and 80 ps | 322.2 and 54.1 ps at SS, 221.5 and 47.0 ps at FF | `scripts/clock_report.tcl` |
| `clk_cfg` insertion from the pin | 420 ps | 256.7 ps at SS, 151.7 ps at FF | same |
| Clock-pin slew, port register arrivals | 60 ps at TT, 30 ps from the mean | passes | `signoff`, clocks |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at each port | passes | `signoff`, electrical |
| Static IR drop | 3% on each rail | 2.64% VDD, 2.80% VSS | `signoff`, ir |
| Global-route overflow, router violations | none | 0 and 0, after the ECO as well | flow, `signoff` routing |
| Cells | about 50,000 (an estimate); the size check allows 1.5 times the limits' 100,000 | 61,722, buffers and ties aside (90,067 placed cells, 66,861 synthesized) | `signoff`, size |
| Routed utilization | | 65.1% (13,021 um2 of cells and 9,245 um2 of macros) | `signoff`, placement |
| SLVT share of cells | at most 32% | 8.1% | `scripts/vt_mix.py` |
| Scan shift through every chain | passes | 8 chains of 1,771 or 1,772 flops, passes | `scripts/scan_shift_sim.py` on the final netlist |
| No control output unknown after reset | passes | passes, 1,180 samples of 17 outputs | `scripts/reset_xsim.sh` |
| TX lane exceptions | proved | proved on the RTL of commit 723d0f0 | `make tx-edge-proof` |
| `install_cycles_per_line` | at most 5.0 | 5 | `signoff`, bench |
| `probe_lost_slots` | 0 | 0 | same |
| `probe_flit_latency`, `cancel_flit_latency` | at most 6 cycles | 4 and 5 | same |
| Coverage, lines and branches | 90% | 99.3% and 97.8% | `signoff`, coverage |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30 and 16 of 20 (17 of 20 from commit 9309ebc on); by design.json's runs alone, which a release counts, 25 of 30 and 14 of 20, and 26 of 30 and 14 of 20 from commit 6d94d9d on | `signoff`, mutants |
| Gate-level simulation, synthesized and final netlists | passes | 24 of 24: design.json's 12 runs on each netlist, from three random starts and from all ones | `signoff`, gatesim |
| Final netlist against the RTL | proved | 7 of 7 items | `signoff`, rtl |
| Equivalence, routing, DRC, LVS, macros, grid, power | pass | pass: 0 router and 0 deck violations, 56.3 mW at TT on the workload run (29.0 mW in the macros) | `signoff` |

## Running

You need the installed tools of this machine: OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13,
SymbiYosys, rumur, python3 with pytest, and the `signoff` command, which is
the project's sign-off tool. Nothing else is downloaded.

| Command | What it does |
|---|---|
| `make ci` | the test command: the pytest suite in `tests` (model tests, and `full_rate_bank` as an expected failure), `signoff` on the RTL (lock, design, bench, coverage, mutants), the same checks of `signoff/rvc_eco.toml` on the RTL that `make eco-rtl` patches for the S7 ECO, the reset simulation, the TX lane proof, the flow through global placement and a legalization without the placement stage's resizing, the supply check, `signoff --early` on that database and the floorplan check |
| `make place` | synthesis, floorplan, grid, placement and scan stitching in `build/flow` |
| `make route` | clock tree, shift hold repair, global and detailed routing, then the timing ECO on the router's database, kept only if it routes clean, and filler cells |
| `make final` | the Vt-swap step on the routed database (no routing), the final report and GDS |
| `make views` | after `make signoff`, the hand-off views in `build/views`: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF for SS and for FF and both SDC files |
| `make signoff` | the flow to GDS, then `signoff run signoff/rvc.toml` and the project's own checks |
| `make model` | the Murphi models (outside CI, about 6 minutes) |

`build/` holds every result and is never committed. Run 15, at 12 threads
on this machine, took 2 hours 13 minutes from a clean checkout to the end
of sign-off: 3 minutes of synthesis, 1 of floorplan, 6 to placement, 10 for
the clock tree and the shift hold session, 8 of global routing and 32 of
detailed routing, then 42 minutes for the timing ECO (6 minutes of repair
sessions and 37 of its routing), 6 for filler cells and the Vt-swap step,
6 for the final stage and GDS, and 18 for sign-off with the project's own
scripts beside it. `make views NUM_CORES=2` then took about 11 minutes.
Runs 12 and 14, on an earlier machine of the same kind, took 5 hours 1 and
5 hours 4 minutes for the same stages. The ECO routes only when a repair
session changed a cell, and an ECO whose routing leaves any violation is
rejected, so that the router's database goes on (runs/eco_attempts.rst).

CI took 1,610 s (27 minutes) on commit 51ee9c0, the flow through the whole
placement stage and the pytest suite after the bench step. It now stops the
flow at global placement (`make global-place`), legalizes that in about half
a minute, and runs the pytest suite beside the bench step. `make ci` in a
clean clone of commit 1f6ecb6 on the earlier machine passed 11 of 11 steps in 840 s
(14 minutes): 702 s to the legalized placement, then 138 s for `signoff
--early`, and beside them 437 s for the bench step and 243 s for the pytest
suite. CI passed in 824 s on the landing of commit 17300ef, and in 961 s
on the landing of commit 58a4670. On the present machine, `make ci` in a
clean clone of commit 846091d passed 11 of 11 steps in about 7 minutes, the
mutant check with 27 of 30 and 17 of 20.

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
| `doc/` | the plan, the interface, verification, the lane budget, scan, integration notes and the review table |
| `runs/` | the record of the flow runs and `signoff.csv` |
| `tests/` | model tests, the TX lane proof and the cases that the checks must fail on |
