# Self-tests of the reference model, run by: python3 model/ftx_ref.py selftest

import importlib.util
import random
import sys
import unittest
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import ftx_ref  # noqa: E402

VECTOR_SCRIPT = HERE.parent / "tests" / "cases" / "make_crc_vectors.py"
VECTOR_FILE = HERE.parent / "tests" / "cases" / "crc_vectors.txt"


def random_beats(generator):
    return [generator.getrandbits(256) for _ in range(ftx_ref.BEATS_PER_FLIT)]


def numbered_area(index, length=ftx_ref.TLP_DWS):
    return ftx_ref.area_from_dws([index] + [index ^ 0x5A5A0000] * (length - 1))


class CrcTest(unittest.TestCase):

    def test_check_value(self):
        ftx_ref.check_crc()

    def test_linear_split(self):
        generator = random.Random(1)
        for _ in range(50):
            state = generator.getrandbits(64)
            data = bytes(generator.getrandbits(8) for _ in range(generator.randrange(1, 40)))
            combined = ftx_ref.advance(state, len(data)) ^ ftx_ref.term(data)
            self.assertEqual(ftx_ref.crc_shift(state, data), combined)

    def test_beats_equal_serial(self):
        generator = random.Random(2)
        for _ in range(200):
            beats = random_beats(generator)
            serial = ftx_ref.crc64(ftx_ref.beats_flit(beats)[:ftx_ref.COVERED_BYTES])
            self.assertEqual(ftx_ref.flit_crc_by_beats(beats), serial)

    def test_matrices_equal_loops(self):
        matrix32 = ftx_ref.crc_matrix(32)
        matrix18 = ftx_ref.crc_matrix(18)
        self.assertNotEqual(matrix32, matrix18)
        generator = random.Random(3)
        for _ in range(200):
            state = generator.getrandbits(64)
            self.assertEqual(ftx_ref.apply_matrix(matrix32, state), ftx_ref.advance32(state))
            self.assertEqual(ftx_ref.apply_matrix(matrix18, state), ftx_ref.advance18(state))

    def test_matrix_form_equals_serial(self):
        matrix32 = ftx_ref.crc_matrix(32)
        matrix18 = ftx_ref.crc_matrix(18)
        generator = random.Random(4)
        for _ in range(100):
            beats = random_beats(generator)
            serial = ftx_ref.crc64(ftx_ref.beats_flit(beats)[:ftx_ref.COVERED_BYTES])
            by_matrix = ftx_ref.flit_crc_by_beats(
                beats,
                lambda state: ftx_ref.apply_matrix(matrix32, state),
                lambda state: ftx_ref.apply_matrix(matrix18, state))
            self.assertEqual(by_matrix, serial)

    def test_stamped_flit(self):
        generator = random.Random(5)
        for _ in range(50):
            area = bytes(generator.getrandbits(8) for _ in range(ftx_ref.TLP_BYTES))
            flit = ftx_ref.make_flit(area, 1, generator.getrandbits(10), generator.getrandbits(32))
            beats = ftx_ref.flit_beats(flit)
            stamped = int.from_bytes(flit[ftx_ref.CRC_OFFSET:ftx_ref.CRC_OFFSET + 8], "big")
            self.assertEqual(ftx_ref.flit_crc_by_beats(beats), stamped)


