# Paignton-RVC

Paignton-RVC is the remote victim cache controller of one LLC slice. It takes
the clean lines that the slice evicts, installs them in the slice's 2 MB,
16-way share of a stacked SRAM die, and answers every LLC miss of the slice
with a hit and the line, or a miss. It talks to the stacked die over a
forwarded-clock link of two lane groups each way, one 128-bit CRC-protected
flit per core cycle in each direction. The block is one flat level, `rvc`, in
ASAP7 at 1.0 GHz at the SS corner (0.63 V, 100 C), with eight SRAM macros.

![Routed rvc](runs/run7_routed.png)

The picture is the final database of run 7 without its ECO (variant `run7d`,
RTL commit c238cd9, die 155.683 x 231.525 um), drawn by `flow/image.py`
(`make image VARIANT=run7d`) without the power grid: the macros by name,
the standard cells coloured by their top-level unit (synthesized cells take the unit of their neighbours, and buffers that
repair and the tree builder added are grey), the `clk_core` nets that carry
at least 600 registers in black, and the pin groups on each edge.

## Status

The block is **not signed off**, and release 1.0 has not been made. The
outline is fixed (doc/plan.rst): die 155.683 x 231.525 um, 36,044.5 um2. The
RTL of commit c238cd9 is the present one (review cases S5 and S6 and the
`XNOR2x2` TX lane since the freeze at cc8e955, doc/design_review.rst).

Run 7 (runs/run7.rst) is the latest full run: run 6's synthesis and
placement, a new clock tree stage and routing, with the flow of commit
3114308. Its router database was taken through the final stage and the whole
of `signoff run signoff/rvc.toml` without the ECO (variant `run7d`), and the
table below gives those figures. What it showed:

- TX lanes: each group now hangs on two leaves from one driver, and the
  project's per-lane report passes at both corners, 31.0 ps at SS and
  20.1 ps at FF against 35 ps (run 6: 41.2 and 35.3, 20 and 2 lanes over).
  Sign-off's lane window, 32 ps wide with the locked 30 ps setup uncertainty
  on `tx_fclk*`, still misses: by 21.8 ps at SS, 14.8 at TT and 11.4 at FF
  (run 6: 36.2, 32.6, 30.3), and the earliest lanes now miss its hold side by
  4.0 ps at SS.
- Register setup misses by 15.9 ps at SS on 11 endpoints, and functional
  hold by 64.7 ps at FF on 129 scan inputs. Both come from run 7's hold
  repair, one corner a session and with the scan inputs left out of
  functional repair. Sign-off checks scan-input hold in `func` as well, and
  the split by corner saved no buffers. Commit cbb1aec puts functional hold
  repair back in the tree stage's two-corner session; it has been run
  through the tree stage only (variant `run8`, runs/run7.rst).
- Shift hold misses by 17.0 ps at FF at the RX read pointer synchronizers,
  whose data inputs the shift session left out; commit cbb1aec repairs them.
  Run 6's shift misses from gated RX registers are gone: the shift session
  now leaves `scan_en` free, since OpenSTA passes no clock edge through a
  clock gate whose `SE` is held.
- Electrical: 70 TX ports are driven by their lane gates with no buffer,
  which sign-off's port-buffer rule fails (the lane design since run 6), and
  one pin is 1.4 ps over the 0.32 ns slew limit at SS.
- Static IR drop passes with the straps over the centre macros: 2.65% on VDD
  and 2.76% on VSS (run 6: 2.64% and 2.84%; run 5, without them: 3.53% and
  3.36%). Clock-pin slew at TT passes too: on one TX leaf, run 6 had 30 pins
  over 60 ps at the group's flops.

The routed ECO now runs to its end inside the route stage. On run 6's router
database (variant `run6e`) it took functional hold from -0.06 ps to met at
every corner and shift hold from -14.0 to -9.7 ps at FF, but its router left
42 violations in one dense patch, four of them shorts, so `routing`, `lvs`
and `drc` fail there (runs/eco_attempts.rst). The ECO now routes only when a
repair session changes a cell.

Release 1.0 needs one `make signoff` from a clean checkout of the flow as it
now stands: about 3 hours 15 minutes to detailed routing and 1 hour of
sign-off, plus about 2 hours when the ECO changes cells. Every known miss
stands in `signoff/pending` with its figure. A mirror update can still take
two probe cycles, against the specification's one (doc/design_review.rst,
S5), and training has no time-out of its own (S3).

## Targets and results

Figures are of run 7 without its ECO (flow variant `run7d`: run 7's router
database, filler cells and the final stage, RTL commit c238cd9, flow commit
3114308), from `signoff run signoff/rvc.toml -D variant=run7d` unless
another tool is named, and from the repository at the commit that adds
runs/run7.rst. That run printed `SIGNOFF FAIL rvc (not signed off): 24
passed; failed: rtl, clocks, record; open: slack, electrical`. `rtl` and
`clocks` failed only on pending rows that nothing failed under, which are now
removed; `record` fails because runs/signoff.csv still holds run 5's
figures, which a run with `--record` rewrites. Power, IR drop and any path
through an SRAM rest on the kit's typical-only SRAM views, so they are
estimates.

