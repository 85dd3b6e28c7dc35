# Reference model of one transmit port: packing, sequence numbers, replay order, DLP and CRC

import argparse
import sys
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

# Flit geometry
FLIT_BYTES = 256
BEAT_BYTES = 32
BEATS_PER_FLIT = 8
BEAT_DWS = 8
TLP_DWS = 59
TLP_BYTES = 236
DLP_OFFSET = 236
CRC_OFFSET = 242
COVERED_BYTES = 242
LAST_BEAT_BYTES = COVERED_BYTES - 7 * BEAT_BYTES

# DLP
FLIT_TYPE_NOP = 0x0
FLIT_TYPE_PAYLOAD = 0x1
SEQUENCE_MODULUS = 1024

# Ring and queue
SLOTS = 64
NAK_QUEUE_DEPTH = 64
COUNTER_MAX = 0xFFFF

# Fabric framing
STARTS_PER_BEAT = 2
MINIMUM_TLP_DWS = 3

# CRC-64/WE
CRC_POLYNOMIAL = 0x42F0E1EBA9EA3693
CRC_MASK = (1 << 64) - 1
CRC_INIT = CRC_MASK
CRC_XOROUT = CRC_MASK
CRC_CHECK = 0x62EC59E3F1A4F00A


class ProtocolError(Exception):
    pass


# CRC, byte-serial

def crc_shift(state, data):
    for byte in data:
        state ^= byte << 56
        for _ in range(8):
            if state >> 63:
                state = ((state << 1) & CRC_MASK) ^ CRC_POLYNOMIAL
            else:
                state = (state << 1) & CRC_MASK
    return state


def crc64(data):
    return crc_shift(CRC_INIT, data) ^ CRC_XOROUT


def check_crc():
    value = crc64(b"123456789")
    if value != CRC_CHECK:
        raise AssertionError(f"CRC check value {value:016X}, expected {CRC_CHECK:016X}")


# CRC, advance and term form

def advance(state, byte_count):
    return crc_shift(state, bytes(byte_count))


def term(data):
    return crc_shift(0, data)


def beat_bytes(beat):
    return beat.to_bytes(BEAT_BYTES, "little")


def advance32(state):
    return advance(state, BEAT_BYTES)


def term32(beat):
    return term(beat_bytes(beat))


def advance18(state):
    return advance(state, LAST_BEAT_BYTES)


def term18(beat):
    return term(beat_bytes(beat)[:LAST_BEAT_BYTES])


def crc_matrix(byte_count):
    # Column j is the image of state bit j
    return [advance(1 << column, byte_count) for column in range(64)]


def apply_matrix(columns, state):
    result = 0
    for column in range(64):
        if state >> column & 1:
            result ^= columns[column]
    return result


def flit_crc_by_beats(beats, advance_beat=None, advance_last=None):
    advance_beat = advance_beat or advance32
    advance_last = advance_last or advance18
    state = CRC_INIT
    for beat in beats[:BEATS_PER_FLIT - 1]:
        state = advance_beat(state) ^ term32(beat)
    return advance_last(state) ^ term18(beats[BEATS_PER_FLIT - 1]) ^ CRC_XOROUT


# Flit layout

def dlp_bytes(flit_type, sequence, word):
    first = (flit_type & 0xF) << 4 | (sequence >> 8 & 0x3)
    return bytes([first, sequence & 0xFF]) + (word & 0xFFFFFFFF).to_bytes(4, "big")


def area_from_dws(dws):
    if len(dws) > TLP_DWS:
        raise ValueError(f"{len(dws)} DWs do not fit the TLP area")
    padded = list(dws) + [0] * (TLP_DWS - len(dws))
    return b"".join((dw & 0xFFFFFFFF).to_bytes(4, "little") for dw in padded)


def dws_from_area(area):
    return [int.from_bytes(area[4 * index:4 * index + 4], "little") for index in range(TLP_DWS)]


