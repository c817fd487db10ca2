Hold buffers of release 1.0
===========================

Release 1.0 (run 18, commit 6fb4768) carries 18,455 hold buffers in its
final database: 16,114 from the repair at the end of the clock-tree stage
(``flow/post_cts.tcl``, one session with WC and BC loaded), 2,003 from the
shift hold step (``flow/shift_hold.tcl``, both corners as well), 254 from
global routing and 84 from the routed ECO. With 14,233 registers, that is
about a fifth of the 90,067 placed cells. This record sorts them by
session, endpoint clock and path, tests whether the two-corner sessions
caused them, and judges a change of the flow on release 1.0's placement.

How the tables were made
------------------------

Every table below was written by ``scripts/hold_buffers.sh`` (through
``scripts/hold_buffers.py``, ``scripts/hold_margin.py`` and
``scripts/hold_summary.py``), which times each database with
``scripts/hold_slack.tcl`` in sessions of one mode each and lists its hold
buffers with ``scripts/hold_buffer_names.tcl``:

.. code-block:: text

   scripts/hold_buffers.sh run18 base fix

The three flow variants are in the build folder:

* ``run18``: copies of run 18's databases (``4_1_cts``, ``4_cts``,
  ``5_1_grt``, ``5_2_route_drt`` with its SPEF, ``5_2_route``, ``6_final``
  with its SPEF).
* ``base``: the clock-tree stage run again from run 18's ``3_place.odb``
  with both ``repair_timing_helper`` calls of ``flow/post_cts.tcl`` limited
  to ``-setup``, so that its ``4_1_cts.odb`` is the built tree before any
  hold repair (WC and BC loaded, setup +20.4 ps, hold -211.4 ps).
* ``fix``: the changed flow of this branch, from the same ``3_place.odb``
  through the clock-tree stage, the shift hold step and global routing, at
  3 threads. Detailed routing was not started.

A session "at FF" has the BC libraries alone loaded and reads the committed
constraints as sign-off does (``scan_en`` held at 0 in func). A session "at
both corners" has WC and BC loaded and reads them as the flow's repair does
(``scan_en`` free, TX lanes false). In shift both keep ``scan_en`` free and
time only what captures in shift (``flow/shift_pins.tcl``), as the shift
hold step does, because OpenSTA passes no clock edge through a clock gate
whose SE is held. Parasitics are the stage's own: placement estimates after
the tree, the database's global routes at global routing, and the SPEF of
the routed databases.

Each hold buffer is followed through logic to the register, SRAM and port
pins that it reaches, and counted once, at the one of them with the worst
hold slack on the tree before hold repair (both corners, func or shift). Its
clock is that endpoint's clock in func. Its path is a scan hop when that
pin is SI, an input port or the ``clk_cfg`` divider flop when the worst path
starts there, a crossing when the path starts on another clock (most are
``clk_cfg`` into ``clk_core``), and functional otherwise. The endpoint
columns count every pin that the session's buffers reach, and the last
columns how many of those missed the flow's 15 ps margin on the tree before
hold repair.

Where the buffers come from
---------------------------

Run 18's buffers, by session:

.. list-table::
   :header-rows: 1

   * - Session
     - Buffers
     - Endpoints
     - clk_core
     - clk_cfg
     - rx_fclk*
     - scan hop
     - functional
     - crossing
     - divider
     - input port
     - output port
     - FF, func
     - FF, shift
     - FF, either
     - both corners, either
   * - clock tree stage
     - 16,114
     - 8,315
     - 15,582
     - 271
     - 261
     - 9,931
     - 4,280
     - 169
     - 3
     - 1,724
     - 7
     - 6,350
     - 4,562
     - 6,365
     - 6,407
   * - shift hold step
     - 2,003
     - 2,278
     - 1,745
     - 16
     - 242
     - 1,637
     - 343
     - 23
     - 0
     - 0
     - 0
     - 1,711
     - 1,570
     - 1,856
     - 1,856
   * - global route stage
     - 254
     - 726
     - 222
     - 6
     - 26
     - 163
     - 82
     - 5
     - 0
     - 4
     - 0
     - 94
     - 47
     - 94
     - 99
   * - routed ECO
     - 84
     - 273
     - 84
     - 0
     - 0
     - 30
     - 0
     - 4
     - 0
     - 50
     - 0
     - 45
     - 4
     - 49
     - 49

