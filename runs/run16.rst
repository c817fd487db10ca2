Run 16: ``make signoff`` of commit 5f4567d from a clean checkout
================================================================

Run 16 was ``make signoff NUM_CORES=12`` in a fresh clone of commit
5f4567d, with an empty build folder, on 22 December from 16:55 to 19:05 (2
hours 10 minutes), in one invocation that exited 0. Commit 5f4567d holds
the design and flow of release 1.0 (commit 7e18a26) with the bench list of
commit 6d94d9d: ``bank_stride`` among the twelve runs of ``design.json`` in
place of ``reset_cfg``. It was run to show that a clone of the later commit
gives the README's figures. ``make views NUM_CORES=2`` then ran in the same
clone and exited 0 (its four sessions ended 18:49 to 18:52).

Sign-off printed ``SIGNOFF OPEN rvc (not signed off): 27 passed; open:
slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults``,
with the same four slack failures as run 15, all on the pending TX lane
window, and ``record`` passed 25 of 25. The own scripts all printed PASS
(``scan_shift_sim`` in 406 s).

Compared with run 15 (runs/run15.rst):

* ``6_final.v``, ``6_final.def``, ``5_4_vt_swaps.txt``, the lane tables
  ``tx_skew_WC.csv`` and ``tx_skew_BC.csv`` and the view ``rvc_SS.lib``
  are the same byte for byte, and ``6_final.spef`` is the same past its
  date line (``cmp`` and ``diff``).
* Every figure of sign-off's ``report.json`` is the same, but for the
  RTL simulation time and the figures that ``bank_stride`` adds to the
  bench check (120 and 119 installs, 9 and 6 probes refused), and every
  check has the same verdict. The bench and gate-level items run
  ``bank_stride`` where run 15 ran ``reset_cfg``, and all pass.
* The mutant check notes 86.7% of the first draw (26 of 30) by
  design.json's runs alone, against run 15's 83.3% (25 of 30); over all
  runs, 27 of 30 and 16 of 20 as in run 15.

Stages, from the times of the flow's logs: synthesis 16:57:59, floorplan
16:59:05, placement 17:05:49, clock tree and shift hold 17:16:48, global
routing 17:25:00, detailed routing 17:56:54, the ECO's repair sessions
18:01:48, its routing 18:35:53, filler cells and the Vt-swap step 18:41:26,
final stage and GDS 18:47:00, sign-off 19:05:18.

Not done: commit 9309ebc, later, changes a run of the extra bench
(``lost_tx_probe``); no flow stage reads the bench, and its function
checks ran on their own (doc/verification.rst). ``signoff run --release``
was not run, because the block is not signed off.
