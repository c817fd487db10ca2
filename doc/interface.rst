Paignton-RVC interface
======================

This document gives everything that is seen at the ports and registers of
``rvc``. It is written so that you can build a checker for the block from it
alone. Where two requests can meet on one address or resource, the outcome is
stated, or the order is stated to be free.

Ports
-----

Every port of the slice, register and link interfaces is a scalar or a packed
vector. A transfer on a valid/ready interface happens at a rising edge of its
clock on which both valid and ready are high. Once valid is high it stays high,
with its payload unchanged, until the transfer.

.. list-table:: LLC slice ports, west edge, ``clk_core``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``evict_valid``
     - in
     - 1
     - eviction beat offered
   * - ``evict_ready``
     - out
     - 1
     - eviction beat taken
   * - ``evict_addr``
     - in
     - 42
     - line address, read on the first beat only
   * - ``evict_data``
     - in
     - 256
     - line bytes 0 to 31 on the first beat, 32 to 63 on the second
   * - ``evict_last``
     - in
     - 1
     - 0 on the first beat, 1 on the second
   * - ``probe_valid``
     - in
     - 1
     - probe request offered
   * - ``probe_ready``
     - out
     - 1
     - probe request taken
   * - ``probe_addr``
     - in
     - 42
     - line address
   * - ``probe_id``
     - in
     - 8
     - request id, returned with the answer
   * - ``ret_valid``
     - out
     - 1
     - answer beat offered
   * - ``ret_ready``
     - in
     - 1
     - answer beat taken
   * - ``ret_id``
     - out
     - 8
     - request id of the probe answered
   * - ``ret_hit``
     - out
     - 1
     - 1 for a hit with data, 0 for a miss
   * - ``ret_data``
     - out
     - 256
     - line bytes 0 to 31 on the first beat of a hit, 32 to 63 on the second, zero on a miss
   * - ``ret_last``
     - out
     - 1
     - 1 on the last beat of an answer

.. list-table:: Register port, south edge, ``clk_cfg``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_cfg_out``
     - out
     - 1
     - ``clk_cfg`` forwarded to the AXI fabric, the clock of every ``cfg_`` port
   * - ``cfg_awvalid``, ``cfg_awready``, ``cfg_awaddr``
     - in, out, in
     - 1, 1, 12
     - write address channel
   * - ``cfg_wvalid``, ``cfg_wready``, ``cfg_wdata``, ``cfg_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - write data channel
   * - ``cfg_bvalid``, ``cfg_bready``, ``cfg_bresp``
     - out, in, out
     - 1, 1, 2
     - write response channel
   * - ``cfg_arvalid``, ``cfg_arready``, ``cfg_araddr``
     - in, out, in
     - 1, 1, 12
     - read address channel
   * - ``cfg_rvalid``, ``cfg_rready``, ``cfg_rdata``, ``cfg_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - read data channel
   * - ``cfg_irq``
     - out
     - 1
     - interrupt, high while any enabled error bit is set

.. list-table:: Link ports, north edge, from west to east
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rx0_data``, ``rx0_ctl``
     - in
     - 32, 2
     - RX group 0 data and control lanes
   * - ``rx_fclk0``
     - in
     - 1
     - RX group 0 forwarded clock
   * - ``rx1_data``, ``rx1_ctl``
     - in
     - 32, 2
     - RX group 1 data and control lanes
   * - ``rx_fclk1``
     - in
     - 1
     - RX group 1 forwarded clock
   * - ``tx0_data``, ``tx0_ctl``
     - out
     - 32, 2
     - TX group 0 data and control lanes
   * - ``tx_fclk0``
     - out
     - 1
     - TX group 0 forwarded clock
   * - ``tx1_data``, ``tx1_ctl``
     - out
     - 32, 2
     - TX group 1 data and control lanes
   * - ``tx_fclk1``
     - out
     - 1
     - TX group 1 forwarded clock

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Meaning
   * - ``clk_core``
     - in
     - south, at the southeast corner
     - 1.0 GHz core clock
   * - ``rst_core_n``
     - in
     - south
     - core domain reset, active low, asynchronous
   * - ``rst_cfg_n``
     - in
     - south
     - register domain reset, active low, asynchronous
   * - ``rst_rx0_n``, ``rst_rx1_n``
     - in
     - north
     - RX group resets, active low, asynchronous
   * - ``scan_mode``
     - in
     - south
     - 1 in the shift mode, 0 in functional use
   * - ``scan_en``
     - in
     - south
     - shift enable of every chain
   * - ``scan_in``, ``scan_out``
     - in, out
     - south
     - eight scan chains

