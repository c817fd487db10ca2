Paignton-RVC integration notes
==============================

``rvc`` is delivered as one flat hard block, 155.683 x 231.525 um, with a
core of 151.578 x 227.340 um. It sits beside its LLC slice, which connects
on the west edge, with the die-to-die PHY and bond field of the stacked die
along its north edge. Its register port, resets, scan ports and core clock
are on the south edge, and its east edge has no pins. Signals use M2 to M7
inside the block, and M8 and M9 carry only the power mesh. The behaviour at
every port and register is specified in the Paignton-RVC interface
document, and this note covers what you need to place, clock, reset and
supply the block.

The block is not signed off. This note describes the head of the
repository: release 2.0, the block's second revision, with the fixes of
design review rows D1 to D13. It keeps the pins, their order, the outline,
the macros and their places, the clocks, the resets and the constraints of
releases 1.0 and 1.1, and changes the RTL, the hold repair and the spare
cells. Run 25 built it from the RTL at commit 00eef3e (runs/run25.rst), and
the items of Not checked below and the views are run 25's. The pin
positions and the scan
chains are run 23's (runs/run23.rst), which built the RTL
before rows D10 to D13 with the same pins, and the clock insertion, TX
lane, power and IR figures are those of run 22 (runs/run22.rst). Each
figure names its run, and run 25's are in its record. Release
2.0 as first laid out is run 20's (runs/run19.rst), and releases 1.0 and
1.1 stay as run 18 built them at commit 6bd736e (runs/run18.rst).
Figures that rest on the kit's typical-only SRAM views (power, IR drop and
any path through an SRAM) are estimates.

Ports by edge
-------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Clock
     - Budget outside the block
   * - West, north to south
     - ``ret_``, ``evict_``, ``probe_``
     - 621
     - ``clk_core``
     - 400 ps input and output delay, from the mean clock arrival at the port registers
   * - North, west to east
     - ``rx0_`` with ``rx_fclk0`` and ``rst_rx0_n``, ``rx1_`` with ``rx_fclk1`` and ``rst_rx1_n``, ``tx0_`` with ``tx_fclk0``, ``tx1_`` with ``tx_fclk1``
     - 142
     - own group clocks
     - RX valid 170 ps either side of each edge, TX within 35 ps of the group clock, at the pins
   * - South, west to east
     - ``scan_in`` and ``scan_out`` of chains 0 to 3 below their chains, then ``cfg_``, the other ``scan_`` ports, ``rst_core_n``, ``rst_cfg_n``, ``clk_cfg_out``, ``clk_core`` at the southeast corner
     - 129
     - ``clk_cfg`` for ``cfg_``, ``clk_core`` in shift for ``scan_``
     - 1,000 ps for ``cfg_``, 3,000 ps for ``scan_``
   * - East
     - none
     - 0
     -
     -

Every input is timed with a ``BUFx4_ASAP7_75t_L`` driver. The LLC slice
ports are timed with a 5 fF load and every other port with 10 fF.

