Paignton-RVC plan
=================

Paignton-RVC is the remote victim cache controller of one LLC slice. It takes
the clean lines that the slice evicts and installs them in the slice's share
of a stacked SRAM die, 2 MB in 2048 sets of 16 ways with 64-byte lines. It
answers every LLC miss of the slice with a hit and the line, or a miss. The
block talks to the stacked die over a forwarded-clock link that carries one
128-bit flit per core cycle in each direction. It is built flat as one level,
``rvc``, in ASAP7 at 1.0 GHz at the SS corner (0.63 V, 100 C), with eight
SRAM macros and, from generic synthesis, about 62,700 cells.

This plan is the block's specification together with its floorplan and
clocking. What is seen at the ports and registers is specified in the
Paignton-RVC interface document. Where this plan and the project requirements
disagree, the requirements hold.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Eviction intake
     - ``rvc_evict``
     - eviction port, eviction buffer, 32 line entries with address, state and age order, install requests
   * - Mirror and predictor lookup
     - ``rvc_lookup``
     - four mirror banks, way predictor, partial-tag compare, mirror write buffer, mirror update and clear
   * - Probe table
     - ``rvc_probe``
     - probe entries, allocation, address match against in-flight probes and pending evictions, local hits, return matching
   * - TX flit builder
     - ``rvc_tx``
     - slot arbiter, flit format, CRC, DDR launch, forwarded clocks
   * - RX capture and return path
     - ``rvc_rx``
     - DDR capture, one asynchronous FIFO per lane group, group alignment, CRC check, return buffer and return port
   * - Register block
     - ``rvc_regs``
     - AXI4-Lite slave on ``clk_cfg``, control, status, errors, event counters, interrupt
   * - Clocks and resets
     - ``rvc_clkrst``
     - divide-by-2, scan clock muxes, reset synchronizers

SRAMs, clock gates, clock muxes and synchronizers are instantiated only
through wrappers (``rvc_sram_*``, ``rvc_icg``, ``rvc_clkmux``, ``rvc_sync``).
Every module is in its own file.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Organization
   * - Partial-tag mirror
     - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
     - a row holds 2 sets x 16 ways x 4 bits
   * - Way predictor
     - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.6
     - a row holds 16 sets x 4-bit way pointer
   * - Probe table
     - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.0
     - one row per entry (request id, way mask, bookkeeping)
   * - Eviction buffer
     - ``fakeram7_64x256``
     - 1
     - 33.25 x 46.8
     - 32 lines x 2 beats
   * - Return buffer
     - ``fakeram7_64x256``
     - 1
     - 33.25 x 46.8
     - 32 lines x 2 beats

The set index is line address bits [10:0], and a line address has 42 bits.
The mirror holds exactly 2048 x 16 x 4 bits, so it has no spare valid bit. A
partial tag is a 4-bit fold of the tag that is never 0, and 0 marks an empty
way. A set lives in bank ``set[1:0] ^ set[3:2] ^ set[5:4] ^ set[7:6] ^
set[9:8] ^ {0, set[10]}``, row ``set[10:3]`` and half ``set[2]`` of that row.
The hash folds every set bit, so each bank takes a quarter of the sets of a
power-of-two stride up to 512 sets (32 KB). A stride of 1024 sets alternates
between two banks, and a stride of 2048 sets or more reads one set. The hash
is a tree of XOR gates three levels deep. The functions are in ``rvc_pkg``.

The probe table depth ``PROBE_DEPTH`` is the sizing parameter of the block.
The architecture accepts 48 to 96, and the block is built at 48 (the default
in ``rvc``). Above 64 the probe table uses a ``fakeregfile_128x64``. The
address match of every probe against the entries grows linearly with the
depth, and even at 48 the block is over the planned cell count (see Cells).
Line addresses of probe and eviction entries are held in flops, because the
match reads all of them every cycle.

The fakeram and fakeregfile views of the kit are typical-only abstracts.
Every timing, power or area figure that depends on them is an estimate.

Pipeline
--------

Cycles of a probe are counted from its handshake: cycle k begins k rising
edges of ``clk_core`` after the edge at which the handshake takes place.
Every cycle number of a probe in this document, in text and tables, is in
that count.

The edge of the handshake takes a probe request into the west port
register. In cycle 0 its mirror bank is read, and its line address is
compared with every live link probe, with the probes in cycles 1 and 2 of
the pipeline, and with every pending and committed eviction. In cycle 1 the
eviction part of the match resolves, a probe entry is allocated, and the
lookup registers the 16-bit candidate way mask beside the banks. In cycle 2
the probe-entry part of the match resolves, a return-buffer line is
reserved, and the send decision and the whole probe flit with its CRC are
formed from flops and presented to ``rvc_tx``. The TX unit registers the
request, grants it in cycle 3, and the first bit of the flit is on the lanes
in cycle 4.

The arbiter is the only owner of grant state. It grants one flit a cycle,
with the train flit first, then cancels, probes and install flits. A local
hit is sent to it one cycle after the probe resolves, and the arbiter replies
one cycle after that. In one step it either removes the probe's queued
request and replies "withdrawn", or queues a cancel and replies "sent". While
the link is down every local hit is answered "withdrawn", because nothing
was kept to cancel. The link side of a probe entry is freed only on a
"withdrawn" reply or on its link answer.

An eviction arrives as two beats and waits in the eviction buffer. Its way
comes from the way predictor, a round-robin pointer per set. The eviction
entry is committed in the cycle its install request is taken by the TX unit,
and from then on its install is dropped only by a link-down before its last
flit. A probe that matched an uncommitted line in cycle 0 blocks that line's
commit in cycle 1, where the match resolves. A line taken by a local hit stops matching new probes.

An entry matched in cycle 0 is kept until every probe that matched it has
resolved. On the eviction side an explicit hold keeps the line. On the probe
side no hold is needed, because a link answer takes five cycles from the
link to the return port, and assertions in ``rvc_probe`` check that no
matched entry is freed early.

