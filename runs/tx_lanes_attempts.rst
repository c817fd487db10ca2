TX lane window on run 5's clock-tree database, three attempts
=============================================================

Every figure below comes from a copy of run 5's ``4_cts.odb``, patched by
odb in one OpenROAD session a corner, with placement parasitics
(``setRC.tcl``, ``estimate_parasitics -placement``) and the committed
``constraints/rvc_func.sdc`` read after ``set ::clock_tree_built 1``. The
lane window is the worst setup and hold slack of the ``tx0_`` and ``tx1_``
ports against ``tx_fclk*``, which must both be positive. Width is 32 ps less
the sum of a lane's setup and hold slack on one edge. Centred is the worst
slack if the clock lane were moved by the ideal amount. No routed database
was timed.

Cause
-----

The window that the 30 ps setup and 8 ps hold uncertainty leave is 32 ps wide
and lies 27 ps before to 5 ps after the clock edge. The lanes had three faults
against it:

* They were centred on the clock edge, 11 ps after the window's centre (up to
  21 ps with the committed cells).
* Their late and early arrivals were 51.6 to 62.8 ps apart at SS. OCV of 5% on
  about 110 ps of unshared cells on each side takes 22 ps of that, the
  XOR arcs and the flops' extra loads up to 23 ps.
* The lanes at the ends of a group hang 18 um out on the leaf and arrive about
  7 ps after the clock lane in the middle.

Attempts
--------

1. Centre only. One LVT ``BUFx2`` in each clock lane, between its lane gate and
   pin buffer, with the committed cells. It moves the clock by 20.1 ps at SS and
   10.1 ps at FF, which centres SS. The width grows to 65.4 ps at SS, so the lanes
   stay 21.6 ps short at best.
2. Shorter unshared path, smaller arc spread, then centre. ``XNOR2x2`` lane
   gates, one SLVT ``BUFx2`` side buffer behind each of the 140 flops (so each
   flop drives only its lane gate), no pin buffer on the data lanes, and one SLVT
   ``BUFx2`` in each clock lane that also drives its pin. Without the clock lane
   buffer the lanes were 44.6 ps wide at SS and 27.8 at FF. The buffer moves the
   clock by 12.8 ps at SS and 8.0 at FF.
3. Equal leaf. Attempt 2's cells, with each group's leaf split into two
   mirrored halves, each on a ``BUFx8`` at the centre of its 36 or 34 flops
   below the old leaf buffer. The spread along each half falls, but the clock
   lane and its neighbour now sit on different half buffers, whose OCV and load
   difference add. The width rose from 44.6 to 52.4 ps at SS and from 27.8 to
   31.3 ps at FF, so this attempt was dropped.

============================================  ===============  ===============  ===============  ===============
Lane window (ps)                              SS setup / hold  SS width         FF setup / hold  FF width
============================================  ===============  ===============  ===============  ===============
Committed (patches 01, 02)                    -41.4 / 0.9      62.8             -24.6 / 13.3     33.4
Run 5's best (01 to 04)                       -28.8 / -2.4     51.6             -17.5 / 10.9     30.3
Attempt 1, centred by LVT ``BUFx2``           -22.6 / -20.7    65.4             -15.0 / 2.7      34.7
Attempt 2 without the clock buffer            -23.8 / 2.8      44.6             -16.6 / 12.5     27.8
Attempt 2, SLVT ``BUFx2`` clock buffer        -11.0 / -13.7    47.1             -8.6 / 3.0       29.1
Attempt 3 without the clock buffer            -20.4 / -4.2     52.4             -9.7 / 8.1       31.3
Attempt 2 as built, without the clock buffer  -23.9 / 2.0      44.7             -16.6 / 12.3     27.8
============================================  ===============  ===============  ===============  ===============

The last row was timed after the final legalization (largest move 1.2 um).
On that copy the per-lane report gives:

============================================  ========================  ========================
Per-lane report (ps)                          SS worst, lanes over      FF worst, lanes over
============================================  ========================  ========================
Attempt 2, SLVT ``BUFx2`` clock buffer        41.4, 51                  24.0, 0
Attempt 2 as built, without the clock buffer  28.9, 0                   21.6, 0
============================================  ========================  ========================

The worst lanes of the last row are ``tx0_ctl[1]`` rising at SS (margin
6.1 ps) and ``tx0_data[31]`` falling at FF (margin 13.4 ps).

Attempt 2's cells are the best, and the design uses them without the clock
lane's buffer. With the buffer, sign-off's lane window improves to -13.7 ps
at SS and -8.6 ps at FF, but the specification's own per-lane report fails at
SS (41.4 ps, 51 lanes over 35 ps), because the buffer moves the lanes 13 ps
off the symmetric budget. Without it, every lane is inside 35 ps at both
corners. At SS the lanes are 44.7 ps wide, so no offset can make them fit
sign-off's 32 ps window, and the specification's budget decides the offset.
Sign-off's lane window stays a listed miss at -23.9 ps setup (SS) and
-16.6 ps setup (FF).

What limits the best
--------------------