def make_flit(area, flit_type, sequence, word):
    if len(area) != TLP_BYTES:
        raise ValueError(f"TLP area of {len(area)} bytes")
    covered = bytes(area) + dlp_bytes(flit_type, sequence, word)
    crc = crc64(covered)
    return covered + crc.to_bytes(8, "big") + bytes(FLIT_BYTES - CRC_OFFSET - 8)


def flit_beats(flit):
    return [int.from_bytes(flit[BEAT_BYTES * index:BEAT_BYTES * (index + 1)], "little")
            for index in range(BEATS_PER_FLIT)]


def beats_flit(beats):
    return b"".join(beat_bytes(beat) for beat in beats)


@dataclass
class DecodedFlit:
    flit_type: int
    sequence: int
    word: int
    area: bytes
    crc: int
    crc_ok: bool
    reserved_zero: bool
    tail_zero: bool


def decode_flit(beats):
    flit = beats_flit(beats)
    dlp = flit[DLP_OFFSET:CRC_OFFSET]
    crc = int.from_bytes(flit[CRC_OFFSET:CRC_OFFSET + 8], "big")
    return DecodedFlit(
        flit_type=dlp[0] >> 4,
        sequence=(dlp[0] & 0x3) << 8 | dlp[1],
        word=int.from_bytes(dlp[2:6], "big"),
        area=flit[:TLP_BYTES],
        crc=crc,
        crc_ok=crc == crc64(flit[:COVERED_BYTES]),
        reserved_zero=dlp[0] & 0x0C == 0,
        tail_zero=not any(flit[CRC_OFFSET + 8:]),
    )


# Fabric beats

@dataclass
class FabricBeat:
    data: int
    sop: int = 0
    sop_dw: int = 0
    eop: int = 0
    eop_dw: int = 0


def framing_positions(valid, positions, starts_per_beat):
    # Valid entries fill from entry 0 upward, in ascending DW order
    if valid >> starts_per_beat:
        raise ProtocolError(f"framing bits {valid:b} beyond {starts_per_beat} entries")
    if valid & (valid + 1):
        raise ProtocolError(f"framing entries {valid:b} do not start at entry 0")
    result = []
    for entry in range(starts_per_beat):
        if valid >> entry & 1:
            result.append(positions >> (3 * entry) & 0x7)
    if any(later <= earlier for earlier, later in zip(result, result[1:])):
        raise ProtocolError(f"framing positions {result} not ascending")
    return result


def frame_tlps(tlps, gaps=None, bubbles=None, starts_per_beat=STARTS_PER_BEAT, gap_dw=0xA5A5A5A5):
    """Fabric cycles (FabricBeat or None) that carry the TLPs in order.

    gaps[i] gap DWs go before TLP i, and bubbles[i] idle cycles before every beat
    finished while TLP i or its gap is placed. A TLP moves to the next beat when the
    current one has no start or end entry left for it."""
    gaps = gaps or [0] * len(tlps)
    bubbles = bubbles or [0] * len(tlps)
    cycles = []
    words = []
    starts = []
    ends = []

    def flush(owner):
        nonlocal words, starts, ends
        if not words:
            return
        words += [gap_dw] * (BEAT_DWS - len(words))
        cycles.extend([None] * bubbles[owner])
        sop = (1 << len(starts)) - 1
        eop = (1 << len(ends)) - 1
        sop_dw = sum(position << (3 * entry) for entry, position in enumerate(starts))
        eop_dw = sum(position << (3 * entry) for entry, position in enumerate(ends))
        data = sum((word & 0xFFFFFFFF) << (32 * index) for index, word in enumerate(words))
        cycles.append(FabricBeat(data, sop, sop_dw, eop, eop_dw))
        words, starts, ends = [], [], []

    for index, tlp in enumerate(tlps):
        if len(tlp) < MINIMUM_TLP_DWS:
            raise ProtocolError(f"TLP {index} of {len(tlp)} DWs")
        for _ in range(gaps[index]):
            words.append(gap_dw)
            if len(words) == BEAT_DWS:
                flush(index)

        # Room for this start, and for its end if it ends in this beat
        ends_here = len(words) + len(tlp) <= BEAT_DWS
        if len(starts) == starts_per_beat or (ends_here and len(ends) == starts_per_beat):
            flush(index)

        starts.append(len(words))
        for position, dw in enumerate(tlp):
            words.append(dw)
            if position == len(tlp) - 1:
                ends.append(len(words) - 1)
            if len(words) == BEAT_DWS:
                flush(index)
    flush(len(tlps) - 1 if tlps else 0)
    return cycles