(Columns "FF" are one-corner sessions at FF with sign-off's constraints;
"both corners" is the flow's own two-corner session. All counts are of run
18's databases and of the ``base`` tree before hold repair.)

Almost two thirds of the buffers (11,761) sit on scan hops, and most of the
rest on one-gate transfers between registers on different gated branches of
``clk_core`` (``u_rx.u_link`` into ``u_rx.u_ret``, ``u_evict.stage_low`` and
``stage_high`` into ``u_tx.inst_buffer``) and on the ``evict_data``,
``evict_addr`` and ``probe_addr`` inputs. Crossings (169, mostly
``u_regs.counter_clear_q`` on ``clk_cfg`` into ``u_regs.counter_q``) and
the divider are a small share.

One corner or two
-----------------

The two-corner session is not what made these buffers. Of the 8,315
endpoints that the tree stage's buffers reach, 6,365 miss the 15 ps margin
at FF in a session of one corner with sign-off's constraints, against 6,407
in the flow's session with both corners. The whole tree before hold repair
reads the same: in func, -212.4 ps and a hold TNS of -79,669 ps at FF alone,
against -262.2 ps and -80,393 ps with both corners and the flow's
constraints. The second corner, with the divided clock's mixed latency, and the flow's
constraints together account for 42 endpoints and about 1% of the repair. It also works the other way: after
the tree stage, run 18's tree read -37.2 ps at FF alone in func on 324
endpoints, 165 of them ``clk_cfg`` into ``clk_core`` transfers and 75 input
ports, which the two-corner session had passed and later stages repaired.

A session of ``repair_timing -hold`` at FF alone on the same tree, with the
committed func constraints and the 15 ps margin (run from a script that is
not kept), confirmed it: with the flow's cells it added 15,519 BUFx2 and
stopped at -39.9 ps, which is no fewer than run 18's two-corner session.

Cause
-----

The misses are real at FF. Before hold repair, 3,557 endpoints of func
and 2,242 of shift miss hold at FF alone, and the deficit under a 15 ps
margin is 153 ns in func. The scan hops run between flops of different
gated branches (931 scan inputs of ``u_evict.g_entry_addr`` alone), whose clocks
spread at FF by more than a flop's clock-to-output less the 8 ps hold
uncertainty. What makes the count is the cell that repair uses. The
platform's don't-use list bars every cell under unit drive (``*xp*``), the
delay cells ``HB1xp67`` to ``HB4xp67`` among them, so repair used BUFx2,
about 10 ps a cell at FF, and needed two or three of them an endpoint. The
same one-corner session with the delay cells freed added 6,757 cells
(``HB4xp67``, which repair picks by delay over area) and converged to
+15.0 ps.

Change
------

* ``flow/post_cts.tcl`` repairs setup first, then hold with the delay cells
  of ``HOLD_DELAY_CELLS`` (``flow/config.mk``) freed, and bars them again,
  so that no setup repair strings them into a path. The shift hold step does
  the same. The sessions keep both corners loaded: run 7 showed that hold
  repair at FF alone cost 89.4 ps of setup at SS, and the table above shows
  that the second corner is not the cause. Global routing still repairs
  with BUFx2.
* The hold margin goes from 15 to 11 ps, from the slack change measured
  below.

The TX lane leaves, side buffers and false paths, the port budgets and the
SRAM clock pins are as before.

Margin
------

The change of hold slack at FF, per endpoint, from each of run 18's stages
to its routed databases (one corner, sign-off's constraints), over the
endpoints within 40 ps of a miss at the stage. The percentiles are of the
change in ps (negative is a loss). "Misses left" counts the endpoints that
would read under 0 ps in the later database if the stage had repaired to
that margin and the change were as measured. The final database already
holds the routed ECO's repairs, so its misses left are 0 by construction;
the router's database (before the ECO) is the one that shows what the ECO
had to repair.

.. list-table::
   :header-rows: 1

   * - Stage to later database
     - Endpoints
     - Worst
     - 0.1%
     - 1%
     - 5%
     - Median
     - Misses left, margin 5
     - Misses left, margin 8
     - Misses left, margin 11
     - Misses left, margin 15
   * - tree to global route, func
     - 20,666
     - -22.2
     - -14.6
     - -8.0
     - -2.2
     - +1.0
     - 0
     - 0
     - 0
     - 0
   * - tree to global route, shift
     - 14,123
     - -22.2
     - -18.1
     - -9.4
     - -3.6
     - +0.6
     - 3
     - 3
     - 3
     - 3
   * - global route to router's database, func
     - 19,099
     - -36.8
     - -15.2
     - -10.3
     - -4.8
     - -0.8
     - 31
     - 30
     - 11
     - 4
   * - global route to router's database, shift
     - 13,254
     - -15.6
     - -13.4
     - -8.7
     - -4.3
     - -0.6
     - 8
     - 3
     - 1
     - 0
   * - global route to final, func
     - 19,099
     - -22.4
     - -14.3
     - -9.8
     - -4.6
     - -0.8
     - 0
     - 0
     - 0
     - 0
   * - global route to final, shift
     - 13,254
     - -15.4
     - -13.3
     - -8.6
     - -4.2
     - -0.6
     - 0
     - 0
     - 0
     - 0
   * - tree to final, func
     - 20,666
     - -19.8
     - -15.8
     - -8.0
     - -3.1
     - +0.1
     - 0
     - 0
     - 0
     - 0
   * - tree to final, shift
     - 14,123
     - -22.9
     - -17.6
     - -9.3
     - -4.1
     - +0.0
     - 0
     - 0
     - 0
     - 0

The estimates are unbiased (medians -0.8 to +1.0 ps), and 99% of the
endpoints lose less than 10.3 ps from global routing to the router's
database and less than 9.4 ps from the tree to global routing. A margin of
11 ps leaves about 1% of the endpoints near the margin to the next stage's
repair and the routed ECO (11 and 1 misses in run 18's router's database,
against 4 and 0 at 15 ps). The routed ECO repairs to 3 ps on the extracted
wires as before.

Trial on release 1.0's placement
--------------------------------

The ``fix`` variant, from run 18's ``3_place.odb``, against run 18's own
databases at the same stages. Run 18 ran at 12 threads, the trial at 3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Trial
   * - Hold cells, clock-tree stage
     - 16,114 BUFx2
     - 6,148 HB4xp67
   * - Hold cells, shift hold step
     - 2,003 BUFx2
     - 644 HB4xp67
   * - Hold cells, global routing
     - 254 BUFx2
     - 121 BUFx2 (28 delay cells removed by its setup repair)
   * - Hold cells after global routing
     - 18,371
     - 6,885
   * - Cells after the tree (taps aside), cell area
     - 89,618, 12,981.8 um2
     - 78,291, 12,353.9 um2
   * - Cells after global routing (taps aside), cell area
     - 89,972, 13,013.9 um2
     - 78,477, 12,371.3 um2 (-12.8% and -4.9%)
   * - Global-route overflow, wire length
     - 0, 823,599 um
     - 0, 744,637 um
   * - Flow's own session after the tree stage (both corners): setup, hold
     - +19.98, +14.91 ps
     - +16.84, +10.11 ps
   * - Global-route stage's setup repair (both corners)
     - +20.05 ps
     - +20.01 ps
   * - Hold repair time in the tree stage
     - 301 s with setup (12 threads)
     - 72 s (3 threads)

Slack at each stage in sessions of one corner with sign-off's constraints
(register setup leaves out the TX lane ports):

.. list-table::
   :header-rows: 1

   * - Database
     - Hold, func at FF (ps)
     - Misses
     - Hold, shift at FF (ps)
     - Misses
     - Register setup, func at SS (ps)
     - Slew and capacitance violations at SS
   * - run 18, after the tree
     - -37.2
     - 324
     - -2.2
     - 4
     - -38.2
     - 0 and 0
   * - trial, after the tree
     - -42.2
     - 290
     - -8.1
     - 3
     - -111.5
     - 0 and 0
   * - run 18, global route
     - +1.5
     - 0
     - -1.7
     - 3
     - +17.8
     - 0 and 0
   * - trial, global route
     - -1.2
     - 3
     - -1.6
     - 4
     - +18.8
     - 0 and 0

The trial's endpoints, most of them now repaired with delay cells, change
from the tree to global routing as run 18's did (same columns as the margin
table):

.. list-table::
   :header-rows: 1

   * - Stage to later database
     - Endpoints
     - Worst
     - 0.1%
     - 1%
     - 5%
     - Median
     - Misses left, margin 5
     - Misses left, margin 8
     - Misses left, margin 11
     - Misses left, margin 15
   * - trial, tree to global route, func
     - 19,020
     - -22.4
     - -13.8
     - -6.9
     - -1.3
     - +0.9
     - 0
     - 0
     - 0
     - 0
   * - trial, tree to global route, shift
     - 12,443
     - -22.6
     - -18.7
     - -8.9
     - -1.8
     - +0.5
     - 4
     - 4
     - 4
     - 3

The trial's buffers, sorted as above (the last columns count misses at 15
ps on the ``base`` tree):

