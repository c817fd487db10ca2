Run 15: release 1.0 again, one ``make signoff`` from a clean checkout
=====================================================================

Run 15 was ``make signoff NUM_CORES=12`` in a fresh clone of commit
7e18a26, the commit of release 1.0, with an empty build folder (a link to a
new folder under ``/var/cache``), on 22 December from 14:38 to 16:51 (2
hours 13 minutes), in one invocation that exited 0. Run 14's build folder
was gone, so its figures could not be read one by one; run 15 repeats it on
this machine, whose runs took less than half of run 14's time. After it,
``make views NUM_CORES=2`` and ``make image`` ran in the same clone.

The detailed router's violation counts after each iteration were again
29,275, 4,979, 3,783, 158, 8, 3, 3, 0, and the ECO's routing went 10,179,
899, 352, 62, 30, 30, 11, 6, 3, 3, then 1 for six iterations, and 0 in its
17th (accepted). The Vt-swap step made the 12 swaps of runs 12 and 13
(``5_4_vt_swaps.txt``): 3 buffers LVT to RVT for hold at FF, the
``u_evict.head_matched`` flop and 8 AO21x1 LVT to SLVT for setup at SS.
Every figure of sign-off below equals run 12's.

Stages, from the times of the flow's logs
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
   * - Synthesis
     - 14:41:32
     - 2 min 55 s
   * - Floorplan, macros, taps, grid
     - 14:42:36
     - 1 min 4 s
   * - Placement, scan stitching, resizing, detailed placement
     - 14:48:23
     - 5 min 47 s
   * - Clock tree, repair, shift hold session
     - 14:58:09
     - 9 min 46 s
   * - Global routing, 0 overflow
     - 15:06:18
     - 8 min 9 s
   * - Detailed routing, 0 violations
     - 15:37:55
     - 31 min 37 s
   * - Timing ECO: extraction and four repair sessions
     - 15:43:34
     - 5 min 39 s
   * - Timing ECO: routing, 0 violations, accepted
     - 16:20:20
     - 36 min 46 s
   * - Filler cells, Vt-swap step
     - 16:26:24
     - 6 min 4 s
   * - Final stage and GDS
     - 16:32:51
     - 6 min 27 s
   * - Sign-off, with the project's own scripts beside it
     - 16:51:13
     - 18 min 22 s

Sign-off
--------

It printed ``SIGNOFF OPEN rvc (not signed off): 27 passed; open: slack;
not applicable: lock, frozen, antenna, rebuilt, levels, faults``. ``lock``
had nothing to compare in a clone outside the project's own folder. The
slack check failed only on the items of the pending row, the TX lane
window:

.. code-block:: text

   OPEN  slack        41 of 45 items passed, 201 s
           fail output_setup/func/SS: -0.027986 ns (at least 0), u_tx.gen_group[1].gen_data[14].u_lane.u_rise/QN to tx1_data[14]; 68 of 385 endpoints miss, by 1.587 ns in all
           fail output_hold/func/SS: -0.007862 ns (at least 0), u_tx.gen_group[0].gen_data[7].u_lane.u_fall/QN to tx0_data[7]; 58 of 385 endpoints miss, by 0.2192 ns in all
           fail output_setup/func/TT: -0.018483 ns (at least 0), u_tx.gen_group[1].gen_data[14].u_lane.u_rise/QN to tx1_data[14]; 68 of 385 endpoints miss, by 0.9888 ns in all
           fail output_setup/func/FF: -0.013429 ns (at least 0), u_tx.gen_group[1].gen_data[16].u_lane.u_rise/QN to tx1_data[16]; 68 of 385 endpoints miss, by 0.6623 ns in all

The worst register items, all passing, from ``report.json``:

.. code-block:: text

   setup/func/SS    0.002307 ns, u_link.link_up$_SDFF_PN0_/QN to u_tx.inst_buffer[225]$_DFFE_PP_/D
   hold/func/FF     0.001707 ns, probe_addr[25] to u_probe.look_addr[25]$_DFF_P_/D
   hold/shift/FF    0.003134 ns, u_rx.u_group0.memory[1][63]$_DFFE_PP_/QN to u_rx.u_link.pkt_data[222]$_DFFE_PP_/SI
   setup/shift/SS   1.5656 ns, rx1_data[27] to u_rx.u_group1.fall_capture[27]$_DFF_N_/D

The mean clock arrivals at the port registers, from the ``clocks`` check:

.. code-block:: text

   clk_core  func   SS 286.7 ps, TT 225.4, FF 192.8; port skew 27.4 ps at SS (at most 50)
   clk_cfg   func   SS 247.8 ps, TT 181.4, FF 145.4; port skew 3.9 ps at SS (at most 100)
   rx_fclk0  func   SS 136.0 ps, FF 83.3
   rx_fclk1  func   SS 138.6 ps, FF 85.1
   clk_core  shift  SS 285.8 ps, FF 192.0; port skew 92.6 ps at SS (at most 500)