| Target | Limit | Result | Tool |
|---|---|---|---|
| Setup at SS, `func`, registers | no negative slack | -15.9 ps on 11 endpoints | `signoff`, slack |
| Hold, `func` and `shift` | no negative slack | -64.7 ps (`func`, FF, 129 scan inputs), -17.0 ps (`shift`, FF, 9 endpoints) | `signoff`, slack |
| TX lane window at the pins | the locked uncertainty's 32 ps window | -21.8 ps late and -4.0 ps early at SS, -11.4 ps late at FF | `signoff`, slack |
| TX lane skew, each lane | 35 ps at SS and FF | 31.0 ps at SS, 20.1 ps at FF, no lane over | `scripts/tx_skew.tcl` |
| `clk_core` insertion and skew | 350 ps and 80 ps | 317.4 and 42.2 ps at SS, 222.8 and 50.3 ps at FF | `scripts/clock_report.tcl` |
| `clk_cfg` insertion from the pin | 420 ps | 261.7 ps at SS, 154.2 ps at FF | same |
| Clock-pin slew at TT | 60 ps | passes | `signoff`, clocks |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at each port | one pin 0.3214 ns at SS (limit 0.32); 70 TX ports driven by their lane gates | `signoff`, electrical |
| Static IR drop | 3% on each rail | 2.65% VDD, 2.76% VSS | `signoff`, ir |
| Global-route overflow, router violations | none | 0 and 0 | flow |
| Cells | about 50,000 (an estimate); the size check allows 1.5 times the limits' 100,000 | 61,722, buffers and ties aside (87,821 placed cells, 66,791 synthesized) | `signoff`, size |
| Routed utilization | | 64.7% (22,282 um2 of cells and macros, 93,908 instances) | flow |
| SLVT share of cells | at most 32% | 8.1% | `scripts/vt_mix.py` |
| Scan shift through every chain | passes | 8 chains of 1,771 or 1,772 flops, 0 bits wrong | `scripts/scan_shift_sim.py` on the final netlist |
| No control output unknown after reset | passes | passes on the RTL (CI of commit 3f36c64, same RTL) | `scripts/reset_xsim.sh` |
| TX lane exceptions | proved | proved (CI of commit 3f36c64, same RTL) | `make tx-edge-proof` |
| `install_cycles_per_line` | at most 5.0 | 5 | `signoff`, bench |
| `probe_lost_slots` | 0 | 0 | same |
| `probe_flit_latency`, `cancel_flit_latency` | at most 6 cycles | 4 and 5 | same |
| Coverage, lines and branches | 90% | 99.3% and 97.8% | `signoff`, coverage |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30 and 14 of 20 | `signoff`, mutants |
| Gate-level simulation, synthesized and final netlists | passes | 24 of 24 | `signoff`, gatesim |
| Final netlist against the RTL | proved | every item: 382 of 382 outputs, 14,271 of 14,294 registers proved, 23 compare points on 20,000 random cycles; the check failed only on its stale pending row, since removed | `signoff`, rtl |
| Equivalence, routing, DRC, LVS, macros, grid, power | pass | pass: 0 router and 0 deck violations, 0 shorts and opens, 56.0 mW at TT on the workload run (29.0 mW in the macros) | `signoff` |

## Running

You need the installed tools of this machine: OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13,
SymbiYosys, rumur, python3 with pytest, and the `signoff` command, which is
the project's sign-off tool. Nothing else is downloaded.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff` on the RTL (lock, design, bench, coverage, mutants), the reset simulation, the TX lane proof, the flow through placement, the supply check, `signoff --early` on the placed database and the floorplan check |
| `make place` | synthesis, floorplan, grid, placement and scan stitching in `build/flow` |
| `make route` | clock tree, shift hold repair, global and detailed routing, then the timing ECO on the router's database |
| `make final` | filler, final report and GDS |
| `make views` | after `make signoff`, the hand-off views in `build/views`: GDS, abstract LEF, Liberty at SS and FF, netlist, one SPEF for both corners and both SDC files |
| `make signoff` | the flow to GDS, then `signoff run signoff/rvc.toml` and the project's own checks |
| `make model` | the Murphi models (outside CI, about 6 minutes) |

`build/` holds every result and is never committed. To detailed routing, a
flow run takes about 3 hours 15 minutes at 6 to 10 threads, 1 hour 40 minutes
of it in detailed routing (runs 6 and 7). The routed ECO adds about 2 hours
when it changes any cell, since the router's first three iterations visit
every part of the design (runs/eco_attempts.rst).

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
