Run 24: the fixes of rows D10 to D13, from the RTL to GDS
=========================================================

Run 24 built the RTL that fixes design review rows D10 to D13 at commit
3095f5d. ``rvc_link`` sends a train flit only when no earlier one can still
be answered and sets ``TIMEOUT`` for one left without its answer, and
``rvc_rx_link`` restarts its half count after a drop only where both groups
deliver one whole flit. ``rvc_ret`` keeps a spare for one miss beside hits
from the eviction buffer. ``rvc_rx_group`` takes the top bit of each Gray
pointer from its binary pointer, so that synthesis merges no copy of it
(runs/run23_rtl_check.rst). In the flow, the routed ECO's load-slew step
reads every net at its loads at FF as well as SS, and splits a net that a
larger driver cannot mend.

How it was built
----------------

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` ran in a clean clone of
commit 0371d98 with an empty build folder, on 24 and 25 December from 23:49
to 04:54 (305 minutes). A first start from commit c408c6e, at 23:27, was
stopped during placement, when the Gray pointer change was ready. While it
routed, the clone was moved forward twice, to commit 916c515 and then
aad8438. Those commits change only ``tb/pending`` and documents, which no
flow stage reads, so the database is that of commit 0371d98 and sign-off
read the pending list of commit aad8438. ``make ci`` of commit 0371d98 ran
beside it at 3 threads and passed 11 of 11 steps in 23 minutes 34 s.
Beside global routing, the rtl level alone ran on the global-routed
database (``signoff run --only rtl -D stage=5_1_grt``, 3 threads, 27
minutes), and beside the Vt step the electrical level alone on the routed
ECO's database (``-D stage=5_route``, 10 minutes). The first ran beside detailed
routing, which took 99 minutes against run 23's 59 and needed seven
iterations to reach 0 violations. The run exited with status 2::

    SIGNOFF FAIL rvc (not signed off): 25 passed; failed: slack, goals;
    open: electrical; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

``record`` is not applicable because the run wrote ``runs/signoff.csv``,
which is committed from it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Notes
   * - Synthesis to placement
     - 00:19
     - 74,298 cells synthesized (73,531 in run 23); 15,984 scan flops in 8 chains of 1,998; 17 spare groups, 1,037 cells, 137.6 um2; setup -40.8 ps after detailed placement, on ``probe_ready`` through the buffer tree of the core reset
   * - Clock tree and shift hold step
     - 00:46
     - four leaves split (two of ``u_probe``'s entry address gates, ``u_evict.stage_low`` and ``stage_high``), 5 new leaf buffers; flow session at both corners: setup +18.3 ps, hold +10.8 ps
   * - Global routing
     - 01:06
     - 0 overflow, 819,763 um; setup from -76.9 ps (``u_probe.slice_state[32][0]``) repaired to the 20 ps margin, 176 hold cells
   * - Detailed routing
     - 02:45
     - 99 min, 0 violations after seven iterations (4 left after the fifth and sixth)
   * - Routed ECO
     - 03:45
     - four sessions: 6 cells at FF in ``func`` (1 hold endpoint under 0 ps), 1 in ``shift`` at FF, 3 in ``shift`` at SS, 6 at SS in ``func`` (30 setup endpoints under 0 ps, worst -18.9 ps, repaired to +0.5 ps); the load-slew step found no net at FF and split one net at SS (``_045438_``, 307.8 ps at its loads), once in each SS session; its route (1,144 nets, about 40 min) ended its first round with 0 violations and was kept
   * - Vt-swap step, final report, GDS
     - 04:10
     - 10 swaps in the first round, none in the second
   * - Sign-off and the project's own scripts
     - 04:54
     -

What failed
-----------

* **slack, hold in** ``shift`` **at FF**: -1.4 ps on one endpoint,
  ``u_rx.u_group1.write_gray_low[2]`` into
  ``u_rx.u_group1.u_write_sync.sync_stage[2]``. In ``shift``, ``clk_rx1``
  comes from ``clk_core`` through its scan mux and reaches the launching
  leaf at 171.6 ps, against 211.9 ps at the capturing flop, and the path
  holds one inverter. The routed ECO's ``shift`` session at FF saw no hold
  endpoint under 0 ps, so it added no cell. ``tb/pending`` now lists it.
* **goals**: the pending row of power asked to be removed, because power
  met its goal (55.9 mW against 56.8 mW). Cell area stays open at
  13,840 um2 against 13,021 um2. ``tb/pending`` now drops the power row.
* **electrical, open**: slew over Liberty's 320 ps on the tie-low net of
  spare group ``core_21`` in both modes, 15 pins at SS (worst 322.2 ps),
  49 at TT and 91 at FF (382.2 ps), all constant inputs of unused spare
  cells. One ``TIELOx1`` drives the whole group, and ``flow/spares.tcl``
  marks the cells and the net dont-touch, so neither repair nor the routed
  ECO's load-slew step reads them. The group lies at the west edge between
  the eviction buffer and mirror bank 0, where its cells spread further
  than in other groups. The electrical level alone on the routed ECO's
  database showed them before sign-off, and the pending rows were written
  then. Run 23's ``net2300`` loads pass.
* **Per-lane TX skew at SS** (``scripts/tx_skew.tcl``): 36.1 ps, 7 of 68
  lanes over 35 ps, worst ``tx0_data[6]``; FF passes at 21.8 ps.
* The TX lane window stays pending: -27.7 ps late and -9.1 ps early at SS,
  -17.6 ps at TT and -12.2 ps at FF. The early side passes at TT and FF now.

What passed
-----------

rtl passed 7 of 7 items, with 25 of 50,016 compare points left to 20,000
random cycles, after run 23's failure (runs/run23_rtl_check.rst). Register
setup in ``func`` at SS +2.4 ps (``u_link.link_up`` into
``u_evict.g_hold[0].data_q[5]``); ``shift`` +965 ps. Hold in ``func`` at FF
+2.4 ps (``probe_addr[29]``), at TT +12.2 ps and at SS +16.6 ps. Clocks:
clock-pin slew at TT 46.2 ps (limit 60), port registers within 38.8 ps of
the mean arrival at SS. Bench 15 of 15, coverage 99.4% of lines and 98.1%
of branches, mutants 27 of 30 and 17 of 20, gate-level simulation 24 of 24,
equivalence, crossings, structure, LVS, DRC, routing, IR (2.41% VDD, 2.77%
VSS), macros, grid, placement, power (55.9 mW), sdc, constrained and
exceptions. The project's scripts: ``scripts/port_slack.tcl`` passed in
both modes at SS, TT and FF (in ``func`` setup at least +50.4 ps), the
clock report (``clk_core`` 331.1 ps insertion and 71.5 ps skew at SS,
228.0 ps and 63.4 ps at FF; ``clk_cfg`` 270.2 ps at SS), the Vt mix (SLVT
8.3%), the reset simulation in four release orders and the scan shift
through 8 chains (1,205 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 24
   * - Cells placed, without fill and taps; registers (sign-off's count)
     - 87,866; 16,006
     - 88,277; 16,028
   * - Cell area; utilization with the macros
     - 13,829 um2; 67%
     - 13,840 um2; 67.5%
   * - Power at TT, workload
     - 58.3 mW
     - 55.9 mW
   * - Register setup, ``func`` at SS
     - +2.6 ps
     - +2.4 ps
   * - Hold, ``func`` at FF; ``shift`` at FF
     - +3.3 ps; +3.3 ps
     - +2.4 ps; -1.4 ps
   * - Clock-pin slew at TT
     - 43.8 ps
     - 46.2 ps
   * - ``clk_core`` insertion and skew at SS
     - 317.0 and 46.6 ps
     - 331.1 and 71.5 ps
   * - Data slew over 320 ps
     - 17 pins at FF (``net2300``)
     - 15, 49 and 91 pins at SS, TT and FF (spare group ``core_21``)
   * - TX lane skew at SS and FF
     - 36.2 and 22.0 ps
     - 36.1 and 21.8 ps
   * - Static IR drop, VDD and VSS
     - 2.76% and 2.88%
     - 2.41% and 2.77%
   * - rtl
     - 1,856 registers not proved
     - passes

The power figure comes from the workload run, whose bring-up now waits
2,048 cycles for its train flit, so its activity differs from run 23's. The
cause of the drop was not analysed.

After the run, ``signoff run signoff/rvc.toml --only electrical,slack -j 12``
on the same database with the pending list of commit 533aea4, which lists
the hold miss and drops the power row, read both levels open::

    SIGNOFF PARTIAL rvc (not signed off): 0 passed; open: slack, electrical

``make views NUM_CORES=4`` wrote the hand-off views from this database in
7 minutes 54 s after the run. Not run: the hold buffer tables of
runs/hold_buffers.rst, which need the pre-hold variants of a build.
The load-slew step splits a net in each later session again, because
every session reads the route stage's parasitics, so ``_045438_`` got two
buffers in a row.
