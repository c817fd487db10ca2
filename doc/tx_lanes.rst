TX lane budget
==============

Every TX data and control lane must switch within 35 ps of its group clock
(``tx_fclk0`` or ``tx_fclk1``) at the block pins, on rising and falling edges,
at SS and FF with 5% OCV. The stacked die's receiver sets this figure, and it
cannot be relaxed.

A lane (``rvc_tx_lane``) is a rising-edge flop and a falling-edge flop whose
outputs meet in an SLVT ``XNOR2x2`` lane gate, which drives the pin itself.
There is no pin buffer. Each flop drives only its lane gate and one SLVT
``BUFx2`` side buffer, which ``flow/post_cts.tcl`` adds to carry the encode
gates, the scan input and any lockup latch. The forwarded clock of a group is
one more lane of exactly the same cells, sending 1010, and its ``XNOR2x2``
drives the ``tx_fclk`` pin. The 70 flops of a group (34 lanes and the clock
lane) hang on two leaves from one driver, with the clock lane in the middle of
the group (see Leaf skew and pin wire). The last point that the clock lane
and a data lane share is therefore a leaf buffer or the group driver, and
clock reconvergence pessimism removal takes out everything before it. What remains is the spread of the cell arcs, OCV on the
unshared path, the skew along the leaf net and the difference in pin wire.

Because the clock lane and the data lanes are the same path, the lanes are
centred on the clock edge, which is where the specification's symmetric
35 ps budget puts them. Sign-off's lane window is not centred on the edge,
and the lanes do not fit it (see the sign-off lane window below).

Budget
------

The arc figures below come from ``scripts/lane_budget.py``, which reads the
kit's Liberty files (SIMPLE, INVBUF and SEQ libraries, SS at 0.63 V and 100 C,
FF at 0.77 V and 0 C) and interpolates their delay tables. They are library
arc figures, not layout results. Leaf skew and pin wire are allocations,
derived in the next section.

The script budgets the cells that ``rvc_tx_lane`` instantiates
(``DFFHQNx1``, ``DFFLQNx1`` and ``XNOR2x2``, all SLVT) and reads the side
buffer's cell from ``flow/post_cts.tcl``. Scan insertion swaps the two flops
for their scan twins (``SDFHx1`` and ``SDFLx1``), so the budget uses those.
Each flop is loaded with its lane gate input, the side buffer input and up to
0.5 fF of wire. The lane gate's input slew is the flops' output slew at that
load, and its load is the specification's 10 fF port load plus up to 1 fF of
pin wire. The clock pin slew of the flops is taken as 15 to 25 ps.

.. list-table:: Lane budget in ps, SLVT scan flops and XNOR2x2 on the pin
   :header-rows: 1

   * - Contribution
     - SS
     - FF
   * - Launch flop, CLK to QN rise against fall, at 1.5 to 2.0 fF (SS) and 1.8 to 2.3 fF (FF)
     - 3.0
     - 2.2
   * - XNOR2x2, larger spread of the four arcs of one input, at 10 to 11 fF
     - 9.5
     - 6.0
   * - Arc spread, sum of the above
     - 12.5
     - 8.1
   * - OCV, 5% late on one lane and 5% early on the other, over 103 ps (SS) and 58 ps (FF) of cells
     - 10.3
     - 5.8
   * - Leaf skew (allocation)
     - 3.0
     - 3.0
   * - Pin wire (allocation)
     - 1.5
     - 1.5
   * - Total
     - 27.3
     - 18.4
   * - Margin to 35 ps
     - 7.7
     - 16.6

The rows are rounded to 0.1 ps, and the totals come from the unrounded
figures. SS is the binding corner. The arcs are taken as the worst value over
the operating window above. The side buffer is not on the lane's path, but
its input is part of the flop's load, and it keeps the flop's output slew at
28 to 34 ps at SS. The sum of the two cells' spreads is pessimistic, because
one flop edge always meets the same lane gate arc.

Leaf skew and pin wire
----------------------