class LayoutTest(unittest.TestCase):

    def test_dlp_bytes(self):
        self.assertEqual(ftx_ref.dlp_bytes(1, 0x2A5, 0x12345678),
                         bytes([0x12, 0xA5, 0x12, 0x34, 0x56, 0x78]))
        self.assertEqual(ftx_ref.dlp_bytes(0, 0x3FF, 0), bytes([0x03, 0xFF, 0, 0, 0, 0]))

    def test_beat_and_dw_order(self):
        area = ftx_ref.area_from_dws([0x11223344] + [0] * 57 + [0xAABBCCDD])
        flit = ftx_ref.make_flit(area, 1, 0x155, 0xCAFEF00D)
        beats = ftx_ref.flit_beats(flit)
        self.assertEqual(beats[0] & 0xFFFFFFFF, 0x11223344)
        self.assertEqual(beats[7] >> 64 & 0xFFFFFFFF, 0xAABBCCDD)

        # Beat 7: TLP DW0..DW2, DLP in bytes 12..17, CRC in 18..25, zero above
        crc = ftx_ref.crc64(flit[:ftx_ref.COVERED_BYTES])
        self.assertEqual(beats[7] >> 96 & 0xFF, 0x11)
        self.assertEqual(beats[7] >> 104 & 0xFF, 0x55)
        self.assertEqual(beats[7] >> 112 & 0xFFFFFFFF, 0x0DF0FECA)
        self.assertEqual(beats[7] >> 144 & 0xFF, crc >> 56)
        self.assertEqual(beats[7] >> 200 & 0xFF, crc & 0xFF)
        self.assertEqual(beats[7] >> 208, 0)

    def test_decode(self):
        area = numbered_area(7)
        beats = ftx_ref.flit_beats(ftx_ref.make_flit(area, 1, 0x207, 0x01020304))
        decoded = ftx_ref.decode_flit(beats)
        self.assertEqual((decoded.flit_type, decoded.sequence, decoded.word), (1, 0x207, 0x01020304))
        self.assertEqual(decoded.area, area)
        self.assertTrue(decoded.crc_ok and decoded.reserved_zero and decoded.tail_zero)

        beats[3] ^= 1 << 77
        self.assertFalse(ftx_ref.decode_flit(beats).crc_ok)


class VectorFileTest(unittest.TestCase):

    def test_file_is_current(self):
        specification = importlib.util.spec_from_file_location("make_crc_vectors", VECTOR_SCRIPT)
        generator = importlib.util.module_from_spec(specification)
        specification.loader.exec_module(generator)
        self.assertEqual(VECTOR_FILE.read_text().splitlines(), generator.lines())

    def test_file_contents(self):
        text = VECTOR_FILE.read_text().splitlines()
        self.assertTrue(text[0].startswith("// Generated by tests/cases/make_crc_vectors.py"))
        words = [int(line, 16) for line in text if line and not line.startswith("//")]
        count = words[0]
        self.assertEqual(len(words), 1 + 9 * count)
        self.assertGreaterEqual(count, 20)
        for vector in range(count):
            beats = words[1 + 9 * vector:9 + 9 * vector]
            crc = words[9 + 9 * vector]
            decoded = ftx_ref.decode_flit(beats)
            self.assertTrue(decoded.crc_ok and decoded.reserved_zero and decoded.tail_zero, f"vector {vector}")
            self.assertEqual(decoded.crc, crc)
            self.assertEqual(ftx_ref.flit_crc_by_beats(beats), crc)

        # Vector 0 covers only zero bytes
        self.assertEqual(words[1:8], [0] * 7)


