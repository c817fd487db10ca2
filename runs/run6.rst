Run 6: the RTL after review cases S5 and S6, with the new lane, grid and tree
=============================================================================

Run 6 is the first full run of RTL commit c238cd9, which carries the review
fixes S5 (mirror bank hash and forced mirror writes) and S6 (lost flit halves
and unanswered probes) and the new TX lane (an ``XNOR2x2`` lane gate that
drives the pin). Its flow adds, over run 5:

* register arrays mapped to flops before synthesis proper, so that the netlist
  keeps the RTL's register names (``flow/synth_canonicalize.tcl``),
* the frozen outline given as die and core area (the new RTL is 18,501 um2,
  which 54% utilization would have turned into a larger die),
* scan chains that loop north and back south, each with one lockup latch,
* straps over the centre macros and along the north edge on M8 and M9,
* a side buffer behind each TX lane flop,
* the ``clk_cfg`` divider and the RX scan muxes fed from higher in the tree,
  with a trim of the ``clk_core`` tree after repair,
* a 20 ps setup margin, a 15 ps hold margin and a 20% slew margin in repair.

It ran in the flow variant ``run6`` (``build/flow/results/asap7/rvc/run6``) at
8 to 10 threads.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 66,799 cells, 18,501 um2 (run 5: 66,166 and 18,434)
   * - Floorplan
     - die 155.683 x 231.525 um, core 151.578 x 227.340 um, 34,459.7 um2
   * - Placement
     - 59.8% placed utilization, setup -2.0 ps in the flow session
   * - Scan
     - 8 chains of 1,771 to 1,772 flops (14,031 rising, 138 falling), 64 scan exceptions

Clock tree: four tries
----------------------

The clock-tree step failed three times before it ran through, each on a
fault of its own:

1. ``[ERROR CTS-0114] Clock tx_fclk0_fall overlaps a previous clock.`` The
   falling-edge forwarded clocks, added to the constraints after run 5's tree,
   sit on the same port as the rising ones. They are now created only once the
   tree is built.
2. Hold repair strung 27 buffers between the ``clk_cfg`` divider and its gate.
   The clock is generated at the gate, so STA takes these nets for data, and
   the divider's phase output into the core had hold misses once the divider
   was fed from near the root. ``clk_cfg`` then reached its registers about
   900 ps after the pin at SS (limit 420), and the register block missed hold
   by 307.9 ps at SS. The nets between the divider and the gate are now held
   from repair, and the two slew buffers that placement had put there (about
   70 ps) are taken off first.
3. With the divider's own output held as well, hold repair stopped at
   -194.1 ps on the chain link from the divider into
   ``u_regs.err_handover[1]/SI`` and kept adding buffers elsewhere (5,959 when
   it was stopped). The divider's output net is now left to repair.

(In the second fix, ``remove_buffers`` stopped on the session's parasitics,
``EST-0104``, so the two buffers are taken off by odb.)

The fourth try ran through. The post-tree hook took the two slew buffers off
the divider, fed the divider 226.5 ps earlier and each RX scan mux 150.9 and
138.4 ps earlier, and after the trim hung 8 branches higher and delayed 117.
Repair added 12,940 hold buffers and 2,517 more after the trim (run 5: 5,786
in all), and the shift hold step 625 (run 5: 713).

.. code-block:: text

   post_cts.tcl: clk_cfg registers now at 327.8 ps, free clk_core registers at 305.2 ps
   post_cts.tcl: 8 branches hung higher, 117 delayed, free clk_core registers now at 333.6 ps
   worst slack max 18.61
   worst slack min 14.67
   shift_hold.tcl: before repair
   worst slack min -43.02
   shift_hold.tcl: after repair
   worst slack min 15.01

The hold buffers come mostly from the flow's two-corner session, in which a
divided clock takes the slow corner's latency up to its divider at the fast
corner too, so that the register block looks late at FF. Sign-off, one
corner at a time, does not see those misses. They are the first thing to
take out before the next run, because the router's time grows with them.

