Paignton-RVC verification
=========================

The testbench ``rvc_tb`` drives ``rvc`` through three models. The slice model
offers evictions and probes on the ``evict_`` and ``probe_`` ports and checks
every answer on ``ret_`` against its own record of each line. The stacked-die
model decodes the TX lanes, serves probes and installs in link order from a
sparse 2048 x 16 array, and sends its answers on both RX lane groups, each on
its own forwarded clock. The AXI4-Lite master makes every register access on
``clk_cfg_out``. The checks come from the interface document and the plan,
never from the RTL.

Every run starts the same way. It checks the register reset values and
decode, offers traffic while the link is down, sets ``CTRL.LINK_EN`` and
offers a probe during the mirror clear. After its scenario it waits until
every probe is answered and the buffers are empty. Most runs also compare the
event counters with the bench's own counts after each phase.

Running the bench
-----------------

Twelve runs are listed in the ``bench`` section of ``design.json``, the
most that sign-off takes: ``workload``, ``latency``, ``lost_tx_probe``,
``same_line``, ``busy_bank``, ``reset_core``, ``bank_stride``,
``full_tables``, ``install_order``, ``full_rate_bank``, ``full_rate_take``
and ``link_drop_count``. The last three fail on releases 1.0 and 1.1 and pass
on release 2.0, and they are listed because only listed runs give figures
for goals. You run them with::

    signoff run signoff/rvc.toml --only lock,design,bench --out build/bench

The runs ``lost_rx_half``, ``race_grant``, ``reset_cfg``, ``link_errors``,
``reset_rx``, ``race_free``, ``random`` with seed 1, ``reset_cfg_stopped``,
``train_errors``, ``train_stale``, ``train_settle``, ``train_reset_drop``,
``train_aborted``, ``train_reset_stream``, ``train_owed``,
``train_lost_flit``, ``evict_hit_burst``, ``evict_hit_stream``,
``evict_hit_rate``, ``evict_hit_window`` and ``ret_stall_hit`` are listed as
an extra bench of the same top in ``signoff/rvc.block.toml``, which
``signoff/rvc.toml`` includes. The coverage and mutant checks run them with the others, but the
bench check and the gate-level simulation do not run them, and a release
counts only the runs of ``design.json``. The pytest suite therefore runs each of them and
requires ``BENCH PASS``. The choice of the twelve follows the mutants of
release 2.0's RTL (see Coverage and mutants). You run one of them alone from
the ``.cmd`` file of any run, with its ``+test=NAME`` in place of the one
there.

Besides passing, four runs must meet goals of ``signoff/rvc.toml`` on the
figures that they print:

.. list-table::
   :header-rows: 1

   * - Run
     - Figures
     - Goal
   * - ``full_rate_bank``
     - ``full_rate_bank_installs``, ``full_rate_bank_row_probe_installs_0`` to ``_4`` and ``full_rate_bank_periodic_row_probe_installs``
     - at least 120 each
   * - ``full_rate_take``
     - ``full_rate_take_installs_N`` plus ``full_rate_take_takes_N``, for each offset N from 0 to 7
     - at least 120 each
   * - ``link_drop_count``
     - ``link_drop_count_unaccounted``
     - 0
   * - ``bank_stride``
     - ``bank_stride_refused_probes_0`` and ``bank_stride_refused_probes_1``
     - at most 9 and 6, release 1.0's figures with seed 1

``busy_bank_one_slot`` and ``burst_install`` are in no list of runs,
because they fail on every release and every listed run must pass with no
mutant on. The pytest suite runs them as expected failures (see Known
misses).

A run is selected with ``+test=NAME``, and ``+seed=N`` changes its random
choices. The ``.cmd`` file beside each run's log repeats that run. Each run
ends with ``BENCH PASS``, or with ``BENCH FAIL`` and the first rule that
broke.