The eviction buffer is one single-port macro, and its port serves three
users in a fixed order. An install is staged by two reads of the head line,
one a beat, and these go first. The first of them goes in the cycle in which
staging starts. Answer reads of a local hit come next, then beat writes,
oldest first. A beat that loses the port to a read moves from the port
register into a three-beat hold queue behind it, and the queue is written in
order ahead of the beat behind it. A staging read may leave at most one beat
in the queue. An answer read takes an idle cycle, or, after it has waited
two cycles, the cycle of a new beat, and it may fill the queue. The wait
keeps its held beats from holding off the next staging read while the buffer
is full and idle cycles come every few cycles. When the queue is full and a
new beat arrives, the oldest held beat is written in that cycle, because the
port register may take another beat in the same cycle. So every beat that
``evict_ready`` lets in is kept, and the two reads of one local hit find
room unless an earlier hit has filled the queue in a burst that left no idle
cycle. Such a hit waits in the return unit, which has a place for every
line of the buffer, so it holds back no other answer. A line is pending,
and matches probes, from the cycle after the handshake of its second beat,
even while a beat of it waits in the hold queue. Its staging starts only when both its beats are written, and an
answer read of it waits while a beat of it is held.

A line accepted while the link is down is dropped at the head of the install
queue and is never read, so its second beat is not written and it matches
no probe. With evictions at one beat a cycle and the link down, every other
cycle of the port is then free for answer reads, whereas a buffer that never
fills would otherwise give them no cycle at all.

At commit the install's partial tag goes into a small mirror write buffer
that every lookup bypasses, so a later probe sees the line as a candidate
with its way in the mask. The macro has no write mask, so the install needs
the rest of its 128-bit row. It takes the row from any probe read of that
row, or from an idle cycle of its bank, and the write buffer keeps that copy
current. The write then goes in an idle cycle of the bank. The lookup takes
a probe slot, which idles every bank two cycles later, for these operations
only:

* a read or a write that has waited 3 cycles. The wait of a write starts
  when its row arrives without a slot.
* the write behind a forced read. The read asks for this slot two cycles
  after its own, so the write goes in the cycle in which its row arrives.
* the write of an update that holds its row and has taken no slot, when the
  next commit has entered the write buffer. The slot is taken two cycles
  after that commit, so the write goes two cycles later and the entry is
  free in time for the install after next.

A waited slot (the first and the last case) is not taken in a cycle in which
an idle cycle of the bank serves that same read or write, and a read slot is
not taken in a cycle in which a probe read brings the update its row. The
slot behind a forced read is always taken. The lookup takes one slot a
cycle, entry 0 first, and an update takes at most two.

Release 2.0. Releases 1.0 and 1.1 (commit 6bd736e) wrote beats first at the
eviction buffer port, then answer reads, then staging reads, and release 1.0
started the first staging read a cycle after staging began. Release 1.0 had
no slot after the next commit. A row that came without a slot started the
wait of the write again, so the update could still hold its entry when the
install after next was ready to commit (review row S7). Release 1.1, a
functional ECO, took that slot one cycle after the next commit, even when
the write went in that same cycle (review row R3-1). Both took a waited
slot in a cycle whose idle bank cycle served the same operation, and a read
slot when a probe brought the row in that cycle.

Protocol
--------

The victim cache is exclusive and holds clean lines only. The slice sends
each miss as one probe request and reads memory only after a miss answer, so
a miss answer is always safe. The slice never probes a line that it has
presented on ``evict_`` and the block has not yet accepted. It also never
evicts a line while another probe for that line is outstanding, because the
message model showed that such an eviction can leave the line in two places.
Both are part of the slice contract in the interface document, and the
testbench checks them. These rules hold, and the message model checks them.

#. A line is in at most one of these places: the slice, a pending eviction,
   the stacked die.
#. The mirror has no false negatives. A line that is in the stacked die, or
   whose install has been granted, has its partial tag in its way of the
   mirror before its eviction entry stops matching.
#. A probe that matches a pending eviction that is not committed is a local
   hit. The line is returned from the eviction buffer and its install is
   dropped. No link probe is sent for it, because the eviction part of the
   match resolves in cycle 1.
#. A probe that matches a committed install goes to the link whatever the
   mirror says, because the install is ahead of it on the in-order link. This
   holds even when a live link probe to the line exists. The arbiter holds
   such a probe until that install's last flit has been granted. Other probes
   may pass it. Two probes behind one committed install get a hit and then a
   miss, which is safe.
#. A probe that matches a live (not cancelled) link probe to the same line,
   and no eviction, is also a local hit. It waits for the answer of the
   lowest-numbered matching probe and gets the same answer, with the line
   sent again from the return buffer on a hit.
#. After a local hit, the probe's own link probe is cancelled if the arbiter
   has sent it and withdrawn if not.
#. The stacked die answers each probe exactly once, with a return (hit with
   data, or miss), or with a cancel acknowledgment if the cancel arrived
   before it served the probe. A return for a cancelled entry is dropped. An
   entry is freed only by its answer, a "withdrawn" reply or retraining. A TX
   flit that fails the stacked die's CRC check is reported back in an error
   flit, and that takes the link down. A link probe that is still unanswered
   after 3,072 cycles sets ``ERR.TIMEOUT`` and takes the link down too, which
   covers a probe flit that lost one group's half on the way.
#. A hit in the stacked die invalidates the line there. The mirror keeps the
   old partial tag, which can only cause a false positive.
#. A link probe is sent only while a return-buffer line is reserved for it.
   The reservation ends with a miss return, a cancel, or when the slice has
   taken the data for every request waiting on it.
#. When the link goes down, every waiting probe is answered miss at once and
   the link side of every entry is released. Pending evictions, and lines
   accepted while the link is down, are dropped at the head of the install
   queue, one a cycle. Lines accepted while the link is down match no probe.
   New probes are answered miss. Entries are freed and
   the mirror is cleared when the link is trained again, and the stacked die
   empties its arrays on training.

The order of answers on the return port is free, because each answer carries
the slice's request id. Dropping a pending eviction, committed or not, loses
no data, because the line is clean.

Link
----

Each direction carries one 128-bit flit per core cycle on two lane groups.
Group 0 carries flit bits 63:0 and group 1 bits 127:64, on 32 data lanes at
two bits a lane per cycle. Bits 127:112 of every flit are a CRC-16 over bits
111:0. The two control lanes of a group carry flit valid, packet start and a
2-bit flit sequence count, the same in both groups, so that the receiver can
align the groups. The interface document gives every field.

.. list-table::
   :header-rows: 1

   * - Packet
     - Direction
     - Flits
     - Contents
   * - Train
     - TX
     - 1
     - type
   * - Install
     - TX
     - 5
     - type, line address, way, 512 data bits behind a 48-bit header
   * - Probe
     - TX
     - 1
     - type, entry tag, line address, 16-bit candidate way mask
   * - Cancel
     - TX
     - 1
     - type, entry tag
   * - Return hit
     - RX
     - 5
     - type, entry tag, 512 data bits
   * - Return miss, cancel acknowledgment
     - RX
     - 1
     - type, entry tag
   * - Error report, train acknowledgment
     - RX
     - 1
     - type

