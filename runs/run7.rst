Run 7: hold by mode and corner, two TX leaves, and the routed ECO in the route stage
===================================================================================

Run 7 takes run 6's synthesis, floorplan and placement (RTL commit c238cd9;
no input of those stages changed) and runs the clock tree stage and
everything after it again, with the flow of commit 3114308. Against run 6
that flow had three changes, the first of which was taken back after this
run (commit cbb1aec, see Sign-off slack below):

* Hold is no longer repaired in the tree stage's two-corner session. The
  tree stage repairs slew and setup at both corners, and ``flow/hold.tcl``
  (since replaced) then repairs hold in one mode at one corner a session (func at FF, shift at
  FF, func at SS, shift at SS). The functional sessions leave the scan
  inputs out, and the shift sessions leave ``scan_en`` free, so that the
  registers behind clock gates are timed (see below).
* Each TX group hangs on two leaves from one driver instead of one leaf
  (``flow/post_cts.tcl``), so that no lane is more than a quarter of the
  group's width from its leaf buffer.
* The route stage ends with the timing ECO (``flow/eco.tcl``,
  ``flow/eco_route.tcl``): four repair sessions, one mode at one corner each,
  on the router's database and its own extracted parasitics, and one
  routing session for the nets of all four.

It runs in the flow variant ``run7`` (``build/flow/results/asap7/rvc/run7``):
the tree stage and the hold sessions at 4 threads, global routing at 4,
detailed routing and the ECO at the thread counts given below.

Clock tree and hold
-------------------

The post-tree hook ran as in run 6 (the divider fed 226.5 ps earlier, the
RX scan muxes 150.9 and 138.4 ps earlier, eight gated branches hung higher),
and put each TX group's 70 lane flops on two leaves, 36 west of the clock lane
and 34 east of it:

.. code-block:: text

   post_cts.tcl: group 0, 36 and 34 lane flops on two BUFx12_ASAP7_75t_SL leaves at x = 87324 and 105825 dbu, 6 old leaves, 0 removed
   post_cts.tcl: group 1, 36 and 34 lane flops on two BUFx12_ASAP7_75t_SL leaves at x = 124221 and 142729 dbu, 8 old leaves, 0 removed

Setup after the tree stage's repair was +18.95 ps at both corners. The hold
sessions, on placement estimates:

.. list-table::
   :header-rows: 1

   * - Session
     - Hold before
     - Endpoints repaired
     - Buffers
     - Hold after
   * - func at FF
     - -210.7 ps (``u_regs.err_handover[4]/D``)
     - 2,939
     - 6,843
     - +0.5 ps
   * - shift at FF
     - -227.7 ps (``u_regs.err_handover[1]/SI``)
     - 4,379
     - 8,555
     - +14.9 ps
   * - func at SS
     - +6.3 ps
     - 39
     - 39
     - +15.7 ps
   * - shift at SS
     - +21.5 ps
     - 0
     - 0
     - +21.5 ps

15,437 hold buffers in all, against 16,082 in run 6 (12,940 and 2,517 in
the two-corner session and 625 in its shift session). The split by corner
therefore did not remove many buffers: the two-corner session's mixing of
corners in the divided clock was not their main cause. A session of its own
(``hold_hist``, outside the repository) sorted the 2,939 functional endpoints
under 15 ps at FF by where they start:

* 2,100 or so are transfers of one or two gates between registers on
  different gated branches of ``clk_core`` (``u_rx.u_link.pkt_data`` into
  ``u_rx.u_ret.stage``, ``u_evict.stage_low`` and ``stage_high`` into
  ``u_tx.inst_buffer``, ``u_lookup.g_update`` into ``g_bank``), most of them
  between -50 and +15 ps. With a clock-to-output of about 25 ps at FF, the
  8 ps hold uncertainty and the flow's 15 ps margin, such a transfer needs a
  buffer unless its capture branch is early.