``+test=contract`` is not a listed run. It breaks the slice contract on
purpose and must end with ``BENCH FAIL`` from the slice model's contract
check.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Model
     - Checks
   * - Slice
     - * Every answer carries the id of an outstanding probe.
       * A hit is two beats with the data of the line's latest eviction, and
         a miss is one beat of zeros.
       * A line that must be in the block is answered hit, and a line that
         cannot be there is answered miss.
       * An offered answer stays unchanged until ``ret_ready``.
       * ``evict_ready`` is high for every second beat, and for a first beat
         while the eviction buffer has room.
       * No ready or valid output is high in core reset.
       * The second beat of every eviction carries a different address,
         which the block must ignore.
   * - Stacked die
     - * Every TX flit has a good CRC and the next sequence count, and both
         groups carry the same control bits.
       * The forwarded clocks are high in the first half of each cycle.
       * A probe tag is reused only after its answer, and at most 32 probes
         wait in the die.
       * The way mask of each probe matches a model of the mirror, and each
         install goes to the way that the round-robin predictor gives.
       * An install carries the evicted data, and no probe of a line reaches
         the die ahead of that line's install.
   * - Registers
     - * Reset values, write strobes, read-only registers and write-one-to-clear
         ``ERR``.
       * ``SLVERR`` with zero data on unlisted and unaligned addresses.
       * ``cfg_irq`` against ``ERR`` and ``IRQ_EN``.
       * Every counter against the bench's count of its events.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Scenario
   * - ``workload``
     - Evictions at full rate (``install_cycles_per_line``), random and
       256-byte stride miss streams beside full-rate evictions
       (``probe_lost_slots``), then mixed traffic. Its activity gives power.
   * - ``latency``
     - Uncontended probe and cancel latencies (``probe_flit_latency``,
       ``cancel_flit_latency``), probes behind committed installs, and local
       hits on evictions.
   * - ``race_grant``
     - Local hits on a live probe and on a pending eviction in each cycle
       around the probe's grant, and probes in each cycle around the commit
       of their line, with the die answering after 0, 3 and 40 cycles.
   * - ``race_free``
     - A second probe of a line meets the first one's answer in each cycle
       from before its match to after its resolve, and sits in each of the
       probe entries 1 to 6. It must get the first probe's hit exactly when
       its own link probe was withdrawn or cancelled. Local hits race the
       release of an eviction entry.
   * - ``same_line``
     - Probes of one line 1 to 3 cycles apart, three at once, on a pending
       eviction, on a line the die misses, and with a fast die. A same-line
       pair then takes each probe entry up to 42, above misses held behind a
       stalled return port, and both probes must hit.
   * - ``link_errors``
     - Each link error bit from its own cause, an RX FIFO overflow on group 0
       cleared with RX resets, an overflow on group 1 alone cleared by
       training, eviction framing errors on either beat, and a train
       acknowledgment with a CRC error. Each error is checked in ``ERR`` and
       ``cfg_irq``, and the link trains again.
   * - ``reset_core``
     - Core reset in mid-traffic with hit returns in flight, and again inside
       the mirror clear. An eviction and a probe are offered across the
       release.
   * - ``reset_cfg``
     - Register reset in mid-traffic, with the ``cfg_`` outputs held low and
       a read offered across the release.
   * - ``reset_cfg_stopped``
     - Register reset while a core reset stops ``clk_cfg``, with a write or
       read response waiting and ``cfg_irq`` high. The resets are released
       together, ``rst_cfg_n`` first, or ``rst_core_n`` first. No ready,
       valid or ``cfg_irq`` may be high at any ``clk_cfg_out`` edge until 24
       cycles after the release, and the registers then read their reset
       values.
   * - ``reset_rx``
     - Each RX group reset alone in mid-traffic, ``ERR.RX_RESET`` and
       training again.
   * - ``full_tables``
     - More link probes than return-buffer lines, a full eviction buffer and
       a stalled return port. Then four mirror updates meet a probe stream
       that reads the bank of three of them in every cycle and the row of two.
       At most four probe slots may be taken, and every line must hit
       afterwards. Last, a set is filled past its 16 ways.
   * - ``install_order``
     - Probes behind other probes must not pass the committed install of
       their line. Then, in each eviction entry from 0 to 30, a probe meets
       its line's install half sent, while link probes starve the installs.
   * - ``bank_stride``
     - A probe in every cycle on the 32 sets of a 4 KB stride, beside
       evictions on another 4 KB stride whose set bits [5:0] give the same
       bank. Evictions come first at full rate, then one every 5 cycles. In
       600 cycles of each phase at least 118 lines must be installed, no
       more probe cycles refused than lines installed, and at the link rate
       ``evict_ready`` must never be low. Then, in 14 trials, one eviction
       meets probes that read its bank in every cycle, and a probe of its
       row follows the eviction one cycle later in each trial. Two more
       probes of the bank follow that probe before the bank goes idle, so
       an update that got its row from it must take no probe slot. A slot
       after it is allowed only as a forced read with its write straight
       behind, and no trial may take more than two.
   * - ``busy_bank``
     - A probe in every cycle on the sets of one mirror bank, none of them in
       the rows of the updates, so that the bank is never idle and no probe
       brings an update its row. Groups of 1, 2, 4 and 8 evictions in that
       bank must each take exactly two probe cycles per update, one for the
       row read and one for the write. Then, in 20 trials, four evictions
       follow each other while probes of the rows of the first two updates
       come 5 cycles apart, one cycle later in each trial. The four updates
       must take 6 to 8 probe cycles, one less for each row that a probe
       read before the update's own read was forced. Every evicted line must
       then hit.
   * - ``random``
     - Phases of random die latency, interleave, eviction, probe, duplicate
       and ``ret_ready`` rates, with ``LINK_EN`` cleared in mid-traffic and
       inside the mirror clear.
   * - ``lost_rx_half``
     - The die clears the valid bit of group 0 on a miss answer to a link
       probe, and no traffic follows. ``ERR`` must read ``ALIGN`` alone, with
       ``cfg_irq`` rising 16 to 32 cycles after the answer. The link must be
       down, the probe answered miss, and the link must train again with no
       live entry left.
   * - ``lost_tx_probe``
     - Link answers first come 1,990 cycles after their probe flits, in two
       rounds in which the link probes take the even and then the odd
       entries, and ``ERR`` must stay 0. Then the die loses one group's half
       of a probe flit for a line that it holds, and takes no flit until the
       next train flit. ``ERR`` must read ``TIMEOUT`` alone, with ``cfg_irq``
       rising 2,048 to 3,090 cycles after the probe was taken. The probe must
       be answered miss and the link must train again with no live entry
       left. The loss is repeated with entries 0 to 32 held by answered link
       probes and probes that wait on them, so that the lost probe waits
       alone in entry 33, and then with entries 0 to 33 held, so that it
       waits in entry 34.
   * - ``train_errors``
     - Extra bench. The link is taken down and trained again at five pairs
       of RX group edges, with either group's halves up to two core cycles
       behind the other's or both in one cycle. At each pair the die flips
       one bit of the train acknowledgment, fails the train flit's CRC check
       and sends an error report instead, and clears one group's valid bit
       on the acknowledgment. The group of the flipped bit and of the lost
       half changes from pair to pair, and some acknowledgments come 260 to
       360 cycles late, after the mirror clear. ``ERR`` must read
       ``RX_CRC``, ``TX_CRC`` and ``ALIGN`` alone in turn, ``cfg_irq`` must
       rise within 32 cycles of the last RX half, the link must be down, and
       it must train again.
   * - ``train_stale``
     - Extra bench. At the same five pairs of edges, the die sends a miss,
       a cancel acknowledgment or an error report of the earlier link with
       sequence count 0 to 3 just before the train acknowledgment, some of
       them 300 cycles ahead of it. The link must come up with ``ERR`` at 0,
       and evicted lines must then hit with no link error.
   * - ``train_settle``
     - Extra bench. The link is trained again after ``LINK_EN`` is cleared,
       at three pairs of RX group edges (group 1 a cycle behind group 0,
       both in one cycle, group 0 behind). The die sends a stale miss 20
       cycles after the train flit and the train acknowledgment 1 to 24
       cycles after the miss, so that halves of the acknowledgment reach
       the core in the cycle in which the miss is checked. Within 3,000
       cycles the link must be up with ``ERR`` at 0, and installed lines
       must then hit.
   * - ``train_reset_drop``
     - Extra bench. While the die sends answers one flit a cycle, RX group
       0, RX group 1 or the core is reset for 6 cycles, at the same three
       pairs of edges, and for the core reset also with the die's answers
       held back for 2 or 6 cycles, so that the drain after the reset cuts
       a flit. The die answers until the train flit reaches it and sends
       the acknowledgment 2 cycles later. After ``RX_RESET`` is cleared, or
       after the core reset, the link must come up with ``ERR`` at 0.
   * - ``train_aborted``
     - Extra bench. The die answers every train flit in order with its own
       delay. ``LINK_EN`` is cleared 40 cycles into a training whose
       acknowledgment is late and set again. The first acknowledgment
       arrives 1,024 cycles after its train flit, the latest that the die
       may answer, or while the link is down between the two trainings. The
       second train flit must not leave before 2,048 cycles after the first,
       and its answer comes 3 or 300 cycles after it. The link must not be
       up before the second acknowledgment has arrived, and must then be up
       with ``ERR`` at 0.
   * - ``train_reset_stream``
     - Extra bench. After a hit return, RX group 0 or 1 is reset for 6
       cycles at three pairs of RX group edges, while the die sends an
       answer of an abandoned probe every 14 cycles, the first 6, 7 or 8
       cycles after the assertion, until the train flit reaches it, and the
       acknowledgment 2 cycles later. After ``RX_RESET`` is cleared, the
       link must come up with ``ERR`` at 0, and installed lines must hit.
   * - ``train_owed``
     - Extra bench. 40 cycles after a train flit whose answer the die holds
       back, the core is reset, RX group 0 or 1 is reset (and ``RX_RESET``
       cleared), or ``LINK_EN`` is toggled four times 40 cycles apart. The
       die answers the first train flit 1,024 cycles after it, or 2 cycles
       after the next train flit if that comes sooner, and the latest one
       300 cycles after it (400 cycles after each train flit for the
       toggles). No ``STATUS`` read may show the link up before the die has
       answered the latest train flit, ``ERR`` must stay 0, and the link
       must still be up with ``ERR`` at 0 1,200 cycles later.
   * - ``train_lost_flit``
     - Extra bench. The die receives only one half of the train flit and
       sends no answer, at two pairs of RX group edges. ``ERR`` must show
       ``TIMEOUT`` alone, no sooner than 2,048 cycles after the train flit,
       with the link down, and the link must come up after the clear. In a
       second case ``LINK_EN`` is toggled 1,000 cycles after the lost train
       flit, and the link must come up with ``ERR`` at 0.
   * - ``evict_hit_rate``
     - Extra bench. With the link up and ``ret_ready`` high, evictions come
       at one beat a cycle and a probe is offered in every cycle. For 1,200
       cycles every 6th probe, and for 1,200 more every 7th, takes back the
       newest line that waits in the eviction buffer. ``probe_ready`` may be
       low in no more cycles than one per mirror update and one per hit
       answered from the buffer.
   * - ``evict_hit_window``
     - Extra bench. The stream of ``evict_hit_rate`` with every 6th probe
       taking back a line, run for 1,600 cycles. From cycle 400 to 1,599,
       when the probe table has long been full, ``probe_ready`` may be low
       in no more cycles than one per mirror update and one per hit
       answered from the buffer in those cycles.
   * - ``ret_stall_hit``
     - Extra bench. After 40 lines have been installed, ``ret_ready`` is
       held low. A probe of a line that was never evicted is answered miss
       by the mirror and waits for the port. 40 cycles later probes of 33
       installed lines are offered one a cycle, and ``ret_ready`` stays low
       until 640 cycles after the first of them, while the stacked die's
       hits come in. Every
       probe must then get its answer, and each hit must carry bytes 0 to
       63 of its own line. Six phases of mixed traffic follow, each with
       random die latency, eviction and probe rates. ``ret_ready`` is low
       for stalls of 1 to 60 cycles, or 150 to 700 cycles in three of ten,
       with answers at a random rate between them. Every beat of every hit
       is checked, and the phases must give at least 300 hits from the
       return buffer and 150 misses. The run prints the hits checked in
       each part (``ret_stall_hit_case_hits`` and
       ``ret_stall_hit_mixed_hits``) and the longest stall.
   * - ``busy_bank_one_slot``
     - Not a sign-off run (see Known misses). The stream and groups of
       ``busy_bank``, held to the specification's bound instead: each group
       of 1, 2, 4 and 8 updates may take at most one refused probe cycle per
       update, and every line must be installed within its group's window.
       The run prints the refused cycles of each group and the totals
       (``busy_bank_one_slot_refused_probes`` and
       ``busy_bank_one_slot_updates``), and checks that every evicted line
       hits, before it judges the figures.
   * - ``full_rate_bank``
     - A probe in every cycle on the sets of one mirror bank, beside
       evictions at full rate into 32 other rows of that bank. In 600 cycles at least 120 lines must be installed. Five
       more trials each add one probe of the row of the update whose install
       has just started, 0 to 4 cycles after that install start, and a
       seventh probes the row of every third update at its install start.
       Each of them must give 120 installs in its 600 cycles as well. The
       run prints all seven figures before it judges them.
   * - ``full_rate_take``
     - The stream of ``full_rate_bank`` in eight trials, with takes. At
       every seventh install start the bench picks the third line that waits behind that
       install in the eviction buffer, and a probe of it takes it back 0 to
       7 cycles later, one offset per trial. Every take must be answered
       from the eviction buffer, and the installs and taken lines of each
       trial must reach 120 in its 600 cycles. The run prints the installs
       and takes of each offset (``full_rate_take_installs_0`` to ``_7`` and
       ``full_rate_take_takes_0`` to ``_7``) before it judges them.
   * - ``burst_install``
     - Not a sign-off run (see Known misses). A lone eviction gives the
       latency from its acceptance to its first install flit
       (``burst_install_lone_latency``). Evictions then come at one line
       every 2, 3 and 4 cycles, and at the link rate for reference, into an
       empty eviction buffer with no probes. The first install is due that
       latency after the first accepted line, and 60 installs must start in
       the 300 cycles from then (``burst_install_installs_2`` to ``_5``).
       The run prints all four figures before it judges them.
   * - ``link_drop_count``
     - With evictions at full rate, ``CTRL.LINK_EN`` is cleared 0 to 9
       cycles after an install start, ten times, and the link trains again each time. The write reaches
       the core on a ``clk_cfg`` edge, so it takes ten offsets to meet every
       cycle of the install period. Every counter but ``DROPPED_EVICTIONS``
       must match the bench, and ``INSTALLS`` plus ``DROPPED_EVICTIONS``
       must equal the lines accepted. The run prints the lines accepted,
       both counters and the lines counted in neither
       (``link_drop_count_unaccounted``).