The clock-tree database, timed one corner a session with the sign-off
constraints of ``func`` on placement estimates, and the project's own
reports on it:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Setup, worst (the TX lanes)
     - -24.6 ps
     - -16.6 ps
   * - Setup, registers and ports
     - -19.6 ps (``ret_valid``, ``probe_ready``), -15.3 ps on registers
     - met
   * - Hold, worst
     - -8.8 ps (``u_probe.look_addr[9]``)
     - -51.3 ps (``u_regs.counter_q[144]/SI``)
   * - ``clk_core`` insertion and skew (``scripts/clock_report.tcl``)
     - 353.8 and 62.2 ps
     - 238.4 and 53.0 ps
   * - ``clk_cfg`` insertion and skew
     - 278.1 and 4.1 ps
     - 161.4 and 4.4 ps
   * - Worst TX lane (``scripts/tx_skew.tcl``, budget 35 ps)
     - 29.6 ps, ``tx0_ctl[1]``
     - 21.6 ps, ``tx0_ctl[1]``

Against run 5's routed figures, the lanes fall from 56.3 to 29.6 ps at SS and
the ``clk_core`` skew from 85.2 to 62.2 ps. Placement estimates read the
insertion delay about 30 ps higher than the routed database did in run 5, so
the 353.8 ps is not yet a miss.

Global routing
--------------

Global routing had no overflow (25.2% of the resources used). Its repair
reached the 20 ps setup margin (+20.2 ps) and the 15 ps hold margin with 296
hold buffers, in the flow's two-corner session. The design then held 94,204
instances (taps included) and 22,302 um2 of cells and macros, 64.7% of the
core (run 5 routed: 21,648 um2, 63%).

.. code-block:: text

   Total          4391180       1105696           25.18%             0 /  0 /  0
       final |       1 |     196 |      128 |      2 |    19 |    +0.1% |   20.165 |   -30981.9 |        0.0 |      0 | u_lookup.candidate_any$_SDFF_PN0_/D
       final |       0 |     296 |            0 |    +0.1% |  15.000 |   0.000 | u_probe.g_entry_addr[40].addr_q[9]$_DFF_P_/SI

Detailed routing
----------------

The router converged in 1 hour 37 minutes at 10 threads (run 5: 1 hour 45
minutes at 8), with no violation left. Filler cells followed; the final
stage, the GDS and sign-off were not run in this session.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 28409.
   [INFO DRT-0199]   Number of violations = 4110.
   [INFO DRT-0199]   Number of violations = 3002.
   [INFO DRT-0199]   Number of violations = 124.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.

The project's own scripts ran on the routed database (``5_route.odb``), with
parasitics extracted by ``flow/eco_extract.tcl`` into ``5_route.spef``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run 5, routed
     - Run 6, routed
   * - ``clk_core`` insertion and skew at SS
     - 350 and 80 ps
     - 336.0 and 85.2 ps
     - 333.4 and 61.1 ps
   * - ``clk_core`` insertion and skew at FF
     - 350 and 80 ps
     - 238.4 and 70.1 ps
     - 228.8 and 52.3 ps
   * - ``clk_cfg`` insertion at SS and FF
     - 420 ps
     - 236.9 and 138.3 ps
     - 259.1 and 152.7 ps
   * - Worst TX lane at SS (``scripts/tx_skew.tcl``)
     - 35 ps
     - 56.3 ps, 65 of 68 lanes over
     - 41.2 ps, 20 of 68 over
   * - Worst TX lane at FF
     - 35 ps
     - 40.2 ps, 11 over
     - 35.3 ps, 2 over
   * - SLVT share of cells (``scripts/vt_mix.py``)
     - 32%
     - 8.8%
     - 7.9% (6,982 of 88,117)

The clock tree now meets both of its limits once routed. The lanes that miss
are the ends of group 0 (``tx0_ctl[0]``, ``tx0_ctl[1]``, ``tx0_data[29]``
to ``[31]``), which arrive late by the length of their leaf: the routed
lanes spread 6 to 12 ps more than the placement estimates (29.6 ps at SS).
An equal leaf, with a far end within 2 ps of its near end, is the next step
there.

What was not run
----------------