The stacked die takes one flit a cycle, serves probes and installs in link
order and never stalls the RX side, which is why rule 9 exists.

Each TX lane is a rising-edge flop and a falling-edge flop joined by an XOR
cell and an output buffer next to its pin. The forwarded clock of a group is
a lane of the same cells that sends 1010, so the clock and data lanes match
cell for cell. Every lane path starts at a flop clock pin on the group's
leaf net, so the architecture counts on pessimism removal of the common
clock path between a lane and its forwarded clock. OpenSTA did not give that
credit on the placed trial, and this is open. The TX lane budget document
gives the lane cells' budget and the measured skew.

RX lanes are captured by a rising-edge and a falling-edge flop next to the
pins, on the group's own clock, and written into an 8-entry FIFO with Gray
pointers. Only valid flits are written. The forwarded RX clocks have the
frequency of ``clk_core`` and any phase, and the stacked die sends at most
one flit per cycle of its clock. A Gray pointer takes about three cycles to
cross in each direction, so the FIFO settles near half full, and the
remaining entries absorb the offset between the two groups. A write to a full
FIFO is a link error.

The read pointer advances at most one entry a cycle, so it always reaches the
RX side in Gray order, one bit at a time. It is loaded from the write pointer
only while the write side is in reset, when the RX copy of the read pointer is
held clear too. A core reset clears neither pointer, nor the synchronizer
that brings the write pointer into ``clk_core``, because the stacked die can
go on answering abandoned probes through the reset. While the core is in reset
and for 4 cycles after the release, the read side drops one word a cycle
whenever the FIFO holds one. The FIFO keeps its normal fill through the
reset, and the RX side never judges fullness against a cleared pointer.

Link training and link-down
---------------------------

The link is down after reset. It trains when ``CTRL.LINK_EN`` is 1, the link
error bits (every ``ERR`` bit but ``EVICT_FRAMING``) are 0, and both RX groups are out of reset, and no
sooner than 8 core cycles after a core reset or a link error. The hold lets
the RX FIFOs catch up after a core reset, and lets an error reach ``ERR``
before it is read as clear. Training
frees every probe and eviction entry, clears the mirror and the way predictor
by a walk of 256 rows (all banks at once), and sends one train flit. The
sequence count restarts at 0. Probe requests are refused while the mirror is
cleared. The link is up when the clear has ended and a train acknowledgment
has arrived.

A train flit carries nothing that tells it from an earlier one, and the
stacked die answers a train flit that it received whole within 1,024 cycles.
``rvc_link`` therefore sends a train flit only when no earlier one is owed:
a 12-bit age counts from each train flit to 2,048 and stops there, and a
flag marks the last train flit as owed until its acknowledgment or error
report arrives in training or the age reaches 2,048. A core reset sets the
flag and clears the age, because the history is lost, so the first train
flit after it waits 2,048 cycles. Training itself, with the mirror clear,
starts at once. A training whose train flit reaches age 2,048 without an
acknowledgment sets ``ERR.TIMEOUT``, which ends the wait for a train flit
that the die received in half and cannot answer.

RX flits are ignored while the link is down. While the link is not up, each
RX group is drained as its halves arrive, and the last half of each group is
kept in its half of the first stage register of ``rvc_rx_link``, with the
difference between the numbers of halves the two groups delivered. The block
sends nothing after the train flit, so the stacked die's answer to it is the
last RX flit of training, and the answers of the earlier link that the die
sent before it arrive ahead of it. In the first cycle in which both groups
have been empty for 16 cycles, and neither presents a half, the kept flit
goes through the CRC and control checks of the second stage, and the kept
control bits and the difference are cleared. A group that delivers nothing
before the next check then shows as a lost half. A train acknowledgment
ends training once the clear has ended, an error report sets
``ERR.TX_CRC``, a CRC failure sets ``ERR.RX_CRC``, unequal counts or control
bits set ``ERR.ALIGN``, and any other packet is ignored. The bit reaches
``ERR`` within 32 cycles of the last half at the RX pins. Group 0 carries
only zero payload bits of every single-flit packet, so only the position of
a half, not its content, can tell the acknowledgment from a stale answer.

Only a check with a half taken since this training's train flit was sent is
judged, so the answer to an earlier train flit, which has arrived before that,
never ends the training.

An RX reset, an RX FIFO overflow and the read side's drain after a core
reset (the ``discard`` of ``rvc_rx_group``) drop halves of one group only,
and the partners of the dropped halves can still cross the other group's
FIFO after the drop. The drop clears the kept control bits and sets a
resynchronization flag, which holds the difference at 0 and stops checks
from being judged. The flag clears in the first cycle in which the halves
kept since the drop form one flit, with equal control bits and a CRC that
holds, or at a check after 16 empty cycles, when no partner can still be on
its way. A training whose acknowledgment is cut before that point ends in
``ERR.TIMEOUT``.

The link goes down when ``CTRL.LINK_EN`` is 0 or a link error bit is set: an
RX CRC error, an error report from the stacked die, group misalignment, RX
FIFO overflow, an RX reset, an RX packet that no state expects, or a link
probe or train flit time-out. Misalignment includes a flit half that one RX group holds
for 16 cycles while the other group has none, which is how a half lost on
RX shows when no traffic follows it, and a training check whose groups
delivered different numbers of halves. The time-out comes from a 2-bit age per
probe entry, cleared at allocation and counted on a tick every 1,024 cycles
while the entry waits for a link answer. Age 3 sets ``ERR.TIMEOUT`` (bit 7),
between 2,048 and 3,072 cycles after the probe, well above the stacked die's
1,024-cycle answer bound and the queueing of a saturated link. Rule 10
then applies. An RX FIFO overflow while the link is down is not reported,
because RX flits are ignored then. While the link is down the TX side sends nothing but a train
flit during training, and it discards queued probes, cancels and installs. An
eviction framing error is recorded in ``ERR[6]`` and does not take the link
down. Entries that a link-down answered miss are not used for a link probe
again until the link has trained. Software clears the error bits to train again.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Sinks
   * - ``clk_core``
     - input port, south edge at the southeast corner
     - 1.0 ns
     - all core logic, TX lanes, SRAMs
   * - ``clk_cfg``
     - divide-by-2 of ``clk_core``, generated on a gate after the divider
     - 2.0 ns
     - register block
   * - ``clk_cfg_out``
     - ``clk_cfg`` forwarded on an output port for the AXI fabric
     - 2.0 ns
     - none on the block
   * - ``tx_fclk0``, ``tx_fclk1``
     - generated from ``clk_core`` on their output ports
     - 1.0 ns
     - stacked die
   * - ``rx_fclk0``, ``rx_fclk1``
     - input ports, north edge, asynchronous
     - 1.0 ns
     - RX capture and FIFO write side