.. list-table::
   :header-rows: 1

   * - Session
     - Buffers
     - Endpoints
     - clk_core
     - clk_cfg
     - rx_fclk*
     - scan hop
     - functional
     - crossing
     - divider
     - input port
     - output port
     - FF, either
     - both corners, either
   * - clock tree stage
     - 6,148
     - 6,523
     - 5,987
     - 103
     - 50
     - 3,922
     - 1,573
     - 66
     - 1
     - 576
     - 2
     - 5,307
     - 5,315
   * - shift hold step
     - 644
     - 1,110
     - 519
     - 4
     - 101
     - 538
     - 79
     - 7
     - 0
     - 0
     - 0
     - 838
     - 838
   * - global route stage
     - 121
     - 294
     - 83
     - 2
     - 36
     - 47
     - 47
     - 1
     - 0
     - 26
     - 0
     - 75
     - 108

At global routing, the trial holds 3 func misses at FF (-1.2 ps, all
``probe_addr`` and ``probe_id`` inputs) and 4 in shift (-1.6 ps, three RX FIFO
words into ``u_rx.u_link`` and one write pointer synchronizer), where run 18 held 0 and 3. They are within what
the routed ECO repaired in run 18 (84 buffers). Setup at SS is 1 ps better.

After the tree stage, register setup at SS reads -111.5 ps in func, against
-38.2 ps in run 18, at ``u_lookup.g_bank[1].u_bank.u_ram/wd_in``. The shift
hold step repairs the SRAM data pins in shift, where it cannot see func
setup, and an ``HB4xp67`` costs more at SS than a BUFx2. Global routing's
setup repair mended it (+18.8 ps), removing 28 of those cells.

