Paignton-RVC scan
=================

``rvc`` has full scan. Every flop is a scan flop in one of eight chains,
except 64 flops with an asynchronous clear, and every clock gate passes its
clock while ``scan_en`` is high. The chains are built in the physical flow.
After floorplanning, ``flow/scan_swap.tcl`` replaces each plain flop by its
scan twin (``DFFHQN`` by ``SDFH``, ``DFFLQN`` by ``SDFL``), with each scan
input tied to the flop's own data input. After global placement,
``flow/scan_stitch.tcl`` stitches the chains in placement order.

Chains
------

Each chain runs from ``scan_in[i]`` to ``scan_out[i]``. The figures below are
from the placed database (``3_place.odb``) of run 9 (commit 6194adf).
Locations are flop centres in micrometres, and the ports are at their x on
the south edge.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Rising
     - Falling
     - First flop at
     - Last flop at
     - ``scan_in`` at x
     - ``scan_out`` at x
   * - 0
     - 1,772
     - 1,754
     - 18
     - (6.7, 13.2)
     - (8.5, 4.9)
     - 6.7
     - 8.5
   * - 1
     - 1,771
     - 1,753
     - 18
     - (12.3, 28.4)
     - (42.8, 88.0)
     - 12.3
     - 43.0
   * - 2
     - 1,771
     - 1,754
     - 17
     - (56.3, 89.2)
     - (59.5, 91.1)
     - 56.4
     - 59.4
   * - 3
     - 1,771
     - 1,754
     - 17
     - (73.5, 89.5)
     - (83.3, 88.3)
     - 73.7
     - 83.2
   * - 4
     - 1,771
     - 1,754
     - 17
     - (106.5, 88.5)
     - (112.7, 37.5)
     - 145.0
     - 145.4
   * - 5
     - 1,771
     - 1,754
     - 17
     - (116.5, 3.2)
     - (121.9, 3.1)
     - 144.5
     - 145.8
   * - 6
     - 1,771
     - 1,754
     - 17
     - (124.6, 3.0)
     - (129.3, 3.0)
     - 144.1
     - 146.3
   * - 7
     - 1,771
     - 1,754
     - 17
     - (134.9, 7.5)
     - (148.2, 5.9)
     - 143.7
     - 148.0