``clk_cfg`` and the forwarded clocks are timed as synchronous to
``clk_core``. Only the RX FIFOs and the reset synchronizers cross clock
domains. The AXI fabric is clocked by ``clk_cfg_out``, and the ``cfg_``
budgets count from the mean arrival of ``clk_cfg`` at the port registers.

Resets
------

Every reset input passes through a synchronizer in its own domain, which
asserts at once and releases on a clock edge. In the core and register
domains the synchronizer output passes through two more flops. The
divider, every synchronous state reset and the ready and valid gates of the
ports are driven only from the last of these flops. Assertion and release
therefore reach the logic on clock edges, two cycles after the synchronizer.
The port gates and the logic behind them change on the same edge, so no port
accepts a transfer while the logic behind it is in reset.

``clk_cfg`` stops while the core is in reset, and the register domain's
two flops would then keep their old or power-up value into the first
``clk_cfg`` edges after the release. ``rst_cfg_n`` is therefore also
synchronized in ``clk_core``, and while its ``clk_core`` copy is asserted
and both core flops are low, so that the divider is held, a ``clk_core``
flop clears the register domain's two flops. The clear lands on a ``clk_core`` edge
with ``clk_cfg`` low and ends one ``clk_core`` cycle before ``clk_cfg``
restarts, so the register domain is in reset at its first edge in every
release order and after power-up. ``cfg_irq`` and the link enable are gated
by the same reset as the ready and valid outputs.

All state is reset synchronously, because the kit's scan flops have no reset
pin. Only the synchronizers, the register domain's two reset flops and the
RX FIFO write pointers have asynchronous clears, and they are listed as scan
exceptions. The RX domains use the
synchronizer output directly. Their write pointers need an asynchronous
clear because their clock can be absent, and everything else in a group is
discarded by the link-down rule. The divider is reset synchronously, so
``clk_cfg`` stops low at a ``clk_core`` edge and never gives a runt pulse. Resets are held inactive in ``shift`` by ``scan_mode``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - A reset of this domain alone, in mid-traffic
   * - ``rst_core_n``
     - ``clk_core`` and the divider
     - All core state clears, and every probe, eviction and answer in the block is lost without an answer. ``evict_ready``, ``probe_ready`` and ``ret_valid`` are low. The link goes down and the forwarded TX clocks stop. ``clk_cfg`` and ``clk_cfg_out`` stop low, so the registers keep their contents. The event counters, which count in ``clk_core``, clear. The RX FIFOs keep running and drop the words that reach their read side in the reset and in the 4 cycles after it. After release the link trains again, clearing the mirror, if ``CTRL.LINK_EN`` is 1 and no error bit is set.
   * - ``rst_cfg_n``
     - ``clk_cfg``
     - The registers clear, counters included, so ``LINK_EN`` drops and the link goes down under rule 10. The ``cfg_`` ready and valid outputs and ``cfg_irq`` are low, also when ``clk_cfg`` is stopped by a core reset, and a response waiting at the assertion is dropped. Core state outside the register block is not reset.
   * - ``rst_rx0_n``, ``rst_rx1_n``
     - ``rx_fclk0``, ``rx_fclk1``
     - That group's capture flops and FIFO clear, ``ERR.RX_RESET`` is set and the link goes down under rule 10. The other group keeps running, and its flits are ignored until the link trains again.

The testbench applies each reset alone in mid-traffic and makes an access in
the first cycle after it ends.

Modes and scan
--------------

There are two modes. In ``func``, ``scan_mode`` and ``scan_en`` are 0. In
``shift``, ``scan_mode`` is 1, ``scan_en`` shifts, and every chain runs at
100 MHz from the ``clk_core`` pin, because the clock muxes give the RX and
register domains ``clk_core``. There are eight chains, balanced and ordered
by placement. The scan document gives their lengths. Each chain runs north
through the west half of its strip, takes its falling-edge flops along the
north edge behind one lockup latch, and returns south through the east half,
so that it ends near its port. Wide registers with an enable and every
SRAM enable are clock-gated with the kit's ICG cell. In ``shift`` every clock
gate must pass its clock, so the test enable of every ICG follows
``scan_en``.

Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

The outline is fixed at RTL freeze (RTL commit cc8e955). Flow synthesis of
that RTL gives 66,166 cells and 18,434 um2, 9,034 um2 of it in the eight
macros. The flow takes the core from that area at 54% utilization and an
aspect ratio of 1.5, and adds a margin of about 2 um on every side. The macro
areas rest on the kit's typical-only SRAM abstracts, so the outline is an
estimate in that respect.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Die
     - 155.683 x 231.525 um, 36,044.5 um2
   * - Core
     - 151.578 x 227.340 um, 34,459.7 um2, from (2.052, 2.160)
   * - Margin, core to die
     - 2.052 um west and east, 2.160 um south and about 2.0 um north
   * - Starting utilization
     - 54%

The figures are read from the floorplan database of run 5. Later RTL changes
need a reason from a report, a review or a failing test, and a change that
moves the synthesized area moves the outline with it.

Macro placement
~~~~~~~~~~~~~~~

The floorplan follows the data flow. The link lanes run along the north edge,
the LLC slice ports along the west edge, and the register port and the clock
pin are on the south edge near the southeast corner. The east side holds no
macros, and the clock path to TX runs there.

Every macro has its pins on M4 along one of its short vertical edges. Macros
are never rotated, and they are mirrored (``MY``) where their pins must face
east. ``flow/macros.tcl`` finds the macros by master and instance name and
places them from a few band widths: a 14 um port band along the west edge, a
16 um lane band along the north edge, 12 um mirror channels, 3 um between the
mirror pairs and 8 um between rows of macros. The positions below are in die
coordinates.

