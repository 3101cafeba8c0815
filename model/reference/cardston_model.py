"""Packet-level reference model of the Cardston-NIC network engine.

The model states what is seen at the ports: how host messages become
packets and the order in which they leave, how the crossbar routes and shifts
the route, when a link's receive queue starts a packet, what leaves on a host
out-stream or a link, which packets are discarded, the link protocol's
acknowledge, replay and credit rules, the register and counter values, and
when a region's clock stops.
The testbench reads the vectors that gen_vectors.py writes from this model,
so its own packet functions are checked against these rules in every run.
"""

import zlib
from dataclasses import dataclass, field

MASK64 = (1 << 64) - 1
WORDS_PER_PACKET = 8
PAYLOAD_WORDS = 6
PACKET_BYTES = 64

# port numbers at the crossbar
LINK_PORTS = (0, 1, 2, 3)
HOST_PORTS = (4, 5, 6, 7)

# link block types
TYPE_IDLE = 0
TYPE_CONTROL = 1
TYPE_HEADER = 2
TYPE_BODY = 3

# control word opcodes
OP_ACK = 0x1
OP_NAK = 0x2
OP_INIT = 0x4

# trailer classes
CRC_GOOD = "good"
CRC_INVERTED = "inverted"
CRC_FAILED = "failed"


# header word

@dataclass
class Header:
    route: int = 0
    tag: int = 0
    count: int = 6
    first: int = 0
    last: int = 0
    seq: int = 0
    ack: int = 0
    credit: int = 0

    def pack(self):
        word = (self.route & 0xFFFFFF) << 40
        word |= (self.tag & 0xFF) << 32
        word |= (self.count & 0x7) << 29
        word |= (self.first & 1) << 28
        word |= (self.last & 1) << 27
        word |= (self.seq & 0xFF) << 16
        word |= (self.ack & 0xFF) << 8
        word |= self.credit & 0xFF
        return word

    @classmethod
    def unpack(cls, word):
        return cls(route=(word >> 40) & 0xFFFFFF,
                   tag=(word >> 32) & 0xFF,
                   count=(word >> 29) & 0x7,
                   first=(word >> 28) & 1,
                   last=(word >> 27) & 1,
                   seq=(word >> 16) & 0xFF,
                   ack=(word >> 8) & 0xFF,
                   credit=word & 0xFF)


def header_port(word):
    """Crossbar output named by the current hop."""
    return (word >> 40) & 0x7


def shift_route(word):
    """The crossbar consumes one hop: route shifted right by 3, zero fill."""
    route = (word >> 40) & 0xFFFFFF
    return (word & ~(0xFFFFFF << 40) & MASK64) | ((route >> 3) << 40)


def payload_count(word):
    """Valid payload words; 0 and 7 are never sent and count as 6."""
    count = (word >> 29) & 0x7
    if count in (0, 7):
        return PAYLOAD_WORDS
    return count


# fields that travel unchanged from source to destination, after the shift
SURVIVING_FIELDS_MASK = 0xFFFFFFFFFF000000


# CRC-32 as zlib computes it, bytes little-endian within each word

def crc32_words(words):
    data = b"".join((w & MASK64).to_bytes(8, "little") for w in words)
    return zlib.crc32(data) & 0xFFFFFFFF


def packet_crc(words):
    return crc32_words(words[:7])


def trailer_word(words, inverted=False):
    crc = packet_crc(words)
    if inverted:
        crc ^= 0xFFFFFFFF
    return crc


def classify_trailer(words):
    crc = packet_crc(words)
    value = words[7] & 0xFFFFFFFF
    if (words[7] >> 32) == 0 and value == crc:
        return CRC_GOOD
    if (words[7] >> 32) == 0 and value == crc ^ 0xFFFFFFFF:
        return CRC_INVERTED
    return CRC_FAILED


def control_word(opcode, value=0, credit=0, seen=0):
    upper = (opcode & 0xF) << 28
    upper |= (seen & 1) << 27
    upper |= (value & 0xFF) << 16
    upper |= (credit & 0xFF) << 8
    data = upper.to_bytes(4, "little")
    crc = zlib.crc32(data) & 0xFFFFFFFF
    return (upper << 32) | crc


