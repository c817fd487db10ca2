"""Paignton-RVC reference model"""

from dataclasses import dataclass, field

# line and set geometry
LINE_ADDR_BITS = 42
SET_BITS = 11
SETS = 1 << SET_BITS
WAYS = 16
LINE_BYTES = 64

# link geometry
PAYLOAD_BITS = 112
PAYLOAD_MASK = (1 << PAYLOAD_BITS) - 1
CRC_POLY = 0x1021
INSTALL_FLITS = 5
HEADER_BITS = 48

# buffers
EVICT_LINES = 32
RETURN_LINES = 32

# TX packet types, payload bits 111:110
TX_TRAIN = 0b00
TX_PROBE = 0b01
TX_CANCEL = 0b10
TX_INSTALL = 0b11

# RX packet types, payload bits 111:109
RX_HIT = 0b001
RX_MISS = 0b010
RX_CANCEL_ACK = 0b011
RX_ERROR = 0b100
RX_TRAIN_ACK = 0b101

# ERR bits
ERR_RX_CRC = 0
ERR_TX_CRC = 1
ERR_ALIGN = 2
ERR_OVERFLOW = 3
ERR_RX_RESET = 4
ERR_PROTOCOL = 5
ERR_EVICT_FRAMING = 6
ERR_TIMEOUT = 7
ERR_MASK = 0xFF
LINK_ERROR_MASK = ERR_MASK & ~(1 << ERR_EVICT_FRAMING)

# lost flits, in core cycles
UNPAIRED_CYCLES = 16
TIMEOUT_CYCLES_MIN = 2048
TIMEOUT_CYCLES_MAX = 3072

# the stacked die answers a train flit within 1,024 cycles
TRAIN_ANSWER_CYCLES = 2048

# register map
REG_ID = 0x000
REG_PARAM = 0x004
REG_CTRL = 0x008
REG_STATUS = 0x00C
REG_ERR = 0x010
REG_IRQ_EN = 0x014
COUNTERS = {
    0x020: "PROBES",
    0x024: "LOCAL_HITS",
    0x028: "LINK_HITS",
    0x02C: "MISSES",
    0x030: "CANCELS",
    0x034: "INSTALLS",
    0x038: "DROPPED_RETURNS",
    0x03C: "DROPPED_EVICTIONS",
}
ID_VALUE = 0x52564301
OKAY = 0b00
SLVERR = 0b10


class ModelError(Exception):
    """A request that the block or the stacked die never sees from a correct partner."""


# CRC, partial tag and mirror bank


