Run 17: the functional ECO of review row S7 (release 1.1)
==========================================================

Run 17 built the ECO of review row S7 as flow variant ``eco`` with ``make eco
NUM_CORES=8``, on 23 December from 00:09 to 01:10 (61 minutes), at commit
e0fca4b. Its start was a copy of run 16's release 1.0 results (``6_final.odb``,
``6_final.v``, ``1_2_yosys.v``, ``5_1_grt.sdc`` and the scan chain report),
which are byte for byte those of runs 15 and 16 from clean checkouts. The
release itself was not built again in this run. Sign-off of the ECO ran twice
on the result: once with ``--record`` (commit 658f449) and once with the
pending rows of commit 32e6589. The project's own scripts ran on the ECO's
database with ``make VARIANT=eco``.

The ECO
-------

``make eco-rtl`` applies ``eco/s7_first_beat_read.patch`` and
``eco/s7_write_on_commit.patch`` to a copy of the RTL. The patched copy is
synthesized with the release's settings, from a folder where it is ``rtl/``.
``flow/eco_cones.py`` then compared the two synthesized netlists endpoint by
endpoint::

    eco_cones: 6518 endpoints with a cone that synthesis built differently
    eco_cones: 30657 endpoints, 11 with a changed cone
    eco_cones: 29 gates to add, 26 nets of release gates taken (9 by their values)

The 11 endpoints are the D inputs of ``u_evict.stage_arrive``,
``stage_reading[0]`` and ``[1]``, ``u_lookup.update_forced[0]`` and ``[1]``,
three bits of ``update_write_due`` and ``u_probe.ready_q``, the enable of the
eviction buffer's clock gate and the buffer macro's ``ce_in``. Synthesis had
named three pairs of merged RX pointer registers the other way round, and the
script paired them by their inputs. ``flow/eco_function.tcl`` added the 29
gates to the release's final database, moved the 11 endpoints onto them,
removed the 24 gates that then drove nothing, placed the new gates with every
other cell held (no release cell moved), and left 80 nets without a wire but
with guides. The release's routed ECO then ran on that database unchanged:
its four repair sessions added 2 hold buffers (``func`` at FF), its routing
session routed 931 nets, the 80 and the 829 whose kept wire meets a pin away
from its access point, to 0 violations by its 17th iteration (35 minutes at 8
threads), and the Vt-swap step moved one cell (``_102768_``, NOR2x1 to SLVT, at
SS). The final stage and GDS followed.

Sign-off's frozen check counts the change against release 1.0's final
database: 31 cells added, 24 removed, 1 resized, 0 moved, 392 nets
rerouted, and pins, pin order, outline, placement and clock tree kept (the
24 removed cells are named under ``except`` in ``signoff/rvc_eco.toml``).

Results
-------

