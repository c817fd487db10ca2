TX lane budget
==============

Every TX data and control lane must switch within 35 ps of its group clock
(``tx_fclk0`` or ``tx_fclk1``) at the block pins, on rising and falling edges,
at SS and FF with 5% OCV. The stacked die's receiver sets this figure, and it
cannot be relaxed.

A lane (``rvc_tx_lane``) is a rising-edge flop and a falling-edge flop whose
outputs meet in an SLVT ``XNOR2x2`` lane gate. The lane gate drives an SLVT
``BUFx6f`` pin buffer, and the pin buffer drives the pin. The pin buffer is
there for sign-off's port-buffer rule, which wants a buffer at every port
that switches. Each flop drives only its lane gate and one SLVT ``BUFx2``
side buffer, which ``flow/post_cts.tcl`` adds to carry the encode gates, the
scan input and any lockup latch. The forwarded clock of a group is one more
lane of exactly the same cells, sending 1010, and its pin buffer drives the
``tx_fclk`` pin. The 70 flops of a group (34 lanes and the clock lane) hang
on two leaves from one driver, with the clock lane in the middle of the group
(see Leaf skew and pin wire). The last point that the clock lane
and a data lane share is therefore a leaf buffer or the group driver, and
clock reconvergence pessimism removal takes out everything before it. What
remains is the spread of the cell arcs, OCV on the unshared path, the skew
along the leaf net and the difference in pin wire. Because the clock lane has
the same pin buffer, the buffer's delay is common to all lanes of a group,
and only its arc spread and OCV count.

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
(``DFFHQNx1``, ``DFFLQNx1``, ``XNOR2x2`` and ``BUFx6f``, all SLVT) and reads
the side buffer's cell from ``flow/post_cts.tcl``. Scan insertion swaps the
two flops for their scan twins (``SDFHx1`` and ``SDFLx1``), so the budget
uses those. The clock pin slew of the flops is taken as 15 to 25 ps. Each
cell's input slew is the output slew of the cell before it, and the loads
are:

.. list-table:: Loads in the lane budget
   :header-rows: 1

   * - Cell
     - Load
   * - Launch flop
     - Lane gate input, side buffer input and up to 0.5 fF of wire
   * - Lane gate
     - Pin buffer input and up to 0.5 fF of wire
   * - Pin buffer
     - The specification's 10 fF port load and up to 1 fF of pin wire

The kit's tables for the x2 lane gates start at 1.44 fF, above the
``BUFx6f`` input at SS (1.20 fF). The script then extrapolates linearly from
the first two points, as the timer does, and prints a note. It never reads
more than one table step beyond either end. Read at 1.44 to 1.94 fF
instead, the ``XNOR2x2`` spread at SS differs by less than 0.1 ps.

.. list-table:: Lane budget in ps, SLVT scan flops, XNOR2x2 and BUFx6f on the pin
   :header-rows: 1

   * - Contribution
     - SS
     - FF
   * - Launch flop, CLK to QN rise against fall, at 1.5 to 2.0 fF (SS) and 1.8 to 2.3 fF (FF)
     - 3.0
     - 2.2
   * - XNOR2x2, larger spread of the four arcs of one input, at 1.2 to 1.7 fF (SS) and 1.4 to 1.9 fF (FF)
     - 12.2
     - 6.3
   * - BUFx6f pin buffer, rise against fall, at 10 to 11 fF
     - 0.9
     - 0.2
   * - Arc spread, sum of the above
     - 16.1
     - 8.7
   * - OCV, 5% late on one lane and 5% early on the other, over 106 ps (SS) and 61 ps (FF) of cells
     - 10.6
     - 6.1
   * - Leaf skew (allocation)
     - 3.0
     - 3.0
   * - Pin wire (allocation)
     - 1.5
     - 1.5
   * - Total
     - 31.1
     - 19.3
   * - Margin to 35 ps
     - 3.9
     - 15.7