.. list-table::
   :header-rows: 1

   * - Macro
     - Role
     - Orientation
     - Lower left (um)
     - Pins face
   * - ``fakeram_256x128``
     - mirror bank
     - MY
     - 16.1, 2.2
     - channel A
   * - ``fakeram_256x128``
     - mirror bank
     - R0
     - 44.8, 2.2
     - channel A
   * - ``fakeram_256x128``
     - mirror bank
     - MY
     - 64.5, 2.2
     - channel B
   * - ``fakeram_256x128``
     - mirror bank
     - R0
     - 93.2, 2.2
     - channel B
   * - ``fakeram7_64x256``
     - eviction buffer
     - R0
     - 16.1, 94.2
     - west port band
   * - ``fakeram7_64x256``
     - return buffer
     - R0
     - 16.1, 149.0
     - west port band
   * - ``fakeregfile_128x64``
     - way predictor
     - R0
     - 77.7, 94.2
     - west
   * - ``fakeregfile_64x64``
     - probe table
     - R0
     - 77.7, 135.8
     - west

The four mirror banks stand along the south edge in two pairs. The banks of a
pair face each other across a 12 um channel, which a soft blockage keeps for
the pin buffers and the routes of the two banks. The banks end at about
x = 110 um, which leaves a strip of about 43 um on the east side for the
register block, the divider and the clock root in the southeast, and for the
clock path north to TX. The probe port enters on the west edge beside the
first bank.

The port band along the west edge holds the port registers and the intake
logic. The eviction buffer sits above the mirrors and the return buffer above
it, both with their pins toward the band. The return buffer lies under the RX
groups, between them and the return port. The way predictor and the probe
table stand in the centre, one above the other, with their pins toward the
buffers, and the eviction entries and the address match sit around them. The
TX flit builder sits in the northeast below the TX groups.

The 280 TX lane cells and the 136 RX capture flops are fixed beside their
pins by ``flow/lanes.tcl`` before global placement.

Pins
~~~~

``flow/pins.tcl`` spreads each edge's ports evenly over the span given
below.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Pins
     - Layer
     - Pitch (um)
   * - West
     - ``ret_`` (268), ``evict_`` (301), ``probe_`` (52), north to south
     - 621
     - M4
     - about 0.36
   * - North
     - ``rx0_`` with ``rst_rx0_n``, ``rx1_`` with ``rst_rx1_n``, ``tx0_``, ``tx1_``, west to east
     - 142
     - M5
     - about 1.0
   * - South
     - ``cfg_`` (107), ``scan_`` (18), ``rst_core_n``, ``rst_cfg_n``, ``clk_cfg_out``, then ``clk_core``
     - 129
     - M5
     - 0.432
   * - East
     - none
     - 0
     -
     -

The west pins cover the whole edge less 2 um at each end. ``ret_`` takes the
northern part beside the return buffer, ``evict_`` the middle and ``probe_``
the southern 19 um beside the first mirror bank.

The north edge, less 4 um at each end, is cut into four equal slots. Each
group has 32 data lanes and 2 control lanes with its clock pin in the middle,
17 lanes to each side, and an RX group also has its reset pin.

The south pins end 4 um from the southeast corner, and ``clk_core`` sits
alone between 4 um and 1 um from the corner.

Placed trial
~~~~~~~~~~~~

A clean ``make place`` at 4 threads, on the RTL of 06:17, gave the figures
below. Timing is at SS in ``func`` with ideal clocks, 5% OCV and 30 ps of
setup uncertainty. They rest on the typical-only SRAM abstracts, so they are
estimates.

.. list-table::
   :header-rows: 1

   * - Result
     - Placed trial
   * - WNS
     - -4.6 ps
   * - TNS
     - -71 ps
   * - Cells
     - 66,677, plus 6,064 tap cells
   * - Utilization
     - 59.3%
   * - SLVT share of cells
     - 6.7%

Clock tree
----------

The clock tree is designed, not left to defaults. A trunk on M6 and M7 with a
non-default rule (double width and spacing) runs from the ``clk_core`` pin at
the southeast corner to a central tap, and balanced branches run from there to
the north and west edges. A separate branch runs up the east strip to the TX
groups. The flops of each TX group and its clock lane hang on one leaf net,
driven by a two-stage driver in the middle of the group (see the TX lane
budget). The SRAM clock pins join the register tree after CTS.

The specification limits the insertion delay to 350 ps (420 ps for
``clk_cfg``, counted from the pin through the divider) and the skew to 80 ps.
The estimate below uses a clock buffer stage of about 35 ps at SS, which is
the kit's BUFx12f arc into 20 to 40 fF (31 to 39 ps). It is a planning
estimate, and the first CTS run replaces it.

.. list-table:: Insertion delay to the farthest sinks, SS
   :header-rows: 1

   * - Segment
     - Stages
     - Estimate (ps)
   * - Pin to root buffer
     - 1
     - 35
   * - Trunk to the central tap, about 175 um
     - 2
     - 80
   * - Branch to the edge regions, up to about 140 um
     - 2
     - 70
   * - Local tree to the leaf
     - 2
     - 70
   * - Leaf nets and stubs
     -
     - 15
   * - Total, against 350
     - 7
     - 270

The register block reaches its sinks through two stages to the divider in the
southeast (70 ps), the divider flop (about 70 ps), the gate (35 ps) and a
two-level tree (70 ps), with about 15 ps of wire, or about 260 ps against its
420 ps limit. Because ``clk_cfg`` is timed as synchronous, CTS balances the
register block to the core sinks that it exchanges data with.

.. list-table:: Skew budget
   :header-rows: 1

   * - Part
     - Budget (ps)
   * - Between branches of the trunk, after balancing
     - 30
   * - Within a leaf cluster
     - 20
   * - SRAM clock pins joined after CTS
     - 10
   * - Change from placement estimates to extracted parasitics
     - 20
   * - Total, the specification's limit
     - 80

Power
-----

The grid uses the M1 and M2 rails, paired straps on M5 and M6 every 5.4 um,
M7 straps every 20 um, and a mesh on M8 and M9 every 40 um, which carry
nothing else. Signals route on M2 to M7, between the M7 straps. The plan
assumes that the supplies are fed at the M8 and M9 straps under power bumps
on a 40 um grid, and the IR analysis feeds only those points. Each macro's M4
power pins are reached by the M5 straps that cross it.

