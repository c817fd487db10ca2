Run 11: release 1.0, run 10 continued from its router database
==============================================================

Run 11 takes run 10's build folder, whose every stage from synthesis to
detailed routing ran in ``make signoff NUM_CORES=12`` from a clean clone of
commit 535093e (runs/run10.rst), and lets ``make signoff NUM_CORES=12`` go
on from the router's database ``5_2_route_drt.odb``. The clone was brought
to the newer commits with ``git merge --ff-only``. None of them changes a
file that synthesis, placement, the clock tree or routing reads, so make
kept those stages, and only the timing ECO and what follows it ran again.
The commits change the testbench (``busy_bank``, ``full_rate_bank``), the
tests, the documents, CI and, for the second ECO, ``flow/eco.tcl``.

The timing ECO
--------------

The first try (commit 51ee9c0) ran the ECO stage of run 10 unchanged and
let its routing session end. It rejected the ECO with 15 router violations
after 24 iterations, and was stopped in the final stage. The second try
(commit 4acb713) gives each new cell two free sites on either side and
reroutes the small nets beside it, and its routing session ended clean.
runs/eco_attempts.rst gives both in full.

.. list-table::
   :header-rows: 1

   * - Try
     - Repair sessions
     - Routing session, 12 threads
     - Result
   * - 1 (51ee9c0)
     - 96 cells, as in run 10
     - 1,062 nets, 24 iterations in 1 h 34 min: 9,763 ... 8, 4, then 15 from the 17th
     - rejected, router's database kept
   * - 2 (4acb713)
     - 96 cells, and the wires of 427 nets beside the 95 new cells taken off
     - 1,489 nets, 18 iterations in 1 h 34 min: 10,179, 899, 352, 62, 30, 30, 11, 6, 3, 3, 1 ... 1, 0
     - accepted

The second try's extraction and four repair sessions took 10 minutes, its
routing session 1 hour 34 minutes, filler cells, the final stage and GDS
12 minutes, and sign-off with the project's own scripts beside it 39
minutes.

The second try's repair sessions saw what run 10's did: hold -7.79 ps at FF
in ``func`` on 32 endpoints, -6.88 ps at FF in ``shift`` on 18, 7 slew nets
at SS in ``shift`` and setup -2.70 ps at SS in ``func`` on 2. After the last
session the flow's own timing gave setup +0.38 ps and hold +3.29 ps in
``func`` at SS.

Sign-off
--------

``signoff run signoff/rvc.toml`` inside ``make signoff`` printed, for the
checks that did not pass (each slack item ended with the pending row's
text, left out here):

.. code-block:: text

   OPEN  slack        39 of 45 items passed, 425 s
           fail setup/func/SS: -0.001961 ns (at least 0), u_probe.look_addr[39]$_DFF_P_/QN to u_evict.head_matched$_SDFF_PN0_/D; 2 of 29749 endpoints miss, by 0.002057 ns in all
           fail output_setup/func/SS: -0.027986 ns (at least 0), u_tx.gen_group[1].gen_data[14].u_lane.u_rise/QN to tx1_data[14]; 68 of 385 endpoints miss, by 1.587 ns in all
           fail output_hold/func/SS: -0.007862 ns (at least 0), u_tx.gen_group[0].gen_data[7].u_lane.u_fall/QN to tx0_data[7]; 58 of 385 endpoints miss, by 0.2192 ns in all
           fail output_setup/func/TT: -0.018483 ns (at least 0), u_tx.gen_group[1].gen_data[14].u_lane.u_rise/QN to tx1_data[14]; 68 of 385 endpoints miss, by 0.9888 ns in all
           fail output_setup/func/FF: -0.013429 ns (at least 0), u_tx.gen_group[1].gen_data[16].u_lane.u_rise/QN to tx1_data[16]; 68 of 385 endpoints miss, by 0.6623 ns in all
           fail hold/func/FF: -0.001864 ns (at least 0), probe_addr[8] to u_probe.look_addr[8]$_DFF_P_/D; 1 of 29571 endpoints miss, by 0.001864 ns in all
   FAIL  record       18 of 20 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): wire_length_um
           fail excepted_endpoints: 970, recorded as 962 (within 0.02)
   SIGNOFF FAIL rvc (not signed off): 26 passed; failed: record; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed: placement, size, structure, grid, design, bench,
