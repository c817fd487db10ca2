# Paignton-RVC

Paignton-RVC is the remote victim cache controller of one LLC slice. It takes
the clean lines that the slice evicts, installs them in the slice's 2 MB,
16-way share of a stacked SRAM die, and answers every LLC miss of the slice
with a hit and the line, or a miss. It talks to the stacked die over a
forwarded-clock link of two lane groups each way, one 128-bit CRC-protected
flit per core cycle in each direction. The block is one flat level, `rvc`, in
ASAP7 at 1.0 GHz at the SS corner (0.63 V, 100 C), with eight SRAM macros.

![Routed rvc](runs/run24_routed.png)

The picture is the final database of run 24 (die 155.683 x 231.525 um),
drawn by `make image` without the power grid. The macros are named, the
standard cells are coloured by their top-level unit (cells that repair and
the tree builder added are grey), the spare cell groups are black with an
outline and their names, the `clk_core` nets that carry at least 600
registers are black, and the pin groups are marked on each edge.

## Status

The head of this repository builds release 2.0 with the fixes of design
review rows D1 to D13: training that ends in a link error bit when its train
flit or acknowledgment is corrupted or lost, and that is checked only in a
cycle without a word; stale answers of the earlier link that never pair
with the train acknowledgment; halves dropped by a reset that count as no
lost half, with the half count restarted only where both groups deliver one
whole flit again; a train flit that leaves only when no earlier one can
still be answered, and one without its answer that sets `TIMEOUT`; RX FIFOs
that keep their pointers through a core reset alone; a register domain that
is in reset before `clk_cfg` restarts; and hits from the eviction buffer
that hold back no other answer and cost one probe cycle each at any take
rate. Each fix has a run that fails on the commit before it (089706e for D1
to D5, 6db2316 for D6 to D9, 3095f5d for D10 to D13) and passes at the head.
Release 2.0 as first laid out stays at commit 089706e (run 20, figures in
the table below).

The head is **not signed off**. Its figures come from run 24
(`runs/run24.rst`): `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record` in a
clean clone of commit 0371d98 with an empty build folder (VERDICT_MINUTES
minutes), moved forward during routing to commit aad8438, whose later
commits change only `tb/pending` and documents. It printed `VERDICT_LINE`.
`runs/signoff.csv` is from that run.

These items fail or are open:

- **RTL against the final netlist** (`signoff`, rtl): ports, outputs,
  clocks and resets are proved, but 1,856 of 15,968 registers' next states
  and the inputs of mirror bank 3 are reported as different, two of them
  (`u_rx.u_link.flit_ctl0` and `flit_ctl1`) as differing and the rest as
  unmatched. The final netlist equals the synthesized one (equiv) and
  passes the gate-level simulation of all 24 runs, and of the 12 extra
  runs (those of rows D6 to D9 among them) from two start states, run by
  hand on sign-off's own build of it. Whether Yosys' netlist differs from
  the RTL in `rvc_rx_link` or the comparison failed to pair registers was
  not established.
- **Slew at FF**, 329.7 ps against Liberty's 320 ps on 17 loads of one
  64-pin net driven by a `BUFx12f`; the routed ECO's load-slew step reads
  loads at SS only, where these pins pass.
- **Power and cell area** above release 1.1's (58.3 mW, 13,829 um2), the
  cost of the line registers and queues of rows D5 and D9 (about 1,390
  more flops, all scan flops). Both goals stay at release 1.1's figures and
  are listed in `tb/pending` with that reason.
- **Per-lane TX skew at SS**, 36.2 ps with 3 lanes over 35 ps; the clock
  lane hangs at the far end of its leaf (`runs/run19.rst`).
- **TX lane window**, pending in `tb/pending` on sign-off's output setup
  items of `func` at SS, TT and FF and its output hold item at SS. Every
  other output port passes `scripts/port_slack.tcl` in both modes at every
  corner.
