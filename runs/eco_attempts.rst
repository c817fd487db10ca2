Routed ECO convergence
======================

The timing ECO (``flow/eco.tcl``, ``make eco``) repairs setup in ``func``
and hold in both modes on the router's database of the route stage
(``5_2_route_drt.odb``, before filler cells). It holds the existing cells,
legalizes only new and resized cells, takes the wires off every net of a
changed cell and routes those nets again with ``detailed_route``, which
keeps the wires of every other net. The five tries of run 5 are listed in
the run 5 record, section Routed ECO. Each of them met about a million
violations in the router's first iteration.

The figures below come from a copy of run 5's ``5_2_route_drt.odb`` in the
variant ``eco``, at 5 threads.

What the router met
-------------------

The router's own checker (``drt::check_drc_cmd``) was run on the ECO's
database as it stood just before ``detailed_route``, in the square from
(20, 20) to (60, 60) um. The same square of run 5's router database has no
violation. The ECO's database has 8,707, and every net in them had kept its
wire:

.. list-table::
   :header-rows: 1

   * - Type
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Short
     - 7
     - 565
     - 43
     - 4,336
     - 822
     - 1
   * - Rect Only
     - 21
     - 674
     - 264
     - 376
     - 448
     - 3
   * - Min Area
     - 289
     - 75
     - 175
     - 135
     - 3
     - 0
   * - End of line (EolKeepOut, SpacingEndOfLine)
     - 43
     - 27
     - 73
     - 45
     - 29
     - 0
   * - Metal Spacing and Corner Spacing
     - 16
     - 14
     - 27
     - 36
     - 51
     - 0
   * - Enclosure
     - 0
     - 0
     - 2
     - 107
     - 0
     - 0

Of the 8,707 markers, 8,379 lie between two signal nets, 319 between a
signal net and the power grid, and 9 between a net and a cell. A typical
marker is a short of 32 by 32 nm on M6 at (32.732, 20.224) um between
``u_lookup.g_bank[0].u_bank.rdata[42]`` and ``net3040``, where the read
data net crosses a dozen other nets on the same layer. None of these nets
was touched by the repair.

Cause
-----

``extract_parasitics`` rewrites the wire of every routed net. After it, all
78,300 routed nets of the database had a different wire (``_000000_``, for
example, went from 389 wire entries and a length of 829 to 78 entries and
381), and 960 nets whose cells the repair had not touched had lost their
wire altogether. Global routing with ``-start_incremental`` and
``-end_incremental`` alone changes no wire. The ECO extracted its
parasitics in the routing session, so the router read the rewritten wires
and counted their shorts as its own. The guides and the cell moves of the
earlier tries were not the cause.

The route stage never met this, because ORFS writes ``6_final.odb`` in the
final report before it extracts.

Fix
---

You now get the input's parasitics from a session of their own
(``flow/eco_extract.tcl``), which writes a SPEF and no database. The ECO
reads that SPEF with ``read_spef``, and after routing it writes its database
before it extracts, and then the SPEF of its output, which the ``shift``
ECO reads as its input. The guides are now kept on every net that has no
wire before routing and cleared on every other net, and the ECO stops with
FLW-0972 if a net without a wire has no guide.

Results
-------

The ``func`` ECO on the copy (``build/scratch`` driver with the Makefile's
commands, variant ``eco``, 5 threads) read its input on the SPEF of
``flow/eco_extract.tcl``, which took 1.5 minutes. Before repair it read
-13.76 ps of setup (TNS -195.4 ps) and -12.21 ps of hold (TNS -1,409.7 ps).
That setup figure equals the sign-off figure of run 5 (-13.8 ps on 23
endpoints), whereas the in-session extraction of try 2 had read +86.7 ps.
Repair took setup to +2.5 ps and inserted 1,507 hold buffers, with a hold
WNS of -6.7 ps left at ``u_tx.gen_group[1].u_start.u_fall/SI``. In all,
1,537 cells changed and 3,048 nets were routed again (all with guides), on
21,748 guides.

.. list-table::
   :header-rows: 1

   * - Router step
     - Before the fix (try 4)
     - After the fix
     - Main route of run 5
   * - Pin access
     - 14 min
     - 18 min
     - 11 min
   * - Iteration 0, violations at 30%
     - 1,041,793
     - 1,129
     - 5,374
   * - Iteration 0, violations at the end
     - stopped
     - 3,262 (27.8 min, 15.4 GB peak)
     - 24,795 (25.6 min)

