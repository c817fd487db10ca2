Design review
=============

The faults below were found in the plan by working concrete cases through it
against the requirements, and each comes with the case that shows it. Rows R1
to R10 are from the first review of the plan. Rows S1 to S6 are from the
second review, of the plan as changed by the first. S5 and S6 changed the RTL
after its freeze at commit cc8e955, each with the failing bench runs given
below as its reason. Row S7 was found after the freeze, by a bench
run outside the listed ones. Release 1.0 (commit 7e18a26) keeps it as a
miss, and a functional ECO on release 1.0, which makes release 1.1, fixes
it. The review of that ECO is given in its own table below. Release 2.0
carries the fixes of S7 and of rows E1 to E4 and R3-1 in the RTL, and its
review is the table before the last. The last table gives the defects of
release 2.0 that its next layout fixes. No finding eased a requirement.

The Covered by column names the checks, with bench runs named as the
testbench's ``+test=NAME`` and model runs as in ``model/run.sh``. The Result
column gives what was run. Bench results of rows R1 to S2 are from the
top-level testbench on the frozen RTL (commit cc8e955), run by ``signoff run
signoff/rvc.toml`` on run 5 (variant ``drt``, the routed database before its
ECO), where all 12 runs passed. Rows S3 to S6 give the bench runs on the RTL
that carries S5 and S6, before the next synthesis. Layout results are from
that run. Row S7 gives the runs of commit 814f287 on the frozen RTL and on
the RTL of release 1.1. Every model run named passed, and every model run
with a fix removed found the failure that the fix prevents.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 18 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - The probe table judged whether its probe had been granted from grant state two registers old. A probe withdrawn in cycle 3 was still granted in cycle 4, its stray miss answer arrived on the reused entry, and the next owner of that entry got another line's answer. An install dropped by a local hit had already been granted, so the line sat in the slice and in the stacked die.
     - high
     - The arbiter alone owns grant state and answers each local hit with "withdrawn" or "sent" (and then queues a cancel). Entries are freed only on that reply or on a link answer. An eviction is committed when its install request leaves the eviction unit, a cycle-1 match holds off the commit, and a committed install is never dropped.
     - Murphi ``pipeline`` and ``pipeline_three_entries``, with ``pipeline_no_r1_grant`` and ``pipeline_no_r1_commit``, ``+test=race_grant`` (a local hit in each cycle around a grant)
     - Models pass, and the two runs without the fix fail. ``race_grant`` passed.
   * - R2
     - With the two request registers a probe reached the lanes in cycle 6, with no margin, and a probe sent under rule 4 (filter miss, committed install) only in cycle 7, over the limit of 6.
     - high
     - The eviction match resolves in cycle 2. Probe and cancel flits and their CRC are formed at the source while the request crosses the block, so grant and format share a cycle and a probe is on the lanes in cycle 5. A committed install's partial tag enters the bypassed mirror write buffer at commit.
     - ``probe_flit_latency`` and ``cancel_flit_latency`` from ``+test=latency``, with a rule-4 probe among the measured probes
     - ``latency`` passed. The bench gives 4 and 5 cycles against the limit of 6.
   * - R3
     - With the eviction buffer full, the slice offered line X on ``evict_`` and then probed X. The probe matched nothing and was answered miss, and X later sat in both the slice and the stacked die.
     - high
     - The slice must not probe a line that it has presented on ``evict_`` and the block has not accepted. The interface document states this contract of the slice.
     - assertion in the slice model, active in every bench run, and ``+test=contract``, which breaks the contract and must see the assertion fire
     - The assertion held in every run that passed. ``contract`` failed and is a listed miss of the bench.
   * - R4
     - A probe matched entry e1 in cycle 1. The entry was answered and freed in cycle 2 and taken by another line, and in cycle 3 the probe waited on it and got that line's answer, or waited forever. Two back-to-back local hits on one eviction entry had the same window.
     - high
     - An entry matched in cycle 1 is not freed or reallocated until every probe that matched it has resolved.
     - Murphi ``pipeline`` with an answer in each of cycles 1 to 3, with ``pipeline_no_r4``, ``+test=race_free``
     - Model passes, and the run without the fix fails. ``race_free`` passed.
   * - R5
     - Two probes to one line in consecutive cycles missed each other, because the first had no entry yet when the second compared. Both went to the link and got different answers, against rule 5.
     - medium
     - Cycle 1 also compares with the probes in cycles 2 and 3 of the pipeline.
     - Murphi ``pipeline``, with ``pipeline_no_r5``, ``+test=same_line``
     - Model passes, and the run without the fix fails. ``same_line`` passed.
   * - R6
     - A miss stream with a 256-byte stride kept every probe and install in one mirror bank. The install's row read found no idle cycle and took a slot, and its write took another, so 3 probes in 5 cycles were accepted instead of 4.
     - medium
     - The bank is ``set[1:0] ^ set[3:2] ^ set[5:4]``. The install takes its row from a probe read of that row or an idle bank cycle, only that read may force a slot, and the write waits in the bypassed write buffer.
     - ``probe_lost_slots`` from ``+test=workload``, on a random and a 256-byte-stride stream
     - ``workload`` passed with ``probe_lost_slots`` 0 and ``install_cycles_per_line`` 5.00.
   * - R7
     - A bit error on a TX lane corrupted a probe flit. The stacked die could not answer it, and because entries have no timeout, the entry and its return-buffer line leaked. After 32 such errors no link probe could be sent.
     - high
     - The stacked die reports a failed TX flit in an error flit, which takes the link down under rule 10.
     - Murphi ``messages_link_errors``, ``+test=link_errors`` (CRC errors injected on TX and RX), ``+test=full_tables``
     - Model passes. ``link_errors`` and ``full_tables`` passed.
   * - R8
     - The divider's asynchronous clear could end a ``clk_cfg`` high phase after a few ps, a runt pulse to the register block and to ``clk_cfg_out``. A ``rst_cfg_n`` in mid-traffic could clear the link enable at any time relative to ``clk_core``.
     - medium
     - The divider is reset synchronously and stops only at a ``clk_core`` edge. Register state resets synchronously, so the link enable changes only on a ``clk_cfg`` edge, on a timed synchronous path.
     - ``+test=reset_core``, ``+test=reset_cfg``, ``scripts/reset_xsim.sh``, sign-off timing and crossings
     - ``reset_core``, ``reset_cfg`` and ``scripts/reset_xsim.sh`` passed. In run 5 the divider is timed as a register of ``clk_core`` and ``clk_cfg`` reaches its registers at 236.9 ps at SS. Sign-off crossings on run 5 failed only on two unlisted scan chain ends (row R9); it took the reset inputs by their listed schemes and checked the structure only.
   * - R9
     - Full scan failed with an asynchronous reset on every flop. The kit's only resettable flop has no scan input, and no falling-edge flop has a clear.
     - medium
     - Only the reset synchronizers and the RX FIFO write pointers keep asynchronous clears, and they are listed as scan exceptions. All other state resets synchronously, and resets are held inactive in ``shift``.
     - scan shift simulation through every chain, ``+test=reset_rx``, sign-off crossings
     - ``scripts/scan_shift_sim.py`` passed on run 5's routed netlist, 8 chains of 1,756 to 1,757 flops, 3,547 bits a chain, none wrong. ``reset_rx`` passed. Sign-off crossings on run 5 found two chain ends (RX falling-edge capture flops) that reach ``scan_out`` in ``func`` unlisted, now listed with their reason.
   * - R10
     - The TX lane cells used most of the 35 ps. At SS an XOR's arcs differ by about 20 ps, and 5% OCV on the unshared path adds about 10 ps. That gave 30 ps from the cells alone, and 35 ps with the XOR driving the 10 fF pin, before leaf skew and pin wire.
     - high
     - A written lane budget (arc spread, OCV, leaf skew, pin wire) at SS and FF. Lane cells chosen by a sweep of the kit's arcs, SLVT allowed. An output buffer isolates the pin load, and each group's flops hang on one leaf net behind a two-stage driver.
     - ``scripts/lane_budget.py``, ``scripts/tx_skew.tcl`` on placed trials and on the routed database, sign-off port budgets
     - Open. On run 5's routed database ``scripts/tx_skew.tcl`` gives 56.3 ps at SS (65 of 68 lanes over) and 40.2 ps at FF (11 over), and sign-off's lane check misses by 51.3 ps at SS and 35.2 ps at FF. The flop loads (encode gate, scan input, lockup latch) and the leaf wire take more than the budget allowed, and the 30 ps setup uncertainty of ``tx_fclk*`` leaves a window from 27 ps before to 5 ps after the clock edge. ``tests/tx_lane_edge.sby`` proves the lane exceptions on the RTL. The lane was then rebuilt around an ``XNOR2x2`` gate that drives the pin, with a side buffer behind each flop (runs/tx_lanes_attempts.rst). On run 6's clock-tree database, on placement estimates, ``scripts/tx_skew.tcl`` gives 29.6 ps at SS and 21.6 ps at FF, and sign-off's window still misses by about 24 ps at SS, because the lanes are about 45 ps wide against its 32 ps. Run 9 put an SLVT ``BUFx6f`` pin buffer behind every lane gate for sign-off's port-buffer rule: the per-lane report gave 35.9 ps at SS (6 lanes over by up to 0.9 ps) and 20.8 ps at FF, and sign-off's window missed by 26.5 ps late and 8.9 ps early at SS. The lane gate's inputs are swapped since, which on run 9's database gave 34.1 ps at SS (runs/tx_lanes_attempts.rst, attempt 5).
   * - S1
     - Line L's install request leaves the eviction unit, so L is committed, and the install waits at the arbiter behind other probes. The slice then probes L. Rule 4 sends the probe to the link, but the arbiter favours probes and can grant it before the install or between its five flits. The stacked die answers miss, and L ends up in both the slice and the stacked die.
     - high
     - The arbiter holds a probe that matches a committed install until that install's last flit has been granted. Other probes may pass it.
     - Murphi ``messages``, ``messages_tags_alike`` and ``messages_no_install_hold``, ``+test=install_order``
     - Models pass, and the run without the hold fails. ``install_order`` passed.
   * - S2
     - The reset synchronizer output asserts asynchronously. Used directly as the divider's synchronous reset, it can change inside the divider flop's setup and hold window. The flop can go metastable, give ``clk_cfg`` a runt pulse and corrupt the registers that a core reset must keep.
     - high
     - In the core and register domains the synchronizer output passes through two more plain flops. The divider, the state resets and the port gates are driven only from the last one.
     - ``+test=reset_core``, ``+test=reset_cfg``, ``scripts/reset_xsim.sh``, sign-off crossings
     - ``reset_core``, ``reset_cfg`` and ``scripts/reset_xsim.sh`` passed. Sign-off crossings not run.

   * - S3
     - Training must not end on the mirror clear alone. The stacked die empties its arrays on a train flit, so a link that comes up before the die has done so can get answers for probes of the previous training.
     - high
     - Training sends one train flit, and the link is up only when the clear has ended and a train acknowledgment has arrived. RX flits other than the acknowledgment are ignored during training.
     - every bench run's bring-up (``STATUS`` during and after training, a probe refused during the clear), ``+test=link_errors`` (an acknowledgment with a CRC error), ``+test=random`` (``CTRL.LINK_EN`` cleared during the clear)
     - All passed. No run delivers the acknowledgment after the clear has ended, because the die model always answers within it. A lost train flit or acknowledgment leaves training waiting, with ``STATUS`` showing training, until software clears and sets ``CTRL.LINK_EN``. The block itself has no training time-out.
   * - S4
     - The slice contract of R3 alone let a line sit in two places: a probe taken in the cycle of the line's second eviction beat, an eviction of a line that the slice never received, or an eviction while the slice's own probe for the line still waited.
     - high
     - The contract of the slice in the interface document also forbids these three. The block does not check them.
     - the slice model's assertion (probe before the second beat), active in every run, with ``+test=contract`` breaking it; Murphi ``messages_evict_with_probe_outstanding``
     - The assertion held in every listed run. The slice model evicts only lines that it holds with no probe outstanding, so no bench run breaks the second and third rules. ``contract`` is the listed miss of R3.
   * - S5
     - A probe in every cycle on a 4 KB stride, beside evictions whose sets fall into the same bank. The hash ``set[1:0] ^ set[3:2] ^ set[5:4]`` sends every stride of 64 sets to one bank, and a mirror write waited for an idle cycle of its bank and was never forced. On the frozen RTL ``bank_stride`` gave 1 install in 600 cycles (120 required), ``evict_ready`` low in 596 of 600 offered cycles.
     - high
     - The bank hash folds ``set[10:6]`` as well, so every power-of-two stride up to 32 KB spreads over the four banks. A mirror read or write that has waited 3 cycles takes one probe slot, and a write behind a forced read asks for its slot two cycles after the read.
     - ``+test=bank_stride``, ``+test=full_tables``, ``+test=busy_bank``, ``probe_lost_slots`` of ``+test=workload``, the bank spread test in ``tests/test_model.py``; the open part by ``+test=busy_bank_one_slot``, run as a strict expected failure by ``tests/test_bench_misses.py``
     - ``bank_stride`` passed with 120 installs per 600 cycles and, at the link rate, 119 installs, 6 probes refused and ``evict_ready`` never low. Open, against the specification's one probe cycle per mirror update: a stream that keeps every probe in the update's bank and off its row costs two probe slots per update, because the macros have no write mask (``busy_bank`` requires exactly two and passed on commit 3b45357), and so does an update whose row comes from a probe read in the cycle in which its read is forced (seen in one ``bank_stride`` trial, which the run's check allows as a read and write pair). ``busy_bank_one_slot`` holds the ``busy_bank`` stream to one probe cycle per update and fails, with 30 refused probe cycles for 15 updates on commit 7b86f82.
   * - S6
     - A one-flit answer lost its valid on RX group 0 with no traffic after it, so group 1 held its half for ever. A TX probe that lost one group's half was never answered. With no time-out the probe entry leaked. On the frozen RTL ``lost_rx_half`` and ``lost_tx_probe`` failed 1,033 and 4,081 cycles after the loss, with ``STATUS`` 0x101 (link up, one live entry).
     - high
     - A flit half left unpaired for 16 cycles sets ``ERR.ALIGN``. Each probe entry has a 2-bit age, ticked every 1,024 cycles while it waits on the link, and age 3 sets ``ERR.TIMEOUT`` (bit 7) 2,048 to 3,072 cycles after the probe. Either takes the link down under rule 10, and the entries return to link use only after the link trains again. The stacked die must answer every probe within 1,024 cycles.
     - ``+test=lost_rx_half``, ``+test=lost_tx_probe``, Murphi ``messages_lost_half`` and ``messages_no_probe_timeout``
     - Both runs passed, with the error 24 and 3,006 cycles after the loss. The model run without the time-out finds the deadlock.
   * - S7
     - Evictions at full rate into one mirror bank, with a probe in every cycle on the other rows of that bank. One probe reads the row of the update whose install has just started. The update takes its row from it, skips its forced read, and its write keeps both write buffer entries in use in the next commit cycle, so that install commits one cycle late. The next line's beats then reach the single-port eviction buffer in the cycles of the staging reads, which beat writes go ahead of, and every later install commits 7 cycles after the one before. Without the row probe the installs keep one every five cycles.
     - medium
     - A functional ECO on release 1.0, release 1.1, in two patches that ``make eco-rtl`` applies to a copy of the frozen RTL. ``eco/s7_first_beat_read.patch`` (``rvc_evict``) reads the first beat of the head line from the eviction buffer in the cycle in which its staging starts, so that the next line's two beat writes always leave room for both staging reads in five cycles. This removes the lock at 7 cycles. ``eco/s7_write_on_commit.patch`` (``rvc_lookup``) has a mirror update that holds its row take a probe slot for its write when the next commit enters, so that the update has left the write buffer before the install after next commits (row E1).
     - ``+test=full_rate_bank`` with seven trials, the last with a row probe at every third install start, among the listed runs and goals of ``signoff/rvc_eco.toml``. ``tests/test_bench_misses.py`` runs it as a strict expected failure on the frozen RTL and requires it to pass on the patched RTL.
     - Fixed in release 1.1, open in release 1.0. On commit 814f287 the patched RTL gave 120 installs in 600 cycles in all seven trials, and ``signoff run signoff/rvc_eco.toml --only lock,design,bench`` passed the twelve listed runs and the extra runs. The frozen RTL gave 120, 86, 120, 120, 120, 120 and 86, and the pytest suite reports it as ``XFAIL``. With the ECO, ``bank_stride`` refuses 18 and 11 probe cycles at full rate and at the link rate, against 9 and 6 on the frozen RTL, for 120 and 119 installs. Run 17 built the ECO on release 1.0's final database, and its sign-off of ``signoff/rvc_eco.toml`` passed the bench, gate-level simulation and the seven ``full_rate_bank`` goals (SIGNOFF OPEN, with the TX lane window and 14 undecided equivalence points pending). Run 18, one ``make signoff`` from a clean checkout of commit 6fb4768, built and judged it again with the same results (runs/run18.rst).

The plan carries every fix above, S7's as a note on release 1.1.
``+test=random``, which passed, also runs the collisions of these rows in
random traffic. ``+test=contract`` (R3) is not a listed bench run and still
ends with its intended ``BENCH FAIL``.

Review of the release 1.1 ECO
-----------------------------

The ECO of row S7 was reviewed as an ECO on release 1.0, by a reviewer who
had no part in it, given the requirements, the plan and the change. The
review came before the second patch, so it judged
``eco/s7_first_beat_read.patch`` alone. It worked these cases through the
patched RTL, with the RTL's assertions and the patch's own live, and found
no fault in them:

* the twelve listed bench runs and the four extra runs, and ``busy_bank``,
  ``bank_stride``, ``random`` and ``workload`` with further seeds
* ``full_rate_bank`` with seeds 1 to 3, 120 installs in each of its six
  trials of that time
* one probe of an update's row 0 to 20 cycles after its install start, a
  probe of a later update's row, two row probes, and one row probed twice
  (119 or 120 installs in each)
* a local hit on the next head line in each cycle from 0 to 14 after a
  commit, which withdraws the line in the start cycle of its staging, in
  staging and after it
* a core reset and a cleared ``CTRL.LINK_EN`` at each phase of staging, the
  start cycle with its read among them, and a training stopped inside the
  mirror clear while evictions went on
* the rule that a staging start never pops a line, over about 1,350 start
  cycles, and answer reads that take the buffer's port ahead of a staging read

The review ran no sign-off check, synthesis, timing, equivalence,
gate-level simulation, coverage, mutants or protocol model, and it took the
link down only by ``CTRL.LINK_EN``, never by a CRC error or an RX reset in
staging. Rows E2 and E3 are faults of release 1.0 as well, which the ECO
does not fix. Their runs fail on both RTLs and are in no list of runs. The
results are from commit 814f287, by ``python3 -m pytest -q -rxX
tests/test_bench_misses.py``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 18 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - E1
     - The stream of S7 with a probe of an update's row at the install start of every third install. With the first patch alone each such probe still held one commit back a cycle. The update took its row from the probe, its own read in an idle cycle then restarted the wait of its write, and it held its write buffer entry for 9 cycles, into the cycle in which the install after next was due.
     - medium
     - ``eco/s7_write_on_commit.patch``: an update that holds its row takes a probe slot for its write when the next commit enters.
     - the seventh trial of ``+test=full_rate_bank`` (``full_rate_bank_periodic_row_probe_installs``), a goal of ``signoff/rvc_eco.toml``
     - Fixed in release 1.1. The trial gives 120 installs in 600 cycles with both patches, 112 with the first patch alone (a scratch build of it) and 86 on the frozen RTL, against 120.
   * - E2
     - Evictions faster than the link rate into an eviction buffer with free lines, with no probes. The beat writes of the arriving lines take the single-port eviction buffer ahead of the staging reads, so the link idles while lines wait. Back to back into an empty buffer, the first install starts about 60 cycles late, once all 32 lines have been written.
     - medium
     - None in release 1.1. Staging reads need the port first, which takes a queue for the beat writes behind the port register and a new ``evict_ready`` rule at the port. The ECO changes neither.
     - ``+test=burst_install``, run as a strict expected failure on both RTLs by ``tests/test_bench_misses.py``
     - Open. At one line every 2, 3 and 4 cycles the patched RTL gives 48, 54 and 57 installs in the 300 cycles from the first install due, and the frozen RTL 48, 48 and 50, against 60. Both give 60 at the link rate.
   * - E3
     - ``CTRL.LINK_EN`` cleared 1 to 5 cycles after a commit, with evictions at full rate. The install that was committed and not wholly sent is abandoned, and its line is counted neither in ``INSTALLS`` nor in ``DROPPED_EVICTIONS``, although the interface document says that a committed install is always sent.
     - low
     - None in release 1.1. The line can be counted as dropped, or the exception stated in the interface document and held by the testbench.
     - ``+test=link_drop_count``, run as a strict expected failure on both RTLs by ``tests/test_bench_misses.py``
     - Open. After 10 drops both RTLs leave 10 of 2,011 accepted lines uncounted (``INSTALLS`` 241, ``DROPPED_EVICTIONS`` 1,760).

Second review of the release 1.1 ECO
------------------------------------

A second review, on the same terms, judged ``eco/s7_first_beat_read.patch``
together with an earlier second patch (commit c104155), which bounded an
update's wait for its write at 5 cycles from its entry with a counter of
three new registers per entry. Commit 8ad6409 replaced that patch with
``eco/s7_write_on_commit.patch`` before any layout was built, because new
registers would have had to join the scan chains by ECO. Its first two
findings are therefore against the replaced patch. They are kept here
because the same questions apply to the present term, which the third
review below judges.

* R2-1 (medium, replaced patch). With probes in every cycle on the update's
  bank, a probe of its row in the update's first cycle and three more busy
  probes, the bound raised a steal in the cycle in which the bank's idle
  cycle had already taken the write. The refused probe that followed bought
  nothing, and the plan and the interface document did not state the rule.
  ``bank_stride``'s lone-slot check puts two busy probes after the row
  probe, not three, so it missed this.
* R2-2 (low, replaced patch). Steals raised in the cycle of the entry's own
  write: 17 in ``bank_stride`` with the patches, 10 on the frozen RTL, where
  the age term has the same flaw. No update took more than two slots.
* R2-3 (low) is row E4 below: it holds for the present patches.

The review found no fault in 392 runs of row probes in the
``full_rate_bank`` stream (one probe at each offset from 0 to 12 cycles after
a commit, probes at every install, every second and every third install, a
10 by 10 grid of two probes on consecutive updates, and updates confined to
two and four rows). Each gave 120 installs in 600 cycles, updates left the
write buffer within 8 cycles, no commit waited on a full write buffer, and a
shadow of the mirror matched every write. It also found none in link drops
1 to 5 cycles after a commit, core resets 0 to 6 cycles after one, and 15
takes of the head line in its start cycle. It ran seed 1 only, and no
sign-off check.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 18 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - E4
     - The stream of S7, with a probe that hits a line still waiting in the eviction buffer every seventh install, so that the line is taken back and not installed. The answer reads of the hit wait behind beat writes, and the entry that the take frees lets one more line in, so three beat writes fall in one staging window. The commits after each take come 9, 7, 7 and 6 cycles apart before the rate returns to one every five cycles.
     - low
     - None in release 1.1. The first patch keeps the rate from locking at seven cycles, as on the frozen RTL, but does not hold it after a take. Holding it needs the staging reads to go ahead of beat writes, as row E2 does.
     - ``+test=full_rate_take``, run as a strict expected failure on both RTLs by ``tests/test_bench_misses.py``
     - Open. On commit 3369a6a the run gives 96 to 105 installs in 600 cycles with the patches over take offsets 0 to 7 (110 to 120 with the taken lines counted), and 83 to 94 on the frozen RTL (95 to 108), against 120. The review's own scratch run gave 96 to 105 and 83 to 92.

Third review of the release 1.1 ECO
-----------------------------------

A third review, on the same terms, judged the two present patches. With both,
``full_rate_bank`` gave 120 installs in every one of its seven trials and in
every added stream of row probes: at every, every second and every third
install, 0 to 12 cycles after a commit, on the rows of two consecutive
updates, and with commits alternating between the two halves of one row.
``busy_bank`` took exactly two slots per update (182 for 95 updates, as on the
frozen RTL), ``bank_stride`` and ``full_tables`` passed, no update took more
than two slots, every update left the write buffer within 8 cycles of its
commit (9 on the frozen RTL), no write was lost, doubled or stale, and no
install waited on a full write buffer (2 to 6 times a run on the frozen RTL).
Core resets, ``CTRL.LINK_EN`` cleared 0 to 9 cycles after a commit, takes of
the head line in its start cycle and takes of a waiting line every seventh
install raised no assertion or bench error. The review ran no sign-off,
synthesis, timing, equivalence or gate-level check, none of ``burst_install``,
``link_drop_count``, ``lost_rx_half`` and ``lost_tx_probe``, and took the link
down only through ``CTRL.LINK_EN``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 18 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R3-1
     - ``bank_stride``'s row-probe stream with a second eviction into the busy bank. The first update holds its row when the second commit enters, and the probe stream leaves its bank idle in that cycle, so its write goes at once. The new term still takes a slot, and ``probe_ready`` falls a cycle later for an idle cycle that no bank operation uses. The frozen RTL takes no slot there.
     - low
     - None in release 1.1. Adding ``& ~bank_idle[k]`` to the term took the case back to no slot and passed the row-probe streams, ``busy_bank``, ``full_tables`` and ``random`` in a scratch build, but puts the probe's bank compare on the path to ``probe_ready``'s register and was not timed. No update takes more than two slots, release 1.0's worst case, so the ECO keeps the term as it is.
     - the refused-probe figures of ``+test=bank_stride`` (``bank_stride_refused_probes_0`` and ``_1``), which a listed run prints in both configurations
     - Open, within the specification's bound. With seed 1 ``bank_stride`` refuses 18 and 11 probes with the ECO against 9 and 6 on the frozen RTL, and with seeds 2 to 4 21/20, 21/28 and 26/24 against 10/9, 15/15 and 11/12. In ``workload`` with seed 1, 17 of the new term's 20 slots fell in the update's own write cycle, and ``probe_lost_slots`` stays 0.
   * - R3-2
     - The release 1.1 notes of the plan and the interface document said that the update takes the slot when the next install commits if its write has not gone by then, a cycle early and without the case of R3-1, and kept release 1.0's "none when its bank is idle in time".
     - medium
     - The notes now give the rule as the RTL has it: the slot comes in the cycle after the next commit, also when the write goes in that cycle, and the release 1.0 sentence holds for release 1.0 only.
     - Paignton-RVC interface, section Probes and answers, and Paignton-RVC plan, sections Pipeline and Throughput
     - Fixed in the documents.

Review of release 2.0
---------------------

Release 2.0 changes the RTL of ``rvc_evict``, ``rvc_lookup``, ``rvc_tx`` and
``rvc_regs`` (commits 3a6c1a5, ab091be and 8a98108). Staging reads go ahead
of beat writes at the eviction buffer's port, with a one-beat hold register
behind the port register for a beat that loses the port, and the first
staging read goes in the start cycle. An update that still holds an unwritten
row when the next commit enters the write buffer asks for a write slot in the
cycle after, from a registered flag, and no waited slot is asked for in a
cycle in which an idle bank cycle serves that operation. An install abandoned
at link-down counts in ``DROPPED_EVICTIONS``. The plan and the interface
document give the rules.

The change was reviewed before it reached ``rtl/``, by a reviewer who had no
part in it, given the requirements, the plan, the interface document and the
proposed change with its prototype (commit ab091be). The review built the
bench on the prototype with assertions live and ran every ``+test=`` run at
seed 1, ``random`` with seeds 1 to 10, ``bank_stride`` with seeds 1 to 8 on
the prototype and on release 1.0, and further seeds of ``full_rate_bank``,
``full_rate_take``, ``workload``, ``burst_install``, ``busy_bank``,
``busy_bank_one_slot`` and ``link_drop_count``. It added directed runs in a
scratch copy of the bench: a take of the head line in its staging cycle, 14
RX CRC errors and 14 RX group resets 0 to 13 cycles after an install start,
10 core resets in mid-install, a local hit under full-rate evictions, and
stress on the mirror write slots. No assertion fired. It ran no synthesis,
timing, equivalence, gate-level simulation or sign-off check, and judged the
timing paths from the RTL alone.

It found no fault in the counts across link drops (0 of 2,938 and 2,937
lines unaccounted under CRC errors and RX resets, 0 of 2,012 in
``link_drop_count``), in core resets in mid-install, in ``evict_ready`` after
a reset (the eviction offered across the release is taken 7 cycles after the
pin's release, in the first cycle in which ``evict_ready`` is high), in the
mirror clear during training, or in the deadline of the write slot after the
next commit, which has no spare cycle (an entry is written by 4 cycles after
the next commit, and an assertion of ``rvc_evict`` checks in every run that
no install ready to commit waits on a full write buffer).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 18 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R2.0-1
     - ``rvc_lookup`` used ``commit_slot`` above its declaration. Verilator accepts that, so every bench run passed, but the flow's front end (``read_slang``) and Icarus stop on it, so synthesis and ``scripts/reset_xsim.sh`` failed.
     - high
     - The declaration moved ahead of its first use (commit 8a98108).
     - flow synthesis, ``make reset-xsim``, CI to global placement
     - Fixed. The prototype of commit 8a98108 synthesized, and the reset simulation passed with 0 of 17 control outputs unknown.
   * - R2.0-2
     - A take of the head line in its staging cycle, with the next line's beats arriving back to back (lines H and L2 evicted 0 to 2 cycles apart into an empty buffer, H probed in the cycle after its acceptance). The wasted staging read pushes L2's second beat into the hold register, and L2 becomes head one cycle before that beat is written. Without the ``head_written`` guard, the install of L2 carried stale data.
     - medium
     - The guard stays, with its assertion, which fired in the scratch run once the guard was removed.
     - the review's scratch run ``r_head_written``; no run of the locked testbench reaches the case
     - Passes with the guard. The bench gap is listed in the verification plan.
   * - R2.0-3
     - A local hit while the link is down and evictions come at full rate. Lines accepted while the link is down are dropped and freed at once, so the buffer never fills and ``evict_ready`` stays high, beat writes take the port in every cycle, and the answer reads of the hit wait for over 3,000 cycles, holding back every answer behind them. Release 1.0 and 1.1 behave the same.
     - medium
     - None in release 2.0. Leaving the beats of lines accepted while the link is down unwritten, and out of the address match, would free the port, but changes the match and the drop rules, and no listed run needs it.
     - the review's scratch run ``r_answer_starve``; ``+test=evict_hit_burst``
     - Open in release 2.0 (commit 089706e), fixed with row D5.
   * - R2.0-4
     - Landing the RTL as it stood broke the project's own checks: the patches of the release 1.1 ECO no longer applied, and the strict expected failures of ``full_rate_bank``, ``full_rate_take`` and ``link_drop_count`` now passed.
     - medium
     - The ECO configuration left the head of the repository (release 1.1 stays buildable at commit 6bd736e). The three runs joined ``design.json`` with goals in ``signoff/rvc.toml``, and the strict expected failures are now ``burst_install`` and ``busy_bank_one_slot`` alone.
     - ``tests/test_bench_misses.py``, sign-off's bench and goals
     - Fixed.
   * - R2.0-5
     - ``burst_install`` at one line every 2 and 3 cycles: 48 and 55 installs against 60. Each installed line costs the single-port buffer four operations, two beat writes and two staging reads, and while fewer than 30 lines are held the interface's ``evict_ready`` rule takes every first beat, so the port would need 1.4 and 1.07 operations a cycle until the buffer holds 30 lines, after 100 and 225 cycles.
     - medium
     - None within the interface's rule short of about 40 and 15 beats of flops (10,240 and 3,840 data flops). The plan's throughput section now gives the port's capacity instead of saying that the buffer absorbs bursts above the link rate.
     - ``+test=burst_install``, a strict expected failure of ``tests/test_bench_misses.py``
     - Open. Pace 4 went from 57 (release 1.1) to 60.
   * - R2.0-6
     - ``busy_bank_one_slot``: 30 refused probes for 15 updates against at most 15. Every accepted probe of that stream reads the update's bank, and without a write mask every update needs a read and a write of that bank, two bank cycles that no probe can use. The install's own lookup reads the way predictor, not the mirror, and a write returns no data, so neither can stand in for the read. A map of rows written since the clear would pass this run, whose rows are all untouched, without changing the sustained cost.
     - medium
     - None. Two probe cycles per update is the sustained bound within the four 256x128 macros, and ``busy_bank`` requires exactly that.
     - ``+test=busy_bank_one_slot``, a strict expected failure of ``tests/test_bench_misses.py``; ``+test=busy_bank``
     - Open.
   * - R2.0-7
     - The proposal said that an update whose bank is idle in time takes no probe cycle. An update that reads its row in an idle cycle just before the next commit still asks for its write slot two cycles after that commit, although its bank is idle in the next cycle and the write goes there.
     - low
     - The documents state the rule as the RTL has it: the slot is asked for whenever the update still holds an unwritten row two cycles after the next commit.
     - the review's scratch run ``r_followed_waste``
     - Fixed in the documents.
   * - R2.0-8
     - The slot rule counts from the next commit, which the ports do not show.
     - low
     - The interface document gives the refusal within a window after the next install's first flit.
     - document review
     - Fixed in the documents.
   * - R2.0-9
     - The bound of 9 and 6 refused probes in ``bank_stride`` holds at seed 1, the listed run. Seeds 3 and 6 refuse 7 at the link rate, still no more than release 1.0 at the same seed (release 1.0 gives 9/6, 10/9, 15/15, 11/12, 20/13, 6/16, 11/9 and 12/10 for seeds 1 to 8, release 2.0 2/3, 6/4, 2/7, 0/4, 3/3, 3/7, 5/1 and 2/1).
     - low
     - The goals name the listed run's figures, and the verification plan gives the seeds.
     - ``+test=bank_stride``, goals of ``signoff/rvc.toml``
     - Met at every seed against release 1.0 at the same seed.
   * - R2.0-10
     - The path into ``probe_ready``'s register now runs through the mirror operation pick (about 14 to 16 gate levels from flops, against about 5), on a wire from the mirror banks to the west port.
     - low
     - Judged at placement and after routing.
     - placed trial and sign-off timing
     - Met in runs 19 and 20: the register is not among the worst setup endpoints of ``clk_core`` in ``func`` at SS, which begin at +2.9 ps (runs/run19.rst).
   * - R2.0-11
     - The change adds 272 flops, a 256-bit write-data select and a clock gate, about 130 um2, and the proposal did not say what that does to the outline.
     - low
     - The outline stays. The hold repair of release 2.0 takes more area out than the change adds.
     - flow synthesis, sign-off's placement check
     - Met: 68,106 cells synthesized against release 1.1's 66,901, and 12,734 um2 of cells routed against 13,021 um2, in the same outline (runs/run19.rst).


Rows D1 to D5 are defects of release 2.0 as laid out at commit 089706e, each
seen at the ports, and fixed in the RTL of the next layout. Each has a run
that fails on the RTL of commit 089706e and passes on the fixed RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 18 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - D1
     - With ``rx_fclk1`` a cycle behind ``rx_fclk0``, a train acknowledgment with one bit flipped, an error report for a corrupted train flit, or an acknowledgment without one group's half left training waiting with ``ERR`` at 0 and no interrupt. During training each group dropped any word that was not its own half of an acknowledgment, and the CRC was checked only on a pair that both groups presented in one cycle. The error report was never passed on, and the lone-half count ran only while the link was up.
     - high
     - While the link is not up, each RX group is drained as its halves arrive, keeping its last half and the difference in halves taken. Once both groups have been empty for 16 cycles, that flit is checked: a train acknowledgment or error report is passed on (``TX_CRC`` for the report), a CRC failure sets ``RX_CRC``, unequal counts or control bits set ``ALIGN``, and any other packet is ignored. The bit is in ``ERR`` within 32 cycles of the last half at the pins.
     - ``+test=train_errors``
     - Fails on commit 089706e (no link error 3,000 cycles after ``LINK_EN``), passes on the fixed RTL.
   * - D2
     - A stale miss of the earlier link with sequence count 0 just before the train acknowledgment. Group 0 carries only zero payload bits of a single-flit packet, so its half equals the acknowledgment's, and it was paired with group 1's half of the acknowledgment. The link came up a word out of step, and its first answers set ``ALIGN``.
     - high
     - The check of D1 takes only the last flit of training, which is the stacked die's answer to the train flit, so no earlier flit pairs with it.
     - ``+test=train_stale``
     - Fails on commit 089706e (``ERR`` 0x4 once the link was up), passes on the fixed RTL.
   * - D3
     - Write pointer at 3, a 6-cycle core reset, the stacked die sending a flit every RX cycle after the release, ``rx_fclk`` 400 to 450 ps after ``clk_core`` and crossing wires of 600 to 900 ps. The core reset cleared the write pointer's synchronizer and the read pointer followed it to 0, so the RX side judged fullness against a stale 0, dropped flits and raised the overflow flag, which reached the first training cycle as ``ERR.OVERFLOW``. The read pointer's return crossed out of Gray order.
     - medium
     - The core reset leaves the FIFO pointers and the write pointer's synchronizer alone. The read pointer is loaded only in the group's own RX reset, otherwise moves one entry a cycle, and the read side drops a word a cycle until it is ready.
     - ``tests/test_rx_group_reset.py`` (2,560 cases of write pointer, RX phase and wire delays)
     - 2,275 of 2,560 cases fail on commit 089706e, none on the fixed RTL.
   * - D4
     - ``rst_cfg_n`` asserted while a core reset stops ``clk_cfg``, with a write response waiting and ``cfg_irq`` high, then released with ``rst_core_n`` or first. The register domain's two reset delay flops had no clear and kept their old or power-up value for the first two ``clk_cfg`` edges, so the fabric saw ``cfg_bvalid`` (or ``cfg_rvalid``) for no transfer and ``cfg_irq`` high, and ``LINK_EN`` kept its old value. ``cfg_irq`` was not gated by the reset.
     - high
     - ``rst_cfg_n`` is also synchronized in ``clk_core``. While both core reset stages hold the divider, a ``clk_core`` flop clears the two delay flops, and the clear ends one core cycle before ``clk_cfg`` restarts. ``cfg_irq`` and ``LINK_EN`` are gated by the register domain's reset.
     - ``+test=reset_cfg_stopped``, ``scripts/reset_xsim.sh`` (four release orders)
     - Both fail on commit 089706e and pass on the fixed RTL.
   * - D5
     - A hit from the eviction buffer under evictions at one beat a cycle. Its answer reads came last at the buffer's single port, and ``rvc_ret`` took no other answer while a hit was active. With the link up and the buffer empty, the hit came 63 cycles after its handshake (9 without contention) and the misses behind it up to 97. With a probe in every cycle and a take every 40 cycles, ``probe_ready`` was low in 387 of 1,200 cycles against 270 allowed (one per mirror update and one per second beat of a hit) at ``PROBE_DEPTH`` 48. With the link down, the hit waited until the evictions paused (R2.0-3).
     - high
     - ``rvc_ret`` queues such hits (four), reads both beats into two line registers and then loads both return slots in one cycle, so other answers pass the waiting hit. The buffer's port serves answer reads after staging reads and ahead of beat writes, which wait in a hold queue of three beats, and an answer read takes a beat's cycle after two cycles of waiting. The second beat of a line accepted while the link is down is not written, and such a line matches no probe. The interface gives the bound: 16 cycles, plus one for each answer beat in between and 5 for each queued hit ahead.
     - ``+test=evict_hit_burst``, ``+test=evict_hit_stream``
     - Both fail on commit 089706e and pass on the fixed RTL (hit 9 and 13 cycles, 55 refused probe cycles against 267 allowed).

Rows D6 to D9 are defects of the fixes of rows D1 to D5 at commit 6db2316,
each seen at the ports and fixed in the RTL of the next layout. Each has a run
that fails on the RTL of commit 6db2316 and passes on the fixed RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 18 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - D6
     - A stale miss 20 cycles after the train flit and the train acknowledgment 16 to 18 cycles after the miss. A half of the acknowledgment reached the core in the cycle in which the miss was checked, and the check's clear of the half count took priority over that cycle's pop, so the half was neither checked nor counted. Training waited for ever with ``ERR`` at 0, or ended in ``ALIGN``.
     - high
     - A check needs a cycle in which neither group presents a half, and it clears the kept control bits, so that a group with no half before the next check shows as a lost half.
     - ``+test=train_settle``
     - Fails on commit 6db2316 (``ALIGN`` at a gap of 18 cycles), passes on the fixed RTL at every gap from 1 to 24.
   * - D7
     - A reset of RX group 0 or 1, or a core reset with group 1 a cycle behind, while the stacked die sent answers one flit a cycle until the train flit and its acknowledgment 2 cycles later. The halves that the reset or the drain after a core reset removed from one group counted as lost halves, and the acknowledgment's check set ``ALIGN``.
     - high
     - After an RX reset, an overflow or a drained word, the half difference is held at 0 until the last halves of both groups carry the same control bits, and a check before that point is not judged.
     - ``+test=train_reset_drop``
     - Fails on commit 6db2316 (``ALIGN`` after an RX group 0 reset), passes on the fixed RTL.
   * - D8
     - ``LINK_EN`` cleared 40 cycles into a training whose acknowledgment was late, then set again. The acknowledgment of the first train flit, arriving in the second training, brought the link up before the stacked die had answered the second train flit, whose answer then set ``PROTOCOL`` or ``ALIGN`` on the up link.
     - high
     - A 2-bit count of train flits owed an answer rises with each train flit and falls with each acknowledgment or error report that group 1 delivers while the link is not up. Only an acknowledgment that leaves none owed ends training. A core reset, a drop and a failed training check clear the count.
     - ``+test=train_aborted``
     - Fails on commit 6db2316 (link up 274 cycles after the second train flit, before its answer), passes on the fixed RTL.
   * - D9
     - With the link up, evictions at one beat a cycle, a probe in every cycle, and every 6th or 7th probe taking back a line that waits in the eviction buffer. Refills kept the hold queue of beat writes full, so answer reads waited at the buffer's port, four hits filled the queue of ``rvc_ret``, and a fifth held back every answer behind it. ``probe_ready`` was low in 677 and 455 cycles against 313 and 300 allowed (one per mirror update and one per hit) at ``PROBE_DEPTH`` 48.
     - high
     - The queue of ``rvc_ret`` holds a hit for every line of the eviction buffer (32). A taken line stays in the buffer until its hit has read it, so lines taken once never fill the queue. Such a hit's own wait for the port has no cycle bound under an unbroken eviction stream, as the interface states.
     - ``+test=evict_hit_rate``
     - Fails on commit 6db2316, passes on the fixed RTL (242 and 255 refused against 318 and 301 allowed).

Rows D10 to D13 are cases that the fixes of rows D7 to D9 leave at commit
3095f5d, each seen at the ports and fixed in the RTL of the next layout. Each
has a run that fails on the RTL of commit 3095f5d and passes on the fixed RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 18 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - D10
     - The link up after a hit return, then ``rst_rx0_n`` or ``rst_rx1_n`` for 6 cycles, with the stacked die sending an answer of an abandoned probe every 14 cycles, the first just after the release. The drop flag ended when ``rx_reset_core`` fell, while the first answer's other half still crossed its FIFO, and the kept control bits of both groups still matched the hit's last flit, so the resynchronization ended at once. The half was counted alone and the acknowledgment's check set ``ALIGN``. Two different flits with equal control bits could end it in the same way after a core reset.
     - high
     - A drop clears the kept control bits, and the resynchronization ends only when the halves kept since the drop form one flit (equal control bits and a CRC that holds) or at a check after 16 empty cycles.
     - ``+test=train_reset_stream``
     - Fails on commit 3095f5d (``ALIGN`` after an RX group 0 reset with the first answer 6 to 8 cycles after the assertion), passes on the fixed RTL.
   * - D11
     - The answer to a train flit sent before a core reset, an RX reset or a ``LINK_EN`` toggle arrived in the next training. The count of owed train flits was cleared by the reset or the drop and stopped at 3, so the answer brought the link up before the die had answered the latest train flit, and that answer then set ``PROTOCOL`` on the up link.
     - high
     - The count is removed. The die answers a train flit within 1,024 cycles (stated under The stacked die), and a train flit is sent only when the previous one has been answered in training or is 2,048 cycles old, and 2,048 cycles after a core reset. Only a check with a half taken since this training's train flit is judged.
     - ``+test=train_owed``
     - Fails on commit 3095f5d (link up 259 cycles after the second train flit after a core reset, before its answer), passes on the fixed RTL.
   * - D12
     - A train flit that the die received in half was never answered, and the count kept it owed, so the next trainings ignored their own answers as well. Training waited for ever with ``ERR`` at 0.
     - high
     - A train flit without its answer 2,048 cycles after it sets ``ERR.TIMEOUT``. A training ended before then sends its train flit once the lost one is 2,048 cycles old.
     - ``+test=train_lost_flit``
     - Fails on commit 3095f5d (no ``ERR`` bit 4,418 cycles into the run), passes on the fixed RTL.
   * - D13
     - With the link up and ``ret_ready`` high, evictions at one beat a cycle, a probe in every cycle, and every 6th probe taking back the newest line that waits in the eviction buffer. From cycle 400 to 1,599 of the stream, with the probe table full, ``probe_ready`` was low in 296 cycles against 292 allowed (135 mirror updates and 157 hits from the eviction buffer) at ``PROBE_DEPTH`` 48. A hit that joined the queue of ``rvc_ret`` used that cycle's answer command and gave the return slots no beat, so the port went idle, and its two beats later held both slots and blocked misses. A hit from the return buffer waited for both slots to empty.
     - medium
     - ``rvc_ret`` keeps a spare register for one miss, which fills the slot left empty in the cycle a hit joins its queue and takes misses while a hit holds the slots. A hit from the return buffer still waits for both slots to empty, so that its second beat is read in the next cycle, before its return-buffer line can go to another probe (``+test=ret_stall_hit`` checks every beat under long ``ret_ready`` stalls).
     - ``+test=evict_hit_window``
     - Fails on commit 3095f5d (296 refused against 292 allowed, and 292 against 289 with ``+seed=3``; 275 against 291 with ``+seed=2`` passes), passes on the fixed RTL (169 against 291).