Every other check passed: placement, size, grid, structure, design, bench,
crossings, coverage, macros, parasitics, electrical, corners, equivalence,
gate-level simulation, LVS, power, IR, routing, DRC, mutants, exceptions,
constrained, clocks, sdc, rtl, goals and record (21 of 21).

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
     - PASS: ``clk_core`` 322.2 ps and skew 54.1 ps at SS, 221.5 and 47.0 ps at FF. ``clk_cfg`` 256.7 ps (skew 7.7) at SS and 151.7 ps (8.1) at FF. ``rx_fclk0`` and ``rx_fclk1`` 150.6 and 156.8 ps (skew 14.9 and 18.5) at SS, 90.8 and 95.7 ps (8.6 and 12.4) at FF
   * - ``scripts/vt_mix.py``
     - PASS, SLVT 8.1% of cells
   * - ``scripts/scan_shift_sim.py``
     - PASS, 8 chains of 1,772 (chain 0) or 1,771 flops, 422 s
   * - ``scripts/reset_xsim.sh``
     - PASS, 1,180 samples of 17 control outputs, 0 unknown

The per-lane report, from ``build/reports/tx_skew_WC.log`` and
``tx_skew_BC.log``, in ps; the whole tables are
``build/reports/tx_skew_WC.csv`` and ``tx_skew_BC.csv``:

.. code-block:: text

   group  clock    rise_late rise_early fall_late fall_early   over
   0      tx_fclk0      32.7      28.2      25.5      34.9   0/34
   1      tx_fclk1      33.0      27.6      25.4      33.8   0/34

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

   group  clock    rise_late rise_early fall_late fall_early   over
   0      tx_fclk0      17.5      16.0      15.7      20.6   0/34
   1      tx_fclk1      18.4      14.9      16.6      18.9   0/34

   tx_skew: worst 8 lanes at BC, in ps
   lane           rise_late rise_early fall_late fall_early     worst    margin   no_crpr
   tx0_data[7]         12.6      16.0      10.7      20.6      20.6      14.4      43.2
   tx0_data[8]         13.2      15.7      11.4      20.1      20.1      14.9      42.7
   tx0_data[6]         14.4      14.6      11.7      19.9      19.9      15.1      42.5
   tx0_data[9]         14.1      14.9      12.6      19.1      19.1      15.9      41.7
   tx1_data[8]         13.6      14.9      12.2      18.9      18.9      16.1      41.8
   tx0_data[10]        15.0      14.1      13.1      18.7      18.7      16.3      41.3
   tx0_data[5]         15.0      14.1      13.2      18.6      18.6      16.4      41.2
   tx1_data[7]         14.6      14.1      12.6      18.6      18.6      16.4      41.4

``worst`` takes off the clock tree's common path (the credit that the
script prints for each group), and ``no_crpr`` does not.

.. list-table:: Run 15's main figures, from sign-off
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, buffers and ties aside; placed; synthesized; registers
     - 61,722; 90,067; 66,861; 14,233
   * - Cell and macro area, utilization
     - 13,021 and 9,245 um2, 65.1%
   * - Wire, vias
     - 668,603 um, 952,408
   * - Power at TT, workload run (7,219.5 ns)
     - 56.3 mW (29.0 in the macros, 8.0 in the clock network, 1.3 leakage)
   * - Static IR drop
     - 2.64% on VDD (18.5 mV, at the probe table SRAM), 2.80% on VSS (19.6 mV, at ``tx1_leaf_buffer_w``)
   * - Coverage, lines and branches
     - 99.3% and 97.8% (99.3% and 97.6% by design.json's runs alone)
   * - Mutants caught, all and control
     - 27 of 30 and 16 of 20 (25 of 30 and 14 of 20 by design.json's runs alone)
   * - Gate-level simulation
     - 24 of 24: the 12 runs of design.json on the synthesized and the final netlist, each from three random starts and from all ones
   * - Router and deck violations
     - 0 and 0

Views and picture
-----------------

``make views NUM_CORES=2``, started when the final stage had written its
database, beside sign-off, wrote every hand-off view to ``build/views`` in
about 11 minutes (its four sessions ended at 16:41 to 16:44) and exited 0:
GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF for SS and FF and
both SDC files. ``make image`` then drew ``build/flow/routed.png``, which
is byte for byte runs/run12_routed.png (compared with ``cmp``), so no new
picture is committed.

What was not done
-----------------

* ``signoff run --release`` was not run, because the block is not signed
  off. By design.json's own bench, at this commit, mutants catch 25 of 30,
  under the release bar of 26; a later commit moves ``bank_stride`` into
  design.json (doc/verification.rst).
* The Liberty views and the abstract were not read back at a higher level.