In functional use ``scan_mode`` and ``scan_en`` must be 0. ``scan_out`` is
driven low in the RTL, and the chains are stitched in the physical flow.

Evictions
---------

A line is offered in two beats. The first beat carries ``evict_addr`` and the
low half of the line with ``evict_last`` at 0. The second carries the high
half with ``evict_last`` at 1. A line is accepted when its second beat
transfers. ``evict_ready`` is high for a first beat while the eviction buffer
has a free line, and for a second beat always, except in reset. A beat whose
``evict_last`` does not match its position sets ``ERR.EVICT_FRAMING``. The
block then keeps counting beats by position.

An accepted line waits in the eviction buffer (32 lines). Installs leave in
the order in which the lines were accepted. The way is taken from a per-set
round-robin pointer (the way predictor). The pointer is way 0 in every set
when the mirror clear of a training ends, and moves to the next way at each
accepted line of its set, also a line that is dropped because the link is
not up.
An install is five flits on the link. The line's partial tag enters the
mirror when its install request leaves the eviction unit (commit), and from
then on the install is always sent, unless the link goes down before its
last flit.

A line accepted while the link is not up is dropped and counted in
``DROPPED_EVICTIONS``. It matches no probe, so a probe of it after the link
has trained again is answered as if the line had never been evicted. A
committed install that the link-down abandons before its last flit is
counted in ``DROPPED_EVICTIONS`` as well. So every accepted line is counted
once, in ``INSTALLS`` or in ``DROPPED_EVICTIONS``, whether it is installed,
taken back by a local hit or dropped.

While lines wait, an install leaves every five cycles on a link that no
cancel or probe takes, also with evictions offered in every cycle. A local
hit that takes back the line whose install is being staged delays the next
install by a few cycles. Without contention, the first flit of a lone
line's install is on the lanes 6 cycles after the line is accepted. A burst
faster than one line every 3.3 cycles into a buffer with free lines starts
its installs late, because the buffer's single port cannot write every beat
that ``evict_ready`` takes and also read both beats of every install (the
Paignton-RVC plan, section Throughput, gives the figures).

Release 2.0. The eviction buffer's port serves the staging reads of an
install ahead of beat writes, and the first staging read goes in the cycle in
which staging starts. ``evict_ready`` follows the rule above in every
release, and installs leave in the same order, to the same ways. In
releases 1.0 and 1.1 (commit 6bd736e) beat writes went first, so evictions
at full rate could slow the installs to one every seven cycles (release 1.0)
or hold them below one every five after a take (both), and the first flit
of a lone line came 7 cycles after its acceptance in release 1.0. Those
releases counted an abandoned install in neither ``INSTALLS`` nor
``DROPPED_EVICTIONS`` (design review, row E3).

Probes and answers
------------------

Every accepted probe gets exactly one answer on the return port, with its
``probe_id`` on ``ret_id``. Request ids need not be unique. A hit is two beats
(line bytes 0 to 31, then 32 to 63) with ``ret_hit`` at 1 on both and
``ret_last`` at 1 on the second. A miss is one beat with ``ret_hit`` at 0,
``ret_last`` at 1 and ``ret_data`` zero. The two beats of a hit are never
separated by another answer. The order of answers is free, because each
carries its request id.

A probe is answered as follows, in this order of precedence:

#. The link is not up: miss, without a link probe.
#. The line matches a pending eviction that is not committed: hit, with the
   data from the eviction buffer. The install is dropped and counted in
   ``DROPPED_EVICTIONS``.