A group takes a 34 um slot of the north edge, and its 35 pins span about
33 um. The plan gave the leaf a horizontal spine on M6 at twice the minimum
width, with an Elmore difference of about 1 ps between its nearest and
farthest flop, and allocated 3 ps. The flow does not build a spine: the
router routes the leaf under the tree's double-width rule on the layers that
it picks. On run 6's routed database one leaf buffer drove all 70 flops of a
group from below its middle, and the end lanes, about 18 um from the clock
lane, came 15 to 18 ps later than the middle lanes at SS (41.2 ps against
22.5 ps for the worst and best lane, ``runs/run6.rst``), far over the
allocation.

From run 7 on, ``flow/post_cts.tcl`` gives each group two leaves from one
driver: a leaf buffer at the middle of each half (the clock lane and the
lanes west of it, and the lanes east of it), and the group driver halfway
between them. The clock lane sits at the inner end of the west half and the
end lanes at the outer ends, so both lie a quarter of the group's width from
their leaf buffer, and no lane is farther than that. A lane of the east half
parts from its clock at the group driver, so the two leaf buffers' own
delays fall in its unshared path. The group driver hangs on the net above the
old leaf buffer, so the lanes keep their depth in the tree.

The lane cells are placed by script in a fixed pattern beside their pins, so
each lane gate is within 5 um of its pin. Five um of M5 (19.3 ohm/um,
0.17 fF/um) into 10 fF adds about 1 ps, and lanes differ by much less, since
they share the pattern. The allocation is 1.5 ps.

Arc figures
-----------

The script also prints the launch flops at their loads and the arcs of the
XOR2 and XNOR2 cells (xp5, x1, x2) on the pin, in LVT and SLVT at both
corners. The rows that matter here are:

.. list-table:: XOR2 and XNOR2 arcs in ps, on the pin, worst over the window
   :header-rows: 1

   * - Corner
     - Vt
     - Cell
     - A spread
     - B spread
     - A against B
     - All arcs
     - Mean delay
   * - SS
     - LVT
     - XNOR2x2
     - 11.8
     - 9.7
     - 0.4
     - 11.8
     - 59.5
   * - SS
     - SLVT
     - XOR2x2
     - 13.0
     - 15.9
     - 0.4
     - 15.9
     - 47.8
   * - SS
     - SLVT
     - XNOR2x1
     - 17.6
     - 15.0
     - 0.7
     - 17.6
     - 45.9
   * - SS
     - SLVT
     - XNOR2x2
     - 9.5
     - 7.7
     - 0.5
     - 9.5
     - 48.7
   * - FF
     - SLVT
     - XNOR2x2
     - 6.0
     - 4.5
     - 0.3
     - 6.0
     - 26.3

On the pin, the x1 and xp5 cells spread by 15 to 50 ps at SS, so only the x2
cells are candidates. ``XNOR2x2`` spreads 6 ps less than ``XOR2x2`` at SS. The
LVT ``XNOR2x2`` has about the same spread, but 11 ps more delay, which costs
another 1 ps of OCV. The SLVT lane cells of both TX groups are 210 cells, and
the side buffers another 140, well inside the specification's 32% SLVT limit.

Run the budget with ``FLOW_HOME`` set:

.. code-block:: text

   python3 scripts/lane_budget.py

It prints the arc tables and the budget of the cells found in
``rvc_tx_lane``, and ends with ``lane_budget: the lane cells fit the budget``.
It stops with an error if a Liberty file, cell, arc, pin or table is
missing, if the lane has no cell for one of its three roles or has any other
cell (a pin buffer, for example), if the rising flop is not on pin B of the
lane gate, if ``flow/post_cts.tcl`` names no side buffer, or if the cells
alone use the whole 35 ps. To see it fail, give it the lane with an LVT
``XNOR2xp5`` gate from ``tests/cases``:

.. code-block:: text

   python3 scripts/lane_budget.py tests/cases/tx_lane_weak_gate.sv
   lane_budget: error: lane cells alone exceed the 35 ps budget at SS

Conditions
----------

The figures hold only if the lane keeps the cells that the budget assumed:

* The lane cells are instantiated in ``rvc_tx_lane`` and marked so that
  repair and resizing leave them alone. A resized or swapped cell voids the
  table above.
* In every lane of a group, the clock lane included, the rising-edge flop
  drives the same lane gate input (B in ``rvc_tx_lane``). The budget uses the
  larger per-input spread. For ``XNOR2x2`` the all-arcs column is no larger,
  so a pin swap would cost nothing here, but it would for ``XOR2x2``.