coverage, crossings, macros, parasitics, electrical, corners, LVS,
equivalence, gate-level simulation, routing, power, IR, DRC, mutants,
exceptions, constrained, clocks, sdc, rtl and goals. ``lock`` had nothing to
compare in a clone outside the project's own folder, and ``frozen``,
``rebuilt``, ``antenna``, ``levels`` and ``faults`` had nothing to judge.

Against run 10, the ECO took the hold misses in ``shift`` (18 endpoints at
FF, 1 at TT) and in ``func`` at TT to met, ``func`` hold at FF from 35
endpoints and -8.1 ps to 1 endpoint and -1.9 ps, and the slew pin to
within its limit, so ``electrical`` passes. Setup at SS on the two
``u_evict.head_matched`` endpoints went from -2.7 to -2.0 ps. These three
register misses are not covered by the pending row, which covers the TX
lane window only, and they are misses of this run. The TX lane window is
as in run 10.

``record`` failed on the two figures that run 10 had shown.
``signoff run signoff/rvc.toml --record --only routing,exceptions`` on the
same database then wrote them to runs/signoff.csv. The whole sign-off has
not been run again with the new record.

Own scripts
-----------

They ran beside sign-off, in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/tx_skew.tcl``
     - PASS at SS: worst lane 34.9 ps (``tx0_data[7]``, falling edge, early side), 0 of 68 over 35 ps. PASS at FF: 20.6 ps
   * - ``scripts/clock_report.tcl``
     - PASS: ``clk_core`` 322.2 ps and skew 54.1 ps at SS, 221.5 and 47.0 ps at FF. ``clk_cfg`` 256.7 ps at SS and 151.7 ps at FF
   * - ``scripts/vt_mix.py``
     - PASS, SLVT 8.1% of cells
   * - ``scripts/scan_shift_sim.py``
     - PASS, 8 chains of 1,771 or 1,772 flops, 674 s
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
   tx_skew: corner WC, worst lane 34.9 ps and best 26.5 ps against a budget of 35.0 ps, 0 of 68 lanes over

   tx_skew: worst lanes at BC, in ps (first four of eight)
   tx0_data[7]         12.6      16.0      10.7      20.6      20.6      14.4      43.2
   tx0_data[8]         13.2      15.7      11.4      20.1      20.1      14.9      42.7
   tx0_data[6]         14.4      14.6      11.7      19.9      19.9      15.1      42.5
   tx0_data[9]         14.1      14.9      12.6      19.1      19.1      15.9      41.7
   tx_skew: corner BC, worst lane 20.6 ps and best 14.1 ps against a budget of 35.0 ps, 0 of 68 lanes over

.. list-table:: Run 11's main figures, from sign-off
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
     - 2.64% on VDD, 2.80% on VSS (19.6 mV)
   * - Coverage, lines and branches
     - 99.3% and 97.8%
   * - Mutants caught, all and control
     - 27 of 30 and 16 of 20 (25 of 30 by design.json's runs alone)

What was not done
-----------------

* The whole flow did not run from synthesis in this run. Its stages up to
  detailed routing are run 10's, from a clean clone of 535093e, and no
  commit since changes their inputs.
* The setup miss at SS (2.0 ps on 2 endpoints) and the hold miss at FF
  (1.9 ps on 1) were not repaired. Another ECO round on the accepted
  database would take about two hours with its routing.
* The full sign-off was not run again after ``--record``.
* ``signoff run --release`` was not run, because the block is not signed
  off.