The pin positions below were read from run 23's final DEF. Releases 1.0
and 1.1 and run 19 have the same positions, but for the scan ports, which
follow the chain ends of each placement. Positions
are the pin centres along the edge, in um from the die's southwest corner
(x for the north and south edges, y for the west edge).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position (um)
     - Pitch (um)
   * - West: ``probe_addr``, ``probe_id``, ``probe_ready``, ``probe_valid``
     - M4
     - 52
     - 2.172 to 20.892
     - 0.336 to 0.384
   * - West: ``evict_data``, ``evict_addr``, ``evict_last``, ``evict_ready``, ``evict_valid``
     - M4
     - 301
     - 21.228 to 131.148
     - 0.336 to 0.384
   * - West: ``ret_data``, ``ret_last``, ``ret_hit``, ``ret_id``, ``ret_ready``, ``ret_valid``
     - M4
     - 268
     - 131.532 to 229.356
     - 0.336 to 0.384
   * - North: ``rst_rx0_n``, ``rx0_ctl``, ``rx0_data``, ``rx_fclk0`` at 22.956
     - M5
     - 36
     - 4.524 to 40.428
     - 1.008 to 1.056
   * - North: ``rst_rx1_n``, ``rx1_ctl``, ``rx1_data``, ``rx_fclk1`` at 59.916
     - M5
     - 36
     - 41.436 to 77.340
     - 1.008 to 1.056
   * - North: ``tx0_ctl``, ``tx0_data``, ``tx_fclk0`` at 96.300
     - M5
     - 35
     - 78.348 to 114.252
     - 1.008 to 1.056
   * - North: ``tx1_ctl``, ``tx1_data``, ``tx_fclk1`` at 133.212
     - M5
     - 35
     - 115.308 to 151.164
     - 1.008 to 1.056
   * - South: ``scan_in[0]`` to ``scan_in[3]`` and ``scan_out[0]`` to ``scan_out[2]``, each below the first or last flop of its chain
     - M5
     - 7
     - 5.004 to 72.828
     - none
   * - South: ``cfg_`` (AXI4-Lite, write then read channels)
     - M5
     - 107
     - 96.588 to 142.380
     - 0.432
   * - South: ``scan_mode``, ``scan_en``, then ``scan_in`` of chains 7 to 4 and ``scan_out`` of chains 3 to 7
     - M5
     - 11
     - 142.812 to 147.132
     - 0.432
   * - South: ``rst_core_n``, ``rst_cfg_n``, ``clk_cfg_out``, ``clk_core``
     - M5
     - 4
     - 150.588 to 153.180
     - 0.432

The scan stitching places the ``scan_in`` and ``scan_out`` pins of each
chain below its first and last flop, so their positions follow the
placement of a run; every other pin is placed by the floorplan. Each lane
group's clock pin sits in the middle of its 34 lanes. The lanes of
a group are edge-aligned (TX) or centre-aligned (RX) at the block pins, so
the wiring from the pins to the PHY must keep the lanes of a group matched
to their clock.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Direction
     - Frequency
     - Relation
   * - ``clk_core``
     - in
     - 1.0 GHz
     - main clock from the chip clock tree
   * - ``clk_cfg_out``
     - out
     - 500 MHz
     - ``clk_cfg``, the divide-by-2 of ``clk_core``, synchronous
   * - ``tx_fclk0``, ``tx_fclk1``
     - out
     - 1.0 GHz
     - generated from ``clk_core``, one per TX lane group
   * - ``rx_fclk0``, ``rx_fclk1``
     - in
     - 1.0 GHz
     - forwarded by the stacked die, asynchronous to ``clk_core`` and to each other

.. list-table:: Clock insertion in run 22, from the pin, ps
   :header-rows: 1

   * - Clock
     - Pin
     - Limit
     - SS
     - FF
     - Mean at the port registers, SS and FF
   * - ``clk_core``
     - ``clk_core``, south
     - 350, skew 80
     - 318.7, skew 47.8
     - 218.5, skew 49.1
     - 289.4 and 194.6
   * - ``clk_cfg``
     - from ``clk_core``, through the divider
     - 420
     - 267.0, skew 8.9
     - 158.2, skew 8.9
     - 257.6 and 151.4
   * - ``rx_fclk0``, ``rx_fclk1``
     - north, in their groups
     - none
     - 158.6 and 161.2, skew 17.7 and 19.3
     - 96.9 and 100.4, skew 12.1 and 15.0
     - 141.5 and 86.8, 142.8 and 88.1

Insertion and skew come from ``scripts/clock_report.tcl`` on run 22's final
database, and the mean arrivals from sign-off's timing of it. The 350 ps cap on ``clk_core`` matches the
neighbouring slices. Drive every slice's ``clk_core`` pin with the same
arrival, and balance the chip tree against the insertion above at both
corners, because the LLC ports between this block and its slice are timed
from the mean arrival at the port registers (289.4 ps at SS). A difference
in insertion between this block and its slice comes straight off the 400 ps
budgets of those ports.

The RX clocks must have the frequency of ``clk_core``, at any phase, and the
stacked die must send at most one flit per cycle of its clock. Each RX group
has an 8-entry FIFO, and a sustained frequency offset would overflow it and
take the link down. The TX clocks run whenever ``clk_core`` runs and the core
domain is out of reset.

AXI fabric clock
~~~~~~~~~~~~~~~~