Release 2.0: the fix in a full build (run 19)
---------------------------------------------

Release 2.0 (run 19, one ``make signoff NUM_CORES=12`` from a clean checkout
of commit c6b14b3, runs/run19.rst) carries the fix: hold repair with the
``HB1xp67`` to ``HB4xp67`` delay cells freed in the tree stage and the shift
hold step, and a repair margin of 11 ps. Its RTL differs from release 1.0's
(272 registers more), so its tables count another design, on its own
placement. The table below was written by

.. code-block:: text

   HOLD_BUFFERS_OUT=build/hold_buffers_run19 scripts/hold_buffers.sh run19 -

on copies of run 19's databases. No tree of release 2.0 was built without
hold repair, so the columns of misses before repair are left out, and each
buffer is counted at the first of its endpoints, with that endpoint's worst
path in the final database at FF.

.. list-table::
   :header-rows: 1

   * - Session
     - Buffers
     - Endpoints
     - clk_core
     - clk_cfg
     - rx_fclk*
     - scan hop
     - functional
     - crossing
     - divider
     - input port
     - output port
   * - clock tree stage
     - 6,134
     - 6,749
     - 5,845
     - 233
     - 56
     - 3,317
     - 2,277
     - 4
     - 0
     - 533
     - 3
   * - shift hold step
     - 1,073
     - 1,745
     - 978
     - 1
     - 94
     - 798
     - 269
     - 6
     - 0
     - 0
     - 0
   * - global route stage
     - 139
     - 221
     - 106
     - 0
     - 33
     - 88
     - 34
     - 0
     - 0
     - 17
     - 0
   * - routed ECO
     - 24
     - 12
     - 24
     - 0
     - 0
     - 3
     - 2
     - 0
     - 0
     - 19
     - 0