* Only the pin wire loads the lane gate, and only the lane gate and its side
  buffer load each flop.
* The flops of a group and its clock lane share one leaf net (two leaves
  from one driver from run 7 on), so that the pessimism removal described
  above applies. On the clock-tree database
  below, OpenSTA gives 46 to 52 ps of credit at SS from each group's leaf
  buffer, so this holds in the tool.

Per-lane report on the clock-tree database
------------------------------------------

The routed figures of the two-leaf groups are in runs/run7.rst: on run 7's
final database (variant ``run7d``) the worst lane is 31.0 ps at SS and
20.1 ps at FF, and no lane is over 35 ps. The rest of this section is the
earlier estimate on run 5's clock-tree database.

``scripts/tx_skew.tcl`` reports the skew of every lane against its forwarded
clock, per corner, rise and fall. It was run on a patched copy of run 5's
clock-tree database (``4_cts.odb`` of the ``base`` variant). The patches
put every lane gate on the SLVT ``XNOR2x2``, add the 140 side buffers,
remove the pin buffers and legalize the placement (largest move 1.2 um).
The parasitics are placement estimates, not extracted, and no routed
database was timed.

.. list-table:: Worst lane skew, patched copy of run 5's clock-tree database
   :header-rows: 1

   * - Corner
     - Worst lane
     - Edge
     - Skew (ps)
     - Margin to 35 ps (ps)
     - Lanes over
   * - SS
     - ``tx0_ctl[1]``
     - rising
     - 28.9
     - 6.1
     - 0 of 68
   * - FF
     - ``tx0_data[31]``
     - falling
     - 21.6
     - 13.4
     - 0 of 68

.. code-block:: text

   tx_skew: corner WC, worst lane 28.9 ps and best 22.2 ps against a budget of 35.0 ps, 0 of 68 lanes over
   tx_skew: corner BC, worst lane 21.6 ps and best 13.1 ps against a budget of 35.0 ps, 0 of 68 lanes over

The worst lane at SS is 1.6 ps over the library budget's 27.3 ps. The end
lanes' leaf wire in the placement estimate (about 7 ps, against the 3 ps
allocation) is the likely cause, and the M6 spine of the routed leaf should
shorten it.

Sign-off lane window
--------------------

Sign-off checks the lanes against ``tx_fclk*`` with the locked 30 ps setup
and 8 ps hold uncertainty. That leaves a window from 27 ps before to 5 ps
after the clock edge, 32 ps wide and centred 11 ps before the edge. On the
same patched copy, sign-off's lane window gives:

.. list-table:: Sign-off lane window, same patched copy
   :header-rows: 1

   * - Corner
     - Setup slack (ps)
     - Hold slack (ps)
     - Lane width (ps)
   * - SS
     - -23.9
     - 2.0
     - 44.7
   * - FF
     - -16.6
     - 12.3
     - 27.8

The lanes are 44.7 ps wide at SS, so no offset of the clock lane can make
them fit a 32 ps window. An offset only trades the sign-off figures against
the specification's own budget. A SLVT ``BUFx2`` after the clock lane's gate
moves the clock by 13 ps at SS and 8 ps at FF. It improves sign-off's worst
slack to -13.7 ps at SS and -8.6 ps at FF, but the per-lane report then fails
at SS (worst lane 41.4 ps, 51 lanes over 35 ps), because the lanes sit 13 ps
off the symmetric budget. The specification's budget therefore decides the
offset, and the clock lane has no buffer. Sign-off's lane window stays a
listed miss with the figures above. The attempts behind this choice are in
the run record of the lane window attempts.

What is checked, and when
-------------------------

``scripts/lane_budget.py`` has been run against the kit's Liberty files and
gave the budget above, and it fails on the lane in ``tests/cases``.
``scripts/tx_skew.tcl`` and the lane window have run on the patched copy of
run 5's clock-tree database with placement estimates, one OpenROAD session a
corner. The lane window figures come from the committed constraints read in
that session, not from ``signoff``. The flow has not been rerun
with the new lane, so neither the lane checks of ``signoff`` nor
``scripts/tx_skew.tcl`` have run on a routed database of it.