class PackerTest(unittest.TestCase):

    def test_short_tlp_then_idle(self):
        cycles = ftx_ref.frame_tlps([[1, 2, 3]]) + [None]
        self.assertEqual(ftx_ref.pack(cycles), [ftx_ref.area_from_dws([1, 2, 3])])

    def test_no_close_without_idle(self):
        self.assertEqual(ftx_ref.pack(ftx_ref.frame_tlps([[1, 2, 3]])), [])

    def test_straddling_tlp(self):
        tlp = list(range(100, 170))
        areas = ftx_ref.pack(ftx_ref.frame_tlps([tlp]) + [None])
        self.assertEqual(areas, [ftx_ref.area_from_dws(tlp[:59]), ftx_ref.area_from_dws(tlp[59:])])

    def test_bubble_inside_tlp_waits(self):
        cycles = ftx_ref.frame_tlps([list(range(1, 21))])
        cycles.insert(1, None)
        cycles.insert(3, None)
        areas = ftx_ref.pack(cycles + [None])
        self.assertEqual(areas, [ftx_ref.area_from_dws(list(range(1, 21)))])

    def test_gaps_dropped(self):
        tlps = [[1, 2, 3, 4], [5, 6, 7]]
        cycles = ftx_ref.frame_tlps(tlps, gaps=[2, 1]) + [None]
        self.assertEqual(len(cycles), 3)
        first = cycles[0]
        self.assertEqual((first.sop, first.sop_dw, first.eop, first.eop_dw), (0b11, 2 | 7 << 3, 0b01, 5))
        self.assertEqual(ftx_ref.pack(cycles), [ftx_ref.area_from_dws([1, 2, 3, 4, 5, 6, 7])])

    def test_gap_beat_closes_flit(self):
        gap_beat = ftx_ref.FabricBeat(data=(1 << 256) - 1)
        cycles = ftx_ref.frame_tlps([[1, 2, 3]]) + [gap_beat] + ftx_ref.frame_tlps([[4, 5, 6]]) + [None]
        self.assertEqual(ftx_ref.pack(cycles), [ftx_ref.area_from_dws([1, 2, 3]), ftx_ref.area_from_dws([4, 5, 6])])

    def test_gap_beats_without_idle_close_flit(self):
        gap_beat = ftx_ref.FabricBeat(data=(1 << 256) - 1)
        cycles = ftx_ref.frame_tlps([[1, 2, 3, 4, 5]]) + [gap_beat] * 3
        self.assertEqual(ftx_ref.pack(cycles), [ftx_ref.area_from_dws([1, 2, 3, 4, 5])])

    def test_protocol_errors(self):
        start_inside = ftx_ref.FabricBeat(data=0, sop=0b11, sop_dw=0 | 2 << 3)
        short = ftx_ref.FabricBeat(data=0, sop=0b1, sop_dw=0, eop=0b1, eop_dw=1)
        descending = ftx_ref.FabricBeat(data=0, sop=0b11, sop_dw=5 | 1 << 3, eop=0b1, eop_dw=4)
        for beat in (start_inside, short, descending):
            with self.assertRaises(ftx_ref.ProtocolError):
                ftx_ref.pack([beat])

    def test_cut_tlp_after_reset(self):
        # A reset cut a TLP: its middle and end arrive first, then a 4 DW TLP
        middle = ftx_ref.FabricBeat(data=(1 << 256) - 1)
        tail = ftx_ref.FabricBeat(data=sum((0x100 + dw) << (32 * dw) for dw in range(8)),
                                  eop=0b1, eop_dw=2, sop=0b1, sop_dw=3)
        tail_end = ftx_ref.FabricBeat(data=0, eop=0b1, eop_dw=0)
        packer = ftx_ref.Packer()
        for beat in (middle, tail, tail_end, None):
            packer.cycle(beat)
        self.assertEqual(packer.orphan_ends, 1)
        self.assertEqual(len(packer.areas), 1)
        self.assertEqual(ftx_ref.dws_from_area(packer.areas[0])[:6],
                         [0x103, 0x104, 0x105, 0x106, 0x107, 0])

    def test_random_traffic(self):
        generator = random.Random(6)
        for trial in range(150):
            starts_per_beat = 1 + trial % 3
            count = generator.randrange(1, 40)
            tlps = []
            for _ in range(count):
                length = generator.choice([3, 4, 5, 8, generator.randrange(3, 130)])
                tlps.append([generator.getrandbits(32) | 1 for _ in range(length)])
            gaps = [generator.choice([0, 0, 0, 1, 3, 9]) for _ in range(count)]
            bubbles = [generator.choice([0, 0, 0, 1, 2]) for _ in range(count)]
            cycles = ftx_ref.frame_tlps(tlps, gaps, bubbles, starts_per_beat) + [None]
            areas = ftx_ref.pack(cycles, starts_per_beat)
            self.assertTrue(ftx_ref.packing_matches(areas, tlps), f"trial {trial}")
            total = sum(len(tlp) for tlp in tlps)
            self.assertGreaterEqual(len(areas) * ftx_ref.TLP_DWS, total)

            # The checker must reject a changed DW and a lost TLP
            damaged = bytearray(areas[0])
            damaged[0] ^= 0x01
            self.assertFalse(ftx_ref.packing_matches([bytes(damaged)] + areas[1:], tlps))
            if count > 1:
                self.assertFalse(ftx_ref.packing_matches(areas, tlps[:-1]))

    def test_two_starts_keep_full_rate(self):
        # With two starts per beat, TLPs of 4 DW or more need no padding DWs
        generator = random.Random(7)
        for _ in range(100):
            tlps = [[1] * generator.choice([4, 5, 6, 7, 9, 13]) for _ in range(60)]
            total = sum(len(tlp) for tlp in tlps)
            cycles = ftx_ref.frame_tlps(tlps, starts_per_beat=2)
            self.assertEqual(len(cycles), -(-total // ftx_ref.BEAT_DWS))
        cycles = ftx_ref.frame_tlps([[1] * 3] * 8, starts_per_beat=2)
        self.assertGreater(len(cycles), 3)


class SequenceTest(unittest.TestCase):

    def test_wrap_and_nop_numbers(self):
        port = ftx_ref.Port()
        first = port.next_flit()
        self.assertEqual((first.kind, first.sequence), (ftx_ref.NOP, 0x3FF))
        self.assertEqual(ftx_ref.decode_flit(first.beats(0)).flit_type, ftx_ref.FLIT_TYPE_NOP)

        port.offer(numbered_area(index) for index in range(1030))
        numbers = []
        for _ in range(1030):
            flit = port.next_flit()
            self.assertEqual(flit.kind, ftx_ref.PAYLOAD)
            numbers.append(flit.sequence)
            port.ack(flit.sequence)
        self.assertEqual(numbers, list(range(1024)) + list(range(6)))

        nop = port.next_flit()
        self.assertEqual((nop.kind, nop.sequence), (ftx_ref.NOP, 5))


class ReplayTest(unittest.TestCase):

    def port_after(self, offered, sent):
        port = ftx_ref.Port()
        port.offer(numbered_area(index) for index in range(offered))
        for index in range(sent):
            self.assertEqual(port.next_flit().sequence, index)
        return port

    def order(self, port, count):
        return [(flit.kind, flit.sequence) for flit in (port.next_flit() for _ in range(count))]

    def test_replays_first_in_nak_order(self):
        port = self.port_after(10, 6)
        self.assertEqual(port.nak(4), "queued")
        self.assertEqual(port.nak(2), "queued")
        self.assertEqual(self.order(port, 3), [("replay", 4), ("replay", 2), ("payload", 6)])
        port.check()

    def test_replay_carries_new_dlp(self):
        port = self.port_after(4, 4)
        port.nak(1)
        replay = port.next_flit()
        original = ftx_ref.make_flit(numbered_area(1), 1, 1, 0x0)
        again = ftx_ref.decode_flit(replay.beats(0xFEEDBEEF))
        self.assertEqual((again.sequence, again.word, again.area), (1, 0xFEEDBEEF, original[:236]))
        self.assertTrue(again.crc_ok)
        self.assertNotEqual(ftx_ref.beats_flit(replay.beats(0xFEEDBEEF))[242:250], original[242:250])

    def test_duplicates(self):
        port = self.port_after(8, 6)
        self.assertEqual(port.nak(3), "queued")
        self.assertEqual(port.nak(3), "duplicate")
        self.assertEqual(port.next_flit().kind, ftx_ref.REPLAYED)

        # Repeated while the replay leaves, then after its last beat
        self.assertEqual(port.nak(3), "duplicate")
        port.end_flit()
        self.assertEqual(port.nak(3), "queued")
        self.assertEqual(self.order(port, 2), [("replay", 3), ("payload", 6)])
        self.assertEqual(port.drops_nak, 2)
        self.assertEqual(port.flits_word(), 7 | 2 << 16)

    def test_window(self):
        port = self.port_after(10, 5)
        self.assertEqual(port.ack(5), "window")
        self.assertEqual(port.nak(7), "window")
        self.assertEqual(port.ack(2), "freed")
        self.assertEqual(port.ack(2), "window")
        self.assertEqual(port.nak(1), "window")
        self.assertEqual(port.ack(1023), "window")
        self.assertEqual(port.drops_window, 5)
        self.assertEqual(port.ack_pointer, 3)
        self.assertEqual(port.status_word(), 10 | 3 << 10 | 7 << 20 | 1 << 31)
        self.assertEqual(port.drops_word(), 5)

        port.drops_window = ftx_ref.COUNTER_MAX
        port.ack(900)
        self.assertEqual(port.drops_window, ftx_ref.COUNTER_MAX)

    def test_ack_overtakes_queued_nak(self):
        # Flits 100 to 110 sent, 103 replayed and NAKed again, then ACK 108
        port = self.port_after(300, 0)
        for number in range(100):
            self.assertEqual(port.next_flit().sequence, number)
            port.ack(number)
        self.assertEqual(self.order(port, 11), [("payload", number) for number in range(100, 111)])
        port.nak(103)
        self.assertEqual(self.order(port, 1), [("replay", 103)])
        port.end_flit()
        self.assertEqual(port.nak(103), "queued")
        self.assertEqual(port.ack(108), "freed")
        port.check()
        self.assertEqual(self.order(port, 1), [("payload", 111)])
        self.assertEqual(len(port.nak_queue), 0)

        # The ring keeps moving past flit 167
        for number in range(112, 300):
            flit = port.next_flit()
            self.assertEqual((flit.kind, flit.sequence), ("payload", number))
            port.ack((number - 20) % 1024)
            port.check()

    def test_ack_frees_leaving_replay(self):
        port = self.port_after(70, 10)
        port.nak(4)
        self.assertEqual(port.next_flit().sequence, 4)
        port.ack(9)
        port.check()
        self.assertEqual(port.slots[4].state, ftx_ref.FREE)
        self.assertEqual(self.order(port, 1), [("payload", 10)])
        self.assertEqual(port.slots[4].tag, 68)

    def test_full_ring(self):
        port = self.port_after(100, 64)
        self.assertEqual(port.occupied, 64)
        self.assertEqual(self.order(port, 2), [("nop", 63), ("nop", 63)])
        port.ack(0)
        self.assertEqual(self.order(port, 2), [("payload", 64), ("nop", 64)])
        port.check()

    def test_flit_order_helper(self):
        areas = [numbered_area(index) for index in range(8)]
        events = [[], [], [], [("nak", 1)], [("ack", 0), ("nak", 0), ("nak", 2)], [("ack", 2)]]
        order = [(flit.kind, flit.sequence) for flit in ftx_ref.flit_order(areas, events, 9)]
        self.assertEqual(order, [("payload", 0), ("payload", 1), ("payload", 2), ("replay", 1),
                                 ("replay", 2), ("payload", 3), ("payload", 4), ("payload", 5),
                                 ("payload", 6)])

    def test_random_acks_and_naks(self):
        generator = random.Random(8)
        total = 3000
        port = ftx_ref.Port()
        port.offer(numbered_area(index) for index in range(total))
        next_new = 0
        negative = set()
        for _ in range(6000):
            for _ in range(generator.choice([0, 0, 1, 2, 3])):
                kind = generator.choice(["ack", "nak", "nak"])
                sent = (port.next_send - port.ack_pointer) % 1024
                offset = generator.randrange(-3, sent + 3)
                sequence = (port.ack_pointer + offset) % 1024
                if generator.random() < 0.5:
                    port.end_flit()
                result = getattr(port, kind)(sequence)
                if result == "queued":
                    negative.add(sequence)
                if kind == "ack" and result == "freed":
                    negative = {number for number in negative if port.in_window(number)}
                port.check()

            flit = port.next_flit()
            port.check()
            if flit.kind == ftx_ref.NOP:
                self.assertEqual(flit.sequence, port.last_sent)
                continue
            self.assertEqual(ftx_ref.dws_from_area(flit.area)[0] % 1024, flit.sequence)
            if flit.kind == ftx_ref.PAYLOAD:
                self.assertEqual(flit.sequence, next_new % 1024)
                next_new += 1
            else:
                self.assertIn(flit.sequence, negative)
                negative.discard(flit.sequence)

        # Everything acknowledged empties the ring
        self.assertGreater(next_new, 1000)
        port.end_flit()
        port.ack(port.next_send - 1)
        port.fill()
        self.assertEqual(port.occupied, min(total - next_new, 64))


if __name__ == "__main__":
    unittest.main()
