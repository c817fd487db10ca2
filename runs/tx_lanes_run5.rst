TX lane skew on run 5's clock-tree database
===========================================

All figures come from a copy of run 5's ``4_cts.odb``, timed in OpenROAD
with placement parasitics, one corner a session (SS 0.63 V 100 C, FF), 5%
OCV and 10 fF on the lane ports. Nothing here was timed on a routed
database; run5.rst has the routed figures. The trial scripts and the
patches were kept outside the repository, and two of them landed: the
falling-edge forwarded clocks in ``constraints/rvc_func.sdc`` (01) and the
corrected credit in ``scripts/tx_skew.tcl`` (02).

Where the lane figure comes from
--------------------------------

The committed ``scripts/tx_skew.tcl`` of that time gave 61.8 ps at SS (68
of 68 lanes over) and 40.4 ps at FF (44 over) on the copy, and a separate
split of every clk_core-to-port path, with both flop output edges and both
port transitions, gave the same figures. The split of the worst lane
(``tx0_data[31]``) against ``tx_fclk0`` is below. The parts add up to the
total within 0.1 ps.

=====================================================  ======  ======  ======  ======  ======  ======  ======  ======
Part (ps)                                              SS      SS      SS      SS      FF      FF      FF      FF
                                                       rise    rise    fall    fall    rise    rise    fall    fall
                                                       late    early   late    early   late    early   late    early
=====================================================  ======  ======  ======  ======  ======  ======  ======  ======
Shared tree, nominal (one leaf buffer)                 0.0     0.0     0.0     0.0     0.0     0.0     0.0     0.0
Shared tree, late less early without derates           15.4    16.6    16.5    17.7    9.7     10.6    11.8    12.8
Leaf net                                               6.8     -6.8    6.7     -6.7    7.0     -7.0    6.9     -6.9
Launch flop, QN rise against fall                      -2.4    -2.4    3.0     3.0     -1.9    0.0     0.6     0.6
Launch flop, extra load on the data lane's flop        2.9     -2.7    8.5     -8.0    2.1     -2.1    5.9     -5.8
Lane gate arcs (pin, input edge, output edge)          14.0    14.0    8.7     9.1     7.8     5.7     5.0     5.2
Lane gate, input slew                                  0.3     -0.7    0.9     -2.4    0.1     -0.4    0.5     -1.5
Output buffer                                          0.1     0.0     -0.8    0.8     0.0     -0.3    -0.2    0.2
Pin wire                                               0.0     0.0     0.0     0.0     0.0     0.0     0.0     0.0
Unshared part, late less early without derates         4.2     3.7     6.4     7.2     1.8     2.4     3.0     3.7
OCV on the unshared part                               11.3    11.3    11.8    11.2    6.4     6.4     6.8     6.4
Total (``tx_skew.tcl``)                                52.5    32.9    61.8    31.9    33.1    15.3    40.4    14.7
=====================================================  ======  ======  ======  ======  ======  ======  ======  ======

The arcs that set the gate row are B fall-to-rise against B rise-to-rise on
the rising edge (37.0 to 38.3 ps against 23.6 to 24.2 ps at SS) and A
fall-to-rise against A rise-to-fall on the falling edge. The clock lane
has the same spread, since its rising flop's output rises in one cycle and
falls in the next.

Against the written budget of 32.7 ps at SS:

* 15 to 18 ps (SS) is a fault of the measurement. ``tx_skew.tcl`` times the
  tree without derates to take the OCV off, but the timer's late and early
  tree arrivals still differ (pin capacitance ranges and slew), and the
  script counts that difference in every lane. The timer's own credit at
  the leaf buffer is 46 to 52 ps at SS and takes it off.
* The flop outputs switch with 34 to 51 ps of slew at SS, not the 15 to 25
  ps that the budget assumed, because each flop drives the other flop's
  encode gate, a scan input and in some lanes a lockup latch. The lane
  gate's spread grows from the budgeted 12.3 ps to 13 to 15 ps, and a data
  lane's flop carries up to 3.9 fF against 2.3 to 2.7 fF on the clock
  lane, which costs up to 8.5 ps.
* The leaf net adds 6.7 to 7.0 ps at both corners for a lane at the end of
  the group, against the budgeted 3 ps. This is a Steiner estimate at the
  platform's signal wire resistance (the parasitics are estimated before
  any clock exists, in ``tx_skew.tcl`` too), not the M6 spine that the
  budget assumed. A ``BUFx16f`` leaf buffer changed it by less than 0.5 ps.
* The timer's late and early spread on the unshared part (4 to 7 ps at SS)
  is not in the budget. OCV (11.2 to 11.8 ps) matches it.

Sign-off's own view adds a further error on the falling edge. With the
committed constraints the capture path of a falling-edge lane runs through
the clock lane's rising flop:

.. code-block:: text

   500.00  500.00   clock tx_fclk0 (fall edge)
    34.11  814.27 ^ tx0_leaf_buffer/Y (BUFx12_ASAP7_75t_SL)
     1.97  816.25 ^ u_tx.gen_group[0].u_clock.u_rise/CLK (SDFHx1_ASAP7_75t_SL)
           916.25 v tx_fclk0 (out)
    49.26  935.52   clock reconvergence pessimism
           -66.59   slack (VIOLATED)

