Run 13: run 11 continued with the Vt-swap step
==============================================

Run 13 takes run 11's build folder (runs/run11.rst), whose stages from
synthesis to detailed routing ran in ``make signoff NUM_CORES=12`` from a
clean clone of commit 535093e (run 10) and whose routed ECO ran at commit
4acb713. Its clone was brought to commit a3e6a7e with ``git merge
--ff-only``, which adds the Vt-swap step after the routed ECO
(``flow/eco_vt.tcl``, runs/eco_attempts.rst) and changes no file that an
earlier stage reads. ``make signoff NUM_CORES=4`` then ran the Vt-swap
step, the final stage and GDS, ``signoff run signoff/rvc.toml`` and the
project's own scripts, from 00:36 to 02:08 on 22 December, beside run 12.

The Vt-swap step
----------------

Extraction and six sessions took 10 minutes. The first ``func`` session at
FF moved three buffers from LVT to RVT (hold -1.52 to +2.05 ps, the
flow's extraction), and the first ``func`` session at SS moved the
``u_evict.head_matched`` flop and eight AO21x1 cells into
``u_tx.inst_buffer`` from LVT to SLVT (setup -1.96 to +2.31 ps). The other
four sessions found nothing under their 2 ps margin. runs/eco_attempts.rst
lists every swap.

Sign-off
--------

``signoff run signoff/rvc.toml`` printed
``SIGNOFF OPEN rvc (not signed off): 27 passed; open: slack; not
applicable: lock, frozen, antenna, rebuilt, levels, faults``. The slack
check failed only on the items of the pending row, the TX lane window, as
in runs 9 to 11:

.. code-block:: text

   OPEN  slack        41 of 45 items passed, 998 s
           fail output_setup/func/SS: -0.027986 ns (at least 0), u_tx.gen_group[1].gen_data[14].u_lane.u_rise/QN to tx1_data[14]; 68 of 385 endpoints miss, by 1.587 ns in all
           fail output_hold/func/SS: -0.007862 ns (at least 0), u_tx.gen_group[0].gen_data[7].u_lane.u_fall/QN to tx0_data[7]; 58 of 385 endpoints miss, by 0.2192 ns in all
           fail output_setup/func/TT: -0.018483 ns (at least 0), u_tx.gen_group[1].gen_data[14].u_lane.u_rise/QN to tx1_data[14]; 68 of 385 endpoints miss, by 0.9888 ns in all
           fail output_setup/func/FF: -0.013429 ns (at least 0), u_tx.gen_group[1].gen_data[16].u_lane.u_rise/QN to tx1_data[16]; 68 of 385 endpoints miss, by 0.6623 ns in all

The register items that failed in run 11 now pass:

.. code-block:: text

   setup/func/SS   0.002307 ns, u_link.link_up$_SDFF_PN0_/QN to u_tx.inst_buffer[225]$_DFFE_PP_/D
   hold/func/FF    0.001707 ns, probe_addr[25] to u_probe.look_addr[25]$_DFF_P_/D
   hold/shift/FF   0.003134 ns, u_rx.u_group0.memory[1][63]$_DFFE_PP_/QN to u_rx.u_link.pkt_data[222]$_DFFE_PP_/SI

``record`` passed 21 of 21 items, with the figures that runs/signoff.csv
got from run 11. Every other check passed: placement, size, structure,
grid, design, crossings, LVS, equivalence, electrical, parasitics, corners,
bench, coverage, power, macros, routing, IR, constrained, clocks,
exceptions, sdc, gate-level simulation, DRC, mutants, rtl and goals.

The project's own scripts all passed: ``scripts/tx_skew.tcl`` (worst lane
34.9 ps at SS and 20.6 ps at FF), ``scripts/clock_report.tcl`` at SS and
FF, ``scripts/vt_mix.py`` (SLVT 8.1% of cells),
``scripts/scan_shift_sim.py`` (8 chains, 733 s) and
``scripts/reset_xsim.sh``.

Sign-off's other figures equal run 11's: 61,722 logic cells, 13,021 um2
of cells and 9,245 um2 of macros (65.1%), 668,603 um of wire, 56.3 mW at
TT on the workload run, IR drop 2.80% on VSS.

What was not done
-----------------

* This is not a run from synthesis: its stages to detailed routing are
  run 10's and its routed ECO is run 11's. Run 12 (runs/run12.rst) runs the
  same flow from a clean clone.
* Sign-off ran at 4 threads beside run 12, so its times are longer than
  run 11's. ``make views`` was not run on this database.