#. The line matches a committed install still in the eviction buffer: a link
   probe, whatever the mirror says. The arbiter holds this probe until the
   install's last flit has been sent, so that the stacked die serves the
   install first.
#. The line matches a live link probe to the same line: the probe waits for
   that probe's answer and gets the same answer. A hit line is sent again
   from the return buffer.
#. The partial tag of the line is in one or more ways of its set in the
   mirror: a link probe with those ways in its mask. The stacked die's answer
   is passed on.
#. Otherwise: miss, without a link probe.

In cases 2 and 4 a link probe may already have been queued, because the
mirror answers before the address match resolves. It is withdrawn if the
arbiter has not sent it, and cancelled if it has. A return that arrives for a
cancelled probe is dropped and counted in ``DROPPED_RETURNS``. A probe table
entry is reused only after its link answer (a return or a cancel
acknowledgment), a withdrawal or retraining. A link probe whose answer does
not come takes the link down (see Lost flits), and its entry is not reused by
a link probe before the link has trained again.

``probe_ready`` is low in reset, while the mirror is cleared during training,
while the probe table or the return buffer has no room, while a mirror
update takes the cycle, and while answers queue behind a stalled return port.
A mirror update takes a probe cycle in these cases:

* for its row read, when for 3 cycles its bank has had no idle cycle and no
  probe has read its row. It takes none three cycles after the handshake of
  a probe of that row, because that probe brings the row.
* for its row write, when its bank has had no idle cycle for 3 cycles after
  the row came.
* for its row write, at once behind a forced read.
* for its row write, when it still holds an unwritten row two cycles after
  the next install's commit, which the ports do not show. ``probe_ready`` is
  then low for one cycle no later than one cycle after that install's first
  flit on the TX lanes, or a cycle later when the other update takes that
  cycle. This holds even when its bank would be idle in the next cycle.

The first, second and last case take no probe cycle when the update's read
or write goes in an idle cycle of its bank in the cycle before. So an
update takes at most two probe cycles, and under a probe stream that spreads
over the banks it nearly always takes none. It takes at most one when a probe read gives it the row before its
own read is forced, or in the cycle in which it would be forced. It takes
both when that probe read comes in the cycle after the forced read's probe
cycle. When every probe reads the update's bank and
none reads its row, the update takes two, one for the read and one for the
write, because the mirror macros have no write mask. This falls short of the
specification's one probe cycle per mirror update, and is a known miss of
the design (design review, row S5). The bank of a set is given in the
Paignton-RVC plan, section Memories.

A hit from the eviction buffer holds back no other answer, at any rate of
such hits. It waits in a queue of its own while its line is read on the
buffer's single port, and other answers pass it. When both beats have been
read, no new answer joins the return port until they have gone out
together. A miss that comes while the beats of a hit hold the port waits in
a spare place for one miss, and it goes out ahead of later misses. The
spare also fills the cycle of the return port that a hit from the eviction
buffer leaves empty when it joins its queue. So such a hit costs the
answers behind it only the two cycles of its own beats, and with
``ret_ready`` high it costs one probe cycle.

A checker can therefore allow ``probe_ready`` to be low, beside the cycles
that mirror updates take, in one cycle per hit from the eviction buffer
that goes out in the stretch it counts. This holds over any stretch that
starts and ends with about as many such hits waiting, as a steady stream
of takes gives. Over a stretch in which the queue drains, a hit that goes
out beyond those that joined the queue costs a second probe cycle, because
both of its beats then take port cycles that misses would otherwise use.

The queue has a place for each of the 32 lines of the eviction buffer, and
a taken line keeps its place in the buffer until its hit has read it. The
queue fills only when more than 32 hits wait, which needs a line that two
probes, accepted in consecutive cycles, have both taken. Answers behind a
hit that finds it full wait until a place frees.

The reads of such a hit come after install staging and go ahead of
eviction beat writes. With ``ret_ready`` high, its first ``ret_valid``
comes at most 16 cycles after the probe handshake (9 without contention),
plus one cycle for each answer beat that goes out in between and 5 cycles
for each hit from the eviction buffer ahead of it in its queue. This bound
holds in these cases:

* while the link is down. The second beat of a line accepted then is not
  written, so evictions at one beat a cycle leave every other cycle of the
  port free.
* with the link up, when the eviction port has had at least two cycles
  without a beat handshake since the previous hit from the eviction buffer
  went out.

Otherwise the hit waits for those two cycles, and no cycle bound holds.
Evictions at one beat a cycle into a buffer with free lines leave none, and
``evict_ready`` then gives them at the latest when the buffer has no free
line, roughly 100 cycles into such a burst from an empty buffer. With the
buffer full, lines that are freed together start such a burst again. Taken
lines leave the head of the install queue one a cycle, so under frequent
takes and evictions offered in every cycle these bursts recur, and a hit
can wait behind several of them. The hits from the eviction buffer still
go out in the order in which they leave the probe table, and the answers
behind them go out as usual.

Release 2.0. Releases 1.0 and 1.1 (commit 6bd736e) took a waited probe
cycle also when an idle cycle of the bank served the same operation in the
cycle before, and a read cycle also three cycles after a probe of the row.
Release 1.0 took no probe cycle for the next commit. Release 1.1 lowered
``probe_ready`` two cycles after the next install committed for an update
that held its row, even when its write had gone in the cycle before (design
review, row R3-1). With seed 1, ``bank_stride`` refuses 2 and 3 probes at
full rate and at the link rate on release 2.0 (commit 8a98108), against 9
and 6 on release 1.0 and 18 and 11 on release 1.1.

Contract of the slice
~~~~~~~~~~~~~~~~~~~~~

The slice must never probe a line that it has presented on ``evict_`` and
that the block has not yet accepted. A probe for a line must be taken strictly
after the cycle in which that line's second eviction beat was taken. The slice
must never evict a line that it has not received as a miss from memory or as
a hit from this block, so that a line is in at most one of the slice, a
pending eviction and the stacked die. The slice must never evict a line
while a probe that it sent for that line is still waiting for its answer. A
probe that breaks the contract can get a miss for a line that then lands in
the stacked die.

Two probes to one line that both match a committed install both go to the
link behind it. The stacked die serves the install, then the first probe
(a hit, which invalidates the way), then the second (a miss). Only a probe
that waits on a live link probe (case 4) is promised that probe's answer.
When a probe matches more than one live link probe to its line, it waits on
the one with the lowest entry number.

Link
----

Each direction carries one 128-bit flit per core cycle on two lane groups.
Group 0 carries flit bits 63:0 and group 1 bits 127:64. Every lane is double
data rate. In each cycle, data lane ``i`` of group ``g`` carries flit bit
``64g + i`` in the first half and ``64g + 32 + i`` in the second half.

The two control lanes of a group carry four bits a cycle, the same in both
groups:

.. list-table::
   :header-rows: 1

   * - Lane
     - First half
     - Second half
   * - ``ctl[0]``
     - flit valid
     - sequence bit 0
   * - ``ctl[1]``
     - packet start
     - sequence bit 1

The sequence count is 2 bits and counts valid flits. The train flit has
count 0. The block checks RX flits from the count of the train
acknowledgment on, whatever that count is. A cycle without a flit has valid and start
at 0, data lanes at 0 and the sequence count of the last flit.

TX lanes are edge-aligned: each lane switches with its group clock
(``tx_fclk0``, ``tx_fclk1``), whose first half is high. RX lanes are
centre-aligned: data is valid from 170 ps before to 170 ps after each edge of
``rx_fclk0`` or ``rx_fclk1``, and the first half is sampled on the rising
edge. The forwarded TX clocks run whenever ``clk_core`` runs and the core
domain is out of reset.

Flits
~~~~~

Bits 127:112 of every flit are a CRC-16 over bits 111:0, with the generator
``x^16 + x^12 + x^5 + 1`` (0x1021), a start value of 0, bit 111 taken first,
no reflection and no final inversion. With a start value of 0 the code is
linear, so a flit's CRC is the XOR of its fields' CRCs. Bits 111:0 are the
payload.

