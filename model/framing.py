"""Transport packet framing of the top: header and HEC, receive delineation,
configuration packets and the register map they reach."""

from dataclasses import dataclass, field

from model import line

PKT_LINK = 0x1
PKT_CFG_READ = 0x2
PKT_CFG_WRITE = 0x3
PKT_CFG_RESPONSE = 0x4
PKT_MAX_PAYLOAD = 32

HEC_POLY = 0x07
COUNTER_MAX = 0xFFFF


def hec(header):
    """CRC-8 x^8 + x^2 + x + 1, zero start, over header bits 63 down to 8."""
    crc = 0
    for i in range(63, 7, -1):
        feedback = ((crc >> 7) ^ (header >> i)) & 1
        crc = ((crc << 1) & 0xFF) ^ (HEC_POLY if feedback else 0)
    return crc


def with_hec(header):
    header &= ~0xFF & ((1 << 64) - 1)
    return header | hec(header)


def hec_ok(header):
    return hec(header) == header & 0xFF


def make_header(packet_type, length=0, address=0, data=0, tag=0, error=0):
    header = (packet_type & 0xF) << 60
    header |= (error & 1) << 56
    header |= (length & 0xFF) << 48
    header |= (address & 0xFF) << 40
    header |= (data & 0xFFFF) << 24
    header |= (tag & 0xFFFF) << 8
    return with_hec(header)


@dataclass
class Header:
    packet_type: int
    error: int
    length: int
    address: int
    data: int
    tag: int

    @classmethod
    def parse(cls, word):
        return cls((word >> 60) & 0xF, (word >> 56) & 1, (word >> 48) & 0xFF,
                   (word >> 40) & 0xFF, (word >> 24) & 0xFFFF, (word >> 8) & 0xFFFF)


def packet_blocks(words):
    """A packet (header, then payload) as line blocks, header HEC recomputed."""
    blocks = [(line.KIND_START, 0), (line.KIND_DATA, with_hec(words[0]))]
    blocks += [(line.KIND_DATA, word) for word in words[1:]]
    blocks.append((line.KIND_END, 0))
    return blocks


def link_packet(length, tag, payload_seed=0):
    """A link packet with a recognizable payload: tag in the upper half, word index below."""
    header = make_header(PKT_LINK, length=length, tag=tag)
    payload = [((tag & 0xFFFF) << 48) | ((payload_seed & 0xFFFF) << 32) | (0xA500 + index)
               for index in range(length)]
    return [header] + payload


# Receive delineation

@dataclass
class RxCounters:
    hec_errors: int = 0
    dropped: int = 0
    overflow: int = 0
    framing_errors: int = 0

    def add(self, name):
        setattr(self, name, min(COUNTER_MAX, getattr(self, name) + 1))


@dataclass
class _RxPacket:
    first_pair: int
    words: list = field(default_factory=list)
    length: int = -1
    last_pair: int = -1


class RxFramer:
    """Packet delineation, header check and commit on the pair verdicts.

    A packet is dropped for the first reason met in stream order and counted
    once. Blocks outside a packet are discarded. One framing error is counted
    for each run of stray data or end blocks, and errored blocks outside a
    packet are not counted here because the port counts them.
    """

    def __init__(self):
        self.counters = RxCounters()
        self.committed = []
        self.pair = 0
        self.open = None
        self.waiting = []
        self.stray = False

    def _drop(self, packet, reason):
        self.counters.add(reason)
        if packet is self.open:
            self.open = None
            self.stray = True

    def block(self, kind, data=0):
        packet = self.open
        if kind == line.KIND_START:
            if packet is not None:
                self._drop(packet, "framing_errors")
            self.open = _RxPacket(self.pair)
            self.stray = False
            return

        if packet is None:
            if kind == line.KIND_ERROR:
                self.stray = True
            elif not self.stray:
                self.counters.add("framing_errors")
                self.stray = True
            if kind == line.KIND_END:
                self.stray = False
            return

        if kind == line.KIND_ERROR:
            self._drop(packet, "framing_errors")
        elif kind == line.KIND_DATA and packet.length < 0:
            if not hec_ok(data):
                self._drop(packet, "hec_errors")
                return
            header = Header.parse(data)
            if header.length > PKT_MAX_PAYLOAD:
                self._drop(packet, "framing_errors")
                return
            packet.length = header.length
            packet.words.append(data)
        elif kind == line.KIND_DATA:
            packet.words.append(data)
            if len(packet.words) - 1 > packet.length:
                self._drop(packet, "framing_errors")
        elif kind == line.KIND_END:
            self.open = None
            self.stray = False
            if packet.length < 0 or len(packet.words) - 1 != packet.length:
                self.counters.add("framing_errors")
                return
            packet.last_pair = self.pair
            self.waiting.append(packet)

    def verdict(self, good):
        if not good:
            for packet in self.waiting:
                self.counters.add("dropped")
            self.waiting = []
            if self.open is not None:
                self._drop(self.open, "dropped")
        else:
            ready = [p for p in self.waiting if p.last_pair == self.pair]
            self.waiting = [p for p in self.waiting if p.last_pair != self.pair]
            self.committed.extend(p.words for p in ready)
        self.pair += 1

    def link_down(self):
        for packet in self.waiting:
            self.counters.add("dropped")
        self.waiting = []
        if self.open is not None:
            self._drop(self.open, "dropped")

    def run(self, events):
        for event in events:
            if event[0] == "block":
                self.block(event[2], event[3])
            elif event[0] == "verdict":
                self.verdict(event[2])
            elif event[0] == "link_down":
                self.link_down()
        return self.committed