The counts are the cells named as hold buffers that each session added and
that remain in the final database. The repair's log reports fewer
insertions (RSZ-0032: 2,906 and 1,080 in the two repairs of the tree stage,
3,986 in all, against the 6,134 cells that the database holds from that
stage, all but 3 of them ``HB4xp67``), because one insertion may place
several delay cells in a row. Against release 1.0:

.. list-table::
   :header-rows: 1

   * - Session
     - Release 1.0 (run 18)
     - Release 2.0 (run 19)
   * - clock tree stage
     - 16,114
     - 6,134
   * - shift hold step
     - 2,003
     - 1,073
   * - global route stage
     - 254
     - 139
   * - routed ECO
     - 84
     - 24
   * - In the final database
     - 18,455 of 90,067 placed cells
     - 7,370 of 81,065 placed cells

Scan hops remain the largest class (4,206 of 7,370), and ``clk_core``
endpoints take 94% of the cells. Run 20, the same build continued from the
router's database with the routed ECO's constraints read after the
parasitics (runs/run19.rst), added 31 hold cells in the routed ECO instead
of 24 (26 of them in func at FF, by its log); the rows above it are the same
databases.

The change of hold slack from each stage to run 19's routed databases, by
the same script (``scripts/hold_margin.py``, one corner a session at FF,
sign-off's constraints):

.. list-table::
   :header-rows: 1

   * - Stage to later database
     - Endpoints
     - Worst
     - 0.1%
     - 1%
     - 5%
     - Median
     - Misses left, margin 5
     - Misses left, margin 8
     - Misses left, margin 11
     - Misses left, margin 15
   * - tree to global route, func
     - 20,814
     - -25.3
     - -22.1
     - -8.9
     - -1.9
     - +1.0
     - 0
     - 0
     - 0
     - 0
   * - tree to global route, shift
     - 12,846
     - -25.3
     - -23.6
     - -10.8
     - -2.8
     - +0.5
     - 0
     - 0
     - 0
     - 0
   * - global route to router's database, func
     - 17,812
     - -24.9
     - -17.5
     - -8.0
     - -3.8
     - -0.8
     - 0
     - 0
     - 0
     - 0
   * - global route to router's database, shift
     - 11,493
     - -15.8
     - -8.9
     - -5.6
     - -3.0
     - -0.6
     - 0
     - 0
     - 0
     - 0
   * - global route to final, func
     - 17,812
     - -20.4
     - -17.3
     - -8.0
     - -3.8
     - -0.8
     - 0
     - 0
     - 0
     - 0
   * - global route to final, shift
     - 11,493
     - -15.8
     - -8.9
     - -5.6
     - -3.0
     - -0.6
     - 0
     - 0
     - 0
     - 0
   * - tree to final, func
     - 20,814
     - -23.7
     - -19.7
     - -8.7
     - -2.4
     - +0.1
     - 0
     - 0
     - 0
     - 0
   * - tree to final, shift
     - 12,846
     - -23.7
     - -20.7
     - -11.1
     - -3.3
     - -0.1
     - 0
     - 0
     - 0
     - 0

The margin of 11 ps, set from run 18's BUFx2 repairs, holds for the delay
cells: 99% of the endpoints lose at most 8.9 and 10.8 ps from the tree to
global routing, and at most 8.0 and 5.6 ps from global routing to the
router's database, in func and shift. No endpoint that the stage had
repaired to 5 ps or more would have read under 0 ps later. The routed ECO's
own session still found 4 func endpoints under 0 ps at FF on the router's
database. These sessions, like that one in run 19, read the constraints
before the parasitics, so the port budgets count from a reference pin picked
on a tree without wires (runs/run19.rst), and their input-port figures carry
that error; the register-to-register figures do not.

What was not checked
--------------------

* Detailed routing, the routed ECO, the final stage and sign-off were not
  run on the trial. Release 2.0's build (run 19) ran them on the fixed flow,
  with the figures above, on another RTL and placement than the trial's.
* Slew and capacitance were read at SS and FF in the trial's sessions (0
  violations) but not at TT, and the delay cells were not checked against
  sign-off's electrical rules on a routed database.
* The one-corner sessions used placement or global-route estimates, not
  extracted parasitics, and the classification counts each buffer once, at
  its worst endpoint, so the path classes of buffers that serve several
  endpoints are approximate.
* The two one-corner repair sessions quoted under One corner or two were
  run from a script that is not kept in the repository.