A packet is one flit or five. Its first flit has the start bit set. Only
installs (TX) and hit returns (RX) have five flits, and a single-flit packet
may stand between their flits. The payloads of a five-flit packet, first flit
first, form a 560-bit string whose top 48 bits are the header and whose low
512 bits are the line, bytes 63 to 0 (line bit ``8b + k`` is bit ``k`` of
byte ``b``).

.. list-table:: TX packets, header or payload from bit 111 down
   :header-rows: 1

   * - Packet
     - Flits
     - Fields
   * - train
     - 1
     - type 2'b00, 110 zero bits
   * - probe
     - 1
     - type 2'b01, tag [109:103], line address [102:61], way mask [60:45], zero below
   * - cancel
     - 1
     - type 2'b10, tag [109:103], zero below
   * - install
     - 5
     - header: type 2'b11 [47:46], way [45:42], line address [41:0]

.. list-table:: RX packets, header or payload from bit 111 down
   :header-rows: 1

   * - Packet
     - Flits
     - Fields
   * - return hit
     - 5
     - header: type 3'b001 [47:45], tag [44:38], zero below
   * - return miss
     - 1
     - type 3'b010 [111:109], tag [108:102], zero below
   * - cancel acknowledgment
     - 1
     - type 3'b011, tag as for a miss
   * - error report
     - 1
     - type 3'b100, zero below
   * - train acknowledgment
     - 1
     - type 3'b101, zero below

The tag is the probe table entry, 7 bits for every ``PROBE_DEPTH`` from 48 to
96. Bit ``w`` of the way mask stands for way ``w``.

The stacked die
~~~~~~~~~~~~~~~

The block relies on these properties of the stacked die. It takes one flit a
cycle and serves probes and installs in link order. An install writes the line
and its address into the named way of its set, replacing what was there. A
probe compares the line address with the ways in its mask, and answers with a
hit, which invalidates that way, or a miss. It answers each probe exactly
once: a return, or a cancel acknowledgment if the cancel arrived before it
served the probe. A cancel for a probe already served is ignored. It answers
every probe within 1,024 cycles of its probe flit, and every train flit that
it receives whole within 1,024 cycles of the train flit. A TX flit that fails its
CRC check is answered with an error report. A train flit
empties the arrays and is answered with a train acknowledgment. After its
train acknowledgment the die sends no flit of an earlier packet, because a
continuation on the new link is a ``PROTOCOL`` error. The die never
stalls, so the block sends a probe only while a return-buffer line is
reserved for it.

Link states
~~~~~~~~~~~

The link is down after reset. It trains when ``CTRL.LINK_EN`` is 1, the link
error bits of ``ERR`` (every bit but ``EVICT_FRAMING``) are 0 and both RX
groups are out of reset.
Training clears the mirror (256 cycles), frees every entry, and sends one
train flit. The link is up when the clear has ended and a train
acknowledgment has arrived. Probes are refused while the mirror is cleared.