The ``cfg_`` port runs on ``clk_cfg``, and the block forwards that clock on
``clk_cfg_out``. Clock the AXI4-Lite fabric from ``clk_cfg_out``. Do not
divide ``clk_core`` yourself, because ``clk_cfg`` rises on every other
``clk_core`` edge, and which one depends on when the core reset was
released. The 1,000 ps input and output budgets of ``cfg_`` count from the
mean arrival of ``clk_cfg`` at the block's port registers, as the LLC port
budgets do for ``clk_core``. Take the delay from that arrival to the
``clk_cfg_out`` pin from the block's netlist, SPEF and SDC, and add it when
you time the fabric.

``clk_cfg_out`` stops low while the core domain is in reset. An AXI
transfer in progress then pauses and completes after the release, because a
core reset keeps the register contents.

Port budgets
------------

.. list-table:: Budgets outside the block and run 22's figures
   :header-rows: 1

   * - Ports
     - Mode
     - Budget outside the block
     - Run 22
   * - ``evict_``, ``probe_``, ``ret_``
     - ``func``
     - 400 ps input and output delay on ``clk_core``, from the mean arrival at the port registers
     - setup and hold met at SS, TT and FF; port register arrivals within sign-off's port skew (the divider listed as clocked apart)
   * - ``cfg_``
     - ``func``
     - 1,000 ps input and output delay on ``clk_cfg``, from its mean arrival
     - setup and hold met at SS, TT and FF
   * - ``scan_``, functional inputs
     - ``shift``
     - 3,000 ps input and output delay on ``clk_core``, inputs changing from 1 ns after the edge
     - setup and hold met at SS, TT and FF
   * - ``tx0_``, ``tx1_``
     - ``func``
     - every lane within 35 ps of its group clock at the pins, both edges
     - see below
   * - ``rx0_``, ``rx1_``
     - ``func``
     - valid from 170 ps before to 170 ps after each ``rx_fclk`` edge at the pins
     - setup and hold met at SS, TT and FF

Forwarded-clock link at the pins
--------------------------------

