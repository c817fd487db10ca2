Runs 19 and 20: release 2.0 from the RTL to GDS
=================================================

Release 2.0 is the block's second revision: the RTL of the review of
release 2.0 (doc/design_review.rst, rows R2.0-1 to R2.0-11), hold repair with
the kit's delay cells (runs/hold_buffers.rst), and spare cells. Run 19 built
it from a clean checkout and judged it; run 20 continued run 19's build from
the router's database after a fault of the routed ECO that run 19's
sign-off showed, and judged it again, writing the figures of
``runs/signoff.csv``.

Both ran on a machine new to this project (15 cores, 48 GB), so their times
are not comparable with run 18's machine to the minute.

Run 19: one make signoff from a clean checkout
----------------------------------------------

``make signoff NUM_CORES=12`` in a clean clone of commit c6b14b3 with an
empty build folder, on 23 December from 09:35 to 13:02 (206 minutes 47 s).
A CI run of the same commit at 3 threads ran beside it for about 45 of
those minutes. The locked files stood beside the clone, so lock was judged.
It exited with status 2.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Notes
   * - Synthesis to placement (``3_place.odb``)
     - 09:52
     - 68,106 cells synthesized; scan stitched into 8 chains of 1,805 or 1,806 flops; 18 spare groups
   * - Clock tree and its repairs (``4_1_cts.odb``)
     - 10:02
     - setup +20.1 ps and hold +10.2 ps in the flow's session (both corners); 6,134 hold cells
   * - Shift hold step (``4_cts.odb``)
     - 10:04
     - 1,073 hold cells
   * - Global routing (``5_1_grt.odb``)
     - 10:15
     - 0 overflow, 738,070 um; setup -48.4 ps before repair and +20.0 ps after, hold +11.0 ps; 139 hold cells
   * - Detailed routing (``5_2_route_drt.odb``)
     - 11:15
     - pin access 5 min 22 s, routing 52 min 45 s (8 h 55 min of CPU), 24,622 violations after the first pass and 0 after the last
   * - Routed ECO (``5_route.odb``)
     - 12:10
     - four sessions (24 hold cells), then 36 min 53 s of routing to 0 violations
   * - Fill, Vt-swap step, final report and GDS
     - 12:27
     - no Vt swap in any of the six sessions
   * - Sign-off and the project's own scripts
     - 13:02
     -

The verdict, as printed::

    SIGNOFF FAIL rvc (not signed off): 27 passed; failed: slack, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

``tb/pending`` held only the lock's row, whose key names no check, so no
failing item counted as pending, and the verdict was FAIL rather than OPEN.
Two checks failed:

* ``slack``: the TX lane window (output items of ``func`` at SS, TT and FF,
  -30.0 ps late and -9.7 ps early at SS) and **hold in func at FF, -5.0 ps**,
  on 2 of 30,156 endpoints: ``probe_addr[9]`` and ``probe_addr[26]`` into
  ``u_probe.look_addr``. Register setup passed (+2.9 ps at SS on
  ``u_tx.inst_buffer[311]``), and so did every item of ``shift``.
* ``record``: 36 figures of release 2.0's bench had no row in
  ``runs/signoff.csv``, which still held release 1.0's figures, and four
  figures moved by more than 2%: refused probes of ``bank_stride`` (2 and 3
  against 9 and 6), excepted endpoints (890 against 970) and wire length
  (587,970 um against 668,603 um).

The project's own scripts: the clock report, the Vt mix (SLVT 8.6%), the
scan shift through all 8 chains and the reset simulation passed;
``scripts/tx_skew.tcl`` **failed at SS**: 7 lanes of group 0
(``tx0_data[2]`` and ``[4]`` to ``[9]``) over 35 ps on the falling edge's
early side, by up to 1.7 ps (36.7 ps on ``tx0_data[7]``), and passed at FF
(23.1 ps).

The hold miss and its fix
~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from a register pin at the mean clock arrival of the
port registers, which the committed constraints pick with sign-off's
``at_mean_arrival`` when they are read. The routed ECO's sessions
(``flow/eco.tcl``) and the Vt-swap step (``flow/eco_vt.tcl``) read them in
``load_design``, before the routed parasitics, so they picked the pin on a
tree without wires: ``u_tx.inst_buffer[198]/CLK``, where sign-off, on its
own extraction at FF, took ``u_rx.u_ret.evict_read_done_line[0]/CLK`` at
177.9 ps. The ECO's func session at FF then saw 4 endpoints under 0 ps and
repaired them to +3.4 ps, while sign-off read -5.0 ps on ``probe_addr[9]``.
Releases 1.0 and 1.1 had the same order and passed by luck of the pick.

