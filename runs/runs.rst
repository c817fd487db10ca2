Runs
====

Each row is one flow run on the full design, in ``build/flow`` (variant
``base``, or ``eco`` for the ECO of release 1.1), at SS in the functional mode as the flow's own session sees it
(both corners loaded, placement or global-route parasitics). Slack and
area are taken at the last stage that the run reached. Sign-off figures,
from extracted parasitics one corner at a time, are in the run records. The
runs that built release 1.0, their machine and CI times, and the commits
after it are in the record Release 1.0 history.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - GR overflow
     - DRC
     - Cell and macro area (um2)
     - Record
   * - 1
     - detailed placement
     - -4.6
     - -71.2
     - not timed
     - not run
     - not run
     - 20,295
     - before this series
   * - 2
     - clock tree, stopped in repair
     - -321.8 (a TX lane, not real)
     - -88,094
     - not reached
     - not run
     - not run
     - 20,752
     - run2.rst
   * - 3
     - global routing (detailed routing stopped, see the record)
     - +0.2
     - 0.0
     - -5.4 (one scan input)
     - 0
     - 856 after 6 of the router's iterations, not finished
     - 21,396
     - run3.rst, forwarded_clock.rst
   * - 4
     - GDS, sign-off timing
     - -59.4 (flow session); at SS in sign-off -42.0 on registers and -308.6 at scan_out[3]
     - -3,139 (flow session)
     - -52.7 in func, -174.5 in shift (sign-off, SS)
     - 0
     - 0
     - 21,396
     - run4.rst
   * - 5
     - GDS (without the ECO, which did not converge), full sign-off in both modes
     - +0.03 (flow session, global route); at SS in sign-off -13.8 on registers and -51.3 on the TX lanes
     - -2,736 in sign-off at SS, TX lanes
     - -17.2 in func (FF), -92.3 in shift (SS), sign-off
     - 0
     - 0
     - 21,648
     - run5.rst
   * - 6
     - detailed routing and filler cells; the final stage and GDS later, with sign-off's IR and views on them
     - +20.2 (flow session, global route, against a 20 ps margin); at SS in sign-off, registers met and -36.2 on the TX lanes
     - 0.0
     - -0.06 in func (FF), -14.0 in shift (FF), sign-off on the routed database
     - 0
     - 0
     - 22,302 at global routing (94,204 instances with taps)
     - run6.rst
   * - 6, ECO (variant ``run6e``)
     - the routed ECO on run 6's router database, GDS, full sign-off
     - at SS in sign-off, registers met and -36.2 on the TX lanes
     - -1,810 in sign-off at SS, TX lanes
     - func met at every corner; -9.7 in shift (FF), sign-off
     - 0
     - 42 router violations left by the ECO, 4 of them shorts (LVS fails), 2 deck markers
     - 22,304 (94,232 instances)
     - run6.rst, eco_attempts.rst
   * - 7 (variant ``run7d``, without its ECO)
     - GDS, full sign-off; the ECO's router had not ended when recorded
     - +20.06 (flow session, global route, against a 20 ps margin); at SS in sign-off -15.9 on registers and -21.8 on the TX lanes
     - -1,163 in sign-off at SS, TX lanes
     - -64.7 in func (FF, scan inputs), -17.0 in shift (FF), sign-off
     - 0
     - 0 router violations
     - 22,282 (93,908 instances)
     - run7.rst
   * - 9 (``make signoff`` from a clean checkout of 6194adf)
     - GDS, the routed ECO accepted, full sign-off and the project's own scripts
     - -2.2 against the 20 ps margin in the flow session at global route (+17.8); at SS in sign-off every register met and -26.5 on the TX lanes
     - -1,483 in sign-off at SS, TX lanes
     - met in func and shift at every corner in sign-off, except the TX lanes' early side (-8.9 at SS)
     - 0
     - 0 router violations, after the ECO as well
     - 22,350 (65% utilization)
     - run9.rst
   * - 10 (``make signoff`` from a clean checkout of 535093e, the release run)
     - GDS and full sign-off from the router's database; the routed ECO was stopped at 8 violations after nine iterations
     - at SS in sign-off -2.7 on 2 registers and -28.0 on the TX lanes
     - -1,587 in sign-off at SS, TX lanes
     - -8.1 in func and -6.9 in shift (FF, registers), -7.9 on the TX lanes' early side (SS), sign-off
     - 0
     - 0 router violations (the router's database)
     - 22,436 (65% utilization)
     - run10.rst
   * - 11 (run 10's build continued by ``make signoff`` at 4acb713: the timing ECO and later stages)
     - GDS, the routed ECO accepted on its second try, full sign-off and the project's own scripts
     - at SS in sign-off -2.0 on 2 registers and -28.0 on the TX lanes
     - -1,587 in sign-off at SS, TX lanes
     - -1.9 in func (FF, 1 register), -7.9 on the TX lanes' early side (SS), met in shift, sign-off
     - 0
     - 0 router violations, after the ECO as well
     - 22,443 (65% utilization)
     - run11.rst
   * - 12 (``make signoff`` from a clean checkout of 17300ef to the routed ECO, then at 2e65e3c the Vt-swap step and later stages; the release run)
     - GDS, full sign-off and the project's own scripts: SIGNOFF OPEN
     - at SS in sign-off +2.3 on registers and -28.0 on the TX lanes (pending)
     - -1,587 in sign-off at SS, TX lanes
     - +1.7 in func and +3.1 in shift (FF, registers), -7.9 on the TX lanes' early side (SS), sign-off
     - 0
     - 0 router violations, 0 deck violations
     - 22,443 (65% utilization)
     - run12.rst
   * - 13 (run 11's build continued by ``make signoff NUM_CORES=4`` at a3e6a7e: the Vt-swap step and later stages)
     - GDS, full sign-off and the project's own scripts: SIGNOFF OPEN
     - at SS in sign-off +2.3 on registers and -28.0 on the TX lanes (pending)
     - -1,587 in sign-off at SS, TX lanes
     - +1.7 in func and +3.1 in shift (FF, registers), -7.9 on the TX lanes' early side (SS), sign-off
     - 0
     - 0 router violations, 0 deck violations
     - 22,443 (65% utilization)
     - run13.rst
   * - 14 (one ``make signoff NUM_CORES=12`` from a clean checkout of 7e18a26 with an empty build folder; the release run)
     - GDS, full sign-off and the project's own scripts: SIGNOFF OPEN
     - at SS in sign-off -28.0 on the TX lanes (pending); registers met
     - -1,587 in sign-off at SS, TX lanes
     - -7.9 on the TX lanes' early side (SS), sign-off; registers met
     - 0
     - 0 router violations, 0 deck violations
     - 22,443 (65% utilization)
     - run14.rst
   * - 15 (one ``make signoff NUM_CORES=12`` from a clean checkout of 7e18a26 with an empty build folder, on a faster machine; the release run whose figures the README gives)
     - GDS, full sign-off and the project's own scripts: SIGNOFF OPEN
     - at SS in sign-off +2.3 on registers and -28.0 on the TX lanes (pending)
     - -1,587 in sign-off at SS, TX lanes
     - +1.7 in func and +3.1 in shift (FF, registers), -7.9 on the TX lanes' early side (SS), sign-off
     - 0
     - 0 router violations, 0 deck violations
     - 22,443 (65% utilization)
     - run15.rst
   * - 16 (one ``make signoff NUM_CORES=12`` from a clean checkout of 5f4567d: release 1.0's design and flow with ``bank_stride`` in design.json)
     - GDS, full sign-off and the project's own scripts: SIGNOFF OPEN
     - at SS in sign-off +2.3 on registers and -28.0 on the TX lanes (pending)
     - -1,587 in sign-off at SS, TX lanes
     - +1.7 in func and +3.1 in shift (FF, registers), -7.9 on the TX lanes' early side (SS), sign-off
     - 0
     - 0 router violations, 0 deck violations
     - 22,443 (65% utilization)
     - run16.rst
   * - 17 (``make eco NUM_CORES=8`` at commit e0fca4b: release 1.1, the functional ECO of review row S7, on a copy of run 16's final database; variant ``eco``)
     - GDS, full sign-off of ``signoff/rvc_eco.toml`` and the project's own scripts
     - at SS in sign-off +2.5 on registers and -28.0 on the TX lanes (pending)
     - -1,587 in sign-off at SS, TX lanes
     - +4.0 in func and +3.1 in shift (FF, registers), -7.9 on the TX lanes' early side (SS), sign-off
     - not run (only the changed nets were routed globally)
     - 0 router violations, 0 deck violations
     - 22,443 (65% utilization)
     - run17.rst
   * - 18 (one ``make signoff NUM_CORES=12`` from a clean checkout of 6fb4768: release 1.0 and release 1.1 in one run, variants ``base`` and ``eco``)
     - GDS of both, full sign-off of both configurations and the project's own scripts on both: SIGNOFF OPEN twice
     - at SS in sign-off +2.3 (1.0) and +2.5 (1.1) on registers and -28.0 on the TX lanes (pending)
     - -1,587 in sign-off at SS, TX lanes
     - +1.7 (1.0) and +4.0 (1.1) in func, +3.1 in shift (FF, registers), -7.9 on the TX lanes' early side (SS), sign-off
     - 0 (release 1.0)
     - 0 router violations, 0 deck violations
     - 22,443 (65% utilization)
     - run18.rst
   * - 19 (one ``make signoff NUM_CORES=12`` from a clean checkout of c6b14b3: release 2.0, its RTL, hold repair with delay cells and spare cells)
     - GDS, full sign-off and the project's own scripts: SIGNOFF FAIL (slack, record)
     - at SS in sign-off +2.9 on registers and -30.0 on the TX lanes
     - -1,592 in sign-off at SS, TX lanes
     - -5.0 in func at FF on two ``probe_addr`` inputs, +2.2 in shift (FF), -9.7 on the TX lanes' early side (SS), sign-off
     - 0
     - 0 router violations, 0 deck violations
     - 21,979 (64.3% utilization)
     - run19.rst
   * - 20 (run 19's build continued from the router's database at commit 8c3df07: the routed ECO and the Vt-swap step read the constraints after the parasitics)
     - GDS, full sign-off with ``--record`` and the project's own scripts: SIGNOFF OPEN (slack: the TX lane window, pending)
     - at SS in sign-off +2.9 on registers and -30.0 on the TX lanes (pending)
     - -1,591 in sign-off at SS, TX lanes
     - +2.9 in func and +3.1 in shift (FF, registers), -9.7 on the TX lanes' early side (SS), sign-off
     - not run (global routing of run 19)
     - 0 router violations, 0 deck violations
     - 21,979 (64.3% utilization)
     - run19.rst
   * - 21 (one ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from a clean checkout of 4cd6380: release 2.0 with the port defects D1 to D5 fixed)
     - GDS, full sign-off and the project's own scripts: SIGNOFF FAIL (slack, clocks, electrical, goals)
     - at SS in sign-off +2.0 on registers and -29.4 on the TX lanes (pending)
     - -1,586 in sign-off at SS, TX lanes
     - -15.5 in func at FF on ``probe_addr`` inputs (routed ECO rejected), +4.0 in shift (FF), -9.0 on the TX lanes' early side (SS), sign-off
     - 0
     - 0 router violations, 0 deck violations (the ECO's route, rejected, left 4)
     - 22,624 (66.2% utilization)
     - run21.rst
   * - 22 (run 21's placement, then ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from the clock tree on at commit 495ee0a: leaf split in the tree stage, load-slew sizing in the routed ECO)
     - GDS, full sign-off and the project's own scripts: SIGNOFF FAIL (clocks, goals; slack open on the TX lanes)
     - at SS in sign-off +5.2 on registers and -29.1 on the TX lanes (pending)
     - -1,591 in sign-off at SS, TX lanes
     - +2.1 in func and +3.6 in shift (FF, registers), -8.8 on the TX lanes' early side (SS), sign-off
     - 0
     - 0 router violations, 0 deck violations
     - 22,622 (66.2% utilization)
     - run22.rst
   * - 23 (one ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from a clean checkout of 964a2d0: the fixes of rows D6 to D9)
     - GDS, full sign-off and the project's own scripts: SIGNOFF FAIL (rtl, electrical; slack and goals open)
     - at SS in sign-off +2.6 on registers and -27.7 on the TX lanes (pending)
     - -1,620 in sign-off at SS, TX lanes
     - +3.3 in func and +3.3 in shift (FF, registers), -9.2 on the TX lanes' early side (SS), sign-off
     - 0
     - 0 router violations, 0 deck violations
     - 23,251 (67% utilization)
     - run23.rst
   * - 24 (one ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from a clean checkout of 0371d98: the fixes of rows D10 to D13 and the Gray pointer form)
     - GDS, full sign-off and the project's own scripts: SIGNOFF FAIL (slack, goals; electrical open)
     - at SS in sign-off +2.4 on registers and -27.7 on the TX lanes (pending)
     - -1,593 in sign-off at SS, TX lanes
     - +2.4 in func and -1.4 in shift (FF, registers), -9.1 on the TX lanes' early side (SS), sign-off
     - 0
     - 0 router violations, 0 deck violations
     - 23,085 (13,840 in cells, 9,245 in macros; 67.5% utilization)
     - run24.rst
   * - 25 (one ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from a clean checkout of 00eef3e, started again at the routed ECO from fb5cdbc: the mended return rule)
     - GDS, full sign-off and the project's own scripts: SIGNOFF FAIL (slack, electrical; goals open); routed ECO rejected
     - at SS in sign-off -2.6 on registers and -28.9 on the TX lanes (pending)
     - -1,698 in sign-off at SS, TX lanes
     - -11.2 in func and +0.04 in shift (FF, registers), -6.7 on the TX lanes' early side (SS), sign-off
     - 0
     - 0 router violations, 0 deck violations
     - 23,107 (13,862 in cells, 9,245 in macros)
     - run25.rst