The tree's falling transitions reach the leaf 26.6 ps (SS) and 20.2 ps
(FF) after the rising ones, so this derivation costs 25.2 ps of setup slack
at SS and 22.6 ps at FF.

The window that sign-off leaves
-------------------------------

The lane ports carry ``-max -35`` and ``-min 35`` against their forwarded
clock on both edges, with multicycle 0 for setup and -1 for hold, as
``signoff help timing`` prescribes for a forwarded clock (window
``[skew, -skew]`` against the pin), and the limits ask for at least 30 ps
setup and 8 ps hold uncertainty on ``tx_fclk*``. A lane must then arrive no
later than 35 - 30 = 5 ps after its clock edge (late data, early clock,
after the reconvergence credit) and no earlier than 35 - 8 = 27 ps before
it. The window is 32 ps wide and centred 11 ps before the clock edge.

Lanes that are nominally equal to their clock lane cannot meet it. OCV
alone on the two unshared paths (about 110 ps of cells each) is 11 ps at
SS and 6.5 ps at FF on the late side, against 5 ps of room. A designed
offset can centre the lanes, but the data lane's range plus the clock
lane's range must still fit in 32 ps. The widest lane measured:

=========================================  ===========  ===========
Lane checks in sign-off's view             SS (ps)      FF (ps)
=========================================  ===========  ===========
Committed constraints and cells            58.7 wide    35.2 wide
  worst slack                              -66.6        -47.2
  clock lane offset for the centre         +34.1        +30.3
  worst slack when centred                 -32.6        -16.9
Patches 01, 03 and 04                      51.6 wide    30.2 wide
  worst slack                              -28.8        -17.5
  clock lane offset for the centre         +13.2        +14.2
  worst slack when centred                 -15.6        -3.3
=========================================  ===========  ===========

The check cannot pass at SS with these cells: OCV alone takes about 22 of
the 32 ps. At FF it fails by 3.3 ps when centred, because the leaf puts the
end lanes 7 ps behind the middle ones. The same offset that centres the
lanes in sign-off's window (+13 ps) moves the early side of
``tx_skew.tcl``, whose window is the specification's symmetric 35 ps, from
29.4 to 42.4 ps at SS. The 35 ps budget and the locked uncertainties on
``tx_fclk*`` cannot both be met at SS, and that is a question for the locked limits.

Proposals and their measured effect
-----------------------------------

Each flow and constraint change was tried on the copy by odb in the
session. Patch 03 changes ``rtl/rvc_tx_lane.sv`` to an XNOR2x2 lane gate
with the encode and clear adjusted to it; 04 puts one SLVT ``BUFx2`` behind
each lane flop to take its other loads (encode gate, scan input, lockup
latch), in ``flow/post_cts.tcl``.

==============================================  =================  =================  ================
Patches applied                                 ``tx_skew.tcl``    sign-off, worst    sign-off, widest
                                                SS / FF (ps)       SS / FF (ps)       SS / FF (ps)
==============================================  =================  =================  ================
none                                            61.8 / 40.4        -66.6 / -47.2      58.7 / 35.2
02 (credit in ``tx_skew.tcl``)                  46.4 / 29.6        -66.6 / -47.2      58.7 / 35.2
02, 01 (falling-edge clocks)                    46.4 / 29.6        -41.4 / -24.6      62.8 / 33.4
02, 01, 03 (XNOR2x2 lane gate)                  not timed          -34.3 / -22.9      57.9 / 34.0
02, 01, 04 (side buffers)                       not timed          -30.8 / -18.4      55.7 / 28.5
02, 01, 03, 04                                  33.8 / 22.5        -28.8 / -17.5      51.6 / 30.2
02, 01, 03, 04, ``BUFx2`` in the clock lane     not timed          -19.2 / -9.2       53.6 / 31.4
==============================================  =================  =================  ================

The patched ``tx_skew.tcl`` was run on the copy (46.4 ps with 58 lanes over
at SS, 29.6 ps with none over at FF). The figure for 01, 03 and 04 comes
from the same computation in the split, which gave the patched script's
figures exactly on the unchanged copy. The side-buffer section of
the patched ``post_cts.tcl``, run alone on the copy, placed 140 buffers and
reproduced the trial. The lane edge proof passes with the XNOR lane and
fails with an XNOR cell under the old encoding. ``signoff run --early`` on
the copy passes sdc, constrained and exceptions with the patched
constraints, as with the committed ones.

For the next run, 03 and 04 are to follow 01 and 02. Together they bring
the project's own lane figure to 33.8 ps at SS and 22.5 ps at FF on the
clock-tree copy, with 1.2 ps left at SS, which routing can take. Sign-off's
lane checks will still fail (-28.8 ps at SS, -17.5 ps at FF). A designed
clock lane delay is not proposed: it cannot pass sign-off at SS, it breaks the
specification's symmetric budget at SS, and no delay that was tried is the
same at both corners (``BUFx2``: +15.1 ps at SS, +8.9 ps at FF).

Not checked
-----------

No routed database was timed, so the leaf and pin wires are Steiner
estimates. The global-routed copy could not be used, because
``read_guides`` gives no parasitics. The XNOR lane was timed by swapping
the cell in the copy, not from a new synthesis, and its encode gates will
differ. The full testbench did not run with the XNOR lane.