Train flits carry nothing that tells them apart, so a train flit is sent only
when no earlier one can still be answered. That is the case once the answer
to the previous train flit has arrived in training, or 2,048 cycles after the
previous train flit. A core reset loses that history, so the first train flit
after ``rst_core_n`` is released waits 2,048 cycles as well. Until the train
flit may go, ``STATUS`` shows training, the mirror clear runs, and the link
stays down. After power-up the link therefore comes up a little over 2,048
cycles after the release of ``rst_core_n`` at the earliest (2,104 cycles in
the testbench's runs, with a quick answer from the die). A train flit that has
had no answer 2,048 cycles after it was sent sets ``TIMEOUT``.

The link goes down when ``CTRL.LINK_EN`` is 0 or a link error bit is set.
Every outstanding probe is then answered miss, unless its answer has already
arrived. A hit from the eviction buffer keeps its hit. Pending evictions are
dropped, and new probes are answered miss until the link is up again. The
error bits are:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set by
   * - 0
     - ``RX_CRC``
     - an RX flit whose CRC fails
   * - 1
     - ``TX_CRC``
     - an error report from the stacked die
   * - 2
     - ``ALIGN``
     - the two groups disagree in their control bits, the sequence count skips, one group holds a flit half that the other group does not pair for 16 cycles, or in training the groups deliver different numbers of halves
   * - 3
     - ``OVERFLOW``
     - an RX FIFO written while full
   * - 4
     - ``RX_RESET``
     - ``rst_rx0_n`` or ``rst_rx1_n`` asserted
   * - 5
     - ``PROTOCOL``
     - an RX packet that no state expects: an unknown type, an answer for a free or non-waiting entry, a continuation with no packet open, a hit return started while one is open
   * - 6
     - ``EVICT_FRAMING``
     - an eviction beat with the wrong ``evict_last``
   * - 7
     - ``TIMEOUT``
     - a link probe left without its answer, 2,048 to 3,072 cycles after it was taken, or a train flit left without its answer for 2,048 cycles in training

``EVICT_FRAMING`` does not take the link down.

RX flits are ignored while the link is down. During training each group's
halves are taken as they arrive, and one flit is checked in the first cycle
in which both groups have been empty for 16 cycles: the last half of each
group, together with the number of halves each group delivered since the
previous check. A group that delivered no half since then counts as a lost
half. The block sends nothing after the train flit until the link is up, so
the stacked die's answer to the train flit is the last RX flit of training.
Answers of the earlier link that the die sent before the train flit reached
it come ahead of that answer, and are never paired with it, whatever their
type and count.

Only halves taken after this training's train flit was sent are judged, so
an answer to an earlier train flit, which arrives before the new train flit
is sent, is never taken for the answer to it.

An RX reset, an RX FIFO overflow and the flits that the RX FIFOs drop in and
after a core reset remove the halves of one group only, and the partners of
the removed halves can reach the core after the drop has ended. After such a
drop the halves are not counted, and a check is not judged, until the last
halves that both groups delivered since the drop form one flit (their control
bits agree and their CRC holds), or until both groups have been empty for 16
cycles. The partners of removed halves therefore set no error bit. If the
acknowledgment itself is corrupted or loses a half before that point, the
training ends in ``TIMEOUT``.

The checked flit gives one of these results:

.. list-table::
   :header-rows: 1

   * - Checked flit
     - Result
   * - a train acknowledgment
     - the acknowledgment has arrived, and the link is up once the mirror clear has ended
   * - an error report (the train flit failed the stacked die's CRC check)
     - ``TX_CRC``
   * - a flit whose CRC fails
     - ``RX_CRC``
   * - halves whose control bits differ, or groups that delivered different numbers of halves (a half was lost)
     - ``ALIGN``
   * - any other packet
     - ignored, training goes on

Each of these error bits takes the link down. You see it in ``ERR``, and
``cfg_irq`` if it is enabled, within 32 cycles of the last flit half at the
RX pins. A train flit whose answer never comes or is never judged sets
``TIMEOUT`` as above, so a corrupted or lost train flit or acknowledgment
never leaves training waiting. An answer of the earlier link is checked only when both
groups then stay empty for 16 cycles before the die's answer comes, and it is
then judged by the same table. A stale error report checked in this way also
sets ``TX_CRC``, because it cannot be told from an answer to the train flit.

Lost flits
~~~~~~~~~~

A lane error can clear the valid bit of one group, so that only one half of a
flit arrives, and no CRC check sees it. The block detects the loss in either
direction and takes the link down under the rule above.

On RX, the two halves of a flit reach the core side of their FIFOs within a
few cycles of each other. While the link is up, a half that one group holds
for 16 consecutive cycles, with no half from the other group, sets
``ALIGN``. You see the bit in ``ERR`` within 32 cycles of the lone half at
the pins. If more flits follow the lost half, they pair wrongly and set
``ALIGN`` earlier. During training a lost half of the acknowledgment sets
``ALIGN`` through the check of Link states, within the same 32 cycles.

On TX, a train flit that fails the stacked die's CRC check is answered with
an error report and no acknowledgment, which sets ``TX_CRC`` through the
check of Link states. The stacked die cannot answer a probe or a train flit
that it did not receive whole. Such a train flit sets ``TIMEOUT`` 2,048
cycles after it was sent, or, if ``LINK_EN`` is cleared and set before then,
the next train flit is sent 2,048 cycles after it. Every probe table entry that waits for a link answer has an age,
which is cleared when the entry is allocated and counts a tick every 1,024
cycles. An entry that has waited for three ticks sets ``TIMEOUT``. A probe
still unanswered 3,072 cycles after it was taken has therefore timed out,
and one answered within 2,048 cycles never times out. Both bounds lie far
above the slowest legal answer: 1,024 cycles in the stacked die, and a few
hundred cycles queued behind other probes, cancels and hit returns on a
saturated link. A stalled return port does not delay link answers, because
every link probe has its return-buffer line.

After either error, software sees the bit in ``ERR``, ``cfg_irq`` if the bit
is enabled, and link up cleared in ``STATUS``. Every probe that waited is
answered miss, as for any link error. Its entry is not used for a link
probe again until you clear the bit and the link has trained, and the train
flit empties the stacked die, so a late answer never reaches a reused
entry.

Registers
---------

Addresses are byte offsets on ``cfg_``. Every register is 32 bits, and
``cfg_wstrb`` enables its bytes on writes. A read of an address not listed,
or a write to one, gets ``SLVERR`` (2'b10) with zero data. Every other access
gets ``OKAY``. A write to a read-only register is ignored. A write with any
byte enabled clears a counter, and a write with no byte enabled changes
nothing. ``CTRL``, ``ERR`` and ``IRQ_EN`` take a write only when
``cfg_wstrb[0]`` is 1. Bits that the table does not list read as 0 and
ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5256_4301
     - identification
   * - 0x004
     - ``PARAM``
     - RO
     - 
     - [7:0] ``PROBE_DEPTH``, [15:8] return buffer lines (32), [23:16] eviction buffer lines (32)
   * - 0x008
     - ``CTRL``
     - RW
     - 0
     - [0] ``LINK_EN``
   * - 0x00C
     - ``STATUS``
     - RO
     - 
     - [0] link up, [1] training, [2] mirror clear running, [15:8] live probe entries, [23:16] lines in the eviction buffer
   * - 0x010
     - ``ERR``
     - RW1C
     - 0
     - error bits of the table above
   * - 0x014
     - ``IRQ_EN``
     - RW
     - 0
     - [7:0] enables for ``ERR``
   * - 0x020
     - ``PROBES``
     - RC
     - 0
     - probes accepted
   * - 0x024
     - ``LOCAL_HITS``
     - RC
     - 0
     - probes answered from the eviction buffer or by another probe's answer
   * - 0x028
     - ``LINK_HITS``
     - RC
     - 0
     - hit returns from the stacked die passed on
   * - 0x02C
     - ``MISSES``
     - RC
     - 0
     - miss answers sent
   * - 0x030
     - ``CANCELS``
     - RC
     - 0
     - cancel flits sent
   * - 0x034
     - ``INSTALLS``
     - RC
     - 0
     - install packets sent
   * - 0x038
     - ``DROPPED_RETURNS``
     - RC
     - 0
     - returns dropped for cancelled probes
   * - 0x03C
     - ``DROPPED_EVICTIONS``
     - RC
     - 0
     - evictions dropped by a local hit or while the link is not up, and installs abandoned at link-down

The counters are 32 bits and wrap. A write of any value to a counter clears
it (RC). A clearing write holds the counter at 0 for the ``clk_cfg`` cycle
after it is taken, and events that reach the counter in that cycle are not
counted. ``cfg_irq`` is high while ``ERR & IRQ_EN`` is not zero and the
register domain is out of reset.

The AXI4-Lite port handles one write and one read at a time. A write takes its
address and data in the same cycle, once both are valid, and its response is
offered in the next cycle. A read's data is offered in the cycle after its
address. A counter that is read as it counts gives either value.

Resets
------

Each reset input is synchronized in its own domain. In the core and register
domains its assertion reaches the logic two clock cycles after the
synchronizer, through two flops, so that outputs and the divider change only
on clock edges. Its release is seen after the synchronizer and those flops.
In an RX domain the synchronizer output clears the FIFO write pointer at
once, because the RX clock can be absent.

``clk_cfg`` is stopped while the core is in reset, so ``rst_cfg_n`` is also
synchronized in ``clk_core``. After ``rst_cfg_n`` is asserted, the register
domain is in reset from the earlier of these edges at the latest:

* the third rising edge of ``clk_cfg``
* the third rising edge of ``clk_core`` while ``clk_cfg`` is stopped by a
  core reset (``clk_cfg_out`` is then low)

The second edge is enough when the assertion meets the setup time of the
synchronizer.

It stays in reset until the fourth or fifth rising edge of ``clk_cfg`` after
``rst_cfg_n`` is released, counted from the first edge after ``clk_cfg``
restarts if it was stopped. While it is in reset, ``cfg_awready``,
``cfg_wready``, ``cfg_arready``, ``cfg_bvalid``, ``cfg_rvalid`` and
``cfg_irq`` are low and the core sees ``LINK_EN`` as 0. A response that was
waiting at the assertion is never offered. At power-up the same holds,
whatever the state of the flops, from the third rising edge of ``clk_core``
after ``rst_core_n`` and ``rst_cfg_n`` are both asserted. The fabric
therefore sees these outputs low at every ``clk_cfg_out`` edge until the
register domain leaves reset, in every release order that the integration
notes allow.

.. list-table::
   :header-rows: 1

   * - Reset
     - Alone, in mid-traffic
   * - ``rst_core_n``
     - Every probe, eviction and answer in the block is lost without an answer. A line whose first beat was taken is lost. Offer it again from its first beat after the release; ``evict_valid`` may fall while the core domain is in reset. ``evict_ready``, ``probe_ready`` and ``ret_valid`` are low. The link goes down and ``clk_cfg`` stops low at a ``clk_core`` edge, so the registers keep their contents. The counters clear. The RX FIFOs are not reset. They drop, one a cycle, the flits that the stacked die sends in the reset, and these set no error bit. After the release the link trains again if ``CTRL.LINK_EN`` is 1 and no error bit is set, and its train flit is sent 2,048 cycles after the release.
   * - ``rst_cfg_n``
     - The registers clear, so ``LINK_EN`` drops and the link goes down, with the answers of the link-down rule. The ``cfg_`` ready and valid outputs and ``cfg_irq`` are low. A response waiting at the assertion is dropped.
   * - ``rst_rx0_n``, ``rst_rx1_n``
     - That group's capture and FIFO clear, ``ERR.RX_RESET`` is set and the link goes down, with the answers of the link-down rule. Software clears the bit to train again.

After ``rst_core_n`` is released, an eviction or probe offered in the first
cycle in which its ready is high is taken. The first probes after the release
are answered miss until the link is up again.

The stacked die can go on answering the probes that a core reset abandoned,
up to 1,024 cycles after it, one flit a cycle. The RX FIFOs are drained as
these flits arrive, in the reset and while the link is not up, so they never
overflow, at any RX clock phase and any crossing delay within the
constraints, and set no ``OVERFLOW``.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``evict_``, ``probe_``, ``ret_``
     - ``clk_core``
     - 400 ps input and output delay, from the mean clock arrival at the port registers
   * - ``cfg_``
     - ``clk_cfg``
     - 1,000 ps input and output delay
   * - ``tx0_``, ``tx1_``
     - ``tx_fclk0``, ``tx_fclk1``
     - every lane within 35 ps of its group clock at the pins, on both edges, at SS and FF
   * - ``rx0_``, ``rx1_``
     - ``rx_fclk0``, ``rx_fclk1``
     - valid 170 ps before to 170 ps after each edge at the pins
   * - ``scan_``
     - ``clk_core`` in shift at 100 MHz
     - 3,000 ps input and output delay