# Packer

class Packer:

    def __init__(self, starts_per_beat=STARTS_PER_BEAT):
        self.starts_per_beat = starts_per_beat
        self.current = []
        self.inside = False
        self.tlp_length = 0
        self.orphan_ends = 0
        self.taken = 0
        self.areas = []

    def complete(self):
        self.areas.append(area_from_dws(self.current))
        self.current = []

    def append(self, dw):
        self.current.append(dw)
        self.taken += 1
        if len(self.current) == TLP_DWS:
            self.complete()

    def cycle(self, beat):
        # Idle outside a TLP closes a partial flit, and so does a beat without a TLP DW
        if beat is None:
            self.close_if_idle()
            return
        taken = self.taken

        starts = framing_positions(beat.sop, beat.sop_dw, self.starts_per_beat)
        ends = framing_positions(beat.eop, beat.eop_dw, self.starts_per_beat)
        for position in range(BEAT_DWS):
            if starts and starts[0] == position:
                if self.inside:
                    raise ProtocolError(f"start at DW {position} inside a TLP")
                starts.pop(0)
                self.inside = True
                self.tlp_length = 0
            if self.inside:
                self.append(beat.data >> (32 * position) & 0xFFFFFFFF)
                self.tlp_length += 1
                if ends and ends[0] == position:
                    ends.pop(0)
                    if self.tlp_length < MINIMUM_TLP_DWS:
                        raise ProtocolError(f"TLP of {self.tlp_length} DWs")
                    self.inside = False
            elif ends and ends[0] == position:
                # The rest of a TLP whose start a link reset cut off: dropped whole
                ends.pop(0)
                self.orphan_ends += 1
        if self.taken == taken:
            self.close_if_idle()

    def close_if_idle(self):
        if not self.inside and self.current:
            self.complete()


def pack(cycles, starts_per_beat=STARTS_PER_BEAT):
    packer = Packer(starts_per_beat)
    for beat in cycles:
        packer.cycle(beat)
    return packer.areas


def packing_matches(areas, tlps):
    """True when the flits carry exactly these TLPs in order, closed only with zero DWs
    after a TLP end. Where a flit is closed depends on idle cycles at the packer, so
    every legal choice is accepted."""
    stream = [dw for area in areas for dw in dws_from_area(area)]
    positions = {0}
    for tlp in tlps:
        following = set()
        for position in positions:
            end = position + len(tlp)
            if stream[position:end] != list(tlp):
                continue
            following.add(end)
            if end % TLP_DWS:
                boundary = end + TLP_DWS - end % TLP_DWS
                if boundary <= len(stream) and not any(stream[end:boundary]):
                    following.add(boundary)
        positions = following
    return len(stream) in positions


# Replay ring, tracker and flit choice

FREE = "free"
READY = "ready"
SENT = "sent"
REPLAY = "replay"

PAYLOAD = "payload"
REPLAYED = "replay"
NOP = "nop"


@dataclass
class Slot:
    state: str = FREE
    tag: int = 0
    area: bytes = b""