The specification limits static IR drop to 3% of the supply on each rail
(18.9 mV at 0.63 V) and gives 3 mW for each ``fakeram_256x128`` and 2 mW for
each other macro at full load. That is 4 x 3 + 4 x 2 = 20 mW of macro power.
The cells are planned at 10 mW. The clock pins of about 14,100 flops take
about 2.6 mW at 0.63 V and 1 GHz, the clock tree about as much again, and
66,200 cells at 10% activity and 1 fF each about 2.5 mW, leaving room for
leakage and the DDR lanes. The total of about 30 mW is about 48 mA on each
rail. The 36,045 um2 die lies under about 22 sites of the 40 um bump grid,
which alternate between the supplies, so each supply bump carries about
4.4 mA on average. A mirror bank alone draws 4.8 mA, so the south band is
the most heavily loaded part of the grid. The workload run gives the real
cell power.

The drops of the levels of a chip add up, so the 3% must be shared between
this block and the bumps, package and chip grid above it. The block's grid is
designed for 2%, and 1% is left for the levels above.

.. list-table:: IR budget per rail
   :header-rows: 1

   * - Part
     - Budget (% of supply)
   * - M8 and M9 mesh from the bump points
     - 0.5
   * - Via stacks and M5, M6 and M7 straps
     - 1.0
   * - M1 and M2 rails and macro pins
     - 0.5
   * - Block grid target
     - 2.0
   * - Left for bumps, package and chip grid
     - 1.0
   * - Specification limit
     - 3.0

The sign-off limit for this level stays at the specification's 3%. The 2%
split is the design target that the grid is sized for.

Budgets
-------

Cells
~~~~~

The block was planned at 50,000 cells. Synthesis shows that this cannot be
met at any probe table depth that the architecture accepts, so the planned
count is corrected, not padded. Flow synthesis of an earlier RTL at
``PROBE_DEPTH`` 64 gave 65,391 cells, 8 of them macros, with 14,110 flops
and 99 clock gates. Generic synthesis with yosys of the current RTL at 48,
the smallest depth accepted, gives about 62,700 cells, about 25% over the
plan. The split below is from these two runs, and it is an estimate.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (synthesis)
   * - Probe table, 48 or 64 entries with address match
     - 15,000 to 20,000
   * - Eviction intake
     - 9,000
   * - TX flit builder, with clock gating
     - 9,700
   * - Mirror and predictor lookup
     - 6,000
   * - RX capture and return path
     - 6,000 to 8,000
   * - Register block
     - 1,500
   * - Total, generic synthesis at 48
     - about 62,700

The probe table with its address match is the largest unit, and it is the
only one that scales with ``PROBE_DEPTH``. The Vt mix is LVT, with SLVT on
at most 32% of cells.

Latency
~~~~~~~

Both latencies are counted in core cycles without contention, in the count
of section Pipeline. The bench figures come from the top-level testbench on
RTL commit f2ebeb4, which counts in the same way.

.. list-table::
   :header-rows: 1

   * - Latency
     - Limit
     - Bench
     - Path
   * - Probe request to probe flit on the TX lanes (``probe_flit_latency``)
     - 6
     - 4
     - flit formed from flops in cycle 2, registered in ``rvc_tx``, granted in cycle 3, first bit on the lanes in cycle 4
   * - Local hit to cancel on the lanes (``cancel_flit_latency``)
     - 6
     - 5
     - local hit resolved, sent to the arbiter one cycle later, cancel queued with the arbiter's reply, then granted and sent

A probe sent under rule 4 is among the measured probes, with its install
already granted. The bench counts the cancel latency from the cycle in which
the probe table resolves the local hit, which it places from the probe
handshake.

Throughput
~~~~~~~~~~

An install is five flits. When the link is saturated with installs, one line
is installed every five cycles, because the arbiter grants one flit a cycle.
The eviction port takes a line every two cycles, and the 32-line eviction
buffer absorbs bursts above the link rate, with the limit given below for
bursts into a buffer with free lines. Cancels and probes are granted
ahead of install flits, so in mixed traffic an install takes five slots that
no cancel or probe wants.

The block accepts one probe per cycle, less one per mirror update. A mirror
update costs no probe slot when its bank has an idle cycle within 3 cycles
for its read and again for its write. A probe stream that spreads over the
banks leaves each bank idle in three cycles of four, and the bank hash
spreads every power-of-two stride up to 32 KB, so such a stream seldom takes
a slot. A stream that reads the update's row in every cycle gives the row
for free, and the write takes one slot. A stream that keeps every probe in
the update's bank and off its row takes two slots, one for the read and one
for the write, because the macro has one port and no write mask. This is
the worst case, and there the block accepts three probes in five cycles
beside one install in five.

In every case an update leaves the write buffer before the install after
next can commit, because an update that still holds its row when the next
commit enters takes a slot for its write (see Pipeline). So the two entries
keep up with one install every five cycles, and no install waits for a
mirror write. An assertion in ``rvc_evict`` checks this, and it fired in
no bench run on commit 8a98108 built with assertions on.

Staging reads go ahead of beat writes at the eviction buffer port, so the
beats of arriving lines cannot hold off an install. With evictions at full
rate into a busy bank, ``full_rate_bank`` gives 120 installs in 600 cycles
in each of its seven trials. With a waiting line taken back by a local hit
at every seventh install, ``full_rate_take`` gives 126 to 137 installs and
taken lines at its eight offsets. These figures are from the bench on
commit 8a98108 with seed 1, which carries the release 2.0 RTL.

A burst into a buffer with free lines still delays the installs when lines
come faster than one every 3.3 cycles. ``evict_ready`` must take every first
beat while a line is free, so the single-port buffer must write every beat
that it takes and read both beats of every install that it stages. At one
line every p cycles and one install every five cycles the port needs
2/p + 2/5 operations per cycle:

.. list-table::
   :header-rows: 1

   * - Eviction rate
     - Port operations per cycle
     - Beats in excess until the buffer is full
     - Installs in 300 cycles (``burst_install``)
   * - One line every 2 cycles
     - 1.4
     - about 40, over about 100 cycles
     - 48
   * - One line every 3 cycles
     - 1.07
     - about 15, over about 225 cycles
     - 55
   * - One line every 4 cycles
     - 0.9
     - none
     - 60
   * - One line every 5 cycles (link rate)
     - 0.8
     - none
     - 60

Above one operation per cycle the excess beats must wait in flops until the
buffer holds about 30 lines, which takes about 30 / (1/p - 1/5) cycles. Only
a write queue of that many beats would keep the installs at the link rate
from the first line: about 40 beats (10,240 data flops) at p = 2 and about
15 at p = 3, against the block's one-beat hold register. A rule that refused
a first beat while a beat waits would give the staging reads the port, but
it breaks the ``evict_ready`` rule of the interface document. The install
figures are from the same bench runs (review row E2, Paignton-RVC
verification, section Known misses).

