"""Reference model directed cases"""

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import rvc_model as m  # noqa: E402


def line(fill):
    return bytes((fill + k) & 0xFF for k in range(m.LINE_BYTES))


def address(tag, set_number):
    return (tag << m.SET_BITS) | set_number


def trained_block():
    block = m.RvcModel()
    die = m.StackedDie()
    block.write(m.REG_CTRL, 1)
    block.wait(m.TRAIN_ANSWER_CYCLES)
    block.run_link(die)
    assert block.link == "up"
    return block, die


def installed(block, die, line_addr, data):
    assert block.evict(line_addr, data)
    assert block.commit()
    block.run_link(die)


def answers_for(block, request_id):
    return [a for a in block.answers if a.request_id == request_id]


# CRC, partial tag and bank


def test_crc_check_value():
    # CRC-16 with generator 0x1021, start 0 and no reflection (XMODEM) over "123456789"
    assert m.crc16(int.from_bytes(b"123456789", "big"), 72) == 0x31C3


def test_crc_is_linear():
    first = 0x123456789ABCDEF0123456789ABC
    second = 0x0FEDCBA9876543210FEDCBA98765
    assert m.crc16(first ^ second) == m.crc16(first) ^ m.crc16(second)
    assert m.crc16(0) == 0


def test_flit_crc_rejects_a_flipped_bit():
    flit = m.tx_probe(5, address(0x123, 0x45), 0x8001)
    assert m.flit_payload(flit) is not None
    assert m.flit_payload(flit ^ (1 << 17)) is None
    assert m.flit_payload(flit ^ (1 << 120)) is None


def test_probe_flit_fields():
    flit = m.tx_probe(0x55, 0x2AAAAAAAAAA, 0xF00F)
    payload = m.flit_payload(flit)
    assert payload >> 110 == m.TX_PROBE
    assert (payload >> 103) & 0x7F == 0x55
    assert (payload >> 61) & ((1 << 42) - 1) == 0x2AAAAAAAAAA
    assert (payload >> 45) & 0xFFFF == 0xF00F
    assert payload & ((1 << 45) - 1) == 0


def test_install_packet_round_trip():
    data = line(7)
    flits = m.tx_install(9, address(0x1234, 0x7FF), data)
    assert len(flits) == 5
    header, back = m.join_packet([m.flit_payload(f) for f in flits])
    assert back == data
    assert header >> 46 == m.TX_INSTALL
    assert (header >> 42) & 0xF == 9
    assert header & ((1 << 42) - 1) == address(0x1234, 0x7FF)
    # byte 0 of the line is in bits 7:0 of the last flit
    assert m.flit_payload(flits[-1]) & 0xFF == data[0]


def test_lane_mapping():
    flit = (0xAAAA << 112) | (0x1111 << 96) | (0x22222222 << 64) | (0x33333333 << 32) | 0x44444444
    assert m.lanes(flit) == ((0x44444444, 0x33333333), (0x22222222, 0xAAAA1111))


def test_partial_tag_is_never_zero():
    assert m.partial_tag(address(0x0, 3)) == 0xF
    assert m.partial_tag(address(0x11, 3)) == 0xF
    assert m.partial_tag(address(0x1, 3)) == 0x1
    assert m.partial_tag(address(0x7FFFFFFF, 0)) == 0x8
    for tag in range(4096):
        assert m.partial_tag(address(tag, 0)) != 0


