Run 18: one make signoff of both releases from a clean checkout
================================================================

Run 18 was one ``make signoff NUM_CORES=12`` in a clean clone of commit
6fb4768, with an empty build folder, on 23 December from 02:59:56 to 06:44
(224 minutes). It built release 1.0 from the RTL, then release 1.1 (the
functional ECO of review row S7) on release 1.0's final database, then ran
``signoff run`` with ``signoff/rvc.toml`` and with ``signoff/rvc_eco.toml``,
and the project's own scripts on both databases. It exited with status 0.

What it built
-------------

* Release 1.0, synthesis to GDS: 2 hours 3 minutes (to 05:03). Its final
  netlist and DEF (``6_final.v``, ``6_final.def`` of variant ``base``) are
  byte for byte those of run 16, and so of run 15.
* Release 1.1 (``make eco`` inside ``make signoff``): 54 minutes (05:03 to
  05:57). The patched RTL's synthesized netlist and the edit list of
  ``flow/eco_cones.py`` are byte for byte run 17's: the same 11 changed
  endpoints, 29 gates to add and 26 release nets taken. The release's routed
  ECO added the same 2 hold buffers (``func`` at FF), routed the same 931
  nets to 0 violations in its 17th iteration (at 12 threads, where run 17
  ran at 8), and the Vt-swap step moved the same cell (``_102768_``, NOR2x1
  to SLVT). The ECO's final netlist and DEF (variant ``eco``) are byte for
  byte run 17's.

Sign-off
--------

The two verdicts, as printed::

    SIGNOFF OPEN rvc (not signed off): 27 passed; open: slack;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults

    SIGNOFF OPEN rvc_eco (not signed off): 27 passed; open: equiv, slack;
    not applicable: lock, antenna, rebuilt, levels, faults

``lock`` was not applicable because the clone had no locked files beside it.
With the locked files placed beside the clone afterwards, ``signoff run
signoff/rvc.toml --only lock`` and ``signoff run signoff/rvc_eco.toml --only
lock`` each passed (2 of 2 and 1 of 1 items), which makes 28 passed for
each configuration, as the README states. ``record`` passed 25 of 25 and 32
of 32 against ``runs/signoff.csv``, and ``goals`` 5 of 5 and 12 of 12, the
seven ``full_rate_bank`` figures at 120 among them.

Slack is open in both on the TX lane window alone (pending rows
``rvc:slack`` and ``rvc_eco:slack``), by the figures of runs 15 and 17.
Equiv is open in ``rvc_eco`` on the same 14 undecided registers of the CRC
logic as in run 17 (pending row ``rvc_eco:equiv:registers``, a ``tool:``
row). Before run 18 began, ``signoff run signoff/rvc_eco.toml --only equiv``
ran again with signoff 1.6d on run 17's database and left the same 14
registers undecided in 197 s, so the row stays.

The own scripts printed PASS on both databases: the per-lane TX skew at SS
and FF (worst lane 34.9 ps at SS, 0 of 68 over 35 ps), the clock report at
SS and FF, the Vt mix (SLVT 8.1%), the scan shift through all 8 chains, and
the four-state reset simulation (of the frozen RTL for release 1.0, of the
patched RTL for release 1.1). ``make VARIANT=eco eco-cone-check`` printed
``eco_cones: PASS, 14 registers``, and ``eco-cone-check-case`` failed on
``u_evict.stage_arrive``, as it must.

Figures
-------

Read from the two ``report.json`` files and the timing reports of run 18.
Register slack leaves out the TX lane endpoints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Register setup, ``func`` at SS
     - +2.3 ps (``u_tx.inst_buffer[225]``)
     - +2.5 ps (``u_tx.inst_buffer[225]``)
   * - Hold, ``func`` and ``shift`` at FF
     - +1.7 and +3.1 ps
     - +4.0 and +3.1 ps
   * - TX lane window (pending)
     - -28.0 ps late and -7.9 ps early at SS, -18.5 ps at TT, -13.4 ps at FF
     - the same
   * - Power at TT, ``+test=workload`` (macros)
     - 56.3 mW (29.0 mW)
     - 56.8 mW (29.1 mW)
   * - Static IR drop, VDD and VSS
     - 2.64% and 2.80%
     - 2.64% and 2.83%
   * - Cells, buffers and ties aside (placed, synthesized)
     - 61,722 (90,067, 66,861)
     - 61,721 (90,074, 66,901)
   * - Change against release 1.0 (frozen)
     -
     - 31 added, 24 removed, 1 resized, 0 moved, 392 nets rerouted
   * - ``bank_stride`` refused probe cycles, full rate and link rate
     - 9 and 6
     - 18 and 11 (review row R3-1)
   * - Mutants caught, all runs (design file's runs alone)
     - 27 of 30 and 17 of 20 (26 of 30 and 14 of 20)
     - 27 of 30 and 17 of 20 (26 of 30 and 16 of 20)
   * - Coverage, lines and branches
     - 99.3% and 97.8%
     - 99.3% and 97.8%

Views
-----

``make views NUM_CORES=4`` and then ``make views VARIANT=eco NUM_CORES=4``
ran in the same clone after the sign-off (06:47 to 06:55), rebuilt nothing,
and wrote the nine views of each database, in ``build/views`` and ``build/views_eco`` (the
list of views is in the Paignton-RVC integration notes, Hand-off views).

Not done
--------

``signoff run --release`` was not run, because neither configuration is
signed off. The picture in the README is of run 17's database, which run 18
rebuilt byte for byte, and was not drawn again.
