Run 21: release 2.0 with the port defects fixed, from the RTL to GDS
====================================================================

Run 21 built the RTL that fixes design review rows D1 to D5 (commits after
089706e: training errors and stale answers in ``rvc_rx_link``, the RX FIFO
through a core reset alone, the register domain's reset under a stopped
``clk_cfg``, and hits from the eviction buffer that no longer hold back other
answers), with the narrowed pending rows and ``scripts/port_slack.tcl``.

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` ran in a clean clone of
commit 4cd6380 with an empty build folder, on 24 December from 01:19 to
05:46 (267 minutes, of which about 40 beside a CI run at 3 threads and 70
beside a trial of the routed ECO's route at 6 threads). The locked files
stood beside the clone, so lock was judged. It exited with status 2::

    SIGNOFF FAIL rvc (not signed off): 24 passed; failed: slack, clocks,
    electrical, goals; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

``record`` is not applicable because the run wrote ``runs/signoff.csv``,
which is committed from it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Notes
   * - Synthesis to placement
     - 01:45
     - 71,164 cells synthesized (68,106 in run 19); 15,583 scan flops in 8 chains of 1,947 or 1,948; 16 spare groups, 976 cells, 129.5 um2
   * - Clock tree and shift hold step
     - 02:01
     - flow session at both corners: setup -8.6 ps, hold +10.9 ps; 923 and 721 hold cells in the two repairs
   * - Global routing
     - 02:13
     - 0 overflow, 777,750 um; setup +18.6 ps and hold +11.0 ps after repair
   * - Detailed routing
     - 03:15
     - 61 min 51 s, 0 violations
   * - Routed ECO
     - 04:21
     - four sessions: 44 hold cells at FF in func (22 endpoints under 0 ps, -19.9 ps), 1 setup endpoint at SS; the route left 4 violations and was **rejected**, so the router's database stood
   * - Vt-swap step, final report, GDS
     - 04:36
     -
   * - Sign-off and the project's own scripts
     - 05:46
     -

What failed
-----------

* **Hold in func at the LLC probe inputs.** The routed ECO's route ended its
  24 iterations with one end-of-line spacing on M4 between nets
  ``_037185_`` and ``_038355_`` (four markers at 94.64, 143.52 um), present
  from an early iteration on. ``flow/eco_route.tcl`` rejects any route that
  is not clean, so the ECO's hold cells were lost and sign-off read
  ``probe_addr[30]`` into ``u_probe.look_addr[30]`` at -15.5 ps at FF (10
  endpoints), -9.9 ps at TT and -1.5 ps at SS. Commit 1dc3985 gives the ECO
  route up to two more rounds that take the wires off the nets that the
  violations name and route them again from their kept guides. It was
  started on a copy of this build at 6 threads and stopped in its first
  round, before its result, so it has not been seen to work.
* **Clock-pin slew at TT**, 85.5 ps against 60 ps on 28 pins, worst
  ``u_rx.u_ret.ret_data[41]``: the new line registers and slots of
  ``rvc_ret`` sit behind clock gates that drive 256 flops each, and the
  clock tree stage hangs gates higher (``flow/post_cts.tcl``) without
  buffering their branches for slew.
* **Data slew at SS**, 4 pins up to 332 ps against Liberty's 320 ps
  (``_093186_/A2``).
* **Goals**: power 57.6 mW against release 1.1's 56.8 mW, and cell area
  13,379 um2 against 13,021 um2. The fix of row D5 adds about 1,100 flops
  (the hold queue of three beats and the two line registers), 15,627
  registers against 14,505 in run 19.
* **Per-lane TX skew at SS** (``scripts/tx_skew.tcl``): 36.0 ps, 6 of 68
  lanes over 35 ps; FF passes at 21.9 ps. On this run's tree with placement
  parasitics the script read 33.0 ps at SS, so routing adds about 3 ps; the
  clock lane still hangs at the far end of its leaf (runs/run19.rst).
* The TX lane window stays pending (``tb/pending``): -29.4 ps late and
  -9.0 ps early at SS.

What passed
-----------

Register setup in func at SS +2.0 ps (``u_evict.hold_valid[0]`` into the
eviction buffer's write data); shift +950 ps; hold in shift +4.0 ps at FF.
Bench 15 of 15, coverage 99.4% of lines and 98.0% of branches, mutants 27
of 30 and 17 of 20, gate-level simulation 24 of 24, equivalence, the RTL
check, crossings, structure, LVS, DRC, routing, IR (2.79%), macros and
grid. The project's scripts: ``scripts/port_slack.tcl`` passed in both
modes at SS, TT and FF (every output outside the TX lanes, setup at least
+72.1 ps and hold at least +34.5 ps in func), the clock report (``clk_core``
320.4 ps insertion and 48.7 ps skew at SS, ``clk_cfg`` 267.0 ps), the Vt mix
(SLVT 9.2%), the scan shift through 8 chains and the reset simulation in
four release orders. After the run, ``make port-slack-case`` on the same
database failed as it must, with ``ret_valid`` at -799.4 ps under
``tests/cases/port_slack_late.sdc``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20 (release 2.0, commit 8c3df07)
     - Run 21 (fixes D1 to D5)
   * - Cells synthesized; placed
     - 68,106; 81,072
     - 71,164; 84,280
   * - Registers
     - 14,505
     - 15,627
   * - Cell area
     - 12,734 um2
     - 13,379 um2
   * - Power at TT, workload
     - 56.0 mW
     - 57.6 mW
   * - Register setup, func at SS
     - +2.9 ps
     - +2.0 ps
   * - Hold, func at FF
     - +2.9 ps
     - -15.5 ps (ECO rejected)
   * - TX lane skew at SS and FF
     - 36.7 and 23.1 ps
     - 36.0 and 21.9 ps
   * - Static IR drop
     - 2.60% and 2.88%
     - 2.79%

Not run or not checked: ``make views`` and the hold buffer tables of
runs/hold_buffers.rst were not run on this build, and no sign-off ran on a
database with the ECO's hold cells.