In the sign-off run on commit 3b45357 given below, the sixteen runs of that
time together simulated 90,128 core cycles (about 90 us) in 8.6 s of wall
time.

Coverage and mutants
--------------------

On release 2.0's RTL, ``signoff run signoff/rvc.toml --only
design,bench,coverage,mutants -j 4`` on the runs of the present
``design.json`` and extra bench gave these figures (before the commit that
lists them, with the same RTL, bench and runs):

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - All nineteen runs
     - ``design.json``'s twelve alone
   * - Lines covered
     - 90%
     - 99.4% (1,430 of 1,439)
     - 99.1%
   * - Branches covered
     - 90%
     - 97.9% (562 of 574)
     - 97.0%
   * - Mutants caught
     - 85% of 30
     - 27 of 30
     - 26 of 30
   * - Control mutants caught
     - 70% of 20
     - 17 of 20
     - 15 of 20

The new RTL moved the draw. Three survivors of the first draw (mutants 8,
17 and 20: a mirror bank clock gate's clock stuck at 1 at the RX clock mux,
the first stage of RX group 1's reset synchronizer stuck at 1, and the probe
table's write enable stuck at 1) and three of the control draw (93: a TX
slot free flag stuck at 1; 95: ``op_write`` stuck at 0 where an update's
own write suppresses its waited slot; 96: ``&update_valid`` stuck at 0 in
the write buffer's full flag) are caught by no run. Mutants 95 and 96 sit
in release 2.0's slot logic. Mutant 95 takes a waited slot also when the
update's own write goes in that cycle, which costs refused probes that no
run bounds that tightly. Mutant 96 matters only when both write buffer
entries are full as an install commits, which the slot rule keeps from
happening (an assertion of ``rvc_evict`` checks it in every run).
The testbench is locked for release 2.0, so they stay as listed survivors.
With ``design.json``'s twelve of release 1.0 and the three new runs in the
extra bench instead, the twelve alone caught 24 of 30, under the release
bar. With ``install_order``, then ``lost_tx_probe`` in place of
``random`` and ``race_grant`` they caught 25, and with ``busy_bank`` in
place of ``link_errors`` 26, which is the present list.

The figures below are of release 1.0's RTL and of the sixteen runs of that
time.

Sign-off measures line and branch coverage over every run of both benches,
and draws 30 mutants over the RTL and 20 more in its control logic. A mutant that a
proof shows to change no output is replaced by another draw, which happened
to one mutant of the first draw and three of the control draw. The figures
below come from::

    signoff run signoff/rvc.toml --only lock,design,bench,coverage,mutants -j 3

on commit 535093e, before ``busy_bank`` was added, and on commit 3b45357,
which adds it. The RTL is the same in both and was last changed in commit
723d0f0. Run 11's full sign-off, at commit 4acb713 with the same RTL and
bench, gave the figures of 3b45357.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - 535093e
     - 3b45357
   * - Lines covered
     - 90%
     - 99.3% (1,361 of 1,370)
     - 99.3% (1,361 of 1,370)
   * - Branches covered
     - 90%
     - 97.8% (533 of 545)
     - 97.8% (533 of 545)
   * - Mutants caught
     - 26 of 30
     - 27 of 30
     - 27 of 30
   * - Control mutants caught
     - 14 of 20
     - 14 of 20
     - 16 of 20

The counted runs were then the twelve of ``design.json`` and the four of
the extra bench, sixteen in all. At a release (``signoff run --release``)
the extra bench does not count, and sign-off prints in a note what the
design's own runs reach alone. From commit 3b45357 to commit 58a4670, release
1.0 (commit 7e18a26) among them, ``bank_stride`` was in the extra bench and
``reset_cfg`` in ``design.json``; the twelve runs alone then caught 25 of
the first draw, under the release bar of 26 of 30. The mutants that no run
of ``design.json`` caught, and the run that caught each, were read from
``mutants/mutants.csv`` of::

    signoff run signoff/rvc.toml --only design,bench,coverage,mutants -j 3

on commit 58a4670:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - 1: bit 0 of the probe entries' age stuck at 1 (``rtl/rvc_probe.sv:910``)
     - ``lost_tx_probe``
   * - 6: ``row_free[0]`` stuck at 0 where an update ages (``rtl/rvc_lookup.sv:377``)
     - ``bank_stride``
   * - 93 and 107 (control): the age of update entry 0 at its commit, and the row-free condition of entry 1, inverted (``rtl/rvc_lookup.sv:370`` and ``437``)
     - ``busy_bank``

Commit 6d94d9d moves ``bank_stride`` into ``design.json`` and
``reset_cfg`` to the extra bench; no run and no RTL changed. The same
command on it gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - All sixteen runs
     - ``design.json``'s twelve alone
   * - Lines covered
     - 90%
     - 99.3% (1,361 of 1,370)
     - 99.3%
   * - Branches covered
     - 90%
     - 97.8% (533 of 545)
     - 97.6%
   * - Mutants caught
     - 26 of 30
     - 27 of 30
     - 26 of 30 (86.7%)
   * - Control mutants caught
     - 14 of 20
     - 16 of 20
     - 14 of 20 (70.0%)

So the design's own bench now meets both mutant bars of a release, by no
margin on either. The bench check and the gate-level simulation run
``bank_stride`` in place of ``reset_cfg``; ``reset_cfg`` still runs, and
must pass, in the coverage and mutant checks. Sign-off's gate-level
simulation on commit 6d94d9d (``--only gatesim``), on the synthesized and
final netlists of run 15 (runs/run15.rst), passed 24 of 24, ``bank_stride``
on both among them. No release run has been made, because sign-off is not
passed.

``busy_bank`` catches two control mutants that survived every other run.
With the age of an update counting on from its old value at its commit
(buffer entry 0), or with the row-free condition inverted (entry 1, which
only the groups of two or more evictions reach), an update whose bank is
read in every cycle takes no probe cycle, and it waits in the buffer until
the probe stream stops.

Commit 9309ebc adds a third loss to ``lost_tx_probe``, in probe entry 34,
for control mutant 109: with the saturation compare of the age of entry 34
inverted, that entry never ages, the lost probe never times out, and the run
fails with no link error 4,091 cycles after the loss (the run alone, built
as sign-off's mutant bench builds it, with ``+signoff_mutant=109``; with no
mutant it passes in 16 us of simulated time). The compare is repeated in
each of the 48 probe entries, and a run tests one entry per time-out of
2,048 to 3,072 cycles, so the bench reaches entries 0, 33 and 34 only, and
the compares of the other entries are not tested. Sign-off's function
checks on commit 9309ebc (the command above) gave 17 of 20 control mutants
over all runs, and every other figure of the table above unchanged;
``lost_tx_probe`` is in the extra bench, so ``design.json``'s runs alone
still catch 14 of 20.

No run catches the following mutants.

.. list-table::
   :header-rows: 1

   * - Place
     - Reason
   * - ``clk_core`` input of an RX clock mux stuck at 1
     - The input is selected only in shift, and every run holds
       ``scan_mode`` at 0.
   * - First stage of an RX reset synchronizer stuck at 1
     - The release comes one RX clock earlier. The stages guard against
       metastability, which a zero-delay simulation does not show.
   * - Probe-table write enable stuck at 1
     - The extra writes go to the preselected free entry, which the next
       allocation writes again. The entry margin keeps a free entry in every
       cycle.
   * - RX FIFO write enable of group 1 kept on when full
     - An overflow is still reported, and the link goes down and discards
       the FIFO contents before any of them is used.
   * - TX probe slot 20 loaded by every probe
     - Slot 20 holds a probe only when 21 probes wait in the arbiter, which
       the 32 return-buffer lines and the probe rate do not allow in any run.
   * - ``&update_valid`` in ``update_full`` stuck at 0
     - Without this term an install can commit while both entries of the
       mirror write buffer are in use, and its update is lost only if
       neither entry frees in the next cycle. Installs commit at least 5
       cycles apart. ``busy_bank`` finds both entries in use with an install
       waiting, but for one cycle at a time, so the install that the mutant
       lets through a cycle early takes the entry that frees in that cycle.
       Scratch runs outside the bench traced the buffer in trials like those
       of ``busy_bank``, with 3 to 5 evictions, probes of the rows of one or
       more updates 3 to 7 cycles apart and first probe offsets of 0 to 23
       cycles. None held both entries for two cycles with an install
       waiting.

Release 2.0 against releases 1.0 and 1.1
----------------------------------------

Release 2.0 passes the three runs that it added to ``design.json`` and
meets the goal on ``bank_stride``'s refused probes, which release 1.1 missed.
The release 2.0 figures below come from the bench on commit 8a98108, which
carries release 2.0's RTL and the locked bench, built as the pytest suite
builds it (Verilator 5.046, without C++ optimization) and run with seed 1.
Seeds 2 and 3 gave 120 in every ``full_rate_bank`` trial and passed
``full_rate_take``. The same build on commit d946660, which has the same RTL
and bench, gave every seed 1 figure of this section and the next again. The
figures of releases 1.0 and 1.1 come from runs of the same build, with seed
1, on the commits given in the last column.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 2.0
     - Goal
     - Source of the earlier figures
   * - ``full_rate_bank``, installs in the seven trials
     - 120, 86, 120, 120, 120, 120, 86
     - 120 in each
     - 120 in each
     - at least 120 each
     - 345708c and 814f287
   * - ``full_rate_take``, installs and takes at offsets 0 to 7
     - 95 to 108
     - 110 to 120
     - 137, 137, 137, 137, 134, 134, 126, 126
     - at least 120 each
     - 3369a6a
   * - ``link_drop_count_unaccounted``
     - 10 of 2,011 lines
     - 10 of 2,011 lines
     - 0 of 2,012 lines
     - 0
     - 814f287
   * - ``bank_stride_refused_probes_0`` and ``_1``
     - 9 and 6
     - 18 and 11
     - 2 and 3
     - at most 9 and 6
     - design review, row R3-1

In ``full_rate_take`` release 2.0 installs 120, 120, 120, 120, 117, 117, 110
and 110 lines at the eight offsets, beside 17 takes at offsets 0 to 5 and 16
at offsets 6 and 7. A take of the line whose install is being staged still
costs that staging, which the run allows by counting the taken line. In
``link_drop_count`` release 2.0 counts 242 lines in ``INSTALLS`` and 1,770 in
``DROPPED_EVICTIONS``. ``bank_stride`` installs 120 and 119 lines in its two
phases on every release.

The goal on ``bank_stride`` holds for the listed run, with seed 1. With seeds
1 to 8 release 2.0 refused 2/3, 6/4, 2/7, 0/4, 3/3, 3/7, 5/1 and 2/1 probes,
and release 1.0 9/6, 10/9, 15/15, 11/12, 20/13, 6/16, 11/9 and 12/10, so
release 2.0 refuses no more than release 1.0 at every seed, but more than 6
at the link rate with seeds 3 and 6 (design review, row R2.0-9).

The causes, and what release 2.0 changed for each, are these:

* With beat writes ahead of the staging reads at the eviction buffer's
  single port, the beats of the next line could land on both staging reads
  of an install. At full rate into a busy bank one late commit then locked
  the installs at one every 7 cycles on release 1.0 (review row S7), and a
  take let a third beat write into a staging window on both releases (row
  E4). Release 2.0 serves staging reads first and keeps a losing beat in a
  one-beat hold register.
* A mirror update whose row came without a slot could hold its write buffer
  entry into the cycle of the install after next (rows S7 and E1). Release
  2.0 takes a slot for its write two cycles after the next commit. Release
  1.1 took it a cycle earlier, also when the write went in the same cycle,
  which refused probes for nothing (row R3-1). Release 2.0 takes no waited
  slot for an operation that an idle bank cycle serves in that cycle.
* An install that a link-down abandoned after its commit was counted
  nowhere (row E3). Release 2.0 counts it in ``DROPPED_EVICTIONS``, and the
  reference model counts it the same way.

Releases 1.0 and 1.1 are built at commit 6bd736e, with the configuration
of release 1.1's ECO and the tests of both releases.

Known misses
------------

Two runs fail on release 2.0's RTL, and on releases 1.0 and 1.1. They stay
in ``tests/test_bench_misses.py`` as expected failures (``xfail`` with
``strict=True``). The test counts only the run's own failure as the miss.
A failed build, a missing tool or file, or a bench failure of any other
rule fails the test, and so does a run that ends with ``BENCH PASS``. The
release 2.0 figures come from the runs on commit 8a98108 given above.

Eviction bursts into a buffer with free lines (review row E2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan requires one install every five cycles on a saturated link, and
from the first accepted line on the link has an install waiting. The first
install is therefore due at a lone line's latency after the first accepted
line, and ``+test=burst_install`` requires 60 installs to start in the 300
cycles from then. The figures of releases 1.0 and 1.1 come from ``python3 -m
pytest -q -rxX tests/test_bench_misses.py`` on commit 814f287, with seed 1.

.. list-table::
   :header-rows: 1

   * - Evictions into an empty buffer
     - Release 1.0
     - Release 1.1
     - Release 2.0
     - Required
   * - One line alone, cycles from its acceptance to its first install flit
     - 7
     - 6
     - 6
     -
   * - One line every 2 cycles
     - 48
     - 48
     - 48
     - 60
   * - One line every 3 cycles
     - 48
     - 54
     - 55
     - 60
   * - One line every 4 cycles
     - 50
     - 57
     - 60
     - 60
   * - One line every 5 cycles (link rate)
     - 60
     - 60
     - 60
     - 60

The cause is the capacity of the buffer's single port. While a line is
free, ``evict_ready`` must take every first beat, and the slice model
checks it in every run. So the port must write every beat that it takes
and read both beats of every install. At one line every 2 and 3 cycles
that is 1.4 and 1.07 operations per cycle until the buffer is nearly
full, and the excess (about 40 and 15 beats) would have to wait in flops,
where release 2.0 has a one-beat hold register (Paignton-RVC plan, section
Throughput). At one line every 4 cycles the port needs 0.9 operations per
cycle, and release 2.0 meets the rate. Release 2.0 keeps the row open at 2
and 3 cycles with this reason. A fix needs either a write queue of that
size or an ``evict_ready`` rule that may refuse a first beat while a beat
waits, which changes the interface and the bench.

Probe cycles per mirror update in a busy bank (review row S5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification allows one refused probe per mirror update. When every
probe reads the update's bank and none reads its row, the update takes two,
one for its row read and one for its write (Paignton-RVC interface, section
Probes and answers). ``busy_bank`` requires exactly two and passes.
``+test=busy_bank_one_slot`` runs the same stream with the bound of the
specification and fails. Release 1.0's figures come from the pytest
command above on commit 7b86f82, with seed 1, and seeds 2 to 8 gave the
same. Releases 1.1 and 2.0 give the same figures. Two probe cycles per update is
the sustained bound of such a stream within the four mirror macros, which
have no write mask (design review, row R2.0-6). This run's rows are all
untouched since training, so a map of rows written since the clear would
pass it without lowering that bound.

.. list-table::
   :header-rows: 1

   * - Updates in the group
     - Probe cycles refused
     - Allowed
   * - 1
     - 2
     - 1
   * - 2
     - 4
     - 2
   * - 4
     - 8
     - 4
   * - 8
     - 16
     - 8
   * - All (``busy_bank_one_slot_updates`` 15)
     - 30 (``busy_bank_one_slot_refused_probes``)
     - 15

In this stream two refused probes per update is a lower bound for any
schedule within the four 256x128 mirror macros. Every accepted probe reads
its bank in its cycle 1, because the probe flit must be on the lanes by
cycle 6, and a bank does one read or one write a cycle. An update changes 4
bits of a 128-bit row, and without a write mask its write must carry the
other 124 bits. These exist only in that macro, because the mirror holds
exactly 2048 x 16 x 4 bits and has no spare row, and no probe reads the row
in this stream. So each update needs a read and a write of its bank, two
bank cycles without a probe read, and each of them refuses a probe of that
bank. ``busy_bank`` and ``busy_bank_one_slot`` cannot both pass within
these macros, and the row stays open with this reason.

The pytest suite
~~~~~~~~~~~~~~~~

CI runs the pytest suite over ``tests``, which reports the two expected
failures as ``XFAIL`` and runs every extra bench run. The suite builds the
bench from ``design.json`` once per session, with two jobs and without C++
optimization. On commit d946660
that build took 28 s, and each run 1 to 6 s. ``tests/test_model.py`` checks
the reference model with directed cases, among them that every accepted
line is counted once, in ``INSTALLS`` or in ``DROPPED_EVICTIONS``, when the
link goes down at each flit of an install.

``tests/test_rx_group_reset.py`` simulates one RX group in Icarus through a
core reset alone, with the stacked die sending a flit in every RX cycle. The
group's synchronizers are replaced by a copy that delays each crossing wire,
which the top-level bench cannot do. The 2,560 cases cover write pointers 2
to 5 at the reset, 20 RX clock phases, read and write wire delays of 50 to
900 ps and sending from the reset or from the release. Every case must show
no overflow, no dropped flit, no read pointer move of more than one bit and
no word out of order. Release 2.0's RTL fails 2,275 of them.

Cases that no listed run reaches
--------------------------------

The review of release 2.0 built two cases that no run of the locked bench
reaches, in a scratch copy of the bench:

* A take of the head line in its staging cycle, with the next line's beats
  arriving back to back (design review, row R2.0-2). ``head_written`` keeps
  staging off a line whose second beat still waits in the hold register, and
  an assertion of ``rvc_evict`` checks it. With the guard removed, that
  assertion fired, and without either the install carried stale data.
* A local hit while the link is down and evictions come at one beat a
  cycle (row R2.0-3). Its answer waits until the evictions pause, on
  releases 1.0, 1.1 and 2.0 alike. The extra bench run ``evict_hit_burst``
  now clears ``LINK_EN`` behind four such hits and checks their bound.