def test_bank_spreads_power_of_two_strides():
    # every bank takes a quarter of the sets of a stride up to 512 sets, and a
    # stride of 1024 sets alternates between two banks
    for shift in range(11):
        stride = 1 << shift
        for start in {0, 5 % stride, stride - 1}:
            visits = [0, 0, 0, 0]
            for set_number in range(start, m.SETS, stride):
                visits[m.mirror_bank(set_number)] += 1
            if shift <= 9:
                assert visits == [m.SETS // stride // 4] * 4, (stride, start, visits)
            else:
                assert sorted(visits) == [0, 0, 1, 1], (stride, start, visits)
    rows = {(m.mirror_bank(s), m.mirror_row(s), m.mirror_half(s)) for s in range(m.SETS)}
    assert len(rows) == m.SETS


# answer precedence


def test_case_1_link_down_is_a_miss():
    block = m.RvcModel()
    assert block.probe(address(1, 1), 3) == 1
    assert block.answers[0].hit is False
    assert block.answers[0].data == bytes(64)


def test_case_2_uncommitted_eviction_is_a_local_hit():
    block, die = trained_block()
    block.evict(address(1, 1), line(1))
    assert block.probe(address(1, 1), 4) == 2
    assert answers_for(block, 4)[0].data == line(1)
    assert block.counters["DROPPED_EVICTIONS"] == 1
    assert block.commit() is False


def test_case_3_committed_install_is_probed_behind_it():
    # counterexample of the message model without the install hold: the
    # probe overtook the install, got a miss, and the line ended in both the
    # slice and the stacked die
    block, die = trained_block()
    block.evict(address(2, 5), line(2))
    block.commit()
    assert block.probe(address(2, 5), 8) == 3
    sent = []
    while True:
        granted = block.tx_next()
        if granted is None:
            break
        flit, start = granted
        sent.append(m.flit_payload(flit) >> 110 if start else None)
        for reply in die.receive(flit, start):
            block.rx(*reply)
    assert sent == [m.TX_INSTALL, None, None, None, None, m.TX_PROBE]
    for flit, start in die.serve():
        block.rx(flit, start)
    assert answers_for(block, 8)[0].hit
    assert answers_for(block, 8)[0].data == line(2)


def test_case_4_waits_for_the_live_probe():
    block, die = trained_block()
    installed(block, die, address(3, 9), line(3))
    assert block.probe(address(3, 9), 1) == 5
    assert block.probe(address(3, 9), 2) == 4
    block.run_link(die)
    assert answers_for(block, 1)[0].data == line(3)
    assert answers_for(block, 2)[0].data == line(3)
    assert block.counters["LINK_HITS"] == 1
    assert block.counters["LOCAL_HITS"] == 1
    assert not block.entries


def test_case_3_before_case_4():
    # both probes go to the link behind the install, so the die serves the
    # install, then the first probe as a hit and the second as a miss
    block, die = trained_block()
    block.evict(address(4, 2), line(4))
    block.commit()
    assert block.probe(address(4, 2), 1) == 3
    assert block.probe(address(4, 2), 2) == 3
    block.run_link(die)
    assert answers_for(block, 1)[0].hit
    assert answers_for(block, 1)[0].data == line(4)
    assert not answers_for(block, 2)[0].hit
    assert answers_for(block, 2)[0].data == bytes(m.LINE_BYTES)
    assert block.counters["LINK_HITS"] == 1
    assert block.counters["MISSES"] == 1
    assert block.counters["LOCAL_HITS"] == 0
    assert not block.entries


def test_case_4_after_the_install_has_left():
    # a probe that comes once the install is sent waits on a live probe
    block, die = trained_block()
    block.evict(address(4, 3), line(4))
    block.commit()
    assert block.probe(address(4, 3), 1) == 3
    for _ in range(m.INSTALL_FLITS):
        die.receive(*block.tx_next())
    assert block.probe(address(4, 3), 2) == 4
    block.run_link(die)
    assert [a.data for a in block.answers] == [line(4), line(4)]


def test_case_5_and_6():
    block, die = trained_block()
    installed(block, die, address(5, 3), line(5))
    assert block.probe(address(6, 3), 1) in (5, 6)
    assert block.probe(address(7, 4), 2) == 6
    block.run_link(die)
    assert [a.hit for a in block.answers] == [False, False]


def test_mirror_keeps_a_false_positive_after_a_hit():
    block, die = trained_block()
    installed(block, die, address(8, 8), line(8))
    assert block.probe(address(8, 8), 1) == 5
    block.run_link(die)
    assert block.probe(address(8, 8), 2) == 5
    block.run_link(die)
    assert [a.hit for a in block.answers] == [True, False]


# races at the arbiter


def early_waiter(block, die, line_addr):
    """A live probe and a second probe to its line with its own link probe queued."""
    installed(block, die, line_addr, line(9))
    assert block.probe(line_addr, 1) == 5
    die.receive(*block.tx_next())
    assert block.probe(line_addr, 2, early_link_probe=True) == 4
    return max(block.entries)


def test_r1_withdrawn_before_grant():
    # counterexample of the pipeline model without R1: the probe table freed
    # an entry on stale grant state and a stray answer reached the free entry
    block, die = trained_block()
    tag = early_waiter(block, die, address(9, 1))
    assert block.local_hit(tag) == "withdrawn"
    assert block.tx_next() is None
    block.run_link(die)
    assert [a.data for a in block.answers] == [line(9), line(9)]
    assert not block.entries
    assert block.err == 0


def test_r1_sent_then_cancelled_and_return_dropped():
    block, die = trained_block()
    tag = early_waiter(block, die, address(9, 2))
    die.receive(*block.tx_next())
    assert block.local_hit(tag) == "sent"
    for reply in die.serve():
        block.rx(*reply)
    assert [a.data for a in block.answers] == [line(9), line(9)]
    assert tag in block.entries
    block.run_link(die)
    assert not block.entries
    assert block.counters["CANCELS"] == 1
    assert block.counters["DROPPED_RETURNS"] == 1
    assert block.err == 0


def test_cancel_reaches_the_die_first():
    block, die = trained_block()
    tag = early_waiter(block, die, address(9, 3))
    die.receive(*block.tx_next())
    block.local_hit(tag)
    replies = die.receive(*block.tx_next())
    assert m.flit_payload(replies[0][0]) >> 109 == m.RX_CANCEL_ACK
    block.rx(*replies[0])
    block.run_link(die)
    assert not block.entries
    assert [a.data for a in block.answers] == [line(9), line(9)]
    assert block.counters["DROPPED_RETURNS"] == 0


def test_stray_return_is_a_protocol_error():
    block, die = trained_block()
    block.rx(m.rx_single(m.RX_MISS, 17), True)
    assert block.err == 1 << m.ERR_PROTOCOL
    assert block.link == "down"


def test_r1_committed_install_is_never_dropped():
    # counterexample of the pipeline model without the commit hold-off: a
    # local hit dropped an install that was already on its way to the arbiter
    block, die = trained_block()
    block.evict(address(10, 6), line(10))
    block.commit()
    assert block.probe(address(10, 6), 1) == 3
    block.run_link(die)
    assert block.counters["INSTALLS"] == 1
    assert block.counters["DROPPED_EVICTIONS"] == 0


def test_r4_r5_same_line_probes_share_one_answer():
    # counterexamples of the pipeline model: without R5 a second probe to the
    # line went to the link with no install ahead of it, and without R4 a
    # probe matched an entry that had been freed and given to itself
    block, die = trained_block()
    installed(block, die, address(11, 7), line(11))
    for request_id in range(3):
        block.probe(address(11, 7), request_id)
    block.run_link(die)
    assert all(a.hit and a.data == line(11) for a in block.answers)
    sent_probes = block.counters["LINK_HITS"]
    assert sent_probes == 1


# link errors and training


def test_link_down_answers_outstanding_probes_miss():
    block, die = trained_block()
    installed(block, die, address(12, 1), line(12))
    block.evict(address(13, 1), line(13))
    block.probe(address(12, 1), 1)
    block.write(m.REG_CTRL, 0)
    assert [a.hit for a in block.answers] == [False]
    assert block.counters["DROPPED_EVICTIONS"] == 1
    assert block.probe(address(12, 1), 2) == 1


def test_link_down_counts_an_abandoned_install_as_dropped():
    # a committed install cut off before its last flit is a dropped eviction,
    # and it can fall in the same link-down as a pending line
    block, die = trained_block()
    block.evict(address(16, 4), line(16))
    block.evict(address(17, 4), line(17))
    block.commit()
    for _ in range(2):
        die.receive(*block.tx_next())
    block.write(m.REG_CTRL, 0)
    assert block.counters["INSTALLS"] == 0
    assert block.counters["DROPPED_EVICTIONS"] == 2
    die.serve()
    assert not die.lines


def test_line_accepted_while_link_down_matches_no_probe():
    # the line is dropped at once, so a probe after training again is a plain miss
    block, die = trained_block()
    block.write(m.REG_CTRL, 0)
    assert block.evict(address(30, 9), line(30))
    assert block.counters["DROPPED_EVICTIONS"] == 1
    block.write(m.REG_CTRL, 1)
    block.run_link(die)
    assert block.link == "up"
    assert block.probe(address(30, 9), 12) == 6
    assert answers_for(block, 12)[0].hit is False
    assert block.counters["LOCAL_HITS"] == 0


def test_every_accepted_line_is_counted_once_across_link_drops():
    # drop the link at each flit of an install, then train again
    block, die = trained_block()
    accepted = 0
    for flits_sent in range(m.INSTALL_FLITS + 1):
        for k in range(3):
            assert block.evict(address(18 + k, flits_sent), line(k))
            accepted += 1
        block.commit()
        for _ in range(flits_sent):
            die.receive(*block.tx_next())
        block.write(m.REG_CTRL, 0)
        block.write(m.REG_CTRL, 1)
        block.run_link(die)
        assert block.link == "up"
    installs = block.counters["INSTALLS"]
    assert installs == 1
    assert installs + block.counters["DROPPED_EVICTIONS"] == accepted


def test_tx_crc_error_takes_the_link_down_and_training_empties_the_die():
    block, die = trained_block()
    installed(block, die, address(14, 2), line(14))
    block.probe(address(14, 2), 1)
    flit, start = block.tx_next()
    for reply in die.receive(flit ^ 1, start):
        block.rx(*reply)
    assert block.err == 1 << m.ERR_TX_CRC
    assert [a.hit for a in block.answers] == [False]
    block.write(m.REG_ERR, 1 << m.ERR_TX_CRC)
    assert block.link == "training"
    block.run_link(die)
    assert block.link == "up"
    assert die.lines == {}
    assert block.probe(address(14, 2), 2) == 6


def test_rx_crc_error():
    block, die = trained_block()
    block.rx(m.rx_single(m.RX_MISS, 0) ^ (1 << 5), True)
    assert block.err == 1 << m.ERR_RX_CRC


def test_lost_probe_times_out_and_training_frees_the_entry():
    block, die = trained_block()
    installed(block, die, address(15, 3), line(15))
    assert block.probe(address(15, 3), 1) == 5
    block.tx_next()
    block.wait(m.TIMEOUT_CYCLES_MIN - 1)
    assert block.link == "up"
    block.wait(m.TIMEOUT_CYCLES_MAX - m.TIMEOUT_CYCLES_MIN + 1)
    assert block.err == 1 << m.ERR_TIMEOUT
    assert [a.hit for a in block.answers] == [False]
    block.write(m.REG_ERR, 1 << m.ERR_TIMEOUT)
    block.run_link(die)
    assert block.link == "up"
    assert block.read(m.REG_STATUS)[1] >> 8 & 0xFF == 0
    assert block.probe(address(15, 3), 2) == 6


def test_unpaired_half_is_an_alignment_error():
    block, die = trained_block()
    block.rx_unpaired_half(m.UNPAIRED_CYCLES - 1)
    assert block.err == 0
    block.rx_unpaired_half(m.UNPAIRED_CYCLES)
    assert block.err == 1 << m.ERR_ALIGN
    assert block.link == "down"


def training_block():
    """A block in training whose train flit has been sent."""
    block = m.RvcModel()
    block.write(m.REG_CTRL, 1)
    block.wait(m.TRAIN_ANSWER_CYCLES)
    assert block.tx_next() == (m.tx_train(), True)
    assert block.link == "training"
    return block


def test_corrupted_or_lost_training_answer_is_a_link_error():
    block = training_block()
    block.rx(m.rx_single(m.RX_TRAIN_ACK) ^ (1 << 70), True)
    assert block.err == 1 << m.ERR_RX_CRC
    assert block.link == "down"

    block = training_block()
    block.rx(m.rx_single(m.RX_ERROR), True)
    assert block.err == 1 << m.ERR_TX_CRC
    assert block.link == "down"

    block = training_block()
    block.rx_unpaired_half(m.UNPAIRED_CYCLES)
    assert block.err == 1 << m.ERR_ALIGN
    assert block.link == "down"


def test_stale_answers_in_training_are_ignored():
    block = training_block()
    block.rx(m.rx_single(m.RX_MISS, 9), True)
    block.rx(m.rx_single(m.RX_CANCEL_ACK, 3), True)
    assert block.err == 0
    assert block.link == "training"
    block.rx(m.rx_single(m.RX_TRAIN_ACK), True)
    assert block.link == "up"


def test_train_flit_waits_after_a_core_reset():
    # power-up is a core reset as well
    block = m.RvcModel()
    die = m.StackedDie()
    block.write(m.REG_CTRL, 1)
    for _ in range(2):
        assert block.link == "training"
        assert block.tx_next() is None
        block.wait(m.TRAIN_ANSWER_CYCLES - 1)
        assert block.tx_next() is None
        block.wait(1)
        block.run_link(die)
        assert block.link == "up"
        block.reset_core()
    assert block.err == 0


def test_answers_from_before_a_core_reset_are_not_judged():
    # the die answers a train flit sent before the reset in the next training
    block, die = trained_block()
    block.write(m.REG_CTRL, 0)
    block.write(m.REG_CTRL, 1)
    owed = block.tx_next()
    block.wait(40)
    block.reset_core()
    for reply in die.receive(*owed):
        block.rx(*reply)
    block.rx(m.rx_single(m.RX_ERROR), True)
    block.rx(m.rx_single(m.RX_MISS, 3) ^ (1 << 9), True)
    block.rx_unpaired_half(m.UNPAIRED_CYCLES)
    assert block.link == "training"
    assert block.err == 0
    block.wait(m.TRAIN_ANSWER_CYCLES)
    block.run_link(die)
    assert block.link == "up"
    assert block.err == 0


def test_train_flit_goes_at_once_after_an_answered_training():
    # the answer arrived in training, so no earlier train flit is owed
    block, die = trained_block()
    block.wait(1000)
    block.write(m.REG_CTRL, 0)
    block.write(m.REG_CTRL, 1)
    assert block.tx_next() == (m.tx_train(), True)

    # the die drops it, and the time-out counts from this train flit
    block.wait(m.TRAIN_ANSWER_CYCLES - 1)
    assert block.link == "training"
    assert block.err == 0
    block.wait(1)
    assert block.err == 1 << m.ERR_TIMEOUT
    assert block.link == "down"


def test_train_flit_waits_after_an_aborted_training():
    block, die = trained_block()
    block.write(m.REG_CTRL, 0)
    block.write(m.REG_CTRL, 1)
    owed = block.tx_next()
    block.wait(40)
    block.write(m.REG_CTRL, 0)
    block.write(m.REG_CTRL, 1)

    # A late answer to the aborted training is not judged, so it neither
    # brings the link up nor ends the hold.
    for reply in die.receive(*owed):
        block.rx(*reply)
    assert block.link == "training"
    assert block.tx_next() is None
    block.wait(m.TRAIN_ANSWER_CYCLES - 40 - 1)
    assert block.tx_next() is None
    block.wait(1)
    assert block.tx_next() == (m.tx_train(), True)
    for reply in die.receive(m.tx_train(), True):
        block.rx(*reply)
    assert block.link == "up"
    assert block.err == 0


def test_unanswered_train_flit_times_out():
    block = training_block()
    block.wait(m.TRAIN_ANSWER_CYCLES - 1)
    assert block.link == "training"
    assert block.err == 0
    block.wait(1)
    assert block.err == 1 << m.ERR_TIMEOUT
    assert block.link == "down"

    # the lost train flit can no longer be answered, so the next one goes at once
    block.write(m.REG_ERR, 1 << m.ERR_TIMEOUT)
    assert block.link == "training"
    block.run_link(m.StackedDie())
    assert block.link == "up"
    assert block.err == 0


def test_lost_train_flit_of_an_aborted_training():
    # it holds the next train flit, but times out only in its own training
    block = training_block()
    block.wait(1000)
    block.write(m.REG_CTRL, 0)
    block.write(m.REG_CTRL, 1)
    assert block.tx_next() is None
    block.wait(m.TRAIN_ANSWER_CYCLES - 1000)
    assert block.err == 0
    assert block.tx_next() == (m.tx_train(), True)
    block.wait(m.TRAIN_ANSWER_CYCLES - 1)
    assert block.err == 0
    assert block.link == "training"


def test_eviction_framing_does_not_hold_training():
    block = m.RvcModel()
    block.err = 1 << m.ERR_EVICT_FRAMING
    block.write(m.REG_CTRL, 1)
    assert block.link == "training"


# registers


def test_registers():
    block = m.RvcModel()
    assert block.read(m.REG_ID) == (m.OKAY, 0x52564301)
    assert block.read(m.REG_PARAM) == (m.OKAY, 64 | 32 << 8 | 32 << 16)
    assert block.read(0x018) == (m.SLVERR, 0)
    assert block.write(0x018, 1) == m.SLVERR
    block.probe(address(1, 1), 0)
    assert block.read(0x020) == (m.OKAY, 1)
    block.write(0x020, 0x1234)
    assert block.read(0x020) == (m.OKAY, 0)
    block.write(m.REG_IRQ_EN, 0x7F)
    block.set_rx_reset(0, True)
    assert block.irq()
    block.set_rx_reset(0, False)
    block.write(m.REG_ERR, 1 << m.ERR_RX_RESET)
    assert not block.irq()


def test_model_refuses_a_probe_with_no_free_entry():
    block, die = trained_block()
    block.probe_depth = 1
    installed(block, die, address(15, 1), line(15))
    block.probe(address(15, 1), 0)
    with pytest.raises(m.ModelError):
        block.probe(address(15, 1), 1)