The 14,169 scan flops are shared out so that the chains differ by at most
one flop. Release 2.0 had 14,441 scan flops: in run 19 chain 0 holds 1,806
and chains 1 to 7 hold 1,805 each. The head has 15,962: in run 23 chains 0
and 1 hold 1,996 and chains 2 to 7 hold 1,995. Each chain has one
lockup latch (``scan_chains.rpt`` in the flow's reports folder).

The chains are ordered by location, and each starts and ends in the
southern band of its own strip. The rising-edge flops are cut into eight
strips of equal count from west to east, and each strip is split into a west
and an east half. A chain runs north through the west half, walked in bands
from south to north, east and west in turn. A band is about sqrt(3A/n) high
(A is the area and n the flop count), which keeps the expected step between
neighbours shortest. Behind a lockup latch the chain then crosses its share
of the falling-edge flops, which are the RX capture and TX launch flops
along the north edge, from west to east. It returns south through the east
half in the same bands, walked from north to south, and ends in the southern
band.

The script then moves ``scan_in[i]`` and ``scan_out[i]`` along the south
edge to the x of the chain's first and last flop. A pin whose place is taken
moves east to the next free place on the edge. The register port group
fills the south edge from about x = 104 um to the southeast corner, so the
ports of chains 4 to 7, whose ends lie below x = 150 um, keep their places
in that group, 2 to 70 um from their chain ends. The strips of chains 1 to 3
lie over the mirror banks, which fill the southern 88 um of the block
there, so those chains end just north of the banks and their port wires
cross the banks on M5 and above (the banks block M1 to M4). A buffer beside
each ``scan_in`` and ``scan_out`` pin connects the port.

The kit's scan flops have only a QN output, so each flop inverts. A chain of
n flops shows at ``scan_out`` the bit shifted in n cycles earlier, inverted
when n is odd. Chains 1 to 7 (1,771 flops in run 9, 1,805 in release 2.0)
therefore invert and chain 0 (1,772 and 1,806 flops) does not. Lockup
latches and buffers do not invert.

A synchronizer stage is always followed in its chain by its own next stage,
so that the stage feeds nothing but that flop in either mode, and no chain
ends on a synchronizer stage. The script stops with an error if either rule
would break.

Lockup latches
~~~~~~~~~~~~~~

A rising-edge flop takes its new value at the rising edge, and a falling-edge
flop directly behind it would copy that value half a cycle later, so the two
would always hold the same bit. Each chain therefore passes from the last
flop of its northward half into its first falling flop through a
``DLLx1_ASAP7_75t_L`` latch, which is open while the clock is low. The latch
closes at the rising edge and holds the rising flop's old value through the
high phase, and the falling flop takes that value at the falling edge. A
latch open while the clock is high (``DHLx1``) would pass the new value
through the high phase and remove nothing. The latch runs on the last rising
flop's clock and sits beside that flop.

The step from the last falling flop back into a rising flop needs no latch.
The falling flop changes at the falling edge, and the rising flop takes that
value at the next rising edge, half a cycle later, so every flop holds its
own bit at the end of each cycle. A chain therefore contains exactly one
lockup latch and still shows at ``scan_out`` the bit shifted in n cycles
earlier.

Clock gates
~~~~~~~~~~~

The RTL ties the test enable of every ``ICGx2`` clock gate low. The stitching
script connects all 116 of them to ``scan_en`` and removes the tie cells, so
that registers behind a clock gate shift.

Shift mode
----------

In the ``shift`` mode ``scan_mode`` is 1 and ``scan_en`` is 1. ``scan_mode``
selects ``clk_core`` on the clock muxes of the register and RX domains and
holds every synchronized reset inactive, so every chain shifts on the
``clk_core`` pin. Shift at 100 MHz (10 ns).

.. list-table::
   :header-rows: 1

   * - Event in each cycle
     - Time after the rising edge
   * - ``scan_in`` driven
     - 2 ns
   * - falling edge, falling flops change
     - 5 ns
   * - ``scan_out`` strobed
     - 9 ns

The shift constraints allow 3,000 ps of input and output delay on the scan
ports. A full load or unload of the head takes 1,996 cycles, or 20.0 us
(release 2.0 as first laid out: 1,806 cycles, 18.1 us).

Scan exceptions
---------------

The only flop of the kit with a clear (``DFFASRHQNx1``) has no scan input,
and no scan flop has a clear. The 44 flops that need an asynchronous clear
therefore stay out of the chains. ``scan_chains.rpt`` lists each one.

.. list-table::
   :header-rows: 1

   * - Flops
     - Count
     - Reason for the asynchronous clear
   * - ``u_clkrst.u_*_reset_sync``, both stages
     - 12
     - a reset synchronizer asserts at once from its reset input, and the register domain's two reset flops (``u_cfg_delay_reset_sync``) are cleared while ``clk_cfg`` is stopped
   * - ``u_rx.u_group*.u_read_sync``
     - 16
     - read pointer synchronizer in the RX domain, cleared by the group reset while the forwarded clock may be stopped
   * - ``u_rx.u_group*.write_binary``, ``write_gray``, ``write_live``
     - 16
     - RX FIFO write pointer, cleared by the group reset while the forwarded clock may be stopped

The spare flops (``spare_<group>_dff_<n>``, described in the integration
notes) are added after the stitching and are not on any chain either. They
are plain ``DFFHQNx1`` cells with clock and data tied low.
``scripts/check_floorplan.py`` counts them apart from the scan flops and
fails if one of their inputs is not on a tie cell.

Running the flow step
---------------------

The stitching runs in the ``POST_GLOBAL_PLACE_TCL`` hook of
OpenROAD-flow-scripts (``flow/post_global_place.tcl``), ahead of the spare
cells. The pins are placed with the floorplan, so global
placement without pins is skipped and placement is first known after the
main global placement. Detailed placement then legalizes the latches and
buffers that the script adds. The script writes two files to the flow's
reports folder:

* ``scan_chains.rpt``, with the length, flop counts, first and last flop and
  total step length of each chain, and the scan exceptions with their
  reasons.
* ``scan_chains.order``, with every chain element in shift order.

The script expects the scan enable of every scan flop on the net of the
``scan_en`` port, or behind that port's input buffer, and stops otherwise.
It must therefore run before the resizer builds a tree for ``scan_en``.

Checking scan and reset
-----------------------

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``scripts/scan_shift_sim.py`` writes the netlist of a placed or routed
database with OpenROAD, reads the chain lengths from ``scan_chains.rpt`` and
simulates the bench ``tests/scan_shift_tb.sv`` in Icarus:

.. code-block:: sh

   python3 scripts/scan_shift_sim.py --odb build/flow/results/asap7/rvc/base/3_place.odb \
       --chains build/flow/reports/asap7/rvc/base/scan_chains.rpt

The bench holds every functional input low, the RX clocks included, so a
flop that does not shift on ``clk_core`` breaks its chain. It sets
``scan_mode`` and ``scan_en`` and shifts two patterns back to back through
all eight chains, each longer than the longest chain by 16 bits. The first is a single one in
every 32 bits, at a phase that differs from chain to chain, so that a chain
that is too long, too short, or joined to another shows up. The second
alternates, so that every flop holds both values. Every bit at ``scan_out``
is compared, inversion included, from the cycle in which the first pattern
bit can arrive. An unknown value is a mismatch.

The cell models are generated at run time from the kit's Liberty into the
work folder (``build/scan/shift``). Their flops and latches update with
nonblocking assignments, so that a zero-delay clock tree, clock gate or
clock mux cannot race the data. The kit's own cell Verilog uses UDP flops,
which change in the same step as their clock and can race behind a clock
tree. The SRAMs use the models in ``sim/``.

The script fails on a missing database, chain report, bench or tool, on a
chain report that does not list chains 0 to 7, and on any mismatch. The case
``tests/cases/scan_chain_cut.tcl`` cuts chain 3 before its 900th flop at run
time, and the simulation must then fail:

.. code-block:: sh

   python3 scripts/scan_shift_sim.py ... --edit tests/cases/scan_chain_cut.tcl

Reset X simulation
~~~~~~~~~~~~~~~~~~

``scripts/reset_xsim.sh`` simulates the RTL with the bench
``tests/reset_xsim_tb.sv`` in Icarus 13, with the models in ``sim/`` and the
kit's cell Verilog read in place. The kit's models carry the RVT names, so
the script writes copies with the ``_L`` and ``_SL`` names into the work
folder (``build/scan/reset``). Icarus 12 cannot build the RTL, because it
does not take the function ``parity_set`` in ``rvc_crc16.sv`` as a constant
function, and the script stops on an older Icarus.

All clocks run throughout, with the RX clocks at other phases and slightly
off the core frequency, and the inputs are idle except where noted. The
bench asserts all four resets together after time 0 and releases them in
one of four orders, one simulation each, every one from an unknown state:

.. list-table::
   :header-rows: 1

   * - Order
     - Releases
   * - ``core_cfg_rx``
     - ``rst_core_n``, ``rst_cfg_n`` 20 ns later, then the RX resets
   * - ``rx_together``
     - the RX resets, then ``rst_core_n`` and ``rst_cfg_n`` together
   * - ``rx_cfg_core``
     - the RX resets, ``rst_cfg_n``, then ``rst_core_n`` 7.3 ns later
   * - ``rx_core_cfg``
     - the RX resets, ``rst_core_n``, then ``rst_cfg_n`` 20 ns later

From 10 ns after the resets are asserted until 24 ns after the last release
of ``rst_core_n`` and ``rst_cfg_n``, every ``clk_cfg_out`` edge must see the
``cfg_`` ready and valid outputs and ``cfg_irq`` at 0. From 10 ns after the
last release the bench samples these outputs twice a cycle:
``evict_ready``, ``probe_ready``, ``ret_valid``, ``ret_last``, ``ret_hit``,
the ``cfg_`` ready, valid and ``cfg_irq`` outputs, ``tx0_ctl``,
``tx1_ctl``, ``tx_fclk0``, ``tx_fclk1``, ``clk_cfg_out`` and ``scan_out``.
After 300 cycles it asserts each reset alone for 20 cycles and runs 200 more
cycles after each. Last, it sets ``ERR.EVICT_FRAMING`` with an eviction and
``IRQ_EN`` = 0x40 so that ``cfg_irq`` is high, leaves a write response
waiting with ``cfg_bready`` low, asserts ``rst_core_n``, and 8.3 ns later
``rst_cfg_n`` with the fabric's own reset. It releases the two 6 ns later,
together, ``rst_cfg_n`` 5.3 ns first, or ``rst_core_n`` 16.7 ns first, and
checks every ``clk_cfg_out`` edge until 24 ns after the release as above.
Any unknown sample, any such output at 1, and a missing ``cfg_irq`` or
write response before the resets fail the run. The script passes only when
every order passes.

.. code-block:: sh

   scripts/reset_xsim.sh
   scripts/reset_xsim.sh --skip rst_cfg_n

``--skip`` leaves one reset unasserted for the whole run, and ``--rtl`` takes
the RTL from another folder, for example a patched copy.

Results
-------

The first runs below used the floorplan of the main flow and the stitching
hook in a flow variant of its own, from global placement through detailed
placement, with the flow's own repair steps after resizing and detailed
placement. The last one ran on the final netlist of run 9, inside its
``make signoff``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - Flow, global to detailed placement, with the hook
     - 8 chains of 1,882 to 1,883 flops, placement legal
     - 21 min, of which the hook takes about 2 s
   * - Scan shift simulation, placed database
     - PASS, 3,798 bits checked a chain, none wrong
     - 6 to 9 min
   * - Scan shift simulation, placed database with the chains looped back south
     - PASS, 3,544 or 3,545 bits checked a chain, none wrong
     - 11 min
   * - Scan shift simulation, chain 3 cut
     - FAIL as intended, all 3,798 bits of chain 3 wrong, the other chains clean
     - 8 min
   * - Reset X simulation, RTL
     - FAIL, ``ret_hit`` and ``ret_last`` unknown in all 1,180 samples
     - 5 s
   * - Reset X simulation, ``--skip rst_cfg_n``
     - FAIL, ``cfg_irq`` unknown as well
     - 5 s
   * - Scan shift simulation, run 9's final netlist, ports moved below the chain ends
     - PASS, 3,576 or 3,577 bits checked a chain, none wrong
     - 15 min
   * - Scan shift simulation, run 15's final netlist (release 1.0, runs/run15.rst), chains of 1,771 or 1,772 flops
     - PASS, 3,576 or 3,577 bits checked a chain, none wrong
     - 7 min
   * - Scan shift simulation, run 20's final netlist (release 2.0, runs/run19.rst), chains of 1,805 or 1,806 flops
     - PASS, 3,644 or 3,645 bits checked a chain, none wrong
     - 12 min
   * - Scan shift simulation, run 23's final netlist (the head, runs/run23.rst), chains of 1,995 or 1,996 flops
     - PASS, 4,024 or 4,025 bits checked a chain, none wrong
     - 22 min

``ret_hit`` and ``ret_last`` are loaded only with an answer, from a clock
gate, and have no reset, so they stay unknown until the first answer. The
reset X simulation passes on a copy of the RTL in which they are reset with
the return slots. On that copy it fails with ``--skip rst_cfg_n``
(``cfg_irq``) and with ``--skip rst_core_n`` (15 outputs).

Known limits
------------

* The flow's copy of the functional constraints leaves ``scan_en`` free, so
  placement buffers it and every functional repair session repairs the
  chain links as well. Sign-off's functional mode checks their hold too,
  because the kit's scan flops hold ``SI`` to the clock whatever ``SE`` is;
  run 7, which left them out of functional hold repair, missed by 64.7 ps
  at FF on 129 scan inputs there. ``flow/shift_hold.tcl`` then repairs hold
  in shift on what captures in shift: the scan inputs and the data inputs
  of the flops without scan, such as the RX read pointer synchronizers
  (``flow/shift_pins.tcl``). It also repairs the data inputs of every
  synchronizer stage, because the RX clocks run from ``clk_core`` in shift,
  so sign-off checks hold into a first stage there that no functional
  session times. It and the routed ECO leave ``scan_en`` free,
  because OpenSTA passes no clock edge through a clock gate whose ``SE`` is
  held at 1, so that with ``scan_en`` held every register behind a gate is
  untimed in shift. Run 6's shift hold miss at sign-off (-14.0 ps at FF,
  from the gated RX return stages into RX FIFO scan inputs) was of that
  kind.
