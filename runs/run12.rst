Run 12: release 1.0, from a clean checkout
==========================================

Run 12 began as ``make signoff NUM_CORES=12`` in a fresh clone of commit
17300ef, with an empty build folder (a link to a new folder under
``/var/cache``), at 00:21 on 22 December. It ran synthesis, placement, the
clock tree, routing and the timing ECO on the router's database. The
Vt-swap step of commit a3e6a7e (runs/eco_attempts.rst) was written and
tried on run 11's database (run 13) while run 12 routed. When run 12's
final stage began, that ``make`` was stopped at 04:23, the clone was
brought to commit 2e65e3c (a3e6a7e and the record of run 13) with ``git
merge --ff-only``, and ``make signoff NUM_CORES=12`` went on in the same
clone. The merge changed the Makefile,
``flow/eco_vt.tcl``, the RVT libraries that ``scripts/tx_skew.tcl`` and
``scripts/clock_report.tcl`` read, and documents; it changed no file that
synthesis, placement, the clock tree, routing or the routed ECO read, so
make kept their results and ran the Vt-swap step, the final stage and GDS,
``signoff run signoff/rvc.toml`` and the project's own scripts.

The stages to detailed routing repeat run 10's: their logs are the same
line for line but for run times and the databases' checksums, and the
detailed router's violation counts after each iteration are run 10's
(29,275, 4,979, 3,783, 158, 8, 3, 3, 0).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 4 min 50 s
     - as run 10
   * - Floorplan, macros, taps, grid
     - 1 min 56 s
     -
   * - Placement, scan stitching, resizing, detailed placement
     - 11 min 4 s
     - 8 chains of 1,771 or 1,772 flops
   * - Clock tree, functional repair at both corners, shift hold session
     - 16 min 57 s
     - setup +19.98 ps and hold +14.91 ps against the 20 and 15 ps margins, 16,114 hold buffers; shift hold +14.39 ps after 2,003 more
   * - Global routing with repair, 12 threads
     - 19 min 38 s
     - 0 overflow, 254 hold buffers
   * - Detailed routing, 12 threads
     - 1 h 24 min 56 s
     - 0 violations
   * - Timing ECO: extraction and four repair sessions
     - 10 min
     - 96 cells (45 and 34 hold buffers at FF in ``func`` and ``shift``, 11 slew cells in ``shift`` at SS, 6 cells for setup in ``func`` at SS)
   * - Timing ECO: routing, 12 threads
     - 1 h 28 min
     - 1,489 nets; 10,179, 899, 352, 62, 30, 30, 11, 6, 3, 3, then 1 for six iterations, 0 in the 17th: accepted
   * - Filler cells
     - 21 s
     -
   * - (``make`` stopped, clone merged to 2e65e3c, ``make signoff NUM_CORES=12`` again)
     -
     -
   * - Vt-swap step: extraction and six sessions
     - 9 min
     - 12 swaps: 3 buffers LVT to RVT for hold at FF, the ``u_evict.head_matched`` flop and 8 AO21x1 LVT to SLVT for setup at SS
   * - Final stage and GDS
     - 11 min
     -
   * - Sign-off, with the project's own scripts beside it
     - 40 min
     - see below

The flow's own timing at each stage is in its logs
(``build/flow/logs/asap7/rvc/base``); the sign-off figures are below. The
Vt-swap step made the same 12 swaps as in run 13, from the same database.

Sign-off
--------

``signoff run signoff/rvc.toml`` inside the second ``make signoff``
printed ``SIGNOFF OPEN rvc (not signed off): 27 passed; open: slack; not
applicable: lock, frozen, antenna, rebuilt, levels, faults`` and exited 0. The slack check failed only on the items of the
pending row, the TX lane window:

.. code-block:: text

   OPEN  slack        41 of 45 items passed, 527 s
           fail output_setup/func/SS: -0.027986 ns (at least 0), u_tx.gen_group[1].gen_data[14].u_lane.u_rise/QN to tx1_data[14]; 68 of 385 endpoints miss, by 1.587 ns in all
           fail output_hold/func/SS: -0.007862 ns (at least 0), u_tx.gen_group[0].gen_data[7].u_lane.u_fall/QN to tx0_data[7]; 58 of 385 endpoints miss, by 0.2192 ns in all
           fail output_setup/func/TT: -0.018483 ns (at least 0), u_tx.gen_group[1].gen_data[14].u_lane.u_rise/QN to tx1_data[14]; 68 of 385 endpoints miss, by 0.9888 ns in all
           fail output_setup/func/FF: -0.013429 ns (at least 0), u_tx.gen_group[1].gen_data[16].u_lane.u_rise/QN to tx1_data[16]; 68 of 385 endpoints miss, by 0.6623 ns in all