def control_word_good(word):
    upper = word >> 32
    return (zlib.crc32(upper.to_bytes(4, "little")) & 0xFFFFFFFF) == (word & 0xFFFFFFFF)


def decode_control(word):
    return {"opcode": (word >> 60) & 0xF,
            "seen": (word >> 59) & 1,
            "value": (word >> 48) & 0xFF,
            "credit": (word >> 40) & 0xFF}


# host in-stream

@dataclass
class Beat:
    data: int
    first: int = 0
    last: int = 0


@dataclass
class Packet:
    words: list
    bad: bool = False

    @property
    def header(self):
        return self.words[0]


def make_packet(route, tag, payload, first, last):
    assert 1 <= len(payload) <= PAYLOAD_WORDS
    header = Header(route=route, tag=tag, count=len(payload), first=first, last=last)
    words = [header.pack()] + list(payload) + [0] * (PAYLOAD_WORDS - len(payload)) + [0]
    return Packet(words)


class HostInPort:
    """Turns the beats accepted on a host in-stream into packets.

    A packet of six words is emitted as soon as its sixth word is taken, and
    a shorter one when the message ends.  After reset, and after a beat with
    last, beats are discarded until one with first set.  packets holds them
    in closing order.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.open = False
        self.route = 0
        self.tag = 0
        self.words = []
        self.first_packet = True
        self.packets = []
        self.discarded_beats = 0

    def _emit(self, last):
        self.packets.append(make_packet(self.route, self.tag, self.words,
                                        int(self.first_packet), int(last)))
        self.first_packet = False
        self.words = []

    def take(self, beat):
        if beat.first:
            if self.open and self.words:
                self._emit(last=True)
            self.open = not beat.last
            self.route = (beat.data >> 40) & 0xFFFFFF
            self.tag = (beat.data >> 32) & 0xFF
            self.words = []
            self.first_packet = True
            return
        if not self.open:
            self.discarded_beats += 1
            return
        self.words.append(beat.data & MASK64)
        if beat.last:
            self._emit(last=True)
            self.open = False
        elif len(self.words) == PAYLOAD_WORDS:
            self._emit(last=False)


def packetize(descriptor, payload):
    """Packets of one complete message (descriptor and payload words)."""
    port = HostInPort()
    port.take(Beat(descriptor, first=1))
    for index, word in enumerate(payload):
        port.take(Beat(word, last=int(index == len(payload) - 1)))
    return port.packets


def host_in_packets(beats):
    port = HostInPort()
    for beat in beats:
        port.take(beat)
    return port.packets


# host send order

def send_output(packet):
    """Crossbar output that a host packet's current hop names."""
    return header_port(packet.words[0])


class HostSendQueue:
    """Closed packets of one host port, sent in closing order.

    The oldest packet goes first, whatever its output. While that output is
    taken by other inputs the packet waits at its crossbar input, and the
    packets closed after it wait behind it.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.packets = []

    def close(self, packet):
        self.packets.append(packet)

    def queued(self):
        return len(self.packets)

    def leave(self, taken=0):
        """The packet that passes the crossbar at this boundary, or None.

        taken has a bit set for each output that is locked to or requested by
        another input, or has no packet credit.
        """
        if not self.packets or taken >> send_output(self.packets[0]) & 1:
            return None
        return self.packets.pop(0)


def stream_order_errors(expected, observed, stream):
    """Where observed packets break the order of their streams; empty when none.

    stream(packet) names a packet's stream. Within a stream the observed
    packets must be the expected ones, each once and in the expected order.
    Different streams may interleave in any order.
    """
    expected_streams = {}
    observed_streams = {}
    for packet in expected:
        expected_streams.setdefault(stream(packet), []).append(packet)
    for packet in observed:
        observed_streams.setdefault(stream(packet), []).append(packet)
    errors = []
    for key in sorted(set(expected_streams) | set(observed_streams)):
        want = expected_streams.get(key, [])
        seen = observed_streams.get(key, [])
        if want == seen:
            continue
        if len(want) != len(seen):
            errors.append("stream %s: %d packets observed, %d expected" % (key, len(seen), len(want)))
            continue
        place = next(index for index, packet in enumerate(seen) if packet != want[index])
        errors.append("stream %s: packet %d out of order" % (key, place))
    return errors


def send_order_errors(closed, sent):
    """A host port's packets leave in closing order, whatever their outputs."""
    return stream_order_errors(closed, sent, lambda packet: "host")