.. list-table::
   :header-rows: 1

   * - Result
     - Limit
     - Bench, ``workload``
     - Definition
   * - ``install_cycles_per_line``
     - 5.0
     - 5.00
     - link cycles not taken by a cancel or probe, divided by the installs sent, over a window in which an install is always waiting
   * - ``probe_lost_slots``
     - 0
     - 0
     - cycles in which a probe was offered and refused, beyond one per install and beyond the refusals that the interface document lists

``probe_lost_slots`` is measured on a random stream and on a 256-byte
stride, which keeps the set bits [1:0] fixed. The ``bank_stride`` run
measures installs and refused probes under a probe in every cycle on a 4 KB
stride, and ``busy_bank`` the refused probes of mirror updates in a bank that
probes read in every cycle. ``full_rate_bank`` and ``full_rate_take`` measure
installs at full rate into a busy bank, without and with takes, and
``burst_install`` the installs of bursts into an empty buffer. The extra
runs ``evict_hit_stream``, ``evict_hit_rate`` and ``evict_hit_window``
measure refused probes beside frequent hits from the eviction buffer.

Implementation and sign-off
---------------------------

There is one level, ``rvc``, built flat in OpenROAD-flow-scripts with the
project's own floorplan, pin, grid, clock, scan and repair scripts as hooks.
A hierarchy would add abstracts and boundary budgets to a block of about
65,000 cells that one flat run handles. The modes ``func`` and
``shift`` each have their own SDC. The sign-off command, configured in
``signoff/``, checks the testbench, equivalence, crossings, timing at SS and
FF with 5% OCV, the port budgets, the layout, the power grid and IR drop.

The self-checking testbench contains a stacked-die model that answers
probes from a sparse 2048 x 16 array, injects CRC errors and crossing
cancels, and a slice model that checks every answer against the reference
model. Its runs are ``workload``, ``latency``, ``race_grant``, ``race_free``,
``same_line``, ``link_errors``, ``reset_core``, ``reset_cfg``,
``reset_cfg_stopped``, ``reset_rx``,
``full_tables``, ``install_order``, ``bank_stride``, ``full_rate_bank``,
``full_rate_take``, ``link_drop_count``, ``busy_bank``, ``random``,
``lost_rx_half``, ``lost_tx_probe`` and ``contract``. The last one breaks the
slice contract on purpose and must see the slice model's assertion fire.

Protocol models
---------------

The message protocol and the lookup pipeline are checked by two Murphi
models in ``model/murphi``, at the smallest size at which requests collide
(2 lines, 2 probe entries, 2 eviction entries). ``make model`` runs them
through ``model/run.sh``. Every run below passed with the script's default
of two threads on commit d946660, and every run with a fix removed found
the expected failure.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - States
     - Time (s)
   * - ``messages``
     - messages between the slice, the block and the stacked die: a line in at most one place, the data, the order of answers, deadlock
     - 3,764,332
     - 99
   * - ``messages_tags_alike``
     - the same, with both lines on one partial tag, so the mirror filters nothing
     - 2,692,460
     - 68
   * - ``messages_link_errors``
     - the same, with one link error in each run
     - 4,786,842
     - 99
   * - ``messages_lost_half``
     - the same, with one lost half of a TX flit as the only link error, detected by the probe time-out
     - 4,642,222
     - 90
   * - ``messages_live_probe_first``
     - a probe that matches a committed install and a live probe waits on the live probe
     - 3,807,612
     - 99
   * - ``pipeline``
     - the lookup pipeline cycle by cycle with the probe table, the eviction entries and the arbiter's replies
     - 132,413
     - 10
   * - ``pipeline_three_entries``
     - the same, with three probe entries
     - 523,225
     - 57

The live-probe-first variant passes too, so the precedence of a committed
install over a live probe (rule 4) is a choice of the design, not a need of
the protocol.

The message model treats the lookup as atomic and an install as 2 flits. It
has no return-buffer reservation, no ``ret_ready``, no lanes and no CRC
arithmetic, and a link-error run has one error at most. The lost-half run
leaves out the other link errors (a CRC error in either direction and a link
error of any other cause), which ``messages_link_errors`` checks, because with
them it runs past five minutes on one thread. Without them it took 204 s on
one thread (``MODEL_THREADS=1``) on commit c6eeb8c. The pipeline model
lets the stacked die serve a probe at its grant, has no return latency, holds
the mirror as one candidate bit per line and never takes the link down. It
lets an install commit in any cycle that the model's commit rules allow,
so it has no eviction buffer port, staging reads or mirror write slots,
the parts that release 2.0 changed, and it was not changed for that
release.

Each fix was removed once, and the model found its failure:

.. list-table::
   :header-rows: 1

   * - Fix removed
     - Failure found
   * - Install hold at the arbiter (S1)
     - a probe overtakes the install of its line, and the line is in two places (rule 1)
   * - The slice waits for its probes before evicting
     - the line is in two places (rule 1)
   * - Arbiter owns grant state (R1, grant)
     - an answer arrives for a free entry
   * - Cycle-0 match holds off the commit (R1, commit)
     - a local hit drops a committed install, and the line is in two places
   * - Matched entry kept until its probes resolve (R4)
     - a probe waits on its own entry
   * - Cycle 0 compares with the probes in cycles 1 and 2 (R5)
     - a second link probe to a line is sent behind a committed install
   * - Cycle 2 sees an answer of the same cycle
     - a waiter waits on a probe that is no longer live

The testbench runs ``install_order``, ``race_grant``, ``race_free`` and
``same_line`` repeat the S1, R1, R4 and R5 cases on the RTL.

Microarchitecture decisions
---------------------------

Pipeline stages
~~~~~~~~~~~~~~~

The table gives the cycles of the RTL for a probe that is sent on a
candidate way, with a local hit found in cycle 2, and for an install.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Lookup and probe table
     - TX arbiter and lanes
   * - 0
     - request in the west port register, mirror bank read, address compare with every live link probe, the probes in cycles 1 and 2, and every pending and committed eviction
     -
   * - 1
     - eviction match resolved, entry allocated, candidate way mask registered beside the banks
     -
   * - 2
     - probe-entry match resolved (local hit under rule 5), return-buffer line reserved, send decision and flit with CRC formed from flops
     - probe request registered in ``rvc_tx``
   * - 3
     - local hit at the arbiter
     - probe granted, so the local hit gets a cancel
   * - 4
     -
     - first bit of the probe flit on the lanes, reply "sent" to the probe table