* 256 are ``u_regs.counter_q`` from ``u_regs.counter_clear_q``, -50 to
  -100 ps: ``clk_cfg``, whose tree is mostly cells, arrives at FF about
  135 ps before ``clk_core``, whose tree is mostly wire, in the placement
  estimate (52 and 76 ps on run 6's routed database).
* about 340 start at input ports (``evict_data``, ``evict_addr``,
  ``probe_addr``, ``probe_id``, ``cfg_awaddr``), whose hold budgets count
  from the tree's mean arrival.
* 16 come from the divider flop itself, clocked from near the root to keep
  ``clk_cfg`` within its insertion limit, up to -210 ps.

The functional session at FF cost setup at SS: the func session at SS found
-89.4 ps of setup, which the hold sessions do not repair. Global routing's
repair, with both corners loaded, is the next to see it.

Global and detailed routing
---------------------------

The first global routing of run 7 was stopped during its hold repair: the
flow's functional constraints leave ``scan_en`` free, so this stage's hold
repair strung buffers on scan inputs under the functional clocks
(``u_regs.counter_q[206]/SI`` at -86.2 ps at FF), a miss that sign-off does
not see. ``flow/global_route.tcl`` now leaves the scan inputs out of this
stage's hold repair, and the stage was run again:

* 0 overflow after three extra iterations of the global router,
* setup repair on 418 endpoints to +20.06 ps (140 buffers, 321 resized
  cells), with both corners loaded,
* hold repair on 305 endpoints (the stopped try had met 936) with 580
  buffers,
* 37 minutes 44 seconds at 6 threads.

Detailed routing took 1 hour 39 minutes at 9 threads and ended with no
violation (28,171, 4,380, 3,625, 168, 27, 5, 5 and 0 by iteration; run 6:
28,409 to 0 in 1 hour 37 minutes at 10 threads).

The router's database, before the ECO
-------------------------------------

The project's own reports on ``5_2_route_drt.odb``, with the parasitics that
the ECO's extraction session wrote (``5_2_route_drt.spef``):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Run 6, SS and FF
   * - Worst TX lane against 35 ps (``scripts/tx_skew.tcl``)
     - 31.0 ps, ``tx1_data[8]``, 0 of 68 over
     - 20.1 ps, ``tx1_data[8]``, 0 of 68 over
     - 41.2 ps (20 over) and 35.3 ps (2 over)
   * - Best TX lane
     - 21.6 ps
     - 13.4 ps
     - 22.5 ps and 13.1 ps
   * - ``clk_core`` insertion and skew (``scripts/clock_report.tcl``)
     - 317.4 and 42.2 ps
     - 222.8 and 50.3 ps
     - 333.4 and 61.1 ps, 228.8 and 52.3 ps
   * - ``clk_cfg`` insertion and skew
     - 261.7 and 8.4 ps
     - 154.2 and 8.7 ps
     - 259.1 ps at SS

.. code-block:: text

   tx_skew: corner WC, worst lane 31.0 ps and best 21.6 ps against a budget of 35.0 ps, 0 of 68 lanes over
   tx_skew: corner BC, worst lane 20.1 ps and best 13.4 ps against a budget of 35.0 ps, 0 of 68 lanes over
   clock_report: clk_core latest u_rx.u_ret.stage[327]$_DFF_P_/CLK at 317.4 ps, earliest u_lookup.g_update[1].row_q[19]$_DFFE_PP_/CLK at 275.2 ps

The two leaves took the end lanes of group 0 from about 40 ps to 23 to 25 ps
at SS (``tx0_ctl[0]`` 23.2 ps, ``tx0_data[31]`` 24.5 ps). Without the
reconvergence credit every lane of group 0 reads 57.6 to 57.8 ps at SS, so
the leaves now reach all lane flops within a few tenths of a picosecond of
each other. The worst lanes are now those beside the west leaf buffer, which
part from the clock lane at that buffer and take the least credit.

Sign-off slack on the router's database
---------------------------------------

``signoff run signoff/rvc.toml --only slack -D variant=run7 -D
stage=5_2_route_drt`` (35 of 45 items pass):

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
     - Run 6 (router database)
   * - Setup, registers
     - -15.9 ps, 11 endpoints (``u_probe.lead[2]`` into ``u_probe.entry_line[9][3]``)
     - met
     - met
     - met
   * - Setup, TX lanes (``output_setup``)
     - -21.8 ps, 68 endpoints
     - -14.8 ps
     - -11.4 ps
     - -36.2, -32.6 and -30.3 ps
   * - Hold, TX lanes (``output_hold``)
     - -4.0 ps, 28 endpoints (``tx1_data[8]``)
     - met
     - met
     - met
   * - Hold, ``func``
     - -42.6 ps, 15 endpoints
     - -56.5 ps, 16 endpoints
     - -64.7 ps, 129 endpoints (``u_regs.cfg_rdata[11]`` into ``u_regs.counter_q[206]/SI``)
     - -0.06 ps at FF
   * - Hold, ``shift``
     - met
     - -10.6 ps, 4 endpoints
     - -17.0 ps, 9 endpoints (``u_rx.u_group0.read_gray[2]`` into ``u_read_sync.sync_stage[2]/D``)
     - -14.0 ps at FF

What this shows:

* Sign-off's functional mode checks the hold of scan inputs as well: the
  kit's scan flops hold ``SI`` to the clock whatever ``SE`` is. Leaving the
  scan inputs out of functional hold repair was therefore wrong, and the
  129 misses at FF are those links.
* Repairing hold one corner a session cost setup at SS (-89.4 ps after the
  session at FF, -15.9 ps routed) and saved no buffers. Commit cbb1aec
  puts functional hold repair back in the tree stage's two-corner session,
  scan inputs included.
* The shift session, now with ``scan_en`` free, repaired the gated links
  that run 6 missed; what is left in shift are the RX read pointer
  synchronizers' first stages, whose data inputs the shift session had left
  out with every other non-scan input. ``flow/shift_pins.tcl`` keeps the
  data inputs of flops without scan from commit cbb1aec on.
* The two TX leaves narrowed the lanes: sign-off's lane window now misses by
  21.8 ps at SS instead of 36.2, and the earliest lanes touch its hold side
  (-4.0 ps at SS), so the lanes are about as wide as the window allows from
  both sides. The window stays the locked 32 ps, and the lanes are about
  36 ps wide at SS.

The ECO on run 7
----------------

The route stage's ECO started on this database with the flow of commit
3114308, whose functional sessions leave the scan inputs out; it cannot
repair the 129 functional scan-input misses. Its repair sessions changed
248 cells (func at FF, 225 endpoints under 3 ps, worst -9.82 ps at
``u_evict.beat_data[76]/D``), 16 (shift at FF, -2.75 ps) and 11 (shift at SS,
slew on 7 nets), and its routing session started on 1,525 nets (968 named by
the access-point check). It ran at 9 threads at the lowest priority beside
the sign-off runs, and was stopped in its sixth iteration, to free the cores
for the tree of commit cbb1aec, with 26 violations left (10,119, 847, 400,
39, 26 and 26 by iteration). Its functional sessions could not have mended
the scan-input misses in any case.

Final stage and sign-off without the ECO
----------------------------------------

To measure run 7 to the end within the session, its router database was
copied to the variant ``run7d`` and taken through filler cells, the final
stage and ``signoff run signoff/rvc.toml -D variant=run7d`` without the ECO,
as run 5's variant ``drt`` was.

``signoff run signoff/rvc.toml -D variant=run7d`` (6 threads) printed:

.. code-block:: text

   SIGNOFF FAIL rvc (not signed off): 24 passed; failed: rtl, clocks, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

* ``routing``, ``drc`` and ``lvs`` pass: 0 router and 0 deck violations,
  0 shorts, 0 of 89,043 nets open.
* ``rtl`` passes every item (382 of 382 outputs, 14,271 of 14,294
  registers proved, 23 compare points on 20,000 random cycles) and failed
  only on the pending row ``rvc:rtl``; ``clocks`` passes every item (no
  clock pin over 60 ps at TT, where run 6 had 30 on its one TX leaf) and
  failed only on the row ``rvc:clocks``. Both rows are removed.
* ``record`` fails because ``runs/signoff.csv`` holds run 5's figures.
* ``slack`` is open as in the table of the router's database above (the
  final stage changed no figure).
