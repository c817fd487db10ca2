Run 9: the whole flow from a clean checkout, with the TX pin buffers
===================================================================

Run 9 is one ``make signoff NUM_CORES=12`` in a fresh clone of commit
6194adf, with an empty build folder. Against run 7 and the tree stage of
run 8 (flow commit cbb1aec) it carries four changes:

* Every TX lane, the forwarded clock lanes included, drives its pin through
  an SLVT ``BUFx6f`` pin buffer behind its ``XNOR2x2`` lane gate, for
  sign-off's port-buffer rule (``rtl/rvc_tx_lane.sv``). ``flow/lanes.tcl``
  fixes the buffer in the top row at its pin.
* ``flow/scan_stitch.tcl`` moves each chain's scan ports along the south
  edge below the chain's first and last flop.
* ``flow/eco_route.tcl`` stops the ECO route after 24 iterations and rejects
  an ECO whose route leaves any router violation, so that the route stage's
  database stands.
* ``make signoff`` runs the project's own scripts beside ``signoff run``.

Synthesis, floorplan and placement therefore ran again, and every stage
after them.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 5 min 49 s
     - 66,869 cells, 18,511 um2
   * - Floorplan, macros, taps, grid, lane cells
     - 1 min 49 s
     - 280 TX lane cells and 136 RX capture flops fixed beside their pins
   * - Placement, scan stitching, resizing, detailed placement
     - 13 min 32 s
     - 8 chains of 1,771 or 1,772 flops, 58% utilization
   * - Clock tree, functional repair at both corners
     - 18 min 38 s
     - setup +19.99 ps and hold +13.99 ps against the 20 and 15 ps margins, 10,551 hold buffers (7,682 in the first pass)
   * - Shift hold session
     - (in the tree stage's log)
     - 1,109 endpoints under 0, 1,513 hold buffers, shift hold +14.49 ps
   * - Global routing with repair, 12 threads
     - 23 min 31 s
     - 0 overflow, 793,408 um of wire, 279 hold buffers; setup 2.15 ps short of the 20 ps margin on one endpoint
   * - Detailed routing, 12 threads
     - 1 h 50 min 30 s
     - 0 violations (27,561 after the first iteration)
   * - Timing ECO on the router's database, 12 threads
     - about 1 hour (routing 46 min 55 s)
     - 12 cells, routed clean in 7 iterations; accepted
   * - Filler cells, final stage and GDS
     - about 15 minutes
     -

The flow's own timing at each stage is in its logs
(``build/flow/logs/asap7/rvc/base``); the sign-off figures are below.

Lane cells and scan ports
-------------------------

``flow/lanes.tcl`` removed the synthesis buffer that stood between each of
the 68 data and control lanes and its pin, kept the lane's own pin buffer,
and fixed 280 TX lane cells (70 lanes of two flops, a lane gate and a pin
buffer) and 136 RX capture flops beside their pins.

``flow/scan_stitch.tcl`` moved the scan ports of chains 0 to 3 below their
chain ends. The ports of chains 4 to 7 found no free place in the register
port group on the way and kept their own places there:

.. list-table::
   :header-rows: 1

   * - Chain
     - Last flop at (um)
     - ``scan_out`` at x (um)
   * - 0
     - (8.5, 4.9)
     - 8.5
   * - 1
     - (42.8, 88.0)
     - 43.0
   * - 2
     - (59.5, 91.1)
     - 59.4
   * - 3
     - (83.3, 88.3)
     - 83.2
   * - 4
     - (112.7, 37.5)
     - 145.4
   * - 5
     - (121.9, 3.1)
     - 145.8
   * - 6
     - (129.3, 3.0)
     - 146.3
   * - 7
     - (148.2, 5.9)
     - 148.0

Chains 1 to 3 end just north of the mirror banks, so their port wires cross
the banks.

The timing ECO
--------------

The four repair sessions on the router's database, one mode at one corner
each, with a 3 ps hold margin and no setup margin:

.. list-table::
   :header-rows: 1

   * - Session
     - Before repair
     - Changed
   * - func at FF
     - hold -6.44 ps on 1 endpoint, 10 under 3 ps
     - 10 hold buffers, hold +3.16 ps
   * - shift at FF
     - hold met with 3 ps to spare
     - nothing
   * - shift at SS
     - hold met; one net over the slew limit
     - 2 buffers on that net
   * - func at SS
     - setup and hold met
     - nothing

The routing session took the 23 nets of the new cells and 875 kept nets
that reach a pin away from its access point, 898 nets in all. At 12
threads it went 8,488, 759, 364, 7, 5, 5 and 0 violations, in 46 minutes
55 seconds, so the ECO was accepted and its database is the route stage's
result. This is the first routed ECO of the project that ended clean; on
run 6's database the same stage ended with 42 violations and on run 7's it
was stopped at 26 (runs/eco_attempts.rst).

Sign-off
--------

``signoff run signoff/rvc.toml`` inside the same ``make signoff`` printed:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row rvc:electrical: remove the row
   OPEN  slack        41 of 45 items passed
           fail output_setup/func/SS: -0.026475 ns, u_tx.gen_group[1].gen_data[12].u_lane.u_rise/QN to tx1_data[12]; 68 of 385 endpoints miss
           fail output_hold/func/SS: -0.008926 ns, u_tx.gen_group[1].gen_data[8].u_lane.u_fall/QN to tx1_data[8]; 60 of 385 endpoints miss
           fail output_setup/func/TT: -0.016737 ns
           fail output_setup/func/FF: -0.011563 ns
   FAIL  record       11 of 15 items passed
           fail listed: 6 figures are not in runs/signoff.csv (--record writes them)
           fail cell_area_um2: 12927, recorded as 12225 (within 245)
           fail hold_slack_ns: -0.008926, recorded as -0.092261 (within 0.02)
   SIGNOFF FAIL rvc (not signed off): 25 passed; failed: electrical, record; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed: placement, size, grid, structure, design,
crossings, bench, coverage, parasitics, corners, macros, LVS, equivalence,
power, gate-level simulation, IR, routing, DRC, mutants, constrained,
exceptions, clocks, sdc, rtl and goals. ``lock`` had nothing to compare in
a clean clone outside the project's own folder.

* Slack: every register, port and clock-gating check of ``func`` and
  ``shift`` is met at SS, TT and FF. The only misses are the TX lanes
  against sign-off's window (``signoff/pending``). Against run 7, whose lane
  gates drove the pins, the late side lost 4.7 ps and the early side 4.9 ps
  at SS, which is about the pin buffer's delay times the two 5% derates,
  plus its arc spread.
* Electrical: every item passed, the port-buffer rule and slew included, so
  the pending row is removed.
* Record: runs/signoff.csv held run 5's figures and lacked the figures that
  the timing-exception checks add. ``signoff run signoff/rvc.toml --record
  --only bench,size,slack,power,design,placement,exceptions,constrained``
  on run 9's final database, in a clone of the same commit, rewrote all 18
  figures (``SIGNOFF PARTIAL``, slack open on the TX lanes as above).

.. list-table:: Run 9's main figures
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, buffers and ties aside; placed; synthesized
     - 61,722; 88,714; 66,861
   * - Cell and macro area, utilization
     - 12,927 and 9,245 um2, 64.9%
   * - Wire, vias
     - 638,040 um, 921,420
   * - Power at TT, workload run
     - 56.2 mW (29.0 in the macros, 8.1 in the clock network, 1.3 leakage)
   * - Static IR drop
     - 2.64% on VDD, 2.80% on VSS (19.6 mV)
   * - Mean ``clk_core`` arrival at the port registers, ``func``
     - 283.2 ps at SS, 221.7 at TT, 189.0 at FF
   * - Coverage, lines and branches
     - 99.3% and 97.8%
   * - Mutants caught, all and control
     - 27 of 30 and 14 of 20

Own scripts
-----------

They ran beside sign-off, from the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/tx_skew.tcl``
     - FAIL at SS: worst lane 35.9 ps, 6 of 68 over 35 ps by at most 0.9 ps, all on the falling edge's early side (``tx1_data[8]`` worst). PASS at FF: 20.8 ps
   * - ``scripts/clock_report.tcl``
     - PASS: ``clk_core`` 313.6 ps, skew 46.4 ps at SS; 221.2 and 46.2 ps at FF. ``clk_cfg`` 252.7 and 149.1 ps
   * - ``scripts/vt_mix.py``
     - PASS, SLVT 8.3% of cells
   * - ``scripts/scan_shift_sim.py``
     - PASS, 8 chains of 1,771 or 1,772 flops, 3,576 or 3,577 bits a chain, 0 wrong, 876 s
   * - ``scripts/reset_xsim.sh``
     - PASS, 1,180 samples of 17 control outputs, 0 unknown

The per-lane miss comes from the lane gate's input A, which carried the
falling edge and spreads 12.2 ps into the pin buffer's load at SS against
8.9 ps on input B. Commit 723d0f0 swaps the inputs; on this database the
swap gave 34.1 ps with no lane over (runs/tx_lanes_attempts.rst, attempt 5).

The per-lane report of this run (commit 6194adf), from
``build/reports/tx_skew_WC.log`` and ``tx_skew_BC.log``, worst lanes in ps.
The whole table of each corner is in ``build/reports/tx_skew_WC.csv`` and
``tx_skew_BC.csv``.

.. code-block:: text

   tx_skew: worst 8 lanes at WC, in ps
   lane           rise_late rise_early fall_late fall_early     worst    margin   no_crpr
   tx1_data[8]         26.4      25.0      20.7      35.9      35.9      -0.9      67.5 over
   tx1_data[7]         25.6      25.8      21.0      35.7      35.7      -0.7      67.2 over
   tx1_data[9]         26.9      24.6      21.7      35.2      35.2      -0.2      66.8 over
   tx0_data[8]         25.2      26.3      21.5      35.2      35.2      -0.2      66.5 over
   tx0_data[6]         25.6      26.0      21.7      35.1      35.1      -0.1      66.4 over
   tx1_data[6]         28.2      23.3      21.8      35.1      35.1      -0.1      66.7 over
   tx0_data[9]         27.4      24.1      21.9      34.9      34.9       0.1      66.2
   tx0_data[7]         25.2      26.2      22.0      34.7      34.7       0.3      66.0
   tx_skew: corner WC, worst lane 35.9 ps and best 26.3 ps against a budget of 35.0 ps, 6 of 68 lanes over

   tx_skew: worst lanes at BC, in ps (first four of eight)
   tx1_data[7]         11.9      16.5      11.5      20.8      20.8      14.2      43.0
   tx1_data[8]         12.5      16.0      11.6      20.8      20.8      14.2      43.0
   tx0_data[8]         11.4      16.9      11.7      20.6      20.6      14.4      42.5
   tx0_data[7]         11.4      17.0      11.7      20.6      20.6      14.4      42.5
   tx_skew: corner BC, worst lane 20.8 ps and best 14.5 ps against a budget of 35.0 ps, 0 of 68 lanes over

Hand-off views
--------------

``make views NUM_CORES=2`` then ran in the same clone, after ``make
signoff``, without rebuilding any stage. It wrote ``rvc.gds``, ``rvc.lef``,
``rvc_SS.lib``, ``rvc_FF.lib``, ``rvc.v``, ``rvc.spef``, ``rvc_func.sdc``
and ``rvc_shift.sdc`` to ``build/views`` in about 5 minutes and listed them.
The views were not read back at a higher level.