The 3,262 markers of iteration 0 after the fix:

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0    130      0     93      0     10      0     11      0
   EOL                 57      0     64      0     41      0      5      0      7      0      0
   Metal Spacing       81      0    158      0     19      0      9      0      7      0      0
   Recheck             42      0     37      0     44      0     18      0     12      0      6
   Short              487     33    571      6    240     10    135      1     35      4     23
   eolKeepOut         363      0    268      0    181      0     30      0     24      0      0

Note that iterations 0 to 2 run over every worker of the design even in
the router's incremental mode, so each costs about as much as a full
iteration (about 28 minutes at 5 threads). Iteration 1 took the count to
236 in 28.3 minutes, and iteration 2 stopped 2.3 minutes in, on a net that
the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_evict.beat_data\[137\]$_DFF_P_/SE does not have access point

Router stop on a kept wire
--------------------------

The scan enable pin of ``SDFHx1_ASAP7_75t_L`` has an M2 shape 1.02 um long
as well as its M1 shapes. In run 5's router database, the flop lies at
(4.914, 72.360) um, and its SE net (``net6396``, 52 pins) runs on M2 along
that shape from x = 4.869 um. Its segments end on the pin at x = 5.130 and
5.157 um, both written with an explicit extension, while the pin's
preferred access point lies at x = 6.129 um on M1. The line
x = 5.130 um is gcell line 9 (gcells of 0.57 um), an edge of the workers of
iteration 2, which are clips of 7 gcells offset by 5.

The router keeps the wire of every net that still has one, but in
iterations 0 to 2 it visits every worker, with offsets of 0, 2 and 5
gcells. A worker adds a pin to a kept net wherever a truncated segment end
or a via of that net lies on the pin inside the worker, and it stops with DRT-1231
when none of the pin's access points lies inside it too. The route stage
never meets this, because it rips up every net in those iterations and
later visits only the workers that hold markers. The cell's own row did not
change: its neighbours are ``hold9984`` and ``u_evict.stage_low[3]``
before and after the ECO, the new hold buffers went into the row below,
and the route stage database has no filler cells.

``flow/eco.tcl`` therefore takes the wires off every kept net that has a
segment end written with an explicit extension on one of its pins (within
the pin's box), with a worker edge of
iterations 0 to 2 between that end and the pin's preferred access point of
the route stage. On run 5's router database as it stands, the check names
965 nets, ``net6396`` among them. It uses the preferred access point only,
so it takes more nets than the router would stop on.

Results after the fix
---------------------

This run used the constraints and margins of the current main line (hold
margin 15 ps, setup margin 20 ps), whose scan chains end in the south rows
and whose ``scan_out`` ports carry a 400 ps output delay. Run 5's netlist
still ends its chains on the TX flops of the north rows, so before repair
setup read -302.3 ps at ``scan_out[3]`` (TNS -1,527 ps) and hold -12.21 ps
(TNS -1,409.7 ps). Setup repair could not mend the ``scan_out`` paths and
left -239.8 ps there. Hold repair inserted 5,071 buffers and left -6.7 ps
at ``u_tx.gen_group[1].u_start.u_fall/SI``. In all 5,153 cells changed,
841 nets were named by the new check, and 11,025 nets were routed again on
126,391 guides (variant ``eco_access``, 5 threads).

.. list-table::
   :header-rows: 1

   * - Router step
     - Wall time
     - Violations
   * - Pin access
     - 15.7 min
     -
   * - Iteration 0
     - 27.7 min (15.6 GB peak)
     - 19,295
   * - Iteration 1
     - 32.0 min (16.0 GB peak)
     - 1,882
   * - Iteration 2, at 70%
     - 12.5 min
     - 1,330

Iteration 2 went past the point where the run before the fix had stopped,
with no DRT-1231. The later iterations, the final violation count, the
timing of the ``func`` ECO on extracted parasitics, the ``shift`` ECO,
filler cells, the final database and the sign-off slack run had not
finished when this record was written, so the ECO stays out of the route
stage until a run gives them. The ``scan_out`` setup figures above show
that the current constraints do not suit run 5's netlist, so an ECO on it
is better timed with the constraints that it was built with.

The ECO on run 6's router database
----------------------------------

The ECO was run next on run 6's router database (``5_2_route_drt.odb``, in
a copy named ``run6e``), whose sign-off slack misses hold by 0.06 ps in
``func`` at FF and by 14.0 ps in ``shift`` at FF (11 RX FIFO scan inputs).

What its sessions saw at first
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first try read the hold of ``shift`` at FF as +7.95 ps, with no RX FIFO
scan input among the worst. A session of its own on the same database and
parasitics found no path at all into
``u_rx.u_group0.memory[2][64]/SI``, sign-off's worst, for two reasons:

* The ECO loaded the route stage's constraints and read the shift
  constraints over them, so the functional clocks (``rx_fclk0`` and the
  others) and their asynchronous clock groups stayed in the session.
* The shift constraints hold ``scan_en`` at 1, and OpenSTA passes no clock
  edge through a clock gate whose ``SE`` is held at 1, so every register
  behind a clock gate was unclocked in the session. The worst path starts
  on ``u_rx.u_ret.stage[222]``, behind ``u_rx.u_ret.u_stage_gate``.
  Sign-off times these registers.

Each ECO session now loads its mode's committed constraints alone, and the
shift constraints hold ``scan_en`` only when the flow does not set
``rvc_scan_en_free``. The tree stage's shift hold repair had the same
blindness, so every run before run 7 repaired no shift link launched behind
a clock gate before routing. With both fixes the shift session at FF reads
-13.99 ps at ``u_rx.u_group0.memory[2][64]/SI``, against sign-off's
-14.0 ps.

The functional session at FF no longer repairs the scan inputs, which are
captured only in shift, where the clock muxes select ``clk_core``; the shift
sessions repair them.

Repair sessions
~~~~~~~~~~~~~~~

Four sessions, one mode at one corner each, with a 3 ps hold margin and no
setup margin, each on the route stage's parasitics for the nets that it did
not change:

.. list-table::
   :header-rows: 1

   * - Session
     - Before repair
     - Changed
   * - func at FF
     - hold +0.35 ps (8 endpoints under 3 ps, worst ``u_probe.look_addr[3]``)
     - 8 hold buffers
   * - shift at FF
     - hold -13.99 ps (6 endpoints under 0)
     - 12 hold buffers, hold +4.7 ps
   * - shift at SS
     - hold met; 5 slew misses
     - 8 buffers on 5 nets for slew
   * - func at SS
     - setup and hold met
     - nothing

The routing session then found 954 kept nets that reach a pin away from
its access point, and routed them with the 47 nets of the new and changed
cells: 1,001 nets on their guides, with the guides of the other 88,284 nets
cleared, at 6 threads. Its first iteration took 29.8 minutes and ended with
8,986 violations, mostly ``Recheck`` and shorts on M2 and M3.

The routing session ran to its end at 6 threads in about two hours (pin
access 15.7 minutes, the first iteration 29.8). Violations by iteration:

.. code-block:: text

   8986 735 328 45 9 9 4 4 4 4 4 4 4 4 4 4 4 4 2 2 2 2 2 2 2 2 2 2 2 2 2 2 2 9 9 9 9 9 9 40 40 40 40 40 42 42 42 42

No DRT-1231 stop came. The count fell to 2 by the 19th iteration and rose
again in the router's last, stubborn-tile iterations, to 42 at the end, all
in one patch of about 5 by 5 um at (124 to 130, 84 to 90) um among the
``u_probe.link_state`` registers: shorts, spacing and end-of-line keep-outs
on M2 to M4 between nets of the route stage (``net3219``, ``net3202``,
``_046202_`` and ``clknet_leaf_216_clk_core`` among them), none of them a
net of a cell that the ECO added. These nets are among those whose kept wire
was taken off by the access-point check, so the patch is where the router
had to reroute kept nets through the densest rows without the freedom of
the route stage, which rips up every net in its first iterations.

The ECO on run 7's router database
----------------------------------

On run 7's router database the repair sessions changed 248 cells (func at
FF), 16 (shift at FF) and 11 (shift at SS, slew), and the routing session
took 1,525 nets (968 of them named by the access-point check). At 9 threads
and the lowest priority beside two sign-off runs, it went 10,119, 847, 400,
39, 26 and 26 violations in its first six iterations and was stopped there
(runs/run7.rst). So on both databases the router leaves a few dozen
violations after its full iterations, where the route stage reaches none;
the ECO is not yet a clean stage.

The ECO on run 9's router database
----------------------------------

Run 9's tree and global-route repair left little for the ECO: 10 hold
buffers at FF in ``func`` and 2 slew buffers at SS in ``shift``. The routing
session took 898 nets (875 of them named by the access-point check) and
went 8,488, 759, 364, 7, 5, 5 and 0 violations at 12 threads in 47
minutes, so the stage ended clean for the first time. The session now stops
after 24 iterations and rejects an ECO that leaves any violation, keeping
the route stage's database, so a route like those of runs 6 and 7 can no
longer reach the final stage (runs/run9.rst).