* ``electrical`` is open on one pin 1.4 ps over the 0.32 ns slew limit at SS
  (``_066762_/Y``) and on the port-buffer rule: the 70 TX ports are driven by
  their lane gates with no buffer, which the lane design since run 6 does
  on purpose.
* ``ir``: 2.65% on VDD and 2.76% on VSS. ``power``: 56.0 mW on the workload
  run at TT. ``size``: 61,722 cells, buffers and ties aside; 64.7%
  utilization, 93,908 instances.

The project's own checks on the same database: ``scripts/tx_skew.tcl``
passes (31.0 ps at SS, 20.1 ps at FF), ``scripts/clock_report.tcl`` passes
(as on the router's database), ``scripts/vt_mix.py`` passes (SLVT 8.1% of
cells), and ``scripts/scan_shift_sim.py`` shifted all eight chains with no
bit wrong (755 s, run with run 6's chain report, since run 7 shares its
placement). The reset simulation and the TX lane proof run on the RTL, in CI.

The tree stage of commit cbb1aec
--------------------------------

The flow of commit cbb1aec was run through the tree stage on the same
placement (variant ``run8``, 3 threads), to see its hold repair before the
next full run. The two-corner session repaired setup and hold as in run 6
(12,910 and then 2,469 hold buffers, setup +18.61 ps and hold +14.81 ps in
its own view), and put the TX lanes on two leaves as in run 7. The shift
session, now with ``scan_en`` free and the non-scan data inputs kept, kept
15,735 data pins (14,169 scan inputs) and left out 28,338 functional inputs
of scan flops. It found 1,382 endpoints under its 15 ps margin, worst
-43.0 ps, and took hold to +13.1 ps with 1,994 buffers (run 6's shift
session: 625). That is 17,373 hold buffers in all (run 6: 16,082; run 7:
15,437). This tree has not been routed.

Its global routing then ran (12 threads, 19 minutes 17 seconds): 0
overflow after the router's extra iterations; setup repair on 335 endpoints
from -73.8 ps to +16.5 ps against the 20 ps margin (141 buffers, 244 resized
cells, one endpoint left under the margin), and hold repair on 222
endpoints with 227 buffers, scan inputs included (run 7: 418 and 305
endpoints, 140 and 580 buffers). Detailed routing was not started: it
would not have ended within the session.