def delivery_order_errors(per_pair, arrivals):
    """Arrivals as (source, output, packet) against deliver()'s per_pair streams."""
    expected = [(pair, packet) for pair, packets in per_pair.items() for packet in packets]
    observed = [((source, port), packet) for source, port, packet in arrivals]
    return stream_order_errors(expected, observed, lambda item: item[0])


# crossbar and destinations

def route_packet(packet):
    """Output port and the packet as it leaves the crossbar."""
    port = header_port(packet.words[0])
    words = [shift_route(packet.words[0])] + packet.words[1:]
    return port, Packet(words, packet.bad)


def host_out_beats(packet):
    """Beats of one packet on a host out-stream; a nullified packet leaves none."""
    if packet.bad:
        return []
    count = payload_count(packet.words[0])
    beats = [Beat(packet.words[0], first=1, last=0)]
    for index in range(count):
        beats.append(Beat(packet.words[1 + index], first=0, last=int(index == count - 1)))
    return beats


def host_header_link_fields(word):
    """A host port writes 0 into seq, ack and credit; a link transmitter overwrites them."""
    return word & 0xFFFFFF


def link_out_words(packet, seq, ack, credit):
    """Words of one transmission on a link, with the transmitter's fields and CRC."""
    header = packet.words[0] & ~0xFFFFFF & MASK64
    header |= (seq & 0xFF) << 16 | (ack & 0xFF) << 8 | (credit & 0xFF)
    words = [header] + packet.words[1:7] + [0]
    words[7] = trailer_word(words, inverted=packet.bad)
    return words


@dataclass
class CrossbarOutput:
    """One output with its discard setting and drop counter."""
    discard: bool = False
    drop_count: int = 0
    delivered: list = field(default_factory=list)

    def offer(self, packet):
        if self.discard:
            self.drop_count = (self.drop_count + 1) & 0xFFFF
            return
        self.delivered.append(packet)


def deliver(packets_by_source, discard_mask=0):
    """Route lists of packets, one list per source port, through the crossbar.

    Order is kept per source and destination; the interleaving of sources at
    an output is the arbiter's and is free.
    """
    outputs = [CrossbarOutput(discard=bool(discard_mask >> port & 1)) for port in range(8)]
    per_pair = {}
    for source, packets in packets_by_source.items():
        for packet in packets:
            port, leaving = route_packet(packet)
            outputs[port].offer(leaving)
            if not outputs[port].discard:
                per_pair.setdefault((source, port), []).append(leaving)
    return outputs, per_pair


def round_robin_grant(requests, last=7):
    """Input granted among the requesting ones (a bit each), or None.

    The first requesting input after the last granted one wins, in rising
    port number and wrapping. last is 7 after reset, so input 0 comes first.
    """
    for step in range(1, 9):
        port = (last + step) % 8
        if requests >> port & 1:
            return port
    return None


# receive queue start

HOST_START_WORDS = 4


def queue_may_start(first_word, stored, ended):
    """A link's receive queue may offer the packet at its head to the crossbar.

    A packet for a host output (route bit 42 set) waits for four stored words
    or its end (cut, nullified or marked bad), so that it then leaves at one
    word a cycle. A packet for a link output starts on its first word.
    """
    if ended:
        return True
    needed = HOST_START_WORDS if first_word >> 42 & 1 else 1
    return stored >= needed


# link protocol, receive side (one end)