Each TX group launches its lanes and its clock from flops on two leaves of
one group driver, so the lanes switch with their clock edge.
``scripts/tx_skew.tcl`` (``make tx-skew``) gives every lane's offset from
its clock at the pins on both edges, at SS and FF with 5% OCV. In runs 10
to 15, with the lane gate inputs swapped, every lane meets 35 ps: the worst is
34.9 ps at SS (``tx0_data[7]``, on the falling edge's early side) and
20.6 ps at FF. Run 9, before the swap, gave 35.9 ps at SS, with 6 of 68
lanes over by at most 0.9 ps. **Release 2.0 misses it at SS**: runs 19 and
20 give 36.7 ps, with 7 lanes of group 0 (``tx0_data[2]`` and ``[4]`` to
``[9]``) over by up to 1.7 ps on the falling edge's early side, and 23.1 ps
at FF (cause in runs/run19.rst). Run 22 gives 35.8 ps at SS with 3 lanes
of group 0 over by up to 0.8 ps, and 21.5 ps at FF.
Sign-off's window check of the same lanes, with the 30 ps setup
uncertainty of ``tx_fclk*``, misses in run 22 by 29.1 ps at SS and 13.6 ps
at FF late, and by 8.8 ps at SS early (run 20: 30.0, 13.8 and 9.7 ps;
releases 1.0 and 1.1: 28.0, 13.4 and 7.9 ps). Sign-off's window, which is narrower than
the specification's per-lane budget by the locked uncertainty, stays open.

Every TX lane and clock pin is driven by an SLVT ``BUFx6f`` pin buffer
behind the lane gate, fixed in the top row at its pin.

The RX lanes are captured on both edges of their own clock, in an 8-entry
FIFO a group, and cross into ``clk_core`` through Gray pointers.

Resets
------

All four resets are active low and asynchronous, and each is synchronized in
its own domain. In the core and register domains the reset reaches the logic
two cycles after the synchronizer. What each reset does alone, in
mid-traffic, is given in the interface document.

.. list-table::
   :header-rows: 1

   * - Reset
     - Edge
     - Domain
     - Hold low for at least
   * - ``rst_core_n``
     - south
     - ``clk_core`` and the divider
     - 4 cycles of ``clk_core``, with the clock running
   * - ``rst_cfg_n``
     - south
     - ``clk_cfg``
     - 4 cycles of ``clk_cfg``, or release it while ``clk_cfg`` is stopped
   * - ``rst_rx0_n``, ``rst_rx1_n``
     - north
     - ``rx_fclk0``, ``rx_fclk1``
     - 4 cycles of the RX clock, with the clock running

At power-up, use this order:

#. Assert all four resets and start ``clk_core``. The stacked die starts
   ``rx_fclk0`` and ``rx_fclk1``.
#. Release ``rst_rx0_n`` and ``rst_rx1_n``.
#. Release ``rst_core_n`` and ``rst_cfg_n``, in either order. ``clk_cfg``
   and ``clk_cfg_out`` start with the core, and the register domain leaves
   reset a few ``clk_cfg`` cycles later.
#. Write ``CTRL.LINK_EN`` = 1 once the stacked die is ready. The link is up
   when ``STATUS[0]`` is 1, after the 256-cycle mirror clear and the train
   acknowledgment. The train flit leaves no sooner than 2,048 core cycles
   after ``rst_core_n`` is released, so the link comes up a little over
   2,048 cycles after the release at the earliest.

Any other order is safe. ``rst_cfg_n`` may be released while ``clk_cfg`` is
stopped, because its synchronizer was cleared at assertion and the register
domain then resets when ``clk_cfg`` starts. An RX reset that is asserted
before the core domain leaves reset sets no error bit. The link stays down
until both RX resets are released, and then trains if ``CTRL.LINK_EN`` is 1.
Resets are held inactive in ``shift``.

Slice contract
--------------

The LLC slice must meet the contract in the "Contract of the slice" section
of the interface document. It never probes a line that it has presented on
``evict_`` and the block has not yet accepted, so a probe for a line is taken
only after the cycle in which that line's second eviction beat was taken. It
never evicts a line that it has not received as a miss from memory or as a
hit from this block. Request ids need not be unique, answers come back in any
order, and the slice reads memory only after a miss answer.

Scan
----

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``,
balanced and ordered by placement, of 1,995 or 1,996 flops each in run 23 (1,805 or 1,806 in run 19),
with lockup latches where a chain crosses between clock edges. For shift,
hold ``scan_mode`` and ``scan_en`` at 1 and run ``clk_core`` at 100 MHz.
Every chain then runs on the ``clk_core`` pin, the RX clocks are not needed,
the resets are held inactive, and ``clk_cfg_out`` carries ``clk_core``.
Change ``scan_in`` and the functional inputs from 1 ns after the clock edge.
A chain load takes about 20.0 us. In functional use ``scan_mode`` and
``scan_en`` must be 0.

``scripts/scan_shift_sim.py`` shifted every chain of run 23's final netlist
with no bit wrong (1,322 s; 714 s on run 20's). The reset synchronizers and the RX FIFO write pointers
are not on the chains. The block is timed in two modes, ``func`` and
``shift``, so capture at speed is not part of its sign-off.

Hand-off views
--------------

After ``make signoff`` (or ``make final``), ``make views`` writes these to
``build/views`` and lists them. Each Liberty view is written in its own
session with the functional SDC less its driving cells, so that the chip
level sets its own.
For the head, ``make views NUM_CORES=4`` wrote them from run 25's
database in under 4 minutes, after sign-off (run 24's in under 8, run 20's in about 4). None of them is committed. The netlist holds
RVT cells, which the Vt-swap step takes for hold repair, as well as LVT and
SLVT cells, so a flow that reads it needs the kit's views of all three.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rvc.gds``
     - layout of the block. The kit's SRAM macros have no layout and appear as empty cells of their LEF size.
   * - ``rvc.lef``
     - abstract with pins and obstructions, M8 and M9 included
   * - ``rvc_SS.lib``, ``rvc_FF.lib``
     - timing model of the block in ``func`` at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - ``rvc.v``
     - final netlist, with scan stitched
   * - ``rvc_SS.spef``, ``rvc_FF.spef``
     - extracted parasitics for each corner. The kit has one set of extraction rules, so the two files hold the same extraction.
   * - ``rvc_func.sdc``, ``rvc_shift.sdc``
     - constraints of each mode as read by the timer, with every query resolved

The kit's SRAM views are typical-only abstracts. Every view or figure that
rests on them is an estimate: the Liberty model, the timing through the
SRAMs in the SPEF-based timing, and the power. Whether the block has passed
sign-off, and against which figures, is stated in the README's table of
targets and results.

Power and IR drop
-----------------

The grid uses M1 and M2 rails, M5, M6 and M7 straps and an M8 and M9 mesh on
a 40 um pitch. The block assumes that its supplies are fed at the M8 and M9 straps under power
bumps on a 40 um grid, and its IR analysis feeds only those points. Place the
block so that the bump grid lands on its mesh in that way.

The specification limits static IR drop to 3% of the supply on each rail.
The drops of the levels of a chip add, so that 3% must be shared between the
block and the bumps, package and chip grid above it. The block's grid is
designed for 2%, which leaves 1% for the levels above, and the block is
signed off at the full 3% on its own. If your chip budget for the levels
above is larger than 1%, agree the split before the grid is frozen.

Sign-off's power analysis of run 22 used the activity of the testbench's
sustained workload run (7,161.5 ns) in ``func`` at TT: 57.6 mW, of which
29.8 mW in the macros, 8.3 mW in the clock network and 1.3 mW leakage
(release 2.0 as first laid out, run 20: 56.0 mW; release 1.0, run 15:
56.3 mW). This is an estimate, because the SRAM views are typical-only. Power
in ``shift`` was not analysed.

The IR analysis feeds each rail at 1.6 um points on the M9 straps, on a
staggered grid with 40 um between columns and 80 um between the points of
one column (twelve a rail, the first VDD point at (9.3, 9.4) um). On run 22, with the M8 and M9 straps over the
centre macros and along the north edge, it gave 2.70% on VDD and 2.79%
(19.5 mV) on VSS against the 3% limit (run 20: 2.60% and 2.88%; run 5, without the straps: 3.53% and
3.36%). The block therefore leaves the levels above about 0.2% of the 3%,
not the 1% that its grid was designed to leave.

Spare cells
-----------

The block carries groups of unused cells for metal-only changes. Each group
is placed near logic that a later change is likely to touch, or on a grid
point that keeps every part of the core within reach of one. You make a fix
by moving a spare cell's inputs from its tie net to the nets of the change
and routing its output, so that the base layers stay as they are.

``flow/spares.tcl`` adds the groups after scan stitching, in the hook that
follows global placement, so that no spare flop joins a scan chain.
Detailed placement then legalizes them with the rest of the design. Each
group holds the cells below, 70 in all and 8.49 um2, all LVT.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Name
   * - ``INVx2``
     - 8
     - ``spare_<group>_inv_<n>``
   * - ``BUFx4``
     - 4
     - ``spare_<group>_buf_<n>``
   * - ``NAND2x1``
     - 8
     - ``spare_<group>_nand2_<n>``
   * - ``NOR2x1``
     - 8
     - ``spare_<group>_nor2_<n>``
   * - ``AOI21x1``
     - 6
     - ``spare_<group>_aoi21_<n>``
   * - ``OAI21x1``
     - 6
     - ``spare_<group>_oai21_<n>``
   * - ``AO22x1``
     - 4
     - ``spare_<group>_ao22_<n>``
   * - ``OAI22x1``
     - 4
     - ``spare_<group>_oai22_<n>``
   * - ``XOR2x1``
     - 2
     - ``spare_<group>_xor2_<n>``
   * - ``DFFHQNx1``
     - 10
     - ``spare_<group>_dff_<n>``
   * - ``TIELOx1``
     - 10
     - ``spare_<group>_tielo_<kind>``, driving the net ``spare_<group>_low_<kind>``

The kit has no two-input multiplexer, so an ``AO22`` with a spare inverter on
the select does that job. Every input of a group, the flops' clock and data
included, is on the tie-low net of its kind (``inv`` to ``dff``), whose tie
cell is placed just ahead of the kind's cells, and every output is open. The gates, the
tie cells and the tie nets are dont-touch, so that repair neither sizes nor
removes them. The flops are not, because the tree builder stops on a
dont-touch register (ODB-0370). An ECO script must therefore clear the mark
of a tie net before it takes a pin off it, or OpenROAD stops with ODB-0372. A
spare flop that you put into use needs a clock net of the tree and hold
repair on its new paths, and it has no scan input, so it stays off the
chains.

A unit group sits at the median place of the registers it serves, and a grid
group at a point of a 4 x 4 grid over the core (``core_<row><column>``,
counted from the southwest corner). A grid point within 20 um of a unit
group is left out, and a point that falls on a macro or its halo moves to
the nearest free place. The figures below are the centres of the groups
after legalization in run 21, from the ``spares.rpt`` that
``flow/spares.tcl`` writes to the flow's reports folder.

.. list-table:: Spare groups in run 21
   :header-rows: 1

   * - Group
     - Centre (um)
     - Beside
   * - ``evict_stage``
     - (55.0, 134.5)
     - eviction staging registers (520 registers)
   * - ``evict``
     - (92.2, 129.9)
     - eviction intake and the buffer's port logic (3,630 registers)
   * - ``lookup``
     - (91.7, 98.4)
     - mirror update registers (314 registers)
   * - ``probe``
     - (124.6, 90.3)
     - probe table entries and address match (3,786 registers)
   * - ``counters``
     - (124.5, 19.3)
     - event counters of the register block (256 registers)
   * - ``core_11``, ``core_12``, ``core_13``
     - (10.5, 30.6), (38.9, 30.6), (87.3, 30.6)
     - west edge and the channels between the mirror banks
   * - ``core_21``, ``core_22``
     - (10.5, 87.4), (58.9, 90.4)
     - west edge and north of mirror bank 1
   * - ``core_31``, ``core_34``
     - (10.5, 144.2), (134.7, 144.2)
     - between the two line buffers, and the probe logic's northern part
   * - ``core_41`` to ``core_44``
     - (21.0, 201.1), (58.9, 201.1), (96.8, 201.1), (134.7, 201.1)
     - RX capture and TX launch logic below the north edge

The 16 groups hold 976 cells and 129.5 um2: 1.17% of the 11,060 um2 of
standard cells at placement, and 0.97% of the 13,379 um2 of cells in the
routed block of run 21 (13,377 um2 in run 22). Grid points ``core_24`` and ``core_33`` fell within 20 um of a
unit group in run 21 and were left out. ``make image`` draws each group with
an outline and its name. Sign-off's structure, equivalence, RTL and
gate-level checks passed on run 21 with the groups in place and no
``[[allow]]`` entry, since their outputs drive nothing.

Not checked
-----------

* Sign-off's TX lane window stands in ``tb/pending``. The per-lane
  report missed 35 ps at SS by 0.9 ps on 6 lanes in run 9, met it on
  every lane in runs 10 to 18, by 0.1 ps on the worst, and misses it by
  1.7 ps on 7 lanes in runs 19 and 20, by 1.0 ps on 6 lanes in run 21,
  by 0.8 ps on 3 lanes in run 22, by 1.2 ps on 3 lanes in run 23 and by
  1.1 ps on 7 lanes in run 24, and meets it in run 25 (33.9 ps).
* Run 25's routed ECO was rejected, so its database lacks the ECO's
  cells. One register path misses setup by 2.6 ps at SS in ``func``, and
  hold in ``func`` misses on the ``probe_addr`` inputs by up to 11.2 ps at
  FF (``tb/pending``). Hold in ``shift`` meets by 0.04 ps at FF. In run 24,
  whose ECO routed clean, setup met by 2.4 ps at SS and hold in ``func`` by
  2.4 ps at FF. The Vt-swap step repairs
  to a 2 ps margin by the flow's own extraction, which read 0.3 ps more
  hold slack than sign-off on the worst path of run 13. The chip level
  should keep its own margin for the block's port paths.
* Liberty's 320 ps slew limit is missed in run 25 on one pin at SS by
  1.5 ps (``_075629_/A``), which the rejected ECO's load-slew step would
  have read. The spare groups' tie nets, one for each kind of cell, meet
  it.
* The Liberty views and the abstract were not read back at a higher level,
  and the views were not timed against flat timing of the block.
* Power in ``shift`` and at any corner other than typical was not
  analysed, because sign-off reports one workload.
* No metal-only change has been made with the spare groups, so the way an
  ECO takes one into use is untried.
* ``scripts/port_slack.tcl`` gives the worst setup and hold slack over the
  output ports outside the TX lanes in each mode and corner. The input
  ports are judged only by sign-off's worst endpoints of each mode.