Commit 342e9ec loads the design with empty constraints, reads the
parasitics and then the mode's constraints, in both scripts. On run 19's
router's database, the func session at FF then saw 9 endpoints under 0 ps,
-15.3 ps at worst (``probe_addr[34]`` into ``u_probe.look_addr[34]``), and
added 26 hold cells. Scripts that time databases before routing
(``scripts/hold_slack.tcl``, the flow's own stages) keep the old order.

Run 20: run 19 continued from the router's database
---------------------------------------------------

Run 20 pulled commits 342e9ec and 8c3df07 (the ECO fix and the pending
row of the TX lane window) into run 19's clone and ran ``make final
NUM_CORES=12``, which began again at the routed ECO, because
``flow/eco.tcl`` had changed; then ``signoff run signoff/rvc.toml --record``
and the project's own scripts side by side, as ``make signoff`` runs them.
It ran from 13:03 to 14:49: 70 minutes for ``make final`` (the four ECO
sessions, which added 31 hold cells, then 42 minutes of routing to 0
violations, fill, the Vt-swap step with no swap, the final report and
GDS), then 35 minutes for sign-off and the scripts.

The verdict, as printed::

    SIGNOFF OPEN rvc (not signed off): 27 passed; open: slack;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock passed. Slack is open on the TX lane window alone, the row
``rvc:slack:output_*`` of ``tb/pending``: late by 30.0 ps at SS, 19.3 ps at
TT and 13.8 ps at FF, and early by 9.7 ps at SS and 0.6 ps at TT. Every
register path meets setup and hold in both modes: setup +2.9 ps at SS in
func (``u_tx.inst_buffer[311]``), hold +2.9 ps in func and +3.1 ps in shift
at FF. ``record`` was not applicable because ``--record`` wrote
``runs/signoff.csv`` from this run, which is committed; a run without
``--record`` has not yet compared the file.

The project's own scripts: the clock report, the Vt mix (SLVT 8.6%), the
scan shift (8 chains, no bit wrong, 714 s) and the reset simulation passed.
``scripts/tx_skew.tcl`` failed at SS with the same figures as run 19 (7
lanes of group 0 over 35 ps, 36.7 ps at worst) and passed at FF (23.1 ps).
``make image`` and ``make views NUM_CORES=4`` ran after it in the same clone.

The per-lane skew at SS
~~~~~~~~~~~~~~~~~~~~~~~

Each TX group hangs its lane flops on two leaf buffers, one at the middle of
each half, and the clock lane's flops at the inner end of the west half
(``flow/post_cts.tcl``). In run 19, group 0's west leaf buffer stands at x =
86.9 um and the clock lane's flops at 95.9 um, 9 um east of it, which puts
7.6 ps of wire between them at SS (slew 35.2 ps at the flops' clock pins),
the most of any flop on that leaf. The east leaf buffer stands at 105.4 um,
under lanes 7, 8 and 9 (104.4 to 106.2 um), which it reaches in about 1 ps.
Those lanes therefore launch about 6 ps before the clock lane on the same
edge, and with the tree's OCV they read up to 36.7 ps on the falling edge's
early side. Releases 1.0 and 1.1 had the same structure and read 34.9 ps,
0.1 ps inside the budget, so the budget was already held by the layout's
chance. A fix belongs in the clock-tree stage: a leaf of its own for the
clock lane, at the mean arrival of the data lanes' leaves, or leaf buffers
placed where each half's mean wire delay matches the clock lane's. No run
has tried either. This is from an OpenSTA session on run 19's final
database at SS with the committed functional constraints and the flow's
final extraction (``6_final.spef``), from a script that is not kept in the
repository.

Hold buffers
------------

Hold cells by stage, from the names in each database
(``scripts/hold_buffers.sh``, runs/hold_buffers.rst), against release 1.0:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0 (run 18)
     - Release 2.0 (run 19)
     - Release 2.0 (run 20)
   * - Clock tree stage
     - 16,114
     - 6,134
     - the same database
   * - Shift hold step
     - 2,003
     - 1,073
     - the same database
   * - Global routing
     - 254
     - 139
     - the same database
   * - Routed ECO
     - 84
     - 24
     - 31
   * - Placed cells in the final database (fill aside)
     - 90,067
     - 81,065
     - 81,072

The classification by clock and path of run 19's cells, and the slack
change from each stage to the routed database that sets the 11 ps margin,
are in runs/hold_buffers.rst.

What the RTL change cost
------------------------

Release 2.0 adds 272 registers and one clock gate to release 1.1's RTL
(review row R2.0-11).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 18)
     - Release 2.0 (run 19)
   * - Registers (sign-off's size check)
     - 14,233
     - 14,505
   * - Cells synthesized
     - 66,901
     - 68,106 (+1.8%)
   * - Logic cells, buffers and ties aside
     - 61,721
     - 62,847
   * - Register setup, func at SS
     - +2.5 ps
     - +2.9 ps (``u_tx.inst_buffer[311]``)
   * - Cell area
     - 13,021 um2
     - 12,734 um2

The change costs about 1,200 synthesized cells; the hold repair with delay
cells takes out more area than that (review row R2.0-11). The path into
``probe_ready``'s register through the mirror operation pick (row R2.0-10)
is not among the five worst setup endpoints of ``clk_core`` that sign-off
lists in func at SS (+2.9 to +5.7 ps in run 19), so it meets setup by more.

Releases 1.0, 1.1 and 2.0
-------------------------

Releases 1.0 and 1.1 are run 18's figures (runs/run18.rst); release 2.0's
are run 20's, from sign-off unless a script is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 2.0
   * - Register setup, func at SS
     - +2.3 ps
     - +2.5 ps
     - +2.9 ps
   * - Register hold at FF, func and shift
     - +1.7 and +3.1 ps
     - +4.0 and +3.1 ps
     - +2.9 and +3.1 ps
   * - TX lane window at SS (pending)
     - -28.0 ps late, -7.9 ps early
     - the same
     - -30.0 ps late, -9.7 ps early (-0.6 ps early at TT)
   * - Per-lane TX skew, SS and FF (``scripts/tx_skew.tcl``, 35 ps)
     - 34.9 and 20.6 ps
     - the same
     - 36.7 ps (7 lanes over) and 23.1 ps
   * - ``clk_core`` insertion and skew at SS (``scripts/clock_report.tcl``)
     - 322.2 and 54.1 ps
     - the same
     - 330.4 and 58.6 ps
   * - ``clk_cfg`` insertion at SS
     - 256.7 ps
     - the same
     - 264.7 ps
   * - Power at TT, workload (macros)
     - 56.3 mW (29.0)
     - 56.8 mW (29.1)
     - 56.0 mW (29.3)
   * - Static IR drop, VDD and VSS
     - 2.64% and 2.80%
     - 2.64% and 2.83%
     - 2.60% and 2.88%
   * - Cells synthesized; placed, fill aside
     - 66,861; 90,067
     - 66,901; 90,074
     - 68,106; 81,072
   * - Cell area
     - 13,021 um2
     - 13,021 um2
     - 12,734 um2
   * - Hold cells in the final database
     - 18,455
     - 18,457
     - 7,377
   * - Spare cells
     - none
     - none
     - 1,098 in 18 groups, 145.7 um2
   * - Wire length (sign-off)
     - 668,603 um
     - about the same
     - 587,977 um
   * - Time to GDS at 12 threads
     - 2 h 3 min (run 18)
     - 54 min more (run 18)
     - 2 h 52 min (run 19, another machine)
   * - Detailed routing and routed ECO routing
     - 36 and 35 min (run 18)
     - 17 iterations on 931 nets
     - 58 and 37 min (run 19); 42 min of ECO routing (run 20)

Release 1.1's hold cells are release 1.0's with the ECO's 2. Release 2.0's
are run 19's 7,370 less the 24 of its routed ECO plus run 20's 31.

What failed or went unchecked
-----------------------------

* Run 19 printed SIGNOFF FAIL. Run 20 is not one ``make signoff`` from a
  clean checkout: it continued run 19's build from the router's database
  with a changed ECO script. A clean run of the final commit has not run.
* ``scripts/tx_skew.tcl`` fails at SS in runs 19 and 20 (7 lanes, up to
  1.7 ps over), a miss of a specification target; its cause is above and no
  fix has run.
* The TX lane window stays pending, as for releases 1.0 and 1.1.
* ``burst_install`` at paces 2 and 3 and ``busy_bank_one_slot`` stay strict
  expected failures (doc/verification.rst).
* ``scripts/hold_slack.tcl`` and the flow's stages before routing still read
  the constraints before the parasitics, so their input-port hold figures
  count from a reference pin picked on a tree without wires.
* The routed databases' electrical figures come from sign-off alone; no
  slew or capacitance was read at TT outside it.