The rows are rounded to 0.1 ps, and the totals come from the unrounded
figures. SS is the binding corner. The arcs are taken as the worst value over
the operating window above. The side buffer is not on the lane's path, but
its input is part of the flop's load, and it keeps the flop's output slew at
28 to 34 ps at SS. The sum of the three cells' spreads is pessimistic,
because one flop edge always meets the same lane gate arc and the same pin
buffer arc.

Against the lane gate on the pin, the pin buffer costs 3.8 ps of margin at
SS. Its own spread and OCV add 0.9 ps and 2.2 ps. The lane gate spreads
2.7 ps more into the buffer's small load than into the pin, and its OCV
drops by 2.0 ps.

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

The lane cells are placed by script in a fixed pattern beside their pins,
with the pin buffer in the top row, so each pin buffer is within 5 um of its
pin. Five um of M5 (19.3 ohm/um,
0.17 fF/um) into 10 fF adds about 1 ps, and lanes differ by much less, since
they share the pattern. The allocation is 1.5 ps.

Arc figures
-----------

The script also prints the launch flops at their loads, the arcs of the XOR2
and XNOR2 cells (xp5, x1, x2) into the lane's pin buffer, and the buffers
``BUFx2``, ``BUFx3``, ``BUFx4``, ``BUFx4f`` and ``BUFx6f`` on the pin behind
the lane's gate, in LVT and SLVT at both corners. The gate rows that matter
here are:

.. list-table:: XOR2 and XNOR2 arcs in ps, into the BUFx6f pin buffer, worst over the window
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
     - 15.3
     - 12.4
     - 0.3
     - 15.3
     - 36.3
   * - SS
     - SLVT
     - XOR2x2
     - 12.7
     - 13.4
     - 0.4
     - 14.1
     - 28.5
   * - SS
     - SLVT
     - XNOR2xp5
     - 13.8
     - 12.6
     - 0.5
     - 14.2
     - 22.7
   * - SS
     - SLVT
     - XNOR2x1
     - 14.2
     - 13.4
     - 0.7
     - 14.2
     - 18.7
   * - SS
     - SLVT
     - XNOR2x2
     - 12.2
     - 8.9
     - 0.5
     - 12.2
     - 29.2
   * - FF
     - SLVT
     - XNOR2x2
     - 6.3
     - 4.3
     - 0.3
     - 6.3
     - 16.5

Behind the pin buffer, every XOR2 and XNOR2 cell spreads by 11 to 19 ps at
SS, so the drive strength of the gate matters much less than it did on the
pin. ``XNOR2x2`` still spreads least. Its spread and OCV together come to
15.1 ps at SS, about 1 ps less than ``XNOR2x1`` or ``XNOR2xp5``, whose
smaller delay does not make up for their larger spread. The LVT ``XNOR2x2``
spreads 3 ps more and has 7 ps more delay.

.. list-table:: Pin buffer arcs in ps, SLVT, on the pin behind the XNOR2x2
   :header-rows: 1

   * - Corner
     - Cell
     - Input (fF)
     - Lane gate spread
     - Rise against fall
     - Mean delay
   * - SS
     - BUFx2
     - 0.53
     - 12.3
     - 2.5
     - 36.6
   * - SS
     - BUFx3
     - 0.63
     - 12.3
     - 1.0
     - 29.2
   * - SS
     - BUFx4f
     - 1.00
     - 12.2
     - 0.3
     - 25.9
   * - SS
     - BUFx6f
     - 1.20
     - 12.2
     - 0.9
     - 22.1
   * - FF
     - BUFx6f
     - 1.45
     - 6.3
     - 0.2
     - 12.4

The buffer's input barely changes the lane gate's spread. ``BUFx4f`` would
save 0.2 ps of spread and OCV at SS. ``BUFx6f`` has the lowest load
sensitivity of these buffers (0.76 ps per fF at SS against 1.10 for
``BUFx4f``, from ``scripts/lane_sweep.py``), so lanes whose pin wires differ
stay closer together. The SLVT lane cells of both TX groups are 280 cells,
and the side buffers another 140, well inside the specification's 32% SLVT
limit.

Run the budget with ``FLOW_HOME`` set:

.. code-block:: text

   python3 scripts/lane_budget.py