def crc16(payload, bits=PAYLOAD_BITS):
    crc = 0
    for position in range(bits - 1, -1, -1):
        feedback = ((crc >> 15) ^ (payload >> position)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def set_index(line_addr):
    return line_addr & (SETS - 1)


def partial_tag(line_addr):
    tag = line_addr >> SET_BITS
    fold = 0
    for nibble in range(8):
        fold ^= (tag >> (4 * nibble)) & 0xF
    return 0xF if fold == 0 else fold


def mirror_bank(set_number):
    bank = 0
    for shift in range(0, SET_BITS, 2):
        bank ^= (set_number >> shift) & 3
    return bank


def mirror_row(set_number):
    return set_number >> 3


def mirror_half(set_number):
    return (set_number >> 2) & 1


# flits


def make_flit(payload):
    payload &= PAYLOAD_MASK
    return (crc16(payload) << PAYLOAD_BITS) | payload


def flit_payload(flit):
    payload = flit & PAYLOAD_MASK
    if crc16(payload) != flit >> PAYLOAD_BITS:
        return None
    return payload


def line_to_int(data):
    assert len(data) == LINE_BYTES
    return int.from_bytes(data, "little")


def int_to_line(value):
    return value.to_bytes(LINE_BYTES, "little")


def split_packet(header, data):
    string = (header << 512) | line_to_int(data)
    shift = PAYLOAD_BITS * (INSTALL_FLITS - 1)
    return [make_flit((string >> (shift - PAYLOAD_BITS * k)) & PAYLOAD_MASK) for k in range(INSTALL_FLITS)]


def join_packet(payloads):
    string = 0
    for payload in payloads:
        string = (string << PAYLOAD_BITS) | payload
    return string >> 512, int_to_line(string & ((1 << 512) - 1))


def tx_train():
    return make_flit(TX_TRAIN << 110)


def tx_probe(tag, line_addr, way_mask):
    return make_flit((TX_PROBE << 110) | (tag << 103) | (line_addr << 61) | (way_mask << 45))


def tx_cancel(tag):
    return make_flit((TX_CANCEL << 110) | (tag << 103))


def tx_install(way, line_addr, data):
    return split_packet((TX_INSTALL << 46) | (way << 42) | line_addr, data)


def rx_hit(tag, data):
    return split_packet((RX_HIT << 45) | (tag << 38), data)


def rx_single(kind, tag=0):
    return make_flit((kind << 109) | (tag << 102))


def lanes(flit):
    """Data lane words of one cycle: ((group 0 first half, second half), (group 1 ...))."""
    words = []
    for group in range(2):
        first = (flit >> (64 * group)) & 0xFFFFFFFF
        second = (flit >> (64 * group + 32)) & 0xFFFFFFFF
        words.append((first, second))
    return tuple(words)


def control_lanes(valid, start, sequence):
    """ctl[1:0] of one cycle as (first half, second half), the same on both groups."""
    return ((start << 1) | valid, sequence & 3)


# stacked die


@dataclass
class DieProbe:
    tag: int
    line_addr: int
    way_mask: int


@dataclass
class DieInstall:
    way: int
    line_addr: int
    data: bytes


class StackedDie:
    """Stacked-die behaviour that the block relies on.

    Probes and installs wait in order until serve() is called, so that a test
    can let a cancel reach the die while its probe still waits.
    """

    def __init__(self):
        self.lines = {}
        self.work = []
        self.open_install = None
        self.discarding = False

    def receive(self, flit, start):
        payload = flit_payload(flit)
        if payload is None:
            self.discarding = True
            return [(rx_single(RX_ERROR), True)]
        kind = payload >> 110
        if self.discarding and not (start and kind == TX_TRAIN):
            return []
        if self.open_install is not None and not start:
            self.open_install.append(payload)
            if len(self.open_install) == INSTALL_FLITS:
                header, data = join_packet(self.open_install)
                self.open_install = None
                self.work.append(DieInstall((header >> 42) & 0xF, header & ((1 << 42) - 1), data))
            return []
        if not start:
            raise ModelError("install continuation with no install open")
        if kind == TX_TRAIN:
            self.lines.clear()
            self.work.clear()
            self.open_install = None
            self.discarding = False
            return [(rx_single(RX_TRAIN_ACK), True)]
        if kind == TX_PROBE:
            tag = (payload >> 103) & 0x7F
            self.work.append(DieProbe(tag, (payload >> 61) & ((1 << 42) - 1), (payload >> 45) & 0xFFFF))
            return []
        if kind == TX_CANCEL:
            tag = (payload >> 103) & 0x7F
            for item in self.work:
                if isinstance(item, DieProbe) and item.tag == tag:
                    self.work.remove(item)
                    return [(rx_single(RX_CANCEL_ACK, tag), True)]
            return []
        if self.open_install is not None:
            raise ModelError("install started while one is open")
        self.open_install = [payload]
        return []

    def serve(self, count=None):
        out = []
        while self.work and (count is None or count > 0):
            item = self.work.pop(0)
            if count is not None:
                count -= 1
            if isinstance(item, DieInstall):
                self.lines[(set_index(item.line_addr), item.way)] = (item.line_addr, item.data)
                continue
            hit_way = None
            for way in range(WAYS):
                stored = self.lines.get((set_index(item.line_addr), way))
                if item.way_mask >> way & 1 and stored and stored[0] == item.line_addr:
                    hit_way = way
            if hit_way is None:
                out.append((rx_single(RX_MISS, item.tag), True))
                continue
            _, data = self.lines.pop((set_index(item.line_addr), hit_way))
            flits = rx_hit(item.tag, data)
            out.extend((flit, k == 0) for k, flit in enumerate(flits))
        return out


# block


@dataclass(eq=False)
class Answer:
    request_id: int
    hit: bool
    data: bytes


@dataclass(eq=False)
class Eviction:
    line_addr: int
    data: bytes
    way: int
    committed: bool = False
    flits: list = field(default_factory=list)


@dataclass(eq=False)
class ProbeEntry:
    tag: int
    line_addr: int
    request_id: int
    way_mask: int = 0
    link: str = "none"  # none, queued, sent, cancel_queued, cancel_sent
    held_by: object = None
    local: bool = False
    answered: bool = False
    answer_in: bool = False
    waiters: list = field(default_factory=list)
    waited: int = 0


class RvcModel:
    """Transaction-level model of the block at its ports.

    The model has no clock. Each call is one transaction, and the caller
    decides the order in which they meet, for example whether a local hit
    reaches the arbiter before or after the arbiter grants the probe. Only
    wait() lets cycles pass, for the time-outs and the train flit hold.
    """

    def __init__(self, probe_depth=64):
        self.probe_depth = probe_depth
        self.ctrl = 0
        self.err = 0
        self.irq_en = 0
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.rx_reset = [False, False]
        self.answers = []
        self._core_reset()

    # core state

    def _core_reset(self):
        self.link = "down"
        self.mirror = {}
        self.pointer = {}
        self.evictions = []
        self.entries = {}
        self.cancels = []
        self.requests = []
        self.train_sent = False
        self.rx_open = None
        for name in self.counters:
            self.counters[name] = 0

        # Hold the first train flit, because one sent before the reset may
        # still be answered and train flits carry nothing that tells them apart.
        self.train_hold = TRAIN_ANSWER_CYCLES

    def reset_core(self):
        self.answers.clear()
        self._core_reset()
        self._try_train()

    def reset_cfg(self):
        self.ctrl = 0
        self.err = 0
        self.irq_en = 0
        self._link_down()

    def set_rx_reset(self, group, asserted):
        self.rx_reset[group] = asserted
        if asserted:
            self._set_error(ERR_RX_RESET)
        else:
            self._try_train()

    def irq(self):
        return (self.err & self.irq_en) != 0

    # registers

    def read(self, offset):
        if offset == REG_ID:
            return OKAY, ID_VALUE
        if offset == REG_PARAM:
            return OKAY, self.probe_depth | (RETURN_LINES << 8) | (EVICT_LINES << 16)
        if offset == REG_CTRL:
            return OKAY, self.ctrl
        if offset == REG_STATUS:
            status = int(self.link == "up") | (int(self.link == "training") << 1)
            status |= (len(self.entries) & 0xFF) << 8
            status |= (len(self.evictions) & 0xFF) << 16
            return OKAY, status
        if offset == REG_ERR:
            return OKAY, self.err
        if offset == REG_IRQ_EN:
            return OKAY, self.irq_en
        if offset in COUNTERS:
            return OKAY, self.counters[COUNTERS[offset]] & 0xFFFFFFFF
        return SLVERR, 0

    def write(self, offset, value, strobe=0xF):
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        if offset in (REG_ID, REG_PARAM, REG_STATUS):
            return OKAY
        if offset == REG_CTRL:
            self.ctrl = (self.ctrl & ~mask | value & mask) & 1
            if self.ctrl & 1:
                self._try_train()
            else:
                self._link_down()
            return OKAY
        if offset == REG_ERR:
            self.err &= ~(value & mask) & ERR_MASK
            self._try_train()
            return OKAY
        if offset == REG_IRQ_EN:
            self.irq_en = (self.irq_en & ~mask | value & mask) & ERR_MASK
            return OKAY
        if offset in COUNTERS:
            self.counters[COUNTERS[offset]] = 0
            return OKAY
        return SLVERR

    # link state

    def _set_error(self, bit):
        self.err |= 1 << bit
        if bit != ERR_EVICT_FRAMING:
            self._link_down()

    def _link_down(self):
        if self.link == "down":
            return
        self.link = "down"
        for entry in self.entries.values():
            if not entry.answered:
                self._answer(entry, False, None, count_local=False)

        # count pending lines and the abandoned install alike
        self.counters["DROPPED_EVICTIONS"] += len(self.evictions)
        self.evictions.clear()
        self.cancels.clear()
        self.requests.clear()
        self.train_sent = False
        self.rx_open = None

    def _try_train(self):
        if self.link != "down" or not self.ctrl & 1:
            return
        if self.err & LINK_ERROR_MASK or any(self.rx_reset):
            return
        # the clear takes 256 cycles in the RTL, probes are refused meanwhile
        self.link = "training"
        self.mirror.clear()
        self.pointer.clear()
        self.entries.clear()
        self.train_sent = False

    def _judged(self):
        """Whether an RX flit is checked now: on the up link, or after this training's train flit."""
        return self.link == "up" or (self.link == "training" and self.train_sent)

    # evictions

    def evict(self, line_addr, data):
        """Take one line, both beats. Returns False while the eviction buffer is full."""
        if len(self.evictions) >= EVICT_LINES:
            return False
        if self.link != "up":
            self.counters["DROPPED_EVICTIONS"] += 1
            return True
        set_number = set_index(line_addr)
        way = self.pointer.get(set_number, 0)
        self.pointer[set_number] = (way + 1) % WAYS
        self.evictions.append(Eviction(line_addr, bytes(data), way))
        return True

    # Release 2.0 moves only the cycles of the staging reads, the beat writes and the mirror
    # writes, timing that this model does not represent.
    def commit(self):
        """Send the oldest uncommitted line's install request to the arbiter."""
        for eviction in self.evictions:
            if not eviction.committed:
                eviction.committed = True
                eviction.flits = tx_install(eviction.way, eviction.line_addr, eviction.data)
                self._mirror_ways(eviction.line_addr)[eviction.way] = partial_tag(eviction.line_addr)
                return True
        return False

    def _mirror_ways(self, line_addr):
        return self.mirror.setdefault(set_index(line_addr), [0] * WAYS)

    # probes

    def probe(self, line_addr, request_id, early_link_probe=False):
        """Take a probe request. Returns the case of the answer precedence that applied.

        With early_link_probe, a probe that waits on a live probe (case 4) and
        has a mirror candidate also queues its own link probe, as the lookup
        does when the mirror answers before the address match. The caller then
        passes its local hit to the arbiter with local_hit().
        """
        self.counters["PROBES"] += 1

        # 1: link not up
        if self.link != "up":
            self._send(request_id, False, None)
            return 1

        # 2: uncommitted eviction
        for eviction in self.evictions:
            if eviction.line_addr == line_addr and not eviction.committed:
                self.evictions.remove(eviction)
                self.counters["DROPPED_EVICTIONS"] += 1
                self.counters["LOCAL_HITS"] += 1
                self._send(request_id, True, eviction.data)
                return 2

        ptag = partial_tag(line_addr)
        mask = sum(1 << way for way, value in enumerate(self._mirror_ways(line_addr)) if value == ptag)
        committed = next((e for e in self.evictions if e.line_addr == line_addr), None)

        # 3: committed install, held behind it even when a live probe matches
        if committed is not None:
            entry = self._allocate(line_addr, request_id)
            entry.way_mask = mask
            entry.link = "queued"
            entry.held_by = committed
            self.requests.append(entry)
            return 3

        # 4: a live probe to the line answers this one too
        live = next((e for e in self.entries.values()
                     if e.line_addr == line_addr and not e.local and not e.answered), None)
        if live is not None:
            entry = self._allocate(line_addr, request_id)
            entry.local = True
            live.waiters.append(entry)
            if early_link_probe and mask:
                entry.way_mask = mask
                entry.link = "queued"
                self.requests.append(entry)
            return 4

        # 5: mirror candidate
        if mask:
            entry = self._allocate(line_addr, request_id)
            entry.way_mask = mask
            entry.link = "queued"
            self.requests.append(entry)
            return 5

        # 6: miss
        self._send(request_id, False, None)
        return 6

    def _allocate(self, line_addr, request_id):
        free = [tag for tag in range(self.probe_depth) if tag not in self.entries]
        if not free:
            raise ModelError("probe taken with no free probe entry")
        entry = ProbeEntry(free[0], line_addr, request_id)
        self.entries[entry.tag] = entry
        return entry

    def local_hit(self, tag):
        """A local hit for an entry with its own link probe reaches the arbiter."""
        entry = self.entries[tag]
        entry.local = True
        if entry.link == "queued":
            self.requests.remove(entry)
            entry.link = "none"
            self._free_if_done(entry)
            return "withdrawn"
        if entry.link == "sent":
            entry.link = "cancel_queued"
            self.cancels.append(entry)
            return "sent"
        raise ModelError("local hit for an entry without a link probe")

    def _send(self, request_id, hit, data):
        if hit:
            self.answers.append(Answer(request_id, True, bytes(data)))
        else:
            self.answers.append(Answer(request_id, False, bytes(LINE_BYTES)))
            self.counters["MISSES"] += 1

    def _answer(self, entry, hit, data, count_local=True):
        entry.answered = True
        self._send(entry.request_id, hit, data)
        for waiter in entry.waiters:
            if waiter.answered:
                continue
            waiter.answered = True
            if count_local:
                self.counters["LOCAL_HITS"] += 1
            self._send(waiter.request_id, hit, data)
            self._free_if_done(waiter)
        entry.waiters = []
        self._free_if_done(entry)

    def _free_if_done(self, entry):
        if self.link == "up" and entry.answered and entry.link == "none" and entry.tag in self.entries:
            del self.entries[entry.tag]

    # TX slot arbiter

    def tx_next(self):
        """Grant one TX flit: cancel, then probe, then install. Returns (flit, start) or None.

        In training the one train flit waits until no earlier train flit can
        still be answered (train_hold at 0).
        """
        if self.link == "training" and not self.train_sent and self.train_hold == 0:
            self.train_sent = True
            self.train_hold = TRAIN_ANSWER_CYCLES
            return tx_train(), True
        if self.link != "up":
            return None
        if self.cancels:
            entry = self.cancels.pop(0)
            self.counters["CANCELS"] += 1
            if entry.answer_in:
                entry.link = "none"
                self._free_if_done(entry)
            else:
                entry.link = "cancel_sent"
            return tx_cancel(entry.tag), True
        for entry in self.requests:
            if entry.held_by is None or not any(e is entry.held_by for e in self.evictions):
                self.requests.remove(entry)
                entry.link = "sent"
                return tx_probe(entry.tag, entry.line_addr, entry.way_mask), True
        for eviction in self.evictions:
            if eviction.committed:
                flit = eviction.flits.pop(0)
                start = len(eviction.flits) == INSTALL_FLITS - 1
                if not eviction.flits:
                    self.evictions.remove(eviction)
                    self.counters["INSTALLS"] += 1
                return flit, start
            break
        return None

    # RX

    def rx(self, flit, start):
        """Take one RX flit with its packet-start bit."""
        if not self._judged():
            return
        payload = flit_payload(flit)
        if payload is None:
            self._set_error(ERR_RX_CRC)
            return
        kind = payload >> 109

        # answer to this training's train flit
        if self.link == "training":
            if start and kind == RX_TRAIN_ACK:
                self.train_hold = 0
                self.link = "up"
            elif start and kind == RX_ERROR:
                self.train_hold = 0
                self._set_error(ERR_TX_CRC)
            return

        # continuation of a hit return
        if not start:
            if self.rx_open is None:
                self._set_error(ERR_PROTOCOL)
                return
            self.rx_open.append(payload)
            if len(self.rx_open) == INSTALL_FLITS:
                header, data = join_packet(self.rx_open)
                self.rx_open = None
                self._link_answer((header >> 38) & 0x7F, True, data)
            return

        if kind == RX_HIT:
            if self.rx_open is not None:
                self._set_error(ERR_PROTOCOL)
                return
            self.rx_open = [payload]
            return
        tag = (payload >> 102) & 0x7F
        if kind == RX_MISS:
            self._link_answer(tag, False, None)
        elif kind == RX_CANCEL_ACK:
            entry = self.entries.get(tag)
            if entry is None or entry.link != "cancel_sent":
                self._set_error(ERR_PROTOCOL)
                return
            entry.link = "none"
            self._free_if_done(entry)
        elif kind == RX_ERROR:
            self._set_error(ERR_TX_CRC)
        elif kind == RX_TRAIN_ACK:
            # an acknowledgment of a training that a link error interrupted
            pass
        else:
            self._set_error(ERR_PROTOCOL)

    def rx_unpaired_half(self, cycles):
        """One lane group has held a word for this many cycles that the other has not paired."""
        if self._judged() and cycles >= UNPAIRED_CYCLES:
            self._set_error(ERR_ALIGN)

    def wait(self, cycles):
        """Let this many cycles pass with no flit on the link.

        A link probe left unanswered for TIMEOUT_CYCLES_MAX has timed out,
        and one answered within TIMEOUT_CYCLES_MIN never does. The RTL's
        coarse age puts the time-out anywhere between them, and the model
        takes the latest. A train flit left unanswered for
        TRAIN_ANSWER_CYCLES in the training that sent it times out, and the
        hold on the next train flit ends at the same time.
        """
        self.train_hold = max(0, self.train_hold - cycles)
        if self.link == "training" and self.train_sent and self.train_hold == 0:
            self._set_error(ERR_TIMEOUT)
            return
        if self.link != "up":
            return
        for entry in self.entries.values():
            if entry.link != "none":
                entry.waited += cycles
        if any(e.link != "none" and e.waited >= TIMEOUT_CYCLES_MAX for e in self.entries.values()):
            self._set_error(ERR_TIMEOUT)

    def _link_answer(self, tag, hit, data):
        entry = self.entries.get(tag)
        if entry is None or entry.link not in ("sent", "cancel_queued", "cancel_sent"):
            self._set_error(ERR_PROTOCOL)
            return
        # a cancel still queued goes out before the tag can be reused
        entry.answer_in = True
        if entry.link != "cancel_queued":
            entry.link = "none"
        if entry.local:
            self.counters["DROPPED_RETURNS"] += 1
            self._free_if_done(entry)
            return
        if hit:
            self.counters["LINK_HITS"] += 1
        self._answer(entry, hit, data)

    # convenience

    def run_link(self, die, limit=1000):
        """Move flits both ways until neither side has anything to send."""
        for _ in range(limit):
            granted = self.tx_next()
            if granted is not None:
                for flit, start in die.receive(*granted):
                    self.rx(flit, start)
                continue
            replies = die.serve()
            if not replies:
                return
            for flit, start in replies:
                self.rx(flit, start)
        raise ModelError("link did not settle")