The ECO on run 10's router database (run 11)
---------------------------------------------

Run 10's repair sessions changed 96 cells (45 hold buffers in ``func`` at
FF, 34 in ``shift`` at FF, 11 slew cells in ``shift`` at SS and 6 cells
for setup in ``func`` at SS), and the routing session took 1,062 nets (876
of them named by the access-point check). Run 10 stopped it by hand in its
tenth iteration. Run 11 let the same stage run again on the same database,
at 12 threads, to its 24 iterations, in 1 hour 34 minutes:

.. code-block:: text

   9763 901 352 66 30 28 28 13 8 4 4 4 4 4 15 15 15 15 15 15 15

The first nine counts equal run 10's, so the route repeats exactly at a
fixed thread count. The count held at 4 from the tenth iteration and rose
to 15 in the 17th, the first of the router's late rip-up iterations, and
the ECO was rejected. The router's report of the last iteration
(``5_2_eco_route_drc.rpt``) holds 12 end-of-line keep-outs, 2 shorts and 1
spacing violation on M2 to M4. Twelve of them lie in one patch from (46,
210) to (51, 215) um, and the database of the last repair session has five
of the new hold buffers there (``hold26891``, ``hold26897``, ``hold26906``,
``hold26910``, ``hold26914``), each placed by legalization between routed
neighbours with no free site. The other three lie at one pin of
``u_lookup.g_bank[3].u_bank.u_ram`` (``rdata[108]``).

The repair sessions now give each new cell two free sites on either side
when they legalize it, and take the wires off the signal nets of up to 8
pins of every cell within 0.25 um and one row of a new cell. Those nets keep
the route stage's guides, so the router can move them around the new pins
(commit 4acb713). On the same database the sessions then took the wires off
73, 274, 70 and 10 such nets, and the routing session took 1,489 nets.
It went 10,179, 899, 352, 62, 30, 30, 11, 6, 3, 3 and then 1 for six
iterations, reached 0 in the 17th and ended clean after 18 iterations in
1 hour 34 minutes at 12 threads, so the ECO was accepted. Sign-off on the
result still found setup at SS short by 2.0 ps on 2 ``func`` endpoints and
hold at FF short by 1.9 ps on 1 (runs/run11.rst), which the sessions, timing
on the parasitics of the route stage's wires, had seen as met by 0.4 and
3.3 ps.

Vt swaps after the routed ECO (run 13)
--------------------------------------

The flow's own extraction of run 11's final database (``6_final.spef``)
gave the same two register misses as sign-off: setup -1.96 ps at SS to
``u_evict.head_matched`` and hold -1.52 ps at FF from ``probe_addr[8]``
(sign-off -1.86 ps). The gap is therefore not between two extractions. The
repair sessions time on the router's parasitics from before the ECO's own
routing, and the hold path runs through ``hold26838``, a buffer that the
same ECO added, whose wires the sessions could only estimate.

A second routed round would take pin access and the router's first
iterations again, about 40 minutes. A swap between the Vt flavours of a
cell keeps its footprint and its pins, so it needs no routing, and the
extraction read before the swaps still holds after them. Commit a3e6a7e
adds that step after the routed ECO and filler cells
(``flow/eco_vt.tcl``): one session a mode and corner, setup at SS moving
cells of a failing path to a faster flavour and hold at FF to a slower one,
each swap kept only if the endpoint gains, margins of 2 ps, and no cell
moved back the way an earlier session moved it. The TX lane cells, the
clock network and the macros are left alone. RVT cells, which the earlier
stages do not use, are loaded from this step on.

On run 11's database (run 13) the six sessions took 9 minutes:

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - Swaps
     - After
   * - ``func`` at FF, hold
     - -1.52 ps, 2 endpoints under 2 ps
     - ``input681``, ``hold26838``, ``input675``: BUFx2 LVT to RVT
     - +2.05 ps
   * - ``shift`` at FF, hold
     - +3.13 ps
     - none
     - +3.13 ps
   * - ``func`` at SS, setup
     - -1.96 ps, 8 endpoints under 2 ps, then 1 more
     - ``u_evict.head_matched`` (SDFHx1) and 8 AO21x1 into ``u_tx.inst_buffer``: LVT to SLVT
     - +2.31 ps
   * - ``func`` at FF, ``shift`` at FF, ``func`` at SS again
     - +2.05, +3.13, +2.31 ps
     - none
     - unchanged

The flow's timing after the step is its own extraction's. Sign-off's
figures for the same database are in runs/run13.rst.
