RTL comparison of run 23
========================

Run 23 failed sign-off's comparison of the final netlist with the RTL of
commit 964a2d0. The outputs, clocks and resets were proved, but the
registers and the inputs of mirror bank 3 were not::

    fail registers: 1856 of 15968 registers' next states differ from the RTL:
        u_rx.u_link.flit_ctl0, u_rx.u_link.flit_ctl1, u_lookup.candidate_any, ...
    fail macros: 552 of 1376 macro inputs differ from the RTL: ...
    note: 78 registers of the RTL have no partner: u_rx.u_group1.u_write_sync.d[3],
        u_probe.broadcast_line[4], u_rx.u_group0.read_gray[3], ...
    note: 59 registers of the final netlist have no partner: scan_lockup_0, ...

The final netlist matches the RTL as far as this comparison can judge
(see the table below). The failure comes from the way the comparison pairs
registers, and two flops in each RX group that synthesis merges set it off.

How registers are paired
------------------------

The comparison reads the RTL with Yosys (``read_slang``, flattened, so a
register is named by its hierarchical path, such as
``u_rx.u_link.flit_ctl0[1]``). It reads the RTL as written and, when that
comparison fails, again after Yosys' coarse synthesis, and it reports the
second reading only if that one passes. A flop of the netlist is paired
with the RTL register of the same name once the cell suffix that synthesis
appends
(``$_SDFF_PP0_``, ``$_DFFE_PP_``) is removed. Names that a tool numbers
(``_123_``, ``net123``) are never used. A register that no name pairs is
then matched by its behaviour in random cycles from reset, as a constant or
as a copy of a register that synthesis merged it with.

A multi-bit register that a reset sets is also taken as a possibly recoded
state machine when its next state cannot be proved in the first attempt,
as happens when it reads an RTL register with no partner. It is then
compared through the pairs of values that the random cycles reached. Such a
register appears in the list of unproved points under its vector name with
no bit index. When the proof refutes a guess of this kind, the comparison
drops every guess in its last round. Each register that synthesis merged
then has no partner, and everything that it feeds is reported as unmatched.

What the failing registers share
--------------------------------

The list of unproved points names six vectors without a bit index, and the
same six stand under the same names in both lists of registers without a
partner:

.. list-table::
   :header-rows: 1

   * - Vector
     - Module
     - Reset
     - Merged RTL register that it reads in one cycle
   * - ``flit_ctl0``, ``flit_ctl1`` (4 bits each, reported as differing)
     - ``rvc_rx_link``
     - synchronous, to 0, also at each training check
     - ``read_gray[3]`` of both RX groups
   * - ``pop_balance`` (4), ``unpaired_count`` (5)
     - ``rvc_rx_link``
     - synchronous, to 0
     - ``read_gray[3]`` of both RX groups
   * - ``slot_pick`` (32)
     - ``rvc_tx``
     - synchronous, to 0
     - ``pick_above[1]``
   * - ``update_have_row`` (2)
     - ``rvc_lookup``
     - synchronous, to 0
     - ``look2_set``, ``look2_bank``, ``wb_read2_bank``

Each is a plain register that the netlist keeps under its own name (for
example ``u_rx.u_link.flit_ctl0[0]$_SDFF_PP0_``). They differ in module,
enable and naming, and only ``flit_ctl0`` and ``flit_ctl1`` have a named
wire equal to their next value (``next_ctl0``, ``next_ctl1``). What they
share is a reset value and a merged register in their input cone. Other
vectors of that kind, such as ``empty_count`` and ``answers_owed``, were
matched in this run, because the match rests on random cycles. The other
27 RTL registers without a partner have no flop in the netlist, because
synthesis merged each with an equal flop or removed it. In ``rvc_rx_group``
the top bit of each Gray pointer equals the top bit of its binary pointer,
with the same reset and enable, so synthesis keeps one flop for
``read_gray[3]`` and ``read_binary[3]``, and one for ``write_gray[3]``
(listed as ``u_write_sync.d[3]``) and ``write_binary[3]``. ``flit_ctl0`` and
``flit_ctl1`` had no reset before the fix of design review row D6, which
clears them at each training check and so made them candidates for the
state-machine match.

Comparisons on the run 23 netlist
---------------------------------

The rtl level was run again on the final database of run 23, each time from
a copy of commit 964a2d0 with one equivalent change to the RTL::

    signoff run signoff/rvc.toml --only rtl --out OUT

.. list-table::
   :header-rows: 1

   * - RTL
     - Seed
     - Result
     - Registers not proved
     - Without a partner (RTL, netlist)
   * - commit 964a2d0 (run 23)
     - default
     - fail
     - 1,856 of 15,968
     - 78, 59
   * - commit 964a2d0
     - 2
     - fail
     - 1,855 of 15,967
     - 80, 61
   * - ``resync`` reads the two multiplexers in place of ``next_ctl0`` and ``next_ctl1``
     - default
     - fail
     - 1,855 of 15,967
     - 80, 61
   * - ``rvc_rx_group`` takes the top bit of each Gray pointer from its binary pointer
     - default
     - pass
     - 17 of 16,068, which 64 random runs of 20,000 cycles matched
     - 1, 8
   * - the same
     - 2
     - pass
     - 19 of 16,068, which the random runs matched
     - 1, 8

Without the named wires the result is that of commit 964a2d0 with seed 2,
where ``sequence_expected`` (two bits, reset, reading ``read_gray[3]``)
joins the six vectors. With the
Gray bits taken from the binary pointers, the RTL no longer holds the two
flops that synthesis merged in each RX group, and every output, register,
clock, reset and macro input was proved. The 17 points left to the random
runs are ``u_rx.u_link.checked_crc_error`` and the ``second`` flops of TX lanes 16
to 31 of group 1. The 8 netlist flops without a partner are the scan lockup
latches, and the RTL's is ``u_probe.line_count_q[0]``.

The Gray rewrite changes no function, because each removed flop always
held the value of the flop that now drives its bit. The comparison that
passed therefore applies to the RTL of commit 964a2d0 as well.

Writing RTL that the comparison pairs
-------------------------------------

Keep no flop whose value always equals that of another flop. For a Gray
pointer, store the lower bits and take the top bit from the binary pointer.
Synthesis merges such flops, and the comparison can then lose every
register that reads the merged one. The copies that remain in ``rvc_lookup``,
``rvc_probe`` and ``rvc_tx`` (``look2_set``, ``look2_bank``,
``wb_read2_bank``, ``broadcast_line``, ``line_count_q[0]``,
``pick_above[1]``, ``cancel_head_crc[6]``) did not fail the comparison that
passed, but they can start the same loss once they feed a register with a
reset value.

Not checked
-----------

Only the rtl level was run, with sign-off 1.6d on run 23's database. The
Gray rewrite entered the repository at commit 82ee760, where the quick
bench (all 32 runs at Verilator -O0), ``tests/test_rx_group_reset.py`` and
``scripts/reset_xsim.sh`` passed; the other copies named above were left as
they are. Seed 2 (``--seed 2``) was run only on commit 964a2d0 and on
the Gray rewrite. The
comparison's own code was read to explain the pairing, and no other check
was written.
