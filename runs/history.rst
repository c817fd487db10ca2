Release 1.0 history
===================

Release 1.0 is the design and flow of commit 7e18a26. This record keeps the
runs that built it, their machine times, the times of CI, and the commits
that followed it. The figures of each run are in its own record.

Release runs
------------

Run 12 was the first release run: ``make signoff`` from a clean checkout of
commit 17300ef to the routed ECO, then again at commit 2e65e3c for the
Vt-swap step and the later stages, in one build folder. It reached
``SIGNOFF OPEN`` (runs/run12.rst). Runs 14 and 15 each built release 1.0 again with one
``make signoff NUM_CORES=12`` in a clean clone of commit 7e18a26 with an
empty build folder. Both exited 0 with the same verdict and slack failures
(runs/run14.rst, runs/run15.rst). Sign-off printed ``SIGNOFF OPEN rvc (not
signed off): 27 passed; open: slack``, and the one item open is on the
pending list. The README's figures are run 15's, read from its sign-off
report and logs.

``make views`` wrote the hand-off views from run 15's database (Paignton-RVC
integration notes). ``make image`` on the same database drew the picture of
run 12 again, byte for byte. ``signoff run --release`` was not run, because
the block is not signed off.

Machine times
-------------

Run 15, at 12 threads on the present machine, took 2 hours 13 minutes from a
clean checkout to the end of sign-off:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis
     - 3
   * - Floorplan
     - 1
   * - Placement
     - 6
   * - Clock tree and the shift hold session
     - 10
   * - Global routing
     - 8
   * - Detailed routing
     - 32
   * - Timing ECO (6 of repair sessions, 37 of its routing)
     - 42
   * - Filler cells and the Vt-swap step
     - 6
   * - Final stage and GDS
     - 6
   * - Sign-off, with the project's own scripts beside it
     - 18

``make views NUM_CORES=2`` then took about 11 minutes. Runs 12 and 14, on an
earlier machine of the same kind, took 5 hours 1 minute and 5 hours 4
minutes for the same stages. The ECO routes only when a repair session
changed a cell, and an ECO whose routing leaves any violation is rejected, so
that the router's database goes on (Routed ECO convergence).

CI times
--------

CI took 1,610 s (27 minutes) on commit 51ee9c0, when it ran the flow through
the whole placement stage and the pytest suite after the bench step. It now
stops the flow at global placement (``make global-place``), legalizes that in
about half a minute, and runs the pytest suite beside the bench step.

.. list-table::
   :header-rows: 1

   * - Commit
     - Where
     - Result
   * - 1f6ecb6
     - ``make ci`` in a clean clone, earlier machine
     - 11 of 11 steps in 840 s (14 minutes): 702 s to the legalized
       placement, then 138 s for ``signoff --early``, and beside them 437 s
       for the bench step and 243 s for the pytest suite
   * - 17300ef
     - CI, on its landing
     - passed in 824 s
   * - 58a4670
     - CI, on its landing
     - passed in 961 s
   * - 846091d
     - ``make ci`` in a clean clone, present machine
     - 11 of 11 steps in about 7 minutes, the mutant check with 27 of 30
       and 17 of 20
   * - c62395a
     - ``make ci NUM_CORES=4`` in a clean clone, held to four cores with
       ``taskset``
     - 11 of 12 steps in 1,094 s: the new ECO step failed on the design
       check, because ``eco/design.json`` then listed 13 runs (at most 12)
   * - 2313487
     - ``make ci`` in a clean clone with an empty HOME, present machine
     - 12 of 12 steps in 573 s (9 minutes 33 s): 271 s for the bench step,
       then 282 s for the ECO's function checks (mutants 27 of 30 and 17 of
       20), 92 s for the pytest suite beside them (1 passed, 9 expected
       failures), and 353 s to the legalized placement, then 92 s for
       ``signoff --early``
   * - a9e2621
     - ``make ci`` in a clean clone with an empty HOME, present machine
     - 12 of 12 steps in 671 s (11 minutes 12 s): 326 s for the bench
       step, 323 s for the ECO's function checks, 107 s for the pytest
       suite (31 passed, 9 expected failures), and 424 s to the legalized placement, then 103 s for
       ``signoff --early``

From commit 7b86f82 the pytest suite builds two benches, of the frozen and of
the patched RTL, without C++ optimization. The suite alone took 68 s there on
the present machine, against 132 s for its one build at ``-O1`` before.

Commits after release 1.0
-------------------------

Commits after 7e18a26 change the run records, the documents, the text of the
pending row, the bench, the tests and the ECO's files, and add the
``eco-rtl`` target to the Makefile. No flow stage reads any of them. The
RTL, the constraints and the flow scripts are as released.

* Commit 6d94d9d puts ``bank_stride`` among the twelve runs of
  ``design.json`` in place of ``reset_cfg``, which moves to the extra bench
  in ``signoff/rvc.toml``, so that the design's own bench, which a release
  counts, catches 26 of the 30 mutants (25 before). Run 16, one ``make
  signoff NUM_CORES=12`` of commit 5f4567d (6d94d9d and the records of run
  15) from a clean checkout, built the same database as run 15 (the same
  final netlist and DEF, byte for byte) and printed the same verdict and
  figures, with ``bank_stride`` in the bench and gate-level items and 26 of
  30 by design.json's runs alone (runs/run16.rst). ``make views`` ran after
  it as well.
