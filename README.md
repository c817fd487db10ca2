# Paignton-RVC

Paignton-RVC is the remote victim cache controller of one LLC slice. It takes
the clean lines that the slice evicts, installs them in the slice's 2 MB,
16-way share of a stacked SRAM die, and answers every LLC miss of the slice
with a hit and the line, or a miss. It talks to the stacked die over a
forwarded-clock link of two lane groups each way, one 128-bit CRC-protected
flit per core cycle in each direction. The block is one flat level, `rvc`, in
ASAP7 at 1.0 GHz at the SS corner (0.63 V, 100 C), with eight SRAM macros.

![Routed rvc](runs/run25_routed.png)

The picture is the final database of run 25 (die 155.683 x 231.525 um),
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
A hit from the return buffer waits for both return slots, so that its second
beat is read before its return-buffer line can go to another probe; the run
`ret_stall_hit` fails on commit 248a8ac, where that hit could leave with
half of another line, and passes at the head. Release 2.0 as first laid out
stays at commit 089706e (run 20, figures in the table below).

The head is **not signed off**. Its figures come from run 25
(`runs/run25.rst`): `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record` in a
clean clone of commit 00eef3e with an empty build folder, started again at
the routed ECO from commit fb5cdbc, which changes no flow file but
`flow/eco_route.tcl` since 00eef3e (271 minutes in all). Sign-off read the
tree of fb5cdbc, whose testbench holds `ret_stall_hit`. It printed `SIGNOFF FAIL rvc (not signed off): 24
passed; failed: slack, electrical; open: goals`. The electrical failure and
part of the slack failure are pending rows of the spare tie nets and of
hold in `shift`, which pass now and are removed from `tb/pending`. With the
head's `tb/pending`, `signoff run --only electrical,slack` on the same
database read both levels open (`SIGNOFF PARTIAL`). `runs/signoff.csv` is from run 25, and
`make views` wrote the hand-off views from its database. Run 24
(commit 0371d98), the layout before it, holds the return-buffer defect.

These items fail or are open:

- **The routed ECO of run 25 was rejected.** Its route left 4 router
  violations after three rounds, 3 of them at the same places in every
  round, so the router's database stands without the ECO's cells. Hence
  **register setup at SS** misses by 2.6 ps on one endpoint, **hold in
  `func`** by 2.4 ps at SS, 7.3 ps at TT and 11.2 ps at FF (11 input
  endpoints at FF, worst `probe_addr[29]`), and **one pin's slew** at SS
  reads 321.5 ps against Liberty's 320 ps. All are listed in `tb/pending`.
  A scripted ECO on this database has not been run.
- **Cell area** above release 1.1's (13,862 um2 against 13,021 um2), the
  cost of the line registers and queues of rows D5, D9 and D13 (about
  1,400 more flops, all scan flops). Listed in `tb/pending`.
- **TX lane window**, pending in `tb/pending` on sign-off's output setup
  items of `func` at SS, TT and FF and its output hold item at SS. Every
  other output port passes `scripts/port_slack.tcl` in both modes at every
  corner.
- **Eviction bursts into a buffer with free lines** (E2, R2.0-5) and a
  **mirror update in a busy bank** (S5, R2.0-6) stay strict expected
  failures of the pytest suite.
- A hit from the eviction buffer still waits for the buffer's port under an
  unbroken eviction stream with frequent takes, with no cycle bound on its
  own latency (doc/interface.rst). The allowance of one refused probe
  cycle per such hit holds over a stretch that starts and ends with about
  as many hits waiting; over a stretch in which the queue drains, each
  extra hit costs a second cycle.
- The training hold makes the link come up a little over 2,048 cycles
  after a core reset at the earliest, and its rule rests on the stacked
  die answering a train flit within 1,024 cycles (doc/interface.rst).
- The routed ECO's load-slew step splits a net again in each later
  session, because every session reads the route stage's parasitics
  (`runs/run24.rst`).

Sign-off's comparison of the final netlist with the RTL passes since the
Gray pointers of `rvc_rx_group` keep no flop that equals another
(`runs/run23_rtl_check.rst`). In run 25, hold in `shift` passes (+0.04 ps at
FF), every spare group's tie nets meet the slew limit, the per-lane TX skew
passes at SS (33.9 ps, no lane over 35 ps) and the clock-pin slew at TT
reads 43.5 ps.