OCV on the two unshared paths, about 95 ps each at SS, is about 19 ps of the
44.7 ps width. The end lanes' leaf wire adds about 7 ps, which the Steiner
estimate at the platform's clock wire resistance gives, and which the M6
spine of the routed leaf should shorten. At FF the widest lane is 27.8 ps,
but the worst setup and the worst hold fall on different lanes, which
together span 36.3 ps, so no offset fits them at FF either.

Lines from the reports:

.. code-block:: text

   lanes: corner SS setup -23.9 (tx0_ctl[1] rise) hold 2.0 (tx1_data[16] fall) widest 44.7 (tx0_data[31] fall)
   lanes: corner FF setup -16.6 (tx0_data[31] fall) hold 12.3 (tx1_data[16] fall) widest 27.8 (tx0_data[31] fall)
   tx_skew: corner WC, worst lane 28.9 ps and best 22.2 ps against a budget of 35.0 ps, 0 of 68 lanes over
   tx_skew: corner BC, worst lane 21.6 ps and best 13.1 ps against a budget of 35.0 ps, 0 of 68 lanes over

What was run and what was not
-----------------------------

The patch scripts and the timing session were kept outside the repository.
The lane edge proof (``make tx-edge-proof``) passes with the XNOR lane, and
``signoff run --only lock,design`` passes design (lock is not applicable in
this checkout). ``scripts/lane_budget.py`` budgets the new lane (27.3 ps at SS, 18.4 ps at
FF, see the TX lane budget). The flow itself was not rerun, so
``flow/lanes.tcl`` and the lane part of ``flow/post_cts.tcl`` are untested on
a full build. Neither the testbench nor a routed database was run with the
new lane.

Attempt 4: two leaves, timed routed (run 7)
-------------------------------------------

Attempt 3 was judged on placement estimates, which in run 6 read the end
lanes' leaf at about 7 ps where the routed leaf gave 15 to 18 ps. Run 7
built the leaves into the flow (``flow/post_cts.tcl``): a group driver hung
one level higher than the old leaf buffer, and two ``BUFx12`` leaf buffers
at the middle of each half, the clock lane at the inner end of the west
half. Timed routed, on run 7's final database without its ECO (variant
``run7d``):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Run 6, routed
   * - Sign-off lane window, setup (``output_setup``)
     - -21.8 ps, 68 endpoints
     - -14.8 ps
     - -11.4 ps
     - -36.2, -32.6 and -30.3 ps
   * - Sign-off lane window, hold (``output_hold``)
     - -4.0 ps, 28 endpoints
     - met
     - met
     - met
   * - Per-lane report against 35 ps (``scripts/tx_skew.tcl``)
     - 31.0 ps, 0 over
     - not run
     - 20.1 ps, 0 over
     - 41.2 ps (20 over) and 35.3 ps (2 over)

The specification's per-lane figure now passes at both corners. Sign-off's
window misses on both sides at SS, by 21.8 ps late (``tx0_data[16]``) and
4.0 ps early (``tx1_data[8]``), so the latest and the earliest lane together
span about 57.8 ps against its 32 ps window. No offset of the clock lane can
fit them, and the row stays in
``signoff/pending`` with these figures: four attempts at the cause are
recorded here.

Attempt 5: pin buffer, and the gate's inputs swapped (run 9)
------------------------------------------------------------

Run 9 put an SLVT ``BUFx6f`` pin buffer behind every lane gate, the clock
lanes' too, for sign-off's port-buffer rule. Into the buffer's small load
the ``XNOR2x2`` spreads more than into the pin (doc/tx_lanes.rst), and on
run 9's final database without its ECO (variant ``run9d``)
``scripts/tx_skew.tcl`` gave 36.0 ps at SS, with 6 of 68 lanes over 35 ps by
at most 1.0 ps, all on the falling edge's early side (worst
``tx1_data[8]``), and 20.8 ps at FF.

The lane gate's input B spreads 8.9 ps into the buffer at SS and input A
12.2 ps, and the falling flop was on A. An estimate on the same database
swapped the two inputs of all 70 lane gates in place, kept every wire and
exchanged the pin names in its SPEF, then timed it again:

.. list-table::
   :header-rows: 1

   * - Figure, SS unless named
     - As routed
     - Inputs swapped (estimate)
   * - Per-lane report, worst lane
     - 36.0 ps, 6 over
     - 34.1 ps, 0 over (``tx1_data[12]``, rising edge, late)
   * - Per-lane report at FF
     - 20.8 ps
     - 19.1 ps
   * - Rising edge, latest and earliest column
     - 31.5 and 26.3 ps
     - 34.1 and 27.1 ps
   * - Falling edge, latest and earliest column
     - 26.0 and 36.0 ps
     - 26.5 and 33.6 ps
   * - Sign-off window, worst late (``tx_fclk1``)
     - -26.5 ps
     - -29.1 ps
   * - Sign-off window, worst early (``tx_fclk1_fall``)
     - -9.0 ps
     - -6.6 ps

The window figures come from an OpenSTA session on the committed functional
constraints, not from ``signoff``. The swap brings the specification's
per-lane figure back under 35 ps at both corners, with 0.9 ps to spare at
SS, and costs sign-off's window, which misses in any case, 2.6 ps on its
late side. The specification's budget decides, so the RTL now takes the
rising flop on pin A and the falling flop on pin B (commit after run 9); the
layout of the next run will move these figures.