It prints the arc tables and the budget of the cells found in
``rvc_tx_lane``, with a note for every table that it extrapolated, and ends
with ``lane_budget: the lane cells fit the budget at SS and FF``. It stops
with an error if a Liberty file, cell, arc, pin or table is missing, if the
lane lacks a flop or its lane gate or has any other cell, if the rising flop
is not on pin A of the lane gate, if ``flow/post_cts.tcl`` names no side
buffer, or if the cells alone use the whole 35 ps. It also stops if the lane
has no pin buffer, or if the buffer is not between the lane gate and the
port, because the port-buffer rule needs one. To see it fail, give it the
lane as it was before the pin buffer, with the lane gate on the pin, from
``tests/cases``:

.. code-block:: text

   python3 scripts/lane_budget.py tests/cases/tx_lane_no_pin_buffer.sv
   lane_budget: error: no pin buffer in tests/cases/tx_lane_no_pin_buffer.sv, the port-buffer rule needs a buffer between the lane gate and the pin

The budget error shows on a lane of undersized cells in ``tests/cases``, all
LVT with an ``XNOR2xp5`` gate and a ``BUFx2`` pin buffer, which leaves
-3.7 ps at SS:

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
* In every lane of a group, the clock lane included, the same pin buffer
  drives the pin, so that its delay is common to the group.
* Only the pin buffer and a short wire load the lane gate, only the pin wire
  loads the pin buffer, and only the lane gate and its side buffer load each
  flop.
* The flops of a group and its clock lane share one leaf net (two leaves
  from one driver from run 7 on), so that the pessimism removal described
  above applies. On the clock-tree database
  below, OpenSTA gives 46 to 52 ps of credit at SS from each group's leaf
  buffer, so this holds in the tool.

Per-lane report on the clock-tree database
------------------------------------------

The routed figures of the two-leaf groups are in runs/run7.rst: on run 7's
final database (variant ``run7d``) the worst lane is 31.0 ps at SS and
20.1 ps at FF, and no lane is over 35 ps. Run 7 predates the pin buffer, so
its lane gates drive the pins. The rest of this section is the earlier
estimate on run 5's clock-tree database.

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

The worst lane at SS is 1.6 ps over the 27.3 ps that the library budget
gave for that lane, with its gate on the pin. The end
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
offset, and the clock lane has no buffer of its own. Its pin buffer is the
same as every data lane's, so it moves no lane against the clock. Sign-off's
lane window stays a listed miss with the figures above. The attempts behind this choice are in
the run record of the lane window attempts.

What is checked, and when
-------------------------

``scripts/lane_budget.py`` has been run against the kit's Liberty files on
``rvc_tx_lane`` with its pin buffer and gave the budget above. It fails on
the lane without a pin buffer and on the all-LVT lane in ``tests/cases``.
``scripts/tx_skew.tcl`` and the lane window have also run on the
patched copy of run 5's clock-tree database with placement estimates, one
OpenROAD session a corner, without pin buffers. The lane window figures come
from the committed constraints read in that session, not from ``signoff``.
Run 9 built the lane with its pin buffer and the falling flop on the lane
gate's input A. There ``scripts/tx_skew.tcl`` gave 35.9 ps at SS, with 6
lanes over 35 ps by at most 0.9 ps, and 20.8 ps at FF, and sign-off's window
missed by 26.5 ps late and 8.9 ps early at SS (runs/run9.rst). The present
lane, with the inputs swapped, was first timed as an in-place estimate on
run 9's database (34.1 ps at SS, runs/tx_lanes_attempts.rst, attempt 5).
Run 10 built it (commit 535093e, runs/run10.rst): 34.9 ps at SS with no lane
over 35 ps, 20.6 ps at FF, and sign-off's window missed by 28.0 ps late and
7.9 ps early at SS. Runs 11 to 15, the same layout with the timing ECO and
the Vt-swap step (runs/run11.rst to run15.rst; runs 14 and 15 are release
1.0 from a clean checkout), gave the same lane figures; neither step
changes a lane cell.