* Commit 9309ebc adds a third lost probe to ``lost_tx_probe``, a run of the
  extra bench, which catches one more control mutant. Sign-off's function
  checks (``--only design,bench,coverage,mutants``) ran on it, and no whole
  ``make signoff`` of it has run (Paignton-RVC verification, section
  Coverage and mutants).
* Commit 30787f8 adds the functional ECO of review row S7 as a patch in
  ``eco/``, and ``make eco-rtl``, which applies it to a copy of the RTL in
  ``build/eco/rtl``. No flow run has used the patched RTL.
* Commit 7b86f82 adds the bench run ``busy_bank_one_slot`` (30 refused
  probe cycles for 15 mirror updates on the frozen RTL, a strict expected
  failure), ``eco/design.json`` and the pytest test of ``full_rate_bank`` on
  the patched RTL, which passed with 120 installs in every trial
  (Paignton-RVC verification, section Known misses). ``signoff run
  signoff/rvc.toml --only lock,design,bench`` passed on it, 15 of 15 bench
  items.
* Commits 8ad6409 to 2313487 complete the ECO as release 1.1: its second
  patch, the ECO stage (``flow/eco_cones.py``, ``flow/eco_function.tcl``,
  flow variant ``eco``), ``signoff/rvc_eco.toml``, the review rows S7, E1 to
  E4 and R3-1, and the bench runs ``burst_install``, ``link_drop_count`` and
  ``full_rate_take``. Run 17 built and judged release 1.1 (runs/run17.rst).
* Commit 6fb4768: run 18, one ``make signoff NUM_CORES=12`` from a clean
  checkout, built release 1.0 (2 hours 3 minutes) and release 1.1 (54
  minutes) byte for byte as runs 16 and 17, and judged both, in 224 minutes
  in all (runs/run18.rst).

Release 2.0
-----------

Commits 61f3a1b to c6b14b3 build release 2.0 at the head: the locked
``tb/pending``, the removal of release 1.1's ECO configuration (both
earlier releases stay buildable at commit 6bd736e), the release 2.0 RTL and
its review (doc/design_review.rst, rows R2.0-1 to R2.0-11), hold repair
with the kit's delay cells and an 11 ps margin (runs/hold_buffers.rst),
spare cells, and the bench list and goals of release 2.0.

* Run 19, one ``make signoff NUM_CORES=12`` from a clean checkout of
  c6b14b3 on a new machine (15 cores, 48 GB), took 207 minutes and printed
  SIGNOFF FAIL on slack (the TX lane window and two hold endpoints at FF)
  and record.
* Commit 342e9ec reads the routed ECO's and the Vt-swap step's constraints
  after the parasitics, which mends those hold endpoints; run 20 continued
  run 19's build from the router's database with it (runs/run19.rst).
* ``make ci`` in a clean clone of c6b14b3 with an empty HOME passed 11 of 11
  steps in 14 minutes 50 s at 3 threads, beside run 19's detailed routing.

Release 2.0 fixes after its layout
----------------------------------

Commits after 089706e fix the five port defects of design review rows D1 to
D5 in the RTL, each with a run that fails on commit 089706e: the extra bench
runs ``train_errors``, ``train_stale``, ``reset_cfg_stopped``,
``evict_hit_burst`` and ``evict_hit_stream``, the reset simulation in four
release orders, and ``tests/test_rx_group_reset.py``. They also narrow the
pending rows to the failing output items of slack, add
``scripts/port_slack.tcl`` for every other output port, name the unread
``cfg_wdata`` bits one by one, and correct the interface, plan and
integration notes.

* Run 21, one ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from a
  clean checkout of 4cd6380, took 267 minutes and printed SIGNOFF FAIL on
  slack (hold at FF after a rejected ECO route), clocks, electrical and
  goals (runs/run21.rst).
* ``make ci`` in a clean clone of 4cd6380 with an empty HOME passed 11 of 11
  steps in 20 minutes 37 s at 3 threads, beside run 21.
* Commit 1dc3985 lets the routed ECO route again the nets that its router's
  violations name. Tried on run 21's ECO, its second round left the same 4
  markers, so it does not cure that case (runs/run22.rst).
* Commit 495ee0a splits far-reaching clock leaves in the tree stage and
  sizes up drivers for load slew in the routed ECO. Run 22 took run 21's
  placement and ran ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from
  the clock tree on (199 minutes after the tree and global routing): SIGNOFF
  FAIL on clocks (65.6 ps on one leaf routed more resistively) and goals,
  with slack open on the TX lane window alone (runs/run22.rst).
* ``make ci`` in a clean clone of 495ee0a with an empty HOME passed 11 of 11
  steps in 17 minutes 17 s at 3 threads, beside run 22.

