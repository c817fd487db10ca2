Run 10: release 1.0 from a clean checkout
=========================================

Run 10 is one ``make signoff NUM_CORES=12`` in a fresh clone of commit
535093e, with an empty build folder, on a newly set-up machine of the same
kind. It is the release 1.0 run. Against run 9 (commit 6194adf) the design
carries one change, the lane gate input swap of commit 723d0f0: every TX
lane's ``XNOR2x2`` gate takes the rising-edge flop on pin A and the
falling-edge flop on pin B, which on run 9's database gave the smaller arc
spread (runs/tx_lanes_attempts.rst, attempt 5). The flow scripts are those
of run 9, so synthesis and every later stage ran again.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 5 min 46 s
     - 18,511 um2 of cells and macros in Yosys's area
   * - Floorplan, macros, taps, grid, lane cells
     - 2 min 44 s
     -
   * - Placement, scan stitching, resizing, detailed placement
     - 19 min 16 s
     - 8 chains of 1,771 or 1,772 flops
   * - Clock tree, functional repair at both corners
     - 25 min 53 s
     - setup +19.98 ps and hold +14.91 ps against the 20 and 15 ps margins, 16,114 hold buffers (12,758 in the first pass)
   * - Shift hold session
     - (in the tree stage's log)
     - 1,378 endpoints under 0, 2,003 hold buffers, shift hold +14.39 ps
   * - Global routing with repair, 12 threads
     - 20 min 16 s
     - 0 overflow, 823,599 um of wire, 379 setup endpoints repaired, 254 hold buffers
   * - Detailed routing, 12 threads
     - 1 h 35 min 20 s
     - 0 violations (29,275 after the first iteration)
   * - Timing ECO on the router's database, 12 threads
     - extraction and repair sessions 11 min, routing stopped after about 1 h 35 min
     - 96 cells; the route was at 5 violations in its tenth iteration when it was stopped, so the router's database went on
   * - Filler cells, final stage and GDS
     - about 12 minutes
     -

The flow's own timing at each stage is in its logs
(``build/flow/logs/asap7/rvc/base``); the sign-off figures are below.

The timing ECO
--------------

The four repair sessions on the router's database, one mode at one corner
each, with a 3 ps hold margin and no setup margin, found more to do than on
run 9's database:

.. list-table::
   :header-rows: 1

   * - Session
     - Before repair
     - Changed
   * - func at FF
     - hold -7.79 ps, 32 endpoints under 0 and 45 under 3 ps (``u_probe.look_addr``)
     - 45 cells
   * - shift at FF
     - hold -6.88 ps, 18 endpoints under 0 and 33 under 3 ps (RX link scan inputs)
     - 34 cells
   * - shift at SS
     - hold met; 7 nets over the slew limit
     - 11 cells
   * - func at SS
     - setup -2.70 ps on 2 endpoints, hold -0.18 ps on 1
     - 6 cells

The routing session took the nets of the new cells and 876 kept nets that
reach a pin away from its access point, 1,062 nets in all. At 12 threads it
went 9,763, 901, 352, 66, 30, 28, 28, 13 and 8 violations in nine
iterations and about 1 hour 30 minutes, against 7 iterations and 47 minutes on
run 9's database. ``flow/eco_route.tcl`` allows 24 iterations, and the
tenth was at 5 violations after 7 minutes when the routing process was
stopped by hand, to leave time for the final stage and sign-off inside the
session. ``make signoff`` then failed at the ECO target, so the step that
``flow/eco_route.tcl`` takes on a rejected ECO was done by hand in the same
clone: ``5_2_route_drt.odb`` copied to ``5_2_route.odb``, then the flow's
``do-5_3_fillcell do-5_route do-5_route.sdc``, and ``make signoff
NUM_CORES=12`` again, which went on from the final stage. The database that
sign-off read is therefore the router's, without the ECO's cells, and the
hold misses that the ECO sessions found at FF are still in it.

Sign-off
--------

``signoff run signoff/rvc.toml`` inside the second ``make signoff`` printed
these lines for the checks that did not pass (each failing slack item ended
with the pending row's text, left out here):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 642 s
           fail slew/func/SS: 1 pins over; worst _066791_/Y 0.3364 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst _066791_/Y 0.3364 ns (at most 0.32)
   OPEN  slack        36 of 45 items passed, 668 s
           fail setup/func/SS: -0.002701 ns (at least 0), u_probe.look_addr[39]$_DFF_P_/QN to u_evict.head_matched$_SDFF_PN0_/D; 2 of 29749 endpoints miss, by 0.003476 ns in all
           fail output_setup/func/SS: -0.027963 ns (at least 0), u_tx.gen_group[1].gen_data[14].u_lane.u_rise/QN to tx1_data[14]; 68 of 385 endpoints miss, by 1.587 ns in all
           fail output_hold/func/SS: -0.007883 ns (at least 0), u_tx.gen_group[0].gen_data[7].u_lane.u_fall/QN to tx0_data[7]; 58 of 385 endpoints miss, by 0.2192 ns in all
           fail output_setup/func/TT: -0.01847 ns (at least 0), u_tx.gen_group[1].gen_data[14].u_lane.u_rise/QN to tx1_data[14]; 68 of 385 endpoints miss, by 0.9888 ns in all
           fail hold/func/TT: -0.003964 ns (at least 0), probe_addr[8] to u_probe.look_addr[8]$_DFF_P_/D; 4 of 29571 endpoints miss, by 0.007811 ns in all
           fail output_setup/func/FF: -0.013421 ns (at least 0), u_tx.gen_group[1].gen_data[16].u_lane.u_rise/QN to tx1_data[16]; 68 of 385 endpoints miss, by 0.6624 ns in all
           fail hold/func/FF: -0.008108 ns (at least 0), probe_addr[8] to u_probe.look_addr[8]$_DFF_P_/D; 35 of 29571 endpoints miss, by 0.09667 ns in all
           fail hold/shift/TT: -0.00023 ns (at least 0), u_rx.u_group0.memory[7][49]$_DFFE_PP_/QN to u_rx.u_link.checked_payload[44]$_DFFE_PP_/SI; 1 of 29742 endpoints miss, by 0.00023 ns in all
           fail hold/shift/FF: -0.006883 ns (at least 0), u_rx.u_group0.memory[7][49]$_DFFE_PP_/QN to u_rx.u_link.checked_payload[44]$_DFFE_PP_/SI; 18 of 29742 endpoints miss, by 0.05328 ns in all
   FAIL  record       18 of 20 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): wire_length_um
           fail excepted_endpoints: 970, recorded as 962 (within 0.02)
   SIGNOFF FAIL rvc (not signed off): 25 passed; failed: electrical, record; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed: placement, size, grid, structure, design, bench,
coverage, crossings, parasitics, macros, corners, equivalence, gate-level
simulation, LVS, power, IR, routing, DRC, mutants, clocks, exceptions,
constrained, sdc, rtl and goals. ``lock`` had nothing to compare in a clean clone
outside the project's own folder, and ``frozen``, ``rebuilt`` and
``antenna`` had nothing to judge.

* Slack: the TX lane window misses as in run 9, 1.5 ps more late and 1.0 ps
  less early at SS. The register misses are those that the ECO sessions
  found before repair (hold -7.79 ps at FF on ``u_probe.look_addr`` and
  -6.88 ps in ``shift`` on the RX link's scan inputs, setup -2.70 ps at SS)
  and would have repaired. The pending row names the whole ``slack`` check,
  so sign-off lists them as open, but the row covers only the TX lane
  window, and they are misses of this run.
* Record: runs/signoff.csv lacks the wire length, and the excepted
  endpoints rose from 962 to 970. The record was not rewritten.
* Electrical: one net that the ``shift`` session at SS had buffered, one of
  7 over the slew limit there, is 16 ps over 0.32 ns without the ECO.

Own scripts
-----------

They ran beside sign-off, from the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/tx_skew.tcl``
     - PASS at SS: worst lane 34.9 ps (``tx0_data[7]``, falling edge, early side), 0 of 68 over 35 ps. PASS at FF: 20.6 ps
   * - ``scripts/clock_report.tcl``
     - PASS: ``clk_core`` 322.1 ps, skew 54.1 ps at SS; 221.4 and 47.1 ps at FF. ``clk_cfg`` 256.6 and 151.7 ps
   * - ``scripts/vt_mix.py``
     - PASS, SLVT 8.1% of cells
   * - ``scripts/scan_shift_sim.py``
     - PASS, 8 chains of 1,771 or 1,772 flops, 945 s
   * - ``scripts/reset_xsim.sh``
     - PASS, 1,180 samples of 17 control outputs, 0 unknown

The lane gate input swap of commit 723d0f0 took the worst lane at SS from
35.9 ps in run 9 to 34.9 ps, with no lane over, as attempt 5 of
runs/tx_lanes_attempts.rst had measured on run 9's database (34.1 ps). The
margin is 0.1 ps.

The per-lane report of this run (commit 535093e), from
``build/reports/tx_skew_WC.log`` and ``tx_skew_BC.log``, worst lanes in ps.
The whole table of each corner is in ``build/reports/tx_skew_WC.csv`` and
``tx_skew_BC.csv``.

.. code-block:: text

   tx_skew: worst 8 lanes at WC, in ps
   lane           rise_late rise_early fall_late fall_early     worst    margin   no_crpr
   tx0_data[7]         27.4      27.8      20.5      34.9      34.9       0.1      66.6
   tx0_data[6]         29.1      26.6      21.0      34.7      34.7       0.3      66.4
   tx0_data[8]         27.0      28.3      20.9      34.6      34.6       0.4      66.4
   tx1_data[8]         27.3      27.6      21.4      33.8      33.8       1.2      65.7
   tx0_data[9]         28.5      27.0      22.3      33.4      33.4       1.6      65.2
   tx0_data[4]         28.9      26.8      22.7      33.4      33.4       1.6      65.2
   tx1_data[6]         29.4      25.9      22.0      33.4      33.4       1.6      65.4
   tx1_data[9]         28.9      26.3      22.0      33.3      33.3       1.7      65.3
   tx_skew: corner WC, worst lane 34.9 ps and best 26.5 ps against a budget of 35.0 ps, 0 of 68 lanes over

   tx_skew: worst lanes at BC, in ps (first four of eight)
   tx0_data[7]         12.6      16.0      10.7      20.6      20.6      14.4      43.2
   tx0_data[8]         13.2      15.7      11.4      20.1      20.1      14.9      42.7
   tx0_data[6]         14.4      14.6      11.7      19.9      19.9      15.1      42.5
   tx0_data[9]         14.1      14.9      12.6      19.1      19.1      15.9      41.7
   tx_skew: corner BC, worst lane 20.6 ps and best 14.1 ps against a budget of 35.0 ps, 0 of 68 lanes over

What was not done
-----------------

* The routed ECO was stopped before it ended, so its repair of the hold,
  setup and slew misses above is not in the database. No run has yet let
  it go past nine iterations on this design.
* ``make views`` and ``signoff run --release`` were not run on this
  database: it is not signed off, and the session ended after sign-off.
* The record figures in runs/signoff.csv were not rewritten from this run.

.. list-table:: Run 10's main figures, from sign-off
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, buffers and ties aside; placed; synthesized
     - 61,722; 89,972; 66,861
   * - Cell and macro area, utilization
     - 13,014 and 9,245 um2, 65.1%
   * - Wire, vias
     - 668,471 um, 951,424
   * - Power at TT, workload run
     - 56.3 mW (29.0 in the macros, 8.0 in the clock network, 1.3 leakage)
   * - Static IR drop
     - 2.64% on VDD, 2.80% on VSS (19.6 mV)
   * - Coverage, lines and branches
     - 99.3% and 97.8%
   * - Mutants caught, all and control
     - 27 of 30 and 14 of 20
