Run 22: release 2.0 with the port defects fixed, clock tree to GDS again
======================================================================

Run 22 built the head again from the clock tree stage on, with two changes
of commit 495ee0a: the clock tree stage splits clock leaves whose sinks lie
more than 50 um from their buffer (``flow/post_cts.tcl``), and the routed
ECO sizes up the drivers of long nets whose loads pass 95% of Liberty's
slew limit at SS (``flow/eco.tcl``). Both answer misses of run 21
(runs/run21.rst).

How it was built
----------------

The build folder of a clean clone of 495ee0a took run 21's results of
synthesis, floorplan and placement (commit 4cd6380). The inputs of those
stages (``rtl``, ``flow/config.mk``, the SDC and every hook up to detailed
placement) are the same files at both commits, so only the stages from the
clock tree on ran again. The placement stage's reports (scan chains, spare
groups, synthesis statistics) were copied with them; they were first left
out, so the scan shift simulation of ``make signoff`` failed on a missing
``scan_chains.rpt`` and was run again with ``make scan-shift`` once they
were back (below).

On 24 December, at 7 threads from 06:33, the clock tree stage, the shift
hold step and global routing ran (``make`` of ``5_1_grt.odb``, to judge the
tree before routing), and ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record``
then ran from 07:18 to 10:37 (199 minutes). A trial of the routed ECO's
route on a copy of run 21's database ran beside it at 8 threads until 09:00,
and ``make ci`` (3 threads) from 09:01 to 09:18. The locked files stood
beside the clone, so lock was judged. It exited with status 2::

    SIGNOFF FAIL rvc (not signed off): 25 passed; failed: clocks, goals;
    open: slack; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

``record`` is not applicable because the run wrote ``runs/signoff.csv``,
which is committed from it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Notes
   * - Clock tree and shift hold step
     - 06:54
     - three leaves split (``clknet_leaf_7`` of ``rvc_ret``'s slot 0, 30 sinks into 4 groups, and two leaves of ``u_probe`` entry address gates), 5 new leaf buffers; flow session at both corners: setup +16.9 ps, hold +10.9 ps; 47 and 923 hold cells in the tree stage's two repairs, 716 in the shift step
   * - Global routing
     - 07:17
     - 0 overflow, 777,354 um; setup +17.4 ps and hold +11.0 ps after repair (150 hold cells)
   * - Detailed routing
     - 08:26
     - 68 min, 0 violations
   * - Routed ECO
     - 09:24
     - four sessions: 6 hold cells at FF in ``func``, 3 hold cells and 3 resized cells at SS in ``func`` (1 setup endpoint), nothing in ``shift``; the load-slew step sized no driver; its route ended its first round with 0 violations and was kept
   * - Vt-swap step, final report, GDS
     - 09:50
     - 5 swaps
   * - Sign-off and the project's own scripts
     - 10:37
     -

What failed
-----------

* **Clock-pin slew at TT**, 65.6 ps against 60 ps on 10 pins, worst
  ``u_evict.stage_low[239]``. The leaf ``clknet_leaf_2_u_evict.stage_low_clk``
  has the same buffer, the same 30 sinks and the same places as in run 21,
  where OpenSTA on its final SPEF reads 28.9 ps at TT on the same pin. The
  detailed router wired it differently: in the extraction of the router's
  database the resistance from the leaf buffer to the six farthest sinks is
  1.8 to 2.1 kOhm, against 0.7 to 0.9 kOhm in run 21. No stage before
  routing reads that (the placement estimate gave this run's register clock
  pins at most 47.5 ps at TT), and no stage after routing measures clock
  slew. After the run, a trial on a copy of the routed ECO's database
  took the wire off this net, gave it back its global-route guides and
  routed it again (``flow/eco_route.tcl`` at 6 threads, 0 violations): the
  far sinks then read 2.0 to 2.2 kOhm, so routing the net again from the
  same guides does not cure it; its guides' layers would have to change. The leaf split did what it
  was for: no ``rvc_ret`` pin is over.
* **Goals**: power 57.6 mW against release 1.1's 56.8 mW, and cell area
  13,377 um2 against 13,021 um2, the cost of row D5's hold queue and line
  registers: 1,024 more scan flops, SDFHx1 of 0.3645 um2 each, 373 um2.
  ``tb/pending`` now lists both goals with that reason.
* **Per-lane TX skew at SS** (``scripts/tx_skew.tcl``): 35.8 ps, 3 of 68
  lanes over 35 ps, worst ``tx0_data[8]``; FF passes at 21.5 ps.
* The TX lane window stays pending (``tb/pending``): -29.1 ps late and
  -8.8 ps early at SS, -19.1 ps at TT and -13.6 ps at FF.

What passed
-----------

Register setup in ``func`` at SS +5.2 ps (``u_probe.look_addr[13]`` into
``u_evict.head_matched``); ``shift`` +950.8 ps. Hold in ``func`` at FF
+2.1 ps (``probe_addr[25]``), at TT +15.0 ps and at SS +16.0 ps; hold in
``shift`` at FF +3.6 ps. Electrical at every corner (worst slew 279.1 ps at
SS, limit 320). Bench 15 of 15, coverage 99.4% of lines and 98.0% of
branches, mutants 27 of 30 and 17 of 20, gate-level simulation 24 of 24,
equivalence, the RTL check, crossings, structure, LVS, DRC, routing, IR
(2.70% VDD, 2.79% VSS), macros, grid, placement, power, sdc, constrained
and exceptions. The project's scripts: ``scripts/port_slack.tcl`` passed in
both modes at SS, TT and FF (in ``func`` setup at least +48.1 ps and hold at
least +20.2 ps), the clock report (``clk_core`` 318.7 ps insertion and
47.8 ps skew at SS, 218.5 ps and 49.1 ps at FF; ``clk_cfg`` 267.0 ps at SS),
the Vt mix (SLVT 8.9%) and the reset simulation in four release orders.
``make scan-shift`` on the final database, after the placement reports were
restored, passed 8 chains in 1,261 s. ``make views NUM_CORES=4`` wrote the
hand-off views from this database in under 8 minutes.

The routed ECO's route
----------------------

Beside this run, the route of run 21's routed ECO (its input
``5_2_eco_func_WC.odb``, 45 cells) ran again with the retry of commit
1dc3985 at 8 threads. Its first round again ended its 24 iterations with the
4 markers between nets ``_037185_`` and ``_038355_`` on M4. Its second
round took the wires off those two nets, routed them again from their kept
guides, and ended with the same 4 markers; the third round was stopped. The
retry therefore does not cure that case: the kept guides lead the two nets
back to the same place. Run 22's own ECO (12 cells) routed clean in its
first round, so the retry did not run here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 22
   * - Cells placed; registers
     - 84,280; 15,627
     - 84,263; 15,627
   * - Cell area
     - 13,379 um2
     - 13,377 um2
   * - Power at TT, workload
     - 57.6 mW
     - 57.6 mW
   * - Register setup, ``func`` at SS
     - +2.0 ps
     - +5.2 ps
   * - Hold, ``func`` at FF
     - -15.5 ps (ECO rejected)
     - +2.1 ps
   * - Clock-pin slew at TT
     - 85.5 ps, 28 pins over
     - 65.6 ps, 10 pins over
   * - Data slew at SS
     - 332 ps, 4 pins over
     - 279.1 ps
   * - TX lane skew at SS and FF
     - 36.0 and 21.9 ps
     - 35.8 and 21.5 ps
   * - Static IR drop
     - 2.79%
     - 2.79%

Not run: the hold buffer tables of runs/hold_buffers.rst, which need the
pre-hold variants of a build.
