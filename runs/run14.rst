Run 14: release 1.0, one ``make signoff`` from a clean checkout
================================================================

Run 14 was ``make signoff NUM_CORES=12`` in a fresh clone of commit
7e18a26, with an empty build folder (a link to a new folder under
``/var/cache``), from 05:41 to 10:45 on 22 December (5 hours 4 minutes), in
one invocation that exited 0. It ran synthesis, placement, the clock tree,
routing, the timing ECO on the router's database, the Vt-swap step, the
final stage and GDS, ``signoff run signoff/rvc.toml`` and the project's own
scripts.

The logs of synthesis to the ECO's repair sessions equal run 12's line for
line but for run times. The detailed router's violation counts after each
iteration were again 29,275, 4,979, 3,783, 158, 8, 3, 3, 0, and the ECO's
routing went 10,179, 899, 352, 62, 30, 30, 11, 6, 3, 3, then 1, and 0 in
its 18th iteration (accepted).

Stages, from the times of the flow's logs
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
   * - Synthesis
     - 05:47
     - 5 min 51 s
   * - Floorplan, macros, taps, grid
     - 05:49
     - 1 min 57 s
   * - Placement, scan stitching, resizing, detailed placement
     - 06:02
     - 12 min 48 s
   * - Clock tree, repair, shift hold session
     - 06:22
     - 20 min 26 s
   * - Global routing, 0 overflow
     - 06:41
     - 19 min 12 s
   * - Detailed routing, 0 violations
     - 07:57
     - 1 h 15 min 50 s
   * - Timing ECO: extraction and four repair sessions
     - 08:05
     - 8 min
   * - Timing ECO: routing, 0 violations, accepted
     - about 09:37
     - about 1 h 31 min
   * - Vt-swap step, filler, final stage and GDS
     - 10:06
     - about 29 min
   * - Sign-off, with the project's own scripts beside it
     - 10:45
     - 39 min

Sign-off
--------

It printed ``SIGNOFF OPEN rvc (not signed off): 27 passed; open: slack;
not applicable: lock, frozen, antenna, rebuilt, levels, faults``. The slack
check failed only on the items of the pending row, the TX lane window, with
run 12's figures:

.. code-block:: text

   OPEN  slack        41 of 45 items passed, 480 s
           fail output_setup/func/SS: -0.027986 ns (at least 0), u_tx.gen_group[1].gen_data[14].u_lane.u_rise/QN to tx1_data[14]; 68 of 385 endpoints miss, by 1.587 ns in all
           fail output_hold/func/SS: -0.007862 ns (at least 0), u_tx.gen_group[0].gen_data[7].u_lane.u_fall/QN to tx0_data[7]; 58 of 385 endpoints miss, by 0.2192 ns in all
           fail output_setup/func/TT: -0.018483 ns (at least 0), u_tx.gen_group[1].gen_data[14].u_lane.u_rise/QN to tx1_data[14]; 68 of 385 endpoints miss, by 0.9888 ns in all
           fail output_setup/func/FF: -0.013429 ns (at least 0), u_tx.gen_group[1].gen_data[16].u_lane.u_rise/QN to tx1_data[16]; 68 of 385 endpoints miss, by 0.6623 ns in all

Every other check passed, ``record`` (21 of 21) among them. The own
scripts all printed PASS: ``vt_mix`` (SLVT 8.1%), ``reset_xsim``,
``clock_report`` at SS and FF, ``tx_skew`` at SS and FF, and
``scan_shift_sim`` (8 chains in 830 s).

What was not done
-----------------

* The register slacks, lane table, clock figures and main figures of this
  run were not read one by one into this record for lack of session time;
  the printed verdicts and slack failures above equal run 12's, whose
  figures runs/run12.rst gives, on a database built by the same logs.
* ``make views`` and ``make image`` were not run on run 14's database.
* ``signoff run --release`` was not run: the block is not signed off.