The final stage (``make final``), the GDS, the full ``signoff run`` on this
run, the scan shift simulation on its netlist and the routed ECO were not
run. ``signoff --only ir`` on ``5_route.odb`` could not run, because the
supply pins of 476 cells that global-route repair added (such as
``rebuffer24674``) are on no supply net in that database. In run 5 the
final stage's database connected them, so the drop of the new straps on a
full run is still unmeasured. The
sign-off figures of the README's table therefore stay those of run 5.

Sign-off timing
---------------

``signoff run signoff/rvc.toml --only slack -D stage=5_route -D
variant=run6`` timed the routed database, before any ECO, in both modes at
SS, TT and FF. It passed 38 of 45 items. Every register and SRAM path meets
setup at every corner (run 5: -13.8 ps at SS on 23 endpoints). The misses:

.. code-block:: text

   fail output_setup/func/SS: -0.036236 ns (at least 0), u_tx.gen_group[0].u_valid.u_fall/QN to tx0_ctl[0]; 68 of 385 endpoints miss
   fail output_setup/func/FF: -0.030331 ns (at least 0), u_tx.gen_group[0].u_valid.u_fall/QN to tx0_ctl[0]; 68 of 385 endpoints miss
   fail hold/func/FF: -5.6e-05 ns (at least 0), probe_addr[3] to u_probe.look_addr[3]$_DFF_P_/D; 1 of 29579 endpoints miss
   fail hold/shift/SS: -0.000671 ns (at least 0), u_rx.u_ret.stage[222]$_DFF_P_/QN to u_rx.u_group0.memory[2][64]$_DFFE_PP_/SI; 1 of 29742 endpoints miss
   fail hold/shift/FF: -0.013988 ns (at least 0), u_rx.u_ret.stage[222]$_DFF_P_/QN to u_rx.u_group0.memory[2][64]$_DFFE_PP_/SI; 11 of 29742 endpoints miss

The TX lanes miss sign-off's 32 ps window by 36.2 ps at SS and 30.3 ps at FF
(run 5: 51.3 and 35.2). The hold misses are small enough for the routed ECO.

Final stage, views and sign-off with the ECO
--------------------------------------------

In a later session the final stage and GDS were run on this database
(``make final VARIANT=run6``, 4 threads). On them:

* ``signoff run signoff/rvc.toml --only ir -D variant=run6`` passed the
  drop itself: 2.64% on VDD at the probe table SRAM (82.0, 149.7) and
  2.84% on VSS at ``tx1_leaf_buffer`` (133.2, 227.3), against 3% (run 5:
  3.53% and 3.36%); the check failed only on the pending row, which went.
* ``make views VARIANT=run6`` wrote all eight views to ``build/views``
  after ``flow/views.tcl`` lost its top-level ``return``.
* A full ``signoff run`` was started and stopped after ``grid``, ``design``,
  ``lvs`` and ``crossings`` had passed, to free the cores for the ECO.

The ECO then ran on a copy of the router's database (variant ``run6e``,
runs/eco_attempts.rst), followed by the final stage and the whole of
``signoff run signoff/rvc.toml -D variant=run6e`` (4 threads): 21 checks
pass; ``rtl`` failed only on the stale pending row (its items pass on the
final netlist, which the row waited for); ``routing``, ``lvs`` and ``drc``
fail on the router's 42 leftover violations in one patch (4 shorts; 2 deck
markers of M4 spacing at (129.4, 83.6) um); ``record`` fails because this
run's figures are not recorded in ``runs/signoff.csv``; ``slack`` is open on
the TX lanes (-36.2 ps at SS) and on shift hold (-9.7 ps at FF at
``u_rx.u_group0.u_read_sync.sync_stage[2]/D``, a non-scan data input that
the shift repair left out); ``clocks`` is open on 30 clock pins over 60 ps
of slew at TT (worst 67.5 ps at ``u_tx.gen_group[0].u_start.u_fall/CLK``,
on the one TX leaf); ``electrical`` is open on the 70 TX ports that lane
gates drive with no buffer. Functional hold, -0.06 ps before the ECO, is met
at every corner.