Releases 1.0 and 1.1 stay as run 18 built and judged them at commit
6bd736e: `SIGNOFF OPEN` for both, on the TX lane window, and for 1.1 also on
a `tool:` row of equiv (`runs/run18.rst`). To build them, check out that
commit and run `make signoff` there; its lock check compares the files of
that commit with the locked files of its time, and has not been run
against today's. No ECO script or patch of an earlier release is used by the
head.

## Targets and results

The head's figures come from run 25 (commit 00eef3e, ECO stage from fb5cdbc), release 2.0's as first
laid out from run 20 (commit 8c3df07, `runs/run19.rst`) and release 1.1's
from run 18 at commit 6fb4768 (`runs/run18.rst`), from `signoff run` unless
another tool is named. Power, IR drop and any path through an SRAM rest on
the kit's typical-only SRAM views, so they are estimates.

| Target | Limit | Run 25, head (fixes D1 to D13, mended return rule) | Release 2.0, run 20 | Release 1.1, run 18 | Tool |
|---|---|---|---|---|---|
| Setup, `func` and `shift`, registers and ports | no negative slack | **missed at SS in `func`**: -2.6 ps on one register endpoint (routed ECO rejected, pending); `shift` met | met on every register path: +2.9 ps at SS in `func`; `shift` +955 ps at SS | +2.5 ps; `shift` +964 ps | `signoff`, slack |
| Hold, `func` and `shift` | no negative slack | **missed in `func`** (routed ECO rejected, pending): -2.4 ps at SS, -7.3 ps at TT, -11.2 ps at FF (11 endpoints); `shift` +0.04 ps at FF | met: +2.9 ps in `func` and +3.1 ps in `shift` at FF | +4.0 and +3.1 ps | `signoff`, slack |
| TX lane window at the pins | the locked uncertainty's 32 ps window | -28.9 ps late and -6.7 ps early at SS, -13.8 ps late at FF (pending) | -30.0 ps late and -9.7 ps early at SS, -13.8 ps late at FF (pending) | -28.0 and -7.9 ps at SS, -13.4 ps at FF (pending) | `signoff`, slack |
| TX lane skew, each lane | 35 ps at SS and FF | 33.9 ps at SS, no lane over; 19.5 ps at FF | **36.7 ps at SS, 7 of 68 lanes over** (missed); 23.1 ps at FF | 34.9 and 20.6 ps | `scripts/tx_skew.tcl` |
| `clk_core` insertion and skew | 350 ps and 80 ps | 319.8 and 46.6 ps at SS, 217.8 and 46.7 ps at FF | 330.4 and 58.6 ps at SS, 224.8 and 53.0 ps at FF | 322.2 and 54.1 ps at SS | `scripts/clock_report.tcl` |
| `clk_cfg` insertion from the pin | 420 ps | 262.3 ps at SS, 155.1 ps at FF | 264.7 ps at SS, 155.2 ps at FF | 256.7 ps at SS | same |
| Clock-pin slew, port register arrivals | 60 ps at TT, 50 ps from the mean | passes: 43.5 ps at TT; port registers within 26.4 ps of the mean at SS | passes: 57.3 ps, 37.3 ps at SS | passes (44.0 ps, 27.4 ps) | `signoff`, clocks |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at each port | **missed on one pin at SS: 321.5 ps** (routed ECO rejected, pending); spare tie nets pass | passes | passes | `signoff`, electrical |
| Static IR drop | 3% on each rail | 2.63% VDD, 2.74% VSS | 2.60% VDD, 2.88% VSS | 2.64% and 2.83% | `signoff`, ir |
| Global-route overflow, router violations | none | 0 and 0; the routed ECO's route left 4 and was rejected | 0 and 0, after the routed ECO as well | 0 and 0 | flow, `signoff` routing |
| Cells | about 50,000 (an estimate); the size check allows 1.5 times the limits' 100,000 | 68,246, buffers and ties aside (74,058 synthesized) | 62,847, buffers and ties aside (81,072 placed, 68,106 synthesized) | 61,721 (90,074, 66,901) | `signoff`, size |
| Cell area (own goal: at most release 1.1's) | 13,021 um2 | **13,862 um2** (missed, pending) | 12,734 um2, 64.3% utilization with the macros | 13,021 um2 | `signoff`, placement and goals |
| Power at TT on the workload (own goal) | 56.8 mW | 56.4 mW | 56.0 mW (29.3 mW in the macros) | 56.8 mW | `signoff`, power and goals |
| Hold cells | | not counted in run 25 (the tables need a build's pre-hold variants); 7,377 in runs 19 and 20 | not counted | 18,457 | `scripts/hold_buffers.sh` |
| Spare cells | about 1% of the cell area | 1,190 in 17 groups, 144.3 um2 | 1,098 in 18 groups, 145.7 um2 | none | `flow/spares.tcl` report |
| SLVT share of cells | at most 32% | 9.4% | 8.6% | 8.1% | `scripts/vt_mix.py` |
| Scan shift through every chain | passes | 8 chains of 1,998 flops, passes | 8 chains of 1,805 or 1,806 flops, passes | passes | `scripts/scan_shift_sim.py` on the final netlist |
| No control output unknown after reset | passes | passes, four release orders | passes | passes | `scripts/reset_xsim.sh` |
| `install_cycles_per_line`, `probe_lost_slots` | at most 5.0; 0 | 5; 0 | 5; 0 | 5; 0 | `signoff`, bench |
| `probe_flit_latency`, `cancel_flit_latency` | at most 6 cycles | 4 and 5 | 4 and 5 | 4 and 5 | same |
| Installs in 600 cycles, `full_rate_bank`, seven trials | 120 | 120 in all seven | 120 in all seven | 120 in all seven | `signoff`, bench and goals |
| Installs and takes in 600 cycles, `full_rate_take`, eight offsets (E4) | 120 | 126 to 137 | 126 to 137 | 96 to 105 installs (expected failure) | same |
| Lines uncounted after link drops, `link_drop_count` (E3) | 0 | 0 of 2,012 | 0 of 2,012 | 10 of 2,011 (expected failure) | same |
| Refused probe cycles, `bank_stride`, full rate and link rate | at most release 1.0's 9 and 6 | 4 and 2 | 2 and 3 | 18 and 11 | same |
| Installs in 300 cycles, `burst_install`, one line every 2, 3, 4 cycles (E2) | 60 | 48, 55, 60 (expected failure at 2 and 3) | 48, 55, 60 (expected failure at 2 and 3) | 48, 54, 57 | `tests/test_bench_misses.py` |
| Refused probe cycles per mirror update, `busy_bank_one_slot` (S5) | at most 1 | 2 (expected failure) | 2 (30 for 15 updates; expected failure) | same | same |
| Coverage, lines and branches | 90% | 99.4% and 98.1% | 99.4% and 97.9% (99.1% and 97.0% by design.json's runs) | 99.3% and 97.8% | `signoff`, coverage |
| Mutants caught, all runs | 26 of 30, 14 of 20 | 27 of 30 and 17 of 20 | 27 of 30 and 17 of 20 | 27 of 30 and 17 of 20 | `signoff`, mutants |
| Gate-level simulation, synthesized and final netlists | passes | 24 of 24 | 24 of 24 | 24 of 24 | `signoff`, gatesim |
| Final netlist against the RTL and the synthesized netlist | proved | rtl 7 of 7 items; equiv 6 of 6 | 7 of 7 and 6 of 6 items | 7 of 7; 14 registers undecided (`tool:`) | `signoff`, rtl and equiv |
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

`build/` holds every result and is never committed. Run 25's `make signoff`
took 271 minutes at 12 threads on the present machine, in two starts, the
second from the routed ECO on (runs/run25.rst); run 24's took 305 from a
clean checkout. `make ci` in a clean clone of commit 9c9ce15 with an empty
HOME passed 11 of 11 steps in 14 minutes 11 s at 3 threads beside run 25,
and of commit 7d75212 (the last change to code, tests and `tb/pending`;
later commits change documents) in 13 minutes 44 s at 3 threads.
The other CI times are in the run records.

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