class LinkReceiver:
    """Receive rules of one link end: sequence, NAK, duplicate ACK and credits."""

    def __init__(self, slots=16):
        self.slots = slots
        self.init()

    def init(self, occupied=0):
        self.expected = 0
        self.nak_sent = False
        self.occupied = occupied
        self.credit = (self.slots - occupied) & 0xFF
        self.ack_due = False
        self.naks = []
        self.accepted = []
        self.rx_packets = 0

    def last_in_order(self):
        return (self.expected - 1) & 0xFF

    def _nak(self):
        if not self.nak_sent:
            self.nak_sent = True
            self.naks.append(self.expected)

    def receive(self, words):
        """Returns 'accepted', 'nullified' or 'dropped'; slot drain is separate."""
        seq = (words[0] >> 16) & 0xFF
        status = classify_trailer(words)
        behind = (self.expected - seq) & 0xFF
        if seq == self.expected and self.occupied < self.slots:
            if status == CRC_FAILED:
                self._nak()
                return "nullified"
            self.occupied += 1
            self.expected = (self.expected + 1) & 0xFF
            self.nak_sent = False
            self.ack_due = True
            if status == CRC_GOOD:
                self.rx_packets += 1
                self.accepted.append(words)
                return "accepted"
            return "nullified"
        if seq == self.expected:
            # no free slot: the sender's replay timer resends it
            if status == CRC_FAILED:
                self._nak()
            return "dropped"
        if status == CRC_FAILED:
            self._nak()
        elif 1 <= behind <= 128:
            self.ack_due = True
        else:
            self._nak()
        return "dropped"

    def drain(self):
        assert self.occupied > 0
        self.occupied -= 1
        self.credit = (self.credit + 1) & 0xFF


# link protocol, transmit side (one end)

class LinkTransmitter:
    """Go-back-N transmit with a 64-packet replay window and cumulative credits."""

    WINDOW = 64

    def __init__(self):
        self.init()

    def init(self, credit=0):
        self.slots = {}
        self.next_seq = 0
        self.send_seq = 0
        self.oldest = 0
        self.first_sent = 0
        self.partner_credit = credit & 0xFF
        self.gone_back = set()
        self.waiting = []

    def outstanding(self):
        return (self.next_seq - self.oldest) & 0xFF

    def credits(self):
        return (self.partner_credit - self.first_sent) & 0xFF

    def in_window(self, seq):
        return ((seq - self.oldest) & 0xFF) < self.outstanding()

    def apply_ack(self, ack):
        if not self.in_window(ack):
            return 0
        freed = ((ack - self.oldest) & 0xFF) + 1
        for _ in range(freed):
            self.slots.pop(self.oldest, None)
            self.gone_back.discard(self.oldest)
            self.oldest = (self.oldest + 1) & 0xFF
        if ((self.send_seq - self.oldest) & 0xFF) > self.outstanding():
            self.send_seq = self.oldest
        return freed

    def apply_credit(self, credit):
        self.partner_credit = credit & 0xFF

    def apply_nak(self, seq):
        self.apply_ack((seq - 1) & 0xFF)
        if not self.in_window(seq) or seq in self.gone_back:
            return False
        self.gone_back.add(seq)
        self.send_seq = seq
        return True

    def timeout(self):
        if self.outstanding():
            self.send_seq = self.oldest

    def next_transmission(self):
        """(seq, packet, replay) for the next packet to send, or None."""
        if self.send_seq != self.next_seq:
            seq = self.send_seq
            self.send_seq = (self.send_seq + 1) & 0xFF
            return seq, self.slots[seq], True
        if not self.waiting or self.outstanding() >= self.WINDOW:
            return None
        credits = self.credits()
        if credits == 0 or credits > 128:
            return None
        seq = self.next_seq
        packet = self.waiting.pop(0)
        self.slots[seq] = packet
        self.gone_back.discard(seq)
        self.first_sent = (self.first_sent + 1) & 0xFF
        self.next_seq = (self.next_seq + 1) & 0xFF
        self.send_seq = self.next_seq
        return seq, packet, False


# registers