.. list-table::
   :header-rows: 1

   * - Event
     - Eviction intake and lookup
     - TX arbiter
   * - Buffer port, every cycle
     - a staging read of the head line, else an answer read of a local hit (in an idle cycle, or in a new beat's cycle after two cycles of waiting), else a beat write (held beats first, the oldest when the hold queue is full and a beat arrives)
     -
   * - Staging
     - two reads of the head line once both its beats are written, the first in the cycle in which staging starts
     -
   * - Commit
     - install request taken, partial tag into the mirror write buffer, which every later lookup bypasses
     - install queued behind cancels and probes
   * - Row read
     - row taken from a probe read of that row or an idle bank cycle, one probe slot taken after 3 cycles of waiting unless a probe read brings the row in that cycle
     -
   * - Row write
     - in an idle cycle of the bank, from the write buffer, one probe slot taken after 3 cycles of waiting, at once behind a forced read, or two cycles after the next commit while the update holds its row
     -
   * - Install sent
     - eviction entry stops matching once its row write is done and its last flit granted
     - five flits granted, the last one releases the probes held under rule 4
   * - Link-down
     - pending lines dropped at the head of the install queue, one a cycle
     - an install not wholly sent abandoned

Release 2.0 differs from releases 1.0 and 1.1 in the first two rows and in
the slots of the row read and row write, as section Pipeline gives.

Decisions recorded from the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL fixes the following behaviour, which the interface document
specifies at the ports.

``probe_ready`` is low for the 256-cycle mirror walk after every core reset
and every training, while fewer than 5 probe entries or 6 return-buffer
lines are free, and for one cycle after each probe slot that a mirror
update takes under the rules of section Pipeline. A mirror update takes at
most two such cycles. It takes at most one when a probe read brings its row
before its own read is forced or in the cycle in which it would be, and two
when that probe read comes in the cycle after the forced read's slot. The
margins of 5 and 6 cover the entries and lines that can still be taken
between the count, which is two registers old, and their use.

Answers leave the probe table in round-robin order of their entries. A hit
from the eviction buffer leaves its entry at once and waits in the return
unit (``rvc_ret``) in a queue with a place for each of the 32 buffer lines.
The queue reads its line into two beat registers and then loads both return
slots in one cycle, while misses and hits from the return buffer pass it.
A miss that cannot enter the slots, because they are full or held for the
beats of a hit, waits in a spare register of one request id and enters the
slots ahead of the next miss. The spare also takes the slot cycle that a hit
leaves empty when it joins the queue, so with ``ret_ready`` high such a hit
costs one probe cycle once the probe table is full. A hit from the return
buffer waits for both slots to empty, and its second beat is read in the
cycle after its first. Both beats are then read before the probe table can
give its return-buffer line to another probe, and no other answer comes
between them.
The first ``ret_valid`` of an answer comes in these cycles of the probe,
without contention:

.. list-table::
   :header-rows: 1

   * - Answer
     - ``ret_valid`` (cycle)
   * - Miss while the link is down
     - 5
   * - Miss from the mirror filter
     - 7
   * - Hit from the eviction buffer
     - 9, second beat 10
   * - Link answer
     - a miss 14 cycles after the cycle in which its flit is at the RX pins, a hit 15 and 16 cycles after the cycle in which its last flit is there

The counters count these events:

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - ``DROPPED_EVICTIONS``
     - each dropped line once, when it leaves the install queue, and each install that a link-down abandons before its last flit (the counter adds 2 when both come in one cycle)
   * - ``LOCAL_HITS``
     - hits from the eviction buffer, and every probe that waits on a live link probe
   * - ``MISSES``
     - every miss answer
   * - ``LINK_HITS``
     - hit answers to probes that went to the link themselves
   * - ``DROPPED_RETURNS``
     - hit and miss returns for cancelled probes

``link_up`` and ``link_training`` leave flops, because they fan out to most
of the core. After a core reset the TX lanes show the content of the
falling-edge flop for one high phase and then stay low, and idle flits carry
sequence count 0 until the train flit. The register block drives the AXI
ready outputs from flops, so a write takes at least 3 ``clk_cfg`` cycles. An
address with bits [1:0] other than 0 gets SLVERR. A write with any byte
enabled clears a counter, and ``CTRL``, ``ERR`` and ``IRQ_EN`` take a write
only when ``wstrb[0]`` is 1.

Decisions from the second review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe that matches a committed install is held at the arbiter until that
install's last flit has been granted, and other probes may pass it. Without
the hold the arbiter, which favours probes, could grant the probe before the
install or between its five flits. The stacked die would answer miss and the
line would then sit in both the slice and the stacked die.

In the core and register domains the reset synchronizer output passes
through two more flops, and the divider, the state resets and the port
gates are driven only from the last one. The synchronizer output asserts
asynchronously, and used directly it could make the divider flop metastable.
The result would be a runt ``clk_cfg`` pulse that corrupts registers a core
reset must keep.

Other decisions
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Decision
     - Reason
   * - TX lane cells DFFHQNx1 and DFFLQNx1 (SDFHx1 and SDFLx1 after scan insertion), an XNOR2x2 lane gate and a BUFx6f pin buffer, all SLVT, fixed in the netlist, with a BUFx2 side buffer behind each lane flop added after the tree
     - the shortest unshared path and the smallest arc spread of the attempts in the TX lane record, and no offset in the clock lane, because the specification's symmetric 35 ps decides the lanes' position. The pin buffer is sign-off's port-buffer rule's, and it costs 3.8 ps of the lane budget's margin at SS (3.9 ps left, doc/tx_lanes.rst)
   * - The link error bits are ``ERR[5:0]`` and ``ERR[7]``
     - an eviction framing error (``ERR[6]``) does not take the link down, and ``TIMEOUT`` was added after it
   * - RX domains use the synchronizer output directly
     - their clock can be absent, and their contents are discarded at link-down
   * - West pins spread over the whole edge, north groups in four equal slots, south pins packed toward the clock corner
     - the west edge holds 621 pins, and each north group keeps its clock in the middle of its lanes
   * - Block grid designed for 2% of the 3% IR limit
     - the drops of the chip levels add
   * - Cancel latency counted from the cycle in which the probe table resolves the local hit
     - the bench can place that cycle from the probe handshake