The pending row that sign-off printed beside them was the one of commit
2e65e3c, which named run 11; its text now names run 12. The worst register
items, all passing:

.. code-block:: text

   setup/func/SS   0.002307 ns, u_link.link_up$_SDFF_PN0_/QN to u_tx.inst_buffer[225]$_DFFE_PP_/D
   hold/func/FF    0.001707 ns, probe_addr[25] to u_probe.look_addr[25]$_DFF_P_/D
   hold/shift/FF   0.003134 ns, u_rx.u_group0.memory[1][63]$_DFFE_PP_/QN to u_rx.u_link.pkt_data[222]$_DFFE_PP_/SI

Every other check passed: placement, size, grid, structure, design, bench,
crossings, coverage, macros, parasitics, electrical, corners, equivalence,
gate-level simulation, LVS, power, IR, routing, DRC, mutants, exceptions,
constrained, clocks, sdc, rtl, goals and record. ``lock`` had nothing to
compare in a clone outside the project's own folder, and ``frozen``,
``rebuilt``, ``antenna``, ``levels`` and ``faults`` had nothing to judge.

Own scripts
-----------

They ran beside sign-off, in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/tx_skew.tcl``
     - PASS at SS: worst lane 34.9 ps (``tx0_data[7]``), 0 of 68 over 35 ps. PASS at FF: 20.6 ps
   * - ``scripts/clock_report.tcl``
     - PASS: ``clk_core`` 322.2 ps and skew 54.1 ps at SS, 221.5 and 47.0 ps at FF. ``clk_cfg`` 256.7 ps at SS and 151.7 ps at FF
   * - ``scripts/vt_mix.py``
     - PASS, SLVT 8.1% of cells
   * - ``scripts/scan_shift_sim.py``
     - PASS, 8 chains of 1,771 or 1,772 flops, 755 s
   * - ``scripts/reset_xsim.sh``
     - PASS, 1,180 samples of 17 control outputs, 0 unknown

The per-lane report of this run, from ``build/reports/tx_skew_WC.log`` and
``tx_skew_BC.log``, worst lanes in ps:

.. code-block:: text

   tx_skew: worst 8 lanes at WC, in ps
   lane           rise_late rise_early fall_late fall_early     worst    margin   no_crpr
   tx0_data[7]         27.4      27.8      20.5      34.9      34.9       0.1      66.6
   tx0_data[6]         29.1      26.5      21.0      34.7      34.7       0.3      66.4
   tx0_data[8]         27.0      28.2      21.0      34.6      34.6       0.4      66.4
   tx1_data[8]         27.3      27.6      21.4      33.8      33.8       1.2      65.8
   tx0_data[9]         28.5      27.0      22.4      33.4      33.4       1.6      65.2
   tx1_data[6]         29.4      25.9      22.0      33.4      33.4       1.6      65.4
   tx1_data[9]         28.9      26.3      22.0      33.4      33.4       1.6      65.4
   tx0_data[10]        29.8      26.0      22.7      33.3      33.3       1.7      65.1
   tx_skew: corner BC, worst lane 20.6 ps and best 14.1 ps against a budget of 35.0 ps, 0 of 68 lanes over

.. list-table:: Run 12's main figures, from sign-off
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, buffers and ties aside; placed; synthesized
     - 61,722; 90,067; 66,861
   * - Cell and macro area, utilization
     - 13,021 and 9,245 um2, 65.1%
   * - Wire, vias
     - 668,603 um, 952,408
   * - Power at TT, workload run
     - 56.3 mW (29.0 in the macros, 8.0 in the clock network, 1.3 leakage)
   * - Static IR drop
     - 2.64% on VDD (at the probe table SRAM), 2.80% on VSS (19.6 mV, at ``tx1_leaf_buffer_w``)
   * - Coverage, lines and branches
     - 99.3% and 97.8%
   * - Mutants caught, all and control
     - 27 of 30 and 16 of 20 (25 of 30 by design.json's runs alone)
   * - Router and deck violations
     - 0 and 0

Every figure of sign-off equals run 13's, on the same database built in
another folder, and, but for slack, run 11's.

After sign-off, ``make image`` drew runs/run12_routed.png, and ``make views
NUM_CORES=2`` wrote every hand-off view to ``build/views`` (GDS, abstract
LEF, Liberty at SS and FF, netlist, SPEF for SS and FF, both SDC files).

The run took 5 hours 1 minute, from 00:21 to 05:23, with 18 seconds
between the two invocations.

What was not done
-----------------

* The run took two ``make signoff`` invocations in one clone and one build
  folder, the second after a merge that added the Vt-swap step. A single
  ``make signoff`` of commit 2e65e3c from an empty build folder has not run.
* ``signoff run --release`` was not run, because the block is not signed
  off. By design.json's own bench, mutants catch 25 of 30, under the
  release bar of 26.