@dataclass
class Flit:
    kind: str
    sequence: int
    area: bytes

    @property
    def flit_type(self):
        return FLIT_TYPE_NOP if self.kind == NOP else FLIT_TYPE_PAYLOAD

    def flit_bytes(self, word):
        return make_flit(self.area, self.flit_type, self.sequence, word)

    def beats(self, word):
        return flit_beats(self.flit_bytes(word))


def saturate(value):
    return min(value + 1, COUNTER_MAX)


@dataclass
class Port:
    """Ring, tracker and flit choice at flit boundaries, without cycle timing.

    Packed flits enter the ring as soon as their slot is free. ack() and nak() act at
    once. Those called between two next_flit() calls arrive while the earlier flit is
    still leaving; call end_flit() first to make them arrive after its last beat."""
    slots: list = field(default_factory=lambda: [Slot() for _ in range(SLOTS)])
    pending: deque = field(default_factory=deque)
    nak_queue: deque = field(default_factory=deque)
    next_sequence: int = 0
    next_send: int = 0
    ack_pointer: int = 0
    leaving: Flit = None
    drops_window: int = 0
    drops_nak: int = 0
    sent: int = 0
    replayed: int = 0

    def offer(self, areas):
        self.pending.extend(areas)

    @property
    def last_sent(self):
        return (self.next_send - 1) % SEQUENCE_MODULUS

    @property
    def occupied(self):
        return (self.next_sequence - self.ack_pointer) % SEQUENCE_MODULUS

    def in_window(self, sequence):
        distance = (sequence - self.ack_pointer) % SEQUENCE_MODULUS
        return distance < (self.next_send - self.ack_pointer) % SEQUENCE_MODULUS

    def fill(self):
        while self.pending and self.slots[self.next_sequence % SLOTS].state == FREE:
            slot = self.slots[self.next_sequence % SLOTS]
            slot.state = READY
            slot.tag = self.next_sequence
            slot.area = self.pending.popleft()
            self.next_sequence = (self.next_sequence + 1) % SEQUENCE_MODULUS

    def live(self, sequence):
        slot = self.slots[sequence % SLOTS]
        return slot.state == REPLAY and slot.tag == sequence

    def drop_dead_heads(self):
        while self.nak_queue and not self.live(self.nak_queue[0]):
            self.nak_queue.popleft()

    def ack(self, sequence):
        sequence %= SEQUENCE_MODULUS
        if not self.in_window(sequence):
            self.drops_window = saturate(self.drops_window)
            return "window"

        # Frees every slot through the ACKed flit, whatever its state
        while True:
            slot = self.slots[self.ack_pointer % SLOTS]
            slot.state = FREE
            slot.area = b""
            freed = self.ack_pointer
            self.ack_pointer = (self.ack_pointer + 1) % SEQUENCE_MODULUS
            if freed == sequence:
                return "freed"

    def nak(self, sequence):
        sequence %= SEQUENCE_MODULUS
        if not self.in_window(sequence):
            self.drops_window = saturate(self.drops_window)
            return "window"

        slot = self.slots[sequence % SLOTS]
        if slot.state == REPLAY:
            self.drops_nak = saturate(self.drops_nak)
            return "duplicate"
        if slot.state != SENT or slot.tag != sequence:
            raise AssertionError(f"NAK {sequence} finds slot {slot.state} with tag {slot.tag}")

        self.drop_dead_heads()
        if len(self.nak_queue) == NAK_QUEUE_DEPTH:
            self.drops_nak = saturate(self.drops_nak)
            return "full"
        self.nak_queue.append(sequence)
        slot.state = REPLAY
        return "queued"

    def end_flit(self):
        # A replay gives its slot back on its last beat, unless an ACK freed it
        flit = self.leaving
        self.leaving = None
        if flit is not None and flit.kind == REPLAYED and self.live(flit.sequence):
            self.slots[flit.sequence % SLOTS].state = SENT

    def next_flit(self):
        self.end_flit()
        self.fill()
        self.drop_dead_heads()

        # Replay first, then the oldest new flit, else a NOP flit
        if self.nak_queue:
            sequence = self.nak_queue.popleft()
            flit = Flit(REPLAYED, sequence, self.slots[sequence % SLOTS].area)
            self.replayed = (self.replayed + 1) & COUNTER_MAX
        elif self.slots[self.next_send % SLOTS].state == READY:
            slot = self.slots[self.next_send % SLOTS]
            slot.state = SENT
            flit = Flit(PAYLOAD, self.next_send, slot.area)
            self.next_send = (self.next_send + 1) % SEQUENCE_MODULUS
            self.sent = (self.sent + 1) & COUNTER_MAX
        else:
            # The newest payload flit sent, never a number still being filled
            flit = Flit(NOP, self.last_sent, bytes(TLP_BYTES))
        self.leaving = flit
        return flit

    def status_word(self, enabled=True):
        return (self.next_sequence
                | self.ack_pointer << 10
                | self.occupied << 20
                | int(enabled) << 31)

    def drops_word(self):
        return self.drops_window | self.drops_nak << 16

    def flits_word(self):
        return self.sent | self.replayed << 16

    def check(self):
        # No slot occupied outside the window from the ACK pointer to the next number
        if self.occupied > SLOTS:
            raise AssertionError(f"{self.occupied} flits occupy {SLOTS} slots")
        unsent = (self.next_sequence - self.next_send) % SEQUENCE_MODULUS
        for offset in range(SLOTS):
            sequence = (self.ack_pointer + offset) % SEQUENCE_MODULUS
            slot = self.slots[sequence % SLOTS]
            if offset >= self.occupied:
                expected = {FREE}
            elif offset >= self.occupied - unsent:
                expected = {READY}
            else:
                expected = {SENT, REPLAY}
            if slot.state not in expected:
                raise AssertionError(f"slot of {sequence} is {slot.state}")
            if slot.state != FREE and slot.tag != sequence:
                raise AssertionError(f"slot of {sequence} holds {slot.tag}")
        live = [sequence for sequence in self.nak_queue if self.live(sequence)]
        if len(live) != len(set(live)):
            raise AssertionError(f"queue holds a live number twice: {list(self.nak_queue)}")


