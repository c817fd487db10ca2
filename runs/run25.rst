Run 25: the mended return rule, from the RTL to GDS
===================================================

Run 25 built the RTL of commit 00eef3e. There ``rvc_ret`` accepts a hit
from the return buffer only with both return slots empty, as at commit
ca0b8a1, so that its second beat is read in the next cycle. Commit 85b4b41
had let such a hit in beside one full slot and read its second beat only
when the slots had room. The probe table frees the hit's return-buffer line
when the answer is accepted, so under a long ``ret_ready`` stall a later
link probe could take the line, and the die's answer overwrote it before the
second beat was read. The hit then left with bytes 32 to 63 of another
line. Run 24's layout (commit 0371d98) holds that defect. The bench run
``ret_stall_hit`` fails on commit 248a8ac and passes on the mended RTL.

The same commit gives each kind of cell in a spare group its own tie cell
(run 24's single ``TIELOx1`` per group broke the slew limit), and keeps the
data pins of the synchronizer stages in shift hold repair (run 24 missed
hold there by 1.4 ps at FF).

How it was built
----------------

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` ran in a clean clone of
commit 00eef3e with an empty build folder, on 25 and 26 December from 21:32.
The routed ECO's first route round ended with 3 router violations at 23:41,
and the second round stopped on ``VSS`` among the nets to route again::

    eco_route.tcl: round 1 left 3 router violations
    [ERROR FLW-0975] eco_route.tcl: net VSS has no guides to route it again from

Commits 08b5a03 and fb5cdbc change ``flow/eco_route.tcl`` alone: a further
round leaves the supply nets out, and the third round also routes again
every net with a guide within 0.5 um of a violation. The clone was moved to
fb5cdbc and ``make signoff`` started again at 23:45, from the routed ECO on.
The earlier stages' inputs are the same at both commits. The commits in
between also add ``ret_stall_hit`` to the testbench and the extra bench
list, which no flow stage reads, so sign-off read the tree of fb5cdbc.
Sign-off ended at 02:03 (271 minutes from the first start), with status 2::

    SIGNOFF FAIL rvc (not signed off): 24 passed; failed: slack, electrical;
    open: goals; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record

``make ci`` of commit 9c9ce15 ran beside it at 3 threads and passed 11 of 11
steps in 14 minutes 11 s. The rtl level alone ran on the global-routed
database beside detailed routing (3 threads, 13 minutes) and passed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Notes
   * - Synthesis to placement
     - 21:44
     - 74,058 cells synthesized; 8 scan chains of 1,998 flops; 17 spare groups of 70 cells, 1,190 cells and 144.3 um2; setup -14.0 ps after detailed placement
   * - Clock tree and shift hold step
     - 21:58
     - three leaves split, 5 new leaf buffers; shift hold step kept 17,688 data pins and added 798 hold cells; flow session at both corners: setup -29.3 ps, hold +10.9 ps
   * - Global routing
     - 22:09
     - 0 overflow, 807,810 um; setup repaired to -1.8 ps (``u_rx.u_ret.ret_data[156]``), 159 hold cells
   * - Detailed routing
     - 22:52
     - 37 min, 0 violations
   * - Routed ECO, first start
     - 23:41
     - four sessions: 46 cells at FF in ``func`` (38 hold endpoints under 0 ps, worst -15.4 ps), 4 in ``shift`` at FF, 3 in ``shift`` at SS, 15 at SS in ``func`` (setup from -9.9 ps to +0.02 ps); route of 1,572 nets, round 1 left 3 violations, round 2 stopped on FLW-0975
   * - Routed ECO, second start
     - 01:30
     - the same four sessions and the same 3 violations after round 1 (00:40); round 2 routed 5 nets again and left 3; round 3 routed 276 nets again and left 4; the ECO was rejected and the router's database stands
   * - Vt-swap step, final report, GDS
     - 01:40
     - 65 swaps at FF and 7 at SS in the first round, none in the second
   * - Sign-off and the project's own scripts
     - 02:03
     -

Why the routed ECO was rejected
-------------------------------

The router's markers after each round::

    Metal Spacing  net7564, clknet_0_u_evict.g_entry_addr\[24\].addr_clk  M4 (102.736, 154.584)
    Metal Spacing  u_evict.ram_wdata\[180\], VSS                           M3 (13.197, 117.736)
    Short          net5361, net2637                                        M2 (12.451, 129.942)
    Metal Spacing  two clknet_0_u_evict.g_entry_addr leaf nets             M5 (104.136, 144.709), round 3 only

The first three stay at the same places through all three rounds. None of
them is on a cell that the ECO added. ``net5361`` (from ``load_slew5363``,
placed by the flow), ``net2637`` and ``net7564`` are nets beside new cells,
whose wires ``flow/eco.tcl`` takes off so that they are routed again with
the new cells' nets. Two markers lie at the west edge beside the eviction
buffer's pins, and two among the clock nets of the eviction buffer's entry
address registers. Routing the named nets and 271 neighbours again did not
clear them. Within 1.5 um of the marker at (13.197, 117.736) the ECO's
database holds 16 hold and repair cells, 5 of them (``hold17482`` to
``hold17506``) added by the ECO's session at FF, on the eviction buffer's
write data inputs. The two markers among the clock nets lie beside
clusters of the flow's own ``load_slew`` and hold cells. Which new cell
blocks each path was not analysed.

What failed
-----------

* **slack**, since the ECO's cells are missing: register setup at SS
  -2.6 ps on one endpoint (``u_probe.look_addr[30]`` into
  ``u_evict.head_matched``); hold in ``func`` at SS -2.4 ps (1 endpoint),
  at TT -7.3 ps (3) and at FF -11.2 ps (11), worst ``probe_addr[29]`` into
  ``u_probe.look_addr[29]``. The ECO's session at FF had found those inputs
  and added their hold cells. The Vt step swapped 65 cells at FF, which took
  ``probe_addr[29]`` from -15.4 ps to -11.2 ps in its own timing.
* **electrical**: one pin over Liberty's 320 ps at SS in both modes,
  ``_075629_/A`` at 321.5 ps, a net that the ECO's load-slew step reads.
  The four pending rows of the spare tie nets and the pending row of hold
  in ``shift`` at FF asked to be removed, because they pass now.
* **goals, open**: cell area 13,862 um2 against 13,021 um2.
* The TX lane window stays pending: -28.9 ps late and -6.7 ps early at SS,
  -19.1 ps at TT and -13.8 ps at FF.

What passed
-----------

rtl passed 7 of 7 items. Hold in ``shift`` at FF +0.04 ps
(``u_rx.u_group0.memory[2][50]`` into ``u_rx.u_link.flit[7]``, a scan
input), and every spare group's tie nets are within the slew limit. Clocks:
clock-pin slew at TT 43.5 ps (limit 60), port registers within 26.4 ps of
the mean arrival at SS. Bench 15 of 15, coverage 99.4% of lines and 98.1%
of branches, mutants 27 of 30 and 17 of 20, gate-level simulation 24 of 24,
equivalence, crossings, structure, LVS, DRC, routing, IR (2.63% VDD, 2.74%
VSS), macros, grid, placement, power (56.4 mW at TT, goal 56.8 mW), sdc,
constrained and exceptions. The project's scripts all passed:
``scripts/port_slack.tcl`` in both modes at SS, TT and FF (in ``func``
setup at least +44.7 ps at SS), the per-lane TX skew (33.9 ps at SS, 0 of
68 lanes over 35 ps, and 19.5 ps at FF), the clock report (``clk_core``
319.8 ps insertion and 46.6 ps skew at SS, 217.8 ps and 46.7 ps at FF;
``clk_cfg`` 262.3 ps at SS), the Vt mix (SLVT 9.4%), the reset simulation
in four release orders and the scan shift through 8 chains (615 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 25
   * - Cells, buffers and ties aside; registers (sign-off's count)
     - 68,433; 16,028
     - 68,246; 16,028
   * - Cell area
     - 13,840 um2
     - 13,862 um2
   * - Power at TT, workload
     - 55.9 mW
     - 56.4 mW
   * - Register setup, ``func`` at SS
     - +2.4 ps
     - -2.6 ps (no routed ECO)
   * - Hold, ``func`` at FF; ``shift`` at FF
     - +2.4 ps; -1.4 ps
     - -11.2 ps (no routed ECO); +0.04 ps
   * - Data slew over 320 ps
     - 15, 49 and 91 pins at SS, TT and FF (spare group ``core_21``)
     - 1 pin at SS (321.5 ps)
   * - ``clk_core`` insertion and skew at SS
     - 331.1 and 71.5 ps
     - 319.8 and 46.6 ps
   * - TX lane skew at SS and FF
     - 36.1 and 21.8 ps (7 lanes over)
     - 33.9 and 19.5 ps (none over)
   * - Static IR drop, VDD and VSS
     - 2.41% and 2.77%
     - 2.63% and 2.74%
   * - Detailed routing
     - 99 min, seven iterations
     - 37 min

The TX skew and clock figures moved without a change to the lanes or the
tree. The cause was not analysed.

After the run, the clone was moved to commit a51a08d, and
``signoff run signoff/rvc.toml --only electrical,slack -j 8`` on the same
database with its pending list, which lists
the misses above and drops the rows that pass, read both levels open::

    SIGNOFF PARTIAL rvc (not signed off): 0 passed; open: slack, electrical

``make views NUM_CORES=4`` then wrote the hand-off views from this database
in 3 minutes 42 s, beside that check and a CI run.

Not run: a scripted ECO on this routed database for the hold and setup
misses, and the hold buffer tables of runs/hold_buffers.rst, which need the
pre-hold variants of a build.