Release 1.0's figures are run 15's (runs/run15.rst), and a run of ``signoff
run signoff/rvc.toml`` on run 16's database at commit 229c402, with the
configuration split into ``rvc.toml`` and ``rvc.block.toml``, printed
``SIGNOFF OPEN rvc (not signed off): 28 passed; open: slack`` with the same
figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 15)
     - ECO (run 17)
   * - Register setup, ``func`` at SS
     - +2.3 ps
     - +2.5 ps (``u_link.link_up`` to ``u_tx.inst_buffer[225]``)
   * - Register hold, ``func`` at FF
     - +1.7 ps
     - +4.0 ps (``probe_addr[2]`` to ``u_probe.look_addr[2]``)
   * - Hold, ``shift`` at FF
     - +3.1 ps
     - +3.1 ps
   * - TX lane window (pending)
     - -28.0 ps late and -7.9 ps early at SS, -18.5 ps at TT, -13.4 ps at FF
     - the same
   * - TX lane skew, worst lane (``scripts/tx_skew.tcl``)
     - 34.9 ps at SS, 20.6 ps at FF
     - 34.9 ps at SS, 20.6 ps at FF
   * - ``clk_core`` insertion and skew (``scripts/clock_report.tcl``)
     - 322.2 and 54.1 ps at SS, 221.5 and 47.0 ps at FF
     - the same
   * - ``clk_cfg`` insertion
     - 256.7 ps at SS, 151.7 ps at FF
     - the same
   * - Power, TT, ``+test=workload``
     - 56.3 mW
     - 56.8 mW
   * - Static IR drop, VDD and VSS
     - 2.64% and 2.80%
     - 2.64% and 2.83%
   * - Cells, buffers and ties aside (synthesized)
     - 61,722 (66,861)
     - 61,721 (66,901)
   * - Placed cells, utilization
     - 90,067, 65.1%
     - 90,074, 65.1%
   * - SLVT share (``scripts/vt_mix.py``)
     - 8.1%
     - 8.1%
   * - Router and deck violations
     - 0 and 0
     - 0 and 0
   * - ``full_rate_bank``, installs in 600 cycles
     - 120, 86, 120, 120, 120, 120 and 86 (pytest, strict expected failure)
     - 120 in all seven trials
   * - ``bank_stride`` refused probes, full rate and link rate
     - 9 and 6
     - 18 and 11 (review row R3-1)
   * - Mutants caught, all runs (design.json's runs alone)
     - 27 of 30 and 16 of 20 (26 of 30 and 14 of 20 in run 16)
     - 27 of 30 and 17 of 20 (26 of 30 and 16 of 20)
   * - Coverage, lines and branches
     - 99.3% and 97.8%
     - 99.3% and 97.8%

The own scripts all printed PASS on the ECO's database: lane skew at both
corners (0 of 68 lanes over), the clock report at SS and FF, the Vt mix,
the scan shift through all 8 chains (395 s), which the ECO leaves as the
release stitched them, and the four-state reset simulation of the patched
RTL.

Sign-off of the ECO
-------------------

The first run, with ``--record``, wrote the configuration's 30 figures to
``runs/signoff.csv`` and printed ``SIGNOFF FAIL rvc_eco (not signed off): 27
passed; failed: equiv, slack``. Slack failed only on the TX lane window,
which then had no pending row for ``rvc_eco``. ``equiv`` gave::

    error registers: 14 of 14243 registers' next states are undecided:
    u_rx.u_link.checked_crc_error, u_rx.u_link.err_crc, u_tx.second_half[48],
    u_tx.second_half[49], u_tx.second_half[51] and 9 more

These are registers of the CRC logic, which the ECO does not touch, and the
two syntheses built their XOR trees differently. ``rtl`` passed on the same
netlist against the patched RTL (7 of 7 items, 23 of 44,628 compare points
on random cycles, as in release 1.0). Five more minutes of ABC on the
check's remaining miter at 40 times its conflict limit did not resolve them,
so the item stands in ``signoff/pending`` with a reason that starts with
``tool:``, and ``make VARIANT=eco eco-cone-check`` stands in for it: each of
the 14 registers has the same cone, gate for gate, in the ECO's final
netlist as in release 1.0's (which release 1.0's ``equiv`` proved), and the
two synthesized netlists agree on it on 4,096 random patterns. It printed
``eco_cones: PASS, 14 registers``, and ``eco-cone-check-case`` fails it on
``u_evict.stage_arrive``, which the patch changes. The last link, between
the two synthesized netlists, rests on random patterns and is not a proof.

The second run, with the pending rows of commit 32e6589, printed::

    SIGNOFF OPEN rvc_eco (not signed off): 28 passed; open: equiv, slack;
    not applicable: antenna, rebuilt, levels, faults

``record`` passed 32 of 32 against the figures of the first run, and the
goals 12 of 12, the seven ``full_rate_bank`` figures among them. Slack is
open on the TX lane window alone, and equiv on its 14 registers alone.

Attempts before this run
------------------------

* Commit 12df694, the first patch alone: global routing in the ECO session
  routes only nets without a wire, and the session had taken the wires off
  after it, so 19 changed nets had no guides (``FLW-0972`` in
  ``flow/eco_route.tcl``). The wires now come off first.
* Commit c104155's second patch added six registers, which
  ``flow/eco_cones.py`` refuses (``7 registers only in the patched netlist
  against 1``), since new flops would have had to join the scan chains by
  ECO. Commit 8ad6409 replaced it with a patch that adds none.
* New gates whose pins reach only other new gates had no place to start
  from (``FLW-0995``): they are now placed after their neighbours.
* The fill stage stopped on the RVT cells of the release's Vt-swap step
  (``DPL-0050 No fillers found for RVTN``): the eco variant's repair,
  routing and fill sessions now load RVT.

Stages
------

From the times of the flow's logs: synthesis of the patched RTL 00:12:14,
cone analysis 00:12:42, the functional ECO session 00:18:39, parasitics and
the four repair sessions 00:24:26, routing 00:59:04, fill and the Vt-swap
step 01:04:28, final stage 01:10:37 and GDS 01:10:53.

Not done
--------

``make signoff`` from a clean checkout, which builds release 1.0 and the ECO
in one run, has not run on any commit yet: release 1.0 was not built again
in this run, and the ECO's sign-off configuration, pending rows and
``flow/eco_cones.py`` (its ``--same`` mode) changed after the ECO was built.
Since ``flow/eco_cones.py`` is an input of the cone analysis, a later ``make
eco`` in this build folder runs the ECO again from there. ``make views
VARIANT=eco`` ran on the database with the ECO held as built (``make -o``).
``signoff run --release`` was not run, because neither database is signed
off. Review row R3-1's fix was not taken into this ECO.

Run 18 (runs/run18.rst), one ``make signoff`` from a clean checkout of commit
6fb4768, later built release 1.0 and this ECO again, both byte for byte, with
the newer ``flow/eco_cones.py``.