def flit_order(areas, events_by_boundary, boundaries=None):
    """Flits leaving a port that holds these packed flits. Element k of
    events_by_boundary lists the ('ack', n) or ('nak', n) events that arrive after
    flit k-1 has left and before flit k is chosen."""
    port = Port()
    port.offer(areas)
    boundaries = boundaries or len(events_by_boundary)
    order = []
    for index in range(boundaries):
        port.end_flit()
        events = events_by_boundary[index] if index < len(events_by_boundary) else []
        for kind, sequence in events:
            getattr(port, kind)(sequence)
        order.append(port.next_flit())
    return order


# Command line

def main(arguments):
    parser = argparse.ArgumentParser(prog="ftx_ref.py")
    commands = parser.add_subparsers(dest="command", required=True)
    selftest = commands.add_parser("selftest", help="run the model's own tests")
    selftest.add_argument("--break", dest="fault", choices=["crc-init", "last-beat"],
                          help="run against a deliberately broken CRC")
    options = parser.parse_args(arguments)

    # The tests import this file as ftx_ref, so faults go into that module
    sys.dont_write_bytecode = True
    model_directory = Path(__file__).resolve().parent
    sys.path.insert(0, str(model_directory))
    import unittest
    import ftx_ref
    if options.fault == "crc-init":
        ftx_ref.CRC_INIT = 0
    if options.fault == "last-beat":
        ftx_ref.advance18 = ftx_ref.advance32

    suite = unittest.defaultTestLoader.loadTestsFromName("test_ftx_ref")
    if suite.countTestCases() == 0:
        print("no tests found", file=sys.stderr)
        return 1
    result = unittest.TextTestRunner(verbosity=1).run(suite)
    return 0 if result.wasSuccessful() else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