- **Eviction bursts into a buffer with free lines** (E2, R2.0-5) and a
  **mirror update in a busy bank** (S5, R2.0-6) stay strict expected
  failures of the pytest suite.
- A hit from the eviction buffer still waits for the buffer's port under an
  unbroken eviction stream with frequent takes, with no cycle bound on its
  own latency (doc/interface.rst); the answers behind it pass it.
- The routed ECO's retry rounds (commit 1dc3985) do not cure the case that
  they were written for: on run 21's ECO the second round left the same 4
  markers. Runs 22 and 23 routed their ECO clean in the first round.

Hold passes in both modes (+3.3 ps in `func` at FF), and so does the
clock-pin slew at TT (43.8 ps; run 22's 65.6 ps on one `u_evict` leaf came
from that run's detailed route and did not recur).

Releases 1.0 and 1.1 stay as run 18 built and judged them at commit
6bd736e: `SIGNOFF OPEN` for both, on the TX lane window, and for 1.1 also on
a `tool:` row of equiv (`runs/run18.rst`). To build them, check out that
commit and run `make signoff` there; its lock check compares the files of
that commit with the locked files of its time, and has not been run
against today's. No ECO script or patch of an earlier release is used by the
head.

## Targets and results

The head's figures come from run 23 (commit 964a2d0), release 2.0's as first
laid out from run 20 (commit 8c3df07, `runs/run19.rst`) and release 1.1's
from run 18 at commit 6fb4768 (`runs/run18.rst`), from `signoff run` unless
another tool is named. Power, IR drop and any path through an SRAM rest on
the kit's typical-only SRAM views, so they are estimates.

| Target | Limit | Run 23, head (fixes D1 to D9) | Release 2.0, run 20 | Release 1.1, run 18 | Tool |
|---|---|---|---|---|---|
| Setup, `func` and `shift`, registers and ports | no negative slack | +2.6 ps on registers at SS in `func`; `shift` +1,520 ps | met on every register path: +2.9 ps at SS in `func`; `shift` +955 ps at SS | +2.5 ps; `shift` +964 ps | `signoff`, slack |
| Hold, `func` and `shift` | no negative slack | met: +3.3 ps in `func` and +3.3 ps in `shift` at FF | met: +2.9 ps in `func` and +3.1 ps in `shift` at FF | +4.0 and +3.1 ps | `signoff`, slack |
| TX lane window at the pins | the locked uncertainty's 32 ps window | -27.7 ps late and -9.2 ps early at SS, -13.0 ps late at FF (pending) | -30.0 ps late and -9.7 ps early at SS, -13.8 ps late at FF (pending) | -28.0 and -7.9 ps at SS, -13.4 ps at FF (pending) | `signoff`, slack |
| TX lane skew, each lane | 35 ps at SS and FF | **36.2 ps at SS, 3 of 68 lanes over** (missed); 22.0 ps at FF | **36.7 ps at SS, 7 of 68 lanes over** (missed); 23.1 ps at FF | 34.9 and 20.6 ps | `scripts/tx_skew.tcl` |
| `clk_core` insertion and skew | 350 ps and 80 ps | 317.0 and 46.6 ps at SS, 222.1 and 48.0 ps at FF | 330.4 and 58.6 ps at SS, 224.8 and 53.0 ps at FF | 322.2 and 54.1 ps at SS | `scripts/clock_report.tcl` |
| `clk_cfg` insertion from the pin | 420 ps | 267.0 ps at SS, 157.8 ps at FF | 264.7 ps at SS, 155.2 ps at FF | 256.7 ps at SS | same |
| Clock-pin slew, port register arrivals | 60 ps at TT, 50 ps from the mean | passes: 43.8 ps at TT; port registers within 21.8 ps of the mean at SS | passes: 57.3 ps, 37.3 ps at SS | passes (44.0 ps, 27.4 ps) | `signoff`, clocks |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at each port | **missed: 329.7 ps at FF on 17 pins of one net**; 311.0 ps at SS | passes | passes | `signoff`, electrical |
| Static IR drop | 3% on each rail | 2.76% VDD, 2.88% VSS | 2.60% VDD, 2.88% VSS | 2.64% and 2.83% | `signoff`, ir |
| Global-route overflow, router violations | none | 0 and 0, after the routed ECO as well | 0 and 0, after the routed ECO as well | 0 and 0 | flow, `signoff` routing |
| Cells | about 50,000 (an estimate); the size check allows 1.5 times the limits' 100,000 | 67,782, buffers and ties aside (87,866 placed, 73,531 synthesized) | 62,847, buffers and ties aside (81,072 placed, 68,106 synthesized) | 61,721 (90,074, 66,901) | `signoff`, size |
| Cell area (own goal: at most release 1.1's) | 13,021 um2 | **13,829 um2** (missed, pending), 67% utilization with the macros | 12,734 um2, 64.3% utilization with the macros | 13,021 um2 | `signoff`, placement and goals |
| Power at TT on the workload (own goal) | 56.8 mW | **58.3 mW** (missed, pending) | 56.0 mW (29.3 mW in the macros) | 56.8 mW | `signoff`, power and goals |
| Hold cells | | not counted in run 23 (the tables need a build's pre-hold variants); 7,377 in runs 19 and 20 | not counted | 18,457 | `scripts/hold_buffers.sh` |
| Spare cells | about 1% of the cell area | 976 in 16 groups, 129.5 um2 | 1,098 in 18 groups, 145.7 um2 | none | `flow/spares.tcl` report |
| SLVT share of cells | at most 32% | 10.0% | 8.6% | 8.1% | `scripts/vt_mix.py` |
| Scan shift through every chain | passes | 8 chains of 1,995 or 1,996 flops, passes | 8 chains of 1,805 or 1,806 flops, passes | passes | `scripts/scan_shift_sim.py` on the final netlist |
| No control output unknown after reset | passes | passes, four release orders | passes | passes | `scripts/reset_xsim.sh` |
| `install_cycles_per_line`, `probe_lost_slots` | at most 5.0; 0 | 5; 0 | 5; 0 | 5; 0 | `signoff`, bench |
| `probe_flit_latency`, `cancel_flit_latency` | at most 6 cycles | 4 and 5 | 4 and 5 | 4 and 5 | same |
| Installs in 600 cycles, `full_rate_bank`, seven trials | 120 | 120 in all seven | 120 in all seven | 120 in all seven | `signoff`, bench and goals |
| Installs and takes in 600 cycles, `full_rate_take`, eight offsets (E4) | 120 | 126 to 137 | 126 to 137 | 96 to 105 installs (expected failure) | same |
| Lines uncounted after link drops, `link_drop_count` (E3) | 0 | 0 of 2,012 | 0 of 2,012 | 10 of 2,011 (expected failure) | same |
| Refused probe cycles, `bank_stride`, full rate and link rate | at most release 1.0's 9 and 6 | 2 and 3 | 2 and 3 | 18 and 11 | same |
| Installs in 300 cycles, `burst_install`, one line every 2, 3, 4 cycles (E2) | 60 | 48, 55, 60 (expected failure at 2 and 3) | 48, 55, 60 (expected failure at 2 and 3) | 48, 54, 57 | `tests/test_bench_misses.py` |
| Refused probe cycles per mirror update, `busy_bank_one_slot` (S5) | at most 1 | 2 (expected failure) | 2 (30 for 15 updates; expected failure) | same | same |
| Coverage, lines and branches | 90% | 99.4% and 98.1% | 99.4% and 97.9% (99.1% and 97.0% by design.json's runs) | 99.3% and 97.8% | `signoff`, coverage |
| Mutants caught, all runs | 26 of 30, 14 of 20 | 27 of 30 and 17 of 20 | 27 of 30 and 17 of 20 | 27 of 30 and 17 of 20 | `signoff`, mutants |
| Gate-level simulation, synthesized and final netlists | passes | 24 of 24 | 24 of 24 | 24 of 24 | `signoff`, gatesim |
| Final netlist against the RTL and the synthesized netlist | proved | **rtl fails**: 1,856 of 15,968 registers and 552 macro inputs not proved (2 named as differing); equiv 6 of 6 | 7 of 7 and 6 of 6 items | 7 of 7; 14 registers undecided (`tool:`) | `signoff`, rtl and equiv |
| Routing, DRC, LVS, macros, grid | pass | pass: 0 router and 0 deck violations | pass: 0 router and 0 deck violations | pass | `signoff` |

## Running

You need the installed tools of this machine: OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13,
SymbiYosys, rumur, GNU make and patch, python3 with pytest, and the `signoff`
command, which is the project's sign-off tool. Nothing else is downloaded.

| Command | What it does |
|---|---|
| `make ci` | the test command, 11 steps: the pytest suite in `tests` (model tests, and the bench misses `burst_install` and `busy_bank_one_slot` as strict expected failures) beside `signoff` on the RTL (lock, design, bench, coverage, mutants), the reset simulation and its failing case, the TX lane proof, the flow through global placement and a legalization without the placement stage's resizing, then the supply check, `signoff --early` on that database and the floorplan check, each with its failing case |
| `python3 -m pytest -q -rxX tests` | the pytest suite alone |
| `make bench` | `signoff` on the bench alone (lock, design, bench) |
| `make place` | synthesis, floorplan, grid, placement, scan stitching and the spare cells in `build/flow` |
| `make route` | clock tree, shift hold repair, global and detailed routing, then the timing ECO on the router's database, kept only if it routes clean, and filler cells |
| `make final` | the Vt-swap step on the routed database (no routing), the final report and GDS |
| `make signoff` | release 2.0 to GDS, `signoff run signoff/rvc.toml`, and the project's own checks on the final database (lane skew, output port slack outside the TX lanes, clock report, Vt mix, scan shift, reset simulation); `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make views` | after `make signoff`, the hand-off views in `build/views`: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF for SS and for FF and both SDC files |
| `make image` | the layout picture of the final database |
| `scripts/hold_buffers.sh` | the hold buffer tables of a build (runs/hold_buffers.rst) |
| `make model` | the Murphi models (outside CI, about 6 minutes) |

`build/` holds every result and is never committed. Run 23's `make signoff`
took 259 minutes from a clean checkout at 12 threads on the present machine,
beside a CI run at 3 threads for its first 20 minutes (runs/run23.rst); run
21's took 267 and run 19's 207. `make ci` in a clean clone of commit 964a2d0
(the commit that run 23 built; later commits change documents and
`tb/pending`) with an empty HOME passed 11 of 11 steps in 20 minutes 1 s at
3 threads beside run 23, and of commit dbb7f13 (the last change to the bench
and `tb/pending`) in 19 minutes 26 s at 8 threads; the other CI times
are in the run record Release 1.0 history.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the four SRAM macro kinds |
| `tb/` | the self-checking top-level testbench and `tb/pending`, the list of open sign-off items |
| `model/` | the Murphi models and the Python reference model |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | the flow settings and hooks: floorplan, pins, grid, scan, spare cells, clock tree finishing, hold repair, the routed ECO and the Vt-swap step |
| `scripts/` | the project's own checks (lane skew, output port slack, clock report, Vt mix, scan shift, reset simulation, supply, floorplan) and the hold buffer tables |
| `signoff/` | the sign-off configuration (`rvc.toml`), the block settings that it includes and the locked limits |
| `doc/` | the plan, the interface, verification, the lane budget, scan, integration notes and the review table |
| `runs/` | the record of the flow runs and `signoff.csv` |
| `tests/` | model tests, the bench misses, the TX lane proof and the cases that the checks must fail on |