REGISTERS = {
    0x000: ("ID", "RO", 0x434E0001, 0xFFFFFFFF),
    0x004: ("LINK_ENABLE", "RW", 0xF, 0xF),
    0x008: ("HOST_ENABLE", "RW", 0xF, 0xF),
    0x00C: ("CLOCK_ENABLE", "RW", 0x1FF, 0x1FF),
    0x010: ("DISCARD", "RW", 0x00, 0xFF),
    0x014: ("REPLAY_TIMEOUT", "RW", 0x0400, 0xFFFF),
    0x018: ("STATUS", "RO", None, 0x1FFF),
}
for _k in range(8):
    REGISTERS[0x040 + 4 * _k] = ("DROP_COUNT%d" % _k, "RO", 0, 0xFFFF)
for _k in range(4):
    REGISTERS[0x100 + 16 * _k] = ("LINK%d_RX_BYTES_LO" % _k, "RO", 0, 0xFFFFFFFF)
    REGISTERS[0x104 + 16 * _k] = ("LINK%d_RX_BYTES_HI" % _k, "RO", 0, 0xFFFFFFFF)
    REGISTERS[0x108 + 16 * _k] = ("LINK%d_TX_BYTES_LO" % _k, "RO", 0, 0xFFFFFFFF)
    REGISTERS[0x10C + 16 * _k] = ("LINK%d_TX_BYTES_HI" % _k, "RO", 0, 0xFFFFFFFF)
REGISTERS[0x180] = ("TIMER_LO", "RO", 0, 0xFFFFFFFF)
REGISTERS[0x184] = ("TIMER_HI", "RO", 0, 0xFFFFFFFF)

RESP_OKAY = 0
RESP_SLVERR = 2


class RegisterFile:
    """AXI4-Lite register behaviour at the port, counters given from outside."""

    def __init__(self):
        self.values = {addr: reg[2] for addr, reg in REGISTERS.items() if reg[1] == "RW"}
        self.counters = {}
        self.captured = {}

    def read(self, addr):
        addr &= 0xFFF
        if addr not in REGISTERS:
            return 0, RESP_SLVERR
        name, access, reset, mask = REGISTERS[addr]
        if access == "RW":
            return self.values[addr], RESP_OKAY
        if name == "ID":
            return reset, RESP_OKAY
        if name.endswith("_HI"):
            return self.captured.get(addr, 0), RESP_OKAY
        value = self.counters.get(name, 0)
        if name.endswith("_LO"):
            self.captured[addr + 4] = (value >> 32) & 0xFFFFFFFF
            return value & 0xFFFFFFFF, RESP_OKAY
        return value & mask, RESP_OKAY

    def write(self, addr, data, strobe=0xF):
        addr &= 0xFFF
        if addr not in REGISTERS:
            return RESP_SLVERR
        name, access, reset, mask = REGISTERS[addr]
        if access == "RO":
            return RESP_OKAY
        old = self.values[addr]
        byte_mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                byte_mask |= 0xFF << (8 * byte)
        self.values[addr] = ((old & ~byte_mask) | (data & byte_mask)) & mask
        return RESP_OKAY

    def read_and_write(self, read_addr, write_addr, data, strobe=0xF):
        """A read and a write handshaken in one cycle: the read sees the old value."""
        read_value = self.read(read_addr)
        write_resp = self.write(write_addr, data, strobe)
        return read_value, write_resp


# regional clock gates

REGIONS = 9


class RegionClock:
    """Clock gate of one region and its stop request.

    A clear CLOCK_ENABLE bit asks the region to stop, and the gate closes at
    the first edge at which the region reports itself parked. Setting the bit
    drops the request at once and opens the gate at the next edge. A gate
    forced open by a reset of its region ignores both.
    """

    def __init__(self):
        self.open = True

    @staticmethod
    def stop_request(enable_bit, forced):
        return not enable_bit and not forced

    def edge(self, enable_bit, forced, parked):
        self.open = forced or enable_bit or not parked


def status_word(link_up, stopped):
    """STATUS: [3:0] links UP, [12:4] regions whose clock is stopped."""
    return (link_up & 0xF) | (stopped & ((1 << REGIONS) - 1)) << 4


def byte_counters(rx_packets, tx_transmissions):
    """LINKk_RX_BYTES counts accepted good packets; TX_BYTES every trailer sent."""
    return PACKET_BYTES * rx_packets, PACKET_BYTES * tx_transmissions