# Registers and configuration packets

PORT_ID_VALUE = 0x7B05
CONTROL_RESET = 0x0003
CONTROL_FIELDS = 0x000B
COUNTERS_HOLD = 0x0008
STATUS_LOCK_LOST = 0x0800
TRAIN_TIMEOUT_RESET = 0x0040

PORT_COUNTERS = {
    0x04: "cw_corrected",
    0x05: "cw_uncorrectable",
    0x06: "symbols_corrected",
    0x07: "marker_mismatch",
    0x08: "lock_loss",
    0x09: "error_blocks",
    0x0A: "train_restarts",
}
TOP_COUNTERS = {
    0x10: "rx_hec_errors",
    0x11: "rx_dropped",
    0x12: "rx_overflow",
    0x13: "tx_discarded",
    0x14: "rx_framing_errors",
}


class Registers:
    """The port's and the top's registers as one configuration packet sees them.

    STATUS bits 10:0 and the counters hold whatever the caller sets, since
    the model does not run the port's state machines alongside the register
    path. STATUS bit 11 (lock_lost) is set by every loss of lock given to
    count(), held or not, and cleared by a read of STATUS. A loss in the same
    cycle as that read is given after it, so the next read reports it.
    """

    def __init__(self):
        self.control = CONTROL_RESET
        self.train_timeout = TRAIN_TIMEOUT_RESET
        self.status = 0
        self.lock_lost = False
        self.counters = {name: 0 for name in list(PORT_COUNTERS.values()) + list(TOP_COUNTERS.values())}

    def read(self, address):
        """(data, error) of a read."""
        if address >= 0x20:
            return 0, 1
        if address in TOP_COUNTERS:
            return self.counters[TOP_COUNTERS[address]], 0
        if address in PORT_COUNTERS:
            return self.counters[PORT_COUNTERS[address]], 0
        if address == 0x00:
            return PORT_ID_VALUE, 0
        if address == 0x01:
            return self.control & CONTROL_FIELDS, 0
        if address == 0x02:
            value = (self.status & ~STATUS_LOCK_LOST) | (STATUS_LOCK_LOST if self.lock_lost else 0)
            self.lock_lost = False
            return value, 0
        if address == 0x03:
            return self.train_timeout, 0
        return 0, 0

    def count(self, name, amount=1):
        """Events for one counter. The port's counters take none while
        CONTROL.counters_hold is set, and the top's own always count."""
        if name == "lock_loss" and amount > 0:
            self.lock_lost = True
        if name in PORT_COUNTERS.values() and self.control & COUNTERS_HOLD:
            return
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)

    def write(self, address, data):
        if address in TOP_COUNTERS:
            self.counters[TOP_COUNTERS[address]] = data & 0xFFFF
        elif address in PORT_COUNTERS:
            self.counters[PORT_COUNTERS[address]] = data & 0xFFFF
        elif address == 0x01:
            self.control = data & CONTROL_FIELDS
        elif address == 0x03:
            self.train_timeout = data & 0xFFFF


class TxPath:
    """The transmit side after the packet buffer: link packets to the line,
    configuration packets to the registers, read responses out.

    The fabric's HEC is not checked on transmit. Types 2 and 3 are
    configuration packets and every other type is sent as a link packet.
    """

    def __init__(self, registers=None):
        self.registers = registers or Registers()
        self.line_blocks = []
        self.responses = []
        self.discarded = 0

    def packet(self, words, link_active=True):
        header = Header.parse(words[0])
        if header.packet_type == PKT_CFG_READ:
            data, error = self.registers.read(header.address)
            self.responses.append(make_header(PKT_CFG_RESPONSE, 0, header.address, data,
                                              header.tag, error))
        elif header.packet_type == PKT_CFG_WRITE:
            self.registers.write(header.address, header.data)
        elif link_active:
            self.line_blocks.extend(packet_blocks(words))
        else:
            self.discarded += 1
            self.registers.counters["tx_discarded"] = min(COUNTER_MAX, self.discarded)