* In the functional mode the scan ports keep the LLC ports' budget of
  400 ps against ``clk_core``, so the links at both ends of each chain stay
  timed.
* The scan input on each TX lane flop adds about 0.7 fF to its lane net and
  about 3.5 ps to its clock-to-output delay at SS. On the placed database
  with ideal clocks, the per-lane skew script gave 36.1 ps at SS (11 lanes of
  ``tx0`` over the 35 ps budget) and 19.3 ps at FF, against 35.1 ps and
  18.5 ps for the same step without stitching.
* The RX falling flops are clocked behind the RX clock muxes in shift, so
  after the clock tree their clock may arrive later than the lockup latch's,
  which reduces the hold slack at the first falling flop. Only sign-off in the
  shift mode checks this.
* The scan pins lie together near the southeast corner, so only chains 5
  to 7 end within 35 um of ``scan_out``. Chains 0 to 4 end in the southern
  rows of their strips, or just north of the SRAMs (chains 1 to 3), 79 to
  199 um from their pins, against 232 to 355 um when every chain ended in
  the north rows.
* Both simulations run without delays, so they check connections, order,
  inversion, lockup behaviour and the clocking in shift, not timing.
* A run that never asserts ``rst_rx0_n`` or ``rst_rx1_n`` still passes the
  reset X simulation. With the inputs idle the link is never enabled, so no
  control output depends on RX state.
