import random
import unittest

from model.dedup_model import (
    COUNT_TOP, KIND_IPV4, KIND_IPV6, KIND_TCP, KIND_UDP, MASK64, PORTS, TIME_MODULUS, Model, Packet,
    Table, crc64, crc64_bitwise, is_older, masked_positions, merge_order, saturated, signature,
    wrapped,
)
from model.make_cases import CASES, make_content, make_copy


class Signature(unittest.TestCase):
    def test_check_values(self):
        self.assertEqual(crc64(b"123456789", 0), 0x6C40DF5F0B497347)
        self.assertEqual(crc64(b"123456789") ^ MASK64, 0x62EC59E3F1A4F00A)

    def test_table_matches_bitwise(self):
        rng = random.Random(1)
        data = bytes(rng.getrandbits(8) for _ in range(300))
        self.assertEqual(crc64(data), crc64_bitwise(data))

    def test_mask_positions(self):
        self.assertEqual(masked_positions(100, 14, 34, KIND_IPV4 | KIND_TCP),
                         {22, 24, 25, 50, 51})
        self.assertEqual(masked_positions(100, 22, 62, KIND_IPV6 | KIND_UDP),
                         set(range(12, 20)) | {29, 68, 69})
        self.assertEqual(masked_positions(100, 18, 38, KIND_IPV4, 0), set())

    def test_copies_match(self):
        rng = random.Random(2)
        for length in (60, 127, 128, 129, 300, 1500):
            content = make_content(rng, length)
            first = make_copy(rng, content, 0, 0)
            second = make_copy(rng, content, 1, 0)
            self.assertNotEqual(first.data, second.data)
            self.assertEqual(signature(first), signature(second))
            changed = bytearray(second.data)
            changed[length - 1] ^= 1
            second.data = bytes(changed)
            self.assertNotEqual(signature(first), signature(second))

    def test_length_folded(self):
        content = make_content(random.Random(3), 200)
        longer = make_copy(random.Random(4), content, 0, 0, fields=0, fill=False)
        longer.length = 201
        self.assertNotEqual(signature(content), signature(longer))


class Merge(unittest.TestCase):
    def packet(self, port, timestamp):
        return Packet(port=port, data=b"", length=60, l3_offset=14, l4_offset=34,
                      kind=0, timestamp=timestamp % TIME_MODULUS)

    def test_older(self):
        self.assertTrue(is_older(TIME_MODULUS - 5, 3))
        self.assertFalse(is_older(7, 7))
        self.assertFalse(is_older(3, TIME_MODULUS - 5))

    def test_equal_times_go_to_lower_port(self):
        streams = [[self.packet(0, 10)], [self.packet(1, 10)], [self.packet(2, 9)], []]
        order = [packet.port for packet in merge_order(streams)]
        self.assertEqual(order, [2, 0, 1])

    def test_wrap(self):
        streams = [[self.packet(0, 2)], [self.packet(1, -2)], [], []]
        self.assertEqual([packet.port for packet in merge_order(streams)], [1, 0])


class Lookup(unittest.TestCase):
    def test_rules(self):
        table = Table()
        unit = 64
        self.assertFalse(table.lookup(0, 0x123, 0, 64)[0])
        self.assertTrue(table.lookup(1, 0x123, 63 * unit, 64)[0])
        self.assertFalse(table.lookup(1, 0x123, 63 * unit, 64)[0])
        self.assertFalse(table.lookup(2, 0x123, 127 * unit, 64)[0])
        self.assertTrue(table.lookup(3, 0x123, 128 * unit, 64)[0])
        self.assertTrue(table.lookup(0, 0x123, 100 * unit, 64)[0])

    def test_repeat_after_field_range(self):
        table = Table()
        table.lookup(0, 0x456, 0, 64)
        self.assertFalse(table.lookup(1, 0x456, ((1 << 16) + 5) * 64, 64)[0])

    def test_victim(self):
        table = Table()
        for way in range(4):
            table.lookup(0, (way + 1) << 10 | 7, way * 64, 64)
        drop, victim, _ = table.lookup(0, 9 << 10 | 7, 10 * 64, 64)
        self.assertEqual((drop, victim), (False, 0))
        drop, victim, _ = table.lookup(0, 10 << 10 | 7, 10 * 64, 64)
        self.assertEqual(victim, 1)


class Counters(unittest.TestCase):
    def test_limits(self):
        self.assertEqual(wrapped(COUNT_TOP), 0)
        self.assertEqual(saturated(0xFFFE), COUNT_TOP)
        self.assertEqual(saturated(COUNT_TOP), COUNT_TOP)
        self.assertEqual(saturated(0xFFFB, 4), COUNT_TOP)
        self.assertEqual(saturated(0xFFFC, 4), COUNT_TOP)

    def test_drops_hold_and_lookups_wrap(self):
        rng = random.Random(5)
        model = Model()
        model.lookups = model.drops = 0xFFFE
        model.handles[0] = COUNT_TOP
        content = make_content(rng, 100)
        streams = [[make_copy(rng, content, port, 1000 + port)] for port in range(PORTS)]
        model.run_phase(streams)
        self.assertEqual([stream[0].drop for stream in streams], [False, True, True, True])
        self.assertEqual((model.drops, model.lookups), (COUNT_TOP, 2))
        self.assertEqual((streams[0][0].handle, model.handles[0]), (COUNT_TOP, 0))
        model.reset()
        self.assertEqual((model.drops, model.lookups, model.handles[0]), (0, 0, 0))


class Cases(unittest.TestCase):
    def test_cases_build(self):
        for name, build in CASES.items():
            case = build()
            self.assertGreater(case.model.lookups, 0, name)


if __name__ == "__main__":
    unittest.main()
